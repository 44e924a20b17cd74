deliberate test bug: 0x040 is not read-only, so a write to STALL_CYCLES is accepted without pslverr

--- a/build/eco/src/rtl/dqc_regfile.sv
+++ b/build/eco/src/rtl/dqc_regfile.sv
@@ -112,7 +112,7 @@
   assign sel_z = in_table & (word[3:2] == 2'b10);
   assign sel_s = in_table & (word[3:2] == 2'b11);
 
-  assign read_only = in_stall | (in_table & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_ROWS_IN)
+  assign read_only = (in_table & ((word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_ROWS_IN)
                                              | (word == WORD_QUOTIENTS_OUT)));
   assign configuration = sel_ctrl | sel_columns | sel_batches | sel_z | sel_s | in_alpha;
 
