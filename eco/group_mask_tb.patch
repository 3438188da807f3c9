--- a/tb/pixel_periphery_tb.sv
+++ b/tb/pixel_periphery_tb.sv
@@ -24,7 +24,14 @@
   localparam logic [11:0] SKIPPED_ADDRESS    = 12'h004;
   localparam logic [11:0] LINK_WORDS_ADDRESS = 12'h008;
   localparam logic [11:0] CONFIG_ADDRESS     = 12'h00C;
-  localparam logic [31:0] CONFIG_VALUE       = 32'(TIMEWALK_DEPTH) | (32'(MERGE_SPAN) << 8);
+  localparam logic [11:0] GROUP_MASK_ADDRESS = 12'h010;
+  localparam int          REVISION           = 1;
+  localparam logic [31:0] CONFIG_VALUE       = 32'(TIMEWALK_DEPTH) | (32'(MERGE_SPAN) << 8) | (32'(REVISION) << 16);
+
+  // group mask timing in core cycles
+  localparam int HIT_PRESENT_CYCLES = 7;
+  localparam int MASK_WRITE_SLACK   = 8;
+  localparam int MASK_CLEAR_CYCLES  = 4;
 
   // ==========================================================================
   // Clocks and ports
@@ -217,10 +224,29 @@
     int cycle;
   } optional_t;
 
+  // A hit presented around a mask change, kept only on one side of it
+  typedef struct {
+    longint key;
+    int     epoch;
+    int     presented;
+    int     change;
+    bit     rising;
+    bit     received;
+  } switch_t;
+
+  // First presentation cycle judged by the new mask, known to lie in first..last
+  typedef struct {
+    int epoch;
+    int first;
+    int last;
+  } mask_change_t;
+
   int        exact_count [longint];
   int        optional_count [longint];
   optional_t optional_list [$];
   either_t   either_list [$];
+  switch_t   switch_list [$];
+  mask_change_t mask_changes [$];
   int        optional_matched [MAX_EPOCHS];
   longint    exact_order [$];
 
@@ -265,6 +291,8 @@
           optional_count[key] = optional_count.exists(key) ? optional_count[key] + 1 : 1;
           optional_list.push_back('{epoch: hit_epoch, cycle: hit_cycle});
         end
+        3, 4: switch_list.push_back('{key: key, epoch: hit_epoch, presented: hit_cycle + HIT_PRESENT_CYCLES,
+                                       change: other_time, rising: kind == 4, received: 0});
         default: either_list.push_back('{key: key,
                                           alternative: hit_key(hit_epoch, other_turn, joined, group, pixel,
                                                                other_time, tot),
@@ -293,6 +321,12 @@
       return;
     end
     found = 0;
+    foreach (switch_list[i]) begin
+      if (!found && !switch_list[i].received && switch_list[i].key == key) begin
+        switch_list[i].received = 1;
+        found = 1;
+      end
+    end
     foreach (either_list[i]) begin
       if (!found && either_list[i].matched == 0) begin
         if (either_list[i].key == key) begin
@@ -486,6 +520,8 @@
   bit write_taken = 0;
   bit new_write, new_read;
   int accept_cycle = 0;
+  int write_accept_cycle = 0;
+  int write_accept_epoch = 0;
   bit accepted_flag = 0;
 
   // a transfer that starts where the last one ended is offered back to back
@@ -571,6 +607,7 @@
                               output logic [1:0] write_response, output logic [1:0] read_response,
                               output logic [31:0] read_data);
     bit aw_done, w_done, b_done, ar_done, r_done;
+    bit write_seen;
     bit core_steady;
     int waited;
     int aw_start, w_start;
@@ -585,6 +622,7 @@
     core_steady = rst_core_n && cycle_known && cycle >= CLEAR_CYCLES + 8;
     aw_done = !do_write;
     w_done = !do_write;
+    write_seen = 0;
     b_done = !do_write;
     ar_done = !do_read;
     r_done = !do_read;
@@ -609,6 +647,11 @@
       end
       if (axi_wvalid && axi_wready && rst_reg_n)
         w_done = 1;
+      if (do_write && aw_done && w_done && !write_seen) begin
+        write_seen = 1;
+        write_accept_cycle = cycle;
+        write_accept_epoch = epoch;
+      end
       if (axi_arvalid && axi_arready && rst_reg_n) begin
         ar_done = 1;
         accept_cycle = cycle;
@@ -748,7 +791,7 @@
 
   // The read is held from inside the reset, so it must be taken in the first
   // cycle that the readies allow after the clear.
-  task automatic core_reset(int hold);
+  task automatic core_reset(int hold, logic [11:0] first_address, logic [31:0] first_value);
     logic [31:0] data;
     logic [1:0] response;
     int first_cycle;
