// Behavioural two-port model of fakeregfile_32x46 (pins as in the kit's LEF and Liberty)

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The idle run must never enable the macro outside MBIST, so any access after
  // the first 40 ns of that run is an error.
  bit idle_run;

  initial idle_run = $test$plusargs("test=idle");

  always @(posedge wclk) begin
    if (idle_run && $realtime > 40.0 && wen_in) begin
      $error("%m written in the idle run");
    end
  end

  always @(posedge rclk) begin
    if (idle_run && $realtime > 40.0 && ren_in) begin
      $error("%m read in the idle run");
    end
  end

endmodule
