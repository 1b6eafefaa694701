module mem_port #(
  parameter int THREADS = 16
) (
  input  logic        clk,
  input  logic        reset,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [39:0] mem_req_addr,
  output logic [63:0] mem_req_data,
  output logic [7:0]  mem_req_mask,
  output logic [7:0]  mem_req_tag,
  input  logic        mem_rsp_valid,
  output logic        mem_rsp_ready,
  input  logic [63:0] mem_rsp_data,
  input  logic [7:0]  mem_rsp_tag,
  input  logic        mem_idle,
  input  logic        push_valid,
  input  logic        push_write,
  input  logic [31:0] push_address,
  input  logic [31:0] push_data,
  input  logic [2:0]  push_funct3,
  input  logic [4:0]  push_slot,
  input  logic [3:0]  push_rd,
  input  logic [2:0]  inflight_count,
  output logic        issue_hold,
  input  logic        fill_valid,
  input  logic [39:0] fill_address,
  input  logic [7:0]  fill_tag,
  output logic        fill_accept,
  input  logic        spill_valid,
  input  logic        spill_write,
  input  logic [39:0] spill_address,
  input  logic [63:0] spill_data,
  input  logic [7:0]  spill_tag,
  output logic        spill_accept,
  input  logic        response_allow,
  output logic [1:0]  load_count,
  output logic        fill_response_valid,
  output logic        fill_response_generation,
  output logic [1:0]  fill_response_word,
  output logic        spill_response_valid,
  output logic [3:0]  spill_response_word,
  output logic [63:0] response_data,
  output logic        load_wake,
  output logic [4:0]  load_wake_slot,
  output logic        load_write,
  output logic [3:0]  load_write_reg,
  output logic [31:0] load_write_data
);

  localparam int DEPTH = 8;
  localparam logic [1:0] KIND_LOAD = 2'b00;
  localparam logic [1:0] KIND_FILL = 2'b01;
  localparam logic [1:0] KIND_SPILL = 2'b10;

  // request queue in pipeline order
  logic        queue_write [DEPTH];
  logic [31:0] queue_address [DEPTH];
  logic [31:0] queue_data [DEPTH];
  logic [2:0]  queue_funct3 [DEPTH];
  logic [4:0]  queue_slot [DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic [3:0]  queue_needed;

  // load table
  logic [3:0]  load_rd [THREADS];
  logic [2:0]  load_funct3 [THREADS];
  logic [2:0]  load_offset [THREADS];

  // channel
  logic        req_load;
  logic        next_write;
  logic [39:0] next_address;
  logic [63:0] next_data;
  logic [7:0]  next_mask;
  logic [7:0]  next_tag;
  logic        skid_valid;
  logic        skid_write;
  logic [39:0] skid_address;
  logic [63:0] skid_data;
  logic [7:0]  skid_mask;
  logic [7:0]  skid_tag;
  logic        source_spill;
  logic        source_fill;
  logic        source_queue;
  logic        idle_q;
  logic        idle_seen;
  logic        rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic [7:0]  rsp_tag_q;
  logic        rsp_taken_after_idle;

  logic        head_write;
  logic [31:0] head_address;
  logic [31:0] head_data;
  logic [2:0]  head_funct3;
  logic [4:0]  head_slot;
  logic [7:0]  head_mask;
  logic [63:0] head_lanes;

  logic [4:0]  format_slot;
  logic [31:0] format_word;
  logic [2:0]  format_funct3;
  logic [2:0]  format_offset;
  logic [3:0]  format_rd;
  logic [15:0] format_half;
  logic [7:0]  format_byte;
  logic [31:0] format_value;
  logic        rsp_load;

  // queue
  always_ff @(posedge clk) begin : queue_entries
    if (push_valid) begin
      queue_write[queue_tail] <= push_write;
      queue_address[queue_tail] <= push_address;
      queue_data[queue_tail] <= push_data;
      queue_funct3[queue_tail] <= push_funct3;
      queue_slot[queue_tail] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin : queue_pointers
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head <= queue_head + 3'(queue_pop);
      queue_tail <= queue_tail + 3'(push_valid);
      queue_count <= queue_count + 4'(push_valid) - 4'(queue_pop);
    end
  end

  // every instruction from D to F may still push one request
  assign queue_needed = 4'(inflight_count) + 4'(push_valid) + 4'd1;
  assign issue_hold = 4'(DEPTH) - queue_count < queue_needed;

  always_ff @(posedge clk) begin : queue_invariants
    if (!reset && push_valid)
      assert (queue_count != 4'(DEPTH) || queue_pop);
  end

  // load table
  always_ff @(posedge clk) begin : load_table
    for (int s = 0; s < THREADS; s++) begin
      if (push_valid && !push_write && push_slot == 5'(s)) begin
        load_rd[s] <= push_rd;
        load_funct3[s] <= push_funct3;
        load_offset[s] <= push_address[2:0];
      end
    end
  end

  // head request in byte lanes
  assign head_write = queue_write[queue_head];
  assign head_address = queue_address[queue_head];
  assign head_data = queue_data[queue_head];
  assign head_funct3 = queue_funct3[queue_head];
  assign head_slot = queue_slot[queue_head];

  always_comb begin : lane_select
    case (head_funct3[1:0])
      2'b00: head_mask = 8'b0000_0001 << head_address[2:0];
      2'b01: head_mask = 8'b0000_0011 << {head_address[2:1], 1'b0};
      default: head_mask = 8'b0000_1111 << {head_address[2], 2'b00};
    endcase
    case (head_funct3[1:0])
      2'b00: head_lanes = {8{head_data[7:0]}};
      2'b01: head_lanes = {4{head_data[15:0]}};
      default: head_lanes = {2{head_data}};
    endcase
    for (int b = 0; b < 8; b++) begin
      if (!head_mask[b] || !head_write)
        head_lanes[8*b +: 8] = 8'd0;
    end
  end

  always_ff @(posedge clk) begin : channel_inputs
    if (reset)
      idle_q <= 1'b0;
    else
      idle_q <= mem_idle;
  end

  always_ff @(posedge clk) begin : idle_seen_register
    if (reset)
      idle_seen <= 1'b0;
    else if (idle_q)
      idle_seen <= 1'b1;
  end

  // source select, spill first
  assign source_spill = spill_valid;
  assign source_fill = !spill_valid && fill_valid;
  assign source_queue = !spill_valid && !fill_valid && queue_count != 4'd0;

  // a new request is taken from a source whenever the skid register is empty
  assign req_load = idle_seen && !skid_valid && (source_spill || source_fill || source_queue);
  assign spill_accept = req_load && source_spill;
  assign fill_accept = req_load && source_fill;
  assign queue_pop = req_load && source_queue;

  always_comb begin : next_request
    if (source_spill) begin
      next_write = spill_write;
      next_address = spill_address;
      next_data = spill_data;
      next_mask = 8'hff;
      next_tag = spill_tag;
    end else if (source_fill) begin
      next_write = 1'b0;
      next_address = fill_address;
      next_data = 64'd0;
      next_mask = 8'hff;
      next_tag = fill_tag;
    end else begin
      next_write = head_write;
      next_address = {8'd0, head_address};
      next_data = head_lanes;
      next_mask = head_mask;
      next_tag = {KIND_LOAD, 1'b0, head_slot};
    end
  end

  // two-entry output skid buffer, so mem_req_ready steers only these registers and no source waits on it
  always_ff @(posedge clk) begin : skid_valid_register
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= mem_req_valid && !mem_req_ready && (skid_valid || req_load);
  end

  always_ff @(posedge clk) begin : skid_register
    if (req_load) begin
      skid_write <= next_write;
      skid_address <= next_address;
      skid_data <= next_data;
      skid_mask <= next_mask;
      skid_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin : valid_register
    if (reset)
      mem_req_valid <= 1'b0;
    else
      mem_req_valid <= (mem_req_valid && !mem_req_ready) || skid_valid || req_load;
  end

  // the request stays unchanged until it is taken
  always_ff @(posedge clk) begin : request_register
    if ((!mem_req_valid || mem_req_ready) && (skid_valid || req_load)) begin
      if (skid_valid) begin
        mem_req_write <= skid_write;
        mem_req_addr <= skid_address;
        mem_req_data <= skid_data;
        mem_req_mask <= skid_mask;
        mem_req_tag <= skid_tag;
      end else begin
        mem_req_write <= next_write;
        mem_req_addr <= next_address;
        mem_req_data <= next_data;
        mem_req_mask <= next_mask;
        mem_req_tag <= next_tag;
      end
    end
  end

  always_ff @(posedge clk) begin : channel_invariants
    if (!reset && skid_valid)
      assert (mem_req_valid && !req_load);
  end

  // responses
  always_ff @(posedge clk) begin : response_ready_register
    if (reset)
      mem_rsp_ready <= 1'b0;
    else
      mem_rsp_ready <= !idle_seen || response_allow;
  end

  always_ff @(posedge clk) begin : response_valid_register
    if (reset) begin
      rsp_valid_q <= 1'b0;
      rsp_taken_after_idle <= 1'b0;
    end else begin
      rsp_valid_q <= mem_rsp_valid && mem_rsp_ready;
      rsp_taken_after_idle <= idle_seen;
    end
  end

  always_ff @(posedge clk) begin : response_data_register
    rsp_data_q <= mem_rsp_data;
    rsp_tag_q <= mem_rsp_tag;
  end

  // responses taken before the channel was idle belong to requests from before the reset
  assign fill_response_valid = rsp_valid_q && rsp_taken_after_idle && rsp_tag_q[7:6] == KIND_FILL;
  assign fill_response_generation = rsp_tag_q[5];
  assign fill_response_word = rsp_tag_q[1:0];
  assign spill_response_valid = rsp_valid_q && rsp_taken_after_idle && rsp_tag_q[7:6] == KIND_SPILL;
  assign spill_response_word = rsp_tag_q[3:0];
  assign response_data = rsp_data_q;
  assign rsp_load = rsp_valid_q && rsp_taken_after_idle && rsp_tag_q[7:6] == KIND_LOAD;

  // load data into its register format
  assign format_slot = rsp_tag_q[4:0];
  always_comb begin : load_table_read
    format_funct3 = 3'd0;
    format_offset = 3'd0;
    format_rd = 4'd0;
    for (int s = 0; s < THREADS; s++) begin
      if (format_slot == 5'(s)) begin
        format_funct3 = load_funct3[s];
        format_offset = load_offset[s];
        format_rd = load_rd[s];
      end
    end
  end

  assign format_word = format_offset[2] ? rsp_data_q[63:32] : rsp_data_q[31:0];
  assign format_half = format_offset[1] ? format_word[31:16] : format_word[15:0];
  assign format_byte = format_offset[0] ? format_half[15:8] : format_half[7:0];

  always_comb begin : load_extend
    case (format_funct3)
      3'b000: format_value = {{24{format_byte[7]}}, format_byte};
      3'b001: format_value = {{16{format_half[15]}}, format_half};
      3'b100: format_value = {24'd0, format_byte};
      3'b101: format_value = {16'd0, format_half};
      default: format_value = format_word;
    endcase
  end

  always_ff @(posedge clk) begin : load_write_control
    if (reset)
      load_wake <= 1'b0;
    else
      load_wake <= rsp_load;
  end

  always_ff @(posedge clk) begin : load_write_stage
    load_wake_slot <= format_slot;
    load_write_reg <= format_rd;
    load_write_data <= format_value;
  end

  assign load_write = load_wake && load_write_reg != 4'd0;

  // responses that may still need a pending-write entry
  assign load_count = 2'(mem_rsp_ready) + 2'(rsp_valid_q) + 2'(load_wake);

endmodule
