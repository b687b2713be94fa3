--- a/rtl/slice/cqe_bank_arbiter.sv
+++ b/rtl/slice/cqe_bank_arbiter.sv
@@ -45,6 +45,49 @@
   output logic [63:0]       header_write_data
 );
 
+  // PARK LOSS COUNTS
+  // A park write refused four cycles running on a bank wins that bank in the
+  // fifth, against the merge and the dispatch read alike. The count never
+  // passes 4, because an urgent park write is always granted.
+  logic [3:0][2:0] park_loss_count;
+  logic [3:0]      park_urgent;
+  logic            merge_yields;        // an urgent park write takes the merge's bank
+  logic            dispatch_yields;     // an urgent park write takes one of the read's banks
+  logic            merge_live;
+  logic [3:0]      dispatch_live;
+
+  for (genvar index = 0; index < 4; index++) begin : g_loss
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        park_loss_count[index] <= 3'd0;
+      end else if (park_request[index] && !park_grant[index]) begin
+        park_loss_count[index] <= park_loss_count[index] + 3'd1;
+      end else begin
+        park_loss_count[index] <= 3'd0;
+      end
+    end
+
+    assign park_urgent[index] = park_loss_count[index][2];
+  end
+
+  assign merge_yields    = park_urgent[merge_bank];
+  assign dispatch_yields = (dispatch_request & park_urgent) != 4'd0;
+  assign merge_live      = merge_request && !merge_yields;
+  assign dispatch_live   = dispatch_yields ? 4'd0 : dispatch_request;
+
+  // A park write that turns urgent next cycle on one of the dispatch read's
+  // banks would refuse the read a second time after a lost collision, and a
+  // record stream then has two gaps. The read wins that collision instead.
+  // A refused park write holds its request, so a count of 3 means it asks again.
+  logic [3:0] park_last_loss;
+  logic       dispatch_first;
+
+  for (genvar index = 0; index < 4; index++) begin : g_last
+    assign park_last_loss[index] = park_loss_count[index] == 3'd3;
+  end
+
+  assign dispatch_first = (dispatch_request & park_last_loss) != 4'd0;
+
   // PAYLOAD REQUESTS PER BANK
   logic [3:0] merge_bank_request;
   logic [3:0] merge_bank_grant;
@@ -53,27 +96,34 @@
   logic       merge_turn;          // the merge wins the next dispatch collision
   logic       merge_refused;
 
-  assign merge_bank_request = merge_request ? 4'(1) << merge_bank : 4'd0;
-  assign any_collision      = merge_request && dispatch_request[merge_bank];
+  assign merge_bank_request = merge_live ? 4'(1) << merge_bank : 4'd0;
+  assign any_collision      = merge_live && dispatch_live[merge_bank];
 
   // dispatch read against merge, alternating winners
+  // A dispatch read refused by an urgent park write wins its next collision.
+  logic merge_wins;
+
+  assign merge_wins = merge_turn && !dispatch_first;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       merge_turn <= 1'b0;
+    end else if (dispatch_yields) begin
+      merge_turn <= 1'b0;
     end else if (any_collision) begin
-      merge_turn <= !merge_turn;
+      merge_turn <= !merge_wins;
     end
   end
 
   // A dispatch read gets all of its banks or none. The merge uses one bank, so a
   // collision is a test of that bank alone, which keeps the merge hold shallow.
-  assign merge_refused       = any_collision && !merge_turn;
-  assign merge_grant         = merge_request && !merge_refused;
+  assign merge_refused       = any_collision && !merge_wins;
+  assign merge_grant         = merge_live && !merge_refused;
   assign merge_bank_grant    = merge_grant ? merge_bank_request : 4'd0;
-  assign dispatch_grant      = dispatch_request != 4'd0 && !(any_collision && merge_turn);
-  assign dispatch_bank_grant = dispatch_grant ? dispatch_request : 4'd0;
+  assign dispatch_grant      = dispatch_live != 4'd0 && !(any_collision && merge_wins);
+  assign dispatch_bank_grant = dispatch_grant ? dispatch_live : 4'd0;
 
-  // park writes lose to both
+  // park writes lose to both unless urgent, when both have yielded
   assign park_grant = park_request & ~merge_bank_request & ~dispatch_bank_grant;
 
   // PAYLOAD PINS
@@ -116,4 +166,59 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // PARK WRITE PRIORITY CHECKS
+  // Simulation only, and read by no synthesis. The rule is judged at the
+  // arbiter's ports, apart from the loss counts that carry it out. The
+  // covers are printed once a bank as well, since not every simulator
+  // reports covers.
+  logic [3:0]      park_refused;
+  logic [3:0][2:0] park_refusals;       // cycles refused running
+  logic [3:0]      park_due;            // refused four cycles running and asking again
+  logic [3:0]      urgent_refuses_read;
+  logic [3:0]      urgent_refuses_merge;
+  logic [3:0]      read_refusal_seen;
+  logic [3:0]      merge_refusal_seen;
+
+  assign park_refused = park_request & ~park_grant;
+
+  for (genvar index = 0; index < 4; index++) begin : g_park_check
+    always_ff @(posedge clk) begin
+      if (!rst_n || !park_refused[index]) begin
+        park_refusals[index] <= 3'd0;
+      end else begin
+        park_refusals[index] <= park_refusals[index] + 3'd1;
+      end
+    end
+
+    assign park_due[index] = park_request[index] && park_refusals[index] == 3'd4;
+    assign urgent_refuses_read[index]  = park_due[index] && dispatch_request[index] && !dispatch_grant;
+    assign urgent_refuses_merge[index] = park_due[index] && merge_request && merge_bank == 2'(index) && !merge_grant;
+
+    a_park_fifth: assert property (@(posedge clk) disable iff (!rst_n) park_due[index] |-> park_grant[index])
+      else $error("cqe_bank_arbiter: park write refused bank %0d a fifth cycle running", index);
+
+    c_urgent_read: cover property (@(posedge clk) disable iff (!rst_n) urgent_refuses_read[index]);
+    c_urgent_merge: cover property (@(posedge clk) disable iff (!rst_n) urgent_refuses_merge[index]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_refusal_seen <= '0;
+      merge_refusal_seen <= '0;
+    end else begin
+      for (int index = 0; index < 4; index++) begin
+        if (urgent_refuses_read[index] && !read_refusal_seen[index]) begin
+          read_refusal_seen[index] <= 1'b1;
+          $display("cqe_bank_arbiter: cover, urgent park write refuses a dispatch read on bank %0d (%m, %0t)", index, $time);
+        end
+        if (urgent_refuses_merge[index] && !merge_refusal_seen[index]) begin
+          merge_refusal_seen[index] <= 1'b1;
+          $display("cqe_bank_arbiter: cover, urgent park write refuses a merge on bank %0d (%m, %0t)", index, $time);
+        end
+      end
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/top/cqe_top.sv
+++ b/rtl/top/cqe_top.sv
@@ -575,8 +575,8 @@
   // reads its record's count in that cycle, no later than
   // m(k) = max(a(k) + MERGE_START, m(k-1) + MERGE_INTERVAL), a(k) being the
   // cycle of its acceptance at the pins.
-  localparam int MERGE_START    = 5;
-  localparam int MERGE_INTERVAL = 4;
+  localparam int MERGE_START    = 11;
+  localparam int MERGE_INTERVAL = 10;
   localparam int DUE_DEPTH      = 32;
   localparam int SLICE_LSB      = TAG_BITS - 2;
 
