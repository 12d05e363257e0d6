// Coordinate fetch for the Kalman ring.
// Five cycles before a context reaches stage 1 its entry is read from the coordinate file
// of its view, decoded into h, h^2, measurement and variance, and, for a first entry, into the
// seed state. The seed and its select reach the ring one cycle early, because the ring merges
// them at write-back rather than in front of its stage 1 multipliers. The r-z context of a
// position reuses the r-phi context's presence decision of the cycle before, so both views of
// a track always take the same entry, and pops it.

module kf_feed (
  input  logic               clk,
  input  logic               rst_n,

  // entries written by the preparation
  input  logic [6:0]         ready,
  input  logic [6:0]         read_pointer,
  output logic               pop_valid,
  output logic [2:0]         pop_position,

  // coordinate files
  output logic               rphi_ren,
  output logic               rz_ren,
  output logic [4:0]         raddr,
  input  logic [45:0]        rphi_rdata,
  input  logic [45:0]        rz_rdata,

  // slot records and configuration
  input  logic [58:0]        slot_seed [16],
  input  logic               slot_copy [16],
  input  logic [15:0]        config_word [2][20],

  // stage 1 inputs of the ring
  output logic               out_present,
  output logic               out_last,
  output logic               out_update,
  output logic [3:0]         out_slot,
  output logic               out_view,
  output logic signed [14:0] out_h,
  output logic [27:0]        out_hh,
  output logic signed [25:0] out_m,
  output logic [25:0]        out_v,
  output logic               seed_select,
  output logic signed [24:0] seed_x0,
  output logic signed [25:0] seed_x1,
  output logic [27:0]        seed_p00,
  output logic [27:0]        seed_p11,

  output logic               busy
);

  // context whose entry is fetched now: five ahead of the one entering stage 1
  logic [3:0] context_q;
  logic [2:0] position;
  logic       view;
  logic       present_rphi_q;
  logic       present;

  assign position = context_q[3:1];
  assign view = context_q[0];
  assign present = view ? present_rphi_q : ready[position];
  assign pop_valid = view && present_rphi_q;
  assign pop_position = position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_q <= 4'd5;
      present_rphi_q <= 1'b0;
      rphi_ren <= 1'b0;
      rz_ren <= 1'b0;
    end else begin
      context_q <= context_q == 4'd13 ? 4'd0 : context_q + 4'd1;
      if (!view) begin
        present_rphi_q <= ready[position];
      end
      rphi_ren <= present && !view;
      rz_ren <= present && view;
    end
    raddr <= {1'b0, position, read_pointer[position]};
  end

  // presence and view alongside the read
  logic present_q [1:4];
  logic view_q [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        present_q[k] <= 1'b0;
      end
    end else begin
      present_q[1] <= present;
      for (int k = 2; k <= 4; k++) begin
        present_q[k] <= present_q[k - 1];
      end
    end
    view_q[1] <= view;
    for (int k = 2; k <= 4; k++) begin
      view_q[k] <= view_q[k - 1];
    end
  end

  // decode the entry, look up variance, seed and initial covariance
  logic [43:0] entry;
  logic [3:0]  entry_slot;
  logic [2:0]  entry_layer;
  logic        entry_copy;
  logic [58:0] entry_seed;

  assign entry = view_q[2] ? rz_rdata[43:0] : rphi_rdata[43:0];
  assign entry_slot = entry[37:34];
  assign entry_layer = entry[40:38];
  assign entry_copy = slot_copy[entry_slot];
  assign entry_seed = slot_seed[entry_slot];

  logic        first_q3;
  logic        last_q [3:4];
  logic        update_q [3:4];
  logic [3:0]  slot_q [3:4];
  logic [13:0] r_q3;
  logic [19:0] coordinate_q3;
  logic [15:0] variance_q3;
  logic [15:0] p0_x0_q3;
  logic [15:0] p0_x1_q3;
  logic [15:0] seed_x0_q3;
  logic [15:0] seed_x1_q3;

  always_ff @(posedge clk) begin
    first_q3 <= entry[43];
    last_q[3] <= entry[42];
    update_q[3] <= !entry[41];
    slot_q[3] <= entry_slot;
    r_q3 <= entry[33:20];
    coordinate_q3 <= entry[19:0];
    variance_q3 <= config_word[entry_copy][{1'b0, view_q[2], entry_layer}];
    p0_x0_q3 <= config_word[entry_copy][view_q[2] ? 18 : 16];
    p0_x1_q3 <= config_word[entry_copy][view_q[2] ? 19 : 17];
    if (view_q[2]) begin
      seed_x0_q3 <= 16'(signed'(entry_seed[27:13]));
      seed_x1_q3 <= 16'(signed'(entry_seed[12:0]));
    end else begin
      seed_x0_q3 <= 16'(signed'(entry_seed[58:44]));
      seed_x1_q3 <= entry_seed[43:28];
    end
  end

  // view scaling and the first half of h^2
  logic [20:0]        hh_lo_q4;
  logic [20:0]        hh_hi_q4;
  logic signed [14:0] h_q4;
  logic signed [25:0] m_q4;
  logic [25:0]        v_q4;

  // seed select, one cycle ahead of stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_select <= 1'b0;
    end else begin
      seed_select <= present_q[3] && first_q3;
    end
  end

  always_ff @(posedge clk) begin
    last_q[4] <= last_q[3];
    update_q[4] <= update_q[3];
    slot_q[4] <= slot_q[3];
    hh_lo_q4 <= r_q3 * r_q3[6:0];
    hh_hi_q4 <= r_q3 * r_q3[13:7];
    seed_p00 <= {p0_x0_q3, 12'b0};
    seed_p11 <= {p0_x1_q3, 12'b0};
    if (view_q[3]) begin
      h_q4 <= signed'({1'b0, r_q3});
      m_q4 <= 26'(signed'(coordinate_q3)) <<< 8;
      v_q4 <= 26'(variance_q3) << 10;
      seed_x0 <= 25'(signed'(seed_x0_q3)) <<< 10;
      seed_x1 <= 26'(signed'(seed_x1_q3)) <<< 9;
    end else begin
      h_q4 <= -signed'({1'b0, r_q3});
      m_q4 <= 26'(signed'(coordinate_q3)) <<< 4;
      v_q4 <= 26'(variance_q3) << 4;
      seed_x0 <= 25'(signed'(seed_x0_q3)) <<< 9;
      seed_x1 <= 26'(signed'(seed_x1_q3)) <<< 8;
    end
  end

  // ring inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_present <= 1'b0;
    end else begin
      out_present <= present_q[4];
    end
    out_last <= last_q[4];
    out_update <= update_q[4];
    out_slot <= slot_q[4];
    out_view <= view_q[4];
    out_h <= h_q4;
    out_hh <= (28'(hh_hi_q4) << 7) + 28'(hh_lo_q4);
    out_m <= m_q4;
    out_v <= v_q4;
  end

  always_comb begin
    busy = out_present;
    for (int k = 1; k <= 4; k++) begin
      busy = busy || present_q[k];
    end
  end

endmodule
