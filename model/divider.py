"""Restoring divider of amc_divider, one quotient bit per step."""


def divide(dividend, divisor, divisor_width, quotient_width, steps):
    """Quotient of amc_divider after `steps` steps.

    The dividend is presented left-aligned by (quotient_width - steps) bits, as the
    units do, so the top divisor_width bits seed the remainder. With
    dividend >> steps below the divisor the result is floor(dividend / divisor).
    A zero divisor gives all ones in the low `steps` bits.
    """
    total_width = divisor_width + quotient_width
    aligned = (dividend << (quotient_width - steps)) & ((1 << total_width) - 1)
    remainder = aligned >> quotient_width
    shifter = aligned & ((1 << quotient_width) - 1)
    for _ in range(steps):
        top = (shifter >> (quotient_width - 1)) & 1
        trial = (remainder << 1) | top
        shifter = (shifter << 1) & ((1 << quotient_width) - 1)
        difference = (trial - divisor) & ((1 << (divisor_width + 1)) - 1)
        if not difference >> divisor_width:
            remainder = difference & ((1 << divisor_width) - 1)
            shifter |= 1
        else:
            remainder = trial & ((1 << divisor_width) - 1)
    return shifter & ((1 << steps) - 1)
