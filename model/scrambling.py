from functools import lru_cache

GOLD_OFFSET = 1600
MASK31 = (1 << 31) - 1


def c_init(rs_id, slot, symbol):
    value = 1024 * (7 * (slot + 1) + symbol + 1) * (2 * rs_id + 1) + 2 * rs_id + 1
    return value % (1 << 31)


# register states hold x(i) in bit 0 up to x(i + 30) in bit 30
def step_x1(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def step_x2(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def advance(state, steps, step):
    for _ in range(steps):
        state = step(state)
    return state


def advance_matrix(steps, step):
    """Columns of the GF(2) matrix that advances a state by `steps`."""
    return [advance(1 << j, steps, step) for j in range(31)]


def apply_matrix(columns, state):
    result = 0
    for j in range(31):
        if (state >> j) & 1:
            result ^= columns[j]
    return result


X1_START = advance(1, GOLD_OFFSET, step_x1)
X2_MATRIX = advance_matrix(GOLD_OFFSET, step_x2)


def gold_bits(init, count):
    """c(0) .. c(count - 1) for one c_init, including the 1600 offset."""
    x1 = X1_START
    x2 = apply_matrix(X2_MATRIX, init)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = step_x1(x1)
        x2 = step_x2(x2)
    return bits


def gold_bits_direct(init, count):
    """Slow generator written straight from the recurrences."""
    length = GOLD_OFFSET + count + 31
    x1 = [0] * length
    x2 = [0] * length
    x1[0] = 1
    for i in range(31):
        x2[i] = (init >> i) & 1
    for i in range(length - 31):
        x1[i + 31] = (x1[i + 3] + x1[i]) % 2
        x2[i + 31] = (x2[i + 3] + x2[i + 2] + x2[i + 1] + x2[i]) % 2
    return [(x1[i + GOLD_OFFSET] + x2[i + GOLD_OFFSET]) % 2 for i in range(count)]


@lru_cache(maxsize=None)
def block_bits(rs_id, n_rb, slot, symbol):
    """(c0, c1) for every resource block of the band in one pilot symbol."""
    first = (110 - n_rb) // 2
    bits = gold_bits(c_init(rs_id, slot, symbol), 2 * (first + n_rb))
    return tuple((bits[2 * (rb + first)], bits[2 * (rb + first) + 1]) for rb in range(n_rb))


def symbol_bits(rs_id, n_rb, subframe, subframe_symbol):
    slot = 2 * subframe + subframe_symbol // 7
    return block_bits(rs_id, n_rb, slot, subframe_symbol % 7)
