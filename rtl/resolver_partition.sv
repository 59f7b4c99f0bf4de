// Resolver partition
module resolver_partition
  import mgt_pkg::LINKS;
  import mgt_pkg::DEVICE_BITS;
  import mgt_pkg::MAX_MEMBERS;
  import mgt_pkg::COUNT_BITS;
  import mgt_pkg::LEVEL_BITS;
  import mgt_pkg::PICK_HASH_BITS;
  import mgt_pkg::TAG_BITS;
  import mgt_pkg::FILL_LINKS;
  import mgt_pkg::FILL_INDEX_BITS;
  import mgt_pkg::ROW_HALF_BITS;
  import mgt_pkg::PARTITION_SCAN_CHAINS;
#(
  parameter int RESOLVERS = mgt_pkg::RESOLVERS
) (
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  input  logic                               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PARTITION_SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_SCAN_CHAINS-1:0]   scan_out,

  input  logic                               req_valid,
  input  logic [1:0]                         req_kind,
  input  logic [COUNT_BITS-1:0]              req_count,
  input  logic [MAX_MEMBERS*DEVICE_BITS-1:0] req_devices,
  input  logic [PICK_HASH_BITS-1:0]          req_hash,
  input  logic [TAG_BITS-1:0]                req_tag,

  input  logic                               level_valid,
  input  logic [FILL_INDEX_BITS-1:0]         level_index,
  input  logic [LEVEL_BITS*FILL_LINKS-1:0]   level_values,

  input  logic [LINKS-1:0]                   link_live,

  input  logic                               row_valid,
  input  logic                               row_write,
  input  logic [DEVICE_BITS-1:0]             row_address,
  input  logic                               row_half,
  input  logic [ROW_HALF_BITS-1:0]           row_data,
  input  logic [2:0]                         row_resolver,
  output logic                               row_write_done,
  output logic                               row_read_valid,
  output logic [ROW_HALF_BITS-1:0]           row_read_data,

  output logic                               mask_valid,
  output logic [LINKS-1:0]                   mask_links,
  output logic [TAG_BITS-1:0]                mask_tag,
  output logic                               mask_no_route
);

  logic                                  reset;

  logic                                  head_valid;
  logic [1:0]                            head_kind;
  logic [COUNT_BITS-1:0]                 head_count;
  logic [MAX_MEMBERS*DEVICE_BITS-1:0]    head_devices;
  logic [PICK_HASH_BITS-1:0]             head_hash;
  logic [TAG_BITS-1:0]                   head_tag;
  logic                                  head_pop;

  logic                                  staged_complete;
  logic [DEVICE_BITS-1:0]                staged_address;
  logic [2:0]                            staged_resolver;
  logic                                  write_issue;
  logic                                  read_issue;
  logic                                  init_active;

  logic [RESOLVERS-1:0]                  ram_enable;
  logic                                  ram_write;
  logic [RESOLVERS-1:0][DEVICE_BITS-1:0] ram_address;
  logic [LINKS-1:0]                      ram_write_data;
  logic [RESOLVERS-1:0][LINKS-1:0]       ram_read_data;

  logic [LEVEL_BITS*LINKS-1:0]           levels;
  logic [LINKS-1:0]                      live;

  logic [RESOLVERS-1:0]                  member_valid;
  logic [PICK_HASH_BITS-1:0]             sample_hash;
  logic                                  pick_pass_valid;
  logic                                  pick_first;
  logic                                  pick_last;
  logic                                  pick_group_empty;
  logic [TAG_BITS-1:0]                   pick_tag;
  logic [RESOLVERS-1:0]                  pick_valid;
  logic [RESOLVERS-1:0][LINKS-1:0]       picks;
  logic [RESOLVERS-1:0]                  pick_unreachable;

  assign reset = !core_rst_n;

  // Tie off scan until insertion
  assign scan_out = '0;

  // Queue the pipe's slots
  request_queue u_queue (
    .clock(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(req_valid),
    .push_kind(req_kind),
    .push_count(req_count),
    .push_devices(req_devices),
    .push_hash(req_hash),
    .push_tag(req_tag),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_count(head_count),
    .head_devices(head_devices),
    .head_hash(head_hash),
    .head_tag(head_tag)
  );

  // Arm the checks once a reset has acted
  // From power-up the synchronized reset takes two edges to assert, and the state before it is not judged.
  logic checks_armed = 1'b0;

  always @(posedge core_clk)
    if (reset)
      checks_armed <= 1'b1;

  // Check that no slot arrives during init
  always @(posedge core_clk)
    if (checks_armed && !reset)
      assert (!(req_valid && init_active));

  // Issue passes and tokens
  pass_sequencer #(
    .RESOLVERS(RESOLVERS)
  ) u_sequencer (
    .clock(core_clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_count(head_count),
    .head_devices(head_devices),
    .head_hash(head_hash),
    .head_tag(head_tag),
    .head_pop(head_pop),
    .staged_complete(staged_complete),
    .staged_address(staged_address),
    .staged_resolver(staged_resolver),
    .write_issue(write_issue),
    .read_issue(read_issue),
    .init_active(init_active),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .member_valid(member_valid),
    .sample_hash(sample_hash),
    .pick_pass_valid(pick_pass_valid),
    .pick_first(pick_first),
    .pick_last(pick_last),
    .pick_group_empty(pick_group_empty),
    .pick_tag(pick_tag)
  );

  // Stage rows and return read-backs
  row_staging #(
    .RESOLVERS(RESOLVERS)
  ) u_staging (
    .clock(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_write(row_write),
    .row_address(row_address),
    .row_half(row_half),
    .row_data(row_data),
    .row_resolver(row_resolver),
    .staged_complete(staged_complete),
    .staged_address(staged_address),
    .staged_resolver(staged_resolver),
    .clear(init_active),
    .write_data(ram_write_data),
    .write_issue(write_issue),
    .row_write_done(row_write_done),
    .read_issue(read_issue),
    .read_rows(ram_read_data),
    .row_read_valid(row_read_valid),
    .row_read_data(row_read_data)
  );

  // Mirror the link levels
  level_mirror u_levels (
    .clock(core_clk),
    .reset(reset),
    .update_valid(level_valid),
    .update_index(level_index),
    .update_levels(level_values),
    .levels(levels)
  );

  // Register the live mask
  always_ff @(posedge core_clk)
    live <= link_live;

  // Resolve one member per copy
  for (genvar r = 0; r < RESOLVERS; r++) begin : g_resolver
    reach_ram u_ram (
      .clock(core_clk),
      .enable(ram_enable[r]),
      .write(ram_write),
      .address(ram_address[r]),
      .write_data(ram_write_data),
      .read_data(ram_read_data[r])
    );

    resolver u_resolver (
      .clock(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .member_valid(member_valid[r]),
      .row(ram_read_data[r]),
      .live(live),
      .levels(levels),
      .hash(sample_hash),
      .pick_valid(pick_valid[r]),
      .pick(picks[r]),
      .pick_unreachable(pick_unreachable[r])
    );
  end

  // Merge the picks into the mask
  pick_merge #(
    .RESOLVERS(RESOLVERS)
  ) u_merge (
    .clock(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pass_valid(pick_pass_valid),
    .pass_first(pick_first),
    .pass_last(pick_last),
    .group_empty(pick_group_empty),
    .pass_tag(pick_tag),
    .pick_valid(pick_valid),
    .picks(picks),
    .pick_unreachable(pick_unreachable),
    .mask_valid(mask_valid),
    .mask_links(mask_links),
    .mask_tag(mask_tag),
    .mask_no_route(mask_no_route)
  );

endmodule
