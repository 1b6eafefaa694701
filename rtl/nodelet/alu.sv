module alu (
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_SLL = 4'd2;
  localparam logic [3:0] ALU_SLT = 4'd3;
  localparam logic [3:0] ALU_SLTU = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_SRL = 4'd6;
  localparam logic [3:0] ALU_SRA = 4'd7;
  localparam logic [3:0] ALU_OR = 4'd8;

  logic [31:0] sum;
  logic [31:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] shift_left;
  logic [31:0] shift_right;

  assign sum = operand_a + operand_b;
  assign difference = operand_a - operand_b;
  logic [63:0] shift_source;

  assign less_unsigned = operand_a < operand_b;
  assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : less_unsigned;
  assign shift_left = operand_a << operand_b[4:0];
  assign shift_source = {{32{operation == ALU_SRA && operand_a[31]}}, operand_a};
  assign shift_right = 32'(shift_source >> operand_b[4:0]);

  always_comb begin : result_select
    case (operation)
      ALU_ADD: result = sum;
      ALU_SUB: result = difference;
      ALU_SLL: result = shift_left;
      ALU_SLT: result = {31'd0, less_signed};
      ALU_SLTU: result = {31'd0, less_unsigned};
      ALU_XOR: result = operand_a ^ operand_b;
      ALU_SRL: result = shift_right;
      ALU_SRA: result = shift_right;
      ALU_OR: result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
