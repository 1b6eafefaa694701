module icache (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] code_base,
  input  logic        code_base_write,
  input  logic        read_valid,
  input  logic [31:0] read_pc,
  output logic        hit,
  output logic [31:0] instr,
  output logic        fill_pending,
  input  logic        fetch_used,
  input  logic        d_valid,
  input  logic        x_valid,
  input  logic        e_valid,
  output logic        issue_hold,
  output logic        fill_wake,
  output logic        request_valid,
  output logic [39:0] request_address,
  output logic [7:0]  request_tag,
  input  logic        request_accept,
  input  logic        response_valid,
  input  logic        response_generation,
  input  logic [1:0]  response_word,
  input  logic [63:0] response_data
);

  logic [63:0] line_valid;
  logic        f_read_valid;
  logic [31:0] f_pc;
  logic [63:0] data_out;
  logic [20:0] tag_out;
  logic        miss;
  logic        start;

  logic        busy;
  logic        generation;
  logic        fill_generation;
  logic [5:0]  fill_index;
  logic [20:0] fill_tag;
  logic [39:0] line_address;
  logic [2:0]  requests_sent;
  logic [2:0]  responses_left;
  logic [3:0]  word_arrived;
  logic [3:0]  word_written;
  logic [63:0] line_buffer [4];
  logic        cancelled;
  logic        finish;
  logic [3:0]  write_waiting;
  logic [3:0]  write_grant;
  logic [3:0]  write_below;
  logic        write_any;
  logic        fill_write;
  logic [1:0]  write_word;
  logic [63:0] write_data;
  logic [39:0] miss_line_address;

  // H read, F compare
  always_ff @(posedge clk) begin : f_read_control
    if (reset)
      f_read_valid <= 1'b0;
    else
      f_read_valid <= read_valid;
  end

  always_ff @(posedge clk) begin : f_read_pc
    f_pc <= read_pc;
  end

  assign hit = f_read_valid && line_valid[f_pc[10:5]] && tag_out == f_pc[31:11];
  assign instr = f_pc[2] ? data_out[63:32] : data_out[31:0];
  assign miss = f_read_valid && fetch_used && !hit;

  // line fill
  assign cancelled = fill_generation != generation;
  assign start = miss && !busy && !code_base_write;
  assign finish = busy && requests_sent == 3'd4 && responses_left == 3'd0 && (cancelled || word_written == 4'b1111);
  assign fill_pending = busy || start;
  assign fill_wake = finish;
  assign miss_line_address = {code_base, 8'd0} + {8'd0, f_pc[31:5], 5'd0};

  always_ff @(posedge clk) begin : busy_register
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  // a cancelled fill keeps the old generation in its tags, so its responses set no valid bit
  always_ff @(posedge clk) begin : generation_register
    if (reset)
      generation <= 1'b0;
    else if (code_base_write && busy && !cancelled)
      generation <= !generation;
  end

  always_ff @(posedge clk) begin : fill_setup
    if (start) begin
      fill_generation <= generation;
      fill_index <= f_pc[10:5];
      fill_tag <= f_pc[31:11];
      line_address <= miss_line_address;
    end
  end

  always_ff @(posedge clk) begin : request_counter
    if (reset || start)
      requests_sent <= 3'd0;
    else if (request_valid && request_accept)
      requests_sent <= requests_sent + 3'd1;
  end

  always_ff @(posedge clk) begin : response_counter
    if (reset)
      responses_left <= 3'd0;
    else if (start)
      responses_left <= 3'd4;
    else if (response_valid)
      responses_left <= responses_left - 3'd1;
  end

  assign request_valid = busy && requests_sent != 3'd4;
  assign request_address = {line_address[39:5], requests_sent[1:0], 3'd0};
  assign request_tag = {2'b01, fill_generation, 3'd0, requests_sent[1:0]};

  always_ff @(posedge clk) begin : arrival_register
    if (reset || start || code_base_write)
      word_arrived <= 4'd0;
    else if (response_valid && response_generation == generation && !cancelled)
      word_arrived[response_word] <= 1'b1;
  end

  always_ff @(posedge clk) begin : line_buffer_register
    if (response_valid)
      line_buffer[response_word] <= response_data;
  end

  // a fill word is written in a cycle in which H reads nothing
  assign write_waiting = word_arrived & ~word_written;

  priority_pick #(.WIDTH(4)) u_write_pick (
    .request (write_waiting),
    .grant   (write_grant),
    .below   (write_below),
    .any     (write_any)
  );

  assign fill_write = write_any && !read_valid;
  assign write_word = {write_grant[3] || write_grant[2], write_grant[3] || write_grant[1]};
  assign write_data = line_buffer[write_word];
  assign issue_hold = write_any && d_valid && x_valid && e_valid;

  always_ff @(posedge clk) begin : written_register
    if (reset || start)
      word_written <= 4'd0;
    else if (fill_write)
      word_written <= word_written | write_grant;
  end

  always_ff @(posedge clk) begin : line_valid_register
    if (reset || code_base_write)
      line_valid <= 64'd0;
    else if (start)
      line_valid[f_pc[10:5]] <= 1'b0;
    else if (fill_write && (word_written | write_grant) == 4'b1111)
      line_valid[fill_index] <= 1'b1;
  end

  sram_256x64 u_data (
    .clk        (clk),
    .enable     (read_valid || fill_write),
    .write      (fill_write),
    .address    (fill_write ? {fill_index, write_word} : read_pc[10:3]),
    .write_data (write_data),
    .read_data  (data_out)
  );

  sram_64x21 u_tags (
    .clk        (clk),
    .enable     (read_valid || fill_write),
    .write      (fill_write),
    .address    (fill_write ? fill_index : read_pc[10:5]),
    .write_data (fill_tag),
    .read_data  (tag_out)
  );

endmodule
