module route_compute (
  input  logic [7:0] node,
  input  logic [7:0] dest,
  input  logic [7:0] inter,
  input  logic       phase_in,
  input  logic [2:0] in_port,
  output logic [6:0] out_port,
  output logic       out_vc,
  output logic       two_slots
);

  logic       change;
  logic [7:0] target;
  logic [2:0] dx;
  logic [2:0] dy;
  logic [1:0] dz;
  logic [2:0] port;
  logic       continues;

  // phase and target
  assign change = !phase_in && (inter == node);
  assign out_vc = phase_in || change;
  assign target = out_vc ? dest : inter;

  // ring distances, positive direction on ties
  assign dx = target[abacus_pkg::X_LSB +: 3] - node[abacus_pkg::X_LSB +: 3];
  assign dy = target[abacus_pkg::Y_LSB +: 3] - node[abacus_pkg::Y_LSB +: 3];
  assign dz = target[abacus_pkg::Z_LSB +: 2] - node[abacus_pkg::Z_LSB +: 2];

  always_comb begin
    port = 3'(abacus_pkg::PORT_LOCAL);
    if (dx != 3'd0) begin
      port = (dx <= 3'd4) ? 3'(abacus_pkg::PORT_XP) : 3'(abacus_pkg::PORT_XN);
    end else if (dy != 3'd0) begin
      port = (dy <= 3'd4) ? 3'(abacus_pkg::PORT_YP) : 3'(abacus_pkg::PORT_YN);
    end else if (dz != 2'd0) begin
      port = (dz <= 2'd2) ? 3'(abacus_pkg::PORT_ZP) : 3'(abacus_pkg::PORT_ZN);
    end
  end

  assign out_port = 7'(1) << port;

  // ports 0 to 5 pair up by dimension in bits [2:1], and ejection (6) matches none
  assign continues = (in_port != 3'(abacus_pkg::PORT_LOCAL)) && !change && (in_port[2:1] == port[2:1]);
  assign two_slots = !continues;

endmodule
