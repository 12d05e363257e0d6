// Kalman update ring of the refit lane.
// Fourteen pipeline stages form a closed ring: the state written back by stage 14 is read
// again by stage 1 fourteen cycles later, so fourteen contexts (seven tracks, two views)
// travel around it and one view of one stub is updated per cycle. A context whose entry is
// marked first starts from the seed state, and one marked last hands its result over at
// write-back. The fixed-point formats are those of the lane reference model.

module kf_kalman (
  input  logic               clk,
  input  logic               rst_n,

  // stage 1 inputs, one context per cycle
  input  logic               in_present,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_update,
  input  logic [3:0]         in_slot,
  input  logic               in_view,
  input  logic signed [14:0] in_h,
  input  logic [27:0]        in_hh,
  input  logic signed [25:0] in_m,
  input  logic [25:0]        in_v,
  input  logic signed [24:0] in_seed_x0,
  input  logic signed [25:0] in_seed_x1,
  input  logic [27:0]        in_seed_p00,
  input  logic [27:0]        in_seed_p11,

  // result at write-back
  output logic               done_valid,
  output logic               done_view,
  output logic [3:0]         done_slot,
  output logic signed [24:0] done_x0,
  output logic signed [25:0] done_x1,
  output logic [19:0]        done_chi,
  output logic               active
);

  typedef struct packed {
    logic signed [24:0] x0;
    logic signed [25:0] x1;
    logic [27:0]        p00;
    logic signed [27:0] p01;
    logic [27:0]        p11;
    logic [19:0]        chi;
  } state_t;

  localparam int STAGES = 14;

  // reciprocal seed table
  logic [15:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed_table
    localparam logic [31:0] DIVISOR = 32'(32768 + i * 512 + 256);
    assign seed_table[i] = 16'(32'h8000_0000 / DIVISOR);
  end

  // state and header of every stage, one array per field
  logic signed [24:0] x0_q [1:STAGES];
  logic signed [25:0] x1_q [1:STAGES];
  logic [27:0]        p00_q [1:STAGES];
  logic signed [27:0] p01_q [1:STAGES];
  logic [27:0]        p11_q [1:STAGES];
  logic [19:0]        chi_q [1:STAGES];
  logic               present_q [1:STAGES];
  logic               last_q [1:STAGES];
  logic               update_q [1:STAGES];
  logic [3:0]         slot_q [1:STAGES];
  logic               view_q [1:STAGES];
  state_t             state_in;
  state_t             state_wb;

  // stage 1: seed or written-back state
  always_comb begin
    if (in_present && in_first) begin
      state_in.x0 = in_seed_x0;
      state_in.x1 = in_seed_x1;
      state_in.p00 = in_seed_p00;
      state_in.p01 = '0;
      state_in.p11 = in_seed_p11;
      state_in.chi = '0;
    end else begin
      state_in.x0 = x0_q[STAGES];
      state_in.x1 = x1_q[STAGES];
      state_in.p00 = p00_q[STAGES];
      state_in.p01 = p01_q[STAGES];
      state_in.p11 = p11_q[STAGES];
      state_in.chi = chi_q[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        present_q[k] <= 1'b0;
        update_q[k] <= 1'b0;
      end
    end else begin
      present_q[1] <= in_present;
      update_q[1] <= in_present && in_update;
      for (int k = 2; k <= STAGES; k++) begin
        present_q[k] <= present_q[k - 1];
        update_q[k] <= update_q[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_q[1] <= in_last;
    slot_q[1] <= in_slot;
    view_q[1] <= in_view;
    x0_q[1] <= state_in.x0;
    x1_q[1] <= state_in.x1;
    p00_q[1] <= state_in.p00;
    p01_q[1] <= state_in.p01;
    p11_q[1] <= state_in.p11;
    chi_q[1] <= state_in.chi;
    for (int k = 2; k <= STAGES; k++) begin
      last_q[k] <= last_q[k - 1];
      slot_q[k] <= slot_q[k - 1];
      view_q[k] <= view_q[k - 1];
    end
    for (int k = 2; k < STAGES; k++) begin
      x0_q[k] <= x0_q[k - 1];
      x1_q[k] <= x1_q[k - 1];
      p00_q[k] <= p00_q[k - 1];
      p01_q[k] <= p01_q[k - 1];
      p11_q[k] <= p11_q[k - 1];
      chi_q[k] <= chi_q[k - 1];
    end
    x0_q[STAGES] <= state_wb.x0;
    x1_q[STAGES] <= state_wb.x1;
    p00_q[STAGES] <= state_wb.p00;
    p01_q[STAGES] <= state_wb.p01;
    p11_q[STAGES] <= state_wb.p11;
    chi_q[STAGES] <= state_wb.chi;
  end

  // stage 1: partial products on split operands
  logic signed [29:0] a_lo_d;
  logic signed [29:0] a_hi_d;
  logic signed [29:0] b_lo_d;
  logic signed [29:0] b_hi_d;
  logic [34:0]        c_d [4];
  logic signed [29:0] d_lo_d;
  logic signed [29:0] d_hi_d;
  logic signed [14:0] p00_lo_s;
  logic signed [14:0] p00_hi_s;
  logic signed [14:0] p01_lo_s;
  logic signed [13:0] p01_hi_s;
  logic signed [13:0] x0_lo_s;
  logic signed [11:0] x0_hi_s;

  assign p00_lo_s = {1'b0, state_in.p00[13:0]};
  assign p00_hi_s = {1'b0, state_in.p00[27:14]};
  assign p01_lo_s = {1'b0, state_in.p01[13:0]};
  assign p01_hi_s = state_in.p01[27:14];
  assign x0_lo_s = {1'b0, state_in.x0[12:0]};
  assign x0_hi_s = state_in.x0[24:13];
  assign a_lo_d = in_h * p00_lo_s;
  assign a_hi_d = in_h * p00_hi_s;
  assign b_lo_d = in_h * p01_lo_s;
  assign b_hi_d = in_h * p01_hi_s;

  // hh P00 is the widest product, so it is split four ways
  for (genvar i = 0; i < 4; i++) begin : g_hhp00
    assign c_d[i] = in_hh * state_in.p00[7 * i +: 7];
  end

  assign d_lo_d = in_h * x0_lo_s;
  assign d_hi_d = in_h * x0_hi_s;

  logic signed [29:0] a_lo_q1;
  logic signed [29:0] a_hi_q1;
  logic signed [29:0] b_lo_q1;
  logic signed [29:0] b_hi_q1;
  logic [34:0]        c_q1 [4];
  logic signed [29:0] d_lo_q1;
  logic signed [29:0] d_hi_q1;
  logic signed [25:0] m_q1;
  logic [25:0]        v_q1;

  always_ff @(posedge clk) begin
    a_lo_q1 <= a_lo_d;
    a_hi_q1 <= a_hi_d;
    b_lo_q1 <= b_lo_d;
    b_hi_q1 <= b_hi_d;
    for (int i = 0; i < 4; i++) begin
      c_q1[i] <= c_d[i];
    end
    d_lo_q1 <= d_lo_d;
    d_hi_q1 <= d_hi_d;
    m_q1 <= in_m;
    v_q1 <= in_v;
  end

  // stage 2: PH = P h', S = h PH + V, residual
  // Each sum is written as one expression over the partial products, so that synthesis
  // builds a single carry-save tree and one carry-propagate adder per result.
  logic signed [44:0] ph0_full;
  logic signed [44:0] ph1_full;
  logic signed [59:0] s_full;
  logic signed [37:0] s_shifted;
  logic [31:0]        s_d;
  logic signed [41:0] res_full;
  logic signed [27:0] res_shifted;
  logic signed [19:0] res_d;
  logic signed [33:0] ph0_shifted;
  logic signed [33:0] ph1_shifted;
  logic signed [27:0] ph0_d;
  logic signed [27:0] ph1_d;

  assign ph0_full = (45'(a_hi_q1) <<< 14) + 45'(a_lo_q1) + (45'(signed'(p01_q[1])) <<< 11);
  assign ph1_full = (45'(b_hi_q1) <<< 14) + 45'(b_lo_q1) + (45'(signed'({1'b0, p11_q[1]})) <<< 11);
  assign s_full = (60'(signed'({1'b0, c_q1[3]})) <<< 21) + (60'(signed'({1'b0, c_q1[2]})) <<< 14)
                + (60'(signed'({1'b0, c_q1[1]})) <<< 7) + 60'(signed'({1'b0, c_q1[0]}))
                + (60'(b_hi_q1) <<< 26) + (60'(b_lo_q1) <<< 12)
                + (60'(signed'({1'b0, p11_q[1]})) <<< 22) + (60'(signed'({1'b0, v_q1})) <<< 22);
  assign s_shifted = 38'(s_full >>> 22);
  assign res_full = (42'(m_q1) <<< 14) - (42'(signed'(x1_q[1])) <<< 14)
                  - (42'(d_hi_q1) <<< 13) - 42'(d_lo_q1);
  assign res_shifted = 28'(res_full >>> 14);

  always_comb begin
    if (s_shifted < 38'sd256) begin
      s_d = 32'd256;
    end else if (s_shifted > 38'sh0_FFFF_FFFF) begin
      s_d = 32'hFFFF_FFFF;
    end else begin
      s_d = s_shifted[31:0];
    end
    if (res_shifted > 28'sd524287) begin
      res_d = 20'sh7_FFFF;
    end else if (res_shifted < -28'sd524288) begin
      res_d = 20'sh8_0000;
    end else begin
      res_d = res_shifted[19:0];
    end
  end

  function automatic logic signed [27:0] saturate_ph(input logic signed [33:0] value);
    if (value > 34'sd134217727) begin
      return 28'sh7FF_FFFF;
    end else if (value < -34'sd134217728) begin
      return 28'sh800_0000;
    end
    return value[27:0];
  endfunction

  assign ph0_shifted = 34'(ph0_full >>> 11);
  assign ph1_shifted = 34'(ph1_full >>> 11);
  assign ph0_d = saturate_ph(ph0_shifted);
  assign ph1_d = saturate_ph(ph1_shifted);

  logic signed [27:0] ph0_q2;
  logic signed [27:0] ph1_q2;
  logic [31:0]        p_sum;
  logic [32:0]        q_sum;
  logic [31:0]        s_q2;
  logic signed [19:0] res_q2;

  always_ff @(posedge clk) begin
    ph0_q2 <= ph0_d;
    ph1_q2 <= ph1_d;
    s_q2 <= s_d;
    res_q2 <= res_d;
  end

  // stage 3: normalize S, seed of the reciprocal, chi-square residual
  logic [4:0]         exponent_d;
  logic [31:0]        normalized;
  logic [15:0]        mantissa_d;
  logic signed [17:0] rc_shifted;
  logic [15:0]        rc_abs_d;

  always_comb begin
    exponent_d = 5'd8;
    for (int i = 9; i < 32; i++) begin
      if (s_q2[i]) begin
        exponent_d = 5'(i);
      end
    end
  end

  assign normalized = s_q2 << (5'd31 - exponent_d);
  assign mantissa_d = 16'(normalized >> 16);
  assign rc_shifted = 18'(res_q2 >>> 2);

  always_comb begin
    if (rc_shifted > 18'sd32767) begin
      rc_abs_d = 16'd32767;
    end else if (rc_shifted < -18'sd32768) begin
      rc_abs_d = 16'd32768;
    end else if (rc_shifted < 0) begin
      rc_abs_d = 16'(-rc_shifted);
    end else begin
      rc_abs_d = rc_shifted[15:0];
    end
  end

  logic [4:0]         exponent_q [3:10];
  logic [15:0]        mantissa_q3;
  logic [15:0]        y0_q [3:7];
  logic [15:0]        rc_abs_q3;
  logic signed [27:0] ph0_q [3:11];
  logic signed [27:0] ph1_q [3:11];
  logic signed [19:0] res_q [3:11];

  always_ff @(posedge clk) begin
    exponent_q[3] <= exponent_d;
    mantissa_q3 <= mantissa_d;
    y0_q[3] <= seed_table[mantissa_d[14:9]];
    rc_abs_q3 <= rc_abs_d;
    ph0_q[3] <= ph0_q2;
    ph1_q[3] <= ph1_q2;
    res_q[3] <= res_q2;
    for (int k = 4; k <= 10; k++) begin
      exponent_q[k] <= exponent_q[k - 1];
    end
    for (int k = 4; k <= 7; k++) begin
      y0_q[k] <= y0_q[k - 1];
    end
    for (int k = 4; k <= 11; k++) begin
      ph0_q[k] <= ph0_q[k - 1];
      ph1_q[k] <= ph1_q[k - 1];
      res_q[k] <= res_q[k - 1];
    end
  end

  // stages 4 and 5: p = mantissa * y0, rc^2
  logic [23:0] p_lo_q4;
  logic [23:0] p_hi_q4;
  logic [23:0] rq_lo_q4;
  logic [23:0] rq_hi_q4;
  logic [16:0] pq_q5;
  logic [30:0] rsq_q [5:8];

  always_ff @(posedge clk) begin
    p_lo_q4 <= mantissa_q3 * y0_q[3][7:0];
    p_hi_q4 <= mantissa_q3 * y0_q[3][15:8];
    rq_lo_q4 <= rc_abs_q3 * rc_abs_q3[7:0];
    rq_hi_q4 <= rc_abs_q3 * rc_abs_q3[15:8];
    pq_q5 <= 17'(p_sum >> 15);
    rsq_q[5] <= 31'((32'(rq_hi_q4) << 8) + 32'(rq_lo_q4));
    for (int k = 6; k <= 8; k++) begin
      rsq_q[k] <= rsq_q[k - 1];
    end
  end

  assign p_sum = (32'(p_hi_q4) << 8) + 32'(p_lo_q4);

  // stages 6 to 8: Newton step y1 = y0 (2 - mantissa y0)
  logic [24:0] q_lo_q6;
  logic [23:0] q_hi_q6;
  logic [16:0] q_q7;
  logic [16:0] y1_q8;

  always_ff @(posedge clk) begin
    q_lo_q6 <= y0_q[5] * pq_q5[8:0];
    q_hi_q6 <= y0_q[5] * pq_q5[16:9];
    q_q7 <= 17'(q_sum >> 16);
    y1_q8 <= {y0_q[7], 1'b0} - q_q7;
  end

  // stages 9 and 10: gains and chi-square term before the exponent shift
  logic signed [9:0]  y1_lo_s;
  logic signed [8:0]  y1_hi_s;
  logic signed [37:0] k0_lo_q9;
  logic signed [36:0] k0_hi_q9;
  logic signed [37:0] k1_lo_q9;
  logic signed [36:0] k1_hi_q9;
  logic [39:0]        cq_lo_q9;
  logic [38:0]        cq_hi_q9;
  logic signed [45:0] k0_full_q10;
  logic signed [45:0] k1_full_q10;
  logic [47:0]        cq_q10;

  assign q_sum = (33'(q_hi_q6) << 9) + 33'(q_lo_q6);

  assign y1_lo_s = {1'b0, y1_q8[8:0]};
  assign y1_hi_s = {1'b0, y1_q8[16:9]};

  always_ff @(posedge clk) begin
    k0_lo_q9 <= ph0_q[8] * y1_lo_s;
    k0_hi_q9 <= ph0_q[8] * y1_hi_s;
    k1_lo_q9 <= ph1_q[8] * y1_lo_s;
    k1_hi_q9 <= ph1_q[8] * y1_hi_s;
    cq_lo_q9 <= rsq_q[8] * y1_q8[8:0];
    cq_hi_q9 <= rsq_q[8] * y1_q8[16:9];
    k0_full_q10 <= (46'(k0_hi_q9) <<< 9) + 46'(k0_lo_q9);
    k1_full_q10 <= (46'(k1_hi_q9) <<< 9) + 46'(k1_lo_q9);
    cq_q10 <= (48'(cq_hi_q9) << 9) + 48'(cq_lo_q9);
  end

  // stage 11: exponent shift and saturation
  logic signed [45:0] k0_shifted;
  logic signed [45:0] k1_shifted;
  logic [47:0]        term_shifted;
  logic signed [21:0] k0_d;
  logic signed [21:0] k1_d;
  logic [19:0]        term_d;

  assign k0_shifted = k0_full_q10 >>> (exponent_q[10] - 5'd1);
  assign k1_shifted = k1_full_q10 >>> exponent_q[10];
  assign term_shifted = cq_q10 >> (6'(exponent_q[10]) + 6'd8);

  function automatic logic signed [21:0] saturate_gain(input logic signed [45:0] value);
    if (value > 46'sd2097151) begin
      return 22'sh1F_FFFF;
    end else if (value < -46'sd2097152) begin
      return 22'sh20_0000;
    end
    return value[21:0];
  endfunction

  assign k0_d = saturate_gain(k0_shifted);
  assign k1_d = saturate_gain(k1_shifted);
  assign term_d = (term_shifted > 48'hF_FFFF) ? 20'hF_FFFF : term_shifted[19:0];

  logic signed [21:0] k0_q11;
  logic signed [21:0] k1_q11;
  logic [19:0]        term_q [11:13];

  always_ff @(posedge clk) begin
    k0_q11 <= k0_d;
    k1_q11 <= k1_d;
    term_q[11] <= term_d;
    term_q[12] <= term_q[11];
    term_q[13] <= term_q[12];
  end

  // stages 12 and 13: K res and K PH'
  logic signed [11:0] k0_lo_s;
  logic signed [10:0] k0_hi_s;
  logic signed [11:0] k1_lo_s;
  logic signed [10:0] k1_hi_s;

  assign k0_lo_s = {1'b0, k0_q11[10:0]};
  assign k0_hi_s = k0_q11[21:11];
  assign k1_lo_s = {1'b0, k1_q11[10:0]};
  assign k1_hi_s = k1_q11[21:11];

  logic signed [31:0] xr0_lo_q12;
  logic signed [30:0] xr0_hi_q12;
  logic signed [31:0] xr1_lo_q12;
  logic signed [30:0] xr1_hi_q12;
  logic signed [39:0] pp00_lo_q12;
  logic signed [38:0] pp00_hi_q12;
  logic signed [39:0] pp01_lo_q12;
  logic signed [38:0] pp01_hi_q12;
  logic signed [39:0] pp11_lo_q12;
  logic signed [38:0] pp11_hi_q12;

  always_ff @(posedge clk) begin
    xr0_lo_q12 <= k0_lo_s * res_q[11];
    xr0_hi_q12 <= k0_hi_s * res_q[11];
    xr1_lo_q12 <= k1_lo_s * res_q[11];
    xr1_hi_q12 <= k1_hi_s * res_q[11];
    pp00_lo_q12 <= k0_lo_s * ph0_q[11];
    pp00_hi_q12 <= k0_hi_s * ph0_q[11];
    pp01_lo_q12 <= k0_lo_s * ph1_q[11];
    pp01_hi_q12 <= k0_hi_s * ph1_q[11];
    pp11_lo_q12 <= k1_lo_s * ph1_q[11];
    pp11_hi_q12 <= k1_hi_s * ph1_q[11];
  end

  logic signed [41:0] xr0_full;
  logic signed [41:0] xr1_full;
  logic signed [49:0] pp00_full;
  logic signed [49:0] pp01_full;
  logic signed [49:0] pp11_full;

  assign xr0_full = (42'(xr0_hi_q12) <<< 11) + 42'(xr0_lo_q12);
  assign xr1_full = (42'(xr1_hi_q12) <<< 11) + 42'(xr1_lo_q12);
  assign pp00_full = (50'(pp00_hi_q12) <<< 11) + 50'(pp00_lo_q12);
  assign pp01_full = (50'(pp01_hi_q12) <<< 11) + 50'(pp01_lo_q12);
  assign pp11_full = (50'(pp11_hi_q12) <<< 11) + 50'(pp11_lo_q12);

  logic signed [27:0] dx0_q13;
  logic signed [25:0] dx1_q13;
  logic signed [32:0] dp00_q13;
  logic signed [32:0] dp01_q13;
  logic signed [33:0] dp11_q13;

  always_ff @(posedge clk) begin
    dx0_q13 <= 28'(xr0_full >>> 14);
    dx1_q13 <= 26'(xr1_full >>> 16);
    dp00_q13 <= 33'(pp00_full >>> 17);
    dp01_q13 <= 33'(pp01_full >>> 17);
    dp11_q13 <= 34'(pp11_full >>> 16);
  end

  // stage 14: state update with saturation, write-back
  state_t             old;
  logic signed [32:0] x0_sum;
  logic signed [30:0] x1_sum;
  logic signed [39:0] p00_sum;
  logic signed [39:0] p01_sum;
  logic signed [39:0] p11_sum;
  logic [20:0]        chi_sum;

  assign old.x0 = x0_q[STAGES - 1];
  assign old.x1 = x1_q[STAGES - 1];
  assign old.p00 = p00_q[STAGES - 1];
  assign old.p01 = p01_q[STAGES - 1];
  assign old.p11 = p11_q[STAGES - 1];
  assign old.chi = chi_q[STAGES - 1];
  assign x0_sum = 33'(signed'(old.x0)) + 33'(dx0_q13);
  assign x1_sum = 31'(signed'(old.x1)) + 31'(dx1_q13);
  assign p00_sum = signed'({12'b0, old.p00}) - 40'(dp00_q13);
  assign p01_sum = 40'(signed'(old.p01)) - 40'(dp01_q13);
  assign p11_sum = signed'({12'b0, old.p11}) - 40'(dp11_q13);
  assign chi_sum = 21'(old.chi) + 21'(term_q[13]);

  always_comb begin
    state_wb = old;
    if (update_q[STAGES - 1]) begin
      if (x0_sum > 33'sd16777215) begin
        state_wb.x0 = 25'sh0FF_FFFF;
      end else if (x0_sum < -33'sd16777216) begin
        state_wb.x0 = 25'sh100_0000;
      end else begin
        state_wb.x0 = x0_sum[24:0];
      end
      if (x1_sum > 31'sd33554431) begin
        state_wb.x1 = 26'sh1FF_FFFF;
      end else if (x1_sum < -31'sd33554432) begin
        state_wb.x1 = 26'sh200_0000;
      end else begin
        state_wb.x1 = x1_sum[25:0];
      end
      if (p00_sum < 0) begin
        state_wb.p00 = '0;
      end else if (p00_sum > 40'sd268435455) begin
        state_wb.p00 = '1;
      end else begin
        state_wb.p00 = p00_sum[27:0];
      end
      if (p01_sum > 40'sd134217727) begin
        state_wb.p01 = 28'sh7FF_FFFF;
      end else if (p01_sum < -40'sd134217728) begin
        state_wb.p01 = 28'sh800_0000;
      end else begin
        state_wb.p01 = p01_sum[27:0];
      end
      if (p11_sum < 0) begin
        state_wb.p11 = '0;
      end else if (p11_sum > 40'sd268435455) begin
        state_wb.p11 = '1;
      end else begin
        state_wb.p11 = p11_sum[27:0];
      end
      state_wb.chi = chi_sum[20] ? 20'hF_FFFF : chi_sum[19:0];
    end
  end

  // hand-over of finished contexts
  assign done_valid = present_q[STAGES] && last_q[STAGES];
  assign done_view = view_q[STAGES];
  assign done_slot = slot_q[STAGES];
  assign done_x0 = x0_q[STAGES];
  assign done_x1 = x1_q[STAGES];
  assign done_chi = chi_q[STAGES];

  always_comb begin
    active = 1'b0;
    for (int k = 1; k <= STAGES; k++) begin
      active = active || present_q[k];
    end
  end

endmodule
