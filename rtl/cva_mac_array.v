// INT8 multiply-accumulate array of 8 input channels by 4 output-channel columns.
module cva_mac_array (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         tap_valid,
  input  wire         tap_first,
  input  wire         tap_last,
  input  wire [63:0]  tap_data,
  input  wire [57:0]  tap_tag,
  input  wire [255:0] wgt_word,
  input  wire         wgt_word_valid,
  input  wire         wgt_word_scale,
  input  wire         wgt_word_scale_hi,
  output reg          acc_valid,
  output wire [95:0]  acc_data,
  output reg  [57:0]  acc_tag,
  output wire         scale_valid,
  output wire         scale_hi,
  output wire [255:0] scale_word,
  output wire         mac_busy
);

  // W2 WEIGHT REGISTER

  wire         w2_clk;
  reg  [255:0] weight;
  reg          weight_valid;
  reg          weight_scale;
  reg          weight_scale_hi;

  cva_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (wgt_word_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (w2_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= wgt_word_valid;
    end
  end

  always @(posedge w2_clk) begin
    weight <= wgt_word;
    weight_scale <= wgt_word_scale;
    weight_scale_hi <= wgt_word_scale_hi;
  end

  // Scale words go on to requantization and are never multiplied.
  assign scale_valid = weight_valid & weight_scale;
  assign scale_hi = weight_scale_hi;
  assign scale_word = weight;

  // M1 PRODUCTS

  wire         m1_clk;
  wire [511:0] product_next;
  reg  [511:0] product;     // column c, channel i at bits 16*(8c+i)
  reg          m1_valid;
  reg          m1_first;
  reg          m1_last;
  reg  [57:0]  m1_tag;

  genvar column;
  genvar channel;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_product_column
      for (channel = 0; channel < 8; channel = channel + 1) begin : g_product_channel
        wire signed [7:0] weight_byte = weight[64*column + 8*channel +: 8];
        wire signed [7:0] tap_byte = tap_data[8*channel +: 8];
        assign product_next[128*column + 16*channel +: 16] = weight_byte * tap_byte;
      end
    end
  endgenerate

  cva_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (tap_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m1_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= tap_valid;
    end
  end

  always @(posedge m1_clk) begin
    product <= product_next;
    m1_first <= tap_first;
    m1_last <= tap_last;
    m1_tag <= tap_tag;
  end

  // M2 COLUMN SUMS

  wire        m2_clk;
  wire [75:0] column_sum_next;
  reg  [75:0] column_sum;   // 19 bits a column
  reg         m2_valid;
  reg         m2_first;
  reg         m2_last;
  reg  [57:0] m2_tag;

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column_sum
      wire [151:0] term;    // products sign-extended to 19 bits
      for (channel = 0; channel < 8; channel = channel + 1) begin : g_term
        wire [15:0] p = product[128*column + 16*channel +: 16];
        assign term[19*channel +: 19] = {{3{p[15]}}, p};
      end
      wire [18:0] pair0 = term[18:0] + term[37:19];
      wire [18:0] pair1 = term[56:38] + term[75:57];
      wire [18:0] pair2 = term[94:76] + term[113:95];
      wire [18:0] pair3 = term[132:114] + term[151:133];
      assign column_sum_next[19*column +: 19] = (pair0 + pair1) + (pair2 + pair3);
    end
  endgenerate

  cva_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m2_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always @(posedge m2_clk) begin
    column_sum <= column_sum_next;
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_tag <= m1_tag;
  end

  // M3 ACCUMULATORS

  wire        m3_clk;
  wire [95:0] accumulator_next;
  reg  [95:0] accumulator;  // 24 bits a column

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_accumulate
      wire [23:0] addend = {{5{column_sum[19*column + 18]}}, column_sum[19*column +: 19]};
      wire [23:0] running = m2_first ? 24'd0 : accumulator[24*column +: 24];
      assign accumulator_next[24*column +: 24] = running + addend;
    end
  endgenerate

  cva_clock_gate u_m3_gate (
    .clk         (clk),
    .enable      (m2_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m3_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= m2_valid & m2_last;
    end
  end

  always @(posedge m3_clk) begin
    accumulator <= accumulator_next;
    acc_tag <= m2_tag;
  end

  assign acc_data = accumulator;

  assign mac_busy = weight_valid | m1_valid | m2_valid | acc_valid;

endmodule
