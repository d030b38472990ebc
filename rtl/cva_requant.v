// Requantization of accumulator groups to INT8 and packing into bank words and output beats.
module cva_requant (
  input  wire         clk,
  input  wire         reset,
  input  wire         acc_valid,
  input  wire [95:0]  acc_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [57:0]  acc_tag,      // layer field unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         scale_valid,
  input  wire         scale_hi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] scale_word,   // bits 31 to 21 of each field unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         mac_busy,
  output reg          rq_wr_valid,
  output reg  [1:0]   rq_wr_group,
  output reg  [2:0]   rq_wr_macro,
  output reg  [7:0]   rq_wr_addr,
  output wire [255:0] rq_wr_data,
  output reg          beat_valid,
  output wire [63:0]  beat_data,
  output reg          beat_first,
  output reg          beat_last,
  output reg          dp_busy
);

  // SCALE REGISTERS

  wire [167:0] scale_fields;
  reg  [167:0] scale_low;   // channels 0 to 7, {S, M} in 21 bits each
  reg  [167:0] scale_high;  // channels 8 to 15

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_scale_field
      assign scale_fields[21*index +: 21] = scale_word[32*index +: 21];
    end
  endgenerate

  always @(posedge clk) begin
    if (scale_valid & ~scale_hi) scale_low <= scale_fields;
    if (scale_valid & scale_hi) scale_high <= scale_fields;
  end

  // R1 SCALE SELECT

  wire [1:0]  acc_group = acc_tag[54:53];
  wire [83:0] scale_next;
  reg  [95:0] r1_acc;
  reg  [83:0] r1_scale;     // {S, M} of each column
  reg  [52:0] r1_tag;
  reg         r1_valid;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_select
      wire [20:0] scale_group0 = scale_low[21*index +: 21];
      wire [20:0] scale_group1 = scale_low[21*(index + 4) +: 21];
      wire [20:0] scale_group2 = scale_high[21*index +: 21];
      wire [20:0] scale_group3 = scale_high[21*(index + 4) +: 21];
      assign scale_next[21*index +: 21] = (acc_group == 2'd0) ? scale_group0
                                        : (acc_group == 2'd1) ? scale_group1
                                        : (acc_group == 2'd2) ? scale_group2
                                        : scale_group3;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= acc_valid;
    end
  end

  always @(posedge clk) begin
    r1_acc <= acc_data;
    r1_scale <= scale_next;
    r1_tag <= acc_tag[52:0];
  end

  // R2 PARTIAL PRODUCTS

  // The 24 x 16 product is split by multiplier nibble to keep each stage short.
  wire [447:0] partial_next;
  wire [19:0]  shift_next;
  reg  [447:0] partial;     // acc * M[4n+3:4n] at bits 112c + 28n
  reg  [19:0]  r2_shift;
  reg  [52:0]  r2_tag;
  reg          r2_valid;

  genvar nibble;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_product
      wire        [20:0] scale = r1_scale[21*index +: 21];
      wire signed [23:0] acc = r1_acc[24*index +: 24];
      for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : g_nibble
        wire signed [4:0]  multiplier = {1'b0, scale[4*nibble +: 4]};
        wire signed [27:0] term = acc * multiplier;
        assign partial_next[112*index + 28*nibble +: 28] = term;
      end
      assign shift_next[5*index +: 5] = scale[20:16];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    partial <= partial_next;
    r2_shift <= shift_next;
    r2_tag <= r1_tag;
  end

  // R3 FULL PRODUCT

  wire [159:0] product_next;
  reg  [159:0] product;     // 40 bits a column
  reg  [19:0]  r3_shift;
  reg  [52:0]  r3_tag;
  reg          r3_valid;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_sum
      wire [27:0] term0 = partial[112*index +: 28];
      wire [27:0] term1 = partial[112*index + 28 +: 28];
      wire [27:0] term2 = partial[112*index + 56 +: 28];
      wire [27:0] term3 = partial[112*index + 84 +: 28];
      wire [39:0] sum0 = {{12{term0[27]}}, term0};
      wire [39:0] sum1 = {{8{term1[27]}}, term1, 4'd0};
      wire [39:0] sum2 = {{4{term2[27]}}, term2, 8'd0};
      wire [39:0] sum3 = {term3, 12'd0};
      assign product_next[40*index +: 40] = (sum0 + sum1) + (sum2 + sum3);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always @(posedge clk) begin
    product <= product_next;
    r3_shift <= r2_shift;
    r3_tag <= r2_tag;
  end

  // R4 SHIFT AND ROUNDING

  // Only the low seven bits of the shifted value are kept. A negative value
  // ends at 0 after ReLU and a value of 127 or more saturates, so the
  // rounding increment never carries past bit 6.
  wire [3:0]  negative_next;
  wire [3:0]  saturate_next;
  wire [3:0]  round_up_next;
  wire [27:0] value_next;
  reg  [3:0]  r4_negative;
  reg  [3:0]  r4_saturate;
  reg  [3:0]  r4_round_up;
  reg  [27:0] r4_value;     // 7 bits a column
  reg  [52:0] r4_tag;
  reg         r4_valid;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_round
      wire [39:0] p = product[40*index +: 40];
      wire [4:0]  shift = r3_shift[5*index +: 5];
      wire [40:0] guarded = {p, 1'b0};
      wire [7:0]  aligned = guarded[{1'b0, shift} +: 8];
      wire [40:0] below_mask = (41'd1 << shift) - 41'd1;
      wire [38:0] above_mask = {39{1'b1}} << (shift + 6'd7);
      wire        half = aligned[0];
      wire        sticky = |(guarded & below_mask);
      wire        odd = aligned[1];
      wire        above = |(p[38:0] & above_mask);
      assign negative_next[index] = p[39];
      assign saturate_next[index] = above | (&aligned[7:1]);
      assign round_up_next[index] = half & (sticky | odd);
      assign value_next[7*index +: 7] = aligned[7:1];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always @(posedge clk) begin
    r4_negative <= negative_next;
    r4_saturate <= saturate_next;
    r4_round_up <= round_up_next;
    r4_value <= value_next;
    r4_tag <= r3_tag;
  end

  // R5 CLAMP, RELU AND SKIP ADD

  wire        skip_enable = r4_tag[52];
  wire [31:0] skip_data = r4_tag[51:20];
  wire [31:0] result_next;
  reg  [31:0] result;
  reg  [19:0] r5_tag;
  reg         r5_valid;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_clamp
      wire [6:0] rounded = r4_value[7*index +: 7] + {6'd0, r4_round_up[index]};
      wire [6:0] clamped = r4_negative[index] ? 7'd0
                         : r4_saturate[index] ? 7'd127
                         : rounded;
      wire [7:0] skip = skip_enable ? skip_data[8*index +: 8] : 8'd0;
      wire [8:0] merged = {2'd0, clamped} + {1'b0, skip};
      assign result_next[8*index +: 8] = (merged > 9'd127) ? 8'd127 : merged[7:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always @(posedge clk) begin
    result <= result_next;
    r5_tag <= r4_tag[19:0];
  end

  // PACKER

  wire [2:0]  pack_pos = r5_tag[19:17];
  wire        pack_last = r5_tag[16];
  wire        to_out = r5_tag[15];
  wire [7:0]  pack_enable = r5_valid ? (8'd1 << pack_pos) : 8'd0;
  reg [255:0] pack_word;

  always @(posedge clk) begin
    if (pack_enable[0]) pack_word[31:0] <= result;
    if (pack_enable[1]) pack_word[63:32] <= result;
    if (pack_enable[2]) pack_word[95:64] <= result;
    if (pack_enable[3]) pack_word[127:96] <= result;
    if (pack_enable[4]) pack_word[159:128] <= result;
    if (pack_enable[5]) pack_word[191:160] <= result;
    if (pack_enable[6]) pack_word[223:192] <= result;
    if (pack_enable[7]) pack_word[255:224] <= result;
  end

  always @(posedge clk) begin
    if (reset) begin
      rq_wr_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rq_wr_valid <= r5_valid & pack_last & ~to_out;
      beat_valid <= r5_valid & pack_last & to_out;
    end
  end

  always @(posedge clk) begin
    rq_wr_group <= r5_tag[14:13];
    rq_wr_macro <= r5_tag[12:10];
    rq_wr_addr <= r5_tag[9:2];
    beat_first <= r5_tag[1];
    beat_last <= r5_tag[0];
  end

  // The finished word is read straight from the packing register, which is
  // complete in the cycle that its valid is high.
  assign rq_wr_data = pack_word;
  assign beat_data = pack_word[63:0];

  // BUSY

  always @(posedge clk) begin
    if (reset) begin
      dp_busy <= 1'b0;
    end else begin
      dp_busy <= mac_busy | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid | rq_wr_valid | beat_valid;
    end
  end

endmodule
