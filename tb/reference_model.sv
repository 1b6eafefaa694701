`timescale 1ns/1ps

package tile_model_pkg;

  localparam int NODELETS = 4;
  localparam int SLOTS = 16;
  localparam int CONTEXT_FLITS = 5;

  typedef bit [127:0] flit_t;

  // {write, address, mask, masked data}
  typedef bit [112:0] access_key_t;

  typedef enum int {
    THREAD_RUNNING,
    THREAD_ENDED,
    THREAD_EXITED
  } thread_status_t;

  function automatic bit [5:0] home_of(bit [31:0] address, bit [4:0] shift, bit [5:0] key);
    bit [31:0] granule;
    granule = address >> shift;
    return granule[5:0] ^ granule[11:6] ^ granule[17:12] ^ granule[23:18] ^ granule[29:24]
           ^ {4'b0000, granule[31:30]} ^ key;
  endfunction

  function automatic bit [63:0] byte_mask_bits(bit [7:0] mask);
    bit [63:0] bits;
    for (int i = 0; i < 8; i++)
      bits[8 * i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic access_key_t access_key(bit write, bit [39:0] address, bit [7:0] mask, bit [63:0] data);
    bit [63:0] kept;
    kept = write ? (data & byte_mask_bits(mask)) : 64'd0;
    return {write, address, mask, kept};
  endfunction

  function automatic flit_t context_head(bit fetch, bit [5:0] destination, bit [5:0] source,
                                         bit [15:0] thread_id, bit [31:0] pc, bit [31:0] instruction);
    flit_t flit;
    flit = '0;
    flit[127:126] = 2'b01;
    flit[120] = fetch;
    flit[93:88] = destination;
    flit[85:80] = source;
    flit[79:64] = thread_id;
    flit[63:32] = pc;
    flit[31:0] = fetch ? 32'd0 : instruction;
    return flit;
  endfunction

  function automatic flit_t configuration_flit(bit [3:0] tile, bit [1:0] local_number, bit all,
                                               bit [3:0] register_address, bit [31:0] data);
    flit_t flit;
    flit = '0;
    flit[127:126] = 2'b10;
    flit[96] = all;
    flit[93:88] = {tile, local_number};
    flit[67:64] = register_address;
    flit[31:0] = data;
    return flit;
  endfunction

  class memory_image;
    bit [63:0] words[bit [36:0]];

    function bit [63:0] read(bit [39:0] address);
      if (words.exists(address[39:3]))
        return words[address[39:3]];
      return 64'd0;
    endfunction

    function void write(bit [39:0] address, bit [63:0] data, bit [7:0] mask);
      bit [63:0] bits;
      bits = byte_mask_bits(mask);
      words[address[39:3]] = (read(address) & ~bits) | (data & bits);
    endfunction

    function bit [31:0] read_word32(bit [39:0] address);
      bit [63:0] word;
      word = read(address);
      return address[2] ? word[63:32] : word[31:0];
    endfunction

    function void write_word32(bit [39:0] address, bit [31:0] value);
      write(address, {value, value}, address[2] ? 8'hf0 : 8'h0f);
    endfunction

    function void copy_from(memory_image other);
      words = other.words;
    endfunction
  endclass

  class nodelet_config;
    bit [5:0]  hash_key;
    bit [4:0]  hash_shift;
    bit [31:0] code_base;
    bit [31:0] spill_base;
    bit [15:0] spill_places;
    bit [15:0] thread_enable;

    function new();
      reset();
    endfunction

    function void reset();
      hash_key = 6'd0;
      hash_shift = 5'd6;
      code_base = 32'd0;
      spill_base = 32'd0;
      spill_places = 16'd0;
      thread_enable = 16'hffff;
    endfunction

    function void write(bit [3:0] register_address, bit [31:0] data);
      case (register_address)
        4'd0: hash_key = data[5:0];
        4'd1: hash_shift = data[4:0];
        4'd2: code_base = data;
        4'd3: spill_base = data;
        4'd4: spill_places = data[15:0];
        4'd5: thread_enable = data[15:0];
        default: ;
      endcase
    endfunction

    function bit [39:0] code_address(bit [31:0] pc);
      return {code_base, 8'd0} + {8'd0, pc};
    endfunction
  endclass

  class context_packet;
    flit_t flit[CONTEXT_FLITS];

    function string describe(int index);
      return $sformatf("flit %0d %032h", index, flit[index]);
    endfunction
  endclass

  function automatic context_packet build_context(bit fetch, bit [5:0] destination, bit [5:0] source,
                                                  bit [15:0] thread_id, bit [31:0] pc, bit [31:0] instruction,
                                                  bit [31:0] registers[16]);
    context_packet packet;
    packet = new();
    packet.flit[0] = context_head(fetch, destination, source, thread_id, pc, instruction);
    for (int f = 1; f < CONTEXT_FLITS; f++)
      for (int r = 0; r < 4; r++)
        packet.flit[f][32 * r +: 32] = (f == 1 && r == 0) ? 32'd0 : registers[4 * (f - 1) + r];
    return packet;
  endfunction

  class thread_model;
    int             id;
    bit [31:0]      pc;
    bit [31:0]      x[16];
    int             location;
    bit             carried_valid;
    bit [31:0]      carried;
    thread_status_t status;
    int             steps;
    int             moves;
  endclass

  class access_multiset;
    int count[access_key_t];
    int total;

    function void add(access_key_t key);
      if (count.exists(key))
        count[key]++;
      else
        count[key] = 1;
      total++;
    endfunction

    function bit take(access_key_t key);
      if (!count.exists(key))
        return 0;
      count[key]--;
      if (count[key] == 0)
        count.delete(key);
      total--;
      return 1;
    endfunction

    function void clear();
      count.delete();
      total = 0;
    endfunction
  endclass

  class tile_model;
    bit [3:0]       tile_id;
    nodelet_config  config_of[NODELETS];
    memory_image    memory[NODELETS];
    thread_model    threads[int];
    access_multiset expected_access[NODELETS];
    bit             volatile_word[NODELETS][bit [36:0]];
    context_packet  expected_exit[int];
    int             exits_seen;
    int             instructions;

    function new(bit [3:0] tile);
      tile_id = tile;
      for (int n = 0; n < NODELETS; n++) begin
        config_of[n] = new();
        memory[n] = new();
        expected_access[n] = new();
      end
    endfunction

    function bit [5:0] nodelet_id(int local_number);
      return {tile_id, local_number[1:0]};
    endfunction

    // state after a tile reset; memory keeps its contents
    function void reset();
      for (int n = 0; n < NODELETS; n++) begin
        config_of[n].reset();
        expected_access[n].clear();
        volatile_word[n].delete();
      end
      threads.delete();
      expected_exit.delete();
    endfunction

    function void configure(bit [3:0] tile, bit [1:0] local_number, bit all,
                            bit [3:0] register_address, bit [31:0] data);
      if (tile != tile_id)
        return;
      for (int n = 0; n < NODELETS; n++)
        if (all || n == int'(local_number))
          config_of[n].write(register_address, data);
    endfunction

    function void mark_volatile(bit [31:0] address);
      for (int n = 0; n < NODELETS; n++)
        volatile_word[n][{8'd0, address[31:3]}] = 1;
    endfunction

    function void add_thread(int id, int local_number, bit [31:0] pc, bit [31:0] registers[16],
                             bit fetch, bit [31:0] instruction);
      thread_model thread;
      thread = new();
      thread.id = id;
      thread.pc = pc;
      thread.x = registers;
      thread.x[0] = 32'd0;
      thread.location = local_number;
      thread.carried_valid = !fetch;
      thread.carried = instruction;
      thread.status = THREAD_RUNNING;
      threads[id] = thread;
    endfunction

    // a context that passes through the tile from net_in_ to net_out_
    function void expect_passthrough(int id, context_packet packet);
      expected_exit[id] = packet;
    endfunction

    function bit legal(bit [31:0] instruction);
      bit [6:0] opcode;
      bit [2:0] funct3;
      bit [6:0] funct7;
      bit       uses_rd;
      bit       uses_rs1;
      bit       uses_rs2;
      opcode = instruction[6:0];
      funct3 = instruction[14:12];
      funct7 = instruction[31:25];
      uses_rd = 0;
      uses_rs1 = 0;
      uses_rs2 = 0;
      case (opcode)
        7'b0110111, 7'b0010111, 7'b1101111: uses_rd = 1;
        7'b1100111: begin
          if (funct3 != 3'b000)
            return 0;
          uses_rd = 1;
          uses_rs1 = 1;
        end
        7'b1100011: begin
          if (funct3 == 3'b010 || funct3 == 3'b011)
            return 0;
          uses_rs1 = 1;
          uses_rs2 = 1;
        end
        7'b0000011: begin
          if (funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111)
            return 0;
          uses_rd = 1;
          uses_rs1 = 1;
        end
        7'b0100011: begin
          if (funct3 > 3'b010)
            return 0;
          uses_rs1 = 1;
          uses_rs2 = 1;
        end
        7'b0010011: begin
          if (funct3 == 3'b001 && funct7 != 7'b0000000)
            return 0;
          if (funct3 == 3'b101 && funct7 != 7'b0000000 && funct7 != 7'b0100000)
            return 0;
          uses_rd = 1;
          uses_rs1 = 1;
        end
        7'b0110011: begin
          if (funct7 == 7'b0100000) begin
            if (funct3 != 3'b000 && funct3 != 3'b101)
              return 0;
          end else if (funct7 != 7'b0000000) begin
            return 0;
          end
          uses_rd = 1;
          uses_rs1 = 1;
          uses_rs2 = 1;
        end
        7'b0001111: begin
          if (funct3 != 3'b000)
            return 0;
        end
        default: return 0;
      endcase
      if (uses_rd && instruction[11])
        return 0;
      if (uses_rs1 && instruction[19])
        return 0;
      if (uses_rs2 && instruction[24])
        return 0;
      return 1;
    endfunction

    function context_packet pack(thread_model thread, bit [5:0] destination, bit [31:0] instruction);
      return build_context(1'b0, destination, nodelet_id(thread.location), thread.id[15:0], thread.pc,
                           instruction, thread.x);
    endfunction

    // one instruction of one thread at its present nodelet
    function void step(thread_model thread);
      nodelet_config settings;
      bit [31:0]     instruction;
      bit [6:0]      opcode;
      bit [2:0]      funct3;
      bit [3:0]      rd;
      bit [31:0]     a;
      bit [31:0]     b;
      bit [31:0]     imm_i;
      bit [31:0]     imm_s;
      bit [31:0]     imm_b;
      bit [31:0]     imm_u;
      bit [31:0]     imm_j;
      bit [31:0]     result;
      bit [31:0]     next_pc;
      bit            write_rd;
      int            here;

      here = thread.location;
      settings = config_of[here];
      if (thread.carried_valid)
        instruction = thread.carried;
      else
        instruction = memory[here].read_word32(settings.code_address(thread.pc));
      thread.carried_valid = 0;
      thread.steps++;
      instructions++;

      if (!legal(instruction) || instruction[6:0] == 7'b1110011) begin
        thread.status = THREAD_ENDED;
        return;
      end

      opcode = instruction[6:0];
      funct3 = instruction[14:12];
      rd = instruction[10:7];
      a = thread.x[instruction[18:15]];
      b = thread.x[instruction[23:20]];
      imm_i = {{20{instruction[31]}}, instruction[31:20]};
      imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      imm_u = {instruction[31:12], 12'd0};
      imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
      next_pc = thread.pc + 32'd4;
      write_rd = 0;
      result = 32'd0;

      case (opcode)
        7'b0110111: begin
          result = imm_u;
          write_rd = 1;
        end
        7'b0010111: begin
          result = thread.pc + imm_u;
          write_rd = 1;
        end
        7'b1101111: begin
          result = thread.pc + 32'd4;
          write_rd = 1;
          next_pc = thread.pc + imm_j;
        end
        7'b1100111: begin
          result = thread.pc + 32'd4;
          write_rd = 1;
          next_pc = (a + imm_i) & ~32'd1;
        end
        7'b1100011: begin
          bit taken;
          case (funct3)
            3'b000: taken = (a == b);
            3'b001: taken = (a != b);
            3'b100: taken = ($signed(a) < $signed(b));
            3'b101: taken = ($signed(a) >= $signed(b));
            3'b110: taken = (a < b);
            default: taken = (a >= b);
          endcase
          if (taken)
            next_pc = thread.pc + imm_b;
        end
        7'b0000011, 7'b0100011: begin
          bit [31:0] address;
          bit [5:0]  home;
          address = a + ((opcode == 7'b0100011) ? imm_s : imm_i);
          home = home_of(address, settings.hash_shift, settings.hash_key);
          if (home != nodelet_id(here)) begin
            thread.moves++;
            if (home[5:2] == tile_id) begin
              thread.location = int'(home[1:0]);
              thread.carried_valid = 1;
              thread.carried = instruction;
            end else begin
              expected_exit[thread.id] = pack(thread, home, instruction);
              thread.status = THREAD_EXITED;
            end
            return;
          end
          if (opcode == 7'b0000011)
            result = load(here, address, funct3);
          else
            store(here, address, funct3, b);
          write_rd = (opcode == 7'b0000011);
        end
        7'b0010011, 7'b0110011: begin
          bit [31:0] operand;
          bit        alternate;
          operand = (opcode == 7'b0010011) ? imm_i : b;
          alternate = instruction[30] && (opcode == 7'b0110011 || funct3 == 3'b101);
          case (funct3)
            3'b000: result = (alternate) ? a - operand : a + operand;
            3'b001: result = a << operand[4:0];
            3'b010: result = ($signed(a) < $signed(operand)) ? 32'd1 : 32'd0;
            3'b011: result = (a < operand) ? 32'd1 : 32'd0;
            3'b100: result = a ^ operand;
            3'b101: result = alternate ? 32'($signed(a) >>> operand[4:0]) : a >> operand[4:0];
            3'b110: result = a | operand;
            default: result = a & operand;
          endcase
          write_rd = 1;
        end
        default: ;
      endcase

      if (write_rd && rd != 0)
        thread.x[rd] = result;
      thread.pc = next_pc;
    endfunction

    function bit [31:0] load(int here, bit [31:0] address, bit [2:0] funct3);
      bit [39:0] full;
      bit [63:0] word;
      bit [7:0]  mask;
      bit [31:0] value;
      bit [7:0]  byte_value;
      bit [15:0] half_value;
      full = {8'd0, address};
      word = memory[here].read(full);
      case (funct3[1:0])
        2'b00: begin
          mask = 8'd1 << address[2:0];
          byte_value = word[8 * address[2:0] +: 8];
          value = funct3[2] ? {24'd0, byte_value} : {{24{byte_value[7]}}, byte_value};
        end
        2'b01: begin
          mask = 8'd3 << {address[2:1], 1'b0};
          half_value = word[16 * address[2:1] +: 16];
          value = funct3[2] ? {16'd0, half_value} : {{16{half_value[15]}}, half_value};
        end
        default: begin
          mask = 8'hf << {address[2], 2'b00};
          value = word[32 * address[2] +: 32];
        end
      endcase
      if (!volatile_word[here].exists(full[39:3]))
        expected_access[here].add(access_key(1'b0, full, mask, 64'd0));
      return value;
    endfunction

    function void store(int here, bit [31:0] address, bit [2:0] funct3, bit [31:0] value);
      bit [39:0] full;
      bit [7:0]  mask;
      bit [63:0] data;
      full = {8'd0, address};
      case (funct3[1:0])
        2'b00: mask = 8'd1 << address[2:0];
        2'b01: mask = 8'd3 << {address[2:1], 1'b0};
        default: mask = 8'hf << {address[2], 2'b00};
      endcase
      case (funct3[1:0])
        2'b00: data = {8{value[7:0]}};
        2'b01: data = {4{value[15:0]}};
        default: data = {2{value}};
      endcase
      memory[here].write(full, data, mask);
      expected_access[here].add(access_key(1'b1, full, mask, data));
    endfunction

    // round robin over the running threads; returns how many still run
    function int run(int step_limit);
      int ids[$];
      int running;
      int budget;
      budget = step_limit;
      do begin
        running = 0;
        ids.delete();
        foreach (threads[id])
          if (threads[id].status == THREAD_RUNNING)
            ids.push_back(id);
        foreach (ids[i]) begin
          step(threads[ids[i]]);
          budget--;
          if (threads[ids[i]].status == THREAD_RUNNING)
            running++;
        end
      end while (running > 0 && budget > 0);
      return running;
    endfunction

    function int running_threads();
      int running;
      running = 0;
      foreach (threads[id])
        if (threads[id].status == THREAD_RUNNING)
          running++;
      return running;
    endfunction

    function bit is_volatile(int here, bit [39:0] address);
      return volatile_word[here].exists(address[39:3]);
    endfunction

    // a data access seen on channel n; 0 when the model has no such access left
    function bit take_access(int here, bit write, bit [39:0] address, bit [7:0] mask, bit [63:0] data);
      if (!write && is_volatile(here, address))
        return 1;
      return expected_access[here].take(access_key(write, address, mask, data));
    endfunction

    function int accesses_left();
      int left;
      left = 0;
      for (int n = 0; n < NODELETS; n++)
        left += expected_access[n].total;
      return left;
    endfunction

    // a context seen on net_out_; returns an empty string when it is the one expected
    function string take_exit(context_packet seen);
      int            id;
      context_packet want;
      id = int'(seen.flit[0][79:64]);
      if (!expected_exit.exists(id))
        return $sformatf("unexpected context of thread %0d: %s", id, seen.describe(0));
      want = expected_exit[id];
      for (int f = 0; f < CONTEXT_FLITS; f++)
        if (want.flit[f] != seen.flit[f])
          return $sformatf("thread %0d context flit %0d: expected %032h seen %032h", id, f,
                           want.flit[f], seen.flit[f]);
      expected_exit.delete(id);
      exits_seen++;
      return "";
    endfunction

    function void forget_exit(int id);
      if (expected_exit.exists(id))
        expected_exit.delete(id);
    endfunction

    function void forget_expectations();
      for (int n = 0; n < NODELETS; n++)
        expected_access[n].clear();
      expected_exit.delete();
    endfunction

    function int exits_left();
      return expected_exit.num();
    endfunction
  endclass

endpackage
