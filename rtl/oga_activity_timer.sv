// Keeps a root clock gate open for a fixed number of cycles after the last activity.
module oga_activity_timer #(
  parameter int HOLD_CYCLES = 8,
  parameter int COUNT_WIDTH = 4   // holds HOLD_CYCLES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic activity,
  output logic enable
);

  logic [COUNT_WIDTH-1:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (activity) begin
      remaining <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  // The reset term lets every flop behind the gate see the synchronous reset. It comes from a register beside
  // the gate, because the gate is clocked far ahead of the reset synchronizer across the die. The gate then
  // opens one cycle after the core reset asserts and closes one cycle after it ends. The register also takes the
  // activity, which the timer holds anyway, so that it differs from the other gates' registers: synthesis merges
  // equal registers into one, whose output would cross the die to every gate.
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= ~rst_n | activity;
  end

  assign enable = activity | (remaining != '0) | in_reset;

endmodule
