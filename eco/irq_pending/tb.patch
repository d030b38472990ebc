--- a/tb/pisanite_cva_tb.sv
+++ b/tb/pisanite_cva_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_STRIP_CYCLES = 12'h014;
   localparam logic [11:0] ADDR_ROWS_OUT = 12'h018;
+  localparam logic [11:0] ADDR_IRQ_PENDING = 12'h01C;
   localparam logic [31:0] ID_VALUE = 32'h43564131;
 
   localparam logic [31:0] BUSY = 32'h01;
@@ -358,6 +359,23 @@
   longint ar_edge = 0;
   longint release_edge = 0;                    // edge before the last rise of a reset pin
 
+  // IRQ_PENDING AGAINST IRQ
+  // A read of IRQ_PENDING takes the register state at the edge where its
+  // response rises, and irq shows that same state up to the edge. Its data
+  // must therefore be non-zero exactly when irq was 1 ahead of that edge.
+  // The check watches the ports and the bench's own reset window alone, so
+  // that it also runs on netlists.
+  logic [9:0] read_words [4];                  // word addresses of the reads taken and not answered, oldest first
+  int read_words_count = 0;
+  logic response_seen = 1'b0;                  // the response on the port has been looked at
+  logic irq_before = 1'b0;                     // irq at the last axi_clk edge
+  logic irq_before_valid = 1'b0;               // that edge lay outside the register reset
+  int pending_checks = 0;
+  longint return_edge = 0;                     // edge at which the last read's response rose
+  longint irq_rise_edge = 0;
+  longint irq_fall_edge = 0;
+  longint arready_edge = 0;                    // first edge with arready at 1 since set to 0
+
   // WATCHDOG
   always @(posedge clk) begin
     if (edge_count > watchdog_edges) begin
