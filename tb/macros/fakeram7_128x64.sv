// Behavioural model of the kit's fakeram7_128x64 for simulation

// instances of this kind, numbered at time zero for the fault run; a queue starts empty
// from any random start
package fakeram7_128x64_sites;
  string names [$];
endpackage

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] read_fault;
  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ read_fault;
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

  // Fault injection for the memory test fault run (+mbist_fault). Instance k of this kind
  // is faulty only in memory test session FIRST_SITE + k, a session starting with a write
  // of address 0 while the last read was elsewhere. Its reads of FAULT_ADDRESS then return
  // bit FAULT_BIT inverted and the stored word stays intact, like a sense amplifier fault,
  // so a collar sees the fault only when it really reads. Accesses in the first 40 ns come
  // from a random start before reset acts and are not counted.
  localparam int FIRST_SITE = 0;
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
    site = FIRST_SITE + fakeram7_128x64_sites::names.size();
    fakeram7_128x64_sites::names.push_back($sformatf("%m"));
    if (fault_run && (site < FIRST_SITE || site >= FIRST_SITE + SITES)) begin
      $error("%m: fault site %0d outside %0d to %0d, so fault sessions overlap", site, FIRST_SITE, FIRST_SITE + SITES - 1);
    end
  end

  always @(posedge clk) begin
    if (fault_run && $realtime > 40.0 && ce_in) begin
      if (we_in && addr_in == '0 && last_read != 0) begin
        session <= session + 1;
      end
      if (!we_in) begin
        last_read <= int'(addr_in);
      end
    end
  end

  assign read_fault = (fault_run && !we_in && int'(addr_in) == FAULT_ADDRESS && session == site)
      ? 64'(1) << FAULT_BIT : '0;

endmodule
