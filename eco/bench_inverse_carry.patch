--- a/design.json
+++ b/design.json
@@ -46,6 +46,7 @@
       "+test=c128",
       "+test=stall_sweep",
       "+test=pq_starve",
+      "+test=inverse_carry",
       "+test=resets",
       "+test=apb"
     ]
--- a/tb/hornsea_dqc_tb.sv
+++ b/tb/hornsea_dqc_tb.sv
@@ -312,6 +312,40 @@
                                        point_words, partial_words, expected_q);
     endfunction
 
+    // Picks the last two points of a batch so that limb 0 of the sub-chain prefixes P_254 and P_255 takes the
+    // given values. The inverse unit multiplies these two limbs in its fourth instruction.
+    function bit steer_prefixes(input int unsigned batch, input word_t even_limb, input word_t odd_limb);
+      quartic_t negated_z;
+      quartic_t prefix [2];
+      quartic_t offset;
+      word_t target [2];
+      int unsigned first;
+      int unsigned row;
+
+      negated_z = dqc_model::ext_sub('0, z_word);
+      prefix[0] = QUARTIC_ONE;
+      prefix[1] = QUARTIC_ONE;
+      first = batch * ROWS_PER_BATCH;
+      for (int r = 0; r < ROWS_PER_BATCH - 2; r++) begin
+        prefix[r % 2] = dqc_model::ext_mul(prefix[r % 2],
+                                           dqc_model::ext_add(dqc_model::ext_from_base(point_words[first + r]), negated_z));
+      end
+
+      target[0] = even_limb;
+      target[1] = odd_limb;
+      for (int parity = 0; parity < 2; parity++) begin
+        if (prefix[parity][0] == 0) begin
+          return 1'b0;
+        end
+        offset = dqc_model::ext_mul(prefix[parity], negated_z);
+        row = first + ROWS_PER_BATCH - 2 + parity;
+        point_words[row] = dqc_model::bb_mul(dqc_model::bb_sub(target[parity], offset[0]),
+                                             dqc_model::bb_inv(prefix[parity][0]));
+        row_user[row * beats_per_row] = point_words[row];
+      end
+      return recompute();
+    endfunction
+
     function bit build(input pass_plan_t new_plan, input quartic_t previous_q []);
       bit flipped [];
       int unsigned beat;
@@ -1290,6 +1324,28 @@
     void'(expect_row_rate(1, batches - 1));
   endtask
 
+  // Limb products just below 4p, where the multiplier's quotient estimate is exact: 4 (p - 1) = 4p - 4 and
+  // 7 * 1150437669 = 4p - 1. A carry of the estimate tree that is one too high shows only on such products.
+  task automatic test_inverse_carry();
+    full_rate();
+    @(negedge clk);
+    row_overrun = 1'b1;
+    pq_overrun = 1'b1;
+    if (!stimulus.build(clean_plan(2, 2), previous_q)
+        || !stimulus.steer_prefixes(0, 32'd4, P_WORD - 1)
+        || !stimulus.steer_prefixes(1, 32'd7, 32'd1150437669)) begin
+      fail("no points give the chosen prefix limbs");
+    end
+    take_stimulus();
+    pass_count++;
+    $display("pass %0d prepared: C = %0d, %0d batches, prefix limbs 4 and p - 1, then 7 and 1150437669",
+             pass_count, plan.columns, plan.batches);
+    write_config();
+    start_pass();
+    finish_pass();
+    expect_no_stall();
+  endtask
+
   // Row 255 of every batch waits before its last beat, so its row sum is written long after its
   // forward product.
   task automatic test_c128();
@@ -1905,6 +1961,7 @@
       "c128": test_c128();
       "stall_sweep": test_stall_sweep();
       "pq_starve": test_pq_starve();
+      "inverse_carry": test_inverse_carry();
       "resets": test_resets();
       "apb": test_apb();
       default: fail($sformatf("unknown test '%s'", test_name));
