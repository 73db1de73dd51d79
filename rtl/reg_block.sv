module reg_block (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // core registers
  output logic [7:0]  node,
  input  logic [5:0]  drop,
  // injection SRAM access
  output logic        fw_req,
  output logic        fw_write,
  output logic        fw_seq,
  output logic [7:0]  fw_dest,
  output logic [31:0] fw_wdata,
  input  logic        fw_done,
  input  logic [31:0] fw_rdata
);

  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        busy;
  logic        answer;
  logic [31:0] answer_rdata;

  reg_port u_port (
    .clk          (clk_reg),
    .rst_n        (rst_reg_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .busy         (busy),
    .answer       (answer),
    .answer_rdata (answer_rdata)
  );

  reg_core u_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .request      (request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .busy         (busy),
    .answer       (answer),
    .answer_rdata (answer_rdata),
    .node         (node),
    .drop         (drop),
    .fw_req       (fw_req),
    .fw_write     (fw_write),
    .fw_seq       (fw_seq),
    .fw_dest      (fw_dest),
    .fw_wdata     (fw_wdata),
    .fw_done      (fw_done),
    .fw_rdata     (fw_rdata)
  );

endmodule
