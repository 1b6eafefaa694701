`timescale 1ns/1ps
module xreset_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  wire  [35:0]   scan_out;
  logic          net_in_credit;
  logic          net_in_rx_init;
  logic          net_out_valid;
  logic          net_out_head;
  logic [127:0]  net_out_data;
  logic          net_out_init;
  logic [3:0]    req_valid;
  logic [3:0]    req_write;
  logic [3:0]    rsp_ready;
  logic [39:0]   req_addr [4];
  logic [63:0]   req_data [4];
  logic [7:0]    req_mask [4];
  logic [7:0]    req_tag [4];
  integer        cycle = 0;
  integer        unknown = 0;
  bit            no_reset;

  always #0.5555 clk = ~clk;

  tile dut (
    .clk             (clk),
    .scan_clk_even   (1'b0),
    .scan_clk_odd    (1'b0),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .tile_id         (4'd5),
    .scan_in         (36'd0),
    .scan_out        (scan_out),
    .net_in_valid    (1'b0),
    .net_in_head     (1'b0),
    .net_in_data     (128'd0),
    .net_in_credit   (net_in_credit),
    .net_in_init     (1'b0),
    .net_in_rx_init  (net_in_rx_init),
    .net_out_valid   (net_out_valid),
    .net_out_head    (net_out_head),
    .net_out_data    (net_out_data),
    .net_out_credit  (1'b0),
    .net_out_init    (net_out_init),
    .net_out_rx_init (1'b0),
    .mem0_req_valid  (req_valid[0]),
    .mem0_req_ready  (1'b1),
    .mem0_req_write  (req_write[0]),
    .mem0_req_addr   (req_addr[0]),
    .mem0_req_data   (req_data[0]),
    .mem0_req_mask   (req_mask[0]),
    .mem0_req_tag    (req_tag[0]),
    .mem0_rsp_valid  (1'b0),
    .mem0_rsp_ready  (rsp_ready[0]),
    .mem0_rsp_data   (64'd0),
    .mem0_rsp_tag    (8'd0),
    .mem0_idle       (1'b1),
    .mem1_req_valid  (req_valid[1]),
    .mem1_req_ready  (1'b1),
    .mem1_req_write  (req_write[1]),
    .mem1_req_addr   (req_addr[1]),
    .mem1_req_data   (req_data[1]),
    .mem1_req_mask   (req_mask[1]),
    .mem1_req_tag    (req_tag[1]),
    .mem1_rsp_valid  (1'b0),
    .mem1_rsp_ready  (rsp_ready[1]),
    .mem1_rsp_data   (64'd0),
    .mem1_rsp_tag    (8'd0),
    .mem1_idle       (1'b1),
    .mem2_req_valid  (req_valid[2]),
    .mem2_req_ready  (1'b1),
    .mem2_req_write  (req_write[2]),
    .mem2_req_addr   (req_addr[2]),
    .mem2_req_data   (req_data[2]),
    .mem2_req_mask   (req_mask[2]),
    .mem2_req_tag    (req_tag[2]),
    .mem2_rsp_valid  (1'b0),
    .mem2_rsp_ready  (rsp_ready[2]),
    .mem2_rsp_data   (64'd0),
    .mem2_rsp_tag    (8'd0),
    .mem2_idle       (1'b1),
    .mem3_req_valid  (req_valid[3]),
    .mem3_req_ready  (1'b1),
    .mem3_req_write  (req_write[3]),
    .mem3_req_addr   (req_addr[3]),
    .mem3_req_data   (req_data[3]),
    .mem3_req_mask   (req_mask[3]),
    .mem3_req_tag    (req_tag[3]),
    .mem3_rsp_valid  (1'b0),
    .mem3_rsp_ready  (rsp_ready[3]),
    .mem3_rsp_data   (64'd0),
    .mem3_rsp_tag    (8'd0),
    .mem3_idle       (1'b1)
  );

  // the control outputs: every valid, ready, credit, head and init
  // Icarus misjudges $isunknown of a concatenation, so the outputs are gathered into a vector first.
  function automatic bit control_known();
    logic [12:0] controls;
    controls = {net_in_credit, net_in_rx_init, net_out_valid, net_out_head, net_out_init, req_valid, rsp_ready};
    return !$isunknown(controls);
  endfunction

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset)
      rst_n = 1'b1;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (!control_known()) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("cycle %0d after reset: unknown control output net_in_credit=%b net_in_rx_init=%b net_out_valid=%b net_out_head=%b net_out_init=%b req_valid=%b rsp_ready=%b",
                   cycle, net_in_credit, net_in_rx_init, net_out_valid, net_out_head, net_out_init, req_valid,
                   rsp_ready);
      end
    end
    if (unknown == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
