`timescale 1ns/1ps

package tile_bench_pkg;

  localparam bit [4:0] ZERO = 5'd0;
  localparam bit [4:0] RA = 5'd1;
  localparam bit [4:0] SP = 5'd2;
  localparam bit [4:0] GP = 5'd3;
  localparam bit [4:0] TP = 5'd4;
  localparam bit [4:0] T0 = 5'd5;
  localparam bit [4:0] T1 = 5'd6;
  localparam bit [4:0] T2 = 5'd7;
  localparam bit [4:0] S0 = 5'd8;
  localparam bit [4:0] S1 = 5'd9;
  localparam bit [4:0] A0 = 5'd10;
  localparam bit [4:0] A1 = 5'd11;
  localparam bit [4:0] A2 = 5'd12;
  localparam bit [4:0] A3 = 5'd13;
  localparam bit [4:0] A4 = 5'd14;
  localparam bit [4:0] A5 = 5'd15;

  // instruction formats
  function automatic bit [31:0] r_type(bit [6:0] funct7, bit [2:0] funct3, bit [4:0] rd, bit [4:0] rs1,
                                       bit [4:0] rs2);
    return {funct7, rs2, rs1, funct3, rd, 7'b0110011};
  endfunction

  function automatic bit [31:0] i_type(bit [6:0] opcode, bit [2:0] funct3, bit [4:0] rd, bit [4:0] rs1,
                                       int immediate);
    bit [31:0] value;
    value = immediate;
    return {value[11:0], rs1, funct3, rd, opcode};
  endfunction

  function automatic bit [31:0] s_type(bit [2:0] funct3, bit [4:0] rs2, bit [4:0] rs1, int immediate);
    bit [31:0] value;
    value = immediate;
    return {value[11:5], rs2, rs1, funct3, value[4:0], 7'b0100011};
  endfunction

  function automatic bit [31:0] b_type(bit [2:0] funct3, bit [4:0] rs1, bit [4:0] rs2, int offset);
    bit [31:0] value;
    value = offset;
    return {value[12], value[10:5], rs2, rs1, funct3, value[4:1], value[11], 7'b1100011};
  endfunction

  function automatic bit [31:0] j_type(bit [4:0] rd, int offset);
    bit [31:0] value;
    value = offset;
    return {value[20], value[10:1], value[11], value[19:12], rd, 7'b1101111};
  endfunction

  // mnemonics
  function automatic bit [31:0] asm_add(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd0, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_sub(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h20, 3'd0, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_sll(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd1, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_slt(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd2, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_sltu(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd3, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_xor(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd4, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_srl(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd5, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_sra(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h20, 3'd5, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_or(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd6, rd, rs1, rs2);
  endfunction
  function automatic bit [31:0] asm_and(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    return r_type(7'h00, 3'd7, rd, rs1, rs2);
  endfunction

  function automatic bit [31:0] asm_addi(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd0, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_slti(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd2, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_sltiu(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd3, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_xori(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd4, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_ori(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd6, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_andi(bit [4:0] rd, bit [4:0] rs1, int immediate);
    return i_type(7'b0010011, 3'd7, rd, rs1, immediate);
  endfunction
  function automatic bit [31:0] asm_slli(bit [4:0] rd, bit [4:0] rs1, int amount);
    return i_type(7'b0010011, 3'd1, rd, rs1, amount & 31);
  endfunction
  function automatic bit [31:0] asm_srli(bit [4:0] rd, bit [4:0] rs1, int amount);
    return i_type(7'b0010011, 3'd5, rd, rs1, amount & 31);
  endfunction
  function automatic bit [31:0] asm_srai(bit [4:0] rd, bit [4:0] rs1, int amount);
    return i_type(7'b0010011, 3'd5, rd, rs1, 32'h400 | (amount & 31));
  endfunction

  function automatic bit [31:0] asm_lb(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b0000011, 3'd0, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_lh(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b0000011, 3'd1, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_lw(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b0000011, 3'd2, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_lbu(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b0000011, 3'd4, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_lhu(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b0000011, 3'd5, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_sb(bit [4:0] rs2, bit [4:0] rs1, int offset);
    return s_type(3'd0, rs2, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_sh(bit [4:0] rs2, bit [4:0] rs1, int offset);
    return s_type(3'd1, rs2, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_sw(bit [4:0] rs2, bit [4:0] rs1, int offset);
    return s_type(3'd2, rs2, rs1, offset);
  endfunction

  function automatic bit [31:0] asm_lui(bit [4:0] rd, bit [19:0] upper);
    return {upper, rd, 7'b0110111};
  endfunction
  function automatic bit [31:0] asm_auipc(bit [4:0] rd, bit [19:0] upper);
    return {upper, rd, 7'b0010111};
  endfunction
  function automatic bit [31:0] asm_jal(bit [4:0] rd, int offset);
    return j_type(rd, offset);
  endfunction
  function automatic bit [31:0] asm_jalr(bit [4:0] rd, bit [4:0] rs1, int offset);
    return i_type(7'b1100111, 3'd0, rd, rs1, offset);
  endfunction
  function automatic bit [31:0] asm_branch(bit [2:0] funct3, bit [4:0] rs1, bit [4:0] rs2, int offset);
    return b_type(funct3, rs1, rs2, offset);
  endfunction

  localparam bit [2:0] BEQ = 3'd0;
  localparam bit [2:0] BNE = 3'd1;
  localparam bit [2:0] BLT = 3'd4;
  localparam bit [2:0] BGE = 3'd5;
  localparam bit [2:0] BLTU = 3'd6;
  localparam bit [2:0] BGEU = 3'd7;

  localparam bit [31:0] ECALL = 32'h0000_0073;
  localparam bit [31:0] EBREAK = 32'h0010_0073;
  localparam bit [31:0] FENCE = 32'h0ff0_000f;

  // ten register and nine immediate operations, for generated code
  function automatic bit [31:0] alu_register(int operation, bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2);
    case (operation)
      0: return asm_add(rd, rs1, rs2);
      1: return asm_sub(rd, rs1, rs2);
      2: return asm_sll(rd, rs1, rs2);
      3: return asm_slt(rd, rs1, rs2);
      4: return asm_sltu(rd, rs1, rs2);
      5: return asm_xor(rd, rs1, rs2);
      6: return asm_srl(rd, rs1, rs2);
      7: return asm_sra(rd, rs1, rs2);
      8: return asm_or(rd, rs1, rs2);
      default: return asm_and(rd, rs1, rs2);
    endcase
  endfunction

  function automatic bit [31:0] alu_immediate(int operation, bit [4:0] rd, bit [4:0] rs1, int immediate);
    case (operation)
      0: return asm_addi(rd, rs1, immediate);
      1: return asm_slti(rd, rs1, immediate);
      2: return asm_sltiu(rd, rs1, immediate);
      3: return asm_xori(rd, rs1, immediate);
      4: return asm_ori(rd, rs1, immediate);
      5: return asm_andi(rd, rs1, immediate);
      6: return asm_slli(rd, rs1, immediate);
      7: return asm_srli(rd, rs1, immediate);
      default: return asm_srai(rd, rs1, immediate);
    endcase
  endfunction

  class program_builder;
    bit [31:0] origin;
    bit [31:0] words[$];
    int        labels[string];
    int        fixup_index[$];
    string     fixup_label[$];

    function new(bit [31:0] start);
      origin = start;
    endfunction

    function bit [31:0] here();
      return origin + 32'(4 * words.size());
    endfunction

    function void put(bit [31:0] word);
      words.push_back(word);
    endfunction

    function void mark(string name);
      labels[name] = here();
    endfunction

    function void branch_to(bit [2:0] funct3, bit [4:0] rs1, bit [4:0] rs2, string name);
      fixup_index.push_back(words.size());
      fixup_label.push_back(name);
      put(asm_branch(funct3, rs1, rs2, 0));
    endfunction

    function void jump_to(bit [4:0] rd, string name);
      fixup_index.push_back(words.size());
      fixup_label.push_back(name);
      put(asm_jal(rd, 0));
    endfunction

    // always two words, so that code size does not depend on the value
    function void load_immediate(bit [4:0] rd, bit [31:0] value);
      bit [31:0] upper;
      upper = (value + 32'h800) >> 12;
      put(asm_lui(rd, upper[19:0]));
      put(asm_addi(rd, rd, int'(value - (upper << 12))));
    endfunction

    function void call(bit [31:0] target);
      put(asm_jal(RA, int'(target - here())));
    endfunction

    function void resolve();
      foreach (fixup_index[i]) begin
        int        offset;
        bit [31:0] word;
        offset = labels[fixup_label[i]] - (origin + 4 * fixup_index[i]);
        word = words[fixup_index[i]];
        if (word[6:0] == 7'b1101111)
          words[fixup_index[i]] = asm_jal(word[11:7], offset);
        else
          words[fixup_index[i]] = asm_branch(word[14:12], word[19:15], word[24:20], offset);
      end
      fixup_index.delete();
      fixup_label.delete();
    endfunction
  endclass

endpackage

module tile_tb;
  import tile_model_pkg::*;
  import tile_bench_pkg::*;

  localparam bit [3:0]  TILE_ID = 4'd5;
  localparam bit [3:0]  FAR_TILE = 4'd9;
  localparam bit [5:0]  LAUNCH_SOURCE = {4'd12, 2'd1};
  localparam int        NET_IN_DEPTH = 13;
  localparam int        INIT_CYCLES = 4;
  localparam bit [39:0] CODE_SPAN = 40'h4_0000;
  // many bits set to exercise every bit of a spill address, and above 4 GB to keep it apart from all data
  localparam bit [31:0] SPILL_BASE = 32'hb6ed_7eff;
  localparam int        ERROR_PRINT_LIMIT = 25;

  // ports
  logic         clk;
  logic         scan_clk_even;
  logic         scan_clk_odd;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   tile_id;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  logic         net_in_valid;
  logic         net_in_head;
  logic [127:0] net_in_data;
  wire          net_in_credit;
  logic         net_in_init;
  wire          net_in_rx_init;

  wire          net_out_valid;
  wire          net_out_head;
  wire  [127:0] net_out_data;
  logic         net_out_credit;
  wire          net_out_init;
  logic         net_out_rx_init;

  wire          mem_req_valid [NODELETS];
  logic         mem_req_ready [NODELETS];
  wire          mem_req_write [NODELETS];
  wire  [39:0]  mem_req_addr  [NODELETS];
  wire  [63:0]  mem_req_data  [NODELETS];
  wire  [7:0]   mem_req_mask  [NODELETS];
  wire  [7:0]   mem_req_tag   [NODELETS];
  logic         mem_rsp_valid [NODELETS];
  wire          mem_rsp_ready [NODELETS];
  logic [63:0]  mem_rsp_data  [NODELETS];
  logic [7:0]   mem_rsp_tag   [NODELETS];
  logic         mem_idle      [NODELETS];

  tile dut (
    .clk               (clk),
    .scan_clk_even     (scan_clk_even),
    .scan_clk_odd      (scan_clk_odd),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .tile_id           (tile_id),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .net_in_valid      (net_in_valid),
    .net_in_head       (net_in_head),
    .net_in_data       (net_in_data),
    .net_in_credit     (net_in_credit),
    .net_in_init       (net_in_init),
    .net_in_rx_init    (net_in_rx_init),
    .net_out_valid     (net_out_valid),
    .net_out_head      (net_out_head),
    .net_out_data      (net_out_data),
    .net_out_credit    (net_out_credit),
    .net_out_init      (net_out_init),
    .net_out_rx_init   (net_out_rx_init),
    .mem0_req_valid    (mem_req_valid[0]),
    .mem0_req_ready    (mem_req_ready[0]),
    .mem0_req_write    (mem_req_write[0]),
    .mem0_req_addr     (mem_req_addr[0]),
    .mem0_req_data     (mem_req_data[0]),
    .mem0_req_mask     (mem_req_mask[0]),
    .mem0_req_tag      (mem_req_tag[0]),
    .mem0_rsp_valid    (mem_rsp_valid[0]),
    .mem0_rsp_ready    (mem_rsp_ready[0]),
    .mem0_rsp_data     (mem_rsp_data[0]),
    .mem0_rsp_tag      (mem_rsp_tag[0]),
    .mem0_idle         (mem_idle[0]),
    .mem1_req_valid    (mem_req_valid[1]),
    .mem1_req_ready    (mem_req_ready[1]),
    .mem1_req_write    (mem_req_write[1]),
    .mem1_req_addr     (mem_req_addr[1]),
    .mem1_req_data     (mem_req_data[1]),
    .mem1_req_mask     (mem_req_mask[1]),
    .mem1_req_tag      (mem_req_tag[1]),
    .mem1_rsp_valid    (mem_rsp_valid[1]),
    .mem1_rsp_ready    (mem_rsp_ready[1]),
    .mem1_rsp_data     (mem_rsp_data[1]),
    .mem1_rsp_tag      (mem_rsp_tag[1]),
    .mem1_idle         (mem_idle[1]),
    .mem2_req_valid    (mem_req_valid[2]),
    .mem2_req_ready    (mem_req_ready[2]),
    .mem2_req_write    (mem_req_write[2]),
    .mem2_req_addr     (mem_req_addr[2]),
    .mem2_req_data     (mem_req_data[2]),
    .mem2_req_mask     (mem_req_mask[2]),
    .mem2_req_tag      (mem_req_tag[2]),
    .mem2_rsp_valid    (mem_rsp_valid[2]),
    .mem2_rsp_ready    (mem_rsp_ready[2]),
    .mem2_rsp_data     (mem_rsp_data[2]),
    .mem2_rsp_tag      (mem_rsp_tag[2]),
    .mem2_idle         (mem_idle[2]),
    .mem3_req_valid    (mem_req_valid[3]),
    .mem3_req_ready    (mem_req_ready[3]),
    .mem3_req_write    (mem_req_write[3]),
    .mem3_req_addr     (mem_req_addr[3]),
    .mem3_req_data     (mem_req_data[3]),
    .mem3_req_mask     (mem_req_mask[3]),
    .mem3_req_tag      (mem_req_tag[3]),
    .mem3_rsp_valid    (mem_rsp_valid[3]),
    .mem3_rsp_ready    (mem_rsp_ready[3]),
    .mem3_rsp_data     (mem_rsp_data[3]),
    .mem3_rsp_tag      (mem_rsp_tag[3]),
    .mem3_idle         (mem_idle[3])
  );

  // run state
  tile_model model;
  string     test_name;
  int        seed;
  int        cycle;
  int        watchdog_limit;
  int        errors;
  string     first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("reason: %s (%0d errors in all)", first_error, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // clocks; the shift clocks stay low in this bench
  real period_ns;

  initial begin
    clk = 1'b0;
    scan_clk_even = 1'b0;
    scan_clk_odd = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reset of the tile, seen from its ports
  int reset_low_edges;
  int release_age;
  bit reset_was_effective;

  function automatic bit reset_effective();
    return !rst_n && reset_low_edges > 5;
  endfunction

  task automatic reset_monitor();
    if (!rst_n) begin
      reset_low_edges++;
      release_age = 0;
      if (reset_low_edges > 5) begin
        if (!reset_was_effective)
          $asserton;
        reset_was_effective = 1;
      end
    end else begin
      reset_low_edges = 0;
      release_age++;
    end
    if (reset_effective()) begin
      if (net_out_valid)
        fail("net_out_valid during reset");
      if (net_in_credit)
        fail("net_in_credit during reset");
      for (int n = 0; n < NODELETS; n++) begin
        if (mem_req_valid[n])
          fail($sformatf("mem%0d_req_valid during reset", n));
        if (mem_rsp_ready[n])
          fail($sformatf("mem%0d_rsp_ready during reset", n));
      end
    end
    if (reset_effective() || (reset_was_effective && rst_n && release_age <= INIT_CYCLES)) begin
      if (!net_in_rx_init)
        fail("net_in_rx_init low during reset or within 4 cycles after it");
      if (!net_out_init)
        fail("net_out_init low during reset or within 4 cycles after it");
    end
  endtask

  // memory channels
  typedef struct {
    bit [7:0]  tag;
    bit [63:0] data;
    bit [39:0] address;
    int        due;
  } pending_read_t;

  typedef struct {
    bit [31:0] base;
    int        retire;
  } code_region_t;

  memory_image   dut_memory[NODELETS];
  pending_read_t pending[NODELETS][$];
  bit            presenting[NODELETS];
  pending_read_t presented[NODELETS];
  int            ready_percent[NODELETS];
  int            latency_min[NODELETS];
  int            latency_max[NODELETS];
  bit [39:0]     hold_low[NODELETS];
  bit [39:0]     hold_high[NODELETS];
  int            hold_until[NODELETS];
  int            hold_hits[NODELETS];
  bit            idle_seen[NODELETS];
  code_region_t  code_regions[NODELETS][$];
  bit            spill_unread[NODELETS][bit [36:0]];
  bit            spill_read_back[NODELETS][bit [36:0]];
  int            fill_reads[NODELETS];
  int            spill_writes[NODELETS];
  int            spill_reads[NODELETS];
  int            data_requests[NODELETS];
  int            stale_responses[NODELETS];

  // first store to each watched address, for admission times and order
  int            marker_cycle[NODELETS][bit [39:0]];
  int            marker_exits[NODELETS][bit [39:0]];
  int            exits_received;

  // arrival stores of the workload, for the throughput figure
  bit            measuring;
  int            arrival_count[NODELETS];
  int            arrival_first[NODELETS];
  int            arrival_last[NODELETS];

  function automatic bit code_fill(int n, bit [39:0] address);
    foreach (code_regions[n][i]) begin
      bit [39:0] low;
      low = {code_regions[n][i].base, 8'd0};
      if (cycle <= code_regions[n][i].retire && address >= low && address < low + CODE_SPAN)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit tag_outstanding(int n, bit [7:0] tag);
    if (presenting[n] && presented[n].tag == tag)
      return 1;
    foreach (pending[n][i])
      if (pending[n][i].tag == tag)
        return 1;
    return 0;
  endfunction

  task automatic accept_request(int n);
    nodelet_config settings;
    bit [39:0]     address;
    bit [39:0]     spill_low;
    bit [39:0]     spill_high;
    bit [39:0]     place;
    bit            write;
    bit [7:0]      mask;
    bit [63:0]     data;
    address = mem_req_addr[n];
    write = mem_req_write[n];
    mask = mem_req_mask[n];
    data = mem_req_data[n];
    settings = model.config_of[n];
    spill_low = {settings.spill_base, 8'd0};
    spill_high = spill_low + 40'(128 * settings.spill_places);

    if (mask == 8'd0)
      fail($sformatf("mem%0d request with an empty mask at %010h", n, address));

    if (settings.spill_places != 0 && address >= spill_low && address < spill_high) begin
      if (mask != 8'hff || address[2:0] != 3'd0)
        fail($sformatf("mem%0d spill access %010h mask %02h is not a whole word", n, address, mask));
      place = spill_low + 40'(128 * ((address - spill_low) / 128));
      if (address - place >= 40'd80)
        fail($sformatf("mem%0d spill access %010h beyond the ten words of a context", n, address));
      if (write) begin
        if (spill_unread[n].exists(address[39:3]))
          fail($sformatf("mem%0d spill write of %010h overwrites a context not yet read back", n, address));
        spill_unread[n][address[39:3]] = 1;
        spill_writes[n]++;
      end else begin
        bit whole;
        bit done;
        whole = 1;
        done = 1;
        for (int word = 0; word < 10; word++)
          whole &= spill_unread[n].exists(place[39:3] + 37'(word));
        if (!whole)
          fail($sformatf("mem%0d spill read of %010h before all ten words of its place were written", n,
                         address));
        if (spill_read_back[n].exists(address[39:3]))
          fail($sformatf("mem%0d spill read of %010h a second time", n, address));
        spill_read_back[n][address[39:3]] = 1;
        spill_reads[n]++;

        // the tenth read releases the place
        for (int word = 0; word < 10; word++)
          done &= spill_read_back[n].exists(place[39:3] + 37'(word));
        if (done)
          for (int word = 0; word < 10; word++) begin
            spill_unread[n].delete(place[39:3] + 37'(word));
            spill_read_back[n].delete(place[39:3] + 37'(word));
          end
      end
    end else if (!write && code_fill(n, address)) begin
      if (mask != 8'hff || address[2:0] != 3'd0)
        fail($sformatf("mem%0d line fill read %010h mask %02h is not a whole word", n, address, mask));
      fill_reads[n]++;
    end else begin
      data_requests[n]++;
      if (!model.take_access(n, write, address, mask, data))
        fail($sformatf("mem%0d unexpected %s address %010h mask %02h data %016h", n,
                       write ? "store" : "load", address, mask, data));
      if (measuring && write && address[5:0] == 6'd0) begin
        if (arrival_count[n] == 0)
          arrival_first[n] = cycle;
        arrival_last[n] = cycle;
        arrival_count[n]++;
      end
    end

    if (write && marker_cycle[n].exists(address) && marker_cycle[n][address] == 0) begin
      marker_cycle[n][address] = cycle;
      marker_exits[n][address] = exits_received;
    end
    if (trace)
      $display("trace %0d mem%0d %s %010h mask %02h data %016h tag %02h", cycle, n, write ? "write" : "read ",
               address, mask, data, mem_req_tag[n]);
    if (write) begin
      dut_memory[n].write(address, data, mask);
    end else begin
      pending_read_t entry;
      if (tag_outstanding(n, mem_req_tag[n]))
        fail($sformatf("mem%0d read tag %02h reused while a read with that tag is outstanding", n,
                       mem_req_tag[n]));
      entry.tag = mem_req_tag[n];
      entry.data = dut_memory[n].read(address);
      entry.address = address;
      entry.due = cycle + $urandom_range(latency_max[n], latency_min[n]);
      if (address >= hold_low[n] && address < hold_high[n] && hold_until[n] > entry.due) begin
        entry.due = hold_until[n];
        hold_hits[n]++;
      end
      pending[n].push_back(entry);
    end
  endtask

  task automatic memory_channel(int n);
    int due[$];

    if (presenting[n] && mem_rsp_valid[n] && mem_rsp_ready[n]) begin
      presenting[n] = 0;
      if (!idle_seen[n])
        stale_responses[n]++;
    end

    if (mem_req_valid[n] && reset_was_effective && !reset_effective()) begin
      if (!idle_seen[n])
        fail($sformatf("mem%0d request before mem_idle was seen after reset", n));
      if (mem_req_ready[n])
        accept_request(n);
    end

    if (!presenting[n]) begin
      foreach (pending[n][i])
        if (pending[n][i].due <= cycle)
          due.push_back(i);
      if (due.size() > 0) begin
        int pick;
        pick = due[$urandom_range(due.size() - 1)];
        presented[n] = pending[n][pick];
        pending[n].delete(pick);
        presenting[n] = 1;
      end
    end

    if (reset_effective())
      idle_seen[n] = 0;
    else if (rst_n && mem_idle[n])
      idle_seen[n] = 1;

    // noise on the response bus while it is not valid
    mem_rsp_valid[n] <= presenting[n];
    mem_rsp_data[n] <= presenting[n] ? presented[n].data : {$urandom, $urandom};
    mem_rsp_tag[n] <= presenting[n] ? presented[n].tag : 8'($urandom);
    mem_req_ready[n] <= ($urandom_range(99) < ready_percent[n]);
    mem_idle[n] <= (pending[n].size() == 0 && !presenting[n]);
  endtask

  function automatic bit memory_quiet();
    for (int n = 0; n < NODELETS; n++)
      if (pending[n].size() != 0 || presenting[n])
        return 0;
    return 1;
  endfunction

  // network sender on net_in_
  typedef struct {
    flit_t flit;
    bit    head;
    bit    cut_after;
  } stream_flit_t;

  stream_flit_t in_stream[$];
  int           in_credits;
  bit           in_mid_packet;
  int           in_send_percent;
  int           in_init_hold;
  int           in_init_age;
  int           in_cut_wait;
  int           in_cut_packets;
  int           in_flits_sent;
  int           in_up_cycle;
  int           in_first_send;
  int           in_last_send;
  int           in_context_id;
  int           in_context_flits;
  int           context_sent_cycle[int];
  int           in_stall;
  int           in_stall_start_flits;
  int           in_stall_longest;
  int           in_stall_longest_flits;

  task automatic network_in();
    bit link_up;
    bit send;

    link_up = !net_in_init && !net_in_rx_init;
    if (net_in_init)
      in_init_age++;
    else
      in_init_age = 0;

    if (net_in_credit && reset_was_effective) begin
      if (net_in_rx_init && !reset_effective())
        fail("net_in_credit while net_in_rx_init is high");
      else if (net_in_init && in_init_age > 3)
        fail("net_in_credit while net_in_init has been high for more than 3 cycles");
      else if (link_up) begin
        if (in_up_cycle == 0)
          in_up_cycle = cycle;
        in_credits++;
        if (in_credits > NET_IN_DEPTH)
          fail($sformatf("net_in credits reached %0d, above the buffer depth", in_credits));
      end
    end

    if (!link_up) begin
      in_credits = 0;
      in_up_cycle = 0;
      in_first_send = 0;
      if (in_mid_packet) begin
        while (in_stream.size() > 0 && !in_stream[0].head)
          void'(in_stream.pop_front());
        in_mid_packet = 0;
        in_cut_packets++;
      end
    end

    if (in_cut_wait > 0) begin
      in_cut_wait--;
      if (in_cut_wait == 0)
        in_init_hold = 8;
    end

    send = link_up && in_cut_wait == 0 && in_credits > 0 && in_stream.size() > 0
           && $urandom_range(99) < in_send_percent;
    if (send) begin
      stream_flit_t item;
      item = in_stream.pop_front();
      in_credits--;
      in_flits_sent++;
      if (in_first_send == 0)
        in_first_send = cycle;
      in_last_send = cycle;
      if (item.head) begin
        in_context_id = (item.flit[127:126] == 2'b01) ? int'(item.flit[79:64]) : -1;
        in_context_flits = 0;
      end
      in_context_flits++;
      if (in_context_flits == CONTEXT_FLITS && in_context_id >= 0)
        context_sent_cycle[in_context_id] = cycle;
      in_mid_packet = in_stream.size() > 0 && !in_stream[0].head;
      if (item.cut_after)
        in_cut_wait = 2;
      net_in_valid <= 1'b1;
      net_in_head <= item.head;
      net_in_data <= item.flit;
    end else begin
      net_in_valid <= 1'b0;

      // noise while the link is idle
      net_in_head <= 1'($urandom);
      net_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    // longest run of cycles in which flits wait and no credit lets one go
    if (link_up && !send && in_stream.size() > 0 && in_credits == 0) begin
      if (in_stall == 0)
        in_stall_start_flits = in_flits_sent;
      in_stall++;
      if (in_stall > in_stall_longest) begin
        in_stall_longest = in_stall;
        in_stall_longest_flits = in_stall_start_flits;
      end
    end else begin
      in_stall = 0;
    end

    if (in_init_hold > 0)
      in_init_hold--;
    net_in_init <= (in_init_hold > 0);
  endtask

  // network receiver on net_out_
  int            out_depth;
  int            out_owed;
  int            out_tile_credits;
  bit            out_credit_delay;
  int            out_occupancy;
  int            out_credit_percent;
  int            out_drain_percent;
  int            out_init_hold;
  int            out_init_age;
  bit            out_cut_request;
  int            out_cut_at;
  int            out_cut_cycles;
  int            out_cut_threads;
  context_packet out_packet;
  int            out_flit_count;
  int            first_exit_cycle;
  int            out_head_cycle;
  int            exit_span[int];

  task automatic receive_flit();
    string message;
    if (out_tile_credits == 0)
      fail("net_out flit sent without a credit");
    else
      out_tile_credits--;
    out_occupancy++;
    if (net_out_head) begin
      if (out_flit_count != 0)
        fail($sformatf("net_out head after %0d flits of a context", out_flit_count));
      out_packet = new();
      out_flit_count = 0;
      out_head_cycle = cycle;
      if (net_out_data[127:126] != 2'b01)
        fail($sformatf("net_out packet of type %b", net_out_data[127:126]));
    end else if (out_flit_count == 0) begin
      fail("net_out flit without a head");
      return;
    end
    out_packet.flit[out_flit_count] = net_out_data;
    out_flit_count++;
    if (out_flit_count == CONTEXT_FLITS) begin
      out_flit_count = 0;
      exit_span[int'(out_packet.flit[0][79:64])] = cycle - out_head_cycle;
      message = model.take_exit(out_packet);
      if (message != "")
        fail($sformatf("net_out %s", message));
      exits_received++;
      if (first_exit_cycle == 0)
        first_exit_cycle = cycle;
    end
  endtask

  task automatic network_out();
    bit link_up;
    bit pulse;

    link_up = !net_out_init && !net_out_rx_init;
    if (net_out_rx_init)
      out_init_age++;
    else
      out_init_age = 0;

    if (link_up && out_credit_delay)
      out_tile_credits++;
    out_credit_delay = net_out_credit;

    // outputs are judged only once reset has acted, since the registers start unknown
    if (net_out_valid && reset_was_effective) begin
      if (net_out_init)
        fail("net_out flit while net_out_init is high");
      else if (net_out_rx_init) begin
        if (out_init_age > 3)
          fail("net_out flit while net_out_rx_init has been high for more than 3 cycles");
      end else
        receive_flit();
    end

    if (!link_up) begin
      if (out_flit_count > 0) begin
        model.forget_exit(int'(out_packet.flit[0][79:64]));
        out_cut_threads++;
        out_flit_count = 0;
      end
      out_owed = out_depth;
      out_tile_credits = 0;
      out_occupancy = 0;
      out_credit_delay = 0;
      pulse = 0;
    end else begin
      if (out_occupancy > 0 && $urandom_range(99) < out_drain_percent) begin
        out_occupancy--;
        out_owed++;
      end
      pulse = out_owed > 0 && $urandom_range(99) < out_credit_percent;
      if (pulse)
        out_owed--;
      if (out_cut_request && out_flit_count >= out_cut_at) begin
        out_cut_request = 0;
        out_init_hold = out_cut_cycles + 1;
      end
    end
    net_out_credit <= pulse;

    if (out_init_hold > 0)
      out_init_hold--;
    net_out_rx_init <= (out_init_hold > 0);
  endtask

  // every port model, once a cycle in a fixed order
  always @(posedge clk) begin
    reset_monitor();
    network_in();
    network_out();
    for (int n = 0; n < NODELETS; n++)
      memory_channel(n);
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
      report_leftovers();
      finish_run();
    end
  end

  // test helpers
  int        next_thread_id;
  int        next_block;
  bit [31:0] next_code = 32'h0000_1000;
  bit        trace;

  // code is never rewritten in place, because nothing keeps the instruction caches coherent with it
  function automatic bit [31:0] allocate_code(int bytes);
    bit [31:0] pc;
    pc = next_code;
    next_code += 32'(bytes);
    if ({8'd0, next_code} > CODE_SPAN)
      fail("code area exhausted");
    return pc;
  endfunction

  function automatic bit [31:0] block_address(bit [5:0] home, int index, bit [4:0] shift, bit [5:0] key);
    bit [31:0] granule;
    granule = (32'h1000 + index) << 6;
    granule[5:0] = home ^ key ^ granule[11:6] ^ granule[17:12] ^ granule[23:18] ^ granule[29:24]
                   ^ {4'b0000, granule[31:30]};
    return granule << shift;
  endfunction

  // a fresh 64-byte block homed at local nodelet L (or any 6-bit home) under the present hash
  function automatic bit [31:0] new_block(bit [5:0] home);
    nodelet_config settings;
    settings = model.config_of[0];
    next_block++;
    return block_address(home, next_block, settings.hash_shift, settings.hash_key);
  endfunction

  function automatic bit [5:0] local_home(int local_number);
    return {TILE_ID, local_number[1:0]};
  endfunction

  function automatic bit [5:0] far_home();
    return {FAR_TILE, 2'($urandom_range(3))};
  endfunction

  task automatic preload_word(int n, bit [39:0] address, bit [31:0] value);
    dut_memory[n].write_word32(address, value);
    model.memory[n].write_word32(address, value);
  endtask

  // random data in a block, in both images
  task automatic fill_block(int n, bit [31:0] address);
    for (int offset = 0; offset < 64; offset += 4)
      preload_word(n, {8'd0, address} + 40'(offset), $urandom);
  endtask

  task automatic install(program_builder code, int n, bit [31:0] code_base);
    code.resolve();
    foreach (code.words[i])
      preload_word(n, {code_base, 8'd0} + {8'd0, code.origin} + 40'(4 * i), code.words[i]);
  endtask

  task automatic install_everywhere(program_builder code);
    for (int n = 0; n < NODELETS; n++)
      install(code, n, model.config_of[n].code_base);
  endtask

  task automatic queue_packet(context_packet packet, int cut_after);
    for (int f = 0; f < CONTEXT_FLITS; f++) begin
      stream_flit_t item;
      item.flit = packet.flit[f];
      item.head = (f == 0);
      item.cut_after = (f == cut_after);
      in_stream.push_back(item);
    end
  endtask

  task automatic queue_flit(flit_t flit, bit head);
    stream_flit_t item;
    item.flit = flit;
    item.head = head;
    item.cut_after = 0;
    in_stream.push_back(item);
  endtask

  task automatic configure(bit [3:0] tile, int local_number, bit all, bit [3:0] register_address,
                           bit [31:0] data);
    queue_flit(configuration_flit(tile, local_number[1:0], all, register_address, data), 1'b1);
    if (tile != TILE_ID)
      return;
    if (register_address == 4'd2)
      for (int n = 0; n < NODELETS; n++)
        if (all || n == local_number) begin
          code_region_t region;
          foreach (code_regions[n][i])
            if (code_regions[n][i].retire > cycle + 200)
              code_regions[n][i].retire = cycle + 200;
          region.base = data;
          region.retire = 32'h7fff_ffff;
          code_regions[n].push_back(region);
        end
    model.configure(tile, local_number[1:0], all, register_address, data);
  endtask

  function automatic void random_registers(output bit [31:0] registers[16]);
    foreach (registers[r])
      registers[r] = $urandom;
    registers[0] = 32'd0;
  endfunction

  // a thread started on local nodelet L at pc; the model runs it later with the others
  task automatic launch_with(int id, int local_number, bit [31:0] pc, bit [31:0] registers[16], bit fetch,
                             bit [31:0] instruction, int cut_after);
    context_packet packet;
    packet = build_context(fetch, local_home(local_number), LAUNCH_SOURCE, id[15:0], pc, instruction,
                           registers);
    queue_packet(packet, cut_after);
    if (cut_after < 0)
      model.add_thread(id, local_number, pc, registers, fetch, instruction);
  endtask

  task automatic launch(int id, int local_number, bit [31:0] pc, bit [31:0] registers[16], bit fetch);
    bit [31:0] instruction;
    instruction = model.memory[local_number].read_word32(model.config_of[local_number].code_address(pc));
    launch_with(id, local_number, pc, registers, fetch, instruction, -1);
  endtask

  // places that keep every ingress queue draining, for a given number of threads and enabled slots
  function automatic int spill_need(int threads, int enabled);
    return (threads - enabled - 10 > 0) ? threads - enabled - 10 : 0;
  endfunction

  function automatic int new_thread_id();
    next_thread_id++;
    return next_thread_id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_sent(int limit);
    int start;
    start = cycle;
    while (in_stream.size() > 0 && cycle - start < limit)
      @(posedge clk);
    if (in_stream.size() > 0)
      fail($sformatf("net_in could not send %0d flits within %0d cycles", in_stream.size(), limit));
  endtask

  task automatic run_model(int step_limit);
    int running;
    running = model.run(step_limit);
    if (running > 0)
      $display("note: %0d model threads still running after %0d steps", running, step_limit);
  endtask

  task automatic report_leftovers();
    for (int n = 0; n < NODELETS; n++) begin
      int shown;
      shown = 0;
      if (model.expected_access[n].total > 0)
        $display("  mem%0d: %0d expected accesses never seen", n, model.expected_access[n].total);
      foreach (model.expected_access[n].count[key]) begin
        if (shown < 4)
          $display("    %s address %010h mask %02h data %016h (x%0d)", key[112] ? "store" : "load",
                   key[111:72], key[71:64], key[63:0], model.expected_access[n].count[key]);
        shown++;
      end
    end
    if (model.exits_left() > 0) begin
      int shown;
      shown = 0;
      $display("  %0d expected contexts never seen on net_out", model.exits_left());
      foreach (model.expected_exit[id]) begin
        if (shown < 8)
          $display("    thread %0d", id);
        shown++;
      end
    end
    if (in_stream.size() > 0)
      $display("  %0d flits still queued for net_in", in_stream.size());
  endtask

  function automatic bit all_seen();
    return model.accesses_left() == 0 && model.exits_left() == 0 && in_stream.size() == 0;
  endfunction

  task automatic wait_until_done(string phase, int limit);
    int start;
    start = cycle;
    while (!all_seen() && cycle - start < limit)
      @(posedge clk);
    if (!all_seen()) begin
      fail($sformatf("%s: threads did not finish within %0d cycles", phase, limit));
      report_leftovers();
      return;
    end
    $display("%s: all threads finished at cycle %0d", phase, cycle);
    wait_cycles(60);
  endtask

  function automatic bit in_spill_area(int n, bit [36:0] word);
    bit [39:0] low;
    bit [39:0] address;
    low = {SPILL_BASE, 8'd0};
    address = {word, 3'd0};
    return address >= low && address < low + 40'h10_0000;
  endfunction

  task automatic compare_memory(string phase);
    int differences;
    differences = 0;
    for (int n = 0; n < NODELETS; n++) begin
      foreach (model.memory[n].words[word])
        if (!in_spill_area(n, word) && dut_memory[n].read({word, 3'd0}) != model.memory[n].words[word]) begin
          differences++;
          if (differences <= 8)
            fail($sformatf("%s: mem%0d word %010h is %016h, model has %016h", phase, n, {word, 3'd0},
                           dut_memory[n].read({word, 3'd0}), model.memory[n].words[word]));
        end
      foreach (dut_memory[n].words[word])
        if (!in_spill_area(n, word) && !model.memory[n].words.exists(word) && dut_memory[n].words[word] != 0) begin
          differences++;
          if (differences <= 8)
            fail($sformatf("%s: mem%0d word %010h written with %016h, model has none", phase, n,
                           {word, 3'd0}, dut_memory[n].words[word]));
        end
    end
    if (differences == 0)
      $display("%s: memory images match the model", phase);
  endtask

  task automatic set_memory(int ready, int minimum, int maximum);
    for (int n = 0; n < NODELETS; n++) begin
      ready_percent[n] = ready;
      latency_min[n] = minimum;
      latency_max[n] = maximum;
    end
  endtask

  task automatic reset_tile(int length);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // common code, placed at the same pc under every code base
  localparam bit [31:0] WHOAMI_PC = 32'h0000_0040;

  task automatic install_whoami(int n, bit [31:0] code_base);
    program_builder code;
    code = new(WHOAMI_PC);
    code.put(asm_addi(A5, ZERO, n));
    code.put(asm_jalr(ZERO, RA, 0));
    install(code, n, code_base);
  endtask

  // exit through a load whose home is in another tile, so that every register is seen on net_out
  task automatic put_exit(program_builder code);
    code.put(asm_lw(T0, GP, 0));
  endtask


  // basic: every instruction class on every nodelet, and every way a thread ends
  localparam bit [31:0] KERNEL_PC = 32'h0000_0100;
  localparam bit [31:0] ENDING_PC = 32'h0000_0800;

  task automatic build_kernel();
    program_builder code;
    bit [4:0]       saved[10];
    code = new(KERNEL_PC);

    code.put(asm_add(T0, A0, A1));
    code.put(asm_sub(T1, A0, A1));
    code.put(asm_sll(T2, A0, A2));
    code.put(asm_slt(A4, A0, A1));
    code.put(asm_sltu(A5, A1, A0));
    code.put(asm_xor(RA, A2, A3));
    code.put(asm_srl(SP, A3, A2));
    code.put(asm_sra(S1, A3, A2));
    code.put(asm_or(TP, T0, T1));
    code.put(asm_and(A3, T1, T2));
    saved = '{T0, T1, T2, A4, A5, RA, SP, S1, TP, A3};
    foreach (saved[i])
      code.put(asm_sw(saved[i], S0, 4 * i));

    code.put(asm_addi(T0, A0, -1234));
    code.put(asm_slti(T1, A0, 77));
    code.put(asm_sltiu(T2, A1, -1));
    code.put(asm_xori(A4, A0, 'h5a5));
    code.put(asm_ori(A5, A1, -16));
    code.put(asm_andi(RA, A0, 'h0ff));
    code.put(asm_slli(SP, A0, 7));
    code.put(asm_srli(S1, A1, 13));
    code.put(asm_srai(TP, A1, 29));
    code.put(asm_lui(A3, 20'habcde));
    code.put(asm_auipc(A2, 20'h12345));
    saved = '{T0, T1, T2, A4, A5, RA, SP, S1, TP, A3};
    foreach (saved[i])
      code.put(asm_sw(saved[i], GP, 4 * i));
    code.put(asm_sw(A2, GP, 40));

    // byte and half-word access, two loads off their natural alignment
    code.put(asm_sb(A0, S0, 40));
    code.put(asm_sb(A1, S0, 41));
    code.put(asm_sh(A2, S0, 42));
    code.put(asm_sw(A3, S0, 44));
    code.put(asm_lb(T0, S0, 40));
    code.put(asm_lbu(T1, S0, 41));
    code.put(asm_lh(T2, S0, 42));
    code.put(asm_lhu(A4, S0, 42));
    code.put(asm_lw(A5, S0, 44));
    code.put(asm_lw(RA, S0, 45));
    code.put(asm_lh(SP, S0, 47));
    code.put(asm_lbu(S1, S0, 47));
    code.put(asm_sh(T0, S0, 48));
    code.put(asm_sh(T1, S0, 50));
    code.put(asm_lw(TP, S0, 48));
    code.put(asm_sw(T2, GP, 44));
    code.put(asm_sw(A4, GP, 48));
    code.put(asm_sw(A5, GP, 52));
    code.put(asm_sw(RA, GP, 56));
    code.put(asm_sw(SP, GP, 60));

    // counted loop
    code.put(asm_addi(A2, ZERO, 10));
    code.put(asm_addi(A3, ZERO, 0));
    code.mark("loop");
    code.put(asm_add(A3, A3, A2));
    code.put(asm_addi(A2, A2, -1));
    code.branch_to(BNE, A2, ZERO, "loop");

    // each taken branch skips its own weight, so A4 sums the ones not taken
    code.put(asm_addi(T0, ZERO, -5));
    code.put(asm_addi(T1, ZERO, 3));
    code.put(asm_addi(A4, ZERO, 0));
    begin
      bit [2:0] kinds[6];
      kinds = '{BEQ, BNE, BLT, BGE, BLTU, BGEU};
      for (int pass = 0; pass < 2; pass++)
        foreach (kinds[k]) begin
          if (pass == 0)
            code.put(asm_branch(kinds[k], T0, (k < 2) ? T0 : T1, 8));
          else
            code.put(asm_branch(kinds[k], T1, (k < 2) ? T1 : T0, 8));
          code.put(asm_addi(A4, A4, 1 << (6 * pass + k)));
        end
    end
    code.put(asm_branch(BEQ, T0, T1, 8));
    code.put(asm_addi(A4, A4, 'h400));

    // call and return, and an indirect jump over one instruction
    code.put(asm_addi(A5, ZERO, 0));
    code.jump_to(RA, "function");
    code.put(asm_auipc(T2, 20'd0));
    code.put(asm_jalr(RA, T2, 12));
    code.put(asm_addi(A5, A5, 1000));
    code.put(asm_addi(A5, A5, 7));
    code.put(FENCE);
    code.put(asm_add(ZERO, A0, A1));
    code.put(asm_addi(ZERO, ZERO, 5));
    code.put(asm_lw(GP, S0, 60));
    put_exit(code);
    code.mark("function");
    code.put(asm_addi(A5, A5, 100));
    code.put(asm_jalr(ZERO, RA, 0));
    install_everywhere(code);
  endtask

  // every ending: a marker store, the ending instruction, then a store that must never be seen
  localparam int ENDINGS = 15;

  function automatic bit [31:0] ending_word(int kind);
    case (kind)
      0: return ECALL;
      1: return EBREAK;
      2: return asm_addi(5'd16, ZERO, 1);
      3: return 32'h0000_0000;
      4: return {12'h300, A1, 3'b001, A0, 7'b1110011};
      5: return r_type(7'h01, 3'd0, A0, A0, A1);
      6: return asm_lw(5'd20, GP, 0);
      7: return r_type(7'h00, 3'd0, A0, A0, 5'd17);
      8: return 32'h0000_4501;
      9: return i_type(7'b1100111, 3'd1, RA, A0, 0);
      10: return i_type(7'b0000011, 3'd3, A0, S0, 0);
      11: return {7'd0, A1, 5'd18, 3'd0, 5'd0, 7'b0100011};
      12: return 32'hffff_ffff;
      13: return s_type(3'd3, A1, S0, 8);
      default: return r_type(7'h20, 3'd4, A0, A0, A1);
    endcase
  endfunction

  task automatic build_endings();
    for (int kind = 0; kind < ENDINGS; kind++) begin
      program_builder code;
      code = new(ENDING_PC + 32'(32 * kind));
      code.put(asm_sw(A0, S0, 0));
      code.put(ending_word(kind));
      code.put(asm_sw(A1, S0, 4));
      put_exit(code);
      install_everywhere(code);
    end
  endtask

  task automatic test_basic();
    build_kernel();
    build_endings();
    for (int n = 0; n < NODELETS; n++) begin
      for (int k = 0; k < 3; k++) begin
        bit [31:0] registers[16];
        bit [31:0] pointer;
        random_registers(registers);
        registers[S0[3:0]] = new_block(local_home(n));
        registers[GP[3:0]] = new_block(local_home(n));
        fill_block(n, registers[S0[3:0]]);
        pointer = new_block(far_home());
        preload_word(n, {8'd0, registers[S0[3:0]]} + 40'd60, pointer);
        launch(new_thread_id(), n, KERNEL_PC, registers, k[0]);
      end
      for (int kind = 0; kind < ENDINGS; kind++) begin
        bit [31:0] registers[16];
        random_registers(registers);
        registers[S0[3:0]] = new_block(local_home(n));
        registers[GP[3:0]] = new_block(far_home());
        launch(new_thread_id(), n, ENDING_PC + 32'(32 * kind), registers, kind[0]);
      end
    end
    run_model(100000);
    wait_until_done("basic", 30000);
    compare_memory("basic");
  endtask

  // a thread that visits the given nodelets in order and records where each part of it ran
  task automatic build_tour(bit [31:0] pc, int stops[$], int first_access);
    program_builder code;
    code = new(pc);
    code.call(WHOAMI_PC);
    code.put(asm_addi(A4, A5, 0));
    for (int i = 1; i < stops.size(); i++) begin
      bit [31:0] block;
      block = new_block(local_home(stops[i]));
      fill_block(stops[i], block);
      code.load_immediate(T2, block);
      case ((i + first_access) % 4)
        0: code.put(asm_lw(A0, T2, 0));
        1: code.put(asm_sw(A1, T2, 4));
        2: code.put(asm_lbu(A0, T2, 9));
        default: code.put(asm_sh(A1, T2, 10));
      endcase
      code.call(WHOAMI_PC);
      code.put(asm_slli(A4, A4, 2));
      code.put(asm_or(A4, A4, A5));
      code.put(asm_add(A1, A1, A0));
      code.put(asm_xor(A0, A0, A4));
      code.put(asm_sw(A1, T2, 16));
    end
    code.load_immediate(GP, new_block(far_home()));
    put_exit(code);
    install_everywhere(code);
  endtask

  // the closed walk 0 1 2 3 0 2 1 3 2 0 3 1 0 takes every ordered pair once
  int walk[12] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1};

  task automatic launch_tours(int count, int legs);
    for (int k = 0; k < count; k++) begin
      int        stops[$];
      bit [31:0] registers[16];
      bit [31:0] pc;
      for (int i = 0; i <= legs; i++)
        stops.push_back(walk[(k + i) % 12]);
      pc = allocate_code(32'h200);
      build_tour(pc, stops, k);
      random_registers(registers);
      launch(new_thread_id(), stops[0], pc, registers, 1'b1);
    end
  endtask

  localparam bit [31:0] QUICK_EXIT_PC = 32'h0000_0700;

  task automatic launch_quick_exits(int count);
    program_builder code;
    code = new(QUICK_EXIT_PC);
    put_exit(code);
    install_everywhere(code);
    for (int k = 0; k < count; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[GP[3:0]] = new_block(far_home());
      launch(new_thread_id(), k % NODELETS, QUICK_EXIT_PC, registers, k[2]);
    end
  endtask

  task automatic launch_passthrough(int count);
    for (int k = 0; k < count; k++) begin
      bit [31:0]     registers[16];
      bit [3:0]      tiles[6];
      context_packet packet;
      int            id;
      tiles = '{4'd0, 4'd4, 4'd6, 4'd15, 4'd9, 4'd1};
      random_registers(registers);
      id = new_thread_id();
      packet = build_context(k[0], {tiles[k % 6], 2'($urandom_range(3))}, 6'($urandom), id[15:0], $urandom,
                             $urandom, registers);
      queue_packet(packet, -1);
      model.expect_passthrough(id, packet);
    end
  endtask

  task automatic test_migrate();
    for (int n = 0; n < NODELETS; n++)
      configure(TILE_ID, n, 1'b0, 4'd2, 32'h100 * (n + 1));

    // packets of neither type are dropped up to the next head
    queue_flit({2'b00, 126'(0)} | 128'(64'h5a5a_0000_1234_5678), 1'b1);
    queue_flit(context_head(1'b0, local_home(2), local_home(1), 16'hbad0, 32'h100, ECALL), 1'b0);
    queue_flit({2'b10, 126'(0)} | configuration_flit(TILE_ID, 2'd0, 1'b1, 4'd5, 32'd0), 1'b0);
    queue_flit({2'b11, 126'(0)} | 128'(32'h0ff0_000f), 1'b1);
    wait_stream_sent(1000);
    wait_cycles(40);

    for (int n = 0; n < NODELETS; n++)
      install_whoami(n, model.config_of[n].code_base);
    launch_tours(12, 12);
    launch_quick_exits(8);
    launch_passthrough(6);
    run_model(100000);
    wait_until_done("migrate", 40000);
    compare_memory("migrate");
  endtask

  // config: hash settings, ignored writes, thread enables and the code base while threads run
  localparam bit [31:0] SPIN_PC = 32'h0000_0200;
  localparam bit [31:0] FILL_PC = 32'h0000_0600;
  localparam bit [31:0] LOOP_PC = 32'h0000_0a00;
  localparam bit [31:0] SHUTTLE_PC = 32'h0000_0c00;

  task automatic build_loop();
    program_builder code;
    code = new(LOOP_PC);
    code.mark("loop");
    code.put(asm_addi(A0, A0, 1));
    code.put(asm_add(A1, A1, A0));
    code.put(asm_addi(TP, TP, -1));
    code.branch_to(BNE, TP, ZERO, "loop");
    code.put(asm_sw(A1, S0, 0));
    put_exit(code);
    install_everywhere(code);
  endtask

  // a thread that moves between two nodelets, loading and storing at each
  task automatic build_shuttle();
    program_builder code;
    code = new(SHUTTLE_PC);
    code.mark("loop");
    code.put(asm_lw(A0, S0, 0));
    code.put(asm_addi(A0, A0, 1));
    code.put(asm_add(A1, A1, A0));
    code.put(asm_sw(A1, S0, 4));
    code.put(asm_lw(A0, S1, 0));
    code.put(asm_addi(A0, A0, 1));
    code.put(asm_add(A1, A1, A0));
    code.put(asm_sw(A1, S1, 4));
    code.put(asm_addi(TP, TP, -1));
    code.branch_to(BNE, TP, ZERO, "loop");
    put_exit(code);
    install_everywhere(code);
  endtask

  task automatic launch_shuttles(int count, int first, int second, int trips);
    for (int k = 0; k < count; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(first));
      registers[S1[3:0]] = new_block(local_home(second));
      registers[GP[3:0]] = new_block(far_home());
      registers[TP[3:0]] = trips;
      fill_block(first, registers[S0[3:0]]);
      fill_block(second, registers[S1[3:0]]);
      launch(new_thread_id(), k[0] ? second : first, SHUTTLE_PC, registers, k[1]);
    end
  endtask

  task automatic launch_loops(int count, int n, int iterations);
    for (int k = 0; k < count; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(n));
      registers[GP[3:0]] = new_block(far_home());
      registers[TP[3:0]] = iterations;
      launch(new_thread_id(), n, LOOP_PC, registers, k[0]);
    end
  endtask

  task automatic test_config();
    bit [31:0] ignored[16];
    bit [31:0] old_base;
    bit [31:0] new_base;
    int        start;

    // hash key and granule for all nodelets, then writes that must change nothing
    configure(TILE_ID, 0, 1'b1, 4'd0, 32'h2b);
    configure(TILE_ID, 2, 1'b1, 4'd1, 32'd9);
    configure(4'd6, 0, 1'b1, 4'd5, 32'd0);
    configure(4'd4, 1, 1'b1, 4'd0, 32'h3f);
    configure(4'd4, 1, 1'b1, 4'd2, 32'h777);
    ignored = '{0, 0, 0, 0, 0, 0, 32'h0, 32'h0, 32'h15, 32'd3, 32'h777, 32'h888, 32'd5, 32'd0, 32'd0, 32'd0};
    for (int address = 6; address < 16; address++)
      configure(TILE_ID, address % 4, 1'b1, 4'(address), ignored[address]);
    wait_stream_sent(1000);
    wait_cycles(40);
    for (int n = 0; n < NODELETS; n++)
      install_whoami(n, 32'd0);
    launch_tours(8, 6);
    run_model(100000);
    wait_until_done("config hash 9 key 2b", 30000);
    compare_memory("config hash 9 key 2b");

    // the granule written nodelet by nodelet, the key through an all write
    for (int n = 0; n < NODELETS; n++)
      configure(TILE_ID, n, 1'b0, 4'd1, 32'd7);
    configure(TILE_ID, 3, 1'b1, 4'd0, 32'h11);
    wait_stream_sent(1000);
    wait_cycles(40);
    launch_tours(8, 6);
    run_model(100000);
    wait_until_done("config hash 7 key 11", 30000);
    compare_memory("config hash 7 key 11");

    // thread enables narrowed and widened while threads run
    build_loop();
    build_shuttle();
    launch_loops(10, 1, 24);
    launch_shuttles(8, 1, 2, 6);
    run_model(100000);
    while (in_stream.size() > 20)
      @(posedge clk);
    configure(TILE_ID, 1, 1'b0, 4'd5, 32'h0000_0003);
    configure(TILE_ID, 2, 1'b0, 4'd5, 32'h0000_ff00);
    wait_cycles(300);
    configure(TILE_ID, 1, 1'b0, 4'd5, 32'h0000_ffff);
    configure(TILE_ID, 2, 1'b0, 4'd5, 32'h0000_ffff);
    wait_until_done("config thread enables", 30000);
    compare_memory("config thread enables");

    // code base written while a line fill is in flight: the old code spins, the new code ends
    old_base = 32'h300;
    new_base = 32'h500;
    configure(TILE_ID, 0, 1'b1, 4'd2, old_base);
    wait_stream_sent(1000);
    wait_cycles(40);
    for (int n = 0; n < NODELETS; n++) begin
      program_builder code;
      code = new(SPIN_PC);
      code.mark("spin");
      code.jump_to(ZERO, "spin");
      install(code, n, old_base);
      code = new(FILL_PC);
      code.mark("spin");
      code.jump_to(ZERO, "spin");
      install(code, n, old_base);
      for (int part = 0; part < 2; part++) begin
        code = new((part == 1) ? FILL_PC : SPIN_PC);
        code.put(asm_addi(A0, A0, 3 + part));
        code.put(asm_sw(A0, S0, 0));
        code.put(asm_add(A1, A1, A0));
        put_exit(code);
        install(code, n, new_base);
      end
    end
    for (int k = 0; k < 8; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(k % 4));
      registers[GP[3:0]] = new_block(far_home());
      launch(new_thread_id(), k % 4, SPIN_PC, registers, 1'b1);
    end
    run_model(4000);
    wait_stream_sent(1000);
    wait_cycles(200);
    for (int n = 0; n < NODELETS; n++) begin
      hold_low[n] = {old_base, 8'd0} + {8'd0, FILL_PC & ~32'd31};
      hold_high[n] = hold_low[n] + 40'd32;
      hold_until[n] = 32'h7fff_ffff;
      hold_hits[n] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(k));
      registers[GP[3:0]] = new_block(far_home());
      launch(new_thread_id(), k, FILL_PC, registers, 1'b1);
    end
    run_model(4000);
    start = cycle;
    while ((hold_hits[0] == 0 || hold_hits[1] == 0 || hold_hits[2] == 0 || hold_hits[3] == 0)
           && cycle - start < 2000)
      @(posedge clk);
    for (int n = 0; n < NODELETS; n++)
      if (hold_hits[n] == 0)
        fail($sformatf("config: no line fill from the old code base on mem%0d", n));
    configure(TILE_ID, 1, 1'b1, 4'd2, new_base);
    // contexts already on their way keep the old instruction that they carry
    for (int k = 0; k < 4; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(k));
      registers[GP[3:0]] = new_block(far_home());
      launch_with(new_thread_id(), k, SPIN_PC, registers, 1'b0, asm_jal(ZERO, 0), -1);
    end
    run_model(100000);
    wait_cycles(150);
    for (int n = 0; n < NODELETS; n++) begin
      hold_until[n] = 0;
      foreach (pending[n][i])
        if (pending[n][i].due > cycle)
          pending[n][i].due = cycle;
    end
    wait_until_done("config code base", 20000);
    compare_memory("config code base");
  endtask

  // overflow: eviction of ready, spinning and polling threads, spill with some slots disabled, a full overflow
  // queue behind a nodelet whose spill area is too small, and the order in which the overflow queue drains
  localparam bit [31:0] POLL_PC = 32'h0000_0e00;
  localparam bit [31:0] SETTER_PC = 32'h0000_0e40;
  localparam bit [31:0] EXTRA_PC = 32'h0000_0e80;
  localparam bit [31:0] PARK_PC = 32'h0000_0ec0;
  localparam bit [31:0] RELEASE_BASE = 32'h0000_0900;
  localparam int        ENABLED_SLOTS = 8;
  localparam int        SMALL_SPILL_PLACES = 3;
  localparam int        FULL_SPILL_PLACES = 6;
  localparam int        FULL_EXTRAS = 48;
  localparam int        LOCAL_TOURS = 4;
  localparam int        DRAIN_EXTRAS = 12;
  localparam int        DRAIN_RUN_LIMIT = 4;

  // nodelet 3 gets the same programs under its release base too, so that a context runs the same code on
  // either side of the code base write
  task automatic build_polling();
    program_builder code;
    code = new(POLL_PC);
    code.mark("poll");
    code.put(asm_lw(T0, S0, 0));
    code.branch_to(BEQ, T0, ZERO, "poll");
    code.put(asm_sw(T0, S1, 0));
    code.put(asm_add(A0, A0, T0));
    put_exit(code);
    install_everywhere(code);
    install(code, 3, RELEASE_BASE);
    code = new(SETTER_PC);
    code.put(asm_sw(A0, S0, 0));
    code.put(asm_sw(A1, S1, 0));
    put_exit(code);
    install_everywhere(code);
    install(code, 3, RELEASE_BASE);
    code = new(EXTRA_PC);
    code.put(asm_sw(A0, S1, 0));
    code.put(asm_add(A1, A1, A0));
    code.put(asm_sw(A1, S1, 4));
    code.put(ECALL);
    install_everywhere(code);
    install(code, 3, RELEASE_BASE);
  endtask

  // a thread parked on a jump to itself until the code base moves to where the same pc ends it
  task automatic build_parking(int n);
    program_builder code;
    code = new(PARK_PC);
    code.mark("park");
    code.jump_to(ZERO, "park");
    install(code, n, model.config_of[n].code_base);
    code = new(PARK_PC);
    code.put(asm_sw(A0, S1, 8));
    put_exit(code);
    install(code, n, RELEASE_BASE);
  endtask

  // thread ID, S1 block and a0 of every thread that launch_role starts, in launch order
  int        role_ids[$];
  bit [31:0] role_markers[$];
  bit [31:0] role_values[$];

  task automatic launch_role(int n, bit [31:0] pc, bit [31:0] flag, int count);
    role_ids.delete();
    role_markers.delete();
    role_values.delete();
    for (int k = 0; k < count; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = flag;
      registers[S1[3:0]] = new_block(local_home(n));
      registers[GP[3:0]] = new_block(far_home());
      registers[A0[3:0]] = registers[A0[3:0]] | 32'd1;
      role_ids.push_back(new_thread_id());
      role_markers.push_back(registers[S1[3:0]]);
      role_values.push_back(registers[A0[3:0]]);
      launch(role_ids[$], n, pc, registers, k[0]);
    end
  endtask

  // tours among nodelets 0 to 2, which never need nodelet 3
  task automatic launch_local_tours(int count, int legs);
    for (int k = 0; k < count; k++) begin
      int        stops[$];
      bit [31:0] registers[16];
      bit [31:0] pc;
      for (int i = 0; i <= legs; i++)
        stops.push_back((k + i) % 3);
      pc = allocate_code(32'h200);
      build_tour(pc, stops, k);
      random_registers(registers);
      launch(new_thread_id(), stops[0], pc, registers, 1'b1);
    end
  endtask

  // every admission at a nodelet whose enabled slots hold threads that do not end needs one eviction
  localparam int EVICTION_WAIT = 1024;
  localparam int ADMISSION_MARGIN = 200;

  task automatic watch(int n, bit [31:0] address);
    marker_cycle[n][{8'd0, address}] = 0;
  endtask

  task automatic check_admission(string what, int n, bit [31:0] address, int id, int waiting);
    int limit;
    int seen;
    int since;
    limit = waiting * (EVICTION_WAIT + ADMISSION_MARGIN);
    seen = marker_cycle[n][{8'd0, address}];
    since = context_sent_cycle.exists(id) ? context_sent_cycle[id] : 0;
    if (!context_sent_cycle.exists(id))
      fail($sformatf("overflow: %s was never sent whole on net_in", what));
    else if (seen == 0)
      fail($sformatf("overflow: %s never stored its marker %08h on mem%0d", what, address, n));
    else if (waiting == 1 && seen - since < EVICTION_WAIT)
      fail($sformatf("overflow: %s stored its marker on mem%0d %0d cycles after it was sent, before any slot could be free",
                     what, n, seen - since));
    else if (seen - since > limit)
      fail($sformatf("overflow: %s stored its marker on mem%0d %0d cycles after it was sent, limit %0d",
                     what, n, seen - since, limit));
    else
      $display("overflow: %s stored its marker on mem%0d %0d cycles after it was sent, limit %0d", what, n,
               seen - since, limit);
  endtask

  // wait for a context's marker until one eviction is overdue
  task automatic wait_admission(int n, bit [31:0] address, int id);
    int start;
    start = cycle;
    while (!context_sent_cycle.exists(id) && cycle - start < 20000)
      @(posedge clk);
    if (!context_sent_cycle.exists(id))
      return;
    while (marker_cycle[n][{8'd0, address}] == 0
           && cycle - context_sent_cycle[id] < EVICTION_WAIT + ADMISSION_MARGIN + 300)
      @(posedge clk);
  endtask

  // pollers that are never evicted are released through their flag in memory, so that the run goes on after
  // the failure is recorded
  task automatic release_pollers(int n, bit [31:0] address, int id, bit [31:0] flag, bit [31:0] value);
    wait_admission(n, address, id);
    if (marker_cycle[n][{8'd0, address}] == 0) begin
      $display("overflow: nodelet %0d admitted nothing by cycle %0d; its flag is set in memory to release the pollers",
               n, cycle);
      dut_memory[n].write_word32({8'd0, flag}, value);
    end
  endtask

  // while the contexts sent to a nodelet fit its enabled slots and ingress queue, it must not spill
  task automatic check_no_spill(int n, int earlier, string what);
    if (spill_writes[n] != earlier)
      fail($sformatf("overflow: nodelet %0d wrote %0d spill words (%0d read back) with %s", n,
                     spill_writes[n] - earlier, spill_reads[n], what));
  endtask

  task automatic check_read_back(int n, string what);
    if (spill_reads[n] != spill_writes[n])
      fail($sformatf("overflow: nodelet %0d %s spilled %0d words and read back %0d", n, what, spill_writes[n],
                     spill_reads[n]));
  endtask

  // 15 contexts behind full enabled slots: 12 fill the ingress queue and 3 spill
  task automatic check_spilled_arrivals(int n, string slots, bit [31:0] markers[$], int ids[$]);
    check_admission($sformatf("the first of 15 contexts at %s", slots), n, markers[0], ids[0], 1);
    check_admission($sformatf("the last of 15 contexts at %s", slots), n, markers[$], ids[$], markers.size());
    if (spill_writes[n] < 10)
      fail($sformatf("overflow: nodelet %0d with %s spilled %0d words, expected a context", n, slots,
                     spill_writes[n]));
    check_read_back(n, $sformatf("with %s", slots));

    // one slot frees at a time, so the contexts run in the order in which they arrived
    for (int i = 1; i < markers.size(); i++)
      if (marker_cycle[n][{8'd0, markers[i]}] <= marker_cycle[n][{8'd0, markers[i - 1]}]) begin
        fail($sformatf("overflow: context %0d of 15 at nodelet %0d stored its marker at cycle %0d, before context %0d at %0d",
                       i + 1, n, marker_cycle[n][{8'd0, markers[i]}], i, marker_cycle[n][{8'd0, markers[i - 1]}]));
        break;
      end
  endtask

  task automatic test_overflow();
    bit [31:0] flag[NODELETS];
    bit [31:0] registers[16];
    bit [31:0] setter_marker;
    bit [31:0] setter_value;
    bit [31:0] extra_markers[$];
    int        extra_ids[$];
    bit [31:0] narrow_markers[$];
    int        narrow_ids[$];
    bit [31:0] release_value;
    bit [31:0] drain_markers[$];
    int        drain_nodelets[$];
    int        setter_id;
    int        arrival_id;
    bit [31:0] arrival_marker;
    int        spills_before;
    int        exits_before;
    int        flits_before;
    int        absorbed;

    configure(TILE_ID, 0, 1'b1, 4'd3, SPILL_BASE);
    configure(TILE_ID, 0, 1'b1, 4'd4, 32'd64);
    configure(TILE_ID, 2, 1'b0, 4'd5, 32'h0000_a5a5);
    configure(TILE_ID, 2, 1'b0, 4'd4, SMALL_SPILL_PLACES);
    configure(TILE_ID, 3, 1'b0, 4'd4, FULL_SPILL_PLACES);
    wait_stream_sent(1000);
    wait_cycles(40);
    for (int n = 0; n < NODELETS; n++)
      install_whoami(n, model.config_of[n].code_base);
    build_polling();
    build_loop();
    build_parking(3);

    // 16 threads that never wait on nodelet 0 and 16 that jump to themselves on nodelet 3, one more each
    launch_loops(SLOTS, 0, 60);
    launch_role(3, PARK_PC, 32'd0, SLOTS);
    run_model(40000);
    wait_stream_sent(2000);
    wait_cycles(200);
    random_registers(registers);
    registers[S1[3:0]] = new_block(local_home(0));
    registers[S0[3:0]] = registers[S1[3:0]];
    registers[GP[3:0]] = new_block(far_home());
    setter_marker = registers[S1[3:0]];
    setter_id = new_thread_id();
    watch(0, setter_marker);
    launch(setter_id, 0, SETTER_PC, registers, 1'b0);
    launch_role(3, EXTRA_PC, 32'd0, 1);
    arrival_marker = role_markers[0];
    arrival_id = role_ids[0];
    watch(3, arrival_marker);
    run_model(1000);
    wait_admission(0, setter_marker, setter_id);
    wait_admission(3, arrival_marker, arrival_id);

    // the parked threads end under the new code base
    configure(TILE_ID, 3, 1'b0, 4'd2, RELEASE_BASE);
    run_model(100000);
    wait_until_done("overflow eviction of ready threads", 20000);
    check_admission("a context arriving at 16 ready threads", 0, setter_marker, setter_id, 1);
    check_admission("a context arriving at 16 threads that jump to themselves", 3, arrival_marker, arrival_id, 1);
    check_no_spill(0, 0, "17 contexts sent to its 16 slots");
    check_no_spill(3, 0, "17 contexts sent to its 16 slots");
    compare_memory("overflow eviction of ready threads");
    for (int n = 0; n < NODELETS; n++)
      install_whoami(n, model.config_of[n].code_base);
    build_polling();

    for (int n = 0; n < NODELETS; n++) begin
      flag[n] = new_block(local_home(n));
      preload_word(n, {8'd0, flag[n]}, 32'd0);
      model.mark_volatile(flag[n]);
    end

    // 16 pollers fill nodelet 1, 8 fill the enabled half of nodelet 2 and 15 fill nodelet 0 without slot 1
    configure(TILE_ID, 0, 1'b0, 4'd5, 32'h0000_fffd);
    launch_role(1, POLL_PC, flag[1], SLOTS);
    launch_role(2, POLL_PC, flag[2], ENABLED_SLOTS);
    launch_role(0, POLL_PC, flag[0], SLOTS - 1);
    run_model(20000);
    wait_stream_sent(2000);
    wait_cycles(300);
    check_no_spill(1, 0, "16 contexts sent to its 16 slots");
    check_no_spill(2, 0, "8 contexts sent to its 8 enabled slots");
    check_no_spill(0, 0, "15 contexts sent to its 15 enabled slots");
    launch_role(1, SETTER_PC, flag[1], 1);
    setter_marker = role_markers[0];
    setter_id = role_ids[0];
    setter_value = role_values[0];
    watch(1, setter_marker);

    // 15 contexts behind 8 full enabled slots: 12 fill the ingress queue and 3 spill, into an area of 3 places
    launch_role(2, EXTRA_PC, flag[2], 14);
    extra_markers = role_markers;
    extra_ids = role_ids;
    launch_role(2, SETTER_PC, flag[2], 1);
    extra_markers.push_back(role_markers[0]);
    extra_ids.push_back(role_ids[0]);
    release_value = role_values[0];
    foreach (extra_markers[i])
      watch(2, extra_markers[i]);

    // the same at nodelet 0, where slot 1 is disabled
    launch_role(0, EXTRA_PC, flag[0], 14);
    narrow_markers = role_markers;
    narrow_ids = role_ids;
    launch_role(0, SETTER_PC, flag[0], 1);
    narrow_markers.push_back(role_markers[0]);
    narrow_ids.push_back(role_ids[0]);
    foreach (narrow_markers[i])
      watch(0, narrow_markers[i]);
    run_model(200000);
    release_pollers(1, setter_marker, setter_id, flag[1], setter_value);
    release_pollers(2, extra_markers[0], extra_ids[0], flag[2], release_value);
    release_pollers(0, narrow_markers[0], narrow_ids[0], flag[0], role_values[0]);
    wait_until_done("overflow eviction and enables", 30000);
    check_admission("the flag setter at 16 polling threads", 1, setter_marker, setter_id, 1);
    check_spilled_arrivals(2, "8 enabled slots", extra_markers, extra_ids);
    check_spilled_arrivals(0, "15 enabled slots", narrow_markers, narrow_ids);
    compare_memory("overflow eviction and enables");
    configure(TILE_ID, 0, 1'b0, 4'd5, 32'h0000_ffff);

    // nodelet 3 full, its spill area of 6 places, its ingress queue and the overflow queue full behind it
    spills_before = spill_writes[3];
    launch_role(3, POLL_PC, flag[3], SLOTS);
    run_model(20000);
    wait_stream_sent(2000);
    wait_cycles(300);
    check_no_spill(3, spills_before, "16 contexts sent to its 16 slots");
    exits_before = exits_received;
    in_stall_longest = 0;
    in_stall_longest_flits = in_flits_sent;
    flits_before = in_flits_sent;
    launch_local_tours(LOCAL_TOURS, 4);
    launch_role(3, EXTRA_PC, flag[3], FULL_EXTRAS);
    extra_markers = role_markers;
    extra_ids = role_ids;
    watch(3, extra_markers[0]);
    launch_role(3, SETTER_PC, flag[3], 1);
    setter_marker = role_markers[0];
    setter_id = role_ids[0];
    watch(3, setter_marker);
    run_model(400000);
    release_pollers(3, extra_markers[0], extra_ids[0], flag[3], role_values[0]);
    wait_until_done("overflow queue full", 40000);

    // 12 contexts in the ingress queue, 6 in the spill area, 25 in the overflow queue and 13 flits in the
    // network input buffer
    absorbed = in_stall_longest_flits - flits_before - 5 * LOCAL_TOURS;
    $display("overflow: net_in waited %0d cycles for a credit after %0d flits for nodelet 3", in_stall_longest,
             absorbed);
    if (in_stall_longest < 400)
      fail($sformatf("overflow: net_in never waited long for a credit behind a full nodelet 3 (%0d cycles)",
                     in_stall_longest));
    else if (absorbed != 5 * (12 + FULL_SPILL_PLACES + 25) + NET_IN_DEPTH)
      fail($sformatf("overflow: the tile took %0d flits for full nodelet 3 before net_in waited, expected %0d",
                     absorbed, 5 * (12 + FULL_SPILL_PLACES + 25) + NET_IN_DEPTH));
    if (marker_exits[3][{8'd0, extra_markers[0]}] - exits_before < LOCAL_TOURS)
      fail($sformatf("overflow: only %0d of %0d tours among nodelets 0 to 2 ended before full nodelet 3 took a context",
                     marker_exits[3][{8'd0, extra_markers[0]}] - exits_before, LOCAL_TOURS));
    check_admission("the first of 49 contexts at a full nodelet", 3, extra_markers[0], extra_ids[0], 1);
    check_admission("the last of 49 contexts at a full nodelet", 3, setter_marker, setter_id, FULL_EXTRAS + 1);
    if (spill_writes[3] == spills_before)
      fail("overflow: nodelet 3 never spilled with its ingress and overflow queues full");
    check_read_back(3, "with its overflow queue full");
    $display("overflow: spill words written %0d %0d %0d %0d", spill_writes[0], spill_writes[1],
             spill_writes[2], spill_writes[3]);
    compare_memory("overflow queue full");

    // nodelets 0 and 1 take no context until their ingress queues are full and 12 more for each wait in the
    // overflow queue. Once both are enabled again, the queue's reader serves them in turn.
    configure(TILE_ID, 0, 1'b0, 4'd4, 32'd0);
    configure(TILE_ID, 1, 1'b0, 4'd4, 32'd0);
    configure(TILE_ID, 0, 1'b0, 4'd5, 32'd0);
    configure(TILE_ID, 1, 1'b0, 4'd5, 32'd0);
    wait_stream_sent(1000);
    wait_cycles(40);
    drain_markers.delete();
    drain_nodelets.delete();
    for (int k = 0; k < 2 * (12 + DRAIN_EXTRAS); k++) begin
      launch_role(k % 2, EXTRA_PC, 32'd0, 1);
      watch(k % 2, role_markers[0]);
      if (k >= 24) begin
        drain_markers.push_back(role_markers[0]);
        drain_nodelets.push_back(k % 2);
      end
    end
    run_model(20000);
    wait_stream_sent(2000);
    wait_cycles(50);
    configure(TILE_ID, 0, 1'b1, 4'd5, 32'h0000_ffff);
    wait_until_done("overflow queue drain", 20000);
    check_drain_turns(drain_markers, drain_nodelets);
    compare_memory("overflow queue drain");
  endtask

  // the reader serves the destinations round robin, so neither nodelet takes a long run of drained contexts
  // while the other still has some waiting
  task automatic check_drain_turns(bit [31:0] markers[$], int nodelets[$]);
    int order[$];
    int left[2];
    int run;
    int longest;
    string turns;
    left = '{0, 0};
    foreach (markers[i]) begin
      order.push_back(i);
      left[nodelets[i]]++;
    end
    order.sort() with (marker_cycle[nodelets[item]][{8'd0, markers[item]}]);
    run = 0;
    longest = 0;
    turns = "";
    foreach (order[i]) begin
      int n;
      n = nodelets[order[i]];
      turns = {turns, $sformatf("%0d", n)};
      if (marker_cycle[n][{8'd0, markers[order[i]]}] == 0)
        fail($sformatf("overflow: a drained context never stored its marker on mem%0d", n));
      run = (i > 0 && nodelets[order[i - 1]] == n) ? run + 1 : 1;
      left[n]--;
      if (left[1 - n] > 0 && run > longest)
        longest = run;
    end
    $display("overflow: drained contexts ran on nodelets %s, at most %0d in a row on one", turns, longest);
    if (longest > DRAIN_RUN_LIMIT)
      fail($sformatf("overflow: the overflow queue sent %0d contexts in a row to one nodelet while the other waited",
                     longest));
  endtask

  // illegal register: a load or store that names a register above 15 ends its thread wherever its address is
  // homed, sends no request and no context, and frees its slot for the next arrival
  localparam int ILLEGAL_FORMS = 3;
  localparam int ILLEGAL_ENABLED = 3;

  function automatic bit [31:0] illegal_access(int form);
    case (form)
      0: return asm_lw(5'd16, GP, 0);
      1: return asm_lw(T0, 5'd17, 0);
      default: return asm_sw(5'd16, RA, 0);
    endcase
  endfunction

  // local, the next nodelet of this tile, or a nodelet of another tile
  function automatic bit [5:0] illegal_home(int n, int place);
    case (place)
      0: return local_home(n);
      1: return local_home((n + 1) % NODELETS);
      default: return far_home();
    endcase
  endfunction

  // With every other enabled slot held by a poller, only an eviction could admit the flag setter if the ended
  // thread kept its slot, and an eviction needs 1024 cycles of waiting.
  task automatic check_slot_reused(string phase, int n, bit [31:0] marker, int id);
    int seen;
    seen = marker_cycle[n][{8'd0, marker}];
    if (!context_sent_cycle.exists(id))
      fail($sformatf("%s: the flag setter for nodelet %0d was never sent whole on net_in", phase, n));
    else if (seen == 0)
      fail($sformatf("%s: the flag setter never stored its marker %08h on mem%0d", phase, marker, n));
    else if (seen - context_sent_cycle[id] >= EVICTION_WAIT)
      fail($sformatf("%s: the flag setter stored its marker on mem%0d %0d cycles after it was sent, too late for a free slot",
                     phase, n, seen - context_sent_cycle[id]));
    else
      $display("%s: the flag setter stored its marker on mem%0d %0d cycles after it was sent, limit %0d", phase,
               n, seen - context_sent_cycle[id], EVICTION_WAIT - 1);
  endtask

  task automatic test_illegal_register();
    bit [15:0] enables[NODELETS];
    bit [31:0] program_pc[ILLEGAL_FORMS];

    enables = '{16'h0013, 16'h0260, 16'h4c00, 16'h8009};
    for (int n = 0; n < NODELETS; n++)
      configure(TILE_ID, n, 1'b0, 4'd5, {16'd0, enables[n]});
    wait_stream_sent(1000);
    wait_cycles(40);

    // the access, then a store of the thread ID that must never be seen
    build_polling();
    for (int form = 0; form < ILLEGAL_FORMS; form++) begin
      program_builder code;
      code = new(allocate_code(16));
      code.put(illegal_access(form));
      code.put(asm_sw(A5, RA, 0));
      code.put(ECALL);
      install_everywhere(code);
      program_pc[form] = code.origin;
    end

    // each form meets each of the three homes on some nodelet
    for (int form = 0; form < ILLEGAL_FORMS; form++) begin
      string     phase;
      bit [31:0] flag[NODELETS];
      bit [31:0] markers[NODELETS];
      int        setter_ids[NODELETS];
      phase = $sformatf("illegal register %08h", illegal_access(form));

      // pollers in all enabled slots but one
      for (int n = 0; n < NODELETS; n++) begin
        flag[n] = new_block(local_home(n));
        preload_word(n, {8'd0, flag[n]}, 32'd0);
        model.mark_volatile(flag[n]);
        launch_role(n, POLL_PC, flag[n], ILLEGAL_ENABLED - 1);
      end
      wait_stream_sent(2000);
      wait_cycles(300);

      // the illegal access takes the last slot, and the flag setter right behind it needs that slot back
      for (int n = 0; n < NODELETS; n++) begin
        bit [31:0] registers[16];
        bit [5:0]  home;
        int        id;
        home = illegal_home(n, (n + form) % 3);
        random_registers(registers);
        registers[RA[3:0]] = new_block(home);
        registers[GP[3:0]] = registers[RA[3:0]];
        if (home[5:2] == TILE_ID)
          fill_block(home[1:0], registers[RA[3:0]]);
        id = new_thread_id();
        registers[A5[3:0]] = id;
        $display("%s: thread %0d at nodelet %0d, address %08h homed at nodelet %0d", phase, id, n,
                 registers[RA[3:0]], home);

        // nodelet 3 gets the instruction in the context, the others fetch it
        launch(id, n, program_pc[form], registers, n != 3);
        launch_role(n, SETTER_PC, flag[n], 1);
        markers[n] = role_markers[0];
        setter_ids[n] = role_ids[0];
        watch(n, markers[n]);
      end
      run_model(100000);
      wait_until_done(phase, 20000);
      for (int n = 0; n < NODELETS; n++)
        check_slot_reused(phase, n, markers[n], setter_ids[n]);
      compare_memory(phase);
    end
  endtask

  // regfile: back-to-back writes while contexts arrive and leave, then the packer's reads against busy ports
  localparam bit [31:0] HAMMER_PC = 32'h0000_0f00;
  localparam int        DEEP_HAMMERS = 12;
  localparam int        DEEP_ROUNDS = 4;
  localparam int        DEEP_PASSES = 150;
  localparam int        HOG_ROUNDS = 48;

  task automatic test_regfile();
    program_builder code;
    program_builder hog;
    program_builder mover;
    bit [31:0]      pc;
    code = new(HAMMER_PC);
    code.mark("loop");
    code.put(asm_addi(A0, A0, 3));
    code.put(asm_addi(A1, A1, 5));
    code.put(asm_add(RA, A0, A1));
    code.put(asm_lw(A0, S0, 0));
    code.put(asm_add(A1, A1, RA));
    code.put(asm_sw(A1, S0, 0));
    code.put(asm_xor(A0, A0, A1));
    code.put(asm_addi(RA, RA, 1));
    code.put(asm_add(A1, A1, A0));
    code.put(asm_addi(TP, TP, -1));
    code.branch_to(BNE, TP, ZERO, "loop");
    put_exit(code);
    install_everywhere(code);
    build_shuttle();

    // hammers on nodelets 0 and 2, with shuttles arriving at each
    set_memory(90, 1, 6);
    for (int k = 0; k < 24; k++) begin
      bit [31:0] registers[16];
      int        n;
      n = (k < 12) ? 0 : 2;
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(n));
      registers[GP[3:0]] = new_block(far_home());
      registers[TP[3:0]] = 16;
      fill_block(n, registers[S0[3:0]]);
      launch(new_thread_id(), n, HAMMER_PC, registers, k[0]);
    end
    launch_shuttles(14, 0, 1, 8);
    launch_shuttles(14, 2, 3, 8);
    run_model(100000);
    wait_until_done("regfile", 30000);
    compare_memory("regfile");

    deep_buffer();

    // copy A of macro 1 on every issue, with movers sent one at a time
    pc = allocate_code(32'h20);
    hog = new(pc);
    hog.mark("loop");
    hog.put(asm_add(A3, A0, A3));
    hog.put(asm_xor(A5, A1, A5));
    hog.put(asm_sub(A1, A1, A4));
    hog.branch_to(BNE, A1, A2, "loop");
    put_exit(hog);
    install_everywhere(hog);
    pc = allocate_code(32'h10);
    mover = new(pc);
    mover.put(asm_sw(T0, A0, 0));
    put_exit(mover);
    install_everywhere(mover);
    packer_phase("regfile one port", hog.origin, mover.origin, 10, 12, 40);

    // both copies of macro 3 on most issues, with movers back to back
    pc = allocate_code(32'h20);
    hog = new(pc);
    hog.mark("loop");
    hog.put(asm_add(T1, T1, A5));
    hog.put(asm_xor(A5, A5, T1));
    hog.put(asm_sub(T2, T2, A4));
    hog.branch_to(BNE, T2, A4, "loop");
    put_exit(hog);
    install_everywhere(hog);
    packer_phase("regfile both copies", hog.origin, mover.origin, 6, 60, 0);
  endtask

  // a0 and a1 written on most issues at nodelet 2, with loads into sp of the same macro and contexts passing
  // through, so that writes wait deep in the pending-write buffer and drain among entries for other registers
  task automatic deep_buffer();
    program_builder code;
    program_builder pass;
    bit [31:0]      pc;
    pc = allocate_code(32'h80);
    code = new(pc);
    code.mark("loop");
    for (int k = 0; k < 8; k++) begin
      code.put(asm_lw(SP, S0, 8));
      code.put(asm_add(A0, A0, A1));
      code.put(asm_xor(A1, A1, A0));
    end
    code.put(asm_addi(TP, TP, -1));
    code.branch_to(BNE, TP, ZERO, "loop");
    code.put(asm_sw(A0, S0, 0));
    code.put(asm_sw(A1, S0, 4));
    put_exit(code);
    install_everywhere(code);
    pc = allocate_code(32'h10);
    pass = new(pc);
    pass.put(asm_xor(A1, A1, A0));
    put_exit(pass);
    install_everywhere(pass);

    set_memory(100, 1, 3);
    for (int k = 0; k < DEEP_HAMMERS; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(2));
      registers[GP[3:0]] = new_block(far_home());
      registers[TP[3:0]] = DEEP_ROUNDS;
      fill_block(2, registers[S0[3:0]]);
      launch(new_thread_id(), 2, code.origin, registers, 1'b0);
    end
    for (int k = 0; k < DEEP_PASSES; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[GP[3:0]] = new_block(far_home());
      launch(new_thread_id(), 2, pass.origin, registers, k[0]);
    end
    run_model(100000);
    wait_until_done("regfile deep buffer", 30000);
    compare_memory("regfile deep buffer");
  endtask

  // threads at nodelet 1 that keep read ports busy on every issue, and movers sent alone or back to back; with no
  // instruction that reads both copies of macro 0 or macro 1, each mover must leave in five cycles
  task automatic packer_phase(string phase, bit [31:0] hog_pc, bit [31:0] mover_pc, int hogs, int count, int gap);
    int movers[$];
    for (int k = 0; k < hogs; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      registers[A1[3:0]] = HOG_ROUNDS + 1;
      registers[A2[3:0]] = 1;
      registers[A4[3:0]] = 1;
      registers[T2[3:0]] = HOG_ROUNDS + 1;
      registers[GP[3:0]] = new_block(far_home());
      launch(new_thread_id(), 1, hog_pc, registers, 1'b0);
    end
    run_model(100000);
    wait_stream_sent(1000);
    wait_cycles(150);

    for (int k = 0; k < count; k++) begin
      bit [31:0] registers[16];
      int        id;
      random_registers(registers);
      registers[A0[3:0]] = new_block(far_home());
      id = new_thread_id();
      movers.push_back(id);
      launch(id, 1, mover_pc, registers, 1'b0);
      if (gap > 0) begin
        run_model(10);
        wait_stream_sent(1000);
        wait_cycles(gap);
      end
    end
    run_model(100000);
    wait_until_done(phase, 30000);
    foreach (movers[i])
      if (exit_span.exists(movers[i]) && exit_span[movers[i]] > 4)
        fail($sformatf("%s: thread %0d took %0d cycles on net_out, not five", phase, movers[i],
                       exit_span[movers[i]] + 1));
    compare_memory(phase);
  endtask

  // reset: the tile in mid-traffic, then each network init alone
  task automatic adopt_memory();
    for (int n = 0; n < NODELETS; n++)
      model.memory[n].copy_from(dut_memory[n]);
  endtask

  task automatic test_reset();
    int start;
    int stale_before;
    int cuts_before;

    // traffic in every direction, slow links so that packets are cut part way
    for (int n = 0; n < NODELETS; n++)
      install_whoami(n, 32'd0);
    set_memory(80, 40, 120);
    in_send_percent = 60;
    out_credit_percent = 30;
    out_depth = 3;
    launch_tours(16, 8);
    launch_quick_exits(8);
    launch_passthrough(4);
    run_model(100000);
    start = cycle;
    while (!(in_mid_packet && out_flit_count >= 1 && pending[0].size() + pending[1].size()
             + pending[2].size() + pending[3].size() >= 2) && cycle - start < 4000)
      @(posedge clk);
    if (cycle - start >= 4000)
      fail("reset: traffic never had a packet part way on both links");
    out_credit_percent = 0;
    $display("reset: tile reset at cycle %0d with reads outstanding %0d %0d %0d %0d", cycle,
             pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size());
    cuts_before = in_cut_packets;
    in_stream.delete();
    rst_n <= 1'b0;
    wait_cycles(12);
    model.reset();
    adopt_memory();
    for (int n = 0; n < NODELETS; n++) begin
      spill_unread[n].delete();
      spill_read_back[n].delete();
    end
    for (int n = 0; n < NODELETS; n++) begin
      code_region_t region;
      region.base = 32'd0;
      region.retire = 32'h7fff_ffff;
      code_regions[n].delete();
      code_regions[n].push_back(region);
    end
    stale_before = stale_responses[0] + stale_responses[1] + stale_responses[2] + stale_responses[3];

    // threads queued before the release go out with the first credit
    in_send_percent = 100;
    out_credit_percent = 100;
    out_depth = 8;
    set_memory(90, 2, 10);
    launch_tours(8, 6);
    launch_quick_exits(4);
    run_model(100000);
    begin
      int presented_at_release;
      presented_at_release = 0;
      for (int n = 0; n < NODELETS; n++)
        presented_at_release += presenting[n] + pending[n].size();
      rst_n <= 1'b1;
      while (in_first_send == 0 && cycle - start < 8000)
        @(posedge clk);
      $display("reset: %0d reads from before the reset still held at its release", presented_at_release);
      $display("reset: first net_in credit at cycle %0d, first flit sent at cycle %0d", in_up_cycle,
               in_first_send);
      if (in_first_send != in_up_cycle)
        fail("reset: the first flit after the reset did not go out with the first credit");
    end
    wait_until_done("reset tile", 30000);
    if (in_cut_packets == cuts_before)
      fail("reset: no packet on net_in was cut by the reset");
    if (out_cut_threads == 0)
      fail("reset: no packet on net_out was cut by the reset");
    if (stale_responses[0] + stale_responses[1] + stale_responses[2] + stale_responses[3] == stale_before)
      fail("reset: no response from before the reset was returned after it");
    compare_memory("reset tile");

    // net_in_init alone: a context cut after flit 2 never runs, the next ones arrive whole
    begin
      program_builder code;
      bit [31:0]      registers[16];
      bit [31:0]      cut_pc;
      code = new(32'h0000_0780);
      code.put(asm_sw(A0, S0, 0));
      put_exit(code);
      install_everywhere(code);
      cut_pc = code.origin;
      launch_tours(6, 10);
      run_model(100000);
      wait_cycles(100);
      cuts_before = in_cut_packets;
      random_registers(registers);
      registers[S0[3:0]] = new_block(local_home(2));
      registers[GP[3:0]] = new_block(far_home());
      launch_with(new_thread_id(), 2, cut_pc, registers, 1'b0, asm_sw(A0, S0, 0), 2);
      launch_quick_exits(6);
      launch_tours(4, 5);
      run_model(100000);
      wait_until_done("reset net_in init", 30000);
      if (in_cut_packets != cuts_before + 1)
        fail("reset: the net_in init did not cut a context");
      compare_memory("reset net_in init");
    end

    // net_out_rx_init alone while a context is part way out
    cuts_before = out_cut_threads;
    out_credit_percent = 20;
    launch_quick_exits(12);
    launch_tours(6, 6);
    run_model(100000);
    out_cut_request = 1;
    start = cycle;
    while (out_cut_request && cycle - start < 4000)
      @(posedge clk);
    out_credit_percent = 100;
    wait_until_done("reset net_out init", 30000);
    if (out_cut_threads != cuts_before + 1)
      fail($sformatf("reset: the net_out init cut %0d contexts, expected one", out_cut_threads - cuts_before));
    compare_memory("reset net_out init");

    // an init pulse of one or two cycles after flit 1, 2, 3 or 4 of a context, whose rest must never follow
    for (int position = 1; position < CONTEXT_FLITS; position++)
      for (int length = 1; length <= 2; length++) begin
        string phase;
        phase = $sformatf("reset net_out init of %0d cycles after flit %0d", length, position);
        cuts_before = out_cut_threads;
        out_credit_percent = 15;
        out_cut_at = position;
        out_cut_cycles = length;
        launch_quick_exits(4);
        run_model(100000);
        out_cut_request = 1;
        start = cycle;
        while (out_cut_request && cycle - start < 4000)
          @(posedge clk);
        out_credit_percent = 100;
        wait_until_done(phase, 20000);
        if (out_cut_threads != cuts_before + 1)
          fail($sformatf("%s: %0d contexts cut, expected one", phase, out_cut_threads - cuts_before));
      end
    compare_memory("reset net_out init pulses");
  endtask

  // workload: each thread circles the four nodelets with three issues a visit: the store that moved it there,
  // an ALU operation on a0 and a1, and the store that moves it on. With at most one packer hold a context, a
  // nodelet can issue for one context every four cycles, and every nodelet holds 16 threads with 8 more on
  // their way to it, so the context rate is the limit. The arrival store is the only store to offset 0 of a
  // block, so the arrival stores taken on mem N count the contexts that nodelet N accepted and that nodelet
  // N-1 sent. The figure is the largest, over the four channels, of (last - first) / (count - 1) for those
  // stores, from 200 cycles after the last launch flit to the first exit on net_out.
  localparam bit [31:0] WORKLOAD_PC = 32'h0000_0100;
  localparam int        WORKLOAD_THREADS = 96;
  localparam int        WORKLOAD_ROUNDS = 16;

  task automatic test_workload();
    program_builder code;
    bit [4:0]       pointer[4];
    real            interval[NODELETS];
    real            figure;
    int             window_start;
    realtime        window_start_ns;

    // a spill area large enough for every thread that may wait
    configure(TILE_ID, 0, 1'b1, 4'd3, SPILL_BASE);
    configure(TILE_ID, 0, 1'b1, 4'd4, 32'(spill_need(WORKLOAD_THREADS, SLOTS)));
    wait_stream_sent(1000);
    wait_cycles(40);

    pointer = '{S0, S1, GP, SP};
    code = new(WORKLOAD_PC);
    for (int round = 0; round < WORKLOAD_ROUNDS; round++)
      for (int visit = 0; visit < 4; visit++) begin
        code.put(asm_sw(A0, pointer[visit], 0));
        case (visit)
          0: code.put(asm_add(A0, A0, A1));
          1: code.put(asm_xor(A1, A1, A0));
          2: code.put(asm_sub(A0, A0, A1));
          default: code.put(asm_or(A1, A1, A0));
        endcase
      end
    code.put(asm_lw(T0, T2, 0));
    install_everywhere(code);

    set_memory(100, 6, 14);
    for (int k = 0; k < WORKLOAD_THREADS; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      for (int visit = 0; visit < 4; visit++)
        registers[pointer[visit][3:0]] = new_block(local_home((k + visit) % NODELETS));
      registers[T2[3:0]] = new_block(far_home());
      launch(new_thread_id(), k % NODELETS, WORKLOAD_PC, registers, 1'b0);
    end
    run_model(400000);
    wait_stream_sent(5000);
    wait_cycles(200);
    window_start = cycle;
    window_start_ns = $realtime;
    measuring = 1;
    while (first_exit_cycle == 0 && cycle - window_start < 40000)
      @(posedge clk);
    measuring = 0;
    figure = 0.0;
    for (int n = 0; n < NODELETS; n++) begin
      if (arrival_count[n] < 2) begin
        fail($sformatf("workload: mem%0d saw %0d arrivals in the window", n, arrival_count[n]));
        interval[n] = 0.0;
      end else begin
        interval[n] = real'(arrival_last[n] - arrival_first[n]) / real'(arrival_count[n] - 1);
      end
      if (interval[n] > figure)
        figure = interval[n];
    end
    $display("workload: window %0d to %0d cycles", window_start, cycle);
    for (int n = 0; n < NODELETS; n++)
      $display("workload: nodelet %0d accepted %0d contexts, one every %.3f cycles; sent one every %.3f",
               n, arrival_count[n], interval[n], interval[(n + 1) % NODELETS]);
    $display("FIGURE cycles_per_context %.2f", figure);
    $display("FIGURE workload_start_ns %.1f", window_start_ns);
    $display("FIGURE workload_end_ns %.1f", $realtime);

    // judged as printed, to two decimals
    if ($rtoi(figure * 100.0 + 0.5) > 500)
      fail($sformatf("workload: cycles_per_context is %.2f, above one context every five cycles", figure));
    wait_until_done("workload", 40000);
    compare_memory("workload");
  endtask

  // latency: every thread circles the four nodelets, and each visit is one local load followed by the load that
  // moves the thread on. The memory takes every request at once and answers every read exactly L edges after
  // taking it (+latency=L), and each nodelet starts with 16 threads (+threads=N). The figure comes from the data
  // loads taken on each channel, from 500 cycles after the last launch flit to the first exit of a measured thread.
  localparam bit [31:0] LATENCY_PC = 32'h0000_0100;
  localparam int        LATENCY_ROUNDS = 32;

  task automatic test_latency();
    program_builder code;
    bit [4:0]       pointer[4];
    bit             data_block[bit [39:0]];
    int             request_cycle[NODELETS][bit [7:0]];
    int             loads[NODELETS];
    int             first_load[NODELETS];
    int             last_load[NODELETS];
    real            interval[NODELETS];
    real            figure;
    int             latency;
    int             threads;
    int             lines;
    int             warm_exits;
    int             window_start;
    int             fastest;
    int             slowest;

    if (!$value$plusargs("latency=%d", latency) || latency < 1) begin
      fail("latency: +latency=L must give a read latency of at least 1 edge");
      return;
    end
    if (!$value$plusargs("threads=%d", threads))
      threads = SLOTS;
    if (threads < 1) begin
      fail("latency: +threads=N must give at least one thread a nodelet");
      return;
    end

    configure(TILE_ID, 0, 1'b1, 4'd3, SPILL_BASE);
    configure(TILE_ID, 0, 1'b1, 4'd4, 32'(spill_need(NODELETS * threads, SLOTS)));
    wait_stream_sent(1000);
    wait_cycles(40);

    // visit program
    pointer = '{S0, S1, GP, SP};
    code = new(LATENCY_PC);
    for (int visit = 0; visit < 4 * LATENCY_ROUNDS; visit++)
      code.put(asm_lw(T0, pointer[visit % 4], 0));
    code.put(asm_lw(T0, T2, 0));
    install_everywhere(code);
    lines = (4 * code.words.size() + 31) / 32;

    // A read falls due L - 1 edges after it is taken, its response is driven on that edge and taken on the next,
    // so the model is set one edge short of L.
    set_memory(100, latency - 1, latency - 1);

    // one fetch context for each line and nodelet, leaving at once on an access homed in another tile, so that
    // no measured visit waits for a line fill
    for (int line = 0; line < lines; line++)
      for (int n = 0; n < NODELETS; n++) begin
        bit [31:0] registers[16];
        random_registers(registers);
        foreach (pointer[visit])
          registers[pointer[visit][3:0]] = new_block(far_home());
        registers[T2[3:0]] = new_block(far_home());
        launch(new_thread_id(), n, LATENCY_PC + 32'(32 * line), registers, 1'b1);
      end
    run_model(100000);
    wait_until_done("latency warm-up", 20000);
    warm_exits = exits_received;

    // measured threads
    for (int k = 0; k < NODELETS * threads; k++) begin
      bit [31:0] registers[16];
      random_registers(registers);
      for (int visit = 0; visit < 4; visit++) begin
        registers[pointer[visit][3:0]] = new_block(local_home((k + visit) % NODELETS));
        data_block[{8'd0, registers[pointer[visit][3:0]]}] = 1;
      end
      registers[T2[3:0]] = new_block(far_home());
      launch(new_thread_id(), k % NODELETS, LATENCY_PC, registers, 1'b0);
    end
    run_model(400000);
    wait_stream_sent(5000);
    wait_cycles(500);

    // ports are sampled at the falling edge, where they hold what the next rising edge takes
    window_start = cycle;
    fastest = 0;
    slowest = 0;
    while (exits_received == warm_exits && cycle - window_start < 100000) begin
      @(negedge clk);
      for (int n = 0; n < NODELETS; n++) begin
        if (mem_req_valid[n] && mem_req_ready[n] && !mem_req_write[n] && data_block.exists(mem_req_addr[n])) begin
          request_cycle[n][mem_req_tag[n]] = cycle;
          if (loads[n] == 0)
            first_load[n] = cycle;
          last_load[n] = cycle;
          loads[n]++;
        end
        if (mem_rsp_valid[n] && mem_rsp_ready[n] && request_cycle[n].exists(mem_rsp_tag[n])) begin
          int edges;
          edges = cycle - request_cycle[n][mem_rsp_tag[n]];
          request_cycle[n].delete(mem_rsp_tag[n]);
          if (fastest == 0 || edges < fastest)
            fastest = edges;
          if (edges > slowest)
            slowest = edges;
        end
      end
    end

    // cycles per context
    figure = 0.0;
    for (int n = 0; n < NODELETS; n++) begin
      if (loads[n] < 2) begin
        fail($sformatf("latency: mem%0d saw %0d loads in the window", n, loads[n]));
        interval[n] = 0.0;
      end else begin
        interval[n] = real'(last_load[n] - first_load[n]) / real'(loads[n] - 1);
      end
      if (interval[n] > figure)
        figure = interval[n];
    end
    if (fastest != latency)
      fail($sformatf("latency: the fastest read took %0d edges, not %0d", fastest, latency));
    $display("latency: L = %0d edges, %0d threads a nodelet, reads answered in %0d to %0d edges", latency, threads,
             fastest, slowest);
    $display("latency: window %0d to %0d cycles", window_start, cycle);
    for (int n = 0; n < NODELETS; n++)
      $display("latency: nodelet %0d accepted %0d contexts, one every %.3f cycles; sent one every %.3f",
               n, loads[n], interval[n], interval[(n + 1) % NODELETS]);
    $display("FIGURE cycles_per_context %.3f", figure);

    wait_until_done("latency", 100000);
    compare_memory("latency");
  endtask

  // random: generated programs on random hash settings and random port timing
  task automatic random_program(program_builder code, bit [31:0] blocks[4], int items);
    bit [4:0] values[13];
    values = '{RA, SP, GP, T0, T1, S0, S1, A0, A1, A2, A3, A4, A5};
    for (int item = 0; item < items; item++) begin
      int    kind;
      string name;
      kind = $urandom_range(99);
      name = $sformatf("label%0d", item);
      if (kind < 30) begin
        code.put(alu_register($urandom_range(9), values[$urandom_range(12)], values[$urandom_range(12)],
                              values[$urandom_range(12)]));
      end else if (kind < 48) begin
        code.put(alu_immediate($urandom_range(8), values[$urandom_range(12)], values[$urandom_range(12)],
                               $urandom_range(4095)));
      end else if (kind < 52) begin
        if (kind[0])
          code.put(asm_lui(values[$urandom_range(12)], 20'($urandom)));
        else
          code.put(asm_auipc(values[$urandom_range(12)], 20'($urandom)));
      end else if (kind < 76) begin
        random_access(code, blocks, values[$urandom_range(12)]);
      end else if (kind < 84) begin
        code.branch_to(3'($urandom_range(7)) | 3'b100, values[$urandom_range(12)], values[$urandom_range(12)], name);
        repeat ($urandom_range(3, 1))
          code.put(alu_register($urandom_range(9), values[$urandom_range(12)], values[$urandom_range(12)],
                                values[$urandom_range(12)]));
        code.mark(name);
      end else if (kind < 90) begin
        code.put(asm_addi(TP, ZERO, $urandom_range(4, 2)));
        code.mark(name);
        repeat ($urandom_range(4, 2))
          if ($urandom_range(1) == 1)
            random_access(code, blocks, values[$urandom_range(12)]);
          else
            code.put(alu_register($urandom_range(9), values[$urandom_range(12)], values[$urandom_range(12)],
                                  values[$urandom_range(12)]));
        code.put(asm_addi(TP, TP, -1));
        code.branch_to(BNE, TP, ZERO, name);
      end else if (kind < 95) begin
        if (kind[0]) begin
          code.jump_to(RA, name);
          code.put(asm_addi(A0, A0, 1));
          code.mark(name);
        end else begin
          code.put(asm_auipc(T2, 20'd0));
          code.put(asm_jalr(RA, T2, 12));
          code.put(asm_addi(A1, A1, 1));
        end
      end else begin
        if (kind[0])
          code.put(FENCE);
        else
          code.put(asm_add(ZERO, values[$urandom_range(12)], values[$urandom_range(12)]));
      end
    end
  endtask

  task automatic random_access(program_builder code, bit [31:0] blocks[4], bit [4:0] register);
    int size;
    int offset;
    bit load;
    size = $urandom_range(2);
    load = ($urandom_range(1) == 1);
    offset = $urandom_range(63) & ~((1 << size) - 1);
    code.load_immediate(T2, blocks[$urandom_range(3)]);
    if (load) begin
      if (size > 0 && $urandom_range(6) == 0)
        offset += (size == 2) ? $urandom_range(3, 1) : 1;
      case ($urandom_range(1) * 4 + size)
        0: code.put(asm_lb(register, T2, offset));
        1: code.put(asm_lh(register, T2, offset));
        4: code.put(asm_lbu(register, T2, offset));
        5: code.put(asm_lhu(register, T2, offset));
        default: code.put(asm_lw(register, T2, offset));
      endcase
    end else begin
      case (size)
        0: code.put(asm_sb(register, T2, offset));
        1: code.put(asm_sh(register, T2, offset));
        default: code.put(asm_sw(register, T2, offset));
      endcase
    end
  endtask

  task automatic random_batch(string phase, int threads);
    for (int k = 0; k < threads; k++) begin
      program_builder code;
      bit [31:0]      blocks[4];
      bit [31:0]      registers[16];
      for (int n = 0; n < NODELETS; n++) begin
        blocks[n] = new_block(local_home(n));
        fill_block(n, blocks[n]);
      end
      code = new(next_code);
      random_program(code, blocks, $urandom_range(40, 15));
      if ($urandom_range(9) < 7) begin
        code.load_immediate(T2, new_block(far_home()));
        code.put(($urandom_range(1) == 1) ? asm_lw(A0, T2, 0) : asm_sw(A1, T2, 4));
      end else begin
        code.load_immediate(T2, blocks[$urandom_range(3)]);
        code.put(asm_sw(A0, T2, 32));
        code.put(($urandom_range(1) == 1) ? ECALL : EBREAK);
      end
      void'(allocate_code((4 * code.words.size() + 63) & ~63));
      install_everywhere(code);
      random_registers(registers);
      launch(new_thread_id(), $urandom_range(3), code.origin, registers, $urandom_range(1) == 1);
      if (k % 12 == 0)
        launch_passthrough(1);
    end
    run_model(400000);
    wait_until_done(phase, 60000);
    compare_memory(phase);
  endtask

  task automatic randomize_ports();
    for (int n = 0; n < NODELETS; n++) begin
      ready_percent[n] = $urandom_range(100, 40);
      latency_min[n] = $urandom_range(4, 1);
      latency_max[n] = latency_min[n] + $urandom_range(50);
    end
    in_send_percent = $urandom_range(100, 40);
    out_credit_percent = $urandom_range(100, 30);
    out_drain_percent = $urandom_range(100, 30);
  endtask

  localparam int RANDOM_FIRST = 48;
  localparam int RANDOM_SECOND = 64;

  task automatic test_random();
    bit [4:0] shift;
    bit [5:0] key;

    // the receiver depth applies from the first link start
    out_depth = $urandom_range(12, 5);
    shift = 5'($urandom_range(8, 6));
    key = 6'($urandom);
    $display("random: seed %0d, hash shift %0d key %02h, net_out depth %0d", seed, shift, key, out_depth);
    configure(TILE_ID, 0, 1'b1, 4'd0, 32'(key));
    configure(TILE_ID, 0, 1'b1, 4'd1, 32'(shift));
    configure(TILE_ID, 0, 1'b1, 4'd3, SPILL_BASE);
    configure(TILE_ID, 0, 1'b1, 4'd4, 32'(spill_need(RANDOM_FIRST, SLOTS) + $urandom_range(10)));
    randomize_ports();
    wait_stream_sent(1000);
    wait_cycles(40);
    random_batch("random first batch", RANDOM_FIRST);

    // other hash settings, a code base and a thread enable mask of its own in each nodelet, and spill
    shift = 5'($urandom_range(10, 6));
    key = 6'($urandom);
    configure(TILE_ID, 1, 1'b1, 4'd0, 32'(key));
    configure(TILE_ID, 2, 1'b1, 4'd1, 32'(shift));
    for (int n = 0; n < NODELETS; n++) begin
      bit [15:0] enable;
      enable = 16'($urandom);
      while ($countones(enable) < 6)
        enable[$urandom_range(15)] = 1'b1;
      configure(TILE_ID, n, 1'b0, 4'd2, 32'h400 * $urandom_range(7, 1));
      configure(TILE_ID, n, 1'b0, 4'd4, 32'(spill_need(RANDOM_SECOND, $countones(enable)) + $urandom_range(8)));
      configure(TILE_ID, n, 1'b0, 4'd5, {16'($urandom), enable});
      $display("random: nodelet %0d code base %08h, %0d spill places, thread enables %04h", n,
               model.config_of[n].code_base, model.config_of[n].spill_places, enable);
    end
    $display("random: hash shift %0d key %02h", shift, key);
    randomize_ports();
    wait_stream_sent(1000);
    wait_cycles(40);
    random_batch("random second batch", RANDOM_SECOND);
  endtask

  // gate-level runs fill variables without an initial value at random, so every bench state is set here
  task automatic clear_bench_state();
    cycle = 0;
    errors = 0;
    first_error = "";
    reset_low_edges = 0;
    release_age = 0;
    reset_was_effective = 0;
    for (int n = 0; n < NODELETS; n++) begin
      pending[n].delete();
      presenting[n] = 0;
      presented[n] = '{default: '0};
      hold_low[n] = '0;
      hold_high[n] = '0;
      hold_until[n] = 0;
      hold_hits[n] = 0;
      idle_seen[n] = 0;
      code_regions[n].delete();
      spill_unread[n].delete();
      spill_read_back[n].delete();
      fill_reads[n] = 0;
      spill_writes[n] = 0;
      spill_reads[n] = 0;
      data_requests[n] = 0;
      stale_responses[n] = 0;
      marker_cycle[n].delete();
      marker_exits[n].delete();
      arrival_count[n] = 0;
      arrival_first[n] = 0;
      arrival_last[n] = 0;
    end
    measuring = 0;
    in_stream.delete();
    in_credits = 0;
    in_mid_packet = 0;
    in_init_age = 0;
    in_cut_wait = 0;
    in_cut_packets = 0;
    in_flits_sent = 0;
    in_up_cycle = 0;
    in_first_send = 0;
    in_last_send = 0;
    in_context_id = -1;
    in_context_flits = 0;
    context_sent_cycle.delete();
    in_stall = 0;
    in_stall_start_flits = 0;
    in_stall_longest = 0;
    in_stall_longest_flits = 0;
    out_owed = 0;
    out_tile_credits = 0;
    out_credit_delay = 0;
    out_occupancy = 0;
    out_init_age = 0;
    out_cut_request = 0;
    out_cut_at = 2;
    out_cut_cycles = 7;
    out_cut_threads = 0;
    out_flit_count = 0;
    exits_received = 0;
    first_exit_cycle = 0;
    out_head_cycle = 0;
    exit_span.delete();
    next_thread_id = 0;
    next_block = 0;
    next_code = 32'h0000_1000;
  endtask

  // run
  // The design's own assertions are judged only once reset has acted, since the registers start at
  // random values in the netlist runs.
  initial begin
    $assertoff;
    clear_bench_state();
    model = new(TILE_ID);
    for (int n = 0; n < NODELETS; n++) begin
      code_region_t region;
      dut_memory[n] = new();
      region.base = 32'd0;
      region.retire = 32'h7fff_ffff;
      code_regions[n].push_back(region);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    trace = $test$plusargs("trace");

    set_memory(90, 2, 12);
    in_send_percent = 100;
    out_credit_percent = 100;
    out_drain_percent = 100;
    out_depth = 8;
    watchdog_limit = 200000;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tile_id = TILE_ID;
    scan_in = '0;
    net_in_valid = 1'b0;
    net_in_head = 1'b0;
    net_in_data = '0;
    net_in_init = 1'b1;
    in_init_hold = 6;
    net_out_credit = 1'b0;
    net_out_rx_init = 1'b1;
    out_init_hold = 6;
    for (int n = 0; n < NODELETS; n++) begin
      mem_req_ready[n] = 1'b0;
      mem_rsp_valid[n] = 1'b0;
      mem_rsp_data[n] = '0;
      mem_rsp_tag[n] = '0;
      mem_idle[n] = 1'b1;
    end
    wait_cycles(10);
    rst_n <= 1'b1;

    case (test_name)
      "basic": test_basic();
      "migrate": test_migrate();
      "config": test_config();
      "overflow": test_overflow();
      "regfile": test_regfile();
      "reset": test_reset();
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "illegal_register": test_illegal_register();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!memory_quiet())
      fail("memory still holds reads at the end of the run");
    for (int n = 0; n < NODELETS; n++)
      if (spill_unread[n].num() != 0)
        fail($sformatf("mem%0d spill area still holds %0d words never read back", n, spill_unread[n].num()));
    for (int n = 0; n < NODELETS; n++)
      $display("mem%0d: %0d data requests, %0d fill reads, %0d spill writes, %0d spill reads, %0d stale responses",
               n, data_requests[n], fill_reads[n], spill_writes[n], spill_reads[n], stale_responses[n]);
    $display("net_in: %0d flits sent, %0d packets cut; net_out: %0d contexts, %0d cut", in_flits_sent,
             in_cut_packets, exits_received, out_cut_threads);
    $display("%s: %0d cycles, %0d model instructions, %0d contexts seen on net_out", test_name, cycle,
             model.instructions, exits_received);
    finish_run();
  end

endmodule
