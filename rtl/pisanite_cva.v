// Top level of the cost-volume aggregation tile.
module pisanite_cva (
    input  wire        clk,
    input  wire        axi_clk,
    input  wire        rst_n,
    input  wire        axi_rst_n,

    input  wire        cost_valid,
    output wire        cost_ready,
    input  wire [63:0] cost_data,
    input  wire        cost_first,
    input  wire        cost_last,

    output wire        agg_valid,
    input  wire        agg_ready,
    output wire [63:0] agg_data,
    output wire        agg_first,
    output wire        agg_last,

    input  wire        wload_valid,
    output wire        wload_ready,
    input  wire [63:0] wload_data,
    input  wire        wload_first,
    input  wire        wload_last,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        irq,

    input  wire        scan_en,
    input  wire        test_mode,
    // The chains are stitched into the netlist after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

assign scan_out = 8'd0;

// RESETS
wire core_reset;
wire core_port_reset;
wire axi_reset;
wire axi_port_reset;

cva_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .logic_reset (core_reset),
    .port_reset  (core_port_reset)
);

cva_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .test_mode   (test_mode),
    .logic_reset (axi_reset),
    .port_reset  (axi_port_reset)
);

// STRIP CONTROL
wire        cmd_start;
wire [4:0]  cfg_quads;
wire        ev_done;
wire        ev_start_ignored;
wire        ev_load_error;
wire        ev_frame_error;
wire        core_busy;
wire [31:0] strip_cycles;
wire        strip_armed;
wire        strip_running;
wire [4:0]  strip_quads;
wire        strip_first_taken;
wire        out_strip_end;
wire        out_credit;
wire [7:0]  out_rows;
wire        in_row_written;
wire        in_row_release;
wire        load_active;
wire        weights_loaded;

// JOBS
wire        job_start;
wire [2:0]  job_layer;
wire        job_first_row;
wire [2:0]  job_rows_listed;
wire [2:0]  job_rows_present;
wire [12:0] job_source0;
wire [12:0] job_source1;
wire [12:0] job_source2;
wire [12:0] job_skip;
wire [12:0] job_dest;
wire        job_done;

// INPUT ROW WRITES
wire         in_wr_valid;
wire         in_wr_ready;
wire [1:0]   in_wr_slot;
wire [6:0]   in_wr_word;
wire [255:0] in_wr_data;
wire         in_wr_row_end;

// BANK READS
wire         act_rd_valid;
wire [1:0]   act_rd_group;
wire [2:0]   act_rd_macro;
wire [7:0]   act_rd_addr;
wire [255:0] act_rd_data;
wire         act_wr_hold;
wire         act_wr_empty;
wire         wgt_rd_valid;
wire [10:0]  wgt_rd_addr;
wire         wgt_rd_scale;
wire         wgt_rd_scale_hi;
wire [255:0] wgt_word;
wire         wgt_word_valid;
wire         wgt_word_scale;
wire         wgt_word_scale_hi;

// DATAPATH
wire         tap_valid;
wire         tap_first;
wire         tap_last;
wire [63:0]  tap_data;
wire [57:0]  tap_tag;
wire         acc_valid;
wire [95:0]  acc_data;
wire [57:0]  acc_tag;
wire         scale_valid;
wire         scale_hi;
wire [255:0] scale_word;
wire         mac_busy;
wire         rq_wr_valid;
wire [1:0]   rq_wr_group;
wire [2:0]   rq_wr_macro;
wire [7:0]   rq_wr_addr;
wire [255:0] rq_wr_data;
wire         beat_valid;
wire [63:0]  beat_data;
wire         beat_first;
wire         beat_last;
wire         dp_busy;

