// Activation banks: thirteen macros, their write queues and the read path.
module cva_act_banks (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         act_rd_valid,
  input  wire [1:0]   act_rd_group,
  input  wire [2:0]   act_rd_macro,
  input  wire [7:0]   act_rd_addr,
  output reg  [255:0] act_rd_data,

  input  wire         rq_wr_valid,
  input  wire [1:0]   rq_wr_group,
  input  wire [2:0]   rq_wr_macro,
  input  wire [7:0]   rq_wr_addr,
  input  wire [255:0] rq_wr_data,

  input  wire         in_wr_valid,
  output reg          in_wr_ready,
  input  wire [1:0]   in_wr_slot,
  input  wire [6:0]   in_wr_word,
  input  wire [255:0] in_wr_data,
  input  wire         in_wr_row_end,
  output reg          in_row_written,

  output reg          act_wr_hold,
  output reg          act_wr_empty
);

  // Groups: 0 IN (input writer queue), 1 ENC, 2 HALF, 3 QTR (requant
  // queues). Macros are numbered flat, IN first, in the group order.

  wire [12:0]       macro_ce;
  wire [12:0]       macro_we;
  wire [8*13-1:0]   macro_addr;
  wire [256*13-1:0] macro_rdata;
  wire [256*3+127:0] group_wdata;
  wire [256*4-1:0]  group_rdata;
  wire              in_row_done;
  wire [11:0]       group_count_next;

  // ---------------------------------------------------------------------
  // GROUPS
  // ---------------------------------------------------------------------

  genvar group;
  genvar local_macro;

  generate
    for (group = 0; group < 4; group = group + 1) begin : bank
      localparam integer MACROS = (group == 0) ? 2 : (group == 1) ? 6 : (group == 2) ? 4 : 1;
      localparam integer FIRST = (group == 0) ? 0 : (group == 1) ? 2 : (group == 2) ? 8 : 12;
      localparam integer WIDTH = (group == 3) ? 128 : 256;
      localparam integer DEPTH = (group == 0) ? 2 : 4;

      // queue input
      wire             push;
      wire [2:0]       push_macro;
      wire [7:0]       push_addr;
      wire [WIDTH-1:0] push_data;

      if (group == 0) begin : writer_port
        assign push = in_wr_valid & in_wr_ready;
        assign push_macro = {2'd0, in_wr_slot[1]};
        assign push_addr = {in_wr_slot[0], in_wr_word};
        assign push_data = in_wr_data;
      end else begin : requant_port
        assign push = rq_wr_valid & (rq_wr_group == group);
        assign push_macro = rq_wr_macro;
        assign push_addr = rq_wr_addr;
        assign push_data = rq_wr_data[WIDTH-1:0];
      end

      // clock gate of the group's wide registers
      reg  read_stage2;
      reg  writing;
      wire group_clk;

      cva_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_stage2 | push | writing | reset),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      // Write queue. Entry 0 is the head and drives the macros' write data
      // directly. The queue shifts down when the head has been written.
      // The input writer packs one word from four beats, so two entries
      // are enough for it.
      reg  [WIDTH-1:0] entry_data [0:DEPTH-1];
      reg  [2:0]       entry_macro [0:DEPTH-1];
      reg  [7:0]       entry_addr [0:DEPTH-1];
      reg  [2:0]       count;
      reg  [DEPTH-1:0] tail_hold;       // first free entry, one-hot
      reg  [DEPTH-1:0] tail_pop;        // the same after the head leaves
      wire [2:0]       count_kept = count - {2'd0, writing};
      wire [DEPTH-1:0] tail = writing ? tail_pop : tail_hold;
      integer          entry;

      always @(posedge group_clk) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
          if (push && tail[entry]) begin
            entry_data[entry] <= push_data;
          end else if (writing && entry < 3) begin
            entry_data[entry] <= entry_data[(entry + 1) % DEPTH];
          end
        end
      end

      always @(posedge clk) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
          if (push && tail[entry]) begin
            entry_macro[entry] <= push_macro;
            entry_addr[entry] <= push_addr;
          end else if (writing && entry < 3) begin
            entry_macro[entry] <= entry_macro[(entry + 1) % DEPTH];
            entry_addr[entry] <= entry_addr[(entry + 1) % DEPTH];
          end
        end
      end

      wire [2:0] head_macro = entry_macro[0];
      wire [7:0] head_addr = entry_addr[0];
      wire       read_here = act_rd_valid & (act_rd_group == group);

      // A read takes its macro this cycle, so the head waits only when it
      // is bound for the same macro. A write holds the head for one more
      // cycle while the macro takes its data, so writes go every second
      // cycle at most.
      wire       write_issue = (count != 3'd0) & ~writing & ~(read_here & (act_rd_macro == head_macro));
      wire [2:0] count_next = count_kept + {2'd0, push};

      always @(posedge clk) begin
        if (reset) begin
          count <= 3'd0;
          tail_hold <= {{(DEPTH - 1){1'b0}}, 1'b1};
          tail_pop <= {DEPTH{1'b0}};
          writing <= 1'b0;
        end else begin
          count <= count_next;
          tail_hold <= {{(DEPTH - 1){1'b0}}, 1'b1} << count_next;
          tail_pop <= {{(DEPTH - 1){1'b0}}, 1'b1} << (count_next - 3'd1);
          writing <= write_issue;
        end
      end

      assign group_wdata[256*group +: WIDTH] = entry_data[0];
      assign group_count_next[3*group +: 3] = count_next;

      // row ends of the input writer
      if (group == 0) begin : row_end
        reg [DEPTH-1:0] entry_row_end;

        always @(posedge clk) begin
          for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (push && tail[entry]) begin
              entry_row_end[entry] <= in_wr_row_end;
            end else if (writing && entry < 3) begin
              entry_row_end[entry] <= entry_row_end[(entry + 1) % DEPTH];
            end
          end
        end

        assign in_row_done = writing & entry_row_end[0];
      end

      // address, ce and we beside the macros (e+1)
      reg  [MACROS-1:0]   ce;
      reg  [MACROS-1:0]   we;
      reg  [8*MACROS-1:0] addr;

      for (local_macro = 0; local_macro < MACROS; local_macro = local_macro + 1) begin : port
        wire read_hit = read_here & (act_rd_macro == local_macro);
        wire write_hit = write_issue & (head_macro == local_macro);

        always @(posedge clk) begin
          if (reset) begin
            ce[local_macro] <= 1'b0;
            we[local_macro] <= 1'b0;
          end else begin
            ce[local_macro] <= read_hit | write_hit;
            we[local_macro] <= write_hit;
          end
        end

        always @(posedge clk) begin
          if (read_hit) begin
            addr[8*local_macro +: 8] <= act_rd_addr;
          end else if (write_hit) begin
            addr[8*local_macro +: 8] <= head_addr;
          end
        end
      end

      assign macro_ce[FIRST +: MACROS] = ce;
      assign macro_we[FIRST +: MACROS] = we;
      assign macro_addr[8*FIRST +: 8*MACROS] = addr;

      // read tracking (e+1, e+2)
      reg       read_stage1;
      reg [2:0] macro_stage1;
      reg [2:0] macro_stage2;

      always @(posedge clk) begin
        if (reset) begin
          read_stage1 <= 1'b0;
          read_stage2 <= 1'b0;
        end else begin
          read_stage1 <= read_here;
          read_stage2 <= read_stage1;
        end
      end

      always @(posedge clk) begin
        macro_stage1 <= act_rd_macro;
        macro_stage2 <= macro_stage1;
      end

      // group select beside the group (e+3)
      reg [WIDTH-1:0] selected;
      reg [WIDTH-1:0] group_read;
      integer         index;

      always @(*) begin
        group_read = {WIDTH{1'b0}};
        for (index = 0; index < MACROS; index = index + 1) begin
          if (macro_stage2 == index[2:0]) begin
            group_read = group_read | macro_rdata[256*(FIRST + index) +: WIDTH];
          end
        end
      end

      always @(posedge group_clk) begin
        selected <= group_read;
      end

      assign group_rdata[256*group +: WIDTH] = selected;

      if (WIDTH < 256) begin : read_pad
        assign group_rdata[256*group + WIDTH +: 256 - WIDTH] = {(256 - WIDTH){1'b0}};
      end
    end
  endgenerate

  // ---------------------------------------------------------------------
  // MACROS
  // ---------------------------------------------------------------------

  cva_sram_256x256 in_ram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[7:0]),
    .wdata (group_wdata[255:0]),
    .rdata (macro_rdata[256*0 +: 256])
  );

  cva_sram_256x256 in_ram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[15:8]),
    .wdata (group_wdata[255:0]),
    .rdata (macro_rdata[256*1 +: 256])
  );

  cva_sram_256x256 enc_ram0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[23:16]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*2 +: 256])
  );

  cva_sram_256x256 enc_ram1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[31:24]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*3 +: 256])
  );

  cva_sram_256x256 enc_ram2 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[39:32]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*4 +: 256])
  );

  cva_sram_256x256 enc_ram3 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[47:40]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*5 +: 256])
  );

  cva_sram_256x256 enc_ram4 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[55:48]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*6 +: 256])
  );

  cva_sram_256x256 enc_ram5 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[63:56]),
    .wdata (group_wdata[511:256]),
    .rdata (macro_rdata[256*7 +: 256])
  );

  cva_sram_256x256 half_ram0 (
    .clk   (clk),
    .ce    (macro_ce[8]),
    .we    (macro_we[8]),
    .addr  (macro_addr[71:64]),
    .wdata (group_wdata[767:512]),
    .rdata (macro_rdata[256*8 +: 256])
  );

  cva_sram_256x256 half_ram1 (
    .clk   (clk),
    .ce    (macro_ce[9]),
    .we    (macro_we[9]),
    .addr  (macro_addr[79:72]),
    .wdata (group_wdata[767:512]),
    .rdata (macro_rdata[256*9 +: 256])
  );

  cva_sram_256x256 half_ram2 (
    .clk   (clk),
    .ce    (macro_ce[10]),
    .we    (macro_we[10]),
    .addr  (macro_addr[87:80]),
    .wdata (group_wdata[767:512]),
    .rdata (macro_rdata[256*10 +: 256])
  );

  cva_sram_256x256 half_ram3 (
    .clk   (clk),
    .ce    (macro_ce[11]),
    .we    (macro_we[11]),
    .addr  (macro_addr[95:88]),
    .wdata (group_wdata[767:512]),
    .rdata (macro_rdata[256*11 +: 256])
  );

  cva_sram_256x128 qtr_ram (
    .clk   (clk),
    .ce    (macro_ce[12]),
    .we    (macro_we[12]),
    .addr  (macro_addr[103:96]),
    .wdata (group_wdata[895:768]),
    .rdata (macro_rdata[256*12 +: 128])
  );

  assign macro_rdata[256*12 + 128 +: 128] = 128'd0;

  // ---------------------------------------------------------------------
  // FINAL SELECT (e+4)
  // ---------------------------------------------------------------------

  reg [1:0] group_stage1;
  reg [1:0] group_stage2;
  reg [1:0] group_stage3;

  always @(posedge clk) begin
    group_stage1 <= act_rd_group;
    group_stage2 <= group_stage1;
    group_stage3 <= group_stage2;
    act_rd_data <= group_rdata[256*group_stage3 +: 256];
  end

  // ---------------------------------------------------------------------
  // QUEUE STATUS
  // ---------------------------------------------------------------------

  wire [2:0] in_count_next = group_count_next[2:0];
  wire [2:0] enc_count_next = group_count_next[5:3];
  wire [2:0] half_count_next = group_count_next[8:6];
  wire [2:0] qtr_count_next = group_count_next[11:9];

  always @(posedge clk) begin
    if (reset) begin
      in_wr_ready <= 1'b0;
      in_row_written <= 1'b0;
      act_wr_hold <= 1'b0;
      act_wr_empty <= 1'b1;
    end else begin
      in_wr_ready <= (in_count_next < 3'd2);
      in_row_written <= in_row_done;
      act_wr_hold <= (enc_count_next >= 3'd2) | (half_count_next >= 3'd2) | (qtr_count_next >= 3'd2);
      act_wr_empty <= (enc_count_next == 3'd0) & (half_count_next == 3'd0) & (qtr_count_next == 3'd0);
    end
  end

endmodule
