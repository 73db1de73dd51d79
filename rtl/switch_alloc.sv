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
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] candidate;
  logic [15:0] fits_length;

  assign fits_length = {{(15 - MAX_LEN){1'b0}}, room_fits, 2'b00};

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_LINKS; o++) begin
        candidate[i][o] = req_valid[i] & in_free[i] & req_port[i][o]
                        & (req_two[i] ? has_two[o][req_vc[i]] : has_one[o][req_vc[i]]);
      end
      candidate[i][PORT_LOCAL] = req_valid[i] & in_free[i] & req_port[i][PORT_LOCAL]
                               & fits_length[req_len[i]];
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
