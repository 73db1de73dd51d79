module abacus_rtr
  import abacus_pkg::*;
#(
  parameter int INJ_FIFO_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] link_xp_in_flit,
  input  logic         link_xp_in_valid,
  input  logic [1:0]   link_xp_in_type,
  input  logic         link_xp_in_vc,
  input  logic [1:0]   link_xp_in_credit,
  output logic [127:0] link_xp_out_flit,
  output logic         link_xp_out_valid,
  output logic [1:0]   link_xp_out_type,
  output logic         link_xp_out_vc,
  output logic [1:0]   link_xp_out_credit,
  input  logic [127:0] link_xn_in_flit,
  input  logic         link_xn_in_valid,
  input  logic [1:0]   link_xn_in_type,
  input  logic         link_xn_in_vc,
  input  logic [1:0]   link_xn_in_credit,
  output logic [127:0] link_xn_out_flit,
  output logic         link_xn_out_valid,
  output logic [1:0]   link_xn_out_type,
  output logic         link_xn_out_vc,
  output logic [1:0]   link_xn_out_credit,
  input  logic [127:0] link_yp_in_flit,
  input  logic         link_yp_in_valid,
  input  logic [1:0]   link_yp_in_type,
  input  logic         link_yp_in_vc,
  input  logic [1:0]   link_yp_in_credit,
  output logic [127:0] link_yp_out_flit,
  output logic         link_yp_out_valid,
  output logic [1:0]   link_yp_out_type,
  output logic         link_yp_out_vc,
  output logic [1:0]   link_yp_out_credit,
  input  logic [127:0] link_yn_in_flit,
  input  logic         link_yn_in_valid,
  input  logic [1:0]   link_yn_in_type,
  input  logic         link_yn_in_vc,
  input  logic [1:0]   link_yn_in_credit,
  output logic [127:0] link_yn_out_flit,
  output logic         link_yn_out_valid,
  output logic [1:0]   link_yn_out_type,
  output logic         link_yn_out_vc,
  output logic [1:0]   link_yn_out_credit,
  input  logic [127:0] link_zp_in_flit,
  input  logic         link_zp_in_valid,
  input  logic [1:0]   link_zp_in_type,
  input  logic         link_zp_in_vc,
  input  logic [1:0]   link_zp_in_credit,
  output logic [127:0] link_zp_out_flit,
  output logic         link_zp_out_valid,
  output logic [1:0]   link_zp_out_type,
  output logic         link_zp_out_vc,
  output logic [1:0]   link_zp_out_credit,
  input  logic [127:0] link_zn_in_flit,
  input  logic         link_zn_in_valid,
  input  logic [1:0]   link_zn_in_type,
  input  logic         link_zn_in_vc,
  input  logic [1:0]   link_zn_in_credit,
  output logic [127:0] link_zn_out_flit,
  output logic         link_zn_out_valid,
  output logic [1:0]   link_zn_out_type,
  output logic         link_zn_out_vc,
  output logic [1:0]   link_zn_out_credit,
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ejection places: the longest packet, and the four flits in flight between a room check and
  // the return of the first flit's place (grant, crossbar, noc_out and ej_free registers)
  localparam int EJ_DEPTH = MAX_LEN + 4;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic rst_n;
  logic reg_rst_n;

  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_rst_reg_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .rst_n     (reg_rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge clk_reg) begin
    reg_rst_n <= reg_rst_sync_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // input side, [input]
  logic [7:0]                          node;
  logic [NUM_PORTS-1:0]                req_valid;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] req_port;
  logic [NUM_PORTS-1:0]                req_vc;
  logic [NUM_PORTS-1:0]                req_src;
  logic [NUM_PORTS-1:0][1:0]           hold_valid;
  logic [NUM_PORTS-1:0][1:0][3:0]      hold_target;
  logic [NUM_PORTS-1:0]                req_two;
  logic [NUM_PORTS-1:0][3:0]           req_len;
  logic [NUM_PORTS-1:0]                last;
  logic [NUM_PORTS-1:0]                grant;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]    xb_flit;
  logic [NUM_PORTS-1:0]                xb_valid;
  logic [NUM_PORTS-1:0][1:0]           xb_type;
  logic [NUM_PORTS-1:0]                xb_vc;
  logic [NUM_LINKS-1:0][1:0]           slot_return;
  logic [NUM_LINKS-1:0]                drop;

  link_input #(
    .PORT (PORT_XP)
  ) u_in_xp (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_xp_in_flit),
    .in_valid    (link_xp_in_valid),
    .in_type     (link_xp_in_type),
    .in_vc       (link_xp_in_vc),
    .in_credit   (link_xp_in_credit),
    .out_credit  (link_xp_out_credit),
    .slot_return (slot_return[PORT_XP]),
    .req_valid   (req_valid[PORT_XP]),
    .req_port    (req_port[PORT_XP]),
    .req_vc      (req_vc[PORT_XP]),
    .req_src     (req_src[PORT_XP]),
    .req_two     (req_two[PORT_XP]),
    .req_len     (req_len[PORT_XP]),
    .last        (last[PORT_XP]),
    .grant       (grant[PORT_XP]),
    .hold_valid  (hold_valid[PORT_XP]),
    .hold_target (hold_target[PORT_XP]),
    .xb_flit     (xb_flit[PORT_XP]),
    .xb_valid    (xb_valid[PORT_XP]),
    .xb_type     (xb_type[PORT_XP]),
    .xb_vc       (xb_vc[PORT_XP]),
    .drop        (drop[PORT_XP])
  );

  link_input #(
    .PORT (PORT_XN)
  ) u_in_xn (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_xn_in_flit),
    .in_valid    (link_xn_in_valid),
    .in_type     (link_xn_in_type),
    .in_vc       (link_xn_in_vc),
    .in_credit   (link_xn_in_credit),
    .out_credit  (link_xn_out_credit),
    .slot_return (slot_return[PORT_XN]),
    .req_valid   (req_valid[PORT_XN]),
    .req_port    (req_port[PORT_XN]),
    .req_vc      (req_vc[PORT_XN]),
    .req_src     (req_src[PORT_XN]),
    .req_two     (req_two[PORT_XN]),
    .req_len     (req_len[PORT_XN]),
    .last        (last[PORT_XN]),
    .grant       (grant[PORT_XN]),
    .hold_valid  (hold_valid[PORT_XN]),
    .hold_target (hold_target[PORT_XN]),
    .xb_flit     (xb_flit[PORT_XN]),
    .xb_valid    (xb_valid[PORT_XN]),
    .xb_type     (xb_type[PORT_XN]),
    .xb_vc       (xb_vc[PORT_XN]),
    .drop        (drop[PORT_XN])
  );

  link_input #(
    .PORT (PORT_YP)
  ) u_in_yp (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_yp_in_flit),
    .in_valid    (link_yp_in_valid),
    .in_type     (link_yp_in_type),
    .in_vc       (link_yp_in_vc),
    .in_credit   (link_yp_in_credit),
    .out_credit  (link_yp_out_credit),
    .slot_return (slot_return[PORT_YP]),
    .req_valid   (req_valid[PORT_YP]),
    .req_port    (req_port[PORT_YP]),
    .req_vc      (req_vc[PORT_YP]),
    .req_src     (req_src[PORT_YP]),
    .req_two     (req_two[PORT_YP]),
    .req_len     (req_len[PORT_YP]),
    .last        (last[PORT_YP]),
    .grant       (grant[PORT_YP]),
    .hold_valid  (hold_valid[PORT_YP]),
    .hold_target (hold_target[PORT_YP]),
    .xb_flit     (xb_flit[PORT_YP]),
    .xb_valid    (xb_valid[PORT_YP]),
    .xb_type     (xb_type[PORT_YP]),
    .xb_vc       (xb_vc[PORT_YP]),
    .drop        (drop[PORT_YP])
  );

  link_input #(
    .PORT (PORT_YN)
  ) u_in_yn (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_yn_in_flit),
    .in_valid    (link_yn_in_valid),
    .in_type     (link_yn_in_type),
    .in_vc       (link_yn_in_vc),
    .in_credit   (link_yn_in_credit),
    .out_credit  (link_yn_out_credit),
    .slot_return (slot_return[PORT_YN]),
    .req_valid   (req_valid[PORT_YN]),
    .req_port    (req_port[PORT_YN]),
    .req_vc      (req_vc[PORT_YN]),
    .req_src     (req_src[PORT_YN]),
    .req_two     (req_two[PORT_YN]),
    .req_len     (req_len[PORT_YN]),
    .last        (last[PORT_YN]),
    .grant       (grant[PORT_YN]),
    .hold_valid  (hold_valid[PORT_YN]),
    .hold_target (hold_target[PORT_YN]),
    .xb_flit     (xb_flit[PORT_YN]),
    .xb_valid    (xb_valid[PORT_YN]),
    .xb_type     (xb_type[PORT_YN]),
    .xb_vc       (xb_vc[PORT_YN]),
    .drop        (drop[PORT_YN])
  );

  link_input #(
    .PORT (PORT_ZP)
  ) u_in_zp (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_zp_in_flit),
    .in_valid    (link_zp_in_valid),
    .in_type     (link_zp_in_type),
    .in_vc       (link_zp_in_vc),
    .in_credit   (link_zp_in_credit),
    .out_credit  (link_zp_out_credit),
    .slot_return (slot_return[PORT_ZP]),
    .req_valid   (req_valid[PORT_ZP]),
    .req_port    (req_port[PORT_ZP]),
    .req_vc      (req_vc[PORT_ZP]),
    .req_src     (req_src[PORT_ZP]),
    .req_two     (req_two[PORT_ZP]),
    .req_len     (req_len[PORT_ZP]),
    .last        (last[PORT_ZP]),
    .grant       (grant[PORT_ZP]),
    .hold_valid  (hold_valid[PORT_ZP]),
    .hold_target (hold_target[PORT_ZP]),
    .xb_flit     (xb_flit[PORT_ZP]),
    .xb_valid    (xb_valid[PORT_ZP]),
    .xb_type     (xb_type[PORT_ZP]),
    .xb_vc       (xb_vc[PORT_ZP]),
    .drop        (drop[PORT_ZP])
  );

  link_input #(
    .PORT (PORT_ZN)
  ) u_in_zn (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .node        (node),
    .in_flit     (link_zn_in_flit),
    .in_valid    (link_zn_in_valid),
    .in_type     (link_zn_in_type),
    .in_vc       (link_zn_in_vc),
    .in_credit   (link_zn_in_credit),
    .out_credit  (link_zn_out_credit),
    .slot_return (slot_return[PORT_ZN]),
    .req_valid   (req_valid[PORT_ZN]),
    .req_port    (req_port[PORT_ZN]),
    .req_vc      (req_vc[PORT_ZN]),
    .req_src     (req_src[PORT_ZN]),
    .req_two     (req_two[PORT_ZN]),
    .req_len     (req_len[PORT_ZN]),
    .last        (last[PORT_ZN]),
    .grant       (grant[PORT_ZN]),
    .hold_valid  (hold_valid[PORT_ZN]),
    .hold_target (hold_target[PORT_ZN]),
    .xb_flit     (xb_flit[PORT_ZN]),
    .xb_valid    (xb_valid[PORT_ZN]),
    .xb_type     (xb_type[PORT_ZN]),
    .xb_vc       (xb_vc[PORT_ZN]),
    .drop        (drop[PORT_ZN])
  );

  // injection
  logic        fw_req;
  logic        fw_write;
  logic        fw_seq;
  logic [7:0]  fw_dest;
  logic [31:0] fw_wdata;
  logic        fw_done;
  logic [31:0] fw_rdata;

  injection #(
    .INJ_FIFO_DEPTH (INJ_FIFO_DEPTH)
  ) u_inj (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .node         (node),
    .noc_in_data  (noc_in_data),
    .noc_in_valid (noc_in_valid),
    .noc_in_ready (noc_in_ready),
    .req_valid    (req_valid[PORT_LOCAL]),
    .req_port     (req_port[PORT_LOCAL]),
    .req_vc       (req_vc[PORT_LOCAL]),
    .req_two      (req_two[PORT_LOCAL]),
    .req_len      (req_len[PORT_LOCAL]),
    .last         (last[PORT_LOCAL]),
    .grant        (grant[PORT_LOCAL]),
    .xb_flit      (xb_flit[PORT_LOCAL]),
    .xb_valid     (xb_valid[PORT_LOCAL]),
    .xb_type      (xb_type[PORT_LOCAL]),
    .xb_vc        (xb_vc[PORT_LOCAL]),
    .fw_req       (fw_req),
    .fw_write     (fw_write),
    .fw_seq       (fw_seq),
    .fw_dest      (fw_dest),
    .fw_wdata     (fw_wdata),
    .fw_done      (fw_done),
    .fw_rdata     (fw_rdata)
  );

  // the injection unit has one queue
  assign req_src[PORT_LOCAL] = 1'b0;

  // allocation
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel;
  logic                                ej_free;

  switch_alloc #(
    .EJ_DEPTH (EJ_DEPTH)
  ) u_alloc (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_port    (req_port),
    .req_vc      (req_vc),
    .req_src     (req_src),
    .req_two     (req_two),
    .req_len     (req_len),
    .last        (last),
    .slot_return (slot_return),
    .ej_free     (ej_free),
    .grant       (grant),
    .sel         (sel),
    .hold_valid  (hold_valid),
    .hold_target (hold_target)
  );

  // crossbar and output registers
  logic [NUM_PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [NUM_PORTS-1:0]             out_valid;
  logic [NUM_LINKS-1:0][1:0]        out_type;
  logic [NUM_LINKS-1:0]             out_vc;

  crossbar u_xbar (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sel       (sel),
    .in_flit   (xb_flit),
    .in_valid  (xb_valid),
    .in_type   (xb_type),
    .in_vc     (xb_vc),
    .out_flit  (out_flit),
    .out_valid (out_valid),
    .out_type  (out_type),
    .out_vc    (out_vc)
  );

  assign link_xp_out_flit = out_flit[PORT_XP];
  assign link_xp_out_valid = out_valid[PORT_XP];
  assign link_xp_out_type = out_type[PORT_XP];
  assign link_xp_out_vc = out_vc[PORT_XP];

  assign link_xn_out_flit = out_flit[PORT_XN];
  assign link_xn_out_valid = out_valid[PORT_XN];
  assign link_xn_out_type = out_type[PORT_XN];
  assign link_xn_out_vc = out_vc[PORT_XN];

  assign link_yp_out_flit = out_flit[PORT_YP];
  assign link_yp_out_valid = out_valid[PORT_YP];
  assign link_yp_out_type = out_type[PORT_YP];
  assign link_yp_out_vc = out_vc[PORT_YP];

  assign link_yn_out_flit = out_flit[PORT_YN];
  assign link_yn_out_valid = out_valid[PORT_YN];
  assign link_yn_out_type = out_type[PORT_YN];
  assign link_yn_out_vc = out_vc[PORT_YN];

  assign link_zp_out_flit = out_flit[PORT_ZP];
  assign link_zp_out_valid = out_valid[PORT_ZP];
  assign link_zp_out_type = out_type[PORT_ZP];
  assign link_zp_out_vc = out_vc[PORT_ZP];

  assign link_zn_out_flit = out_flit[PORT_ZN];
  assign link_zn_out_valid = out_valid[PORT_ZN];
  assign link_zn_out_type = out_type[PORT_ZN];
  assign link_zn_out_vc = out_vc[PORT_ZN];

  // ejection
  ejection #(
    .EJ_DEPTH (EJ_DEPTH)
  ) u_ej (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_flit       (out_flit[PORT_LOCAL]),
    .in_valid      (out_valid[PORT_LOCAL]),
    .noc_out_data  (noc_out_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .ej_free       (ej_free)
  );

  // registers
  reg_block u_regs (
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .scan_en    (scan_en),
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

endmodule
