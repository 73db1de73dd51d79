module alloc_tb;

  import abacus_pkg::*;

  localparam int EJ_DEPTH = MAX_LEN + 4;
  localparam int P = NUM_PORTS;

  typedef struct {
    int id;
    int source;
    int channel;
    int out;
    int vc;
    int two;
    int len;
    int first_request;
    int grant_cycle;
  } packet_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // dut
  logic [P-1:0]                 req_valid;
  logic [P-1:0][P-1:0]          req_port;
  logic [P-1:0]                 req_vc;
  logic [P-1:0]                 req_src;
  logic [P-1:0]                 req_two;
  logic [P-1:0][3:0]            req_len;
  logic [P-1:0]                 last;
  logic [NUM_LINKS-1:0][1:0]    slot_return;
  logic                         ej_free;
  logic [P-1:0]                 grant;
  logic [P-1:0][P-1:0]          sel;
  logic [P-1:0][1:0]            hold_valid;
  logic [P-1:0][1:0][3:0]       hold_target;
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
    .req_src     (req_src),
    .req_two     (req_two),
    .req_len     (req_len),
    .last        (last),
    .slot_return (slot_return),
    .ej_free     (ej_free),
    .grant       (grant),
    .sel         (sel),
    .hold_valid  (hold_valid),
    .hold_target (hold_target)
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
  int  return_period [NUM_LINKS][2];
  int  ready_pct;
  int  ready_period;
  bit  keep_off;
  bit  show_random;
  int  cycle;
  int  errors;
  int  passed;
  int  failed;
  int  next_id;

  // sources, sinks and shadow state
  packet_t packets [65536];
  packet_t current [P];
  int      front [P];
  int      shown_src [P];
  int      previous_src [P];
  bit      considered [P];
  int      prefer [P];
  int      send_vc [P];
  int      grants_of [P][2];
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
  int      longest_wait;
  int      longest_wait_of [P][2];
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
  localparam int OUTPUT = 2 * P;
  localparam int RETURN = 3 * P;
  localparam int FIFOS = 3 * P + 2 * NUM_LINKS;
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

  // each input has a source fifo per channel
  function automatic int source_fifo(int source, int channel);
    return SOURCE + 2 * source + channel;
  endfunction

  function automatic int queued(int source);
    return fifo_size(source_fifo(source, 0)) + fifo_size(source_fifo(source, 1));
  endfunction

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

  // the injection port has one queue, so its packets all take channel 0
  task automatic add_packet(int source, int channel, int out, int vc, int two, int len);
    packet_t packet;
    packet.id = next_id;
    packet.source = source;
    packet.channel = source == PORT_LOCAL ? 0 : channel;
    packet.out = out;
    packet.vc = vc;
    packet.two = two;
    packet.len = len;
    packet.first_request = -1;
    packet.grant_cycle = -1;
    next_id++;
    if (packet.id >= $size(packets)) begin
      $fatal(1, "too many packets for the testbench store");
    end
    packets[packet.id] = packet;
    fifo_push(source_fifo(source, packet.channel), packet.id);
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
  // Requests and holds carry a target code, 2 * output + channel for the links and 12 for the
  // ejection output, and reservations are kept per output.
  localparam int TARGET_EJECT = 2 * NUM_LINKS;
  localparam int WAIT_LIMIT = 32;
  localparam int HOLD_LIMIT = 64;
  localparam int HOLD_DOUBLINGS = 1;
  localparam int COOLING = 64;

  int res_wait [P][2];
  int res_level [P][2];
  int res_wait_target [P][2];
  bit res_seen_shown [P][2];
  int res_seen_target [P];
  int res_seen_src [P];
  int res_wait_two [P][2];
  int res_seen_two [P];
  bit res_holding [P][2];
  int res_hold_target [P][2];
  int res_owner [P];
  int res_owner_src [P];
  int res_owner_vc [P];
  int res_owner_two [P];
  int res_last_owner [P];
  int res_last_src [P][P];
  int res_time [P];
  int res_hold_level [P];
  bit res_cooling [P];
  int res_cool_owner [P];

  // reservation events per input or output, for the tests
  int takes [P];
  int contested;
  int both_claimed;
  int crossed_claims;
  int ends_by_time [P];
  int ends_by_grant [P];
  int hold_restarts [P];
  int rises [P];
  int cool_grants [P];
  int cooling_returns [P];

  // grants and requests at a reserved link output, by the owner's readiness in the cycle of the
  // allocation (-1 for no reservation)
  int bar_ready [P];
  int bar_owner [P];
  int bar_vc [P];
  int open_grants [P];
  int closed_grants [P];
  int reserved_grants [P];
  int held_other [P];
  int held_reserved [P];

  function automatic int res_target(int out, int vc);
    return out < NUM_LINKS ? 2 * out + vc : TARGET_EJECT;
  endfunction

  // owner holds the slots that its class needs
  // This reads the testbench count, which is one lower than the allocator's slot flags in the cycle
  // after a grant. The granted output is still held in that cycle, so no grant sees the difference.
  function automatic bit res_owner_ready(int out);
    return slots[out][res_owner_vc[out]] >= (res_owner_two[out] != 0 ? 2 : 1);
  endfunction

  // other inputs are kept off the reserved channel throughout, off the other channel while the owner
  // has its slots, and off the ejection output throughout
  function automatic bit res_barred(int source, int out, int vc);
    if (res_owner[out] < 0 || res_owner[out] == source) begin
      return 1'b0;
    end
    return out >= NUM_LINKS || vc == res_owner_vc[out] || res_owner_ready(out);
  endfunction

  // a link input does not offer a channel whose target its other channel holds
  function automatic bit res_kept_off(int source, int channel);
    packet_t packet = packets[fifo_front(source_fifo(source, channel))];
    return res_holding[source][1 - channel]
        && res_hold_target[source][1 - channel] == res_target(packet.out, packet.vc);
  endfunction

  task automatic res_clear();
    for (int i = 0; i < P; i++) begin
      res_seen_target[i] = -1;
      res_seen_src[i] = -1;
      res_seen_two[i] = 0;
      for (int c = 0; c < 2; c++) begin
        res_wait[i][c] = 0;
        res_wait_two[i][c] = 0;
        res_level[i][c] = 0;
        res_wait_target[i][c] = -1;
        res_seen_shown[i][c] = 1'b0;
        res_holding[i][c] = 1'b0;
        res_hold_target[i][c] = -1;
      end
    end
    for (int o = 0; o < P; o++) begin
      res_owner[o] = -1;
      res_owner_src[o] = 0;
      res_owner_vc[o] = 0;
      res_owner_two[o] = 0;
      res_last_owner[o] = P - 1;
      for (int i = 0; i < P; i++) begin
        res_last_src[o][i] = 0;
      end
      res_time[o] = 0;
      res_hold_level[o] = 0;
      res_cooling[o] = 1'b0;
      res_cool_owner[o] = -1;
    end
  endtask

  task automatic res_clear_events();
    contested = 0;
    both_claimed = 0;
    crossed_claims = 0;
    for (int i = 0; i < P; i++) begin
      takes[i] = 0;
      ends_by_time[i] = 0;
      ends_by_grant[i] = 0;
      hold_restarts[i] = 0;
      rises[i] = 0;
      cool_grants[i] = 0;
      cooling_returns[i] = 0;
      bar_ready[i] = -1;
      open_grants[i] = 0;
      closed_grants[i] = 0;
      reserved_grants[i] = 0;
      held_other[i] = 0;
      held_reserved[i] = 0;
    end
  endtask

  // requests of this cycle (target, channel and slot class, target -1 for none), inputs whose
  // request the allocator takes, registered grants, and the slots and place returned
  task automatic res_step(int requested [P], int src [P], int two [P], bit taking [P], logic [P-1:0] granted_now,
                          logic [NUM_LINKS-1:0][1:0] returns, bit freed);
    bit shown [P][2];
    bit granted [P][2];
    bit ready [P][2];
    bit timed_out [P][2];
    bit slowed [P][2];
    bit returned [P];
    bit released [P];
    bit expired [P];
    bit cooled [P];
    bit cool_owner_granted [P];
    bit open [P];
    int taker [P];
    int taker_src [P];
    int taker_level [P];

    for (int i = 0; i < P; i++) begin
      for (int c = 0; c < 2; c++) begin
        shown[i][c] = requested[i] >= 0 && taking[i] && src[i] == c;
        granted[i][c] = granted_now[i] && res_seen_src[i] == c;
        ready[i][c] = res_wait[i][c] == WAIT_LIMIT && !res_holding[i][c] && !granted[i][c];
        timed_out[i][c] = 1'b0;
        slowed[i][c] = 1'b0;
      end
    end

    // ends of the standing reservations
    for (int o = 0; o < P; o++) begin
      int owner_now = res_owner[o];
      int owner_src = res_owner_src[o];
      returned[o] = o < NUM_LINKS ? returns[o][res_owner_vc[o]] : freed;
      released[o] = owner_now >= 0 && res_holding[owner_now][owner_src] && granted[owner_now][owner_src];
      expired[o] = owner_now >= 0 && res_time[o] == (HOLD_LIMIT << res_hold_level[o]) - 1 && !returned[o]
                && !released[o];
      cooled[o] = res_cooling[o] && res_time[o] == COOLING - 1;
      open[o] = (owner_now < 0 && !res_cooling[o]) || released[o];
      if (expired[o]) begin
        timed_out[owner_now][owner_src] = 1'b1;
      end

      // a return in the cooling after a run-out raises the level of the channel that ran out, unless
      // that channel has been granted since
      cool_owner_granted[o] = res_cool_owner[o] >= 0 && granted[res_cool_owner[o]][owner_src];
      if (res_cooling[o] && res_cool_owner[o] >= 0 && returned[o]) begin
        slowed[res_cool_owner[o]][owner_src] = 1'b1;
        rises[o]++;
      end
      if (res_cooling[o] && cool_owner_granted[o]) begin
        cool_grants[o]++;
      end
      if (res_cooling[o] && returned[o]) begin
        cooling_returns[o]++;
      end
    end

    // claims of the channels at the limit, on the output that each offered last, in turn from the
    // input after the last owner, and between two channels of one input the one with which that
    // input did not take the output last
    for (int o = 0; o < P; o++) begin
      int claimants = 0;
      taker[o] = -1;
      taker_src[o] = -1;
      for (int step = 1; step <= P; step++) begin
        int i = (res_last_owner[o] + step) % P;
        bit channel_claim [2];
        for (int c = 0; c < 2; c++) begin
          channel_claim[c] = open[o] && ready[i][c] && res_wait_target[i][c] >= 0 && res_wait_target[i][c] / 2 == o;
        end
        if (channel_claim[0] || channel_claim[1]) begin
          claimants++;
          if (channel_claim[0] && channel_claim[1]) begin
            both_claimed++;
          end
          if (taker[o] < 0) begin
            taker[o] = i;
            taker_src[o] = (channel_claim[0] && channel_claim[1]) ? 1 - res_last_src[o][i] : (channel_claim[1] ? 1 : 0);
            taker_level[o] = res_level[i][taker_src[o]];
            if (res_seen_src[i] != taker_src[o] && res_seen_two[i] != res_wait_two[i][taker_src[o]]) begin
              crossed_claims++;
            end
          end
        end
      end
      if (claimants > 1) begin
        contested++;
      end
    end

    // wait counts, hold levels and holds of each input channel
    for (int i = 0; i < P; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (granted[i][c]) begin
          res_wait[i][c] = 0;
          res_level[i][c] = 0;
        end else begin
          if (shown[i][c] && res_wait[i][c] < WAIT_LIMIT) begin
            res_wait[i][c]++;
          end
          if (slowed[i][c] && res_level[i][c] < HOLD_DOUBLINGS) begin
            res_level[i][c]++;
          end
        end
        if ((res_holding[i][c] && granted[i][c]) || timed_out[i][c]) begin
          res_holding[i][c] = 1'b0;
        end
      end
    end

    // outputs
    for (int o = 0; o < P; o++) begin
      if (taker[o] >= 0) begin
        int i = taker[o];
        int c = taker_src[o];
        res_holding[i][c] = 1'b1;
        res_hold_target[i][c] = res_wait_target[i][c];
        res_owner[o] = i;
        res_owner_src[o] = c;
        res_owner_vc[o] = res_wait_target[i][c] % 2;
        res_owner_two[o] = res_wait_two[i][c];
        res_hold_level[o] = taker_level[o];
        res_last_owner[o] = i;
        res_last_src[o][i] = c;
        res_time[o] = 0;
        takes[i]++;
      end else if (released[o] || expired[o] || cooled[o]) begin
        res_cool_owner[o] = expired[o] ? res_owner[o] : -1;
        res_owner[o] = -1;
        res_time[o] = 0;
        res_cooling[o] = expired[o];
      end else if (res_cooling[o] && (returned[o] || cool_owner_granted[o])) begin
        res_cool_owner[o] = -1;
        res_time[o]++;
      end else if (res_owner[o] >= 0 && returned[o]) begin
        res_time[o] = 0;
        hold_restarts[o]++;
      end else if (res_owner[o] >= 0 || res_cooling[o]) begin
        res_time[o]++;
      end
      if (released[o]) begin
        ends_by_grant[o]++;
      end else if (expired[o]) begin
        ends_by_time[o]++;
      end
    end

    // registered copies of the requests, and each channel's target as last offered
    for (int i = 0; i < P; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (res_seen_shown[i][c]) begin
          res_wait_target[i][c] = res_seen_target[i];
          res_wait_two[i][c] = res_seen_two[i];
        end
        res_seen_shown[i][c] = shown[i][c];
      end
      res_seen_target[i] = requested[i];
      res_seen_src[i] = src[i];
      res_seen_two[i] = two[i];
    end
  endtask

  // hold lengths and levels of one watched input channel, and the grants of its other channel while
  // it waits and while it holds
  int watch_input;
  int watch_channel;
  int hold_run;
  int hold_run_level;
  int hold_count;
  int hold_lengths [16];
  int hold_levels [16];
  int other_in_wait;
  int other_in_hold;
  int both_held;

  task automatic watch(int source, int channel);
    watch_input = source;
    watch_channel = channel;
    hold_run = 0;
    hold_count = 0;
    other_in_wait = 0;
    other_in_hold = 0;
    both_held = 0;
  endtask

  task automatic watch_step();
    if (watch_input < 0) begin
      return;
    end
    if (hold_valid[watch_input][watch_channel]) begin
      hold_run++;
      hold_run_level = res_hold_level[res_hold_target[watch_input][watch_channel] / 2];
    end else if (hold_run > 0) begin
      if (hold_count < $size(hold_lengths)) begin
        hold_lengths[hold_count] = hold_run;
        hold_levels[hold_count] = hold_run_level;
      end
      hold_count++;
      hold_run = 0;
    end
    if (hold_valid[watch_input] == 2'b11) begin
      both_held++;
    end
    if (grant[watch_input] && previous_src[watch_input] == 1 - watch_channel) begin
      if (hold_valid[watch_input][watch_channel]) begin
        other_in_hold++;
      end else if (res_wait[watch_input][watch_channel] > 0) begin
        other_in_wait++;
      end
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
      for (int i = 0; i < P; i++) begin
        previous_src[i] = -1;
        considered[i] = 1'b0;
        prefer[i] = 0;
        send_vc[i] = 0;
      end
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

      // reservations against the shadow
      for (int i = 0; i < P; i++) begin
        for (int c = 0; c < 2; c++) begin
          if (hold_valid[i][c] != res_holding[i][c]) begin
            fail($sformatf("hold_valid of input %0d channel %0d is %0d, expected %0d", i, c, hold_valid[i][c],
                           res_holding[i][c]));
          end else if (hold_valid[i][c] && hold_target[i][c] != 4'(res_hold_target[i][c])) begin
            fail($sformatf("hold_target of input %0d channel %0d is %0d, expected %0d", i, c, hold_target[i][c],
                           res_hold_target[i][c]));
          end
          if (int'(u_alloc.level[i][c]) != res_level[i][c]) begin
            fail($sformatf("hold level of input %0d channel %0d is %0d, expected %0d", i, c, u_alloc.level[i][c],
                           res_level[i][c]));
          end
        end
      end
      watch_step();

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
          if (previous_src[i] < 0 || fifo_size(source_fifo(i, previous_src[i])) == 0) begin
            fail($sformatf("grant to idle input %0d", i));
            continue;
          end
          packet = packets[fifo_front(source_fifo(i, previous_src[i]))];
          fifo_pop(source_fifo(i, previous_src[i]));
          packets[packet.id].grant_cycle = cycle;
          if (cycle - packet.first_request > longest_wait) begin
            longest_wait = cycle - packet.first_request;
          end
          if (cycle - packet.first_request > longest_wait_of[i][packet.channel]) begin
            longest_wait_of[i][packet.channel] = cycle - packet.first_request;
          end
          grants_of[i][packet.channel]++;
          if (packet.out < NUM_LINKS && bar_ready[packet.out] >= 0 && bar_owner[packet.out] != i) begin
            if (packet.vc == bar_vc[packet.out]) begin
              reserved_grants[packet.out]++;
            end else if (bar_ready[packet.out] != 0) begin
              closed_grants[packet.out]++;
            end else begin
              open_grants[packet.out]++;
            end
          end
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
        bit offered [2];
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

        // channel to show
        for (int c = 0; c < 2; c++) begin
          offered[c] = fifo_size(source_fifo(i, c)) > 0 && !(keep_off && res_kept_off(i, c));
        end
        shown_src[i] = -1;
        if (offered[0] && offered[1]) begin
          shown_src[i] = show_random ? int'($urandom_range(0, 1)) : prefer[i];
        end else if (offered[0] || offered[1]) begin
          shown_src[i] = offered[1] ? 1 : 0;
        end
        front[i] = shown_src[i] >= 0 ? fifo_front(source_fifo(i, shown_src[i])) : -1;

        req_valid[i] = 1'b0;
        req_port[i] = 'x;
        req_vc[i] = 1'bx;
        req_src[i] = 1'bx;
        req_two[i] = 1'bx;
        req_len[i] = 'x;
        if (front[i] >= 0) begin
          req_valid[i] = 1'b1;
          req_port[i] = '0;
          req_port[i][packets[front[i]].out] = 1'b1;
          req_vc[i] = 1'(packets[front[i]].vc);
          req_src[i] = 1'(shown_src[i]);
          req_two[i] = 1'(packets[front[i]].two);
          req_len[i] = 4'(packets[front[i]].len);
          if (packets[front[i]].first_request < 0) begin
            packets[front[i]].first_request = cycle;
          end
        end

        // turn to the other channel in the cycle after a grant or a refusal, as the link input does
        begin
          bit hold_send = active[i] && !last[i];
          if (grant[i] || considered[i]) begin
            prefer[i] = 1 - send_vc[i];
          end
          considered[i] = front[i] >= 0 && !hold_send;
          if (!hold_send) begin
            send_vc[i] = shown_src[i] >= 0 ? shown_src[i] : 0;
          end
        end
      end

      // eligibility from the shadow state, and the expected grants
      for (int o = 0; o < NUM_LINKS; o++) begin
        bar_ready[o] = res_owner[o] >= 0 ? int'(res_owner_ready(o)) : -1;
        bar_owner[o] = res_owner[o];
        bar_vc[o] = res_owner_vc[o];
      end
      for (int i = 0; i < P; i++) begin
        eligible_port[i] = '0;
        if (req_valid[i] && (!active[i] || last[i])) begin
          packet_t packet;
          bit output_free;
          bit fits;
          packet = packets[front[i]];
          output_free = owner[packet.out] < 0 || last[owner[packet.out]];
          if (packet.out < NUM_LINKS) begin
            fits = slots[packet.out][packet.vc] >= (packet.two != 0 ? 2 : 1);
          end else begin
            fits = room >= packet.len;
          end
          eligible_port[i][packet.out] = output_free && fits && !res_barred(i, packet.out, packet.vc);
          if (packet.out < NUM_LINKS && output_free && fits && res_barred(i, packet.out, packet.vc)) begin
            if (packet.vc == res_owner_vc[packet.out]) begin
              held_reserved[packet.out]++;
            end else begin
              held_other[packet.out]++;
            end
          end
        end
      end
      predict(eligible_port, lead, winners, win_out);
      expect_grant = winners;
      if (winners != '0) begin
        lead = (lead + 1) % P;
      end
      predicted = 1'b1;

      // slot returns, one per cycle and channel, optionally in the cycle of a grant
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          slot_return[o][v] = 1'b0;
          if (!return_hold[o][v] && (return_period[o][v] == 0 || cycle % return_period[o][v] == 0)
              && fifo_size(RETURN + 2 * o + v) > 0 && fifo_front(RETURN + 2 * o + v) <= cycle) begin
            fifo_pop(RETURN + 2 * o + v);
            slot_return[o][v] = 1'b1;
          end
        end
      end
      for (int i = 0; i < P; i++) begin
        if (winners[i] && win_out[i] < NUM_LINKS) begin
          int v;
          v = packets[front[i]].vc;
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

      // reservations of this cycle
      begin
        int requested [P];
        int two [P];
        bit taking [P];
        for (int i = 0; i < P; i++) begin
          requested[i] = front[i] >= 0 ? res_target(packets[front[i]].out, packets[front[i]].vc) : -1;
          two[i] = front[i] >= 0 ? packets[front[i]].two : 0;
          taking[i] = !active[i] || last[i];
        end
        res_step(requested, shown_src, two, taking, grant, slot_return, ej_free);
      end

      // noc_out ready
      if (ready_period > 0) begin
        noc_out_ready = cycle % ready_period == 0;
      end else begin
        noc_out_ready = ready_pct >= 100 || (ready_pct > 0 && int'($urandom_range(0, 99)) < ready_pct);
      end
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
        previous_src[i] = shown_src[i];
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
      fifo_clear(source_fifo(i, 0));
      fifo_clear(source_fifo(i, 1));
      fifo_clear(OUTPUT + i);
      grants_of[i][0] = 0;
      grants_of[i][1] = 0;
      longest_wait_of[i][0] = 0;
      longest_wait_of[i][1] = 0;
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
        return_period[o][v] = 0;
        slots[o][v] = SLOTS;
      end
    end
    room = EJ_DEPTH;
    previous_ej_free = 1'b0;
    return_delay = 4;
    return_jitter = 0;
    ready_pct = 100;
    ready_period = 0;
    keep_off = 1'b1;
    show_random = 1'b0;
    watch_input = -1;
    res_clear_events();
    delivered = 0;
    fired_on_grant = 0;
    longest_wait = 0;
    check_latency = 1'b0;
    req_valid = '0;
    req_src = '0;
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
      count += queued(i) + fifo_size(OUTPUT + i) + int'(active[i]) + int'(in_packet[i]);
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
      add_packet(i, i % 2, (i + 1) % P, i % 2, 1, 3 + i % 5);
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
    add_packet(0, 0, 3, 0, 0, 9);
    add_packet(0, 0, 4, 0, 1, 5);
    repeat (2) @(posedge clk);
    add_packet(1, 1, 3, 0, 1, 4);
    add_packet(2, 0, 3, 1, 1, 9);
    drain(400);
    if (delivered != 4) begin
      fail($sformatf("%0d of 4 packets delivered", delivered));
    end
    finish_test("held grants with gaps");
  endtask

  task automatic test_back_to_back();
    reset_dut();
    for (int n = 0; n < 20; n++) begin
      add_packet(2, 0, 5, 0, 0, 2);
    end
    for (int n = 0; n < 10; n++) begin
      add_packet(4, 1, 1, 1, 1, 2);
      add_packet(3, 0, 1, 1, 1, 2);
    end
    drain(300);
    check_gapless(5);
    check_gapless(1);
    finish_test("back-to-back 2-flit packets");
  endtask

  task automatic test_gapless(int out, int source_a, int source_b, int len_a, int len_b, int count);
    reset_dut();
    for (int n = 0; n < count; n++) begin
      add_packet(source_a, 0, out, 1, 1, len_a);
      if (source_b >= 0) begin
        add_packet(source_b, 1, out, 1, 1, len_b);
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
      add_packet(0, 0, 1, 0, 0, 2);
    end
    drain(100);
    if (u_alloc.slots[1][0] != 3'd1) begin
      fail($sformatf("slot count %0d after six packets, expected 1", u_alloc.slots[1][0]));
    end
    return_on_grant[1][0] = 1'b1;
    add_packet(0, 0, 1, 0, 0, 2);
    add_packet(0, 0, 1, 0, 0, 2);
    add_packet(0, 0, 1, 0, 0, 2);
    repeat (30) @(posedge clk);
    if (fired_on_grant != 1) begin
      fail("no return in the grant cycle");
    end
    if (queued(0) != 1) begin
      fail($sformatf("%0d packets left, expected 1 blocked", queued(0)));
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
      add_packet(4, 1, 2, 1, 0, 3);
    end
    drain(100);
    add_packet(0, 0, 2, 1, 1, 4);
    repeat (20) @(posedge clk);
    if (queued(0) != 0) begin
      fail("packet needing two slots blocked with two free");
    end

    // The checks below come before the waiting packet reserves output 2, which would bar its output
    // channel to the other inputs.
    add_packet(0, 0, 2, 1, 1, 4);
    repeat (8) @(posedge clk);
    add_packet(4, 1, 2, 1, 0, 4);
    repeat (8) @(posedge clk);
    if (queued(0) != 1) begin
      fail("packet needing two slots granted with one free");
    end
    if (queued(4) != 0) begin
      fail("continuing packet blocked with one free slot");
    end
    add_packet(4, 1, 2, 1, 0, 4);
    add_packet(5, 1, 2, 0, 1, 4);
    repeat (8) @(posedge clk);
    if (queued(4) != 1) begin
      fail("continuing packet granted with no free slot");
    end
    if (queued(5) != 0) begin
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
    add_packet(3, 1, PORT_LOCAL, 1, 1, 9);
    repeat (5) @(posedge clk);
    add_packet(5, 0, PORT_LOCAL, 0, 1, 2);
    add_packet(5, 0, PORT_LOCAL, 0, 1, 2);
    add_packet(5, 0, PORT_LOCAL, 0, 1, 3);
    add_packet(2, 1, PORT_LOCAL, 1, 0, 9);
    repeat (60) @(posedge clk);
    granted_flits = EJ_DEPTH - room;
    if (granted_flits != 13 || queued(5) != 1 || queued(2) != 1) begin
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
    if (watch_runs && rst_n && queued(1) > 0 && queued(2) > 0) begin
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
      add_packet(1, 0, 0, 1, 0, 7);
      add_packet(2, 1, 0, 1, 0, 7);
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
        add_packet(i, n % 2, 0, 1, 0, 2 + (n + i) % 3);
      end
    end
    drain(1000);
    finish_test("rotating priority, six inputs to one output");
    reset_dut();
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < P; i++) begin
        add_packet(i, 0, PORT_LOCAL, 0, 1, 2 + (n * 3 + i) % 8);
        add_packet(i, 1, (i + n) % NUM_LINKS, n % 2, (n + i) % 2, 2 + (n + 2 * i) % 8);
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
        add_packet(i, n % 2, (i + 3) % P, (n + i) % 2, (n / 3 + i) % 2, 2 + int'($urandom_range(0, 7)));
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

  // reservations
  task automatic add_stream(int source, int channel, int out, int vc, int two, int len, int count);
    for (int n = 0; n < count; n++) begin
      add_packet(source, channel, out, vc, two, len);
    end
  endtask

  // wait bound of Abacus-RTR interface, Bubble rule, for an output that returns a slot or place at
  // least every gap cycles
  function automatic int wait_bound(int places, int gap);
    int doublings = 0;
    while (doublings < HOLD_DOUBLINGS && (HOLD_LIMIT << doublings) < gap) begin
      doublings++;
    end
    return 320 + (7 * doublings + 8) * (places * gap + COOLING);
  endfunction

  task automatic wait_served(int id, int bound, string what);
    int waited = 0;
    while (packets[id].grant_cycle < 0 && waited < bound + 100) begin
      @(posedge clk);
      waited++;
    end
    if (packets[id].grant_cycle < 0) begin
      fail($sformatf("%s still waits after %0d cycles", what, waited));
    end else if (packets[id].grant_cycle - packets[id].first_request > bound) begin
      fail($sformatf("%s waited %0d cycles, bound %0d", what, packets[id].grant_cycle - packets[id].first_request,
                     bound));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_holds(int count, int limit);
    int waited = 0;
    while (hold_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (hold_count < count) begin
      fail($sformatf("%0d of %0d holds ended in %0d cycles", hold_count, count, limit));
    end
  endtask

  task automatic test_other_channel();
    int id;

    // channel 1 of input 0 takes every slot of xn channel 1, where its channel 0 waits for two
    reset_dut();
    return_period[1][1] = 5;
    add_stream(0, 1, 1, 1, 0, 2, 200);
    repeat (150) @(posedge clk);
    add_packet(0, 0, 1, 1, 1, 2);
    id = next_id - 1;
    watch(0, 0);
    wait_served(id, wait_bound(2, 5), "packet behind its own input's other channel");
    if (other_in_wait < 5 || hold_count != 1 || ends_by_time[1] != 0) begin
      fail($sformatf("%0d grants of channel 1 while channel 0 counted, %0d holds, %0d run out", other_in_wait,
                     hold_count, ends_by_time[1]));
    end
    for (int c = 0; c < 2; c++) begin
      return_period[1][c] = 0;
    end
    drain(3000);
    finish_test($sformatf("other channel of one input on the same target, %0d grants while counting",
                          other_in_wait));

    // channel 1 of input 1 streams to a free output while its channel 0 waits behind input 2
    reset_dut();
    return_period[0][1] = 10;
    add_stream(2, 1, 0, 1, 0, 2, 120);
    add_stream(1, 1, 4, 0, 0, 2, 300);
    repeat (150) @(posedge clk);
    add_packet(1, 0, 0, 1, 1, 2);
    id = next_id - 1;
    watch(1, 0);
    wait_served(id, wait_bound(2, 10), "packet beside its input's busy channel");
    if (other_in_wait < 5 || other_in_hold < 2 || hold_count != 1 || ends_by_time[0] != 0) begin
      fail($sformatf("%0d grants of channel 1 while channel 0 counted and %0d while it held, %0d holds, %0d run out",
                     other_in_wait, other_in_hold, hold_count, ends_by_time[0]));
    end
    return_period[0][1] = 0;
    drain(3000);
    finish_test($sformatf("other channel of one input on another output, %0d grants while counting, %0d while holding",
                          other_in_wait, other_in_hold));
  endtask

  task automatic test_two_reservations();
    int first;
    int second;
    reset_dut();
    return_period[1][0] = 12;
    return_period[5][1] = 12;
    add_stream(0, 0, 1, 0, 0, 2, 80);
    add_stream(4, 1, 5, 1, 0, 2, 80);
    repeat (120) @(posedge clk);
    add_packet(3, 0, 1, 0, 1, 2);
    first = next_id - 1;
    add_packet(3, 1, 5, 1, 1, 2);
    second = next_id - 1;
    watch(3, 0);
    wait_served(first, wait_bound(2, 12), "channel 0 of input 3");
    wait_served(second, wait_bound(2, 12), "channel 1 of input 3");
    if (both_held < 5) begin
      fail($sformatf("both channels of input 3 held reservations in %0d cycles", both_held));
    end
    return_period[1][0] = 0;
    return_period[5][1] = 0;
    drain(3000);
    finish_test($sformatf("two reservations of one input, held together for %0d cycles", both_held));
  endtask

  // every input sends two-slot packets to yn channel 1, the link inputs on alternate channels, and
  // the neighbor returns one slot every 20 cycles
  task automatic test_rotation();
    int least;
    reset_dut();
    return_period[3][1] = 20;
    longest_wait = 0;
    for (int n = 0; n < 6000; n++) begin
      for (int i = 0; i < P; i++) begin
        if (fifo_size(source_fifo(i, i % 2)) < 2) begin
          add_packet(i, i % 2, 3, 1, 1, 2);
        end
      end
      @(posedge clk);
    end
    least = 1 << 30;
    for (int i = 0; i < P; i++) begin
      least = takes[i] < least ? takes[i] : least;
      if (grants_of[i][i % 2] < 10) begin
        fail($sformatf("input %0d granted %0d times", i, grants_of[i][i % 2]));
      end
    end
    if (least < 3 || contested < 10) begin
      fail($sformatf("fewest reservations of an input %0d, %0d contested", least, contested));
    end
    if (longest_wait > wait_bound(2, 20)) begin
      fail($sformatf("a packet waited %0d cycles, bound %0d", longest_wait, wait_bound(2, 20)));
    end
    return_period[3][1] = 0;
    drain(5000);
    finish_test($sformatf("claimants in turn, %0d contested, longest wait %0d cycles", contested, longest_wait));
  endtask

  // every input sends two-slot packets to yn channel 1, inputs 0 and 2 on both channels and the others
  // on one, and the neighbor returns one slot every 20 cycles
  // Both channels of inputs 0 and 2 then reach the limit together again and again, between the
  // takes of other inputs, which exercises the tie between two channels of one input.
  task automatic test_rotation_both_channels();
    bit sends [P][2];
    int bound;
    int total;
    reset_dut();
    return_period[3][1] = 20;
    for (int i = 0; i < P; i++) begin
      sends[i][0] = i == 0 || i == 2 || i == PORT_LOCAL;
      sends[i][1] = i != PORT_LOCAL;
    end
    for (int n = 0; n < 6000; n++) begin
      for (int i = 0; i < P; i++) begin
        for (int c = 0; c < 2; c++) begin
          if (sends[i][c] && fifo_size(source_fifo(i, c)) < 2) begin
            add_packet(i, c, 3, 1, 1, 2);
          end
        end
      end
      @(posedge clk);
    end

    // every channel against the bound, with the waits still open
    bound = wait_bound(2, 20);
    total = 0;
    for (int i = 0; i < P; i++) begin
      for (int c = 0; c < 2; c++) begin
        int waited = longest_wait_of[i][c];
        if (!sends[i][c]) begin
          continue;
        end
        if (fifo_size(source_fifo(i, c)) > 0 && packets[fifo_front(source_fifo(i, c))].first_request >= 0) begin
          int open_wait = cycle - packets[fifo_front(source_fifo(i, c))].first_request;
          waited = open_wait > waited ? open_wait : waited;
        end
        if (waited > bound) begin
          fail($sformatf("input %0d channel %0d waited %0d cycles, bound %0d", i, c, waited, bound));
        end
        if (grants_of[i][c] < 10) begin
          fail($sformatf("input %0d channel %0d granted %0d times", i, c, grants_of[i][c]));
        end
        total += grants_of[i][c];
      end
    end
    if (both_claimed < 10) begin
      fail($sformatf("both channels of one input claimed together %0d times", both_claimed));
    end
    return_period[3][1] = 0;
    drain(5000);
    finish_test($sformatf("both channels of inputs 0 and 2 in turn, %0d grants, %0d ties, longest wait %0d cycles",
                          total, both_claimed, longest_wait));
  endtask

  task automatic test_hold_restart();
    int id;

    // a link neighbor that returns a slot every 50 cycles
    reset_dut();
    return_period[2][0] = 50;
    add_stream(4, 0, 2, 0, 0, 2, 40);
    repeat (400) @(posedge clk);
    add_packet(5, 1, 2, 0, 1, 2);
    id = next_id - 1;
    watch(5, 1);
    wait_served(id, wait_bound(2, 50), "packet behind a slow neighbor");
    if (hold_count != 1 || hold_lengths[0] <= HOLD_LIMIT || hold_restarts[2] == 0 || ends_by_time[2] != 0) begin
      fail($sformatf("%0d holds, the first of %0d cycles, %0d restarts, %0d run out", hold_count, hold_lengths[0],
                     hold_restarts[2], ends_by_time[2]));
    end
    return_period[2][0] = 0;
    drain(3000);
    finish_test($sformatf("hold restarts at each returned slot, held %0d cycles", hold_lengths[0]));

    // noc_out ready in one cycle of 12
    reset_dut();
    ready_period = 12;
    add_stream(1, 1, PORT_LOCAL, 0, 0, 2, 60);
    repeat (400) @(posedge clk);
    add_packet(2, 0, PORT_LOCAL, 0, 0, 9);
    id = next_id - 1;
    watch(2, 0);
    wait_served(id, wait_bound(9, 12), "9-flit packet behind a slow network-on-chip");
    if (hold_count != 1 || hold_lengths[0] <= HOLD_LIMIT || hold_restarts[PORT_LOCAL] == 0
        || ends_by_time[PORT_LOCAL] != 0) begin
      fail($sformatf("%0d holds, the first of %0d cycles, %0d restarts, %0d run out", hold_count, hold_lengths[0],
                     hold_restarts[PORT_LOCAL], ends_by_time[PORT_LOCAL]));
    end
    ready_period = 0;
    drain(3000);
    finish_test($sformatf("hold restarts at each freed place, held %0d cycles", hold_lengths[0]));
  endtask

  // zn channel 0 returns a slot every 100 cycles and input 0's continuing packets take each one, so a
  // two-slot packet needs a hold of 128 cycles, which it gets after a run-out with a return in cooling
  task automatic test_hold_doubling();
    int id;
    int final_hold;
    int served;
    reset_dut();
    return_period[5][0] = 100;
    add_stream(0, 0, 5, 0, 0, 2, 40);
    repeat (300) @(posedge clk);
    add_packet(2, 1, 5, 0, 1, 2);
    id = next_id - 1;
    watch(2, 1);
    wait_served(id, wait_bound(2, 100), "packet at a neighbor that returns a slot every 100 cycles");
    final_hold = hold_count > 0 && hold_count <= $size(hold_lengths) ? hold_count - 1 : 0;
    if (hold_count != 2 || hold_levels[0] != 0 || hold_levels[1] != 1 || hold_lengths[1] <= 100) begin
      fail($sformatf("%0d holds, the first at level %0d, the last at level %0d for %0d cycles", hold_count,
                     hold_levels[0], hold_levels[final_hold], hold_lengths[final_hold]));
    end

    // the grant clears the level, so the next reservation at a silent output runs out after 64 cycles
    served = hold_lengths[final_hold];
    return_period[5][0] = 0;
    drain(5000);
    return_hold[5][0] = 1'b1;
    add_stream(0, 0, 5, 0, 0, 2, SLOTS);
    repeat (30) @(posedge clk);
    add_packet(2, 1, 5, 0, 1, 2);
    watch(2, 1);
    wait_holds(1, 1000);
    if (hold_lengths[0] != HOLD_LIMIT) begin
      fail($sformatf("hold after the grant lasted %0d cycles, expected %0d", hold_lengths[0], HOLD_LIMIT));
    end
    return_hold[5][0] = 1'b0;
    drain(2000);
    finish_test($sformatf("hold of %0d cycles serves a return every 100 cycles, %0d cycles after a grant", served,
                          hold_lengths[0]));
  endtask

  // one slot back on zn channel 0, which otherwise returns nothing, in the cooling that starts as the
  // watched hold ends, taken there by a continuing packet
  task automatic return_in_cooling();
    repeat (20) @(posedge clk);
    if (!res_cooling[5]) begin
      fail("output 5 not cooling after a run-out");
    end
    return_hold[5][0] = 1'b0;
    add_packet(0, 0, 5, 0, 0, 2);
    @(posedge clk);
    return_hold[5][0] = 1'b1;
  endtask

  // zn channel 0 returns nothing, except one slot in the coolings after the second and the fourth
  // run-out
  task automatic test_hold_level();
    int id;
    reset_dut();
    return_hold[5][0] = 1'b1;
    add_stream(0, 0, 5, 0, 0, 2, SLOTS);
    repeat (30) @(posedge clk);
    add_packet(2, 1, 5, 0, 1, 2);
    id = next_id - 1;
    watch(2, 1);
    wait_holds(2, 1000);
    if (hold_lengths[0] != HOLD_LIMIT || hold_lengths[1] != HOLD_LIMIT || rises[5] != 0) begin
      fail($sformatf("holds of %0d and %0d cycles with no return, %0d levels raised", hold_lengths[0],
                     hold_lengths[1], rises[5]));
    end

    return_in_cooling();
    wait_holds(4, 1000);
    if (hold_lengths[2] != HOLD_LIMIT << 1 || hold_lengths[3] != HOLD_LIMIT << 1 || rises[5] != 1) begin
      fail($sformatf("holds of %0d and %0d cycles after a return in cooling, %0d levels raised", hold_lengths[2],
                     hold_lengths[3], rises[5]));
    end

    // the level is already at its limit
    return_in_cooling();
    wait_holds(5, 1000);
    if (hold_lengths[4] != HOLD_LIMIT << HOLD_DOUBLINGS || rises[5] != 2 || ends_by_time[5] != 5) begin
      fail($sformatf("hold of %0d cycles after a second return in cooling, %0d levels raised, %0d ran out",
                     hold_lengths[4], rises[5], ends_by_time[5]));
    end
    return_hold[5][0] = 1'b0;
    wait_served(id, 1000, "packet at a silent output");
    drain(2000);
    finish_test($sformatf("hold level, holds of %0d, %0d, %0d, %0d and %0d cycles", hold_lengths[0], hold_lengths[1],
                          hold_lengths[2], hold_lengths[3], hold_lengths[4]));
  endtask

  // input 0 holds zn with a stalled packet until the cooling after input 2's run-out, then input 2 is
  // granted there and input 0's slot comes back in the same cooling
  task automatic test_cooling_grant();
    int id;
    int waited;
    int returns;
    reset_dut();
    stall_pct[0] = 100;
    add_packet(0, 0, 5, 0, 0, MAX_LEN);
    repeat (5) @(posedge clk);
    add_packet(2, 1, 5, 0, 1, 2);
    id = next_id - 1;
    watch(2, 1);
    wait_holds(1, 1000);
    repeat (10) @(posedge clk);
    stall_pct[0] = 0;
    wait_served(id, 1000, "packet behind a stalled packet");
    waited = 0;
    while (res_cooling[5] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    returns = cooling_returns[5];
    if (hold_lengths[0] != HOLD_LIMIT || cool_grants[5] != 1 || returns == 0 || rises[5] != 0) begin
      fail($sformatf("hold of %0d cycles, %0d grants and %0d returns in cooling, %0d levels raised", hold_lengths[0],
                     cool_grants[5], returns, rises[5]));
    end

    // level 0, so a hold at a silent output lasts 64 cycles
    drain(500);
    return_hold[5][0] = 1'b1;
    add_stream(0, 0, 5, 0, 0, 2, SLOTS);
    repeat (30) @(posedge clk);
    add_packet(2, 1, 5, 0, 1, 2);
    watch(2, 1);
    wait_holds(1, 1000);
    if (hold_lengths[0] != HOLD_LIMIT) begin
      fail($sformatf("next hold lasted %0d cycles, expected %0d", hold_lengths[0], HOLD_LIMIT));
    end
    return_hold[5][0] = 1'b0;
    drain(2000);
    finish_test($sformatf("no level raised after a grant in cooling, %0d returns there", returns));
  endtask

  // xn channel 1 returns a slot every 20 cycles and input 0's continuing packets take each one, while
  // input 4 streams to xn channel 0
  // Inputs 2 and 3 send two-slot packets to xn channel 1 on channel 0, and continuing packets to xp on
  // channel 1, each showing a random channel. A claim can then follow a cycle in which the input
  // showed its continuing packet, whose slot class must not pass to the reservation.
  task automatic test_bars();
    int first;
    reset_dut();
    show_random = 1'b1;
    return_period[1][1] = 20;
    add_stream(0, 1, 1, 1, 0, 2, 80);
    add_stream(4, 0, 1, 0, 0, 2, 1000);
    add_stream(2, 1, 0, 1, 0, 2, 1000);
    add_stream(3, 1, 0, 0, 0, 2, 1000);
    repeat (200) @(posedge clk);
    first = next_id;
    for (int n = 0; n < 16; n++) begin
      add_packet(2, 0, 1, 1, 1, 2);
      add_packet(3, 0, 1, 1, 1, 2);
    end
    watch(3, 0);
    for (int id = first; id < first + 32; id++) begin
      wait_served(id, wait_bound(2, 20), $sformatf("two-slot packet of input %0d", packets[id].source));
    end
    if (hold_count < 16 || open_grants[1] < 16 || held_other[1] == 0 || held_reserved[1] == 0
        || crossed_claims == 0) begin
      fail($sformatf("%0d holds, %0d grants past a waiting owner, %0d and %0d requests held off, %0d crossed claims",
                     hold_count, open_grants[1], held_other[1], held_reserved[1], crossed_claims));
    end
    if (closed_grants[1] != 0 || reserved_grants[1] != 0) begin
      fail($sformatf("%0d grants of the other channel while the owner had its slots, %0d of the reserved channel",
                     closed_grants[1], reserved_grants[1]));
    end
    return_period[1][1] = 0;
    drain(5000);
    finish_test($sformatf("bars of a reservation, %0d grants past a waiting owner, %0d crossed claims", open_grants[1],
                          crossed_claims));
  endtask

  // random traffic against slow and silent neighbors, inputs that show a random channel, and phases
  // in which an input offers the channel that its other channel holds reserved
  task automatic test_random_slow(int seed_cycles);
    int gaps [4] = '{0, 7, 19, 45};
    int total;
    int ran_out;
    int raised;
    int passed_bar;
    reset_dut();
    return_delay = 2;
    return_jitter = 6;
    ready_pct = 40;
    show_random = 1'b1;
    for (int o = 0; o < NUM_LINKS; o++) begin
      for (int v = 0; v < 2; v++) begin
        return_period[o][v] = gaps[$urandom_range(0, 3)];
      end
    end
    for (int n = 0; n < seed_cycles; n++) begin
      if (n % 500 == 0) begin
        keep_off = n % 1000 == 0;
      end
      if (n % 400 == 0) begin
        for (int o = 0; o < NUM_LINKS; o++) begin
          return_hold[o] = '{1'b0, 1'b0};
        end
        return_hold[$urandom_range(0, NUM_LINKS - 1)][$urandom_range(0, 1)] = 1'b1;
      end
      for (int i = 0; i < P; i++) begin
        if ($urandom_range(0, 99) < 8) begin
          add_packet(i, int'($urandom_range(0, 1)), int'($urandom_range(0, P - 1)), int'($urandom_range(0, 1)),
                     int'($urandom_range(0, 1)), int'($urandom_range(2, MAX_LEN)));
        end
      end
      @(posedge clk);
    end
    keep_off = 1'b1;
    for (int o = 0; o < NUM_LINKS; o++) begin
      for (int v = 0; v < 2; v++) begin
        return_period[o][v] = 0;
        return_hold[o][v] = 1'b0;
      end
    end
    ready_pct = 100;
    drain(40000);
    total = 0;
    ran_out = 0;
    raised = 0;
    passed_bar = 0;
    for (int i = 0; i < P; i++) begin
      total += takes[i];
    end
    for (int o = 0; o < P; o++) begin
      ran_out += ends_by_time[o];
      raised += rises[o];
      passed_bar += open_grants[o];
    end
    if (total < 20 || contested == 0 || ran_out == 0) begin
      fail($sformatf("%0d reservations, %0d contested, %0d ran out", total, contested, ran_out));
    end
    finish_test($sformatf(
        "random traffic, slow neighbors, %0d reservations, %0d contested, %0d ran out, %0d raised, %0d past a bar",
        total, contested, ran_out, raised, passed_bar));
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
          add_packet(i, int'($urandom_range(0, 1)), out, int'($urandom_range(0, 1)), int'($urandom_range(0, 1)),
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
        add_packet(i, n % 2, (i + 2) % P, 0, 1, 9);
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
    test_other_channel();
    test_two_reservations();
    test_rotation();
    test_rotation_both_channels();
    test_hold_restart();
    test_hold_doubling();
    test_hold_level();
    test_cooling_grant();
    test_bars();
    test_random_slow(4000);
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
