KEY_BYTES = 44

RSS_KEY_40 = bytes.fromhex(
    "6d5a56da255b0ec24167253d43a38fb0d0ca2bcb"
    "ae7b30b477cb2da38030f20c6a42b73bbeac01fa")

# fixed fragment key and the reset value of the host key
DEFAULT_KEY = RSS_KEY_40 + RSS_KEY_40[:4]
FRAG_KEY = DEFAULT_KEY


def toeplitz(key, data):
    """Toeplitz hash: input bit j (MSB of byte 0 first) selects key bits j..j+31."""
    key = bytes(key)
    data = bytes(data)
    if len(data) * 8 + 31 > len(key) * 8:
        raise ValueError("key too short for a %d-byte input" % len(data))
    key_value = int.from_bytes(key, "big")
    key_bits = len(key) * 8
    result = 0
    for j in range(len(data) * 8):
        if (data[j >> 3] >> (7 - (j & 7))) & 1:
            result ^= (key_value >> (key_bits - 32 - j)) & 0xFFFFFFFF
    return result


def key_registers(key):
    """KEY0..KEY10 values: byte 4w in bits 31:24 of KEYw."""
    return [int.from_bytes(key[4 * w:4 * w + 4], "big") for w in range(KEY_BYTES // 4)]


def key_from_registers(words):
    return b"".join(w.to_bytes(4, "big") for w in words)


def window_matrix(key, nbits, offset_bits=0):
    """Result contribution of each input bit, for solving collisions over GF(2)."""
    key_value = int.from_bytes(bytes(key), "big")
    key_bits = len(key) * 8
    return [(key_value >> (key_bits - 32 - (offset_bits + j))) & 0xFFFFFFFF
            for j in range(nbits)]


def solve_combination(columns, target, mask=0xFFFFFFFF):
    """Indices of columns whose XOR equals target on the bits of mask, or None."""
    rows = []
    for index, column in enumerate(columns):
        value, combo = column & mask, 1 << index
        for pivot, pivot_combo in rows:
            if value ^ pivot < value:
                value ^= pivot
                combo ^= pivot_combo
        if value:
            rows.append((value, combo))
            rows.sort(reverse=True)
    value, combo = target & mask, 0
    for pivot, pivot_combo in rows:
        if value ^ pivot < value:
            value ^= pivot
            combo ^= pivot_combo
    if value:
        return None
    return [k for k in range(len(columns)) if (combo >> k) & 1]


def solve_kernel(columns, mask):
    """Non-zero set of columns whose XOR has no bit of mask set, or None.

    columns are 32-bit contributions. Returns a list of column indices.
    """
    rows = []                       # (pivot value, combination bitmask)
    for index, column in enumerate(columns):
        value = column & mask
        combo = 1 << index
        for pivot, pivot_combo in rows:
            if value ^ pivot < value:
                value ^= pivot
                combo ^= pivot_combo
        if value == 0:
            return [k for k in range(len(columns)) if (combo >> k) & 1]
        rows.append((value, combo))
        rows.sort(reverse=True)
    return None
