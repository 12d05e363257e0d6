// Behavioural model of the kit's fakeram7_128x64 for simulation

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // The idle run must never enable the macro outside MBIST, so any access after
  // the first 40 ns of that run is an error.
  bit idle_run;

  initial idle_run = $test$plusargs("test=idle");

  always @(posedge clk) begin
    if (idle_run && $realtime > 40.0 && ce_in) begin
      $error("%m enabled in the idle run");
    end
  end

endmodule
