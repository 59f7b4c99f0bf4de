// Reachability copy
module reach_ram
  import mgt_pkg::*;
(
  input  logic                   clock,
  input  logic                   enable,
  input  logic                   write,
  input  logic [DEVICE_BITS-1:0] address,
  input  logic [LINKS-1:0]       write_data,
  output logic [LINKS-1:0]       read_data
);

  fakeram_256x128 u_ram (
    .clk(clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
