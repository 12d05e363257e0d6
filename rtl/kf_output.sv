// Output stage of the refit lane.
// Every track slot has room for its finished result, so the ring never waits. Tracks leave
// on ret_ in event order: only tracks of the oldest open event are sent, and that event's
// end-of-event marker follows once all its tracks have left. Each word needs a return credit.

module kf_output
  import opaleye_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // results from the ring
  input  logic               done_valid,
  input  logic               done_view,
  input  logic [3:0]         done_slot,
  input  logic signed [24:0] done_x0,
  input  logic signed [25:0] done_x1,
  input  logic [19:0]        done_chi,

  // slot records
  input  logic [3:0]         slot_tag [16],
  input  logic [2:0]         slot_event [16],
  input  logic [7:0]         slot_stub_mask [16],
  input  logic [7:0]         slot_missing [16],
  input  logic [4:0]         slot_merged [16],

  // event framing from the union
  input  logic               open_valid,
  input  logic [2:0]         open_event,
  input  logic               close_valid,
  input  logic [2:0]         close_event,
  input  logic [3:0]         close_tag,

  // ret_ port
  output logic               ret_valid,
  output logic [127:0]       ret_data,
  input  logic               ret_credit,

  // credits and freed slots
  output logic               track_credit,
  output logic               event_credit,
  output logic               free_valid,
  output logic [3:0]         free_slot
);

  // rounding to the track word
  function automatic logic [17:0] round_18(input logic signed [25:0] value, input int shift);
    logic signed [26:0] rounded;
    rounded = (27'(value) + (27'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 27'sd131071) begin
      return 18'h1FFFF;
    end else if (rounded < -27'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  logic [17:0] curv_d;
  logic [17:0] phi0_d;
  logic [17:0] tanl_d;
  logic [15:0] z0_d;
  logic [11:0] chi_d;
  logic signed [26:0] z0_rounded;

  assign curv_d = round_18(26'(done_x0), 6);
  assign phi0_d = round_18(done_x1, 6);
  assign tanl_d = round_18(26'(done_x0), 7);
  assign z0_rounded = (27'(done_x1) + 27'sd32) >>> 6;
  assign z0_d = z0_rounded > 27'sd32767 ? 16'h7FFF : z0_rounded < -27'sd32768 ? 16'h8000 : z0_rounded[15:0];
  assign chi_d = done_chi >= 20'h1_0000 ? 12'hFFF : 12'(done_chi >> 4);

  // results per slot
  logic [47:0] rphi_result [16];
  logic [45:0] rz_result [16];

  for (genvar s = 0; s < 16; s++) begin : g_result
    logic        rphi_clk;
    logic        rz_clk;
    logic [47:0] rphi_value;
    logic [45:0] rz_value;

    opaleye_clock_gate u_rphi_gate (
      .clk(clk),
      .enable((done_valid && !done_view && done_slot == 4'(s)) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(rphi_clk)
    );

    opaleye_clock_gate u_rz_gate (
      .clk(clk),
      .enable((done_valid && done_view && done_slot == 4'(s)) || !rst_n),
      .test_mode(test_mode),
      .gated_clk(rz_clk)
    );

    always_ff @(posedge rphi_clk) begin
      rphi_value <= {curv_d, phi0_d, chi_d};
    end

    always_ff @(posedge rz_clk) begin
      rz_value <= {tanl_d, z0_d, chi_d};
    end

    assign rphi_result[s] = rphi_value;
    assign rz_result[s] = rz_value;
  end

  // track and event bookkeeping
  logic [15:0] finished;
  logic [4:0]  open_count [8];
  logic        closed [8];
  logic [3:0]  event_tag [8];
  logic [2:0]  current_event;
  logic [2:0]  credits;

  logic        track_found;
  logic [3:0]  track_slot;
  logic        can_send;
  logic        send_track;
  logic        send_marker;

  always_comb begin
    track_found = 1'b0;
    track_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (finished[s] && slot_event[s] == current_event) begin
        track_found = 1'b1;
        track_slot = 4'(s);
      end
    end
  end

  assign can_send = credits != 3'd0;
  assign send_track = can_send && track_found;
  assign send_marker = can_send && !track_found && closed[current_event]
                       && open_count[current_event] == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      current_event <= '0;
      credits <= 3'(LANE_RET_CREDITS);
      ret_valid <= 1'b0;
      track_credit <= 1'b0;
      event_credit <= 1'b0;
      free_valid <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        open_count[e] <= '0;
        closed[e] <= 1'b0;
      end
    end else begin
      finished <= (finished | (16'(done_valid && done_view) << done_slot))
                & ~(16'(send_track) << track_slot);
      credits <= credits + 3'(ret_credit) - 3'(send_track || send_marker);
      ret_valid <= send_track || send_marker;
      track_credit <= send_track;
      event_credit <= send_marker;
      free_valid <= send_track;
      if (send_marker) begin
        current_event <= current_event + 3'd1;
      end
      for (int e = 0; e < 8; e++) begin
        open_count[e] <= open_count[e] + 5'(open_valid && open_event == 3'(e))
                       - 5'(send_track && current_event == 3'(e));
        if (close_valid && close_event == 3'(e)) begin
          closed[e] <= 1'b1;
        end else if (send_marker && current_event == 3'(e)) begin
          closed[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= track_slot;
    if (close_valid) begin
      event_tag[close_event] <= close_tag;
    end
  end

  // track word
  logic [127:0] word_d;
  logic         send_clk;

  always_comb begin
    word_d = '0;
    if (send_track) begin
      word_d[TRACK_TAG_LSB +: 4] = slot_tag[track_slot];
      word_d[TRACK_CURV_LSB +: 18] = rphi_result[track_slot][47:30];
      word_d[TRACK_PHI0_LSB +: 18] = rphi_result[track_slot][29:12];
      word_d[TRACK_TANL_LSB +: 18] = rz_result[track_slot][45:28];
      word_d[TRACK_Z0_LSB +: 16] = rz_result[track_slot][27:12];
      word_d[TRACK_CHI2_RPHI_LSB +: 12] = rphi_result[track_slot][11:0];
      word_d[TRACK_CHI2_RZ_LSB +: 12] = rz_result[track_slot][11:0];
      word_d[TRACK_STUB_MASK_LSB +: 8] = slot_stub_mask[track_slot];
      word_d[TRACK_MERGED_LSB +: 5] = slot_merged[track_slot];
      word_d[TRACK_MISSING_LSB +: 8] = slot_missing[track_slot];
    end else begin
      word_d[TRACK_EOE] = 1'b1;
      word_d[TRACK_TAG_LSB +: 4] = event_tag[current_event];
    end
  end

  opaleye_clock_gate u_send_gate (
    .clk(clk),
    .enable(send_track || send_marker || !rst_n),
    .test_mode(test_mode),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      ret_data <= '0;
    end else begin
      ret_data <= word_d;
    end
  end

endmodule
