SIGN = 0x80000000
INFINITY = 0x7F800000
CANONICAL_NAN = 0x7FC00000
MAXIMUM_FINITE = 0x7F7FFFFF
MINIMUM_NORMAL = 0x00800000


def fields(bits):
    return bits & SIGN, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    return (bits & 0x7FFFFFFF) > INFINITY


def round_exact(sign, significand, exponent):
    # value is significand * 2**exponent with significand > 0
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept = 1 << 23
                shift += 1
        exponent += shift
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased >= 255:
        return sign | INFINITY
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (kept - (1 << 23))


def exact_sum(a, b):
    """(sign, significand, exponent) of a + b for two normal operands, or None when the sum is zero."""
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)
    low = min(exponent_a, exponent_b)
    value_a = (fraction_a | 0x800000) << (exponent_a - low)
    value_b = (fraction_b | 0x800000) << (exponent_b - low)
    if sign_a:
        value_a = -value_a
    if sign_b:
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return None
    if total < 0:
        return SIGN, -total, low - 150
    return 0, total, low - 150


def exact_product(a, b):
    """(sign, significand, exponent) of a * b for two normal operands."""
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)
    significand = (fraction_a | 0x800000) * (fraction_b | 0x800000)
    return sign_a ^ sign_b, significand, exponent_a + exponent_b - 300


def add(a, b):
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)

    # special operands
    if exponent_a == 255 or exponent_b == 255:
        if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
            return CANONICAL_NAN
        if exponent_a == 255 and exponent_b == 255:
            if sign_a != sign_b:
                return CANONICAL_NAN
            return a
        if exponent_a == 255:
            return a
        return b

    # flushed operands
    if exponent_a == 0:
        if exponent_b == 0:
            return sign_a & sign_b
        return b
    if exponent_b == 0:
        return a

    exact = exact_sum(a, b)
    if exact is None:
        return 0
    return round_exact(*exact)


def mul(a, b):
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)
    sign = sign_a ^ sign_b

    # special operands
    if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
        return CANONICAL_NAN
    if exponent_a == 255 or exponent_b == 255:
        if exponent_a == 0 or exponent_b == 0:
            return CANONICAL_NAN
        return sign | INFINITY

    # flushed operands
    if exponent_a == 0 or exponent_b == 0:
        return sign

    return round_exact(*exact_product(a, b))


def stencil(u, xm, xp, ym, yp, zm, zp, c0, c1):
    sum_x = add(xm, xp)
    sum_y = add(ym, yp)
    sum_z = add(zm, zp)
    sum_xy = add(sum_x, sum_y)
    sum_all = add(sum_xy, sum_z)
    product_neighbours = mul(c1, sum_all)
    product_centre = mul(c0, u)
    return add(product_centre, product_neighbours)
