// PLL_CONTROL register, lock synchronizer and lock-lost event.
module oga_pll_control (
  input  logic        pclk,
  input  logic        ref_clk,
  input  logic        power_on_rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [31:0] write_data,
  output logic        write_error,     // write_data would change enable or divider while the PLL runs
  output logic [31:0] control_value,
  input  logic        pll_lock,
  output logic        pll_reset,
  output logic        pll_enable,
  output logic [5:0]  pll_divider,
  output logic        lock_synchronized,
  output logic        lock_lost
);

  localparam logic [5:0] DIVIDER_RESET = 6'd11;

  logic hold_reset;
  logic reset_request;
  logic pll_running;
  logic lock_previous;

  // CONTROL REGISTER
  always_ff @(posedge pclk) begin
    if (!power_on_rst_n) begin
      hold_reset  <= 1'b1;
      pll_enable  <= 1'b0;
      pll_divider <= DIVIDER_RESET;
    end else if (write_enable) begin
      hold_reset <= write_data[0];
      if (hold_reset) begin
        pll_enable  <= write_data[1];
        pll_divider <= write_data[13:8];
      end
    end
  end

  assign write_error = ~hold_reset & ((write_data[1] != pll_enable) | (write_data[13:8] != pll_divider));

  assign control_value = {18'd0, pll_divider, 6'd0, pll_enable, hold_reset};

  // RESET RELEASE
  // Scan shift toggles the pclk cells, so the PLL is held in reset for the whole of test mode.
  assign reset_request = hold_reset | test_mode;

  // The PLL times its reset pin against ref_clk, so the request asserts the reset at once and releases it on a
  // ref_clk edge. The third stage keeps a release two reference periods after a write that also set the enable
  // and divider. test_mode enters with the request, not through the bypass, so that its fall is released alike.
  oga_reset_sync #(.STAGES(3)) u_release_sync (
    .clk          (ref_clk),
    .reset_n      (~reset_request),
    .test_mode    (1'b0),
    .test_reset_n (1'b0),
    .sync_reset_n (pll_running)
  );

  assign pll_reset = ~pll_running;

  // LOCK
  oga_sync #(.STAGES(2), .CLEAR_VALUE(1'b0)) u_lock_sync (
    .clk      (pclk),
    .clear_n  (power_on_rst_n),
    .data_in  (pll_lock),
    .data_out (lock_synchronized)
  );

  always_ff @(posedge pclk) begin
    lock_previous <= lock_synchronized;
  end

  assign lock_lost = lock_previous & ~lock_synchronized & ~reset_request & pll_enable;

endmodule
