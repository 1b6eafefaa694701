module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic shift_select;
  logic core_select;

  // select changes only while both clocks are held low, so plain gates serve
  AND2x2_ASAP7_75t_R u_select (
    .A (test_mode),
    .B (scan_en),
    .Y (shift_select)
  );

  INVx2_ASAP7_75t_R u_invert (
    .A (shift_select),
    .Y (core_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (shift_select),
    .B1 (clk),
    .B2 (core_select),
    .Y  (clk_out)
  );

endmodule
