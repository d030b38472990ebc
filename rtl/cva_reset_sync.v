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

// The tester drives both resets straight from the pin in test mode. Each
// term is kept as a net of its own, so that test_mode at 0 cuts the pin off
// in the gates as well: synthesis may not map the choice onto a cell whose
// consensus term lets the pin pass.
(* keep *) wire pin_reset = test_mode & ~rst_n;
(* keep *) wire logic_term = ~test_mode & logic_stage;
(* keep *) wire port_term = ~test_mode & (port_stage | logic_stage);

assign logic_reset = pin_reset | logic_term;
assign port_reset = pin_reset | port_term;

endmodule
