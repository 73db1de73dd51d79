diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 05:01:44.161203289 +0000
+++ b/design.json	2026-12-22 05:01:44.167110657 +0000
@@ -13,6 +13,7 @@
   "rtl/injection.sv",
   "rtl/lfsr.sv",
   "rtl/link_input.sv",
+  "rtl/link_state.sv",
   "rtl/queue_ram.sv",
   "rtl/reg_block.sv",
   "rtl/reg_core.sv",
diff -ruN a/rtl/abacus_pkg.sv b/rtl/abacus_pkg.sv
--- a/rtl/abacus_pkg.sv	2026-12-22 05:01:44.088236282 +0000
+++ b/rtl/abacus_pkg.sv	2026-12-22 05:01:44.089922800 +0000
@@ -7,6 +7,9 @@
   localparam int SLOTS = 7;
   localparam int MAX_LEN = 9;
 
+  // cycles that every link stays in restart after the core reset
+  localparam int RESTART_HOLD = 1024;
+
   // allocator reservations, in cycles
   localparam int WAIT_LIMIT = 32;
   localparam int HOLD_LIMIT = 64;
@@ -25,6 +28,7 @@
   localparam logic [1:0] TYPE_BODY = 2'b00;
   localparam logic [1:0] TYPE_HEAD = 2'b01;
   localparam logic [1:0] TYPE_TAIL = 2'b10;
+  localparam logic [1:0] TYPE_MARKER = 2'b11;
 
   // head flit fields
   localparam int DEST_LSB = 0;
diff -ruN a/rtl/abacus_rtr.sv b/rtl/abacus_rtr.sv
--- a/rtl/abacus_rtr.sv	2026-12-22 05:01:44.095929488 +0000
+++ b/rtl/abacus_rtr.sv	2026-12-22 05:01:44.097583967 +0000
@@ -114,6 +114,22 @@
     reg_rst_n <= reg_rst_sync_n;
   end
 
+  // restart hold
+  // Every link stays in restart for a round trip after the core reset, whatever its enable bit,
+  // so that markers and slot pulses sent before the reset have left both directions of the link.
+  logic [$clog2(RESTART_HOLD)-1:0] hold_count;
+  logic                            holding_links;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      hold_count <= '0;
+      holding_links <= 1'b1;
+    end else if (holding_links) begin
+      hold_count <= hold_count + 1'b1;
+      holding_links <= hold_count != '1;
+    end
+  end
+
   // scan chains are stitched after placement
   assign scan_out = '0;
 
@@ -135,6 +151,19 @@
   logic [NUM_PORTS-1:0]                xb_vc;
   logic [NUM_LINKS-1:0][1:0]           slot_return;
   logic [NUM_LINKS-1:0]                drop;
+  logic [NUM_LINKS-1:0]                link_enable;
+  logic [NUM_LINKS-1:0]                link_open;
+  logic [NUM_LINKS-1:0]                link_busy;
+  logic [NUM_LINKS-1:0][1:0]           link_state;
+  logic [NUM_LINKS-1:0]                link_down;
+  logic [NUM_LINKS-1:0]                marker;
+  logic [NUM_LINKS-1:0]                marker_vc;
+
+  assign link_open = link_enable & ~{NUM_LINKS{holding_links}};
+  logic [NUM_LINKS-1:0]                restart_in;
+  logic [NUM_LINKS-1:0]                ready_in;
+  logic [NUM_LINKS-1:0]                closed;
+  logic [NUM_LINKS-1:0][3:0]           given_up;
 
   link_input #(
     .PORT (PORT_XP)
@@ -164,7 +193,16 @@
     .xb_valid    (xb_valid[PORT_XP]),
     .xb_type     (xb_type[PORT_XP]),
     .xb_vc       (xb_vc[PORT_XP]),
-    .drop        (drop[PORT_XP])
+    .drop        (drop[PORT_XP]),
+    .enable      (link_open[PORT_XP]),
+    .busy        (link_busy[PORT_XP]),
+    .state_code  (link_state[PORT_XP]),
+    .down        (link_down[PORT_XP]),
+    .marker      (marker[PORT_XP]),
+    .marker_vc   (marker_vc[PORT_XP]),
+    .restart_in  (restart_in[PORT_XP]),
+    .ready_in    (ready_in[PORT_XP]),
+    .closed      (closed[PORT_XP])
   );
 
   link_input #(
