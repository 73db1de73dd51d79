diff -ruN a/tb/unit/alloc_tb.sv b/tb/unit/alloc_tb.sv
--- a/tb/unit/alloc_tb.sv	2026-12-22 04:58:47.886572171 +0000
+++ b/tb/unit/alloc_tb.sv	2026-12-22 04:58:47.888688955 +0000
@@ -927,7 +927,7 @@
         return_hold[o][v] = 1'b0;
         return_on_grant[o][v] = 1'b0;
         return_period[o][v] = 0;
-        slots[o][v] = SLOTS;
+        slots[o][v] = 0;
       end
     end
     room = EJ_DEPTH;
@@ -954,6 +954,16 @@
     repeat (3) @(posedge clk);
     #0.5;
     rst_n = 1'b1;
+    // the counts leave reset at 0, and the neighbors announce their free slots
+    for (int o = 0; o < NUM_LINKS; o++) begin
+      for (int v = 0; v < 2; v++) begin
+        for (int n = 0; n < SLOTS; n++) begin
+          fifo_push(RETURN + 2 * o + v, 0);
+        end
+      end
+    end
+    repeat (SLOTS + 2) @(posedge clk);
+    #0.5;
   endtask
 
   task automatic check_gapless(int o);
@@ -1546,6 +1556,149 @@
     finish_test("random traffic, stalls and returns");
   endtask
 
