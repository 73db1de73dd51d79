module abacus_rtr (clk_core,
    flit_out,
    noc_ready,
    flit_in);
  input clk_core;
  output flit_out;
  output noc_ready;
  input [1:0] flit_in;

  DFFHQNx1_ASAP7_75t_R out_q (.CLK(clk_core),
    .D(flit_in[0]),
    .QN(flit_out));
  TIELOx1_ASAP7_75t_R ready_tie (.L(noc_ready));
endmodule
