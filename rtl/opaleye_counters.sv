// Event counters of the register map
//
// The counters run on the core clock, so two pulses within one ctrl_clk period
// are both counted. The AXI read mux samples them directly, because ctrl_clk is
// divided from the same tree.

module opaleye_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        count_event,
  input  logic        count_candidate,
  input  logic        count_group,
  input  logic        count_track,
  input  logic [3:0]  count_missing,
  input  logic        count_overflow,
  input  logic [1:0]  count_dropped,
  output logic [31:0] events,
  output logic [31:0] candidates,
  output logic [31:0] groups,
  output logic [31:0] tracks,
  output logic [31:0] missing,
  output logic [31:0] overflow,
  output logic [31:0] dropped
);

  localparam int COUNTERS = 7;

  logic [3:0]  increment [COUNTERS];
  logic [31:0] value [COUNTERS];

  assign increment[0] = 4'(count_event);
  assign increment[1] = 4'(count_candidate);
  assign increment[2] = 4'(count_group);
  assign increment[3] = 4'(count_track);
  assign increment[4] = count_missing;
  assign increment[5] = 4'(count_overflow);
  assign increment[6] = 4'(count_dropped);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    opaleye_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || clear || increment[i] != 4'd0),
      .test_mode(test_mode),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[i]);
      end
    end

    assign value[i] = count;
  end

  assign events = value[0];
  assign candidates = value[1];
  assign groups = value[2];
  assign tracks = value[3];
  assign missing = value[4];
  assign overflow = value[5];
  assign dropped = value[6];

endmodule
