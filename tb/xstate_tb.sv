// Four-state check that no control output of the tile is unknown after reset.
`timescale 1ps/1ps

module xstate_tb;

localparam int CLK_PERIOD = 909;
localparam int RESET_EDGES = 16;        // clk edges with both reset pins low
localparam int ACTED_EDGES = 6;         // clk edges after the pins fall before outputs are judged
localparam int FALL_PS = 100;           // the pins fall ahead of the first clk edge
localparam int WATCHDOG_EDGES = 2000;

localparam logic [11:0] ID_ADDR = 12'h000;
localparam logic [11:0] STRIP_CONFIG_ADDR = 12'h008;
localparam logic [11:0] STATUS_ADDR = 12'h00c;
localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
localparam logic [11:0] UNMAPPED_ADDR = 12'h040;
localparam logic [31:0] ID_VALUE = 32'h43564131;

// CLOCKS
// axi_clk toggles at every rising clk edge, so its rising edges fall on
// every second clk edge.
logic clk = 1'b0;
logic axi_clk = 1'b0;

always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
end
always @(posedge clk) axi_clk <= ~axi_clk;

// PORTS
// The pins start high and fall before the first edge. A pin that starts low
// gives no falling edge, and the synchronizers would clear one edge late.
logic        rst_n = 1'b1;
logic        axi_rst_n = 1'b1;
logic        agg_ready = 1'b0;
logic        s_axi_awvalid = 1'b0;
logic [11:0] s_axi_awaddr = '0;
logic        s_axi_wvalid = 1'b0;
logic [31:0] s_axi_wdata = '0;
logic [3:0]  s_axi_wstrb = '0;
logic        s_axi_bready = 1'b0;
logic        s_axi_arvalid = 1'b0;
logic [11:0] s_axi_araddr = '0;
logic        s_axi_rready = 1'b0;

wire        cost_ready;
wire        agg_valid;
wire [63:0] agg_data;
wire        agg_first;
wire        agg_last;
wire        wload_ready;
wire        s_axi_awready;
wire        s_axi_wready;
wire        s_axi_bvalid;
wire [1:0]  s_axi_bresp;
wire        s_axi_arready;
wire        s_axi_rvalid;
wire [31:0] s_axi_rdata;
wire [1:0]  s_axi_rresp;
wire        irq;
wire [7:0]  scan_out;

pisanite_cva dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cost_valid    (1'b0),
    .cost_ready    (cost_ready),
    .cost_data     (64'd0),
    .cost_first    (1'b0),
    .cost_last     (1'b0),
    .agg_valid     (agg_valid),
    .agg_ready     (agg_ready),
    .agg_data      (agg_data),
    .agg_first     (agg_first),
    .agg_last      (agg_last),
    .wload_valid   (1'b0),
    .wload_ready   (wload_ready),
    .wload_data    (64'd0),
    .wload_first   (1'b0),
    .wload_last    (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
);

// UNKNOWN OUTPUTS
// Outputs are judged at the falling edge of their own clock, once the
// reset has acted, in every cycle to the end of the run.
bit judging = 1'b0;
int core_edges_judged = 0;
int register_edges_judged = 0;
int unknowns = 0;
int errors = 0;
int unknown_cycles [string];
realtime first_unknown [string];

task automatic report_unknown(string name, logic [7:0] value, string domain);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
        $display("%t: %s is %b at a falling edge of %s", $realtime, name, value, domain);
    end
    unknown_cycles[name]++;
endtask

always @(negedge clk) begin
    if (judging) begin
        core_edges_judged++;
        if ($isunknown(cost_ready)) report_unknown("cost_ready", 8'(cost_ready), "clk");
        if ($isunknown(wload_ready)) report_unknown("wload_ready", 8'(wload_ready), "clk");
        if ($isunknown(agg_valid)) report_unknown("agg_valid", 8'(agg_valid), "clk");
        if ($isunknown(agg_first)) report_unknown("agg_first", 8'(agg_first), "clk");
        if ($isunknown(agg_last)) report_unknown("agg_last", 8'(agg_last), "clk");
        if ($isunknown(scan_out)) report_unknown("scan_out", scan_out, "clk");
    end
end

always @(negedge axi_clk) begin
    if (judging) begin
        register_edges_judged++;
        if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", 8'(s_axi_awready), "axi_clk");
        if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", 8'(s_axi_wready), "axi_clk");
        if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", 8'(s_axi_bvalid), "axi_clk");
        if ($isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", 8'(s_axi_bresp), "axi_clk");
        if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", 8'(s_axi_arready), "axi_clk");
        if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", 8'(s_axi_rvalid), "axi_clk");
        if ($isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", 8'(s_axi_rresp), "axi_clk");
        if ($isunknown(irq)) report_unknown("irq", 8'(irq), "axi_clk");
    end
end

// WATCHDOG
initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    $fatal(1, "XSTATE FAIL: no end after %0d clk edges", WATCHDOG_EDGES);
end

// AXI4-LITE MASTER
// Inputs change at axi_clk falling edges and handshakes are sampled there,
// half a cycle ahead of the edge that takes them.
task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected_response);
    bit address_taken;
    bit data_taken;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
        #1;
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        @(negedge axi_clk);
        if (address_taken) s_axi_awvalid = 1'b0;
        if (data_taken) s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1) begin
        @(negedge axi_clk);
    end
    if (s_axi_bresp !== expected_response) begin
        errors++;
        $display("%t: write of 0x%03h answered %b, expected %b", $realtime, address, s_axi_bresp, expected_response);
    end
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
endtask

task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_response);
    bit address_taken;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
        #1;
        address_taken = s_axi_arready;
        @(negedge axi_clk);
        if (address_taken) s_axi_arvalid = 1'b0;
    end
    while (s_axi_rvalid !== 1'b1) begin
        @(negedge axi_clk);
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== expected_response) begin
        errors++;
        $display("%t: read of 0x%03h answered %b, expected %b", $realtime, address, s_axi_rresp, expected_response);
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
endtask

task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data, 2'b00);
    if (data !== expected) begin
        errors++;
        $display("%t: 0x%03h read 0x%08h, expected 0x%08h", $realtime, address, data, expected);
    end
endtask

// RESET AND TRAFFIC
initial begin
    logic [31:0] status;
    logic [31:0] unmapped;

    #(FALL_PS);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (ACTED_EDGES) @(posedge clk);
    judging = 1'b1;
    repeat (RESET_EDGES - ACTED_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    agg_ready = 1'b1;
    expect_read(ID_ADDR, ID_VALUE);
    axi_write(IRQ_ENABLE_ADDR, 32'h0000_001e, 2'b00);
    expect_read(IRQ_ENABLE_ADDR, 32'h0000_001e);
    axi_write(STRIP_CONFIG_ADDR, 32'h0000_0005, 2'b00);
    expect_read(STRIP_CONFIG_ADDR, 32'h0000_0005);
    axi_read(STATUS_ADDR, status, 2'b00);
    axi_write(UNMAPPED_ADDR, 32'hffff_ffff, 2'b10);
    axi_read(UNMAPPED_ADDR, unmapped, 2'b10);
    if ($isunknown(status)) begin
        errors++;
        $display("%t: STATUS read %b", $realtime, status);
    end
    agg_ready = 1'b0;
    repeat (16) @(posedge clk);

    // RESULTS
    judging = 1'b0;
    $display("judged %0d clk and %0d axi_clk cycles, %0d unknown outputs, %0d access errors",
             core_edges_judged, register_edges_judged, unknowns, errors);
    foreach (unknown_cycles[name]) begin
        $display("  %s unknown in %0d cycles from %0t ps", name, unknown_cycles[name], first_unknown[name]);
    end
    if (unknowns != 0 || errors != 0 || core_edges_judged == 0 || register_edges_judged == 0) begin
        $error("XSTATE FAIL");
    end else begin
        $display("XSTATE PASS");
    end
    $finish;
end

endmodule
