// Pass sequencer
module pass_sequencer
  import mgt_pkg::DEVICE_BITS;
  import mgt_pkg::MAX_MEMBERS;
  import mgt_pkg::COUNT_BITS;
  import mgt_pkg::PICK_HASH_BITS;
  import mgt_pkg::TAG_BITS;
  import mgt_pkg::KIND_LOOKUP;
  import mgt_pkg::KIND_ROW_WRITE;
  import mgt_pkg::KIND_ROW_READ;
  import mgt_pkg::INIT_CYCLES;
#(
  parameter int RESOLVERS = mgt_pkg::RESOLVERS
) (
  input  logic                                  clock,
  input  logic                                  reset,

  input  logic                                  head_valid,
  input  logic [1:0]                            head_kind,
  input  logic [COUNT_BITS-1:0]                 head_count,
  input  logic [MAX_MEMBERS*DEVICE_BITS-1:0]    head_devices,
  input  logic [PICK_HASH_BITS-1:0]             head_hash,
  input  logic [TAG_BITS-1:0]                   head_tag,
  output logic                                  head_pop,

  input  logic                                  staged_complete,
  input  logic [DEVICE_BITS-1:0]                staged_address,
  input  logic [2:0]                            staged_resolver,
  output logic                                  write_issue,
  output logic                                  read_issue,

  output logic                                  init_active,
  output logic [RESOLVERS-1:0]                  ram_enable,
  output logic                                  ram_write,
  output logic [RESOLVERS-1:0][DEVICE_BITS-1:0] ram_address,

  output logic [RESOLVERS-1:0]                  member_valid,
  output logic [PICK_HASH_BITS-1:0]             sample_hash,
  output logic                                  pick_pass_valid,
  output logic                                  pick_first,
  output logic                                  pick_last,
  output logic                                  pick_group_empty,
  output logic [TAG_BITS-1:0]                   pick_tag
);

  localparam int MAX_PASSES = (MAX_MEMBERS + RESOLVERS - 1) / RESOLVERS;
  localparam int PASS_BITS = $clog2(MAX_PASSES);
  localparam int PASS_SLOTS = 1 << PASS_BITS;

  logic [PASS_BITS-1:0]   pass_index;
  logic [PASS_SLOTS-1:0]  more_after;
  logic                   last_pass;
  logic                   lookup;
  logic                   row_write_token;
  logic                   row_read_token;
  logic [DEVICE_BITS-1:0] init_address;
  logic [RESOLVERS-1:0]   member_active;

  logic [3:0]                     pass_valid;
  logic [3:0]                     first;
  logic [3:0]                     last;
  logic [3:0]                     group_empty;
  logic [1:0][PICK_HASH_BITS-1:0] hash;
  logic [3:0][TAG_BITS-1:0]       tag;

  // Decode the head slot
  assign lookup = head_kind == KIND_LOOKUP;
  assign row_write_token = head_kind == KIND_ROW_WRITE;
  assign row_read_token = head_kind == KIND_ROW_READ;

  // Find the last pass of the head group
  for (genvar p = 0; p < PASS_SLOTS; p++) begin : g_pass
    localparam int NEXT_MEMBER = RESOLVERS * (p + 1);

    if (NEXT_MEMBER < MAX_MEMBERS) begin : g_more
      assign more_after[p] = head_count > COUNT_BITS'(NEXT_MEMBER);
    end else begin : g_none
      assign more_after[p] = 1'b0;
    end
  end

  assign last_pass = !lookup || !more_after[pass_index];
  assign head_pop = head_valid && last_pass;
  assign write_issue = head_valid && row_write_token;
  assign read_issue = head_valid && row_read_token;

  // Step through the passes
  always_ff @(posedge clock)
    if (reset || head_pop)
      pass_index <= '0;
    else if (head_valid)
      pass_index <= pass_index + 1'b1;

  // Clear every copy after reset
  always_ff @(posedge clock)
    if (reset) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_active <= init_address != DEVICE_BITS'(INIT_CYCLES - 1);
      init_address <= init_address + 1'b1;
    end

  assign ram_write = init_active || (write_issue && staged_complete);

  // Drive member r + RESOLVERS * pass to resolver r
  for (genvar r = 0; r < RESOLVERS; r++) begin : g_resolver
    logic [PASS_SLOTS-1:0]                  in_group;
    logic [PASS_SLOTS-1:0][DEVICE_BITS-1:0] devices;
    logic                                   selected;

    for (genvar p = 0; p < PASS_SLOTS; p++) begin : g_pass
      localparam int MEMBER = r + RESOLVERS * p;

      if (MEMBER < MAX_MEMBERS) begin : g_member
        assign in_group[p] = head_count > COUNT_BITS'(MEMBER);
        assign devices[p] = head_devices[DEVICE_BITS*MEMBER +: DEVICE_BITS];
      end else begin : g_absent
        assign in_group[p] = 1'b0;
        assign devices[p] = head_devices[DEVICE_BITS*r +: DEVICE_BITS];
      end
    end

    assign member_active[r] = head_valid && lookup && in_group[pass_index];
    assign selected = staged_resolver == 3'(r);

    assign ram_enable[r] = init_active
                           || member_active[r]
                           || (write_issue && staged_complete)
                           || (read_issue && selected);

    always_comb
      if (init_active)
        ram_address[r] = init_address;
      else if (lookup)
        ram_address[r] = devices[pass_index];
      else
        ram_address[r] = staged_address;
  end

  // Carry the pass through the resolver stages
  always_ff @(posedge clock)
    if (reset) begin
      pass_valid <= '0;
      member_valid <= '0;
    end else begin
      pass_valid <= {pass_valid[2:0], head_valid && lookup};
      member_valid <= member_active;
    end

  always_ff @(posedge clock) begin
    first <= {first[2:0], pass_index == '0};
    last <= {last[2:0], last_pass};
    group_empty <= {group_empty[2:0], head_count == '0};
    hash <= {hash[0], head_hash};
    tag <= {tag[2:0], head_tag};
  end

  assign sample_hash = hash[1];
  assign pick_pass_valid = pass_valid[3];
  assign pick_first = first[3];
  assign pick_last = last[3];
  assign pick_group_empty = group_empty[3];
  assign pick_tag = tag[3];

endmodule
