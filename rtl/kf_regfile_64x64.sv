// Merged stub list macro with its MBIST collar

module kf_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        mbist_mode,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  output logic        mbist_fail
);

  localparam int WIDTH = 64;
  localparam int DEPTH = 64;

  // collar registers, clocked only in MBIST and while a fail is still to be cleared
  logic       collar_clk;
  logic       operation_valid;
  logic       operation_write;
  logic [5:0] operation_addr;
  logic       operation_data;
  logic       check;
  logic       expected;

  opaleye_clock_gate u_collar_gate (
    .clk(clk),
    .enable(mbist_mode || mbist_fail || !rst_n),
    .test_mode(test_mode),
    .gated_clk(collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    if (!rst_n || !mbist_mode) begin
      operation_valid <= 1'b0;
      check <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      operation_valid <= mbist_valid && mbist_addr < 8'(DEPTH);
      check <= operation_valid && !operation_write;
      if (check && rdata != {WIDTH{expected}}) begin
        mbist_fail <= 1'b1;
      end
    end
    operation_write <= mbist_write;
    operation_addr <= mbist_addr[5:0];
    operation_data <= mbist_data;
    expected <= operation_data;
  end

  // macro, driven by the collar in MBIST
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  assign macro_wen = mbist_mode ? operation_valid && operation_write : wen;
  assign macro_waddr = mbist_mode ? operation_addr : waddr;
  assign macro_wdata = mbist_mode ? {WIDTH{operation_data}} : wdata;
  assign macro_ren = mbist_mode ? operation_valid && !operation_write : ren;
  assign macro_raddr = mbist_mode ? operation_addr : raddr;

  fakeregfile_64x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .wdata_in(macro_wdata),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wmask_in({WIDTH{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
