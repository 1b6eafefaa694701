module context_packer #(
  parameter int THREADS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [5:0]            nodelet_id,
  input  logic [THREADS-1:0]    move_ready,
  output logic [THREADS-1:0]    row_select,
  input  logic [31:0]           row_pc,
  input  logic [31:0]           row_instr,
  input  logic [15:0]           row_thread_id,
  input  logic                  row_stale,
  input  logic [5:0]            row_dest,
  output logic                  free_valid,
  output logic [4:0]            free_slot,
  input  logic [3:0]            pipe_use_a,
  input  logic [3:0]            pipe_use_b,
  output logic [3:0]            read_a,
  output logic [3:0]            read_b,
  output logic [3:0][5:0]       address_a,
  output logic [3:0][5:0]       address_b,
  input  logic [3:0][63:0]      data_a,
  input  logic [3:0][63:0]      data_b,
  output logic                  issue_hold,
  output logic                  queue_write_valid,
  output logic [127:0]          queue_write_data,
  input  logic [6:0]            queue_count,
  output logic                  queue_read_valid,
  input  logic [127:0]          queue_read_data,
  output logic                  egress_valid,
  output logic                  egress_head,
  output logic [127:0]          egress_data,
  input  logic                  egress_credit
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // current context being written, next context being read
  logic               current_valid;
  logic [4:0]         current_slot;
  logic [THREADS-1:0] current_select;
  logic [2:0]         flit;
  logic               next_valid;
  logic [4:0]         next_slot;
  logic [THREADS-1:0] next_select;

  logic [THREADS-1:0] candidate_grant;
  logic [THREADS-1:0] candidate_below;
  logic               candidate_any;
  logic [4:0]         candidate_slot;
  logic               select_next;
  logic               promote;
  logic               complete;

  // staging words: word w holds macro w[1:0], word bit w[2]
  logic [1:0]         word_state [8];
  logic [63:0]        word_data [8];
  logic [7:0]         word_current;
  logic [7:0]         word_known;
  logic [7:0]         word_wanted;
  logic [7:0]         word_granted;
  logic [3:0]         word_distance [8];
  logic [3:0]         grant_low_a;
  logic [3:0]         grant_low_b;
  logic [3:0]         grant_high_a;
  logic [3:0]         grant_high_b;
  logic [3:0]         read_high_a;
  logic [3:0]         read_high_b;
  logic [3:0]         pending_a;
  logic [3:0]         pending_b;
  logic [3:0]         pending_high_a;
  logic [3:0]         pending_high_b;

  logic               flit_ready;
  logic               write_flit;
  logic [127:0]       head_flit;
  logic [7:0]         flit_words;

  // egress link
  logic [3:0]         credits;
  logic               credit_q;
  logic               send;
  logic [2:0]         send_flit;
  logic               send_valid_q;
  logic               send_head_q;

  // thread selection
  priority_pick #(.WIDTH(THREADS)) u_candidate_pick (
    .request (move_ready & ~current_select & ~next_select),
    .grant   (candidate_grant),
    .below   (candidate_below),
    .any     (candidate_any)
  );

  always_comb begin : candidate_encode
    candidate_slot = 5'd0;
    for (int i = 0; i < THREADS; i++) begin
      if (candidate_grant[i])
        candidate_slot = candidate_slot | 5'(i);
    end
  end

  assign complete = write_flit && flit == 3'd4;
  assign promote = next_valid && (!current_valid || complete);
  assign select_next = candidate_any && (!next_valid || promote);

  always_ff @(posedge clk) begin : current_register
    if (reset) begin
      current_valid <= 1'b0;
      current_select <= '0;
    end else if (promote) begin
      current_valid <= 1'b1;
      current_select <= next_select;
    end else if (complete) begin
      current_valid <= 1'b0;
      current_select <= '0;
    end
  end

  always_ff @(posedge clk) begin : current_slot_register
    if (promote)
      current_slot <= next_slot;
  end

  always_ff @(posedge clk) begin : next_register
    if (reset) begin
      next_valid <= 1'b0;
      next_select <= '0;
    end else if (select_next) begin
      next_valid <= 1'b1;
      next_select <= candidate_grant;
    end else if (promote) begin
      next_valid <= 1'b0;
      next_select <= '0;
    end
  end

  always_ff @(posedge clk) begin : next_slot_register
    if (select_next)
      next_slot <= candidate_slot;
  end

  always_ff @(posedge clk) begin : flit_register
    if (reset || promote || complete)
      flit <= 3'd0;
    else if (write_flit)
      flit <= flit + 3'd1;
  end

  assign row_select = current_select;
  assign free_valid = complete;
  assign free_slot = current_slot;

  // word targets and due distance in flits
  always_comb begin : word_targets
    for (int w = 0; w < 8; w++) begin
      word_current[w] = current_valid && flit <= 3'(1 + w / 2);
      word_known[w] = word_current[w] || next_valid;
      word_wanted[w] = word_known[w] && word_state[w] == EMPTY;
      if (word_current[w])
        word_distance[w] = 4'(1 + w / 2) - 4'(flit);
      else if (current_valid)
        word_distance[w] = 4'd5 - 4'(flit) + 4'(1 + w / 2);
      else
        word_distance[w] = 4'(2 + w / 2);
    end
  end

  // read ports left free by the pipeline; the earlier flit goes first
  always_comb begin : read_grants
    for (int m = 0; m < 4; m++) begin
      grant_low_a[m] = 1'b0;
      grant_low_b[m] = 1'b0;
      grant_high_a[m] = 1'b0;
      grant_high_b[m] = 1'b0;
      if (word_wanted[m] && word_wanted[m + 4]) begin
        if (!pipe_use_a[m] && !pipe_use_b[m]) begin
          grant_low_a[m] = 1'b1;
          grant_high_b[m] = 1'b1;
        end else if (!pipe_use_a[m] || !pipe_use_b[m]) begin
          if (word_current[m + 4] && !word_current[m]) begin
            grant_high_a[m] = !pipe_use_a[m];
            grant_high_b[m] = pipe_use_a[m];
          end else begin
            grant_low_a[m] = !pipe_use_a[m];
            grant_low_b[m] = pipe_use_a[m];
          end
        end
      end else if (word_wanted[m]) begin
        grant_low_a[m] = !pipe_use_a[m];
        grant_low_b[m] = pipe_use_a[m] && !pipe_use_b[m];
      end else if (word_wanted[m + 4]) begin
        grant_high_a[m] = !pipe_use_a[m];
        grant_high_b[m] = pipe_use_a[m] && !pipe_use_b[m];
      end
    end
  end

  always_comb begin : read_requests
    for (int m = 0; m < 4; m++) begin
      read_a[m] = grant_low_a[m] || grant_high_a[m];
      read_b[m] = grant_low_b[m] || grant_high_b[m];
      read_high_a[m] = grant_high_a[m];
      read_high_b[m] = grant_high_b[m];
      word_granted[m] = grant_low_a[m] || grant_low_b[m];
      word_granted[m + 4] = grant_high_a[m] || grant_high_b[m];
      address_a[m] = {word_current[grant_high_a[m] ? m + 4 : m] ? current_slot : next_slot, grant_high_a[m]};
      address_b[m] = {word_current[grant_high_b[m] ? m + 4 : m] ? current_slot : next_slot, grant_high_b[m]};
    end
  end

  // read data lands one cycle after the request
  always_ff @(posedge clk) begin : read_pending
    if (reset) begin
      pending_a <= 4'd0;
      pending_b <= 4'd0;
    end else begin
      pending_a <= read_a;
      pending_b <= read_b;
    end
  end

  always_ff @(posedge clk) begin : read_pending_word
    pending_high_a <= read_high_a;
    pending_high_b <= read_high_b;
  end

  assign flit_words = (flit == 3'd0) ? 8'd0 : (8'b0000_0011 << (2 * (flit - 3'd1)));

  always_ff @(posedge clk) begin : word_state_register
    for (int w = 0; w < 8; w++) begin
      if (reset)
        word_state[w] <= EMPTY;
      else if (write_flit && flit_words[w])
        word_state[w] <= EMPTY;
      else if (word_granted[w])
        word_state[w] <= REQUESTED;
      else if ((pending_a[w % 4] && pending_high_a[w % 4] == (w >= 4)) || (pending_b[w % 4] && pending_high_b[w % 4] == (w >= 4)))
        word_state[w] <= FULL;
    end
  end

  always_ff @(posedge clk) begin : word_data_register
    for (int w = 0; w < 8; w++) begin
      if (pending_a[w % 4] && pending_high_a[w % 4] == (w >= 4))
        word_data[w] <= data_a[w % 4];
      else if (pending_b[w % 4] && pending_high_b[w % 4] == (w >= 4))
        word_data[w] <= data_b[w % 4];
    end
  end

  // the picker issues nothing when a word would otherwise miss its flit, so all read ports are free a cycle later;
  // the decision uses registered state only, because it closes the pick loop
  always_comb begin : hold_decision
    issue_hold = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (word_wanted[w] && word_distance[w] <= 4'd3)
        issue_hold = 1'b1;
    end
  end

  // flits to the egress queue
  assign head_flit = {2'b01, 5'd0, row_stale, 24'd0, 2'd0, row_dest, 2'd0, nodelet_id, row_thread_id, row_pc, row_instr};
  assign flit_ready = (flit == 3'd0) || ((flit_words & {word_state[7] == FULL, word_state[6] == FULL, word_state[5] == FULL, word_state[4] == FULL, word_state[3] == FULL, word_state[2] == FULL, word_state[1] == FULL, word_state[0] == FULL}) == flit_words);
  assign write_flit = current_valid && flit_ready && queue_count < 7'd64;

  always_comb begin : flit_select
    case (flit)
      3'd0: queue_write_data = head_flit;
      3'd1: queue_write_data = {word_data[1], word_data[0]};
      3'd2: queue_write_data = {word_data[3], word_data[2]};
      3'd3: queue_write_data = {word_data[5], word_data[4]};
      default: queue_write_data = {word_data[7], word_data[6]};
    endcase
  end

  assign queue_write_valid = write_flit;

  // the switch buffer behind a relay holds 8 flits, the inner ones 6
  always_ff @(posedge clk) begin : credit_input
    if (reset)
      credit_q <= 1'b0;
    else
      credit_q <= egress_credit;
  end

  always_ff @(posedge clk) begin : credit_counter
    if (reset)
      credits <= (nodelet_id[1:0] == 2'd0 || nodelet_id[1:0] == 2'd3) ? 4'd8 : 4'd6;
    else
      credits <= credits - 4'(send) + 4'(credit_q);
  end

  assign send = queue_count != 7'd0 && credits != 4'd0;
  assign queue_read_valid = send;

  always_ff @(posedge clk) begin : send_flit_counter
    if (reset)
      send_flit <= 3'd0;
    else if (send)
      send_flit <= (send_flit == 3'd4) ? 3'd0 : send_flit + 3'd1;
  end

  always_ff @(posedge clk) begin : send_stage
    if (reset) begin
      send_valid_q <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      send_valid_q <= send;
      egress_valid <= send_valid_q;
    end
  end

  always_ff @(posedge clk) begin : egress_data_stage
    send_head_q <= send_flit == 3'd0;
    egress_head <= send_head_q;
    egress_data <= queue_read_data;
  end

endmodule
