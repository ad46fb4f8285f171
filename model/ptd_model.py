# Partition register-transfer model

import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "ptd_pkg.sv"

MASK24 = (1 << 24) - 1

# rx_clk_f periods of the core_clk pause into and out of half rate
PAUSE_INTO_HALF = 7
PAUSE_OUT_OF_HALF = 4


def read_package(path=PACKAGE):
    values = {}
    pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, text in re.findall(pattern, Path(path).read_text()):
        text = text.strip().replace("_", "")
        sized = re.fullmatch(r"\d*'([dhb])([0-9a-fA-F]+)", text)
        if sized:
            values[name] = int(sized.group(2), {"d": 10, "h": 16, "b": 2}[sized.group(1)])
        elif re.fullmatch(r"-?\d+", text):
            values[name] = int(text)
    return values


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def s8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def level(x):
    if x >= 512:
        return 3
    if x >= 0:
        return 1
    if x >= -512:
        return -1
    return -3


# build the sine and cosine table
COS = [round(256 * math.cos(2 * math.pi * index / 256)) for index in range(256)]
SIN = [round(256 * math.sin(2 * math.pi * index / 256)) for index in range(256)]


def pack_sample_word(s0i, s0q, s1i, s1q, marker):
    return ((marker & 1) << 32) | ((s1q & 0xFF) << 24) | ((s1i & 0xFF) << 16) | ((s0q & 0xFF) << 8) | (s0i & 0xFF)


def pack_symbol_word(sof, y1i, y1q, y2i, y2q):
    return ((sof & 1) << 48) | ((y2q & 0xFFF) << 36) | ((y2i & 0xFFF) << 24) | ((y1q & 0xFFF) << 12) | (y1i & 0xFFF)


