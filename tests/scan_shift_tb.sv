`timescale 1ns/1ps

module scan_shift_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int cycles;

  abacus_rtr dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks of the shift mode, in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // one line per cycle: the output after the last edge, then the input for the next
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL no +cycles given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_in = 16'($urandom);
      $display("V %0d %04h %04h", cycle, scan_out, scan_in);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
