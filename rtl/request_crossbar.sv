// Bank request crossbar
module request_crossbar
  import mgt_pkg::*;
(
  input  logic [PIPES:0]                        request,
  input  logic [PIPES:0]                        grant,
  input  logic [PIPES-1:0][BANK_ROW_BITS-1:0]   pipe_row,
  input  logic                                  config_write,
  input  logic [BANK_ROW_BITS-1:0]              config_row,

  output logic                                  bank_enable,
  output logic                                  bank_write,
  output logic [BANK_ROW_BITS-1:0]              bank_address
);

  logic [PIPES:0][BANK_ROW_BITS-1:0] rows;

  // Enable on any request, since one of them always wins
  assign bank_enable = |request;

  assign bank_write = grant[PIPES] && config_write;

  // Route the winner's row
  assign rows = {config_row, pipe_row};

  always_comb begin
    bank_address = '0;
    for (int i = 0; i <= PIPES; i++) begin
      bank_address = bank_address | (grant[i] ? rows[i] : '0);
    end
  end

endmodule
