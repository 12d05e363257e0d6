// Behavioural model of the kit's fakeram_256x128 for simulation

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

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
