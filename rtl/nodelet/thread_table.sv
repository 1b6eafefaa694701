module thread_table #(
  parameter int THREADS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [THREADS-1:0] thread_enable,
  input  logic               code_base_write,
  input  logic [THREADS-1:0] pending,
  input  logic               issue_hold,
  output logic               d_valid,
  output logic [4:0]         d_slot,
  output logic               d_evict,
  output logic [31:0]        d_pc,
  output logic [31:0]        d_instr,
  output logic               d_stale,
  input  logic               f_valid,
  input  logic [4:0]         f_slot,
  input  logic               f_wait_data,
  input  logic               f_wait_fill,
  input  logic               f_move,
  input  logic               f_free,
  input  logic               f_fetch_write,
  input  logic [31:0]        f_pc,
  input  logic [31:0]        f_instr,
  input  logic               f_stale,
  input  logic [5:0]         f_dest,
  input  logic               load_wake,
  input  logic [4:0]         load_wake_slot,
  input  logic               fill_wake,
  input  logic               claim,
  output logic [4:0]         claim_slot,
  output logic               slot_available,
  output logic               slot_available_q,
  input  logic               row_body_write,
  input  logic               row_header_write,
  input  logic [4:0]         row_slot,
  input  logic [31:0]        row_pc,
  input  logic [31:0]        row_instr,
  input  logic [15:0]        row_thread_id,
  input  logic               row_stale,
  input  logic               recv_done,
  input  logic [4:0]         recv_done_slot,
  input  logic               context_waiting,
  output logic [THREADS-1:0] move_ready,
  input  logic [THREADS-1:0] pack_select,
  output logic [31:0]        pack_pc,
  output logic [31:0]        pack_instr,
  output logic [15:0]        pack_thread_id,
  output logic               pack_stale,
  output logic [5:0]         pack_dest,
  input  logic               pack_free,
  input  logic [4:0]         pack_free_slot
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] READY = 3'd1;
  localparam logic [2:0] EXEC = 3'd2;
  localparam logic [2:0] WAIT_DATA = 3'd3;
  localparam logic [2:0] WAIT_FILL = 3'd4;
  localparam logic [2:0] MOVE = 3'd5;
  localparam logic [2:0] RECV = 3'd6;

  logic [2:0]         state [THREADS];
  logic [2:0]         state_next [THREADS];
  logic [31:0]        pc [THREADS];
  logic [31:0]        instr [THREADS];
  logic [15:0]        thread_id [THREADS];
  logic [5:0]         dest [THREADS];
  logic [THREADS-1:0] stale;

  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] free_enabled;
  logic [THREADS-1:0] rotate_mask;
  logic [THREADS-1:0] masked_grant;
  logic [THREADS-1:0] masked_below;
  logic               masked_any;
  logic [THREADS-1:0] plain_grant;
  logic [THREADS-1:0] plain_below;
  logic               plain_any;
  logic [THREADS-1:0] issue_grant;
  logic               issue;
  logic [4:0]         issue_slot;
  logic [THREADS-1:0] claim_grant;
  logic [THREADS-1:0] claim_below;
  logic [THREADS-1:0] d_select;
  logic [2:0]         f_state;
  logic [9:0]         stuck_cycles;
  logic               evict_request;

  // status decode
  always_comb begin : status_decode
    for (int i = 0; i < THREADS; i++) begin
      eligible[i] = state[i] == READY && !pending[i];
      free_enabled[i] = state[i] == FREE && thread_enable[i];
      move_ready[i] = state[i] == MOVE && !pending[i];
    end
  end

  // ready picker, round robin from the slot after the last pick
  priority_pick #(.WIDTH(THREADS)) u_masked_pick (
    .request (eligible & rotate_mask),
    .grant   (masked_grant),
    .below   (masked_below),
    .any     (masked_any)
  );

  priority_pick #(.WIDTH(THREADS)) u_plain_pick (
    .request (eligible),
    .grant   (plain_grant),
    .below   (plain_below),
    .any     (plain_any)
  );

  assign issue = plain_any && !issue_hold;
  assign issue_grant = masked_any ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin : rotate_mask_register
    if (reset)
      rotate_mask <= '0;
    else if (issue)
      rotate_mask <= masked_any ? masked_below : plain_below;
  end

  always_comb begin : issue_encode
    issue_slot = 5'd0;
    for (int i = 0; i < THREADS; i++) begin
      if (issue_grant[i])
        issue_slot = issue_slot | 5'(i);
    end
  end

  // D stage
  always_ff @(posedge clk) begin : d_control
    if (reset) begin
      d_valid <= 1'b0;
      d_evict <= 1'b0;
    end else begin
      d_valid <= issue;
      d_evict <= issue && evict_request;
    end
  end

  always_ff @(posedge clk) begin : d_selection
    d_slot <= issue_slot;
    d_select <= issue ? issue_grant : '0;
  end

  always_comb begin : d_row_read
    d_pc = 32'd0;
    d_instr = 32'd0;
    d_stale = 1'b0;
    for (int i = 0; i < THREADS; i++) begin
      if (d_select[i]) begin
        d_pc = d_pc | pc[i];
        d_instr = d_instr | instr[i];
        d_stale = d_stale | stale[i];
      end
    end
  end

  // free slot for an arrival
  priority_pick #(.WIDTH(THREADS)) u_free_pick (
    .request (free_enabled),
    .grant   (claim_grant),
    .below   (claim_below),
    .any     (slot_available)
  );

  always_comb begin : claim_encode
    claim_slot = 5'd0;
    for (int i = 0; i < THREADS; i++) begin
      if (claim_grant[i])
        claim_slot = claim_slot | 5'(i);
    end
  end

  always_ff @(posedge clk) begin : slot_available_register
    if (reset)
      slot_available_q <= 1'b0;
    else
      slot_available_q <= slot_available;
  end

  // eviction after 1024 cycles of a waiting context with no slot
  always_ff @(posedge clk) begin : stuck_counter
    if (reset || !context_waiting || slot_available_q || evict_request)
      stuck_cycles <= 10'd0;
    else
      stuck_cycles <= stuck_cycles + 10'd1;
  end

  always_ff @(posedge clk) begin : evict_register
    if (reset)
      evict_request <= 1'b0;
    else if (issue && evict_request)
      evict_request <= 1'b0;
    else if (context_waiting && !slot_available_q && stuck_cycles == 10'd1023)
      evict_request <= 1'b1;
  end

  // status update
  always_comb begin : f_outcome
    f_state = READY;
    if (f_free)
      f_state = FREE;
    else if (f_move)
      f_state = MOVE;
    else if (f_wait_data)
      f_state = WAIT_DATA;
    else if (f_wait_fill && !fill_wake)
      f_state = WAIT_FILL;
  end

  always_comb begin : status_next
    for (int i = 0; i < THREADS; i++) begin
      state_next[i] = state[i];
      if (f_valid && f_slot == 5'(i))
        state_next[i] = f_state;
      if (load_wake && load_wake_slot == 5'(i))
        state_next[i] = READY;
      if (fill_wake && state[i] == WAIT_FILL)
        state_next[i] = READY;
      if (claim && claim_grant[i])
        state_next[i] = RECV;
      if (recv_done && recv_done_slot == 5'(i))
        state_next[i] = READY;
      if (pack_free && pack_free_slot == 5'(i))
        state_next[i] = FREE;
      if (issue && issue_grant[i])
        state_next[i] = EXEC;
    end
  end

  always_ff @(posedge clk) begin : status_register
    for (int i = 0; i < THREADS; i++) begin
      if (reset)
        state[i] <= FREE;
      else
        state[i] <= state_next[i];
    end
  end

  // row fields
  always_ff @(posedge clk) begin : row_body
    for (int i = 0; i < THREADS; i++) begin
      if (f_valid && f_fetch_write && f_slot == 5'(i)) begin
        pc[i] <= f_pc;
        instr[i] <= f_instr;
      end else if (row_body_write && row_slot == 5'(i)) begin
        pc[i] <= row_pc;
        instr[i] <= row_instr;
      end
    end
  end

  always_ff @(posedge clk) begin : row_thread_id_field
    for (int i = 0; i < THREADS; i++) begin
      if (row_header_write && row_slot == 5'(i))
        thread_id[i] <= row_thread_id;
    end
  end

  always_ff @(posedge clk) begin : row_dest_field
    for (int i = 0; i < THREADS; i++) begin
      if (f_valid && f_move && f_slot == 5'(i))
        dest[i] <= f_dest;
    end
  end

  // a code base write overrides every other update of the stale bit
  always_ff @(posedge clk) begin : row_stale_field
    for (int i = 0; i < THREADS; i++) begin
      if (reset || code_base_write)
        stale[i] <= 1'b1;
      else if (f_valid && f_fetch_write && f_slot == 5'(i))
        stale[i] <= f_stale;
      else if (row_header_write && row_slot == 5'(i))
        stale[i] <= row_stale;
    end
  end

  // packer read port
  always_comb begin : pack_row_read
    pack_pc = 32'd0;
    pack_instr = 32'd0;
    pack_thread_id = 16'd0;
    pack_stale = 1'b0;
    pack_dest = 6'd0;
    for (int i = 0; i < THREADS; i++) begin
      if (pack_select[i]) begin
        pack_pc = pack_pc | pc[i];
        pack_instr = pack_instr | instr[i];
        pack_thread_id = pack_thread_id | thread_id[i];
        pack_stale = pack_stale | stale[i];
        pack_dest = pack_dest | dest[i];
      end
    end
  end

  always_ff @(posedge clk) begin : table_invariants
    for (int i = 0; i < THREADS; i++) begin
      if (!reset && f_valid && f_slot == 5'(i))
        assert (state[i] == EXEC);
      if (!reset && pack_free && pack_free_slot == 5'(i))
        assert (state[i] == MOVE);
      if (!reset && recv_done && recv_done_slot == 5'(i))
        assert (state[i] == RECV && !pending[i]);
      if (!reset && load_wake && load_wake_slot == 5'(i))
        assert (state[i] == WAIT_DATA);
    end
  end

endmodule
