// Reset synchronizer with a one-stage pipeline for port and logic resets.
module cva_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire logic_reset,
    output wire port_reset
);

reg stage1;
reg stage2;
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

// LOGIC RESET ONE EDGE LATER
always @(posedge clk) begin
    logic_stage <= sync;
end

// The tester drives both resets straight from the pin in test mode.
assign logic_reset = test_mode ? ~rst_n : logic_stage;
assign port_reset = test_mode ? ~rst_n : (sync | logic_stage);

endmodule
