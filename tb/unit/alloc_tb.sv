module alloc_tb;

  import abacus_pkg::*;

  localparam int EJ_DEPTH = MAX_LEN + 4;
  localparam int P = NUM_PORTS;

  typedef struct {
    int id;
    int source;
    int out;
    int vc;
    int two;
    int len;
    int first_request;
  } packet_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // dut
  logic [P-1:0]                 req_valid;
  logic [P-1:0][P-1:0]          req_port;
  logic [P-1:0]                 req_vc;
  logic [P-1:0]                 req_two;
  logic [P-1:0][3:0]            req_len;
  logic [P-1:0]                 last;
  logic [NUM_LINKS-1:0][1:0]    slot_return;
  logic                         ej_free;
  logic [P-1:0]                 grant;
  logic [P-1:0][P-1:0]          sel;
  logic [P-1:0][FLIT_W-1:0]     xb_flit;
  logic [P-1:0]                 xb_valid;
  logic [P-1:0][1:0]            xb_type;
  logic [P-1:0]                 xb_vc;
  logic [P-1:0][FLIT_W-1:0]     out_flit;
  logic [P-1:0]                 out_valid;
  logic [NUM_LINKS-1:0][1:0]    out_type;
  logic [NUM_LINKS-1:0]         out_vc;
  logic [FLIT_W-1:0]            noc_out_data;
  logic                         noc_out_valid;
  logic                         noc_out_ready;

  switch_alloc #(
    .EJ_DEPTH (EJ_DEPTH)
  ) u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_port    (req_port),
    .req_vc      (req_vc),
    .req_two     (req_two),
    .req_len     (req_len),
    .last        (last),
    .slot_return (slot_return),
    .ej_free     (ej_free),
    .grant       (grant),
    .sel         (sel)
  );

  crossbar u_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .sel       (sel),
    .in_flit   (xb_flit),
    .in_valid  (xb_valid),
    .in_type   (xb_type),
    .in_vc     (xb_vc),
    .out_flit  (out_flit),
    .out_valid (out_valid),
    .out_type  (out_type),
    .out_vc    (out_vc)
  );

  ejection #(
    .EJ_DEPTH (EJ_DEPTH)
  ) u_ej (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_flit       (out_flit[PORT_LOCAL]),
    .in_valid      (out_valid[PORT_LOCAL]),
    .noc_out_data  (noc_out_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .ej_free       (ej_free)
  );

  // test controls
  int  stall_pct [P];
  int  return_delay;
  int  return_jitter;
  bit  return_hold [NUM_LINKS][2];
  bit  return_on_grant [NUM_LINKS][2];
  int  ready_pct;
  int  cycle;
  int  errors;
  int  passed;
  int  failed;
  int  next_id;

  // sources, sinks and shadow state
  packet_t packets [65536];
  packet_t current [P];
  bit      active [P];
  int      sent [P];
  packet_t receiving [P];
  bit      in_packet [P];
  int      received_flits [P];
  int      owner [P];
  int      slots [NUM_LINKS][2];
  int      room;
  int      edges_since_reset;
  int      lead;
  int      delivered;
  int      busy_cycles [P];
  int      first_busy [P];
  int      last_busy [P];
  int      fired_on_grant;
  bit      check_latency;
  bit      reset_edge;

  // cycle k, checked against the grants seen in cycle k + 1
  logic [P-1:0]              expect_grant;
  bit                        predicted;
  logic [FLIT_W-1:0]         previous_noc_data;
  bit                        previous_noc_stall;
  bit                        previous_transfer;
  logic [NUM_LINKS-1:0][1:0] previous_return;
  bit                        previous_ej_free;
  logic [P-1:0]              previous_last;

  // fifos of packet ids and due cycles (sources, outputs, slot returns)
  // These are plain arrays because the simulator indexes an array of queues wrongly inside an
  // always block, which corrupted the scoreboard.
  localparam int SOURCE = 0;
  localparam int OUTPUT = P;
  localparam int RETURN = 2 * P;
  localparam int FIFOS = 2 * P + 2 * NUM_LINKS;
  localparam int FIFO_SIZE = 4096;

  int fifo_mem [FIFOS][FIFO_SIZE];
  int fifo_head [FIFOS];
  int fifo_tail [FIFOS];

  function automatic int fifo_size(int f);
    return fifo_tail[f] - fifo_head[f];
  endfunction

  function automatic int fifo_front(int f);
    return fifo_mem[f][fifo_head[f] % FIFO_SIZE];
  endfunction

  task automatic fifo_push(int f, int value);
    if (fifo_size(f) == FIFO_SIZE) begin
      $fatal(1, "testbench fifo %0d overflows", f);
    end
    fifo_mem[f][fifo_tail[f] % FIFO_SIZE] = value;
    fifo_tail[f]++;
  endtask

  task automatic fifo_pop(int f);
    fifo_head[f]++;
  endtask

  task automatic fifo_clear(int f);
    fifo_head[f] = 0;
    fifo_tail[f] = 0;
  endtask

  function automatic logic [FLIT_W-1:0] make_flit(packet_t packet, int index);
    logic [FLIT_W-1:0] flit;
    flit[31:0] = 32'(packet.id);
    flit[35:32] = 4'(packet.source);
    flit[39:36] = 4'(index);
    flit[43:40] = 4'(packet.len);
    flit[47:44] = 4'(packet.out);
    flit[79:48] = 32'(packet.id * 2654435761 + index * 40503);
    flit[111:80] = ~flit[79:48];
    flit[127:112] = 16'(packet.id ^ (index << 8));
    return flit;
  endfunction

  function automatic logic [1:0] flit_kind(int index, int len);
    if (index == 0) begin
      return TYPE_HEAD;
    end
    if (index == len - 1) begin
      return TYPE_TAIL;
    end
    return TYPE_BODY;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic add_packet(int source, int out, int vc, int two, int len);
    packet_t packet;
    packet.id = next_id;
    packet.source = source;
    packet.out = out;
    packet.vc = vc;
    packet.two = two;
    packet.len = len;
    packet.first_request = -1;
    next_id++;
    if (packet.id >= $size(packets)) begin
      $fatal(1, "too many packets for the testbench store");
    end
    packets[packet.id] = packet;
    fifo_push(SOURCE + source, packet.id);
  endtask

  // wavefront outcome with one request per input: each output takes the eligible input that
  // comes first on the diagonals starting at the current one
  function automatic void predict(
    input logic [P-1:0] eligible_port [P],
    input int start,
    output logic [P-1:0] winners,
    output int win_out [P]
  );
    winners = '0;
    for (int o = 0; o < P; o++) begin
      int best = -1;
      int best_step = P;
      for (int i = 0; i < P; i++) begin
        int step = (i + o - start + 2 * P) % P;
        if (eligible_port[i][o] && step < best_step) begin
          best = i;
          best_step = step;
        end
      end
      if (best >= 0) begin
        winners[best] = 1'b1;
        win_out[best] = o;
      end
    end
  endfunction

  always @(posedge clk) begin
    reset_edge <= !rst_n;
    if (!rst_n) begin
      edges_since_reset <= 0;
    end else begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  task automatic count_busy(int o);
    busy_cycles[o]++;
    if (first_busy[o] < 0) begin
      first_busy[o] = cycle;
    end
    last_busy[o] = cycle;
  endtask

  // reservation shadow, stepped once per cycle like the allocator's registers
  localparam int TARGETS = 2 * NUM_LINKS + 1;
  localparam int WAIT_LIMIT = 32;
  localparam int HOLD_LIMIT = 64;

  int res_wait [P];
  int res_seen [P];
  int res_owner [TARGETS];
  int res_time [TARGETS];
  int res_cool [TARGETS];

  function automatic int res_target(int out, int vc);
    return out < NUM_LINKS ? 2 * out + vc : 2 * NUM_LINKS;
  endfunction

  function automatic bit res_barred(int source, int out, int vc);
    int owner_now = res_owner[res_target(out, vc)];
    return owner_now >= 0 && owner_now != source;
  endfunction

  task automatic res_clear();
    for (int i = 0; i < P; i++) begin
      res_wait[i] = 0;
      res_seen[i] = -1;
    end
    for (int t = 0; t < TARGETS; t++) begin
      res_owner[t] = -1;
      res_time[t] = 0;
      res_cool[t] = -1;
    end
  endtask

  // requests, holds and registered grants of this cycle
  task automatic res_step(int requested [P], bit busy [P], logic [P-1:0] granted);
    int waiting [P];
    bit time_up [TARGETS];
    bit released [TARGETS];
    bit expired [TARGETS];
    bit cooled [TARGETS];
    int taken [TARGETS];
    bit holds [P];
    bit restart [P];
    for (int i = 0; i < P; i++) begin
      waiting[i] = busy[i] ? -1 : requested[i];
      holds[i] = 1'b0;
      restart[i] = 1'b0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      time_up[t] = res_owner[t] >= 0 && res_time[t] == HOLD_LIMIT - 1;
      released[t] = res_owner[t] >= 0 && granted[res_owner[t]];
      expired[t] = time_up[t] && !released[t];
      cooled[t] = res_cool[t] == WAIT_LIMIT - 1;
      taken[t] = -1;
      if (res_owner[t] >= 0) begin
        holds[res_owner[t]] = 1'b1;
      end
    end
    for (int i = 0; i < P; i++) begin
      int t = res_seen[i];
      if (t >= 0 && taken[t] < 0 && !busy[i] && !holds[i] && res_wait[i] == WAIT_LIMIT
          && ((res_owner[t] < 0 && res_cool[t] < 0) || released[t])) begin
        taken[t] = i;
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (time_up[t]) begin
        restart[res_owner[t]] = 1'b1;
      end
    end
    for (int i = 0; i < P; i++) begin
      if (waiting[i] >= 0 && expired[waiting[i]]) begin
        restart[i] = 1'b1;
      end
      if (granted[i] || restart[i]) begin
        res_wait[i] = 0;
      end else if (waiting[i] >= 0 && res_wait[i] < WAIT_LIMIT) begin
        res_wait[i]++;
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (taken[t] >= 0) begin
        res_owner[t] = taken[t];
        res_time[t] = 0;
        res_cool[t] = -1;
      end else if (released[t]) begin
        res_owner[t] = -1;
      end else if (expired[t]) begin
        res_owner[t] = -1;
        res_cool[t] = 0;
      end else if (cooled[t]) begin
        res_cool[t] = -1;
      end else if (res_owner[t] >= 0) begin
        res_time[t]++;
      end else if (res_cool[t] >= 0) begin
        res_cool[t]++;
      end
    end
    for (int i = 0; i < P; i++) begin
      res_seen[i] = waiting[i];
    end
  endtask

  // one engine step per cycle, in the middle of the cycle
  always @(negedge clk) begin
    engine_step();
  end

  task automatic engine_step();
    logic [P-1:0] eligible_port [P];
    logic [P-1:0] winners;
    int win_out [P];
    bit transfer;

    cycle++;

    if (!rst_n) begin
      predicted = 1'b0;
      lead = 0;
      res_clear();
      previous_noc_stall = 1'b0;
      previous_transfer = 1'b0;
      previous_return = '0;
      previous_last = '0;
      if (reset_edge && (grant != '0 || sel != '0 || out_valid != '0 || noc_out_valid || ej_free)) begin
        fail("outputs active in reset");
      end
    end else begin

      // grants of the previous cycle against the prediction
      if (predicted && grant != expect_grant) begin
        fail($sformatf("grant %b, expected %b", grant, expect_grant));
      end
      for (int i = 0; i < P; i++) begin
        if (predicted && active[i] && !previous_last[i] && grant[i]) begin
          fail($sformatf("input %0d granted while holding", i));
        end
      end

      // releases at the tail of the previous cycle
      for (int o = 0; o < P; o++) begin
        if (owner[o] >= 0 && previous_last[owner[o]]) begin
          owner[o] = -1;
        end
      end

      // new grants
      for (int i = 0; i < P; i++) begin
        if (grant[i]) begin
          packet_t packet;
          if (fifo_size(SOURCE + i) == 0) begin
            fail($sformatf("grant to idle input %0d", i));
            continue;
          end
          packet = packets[fifo_front(SOURCE + i)];
          fifo_pop(SOURCE + i);
          if (packet.out < NUM_LINKS) begin
            if (slots[packet.out][packet.vc] < (packet.two != 0 ? 2 : 1)) begin
              fail($sformatf("output %0d vc %0d granted with %0d free slots, two %0d", packet.out,
                             packet.vc, slots[packet.out][packet.vc], packet.two));
            end
            slots[packet.out][packet.vc]--;
          end else begin
            if (room < packet.len) begin
              fail($sformatf("ejection granted %0d flits with room %0d", packet.len, room));
            end
            room -= packet.len;
          end
          if (owner[packet.out] >= 0) begin
            fail($sformatf("output %0d granted while held by %0d", packet.out, owner[packet.out]));
          end
          owner[packet.out] = i;
          current[i] = packet;
          active[i] = 1'b1;
          sent[i] = 0;
          fifo_push(OUTPUT + packet.out, packet.id);
        end
      end

      // returns and frees of the previous cycle count from this cycle on
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          slots[o][v] += int'(previous_return[o][v]);
        end
      end
      room += int'(previous_ej_free);
      if (ej_free != previous_transfer) begin
        fail("ej_free does not follow the noc_out transfer");
      end
      previous_ej_free = ej_free;

      // select register follows the owners
      for (int o = 0; o < P; o++) begin
        logic [P-1:0] expected_sel;
        expected_sel = '0;
        if (owner[o] >= 0) begin
          expected_sel[owner[o]] = 1'b1;
        end
        if (sel[o] != expected_sel) begin
          fail($sformatf("sel[%0d] %b, expected %b", o, sel[o], expected_sel));
        end
      end

      // link outputs
      for (int o = 0; o < NUM_LINKS; o++) begin
        if (out_valid[o]) begin
          int index;
          count_busy(o);
          if (!in_packet[o]) begin
            if (fifo_size(OUTPUT + o) == 0) begin
              fail($sformatf("flit on idle output %0d", o));
              continue;
            end
            receiving[o] = packets[fifo_front(OUTPUT + o)];
            fifo_pop(OUTPUT + o);
            in_packet[o] = 1'b1;
            received_flits[o] = 0;
          end
          index = received_flits[o];
          if (out_flit[o] != make_flit(receiving[o], index) || out_type[o] != flit_kind(index, receiving[o].len)
              || out_vc[o] != 1'(receiving[o].vc)) begin
            fail($sformatf("output %0d flit %0d of packet %0d is wrong (got id %0d index %0d, src %0d)", o, index, receiving[o].id, out_flit[o][31:0], out_flit[o][39:36], out_flit[o][35:32]));
          end
          if (index == 0 && receiving[o].first_request >= 0 && check_latency
              && cycle != receiving[o].first_request + 2) begin
            fail($sformatf("head on output %0d after %0d cycles", o, cycle - receiving[o].first_request));
          end
          received_flits[o]++;
          if (received_flits[o] == receiving[o].len) begin
            int due;
            in_packet[o] = 1'b0;
            delivered++;
            due = cycle + return_delay + (return_jitter > 0 ? int'($urandom_range(0, return_jitter)) : 0);
            fifo_push(RETURN + 2 * o + receiving[o].vc, due);
          end
        end
      end

      // noc_out, in grant order, held while stalled
      if (previous_noc_stall && (!noc_out_valid || noc_out_data != previous_noc_data)) begin
        fail("noc_out changed while stalled");
      end
      if (noc_out_valid) begin
        count_busy(PORT_LOCAL);
      end

      // allocator inputs of this cycle
      for (int i = 0; i < P; i++) begin
        bit stall;
        packet_t packet;
        int index;
        stall = stall_pct[i] > 0 && int'($urandom_range(0, 99)) < stall_pct[i];
        xb_valid[i] = 1'b0;
        last[i] = 1'b0;
        xb_flit[i] = 'x;
        xb_type[i] = 'x;
        xb_vc[i] = 1'bx;
        if (active[i]) begin
          packet = current[i];
          index = sent[i];
          xb_flit[i] = make_flit(packet, index);
          xb_type[i] = flit_kind(index, packet.len);
          xb_vc[i] = 1'(packet.vc);
          if (!stall) begin
            xb_valid[i] = 1'b1;
            last[i] = index == packet.len - 1;
            sent[i]++;
          end
        end
        req_valid[i] = 1'b0;
        req_port[i] = 'x;
        req_vc[i] = 1'bx;
        req_two[i] = 1'bx;
        req_len[i] = 'x;
        if (fifo_size(SOURCE + i) > 0) begin
          req_valid[i] = 1'b1;
          req_port[i] = '0;
          req_port[i][packets[fifo_front(SOURCE + i)].out] = 1'b1;
          req_vc[i] = 1'(packets[fifo_front(SOURCE + i)].vc);
          req_two[i] = 1'(packets[fifo_front(SOURCE + i)].two);
          req_len[i] = 4'(packets[fifo_front(SOURCE + i)].len);
          if (packets[fifo_front(SOURCE + i)].first_request < 0) begin
            packets[fifo_front(SOURCE + i)].first_request = cycle;
          end
        end
      end

      // eligibility from the shadow state, and the expected grants
      for (int i = 0; i < P; i++) begin
        eligible_port[i] = '0;
        if (req_valid[i] && (!active[i] || last[i])) begin
          int o;
          bit output_free;
          bit fits;
          o = packets[fifo_front(SOURCE + i)].out;
          output_free = owner[o] < 0 || last[owner[o]];
          if (o < NUM_LINKS) begin
            fits = slots[o][packets[fifo_front(SOURCE + i)].vc] >= (packets[fifo_front(SOURCE + i)].two != 0 ? 2 : 1);
          end else begin
            fits = room >= packets[fifo_front(SOURCE + i)].len;
          end
          eligible_port[i][o] = output_free && fits && !res_barred(i, o, packets[fifo_front(SOURCE + i)].vc);
        end
      end
      predict(eligible_port, lead, winners, win_out);
      expect_grant = winners;
      begin
        int requested [P];
        for (int i = 0; i < P; i++) begin
          requested[i] = -1;
          if (req_valid[i]) begin
            requested[i] = res_target(packets[fifo_front(SOURCE + i)].out, packets[fifo_front(SOURCE + i)].vc);
          end
        end
        res_step(requested, active, grant);
      end
      if (winners != '0) begin
        lead = (lead + 1) % P;
      end
      predicted = 1'b1;

      // slot returns, one per cycle and channel, optionally in the cycle of a grant
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          slot_return[o][v] = 1'b0;
          if (!return_hold[o][v] && fifo_size(RETURN + 2 * o + v) > 0 && fifo_front(RETURN + 2 * o + v) <= cycle) begin
            fifo_pop(RETURN + 2 * o + v);
            slot_return[o][v] = 1'b1;
          end
        end
      end
      for (int i = 0; i < P; i++) begin
        if (winners[i] && win_out[i] < NUM_LINKS) begin
          int v;
          v = packets[fifo_front(SOURCE + i)].vc;
          if (return_on_grant[win_out[i]][v] && !slot_return[win_out[i]][v]
              && fifo_size(RETURN + 2 * win_out[i] + v) > 0) begin
            fifo_pop(RETURN + 2 * win_out[i] + v);
            slot_return[win_out[i]][v] = 1'b1;
            return_on_grant[win_out[i]][v] = 1'b0;
            fired_on_grant++;
          end
        end
      end
      previous_return = slot_return;

      // noc_out ready
      noc_out_ready = ready_pct >= 100 || (ready_pct > 0 && int'($urandom_range(0, 99)) < ready_pct);
      transfer = noc_out_valid && noc_out_ready;
      if (transfer) begin
        int index;
        if (!in_packet[PORT_LOCAL]) begin
          if (fifo_size(OUTPUT + PORT_LOCAL) == 0) begin
            fail("flit on idle noc_out");
          end else begin
            receiving[PORT_LOCAL] = packets[fifo_front(OUTPUT + PORT_LOCAL)];
            fifo_pop(OUTPUT + PORT_LOCAL);
            in_packet[PORT_LOCAL] = 1'b1;
            received_flits[PORT_LOCAL] = 0;
          end
        end
        index = received_flits[PORT_LOCAL];
        if (noc_out_data != make_flit(receiving[PORT_LOCAL], index)) begin
          fail($sformatf("noc_out flit %0d of packet %0d is wrong", index, receiving[PORT_LOCAL].id));
        end
        if (index == 0 && receiving[PORT_LOCAL].first_request >= 0 && check_latency
            && cycle != receiving[PORT_LOCAL].first_request + 3) begin
          fail($sformatf("head on noc_out after %0d cycles", cycle - receiving[PORT_LOCAL].first_request));
        end
        received_flits[PORT_LOCAL]++;
        if (received_flits[PORT_LOCAL] == receiving[PORT_LOCAL].len) begin
          in_packet[PORT_LOCAL] = 1'b0;
          delivered++;
        end
      end
      previous_transfer = transfer;
      previous_noc_stall = noc_out_valid && !noc_out_ready;
      previous_noc_data = noc_out_data;

      // tails of this cycle end the hold
      previous_last = last;
      for (int i = 0; i < P; i++) begin
        if (last[i]) begin
          active[i] = 1'b0;
        end
      end
    end
  endtask

  // test helpers
  task automatic reset_dut();
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    for (int i = 0; i < P; i++) begin
      fifo_clear(SOURCE + i);
      fifo_clear(OUTPUT + i);
      active[i] = 1'b0;
      in_packet[i] = 1'b0;
      owner[i] = -1;
      stall_pct[i] = 0;
      busy_cycles[i] = 0;
      first_busy[i] = -1;
      last_busy[i] = -1;
    end
    for (int o = 0; o < NUM_LINKS; o++) begin
      for (int v = 0; v < 2; v++) begin
        fifo_clear(RETURN + 2 * o + v);
        return_hold[o][v] = 1'b0;
        return_on_grant[o][v] = 1'b0;
        slots[o][v] = SLOTS;
      end
    end
    room = EJ_DEPTH;
    previous_ej_free = 1'b0;
    return_delay = 4;
    return_jitter = 0;
    ready_pct = 100;
    delivered = 0;
    fired_on_grant = 0;
    check_latency = 1'b0;
    req_valid = '0;
    last = '0;
    xb_valid = '0;
    slot_return = '0;
    noc_out_ready = 1'b0;
    errors = 0;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic check_gapless(int o);
    if (first_busy[o] < 0 || last_busy[o] - first_busy[o] + 1 != busy_cycles[o]) begin
      fail($sformatf("output %0d busy %0d of %0d cycles", o, busy_cycles[o], last_busy[o] - first_busy[o] + 1));
    end
  endtask

  function automatic int pending();
    int count = 0;
    for (int i = 0; i < P; i++) begin
      count += fifo_size(SOURCE + i) + fifo_size(OUTPUT + i) + int'(active[i]) + int'(in_packet[i]);
    end
    return count;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (pending() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending() > 0) begin
      fail($sformatf("%0d packets or flits still pending", pending()));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  task automatic test_protocol();
    reset_dut();
    check_latency = 1'b1;
    for (int i = 0; i < P; i++) begin
      add_packet(i, (i + 1) % P, i % 2, 1, 3 + i % 5);
    end
    drain(200);
    if (delivered != P) begin
      fail($sformatf("%0d of %0d packets delivered", delivered, P));
    end
    finish_test("protocol and latency");
  endtask

  task automatic test_held_grant();
    reset_dut();
    stall_pct[0] = 50;
    add_packet(0, 3, 0, 0, 9);
    add_packet(0, 4, 0, 1, 5);
    repeat (2) @(posedge clk);
    add_packet(1, 3, 0, 1, 4);
    add_packet(2, 3, 1, 1, 9);
    drain(400);
    if (delivered != 4) begin
      fail($sformatf("%0d of 4 packets delivered", delivered));
    end
    finish_test("held grants with gaps");
  endtask

  task automatic test_back_to_back();
    reset_dut();
    for (int n = 0; n < 20; n++) begin
      add_packet(2, 5, 0, 0, 2);
    end
    for (int n = 0; n < 10; n++) begin
      add_packet(4, 1, 1, 1, 2);
      add_packet(3, 1, 1, 1, 2);
    end
    drain(300);
    check_gapless(5);
    check_gapless(1);
    finish_test("back-to-back 2-flit packets");
  endtask

  task automatic test_gapless(int out, int source_a, int source_b, int len_a, int len_b, int count);
    reset_dut();
    for (int n = 0; n < count; n++) begin
      add_packet(source_a, out, 1, 1, len_a);
      if (source_b >= 0) begin
        add_packet(source_b, out, 1, 1, len_b);
      end
    end
    drain(1000);
    check_gapless(out);
  endtask

  task automatic test_ejection_rate();
    test_gapless(PORT_LOCAL, 3, -1, 2, 2, 30);
    finish_test("ejection rate, 2-flit packets from one input");
    test_gapless(PORT_LOCAL, 3, -1, 9, 9, 10);
    finish_test("ejection rate, 9-flit packets from one input");
    test_gapless(PORT_LOCAL, 3, 6, 2, 9, 10);
    finish_test("ejection rate, 2-flit and 9-flit packets from two inputs");
    test_gapless(PORT_LOCAL, 0, 5, 2, 2, 20);
    finish_test("ejection rate, 2-flit packets from two inputs");
  endtask

  task automatic test_slot_return_in_grant();
    reset_dut();
    return_hold[1][0] = 1'b1;
    for (int n = 0; n < 6; n++) begin
      add_packet(0, 1, 0, 0, 2);
    end
    drain(100);
    if (u_alloc.slots[1][0] != 3'd1) begin
      fail($sformatf("slot count %0d after six packets, expected 1", u_alloc.slots[1][0]));
    end
    return_on_grant[1][0] = 1'b1;
    add_packet(0, 1, 0, 0, 2);
    add_packet(0, 1, 0, 0, 2);
    add_packet(0, 1, 0, 0, 2);
    repeat (30) @(posedge clk);
    if (fired_on_grant != 1) begin
      fail("no return in the grant cycle");
    end
    if (fifo_size(SOURCE + 0) != 1) begin
      fail($sformatf("%0d packets left, expected 1 blocked", fifo_size(SOURCE + 0)));
    end
    if (u_alloc.slots[1][0] != 3'd0) begin
      fail($sformatf("slot count %0d, expected 0", u_alloc.slots[1][0]));
    end
    return_hold[1][0] = 1'b0;
    drain(200);
    repeat (20) @(posedge clk);
    if (u_alloc.slots[1][0] != 3'(SLOTS) || u_alloc.slots[1][1] != 3'(SLOTS)) begin
      fail("slot counts not back to 7");
    end
    finish_test("slot count with a return in the grant cycle");
  endtask

  task automatic test_bubble();
    reset_dut();
    return_hold[2][1] = 1'b1;
    for (int n = 0; n < 5; n++) begin
      add_packet(4, 2, 1, 0, 3);
    end
    drain(100);
    add_packet(0, 2, 1, 1, 4);
    repeat (20) @(posedge clk);
    if (fifo_size(SOURCE + 0) != 0) begin
      fail("packet needing two slots blocked with two free");
    end
    add_packet(0, 2, 1, 1, 4);
    repeat (20) @(posedge clk);
    add_packet(4, 2, 1, 0, 4);
    repeat (20) @(posedge clk);
    if (fifo_size(SOURCE + 0) != 1) begin
      fail("packet needing two slots granted with one free");
    end
    if (fifo_size(SOURCE + 4) != 0) begin
      fail("continuing packet blocked with one free slot");
    end
    add_packet(4, 2, 1, 0, 4);
    add_packet(5, 2, 0, 1, 4);
    repeat (20) @(posedge clk);
    if (fifo_size(SOURCE + 4) != 1) begin
      fail("continuing packet granted with no free slot");
    end
    if (fifo_size(SOURCE + 5) != 0) begin
      fail("other channel blocked");
    end
    return_hold[2][1] = 1'b0;
    drain(200);
    finish_test("bubble thresholds");
  endtask

  task automatic test_room();
    int granted_flits;
    reset_dut();
    ready_pct = 0;
    add_packet(3, PORT_LOCAL, 1, 1, 9);
    repeat (5) @(posedge clk);
    add_packet(5, PORT_LOCAL, 0, 1, 2);
    add_packet(5, PORT_LOCAL, 0, 1, 2);
    add_packet(5, PORT_LOCAL, 0, 1, 3);
    add_packet(2, PORT_LOCAL, 1, 0, 9);
    repeat (60) @(posedge clk);
    granted_flits = EJ_DEPTH - room;
    if (granted_flits != 13 || fifo_size(SOURCE + 5) != 1 || fifo_size(SOURCE + 2) != 1) begin
      fail($sformatf("%0d flits granted with noc_out stalled, expected 13", granted_flits));
    end
    if (u_ej.count != 4'(EJ_DEPTH - 1)) begin
      fail($sformatf("ejection buffer holds %0d, expected %0d", u_ej.count, EJ_DEPTH - 1));
    end
    ready_pct = 30;
    drain(500);
    finish_test("ejection room");
  endtask

  // longest run of grants to one input while inputs 1 and 2 both wait, counted while watch_runs is set
  bit watch_runs;
  int run_input;
  int run_length;
  int longest_run;

  always @(posedge clk) begin
    if (watch_runs && rst_n && fifo_size(SOURCE + 1) > 0 && fifo_size(SOURCE + 2) > 0) begin
      for (int i = 0; i < P; i++) begin
        if (grant[i]) begin
          run_length = (i == run_input) ? run_length + 1 : 1;
          run_input = i;
          longest_run = (run_length > longest_run) ? run_length : longest_run;
        end
      end
    end
  end

  task automatic test_fairness();
    reset_dut();
    run_input = -1;
    run_length = 0;
    longest_run = 0;
    watch_runs = 1'b1;
    for (int n = 0; n < 30; n++) begin
      add_packet(1, 0, 1, 0, 7);
      add_packet(2, 0, 1, 0, 7);
    end
    drain(2000);
    watch_runs = 1'b0;
    if (longest_run > 6) begin
      fail($sformatf("one input won output 0 %0d times in a row against a waiting input", longest_run));
    end
    finish_test("no lock-out with back-to-back 7-flit packets");
  endtask

  task automatic test_priority();
    reset_dut();
    for (int n = 0; n < 12; n++) begin
      for (int i = 1; i < P; i++) begin
        add_packet(i, 0, 1, 0, 2 + (n + i) % 3);
      end
    end
    drain(1000);
    finish_test("rotating priority, six inputs to one output");
    reset_dut();
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < P; i++) begin
        add_packet(i, PORT_LOCAL, 0, 1, 2 + (n * 3 + i) % 8);
        add_packet(i, (i + n) % NUM_LINKS, n % 2, (n + i) % 2, 2 + (n + 2 * i) % 8);
      end
    end
    drain(3000);
    finish_test("rotating priority, mixed contention");
  endtask

  task automatic test_throughput();
    int window;
    reset_dut();
    for (int n = 0; n < 60; n++) begin
      for (int i = 0; i < P; i++) begin
        add_packet(i, (i + 3) % P, (n + i) % 2, (n / 3 + i) % 2, 2 + int'($urandom_range(0, 7)));
      end
    end
    repeat (20) @(posedge clk);
    for (int o = 0; o < P; o++) begin
      busy_cycles[o] = 0;
    end
    window = 200;
    repeat (window) @(posedge clk);
    for (int o = 0; o < P; o++) begin
      if (busy_cycles[o] != window) begin
        fail($sformatf("output %0d busy %0d of %0d cycles", o, busy_cycles[o], window));
      end
    end
    drain(3000);
    finish_test("one flit per cycle per output, permutation");
  endtask

  task automatic test_random(int seed_cycles);
    reset_dut();
    return_delay = 2;
    return_jitter = 12;
    ready_pct = 70;
    for (int i = 0; i < P; i++) begin
      stall_pct[i] = 10;
    end
    for (int n = 0; n < seed_cycles; n++) begin
      for (int i = 0; i < P; i++) begin
        if ($urandom_range(0, 99) < 12) begin
          int out = int'($urandom_range(0, P - 1));
          add_packet(i, out, int'($urandom_range(0, 1)), int'($urandom_range(0, 1)),
                     int'($urandom_range(2, MAX_LEN)));
        end
      end
      @(posedge clk);
    end
    drain(20000);
    finish_test("random traffic, stalls and returns");
  endtask

  task automatic test_reset();
    reset_dut();
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < P; i++) begin
        add_packet(i, (i + 2) % P, 0, 1, 9);
      end
    end
    repeat (25) @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    @(posedge clk);
    #0.5;
    if (grant != '0 || sel != '0 || out_valid != '0 || noc_out_valid) begin
      fail("outputs not idle one edge into reset");
    end
    if (u_alloc.slots[0][0] != 3'(SLOTS) || u_alloc.room != 4'(EJ_DEPTH)) begin
      fail("counters not full in reset");
    end
    finish_test("reset in mid-traffic");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    next_id = 1;
    cycle = 0;
    test_protocol();
    test_held_grant();
    test_back_to_back();
    test_ejection_rate();
    test_slot_return_in_grant();
    test_bubble();
    test_room();
    test_priority();
    test_fairness();
    test_throughput();
    test_random(3000);
    test_reset();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
