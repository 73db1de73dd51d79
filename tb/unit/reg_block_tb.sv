`timescale 1ns / 1ps

module reg_block_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        reg_pin_n = 1'b0;
  logic        core_sync_n;
  logic        reg_sync_n;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  node;
  logic [5:0]  drop = '0;
  logic        fw_req;
  logic        fw_write;
  logic        fw_seq;
  logic [7:0]  fw_dest;
  logic [31:0] fw_wdata;
  logic        fw_done = 1'b0;
  logic [31:0] fw_rdata = '0;

  int passed = 0;
  int failed = 0;
  bit running = 1'b1;
  int reg_cycle = 0;

  // injection SRAM stand-in
  logic [31:0] cand_mem [256];
  logic [15:0] seq_mem [256];
  int          fw_delay_max = 4;
  int          fw_delay_fixed = 0;
  int          fw_wait = -1;
  int          fw_count = 0;
  logic        fw_held_write;
  logic        fw_held_seq;
  logic [7:0]  fw_held_dest;
  logic [31:0] fw_held_wdata;

  // drop pulses in the core domain
  int          drop_left [6];
  bit          drop_with_clear = 1'b0;
  int          clear_pulse = -1;

  // access times in clk_reg cycles
  int          ack_min = 1000;
  int          ack_max = 0;
  int          cycle_max = 0;
  int          sram_ack_max = 0;
  int          slow_waits = 0;

  reg_block dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .node       (node),
    .drop       (drop),
    .fw_req     (fw_req),
    .fw_write   (fw_write),
    .fw_seq     (fw_seq),
    .fw_dest    (fw_dest),
    .fw_wdata   (fw_wdata),
    .fw_done    (fw_done),
    .fw_rdata   (fw_rdata)
  );

  // clocks, asynchronous
  initial begin
    #0.3;
    while (running) #0.588 clk_core = ~clk_core;
  end

  initial begin
    while (running) #5 clk_reg = ~clk_reg;
  end

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // reset synchronizer and distribution register of each domain, as in the top
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (core_pin_n),
    .rst_n     (core_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (reg_pin_n),
    .rst_n     (reg_sync_n)
  );

  always @(posedge clk_core) rst_core_n <= core_sync_n;
  always @(posedge clk_reg) rst_reg_n <= reg_sync_n;

  // tasks drive and sample just after an edge, clear of the design's own updates
  task automatic tick_reg();
    @(posedge clk_reg);
    #0.1;
  endtask

  task automatic tick_core();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // injection side: one access at a time, answered after a few cycles
  always @(posedge clk_core) begin
    fw_done <= 1'b0;
    if (!rst_core_n) begin
      fw_wait <= -1;
    end else begin
      if (fw_req) begin
        check(fw_wait < 0, "one firmware access at a time");
        fw_count <= fw_count + 1;
        fw_held_write <= fw_write;
        fw_held_seq <= fw_seq;
        fw_held_dest <= fw_dest;
        fw_held_wdata <= fw_wdata;
        fw_wait <= (fw_delay_fixed > 0) ? fw_delay_fixed : $urandom_range(fw_delay_max - 1);
      end else if (fw_wait > 0) begin
        check(fw_write == fw_held_write && fw_seq == fw_held_seq && fw_dest == fw_held_dest && fw_wdata == fw_held_wdata, "access held while the SRAM works");
        fw_wait <= fw_wait - 1;
      end else if (fw_wait == 0) begin
        fw_done <= 1'b1;
        fw_wait <= -1;
        if (fw_held_seq) begin
          fw_rdata <= {16'd0, seq_mem[fw_held_dest]};
          if (fw_held_write) seq_mem[fw_held_dest] <= fw_held_wdata[15:0];
        end else begin
          fw_rdata <= cand_mem[fw_held_dest];
          if (fw_held_write) cand_mem[fw_held_dest] <= fw_held_wdata;
        end
      end
    end
  end

  // drop pulses, and one pulse placed in the cycle of a clear
  always @(posedge clk_core) begin
    logic [5:0] pulse;
    pulse = '0;
    for (int k = 0; k < 6; k++) begin
      if (drop_left[k] > 0 && $urandom_range(1) == 1) begin
        pulse[k] = 1'b1;
        drop_left[k]--;
      end
    end
    if (drop_with_clear && dut.u_core.state == 0 && dut.u_core.request_sync) begin
      pulse[clear_pulse] = 1'b1;
      drop_with_clear = 1'b0;
    end
    drop <= pulse;
  end

  // whether the front end could take a request at this edge
  logic blocked;

  always @(posedge clk_reg) blocked <= dut.u_port.busy_sync || dut.u_port.answer_sync;

  // whether the core was still waiting for the SRAM at this edge
  logic sram_busy;

  always @(posedge clk_reg) sram_busy <= (dut.u_core.state == 2);

  // one access, four phases
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int start;
    int acked;
    logic [31:0] held;
    tick_reg();
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    start = reg_cycle;
    do begin
      tick_reg();
      check(!reg_ack || reg_req, "ack only with a request");
    end while (!reg_ack);
    acked = reg_cycle;
    rdata = reg_rdata;
    held = reg_rdata;
    tick_reg();
    check(reg_ack && reg_rdata == held, "ack and read data held while the request is high");
    reg_req <= 1'b0;
    reg_write <= $urandom();
    reg_addr <= $urandom();
    reg_wdata <= $urandom();
    do tick_reg(); while (reg_ack);
    if (acked - start < ack_min) ack_min = acked - start;
    if (acked - start > ack_max) ack_max = acked - start;
    if (reg_cycle - start > cycle_max) cycle_max = reg_cycle - start;
    if ((addr[15:8] == 8'h01 || addr[15:8] == 8'h02) && acked - start > sram_ack_max) sram_ack_max = acked - start;
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check(rdata == expected, $sformatf("%s: read %h, expected %h", what, rdata, expected));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic wait_drops();
    bit busy;
    do begin
      tick_core();
      busy = 1'b0;
      for (int k = 0; k < 6; k++) if (drop_left[k] != 0) busy = 1'b1;
    end while (busy);
    repeat (4) tick_core();
  endtask

  task automatic test_registers();
    int fw_before;
    $display("registers");
    read_check(16'h0000, 32'd0, "NODE after reset");
    write(16'h0000, 32'hffff_ff5a);
    check(node == 8'h5a, "node output");
    read_check(16'h0000, 32'h0000_005a, "NODE upper bits read 0");
    write(16'h0000, 32'h0000_0093);
    read_check(16'h0000, 32'h0000_0093, "NODE");

    for (int k = 0; k < 6; k++) read_check(16'h0010 + 16'(k), 32'd0, "DROP after reset");
    for (int k = 0; k < 6; k++) drop_left[k] = 3 + 7 * k;
    wait_drops();
    for (int k = 0; k < 6; k++) read_check(16'h0010 + 16'(k), 32'(3 + 7 * k), $sformatf("DROP[%0d] count", k));
    write(16'h0013, 32'h1234_5678);
    read_check(16'h0013, 32'd0, "DROP write clears");
    read_check(16'h0012, 32'd17, "other DROP kept");

    // a pulse in the cycle of the clear counts after it
    clear_pulse = 4;
    drop_with_clear = 1'b1;
    write(16'h0014, 32'd0);
    read_check(16'h0014, 32'd1, "pulse in the clear cycle");

    // saturation
    drop_left[1] = 70000;
    wait_drops();
    read_check(16'h0011, 32'h0000_ffff, "DROP saturates");
    write(16'h0011, 32'd0);
    read_check(16'h0011, 32'd0, "saturated DROP clears");

    // injection SRAM words
    fw_before = fw_count;
    for (int d = 0; d < 256; d += 51) begin
      write(16'h0100 + 16'(d), 32'hc0de_0000 + 32'(d));
      write(16'h0200 + 16'(d), 32'hbeef_0000 + 32'(d));
    end
    for (int d = 0; d < 256; d += 51) begin
      read_check(16'h0100 + 16'(d), 32'hc0de_0000 + 32'(d), "CAND");
      read_check(16'h0200 + 16'(d), 32'(d), "SEQ");
      check(seq_mem[d] == 16'(d) && cand_mem[d] == 32'hc0de_0000 + 32'(d), "SRAM stand-in written");
    end
    write(16'h01ff, 32'h0102_0304);
    read_check(16'h01ff, 32'h0102_0304, "CAND[255]");
    write(16'h02ff, 32'h0000_abcd);
    read_check(16'h02ff, 32'h0000_abcd, "SEQ[255]");
    check(fw_count - fw_before == 28, "one SRAM access per register access");

    // unlisted addresses
    fw_before = fw_count;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] addr;
      logic [15:0] unlisted [8];
      unlisted = '{16'h0001, 16'h0008, 16'h000f, 16'h0016, 16'h0017, 16'h0300, 16'h8100, 16'hffff};
      addr = unlisted[i];
      write(addr, 32'hffff_ffff);
      read_check(addr, 32'd0, $sformatf("unlisted %h", addr));
    end
    check(fw_count == fw_before, "unlisted addresses do not reach the SRAM");
    read_check(16'h0000, 32'h0000_0093, "NODE kept");
    read_check(16'h0010, 32'd3, "DROP[0] kept");
    read_check(16'h0011, 32'd0, "DROP[1] kept");
    read_check(16'h0012, 32'd17, "DROP[2] kept");
    read_check(16'h0013, 32'd0, "DROP[3] kept");
    read_check(16'h0014, 32'd1, "DROP[4] kept");
    read_check(16'h0015, 32'd38, "DROP[5] kept");
  endtask

  // register-domain reset while an access is under way
  task automatic test_reg_reset(input int offset, input int slow);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] addr;
    addr = 16'h0140 + 16'(offset);
    old_value = cand_mem[8'h40 + 8'(offset)];
    new_value = $urandom();
    fw_delay_fixed = slow;

    tick_reg();
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= new_value;
    repeat (offset) tick_reg();
    #2.5;
    reg_pin_n = 1'b0;
    tick_reg();
    reg_req <= 1'b0;
    tick_reg();
    check(!reg_ack, "reg_ack low from F2");
    repeat ($urandom_range(2)) begin
      tick_reg();
      check(!reg_ack, "reg_ack low in reset");
    end
    #3.1;
    reg_pin_n = 1'b1;
    repeat (3) begin
      tick_reg();
      check(!reg_ack, "reg_ack low until R4");
    end

    // a read raised in the cycle that ends at R4
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= addr;
    tick_reg();
    check(dut.u_port.request || blocked, "request taken at R4 unless the core is busy");
    if (sram_busy) slow_waits++;
    do tick_reg(); while (!reg_ack);
    rdata = reg_rdata;
    check(rdata == old_value || rdata == new_value, "abandoned write performed whole or not at all");
    check(rdata == cand_mem[8'h40 + 8'(offset)], "read after the abandoned access");
    tick_reg();
    reg_req <= 1'b0;
    do tick_reg(); while (reg_ack);
    fw_delay_fixed = 0;
  endtask

  // core reset while an access is under way: it is performed after the reset
  task automatic test_core_reset(input int offset);
    logic [31:0] new_value;
    logic [15:0] addr;
    addr = 16'h0180 + 16'(offset);
    new_value = $urandom();

    tick_reg();
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= new_value;
    repeat (offset / 4) tick_reg();
    repeat (offset % 4) tick_core();
    #0.2;
    core_pin_n = 1'b0;
    repeat (3 + $urandom_range(20)) tick_core();
    core_pin_n = 1'b1;
    repeat (4) tick_core();
    do tick_reg(); while (!reg_ack);
    check(cand_mem[8'h80 + 8'(offset)] == new_value, "write performed after the core reset");
    tick_reg();
    reg_req <= 1'b0;
    do tick_reg(); while (reg_ack);
    read_check(addr, new_value, "CAND after a core reset");
  endtask

  // an access raised while the core is held in reset waits for it
  task automatic test_access_in_core_reset();
    bit early;
    $display("access during a core reset");
    #0.2;
    core_pin_n = 1'b0;
    repeat (3) tick_core();
    check(node == 8'h00, "NODE reset");
    tick_reg();
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 16'h0000;
    reg_wdata <= 32'h0000_0021;
    early = 1'b0;
    repeat (6) begin
      tick_reg();
      if (reg_ack) early = 1'b1;
    end
    check(!early, "no acknowledge during the core reset");
    core_pin_n = 1'b1;
    do tick_reg(); while (!reg_ack);
    check(node == 8'h21, "NODE written after the core reset");
    tick_reg();
    reg_req <= 1'b0;
    do tick_reg(); while (reg_ack);
    read_check(16'h0000, 32'h0000_0021, "NODE");
    for (int k = 0; k < 6; k++) read_check(16'h0010 + 16'(k), 32'd0, "DROP after the core reset");
  endtask

  // reset of the register domain with no access, then an access at R4
  task automatic test_reg_reset_idle();
    $display("access in the first cycle after a register-domain reset");
    #1.7;
    reg_pin_n = 1'b0;
    repeat (2) tick_reg();
    #4.4;
    reg_pin_n = 1'b1;
    repeat (2) tick_reg();
    check(!rst_reg_n, "distributed reset low after R2");
    tick_reg();
    check(rst_reg_n, "distributed reset high in the cycle that ends at R4");
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 16'h0000;
    tick_reg();
    check(dut.u_port.request, "request taken at R4");
    do tick_reg(); while (!reg_ack);
    check(reg_rdata == {24'd0, node}, "read at R4");
    tick_reg();
    reg_req <= 1'b0;
    do tick_reg(); while (reg_ack);
  endtask

  initial begin
    for (int k = 0; k < 6; k++) begin
      drop_left[k] = 0;
    end
    for (int d = 0; d < 256; d++) begin
      cand_mem[d] = $urandom();
      seq_mem[d] = $urandom();
    end
    #23;
    core_pin_n = 1'b1;
    #31;
    reg_pin_n = 1'b1;
    repeat (6) tick_reg();

    test_registers();
    $display("  acknowledge after %0d to %0d clk_reg cycles (%0d with the SRAM), whole access at most %0d", ack_min, ack_max, sram_ack_max, cycle_max);
    check(ack_max <= 6, "acknowledge within 6 clk_reg cycles");

    $display("register-domain reset in mid-access");
    for (int offset = 0; offset < 10; offset++) test_reg_reset(offset, 0);
    for (int offset = 0; offset < 10; offset++) test_reg_reset(offset, 70);
    $display("  %0d of 20 new requests found the core waiting for the SRAM at R4", slow_waits);
    check(slow_waits > 0, "a new request waited for the core");
    check(node == 8'h93, "NODE kept through register-domain resets");
    read_check(16'h0012, 32'd17, "DROP kept through register-domain resets");
    test_reg_reset_idle();

    $display("core reset in mid-access");
    for (int offset = 0; offset < 40; offset++) test_core_reset(offset);
    test_access_in_core_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register block unit test failed");
    running = 1'b0;
  end

  initial begin
    while (running && reg_cycle < 200000) tick_reg();
    if (running) begin
      $display("watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "register block unit test hung");
    end
  end

endmodule
