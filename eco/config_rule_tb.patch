--- a/tb/cqe_tb.sv
+++ b/tb/cqe_tb.sv
@@ -666,9 +666,15 @@
           if (verbose) begin
             $display("trace %0d: core %0d %s header taken %h", sample, i, task_value.is_config ? "CONFIG" : "PARK", task_value.header);
           end
+          // A zero field leaves its mask, so the highest core with a
+          // nonzero field sets each mask.
           if (task_value.is_config) begin
-            dispatch_mask_history[0] = task_value.dispatch_mask;
-            slice_mask_history[0] = task_value.slice_mask;
+            if (task_value.dispatch_mask != 0) begin
+              dispatch_mask_history[0] = task_value.dispatch_mask;
+            end
+            if (task_value.slice_mask != 0) begin
+              slice_mask_history[0] = task_value.slice_mask;
+            end
             if (task_value.clear_error) begin
               last_clear = sample;
             end
@@ -1329,6 +1335,55 @@
     cycles(3);
   endtask
 
+  function automatic int credits_held();
+    int total;
+    total = 0;
+    for (int i = 0; i < CORES; i++) begin
+      total += credits_given[i] - dispatch_count[i];
+    end
+    return total;
+  endfunction
+
+  function automatic int ready_records();
+    int total;
+    total = 0;
+    for (int t = 0; t < TAGS; t++) begin
+      total += model.state[t] == RECORD_READY;
+    end
+    return total;
+  endfunction
+
+  // No CONFIG stops dispatch, since no mask can become zero. A test that
+  // needs dispatch stopped gives no new credit and lets the cores use up
+  // theirs on records of count zero.
+  task automatic use_up_credits();
+    int waited;
+    for (int i = 0; i < CORES; i++) begin
+      credit_target[i] = 0;
+    end
+    waited = 0;
+    while (credits_held() > 0 && waited < PARK_TIMEOUT) begin
+      if (queued_parks() == 0 && ready_records() == 0) begin
+        for (int i = 0; i < CORES; i++) begin
+          if (credits_given[i] > dispatch_count[i]) begin
+            park_tasks(i, 1, PROFILE_EMPTY);
+          end
+        end
+      end
+      cycles(1);
+      waited++;
+    end
+    if (credits_held() > 0) begin
+      fail($sformatf("bench: %0d credits still held", credits_held()));
+    end
+  endtask
+
+  task automatic give_credits(int count);
+    for (int i = 0; i < CORES; i++) begin
+      credit_target[i] = count;
+    end
+  endtask
+
   task automatic park_tasks(int core, int count, profile_t profile);
     repeat (count) begin
       core_queue[core].push_back(new_task(profile));
@@ -1683,9 +1738,10 @@
       fail("resp_err not cleared by CONFIG bit 24");
     end
 
-    // a ready record, held by a zero dispatch mask
+    // a ready record, held while no core holds a credit
     ready_tag = returned_log[returned_log.size() - 2];
