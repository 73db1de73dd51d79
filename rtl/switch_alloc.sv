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
  input  logic [NUM_PORTS-1:0]                req_src,
  input  logic [NUM_PORTS-1:0]                req_two,
  input  logic [NUM_PORTS-1:0][3:0]           req_len,
  input  logic [NUM_PORTS-1:0]                last,
  input  logic [NUM_LINKS-1:0][1:0]           slot_return,
  input  logic                                ej_free,
  output logic [NUM_PORTS-1:0]                grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel,
  output logic [NUM_PORTS-1:0][1:0]           hold_valid,
  output logic [NUM_PORTS-1:0][1:0][3:0]      hold_target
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

  // reservations are made per output, for the output channel of the owner's request
  localparam int COUNT_W = $clog2(WAIT_LIMIT);
  localparam int LEVEL_W = $clog2(HOLD_DOUBLINGS + 1);
  localparam int HOLD_W = $clog2(HOLD_LIMIT) + HOLD_DOUBLINGS;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] barred;
  logic [NUM_LINKS-1:0][NUM_PORTS-1:0][1:0] bar;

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
          open_one[i][o][v] = has_one[o][v] & ~bar[o][i][v];
          open_two[i][o][v] = has_two[o][v] & ~bar[o][i][v];
        end
        candidate[i][o] = req_valid[i] & in_free[i] & req_port[i][o]
                        & (req_two[i] ? open_two[i][o][req_vc[i]] : open_one[i][o][req_vc[i]]);
      end
      candidate[i][PORT_LOCAL] = req_valid[i] & in_free[i] & req_port[i][PORT_LOCAL]
                               & fits_length[req_len[i]] & ~barred[PORT_LOCAL][i];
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
  // the wavefront. A reservation therefore ends in the cycle after its owner's grant, and one taken
  // in the cycle of that grant stands for that cycle only.
  // Each input channel keeps its own wait count, hold level and reservation, so the other channel's
  // grants neither clear them nor end the reservation, and a reservation that waits on a silent
  // output does not keep the other channel from reserving.
  logic [NUM_PORTS-1:0][1:0][COUNT_W-1:0] wait_count;
  logic [NUM_PORTS-1:0][1:0]              at_limit;
  logic [NUM_PORTS-1:0][1:0][LEVEL_W-1:0] level;
  logic [NUM_PORTS-1:0][1:0]              shown;
  logic [NUM_PORTS-1:0][1:0]              granted;
  logic [NUM_PORTS-1:0][1:0]              seen_shown;
  logic [NUM_PORTS-1:0][1:0][3:0]         wait_target;
  logic [NUM_PORTS-1:0][3:0]              seen_code;
  logic [NUM_PORTS-1:0]                   waiting;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    seen_port;
  logic [NUM_PORTS-1:0]                   seen_vc;
  logic [NUM_PORTS-1:0]                   seen_two;
  logic [NUM_PORTS-1:0][1:0]              wait_two;
  logic [NUM_PORTS-1:0]                   owner_two;
  logic [NUM_LINKS-1:0]                   owner_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    cool_owner;
  logic [NUM_PORTS-1:0]                   cool_owner_granted;
  logic [NUM_PORTS-1:0][1:0]              slowed;
  logic [NUM_PORTS-1:0]                   seen_src;
  logic [NUM_PORTS-1:0]                   reserved;
  logic [NUM_PORTS-1:0]                   owner_vc;
  logic [NUM_PORTS-1:0]                   owner_src;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    last_owner;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    last_src;
  logic [NUM_PORTS-1:0][HOLD_W-1:0]       hold_time;
  logic [NUM_PORTS-1:0][HOLD_W-1:0]       hold_mask;
  logic [NUM_PORTS-1:0][LEVEL_W-1:0]      hold_level;
  logic [NUM_PORTS-1:0]                   cooling;
  logic [NUM_PORTS-1:0]                   returned;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    holder;
  logic [NUM_PORTS-1:0]                   released;
  logic [NUM_PORTS-1:0]                   time_up;
  logic [NUM_PORTS-1:0]                   expired;
  logic [NUM_PORTS-1:0]                   cooled;
  logic [NUM_PORTS-1:0]                   open_output;
  logic [NUM_PORTS-1:0][1:0]              holding;
  logic [NUM_PORTS-1:0][1:0]              owner_granted;
  logic [NUM_PORTS-1:0][1:0]              timed_out;
  logic [NUM_PORTS-1:0][1:0]              ready_to_claim;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][1:0] channel_claim;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    claim;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    claim_src;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    taker;
  logic [NUM_PORTS-1:0]                   taken;
  logic [NUM_PORTS-1:0]                   taken_src;
  logic [NUM_PORTS-1:0]                   taken_vc;
  logic [NUM_PORTS-1:0]                   taken_two;
  logic [NUM_PORTS-1:0][LEVEL_W-1:0]      taken_level;
  logic [NUM_PORTS-1:0][1:0]              took;
  logic [NUM_PORTS-1:0][1:0][3:0]         took_target;

  // A request counts in every cycle in which the allocator takes it and does not grant it, the
  // cycle in which the input's previous tail crosses included.
  assign waiting = req_valid & in_free;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int c = 0; c < 2; c++) begin
        shown[i][c] = waiting[i] & (req_src[i] == 1'(c));
        granted[i][c] = grant[i] & (seen_src[i] == 1'(c));
      end
    end
  end

  // Claims read each channel's target as last offered, kept from a registered copy of the request
  // so that req_port and req_vc drive one more load each. A channel at the limit can therefore claim
  // in any cycle, not only in those in which its input offers it. The target code is 2 * output +
  // channel, the ejection output 12.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_shown <= '0;
    end else begin
      seen_shown <= shown;
    end
  end

  always_ff @(posedge clk) begin
    seen_port <= req_port;
    seen_vc <= req_vc;
    seen_src <= req_src;
    seen_two <= req_two;
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      seen_code[i] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        seen_code[i] = seen_code[i] | ({4{seen_port[i][o]}} & 4'(2 * o + ((o < NUM_LINKS) ? int'(seen_vc[i]) : 0)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (seen_shown[i][c]) begin
          wait_target[i][c] <= seen_code[i];
          wait_two[i][c] <= seen_two[i];
        end
      end
    end
  end

  // returned slots of the owner's channel, and places of the ejection buffer
  always_comb begin
    for (int o = 0; o < NUM_LINKS; o++) begin
      returned[o] = slot_return[o][owner_vc[o]];
    end
    returned[PORT_LOCAL] = ej_free;
  end

  // owners, and the end by grant or by time
  // The hold counts the cycles since the owner's output channel last returned a slot (the ejection
  // buffer a place), so a reservation runs out only where nothing comes back. A run-out closes the
  // output to new reservations for COOLING cycles, in which packets that continue in their ring can
  // take the freed slot. A return during cooling shows an output that is slow rather than held up by
  // the reservations of a loaded ring, whose next return comes only after its free slot has passed
  // the other routers. Only then does the level of the channel that ran out rise, which doubles its
  // next hold, until its grant.
  always_comb begin
    owner_granted = holding & granted;
    for (int o = 0; o < NUM_PORTS; o++) begin
      hold_mask[o] = HOLD_W'((HOLD_LIMIT << hold_level[o]) - 1);
      holder[o] = ~barred[o] & {NUM_PORTS{reserved[o]}};
      released[o] = 1'b0;
      cool_owner_granted[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        released[o] = released[o] | (holder[o][i] & owner_granted[i][owner_src[o]]);
        cool_owner_granted[o] = cool_owner_granted[o] | (cool_owner[o][i] & granted[i][owner_src[o]]);
      end
      time_up[o] = reserved[o] & ((hold_time[o] & hold_mask[o]) == hold_mask[o]) & ~returned[o];
      expired[o] = time_up[o] & ~released[o];
      cooled[o] = cooling[o] & (hold_time[o] == HOLD_W'(COOLING - 1));
      open_output[o] = (~reserved[o] & ~cooling[o]) | released[o];
    end
  end

  always_comb begin
    slowed = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        slowed[i][owner_src[o]] = slowed[i][owner_src[o]] | (cool_owner[o][i] & cooling[o] & returned[o]);
      end
    end
  end

  // A reservation bars the owner's output channel to other inputs throughout, so that returned slots
  // build up for the owner, and the output's other channel only while the owner has the slots that it
  // needs. The other channel's packets then cannot keep the output busy whenever the owner is offered,
  // and do not wait while the owner waits for slots.
  always_comb begin
    for (int o = 0; o < NUM_LINKS; o++) begin
      owner_ready[o] = owner_two[o] ? has_two[o][owner_vc[o]] : has_one[o][owner_vc[o]];
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int v = 0; v < 2; v++) begin
          bar[o][i][v] = barred[o][i] & ((owner_vc[o] == 1'(v)) | owner_ready[o]);
        end
      end
    end
  end

  // new owners in rotating order, starting after the output's previous owner, one reservation per
  // input channel
  // Where both channels of one input claim one output, the one that did not hold it last for that
  // input goes first.
  always_comb begin
    ready_to_claim = at_limit & ~holding & ~granted;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int c = 0; c < 2; c++) begin
          channel_claim[o][i][c] = ready_to_claim[i][c] & (wait_target[i][c][3:1] == 3'(o)) & open_output[o];
        end
        claim[o][i] = |channel_claim[o][i];
        claim_src[o][i] = (channel_claim[o][i] == 2'b11) ? ~last_src[o][i] : channel_claim[o][i][1];
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        taker[o][i] = claim[o][i];
        for (int j = 0; j < NUM_PORTS; j++) begin
          for (int l = 0; l < NUM_PORTS; l++) begin
            if (j != i && (j + NUM_PORTS - l - 1) % NUM_PORTS < (i + NUM_PORTS - l - 1) % NUM_PORTS) begin
              taker[o][i] = taker[o][i] & ~(claim[o][j] & last_owner[o][l]);
            end
          end
        end
      end
      taken[o] = |claim[o];
      taken_src[o] = |(taker[o] & claim_src[o]);
      taken_vc[o] = 1'b0;
      taken_two[o] = 1'b0;
      taken_level[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (taker[o][i]) begin
          taken_vc[o] = wait_target[i][claim_src[o][i]][0];
          taken_two[o] = wait_two[i][claim_src[o][i]];
          taken_level[o] = level[i][claim_src[o][i]];
        end
      end
    end
  end

  always_comb begin
    took = '0;
    took_target = '0;
    timed_out = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int c = 0; c < 2; c++) begin
          if (taker[o][i] && claim_src[o][i] == 1'(c)) begin
            took[i][c] = 1'b1;
            took_target[i][c] = wait_target[i][c];
          end
        end
        timed_out[i][owner_src[o]] = timed_out[i][owner_src[o]] | (holder[o][i] & expired[o]);
      end
    end
  end

  // wait counts and hold levels of each input channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      at_limit <= '0;
      level <= '0;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int c = 0; c < 2; c++) begin
          if (granted[i][c]) begin
            wait_count[i][c] <= '0;
            at_limit[i][c] <= 1'b0;
          end else if (shown[i][c] && !at_limit[i][c]) begin
            wait_count[i][c] <= wait_count[i][c] + COUNT_W'(1);
            at_limit[i][c] <= wait_count[i][c] == COUNT_W'(WAIT_LIMIT - 1);
          end
          if (granted[i][c]) begin
            level[i][c] <= '0;
          end else if (slowed[i][c] && level[i][c] != LEVEL_W'(HOLD_DOUBLINGS)) begin
            level[i][c] <= level[i][c] + LEVEL_W'(1);
          end
        end
      end
    end
  end

  // each channel's reservation, also shown to the input so that its other channel keeps off the
  // output channel whose slots build up for the owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= took | (holding & ~owner_granted & ~timed_out);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (took[i][c]) begin
          hold_target[i][c] <= took_target[i][c];
        end
      end
    end
  end

  assign hold_valid = holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barred <= '0;
      reserved <= '0;
      owner_vc <= '0;
      owner_src <= '0;
      owner_two <= '0;
      cool_owner <= '0;
      hold_time <= '0;
      hold_level <= '0;
      cooling <= '0;
      last_src <= '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        last_owner[o] <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      end
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (taken[o]) begin
          barred[o] <= ~taker[o];
          reserved[o] <= 1'b1;
          owner_vc[o] <= taken_vc[o];
          owner_src[o] <= taken_src[o];
          owner_two[o] <= taken_two[o];
          hold_level[o] <= taken_level[o];
          hold_time[o] <= '0;
          last_owner[o] <= taker[o];
          for (int i = 0; i < NUM_PORTS; i++) begin
            if (taker[o][i]) begin
              last_src[o][i] <= claim_src[o][i];
            end
          end
        end else if (released[o] || expired[o] || cooled[o]) begin
          barred[o] <= '0;
          reserved[o] <= 1'b0;
          hold_time[o] <= '0;
          cooling[o] <= expired[o];
          cool_owner[o] <= expired[o] ? holder[o] : '0;
        end else if (cooling[o] && (returned[o] || cool_owner_granted[o])) begin
          cool_owner[o] <= '0;
          hold_time[o] <= hold_time[o] + HOLD_W'(1);
        end else if (reserved[o] && returned[o]) begin
          hold_time[o] <= '0;
        end else if (reserved[o] || cooling[o]) begin
          hold_time[o] <= hold_time[o] + HOLD_W'(1);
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
