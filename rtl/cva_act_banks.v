// Activation banks: thirteen macros, their write queues and the read path.
module cva_act_banks (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         act_rd_valid,
  input  wire [1:0]   act_rd_group,
  input  wire [2:0]   act_rd_macro,
  input  wire [7:0]   act_rd_addr,
  output wire [255:0] act_rd_data,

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
  wire [256*12+127:0] macro_rdata;
  wire [256*3+127:0] group_wdata;
  wire              in_row_done;
  wire [11:0]       group_count_next;

  // ---------------------------------------------------------------------
  // GROUPS
  // ---------------------------------------------------------------------

  genvar group;
  genvar local_macro;
  genvar slice;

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

      // clock gate of the queue data
      reg  writing;
      wire group_clk;

      cva_clock_gate u_gate (
        .clk         (clk),
        .enable      (push | writing | reset),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      // Write queue. Entry 0 is the head and drives the macros' write data
      // directly. The queue shifts down when the head has been written.
      // The input writer packs one word from four beats, so two entries
      // are enough for it.
      reg  [2:0]       entry_macro [0:DEPTH-1];
      reg  [7:0]       entry_addr [0:DEPTH-1];
      reg  [2:0]       count;
      reg  [DEPTH-1:0] tail;            // first free entry, one-hot
      wire [2:0]       count_kept = count - {2'd0, writing};
      wire [WIDTH-1:0] head_data;
      wire             write_issue;
      wire [2:0]       count_next;
      integer          entry;

      // A head issued now leaves at the next shift, so the next tail already
      // leaves it out.
      localparam [DEPTH-1:0] FIRST_ENTRY = 1;
      wire [DEPTH-1:0] tail_next = FIRST_ENTRY << (count_next - {2'd0, write_issue});

      // queue data by 64-bit slice, each with its own tail and shift flags
      for (slice = 0; slice < WIDTH / 64; slice = slice + 1) begin : queue_part
        reg [DEPTH-1:0] slice_tail;
        reg             shift;
        reg [63:0]      data [0:DEPTH-1];
        integer         position;

        always @(posedge clk) begin
          if (reset) begin
            slice_tail <= FIRST_ENTRY;
            shift <= 1'b0;
          end else begin
            slice_tail <= tail_next;
            shift <= write_issue;
          end
        end

        always @(posedge group_clk) begin
          for (position = 0; position < DEPTH; position = position + 1) begin
            if (push && slice_tail[position]) begin
              data[position] <= push_data[64*slice +: 64];
            end else if (shift && position < 3) begin
              data[position] <= data[(position + 1) % DEPTH];
            end
          end
        end

        assign head_data[64*slice +: 64] = data[0];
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
      assign write_issue = (count != 3'd0) & ~writing & ~(read_here & (act_rd_macro == head_macro));
      assign count_next = count_kept + {2'd0, push};

      always @(posedge clk) begin
        if (reset) begin
          count <= 3'd0;
          tail <= FIRST_ENTRY;
          writing <= 1'b0;
        end else begin
          count <= count_next;
          tail <= tail_next;
          writing <= write_issue;
        end
      end

      assign group_wdata[256*group +: WIDTH] = head_data;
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


  // ---------------------------------------------------------------------
  // READ PATH
  // ---------------------------------------------------------------------

  // The read data are selected by macro pair (e+3), by band (e+4) and then
  // north or south (e+5), because a group's macros lie up to 400 um apart
  // while the two macros of a pair share one pin channel. Pairs 0 to 5 are
  // IN, ENC 0/1, ENC 2/3, ENC 4/5, HALF 0/1 (west) and HALF 2/3 (east), and
  // pair 6 is qtr_ram alone.

  wire [6:0] read_pair;

  assign read_pair[0] = act_rd_valid & (act_rd_group == 2'd0);
  assign read_pair[1] = act_rd_valid & (act_rd_group == 2'd1) & (act_rd_macro[2:1] == 2'd0);
  assign read_pair[2] = act_rd_valid & (act_rd_group == 2'd1) & (act_rd_macro[2:1] == 2'd1);
  assign read_pair[3] = act_rd_valid & (act_rd_group == 2'd1) & (act_rd_macro[2:1] == 2'd2);
  assign read_pair[4] = act_rd_valid & (act_rd_group == 2'd2) & ~act_rd_macro[1];
  assign read_pair[5] = act_rd_valid & (act_rd_group == 2'd2) & act_rd_macro[1];
  assign read_pair[6] = act_rd_valid & (act_rd_group == 2'd3);

  // read tracking
  reg  [6:0] pair_stage1;
  reg  [6:0] pair_stage2;
  reg  [6:0] pair_loaded;               // pair register holds a word to clear
  reg        odd_stage1;
  reg        south_stage3;
  reg        north_stage3;
  reg        south_loaded;
  reg        north_loaded;
  reg        band_stage4;

  always @(posedge clk) begin
    if (reset) begin
      pair_stage1 <= 7'd0;
      pair_stage2 <= 7'd0;
      pair_loaded <= 7'h7f;
      south_stage3 <= 1'b0;
      north_stage3 <= 1'b0;
      south_loaded <= 1'b1;
      north_loaded <= 1'b1;
      band_stage4 <= 1'b0;
    end else begin
      pair_stage1 <= read_pair;
      pair_stage2 <= pair_stage1;
      pair_loaded <= pair_stage2;
      south_stage3 <= |pair_stage2[3:0];
      north_stage3 <= |pair_stage2[6:4];
      south_loaded <= south_stage3 | (|pair_loaded[3:0]);
      north_loaded <= north_stage3 | (|pair_loaded[6:4]);
      band_stage4 <= south_stage3 | north_stage3;
    end
  end

  always @(posedge clk) begin
    odd_stage1 <= act_rd_macro[0];
  end

  // clock gates of the read registers
  wire [6:0] pair_clk;
  wire       south_clk;
  wire       north_clk;
  wire       final_clk;

  genvar pair;

  generate
    for (pair = 0; pair < 7; pair = pair + 1) begin : pair_gate
      cva_clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_stage2[pair] | pair_loaded[pair] | reset),
        .test_enable (test_enable),
        .gated_clk   (pair_clk[pair])
      );
    end
  endgenerate

  cva_clock_gate u_gate_south (
    .clk         (clk),
    .enable      (south_stage3 | south_loaded | reset),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  cva_clock_gate u_gate_north (
    .clk         (clk),
    .enable      (north_stage3 | north_loaded | reset),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  cva_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (band_stage4 | reset),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  // A pair or band register that was not read loads zero in the next
  // cycle, so each band and the final stage are plain ORs with no select.
  // Only the pair registers select, between the two macros of their own
  // channel, with a one-hot select repeated for each 64-bit slice. A reset
  // can cut a read short and leave a word behind, so every pair and band
  // register is cleared once more in the first cycle after a reset.
  wire [256*6-1:0] pair_data;
  wire [127:0]     qtr_data;

  generate
    for (pair = 0; pair < 6; pair = pair + 1) begin : pair_select
      for (slice = 0; slice < 4; slice = slice + 1) begin : part
        reg [1:0]  select;              // bit 1 the odd macro
        reg [63:0] data;

        always @(posedge clk) begin
          if (reset) begin
            select <= 2'd0;
          end else begin
            select <= {pair_stage1[pair] & odd_stage1, pair_stage1[pair] & ~odd_stage1};
          end
        end

        // pair select (e+3)
        always @(posedge pair_clk[pair]) begin
          data <= (macro_rdata[256*(2*pair) + 64*slice +: 64] & {64{select[0]}})
                | (macro_rdata[256*(2*pair + 1) + 64*slice +: 64] & {64{select[1]}});
        end

        assign pair_data[256*pair + 64*slice +: 64] = data;
      end
    end

    for (slice = 0; slice < 2; slice = slice + 1) begin : qtr_read
      reg        select;
      reg [63:0] data;

      always @(posedge clk) begin
        if (reset) begin
          select <= 1'b0;
        end else begin
          select <= pair_stage1[6];
        end
      end

      always @(posedge pair_clk[6]) begin
        data <= macro_rdata[256*12 + 64*slice +: 64] & {64{select}};
      end

      assign qtr_data[64*slice +: 64] = data;
    end

    for (slice = 0; slice < 4; slice = slice + 1) begin : band_merge
      reg  [63:0] south;
      reg  [63:0] north;
      reg  [63:0] read_data;
      wire [63:0] qtr_part;

      // QTR fills the low 128 bits only
      if (slice < 2) begin : qtr_slice
        assign qtr_part = qtr_data[64*slice +: 64];
      end else begin : qtr_none
        assign qtr_part = 64'd0;
      end

      // band merge (e+4)
      always @(posedge south_clk) begin
        south <= pair_data[256*0 + 64*slice +: 64]
               | pair_data[256*1 + 64*slice +: 64]
               | pair_data[256*2 + 64*slice +: 64]
               | pair_data[256*3 + 64*slice +: 64];
      end

      always @(posedge north_clk) begin
        north <= pair_data[256*4 + 64*slice +: 64]
               | pair_data[256*5 + 64*slice +: 64]
               | qtr_part;
      end

      // final merge (e+5)
      always @(posedge final_clk) begin
        read_data <= south | north;
      end

      assign act_rd_data[64*slice +: 64] = read_data;
    end
  endgenerate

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
