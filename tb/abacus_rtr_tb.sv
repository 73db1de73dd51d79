module abacus_rtr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import abacus_tb_pkg::*;
  import abacus_bench_pkg::*;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  real period_ns = 1.176;

  logic [127:0] link_in_flit [6];
  logic link_in_valid [6];
  logic [1:0] link_in_type [6];
  logic link_in_vc [6];
  logic [1:0] link_in_credit [6];
  logic [127:0] link_out_flit [6];
  logic link_out_valid [6];
  logic [1:0] link_out_type [6];
  logic link_out_vc [6];
  logic [1:0] link_out_credit [6];
  logic [127:0] noc_in_data = '0;
  logic noc_in_valid = 1'b0;
  logic noc_in_ready;
  logic [127:0] noc_out_data;
  logic noc_out_valid;
  logic noc_out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  abacus_rtr dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .link_xp_in_flit(link_in_flit[0]),
    .link_xp_in_valid(link_in_valid[0]),
    .link_xp_in_type(link_in_type[0]),
    .link_xp_in_vc(link_in_vc[0]),
    .link_xp_in_credit(link_in_credit[0]),
    .link_xp_out_flit(link_out_flit[0]),
    .link_xp_out_valid(link_out_valid[0]),
    .link_xp_out_type(link_out_type[0]),
    .link_xp_out_vc(link_out_vc[0]),
    .link_xp_out_credit(link_out_credit[0]),
    .link_xn_in_flit(link_in_flit[1]),
    .link_xn_in_valid(link_in_valid[1]),
    .link_xn_in_type(link_in_type[1]),
    .link_xn_in_vc(link_in_vc[1]),
    .link_xn_in_credit(link_in_credit[1]),
    .link_xn_out_flit(link_out_flit[1]),
    .link_xn_out_valid(link_out_valid[1]),
    .link_xn_out_type(link_out_type[1]),
    .link_xn_out_vc(link_out_vc[1]),
    .link_xn_out_credit(link_out_credit[1]),
    .link_yp_in_flit(link_in_flit[2]),
    .link_yp_in_valid(link_in_valid[2]),
    .link_yp_in_type(link_in_type[2]),
    .link_yp_in_vc(link_in_vc[2]),
    .link_yp_in_credit(link_in_credit[2]),
    .link_yp_out_flit(link_out_flit[2]),
    .link_yp_out_valid(link_out_valid[2]),
    .link_yp_out_type(link_out_type[2]),
    .link_yp_out_vc(link_out_vc[2]),
    .link_yp_out_credit(link_out_credit[2]),
    .link_yn_in_flit(link_in_flit[3]),
    .link_yn_in_valid(link_in_valid[3]),
    .link_yn_in_type(link_in_type[3]),
    .link_yn_in_vc(link_in_vc[3]),
    .link_yn_in_credit(link_in_credit[3]),
    .link_yn_out_flit(link_out_flit[3]),
    .link_yn_out_valid(link_out_valid[3]),
    .link_yn_out_type(link_out_type[3]),
    .link_yn_out_vc(link_out_vc[3]),
    .link_yn_out_credit(link_out_credit[3]),
    .link_zp_in_flit(link_in_flit[4]),
    .link_zp_in_valid(link_in_valid[4]),
    .link_zp_in_type(link_in_type[4]),
    .link_zp_in_vc(link_in_vc[4]),
    .link_zp_in_credit(link_in_credit[4]),
    .link_zp_out_flit(link_out_flit[4]),
    .link_zp_out_valid(link_out_valid[4]),
    .link_zp_out_type(link_out_type[4]),
    .link_zp_out_vc(link_out_vc[4]),
    .link_zp_out_credit(link_out_credit[4]),
    .link_zn_in_flit(link_in_flit[5]),
    .link_zn_in_valid(link_in_valid[5]),
    .link_zn_in_type(link_in_type[5]),
    .link_zn_in_vc(link_in_vc[5]),
    .link_zn_in_credit(link_in_credit[5]),
    .link_zn_out_flit(link_out_flit[5]),
    .link_zn_out_valid(link_out_valid[5]),
    .link_zn_out_type(link_out_type[5]),
    .link_zn_out_vc(link_out_vc[5]),
    .link_zn_out_credit(link_out_credit[5]),
    .noc_in_data(noc_in_data),
    .noc_in_valid(noc_in_valid),
    .noc_in_ready(noc_in_ready),
    .noc_out_data(noc_out_data),
    .noc_out_valid(noc_out_valid),
    .noc_out_ready(noc_out_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  abacus_bench b;

  // core edge: the bench samples the outputs and sets the inputs of the next cycle
  always @(posedge clk_core) begin
    if (b != null) begin
      b.rst_core_n = rst_core_n;
      for (int i = 0; i < 6; i++) begin
        b.out_flit[i] = link_out_flit[i];
        b.out_valid[i] = link_out_valid[i];
        b.out_type[i] = link_out_type[i];
        b.out_vc[i] = link_out_vc[i];
        b.out_credit[i] = link_out_credit[i];
      end
      b.noc_in_ready = noc_in_ready;
      b.noc_out_data = noc_out_data;
      b.noc_out_valid = noc_out_valid;
      b.core_edge();
      for (int i = 0; i < 6; i++) begin
        link_in_flit[i] <= b.in_flit[i];
        link_in_valid[i] <= b.in_valid[i];
        link_in_type[i] <= b.in_type[i];
        link_in_vc[i] <= b.in_vc[i];
        link_in_credit[i] <= b.in_credit[i];
      end
      noc_in_data <= b.noc_in_data;
      noc_in_valid <= b.noc_in_valid;
      noc_out_ready <= b.noc_out_ready;
    end
  end

  always @(posedge clk_reg) begin
    if (b != null) begin
      b.rst_reg_n = rst_reg_n;
      b.reg_ack = reg_ack;
      b.reg_edge();
    end
  end

  // latest clock edges, for signals that may change only there
  realtime core_edge_time = -1.0;
  realtime reg_edge_time = -1.0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(posedge clk_reg) reg_edge_time = $realtime;

  always @(reg_ack)
    if (b != null && $realtime > 0)
      assert ($realtime == reg_edge_time)
      else b.fail($sformatf("reg_ack changed at %.3f ns, between clk_reg edges", $realtime));

  // from a head's transfer on noc_in to its tail's, noc_in_valid stays high
  int noc_in_left = 0;

  always @(posedge clk_core) begin
    if (b != null) begin
      if (!rst_core_n) begin
        noc_in_left = 0;
      end else begin
        if (noc_in_left > 0)
          assert (noc_in_valid)
          else b.fail($sformatf("noc_in_valid low inside a packet, %0d flits still to come", noc_in_left));
        if (noc_in_valid && noc_in_ready === 1'b1)
          noc_in_left = (noc_in_left > 0) ? noc_in_left - 1 : int'(noc_in_data[42:40]) + 1;
      end
    end
  end

`ifdef ABACUS_RTL_PROBES
  // sequence field of destination 5 at power-up
  localparam logic [15:0] POWER_UP_SEQ = 16'hb37a;

  // the distributed resets change only at an edge of their own clock
  always @(dut.rst_n)
    if (b != null && $realtime > 0)
      assert ($realtime == core_edge_time)
      else b.fail($sformatf("distributed core reset changed at %.3f ns, between clk_core edges", $realtime));

  always @(dut.reg_rst_n)
    if (b != null && $realtime > 0)
      assert ($realtime == reg_edge_time)
      else b.fail($sformatf("distributed register reset changed at %.3f ns, between clk_reg edges", $realtime));

  // the injection SRAM powers up with arbitrary words, which no reset changes
  task automatic power_up_injection_ram();
    logic [63:0] word;
    for (int d = 0; d < 256; d++) begin
      word = mix64(64'(d) ^ 64'h5eed_0000);
      if (d == 5) word[47:32] = POWER_UP_SEQ;
      dut.u_inj.u_lookup.u_ram.u_macro.mem[d] <= word;
    end
  endtask
`endif

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // register port: the requester drives and samples 1 ns after the clk_reg edge
  task automatic serve_register_request();
    int waited;
    if (b.reg_op_after_reset)
      while (!(rst_reg_n && b.reg_rise_edge == 3)) begin
        @(posedge clk_reg);
        #1;
      end
    reg_req = 1'b1;
    reg_write = b.reg_op_write;
    reg_addr = b.reg_op_address;
    reg_wdata = b.reg_op_data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #1;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        b.reg_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        b.fail($sformatf("register access %s %h not acknowledged", b.reg_op_write ? "write" : "read",
                         b.reg_op_address));
        reg_req = 1'b0;
        b.reg_busy = 1'b0;
        return;
      end
    end
    b.reg_result = reg_rdata;
    b.reg_done = 1'b1;
    if (b.trace)
      $display("%0d register %s %h: %h", b.cycle, b.reg_op_write ? "write" : "read", b.reg_op_address,
               b.reg_op_write ? b.reg_op_data : reg_rdata);
    b.last_ack_cycle = b.cycle;
    b.last_ack_time = $realtime;
    reg_req = 1'b0;
    reg_write = 1'(b.rand32());
    reg_addr = 16'(b.rand32());
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #1;
      if (!rst_reg_n || reg_ack === 1'b0) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        b.fail($sformatf("reg_ack stays high after an access to %h", b.reg_op_address));
        break;
      end
    end
    b.reg_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk_reg);
      #1;
      if (b != null && b.reg_busy) serve_register_request();
    end
  end

  task automatic reg_op(input bit write, input logic [15:0] address, input logic [31:0] data);
    b.reg_request(write, address, data, 1'b0);
    while (b.reg_busy) @(posedge clk_reg);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    reg_op(1'b0, address, '0);
    b.check_read(address, expected);
  endtask

  task automatic write_node(input logic [7:0] node);
    reg_op(1'b1, ADDR_NODE, {24'(b.rand32()), node});
    b.node_model = node;
    reg_expect(ADDR_NODE, {24'h0, node});
  endtask

  task automatic write_cand(input logic [7:0] dest, input logic [31:0] value);
    int k;
    k = b.cand_begin(dest, value);
    reg_op(1'b1, ADDR_CAND + 16'(dest), value);
    b.cand_end(dest, k);
  endtask

  task automatic write_seq(input logic [7:0] dest, input logic [15:0] value);
    int k;
    k = b.seq_begin(dest, value);
    reg_op(1'b1, ADDR_SEQ + 16'(dest), {16'(b.rand32()), value});
    b.seq_end(dest, k);
  endtask

  task automatic setup_dest(input logic [7:0] dest, input logic [31:0] candidates);
    write_cand(dest, candidates);
    write_seq(dest, 16'(b.rand32()));
  endtask

  task automatic check_seq_quiet(input logic [7:0] dest);
    reg_op(1'b0, ADDR_SEQ + 16'(dest), '0);
    b.check_seq_read(dest);
  endtask

  task automatic check_drops();
    for (int i = 0; i < 6; i++) reg_expect(ADDR_DROP + 16'(i), 32'(b.drop_value(i)));
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_delivered(input int id, input int limit, input string what);
    int waited;
    waited = 0;
    while (!b.packets[id].delivered && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    b.check_delivered(id, what);
  endtask

  // stop new traffic, release held slots and wait until every packet and slot is back
  task automatic drain(input int limit);
    int waited;
    b.release_all();
    waited = 0;
    while (!b.quiet() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    b.check_drained(limit);
    wait_cycles(20);
    b.walk_sequences();
  endtask

  // resets change away from the clock edges
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
    b.core_release_time = $realtime;
  endtask

  // both resets fall shortly after time zero, so that their asynchronous assertion sees an edge
  task automatic bring_up();
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #2.1;
    rst_reg_n = 1'b1;
    wait_cycles(3);
    release_core_reset();
    while (!(b.core_rise_edge >= 6 && b.reg_rise_edge >= 5)) @(posedge clk_core);
  endtask

  // full-rate permutation traffic
  task automatic run_workload();
    logic [7:0] dests [4];
    logic [31:0] candidates;
    real share;
    real lowest;
    b.watchdog_cycles = 12000;
    b.age_limit = 300;
    b.idle_noise = 1'b0;
    write_node(8'h6b);
    for (int k = 0; k < 4; k++) begin
      dests[k] = target_for(b.node_model, PORT_XN, b.rand32());
      while (k > 0 && (dests[k] == dests[0] || dests[k] == dests[k - 1] || (k == 3 && dests[k] == dests[1])))
        dests[k] = target_for(b.node_model, PORT_XN, b.rand32());
      candidates = b.candidates_to(PORT_XN);
      if (k == 0) candidates[7:0] = b.node_model;
      setup_dest(dests[k], candidates);
      b.add_inject_dest(dests[k]);
    end

    // each input to its own output
    b.up_target[PORT_XN] = PORT_XP;
    b.up_target[PORT_XP] = PORT_YN;
    b.up_target[PORT_YN] = PORT_YP;
    b.up_target[PORT_YP] = PORT_ZN;
    b.up_target[PORT_ZN] = PORT_ZP;
    b.up_target[PORT_ZP] = PORT_LOCAL;
    for (int i = 0; i < 6; i++) begin
      b.up_mode[i] = GEN_PERMUTATION;
      b.up_rate[i] = 1000;
    end
    b.len_mode = LEN_MIXED;
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = 1000;
    b.noc_out_ready_rate = 1000;

    // Every neighbor holds its slots at first, so the window starts with full input queues. Input
    // and output rates are then equal, so a queue that cannot pass one flit per cycle stays behind.
    for (int i = 0; i < 6; i++)
      for (int v = 0; v < 2; v++) b.dn_hold[i][v] = 1'b1;
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      for (int v = 0; v < 2; v++) b.dn_hold[i][v] = 1'b0;
    wait_cycles(400);
    b.measuring = 1'b1;
    wait_cycles(3000);
    b.measuring = 1'b0;
    lowest = 100.0;
    for (int port = 0; port < 7; port++) begin
      share = 100.0 * real'(b.busy[port]) / real'(b.measured_cycles);
      $display("output %s busy %.2f%% of %0d cycles", port_name(port), share, b.measured_cycles);
      if (share < lowest) lowest = share;
      if (share < 95.0) b.fail($sformatf("output %s busy on %.2f%% of cycles, below 95%%", port_name(port), share));
    end
    $display("FIGURE output_busy_min_pct %.2f", lowest);

    drain(3000);
    for (int k = 0; k < 4; k++) begin
      b.check_candidate_use(dests[k], 64);
      check_seq_quiet(dests[k]);
    end
  endtask

  // one packet at a time over every pair of ports
  task automatic run_latency();
    logic [7:0] dest_to [7];
    int id;
    int latency;
    int worst;
    int vc;
    int waited;
    b.watchdog_cycles = 12000;
    write_node(8'h6b);
    for (int port = 0; port < 7; port++) begin
      dest_to[port] = target_for(b.node_model, port, b.rand32());
      write_cand(dest_to[port], {4{dest_to[port]}});
      write_seq(dest_to[port], 16'(b.rand32()));
    end
    b.age_limit = 100;
    worst = 0;
    for (int in_port = 0; in_port < 7; in_port++)
      for (int out_port = 0; out_port < 7; out_port++) begin
        if (in_port == PORT_LOCAL) begin
          id = b.create_injected_packet(dest_to[out_port], 1);
          b.script_inject(id);
        end else begin
          vc = consistent(in_port, out_port) ? 1 : 0;
          id = b.create_link_packet(in_port, vc, out_port, 1'b0, 1);
          b.script_link(in_port, id);
        end
        wait_delivered(id, 300, "latency");
        waited = 0;
        while (!b.quiet() && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        latency = int'(b.packets[id].out_cycle - b.packets[id].in_cycle);
        $display("latency %s to %s: %0d cycles", port_name(in_port), port_name(out_port), latency);
        if (latency > worst) worst = latency;
      end
    $display("FIGURE header_latency_cycles %0d", worst);
    drain(1000);
  endtask

  // destinations for random traffic: this node, and others with the source, the destination and random nodes
  task automatic setup_random_dests(input int count);
    logic [7:0] dest;
    logic [31:0] candidates;
    b.clear_inject_dests();
    for (int k = 0; k < count; k++) begin
      dest = (k == 0) ? b.node_model : 8'(b.rand32());
      for (int c = 0; c < 4; c++)
        case (b.urange(0, 3))
          0: candidates[8*c +: 8] = b.node_model;
          1: candidates[8*c +: 8] = dest;
          default: candidates[8*c +: 8] = 8'(b.rand32());
        endcase
      if (b.cand_count[dest] == 0) setup_dest(dest, candidates);
      b.add_inject_dest(dest);
    end
  endtask

  task automatic start_random_traffic(input int low_rate);
    for (int i = 0; i < 6; i++) begin
      b.up_mode[i] = GEN_RANDOM;
      b.up_rate[i] = b.urange(low_rate, 1000);
      b.up_interleave[i] = 1'b1;
      b.up_odd_body[i] = 1'b1;
    end
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = b.urange(low_rate, 1000);
    b.len_mode = LEN_ALL;
  endtask

  task automatic add_headless(input int i, input int count);
    for (int n = 0; n < count; n++)
      b.script_headless(i, 4 * b.urange(0, 1) + (b.urange(0, 2) == 0 ? 0 : (b.urange(0, 1) ? 2 : 3)));
  endtask

  // random traffic: seeds 3k at full rate with a hot output, 3k+1 mixed, 3k+2 under heavy back-pressure
  task automatic run_random();
    int style;
    b.watchdog_cycles = 16000;
    style = int'(b.seed % 3);
    write_node(8'(b.rand32()));
    setup_random_dests(6);
    start_random_traffic(300);
    for (int i = 0; i < 6; i++) begin
      b.dn_delay_min[i] = 1;
      b.dn_delay_max[i] = b.urange(4, 40);
    end
    case (style)
      0: begin
        for (int i = 0; i < 6; i++) begin
          b.up_rate[i] = 1000;
          b.dn_delay_min[i] = NEIGHBOR_SLOT_DELAY;
          b.dn_delay_max[i] = NEIGHBOR_SLOT_DELAY;
        end
        b.inject_rate = 1000;
        b.hot_port = b.urange(0, 6);
        b.len_mode = LEN_SHORT;
        b.noc_out_ready_rate = 1000;
      end
      1: begin
        b.noc_out_ready_rate = b.urange(300, 900);
        b.dn_hold_rate = 40;
      end
      default: begin
        b.noc_out_ready_rate = b.urange(100, 400);
        for (int i = 0; i < 6; i++) b.dn_delay_max[i] = 80;
        b.dn_hold_rate = 200;
      end
    endcase
    $display("node %h, noc_out ready %0d per mille, hot output %0d", b.node_model, b.noc_out_ready_rate,
             b.hot_port);
    for (int step = 0; step < 10; step++) begin
      wait_cycles(700);
      add_headless(b.urange(0, 5), b.urange(1, 3));
      if (style == 0 && step == 4) b.len_mode = LEN_ALL;
    end
    drain(5000);
    check_drops();
    for (int k = 0; k < b.inject_dest_count(); k++) check_seq_quiet(b.inject_dest(k));
  endtask

  // free slots brought to exactly 2, 1 and 0 on one output and channel
  // This replays tests/cases/messages_flit_deadlock.trace at full size. Six 2-flit packets hold six
  // slots but only 12 of the 63 flits downstream, so a count in flits would still see room.
  task automatic threshold_case(input int port, input int vc, input int straight_in, input int turn_in,
                                input bit turn_change, input int side_out, input logic [7:0] inject_dest);
    int straight [8];
    int turn;
    int injected;
    int side;
    int late;
    int sent;
    string where;
    where = $sformatf("%s vc %0d", port_name(port), vc);
    b.dn_hold[port][vc] = 1'b1;
    b.dn_release[port][vc] = 0;

    // six 2-flit packets that continue leave one slot
    for (int n = 0; n < 6; n++) begin
      straight[n] = b.create_link_packet(straight_in, vc, port, 1'b0, 0);
      b.script_link(straight_in, straight[n]);
    end
    for (int n = 0; n < 6; n++) wait_delivered(straight[n], 400, {where, " six packets with free slots"});

    // one slot: injection and turn wait, the other channel of the turning input goes on
    turn = b.create_link_packet(turn_in, turn_change ? 0 : vc, port, turn_change, 0);
    b.script_link(turn_in, turn);
    side = b.create_link_packet(turn_in, turn_change ? 1 : 1 - vc, side_out, 1'b0, 3);
    b.script_link(turn_in, side);
    injected = b.create_injected_packet(inject_dest, 7);
    b.script_inject(injected);
    wait_delivered(side, 300, {where, " other channel behind a blocked packet"});
    wait_cycles(150);
    b.expect_held(turn, {where, " turn or phase change with one free slot"});
    b.expect_held(injected, {where, " injection with one free slot"});

    // one slot is enough to continue
    straight[6] = b.create_link_packet(straight_in, vc, port, 1'b0, 7);
    b.script_link(straight_in, straight[6]);
    wait_delivered(straight[6], 300, {where, " continuing packet with one free slot"});

    // none left
    straight[7] = b.create_link_packet(straight_in, vc, port, 1'b0, 0);
    b.script_link(straight_in, straight[7]);
    wait_cycles(150);
    b.expect_held(straight[7], {where, " continuing packet with no free slot"});
    b.dn_release[port][vc] = 1;
    wait_delivered(straight[7], 300, {where, " continuing packet after one slot returned"});

    // back to one, then two
    b.dn_release[port][vc] = 1;
    wait_cycles(150);
    b.expect_held(turn, {where, " turn or phase change with one free slot"});
    b.expect_held(injected, {where, " injection with one free slot"});
    b.dn_release[port][vc] = 1;
    wait_cycles(200);
    sent = int'(b.packets[turn].head_seen) + int'(b.packets[injected].head_seen);
    if (sent != 1) b.fail($sformatf("%s: %0d of two waiting packets sent with two free slots", where, sent));
    wait_cycles(150);
    sent = int'(b.packets[turn].head_seen) + int'(b.packets[injected].head_seen);
    if (sent != 1) b.fail($sformatf("%s: %0d of two waiting packets sent, one free slot left", where, sent));
    b.dn_release[port][vc] = 1;
    late = b.packets[turn].head_seen ? injected : turn;
    wait_delivered(late, 300, {where, " second waiting packet with two free slots"});
    b.dn_hold[port][vc] = 1'b0;
    b.dn_release[port][vc] = 0;
    drain(1000);
  endtask

  task automatic run_slots();
    int side_packets [6];
    logic [7:0] dest_zp;
    logic [7:0] dest_xp;
    logic [31:0] candidates;
    b.watchdog_cycles = 16000;
    write_node(8'h6b);

    // injection on zp vc 0, and on xp vc 1 through a phase change at the source
    dest_zp = target_for(b.node_model, PORT_ZP, b.rand32());
    setup_dest(dest_zp, b.candidates_to(PORT_ZP));
    dest_xp = target_for(b.node_model, PORT_XP, b.rand32());
    setup_dest(dest_xp, {4{b.node_model}});

    threshold_case(PORT_ZP, 0, PORT_ZN, PORT_XP, 1'b0, PORT_YP, dest_zp);
    threshold_case(PORT_XP, 1, PORT_XN, PORT_ZP, 1'b1, PORT_LOCAL, dest_xp);

    // two inputs with back-to-back 7-flit packets for one output take turns
    b.up_mode[PORT_XN] = GEN_PERMUTATION;
    b.up_target[PORT_XN] = PORT_XP;
    b.up_mode[PORT_ZP] = GEN_PERMUTATION;
    b.up_target[PORT_ZP] = PORT_XP;
    b.len_mode = LEN_FIXED;
    b.fixed_code = 5;
    wait_cycles(200);
    b.fair_port = PORT_XP;
    wait_cycles(1500);
    b.fair_port = -1;
    $display("FIGURE longest_run_packets %0d", b.fair_longest);
    if (b.fair_longest > 7)
      b.fail($sformatf("one input sent %0d packets in a row on xp while another waited", b.fair_longest));
    drain(1000);

    // a link input and injection with back-to-back 2-flit packets for noc_out take turns, and one
    // of them is granted whenever the output comes free
    setup_dest(b.node_model, {4{b.node_model}});
    b.clear_inject_dests();
    b.add_inject_dest(b.node_model);
    b.up_mode[PORT_XP] = GEN_PERMUTATION;
    b.up_target[PORT_XP] = PORT_LOCAL;
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = 1000;
    b.len_mode = LEN_SHORT;
    wait_cycles(200);
    b.fair_input = -1;
    b.fair_run = 0;
    b.fair_longest = 0;
    b.fair_port = PORT_LOCAL;
    b.start_measure();
    wait_cycles(1000);
    b.measuring = 1'b0;
    b.fair_port = -1;
    $display("FIGURE eject_longest_run_packets %0d", b.fair_longest);
    $display("FIGURE eject_busy_contested_pct %.2f", b.busy_share(PORT_LOCAL));
    if (b.fair_longest > 7)
      b.fail($sformatf("one input sent %0d packets in a row on noc_out while another waited", b.fair_longest));
    if (b.busy_share(PORT_LOCAL) < 95.0)
      b.fail($sformatf("noc_out busy on %.2f%% of cycles with two inputs sending to it at full rate",
                       b.busy_share(PORT_LOCAL)));
    drain(1000);

    // every input with ejection blocked on vc 0 still sends on vc 1
    b.noc_out_ready_rate = 0;
    for (int i = 0; i < 6; i++) begin
      for (int n = 0; n < 4; n++) b.script_link(i, b.create_link_packet(i, 0, PORT_LOCAL, 1'b1, 7));
      side_packets[i] = b.create_link_packet(i, 1, continue_port(i), 1'b0, 1);
      b.script_link(i, side_packets[i]);
    end
    for (int i = 0; i < 6; i++) wait_delivered(side_packets[i], 400, "vc 1 packet behind a blocked vc 0");
    drain(2000);

    // random traffic against neighbors that hold their slots
    setup_random_dests(4);
    start_random_traffic(500);
    for (int i = 0; i < 6; i++) begin
      b.dn_delay_min[i] = 1;
      b.dn_delay_max[i] = 60;
    end
    b.dn_hold_rate = 200;
    b.noc_out_ready_rate = 800;
    wait_cycles(3000);
    drain(4000);
  endtask

  // register port
  task automatic run_registers();
    logic [15:0] unlisted [10];
    logic [7:0] dest;
    logic [7:0] other;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] seq;
    b.watchdog_cycles = 30000;
    reg_expect(ADDR_NODE, 32'h0);
    write_node(8'h6b);

    // unlisted addresses read 0 and write nothing
    dest = 8'h35;
    other = 8'h36;
    setup_dest(dest, 32'h01234567);
    reg_expect(ADDR_CAND + 16'(dest), 32'h01234567);
    write_seq(dest, 16'hbeef);
    reg_expect(ADDR_SEQ + 16'(dest), 32'h0000beef);
    write_seq(other, 16'h1234);
    write_cand(other, 32'h89abcdef);
    unlisted = '{16'h0001, 16'h000f, 16'h0016, 16'h0020, 16'h00ff, 16'h0300 + 16'(dest),
                 16'h0400 + 16'(dest), 16'h1100 + 16'(dest), 16'h8000, 16'hffff};
    for (int k = 0; k < 10; k++) begin
      reg_expect(unlisted[k], 32'h0);
      reg_op(1'b1, unlisted[k], b.rand32());
      reg_expect(unlisted[k], 32'h0);
    end
    reg_expect(ADDR_NODE, {24'h0, b.node_model});
    reg_expect(ADDR_CAND + 16'(dest), 32'h01234567);
    reg_expect(ADDR_SEQ + 16'(dest), 32'h0000beef);
    reg_expect(ADDR_CAND + 16'(other), 32'h89abcdef);
    reg_expect(ADDR_SEQ + 16'(other), 32'h00001234);
    for (int i = 0; i < 6; i++) reg_expect(ADDR_DROP + 16'(i), 32'h0);

    // walking ones and zeros through CAND and SEQ, then the candidates that packets take
    for (int k = 0; k < 64; k++) begin
      value = (k < 32) ? 32'h1 << k : ~(32'h1 << (k - 32));
      reg_op(1'b1, ADDR_CAND + 16'(dest), value);
      reg_expect(ADDR_CAND + 16'(dest), value);
    end
    reg_expect(ADDR_SEQ + 16'(dest), 32'h0000beef);
    for (int k = 0; k < 32; k++) begin
      seq = (k < 16) ? 16'h1 << k : ~(16'h1 << (k - 16));
      reg_op(1'b1, ADDR_SEQ + 16'(dest), {16'(b.rand32()), seq});
      reg_expect(ADDR_SEQ + 16'(dest), {16'h0, seq});
    end
    reg_expect(ADDR_CAND + 16'(dest), 32'h7fffffff);
    check_candidate_choice(8, spread_candidates());
    check_candidate_choice(8, ~spread_candidates());

    // headless flits, some beside an open packet on the other channel
    for (int i = 0; i < 6; i++) begin
      b.up_interleave[i] = 1'b1;
      b.up_odd_body[i] = 1'b1;
      b.script_link(i, b.create_link_packet(i, 0, PORT_LOCAL, 1'b0, 7));
      add_headless(i, i + 2);
    end
    wait_cycles(200);
    check_drops();
    for (int i = 0; i < 6; i++) begin
      reg_op(1'b1, ADDR_DROP + 16'(i), b.rand32());
      b.drop_expect[i] = 0;
    end
    check_drops();
    for (int i = 0; i < 6; i++) b.script_headless(i, 4 * (i % 2) + 2);
    wait_cycles(50);
    check_drops();

    // candidate and sequence writes against full-rate injection to one destination
    dest = target_for(b.node_model, PORT_YN, b.rand32());
    setup_dest(dest, {target_for(b.node_model, PORT_XP, b.rand32()), target_for(b.node_model, PORT_YN, b.rand32()),
                      target_for(b.node_model, PORT_ZP, b.rand32()), b.node_model});
    write_seq(dest, 16'hfff0);
    b.clear_inject_dests();
    b.add_inject_dest(dest);
    b.len_mode = LEN_SHORT;
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = 1000;
    wait_cycles(100);
    for (int round = 0; round < 5; round++) begin
      value = {target_for(b.node_model, PORT_ZN, b.rand32()), target_for(b.node_model, PORT_XN, b.rand32()),
               target_for(b.node_model, PORT_YP, b.rand32()), target_for(b.node_model, round % 2 ? PORT_XP : PORT_ZP, b.rand32())};
      write_cand(dest, value);
      reg_expect(ADDR_CAND + 16'(dest), value);
      seq = b.seq_expect[dest] + 16'h4000 + 16'(b.urange(0, 4000));
      write_seq(dest, seq);
      reg_op(1'b0, ADDR_SEQ + 16'(dest), '0);
      b.note_seq_read(dest);
      if (b.reg_result[31:16] !== 16'h0) b.fail($sformatf("SEQ[%h] read %h", dest, b.reg_result));
      wait_cycles(60);
    end
    drain(2000);
    check_seq_quiet(dest);
    b.check_candidate_use(dest, 64);

    b.check_seq_reads();
  endtask

  // candidate of an isolated head, from the register's reset value and the transfer edge
  function automatic int predicted_candidate(input int id);
    logic [15:0] state;
    state = lfsr_after(b.packets[id].in_cycle - b.core_r1_cycle - 1);
    return int'(state[1:0]);
  endfunction

  task automatic check_inter(input int id, input logic [31:0] candidates, input string what);
    logic [7:0] expected;
    expected = candidates[8 * predicted_candidate(id) +: 8];
    if (b.packets[id].inter !== expected)
      b.fail($sformatf("%s: packet %0d accepted %0d cycles after R1 has inter %h, expected %h", what, id,
                       b.packets[id].in_cycle - b.core_r1_cycle, b.packets[id].inter, expected));
  endtask

  // single packets into an empty injection FIFO at spread edges, until each candidate was due
  task automatic check_candidate_choice(input int count, input logic [31:0] candidates);
    logic [7:0] dest;
    bit [3:0] due;
    int id;
    int n;
    dest = target_for(b.node_model, PORT_YP, b.rand32());
    setup_dest(dest, candidates);
    due = '0;
    n = 0;
    while ((n < count || due != 4'hf) && n < 64) begin
      wait_cycles(b.urange(0, 40));
      id = b.create_injected_packet(dest, b.urange(0, 7));
      b.script_inject(id);
      wait_delivered(id, 300, "isolated injection");
      check_inter(id, candidates, "candidate choice");
      due[predicted_candidate(id)] = 1'b1;
      n++;
    end
    if (due != 4'hf) b.fail($sformatf("candidates due in %0d isolated packets: %b", n, due));
  endtask

  // four distinct intermediates that leave on different outputs
  function automatic logic [31:0] spread_candidates();
    return {b.node_model, target_for(b.node_model, PORT_XN, b.rand32()), target_for(b.node_model, PORT_ZP, b.rand32()),
            target_for(b.node_model, PORT_YN, b.rand32())};
  endfunction

  // core reset in mid-traffic, with transfers offered in the first accepted cycles
  task automatic run_core_reset();
    int first [6];
    int zp_packets [8];
    int injected;
    int delivered;
    b.watchdog_cycles = 20000;
    write_node(8'h6b);
    setup_random_dests(5);
    start_random_traffic(600);
    for (int i = 0; i < 6; i++) begin
      b.dn_delay_min[i] = 2;
      b.dn_delay_max[i] = 12;
    end
    b.noc_out_ready_rate = 700;
    wait_cycles(800);

    b.reset_garbage = 1'b1;
    assert_core_reset();
    wait_cycles(4);
    b.stop_traffic();

    // offers for the first accepted cycles, routed with NODE at its reset value
    for (int i = 0; i < 6; i++) begin
      if (i == PORT_ZN) begin
        for (int n = 0; n < 8; n++) begin
          zp_packets[n] = b.create_link_packet(PORT_ZN, 1, PORT_ZP, 1'b0, n % 3 == 0 ? 7 : n % 3);
          b.script_link(PORT_ZN, zp_packets[n]);
        end
        first[i] = zp_packets[0];
      end else begin
        first[i] = b.create_link_packet(i, 1, i == PORT_ZP ? PORT_LOCAL : continue_port(i), 1'b0, b.urange(0, 7));
        b.script_link(i, first[i]);
      end
      b.up_rate[i] = 1000;
      b.up_interleave[i] = 1'b0;
    end
    injected = b.create_injected_packet(b.inject_dest(1), 3);
    b.script_inject(injected);
    b.inject_rate = 1000;
    b.noc_out_ready_rate = 1000;
    b.dn_hold[PORT_ZP][1] = 1'b1;
    wait_cycles(4);
    release_core_reset();
    while (b.core_rise_edge < 8) @(posedge clk_core);
    b.reset_garbage = 1'b0;
    for (int i = 0; i < 6; i++)
      if (b.packets[first[i]].in_cycle != b.core_r1_cycle + 3)
        b.fail($sformatf("%s first flit after reset offered in cycle %0d, R4 is %0d", port_name(i),
                       b.packets[first[i]].in_cycle, b.core_r1_cycle + 3));
    if (!b.packets[injected].accepted || b.packets[injected].in_cycle != b.core_r1_cycle + 4)
      b.fail($sformatf("noc_in head offered at R5 accepted in cycle %0d, R5 is %0d", b.packets[injected].in_cycle,
                     b.core_r1_cycle + 4));

    // full slot counts after reset: seven of eight go while the neighbor holds its slots
    wait_cycles(300);
    delivered = 0;
    for (int n = 0; n < 8; n++) delivered += int'(b.packets[zp_packets[n]].delivered);
    if (delivered != 7) b.fail($sformatf("%0d of 8 packets sent on zp vc 1 after reset, expected 7", delivered));
    for (int i = 0; i < 6; i++) add_headless(i, 2);
    wait_cycles(100);
    check_drops();
    reg_expect(ADDR_NODE, 32'h0);
    b.dn_hold[PORT_ZP][1] = 1'b0;
    drain(1000);
    check_inter(injected, b.cand_value[b.inject_dest(1)][b.cand_count[b.inject_dest(1)] - 1], "head accepted at R5");
    write_node(8'h6b);
    check_candidate_choice(12, spread_candidates());

    // traffic again, then a short reset under load
    write_node(8'h6b);
    start_random_traffic(600);
    b.noc_out_ready_rate = 600;
    wait_cycles(600);
    assert_core_reset();
    wait_cycles(2);
    b.stop_traffic();
    release_core_reset();
    while (b.core_rise_edge < 6) @(posedge clk_core);
    for (int i = 0; i < 6; i++) add_headless(i, 1);
    drain(1000);
    check_drops();
    write_node(8'h6b);
    check_candidate_choice(12, spread_candidates());
    start_random_traffic(600);
    wait_cycles(500);
    drain(2000);
    for (int k = 0; k < b.inject_dest_count(); k++) check_seq_quiet(b.inject_dest(k));
  endtask

  // register reset at several points of an access, with traffic running
  task automatic run_reg_reset();
    int delays [8];
    logic [7:0] spare;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit done;
    b.watchdog_cycles = 30000;
    write_node(8'h6b);
    setup_random_dests(4);
    spare = b.node_model + 8'h11;
    old_value = b.rand32();
    write_cand(spare, old_value);
    start_random_traffic(300);
    b.noc_out_ready_rate = 800;
    delays = '{0, 1, 2, 4, 6, 9, 13, 30};
    for (int k = 0; k < 8; k++) begin
      new_value = b.rand32();
      b.reg_request(1'b1, ADDR_CAND + 16'(spare), new_value, 1'b0);
      repeat (delays[k] + 1) @(posedge clk_reg);
      #2.7;
      rst_reg_n = 1'b0;
      while (b.reg_busy) @(posedge clk_reg);
      done = b.reg_done;

      // a read waits while the pin is low, then starts in the first cycle after the reset
      b.reg_request(1'b0, ADDR_CAND + 16'(spare), '0, 1'b1);
      repeat (3) @(posedge clk_reg);
      #4.1;
      rst_reg_n = 1'b1;
      while (b.reg_busy) @(posedge clk_reg);
      if (!b.reg_done) b.fail("read in the first cycle after a register reset not completed");
      data = b.reg_result;
      if (done && data !== new_value)
        b.fail($sformatf("CAND[%h] read %h after an acknowledged write of %h", spare, data, new_value));
      if (data !== old_value && data !== new_value)
        b.fail($sformatf("CAND[%h] read %h after an abandoned write, old %h new %h", spare, data, old_value, new_value));
      $display("register reset %0d cycles into a write: %s, %s", delays[k], done ? "acknowledged" : "abandoned",
               data === new_value ? "performed" : "not performed");
      old_value = data;
      reg_expect(ADDR_NODE, {24'h0, b.node_model});
    end
    drain(3000);

    // a register access during a core reset waits for its end
    assert_core_reset();
    wait_cycles(4);
    b.reg_request(1'b1, ADDR_NODE, 32'h0000005a, 1'b0);
    wait_cycles(60);
    release_core_reset();
    while (b.reg_busy) @(posedge clk_reg);
    if (b.last_ack_time < b.core_release_time)
      b.fail($sformatf("register write during core reset acknowledged at %0t, reset ended at %0t", b.last_ack_time,
                     b.core_release_time));
    b.node_model = 8'h5a;
    reg_expect(ADDR_NODE, 32'h0000005a);
    check_drops();
    start_random_traffic(300);
    wait_cycles(600);
    drain(3000);
    for (int k = 0; k < b.inject_dest_count(); k++) check_seq_quiet(b.inject_dest(k));
  endtask

  // DROP counters saturate at 0xffff
  task automatic run_saturation();
    b.watchdog_cycles = 80000;
    write_node(8'h6b);
    for (int i = 0; i < 6; i++) b.headless_flood[i] = 65533 + i;
    while (!b.quiet()) wait_cycles(100);
    wait_cycles(20);
    check_drops();
    for (int i = 0; i < 6; i++) begin
      reg_op(1'b1, ADDR_DROP + 16'(i), 32'hffffffff);
      b.drop_expect[i] = 0;
    end
    check_drops();
    for (int i = 0; i < 6; i++) b.script_link(i, b.create_link_packet(i, 1, PORT_LOCAL, 1'b0, 7));
    drain(500);
  endtask

  // ejection: intermediate equal to destination, packets to their own source, self-addressed injection
  task automatic run_eject();
    int id;
    longint start_busy;
    real share;
    b.watchdog_cycles = 16000;
    write_node(8'h6b);
    setup_dest(b.node_model, {4{b.node_model}});
    for (int i = 0; i < 6; i++)
      for (int n = 0; n < 4; n++) begin
        id = b.create_link_packet(i, n % 2, PORT_LOCAL, n % 2 == 0, b.urange(0, 7));
        if (n % 2 == 1) b.packets[id].head[23:16] = b.node_model;
        b.script_link(i, id);
      end
    b.noc_out_ready_rate = 500;
    drain(2000);

    // self-addressed injection at full rate
    b.clear_inject_dests();
    b.add_inject_dest(b.node_model);
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = 1000;
    b.len_mode = LEN_SHORT;
    wait_cycles(200);
    b.measuring = 1'b1;
    wait_cycles(1000);
    b.measuring = 1'b0;
    share = 100.0 * real'(b.busy[PORT_LOCAL]) / real'(b.measured_cycles);
    $display("FIGURE eject_busy_short_pct %.2f", share);
    start_busy = b.busy[PORT_LOCAL];
    b.measured_cycles = 0;
    b.len_mode = LEN_MIXED;
    wait_cycles(100);
    b.measuring = 1'b1;
    wait_cycles(1000);
    b.measuring = 1'b0;
    share = 100.0 * real'(b.busy[PORT_LOCAL] - start_busy) / real'(b.measured_cycles);
    $display("FIGURE eject_busy_mixed_pct %.2f", share);

    // every input ejecting against a stalling network-on-chip
    for (int i = 0; i < 6; i++) begin
      b.up_mode[i] = GEN_PERMUTATION;
      b.up_target[i] = PORT_LOCAL;
      b.up_rate[i] = 300;
      b.up_interleave[i] = 1'b1;
    end
    b.len_mode = LEN_ALL;
    b.noc_out_ready_rate = 600;
    wait_cycles(1500);
    drain(4000);
    check_seq_quiet(b.node_model);
  endtask

  // sequence numbers of a destination whose SRAM word was never written since power-up
  task automatic run_seq_start();
    logic [7:0] dest;
    logic [31:0] candidates;
    logic [15:0] power_up;
    logic [15:0] start;
    int ids [12];
    b.watchdog_cycles = b.cycle + 8000;
    write_node(8'h6b);
    dest = 8'h05;

    // a CAND write keeps the number that the word already holds
    reg_op(1'b0, ADDR_SEQ + 16'(dest), '0);
    power_up = b.reg_result[15:0];
`ifdef ABACUS_RTL_PROBES
    if (power_up !== POWER_UP_SEQ)
      b.fail($sformatf("SEQ[%h] read %h before any write, the SRAM word holds %h", dest, power_up, POWER_UP_SEQ));
`endif
    candidates = b.candidates_to(PORT_XP);
    write_cand(dest, candidates);
    reg_expect(ADDR_CAND + 16'(dest), candidates);
    reg_expect(ADDR_SEQ + 16'(dest), {16'h0, power_up});

    // numbers from the one written, through the wrap, and on across a CAND write
    start = 16'hfffc;
    write_seq(dest, start);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        candidates = b.candidates_to(PORT_ZN);
        write_cand(dest, candidates);
        reg_expect(ADDR_SEQ + 16'(dest), {16'h0, start + 16'd6});
      end
      for (int n = 6 * round; n < 6 * round + 6; n++) begin
        ids[n] = b.create_injected_packet(dest, b.urange(0, 7));
        b.script_inject(ids[n]);
      end
      for (int n = 6 * round; n < 6 * round + 6; n++) begin
        wait_delivered(ids[n], 300, "packet for a destination first written after power-up");
        if (b.packets[ids[n]].seq !== start + 16'(n))
          b.fail($sformatf("packet %0d for %h has seq %h, expected %h", n, dest, b.packets[ids[n]].seq,
                           start + 16'(n)));
      end
    end
    drain(1000);
    check_seq_quiet(dest);
    reg_expect(ADDR_SEQ + 16'(dest), {16'h0, start + 16'd12});
  endtask

  // A request reserves after WAIT_LIMIT, a reservation of another input may stand ahead of it for
  // HOLD_LIMIT, and its own ends in a grant within HOLD_LIMIT while slots or room come back. The
  // rest covers the pipeline, a packet already on the output and the slot loop.
  localparam int STARVE_BOUND = WAIT_LIMIT + 2 * HOLD_LIMIT + 40;

  // the interface document's bound on a wait (Bubble rule), for an output that returns a slot or frees
  // a place at least every gap cycles and a packet that needs the given number of them
  function automatic int serve_bound(input int gap, input int need);
    int run_outs;
    if (gap > SERVED_GAP) $fatal(1, "no bound for returns %0d cycles apart", gap);
    run_outs = gap > HOLD_LIMIT ? 1 : 0;
    return 320 + (7 * run_outs + 8) * (need * gap + COOLING);
  endfunction

  // heads at the pins from this many cycles after a waiting head arrived were granted while it held
  // its reservation (request in cycle 3 or 4, grant to pins in 2, and 4 to spare)
  localparam int RESERVED_FROM = WAIT_LIMIT + 10;

  task automatic wait_arrived(input int id);
    while (b.packets[id].in_cycle == 0) wait_cycles(1);
  endtask

  task automatic wait_starved(input int id, input longint first, input string what, output int waited);
    waited = -1;
    while (!b.packets[id].head_seen && b.cycle < first + STARVE_BOUND) wait_cycles(1);
    if (!b.packets[id].head_seen) b.fail($sformatf("%s: packet %0d not sent within %0d cycles", what, id, STARVE_BOUND));
    else waited = int'(b.packets[id].out_cycle - first);
  endtask

  // continuing 2-flit packets on one output and channel, with slots back there at most every gap cycles
  task automatic start_continuing(input int straight_in, input int out_port, input int vc, input int gap);
    b.up_mode[straight_in] = GEN_PERMUTATION;
    b.up_target[straight_in] = out_port;
    b.up_channel[straight_in] = vc;
    b.up_rate[straight_in] = 1000;
    b.len_mode = LEN_SHORT;
    b.dn_gap[out_port] = gap;
  endtask

  task automatic stop_continuing(input int straight_in, input int out_port);
    b.up_channel[straight_in] = -1;
    b.dn_gap[out_port] = 0;
  endtask

  function automatic string entering_name(input int id);
    string kind;
    if (b.packets[id].injected) kind = "injection";
    else if (b.packets[id].out_vc != b.packets[id].in_vc) kind = "phase change";
    else kind = "turn";
    return $sformatf("%s from %s into %s vc %0d", kind, port_name(int'(b.packets[id].in_port)),
                     port_name(int'(b.packets[id].out_port)), b.packets[id].out_vc);
  endfunction

  // one packet that needs two slots, from a link input, behind continuing packets
  task automatic starve_entering(input int out_port, input int vc, input int straight_in, input int entering_in,
                                 input bit change, inout int worst);
    int id;
    int waited;
    int passed;
    longint arrived;
    string what;
    start_continuing(straight_in, out_port, vc, 4);
    wait_cycles(200);
    id = b.create_link_packet(entering_in, change ? 0 : vc, out_port, change, b.urange(0, 7));
    b.script_link(entering_in, id);
    what = {entering_name(id), " behind continuing packets"};
    wait_arrived(id);
    arrived = b.packets[id].in_cycle;
    wait_starved(id, arrived, what, waited);
    if (waited < 0) worst = -1;
    if (worst >= 0 && waited > worst) worst = waited;
    passed = b.heads_between(straight_in, out_port, vc, arrived + RESERVED_FROM,
                             b.packets[id].head_seen ? b.packets[id].out_cycle : b.cycle);
    if (passed > 0)
      b.fail($sformatf("%s: %0d continuing packets sent on %s vc %0d during its reservation", what, passed,
                       port_name(out_port), vc));
    drain(2000);
    stop_continuing(straight_in, out_port);
  endtask

  // no slot comes back while the entering packet holds its reservation, so the reservation runs out
  // and continuing packets take the next slots
  task automatic starve_run_out(input int out_port, input int vc, input int straight_in, input int entering_in,
                                input bit change);
    int id;
    int waited;
    int passed;
    longint arrived;
    longint resume;
    string what;
    start_continuing(straight_in, out_port, vc, 4);
    wait_cycles(200);
    id = b.create_link_packet(entering_in, change ? 0 : vc, out_port, change, 3);
    b.script_link(entering_in, id);
    what = entering_name(id);
    wait_arrived(id);
    arrived = b.packets[id].in_cycle;
    while (b.cycle < arrived + 12) wait_cycles(1);
    b.dn_hold[out_port][vc] = 1'b1;
    while (b.cycle < arrived + 4 + WAIT_LIMIT + HOLD_LIMIT + 12) wait_cycles(1);
    if (b.packets[id].head_seen)
      b.fail($sformatf("%s sent before its reservation could run out, so the case was not reached", what));
    resume = b.cycle;
    b.dn_hold[out_port][vc] = 1'b0;
    wait_starved(id, resume, {what, " after its reservation ran out"}, waited);
    passed = b.heads_between(straight_in, out_port, vc, resume,
                             b.packets[id].head_seen ? b.packets[id].out_cycle : b.cycle);
    $display("after the reservation of the %s ran out, %0d continuing packets went ahead of it", what, passed);
    if (passed < 2)
      b.fail($sformatf("after a reservation ran out, %0d continuing packets were sent on %s vc %0d before the %s",
                       passed, port_name(out_port), vc, what));
    drain(2000);
    stop_continuing(straight_in, out_port);
  endtask

  // packets that need two slots behind continuing packets, which take every slot that comes back
  task automatic run_starve();
    logic [7:0] dest;
    int waiting [2];
    int waited;
    int worst;
    int passed;
    longint arrived;
    string what;
    b.watchdog_cycles = b.cycle + 12000;
    write_node(8'h6b);
    dest = target_for(b.node_model, PORT_YP, b.rand32());
    setup_dest(dest, b.candidates_to(PORT_YP));

    // a turn from xp, an injection, then both at once
    worst = 0;
    for (int step = 0; step < 3; step++) begin
      start_continuing(PORT_YN, PORT_YP, 0, 4);
      wait_cycles(200);
      waiting[0] = (step == 1) ? -1 : b.create_link_packet(PORT_XP, 0, PORT_YP, 1'b0, b.urange(0, 7));
      waiting[1] = (step == 0) ? -1 : b.create_injected_packet(dest, b.urange(0, 7));
      if (waiting[0] >= 0) b.script_link(PORT_XP, waiting[0]);
      if (waiting[1] >= 0) b.script_inject(waiting[1]);
      for (int k = 0; k < 2; k++)
        if (waiting[k] >= 0) begin
          what = (k == 0) ? string'("turn") : string'("injection");
          what = {what, " into yp behind continuing packets"};
          if (step == 2) what = {what, ", two waiting"};
          wait_arrived(waiting[k]);
          arrived = b.packets[waiting[k]].in_cycle;
          wait_starved(waiting[k], arrived, what, waited);
          if (waited < 0) worst = -1;
          if (worst >= 0 && waited > worst) worst = waited;
          passed = b.heads_between(PORT_YN, PORT_YP, 0, arrived + RESERVED_FROM,
                                   b.packets[waiting[k]].head_seen ? b.packets[waiting[k]].out_cycle : b.cycle);
          if (step < 2 && passed > 0)
            b.fail($sformatf("%s: %0d continuing packets sent on yp vc 0 during its reservation", what, passed));
        end
      drain(2000);
    end
    stop_continuing(PORT_YN, PORT_YP);

    // other outputs, channels and inputs
    starve_entering(PORT_YN, 0, PORT_YP, PORT_XN, 1'b0, worst);
    starve_entering(PORT_XP, 1, PORT_XN, PORT_ZP, 1'b1, worst);
    if (worst >= 0) $display("FIGURE starve_wait_cycles %0d", worst);

    starve_run_out(PORT_YP, 0, PORT_YN, PORT_XP, 1'b0);
    starve_run_out(PORT_XP, 1, PORT_XN, PORT_ZP, 1'b1);
  endtask

  // short packets from four inputs take the ejection room as noc_out frees it
  task automatic start_short_ejection();
    for (int i = PORT_XP; i <= PORT_YN; i++) begin
      b.up_mode[i] = GEN_PERMUTATION;
      b.up_target[i] = PORT_LOCAL;
      b.up_rate[i] = 1000;
    end
    b.len_mode = LEN_SHORT;
    b.noc_out_ready_rate = 500;
  endtask

  task automatic run_eject_starve();
    int long_packet;
    int waited;
    longint arrived;
    longint resume;
    b.watchdog_cycles = b.cycle + 8000;
    write_node(8'h6b);

    // a 9-flit packet for this node behind them
    start_short_ejection();
    wait_cycles(200);
    long_packet = b.create_link_packet(PORT_ZP, 1, PORT_LOCAL, 1'b0, 7);
    b.script_link(PORT_ZP, long_packet);
    wait_arrived(long_packet);
    wait_starved(long_packet, b.packets[long_packet].in_cycle, "9-flit packet behind short packets for noc_out", waited);
    if (waited >= 0) $display("FIGURE eject_starve_wait_cycles %0d", waited);
    drain(2000);

    // noc_out stalls until any reservation of the ejection output has run out
    start_short_ejection();
    wait_cycles(200);
    long_packet = b.create_link_packet(PORT_ZP, 1, PORT_LOCAL, 1'b0, 7);
    b.script_link(PORT_ZP, long_packet);
    wait_arrived(long_packet);
    arrived = b.packets[long_packet].in_cycle;
    while (b.cycle < arrived + 12) wait_cycles(1);
    b.noc_out_ready_rate = 0;
    while (b.cycle < arrived + 4 + WAIT_LIMIT + HOLD_LIMIT + 12) wait_cycles(1);
    resume = b.cycle;
    b.noc_out_ready_rate = 500;
    wait_starved(long_packet, resume, "9-flit packet for noc_out after a stall", waited);
    drain(2000);
  endtask

  // an upstream neighbor that stops inside a packet holds that packet's output until a core reset
  task automatic run_cut_upstream();
    logic [7:0] dest;
    int cut;
    int held [2];
    int side;
    int straight [2][8];
    int entering [2][8];
    int sent;
    b.watchdog_cycles = b.cycle + 10000;
    write_node(8'h6b);
    dest = target_for(b.node_model, PORT_XP, b.rand32());
    setup_dest(dest, b.candidates_to(PORT_XP));

    // five flits of a 9-flit packet from xn to xp, then nothing
    b.up_cut_at[PORT_XN] = 5;
    cut = b.create_link_packet(PORT_XN, 0, PORT_XP, 1'b0, 7);
    b.script_link(PORT_XN, cut);
    wait_cycles(40);
    if (b.out_index[PORT_XP] != 5 || !b.out_open[PORT_XP])
      b.fail($sformatf("cut packet: %0d flits on xp, expected the 5 that were sent", b.out_index[PORT_XP]));

    // packets for xp on both channels wait, other outputs carry traffic
    held[0] = b.create_link_packet(PORT_YN, 0, PORT_XP, 1'b1, 0);
    b.script_link(PORT_YN, held[0]);
    side = b.create_link_packet(PORT_YN, 1, PORT_YP, 1'b0, 3);
    b.script_link(PORT_YN, side);
    held[1] = b.create_injected_packet(dest, 1);
    b.script_inject(held[1]);
    b.up_mode[PORT_YP] = GEN_PERMUTATION;
    b.up_target[PORT_YP] = PORT_YN;
    b.up_mode[PORT_ZN] = GEN_PERMUTATION;
    b.up_target[PORT_ZN] = PORT_ZP;
    b.up_mode[PORT_ZP] = GEN_PERMUTATION;
    b.up_target[PORT_ZP] = PORT_LOCAL;
    for (int i = PORT_YP; i <= PORT_ZN; i++) b.up_rate[i] = 500;
    b.len_mode = LEN_MIXED;
    b.start_measure();
    wait_cycles(400);
    b.measuring = 1'b0;
    $display("with xp held: xp busy %0d, yn %0d, yp %0d, zp %0d, local %0d of %0d cycles", b.busy[PORT_XP],
             b.busy[PORT_YN], b.busy[PORT_YP], b.busy[PORT_ZP], b.busy[PORT_LOCAL], b.measured_cycles);
    if (b.busy[PORT_XP] != 0) b.fail($sformatf("xp sent %0d flits while a cut packet held it", b.busy[PORT_XP]));
    if (b.busy[PORT_YN] < 100 || b.busy[PORT_ZP] < 100 || b.busy[PORT_LOCAL] < 100)
      b.fail("other outputs stalled while a cut packet held xp");
    b.check_delivered(side, "vc 1 of an input whose vc 0 waits for a held output");
    b.expect_held(held[0], "phase change onto xp held by a cut packet");
    b.expect_held(held[1], "injection onto xp held by a cut packet");
    b.stop_traffic();
    wait_cycles(200);

    // core reset; the rest of the cut packet comes afterwards and is dropped
    b.dn_hold[PORT_XP][0] = 1'b1;
    b.dn_hold[PORT_XP][1] = 1'b1;
    assert_core_reset();
    wait_cycles(4);
    for (int n = 0; n < 4; n++) b.script_headless(PORT_XN, n < 3 ? int'(TYPE_BODY) : int'(TYPE_TAIL));
    b.up_cut_at[PORT_XN] = 0;
    release_core_reset();
    while (b.core_rise_edge < 5) @(posedge clk_core);
    b.start_measure();
    wait_cycles(60);
    b.measuring = 1'b0;
    for (int port = 0; port < 7; port++)
      if (b.busy[port] != 0) b.fail($sformatf("%s sent %0d flits after the core reset", port_name(port), b.busy[port]));
    reg_expect(ADDR_DROP + 16'(PORT_XN), 32'd4);
    check_drops();

    // full slot counts on xp: seven continuing packets per channel, six entering ones
    write_node(8'h6b);
    setup_dest(dest, b.candidates_to(PORT_XP));
    for (int n = 0; n < 8; n++)
      for (int v = 0; v < 2; v++) begin
        straight[v][n] = b.create_link_packet(PORT_XN, v, PORT_XP, 1'b0, n % 3);
        b.script_link(PORT_XN, straight[v][n]);
      end
    wait_cycles(300);
    for (int v = 0; v < 2; v++) begin
      sent = 0;
      for (int n = 0; n < 8; n++) sent += int'(b.packets[straight[v][n]].head_seen);
      if (sent != 7) b.fail($sformatf("%0d of 8 continuing packets sent on xp vc %0d after reset, expected 7", sent, v));
    end
    drain(1000);
    b.dn_hold[PORT_XP][0] = 1'b1;
    b.dn_hold[PORT_XP][1] = 1'b1;
    for (int n = 0; n < 8; n++) begin
      entering[0][n] = b.create_injected_packet(dest, n % 3);
      b.script_inject(entering[0][n]);
      entering[1][n] = b.create_link_packet(PORT_YN, 0, PORT_XP, 1'b1, n % 3);
      b.script_link(PORT_YN, entering[1][n]);
    end
    wait_cycles(300);
    for (int v = 0; v < 2; v++) begin
      sent = 0;
      for (int n = 0; n < 8; n++) sent += int'(b.packets[entering[v][n]].head_seen);
      if (sent != 6)
        b.fail($sformatf("%0d of 8 %s sent on xp vc %0d with no slot returned, expected 6", sent,
                         v == 0 ? string'("injections") : string'("phase changes"), v));
    end
    drain(1000);
    check_drops();
    check_seq_quiet(dest);
  endtask

  // cases in which other packets keep taking the output that one packet waits for

  // cycle 0 of a case is the first cycle that the generators started here can drive
  task automatic start_case();
    b.len_mode = LEN_SHORT;
    b.pace_origin = b.cycle + 2;
  endtask

  // a scripted packet whose head reaches the pins in the given cycle of the case, or the cycle after
  // when the link is inside another packet then
  task automatic script_at(input int i, input int id, input int at);
    while (b.cycle < b.pace_origin + at - 2) wait_cycles(1);
    b.script_link(i, id);
  endtask

  // 2-flit packets back to back from one input and channel to one output
  task automatic stream(input int in_port, input int out_port, input int vc, input bit change, input int waiting);
    b.up_mode[in_port] = GEN_PERMUTATION;
    b.up_target[in_port] = out_port;
    b.up_channel[in_port] = vc;
    b.up_change[in_port] = change;
    b.up_waiting_limit[in_port] = waiting;
    b.up_rate[in_port] = 1000;
  endtask

  // a neighbor that keeps its packets and returns one slot in cycles period, 2 * period and so on
  task automatic pace_output(input int out_port, input int period);
    b.dn_period[out_port] = period;
    b.dn_delay_min[out_port] = 0;
    b.dn_delay_max[out_port] = 0;
  endtask

  task automatic end_case();
    drain(3000);
    for (int i = 0; i < 6; i++) begin
      b.up_channel[i] = -1;
      b.up_change[i] = 1'b0;
      b.up_waiting_limit[i] = 0;
      b.dn_delay_min[i] = NEIGHBOR_SLOT_DELAY;
      b.dn_delay_max[i] = NEIGHBOR_SLOT_DELAY;
    end
    b.inject_waiting_limit = 0;
    b.clear_inject_dests();
  endtask

  task automatic wait_served(input int id, input string what, input int bound, inout int worst);
    longint arrived;
    int waited;
    wait_arrived(id);
    arrived = b.packets[id].in_cycle;
    while (!b.packets[id].head_seen && b.cycle < arrived + bound) wait_cycles(1);
    if (!b.packets[id].head_seen) begin
      b.fail($sformatf("%s: packet %0d, arrived in cycle %0d of the case, not sent within %0d cycles", what, id,
                       arrived - b.pace_origin, bound));
      worst = -1;
      return;
    end
    waited = int'(b.packets[id].out_cycle - arrived);
    $display("%s: packet %0d sent %0d cycles after it arrived in cycle %0d of the case", what, id, waited,
             arrived - b.pace_origin);
    if (worst >= 0 && waited > worst) worst = waited;
  endtask

  // A phase change into xn vc 1 arrives in cycle 300, while continuing packets from xp take every slot
  // that xn returns. With side_out set, the phase change comes from entering_in, whose vc 1 streams to
  // side_out meanwhile.
  task automatic same_input_case(input int entering_in, input int side_out, input int period, inout int worst);
    int id;
    stream(PORT_XP, PORT_XN, 1, 1'b0, 0);
    if (side_out >= 0) stream(entering_in, side_out, 1, 1'b0, 0);
    pace_output(PORT_XN, period);
    start_case();
    id = b.create_link_packet(entering_in, 0, PORT_XN, 1'b1, 0);
    script_at(entering_in, id, 300);
    wait_served(id, $sformatf("%s, one slot back every %0d cycles", entering_name(id), period),
                serve_bound(period, 2), worst);
    end_case();
  endtask

  task automatic run_starve_same_input();
    int periods [3];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 3 * (300 + serve_bound(12, 2) + 3000);
    periods = '{5, 7, 12};
    worst = 0;
    foreach (periods[k]) same_input_case(PORT_XP, -1, periods[k], worst);
    if (worst >= 0) $display("FIGURE same_input_wait_cycles %0d", worst);
  endtask

  task automatic run_starve_same_input_free();
    int periods [2];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 2 * (300 + serve_bound(12, 2) + 3000);
    periods = '{4, 12};
    worst = 0;
    foreach (periods[k]) same_input_case(PORT_YP, PORT_ZP, periods[k], worst);
    if (worst >= 0) $display("FIGURE same_input_free_wait_cycles %0d", worst);
  endtask

  // Nine packets from yn for yp vc 1 fill yp, whose neighbor then returns nothing, so two stay in
  // yn. Continuing packets from xn and phase changes from zn share xp vc 1, which gets one slot back
  // every 7 cycles, and a phase change into xp vc 1 arrives on yn vc 0 in cycle 200 + offset.
  task automatic blocked_channel_case(input int offset, inout int worst);
    int id;
    b.dn_hold[PORT_YP][1] = 1'b1;
    for (int n = 0; n < 9; n++) b.script_link(PORT_YN, b.create_link_packet(PORT_YN, 1, PORT_YP, 1'b0, 0));
    stream(PORT_XN, PORT_XP, 1, 1'b0, 0);
    stream(PORT_ZN, PORT_XP, 0, 1'b1, 2);
    pace_output(PORT_XP, 7);
    start_case();
    id = b.create_link_packet(PORT_YN, 0, PORT_XP, 1'b1, 0);
    script_at(PORT_YN, id, 200 + offset);
    wait_served(id, $sformatf("%s, its vc 1 blocked on yp", entering_name(id)), serve_bound(7, 2), worst);
    end_case();
  endtask

  task automatic run_starve_blocked_channel();
    int offsets [4];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 4 * (200 + serve_bound(7, 2) + 3000);
    offsets = '{0, 3, 7, 12};
    worst = 0;
    foreach (offsets[k]) blocked_channel_case(offsets[k], worst);
    if (worst >= 0) $display("FIGURE blocked_channel_wait_cycles %0d", worst);
  endtask

  // Every input sends packets that need two slots of yn vc 1, at most two waiting each, and every
  // input must send one in each window of the bound once the first 500 cycles have passed.
  task automatic rotation_case(input logic [7:0] dest, input int out_port, input bit all_change, input int period,
                               inout int worst);
    longint first;
    longint last;
    longint previous [7];
    int longest [7];
    int sent [7];
    int port;
    int bound;
    bound = serve_bound(period, 2);
    for (int i = PORT_XP; i <= PORT_XN; i++)
      if (all_change) stream(i, out_port, 0, 1'b1, 2);
      else stream(i, out_port, 1, 1'b0, 2);
    for (int i = PORT_YP; i <= PORT_ZN; i++) stream(i, out_port, 0, 1'b1, 2);
    b.add_inject_dest(dest);
    b.inject_mode = GEN_RANDOM;
    b.inject_rate = 1000;
    b.inject_waiting_limit = 2;
    pace_output(out_port, period);
    start_case();
    first = b.pace_origin + 500;
    last = first + 3 * bound / 2;
    while (b.cycle < last) wait_cycles(1);

    // gaps between the heads of each input, counting the ends of the window
    for (int i = 0; i < 7; i++) begin
      previous[i] = first - 1;
      longest[i] = 0;
      sent[i] = 0;
    end
    for (int id = b.flush_from; id < b.packet_count; id++)
      if (b.packets[id].head_seen && int'(b.packets[id].out_port) == out_port && b.packets[id].out_cycle >= first
          && b.packets[id].out_cycle < last) begin
        port = int'(b.packets[id].in_port);
        if (b.packets[id].out_cycle - previous[port] > longest[port])
          longest[port] = int'(b.packets[id].out_cycle - previous[port]);
        previous[port] = b.packets[id].out_cycle;
        sent[port]++;
      end
    $display("%s vc 1 one slot back every %0d cycles, heads in cycles 500 to %0d: xp %0d xn %0d yp %0d yn %0d zp %0d zn %0d local %0d",
             port_name(out_port), period, last - b.pace_origin, sent[0], sent[1], sent[2], sent[3], sent[4], sent[5], sent[6]);
    for (int i = 0; i < 7; i++) begin
      if (last - previous[i] > longest[i]) longest[i] = int'(last - previous[i]);
      if (longest[i] > bound) begin
        b.fail($sformatf("%s into %s vc 1, one slot back every %0d cycles: no packet sent for %0d cycles, %0d in cycles 500 to %0d of the case",
                         i == PORT_LOCAL ? "injection" : port_name(i), port_name(out_port), period, longest[i], sent[i], last - b.pace_origin));
        worst = -1;
      end else if (worst >= 0 && longest[i] > worst) begin
        worst = longest[i];
      end
    end
    end_case();
  endtask

  task automatic run_reserve_rotation();
    logic [7:0] dest;
    int periods [3];
    int worst;
    write_node(8'h6b);
    dest = target_for(b.node_model, PORT_YN, b.rand32());
    setup_dest(dest, {4{b.node_model}});
    b.watchdog_cycles = b.cycle + 3 * (500 + 3 * serve_bound(23, 2) / 2 + 3000);
    periods = '{16, 20, 23};
    worst = 0;
    foreach (periods[k]) rotation_case(dest, PORT_YN, 1'b0, periods[k], worst);
    if (worst >= 0) $display("FIGURE rotation_longest_gap_cycles %0d", worst);
  endtask

  // the same on every other link output, every input changing phase into it, each input's turn at every output
  task automatic run_reserve_every_output();
    logic [7:0] dest;
    int outputs [5];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 5 * (500 + 3 * serve_bound(20, 2) / 2 + 3000);
    outputs = '{PORT_XP, PORT_XN, PORT_YP, PORT_ZP, PORT_ZN};
    worst = 0;
    foreach (outputs[k]) begin
      dest = target_for(b.node_model, outputs[k], b.rand32());
      setup_dest(dest, {4{b.node_model}});
      rotation_case(dest, outputs[k], 1'b1, 20, worst);
    end
    if (worst >= 0) $display("FIGURE every_output_longest_gap_cycles %0d", worst);
  endtask

  // a 9-flit packet from yn for this node in cycle 400, behind 2-flit packets from zp, while noc_out
  // takes a flit in one cycle of every period
  task automatic eject_slow_case(input int period, inout int worst);
    int id;
    stream(PORT_ZP, PORT_LOCAL, 1, 1'b0, 0);
    b.noc_out_period = period;
    start_case();
    id = b.create_link_packet(PORT_YN, 1, PORT_LOCAL, 1'b0, 7);
    script_at(PORT_YN, id, 400);
    wait_served(id, $sformatf("9-flit packet from yn for noc_out, ready in one cycle of %0d", period),
                serve_bound(period, 9), worst);
    end_case();
  endtask

  task automatic run_eject_slow();
    int periods [3];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 3 * (400 + serve_bound(21, 9) + 3000);
    periods = '{10, 12, 21};
    worst = 0;
    foreach (periods[k]) eject_slow_case(periods[k], worst);
    if (worst >= 0) $display("FIGURE eject_slow_wait_cycles %0d", worst);
  endtask

  // a packet that needs two slots of out_port vc 1, a phase change on vc 0 or a turn on vc 1, arrives in
  // cycle 600 behind continuing packets from straight_in, while out_port returns one slot every period
  // cycles, and with side_out set the entering input's other channel sends to side_out meanwhile
  task automatic slow_return_case(input int out_port, input int straight_in, input int entering_in, input int entering_vc,
                                  input int side_out, input int period, inout int worst);
    int id;
    stream(straight_in, out_port, 1, 1'b0, 0);
    if (side_out >= 0) stream(entering_in, side_out, 1 - entering_vc, entering_vc == 1, 0);
    pace_output(out_port, period);
    start_case();
    id = b.create_link_packet(entering_in, entering_vc, out_port, entering_vc == 0, 0);
    script_at(entering_in, id, 600);
    wait_served(id, $sformatf("%s, one slot back every %0d cycles", entering_name(id), period),
                serve_bound(period, 2), worst);
    end_case();
  endtask

  task automatic run_starve_slow_return();
    int periods [3];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 5 * (600 + serve_bound(128, 2) + 3000);
    periods = '{70, 100, 128};
    worst = 0;
    foreach (periods[k]) slow_return_case(PORT_ZP, PORT_ZN, PORT_XN, 0, -1, periods[k], worst);

    // a phase change into xn, and a turn on yp vc 1 into zn while yp vc 0 sends elsewhere
    slow_return_case(PORT_XN, PORT_XP, PORT_YP, 0, -1, 70, worst);
    slow_return_case(PORT_ZN, PORT_ZP, PORT_YP, 1, PORT_XP, 70, worst);
    if (worst >= 0) $display("FIGURE slow_return_wait_cycles %0d", worst);
  endtask

  // Six phase changes from zn take all but one slot of xn vc 1, whose neighbor then returns nothing, and
  // a phase change from owner_in for xn vc 1 arrives in cycle 300 and reserves xn. Continuing packets
  // from xp on vc 0 must keep leaving on xn while the owner waits for its second slot. With side_stream
  // set, zn's vc 1 sends continuing packets to zp meanwhile, so zn offers both slot classes.
  localparam int OTHER_CHANNEL_GAP = 40;

  task automatic other_channel_case(input int owner_in, input bit side_stream, inout int worst);
    int id;
    int served;
    int gap;
    longint first;
    longint last;
    longint previous;
    start_case();
    b.dn_hold[PORT_XN][1] = 1'b1;
    for (int n = 0; n < SLOTS - 1; n++) b.script_link(PORT_ZN, b.create_link_packet(PORT_ZN, 0, PORT_XN, 1'b1, 0));
    stream(PORT_XP, PORT_XN, 0, 1'b0, 0);
    if (side_stream) stream(PORT_ZN, PORT_ZP, 1, 1'b0, 0);
    id = b.create_link_packet(owner_in, 0, PORT_XN, 1'b1, 0);
    script_at(owner_in, id, 300);
    wait_arrived(id);
    first = b.packets[id].in_cycle + RESERVED_FROM;
    last = first + 400;
    while (b.cycle < last) wait_cycles(1);
    if (b.packets[id].head_seen)
      b.fail($sformatf("%s sent with one slot free, so the case was not reached", entering_name(id)));

    // gaps between the continuing heads on xn vc 0 while the owner waits
    gap = 0;
    previous = first;
    for (int k = b.flush_from; k < b.packet_count; k++)
      if (b.packets[k].head_seen && int'(b.packets[k].in_port) == PORT_XP && int'(b.packets[k].out_port) == PORT_XN
          && b.packets[k].out_vc == 1'b0 && b.packets[k].out_cycle >= first && b.packets[k].out_cycle < last) begin
        if (b.packets[k].out_cycle - previous > gap) gap = int'(b.packets[k].out_cycle - previous);
        previous = b.packets[k].out_cycle;
      end
    if (last - previous > gap) gap = int'(last - previous);
    $display("xn vc 0 continuing heads while %s waits for its second slot: longest gap %0d cycles", entering_name(id), gap);
    if (gap > OTHER_CHANNEL_GAP)
      b.fail($sformatf("no continuing packet on xn vc 0 for %0d cycles while a reservation of xn vc 1 waited for slots", gap));
    if (gap > worst) worst = gap;

    b.dn_hold[PORT_XN][1] = 1'b0;
    served = 0;
    wait_served(id, {entering_name(id), " once xn vc 1 returns its slots"}, serve_bound(8, 2), served);
    b.up_channel[PORT_XP] = -1;
    b.up_channel[PORT_ZN] = -1;
    end_case();
  endtask

  task automatic run_reserve_other_channel();
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 2 * (300 + 400 + serve_bound(8, 2) + 3000);
    worst = 0;
    other_channel_case(PORT_YP, 1'b0, worst);
    other_channel_case(PORT_ZN, 1'b1, worst);
    $display("FIGURE other_channel_gap_cycles %0d", worst);
  endtask

  // an injected packet for out_port vc 0 in cycle 600, behind continuing packets from the opposite
  // input, while out_port returns one slot every period cycles
  task automatic inject_slow_case(input int out_port, input int period, inout int worst);
    int id;
    logic [7:0] dest;
    dest = target_for(b.node_model, out_port, b.rand32());
    setup_dest(dest, {4{dest}});
    stream(out_port ^ 1, out_port, 0, 1'b0, 0);
    pace_output(out_port, period);
    start_case();
    id = b.create_injected_packet(dest, 0);
    while (b.cycle < b.pace_origin + 600) wait_cycles(1);
    b.script_inject(id);
    wait_served(id, $sformatf("injection into %s vc 0, one slot back every %0d cycles", port_name(out_port), period),
                serve_bound(period, 2), worst);
    end_case();
  endtask

  task automatic run_inject_slow_return();
    int outputs [6];
    int worst;
    write_node(8'h6b);
    b.watchdog_cycles = b.cycle + 6 * (600 + serve_bound(100, 2) + 3000);
    outputs = '{PORT_XP, PORT_XN, PORT_YP, PORT_YN, PORT_ZP, PORT_ZN};
    worst = 0;
    foreach (outputs[k]) inject_slow_case(outputs[k], 100, worst);
    if (worst >= 0) $display("FIGURE inject_slow_wait_cycles %0d", worst);
  endtask

  // resets asserted across a whole clock period: the register domain's during a write, the core's in traffic
  task automatic run_reset_edges();
    logic [7:0] spare;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit ack_before;
    bit ack_after;
    int phase;
    int performed;
    int acknowledged;
    b.watchdog_cycles = b.cycle + 30000;
    write_node(8'h6b);
    setup_random_dests(4);
    spare = b.node_model + 8'h23;
    for (int k = 0; k < b.inject_dest_count(); k++)
      if (b.inject_dest(k) == spare) spare = spare + 8'h01;
    old_value = b.rand32();
    write_cand(spare, old_value);
    start_random_traffic(300);
    b.noc_out_ready_rate = 800;
    performed = 0;
    acknowledged = 0;

    // The write is held up to the reset, so an acknowledge that has risen stays high until F2. Every
    // byte of the new value differs from the old, so a partial write shows.
    for (int k = 0; k < 40; k++) begin
      phase = (3 * k) % 8;
      new_value = old_value ^ (b.rand32() | 32'h01010101);
      @(posedge clk_reg);
      #1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_CAND + 16'(spare);
      reg_wdata = new_value;
      repeat (phase + 1) @(posedge clk_reg);
      #((k + 0.5) * 10.0 / 40.0);
      ack_before = reg_ack;
      rst_reg_n = 1'b0;
      @(posedge clk_reg);
      #0.5;
      ack_after = reg_ack;
      reg_req = 1'b0;
      if (ack_before && !ack_after) b.fail($sformatf("register reset %0d: reg_ack fell at F1", k));
      @(posedge clk_reg);
      #0.5;
      if (reg_ack !== 1'b0) b.fail($sformatf("register reset %0d: reg_ack high after F2", k));

      // the read waits for the release and is sampled at R4
      b.reg_request(1'b0, ADDR_CAND + 16'(spare), '0, 1'b1);
      @(posedge clk_reg);
      #((((17 * k) % 40) + 0.5) * 10.0 / 40.0);
      rst_reg_n = 1'b1;
      while (b.reg_busy) @(posedge clk_reg);
      if (!b.reg_done) b.fail($sformatf("register reset %0d: read after the release not completed", k));
      if ((ack_before || ack_after) && b.reg_result !== new_value)
        b.fail($sformatf("register reset %0d: CAND[%h] read %h after an acknowledged write of %h", k, spare,
                         b.reg_result, new_value));
      if (b.reg_result !== old_value && b.reg_result !== new_value)
        b.fail($sformatf("register reset %0d: CAND[%h] read %h, old %h new %h", k, spare, b.reg_result, old_value,
                         new_value));
      acknowledged += int'(ack_before || ack_after);
      performed += int'(b.reg_result === new_value);
      old_value = b.reg_result;
      if (k % 8 == 7) reg_expect(ADDR_NODE, {24'h0, b.node_model});
    end
    $display("register resets: 40, writes acknowledged %0d, performed %0d", acknowledged, performed);
    drain(3000);
    check_drops();
    for (int k = 0; k < b.inject_dest_count(); k++) check_seq_quiet(b.inject_dest(k));

    // core resets in traffic, asserted and released at spread points of the clk_core cycle
    for (int k = 0; k < 40; k++) begin
      start_random_traffic(300);
      wait_cycles(b.urange(30, 90));
      @(posedge clk_core);
      #((k + 0.5) * period_ns / 40.0);
      rst_core_n = 1'b0;
      wait_cycles(3 + k % 4);
      b.stop_traffic();
      @(posedge clk_core);
      #((((23 * k) % 40) + 0.5) * period_ns / 40.0);
      rst_core_n = 1'b1;
      while (b.core_rise_edge < 6) @(posedge clk_core);
    end
    reg_expect(ADDR_NODE, 32'h0);
    start_random_traffic(300);
    wait_cycles(300);
    drain(3000);
    check_drops();
    for (int k = 0; k < b.inject_dest_count(); k++) check_seq_quiet(b.inject_dest(k));
  endtask

  initial begin
    b = new();
`ifdef ABACUS_RTL_PROBES
    power_up_injection_ram();
`endif
    void'($value$plusargs("test=%s", b.test_name));
    void'($value$plusargs("seed=%d", b.seed));
    b.trace = $test$plusargs("trace");
    b.noc_in_gaps = $test$plusargs("noc_in_gaps");
    $display("run %s seed %0d, core clock %.3f ns, slot return delay %0d cycles", b.test_name, b.seed, period_ns,
             NEIGHBOR_SLOT_DELAY);
    bring_up();
    case (b.test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "slots": run_slots();
      "registers": begin
        run_registers();
        run_seq_start();
      end
      "core_reset": begin
        run_core_reset();
        run_cut_upstream();
      end
      "reg_reset": begin
        run_reg_reset();
        run_reset_edges();
      end
      "eject": run_eject();
      "saturation": run_saturation();
      "starve": begin
        run_starve();
        run_eject_starve();
      end
      "seq_start": run_seq_start();
      "cut_upstream": run_cut_upstream();
      "reset_edges": run_reset_edges();
      "eject_starve": run_eject_starve();
      "starve_same_input": run_starve_same_input();
      "starve_same_input_free": run_starve_same_input_free();
      "starve_blocked_channel": run_starve_blocked_channel();
      "reserve_rotation": run_reserve_rotation();
      "eject_slow": run_eject_slow();
      "starve_slow_return": run_starve_slow_return();
      "reserve_every_output": run_reserve_every_output();
      "reserve_other_channel": run_reserve_other_channel();
      "inject_slow_return": run_inject_slow_return();
      default: b.fail($sformatf("unknown test %s", b.test_name));
    endcase
    b.finish_run();
  end

endmodule
