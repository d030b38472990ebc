// AXI4-Lite register file with the command and event crossings to the core.
module cva_axi_regs (
    input  wire        axi_clk,
    input  wire        axi_reset,
    input  wire        axi_port_reset,
    input  wire        clk,
    input  wire        core_reset,

    // Only address bits 11..2, write data bits 4..0 and wstrb[0] are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         irq,

    output reg         cmd_start,
    output wire [4:0]  cfg_quads,
    input  wire        ev_done,
    input  wire        ev_load_error,
    input  wire        ev_start_ignored,
    input  wire        ev_frame_error,
    input  wire        weights_loaded,
    input  wire [31:0] strip_cycles,
    input  wire        core_busy,
    input  wire [7:0]  out_rows
);

localparam [9:0] REG_ID = 10'd0;
localparam [9:0] REG_CONTROL = 10'd1;
localparam [9:0] REG_STRIP_CONFIG = 10'd2;
localparam [9:0] REG_STATUS = 10'd3;
localparam [9:0] REG_IRQ_ENABLE = 10'd4;
localparam [9:0] REG_STRIP_CYCLES = 10'd5;
localparam [9:0] REG_ROWS_OUT = 10'd6;
localparam [1:0] RESP_OKAY = 2'b00;
localparam [1:0] RESP_SLVERR = 2'b10;

// WRITE CHANNELS
reg        write_address_held;
reg        write_data_held;
reg [9:0]  write_index;
reg [4:0]  write_data;
reg        write_byte0;

wire write_address_take = s_axi_awvalid & s_axi_awready;
wire write_data_take = s_axi_wvalid & s_axi_wready;
wire response_take = s_axi_bvalid & s_axi_bready;
wire write_go = write_address_held & write_data_held;
wire write_address_held_next = (write_address_held | write_address_take) & ~write_go;
wire write_data_held_next = (write_data_held | write_data_take) & ~write_go;
wire response_valid_next = write_go | (s_axi_bvalid & ~response_take);
wire write_mapped = (write_index <= REG_ROWS_OUT);

always @(posedge axi_clk) begin
    if (axi_reset) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
    end else begin
        write_address_held <= write_address_held_next;
        write_data_held <= write_data_held_next;
    end
end

always @(posedge axi_clk) begin
    if (write_address_take) begin
        write_index <= s_axi_awaddr[11:2];
    end
    if (write_data_take) begin
        write_data <= s_axi_wdata[4:0];
        write_byte0 <= s_axi_wstrb[0];
    end
end

always @(posedge axi_clk) begin
    if (axi_port_reset) begin
        s_axi_awready <= 1'b0;
        s_axi_wready <= 1'b0;
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= RESP_OKAY;
    end else begin
        s_axi_awready <= ~write_address_held_next & ~response_valid_next;
        s_axi_wready <= ~write_data_held_next & ~response_valid_next;
        s_axi_bvalid <= response_valid_next;
        if (write_go) begin
            s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end
end

// REGISTER WRITES
// Every writable field sits in byte 0, so only wstrb[0] is looked at.
wire       write_bits = write_go & write_byte0;
wire       write_control = write_bits & (write_index == REG_CONTROL);
wire       write_config = write_bits & (write_index == REG_STRIP_CONFIG);
wire       write_status = write_bits & (write_index == REG_STATUS);
wire       write_enable = write_bits & (write_index == REG_IRQ_ENABLE);

reg        start_toggle;
reg [4:0]  strip_config;
reg [3:0]  irq_enable;                  // STATUS bits 4..1
reg [3:0]  sticky;                      // DONE, LOAD_ERROR, START_IGNORED, FRAME_ERROR
reg [3:0]  event_pending;               // on clk, taken at every axi_clk edge outside the reset

wire [3:0] sticky_clear = write_status ? write_data[4:1] : 4'd0;
wire [3:0] sticky_next = (sticky & ~sticky_clear) | event_pending;
wire [3:0] irq_enable_next = write_enable ? write_data[4:1] : irq_enable;