+  // restart of link output 0, on a second allocator driven directly: inputs 0 and 1 send 2-flit
+  // packets to output 0 on channels 0 and 1, and the tail follows each grant
+  logic [P-1:0]              r_req_valid = '0;
+  logic [P-1:0][P-1:0]       r_req_port = '0;
+  logic [P-1:0]              r_req_vc = 7'b0000010;
+  logic [P-1:0][3:0]         r_req_len = '0;
+  logic [P-1:0]              r_last = '0;
+  logic [NUM_LINKS-1:0][1:0] r_return = '0;
+  logic [NUM_LINKS-1:0]      r_down = '1;
+  logic [NUM_LINKS-1:0]      r_restart = '0;
+  logic [NUM_LINKS-1:0]      r_ready = '0;
+  logic [P-1:0]              r_grant;
+  logic [P-1:0][P-1:0]       r_sel;
+  logic [NUM_LINKS-1:0]      r_busy;
+  logic [NUM_LINKS-1:0][3:0] r_given;
+  logic                      r_rst_n = 1'b0;
+  int                        r_grants;
+  int                        r_given_sum;
+  int                        r_late;
+  bit                        r_watch = 1'b0;
+
+  switch_alloc #(
+    .EJ_DEPTH (EJ_DEPTH)
+  ) u_restart (
+    .clk         (clk),
+    .rst_n       (r_rst_n),
+    .req_valid   (r_req_valid),
+    .req_port    (r_req_port),
+    .req_vc      (r_req_vc),
+    .req_src     ('0),
+    .req_two     ('0),
+    .req_len     (r_req_len),
+    .last        (r_last),
+    .slot_return (r_return),
+    .ej_free     (1'b0),
+    .link_down   (r_down),
+    .restart_in  (r_restart),
+    .ready_in    (r_ready),
+    .grant       (r_grant),
+    .sel         (r_sel),
+    .link_busy   (r_busy),
+    .given_up    (r_given),
+    .hold_valid  (),
+    .hold_target ()
+  );
+
+  always @(posedge clk) begin
+    r_last <= r_grant;
+    if (r_watch) begin
+      r_grants += $countones(r_grant & 7'b0000011);
+      r_given_sum += int'(r_given[0]);
+      if (r_down[0] && u_restart.slot_take[0] != 2'b00) begin
+        r_late++;
+      end
+      if (r_busy != u_restart.out_busy[NUM_LINKS-1:0]) begin
+        fail("link_busy is not a copy of out_busy");
+      end
+      for (int v = 0; v < 2; v++) begin
+        if (u_restart.slots[0][v] > 3'(SLOTS)) begin
+          fail($sformatf("count %0d on channel %0d", u_restart.slots[0][v], v));
+        end
+      end
+    end
+  end
+
+  task automatic r_step(int n);
+    repeat (n) @(posedge clk);
+    #0.5;
+  endtask
+
+  task automatic r_announce(int pulses0, int pulses1);
+    for (int n = 0; n < 7; n++) begin
+      r_return[0] = {1'(n < pulses1), 1'(n < pulses0)};
+      r_step(1);
+    end
+    r_return = '0;
+    r_step(2);
+  endtask
+
+  task automatic test_restart();
+    errors = 0;
+    r_late = 0;
+    r_req_port[0] = 7'(1);
+    r_req_port[1] = 7'(1);
+    r_req_len[0] = 4'd2;
+    r_req_len[1] = 4'd2;
+    for (int offset = 0; offset < 8; offset++) begin
+      r_rst_n = 1'b0;
+      r_down = '1;
+      r_req_valid = '0;
+      r_step(3);
+      r_rst_n = 1'b1;
+      r_given_sum = 0;
+      r_watch = 1'b1;
+
+      // held: counts stay 0 and credits are ignored
+      r_req_valid = 7'b0000011;
+      r_announce(7, 7);
+      if (r_grant != '0 || u_restart.slots[0] != '0 || u_restart.has_one[0] != 2'b00) begin
+        fail("grant or count while the link is down");
+      end
+
+      // run: counts follow the returns, and a ready marker sets them to 0 again
+      r_req_valid = '0;
+      r_down[0] = 1'b0;
+      r_announce(3, 2);
+      if (u_restart.slots[0][0] != 3'd3 || u_restart.slots[0][1] != 3'd2) begin
+        fail("counts do not follow the announcement");
+      end
+      r_ready[0] = 1'b1;
+      r_step(1);
+      r_ready[0] = 1'b0;
+      r_step(1);
+      if (u_restart.slots[0] != '0 || r_given_sum != 0) begin
+        fail($sformatf("a ready marker does not set the counts to 0 alone: %0d %0d, given %0d", u_restart.slots[0][0], u_restart.slots[0][1], r_given_sum));
+      end
+      r_announce(7, 7);
+
+      // traffic, then a restart marker; every slot taken since the announcement is given up,
+      // including a grant in the cycle of the marker
+      r_grants = 0;
+      r_given_sum = 0;
+      r_req_valid = 7'b0000011;
+      r_step(5 + offset);
+      r_restart[0] = 1'b1;
+      r_step(1);
+      r_restart[0] = 1'b0;
+      r_down[0] = 1'b1;
+      r_step(20);
+      if (r_given_sum != r_grants) begin
+        fail($sformatf("given up %0d slots after %0d grants", r_given_sum, r_grants));
+      end
+      if (u_restart.slots[0] != '0 || u_restart.has_one[0] != 2'b00) begin
+        fail("counts not held at 0 after the restart");
+      end
+      r_watch = 1'b0;
+    end
+    if (r_late == 0) begin
+      fail("no grant met a restart marker");
+    end
+    finish_test($sformatf("restart of a link output, %0d late takes", r_late));
+  endtask
+
   task automatic test_reset();
     reset_dut();
     for (int n = 0; n < 8; n++) begin
@@ -1561,8 +1714,8 @@
     if (grant != '0 || sel != '0 || out_valid != '0 || noc_out_valid) begin
       fail("outputs not idle one edge into reset");
     end
-    if (u_alloc.slots[0][0] != 3'(SLOTS) || u_alloc.room != 4'(EJ_DEPTH)) begin
-      fail("counters not full in reset");
+    if (u_alloc.slots[0][0] != 3'd0 || u_alloc.room != 4'(EJ_DEPTH)) begin
+      fail("slot counts not 0 or room not full in reset");
     end
     finish_test("reset in mid-traffic");
   endtask
@@ -1590,6 +1743,7 @@
     test_throughput();
     test_random(3000);
     test_reset();
+    test_restart();
     $display("%0d passed, %0d failed", passed, failed);
     if (failed > 0) begin
       $fatal(1);
diff -ruN a/tb/unit/link_input.f b/tb/unit/link_input.f
--- a/tb/unit/link_input.f	2026-12-22 04:58:47.886639477 +0000
+++ b/tb/unit/link_input.f	2026-12-22 04:58:47.888557368 +0000
@@ -5,5 +5,6 @@
 rtl/route_compute.sv
 rtl/head_buffer.sv
 rtl/vc_queue.sv
+rtl/link_state.sv
 rtl/link_input.sv
 tb/unit/link_input_tb.sv
diff -ruN a/tb/unit/link_input_tb.sv b/tb/unit/link_input_tb.sv
--- a/tb/unit/link_input_tb.sv	2026-12-22 04:58:47.886676226 +0000
+++ b/tb/unit/link_input_tb.sv	2026-12-22 04:58:47.888642278 +0000
@@ -7,6 +7,7 @@
   localparam logic [1:0] HEAD = 2'b01;
   localparam logic [1:0] BODY = 2'b00;
   localparam logic [1:0] TAIL = 2'b10;
+  localparam logic [1:0] MARKER = 2'b11;
   localparam int MAX_CYCLES = 400000;
 
   logic clk = 1'b0;
@@ -36,6 +37,15 @@
   logic [1:0]   xb_type;
   logic         xb_vc;
   logic         drop;
+  logic         enable = 1'b1;
+  logic         out_busy = 1'b0;
+  logic [1:0]   state_code;
+  logic         down;
+  logic         marker;
+  logic         marker_vc;
+  logic         restart_in;
+  logic         ready_in;
+  logic         closed;
 
   link_input #(
     .PORT (PORT)
@@ -65,7 +75,16 @@
     .xb_valid    (xb_valid),
     .xb_type     (xb_type),
     .xb_vc       (xb_vc),
-    .drop        (drop)
+    .drop        (drop),
+    .enable      (enable),
+    .busy        (out_busy),
+    .state_code  (state_code),
+    .down        (down),
+    .marker      (marker),
+    .marker_vc   (marker_vc),
+    .restart_in  (restart_in),
+    .ready_in    (ready_in),
+    .closed      (closed)
   );
 
   // reference routing
@@ -200,7 +219,6 @@
   int  len_mode;
   int  vc_mode;
   int  headless_percent;
-  int  odd_type_percent;
   int  packet_budget;
   int  alloc_mode;
   int  grant_percent;
@@ -226,10 +244,23 @@
   int          drops_expected;
   int          drops_seen;
 
+  // the neighbor's end of the link: a few restart markers and then ready markers until this end
+  // runs, then idle until its announcement is in
+  int          link_phase;
+  int          restart_markers;
+  int          bring_up_age;
+  int          announce [2];
+  int          resident [2];
+  logic        garbage;
+  int          closed_expected;
+  int          closed_seen;
+  logic [1:0]  state_before;
+
   typedef struct {
     logic [127:0] flit;
     logic [1:0]   flit_type;
     int           pin_cycle;
+    logic         filler;
   } entry_t;
 
   entry_t expect0 [$];
@@ -282,6 +313,7 @@
     e.flit = flit;
     e.flit_type = flit_type;
     e.pin_cycle = cycle + 1;
+    e.filler = 1'b0;
     if (vc) begin
       expect1.push_back(e);
     end else begin
@@ -289,6 +321,28 @@
     end
   endfunction
 
+  // the open packets of the sender end in filler flits written by the unit, whose payload is undefined
+  function automatic void cut_packets();
+    entry_t e;
+    for (int v = 0; v < 2; v++) begin
+      if (sender_open[v]) begin
+        closed_expected++;
+        for (int k = remaining[v]; k > 0; k--) begin
+          e.flit = '0;
+          e.flit_type = (k == 1) ? TAIL : BODY;
+          e.pin_cycle = cycle + 1;
+          e.filler = 1'b1;
+          if (v) begin
+            expect1.push_back(e);
+          end else begin
+            expect0.push_back(e);
+          end
+        end
+        sender_open[v] = 1'b0;
+      end
+    end
+  endfunction
+
   // one flit for the coming cycle
   task automatic drive_sender();
     logic [1:0]   can;
@@ -311,6 +365,29 @@
       in_valid <= 1'($urandom);
       return;
     end
+    if (restart_markers > 0) begin
+      restart_markers--;
+      in_valid <= 1'b1;
+      in_type <= MARKER;
+      in_vc <= 1'b0;
+      return;
+    end
+    if (garbage) begin
+      // flits outside run are discarded and never counted
+      in_valid <= 1'b1;
+      in_type <= 2'($urandom % 3);
+      return;
+    end
+    if (link_phase == 0) begin
+      bring_up_age++;
+      in_valid <= 1'b1;
+      in_type <= MARKER;
+      in_vc <= bring_up_age > 3;
+      return;
+    end
+    if (link_phase == 1) begin
+      return;
+    end
     if (!go) begin
       return;
     end
@@ -321,7 +398,7 @@
       if (!sender_open[vc]) begin
         flit = {$urandom, $urandom, $urandom, $urandom};
         flit[127] = vc;
-        flit_type = ($urandom % 3 == 0) ? TAIL : (($urandom % 2 == 0) ? 2'b11 : BODY);
+        flit_type = ($urandom % 3 == 0) ? TAIL : BODY;
         in_valid <= 1'b1;
         in_flit <= flit;
         in_type <= flit_type;
@@ -362,6 +439,7 @@
       flit = make_head(vc, len);
       flit_type = HEAD;
       slots[vc]--;
+      resident[vc]++;
       packet_budget--;
       sender_open[vc] = 1'b1;
       remaining[vc] = len - 1;
@@ -372,7 +450,7 @@
         flit_type = TAIL;
         sender_open[vc] = 1'b0;
       end else begin
-        flit_type = (odd_type_percent > 0 && ($urandom % 100) < odd_type_percent) ? 2'b11 : BODY;
+        flit_type = BODY;
       end
     end
     serial++;
@@ -382,7 +460,7 @@
     in_flit <= flit;
     in_type <= flit_type;
     in_vc <= vc;
-    push_expect(vc, flit, flit_type == 2'b11 ? BODY : flit_type);
+    push_expect(vc, flit, flit_type);
   endtask
 
   // allocator model and monitor state
@@ -499,8 +577,15 @@
     drop_cycles.delete();
     credit_cycles0.delete();
     credit_cycles1.delete();
-    slots[0] = 7;
-    slots[1] = 7;
+    slots[0] = 0;
+    slots[1] = 0;
+    announce[0] = 7;
+    announce[1] = 7;
+    resident[0] = 0;
+    resident[1] = 0;
+    link_phase = 0;
+    bring_up_age = 0;
+    restart_markers = 0;
     sender_open = 2'b00;
     busy = 1'b0;
     in_packet = 1'b0;
@@ -526,24 +611,43 @@
 
     expect_true(slot_return == in_credit_q, "slot_return follows in_credit");
     check_holds();
+
+    // link end
+    if (closed) begin
+      closed_seen++;
+    end
+    expect_true(marker == (state_code < 2'd2) && (!marker || marker_vc == (state_code == 2'd1)) && (down || state_code == 2'd2),
+                "markers and counts follow the state");
+    if (link_phase == 0 && state_code == 2'd2 && restart_markers == 0 && !garbage) begin
+      link_phase = 1;
+      for (int k = 0; k < 2; k++) begin
+        slots[k] = 0;
+        announce[k] = 7 - resident[k];
+      end
+    end
+    if (link_phase == 1 && announce[0] == 0 && announce[1] == 0) begin
+      link_phase = 2;
+    end
     expect_true(!last || (xb_valid && owned), "last without a flit being sent");
 
     // credits
     for (int k = 0; k < 2; k++) begin
       if (out_credit[k]) begin
         credits_seen[k]++;
-        slots[k]++;
-        expect_true(slots[k] <= 7, "more credits than packets");
-        if (k == 0) begin
-          expect_true(credit_cycles0.size() > 0 && credit_cycles0[0] == cycle, "credit 0 not one cycle after its tail");
-          if (credit_cycles0.size() > 0) begin
-            void'(credit_cycles0.pop_front());
-          end
+        expect_true(state_before == 2'd2, "credit outside run");
+        // the neighbor counts from its own run on
+        if (link_phase != 0) begin
+          slots[k]++;
+          expect_true(slots[k] + resident[k] <= 7, "more credits than free slots");
+        end
+        if (k == 0 && credit_cycles0.size() > 0 && credit_cycles0[0] == cycle) begin
+          void'(credit_cycles0.pop_front());
+        end else if (k == 1 && credit_cycles1.size() > 0 && credit_cycles1[0] == cycle) begin
+          void'(credit_cycles1.pop_front());
+        end else if (announce[k] > 0 && link_phase != 0) begin
+          announce[k]--;
         end else begin
-          expect_true(credit_cycles1.size() > 0 && credit_cycles1[0] == cycle, "credit 1 not one cycle after its tail");
-          if (credit_cycles1.size() > 0) begin
-            void'(credit_cycles1.pop_front());
-          end
+          fail($sformatf("credit %0d not one cycle after its tail", k));
         end
       end
     end
@@ -582,11 +686,14 @@
     if (consume) begin
       consumed++;
       v = xb_flit[127];
+      if (in_packet && (packet_vc ? (expect1.size() > 0 && expect1[0].filler) : (expect0.size() > 0 && expect0[0].filler))) begin
+        v = packet_vc;
+      end
       if ((v ? expect1.size() : expect0.size()) == 0) begin
         fail($sformatf("flit %h sent with nothing expected", xb_flit));
       end else begin
         e = v ? expect1.pop_front() : expect0.pop_front();
-        expect_true(xb_flit == e.flit, $sformatf("flit %h, expected %h", xb_flit, e.flit));
+        expect_true(e.filler || xb_flit == e.flit, $sformatf("flit %h, expected %h", xb_flit, e.flit));
         expect_true(xb_type == e.flit_type, $sformatf("type %b, expected %b", xb_type, e.flit_type));
         expect_true(last == (e.flit_type == TAIL), "last does not mark the tail");
         if (e.flit_type == HEAD) begin
@@ -614,15 +721,18 @@
         expect_true(xb_vc == packet_out_vc, "xb_vc is not the packet's output channel");
         if (e.flit_type == TAIL) begin
           in_packet = 1'b0;
-          if (v) begin
+          resident[v]--;
+          if (v && state_code == 2'd2) begin
             credit_cycles1.push_back(cycle + 1);
-          end else begin
+          end else if (state_code == 2'd2) begin
             credit_cycles0.push_back(cycle + 1);
           end
         end
       end
     end
 
+    state_before = state_code;
+
     // allocator model: grant for the next cycle
     busy = owned && !last;
     grant <= 1'b0;
@@ -710,7 +820,6 @@
     len_mode = 0;
     vc_mode = 0;
     headless_percent = 0;
-    odd_type_percent = 0;
     packet_budget = 0;
     alloc_mode = 1;
     grant_percent = 100;
@@ -720,10 +829,33 @@
     hold_mode = 0;
   endtask
 
+  task automatic wait_link_up(int limit);
+    int n;
+    n = 0;
+    while (link_phase != 2 && n < limit) begin
+      @(negedge clk);
+      n++;
+    end
+    expect_true(link_phase == 2, "link not back in run");
+  endtask
+
+  // wait until each channel of the mask has a packet open with a few flits to go
+  task automatic wait_for_cut(logic [1:0] mask, int limit);
+    int n;
+    n = 0;
+    while (!(packet_budget == 0 && (sender_open & mask) == mask && (!mask[0] || remaining[0] inside {[2:5]}) && (!mask[1] || remaining[1] > 1))
+           && n < limit) begin
+      @(negedge clk);
+      n++;
+    end
+    expect_true(n < limit, "no packet to cut");
+  endtask
+
   initial begin
     int consumed_before;
     int packets_before;
     int credits_before;
+    int closed_before;
     reset_cycles = 1 << 30;
     serial = 0;
     busy = 1'b0;
@@ -733,6 +865,9 @@
     head_latency_min = 1000;
     head_latency_max = 0;
     drop_body_after_reset = 0;
+    garbage = 1'b0;
+    closed_expected = 0;
+    closed_seen = 0;
     default_controls();
 
     route_test();
@@ -756,13 +891,12 @@
     end_test("pin to xb_* 4 cycles, to the link output pins 5");
     default_controls();
 
-    // random traffic, random grant delays, headless flits and type 11
+    // random traffic, random grant delays and headless flits
     start_test("random");
     consumed_before = consumed;
     send_mode = 1;
     send_percent = 80;
     headless_percent = 5;
-    odd_type_percent = 10;
     alloc_mode = 2;
     grant_percent = 30;
     packet_budget = 3000;
@@ -939,6 +1073,76 @@
     expect_true(drops_seen == drops_expected, $sformatf("drops %0d, expected %0d", drops_seen, drops_expected));
     end_test("");
 
+    // the enable bit holds the unit in restart whatever it receives
+    start_test("enable");
+    enable = 1'b0;
+    reset_cycles = 4;
+    wait_cycles(40);
+    expect_true(state_code == 2'd0 && link_phase == 0, "left restart while disabled");
+    enable = 1'b1;
+    wait_link_up(100);
+    packet_budget = 20;
+    send_mode = 2;
+    wait_drained(5000);
+    end_test("");
+    default_controls();
+
+    // a restart marker cuts the open packet, which is closed with filler flits while the output
+    // still holds a packet, and the free slots are announced again on the way back to run
+    start_test("restart");
+    closed_before = closed_seen;
+    alloc_mode = 0;
+    send_mode = 2;
+    vc_mode = 1;
+    len_mode = 2;
+    packet_budget = 3;
+    wait_for_cut(2'b01, 500);
+    out_busy = 1'b1;
+    restart_markers = 12;
+    cut_packets();
+    link_phase = 0;
+    bring_up_age = 0;
+    wait_cycles(12);
+    garbage = 1'b1;
+    wait_cycles(10);
+    expect_true(state_code == 2'd2, "closing did not wait for the output");
+    out_busy = 1'b0;
+    wait_cycles(4);
+    expect_true(state_code == 2'd1, "not ready once closed and drained");
+    wait_cycles(10);
+    expect_true(state_code == 2'd1 && expect0.size() == 27, $sformatf("state %0d, %0d flits queued", state_code, expect0.size()));
+    garbage = 1'b0;
+    wait_link_up(100);
+    expect_true(resident[0] == 3 && slots[0] == 4 && slots[1] == 7, $sformatf("announced %0d and %0d", slots[0], slots[1]));
+    alloc_mode = 1;
+    wait_drained(5000);
+    expect_true(slots[0] == 7 && slots[1] == 7, "slots not returned");
+    expect_true(closed_seen - closed_before == 1, $sformatf("%0d packets closed", closed_seen - closed_before));
+    end_test("");
+    default_controls();
+
+    // both channels open and leaving while they are closed
+    start_test("restart_both_channels");
+    closed_before = closed_seen;
+    alloc_mode = 1;
+    send_mode = 2;
+    vc_mode = 3;
+    len_mode = 2;
+    packet_budget = 6;
+    wait_for_cut(2'b11, 500);
+    packet_budget = 0;
+    restart_markers = 20;
+    cut_packets();
+    link_phase = 0;
+    bring_up_age = 0;
+    wait_link_up(200);
+    send_mode = 0;
+    wait_drained(5000);
+    expect_true(slots[0] == 7 && slots[1] == 7, "slots not returned");
+    expect_true(closed_seen - closed_before == 2, $sformatf("%0d packets closed", closed_seen - closed_before));
+    end_test("");
+
+    expect_true(closed_seen == closed_expected, $sformatf("%0d packets closed, expected %0d", closed_seen, closed_expected));
     $display("%0d tests passed, %0d tests failed, %0d checks, %0d errors, %0d flits, %0d packets, %0d cycles",
              tests_passed, tests_failed, checks, errors, consumed, packets_out, cycle);
     if (tests_failed != 0 || errors != 0) begin
diff -ruN a/tb/unit/reg_block_tb.sv b/tb/unit/reg_block_tb.sv
--- a/tb/unit/reg_block_tb.sv	2026-12-22 04:58:47.886727181 +0000
+++ b/tb/unit/reg_block_tb.sv	2026-12-22 04:58:47.888595780 +0000
@@ -18,6 +18,10 @@
   logic [31:0] reg_rdata;
   logic [7:0]  node;
   logic [5:0]  drop = '0;
+  logic [5:0]       link_enable;
+  logic [5:0][1:0]  link_state = '0;
+  logic [5:0]       closed = '0;
+  logic [5:0][3:0]  given_up = '0;
   logic        fw_req;
   logic        fw_write;
   logic        fw_seq;
@@ -69,6 +73,10 @@
     .reg_rdata  (reg_rdata),
     .node       (node),
     .drop       (drop),
+    .link_enable (link_enable),
+    .link_state (link_state),
+    .closed     (closed),
+    .given_up   (given_up),
     .fw_req     (fw_req),
     .fw_write   (fw_write),
     .fw_seq     (fw_seq),
@@ -174,6 +182,37 @@
     drop <= pulse;
   end
 
+  // closed packets and given-up slots of each link, and one event of each in the cycle of a clear
+  int          closed_left [6];
+  int          given_left [6];
+  bit          link_with_clear = 1'b0;
+  int          link_clear = -1;
+  logic [3:0]  clear_given = 4'd9;
+
+  always @(posedge clk_core) begin
+    logic [5:0]      pulse;
+    logic [5:0][3:0] amount;
+    pulse = '0;
+    amount = '0;
+    for (int k = 0; k < 6; k++) begin
+      if (closed_left[k] > 0 && $urandom_range(1) == 1) begin
+        pulse[k] = 1'b1;
+        closed_left[k]--;
+      end
+      if (given_left[k] > 0 && $urandom_range(1) == 1) begin
+        amount[k] = 4'((given_left[k] < 14) ? given_left[k] : $urandom_range(14, 1));
+        given_left[k] -= int'(amount[k]);
+      end
+    end
+    if (link_with_clear && dut.u_core.state == 0 && dut.u_core.request_sync) begin
+      pulse[link_clear] = 1'b1;
+      amount[link_clear] = clear_given;
+      link_with_clear = 1'b0;
+    end
+    closed <= pulse;
+    given_up <= amount;
+  end
+
   // whether the front end could take a request at this edge
   logic blocked;
 
@@ -289,7 +328,7 @@
     for (int i = 0; i < 8; i++) begin
       logic [15:0] addr;
       logic [15:0] unlisted [8];
-      unlisted = '{16'h0001, 16'h0008, 16'h000f, 16'h0016, 16'h0017, 16'h0300, 16'h8100, 16'hffff};
+      unlisted = '{16'h0001, 16'h0008, 16'h001f, 16'h0016, 16'h0026, 16'h0300, 16'h00ff, 16'h0027};
       addr = unlisted[i];
       write(addr, 32'hffff_ffff);
       read_check(addr, 32'd0, $sformatf("unlisted %h", addr));
@@ -304,6 +343,58 @@
     read_check(16'h0015, 32'd38, "DROP[5] kept");
   endtask
 
+  task automatic wait_links();
+    bit busy;
+    do begin
+      tick_core();
+      busy = 1'b0;
+      for (int k = 0; k < 6; k++) if (closed_left[k] != 0 || given_left[k] != 0) busy = 1'b1;
+    end while (busy);
+    repeat (4) tick_core();
+  endtask
+
+  task automatic test_links();
+    $display("link registers");
+    for (int k = 0; k < 6; k++) read_check(16'h0020 + 16'(k), 32'd0, "LINK after reset");
+    check(link_enable == 6'd0, "enable bits clear after reset");
+    for (int k = 0; k < 6; k++) link_state[k] = 2'(k % 3);
+    for (int k = 0; k < 6; k++) write(16'h0020 + 16'(k), (k % 2 == 0) ? 32'hffff_ffff : 32'hffff_fffe);
+    check(link_enable == 6'b010101, "enable bits written");
+    for (int k = 0; k < 6; k++) read_check(16'h0020 + 16'(k), {29'd0, 2'(k % 3), 1'(k % 2 == 0)}, "LINK state and enable");
+
+    for (int k = 0; k < 6; k++) begin
+      closed_left[k] = 2 + 5 * k;
+      given_left[k] = 11 + 23 * k;
+    end
+    wait_links();
+    for (int k = 0; k < 6; k++) begin
+      read_check(16'h0020 + 16'(k), {8'd0, 8'(11 + 23 * k), 8'(2 + 5 * k), 5'd0, 2'(k % 3), 1'(k % 2 == 0)}, $sformatf("LINK[%0d] counts", k));
+    end
+    write(16'h0022, 32'd0);
+    read_check(16'h0022, 32'h0000_0004, "LINK write clears the counts and sets ENABLE");
+    read_check(16'h0023, 32'h0050_1100, "other LINK kept");
+
+    // events in the cycle of the clear count after it
+    link_clear = 5;
+    link_with_clear = 1'b1;
+    write(16'h0025, 32'd1);
+    read_check(16'h0025, {8'd0, 8'(clear_given), 8'd1, 8'd5}, "events in the clear cycle");
+
+    // saturation, the last step of GIVEN_UP overshooting
+    closed_left[1] = 300;
+    given_left[1] = 400;
+    wait_links();
+    read_check(16'h0021, 32'h00ff_ff02, "LINK counts saturate");
+    write(16'h0021, 32'd1);
+    read_check(16'h0021, 32'h0000_0003, "saturated LINK clears");
+    given_left[1] = 250;
+    wait_links();
+    given_left[1] = 14;
+    wait_links();
+    read_check(16'h0021, 32'h00ff_0003, "GIVEN_UP saturates on a step of 14");
+    for (int k = 0; k < 6; k++) link_state[k] = 2'd0;
+  endtask
+
   // register-domain reset while an access is under way
   task automatic test_reg_reset(input int offset, input int slow);
     logic [31:0] rdata;
@@ -438,6 +529,8 @@
   initial begin
     for (int k = 0; k < 6; k++) begin
       drop_left[k] = 0;
+      closed_left[k] = 0;
+      given_left[k] = 0;
     end
     for (int d = 0; d < 256; d++) begin
       cand_mem[d] = $urandom();
@@ -450,6 +543,7 @@
     repeat (6) tick_reg();
 
     test_registers();
+    test_links();
     $display("  acknowledge after %0d to %0d clk_reg cycles (%0d with the SRAM), whole access at most %0d", ack_min, ack_max, sram_ack_max, cycle_max);
     check(ack_max <= 6, "acknowledge within 6 clk_reg cycles");
 
