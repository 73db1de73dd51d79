module head_buffer #(
  parameter int PAIRS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 push,
  input  logic [127:0]               push_low,
  input  logic [127:0]               push_high,
  input  logic [1:0]                 push_type0,
  input  logic [1:0]                 push_type1,
  input  logic                       pop,
  output logic [$clog2(PAIRS+1)-1:0] count,
  output logic                       room,
  output logic                       next_valid,
  output logic [1:0]                 next_type,
  output logic [127:0]               head_flit
);

  localparam int PTR_W = $clog2(PAIRS);
  localparam int COUNT_W = $clog2(PAIRS + 1);

  // An entry holds the two flits of an SRAM word, or two single flits, low half first. The low
  // half only loads push_low, so only the high half needs a select.
  logic [PTR_W-1:0] head;
  logic             half;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] newest;
  logic             newest_single;
  logic             new_entry;
  logic [PTR_W-1:0] head_plus;
  logic [127:0]     low_q [PAIRS];
  logic [127:0]     high_q [PAIRS];
  logic [1:0]       low_type [PAIRS];
  logic [1:0]       high_type [PAIRS];
  logic [PAIRS-1:0] has_high;
  logic             can_merge;
  logic             merge;
  logic             at_end;
  logic             release_entry;
  logic [127:0]     high_flit;
  logic [1:0]       high_type_in;

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] index);
    return (index >= (PTR_W + 1)'(PAIRS)) ? PTR_W'(index - (PTR_W + 1)'(PAIRS)) : PTR_W'(index);
  endfunction

  assign head_plus = wrap({1'b0, head} + (PTR_W + 1)'(1));

  // a single flit fills the high half of the newest entry, but never the entry being read
  assign can_merge = (count > COUNT_W'(1)) && newest_single;
  assign merge = (push == 2'd1) && can_merge;
  assign new_entry = (push != 2'd0) && !merge;

  assign high_flit = (push == 2'd2) ? push_high : push_low;
  assign high_type_in = (push == 2'd2) ? push_type1 : push_type0;

  for (genvar e = 0; e < PAIRS; e++) begin : g_entry
    logic         gclk_low;
    logic         gclk_high;
    logic         load_new;
    logic         load_high;
    logic [127:0] low;
    logic [127:0] high;
    logic [1:0]   type0;
    logic [1:0]   type1;
    logic         pair;

    assign load_new = new_entry && (tail == PTR_W'(e));
    assign load_high = ((push == 2'd2) && (tail == PTR_W'(e))) || (merge && (newest == PTR_W'(e)));

    clock_gate u_gate_low (
      .clk     (clk),
      .en      (load_new),
      .test_en (scan_en),
      .gclk    (gclk_low)
    );

    clock_gate u_gate_high (
      .clk     (clk),
      .en      (load_high),
      .test_en (scan_en),
      .gclk    (gclk_high)
    );

    always_ff @(posedge gclk_low) begin
      low <= push_low;
      type0 <= push_type0;
    end

    always_ff @(posedge gclk_high) begin
      high <= high_flit;
      type1 <= high_type_in;
    end

    always_ff @(posedge clk) begin
      if (load_high) begin
        pair <= 1'b1;
      end else if (load_new) begin
        pair <= 1'b0;
      end
    end

    assign low_q[e] = low;
    assign high_q[e] = high;
    assign low_type[e] = type0;
    assign high_type[e] = type1;
    assign has_high[e] = pair;
  end

  // entries at the head, selected without reading past the last one
  logic [127:0] head_low;
  logic [127:0] head_high;
  logic [1:0]   head_low_type;
  logic [1:0]   head_high_type;
  logic [1:0]   second_low_type;
  logic         head_pair;

  always_comb begin
    head_low = '0;
    head_high = '0;
    head_low_type = '0;
    head_high_type = '0;
    second_low_type = '0;
    head_pair = 1'b0;
    for (int e = 0; e < PAIRS; e++) begin
      if (head == PTR_W'(e)) begin
        head_low = low_q[e];
        head_high = high_q[e];
        head_low_type = low_type[e];
        head_high_type = high_type[e];
        head_pair = has_high[e];
      end
      if (head_plus == PTR_W'(e)) begin
        second_low_type = low_type[e];
      end
    end
  end

  // read side
  assign at_end = half || !head_pair;
  assign release_entry = pop && at_end;
  assign room = (count != COUNT_W'(PAIRS)) || can_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      half <= 1'b0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        half <= !at_end;
      end
      if (release_entry) begin
        head <= head_plus;
      end
      if (new_entry) begin
        tail <= wrap({1'b0, tail} + (PTR_W + 1)'(1));
      end
      count <= count - COUNT_W'(release_entry) + COUNT_W'(new_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (new_entry) begin
      newest <= tail;
    end
    if (push != 2'd0) begin
      newest_single <= new_entry && (push == 2'd1);
    end
  end

  assign head_flit = half ? head_high : head_low;

  // head flit after this cycle's pop and push
  always_comb begin
    next_valid = 1'b1;
    next_type = half ? head_high_type : head_low_type;
    if (pop && !at_end) begin
      next_type = head_high_type;
    end else if (release_entry && (count != COUNT_W'(1))) begin
      next_type = second_low_type;
    end else if ((count == COUNT_W'(0)) || release_entry) begin
      next_valid = push != 2'd0;
      next_type = push_type0;
    end
  end

endmodule
