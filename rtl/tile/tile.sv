module tile (
  input  logic          clk,
  input  logic          scan_clk_even,
  input  logic          scan_clk_odd,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    tile_id,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,
  input  logic          net_in_valid,
  input  logic          net_in_head,
  input  logic [127:0]  net_in_data,
  output logic          net_in_credit,
  input  logic          net_in_init,
  output logic          net_in_rx_init,
  output logic          net_out_valid,
  output logic          net_out_head,
  output logic [127:0]  net_out_data,
  input  logic          net_out_credit,
  output logic          net_out_init,
  input  logic          net_out_rx_init,
  output logic          mem0_req_valid,
  input  logic          mem0_req_ready,
  output logic          mem0_req_write,
  output logic [39:0]   mem0_req_addr,
  output logic [63:0]   mem0_req_data,
  output logic [7:0]    mem0_req_mask,
  output logic [7:0]    mem0_req_tag,
  input  logic          mem0_rsp_valid,
  output logic          mem0_rsp_ready,
  input  logic [63:0]   mem0_rsp_data,
  input  logic [7:0]    mem0_rsp_tag,
  input  logic          mem0_idle,
  output logic          mem1_req_valid,
  input  logic          mem1_req_ready,
  output logic          mem1_req_write,
  output logic [39:0]   mem1_req_addr,
  output logic [63:0]   mem1_req_data,
  output logic [7:0]    mem1_req_mask,
  output logic [7:0]    mem1_req_tag,
  input  logic          mem1_rsp_valid,
  output logic          mem1_rsp_ready,
  input  logic [63:0]   mem1_rsp_data,
  input  logic [7:0]    mem1_rsp_tag,
  input  logic          mem1_idle,
  output logic          mem2_req_valid,
  input  logic          mem2_req_ready,
  output logic          mem2_req_write,
  output logic [39:0]   mem2_req_addr,
  output logic [63:0]   mem2_req_data,
  output logic [7:0]    mem2_req_mask,
  output logic [7:0]    mem2_req_tag,
  input  logic          mem2_rsp_valid,
  output logic          mem2_rsp_ready,
  input  logic [63:0]   mem2_rsp_data,
  input  logic [7:0]    mem2_rsp_tag,
  input  logic          mem2_idle,
  output logic          mem3_req_valid,
  input  logic          mem3_req_ready,
  output logic          mem3_req_write,
  output logic [39:0]   mem3_req_addr,
  output logic [63:0]   mem3_req_data,
  output logic [7:0]    mem3_req_mask,
  output logic [7:0]    mem3_req_tag,
  input  logic          mem3_rsp_valid,
  output logic          mem3_rsp_ready,
  input  logic [63:0]   mem3_rsp_data,
  input  logic [7:0]    mem3_rsp_tag,
  input  logic          mem3_idle
);

  // clock and reset
  logic                core_clock;
  logic                reset_synchronized_n;
  logic                nodelet_reset_n;
  logic                core_reset;

  // switch links, by local number
  logic [3:0]          switch_egress_valid;
  logic [3:0]          switch_egress_head;
  logic [3:0][127:0]   switch_egress_data;
  logic [3:0]          switch_egress_credit;
  logic [3:0]          switch_ingress_valid;
  logic [3:0]          switch_ingress_head;
  logic [3:0][127:0]   switch_ingress_data;
  logic [3:0]          switch_ingress_credit;

  // u_nodelet0 link to the relay in u_nodelet1
  logic                west_egress_valid;
  logic                west_egress_head;
  logic [127:0]        west_egress_data;
  logic                west_egress_credit;
  logic                west_ingress_valid;
  logic                west_ingress_head;
  logic [127:0]        west_ingress_data;
  logic                west_ingress_credit;

  // u_nodelet3 link to the relay in u_nodelet2
  logic                east_egress_valid;
  logic                east_egress_head;
  logic [127:0]        east_egress_data;
  logic                east_egress_credit;
  logic                east_ingress_valid;
  logic                east_ingress_head;
  logic [127:0]        east_ingress_data;
  logic                east_ingress_credit;

  // unused relays of the end nodelets
  logic                west_open_outer_egress_credit;
  logic                west_open_inner_egress_valid;
  logic                west_open_inner_egress_head;
  logic [127:0]        west_open_inner_egress_data;
  logic                west_open_inner_ingress_credit;
  logic                west_open_outer_ingress_valid;
  logic                west_open_outer_ingress_head;
  logic [127:0]        west_open_outer_ingress_data;
  logic                east_open_outer_egress_credit;
  logic                east_open_inner_egress_valid;
  logic                east_open_inner_egress_head;
  logic [127:0]        east_open_inner_egress_data;
  logic                east_open_inner_ingress_credit;
  logic                east_open_outer_ingress_valid;
  logic                east_open_outer_ingress_head;
  logic [127:0]        east_open_outer_ingress_data;

  // configuration
  logic                config_valid;
  logic [127:0]        config_flit;
  logic [3:0]          cfg_valid;
  logic [3:0]          cfg_addr;
  logic [31:0]         cfg_data;

  // clock root of the top, which shifts on the even clock
  clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk_even),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  // the nodelets register nodelet_reset_n once, so the top takes it through one more register and both leave
  // reset on the same edge
  synchronizer u_reset_synchronizer (
    .clk      (core_clock),
    .async_in (rst_n),
    .sync_out (reset_synchronized_n)
  );

  always_ff @(posedge core_clock) begin
    nodelet_reset_n <= reset_synchronized_n;
    core_reset <= !nodelet_reset_n;
  end

  // top chains are stitched after synthesis
  assign scan_out[35:32] = 4'b0000;

  // west end, linked through the relay of u_nodelet1
  nodelet u_nodelet0 (
    .clk                        (clk),
    .scan_clk                   (scan_clk_even),
    .rst_n                      (nodelet_reset_n),
    .test_mode                  (test_mode),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[7:0]),
    .scan_out                   (scan_out[7:0]),
    .nodelet_id                 ({tile_id, 2'd0}),
    .cfg_valid                  (cfg_valid[0]),
    .cfg_addr                   (cfg_addr),
    .cfg_data                   (cfg_data),
    .mem_req_valid              (mem0_req_valid),
    .mem_req_ready              (mem0_req_ready),
    .mem_req_write              (mem0_req_write),
    .mem_req_addr               (mem0_req_addr),
    .mem_req_data               (mem0_req_data),
    .mem_req_mask               (mem0_req_mask),
    .mem_req_tag                (mem0_req_tag),
    .mem_rsp_valid              (mem0_rsp_valid),
    .mem_rsp_ready              (mem0_rsp_ready),
    .mem_rsp_data               (mem0_rsp_data),
    .mem_rsp_tag                (mem0_rsp_tag),
    .mem_idle                   (mem0_idle),
    .egress_valid               (west_egress_valid),
    .egress_head                (west_egress_head),
    .egress_data                (west_egress_data),
    .egress_credit              (west_egress_credit),
    .ingress_valid              (west_ingress_valid),
    .ingress_head               (west_ingress_head),
    .ingress_data               (west_ingress_data),
    .ingress_credit             (west_ingress_credit),
    .relay_outer_egress_valid   (1'b0),
    .relay_outer_egress_head    (1'b0),
    .relay_outer_egress_data    (128'd0),
    .relay_outer_egress_credit  (west_open_outer_egress_credit),
    .relay_inner_egress_valid   (west_open_inner_egress_valid),
    .relay_inner_egress_head    (west_open_inner_egress_head),
    .relay_inner_egress_data    (west_open_inner_egress_data),
    .relay_inner_egress_credit  (1'b0),
    .relay_inner_ingress_valid  (1'b0),
    .relay_inner_ingress_head   (1'b0),
    .relay_inner_ingress_data   (128'd0),
    .relay_inner_ingress_credit (west_open_inner_ingress_credit),
    .relay_outer_ingress_valid  (west_open_outer_ingress_valid),
    .relay_outer_ingress_head   (west_open_outer_ingress_head),
    .relay_outer_ingress_data   (west_open_outer_ingress_data),
    .relay_outer_ingress_credit (1'b0)
  );

  // carries the west end's link to the switch
  nodelet u_nodelet1 (
    .clk                        (clk),
    .scan_clk                   (scan_clk_odd),
    .rst_n                      (nodelet_reset_n),
    .test_mode                  (test_mode),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[15:8]),
    .scan_out                   (scan_out[15:8]),
    .nodelet_id                 ({tile_id, 2'd1}),
    .cfg_valid                  (cfg_valid[1]),
    .cfg_addr                   (cfg_addr),
    .cfg_data                   (cfg_data),
    .mem_req_valid              (mem1_req_valid),
    .mem_req_ready              (mem1_req_ready),
    .mem_req_write              (mem1_req_write),
    .mem_req_addr               (mem1_req_addr),
    .mem_req_data               (mem1_req_data),
    .mem_req_mask               (mem1_req_mask),
    .mem_req_tag                (mem1_req_tag),
    .mem_rsp_valid              (mem1_rsp_valid),
    .mem_rsp_ready              (mem1_rsp_ready),
    .mem_rsp_data               (mem1_rsp_data),
    .mem_rsp_tag                (mem1_rsp_tag),
    .mem_idle                   (mem1_idle),
    .egress_valid               (switch_egress_valid[1]),
    .egress_head                (switch_egress_head[1]),
    .egress_data                (switch_egress_data[1]),
    .egress_credit              (switch_egress_credit[1]),
    .ingress_valid              (switch_ingress_valid[1]),
    .ingress_head               (switch_ingress_head[1]),
    .ingress_data               (switch_ingress_data[1]),
    .ingress_credit             (switch_ingress_credit[1]),
    .relay_outer_egress_valid   (west_egress_valid),
    .relay_outer_egress_head    (west_egress_head),
    .relay_outer_egress_data    (west_egress_data),
    .relay_outer_egress_credit  (west_egress_credit),
    .relay_inner_egress_valid   (switch_egress_valid[0]),
    .relay_inner_egress_head    (switch_egress_head[0]),
    .relay_inner_egress_data    (switch_egress_data[0]),
    .relay_inner_egress_credit  (switch_egress_credit[0]),
    .relay_inner_ingress_valid  (switch_ingress_valid[0]),
    .relay_inner_ingress_head   (switch_ingress_head[0]),
    .relay_inner_ingress_data   (switch_ingress_data[0]),
    .relay_inner_ingress_credit (switch_ingress_credit[0]),
    .relay_outer_ingress_valid  (west_ingress_valid),
    .relay_outer_ingress_head   (west_ingress_head),
    .relay_outer_ingress_data   (west_ingress_data),
    .relay_outer_ingress_credit (west_ingress_credit)
  );

  // carries the east end's link to the switch
  nodelet u_nodelet2 (
    .clk                        (clk),
    .scan_clk                   (scan_clk_even),
    .rst_n                      (nodelet_reset_n),
    .test_mode                  (test_mode),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[23:16]),
    .scan_out                   (scan_out[23:16]),
    .nodelet_id                 ({tile_id, 2'd2}),
    .cfg_valid                  (cfg_valid[2]),
    .cfg_addr                   (cfg_addr),
    .cfg_data                   (cfg_data),
    .mem_req_valid              (mem2_req_valid),
    .mem_req_ready              (mem2_req_ready),
    .mem_req_write              (mem2_req_write),
    .mem_req_addr               (mem2_req_addr),
    .mem_req_data               (mem2_req_data),
    .mem_req_mask               (mem2_req_mask),
    .mem_req_tag                (mem2_req_tag),
    .mem_rsp_valid              (mem2_rsp_valid),
    .mem_rsp_ready              (mem2_rsp_ready),
    .mem_rsp_data               (mem2_rsp_data),
    .mem_rsp_tag                (mem2_rsp_tag),
    .mem_idle                   (mem2_idle),
    .egress_valid               (switch_egress_valid[2]),
    .egress_head                (switch_egress_head[2]),
    .egress_data                (switch_egress_data[2]),
    .egress_credit              (switch_egress_credit[2]),
    .ingress_valid              (switch_ingress_valid[2]),
    .ingress_head               (switch_ingress_head[2]),
    .ingress_data               (switch_ingress_data[2]),
    .ingress_credit             (switch_ingress_credit[2]),
    .relay_outer_egress_valid   (east_egress_valid),
    .relay_outer_egress_head    (east_egress_head),
    .relay_outer_egress_data    (east_egress_data),
    .relay_outer_egress_credit  (east_egress_credit),
    .relay_inner_egress_valid   (switch_egress_valid[3]),
    .relay_inner_egress_head    (switch_egress_head[3]),
    .relay_inner_egress_data    (switch_egress_data[3]),
    .relay_inner_egress_credit  (switch_egress_credit[3]),
    .relay_inner_ingress_valid  (switch_ingress_valid[3]),
    .relay_inner_ingress_head   (switch_ingress_head[3]),
    .relay_inner_ingress_data   (switch_ingress_data[3]),
    .relay_inner_ingress_credit (switch_ingress_credit[3]),
    .relay_outer_ingress_valid  (east_ingress_valid),
    .relay_outer_ingress_head   (east_ingress_head),
    .relay_outer_ingress_data   (east_ingress_data),
    .relay_outer_ingress_credit (east_ingress_credit)
  );

  // east end, linked through the relay of u_nodelet2
  nodelet u_nodelet3 (
    .clk                        (clk),
    .scan_clk                   (scan_clk_odd),
    .rst_n                      (nodelet_reset_n),
    .test_mode                  (test_mode),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in[31:24]),
    .scan_out                   (scan_out[31:24]),
    .nodelet_id                 ({tile_id, 2'd3}),
    .cfg_valid                  (cfg_valid[3]),
    .cfg_addr                   (cfg_addr),
    .cfg_data                   (cfg_data),
    .mem_req_valid              (mem3_req_valid),
    .mem_req_ready              (mem3_req_ready),
    .mem_req_write              (mem3_req_write),
    .mem_req_addr               (mem3_req_addr),
    .mem_req_data               (mem3_req_data),
    .mem_req_mask               (mem3_req_mask),
    .mem_req_tag                (mem3_req_tag),
    .mem_rsp_valid              (mem3_rsp_valid),
    .mem_rsp_ready              (mem3_rsp_ready),
    .mem_rsp_data               (mem3_rsp_data),
    .mem_rsp_tag                (mem3_rsp_tag),
    .mem_idle                   (mem3_idle),
    .egress_valid               (east_egress_valid),
    .egress_head                (east_egress_head),
    .egress_data                (east_egress_data),
    .egress_credit              (east_egress_credit),
    .ingress_valid              (east_ingress_valid),
    .ingress_head               (east_ingress_head),
    .ingress_data               (east_ingress_data),
    .ingress_credit             (east_ingress_credit),
    .relay_outer_egress_valid   (1'b0),
    .relay_outer_egress_head    (1'b0),
    .relay_outer_egress_data    (128'd0),
    .relay_outer_egress_credit  (east_open_outer_egress_credit),
    .relay_inner_egress_valid   (east_open_inner_egress_valid),
    .relay_inner_egress_head    (east_open_inner_egress_head),
    .relay_inner_egress_data    (east_open_inner_egress_data),
    .relay_inner_egress_credit  (1'b0),
    .relay_inner_ingress_valid  (1'b0),
    .relay_inner_ingress_head   (1'b0),
    .relay_inner_ingress_data   (128'd0),
    .relay_inner_ingress_credit (east_open_inner_ingress_credit),
    .relay_outer_ingress_valid  (east_open_outer_ingress_valid),
    .relay_outer_ingress_head   (east_open_outer_ingress_head),
    .relay_outer_ingress_data   (east_open_outer_ingress_data),
    .relay_outer_ingress_credit (1'b0)
  );

  context_switch u_context_switch (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .egress_valid    (switch_egress_valid),
    .egress_head     (switch_egress_head),
    .egress_data     (switch_egress_data),
    .egress_credit   (switch_egress_credit),
    .ingress_valid   (switch_ingress_valid),
    .ingress_head    (switch_ingress_head),
    .ingress_data    (switch_ingress_data),
    .ingress_credit  (switch_ingress_credit),
    .net_in_valid    (net_in_valid),
    .net_in_head     (net_in_head),
    .net_in_data     (net_in_data),
    .net_in_credit   (net_in_credit),
    .net_in_init     (net_in_init),
    .net_in_rx_init  (net_in_rx_init),
    .net_out_valid   (net_out_valid),
    .net_out_head    (net_out_head),
    .net_out_data    (net_out_data),
    .net_out_credit  (net_out_credit),
    .net_out_init    (net_out_init),
    .net_out_rx_init (net_out_rx_init),
    .config_valid    (config_valid),
    .config_flit     (config_flit)
  );

  config_decoder u_config_decoder (
    .clk        (core_clock),
    .reset      (core_reset),
    .tile_id    (tile_id),
    .flit_valid (config_valid),
    .flit       (config_flit),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

endmodule
