// Scan shift test of the stitched netlist through every chain.
`timescale 1ns/1ps

module scan_shift_tb;

localparam int CHAINS = 8;
localparam int COMPARED_BITS = 256;     // compared on the longest chain, more on the others
localparam int PATTERN_START = 64;      // walking-one window after the alternating bits
localparam int RANDOM_START = 128;
localparam realtime HALF_PERIOD = 5.0;  // 100 MHz on both clocks

// CLOCKS AND TEST PINS
logic clk = 1'b0;
logic axi_clk = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;

always #HALF_PERIOD clk = ~clk;
always #HALF_PERIOD axi_clk = ~axi_clk;

// DESIGN
// Functional inputs stay at 0. The reset pins are held released, because
// test_mode hands them straight to the logic.
pisanite_cva dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .cost_valid    (1'b0),
    .cost_ready    (),
    .cost_data     (64'd0),
    .cost_first    (1'b0),
    .cost_last     (1'b0),
    .agg_valid     (),
    .agg_ready     (1'b0),
    .agg_data      (),
    .agg_first     (),
    .agg_last      (),
    .wload_valid   (1'b0),
    .wload_ready   (),
    .wload_data    (64'd0),
    .wload_first   (1'b0),
    .wload_last    (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// CHAIN LENGTHS
int lengths [CHAINS];
int longest;
int cycles;

initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain])) begin
            $fatal(1, "SCAN FAIL: no +chain%0d_length", chain);
        end
        if (lengths[chain] < 1) begin
            $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, lengths[chain]);
        end
        longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + COMPARED_BITS;
end

// PATTERNS
// Each chain gets its own stream: alternating bits, then a single one in a
// window of zeros, then a 16-bit LFSR. The one and the LFSR seed differ by
// chain, so that a chain wired to the wrong port also fails.
logic streams [CHAINS][$];

task automatic make_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = 16'hace1 ^ 16'(chain * 4951);
        for (int index = 0; index <= cycles; index++) begin
            if (index < PATTERN_START) begin
                streams[chain].push_back(logic'((index + chain) % 2));
            end else if (index < RANDOM_START) begin
                streams[chain].push_back(logic'(index == PATTERN_START + 8 + 5 * chain));
            end else begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                streams[chain].push_back(lfsr[0]);
            end
        end
    end
endtask

// SHIFT AND COMPARE
// After edge e, flop j of a chain holds the bit shifted in at edge e - j + 1,
// inverted once for every flop before it, and scan_out is the last flop's QN.
// scan_out therefore shows stream bit e - L, inverted when L is odd.
int mismatches [CHAINS];
int compared [CHAINS];
int first_bad [CHAINS];

initial begin
    int edges;
    int failed;
    logic expected;

    #1;
    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
        mismatches[chain] = 0;
        compared[chain] = 0;
        first_bad[chain] = -1;
    end

    edges = 0;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = streams[chain][0];
    end

    while (edges < cycles) begin
        @(negedge clk);
        edges++;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (edges >= lengths[chain]) begin
                expected = streams[chain][edges - lengths[chain]] ^ logic'(lengths[chain] % 2);
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (first_bad[chain] < 0) begin
                        first_bad[chain] = edges;
                        $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edges,
                                 scan_out[chain], expected);
                    end
                end
            end
            scan_in[chain] = streams[chain][edges];
        end
    end

    // RESULTS
    failed = 0;
    $display("chain  length  inverted  compared  mismatches  first bad edge");
    for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d  %6d  %8s  %8d  %10d  %14s", chain, lengths[chain],
                 lengths[chain] % 2 ? "yes" : "no", compared[chain], mismatches[chain],
                 first_bad[chain] < 0 ? "none" : $sformatf("%0d", first_bad[chain]));
        if (mismatches[chain] != 0 || compared[chain] < COMPARED_BITS) begin
            failed++;
        end
    end
    if (failed != 0) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
        $display("SCAN PASS: %0d chains, %0d edges", CHAINS, cycles);
    end
    $finish;
end

endmodule
