`timescale 1ns/1ps

module reset_sync_tb;

  localparam real PERIOD_NS = 0.909;
  localparam real HIGH_NS = 0.454;
  localparam int WATCHDOG_EDGES = 20000;

  // CLOCK
  logic clk = 1'b0;
  longint edge_count = 0;
  realtime edge_time = -1.0;                   // time of the last rising edge

  initial begin
    forever begin
      #(PERIOD_NS - HIGH_NS);
      edge_count = edge_count + 1;
      edge_time = $realtime;
      clk = 1'b1;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // The pin falls ahead of the first edge, so that the synchronizer sees a
  // falling edge and clears at once.
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  wire logic_reset;
  wire port_reset;

  cva_reset_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .logic_reset(logic_reset),
    .port_reset(port_reset)
  );

  // RESULTS
  int failures = 0;
  int checks = 0;
  string trial = "power-on";

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("RESET SYNC FAIL at clk edge %0d, %0.3f ns (%s): %s", edge_count, $realtime, trial, message);
  endfunction

  // OUTPUT CHANGES
  // Away from test mode both outputs may change only at a rising clk edge,
  // and every change is kept with the edge that made it.
  logic judging = 1'b0;
  realtime pin_time = -1.0;                    // time of the last change of rst_n
  longint port_rise_edge = 0;
  longint port_fall_edge = 0;
  longint logic_rise_edge = 0;
  longint logic_fall_edge = 0;
  int port_changes = 0;
  int logic_changes = 0;

  always @(rst_n)
    pin_time = $realtime;

  always @(port_reset) begin
    if (judging && !test_mode) begin
      port_changes = port_changes + 1;
      if ($isunknown(port_reset))
        fail("port_reset unknown");
      if ($realtime != edge_time)
        fail($sformatf("port_reset changed to %b between clk edges, %0.3f ns after the last edge", port_reset,
                       $realtime - edge_time));
      if ($realtime == pin_time)
        fail($sformatf("port_reset changed to %b at the moment rst_n changed", port_reset));
      if (port_reset === 1'b1)
        port_rise_edge = edge_count;
      else
        port_fall_edge = edge_count;
    end
  end

  always @(logic_reset) begin
    if (judging && !test_mode) begin
      logic_changes = logic_changes + 1;
      if ($isunknown(logic_reset))
        fail("logic_reset unknown");
      if ($realtime != edge_time)
        fail($sformatf("logic_reset changed to %b between clk edges, %0.3f ns after the last edge", logic_reset,
                       $realtime - edge_time));
      if ($realtime == pin_time)
        fail($sformatf("logic_reset changed to %b at the moment rst_n changed", logic_reset));
      if (logic_reset === 1'b1)
        logic_rise_edge = edge_count;
      else
        logic_fall_edge = edge_count;
    end
  end

  // The ports must be closed whenever the logic is in reset. Both outputs
  // settle within the time step of an edge, so they are compared 1 ps after
  // every change.
  always @(logic_reset or port_reset) begin
    #(0.001);
    if (judging) begin
      checks = checks + 1;
      if (logic_reset === 1'b1 && port_reset !== 1'b1)
        fail($sformatf("logic_reset 1 with port_reset %b", port_reset));
    end
  end

  // WATCHDOG
  initial begin
    wait (edge_count == WATCHDOG_EDGES);
    $display("RESET SYNC FAIL: no end after %0d clk edges", WATCHDOG_EDGES);
    $fatal(1, "reset synchronizer testbench ran out of time");
  end

  // TRIALS
  // The pin falls fall_ns after a rising edge and rises rise_ns after the
  // rising edge that ends low_edges more periods. With low_edges at 0 it
  // rises rise_ns after the same edge, as a pulse. Counting edges from the
  // pin's change, the first edge after it being edge 1, port_reset must rise
  // at edge 2 and logic_reset at edge 3 after the fall, and both must fall
  // at edge 5 after the rise.
  task automatic reset_trial(input real fall_ns, input int low_edges, input real rise_ns);
    longint fall_edge;
    longint rise_edge;
    trial = $sformatf("fall %0.3f ns after an edge, %0d periods, rise %0.3f ns after an edge", fall_ns, low_edges,
                      rise_ns);
    port_changes = 0;
    logic_changes = 0;
    port_rise_edge = 0;
    port_fall_edge = 0;
    logic_rise_edge = 0;
    logic_fall_edge = 0;

    @(posedge clk);
    #(fall_ns);
    fall_edge = edge_count;
    rst_n = 1'b0;
    if (low_edges > 0) begin
      repeat (low_edges) @(posedge clk);
      #(rise_ns);
    end else begin
      #(rise_ns - fall_ns);
    end
    rise_edge = edge_count;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(0.1);

    checks = checks + 1;
    if (port_changes != 2 || logic_changes != 2)
      fail($sformatf("port_reset changed %0d times and logic_reset %0d times, twice each expected", port_changes,
                     logic_changes));
    if (port_rise_edge != fall_edge + 2)
      fail($sformatf("port_reset rose at edge %0d after the fall, edge 2 expected", port_rise_edge - fall_edge));
    if (logic_rise_edge != fall_edge + 3)
      fail($sformatf("logic_reset rose at edge %0d after the fall, edge 3 expected", logic_rise_edge - fall_edge));
    if (port_fall_edge != rise_edge + 5)
      fail($sformatf("port_reset fell at edge %0d after the rise, edge 5 expected", port_fall_edge - rise_edge));
    if (logic_fall_edge != rise_edge + 5)
      fail($sformatf("logic_reset fell at edge %0d after the rise, edge 5 expected", logic_fall_edge - rise_edge));
  endtask

  // With test_mode at 1 both outputs follow NOT rst_n at once.
  task automatic test_mode_trial(input real fall_ns, input real width_ns);
    trial = $sformatf("test mode, pulse of %0.3f ns from %0.3f ns after an edge", width_ns, fall_ns);
    @(posedge clk);
    #(fall_ns);
    rst_n = 1'b0;
    #(0.001);
    checks = checks + 1;
    if (logic_reset !== 1'b1 || port_reset !== 1'b1)
      fail($sformatf("rst_n low: logic_reset %b, port_reset %b", logic_reset, port_reset));
    #(width_ns - 0.001);
    rst_n = 1'b1;
    #(0.001);
    checks = checks + 1;
    if (logic_reset !== 1'b0 || port_reset !== 1'b0)
      fail($sformatf("rst_n high: logic_reset %b, port_reset %b", logic_reset, port_reset));
  endtask

  initial begin
    real fall_ns;
    real rise_ns;
    int trials;

    #(0.1);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (logic_reset !== 1'b0 || port_reset !== 1'b0)
      fail($sformatf("after the power-on reset: logic_reset %b, port_reset %b", logic_reset, port_reset));
    judging = 1'b1;
    trials = 0;

    // Resets of one to four periods, the pin falling at 18 places in the
    // period and rising at others.
    for (int step = 0; step < 18; step++) begin
      fall_ns = 0.01 + 0.05 * step;
      rise_ns = 0.895 - 0.05 * step;
      reset_trial(fall_ns, 1 + step % 4, rise_ns);
      trials = trials + 1;
    end

    // Pulses between two edges, from 5 ps to 0.8 ns.
    for (int step = 0; step < 12; step++) begin
      fall_ns = 0.02 + 0.07 * step;
      rise_ns = fall_ns + 0.005 + (0.88 - fall_ns) * (step % 3) / 2.0;
      reset_trial(fall_ns, 0, rise_ns);
      trials = trials + 1;
    end

    // Pulses shorter than a period across one edge.
    for (int step = 0; step < 6; step++) begin
      reset_trial(0.45 + 0.08 * step, 1, 0.04 + 0.05 * step);
      trials = trials + 1;
    end

    // Test mode.
    judging = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    for (int step = 0; step < 8; step++) begin
      test_mode_trial(0.03 + 0.11 * step, 0.1 + 0.15 * step);
      trials = trials + 1;
    end
    @(negedge clk);
    test_mode = 1'b0;
    repeat (8) @(posedge clk);

    if (failures == 0 && checks > 0) begin
      $display("RESET SYNC PASS: %0d trials, %0d checks", trials, checks);
      $finish;
    end else begin
      $display("RESET SYNC FAIL: %0d failed checks in %0d trials", failures, trials);
      $fatal(1, "reset synchronizer testbench failed");
    end
  end

endmodule
