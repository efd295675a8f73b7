# ============================================================================
# metal_bench.patch  Testbench cases of the metal revision
# ============================================================================
--- a/tb/mie_bench_pkg.sv
+++ b/tb/mie_bench_pkg.sv
@@ -142,6 +142,10 @@
     int          ready_mode [2];
     int          ready_percent = 50;
 
+    // Core edge at which a result port's ready is 1 for that edge alone,
+    // overriding its mode, or 0
+    longint      ready_pulse [2];
+
     // ========================================================================
     // Monitor state
     // ========================================================================
@@ -229,6 +233,7 @@
       end
       last_result[dir] = '{kind: kind, status: status, addr: addr, data: data, cause: core_edges + 1, serial: 0,
                            after: 0};
+      model.note_result(status, core_edges + 1);
       model.check_result(dir, kind, status, addr, data, core_edges + 1);
     endfunction
 
@@ -463,8 +468,14 @@
       drive_pads();
       drive_expected();
       vif.mac_ready = ready_value(ready_mode[WRITE], vif.mac_ready);
+      if (ready_pulse[WRITE] != 0) begin
+        vif.mac_ready = core_edges + 1 == ready_pulse[WRITE];
+      end
       -> vif.drive;
       vif.vfy_ready = ready_value(ready_mode[READ], vif.vfy_ready);
+      if (ready_pulse[READ] != 0) begin
+        vif.vfy_ready = core_edges + 1 == ready_pulse[READ];
+      end
       -> vif.drive;
     endfunction
 
@@ -616,6 +627,7 @@
       bit          error;
       bit          dropped;
       bit          predicted;
