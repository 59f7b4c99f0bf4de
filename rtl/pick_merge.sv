// Pick merge
module pick_merge
  import mgt_pkg::LINKS;
  import mgt_pkg::TAG_BITS;
#(
  parameter int RESOLVERS = mgt_pkg::RESOLVERS
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            pass_valid,
  input  logic                            pass_first,
  input  logic                            pass_last,
  input  logic                            group_empty,
  input  logic [TAG_BITS-1:0]             pass_tag,
  input  logic [RESOLVERS-1:0]            pick_valid,
  input  logic [RESOLVERS-1:0][LINKS-1:0] picks,
  input  logic [RESOLVERS-1:0]            pick_unreachable,

  output logic                            mask_valid,
  output logic [LINKS-1:0]                mask_links,
  output logic [TAG_BITS-1:0]             mask_tag,
  output logic                            mask_no_route
);

  logic [LINKS-1:0] merged_links;
  logic             merged_no_route;
  logic             mask_clock;

  // OR the picks with the earlier passes
  always_comb begin
    merged_links = mask_links & {LINKS{!pass_first}};
    merged_no_route = (mask_no_route && !pass_first) || group_empty;
    for (int r = 0; r < RESOLVERS; r++) begin
      merged_links = merged_links | (picks[r] & {LINKS{pick_valid[r]}});
      merged_no_route = merged_no_route || (pick_valid[r] && pick_unreachable[r]);
    end
  end

  // Accumulate every pass in the output register. Between results the outputs
  // show part of a group, so the top must load its mask register on mask_valid.
  clock_gate u_mask_gate (
    .clock(clock),
    .enable(pass_valid),
    .scan_enable(scan_en),
    .gated_clock(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    mask_links <= merged_links;
    mask_tag <= pass_tag;
    mask_no_route <= merged_no_route;
  end

  always_ff @(posedge clock)
    if (reset)
      mask_valid <= 1'b0;
    else
      mask_valid <= pass_valid && pass_last;

endmodule