@@ -195,7 +233,16 @@
     .xb_valid    (xb_valid[PORT_XN]),
     .xb_type     (xb_type[PORT_XN]),
     .xb_vc       (xb_vc[PORT_XN]),
-    .drop        (drop[PORT_XN])
+    .drop        (drop[PORT_XN]),
+    .enable      (link_open[PORT_XN]),
+    .busy        (link_busy[PORT_XN]),
+    .state_code  (link_state[PORT_XN]),
+    .down        (link_down[PORT_XN]),
+    .marker      (marker[PORT_XN]),
+    .marker_vc   (marker_vc[PORT_XN]),
+    .restart_in  (restart_in[PORT_XN]),
+    .ready_in    (ready_in[PORT_XN]),
+    .closed      (closed[PORT_XN])
   );
 
   link_input #(
@@ -226,7 +273,16 @@
     .xb_valid    (xb_valid[PORT_YP]),
     .xb_type     (xb_type[PORT_YP]),
     .xb_vc       (xb_vc[PORT_YP]),
-    .drop        (drop[PORT_YP])
+    .drop        (drop[PORT_YP]),
+    .enable      (link_open[PORT_YP]),
+    .busy        (link_busy[PORT_YP]),
+    .state_code  (link_state[PORT_YP]),
+    .down        (link_down[PORT_YP]),
+    .marker      (marker[PORT_YP]),
+    .marker_vc   (marker_vc[PORT_YP]),
+    .restart_in  (restart_in[PORT_YP]),
+    .ready_in    (ready_in[PORT_YP]),
+    .closed      (closed[PORT_YP])
   );
 
   link_input #(
@@ -257,7 +313,16 @@
     .xb_valid    (xb_valid[PORT_YN]),
     .xb_type     (xb_type[PORT_YN]),
     .xb_vc       (xb_vc[PORT_YN]),
-    .drop        (drop[PORT_YN])
+    .drop        (drop[PORT_YN]),
+    .enable      (link_open[PORT_YN]),
+    .busy        (link_busy[PORT_YN]),
+    .state_code  (link_state[PORT_YN]),
+    .down        (link_down[PORT_YN]),
+    .marker      (marker[PORT_YN]),
+    .marker_vc   (marker_vc[PORT_YN]),
+    .restart_in  (restart_in[PORT_YN]),
+    .ready_in    (ready_in[PORT_YN]),
+    .closed      (closed[PORT_YN])
   );
 
   link_input #(
@@ -288,7 +353,16 @@
     .xb_valid    (xb_valid[PORT_ZP]),
     .xb_type     (xb_type[PORT_ZP]),
     .xb_vc       (xb_vc[PORT_ZP]),
-    .drop        (drop[PORT_ZP])
+    .drop        (drop[PORT_ZP]),
+    .enable      (link_open[PORT_ZP]),
+    .busy        (link_busy[PORT_ZP]),
+    .state_code  (link_state[PORT_ZP]),
+    .down        (link_down[PORT_ZP]),
+    .marker      (marker[PORT_ZP]),
+    .marker_vc   (marker_vc[PORT_ZP]),
+    .restart_in  (restart_in[PORT_ZP]),
+    .ready_in    (ready_in[PORT_ZP]),
+    .closed      (closed[PORT_ZP])
   );
 
   link_input #(
@@ -319,7 +393,16 @@
     .xb_valid    (xb_valid[PORT_ZN]),
     .xb_type     (xb_type[PORT_ZN]),
     .xb_vc       (xb_vc[PORT_ZN]),
-    .drop        (drop[PORT_ZN])
+    .drop        (drop[PORT_ZN]),
+    .enable      (link_open[PORT_ZN]),
+    .busy        (link_busy[PORT_ZN]),
+    .state_code  (link_state[PORT_ZN]),
+    .down        (link_down[PORT_ZN]),
+    .marker      (marker[PORT_ZN]),
+    .marker_vc   (marker_vc[PORT_ZN]),
+    .restart_in  (restart_in[PORT_ZN]),
+    .ready_in    (ready_in[PORT_ZN]),
+    .closed      (closed[PORT_ZN])
   );
 
   // injection
@@ -382,8 +465,13 @@
     .last        (last),
     .slot_return (slot_return),
     .ej_free     (ej_free),
+    .link_down   (link_down),
+    .restart_in  (restart_in),
+    .ready_in    (ready_in),
     .grant       (grant),
     .sel         (sel),
