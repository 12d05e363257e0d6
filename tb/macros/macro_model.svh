// Shared behaviour of the SRAM macro models

`ifndef MACRO_MODEL_SVH
`define MACRO_MODEL_SVH

// Every model instance takes the next fault site at time zero. A queue is used rather
// than a counter because it starts empty from any random start.
package macro_model_sites;

  string names [$];

  function automatic int register(input string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

endpackage

// A single-port macro is this model with both clocks and addresses tied together. With
// SHARED_PORT set, a write cycle also returns the old word but is not a read, so it
// neither sees the injected fault nor counts as the last read.
module macro_model_two_port #(
  parameter int WORDS = 32,
  parameter int BITS = 46,
  parameter bit SHARED_PORT = 1'b0
) (
  input  logic                     rclk,
  input  logic                     ren_in,
  input  logic [$clog2(WORDS)-1:0] raddr_in,
  output logic [BITS-1:0]          rdata_out,
  input  logic                     wclk,
  input  logic                     wen_in,
  input  logic [$clog2(WORDS)-1:0] waddr_in,
  input  logic [BITS-1:0]          wdata_in,
  input  logic [BITS-1:0]          wmask_in
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_fault;
  logic            read_access;

  assign read_access = ren_in && !(SHARED_PORT && wen_in);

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

  // The idle run must never enable a macro outside MBIST, so any access after the
  // first 40 ns of that run is an error.
  bit idle_run;

  initial idle_run = $test$plusargs("test=idle");

  always @(posedge wclk) begin
    if (idle_run && $realtime > 40.0 && wen_in) begin
      $error("%m written in the idle run");
    end
  end

  always @(posedge rclk) begin
    if (idle_run && $realtime > 40.0 && read_access) begin
      $error("%m read in the idle run");
    end
  end

  // Fault injection for the memory test fault run (+mbist_fault). Site k is faulty only
  // in memory test session k, a session starting with a write of address 0 while the
  // last read was elsewhere. Its reads of FAULT_ADDRESS then return bit FAULT_BIT
  // inverted and the stored word stays intact, like a sense amplifier fault, so a collar
  // sees the fault only when it really reads. Accesses in the first 40 ns come from a
  // random start before reset acts and are not counted.
  localparam int SITES = 26;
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
    site = macro_model_sites::register($sformatf("%m"));
    if (fault_run && site >= SITES) begin
      $error("%m: fault site %0d beyond the %0d sessions of the fault run", site, SITES);
    end
  end

  always @(posedge rclk) begin
    if (fault_run && $realtime > 40.0 && read_access) begin
      last_read <= int'(raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (fault_run && $realtime > 40.0 && wen_in && waddr_in == '0 && last_read != 0) begin
      session <= session + 1;
    end
  end

  assign read_fault = (fault_run && read_access && int'(raddr_in) == FAULT_ADDRESS && session == site)
      ? BITS'(1) << FAULT_BIT : '0;

endmodule

module macro_model_single_port #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  macro_model_two_port #(
    .WORDS(WORDS),
    .BITS(BITS),
    .SHARED_PORT(1'b1)
  ) u_model (
    .rclk(clk),
    .ren_in(ce_in),
    .raddr_in(addr_in),
    .rdata_out(rd_out),
    .wclk(clk),
    .wen_in(ce_in && we_in),
    .waddr_in(addr_in),
    .wdata_in(wd_in),
    .wmask_in('1)
  );

endmodule

`endif
