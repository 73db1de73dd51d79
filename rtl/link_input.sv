module link_input #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   node,
  input  logic [127:0] in_flit,
  input  logic         in_valid,
  input  logic [1:0]   in_type,
  input  logic         in_vc,
  input  logic [1:0]   in_credit,
  output logic [1:0]   out_credit,
  output logic [1:0]   slot_return,
  output logic         req_valid,
  output logic [6:0]   req_port,
  output logic         req_vc,
  output logic         req_src,
  output logic         req_two,
  output logic [3:0]   req_len,
  output logic         last,
  input  logic         grant,
  input  logic [1:0]   hold_valid,
  input  logic [1:0][3:0] hold_target,
  output logic [127:0] xb_flit,
  output logic         xb_valid,
  output logic [1:0]   xb_type,
  output logic         xb_vc,
  output logic         drop
);

  localparam logic [1:0] TYPE_HEAD = abacus_pkg::TYPE_HEAD;
  localparam logic [1:0] TYPE_TAIL = abacus_pkg::TYPE_TAIL;

  // port register
  logic [127:0] in_flit_q;
  logic         in_valid_q;
  logic [1:0]   in_type_q;
  logic         in_vc_q;

  always_ff @(posedge clk) begin
    in_flit_q <= in_flit;
    in_type_q <= in_type;
    in_vc_q <= in_vc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      slot_return <= '0;
    end else begin
      in_valid_q <= in_valid;
      slot_return <= in_credit;
    end
  end

  // packet framing and headless drop
  // A head inside an open packet is kept as a body flit, so heads, tails and descriptors stay in step.
  logic [1:0] open_q;
  logic       accept;
  logic       is_head;
  logic       is_tail;

  assign accept = in_valid_q && (open_q[in_vc_q] || (in_type_q == TYPE_HEAD));
  assign is_head = accept && !open_q[in_vc_q];
  assign is_tail = in_type_q == TYPE_TAIL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      drop <= 1'b0;
    end else begin
      if (accept) begin
        open_q[in_vc_q] <= !is_tail;
      end
      drop <= in_valid_q && !accept;
    end
  end

  // route compute on arriving heads
  logic [6:0] route_port;
  logic       route_vc;
  logic       route_two;
  logic [2:0] route_code;

  route_compute u_route (
    .node      (node),
    .dest      (in_flit_q[abacus_pkg::DEST_LSB +: 8]),
    .inter     (in_flit_q[abacus_pkg::INTER_LSB +: 8]),
    .phase_in  (in_vc_q),
    .in_port   (3'(PORT)),
    .out_port  (route_port),
    .out_vc    (route_vc),
    .two_slots (route_two)
  );

  always_comb begin
    route_code = '0;
    for (int o = 0; o < 7; o++) begin
      if (route_port[o]) begin
        route_code = 3'(o);
      end
    end
  end

  // packet descriptors, {port, vc, two, len code}
  // At most 7 packets per channel are in the unit, so 3-bit pointers never see a full queue.
  logic [7:0] desc_q [2][8];
  logic [2:0] desc_wr [2];
  logic [2:0] desc_rd [2];
  logic [2:0] desc_count [2];

  always_ff @(posedge clk) begin
    if (is_head) begin
      desc_q[in_vc_q][desc_wr[in_vc_q]] <= {route_code, route_vc, route_two, in_flit_q[abacus_pkg::LEN_LSB +: 3]};
    end
  end

  // send state
  logic       holding;
  logic       send_vc;
  logic       prefer;
  logic       considered;
  logic       sending;
  logic       consume;
  logic       hold_send;
  logic       refused;
  logic       prefer_next;
  logic       send_vc_next;
  logic [1:0] popped;
  logic [1:0] cand_valid;
  logic [7:0] cand [2];
  logic       pick;
  logic [7:0] pick_desc;
  logic [1:0] barred;
  logic [1:0] cand_open;

  assign sending = grant || holding;
  assign consume = sending && xb_valid;
  assign hold_send = sending && !last;
  assign refused = considered && !grant;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      desc_count[v] = desc_wr[v] - desc_rd[v];
      popped[v] = grant && (send_vc == 1'(v));
      cand_valid[v] = popped[v] ? (desc_count[v] > 3'd1) : (desc_count[v] != 3'd0);
      cand[v] = desc_q[v][desc_rd[v] + 3'(popped[v])];
    end
  end

  // A channel keeps off the output and channel that the other channel holds reserved. Both
  // possible heads are matched from registers, so the late grant only selects the answer.
  logic [1:0][1:0] on_target;
  logic [1:0][3:0] other_target;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      other_target[v] = hold_target[1 - v];
      for (int k = 0; k < 2; k++) begin
        on_target[v][k] = (desc_q[v][desc_rd[v] + 3'(k)][7:5] == other_target[v][3:1])
                        && ((other_target[v][3:1] == 3'(abacus_pkg::PORT_LOCAL))
                            || (desc_q[v][desc_rd[v] + 3'(k)][4] == other_target[v][0]));
      end
      barred[v] = hold_valid[1 - v] && on_target[v][popped[v]];
      cand_open[v] = cand_valid[v] && !barred[v];
    end
  end

  // offer the other channel after a grant or a refusal
  assign prefer_next = (grant || refused) ? !send_vc : prefer;
  assign pick = (cand_open == 2'b11) ? prefer_next : cand_open[1];
  assign pick_desc = cand[pick];
  assign send_vc_next = hold_send ? send_vc : req_src;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr[0] <= '0;
      desc_wr[1] <= '0;
      desc_rd[0] <= '0;
      desc_rd[1] <= '0;
      req_valid <= 1'b0;
      holding <= 1'b0;
      considered <= 1'b0;
      prefer <= 1'b0;
      send_vc <= 1'b0;
    end else begin
      if (is_head) begin
        desc_wr[in_vc_q] <= desc_wr[in_vc_q] + 3'd1;
      end
      if (grant) begin
        desc_rd[send_vc] <= desc_rd[send_vc] + 3'd1;
      end
      req_valid <= cand_open != 2'b00;
      holding <= hold_send;
      considered <= req_valid && !hold_send;
      prefer <= prefer_next;
      send_vc <= send_vc_next;
    end
  end

  always_ff @(posedge clk) begin
    req_src <= pick;
    req_port <= 7'(1) << pick_desc[7:5];
    req_vc <= pick_desc[4];
    req_two <= pick_desc[3];
    req_len <= {1'b0, pick_desc[2:0]} + 4'd2;
    if (!hold_send) begin
      xb_vc <= req_vc;
    end
  end

  // queues
  logic [1:0][127:0] head_flit;
  logic [1:0]        next_valid;
  logic [1:0][1:0]   next_type;

  vc_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enq_valid  (accept),
    .enq_vc     (in_vc_q),
    .enq_flit   (in_flit_q),
    .enq_tail   (is_tail),
    .pop        ({consume && send_vc, consume && !send_vc}),
    .urgent_vc  (send_vc),
    .head_flit  (head_flit),
    .next_valid (next_valid),
    .next_type  (next_type)
  );

  // crossbar side
  // The head of the requesting channel is shown before the grant arrives, so the flit is ready in
  // the grant cycle. The crossbar only takes it once the output is held.
  assign xb_flit = head_flit[send_vc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      last <= 1'b0;
      out_credit <= '0;
    end else begin
      xb_valid <= next_valid[send_vc_next];
      last <= next_valid[send_vc_next] && (next_type[send_vc_next] == TYPE_TAIL);
      out_credit <= {last && send_vc, last && !send_vc};
    end
  end

  always_ff @(posedge clk) begin
    xb_type <= next_type[send_vc_next];
  end

endmodule
