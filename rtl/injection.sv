module injection #(
  parameter int INJ_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   node,
  // local port
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  // request to the allocator
  output logic         req_valid,
  output logic [6:0]   req_port,
  output logic         req_vc,
  output logic         req_two,
  output logic [3:0]   req_len,
  output logic         last,
  input  logic         grant,
  // crossbar input
  output logic [127:0] xb_flit,
  output logic         xb_valid,
  output logic [1:0]   xb_type,
  output logic         xb_vc,
  // firmware access to the injection SRAM
  input  logic         fw_req,
  input  logic         fw_write,
  input  logic         fw_seq,
  input  logic [7:0]   fw_dest,
  input  logic [31:0]  fw_wdata,
  output logic         fw_done,
  output logic [31:0]  fw_rdata
);

  // looked-up packets, including the one that requests
  localparam int QUEUE = 3;

  logic         fifo_valid;
  logic [127:0] fifo_flit;
  logic         fifo_take;
  logic         head_valid;
  logic [7:0]   head_dest;
  logic [2:0]   head_len;
  logic         head_take;
  logic         lookup_room;

  logic         read_inject;
  logic         stamp_valid;
  logic [7:0]   stamp_dest;
  logic [7:0]   stamp_inter;
  logic [15:0]  stamp_seq;
  logic [2:0]   stamp_len;

  logic [6:0]   route_port;
  logic         route_vc;
  logic         route_two;

  logic [QUEUE-1:0] queue_valid;
  logic [6:0]       queue_port  [QUEUE];
  logic             queue_vc    [QUEUE];
  logic             queue_two   [QUEUE];
  logic [3:0]       queue_len   [QUEUE];
  logic [7:0]       queue_inter [QUEUE];
  logic [15:0]      queue_seq   [QUEUE];
  logic [QUEUE-1:0] queue_below;
  logic [QUEUE-1:0] queue_above;
  logic [QUEUE-1:0] queue_load;
  logic [1:0]       queue_count;

  logic         xb_head;
  logic         xb_body;
  logic         xb_last;
  logic [3:0]   out_left;
  logic         xb_sent;
  logic         xb_free;
  logic         load_head;
  logic         load_body;
  logic         xb_clk;

  inject_fifo #(
    .DEPTH (INJ_FIFO_DEPTH)
  ) u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .noc_in_data  (noc_in_data),
    .noc_in_valid (noc_in_valid),
    .noc_in_ready (noc_in_ready),
    .out_valid    (fifo_valid),
    .out_flit     (fifo_flit),
    .out_take     (fifo_take),
    .head_valid   (head_valid),
    .head_dest    (head_dest),
    .head_len     (head_len),
    .head_take    (head_take)
  );

  // a look-up starts only if the queue will have room for its result
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign lookup_room = (3'(queue_count) + 3'(stamp_valid) + 3'(read_inject)) < 3'(QUEUE);

  inject_lookup u_lookup (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid && lookup_room),
    .head_dest   (head_dest),
    .head_len    (head_len),
    .head_take   (head_take),
    .read_inject (read_inject),
    .stamp_valid (stamp_valid),
    .stamp_dest  (stamp_dest),
    .stamp_inter (stamp_inter),
    .stamp_seq   (stamp_seq),
    .stamp_len   (stamp_len),
    .fw_req      (fw_req),
    .fw_write    (fw_write),
    .fw_seq      (fw_seq),
    .fw_dest     (fw_dest),
    .fw_wdata    (fw_wdata),
    .fw_done     (fw_done),
    .fw_rdata    (fw_rdata)
  );

  route_compute u_route (
    .node      (node),
    .dest      (stamp_dest),
    .inter     (stamp_inter),
    .phase_in  (1'b0),
    .in_port   (3'(abacus_pkg::PORT_LOCAL)),
    .out_port  (route_port),
    .out_vc    (route_vc),
    .two_slots (route_two)
  );

  // request queue, entry 0 drives the request
  assign queue_below = {queue_valid[QUEUE-2:0], 1'b1};
  assign queue_above = {1'b0, queue_valid[QUEUE-1:1]};

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    assign queue_load[i] = stamp_valid && (grant ? (queue_valid[i] && !queue_above[i]) : (!queue_valid[i] && queue_below[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end else if (grant) begin
        queue_valid[i] <= queue_above[i] || queue_load[i];
      end else begin
        queue_valid[i] <= queue_valid[i] || queue_load[i];
      end
    end

    if (i + 1 < QUEUE) begin : g_move
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_port[i] <= '0;
          queue_vc[i] <= 1'b0;
          queue_two[i] <= 1'b0;
          queue_len[i] <= '0;
        end else if (grant && queue_above[i]) begin
          queue_port[i] <= queue_port[i+1];
          queue_vc[i] <= queue_vc[i+1];
          queue_two[i] <= queue_two[i+1];
          queue_len[i] <= queue_len[i+1];
        end else if (queue_load[i]) begin
          queue_port[i] <= route_port;
          queue_vc[i] <= route_vc;
          queue_two[i] <= route_two && !route_port[abacus_pkg::PORT_LOCAL];
          queue_len[i] <= 4'(stamp_len) + 4'd2;
        end
      end

      always_ff @(posedge clk) begin
        if (grant && queue_above[i]) begin
          queue_inter[i] <= queue_inter[i+1];
          queue_seq[i] <= queue_seq[i+1];
        end else if (queue_load[i]) begin
          queue_inter[i] <= stamp_inter;
          queue_seq[i] <= stamp_seq;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_port[i] <= '0;
          queue_vc[i] <= 1'b0;
          queue_two[i] <= 1'b0;
          queue_len[i] <= '0;
        end else if (queue_load[i]) begin
          queue_port[i] <= route_port;
          queue_vc[i] <= route_vc;
          queue_two[i] <= route_two && !route_port[abacus_pkg::PORT_LOCAL];
          queue_len[i] <= 4'(stamp_len) + 4'd2;
        end
      end

      always_ff @(posedge clk) begin
        if (queue_load[i]) begin
          queue_inter[i] <= stamp_inter;
          queue_seq[i] <= stamp_seq;
        end
      end
    end
  end

  assign req_valid = queue_valid[0];
  assign req_port = queue_port[0];
  assign req_vc = queue_vc[0];
  assign req_two = queue_two[0];
  assign req_len = queue_len[0];

  // crossbar register
  // a head waits here for its grant so that it is on xb_* in the grant cycle, and body and
  // tail flits are loaded only after the grant and leave in the cycle after their load
  assign xb_sent = (xb_head && grant) || xb_body;
  assign xb_free = !(xb_head || xb_body) || xb_sent;
  assign load_head = xb_free && fifo_valid && (out_left == 4'd0) && queue_valid[0];
  assign load_body = xb_free && fifo_valid && (out_left != 4'd0);
  assign fifo_take = load_head || load_body;

  assign xb_valid = xb_sent;
  assign last = xb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_head <= 1'b0;
      xb_body <= 1'b0;
      xb_last <= 1'b0;
      out_left <= 4'd0;
      xb_type <= abacus_pkg::TYPE_BODY;
      xb_vc <= 1'b0;
    end else if (load_head) begin
      xb_head <= 1'b1;
      xb_body <= 1'b0;
      xb_last <= 1'b0;
      out_left <= 4'(fifo_flit[abacus_pkg::LEN_LSB +: 3]) + 4'd1;
      xb_type <= abacus_pkg::TYPE_HEAD;
      xb_vc <= queue_vc[0];
    end else if (load_body) begin
      xb_head <= 1'b0;
      xb_body <= 1'b1;
      xb_last <= (out_left == 4'd1);
      out_left <= out_left - 4'd1;
      xb_type <= (out_left == 4'd1) ? abacus_pkg::TYPE_TAIL : abacus_pkg::TYPE_BODY;
    end else if (xb_sent) begin
      xb_head <= 1'b0;
      xb_body <= 1'b0;
      xb_last <= 1'b0;
    end
  end

  clock_gate u_xb_gate (
    .clk     (clk),
    .en      (fifo_take),
    .test_en (scan_en),
    .gclk    (xb_clk)
  );

  // stamp src, inter and seq into the head
  always_ff @(posedge xb_clk) begin
    if (load_head) begin
      xb_flit <= {fifo_flit[127:abacus_pkg::LEN_LSB], queue_seq[0], node, queue_inter[0], fifo_flit[abacus_pkg::DEST_LSB +: 8]};
    end else begin
      xb_flit <= fifo_flit;
    end
  end

endmodule
