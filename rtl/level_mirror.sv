// Link level mirror
module level_mirror
  import mgt_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,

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

  // Hold each slice with a load enable
  // The slices take no clock gate: a gate sits near the root of the tree, and its enable,
  // decoded from the level_ ports, then misses setup at the gate.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  slice_load;
    logic [SLICE_BITS-1:0] slice_levels;

    assign slice_load = reset || (update_valid && update_index == FILL_INDEX_BITS'(s));

    always_ff @(posedge clock)
      if (slice_load)
        slice_levels <= slice_data;

    assign levels[SLICE_BITS*s +: SLICE_BITS] = slice_levels;
  end

endmodule
