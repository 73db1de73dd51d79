package abacus_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import abacus_tb_pkg::*;

  class abacus_bench;

    // pins: inputs as driven for the next cycle, outputs as sampled at the edge
    logic [127:0] in_flit [6];
    logic in_valid [6];
    logic [1:0] in_type [6];
    logic in_vc [6];
    logic [1:0] in_credit [6];
    logic [127:0] noc_in_data;
    logic noc_in_valid;
    logic noc_out_ready;
    logic [127:0] out_flit [6];
    logic out_valid [6];
    logic [1:0] out_type [6];
    logic out_vc [6];
    logic [1:0] out_credit [6];
    logic noc_in_ready;
    logic [127:0] noc_out_data;
    logic noc_out_valid;
    logic rst_core_n;
    logic rst_reg_n;
    logic reg_ack;

    // run control
    string test_name = "workload";
    longint seed = 1;
    longint cycle = 0;
    longint watchdog_cycles = 40000;
    int error_count = 0;
    string first_error = "";
    bit run_over = 1'b0;
    bit trace = 1'b0;
    logic [63:0] random_counter = 64'd0;

    // scoreboard
    packet_t packets [MAX_PACKETS];
    int packet_count = 0;
    int pending_packets = 0;
    int flush_from = 0;
    int last_id [7][2][7];
    bit out_open [7];
    int out_id [7];
    int out_index [7];
    bit noc_stalled = 1'b0;
    logic [127:0] noc_stalled_data = '0;

    // register model
    logic [7:0] node_model = 8'h00;
    int drop_expect [6];
    int headless_sent = 0;
    logic [31:0] cand_value [256][HISTORY];
    longint cand_ack [256][HISTORY];
    int cand_count [256];
    logic [15:0] seq_value [256][HISTORY];
    longint seq_request [256][HISTORY];
    longint seq_ack [256][HISTORY];
    int seq_count [256];
    int seq_next [256];
    bit seq_known [256];
    logic [15:0] seq_expect [256];
    int injected_order [$];
    int walk_position = 0;
    int seq_reads_dest [$];
    logic [15:0] seq_reads_value [$];
    int cand_hits [256][4];

    // core reset edges
    bit core_pin_last = 1'b1;
    int core_fall_edge = 0;
    int core_rise_edge = 0;
    longint core_r1_cycle = 0;
    realtime core_release_time = 0;
    bit reset_garbage = 1'b0;

    // register reset edges
    bit reg_pin_last = 1'b1;
    int reg_fall_edge = 0;
    int reg_rise_edge = 0;

    // upstream neighbors, one per link input
    int up_mode [6];
    int up_rate [6];
    bit up_interleave [6];
    int up_target [6];
    int up_slots [6][2];
    bit up_open [6][2];
    int up_id [6][2];
    int up_index [6][2];
    int up_tails [6][2];
    int up_credits [6][2];
    bit up_tail_now [6][2];
    int up_sent_id [6][2][16];
    int up_sent [6][2];
    bit up_late [6][2];
    bit up_odd_body [6];
    // one channel for the generator (-1 for both), and a flit index at which open packets stop
    int up_channel [6];
    int up_cut_at [6];
    // generator packets waiting in the router at most (0 for no limit), and phase changes only
    int up_waiting_limit [6];
    bit up_change [6];
    // rings instead of arrays of queues, which Verilator 5.046 corrupts
    int link_script [6][64];
    int link_script_first [6];
    int link_script_count [6];
    int headless_script [6][64];
    int headless_first [6];
    int headless_count [6];
    int headless_flood [6];

    // downstream neighbors, one per link output
    int dn_delay_min [6];
    int dn_delay_max [6];
    bit dn_hold [6][2];
    int dn_release [6][2];
    int dn_hold_rate = 0;
    // fewest cycles between two slot returns on one output and channel
    int dn_gap [6];
    // slot returns only in cycles pace_origin + n * dn_period while the neighbor holds a packet (0 for off)
    int dn_period [6];
    longint pace_origin = 0;
    longint dn_last_return [6][2];
    longint dn_due [6][2][16];
    int dn_due_first [6][2];
    int dn_due_count [6][2];
    int dn_heads [6][2];
    int dn_credits [6][2];
    logic [CREDIT_SLACK-1:0] dn_credit_recent [6][2];

    // local port
    int inject_mode = GEN_OFF;
    int inject_rate = 1000;
    logic [7:0] inject_dests [$];
    int inject_script [$];
    bit inject_open = 1'b0;
    int inject_id = 0;
    int inject_index = 0;
    int noc_out_ready_rate = 1000;
    // noc_out_ready only in cycles pace_origin + n * noc_out_period (0 for off)
    int noc_out_period = 0;
    // injected packets waiting in the router at most (0 for no limit)
    int inject_waiting_limit = 0;
    int len_mode = LEN_MIXED;
    int fixed_code = 0;
    int hot_port = -1;
    bit idle_noise = 1'b1;

    // pauses inside noc_in packets, which the network-on-chip must never make
    bit noc_in_gaps = 1'b0;

    // oldest packet still inside the router, checked against age_limit when that is set
    int age_limit = 0;
    int oldest = 0;
    bit age_reported = 1'b0;

    // longest run of packets from one input on fair_port, while fair_port is watched
    int fair_port = -1;
    int fair_input = -1;
    int fair_run = 0;
    int fair_longest = 0;

    // throughput window
    bit measuring = 1'b0;
    longint busy [7];
    longint measured_cycles = 0;

    // register port bookkeeping
    longint last_ack_cycle = 0;
    realtime last_ack_time = 0;

    // errors
    function void fail(input string message);
      error_count++;
      if (error_count == 1) first_error = message;
      if (error_count <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count == MAX_ERRORS && !run_over) begin
        run_over = 1'b1;
        $display("BENCH FAIL %s", first_error);
        $error("%0d errors in run %s", error_count, test_name);
        $finish;
      end
    endfunction

    // random numbers
    function logic [31:0] rand32();
      random_counter = random_counter + 64'd1;
      return 32'(mix64(random_counter ^ (64'(seed) << 40)));
    endfunction

    function int urange(input int low, input int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit chance(input int per_mille);
      return int'(rand32() % 1000) < per_mille;
    endfunction

    function int length_code();
      int pick;
      case (len_mode)
        LEN_SHORT: return 0;
        LEN_FIXED: return fixed_code;
        LEN_MIXED: begin
          pick = urange(0, 9);
          if (pick < 4) return 0;
          if (pick < 8) return urange(1, 6);
          return 7;
        end
        default: return urange(0, 7);
      endcase
    endfunction

    // packet records
    function int allocate_packet();
      int id;
      if (packet_count >= MAX_PACKETS) begin
        fail("bench packet table full");
        return 0;
      end
      id = packet_count;
      packet_count++;
      pending_packets++;
      packets[id] = '0;
      return id;
    endfunction

    // a packet from link input in_port on virtual channel vc that leaves on out_port, -1 if none can
    function int create_link_packet(input int in_port, input int vc, input int out_port,
                                              input bit force_change, input int code);
      int id;
      bit change;
      logic [7:0] dest;
      logic [7:0] inter;
      logic [7:0] src;
      logic [15:0] seq;
      route_t expected;
      logic [127:0] head;
      change = (vc == 0) && (force_change || !consistent(in_port, out_port) || out_port == PORT_LOCAL);
      if (vc == 1 && !consistent(in_port, out_port)) return -1;
      src = 8'(rand32());
      seq = 16'(rand32());
      if (change) begin
        inter = node_model;
        dest = (out_port == PORT_LOCAL) ? node_model : target_for(node_model, out_port, rand32());
      end else if (vc == 0) begin
        inter = target_for(node_model, out_port, rand32());
        dest = 8'(rand32());
        case (urange(0, 5))
          0: dest = inter;
          1: dest = src;
          2: src = dest;
          default: ;
        endcase
      end else begin
        dest = target_for(node_model, out_port, rand32());
        inter = 8'(rand32());
        case (urange(0, 6))
          0: inter = dest;
          1: inter = src;
          2: src = dest;
          3: inter = node_model;
          default: ;
        endcase
      end
      expected = route(node_model, dest, inter, 1'(vc));
      if (int'(expected.port) != out_port) begin
        fail($sformatf("bench header for %s to %s routes to %s", port_name(in_port), port_name(out_port),
                       port_name(int'(expected.port))));
        return -1;
      end
      id = allocate_packet();
      head = flit_data(id, 0);
      head[42:0] = {3'(code), seq, src, inter, dest};
      packets[id].head = head;
      packets[id].in_port = 3'(in_port);
      packets[id].in_vc = 1'(vc);
      packets[id].out_port = expected.port;
      packets[id].out_vc = expected.vc;
      packets[id].class2 = (out_port != PORT_LOCAL) && (expected.phase_change || out_port != continue_port(in_port));
      packets[id].length = 4'(code + 2);
      packets[id].node = node_model;
      return id;
    endfunction

    function int create_injected_packet(input logic [7:0] dest, input int code);
      int id;
      logic [127:0] head;
      id = allocate_packet();
      head = flit_data(id, 0);
      head[42:8] = 35'(rand32());
      head[42:40] = 3'(code);
      head[7:0] = dest;
      packets[id].head = head;
      packets[id].in_port = 3'(PORT_LOCAL);
      packets[id].in_vc = 1'b0;
      packets[id].length = 4'(code + 2);
      packets[id].injected = 1'b1;
      packets[id].class2 = 1'b1;
      return id;
    endfunction

    function logic [127:0] expected_flit(input int id, input int index);
      if (index == 0) return packets[id].head;
      return flit_data(id, index);
    endfunction

    // candidates that a packet accepted in a given cycle may use
    function bit inter_allowed(input logic [7:0] dest, input logic [7:0] inter, input longint accepted);
      int last;
      logic [31:0] value;
      last = -1;
      for (int k = 0; k < cand_count[dest]; k++)
        if (cand_ack[dest][k] >= 0 && cand_ack[dest][k] + 1 < accepted) last = k;
      for (int k = (last < 0 ? 0 : last); k < cand_count[dest]; k++) begin
        value = cand_value[dest][k];
        for (int c = 0; c < 4; c++)
          if (value[8*c +: 8] == inter) return 1'b1;
      end
      return 1'b0;
    endfunction

    // head flit at output port out_port
    function void check_head(input int port, input int id, input logic [127:0] data, input logic vc);
      int need;
      int available;
      logic [7:0] dest;
      route_t expected;
      if (!packets[id].injected) begin
        if (data !== packets[id].head)
          fail($sformatf("packet %0d head changed on %s: got %h expected %h", id, port_name(port), data,
                         packets[id].head));
      end else begin
        dest = packets[id].head[7:0];
        if (!packets[id].accepted)
          fail($sformatf("injected packet %0d left on %s before noc_in accepted it", id, port_name(port)));
        if (data[127:40] !== packets[id].head[127:40] || data[7:0] !== dest)
          fail($sformatf("injected packet %0d head payload, dest or len changed on %s", id, port_name(port)));
        if (data[23:16] !== packets[id].node)
          fail($sformatf("injected packet %0d src %h, NODE is %h", id, data[23:16], packets[id].node));
        packets[id].inter = data[15:8];
        packets[id].seq = data[39:24];
        packets[id].head = data;
        if (!inter_allowed(dest, data[15:8], packets[id].in_cycle))
          fail($sformatf("injected packet %0d for %h has inter %h, not among its candidates", id, dest, data[15:8]));
        if (cand_count[dest] > 0)
          for (int c = 0; c < 4; c++)
            if (cand_value[dest][cand_count[dest] - 1][8*c +: 8] == data[15:8]) cand_hits[dest][c]++;
        expected = route(packets[id].node, dest, data[15:8], 1'b0);
        packets[id].out_port = expected.port;
        packets[id].out_vc = expected.vc;
      end
      if (port != int'(packets[id].out_port))
        fail($sformatf("packet %0d from %s left on %s, expected %s", id, port_name(int'(packets[id].in_port)),
                       port_name(port), port_name(int'(packets[id].out_port))));
      if (port != PORT_LOCAL && vc !== packets[id].out_vc)
        fail($sformatf("packet %0d left %s on vc %0d, expected %0d", id, port_name(port), vc, packets[id].out_vc));
      if (id <= last_id[packets[id].in_port][packets[id].in_vc][port])
        fail($sformatf("packet %0d from %s vc %0d left %s after packet %0d of the same stream", id,
                       port_name(int'(packets[id].in_port)), packets[id].in_vc, port_name(port),
                       last_id[packets[id].in_port][packets[id].in_vc][port]));
      last_id[packets[id].in_port][packets[id].in_vc][port] = id;
      if (port == fair_port) begin
        fair_run = (int'(packets[id].in_port) == fair_input) ? fair_run + 1 : 1;
        fair_input = int'(packets[id].in_port);
        if (fair_run > fair_longest) fair_longest = fair_run;
      end
      if (port != PORT_LOCAL) begin
        need = packets[id].class2 ? 2 : 1;
        available = SLOTS - dn_heads[port][vc] + dn_credits[port][vc] - $countones(dn_credit_recent[port][vc]);
        if (available < 1)
          fail($sformatf("overflow: packet %0d sent on %s vc %0d with %0d free slots", id, port_name(port), vc,
                         available));
        else if (available < need)
          fail($sformatf("bubble rule: packet %0d (injection, turn or phase change) sent on %s vc %0d with %0d free slot",
                         id, port_name(port), vc, available));
        dn_heads[port][vc]++;
      end
      packets[id].head_seen = 1'b1;
      packets[id].out_cycle = cycle;
    endfunction

    // one flit at an output: links pass their type and vc, noc_out passes neither
    function void receive_flit(input int port, input logic [127:0] data, input logic [1:0] flit_type,
                                input logic vc);
      int id;
      int index;
      int delay;
      longint due;
      longint last;
      if (port != PORT_LOCAL && flit_type === TYPE_ODD)
        fail($sformatf("%s sent flit type 11", port_name(port)));
      if (!out_open[port]) begin
        if (port != PORT_LOCAL && flit_type !== TYPE_HEAD) begin
          fail($sformatf("%s sent a type %b flit with no open packet", port_name(port), flit_type));
          return;
        end
        id = flit_id(data);
        index = flit_index(data);
        if (id < flush_from || id >= packet_count || index != 0 || packets[id].head_seen || packets[id].flushed) begin
          fail($sformatf("unexpected head on %s: %h", port_name(port), data));
          return;
        end
        check_head(port, id, data, vc);
        out_open[port] = 1'b1;
        out_id[port] = id;
        out_index[port] = 1;
        return;
      end
      id = out_id[port];
      index = out_index[port];
      if (port != PORT_LOCAL && flit_type === TYPE_HEAD)
        fail($sformatf("%s sent a head inside packet %0d", port_name(port), id));
      if (data !== expected_flit(id, index))
        fail($sformatf("%s flit %0d of packet %0d: got %h expected %h (flit of packet %0d index %0d)", port_name(port),
                       index, id, data, expected_flit(id, index), flit_id(data), flit_index(data)));
      if (port != PORT_LOCAL) begin
        if (vc !== packets[id].out_vc)
          fail($sformatf("%s flit %0d of packet %0d on vc %0d", port_name(port), index, id, vc));
        if (index == int'(packets[id].length) - 1 && flit_type !== TYPE_TAIL)
          fail($sformatf("%s last flit of packet %0d has type %b", port_name(port), id, flit_type));
        if (index != int'(packets[id].length) - 1 && flit_type !== TYPE_BODY && flit_type !== TYPE_HEAD)
          fail($sformatf("%s flit %0d of packet %0d has type %b", port_name(port), index, id, flit_type));
      end
      out_index[port] = index + 1;
      if (index + 1 == int'(packets[id].length)) begin
        out_open[port] = 1'b0;
        packets[id].delivered = 1'b1;
        pending_packets--;
        packets[id].tail_cycle = cycle;
        if (port != PORT_LOCAL) begin
          delay = urange(dn_delay_min[port], dn_delay_max[port]);
          due = cycle + delay;
          if (dn_due_count[port][vc] > 0) begin
            last = dn_due[port][vc][(dn_due_first[port][vc] + dn_due_count[port][vc] - 1) % 16];
            if (last > due) due = last;
          end
          if (dn_due_count[port][vc] < 16) begin
            dn_due[port][vc][(dn_due_first[port][vc] + dn_due_count[port][vc]) % 16] = due;
            dn_due_count[port][vc]++;
          end
        end
      end
    endfunction

    // neighbors and the local port drop their state with a core reset
    function void flush_for_reset();
      for (int id = flush_from; id < packet_count; id++)
        if (!packets[id].delivered && !packets[id].flushed) begin
          packets[id].flushed = 1'b1;
          pending_packets--;
        end
      flush_from = packet_count;
      for (int port = 0; port < 7; port++) out_open[port] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        link_script_count[i] = 0;
        headless_count[i] = 0;
        headless_flood[i] = 0;
        for (int v = 0; v < 2; v++) begin
          up_slots[i][v] = SLOTS;
          up_open[i][v] = 1'b0;
          up_tails[i][v] = 0;
          up_credits[i][v] = 0;
          up_tail_now[i][v] = 1'b0;
          up_sent[i][v] = 0;
          up_late[i][v] = 1'b0;
          dn_due_count[i][v] = 0;
          dn_heads[i][v] = 0;
          dn_credits[i][v] = 0;
          dn_credit_recent[i][v] = '0;
        end
        drop_expect[i] = 0;
      end
      inject_script.delete();
      inject_open = 1'b0;
      noc_stalled = 1'b0;
      node_model = 8'h00;
      injected_order.push_back(-1);
    endfunction

    // sequence numbers per destination, walked in acceptance order
    function void walk_sequences();
      int id;
      int dest;
      int must;
      int match;
      logic [15:0] seq;
      while (walk_position < injected_order.size()) begin
        id = injected_order[walk_position];
        if (id < 0) begin
          for (int d = 0; d < 256; d++) begin
            seq_known[d] = 1'b0;
            seq_next[d] = seq_count[d];
          end
          walk_position++;
          continue;
        end
        if (packets[id].flushed) begin
          walk_position++;
          continue;
        end
        if (!packets[id].head_seen) break;
        dest = int'(packets[id].head[7:0]);
        seq = packets[id].seq;
        must = -1;
        match = -1;
        for (int k = seq_next[dest]; k < seq_count[dest]; k++) begin
          if (seq_ack[dest][k] >= 0 && seq_ack[dest][k] + 1 < packets[id].in_cycle) must = k;
          if (seq_value[dest][k] === seq && seq_request[dest][k] < packets[id].out_cycle && k >= must) match = k;
        end
        if (match >= 0 && match >= must) begin
          seq_next[dest] = match + 1;
        end else if (must >= 0) begin
          fail($sformatf("packet %0d for %h has seq %h, expected %h from the SEQ write acknowledged before it",
                         id, 8'(dest), seq, seq_value[dest][must]));
          seq_next[dest] = must + 1;
        end else if (seq_known[dest] && seq !== seq_expect[dest]) begin
          fail($sformatf("packet %0d for %h has seq %h, expected %h", id, 8'(dest), seq, seq_expect[dest]));
        end
        seq_known[dest] = 1'b1;
        seq_expect[dest] = seq + 16'd1;
        walk_position++;
      end
    endfunction

    // core reset edge counts and idle outputs
    function void track_core_reset();
      bit idle_window;
      if (!rst_core_n) begin
        if (core_pin_last) begin
          core_fall_edge = 1;
          flush_for_reset();
        end else begin
          core_fall_edge++;
        end
        core_rise_edge = 0;
      end else begin
        if (!core_pin_last) begin
          core_rise_edge = 1;
          core_r1_cycle = cycle;
        end else if (core_rise_edge > 0 && core_rise_edge < 1000000) begin
          core_rise_edge++;
        end
      end
      core_pin_last = rst_core_n;
      idle_window = (!rst_core_n && core_fall_edge >= 3) || (rst_core_n && core_rise_edge >= 1 && core_rise_edge <= 4);
      if (idle_window) begin
        for (int i = 0; i < 6; i++)
          if (out_valid[i] !== 1'b0 || out_credit[i] !== 2'b00)
            fail($sformatf("%s valid or credit not low during core reset", port_name(i)));
        if (noc_out_valid !== 1'b0) fail("noc_out_valid not low during core reset");
        if (noc_in_ready !== 1'b0) fail("noc_in_ready not low during core reset");
      end
      if (rst_core_n && core_rise_edge == 5 && noc_in_ready !== 1'b1)
        fail("noc_in_ready not high in the cycle ending at R5");
    endfunction

    function bit core_live();
      return rst_core_n && core_rise_edge >= 5;
    endfunction

    // outputs of the cycle that ends at this edge
    function void sample_outputs();
      int id;
      if (trace) begin
        for (int i = 0; i < 6; i++) begin
          if (in_valid[i]) $display("%0d in %s type %b vc %0d %h", cycle, port_name(i), in_type[i], in_vc[i], in_flit[i]);
          if (out_valid[i]) $display("%0d out %s type %b vc %0d %h", cycle, port_name(i), out_type[i], out_vc[i], out_flit[i]);
          if (in_credit[i] != 0) $display("%0d credit to %s %b", cycle, port_name(i), in_credit[i]);
          if (out_credit[i] != 0) $display("%0d credit from %s %b", cycle, port_name(i), out_credit[i]);
        end
        if (noc_in_valid) $display("%0d noc_in ready %b %h", cycle, noc_in_ready, noc_in_data);
        if (noc_out_valid) $display("%0d noc_out ready %b %h", cycle, noc_out_ready, noc_out_data);
      end
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(out_valid[i]) || $isunknown(out_credit[i]))
          fail($sformatf("%s valid or credit unknown", port_name(i)));
        for (int v = 0; v < 2; v++)
          if (out_credit[i][v] === 1'b1) begin
            if (up_credits[i][v] + 1 > up_tails[i][v] - int'(up_tail_now[i][v]))
              fail($sformatf("%s returned a slot on vc %0d before the tail of a packet arrived", port_name(i), v));
            up_credits[i][v]++;
            up_slots[i][v]++;
            if (up_slots[i][v] > SLOTS)
              fail($sformatf("%s returned more slots on vc %0d than it was sent packets", port_name(i), v));
          end
        if (out_valid[i] === 1'b1) receive_flit(i, out_flit[i], out_type[i], out_vc[i]);

        // slots come back in the order of the packets on each channel
        for (int v = 0; v < 2; v++)
          if (up_credits[i][v] < up_sent[i][v] && !up_late[i][v]) begin
            id = up_sent_id[i][v][up_credits[i][v] % 16];
            if (packets[id].delivered && packets[id].tail_cycle + SLOT_RETURN_LIMIT < cycle) begin
              up_late[i][v] = 1'b1;
              fail($sformatf("%s vc %0d: slot of packet %0d not returned within %0d cycles of its tail leaving",
                             port_name(i), v, id, SLOT_RETURN_LIMIT));
            end
          end
      end
      if ($isunknown(noc_out_valid) || $isunknown(noc_in_ready)) fail("noc_out_valid or noc_in_ready unknown");
      if (noc_stalled && (noc_out_valid !== 1'b1 || noc_out_data !== noc_stalled_data))
        fail("noc_out dropped or changed its flit while stalled");
      if (noc_out_valid === 1'b1 && noc_out_ready) receive_flit(PORT_LOCAL, noc_out_data, 2'b00, 1'b0);
      noc_stalled = noc_out_valid === 1'b1 && !noc_out_ready;
      noc_stalled_data = noc_out_data;
      if (noc_in_valid && noc_in_ready === 1'b1) begin
        if (inject_index == 0) begin
          packets[inject_id].accepted = 1'b1;
          packets[inject_id].in_cycle = cycle;
          packets[inject_id].node = node_model;
          injected_order.push_back(inject_id);
        end
        inject_index++;
        if (inject_index == int'(packets[inject_id].length)) inject_open = 1'b0;
      end
      if (measuring) begin
        measured_cycles++;
        for (int i = 0; i < 6; i++) busy[i] += (out_valid[i] === 1'b1);
        busy[6] += (noc_out_valid === 1'b1 && noc_out_ready);
      end
    endfunction

    // next packet for a generator, -1 when none
    function int generate_link_packet(input int in_port, input int vc);
      int out_port;
      int id;
      id = -1;
      if (up_mode[in_port] == GEN_PERMUTATION) begin
        out_port = up_target[in_port];
        if (vc == 1 && !consistent(in_port, out_port)) return -1;
        id = create_link_packet(in_port, vc, out_port, up_change[in_port], length_code());
      end else if (up_mode[in_port] == GEN_RANDOM) begin
        for (int tries = 0; tries < 8 && id < 0; tries++) begin
          out_port = (hot_port >= 0 && chance(400)) ? hot_port : urange(0, 6);
          id = create_link_packet(in_port, vc, out_port, chance(200), length_code());
        end
      end
      return id;
    endfunction

    function bit can_start(input int i, input int v);
      if (up_open[i][v] || up_slots[i][v] < 1) return 1'b0;
      if (link_script_count[i] > 0) return int'(packets[link_script[i][link_script_first[i]]].in_vc) == v;
      if (up_channel[i] >= 0 && v != up_channel[i]) return 1'b0;
      if (up_waiting_limit[i] > 0 && waiting_from(i, v) >= up_waiting_limit[i]) return 1'b0;
      if (up_mode[i] == GEN_PERMUTATION) return v == 0 || consistent(i, up_target[i]);
      return up_mode[i] != GEN_OFF;
    endfunction

    // packets of one input channel inside the router and not yet sent on
    function int waiting_from(input int i, input int v);
      int count;
      int id;
      count = 0;
      for (int k = 1; k <= 16 && k <= up_sent[i][v]; k++) begin
        id = up_sent_id[i][v][(up_sent[i][v] - k) % 16];
        count += int'(!packets[id].head_seen && !packets[id].flushed);
      end
      return count;
    endfunction

    function int injected_waiting();
      int count;
      int id;
      count = 0;
      for (int k = injected_order.size() - 1; k >= 0 && k >= injected_order.size() - 16; k--) begin
        id = injected_order[k];
        if (id >= 0) count += int'(!packets[id].head_seen && !packets[id].flushed);
      end
      return count;
    endfunction

    // one link input for the next cycle
    function void drive_link(input int i);
      int actions [4];
      int count;
      int pick;
      int v;
      int id;
      int entry;
      // flit, type and vc are don't-care while valid is low, so they carry noise then
      in_valid[i] = 1'b0;
      if (idle_noise) begin
        in_flit[i] = {rand32(), rand32(), rand32(), rand32()};
        in_type[i] = 2'(rand32());
        in_vc[i] = 1'(rand32());
      end
      up_tail_now[i][0] = 1'b0;
      up_tail_now[i][1] = 1'b0;
      if (headless_flood[i] > 0 && !up_open[i][0] && !up_open[i][1]) begin
        in_valid[i] = 1'b1;
        in_flit[i] = flit_data(0, 13) ^ 128'(headless_flood[i]);
        in_type[i] = (headless_flood[i] % 3 == 0) ? TYPE_BODY : (headless_flood[i] % 3 == 1) ? TYPE_TAIL : TYPE_ODD;
        in_vc[i] = 1'(headless_flood[i]);
        headless_flood[i]--;
        drop_expect[i]++;
        headless_sent++;
        return;
      end
      if (!chance(up_rate[i])) return;

      // continue an open packet, send a headless flit, or start a packet
      count = 0;
      for (int c = 0; c < 2; c++)
        if (up_open[i][c] && !(up_cut_at[i] > 0 && up_index[i][c] == up_cut_at[i])) begin
          actions[count] = c;
          count++;
        end
      if (count == 0 || up_interleave[i])
        for (int c = 0; c < 2; c++)
          if (!up_open[i][c] && headless_count[i] > 0 && headless_script[i][headless_first[i]] / 4 == c) begin
            actions[count] = 2 + c;
            count++;
          end else if (can_start(i, c)) begin
            actions[count] = 4 + c;
            count++;
          end
      if (count == 0) return;
      pick = actions[urange(0, count - 1)];
      v = pick % 2;

      if (pick < 2) begin
        id = up_id[i][v];
        in_valid[i] = 1'b1;
        in_flit[i] = flit_data(id, up_index[i][v]);
        in_vc[i] = 1'(v);
        if (up_index[i][v] == int'(packets[id].length) - 1) begin
          in_type[i] = TYPE_TAIL;
          up_open[i][v] = 1'b0;
          up_tails[i][v]++;
          up_tail_now[i][v] = 1'b1;
        end else begin
          in_type[i] = (up_odd_body[i] && chance(300)) ? TYPE_ODD : TYPE_BODY;
        end
        up_index[i][v]++;
        return;
      end

      if (pick < 4) begin
        entry = headless_script[i][headless_first[i]];
        headless_first[i] = (headless_first[i] + 1) % 64;
        headless_count[i]--;
        in_valid[i] = 1'b1;
        in_flit[i] = flit_data(0, 14) ^ 128'(rand32());
        in_type[i] = 2'(entry % 4);
        in_vc[i] = 1'(v);
        drop_expect[i]++;
        headless_sent++;
        return;
      end

      if (link_script_count[i] > 0) begin
        id = link_script[i][link_script_first[i]];
        link_script_first[i] = (link_script_first[i] + 1) % 64;
        link_script_count[i]--;
      end else begin
        id = generate_link_packet(i, v);
      end
      if (id < 0) return;
      up_slots[i][v]--;
      up_sent_id[i][v][up_sent[i][v] % 16] = id;
      up_sent[i][v]++;
      up_open[i][v] = 1'b1;
      up_id[i][v] = id;
      up_index[i][v] = 1;
      packets[id].in_cycle = cycle + 1;
      in_valid[i] = 1'b1;
      in_flit[i] = packets[id].head;
      in_type[i] = TYPE_HEAD;
      in_vc[i] = 1'(v);
    endfunction

    // a paced neighbor holds its slots and releases one in each period
    function void pace_returns(input int port);
      if (dn_period[port] == 0) return;
      for (int v = 0; v < 2; v++) begin
        dn_hold[port][v] = 1'b1;
        dn_release[port][v] = int'(cycle + 1 > pace_origin && (cycle + 1 - pace_origin) % dn_period[port] == 0);
      end
    endfunction

    // slot returns of one link output for the next cycle
    function void drive_credits(input int port);
      logic [1:0] bits;
      bits = 2'b00;
      for (int v = 0; v < 2; v++) begin
        dn_credit_recent[port][v] = dn_credit_recent[port][v] << 1;
        if (dn_hold_rate > 0 && chance(dn_hold_rate / 20)) dn_hold[port][v] = !dn_hold[port][v];
        if ((!dn_hold[port][v] || dn_release[port][v] > 0) && dn_due_count[port][v] > 0
            && dn_due[port][v][dn_due_first[port][v]] <= cycle + 1
            && cycle + 1 >= dn_last_return[port][v] + longint'(dn_gap[port])) begin
          if (dn_hold[port][v]) dn_release[port][v]--;
          dn_last_return[port][v] = cycle + 1;
          dn_due_first[port][v] = (dn_due_first[port][v] + 1) % 16;
          dn_due_count[port][v]--;
          bits[v] = 1'b1;
          dn_credit_recent[port][v][0] = 1'b1;
          dn_credits[port][v]++;
        end
      end
      in_credit[port] = bits;
    endfunction

    function void drive_noc_in();
      int id;
      if (noc_in_valid && noc_in_ready !== 1'b1) return;
      noc_in_valid = 1'b0;
      if (idle_noise) noc_in_data = {rand32(), rand32(), rand32(), rand32()};
      if (!(rst_core_n && core_rise_edge >= 4)) return;
      if (inject_open && noc_in_gaps && chance(300)) return;
      if (!inject_open) begin
        if (inject_waiting_limit > 0 && injected_waiting() >= inject_waiting_limit) return;
        if (!chance(inject_rate)) return;
        id = -1;
        if (inject_script.size() > 0) begin
          id = inject_script[0];
          inject_script.delete(0);
        end else if (inject_mode != GEN_OFF && inject_dests.size() > 0) begin
          id = create_injected_packet(inject_dests[urange(0, inject_dests.size() - 1)], length_code());
        end
        if (id < 0) return;
        inject_open = 1'b1;
        inject_id = id;
        inject_index = 0;
      end
      noc_in_valid = 1'b1;
      noc_in_data = expected_flit(inject_id, inject_index);
    endfunction

    function void drive_garbage();
      for (int i = 0; i < 6; i++) begin
        in_valid[i] = reset_garbage && chance(700);
        in_flit[i] = {rand32(), rand32(), rand32(), rand32()};
        in_type[i] = 2'(rand32());
        in_vc[i] = 1'(rand32());
        in_credit[i] = reset_garbage ? 2'(rand32()) : 2'b00;
      end
      noc_in_valid = 1'b0;
    endfunction

    function void check_age();
      while (oldest < packet_count && (packets[oldest].delivered || packets[oldest].flushed)) begin
        oldest++;
        age_reported = 1'b0;
      end
      if (age_limit == 0 || oldest >= packet_count || age_reported) return;
      if (packets[oldest].in_cycle > 0 && (!packets[oldest].injected || packets[oldest].accepted)
          && cycle - packets[oldest].in_cycle > age_limit) begin
        age_reported = 1'b1;
        fail($sformatf("packet %0d from %s to %s still inside the router %0d cycles after it arrived", oldest,
                       port_name(int'(packets[oldest].in_port)), port_name(int'(packets[oldest].out_port)), age_limit));
      end
    endfunction

    // one core clock edge: outputs of the cycle that ends here, inputs for the next
    function void core_edge();
      cycle = cycle + 1;
      track_core_reset();
      if (core_live()) begin
        sample_outputs();
        walk_sequences();
        check_age();
      end
      if (rst_core_n && core_rise_edge >= 3) begin
        for (int i = 0; i < 6; i++) begin
          drive_link(i);
          pace_returns(i);
          drive_credits(i);
        end
        drive_noc_in();
      end else begin
        drive_garbage();
      end
      noc_out_ready = chance(noc_out_ready_rate);
      if (cycle > watchdog_cycles && !run_over) begin
        run_over = 1'b1;
        $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
        $error("watchdog");
        $finish;
      end
      if (noc_out_period > 0)
        noc_out_ready = cycle + 1 > pace_origin && (cycle + 1 - pace_origin) % noc_out_period == 0;
    endfunction

    // one register clock edge
    function void reg_edge();
      if (!rst_reg_n) begin
        if (reg_pin_last) reg_fall_edge = 1;
        else reg_fall_edge++;
        reg_rise_edge = 0;
      end else begin
        if (!reg_pin_last) reg_rise_edge = 1;
        else if (reg_rise_edge > 0 && reg_rise_edge < 1000000) reg_rise_edge++;
      end
      reg_pin_last = rst_reg_n;
      if (((!rst_reg_n && reg_fall_edge >= 3) || (rst_reg_n && reg_rise_edge >= 1 && reg_rise_edge <= 4))
          && reg_ack !== 1'b0)
        fail("reg_ack not low during register reset");
    endfunction

    // four candidates for dest that all leave on port
    function logic [31:0] candidates_to(input int port);
      logic [31:0] value;
      for (int c = 0; c < 4; c++) value[8*c +: 8] = target_for(node_model, port, rand32());
      return value;
    endfunction

    function bit quiet();
      if (pending_packets != 0 || inject_open || inject_script.size() > 0) return 1'b0;
      for (int port = 0; port < 7; port++) if (out_open[port]) return 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (link_script_count[i] > 0 || headless_count[i] > 0 || headless_flood[i] > 0) return 1'b0;
        for (int v = 0; v < 2; v++)
          if (up_open[i][v] || up_slots[i][v] != SLOTS || dn_due_count[i][v] > 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void stop_traffic();
      for (int i = 0; i < 6; i++) up_mode[i] = GEN_OFF;
      inject_mode = GEN_OFF;
    endfunction

    function void report_stuck();
      int shown;
      shown = 0;
      for (int id = flush_from; id < packet_count && shown < 6; id++)
        if (!packets[id].delivered && !packets[id].flushed) begin
          $display("  waiting: packet %0d from %s vc %0d to %s, %0d flits, head seen %0d, in cycle %0d", id,
                   port_name(int'(packets[id].in_port)), packets[id].in_vc, port_name(int'(packets[id].out_port)),
                   packets[id].length, packets[id].head_seen, packets[id].in_cycle);
          shown++;
        end
      for (int i = 0; i < 6; i++)
        for (int v = 0; v < 2; v++)
          if (up_slots[i][v] != SLOTS || dn_due_count[i][v] > 0)
            $display("  %s vc %0d: upstream free slots %0d, slot returns waiting %0d", port_name(i), v,
                     up_slots[i][v], dn_due_count[i][v]);
    endfunction

    function void check_candidate_use(input logic [7:0] dest, input int minimum);
      int total;
      logic [31:0] value;
      total = 0;
      value = cand_value[dest][cand_count[dest] - 1];
      for (int c = 0; c < 4; c++) total += cand_hits[dest][c];
      if (total < minimum) return;
      for (int c = 0; c < 4; c++)
        if (cand_hits[dest][c] == 0)
          fail($sformatf("candidate %0d (%h) of %h unused in %0d packets", c, value[8*c +: 8], dest, total));
    endfunction

    // register requests, served one at a time by the bench's register port process
    bit reg_busy = 1'b0;
    bit reg_op_write = 1'b0;
    logic [15:0] reg_op_address = '0;
    logic [31:0] reg_op_data = '0;
    bit reg_op_after_reset = 1'b0;
    logic [31:0] reg_result = '0;
    bit reg_done = 1'b0;

    function void reg_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit after_reset);
      reg_busy = 1'b1;
      reg_op_write = write;
      reg_op_address = address;
      reg_op_data = write ? data : rand32();
      reg_op_after_reset = after_reset;
      reg_done = 1'b0;
      reg_result = '0;
    endfunction

    function void check_read(input logic [15:0] address, input logic [31:0] expected);
      if (reg_done && reg_result !== expected)
        fail($sformatf("register %h read %h, expected %h", address, reg_result, expected));
    endfunction

    function int cand_begin(input logic [7:0] dest, input logic [31:0] value);
      int k;
      k = cand_count[dest];
      if (k >= HISTORY) begin
        fail("bench candidate history full");
        return k - 1;
      end
      cand_value[dest][k] = value;
      cand_ack[dest][k] = -1;
      cand_count[dest] = k + 1;
      for (int c = 0; c < 4; c++) cand_hits[dest][c] = 0;
      return k;
    endfunction

    function void cand_end(input logic [7:0] dest, input int k);
      if (reg_done) cand_ack[dest][k] = last_ack_cycle;
    endfunction

    function int seq_begin(input logic [7:0] dest, input logic [15:0] value);
      int k;
      k = seq_count[dest];
      if (k >= HISTORY) begin
        fail("bench sequence history full");
        return k - 1;
      end
      seq_value[dest][k] = value;
      seq_ack[dest][k] = -1;
      seq_request[dest][k] = cycle;
      seq_count[dest] = k + 1;
      return k;
    endfunction

    function void seq_end(input logic [7:0] dest, input int k);
      if (reg_done) seq_ack[dest][k] = last_ack_cycle;
    endfunction

    // SEQ read once traffic has drained
    function void check_seq_read(input logic [7:0] dest);
      logic [15:0] expected;
      if (seq_next[dest] < seq_count[dest]) expected = seq_value[dest][seq_count[dest] - 1];
      else if (seq_known[dest]) expected = seq_expect[dest];
      else return;
      if (reg_done && reg_result !== {16'h0, expected})
        fail($sformatf("SEQ[%h] read %h, expected %h", dest, reg_result, expected));
    endfunction

    // a SEQ read during injection returns a number that some packet carried, or the next one
    function void check_seq_reads();
      bit found;
      for (int k = 0; k < seq_reads_dest.size(); k++) begin
        found = (seq_reads_value[k] == seq_expect[seq_reads_dest[k]]);
        for (int id = 0; id < packet_count && !found; id++)
          if (packets[id].injected && packets[id].head_seen && int'(packets[id].head[7:0]) == seq_reads_dest[k]
              && packets[id].seq == seq_reads_value[k]) found = 1'b1;
        if (!found)
          fail($sformatf("SEQ[%h] read %h during injection, a number no packet carried", seq_reads_dest[k],
                         seq_reads_value[k]));
      end
    endfunction

    function void script_link(input int i, input int id);
      if (link_script_count[i] >= 64) begin
        fail("bench link script full");
        return;
      end
      link_script[i][(link_script_first[i] + link_script_count[i]) % 64] = id;
      link_script_count[i]++;
    endfunction

    function void script_headless(input int i, input int entry);
      if (headless_count[i] >= 64) begin
        fail("bench headless script full");
        return;
      end
      headless_script[i][(headless_first[i] + headless_count[i]) % 64] = entry;
      headless_count[i]++;
    endfunction

    function void script_inject(input int id);
      inject_script.push_back(id);
    endfunction

    function void add_inject_dest(input logic [7:0] dest);
      inject_dests.push_back(dest);
    endfunction

    function void clear_inject_dests();
      inject_dests.delete();
    endfunction

    function int inject_dest_count();
      return inject_dests.size();
    endfunction

    function logic [7:0] inject_dest(input int k);
      return inject_dests[k];
    endfunction

    function void note_seq_read(input logic [7:0] dest);
      seq_reads_dest.push_back(int'(dest));
      seq_reads_value.push_back(reg_result[15:0]);
    endfunction

    function int drop_value(input int i);
      return drop_expect[i] > 65535 ? 65535 : drop_expect[i];
    endfunction

    function void check_delivered(input int id, input string what);
      if (!packets[id].delivered) fail($sformatf("%s: packet %0d not delivered", what, id));
    endfunction

    function void expect_held(input int id, input string what);
      if (packets[id].head_seen) fail($sformatf("%s: packet %0d was sent", what, id));
    endfunction

    // heads from in_port sent on out_port and channel vc in cycles from first up to last, last excluded
    function int heads_between(input int in_port, input int out_port, input int vc, input longint first,
                               input longint last);
      int count;
      count = 0;
      for (int id = flush_from; id < packet_count; id++)
        if (packets[id].head_seen && int'(packets[id].in_port) == in_port && int'(packets[id].out_port) == out_port
            && (out_port == PORT_LOCAL || int'(packets[id].out_vc) == vc) && packets[id].out_cycle >= first
            && packets[id].out_cycle < last) count++;
      return count;
    endfunction

    function int heads_seen(input int first, input int second);
      return int'(packets[first].head_seen) + int'(packets[second].head_seen);
    endfunction

    function void release_all();
      stop_traffic();
      dn_hold_rate = 0;
      for (int i = 0; i < 6; i++) begin
        dn_period[i] = 0;
        for (int v = 0; v < 2; v++) begin
          dn_hold[i][v] = 1'b0;
          dn_release[i][v] = 0;
        end
      end
      noc_out_ready_rate = 1000;
      noc_out_period = 0;
    endfunction

    function void check_drained(input int limit);
      if (!quiet()) begin
        fail($sformatf("traffic did not drain within %0d cycles, %0d packets outstanding", limit, pending_packets));
        report_stuck();
      end
    endfunction

    function real busy_share(input int port);
      return measured_cycles == 0 ? 0.0 : 100.0 * real'(busy[port]) / real'(measured_cycles);
    endfunction

    function void start_measure();
      measured_cycles = 0;
      for (int port = 0; port < 7; port++) busy[port] = 0;
      measuring = 1'b1;
    endfunction

    function void report_traffic();
      int per_port [7];
      int flits;
      int injected;
      int changed;
      int turned;
      for (int port = 0; port < 7; port++) per_port[port] = 0;
      flits = 0;
      injected = 0;
      changed = 0;
      turned = 0;
      for (int id = 0; id < packet_count; id++)
        if (packets[id].delivered) begin
          per_port[packets[id].out_port]++;
          flits += int'(packets[id].length);
          injected += int'(packets[id].injected);
          changed += int'(packets[id].out_vc != packets[id].in_vc);
          turned += int'(packets[id].class2);
        end
      $display("delivered %0d packets of %0d flits (%0d injected, %0d phase changes, %0d needing two slots)",
               per_port[0] + per_port[1] + per_port[2] + per_port[3] + per_port[4] + per_port[5] + per_port[6],
               flits, injected, changed, turned);
      $display("headless flits sent %0d", headless_sent);
      $display("packets per output: xp %0d xn %0d yp %0d yn %0d zp %0d zn %0d local %0d", per_port[0], per_port[1],
               per_port[2], per_port[3], per_port[4], per_port[5], per_port[6]);
    endfunction

    function void finish_run();
      walk_sequences();
      report_traffic();
      $display("FIGURE cycles %0d", cycle);
      run_over = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
        $error("run %s failed", test_name);
      end
      $finish;
    endfunction

    function new();
      for (int a = 0; a < 7; a++)
        for (int v = 0; v < 2; v++)
          for (int c = 0; c < 7; c++) last_id[a][v][c] = -1;
      for (int d = 0; d < 256; d++) begin
        cand_count[d] = 0;
        seq_count[d] = 0;
        seq_next[d] = 0;
        seq_known[d] = 1'b0;
        seq_expect[d] = '0;
        for (int c = 0; c < 4; c++) cand_hits[d][c] = 0;
      end
      for (int port = 0; port < 7; port++) begin
        out_open[port] = 1'b0;
        out_id[port] = 0;
        out_index[port] = 0;
        busy[port] = 0;
      end
      for (int i = 0; i < 6; i++) begin
        up_mode[i] = GEN_OFF;
        up_rate[i] = 1000;
        up_interleave[i] = 1'b0;
        up_target[i] = PORT_LOCAL;
        up_odd_body[i] = 1'b0;
        up_channel[i] = -1;
        up_cut_at[i] = 0;
        dn_gap[i] = 0;
        dn_delay_min[i] = NEIGHBOR_SLOT_DELAY;
        dn_delay_max[i] = NEIGHBOR_SLOT_DELAY;
        drop_expect[i] = 0;
        up_waiting_limit[i] = 0;
        up_change[i] = 1'b0;
        dn_period[i] = 0;
        link_script_first[i] = 0;
        link_script_count[i] = 0;
        headless_first[i] = 0;
        headless_count[i] = 0;
        headless_flood[i] = 0;
        in_flit[i] = '0;
        in_valid[i] = 1'b0;
        in_type[i] = '0;
        in_vc[i] = 1'b0;
        in_credit[i] = '0;
        for (int v = 0; v < 2; v++) begin
          up_slots[i][v] = SLOTS;
          up_open[i][v] = 1'b0;
          up_id[i][v] = 0;
          up_index[i][v] = 0;
          up_tails[i][v] = 0;
          up_credits[i][v] = 0;
          up_tail_now[i][v] = 1'b0;
          up_sent[i][v] = 0;
          up_late[i][v] = 1'b0;
          dn_hold[i][v] = 1'b0;
          dn_release[i][v] = 0;
          dn_last_return[i][v] = 0;
          dn_due_first[i][v] = 0;
          dn_due_count[i][v] = 0;
          dn_heads[i][v] = 0;
          dn_credits[i][v] = 0;
          dn_credit_recent[i][v] = '0;
        end
      end
      noc_in_data = '0;
      noc_in_valid = 1'b0;
      noc_out_ready = 1'b1;
    endfunction

  endclass

endpackage
