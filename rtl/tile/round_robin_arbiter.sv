module round_robin_arbiter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // lowest requester at or above the mask wins, else the lowest overall
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // the winner drops to the lowest priority
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
