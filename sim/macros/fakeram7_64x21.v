// Behavioural model of the kit's fakeram7_64x21: one port, a read when enabled without write, and the read data held
// otherwise.
module fakeram7_64x21 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [20:0] wd_in,
  output reg [20:0] rd_out
);

  reg [20:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
