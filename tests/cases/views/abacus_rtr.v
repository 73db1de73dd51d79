module abacus_rtr (clk_core,
    clk_reg,
    flit_out,
    noc_ready,
    scan_en,
    flit_in);
  input clk_core;
  input clk_reg;
  output flit_out;
  output noc_ready;
  input scan_en;
  input [1:0] flit_in;

  DFFHQNx1_ASAP7_75t_R out_q (.CLK(clk_core),
    .D(flit_in[0]),
    .QN(flit_out));
  DFFHQNx1_ASAP7_75t_R ready_q (.CLK(clk_reg),
    .D(flit_in[1]),
    .QN(noc_ready));
endmodule
