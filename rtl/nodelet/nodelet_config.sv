module nodelet_config #(
  parameter int THREADS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               cfg_valid,
  input  logic [3:0]         cfg_addr,
  input  logic [31:0]        cfg_data,
  output logic [5:0]         hash_key,
  output logic [4:0]         hash_shift,
  output logic [31:0]        code_base,
  output logic               code_base_write,
  output logic [31:0]        spill_base,
  output logic [15:0]        spill_places,
  output logic [THREADS-1:0] thread_enable
);

  localparam logic [3:0] HASH_KEY_ADDRESS = 4'd0;
  localparam logic [3:0] HASH_SHIFT_ADDRESS = 4'd1;
  localparam logic [3:0] CODE_BASE_ADDRESS = 4'd2;
  localparam logic [3:0] SPILL_BASE_ADDRESS = 4'd3;
  localparam logic [3:0] SPILL_PLACES_ADDRESS = 4'd4;
  localparam logic [3:0] THREAD_ENABLE_ADDRESS = 4'd5;

  always_ff @(posedge clk) begin : hash_key_register
    if (reset)
      hash_key <= 6'd0;
    else if (cfg_valid && cfg_addr == HASH_KEY_ADDRESS)
      hash_key <= cfg_data[5:0];
  end

  always_ff @(posedge clk) begin : hash_shift_register
    if (reset)
      hash_shift <= 5'd6;
    else if (cfg_valid && cfg_addr == HASH_SHIFT_ADDRESS)
      hash_shift <= cfg_data[4:0];
  end

  always_ff @(posedge clk) begin : code_base_register
    if (reset)
      code_base <= 32'd0;
    else if (cfg_valid && cfg_addr == CODE_BASE_ADDRESS)
      code_base <= cfg_data;
  end

  // one-cycle pulse, seen together with the new code base
  always_ff @(posedge clk) begin : code_base_write_register
    if (reset)
      code_base_write <= 1'b0;
    else
      code_base_write <= cfg_valid && cfg_addr == CODE_BASE_ADDRESS;
  end

  always_ff @(posedge clk) begin : spill_base_register
    if (reset)
      spill_base <= 32'd0;
    else if (cfg_valid && cfg_addr == SPILL_BASE_ADDRESS)
      spill_base <= cfg_data;
  end

  always_ff @(posedge clk) begin : spill_places_register
    if (reset)
      spill_places <= 16'd0;
    else if (cfg_valid && cfg_addr == SPILL_PLACES_ADDRESS)
      spill_places <= cfg_data[15:0];
  end

  always_ff @(posedge clk) begin : thread_enable_register
    if (reset)
      thread_enable <= '1;
    else if (cfg_valid && cfg_addr == THREAD_ENABLE_ADDRESS)
      thread_enable <= cfg_data[THREADS-1:0];
  end

endmodule
