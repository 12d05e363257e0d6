// Stub store: two event buffers, each copied into one 128x64 bank per lane
//
// An accepted stub is registered once and then written into the four banks of
// its buffer at address = stub ID, setting that ID's bit in the buffer's valid
// vector. Each lane reads only its own bank of a buffer, and only while that
// buffer is full, so reads and writes never meet on a bank. The valid bit is
// read by a flop at the same edge as the macro and returned with the data, and
// a buffer's vector is cleared in one cycle at its release and at core reset.

module opaleye_stub_store
  import opaleye_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // write requests from the input stage
  input  logic                      store_valid,
  input  logic                      store_close,
  input  logic                      store_buffer,
  input  logic [STUB_ID_BITS-1:0]   store_id,
  input  logic [BANK_WIDTH-2:0]     store_data,

  // buffer handshake with the candidate path
  output logic [1:0]                buffer_full,
  input  logic [1:0]                buffer_release,

  // lane reads
  input  logic [3:0]                bank_ren,
  input  logic [4*BANK_ADDR_BITS-1:0] bank_addr,
  output logic [4*BANK_WIDTH-1:0]   bank_data,

  // MBIST
  input  logic                      mbist_mode,
  input  logic                      mbist_valid,
  input  logic                      mbist_write,
  input  logic [MBIST_ADDR_BITS-1:0] mbist_addr,
  input  logic                      mbist_data,
  output logic                      mbist_fail
);

  logic                    write_valid;
  logic                    write_close;
  logic                    write_buffer;
  logic [STUB_ID_BITS-1:0] write_id;
  logic [BANK_WIDTH-2:0]   write_data;
  logic                    write_clk;
  logic                    write_enable;
  logic [1:0]              buffer_write;
  logic [1:0]              vector_clk;
  logic [1:0]              vector_enable;
  logic [127:0]            valid_vector [2];
  logic [3:0]              read_valid;
  logic [3:0]              read_buffer;
  logic [63:0]             bank_rdata [2][4];
  logic [7:0]              bank_fail;

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_close <= 1'b0;
    end else begin
      write_valid <= store_valid && store_id != STUB_ID_BITS'(EMPTY_STUB_ID);
      write_close <= store_valid && store_close;
    end
  end

  assign write_enable = store_valid || !rst_n;

  opaleye_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= store_buffer;
    write_id <= store_id;
    write_data <= store_data;
  end

  // buffer state
  assign buffer_write[0] = write_valid && !write_buffer;
  assign buffer_write[1] = write_valid && write_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (buffer_release[e]) begin
          buffer_full[e] <= 1'b0;
        end else if (write_close && write_buffer == e[0]) begin
          buffer_full[e] <= 1'b1;
        end
      end
    end
  end

  // valid vectors
  for (genvar e = 0; e < 2; e++) begin : g_vector
    logic [127:0] valid_bits;

    assign vector_enable[e] = !rst_n || buffer_write[e] || buffer_release[e];

    opaleye_clock_gate u_vector_gate (
      .clk(clk),
      .enable(vector_enable[e]),
      .test_mode(test_mode),
      .gated_clk(vector_clk[e])
    );

    always_ff @(posedge vector_clk[e]) begin
      if (!rst_n || buffer_release[e]) begin
        valid_bits <= '0;
      end else if (buffer_write[e]) begin
        valid_bits[write_id] <= 1'b1;
      end
    end

    assign valid_vector[e] = valid_bits;
  end

  // banks, bank (e, k) holds buffer e for lane k
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic                          lane_read;
      logic [BANK_ADDR_BITS-1:0]     lane_addr;

      assign lane_addr = bank_addr[k*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      assign lane_read = bank_ren[k] && lane_addr[BANK_ADDR_BITS-1] == e[0];

      opaleye_sram_128x64 u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .ce(buffer_write[e] || lane_read),
        .we(buffer_write[e]),
        .addr(buffer_write[e] ? write_id : lane_addr[STUB_ID_BITS-1:0]),
        .wdata({{(64-BANK_WIDTH+1){1'b0}}, write_data}),
        .rdata(bank_rdata[e][k]),
        .mbist_mode(mbist_mode),
        .mbist_valid(mbist_valid),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_fail(bank_fail[4*e+k])
      );
    end
  end

  assign mbist_fail = |bank_fail;

  // lane read data
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_valid[k] <= valid_vector[bank_addr[k*BANK_ADDR_BITS+BANK_ADDR_BITS-1]][bank_addr[k*BANK_ADDR_BITS +: STUB_ID_BITS]];
      read_buffer[k] <= bank_addr[k*BANK_ADDR_BITS+BANK_ADDR_BITS-1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read
    assign bank_data[k*BANK_WIDTH +: BANK_WIDTH] = {read_valid[k], read_buffer[k] ? bank_rdata[1][k][BANK_WIDTH-2:0] : bank_rdata[0][k][BANK_WIDTH-2:0]};
  end

endmodule
