--- a/tb/cqe_tb.sv
+++ b/tb/cqe_tb.sv
@@ -8,8 +8,10 @@
   // LIMITS OF THE SPECIFICATION
   localparam int DISPATCH_BOUND = 12;    // queue head to first beat
   localparam int READY_DELAY    = 8;     // last merge to queue entry
-  localparam int MERGE_START    = 5;     // acceptance to latest merge
-  localparam int MERGE_INTERVAL = 4;     // latest spacing of merges in one slice
+  localparam int MERGE_START    = 11;    // acceptance to latest merge, ECO revision
+  localparam int MERGE_INTERVAL = 10;    // latest spacing of merges in one slice, ECO revision
+  localparam int PARK_DELAY     = 21;    // 16-register park under merges, over its idle-bank latency
+  localparam int STREAM_GAPS    = 1;     // gaps in a dispatch while the core stays ready
   localparam int RESET_EDGES    = 5;     // outputs low after this many edges
   localparam int READY_RISE     = 8;     // ready back within this many cycles
   localparam int SYNC_EDGES     = 2;     // synchroniser stages
@@ -27,6 +29,14 @@
   localparam int RUN_LIMIT      = 30000;
   localparam int FAILURE_LIMIT  = 40;
   localparam int SAFE_FREE_DEPTH = 24;   // stray targets stay this deep in the allocation order
+  localparam int LOAD_SLICE     = 0;
+  localparam int IDLE_PARKS     = 8;
+  localparam int LOAD_CYCLES    = 1000;  // each of the two merge patterns
+  localparam int POOL_LOW       = 64;    // pending responses kept open in the loaded slice
+  // The specification bounds a park under merges only without dispatch. With
+  // dispatch the bench adds the dispatch beats seen during the park, and two
+  // cycles for the registers between the slice and the core pins.
+  localparam int BEAT_SLACK     = 2;
   // Round-robin passes an eligible core over at most CORES-1 times; twice
   // that covers the dispatches already decided when it became eligible.
   localparam int PASS_OVER_LIMIT = 2 * CORES;
@@ -44,7 +54,8 @@
     FABRIC_ROTATION,
     FABRIC_RANDOM_SLICE,
     FABRIC_MIXED,
