// Weight memory with its load writer and the weight read path to the array.
module cva_weight_banks (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         test_enable,
  input  wire         wgt_rd_valid,
  input  wire [10:0]  wgt_rd_addr,
  input  wire         wgt_rd_scale,
  input  wire         wgt_rd_scale_hi,
  output reg  [255:0] wgt_word,
  output reg          wgt_word_valid,
  output reg          wgt_word_scale,
  output reg          wgt_word_scale_hi,
  input  wire         wload_valid,
  output reg          wload_ready,
  input  wire [63:0]  wload_data,
  input  wire         wload_first,
  input  wire         wload_last,
  input  wire         strip_armed,
  input  wire         strip_running,
  output wire         load_active,
  output reg          weights_loaded,
  output reg          ev_load_error
);

  localparam [10:0] LAST_WORD = 11'd1145;

  // LOAD PORT REGISTERS

  reg        port_valid;
  reg [63:0] port_data;
  reg        port_first;
  reg        port_last;
  reg        ready_seen;    // wload_ready at the edge that sampled the beat

  always @(posedge clk) begin
    port_valid <= wload_valid;
    port_data <= wload_data;
    port_first <= wload_first;
    port_last <= wload_last;
    ready_seen <= wload_ready;
  end

  // LOAD FRAMING

  reg        load_running;
  reg [10:0] load_word;
  reg [1:0]  load_lane;

  wire        beat_taken = port_valid & ready_seen;
  wire        beat_start = beat_taken & port_first;
  wire        beat_used = beat_start | (beat_taken & load_running);
  wire [10:0] beat_word = port_first ? 11'd0 : load_word;
  wire [1:0]  beat_lane = port_first ? 2'd0 : load_lane;
  wire        beat_word_end = beat_lane == 2'd3;
  wire        beat_final = beat_word_end & (beat_word == LAST_WORD);
  wire        load_end = beat_used & (port_last | beat_final);
  wire        load_good = port_last & beat_final;
  wire        load_next = (load_running | beat_start) & ~load_end;

  always @(posedge clk) begin
    if (reset) begin
      load_running <= 1'b0;
      load_word <= 11'd0;
      load_lane <= 2'd0;
    end else begin
      load_running <= load_next;
      if (beat_used) begin
        load_word <= beat_word_end ? beat_word + 11'd1 : beat_word;
        load_lane <= beat_lane + 2'd1;
      end
    end
  end

  // No core reset here, so that a load that ends at edge 3 of that reset
  // still reports LOAD_ERROR. The port is closed in reset, so the input is 0.
  always @(posedge clk) begin
    ev_load_error <= load_end & ~load_good;
  end

  // The beat that carries wload_first counts as a load in progress while it
  // sits in the port register, so that the cost port closes one edge sooner.
  assign load_active = load_running | beat_start;

  // A strip that is armed on complete weights with no load in progress
  // closes the port, so that wload_first and cost_first are never accepted
  // together. An armed strip without complete weights keeps it open.
  always @(posedge clk) begin
    if (port_reset) begin
      wload_ready <= 1'b0;
    end else begin
      wload_ready <= ~strip_running & ~(strip_armed & ~load_next & weights_loaded);
    end
  end

  // WORD PACKING

  reg [255:0] load_buffer;

  always @(posedge clk) begin
    if (beat_used & (beat_lane == 2'd0)) load_buffer[63:0] <= port_data;
    if (beat_used & (beat_lane == 2'd1)) load_buffer[127:64] <= port_data;
    if (beat_used & (beat_lane == 2'd2)) load_buffer[191:128] <= port_data;
    if (beat_used & (beat_lane == 2'd3)) load_buffer[255:192] <= port_data;
  end

  // WORD WRITE

  reg [4:0] write_select;   // one-hot macro
  reg [7:0] write_addr;
  reg       write_final;

  always @(posedge clk) begin
    if (reset) begin
      write_select <= 5'd0;
      write_final <= 1'b0;
    end else begin
      write_select <= (beat_used & beat_word_end) ? (5'd1 << beat_word[10:8]) : 5'd0;
      write_final <= beat_used & load_good;
    end
  end

  always @(posedge clk) begin
    write_addr <= beat_word[7:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      weights_loaded <= 1'b0;
    end else if (beat_start) begin
      weights_loaded <= 1'b0;
    end else if (write_final) begin
      weights_loaded <= 1'b1;
    end
  end

  // W0 READ REQUEST

  wire       w0_clk;
  reg  [4:0] read_select;   // one-hot macro
  reg  [7:0] read_addr;
  reg        read_scale;
  reg        read_scale_hi;

  cva_clock_gate u_w0_gate (
    .clk         (clk),
    .enable      (wgt_rd_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (w0_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      read_select <= 5'd0;
    end else begin
      read_select <= wgt_rd_valid ? (5'd1 << wgt_rd_addr[10:8]) : 5'd0;
    end
  end

  always @(posedge w0_clk) begin
    read_addr <= wgt_rd_addr[7:0];
    read_scale <= wgt_rd_scale;
    read_scale_hi <= wgt_rd_scale_hi;
  end

  // WEIGHT MACROS

  // Writes take the port if a read ever meets them in one macro. Loads and
  // strips exclude each other, so that read is never used.
  wire [4:0]   bank_ce = write_select | read_select;
  wire [255:0] bank_rdata0;
  wire [255:0] bank_rdata1;
  wire [255:0] bank_rdata2;
  wire [255:0] bank_rdata3;
  wire [255:0] bank_rdata4;

  cva_sram_256x256 wgt_ram0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (write_select[0]),
    .addr  (write_select[0] ? write_addr : read_addr),
    .wdata (load_buffer),
    .rdata (bank_rdata0)
  );

  cva_sram_256x256 wgt_ram1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (write_select[1]),
    .addr  (write_select[1] ? write_addr : read_addr),
    .wdata (load_buffer),
    .rdata (bank_rdata1)
  );

  cva_sram_256x256 wgt_ram2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (write_select[2]),
    .addr  (write_select[2] ? write_addr : read_addr),
    .wdata (load_buffer),
    .rdata (bank_rdata2)
  );

  cva_sram_256x256 wgt_ram3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (write_select[3]),
    .addr  (write_select[3] ? write_addr : read_addr),
    .wdata (load_buffer),
    .rdata (bank_rdata3)
  );

  cva_sram_256x256 wgt_ram4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (write_select[4]),
    .addr  (write_select[4] ? write_addr : read_addr),
    .wdata (load_buffer),
    .rdata (bank_rdata4)
  );

  // MACRO READ CYCLE

  reg [4:0] bank_select;
  reg       bank_valid;     // copy of OR of bank_select, for the W1 gate
  reg       bank_scale;
  reg       bank_scale_hi;

  always @(posedge clk) begin
    if (reset) begin
      bank_select <= 5'd0;
      bank_valid <= 1'b0;
    end else begin
      bank_select <= read_select;
      bank_valid <= |read_select;
    end
  end

  always @(posedge clk) begin
    bank_scale <= read_scale;
    bank_scale_hi <= read_scale_hi;
  end

  // W1 BANK SELECT

  wire w1_clk;

  wire [255:0] bank_word = ({256{bank_select[0]}} & bank_rdata0)
                         | ({256{bank_select[1]}} & bank_rdata1)
                         | ({256{bank_select[2]}} & bank_rdata2)
                         | ({256{bank_select[3]}} & bank_rdata3)
                         | ({256{bank_select[4]}} & bank_rdata4);

  cva_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (bank_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (w1_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      wgt_word_valid <= 1'b0;
    end else begin
      wgt_word_valid <= bank_valid;
    end
  end

  always @(posedge w1_clk) begin
    wgt_word <= bank_word;
    wgt_word_scale <= bank_scale;
    wgt_word_scale_hi <= bank_scale_hi;
  end

endmodule
