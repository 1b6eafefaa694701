// unpacker, ingress queue and spill, wired as in the nodelet; MUTANT picks the mutated queue
module ingress_path #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ingress_valid,
  input  logic         ingress_head,
  input  logic [127:0] ingress_data,
  input  logic         slot_available,
  input  logic [4:0]   claim_slot,
  input  logic         spill_response_valid,
  input  logic [3:0]   spill_response_word,
  input  logic [63:0]  response_data,
  input  logic [31:0]  spill_base,
  input  logic [15:0]  spill_places,
  input  logic         slot_available_q,
  input  logic         spill_request_accept,
  output logic [492:0] observed,
  output logic [675:0] state,
  output logic [127:0] memory_word,
  output logic [63:0]  read_high,
  output logic         sampling
);

  logic         ingress_credit;
  logic         ingress_write_valid;
  logic [127:0] ingress_write_data;
  logic         unpack_read;
  logic         spill_read;
  logic [127:0] ingress_read_data;
  logic [6:0]   ingress_count;
  logic         spill_out_busy;
  logic         spill_ready;
  logic         spill_start;
  logic         queue_busy;
  logic         claim;
  logic         row_body_write;
  logic         row_header_write;
  logic [4:0]   row_slot;
  logic [31:0]  row_pc;
  logic [31:0]  row_instr;
  logic [15:0]  row_thread_id;
  logic         row_stale;
  logic         recv_done;
  logic [4:0]   recv_done_slot;
  logic         next_unpack_low;
  logic         next_unpack_high;
  logic         next_unpack_pair;
  logic         unpack_low;
  logic         unpack_high;
  logic         unpack_pair;
  logic [5:0]   unpack_word;
  logic [127:0] unpack_data;
  logic         context_waiting;
  logic         spill_request_valid;
  logic         spill_request_write;
  logic [39:0]  spill_request_address;
  logic [63:0]  spill_request_data;
  logic [7:0]   spill_request_tag;

  context_unpacker u_unpacker (
    .clk               (clk),
    .reset             (reset),
    .ingress_valid     (ingress_valid),
    .ingress_head      (ingress_head),
    .ingress_data      (ingress_data),
    .ingress_credit    (ingress_credit),
    .queue_write_valid (ingress_write_valid),
    .queue_write_data  (ingress_write_data),
    .queue_read_valid  (unpack_read),
    .queue_read_data   (ingress_read_data),
    .queue_count       (ingress_count),
    .spill_pop         (spill_read),
    .spill_out_busy    (spill_out_busy),
    .spill_ready       (spill_ready),
    .spill_start       (spill_start),
    .spill_word_valid  (spill_response_valid),
    .spill_word        (spill_response_word),
    .spill_word_data   (response_data),
    .slot_available    (slot_available),
    .claim             (claim),
    .claim_slot        (claim_slot),
    .row_body_write    (row_body_write),
    .row_header_write  (row_header_write),
    .row_slot          (row_slot),
    .row_pc            (row_pc),
    .row_instr         (row_instr),
    .row_thread_id     (row_thread_id),
    .row_stale         (row_stale),
    .recv_done         (recv_done),
    .recv_done_slot    (recv_done_slot),
    .next_unpack_low   (next_unpack_low),
    .next_unpack_high  (next_unpack_high),
    .next_unpack_pair  (next_unpack_pair),
    .unpack_low        (unpack_low),
    .unpack_high       (unpack_high),
    .unpack_pair       (unpack_pair),
    .unpack_word       (unpack_word),
    .unpack_data       (unpack_data),
    .context_waiting   (context_waiting),
    .queue_busy        (queue_busy)
  );

  if (MUTANT) begin : queue
    flit_queue_mutant u_ingress_queue (
      .clk         (clk),
      .reset       (reset),
      .write_valid (ingress_write_valid),
      .write_data  (ingress_write_data),
      .read_valid  (unpack_read || spill_read),
      .read_data   (ingress_read_data),
      .count       (ingress_count)
    );
  end else begin : queue
    flit_queue u_ingress_queue (
      .clk         (clk),
      .reset       (reset),
      .write_valid (ingress_write_valid),
      .write_data  (ingress_write_data),
      .read_valid  (unpack_read || spill_read),
      .read_data   (ingress_read_data),
      .count       (ingress_count)
    );
  end

  ingress_spill u_spill (
    .clk              (clk),
    .reset            (reset),
    .spill_base       (spill_base),
    .spill_places     (spill_places),
    .queue_count      (ingress_count),
    .slot_available_q (slot_available_q),
    .queue_busy       (queue_busy),
    .queue_read       (spill_read),
    .queue_read_data  (ingress_read_data),
    .out_busy         (spill_out_busy),
    .spill_ready      (spill_ready),
    .spill_start      (spill_start),
    .request_valid    (spill_request_valid),
    .request_write    (spill_request_write),
    .request_address  (spill_request_address),
    .request_data     (spill_request_data),
    .request_tag      (spill_request_tag),
    .request_accept   (spill_request_accept)
  );

  // every output of the three, the queue's read data aside
  assign observed = {
    ingress_credit, ingress_write_valid, ingress_write_data, unpack_read, ingress_count, spill_start, claim,
    row_body_write, row_header_write, row_slot, row_pc, row_instr, row_thread_id, row_stale, recv_done,
    recv_done_slot, next_unpack_low, next_unpack_high, next_unpack_pair, unpack_low, unpack_high, unpack_pair,
    unpack_word, unpack_data, context_waiting, queue_busy,
    spill_read, spill_out_busy, spill_ready, spill_request_valid, spill_request_write, spill_request_address,
    spill_request_data, spill_request_tag
  };

  // every register, the high read register aside
  assign state = {
    u_unpacker.in_valid, u_unpacker.in_head, u_unpacker.in_data, u_unpacker.in_context,
    u_unpacker.credits_owed, u_unpacker.ingress_credit, u_unpacker.reading, u_unpacker.read_flit,
    u_unpacker.read_slot, u_unpacker.s1_valid, u_unpacker.s1_flit, u_unpacker.s1_slot, u_unpacker.spill_mode,
    u_unpacker.spill_slot, u_unpacker.spill_words, u_unpacker.w_valid, u_unpacker.w_body, u_unpacker.w_header,
    u_unpacker.w_low, u_unpacker.w_high, u_unpacker.w_pair, u_unpacker.w_word_bit, u_unpacker.w_last,
    u_unpacker.w_slot, u_unpacker.w_data,
    u_spill.out_state, u_spill.out_word, u_spill.out_flit, u_spill.out_base, u_spill.in_busy, u_spill.in_word,
    u_spill.in_base, u_spill.tail, u_spill.head, u_spill.used, u_spill.stored,
    queue.u_ingress_queue.write_pointer, queue.u_ingress_queue.read_pointer, queue.u_ingress_queue.count,
    queue.u_ingress_queue.u_low.u_macro.rdata_out
  };

  assign memory_word = {queue.u_ingress_queue.u_high.u_macro.word, queue.u_ingress_queue.u_low.u_macro.word};
  assign read_high = queue.u_ingress_queue.u_high.u_macro.rdata_out;

  // the two places that load the queue's read data on the coming edge
  assign sampling = u_unpacker.s1_valid || u_spill.out_state == u_spill.OUT_CAPTURE;

