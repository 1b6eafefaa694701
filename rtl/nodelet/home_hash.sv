module home_hash (
  input  logic [31:0] address,
  input  logic [4:0]  shift,
  input  logic [5:0]  key,
  output logic [5:0]  home
);

  logic [31:0] granule;

  assign granule = address >> shift;

  assign home = granule[5:0] ^ granule[11:6] ^ granule[17:12] ^ granule[23:18] ^ granule[29:24] ^ {4'b0000, granule[31:30]} ^ key;

endmodule