+    .link_busy   (link_busy),
+    .given_up    (given_up),
     .hold_valid  (hold_valid),
     .hold_target (hold_target)
   );
@@ -403,6 +491,8 @@
     .in_valid  (xb_valid),
     .in_type   (xb_type),
     .in_vc     (xb_vc),
+    .marker    (marker),
+    .marker_vc (marker_vc),
     .out_flit  (out_flit),
     .out_valid (out_valid),
     .out_type  (out_type),
@@ -456,26 +546,30 @@
 
   // registers
   reg_block u_regs (
-    .clk_core   (clk_core),
-    .rst_core_n (rst_n),
-    .clk_reg    (clk_reg),
-    .rst_reg_n  (reg_rst_n),
-    .scan_en    (scan_en),
-    .reg_req    (reg_req),
-    .reg_write  (reg_write),
-    .reg_addr   (reg_addr),
-    .reg_wdata  (reg_wdata),
-    .reg_ack    (reg_ack),
-    .reg_rdata  (reg_rdata),
-    .node       (node),
-    .drop       (drop),
-    .fw_req     (fw_req),
-    .fw_write   (fw_write),
-    .fw_seq     (fw_seq),
-    .fw_dest    (fw_dest),
-    .fw_wdata   (fw_wdata),
-    .fw_done    (fw_done),
-    .fw_rdata   (fw_rdata)
+    .clk_core    (clk_core),
+    .rst_core_n  (rst_n),
+    .clk_reg     (clk_reg),
+    .rst_reg_n   (reg_rst_n),
+    .scan_en     (scan_en),
+    .reg_req     (reg_req),
+    .reg_write   (reg_write),
+    .reg_addr    (reg_addr),
+    .reg_wdata   (reg_wdata),
+    .reg_ack     (reg_ack),
+    .reg_rdata   (reg_rdata),
+    .node        (node),
+    .drop        (drop),
+    .link_enable (link_enable),
+    .link_state  (link_state),
+    .closed      (closed),
+    .given_up    (given_up),
+    .fw_req      (fw_req),
+    .fw_write    (fw_write),
+    .fw_seq      (fw_seq),
+    .fw_dest     (fw_dest),
+    .fw_wdata    (fw_wdata),
+    .fw_done     (fw_done),
+    .fw_rdata    (fw_rdata)
   );
 
 endmodule
diff -ruN a/rtl/crossbar.sv b/rtl/crossbar.sv
--- a/rtl/crossbar.sv	2026-12-22 05:01:44.103339755 +0000
+++ b/rtl/crossbar.sv	2026-12-22 05:01:44.104969157 +0000
@@ -9,6 +9,8 @@
   input  logic [NUM_PORTS-1:0]                in_valid,
   input  logic [NUM_PORTS-1:0][1:0]           in_type,
   input  logic [NUM_PORTS-1:0]                in_vc,
+  input  logic [NUM_LINKS-1:0]                marker,
+  input  logic [NUM_LINKS-1:0]                marker_vc,
   output logic [NUM_PORTS-1:0][FLIT_W-1:0]    out_flit,
   output logic [NUM_PORTS-1:0]                out_valid,
   output logic [NUM_LINKS-1:0][1:0]           out_type,
@@ -18,6 +20,8 @@
   for (genvar o = 0; o < NUM_PORTS; o++) begin : g_out
 
     logic              load;
+    logic              insert;
+    logic              send;
     logic [FLIT_W-1:0] flit;
     logic [FLIT_W-1:0] flit_q;
     logic              gclk;
@@ -31,18 +35,19 @@
     end
 
     assign load = |(sel[o] & in_valid);
+    assign send = load || insert;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         out_valid[o] <= 1'b0;
       end else begin
-        out_valid[o] <= load;
+        out_valid[o] <= send;
       end
     end
 
     clock_gate u_gate (
       .clk     (clk),
-      .en      (load),
+      .en      (send),
       .test_en (scan_en),
       .gclk    (gclk)
     );
@@ -69,13 +74,19 @@
         end
       end
 
+      // A marker goes out only while the output holds no grant, so the selected type and channel
+      // are 0 and a marker simply sets bits.
+      assign insert = marker[o];
+
       always_ff @(posedge gclk) begin
