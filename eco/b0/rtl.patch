diff -ruN a/rtl/tcs.sv b/rtl/tcs.sv
--- a/rtl/tcs.sv
+++ b/rtl/tcs.sv
@@ -109,6 +109,7 @@
   logic [6:0]                 credit_level;
   logic [8:0]                 free_tags;
   logic                       credit_overflow;
+  logic                       return_dropped;
 
   // slot table
   logic [WAVE_SLOTS-1:0]       gather_wanted;
@@ -259,6 +260,7 @@
     .free_tags         (free_tags),
     .busy_count        (busy_count),
     .credit_overflow   (credit_overflow),
+    .return_dropped    (return_dropped),
     .issue_enable      (issue_enable),
     .credit_limit      (credit_limit),
     .credit_load       (credit_load),
@@ -415,6 +417,7 @@
     .returned_tag    (returned_tag),
     .returned_pop    (returned_pop),
     .wb_read         (wb_read),
+    .return_dropped  (return_dropped),
     .tag_take        (tag_take),
     .free_tag        (free_tag),
     .free_ready      (free_ready),
diff -ruN a/rtl/tcs_config.sv b/rtl/tcs_config.sv
--- a/rtl/tcs_config.sv
+++ b/rtl/tcs_config.sv
@@ -15,6 +15,7 @@
   input  logic [8:0]  free_tags,
   input  logic [5:0]  busy_count,
   input  logic        credit_overflow,
+  input  logic        return_dropped,
 
   output logic        issue_enable,
   output logic [6:0]  credit_limit,
@@ -30,7 +31,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_LEVELS = 8'h03;
   localparam logic [7:0] ADDR_ID = 8'h04;
-  localparam logic [7:0] REVISION = 8'hA0;
+  localparam logic [7:0] REVISION = 8'hB0;
 
   logic        command_valid_q;
   logic        command_write_q;
@@ -40,10 +41,11 @@
   logic        enable_q;
   logic [6:0]  credits_q;
   logic        overflow_q;
+  logic        spurious_q;
   logic        write_control;
   logic        control_decoded;
   logic        write_credits;
-  // B0b clears its flag on this decode, so the net keeps its name for the change to find.
+  // The spurious-return flag clears on this decode, which the metal change finds by name.
   (* keep *) logic read_status;
   logic        credits_in_range;
 
@@ -53,14 +55,6 @@
   logic        rsp_valid_q;
   logic [31:0] rsp_data_q;
 
-  // STATUS[1] reads zero from a tie cell in A0. B0b rewires the tie cell's loads to its sticky
-  // spurious-return flag, so the cell and the read path behind it must stay in the netlist.
-  logic spurious_return;
-
-  TIELOx1_ASAP7_75t_R u_spurious_tie (
-    .L (spurious_return)
-  );
-
   // Revision bits, one tie cell each, so that a later revision changes them in metal only
   logic [7:0] revision;
 
@@ -107,6 +101,7 @@
       enable_q <= 1'b1;
       credits_q <= 7'd32;
       overflow_q <= 1'b0;
+      spurious_q <= 1'b0;
     end else begin
       if (write_control) begin
         enable_q <= command_data_q[0];
@@ -116,8 +111,9 @@
         credits_q <= command_data_q[6:0];
       end
 
-      // an overflow in the cycle of the read stays set for the next read
+      // an event in the cycle of the read stays set for the next read
       overflow_q <= (overflow_q & ~read_status) | credit_overflow;
+      spurious_q <= (spurious_q & ~read_status) | return_dropped;
     end
   end
 
@@ -137,7 +133,7 @@
     case (command_address_q)
       ADDR_CONTROL: read_data[0] = enable_q;
       ADDR_CREDITS: read_data[6:0] = credits_q;
-      ADDR_STATUS: read_data[1:0] = {spurious_return, overflow_q};
+      ADDR_STATUS: read_data[1:0] = {spurious_q, overflow_q};
       ADDR_LEVELS: read_data = {2'b0, busy_count, 7'b0, free_tags, 1'b0, credit_level};
       ADDR_ID: read_data[15:0] = {revision, 8'(SLOTS)};
       default: read_data = '0;
diff -ruN a/rtl/tcs_issue.sv b/rtl/tcs_issue.sv
--- a/rtl/tcs_issue.sv
+++ b/rtl/tcs_issue.sv
@@ -85,6 +85,8 @@
   logic              desc_joined;
   logic              beat_fits;
   logic              pair_fits;
+  logic              credit_two_q;
+  logic              tag_two_q;
 
   logic [SLOTS-1:0]  pair_first;
   logic [SLOTS-1:0]  candidate;
@@ -171,6 +173,14 @@
     credit_some_q <= send ? (credit_taken != 7'd0) : (credit_kept != 7'd0);
   end
 
+  // Two or more of each, for the pair check
+  // Each flag is decoded from its counter's next value and registered, because the counters sit
+  // far from the pair check and a decode of the counter bits on the way would not fit the loop.
+  always_ff @(posedge clk) begin
+    credit_two_q <= (send ? credit_taken : credit_kept) >= 7'd2;
+    tag_two_q <= (send ? tag_count_taken : tag_count_kept) >= 9'd2;
+  end
+
   // Free return slots
 
   assign tag_count_kept = rst ? 9'd256 : tag_count_q + 9'(tag_free_valid);
@@ -224,13 +234,11 @@
 
   // Checks on a slot's next beat, settled before the pick. A pair's first beat also needs the
   // gather SRAMs in the next cycle, room for both descriptors and the tag ring's next place at
-  // hand, so that its second beat can follow at once. Both sides need a credit and a return
-  // slot. B0a asks two of each on the pair side, that is credit_q >= 2 and tag_count_q >= 2 in
-  // pair_ok.
+  // hand, and two credits and two return slots, so that its second beat always follows at once.
   assign beat_fits = desc_one_q & gather_beat_ok & free_ready;
   assign pair_fits = desc_two_q & gather_pair_ok & free_ready & free_next_ready;
   assign beat_ok = beat_fits & credit_some_q & tag_some_q;
-  assign pair_ok = pair_fits & credit_some_q & tag_some_q;
+  assign pair_ok = pair_fits & credit_two_q & tag_two_q;
 
   for (genvar s = 0; s < SLOTS; s++) begin : gen_sendable
     assign sendable[s] = pair_first[s] ? pair_ok : beat_ok;
diff -ruN a/rtl/tcs_return.sv b/rtl/tcs_return.sv
--- a/rtl/tcs_return.sv
+++ b/rtl/tcs_return.sv
@@ -26,6 +26,7 @@
   output logic [7:0]    returned_tag,
   input  logic          returned_pop,
   input  logic          wb_read,
+  output logic          return_dropped,
 
   // free list
   input  logic          tag_take,
@@ -57,10 +58,8 @@
 
   logic [255:0]  outstanding_q;
   logic          hit;
-  /* verilator lint_off UNUSEDSIGNAL */
-  // read by the B0b spurious-return flag
+  // read by the spurious-return flag
   (* keep *) logic ret_dropped;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic [7:0]         arrive_q;
   logic [7:0]         pick_q;
@@ -128,6 +127,7 @@
 
   assign hit = ret_valid_q & outstanding_q[ret_tag_q];
   assign ret_dropped = ret_valid_q & ~outstanding_q[ret_tag_q];
+  assign return_dropped = ret_dropped;
 
   always_ff @(posedge clk) begin
     if (rst) begin