-    send_config(3, 8'h00, 4'hF, 1'b0);
+    busy_tag = returned_log[returned_log.size() - 1];
+    use_up_credits();
     answer(1, ready_tag, 4);
     answer(1, ready_tag, 6);
     answer(1, ready_tag, 7);
@@ -1698,8 +1754,8 @@
     expect_drops(baseline, 1, "response to a ready record");
 
     // a record being dispatched, held by a core that stops taking beats
-    busy_tag = returned_log[returned_log.size() - 1];
     send_config(3, 8'hFF, 4'hF, 1'b1);
+    give_credits(4);
     wait_dispatched(200);
     send_config(3, 8'h20, 4'hF, 1'b0);
     disp_stall[5] = 1;
@@ -1786,8 +1842,8 @@
     int waited;
     cqe_task task_value;
 
-    // every tag in use with dispatch disabled
-    send_config(0, 8'h00, 4'hF, 1'b0);
+    // every tag in use with no credit held
+    use_up_credits();
     park_profile = PROFILE_ONE;
     pool_target = 2 * TAGS;
     use_limit = TAGS;
@@ -1822,19 +1878,21 @@
       fail($sformatf("%0d of 2 parks refused with every tag in use", parks_refused - baseline));
     end
 
-    // the refused core recovers the engine with a CONFIG
+    // the refused core sends a CONFIG, and new credits free the tags
     send_config(1, 8'hFF, 4'hF, 1'b0);
+    give_credits(4);
     wait_dispatched(4000);
 
-    // every slice disabled
-    send_config(2, 8'hFF, 4'h0, 1'b0);
+    // a CONFIG that disabled every slice and every core in the base
+    send_config(2, 8'h00, 4'h0, 1'b0);
+    check_masks(4'hF, 8'hFF, "both fields zero");
     baseline = parks_refused;
     park_tasks(3, 2, PROFILE_RANDOM);
     park_tasks(4, 1, PROFILE_RANDOM);
     wait_core_idle(3, PARK_TIMEOUT);
     wait_core_idle(4, PARK_TIMEOUT);
-    if (parks_refused - baseline != 3) begin
-      fail($sformatf("%0d of 3 parks refused with every slice disabled", parks_refused - baseline));
+    if (parks_refused != baseline) begin
+      fail($sformatf("%0d of 3 parks refused after a slice field of zero", parks_refused - baseline));
     end
     send_config(3, 8'hFF, 4'hF, 1'b0);
     baseline = parks_returned;
@@ -1864,6 +1922,7 @@
     end
     wait_cores_idle(PARK_TIMEOUT);
     wait_dispatched(2000);
+    config_fields();
 
     // configuration changes in mid-traffic
     random_traffic();
@@ -1883,6 +1942,101 @@
     one_core_stalls();
   endtask
 
+  // CONFIGURATION FIELDS
+  // Sixteen records of count zero, two from each core: every one must get a
+  // tag, the slices that they land in must be exactly the slice mask, and
+  // the cores that they are dispatched to exactly the dispatch mask.
+  task automatic check_masks(logic [3:0] slices, logic [7:0] cores, string what);
+    int         refused;
+    int         first;
+    int         dispatched_before [CORES];
+    logic [3:0] slices_used;
+    logic [7:0] cores_used;
+    refused = parks_refused;
+    first = returned_log.size();
+    for (int i = 0; i < CORES; i++) begin
+      dispatched_before[i] = dispatch_count[i];
+      park_tasks(i, 2, PROFILE_EMPTY);
+    end
+    wait_cores_idle(PARK_TIMEOUT);
+    wait_dispatched(1000);
+    slices_used = '0;
+    for (int k = first; k < returned_log.size(); k++) begin
+      slices_used[returned_log[k] / RECORDS] = 1'b1;
+    end
+    for (int i = 0; i < CORES; i++) begin
+      cores_used[i] = dispatch_count[i] != dispatched_before[i];
+    end
+    $display("bench: %s: %0d parks, slices %b used, cores %b dispatched to", what, returned_log.size() - first, slices_used, cores_used);
+    if (parks_refused != refused || slices_used !== slices || cores_used !== cores) begin
+      fail($sformatf("%s: %0d refused, slices %b used, expected %b, cores %b dispatched to, expected %b",
+                     what, parks_refused - refused, slices_used, slices, cores_used, cores));
+    end
+  endtask
+
+  // CONFIG packets of several cores, pushed in one cycle, must be taken in one
+  task automatic send_configs(int cores [$], logic [7:0] dispatch_values [$], logic [3:0] slice_values [$], bit clear_value);
+    int baseline;
+    int waited;
+    wait_cores_idle(PARK_TIMEOUT);
+    baseline = configs_taken;
+    foreach (cores[k]) begin
+      push_config(cores[k], dispatch_values[k], slice_values[k], clear_value);
+    end
+    waited = 0;
+    while (configs_taken == baseline && waited < 12) begin
+      cycles(1);
+      waited++;
+    end
+    if (configs_taken - baseline != cores.size()) begin
+      fail($sformatf("bench: %0d of %0d CONFIG packets taken in one cycle", configs_taken - baseline, cores.size()));
+    end
+    cycles(3);
+  endtask
+
+  // Each field of zero leaves its mask, and a nonzero field is written.
+  // Among several cores in one cycle, each mask comes from the highest core
+  // whose field for it is nonzero.
+  task automatic config_fields();
+    int baseline;
+    fabric_mode = FABRIC_OFF;
+    give_credits(4);
+
+    send_config(0, 8'h0F, 4'h0, 1'b0);
+    check_masks(4'hF, 8'h0F, "slice field zero");
+    send_config(1, 8'h00, 4'h6, 1'b0);
+    check_masks(4'h6, 8'h0F, "dispatch field zero");
+
+    // both zero, with the error clear
+    baseline = drops_expected;
+    send_response(0, model.expected_record(0), 0, rng.next());
+    wait_responses_sent(100);
+    cycles(DROP_LATENCY + 8);
+    expect_drops(baseline, 1, "response to a free record");
+    if (resp_err !== 1'b1) begin
+      fail("resp_err not set before the CONFIG with both fields zero");
+    end
+    send_config(2, 8'h00, 4'h0, 1'b1);
+    cycles(CLEAR_LATENCY);
+    if (resp_err !== 1'b0) begin
+      fail("resp_err not cleared by a CONFIG with both fields zero");
+    end
+    check_masks(4'h6, 8'h0F, "both fields zero with the error clear");
+
+    // several cores in one cycle
+    send_config(6, 8'hF0, 4'hC, 1'b0);
+    send_configs('{2, 5}, '{8'hF0, 8'h0F}, '{4'h3, 4'h0}, 1'b0);
+    check_masks(4'h3, 8'h0F, "cores 2 and 5 in one cycle");
+    send_configs('{1, 4, 7}, '{8'h00, 8'h3C, 8'h00}, '{4'h8, 4'h0, 4'h0}, 1'b0);
+    check_masks(4'h8, 8'h3C, "cores 1, 4 and 7 in one cycle");
+    send_configs('{0, 3, 6}, '{8'hC3, 8'h00, 8'h00}, '{4'h0, 4'h0, 4'h5}, 1'b0);
+    check_masks(4'h5, 8'hC3, "cores 0, 3 and 6 in one cycle");
+    send_configs('{0, 1, 2, 3, 4, 5, 6, 7}, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00},
+                 '{4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0, 4'h0}, 1'b0);
+    check_masks(4'h5, 8'hC3, "every core with both fields zero");
+    send_config(0, 8'hFF, 4'hF, 1'b0);
+  endtask
+
   // DISPATCH
   task automatic test_dispatch();
     int tags [SLICES][$];
@@ -2120,8 +2274,8 @@
   // slice's merges on registers 0 to 3 of waiting records, so on bank 0,
   // and after that on each bank in turn for two merges, so that every word
   // of a park can meet them. Each park must return its tag within
-  // PARK_DELAY of the worst idle figure. Without dispatch, the dispatch
-  // enable mask is zero and no new credit is given. With dispatch, the
+  // PARK_DELAY of the worst idle figure. Without dispatch, the cores use up
+  // their credits first and no new credit is given. With dispatch, the
   // cores hold credits and the parks carry count-zero records, whose
   // dispatch reads meet the merges and the next park.
   task automatic test_park_starve(bit with_dispatch);
@@ -2146,6 +2300,9 @@
       credit_target[i] = with_dispatch ? 4 : 0;
     end
     send_config(0, with_dispatch ? 8'hFF : 8'h00, 4'h1 << LOAD_SLICE, 1'b0);
+    if (!with_dispatch) begin
+      use_up_credits();
+    end
     load_slice = LOAD_SLICE;
     bound_text = "";
     if (with_dispatch) begin
@@ -2266,7 +2423,7 @@
         fail($sformatf("bench: no dispatch latency was checked with merges on %s", load_text));
       end
       if (!with_dispatch && dispatches_done != dispatched) begin
-        fail($sformatf("%0d dispatches while the dispatch enable mask was zero", dispatches_done - dispatched));
+        fail($sformatf("%0d dispatches while no core held a credit", dispatches_done - dispatched));
       end
     end
     fabric_mode = FABRIC_OFF;
