// Behavioural model of the PLL macro for simulation.
module oga_pll #(
  parameter real REFERENCE_PERIOD_PS = 10000.0  // 100 MHz reference
) (
  input  logic       ref_clk,
  output logic       clk_out,
  input  logic       pll_reset,
  input  logic       pll_enable,
  input  logic [5:0] pll_divider,
  output logic       pll_lock
);

  timeunit 1ps;
  timeprecision 1fs;

  logic       stopped;
  logic       reference_lost = 1'b0;
  logic [6:0] reference_edges;
  int         reference_count = 0;
  int         reference_checked = 0;
  logic       oscillator = 1'b0;
  int         ratio;
  real        half_period;

  assign stopped = pll_reset | ~pll_enable | reference_lost;

  // REFERENCE WATCH
  // Lock falls when the reference has shown no rising edge for two of its periods, as a real loop loses
  // lock when its reference stops; it is acquired again after the reference returns.
  always @(posedge ref_clk) begin
    reference_count <= reference_count + 1;
  end

  always begin
    #(2.0 * REFERENCE_PERIOD_PS);
    reference_lost    = reference_count == reference_checked;
    reference_checked = reference_count;
  end

  // LOCK
  always @(posedge ref_clk or posedge stopped) begin
    if (stopped) begin
      reference_edges <= 7'd0;
      pll_lock        <= 1'b0;
    end else if (!pll_lock) begin
      reference_edges <= reference_edges + 7'd1;
      pll_lock        <= reference_edges == 7'd63;
    end
  end

  // OUTPUT
  // Each reference edge starts a fresh burst of output cycles, so the output keeps the reference
  // phase without drift. The model takes the reference period from its parameter, not from the pin.
  always @(posedge ref_clk) begin
    if (!stopped && (pll_lock || reference_edges == 7'd63)) begin
      ratio       = (pll_divider == 6'd0) ? 1 : int'(pll_divider);
      half_period = REFERENCE_PERIOD_PS / (2.0 * ratio);
      for (int cycle = 0; cycle < ratio; cycle++) begin
        oscillator = 1'b1;
        #(half_period);
        oscillator = 1'b0;
        if (cycle < ratio - 1) begin
          #(half_period);
        end
      end
    end
  end

  assign clk_out = oscillator & pll_lock & ~stopped;

  // CONTROL PIN CHECKS
  // The macro registers its control pins on ref_clk. A release of pll_reset must come from a register on ref_clk,
  // and the enable and divider must have settled a reference period before it.
  localparam real RELEASE_DELAY_PS = 1000.0;  // clock-to-output and wire

  real reference_edge_time = -1.0;
  real control_change_time = -1.0e15;
  real release_time;

  always @(posedge ref_clk) begin
    reference_edge_time = $realtime;
  end

  initial begin
    forever begin
      @(pll_enable or pll_divider);
      control_change_time = $realtime;
    end
  end

  // The release is judged 1 ps late, so that a reference edge or a control change in its own time step counts
  // whichever the simulator runs first. Checks start at the first reference edge.
  always @(negedge pll_reset) begin
    if (pll_reset === 1'b0 && reference_edge_time >= 0.0) begin
      release_time = $realtime;
      #1;
      if (release_time - reference_edge_time > RELEASE_DELAY_PS) begin
        $error("oga_pll: pll_reset released at %0.3f ns, %0.3f ns after the last ref_clk rise (maximum %0.3f ns)",
               release_time / 1000.0, (release_time - reference_edge_time) / 1000.0, RELEASE_DELAY_PS / 1000.0);
      end
      if (release_time - control_change_time < REFERENCE_PERIOD_PS) begin
        $error("oga_pll: pll_reset released at %0.3f ns, %0.3f ns after an enable or divider change (minimum %0.3f ns)",
               release_time / 1000.0, (release_time - control_change_time) / 1000.0, REFERENCE_PERIOD_PS / 1000.0);
      end
    end
  end

endmodule
