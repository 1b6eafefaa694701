module input_buffer #(
  parameter int DEPTH = 8,
  parameter bit BYPASS = 1'b1,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   arrival_valid,
  input  logic                   arrival_head,
  input  logic [127:0]           arrival_data,
  input  logic                   clear,
  input  logic [2:0]             keep,
  output logic                   front_valid,
  output logic                   front_head,
  output logic [127:0]           front_data,
  input  logic                   consume,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [DEPTH-1:0][128:0] entry;
  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select_next;
  logic [DEPTH-1:0]        refill_select;
  logic [DEPTH-1:0]        front_select;
  logic [128:0]            stored_front;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign empty = (count == '0);
  assign pop = consume && !empty;

  // one-hot pointers keep the read an and-or of the entries
  always_comb begin
    front_select = read_select & {DEPTH{!empty}};
    stored_front = '0;
    for (int place = 0; place < DEPTH; place++) begin
      stored_front = stored_front | (entry[place] & {129{front_select[place]}});
    end
  end

  // an empty queue passes the arriving flit straight to its front
  if (BYPASS) begin : g_bypass
    assign front_valid = !empty || arrival_valid;
    assign front_head = stored_front[128] | (arrival_head & empty);
    assign front_data = stored_front[127:0] | (arrival_data & {128{empty}});
    assign push = arrival_valid && !clear && !(empty && consume);
  end else begin : g_store
    assign front_valid = !empty;
    assign front_head = stored_front[128];
    assign front_data = stored_front[127:0];
    assign push = arrival_valid && !clear;
  end

  // every arrival is written at the write pointer, which moves only on a push
  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    logic [128:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (arrival_valid && write_select[place]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[place])
    );

    always_ff @(posedge entry_clock[place]) begin
      stored <= {arrival_head, arrival_data};
    end

    assign entry[place] = stored;
  end

  assign read_select_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  // on a clear the queue keeps the given number of flits from its front
  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] select, input logic [2:0] steps);
    advance = select;
    for (int step = 0; step < 4; step++) begin
      if (steps > 3'(step)) begin
        advance = {advance[DEPTH-2:0], advance[DEPTH-1]};
      end
    end
  endfunction

  assign refill_select = advance(read_select_next, keep);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
    end else begin
      read_select <= read_select_next;
      if (clear) begin
        write_select <= refill_select;
        count <= COUNT_WIDTH'(keep);
      end else begin
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      end
    end
  end

endmodule