@@ -626,6 +644,48 @@
     if (irq === 1'b1 && !irq_level)
       irq_rises = irq_rises + 1;
     irq_level = (irq === 1'b1);
+
+    // IRQ_PENDING against irq
+    if (edge_count > 6 && s_axi_rvalid === 1'b1 && !response_seen && read_words_count > 0) begin
+      response_seen = 1'b1;
+      return_edge = edge_count - 2;
+      if (read_words[0] == ADDR_IRQ_PENDING[11:2] && !near_reset && irq_before_valid) begin
+        pending_checks = pending_checks + 1;
+        if (irq_before !== (s_axi_rdata[4:1] != 4'h0))
+          fail($sformatf("IRQ_PENDING returned at clk edge %0d reads %h while irq was %b", return_edge,
+                         s_axi_rdata, irq_before));
+      end
+    end
+    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && read_words_count > 0) begin
+      for (int index = 1; index < read_words_count; index++)
+        read_words[index - 1] = read_words[index];
+      read_words_count = read_words_count - 1;
+      response_seen = 1'b0;
+    end
+
+    // Reads taken
+    if (edge_count > 6 && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      if (read_words_count < 4) begin
+        read_words[read_words_count] = s_axi_araddr[11:2];
+        read_words_count = read_words_count + 1;
+      end else begin
+        fail("more than four reads taken without a response");
+      end
+    end
+    if (axi_in_reset) begin
+      read_words_count = 0;
+      response_seen = 1'b0;
+    end
+
+    // Edges of arready and irq
+    if (s_axi_arready === 1'b1 && arready_edge == 0)
+      arready_edge = edge_count;
+    if (irq === 1'b1 && irq_before !== 1'b1)
+      irq_rise_edge = edge_count - 2;
+    if (irq === 1'b0 && irq_before === 1'b1)
+      irq_fall_edge = edge_count - 2;
+    irq_before = irq;
+    irq_before_valid = (edge_count > 6) && !near_reset;
   end
 
   // AXI MASTER
@@ -2306,7 +2366,7 @@
     logic [31:0] enable_before;
     logic [31:0] status_before;
     logic [31:0] rows_before_value;
-    logic [11:0] unmapped [4];
+    logic [11:0] unmapped [3];
     load_case(0, "h4a");
     watchdog_edges = 300000 + longint'(slot_quads[0]) * 4 * 100000;
     reset_tile();
@@ -2319,6 +2379,7 @@
     expect_register(ADDR_STATUS, 32'h0, "STATUS");
     expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
     expect_register(ADDR_STRIP_CYCLES, 32'h0, "STRIP_CYCLES");
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "IRQ_PENDING");
 
     step = "register fields";
     write_register(ADDR_STRIP_CONFIG, 32'hFFFF_FFFF);
@@ -2361,7 +2422,7 @@
     expect_register(ADDR_STRIP_CONFIG, 32'h11, "write with address bits 1 and 0 set");
 
     step = "unmapped addresses";
-    unmapped = '{12'h01C, 12'h020, 12'h400, 12'hFFC};
+    unmapped = '{12'h020, 12'h400, 12'hFFC};
     write_register(ADDR_IRQ_ENABLE, 32'h0A);
     read_register(ADDR_STRIP_CONFIG, config_before);
     read_register(ADDR_IRQ_ENABLE, enable_before);
@@ -2482,6 +2543,457 @@
     register_reset_sweep();
   endtask
 
+  // IRQ_PENDING
+  // One LOAD_ERROR, or START_IGNORED with QUADS 0
+  task automatic cause_event(input logic [31:0] sticky_bit);
+    if (sticky_bit == LOAD_ERROR) begin
+      start_load(0, 0, 2, 1);
+      wait (wload_sent == 2);
+      @(negedge clk);
+      wload_enable = 1'b0;
+    end else if (sticky_bit == START_IGNORED) begin
+      write_register(ADDR_CONTROL, 32'h1);
+    end else begin
+      fail($sformatf("no event for STATUS bits %h", sticky_bit));
+    end
+  endtask
+
+  task automatic expect_irq_low(input int cycles, input string what);
+    int high;
+    high = 0;
+    repeat (cycles) begin
+      axi_sample_point();
+      if (irq !== 1'b0)
+        high = high + 1;
+    end
+    if (high > 0)
+      fail($sformatf("%s: irq not 0 at %0d of %0d axi_clk cycles", what, high, cycles));
+  endtask
+
+  // The read is offered from the first cycle after the release. The port
+  // stays open through a core reset, so there only the edge count applies.
+  task automatic first_pending_read(input logic [31:0] expected, input logic port_reset, input longint edges,
+                                    input string what);
+    logic [31:0] value;
+    arready_edge = 0;
+    read_register(ADDR_IRQ_PENDING, value);
+    if (value !== expected)
+      fail($sformatf("%s: IRQ_PENDING reads %h, %h expected", what, value, expected));
+    if (port_reset && ar_edge != arready_edge)
+      fail($sformatf("%s: read taken at clk edge %0d, arready 1 from edge %0d", what, ar_edge, arready_edge));
+    else if (ar_edge - release_edge > edges)
+      fail($sformatf("%s: read taken %0d clk edges after release", what, ar_edge - release_edge));
+    $display("%s: first read of IRQ_PENDING taken %0d clk edges after release", what, ar_edge - release_edge);
+  endtask
+
+  // One bit enabled, or masked and then enabled
+  task automatic pending_round(input logic [31:0] sticky_bit, input logic enabled, input string name);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, {"IRQ_PENDING ahead of ", name});
+    write_register(ADDR_IRQ_ENABLE, enabled ? sticky_bit : (STICKY & ~sticky_bit));
+    cause_event(sticky_bit);
+    poll_status(sticky_bit, sticky_bit, 16, name);
+    if (enabled) begin
+      expect_irq(1'b1, 4, {"irq from ", name});
+      expect_register(ADDR_IRQ_PENDING, sticky_bit, {name, " enabled"});
+    end else begin
+      expect_irq_low(8, {name, " masked"});
+      expect_register(ADDR_IRQ_PENDING, 32'h0, {name, " masked"});
+      expect_status(STICKY, sticky_bit, {name, " masked"});
+      write_register(ADDR_IRQ_ENABLE, STICKY);
+      expect_irq(1'b1, 4, {"irq once ", name, " is enabled"});
+      expect_register(ADDR_IRQ_PENDING, sticky_bit, {name, " enabled after the event"});
+    end
+    write_register(ADDR_STATUS, sticky_bit);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, {name, " cleared"});
+    expect_irq(1'b0, 4, {"irq after ", name, " was cleared"});
+  endtask
+
+  // READ AT THE EDGE OF AN EVENT
+  // No port but irq shows the edge where an event reaches STATUS, so the
+  // read is swept over the event one axi_clk cycle a round. Every read must
+  // return the bit at 0 or 1, the rounds must switch from 0 to 1 exactly
+  // once, and the switch must fall at irq's rise: the read whose response
+  // rises at that edge returns 0 and the one a cycle later the bit.
+  task automatic event_sweep(input logic [31:0] sticky_bit, input int rounds, input string name);
+    logic [31:0] value;
+    logic [1:0] response;
+    logic completed;
+    logic set;
+    logic first_set;
+    logic previous_set;
+    int switches;
+    logic at_edge;
+    logic after_edge;
+    string pattern;
+    switches = 0;
+    first_set = 1'b0;
+    previous_set = 1'b0;
+    at_edge = 1'b0;
+    after_edge = 1'b0;
+    pattern = "";
+    write_register(ADDR_IRQ_ENABLE, sticky_bit);
+    for (int delay = 0; delay < rounds; delay++) begin
+      axi_drive_point();
+      irq_rise_edge = 0;
+      fork
+        begin
+          repeat (delay) axi_drive_point();
+          axi_read(ADDR_IRQ_PENDING, 0, 0, value, response, completed);
+        end
+        cause_event(sticky_bit);
+      join
+      expect_irq(1'b1, 16, {"irq from ", name});
+      axi_drive_point();
+      set = (value === sticky_bit);
+      pattern = {pattern, set ? "1" : "0"};
+      if (!completed || response !== OKAY) begin
+        fail($sformatf("%s: read %0d answered %b", name, delay, response));
+      end else if (value !== 32'h0 && !set) begin
+        fail($sformatf("%s: read %0d returned %h, neither 0 nor %h", name, delay, value, sticky_bit));
+      end else if (irq_rise_edge == 0) begin
+        fail($sformatf("%s: no irq rise in round %0d", name, delay));
+      end else begin
+        if (return_edge <= irq_rise_edge && set)
+          fail($sformatf("%s: read returned at clk edge %0d shows the bit that raised irq at edge %0d", name,
+                         return_edge, irq_rise_edge));
+        if (return_edge > irq_rise_edge && !set)
+          fail($sformatf("%s: read returned at clk edge %0d misses the bit that raised irq at edge %0d", name,
+                         return_edge, irq_rise_edge));
+        at_edge = at_edge || (return_edge == irq_rise_edge);
+        after_edge = after_edge || (return_edge == irq_rise_edge + 2);
+      end
+      if (delay == 0)
+        first_set = set;
+      else if (set != previous_set)
+        switches = switches + 1;
+      previous_set = set;
+      write_register(ADDR_STATUS, sticky_bit);
+      expect_irq(1'b0, 4, {"irq after ", name, " was cleared"});
+    end
+    $display("%s: reads swept over the event returned %s", name, pattern);
+    if (first_set || !previous_set || switches != 1)
+      fail($sformatf("%s: reads over the event returned %s, one switch from 0 to 1 expected", name, pattern));
+    if (!at_edge || !after_edge)
+      fail($sformatf("%s: no read returned at the edge where irq rose and at the one after", name));
+  endtask
+
+  // READ AT THE EDGE OF A W1C WRITE
+  // As in write_and_read, the read is delayed by 0 to 3 cycles. A read taken
+  // up to the edge that takes the write returns the bit, a later one 0.
+  task automatic w1c_sweep(input logic [31:0] sticky_bit, input string name, output int met_delay);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic write_done;
+    logic read_done;
+    logic [31:0] value;
+    longint write_edge;
+    met_delay = -1;
+    write_register(ADDR_IRQ_ENABLE, sticky_bit);
+    for (int delay = 0; delay < 4; delay++) begin
+      cause_event(sticky_bit);
+      poll_status(sticky_bit, sticky_bit, 16, name);
+      fork
+        axi_write(ADDR_STATUS, sticky_bit, 4'hF, 0, 0, write_response, write_done);
+        axi_read(ADDR_IRQ_PENDING, delay, 0, value, read_response, read_done);
+      join
+      write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
+      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
+        fail($sformatf("%s: the W1C write and the read did not both complete with OKAY", name));
+      else if (ar_edge <= write_edge && value !== sticky_bit)
+        fail($sformatf("%s: read taken %0d clk edges before the W1C write returned %h, %h expected", name,
+                       write_edge - ar_edge, value, sticky_bit));
+      else if (ar_edge > write_edge && value !== 32'h0)
+        fail($sformatf("%s: read taken %0d clk edges after the W1C write returned %h", name,
+                       ar_edge - write_edge, value));
+      if (ar_edge == write_edge && met_delay < 0)
+        met_delay = delay;
+      expect_register(ADDR_IRQ_PENDING, 32'h0, {name, " after the W1C write"});
+      expect_irq(1'b0, 4, {"irq after ", name, " was cleared"});
+    end
+    if (met_delay < 0)
+      fail($sformatf("%s: no read taken at the edge of the W1C write", name));
+  endtask
+
+  // W1C, EVENT AND READ AT ONE EDGE
+  // The W1C of a pending LOAD_ERROR and a read of IRQ_PENDING meet at one
+  // edge, and a new LOAD_ERROR comes one axi_clk cycle earlier each round.
+  // An event after the write shows as irq falling and rising again, one
+  // before it as irq falling for good. One at the write's edge wins, so irq
+  // never falls.
+  task automatic w1c_event_sweep(input int read_delay, input int rounds);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic write_done;
+    logic read_done;
+    logic [31:0] value;
+    logic [31:0] after;
+    longint write_edge;
+    longint read_edge;
+    string pattern;
+    int stage;                                 // 0 after the write, 1 at it, 2 before it
+    int after_rounds;
+    int at_rounds;
+    logic ordered;
+    pattern = "";
+    stage = 0;
+    after_rounds = 0;
+    at_rounds = 0;
+    ordered = 1'b1;
+    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR);
+    for (int delay = 0; delay < rounds; delay++) begin
+      if (irq !== 1'b1) begin
+        cause_event(LOAD_ERROR);
+        expect_irq(1'b1, 16, "irq from LOAD_ERROR ahead of the round");
+      end
+      axi_drive_point();
+      irq_rise_edge = 0;
+      irq_fall_edge = 0;
+      fork
+        begin
+          repeat (delay) axi_drive_point();
+          fork
+            axi_write(ADDR_STATUS, LOAD_ERROR, 4'hF, 0, 0, write_response, write_done);
+            axi_read(ADDR_IRQ_PENDING, read_delay, 0, value, read_response, read_done);
+          join
+        end
+        cause_event(LOAD_ERROR);
+      join
+      write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
+      read_edge = ar_edge;
+      repeat (16) @(posedge axi_clk);
+      read_register(ADDR_IRQ_PENDING, after);
+      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
+        fail("the W1C write and the read against the event did not both complete with OKAY");
+      else if (read_edge != write_edge)
+        fail($sformatf("round %0d: read taken at clk edge %0d, the W1C write at %0d", delay, read_edge, write_edge));
+      else if (value !== LOAD_ERROR)
+        fail($sformatf("round %0d: read at the W1C write's edge returned %h, %h expected", delay, value,
+                       LOAD_ERROR));
+      if (irq_fall_edge != 0 && irq_rise_edge > irq_fall_edge && after === LOAD_ERROR) begin
+        pattern = {pattern, " after"};
+        ordered = ordered && (stage == 0);
+        after_rounds = after_rounds + 1;
+      end else if (irq_fall_edge == 0 && after === LOAD_ERROR) begin
+        pattern = {pattern, " at"};
+        ordered = ordered && (stage == 0);
+        stage = 1;
+        at_rounds = at_rounds + 1;
+      end else if (irq_fall_edge != 0 && irq_rise_edge == 0 && after === 32'h0) begin
+        pattern = {pattern, " before"};
+        ordered = ordered && (stage >= 1);
+        stage = 2;
+      end else begin
+        pattern = {pattern, " lost"};
+        ordered = 1'b0;
+        fail($sformatf("round %0d: IRQ_PENDING %h after the W1C write, irq fell at clk edge %0d and rose at %0d",
+                       delay, after, irq_fall_edge, irq_rise_edge));
+      end
+    end
+    $display("W1C, LOAD_ERROR and read at one edge, events against the write:%s", pattern);
+    if (!ordered || at_rounds != 1 || stage != 2 || after_rounds == 0)
+      fail($sformatf("events against the write:%s, rounds after it, one at it and rounds before it expected",
+                     pattern));
+    write_register(ADDR_STATUS, LOAD_ERROR);
+    expect_irq(1'b0, 4, "irq after the last LOAD_ERROR was cleared");
+  endtask
+
+  // FRAME_ERROR and DONE come from two full strips, the first with their
+  // IRQ_ENABLE bits at 1 and the second at 0.
+  task automatic run_irq_pending();
+    logic [31:0] config_before;
+    logic [31:0] enable_before;
+    logic [31:0] status_before;
+    logic [31:0] pending_before;
+    logic [11:0] unmapped [3];
+    int met_delay;
+    load_case(0, "h4a");
+    watchdog_edges = 300000 + longint'(slot_quads[0]) * 4 * 200000;
+    reset_tile();
+
+    step = "IRQ_PENDING after reset";
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "IRQ_PENDING after reset");
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "IRQ_PENDING with every enable bit and no event");
+
+    step = "LOAD_ERROR in IRQ_PENDING";
+    pending_round(LOAD_ERROR, 1'b1, "LOAD_ERROR");
+    pending_round(LOAD_ERROR, 1'b0, "LOAD_ERROR");
+
+    step = "START_IGNORED in IRQ_PENDING";
+    pending_round(START_IGNORED, 1'b1, "START_IGNORED");
+    pending_round(START_IGNORED, 1'b0, "START_IGNORED");
+
+    step = "read at the edge where LOAD_ERROR is set";
+    event_sweep(LOAD_ERROR, 6, "LOAD_ERROR");
+    step = "read at the edge where START_IGNORED is set";
+    event_sweep(START_IGNORED, 6, "START_IGNORED");
+
+    step = "read at the edge of a W1C write";
+    w1c_sweep(LOAD_ERROR, "LOAD_ERROR", met_delay);
+
+    step = "W1C, event and read at one edge";
+    w1c_event_sweep(met_delay, 6);
+
+    // A write taken as STATUS, IRQ_ENABLE, STRIP_CONFIG or CONTROL would
+    // clear LOAD_ERROR, change a field or arm a strip of QUADS 5.
+    step = "writes to IRQ_PENDING";
+    write_register(ADDR_STRIP_CONFIG, 32'h05);
+    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR | FRAME_ERROR);
+    cause_event(LOAD_ERROR);
+    poll_status(LOAD_ERROR, LOAD_ERROR, 16, "LOAD_ERROR ahead of the writes");
+    read_register(ADDR_STRIP_CONFIG, config_before);
+    read_register(ADDR_IRQ_ENABLE, enable_before);
+    read_register(ADDR_STATUS, status_before);
+    read_register(ADDR_IRQ_PENDING, pending_before);
+    if (pending_before !== LOAD_ERROR)
+      fail($sformatf("IRQ_PENDING reads %h ahead of the writes, %h expected", pending_before, LOAD_ERROR));
+    write_register(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
+    write_register(ADDR_IRQ_PENDING, 32'h0);
+    write_register(12'h01F, 32'hFFFF_FFFF, 4'hF, 1);
+    write_register(ADDR_IRQ_PENDING, 32'h1, 4'h1, 2);
+    repeat (8) @(posedge axi_clk);
+    expect_register(ADDR_STRIP_CONFIG, config_before, "STRIP_CONFIG after writes to IRQ_PENDING");
+    expect_register(ADDR_IRQ_ENABLE, enable_before, "IRQ_ENABLE after writes to IRQ_PENDING");
+    expect_register(ADDR_STATUS, status_before, "STATUS after writes to IRQ_PENDING");
+    expect_register(ADDR_IRQ_PENDING, pending_before, "IRQ_PENDING after writes to it");
+
+    step = "IRQ_PENDING with address bits 1 and 0 set";
+    expect_register(12'h01D, LOAD_ERROR, "IRQ_PENDING at 0x01D");
+    expect_register(12'h01E, LOAD_ERROR, "IRQ_PENDING at 0x01E");
+    expect_register(12'h01F, LOAD_ERROR, "IRQ_PENDING at 0x01F");
+
+    step = "unmapped addresses";
+    unmapped = '{12'h020, 12'h400, 12'hFFC};
+    foreach (unmapped[index]) begin
+      expect_register(unmapped[index], 32'h0, "unmapped read", SLVERR);
+      write_register(unmapped[index], 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
+    end
+    expect_register(ADDR_STRIP_CONFIG, config_before, "STRIP_CONFIG after unmapped writes");
+    expect_register(ADDR_IRQ_ENABLE, enable_before, "IRQ_ENABLE after unmapped writes");
+    expect_register(ADDR_STATUS, status_before, "STATUS after unmapped writes");
+    expect_register(ADDR_IRQ_PENDING, pending_before, "IRQ_PENDING after unmapped writes");
+
+    // A LOAD_ERROR raised during the reset waits in the core and reaches
+    // STATUS after the release, when IRQ_ENABLE reads 0 again.
+    step = "register reset";
+    write_register(ADDR_STRIP_CONFIG, 32'h0);
+    write_register(ADDR_IRQ_ENABLE, STICKY);
+    cause_event(START_IGNORED);
+    poll_status(STICKY, START_IGNORED | LOAD_ERROR, 16, "START_IGNORED ahead of the register reset");
+    expect_register(ADDR_IRQ_PENDING, START_IGNORED | LOAD_ERROR, "IRQ_PENDING ahead of the register reset");
+    write_register(ADDR_STATUS, LOAD_ERROR);
+    expect_register(ADDR_IRQ_PENDING, START_IGNORED, "IRQ_PENDING ahead of the register reset");
+
+    // Register reset alone
+    @(negedge clk);
+    axi_rst_n = 1'b0;
+    cause_event(LOAD_ERROR);
+    repeat (12) @(negedge clk);
+    release_edge = edge_count;
+    axi_rst_n = 1'b1;
+    first_pending_read(32'h0, 1'b1, 16, "register reset");
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the register reset");
+    poll_status(STICKY, LOAD_ERROR, 8, "LOAD_ERROR held through the register reset, the other bits cleared");
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "IRQ_PENDING with LOAD_ERROR set after the register reset");
+    expect_irq_low(8, "LOAD_ERROR after the register reset");
+    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR);
+    expect_register(ADDR_IRQ_PENDING, LOAD_ERROR, "IRQ_PENDING once LOAD_ERROR is enabled");
+    expect_irq(1'b1, 4, "irq once LOAD_ERROR is enabled");
+
+    // The load is finished by hand, since load_weights expects LOAD_ERROR
+    // at 0 and this one stays pending.
+    step = "core reset";
+    start_load(0, 0, LOAD_BEATS, LOAD_BEATS - 1);
+    wait (wload_sent == LOAD_BEATS);
+    @(negedge clk);
+    wload_enable = 1'b0;
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    cause_event(START_IGNORED);
+    poll_status(32'h7F, WEIGHTS_LOADED | START_IGNORED | LOAD_ERROR, 16, "STATUS ahead of the core reset");
+    expect_register(ADDR_IRQ_PENDING, START_IGNORED | LOAD_ERROR, "IRQ_PENDING with WEIGHTS_LOADED");
+
+    // Core reset alone
+    @(negedge clk);
+    rst_n = 1'b0;
+    check_core_in_reset();
+    expect_status(32'h7F, CORE_IN_RESET | START_IGNORED | LOAD_ERROR, "STATUS during the core reset");
+    expect_register(ADDR_IRQ_PENDING, START_IGNORED | LOAD_ERROR, "IRQ_PENDING during the core reset");
+    axi_drive_point();
+    release_edge = edge_count;
+    rst_n = 1'b1;
+    first_pending_read(START_IGNORED | LOAD_ERROR, 1'b0, 4, "core reset");
+    expect_irq(1'b1, 1, "irq after the core reset");
+    expect_register(ADDR_IRQ_ENABLE, STICKY, "IRQ_ENABLE after the core reset");
+    poll_status(32'h7F, START_IGNORED | LOAD_ERROR, 8, "STATUS after the core reset");
+    write_register(ADDR_STATUS, START_IGNORED);
+    expect_register(ADDR_IRQ_PENDING, LOAD_ERROR, "IRQ_PENDING after START_IGNORED was cleared");
+    write_register(ADDR_STATUS, LOAD_ERROR);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "IRQ_PENDING after LOAD_ERROR was cleared");
+    expect_irq(1'b0, 4, "irq after both bits were cleared");
+
+    step = "FRAME_ERROR and DONE enabled";
+    load_weights(0, 0);
+    write_register(ADDR_IRQ_ENABLE, FRAME_ERROR | DONE);
+    start_strip(slot_quads[0]);
+    expect_strip(0, -1);
+    offer_strip(0, 0, 1);
+
+    // One beat ahead of cost_first
+    poll_status(32'h7F, BUSY | FRAME_ERROR | WEIGHTS_LOADED, 16, "FRAME_ERROR from a beat ahead of cost_first");
+    expect_irq(1'b1, 4, "irq from FRAME_ERROR");
+    expect_register(ADDR_IRQ_PENDING, FRAME_ERROR, "FRAME_ERROR enabled");
+    write_register(ADDR_STATUS, FRAME_ERROR);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "FRAME_ERROR cleared");
+    expect_irq(1'b0, 4, "irq after FRAME_ERROR was cleared");
+
+    // Strip end
+    wait_strip_end();
+    expect_irq(1'b1, 64, "irq after the strip's last beat");
+    expect_register(ADDR_IRQ_PENDING, DONE, "DONE enabled");
+    finish_strip("h4a with DONE enabled");
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "DONE cleared");
+
+    step = "FRAME_ERROR and DONE masked";
+    write_register(ADDR_IRQ_ENABLE, LOAD_ERROR | START_IGNORED);
+    start_strip(slot_quads[0]);
+    expect_strip(0, -1);
+    offer_strip(0, 0, 1);
+
+    // One beat ahead of cost_first
+    poll_status(FRAME_ERROR, FRAME_ERROR, 16, "FRAME_ERROR from a beat ahead of cost_first");
+    expect_irq_low(8, "FRAME_ERROR masked");
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "FRAME_ERROR masked");
+    expect_status(STICKY, FRAME_ERROR, "FRAME_ERROR masked");
+    write_register(ADDR_IRQ_ENABLE, STICKY & ~DONE);
+    expect_irq(1'b1, 4, "irq once FRAME_ERROR is enabled");
+    expect_register(ADDR_IRQ_PENDING, FRAME_ERROR, "FRAME_ERROR enabled after the event");
+    write_register(ADDR_STATUS, FRAME_ERROR);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "FRAME_ERROR cleared");
+    expect_irq(1'b0, 4, "irq after FRAME_ERROR was cleared");
+
+    // Strip end
+    wait_strip_end();
+    if (agg_mismatches > 0)
+      fail($sformatf("strip with DONE masked: %0d of %0d beats differ from the expected data", agg_mismatches,
+                     agg_beats));
+    $display("strip h4a with DONE masked: %0d beats checked, %0d differ, last beat at clk edge %0d", agg_beats,
+             agg_mismatches, last_beat_edge);
+    poll_status(DONE | BUSY, DONE, 64, "DONE after the strip");
+    expect_irq_low(16, "DONE masked");
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "DONE masked");
+    expect_status(STICKY, DONE, "DONE masked");
+    write_register(ADDR_IRQ_ENABLE, STICKY);
+    expect_irq(1'b1, 4, "irq once DONE is enabled");
+    expect_register(ADDR_IRQ_PENDING, DONE, "DONE enabled after the event");
+    write_register(ADDR_STATUS, DONE);
+    expect_register(ADDR_IRQ_PENDING, 32'h0, "DONE cleared");
+    expect_irq(1'b0, 4, "irq after DONE was cleared");
+
+    $display("IRQ_PENDING compared with irq at %0d reads", pending_checks);
+    if (pending_checks < 20)
+      fail($sformatf("IRQ_PENDING compared with irq at %0d reads, 20 at least expected", pending_checks));
+  endtask
+
   // RUN
   task automatic finish_run();
     if (failures == 0) begin
@@ -2514,6 +3026,7 @@
       "test_mode": run_test_mode();
       "reset_events": run_reset_events();
       "event_bursts": run_event_bursts();
+      "irq_pending": run_irq_pending();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(negedge clk);
