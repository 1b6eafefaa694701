module decoder (
  input  logic [31:0] instr,
  output logic [3:0]  rd,
  output logic [3:0]  rs1,
  output logic [3:0]  rs2,
  output logic [31:0] immediate,
  output logic [2:0]  funct3,
  output logic [3:0]  alu_op,
  output logic        operand_a_pc,
  output logic        operand_a_zero,
  output logic        operand_b_immediate,
  output logic        link,
  output logic        writes_rd,
  output logic        load,
  output logic        store,
  output logic        branch,
  output logic        jump,
  output logic        jump_register,
  output logic        finish
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;

  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_SLL = 4'd2;
  localparam logic [3:0] ALU_SLT = 4'd3;
  localparam logic [3:0] ALU_SLTU = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_SRL = 4'd6;
  localparam logic [3:0] ALU_SRA = 4'd7;
  localparam logic [3:0] ALU_OR = 4'd8;
  localparam logic [3:0] ALU_AND = 4'd9;

  logic [6:0]  opcode;
  logic [6:0]  funct7;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic        is_lui;
  logic        is_auipc;
  logic        is_op_imm;
  logic        is_op;
  logic        is_fence;
  logic        is_branch;
  logic        is_jump;
  logic        is_jump_register;
  logic        shift_immediate;
  logic        funct7_zero;
  logic        funct7_alternate;
  logic        legal_op;
  logic        legal_op_imm;
  logic        legal_load;
  logic        legal_store;
  logic        legal_branch;
  logic        legal;
  logic        uses_rd;
  logic        uses_rs1;
  logic        uses_rs2;
  logic        register_above_15;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign rd = instr[10:7];
  assign rs1 = instr[18:15];
  assign rs2 = instr[23:20];

  // immediates
  assign immediate_i = {{20{instr[31]}}, instr[31:20]};
  assign immediate_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign immediate_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign immediate_u = {instr[31:12], 12'd0};
  assign immediate_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // instruction classes
  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_jump = opcode == OPCODE_JAL;
  assign is_jump_register = opcode == OPCODE_JALR && funct3 == 3'b000;
  assign is_branch = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
  assign is_op_imm = opcode == OPCODE_OP_IMM;
  assign is_op = opcode == OPCODE_OP;
  assign is_fence = opcode == OPCODE_MISC_MEM && funct3 == 3'b000;

  assign funct7_zero = funct7 == 7'b0000000;
  assign funct7_alternate = funct7 == 7'b0100000;
  assign shift_immediate = funct3[1:0] == 2'b01;

  assign legal_load = opcode == OPCODE_LOAD && funct3 != 3'b011 && funct3[2:1] != 2'b11;
  assign legal_store = opcode == OPCODE_STORE && funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
  assign legal_branch = is_branch;
  assign legal_op_imm = is_op_imm && (!shift_immediate || funct7_zero || (funct3 == 3'b101 && funct7_alternate));
  assign legal_op = is_op && (funct7_zero || (funct7_alternate && (funct3 == 3'b000 || funct3 == 3'b101)));

  // register fields in use, for the RV32E register check
  assign uses_rd = is_lui || is_auipc || is_jump || is_jump_register || legal_load || legal_op_imm || legal_op;
  assign uses_rs1 = is_jump_register || legal_branch || legal_load || legal_store || legal_op_imm || legal_op;
  assign uses_rs2 = legal_branch || legal_store || legal_op;
  assign register_above_15 = (uses_rd && instr[11]) || (uses_rs1 && instr[19]) || (uses_rs2 && instr[24]);

  assign legal = instr[1:0] == 2'b11 && !register_above_15 && (is_lui || is_auipc || is_jump || is_jump_register || legal_branch || legal_load || legal_store || legal_op_imm || legal_op || is_fence);

  // ECALL, EBREAK and every illegal instruction end the thread
  assign finish = !legal;

  // an instruction that ends the thread takes no other action
  assign load = legal && legal_load;
  assign store = legal && legal_store;
  assign branch = legal && is_branch;
  assign jump = legal && is_jump;
  assign jump_register = legal && is_jump_register;

  assign writes_rd = legal && uses_rd && !legal_load && rd != 4'd0;

  always_comb begin : immediate_select
    immediate = immediate_i;
    if (legal_store)
      immediate = immediate_s;
    else if (legal_branch)
      immediate = immediate_b;
    else if (is_lui || is_auipc)
      immediate = immediate_u;
    else if (is_jump)
      immediate = immediate_j;
  end

  assign operand_a_pc = is_auipc;
  assign operand_a_zero = is_lui;
  assign operand_b_immediate = !is_op;
  assign link = jump || jump_register;

  always_comb begin : alu_select
    alu_op = ALU_ADD;
    if (is_op || is_op_imm) begin
      case (funct3)
        3'b000: alu_op = (is_op && funct7[5]) ? ALU_SUB : ALU_ADD;
        3'b001: alu_op = ALU_SLL;
        3'b010: alu_op = ALU_SLT;
        3'b011: alu_op = ALU_SLTU;
        3'b100: alu_op = ALU_XOR;
        3'b101: alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
        3'b110: alu_op = ALU_OR;
        default: alu_op = ALU_AND;
      endcase
    end
  end

endmodule
