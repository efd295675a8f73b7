# ============================================================================
# quad_bench.patch  Testbench changes of the four-lane derivative
# ============================================================================
--- a/tb/mie_bench_pkg.sv
+++ b/tb/mie_bench_pkg.sv
@@ -1670,6 +1670,27 @@
           model.status_seen[WRITE][1][STATUS_OK] - done[WRITE] != RACE_LAST - RACE_FIRST + 1) begin
         bench_error("a chunk opened two cycles ahead of its next operation did not complete ok");
       end
+
+      // Expected chunk MAC behind the opening line
+      // With four lanes the read lines in flight hold every chunk-result
+      // entry, so an expected chunk MAC waits for a line hold and never
+      // issues two cycles behind its chunk's first line. The second line is
+      // offered six cycles late to leave it room.
+      done[READ] = model.status_seen[READ][1][STATUS_OK];
+      for (int offset = 0; offset <= BEHIND_LAST; offset++) begin
+        chunk = (offset & 1) != 0 ? base : same_slot(base);
+        plan_chunk(chunk, 1'b0);
+        for (int k = 0; k < 64; k++) begin
+          queue_line(READ, plan_lines[k], k == 1 ? 6 : 0);
+          queue_pad(READ, plan_lines[k].addr, plan_pads[k]);
+        end
+        wait_core(offset);
+        queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
+        wait_quiet(2000, "expected MAC behind the opening line");
+      end
+      if (model.status_seen[READ][1][STATUS_OK] - done[READ] != BEHIND_LAST + 1) begin
+        bench_error("a read chunk whose expected MAC followed its opening line did not complete ok");
+      end
     endtask
 
     task run_aligned_buffers();
