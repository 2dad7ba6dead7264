from model.aes import Cipher

MASK128 = (1 << 128) - 1
# x^128 + x^7 + x^2 + x + 1 in the reflected bit order of the GCM specification
REDUCTION = 0xE1 << 120


def to_int(block):
    return int.from_bytes(block, "big")


def to_block(value):
    return (value & MASK128).to_bytes(16, "big")


def gf_multiply(x, y):
    """Product in GF(2^128) with bit 0 of the field at bit 127 of the integer."""
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ REDUCTION
        else:
            v >>= 1
    return z


def pad_blocks(data):
    """Split bytes into 128-bit integers, the last one zero-padded."""
    blocks = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        blocks.append(to_int(chunk + bytes(16 - len(chunk))))
    return blocks


def length_block(aad_bytes, text_bytes):
    return ((8 * aad_bytes) << 64) | (8 * text_bytes)


def ghash_blocks(h, blocks):
    y = 0
    for block in blocks:
        y = gf_multiply(y ^ block, h)
    return y


def ghash(h, aad, text):
    blocks = pad_blocks(aad) + pad_blocks(text) + [length_block(len(aad), len(text))]
    return ghash_blocks(h, blocks)


# TWO-ACCUMULATOR FOLD

def ghash_two_accumulators(h, blocks, length):
    """GHASH of blocks followed by the length block, folded as the MAC partition does.

    Blocks go alternately to X0 and X1, each step X <- (X xor B) * H^2. At the end the
    accumulator that took the last block (A) stays as it is, and the other one (B)
    takes the length block and one multiply by H.
    """
    h_squared = gf_multiply(h, h)
    accumulators = [0, 0]
    last = 1
    for index, block in enumerate(blocks):
        last = index & 1
        accumulators[last] = gf_multiply(accumulators[last] ^ block, h_squared)
    final = accumulators[last]
    other = accumulators[last ^ 1]
    return final ^ gf_multiply(other ^ length, h)


# COUNTER MODE AND GCM

def inc32(block):
    return (block & ~0xFFFFFFFF) | ((block + 1) & 0xFFFFFFFF)


def initial_counter(cipher, h, iv):
    if len(iv) == 12:
        return (to_int(iv) << 32) | 1
    return ghash(h, b"", iv)


def ctr_encrypt(cipher, counter, data):
    output = bytearray()
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        keystream = cipher.encrypt(to_block(counter))
        output += bytes(a ^ b for a, b in zip(chunk, keystream))
        counter = inc32(counter)
    return bytes(output)


def gcm_encrypt(key, iv, plaintext, aad=b""):
    """Return (ciphertext, 128-bit tag) of GCM encryption under a 32-byte key."""
    cipher = Cipher(key)
    h = to_int(cipher.encrypt(bytes(16)))
    j0 = initial_counter(cipher, h, iv)
    ciphertext = ctr_encrypt(cipher, inc32(j0), plaintext)
    tag = ghash(h, aad, ciphertext) ^ to_int(cipher.encrypt(to_block(j0)))
    return ciphertext, to_block(tag)
