"""Fixed-point Kalman refit of the lane, bit-exact with the RTL, and a double-precision fit.

Both views run the same integer datapath; only the input and output shifts differ.
State (x0, x1), covariance (P00, P01, P11), measurement m = x1 + h x0.

    quantity   width      r-phi LSB             r-z LSB           notes
    h          s15        -r, 2^-7 cm           +r, 2^-7 cm
    hh         u28        2^-14 cm^2            2^-14 cm^2        h*h
    m          s26        phi, 2^-24 rad        z, 2^-14 cm       stub phi << 4, z << 8
    V          u26        2^-44 rad^2           2^-24 cm^2        cfg << 4, cfg << 10
    x0         s25        C/2, 2^-31 1/cm       tan l, 2^-21      seed << 9, << 10
    x1         s26        phi0, 2^-24 rad       z0, 2^-14 cm      seed << 8, << 9
    P00        u28        2^-52 1/cm^2          2^-32             init cfg << 12
    P01        s28        2^-48 rad/cm          2^-28 cm          init 0
    P11        u28        2^-44 rad^2           2^-24 cm^2        init cfg << 12
    PH0        s28        P01 LSB                                 (h P00 + P01 << 11) >> 11, saturated
    PH1        s28        P11 LSB                                 (h P01 + P11 << 11) >> 11, saturated
    S          u32        P11 LSB                                 (hh P00 + h P01 << 12 + (P11 + V) << 22) >> 22,
                                                                  saturated, clamped to >= 2^8
    residual   s20        x1 LSB                                  ((m - x1) << 14 - h x0) >> 14, saturated
    1/S        y1 u17     1/S = y1 * 2^(-16-e), e = floor(log2 S)
               64-entry seed table (16 bits) on the 6 bits below the leading one,
               then one Newton step
    K0         s22        dx0 = K0 res >> 14                      (PH0 y1) >> (e-1), saturated
    K1         s22        dx1 = K1 res >> 16                      (PH1 y1) >> e, saturated
    chi-square u20        2^-8, saturating                        term (rc^2 y1) >> (e+8), rc = res >> 2 (s18)
    output     u12        2^-4, saturating at 4095

The covariance update is P00 -= K0 PH0 >> 17, P01 -= K0 PH1 >> 17, P11 -= K1 PH1 >> 16.
Every right shift is arithmetic (floor). Results are rounded half up to the track word LSBs.
"""

import math

# views
RPHI = 0
RZ = 1

# field widths
H_BITS = 15
X0_BITS = 25
X1_BITS = 26
P_BITS = 28
PH_BITS = 28
S_BITS = 32
S_MIN = 1 << 8
RES_BITS = 20
GAIN_BITS = 22
RC_BITS = 18
CHI_BITS = 20
CHI_OUT_BITS = 12
SEED_INDEX_BITS = 6

# per-view shifts
MEAS_SHIFT = (4, 8)
VAR_SHIFT = (4, 10)
X0_SEED_SHIFT = (9, 10)
X1_SEED_SHIFT = (8, 9)
P0_SHIFT = 12
X0_OUT_SHIFT = (6, 7)
X1_OUT_SHIFT = (6, 6)
X0_OUT_BITS = (18, 18)
X1_OUT_BITS = (18, 16)

# real-valued LSBs, for the double fit and the accuracy check
SEED_LSB = {"curv": 2.0 ** -22, "phi0": 2.0 ** -16, "tanl": 2.0 ** -11, "z0": 2.0 ** -5}
OUT_LSB = {"curv": 2.0 ** -25, "phi0": 2.0 ** -18, "tanl": 2.0 ** -14, "z0": 2.0 ** -8}
R_LSB = 2.0 ** -7
PHI_LSB = 2.0 ** -20
Z_LSB = 2.0 ** -6
VAR_LSB = (2.0 ** -40, 2.0 ** -14)
P0_LSB = {"p0_curv": 2.0 ** -40, "p0_phi0": 2.0 ** -32, "p0_tanl": 2.0 ** -20, "p0_z0": 2.0 ** -12}
CHI_OUT_LSB = 2.0 ** -4

# accuracy of the fixed-point fit against the double fit
ACCURACY_LSB = 2.0
ACCURACY_CHI = 0.1
ACCURACY_CHI_RELATIVE = 0.01


