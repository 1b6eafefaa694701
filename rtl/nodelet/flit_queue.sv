module flit_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  output logic [127:0] read_data,
  output logic [6:0]   count
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  always_ff @(posedge clk) begin : write_pointer_register
    if (reset)
      write_pointer <= 6'd0;
    else if (write_valid)
      write_pointer <= write_pointer + 6'd1;
  end

  always_ff @(posedge clk) begin : read_pointer_register
    if (reset)
      read_pointer <= 6'd0;
    else if (read_valid)
      read_pointer <= read_pointer + 6'd1;
  end

  always_ff @(posedge clk) begin : count_register
    if (reset)
      count <= 7'd0;
    else
      count <= count + {6'd0, write_valid} - {6'd0, read_valid};
  end

  // a place written on one edge is counted only after it, so no read meets its own write
  rf_64x64 u_low (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0]),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  rf_64x64 u_high (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64]),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

endmodule
