`timescale 1ns/1ps
module nodelet_reset_tb #(
  parameter int THREADS = 16
);

  localparam int INGRESS_DEPTH = 60;
  localparam int RESETS = 5;
  localparam logic [1:0] TYPE_CONTEXT = 2'b01;
  localparam logic [1:0] TYPE_CONFIG = 2'b10;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  wire  [7:0]    scan_out;
  logic          mem_req_valid;
  logic          mem_req_write;
  logic [39:0]   mem_req_addr;
  logic [63:0]   mem_req_data;
  logic [7:0]    mem_req_mask;
  logic [7:0]    mem_req_tag;
  logic          mem_rsp_ready;
  logic          egress_valid;
  logic          egress_head;
  logic [127:0]  egress_data;
  logic          egress_credit = 1'b0;
  logic          ingress_valid = 1'b0;
  logic          ingress_head = 1'b0;
  logic [127:0]  ingress_data = '0;
  logic          ingress_credit;
  logic          relay_stream = 1'b0;
  logic          relay_outer_egress_credit;
  logic          relay_inner_egress_valid;
  logic          relay_inner_egress_head;
  logic [127:0]  relay_inner_egress_data;
  logic          relay_inner_ingress_credit;
  logic          relay_outer_ingress_valid;
  logic          relay_outer_ingress_head;
  logic [127:0]  relay_outer_ingress_data;

  always #0.5555 clk = ~clk;

  nodelet #(.THREADS(THREADS)) dut (
    .clk                        (clk),
    .scan_clk                   (1'b0),
    .rst_n                      (rst_n),
    .test_mode                  (1'b0),
    .scan_en                    (1'b0),
    .scan_in                    (8'd0),
    .scan_out                   (scan_out),
    .nodelet_id                 ({4'd5, 2'd1}),
    .cfg_valid                  (1'b0),
    .cfg_addr                   (4'd0),
    .cfg_data                   (32'd0),
    .mem_req_valid              (mem_req_valid),
    .mem_req_ready              (1'b1),
    .mem_req_write              (mem_req_write),
    .mem_req_addr               (mem_req_addr),
    .mem_req_data               (mem_req_data),
    .mem_req_mask               (mem_req_mask),
    .mem_req_tag                (mem_req_tag),
    .mem_rsp_valid              (1'b0),
    .mem_rsp_ready              (mem_rsp_ready),
    .mem_rsp_data               (64'd0),
    .mem_rsp_tag                (8'd0),
    .mem_idle                   (1'b1),
    .egress_valid               (egress_valid),
    .egress_head                (egress_head),
    .egress_data                (egress_data),
    .egress_credit              (egress_credit),
    .ingress_valid              (ingress_valid),
    .ingress_head               (ingress_head),
    .ingress_data               (ingress_data),
    .ingress_credit             (ingress_credit),
    .relay_outer_egress_valid   (relay_stream),
    .relay_outer_egress_head    (1'b0),
    .relay_outer_egress_data    (128'd0),
    .relay_outer_egress_credit  (relay_outer_egress_credit),
    .relay_inner_egress_valid   (relay_inner_egress_valid),
    .relay_inner_egress_head    (relay_inner_egress_head),
    .relay_inner_egress_data    (relay_inner_egress_data),
    .relay_inner_egress_credit  (relay_stream),
    .relay_inner_ingress_valid  (relay_stream),
    .relay_inner_ingress_head   (1'b0),
    .relay_inner_ingress_data   (128'd0),
    .relay_inner_ingress_credit (relay_inner_ingress_credit),
    .relay_outer_ingress_valid  (relay_outer_ingress_valid),
    .relay_outer_ingress_head   (relay_outer_ingress_head),
    .relay_outer_ingress_data   (relay_outer_ingress_data),
    .relay_outer_ingress_credit (relay_stream)
  );

  // reset as the nodelet and the switch see it
  // reset_taken is the nodelet's reset register; reset_held marks the cycles after an edge that found it set, in
  // which every reset register holds its reset value; after_reset is the first cycle after those.
  logic   reset_taken = 1'b0;
  logic   reset_held = 1'b0;
  logic   after_reset = 1'b0;
  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_taken <= !rst_n;
    reset_held <= reset_taken;
    after_reset <= reset_held && !reset_taken;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 10)
      $display("NODELET RESET FAIL: THREADS=%0d cycle %0d: %s", THREADS, cycle, message);
  endtask

  // the switch's side of the ingress link: a credit counter loaded at reset with the queue's depth
  typedef enum logic [1:0] {QUIET, CUT, CONTEXTS, CONFIGS} phase_t;
  phase_t phase = QUIET;
  integer credits = INGRESS_DEPTH;
  integer flit_number = 0;
  integer context_flit_number = 0;
  integer context_flit_limit = 15;
  integer contexts_sent = 0;
  integer thread_number = 0;

  function automatic logic [127:0] context_flit(input integer number, input integer thread);
    logic [127:0] flit;
    flit = {4{32'(thread * 16 + number)}};
    if (number == 0) begin
      flit = '0;
      flit[127:126] = TYPE_CONTEXT;
      flit[120] = 1'b1;
      flit[93:88] = {4'd5, 2'd1};
      flit[85:80] = {4'd5, 2'd2};
      flit[79:64] = 16'(thread);
      flit[63:32] = 32'h0000_1000 + 32'(thread * 64);
    end
    return flit;
  endfunction

  always @(posedge clk) begin
    integer sent;
    sent = 0;
    if (reset_taken) begin
      ingress_valid <= 1'b0;
      credits <= INGRESS_DEPTH;
      flit_number <= 0;
      context_flit_number <= 0;
      contexts_sent <= 0;
    end else begin
      ingress_valid <= 1'b0;
      if (phase != QUIET && credits > 0 && !(phase == CONTEXTS && context_flit_number >= context_flit_limit)) begin
        sent = 1;
        ingress_valid <= 1'b1;
        case (phase)
          CUT: begin
            ingress_head <= 1'b0;
            ingress_data <= context_flit(flit_number % 4 + 1, 999);
            flit_number <= flit_number + 1;
          end
          CONTEXTS: begin
            ingress_head <= (context_flit_number % 5) == 0;
            ingress_data <= context_flit(context_flit_number % 5, thread_number);
            context_flit_number <= context_flit_number + 1;
            if (context_flit_number % 5 == 4) begin
              contexts_sent <= contexts_sent + 1;
              thread_number <= thread_number + 1;
            end
          end
          default: begin
            ingress_head <= 1'b1;
            ingress_data <= {TYPE_CONFIG, 30'd0, 8'(8'h51 + flit_number % 2), 24'd0, 64'(flit_number)};
            flit_number <= flit_number + 1;
          end
        endcase
      end
      credits <= credits - sent + (ingress_credit === 1'b1 ? 1 : 0);
      if (ingress_credit === 1'b1 && credits - sent >= INGRESS_DEPTH)
        fail($sformatf("an ingress credit beyond the queue's %0d places, owed from before reset", INGRESS_DEPTH));
    end
  end

  // the switch's input buffer behind egress, returning each credit two cycles later
  logic [1:0] egress_return = 2'b00;

  always @(posedge clk) begin
    if (reset_taken) begin
      egress_return <= 2'b00;
      egress_credit <= 1'b0;
    end else begin
      egress_return <= {egress_return[0], egress_valid === 1'b1};
      egress_credit <= egress_return[1];
    end
  end

  // control outputs
  // Icarus misjudges $isunknown of a concatenation, so the outputs are gathered into a vector first.
  logic [7:0] controls;
  integer     credit_resets = 0;

  assign controls = {ingress_credit, egress_valid, mem_req_valid, mem_rsp_ready, relay_outer_egress_credit,
                     relay_inner_egress_valid, relay_inner_ingress_credit, relay_outer_ingress_valid};

  always @(negedge clk) begin
    if (reset_held && controls !== 8'd0)
      fail($sformatf({"control outputs %b in reset (ingress_credit, egress_valid, mem_req_valid, mem_rsp_ready, ",
                      "relay_outer_egress_credit, relay_inner_egress_valid, relay_inner_ingress_credit, ",
                      "relay_outer_ingress_valid)"}, controls));
    else if (after_reset && ingress_credit !== 1'b0)
      fail($sformatf("ingress_credit %b in the first cycle after reset", ingress_credit));
    else if (cycle > 2 && $isunknown(controls))
      fail($sformatf("unknown control outputs %b", controls));
  end

  // a reset that finds a credit on the link, so that only the credit register's reset clears it
  always @(posedge clk) begin
    if (!reset_taken && !rst_n && ingress_credit === 1'b1)
      credit_resets <= credit_resets + 1;
  end

  task automatic run_phase(input phase_t next, input integer cycles);
    @(negedge clk);
    phase = next;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input integer cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    apply_reset(12);
    for (int round = 0; round < RESETS; round++) begin
      run_phase(CUT, 2);
      run_phase(CONTEXTS, 15);
      run_phase(QUIET, 40);
      if (credits != INGRESS_DEPTH)
        fail($sformatf("%0d ingress credits after %0d contexts were taken and the link went quiet, not %0d",
                       credits, contexts_sent, INGRESS_DEPTH));
      if (round == RESETS - 1) begin
        context_flit_limit = 5 * THREADS;
        run_phase(CONTEXTS, 12);
      end else begin
        run_phase(CONFIGS, 20 + round);
      end
      relay_stream = 1'b1;
      apply_reset(6 + round);
      relay_stream = 1'b0;
    end
    repeat (20) @(negedge clk);

    if (credit_resets < RESETS)
      fail($sformatf("only %0d of %0d resets found a credit on the link", credit_resets, RESETS));
    if (errors == 0)
      $display("NODELET RESET PASS: THREADS=%0d, %0d resets, %0d with a credit on the link", THREADS, RESETS + 1,
               credit_resets);
    $finish;
  end

  initial begin
    #5000;
    fail("watchdog");
    $finish;
  end

endmodule