class Partition:

    def __init__(self, lms_interval=None, gains=None, package=PACKAGE):
        params = read_package(package)
        self.lms_interval = lms_interval if lms_interval is not None else params["LMS_INTERVAL"]
        if not 2 <= self.lms_interval <= 8:
            raise ValueError("LMS_INTERVAL out of range 2..8")
        self.defaults = {
            "mu": params["MU_DEFAULT"],
            "cpr_kp": params["CPR_KP_DEFAULT"],
            "cpr_ki": params["CPR_KI_DEFAULT"],
            "ted_kp": params["TED_KP_DEFAULT"],
            "ted_ki": params["TED_KI_DEFAULT"],
        }
        if gains:
            self.defaults.update(gains)
        self.reset()

    def reset(self):
        # load control register defaults
        self.mu = self.defaults["mu"]
        self.cpr_kp = self.defaults["cpr_kp"]
        self.cpr_ki = self.defaults["cpr_ki"]
        self.ted_kp = self.defaults["ted_kp"]
        self.ted_ki = self.defaults["ted_ki"]
        self.lms_freeze = 0
        self.cpr_freeze = 0
        self.ted_freeze = 0

        # clear stage 1 and marker history
        self.in_s0 = (0, 0)
        self.in_s1 = (0, 0)
        self.in_mk = 0
        self.in_line = -1
        self.mk1 = 0
        self.mk2 = 0

        # clear the pair aligner
        self.acq = 0
        self.ph = 0
        self.hold = (0, 0)
        self.hold_line = -1
        self.sof_pend = 0
        self.p_r1 = (0, 0)
        self.p_r2 = (0, 0)
        self.p_valid = 0
        self.p_sof = 0
        self.p_tag = None
        self.rate_edge = 0

        # clear derotation products
        self.m_prod = (0,) * 8
        self.m_valid = 0
        self.m_sof = 0
        self.m_tag = None

        # clear derotated pair
        self.d_r1 = (0, 0)
        self.d_r2 = (0, 0)
        self.d_valid = 0
        self.d_sof = 0
        self.d_tag = None

        # clear the combiner
        self.c5_prod = (0,) * 16
        self.c5_r = ((0, 0), (0, 0))
        self.c5_valid = 0
        self.c5_sof = 0
        self.c5_tag = None
        self.c6_sum = (0,) * 8
        self.c6_r = ((0, 0), (0, 0))
        self.c6_valid = 0
        self.c6_sof = 0
        self.c6_tag = None
        self.y = (0, 0, 0, 0)
        self.c7_r = ((0, 0), (0, 0))
        self.c7_valid = 0
        self.c7_sof = 0
        self.c7_tag = None

        # clear the slicer
        self.dec = (0, 0, 0, 0)
        self.err = (0, 0, 0, 0)
        self.sym = (0, 0, 0, 0)
        self.sym_valid = 0
        self.sym_sof = 0
        self.r_8 = ((0, 0), (0, 0))
        self.s8_tag = None
        self.cnt = 0

        # clear re-encode and LMS operands
        self.rh = (0, 0, 0, 0)
        self.r_9 = ((0, 0), (0, 0))
        self.valid_9 = 0
        self.s9_tag = None
        self.l9_ops = None
        self.l9_cnt = 0
        self.l9_valid = 0
        self.l9_tag = None

        # clear the products
        self.cpr_prod = (0, 0, 0, 0)
        self.ted_prod = (0, 0, 0, 0)
        self.valid_10 = 0
        self.s10_tag = None
        self.l10_term1 = (0, 0)
        self.l10_term2 = (0, 0)
        self.l10_update = 0
        self.l10_contrib = 0
        self.l10_valid = 0
        self.l10_tag = None

        # clear loop filters and estimate
        self.ted_int = 0
        self.ted_error = 0
        self.pd_q = 0
        self.pd_v = 0
        self.g1 = (0, 0)
        self.g2 = (0, 0)
        self.g_oldest = None
        self.w1acc = (1024 << 10, 0)
        self.w2acc = (0, 0)

        # clear NCO and table
        self.freq = 0
        self.phase = 0
        self.rate_d = 0
        self.trig = (256, 0, 256, 0)

        # clear instrumentation
        self.edge = -1
        self.lms_ages = []
        self.pin_to_pin = {0: set(), 1: set()}
        self.overflow = {}
        self.rh_peak = 0
        self.probe = None

    @property
    def w(self):
        return (self.w1acc[0] >> 10, self.w1acc[1] >> 10, self.w2acc[0] >> 10, self.w2acc[1] >> 10)

    def set_estimate(self, w1, w2):
        self.w1acc = (int(w1[0]) << 10, int(w1[1]) << 10)
        self.w2acc = (int(w2[0]) << 10, int(w2[1]) << 10)

    def _count_overflow(self, name):
        self.overflow[name] = self.overflow.get(name, 0) + 1

    def step(self, word, rate_half=0):
        self.edge += 1
        edge = self.edge
        interval = self.lms_interval

        # capture input and marker history
        n_in_s0 = (s8(word), s8(word >> 8))
        n_in_s1 = (s8(word >> 16), s8(word >> 24))
        n_in_mk = (word >> 32) & 1
        n_mk1 = self.in_mk
        n_mk2 = self.mk1

        # align pairs
        mk = self.in_mk
        smp0 = self.in_s0
        smp1 = self.in_s1
        line = self.in_line
        start_even = self.mk1 and not self.mk2 and not mk
        start_odd = self.mk1 and not self.mk2 and mk
        n_acq, n_ph, n_hold, n_hold_line, n_sof_pend = self.acq, self.ph, self.hold, self.hold_line, self.sof_pend
        out_r1, out_r2, out_valid, out_sof, out_tag, out_odd = smp0, smp1, 0, 0, None, 0
        if start_even:
            out_valid, out_sof, out_tag = 1, 1, (line, 0)
            n_ph, n_acq, n_sof_pend = 0, 1, 0
        elif start_odd:
            out_r1, out_r2, out_odd = self.hold, smp0, 1
            if self.acq and self.ph == 1:
                out_valid, out_sof, out_tag = 1, self.sof_pend, (self.hold_line, 1)
            n_hold, n_hold_line = smp1, line
            n_ph, n_acq, n_sof_pend = 1, 1, 1
        elif self.acq and self.ph == 0:
            out_valid, out_tag = 1, (line, 0)
        elif self.acq and self.ph == 1:
            out_r1, out_r2, out_odd = self.hold, smp0, 1
            out_valid, out_sof, out_tag = 1, self.sof_pend, (self.hold_line, 1)
            n_hold, n_hold_line = smp1, line
            n_sof_pend = 0

        # Clear the start of an odd pair right after the rate-change edge. That pair joins a sample from before
        # the pause to one after it and derotates its r1 with the phase of the new rate, so its frame is left in
        # the cut frame.
        if self.rate_edge and out_odd:
            out_sof = 0
        n_rate_edge = int(rate_half != self.rate_d)

        # multiply by the carrier phase
        c1, s1, c2, s2 = self.trig
        r1i, r1q = self.p_r1
        r2i, r2q = self.p_r2
        n_m_prod = (r1i * c1, r1q * s1, r1q * c1, r1i * s1, r2i * c2, r2q * s2, r2q * c2, r2i * s2)

        # sum derotated pair
        p = self.m_prod
        n_d_r1 = ((p[0] + p[1]) >> 6, (p[2] - p[3]) >> 6)
        n_d_r2 = ((p[4] + p[5]) >> 6, (p[6] - p[7]) >> 6)

        # form combiner products
        w1i, w1q, w2i, w2q = self.w
        (a_ri, a_rq), (b_ri, b_rq) = self.d_r1, self.d_r2
        n_c5_prod = (
            w1i * a_ri, w1q * a_rq, w1i * a_rq, w1q * a_ri,
            w2i * b_ri, w2q * b_rq, w2q * b_ri, w2i * b_rq,
            w2i * a_ri, w2q * a_rq, w2i * a_rq, w2q * a_ri,
            w1i * b_ri, w1q * b_rq, w1q * b_ri, w1i * b_rq,
        )
        n_c5_tag = None if self.d_tag is None else self.d_tag + (edge,)

        # sum complex products
        q = self.c5_prod
        n_c6_sum = (
            q[0] + q[1], q[2] - q[3],
            q[4] + q[5], q[6] - q[7],
            q[8] + q[9], q[10] - q[11],
            q[12] + q[13], q[14] - q[15],
        )

        # combine and saturate
        a_i, a_q, b_i, b_q, c_i, c_q, d_i, d_q = self.c6_sum
        n_y = (
            sat((a_i + b_i) >> 9, 12), sat((a_q + b_q) >> 9, 12),
            sat((c_i - d_i) >> 9, 12), sat((c_q - d_q) >> 9, 12),
        )

        # slice and count pairs
        n_dec = tuple(level(x) for x in self.y)
        n_err = tuple(256 * lv - x for lv, x in zip(n_dec, self.y))
        n_cnt = (self.cnt + 1) % interval if self.sym_valid else self.cnt

        # re-encode decisions
        d1i, d1q, d2i, d2q = self.dec
        rh1i = w1i * d1i - w1q * d1q + w2i * d2i - w2q * d2q
        rh1q = w1i * d1q + w1q * d1i + w2i * d2q + w2q * d2i
        rh2i = -(w1i * d2i + w1q * d2q) + (w2i * d1i + w2q * d1q)
        rh2q = -(w1q * d2i - w1i * d2q) + (w2q * d1i - w2i * d1q)
        n_rh = (rh1i, rh1q, rh2i, rh2q)
        if self.sym_valid:
            peak = max(abs(rh1i), abs(rh1q), abs(rh2i), abs(rh2q))
            if peak > self.rh_peak:
                self.rh_peak = peak
            if not fits(peak, 16):
                self._count_overflow("rh_16bit")

        # select LMS operands
        n_l9_ops = (self.r_8, self.err)
        n_l9_cnt = self.cnt

        # form phase and timing products
        (x1i, x1q), (x2i, x2q) = self.r_9
        h1i, h1q, h2i, h2q = self.rh
        n_cpr_prod = (x1q * h1i, x1i * h1q, x2q * h2i, x2i * h2q)
        n_ted_prod = (x2i * h1i, x2q * h1q, x1i * h2i, x1q * h2q)

        # form gradient terms
        (lr1, lr2), (e1i, e1q, e2i, e2q) = self.l9_ops if self.l9_ops else (((0, 0), (0, 0)), (0,) * 4)
        (l1i, l1q), (l2i, l2q) = lr1, lr2
        t11 = (l1i * e1i + l1q * e1q, l1q * e1i - l1i * e1q)
        t12 = (-(l2i * e2i - l2q * e2q), -(l2i * e2q + l2q * e2i))
        t21 = (l2i * e1i - l2q * e1q, l2i * e1q + l2q * e1i)
        t22 = (l1i * e2i + l1q * e2q, l1q * e2i - l1i * e2q)
        zero = (0, 0)
        cnt9 = self.l9_cnt
        if interval >= 4:
            n_l10_term1 = t11 if cnt9 == 0 else t12 if cnt9 == 1 else zero
            n_l10_term2 = t21 if cnt9 == 2 else t22 if cnt9 == 3 else zero
            n_l10_update = int(cnt9 == 3)
            n_l10_contrib = int(cnt9 <= 3)
        else:
            n_l10_term1 = t11 if cnt9 == 0 else t12 if cnt9 == 1 else zero
            n_l10_term2 = t21 if cnt9 == 0 else t22 if cnt9 == 1 else zero
            n_l10_update = int(cnt9 == 1)
            n_l10_contrib = int(cnt9 <= 1)

        # filter the timing error
        t1, t2, t3, t4 = self.ted_prod
        ted_sum = (t1 + t2) - (t3 + t4)
        n_ted_int, n_ted_error = self.ted_int, self.ted_error
        if self.valid_10 and not self.ted_freeze:
            n_ted_int = sat(self.ted_int + (ted_sum >> self.ted_ki), 20)
            n_ted_error = sat((self.ted_int >> 10) + sat(ted_sum >> self.ted_kp, 16), 10)
            if self.s10_tag is not None:
                first_line, pair_phase = self.s10_tag[0], self.s10_tag[1]
                self.pin_to_pin[pair_phase].add(edge - first_line + 1)

        # sum the phase error
        a1, b1, a2, b2 = self.cpr_prod
        n_pd_q = (a1 - b1) + (a2 - b2)
        n_pd_v = self.valid_10
        if self.probe is not None and self.valid_10:
            self.probe.append((ted_sum, n_pd_q))

        # accumulate and update the estimate
        n_g1, n_g2, n_w1acc, n_w2acc, n_g_oldest = self.g1, self.g2, self.w1acc, self.w2acc, self.g_oldest
        if self.l10_valid:
            term1, term2 = self.l10_term1, self.l10_term2
            oldest = self.g_oldest
            if self.l10_contrib and self.l10_tag is not None:
                entry = self.l10_tag[2]
                oldest = entry if oldest is None else min(oldest, entry)
            if self.l10_update:
                if not self.lms_freeze:
                    sum1 = (self.g1[0] + term1[0], self.g1[1] + term1[1])
                    sum2 = (self.g2[0] + term2[0], self.g2[1] + term2[1])
                    n_w1acc = (sat(self.w1acc[0] + (sum1[0] >> self.mu), 22), sat(self.w1acc[1] + (sum1[1] >> self.mu), 22))
                    n_w2acc = (sat(self.w2acc[0] + (sum2[0] >> self.mu), 22), sat(self.w2acc[1] + (sum2[1] >> self.mu), 22))
                    if oldest is not None:
                        self.lms_ages.append(edge + 1 - oldest)
                n_g1, n_g2, n_g_oldest = zero, zero, None
            else:
                n_g1 = (self.g1[0] + term1[0], self.g1[1] + term1[1])
                n_g2 = (self.g2[0] + term2[0], self.g2[1] + term2[1])
                n_g_oldest = oldest
                if not all(fits(v, 26) for v in n_g1 + n_g2):
                    self._count_overflow("g_26bit")

        # Advance the carrier NCO. At the rate-change edge the phase takes the carrier's turn over the pause,
        # whose length in rx_clk_f periods is fixed, and the step of one rx_clk_f period is f before the
        # switch into half rate and f >>> 1 before the switch out of it.
        n_freq, n_phase = self.freq, self.phase
        if n_rate_edge and rate_half:
            n_freq = sat(self.freq * 2, 24)
            n_phase = (self.phase + PAUSE_INTO_HALF * self.freq) & MASK24
        elif n_rate_edge:
            n_freq = self.freq >> 1
            n_phase = (self.phase + PAUSE_OUT_OF_HALF * (self.freq >> 1)) & MASK24
        elif self.pd_v and not self.cpr_freeze:
            n_freq = sat(self.freq + sat(self.pd_q >> self.cpr_ki, 24), 24)
            n_phase = (self.phase + self.freq + sat(self.pd_q >> self.cpr_kp, 24)) & MASK24
        elif not self.cpr_freeze:
            n_phase = (self.phase + self.freq) & MASK24
        n_rate_d = rate_half

        # Look up sine and cosine for the pair entering stage 2. An odd pair's r1 was sampled half a cycle
        # before an even pair's, so its phases sit half a step earlier.
        lookup_odd = 0 if start_even else self.ph
        if lookup_odd:
            theta1 = (self.phase - (self.freq >> 1)) & MASK24
            theta2 = self.phase
        else:
            theta1 = self.phase
            theta2 = (self.phase + (self.freq >> 1)) & MASK24
        index1 = theta1 >> 16
        index2 = theta2 >> 16
        n_trig = (COS[index1], SIN[index1], COS[index2], SIN[index2])

        # Load every register at the edge. Later stages go first so that each still reads its old input.
        self.freq, self.phase, self.rate_d, self.trig = n_freq, n_phase, n_rate_d, n_trig
        self.g1, self.g2, self.w1acc, self.w2acc, self.g_oldest = n_g1, n_g2, n_w1acc, n_w2acc, n_g_oldest
        self.pd_q, self.pd_v = n_pd_q, n_pd_v
        self.ted_int, self.ted_error = n_ted_int, n_ted_error
        self.l10_valid, self.l10_tag = self.l9_valid, self.l9_tag
        self.l10_term1, self.l10_term2, self.l10_update, self.l10_contrib = n_l10_term1, n_l10_term2, n_l10_update, n_l10_contrib
        self.cpr_prod, self.ted_prod, self.valid_10, self.s10_tag = n_cpr_prod, n_ted_prod, self.valid_9, self.s9_tag
        self.l9_ops, self.l9_cnt, self.l9_valid, self.l9_tag = n_l9_ops, n_l9_cnt, self.sym_valid, self.s8_tag
        self.rh, self.r_9, self.valid_9, self.s9_tag = n_rh, self.r_8, self.sym_valid, self.s8_tag
        self.sym_valid, self.sym_sof, self.s8_tag, self.cnt = self.c7_valid, self.c7_sof, self.c7_tag, n_cnt
        self.dec, self.err, self.sym, self.r_8 = n_dec, n_err, self.y, self.c7_r
        self.y, self.c7_r, self.c7_valid, self.c7_sof, self.c7_tag = n_y, self.c6_r, self.c6_valid, self.c6_sof, self.c6_tag
        self.c6_sum, self.c6_r, self.c6_valid, self.c6_sof, self.c6_tag = n_c6_sum, self.c5_r, self.c5_valid, self.c5_sof, self.c5_tag
        self.c5_prod, self.c5_r, self.c5_valid, self.c5_sof, self.c5_tag = n_c5_prod, (self.d_r1, self.d_r2), self.d_valid, self.d_sof, n_c5_tag
        self.d_r1, self.d_r2, self.d_valid, self.d_sof, self.d_tag = n_d_r1, n_d_r2, self.m_valid, self.m_sof, self.m_tag
        self.m_prod, self.m_valid, self.m_sof, self.m_tag = n_m_prod, self.p_valid, self.p_sof, self.p_tag
        self.p_r1, self.p_r2, self.p_valid, self.p_sof, self.p_tag = out_r1, out_r2, out_valid, out_sof, out_tag
        self.rate_edge = n_rate_edge
        self.acq, self.ph, self.hold, self.hold_line, self.sof_pend = n_acq, n_ph, n_hold, n_hold_line, n_sof_pend
        self.mk1, self.mk2 = n_mk1, n_mk2
        self.in_s0, self.in_s1, self.in_mk, self.in_line = n_in_s0, n_in_s1, n_in_mk, edge

        return self.ted_error, self.sym_valid, self.sym_sof, self.sym
