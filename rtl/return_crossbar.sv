// Return crossbar of one pipe
module return_crossbar
  import mgt_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset,

  input  logic                                          stage_valid,
  input  logic [1:0]                                    stage_kind,
  input  logic [BANKS-1:0]                              stage_bank,
  input  logic [PICK_HASH_BITS-1:0]                     stage_hash,
  input  logic [TAG_BITS-1:0]                           stage_tag,
  input  logic [BANKS-1:0][COUNT_BITS+MAX_MEMBERS*DEVICE_BITS-1:0] bank_entry,

  output logic                                          req_valid,
  output logic [1:0]                                    req_kind,
  output logic [COUNT_BITS-1:0]                         req_count,
  output logic [MAX_MEMBERS*DEVICE_BITS-1:0]            req_devices,
  output logic [PICK_HASH_BITS-1:0]                     req_hash,
  output logic [TAG_BITS-1:0]                           req_tag
);

  logic [COUNT_BITS+MAX_MEMBERS*DEVICE_BITS-1:0] entry;

  // Select the bank read for this pipe at the last edge
  always_comb begin
    entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry = entry | (stage_bank[b] ? bank_entry[b] : '0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= stage_valid;
    end
  end

  always_ff @(posedge clock) begin
    req_kind <= stage_kind;
    req_count <= entry[MAX_MEMBERS*DEVICE_BITS +: COUNT_BITS];
    req_devices <= entry[MAX_MEMBERS*DEVICE_BITS-1:0];
    req_hash <= stage_hash;
    req_tag <= stage_tag;
  end

endmodule
