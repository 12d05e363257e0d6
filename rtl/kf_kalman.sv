// Kalman update ring of the refit lane.
// Fourteen pipeline stages form a closed ring: the state written back by stage 14 is read
// again by stage 1 fourteen cycles later, so fourteen contexts (seven tracks, two views)
// travel around it and one view of one stub is updated per cycle. A context whose next entry
// is marked first has the seed state merged in at write-back, one cycle before stage 1, and
// one marked last hands its result over from write-back. Every product leaves its stage as a
// carry-save pair (sum and carry vectors) that the next stage adds, so no stage holds both a
// multiplier tree and its carry-propagate adder. The fixed-point formats are those of the lane
// reference model.

module kf_kalman (
  input  logic               clk,
  input  logic               rst_n,

  // stage 1 inputs, one context per cycle
  input  logic               in_present,
  input  logic               in_last,
  input  logic               in_update,
  input  logic [3:0]         in_slot,
  input  logic               in_view,
  input  logic signed [14:0] in_h,
  input  logic [27:0]        in_hh,
  input  logic signed [25:0] in_m,
  input  logic [25:0]        in_v,

  // seed of the context entering stage 1 in the next cycle
  input  logic               in_seed_select,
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
  state_t             state_ring;

  // stage 1: written-back state
  assign state_in.x0 = x0_q[STAGES];
  assign state_in.x1 = x1_q[STAGES];
  assign state_in.p00 = p00_q[STAGES];
  assign state_in.p01 = p01_q[STAGES];
  assign state_in.p11 = p11_q[STAGES];
  assign state_in.chi = chi_q[STAGES];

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
    x0_q[STAGES] <= state_ring.x0;
    x1_q[STAGES] <= state_ring.x1;
    p00_q[STAGES] <= state_ring.p00;
    p01_q[STAGES] <= state_ring.p01;
    p11_q[STAGES] <= state_ring.p11;
    chi_q[STAGES] <= state_ring.chi;
  end

  // stage 1: products in carry-save form
  logic [44:0] a_sum_d;
  logic [44:0] a_carry_d;
  logic [47:0] b_sum_d;
  logic [47:0] b_carry_d;
  logic [59:0] c_sum_d;
  logic [59:0] c_carry_d;
  logic [41:0] d_sum_d;
  logic [41:0] d_carry_d;

  // h P00
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(15),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b1),
    .WIDTH(45)
  ) u_h_p00 (
    .a(state_in.p00),
    .b(in_h),
    .sum(a_sum_d),
    .carry(a_carry_d)
  );

  // h P01, wide enough to enter S shifted by 12
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(15),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(48)
  ) u_h_p01 (
    .a(state_in.p01),
    .b(in_h),
    .sum(b_sum_d),
    .carry(b_carry_d)
  );

  // hh P00
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(28),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(60)
  ) u_hh_p00 (
    .a(state_in.p00),
    .b(in_hh),
    .sum(c_sum_d),
    .carry(c_carry_d)
  );

  // h x0
  kf_carry_save_multiply #(
    .A_WIDTH(25),
    .B_WIDTH(15),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(42)
  ) u_h_x0 (
    .a(state_in.x0),
    .b(in_h),
    .sum(d_sum_d),
    .carry(d_carry_d)
  );

  logic [44:0]        a_sum_q1;
  logic [44:0]        a_carry_q1;
  logic [47:0]        b_sum_q1;
  logic [47:0]        b_carry_q1;
  logic [59:0]        c_sum_q1;
  logic [59:0]        c_carry_q1;
  logic [41:0]        d_sum_q1;
  logic [41:0]        d_carry_q1;
  logic signed [25:0] m_q1;
  logic [25:0]        v_q1;

  always_ff @(posedge clk) begin
    a_sum_q1 <= a_sum_d;
    a_carry_q1 <= a_carry_d;
    b_sum_q1 <= b_sum_d;
    b_carry_q1 <= b_carry_d;
    c_sum_q1 <= c_sum_d;
    c_carry_q1 <= c_carry_d;
    d_sum_q1 <= d_sum_d;
    d_carry_q1 <= d_carry_d;
    m_q1 <= in_m;
    v_q1 <= in_v;
  end

  // full adders on whole vectors, three addends into a sum and a carry
  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y,
                                          input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y,
                                            input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // stage 2: S = h PH + V, with PH = P h' and the residual left as carry-save pairs
  // Each sum is taken modulo the width of its result, which holds the exact value, so the
  // sum and carry vectors of stage 1 enter the carry-save tree of the sum directly.
  logic [59:0]        s_full;
  logic signed [37:0] s_shifted;
  logic [44:0]        ph0_term;
  logic [44:0]        ph1_term;
  logic [44:0]        ph0_sum_d;
  logic [44:0]        ph0_carry_d;
  logic [44:0]        ph1_sum_d;
  logic [44:0]        ph1_carry_d;
  logic [41:0]        res_m_term;
  logic [41:0]        res_x1_term;
  logic [63:0]        res_part_sum;
  logic [63:0]        res_part_carry;
  logic [41:0]        res_sum_d;
  logic [41:0]        res_carry_d;

  assign s_full = c_sum_q1 + c_carry_q1 + (60'(b_sum_q1) << 12) + (60'(b_carry_q1) << 12)
                + (60'(p11_q[1]) << 22) + (60'(v_q1) << 22);
  assign s_shifted = 38'(signed'(s_full) >>> 22);

  // PH0 = h P00 + P01 << 11, PH1 = h P01 + P11 << 11
  assign ph0_term = 45'(signed'(p01_q[1])) << 11;
  assign ph1_term = 45'(p11_q[1]) << 11;
  assign ph0_sum_d = 45'(csa_sum(64'(a_sum_q1), 64'(a_carry_q1), 64'(ph0_term)));
  assign ph0_carry_d = 45'(csa_carry(64'(a_sum_q1), 64'(a_carry_q1), 64'(ph0_term)));
  assign ph1_sum_d = 45'(csa_sum(64'(b_sum_q1[44:0]), 64'(b_carry_q1[44:0]), 64'(ph1_term)));
  assign ph1_carry_d = 45'(csa_carry(64'(b_sum_q1[44:0]), 64'(b_carry_q1[44:0]), 64'(ph1_term)));

  // residual m << 14 - x1 << 14 - h x0
  // The three negations are inverted addends, and their three carry-ins sit in the
  // empty low bits of m << 14.
  assign res_m_term = (42'(m_q1) << 14) | 42'd3;
  assign res_x1_term = ~(42'(signed'(x1_q[1])) << 14);
  assign res_part_sum = csa_sum(64'(res_m_term), 64'(res_x1_term), 64'(~d_sum_q1));
  assign res_part_carry = csa_carry(64'(res_m_term), 64'(res_x1_term), 64'(~d_sum_q1));
  assign res_sum_d = 42'(csa_sum(res_part_sum, res_part_carry, 64'(~d_carry_q1)));
  assign res_carry_d = 42'(csa_carry(res_part_sum, res_part_carry, 64'(~d_carry_q1)));

  logic signed [37:0] s_q2;
  logic [44:0] ph0_sum_q2;
  logic [44:0] ph0_carry_q2;
  logic [44:0] ph1_sum_q2;
  logic [44:0] ph1_carry_q2;
  logic [41:0] res_sum_q2;
  logic [41:0] res_carry_q2;

  always_ff @(posedge clk) begin
    s_q2 <= s_shifted;
    ph0_sum_q2 <= ph0_sum_d;
    ph0_carry_q2 <= ph0_carry_d;
    ph1_sum_q2 <= ph1_sum_d;
    ph1_carry_q2 <= ph1_carry_d;
    res_sum_q2 <= res_sum_d;
    res_carry_q2 <= res_carry_d;
  end

  // stage 3: clamp and normalize S, seed of the reciprocal, PH and residual with saturation
  logic [31:0]        s_clamped;
  logic [4:0]         exponent_d;
  logic [31:0]        normalized;
  logic [15:0]        mantissa_d;
  logic [44:0]        ph0_full;
  logic [44:0]        ph1_full;
  logic signed [33:0] ph0_shifted;
  logic signed [33:0] ph1_shifted;
  logic signed [27:0] ph0_d;
  logic signed [27:0] ph1_d;
  logic [41:0]        res_full;
  logic signed [27:0] res_shifted;
  logic signed [19:0] res_d;

  always_comb begin
    if (s_q2 < 38'sd256) begin
      s_clamped = 32'd256;
    end else if (s_q2 > 38'sh0_FFFF_FFFF) begin
      s_clamped = 32'hFFFF_FFFF;
    end else begin
      s_clamped = s_q2[31:0];
    end
  end

  always_comb begin
    exponent_d = 5'd8;
    for (int i = 9; i < 32; i++) begin
      if (s_clamped[i]) begin
        exponent_d = 5'(i);
      end
    end
  end

  assign normalized = s_clamped << (5'd31 - exponent_d);
  assign mantissa_d = 16'(normalized >> 16);

  function automatic logic signed [27:0] saturate_ph(input logic signed [33:0] value);
    if (value > 34'sd134217727) begin
      return 28'sh7FF_FFFF;
    end else if (value < -34'sd134217728) begin
      return 28'sh800_0000;
    end
    return value[27:0];
  endfunction

  assign ph0_full = ph0_sum_q2 + ph0_carry_q2;
  assign ph1_full = ph1_sum_q2 + ph1_carry_q2;
  assign ph0_shifted = 34'(signed'(ph0_full) >>> 11);
  assign ph1_shifted = 34'(signed'(ph1_full) >>> 11);
  assign ph0_d = saturate_ph(ph0_shifted);
  assign ph1_d = saturate_ph(ph1_shifted);
  assign res_full = res_sum_q2 + res_carry_q2;
  assign res_shifted = 28'(signed'(res_full) >>> 14);

  always_comb begin
    if (res_shifted > 28'sd524287) begin
      res_d = 20'sh7_FFFF;
    end else if (res_shifted < -28'sd524288) begin
      res_d = 20'sh8_0000;
    end else begin
      res_d = res_shifted[19:0];
    end
  end

  logic [4:0]         exponent_q [3:10];
  logic [15:0]        mantissa_q3;
  logic [15:0]        y0_q [3:7];
  logic signed [27:0] ph0_q [3:11];
  logic signed [27:0] ph1_q [3:11];
  logic signed [19:0] res_q [3:11];

  always_ff @(posedge clk) begin
    exponent_q[3] <= exponent_d;
    mantissa_q3 <= mantissa_d;
    y0_q[3] <= seed_table[mantissa_d[14:9]];
    ph0_q[3] <= ph0_d;
    ph1_q[3] <= ph1_d;
    res_q[3] <= res_d;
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

  // stage 4: p = mantissa y0, chi-square residual rc = |res >> 2|
  logic [31:0]        p_sum_d;
  logic [31:0]        p_carry_d;
  logic signed [17:0] rc_shifted;
  logic [17:0]        rc_abs_d;

  kf_carry_save_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(32)
  ) u_mantissa_y0 (
    .a(mantissa_q3),
    .b(y0_q[3]),
    .sum(p_sum_d),
    .carry(p_carry_d)
  );

  assign rc_shifted = 18'(res_q[3] >>> 2);

  // res >> 2 of an s20 residual always fits s18, so |rc| fits 18 bits
  // unsigned (2^17 at the most) and never saturates. At 16 bits it saturated
  // on r-z residuals over 8 cm and left the r-z chi-square low by up to 17.8.
  assign rc_abs_d = rc_shifted < 0 ? 18'(-rc_shifted) : 18'(rc_shifted);

  logic [31:0] p_sum_q4;
  logic [31:0] p_carry_q4;
  logic [17:0] rc_abs_q4;

  always_ff @(posedge clk) begin
    p_sum_q4 <= p_sum_d;
    p_carry_q4 <= p_carry_d;
    rc_abs_q4 <= rc_abs_d;
  end

  // stage 5: p >> 15, rc^2
  logic [31:0] p_full;
  logic [35:0] rq_sum_d;
  logic [35:0] rq_carry_d;

  assign p_full = p_sum_q4 + p_carry_q4;

  kf_carry_save_multiply #(
    .A_WIDTH(18),
    .B_WIDTH(18),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(36)
  ) u_rc_square (
    .a(rc_abs_q4),
    .b(rc_abs_q4),
    .sum(rq_sum_d),
    .carry(rq_carry_d)
  );

  logic [16:0] pq_q5;
  logic [35:0] rq_sum_q5;
  logic [35:0] rq_carry_q5;

  always_ff @(posedge clk) begin
    pq_q5 <= 17'(p_full >> 15);
    rq_sum_q5 <= rq_sum_d;
    rq_carry_q5 <= rq_carry_d;
  end

  // stages 6 to 8: Newton step y1 = y0 (2 - mantissa y0)
  logic [32:0] q_sum_d;
  logic [32:0] q_carry_d;
  logic [32:0] q_full;

  kf_carry_save_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(33)
  ) u_y0_pq (
    .a(y0_q[5]),
    .b(pq_q5),
    .sum(q_sum_d),
    .carry(q_carry_d)
  );

  logic [32:0] q_sum_q6;
  logic [32:0] q_carry_q6;
  logic [16:0] q_q7;
  logic [16:0] y1_q8;
  logic [34:0] rsq_q [6:8];

  assign q_full = q_sum_q6 + q_carry_q6;

  always_ff @(posedge clk) begin
    q_sum_q6 <= q_sum_d;
    q_carry_q6 <= q_carry_d;
    rsq_q[6] <= 35'(rq_sum_q5 + rq_carry_q5);
    q_q7 <= 17'(q_full >> 16);
    rsq_q[7] <= rsq_q[6];
    y1_q8 <= {y0_q[7], 1'b0} - q_q7;
    rsq_q[8] <= rsq_q[7];
  end

  // stages 9 and 10: gains and chi-square term before the exponent shift
  logic [45:0]        k0_sum_d;
  logic [45:0]        k0_carry_d;
  logic [45:0]        k1_sum_d;
  logic [45:0]        k1_carry_d;
  logic [51:0]        cq_sum_d;
  logic [51:0]        cq_carry_d;

  // PH0 y1
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(17),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0),
    .WIDTH(46)
  ) u_ph0_y1 (
    .a(ph0_q[8]),
    .b(y1_q8),
    .sum(k0_sum_d),
    .carry(k0_carry_d)
  );

  // PH1 y1
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(17),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b0),
    .WIDTH(46)
  ) u_ph1_y1 (
    .a(ph1_q[8]),
    .b(y1_q8),
    .sum(k1_sum_d),
    .carry(k1_carry_d)
  );

  // rc^2 y1
  kf_carry_save_multiply #(
    .A_WIDTH(35),
    .B_WIDTH(17),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(52)
  ) u_rsq_y1 (
    .a(rsq_q[8]),
    .b(y1_q8),
    .sum(cq_sum_d),
    .carry(cq_carry_d)
  );

  logic [45:0]        k0_sum_q9;
  logic [45:0]        k0_carry_q9;
  logic [45:0]        k1_sum_q9;
  logic [45:0]        k1_carry_q9;
  logic [51:0]        cq_sum_q9;
  logic [51:0]        cq_carry_q9;
  logic signed [45:0] k0_full_q10;
  logic signed [45:0] k1_full_q10;
  logic [51:0]        cq_q10;

  always_ff @(posedge clk) begin
    k0_sum_q9 <= k0_sum_d;
    k0_carry_q9 <= k0_carry_d;
    k1_sum_q9 <= k1_sum_d;
    k1_carry_q9 <= k1_carry_d;
    cq_sum_q9 <= cq_sum_d;
    cq_carry_q9 <= cq_carry_d;
    k0_full_q10 <= signed'(k0_sum_q9 + k0_carry_q9);
    k1_full_q10 <= signed'(k1_sum_q9 + k1_carry_q9);
    cq_q10 <= cq_sum_q9 + cq_carry_q9;
  end

  // stage 11: exponent shift and saturation
  logic signed [45:0] k0_shifted;
  logic signed [45:0] k1_shifted;
  logic [51:0]        term_shifted;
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
  assign term_d = (term_shifted > 52'hF_FFFF) ? 20'hF_FFFF : term_shifted[19:0];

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
  logic [41:0] xr0_sum_d;
  logic [41:0] xr0_carry_d;
  logic [41:0] xr1_sum_d;
  logic [41:0] xr1_carry_d;
  logic [49:0] pp00_sum_d;
  logic [49:0] pp00_carry_d;
  logic [49:0] pp01_sum_d;
  logic [49:0] pp01_carry_d;
  logic [49:0] pp11_sum_d;
  logic [49:0] pp11_carry_d;

  // K0 res
  kf_carry_save_multiply #(
    .A_WIDTH(22),
    .B_WIDTH(20),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(42)
  ) u_k0_res (
    .a(k0_q11),
    .b(res_q[11]),
    .sum(xr0_sum_d),
    .carry(xr0_carry_d)
  );

  // K1 res
  kf_carry_save_multiply #(
    .A_WIDTH(22),
    .B_WIDTH(20),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(42)
  ) u_k1_res (
    .a(k1_q11),
    .b(res_q[11]),
    .sum(xr1_sum_d),
    .carry(xr1_carry_d)
  );

  // K0 PH0
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(22),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(50)
  ) u_k0_ph0 (
    .a(ph0_q[11]),
    .b(k0_q11),
    .sum(pp00_sum_d),
    .carry(pp00_carry_d)
  );

  // K0 PH1
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(22),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(50)
  ) u_k0_ph1 (
    .a(ph1_q[11]),
    .b(k0_q11),
    .sum(pp01_sum_d),
    .carry(pp01_carry_d)
  );

  // K1 PH1
  kf_carry_save_multiply #(
    .A_WIDTH(28),
    .B_WIDTH(22),
    .A_SIGNED(1'b1),
    .B_SIGNED(1'b1),
    .WIDTH(50)
  ) u_k1_ph1 (
    .a(ph1_q[11]),
    .b(k1_q11),
    .sum(pp11_sum_d),
    .carry(pp11_carry_d)
  );

  logic [41:0] xr0_sum_q12;
  logic [41:0] xr0_carry_q12;
  logic [41:0] xr1_sum_q12;
  logic [41:0] xr1_carry_q12;
  logic [49:0] pp00_sum_q12;
  logic [49:0] pp00_carry_q12;
  logic [49:0] pp01_sum_q12;
  logic [49:0] pp01_carry_q12;
  logic [49:0] pp11_sum_q12;
  logic [49:0] pp11_carry_q12;

  always_ff @(posedge clk) begin
    xr0_sum_q12 <= xr0_sum_d;
    xr0_carry_q12 <= xr0_carry_d;
    xr1_sum_q12 <= xr1_sum_d;
    xr1_carry_q12 <= xr1_carry_d;
    pp00_sum_q12 <= pp00_sum_d;
    pp00_carry_q12 <= pp00_carry_d;
    pp01_sum_q12 <= pp01_sum_d;
    pp01_carry_q12 <= pp01_carry_d;
    pp11_sum_q12 <= pp11_sum_d;
    pp11_carry_q12 <= pp11_carry_d;
  end

  logic [41:0] xr0_full;
  logic [41:0] xr1_full;
  logic [49:0] pp00_full;
  logic [49:0] pp01_full;
  logic [49:0] pp11_full;

  assign xr0_full = xr0_sum_q12 + xr0_carry_q12;
  assign xr1_full = xr1_sum_q12 + xr1_carry_q12;
  assign pp00_full = pp00_sum_q12 + pp00_carry_q12;
  assign pp01_full = pp01_sum_q12 + pp01_carry_q12;
  assign pp11_full = pp11_sum_q12 + pp11_carry_q12;

  logic signed [27:0] dx0_q13;
  logic signed [25:0] dx1_q13;
  logic signed [32:0] dp00_q13;
  logic signed [32:0] dp01_q13;
  logic signed [33:0] dp11_q13;

  always_ff @(posedge clk) begin
    dx0_q13 <= 28'(signed'(xr0_full) >>> 14);
    dx1_q13 <= 26'(signed'(xr1_full) >>> 16);
    dp00_q13 <= 33'(signed'(pp00_full) >>> 17);
    dp01_q13 <= 33'(signed'(pp01_full) >>> 17);
    dp11_q13 <= 34'(signed'(pp11_full) >>> 16);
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

  // seed merge
  always_comb begin
    if (in_seed_select) begin
      state_ring.x0 = in_seed_x0;
      state_ring.x1 = in_seed_x1;
      state_ring.p00 = in_seed_p00;
      state_ring.p01 = '0;
      state_ring.p11 = in_seed_p11;
      state_ring.chi = '0;
    end else begin
      state_ring = state_wb;
    end
  end

  // hand-over of finished contexts
  always_ff @(posedge clk) begin
    done_x0 <= state_wb.x0;
    done_x1 <= state_wb.x1;
    done_chi <= state_wb.chi;
  end

  assign done_valid = present_q[STAGES] && last_q[STAGES];
  assign done_view = view_q[STAGES];
  assign done_slot = slot_q[STAGES];

  always_comb begin
    active = 1'b0;
    for (int k = 1; k <= STAGES; k++) begin
      active = active || present_q[k];
    end
  end

endmodule
