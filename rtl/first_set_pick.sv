// Wrapped first-set pick
module first_set_pick #(
  parameter int START_BITS = mgt_pkg::PICK_HASH_BITS
) (
  input  logic [(1<<START_BITS)-1:0] candidates,
  input  logic [START_BITS-1:0]      start,
  output logic [(1<<START_BITS)-1:0] pick
);

  localparam int WIDTH = 1 << START_BITS;
  localparam int LOW_BITS = (START_BITS + 1) / 2;
  localparam int HIGH_BITS = START_BITS - LOW_BITS;
  localparam int BLOCKS = 1 << HIGH_BITS;
  localparam int BLOCK_WIDTH = 1 << LOW_BITS;

  logic [HIGH_BITS-1:0]   start_block;
  logic [LOW_BITS-1:0]    start_offset;
  logic [BLOCKS-1:0]      block_above;
  logic [BLOCKS-1:0]      block_equal;
  logic [BLOCK_WIDTH-1:0] offset_reached;
  logic [WIDTH-1:0]       upper;
  logic [WIDTH-1:0]       upper_seen;
  logic [WIDTH-1:0]       all_seen;
  logic                   any_upper;

  // Decode the start position
  assign start_block = start[START_BITS-1:LOW_BITS];
  assign start_offset = start[LOW_BITS-1:0];

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_above[b] = HIGH_BITS'(b) > start_block;
      block_equal[b] = HIGH_BITS'(b) == start_block;
    end
    for (int k = 0; k < BLOCK_WIDTH; k++)
      offset_reached[k] = LOW_BITS'(k) >= start_offset;
  end

  // Keep the candidates at or above the start
  always_comb
    for (int i = 0; i < WIDTH; i++)
      upper[i] = candidates[i]
                 && (block_above[i/BLOCK_WIDTH]
                     || (block_equal[i/BLOCK_WIDTH] && offset_reached[i%BLOCK_WIDTH]));

  // Form prefix ORs as a Sklansky tree
  always_comb begin
    upper_seen = upper;
    all_seen = candidates;
    for (int l = 0; l < START_BITS; l++)
      for (int i = 0; i < WIDTH; i++)
        if (((i >> l) & 1) == 1) begin
          upper_seen[i] = upper_seen[i] | upper_seen[((i >> l) << l) - 1];
          all_seen[i] = all_seen[i] | all_seen[((i >> l) << l) - 1];
        end
  end

  // Take the first upper candidate, else wrap to the first candidate
  assign any_upper = upper_seen[WIDTH-1];
  assign pick = (upper & ~{upper_seen[WIDTH-2:0], 1'b0})
                | ({WIDTH{!any_upper}} & candidates & ~{all_seen[WIDTH-2:0], 1'b0});

endmodule
