// Cost-volume input port, skid buffer and 64-to-256 packing into the input rows.
module cva_slab_writer (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,

    input  wire         cost_valid,
    output reg          cost_ready,
    input  wire [63:0]  cost_data,
    input  wire         cost_first,
    input  wire         cost_last,

    input  wire         strip_armed,
    input  wire         strip_running,
    input  wire [4:0]   strip_quads,
    input  wire         load_active,
    input  wire         weights_loaded,
    input  wire         wload_ready,
    output reg          strip_first_taken,
    output reg          ev_frame_error,

    output reg          in_wr_valid,
    input  wire         in_wr_ready,
    output reg  [1:0]   in_wr_slot,
    output reg  [6:0]   in_wr_word,
    output reg  [255:0] in_wr_data,
    output wire         in_wr_row_end,
    input  wire         in_row_release
);

// PORT REGISTERS
reg        cost_valid_q;
reg        cost_ready_q;
reg [63:0] cost_data_q;
reg        cost_first_q;
reg        cost_last_q;

always @(posedge clk) begin
    cost_valid_q <= cost_valid;
    cost_ready_q <= cost_ready;
    cost_data_q <= cost_data;
    cost_first_q <= cost_first;
    cost_last_q <= cost_last;
end

wire take = cost_valid_q & cost_ready_q;

// STRIP FRAMING
reg        strip_started;
reg        drop_reported;
reg [15:0] beats_left;                  // strip beats still expected
reg [11:0] credit_beats;                // beats covered by free input slots

wire        strip_idle = ~strip_armed & ~strip_running;
wire        strip_beat = take & (strip_started | cost_first_q);
wire        starting = take & ~strip_started & cost_first_q;
wire        dropping = take & ~strip_started & ~cost_first_q;
wire [15:0] beats_base = strip_started ? beats_left : {strip_quads, 11'd0};
wire [11:0] credit_base = strip_started ? credit_beats : 12'd2048;
wire        last_expected = (beats_base[8:0] == 9'd1);
wire        last_error = strip_beat & (cost_last_q != last_expected);
wire        first_error = take & strip_started & cost_first_q;
wire        drop_error = dropping & ~drop_reported;

always @(posedge clk) begin
    if (reset) begin
        strip_started <= 1'b0;
        drop_reported <= 1'b0;
        beats_left <= 16'd0;
        credit_beats <= 12'd0;
        strip_first_taken <= 1'b0;
    end else begin
        if (starting) begin
            strip_started <= 1'b1;
        end else if (strip_idle) begin
            strip_started <= 1'b0;
        end
        if (drop_error) begin
            drop_reported <= 1'b1;
        end else if (strip_idle) begin
            drop_reported <= 1'b0;
        end
        beats_left <= beats_base - {15'd0, strip_beat};
        credit_beats <= credit_base - {11'd0, strip_beat} + {2'd0, in_row_release, 9'd0};
        strip_first_taken <= starting;
    end
end

// No core reset here, so that a misframed beat taken at edge 3 of that reset
// still reports FRAME_ERROR. The port is closed in reset, so the input is 0.
always @(posedge clk) begin
    ev_frame_error <= last_error | first_error | drop_error;
end

// SKID BUFFER
reg [63:0] skid_head;
reg [63:0] skid_tail;
reg [1:0]  skid_count;

wire       word_leaving = in_wr_valid & in_wr_ready;
wire       packer_open = ~in_wr_valid | in_wr_ready;
wire       skid_pop = (skid_count != 2'd0) & packer_open;
wire       skid_push = strip_beat & ((skid_count != 2'd0) | ~packer_open);
wire       pack_beat = skid_pop | (strip_beat & packer_open);
wire [63:0] pack_data = (skid_count != 2'd0) ? skid_head : cost_data_q;

always @(posedge clk) begin
    if (reset) begin
        skid_count <= 2'd0;
    end else begin
        skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
end

always @(posedge clk) begin
    if (skid_pop) begin
        if (skid_push & (skid_count == 2'd1)) begin
            skid_head <= cost_data_q;
        end else begin
            skid_head <= skid_tail;
        end
    end else if (skid_push & (skid_count == 2'd0)) begin
        skid_head <= cost_data_q;
    end
    if (skid_push & (skid_count == (skid_pop ? 2'd2 : 2'd1))) begin
        skid_tail <= cost_data_q;
    end
end

// WORD PACKING
reg [1:0] lane;

assign in_wr_row_end = (in_wr_word == 7'd127);

always @(posedge clk) begin
    if (reset) begin
        lane <= 2'd0;
        in_wr_valid <= 1'b0;
        in_wr_word <= 7'd0;
        in_wr_slot <= 2'd0;
    end else begin
        if (pack_beat) begin
            lane <= lane + 2'd1;
        end
        if (pack_beat & (lane == 2'd3)) begin
            in_wr_valid <= 1'b1;
        end else if (word_leaving) begin
            in_wr_valid <= 1'b0;
        end
        if (word_leaving) begin
            in_wr_word <= in_wr_word + 7'd1;
            if (in_wr_row_end) begin
                in_wr_slot <= in_wr_slot + 2'd1;
            end
        end
    end
end

always @(posedge clk) begin
    if (pack_beat) begin
        case (lane)
            2'd0: in_wr_data[63:0] <= pack_data;
            2'd1: in_wr_data[127:64] <= pack_data;
            2'd2: in_wr_data[191:128] <= pack_data;
            default: in_wr_data[255:192] <= pack_data;
        endcase
    end
end

// READY ONE CYCLE AHEAD
// The beat in the port registers and the one that the present ready may
// still admit are both unknown here, so every limit keeps room for two.
reg armed_delay1;
reg armed_delay2;

always @(posedge clk) begin
    if (reset) begin
        armed_delay1 <= 1'b0;
        armed_delay2 <= 1'b0;
    end else begin
        armed_delay1 <= strip_armed;
        armed_delay2 <= armed_delay1;
    end
end

wire [1:0] in_flight = {1'b0, take} + {1'b0, cost_ready};
wire [3:0] lanes_held = word_leaving ? 4'd0 : (in_wr_valid ? 4'd4 : {2'd0, lane});
wire [3:0] beats_held = lanes_held + {2'd0, skid_count} + {2'd0, in_flight};
wire       room_ok = (beats_held <= 4'd5);
wire       beats_ok = (beats_left[15:2] != 14'd0) | (beats_left[1:0] > in_flight);
wire       credit_ok = (credit_beats[11:2] != 10'd0) | (credit_beats[1:0] > in_flight);
// Two cycles of arming let a weight load accepted just before the arm show
// on load_active first, so cost_first never meets a starting load. A strip
// waits for complete weights, and opens only once the load port has closed.
wire       waiting = strip_armed & armed_delay2 & ~strip_started & weights_loaded & ~wload_ready;
wire       running = strip_started & (strip_armed | strip_running) & beats_ok & credit_ok;
wire       ready_next = (waiting | running) & room_ok & ~load_active;

always @(posedge clk) begin
    if (port_reset) begin
        cost_ready <= 1'b0;
    end else begin
        cost_ready <= ready_next;
    end
end

endmodule
