// Clock root: ctrl_clk divider and the root gates of the lanes, stub store and candidate path
//
// ctrl_clk is the core clock through a gate whose enable toggles every cycle,
// so both clocks share one tree. The root gate enables are registered here on
// the ungated root branch, because an enable launched from the balanced tree
// would lose the clock insertion delay. Every enable is forced on during the
// stretched core reset and while MBIST mode is on.

module opaleye_clock_root (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       both_rst_n,
  input  logic       core_reset_active,
  input  logic       mbist_mode,
  input  logic [3:0] lane_wake,
  input  logic       stub_wake,
  input  logic       path_wake,
  output logic       ctrl_clk,
  output logic       ctrl_phase,
  output logic [3:0] lane_clk,
  output logic       stub_clk,
  output logic       path_clk,
  output logic       stub_clock_on,
  output logic       path_clock_on
);

  logic       ctrl_divider;
  logic [3:0] lane_clock_on;
  logic       force_on;

  // divide by two
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      ctrl_divider <= 1'b0;
    end else begin
      ctrl_divider <= !ctrl_divider;
    end
  end

  // The divider is high in the core cycle that ends with a ctrl_clk edge.
  assign ctrl_phase = ctrl_divider;

  // While both resets are asserted the divider is held, so the gate is forced
  // open and the control flops see their synchronous reset at the core rate.
  opaleye_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_divider || !both_rst_n),
    .test_mode(test_mode),
    .gated_clk(ctrl_clk)
  );

  // root gate enables
  assign force_on = core_reset_active || mbist_mode;

  always_ff @(posedge clk) begin
    lane_clock_on <= lane_wake | {4{force_on}};
    stub_clock_on <= stub_wake || force_on;
    path_clock_on <= path_wake || force_on;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_gate
    opaleye_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_clock_on[k]),
      .test_mode(test_mode),
      .gated_clk(lane_clk[k])
    );
  end

  opaleye_clock_gate u_stub_gate (
    .clk(clk),
    .enable(stub_clock_on),
    .test_mode(test_mode),
    .gated_clk(stub_clk)
  );

  opaleye_clock_gate u_path_gate (
    .clk(clk),
    .enable(path_clock_on),
    .test_mode(test_mode),
    .gated_clk(path_clk)
  );

endmodule
