`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real REG_HALF_NS = 5.0;
  localparam real RESET_NS = 100.3;
  localparam real RUN_NS = 500.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [127:0] link_xp_in_flit;
  logic         link_xp_in_valid;
  logic [1:0]   link_xp_in_type;
  logic         link_xp_in_vc;
  logic [1:0]   link_xp_in_credit;
  logic [127:0] link_xp_out_flit;
  logic         link_xp_out_valid;
  logic [1:0]   link_xp_out_type;
  logic         link_xp_out_vc;
  logic [1:0]   link_xp_out_credit;
  logic [127:0] link_xn_in_flit;
  logic         link_xn_in_valid;
  logic [1:0]   link_xn_in_type;
  logic         link_xn_in_vc;
  logic [1:0]   link_xn_in_credit;
  logic [127:0] link_xn_out_flit;
  logic         link_xn_out_valid;
  logic [1:0]   link_xn_out_type;
  logic         link_xn_out_vc;
  logic [1:0]   link_xn_out_credit;
  logic [127:0] link_yp_in_flit;
  logic         link_yp_in_valid;
  logic [1:0]   link_yp_in_type;
  logic         link_yp_in_vc;
  logic [1:0]   link_yp_in_credit;
  logic [127:0] link_yp_out_flit;
  logic         link_yp_out_valid;
  logic [1:0]   link_yp_out_type;
  logic         link_yp_out_vc;
  logic [1:0]   link_yp_out_credit;
  logic [127:0] link_yn_in_flit;
  logic         link_yn_in_valid;
  logic [1:0]   link_yn_in_type;
  logic         link_yn_in_vc;
  logic [1:0]   link_yn_in_credit;
  logic [127:0] link_yn_out_flit;
  logic         link_yn_out_valid;
  logic [1:0]   link_yn_out_type;
  logic         link_yn_out_vc;
  logic [1:0]   link_yn_out_credit;
  logic [127:0] link_zp_in_flit;
  logic         link_zp_in_valid;
  logic [1:0]   link_zp_in_type;
  logic         link_zp_in_vc;
  logic [1:0]   link_zp_in_credit;
  logic [127:0] link_zp_out_flit;
  logic         link_zp_out_valid;
  logic [1:0]   link_zp_out_type;
  logic         link_zp_out_vc;
  logic [1:0]   link_zp_out_credit;
  logic [127:0] link_zn_in_flit;
  logic         link_zn_in_valid;
  logic [1:0]   link_zn_in_type;
  logic         link_zn_in_vc;
  logic [1:0]   link_zn_in_credit;
  logic [127:0] link_zn_out_flit;
  logic         link_zn_out_valid;
  logic [1:0]   link_zn_out_type;
  logic         link_zn_out_vc;
  logic [1:0]   link_zn_out_credit;
  logic [127:0] noc_in_data;
  logic         noc_in_valid;
  logic         noc_in_ready;
  logic [127:0] noc_out_data;
  logic         noc_out_valid;
  logic         noc_out_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int core_edges = 0;
  int reg_edges = 0;
  int samples = 0;
  int faults = 0;

  abacus_rtr dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REG_HALF_NS) clk_reg = ~clk_reg;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  // every input but scan stays unknown until the resets are released, and the data inputs for good
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    link_xp_in_valid = 1'b0;
    link_xp_in_credit = 2'b00;
    link_xn_in_valid = 1'b0;
    link_xn_in_credit = 2'b00;
    link_yp_in_valid = 1'b0;
    link_yp_in_credit = 2'b00;
    link_yn_in_valid = 1'b0;
    link_yn_in_credit = 2'b00;
    link_zp_in_valid = 1'b0;
    link_zp_in_credit = 2'b00;
    link_zn_in_valid = 1'b0;
    link_zn_in_credit = 2'b00;
    noc_in_valid = 1'b0;
    noc_out_ready = 1'b1;
    reg_req = 1'b0;
    #(RUN_NS);
    if (faults) begin
      $display("RESET X FAIL %0d of %0d samples unknown or not idle", faults, samples);
    end else begin
      $display("RESET X PASS %0d samples, each control output known from the second edge in reset", samples);
    end
    $finish;
  end

  function automatic void report(string name, logic [1:0] value, string domain, int edges);
    faults++;
    if (faults <= 20) begin
      $display("RESET X FAIL %s is %b at %0.3f ns, %s edge %0d, resets %b%b", name, value, $realtime, domain, edges, rst_core_n, rst_reg_n);
    end
  endfunction

  // low while the pin is low, from the second edge after it fell, and never unknown from then on
  function automatic void expect_core(string name, logic [1:0] value);
    samples++;
    if ($isunknown(value) || (!rst_core_n && value != 2'b00)) begin
      report(name, value, "clk_core", core_edges);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_edges >= 2) begin
      expect_core("link_xp_out_valid", {1'b0, link_xp_out_valid});
      expect_core("link_xp_out_credit", link_xp_out_credit);
      expect_core("link_xn_out_valid", {1'b0, link_xn_out_valid});
      expect_core("link_xn_out_credit", link_xn_out_credit);
      expect_core("link_yp_out_valid", {1'b0, link_yp_out_valid});
      expect_core("link_yp_out_credit", link_yp_out_credit);
      expect_core("link_yn_out_valid", {1'b0, link_yn_out_valid});
      expect_core("link_yn_out_credit", link_yn_out_credit);
      expect_core("link_zp_out_valid", {1'b0, link_zp_out_valid});
      expect_core("link_zp_out_credit", link_zp_out_credit);
      expect_core("link_zn_out_valid", {1'b0, link_zn_out_valid});
      expect_core("link_zn_out_credit", link_zn_out_credit);
      expect_core("noc_out_valid", {1'b0, noc_out_valid});
      expect_core("noc_in_ready", {1'b0, noc_in_ready});
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= 2) begin
      samples++;
      if ($isunknown(reg_ack) || (!rst_reg_n && reg_ack)) begin
        report("reg_ack", {1'b0, reg_ack}, "clk_reg", reg_edges);
      end
    end
  end

endmodule
