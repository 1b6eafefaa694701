module priority_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] below,
  output logic             any
);

  // five levels cover every width up to 32
  localparam int LEVELS = 5;

  logic [WIDTH-1:0] prefix [0:LEVELS];

  assign prefix[0] = request;

  // parallel prefix OR, log2(WIDTH) gate levels
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
      if (bit_index >= (1 << level)) begin : gen_combine
        assign prefix[level + 1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
      end else begin : gen_pass
        assign prefix[level + 1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  assign below = {prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign grant = request & ~below;
  assign any = prefix[LEVELS][WIDTH-1];

endmodule
