POSTERIOR_MAX = 511
MAGNITUDE_MAX = 31
INPUTS = 8


def sat10(value):
    if value > POSTERIOR_MAX:
        return POSTERIOR_MAX
    if value < -POSTERIOR_MAX:
        return -POSTERIOR_MAX
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_node(q, norm):
    """Normalized min-sum of one check from its eight inputs q_k.

    Returns the compressed message (n1, n2, idx, signs) with bit k of signs
    the sign of the new message to input k.
    """
    parity = 0
    input_signs = 0
    min1 = MAGNITUDE_MAX + 1
    min2 = MAGNITUDE_MAX + 1
    index = 0
    for k in range(INPUTS):
        value = q[k]
        if value < 0:
            input_signs |= 1 << k
            parity ^= 1
            magnitude = -value
        else:
            magnitude = value
        if magnitude > MAGNITUDE_MAX:
            magnitude = MAGNITUDE_MAX
        if magnitude < min1:
            min2 = min1
            min1 = magnitude
            index = k
        elif magnitude < min2:
            min2 = magnitude
    signs = input_signs ^ (0xFF if parity else 0)
    return (min1 * norm) >> 4, (min2 * norm) >> 4, index, signs


def message_value(message, k):
    n1, n2, index, signs = message
    magnitude = n2 if k == index else n1
    return -magnitude if (signs >> k) & 1 else magnitude


def message_values(message):
    n1, n2, index, signs = message
    values = [-n1 if (signs >> k) & 1 else n1 for k in range(INPUTS)]
    values[index] = -n2 if (signs >> index) & 1 else n2
    return values


CLEARED_MESSAGE = (0, 0, 0, 0)


def pack_message(message):
    n1, n2, index, signs = message
    return n1 | (n2 << 5) | (index << 10) | (signs << 13)


def unpack_message(bits):
    return bits & 0x1F, (bits >> 5) & 0x1F, (bits >> 10) & 0x7, (bits >> 13) & 0xFF


def pack_message_word(messages):
    """Message macro words (A, B) of one layer: lanes 0..2 in A, lanes 3..5 in B."""
    halves = []
    for first in (0, 3):
        word = 0
        for lane in range(3):
            word |= pack_message(messages[first + lane]) << (21 * lane)
        halves.append(word)
    return tuple(halves)


def pack_posterior_word(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0x3FF) << (10 * lane)
    return word


def unpack_posterior_word(word):
    return [sign_extend(word >> (10 * lane), 10) for lane in range(6)]
