`timescale 1ns/1ps

module hop_tb;

  localparam logic [3:0] TILE = 4'd9;
  localparam int LIMIT_EDGES = 8;
  localparam int PLAN_END_TO_END = 7;
  localparam int PLAN_INNER = 5;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   edge_index = 0;
  int   errors = 0;

  always #0.5555 clk = !clk;

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  // switch ports
  logic [3:0]        egress_valid;
  logic [3:0]        egress_head;
  logic [3:0][127:0] egress_data;
  logic [3:0]        egress_credit;
  logic [3:0]        ingress_valid;
  logic [3:0]        ingress_head;
  logic [3:0][127:0] ingress_data;
  logic [3:0]        ingress_credit;
  logic              net_in_credit;
  logic              net_in_rx_init;
  logic              net_out_valid;
  logic              net_out_head;
  logic [127:0]      net_out_data;
  logic              net_out_init;
  logic              config_valid;
  logic [127:0]      config_flit;

  context_switch dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .tile_id         (TILE),
    .egress_valid    (egress_valid),
    .egress_head     (egress_head),
    .egress_data     (egress_data),
    .egress_credit   (egress_credit),
    .ingress_valid   (ingress_valid),
    .ingress_head    (ingress_head),
    .ingress_data    (ingress_data),
    .ingress_credit  (ingress_credit),
    .net_in_valid    (1'b0),
    .net_in_head     (1'b0),
    .net_in_data     ('0),
    .net_in_credit   (net_in_credit),
    .net_in_init     (1'b0),
    .net_in_rx_init  (net_in_rx_init),
    .net_out_valid   (net_out_valid),
    .net_out_head    (net_out_head),
    .net_out_data    (net_out_data),
    .net_out_credit  (1'b0),
    .net_out_init    (net_out_init),
    .net_out_rx_init (1'b0),
    .config_valid    (config_valid),
    .config_flit     (config_flit)
  );

  // The nodelet's stages on the path are modelled as one register each, as its ports define them: the egress queue
  // read, the egress register, the neighbour's link relay for u_nodelet0 and u_nodelet3, the ingress register and the
  // ingress queue write. A hop counts the edges from the read of flit 0 to its write, both included.

  // sender
  logic [3:0]        send_request;
  logic [3:0][5:0]   send_destination;
  logic [3:0][2:0]   send_index;
  logic [3:0][4:0]   send_credits;
  logic [3:0]        read_valid;
  logic [3:0]        read_head;
  logic [3:0][127:0] read_data;
  logic [3:0]        egress_register_valid;
  logic [3:0]        egress_register_head;
  logic [3:0][127:0] egress_register_data;
  logic [3:0]        sender_credit;
  logic [3:0]        sending;
  int                read_edge [4];

  // receiver model
  logic [3:0]        ingress_register_valid;
  logic [3:0]        ingress_register_head;
  logic [3:0][127:0] ingress_register_data;
  logic [3:0]        receiver_credit;
  int                write_edge [4];
  int                flits_written [4];
  int                write_source [4];

  // relays in u_nodelet1 (for port 0) and u_nodelet2 (for port 3)
  logic [3:0]        relay_egress_valid;
  logic [3:0]        relay_egress_head;
  logic [3:0][127:0] relay_egress_data;
  logic [3:0]        relay_egress_credit;
  logic [3:0]        relay_ingress_valid;
  logic [3:0]        relay_ingress_head;
  logic [3:0][127:0] relay_ingress_data;
  logic [3:0]        relay_ingress_credit;

  function automatic logic [127:0] flit_of(input int source, input logic [5:0] destination, input int index);
    logic [127:0] flit;
    flit = {32'(source), 32'(index), 32'hc0de0000 + 32'(index), 32'(destination)};
    if (index == 0) begin
      flit[127:120] = 8'b0100_0000;
      flit[95:88] = {2'b00, destination};
      flit[87:80] = 8'(source);
    end
    return flit;
  endfunction

  for (genvar port = 0; port < 4; port++) begin : g_port
    localparam bit RELAYED = (port == 0) || (port == 3);
    logic [127:0] expected;

    always @(posedge clk) begin
      if (reset) begin
        send_index[port] <= '0;
        send_credits[port] <= RELAYED ? 5'd8 : 5'd6;
        read_valid[port] <= 1'b0;
        egress_register_valid[port] <= 1'b0;
        relay_egress_valid[port] <= 1'b0;
        relay_egress_credit[port] <= 1'b0;
        relay_ingress_valid[port] <= 1'b0;
        relay_ingress_credit[port] <= 1'b0;
        ingress_register_valid[port] <= 1'b0;
        receiver_credit[port] <= 1'b0;
      end else begin
        // egress queue read and egress register
        read_valid[port] <= 1'b0;
        if (sending[port]) begin
          read_valid[port] <= 1'b1;
          read_head[port] <= (send_index[port] == 0);
          read_data[port] <= flit_of(port, send_destination[port], send_index[port]);
          send_index[port] <= (send_index[port] == 4) ? 3'd0 : send_index[port] + 3'd1;
          if (send_index[port] == 0) begin
            read_edge[port] <= edge_index;
          end
        end
        send_credits[port] <= send_credits[port] - 5'(sending[port]) + 5'(sender_credit[port]);
        egress_register_valid[port] <= read_valid[port];
        egress_register_head[port] <= read_head[port];
        egress_register_data[port] <= read_data[port];

        // relays
        relay_egress_valid[port] <= egress_register_valid[port];
        relay_egress_head[port] <= egress_register_head[port];
        relay_egress_data[port] <= egress_register_data[port];
        relay_egress_credit[port] <= egress_credit[port];
        relay_ingress_valid[port] <= ingress_valid[port];
        relay_ingress_head[port] <= ingress_head[port];
        relay_ingress_data[port] <= ingress_data[port];
        relay_ingress_credit[port] <= receiver_credit[port];

        // ingress register and ingress queue write, which frees its place at once
        ingress_register_valid[port] <= RELAYED ? relay_ingress_valid[port] : ingress_valid[port];
        ingress_register_head[port] <= RELAYED ? relay_ingress_head[port] : ingress_head[port];
        ingress_register_data[port] <= RELAYED ? relay_ingress_data[port] : ingress_data[port];
        receiver_credit[port] <= ingress_register_valid[port];
        if (ingress_register_valid[port]) begin
          if (ingress_register_head[port] != (flits_written[port] % 5 == 0)) begin
            $display("ERROR nodelet %0d: head bit %0d on flit %0d", port, ingress_register_head[port],
                     flits_written[port]);
            errors++;
          end
          if (ingress_register_head[port]) begin
            write_edge[port] = edge_index;
            write_source[port] = int'(ingress_register_data[port][87:80]);
          end
          expected = flit_of(write_source[port], {TILE, 2'(port)}, flits_written[port] % 5);
          if (ingress_register_data[port] != expected) begin
            $display("ERROR nodelet %0d: flit %0d corrupted", port, flits_written[port]);
            errors++;
          end
          flits_written[port]++;
        end
      end
    end

    assign sending[port] = (send_request[port] || send_index[port] != 0) && send_credits[port] != 0;
    assign sender_credit[port] = RELAYED ? relay_egress_credit[port] : egress_credit[port];
    assign egress_valid[port] = RELAYED ? relay_egress_valid[port] : egress_register_valid[port];
    assign egress_head[port] = RELAYED ? relay_egress_head[port] : egress_register_head[port];
    assign egress_data[port] = RELAYED ? relay_egress_data[port] : egress_register_data[port];
    assign ingress_credit[port] = RELAYED ? relay_ingress_credit[port] : receiver_credit[port];
  end

  // one context from source to destination, alone in the switch
  task automatic measure(input int source, input int destination, output int edges);
    int written_before;
    written_before = flits_written[destination];
    @(negedge clk);
    send_request[source] = 1'b1;
    send_destination[source] = {TILE, 2'(destination)};
    @(negedge clk);
    send_request[source] = 1'b0;
    repeat (40) @(negedge clk);
    if (flits_written[destination] != written_before + 5) begin
      $display("ERROR %0d to %0d: %0d flits arrived, not 5", source, destination,
               flits_written[destination] - written_before);
      errors++;
    end
    edges = write_edge[destination] - read_edge[source] + 1;
  endtask

  int end_to_end;
  int inner;
  int reverse;

  initial begin
    send_request = '0;
    send_destination = '0;
    for (int port = 0; port < 4; port++) begin
      flits_written[port] = 0;
      write_edge[port] = 0;
      read_edge[port] = 0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;

    measure(0, 3, end_to_end);
    measure(1, 2, inner);
    measure(3, 0, reverse);

    $display("FIGURE hop_edges_end_to_end %0d", end_to_end);
    $display("FIGURE hop_edges_inner %0d", inner);
    $display("FIGURE hop_edges_end_to_end_reverse %0d", reverse);

    // the specification's limit, and the path's own count, to which no register may be added
    if (end_to_end > LIMIT_EDGES || reverse > LIMIT_EDGES || inner > LIMIT_EDGES) begin
      $display("ERROR hop over the limit of %0d edges", LIMIT_EDGES);
      errors++;
    end
    if (end_to_end > PLAN_END_TO_END || reverse > PLAN_END_TO_END || inner > PLAN_INNER) begin
      $display("ERROR hop over the planned %0d edges end to end or %0d inner", PLAN_END_TO_END, PLAN_INNER);
      errors++;
    end
    if (errors == 0) begin
      $display("HOP PASS");
    end else begin
      $display("HOP FAIL");
    end
    $finish;
  end

  initial begin
    #2000;
    $display("ERROR watchdog");
    $display("HOP FAIL");
    $finish;
  end

endmodule
