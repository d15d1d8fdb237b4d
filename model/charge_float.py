CHARGE_BITS = 24
CHARGE_MAX = (1 << (CHARGE_BITS - 1)) - 1
CHARGE_MIN = -(1 << (CHARGE_BITS - 1))
MANTISSA_DIGITS = 3
EXPONENT_BIAS = 2


def hex_digit(value, index):
    return (value >> (4 * index)) & 0xF


def to_short_float(charge):
    # sign, exponent and mantissa as s[15] e[14:12] m[11:0]
    if not CHARGE_MIN <= charge <= CHARGE_MAX:
        raise ValueError(f"charge {charge} is not a 24-bit value")
    sign = 1 if charge < 0 else 0
    magnitude = -charge if sign else charge
    if magnitude == 0:
        return 0

    # leading nonzero hex digit, found per digit
    leading = max(index for index in range(6) if hex_digit(magnitude, index))

    if leading <= 2:
        exponent = leading
        mantissa = magnitude << (4 * (2 - leading))
    else:
        exponent = leading
        dropped_bits = 4 * (leading - 2)
        mantissa = magnitude >> dropped_bits
        top_digit = hex_digit(magnitude, leading - 3)
        guard = top_digit >> 3
        sticky = int(top_digit & 0x7 != 0)
        for index in range(leading - 3):
            sticky |= int(hex_digit(magnitude, index) != 0)
        if guard and (sticky or mantissa & 1):
            mantissa += 1
            if mantissa == 0x1000:
                mantissa = 0x100
                exponent += 1

    return (sign << 15) | (exponent << 12) | mantissa


def from_short_float(word):
    sign = -1 if word >> 15 else 1
    exponent = (word >> 12) & 7
    mantissa = word & 0xFFF
    return sign * mantissa * 16.0 ** (exponent - EXPONENT_BIAS)