-        flit_type_q <= flit_type;
-        vc_q <= vc;
+        flit_type_q <= flit_type | {2{insert}};
+        vc_q <= vc | (insert && marker_vc[o]);
       end
 
       assign out_type[o] = flit_type_q;
       assign out_vc[o] = vc_q;
+    end else begin : g_local
+      assign insert = 1'b0;
     end
 
   end
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-22 05:01:44.110646178 +0000
+++ b/rtl/files.f	2026-12-22 05:01:44.112295607 +0000
@@ -6,6 +6,7 @@
 rtl/queue_ram.sv
 rtl/head_buffer.sv
 rtl/vc_queue.sv
+rtl/link_state.sv
 rtl/link_input.sv
 rtl/lfsr.sv
 rtl/inject_ram.sv
diff -ruN a/rtl/link_input.sv b/rtl/link_input.sv
--- a/rtl/link_input.sv	2026-12-22 05:01:44.118307374 +0000
+++ b/rtl/link_input.sv	2026-12-22 05:01:44.120311077 +0000
@@ -26,11 +26,21 @@
   output logic         xb_valid,
   output logic [1:0]   xb_type,
   output logic         xb_vc,
-  output logic         drop
+  output logic         drop,
+  input  logic         enable,
+  input  logic         busy,
+  output logic [1:0]   state_code,
+  output logic         down,
+  output logic         marker,
+  output logic         marker_vc,
+  output logic         restart_in,
+  output logic         ready_in,
+  output logic         closed
 );
 
   localparam logic [1:0] TYPE_HEAD = abacus_pkg::TYPE_HEAD;
   localparam logic [1:0] TYPE_TAIL = abacus_pkg::TYPE_TAIL;
+  localparam logic [1:0] TYPE_MARKER = abacus_pkg::TYPE_MARKER;
 
   // port register
   logic [127:0] in_flit_q;
@@ -54,26 +64,95 @@
     end
   end
 
