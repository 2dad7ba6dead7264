ROUNDS = 14
KEY_WORDS = 8


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    # inverse by brute force, then the affine map of FIPS-197 section 5.1.1
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        b = inverse[a]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()


def _sub_word(word):
    return bytes(SBOX[b] for b in word)


def _rot_word(word):
    return word[1:] + word[:1]


def expand_key(key):
    """Return the 15 round keys of a 32-byte key, each 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 takes a 32-byte key")
    words = [bytes(key[4 * i:4 * i + 4]) for i in range(KEY_WORDS)]
    rcon = 1
    for i in range(KEY_WORDS, 4 * (ROUNDS + 1)):
        temp = words[i - 1]
        if i % KEY_WORDS == 0:
            temp = _sub_word(_rot_word(temp))
            temp = bytes([temp[0] ^ rcon]) + temp[1:]
            rcon = _xtime(rcon)
        elif i % KEY_WORDS == 4:
            temp = _sub_word(temp)
        words.append(bytes(x ^ y for x, y in zip(words[i - KEY_WORDS], temp)))
    return [b"".join(words[4 * r:4 * r + 4]) for r in range(ROUNDS + 1)]


# STATE STEPS
# The state is kept as 16 bytes in input order, so byte r + 4c is row r, column c.

def _sub_bytes(state):
    return [SBOX[b] for b in state]


def _shift_rows(state):
    return [state[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        doubled = [_xtime(x) for x in a]
        for r in range(4):
            mixed.append(doubled[r] ^ doubled[(r + 1) % 4] ^ a[(r + 1) % 4] ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return mixed


def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def encrypt_block(key, block, round_keys=None):
    """AES-256 encryption of one 16-byte block."""
    if len(block) != 16:
        raise ValueError("AES takes a 16-byte block")
    if round_keys is None:
        round_keys = expand_key(key)
    state = _add_round_key(list(block), round_keys[0])
    for round_number in range(1, ROUNDS + 1):
        state = _sub_bytes(state)
        state = _shift_rows(state)
        if round_number != ROUNDS:
            state = _mix_columns(state)
        state = _add_round_key(state, round_keys[round_number])
    return bytes(state)


class Cipher:
    """AES-256 under one key, with its round keys expanded once."""

    def __init__(self, key):
        self.key = bytes(key)
        self.round_keys = expand_key(self.key)

    def encrypt(self, block):
        return encrypt_block(self.key, block, self.round_keys)
