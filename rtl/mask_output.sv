// Mask output registers
module mask_output
  import mgt_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                result_valid,
  input  logic [LINKS-1:0]    result_links,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic                result_no_route,

  output logic                mask_valid,
  output logic [LINKS-1:0]    mask_links,
  output logic [TAG_BITS-1:0] mask_tag,
  output logic                mask_no_route
);

  logic result_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= result_valid;
    end
  end

  // Hold the last result between results
  clock_gate u_result_gate (
    .clock(clock),
    .enable(result_valid),
    .scan_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    mask_links <= result_links;
    mask_tag <= result_tag;
    mask_no_route <= result_no_route;
  end

endmodule
