// Clocks and resets
module rcu_clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic test_mode,
  output logic lite_clk,
  output logic lite_phase,
  output logic lite_rise,
  output logic core_reset,
  output logic core_reset_n,
  output logic core_hold,
  output logic core_hold_next,
  output logic lite_reset,
  output logic lite_hold_next,
  output logic lite_drop
);

  logic rst_core_first;
  logic rst_core;
  logic rst_lite_first;
  logic rst_lite;
  logic lite_reset_synchronized_n;
  logic divider_reset;
  logic divider_held;
  logic toggle;
  logic lite_hold;

  // register the core reset twice
  always_ff @(posedge clk) begin
    rst_core_first <= ~rst_n;
    rst_core <= rst_core_first;
    core_reset_n <= ~rst_core_first;
  end

  // Register the AXI4-Lite reset twice, and keep the lite domain in reset
  // while the divider is held, so that it leaves reset on the divided clock.
  always_ff @(posedge lite_clk) begin
    rst_lite_first <= ~s_axil_aresetn | divider_held;
    rst_lite <= rst_lite_first;
  end

  // Synchronize the AXI4-Lite reset into the core domain. It only starts
  // the divider's hold at power-on, when rst_lite_first has had no clock.
  rcu_synchronizer u_lite_reset_sync (
    .clk(clk),
    .data_in(s_axil_aresetn),
    .data_out(lite_reset_synchronized_n)
  );

  // The divider is held only while both domains are in reset, so that a
  // reset of either domain alone keeps lite_clk running in its phase. The
  // synchronized reset lags rst_lite_first by up to one core cycle, so it
  // counts only from the second cycle of the core reset. Once held, the
  // divider waits for the core reset to end.
  assign divider_reset = rst_core_first & (divider_held | rst_lite_first | (rst_core & ~lite_reset_synchronized_n));

  // Open the gate on every core edge while the divider is held, so that
  // the lite-domain registers are clocked into their reset. lite_phase stays
  // low until lite_clk divides by two again, so that a master outside that
  // phases on its first high cycle finds the divided clock.
  always_ff @(posedge clk) begin
    divider_held <= divider_reset;
    if (divider_reset) begin
      toggle <= 1'b1;
      lite_phase <= 1'b0;
      lite_rise <= 1'b0;
    end else begin
      toggle <= ~toggle;
      lite_phase <= ~toggle;
      lite_rise <= ~toggle;
    end
  end

  // divider
  rcu_clock_gate u_lite_gate (
    .clk(clk),
    .enable(toggle),
    .test_enable(test_mode),
    .gated_clk(lite_clk)
  );

  // core controls
  assign core_reset = rst_core;
  assign core_hold = rst_core_first | rst_core;
  assign core_hold_next = ~rst_n | rst_core_first;

  // lite controls
  assign lite_reset = rst_lite;
  assign lite_hold = rst_lite_first | lite_reset | core_hold;
  assign lite_drop = ~s_axil_aresetn | rst_lite_first | lite_reset;
  assign lite_hold_next = lite_hold | lite_drop | ~rst_n;

endmodule
