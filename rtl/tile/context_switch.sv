module context_switch (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        tile_id,

  input  logic [3:0]        egress_valid,
  input  logic [3:0]        egress_head,
  input  logic [3:0][127:0] egress_data,
  output logic [3:0]        egress_credit,

  output logic [3:0]        ingress_valid,
  output logic [3:0]        ingress_head,
  output logic [3:0][127:0] ingress_data,
  input  logic [3:0]        ingress_credit,

  input  logic              net_in_valid,
  input  logic              net_in_head,
  input  logic [127:0]      net_in_data,
  output logic              net_in_credit,
  input  logic              net_in_init,
  output logic              net_in_rx_init,

  output logic              net_out_valid,
  output logic              net_out_head,
  output logic [127:0]      net_out_data,
  input  logic              net_out_credit,
  output logic              net_out_init,
  input  logic              net_out_rx_init,

  output logic              config_valid,
  output logic [127:0]      config_flit
);

  // inputs 0 to 3 are the nodelets and input 4 the network, and target 5 is the overflow queue
  localparam int NETWORK = 4;
  localparam int OVERFLOW = 5;
  localparam int INPUTS = 5;
  localparam int TARGETS = 6;
  localparam int NETWORK_DEPTH = 13;
  localparam int INGRESS_DEPTH = 60;

  // network link init
  logic [2:0]                  init_countdown;
  logic                        link_init;
  logic                        net_in_init_seen;
  logic                        net_out_rx_init_seen;
  logic                        net_out_credit_seen;
  logic                        receive_init;
  logic                        send_init;
  logic                        network_discard;
  logic                        network_dropping;
  logic                        network_silent;
  logic                        head_held;
  logic                        head_resend;
  logic                        head_resent;

  // input side
  logic [INPUTS-1:0]           arrival_valid;
  logic [INPUTS-1:0]           arrival_head;
  logic [INPUTS-1:0][127:0]    arrival_data;
  logic [INPUTS-1:0]           front_valid;
  logic [INPUTS-1:0]           front_head;
  logic [INPUTS-1:0][127:0]    front_data;
  logic [INPUTS-1:0]           consume;
  logic [3:0]                  network_count;
  logic [2:0]                  network_left;
  logic [2:0]                  network_keep;
  logic [INPUTS-1:0]           is_context;
  logic [INPUTS-1:0]           is_config;
  logic [INPUTS-1:0]           bound;
  logic [INPUTS-1:0]           bound_move;
  logic [INPUTS-1:0]           ready;
  logic [INPUTS-1:0]           drop;
  logic [INPUTS-1:0]           granted;
  logic [INPUTS-1:0][TARGETS-1:0] target;
  logic [INPUTS-1:0][1:0]      destination_nodelet;
  logic [INPUTS-1:0][TARGETS-1:0] owned_by;
  logic                        config_take;

  // target side
  logic [TARGETS-1:0][TARGETS-1:0] owner;
  logic [TARGETS-1:0][2:0]     flits_left;
  logic [TARGETS-1:0]          locked;
  logic [TARGETS-1:0]          accept;
  logic [TARGETS-1:0]          available;
  logic [TARGETS-1:0][INPUTS-1:0] request;
  logic [TARGETS-1:0][INPUTS-1:0] grant;
  logic [TARGETS-1:0]          new_grant;
  logic [TARGETS-1:0]          move;
  logic [TARGETS-1:0]          load;
  logic [TARGETS-1:0][127:0]   flit_next;
  logic [TARGETS-1:0]          head_next;

  // credits
  logic [3:0][5:0]             ingress_credits;
  logic [3:0]                  ingress_room;
  logic [5:0]                  network_credits;
  logic [3:0]                  credits_owed;
  logic                        credit_return;

  // overflow queue
  logic                        place_available;
  logic [3:0]                  overflow_pending;
  logic [3:0]                  drain_allowed;
  logic [3:0]                  drain_grant;
  logic [TARGETS-1:0]          drain_start;
  logic                        drain_valid;
  logic                        drain_head;
  logic [127:0]                drain_data;
  logic [1:0]                  overflow_destination;

  // outputs
  logic [INPUTS-1:0]           output_valid;
  logic [INPUTS-1:0]           output_head;
  logic [3:0][127:0]           output_data;
  logic [127:0]                network_data;
  logic                        network_data_clock;

  // link init, held for 4 cycles after reset
  // the network's init and credit wires are registered on entry, so that they reach the arbiters from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      init_countdown <= 3'd4;
      link_init <= 1'b1;
      net_in_init_seen <= 1'b0;
      net_out_rx_init_seen <= 1'b0;
      net_out_credit_seen <= 1'b0;
    end else begin
      if (init_countdown != '0) begin
        init_countdown <= init_countdown - 3'd1;
      end
      link_init <= (init_countdown > 3'd1);
      net_in_init_seen <= net_in_init;
      net_out_rx_init_seen <= net_out_rx_init;
      net_out_credit_seen <= net_out_credit;
    end
  end

  assign net_in_rx_init = link_init;
  assign net_out_init = link_init;
  assign receive_init = link_init || net_in_init_seen;
  assign send_init = link_init || net_out_rx_init_seen;

  // input buffers
  assign arrival_valid = {net_in_valid, egress_valid};
  assign arrival_head = {net_in_head, egress_head};
  assign arrival_data = {net_in_data, egress_data};

  for (genvar port = 0; port < 4; port++) begin : g_nodelet_buffer
    localparam int DEPTH = (port == 0 || port == 3) ? 8 : 6;
    logic [$clog2(DEPTH + 1)-1:0] count;

    input_buffer #(
      .DEPTH  (DEPTH),
      .BYPASS (1'b1)
    ) u_buffer (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .arrival_valid (arrival_valid[port]),
      .arrival_head  (arrival_head[port]),
      .arrival_data  (arrival_data[port]),
      .clear         (1'b0),
      .keep          (3'd0),
      .front_valid   (front_valid[port]),
      .front_head    (front_head[port]),
      .front_data    (front_data[port]),
      .consume       (consume[port]),
      .count         (count)
    );
  end

  // the network buffer forwards a context only when all five flits are in
  input_buffer #(
    .DEPTH  (NETWORK_DEPTH),
    .BYPASS (1'b0)
  ) u_network_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .arrival_valid (arrival_valid[NETWORK]),
    .arrival_head  (arrival_head[NETWORK]),
    .arrival_data  (arrival_data[NETWORK]),
    .clear         (receive_init),
    .keep          (network_keep),
    .front_valid   (front_valid[NETWORK]),
    .front_head    (front_head[NETWORK]),
    .front_data    (front_data[NETWORK]),
    .consume       (consume[NETWORK]),
    .count         (network_count)
  );

  // target locks
  for (genvar index = 0; index < TARGETS; index++) begin : g_lock
    assign locked[index] = (flits_left[index] != '0);
  end

  assign accept = {1'b1, !head_held && !head_resent && (network_dropping || (network_credits != '0)), 4'b1111};

  always_comb begin
    available[3:0] = ~locked[3:0];
    available[NETWORK] = !locked[NETWORK] && !send_init && (network_credits != '0);
    available[OVERFLOW] = !locked[OVERFLOW] && place_available;
  end

  for (genvar index = 0; index < 4; index++) begin : g_room
    assign ingress_room[index] = (ingress_credits[index] >= 6'd5);
  end

  // decode and route at the front of each input
  for (genvar port = 0; port < INPUTS; port++) begin : g_decode
    logic local_tile;
    logic divert;

    for (genvar index = 0; index < TARGETS; index++) begin : g_owned
      assign owned_by[port][index] = locked[index] && owner[index][port];
    end

    assign is_context[port] = front_head[port] && (front_data[port][127:126] == 2'b01);
    assign is_config[port] = front_head[port] && (front_data[port][127:126] == 2'b10);
    assign bound[port] = |owned_by[port];
    assign bound_move[port] = front_valid[port] && (|(owned_by[port] & accept));
    assign destination_nodelet[port] = front_data[port][89:88];
    assign local_tile = (front_data[port][93:90] == tile_id);
    assign divert = !ingress_room[destination_nodelet[port]] || overflow_pending[destination_nodelet[port]];
    assign target[port] = !local_tile ? 6'b010000 :
                          divert ? 6'b100000 :
                          {2'b00, 4'b0001 << destination_nodelet[port]};
  end

  assign ready[3:0] = front_valid[3:0] & ~bound[3:0] & is_context[3:0];
  assign ready[NETWORK] = front_valid[NETWORK] && !bound[NETWORK] && is_context[NETWORK] &&
                          (network_count >= 4'd5) && !receive_init;

  // only the network may carry configuration flits, and any other flit that opens no context is dropped
  assign drop[3:0] = front_valid[3:0] & ~bound[3:0] & ~is_context[3:0];
  assign drop[NETWORK] = front_valid[NETWORK] && !bound[NETWORK] && !is_context[NETWORK] &&
                         !is_config[NETWORK] && !receive_init;
  assign config_take = front_valid[NETWORK] && !bound[NETWORK] && is_config[NETWORK] && !receive_init;
  assign config_valid = config_take;
  assign config_flit = front_data[NETWORK];

  // arbitration
  for (genvar index = 0; index < TARGETS; index++) begin : g_arbiter
    for (genvar port = 0; port < INPUTS; port++) begin : g_request
      assign request[index][port] = ready[port] && target[port][index] && available[index];
    end

    round_robin_arbiter #(
      .WIDTH (INPUTS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request[index]),
      .grant   (grant[index])
    );

    assign new_grant[index] = |grant[index];
  end

  always_comb begin
    granted = '0;
    for (int index = 0; index < TARGETS; index++) begin
      granted = granted | grant[index];
    end
  end

  assign consume = granted | bound_move | drop | {config_take, 4'b0000};

  // flit selection for each target
  for (genvar index = 0; index < TARGETS; index++) begin : g_select
    logic [INPUTS-1:0] select;
    logic [127:0]      selected;

    assign select = grant[index] | (owner[index][INPUTS-1:0] & {INPUTS{locked[index]}});
    assign move[index] = locked[index] && accept[index] &&
                         ((|(owner[index][INPUTS-1:0] & front_valid)) || (owner[index][OVERFLOW] && drain_valid));
    assign load[index] = new_grant[index] || move[index];
    assign head_next[index] = new_grant[index] || (locked[index] && owner[index][OVERFLOW] && drain_head);

    always_comb begin
      selected = drain_data & {128{locked[index] && owner[index][OVERFLOW]}};
      for (int port = 0; port < INPUTS; port++) begin
        selected = selected | (front_data[port] & {128{select[port]}});
      end
    end

    assign flit_next[index] = selected;
  end

  // the overflow queue drains into an output that is free or ends its own drain this cycle
  for (genvar index = 0; index < 4; index++) begin : g_drain_allowed
    assign drain_allowed[index] = ingress_room[index] &&
                                  (!locked[index] || (owner[index][OVERFLOW] && (flits_left[index] == 3'd1)));
  end

  assign drain_start = {2'b00, drain_grant};

  always_ff @(posedge clk) begin
    if (reset) begin
      flits_left <= '0;
    end else begin
      for (int index = 0; index < TARGETS; index++) begin
        if (new_grant[index]) begin
          flits_left[index] <= 3'd4;
        end else if (drain_start[index]) begin
          flits_left[index] <= 3'd5;
        end else if (move[index]) begin
          flits_left[index] <= flits_left[index] - 3'd1;
        end
      end
    end
  end

  // an owner counts only while its target is locked
  always_ff @(posedge clk) begin
    for (int index = 0; index < TARGETS; index++) begin
      if (new_grant[index]) begin
        owner[index] <= {1'b0, grant[index]};
      end else if (drain_start[index]) begin
        owner[index] <= 6'b100000;
      end
    end
  end

  // a network context that has started to leave survives the link's init, and the rest of the buffer is discarded
  always_comb begin
    network_left = '0;
    for (int index = 0; index < TARGETS; index++) begin
      network_left = network_left | (flits_left[index] & {3{owned_by[NETWORK][index]}});
    end
  end

  assign network_keep = network_left - 3'(bound_move[NETWORK]);

  // overflow queue
  always_comb begin
    overflow_destination = '0;
    for (int port = 0; port < INPUTS; port++) begin
      overflow_destination = overflow_destination | (destination_nodelet[port] & {2{grant[OVERFLOW][port]}});
    end
  end

  overflow_queue u_overflow_queue (
    .clk               (clk),
    .reset             (reset),
    .write_start       (new_grant[OVERFLOW]),
    .write_destination (overflow_destination),
    .write_valid       (load[OVERFLOW]),
    .write_data        (flit_next[OVERFLOW]),
    .place_available   (place_available),
    .pending           (overflow_pending),
    .drain_allowed     (drain_allowed),
    .drain_grant       (drain_grant),
    .drain_valid       (drain_valid),
    .drain_head        (drain_head),
    .drain_data        (drain_data)
  );

  // a context cut by the network's init is drained from its input and dropped, even after the init has ended
  assign network_dropping = send_init || network_discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      network_discard <= 1'b0;
    end else begin
      network_discard <= network_dropping && locked[NETWORK] && !head_held &&
                         !(move[NETWORK] && (flits_left[NETWORK] == 3'd1));
    end
  end

  // A head flit that the raw init stops in its grant cycle has sent nothing, so its context is kept. The flit
  // waits in the network data register with the output locked and goes out once the link is up. Its credit is
  // taken on the next edge, and the rest of the context follows after that, to keep the init pin off the
  // credit adder and the grant paths.
  assign head_resend = head_held && !send_init && !net_out_rx_init && (network_credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_held <= 1'b0;
      head_resent <= 1'b0;
    end else begin
      head_held <= (new_grant[NETWORK] && net_out_rx_init) || (head_held && !head_resend);
      head_resent <= head_resend;
    end
  end

  // output registers
  // the raw init also stops a flit, since one sent in the init's first cycle would reach the receiver after it
  assign network_silent = network_dropping || net_out_rx_init;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
      output_head <= '0;
    end else begin
      output_valid[3:0] <= load[3:0];
      output_head[3:0] <= load[3:0] & head_next[3:0];
      output_valid[NETWORK] <= (load[NETWORK] && !network_silent) || head_resend;
      output_head[NETWORK] <= (load[NETWORK] && head_next[NETWORK] && !network_silent) || head_resend;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      output_data[index] <= flit_next[index];
    end
  end

  // held head flit
  clock_gate u_network_data_gate (
    .clk       (clk),
    .enable    (!head_held),
    .scan_en   (scan_en),
    .gated_clk (network_data_clock)
  );

  always_ff @(posedge network_data_clock) begin
    network_data <= flit_next[NETWORK];
  end

  assign ingress_valid = output_valid[3:0];
  assign ingress_head = output_head[3:0];
  assign ingress_data = output_data[3:0];
  assign net_out_valid = output_valid[NETWORK];
  assign net_out_head = output_head[NETWORK];
  assign net_out_data = network_data;

  // credits toward the ingress queues, taken for a whole context at its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_credits <= {4{6'(INGRESS_DEPTH)}};
    end else begin
      for (int index = 0; index < 4; index++) begin
        ingress_credits[index] <= ingress_credits[index]
                                  - ((new_grant[index] || drain_grant[index]) ? 6'd5 : 6'd0)
                                  + 6'(ingress_credit[index]);
      end
    end
  end

  // credits from the network receiver
  always_ff @(posedge clk) begin
    if (reset) begin
      network_credits <= '0;
    end else if (send_init) begin
      network_credits <= '0;
    end else begin
      network_credits <= network_credits + 6'(net_out_credit_seen) - 6'(head_resent)
                         - 6'(load[NETWORK] && !network_discard);
    end
  end

  // credits to the nodelets and to the network sender
  // the raw init also stops a credit, since one sent in the init's first cycle would reach the sender after it
  assign credit_return = (credits_owed != '0) && !net_in_init;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_credit <= '0;
      credits_owed <= 4'(NETWORK_DEPTH);
      net_in_credit <= 1'b0;
    end else begin
      egress_credit <= consume[3:0];
      if (receive_init) begin
        credits_owed <= 4'(NETWORK_DEPTH) - 4'(network_keep);
        net_in_credit <= 1'b0;
      end else begin
        credits_owed <= credits_owed + 4'(consume[NETWORK]) - 4'(credit_return);
        net_in_credit <= credit_return;
      end
    end
  end

endmodule