// UNITS
cva_slab_writer u_writer (
    .clk               (clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .cost_valid        (cost_valid),
    .cost_ready        (cost_ready),
    .cost_data         (cost_data),
    .cost_first        (cost_first),
    .cost_last         (cost_last),
    .strip_armed       (strip_armed),
    .strip_running     (strip_running),
    .strip_quads       (strip_quads),
    .load_active       (load_active),
    .weights_loaded    (weights_loaded),
    .wload_ready       (wload_ready),
    .strip_first_taken (strip_first_taken),
    .ev_frame_error    (ev_frame_error),
    .in_wr_valid       (in_wr_valid),
    .in_wr_ready       (in_wr_ready),
    .in_wr_slot        (in_wr_slot),
    .in_wr_word        (in_wr_word),
    .in_wr_data        (in_wr_data),
    .in_wr_row_end     (in_wr_row_end),
    .in_row_release    (in_row_release)
);

cva_sequencer u_seq (
    .clk               (clk),
    .reset             (core_reset),
    .cmd_start         (cmd_start),
    .cfg_quads         (cfg_quads),
    .ev_done           (ev_done),
    .ev_start_ignored  (ev_start_ignored),
    .core_busy         (core_busy),
    .strip_cycles      (strip_cycles),
    .strip_armed       (strip_armed),
    .strip_running     (strip_running),
    .strip_quads       (strip_quads),
    .strip_first_taken (strip_first_taken),
    .out_strip_end     (out_strip_end),
    .in_row_written    (in_row_written),
    .in_row_release    (in_row_release),
    .job_start         (job_start),
    .job_layer         (job_layer),
    .job_first_row     (job_first_row),
    .job_rows_listed   (job_rows_listed),
    .job_rows_present  (job_rows_present),
    .job_source0       (job_source0),
    .job_source1       (job_source1),
    .job_source2       (job_source2),
    .job_skip          (job_skip),
    .job_dest          (job_dest),
    .job_done          (job_done)
);

cva_window_former u_window (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .job_start         (job_start),
    .job_layer         (job_layer),
    .job_first_row     (job_first_row),
    .job_rows_listed   (job_rows_listed),
    .job_rows_present  (job_rows_present),
    .job_source0       (job_source0),
    .job_source1       (job_source1),
    .job_source2       (job_source2),
    .job_skip          (job_skip),
    .job_dest          (job_dest),
    .job_done          (job_done),
    .strip_running     (strip_running),
    .tap_valid         (tap_valid),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_data          (tap_data),
    .tap_tag           (tap_tag),
    .act_rd_valid      (act_rd_valid),
    .act_rd_group      (act_rd_group),
    .act_rd_macro      (act_rd_macro),
    .act_rd_addr       (act_rd_addr),
    .act_rd_data       (act_rd_data),
    .wgt_rd_valid      (wgt_rd_valid),
    .wgt_rd_addr       (wgt_rd_addr),
    .wgt_rd_scale      (wgt_rd_scale),
    .wgt_rd_scale_hi   (wgt_rd_scale_hi),
    .act_wr_hold       (act_wr_hold),
    .act_wr_empty      (act_wr_empty),
    .dp_busy           (dp_busy),
    .out_credit        (out_credit)
);

cva_act_banks u_act (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .act_rd_valid      (act_rd_valid),
    .act_rd_group      (act_rd_group),
    .act_rd_macro      (act_rd_macro),
    .act_rd_addr       (act_rd_addr),
    .act_rd_data       (act_rd_data),
    .rq_wr_valid       (rq_wr_valid),
    .rq_wr_group       (rq_wr_group),
    .rq_wr_macro       (rq_wr_macro),
    .rq_wr_addr        (rq_wr_addr),
    .rq_wr_data        (rq_wr_data),
    .in_wr_valid       (in_wr_valid),
    .in_wr_ready       (in_wr_ready),
    .in_wr_slot        (in_wr_slot),
    .in_wr_word        (in_wr_word),
    .in_wr_data        (in_wr_data),
    .in_wr_row_end     (in_wr_row_end),
    .in_row_written    (in_row_written),
    .act_wr_hold       (act_wr_hold),
    .act_wr_empty      (act_wr_empty)
);

cva_weight_banks u_wgt (
    .clk               (clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .test_enable       (scan_en),
    .wgt_rd_valid      (wgt_rd_valid),
    .wgt_rd_addr       (wgt_rd_addr),
    .wgt_rd_scale      (wgt_rd_scale),
    .wgt_rd_scale_hi   (wgt_rd_scale_hi),
    .wgt_word          (wgt_word),
    .wgt_word_valid    (wgt_word_valid),
    .wgt_word_scale    (wgt_word_scale),
    .wgt_word_scale_hi (wgt_word_scale_hi),
    .wload_valid       (wload_valid),
    .wload_ready       (wload_ready),
    .wload_data        (wload_data),
    .wload_first       (wload_first),
    .wload_last        (wload_last),
    .strip_armed       (strip_armed),
    .strip_running     (strip_running),
    .load_active       (load_active),
    .weights_loaded    (weights_loaded),
    .ev_load_error     (ev_load_error)
);

cva_mac_array u_mac (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .tap_valid         (tap_valid),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_data          (tap_data),
    .tap_tag           (tap_tag),
    .wgt_word          (wgt_word),
    .wgt_word_valid    (wgt_word_valid),
    .wgt_word_scale    (wgt_word_scale),
    .wgt_word_scale_hi (wgt_word_scale_hi),
    .acc_valid         (acc_valid),
    .acc_data          (acc_data),
    .acc_tag           (acc_tag),
    .scale_valid       (scale_valid),
    .scale_hi          (scale_hi),
    .scale_word        (scale_word),
    .mac_busy          (mac_busy)
);

cva_requant u_requant (
    .clk               (clk),
    .reset             (core_reset),
    .acc_valid         (acc_valid),
    .acc_data          (acc_data),
    .acc_tag           (acc_tag),
    .scale_valid       (scale_valid),
    .scale_hi          (scale_hi),
    .scale_word        (scale_word),
    .mac_busy          (mac_busy),
    .rq_wr_valid       (rq_wr_valid),
    .rq_wr_group       (rq_wr_group),
    .rq_wr_macro       (rq_wr_macro),
    .rq_wr_addr        (rq_wr_addr),
    .rq_wr_data        (rq_wr_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .dp_busy           (dp_busy)
);

cva_out_stage u_out (
    .clk               (clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .strip_quads       (strip_quads),
    .strip_first_taken (strip_first_taken),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .agg_valid         (agg_valid),
    .agg_ready         (agg_ready),
    .agg_data          (agg_data),
    .agg_first         (agg_first),
    .agg_last          (agg_last),
    .out_credit        (out_credit),
    .out_strip_end     (out_strip_end),
    .out_rows          (out_rows)
);

cva_axi_regs u_regs (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .axi_port_reset    (axi_port_reset),
    .clk               (clk),
    .core_reset        (core_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cmd_start         (cmd_start),
    .cfg_quads         (cfg_quads),
    .ev_done           (ev_done),
    .ev_load_error     (ev_load_error),
    .ev_start_ignored  (ev_start_ignored),
    .ev_frame_error    (ev_frame_error),
    .weights_loaded    (weights_loaded),
    .strip_cycles      (strip_cycles),
    .core_busy         (core_busy),
    .out_rows          (out_rows)
);

endmodule
