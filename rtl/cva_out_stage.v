// Aggregated-volume output FIFO and port holding registers.
module cva_out_stage (
    input  wire        clk,
    input  wire        reset,
    input  wire        port_reset,

    input  wire [4:0]  strip_quads,
    input  wire        strip_first_taken,

    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire        beat_first,
    input  wire        beat_last,

    output wire        agg_valid,
    input  wire        agg_ready,
    output wire [63:0] agg_data,
    output wire        agg_first,
    output wire        agg_last,

    output reg         out_credit,
    output reg         out_strip_end,
    output reg  [7:0]  out_rows
);

// BEAT FIFO
reg [65:0] fifo_entry [0:7];
reg [2:0]  write_pointer;
reg [2:0]  read_pointer;
reg [3:0]  fifo_count;

wire [65:0] fifo_head = fifo_entry[read_pointer];
wire        fifo_pop;

always @(posedge clk) begin
    if (beat_valid) begin
        fifo_entry[write_pointer] <= {beat_first, beat_last, beat_data};
    end
end

always @(posedge clk) begin
    if (reset) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        fifo_count <= 4'd0;
        out_credit <= 1'b0;
    end else begin
        if (beat_valid) begin
            write_pointer <= write_pointer + 3'd1;
        end
        if (fifo_pop) begin
            read_pointer <= read_pointer + 3'd1;
        end
        fifo_count <= fifo_count + {3'd0, beat_valid} - {3'd0, fifo_pop};
        out_credit <= fifo_pop;
    end
end

// HOLDING REGISTERS
reg [63:0] hold_a;
reg [63:0] hold_b;
reg [1:0]  hold_a_flags;                // first, last
reg [1:0]  hold_b_flags;
reg        hold_a_valid;
reg        hold_b_valid;
reg        head;                        // register offered in the last cycle
reg        agg_ready_q;
reg        offered_q;

// The select needs no port input: the registered ready tells whether the
// beat offered at the last edge left, and the next beat already waits in
// the other register.
wire taken = agg_ready_q & offered_q;
wire select = head ^ taken;

assign agg_valid = select ? hold_b_valid : hold_a_valid;
assign agg_data = select ? hold_b : hold_a;
assign {agg_first, agg_last} = select ? hold_b_flags : hold_a_flags;

wire current_valid = agg_valid;
wire other_valid = select ? (hold_a_valid & ~taken) : (hold_b_valid & ~taken);
wire fill_current = ~current_valid;
wire fill_other = current_valid & ~other_valid;
wire fifo_ready = (fifo_count != 4'd0);
wire fill_a = fifo_ready & (select ? fill_other : fill_current);
wire fill_b = fifo_ready & (select ? fill_current : fill_other);

assign fifo_pop = fill_a | fill_b;

always @(posedge clk) begin
    agg_ready_q <= agg_ready;
    offered_q <= agg_valid;
end

always @(posedge clk) begin
    if (reset) begin
        head <= 1'b0;
    end else begin
        head <= select;
    end
end

always @(posedge clk) begin
    if (port_reset) begin
        hold_a_valid <= 1'b0;
        hold_b_valid <= 1'b0;
    end else begin
        if (fill_a) begin
            hold_a_valid <= 1'b1;
        end else if (taken & ~head) begin
            hold_a_valid <= 1'b0;
        end
        if (fill_b) begin
            hold_b_valid <= 1'b1;
        end else if (taken & head) begin
            hold_b_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (fill_a) begin
        hold_a <= fifo_head[63:0];
    end
    if (fill_b) begin
        hold_b <= fifo_head[63:0];
    end
end

// The flags are reset so that agg_first and agg_last are known from reset on.
always @(posedge clk) begin
    if (reset) begin
        hold_a_flags <= 2'd0;
        hold_b_flags <= 2'd0;
    end else begin
        if (fill_a) begin
            hold_a_flags <= fifo_head[65:64];
        end
        if (fill_b) begin
            hold_b_flags <= fifo_head[65:64];
        end
    end
end

// ROW COUNT
wire       row_sent = taken & (head ? hold_b_flags[0] : hold_a_flags[0]);
wire [4:0] quads_less_one = strip_quads - 5'd1;
reg        on_last_row;

always @(posedge clk) begin
    if (reset) begin
        out_rows <= 8'd0;
        on_last_row <= 1'b0;
    end else begin
        if (strip_first_taken) begin
            out_rows <= 8'd0;
        end else if (row_sent) begin
            out_rows <= out_rows + 8'd1;
        end
        on_last_row <= (out_rows == {1'b0, quads_less_one, 2'd3});
    end
end

// The ready is registered, so a last beat taken at edge 3 of a core reset
// is seen at edge 4. This flop takes no reset, so that DONE still follows.
always @(posedge clk) begin
    out_strip_end <= row_sent & on_last_row;
end

endmodule
