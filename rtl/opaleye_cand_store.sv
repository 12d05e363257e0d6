// Candidate store: one 256x128 macro per event buffer, writes registered ahead of reads

module opaleye_cand_store
  import opaleye_pkg::*;
#(
  localparam int STORE_BITS = 10 + SEED_BITS + LAYERS * STUB_ID_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // write from the finder, done in the next cycle
  input  logic                  write_valid,
  input  logic                  write_buffer,
  input  logic [7:0]            write_addr,
  input  logic [STORE_BITS-1:0] write_data,
  output logic [1:0]            write_busy,

  // read from the dispatcher, only into a macro without a write due
  input  logic                  read_valid,
  input  logic                  read_buffer,
  input  logic [7:0]            read_addr,
  output logic [STORE_BITS-1:0] read_data,

  // MBIST
  input  logic                  mbist_mode,
  input  logic                  mbist_valid,
  input  logic                  mbist_write,
  input  logic [7:0]            mbist_addr,
  input  logic                  mbist_data,
  output logic                  mbist_fail
);

  logic                  write_clock;
  logic                  pending_valid;
  logic                  pending_buffer;
  logic [7:0]            pending_addr;
  logic [STORE_BITS-1:0] pending_data;
  logic                  read_select;
  logic [CAND_WIDTH-1:0] macro_rdata [2];
  logic [1:0]            macro_fail;

  // write register
  opaleye_clock_gate u_gate_write (
    .clk(clk),
    .enable(!rst_n || write_valid),
    .test_mode(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    pending_buffer <= write_buffer;
    pending_addr <= write_addr;
    pending_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  assign write_busy[0] = pending_valid && !pending_buffer;
  assign write_busy[1] = pending_valid && pending_buffer;

  // macros; a stored word is {zero, several, closing, link, seed, stub IDs with 127 for empty}
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_busy[buffer];
    assign read_here = read_valid && read_buffer == 1'(buffer);

    opaleye_sram_256x128 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .ce(write_here || read_here),
      .we(write_here),
      .addr(write_here ? pending_addr : read_addr),
      .wdata({{(CAND_WIDTH-STORE_BITS){1'b0}}, pending_data}),
      .rdata(macro_rdata[buffer]),
      .mbist_mode(mbist_mode),
      .mbist_valid(mbist_valid),
      .mbist_write(mbist_write),
      .mbist_addr(mbist_addr),
      .mbist_data(mbist_data),
      .mbist_fail(macro_fail[buffer])
    );
  end

  // read data of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else if (read_valid) begin
      read_select <= read_buffer;
    end
  end

  assign read_data = macro_rdata[read_select][STORE_BITS-1:0];
  assign mbist_fail = |macro_fail;

endmodule