def saturate(value, bits, signed=True):
    if signed:
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
    else:
        high = (1 << bits) - 1
        low = 0
    return max(low, min(high, value))


def seed_table():
    # entry i approximates 2^31 / mantissa at the middle of its interval
    return [(1 << 31) // ((1 << 15) + (i << 9) + (1 << 8)) for i in range(1 << SEED_INDEX_BITS)]


SEED_TABLE = seed_table()


def reciprocal(s):
    """Return (y1, e) with 1/s ~ y1 * 2^(-16-e) for s in [2^8, 2^32)."""
    e = s.bit_length() - 1
    mantissa = (s << (31 - e)) >> 16
    index = (mantissa >> 9) & ((1 << SEED_INDEX_BITS) - 1)
    y0 = SEED_TABLE[index]
    p = mantissa * y0
    q = y0 * (p >> 15)
    y1 = (y0 << 1) - (q >> 16)
    return y1, e


def initial_state(view, seed, cfg):
    """Integer state (x0, x1, P00, P01, P11, chi) from the seed (candidate LSBs) and a config copy."""
    if view == RPHI:
        x0 = seed["curv"] << X0_SEED_SHIFT[RPHI]
        x1 = seed["phi0"] << X1_SEED_SHIFT[RPHI]
        p00 = cfg["p0_curv"] << P0_SHIFT
        p11 = cfg["p0_phi0"] << P0_SHIFT
    else:
        x0 = seed["tanl"] << X0_SEED_SHIFT[RZ]
        x1 = seed["z0"] << X1_SEED_SHIFT[RZ]
        p00 = cfg["p0_tanl"] << P0_SHIFT
        p11 = cfg["p0_z0"] << P0_SHIFT
    return [x0, x1, p00, 0, p11, 0]


def measurement(view, stub, cfg):
    """Integer (h, m, V) of one stub (layer, r, phi, z) in one view."""
    layer, r, phi, z = stub
    if view == RPHI:
        return -r, phi << MEAS_SHIFT[RPHI], cfg["var_rphi"][layer] << VAR_SHIFT[RPHI]
    return r, z << MEAS_SHIFT[RZ], cfg["var_rz"][layer] << VAR_SHIFT[RZ]


def update(state, h, m, v):
    """One Kalman update with the lane's integer arithmetic."""
    x0, x1, p00, p01, p11, chi = state
    hh = h * h

    # innovation and its variance
    ph0 = saturate((h * p00 + (p01 << 11)) >> 11, PH_BITS)
    ph1 = saturate((h * p01 + (p11 << 11)) >> 11, PH_BITS)
    s = (hh * p00 + (h * p01 << 12) + ((p11 + v) << 22)) >> 22
    s = max(S_MIN, min((1 << S_BITS) - 1, s))
    res = saturate((((m - x1) << 14) - h * x0) >> 14, RES_BITS)

    # reciprocal and gain
    y1, e = reciprocal(s)
    k0 = saturate((ph0 * y1) >> (e - 1), GAIN_BITS)
    k1 = saturate((ph1 * y1) >> e, GAIN_BITS)
    rc = saturate(res >> 2, RC_BITS)
    term = min((rc * rc * y1) >> (e + 8), (1 << CHI_BITS) - 1)

    # state, covariance and chi-square
    x0 = saturate(x0 + (k0 * res >> 14), X0_BITS)
    x1 = saturate(x1 + (k1 * res >> 16), X1_BITS)
    p00 = saturate(p00 - (k0 * ph0 >> 17), P_BITS, signed=False)
    p01 = saturate(p01 - (k0 * ph1 >> 17), P_BITS)
    p11 = saturate(p11 - (k1 * ph1 >> 16), P_BITS, signed=False)
    chi = min(chi + term, (1 << CHI_BITS) - 1)
    return [x0, x1, p00, p01, p11, chi]


def round_shift(value, shift, bits):
    return saturate((value + (1 << (shift - 1))) >> shift, bits)


def fit_view(view, seed, stubs, cfg):
    """Fit one view over stubs in layer order; return (x0_out, x1_out, chi_out)."""
    state = initial_state(view, seed, cfg)
    for stub in stubs:
        h, m, v = measurement(view, stub, cfg)
        state = update(state, h, m, v)
    x0_out = round_shift(state[0], X0_OUT_SHIFT[view], X0_OUT_BITS[view])
    x1_out = round_shift(state[1], X1_OUT_SHIFT[view], X1_OUT_BITS[view])
    chi_out = min(state[5] >> 4, (1 << CHI_OUT_BITS) - 1)
    return x0_out, x1_out, chi_out


def fit(seed, stubs, cfg):
    """Fixed-point fit of both views. seed holds curv, phi0, tanl, z0 in candidate LSBs."""
    curv, phi0, chi_rphi = fit_view(RPHI, seed, stubs, cfg)
    tanl, z0, chi_rz = fit_view(RZ, seed, stubs, cfg)
    return {"curv": curv, "phi0": phi0, "tanl": tanl, "z0": z0,
            "chi2_rphi": chi_rphi, "chi2_rz": chi_rz}


def fit_double(seed, stubs, cfg):
    """Double-precision fit on the same stubs, seed and configuration, in physical units."""
    result = {}
    for view in (RPHI, RZ):
        if view == RPHI:
            x = [seed["curv"] * SEED_LSB["curv"], seed["phi0"] * SEED_LSB["phi0"]]
            p = [[cfg["p0_curv"] * P0_LSB["p0_curv"], 0.0], [0.0, cfg["p0_phi0"] * P0_LSB["p0_phi0"]]]
        else:
            x = [seed["tanl"] * SEED_LSB["tanl"], seed["z0"] * SEED_LSB["z0"]]
            p = [[cfg["p0_tanl"] * P0_LSB["p0_tanl"], 0.0], [0.0, cfg["p0_z0"] * P0_LSB["p0_z0"]]]
        chi = 0.0
        for layer, r, phi, z in stubs:
            if view == RPHI:
                h = -r * R_LSB
                m = phi * PHI_LSB
                v = cfg["var_rphi"][layer] * VAR_LSB[RPHI]
            else:
                h = r * R_LSB
                m = z * Z_LSB
                v = cfg["var_rz"][layer] * VAR_LSB[RZ]
            ph0 = p[0][0] * h + p[0][1]
            ph1 = p[0][1] * h + p[1][1]
            s = h * ph0 + ph1 + v
            res = m - x[1] - h * x[0]
            k0 = ph0 / s
            k1 = ph1 / s
            x = [x[0] + k0 * res, x[1] + k1 * res]
            p00 = p[0][0] - k0 * ph0
            p01 = p[0][1] - k0 * ph1
            p11 = p[1][1] - k1 * ph1
            p = [[p00, p01], [p01, p11]]
            chi += res * res / s
        if view == RPHI:
            result.update(curv=x[0], phi0=x[1], chi2_rphi=chi,
                          sigma_curv=math.sqrt(max(p[0][0], 0.0)), sigma_phi0=math.sqrt(max(p[1][1], 0.0)))
        else:
            result.update(tanl=x[0], z0=x[1], chi2_rz=chi,
                          sigma_tanl=math.sqrt(max(p[0][0], 0.0)), sigma_z0=math.sqrt(max(p[1][1], 0.0)))
    return result


def accuracy(seed, stubs, cfg):
    """Differences of the fixed-point fit from the double fit on the same stubs.

    Returns, per parameter, the difference in track-word LSBs and in units of the double
    fit's own error, and for each chi-square the difference in chi-square units. The entry
    "accepted" is true when every parameter is within ACCURACY_LSB of the double fit, and
    every chi-square below 250 (where the word saturates) within ACCURACY_CHI plus
    ACCURACY_CHI_RELATIVE of its value.
    """
    fixed = fit(seed, stubs, cfg)
    exact = fit_double(seed, stubs, cfg)
    report = {"accepted": True}
    for name in ("curv", "phi0", "tanl", "z0"):
        delta = fixed[name] * OUT_LSB[name] - exact[name]
        sigma = exact["sigma_" + name]
        report[name] = {"lsb": delta / OUT_LSB[name], "sigma": delta / sigma if sigma > 0 else 0.0}
        if abs(report[name]["lsb"]) > ACCURACY_LSB:
            report["accepted"] = False
    for name in ("chi2_rphi", "chi2_rz"):
        report[name] = fixed[name] * CHI_OUT_LSB - exact[name]
        bound = ACCURACY_CHI + ACCURACY_CHI_RELATIVE * exact[name]
        if exact[name] < 250.0 and abs(report[name]) > bound:
            report["accepted"] = False
    return report
