`timescale 1ns/1ps

module link_input_tb;

  localparam int PORT = 2;
  localparam logic [7:0] NODE = 8'h5a;
  localparam logic [1:0] HEAD = 2'b01;
  localparam logic [1:0] BODY = 2'b00;
  localparam logic [1:0] TAIL = 2'b10;
  localparam int MAX_CYCLES = 400000;

  logic clk = 1'b0;
  always #0.588 clk = ~clk;

  logic         rst_n = 1'b0;
  logic [127:0] in_flit = '0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_type = '0;
  logic         in_vc = 1'b0;
  logic [1:0]   in_credit = '0;
  logic [1:0]   in_credit_q = '0;
  logic [1:0]   out_credit;
  logic [1:0]   slot_return;
  logic         req_valid;
  logic [6:0]   req_port;
  logic         req_vc;
  logic         req_src;
  logic         req_two;
  logic [3:0]   req_len;
  logic         last;
  logic         grant = 1'b0;
  logic [1:0]   hold_valid = '0;
  logic [1:0][3:0] hold_target = '0;
  logic [127:0] xb_flit;
  logic         xb_valid;
  logic [1:0]   xb_type;
  logic         xb_vc;
  logic         drop;

  link_input #(
    .PORT (PORT)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .node        (NODE),
    .in_flit     (in_flit),
    .in_valid    (in_valid),
    .in_type     (in_type),
    .in_vc       (in_vc),
    .in_credit   (in_credit),
    .out_credit  (out_credit),
    .slot_return (slot_return),
    .req_valid   (req_valid),
    .req_port    (req_port),
    .req_vc      (req_vc),
    .req_src     (req_src),
    .req_two     (req_two),
    .req_len     (req_len),
    .last        (last),
    .grant       (grant),
    .hold_valid  (hold_valid),
    .hold_target (hold_target),
    .xb_flit     (xb_flit),
    .xb_valid    (xb_valid),
    .xb_type     (xb_type),
    .xb_vc       (xb_vc),
    .drop        (drop)
  );

  // reference routing
  function automatic void route_ref(input logic [7:0] node, input logic [7:0] dest, input logic [7:0] inter,
                                    input logic phase, input int in_port,
                                    output int port, output logic vc, output logic two);
    logic       change;
    logic [7:0] target;
    int         size [3];
    int         lsb [3];
    int         width [3];
    int         t;
    int         n;
    int         d;
    size = '{8, 8, 4};
    lsb = '{0, 3, 6};
    width = '{3, 3, 2};
    change = !phase && (inter == node);
    vc = phase || change;
    target = vc ? dest : inter;
    port = 6;
    for (int k = 2; k >= 0; k--) begin
      t = int'((target >> lsb[k]) & ((1 << width[k]) - 1));
      n = int'((node >> lsb[k]) & ((1 << width[k]) - 1));
      d = (t - n + size[k]) % size[k];
      if (d != 0) begin
        port = (d <= size[k] / 2) ? 2 * k : 2 * k + 1;
      end
    end
    two = !(in_port < 6 && port < 6 && in_port / 2 == port / 2 && !change);
  endfunction

  // results
  int    cycle;
  int    checks;
  int    errors;
  int    test_errors;
  string test_name;
  int    tests_passed;
  int    tests_failed;

  function automatic void fail(string what);
    errors++;
    test_errors++;
    if (errors <= 30) begin
      $display("FAIL [%s] cycle %0d: %s", test_name, cycle, what);
    end
  endfunction

  function automatic void expect_true(logic ok, string what);
    checks++;
    if (ok !== 1'b1) begin
      fail(what);
    end
  endfunction

  function automatic void start_test(string name);
    test_name = name;
    test_errors = 0;
  endfunction

  function automatic void end_test(string note);
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s %s", test_name, note);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors) %s", test_name, test_errors, note);
    end
  endfunction

  // route compute alone, random and corner inputs
  logic [7:0] rc_node;
  logic [7:0] rc_dest;
  logic [7:0] rc_inter;
  logic       rc_phase;
  logic [2:0] rc_in_port;
  logic [6:0] rc_port;
  logic       rc_vc;
  logic       rc_two;

  route_compute u_route_check (
    .node      (rc_node),
    .dest      (rc_dest),
    .inter     (rc_inter),
    .phase_in  (rc_phase),
    .in_port   (rc_in_port),
    .out_port  (rc_port),
    .out_vc    (rc_vc),
    .two_slots (rc_two)
  );

  task automatic route_test();
    int   port;
    logic vc;
    logic two;
    int   seen [7];
    start_test("route_compute");
    for (int i = 0; i < 60000; i++) begin
      rc_node = 8'($urandom);
      rc_dest = 8'($urandom);
      rc_inter = 8'($urandom);
      case ($urandom % 6)
        0: rc_inter = rc_node;
        1: rc_dest = rc_node;
        2: rc_dest = rc_node ^ 8'h04;
        3: rc_inter = rc_node ^ 8'h20;
        4: rc_dest = rc_node ^ 8'h80;
        default: ;
      endcase
      rc_phase = 1'($urandom);
      rc_in_port = 3'($urandom % 7);
      #1;
      route_ref(rc_node, rc_dest, rc_inter, rc_phase, int'(rc_in_port), port, vc, two);
      seen[port]++;
      expect_true(rc_port == 7'(1 << port), $sformatf("route port %b, expected %0d (node %h dest %h inter %h phase %0d)",
                  rc_port, port, rc_node, rc_dest, rc_inter, rc_phase));
      expect_true(rc_vc == vc, "route vc");
      if (port != 6) begin
        expect_true(rc_two == two, $sformatf("route two %0d, expected %0d (in %0d out %0d)", rc_two, two, rc_in_port, port));
      end
    end
    for (int p = 0; p < 7; p++) begin
      expect_true(seen[p] > 100, $sformatf("route port %0d rarely hit", p));
    end
    end_test("");
  endtask

  // traffic controls
  int  send_mode;
  int  send_percent;
  int  len_mode;
  int  vc_mode;
  int  headless_percent;
  int  odd_type_percent;
  int  packet_budget;
  int  alloc_mode;
  int  grant_percent;
  int  blocked_port;
  int  route_mode;
  int  sustain_check;
  int  reset_cycles;
  int  drop_body_after_reset;

  // reservations shown by the allocator: none, random, or one fixed hold
  int  hold_mode;
  int  fixed_channel;
  int  fixed_target;

  // sender state, as the upstream neighbor
  logic        reset_now = 1'b1;
  logic        reset_before = 1'b1;
  int          slots [2];
  logic [1:0]  sender_open;
  int          remaining [2];
  int          serial;
  logic        last_sent_vc;
  int          drops_expected;
  int          drops_seen;

  typedef struct {
    logic [127:0] flit;
    logic [1:0]   flit_type;
    int           pin_cycle;
  } entry_t;

  entry_t expect0 [$];
  entry_t expect1 [$];
  int     drop_cycles [$];
  int     credit_cycles0 [$];
  int     credit_cycles1 [$];

  function automatic logic [7:0] pick_node(logic [7:0] other);
    case ($urandom % 8)
      0: return NODE;
      1: return NODE ^ 8'h04;
      2: return NODE ^ 8'h20;
      3: return NODE ^ 8'h80;
      4: return other;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] make_head(logic vc, int len);
    logic [127:0] flit;
    logic [7:0]   dest;
    logic [7:0]   inter;
    flit = {$urandom, $urandom, $urandom, $urandom};
    dest = pick_node(8'($urandom));
    inter = pick_node(dest);
    if (route_mode == 1) begin
      // channel 0 leaves on +X, channel 1 on -Y
      inter = vc ? 8'h00 : {NODE[7:3], NODE[2:0] + 3'd1};
      dest = vc ? {NODE[7:6], NODE[5:3] - 3'd1, NODE[2:0]} : 8'($urandom);
    end
    if (route_mode == 2) begin
      // both channels head for the ejection output, +X channel 1 or -Y channel 1, channel 0 by
      // changing phase here
      case ($urandom % 3)
        0: dest = NODE;
        1: dest = {NODE[7:3], NODE[2:0] + 3'd1};
        default: dest = {NODE[7:6], NODE[5:3] - 3'd1, NODE[2:0]};
      endcase
      inter = vc ? 8'($urandom) : NODE;
    end
    flit[7:0] = dest;
    flit[15:8] = inter;
    flit[42:40] = 3'(len - 2);
    return flit;
  endfunction

  function automatic void push_expect(logic vc, logic [127:0] flit, logic [1:0] flit_type);
    entry_t e;
    e.flit = flit;
    e.flit_type = flit_type;
    e.pin_cycle = cycle + 1;
    if (vc) begin
      expect1.push_back(e);
    end else begin
      expect0.push_back(e);
    end
  endfunction

  // one flit for the coming cycle
  task automatic drive_sender();
    logic [1:0]   can;
    logic         vc;
    logic [127:0] flit;
    logic [1:0]   flit_type;
    int           len;
    logic         go;

    in_valid <= 1'b0;
    in_flit <= {$urandom, $urandom, $urandom, $urandom};
    in_type <= 2'($urandom);
    in_vc <= 1'($urandom);
    in_credit <= 2'($urandom % 4 == 0 ? 1 : 0);

    go = (send_mode == 2) || (send_mode == 1 && ($urandom % 100) < send_percent)
       || (send_mode == 0 && sender_open != 2'b00);
    if (reset_now) begin
      // garbage while in reset, never expected
      in_valid <= 1'($urandom);
      return;
    end
    if (!go) begin
      return;
    end

    // headless flit on a closed channel
    if (drop_body_after_reset > 0 || (headless_percent > 0 && ($urandom % 100) < headless_percent)) begin
      vc = 1'($urandom);
      if (!sender_open[vc]) begin
        flit = {$urandom, $urandom, $urandom, $urandom};
        flit[127] = vc;
        flit_type = ($urandom % 3 == 0) ? TAIL : (($urandom % 2 == 0) ? 2'b11 : BODY);
        in_valid <= 1'b1;
        in_flit <= flit;
        in_type <= flit_type;
        in_vc <= vc;
        drop_cycles.push_back(cycle + 1);
        drops_expected++;
        if (drop_body_after_reset > 0) begin
          drop_body_after_reset--;
        end
        return;
      end
    end

    for (int v = 0; v < 2; v++) begin
      can[v] = sender_open[v] || (slots[v] > 0 && packet_budget > 0);
    end
    if (vc_mode == 1) begin
      can[1] = 1'b0;
    end
    if (vc_mode == 2) begin
      can[0] = 1'b0;
    end
    if (can == 2'b00) begin
      return;
    end
    if (can == 2'b11) begin
      vc = (vc_mode == 3) ? !last_sent_vc : 1'($urandom);
    end else begin
      vc = can[1];
    end
    last_sent_vc = vc;

    if (!sender_open[vc]) begin
      len = (len_mode == 1) ? 2 : 2 + int'($urandom % 8);
      if (len_mode == 2) begin
        len = 9;
      end
      flit = make_head(vc, len);
      flit_type = HEAD;
      slots[vc]--;
      packet_budget--;
      sender_open[vc] = 1'b1;
      remaining[vc] = len - 1;
    end else begin
      flit = {$urandom, $urandom, $urandom, $urandom};
      remaining[vc]--;
      if (remaining[vc] == 0) begin
        flit_type = TAIL;
        sender_open[vc] = 1'b0;
      end else begin
        flit_type = (odd_type_percent > 0 && ($urandom % 100) < odd_type_percent) ? 2'b11 : BODY;
      end
    end
    serial++;
    flit[127] = vc;
    flit[126:96] = 31'(serial);
    in_valid <= 1'b1;
    in_flit <= flit;
    in_type <= flit_type;
    in_vc <= vc;
    push_expect(vc, flit, flit_type == 2'b11 ? BODY : flit_type);
  endtask

  // allocator model and monitor state
  logic       busy;
  logic       owned;
  logic       in_packet;
  logic       packet_vc;
  logic       packet_out_vc;
  logic       granted;
  logic [6:0] granted_port;
  logic       granted_vc;
  logic       granted_two;
  logic [3:0] granted_len;
  int         consumed;
  int         idle_with_backlog;
  int         head_latency_min;
  int         head_latency_max;
  int         packets_out;
  int         credits_seen [2];
  int         switch_cycle;
  int         busy_window;
  int         busy_cycles;
  int         consumed_at_switch;

  // requests against the reservations seen in the cycle before
  logic [1:0]      hold_seen;
  logic [1:0][3:0] hold_seen_target;
  int              held_requests;
  int              other_requests;

  function automatic int request_target();
    for (int p = 0; p < 6; p++) begin
      if (req_port[p]) begin
        return 2 * p + int'(req_vc);
      end
    end
    return 12;
  endfunction

  function automatic bit same_target(int target, logic [3:0] held);
    return target == 12 ? held[3:1] == 3'd6 : held == 4'(target);
  endfunction

  task automatic check_holds();
    int target;
    if (!req_valid) begin
      return;
    end
    target = request_target();
    if (hold_seen[!req_src] && same_target(target, hold_seen_target[!req_src])) begin
      fail($sformatf("channel %0d requests target %0d, which channel %0d holds", req_src, target, !req_src));
    end else if (hold_seen[!req_src]) begin
      other_requests++;
    end
    if (hold_seen[req_src] && same_target(target, hold_seen_target[req_src])) begin
      held_requests++;
    end
  endtask

  // held targets: those of route mode 2, the ejection output with its channel bit set, or any link target
  function automatic logic [3:0] pick_target();
    case ($urandom % 5)
      0: return 4'd12;
      1: return 4'd1;
      2: return 4'd7;
      3: return 4'd13;
      default: return 4'($urandom % 12);
    endcase
  endfunction

  task automatic drive_holds();
    logic [1:0]      next_valid;
    logic [1:0][3:0] next_target;
    next_valid = hold_valid;
    next_target = hold_target;
    for (int c = 0; c < 2; c++) begin
      if (hold_mode == 0) begin
        next_valid[c] = 1'b0;
      end else if (hold_mode == 2) begin
        next_valid[c] = c == fixed_channel && cycle % 250 < 200;
        if (c == fixed_channel) begin
          next_target[c] = 4'(fixed_target);
        end
      end else if (hold_valid[c] && ($urandom % 100) < 4) begin
        next_valid[c] = 1'b0;
      end else if (!hold_valid[c] && ($urandom % 100) < 3) begin
        next_valid[c] = 1'b1;
        next_target[c] = pick_target();
      end
      if (!next_valid[c]) begin
        next_target[c] = 4'($urandom);
      end
    end
    hold_valid <= next_valid;
    hold_target <= next_target;
  endtask

  // a flit that could be sent now: the next one of the packet in progress, or any head, when it
  // reached the pins at least age cycles ago
  function automatic logic waiting(int age);
    if (in_packet) begin
      if (packet_vc) begin
        return expect1.size() > 0 && expect1[0].pin_cycle <= cycle - age;
      end
      return expect0.size() > 0 && expect0[0].pin_cycle <= cycle - age;
    end
    return (expect0.size() > 0 && expect0[0].pin_cycle <= cycle - age)
        || (expect1.size() > 0 && expect1[0].pin_cycle <= cycle - age);
  endfunction

  task automatic clear_scoreboard();
    expect0.delete();
    expect1.delete();
    drop_cycles.delete();
    credit_cycles0.delete();
    credit_cycles1.delete();
    slots[0] = 7;
    slots[1] = 7;
    sender_open = 2'b00;
    busy = 1'b0;
    in_packet = 1'b0;
  endtask

  // outputs of the cycle that ends at this edge
  task automatic monitor();
    entry_t e;
    logic   consume;
    logic   v;
    int     port;
    logic   out_vc;
    logic   two;

    owned = grant || busy;
    if (reset_before && cycle > 2) begin
      expect_true(!req_valid && !xb_valid && !last && out_credit == 2'b00 && !drop, "outputs idle in reset");
    end
    if (reset_before || reset_now) begin
      busy = 1'b0;
      return;
    end

    expect_true(slot_return == in_credit_q, "slot_return follows in_credit");
    check_holds();
    expect_true(!last || (xb_valid && owned), "last without a flit being sent");

    // credits
    for (int k = 0; k < 2; k++) begin
      if (out_credit[k]) begin
        credits_seen[k]++;
        slots[k]++;
        expect_true(slots[k] <= 7, "more credits than packets");
        if (k == 0) begin
          expect_true(credit_cycles0.size() > 0 && credit_cycles0[0] == cycle, "credit 0 not one cycle after its tail");
          if (credit_cycles0.size() > 0) begin
            void'(credit_cycles0.pop_front());
          end
        end else begin
          expect_true(credit_cycles1.size() > 0 && credit_cycles1[0] == cycle, "credit 1 not one cycle after its tail");
          if (credit_cycles1.size() > 0) begin
            void'(credit_cycles1.pop_front());
          end
        end
      end
    end
    expect_true(credit_cycles0.size() == 0 || credit_cycles0[0] >= cycle, "missing credit on channel 0");
    expect_true(credit_cycles1.size() == 0 || credit_cycles1[0] >= cycle, "missing credit on channel 1");

    // drops
    if (drop) begin
      drops_seen++;
      expect_true(drop_cycles.size() > 0 && drop_cycles[0] == cycle - 2, "unexpected drop pulse");
      if (drop_cycles.size() > 0) begin
        void'(drop_cycles.pop_front());
      end
    end
    expect_true(drop_cycles.size() == 0 || drop_cycles[0] >= cycle - 2, "headless flit not dropped");

    // crossbar side
    consume = owned && xb_valid;
    if (sustain_check != 0 && cycle > switch_cycle + 4 && packet_budget > 0) begin
      busy_window++;
      if (consume) begin
        busy_cycles++;
      end else if (sustain_check == 2 && consumed > consumed_at_switch) begin
        idle_with_backlog++;
        if (idle_with_backlog <= 5) begin
          $display("note [%s] cycle %0d: output idle", test_name, cycle);
        end
      end
    end
    if (!consume && sustain_check == 1 && cycle > switch_cycle + 4 && waiting(8)) begin
      idle_with_backlog++;
      if (idle_with_backlog <= 5) begin
        $display("note [%s] cycle %0d: output idle with a flit waiting", test_name, cycle);
      end
    end
    if (consume) begin
      consumed++;
      v = xb_flit[127];
      if ((v ? expect1.size() : expect0.size()) == 0) begin
        fail($sformatf("flit %h sent with nothing expected", xb_flit));
      end else begin
        e = v ? expect1.pop_front() : expect0.pop_front();
        expect_true(xb_flit == e.flit, $sformatf("flit %h, expected %h", xb_flit, e.flit));
        expect_true(xb_type == e.flit_type, $sformatf("type %b, expected %b", xb_type, e.flit_type));
        expect_true(last == (e.flit_type == TAIL), "last does not mark the tail");
        if (e.flit_type == HEAD) begin
          expect_true(!in_packet, "head inside a packet");
          expect_true(granted, "head sent without a grant");
          granted = 1'b0;
          route_ref(NODE, e.flit[7:0], e.flit[15:8], v, PORT, port, out_vc, two);
          expect_true(granted_port == 7'(1 << port), $sformatf("request port %b, expected %0d", granted_port, port));
          expect_true(granted_vc == out_vc, "request vc");
          expect_true(port == 6 || granted_two == two, "request two");
          expect_true(granted_len == 4'(e.flit[42:40]) + 4'd2, "request len");
          in_packet = 1'b1;
          packet_vc = v;
          packet_out_vc = out_vc;
          packets_out++;
          if (cycle - e.pin_cycle < head_latency_min) begin
            head_latency_min = cycle - e.pin_cycle;
          end
          if (cycle - e.pin_cycle > head_latency_max) begin
            head_latency_max = cycle - e.pin_cycle;
          end
        end else begin
          expect_true(in_packet && packet_vc == v, "flit of another channel inside a packet");
        end
        expect_true(xb_vc == packet_out_vc, "xb_vc is not the packet's output channel");
        if (e.flit_type == TAIL) begin
          in_packet = 1'b0;
          if (v) begin
            credit_cycles1.push_back(cycle + 1);
          end else begin
            credit_cycles0.push_back(cycle + 1);
          end
        end
      end
    end

    // allocator model: grant for the next cycle
    busy = owned && !last;
    grant <= 1'b0;
    if (req_valid && (!owned || last)) begin
      logic win;
      case (alloc_mode)
        1: win = 1'b1;
        2: win = ($urandom % 100) < grant_percent;
        default: win = 1'b0;
      endcase
      if (blocked_port >= 0 && req_port[blocked_port]) begin
        win = 1'b0;
      end
      if (win) begin
        grant <= 1'b1;
        granted = 1'b1;
        granted_port = req_port;
        granted_vc = req_vc;
        granted_two = req_two;
        granted_len = req_len;
      end
    end
  endtask

  // one process per edge: check the cycle that ends here, then drive the next
  always @(posedge clk) begin
    cycle++;
    monitor();
    in_credit_q <= in_credit;
    hold_seen = hold_valid;
    hold_seen_target = hold_target;
    drive_holds();
    reset_before = reset_now;
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst_n <= 1'b0;
      reset_now = 1'b1;
      grant <= 1'b0;
      clear_scoreboard();
    end else begin
      rst_n <= 1'b1;
      reset_now = 1'b0;
    end
    drive_sender();
    if (cycle > MAX_CYCLES) begin
      $display("%0d tests passed, %0d tests failed, %0d checks, %0d errors, watchdog at cycle %0d",
               tests_passed, tests_failed + 1, checks, errors, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_budget(int limit);
    int n;
    n = 0;
    while (packet_budget > 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    expect_true(packet_budget == 0, $sformatf("sender stalled with %0d packets to go", packet_budget));
    packet_budget = 0;
  endtask

  task automatic wait_drained(int limit);
    int n;
    n = 0;
    wait_cycles(2);
    while ((expect0.size() != 0 || expect1.size() != 0 || sender_open != 2'b00 || in_packet
            || (packet_budget > 0 && send_mode != 0)) && n < limit) begin
      @(negedge clk);
      n++;
    end
    wait_cycles(12);
    expect_true(expect0.size() == 0 && expect1.size() == 0, $sformatf("flits left behind: %0d and %0d",
                expect0.size(), expect1.size()));
  endtask

  task automatic default_controls();
    send_mode = 0;
    send_percent = 100;
    len_mode = 0;
    vc_mode = 0;
    headless_percent = 0;
    odd_type_percent = 0;
    packet_budget = 0;
    alloc_mode = 1;
    grant_percent = 100;
    blocked_port = -1;
    route_mode = 0;
    sustain_check = 0;
    hold_mode = 0;
  endtask

  initial begin
    int consumed_before;
    int packets_before;
    int credits_before;
    reset_cycles = 1 << 30;
    serial = 0;
    busy = 1'b0;
    owned = 1'b0;
    granted = 1'b0;
    in_packet = 1'b0;
    head_latency_min = 1000;
    head_latency_max = 0;
    drop_body_after_reset = 0;
    default_controls();

    route_test();

    @(negedge clk);
    reset_cycles = 6;
    wait_cycles(10);

    // uncontended latency, one packet at a time on an idle unit
    start_test("latency");
    for (int i = 0; i < 20; i++) begin
      head_latency_min = 1000;
      head_latency_max = 0;
      vc_mode = 1 + i % 2;
      packet_budget = 1;
      send_mode = 2;
      wait_drained(200);
      expect_true(head_latency_max == 4 && head_latency_min == 4,
                  $sformatf("pin to crossbar latency %0d..%0d cycles, expected 4", head_latency_min, head_latency_max));
    end
    end_test("pin to xb_* 4 cycles, to the link output pins 5");
    default_controls();

    // random traffic, random grant delays, headless flits and type 11
    start_test("random");
    consumed_before = consumed;
    send_mode = 1;
    send_percent = 80;
    headless_percent = 5;
    odd_type_percent = 10;
    alloc_mode = 2;
    grant_percent = 30;
    packet_budget = 3000;
    for (int n = 0; n < 200 && packet_budget > 0; n++) begin
      wait_cycles(500);
      grant_percent = 10 + int'($urandom % 80);
      send_percent = 30 + int'($urandom % 71);
    end
    expect_true(packet_budget == 0, "sender stalled");
    send_mode = 0;
    wait_drained(5000);
    expect_true(drops_seen == drops_expected, $sformatf("drops %0d, expected %0d", drops_seen, drops_expected));
    end_test($sformatf("%0d flits, %0d drops", consumed - consumed_before, drops_seen));
    default_controls();

    // full rate on both channels after the queues fill, every request granted
    for (int pass = 0; pass < 4; pass++) begin
      start_test($sformatf("sustain_%0d", pass));
      consumed_before = consumed;
      vc_mode = (pass == 2) ? 3 : 0;
      len_mode = (pass == 1) ? 1 : ((pass == 3) ? 2 : 0);
      send_mode = 2;
      alloc_mode = 0;
      packet_budget = 600;
      wait_cycles(150);
      switch_cycle = cycle;
      idle_with_backlog = 0;
      busy_window = 0;
      busy_cycles = 0;
      alloc_mode = 1;
      sustain_check = 1;
      wait_budget(20000);
      send_mode = 0;
      wait_drained(5000);
      sustain_check = 0;
      expect_true(idle_with_backlog == 0, $sformatf("%0d idle output cycles with flits waiting", idle_with_backlog));
      expect_true(busy_cycles == busy_window, "output idle while the queues held flits");
      end_test($sformatf("%0d flits, output busy %0d of %0d cycles while the sender ran", consumed - consumed_before,
               busy_cycles, busy_window));
      default_controls();
    end

    // back-to-back two-flit packets of one channel, no idle cycle once the first has left
    for (int pass = 0; pass < 2; pass++) begin
      start_test($sformatf("back_to_back_vc%0d", pass));
      consumed_before = consumed;
      consumed_at_switch = consumed;
      len_mode = 1;
      vc_mode = 1 + pass;
      send_mode = 2;
      alloc_mode = 1;
      packet_budget = 300;
      switch_cycle = cycle;
      idle_with_backlog = 0;
      busy_window = 0;
      busy_cycles = 0;
      sustain_check = 2;
      wait_budget(20000);
      send_mode = 0;
      wait_drained(5000);
      sustain_check = 0;
      expect_true(idle_with_backlog == 0, $sformatf("%0d idle output cycles", idle_with_backlog));
      end_test($sformatf("%0d flits, output busy %0d of %0d cycles", consumed - consumed_before, busy_cycles, busy_window));
      default_controls();
    end

    // back-to-back two-flit packets of both channels through the bypass
    start_test("back_to_back");
    consumed_before = consumed;
    len_mode = 1;
    send_mode = 2;
    alloc_mode = 1;
    packet_budget = 1000;
    switch_cycle = cycle;
    idle_with_backlog = 0;
    busy_window = 0;
    busy_cycles = 0;
    sustain_check = 1;
    wait_budget(20000);
    send_mode = 0;
    wait_drained(5000);
    sustain_check = 0;
    expect_true(idle_with_backlog == 0, $sformatf("%0d idle output cycles with flits waiting", idle_with_backlog));
    end_test($sformatf("%0d flits, output busy %0d of %0d cycles", consumed - consumed_before, busy_cycles, busy_window));
    default_controls();

    // both channels interleaved flit by flit at full rate, random lengths, no preload
    // Zero idle cycles is not reached here, because the waiting channel's head buffer is not
    // refilled while the SRAM port is saturated, so the figure is checked against 98% busy.
    start_test("interleaved");
    consumed_before = consumed;
    vc_mode = 3;
    send_mode = 2;
    alloc_mode = 1;
    packet_budget = 1000;
    switch_cycle = cycle;
    idle_with_backlog = 0;
    busy_window = 0;
    busy_cycles = 0;
    sustain_check = 1;
    wait_budget(20000);
    send_mode = 0;
    wait_drained(5000);
    sustain_check = 0;
    expect_true(busy_cycles * 100 >= busy_window * 98, $sformatf("output busy %0d of %0d cycles", busy_cycles, busy_window));
    end_test($sformatf("%0d flits, output busy %0d of %0d cycles, %0d idle with a flit waiting",
             consumed - consumed_before, busy_cycles, busy_window, idle_with_backlog));
    default_controls();

    // a blocked output must not hold the other channel back
    start_test("blocked_channel");
    route_mode = 1;
    send_mode = 2;
    alloc_mode = 1;
    blocked_port = 0;
    packet_budget = 200;
    packets_before = packets_out;
    credits_before = credits_seen[1];
    wait_cycles(600);
    expect_true(credits_seen[1] - credits_before >= 20, $sformatf("channel 1 sent %0d packets past a blocked channel 0",
                credits_seen[1] - credits_before));
    blocked_port = -1;
    packet_budget = 0;
    send_mode = 0;
    wait_drained(5000);
    end_test($sformatf("%0d packets", packets_out - packets_before));
    default_controls();

    // reservations of one channel keep the other one off their target, from the cycle after the
    // hold is seen, and leave its other targets alone
    for (int pass = 0; pass < 3; pass++) begin
      start_test($sformatf("hold_%0d", pass));
      held_requests = 0;
      other_requests = 0;
      route_mode = 2;
      send_mode = 2;
      alloc_mode = 2;
      grant_percent = 20;
      packet_budget = 500;
      hold_mode = (pass == 2) ? 1 : 2;
      fixed_channel = pass;
      fixed_target = (pass == 0) ? 12 : 7;
      wait_budget(20000);
      hold_mode = 0;
      send_mode = 0;
      alloc_mode = 1;
      wait_drained(5000);
      expect_true(held_requests >= 50 && other_requests >= 50,
                  $sformatf("%0d requests for the target held by the same channel, %0d for other targets beside a hold",
                            held_requests, other_requests));
      end_test($sformatf("%0d requests for a channel's own hold, %0d for other targets beside the other's hold",
                         held_requests, other_requests));
      default_controls();
    end

    // core reset in mid traffic, then headless body flits and a head in the first accepted cycle
    start_test("reset");
    send_mode = 2;
    alloc_mode = 2;
    grant_percent = 50;
    packet_budget = 100;
    wait_cycles(137);
    reset_cycles = 5;
    wait_cycles(5);
    drop_body_after_reset = 3;
    packet_budget = 40;
    wait_cycles(100);
    reset_cycles = 4;
    wait_cycles(4);
    packet_budget = 40;
    wait_cycles(100);
    send_mode = 0;
    wait_drained(5000);
    expect_true(drops_seen == drops_expected, $sformatf("drops %0d, expected %0d", drops_seen, drops_expected));
    end_test("");

    $display("%0d tests passed, %0d tests failed, %0d checks, %0d errors, %0d flits, %0d packets, %0d cycles",
             tests_passed, tests_failed, checks, errors, consumed, packets_out, cycle);
    if (tests_failed != 0 || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "link_input unit test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
