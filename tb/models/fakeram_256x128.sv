// RAM model 256x128
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Write, and read the old contents
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= scrambled();
    end
  end

  // Scramble the output after an idle edge, so that a design relying on a held read fails
  function automatic logic [127:0] scrambled();
    logic [127:0] value;
    for (int i = 0; i < 128; i += 32) value[i +: 32] = $urandom();
    return value;
  endfunction

endmodule
