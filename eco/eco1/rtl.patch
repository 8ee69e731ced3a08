--- a/rtl/rtt_control.sv
+++ b/rtl/rtt_control.sv
@@ -130,6 +130,7 @@
   logic [7:0] head_thr_scale;
   logic [7:0] head_nf_start;
   logic       head_legal;
+  logic       head_reserved;
 
   assign head_tag = buffer_read_ptr ? g_entry[1].tag : g_entry[0].tag;
   assign head_channel = buffer_read_ptr ? g_entry[1].channel : g_entry[0].channel;
@@ -138,7 +139,9 @@
   assign head_last = buffer_read_ptr ? g_entry[1].last : g_entry[0].last;
   assign head_thr_scale = buffer_read_ptr ? g_entry[1].thr_scale : g_entry[0].thr_scale;
   assign head_nf_start = buffer_read_ptr ? g_entry[1].nf_start : g_entry[0].nf_start;
-  assign head_legal = (head_channel <= 7'd78) & (head_length != 2'd3);
+  // channel indices 0, 1, 23 to 25, 77 and 78 are reserved
+  assign head_reserved = (head_channel <= 7'd1) | ((head_channel >= 7'd23) & (head_channel <= 7'd25)) | (head_channel >= 7'd77);
+  assign head_legal = !head_reserved & (head_length != 2'd3);
 
   // stage handover
   logic stage1_valid;
--- a/rtl/rtt_regs.sv
+++ b/rtl/rtt_regs.sv
@@ -30,7 +30,7 @@
     CAL_RELEASE
   } cal_state_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5402;
   localparam logic [15:0] SEARCH_RESET = 16'hC030;
 
   localparam logic [13:0] WORD_ID = 14'd0;
