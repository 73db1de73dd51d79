module lfsr (
  input  logic        clk,
  input  logic        rst_n,
  output logic [1:0]  pick
);

  logic [15:0] state;
  logic        feedback;

  // x^16 + x^14 + x^13 + x^11 + 1, maximal length

  assign feedback = state[15] ^ state[13] ^ state[12] ^ state[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 16'hace1;
    end else begin
      state <= {state[14:0], feedback};
    end
  end

  assign pick = state[1:0];

endmodule
