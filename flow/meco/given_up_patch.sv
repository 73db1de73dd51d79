// GIVEN_UP correction in the base netlist's terms, for the metal-only ECO
// The base's flops give only QN, so the link-end registers and the spare flops enter inverted. The given_up
// registers keep their data input from the base's own logic, which this patch then corrects.
module given_up_patch (
  input  logic [5:0][3:0]       given_next,
  input  logic [5:0][1:0]       slot_return_n,
  input  logic [5:0]            restart_in_n,
  input  logic [5:0]            ready_in_n,
  input  logic [5:0][1:0]       state_n,
  input  logic [5:0][1:0][2:0]  missing_n,
  output logic [5:0][3:0]       given_fixed,
  output logic [5:0][1:0][2:0]  missing_next
);

  localparam logic [1:0] RUN = 2'd2;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic              down;
      logic              zero;
      logic              stopping;
      logic [1:0][2:0]   missing_kept;

      down = ~state_n[k] != RUN;
      zero = down | ~restart_in_n[k] | ~ready_in_n[k];
      stopping = ~restart_in_n[k] & ~down;
      for (int v = 0; v < 2; v++) begin
        missing_kept[v] = ~missing_n[k][v];
        if (~slot_return_n[k][v] && missing_kept[v] != 3'd0) begin
          missing_kept[v] = missing_kept[v] - 3'd1;
        end
        missing_next[k][v] = zero ? 3'd7 : missing_kept[v];
      end
      given_fixed[k] = stopping ? given_next[k] - 4'(missing_kept[0]) - 4'(missing_kept[1]) : given_next[k];
    end
  end

endmodule
