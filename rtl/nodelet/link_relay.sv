module link_relay (
  input  logic         clk,
  input  logic         reset,
  input  logic         outer_egress_valid,
  input  logic         outer_egress_head,
  input  logic [127:0] outer_egress_data,
  output logic         outer_egress_credit,
  output logic         inner_egress_valid,
  output logic         inner_egress_head,
  output logic [127:0] inner_egress_data,
  input  logic         inner_egress_credit,
  input  logic         inner_ingress_valid,
  input  logic         inner_ingress_head,
  input  logic [127:0] inner_ingress_data,
  output logic         inner_ingress_credit,
  output logic         outer_ingress_valid,
  output logic         outer_ingress_head,
  output logic [127:0] outer_ingress_data,
  input  logic         outer_ingress_credit
);

  // toward the switch
  always_ff @(posedge clk) begin : egress_valid_stage
    if (reset)
      inner_egress_valid <= 1'b0;
    else
      inner_egress_valid <= outer_egress_valid;
  end

  always_ff @(posedge clk) begin : egress_data_stage
    inner_egress_head <= outer_egress_head;
    inner_egress_data <= outer_egress_data;
  end

  always_ff @(posedge clk) begin : egress_credit_stage
    if (reset)
      outer_egress_credit <= 1'b0;
    else
      outer_egress_credit <= inner_egress_credit;
  end

  // toward the outer neighbour
  always_ff @(posedge clk) begin : ingress_valid_stage
    if (reset)
      outer_ingress_valid <= 1'b0;
    else
      outer_ingress_valid <= inner_ingress_valid;
  end

  always_ff @(posedge clk) begin : ingress_data_stage
    outer_ingress_head <= inner_ingress_head;
    outer_ingress_data <= inner_ingress_data;
  end

  always_ff @(posedge clk) begin : ingress_credit_stage
    if (reset)
      inner_ingress_credit <= 1'b0;
    else
      inner_ingress_credit <= outer_ingress_credit;
  end

endmodule
