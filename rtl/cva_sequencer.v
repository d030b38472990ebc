// Sequencer: strip control and the row job order of the seven layers.
module cva_sequencer (
  input  wire        clk,
  input  wire        reset,

  input  wire        cmd_start,
  input  wire [4:0]  cfg_quads,
  output reg         ev_done,
  output reg         ev_start_ignored,
  output reg         core_busy,
  output reg  [31:0] strip_cycles,

  output reg         strip_armed,
  output reg         strip_running,
  output reg  [4:0]  strip_quads,
  input  wire        strip_first_taken,
  input  wire        out_strip_end,
  input  wire        in_row_written,
  output reg         in_row_release,

  output reg         job_start,
  output reg  [2:0]  job_layer,
  output reg         job_first_row,
  output reg  [2:0]  job_rows_listed,
  output reg  [2:0]  job_rows_present,
  output reg  [12:0] job_source0,
  output reg  [12:0] job_source1,
  output reg  [12:0] job_source2,
  output reg  [12:0] job_skip,
  output reg  [12:0] job_dest,
  input  wire        job_done
);

  localparam STATE_WAIT  = 2'd0;
  localparam STATE_PICK  = 2'd1;
  localparam STATE_SETUP = 2'd2;
  localparam STATE_RUN   = 2'd3;

  // ---------------------------------------------------------------------
  // STRIP CONTROL
  // ---------------------------------------------------------------------

  wire quads_legal = (cfg_quads != 5'd0) & (cfg_quads != 5'd31);
  wire idle = ~strip_armed & ~strip_running;
  wire arm = cmd_start & idle & quads_legal;
  wire strip_begin = strip_armed & strip_first_taken;
  wire strip_end = strip_running & out_strip_end;

  always @(posedge clk) begin
    if (reset) begin
      strip_armed <= 1'b0;
      strip_running <= 1'b0;
      strip_quads <= 5'd0;
      core_busy <= 1'b0;
    end else begin
      core_busy <= arm | strip_armed | (strip_running & ~strip_end);
      if (arm) begin
        strip_armed <= 1'b1;
        strip_quads <= cfg_quads;
      end else if (strip_begin) begin
        strip_armed <= 1'b0;
      end
      if (strip_begin) begin
        strip_running <= 1'b1;
      end else if (strip_end) begin
        strip_running <= 1'b0;
      end
    end
  end

  // The event flops take no core reset, so that a strip whose last beat is
  // taken at edge 3 of that reset still reports DONE. strip_was_running
  // holds the strip for the one edge that the reset is ahead of the end.
  reg strip_was_running;

  always @(posedge clk) begin
    strip_was_running <= strip_running;
    ev_done <= out_strip_end & strip_was_running;
    ev_start_ignored <= cmd_start & ~arm;
  end

  // strip cycle count, published when the last beat has gone
  reg [31:0] cycle_count;

  always @(posedge clk) begin
    if (reset) begin
      cycle_count <= 32'd0;
      strip_cycles <= 32'd0;
    end else begin
      if (strip_begin) begin
        cycle_count <= 32'd1;
      end else if (strip_running && !strip_end && cycle_count != 32'hffffffff) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (strip_end) begin
        strip_cycles <= cycle_count;
      end
    end
  end

  // ---------------------------------------------------------------------
  // ROW COUNTS
  // ---------------------------------------------------------------------

  reg  [1:0] state;
  reg  [2:0] pick;
  reg        stale;
  reg  [6:0] rows1;
  reg  [5:0] rows2;
  reg  [5:0] rows3;
  reg  [4:0] rows4;
  reg  [4:0] rows5;
  reg  [5:0] rows6;
  reg  [6:0] rows7;
  reg  [6:0] rows_in;
  reg  [3:0] slot1;                 // L1 ring slot of the next L1 row
  reg  [3:0] slot2_source;          // L1 ring slot of L1 row 2n - 1 for L2 row n
  reg  [3:0] slot7_skip;            // L1 ring slot of L1 row n for L7 row n

  wire finished = (state == STATE_RUN) & job_done & ~stale;

  function [3:0] next13;
    input [3:0] slot;
    begin
      next13 = (slot == 4'd12) ? 4'd0 : slot + 4'd1;
    end
  endfunction

  always @(posedge clk) begin
    if (reset || !strip_running) begin
      rows1 <= 7'd0;
      rows2 <= 6'd0;
      rows3 <= 6'd0;
      rows4 <= 5'd0;
      rows5 <= 5'd0;
      rows6 <= 6'd0;
      rows7 <= 7'd0;
      slot1 <= 4'd0;
      slot2_source <= 4'd12;
      slot7_skip <= 4'd0;
    end else if (finished) begin
      case (pick)
        3'd1: begin
          rows1 <= rows1 + 7'd1;
          slot1 <= next13(slot1);
        end
        3'd2: begin
          rows2 <= rows2 + 6'd1;
          slot2_source <= next13(next13(slot2_source));
        end
        3'd3: rows3 <= rows3 + 6'd1;
        3'd4: rows4 <= rows4 + 5'd1;
        3'd5: rows5 <= rows5 + 5'd1;
        3'd6: rows6 <= rows6 + 6'd1;
        default: begin
          rows7 <= rows7 + 7'd1;
          slot7_skip <= next13(slot7_skip);
        end
      endcase
    end
  end

  // An input row is free once the L1 row below it has finished.
  always @(posedge clk) begin
    if (reset || !strip_running) begin
      rows_in <= 7'd0;
      in_row_release <= 1'b0;
    end else begin
      if (in_row_written) begin
        rows_in <= rows_in + 7'd1;
      end
      in_row_release <= finished & (pick == 3'd1) & (rows1 != 7'd0);
    end
  end

  // ---------------------------------------------------------------------
  // READY LAYERS
  // ---------------------------------------------------------------------

  wire [7:0] full_rows = {1'b0, strip_quads, 2'b00};
  wire [7:0] half_rows = {2'b00, strip_quads, 1'b0};
  wire [7:0] quarter_rows = {3'b000, strip_quads};
  wire [7:0] count1 = {1'b0, rows1};
  wire [7:0] count2 = {2'b00, rows2};
  wire [7:0] count3 = {2'b00, rows3};
  wire [7:0] count4 = {3'b000, rows4};
  wire [7:0] count5 = {3'b000, rows5};
  wire [7:0] count6 = {2'b00, rows6};
  wire [7:0] count7 = {1'b0, rows7};
  wire [7:0] count_in = {1'b0, rows_in};

  // source rows needed, as counts of finished rows, clipped to the layer
  wire [7:0] need1 = count1 + 8'd2;
  wire [7:0] need2 = {count2[6:0], 1'b0} + 8'd2;
  wire [7:0] need3 = count3 + 8'd2;
  wire [7:0] need4 = {count4[6:0], 1'b0} + 8'd2;
  wire [7:0] need5 = count5 + 8'd2;
  wire [7:0] need6 = {1'b0, count6[7:1]} + {7'd0, count6[0]} + 8'd1;
  wire [7:0] need7 = {1'b0, count7[7:1]} + {7'd0, count7[0]} + 8'd1;
  wire [7:0] clip1 = (need1 > full_rows) ? full_rows : need1;
  wire [7:0] clip3 = (need3 > half_rows) ? half_rows : need3;
  wire [7:0] clip5 = (need5 > quarter_rows) ? quarter_rows : need5;
  wire [7:0] clip6 = (need6 > quarter_rows) ? quarter_rows : need6;
  wire [7:0] clip7 = (need7 > half_rows) ? half_rows : need7;

  reg [7:1] ready;
  reg       all_done;

  always @(posedge clk) begin
    if (reset) begin
      ready <= 7'd0;
      all_done <= 1'b0;
    end else begin
      ready[1] <= (count1 < full_rows) & (count_in >= clip1);
      ready[2] <= (count2 < half_rows) & (count1 >= need2);
      ready[3] <= (count3 < half_rows) & (count2 >= clip3);
      ready[4] <= (count4 < quarter_rows) & (count3 >= need4);
      ready[5] <= (count5 < quarter_rows) & (count4 >= clip5);
      ready[6] <= (count6 < half_rows) & (count5 >= clip6) & (count3 > count6);
      ready[7] <= (count7 < full_rows) & (count6 >= clip7) & (count1 > count7);
      all_done <= (count7 == full_rows);
    end
  end

  // ---------------------------------------------------------------------
  // JOB CHOICE
  // ---------------------------------------------------------------------

  // Deepest ready layer first. L1 is the fallback and waits for its input
  // rows, and nothing else can become ready while it waits.
  reg [2:0] choice;

  always @(*) begin
    if (ready[7]) begin
      choice = 3'd7;
    end else if (ready[6]) begin
      choice = 3'd6;
    end else if (ready[5]) begin
      choice = 3'd5;
    end else if (ready[4]) begin
      choice = 3'd4;
    end else if (ready[3]) begin
      choice = 3'd3;
    end else if (ready[2]) begin
      choice = 3'd2;
    end else if (ready[1]) begin
      choice = 3'd1;
    end else begin
      choice = 3'd0;
    end
  end

  // A job still out when the strip ends is left to finish and not counted.
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
      stale <= 1'b0;
      job_start <= 1'b0;
    end else begin
      job_start <= 1'b0;
      case (state)
        STATE_WAIT: begin
          state <= STATE_PICK;
        end
        STATE_PICK: begin
          if (strip_running && !all_done && choice != 3'd0) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          job_start <= 1'b1;
          state <= STATE_RUN;
        end
        default: begin
          if (job_done) begin
            state <= STATE_WAIT;
            stale <= 1'b0;
          end else if (strip_end) begin
            stale <= 1'b1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == STATE_PICK) begin
      pick <= choice;
    end
  end

  // ---------------------------------------------------------------------
  // ROW SLOTS
  // ---------------------------------------------------------------------

  // {group, macro, address base} of a ring slot
  function [12:0] input_row;
    input [1:0] slot;
    begin
      input_row = {2'd0, 2'd0, slot[1], slot[0], 7'd0};
    end
  endfunction

  function [12:0] l1_row;
    input [3:0] slot;
    begin
      if (slot == 4'd12) begin
        l1_row = {2'd2, 3'd3, 8'h80};
      end else begin
        l1_row = {2'd1, slot[3:1], slot[0], 7'd0};
      end
    end
  endfunction

  function [12:0] half_row;
    input [3:0] slot;
    begin
      half_row = {2'd2, 1'b0, slot[3:2], slot[1:0], 6'd0};
    end
  endfunction

  function [12:0] quarter_row;
    input       high;
    input [1:0] slot;
    begin
      quarter_row = {2'd3, 3'd0, high, slot, 5'd0};
    end
  endfunction

  // ring positions of the picked job
  wire [1:0] in_slot = rows1[1:0];
  wire [1:0] l2_slot = rows3[1:0];
  wire [2:0] l3_slot = {rows4[1:0], 1'b0};
  wire [1:0] l4_slot = rows5[1:0];
  wire [1:0] l5_slot = rows6[2:1] + {1'b0, rows6[0]};
  wire       l6_slot = rows7[1] ^ rows7[0];
  wire [2:0] l3_skip = rows6[2:0];

  reg [2:0]  next_listed;
  reg [2:0]  next_present;
  reg [12:0] next_source0;
  reg [12:0] next_source1;
  reg [12:0] next_source2;
  reg [12:0] next_skip;
  reg [12:0] next_dest;
  reg        next_first_row;

  always @(*) begin
    next_listed = 3'b111;
    next_present = 3'b111;
    next_skip = 13'd0;
    next_dest = 13'd0;
    case (pick)
      3'd1: begin
        next_present = {count1 != full_rows - 8'd1, 1'b1, rows1 != 7'd0};
        next_source0 = input_row(in_slot - 2'd1);
        next_source1 = input_row(in_slot);
        next_source2 = input_row(in_slot + 2'd1);
        next_dest = l1_row(slot1);
        next_first_row = (rows1 == 7'd0);
      end
      3'd2: begin
        next_present = {2'b11, rows2 != 6'd0};
        next_source0 = l1_row(slot2_source);
        next_source1 = l1_row(next13(slot2_source));
        next_source2 = l1_row(next13(next13(slot2_source)));
        next_dest = half_row({2'b00, rows2[1:0]});
        next_first_row = (rows2 == 6'd0);
      end
      3'd3: begin
        next_present = {count3 != half_rows - 8'd1, 1'b1, rows3 != 6'd0};
        next_source0 = half_row({2'b00, l2_slot - 2'd1});
        next_source1 = half_row({2'b00, l2_slot});
        next_source2 = half_row({2'b00, l2_slot + 2'd1});
        next_dest = half_row({1'b0, 3'd4} + {1'b0, rows3[2:0]});
        next_first_row = (rows3 == 6'd0);
      end
      3'd4: begin
        next_present = {2'b11, rows4 != 5'd0};
        next_source0 = half_row({1'b0, 3'd4} + {1'b0, l3_slot - 3'd1});
        next_source1 = half_row({1'b0, 3'd4} + {1'b0, l3_slot});
        next_source2 = half_row({1'b0, 3'd4} + {1'b0, l3_slot + 3'd1});
        next_dest = quarter_row(1'b0, rows4[1:0]);
        next_first_row = (rows4 == 5'd0);
      end
      3'd5: begin
        next_present = {count5 != quarter_rows - 8'd1, 1'b1, rows5 != 5'd0};
        next_source0 = quarter_row(1'b0, l4_slot - 2'd1);
        next_source1 = quarter_row(1'b0, l4_slot);
        next_source2 = quarter_row(1'b0, l4_slot + 2'd1);
        next_dest = quarter_row(1'b1, rows5[1:0]);
        next_first_row = (rows5 == 5'd0);
      end
      3'd6: begin
        // An odd output row takes kernel rows 0 and 2, an even one row 1.
        next_listed = rows6[0] ? 3'b101 : 3'b010;
        next_present = {2'b11, count6 != half_rows - 8'd1};
        next_source0 = quarter_row(1'b1, l5_slot);
        next_source1 = quarter_row(1'b1, l5_slot);
        next_source2 = quarter_row(1'b1, l5_slot - 2'd1);
        next_skip = half_row({1'b0, 3'd4} + {1'b0, l3_skip});
        next_dest = half_row({3'b110, rows6[0]});
        next_first_row = (rows6 == 6'd0);
      end
      default: begin
        next_listed = rows7[0] ? 3'b101 : 3'b010;
        next_present = {2'b11, count7 != full_rows - 8'd1};
        next_source0 = half_row({3'b110, l6_slot});
        next_source1 = half_row({3'b110, l6_slot});
        next_source2 = half_row({3'b110, ~l6_slot});
        next_skip = l1_row(slot7_skip);
        next_first_row = (rows7 == 7'd0);
      end
    endcase
  end

  always @(posedge clk) begin
    if (state == STATE_SETUP) begin
      job_layer <= pick;
      job_first_row <= next_first_row;
      job_rows_listed <= next_listed;
      job_rows_present <= next_present;
      job_source0 <= next_source0;
      job_source1 <= next_source1;
      job_source2 <= next_source2;
      job_skip <= next_skip;
      job_dest <= next_dest;
    end
  end

endmodule
