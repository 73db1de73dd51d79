module reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // handshake with the register port
  input  logic        request,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        busy,
  output logic        answer,
  output logic [31:0] answer_rdata,
  // registers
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

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_SRAM,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        copy_clk;
  logic        sram_access;
  logic        node_access;
  logic        drop_access;
  logic [2:0]  drop_index;
  logic [15:0] drop_count [6];
  logic [31:0] local_rdata;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // sequence
  assign start = (state == IDLE) && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      answer <= 1'b0;
      fw_req <= 1'b0;
    end else begin
      fw_req <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            busy <= 1'b1;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (sram_access) begin
            fw_req <= 1'b1;
            state <= WAIT_SRAM;
          end else begin
            answer <= 1'b1;
            state <= ANSWER;
          end
        end
        WAIT_SRAM: begin
          if (fw_done) begin
            answer <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request_sync) begin
            busy <= 1'b0;
            answer <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // copy of the held request, taken once the synchronized request is seen
  clock_gate u_copy_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // decode
  assign node_access = (access_addr == 16'h0000);
  assign drop_access = (access_addr[15:3] == 13'h0002) && (access_addr[2:0] < 3'd6);
  assign drop_index = access_addr[2:0];
  assign sram_access = (access_addr[15:8] == 8'h01) || (access_addr[15:8] == 8'h02);

  assign fw_write = access_write;
  assign fw_seq = access_addr[9];
  assign fw_dest = access_addr[7:0];
  assign fw_wdata = access_wdata;

  // node address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node <= 8'd0;
    end else if ((state == EXECUTE) && node_access && access_write) begin
      node <= access_wdata[7:0];
    end
  end

  // drop counters, a pulse in the cycle of a write counts after the clear
  for (genvar k = 0; k < 6; k++) begin : g_drop
    logic clear;

    assign clear = (state == EXECUTE) && drop_access && access_write && (drop_index == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[k] <= 16'd0;
      end else if (clear) begin
        drop_count[k] <= 16'(drop[k]);
      end else if (drop[k] && (drop_count[k] != 16'hffff)) begin
        drop_count[k] <= drop_count[k] + 16'd1;
      end
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (node_access) begin
      local_rdata = {24'd0, node};
    end else if (drop_access) begin
      local_rdata = {16'd0, drop_count[drop_index]};
    end
  end

  // read data, held while the answer is high
  assign rdata_load = ((state == EXECUTE) && !sram_access) || ((state == WAIT_SRAM) && fw_done);
  assign rdata_next = (state == WAIT_SRAM) ? fw_rdata : local_rdata;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (rdata_load),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    answer_rdata <= rdata_next;
  end

endmodule
