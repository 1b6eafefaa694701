module overflow_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_start,
  input  logic [1:0]   write_destination,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         place_available,
  output logic [3:0]   pending,
  input  logic [3:0]   drain_allowed,
  output logic [3:0]   drain_grant,
  output logic         drain_valid,
  output logic         drain_head,
  output logic [127:0] drain_data
);

  localparam int PLACES = 25;

  function automatic logic [6:0] base_address(input logic [4:0] place);
    base_address = {place, 2'b00} + {2'b00, place};
  endfunction

  // place allocation
  logic [PLACES-1:0]      free_place;
  logic [PLACES-1:0]      free_place_next;
  logic [PLACES-1:0]      released_place;
  logic [4:0]             lowest_free;
  logic [4:0]             allocated_place;
  logic [6:0]             allocated_base;

  // writer
  logic                   writer_busy;
  logic [1:0]             writer_destination;
  logic [4:0]             writer_place;
  logic [2:0]             writer_index;
  logic [6:0]             writer_address;
  logic                   write_last;

  // write stage in front of the macros
  logic                   stage_valid;
  logic                   stage_last;
  logic [6:0]             stage_address;
  logic [127:0]           stage_data;
  logic [1:0]             stage_destination;
  logic [4:0]             stage_place;
  logic                   append;
  logic [3:0]             append_to;

  // order of each destination
  logic [PLACES-1:0][4:0] next_place;
  logic [3:0][4:0]        head_place;
  logic [3:0][4:0]        head_place_next;
  logic [3:0][6:0]        head_base;
  logic [3:0][4:0]        tail_place;
  logic [3:0][4:0]        context_count;
  logic                   follow_valid;
  logic [1:0]             follow_destination;
  logic [4:0]             follow_place;

  // reader
  logic [3:0]             drain_request;
  logic [1:0]             drain_destination;
  logic [4:0]             granted_place;
  logic [6:0]             granted_base;
  logic                   reader_free;
  logic [2:0]             reads_left;
  logic [6:0]             read_address;
  logic [6:0]             read_address_next;
  logic                   read_enable;

  // allocation runs a cycle behind the free map, which is safe because a writer holds for five flits
  always_comb begin
    lowest_free = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (free_place[place]) begin
        lowest_free = 5'(place);
      end
    end
  end

  always_comb begin
    released_place = '0;
    if (|drain_grant) begin
      released_place[granted_place] = 1'b1;
    end
    free_place_next = free_place | released_place;
    if (write_start) begin
      free_place_next[allocated_place] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_place <= '1;
      place_available <= 1'b0;
    end else begin
      free_place <= free_place_next;
      place_available <= |free_place;
    end
  end

  always_ff @(posedge clk) begin
    allocated_place <= lowest_free;
    allocated_base <= base_address(lowest_free);
  end

  // writer and write stage
  assign write_last = !write_start && (writer_index == 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_busy <= 1'b0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      if (write_start) begin
        writer_busy <= 1'b1;
      end else if (write_valid && write_last) begin
        writer_busy <= 1'b0;
      end
      stage_valid <= write_valid;
      stage_last <= write_valid && write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      writer_destination <= write_destination;
      writer_place <= allocated_place;
      writer_index <= 3'd1;
      writer_address <= allocated_base + 7'd1;
    end else if (write_valid) begin
      writer_index <= writer_index + 3'd1;
      writer_address <= writer_address + 7'd1;
    end
    stage_address <= write_start ? allocated_base : writer_address;
    stage_destination <= writer_destination;
    stage_place <= writer_place;
    stage_data <= write_data;
  end

  assign append = stage_valid && stage_last;
  assign append_to = {4{append}} & (4'b0001 << stage_destination);

  // a destination is pending from its writer's start until its last context has been drained
  for (genvar destination = 0; destination < 4; destination++) begin : g_pending
    assign pending[destination] = (context_count[destination] != '0) ||
                                  (writer_busy && (writer_destination == 2'(destination))) ||
                                  append_to[destination];
  end

  // order of each destination, as a linked list of places
  // the new head is looked up a cycle after a drain, which is safe because the reader stays on that drain
  // for five cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      follow_valid <= 1'b0;
    end else begin
      follow_valid <= (|drain_grant) && (context_count[drain_destination] > 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    follow_destination <= drain_destination;
    follow_place <= granted_place;
  end

  always_comb begin
    for (int destination = 0; destination < 4; destination++) begin
      head_place_next[destination] = head_place[destination];
      if (follow_valid && (follow_destination == 2'(destination))) begin
        head_place_next[destination] = next_place[follow_place];
      end else if (append_to[destination] && (context_count[destination] == '0)) begin
        head_place_next[destination] = stage_place;
      end else if (append_to[destination] && drain_grant[destination] && (context_count[destination] == 5'd1)) begin
        head_place_next[destination] = stage_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_count <= '0;
    end else begin
      for (int destination = 0; destination < 4; destination++) begin
        context_count[destination] <= context_count[destination]
                                      + 5'(append_to[destination])
                                      - 5'(drain_grant[destination]);
      end
    end
  end

  // list pointers are read only where the count says they are valid, so they need no reset
  always_ff @(posedge clk) begin
    for (int destination = 0; destination < 4; destination++) begin
      head_place[destination] <= head_place_next[destination];
      head_base[destination] <= base_address(head_place_next[destination]);
      if (append_to[destination]) begin
        tail_place[destination] <= stage_place;
      end
    end
  end

  // the tail of an empty list may already sit in another list, so its link is left alone
  always_ff @(posedge clk) begin
    if (append && (context_count[stage_destination] != '0)) begin
      next_place[tail_place[stage_destination]] <= stage_place;
    end
  end

  // reader, five reads in a row for one context
  assign reader_free = (reads_left == '0);

  for (genvar destination = 0; destination < 4; destination++) begin : g_drain_request
    assign drain_request[destination] = reader_free && drain_allowed[destination] && (context_count[destination] != '0);
  end

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_drain_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (drain_request),
    .grant   (drain_grant)
  );

  always_comb begin
    granted_base = '0;
    drain_destination = '0;
    for (int destination = 0; destination < 4; destination++) begin
      granted_base = granted_base | (head_base[destination] & {7{drain_grant[destination]}});
      drain_destination = drain_destination | (2'(destination) & {2{drain_grant[destination]}});
    end
  end

  assign granted_place = head_place[drain_destination];
  assign read_enable = (|drain_grant) || !reader_free;
  assign read_address_next = (|drain_grant) ? granted_base : read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_left <= '0;
      drain_valid <= 1'b0;
      drain_head <= 1'b0;
    end else begin
      if (|drain_grant) begin
        reads_left <= 3'd4;
      end else if (!reader_free) begin
        reads_left <= reads_left - 3'd1;
      end
      drain_valid <= read_enable;
      drain_head <= |drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address <= read_address_next + 7'd1;
    end
  end

  // word 5 x place + flit index, low half in the first macro
  rf_128x64 u_low_half (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_next),
    .read_data     (drain_data[63:0]),
    .write_enable  (stage_valid),
    .write_address (stage_address),
    .write_data    (stage_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  rf_128x64 u_high_half (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_next),
    .read_data     (drain_data[127:64]),
    .write_enable  (stage_valid),
    .write_address (stage_address),
    .write_data    (stage_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

endmodule
