// Reset synchronizer with a two-flop assertion pipeline for port and logic resets.
module cva_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire logic_reset,
    output wire port_reset
);

reg stage1;
reg stage2;
reg assert_stage1;
reg port_stage;
reg logic_stage;

// SYNCHRONIZER
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
    end
end

wire sync = ~stage2;

// ASSERTION PIPELINE
// sync rises at the moment rst_n falls, so two flops without an
// asynchronous clear sample it before any synchronous reset sees it.
always @(posedge clk) begin
    assert_stage1 <= sync;
    port_stage <= assert_stage1;
    logic_stage <= port_stage;
end

// The tester drives both resets straight from the pin in test mode.
assign logic_reset = test_mode ? ~rst_n : logic_stage;
assign port_reset = test_mode ? ~rst_n : (port_stage | logic_stage);

endmodule
