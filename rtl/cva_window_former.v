// Window former: walks one row job and feeds the array one tap a cycle.
module cva_window_former (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         job_start,
  input  wire [2:0]   job_layer,
  input  wire         job_first_row,
  input  wire [2:0]   job_rows_listed,
  input  wire [2:0]   job_rows_present,
  input  wire [12:0]  job_source0,
  input  wire [12:0]  job_source1,
  input  wire [12:0]  job_source2,
  input  wire [12:0]  job_skip,
  input  wire [12:0]  job_dest,
  output reg          job_done,
  input  wire         strip_running,

  output reg          tap_valid,
  output reg          tap_first,
  output reg          tap_last,
  output reg  [63:0]  tap_data,
  output reg  [57:0]  tap_tag,

  output reg          act_rd_valid,
  output reg  [1:0]   act_rd_group,
  output reg  [2:0]   act_rd_macro,
  output reg  [7:0]   act_rd_addr,
  input  wire [255:0] act_rd_data,

  output reg          wgt_rd_valid,
  output reg  [10:0]  wgt_rd_addr,
  output reg          wgt_rd_scale,
  output reg          wgt_rd_scale_hi,

  input  wire         act_wr_hold,
  input  wire         act_wr_empty,
  input  wire         dp_busy,
  input  wire         out_credit
);

  localparam PHASE_SCALE = 2'd0;
  localparam PHASE_SKIP  = 2'd1;
  localparam PHASE_TAP   = 2'd2;
  localparam PHASE_DONE  = 2'd3;

  localparam JOB_IDLE  = 2'd0;
  localparam JOB_WALK  = 2'd1;
  localparam JOB_DRAIN = 2'd2;

  // ---------------------------------------------------------------------
  // JOB PARAMETERS
  // ---------------------------------------------------------------------

  reg  [2:0]  layer;
  reg         first_row;
  reg  [2:0]  rows_listed;
  reg  [2:0]  rows_present;
  reg  [12:0] source0;
  reg  [12:0] source1;
  reg  [12:0] source2;
  reg  [12:0] skip_source;
  reg  [12:0] dest;
  reg         in_full;
  reg         in_half;
  reg         out_full;
  reg         out_half;
  reg         stride_two;
  reg         transposed;
  reg         four_groups;
  reg         two_inputs;
  reg         skip_add;
  reg         to_out;
  reg         two_scales;
  reg  [10:0] weight_base;
  reg  [10:0] scale_address;

  always @(posedge clk) begin
    if (job_start) begin
      layer <= job_layer;
      first_row <= job_first_row;
      rows_listed <= job_rows_listed;
      rows_present <= job_rows_present;
      source0 <= job_source0;
      source1 <= job_source1;
      source2 <= job_source2;
      skip_source <= job_skip;
      dest <= job_dest;
      in_full <= (job_layer == 3'd1) | (job_layer == 3'd2);
      in_half <= (job_layer == 3'd3) | (job_layer == 3'd4) | (job_layer == 3'd7);
      out_full <= (job_layer == 3'd1) | (job_layer == 3'd7);
      out_half <= (job_layer == 3'd2) | (job_layer == 3'd3) | (job_layer == 3'd6);
      stride_two <= (job_layer == 3'd2) | (job_layer == 3'd4);
      transposed <= (job_layer == 3'd6) | (job_layer == 3'd7);
      four_groups <= (job_layer != 3'd1) & (job_layer != 3'd7);
      two_inputs <= (job_layer != 3'd1) & (job_layer != 3'd2);
      skip_add <= (job_layer == 3'd6) | (job_layer == 3'd7);
      to_out <= (job_layer == 3'd7);
      two_scales <= (job_layer != 3'd1) & (job_layer != 3'd7);
      case (job_layer)
        3'd2:    weight_base <= 11'd54;
        3'd3:    weight_base <= 11'd162;
        3'd4:    weight_base <= 11'd378;
        3'd5:    weight_base <= 11'd594;
        3'd6:    weight_base <= 11'd810;
        3'd7:    weight_base <= 11'd1026;
        default: weight_base <= 11'd0;
      endcase
      case (job_layer)
        3'd2:    scale_address <= 11'd1135;
        3'd3:    scale_address <= 11'd1137;
        3'd4:    scale_address <= 11'd1139;
        3'd5:    scale_address <= 11'd1141;
        3'd6:    scale_address <= 11'd1143;
        3'd7:    scale_address <= 11'd1145;
        default: scale_address <= 11'd1134;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // JOB CONTROL
  // ---------------------------------------------------------------------

  reg  [1:0]  job_state;
  reg  [1:0]  s0_phase;
  reg         s0_voxel_start;
  reg         s1_valid;
  reg         s2_valid;
  reg  [6:1]  stage_valid;
  reg         walk_active;
  reg  [3:0]  credits;
  reg         credit_zero;
  reg  [1:0]  drain_wait;
  reg         quiet_before;

  // An output voxel starts only with a free output FIFO entry behind it.
  wire credit_block = s0_voxel_start & credit_zero;
  wire advance = walk_active & ~act_wr_hold & ~credit_block;
  wire walk_flushed = (s0_phase == PHASE_DONE) & ~s1_valid;
  wire pipe_busy = s2_valid | (|stage_valid) | tap_valid;
  wire quiet = ~dp_busy & act_wr_empty;

  always @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_IDLE;
      walk_active <= 1'b0;
      job_done <= 1'b0;
      drain_wait <= 2'd0;
      quiet_before <= 1'b0;
    end else begin
      job_done <= 1'b0;
      quiet_before <= quiet;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_state <= JOB_WALK;
            walk_active <= 1'b1;
          end
        end
        JOB_WALK: begin
          drain_wait <= 2'd0;
          if (walk_flushed) begin
            job_state <= JOB_DRAIN;
            walk_active <= 1'b0;
          end
        end
        default: begin
          if (pipe_busy) begin
            drain_wait <= 2'd0;
          end else if (drain_wait != 2'd3) begin
            drain_wait <= drain_wait + 2'd1;
          end
          // The datapath flags lag the last tap by two edges, so they are
          // read only from the third idle cycle on, and twice in a row.
          if (drain_wait == 2'd3 && quiet && quiet_before) begin
            job_done <= 1'b1;
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  // Output credits. credit_zero is only raised in an output job, so that
  // it alone blocks the walk.
  wire       credit_take = walk_active & ~act_wr_hold & ~credit_zero & s0_voxel_start & to_out;
  wire [3:0] credits_next = credits + {3'd0, out_credit} - {3'd0, credit_take};

  always @(posedge clk) begin
    if (reset || !strip_running) begin
      credits <= 4'd8;
      credit_zero <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_zero <= to_out & (credits_next == 4'd0);
    end
  end

  // ---------------------------------------------------------------------
  // WALK (S0)
  // ---------------------------------------------------------------------

  reg         s0_scale_hi;
  reg  [3:0]  s0_x;
  reg  [4:0]  s0_d;
  reg  [1:0]  s0_g;
  reg  [1:0]  s0_ky;
  reg  [1:0]  s0_kx;
  reg  [1:0]  s0_kd;
  reg         s0_j;
  reg         s0_first;
  reg  [10:0] s0_weight_group;

  // loop ends
  wire j_last = ~two_inputs | s0_j;
  wire kd_last = (s0_kd == 2'd2) | (transposed & ~s0_d[0]);
  wire kx_last = (s0_kx == 2'd2) | (transposed & ~s0_x[0]);
  wire ky_last = (s0_ky == 2'd2) | ((s0_ky == 2'd1) & ~rows_listed[2]);
  wire taps_last = j_last & kd_last & kx_last & ky_last;
  wire g_last = four_groups ? (s0_g == 2'd3) : (s0_g == 2'd1);
  wire d_last = out_full ? (s0_d == 5'd31) : out_half ? (s0_d == 5'd15) : (s0_d == 5'd7);
  wire x_last = out_full ? (s0_x == 4'd15) : out_half ? (s0_x == 4'd7) : (s0_x == 4'd3);

  // A transposed layer lists k = 1 alone at an even output index and
  // k = 0, 2 at an odd one.
  wire [1:0] kd_next = transposed ? 2'd2 : s0_kd + 2'd1;
  wire [1:0] kx_next = transposed ? 2'd2 : s0_kx + 2'd1;
  wire [1:0] ky_next = ((s0_ky == 2'd0) & ~rows_listed[1]) ? 2'd2 : s0_ky + 2'd1;
  wire [1:0] kd_restart = (transposed & ~s0_d[0]) ? 2'd1 : 2'd0;
  wire [1:0] kx_restart = (transposed & ~s0_x[0]) ? 2'd1 : 2'd0;
  wire [1:0] ky_first = rows_listed[0] ? 2'd0 : 2'd1;

  // next output voxel and group
  wire        from_scale = (s0_phase == PHASE_SCALE);
  wire        scale_more = from_scale & two_scales & ~s0_scale_hi;
  wire        next_voxel = from_scale | g_last;
  wire [1:0]  next_g = next_voxel ? 2'd0 : s0_g + 2'd1;
  wire [4:0]  next_d = (from_scale | (g_last & d_last)) ? 5'd0 : g_last ? s0_d + 5'd1 : s0_d;
  wire [3:0]  next_x = from_scale ? 4'd0 : (g_last & d_last) ? s0_x + 4'd1 : s0_x;
  wire        walk_end = (s0_phase == PHASE_TAP) & taps_last & g_last & d_last & x_last;
  wire [1:0]  kd_first = (transposed & ~next_d[0]) ? 2'd1 : 2'd0;
  wire [1:0]  kx_first = (transposed & ~next_x[0]) ? 2'd1 : 2'd0;
  wire [10:0] group_stride = two_inputs ? 11'd54 : 11'd27;
  wire [10:0] next_weight_group = next_voxel ? weight_base : s0_weight_group + group_stride;
  wire        enter_group = (from_scale & ~scale_more) | ((s0_phase == PHASE_TAP) & taps_last);

  always @(posedge clk) begin
    if (reset) begin
      s0_phase <= PHASE_DONE;
    end else if (job_start) begin
      s0_phase <= PHASE_SCALE;
    end else if (advance) begin
      if (enter_group) begin
        if (walk_end) begin
          s0_phase <= PHASE_DONE;
        end else if (skip_add) begin
          s0_phase <= PHASE_SKIP;
        end else begin
          s0_phase <= PHASE_TAP;
        end
      end else if (s0_phase == PHASE_SKIP) begin
        s0_phase <= PHASE_TAP;
      end
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      s0_scale_hi <= 1'b0;
      s0_voxel_start <= 1'b0;
    end else if (advance) begin
      if (scale_more) begin
        s0_scale_hi <= 1'b1;
      end
      if (enter_group) begin
        s0_x <= next_x;
        s0_d <= next_d;
        s0_g <= next_g;
        s0_ky <= ky_first;
        s0_kx <= kx_first;
        s0_kd <= kd_first;
        s0_j <= 1'b0;
        s0_first <= 1'b1;
        s0_voxel_start <= next_voxel & ~walk_end;
        s0_weight_group <= next_weight_group;
      end else if (s0_phase == PHASE_SKIP) begin
        s0_voxel_start <= 1'b0;
      end else if (s0_phase == PHASE_TAP) begin
        s0_first <= 1'b0;
        s0_voxel_start <= 1'b0;
        if (!j_last) begin
          s0_j <= 1'b1;
        end else begin
          s0_j <= 1'b0;
          if (!kd_last) begin
            s0_kd <= kd_next;
          end else begin
            s0_kd <= kd_restart;
            if (!kx_last) begin
              s0_kx <= kx_next;
            end else begin
              s0_kx <= kx_restart;
              s0_ky <= ky_next;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // SOURCE WORD (S1)
  // ---------------------------------------------------------------------

  // input position, with -1 wrapping to 127 so one compare finds padding
  wire [6:0] x_wide = {3'd0, s0_x};
  wire [6:0] d_wide = {2'd0, s0_d};
  wire [6:0] kx_wide = {5'd0, s0_kx};
  wire [6:0] kd_wide = {5'd0, s0_kd};
  wire [6:0] x_back = {4'd0, s0_x[3:1]} + {6'd0, s0_kx == 2'd0};
  wire [6:0] d_back = {3'd0, s0_d[4:1]} + {6'd0, s0_kd == 2'd0};
  wire [6:0] x_scaled = stride_two ? {x_wide[5:0], 1'b0} : x_wide;
  wire [6:0] d_scaled = stride_two ? {d_wide[5:0], 1'b0} : d_wide;
  wire [6:0] x_in = transposed ? x_back : x_scaled + kx_wide - 7'd1;
  wire [6:0] d_in = transposed ? d_back : d_scaled + kd_wide - 7'd1;
  wire       x_inside = in_full ? (x_in[6:4] == 3'd0) : in_half ? (x_in[6:3] == 4'd0) : (x_in[6:2] == 5'd0);
  wire       d_inside = in_full ? (d_in[6:5] == 2'd0) : in_half ? (d_in[6:4] == 3'd0) : (d_in[6:3] == 4'd0);

  reg [12:0] row_source;
  reg        row_present;

  always @(*) begin
    case (s0_ky)
      2'd0: begin
        row_source = source0;
        row_present = rows_present[0];
      end
      2'd1: begin
        row_source = source1;
        row_present = rows_present[1];
      end
      default: begin
        row_source = source2;
        row_present = rows_present[2];
      end
    endcase
  end

  wire [6:0] tap_word = in_full ? {x_in[3:0], d_in[4:2]} : in_half ? {1'b0, x_in[2:0], d_in[3:1]} : {2'd0, x_in[1:0], d_in[2:0]};
  wire [2:0] tap_select = in_full ? {1'b0, d_in[1:0]} : in_half ? {1'b0, d_in[0], s0_j} : {2'd0, s0_j};
  wire [6:0] skip_word = out_full ? {s0_x, s0_d[4:2]} : {1'b0, s0_x[2:0], s0_d[3:1]};
  wire [2:0] skip_select = out_full ? {s0_d[1:0], s0_g[0]} : {s0_d[0], s0_g};
  wire       tap_inside = row_present & x_inside & d_inside;
  wire       s0_skip = (s0_phase == PHASE_SKIP);
  wire       s0_tap = (s0_phase == PHASE_TAP);

  // weight word of the tap
  wire [4:0] tap_index = {s0_ky, 3'd0} + {3'd0, s0_ky} + {2'd0, s0_kx, 1'b0} + {3'd0, s0_kx} + {3'd0, s0_kd};
  wire [5:0] tap_offset = two_inputs ? {tap_index, s0_j} : {1'b0, tap_index};

  reg         s1_tap;
  reg         s1_skip;
  reg         s1_scale;
  reg         s1_scale_hi;
  reg         s1_needs_word;
  reg  [12:0] s1_word;
  reg  [2:0]  s1_select;
  reg         s1_first;
  reg         s1_last;
  reg  [10:0] s1_weight_base;
  reg  [5:0]  s1_weight_offset;
  reg  [3:0]  s1_x;
  reg  [4:0]  s1_d;
  reg  [1:0]  s1_g;

  always @(posedge clk) begin
    if (reset || job_start) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= (s0_phase != PHASE_DONE);
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      s1_tap <= s0_tap;
      s1_skip <= s0_skip;
      s1_scale <= from_scale;
      s1_scale_hi <= s0_scale_hi;
      s1_needs_word <= s0_skip | (s0_tap & tap_inside);
      if (s0_skip) begin
        s1_word <= {skip_source[12:8], skip_source[7:0] | {1'b0, skip_word}};
        s1_select <= skip_select;
      end else begin
        s1_word <= {row_source[12:8], row_source[7:0] | {1'b0, tap_word}};
        s1_select <= tap_select;
      end
      s1_first <= s0_first;
      s1_last <= taps_last;
      if (from_scale) begin
        s1_weight_base <= scale_address;
        s1_weight_offset <= {5'd0, s0_scale_hi};
      end else begin
        s1_weight_base <= s0_weight_group;
        s1_weight_offset <= tap_offset;
      end
      s1_x <= s0_x;
      s1_d <= s0_d;
      s1_g <= s0_g;
    end
  end

  // ---------------------------------------------------------------------
  // READ ISSUE (S2, edge e)
  // ---------------------------------------------------------------------

  reg  [12:0] last_word;
  reg         last_valid;
  reg         slot_pointer;

  // A word already in staging is not read again.
  wire s1_read = s1_valid & s1_needs_word & (~last_valid | (s1_word != last_word));

  reg         s2_tap;
  reg         s2_skip;
  reg         s2_read;
  reg         s2_slot;
  reg  [2:0]  s2_select;
  reg         s2_zero;
  reg         s2_first;
  reg         s2_last;
  reg         s2_weight;
  reg         s2_scale;
  reg         s2_scale_hi;
  reg  [10:0] s2_weight_address;
  reg  [3:0]  s2_x;
  reg  [4:0]  s2_d;
  reg  [1:0]  s2_g;

  always @(posedge clk) begin
    if (reset) begin
      act_rd_valid <= 1'b0;
      s2_valid <= 1'b0;
      last_valid <= 1'b0;
      slot_pointer <= 1'b0;
    end else begin
      act_rd_valid <= advance & s1_read;
      s2_valid <= advance & s1_valid;
      if (job_start) begin
        last_valid <= 1'b0;
      end else if (advance && s1_read) begin
        last_valid <= 1'b1;
      end
      if (advance && s1_read) begin
        slot_pointer <= ~slot_pointer;
      end
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      act_rd_group <= s1_word[12:11];
      act_rd_macro <= s1_word[10:8];
      act_rd_addr <= s1_word[7:0];
      if (s1_read) begin
        last_word <= s1_word;
      end
      s2_tap <= s1_tap;
      s2_skip <= s1_skip;
      s2_read <= s1_read;
      s2_slot <= s1_read ? ~slot_pointer : slot_pointer;
      s2_select <= s1_select;
      s2_zero <= ~s1_needs_word;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_weight <= s1_tap | s1_scale;
      s2_scale <= s1_scale;
      s2_scale_hi <= s1_scale_hi;
      s2_weight_address <= s1_weight_base + {5'd0, s1_weight_offset};
      s2_x <= s1_x;
      s2_d <= s1_d;
      s2_g <= s1_g;
    end
  end

  // ---------------------------------------------------------------------
  // STEP PIPELINE (e+1 .. e+6)
  // ---------------------------------------------------------------------

  reg  [20:0] stage1;
  reg  [20:0] stage2;
  reg  [20:0] stage3;
  reg  [20:0] stage4;
  reg  [20:0] stage5;
  reg  [14:0] stage6;
  reg  [7:0]  stage6_lane;
  reg  [15:0] stage6_slice;
  reg         stage1_weight;
  reg         stage1_scale;
  reg         stage1_scale_hi;
  reg  [10:0] stage1_weight_address;
  reg         stage2_weight;
  reg         stage2_scale;
  reg         stage2_scale_hi;
  reg  [10:0] stage2_weight_address;

  // fields: read, tap, skip, slot, select, zero, first, last, x, d, g
  wire [20:0] stage0 = {s2_read, s2_tap, s2_skip, s2_slot, s2_select, s2_zero, s2_first, s2_last, s2_x, s2_d, s2_g};
  wire        stage5_read = stage_valid[5] & stage5[20];
  wire        stage5_slot = stage5[17];
  wire [2:0]  stage5_select = stage5[16:14];
  wire        stage5_zero = stage5[13];

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], s2_valid};
    end
  end

  // The staging selects are decoded one edge early to keep the lane
  // multiplexer shallow.
  always @(posedge clk) begin
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    stage6 <= {stage5[19:18], stage5[12:0]};
    stage6_lane <= (stage5[19] & ~stage5_zero) ? (8'd1 << {stage5_slot, stage5_select[1:0]}) : 8'd0;
    stage6_slice <= stage5[18] ? (16'd1 << {stage5_slot, stage5_select}) : 16'd0;
    stage1_weight <= s2_weight;
    stage1_scale <= s2_scale;
    stage1_scale_hi <= s2_scale_hi;
    stage1_weight_address <= s2_weight_address;
    stage2_weight <= stage1_weight;
    stage2_scale <= stage1_scale;
    stage2_scale_hi <= stage1_scale_hi;
    stage2_weight_address <= stage1_weight_address;
  end

  // weight request, three edges after the activation request
  always @(posedge clk) begin
    if (reset) begin
      wgt_rd_valid <= 1'b0;
    end else begin
      wgt_rd_valid <= stage_valid[2] & stage2_weight;
    end
  end

  always @(posedge clk) begin
    wgt_rd_addr <= stage2_weight_address;
    wgt_rd_scale <= stage2_scale;
    wgt_rd_scale_hi <= stage2_scale & stage2_scale_hi;
  end

  // ---------------------------------------------------------------------
  // PING-PONG STAGING (e+6)
  // ---------------------------------------------------------------------

  wire        ping_clk;
  wire        pong_clk;
  reg [255:0] ping;
  reg [255:0] pong;

  cva_clock_gate u_gate_ping (
    .clk         (clk),
    .enable      ((stage5_read & ~stage5_slot) | reset),
    .test_enable (test_enable),
    .gated_clk   (ping_clk)
  );

  cva_clock_gate u_gate_pong (
    .clk         (clk),
    .enable      ((stage5_read & stage5_slot) | reset),
    .test_enable (test_enable),
    .gated_clk   (pong_clk)
  );

  always @(posedge ping_clk) begin
    ping <= act_rd_data;
  end

  always @(posedge pong_clk) begin
    pong <= act_rd_data;
  end

  // ---------------------------------------------------------------------
  // TAP REGISTER (e+7)
  // ---------------------------------------------------------------------

  wire        stage6_tap = stage_valid[6] & stage6[14];
  wire        stage6_skip = stage_valid[6] & stage6[13];
  wire        stage6_first = stage6[12];
  wire        stage6_last = stage6[11];
  wire [3:0]  out_x = stage6[10:7];
  wire [4:0]  out_d = stage6[6:2];
  wire [1:0]  out_g = stage6[1:0];
  wire [511:0] staged = {pong, ping};

  reg [63:0] lane;
  reg [31:0] skip_slice;
  integer    part;

  always @(*) begin
    lane = 64'd0;
    for (part = 0; part < 8; part = part + 1) begin
      lane = lane | (staged[64*part +: 64] & {64{stage6_lane[part]}});
    end
  end

  always @(*) begin
    skip_slice = 32'd0;
    for (part = 0; part < 16; part = part + 1) begin
      skip_slice = skip_slice | (staged[32*part +: 32] & {32{stage6_slice[part]}});
    end
  end

  reg [31:0] skip_value;

  always @(posedge clk) begin
    if (stage6_skip) begin
      skip_value <= skip_slice;
    end
  end

  // result tag
  wire [2:0] pack_pos = to_out ? {2'd0, out_g[0]} : out_full ? {out_d[1:0], out_g[0]} : out_half ? {out_d[0], out_g} : {1'b0, out_g};
  wire       pack_last = to_out ? out_g[0] : out_full ? ((out_d[1:0] == 2'd3) & out_g[0]) : out_half ? (out_d[0] & (out_g == 2'd3)) : (out_g == 2'd3);
  wire [6:0] dest_word = out_full ? {out_x, out_d[4:2]} : out_half ? {1'b0, out_x[2:0], out_d[3:1]} : {2'd0, out_x[1:0], out_d[2:0]};
  wire [7:0] dest_addr = to_out ? 8'd0 : (dest[7:0] | {1'b0, dest_word});
  wire       beat_first = to_out & first_row & (out_x == 4'd0) & (out_d == 5'd0);
  wire       beat_last = to_out & (out_x == 4'd15) & (out_d == 5'd31);
  wire [31:0] skip_data = skip_add ? skip_value : 32'd0;

  always @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= stage6_tap;
    end
  end

  always @(posedge clk) begin
    tap_first <= stage6_first;
    tap_last <= stage6_last;
    tap_data <= lane;
    tap_tag <= {layer, out_g, skip_add, skip_data, pack_pos, pack_last, to_out, dest[12:8], dest_addr, beat_first, beat_last};
  end

endmodule