+      model.write_start = core_edges;
       apb_access(1'b1, addr, data, rdata, error, dropped);
       predicted = model.write_register(addr, data);
       if (error !== predicted) begin
@@ -2633,7 +2645,8 @@
       reg_check(REG_KEY_DATA_LO);
       reg_check(REG_KEY_DATA_HI);
 
-      // Read-only and unmapped addresses
+      // ID, STATUS and unmapped addresses. A STATUS write of all ones clears
+      // KEY_REFUSED and ends without PSLVERR.
       reg_write(REG_ID, 32'h0);
       reg_check(REG_ID);
       reg_write(REG_STATUS, 32'hFFFF_FFFF);
@@ -5720,6 +5733,793 @@
     endtask
 
     // ========================================================================
+    // Metal revision: refused-key flag
+    // ========================================================================
+
+    // STATUS read through the model, and the flag that the case itself expects
+    task expect_refused(bit value, string what);
+      logic [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status[2] !== value) begin
+        bench_error($sformatf("%s: STATUS reads %08h, KEY_REFUSED %b expected", what, status, value));
+      end
+    endtask
+
+    // STATUS read through the model, whose every bit the case expects
+    task expect_status(logic [31:0] value, string what);
+      logic [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status !== value) begin
+        bench_error($sformatf("%s: STATUS reads %08h, expected %08h", what, status, value));
+      end
+    endtask
+
+    task clear_flag();
+      reg_write(REG_STATUS, STATUS_REFUSED_BIT);
+    endtask
+
+    // One result with status key from slot 1, which stays retired: a fine
+    // line (source 0) or a coarse line (1) at either port, or an expected
+    // chunk MAC at vfy_ (2)
+    function void send_refused(int dir, int source);
+      logic [39:0] addr;
+      if (source == 0) begin
+        addr = random_fine_addr();
+      end else begin
+        addr = {coarse_chunk(dir, 700 + random_below(200)), 6'(random64())};
+      end
+      if (source == 2) begin
+        queue_expected(1'b1, 1'b1, addr, random64());
+      end else if (dir == WRITE) begin
+        job_write_line(addr, 1'b1, 1'b0, addr);
+      end else begin
+        job_read_line(addr, 1'b1, addr, source == 0, addr);
+      end
+    endfunction
+
+    task set_flag(int dir, int source, string what);
+      send_refused(dir, source);
+      wait_quiet(5000, what);
+      expect_refused(1'b1, what);
+    endtask
+
+    // Stops a result port and waits until a result with status key stands
+    // there
+    task hold_result(int dir, string what);
+      longint start;
+      ready_mode[dir] = READY_LOW;
+      start = core_edges;
+      while ((dir == WRITE ? vif.mac_valid : vif.vfy_valid) !== 1'b1) begin
+        @(posedge vif.core_clk);
+        check_overdue(start, 2000, what);
+      end
+      wait_core(2);
+      if ((dir == WRITE ? vif.mac_status : vif.vfy_status) !== STATUS_KEY) begin
+        bench_error($sformatf("%s: the result held at %s_ has status %0d, not key", what, dir == WRITE ? "mac" : "vfy",
+                              dir == WRITE ? vif.mac_status : vif.vfy_status));
+      end
+    endtask
+
+    // Lets the result held at a port go at one core edge
+    longint      taken_before [2];
+
+    function void release_at(int dir, longint edge_number);
+      ready_pulse[dir]  = edge_number;
+      taken_before[dir] = results_taken[dir];
+    endfunction
+
+    // Waits for the transfer of the result released at one edge, and
+    // returns its status
+    task wait_released(int dir, string what, output logic [2:0] status);
+      while (core_edges < ready_pulse[dir]) begin
+        @(posedge vif.core_clk);
+      end
+      wait_core(1);
+      if (results_taken[dir] != taken_before[dir] + 1 || last_result[dir].cause != ready_pulse[dir]) begin
+        bench_error($sformatf("%s: no %s_ transfer at core edge %0d alone", what, dir == WRITE ? "mac" : "vfy",
+                              ready_pulse[dir]));
+      end
+      status           = last_result[dir].status;
+      ready_pulse[dir] = 0;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Accesses aligned to the core clock
+    // ------------------------------------------------------------------------
+
+    // Phases from a mgmt_clk edge to the next core_clk edge at which a STATUS
+    // access is set up. Each lies midway in one of the widest gaps between
+    // the points at which this or one of the next ten mgmt_clk edges meets a
+    // core_clk edge, so that every access set up within 15 ps of the phase
+    // crosses into the core on the same core edges.
+    int          probe_phases [$];
+
+    function void choose_phases();
+      int meets [$];
+      int widest;
+      int best;
+      int middle;
+      bit taken;
+      for (int k = 0; k <= 10; k++) begin
+        meets.push_back(int'((longint'(MGMT_PERIOD_PS) * k) % core_period_ps));
+      end
+      meets.sort();
+      meets.push_back(meets[0] + core_period_ps);
+      probe_phases.delete();
+      repeat (3) begin
+        widest = 0;
+        best   = 0;
+        for (int i = 0; i + 1 < meets.size(); i++) begin
+          middle = (meets[i] + meets[i + 1]) / 2 % core_period_ps;
+          taken  = 1'b0;
+          foreach (probe_phases[j]) begin
+            if (probe_phases[j] == middle) begin
+              taken = 1'b1;
+            end
+          end
+          if (!taken && meets[i + 1] - meets[i] > widest) begin
+            widest = meets[i + 1] - meets[i];
+            best   = middle;
+          end
+        end
+        probe_phases.push_back(best);
+      end
+    endfunction
+
+    // Waits, with the APB master idle for six cycles, for a mgmt_clk edge
+    // whose next core_clk edge follows it by the phase. An access started
+    // then is set up at the next mgmt_clk edge. Returns the number of that
+    // next core_clk edge.
+    task align_phase(int phase, output longint aligned_edge);
+      realtime now;
+      longint  now_ps;
+      longint low_ps;
+      longint next;
+      longint offset;
+      int     idle;
+      idle   = 0;
+      low_ps = core_period_ps - core_period_ps / 2;
+      forever begin
+        @(posedge vif.mgmt_clk);
+        idle   = (apb_state == APB_IDLE && !apb_request) ? idle + 1 : 0;
+        now    = $realtime;
+        now_ps = longint'(now * 1000.0);
+        next   = (now_ps - low_ps) / core_period_ps + 1;
+        offset = low_ps + next * core_period_ps - now_ps - phase;
+        if (idle >= 6 && offset >= -15 && offset <= 15) begin
+          aligned_edge = next + 1;
+          if (core_edges != next) begin
+            bench_error($sformatf("bench: %0d core edges counted, %0d by the time", core_edges, next));
+          end
+          return;
+        end
+      end
+    endtask
+
+    // An aligned STATUS read, with a key result held at a port and released
+    // at the aligned edge plus the offset. Returns the flag as read.
+    task probe_read(int dir, int phase, int offset, output bit value);
+      logic [31:0] status;
+      logic [31:0] want;
+      logic [31:0] known;
+      logic [2:0]  released;
+      bit          error;
+      bit          dropped;
+      longint      aligned_edge;
+      ready_mode[dir] = READY_HIGH;
+      wait_quiet(5000, "port before a probe read");
+      clear_flag();
+      send_refused(dir, random_below(dir == READ ? 3 : 2));
+      hold_result(dir, "key result before a probe read");
+      expect_refused(1'b0, "key result held before a probe read");
+      align_phase(phase, aligned_edge);
+      release_at(dir, aligned_edge + offset);
+      model.access_start = core_edges;
+      apb_access(1'b0, REG_STATUS, '0, status, error, dropped);
+      void'(model.read_register(REG_STATUS, want, known));
+      if (error || ((status ^ want) & known) !== '0) begin
+        bench_error($sformatf("probe read: STATUS %08h PSLVERR %b, expected %08h", status, error, want));
+      end
+      wait_released(dir, "probe read", released);
+      ready_mode[dir] = READY_HIGH;
+      value = status[2];
+    endtask
+
+    // The first offset whose key result an aligned read no longer sees,
+    // which is the read's core edge counted from the aligned edge. That edge
+    // itself is driven before the mgmt_clk edge, so offsets start at 1.
+    task find_read_edge(int dir, int phase, output int offset);
+      bit value;
+      int seen;
+      int unseen;
+      int middle;
+      seen   = 1;
+      unseen = 64;
+      probe_read(dir, phase, seen, value);
+      if (!value) begin
+        bench_error($sformatf("phase %0d ps: a read does not see a key result of the edge after its setup", phase));
+      end
+      probe_read(dir, phase, unseen, value);
+      if (value) begin
+        bench_error($sformatf("phase %0d ps: a read sees a key result %0d edges after its setup", phase, unseen));
+      end
+      while (unseen - seen > 1) begin
+        middle = (seen + unseen) / 2;
+        probe_read(dir, phase, middle, value);
+        if (value) begin
+          seen = middle;
+        end else begin
+          unseen = middle;
+        end
+      end
+      offset = unseen;
+    endtask
+
+    // An aligned STATUS write with bit 2 = 1, with the flag set before it,
+    // and key results held at the ports in the mask and released at the
+    // aligned edge plus the offset. The write lands at the aligned edge plus
+    // write_offset, the edge at which a read set up at the same phase is
+    // taken, since both cross the bridge alike.
+    task probe_clear(bit [1:0] ports, int phase, int write_offset, int offset);
+      logic [31:0] rdata;
+      logic [31:0] data;
+      logic [2:0]  released;
+      bit          error;
+      bit          dropped;
+      longint      aligned_edge;
+      set_flag(WRITE, 0, "flag before a probe write");
+      for (int dir = 0; dir < 2; dir++) begin
+        if (ports[dir]) begin
+          send_refused(dir, random_below(dir == READ ? 3 : 2));
+          hold_result(dir, "key result before a probe write");
+        end
+      end
+      align_phase(phase, aligned_edge);
+      for (int dir = 0; dir < 2; dir++) begin
+        if (ports[dir]) begin
+          release_at(dir, aligned_edge + offset);
+        end
+      end
+      data = 32'(random64()) | STATUS_REFUSED_BIT;
+      apb_access(1'b1, REG_STATUS, data, rdata, error, dropped);
+      if (error) begin
+        bench_error($sformatf("STATUS write %08h ended with PSLVERR", data));
+      end
+      for (int dir = 0; dir < 2; dir++) begin
+        if (ports[dir]) begin
+          wait_released(dir, "probe write", released);
+        end
+      end
+      model.clear_key_refused(aligned_edge + write_offset, aligned_edge + write_offset);
+      expect_refused(offset >= write_offset,
+                     $sformatf("clear at edge %0d and key result of %s at edge %0d", write_offset,
+                               ports == 2'b11 ? "both ports" : ports[WRITE] ? "mac_" : "vfy_", offset));
+      ready_mode[WRITE] = READY_HIGH;
+      ready_mode[READ]  = READY_HIGH;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Results of other statuses
+    // ------------------------------------------------------------------------
+
+    // Every status but key at both ports, on chunks of the round's own
+    task send_other_statuses(int round);
+      logic [33:0] chunk;
+      logic [39:0] addr;
+      int          base;
+      base = 300 + 8 * round;
+
+      // ok and mismatch
+      job_write_fine(random_fine_addr(), 1'b0, 0);
+      job_write_fine(random_fine_addr(), 1'b1, 0);
+      job_read_fine(random_fine_addr(), 1'b0, 0);
+      job_read_fine(random_fine_addr(), 1'b1, 0);
+      job_write_chunk(coarse_chunk(WRITE, base), 1'b1, 0);
+      plan_chunk(coarse_chunk(READ, base), 1'b1);
+      queue_plan(READ, 0, 64);
+      queue_expected(1'b1, key_slot, {coarse_chunk(READ, base), 6'd0}, plan_mac ^ 64'h1);
+      wait_quiet(5000, "ok and mismatch");
+
+      // conflict, then duplicate with the write context closed incomplete
+      chunk = coarse_chunk(WRITE, base + 1);
+      plan_chunk(chunk, 1'b0);
+      queue_plan(WRITE, 0, 4);
+      queue_plan(READ, 0, 4);
+      wait_contexts("contexts before a conflict");
+      plan_chunk(same_slot(chunk), 1'b0);
+      queue_plan(WRITE, 0, 1);
+      queue_plan(READ, 0, 1);
+      queue_expected(1'b1, key_slot, {same_slot(chunk), 6'd0}, random64());
+      wait_contexts("conflict");
+      plan_chunk(chunk, 1'b0);
+      queue_plan(WRITE, 1, 1);
+      queue_plan(READ, 1, 1);
+      queue_expected(1'b1, key_slot, {chunk, 6'd0}, random64());
+      queue_expected(1'b1, key_slot, {chunk, 6'd0}, random64());
+      wait_contexts("duplicate");
+
+      // malformed lines, pad and expected line MAC of another address
+      job_malformed(WRITE, random_fine_addr(), 1, 1'b0);
+      job_write_fine(random_fine_addr(), 1'b0, 0);
+      job_malformed(READ, random_fine_addr(), 3, 1'b1);
+      job_read_fine(random_fine_addr(), 1'b0, 0);
+      addr = random_fine_addr();
+      job_write_line(addr, key_slot, 1'b0, addr ^ 40'h40);
+      addr = random_fine_addr();
+      job_read_line(addr, key_slot, addr ^ 40'h1, 1'b1, addr);
+      addr = random_fine_addr();
+      job_read_line(addr, key_slot, addr, 1'b1, addr ^ 40'h2);
+      job_read_fine(random_fine_addr(), 1'b0, 0);
+      wait_quiet(5000, "malformed, pad and expected");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: the flag's sources and STATUS writes
+    // ------------------------------------------------------------------------
+
+    task run_key_refused();
+      logic [31:0] value;
+      logic [31:0] keeps [4];
+      logic [31:0] clears [4];
+      int          sources [5];
+      int          ports [5];
+      int          kind;
+      int          count;
+      int          seen_before [2][2][8];
+      bit          error;
+      bit          dropped;
+      power_on();
+
+      // Identity and reset value
+      reg_read(REG_ID, value);
+      if (value !== 32'h4D49_4503) begin
+        bench_error($sformatf("ID reads %08h, not 4D494503", value));
+      end
+      expect_status(32'h0000_0002, "reset value");
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      expect_status(32'h0000_0002, "reset value after a STATUS write of all ones");
+      bring_up();
+      expect_status(32'h0000_0003, "enabled and idle");
+
+      // Writes with the flag clear change nothing and end without PSLVERR
+      keeps  = '{32'h0000_0000, 32'hFFFF_FFFB, 32'h0000_0003, 32'h0000_0001};
+      clears = '{32'h0000_0004, 32'hFFFF_FFFF, 32'h0000_0007, 32'h8000_0006};
+      for (int i = 0; i < 4; i++) begin
+        reg_write(REG_STATUS, keeps[i]);
+        expect_status(32'h0000_0003, $sformatf("STATUS write %08h with the flag clear", keeps[i]));
+        reg_write(REG_STATUS, clears[i]);
+        expect_status(32'h0000_0003, $sformatf("STATUS write %08h with the flag clear", clears[i]));
+      end
+
+      // Every kind of key result at each port sets it, a write with bit 2 = 0
+      // leaves it, and a write with bit 2 = 1 clears it
+      ports   = '{WRITE, WRITE, READ, READ, READ};
+      sources = '{0, 1, 0, 1, 2};
+      for (int round = 0; round < 2; round++) begin
+        for (int i = 0; i < 5; i++) begin
+          kind  = sources[i] == 2;
+          count = model.status_seen[ports[i]][kind][STATUS_KEY];
+          send_refused(ports[i], sources[i]);
+          wait_quiet(5000, "key result");
+          if (model.status_seen[ports[i]][kind][STATUS_KEY] != count + 1) begin
+            bench_error($sformatf("bench: no %s key result from source %0d", ports[i] == WRITE ? "mac_" : "vfy_",
+                                  sources[i]));
+          end
+          expect_status(32'h0000_0007, $sformatf("%s %s result key", ports[i] == WRITE ? "mac_" : "vfy_",
+                                                 kind ? "chunk" : "line"));
+          reg_write(REG_STATUS, keeps[(i + round) % 4]);
+          expect_status(32'h0000_0007, $sformatf("STATUS write %08h with the flag set", keeps[(i + round) % 4]));
+          reg_write(REG_STATUS, clears[(i + round) % 4]);
+          expect_status(32'h0000_0003, $sformatf("STATUS write %08h with the flag set", clears[(i + round) % 4]));
+        end
+      end
+
+      // Writes of other registers with bit 2 = 1 leave it set, and so do
+      // refused writes to the STATUS word at an offset that is not a
+      // multiple of 4
+      set_flag(READ, 0, "flag before writes of other registers");
+      reg_write(REG_ID, 32'hFFFF_FFFF);
+      reg_write(REG_CTRL, 32'h0000_0005);
+      reg_write(REG_MAP_DEFAULT, 32'h0000_0005);
+      reg_write(REG_KEY_INDEX, 32'h0000_0004);
+      reg_write(REG_SWEEP_AGE, 32'h0000_0004);
+      reg_write(REG_SWEEP_AGE, 32'h0000_0000);
+      reg_write(12'h00C, 32'hFFFF_FFFF);
+      for (int offset = 1; offset < 4; offset++) begin
+        apb_access(1'b1, REG_STATUS | 12'(offset), 32'hFFFF_FFFF, value, error, dropped);
+        if (!error) begin
+          bench_error($sformatf("STATUS write at %03h ended without PSLVERR", REG_STATUS | 12'(offset)));
+        end
+      end
+      reg_check(REG_ID);
+      reg_check(REG_CTRL);
+      reg_check(REG_MAP_DEFAULT);
+      expect_status(32'h0000_0007, "writes of other registers with bit 2 = 1");
+      clear_flag();
+      expect_status(32'h0000_0003, "cleared after writes of other registers");
+
+      // Results of every other status leave it clear, and leave it set
+      seen_before = model.status_seen;
+      send_other_statuses(0);
+      expect_refused(1'b0, "results of other statuses with the flag clear");
+      set_flag(READ, 2, "key result before results of other statuses");
+      send_other_statuses(1);
+      expect_refused(1'b1, "results of other statuses with the flag set");
+      clear_flag();
+      expect_refused(1'b0, "cleared after results of other statuses");
+      for (int status = 0; status < 8; status++) begin
+        if (status == STATUS_KEY) begin
+          continue;
+        end
+        if (model.status_seen[READ][0][status] + model.status_seen[READ][1][status] ==
+            seen_before[READ][0][status] + seen_before[READ][1][status]) begin
+          bench_error($sformatf("bench: no vfy_ result %s among other statuses", status_name(3'(status))));
+        end
+        if (status != STATUS_MISMATCH && status != STATUS_EXPECTED &&
+            model.status_seen[WRITE][0][status] + model.status_seen[WRITE][1][status] ==
+            seen_before[WRITE][0][status] + seen_before[WRITE][1][status]) begin
+          bench_error($sformatf("bench: no mac_ result %s among other statuses", status_name(3'(status))));
+        end
+      end
+
+      // ENABLED follows CTRL alone
+      set_flag(WRITE, 1, "key result before a disable");
+      set_enable(1'b0);
+      reg_write(REG_STATUS, 32'hFFFF_FFFB);
+      expect_status(32'h0000_0006, "disabled, STATUS write with bit 2 = 0");
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      expect_status(32'h0000_0002, "disabled, STATUS write of all ones");
+      set_enable(1'b1);
+      expect_status(32'h0000_0003, "enabled again");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: results held at their port
+    // ------------------------------------------------------------------------
+
+    // Releases the result waiting at a stopped port, a few edges from now
+    task release_one(int dir, output logic [2:0] status);
+      release_at(dir, core_edges + 3);
+      wait_released(dir, "result released alone", status);
+    endtask
+
+    // Key results among others, random ready at both ports, and STATUS reads
+    // and writes, each judged by the model where the bursts leave the flag
+    // decided
+    task random_flag_traffic(int bursts, int accesses);
+      int decided [2];
+      int unsure;
+      int dir;
+      decided = model.key_refused_reads;
+      unsure  = model.key_refused_unsure;
+      ready_mode[WRITE] = READY_RANDOM;
+      ready_mode[READ]  = READY_RANDOM;
+      fork
+        begin
+          for (int i = 0; i < bursts; i++) begin
+            for (int line = random_below(6); line >= 0; line--) begin
+              dir = random64() & 1;
+              if (random_chance(12)) begin
+                send_refused(dir, random_below(dir == READ ? 3 : 2));
+              end else if (dir == WRITE) begin
+                job_write_fine(random_fine_addr(), random_chance(20), random_below(3));
+              end else begin
+                job_read_fine(random_fine_addr(), random_chance(20), random_below(3));
+              end
+            end
+            wait_core(40 + random_below(250));
+          end
+        end
+        begin
+          for (int i = 0; i < accesses; i++) begin
+            repeat (random_below(8)) begin
+              @(posedge vif.mgmt_clk);
+            end
+            if (random_chance(30)) begin
+              reg_write(REG_STATUS, 32'(random64()));
+            end else begin
+              reg_check(REG_STATUS);
+            end
+          end
+        end
+      join
+      ready_mode[WRITE] = READY_HIGH;
+      ready_mode[READ]  = READY_HIGH;
+      wait_quiet(20000, "random key results");
+      decided[0] = model.key_refused_reads[0] - decided[0];
+      decided[1] = model.key_refused_reads[1] - decided[1];
+      unsure     = model.key_refused_unsure - unsure;
+      $display("m2_held_results: STATUS reads with KEY_REFUSED decided 0: %0d, decided 1: %0d, open: %0d", decided[0],
+               decided[1], unsure);
+      if (decided[0] < 5 || decided[1] < 5) begin
+        bench_error("bench: too few STATUS reads decided by the model during random traffic");
+      end
+    endtask
+
+    task run_held_results();
+      logic [2:0] status;
+      int         position;
+      bring_up();
+      for (int dir = 0; dir < 2; dir++) begin
+        // Held with the flag clear, and a clear during the wait
+        send_refused(dir, dir == READ ? 2 : 0);
+        hold_result(dir, "held key result");
+        wait_core(200);
+        expect_refused(1'b0, "key result held at its port");
+        clear_flag();
+        expect_refused(1'b0, "key result held, clear during the wait");
+        ready_mode[dir] = READY_HIGH;
+        wait_quiet(5000, "held key result released");
+        expect_refused(1'b1, "held key result transferred");
+
+        // Held with the flag set: a clear during the wait holds until the
+        // transfer
+        send_refused(dir, 1);
+        hold_result(dir, "second held key result");
+        expect_refused(1'b1, "flag set while a key result is held");
+        clear_flag();
+        expect_refused(1'b0, "cleared while a key result is held");
+        wait_core(100);
+        expect_refused(1'b0, "cleared while a key result is held, later");
+        ready_mode[dir] = READY_HIGH;
+        wait_quiet(5000, "second held key result released");
+        expect_refused(1'b1, "second held key result transferred");
+        clear_flag();
+
+        // A key result among others at a stopped port, released one by one
+        ready_mode[dir] = READY_LOW;
+        position = 1 + random_below(3);
+        for (int i = 0; i < 5; i++) begin
+          if (i == position) begin
+            send_refused(dir, 0);
+          end else if (dir == WRITE) begin
+            job_write_fine(random_fine_addr(), 1'b0, 0);
+          end else begin
+            job_read_fine(random_fine_addr(), random_chance(50), 0);
+          end
+        end
+        wait_core(150);
+        for (int i = 0; i < 5; i++) begin
+          release_one(dir, status);
+          if ((status == STATUS_KEY) != (i == position)) begin
+            bench_error($sformatf("bench: result %0d of a stopped port has status %0d", i, status));
+          end
+          expect_refused(i >= position, $sformatf("result %0d of 5 at a stopped port, key at %0d", i, position));
+        end
+        ready_mode[dir] = READY_HIGH;
+        wait_quiet(5000, "results released one by one");
+        clear_flag();
+      end
+
+      // Key results at random ready with STATUS reads and writes
+      random_flag_traffic(40, 80);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: a clear and a key result on one edge
+    // ------------------------------------------------------------------------
+
+    task run_clear_edge();
+      int         read_edge;
+      bit         value;
+      logic [2:0] status;
+      bring_up();
+      choose_phases();
+      foreach (probe_phases[p]) begin
+        find_read_edge(READ, probe_phases[p], read_edge);
+        $display("m3_clear_edge: phase %0d ps, STATUS read taken %0d core edges after the aligned edge",
+                 probe_phases[p], read_edge);
+
+        // A mac_ key result counts on the same edge as a vfy_ one
+        probe_read(WRITE, probe_phases[p], read_edge - 1, value);
+        if (!value) begin
+          bench_error("a mac_ key result of the edge before the read is not seen");
+        end
+        probe_read(WRITE, probe_phases[p], read_edge, value);
+        if (value) begin
+          bench_error("a mac_ key result of the read's own edge is seen");
+        end
+
+        // Key results before, on and after the clearing write's edge
+        for (int offset = -2; offset <= 2; offset++) begin
+          probe_clear(offset % 2 == 0 ? 2'b10 : 2'b01, probe_phases[p], read_edge, read_edge + offset);
+        end
+        probe_clear(2'b11, probe_phases[p], read_edge, read_edge);
+        probe_clear(2'b11, probe_phases[p], read_edge, read_edge - 1);
+      end
+
+      // Key results of both ports on one edge set the flag once
+      clear_flag();
+      for (int dir = 0; dir < 2; dir++) begin
+        send_refused(dir, dir == READ ? 2 : 0);
+        hold_result(dir, "key results for one edge");
+      end
+      release_at(WRITE, core_edges + 4);
+      release_at(READ, core_edges + 4);
+      wait_released(WRITE, "both ports on one edge", status);
+      wait_released(READ, "both ports on one edge", status);
+      expect_refused(1'b1, "key results of both ports on one edge");
+      clear_flag();
+      expect_refused(1'b0, "one clear after key results of both ports on one edge");
+      ready_mode[WRITE] = READY_HIGH;
+      ready_mode[READ]  = READY_HIGH;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run: resets
+    // ------------------------------------------------------------------------
+
+    // Releases the resets with a STATUS access set up in the first mgmt_clk
+    // cycle after them, and returns its response
+    task access_at_release(bit core, bit mgmt, bit write, logic [31:0] data, output logic [31:0] value,
+                           output bit error);
+      model.access_start = core_edges;
+      model.write_start  = core_edges;
+      apb_issue(write, REG_STATUS, data);
+      release_resets(core, mgmt);
+      while (apb_request) begin
+        @(posedge vif.mgmt_clk);
+      end
+      value = apb_response_data;
+      error = apb_response_error;
+      if (core) begin
+        while (!core_reset_flushed) begin
+          @(posedge vif.core_clk);
+        end
+      end
+    endtask
+
+    task first_access(bit core, bit mgmt, bit write, logic [31:0] data, output logic [31:0] value,
+                      output bit error);
+      assert_resets(core, mgmt);
+      #(RESET_MIN_NS);
+      access_at_release(core, mgmt, write, data, value, error);
+    endtask
+
+    // A first STATUS read after a reset. After a core reset it may end with
+    // PSLVERR and no data; one that completes shows the flag as expected.
+    task check_first_read(logic [31:0] value, bit error, bit may_refuse, bit flag, string what);
+      logic [31:0] want;
+      logic [31:0] known;
+      void'(model.read_register(REG_STATUS, want, known));
+      if (error) begin
+        if (!may_refuse || value !== '0) begin
+          bench_error($sformatf("%s: first STATUS read %08h ended with PSLVERR", what, value));
+        end
+      end else if (((value ^ want) & known) !== '0 || value[2] !== flag) begin
+        bench_error($sformatf("%s: first STATUS read %08h, expected %08h", what, value, want));
+      end
+    endtask
+
+    // The reset value, then bring-up as software repeats it
+    task after_core_reset(string what);
+      wait_core_reset_settled();
+      expect_status(32'h0000_0002, what);
+      restore_after_core_reset();
+      set_enable(1'b1);
+      clear_reservations();
+    endtask
+
+    task run_key_resets();
+      logic [31:0] value;
+      logic [31:0] rdata;
+      logic [2:0]  status;
+      bit          error;
+      bit          dropped;
+      int          landed;
+      int          refused;
+      real         offset;
+      bring_up();
+
+      // Core reset alone, with the flag set, and a read in its first cycle
+      refused = 0;
+      set_flag(WRITE, 0, "flag before a core reset");
+      first_access(1'b1, 1'b0, 1'b0, '0, value, error);
+      refused += error;
+      check_first_read(value, error, 1'b1, 1'b0, "core reset alone");
+      after_core_reset("core reset alone");
+      set_flag(READ, 2, "first key result after a core reset");
+
+      // A key result let go as the core reset asserts
+      send_refused(READ, 1);
+      hold_result(READ, "key result at a core reset");
+      ready_mode[READ] = READY_HIGH;
+      first_access(1'b1, 1'b0, 1'b0, '0, value, error);
+      refused += error;
+      check_first_read(value, error, 1'b1, 1'b0, "key result at a core reset");
+      after_core_reset("key result at a core reset");
+
+      // Core reset in the middle of a clearing write, and a clearing write in
+      // its first cycle
+      set_flag(WRITE, 1, "flag before a core reset during a write");
+      fork
+        apb_access(1'b1, REG_STATUS, 32'h0000_0004, rdata, error, dropped);
+        begin
+          while (apb_state != APB_ACCESS) begin
+            #0.1;
+          end
+          #(random_below(5000) / 1000.0);
+          assert_resets(1'b1, 1'b0);
+          #(RESET_MIN_NS);
+        end
+      join
+      access_at_release(1'b1, 1'b0, 1'b1, 32'h0000_0004, value, error);
+      refused += error;
+      after_core_reset("core reset during a STATUS write");
+
+      // Both resets, with the flag set
+      set_flag(READ, 0, "flag before both resets");
+      first_access(1'b1, 1'b1, 1'b0, '0, value, error);
+      refused += error;
+      check_first_read(value, error, 1'b1, 1'b0, "both resets");
+      after_core_reset("both resets");
+      $display("m4_key_resets: %0d of 4 first accesses after a core reset ended with PSLVERR", refused);
+
+      // Management reset alone keeps the flag, set or clear
+      set_flag(WRITE, 0, "flag before a management reset");
+      first_access(1'b0, 1'b1, 1'b0, '0, value, error);
+      check_first_read(value, error, 1'b0, 1'b1, "management reset with the flag set");
+      clear_flag();
+      first_access(1'b0, 1'b1, 1'b0, '0, value, error);
+      check_first_read(value, error, 1'b0, 1'b0, "management reset with the flag clear");
+
+      // A key result transferred during a management reset sets the flag
+      send_refused(READ, 2);
+      hold_result(READ, "key result during a management reset");
+      assert_resets(1'b0, 1'b1);
+      wait_core(5);
+      ready_mode[READ] = READY_HIGH;
+      #(RESET_MIN_NS);
+      access_at_release(1'b0, 1'b1, 1'b0, '0, value, error);
+      check_first_read(value, error, 1'b0, 1'b1, "key result during a management reset");
+
+      // A clearing write in the first cycle after a management reset
+      first_access(1'b0, 1'b1, 1'b1, 32'hFFFF_FFFF, value, error);
+      if (error) begin
+        bench_error("STATUS write in the first cycle after a management reset ended with PSLVERR");
+      end
+      void'(model.write_register(REG_STATUS, 32'hFFFF_FFFF));
+      expect_refused(1'b0, "cleared in the first cycle after a management reset");
+
+      // A clearing write that a management reset interrupts may or may not
+      // land, and software repeats it
+      landed = 0;
+      for (int step = 0; step < 12; step++) begin
+        set_flag(step % 2 == 0 ? WRITE : READ, 0, "flag before an interrupted write");
+        offset = step * 3.7;
+        model.write_start = core_edges;
+        fork
+          apb_access(1'b1, REG_STATUS, 32'h0000_0004, rdata, error, dropped);
+          begin
+            while (apb_state != APB_SETUP) begin
+              #0.1;
+            end
+            #(offset);
+            pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+          end
+        join
+        if (!dropped && error) begin
+          bench_error("STATUS write before a management reset ended with PSLVERR");
+        end
+        model.access_start = core_edges;
+        apb_access(1'b0, REG_STATUS, '0, value, error, dropped);
+        if (error) begin
+          bench_error("STATUS read after a management reset ended with PSLVERR");
+        end
+        if (value[2] == 1'b0) begin
+          model.clear_key_refused(model.write_start, model.access_start);
+          landed++;
+        end
+        clear_flag();
+        expect_refused(1'b0, "clearing write repeated after a management reset");
+      end
+      $display("m4_key_resets: %0d of 12 clearing writes interrupted by a management reset landed", landed);
+      if (landed == 0 || landed == 12) begin
+        bench_error("bench: the management resets did not fall on both sides of the clear");
+      end
+    endtask
+
+    // ========================================================================
     // Clocks
     // ========================================================================
 
@@ -5842,6 +6642,10 @@
         "f4_rotation":         run_rotation();
         "f5_drain_chunk_mac":  run_drain_chunk_mac();
         "f11_key_commands":    run_key_commands();
+        "m1_key_refused":      run_key_refused();
+        "m2_held_results":     run_held_results();
+        "m3_clear_edge":       run_clear_edge();
+        "m4_key_resets":       run_key_resets();
         default:               bench_error({"unknown test ", test_name});
       endcase
     endtask
@@ -5859,6 +6663,8 @@
       pad_fixed_preference = 1'b0;
       generate_stop        = 1'b0;
       key_mix              = 1'b0;
+      ready_pulse[WRITE]   = 0;
+      ready_pulse[READ]    = 0;
       wait_quiet(20000, "end of the previous case");
       clear_reservations();
       model.sweep_on      = 1'b0;
--- a/tb/mie_model_pkg.sv
+++ b/tb/mie_model_pkg.sv
@@ -34,8 +34,9 @@
   localparam logic [11:0] REG_SWEEP_INTERVAL = 12'h030;
   localparam logic [11:0] REG_SWEEP_AGE      = 12'h034;
 
-  localparam logic [31:0] ID_FINAL           = 32'h4D49_4502;
+  localparam logic [31:0] ID_METAL           = 32'h4D49_4503;
   localparam logic [31:0] STATUS_IDLE_BIT    = 32'h0000_0002;
+  localparam logic [31:0] STATUS_REFUSED_BIT = 32'h0000_0004;
 
   localparam logic [1:0]  KEY_RETIRED        = 2'd0;
   localparam logic [1:0]  KEY_ACTIVE         = 2'd1;
@@ -286,6 +287,16 @@
     longint      retired_at [2];
     int          assembling [2];
 
+    // KEY_REFUSED: edges of the key results transferred since the last clear
+    // that has surely landed, the edges between which that clear landed, and
+    // the edge at which the last APB write began
+    longint      key_refused_edges [$];
+    longint      clear_first;
+    longint      clear_last;
+    longint      write_start = 0;
+    int          key_refused_reads [2];
+    int          key_refused_unsure;
+
     // Checking options
     bit          check_latency;
     bit          sweep_on;
@@ -327,6 +338,9 @@
       key_low        = '0;
       sweep_interval = '0;
       sweep_age      = '0;
+      key_refused_edges.delete();
+      clear_first    = now;
+      clear_last     = now;
       for (int slot = 0; slot < 2; slot++) begin
         for (int i = 0; i < 8; i++) begin
           word_power[slot][i] = '0;
@@ -446,6 +460,45 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Refused-key flag
+    // ------------------------------------------------------------------------
+
+    function void note_result(logic [2:0] status, longint edge_now);
+      if (status === STATUS_KEY) begin
+        key_refused_edges.push_back(edge_now);
+      end
+    endfunction
+
+    // A clear that landed at an edge from first to last. A key result of
+    // that edge or later keeps the bit set.
+    function void clear_key_refused(longint first, longint last);
+      while (key_refused_edges.size() != 0 && key_refused_edges[0] < first) begin
+        void'(key_refused_edges.pop_front());
+      end
+      clear_first = first;
+      clear_last  = last;
+    endfunction
+
+    // The bit as held at a read edge from first to last, which sees the key
+    // results of earlier edges only
+    function void key_refused_at(longint first, longint last, output bit value, output bit known);
+      bit surely;
+      bit maybe;
+      surely = 1'b0;
+      maybe  = 1'b0;
+      foreach (key_refused_edges[i]) begin
+        if (key_refused_edges[i] >= clear_last && key_refused_edges[i] < first) begin
+          surely = 1'b1;
+        end
+        if (key_refused_edges[i] >= clear_first && key_refused_edges[i] < last) begin
+          maybe = 1'b1;
+        end
+      end
+      value = surely;
+      known = surely || !maybe;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Expected results
     // ------------------------------------------------------------------------
 
@@ -898,7 +951,13 @@
     function bit write_register(logic [11:0] addr, logic [31:0] data);
       logic [33:0] chunk;
       case ({addr[11:2], 2'b00})
-        REG_ID, REG_STATUS: begin
+        REG_ID: begin
+          return 1'b0;
+        end
+        REG_STATUS: begin
+          if (data[2]) begin
+            clear_key_refused(write_start, now);
+          end
           return 1'b0;
         end
         REG_CTRL: begin
@@ -994,14 +1053,22 @@
 
     // Returns the expected PSLVERR, the read data and the bits that are known
     function bit read_register(logic [11:0] addr, output logic [31:0] data, output logic [31:0] known);
+      bit flag;
+      bit flag_known;
       data  = '0;
       known = '1;
       case ({addr[11:2], 2'b00})
-        REG_ID:             data = ID_FINAL;
+        REG_ID:             data = ID_METAL;
         REG_CTRL:           data = {31'b0, enable};
         REG_STATUS: begin
-          data  = {30'b0, 1'b0, enable};
-          known = 32'hFFFF_FFFD;
+          key_refused_at(access_start, now, flag, flag_known);
+          data  = {29'b0, flag, 1'b0, enable};
+          known = flag_known ? 32'hFFFF_FFFD : 32'hFFFF_FFF9;
+          if (flag_known) begin
+            key_refused_reads[flag]++;
+          end else begin
+            key_refused_unsure++;
+          end
         end
         REG_MAP_BASE:       data = {12'b0, map_base};
         REG_MAP_DEFAULT:    data = {30'b0, map_default};
