`timescale 1ps/1fs

module toc_occ_layout_tb;

  parameter int DOMAIN = 0;
  parameter int PHASES = 32;
  parameter real CCLK_PERIOD = 941.18;
  parameter real PCLK_PERIOD = 1280.0;

  localparam real PLL_PERIOD = DOMAIN ? PCLK_PERIOD : CCLK_PERIOD;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real SHORTEST = 0.45 * PLL_PERIOD;
  localparam real TOLERANCE = 0.5;

  logic cclk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_cap_req = 1'b0;
  logic test_cap_domain = 1'b0;
  wire cclk_occ;
  wire pclk_occ;

  toc_occ_layout dut (
    .cclk(cclk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_cap_req(test_cap_req),
    .test_cap_domain(test_cap_domain),
    .cclk_occ(cclk_occ),
    .pclk_occ(pclk_occ)
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end else begin
      $display("FAIL: no SDF given");
      $finish;
    end
  end

  always #(CCLK_PERIOD / 2) cclk = !cclk;

  // pclk starts out of step with cclk, as the two PLLs are unrelated
  initial begin
    #(173.0);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  wire pll_clk = DOMAIN ? pclk : cclk;
  wire own = DOMAIN ? pclk_occ : cclk_occ;
  wire other = DOMAIN ? cclk_occ : pclk_occ;

  // pulse monitor
  int errors = 0;
  bit watching = 1'b0;
  int pulses = 0;
  int other_pulses = 0;
  int pll_edges = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime rises [$];
  realtime pll_rise = 0.0;

  always @(posedge pll_clk) begin
    pll_edges++;
    pll_rise = $realtime;
  end
  always @(posedge other) other_pulses++;

  // port to output delay, seen in functional mode
  bit functional_mode = 1'b0;
  realtime fastest = 1.0e9;
  realtime slowest = 0.0;

  always @(posedge own) begin
    if (functional_mode) begin
      if ($realtime - pll_rise < fastest) fastest = $realtime - pll_rise;
      if ($realtime - pll_rise > slowest) slowest = $realtime - pll_rise;
    end
    if (watching && last_fall >= 0) begin
      if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
      if ($realtime - last_fall < SHORTEST) begin
        $display("FAIL: output low for %0.1f ps at %0.1f ps, shorter than %0.1f ps", $realtime - last_fall, $realtime, SHORTEST);
        errors++;
      end
    end
    last_rise = $realtime;
    rises.push_back($realtime);
    pulses++;
  end

  always @(negedge own) begin
    if (watching && last_rise >= 0) begin
      if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
      if ($realtime - last_rise < SHORTEST) begin
        $display("FAIL: output high for %0.1f ps at %0.1f ps, shorter than %0.1f ps", $realtime - last_rise, $realtime, SHORTEST);
        errors++;
      end
    end
    last_fall = $realtime;
  end

  always @(own or other) begin
    if (watching && ($isunknown(own) || $isunknown(other))) begin
      $display("FAIL: controller output unknown at %0.1f ps", $realtime);
      errors++;
    end
  end

  // tallies
  int functional_seen = 0;
  int functional_expected = 0;
  int shift_seen = 0;
  int shift_expected = 0;
  int capture_seen = 0;
  int capture_expected = 0;
  int requests = 0;
  int stray = 0;

  task automatic check(input string what, input int expected, input int counted);
    if (counted != expected) begin
      $display("FAIL: %s gave %0d pulses, expected %0d", what, counted, expected);
      errors++;
    end
  endtask

  task automatic wait_pll(input int cycles);
    repeat (cycles) @(posedge pll_clk);
  endtask

  task automatic functional(input string what, input int cycles);
    int start;
    int first;
    @(posedge pll_clk);
    #(PLL_PERIOD / 4);
    start = pulses;
    first = rises.size();
    pll_edges = 0;
    functional_mode = 1'b1;
    wait_pll(cycles);
    #(PLL_PERIOD / 4);
    functional_mode = 1'b0;
    check(what, pll_edges, pulses - start);
    functional_seen += pulses - start;
    functional_expected += pll_edges;
    for (int k = first + 1; k < rises.size(); k++) begin
      if (rises[k] - rises[k - 1] < PLL_PERIOD - TOLERANCE || rises[k] - rises[k - 1] > PLL_PERIOD + TOLERANCE) begin
        $display("FAIL: %s has a period of %0.3f ps at %0.1f ps", what, rises[k] - rises[k - 1], rises[k]);
        errors++;
      end
    end
  endtask

  // scan_clk pulses, starting and ending low
  task automatic shift(input int cycles);
    int start;
    start = pulses;
    repeat (cycles) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2);
    check($sformatf("shift at %0.1f ps", $realtime), cycles, pulses - start);
    shift_seen += pulses - start;
    shift_expected += cycles;
  endtask

  // From shift into capture and back. The switch into shift and the request each come at a
  // given phase of the PLL clock under test.
  task automatic capture(input logic domain, input bit scan_held, input real switch_phase, input real request_phase);
    int start;
    int other_start;
    int first;
    int expected;
    string what;
    @(posedge pll_clk);
    #(switch_phase);
    scan_en = 1'b1;
    test_cap_domain = domain;
    shift(3);
    scan_en = scan_held;
    #(5 * PLL_PERIOD);
    @(posedge pll_clk);
    start = pulses;
    other_start = other_pulses;
    first = rises.size();
    #(request_phase);
    test_cap_req = 1'b1;
    #(6 * PLL_PERIOD);
    test_cap_req = 1'b0;
    #(8 * PLL_PERIOD);
    expected = (domain == DOMAIN[0] && !scan_held) ? 2 : 0;
    what = $sformatf("request for domain %0d at phase %0.1f ps", domain, request_phase);
    if (scan_held) what = {what, " with scan_en high"};
    check(what, expected, pulses - start);
    if (expected == 2) begin
      capture_seen += pulses - start;
      capture_expected += 2;
      requests++;
      if (pulses - start == 2 && (rises[first + 1] - rises[first] < PLL_PERIOD - TOLERANCE || rises[first + 1] - rises[first] > PLL_PERIOD + TOLERANCE)) begin
        $display("FAIL: %s gave pulses %0.3f ps apart", what, rises[first + 1] - rises[first]);
        errors++;
      end
      if (other_pulses != other_start) begin
        $display("FAIL: %s gave %0d pulses on the other controller", what, other_pulses - other_start);
        errors++;
        stray += other_pulses - other_start;
      end
    end else begin
      stray += pulses - start;
      if (scan_held && other_pulses != other_start) begin
        $display("FAIL: %s gave %0d pulses on the other controller", what, other_pulses - other_start);
        errors++;
        stray += other_pulses - other_start;
      end
    end
  endtask

  initial begin
    int start;
    real step;

    // functional mode, scan_clk stopped low
    wait_pll(8);
    watching = 1'b1;
    functional("functional mode", 40);

    // into test mode with the gate closed
    #(0.3 * PLL_PERIOD);
    test_mode = 1'b1;
    wait_pll(6);
    start = pulses;
    wait_pll(10);
    check("test mode with the gate closed", 0, pulses - start);
    stray += pulses - start;

    // capture and shift at every phase
    // The switch into shift walks the phases in another order than the request, so that the
    // two are not always the same distance apart.
    step = PLL_PERIOD / PHASES;
    for (int k = 0; k < PHASES; k++) begin
      capture(DOMAIN[0], 1'b0, ((k * 13 + 5) % PHASES) * step, k * step);
    end
    for (int k = 0; k < PHASES; k++) begin
      capture(!DOMAIN[0], 1'b0, ((k * 7 + 3) % PHASES) * step, k * step);
    end
    for (int k = 0; k < 4; k++) begin
      capture(DOMAIN[0], 1'b1, (k * 9 % PHASES) * step, (k * 8 + 2) * step);
    end

    // back to functional mode
    @(posedge pll_clk);
    #(0.6 * PLL_PERIOD);
    scan_en = 1'b0;
    #(0.2 * PLL_PERIOD);
    test_mode = 1'b0;
    wait_pll(4);
    functional("functional mode after test", 20);

    if (slowest - fastest > TOLERANCE) begin
      $display("FAIL: port to output delay varies from %0.3f to %0.3f ps", fastest, slowest);
      errors++;
    end
    $display("RESULT functional %0d/%0d shift %0d/%0d capture %0d/%0d requests %0d stray %0d high %0.3f low %0.3f limit %0.3f delay %0.3f errors %0d",
             functional_seen, functional_expected, shift_seen, shift_expected, capture_seen, capture_expected,
             requests, stray, shortest_high, shortest_low, SHORTEST, slowest, errors);
    if (errors == 0) begin
      $display("bench pass");
    end else begin
      $display("bench fail: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20000 * PLL_PERIOD);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
