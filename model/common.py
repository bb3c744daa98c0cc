"""Integer helpers shared by the unit models."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def trunc_shift(value, shift):
    """Divide by 2**shift, truncating toward zero."""
    if shift <= 0:
        return value << -shift
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


def normalize(values, bits):
    """Shared-exponent normalization to signed mantissas of the given width.

    Returns (mantissas, shift) with value_k ~ mantissa_k * 2**shift, where the
    shift is the least that brings every magnitude below 2**(bits - 1).
    """
    length = max(abs(v).bit_length() for v in values)
    shift = max(0, length - (bits - 1))
    return [trunc_shift(v, shift) for v in values], shift


def centre(raw, centre_value):
    """Centred coordinate in raw Q12.4 units, a 17-bit signed integer."""
    return raw - centre_value


def pack(fields):
    """Pack (value, width) pairs, first pair in the least significant bits."""
    word = 0
    position = 0
    for value, width in fields:
        word |= to_unsigned(value, width) << position
        position += width
    return word


def unpack(word, widths, signed=True):
    out = []
    position = 0
    for width in widths:
        field = (word >> position) & ((1 << width) - 1)
        out.append(to_signed(field, width) if signed else field)
        position += width
    return out
