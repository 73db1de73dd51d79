module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // handshake with the core
  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        busy,
  input  logic        answer,
  input  logic [31:0] answer_rdata
);

  logic busy_sync;
  logic answer_sync;
  logic accept;
  logic finish;
  logic hold_clk;
  logic rdata_clk;

  // these two run through a reset of this domain, so that they are valid at the first edge
  // out of it and an abandoned access that the core is still finishing holds off a new one
  sync2 u_busy_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (busy),
    .q     (busy_sync)
  );

  sync2 u_answer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (answer),
    .q     (answer_sync)
  );

  // a request is taken only while the core is idle
  assign accept = reg_req && !reg_ack && !request && !busy_sync && !answer_sync;
  assign finish = request && answer_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request held for the core
  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // read data, stable in the core while its answer is high
  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (finish || !rst_n),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= answer_rdata;
    end
  end

endmodule
