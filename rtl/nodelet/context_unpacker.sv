module context_unpacker (
  input  logic         clk,
  input  logic         reset,
  input  logic         ingress_valid,
  input  logic         ingress_head,
  input  logic [127:0] ingress_data,
  output logic         ingress_credit,
  output logic         queue_write_valid,
  output logic [127:0] queue_write_data,
  output logic         queue_read_valid,
  input  logic [127:0] queue_read_data,
  input  logic [6:0]   queue_count,
  input  logic         spill_pop,
  input  logic         spill_out_busy,
  input  logic         spill_ready,
  output logic         spill_start,
  input  logic         spill_word_valid,
  input  logic [3:0]   spill_word,
  input  logic [63:0]  spill_word_data,
  input  logic         slot_available,
  output logic         claim,
  input  logic [4:0]   claim_slot,
  output logic         row_body_write,
  output logic         row_header_write,
  output logic [4:0]   row_slot,
  output logic [31:0]  row_pc,
  output logic [31:0]  row_instr,
  output logic [15:0]  row_thread_id,
  output logic         row_stale,
  output logic         recv_done,
  output logic [4:0]   recv_done_slot,
  output logic         next_unpack_low,
  output logic         next_unpack_high,
  output logic         next_unpack_pair,
  output logic         unpack_low,
  output logic         unpack_high,
  output logic         unpack_pair,
  output logic [5:0]   unpack_word,
  output logic [127:0] unpack_data,
  output logic         context_waiting,
  output logic         queue_busy
);

  localparam logic [1:0] TYPE_CONTEXT = 2'b01;

  // link receive
  logic         in_valid;
  logic         in_head;
  logic [127:0] in_data;
  logic         in_context;
  logic         accept;
  logic         drop;
  logic [6:0]   credits_owed;
  logic         credit_pulse;

  // queue read
  logic         start_ingress;
  logic         start_spill;
  logic         reading;
  logic [2:0]   read_flit;
  logic [4:0]   read_slot;
  logic         s1_valid;
  logic [2:0]   s1_flit;
  logic [4:0]   s1_slot;

  // spill in
  logic         spill_mode;
  logic [4:0]   spill_slot;
  logic [3:0]   spill_words;
  logic [2:0]   spill_index;

  // write stage
  logic         w_valid;
  logic         w_body;
  logic         w_header;
  logic         w_low;
  logic         w_high;
  logic         w_pair;
  logic         w_word_bit;
  logic         w_last;
  logic [4:0]   w_slot;
  logic [127:0] w_data;

  always_ff @(posedge clk) begin : link_valid_register
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= ingress_valid;
  end

  always_ff @(posedge clk) begin : link_data_register
    in_head <= ingress_head;
    in_data <= ingress_data;
  end

  // flits are dropped from reset until a head, and packets other than contexts up to the next head
  always_ff @(posedge clk) begin : packet_filter
    if (reset)
      in_context <= 1'b0;
    else if (in_valid && in_head)
      in_context <= in_data[127:126] == TYPE_CONTEXT;
  end

  assign accept = in_valid && (in_head ? in_data[127:126] == TYPE_CONTEXT : in_context);
  assign drop = in_valid && !accept;
  assign queue_write_valid = accept;
  assign queue_write_data = in_data;

  // a credit for every place freed, dropped flits included
  assign credit_pulse = credits_owed != 7'd0;

  always_ff @(posedge clk) begin : credit_owed_counter
    if (reset)
      credits_owed <= 7'd0;
    else
      credits_owed <= credits_owed + 7'(queue_read_valid) + 7'(spill_pop) + 7'(drop) - 7'(credit_pulse);
  end

  always_ff @(posedge clk) begin : credit_output
    if (reset)
      ingress_credit <= 1'b0;
    else
      ingress_credit <= credit_pulse;
  end

  // spilled contexts come first
  assign context_waiting = queue_count >= 7'd5 || spill_ready;
  assign start_spill = !reading && !spill_mode && !s1_valid && !w_valid && spill_ready && slot_available;
  assign start_ingress = !reading && !spill_mode && !spill_out_busy && !spill_ready && queue_count >= 7'd5 && slot_available;
  assign claim = start_spill || start_ingress;
  assign spill_start = start_spill;
  assign queue_busy = reading || start_ingress;
  assign queue_read_valid = reading || start_ingress;

  always_ff @(posedge clk) begin : read_control
    if (reset)
      reading <= 1'b0;
    else if (start_ingress)
      reading <= 1'b1;
    else if (read_flit == 3'd4)
      reading <= 1'b0;
  end

  always_ff @(posedge clk) begin : read_counter
    if (reset)
      read_flit <= 3'd0;
    else if (start_ingress)
      read_flit <= 3'd1;
    else if (reading)
      read_flit <= (read_flit == 3'd4) ? 3'd0 : read_flit + 3'd1;
  end

  always_ff @(posedge clk) begin : read_slot_register
    if (start_ingress)
      read_slot <= claim_slot;
  end

  always_ff @(posedge clk) begin : s1_control
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= queue_read_valid;
  end

  always_ff @(posedge clk) begin : s1_stage
    s1_flit <= start_ingress ? 3'd0 : read_flit;
    s1_slot <= start_ingress ? claim_slot : read_slot;
  end

  always_ff @(posedge clk) begin : spill_control
    if (reset)
      spill_mode <= 1'b0;
    else if (start_spill)
      spill_mode <= 1'b1;
    else if (w_valid && w_last)
      spill_mode <= 1'b0;
  end

  always_ff @(posedge clk) begin : spill_slot_register
    if (start_spill)
      spill_slot <= claim_slot;
  end

  always_ff @(posedge clk) begin : spill_word_counter
    if (reset || start_spill)
      spill_words <= 4'd0;
    else if (spill_word_valid)
      spill_words <= spill_words + 4'd1;
  end

  assign spill_index = 3'(spill_word - 4'd2);

  // flits 1 to 4 and spill words 2 to 9 write the register file on a fixed schedule
  always_comb begin : next_write_ports
    if (s1_valid) begin
      next_unpack_low = s1_flit != 3'd0;
      next_unpack_high = s1_flit != 3'd0;
      next_unpack_pair = !s1_flit[0];
    end else begin
      next_unpack_low = spill_mode && spill_word_valid && spill_word >= 4'd2 && !spill_index[0];
      next_unpack_high = spill_mode && spill_word_valid && spill_word >= 4'd2 && spill_index[0];
      next_unpack_pair = spill_index[1];
    end
  end

  always_ff @(posedge clk) begin : write_control
    if (reset)
      w_valid <= 1'b0;
    else
      w_valid <= s1_valid || (spill_mode && spill_word_valid);
  end

  always_ff @(posedge clk) begin : write_ports
    if (reset) begin
      w_low <= 1'b0;
      w_high <= 1'b0;
    end else begin
      w_low <= next_unpack_low;
      w_high <= next_unpack_high;
    end
  end

  always_ff @(posedge clk) begin : write_pair
    w_pair <= next_unpack_pair;
  end

  always_ff @(posedge clk) begin : write_stage
    if (s1_valid) begin
      w_slot <= s1_slot;
      w_body <= s1_flit == 3'd0;
      w_header <= s1_flit == 3'd0;
      w_word_bit <= s1_flit[2] || s1_flit == 3'd3;
      w_last <= s1_flit == 3'd4;
      w_data <= {queue_read_data[127:32], (s1_flit == 3'd1) ? 32'd0 : queue_read_data[31:0]};
    end else begin
      w_slot <= spill_slot;
      w_body <= spill_word == 4'd0;
      w_header <= spill_word == 4'd1;
      w_word_bit <= spill_index[2];
      w_last <= spill_words == 4'd9;
      w_data <= {spill_word_data, spill_word_data[63:32], (spill_word == 4'd2) ? 32'd0 : spill_word_data[31:0]};
    end
  end

  assign row_body_write = w_valid && w_body;
  assign row_header_write = w_valid && w_header;
  assign row_slot = w_slot;
  assign row_pc = w_data[63:32];
  assign row_instr = w_data[31:0];
  assign row_thread_id = w_data[79:64];
  assign row_stale = w_data[120];
  assign recv_done = w_valid && w_last;
  assign recv_done_slot = w_slot;
  assign unpack_low = w_low;
  assign unpack_high = w_high;
  assign unpack_pair = w_pair;
  assign unpack_word = {w_slot, w_word_bit};
  assign unpack_data = w_data;

endmodule
