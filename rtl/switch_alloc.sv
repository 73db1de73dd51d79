module switch_alloc
  import abacus_pkg::*;
#(
  parameter int EJ_DEPTH = 13
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                req_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] req_port,
  input  logic [NUM_PORTS-1:0]                req_vc,
  input  logic [NUM_PORTS-1:0]                req_two,
  input  logic [NUM_PORTS-1:0][3:0]           req_len,
  input  logic [NUM_PORTS-1:0]                last,
  input  logic [NUM_LINKS-1:0][1:0]           slot_return,
  input  logic                                ej_free,
  output logic [NUM_PORTS-1:0]                grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel
);

  localparam int ROOM_W = $clog2(EJ_DEPTH + 1);

  logic [NUM_PORTS-1:0] in_busy;
  logic [NUM_PORTS-1:0] out_busy;
  logic [NUM_PORTS-1:0] diagonal;

  logic [NUM_LINKS-1:0][1:0][2:0] slots;
  logic [NUM_LINKS-1:0][1:0]      has_one;
  logic [NUM_LINKS-1:0][1:0]      has_two;
  logic [NUM_LINKS-1:0][1:0]      slot_take;

  logic [ROOM_W-1:0]  room;
  logic [MAX_LEN:2]   room_fits;
  logic [3:0]         room_take;

  // reservation targets, 2 * output + channel for the links, then the ejection output
  localparam int TARGETS = 2 * NUM_LINKS + 1;
  localparam int TARGET_EJECT = 2 * NUM_LINKS;
  localparam int COUNT_W = $clog2(WAIT_LIMIT);
  localparam int HOLD_W = $clog2(HOLD_LIMIT);

  logic [TARGETS-1:0][NUM_PORTS-1:0] barred;

  // release of held inputs and outputs
  logic [NUM_PORTS-1:0] in_free;
  logic [NUM_PORTS-1:0] owner_last;
  logic [NUM_PORTS-1:0] out_free;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      owner_last[o] = |(sel[o] & last);
    end
  end

  assign in_free = ~in_busy | last;
  assign out_free = ~out_busy | owner_last;

  // eligible requests, [input][output], without the output's own release
  // The reservation mask enters on the data side of the slot multiplexer, because req_vc and
  // req_two arrive late from the far inputs and must keep their single gate level.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][1:0] open_one;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0][1:0] open_two;
  logic [15:0] fits_length;

  assign fits_length = {{(15 - MAX_LEN){1'b0}}, room_fits, 2'b00};

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          open_one[i][o][v] = has_one[o][v] & ~barred[2 * o + v][i];
          open_two[i][o][v] = has_two[o][v] & ~barred[2 * o + v][i];
        end
        candidate[i][o] = req_valid[i] & in_free[i] & req_port[i][o]
                        & (req_two[i] ? open_two[i][o][req_vc[i]] : open_one[i][o][req_vc[i]]);
      end
      candidate[i][PORT_LOCAL] = req_valid[i] & in_free[i] & req_port[i][PORT_LOCAL]
                               & fits_length[req_len[i]] & ~barred[TARGET_EJECT][i];
    end
  end

  // wavefront, cell (i, o) on diagonal (i + o) mod 7
  // The leading diagonal moves on only in a cycle with a grant. Moving it every cycle locks it to
  // 7-flit packets, and one input can then win a contested output again and again.
  // each input requests one output, so no cell loses its row token, and the column tokens are
  // found in parallel instead of rippling through seven diagonals, to keep the grant in one cycle
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          ahead[o][i][j] = 1'b0;
          for (int lead = 0; lead < NUM_PORTS; lead++) begin
            if ((j + o + NUM_PORTS - lead) % NUM_PORTS < (i + o + NUM_PORTS - lead) % NUM_PORTS) begin
              ahead[o][i][j] = ahead[o][i][j] | diagonal[lead];
            end
          end
        end
      end
    end
  end

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] column;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] win;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        column[o][i] = candidate[i][o];
      end
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        win[i][o] = out_free[o] & candidate[i][o] & ~|(column[o] & ahead[o][i]);
      end
    end
  end

  // next grant state
  logic [NUM_PORTS-1:0]                input_won;
  logic [NUM_PORTS-1:0]                output_won;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel_next;
  logic [NUM_LINKS-1:0][1:0]           slot_take_next;
  logic [3:0]                          room_take_next;

  always_comb begin
    output_won = '0;
    room_take_next = '0;
    slot_take_next = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      input_won[i] = |win[i];
      output_won = output_won | win[i];
      room_take_next = room_take_next | (req_len[i] & {4{win[i][PORT_LOCAL]}});
      for (int o = 0; o < NUM_LINKS; o++) begin
        slot_take_next[o][0] = slot_take_next[o][0] | (win[i][o] & ~req_vc[i]);
        slot_take_next[o][1] = slot_take_next[o][1] | (win[i][o] & req_vc[i]);
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        sel_next[o][i] = win[i][o] | (sel[o][i] & ~owner_last[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      sel <= '0;
      in_busy <= '0;
      out_busy <= '0;
      diagonal <= 7'b0000001;
    end else begin
      grant <= input_won;
      sel <= sel_next;
      in_busy <= input_won | (in_busy & ~last);
      out_busy <= output_won | (out_busy & ~owner_last);
      if (|input_won) begin
        diagonal <= {diagonal[NUM_PORTS-2:0], diagonal[NUM_PORTS-1]};
      end
    end
  end

  // reservations
  // This logic starts from registers only, the registered grant included, to add no load behind
  // the wavefront. A reservation therefore ends in the cycle after its owner wins, and one taken
  // in the cycle that its owner wins stands for that cycle only.
  logic [NUM_PORTS-1:0][COUNT_W-1:0]   wait_count;
  logic [NUM_PORTS-1:0]                at_limit;
  logic [NUM_PORTS-1:0]                seen_waiting;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] seen_port;
  logic [NUM_PORTS-1:0]                seen_vc;
  logic [TARGETS-1:0]                  reserved;
  logic [TARGETS-1:0][HOLD_W-1:0]      hold_time;
  logic [TARGETS-1:0]                  cooling;
  logic [NUM_PORTS-1:0]                waiting;
  logic [NUM_PORTS-1:0]                ready_to_claim;
  logic [NUM_PORTS-1:0][TARGETS-1:0]   seen_target;
  logic [TARGETS-1:0][NUM_PORTS-1:0]   holder;
  logic [NUM_PORTS-1:0]                holding;
  logic [NUM_PORTS-1:0]                holding_end;
  logic [NUM_PORTS-1:0]                took;
  logic [TARGETS-1:0]                  released;
  logic [TARGETS-1:0]                  time_up;
  logic [TARGETS-1:0]                  expired;
  logic [TARGETS-1:0]                  cooled;
  logic [TARGETS-1:0]                  open_target;
  logic [TARGETS-1:0][NUM_PORTS-1:0]   claim;
  logic [TARGETS-1:0][NUM_PORTS-1:0]   taker;
  logic [TARGETS-1:0]                  taken;
  logic [NUM_PORTS-1:0][1:0]           expired_request;
  logic [NUM_PORTS-1:0]                wait_restart;

  assign waiting = req_valid & ~in_busy;

  // Claims read a registered copy of the request, so that req_port and req_vc drive one more load
  // each. An input therefore reserves the target of the request that brought it to the limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_waiting <= '0;
    end else begin
      seen_waiting <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    seen_port <= req_port;
    seen_vc <= req_vc;
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        seen_target[i][2 * o] = seen_port[i][o] & ~seen_vc[i];
        seen_target[i][2 * o + 1] = seen_port[i][o] & seen_vc[i];
      end
      seen_target[i][TARGET_EJECT] = seen_port[i][PORT_LOCAL];
    end
  end

  // owners, and the end by grant or by time
  // A target whose reservation ran out stays closed for WAIT_LIMIT cycles (cooling). Restarting
  // the waiting inputs alone leaves out one that was showing its other channel in that cycle.
  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      holder[t] = ~barred[t] & {NUM_PORTS{reserved[t]}};
      released[t] = |(holder[t] & grant);
      time_up[t] = reserved[t] & (hold_time[t] == HOLD_W'(HOLD_LIMIT - 1));
      expired[t] = time_up[t] & ~released[t];
      cooled[t] = cooling[t] & (hold_time[t] == HOLD_W'(WAIT_LIMIT - 1));
      open_target[t] = (~reserved[t] & ~cooling[t]) | released[t];
    end
  end

  // new owners, lowest input first, one reservation per input
  assign ready_to_claim = seen_waiting & ~in_busy & at_limit & ~holding;

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        claim[t][i] = ready_to_claim[i] & seen_target[i][t] & open_target[t];
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        taker[t][i] = claim[t][i];
        for (int j = 0; j < i; j++) begin
          taker[t][i] = taker[t][i] & ~claim[t][j];
        end
      end
      taken[t] = |claim[t];
    end
  end

  always_comb begin
    took = '0;
    holding_end = grant;
    for (int t = 0; t < TARGETS; t++) begin
      took = took | taker[t];
      holding_end = holding_end | (holder[t] & {NUM_PORTS{time_up[t]}});
    end
  end

  // an end by time restarts its owner and every input now requesting that target
  // Both channels are matched first and req_vc picks one at the end, as one more load. The
  // owner's restart ignores its grant, which clears the count anyway.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      expired_request[i][0] = req_port[i][PORT_LOCAL] & expired[TARGET_EJECT];
      expired_request[i][1] = req_port[i][PORT_LOCAL] & expired[TARGET_EJECT];
      for (int o = 0; o < NUM_LINKS; o++) begin
        expired_request[i][0] = expired_request[i][0] | (req_port[i][o] & expired[2 * o]);
        expired_request[i][1] = expired_request[i][1] | (req_port[i][o] & expired[2 * o + 1]);
      end
      wait_restart[i] = (waiting[i] & expired_request[i][req_vc[i]]) | holding_end[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      at_limit <= '0;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[i] || wait_restart[i]) begin
          wait_count[i] <= '0;
          at_limit[i] <= 1'b0;
        end else if (waiting[i] && !at_limit[i]) begin
          wait_count[i] <= wait_count[i] + COUNT_W'(1);
          at_limit[i] <= wait_count[i] == COUNT_W'(WAIT_LIMIT - 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= took | (holding & ~holding_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barred <= '0;
      reserved <= '0;
      hold_time <= '0;
      cooling <= '0;
    end else begin
      for (int t = 0; t < TARGETS; t++) begin
        if (taken[t]) begin
          barred[t] <= ~taker[t];
          reserved[t] <= 1'b1;
          hold_time[t] <= '0;
        end else if (released[t] || expired[t] || cooled[t]) begin
          barred[t] <= '0;
          reserved[t] <= 1'b0;
          hold_time[t] <= '0;
          cooling[t] <= expired[t];
        end else if (reserved[t] || cooling[t]) begin
          hold_time[t] <= hold_time[t] + HOLD_W'(1);
        end
      end
    end
  end

  // slot and room counters
  // a grant leaves its counter one cycle after the grant edge, which no grant can see because the
  // output stays held in that cycle (a head is never a tail)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_take <= '0;
      room_take <= '0;
    end else begin
      slot_take <= slot_take_next;
      room_take <= room_take_next;
    end
  end

  logic [NUM_LINKS-1:0][1:0][2:0] slots_next;

  always_comb begin
    for (int o = 0; o < NUM_LINKS; o++) begin
      for (int v = 0; v < 2; v++) begin
        slots_next[o][v] = slots[o][v] - 3'(slot_take[o][v]) + 3'(slot_return[o][v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          slots[o][v] <= 3'(SLOTS);
          has_one[o][v] <= 1'b1;
          has_two[o][v] <= 1'b1;
        end
      end
    end else begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        for (int v = 0; v < 2; v++) begin
          slots[o][v] <= slots_next[o][v];
          has_one[o][v] <= slots_next[o][v] != 3'd0;
          has_two[o][v] <= slots_next[o][v] > 3'd1;
        end
      end
    end
  end

  logic [ROOM_W-1:0] room_next;

  assign room_next = room - ROOM_W'(room_take) + ROOM_W'(ej_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= ROOM_W'(EJ_DEPTH);
      for (int n = 2; n <= MAX_LEN; n++) begin
        room_fits[n] <= EJ_DEPTH >= n;
      end
    end else begin
      room <= room_next;
      for (int n = 2; n <= MAX_LEN; n++) begin
        room_fits[n] <= room_next >= ROOM_W'(n);
      end
    end
  end

endmodule