@@ -757,25 +800,30 @@
       release_core(hold);
       begin
         repeat (4) reg_edge();
-        axi_read(CONFIG_ADDRESS, data, response);
+        axi_read(first_address, data, response);
       end
     join
     first_cycle = accept_cycle;
-    $display("core reset: first access accepted in cycle %0d after the release", first_cycle);
-    if (response !== OKAY || data !== CONFIG_VALUE)
-      fail($sformatf("first access after the core reset gave %08h response %0d", data, response));
+    $display("core reset: first access to %03h accepted in cycle %0d after the release", first_address, first_cycle);
+    if (response !== OKAY || data !== first_value)
+      fail($sformatf("first access to %03h after the core reset gave %08h response %0d, expected %08h",
+                     first_address, data, response, first_value));
     if (first_cycle < CLEAR_CYCLES || first_cycle > CLEAR_CYCLES + 6)
       fail($sformatf("first access after the core reset accepted in cycle %0d", first_cycle));
   endtask
 
   // The read is offered from inside the reset and held, so it is taken in the
   // first cycle that the released slave allows.
-  task automatic reg_reset(int hold);
+  task automatic reg_reset(int hold, logic [11:0] first_address, logic [31:0] first_value);
     logic [31:0] data;
     logic [1:0] response;
     int release_cycle;
     reg_edge();
     set_pin(rst_reg_n, 1'b0, "rst_reg_n falling");
+
+    // The pin falls in a cycle that begins at a clk_reg edge. The next edge
+    // samples it, and the synchronized reset clears the mask one edge later.
+    mask_changes.push_back('{epoch: epoch, first: cycle + MASK_CLEAR_CYCLES, last: cycle + MASK_CLEAR_CYCLES});
     fork
       begin
         repeat (hold) reg_edge();
@@ -785,13 +833,14 @@
       begin
         repeat (REG_RESET_GRACE) reg_edge();
         transfer_end = $realtime;
-        axi_read(CONFIG_ADDRESS, data, response);
+        axi_read(first_address, data, response);
       end
     join
-    $display("register reset: first access accepted %0d core cycles after the release",
-             accept_cycle - release_cycle);
-    if (response !== OKAY || data !== CONFIG_VALUE)
-      fail($sformatf("first access after the register reset gave %08h response %0d", data, response));
+    $display("register reset: first access to %03h accepted %0d core cycles after the release",
+             first_address, accept_cycle - release_cycle);
+    if (response !== OKAY || data !== first_value)
+      fail($sformatf("first access to %03h after the register reset gave %08h response %0d, expected %08h",
+                     first_address, data, response, first_value));
     if (accept_cycle < release_cycle || accept_cycle - release_cycle > 6)
       fail($sformatf("first access after the register reset taken %0d cycles after the release",
                      accept_cycle - release_cycle));
@@ -896,6 +945,128 @@
     end
   endtask
 
+  // The write is performed in the core cycle that starts at the clk_reg edge
+  // of its acceptance, and the mask judges hits from the cycle after.
+  task automatic mask_write(int planned, logic [31:0] data, logic [3:0] strobe);
+    int access;
+    check_write(GROUP_MASK_ADDRESS, data, strobe, OKAY);
+    access = write_accept_cycle + 1;
+    $display("GROUP_MASK write of %02h planned for cycle %0d, access cycle %0d", data[7:0], planned, access);
+    if (write_accept_epoch != epoch || access < planned || access > planned + MASK_WRITE_SLACK)
+      fail($sformatf("GROUP_MASK write planned for cycle %0d performed in cycle %0d of epoch %0d",
+                     planned, access, write_accept_epoch));
+    mask_changes.push_back('{epoch: write_accept_epoch, first: access + 1, last: access + 1});
+  endtask
+
+  function automatic string edge_name(int from_pin_edge);
+    return $sformatf("E0%s%0d", from_pin_edge < 0 ? "-" : "+", from_pin_edge < 0 ? -from_pin_edge : from_pin_edge);
+  endfunction
+
+  // A register reset whose pin falls while a GROUP_MASK write crosses the
+  // bridge (port and register interface, section 4.4; block specification,
+  // sections 13 and 14.3). The pin falls after clk_reg edge E0, in its first
+  // core cycle or, with late_pin, in its second, so E0 + 1 samples it low and
+  // the synchronized reset asserts at E0 + 2. The write is offered alone on
+  // the idle port, whose readies stay high until that edge, and is accepted
+  // at E0 + offset, from E0 - 1 to E0 + 2. A write accepted before E0 + 2 is
+  // performed in the cycle A that begins at its acceptance and judges the hits
+  // from A + 1. One accepted at E0 + 2 is not performed. Either way the mask
+  // judges the hits by 0 from the cycle that begins at E0 + 2, the write gets
+  // no response, and the first read after the release returns 0.
+  task automatic reg_inflight(logic [7:0] data, int offset, bit late_pin, int hold);
+    int pin_edge, offer_edge, accept_edge, taken_edge;
+    int start_cycle, clear_cycle, release_cycle;
+    bit watching, answered;
+    realtime edge_time;
+    string outcome;
+    logic [31:0] read_data;
+    logic [1:0] response;
+    pin_edge = offset > 0 ? 0 : 1 - offset;
+    offer_edge = pin_edge + offset - 1;
+    accept_edge = pin_edge + offset;
+    taken_edge = -1;
+    watching = 1;
+    answered = 0;
+    fork
+      // no write response from the offer until the first read after the release has its answer
+      while (watching) begin
+        @(posedge clk_reg);
+        #(drive_delay + reg_sample_delay);
+        if (watching && axi_bvalid && !answered) begin
+          answered = 1;
+          fail($sformatf("GROUP_MASK write met by a register reset answered %0d in cycle %0d", axi_bresp, cycle));
+        end
+      end
+      begin
+        // edges counted from the first one, S; E0 is edge pin_edge
+        for (int i = 0; i <= pin_edge + 2; i++) begin
+          reg_edge();
+          edge_time = $realtime;
+          if (i == accept_edge) begin
+            axi_awvalid = 1'b0;
+            axi_wvalid = 1'b0;
+          end
+          if (i == offer_edge) begin
+            axi_awaddr = GROUP_MASK_ADDRESS;
+            axi_wdata = 32'(data);
+            axi_wstrb = 4'h1;
+            axi_awvalid = 1'b1;
+            axi_wvalid = 1'b1;
+            axi_bready = 1'b1;
+          end
+          if (i == pin_edge) begin
+            if (late_pin)
+              #(period_ns);
+            set_pin(rst_reg_n, 1'b0, "rst_reg_n falling");
+          end
+          #(edge_time + reg_sample_delay - $realtime);
+          if (i == 0)
+            start_cycle = cycle - 1;
+          if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
+            taken_edge = i + 1;
+          else if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready))
+            fail($sformatf("GROUP_MASK write met by a register reset: one half only taken at %s",
+                           edge_name(i + 1 - pin_edge)));
+        end
+        if (taken_edge != accept_edge)
+          fail($sformatf("GROUP_MASK write offered for %s taken %s", edge_name(offset),
+                         taken_edge < 0 ? "never" : {"at ", edge_name(taken_edge - pin_edge)}));
+        clear_cycle = start_cycle + 2 * (pin_edge + 2);
+        if (offset < 2)
+          mask_changes.push_back('{epoch: epoch, first: start_cycle + 2 * accept_edge + 1,
+                                   last: start_cycle + 2 * accept_edge + 1});
+        mask_changes.push_back('{epoch: epoch, first: clear_cycle, last: clear_cycle});
+        outcome = offset < 2 ? "before the clear" : "at the clear, not performed";
+        $display("GROUP_MASK write of %02h at %s, pin in core cycle %0d, access cycle %0d %s, mask 0 from cycle %0d",
+                 data, edge_name(offset), start_cycle + 2 * pin_edge + late_pin, start_cycle + 2 * accept_edge,
+                 outcome, clear_cycle);
+
+        // released as by reg_reset, with the first read offered from inside the reset
+        fork
+          begin
+            repeat (hold - 3) reg_edge();
+            set_pin(rst_reg_n, 1'b1, "rst_reg_n rising");
+            release_cycle = cycle;
+          end
+          begin
+            repeat (REG_RESET_GRACE - 3) reg_edge();
+            transfer_end = $realtime;
+            axi_read(GROUP_MASK_ADDRESS, read_data, response);
+          end
+        join
+        watching = 0;
+      end
+    join
+    $display("register reset on the write: first access to %03h accepted %0d core cycles after the release",
+             GROUP_MASK_ADDRESS, accept_cycle - release_cycle);
+    if (response !== OKAY || read_data !== 0)
+      fail($sformatf("first read of GROUP_MASK after a register reset on a write of %02h gave %08h response %0d",
+                     data, read_data, response));
+    if (accept_cycle < release_cycle || accept_cycle - release_cycle > 6)
+      fail($sformatf("first access after the register reset taken %0d cycles after the release",
+                     accept_cycle - release_cycle));
+  endtask
+
   // ==========================================================================
   // Checks on request
   // ==========================================================================
@@ -1030,6 +1201,46 @@
     end
   endtask
 
+  // Every probe of a change must agree on one first cycle of the new mask,
+  // inside the range allowed for that change
+  task automatic check_switches();
+    int low, high, probes;
+    bit later;
+    string seen;
+    foreach (mask_changes[k]) begin
+      low = mask_changes[k].first;
+      high = mask_changes[k].last;
+      probes = 0;
+      seen = "";
+      foreach (switch_list[i]) begin
+        if (switch_list[i].change != k)
+          continue;
+        probes++;
+        if (switch_list[i].epoch != mask_changes[k].epoch)
+          fail($sformatf("mask change %0d of epoch %0d has a probe in epoch %0d", k, mask_changes[k].epoch,
+                         switch_list[i].epoch));
+        seen = {seen, $sformatf(" %0d%s", switch_list[i].presented, switch_list[i].received ? "+" : "-")};
+
+        // a probe judged by the new mask lies at or after the change
+        later = switch_list[i].received == switch_list[i].rising;
+        if (later)
+          high = high < switch_list[i].presented ? high : switch_list[i].presented;
+        else
+          low = low > switch_list[i].presented + 1 ? low : switch_list[i].presented + 1;
+      end
+      if (probes > 0)
+        $display("mask change %0d: new mask due from cycle %0d to %0d, probes kept (+) or lost (-):%s",
+                 k, mask_changes[k].first, mask_changes[k].last, seen);
+      if (low > high)
+        fail($sformatf("mask change %0d, due from cycle %0d to %0d, does not split its probes:%s",
+                       k, mask_changes[k].first, mask_changes[k].last, seen));
+    end
+    foreach (switch_list[i])
+      if (switch_list[i].change >= mask_changes.size())
+        fail($sformatf("probe of mask change %0d, which never happened: %s", switch_list[i].change,
+                       key_text(switch_list[i].key)));
+  endtask
+
   task automatic finish_run();
     int missing;
     if (finishing)
@@ -1047,6 +1258,7 @@
     if (missing > 0)
       fail($sformatf("%0d expected hits never received", missing));
     check_either();
+    check_switches();
     errors += main_checker.errors;
     if (shadow_armed) begin
       $display("shadow checker on corrupted words: %0d CRC errors, %0d order errors",
@@ -1116,8 +1328,10 @@
             fail($sformatf("write and read together: responses %0d %0d, read %08h, expected %08h",
                            write_response, read_response, read_data, d));
         end
-        "core_reset": core_reset(int'(a));
-        "reg_reset": reg_reset(int'(a));
+        "core_reset": core_reset(int'(a), c[0] ? b[11:0] : CONFIG_ADDRESS, c[0] ? d : CONFIG_VALUE);
+        "reg_reset": reg_reset(int'(a), c[0] ? b[11:0] : CONFIG_ADDRESS, c[0] ? d : CONFIG_VALUE);
+        "mask_write": mask_write(command_cycle, a, b[3:0]);
+        "reg_inflight": reg_inflight(a[7:0], int'(signed'(b)), c[0], int'(d));
         "inflight": inflight(a[0], b[11:0], c, d);
         "entering": entering(a[11:0], b, c);
         "pins": pin_check = a[0];
@@ -1136,8 +1350,13 @@
           for (int g = 0; g < GROUPS; g++)
             processed += records_after[g] - records_before[g];
           $display("records offered %0d, processed %0d", offered_records, processed);
-          $display("FIGURE record_rate_pct %0.1f",
-                   offered_records == 0 ? 0.0 : 100.0 * real'(processed) / real'(offered_records));
+          if (a[0]) begin
+            if (processed != offered_records)
+              fail($sformatf("%0d records offered, %0d processed", offered_records, processed));
+          end else begin
+            $display("FIGURE record_rate_pct %0.1f",
+                     offered_records == 0 ? 0.0 : 100.0 * real'(processed) / real'(offered_records));
+          end
         end
         "rate_start": begin
           rate_active = 1;
@@ -1146,8 +1365,13 @@
         end
         "rate_end": begin
           rate_active = 0;
-          word_rate = rate_cycles == 0 ? 0.0 : 100.0 * real'(rate_words) / real'(rate_cycles);
           $display("link words %0d in %0d cycles with hit_ready high", rate_words, rate_cycles);
+          if (a[0]) begin
+            if (rate_cycles == 0 || rate_words != rate_cycles)
+              fail($sformatf("link words %0d in %0d cycles with hit_ready high", rate_words, rate_cycles));
+          end else begin
+            word_rate = rate_cycles == 0 ? 0.0 : 100.0 * real'(rate_words) / real'(rate_cycles);
+          end
         end
         "drops": check_drops(int'(a));
         "skipped_min": begin
