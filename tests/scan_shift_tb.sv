// Scan shift of every chain of a gate-level netlist
`timescale 1ns / 1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FLUSH = LONGEST + 8;
  localparam int MARKER = FLUSH;
  localparam int RANDOM_START = MARKER + LONGEST + 8;
  localparam int RANDOM_CYCLES = LONGEST + 64;
  localparam int DRIVEN = RANDOM_START + RANDOM_CYCLES;
  localparam int SAMPLED = DRIVEN + LONGEST;

  // Test inputs (interface document, "Top-level ports"): test_mode is set before the clocks start and
  // held until they stop, and scan_en changes only while the clocks are stopped, or within the input
  // delay of the test inputs' constraints after a rising edge while the clocks run at the shift period,
  // so that the next rising edge comes no sooner than 11 core cycles after the launching one.
  localparam realtime PERIOD = 10ns;
  localparam realtime INPUT_DELAY_MAX = 0.4ns;
  localparam realtime SCAN_EN_SETTLE = 9.7779ns;
  localparam realtime STOPPED = 50ns;
  localparam int CAPTURE_CYCLES = 4;

  logic clk = 1'b0;
  logic clock_running = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Both clocks at 10 ns while clock_running is high; a stop leaves them low.
  initial forever begin
    #(PERIOD / 2);
    clk = clock_running ? ~clk : 1'b0;
  end

  // +scan_rule_bad changes scan_en at a falling edge, half a period before the next rising one, which
  // breaks the rule: the check of the rule must then fail.
  bit scan_rule_bad;
  initial scan_rule_bad = $test$plusargs("scan_rule_bad");

  // Check of the rule at every change of scan_en and test_mode
  // The flow's multicycle of 11 core cycles from scan_en and its false path from test_mode rest on it.
  // The two clocks are one signal here, so each check holds for clk and pclk alike.
  realtime last_rise = -1s;
  realtime scan_en_launch = 0;
  realtime test_mode_change = 0;
  bit scan_en_waiting = 1'b0;
  bit test_mode_waiting = 1'b0;
  int scan_en_changes = 0;
  int test_mode_changes = 0;
  int rule_misses = 0;

  function automatic void rule_miss(string what);
    rule_misses++;
    $display("SCAN RULE MISS at %0.3f ns: %s", $realtime, what);
  endfunction

  // The simulator may wake these blocks once at time 0 without a change, so each compares with the
  // value that it saw last.
  logic scan_en_seen = 1'b0;
  logic test_mode_seen = 1'b0;

  always @(scan_en) if (scan_en !== scan_en_seen) begin
    scan_en_seen = scan_en;
    scan_en_changes++;
    if ($realtime - last_rise >= STOPPED) begin
      scan_en_launch = $realtime;
    end else begin
      scan_en_launch = last_rise;
      if ($realtime - last_rise > INPUT_DELAY_MAX) begin
        rule_miss($sformatf("scan_en changed %0.3f ns after a rising clock edge", $realtime - last_rise));
      end
    end
    scan_en_waiting = 1'b1;
  end

  always @(test_mode) if (test_mode !== test_mode_seen) begin
    test_mode_seen = test_mode;
    test_mode_changes++;
    if ($realtime - last_rise < STOPPED) begin
      rule_miss($sformatf("test_mode changed %0.3f ns after a rising clock edge", $realtime - last_rise));
    end
    test_mode_change = $realtime;
    test_mode_waiting = 1'b1;
  end

  always @(posedge clk) begin
    if (scan_en_waiting && $realtime - scan_en_launch < SCAN_EN_SETTLE) begin
      rule_miss($sformatf("a rising clock edge %0.3f ns after scan_en's launch", $realtime - scan_en_launch));
    end
    if (test_mode_waiting && $realtime - test_mode_change < STOPPED) begin
      rule_miss($sformatf("a rising clock edge %0.3f ns after test_mode changed", $realtime - test_mode_change));
    end
    scan_en_waiting = 1'b0;
    test_mode_waiting = 1'b0;
    last_rise = $realtime;
  end

  bit sent [CHAINS][DRIVEN];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Pattern: zeros, one marker bit, zeros, then random bits
  function automatic bit pattern(int chain, int cycle);
    if (cycle == MARKER) return 1'b1;
    if (cycle < RANDOM_START) return 1'b0;
    return 1'($urandom);
  endfunction

  initial begin
    int failed;
    bit rule_failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = 0; cycle < DRIVEN; cycle++) begin
        sent[chain][cycle] = pattern(chain, cycle);
      end
    end

    // Test mode with the clocks stopped, then a few capture cycles with scan_en low, and scan_en high
    // just after a rising edge.
    #(STOPPED);
    test_mode = 1'b1;
    #(STOPPED);
    clock_running = 1'b1;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    if (scan_rule_bad) begin
      @(negedge clk);
    end else begin
      @(posedge clk);
      #(INPUT_DELAY_MAX / 2);
    end
    scan_en = 1'b1;
    if (!scan_rule_bad) @(negedge clk);

    // Posedge k shifts in the bit set before it, and the output seen after posedge m holds the bit of
    // posedge m - LENGTH + 1.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];
    for (int edge_index = 0; edge_index < SAMPLED; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        bit expected;
        source = edge_index - LENGTH[chain] + 1;
        if (measured[chain] < 0 && edge_index >= MARKER && scan_out[chain] != INVERT[chain]) begin
          measured[chain] = edge_index - MARKER + 1;
        end
        if (source >= 0 && source < DRIVEN) begin
          expected = sent[chain][source] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_index;
          end
        end
        scan_in[chain] = edge_index + 1 < DRIVEN ? sent[chain][edge_index + 1] : 1'b0;
      end
    end

    // scan_en low just after a rising edge, a few capture cycles, the clocks stopped, then test mode off
    @(posedge clk);
    #(INPUT_DELAY_MAX / 2);
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    @(negedge clk);
    clock_running = 1'b0;
    #(STOPPED);
    test_mode = 1'b0;
    #(STOPPED);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain %0d length %0d measured %0d mismatches %0d of %0d first %0d", chain,
               LENGTH[chain], measured[chain], mismatches[chain], DRIVEN, first_mismatch[chain]);
      if (measured[chain] != LENGTH[chain] || mismatches[chain] != 0) failed++;
    end
    $display("FIGURE scan_chains_failed %0d of %0d", failed, CHAINS);
    $display("FIGURE scan_rule_changes scan_en %0d test_mode %0d misses %0d", scan_en_changes,
             test_mode_changes, rule_misses);
    // Each test input changes twice; fewer changes would mean that the check did not run.
    rule_failed = rule_misses != 0 || scan_en_changes != 2 || test_mode_changes != 2;
    if (rule_failed) $display("SCAN RULE FAIL: the test inputs broke the interface rule or went unchecked");
    if (failed != 0 || rule_failed) begin
      $display("SCAN FAIL");
      $error("%0d chains failed, rule check %s", failed, rule_failed ? "failed" : "passed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
