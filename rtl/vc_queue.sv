module vc_queue #(
  parameter int HB_PAIRS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enq_valid,
  input  logic              enq_vc,
  input  logic [127:0]      enq_flit,
  input  logic              enq_tail,
  input  logic [1:0]        pop,
  input  logic              urgent_vc,
  output logic [1:0][127:0] head_flit,
  output logic [1:0]        next_valid,
  output logic [1:0][1:0]   next_type
);

  localparam int COUNT_W = $clog2(HB_PAIRS + 1);

  logic [5:0]   write_pos [2];
  logic [5:0]   read_pos [2];
  logic [127:0] pair_flit [2];
  logic [63:0]  tail_bits [2];
  logic [1:0]   fill_head;

  logic         read_busy;
  logic         read_vc_q;
  logic [1:0]   read_tails;

  logic [COUNT_W-1:0] hb_count [2];
  logic [1:0]         hb_room;
  logic [COUNT_W:0]   committed [2];
  logic [5:0]         queued [2];
  logic [1:0]         word_tails [2];
  logic [1:0]         landing;
  logic [1:0]         want_read;
  logic [1:0]         lone;
  logic [1:0]         store;

  logic         bypass;
  logic         write;
  logic         read;
  logic         read_vc;
  logic [255:0] rdata;

  // queue state per channel
  // A read waits for a free head buffer entry, counting the word still landing, in the occupancy
  // before this cycle's pop. Three words per channel cover two blocking write cycles that way, and
  // grant never reaches the SRAM pins.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      landing[v] = read_busy && (read_vc_q == 1'(v));
      committed[v] = {1'b0, hb_count[v]} + (COUNT_W + 1)'(landing[v]);
      want_read[v] = (queued[v][5:1] != 5'd0) && (committed[v] < (COUNT_W + 1)'(HB_PAIRS));
      lone[v] = (queued[v] == 6'd1) && !landing[v] && hb_room[v] && !(enq_valid && (enq_vc == 1'(v)));
    end
  end

  assign bypass = enq_valid && (queued[enq_vc] == 6'd0) && !landing[enq_vc] && hb_room[enq_vc];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      store[v] = enq_valid && !bypass && (enq_vc == 1'(v));
    end
  end

  // SRAM port, writes first
  // An empty queue always has an even write position, so a bypassed flit never writes.
  assign write = enq_valid && write_pos[enq_vc][0];
  assign read = !write && (want_read != 2'b00);
  assign read_vc = want_read[urgent_vc] ? urgent_vc : !urgent_vc;

  queue_ram u_ram (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? {enq_vc, write_pos[enq_vc][5:1]} : {read_vc, read_pos[read_vc][5:1]}),
    .wdata ({enq_flit, pair_flit[enq_vc]}),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_vc_q <= read_vc;
    read_tails <= word_tails[read_vc];
  end

  // per channel storage and head buffer
  for (genvar v = 0; v < 2; v++) begin : g_vc
    logic         gclk;
    logic [127:0] pair;
    logic [5:0]   queued_up;
    logic [5:0]   queued_down;
    logic [5:0]   queued_down2;
    logic [1:0]   push;
    logic [127:0] push_flit0;
    logic         tail0;
    logic [1:0]   type0;
    logic [1:0]   type1;

    clock_gate u_gate (
      .clk     (clk),
      .en      (store[v] && !write_pos[v][0]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      pair <= enq_flit;
    end

    assign pair_flit[v] = pair;

    always_ff @(posedge clk) begin
      if (store[v]) begin
        tail_bits[v][write_pos[v]] <= enq_tail;
      end
    end

    // occupancy kept as a register, with its sums formed ahead of the decisions
    assign queued_up = queued[v] + 6'd1;
    assign queued_down = queued[v] - 6'd1;
    assign queued_down2 = queued[v] - 6'd2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[v] <= '0;
      end else if (read && (read_vc == 1'(v))) begin
        queued[v] <= store[v] ? queued_down : queued_down2;
      end else if (store[v]) begin
        queued[v] <= queued_up;
      end else if (lone[v]) begin
        queued[v] <= queued_down;
      end
    end

    assign word_tails[v] = tail_bits[v][{read_pos[v][5:1], 1'b0} +: 2];

    // Even positions wait in the pair register, and an odd position writes the pair as one word.
    // After the lone flit of a pair register leaves, both positions skip ahead by one, so every
    // word in the SRAM holds two flits.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pos[v] <= '0;
        read_pos[v] <= '0;
      end else if (lone[v]) begin
        write_pos[v] <= write_pos[v] + 6'd1;
        read_pos[v] <= write_pos[v] + 6'd1;
      end else begin
        if (store[v]) begin
          write_pos[v] <= write_pos[v] + 6'd1;
        end
        if (read && (read_vc == 1'(v))) begin
          read_pos[v] <= read_pos[v] + 6'd2;
        end
      end
    end

    // fill from the SRAM, the pair register or the port register
    always_comb begin
      if (landing[v]) begin
        push = 2'd2;
        push_flit0 = rdata[127:0];
        tail0 = read_tails[0];
      end else if (lone[v]) begin
        push = 2'd1;
        push_flit0 = pair_flit[v];
        tail0 = tail_bits[v][read_pos[v]];
      end else begin
        push = {1'b0, bypass && (enq_vc == 1'(v))};
        push_flit0 = enq_flit;
        tail0 = enq_tail;
      end
    end

    // the flit after a tail is a head
    assign type0 = fill_head[v] ? abacus_pkg::TYPE_HEAD : (tail0 ? abacus_pkg::TYPE_TAIL : abacus_pkg::TYPE_BODY);
    assign type1 = tail0 ? abacus_pkg::TYPE_HEAD : (read_tails[1] ? abacus_pkg::TYPE_TAIL : abacus_pkg::TYPE_BODY);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_head[v] <= 1'b1;
      end else if (push == 2'd2) begin
        fill_head[v] <= read_tails[1];
      end else if (push == 2'd1) begin
        fill_head[v] <= tail0;
      end
    end

    head_buffer #(
      .PAIRS (HB_PAIRS)
    ) u_head (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .push          (push),
      .push_low      (push_flit0),
      .push_high     (rdata[255:128]),
      .push_type0    (type0),
      .push_type1    (type1),
      .pop           (pop[v]),
      .count         (hb_count[v]),
      .room          (hb_room[v]),
      .head_flit     (head_flit[v]),
      .next_valid    (next_valid[v]),
      .next_type     (next_type[v])
    );
  end

endmodule
