// Behavioural two-port model of fakeregfile_64x64 (pins as in the kit's LEF and Liberty)

// instances of this kind, numbered at time zero for the fault run; a queue starts empty
// from any random start
package fakeregfile_64x64_sites;
  string names [$];
endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] read_fault;
  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] ^ read_fault;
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

  // Fault injection for the memory test fault run (+mbist_fault). Instance k of this kind
  // is faulty only in memory test session FIRST_SITE + k, a session starting with a write
  // of address 0 while the last read was elsewhere. Its reads of FAULT_ADDRESS then return
  // bit FAULT_BIT inverted and the stored word stays intact, like a sense amplifier fault,
  // so a collar sees the fault only when it really reads. Accesses in the first 40 ns come
  // from a random start before reset acts and are not counted.
  localparam int FIRST_SITE = 10;
  localparam int SITES = 8;
  localparam int FAULT_ADDRESS = 9;
  localparam int FAULT_BIT = 5;

  bit fault_run;
  int site;
  int session;
  int last_read;

  initial begin
    fault_run = $test$plusargs("mbist_fault");
    session = -1;
    last_read = -1;
    site = FIRST_SITE + fakeregfile_64x64_sites::names.size();
    fakeregfile_64x64_sites::names.push_back($sformatf("%m"));
    if (fault_run && (site < FIRST_SITE || site >= FIRST_SITE + SITES)) begin
      $error("%m: fault site %0d outside %0d to %0d, so fault sessions overlap", site, FIRST_SITE, FIRST_SITE + SITES - 1);
    end
  end

  always @(posedge rclk) begin
    if (fault_run && $realtime > 40.0 && ren_in) begin
      last_read <= int'(raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (fault_run && $realtime > 40.0 && wen_in && waddr_in == '0 && last_read != 0) begin
      session <= session + 1;
    end
  end

  assign read_fault = (fault_run && int'(raddr_in) == FAULT_ADDRESS && session == site)
      ? 64'(1) << FAULT_BIT : '0;

endmodule
