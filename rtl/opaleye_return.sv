// Return arbiter: restores event order on the track port
//
// Each lane returns its tracks in event order, each event closed by a marker
// word, into a receive buffer of LANE_RET_CREDITS entries here. Tracks of the
// current event are taken round-robin from the lanes that have not ended it,
// and the last one taken is held back until the next one comes or all four
// markers have arrived, so the event's last word can carry the end-of-event bit.
// An event without tracks gives one framing word with its tag alone.

module opaleye_return
  import opaleye_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // lanes
  input  logic [LANES-1:0]             ret_valid,
  input  logic [LANES*TRACK_WIDTH-1:0] ret_data,
  output logic [LANES-1:0]             ret_credit,

  // east port
  output logic                         track_valid,
  input  logic                         track_ready,
  output logic [TRACK_WIDTH-1:0]       track_data,

  // status
  output logic                         event_done,
  output logic [LANES-1:0]             lane_pending,
  output logic                         event_pending,
  output logic                         count_event,
  output logic                         count_track,
  output logic [3:0]                   count_missing
);

  localparam int DEPTH = LANE_RET_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int STORED_LSB = TRACK_MISSING_LSB;

  logic [TRACK_WIDTH-1:STORED_LSB] entry [LANES][DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [LANES];
  logic [POINTER_BITS-1:0] read_pointer [LANES];
  logic [POINTER_BITS:0]   occupancy [LANES];
  logic [TRACK_WIDTH-1:0]  head [LANES];
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_marker;
  logic [LANES-1:0]        ended;
  logic [LANES-1:0]        marker_take;
  logic [LANES-1:0]        eligible;
  logic [LANES-1:0]        rotated;
  logic [LANES-1:0]        pick;
  logic [LANES-1:0]        take;
  logic [1:0]              round_robin;
  logic [1:0]              pick_offset;
  logic [1:0]              pick_lane;
  logic                    pick_any;
  logic                    all_ended;
  logic                    out_free;
  logic                    move_held;
  logic                    finish;
  logic                    out_load;
  logic [TRACK_WIDTH-1:0]  out_next;
  logic                    out_next_track;
  logic                    out_track;
  logic [TAG_BITS-1:0]     event_tag;
  logic                    held_valid;
  logic [TRACK_WIDTH-1:0]  held_data;
  logic                    held_clk;
  logic                    out_clk;
  logic                    status_clk;
  logic                    status_enable;
  logic                    transfer;
  logic [3:0]              missing_layers;

  // receive buffers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                   entry_clk;
      logic [TRACK_WIDTH-1:STORED_LSB] entry_data;

      opaleye_clock_gate u_entry_gate (
        .clk(clk),
        .enable(!rst_n || (ret_valid[k] && write_pointer[k] == POINTER_BITS'(i))),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= ret_data[k*TRACK_WIDTH+STORED_LSB +: TRACK_WIDTH-STORED_LSB];
      end

      assign entry[k][i] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[k] <= '0;
        read_pointer[k] <= '0;
        occupancy[k] <= '0;
      end else begin
        if (ret_valid[k]) begin
          write_pointer[k] <= write_pointer[k] + 1'b1;
        end
        if (take[k]) begin
          read_pointer[k] <= read_pointer[k] + 1'b1;
        end
        occupancy[k] <= occupancy[k] + (POINTER_BITS+1)'(ret_valid[k]) - (POINTER_BITS+1)'(take[k]);
      end
    end

    // the reserved low byte is zero on the port and is not stored
    assign head[k] = {entry[k][read_pointer[k]], STORED_LSB'(0)};
    assign head_valid[k] = occupancy[k] != '0;
    assign head_marker[k] = head[k][TRACK_EOE];
    assign lane_pending[k] = head_valid[k];
  end

  // pick
  assign all_ended = &ended;
  assign out_free = !track_valid || track_ready;
  assign marker_take = head_valid & head_marker & ~ended;
  assign eligible = head_valid & ~head_marker & ~ended;
  assign rotated = LANES'({eligible, eligible} >> round_robin);

  always_comb begin
    pick_offset = 2'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        pick_offset = 2'(i);
      end
    end
  end

  assign pick_lane = round_robin + pick_offset;
  assign pick_any = |eligible && (!held_valid || out_free);
  assign pick = pick_any ? LANES'(1) << pick_lane : '0;
  assign take = pick | marker_take;
  assign move_held = pick_any && held_valid;
  assign finish = all_ended && out_free;

  // held track
  opaleye_clock_gate u_held_gate (
    .clk(clk),
    .enable(pick_any || !rst_n),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= head[pick_lane];
  end

  // control state
  assign status_enable = !rst_n || (|head_valid) || (|ended) || track_valid || event_done || (|ret_credit) || count_event || count_track;

  opaleye_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_enable),
    .test_mode(test_mode),
    .gated_clk(status_clk)
  );

  assign transfer = track_valid && track_ready;

  always_comb begin
    missing_layers = 4'd0;
    for (int l = 0; l < LAYERS; l++) begin
      missing_layers = missing_layers + 4'(track_data[TRACK_MISSING_LSB + l]);
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ended <= '0;
      round_robin <= 2'd0;
      track_valid <= 1'b0;
      out_track <= 1'b0;
      event_done <= 1'b0;
      ret_credit <= '0;
      count_event <= 1'b0;
      count_track <= 1'b0;
      count_missing <= 4'd0;
    end else begin
      if (pick_any) begin
        held_valid <= 1'b1;
        round_robin <= pick_lane + 2'd1;
      end else if (finish) begin
        held_valid <= 1'b0;
      end
      if (finish) begin
        ended <= '0;
      end else begin
        ended <= ended | marker_take;
      end
      if (out_load) begin
        track_valid <= 1'b1;
        out_track <= out_next_track;
      end else if (track_ready) begin
        track_valid <= 1'b0;
      end
      event_done <= finish;
      ret_credit <= take;
      count_event <= transfer && track_data[TRACK_EOE];
      count_track <= transfer && out_track;
      count_missing <= transfer && out_track ? missing_layers : 4'd0;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      event_tag <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (marker_take[k]) begin
          event_tag <= head[k][TRACK_TAG_LSB +: TAG_BITS];
        end
      end
    end
  end

  assign event_pending = |ended;

  // output register
  assign out_load = move_held || finish;
  assign out_next_track = held_valid;

  always_comb begin
    if (held_valid) begin
      out_next = held_data;
      out_next[TRACK_EOE] = finish;
    end else begin
      out_next = '0;
      out_next[TRACK_EOE] = 1'b1;
      out_next[TRACK_TAG_LSB +: TAG_BITS] = event_tag;
    end
  end

  opaleye_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    track_data <= out_next;
  end

endmodule
