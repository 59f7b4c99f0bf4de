// Resolver
module resolver
  import mgt_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        member_valid,
  input  logic [LINKS-1:0]            row,
  input  logic [LINKS-1:0]            live,
  input  logic [LEVEL_BITS*LINKS-1:0] levels,
  input  logic [PICK_HASH_BITS-1:0]   hash,

  output logic                        pick_valid,
  output logic [LINKS-1:0]            pick,
  output logic                        pick_unreachable
);

  localparam int LEVEL_COUNT = 1 << LEVEL_BITS;

  logic                                sample_valid;
  logic                                select_valid;
  logic                                sample_clock;
  logic                                select_clock;
  logic                                pick_clock;
  logic [LEVEL_COUNT-1:0][LINKS-1:0]   level_split;
  logic [LEVEL_COUNT-1:0][LINKS-1:0]   level_masks;
  logic [LEVEL_COUNT-1:0]              occupied;
  logic                                lower_occupied;
  logic [LINKS-1:0]                    lowest_mask;
  logic [LINKS-1:0]                    candidates;
  logic                                unreachable;
  logic [PICK_HASH_BITS-1:0]           start;
  logic [LINKS-1:0]                    first_pick;

  // Track the member through the stages
  always_ff @(posedge clock)
    if (reset) begin
      sample_valid <= 1'b0;
      select_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      sample_valid <= member_valid;
      select_valid <= sample_valid;
      pick_valid <= select_valid;
    end

  // Split the live row by level
  for (genvar n = 0; n < LEVEL_COUNT; n++) begin : g_level
    for (genvar i = 0; i < LINKS; i++) begin : g_link
      assign level_split[n][i] = row[i] && live[i] && levels[LEVEL_BITS*i +: LEVEL_BITS] == LEVEL_BITS'(n);
    end
  end

  // Sample live and levels once per pass
  clock_gate u_sample_gate (
    .clock(clock),
    .enable(member_valid),
    .scan_enable(scan_en),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock)
    level_masks <= level_split;

  // Keep the lowest occupied level
  always_comb begin
    lower_occupied = 1'b0;
    lowest_mask = '0;
    for (int n = 0; n < LEVEL_COUNT; n++) begin
      occupied[n] = |level_masks[n];
      lowest_mask = lowest_mask | (level_masks[n] & {LINKS{occupied[n] && !lower_occupied}});
      lower_occupied = lower_occupied || occupied[n];
    end
  end

  // Register the candidates
  clock_gate u_select_gate (
    .clock(clock),
    .enable(sample_valid),
    .scan_enable(scan_en),
    .gated_clock(select_clock)
  );

  // Each resolver keeps its own copy of the hash, so that the pick stage
  // starts from a flop beside its logic rather than across the partition.
  always_ff @(posedge select_clock) begin
    candidates <= lowest_mask;
    unreachable <= !lower_occupied;
    start <= hash;
  end

  // Pick one candidate from the hash
  first_set_pick u_pick (
    .candidates(candidates),
    .start(start),
    .pick(first_pick)
  );

  // Register the pick
  clock_gate u_pick_gate (
    .clock(clock),
    .enable(select_valid),
    .scan_enable(scan_en),
    .gated_clock(pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick <= first_pick;
    pick_unreachable <= unreachable;
  end

endmodule
