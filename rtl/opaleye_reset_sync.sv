// Reset synchronizers and reset pipelines of both domains
//
// Both external resets are sampled by plain two-stage synchronizers on the
// ungated core clock, so assertion and release are both synchronous before any
// logic, gate enable or ready output sees them. The top logic, the root-gated
// blocks and the lanes take the core reset one flop later, and the lanes
// register it once more inside, so the root gates are held open for that depth
// plus one cycle after release. The control reset is stretched by two core
// cycles before its ctrl_clk flop, because the divider only starts once one of
// the resets is released, and the ctrl_clk logic must still see an edge in reset.

module opaleye_reset_sync (
  input  logic clk,
  input  logic ctrl_clk,
  input  logic core_rst_async_n,
  input  logic ctrl_rst_async_n,
  output logic core_rst_n,
  output logic both_rst_n,
  output logic core_reset_active,
  output logic ctrl_rst_n
);

  logic core_sync_n;
  logic ctrl_sync_n;
  logic core_delay_n;
  logic ctrl_delay1_n;
  logic ctrl_delay2_n;

  opaleye_sync u_core_sync (
    .clk(clk),
    .async_in(core_rst_async_n),
    .sync_out(core_sync_n)
  );

  opaleye_sync u_ctrl_sync (
    .clk(clk),
    .async_in(ctrl_rst_async_n),
    .sync_out(ctrl_sync_n)
  );

  assign both_rst_n = core_sync_n || ctrl_sync_n;

  // The stream ready flops and the gate enables see the synchronizer output a
  // cycle before the logic does, so no word is accepted at the edge that puts
  // the logic into reset.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    core_delay_n <= core_rst_n;
  end

  assign core_reset_active = !(core_sync_n && core_rst_n && core_delay_n);

  // control domain
  always_ff @(posedge clk) begin
    ctrl_delay1_n <= ctrl_sync_n;
    ctrl_delay2_n <= ctrl_delay1_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst_n <= ctrl_sync_n && ctrl_delay1_n && ctrl_delay2_n;
  end

endmodule
