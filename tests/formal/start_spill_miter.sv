// one context_unpacker; MUTANT picks the mutated copy
module unpacker_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ingress_valid,
  input  logic         ingress_head,
  input  logic [127:0] ingress_data,
  input  logic [127:0] queue_read_data,
  input  logic [6:0]   queue_count,
  input  logic         spill_pop,
  input  logic         spill_out_busy,
  input  logic         spill_ready,
  input  logic         spill_word_valid,
  input  logic [3:0]   spill_word,
  input  logic [63:0]  spill_word_data,
  input  logic         slot_available,
  input  logic [4:0]   claim_slot,
  output logic [368:0] observed,
  output logic [307:0] state,
  output logic         reading,
  output logic         s1_valid
);

  logic         ingress_credit;
  logic         queue_write_valid;
  logic [127:0] queue_write_data;
  logic         queue_read_valid;
  logic         spill_start;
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
  logic         queue_busy;

  if (MUTANT) begin : copy
    context_unpacker_mutant u_unpacker (.*);
  end else begin : copy
    context_unpacker u_unpacker (.*);
  end

  assign observed = {
    ingress_credit, queue_write_valid, queue_write_data, queue_read_valid, spill_start, claim, row_body_write,
    row_header_write, row_slot, row_pc, row_instr, row_thread_id, row_stale, recv_done, recv_done_slot,
    next_unpack_low, next_unpack_high, next_unpack_pair, unpack_low, unpack_high, unpack_pair, unpack_word,
    unpack_data, context_waiting, queue_busy
  };

  assign state = {
    copy.u_unpacker.in_valid, copy.u_unpacker.in_head, copy.u_unpacker.in_data, copy.u_unpacker.in_context,
    copy.u_unpacker.credits_owed, copy.u_unpacker.ingress_credit, copy.u_unpacker.reading,
    copy.u_unpacker.read_flit, copy.u_unpacker.read_slot, copy.u_unpacker.s1_valid, copy.u_unpacker.s1_flit,
    copy.u_unpacker.s1_slot, copy.u_unpacker.spill_mode, copy.u_unpacker.spill_slot,
    copy.u_unpacker.spill_words, copy.u_unpacker.w_valid, copy.u_unpacker.w_body, copy.u_unpacker.w_header,
    copy.u_unpacker.w_low, copy.u_unpacker.w_high, copy.u_unpacker.w_pair, copy.u_unpacker.w_word_bit,
    copy.u_unpacker.w_last, copy.u_unpacker.w_slot, copy.u_unpacker.w_data
  };

  assign reading = copy.u_unpacker.reading;
  assign s1_valid = copy.u_unpacker.s1_valid;

endmodule

module start_spill_miter (
  input logic         clk,
  input logic         reset,
  input logic         ingress_valid,
  input logic         ingress_head,
  input logic [127:0] ingress_data,
  input logic [127:0] queue_read_data,
  input logic [6:0]   queue_count,
  input logic         spill_pop,
  input logic         spill_out_busy,
  input logic         spill_ready,
  input logic         spill_word_valid,
  input logic [3:0]   spill_word,
  input logic [63:0]  spill_word_data,
  input logic         slot_available,
  input logic [4:0]   claim_slot
);

  logic [368:0] gold_observed, mutant_observed;
  logic [307:0] gold_state, mutant_state;
  logic         gold_reading, mutant_reading;
  logic         gold_s1_valid, mutant_s1_valid;

  unpacker_copy #(.MUTANT(1'b0)) gold (
    .*,
    .observed (gold_observed),
    .state    (gold_state),
    .reading  (gold_reading),
    .s1_valid (gold_s1_valid)
  );

  unpacker_copy #(.MUTANT(1'b1)) mutant (
    .*,
    .observed (mutant_observed),
    .state    (mutant_state),
    .reading  (mutant_reading),
    .s1_valid (mutant_s1_valid)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin : first_cycle
    first <= 1'b0;
  end

  // both copies power up alike, under any reset sequence, but not with reading high and s1_valid low: only a
  // power-up gives that state, never a reset or the all-zero start, and from it the copies differ; POWER_UP
  // checks that case with any start, a reset in the first cycle and outputs compared from the second
`ifdef POWER_UP
  always_comb begin : start
    if (first)
      assume (reset && gold_state == mutant_state);
  end

  always_comb begin : outputs
    if (!first)
      assert (gold_observed == mutant_observed);
  end
`else
  always_comb begin : start
    if (first)
      assume (gold_state == mutant_state && (!gold_reading || gold_s1_valid));
  end

  always_comb begin : outputs
    assert (gold_observed == mutant_observed);
  end

  // induction helpers
  always_comb begin : registers
    assert (gold_state == mutant_state);
    assert (!gold_reading || gold_s1_valid);
  end
`endif

endmodule
