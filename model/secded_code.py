# ------------------------------------------------------------------
# secded_code.py   Link code tables and their derivation
# ------------------------------------------------------------------
"""SEC-DED link code of the router tiles.

The code is an odd-weight-column (Hsiao) code with 88 data bits and
8 check bits.  Chosen check bits are inverted, and the check bytes of
the idle and down words chosen, so that the all-zero, all-one, idle and
down words each have an odd-weight syndrome that is neither a column nor
a single bit: each lies three bits or more from every code word, and no
one- or two-bit error makes a code word of it.  Running this file prints
the tables and checks every property that the link rules depend on.
"""

from itertools import combinations

DATA_BITS = 88
CHECK_BITS = 8
WORD_BITS = DATA_BITS + CHECK_BITS
WORD_MASK = (1 << WORD_BITS) - 1
DATA_MASK = (1 << DATA_BITS) - 1


def _columns():
    weight3 = [sum(1 << b for b in c) for c in combinations(range(CHECK_BITS), 3)]
    weight5 = [sum(1 << b for b in c) for c in combinations(range(CHECK_BITS), 5)]
    return weight3 + weight5[:DATA_BITS - len(weight3)]


COLUMNS = _columns()

# Check bits 1 to 5 are sent inverted: the all-zero word's syndrome is
# 0x3E and the all-one word's 0xFE (0x3E ^ 0xC0, since the rows of check
# bits 6 and 7 have odd weight).
CHECK_INVERT = 0x3E

# idle word and its complement, sent in turn on an idle link; syndromes
# 0x7A and 0xBA
IDLE_DATA = 0xA5A5A5_A5A5A5A5_A5A5A5A5
IDLE_SYNDROME = 0x7A

# down word, sent by a retired link; syndrome 0xE9
DOWN_DATA = 0xCCCCCC_33333333_CCCCCCCC
DOWN_SYNDROME = 0xE9


def parity(value):
    return bin(value).count("1") & 1


def check_of(data):
    check = 0
    for bit in range(CHECK_BITS):
        row = sum(1 << i for i, col in enumerate(COLUMNS) if col >> bit & 1)
        check |= parity(data & row) << bit
    return check ^ CHECK_INVERT


def _fixed_word(data, wanted_syndrome):
    return data | ((check_of(data) ^ wanted_syndrome) << DATA_BITS)


IDLE_WORD = _fixed_word(IDLE_DATA, IDLE_SYNDROME)
IDLE_WORD_B = IDLE_WORD ^ WORD_MASK
DOWN_WORD = _fixed_word(DOWN_DATA, DOWN_SYNDROME)


def encode(flit):
    flit &= DATA_MASK
    return flit | (check_of(flit) << DATA_BITS)


def syndrome(word):
    data = word & DATA_MASK
    check = (word >> DATA_BITS) & 0xFF
    return check_of(data) ^ check


def decode(word):
    """Return (kind, flit): kind is 'clean', 'corrected' or 'uncorrectable'."""
    s = syndrome(word)
    data = word & DATA_MASK
    if s == 0:
        return "clean", data
    if s in COLUMNS:
        return "corrected", data ^ (1 << COLUMNS.index(s))
    if bin(s).count("1") == 1:
        return "corrected", data
    return "uncorrectable", data


def distance(a, b):
    return bin((a ^ b) & WORD_MASK).count("1")


def near(word, reference):
    return distance(word, reference) <= 1


def distance_to_code(word):
    s = syndrome(word)
    if s == 0:
        return 0
    if s in COLUMNS or bin(s).count("1") == 1:
        return 1
    return 2


def _self_check():
    assert len(set(COLUMNS)) == DATA_BITS
    assert all(bin(c).count("1") & 1 for c in COLUMNS)
    fixed = {"all-zero": 0, "all-one": WORD_MASK, "idle": IDLE_WORD,
             "idle complement": IDLE_WORD_B, "down": DOWN_WORD}
    correctable = set(COLUMNS) | {1 << bit for bit in range(CHECK_BITS)}
    for name, word in fixed.items():
        assert 0 <= word <= WORD_MASK, name
        s = syndrome(word)
        # odd weight and not correctable: three bits or more from every
        # code word, and every one- or two-bit error leaves a nonzero
        # syndrome
        assert bin(s).count("1") & 1 and s not in correctable, (name, hex(s))
        for i in range(WORD_BITS):
            assert syndrome(word ^ (1 << i)) != 0, (name, i)
            for j in range(i + 1, WORD_BITS):
                assert syndrome(word ^ (1 << i) ^ (1 << j)) != 0, (name, i, j)
    names = list(fixed)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            assert distance(fixed[a], fixed[b]) >= 3, (a, b)
    for flit in (0, DATA_MASK, 0x123456789ABCDEF0123456):
        word = encode(flit)
        assert decode(word) == ("clean", flit)
        for bit in range(WORD_BITS):
            assert decode(word ^ (1 << bit)) == ("corrected", flit)
        for bit in range(0, WORD_BITS, 7):
            assert decode(word ^ (1 << bit) ^ (1 << (bit + 1) % WORD_BITS))[0] == "uncorrectable"
    return fixed


if __name__ == "__main__":
    for name, word in _self_check().items():
        print(f"{name:16s} {word:024x}  syndrome {syndrome(word):02x}")
    print("columns", " ".join(f"{c:02x}" for c in COLUMNS))