always @(posedge axi_clk) begin
    if (axi_reset) begin
        start_toggle <= 1'b0;
        strip_config <= 5'd0;
        irq_enable <= 4'd0;
        sticky <= 4'd0;
    end else begin
        if (write_control & write_data[0]) begin
            start_toggle <= ~start_toggle;
        end
        if (write_config) begin
            strip_config <= write_data[4:0];
        end
        irq_enable <= irq_enable_next;
        sticky <= sticky_next;
    end
end

always @(posedge axi_clk) begin
    if (axi_port_reset) begin
        irq <= 1'b0;
    end else begin
        irq <= |(sticky_next & irq_enable_next);
    end
end

assign cfg_quads = strip_config;

// READ CHANNEL
reg        read_address_held;
reg [9:0]  read_index;
reg [31:0] read_value;

wire read_address_take = s_axi_arvalid & s_axi_arready;
wire read_data_take = s_axi_rvalid & s_axi_rready;
wire read_go = read_address_held;
wire read_address_held_next = (read_address_held | read_address_take) & ~read_go;
wire read_valid_next = read_go | (s_axi_rvalid & ~read_data_take);
wire read_mapped = (read_index <= REG_ROWS_OUT);

always @* begin
    case (read_index)
        REG_ID: read_value = 32'h43564131;
        REG_STRIP_CONFIG: read_value = {27'd0, strip_config};
        REG_STATUS: read_value = {25'd0, weights_loaded, core_reset, sticky, core_busy};
        REG_IRQ_ENABLE: read_value = {27'd0, irq_enable, 1'b0};
        REG_STRIP_CYCLES: read_value = strip_cycles;
        REG_ROWS_OUT: read_value = {24'd0, out_rows};
        default: read_value = 32'd0;
    endcase
end

always @(posedge axi_clk) begin
    if (axi_reset) begin
        read_address_held <= 1'b0;
    end else begin
        read_address_held <= read_address_held_next;
    end
end

always @(posedge axi_clk) begin
    if (read_address_take) begin
        read_index <= s_axi_araddr[11:2];
    end
    if (read_go) begin
        s_axi_rdata <= read_value;
    end
end

always @(posedge axi_clk) begin
    if (axi_port_reset) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid <= 1'b0;
        s_axi_rresp <= RESP_OKAY;
    end else begin
        s_axi_arready <= ~read_address_held_next & ~read_valid_next;
        s_axi_rvalid <= read_valid_next;
        if (read_go) begin
            s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end
end

// CORE SIDE ON CLK
// The copy follows the toggle on every edge, so a toggle that moves in
// either reset is absorbed without a command.
reg start_copy;

always @(posedge clk) begin
    start_copy <= start_toggle;
end

always @(posedge clk) begin
    if (core_reset) begin
        cmd_start <= 1'b0;
    end else begin
        cmd_start <= (start_toggle ^ start_copy) & ~axi_reset;
    end
end

// EVENT CROSSING
// An event waits in event_pending until an axi_clk edge outside the register
// reset takes it into STATUS. The core sees that such an edge comes next when
// axi_phase has not moved since the last clk edge. Pending events survive a
// core reset alone, so that a transfer completed at edges 1 to 3 of that
// reset still reports its event.
reg axi_phase;
reg axi_phase_copy;
reg axi_reset_copy;

always @(posedge axi_clk) begin
    if (axi_reset) begin
        axi_phase <= 1'b0;
    end else begin
        axi_phase <= ~axi_phase;
    end
end

always @(posedge clk) begin
    axi_phase_copy <= axi_phase;
    axi_reset_copy <= axi_reset;
end

wire       event_take = (axi_phase == axi_phase_copy) & ~axi_reset & ~axi_reset_copy;
wire [3:0] core_events = {ev_frame_error, ev_start_ignored, ev_load_error, ev_done};

always @(posedge clk) begin
    if (core_reset & axi_reset) begin
        event_pending <= 4'd0;
    end else begin
        event_pending <= core_events | (event_take ? 4'd0 : event_pending);
    end
end

endmodule
