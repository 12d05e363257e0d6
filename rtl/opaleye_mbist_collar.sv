// MBIST collar of one SRAM: registered March operation, macro pin mux and local compare

module opaleye_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // functional side
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,

  // macro pins
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     macro_rdata,

  // MBIST broadcast
  input  logic                 mbist_mode,
  input  logic                 mbist_valid,
  input  logic                 mbist_write,
  input  logic [7:0]           mbist_addr,
  input  logic                 mbist_data,
  output logic                 mbist_fail
);

  logic                 test_clk;
  logic                 test_enable;
  logic                 op_valid;
  logic                 op_write;
  logic [ADDR_BITS-1:0] op_addr;
  logic                 op_data;
  logic                 compare_valid;
  logic                 compare_data;
  logic                 in_range;
  logic                 mismatch;

  // Clocked only in MBIST, during reset, and until a sticky fail has cleared
  // after MBIST mode falls.
  assign test_enable = mbist_mode || mbist_fail || !rst_n;

  opaleye_clock_gate u_test_gate (
    .clk(clk),
    .enable(test_enable),
    .test_mode(test_mode),
    .gated_clk(test_clk)
  );

  if (ADDR_BITS < 8) begin : g_range
    assign in_range = mbist_addr[7:ADDR_BITS] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // operation and compare pipeline
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      op_valid <= mbist_mode && mbist_valid && in_range;
      compare_valid <= op_valid && !op_write;
    end
  end

  always_ff @(posedge test_clk) begin
    op_write <= mbist_write;
    op_addr <= mbist_addr[ADDR_BITS-1:0];
    op_data <= mbist_data;
    compare_data <= op_data;
  end

  assign mismatch = macro_rdata != {WIDTH{compare_data}};

  always_ff @(posedge test_clk) begin
    if (!rst_n || !mbist_mode) begin
      mbist_fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

  // macro pins
  assign macro_ce = mbist_mode ? op_valid : ce;
  assign macro_we = mbist_mode ? op_write : we;
  assign macro_addr = mbist_mode ? op_addr : addr;
  assign macro_wdata = mbist_mode ? {WIDTH{op_data}} : wdata;

endmodule
