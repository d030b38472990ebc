--- a/rtl/cva_axi_regs.v
+++ b/rtl/cva_axi_regs.v
@@ -47,6 +47,7 @@
 localparam [9:0] REG_IRQ_ENABLE = 10'd4;
 localparam [9:0] REG_STRIP_CYCLES = 10'd5;
 localparam [9:0] REG_ROWS_OUT = 10'd6;
+localparam [9:0] REG_IRQ_PENDING = 10'd7;       // revisions A1 and B1
 localparam [1:0] RESP_OKAY = 2'b00;
 localparam [1:0] RESP_SLVERR = 2'b10;
 
@@ -64,7 +65,7 @@
 wire write_address_held_next = (write_address_held | write_address_take) & ~write_go;
 wire write_data_held_next = (write_data_held | write_data_take) & ~write_go;
 wire response_valid_next = write_go | (s_axi_bvalid & ~response_take);
-wire write_mapped = (write_index <= REG_ROWS_OUT);
+wire write_mapped = (write_index <= REG_IRQ_PENDING);
 
 always @(posedge axi_clk) begin
     if (axi_reset) begin
@@ -158,7 +159,7 @@
 wire read_go = read_address_held;
 wire read_address_held_next = (read_address_held | read_address_take) & ~read_go;
 wire read_valid_next = read_go | (s_axi_rvalid & ~read_data_take);
-wire read_mapped = (read_index <= REG_ROWS_OUT);
+wire read_mapped = (read_index <= REG_IRQ_PENDING);
 
 always @* begin
     case (read_index)
@@ -168,6 +169,7 @@
         REG_IRQ_ENABLE: read_value = {27'd0, irq_enable, 1'b0};
         REG_STRIP_CYCLES: read_value = strip_cycles;
         REG_ROWS_OUT: read_value = {24'd0, out_rows};
+        REG_IRQ_PENDING: read_value = {27'd0, sticky & irq_enable, 1'b0};
         default: read_value = 32'd0;
     endcase
 end