-    FABRIC_LOW
+    FABRIC_LOW,
+    FABRIC_BANK
   } fabric_mode_t;
 
   typedef struct {
@@ -215,6 +226,8 @@
   int           disp_generation [CORES];
   bit           disp_broken [CORES];
   longint       disp_end_cycle [CORES];
+  longint       disp_first_cycle [CORES];
+  bit           disp_ready_held [CORES];
   logic [CORES-1:0]           previous_disp_valid;
   logic [CORES-1:0]           previous_disp_ready;
   logic [CORES-1:0]           previous_disp_last;
@@ -251,6 +264,18 @@
   int           latency_checked;
   int           latency_worst;
 
+  // dispatch streams
+  int           stream_checked;
+  int           stream_gapped;
+  int           stream_gap_worst;
+  int           dispatch_beats;
+
+  // parks under merge load
+  int           park_latency [CORES];
+  int           load_slice;
+  int           bank_run;          // merges a bank before the next, 0: bank 0 only
+  int           bank_count;
+
   // round-robin fairness
   bit           surely_eligible [CORES];
   int           passed_over [CORES];
@@ -261,6 +286,8 @@
   longint       window_end;
   int           window_accepted;
   int           window_idle_offers;
+  int           window_latency_checked;
+  int           window_latency_worst;
   int           responses_accepted;
   int           parks_returned;
   int           parks_refused;
@@ -659,6 +686,7 @@
             recent_ready.push_back(tag);
           end
           park_open[i] = 0;
+          park_latency[i] = sample - park_header_cycle[i];
           parks_returned++;
           returned_log.push_back(tag);
         end else begin
@@ -683,6 +711,9 @@
       if (core_disp_valid[i] === 1'bx) begin
         fail($sformatf("core %0d: core_disp_valid unknown", i));
       end
+      if (disp_active[i] && core_disp_ready[i] !== 1'b1) begin
+        disp_ready_held[i] = 0;
+      end
 
       // valid held and data stable until taken
       if (previous_disp_valid[i] && !previous_disp_ready[i]) begin
@@ -694,6 +725,7 @@
       end
 
       if (core_disp_valid[i] === 1'b1 && core_disp_ready[i] === 1'b1) begin
+        dispatch_beats++;
         if (!disp_active[i]) begin
           start_dispatch(i, data, last);
         end else begin
@@ -719,6 +751,21 @@
       fail($sformatf("core %0d: tag %03h beat %0d has last %b, expected %b", core, disp_tag[core], disp_index[core] - 1, last, expected_last));
     end
     if (expected_last || last) begin
+      if (disp_ready_held[core]) begin
+        int gaps;
+        gaps = sample - disp_first_cycle[core] + 1 - disp_index[core];
+        stream_checked++;
+        if (gaps > 0) begin
+          stream_gapped++;
+        end
+        if (gaps > stream_gap_worst) begin
+          stream_gap_worst = gaps;
+        end
+        if (gaps > STREAM_GAPS) begin
+          fail($sformatf("core %0d: tag %03h streamed %0d beats in %0d cycles with core_disp_ready high, %0d gaps allowed",
+                         core, disp_tag[core], disp_index[core], sample - disp_first_cycle[core] + 1, STREAM_GAPS));
+        end
+      end
       model.dispatch_finished(disp_tag[core], disp_generation[core]);
       disp_active[core] = 0;
       disp_end_cycle[core] = sample;
@@ -737,6 +784,8 @@
     disp_broken[core] = 0;
     disp_active[core] = 1;
     disp_index[core] = 1;
+    disp_first_cycle[core] = sample;
+    disp_ready_held[core] = 1;
     dispatch_count[core]++;
 
     if (credits_given[core] < dispatch_count[core]) begin
@@ -772,6 +821,12 @@
         if (sample - start > latency_worst) begin
           latency_worst = sample - start;
         end
+        if (sample >= window_start && sample < window_end) begin
+          window_latency_checked++;
+          if (sample - start > window_latency_worst) begin
+            window_latency_worst = sample - start;
+          end
+        end
         if (sample - start > DISPATCH_BOUND) begin
           fail($sformatf("core %0d: first beat of tag %03h at %0d, bound %0d (ready at %0d, previous first beat at %0d)",
                          core, tag, sample, start + DISPATCH_BOUND, model.ready_cycle[tag], previous_first_beat));
@@ -934,6 +989,7 @@
         end else if (fabric_mode != FABRIC_OFF && rng.chance(offer_percent)) begin
           response_t response;
           int        slice;
+          int        number;
           response.tag = -1;
           case (fabric_mode)
             FABRIC_ROTATION: begin
@@ -957,6 +1013,16 @@
                 response = valid_response(slice, 1'b1);
               end
             end
+            FABRIC_BANK: begin
+              response = valid_response(load_slice, 1'b1);
+              if (response.tag >= 0 && bank_run > 0) begin
+                number = 4 * ((bank_count / bank_run) % 4) + rng.below(4);
+                if (model.mask[response.tag][number]) begin
+                  response.number = number;
+                end
+                bank_count++;
+              end
+            end
             default: begin
               if (rng.chance(error_percent)) begin
                 response = error_response();
@@ -1234,6 +1300,8 @@
     $display("bench: %0d dispatch latencies checked, worst %0d of %0d; %0d pass-through edges checked",
              latency_checked, latency_worst, DISPATCH_BOUND, pb_checked);
     $display("bench: an eligible core passed over by at most %0d dispatches, limit %0d", passed_over_worst, PASS_OVER_LIMIT);
+    $display("bench: %0d dispatches streamed with the core ready throughout, %0d with a gap, worst %0d gaps of %0d",
+             stream_checked, stream_gapped, stream_gap_worst, STREAM_GAPS);
     $display("FIGURE cycles %0d", sample);
     if (pb_checked == 0) begin
       fail("pass-through never checked");
@@ -1265,9 +1333,19 @@
       "reset_both": test_resets(2);
       "errors": test_errors();
       "exhaustion": test_exhaustion();
-      "dispatch": test_dispatch();
-      "banks": test_banks();
+      "dispatch": begin
+        test_dispatch();
+        drain();
+        test_park_starve(1'b1);
+      end
+      "banks": begin
+        test_banks();
+        drain();
+        test_park_starve(1'b0);
+      end
       "random": test_random();
+      "park_starve": test_park_starve(1'b0);
+      "park_dispatch": test_park_starve(1'b1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
@@ -1874,6 +1952,183 @@
     end
   endtask
 
+  // PARKS UNDER MERGE LOAD
+  function automatic int planned_responses(int slice);
+    int total;
+    total = 0;
+    foreach (model.open_tags[slice][i]) begin
+      total += model.planned[model.open_tags[slice][i]];
+    end
+    return total;
+  endfunction
+
+  function automatic cqe_task full_park(int count);
+    cqe_task task_value;
+    task_value = new(rng.next(), 16'hFFFF, count, rng);
+    return task_value;
+  endfunction
+
+  // One slice alone takes 16-register parks from core 1, at random spacing.
+  // Their latency on idle banks is measured first. Then both ports keep the
+  // slice's merges on registers 0 to 3 of waiting records, so on bank 0,
+  // and after that on each bank in turn for two merges, so that every word
+  // of a park can meet them. Each park must return its tag within
+  // PARK_DELAY of the worst idle figure. Without dispatch, the dispatch
+  // enable mask is zero and no new credit is given. With dispatch, the
+  // cores hold credits and the parks carry count-zero records, whose
+  // dispatch reads meet the merges and the next park.
+  task automatic test_park_starve(bit with_dispatch);
+    int     idle_best;
+    int     idle_worst;
+    int     loaded_parks;
+    int     loaded_worst;
+    int     late_parks;
+    int     allowance;
+    int     allowance_worst;
+    int     returned;
+    int     refused;
+    int     dispatched;
+    int     beats_at_header;
+    longint timed_header;
+    longint late_header;
+    longint next_park;
+    string  bound_text;
+    string  load_text;
+
+    for (int i = 0; i < CORES; i++) begin
+      credit_target[i] = with_dispatch ? 4 : 0;
+    end
+    send_config(0, with_dispatch ? 8'hFF : 8'h00, 4'h1 << LOAD_SLICE, 1'b0);
+    load_slice = LOAD_SLICE;
+    bound_text = "";
+    if (with_dispatch) begin
+      bound_text = " + dispatch beats during the park";
+    end
+    refused = parks_refused;
+
+    // idle banks
+    idle_best = PARK_TIMEOUT;
+    idle_worst = 0;
+    for (int k = 0; k < IDLE_PARKS; k++) begin
+      returned = parks_returned;
+      core_queue[1].push_back(full_park(31));
+      wait_core_idle(1, PARK_TIMEOUT);
+      if (parks_returned != returned + 1) begin
+        fail("core 1: a park on idle banks got no tag");
+      end else begin
+        if (park_latency[1] < idle_best) begin
+          idle_best = park_latency[1];
+        end
+        if (park_latency[1] > idle_worst) begin
+          idle_worst = park_latency[1];
+        end
+      end
+      cycles(rng.below(8));
+    end
+    $display("bench: %0d parks on idle banks of slice %0d, %0d to %0d cycles from header to tag return",
+             IDLE_PARKS, LOAD_SLICE, idle_best, idle_worst);
+
+    // merge load, on bank 0 and then on each bank in turn
+    fabric_mode = FABRIC_BANK;
+    timed_header = -1;
+    late_header = -1;
+    beats_at_header = dispatch_beats;
+    returned = parks_returned;
+    next_park = sample;
+    for (int phase = 0; phase < 2; phase++) begin
+      bank_run = 0;
+      load_text = "bank 0";
+      if (phase == 1) begin
+        bank_run = 2;
+        load_text = "each bank in turn";
+      end
+      window_start = sample + 4;
+      window_end = window_start + LOAD_CYCLES;
+      window_accepted = 0;
+      window_idle_offers = 0;
+      window_latency_checked = 0;
+      window_latency_worst = 0;
+      dispatched = dispatches_done;
+      loaded_parks = 0;
+      loaded_worst = 0;
+      late_parks = 0;
+      allowance_worst = 0;
+      while (sample < window_end || core_queue[1].size() > 0 || sending[1] != null || park_open[1] ||
+             parks_returned != returned) begin
+        if (park_open[1] && park_header_cycle[1] != timed_header) begin
+          timed_header = park_header_cycle[1];
+          beats_at_header = dispatch_beats;
+        end
+        allowance = idle_worst + PARK_DELAY;
+        if (with_dispatch) begin
+          allowance += dispatch_beats - beats_at_header + BEAT_SLACK;
+        end
+
+        // held past the bound, reported once a park
+        if (park_open[1] && sample - timed_header >= allowance && late_header != timed_header) begin
+          fail($sformatf("core 1: park taken at cycle %0d has no tag after %0d cycles, bound %0d (idle %0d + %0d%s)",
+                         timed_header, sample - timed_header, allowance, idle_worst, PARK_DELAY, bound_text));
+          late_header = timed_header;
+          late_parks++;
+        end
+
+        if (parks_returned != returned) begin
+          returned = parks_returned;
+          loaded_parks++;
+          if (park_latency[1] > loaded_worst) begin
+            loaded_worst = park_latency[1];
+          end
+          if (allowance > allowance_worst) begin
+            allowance_worst = allowance;
+          end
+          if (park_latency[1] > allowance && late_header != timed_header) begin
+            fail($sformatf("core 1: park taken at cycle %0d returned after %0d cycles, bound %0d", timed_header, park_latency[1], allowance));
+            late_header = timed_header;
+            late_parks++;
+          end
+          next_park = sample + rng.below(8);
+        end
+
+        // the next park, while the phase lasts
+        if (sample < window_end && core_queue[1].size() == 0 && sending[1] == null && !park_open[1] && sample >= next_park) begin
+          if (planned_responses(LOAD_SLICE) < POOL_LOW) begin
+            core_queue[1].push_back(full_park(31));
+          end else begin
+            core_queue[1].push_back(full_park(with_dispatch ? 0 : 1));
+          end
+        end
+        if (phase == 1 && sample >= window_end) begin
+          fabric_mode = FABRIC_OFF;
+        end
+        cycles(1);
+      end
+
+      $display("bench: merges on %s: %0d parks, latency worst %0d, bound %0d (idle %0d + %0d%s), %0d late",
+               load_text, loaded_parks, loaded_worst, allowance_worst, idle_worst, PARK_DELAY, bound_text, late_parks);
+      $display("bench: merges on %s: %0d responses to slice %0d in %0d cycles (%0d per 1000 cycles), %0d port-cycles without an offer",
+               load_text, window_accepted, LOAD_SLICE, LOAD_CYCLES, window_accepted * 1000 / LOAD_CYCLES, window_idle_offers);
+      $display("bench: merges on %s: %0d dispatches, %0d latencies checked, worst %0d of %0d",
+               load_text, dispatches_done - dispatched, window_latency_checked, window_latency_worst, DISPATCH_BOUND);
+      if (window_idle_offers > 0) begin
+        fail($sformatf("bench: the pending counts ran dry for %0d port-cycles with merges on %s", window_idle_offers, load_text));
+      end
+      if (loaded_parks == 0) begin
+        fail($sformatf("no park returned with merges on %s", load_text));
+      end
+      if (with_dispatch && window_latency_checked == 0) begin
+        fail($sformatf("bench: no dispatch latency was checked with merges on %s", load_text));
+      end
+      if (!with_dispatch && dispatches_done != dispatched) begin
+        fail($sformatf("%0d dispatches while the dispatch enable mask was zero", dispatches_done - dispatched));
+      end
+    end
+    fabric_mode = FABRIC_OFF;
+    bank_run = 0;
+    if (parks_refused != refused) begin
+      fail($sformatf("%0d parks refused with free records in slice %0d", parks_refused - refused, LOAD_SLICE));
+    end
+  endtask
+
   // RANDOM TRAFFIC
   task automatic test_random();
     random_traffic();
@@ -1918,6 +2173,15 @@
     window_idle_offers = 0;
     latency_checked = 0;
     latency_worst = 0;
+    window_latency_checked = 0;
+    window_latency_worst = 0;
+    stream_checked = 0;
+    stream_gapped = 0;
+    stream_gap_worst = 0;
+    dispatch_beats = 0;
+    load_slice = LOAD_SLICE;
+    bank_run = 0;
+    bank_count = 0;
     passed_over_worst = 0;
     for (int i = 0; i < SLICES; i++) begin
       merge_bound[i] = 0;
--- a/tb/cqe_slice_tb.sv
+++ b/tb/cqe_slice_tb.sv
@@ -6,8 +6,10 @@
   import cqe_ref_model::*;
 
   // LIMITS OF THE SPECIFICATION
-  localparam int MERGE_START    = 5;     // acceptance to latest merge
-  localparam int MERGE_INTERVAL = 4;     // latest spacing of merges
+  localparam int MERGE_START    = 11;    // acceptance to latest merge, ECO revision
+  localparam int MERGE_INTERVAL = 10;    // latest spacing of merges, ECO revision
+  localparam int PARK_DELAY     = 21;    // 16-register park under merges, over its idle-bank latency
+  localparam int STREAM_GAPS    = 1;     // gaps in a dispatch while disp_ready stays high
   localparam int READY_DELAY    = 8;     // last merge, or park done for a count of zero, to ready_valid
   localparam int FREE_FALL      = 2;     // park_has_free after the header that takes the last record
   localparam int RESET_LOW      = 4;     // shortest rst_n pulse
@@ -27,6 +29,10 @@
   localparam int FAILURE_LIMIT  = 40;
   localparam int SAFE_FREE_DEPTH = 24;   // stray targets stay this deep in the allocation order
   localparam int LOAD_CYCLES    = 600;   // merges kept on bank 0
+  // The specification bounds a park under merges only without dispatch. With
+  // dispatch the bench adds the dispatch beats sent during the park and two
+  // cycles.
+  localparam int BEAT_SLACK     = 2;
 
   typedef enum int {
     PROFILE_FULL,
@@ -54,6 +60,8 @@
     int          generation;
     beat_queue_t beats;
     int          index;
+    longint      first_cycle;
+    bit          ready_held;
   endclass
 
   // a park whose header has entered the slice
@@ -241,6 +249,9 @@
   int            readies_seen;
   int            beats_seen;
   int            deadlines_checked;
+  int            stream_checked;
+  int            stream_gapped;
+  int            stream_gap_worst;
   int            eager_headers;
   int            waiting_headers;
   int            held_requests;
@@ -716,6 +727,9 @@
         fail("dispatch beat changed while disp_ready was low");
       end
     end
+    if (dispatch_expected.size() > 0 && disp_ready !== 1'b1) begin
+      dispatch_expected[0].ready_held = 0;
+    end
     if (disp_valid === 1'b1 && disp_ready === 1'b1) begin
       dispatch_record entry;
       bit             expected_last;
@@ -724,6 +738,10 @@
         fail($sformatf("dispatch beat %h with no request", disp_data));
       end else begin
         entry = dispatch_expected[0];
+        if (entry.index == 0) begin
+          entry.first_cycle = sample;
+          entry.ready_held = 1;
+        end
         if (disp_data !== entry.beats[entry.index]) begin
           fail($sformatf("tag %03h beat %0d is %h, expected %h", entry.tag, entry.index, disp_data, entry.beats[entry.index]));
         end
@@ -732,6 +750,21 @@
         if (disp_last !== expected_last) begin
           fail($sformatf("tag %03h beat %0d has last %b, expected %b", entry.tag, entry.index - 1, disp_last, expected_last));
         end
+        if (expected_last && entry.ready_held) begin
+          int gaps;
+          gaps = int'(sample - entry.first_cycle) + 1 - entry.index;
+          stream_checked++;
+          if (gaps > 0) begin
+            stream_gapped++;
+          end
+          if (gaps > stream_gap_worst) begin
+            stream_gap_worst = gaps;
+          end
+          if (gaps > STREAM_GAPS) begin
+            fail($sformatf("tag %03h streamed %0d beats in %0d cycles with disp_ready high, %0d gaps allowed",
+                           entry.tag, entry.index, sample - entry.first_cycle + 1, STREAM_GAPS));
+          end
+        end
         if (expected_last || disp_last === 1'b1) begin
           model.dispatch_finished(entry.tag, entry.generation);
           void'(dispatch_expected.pop_front());
@@ -1105,6 +1138,8 @@
              slice, sample, parks_done, eager_headers, waiting_headers, responses_accepted, drops_expected, drops_seen);
     $display("bench: %0d ready records, %0d requests (%0d behind a request not yet streaming), %0d dispatches, %0d beats, %0d deadlines judged",
              readies_seen, requests_taken, held_requests, dispatches_done, beats_seen, deadlines_checked);
+    $display("bench: %0d dispatches streamed with disp_ready high, %0d with a gap, worst %0d gaps of %0d",
+             stream_checked, stream_gapped, stream_gap_worst, STREAM_GAPS);
     $display("FIGURE cycles %0d", sample);
     if (failures == 0) begin
       $display("BENCH PASS");
@@ -1392,10 +1427,20 @@
   endtask
 
   // Merges that keep bank 0 busy, from records that take 31 responses on
-  // registers 0 to 3, and a park of 16 registers offered meanwhile. With
-  // dispatch, the records that complete are read against the merges.
+  // registers 0 to 3, and parks of 16 registers offered one after another
+  // meanwhile. Each must be done within PARK_DELAY of the idle latency. With
+  // dispatch, the parks have a count of zero and are read against the merges
+  // and the next park, as are the records that complete.
   task automatic bank_zero_load(bit with_dispatch, int idle_latency);
+    cqe_task task_value;
     longint load_end;
+    longint timed_header;
+    longint late_header;
+    int     beats_at_header;
+    int     allowance;
+    int     loaded_parks;
+    int     loaded_worst;
+    int     done_before;
     for (int i = 0; i < 14; i++) begin
       park(PROFILE_DEEP);
     end
@@ -1404,20 +1449,44 @@
     fabric_on = 1;
     request_percent = with_dispatch ? 100 : 0;
     cycles(40);
-    park(PROFILE_FULL);
-    cycles(LOAD_CYCLES);
-    load_end = sample;
-    // The base revision gives every payload bank to merges and dispatch
-    // reads first, so merges that keep bank 0 busy hold the park until they stop.
-    if (open_parks.size() != 1) begin
-      fail($sformatf("a park completed while merges kept bank 0 busy (idle latency %0d)", idle_latency));
+    load_end = sample + LOAD_CYCLES;
+    timed_header = -1;
+    late_header = -1;
+    beats_at_header = 0;
+    loaded_parks = 0;
+    loaded_worst = 0;
+    done_before = parks_done;
+    while (sample < load_end || parks_on_way() > 0) begin
+      if (parks_done != done_before && parks_on_way() == 0) begin
+        loaded_parks++;
+        if (park_latency_last > loaded_worst) begin
+          loaded_worst = park_latency_last;
+        end
+      end
+      if (sample < load_end && parks_on_way() == 0) begin
+        task_value = new(rng.next(), 16'hFFFF, with_dispatch ? 0 : 1, rng);
+        park_task(task_value);
+      end
+      done_before = parks_done;
+      if (open_parks.size() > 0 && open_parks[0].header_cycle != timed_header) begin
+        timed_header = open_parks[0].header_cycle;
+        beats_at_header = beats_seen;
+      end
+      allowance = idle_latency + PARK_DELAY;
+      if (with_dispatch) begin
+        allowance += beats_seen - beats_at_header + BEAT_SLACK;
+      end
+      if (open_parks.size() > 0 && sample - timed_header > allowance && late_header != timed_header) begin
+        fail($sformatf("park taken at %0d not done after %0d cycles, bound %0d", timed_header, sample - timed_header, allowance));
+        late_header = timed_header;
+      end
+      cycles(1);
     end
     fabric_on = 0;
-    wait_parks_done(200);
-    if (with_dispatch) begin
-      $display("bench: park under load on bank 0 with dispatch done %0d cycles after the load", sample - load_end);
-    end else begin
-      $display("bench: park under load on bank 0 done %0d cycles after the load", sample - load_end);
+    $display("bench: %0d parks under load on bank 0, worst %0d cycles, idle %0d + %0d, dispatch %0d",
+             loaded_parks, loaded_worst, idle_latency, PARK_DELAY, with_dispatch);
+    if (loaded_parks < LOAD_CYCLES / (idle_latency + PARK_DELAY)) begin
+      fail($sformatf("only %0d parks done under load", loaded_parks));
     end
     low_registers = 0;
     request_percent = 100;
@@ -1607,6 +1676,9 @@
     readies_seen = 0;
     beats_seen = 0;
     deadlines_checked = 0;
+    stream_checked = 0;
+    stream_gapped = 0;
+    stream_gap_worst = 0;
     eager_headers = 0;
     waiting_headers = 0;
     held_requests = 0;
