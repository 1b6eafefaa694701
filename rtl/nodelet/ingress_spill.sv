module ingress_spill (
  input  logic         clk,
  input  logic         reset,
  input  logic [31:0]  spill_base,
  input  logic [15:0]  spill_places,
  input  logic [6:0]   queue_count,
  input  logic         slot_available_q,
  input  logic         queue_busy,
  output logic         queue_read,
  input  logic [127:0] queue_read_data,
  output logic         out_busy,
  output logic         spill_ready,
  input  logic         spill_start,
  output logic         request_valid,
  output logic         request_write,
  output logic [39:0]  request_address,
  output logic [63:0]  request_data,
  output logic [7:0]   request_tag,
  input  logic         request_accept
);

  localparam logic [1:0] OUT_IDLE = 2'd0;
  localparam logic [1:0] OUT_READ = 2'd1;
  localparam logic [1:0] OUT_CAPTURE = 2'd2;
  localparam logic [1:0] OUT_WRITE = 2'd3;

  logic [1:0]   out_state;
  logic [3:0]   out_word;
  logic [127:0] out_flit;
  logic [39:0]  out_base;
  logic         out_start;
  logic         out_request;
  logic         out_accept;

  logic         in_busy;
  logic [3:0]   in_word;
  logic [39:0]  in_base;
  logic         in_request;
  logic         in_accept;

  logic [15:0]  tail;
  logic [15:0]  head;
  logic [16:0]  used;
  logic [16:0]  stored;
  logic         out_done;
  logic         in_done;

  // a full ingress queue with no free slot sends its head context to memory
  assign out_start = out_state == OUT_IDLE && !queue_busy && queue_count >= 7'd60 && !slot_available_q && used < {1'b0, spill_places};
  assign out_busy = out_state != OUT_IDLE;
  assign queue_read = out_start || out_state == OUT_READ;

  always_ff @(posedge clk) begin : out_state_register
    if (reset)
      out_state <= OUT_IDLE;
    else begin
      case (out_state)
        OUT_IDLE: out_state <= out_start ? OUT_CAPTURE : OUT_IDLE;
        OUT_READ: out_state <= OUT_CAPTURE;
        OUT_CAPTURE: out_state <= OUT_WRITE;
        default: begin
          if (out_accept && out_word == 4'd9)
            out_state <= OUT_IDLE;
          else if (out_accept && out_word[0])
            out_state <= OUT_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin : out_word_counter
    if (reset || out_start)
      out_word <= 4'd0;
    else if (out_accept)
      out_word <= out_word + 4'd1;
  end

  always_ff @(posedge clk) begin : out_flit_register
    if (out_state == OUT_CAPTURE)
      out_flit <= queue_read_data;
  end

  always_ff @(posedge clk) begin : out_base_register
    if (out_start)
      out_base <= {spill_base, 8'd0} + {17'd0, tail, 7'd0};
  end

  assign out_request = out_state == OUT_WRITE;
  assign out_done = out_accept && out_word == 4'd9;

  // spilled contexts are read back in order
  assign spill_ready = stored != 17'd0 && !in_busy;

  always_ff @(posedge clk) begin : in_busy_register
    if (reset)
      in_busy <= 1'b0;
    else if (spill_start)
      in_busy <= 1'b1;
    else if (in_done)
      in_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin : in_word_counter
    if (reset || spill_start)
      in_word <= 4'd0;
    else if (in_accept)
      in_word <= in_word + 4'd1;
  end

  always_ff @(posedge clk) begin : in_base_register
    if (spill_start)
      in_base <= {spill_base, 8'd0} + {17'd0, head, 7'd0};
  end

  assign in_request = in_busy;
  assign in_done = in_accept && in_word == 4'd9;

  // reads back first
  assign request_valid = in_request || out_request;
  assign in_accept = request_accept && in_request;
  assign out_accept = request_accept && !in_request && out_request;
  assign request_write = !in_request;
  assign request_address = in_request ? {in_base[39:7], in_word, 3'd0} : {out_base[39:7], out_word, 3'd0};
  assign request_data = out_word[0] ? out_flit[127:64] : out_flit[63:0];
  assign request_tag = in_request ? {2'b10, 2'b00, in_word} : 8'd0;

  // circular spill area
  always_ff @(posedge clk) begin : tail_register
    if (reset)
      tail <= 16'd0;
    else if (out_start)
      tail <= (tail + 16'd1 == spill_places) ? 16'd0 : tail + 16'd1;
  end

  always_ff @(posedge clk) begin : head_register
    if (reset)
      head <= 16'd0;
    else if (spill_start)
      head <= (head + 16'd1 == spill_places) ? 16'd0 : head + 16'd1;
  end

  always_ff @(posedge clk) begin : used_register
    if (reset)
      used <= 17'd0;
    else
      used <= used + 17'(out_start) - 17'(in_done);
  end

  // a place is read only after all its writes were taken, so the channel order keeps its data
  always_ff @(posedge clk) begin : stored_register
    if (reset)
      stored <= 17'd0;
    else
      stored <= stored + 17'(out_done) - 17'(spill_start);
  end

endmodule
