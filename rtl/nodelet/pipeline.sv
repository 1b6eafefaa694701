module pipeline (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  nodelet_id,
  input  logic [5:0]  hash_key,
  input  logic [4:0]  hash_shift,
  input  logic        code_base_write,
  input  logic        d_valid,
  input  logic [4:0]  d_slot,
  input  logic        d_evict,
  input  logic [31:0] d_pc,
  input  logic [31:0] d_instr,
  input  logic        d_stale,
  output logic        read_valid,
  output logic [4:0]  read_slot,
  output logic [3:0]  read_rs1,
  output logic [3:0]  read_rs2,
  input  logic [31:0] rs1_value,
  input  logic [31:0] rs2_value,
  output logic        wb_valid,
  output logic [4:0]  wb_slot,
  output logic [3:0]  wb_reg,
  output logic [31:0] wb_data,
  output logic [2:0]  writer_count,
  output logic [2:0]  inflight_count,
  output logic        x_valid,
  output logic        e_valid,
  output logic        cache_read,
  output logic [31:0] cache_pc,
  input  logic        cache_hit,
  input  logic [31:0] cache_instr,
  input  logic        fill_pending,
  output logic        fetch_used,
  output logic        push_valid,
  output logic        push_write,
  output logic [31:0] push_address,
  output logic [31:0] push_data,
  output logic [2:0]  push_funct3,
  output logic [4:0]  push_slot,
  output logic [3:0]  push_rd,
  output logic        f_valid,
  output logic [4:0]  f_slot,
  output logic        f_wait_data,
  output logic        f_wait_fill,
  output logic        f_move,
  output logic        f_free,
  output logic        f_fetch_write,
  output logic [31:0] f_pc,
  output logic [31:0] f_instr,
  output logic        f_stale,
  output logic [5:0]  f_dest
);

  // D stage
  logic        d_execute;
  logic [3:0]  d_rd;
  logic [3:0]  d_rs1;
  logic [3:0]  d_rs2;
  logic [31:0] d_immediate;
  logic [2:0]  d_funct3;
  logic [3:0]  d_alu_op;
  logic        d_operand_a_pc;
  logic        d_operand_a_zero;
  logic        d_operand_b_immediate;
  logic        d_link;
  logic        d_writes_rd;
  logic        d_load;
  logic        d_store;
  logic        d_branch;
  logic        d_jump;
  logic        d_jump_register;
  logic        d_finish;

  // X stage
  logic [4:0]  x_slot;
  logic        x_execute;
  logic        x_evict;
  logic        x_refetch;
  logic [31:0] x_pc;
  logic [3:0]  x_rd;
  logic [31:0] x_immediate;
  logic [2:0]  x_funct3;
  logic [3:0]  x_alu_op;
  logic        x_operand_a_pc;
  logic        x_operand_a_zero;
  logic        x_operand_b_immediate;
  logic        x_link;
  logic        x_writes_rd;
  logic        x_load;
  logic        x_store;
  logic        x_branch;
  logic        x_jump;
  logic        x_jump_register;
  logic        x_finish;

  // E stage
  logic [31:0] e_rs1;
  logic [31:0] e_rs2;
  logic [4:0]  e_slot;
  logic        e_execute;
  logic        e_evict;
  logic        e_refetch;
  logic [31:0] e_pc;
  logic [3:0]  e_rd;
  logic [31:0] e_immediate;
  logic [2:0]  e_funct3;
  logic [3:0]  e_alu_op;
  logic        e_operand_a_pc;
  logic        e_operand_a_zero;
  logic        e_operand_b_immediate;
  logic        e_link;
  logic        e_writes_rd;
  logic        e_load;
  logic        e_store;
  logic        e_branch;
  logic        e_jump;
  logic        e_jump_register;
  logic        e_finish;
  logic [31:0] e_operand_a;
  logic [31:0] e_operand_b;
  logic [31:0] e_alu_result;
  logic [31:0] e_return_address;
  logic [31:0] e_target;
  logic [31:0] e_address;
  logic        e_equal;
  logic        e_less;
  logic        e_less_unsigned;
  logic        e_condition;
  logic        e_taken;
  logic [31:0] e_next_pc;
  logic [31:0] e_result;

  // H stage
  logic        h_valid;
  logic [4:0]  h_slot;
  logic        h_evict;
  logic        h_refetch;
  logic        h_writes_rd;
  logic        h_load;
  logic        h_store;
  logic        h_finish;
  logic [3:0]  h_rd;
  logic [2:0]  h_funct3;
  logic [31:0] h_result;
  logic [31:0] h_next_pc;
  logic [31:0] h_address;
  logic [31:0] h_store_data;
  logic [5:0]  h_home;
  logic        h_local;
  logic        h_memory;

  // F stage
  logic        f_finish;
  logic        f_leave;
  logic        f_load_local;
  logic        f_refetch;
  logic [31:0] f_next_pc;

  // decode
  assign d_execute = d_valid && !d_stale && !d_evict;

  decoder u_decoder (
    .instr               (d_instr),
    .rd                  (d_rd),
    .rs1                 (d_rs1),
    .rs2                 (d_rs2),
    .immediate           (d_immediate),
    .funct3              (d_funct3),
    .alu_op              (d_alu_op),
    .operand_a_pc        (d_operand_a_pc),
    .operand_a_zero      (d_operand_a_zero),
    .operand_b_immediate (d_operand_b_immediate),
    .link                (d_link),
    .writes_rd           (d_writes_rd),
    .load                (d_load),
    .store               (d_store),
    .branch              (d_branch),
    .jump                (d_jump),
    .jump_register       (d_jump_register),
    .finish              (d_finish)
  );

  assign read_valid = d_execute;
  assign read_slot = d_slot;
  assign read_rs1 = d_rs1;
  assign read_rs2 = d_rs2;

  always_ff @(posedge clk) begin : x_control
    if (reset)
      x_valid <= 1'b0;
    else
      x_valid <= d_valid;
  end

  // a stale row or an eviction executes nothing
  always_ff @(posedge clk) begin : x_stage
    x_slot <= d_slot;
    x_execute <= d_execute;
    x_evict <= d_evict;
    x_refetch <= code_base_write;
    x_pc <= d_pc;
    x_rd <= d_rd;
    x_immediate <= d_immediate;
    x_funct3 <= d_funct3;
    x_alu_op <= d_alu_op;
    x_operand_a_pc <= d_operand_a_pc;
    x_operand_a_zero <= d_operand_a_zero;
    x_operand_b_immediate <= d_operand_b_immediate;
    x_link <= d_link;
    x_writes_rd <= d_execute && d_writes_rd;
    x_load <= d_execute && d_load;
    x_store <= d_execute && d_store;
    x_branch <= d_execute && d_branch;
    x_jump <= d_execute && d_jump;
    x_jump_register <= d_execute && d_jump_register;
    x_finish <= d_execute && d_finish;
  end

  // register-file data is registered as it leaves the macros
  always_ff @(posedge clk) begin : e_control
    if (reset)
      e_valid <= 1'b0;
    else
      e_valid <= x_valid;
  end

  always_ff @(posedge clk) begin : e_stage
    e_slot <= x_slot;
    e_execute <= x_execute;
    e_evict <= x_evict;
    e_refetch <= x_refetch || code_base_write;
    e_pc <= x_pc;
    e_rd <= x_rd;
    e_immediate <= x_immediate;
    e_funct3 <= x_funct3;
    e_alu_op <= x_alu_op;
    e_operand_a_pc <= x_operand_a_pc;
    e_operand_a_zero <= x_operand_a_zero;
    e_operand_b_immediate <= x_operand_b_immediate;
    e_link <= x_link;
    e_writes_rd <= x_writes_rd;
    e_load <= x_load;
    e_store <= x_store;
    e_branch <= x_branch;
    e_jump <= x_jump;
    e_jump_register <= x_jump_register;
    e_finish <= x_finish;
    e_rs1 <= rs1_value;
    e_rs2 <= rs2_value;
  end

  // execute
  always_comb begin : operand_select
    e_operand_a = e_rs1;
    if (e_operand_a_pc)
      e_operand_a = e_pc;
    else if (e_operand_a_zero)
      e_operand_a = 32'd0;
    e_operand_b = e_operand_b_immediate ? e_immediate : e_rs2;
  end

  alu u_alu (
    .operation (e_alu_op),
    .operand_a (e_operand_a),
    .operand_b (e_operand_b),
    .result    (e_alu_result)
  );

  assign e_return_address = e_pc + 32'd4;
  assign e_target = e_pc + e_immediate;
  assign e_address = e_rs1 + e_immediate;

  // branch compare
  assign e_equal = e_rs1 == e_rs2;
  assign e_less_unsigned = e_rs1 < e_rs2;
  assign e_less = (e_rs1[31] != e_rs2[31]) ? e_rs1[31] : e_less_unsigned;

  always_comb begin : branch_condition
    case (e_funct3)
      3'b000: e_condition = e_equal;
      3'b001: e_condition = !e_equal;
      3'b100: e_condition = e_less;
      3'b101: e_condition = !e_less;
      3'b110: e_condition = e_less_unsigned;
      default: e_condition = !e_less_unsigned;
    endcase
  end

  assign e_taken = e_branch && e_condition;

  always_comb begin : next_pc_select
    e_next_pc = e_return_address;
    if (!e_execute)
      e_next_pc = e_pc;
    else if (e_jump || e_taken)
      e_next_pc = e_target;
    else if (e_jump_register)
      e_next_pc = {e_address[31:1], 1'b0};
  end

  assign e_result = e_link ? e_return_address : e_alu_result;

  always_ff @(posedge clk) begin : h_control
    if (reset)
      h_valid <= 1'b0;
    else
      h_valid <= e_valid;
  end

  always_ff @(posedge clk) begin : h_stage
    h_slot <= e_slot;
    h_evict <= e_evict;
    h_refetch <= e_refetch || code_base_write;
    h_writes_rd <= e_writes_rd;
    h_load <= e_load;
    h_store <= e_store;
    h_finish <= e_finish;
    h_rd <= e_rd;
    h_funct3 <= e_funct3;
    h_result <= e_result;
    h_next_pc <= e_next_pc;
    h_address <= e_address;
    h_store_data <= e_rs2;
  end

  // home check
  home_hash u_home_hash (
    .address (h_address),
    .shift   (hash_shift),
    .key     (hash_key),
    .home    (h_home)
  );

  assign h_local = h_home == nodelet_id;
  assign h_memory = h_load || h_store;

  assign wb_valid = h_valid && h_writes_rd;
  assign wb_slot = h_slot;
  assign wb_reg = h_rd;
  assign wb_data = h_result;

  assign cache_read = h_valid && !h_finish && !h_evict;
  assign cache_pc = h_next_pc;

  always_ff @(posedge clk) begin : f_control
    if (reset) begin
      f_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      f_valid <= h_valid;
      push_valid <= h_valid && h_memory && h_local;
    end
  end

  always_ff @(posedge clk) begin : f_stage
    f_slot <= h_slot;
    f_finish <= h_finish;
    f_leave <= h_evict || (h_memory && !h_local);
    f_dest <= h_evict ? nodelet_id : h_home;
    f_load_local <= h_load && h_local;
    f_refetch <= h_refetch || code_base_write;
    f_next_pc <= h_next_pc;
    push_write <= h_store;
    push_address <= h_address;
    push_data <= h_store_data;
    push_funct3 <= h_funct3;
    push_slot <= h_slot;
    push_rd <= h_rd;
  end

  // row update
  assign f_free = f_finish;
  assign f_move = f_leave;
  assign f_fetch_write = !f_finish && !f_leave;
  assign f_wait_data = f_load_local;
  assign f_wait_fill = !cache_hit && fill_pending;
  assign f_pc = f_next_pc;
  assign f_instr = cache_instr;
  assign f_stale = !cache_hit || f_refetch;
  assign fetch_used = f_valid && f_fetch_write;

  // issue accounting
  assign writer_count = 3'(d_valid) + 3'(x_valid && x_writes_rd) + 3'(e_valid && e_writes_rd) + 3'(h_valid && h_writes_rd);
  assign inflight_count = 3'(d_valid) + 3'(x_valid) + 3'(e_valid) + 3'(h_valid);

endmodule
