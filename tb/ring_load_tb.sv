module abacus_ring_load_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import abacus_tb_pkg::*;

  localparam int ROUTERS = 8;
  localparam int WINDOW = 1000;
  localparam int WAITING = 3;
  localparam int PACKET_LIMIT = 1 << 20;
  localparam logic [1:0] TYPE_MARK = 2'b11;
  localparam logic [15:0] ADDR_LINK_XP = 16'h0020;
  localparam logic [15:0] ADDR_LINK_XN = 16'h0021;

  // Every ring link counts as running after this many cycles with no marker on any ring link and
  // all counts at 7. Markers are sent in every cycle of restart and ready, so 32 is ample.
  localparam int SETTLE_CYCLES = 32;
  localparam int LINK_WAIT_LIMIT = 20000;

  // drain ends
  localparam int QUIET_LIMIT = 500;
  localparam int DRAIN_LIMIT = 30000;

  localparam int PACKET_NEW = 0;
  localparam int PACKET_ACCEPTED = 1;
  localparam int PACKET_EJECTING = 2;
  localparam int PACKET_DELIVERED = 3;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  real period_ns = 1.176;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic [127:0] in_flit [ROUTERS][6];
  logic in_valid [ROUTERS][6];
  logic [1:0] in_type [ROUTERS][6];
  logic in_vc [ROUTERS][6];
  logic [1:0] in_credit [ROUTERS][6];
  logic [127:0] out_flit [ROUTERS][6];
  logic out_valid [ROUTERS][6];
  logic [1:0] out_type [ROUTERS][6];
  logic out_vc [ROUTERS][6];
  logic [1:0] out_credit [ROUTERS][6];
  logic [127:0] noc_in_data [ROUTERS];
  logic noc_in_valid [ROUTERS];
  logic noc_in_ready [ROUTERS];
  logic [127:0] noc_out_data [ROUTERS];
  logic noc_out_valid [ROUTERS];
  logic noc_out_ready [ROUTERS];
  logic reg_req [ROUTERS];
  logic reg_write [ROUTERS];
  logic [15:0] reg_addr [ROUTERS];
  logic [31:0] reg_wdata [ROUTERS];
  logic reg_ack [ROUTERS];
  logic [31:0] reg_rdata [ROUTERS];
  logic [15:0] scan_out [ROUTERS];

  for (genvar r = 0; r < ROUTERS; r++) begin : g_router
    abacus_rtr u_rtr (
      .clk_core(clk_core),
      .clk_reg(clk_reg),
      .rst_core_n(rst_core_n),
      .rst_reg_n(rst_reg_n),
      .scan_en(1'b0),
      .scan_in(16'h0000),
      .scan_out(scan_out[r]),
      .link_xp_in_flit(in_flit[r][0]),
      .link_xp_in_valid(in_valid[r][0]),
      .link_xp_in_type(in_type[r][0]),
      .link_xp_in_vc(in_vc[r][0]),
      .link_xp_in_credit(in_credit[r][0]),
      .link_xp_out_flit(out_flit[r][0]),
      .link_xp_out_valid(out_valid[r][0]),
      .link_xp_out_type(out_type[r][0]),
      .link_xp_out_vc(out_vc[r][0]),
      .link_xp_out_credit(out_credit[r][0]),
      .link_xn_in_flit(in_flit[r][1]),
      .link_xn_in_valid(in_valid[r][1]),
      .link_xn_in_type(in_type[r][1]),
      .link_xn_in_vc(in_vc[r][1]),
      .link_xn_in_credit(in_credit[r][1]),
      .link_xn_out_flit(out_flit[r][1]),
      .link_xn_out_valid(out_valid[r][1]),
      .link_xn_out_type(out_type[r][1]),
      .link_xn_out_vc(out_vc[r][1]),
      .link_xn_out_credit(out_credit[r][1]),
      .link_yp_in_flit(in_flit[r][2]),
      .link_yp_in_valid(in_valid[r][2]),
      .link_yp_in_type(in_type[r][2]),
      .link_yp_in_vc(in_vc[r][2]),
      .link_yp_in_credit(in_credit[r][2]),
      .link_yp_out_flit(out_flit[r][2]),
      .link_yp_out_valid(out_valid[r][2]),
      .link_yp_out_type(out_type[r][2]),
      .link_yp_out_vc(out_vc[r][2]),
      .link_yp_out_credit(out_credit[r][2]),
      .link_yn_in_flit(in_flit[r][3]),
      .link_yn_in_valid(in_valid[r][3]),
      .link_yn_in_type(in_type[r][3]),
      .link_yn_in_vc(in_vc[r][3]),
      .link_yn_in_credit(in_credit[r][3]),
      .link_yn_out_flit(out_flit[r][3]),
      .link_yn_out_valid(out_valid[r][3]),
      .link_yn_out_type(out_type[r][3]),
      .link_yn_out_vc(out_vc[r][3]),
      .link_yn_out_credit(out_credit[r][3]),
      .link_zp_in_flit(in_flit[r][4]),
      .link_zp_in_valid(in_valid[r][4]),
      .link_zp_in_type(in_type[r][4]),
      .link_zp_in_vc(in_vc[r][4]),
      .link_zp_in_credit(in_credit[r][4]),
      .link_zp_out_flit(out_flit[r][4]),
      .link_zp_out_valid(out_valid[r][4]),
      .link_zp_out_type(out_type[r][4]),
      .link_zp_out_vc(out_vc[r][4]),
      .link_zp_out_credit(out_credit[r][4]),
      .link_zn_in_flit(in_flit[r][5]),
      .link_zn_in_valid(in_valid[r][5]),
      .link_zn_in_type(in_type[r][5]),
      .link_zn_in_vc(in_vc[r][5]),
      .link_zn_in_credit(in_credit[r][5]),
      .link_zn_out_flit(out_flit[r][5]),
      .link_zn_out_valid(out_valid[r][5]),
      .link_zn_out_type(out_type[r][5]),
      .link_zn_out_vc(out_vc[r][5]),
      .link_zn_out_credit(out_credit[r][5]),
      .noc_in_data(noc_in_data[r]),
      .noc_in_valid(noc_in_valid[r]),
      .noc_in_ready(noc_in_ready[r]),
      .noc_out_data(noc_out_data[r]),
      .noc_out_valid(noc_out_valid[r]),
      .noc_out_ready(noc_out_ready[r]),
      .reg_req(reg_req[r]),
      .reg_write(reg_write[r]),
      .reg_addr(reg_addr[r]),
      .reg_wdata(reg_wdata[r]),
      .reg_ack(reg_ack[r]),
      .reg_rdata(reg_rdata[r])
    );
  end

  // router r is node (x r, y 1, z 0), and its xp link faces router r+1
  function automatic logic [7:0] node_of(input int r);
    return {2'b00, 3'd1, 3'(r)};
  endfunction

  // ring links, y and z idle
  always_comb begin
    for (int r = 0; r < ROUTERS; r++)
      for (int p = PORT_YP; p <= PORT_ZN; p++) begin
        in_flit[r][p] = '0;
        in_valid[r][p] = 1'b0;
        in_type[r][p] = '0;
        in_vc[r][p] = 1'b0;
        in_credit[r][p] = '0;
      end
    for (int r = 0; r < ROUTERS; r++) begin
      in_flit[(r + 1) % ROUTERS][PORT_XN] = out_flit[r][PORT_XP];
      in_valid[(r + 1) % ROUTERS][PORT_XN] = out_valid[r][PORT_XP];
      in_type[(r + 1) % ROUTERS][PORT_XN] = out_type[r][PORT_XP];
      in_vc[(r + 1) % ROUTERS][PORT_XN] = out_vc[r][PORT_XP];
      in_credit[(r + 1) % ROUTERS][PORT_XN] = out_credit[r][PORT_XP];
      in_flit[r][PORT_XP] = out_flit[(r + 1) % ROUTERS][PORT_XN];
      in_valid[r][PORT_XP] = out_valid[(r + 1) % ROUTERS][PORT_XN];
      in_type[r][PORT_XP] = out_type[(r + 1) % ROUTERS][PORT_XN];
      in_vc[r][PORT_XP] = out_vc[(r + 1) % ROUTERS][PORT_XN];
      in_credit[r][PORT_XP] = out_credit[(r + 1) % ROUTERS][PORT_XN];
    end
  end

  // run control
  string test_name = "ring_load";
  string lengths = "short";
  longint seed = 1;
  longint load_cycles = 60000;
  int gap_limit = 1000;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  int error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;
  logic [63:0] random_counter = 64'd0;
  bit core_live = 1'b0;

  function automatic void fail(input string message);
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

  function automatic logic [31:0] rand32();
    random_counter = random_counter + 64'd1;
    return 32'(mix64(random_counter ^ (64'(seed) << 40) ^ 64'h8888_0000_0000));
  endfunction

  function automatic int urange(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // packets
  int packet_src [];
  int packet_dest [];
  int packet_code [];
  int packet_order [];
  int packet_state [];
  longint packet_accepted [];
  int packet_count = 0;
  int accepted_count = 0;
  int delivered_count = 0;

  // firmware values: candidates and first sequence number per source and destination
  logic [31:0] cand_value [ROUTERS][ROUTERS];
  logic [15:0] seq_base [ROUTERS][ROUTERS];
  int seq_accepted [ROUTERS][ROUTERS];
  int firmware_done = 0;
  int links_checked = 0;

  // packets of one source, destination and intermediate take one path and keep their order
  int last_order [ROUTERS][ROUTERS][ROUTERS];

  // source per router: the packet on noc_in and the ones waiting behind it
  int source_queue [ROUTERS][WAITING + 1];
  int source_first [ROUTERS];
  int source_count [ROUTERS];
  int source_index [ROUTERS];
  bit loading = 1'b0;

  // ejection per router
  bit eject_open [ROUTERS];
  int eject_id [ROUTERS];
  int eject_index [ROUTERS];

  // ring link ends (r, xp) and (r, xn): the sender's free slots as seen at its pins
  int slot_count [ROUTERS][2][2];
  logic [3:0] slot_recent [ROUTERS][2][2];
  bit link_open [ROUTERS][2];
  longint marker_quiet = 0;
  bit markers_allowed = 1'b1;
  bit markers_seen = 1'b0;

  // progress
  bit measuring = 1'b0;
  longint load_cycle = 0;
  longint gap = 0;
  longint gap_start = 0;
  longint longest_gap = 0;
  int stalls = 0;
  longint quiet = 0;
  longint window_flits = 0;
  longint window_accepted = 0;
  longint window_gap = 0;
  longint total_flits = 0;
  longint window_min = -1;
  longint window_max = 0;
  int windows = 0;

  function automatic int new_packet(input int src);
    int id;
    if (packet_count >= packet_src.size()) begin
      fail("bench packet table full");
      return 0;
    end
    id = packet_count;
    packet_count++;
    packet_src[id] = src;
    packet_dest[id] = urange(0, ROUTERS - 1);
    packet_code[id] = (lengths == "mixed") ? urange(0, 7) : 0;
    packet_order[id] = -1;
    packet_state[id] = PACKET_NEW;
    packet_accepted[id] = -1;
    return id;
  endfunction

  // the router writes inter, src and seq, so the bench leaves them as noise
  function automatic logic [127:0] head_flit(input int id);
    logic [127:0] data;
    data = flit_data(id, 0);
    data[42:40] = 3'(packet_code[id]);
    data[7:0] = node_of(packet_dest[id]);
    return data;
  endfunction

  // noc_in of router r: the flit that moved at this edge, then the next cycle's
  function automatic int source_edge(input int r);
    int id;
    int moved;
    moved = 0;
    if (noc_in_valid[r] && noc_in_ready[r] === 1'b1) begin
      moved = 1;
      id = source_queue[r][source_first[r]];
      if (source_index[r] == 0) begin
        packet_state[id] = PACKET_ACCEPTED;
        packet_accepted[id] = cycle;
        packet_order[id] = seq_accepted[r][packet_dest[id]];
        seq_accepted[r][packet_dest[id]]++;
        accepted_count++;
      end
      source_index[r]++;
      if (source_index[r] == packet_code[id] + 2) begin
        source_index[r] = 0;
        source_first[r] = (source_first[r] + 1) % (WAITING + 1);
        source_count[r]--;
      end
    end
    while (loading && source_count[r] < WAITING + 1) begin
      source_queue[r][(source_first[r] + source_count[r]) % (WAITING + 1)] = new_packet(r);
      source_count[r]++;
    end

    // an offered head stays until it is taken, and a packet is sent whole
    if (source_count[r] > 0 && (loading || source_index[r] > 0 || (noc_in_valid[r] && !moved))) begin
      id = source_queue[r][source_first[r]];
      noc_in_valid[r] <= 1'b1;
      noc_in_data[r] <= (source_index[r] == 0) ? head_flit(id) : flit_data(id, source_index[r]);
    end else begin
      noc_in_valid[r] <= 1'b0;
    end
    return moved;
  endfunction

  // noc_out of router r, 1 for a delivered flit
  function automatic int receive(input int r);
    int id;
    int src;
    int inter;
    logic [127:0] data;
    logic [15:0] seq;
    bit found;
    if (noc_out_valid[r] !== 1'b1) return 0;
    data = noc_out_data[r];
    if (!eject_open[r]) begin
      id = flit_id(data);
      if (id >= packet_count || flit_index(data) != 0) begin
        fail($sformatf("router %0d ejected an unknown head %h", r, data));
        return 1;
      end
      if (packet_state[id] != PACKET_ACCEPTED) begin
        fail($sformatf("router %0d ejected packet %0d, %0s", r, id,
                       packet_state[id] == PACKET_NEW ? "never accepted" : "a second time"));
        return 1;
      end
      src = packet_src[id];
      if (packet_dest[id] != r || data[7:0] != node_of(r))
        fail($sformatf("packet %0d for router %0d ejected at router %0d", id, packet_dest[id], r));
      if (data[127:43] !== head_flit(id) >> 43 || data[42:40] != 3'(packet_code[id]))
        fail($sformatf("packet %0d head payload or length changed: %h", id, data));
      if (data[23:16] != node_of(src))
        fail($sformatf("packet %0d src %h, expected %h", id, data[23:16], node_of(src)));
      found = 1'b0;
      for (int c = 0; c < 4; c++) found |= cand_value[src][r][8*c +: 8] == data[15:8];
      if (!found) fail($sformatf("packet %0d from router %0d inter %h not among its candidates %h", id, src, data[15:8],
                                 cand_value[src][r]));
      seq = seq_base[src][r] + 16'(packet_order[id]);
      if (data[39:24] != seq)
        fail($sformatf("packet %0d from router %0d to %0d has seq %h, expected %h", id, src, r, data[39:24], seq));
      inter = int'(data[10:8]);
      if (found && packet_order[id] <= last_order[src][r][inter])
        fail($sformatf("packet %0d from router %0d to %0d through %0d out of order: number %0d after %0d", id, src, r,
                       inter, packet_order[id], last_order[src][r][inter]));
      if (found) last_order[src][r][inter] = packet_order[id];
      packet_state[id] = PACKET_EJECTING;
      eject_open[r] = 1'b1;
      eject_id[r] = id;
      eject_index[r] = 1;
      return 1;
    end
    id = eject_id[r];
    if (data !== flit_data(id, eject_index[r]))
      fail($sformatf("router %0d flit %0d of packet %0d from router %0d: got %h expected %h", r, eject_index[r], id,
                     packet_src[id], data, flit_data(id, eject_index[r])));
    eject_index[r]++;
    if (eject_index[r] == packet_code[id] + 2) begin
      eject_open[r] = 1'b0;
      packet_state[id] = PACKET_DELIVERED;
      delivered_count++;
    end
    return 1;
  endfunction

  // A head leaves its pins two cycles after its grant, and a return at the pins in cycle c counts
  // for heads from c+4 on, so the returns of the last four cycles are left out.
  function automatic void monitor_link(input int r, input int p);
    bit marker;
    bit head;
    int need;
    int available;
    route_t expected;
    logic [127:0] data;
    marker = in_valid[r][p] === 1'b1 && in_type[r][p] === TYPE_MARK;

    // returns and ready markers from the neighbor
    if (marker && in_vc[r][p] === 1'b1) begin
      slot_count[r][p] = '{0, 0};
      slot_recent[r][p] = '{4'h0, 4'h0};
    end else if (!marker) begin
      for (int v = 0; v < 2; v++) begin
        slot_recent[r][p][v] = slot_recent[r][p][v] << 1;
        if (in_credit[r][p][v] === 1'b1) begin
          slot_recent[r][p][v][0] = 1'b1;
          slot_count[r][p][v]++;
          if (slot_count[r][p][v] > SLOTS)
            fail($sformatf("router %0d %s received more than %0d slots on vc %0d", r, port_name(p), SLOTS, v));
        end
      end
    end

    // flits sent
    if (out_valid[r][p] !== 1'b1) return;
    if (out_type[r][p] === TYPE_MARK) begin
      marker_quiet = 0;
      markers_seen = 1'b1;
      if (!markers_allowed) fail($sformatf("router %0d sent a marker on %s under load", r, port_name(p)));
      if (link_open[r][p]) fail($sformatf("router %0d sent a marker inside a packet on %s", r, port_name(p)));
      return;
    end
    head = out_type[r][p] === TYPE_HEAD;
    if (!head && !link_open[r][p]) begin
      fail($sformatf("router %0d sent a type %b flit on %s with no open packet", r, out_type[r][p], port_name(p)));
      return;
    end
    if (head) begin
      if (link_open[r][p]) fail($sformatf("router %0d sent a head inside a packet on %s", r, port_name(p)));
      data = out_flit[r][p];
      expected = route(node_of(r), data[7:0], data[15:8], out_vc[r][p]);
      if (int'(expected.port) != p || (out_vc[r][p] == 1'b0 && data[15:8] == node_of(r)))
        fail($sformatf("router %0d sent head %h on %s vc %0d", r, data[63:0], port_name(p), out_vc[r][p]));

      // injection and the phase change need two slots, a packet that goes on in its ring one
      need = ((out_vc[r][p] == 1'b0 && data[23:16] == node_of(r)) || (out_vc[r][p] == 1'b1 && data[15:8] == node_of(r)))
             ? 2 : 1;
      available = slot_count[r][p][out_vc[r][p]] - $countones(slot_recent[r][p][out_vc[r][p]]);
      if (available < need)
        fail($sformatf("router %0d sent a head on %s vc %0d needing %0d slots with %0d free", r, port_name(p),
                       out_vc[r][p], need, available));
      slot_count[r][p][out_vc[r][p]]--;
    end
    link_open[r][p] = out_type[r][p] !== TYPE_TAIL;
  endfunction

  function automatic bit slots_home();
    for (int r = 0; r < ROUTERS; r++)
      for (int p = PORT_XP; p <= PORT_XN; p++)
        for (int v = 0; v < 2; v++)
          if (slot_count[r][p][v] != SLOTS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit links_running();
    return marker_quiet >= SETTLE_CYCLES && slots_home();
  endfunction

  function automatic void close_window();
    windows++;
    total_flits += window_flits;
    if (window_min < 0 || window_flits < window_min) window_min = window_flits;
    if (window_flits > window_max) window_max = window_flits;
    $display("- window %0d flits %0d accepted %0d gap %0d", windows - 1, window_flits, window_accepted, window_gap);
    window_flits = 0;
    window_accepted = 0;
    window_gap = 0;
  endfunction

  // deliveries anywhere in the ring, and the stretches without one
  function automatic void progress(input int delivered, input int accepted, input bit moving);
    if (!measuring) return;
    if (delivered > 0) begin
      if (gap >= gap_limit) $display("- no delivery from load cycle %0d for %0d cycles", gap_start, gap);
      gap = 0;
    end else if (loading || accepted_count > delivered_count) begin
      if (gap == 0) gap_start = load_cycle;
      gap++;
      if (gap > longest_gap) longest_gap = gap;
      if (gap > window_gap) window_gap = gap;
      if (gap == gap_limit) begin
        stalls++;
        if (stalls == 1)
          fail($sformatf("no flit delivered in the ring for %0d cycles from load cycle %0d", gap, gap_start));
      end
    end
    quiet = moving ? 0 : quiet + 1;
    if (loading) begin
      window_flits += delivered;
      window_accepted += accepted;
      if (load_cycle % WINDOW == WINDOW - 1) close_window();
    end
    load_cycle++;
  endfunction

  always @(posedge clk_core) begin
    int delivered;
    int accepted;
    bit moving;
    cycle++;
    delivered = 0;
    accepted = 0;
    moving = 1'b0;
    if (core_live) begin
      marker_quiet++;
      for (int r = 0; r < ROUTERS; r++) begin
        if ($isunknown(noc_in_ready[r]) || $isunknown(noc_out_valid[r]))
          fail($sformatf("router %0d noc_in_ready or noc_out_valid unknown", r));
        for (int p = 0; p < 6; p++) begin
          if ($isunknown(out_valid[r][p]) || $isunknown(out_credit[r][p]))
            fail($sformatf("router %0d %s valid or credit unknown", r, port_name(p)));
          if (p >= PORT_YP && out_valid[r][p] === 1'b1 && out_type[r][p] !== TYPE_MARK)
            fail($sformatf("router %0d sent a flit on %s, which has no neighbor", r, port_name(p)));
        end
        accepted += source_edge(r);
        delivered += receive(r);
        monitor_link(r, PORT_XP);
        monitor_link(r, PORT_XN);
        moving |= out_valid[r][PORT_XP] === 1'b1 || out_valid[r][PORT_XN] === 1'b1 || noc_out_valid[r] === 1'b1;
      end
      progress(delivered, accepted, moving);
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  // register port of router r, driven and sampled 1 ns after the clk_reg edge
  task automatic reg_op(input int r, input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_req[r] = 1'b1;
    reg_write[r] = write;
    reg_addr[r] = address;
    reg_wdata[r] = data;
    waited = 0;
    while (reg_ack[r] !== 1'b1 && waited <= REG_TIMEOUT) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (reg_ack[r] !== 1'b1) fail($sformatf("router %0d register access %h not acknowledged", r, address));
    result = reg_rdata[r];
    reg_req[r] = 1'b0;
    waited = 0;
    while (reg_ack[r] !== 1'b0 && waited <= REG_TIMEOUT) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
  endtask

  task automatic reg_write_to(input int r, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_op(r, 1'b1, address, data, unused);
  endtask

  // NODE, CAND and SEQ of every ring node, then LINK of both ring links, which release 1.0 ignores
  task automatic firmware(input int r);
    logic [31:0] value;
    reg_write_to(r, ADDR_NODE, {24'h0, node_of(r)});
    reg_op(r, 1'b0, ADDR_NODE, '0, value);
    if (value !== {24'h0, node_of(r)}) fail($sformatf("router %0d NODE read %h", r, value));
    for (int d = 0; d < ROUTERS; d++) begin
      reg_write_to(r, ADDR_CAND + 16'(node_of(d)), cand_value[r][d]);
      reg_write_to(r, ADDR_SEQ + 16'(node_of(d)), {16'h0, seq_base[r][d]});
    end
    reg_write_to(r, ADDR_LINK_XP, 32'h1);
    reg_write_to(r, ADDR_LINK_XN, 32'h1);
    firmware_done++;
  endtask

  // Release 1.0 sends no marker and reads 0 at the LINK addresses. Release 1.1 starts every link
  // with markers, and then reads run with ENABLE set.
  task automatic check_links(input int r);
    logic [31:0] value;
    for (int k = 0; k < 2; k++) begin
      reg_op(r, 1'b0, ADDR_LINK_XP + 16'(k), '0, value);
      if (value !== (markers_seen ? 32'h5 : 32'h0))
        fail($sformatf("router %0d LINK[%0d] read %h with the ring links running", r, k, value));
    end
    links_checked++;
  endtask

  task automatic bring_up();
    longint waited;
    for (int r = 0; r < ROUTERS; r++) begin
      reg_req[r] = 1'b0;
      reg_write[r] = 1'b0;
      reg_addr[r] = '0;
      reg_wdata[r] = '0;
      noc_in_valid[r] = 1'b0;
      noc_in_data[r] = '0;
      noc_out_ready[r] = 1'b1;
      source_first[r] = 0;
      source_count[r] = 0;
      source_index[r] = 0;
      eject_open[r] = 1'b0;
      for (int d = 0; d < ROUTERS; d++) begin
        for (int c = 0; c < 4; c++) cand_value[r][d][8*c +: 8] = node_of(urange(0, ROUTERS - 1));
        seq_base[r][d] = 16'(rand32());
        seq_accepted[r][d] = 0;
        for (int i = 0; i < ROUTERS; i++) last_order[r][d][i] = -1;
      end
      for (int p = PORT_XP; p <= PORT_XN; p++) begin
        slot_count[r][p] = '{SLOTS, SLOTS};
        slot_recent[r][p] = '{4'h0, 4'h0};
        link_open[r][p] = 1'b0;
      end
    end

    // both resets fall shortly after time zero, and the core is released after F2 of clk_reg
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #2.1;
    rst_reg_n = 1'b1;
    wait_cycles(3);
    @(posedge clk_core);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
    wait_cycles(5);
    core_live = 1'b1;
    repeat (6) @(posedge clk_reg);

    for (int r = 0; r < ROUTERS; r++) begin
      automatic int router = r;
      fork
        firmware(router);
      join_none
    end
    while (firmware_done < ROUTERS) wait_cycles(1);

    // Release 1.1 holds every link in restart for 1,024 or 2,048 cycles after the core reset and
    // then exchanges markers. The load waits until the pins show every ring end in run with 7 slots.
    waited = 0;
    while (!links_running() && waited < LINK_WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (!links_running()) begin
      for (int r = 0; r < ROUTERS; r++)
        $display("  router %0d slots xp %0d %0d xn %0d %0d", r, slot_count[r][PORT_XP][0], slot_count[r][PORT_XP][1],
                 slot_count[r][PORT_XN][0], slot_count[r][PORT_XN][1]);
      fail($sformatf("ring links not running %0d cycles after bring-up", LINK_WAIT_LIMIT));
    end
    $display("ring links running at cycle %0d, %0s", cycle, markers_seen ? "after the link restart" : "with no restart");
    markers_allowed = 1'b0;
    for (int r = 0; r < ROUTERS; r++) begin
      automatic int router = r;
      fork
        check_links(router);
      join_none
    end
    while (links_checked < ROUTERS) wait_cycles(1);
  endtask

  // The drain stops at the last delivery, at a stall, or when the ring has been idle with every slot
  // returned, which leaves no queue where an undelivered packet could wait.
  task automatic drain();
    longint waited;
    bit sending;
    waited = 0;
    forever begin
      sending = 1'b0;
      for (int r = 0; r < ROUTERS; r++) sending |= noc_in_valid[r];
      if (!sending && accepted_count == delivered_count) break;
      if (gap >= gap_limit || waited >= DRAIN_LIMIT || (quiet >= QUIET_LIMIT && slots_home())) break;
      wait_cycles(1);
      waited++;
    end
    if (gap >= gap_limit) $display("- no delivery from load cycle %0d for %0d cycles, up to the end", gap_start, gap);
    $display("drain took %0d cycles, %0d packets accepted, %0d delivered", waited, accepted_count, delivered_count);
    if (accepted_count == delivered_count) begin
      wait_cycles(40);
      for (int r = 0; r < ROUTERS; r++)
        for (int p = PORT_XP; p <= PORT_XN; p++)
          for (int v = 0; v < 2; v++)
            if (slot_count[r][p][v] != SLOTS)
              fail($sformatf("router %0d %s vc %0d: %0d slots free after the drain", r, port_name(p), v,
                             slot_count[r][p][v]));
    end else begin
      if (gap >= gap_limit)
        $display("%0d packets undelivered at the stall", accepted_count - delivered_count);
      else if (waited >= DRAIN_LIMIT)
        fail($sformatf("%0d packets still undelivered after %0d cycles of drain", accepted_count - delivered_count,
                       DRAIN_LIMIT));
      else
        fail($sformatf("%0d packets accepted and never delivered, with the ring idle and every slot returned",
                       accepted_count - delivered_count));
      for (int id = 0, shown = 0; id < packet_count && shown < 6; id++)
        if (packet_state[id] == PACKET_ACCEPTED || packet_state[id] == PACKET_EJECTING) begin
          $display("  packet %0d from router %0d to %0d, accepted in cycle %0d", id, packet_src[id], packet_dest[id],
                   packet_accepted[id]);
          shown++;
        end
    end
  endtask

  task automatic run_ring_load();
    longint table_size;
    table_size = load_cycles * ROUTERS / 2 + ROUTERS * (WAITING + 2);
    if (table_size > PACKET_LIMIT) begin
      fail($sformatf("%0d cycles need more packet numbers than the flits carry", load_cycles));
      return;
    end
    packet_src = new[table_size];
    packet_dest = new[table_size];
    packet_code = new[table_size];
    packet_order = new[table_size];
    packet_state = new[table_size];
    packet_accepted = new[table_size];
    watchdog_cycles = cycle + LINK_WAIT_LIMIT + load_cycles + DRAIN_LIMIT + 20000;

    bring_up();
    if (error_count > 0) return;

    @(posedge clk_core);
    loading = 1'b1;
    measuring = 1'b1;
    wait_cycles(load_cycles);
    loading = 1'b0;
    drain();
    measuring = 1'b0;

    $display("FIGURE ring_longest_gap_cycles %0d", longest_gap);
    $display("FIGURE ring_flits_per_kcycle_min %0d", window_min);
    $display("FIGURE ring_flits_per_kcycle_mean %.1f", real'(total_flits) / real'(windows));
    $display("FIGURE ring_flits_per_kcycle_max %0d", window_max);
    $display("FIGURE ring_stalls %0d", stalls);
    $display("FIGURE ring_packets_delivered %0d", delivered_count);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", load_cycles));
    void'($value$plusargs("gap_limit=%d", gap_limit));
    void'($value$plusargs("lengths=%s", lengths));
    $display("ring run %s seed %0d, %0d cycles at %.3f ns, %s packets, gap limit %0d", test_name, seed, load_cycles,
             period_ns, lengths, gap_limit);
    if (lengths != "short" && lengths != "mixed") fail($sformatf("unknown lengths %s", lengths));
    else if (load_cycles < WINDOW) fail($sformatf("a load of %0d cycles is shorter than one window", load_cycles));
    else if (test_name == "ring_load") run_ring_load();
    else fail($sformatf("unknown test %s", test_name));
    $display("FIGURE cycles %0d", cycle);
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
