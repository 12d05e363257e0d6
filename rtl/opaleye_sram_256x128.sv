// 256x128 single-port SRAM with its MBIST collar

module opaleye_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         mbist_mode,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  output logic         mbist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  opaleye_mbist_collar #(
    .WIDTH(128),
    .ADDR_BITS(8)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(rdata),
    .mbist_mode(mbist_mode),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail)
  );

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
