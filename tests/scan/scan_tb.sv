`timescale 1ns/1ps
module scan_tb;

  // design ports, the design instance and inputs_low(), written from the netlist by run.sh
  `include "ports.svh"
  `include "macros.svh"

  localparam int CHAINS = $bits(scan_in);
  localparam real HALF_SHIFT = 2.5;
  localparam real CORE_PULSE = 0.5555;
  localparam real SETTLE = 20.0;

  int length [CHAINS];
  bit odd [CHAINS];
  int longest = 0;
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int changed [CHAINS];
  int shifted;
  int failures = 0;
  int unload_file = 0;

  function automatic bit pattern(int chain, int step);
    int unsigned hash;
    hash = step * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[3];
  endfunction

  // what scan_out shows after the given shift edge, while the chain only shifts
  function automatic bit expected_out(int chain, int step);
    return pattern(chain, step - length[chain] + 1) ^ length[chain][0];
  endfunction

  task automatic shift_clock(bit phase, bit value);
`ifdef TILE
    if (phase)
      scan_clk_odd = value;
    else
      scan_clk_even = value;
`else
    if (!phase)
      scan_clk = value;
`endif
  endtask

  // The clock switching rule: test_mode and scan_en change only while every clock has been low for
  // SETTLE and stays low for SETTLE after. The flow's multicycle on the test controls rests on it.
`ifdef TILE
  wire any_clock = clk | scan_clk_even | scan_clk_odd;
`else
  wire any_clock = clk | scan_clk;
`endif
  realtime clocks_low_since = 0.0;
  realtime control_changed_at = -1.0e9;

  always @(negedge any_clock)
    clocks_low_since = $realtime;

  always @(posedge any_clock)
    if ($realtime - control_changed_at < SETTLE) begin
      $display("SCAN FAIL: a clock rose %0.1f ns after a change of test_mode or scan_en", $realtime - control_changed_at);
      failures++;
    end

  always @(test_mode or scan_en) begin
    if ($realtime > 0 && (any_clock === 1'b1 || $realtime - clocks_low_since < SETTLE)) begin
      $display("SCAN FAIL: test_mode or scan_en changed with a clock high or low for under %0.1f ns", SETTLE);
      failures++;
    end
    control_changed_at = $realtime;
  end

  // after the edge of one phase: sample that phase's chains and present their next input bit
  task automatic serve(bit phase, int step, bit unloading);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (odd[chain] != phase)
        continue;
      if (unloading) begin
        if (step - shifted < length[chain]) begin
          if (unload_file != 0)
            $fdisplay(unload_file, "%0d %0d %b", chain, step - shifted, scan_out[chain]);
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] != expected_out(chain, step))
            changed[chain]++;
        end
      end else if (step >= length[chain] && scan_out[chain] !== expected_out(chain, step)) begin
        if (mismatches[chain] < 3)
          $display("chain %0d: shift edge %0d gives %b, expected %b", chain, step, scan_out[chain],
                   expected_out(chain, step));
        mismatches[chain]++;
      end
      scan_in[chain] = pattern(chain, step + 1);
    end
  endtask

  // one shift period: the odd phase rises half a period after the even one
  task automatic shift_cycle(int step, bit unloading);
    shift_clock(0, 1'b1);
    #(HALF_SHIFT / 2);
    serve(0, step, unloading);
    #(HALF_SHIFT / 2);
    shift_clock(0, 1'b0);
    shift_clock(1, 1'b1);
    #(HALF_SHIFT / 2);
    serve(1, step, unloading);
    #(HALF_SHIFT / 2);
    shift_clock(1, 1'b0);
  endtask

  initial begin
    int file;
    int chain;
    int size;
    int phase;
    string chains_file;
    string unload_name;

    inputs_low();
    rst_n = 1'b1;

    // A two-state simulator holds no unknown value, so there the run script compares the unload of two
    // runs whose state outside the chains starts from different random values.
    if ($value$plusargs("unload=%s", unload_name))
      unload_file = $fopen(unload_name, "w");

    // expected chains
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chains_file);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++)
      length[index] = 0;
    while ($fscanf(file, "%d %d %d", chain, size, phase) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL: chain %0d has no scan port", chain);
        $finish;
      end
      length[chain] = size;
      odd[chain] = phase[0];
      if (size > longest)
        longest = size;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $display("SCAN FAIL: scan_in[%0d] has no chain definition", index);
        failures++;
      end
      scan_in[index] = pattern(index, 1);
    end

    // shift mode, with every clock held low around each change of test_mode and scan_en
    #(SETTLE);
    test_mode = 1'b1;
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);

    // load, then unload while loading again
    for (int step = 1; step <= 2 * longest; step++)
      shift_cycle(step, 1'b0);
    shifted = 2 * longest;

    // one capture pulse on the core clock; the rule-breaking case drops scan_en 1 ns after the last edge
`ifdef BREAK_CLOCK_RULE
    #(1.0);
`else
    #(SETTLE);
`endif
    scan_en = 1'b0;
    #(SETTLE);
    clk = 1'b1;
    #(CORE_PULSE);
    clk = 1'b0;
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);

    // unload the captured state: the last flop is seen before the first edge
    serve(0, shifted, 1'b1);
    serve(1, shifted, 1'b1);
    for (int step = shifted + 1; step < shifted + longest; step++)
      shift_cycle(step, 1'b1);

    if (unload_file != 0)
      $fclose(unload_file);
    for (int index = 0; index < CHAINS; index++) begin
      string shift_result;
      shift_result = "intact";
      if (mismatches[index])
        shift_result = $sformatf("%0d mismatches", mismatches[index]);
      $display("chain %0d: %0d flops, %s phase, shift %s, capture changed %0d bits, %0d unknown", index,
               length[index], odd[index] ? "odd" : "even", shift_result, changed[index], unknown[index]);
      if (mismatches[index] || unknown[index] || changed[index] == 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
