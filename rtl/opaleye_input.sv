// Input stage: west ports, stub writes into the stub buffers, candidate forwarding
//
// Each stream runs on its own. A stub event opens in the buffer named by the write
// pointer once that buffer has been released, and its first word is written in the same
// cycle. The tag and begun flag of each buffer go to the candidate path, where the events
// are paired. After a core reset, a stream whose source was inside an event discards its
// words through the next end-of-event word, counted as dropped.

module opaleye_input
  import opaleye_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    both_rst_n,
  input  logic                    core_reset_active,
  input  logic                    test_mode,
  input  logic                    mbist_mode,

  // west ports
  input  logic                    stub_valid,
  output logic                    stub_ready,
  input  logic [STUB_WIDTH-1:0]   stub_data,
  input  logic                    cand_valid,
  output logic                    cand_ready,
  input  logic [CAND_WIDTH-1:0]   cand_data,

  // root gates
  input  logic                    stub_clock_on,
  input  logic                    path_clock_on,
  output logic                    stub_wake,
  output logic                    cand_wake,

  // stub store
  input  logic [1:0]              stub_buffer_full,
  input  logic [1:0]              stub_release,
  output logic                    store_valid,
  output logic                    store_close,
  output logic                    store_buffer,
  output logic [STUB_ID_BITS-1:0] store_id,
  output logic [BANK_WIDTH-2:0]   store_data,

  // stub events for pairing
  output logic [2*TAG_BITS-1:0]   stub_tags,
  output logic [1:0]              stub_begun,

  // candidate path
  output logic                    path_cand_valid,
  input  logic                    path_cand_ready,
  output logic [CAND_WIDTH-1:0]   path_cand_data,

  // counter
  input  logic                    pair_dropped,
  output logic [1:0]              count_dropped
);

  logic                  stub_allow;
  logic                  cand_allow;
  logic                  stub_head_valid;
  logic [STUB_WIDTH-1:0] stub_head;
  logic                  stub_take;
  logic                  stub_mid;
  logic                  stub_port_wake;
  logic                  cand_head_valid;
  logic [CAND_WIDTH-1:0] cand_head;
  logic                  cand_take;
  logic                  cand_mid;
  logic                  cand_port_wake;

  logic                  stub_open;
  logic                  stub_discard;
  logic                  cand_discard;
  logic                  fill_buffer;
  logic                  stub_eoe;
  logic                  cand_eoe;
  logic                  stub_write;
  logic                  stub_start;
  logic                  stub_discard_end;
  logic                  cand_discard_end;
  logic                  control_clk;
  logic                  control_enable;

  // ports
  assign stub_allow = !core_reset_active && !mbist_mode && !(&stub_buffer_full);
  assign cand_allow = !core_reset_active && !mbist_mode;

  opaleye_input_port #(
    .WIDTH(STUB_WIDTH),
    .EOE(STUB_EOE)
  ) u_stub_port (
    .clk(clk),
    .rst_n(rst_n),
    .both_rst_n(both_rst_n),
    .test_mode(test_mode),
    .allow(stub_allow),
    .port_valid(stub_valid),
    .port_ready(stub_ready),
    .port_data(stub_data),
    .head_valid(stub_head_valid),
    .head_data(stub_head),
    .head_take(stub_take),
    .wake(stub_port_wake),
    .mid_event(stub_mid)
  );

  opaleye_input_port #(
    .WIDTH(CAND_WIDTH),
    .EOE(CAND_EOE)
  ) u_cand_port (
    .clk(clk),
    .rst_n(rst_n),
    .both_rst_n(both_rst_n),
    .test_mode(test_mode),
    .allow(cand_allow),
    .port_valid(cand_valid),
    .port_ready(cand_ready),
    .port_data(cand_data),
    .head_valid(cand_head_valid),
    .head_data(cand_head),
    .head_take(cand_take),
    .wake(cand_port_wake),
    .mid_event(cand_mid)
  );

  // Keep the gate behind each port open for a word that may land in the input
  // register at this edge, because its ready was high.
  assign stub_wake = stub_port_wake || stub_ready;
  assign cand_wake = cand_port_wake || cand_ready;

  // stub writes; the first word of an event waits for a released buffer
  assign stub_eoe = stub_head[STUB_EOE];
  assign stub_write = stub_head_valid && !stub_discard && (stub_open || !stub_begun[fill_buffer]) && stub_clock_on;
  assign stub_start = stub_write && !stub_open;
  assign stub_take = stub_head_valid && (stub_discard || stub_write);
  assign stub_discard_end = stub_take && stub_discard && stub_eoe;

  assign store_valid = stub_write;
  assign store_close = stub_eoe;
  assign store_buffer = fill_buffer;
  assign store_id = stub_head[STUB_ID_LSB +: STUB_ID_BITS];
  assign store_data = {stub_head[STUB_LAYER_LSB +: 3], stub_head[STUB_R_LSB+R_BITS-1:0]};

  // candidate words
  assign cand_eoe = cand_head[CAND_EOE];
  assign path_cand_valid = cand_head_valid && !cand_discard && path_clock_on;
  assign cand_take = cand_head_valid && (cand_discard || (path_clock_on && path_cand_ready));
  assign cand_discard_end = cand_take && cand_discard && cand_eoe;
  assign path_cand_data = cand_head;

  // stream state
  assign control_enable = !rst_n || stub_head_valid || cand_head_valid || (|stub_release) || pair_dropped
      || (|count_dropped);

  opaleye_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_mode(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stub_discard <= stub_mid;
      cand_discard <= cand_mid;
      stub_open <= 1'b0;
      fill_buffer <= 1'b0;
      stub_begun <= 2'b00;
      count_dropped <= 2'd0;
    end else begin
      if (stub_discard_end) begin
        stub_discard <= 1'b0;
      end
      if (cand_discard_end) begin
        cand_discard <= 1'b0;
      end

      if (stub_write && stub_eoe) begin
        stub_open <= 1'b0;
        fill_buffer <= !fill_buffer;
      end else if (stub_start) begin
        stub_open <= 1'b1;
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (stub_start && fill_buffer == 1'(buffer)) begin
          stub_begun[buffer] <= 1'b1;
        end else if (stub_release[buffer]) begin
          stub_begun[buffer] <= 1'b0;
        end
      end

      count_dropped <= 2'(stub_discard_end) + 2'(cand_discard_end) + 2'(pair_dropped);
    end
  end

  // tags of the stub events, one per buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_tag
    logic                tag_clk;
    logic [TAG_BITS-1:0] tag;

    opaleye_clock_gate u_tag_gate (
      .clk(clk),
      .enable(!rst_n || (stub_start && fill_buffer == 1'(buffer))),
      .test_mode(test_mode),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= stub_head[STUB_TAG_LSB +: TAG_BITS];
    end

    assign stub_tags[buffer*TAG_BITS +: TAG_BITS] = tag;
  end

endmodule
