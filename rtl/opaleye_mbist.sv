// MBIST controller: March C- broadcast to every collar of the top and the lanes
//
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
// up(r0), over 256 addresses, one operation per cycle. Each collar compares its
// own read data, so only sticky fail flags come back. After the last operation
// the controller waits DRAIN cycles for the slowest compare to land before it
// raises done.

module opaleye_mbist
  import opaleye_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       mbist_mode_async,
  input  logic                       mbist_start_async,
  output logic                       mbist_mode,
  output logic                       mbist_valid,
  output logic                       mbist_write,
  output logic [MBIST_ADDR_BITS-1:0] mbist_addr,
  output logic                       mbist_data,
  input  logic [5:0]                 fails,
  output logic                       done,
  output logic                       fail,
  output logic                       running
);

  localparam int DRAIN = 16;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_ELEMENT = 3'd6;

  logic                       start_sync;
  logic                       start_previous;
  logic                       start;
  logic                       test_clk;
  logic                       test_enable;
  logic [2:0]                 element;
  logic [MBIST_ADDR_BITS-1:0] address;
  logic                       second;
  logic                       two_operations;
  logic                       descending;
  logic                       read_value;
  logic                       operation_write;
  logic                       operation_data;
  logic                       element_end;
  logic [MBIST_ADDR_BITS-1:0] address_end;

  // mode and start synchronizers
  opaleye_sync u_mode_sync (
    .clk(clk),
    .async_in(mbist_mode_async),
    .sync_out(mbist_mode)
  );

  opaleye_sync u_start_sync (
    .clk(clk),
    .async_in(mbist_start_async),
    .sync_out(start_sync)
  );

  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start = mbist_mode && start_sync && !start_previous && !running && !done;

  // sequence
  assign test_enable = !rst_n || mbist_mode || running || done || fail;

  opaleye_clock_gate u_test_gate (
    .clk(clk),
    .enable(test_enable),
    .test_mode(test_mode),
    .gated_clk(test_clk)
  );

  assign two_operations = element != 3'd0 && element < LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign operation_write = element == 3'd0 || second;
  assign operation_data = (element == 3'd0) ? 1'b0 : (second ? !read_value : read_value);
  assign address_end = (element == DRAIN_ELEMENT) ? MBIST_ADDR_BITS'(DRAIN - 1) : (descending ? '0 : '1);
  assign element_end = address == address_end && (second || !two_operations);

  always_ff @(posedge test_clk) begin
    if (!rst_n || !mbist_mode) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      mbist_valid <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      mbist_valid <= element != DRAIN_ELEMENT;
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          if (element == DRAIN_ELEMENT) begin
            running <= 1'b0;
            done <= 1'b1;
            fail <= |fails;
          end
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // broadcast
  always_ff @(posedge test_clk) begin
    mbist_write <= operation_write;
    mbist_addr <= address;
    mbist_data <= operation_data;
  end

endmodule
