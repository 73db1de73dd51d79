package abacus_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORT_XP = 0;
  localparam int PORT_XN = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YN = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZN = 5;
  localparam int PORT_LOCAL = 6;

  localparam logic [1:0] TYPE_BODY = 2'b00;
  localparam logic [1:0] TYPE_HEAD = 2'b01;
  localparam logic [1:0] TYPE_TAIL = 2'b10;
  localparam logic [1:0] TYPE_ODD = 2'b11;

  localparam int SLOTS = 7;

  // cycles from a packet's tail at a link output to its slot return
  localparam int NEIGHBOR_SLOT_DELAY = 5;

  // a slot returned at the pins in cycle c counts for heads at the pins from c+4 on
  localparam int CREDIT_SLACK = 4;

  // cycles from a tail at an output to its slot return at the input, generous
  localparam int SLOT_RETURN_LIMIT = 64;

  // a request that waits WAIT_LIMIT cycles reserves its output and channel for up to HOLD_LIMIT
  localparam int WAIT_LIMIT = 32;
  localparam int HOLD_LIMIT = 64;

  // cycles after a run-out without a new reservation, and the longest return interval that has a bound
  localparam int COOLING = 64;
  localparam int SERVED_GAP = 128;

  localparam int MAX_PACKETS = 32768;
  localparam int MAX_ERRORS = 20;
  localparam int REG_TIMEOUT = 400;
  localparam int HISTORY = 32;

  localparam int GEN_OFF = 0;
  localparam int GEN_PERMUTATION = 1;
  localparam int GEN_RANDOM = 2;

  localparam int LEN_ALL = 0;
  localparam int LEN_MIXED = 1;
  localparam int LEN_SHORT = 2;
  localparam int LEN_FIXED = 3;

  localparam logic [15:0] LFSR_RESET = 16'hace1;

  localparam logic [15:0] ADDR_NODE = 16'h0000;
  localparam logic [15:0] ADDR_DROP = 16'h0010;
  localparam logic [15:0] ADDR_CAND = 16'h0100;
  localparam logic [15:0] ADDR_SEQ = 16'h0200;

  typedef struct packed {
    logic [127:0] head;
    longint in_cycle;
    longint out_cycle;
    longint tail_cycle;
    logic [2:0] in_port;
    logic in_vc;
    logic [2:0] out_port;
    logic out_vc;
    logic class2;
    logic [3:0] length;
    logic injected;
    logic accepted;
    logic head_seen;
    logic delivered;
    logic flushed;
    logic [7:0] node;
    logic [7:0] inter;
    logic [15:0] seq;
  } packet_t;

  typedef struct packed {
    logic [2:0] port;
    logic vc;
    logic phase_change;
  } route_t;

  function automatic string port_name(input int port);
    case (port)
      PORT_XP: return "xp";
      PORT_XN: return "xn";
      PORT_YP: return "yp";
      PORT_YN: return "yn";
      PORT_ZP: return "zp";
      PORT_ZN: return "zn";
      default: return "local";
    endcase
  endfunction

  // routing rule
  function automatic route_t route(input logic [7:0] node, input logic [7:0] dest,
                                   input logic [7:0] inter, input logic phase);
    /* verilator no_inline_task */
    route_t result;
    logic [7:0] target;
    logic [2:0] offset_xy;
    logic [1:0] offset_z;
    result.phase_change = 1'b0;
    result.vc = phase;
    target = phase ? dest : inter;
    if (!phase && target == node) begin
      result.phase_change = 1'b1;
      result.vc = 1'b1;
      target = dest;
    end
    if (target[2:0] != node[2:0]) begin
      offset_xy = target[2:0] - node[2:0];
      result.port = (offset_xy <= 3'd4) ? 3'(PORT_XP) : 3'(PORT_XN);
    end else if (target[5:3] != node[5:3]) begin
      offset_xy = target[5:3] - node[5:3];
      result.port = (offset_xy <= 3'd4) ? 3'(PORT_YP) : 3'(PORT_YN);
    end else if (target[7:6] != node[7:6]) begin
      offset_z = target[7:6] - node[7:6];
      result.port = (offset_z <= 2'd2) ? 3'(PORT_ZP) : 3'(PORT_ZN);
    end else begin
      result.port = 3'(PORT_LOCAL);
    end
    return result;
  endfunction

  // a target that the routing rule sends to the given port, the other fields from noise
  function automatic logic [7:0] target_for(input logic [7:0] node, input int port,
                                            input logic [31:0] noise);
    /* verilator no_inline_task */
    logic [2:0] dx;
    logic [2:0] dy;
    logic [1:0] dz;
    dx = noise[2:0];
    dy = noise[5:3];
    dz = noise[7:6];
    case (port)
      PORT_XP: dx = 3'd1 + 3'(noise[9:8]);
      PORT_XN: dx = 3'd5 + 3'(noise[9:8] % 3);
      PORT_YP: begin dx = 0; dy = 3'd1 + 3'(noise[9:8]); end
      PORT_YN: begin dx = 0; dy = 3'd5 + 3'(noise[9:8] % 3); end
      PORT_ZP: begin dx = 0; dy = 0; dz = 2'd1 + 2'(noise[8]); end
      PORT_ZN: begin dx = 0; dy = 0; dz = 2'd3; end
      default: begin dx = 0; dy = 0; dz = 0; end
    endcase
    return {node[7:6] + dz, node[5:3] + dy, node[2:0] + dx};
  endfunction

  // link input arriving in the dimension of port: flits on link_xp_in travel in -x
  function automatic int continue_port(input int in_port);
    return in_port ^ 1;
  endfunction

  // outputs that a packet can reach from a link input without changing phase
  function automatic bit consistent(input int in_port, input int out_port);
    if (in_port == PORT_LOCAL || out_port == PORT_LOCAL) return 1'b1;
    if (out_port == in_port) return 1'b0;
    return (out_port / 2) >= (in_port / 2);
  endfunction

  // candidate register after a number of shifts from its reset value
  function automatic logic [15:0] lfsr_after(input longint shifts);
    /* verilator no_inline_task */
    logic [15:0] state;
    state = LFSR_RESET;
    for (longint k = 0; k < shifts; k++) state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // packet number in [127:108] and flit index in [107:104] of every flit
  function automatic logic [127:0] flit_data(input int id, input int index);
    /* verilator no_inline_task */
    logic [127:0] data;
    data[63:0] = mix64({12'h5a1, 20'(id), 28'(index), 4'h1});
    data[127:64] = mix64({12'h3c7, 20'(id), 28'(index), 4'h2});
    data[127:108] = 20'(id);
    data[107:104] = 4'(index);
    return data;
  endfunction

  function automatic int flit_id(input logic [127:0] data);
    return int'(data[127:108]);
  endfunction

  function automatic int flit_index(input logic [127:0] data);
    return int'(data[107:104]);
  endfunction

endpackage
