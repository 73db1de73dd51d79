module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end
  end

endmodule
