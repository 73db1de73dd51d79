module crossbar
  import abacus_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] sel,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]    in_flit,
  input  logic [NUM_PORTS-1:0]                in_valid,
  input  logic [NUM_PORTS-1:0][1:0]           in_type,
  input  logic [NUM_PORTS-1:0]                in_vc,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]    out_flit,
  output logic [NUM_PORTS-1:0]                out_valid,
  output logic [NUM_LINKS-1:0][1:0]           out_type,
  output logic [NUM_LINKS-1:0]                out_vc
);

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_out

    logic              load;
    logic [FLIT_W-1:0] flit;
    logic [FLIT_W-1:0] flit_q;
    logic              gclk;

    // one-hot and-or select
    always_comb begin
      flit = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        flit = flit | (in_flit[i] & {FLIT_W{sel[o][i]}});
      end
    end

    assign load = |(sel[o] & in_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= load;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      flit_q <= flit;
    end

    assign out_flit[o] = flit_q;

    if (o < NUM_LINKS) begin : g_link

      logic [1:0] flit_type;
      logic       vc;
      logic [1:0] flit_type_q;
      logic       vc_q;

      always_comb begin
        flit_type = '0;
        vc = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          flit_type = flit_type | (in_type[i] & {2{sel[o][i]}});
          vc = vc | (in_vc[i] & sel[o][i]);
        end
      end

      always_ff @(posedge gclk) begin
        flit_type_q <= flit_type;
        vc_q <= vc;
      end

      assign out_type[o] = flit_type_q;
      assign out_vc[o] = vc_q;
    end

  end

endmodule
