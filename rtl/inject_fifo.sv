module inject_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // local port
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  // oldest flit
  output logic         out_valid,
  output logic [127:0] out_flit,
  input  logic         out_take,
  // oldest head without a look-up
  output logic         head_valid,
  output logic [7:0]   head_dest,
  output logic [2:0]   head_len,
  input  logic         head_take
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [127:0]       entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   head_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] heads;
  logic [3:0]         in_left;
  logic               push;
  logic               push_head;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input logic [3:0] step);
    logic [PTR_W+3:0] sum;
    sum = (PTR_W + 4)'(ptr) + (PTR_W + 4)'(step);
    return PTR_W'(sum % (PTR_W + 4)'(DEPTH));
  endfunction

  assign push = noc_in_valid && noc_in_ready;
  assign push_head = push && (in_left == 4'd0);

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_ptr == PTR_W'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [127:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= noc_in_data;
    end

    assign entry[i] = word;
  end

  assign out_flit = entry[read_ptr];
  assign out_valid = (count != '0);
  assign head_dest = entry[head_ptr][abacus_pkg::DEST_LSB +: 8];
  assign head_len = entry[head_ptr][abacus_pkg::LEN_LSB +: 3];
  assign head_valid = (heads != '0);

  // occupancy and ready
  assign count_next = count + COUNT_W'(push) - COUNT_W'(out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      noc_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      noc_in_ready <= (count_next < COUNT_W'(DEPTH));
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      head_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr, 4'd1);
      end
      if (out_take) begin
        read_ptr <= advance(read_ptr, 4'd1);
      end
      if (head_take) begin
        head_ptr <= advance(head_ptr, 4'(head_len) + 4'd2);
      end
    end
  end

  // packet boundaries on the way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_left <= 4'd0;
      heads <= '0;
    end else begin
      if (push_head) begin
        in_left <= 4'(noc_in_data[abacus_pkg::LEN_LSB +: 3]) + 4'd1;
      end else if (push) begin
        in_left <= in_left - 4'd1;
      end
      heads <= heads + COUNT_W'(push_head) - COUNT_W'(head_take);
    end
  end

endmodule
