"""Reed-Solomon (10,8) over GF(2^8) for one Maoming-RRB line."""

FIELD_POLYNOMIAL = 0x11D
LANES = 10
DATA_LANES = 8
CODEWORDS = 8

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

OUTCOME_NAMES = {CLEAN: "clean", CORRECTED: "corrected", UNCORRECTABLE: "uncorrectable"}

# exponent and log tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def syndromes(codeword):
    s0 = 0
    s1 = 0
    for position, symbol in enumerate(codeword):
        s0 ^= symbol
        s1 ^= mul(symbol, EXP[position])
    return s0, s1


def encode_codeword(data_symbols):
    """Return the ten symbols of a codeword with S0 = S1 = 0."""
    if len(data_symbols) != DATA_LANES:
        raise ValueError("a codeword carries eight data symbols")
    d = 0
    e = 0
    for position, symbol in enumerate(data_symbols):
        d ^= symbol
        e ^= mul(symbol, EXP[position])

    # c8 + c9 = d and c8 alpha^8 + c9 alpha^9 = e
    c8 = div(e ^ mul(d, EXP[9]), EXP[8] ^ EXP[9])
    c9 = d ^ c8
    return list(data_symbols) + [c8, c9]


def decode_codeword(codeword):
    """Return (outcome, corrected lane or None, corrected codeword)."""
    s0, s1 = syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return CLEAN, None, list(codeword)
    if s0 != 0 and s1 != 0:
        lane = (LOG[s1] - LOG[s0]) % 255
        if lane < LANES:
            fixed = list(codeword)
            fixed[lane] ^= s0
            return CORRECTED, lane, fixed
    return UNCORRECTABLE, None, list(codeword)


# line layout

def lanes_to_codewords(lane_bursts):
    """Ten 64-bit lane bursts to eight codewords of ten symbols."""
    return [[(lane_bursts[lane] >> (8 * k)) & 0xFF for lane in range(LANES)]
            for k in range(CODEWORDS)]


def codewords_to_lanes(codewords):
    lanes = [0] * LANES
    for k, codeword in enumerate(codewords):
        for lane in range(LANES):
            lanes[lane] |= codeword[lane] << (8 * k)
    return lanes


def data_to_lanes(data):
    """512-bit line data (device l in bits 64l+63 to 64l) to eight data lanes."""
    return [(data >> (64 * lane)) & 0xFFFF_FFFF_FFFF_FFFF for lane in range(DATA_LANES)]


def lanes_to_value(lanes):
    value = 0
    for lane, burst in enumerate(lanes):
        value |= burst << (64 * lane)
    return value


def encode_line(data):
    """512-bit data to the 640-bit burst of ten lanes."""
    data_lanes = data_to_lanes(data)
    words = lanes_to_codewords(data_lanes + [0, 0])
    encoded = [encode_codeword(word[:DATA_LANES]) for word in words]
    return lanes_to_value(codewords_to_lanes(encoded))


def decode_line(burst):
    """Return (outcome, lane or None, corrected 512-bit data) for a 640-bit burst."""
    lanes = [(burst >> (64 * lane)) & 0xFFFF_FFFF_FFFF_FFFF for lane in range(LANES)]
    fixed_words = []
    lanes_corrected = set()
    any_uncorrectable = False
    for word in lanes_to_codewords(lanes):
        outcome, lane, fixed = decode_codeword(word)
        if outcome == UNCORRECTABLE:
            any_uncorrectable = True
        elif outcome == CORRECTED:
            lanes_corrected.add(lane)
        fixed_words.append(fixed)
    data = lanes_to_value(codewords_to_lanes(fixed_words)[:DATA_LANES])

    # one failed device hits the same lane in every codeword
    if any_uncorrectable or len(lanes_corrected) > 1:
        return UNCORRECTABLE, None, data
    if lanes_corrected:
        return CORRECTED, lanes_corrected.pop(), data
    return CLEAN, None, data
