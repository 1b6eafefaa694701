module nodelet #(
  parameter int THREADS = 16
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [5:0]   nodelet_id,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [39:0]  mem_req_addr,
  output logic [63:0]  mem_req_data,
  output logic [7:0]   mem_req_mask,
  output logic [7:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [63:0]  mem_rsp_data,
  input  logic [7:0]   mem_rsp_tag,
  input  logic         mem_idle,
  output logic         egress_valid,
  output logic         egress_head,
  output logic [127:0] egress_data,
  input  logic         egress_credit,
  input  logic         ingress_valid,
  input  logic         ingress_head,
  input  logic [127:0] ingress_data,
  output logic         ingress_credit,
  input  logic         relay_outer_egress_valid,
  input  logic         relay_outer_egress_head,
  input  logic [127:0] relay_outer_egress_data,
  output logic         relay_outer_egress_credit,
  output logic         relay_inner_egress_valid,
  output logic         relay_inner_egress_head,
  output logic [127:0] relay_inner_egress_data,
  input  logic         relay_inner_egress_credit,
  input  logic         relay_inner_ingress_valid,
  input  logic         relay_inner_ingress_head,
  input  logic [127:0] relay_inner_ingress_data,
  output logic         relay_inner_ingress_credit,
  output logic         relay_outer_ingress_valid,
  output logic         relay_outer_ingress_head,
  output logic [127:0] relay_outer_ingress_data,
  input  logic         relay_outer_ingress_credit
);

  logic               core_clk;
  logic               reset;

  // configuration
  logic [5:0]         hash_key;
  logic [4:0]         hash_shift;
  logic [31:0]        code_base;
  logic               code_base_write;
  logic [31:0]        spill_base;
  logic [15:0]        spill_places;
  logic [THREADS-1:0] thread_enable;

  // thread table
  logic [THREADS-1:0] pending;
  logic               issue_hold;
  logic               d_valid;
  logic [4:0]         d_slot;
  logic               d_evict;
  logic [31:0]        d_pc;
  logic [31:0]        d_instr;
  logic               d_stale;
  logic               claim;
  logic [4:0]         claim_slot;
  logic               slot_available;
  logic               slot_available_q;
  logic               context_waiting;
  logic [THREADS-1:0] move_ready;
  logic [THREADS-1:0] pack_select;
  logic [31:0]        pack_pc;
  logic [31:0]        pack_instr;
  logic [15:0]        pack_thread_id;
  logic               pack_stale;
  logic [5:0]         pack_dest;
  logic               pack_free;
  logic [4:0]         pack_free_slot;

  // pipeline
  logic               read_valid;
  logic [4:0]         read_slot;
  logic [3:0]         read_rs1;
  logic [3:0]         read_rs2;
  logic [31:0]        rs1_value;
  logic [31:0]        rs2_value;
  logic               wb_valid;
  logic [4:0]         wb_slot;
  logic [3:0]         wb_reg;
  logic [31:0]        wb_data;
  logic [2:0]         writer_count;
  logic [2:0]         inflight_count;
  logic               x_valid;
  logic               e_valid;
  logic               cache_read;
  logic [31:0]        cache_pc;
  logic               cache_hit;
  logic [31:0]        cache_instr;
  logic               fill_pending;
  logic               fetch_used;
  logic               push_valid;
  logic               push_write;
  logic [31:0]        push_address;
  logic [31:0]        push_data;
  logic [2:0]         push_funct3;
  logic [4:0]         push_slot;
  logic [3:0]         push_rd;
  logic               f_valid;
  logic [4:0]         f_slot;
  logic               f_wait_data;
  logic               f_wait_fill;
  logic               f_move;
  logic               f_free;
  logic               f_fetch_write;
  logic [31:0]        f_pc;
  logic [31:0]        f_instr;
  logic               f_stale;
  logic [5:0]         f_dest;

  // register file
  logic [3:0]         pipe_use_a;
  logic [3:0]         pipe_use_b;
  logic [3:0]         pack_read_a;
  logic [3:0]         pack_read_b;
  logic [3:0][5:0]    pack_address_a;
  logic [3:0][5:0]    pack_address_b;
  logic [3:0][63:0]   read_data_a;
  logic [3:0][63:0]   read_data_b;
  logic               next_unpack_low;
  logic               next_unpack_high;
  logic               next_unpack_pair;
  logic               unpack_low;
  logic               unpack_high;
  logic               unpack_pair;
  logic [5:0]         unpack_word;
  logic [127:0]       unpack_data;
  logic               regfile_hold;
  logic               response_allow;

  // memory channel
  logic               memory_hold;
  logic [1:0]         load_count;
  logic               fill_request_valid;
  logic [39:0]        fill_request_address;
  logic [7:0]         fill_request_tag;
  logic               fill_request_accept;
  logic               fill_response_valid;
  logic               fill_response_generation;
  logic [1:0]         fill_response_word;
  logic [63:0]        response_data;
  logic               spill_request_valid;
  logic               spill_request_write;
  logic [39:0]        spill_request_address;
  logic [63:0]        spill_request_data;
  logic [7:0]         spill_request_tag;
  logic               spill_request_accept;
  logic               spill_response_valid;
  logic [3:0]         spill_response_word;
  logic               load_wake;
  logic [4:0]         load_wake_slot;
  logic               load_write;
  logic [3:0]         load_write_reg;
  logic [31:0]        load_write_data;
  logic               cache_hold;
  logic               fill_wake;
  logic               packer_hold;

  // queues
  logic               egress_write_valid;
  logic [127:0]       egress_write_data;
  logic               egress_read_valid;
  logic [127:0]       egress_read_data;
  logic [6:0]         egress_count;
  logic               ingress_write_valid;
  logic [127:0]       ingress_write_data;
  logic               unpack_read;
  logic               spill_read;
  logic [127:0]       ingress_read_data;
  logic [6:0]         ingress_count;
  logic               spill_out_busy;
  logic               spill_ready;
  logic               spill_start;
  logic               queue_busy;
  logic               row_body_write;
  logic               row_header_write;
  logic [4:0]         row_slot;
  logic [31:0]        row_pc;
  logic [31:0]        row_instr;
  logic [15:0]        row_thread_id;
  logic               row_stale;
  logic               recv_done;
  logic [4:0]         recv_done_slot;

  // clock root and reset
  clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk)
  );

  always_ff @(posedge core_clk) begin : reset_register
    reset <= !rst_n;
  end

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  nodelet_config #(.THREADS(THREADS)) u_config (
    .clk             (core_clk),
    .reset           (reset),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .hash_key        (hash_key),
    .hash_shift      (hash_shift),
    .code_base       (code_base),
    .code_base_write (code_base_write),
    .spill_base      (spill_base),
    .spill_places    (spill_places),
    .thread_enable   (thread_enable)
  );

  assign issue_hold = regfile_hold || memory_hold || cache_hold || packer_hold;

  thread_table #(.THREADS(THREADS)) u_thread_table (
    .clk              (core_clk),
    .reset            (reset),
    .thread_enable    (thread_enable),
    .code_base_write  (code_base_write),
    .pending          (pending),
    .issue_hold       (issue_hold),
    .d_valid          (d_valid),
    .d_slot           (d_slot),
    .d_evict          (d_evict),
    .d_pc             (d_pc),
    .d_instr          (d_instr),
    .d_stale          (d_stale),
    .f_valid          (f_valid),
    .f_slot           (f_slot),
    .f_wait_data      (f_wait_data),
    .f_wait_fill      (f_wait_fill),
    .f_move           (f_move),
    .f_free           (f_free),
    .f_fetch_write    (f_fetch_write),
    .f_pc             (f_pc),
    .f_instr          (f_instr),
    .f_stale          (f_stale),
    .f_dest           (f_dest),
    .load_wake        (load_wake),
    .load_wake_slot   (load_wake_slot),
    .fill_wake        (fill_wake),
    .claim            (claim),
    .claim_slot       (claim_slot),
    .slot_available   (slot_available),
    .slot_available_q (slot_available_q),
    .row_body_write   (row_body_write),
    .row_header_write (row_header_write),
    .row_slot         (row_slot),
    .row_pc           (row_pc),
    .row_instr        (row_instr),
    .row_thread_id    (row_thread_id),
    .row_stale        (row_stale),
    .recv_done        (recv_done),
    .recv_done_slot   (recv_done_slot),
    .context_waiting  (context_waiting),
    .move_ready       (move_ready),
    .pack_select      (pack_select),
    .pack_pc          (pack_pc),
    .pack_instr       (pack_instr),
    .pack_thread_id   (pack_thread_id),
    .pack_stale       (pack_stale),
    .pack_dest        (pack_dest),
    .pack_free        (pack_free),
    .pack_free_slot   (pack_free_slot)
  );

  pipeline u_pipeline (
    .clk             (core_clk),
    .reset           (reset),
    .nodelet_id      (nodelet_id),
    .hash_key        (hash_key),
    .hash_shift      (hash_shift),
    .code_base_write (code_base_write),
    .d_valid         (d_valid),
    .d_slot          (d_slot),
    .d_evict         (d_evict),
    .d_pc            (d_pc),
    .d_instr         (d_instr),
    .d_stale         (d_stale),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_rs1        (read_rs1),
    .read_rs2        (read_rs2),
    .rs1_value       (rs1_value),
    .rs2_value       (rs2_value),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_reg          (wb_reg),
    .wb_data         (wb_data),
    .writer_count    (writer_count),
    .inflight_count  (inflight_count),
    .x_valid         (x_valid),
    .e_valid         (e_valid),
    .cache_read      (cache_read),
    .cache_pc        (cache_pc),
    .cache_hit       (cache_hit),
    .cache_instr     (cache_instr),
    .fill_pending    (fill_pending),
    .fetch_used      (fetch_used),
    .push_valid      (push_valid),
    .push_write      (push_write),
    .push_address    (push_address),
    .push_data       (push_data),
    .push_funct3     (push_funct3),
    .push_slot       (push_slot),
    .push_rd         (push_rd),
    .f_valid         (f_valid),
    .f_slot          (f_slot),
    .f_wait_data     (f_wait_data),
    .f_wait_fill     (f_wait_fill),
    .f_move          (f_move),
    .f_free          (f_free),
    .f_fetch_write   (f_fetch_write),
    .f_pc            (f_pc),
    .f_instr         (f_instr),
    .f_stale         (f_stale),
    .f_dest          (f_dest)
  );

  regfile #(.THREADS(THREADS)) u_regfile (
    .clk            (core_clk),
    .reset          (reset),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_rs1       (read_rs1),
    .read_rs2       (read_rs2),
    .rs1_value      (rs1_value),
    .rs2_value      (rs2_value),
    .pipe_use_a     (pipe_use_a),
    .pipe_use_b     (pipe_use_b),
    .pack_read_a    (pack_read_a),
    .pack_read_b    (pack_read_b),
    .pack_address_a (pack_address_a),
    .pack_address_b (pack_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .next_unpack_low  (next_unpack_low),
    .next_unpack_high (next_unpack_high),
    .next_unpack_pair (next_unpack_pair),
    .unpack_low     (unpack_low),
    .unpack_high    (unpack_high),
    .unpack_pair    (unpack_pair),
    .unpack_word    (unpack_word),
    .unpack_data    (unpack_data),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_reg         (wb_reg),
    .wb_data        (wb_data),
    .load_valid     (load_write),
    .load_slot      (load_wake_slot),
    .load_reg       (load_write_reg),
    .load_data      (load_write_data),
    .pending        (pending),
    .writer_count   (writer_count),
    .load_count     (load_count),
    .issue_hold     (regfile_hold),
    .response_allow (response_allow)
  );

  icache u_icache (
    .clk                 (core_clk),
    .reset               (reset),
    .code_base           (code_base),
    .code_base_write     (code_base_write),
    .read_valid          (cache_read),
    .read_pc             (cache_pc),
    .hit                 (cache_hit),
    .instr               (cache_instr),
    .fill_pending        (fill_pending),
    .fetch_used          (fetch_used),
    .d_valid             (d_valid),
    .x_valid             (x_valid),
    .e_valid             (e_valid),
    .issue_hold          (cache_hold),
    .fill_wake           (fill_wake),
    .request_valid       (fill_request_valid),
    .request_address     (fill_request_address),
    .request_tag         (fill_request_tag),
    .request_accept      (fill_request_accept),
    .response_valid      (fill_response_valid),
    .response_generation (fill_response_generation),
    .response_word       (fill_response_word),
    .response_data       (response_data)
  );

  mem_port #(.THREADS(THREADS)) u_mem_port (
    .clk                      (core_clk),
    .reset                    (reset),
    .mem_req_valid            (mem_req_valid),
    .mem_req_ready            (mem_req_ready),
    .mem_req_write            (mem_req_write),
    .mem_req_addr             (mem_req_addr),
    .mem_req_data             (mem_req_data),
    .mem_req_mask             (mem_req_mask),
    .mem_req_tag              (mem_req_tag),
    .mem_rsp_valid            (mem_rsp_valid),
    .mem_rsp_ready            (mem_rsp_ready),
    .mem_rsp_data             (mem_rsp_data),
    .mem_rsp_tag              (mem_rsp_tag),
    .mem_idle                 (mem_idle),
    .push_valid               (push_valid),
    .push_write               (push_write),
    .push_address             (push_address),
    .push_data                (push_data),
    .push_funct3              (push_funct3),
    .push_slot                (push_slot),
    .push_rd                  (push_rd),
    .inflight_count           (inflight_count),
    .issue_hold               (memory_hold),
    .fill_valid               (fill_request_valid),
    .fill_address             (fill_request_address),
    .fill_tag                 (fill_request_tag),
    .fill_accept              (fill_request_accept),
    .spill_valid              (spill_request_valid),
    .spill_write              (spill_request_write),
    .spill_address            (spill_request_address),
    .spill_data               (spill_request_data),
    .spill_tag                (spill_request_tag),
    .spill_accept             (spill_request_accept),
    .response_allow           (response_allow),
    .load_count               (load_count),
    .fill_response_valid      (fill_response_valid),
    .fill_response_generation (fill_response_generation),
    .fill_response_word       (fill_response_word),
    .spill_response_valid     (spill_response_valid),
    .spill_response_word      (spill_response_word),
    .response_data            (response_data),
    .load_wake                (load_wake),
    .load_wake_slot           (load_wake_slot),
    .load_write               (load_write),
    .load_write_reg           (load_write_reg),
    .load_write_data          (load_write_data)
  );

  context_packer #(.THREADS(THREADS)) u_packer (
    .clk               (core_clk),
    .reset             (reset),
    .nodelet_id        (nodelet_id),
    .move_ready        (move_ready),
    .row_select        (pack_select),
    .row_pc            (pack_pc),
    .row_instr         (pack_instr),
    .row_thread_id     (pack_thread_id),
    .row_stale         (pack_stale),
    .row_dest          (pack_dest),
    .free_valid        (pack_free),
    .free_slot         (pack_free_slot),
    .pipe_use_a        (pipe_use_a),
    .pipe_use_b        (pipe_use_b),
    .read_a            (pack_read_a),
    .read_b            (pack_read_b),
    .address_a         (pack_address_a),
    .address_b         (pack_address_b),
    .data_a            (read_data_a),
    .data_b            (read_data_b),
    .issue_hold        (packer_hold),
    .queue_write_valid (egress_write_valid),
    .queue_write_data  (egress_write_data),
    .queue_count       (egress_count),
    .queue_read_valid  (egress_read_valid),
    .queue_read_data   (egress_read_data),
    .egress_valid      (egress_valid),
    .egress_head       (egress_head),
    .egress_data       (egress_data),
    .egress_credit     (egress_credit)
  );

  flit_queue u_egress_queue (
    .clk         (core_clk),
    .reset       (reset),
    .write_valid (egress_write_valid),
    .write_data  (egress_write_data),
    .read_valid  (egress_read_valid),
    .read_data   (egress_read_data),
    .count       (egress_count)
  );

  context_unpacker u_unpacker (
    .clk               (core_clk),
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

  flit_queue u_ingress_queue (
    .clk         (core_clk),
    .reset       (reset),
    .write_valid (ingress_write_valid),
    .write_data  (ingress_write_data),
    .read_valid  (unpack_read || spill_read),
    .read_data   (ingress_read_data),
    .count       (ingress_count)
  );

  ingress_spill u_spill (
    .clk              (core_clk),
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

  link_relay u_relay (
    .clk                  (core_clk),
    .reset                (reset),
    .outer_egress_valid   (relay_outer_egress_valid),
    .outer_egress_head    (relay_outer_egress_head),
    .outer_egress_data    (relay_outer_egress_data),
    .outer_egress_credit  (relay_outer_egress_credit),
    .inner_egress_valid   (relay_inner_egress_valid),
    .inner_egress_head    (relay_inner_egress_head),
    .inner_egress_data    (relay_inner_egress_data),
    .inner_egress_credit  (relay_inner_egress_credit),
    .inner_ingress_valid  (relay_inner_ingress_valid),
    .inner_ingress_head   (relay_inner_ingress_head),
    .inner_ingress_data   (relay_inner_ingress_data),
    .inner_ingress_credit (relay_inner_ingress_credit),
    .outer_ingress_valid  (relay_outer_ingress_valid),
    .outer_ingress_head   (relay_outer_ingress_head),
    .outer_ingress_data   (relay_outer_ingress_data),
    .outer_ingress_credit (relay_outer_ingress_credit)
  );

endmodule
