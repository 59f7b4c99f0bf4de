// Link level mirror
module level_mirror
  import mgt_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             update_valid,
  input  logic [FILL_INDEX_BITS-1:0]       update_index,
  input  logic [LEVEL_BITS*FILL_LINKS-1:0] update_levels,

  output logic [LEVEL_BITS*LINKS-1:0]      levels
);

  localparam int SLICES = LINKS / FILL_LINKS;
  localparam int SLICE_BITS = LEVEL_BITS * FILL_LINKS;

  logic [SLICE_BITS-1:0] slice_data;

  // Load zeros on reset
  assign slice_data = update_levels & {SLICE_BITS{!reset}};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  slice_clock;
    logic [SLICE_BITS-1:0] slice_levels;

    clock_gate u_slice_gate (
      .clock(clock),
      .enable(reset || (update_valid && update_index == FILL_INDEX_BITS'(s))),
      .scan_enable(scan_en),
      .gated_clock(slice_clock)
    );

    always_ff @(posedge slice_clock)
      slice_levels <= slice_data;

    assign levels[SLICE_BITS*s +: SLICE_BITS] = slice_levels;
  end

endmodule
