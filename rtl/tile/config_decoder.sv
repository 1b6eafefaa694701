module config_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   tile_id,
  input  logic         flit_valid,
  input  logic [127:0] flit,
  output logic [3:0]   cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_data
);

  logic       addressed;
  logic [3:0] nodelet_select;

  assign addressed = flit_valid && (flit[93:90] == tile_id);
  assign nodelet_select = flit[96] ? 4'b1111 : (4'b0001 << flit[89:88]);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= addressed ? nodelet_select : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (addressed) begin
      cfg_addr <= flit[67:64];
      cfg_data <= flit[31:0];
    end
  end

endmodule
