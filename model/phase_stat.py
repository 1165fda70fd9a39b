"""Bit-exact model of the phase-histogram harmonics (amc_phase_stat)."""

import math

BINS = 256
HARMONICS = (2, 4, 8)
COEF_ONE = 1 << 14
QUARTER = 32

# cos(2*pi*a/128) for a = 0..32, scaled by 2^14 and rounded half up
QUARTER_TABLE = [int(math.floor(COEF_ONE * math.cos(2.0 * math.pi * a / 128.0) + 0.5)) for a in range(QUARTER + 1)]


def cos_coef(angle):
    """Signed cosine coefficient of angle in units of 2*pi/128."""
    angle &= 127
    quadrant = angle >> 5
    offset = angle & 31
    if quadrant in (0, 2):
        magnitude = QUARTER_TABLE[offset]
    else:
        magnitude = QUARTER_TABLE[QUARTER - offset]
    return -magnitude if quadrant in (1, 2) else magnitude


def sin_coef(angle):
    return cos_coef(angle - QUARTER)


def harmonic_sums(phase_hist):
    """Returns (total, {m: (C_m, S_m)}) with each count taken as its low 16 bits."""
    total = 0
    sums = {m: [0, 0] for m in HARMONICS}
    for b, word in enumerate(phase_hist):
        count = word & 0xFFFF
        total += count
        for m in HARMONICS:
            angle = (m // 2) * b
            sums[m][0] += count * cos_coef(angle)
            sums[m][1] += count * sin_coef(angle)
    return total, sums


def phase_stat(phase_hist):
    """Normalized 2nd, 4th and 8th harmonic magnitudes with 16 fraction bits."""
    total, sums = harmonic_sums(phase_hist)
    result = {}
    for m in HARMONICS:
        if total == 0:
            result[f"harm_{m}"] = 0
            continue
        c_norm = (abs(sums[m][0]) * 4) // total
        s_norm = (abs(sums[m][1]) * 4) // total
        result[f"harm_{m}"] = math.isqrt(c_norm * c_norm + s_norm * s_norm)
    return result


def rtl_table():
    """The quarter-wave table as SystemVerilog case items, as pasted into amc_phase_stat."""
    return "\n".join(f"      6'd{a}: quarter_cos = 15'd{value};" for a, value in enumerate(QUARTER_TABLE))


if __name__ == "__main__":
    print(rtl_table())
