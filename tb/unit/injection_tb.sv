`timescale 1ns / 1ps

module injection_tb;

  parameter int DEPTH = 8;

  localparam logic [7:0] NODE = 8'h6b;

  typedef struct {
    logic [127:0] flit;
    bit           head;
    bit           tail;
    int           accepted;
  } flit_t;

  typedef struct {
    logic [31:0] cand;
    int          done;
  } cand_write_t;

  typedef struct {
    logic [15:0] value;
    int          done;
    bit          used;
  } seq_write_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] noc_in_data = '0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic         req_valid;
  logic [6:0]   req_port;
  logic         req_vc;
  logic         req_two;
  logic [3:0]   req_len;
  logic         last;
  logic         grant = 1'b0;
  logic [127:0] xb_flit;
  logic         xb_valid;
  logic [1:0]   xb_type;
  logic         xb_vc;
  logic         fw_req = 1'b0;
  logic         fw_write = 1'b0;
  logic         fw_seq = 1'b0;
  logic [7:0]   fw_dest = '0;
  logic [31:0]  fw_wdata = '0;
  logic         fw_done;
  logic [31:0]  fw_rdata;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // stimulus knobs
  int source_pct = 100;
  int grant_pct = 100;

  // source and scoreboard
  flit_t send_queue [$];
  flit_t expect_queue [$];
  int    packets_out = 0;
  int    flits_out = 0;
  int    busy_cycles = 0;
  int    port_cycles = 0;
  int    window_cycles = 0;
  bit    window_on = 1'b0;

  // allocator model
  logic        owning = 1'b0;
  logic [6:0]  granted_port;
  logic        granted_vc;
  logic        granted_two;
  logic [3:0]  granted_len;

  // firmware reference
  cand_write_t cand_history [256][$];
  int          cand_floor [256];
  seq_write_t  seq_writes [256][$];
  logic [15:0] seq_next [256];
  bit          seq_known [256];
  bit          seq_seen [256][logic [15:0]];
  logic [15:0] seq_reads [$];
  int          fw_max_latency = 0;
  int          forward_inject = 0;
  int          forward_access = 0;
  int          pick_seen [4];

  injection #(
    .INJ_FIFO_DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .node         (NODE),
    .noc_in_data  (noc_in_data),
    .noc_in_valid (noc_in_valid),
    .noc_in_ready (noc_in_ready),
    .req_valid    (req_valid),
    .req_port     (req_port),
    .req_vc       (req_vc),
    .req_two      (req_two),
    .req_len      (req_len),
    .last         (last),
    .grant        (grant),
    .xb_flit      (xb_flit),
    .xb_valid     (xb_valid),
    .xb_type      (xb_type),
    .xb_vc        (xb_vc),
    .fw_req       (fw_req),
    .fw_write     (fw_write),
    .fw_seq       (fw_seq),
    .fw_dest      (fw_dest),
    .fw_wdata     (fw_wdata),
    .fw_done      (fw_done),
    .fw_rdata     (fw_rdata)
  );

  bit running = 1'b1;

  initial begin
    while (running) #1 clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // tasks drive and sample just after an edge, clear of the design's own updates
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // routing rule, written from the interface document
  function automatic void route(input logic [7:0] dest, input logic [7:0] inter, output int port, output bit vc);
    logic [7:0] target;
    int d;
    vc = 1'b0;
    target = inter;
    if (inter == NODE) begin
      vc = 1'b1;
      target = dest;
    end
    if (target[2:0] != NODE[2:0]) begin
      d = (int'(target[2:0]) - int'(NODE[2:0]) + 8) % 8;
      port = (d <= 4) ? 0 : 1;
    end else if (target[5:3] != NODE[5:3]) begin
      d = (int'(target[5:3]) - int'(NODE[5:3]) + 8) % 8;
      port = (d <= 4) ? 2 : 3;
    end else if (target[7:6] != NODE[7:6]) begin
      d = (int'(target[7:6]) - int'(NODE[7:6]) + 4) % 4;
      port = (d <= 2) ? 4 : 5;
    end else begin
      port = 6;
    end
  endfunction

  function automatic logic [127:0] random_flit();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic queue_packet(input logic [7:0] dest, input int len_code);
    flit_t f;
    f.flit = random_flit();
    f.flit[7:0] = dest;
    f.flit[42:40] = 3'(len_code);
    f.head = 1'b1;
    f.tail = 1'b0;
    f.accepted = 0;
    send_queue.push_back(f);
    for (int i = 1; i < len_code + 2; i++) begin
      f.flit = random_flit();
      f.head = 1'b0;
      f.tail = (i == len_code + 1);
      send_queue.push_back(f);
    end
  endtask

  // local port source, holds its flit while ready is low
  always @(posedge clk) begin
    if (!rst_n) begin
      noc_in_valid <= 1'b0;
    end else begin
      if (noc_in_valid && noc_in_ready) begin
        flit_t f;
        f = send_queue.pop_front();
        f.accepted = cycle;
        expect_queue.push_back(f);
      end
      if (noc_in_valid && !noc_in_ready) begin
        noc_in_valid <= 1'b1;
      end else if (send_queue.size() > 0 && $urandom_range(99) < source_pct) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= send_queue[0].flit;
      end else begin
        noc_in_valid <= 1'b0;
        noc_in_data <= random_flit();
      end
    end
  end

  // allocator: a request counts when no grant is held or the tail crosses now
  always @(posedge clk) begin
    bit held;
    bit considered;
    bit give;
    held = grant || owning;
    considered = req_valid && (!held || last);
    give = rst_n && considered && ($urandom_range(99) < grant_pct);
    owning <= rst_n && held && !last;
    if (give) begin
      granted_port <= req_port;
      granted_vc <= req_vc;
      granted_two <= req_two;
      granted_len <= req_len;
    end
    grant <= give;
  end

  // crossbar side
  always @(posedge clk) begin
    if (window_on) begin
      window_cycles++;
      if (xb_valid) busy_cycles++;
      if (dut.u_lookup.ram_ce) port_cycles++;
    end
    if (rst_n) begin
      if (grant) begin
        check(xb_valid && xb_type == 2'b01, "head on xb in the grant cycle");
      end
      if (last) begin
        check(xb_valid && xb_type == 2'b10, "last only with a tail");
      end
      if (xb_valid) begin
        check(grant || owning, "flit without a grant");
        if (expect_queue.size() == 0) begin
          check(1'b0, "flit that was never sent");
        end else begin
          flit_t e;
          e = expect_queue.pop_front();
          flits_out++;
          if (e.head) begin
            check_head(e);
          end else begin
            check(xb_flit == e.flit, "body or tail flit changed");
            check(xb_type == (e.tail ? 2'b10 : 2'b00), "flit type");
            check(xb_vc == granted_vc, "vc of body flits");
            check(last == e.tail, "last marks the tail");
          end
          if (e.tail) packets_out++;
        end
      end
    end
  end

  task automatic check_head(input flit_t e);
    logic [7:0]  dest;
    logic [7:0]  inter;
    logic [15:0] seq;
    int          port;
    bit          vc;
    int          found;
    int          floor;
    dest = e.flit[7:0];
    inter = xb_flit[15:8];
    seq = xb_flit[39:24];
    check(xb_type == 2'b01, "head type");
    check(xb_flit[127:40] == e.flit[127:40] && xb_flit[7:0] == dest, "head fields kept");
    check(xb_flit[23:16] == NODE, "src stamped");
    check(!last, "last on a head");

    // request
    route(dest, inter, port, vc);
    check(granted_port == 7'(1 << port), $sformatf("request port %b for dest %h inter %h", granted_port, dest, inter));
    check(granted_vc == vc, "request vc");
    check(xb_vc == vc, "head vc");
    check(granted_two == (port != 6), "request needs two slots");
    check(granted_len == 4'(e.flit[42:40]) + 4'd2, "request length");

    // candidates: the newest set written before acceptance, or a later one, never older than the last seen
    floor = cand_floor[dest];
    for (int i = 0; i < cand_history[dest].size(); i++) begin
      if (cand_history[dest][i].done != 0 && cand_history[dest][i].done <= e.accepted && i > floor) floor = i;
    end
    found = -1;
    for (int i = floor; i < cand_history[dest].size(); i++) begin
      for (int c = 0; c < 4; c++) begin
        if (found < 0 && cand_history[dest][i].cand[8*c +: 8] == inter) begin
          found = i;
          pick_seen[c]++;
        end
      end
    end
    check(found >= 0, $sformatf("inter %h not in the candidates of %h allowed at acceptance", inter, dest));
    if (found >= 0) cand_floor[dest] = found;

    // sequence number: consecutive, or the value of a write that precedes the look-up
    check_seq(dest, seq, e.accepted);
  endtask

  task automatic check_seq(input logic [7:0] dest, input logic [15:0] seq, input int accepted);
    int must;
    int match;
    must = -1;
    match = -1;
    for (int i = 0; i < seq_writes[dest].size(); i++) begin
      if (!seq_writes[dest][i].used && seq_writes[dest][i].done != 0 && seq_writes[dest][i].done <= accepted) must = i;
    end
    for (int i = (must < 0) ? 0 : must; i < seq_writes[dest].size(); i++) begin
      if (!seq_writes[dest][i].used && match < 0 && seq_writes[dest][i].value == seq) match = i;
    end
    if (must >= 0) begin
      check(match >= 0, $sformatf("seq %h of %h ignores a completed write of %h", seq, dest, seq_writes[dest][must].value));
    end else if (match < 0) begin
      check(!seq_known[dest] || seq == seq_next[dest], $sformatf("seq %h of %h, expected %h", seq, dest, seq_next[dest]));
    end else begin
      check(1'b1, "seq from a write");
    end
    if (match >= 0) begin
      for (int i = 0; i <= match; i++) begin
        seq_writes[dest][i].used = 1'b1;
        seq_seen[dest][seq_writes[dest][i].value] = 1'b1;
      end
      // the number that the write replaced was current until then, and a read may return it
      if (seq_known[dest]) seq_seen[dest][seq_next[dest]] = 1'b1;
    end
    seq_next[dest] = seq + 16'd1;
    seq_known[dest] = 1'b1;
    seq_seen[dest][seq] = 1'b1;
  endtask

  // firmware access, returns after fw_done
  task automatic firmware(input bit write, input bit seq, input logic [7:0] dest, input logic [31:0] wdata, output logic [31:0] rdata, output int issued, output int done);
    tick();
    fw_req <= 1'b1;
    fw_write <= write;
    fw_seq <= seq;
    fw_dest <= dest;
    fw_wdata <= write ? wdata : $urandom();
    issued = cycle;
    tick();
    fw_req <= 1'b0;
    fw_write <= $urandom();
    fw_seq <= $urandom();
    fw_dest <= $urandom();
    fw_wdata <= $urandom();
    while (!fw_done) tick();
    rdata = fw_rdata;
    done = cycle;
    if (done - issued > fw_max_latency) fw_max_latency = done - issued;
  endtask

  task automatic write_cand(input logic [7:0] dest, input logic [31:0] cand);
    logic [31:0] rdata;
    cand_write_t w;
    int issued;
    int done;
    w.cand = cand;
    w.done = 0;
    cand_history[dest].push_back(w);
    firmware(1'b1, 1'b0, dest, cand, rdata, issued, done);
    cand_history[dest][cand_history[dest].size() - 1].done = done;
  endtask

  task automatic write_seq(input logic [7:0] dest, input logic [15:0] value);
    logic [31:0] rdata;
    seq_write_t w;
    int issued;
    int done;
    w.value = value;
    w.done = 0;
    w.used = 1'b0;
    seq_writes[dest].push_back(w);
    firmware(1'b1, 1'b1, dest, {$urandom_range(65535), value}, rdata, issued, done);
    seq_writes[dest][seq_writes[dest].size() - 1].done = done;
  endtask

  task automatic read_word(input bit seq, input logic [7:0] dest, output logic [31:0] rdata);
    int issued;
    int done;
    firmware(1'b0, seq, dest, 32'd0, rdata, issued, done);
  endtask

  // idle SRAM state: set every word the tests use and forget the scoreboard's history
  task automatic set_word(input logic [7:0] dest, input logic [31:0] cand, input logic [15:0] seq);
    cand_history[dest].delete();
    seq_writes[dest].delete();
    cand_floor[dest] = 0;
    write_cand(dest, cand);
    write_seq(dest, seq);
    seq_writes[dest][0].used = 1'b1;
    seq_next[dest] = seq;
    seq_known[dest] = 1'b1;
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((send_queue.size() > 0 || expect_queue.size() > 0 || noc_in_valid) && cycle - start < limit) tick();
    check(send_queue.size() == 0 && expect_queue.size() == 0, "all packets left");
    repeat (4) tick();
  endtask

  function automatic logic [7:0] cand_byte(input int generation, input int c);
    return 8'((generation * 4 + c) % 256);
  endfunction

  function automatic logic [31:0] cand_set(input int generation);
    return {cand_byte(generation, 3), cand_byte(generation, 2), cand_byte(generation, 1), cand_byte(generation, 0)};
  endfunction

  // white-box monitors: overflows, the head under look-up, forwarding hits
  logic [10:0] lookup_expect [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_expect.delete();
    end else begin
      if (noc_in_valid && noc_in_ready && dut.u_fifo.in_left == 0) begin
        lookup_expect.push_back({noc_in_data[42:40], noc_in_data[7:0]});
      end
      if (dut.u_fifo.head_take) begin
        if (lookup_expect.size() == 0) begin
          check(1'b0, "look-up without a head");
        end else begin
          check({dut.u_fifo.head_len, dut.u_fifo.head_dest} == lookup_expect.pop_front(), "look-up reads the next head");
        end
      end
      if (noc_in_valid && noc_in_ready && !dut.fifo_take) begin
        check(dut.u_fifo.count < DEPTH, "FIFO overflow");
      end
      if (dut.stamp_valid && !grant) begin
        check(!(&dut.queue_valid), "request queue overflow");
      end
      if (dut.u_lookup.pend_push && &dut.u_lookup.pend_valid && !dut.u_lookup.issue_write) begin
        check(1'b0, "pending write lost");
      end
      if (dut.u_lookup.read_valid && |dut.u_lookup.pend_hit) begin
        if (dut.u_lookup.read_access) forward_access++;
        else forward_inject++;
      end
    end
  end

  // tests

  task automatic test_stamp_and_lengths();
    int accepted;
    int requested;
    int latency;
    $display("stamping, lengths and latency");
    set_word(8'h12, {8'h6b, 8'h6b, 8'h6b, 8'h6b}, 16'hfffe);
    set_word(8'h6b, {8'h6b, 8'h6b, 8'h6b, 8'h6b}, 16'h0100);
    set_word(8'h30, {8'h6b, 8'h6b, 8'h6b, 8'h6b}, 16'h0200);
    set_word(8'h44, {8'h01, 8'h9f, 8'h2b, 8'h6a}, 16'h0300);
    set_word(8'hc5, {8'hc5, 8'h13, 8'h6b, 8'hec}, 16'h0400);

    // one packet alone: transfer to request
    source_pct = 100;
    grant_pct = 100;
    queue_packet(8'h44, 0);
    do tick(); while (!(noc_in_valid && noc_in_ready));
    accepted = cycle;
    do tick(); while (!req_valid);
    requested = cycle;
    latency = requested - accepted;
    $display("  transfer to request: %0d cycles", latency);
    check(latency <= 4, "request within 4 cycles of the transfer");
    drain(100);

    // every length code, with wrap of the sequence number and ejection
    for (int len = 0; len < 8; len++) begin
      queue_packet(8'h12, len);
      queue_packet(8'h6b, len);
      queue_packet(8'h30, 7 - len);
      queue_packet(8'h44, len);
      queue_packet(8'hc5, len);
    end
    drain(2000);
  endtask

  task automatic measure(input int len_code, input int count, output real share);
    int dests [4];
    dests = '{8'h12, 8'h30, 8'h44, 8'hc5};
    source_pct = 100;
    grant_pct = 100;
    for (int i = 0; i < count; i++) queue_packet(8'(dests[$urandom_range(3)]), len_code);
    repeat (40) tick();
    busy_cycles = 0;
    port_cycles = 0;
    window_cycles = 0;
    window_on = 1'b1;
    repeat (count * (len_code + 2) / 2) tick();
    window_on = 1'b0;
    share = 100.0 * real'(busy_cycles) / real'(window_cycles);
    drain(20000);
  endtask

  task automatic test_throughput();
    real share;
    $display("throughput, always granted, source at full rate");
    for (int len = 0; len < 8; len++) begin
      measure(len, 200, share);
      $display("  %0d-flit packets: xb busy %0.1f%%, SRAM port busy %0.1f%%", len + 2, share, 100.0 * real'(port_cycles) / real'(window_cycles));
      // a FIFO of 6 or more covers the look-up, smaller ones are measured only
      if (DEPTH >= 6) check(share >= 99.5, $sformatf("full rate for %0d-flit packets", len + 2));
    end
    // same destination back to back
    source_pct = 100;
    for (int i = 0; i < 100; i++) queue_packet(8'h44, 0);
    drain(2000);
  endtask

  task automatic test_backpressure();
    int low_ready;
    $display("back-pressure and random traffic");
    low_ready = 0;
    for (int round = 0; round < 4; round++) begin
      source_pct = (round == 0) ? 100 : 30 + 20 * round;
      grant_pct = (round == 0) ? 5 : 10 + 25 * round;
      for (int i = 0; i < 150; i++) begin
        logic [7:0] dests [5];
        dests = '{8'h12, 8'h6b, 8'h30, 8'h44, 8'hc5};
        queue_packet(dests[$urandom_range(4)], $urandom_range(7));
      end
      while (send_queue.size() > 0 || expect_queue.size() > 0) begin
        tick();
        if (!noc_in_ready && rst_n) low_ready++;
      end
      drain(100);
    end
    check(low_ready > 100, "ready fell under back-pressure");
    grant_pct = 100;
    source_pct = 100;
  endtask

  // full-rate 2-flit packets to one destination while firmware writes it
  task automatic test_firmware_race(input int len_code, input int rounds);
    logic [31:0] rdata;
    int generation;
    logic [15:0] jump;
    $display("firmware writes during full-rate injection, %0d-flit packets", len_code + 2);
    generation = 10;
    set_word(8'h44, cand_set(generation), 16'h1000);
    set_word(8'h45, cand_set(generation + 30), 16'h7000);
    source_pct = 100;
    grant_pct = 100;
    for (int i = 0; i < rounds * 30; i++) queue_packet((i % 7 == 3) ? 8'h45 : 8'h44, len_code);
    jump = 16'h2000;
    repeat (20) tick();
    busy_cycles = 0;
    window_cycles = 0;
    window_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      repeat ($urandom_range(8)) tick();
      case ($urandom_range(3))
        0: begin
          generation++;
          write_cand(8'h44, cand_set(generation));
        end
        1: begin
          write_seq(8'h44, jump);
          jump = jump + 16'h1000;
        end
        2: begin
          read_word(1'b0, 8'h44, rdata);
          check(rdata == cand_history[8'h44][cand_history[8'h44].size() - 1].cand, "candidate read back during injection");
        end
        default: begin
          read_word(1'b1, 8'h44, rdata);
          seq_reads.push_back(rdata[15:0]);
          check(rdata[31:16] == 16'd0, "upper SEQ bits read 0");
        end
      endcase
    end
    window_on = 1'b0;
    $display("  xb busy %0.1f%% with a firmware access every %0.1f cycles", 100.0 * real'(busy_cycles) / real'(window_cycles), real'(window_cycles) / real'(rounds));
    drain(20000);
    read_word(1'b0, 8'h44, rdata);
    check(rdata == cand_history[8'h44][cand_history[8'h44].size() - 1].cand, "candidates after the race");
    read_word(1'b1, 8'h44, rdata);
    check(rdata == {16'd0, seq_next[8'h44]}, $sformatf("sequence after the race: %h, expected %h", rdata, seq_next[8'h44]));
    // a number read during the race was current at some point of the look-up order
    while (seq_reads.size() > 0) begin
      logic [15:0] value;
      value = seq_reads.pop_front();
      check(seq_seen[8'h44].exists(value) || value == seq_next[8'h44], $sformatf("SEQ read %h during the race was never used", value));
    end
    read_word(1'b1, 8'h45, rdata);
    check(rdata == {16'd0, seq_next[8'h45]}, "sequence of the other destination");
  endtask

  task automatic test_reset();
    $display("reset in mid-traffic");
    source_pct = 100;
    grant_pct = 50;
    for (int i = 0; i < 20; i++) queue_packet(8'h30, $urandom_range(7));
    repeat (30) tick();
    rst_n <= 1'b0;
    tick();
    tick();
    check(!noc_in_ready && !req_valid && !xb_valid && !last && !fw_done, "outputs idle in reset");
    send_queue.delete();
    expect_queue.delete();
    // the word of 0x12 was not in use, so its number is still known
    queue_packet(8'h12, 2);
    repeat (3) tick();
    rst_n <= 1'b1;
    check(!noc_in_ready, "ready low in the cycle that ends at the first edge out of reset");
    tick();
    check(noc_in_ready && noc_in_valid, "ready high in the next cycle, and a flit offered");
    grant_pct = 100;
    drain(200);
    // sequence numbers of discarded packets are gone, so the word is set again
    set_word(8'h30, {8'h6b, 8'h6b, 8'h6b, 8'h6b}, 16'h0200);
    queue_packet(8'h30, 1);
    drain(200);
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      cand_floor[i] = 0;
      seq_known[i] = 1'b0;
      seq_next[i] = '0;
    end
    for (int c = 0; c < 4; c++) pick_seen[c] = 0;
    repeat (4) tick();
    rst_n <= 1'b1;
    tick();

    test_stamp_and_lengths();
    test_throughput();
    test_backpressure();
    test_firmware_race(0, 120);
    test_firmware_race(1, 60);
    test_firmware_race(7, 30);
    test_reset();

    $display("firmware access latency, worst: %0d cycles from fw_req to fw_done", fw_max_latency);
    check(fw_max_latency == 3, "firmware access has priority");
    $display("forwarded reads: %0d look-ups, %0d firmware", forward_inject, forward_access);
    check(forward_inject > 0 && forward_access > 0, "forwarding exercised");
    $display("candidates picked: %0d %0d %0d %0d", pick_seen[0], pick_seen[1], pick_seen[2], pick_seen[3]);
    check(pick_seen[0] > 0 && pick_seen[1] > 0 && pick_seen[2] > 0 && pick_seen[3] > 0, "every candidate used");
    $display("%0d packets, %0d flits out", packets_out, flits_out);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "injection unit test failed");
    running = 1'b0;
  end

  initial begin
    while (running && cycle < 1000000) tick();
    if (running) begin
      $display("watchdog at cycle %0d", cycle);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "injection unit test hung");
    end
  end

endmodule
