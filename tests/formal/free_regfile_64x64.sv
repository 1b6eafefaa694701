// stands in for the kit's fakeregfile_64x64 in the miters: the 64 words give way to one free word a cycle,
// which the miter ties between its two copies, so a read may return anything the memory could hold
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  // undriven on purpose: the proof script makes it a free input of every cycle
  logic [63:0] word;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= word;
  end

endmodule