endmodule

module ingress_read_miter (
  input logic         clk,
  input logic         reset,
  input logic         ingress_valid,
  input logic         ingress_head,
  input logic [127:0] ingress_data,
  input logic         slot_available,
  input logic [4:0]   claim_slot,
  input logic         spill_response_valid,
  input logic [3:0]   spill_response_word,
  input logic [63:0]  response_data,
  input logic [31:0]  spill_base,
  input logic [15:0]  spill_places,
  input logic         slot_available_q,
  input logic         spill_request_accept
);

  logic [492:0] gold_observed, mutant_observed;
  logic [675:0] gold_state, mutant_state;
  logic [127:0] gold_memory_word, mutant_memory_word;
  logic [63:0]  gold_read_high, mutant_read_high;
  logic         gold_sampling, mutant_sampling;

  ingress_path #(.MUTANT(1'b0)) gold (
    .*,
    .observed    (gold_observed),
    .state       (gold_state),
    .memory_word (gold_memory_word),
    .read_high   (gold_read_high),
    .sampling    (gold_sampling)
  );

  ingress_path #(.MUTANT(1'b1)) mutant (
    .*,
    .observed    (mutant_observed),
    .state       (mutant_state),
    .memory_word (mutant_memory_word),
    .read_high   (mutant_read_high),
    .sampling    (mutant_sampling)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin : first_cycle
    first <= 1'b0;
  end

  // same power-up state in both copies, any reset sequence
  always_comb begin : start
    if (first)
      assume (gold_state == mutant_state && gold_read_high == mutant_read_high);
  end

  // both copies read the one word at their read pointer; until the copies first differ, their writes and read
  // pointers agree, so a real memory would hand both the same word, and a first difference under the real
  // memory is one under this shared free word too
  always_comb begin : shared_memory
    assume (gold_memory_word == mutant_memory_word);
  end

  always_comb begin : outputs
    assert (gold_observed == mutant_observed);
  end

  // the mutated register does differ, so the proof is not empty
  always_comb begin : mutated
    cover (gold_read_high != mutant_read_high);
  end

  // induction helpers
  always_comb begin : registers
    assert (gold_state == mutant_state);
    if (gold_sampling)
      assert (gold_read_high == mutant_read_high);
  end

endmodule
