module ejection
  import abacus_pkg::*;
#(
  parameter int EJ_DEPTH = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [FLIT_W-1:0] in_flit,
  input  logic              in_valid,
  output logic [FLIT_W-1:0] noc_out_data,
  output logic              noc_out_valid,
  input  logic              noc_out_ready,
  output logic              ej_free
);

  // the noc_out register is the last of the EJ_DEPTH places
  localparam int DEPTH = EJ_DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [FLIT_W-1:0]            buffer [DEPTH];
  logic [DEPTH-1:0]             write_ptr;
  logic [DEPTH-1:0]             read_ptr;
  logic [COUNT_W-1:0]           count;

  logic empty;
  logic advance;
  logic bypass;
  logic push;
  logic pop;

  assign empty = count == '0;
  assign advance = ~noc_out_valid | noc_out_ready;
  assign bypass = advance & empty & in_valid;
  assign pop = advance & ~empty;
  assign push = in_valid & ~bypass;

  // buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic              gclk;
    logic [FLIT_W-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (push & write_ptr[e]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= in_flit;
    end

    assign buffer[e] = data;

  end

  logic [FLIT_W-1:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (buffer[e] & {FLIT_W{read_ptr[e]}});
    end
  end

  // noc_out register, loaded from the buffer head or straight from the crossbar
  logic out_load;
  logic out_gclk;

  assign out_load = pop | bypass;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    noc_out_data <= empty ? in_flit : head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_out_valid <= 1'b0;
      ej_free <= 1'b0;
    end else begin
      if (advance) begin
        noc_out_valid <= out_load;
      end
      ej_free <= noc_out_valid & noc_out_ready;
    end
  end

endmodule
