module regfile #(
  parameter int THREADS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  read_valid,
  input  logic [4:0]            read_slot,
  input  logic [3:0]            read_rs1,
  input  logic [3:0]            read_rs2,
  output logic [31:0]           rs1_value,
  output logic [31:0]           rs2_value,
  output logic [3:0]            pipe_use_a,
  output logic [3:0]            pipe_use_b,
  input  logic [3:0]            pack_read_a,
  input  logic [3:0]            pack_read_b,
  input  logic [3:0][5:0]       pack_address_a,
  input  logic [3:0][5:0]       pack_address_b,
  output logic [3:0][63:0]      read_data_a,
  output logic [3:0][63:0]      read_data_b,
  input  logic                  next_unpack_low,
  input  logic                  next_unpack_high,
  input  logic                  next_unpack_pair,
  input  logic                  unpack_low,
  input  logic                  unpack_high,
  input  logic                  unpack_pair,
  input  logic [5:0]            unpack_word,
  input  logic [127:0]          unpack_data,
  input  logic                  wb_valid,
  input  logic [4:0]            wb_slot,
  input  logic [3:0]            wb_reg,
  input  logic [31:0]           wb_data,
  input  logic                  load_valid,
  input  logic [4:0]            load_slot,
  input  logic [3:0]            load_reg,
  input  logic [31:0]           load_data,
  output logic [THREADS-1:0]    pending,
  input  logic [2:0]            writer_count,
  input  logic [1:0]            load_count,
  output logic                  issue_hold,
  output logic                  response_allow
);

  localparam int ENTRIES = 10;

  // pending-write buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [4:0]         entry_slot [ENTRIES];
  logic [3:0]         entry_reg [ENTRIES];
  logic [31:0]        entry_data [ENTRIES];
  logic [3:0]         free_count;

  logic [3:0]         unpack_use;
  logic [3:0]         next_unpack_use;
  logic [ENTRIES-1:0] drain_request;
  logic [ENTRIES-1:0] drain_choice;
  logic [ENTRIES-1:0] drain_below;
  logic               drain_choice_any;
  logic [4:0]         drain_choice_slot;
  logic [3:0]         drain_choice_reg;
  logic [31:0]        drain_choice_data;
  logic               drain_any;
  logic [ENTRIES-1:0] drain_grant;
  logic [4:0]         drain_slot;
  logic [3:0]         drain_reg;
  logic [31:0]        drain_data;
  logic [1:0]         drain_macro;
  logic [1:0]         wb_macro;
  logic [1:0]         load_macro;
  logic               wb_direct;
  logic               load_direct;
  logic               wb_allocate;
  logic               load_allocate;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] first_below;
  logic               first_any;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] second_below;
  logic               second_any;
  logic [ENTRIES-1:0] wb_entry;
  logic [ENTRIES-1:0] load_entry;
  logic [3:0]         needed;

  // macro ports
  logic [3:0]         read_enable_a;
  logic [3:0]         read_enable_b;
  logic [3:0][5:0]    read_address_a;
  logic [3:0][5:0]    read_address_b;
  logic [3:0]         write_enable;
  logic [3:0][5:0]    write_address;
  logic [3:0][63:0]   write_data;
  logic [3:0][63:0]   write_mask;
  logic [1:0]         x_rs1_macro;
  logic               x_rs1_half;
  logic [1:0]         x_rs2_macro;
  logic               x_rs2_half;
  logic [63:0]        rs1_word;
  logic [63:0]        rs2_word;

  // read ports, pipeline first
  always_comb begin : read_arbitration
    for (int m = 0; m < 4; m++) begin
      pipe_use_a[m] = read_valid && read_rs1[2:1] == 2'(m);
      pipe_use_b[m] = read_valid && read_rs2[2:1] == 2'(m);
      read_enable_a[m] = pipe_use_a[m] || pack_read_a[m];
      read_enable_b[m] = pipe_use_b[m] || pack_read_b[m];
      read_address_a[m] = pipe_use_a[m] ? {read_slot, read_rs1[3]} : pack_address_a[m];
      read_address_b[m] = pipe_use_b[m] ? {read_slot, read_rs2[3]} : pack_address_b[m];
    end
  end

  always_ff @(posedge clk) begin : x_select
    x_rs1_macro <= read_rs1[2:1];
    x_rs1_half <= read_rs1[0];
    x_rs2_macro <= read_rs2[2:1];
    x_rs2_half <= read_rs2[0];
  end

  assign rs1_word = read_data_a[x_rs1_macro];
  assign rs2_word = read_data_b[x_rs2_macro];
  assign rs1_value = x_rs1_half ? rs1_word[63:32] : rs1_word[31:0];
  assign rs2_value = x_rs2_half ? rs2_word[63:32] : rs2_word[31:0];

  // write ports: unpacker, then the buffer, then H, then the load
  always_comb begin : unpack_ports
    for (int m = 0; m < 4; m++) begin
      unpack_use[m] = (unpack_low && 2'(m) == {unpack_pair, 1'b0}) || (unpack_high && 2'(m) == {unpack_pair, 1'b1});
    end
  end

  // the drain is chosen a cycle ahead against the unpacker's next ports, to keep the write path short
  always_comb begin : next_unpack_ports
    for (int m = 0; m < 4; m++) begin
      next_unpack_use[m] = (next_unpack_low && 2'(m) == {next_unpack_pair, 1'b0}) || (next_unpack_high && 2'(m) == {next_unpack_pair, 1'b1});
    end
  end

  always_comb begin : drain_candidates
    for (int e = 0; e < ENTRIES; e++) begin
      drain_request[e] = entry_valid[e] && !(drain_any && drain_grant[e]) && !next_unpack_use[entry_reg[e][2:1]];
    end
  end

  priority_pick #(.WIDTH(ENTRIES)) u_drain_pick (
    .request (drain_request),
    .grant   (drain_choice),
    .below   (drain_below),
    .any     (drain_choice_any)
  );

  always_comb begin : drain_read
    drain_choice_slot = 5'd0;
    drain_choice_reg = 4'd0;
    drain_choice_data = 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (drain_choice[e]) begin
        drain_choice_slot = drain_choice_slot | entry_slot[e];
        drain_choice_reg = drain_choice_reg | entry_reg[e];
        drain_choice_data = drain_choice_data | entry_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin : drain_control
    if (reset)
      drain_any <= 1'b0;
    else
      drain_any <= drain_choice_any;
  end

  always_ff @(posedge clk) begin : drain_stage
    drain_grant <= drain_choice;
    drain_slot <= drain_choice_slot;
    drain_reg <= drain_choice_reg;
    drain_data <= drain_choice_data;
  end

  assign drain_macro = drain_reg[2:1];
  assign wb_macro = wb_reg[2:1];
  assign load_macro = load_reg[2:1];

  assign wb_direct = wb_valid && !unpack_use[wb_macro] && !(drain_any && drain_macro == wb_macro);
  assign load_direct = load_valid && !unpack_use[load_macro] && !(drain_any && drain_macro == load_macro) && !(wb_direct && wb_macro == load_macro);
  assign wb_allocate = wb_valid && !wb_direct;
  assign load_allocate = load_valid && !load_direct;

  always_comb begin : macro_writes
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = 1'b1;
      write_address[m] = unpack_word;
      write_data[m] = m[0] ? unpack_data[127:64] : unpack_data[63:0];
      write_mask[m] = {64{1'b1}};
      if (unpack_use[m]) begin
        write_enable[m] = 1'b1;
      end else if (drain_any && drain_macro == 2'(m)) begin
        write_address[m] = {drain_slot, drain_reg[3]};
        write_data[m] = {drain_data, drain_data};
        write_mask[m] = drain_reg[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (wb_direct && wb_macro == 2'(m)) begin
        write_address[m] = {wb_slot, wb_reg[3]};
        write_data[m] = {wb_data, wb_data};
        write_mask[m] = wb_reg[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (load_direct && load_macro == 2'(m)) begin
        write_address[m] = {load_slot, load_reg[3]};
        write_data[m] = {load_data, load_data};
        write_mask[m] = load_reg[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        write_enable[m] = 1'b0;
      end
    end
  end

  // buffer allocation
  priority_pick #(.WIDTH(ENTRIES)) u_first_free (
    .request (~entry_valid),
    .grant   (first_free),
    .below   (first_below),
    .any     (first_any)
  );

  priority_pick #(.WIDTH(ENTRIES)) u_second_free (
    .request (~entry_valid & ~first_free),
    .grant   (second_free),
    .below   (second_below),
    .any     (second_any)
  );

  assign wb_entry = wb_allocate ? first_free : '0;
  assign load_entry = load_allocate ? (wb_allocate ? second_free : first_free) : '0;

  always_ff @(posedge clk) begin : entry_valid_register
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset)
        entry_valid[e] <= 1'b0;
      else if (wb_entry[e] || load_entry[e])
        entry_valid[e] <= 1'b1;
      else if (drain_any && drain_grant[e])
        entry_valid[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin : entry_fields
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_entry[e]) begin
        entry_slot[e] <= wb_slot;
        entry_reg[e] <= wb_reg;
        entry_data[e] <= wb_data;
      end else if (load_entry[e]) begin
        entry_slot[e] <= load_slot;
        entry_reg[e] <= load_reg;
        entry_data[e] <= load_data;
      end
    end
  end

  always_ff @(posedge clk) begin : free_count_register
    if (reset)
      free_count <= 4'(ENTRIES);
    else
      free_count <= free_count + 4'(drain_any) - 4'(wb_allocate) - 4'(load_allocate);
  end

  // one entry at most for each thread, because a thread with an entry is not picked
  always_ff @(posedge clk) begin : pending_register
    for (int s = 0; s < THREADS; s++) begin
      if (reset)
        pending[s] <= 1'b0;
      else if ((wb_allocate && wb_slot == 5'(s)) || (load_allocate && load_slot == 5'(s)))
        pending[s] <= 1'b1;
      else if (drain_any && drain_slot == 5'(s))
        pending[s] <= 1'b0;
    end
  end

  // issue and response admission against the free entries
  // every writer in D to H and every response taken but not yet written holds an entry in reserve, and the two
  // more cover the instruction picked now and a response taken at the next edge
  assign needed = 4'(writer_count) + 4'(load_count) + 4'd2;
  assign issue_hold = free_count < needed;
  assign response_allow = !issue_hold;

  always_ff @(posedge clk) begin : buffer_invariants
    if (!reset && wb_allocate)
      assert (first_any);
    if (!reset && wb_allocate && load_allocate)
      assert (second_any);
    if (!reset && load_allocate && !wb_allocate)
      assert (first_any);
    for (int s = 0; s < THREADS; s++) begin
      if (!reset && wb_allocate && wb_slot == 5'(s))
        assert (!pending[s]);
      if (!reset && load_allocate && load_slot == 5'(s))
        assert (!pending[s]);
    end
    if (!reset && drain_any)
      assert (!unpack_use[drain_macro]);
  end

  // two copies of four macros
  for (genvar m = 0; m < 4; m++) begin : gen_macro
    rf_64x64 u_copy_a (
      .clk           (clk),
      .read_enable   (read_enable_a[m]),
      .read_address  (read_address_a[m]),
      .read_data     (read_data_a[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .write_mask    (write_mask[m])
    );

    rf_64x64 u_copy_b (
      .clk           (clk),
      .read_enable   (read_enable_b[m]),
      .read_address  (read_address_b[m]),
      .read_data     (read_data_b[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .write_mask    (write_mask[m])
    );
  end

endmodule
