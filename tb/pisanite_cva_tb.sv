`timescale 1ns/1ps

module pisanite_cva_tb;

  // FORMATS AND REGISTER MAP
  localparam int ROW_BEATS = 512;
  localparam int LOAD_BEATS = 4584;
  localparam int MAX_ROWS = 120;
  localparam int MAX_BEATS = MAX_ROWS * ROW_BEATS;
  localparam int SLOTS = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STRIP_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_STRIP_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_ROWS_OUT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h43564131;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] LOAD_ERROR = 32'h04;
  localparam logic [31:0] START_IGNORED = 32'h08;
  localparam logic [31:0] FRAME_ERROR = 32'h10;
  localparam logic [31:0] CORE_IN_RESET = 32'h20;
  localparam logic [31:0] WEIGHTS_LOADED = 32'h40;
  localparam logic [31:0] STICKY = DONE | LOAD_ERROR | START_IGNORED | FRAME_ERROR;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint edge_count = 0;          // clk rising edges so far, axi_clk rises on the odd ones
  real period_ns = 0.909;
  real high_ns;
  real low_ns;

  // Both clocks change in one process, so that their common edges fall in
  // one time step and every flop of either domain samples pre-edge values.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // Both pins fall ahead of the first clk edge. A pin that starts low gives
  // no falling edge, and the synchronizers would then clear one edge late.
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  initial begin
    #(0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end

  logic cost_valid = 1'b0;
  logic cost_ready;
  logic [63:0] cost_data = '0;
  logic cost_first = 1'b0;
  logic cost_last = 1'b0;

  logic agg_valid;
  logic agg_ready = 1'b0;
  logic [63:0] agg_data;
  logic agg_first;
  logic agg_last;

  logic wload_valid = 1'b0;
  logic wload_ready;
  logic [63:0] wload_data = '0;
  logic wload_first = 1'b0;
  logic wload_last = 1'b0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pisanite_cva dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .cost_first(cost_first),
    .cost_last(cost_last),
    .agg_valid(agg_valid),
    .agg_ready(agg_ready),
    .agg_data(agg_data),
    .agg_first(agg_first),
    .agg_last(agg_last),
    .wload_valid(wload_valid),
    .wload_ready(wload_ready),
    .wload_data(wload_data),
    .wload_first(wload_first),
    .wload_last(wload_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  int failures = 0;
  string test_name = "workload";
  string step = "reset";
  longint watchdog_edges = 200000;

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("BENCH FAIL at clk edge %0d (%s): %s", edge_count, step, message);
  endfunction

  // RANDOM SOURCES
  // One xorshift state per source, so that a seed gives the same traffic in
  // every simulator.
  int unsigned seed = 1;
  logic [31:0] cost_random = 32'h1;
  logic [31:0] agg_random = 32'h1;
  logic [31:0] wload_random = 32'h1;
  logic [31:0] axi_random_state = 32'h1;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int roll(inout logic [31:0] state);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % 100);
  endfunction

  // TEST DATA
  logic [63:0] weight_memory [0:SLOTS*LOAD_BEATS-1];
  logic [63:0] input_memory [0:SLOTS*MAX_BEATS-1];
  logic [63:0] expected_memory [0:SLOTS*MAX_BEATS-1];
  logic [7:0] quads_word [0:0];
  string case_root = "tests/cases";
  int slot_quads [SLOTS];
  int slot_beats [SLOTS];

  function automatic int count_lines(input string path);
    int file;
    int code;
    int lines;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    code = $fscanf(file, "%h", value);
    while (code == 1) begin
      lines = lines + 1;
      code = $fscanf(file, "%h", value);
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case(input int slot, input string name);
    string directory;
    int lines;
    directory = {case_root, "/", name};

    lines = count_lines({directory, "/quads.hex"});
    if (lines != 1) begin
      fail($sformatf("%s/quads.hex has %0d lines, 1 expected", directory, lines));
      finish_run();
    end
    $readmemh({directory, "/quads.hex"}, quads_word);
    slot_quads[slot] = int'(quads_word[0]);
    slot_beats[slot] = slot_quads[slot] * 4 * ROW_BEATS;
    if (slot_quads[slot] < 1 || slot_quads[slot] > 30) begin
      fail($sformatf("%s/quads.hex holds QUADS %0d", directory, slot_quads[slot]));
      finish_run();
    end

    lines = count_lines({directory, "/weights.hex"});
    if (lines != LOAD_BEATS) begin
      fail($sformatf("%s/weights.hex has %0d lines, %0d expected", directory, lines, LOAD_BEATS));
      finish_run();
    end
    $readmemh({directory, "/weights.hex"}, weight_memory, slot * LOAD_BEATS, slot * LOAD_BEATS + LOAD_BEATS - 1);

    lines = count_lines({directory, "/input.hex"});
    if (lines != slot_beats[slot]) begin
      fail($sformatf("%s/input.hex has %0d lines, %0d expected", directory, lines, slot_beats[slot]));
      finish_run();
    end
    $readmemh({directory, "/input.hex"}, input_memory, slot * MAX_BEATS, slot * MAX_BEATS + slot_beats[slot] - 1);

    lines = count_lines({directory, "/expected.hex"});
    if (lines != slot_beats[slot]) begin
      fail($sformatf("%s/expected.hex has %0d lines, %0d expected", directory, lines, slot_beats[slot]));
      finish_run();
    end
    $readmemh({directory, "/expected.hex"}, expected_memory, slot * MAX_BEATS, slot * MAX_BEATS + slot_beats[slot] - 1);

    $display("case %s: H = %0d, slot %0d", name, slot_quads[slot] * 4, slot);
  endtask

  // CORE PORT STATE
  // A clk edge counts as low when rst_n was low at any moment since the edge
  // before it, which also catches a pulse between two edges. The ports are
  // closed at an edge when the third, fourth or fifth edge before it was
  // low, that is from the fourth edge after the pin falls to the sixth edge
  // after it rises. With test_mode at 1 the pin acts directly, and the
  // window is the edge after each edge that saw the pin low.
  logic core_low_since_edge = 1'b0;            // rst_n low at some moment since the last clk edge
  logic [5:0] core_low_edges = '0;             // low clk edges, the last one in bit 0
  logic core_pin_at_edge = 1'b1;               // rst_n at the last clk edge
  wire core_in_reset = test_mode ? !core_pin_at_edge : (|core_low_edges[4:2]);

  always @(negedge rst_n)
    core_low_since_edge = 1'b1;

  logic cost_enable = 1'b0;
  int cost_slot = 0;
  int cost_beats = 0;
  int cost_next = 0;
  int cost_limit = 0;
  int cost_junk = 0;                           // beats without cost_first still to offer ahead of beat 0
  int cost_gap_pct = 0;
  logic cost_bursts = 1'b0;                    // redraw the gap rate every 64 beats
  int cost_first_error = -1;                   // beat that carries a stray cost_first
  int cost_last_error_a = -1;                  // beats whose cost_last is inverted
  int cost_last_error_b = -1;
  int cost_on_port = 0;                        // -1 for a beat that the tile must drop
  int cost_sent = 0;
  logic cost_resumed = 1'b0;                   // the rest of a strip cut by a core reset, then resume_slot
  int resume_slot = 0;
  int cost_junk_sent = 0;
  logic cost_allowed = 1'b0;                   // START written, strip input not complete
  logic cost_first_every = 1'b0;               // cost_first on every beat of the strip
  int source_pace = 1;                         // cost and weight beats only at edges e where
  int source_phase = 0;                        // e % source_pace == source_phase

  logic agg_active = 1'b0;
  int agg_slot = 0;
  int agg_beats = 0;
  int agg_count = 0;
  int agg_ready_pct = 100;
  logic agg_bursts = 1'b0;
  int agg_stall = 0;
  int agg_hold_at = -1;
  int end_phase = -1;                          // 1: last beat at an axi_clk rising edge, 0: between them
  int agg_mismatches = 0;
  logic agg_waiting = 1'b0;
  logic [65:0] agg_waiting_beat = '0;
  logic agg_stray_reported = 1'b0;
  longint row_end_edge [0:MAX_ROWS-1];
  longint last_beat_edge = 0;
  int irq_rises_at_end = 0;

  logic wload_enable = 1'b0;
  int wload_slot = 0;
  int wload_next = 0;
  int wload_limit = 0;
  int wload_last_at = LOAD_BEATS - 1;
  int wload_gap_pct = 0;
  longint wload_offer_edge = 0;                // first edge at which wload_first may be on the port
  logic wload_single = 1'b0;                   // wload_first and wload_last on every beat
  int wload_on_port = 0;
  int wload_sent = 0;
  int wload_transfers = 0;
  longint wload_final_edge = 0;
  logic load_in_progress = 1'b0;
  logic weights_complete = 1'b0;               // a load ended on beat 4,583 with wload_last, no reset since
  int load_count = 0;
  longint load_start_edge = 0;
  logic load_started_at_close = 1'b0;           // wload_first taken at the edge where wload_ready fell
  longint load_end_edge = 0;

  logic strip_running = 1'b0;
  longint strip_start_edge = 0;
  logic wload_ready_seen = 1'b0;
  longint wload_ready_fall_edge = 0;           // last edge with wload_ready at 1 before it fell
  logic cost_ready_seen = 1'b0;
  longint cost_ready_rise_edge = 0;            // first edge with cost_ready at 1 after it rose

  // AXI PORT STATE
  // The same window in axi_clk edges.
  logic axi_low_since_edge = 1'b0;             // axi_rst_n low at some moment since the last axi_clk edge
  logic [5:0] axi_low_edges = '0;              // low axi_clk edges, the last one in bit 0
  logic axi_pin_at_edge = 1'b1;                // axi_rst_n at the last axi_clk edge
  wire axi_in_reset = test_mode ? !axi_pin_at_edge : (|axi_low_edges[4:2]);

  always @(negedge axi_rst_n)
    axi_low_since_edge = 1'b1;

  logic axi_random = 1'b0;
  logic write_response_due = 1'b0;
  int reads_outstanding = 0;
  logic b_waiting = 1'b0;
  logic [1:0] b_waiting_resp = '0;
  logic r_waiting = 1'b0;
  logic [33:0] r_waiting_beat = '0;
  logic irq_level = 1'b0;
  int irq_rises = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  longint release_edge = 0;                    // edge before the last rise of a reset pin

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL watchdog at clk edge %0d (%s): cost %0d of %0d, agg %0d of %0d, weights %0d",
               edge_count, step, cost_sent, cost_beats, agg_count, agg_beats, wload_sent);
      $finish;
    end
  end

  // CORE PORTS
  always @(posedge clk) begin : core_ports
    logic cost_taken;
    logic wload_taken;
    logic agg_taken;
    logic next_ready;
    logic [63:0] expected;
    logic first_expected;
    logic last_expected;
    logic [31:0] draw;
    logic power_on;

    // Up to the third edge of the power-on reset the handshake outputs are
    // still undefined, and from any start state nothing there counts.
    power_on = (edge_count <= 3);
    cost_taken = !power_on && (cost_valid === 1'b1) && (cost_ready === 1'b1);
    wload_taken = !power_on && (wload_valid === 1'b1) && (wload_ready === 1'b1);
    agg_taken = !power_on && (agg_valid === 1'b1) && (agg_ready === 1'b1);
    core_low_edges <= {core_low_edges[4:0], core_low_since_edge || (rst_n !== 1'b1)};
    core_low_since_edge = (rst_n !== 1'b1);
    core_pin_at_edge <= (rst_n === 1'b1);

    // Reset window
    // The power-on reset leaves the outputs unknown up to its third edge.
    if (edge_count > 3) begin
      if ($isunknown({cost_ready, wload_ready, agg_valid}))
        fail($sformatf("unknown handshake output: cost_ready %b wload_ready %b agg_valid %b",
                       cost_ready, wload_ready, agg_valid));
      if (core_in_reset && (cost_ready === 1'b1 || wload_ready === 1'b1 || agg_valid === 1'b1))
        fail($sformatf("core port active while the core is in reset: cost_ready %b wload_ready %b agg_valid %b",
                       cost_ready, wload_ready, agg_valid));
    end
    if (core_in_reset) begin
      strip_running = 1'b0;
      agg_active = 1'b0;
      cost_allowed = 1'b0;
      load_in_progress = 1'b0;
      weights_complete = 1'b0;
    end

    // Strips and loads
    if (!power_on && cost_ready === 1'b1 && wload_ready === 1'b1)
      fail("cost_ready and wload_ready are 1 at one edge");
    if (!power_on && cost_ready === 1'b1 && !weights_complete)
      fail("cost_ready is 1 while no complete weight set is loaded");
    // A wload_first taken at the edge where wload_ready falls for an armed
    // strip reopens the port one edge later, since the ready is registered
    // ahead of the beat's port flop.
    if (load_in_progress && edge_count == load_start_edge + 1 && wload_ready_seen === 1'b1
        && wload_ready !== 1'b1)
      load_started_at_close = 1'b1;
    else if (!power_on && cost_allowed && !strip_running && !weights_complete && !core_in_reset
             && wload_ready !== 1'b1)
      fail("wload_ready is 0 while an armed strip waits for a complete load");
    if (wload_ready_seen === 1'b1 && wload_ready !== 1'b1)
      wload_ready_fall_edge = edge_count - 1;
    if (cost_ready_seen !== 1'b1 && cost_ready === 1'b1)
      cost_ready_rise_edge = edge_count;
    wload_ready_seen = wload_ready;
    cost_ready_seen = cost_ready;

    // Cost transfers
    if (cost_taken) begin
      if (wload_taken)
        fail("a cost beat and a weight beat were accepted at one edge");
      if (!cost_allowed)
        fail($sformatf("cost beat %0d accepted with no strip armed", cost_on_port));
      if (load_in_progress)
        fail($sformatf("cost beat %0d accepted during a weight load", cost_on_port));
      if (!weights_complete)
        fail($sformatf("cost beat %0d accepted while no complete weight set is loaded", cost_on_port));
      if (cost_on_port < 0) begin
        cost_junk_sent = cost_junk_sent + 1;
      end else begin
        if (cost_on_port == 0 && !strip_running) begin
          strip_running = 1'b1;
          strip_start_edge = edge_count;
        end
        cost_sent = cost_on_port + 1;
        if (cost_sent == cost_beats)
          cost_allowed = 1'b0;
      end
    end

    // Weight transfers
    if (wload_taken) begin
      if (strip_running)
        fail($sformatf("weight beat %0d accepted while a strip runs", wload_on_port));
      wload_sent = wload_on_port + 1;
      wload_transfers = wload_transfers + 1;
      wload_final_edge = edge_count;
      if (wload_first === 1'b1) begin
        load_started_at_close = 1'b0;
        load_in_progress = 1'b1;
        weights_complete = 1'b0;
        load_count = 1;
        load_start_edge = edge_count;
      end else if (load_in_progress) begin
        load_count = load_count + 1;
      end
      if (load_in_progress && (wload_last === 1'b1 || load_count == LOAD_BEATS)) begin
        load_in_progress = 1'b0;
        weights_complete = (wload_last === 1'b1) && (load_count == LOAD_BEATS);
        load_end_edge = edge_count;
      end
    end

    // Aggregated transfers
    if (agg_waiting && !core_in_reset &&
        (agg_valid !== 1'b1 || {agg_first, agg_last, agg_data} !== agg_waiting_beat))
      fail("the tile withdrew or changed an aggregated beat that it had offered");
    agg_waiting = !power_on && (agg_valid === 1'b1) && (agg_ready !== 1'b1) && !core_in_reset;
    agg_waiting_beat = {agg_first, agg_last, agg_data};

    if (agg_taken) begin
      if (!agg_active) begin
        fail("aggregated beat with no strip expected");
      end else begin
        expected = expected_memory[agg_slot * MAX_BEATS + agg_count];
        first_expected = (agg_count == 0);
        last_expected = (agg_count % ROW_BEATS == ROW_BEATS - 1);
        if (agg_data !== expected || agg_first !== first_expected || agg_last !== last_expected) begin
          agg_mismatches = agg_mismatches + 1;
          if (agg_mismatches <= 8)
            fail($sformatf("beat %0d (row %0d, x %0d, d %0d): expected %h first %b last %b, seen %h first %b last %b",
                           agg_count, agg_count / ROW_BEATS, (agg_count % ROW_BEATS) / 32, agg_count % 32,
                           expected, first_expected, last_expected, agg_data, agg_first, agg_last));
        end
        if (last_expected)
          row_end_edge[agg_count / ROW_BEATS] = edge_count;
        agg_count = agg_count + 1;
        if (agg_count == agg_beats) begin
          agg_active = 1'b0;
          strip_running = 1'b0;
          last_beat_edge = edge_count;
          irq_rises_at_end = irq_rises;
          if (end_phase >= 0 && int'(edge_count % 2) != end_phase)
            fail("the strip's last beat fell on the wrong clock phase");
        end
      end
    end else if (!power_on && agg_valid === 1'b1 && !agg_active && !core_in_reset && !agg_stray_reported) begin
      fail("agg_valid raised with no strip expected");
      agg_stray_reported = 1'b1;
    end

    // Cost source
    if (cost_valid !== 1'b1 || cost_taken || !cost_enable) begin
      cost_valid <= 1'b0;
      if (cost_enable) begin
        if (cost_junk > 0) begin
          cost_valid <= 1'b1;
          cost_data <= {next_random(cost_random), next_random(cost_random)};
          cost_first <= 1'b0;
          cost_last <= 1'b0;
          cost_on_port = -1;
          cost_junk = cost_junk - 1;
        end else begin
          if (cost_resumed && cost_next == cost_beats) begin
            cost_resumed = 1'b0;
            cost_slot = resume_slot;
            cost_beats = slot_beats[resume_slot];
            cost_limit = cost_beats;
            cost_next = 0;
            cost_sent = 0;
          end
          if (cost_next < cost_beats && cost_next < cost_limit && (edge_count + 1) % source_pace == source_phase
              && roll(cost_random) >= cost_gap_pct) begin
            if (cost_bursts && cost_next % 64 == 63)
              cost_gap_pct = (roll(cost_random) < 40) ? 0 : ((roll(cost_random) < 50) ? 30 : 80);
            cost_valid <= 1'b1;
            cost_data <= input_memory[cost_slot * MAX_BEATS + cost_next];
            cost_first <= (cost_next == 0) || (cost_next == cost_first_error) || cost_first_every;
            cost_last <= ((cost_next % ROW_BEATS) == ROW_BEATS - 1) ^ (cost_next == cost_last_error_a)
                         ^ (cost_next == cost_last_error_b);
            cost_on_port = cost_resumed ? -1 : cost_next;
            cost_next = cost_next + 1;
          end
        end
      end
    end

    // Weight source
    if (wload_valid !== 1'b1 || wload_taken || !wload_enable) begin
      wload_valid <= 1'b0;
      if (wload_enable && wload_next < wload_limit && edge_count + 1 >= wload_offer_edge
          && (edge_count + 1) % source_pace == source_phase && roll(wload_random) >= wload_gap_pct) begin
        wload_valid <= 1'b1;
        wload_data <= weight_memory[wload_slot * LOAD_BEATS + (wload_next % LOAD_BEATS)];
        wload_first <= (wload_next == 0) || wload_single;
        wload_last <= (wload_next == wload_last_at) || wload_single;
        wload_on_port = wload_next;
        wload_next = wload_next + 1;
      end
    end

    // Aggregated sink
    next_ready = 1'b1;
    if (agg_ready_pct < 100)
      next_ready = (roll(agg_random) < agg_ready_pct);
    if (agg_bursts) begin
      draw = next_random(agg_random);
      if (agg_stall > 0)
        agg_stall = agg_stall - 1;
      else if (draw % 3000 == 0)
        agg_stall = 200 + int'((draw >> 12) % 1000);
      if (agg_stall > 0)
        next_ready = 1'b0;
    end
    if (agg_active && end_phase >= 0 && agg_count == agg_beats - 1)
      next_ready = (int'((edge_count + 1) % 2) == end_phase);
    if (agg_hold_at >= 0 && agg_count >= agg_hold_at)
      next_ready = 1'b0;
    agg_ready <= next_ready;
  end

  // AXI PORT CHECKS
  always @(posedge axi_clk) begin : axi_ports
    logic low_now;
    logic near_reset;
    low_now = axi_low_since_edge || (axi_rst_n !== 1'b1);
    near_reset = test_mode ? (low_now || axi_in_reset) : (low_now || (|axi_low_edges[4:0]));
    axi_low_edges <= {axi_low_edges[4:0], low_now};
    axi_low_since_edge = (axi_rst_n !== 1'b1);
    axi_pin_at_edge <= (axi_rst_n === 1'b1);

    // The third axi_clk edge of the power-on reset is clk edge 5.
    if (edge_count > 6) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
        fail("unknown AXI handshake output or irq");
      if (axi_in_reset && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_bvalid === 1'b1
                           || s_axi_arready === 1'b1 || s_axi_rvalid === 1'b1 || irq === 1'b1))
        fail($sformatf("AXI port or irq active in register reset: aw %b w %b b %b ar %b r %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
    end

    // The master drops its accesses once it sees the pin low, while the
    // port may still answer up to the third edge.
    if (!near_reset) begin
      if (s_axi_bvalid === 1'b1 && !write_response_due)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && reads_outstanding == 0)
        fail("read data with no read outstanding");
    end
    if (!axi_in_reset) begin
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_waiting_resp))
        fail("the write response was withdrawn or changed before bready");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_waiting_beat))
        fail("the read data was withdrawn or changed before rready");
    end
    // Up to the third axi_clk edge of the power-on reset (clk edge 6) the
    // outputs are still undefined, so no response counts as offered there.
    b_waiting = (edge_count > 6) && (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1) && !axi_in_reset;
    b_waiting_resp = s_axi_bresp;
    r_waiting = (edge_count > 6) && (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1) && !axi_in_reset;
    r_waiting_beat = {s_axi_rresp, s_axi_rdata};

    if (irq === 1'b1 && !irq_level)
      irq_rises = irq_rises + 1;
    irq_level = (irq === 1'b1);
  end

  // AXI MASTER
  // Tasks drive at the clk falling edge after an axi_clk rising edge and
  // sample at the one before the next. Verilator lets a task's assignment at
  // a clock edge reach flops at that same edge, so tasks never act on one.
  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // order 0 offers address and data together, 1 offers the data gap cycles
  // after the address was taken, 2 the address gap cycles after the data.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, output logic [1:0] response, output logic completed);
    int cycles;
    int aw_at;
    int w_at;
    logic aw_done;
    logic w_done;
    logic aw_fire;
    logic w_fire;
    logic b_fire;

    aw_at = (order == 2) ? -1 : 0;
    w_at = (order == 1) ? -1 : 0;
    if (axi_random) begin
      if (aw_at == 0)
        aw_at = int'(next_random(axi_random_state) % 4);
      if (w_at == 0)
        w_at = int'(next_random(axi_random_state) % 4);
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    completed = 1'b0;
    response = 2'b11;

    axi_drive_point();
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_at >= 0 && cycles >= aw_at) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!w_done && w_at >= 0 && cycles >= w_at) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      axi_sample_point();
      aw_fire = (s_axi_awvalid === 1'b1) && (s_axi_awready === 1'b1);
      w_fire = (s_axi_wvalid === 1'b1) && (s_axi_wready === 1'b1);
      axi_drive_point();
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      cycles = cycles + 1;
      if (aw_fire) begin
        aw_done = 1'b1;
        aw_edge = edge_count;
        s_axi_awvalid = 1'b0;
        if (order == 1)
          w_at = cycles + gap;
      end
      if (w_fire) begin
        w_done = 1'b1;
        w_edge = edge_count;
        s_axi_wvalid = 1'b0;
        if (order == 2)
          aw_at = cycles + gap;
      end
      if (cycles > 200) begin
        fail($sformatf("write to %h not accepted within 200 axi_clk cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    write_response_due = 1'b1;
    cycles = 0;
    forever begin
      s_axi_bready = !axi_random || (roll(axi_random_state) < 60);
      axi_sample_point();
      b_fire = (s_axi_bvalid === 1'b1) && (s_axi_bready === 1'b1);
      response = s_axi_bresp;
      axi_drive_point();
      if (axi_rst_n !== 1'b1) begin
        s_axi_bready = 1'b0;
        write_response_due = 1'b0;
        return;
      end
      if (b_fire)
        break;
      cycles = cycles + 1;
      if (cycles > 200) begin
        fail($sformatf("no write response for %h within 200 axi_clk cycles", address));
        s_axi_bready = 1'b0;
        write_response_due = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    write_response_due = 1'b0;
    completed = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, input int ready_delay,
                          output logic [31:0] data, output logic [1:0] response, output logic completed);
    int cycles;
    int ar_at;
    logic ar_done;
    logic ar_fire;
    logic r_fire;

    ar_at = ar_delay;
    if (axi_random)
      ar_at = ar_at + int'(next_random(axi_random_state) % 4);
    ar_done = 1'b0;
    cycles = 0;
    completed = 1'b0;
    response = 2'b11;
    data = '0;

    axi_drive_point();
    while (!ar_done) begin
      if (cycles >= ar_at) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      axi_sample_point();
      ar_fire = (s_axi_arvalid === 1'b1) && (s_axi_arready === 1'b1);
      axi_drive_point();
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      cycles = cycles + 1;
      if (ar_fire) begin
        ar_done = 1'b1;
        ar_edge = edge_count;
        s_axi_arvalid = 1'b0;
      end
      if (cycles > 200) begin
        fail($sformatf("read of %h not accepted within 200 axi_clk cycles", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    reads_outstanding = reads_outstanding + 1;
    cycles = 0;
    forever begin
      s_axi_rready = (cycles >= ready_delay) && (!axi_random || (roll(axi_random_state) < 60));
      axi_sample_point();
      r_fire = (s_axi_rvalid === 1'b1) && (s_axi_rready === 1'b1);
      data = s_axi_rdata;
      response = s_axi_rresp;
      axi_drive_point();
      if (axi_rst_n !== 1'b1) begin
        s_axi_rready = 1'b0;
        reads_outstanding = 0;
        return;
      end
      if (r_fire)
        break;
      cycles = cycles + 1;
      if (cycles > 200) begin
        fail($sformatf("no read data for %h within 200 axi_clk cycles", address));
        s_axi_rready = 1'b0;
        reads_outstanding = 0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    reads_outstanding = reads_outstanding - 1;
    completed = 1'b1;
  endtask

  // Two reads, the second address offered as soon as the first is taken,
  // with rready held low for the first hold cycles. Returns the beats taken.
  task automatic read_two(input logic [11:0] first_address, input logic [11:0] second_address, input int hold,
                          output logic [31:0] first_value, output logic [31:0] second_value, output int beats);
    int cycles;
    int addresses;
    logic ar_fire;
    logic r_fire;
    logic [31:0] data;
    addresses = 0;
    beats = 0;
    cycles = 0;
    first_value = '0;
    second_value = '0;
    axi_drive_point();
    while (beats < 2) begin
      if (addresses < 2) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = (addresses == 0) ? first_address : second_address;
      end
      s_axi_rready = (cycles >= hold);
      axi_sample_point();
      ar_fire = (s_axi_arvalid === 1'b1) && (s_axi_arready === 1'b1);
      r_fire = (s_axi_rvalid === 1'b1) && (s_axi_rready === 1'b1);
      data = s_axi_rdata;
      if (r_fire && s_axi_rresp !== OKAY)
        fail($sformatf("pipelined read answered %b", s_axi_rresp));
      axi_drive_point();
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        reads_outstanding = 0;
        return;
      end
      cycles = cycles + 1;
      if (ar_fire) begin
        addresses = addresses + 1;
        reads_outstanding = reads_outstanding + 1;
        s_axi_arvalid = 1'b0;
      end
      if (r_fire) begin
        if (beats == 0)
          first_value = data;
        else
          second_value = data;
        beats = beats + 1;
        reads_outstanding = reads_outstanding - 1;
      end
      if (cycles > 200) begin
        fail("pipelined reads did not complete within 200 axi_clk cycles");
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        reads_outstanding = 0;
        return;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // A register reset at each of the first cycles of two reads and of a
  // write whose data follows its address, so that it lands in every phase
  // of both channels, with the pin falling at four places in the axi_clk
  // period. Nothing may answer after the release but the next access, which
  // must be taken within eight axi_clk cycles.
  task automatic register_reset_sweep();
    real fall_offset_ns [4] = '{0.0, 0.3, 0.75, 1.2};   // after the drive point, 0.45 ns after an axi_clk edge
    logic [31:0] first_value;
    logic [31:0] second_value;
    int beats;
    logic [1:0] response;
    logic completed;
    logic [31:0] value;
    for (int delay = 0; delay < 8; delay++) begin
      write_register(ADDR_STRIP_CONFIG, 32'h0C);
      fork
        if (delay % 2 == 0)
          read_two(ADDR_ID, ADDR_STRIP_CONFIG, 6, first_value, second_value, beats);
        else
          axi_write(ADDR_STRIP_CONFIG, 32'h13, 4'hF, 1, 3, response, completed);
        begin
          repeat (delay / 2 + 1) axi_drive_point();
          #(fall_offset_ns[delay % 4]);
          axi_rst_n = 1'b0;
        end
      join
      repeat (6) @(negedge clk);
      release_edge = edge_count;
      axi_rst_n = 1'b1;
      axi_read(ADDR_ID, 0, 0, value, response, completed);
      if (!completed || response !== OKAY || value !== ID_VALUE)
        fail($sformatf("read after register reset %0d returned %h, %b", delay, value, response));
      else if (ar_edge - release_edge > 16)
        fail($sformatf("read after register reset %0d taken %0d clk edges after release", delay,
                       ar_edge - release_edge));
      expect_register(ADDR_STRIP_CONFIG, 32'h0, "STRIP_CONFIG after a register reset in mid-access");
    end
    read_two(ADDR_ID, ADDR_STRIP_CONFIG, 6, first_value, second_value, beats);
    write_register(ADDR_STRIP_CONFIG, 32'h0C);
    read_two(ADDR_STRIP_CONFIG, ADDR_ID, 3, first_value, second_value, beats);
    if (beats != 2 || first_value !== 32'h0C || second_value !== ID_VALUE)
      fail($sformatf("pipelined reads returned %0d beats, %h and %h", beats, first_value, second_value));
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int order = 0,
                                input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    logic completed;
    axi_write(address, data, strobe, order, 2, response, completed);
    if (!completed)
      fail($sformatf("write of %h to %h did not complete", data, address));
    else if (response !== expected_response)
      fail($sformatf("write to %h answered %b, %b expected", address, response, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    logic completed;
    axi_read(address, 0, 0, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response !== expected_response)
      fail($sformatf("read of %h answered %b, %b expected", address, response, expected_response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input logic [1:0] expected_response = OKAY);
    logic [31:0] value;
    read_register(address, value, expected_response);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, %h expected", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input int reads,
                             input string what);
    logic [31:0] value;
    for (int read = 0; read < reads; read++) begin
      read_register(ADDR_STATUS, value);
      if ((value & mask) === expected)
        return;
    end
    fail($sformatf("%s: STATUS %h after %0d reads, expected %h under mask %h", what, value, reads, expected, mask));
  endtask

  task automatic expect_irq(input logic level, input int cycles, input string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      axi_sample_point();
      if (irq === level)
        return;
    end
    if (irq !== level)
      fail($sformatf("%s: irq is %b after %0d axi_clk cycles", what, irq, cycles));
  endtask

  // W1C AGAINST AN EVENT
  // A two-beat load raises LOAD_ERROR at its wload_last beat, and a W1C of
  // LOAD_ERROR follows one axi_clk cycle later in each round, so the write
  // crosses the event. An event before the write shows as an irq pulse and a
  // cleared bit, one at or after it as a bit that stays 1. A bit at 0
  // without an irq pulse is a lost event.
  task automatic w1c_against_event();
    logic [31:0] value;
    int rises;
    int kept;
    int cleared;
    kept = 0;
    cleared = 0;
    write_register(ADDR_STATUS, LOAD_ERROR);
    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR);
    for (int delay = 0; delay < 12; delay++) begin
      axi_drive_point();
      rises = irq_rises;
      fork
        begin
          repeat (delay) axi_drive_point();
          write_register(ADDR_STATUS, LOAD_ERROR);
        end
        begin
          start_load(0, 0, 2, 1);
          wait (wload_sent == 2);
          @(negedge clk);
          wload_enable = 1'b0;
        end
      join
      repeat (8) @(posedge axi_clk);
      read_register(ADDR_STATUS, value);
      if ((value & LOAD_ERROR) != 0) begin
        if (cleared > 0)
          fail($sformatf("LOAD_ERROR kept through a W1C %0d axi_clk cycles after the load, cleared by earlier ones",
                         delay));
        kept = kept + 1;
        write_register(ADDR_STATUS, LOAD_ERROR);
        expect_irq(1'b0, 4, "irq after the kept LOAD_ERROR was cleared");
      end else begin
        if (irq_rises == rises)
          fail($sformatf("LOAD_ERROR lost: 0 after a W1C %0d axi_clk cycles after the load began, no irq pulse",
                         delay));
        cleared = cleared + 1;
      end
    end
    $display("W1C against LOAD_ERROR: %0d rounds kept the bit, %0d cleared it", kept, cleared);
    if (kept == 0 || cleared == 0)
      fail("the W1C writes did not cross the LOAD_ERROR events");
  endtask

  // READ AND WRITE AT ONE EDGE
  // The read is delayed by 0 to 3 cycles until its address is taken at the
  // edge that takes the write's last half.
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] old_value,
                                input logic [31:0] new_value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic write_done;
    logic read_done;
    logic [31:0] value;
    logic met;
    longint write_edge;
    met = 1'b0;
    for (int delay = 0; delay < 4 && !met; delay++) begin
      write_register(address, old_value);
      fork
        axi_write(address, new_value, 4'hF, 0, 0, write_response, write_done);
        axi_read(address, delay, 0, value, read_response, read_done);
      join
      write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
        fail("the concurrent read and write did not both complete with OKAY");
      if (ar_edge == write_edge) begin
        met = 1'b1;
        if (value !== old_value)
          fail($sformatf("read at the write's edge returned %h, the old value %h expected", value, old_value));
      end else if (ar_edge + 2 <= write_edge && value !== old_value) begin
        fail($sformatf("read taken before the write returned %h, %h expected", value, old_value));
      end
      expect_register(address, new_value, "value after the concurrent write");
    end
    if (!met)
      fail("no read address was taken at the edge that completed a write of the same register");
  endtask

  // RESETS
  task automatic reset_tile();
    step = "reset";
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
  endtask

  task automatic check_core_in_reset();
    poll_status(CORE_IN_RESET, CORE_IN_RESET, 8, "CORE_IN_RESET while rst_n is low");
    expect_status(BUSY | WEIGHTS_LOADED, 32'h0, "BUSY and WEIGHTS_LOADED while rst_n is low");
    expect_register(ADDR_STRIP_CYCLES, 32'h0, "STRIP_CYCLES while rst_n is low");
  endtask

  // rst_n falls offset_ns after a clk rising edge.
  task automatic assert_core_reset(input real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
  endtask

  // The weight source holds a beat on the port through the reset. It must be
  // taken no later than the seventh clk edge after rst_n rises, which is the
  // first edge that the ports may transfer at. With test_mode at 1 it is the
  // second edge. The pin rises at the next falling clk edge, or offset_ns
  // after the next rising edge.
  task automatic release_core_reset(input int edges = 7, input real offset_ns = 0.0);
    int transfers_before;
    logic [31:0] value;
    if (offset_ns > 0.0) begin
      @(posedge clk);
      #(offset_ns);
    end else begin
      @(negedge clk);
    end
    transfers_before = wload_transfers;
    release_edge = edge_count;
    rst_n = 1'b1;
    fork
      read_register(ADDR_STATUS, value);
      begin
        while (edge_count < release_edge + edges && wload_transfers == transfers_before)
          @(negedge clk);
        if (wload_transfers == transfers_before)
          fail($sformatf("no weight beat taken within %0d clk edges of the core reset's release", edges));
        else
          $display("first weight beat after the core reset taken at clk edge %0d, %0d edges after release",
                   wload_final_edge, wload_final_edge - release_edge);
      end
    join
  endtask

  // A core reset pulse of width_ns that starts offset_ns after a clk rising
  // edge. With a negative offset it spans that edge, which is how a pulse
  // reaches the logic with test_mode at 1. A weight beat waiting on the port
  // must be taken within the given edges of the pin's rise, as after a
  // longer reset.
  task automatic pulse_core_reset(input real offset_ns, input real width_ns, input int edges);
    int transfers_before;
    @(negedge clk);
    #(low_ns + offset_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    release_edge = edge_count;
    transfers_before = wload_transfers;
    $display("core reset pulse of %0.2f ns from %0.2f ns after clk edge %0d", width_ns, offset_ns,
             (offset_ns < 0.0) ? edge_count - 1 : edge_count);
    while (edge_count < release_edge + edges && wload_transfers == transfers_before)
      @(negedge clk);
    if (wload_transfers == transfers_before)
      fail($sformatf("no weight beat taken within %0d clk edges of the core reset pulse", edges));
    else
      $display("first weight beat after the pulse taken %0d edges after it", wload_final_edge - release_edge);
  endtask

  // LOADS
  task automatic start_load(input int slot, input int gap_pct, input int beats, input int last_at);
    @(negedge clk);
    wload_slot = slot;
    wload_next = 0;
    wload_sent = 0;
    wload_limit = beats;
    wload_last_at = last_at;
    wload_gap_pct = gap_pct;
    wload_offer_edge = 0;
    wload_enable = 1'b1;
  endtask

  task automatic finish_load(input logic without_gaps);
    wait (wload_sent == wload_limit);
    @(negedge clk);
    wload_enable = 1'b0;
    if (without_gaps && load_end_edge - load_start_edge != LOAD_BEATS - 1 + load_started_at_close)
      fail($sformatf("wload_ready fell during the load: %0d edges for %0d beats",
                     load_end_edge - load_start_edge + 1, LOAD_BEATS));
    poll_status(WEIGHTS_LOADED | LOAD_ERROR, WEIGHTS_LOADED, 16, "WEIGHTS_LOADED after a complete load");
  endtask

  task automatic load_weights(input int slot, input int gap_pct);
    start_load(slot, gap_pct, LOAD_BEATS, LOAD_BEATS - 1);
    finish_load(gap_pct == 0);
  endtask

  // STRIPS
  task automatic offer_strip(input int slot, input int gap_pct, input int junk = 0, input int limit = -1);
    @(negedge clk);
    cost_slot = slot;
    cost_beats = slot_beats[slot];
    cost_next = 0;
    cost_limit = (limit < 0) ? cost_beats : limit;
    cost_junk = junk;
    cost_gap_pct = gap_pct;
    cost_first_error = -1;
    cost_last_error_a = -1;
    cost_last_error_b = -1;
    cost_sent = 0;
    cost_junk_sent = 0;
    cost_resumed = 1'b0;
    cost_enable = 1'b1;
  endtask

  // A source that was not reset offers the rest of its cut strip, which the
  // tile must drop, and then the strip of slot from its first beat.
  task automatic resume_strip(input int slot);
    @(negedge clk);
    resume_slot = slot;
    cost_junk_sent = 0;
    cost_resumed = 1'b1;
    if (cost_valid === 1'b1)
      cost_on_port = -1;
  endtask

  task automatic expect_strip(input int slot, input int phase);
    @(negedge clk);
    agg_slot = slot;
    agg_beats = slot_beats[slot];
    agg_count = 0;
    agg_mismatches = 0;
    agg_stray_reported = 1'b0;
    end_phase = phase;
    for (int row = 0; row < MAX_ROWS; row++)
      row_end_edge[row] = 0;
    agg_active = 1'b1;
  endtask

  task automatic start_strip(input int quads);
    write_register(ADDR_STRIP_CONFIG, quads);
    @(negedge clk);
    cost_allowed = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    repeat (4) @(posedge axi_clk);
    expect_status(BUSY | START_IGNORED, BUSY, "BUSY four axi_clk cycles after START");
  endtask

  task automatic wait_strip_end();
    wait (agg_count == agg_beats && !agg_active);
    @(negedge clk);
  endtask

  // DONE must raise irq once, clear with its W1C write and not come back, and
  // BUSY must stay low, which it would not if START had acted twice.
  task automatic finish_strip(input string name);
    longint cycles;
    string phase;
    wait_strip_end();
    cycles = last_beat_edge - strip_start_edge;
    phase = (last_beat_edge % 2 == 1) ? "with an axi_clk rising edge" : "between axi_clk rising edges";
    if (agg_mismatches > 0)
      fail($sformatf("strip %s: %0d of %0d beats differ from the expected data", name, agg_mismatches, agg_beats));
    $display("strip %s: %0d beats checked, %0d differ, %0d cycles, last beat at clk edge %0d (%s)",
             name, agg_beats, agg_mismatches, cycles, last_beat_edge, phase);

    expect_irq(1'b1, 64, "irq after the strip's last beat");
    expect_status(DONE | BUSY | START_IGNORED, DONE, "DONE set and BUSY low after the strip");
    expect_register(ADDR_STRIP_CYCLES, 32'(cycles), "STRIP_CYCLES");
    expect_register(ADDR_ROWS_OUT, 32'(agg_beats / ROW_BEATS), "ROWS_OUT after the strip");
    write_register(ADDR_STATUS, DONE);
    expect_irq(1'b0, 4, "irq after DONE was cleared");
    repeat (100) @(posedge axi_clk);
    expect_status(DONE | BUSY | START_IGNORED, 32'h0, "DONE set once and START acted once");
    if (irq_rises - irq_rises_at_end != 1)
      fail($sformatf("irq rose %0d times after the strip's last beat, once expected", irq_rises - irq_rises_at_end));
  endtask

  // An armed strip without a complete weight set holds cost_ready at 0 and
  // wload_ready at 1, also with its cost_first on the port.
  task automatic expect_strip_waits(input int edges, input string what);
    int cost_high;
    int wload_low;
    expect_status(BUSY | WEIGHTS_LOADED | START_IGNORED, BUSY, what);
    cost_high = 0;
    wload_low = 0;
    repeat (edges) begin
      @(negedge clk);
      if (cost_ready !== 1'b0)
        cost_high = cost_high + 1;
      if (wload_ready !== 1'b1)
        wload_low = wload_low + 1;
    end
    if (cost_high > 0 || wload_low > 0)
      fail($sformatf("%s: cost_ready high at %0d and wload_ready low at %0d of %0d edges", what, cost_high,
                     wload_low, edges));
    else
      $display("%s: cost_ready 0 and wload_ready 1 for %0d edges", what, edges);
  endtask

  // After a core reset alone no strip may arm, whatever the count of START
  // writes. A cost beat waits on the port meanwhile.
  task automatic expect_no_strip(input int edges, input string what);
    int cost_high;
    if (cost_valid !== 1'b1)
      fail($sformatf("%s: no cost beat on the port to show a strip", what));
    cost_high = 0;
    repeat (edges) begin
      @(negedge clk);
      if (cost_ready !== 1'b0)
        cost_high = cost_high + 1;
    end
    if (cost_high > 0)
      fail($sformatf("%s: cost_ready high at %0d of %0d edges", what, cost_high, edges));
    expect_status(BUSY | START_IGNORED | FRAME_ERROR, 32'h0, what);
    $display("%s: no strip armed in %0d edges", what, edges);
  endtask

  // RACE OF A STRIP AND A LOAD
  // The tile is idle with its weights loaded, and the strip's cost_first
  // waits on the port. wload_first is offered offset edges after the edge
  // where wload_ready fell after the measured START, counted from this
  // START's write. Up to that edge the load goes first.
  longint start_to_fall = -1;                  // clk edges from a START write to wload_ready's last 1
  int race_loads_first = 0;
  int race_strips_first = 0;

  // No cost beat is offered, so the strip stays armed.
  task automatic measure_start(input int quads);
    longint write_edge;
    wload_ready_fall_edge = 0;
    cost_ready_rise_edge = 0;
    aw_edge = 0;
    w_edge = 0;
    start_strip(quads);
    write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    while ((wload_ready_fall_edge == 0 || cost_ready_rise_edge == 0) && edge_count < write_edge + 64)
      @(negedge clk);
    if (wload_ready_fall_edge == 0 || cost_ready_rise_edge == 0) begin
      fail("wload_ready did not fall or cost_ready did not rise within 64 clk edges of the START write");
      start_to_fall = 8;
    end else begin
      start_to_fall = wload_ready_fall_edge - write_edge;
      $display("START written at clk edge %0d: wload_ready last 1 at edge %0d, cost_ready first 1 at edge %0d",
               write_edge, wload_ready_fall_edge, cost_ready_rise_edge);
    end
  endtask

  task automatic race_start(input int offset, input int load_slot, output logic load_first);
    longint write_edge;
    longint offer_edge;
    longint load_before;
    longint strip_before;
    string winner;
    expect_status(BUSY | WEIGHTS_LOADED, WEIGHTS_LOADED, "idle tile with its weights ahead of the race");
    write_register(ADDR_STRIP_CONFIG, slot_quads[cost_slot]);
    load_before = load_start_edge;
    strip_before = strip_start_edge;
    aw_edge = 0;
    w_edge = 0;
    @(negedge clk);
    cost_allowed = 1'b1;
    fork
      write_register(ADDR_CONTROL, 32'h1);
      begin
        wait (aw_edge != 0 && w_edge != 0);
        write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
        offer_edge = write_edge + start_to_fall + offset;
        if (offer_edge < edge_count + 2)
          fail($sformatf("wload_first cannot be offered at clk edge %0d any more", offer_edge));
        wload_slot = load_slot;
        wload_next = 0;
        wload_sent = 0;
        wload_limit = LOAD_BEATS;
        wload_last_at = LOAD_BEATS - 1;
        wload_gap_pct = 0;
        wload_offer_edge = offer_edge;
        wload_enable = 1'b1;
      end
    join
    while (load_start_edge == load_before && strip_start_edge == strip_before && edge_count < offer_edge + 64)
      @(negedge clk);
    load_first = (load_start_edge != load_before)
                 && (strip_start_edge == strip_before || load_start_edge < strip_start_edge);
    if (load_first)
      winner = "load";
    else
      winner = "strip";
    if (load_start_edge == load_before && strip_start_edge == strip_before)
      fail($sformatf("race at %0d: neither first beat taken within 64 clk edges", offset));
    else if (load_first != (offset <= 0))
      fail($sformatf("race at %0d: the %s went first, START written at clk edge %0d, wload_first offered from edge %0d",
                     offset, winner, write_edge, offer_edge));
    if (load_first)
      race_loads_first = race_loads_first + 1;
    else
      race_strips_first = race_strips_first + 1;
    $display("race at %0d: START written at clk edge %0d, wload_first offered from edge %0d, %s first at edge %0d",
             offset, write_edge, offer_edge, winner, load_first ? load_start_edge : strip_start_edge);
  endtask

  // The load that went first ends, and only then is cost_first taken.
  task automatic race_load_then_strip();
    finish_load(1'b1);
    while (!strip_running && edge_count < load_end_edge + 16)
      @(negedge clk);
    if (!strip_running)
      fail("cost_first not taken within 16 clk edges of the load's last beat");
    else if (strip_start_edge <= load_end_edge)
      fail($sformatf("cost_first taken at clk edge %0d, before the load ended at %0d", strip_start_edge, load_end_edge));
    else
      $display("cost_first taken %0d clk edges after the load's last beat", strip_start_edge - load_end_edge);
  endtask

  // The strip that went first sends its last beat, and only then is
  // wload_first taken.
  task automatic race_strip_then_load(input string name);
    int transfers_before;
    transfers_before = wload_transfers;
    wait_strip_end();
    if (wload_transfers != transfers_before)
      fail("a weight beat was taken before the strip's last beat");
    while (wload_transfers == transfers_before && edge_count < last_beat_edge + 8)
      @(negedge clk);
    if (wload_transfers == transfers_before || load_start_edge <= last_beat_edge)
      fail("the waiting weight load did not start within eight clk edges of the strip's last beat");
    else
      $display("waiting load started %0d clk edges after the strip's last beat", load_start_edge - last_beat_edge);
    finish_strip(name);
    finish_load(1'b1);
  endtask

  // A trial whose strip is cut by a core reset alone once its beats flow.
  // The load that went second, or a reload, waits through the reset.
  task automatic race_cut_trial(input int offset, input real fall_ns, input real rise_ns);
    logic load_first;
    offer_strip(0, 0);
    race_start(offset, 0, load_first);
    if (load_first) begin
      race_load_then_strip();
      wait (cost_sent >= 64);
      start_load(0, 0, LOAD_BEATS, LOAD_BEATS - 1);
    end else begin
      wait (cost_sent >= 64);
    end
    assert_core_reset(fall_ns);
    repeat (6) @(negedge clk);
    release_core_reset(7, rise_ns);
    finish_load(1'b1);
    @(negedge clk);
    cost_enable = 1'b0;
  endtask

  // REGISTER TRAFFIC DURING A STRIP
  logic traffic_on = 1'b0;
  logic traffic_running = 1'b0;
  int traffic_reads = 0;

  function automatic int rows_before(input longint edge_number);
    int rows;
    rows = 0;
    for (int row = 0; row < MAX_ROWS; row++)
      if (row_end_edge[row] != 0 && row_end_edge[row] < edge_number)
        rows = row + 1;
    return rows;
  endfunction

  task automatic check_rows_out();
    logic [31:0] value;
    longint issued;
    issued = edge_count;
    read_register(ADDR_ROWS_OUT, value);
    if (int'(value) < rows_before(issued - 8) || int'(value) > rows_before(edge_count + 1))
      fail($sformatf("ROWS_OUT reads %0d while %0d to %0d rows were sent", value, rows_before(issued - 8),
                     rows_before(edge_count + 1)));
    traffic_reads = traffic_reads + 1;
  endtask

  task automatic register_traffic();
    logic [31:0] draw;
    traffic_running = 1'b1;
    while (traffic_on) begin
      draw = next_random(axi_random_state);
      case (draw % 4)
        0: check_rows_out();
        1: expect_status(CORE_IN_RESET | WEIGHTS_LOADED | LOAD_ERROR, WEIGHTS_LOADED, "STATUS during the strip");
        2: write_register(ADDR_IRQ_ENABLE, DONE, 4'hF, int'((draw >> 4) % 3));
        default: expect_register(ADDR_ID, ID_VALUE, "ID during the strip");
      endcase
      repeat ((draw >> 8) % 16) @(posedge axi_clk);
    end
    traffic_running = 1'b0;
  endtask

  // TESTS
  // SCHEDULE
  // Cycles from the edge that takes the workload strip's cost_first to the
  // last beat of each of its 24 output rows, as the runs of this RTL print
  // them; the last is the strip's STRIP_CYCLES. The specification bounds the
  // throughput but fixes no cycle count, so this table is a record of the
  // schedule, not a requirement: a job that ends or starts one edge early or
  // late moves every later row, and a deliberate change of the schedule
  // renews the table from the run's "row N" lines. With the cost port at full
  // rate, agg_ready at 1 and the tile idle at cost_first, every entry counts
  // clk edges alone and does not depend on the clock period.
  localparam int SCHEDULE_ROWS = 24;
  localparam longint WORKLOAD_ROW_END [0:SCHEDULE_ROWS-1] = '{
    487086, 710148, 715807, 728919, 734578, 957640, 963299, 976411,
    982070, 1205132, 1210791, 1223903, 1229562, 1383419, 1389078, 1402190,
    1407849, 1430206, 1435865, 1448977, 1454636, 1470052, 1475711, 1485978};

  task automatic check_schedule();
    longint cycles;
    int moved = 0;
    if (slot_quads[0] * 4 != SCHEDULE_ROWS) begin
      fail($sformatf("the schedule record holds %0d rows and the workload case %0d", SCHEDULE_ROWS,
                     slot_quads[0] * 4));
      return;
    end
    for (int row = 0; row < SCHEDULE_ROWS; row++) begin
      cycles = row_end_edge[row] - strip_start_edge;
      if (cycles != WORKLOAD_ROW_END[row]) begin
        moved++;
        fail($sformatf("row %0d ended %0d cycles after cost_first, %0d in the recorded schedule (%0d)",
                       row, cycles, WORKLOAD_ROW_END[row], cycles - WORKLOAD_ROW_END[row]));
      end
    end
    $display("schedule: %0d of %0d rows at their recorded cycle", SCHEDULE_ROWS - moved, SCHEDULE_ROWS);
  endtask

  // Full rate, no gaps. Output row 4k+1 needs L1 rows up to 4k+13, so rows 1
  // to 12 leave while L1 still works on the strip and later rows belong to
  // the drain. Rows 5 and 9 both lie in that steady span away from its ends.
  task automatic run_workload();
    longint span;
    load_case(0, "workload");
    watchdog_edges = 200000 + longint'(slot_quads[0]) * 4 * 100000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, DONE);

    step = "weight load";
    load_weights(0, 0);

    step = "workload strip";
    offer_strip(0, 0);
    expect_strip(0, -1);
    start_strip(slot_quads[0]);
    write_register(ADDR_STRIP_CONFIG, 32'h1);
    finish_strip("workload");

    for (int row = 0; row < slot_quads[0] * 4; row++)
      $display("row %0d: last beat at clk edge %0d", row, row_end_edge[row]);
    if (slot_quads[0] < 6) begin
      fail("the workload case is too short for a steady-state figure");
    end else begin
      span = row_end_edge[9] - row_end_edge[5];
      $display("rows 5 to 9: %0d cycles", span);
      $display("FIGURE row_cycles %0d", (span + 2) / 4);
    end
    check_schedule();
  endtask

  task automatic run_stalls();
    load_case(0, "h8b");
    watchdog_edges = 200000 + longint'(slot_quads[0]) * 4 * 160000;
    reset_tile();
    axi_random = 1'b1;
    write_register(ADDR_IRQ_ENABLE, DONE, 4'hF, 1);

    step = "weight load with gaps";
    load_weights(0, 40);

    step = "strip with back-pressure";
    offer_strip(0, 50);
    expect_strip(0, int'(seed % 2));
    @(negedge clk);
    cost_bursts = 1'b1;
    agg_ready_pct = 60;
    agg_bursts = 1'b1;
    start_strip(slot_quads[0]);
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    wait_strip_end();
    traffic_on = 1'b0;
    wait (!traffic_running);
    $display("register accesses during the strip: %0d ROWS_OUT reads", traffic_reads);
    finish_strip("h8b with back-pressure");
  endtask

  // A core reset while the strip's output flows, with the next strip's first
  // beat and a reload waiting, and a START and a register write during it.
  // A second core reset cuts the reload after about 2,000 beats, and the
  // source carries on as a DMA that did not see it. A START must then wait
  // for a full load before its strip runs. Two strips are cut by pulses
  // shorter than one clk period, each with a reload waiting. The last core
  // reset lands in the middle of an input row after an odd number of START
  // writes, and the source resumes the cut strip once cost_ready rises.
  task automatic run_core_reset();
    int cut_beats;
    load_case(0, "h4a");
    load_case(1, "extreme");
    watchdog_edges = 200000 + longint'(slot_quads[0] + slot_quads[1]) * 4 * 175000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, DONE);

    step = "first load";
    load_weights(0, 0);

    step = "strip before the core reset";
    offer_strip(0, 0);
    expect_strip(0, -1);
    start_strip(slot_quads[0]);
    wait (cost_sent == cost_beats);
    offer_strip(1, 0);
    start_load(1, 0, LOAD_BEATS, LOAD_BEATS - 1);
    while (agg_count < 900)
      check_rows_out();

    // The pin falls nine edges after beat 1,022, so the logic takes its
    // first reset at the twelfth. With the present pipeline that stops the
    // array walk on the last tap of output row 1.
    step = "core reset in mid-strip";
    wait (agg_count == ROW_BEATS * 2 - 1);
    repeat (9) @(negedge clk);
    rst_n = 1'b0;
    $display("core reset at clk edge %0d after %0d output beats", edge_count, agg_count);
    check_core_in_reset();
    write_register(ADDR_STRIP_CONFIG, 32'h1);
    expect_register(ADDR_STRIP_CONFIG, 32'h1, "register write during the core reset");
    write_register(ADDR_CONTROL, 32'h1);
    release_core_reset(7, 0.3);

    step = "core reset in mid-load";
    wait (wload_sent >= 2000);
    assert_core_reset(0.05);
    $display("core reset at clk edge %0d after %0d weight beats", edge_count, wload_sent);
    check_core_in_reset();
    $display("%0d weight beats taken before the port closed", wload_sent);
    release_core_reset(7, 0.7);

    step = "weight beats after the core reset";
    wait (wload_sent == LOAD_BEATS);
    @(negedge clk);
    wload_enable = 1'b0;
    repeat (16) @(posedge axi_clk);
    expect_status(32'h7F, 32'h0, "no load, no error and no strip after the resets and the dropped beats");

    // The extreme strip's first beat has waited on the cost port since the
    // first reset, while the weight memory holds both sets mixed.
    step = "START after the load cut by the core reset";
    expect_strip(1, 1);
    start_strip(slot_quads[1]);
    expect_strip_waits(200, "strip armed after the cut load");
    load_weights(1, 0);
    finish_strip("extreme after a full load");

    // Both pulses land with a bank read in flight, a QTR read after output
    // row 0 and a HALF read while row 1 leaves. The strip after each one
    // must match from its first beat.
    step = "short core reset at a quarter-scale read";
    offer_strip(1, 0);
    short_reset_round(1, 0, 221998, 0.1);
    step = "short core reset at a half-scale read";
    short_reset_round(0, 1, 227998, 0.55);

    // Seven START writes have been made by the reset, the last one while
    // busy. The weight source waits behind the strip with a reload.
    step = "core reset in an input row";
    start_strip(slot_quads[1]);
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(START_IGNORED, START_IGNORED, 8, "START while busy ahead of the core reset");
    write_register(ADDR_STATUS, START_IGNORED);
    wait (cost_sent >= 700);
    start_load(1, 0, LOAD_BEATS, LOAD_BEATS - 1);
    assert_core_reset(0.8);
    $display("core reset at clk edge %0d after %0d cost beats", edge_count, cost_sent);
    check_core_in_reset();
    release_core_reset(7, 0.2);
    cut_beats = cost_sent;
    $display("cost beats taken before the port closed: %0d, %0d of row %0d", cut_beats, cut_beats % ROW_BEATS,
             cut_beats / ROW_BEATS);
    finish_load(1'b1);
    expect_no_strip(64, "after the core reset in an input row");

    step = "strip after the rest of the cut strip";
    resume_strip(1);
    expect_strip(1, -1);
    start_strip(slot_quads[1]);
    wait (strip_running);
    if (cost_junk_sent != slot_beats[1] - cut_beats)
      fail($sformatf("%0d beats of the cut strip dropped ahead of cost_first, %0d expected", cost_junk_sent,
                     slot_beats[1] - cut_beats));
    $display("%0d beats of the cut strip dropped, cost_first taken at clk edge %0d", cost_junk_sent,
             strip_start_edge);
    poll_status(FRAME_ERROR, FRAME_ERROR, 8, "FRAME_ERROR from the rest of the cut strip");
    write_register(ADDR_STATUS, FRAME_ERROR);
    finish_strip("extreme after the rest of the cut strip");
    expect_status(FRAME_ERROR, 32'h0, "no framing error in the strip after the cut one");
  endtask

  // One strip of slot, already offered, cut by a short core reset at_edge clk
  // edges after its cost_first and after its last input beat. A reload of
  // next_slot waits on the weight port and the next strip's first beat on
  // the cost port through the reset.
  task automatic short_reset_round(input int slot, input int next_slot, input longint at_edge,
                                   input real offset_ns);
    expect_strip(slot, -1);
    start_strip(slot_quads[slot]);
    start_load(next_slot, 0, LOAD_BEATS, LOAD_BEATS - 1);
    wait (strip_running);
    wait (edge_count >= strip_start_edge + at_edge && cost_sent == cost_beats);
    offer_strip(next_slot, 0);
    $display("short core reset %0d clk edges after cost_first, %0d output beats", edge_count - strip_start_edge,
             agg_count);
    pulse_core_reset(offset_ns, 0.3, 7);
    if (agg_mismatches > 0)
      fail($sformatf("strip cut by a short core reset: %0d of %0d beats differ", agg_mismatches, agg_count));
    $display("strip cut by a short core reset: %0d beats checked, %0d differ", agg_count, agg_mismatches);
    poll_status(CORE_IN_RESET | BUSY | DONE | WEIGHTS_LOADED, 32'h0, 8,
                "no strip, DONE or weights after a short core reset");
    expect_register(ADDR_STRIP_CYCLES, 32'h0, "STRIP_CYCLES after a short core reset");
    finish_load(1'b1);
  endtask

  // The strip ends while axi_rst_n is low, so its DONE must wait in the core.
  // Three START writes come ahead of the reset, two of them while busy, and
  // the next strip's first beat waits on the cost port, so that a START made
  // of the reset would show.
  task automatic run_register_reset();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic write_done;
    logic read_done;
    int rises;
    longint cycles;
    load_case(0, "h4a");
    watchdog_edges = 200000 + longint'(slot_quads[0]) * 4 * 100000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, STICKY);

    step = "load";
    load_weights(0, 0);

    step = "strip";
    offer_strip(0, 0);
    expect_strip(0, -1);
    start_strip(slot_quads[0]);
    write_register(ADDR_STRIP_CONFIG, 32'h7);
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(BUSY | START_IGNORED, BUSY | START_IGNORED, 8, "START_IGNORED after a START while busy");
    expect_irq(1'b1, 8, "irq from START_IGNORED");
    write_register(ADDR_STATUS, START_IGNORED);
    expect_irq(1'b0, 4, "irq after START_IGNORED was cleared");
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(BUSY | START_IGNORED, BUSY | START_IGNORED, 8, "START_IGNORED after a second START while busy");
    wait (cost_sent == cost_beats);
    offer_strip(0, 0);
    @(negedge clk);
    agg_hold_at = agg_beats - 64;
    wait (agg_count == agg_beats - 64);

    // The pin falls 1.1 ns after an axi_clk rising edge, which is 0.19 ns
    // after the clk edge between two axi_clk edges.
    step = "register reset in mid-traffic";
    fork
      axi_write(ADDR_IRQ_ENABLE, DONE, 4'hF, 1, 40, write_response, write_done);
      axi_read(ADDR_STATUS, 0, 40, value, read_response, read_done);
      begin
        repeat (6) @(posedge axi_clk);
        #(1.1);
        axi_rst_n = 1'b0;
        $display("register reset at clk edge %0d", edge_count);
      end
    join
    if (write_done || read_done)
      fail("an AXI access in progress at the register reset still completed");
    @(negedge clk);
    agg_hold_at = -1;
    wait_strip_end();
    cycles = last_beat_edge - strip_start_edge;
    if (agg_mismatches > 0)
      fail($sformatf("%0d of %0d beats differ from the expected data", agg_mismatches, agg_beats));
    $display("strip h4a ended at clk edge %0d in the register reset, %0d cycles", last_beat_edge, cycles);
    repeat (40) @(negedge clk);

    step = "access after the register reset";
    release_edge = edge_count;
    rises = irq_rises;
    axi_rst_n = 1'b1;
    fork
      axi_read(ADDR_STATUS, 0, 0, value, read_response, read_done);
      axi_write(ADDR_IRQ_ENABLE, DONE, 4'hF, 0, 0, write_response, write_done);
    join
    if (!read_done || !write_done || read_response !== OKAY || write_response !== OKAY)
      fail("the first read and write after the register reset did not complete with OKAY");
    if (ar_edge - release_edge > 16 || aw_edge - release_edge > 16 || w_edge - release_edge > 16)
      fail($sformatf("first accesses taken %0d, %0d and %0d clk edges after the release",
                     ar_edge - release_edge, aw_edge - release_edge, w_edge - release_edge));
    $display("first read and write after the register reset taken %0d and %0d clk edges after release",
             ar_edge - release_edge, w_edge - release_edge);
    poll_status(DONE, DONE, 8, "DONE held through the register reset");
    expect_status(32'h7F, DONE | WEIGHTS_LOADED, "register reset cleared the other sticky bits, BUSY low");
    expect_register(ADDR_STRIP_CONFIG, 32'h0, "STRIP_CONFIG after the register reset");
    expect_register(ADDR_IRQ_ENABLE, DONE, "IRQ_ENABLE written after the register reset");
    expect_irq(1'b1, 8, "irq from the held DONE");
    expect_register(ADDR_STRIP_CYCLES, 32'(cycles), "STRIP_CYCLES of a strip that ended in the register reset");
    expect_register(ADDR_ROWS_OUT, 32'(agg_beats / ROW_BEATS), "ROWS_OUT");
    write_register(ADDR_STATUS, DONE);
    expect_irq(1'b0, 4, "irq after DONE was cleared");
    repeat (100) @(posedge axi_clk);
    expect_status(DONE | BUSY, 32'h0, "DONE set once");
    if (irq_rises - rises != 1)
      fail($sformatf("irq rose %0d times after the register reset, once expected", irq_rises - rises));
  endtask

  // A strip and a load offered at once. A first START, whose strip stays
  // armed without beats, gives the edge where wload_ready falls, and a core
  // reset alone then clears it after an odd count of START writes. Two full
  // trials offer wload_first at that edge and one edge after it, and three
  // more at two edges before, one before and two after are cut by a core
  // reset once the strip's beats flow. A load that goes first must end before
  // cost_first is taken, and a strip that goes first must send its last beat
  // before wload_first is taken. The full trials end on opposite clk phases,
  // and a reload waits behind the first of them.
  task automatic run_reload();
    int transfers_before;
    logic load_first;
    load_case(0, "h4a");
    load_case(1, "extreme");
    watchdog_edges = 300000 + longint'(slot_quads[0] + slot_quads[1]) * 4 * 100000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, DONE);

    step = "START that measures the fall of wload_ready";
    load_weights(1, 0);
    measure_start(slot_quads[0]);
    assert_core_reset(0.25);
    check_core_in_reset();
    offer_strip(0, 0);
    start_load(1, 0, LOAD_BEATS, LOAD_BEATS - 1);
    release_core_reset(7, 0.6);
    finish_load(1'b1);
    expect_no_strip(64, "after the core reset of the armed strip");

    // The h4a strip waits on the cost port over the extreme weights. Only
    // the load of its own weights going first makes it match.
    step = "race with wload_first at the edge where wload_ready falls";
    expect_strip(0, 1);
    race_start(0, 0, load_first);
    race_load_then_strip();
    wait (cost_sent == cost_beats);
    offer_strip(1, 0);
    start_load(1, 0, LOAD_BEATS, LOAD_BEATS - 1);
    transfers_before = wload_transfers;
    wait_strip_end();
    for (int edge_index = 0; edge_index < 8 && wload_transfers == transfers_before; edge_index++)
      @(negedge clk);
    if (wload_transfers == transfers_before)
      fail("the waiting weight load did not start within eight clk edges of the strip's last beat");
    else
      $display("reload started %0d clk edges after the strip's last beat", load_start_edge - last_beat_edge);
    finish_strip("h4a on the weights loaded in the race");
    finish_load(1'b1);

    // The extreme strip matches only on the weights that it found loaded.
    step = "race with wload_first one edge after wload_ready falls";
    expect_strip(1, 0);
    race_start(1, 0, load_first);
    race_strip_then_load("extreme ahead of the load");

    step = "race trials cut by a core reset";
    race_cut_trial(2, 0.15, 0.35);
    race_cut_trial(-1, 0.6, 0.05);
    race_cut_trial(-2, 0.88, 0.75);
    $display("races: the load went first %0d times, the strip %0d times", race_loads_first, race_strips_first);
    if (race_loads_first != 3 || race_strips_first != 2)
      fail("the race trials did not fall on both sides of the edge where wload_ready falls");
  endtask

  // With test_mode at 1 the reset pins act directly. A port closes at the
  // first edge that sees its pin low and takes a waiting transfer at the
  // second edge after the pin rises. A read address taken at the one edge
  // with axi_rst_n low is dropped with no response.
  task automatic run_test_mode();
    logic [31:0] value;
    logic [1:0] response;
    logic completed;
    load_case(0, "h4a");
    watchdog_edges = 100000;
    reset_tile();
    @(negedge clk);
    test_mode = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID with test_mode at 1");

    step = "core reset in test mode";
    start_load(0, 0, LOAD_BEATS, LOAD_BEATS - 1);
    wait (wload_sent >= 600);
    @(negedge clk);
    rst_n = 1'b0;
    check_core_in_reset();
    release_core_reset(2);
    wait (wload_sent == LOAD_BEATS);
    @(negedge clk);
    wload_enable = 1'b0;
    repeat (16) @(posedge axi_clk);
    expect_status(32'h7F, 32'h0, "no load and no error after the core reset in test mode");

    step = "core reset pulse across one edge in test mode";
    start_load(0, 0, LOAD_BEATS, LOAD_BEATS - 1);
    wait (wload_sent >= 2000);
    pulse_core_reset(-0.15, 0.3, 2);
    wait (wload_sent == LOAD_BEATS);
    @(negedge clk);
    wload_enable = 1'b0;
    repeat (16) @(posedge axi_clk);
    expect_status(32'h7F, 32'h0, "no load and no error after the pulse in test mode");
    load_weights(0, 0);

    step = "register reset in test mode";
    write_register(ADDR_STRIP_CONFIG, 32'h5);
    write_register(ADDR_IRQ_ENABLE, STICKY);
    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    axi_sample_point();
    if (s_axi_arready !== 1'b1)
      fail("arready low ahead of the register reset in test mode");
    axi_rst_n = 1'b0;
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    release_edge = edge_count;
    axi_rst_n = 1'b1;
    axi_read(ADDR_STRIP_CONFIG, 0, 0, value, response, completed);
    if (!completed || response !== OKAY || value !== 32'h0)
      fail($sformatf("first read after the register reset in test mode returned %h, %b", value, response));
    else if (ar_edge - release_edge > 4)
      fail($sformatf("first read after the register reset in test mode taken %0d clk edges after release",
                     ar_edge - release_edge));
    $display("first read after the register reset in test mode taken %0d clk edges after release",
             ar_edge - release_edge);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register reset in test mode");
    expect_status(32'h7F, WEIGHTS_LOADED, "STATUS after the register reset in test mode");
  endtask

  // EVENTS AT A CORE RESET
  // One beat whose event must reach STATUS is transferred at edge F + offset,
  // where F is the last clk edge before rst_n falls. F is an axi_clk edge for
  // phase 1 and lies between them for phase 0. The pin falls at the clk
  // falling edge after F and stays low for 20 edges. A beat that the tile
  // took must set its bit exactly once, and irq at most six edges after it.
  localparam int EVENT_EDGES = 6;              // clk edges from a transfer to its STATUS bit and irq

  // Beats that cause each event
  function automatic int event_beats(input logic [31:0] sticky_bit);
    if (sticky_bit == DONE)
      return agg_count;
    else if (sticky_bit == LOAD_ERROR)
      return wload_transfers;
    else
      return cost_sent + cost_junk_sent;
  endfunction

  function automatic string reset_point(input int offset, input int phase);
    string point;
    if (offset == 0)
      point = "F";
    else
      point = $sformatf("F%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    return {point, phase ? " (F an axi_clk edge)" : " (F between axi_clk edges)"};
  endfunction

  // The beat's source is set up by the caller and let go two edges ahead of
  // the transfer.
  task automatic event_at_reset(input logic [31:0] sticky_bit, input string name, input int offset,
                                input int phase);
    longint transfer_edge;
    longint fall_edge;
    longint irq_edge;
    int beats_before;
    int rises;
    logic misplaced;
    logic [31:0] value;
    string where;
    @(negedge clk);
    transfer_edge = edge_count + 4;
    fall_edge = transfer_edge - offset;
    if (int'(fall_edge % 2) != phase) begin
      transfer_edge = transfer_edge + 1;
      fall_edge = fall_edge + 1;
    end
    where = {name, " at ", reset_point(offset, phase)};
    if (irq !== 1'b0)
      fail({"irq high ahead of the ", where});
    rises = irq_rises;
    irq_edge = 0;
    misplaced = 1'b0;
    beats_before = event_beats(sticky_bit);

    while (edge_count < fall_edge + 20) begin
      if (edge_count == transfer_edge - 2) begin
        if (sticky_bit == DONE)
          agg_hold_at = -1;
        else if (sticky_bit == LOAD_ERROR)
          wload_enable = 1'b1;
        else
          cost_enable = 1'b1;
      end
      if (edge_count == fall_edge)
        rst_n = 1'b0;
      @(negedge clk);
      if (event_beats(sticky_bit) != beats_before + (edge_count >= transfer_edge ? 1 : 0))
        misplaced = 1'b1;
      if (irq === 1'b1 && irq_edge == 0)
        irq_edge = edge_count;
    end
    rst_n = 1'b1;
    wload_enable = 1'b0;
    cost_enable = 1'b0;
    if (misplaced)
      fail($sformatf("%s: the beat was not transferred at clk edge %0d alone", where, transfer_edge));

    poll_status(CORE_IN_RESET, 32'h0, 8, {"core out of reset after the ", where});
    read_register(ADDR_STATUS, value);
    $display("%s: beat at clk edge %0d, rst_n low from edge %0d, irq %s, STATUS %h after the reset", where,
             transfer_edge, fall_edge, (irq_edge == 0) ? "low" : $sformatf("high at +%0d", irq_edge - transfer_edge),
             value);
    if ((value & sticky_bit) == 0) begin
      fail($sformatf("%s: event lost, STATUS %h after the core reset, irq %s", where, value,
                     (irq_edge == 0) ? "never raised" : "raised"));
    end else begin
      if ((value & (STICKY | BUSY)) != sticky_bit)
        fail($sformatf("%s: STATUS %h after the core reset, %h expected under mask %h", where, value, sticky_bit,
                       STICKY | BUSY));
      if (irq_edge == 0)
        fail($sformatf("%s: irq not raised by the end of the reset, %0d clk edges after the transfer", where,
                       fall_edge + 20 - transfer_edge));
      else if (irq_edge > transfer_edge + EVENT_EDGES)
        fail($sformatf("%s: irq raised %0d clk edges after the transfer, at most %0d expected", where,
                       irq_edge - transfer_edge, EVENT_EDGES));
      write_register(ADDR_STATUS, sticky_bit);
      expect_irq(1'b0, 4, {"irq after the W1C of the ", where});
      repeat (50) @(posedge axi_clk);
      expect_status(STICKY, 32'h0, {"event set once: ", where});
      if (irq_rises - rises != 1)
        fail($sformatf("%s: irq rose %0d times, once expected", where, irq_rises - rises));
    end
  endtask

  task automatic run_reset_events();
    load_case(0, "h4a");
    watchdog_edges = 400000 + longint'(slot_quads[0]) * 10 * 260000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, STICKY);

    // Idle tile
    step = "one-beat load at a core reset";
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 3; offset++) begin
        wload_slot = 0;
        wload_next = 0;
        wload_sent = 0;
        wload_limit = 1;
        wload_last_at = 0;
        wload_gap_pct = 0;
        wload_offer_edge = 0;
        event_at_reset(LOAD_ERROR, "one-beat load", offset, phase);
      end

    // Armed strip, one beat without cost_first
    step = "dropped cost beat at a core reset";
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 3; offset++) begin
        load_weights(0, 0);
        start_strip(slot_quads[0]);
        cost_slot = 0;
        cost_beats = slot_beats[0];
        cost_next = 0;
        cost_limit = 0;
        cost_junk = 1;
        cost_gap_pct = 0;
        cost_sent = 0;
        cost_junk_sent = 0;
        cost_resumed = 1'b0;
        event_at_reset(FRAME_ERROR, "dropped cost beat", offset, phase);
      end

    // Last beat held by the sink
    step = "strip end at a core reset";
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 3; offset++) begin
        load_weights(0, 0);
        offer_strip(0, 0);
        expect_strip(0, -1);
        agg_hold_at = agg_beats - 1;
        start_strip(slot_quads[0]);
        while (agg_count != agg_beats - 1 || agg_valid !== 1'b1)
          @(negedge clk);
        event_at_reset(DONE, "last aggregated beat", offset, phase);
        if (agg_mismatches > 0)
          fail($sformatf("strip ended at %s: %0d of %0d beats differ from the expected data",
                         reset_point(offset, phase), agg_mismatches, agg_beats));
      end
  endtask

  // EVENTS BACK TO BACK AND A W1C WRITE
  // Events of one kind come at every clk edge, or at every second edge in
  // either phase, and a W1C write of their bit is taken in the middle of the
  // run. The first event after the write must set the bit again, so irq is
  // 1 from six edges after that event to the end of the run.
  localparam int BURST_EVENTS = 40;
  localparam int BURST_TRACE = 512;

  task automatic event_burst(input logic [31:0] sticky_bit, input string name, input int pace, input int phase);
    longint event_edge [BURST_EVENTS];
    logic irq_trace [BURST_TRACE];
    longint start_edge;
    longint end_edge;
    longint write_edge;
    longint first_after;
    longint irq_edge;
    longint low_edge;
    longint fall_edge;
    longint rise_edge;
    int events;
    int beats_before;
    int before_write;
    logic paced;
    logic tracing;
    logic [31:0] value;
    string run;
    if (pace == 1)
      run = {name, " on every clk edge"};
    else
      run = {name, " on every second clk edge, ", phase ? "on axi_clk edges" : "between axi_clk edges"};
    expect_status(sticky_bit, 32'h0, {"bit clear ahead of ", run});
    source_pace = pace;
    source_phase = phase;
    events = 0;
    before_write = 0;
    fall_edge = 0;
    rise_edge = 0;
    tracing = 1'b1;
    aw_edge = 0;
    w_edge = 0;
    @(negedge clk);
    start_edge = edge_count;
    end_edge = start_edge;
    beats_before = event_beats(sticky_bit);
    if (sticky_bit == LOAD_ERROR) begin
      wload_slot = 0;
      wload_next = 0;
      wload_sent = 0;
      wload_limit = BURST_EVENTS;
      wload_gap_pct = 0;
      wload_offer_edge = 0;
      wload_single = 1'b1;
      wload_enable = 1'b1;
    end else begin
      cost_limit = cost_next + BURST_EVENTS;
      cost_enable = 1'b1;
    end

    fork
      while (tracing) begin
        @(negedge clk);
        end_edge = edge_count;
        if (event_beats(sticky_bit) > beats_before + events && events < BURST_EVENTS) begin
          event_edge[events] = edge_count;
          events = events + 1;
        end
        irq_trace[int'(edge_count - start_edge)] = (irq === 1'b1);
        tracing = (events < BURST_EVENTS || edge_count < event_edge[BURST_EVENTS - 1] + 16)
                  && edge_count - start_edge < BURST_TRACE - 1;
      end
      begin
        while (events < BURST_EVENTS / 2 - 4 && tracing)
          @(negedge clk);
        write_register(ADDR_STATUS, sticky_bit);
        write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      end
    join
    wload_enable = 1'b0;
    wload_single = 1'b0;
    cost_enable = 1'b0;
    source_pace = 1;
    source_phase = 0;

    if (events != BURST_EVENTS) begin
      fail($sformatf("%s: %0d of %0d beats transferred", run, events, BURST_EVENTS));
    end else begin
      paced = (int'(event_edge[0] % pace) == phase % pace);
      for (int index = 1; index < BURST_EVENTS; index++)
        paced = paced && (event_edge[index] - event_edge[index - 1] == pace);
      if (!paced)
        fail($sformatf("%s: beats transferred from clk edge %0d to %0d, not on every %0d", run, event_edge[0],
                       event_edge[BURST_EVENTS - 1], pace));

      // First event
      irq_edge = 0;
      for (longint edge_number = event_edge[0]; edge_number <= end_edge && irq_edge == 0; edge_number++)
        if (irq_trace[int'(edge_number - start_edge)])
          irq_edge = edge_number;
      if (irq_edge == 0 || irq_edge > event_edge[0] + EVENT_EDGES)
        fail($sformatf("%s: irq not raised within %0d clk edges of the first event at edge %0d", run, EVENT_EDGES,
                       event_edge[0]));

      // W1C write in the run
      before_write = 0;
      first_after = 0;
      for (int index = 0; index < BURST_EVENTS; index++) begin
        if (event_edge[index] <= write_edge)
          before_write = before_write + 1;
        else if (first_after == 0)
          first_after = event_edge[index];
      end
      if (before_write < 8 || BURST_EVENTS - before_write < 8 || write_edge <= irq_edge) begin
        fail($sformatf("%s: W1C write taken at clk edge %0d with %0d of %0d events before it", run, write_edge,
                       before_write, BURST_EVENTS));
      end else begin
        low_edge = 0;
        for (longint edge_number = first_after + EVENT_EDGES; edge_number <= end_edge && low_edge == 0;
             edge_number++)
          if (!irq_trace[int'(edge_number - start_edge)])
            low_edge = edge_number;
        if (low_edge != 0)
          fail($sformatf("%s: irq 0 at clk edge %0d, %0d edges after the first event after the W1C write", run,
                         low_edge, low_edge - first_after));
      end

      // irq around the W1C write
      for (longint edge_number = write_edge; edge_number <= end_edge && rise_edge == 0; edge_number++)
        if (fall_edge == 0 && !irq_trace[int'(edge_number - start_edge)])
          fall_edge = edge_number;
        else if (fall_edge != 0 && irq_trace[int'(edge_number - start_edge)])
          rise_edge = edge_number;
    end

    read_register(ADDR_STATUS, value);
    $display("%s: events at clk edges %0d to %0d, W1C write taken at edge %0d, irq %s, STATUS %h after the run",
             run, event_edge[0], event_edge[events > 0 ? events - 1 : 0], write_edge,
             (fall_edge == 0) ? "1 throughout" : ((rise_edge == 0) ? $sformatf("0 from edge %0d on", fall_edge) :
                                                  $sformatf("0 from edge %0d to %0d", fall_edge, rise_edge - 1)),
             value);
    if ((value & sticky_bit) == 0)
      fail($sformatf("%s: STATUS %h after the run, although %0d events came after the W1C write", run, value,
                     BURST_EVENTS - before_write));
    write_register(ADDR_STATUS, sticky_bit);
    expect_irq(1'b0, 4, {"irq after the W1C that ends the run of ", run});
    repeat (32) @(posedge axi_clk);
    expect_status(sticky_bit, 32'h0, {"no event after the run of ", run});
  endtask

  // START_IGNORED counts from the edge where the write response is offered.
  task automatic start_ignored_latency(input string what);
    longint response_edge;
    longint irq_edge;
    logic writing;
    if (irq !== 1'b0)
      fail({"irq high ahead of ", what});
    response_edge = 0;
    irq_edge = 0;
    writing = 1'b1;
    fork
      begin
        write_register(ADDR_CONTROL, 32'h1);
        writing = 1'b0;
      end
      while (writing || (response_edge != 0 && edge_count < response_edge + 2 * EVENT_EDGES)) begin
        @(negedge clk);
        if (s_axi_bvalid === 1'b1 && response_edge == 0)
          response_edge = edge_count;
        if (irq === 1'b1 && irq_edge == 0)
          irq_edge = edge_count;
      end
    join
    $display("%s: write response offered at clk edge %0d, irq raised %0d edges later", what, response_edge,
             irq_edge - response_edge);
    if (response_edge == 0)
      fail($sformatf("%s: no write response seen", what));
    else if (irq_edge == 0 || irq_edge > response_edge + EVENT_EDGES)
      fail($sformatf("%s: irq not raised within %0d clk edges of the write response at edge %0d", what,
                     EVENT_EDGES, response_edge));
    poll_status(START_IGNORED, START_IGNORED, 8, what);
    write_register(ADDR_STATUS, START_IGNORED);
    expect_irq(1'b0, 4, {"irq after the W1C of START_IGNORED from ", what});
  endtask

  task automatic run_event_bursts();
    load_case(0, "h4a");
    watchdog_edges = 200000;
    reset_tile();
    write_register(ADDR_IRQ_ENABLE, STICKY);

    step = "START_IGNORED with QUADS 0";
    write_register(ADDR_STRIP_CONFIG, 32'h0);
    start_ignored_latency("START with QUADS 0");

    // Idle tile
    step = "one-beat loads back to back";
    event_burst(LOAD_ERROR, "one-beat loads", 1, 0);
    event_burst(LOAD_ERROR, "one-beat loads", 2, 0);
    event_burst(LOAD_ERROR, "one-beat loads", 2, 1);

    // Beat 0 starts the strip, and every later beat carries a stray cost_first.
    step = "misframed cost beats back to back";
    load_weights(0, 0);
    offer_strip(0, 0, 0, 1);
    cost_first_every = 1'b1;
    start_strip(slot_quads[0]);
    wait (strip_running);
    event_burst(FRAME_ERROR, "beats with cost_first", 1, 0);
    event_burst(FRAME_ERROR, "beats with cost_first", 2, 0);
    event_burst(FRAME_ERROR, "beats with cost_first", 2, 1);

    step = "START_IGNORED while busy";
    start_ignored_latency("START while busy");

    // Core reset ends the strip
    step = "core reset of the misframed strip";
    cost_first_every = 1'b0;
    assert_core_reset(0.3);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    poll_status(CORE_IN_RESET, 32'h0, 8, "core out of reset after the misframed strip");
    repeat (32) @(posedge axi_clk);
    expect_status(STICKY | BUSY, 32'h0, "no event from the strip cut by the core reset");
  endtask

  task automatic run_registers();
    logic [31:0] config_before;
    logic [31:0] enable_before;
    logic [31:0] status_before;
    logic [31:0] rows_before_value;
    logic [11:0] unmapped [4];
    load_case(0, "h4a");
    watchdog_edges = 300000 + longint'(slot_quads[0]) * 4 * 100000;
    reset_tile();

    step = "values after reset";
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID with address bits 1 and 0 set");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDR_STRIP_CONFIG, 32'h0, "STRIP_CONFIG");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(ADDR_STRIP_CYCLES, 32'h0, "STRIP_CYCLES");

    step = "register fields";
    write_register(ADDR_STRIP_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_STRIP_CONFIG, 32'h1F, "STRIP_CONFIG holds bits 4 to 0");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h1E, "IRQ_ENABLE holds bits 4 to 1");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_STRIP_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDR_STRIP_CYCLES, 32'h0, "STRIP_CYCLES after a write");
    read_register(ADDR_ROWS_OUT, rows_before_value);
    write_register(ADDR_ROWS_OUT, ~rows_before_value);
    expect_register(ADDR_ROWS_OUT, rows_before_value, "ROWS_OUT after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a write without START");
    expect_status(BUSY | START_IGNORED, 32'h0, "a CONTROL write without bit 0 does nothing");

    step = "byte strobes";
    write_register(ADDR_STRIP_CONFIG, 32'h0000_0015, 4'b0001);
    expect_register(ADDR_STRIP_CONFIG, 32'h15, "STRIP_CONFIG with byte 0 strobed");
    write_register(ADDR_STRIP_CONFIG, 32'hFFFF_FF0A, 4'b1110);
    expect_register(ADDR_STRIP_CONFIG, 32'h15, "STRIP_CONFIG with byte 0 not strobed");
    write_register(ADDR_STRIP_CONFIG, 32'h0000_000A, 4'b0000);
    expect_register(ADDR_STRIP_CONFIG, 32'h15, "STRIP_CONFIG with no strobe");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_001E, 4'b1110);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with byte 0 not strobed");
    write_register(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    repeat (8) @(posedge axi_clk);
    expect_status(BUSY | START_IGNORED, 32'h0, "START with byte 0 not strobed does nothing");

    step = "address and data order";
    write_register(ADDR_STRIP_CONFIG, 32'h03, 4'hF, 1);
    expect_register(ADDR_STRIP_CONFIG, 32'h03, "write with the address first");
    write_register(ADDR_STRIP_CONFIG, 32'h1C, 4'hF, 2);
    expect_register(ADDR_STRIP_CONFIG, 32'h1C, "write with the data first");
    write_register(ADDR_STRIP_CONFIG | 12'h3, 32'h11);
    expect_register(ADDR_STRIP_CONFIG, 32'h11, "write with address bits 1 and 0 set");

    step = "unmapped addresses";
    unmapped = '{12'h01C, 12'h020, 12'h400, 12'hFFC};
    write_register(ADDR_IRQ_ENABLE, 32'h0A);
    read_register(ADDR_STRIP_CONFIG, config_before);
    read_register(ADDR_IRQ_ENABLE, enable_before);
    read_register(ADDR_STATUS, status_before);
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 32'h0, "unmapped read", SLVERR);
      write_register(unmapped[index], 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    end
    expect_register(ADDR_STRIP_CONFIG, config_before, "STRIP_CONFIG after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, enable_before, "IRQ_ENABLE after unmapped writes");
    expect_register(ADDR_STATUS, status_before, "STATUS after unmapped writes");

    step = "read and write at one edge";
    write_and_read(ADDR_STRIP_CONFIG, 32'h05, 32'h09);

    step = "START_IGNORED and irq";
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_STRIP_CONFIG, 32'h0);
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(START_IGNORED, START_IGNORED, 8, "START with QUADS 0");
    expect_status(BUSY, 32'h0, "START with QUADS 0 does not arm");
    repeat (8) axi_sample_point();
    if (irq !== 1'b0)
      fail("irq raised with IRQ_ENABLE at 0");
    write_register(ADDR_IRQ_ENABLE, START_IGNORED);
    expect_irq(1'b1, 4, "irq from START_IGNORED");
    write_register(ADDR_IRQ_ENABLE, DONE | LOAD_ERROR | FRAME_ERROR);
    expect_irq(1'b0, 4, "irq with START_IGNORED masked");
    write_register(ADDR_IRQ_ENABLE, STICKY);
    expect_irq(1'b1, 4, "irq with every bit enabled");
    write_register(ADDR_STATUS, START_IGNORED, 4'b0000);
    write_register(ADDR_STATUS, DONE | LOAD_ERROR | FRAME_ERROR);
    expect_status(START_IGNORED, START_IGNORED, "W1C of other bits leaves START_IGNORED");
    write_register(ADDR_STATUS, START_IGNORED);
    expect_status(START_IGNORED, 32'h0, "W1C clears START_IGNORED");
    expect_irq(1'b0, 4, "irq after START_IGNORED was cleared");
    write_register(ADDR_STRIP_CONFIG, 32'h1F);
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(START_IGNORED, START_IGNORED, 8, "START with QUADS 31");
    expect_status(BUSY, 32'h0, "START with QUADS 31 does not arm");
    write_register(ADDR_STATUS, START_IGNORED);

    step = "load errors";
    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR);
    start_load(0, 0, 2000, 1999);
    wait (wload_sent == 2000);
    poll_status(LOAD_ERROR | WEIGHTS_LOADED, LOAD_ERROR, 16, "LOAD_ERROR from a short load");
    expect_irq(1'b1, 4, "irq from LOAD_ERROR");
    write_register(ADDR_STATUS, LOAD_ERROR);
    expect_irq(1'b0, 4, "irq after LOAD_ERROR was cleared");
    start_load(0, 0, LOAD_BEATS + 16, -1);
    wait (wload_sent == LOAD_BEATS + 16);
    poll_status(LOAD_ERROR | WEIGHTS_LOADED, LOAD_ERROR, 16, "LOAD_ERROR from a load without wload_last");
    write_register(ADDR_STATUS, LOAD_ERROR);

    step = "W1C and a new event at one edge";
    w1c_against_event();

    step = "load restarted by wload_first";
    start_load(0, 0, 1000, LOAD_BEATS - 1);
    wait (wload_sent == 1000);
    load_weights(0, 0);
    expect_status(LOAD_ERROR, 32'h0, "a load restarted by wload_first");

    step = "strip with framing errors";
    write_register(ADDR_IRQ_ENABLE, FRAME_ERROR | DONE);
    offer_strip(0, 0, 2, 0);
    expect_strip(0, 1);
    start_strip(slot_quads[0]);
    write_register(ADDR_STRIP_CONFIG, 32'h2);
    write_register(ADDR_CONTROL, 32'h1);
    poll_status(START_IGNORED | BUSY, START_IGNORED | BUSY, 8, "START while busy");
    write_register(ADDR_STATUS, START_IGNORED);

    wait (cost_junk_sent == 2);
    poll_status(FRAME_ERROR, FRAME_ERROR, 16, "FRAME_ERROR from beats ahead of cost_first");
    expect_irq(1'b1, 4, "irq from FRAME_ERROR");
    write_register(ADDR_STATUS, FRAME_ERROR);
    expect_irq(1'b0, 4, "irq after FRAME_ERROR was cleared");
    expect_status(FRAME_ERROR, 32'h0, "FRAME_ERROR cleared");

    @(negedge clk);
    cost_last_error_a = 100;
    cost_limit = 300;
    wait (cost_sent == 300);
    poll_status(FRAME_ERROR, FRAME_ERROR, 16, "FRAME_ERROR from cost_last on beat 100");
    write_register(ADDR_STATUS, FRAME_ERROR);
    expect_status(FRAME_ERROR, 32'h0, "FRAME_ERROR cleared");

    @(negedge clk);
    cost_last_error_b = ROW_BEATS + ROW_BEATS - 1;
    cost_limit = 1200;
    wait (cost_sent == 1200);
    poll_status(FRAME_ERROR, FRAME_ERROR, 16, "FRAME_ERROR from a missing cost_last");
    write_register(ADDR_STATUS, FRAME_ERROR);
    expect_status(FRAME_ERROR, 32'h0, "FRAME_ERROR cleared");

    @(negedge clk);
    cost_first_error = 1500;
    cost_limit = 1600;
    wait (cost_sent == 1600);
    poll_status(FRAME_ERROR, FRAME_ERROR, 16, "FRAME_ERROR from a second cost_first");
    write_register(ADDR_STATUS, FRAME_ERROR);
    expect_status(FRAME_ERROR, 32'h0, "FRAME_ERROR cleared");

    @(negedge clk);
    cost_limit = cost_beats;
    agg_hold_at = 2 * ROW_BEATS;
    wait (agg_count == 2 * ROW_BEATS);
    repeat (40) @(negedge clk);
    expect_register(ADDR_ROWS_OUT, 32'h2, "ROWS_OUT with the sink stalled after two rows");
    @(negedge clk);
    agg_hold_at = -1;
    finish_strip("h4a with framing errors");
    expect_status(FRAME_ERROR | START_IGNORED, 32'h0, "no further framing error");

    step = "register resets in mid-access";
    register_reset_sweep();
  endtask

  // RUN
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
      $error("testbench failed");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    cost_random = 32'h9E37_79B9 ^ seed;
    agg_random = 32'h85EB_CA6B ^ (seed << 3);
    wload_random = 32'hC2B2_AE35 ^ (seed << 7);
    axi_random_state = 32'h27D4_EB2F ^ (seed << 11);
    @(negedge clk);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "reload": run_reload();
      "registers": run_registers();
      "test_mode": run_test_mode();
      "reset_events": run_reset_events();
      "event_bursts": run_event_bursts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(negedge clk);
    finish_run();
  end

endmodule
