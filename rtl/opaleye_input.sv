// Input stage: west ports, event pairing by tag, stub writes and candidate forwarding
//
// Stub and candidate events are paired by their 4-bit tags. An event starts on
// both streams in the same cycle, once both heads show its first word with the
// same tag. When the tags differ, the stream that is behind (tag difference 1
// to 7 modulo 16) drops its whole event, and the start is tried again. After a
// core reset, a stream whose source was inside an event discards its words
// through the next end-of-event word. Each dropped or discarded event is counted.

module opaleye_input
  import opaleye_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  both_rst_n,
  input  logic                  core_reset_active,
  input  logic                  test_mode,
  input  logic                  mbist_mode,

  // west ports
  input  logic                  stub_valid,
  output logic                  stub_ready,
  input  logic [STUB_WIDTH-1:0] stub_data,
  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [CAND_WIDTH-1:0] cand_data,

  // root gates
  input  logic                  stub_clock_on,
  input  logic                  path_clock_on,
  output logic                  stub_wake,
  output logic                  cand_wake,

  // stub store
  input  logic [1:0]            stub_buffer_full,
  output logic                  store_valid,
  output logic                  store_close,
  output logic                  store_buffer,
  output logic [STUB_ID_BITS-1:0] store_id,
  output logic [BANK_WIDTH-2:0] store_data,

  // candidate path
  output logic                  path_cand_valid,
  input  logic                  path_cand_ready,
  output logic [CAND_WIDTH-1:0] path_cand_data,

  // counter
  output logic [1:0]            count_dropped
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
  logic                  stub_drop;
  logic                  stub_discard;
  logic                  cand_open;
  logic                  cand_drop;
  logic                  cand_discard;
  logic                  buffer;

  logic                  stub_eoe;
  logic                  cand_eoe;
  logic                  stub_at_start;
  logic                  cand_at_start;
  logic                  pair_try;
  logic [TAG_BITS-1:0]   tag_difference;
  logic                  pair_match;
  logic                  pair_start;
  logic                  stub_behind;
  logic                  cand_behind;
  logic                  stub_skip;
  logic                  cand_skip;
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

  // event start
  assign stub_eoe = stub_head[STUB_EOE];
  assign cand_eoe = cand_head[CAND_EOE];
  assign stub_at_start = stub_head_valid && !stub_open && !stub_drop && !stub_discard;
  assign cand_at_start = cand_head_valid && !cand_open && !cand_drop && !cand_discard;
  assign pair_try = stub_at_start && cand_at_start;
  assign tag_difference = cand_head[CAND_TAG_LSB +: TAG_BITS] - stub_head[STUB_TAG_LSB +: TAG_BITS];
  assign pair_match = tag_difference == '0;
  assign pair_start = pair_try && pair_match && !stub_buffer_full[buffer];
  assign stub_behind = pair_try && !pair_match && !tag_difference[TAG_BITS-1];
  assign cand_behind = pair_try && !pair_match && tag_difference[TAG_BITS-1];

  // head consumption
  assign stub_skip = stub_drop || stub_discard;
  assign cand_skip = cand_drop || cand_discard;
  assign store_valid = stub_head_valid && stub_open && stub_clock_on;
  assign stub_take = stub_head_valid && (stub_skip || (stub_open && stub_clock_on));
  assign path_cand_valid = cand_head_valid && cand_open && path_clock_on;
  assign cand_take = cand_head_valid && (cand_skip || (cand_open && path_clock_on && path_cand_ready));
  assign stub_discard_end = stub_take && stub_discard && stub_eoe;
  assign cand_discard_end = cand_take && cand_discard && cand_eoe;

  // stub write request
  assign store_close = stub_eoe;
  assign store_buffer = buffer;
  assign store_id = stub_head[STUB_ID_LSB +: STUB_ID_BITS];
  assign store_data = {stub_head[STUB_LAYER_LSB +: 3], stub_head[STUB_R_LSB+R_BITS-1:0]};
  assign path_cand_data = cand_head;

  // pairing state
  assign control_enable = !rst_n || stub_head_valid || cand_head_valid || (|count_dropped);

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
      stub_drop <= 1'b0;
      cand_open <= 1'b0;
      cand_drop <= 1'b0;
      buffer <= 1'b0;
      count_dropped <= 2'd0;
    end else begin
      if (stub_discard_end) begin
        stub_discard <= 1'b0;
      end
      if (cand_discard_end) begin
        cand_discard <= 1'b0;
      end

      if (pair_start) begin
        stub_open <= 1'b1;
      end else if (stub_take && stub_open && stub_eoe) begin
        stub_open <= 1'b0;
      end
      if (pair_start) begin
        cand_open <= 1'b1;
      end else if (cand_take && cand_open && cand_eoe) begin
        cand_open <= 1'b0;
      end

      if (stub_behind) begin
        stub_drop <= 1'b1;
      end else if (stub_take && stub_drop && stub_eoe) begin
        stub_drop <= 1'b0;
      end
      if (cand_behind) begin
        cand_drop <= 1'b1;
      end else if (cand_take && cand_drop && cand_eoe) begin
        cand_drop <= 1'b0;
      end

      if (store_valid && stub_eoe) begin
        buffer <= !buffer;
      end

      count_dropped <= 2'(stub_discard_end) + 2'(cand_discard_end) + 2'(stub_behind || cand_behind);
    end
  end

endmodule