+  // markers, decoded beside the port register
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      restart_in <= 1'b0;
+      ready_in <= 1'b0;
+    end else begin
+      restart_in <= in_valid && (in_type == TYPE_MARKER) && !in_vc;
+      ready_in <= in_valid && (in_type == TYPE_MARKER) && in_vc;
+    end
+  end
+
+  // link state
+  logic [1:0] open_q;
+  logic [1:0] fill_mask;
+  logic       taking;
+  logic       running;
+
+  link_state u_state (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .enable     (enable),
+    .restart_in (restart_in),
+    .ready_in   (ready_in),
+    .open       (fill_mask != 2'b00),
+    .busy       (busy),
+    .state_code (state_code),
+    .taking     (taking),
+    .running    (running),
+    .down       (down),
+    .marker     (marker),
+    .marker_vc  (marker_vc)
+  );
+
   // packet framing and headless drop
   // A head inside an open packet is kept as a body flit, so heads, tails and descriptors stay in step.
-  logic [1:0] open_q;
+  // Flits are taken in run only, and markers never.
+  logic       flit_in;
   logic       accept;
   logic       is_head;
   logic       is_tail;
+  logic [2:0] left [2];
+  logic       filling;
+  logic       fill_vc;
+  logic       fill_tail;
 
-  assign accept = in_valid_q && (open_q[in_vc_q] || (in_type_q == TYPE_HEAD));
+  assign flit_in = in_valid_q && (in_type_q != TYPE_MARKER);
+  assign accept = taking && flit_in && (open_q[in_vc_q] || (in_type_q == TYPE_HEAD));
   assign is_head = accept && !open_q[in_vc_q];
   assign is_tail = in_type_q == TYPE_TAIL;
 
+  // A restart marker in run hands the open packets over to closing, which writes one filler flit
+  // per cycle into the lower channel still open.
+  assign filling = fill_mask != 2'b00;
+  assign fill_vc = !fill_mask[0];
+  assign fill_tail = left[fill_vc] == 3'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       open_q <= '0;
+      fill_mask <= '0;
       drop <= 1'b0;
+      closed <= 1'b0;
     end else begin
       if (accept) begin
         open_q[in_vc_q] <= !is_tail;
       end
-      drop <= in_valid_q && !accept;
+      if (taking && restart_in) begin
+        open_q <= '0;
+        fill_mask <= open_q;
+      end
+      if (filling && fill_tail) begin
+        fill_mask[fill_vc] <= 1'b0;
+      end
+      drop <= taking && flit_in && !accept;
+      closed <= filling && fill_tail;
+    end
+  end
+
+  // flits still to come in each open packet, less one
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      left[0] <= '0;
+      left[1] <= '0;
+    end else if (is_head) begin
+      left[in_vc_q] <= in_flit_q[abacus_pkg::LEN_LSB +: 3];
+    end else if (accept) begin
+      left[in_vc_q] <= left[in_vc_q] - 3'd1;
+    end else if (filling) begin
+      left[fill_vc] <= left[fill_vc] - 3'd1;
     end
   end
 
@@ -210,19 +289,26 @@
     end
   end
 
-  // queues
+  // queues, fed by the port register or by the filler
   logic [1:0][127:0] head_flit;
   logic [1:0]        next_valid;
   logic [1:0][1:0]   next_type;
+  logic              enq_valid;
+  logic              enq_vc;
+  logic              enq_tail;
+
+  assign enq_valid = accept || filling;
+  assign enq_vc = filling ? fill_vc : in_vc_q;
+  assign enq_tail = filling ? fill_tail : is_tail;
 
   vc_queue u_queue (
     .clk        (clk),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
-    .enq_valid  (accept),
-    .enq_vc     (in_vc_q),
+    .enq_valid  (enq_valid),
+    .enq_vc     (enq_vc),
     .enq_flit   (in_flit_q),
-    .enq_tail   (is_tail),
+    .enq_tail   (enq_tail),
     .pop        ({consume && send_vc, consume && !send_vc}),
     .urgent_vc  (send_vc),
     .head_flit  (head_flit),
@@ -235,6 +321,42 @@
   // the grant cycle. The crossbar only takes it once the output is held.
   assign xb_flit = head_flit[send_vc];
 
+  // slot returns
+  // Packets in the unit are counted from head to departing tail. On entering run the free slots are
+  // owed to the neighbor, and each channel sends one pulse per cycle while it owes any, so a tail
+  // that meets the announcement is added to it and sent later. Nothing is sent in restart or ready.
+  logic [1:0]      tail_out;
+  logic [1:0]      pulse;
+  logic [2:0]      resident [2];
+  logic [2:0]      resident_next [2];
+  logic [2:0]      owed [2];
+
+  always_comb begin
+    for (int v = 0; v < 2; v++) begin
+      tail_out[v] = last && (send_vc == 1'(v));
+      pulse[v] = (owed[v] != 3'd0) || tail_out[v];
+      resident_next[v] = resident[v] + 3'(is_head && (in_vc_q == 1'(v))) - 3'(tail_out[v]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      resident[0] <= '0;
+      resident[1] <= '0;
+      owed[0] <= '0;
+      owed[1] <= '0;
+    end else begin
+      for (int v = 0; v < 2; v++) begin
+        resident[v] <= resident_next[v];
+        if (running) begin
+          owed[v] <= owed[v] + 3'(tail_out[v]) - 3'(pulse[v]);
+        end else begin
+          owed[v] <= 3'(abacus_pkg::SLOTS) - resident_next[v];
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       xb_valid <= 1'b0;
@@ -243,7 +365,7 @@
     end else begin
       xb_valid <= next_valid[send_vc_next];
       last <= next_valid[send_vc_next] && (next_type[send_vc_next] == TYPE_TAIL);
-      out_credit <= {last && send_vc, last && !send_vc};
+      out_credit <= running ? pulse : 2'b00;
     end
   end
 
diff -ruN a/rtl/link_state.sv b/rtl/link_state.sv
--- a/rtl/link_state.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/link_state.sv	2026-12-22 05:01:44.127384062 +0000
@@ -0,0 +1,85 @@
+module link_state (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       enable,
+  input  logic       restart_in,
+  input  logic       ready_in,
+  input  logic       open,
+  input  logic       busy,
+  output logic [1:0] state_code,
+  output logic       taking,
+  output logic       running,
+  output logic       down,
+  output logic       marker,
+  output logic       marker_vc
+);
+
+  // CLOSE is the closing and draining part of run, and reads as RUN
+  typedef enum logic [1:0] {
+    RESTART,
+    READY,
+    RUN,
+    CLOSE
+  } state_t;
+
+  state_t state;
+  state_t state_next;
+  logic   shown_ready;
+  logic   sent_ready;
+
+  // The output register shows the marker of a state one cycle later, so a ready marker has left
+  // on the pins once the state has been READY for two cycles.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shown_ready <= 1'b0;
+      sent_ready <= 1'b0;
+    end else begin
+      shown_ready <= state == READY;
+      sent_ready <= (state == READY) && shown_ready;
+    end
+  end
+
+  always_comb begin
+    state_next = state;
+    case (state)
+      RESTART: begin
+        if (enable && (restart_in || ready_in)) begin
+          state_next = READY;
+        end
+      end
+      READY: begin
+        if (ready_in && sent_ready) begin
+          state_next = RUN;
+        end
+      end
+      RUN: begin
+        if (restart_in) begin
+          state_next = CLOSE;
+        end
+      end
+      default: begin
+        if (!open && !busy) begin
+          state_next = READY;
+        end
+      end
+    endcase
+  end
+
+  // taking gates the enqueue path, so it gets a flop of its own
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state <= RESTART;
+      taking <= 1'b0;
+    end else begin
+      state <= state_next;
+      taking <= state_next == RUN;
+    end
+  end
+
+  assign state_code = (state == CLOSE) ? RUN : state;
+  assign running = state[1];
+  assign down = state != RUN;
+  assign marker = !state[1];
+  assign marker_vc = state[0];
+
+endmodule
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv	2026-12-22 05:01:44.134347021 +0000
+++ b/rtl/reg_block.sv	2026-12-22 05:01:44.136403372 +0000
@@ -14,6 +14,10 @@
   // core registers
   output logic [7:0]  node,
   input  logic [5:0]  drop,
+  output logic [5:0]       link_enable,
+  input  logic [5:0][1:0]  link_state,
+  input  logic [5:0]       closed,
+  input  logic [5:0][3:0]  given_up,
   // injection SRAM access
   output logic        fw_req,
   output logic        fw_write,
@@ -64,6 +68,10 @@
     .answer_rdata (answer_rdata),
     .node         (node),
     .drop         (drop),
+    .link_enable  (link_enable),
+    .link_state   (link_state),
+    .closed       (closed),
+    .given_up     (given_up),
     .fw_req       (fw_req),
     .fw_write     (fw_write),
     .fw_seq       (fw_seq),
diff -ruN a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv	2026-12-22 05:01:44.144917967 +0000
+++ b/rtl/reg_core.sv	2026-12-22 05:01:44.147012469 +0000
@@ -13,6 +13,10 @@
   // registers
   output logic [7:0]  node,
   input  logic [5:0]  drop,
+  output logic [5:0]       link_enable,
+  input  logic [5:0][1:0]  link_state,
+  input  logic [5:0]       closed,
+  input  logic [5:0][3:0]  given_up,
   // injection SRAM access
   output logic        fw_req,
   output logic        fw_write,
@@ -42,6 +46,10 @@
   logic        drop_access;
   logic [2:0]  drop_index;
   logic [15:0] drop_count [6];
+  logic        link_access;
+  logic [2:0]  link_index;
+  logic [7:0]  closed_count [6];
+  logic [7:0]  given_count [6];
   logic [31:0] local_rdata;
   logic        rdata_load;
   logic [31:0] rdata_next;
@@ -116,6 +124,8 @@
   assign node_access = (access_addr == 16'h0000);
   assign drop_access = (access_addr[15:3] == 13'h0002) && (access_addr[2:0] < 3'd6);
   assign drop_index = access_addr[2:0];
+  assign link_access = (access_addr[15:3] == 13'h0004) && (access_addr[2:0] < 3'd6);
+  assign link_index = access_addr[2:0];
   assign sram_access = (access_addr[15:8] == 8'h01) || (access_addr[15:8] == 8'h02);
 
   assign fw_write = access_write;
@@ -149,12 +159,40 @@
     end
   end
 
+  // link registers, an event in the cycle of a write counts after the clear
+  for (genvar k = 0; k < 6; k++) begin : g_link
+    logic       write;
+    logic [8:0] given_sum;
+
+    assign write = (state == EXECUTE) && link_access && access_write && (link_index == 3'(k));
+    assign given_sum = {1'b0, given_count[k]} + 9'(given_up[k]);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        link_enable[k] <= 1'b0;
+        closed_count[k] <= 8'd0;
+        given_count[k] <= 8'd0;
+      end else if (write) begin
+        link_enable[k] <= access_wdata[0];
+        closed_count[k] <= 8'(closed[k]);
+        given_count[k] <= 8'(given_up[k]);
+      end else begin
+        if (closed[k] && (closed_count[k] != 8'hff)) begin
+          closed_count[k] <= closed_count[k] + 8'd1;
+        end
+        given_count[k] <= given_sum[8] ? 8'hff : given_sum[7:0];
+      end
+    end
+  end
+
   always_comb begin
     local_rdata = 32'd0;
     if (node_access) begin
       local_rdata = {24'd0, node};
     end else if (drop_access) begin
       local_rdata = {16'd0, drop_count[drop_index]};
+    end else if (link_access) begin
+      local_rdata = {8'd0, given_count[link_index], closed_count[link_index], 5'd0, link_state[link_index], link_enable[link_index]};
     end
   end
 
diff -ruN a/rtl/switch_alloc.sv b/rtl/switch_alloc.sv
--- a/rtl/switch_alloc.sv	2026-12-22 05:01:44.154653338 +0000
+++ b/rtl/switch_alloc.sv	2026-12-22 05:01:44.157046650 +0000
@@ -14,8 +14,13 @@
   input  logic [NUM_PORTS-1:0]                last,
   input  logic [NUM_LINKS-1:0][1:0]           slot_return,
   input  logic                                ej_free,
+  input  logic [NUM_LINKS-1:0]                link_down,
+  input  logic [NUM_LINKS-1:0]                restart_in,
+  input  logic [NUM_LINKS-1:0]                ready_in,
   output logic [NUM_PORTS-1:0]                grant,
   output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel,
+  output logic [NUM_LINKS-1:0]                link_busy,
+  output logic [NUM_LINKS-1:0][3:0]           given_up,
   output logic [NUM_PORTS-1:0][1:0]           hold_valid,
   output logic [NUM_PORTS-1:0][1:0][3:0]      hold_target
 );
@@ -164,6 +169,15 @@
     end
   end
 
+  // copy of the link outputs' busy flags for the link ends, to keep their wires off out_busy
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      link_busy <= '0;
+    end else begin
+      link_busy <= output_won[NUM_LINKS-1:0] | (link_busy & ~owner_last[NUM_LINKS-1:0]);
+    end
+  end
+
   // reservations
   // This logic starts from registers only, the registered grant included, to add no load behind
   // the wavefront. A reservation therefore ends in the cycle after its owner's grant, and one taken
@@ -454,13 +468,37 @@
     end
   end
 
+  // Counts are 0 while the link is not in run and in any cycle with a marker. A grant made in the
+  // cycle of a restart marker takes its slot after the counts went to 0, so its take is given up
+  // with the rest instead of being subtracted.
+  logic [NUM_LINKS-1:0][1:0][2:0] slots_kept;
   logic [NUM_LINKS-1:0][1:0][2:0] slots_next;
+  logic [NUM_LINKS-1:0]           zero;
+  logic [NUM_LINKS-1:0]           stopping;
+  logic [NUM_LINKS-1:0][3:0]      given_next;
+
+  assign zero = link_down | restart_in | ready_in;
+  assign stopping = restart_in & ~link_down;
 
   always_comb begin
     for (int o = 0; o < NUM_LINKS; o++) begin
       for (int v = 0; v < 2; v++) begin
-        slots_next[o][v] = slots[o][v] - 3'(slot_take[o][v]) + 3'(slot_return[o][v]);
+        slots_kept[o][v] = slots[o][v] - 3'(slot_take[o][v]) + 3'(slot_return[o][v]);
+        slots_next[o][v] = zero[o] ? 3'd0 : slots_kept[o][v];
       end
+      if (stopping[o]) begin
+        given_next[o] = 4'(2 * SLOTS) - {1'b0, slots_kept[o][0]} - {1'b0, slots_kept[o][1]};
+      end else begin
+        given_next[o] = 4'(slot_take[o][0] && link_down[o]) + 4'(slot_take[o][1] && link_down[o]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      given_up <= '0;
+    end else begin
+      given_up <= given_next;
     end
   end
 
@@ -468,9 +506,9 @@
     if (!rst_n) begin
       for (int o = 0; o < NUM_LINKS; o++) begin
         for (int v = 0; v < 2; v++) begin
-          slots[o][v] <= 3'(SLOTS);
-          has_one[o][v] <= 1'b1;
-          has_two[o][v] <= 1'b1;
+          slots[o][v] <= 3'd0;
+          has_one[o][v] <= 1'b0;
+          has_two[o][v] <= 1'b0;
         end
       end
     end else begin
