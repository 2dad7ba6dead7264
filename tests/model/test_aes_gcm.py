import random
from pathlib import Path

import pytest

from model.aes import SBOX, encrypt_block
from model.gcm import (gcm_encrypt, gf_multiply, ghash_blocks, ghash_two_accumulators,
                       length_block)
from model.hexfile import read_gcm_cases, read_words, words_bytes

CASES = Path(__file__).resolve().parents[1] / "cases"
GCM_CASES = read_gcm_cases(CASES / "gcm_aes256.txt")


def test_sbox_values():
    assert SBOX[0x00] == 0x63
    assert SBOX[0x53] == 0xED
    assert sorted(SBOX) == list(range(256))


def test_fips197_appendix_c3():
    key_high, key_low, plaintext, ciphertext = read_words(CASES / "fips197_c3.txt")
    key = words_bytes([key_high, key_low], 32)
    assert encrypt_block(key, plaintext.to_bytes(16, "big")) == ciphertext.to_bytes(16, "big")


def test_gcm_list_is_complete():
    assert [case["case"] for case in GCM_CASES] == [13, 14, 15, 16, 17, 18]


@pytest.mark.parametrize("case", GCM_CASES, ids=lambda case: "case{}".format(case["case"]))
def test_gcm_aes256(case):
    ciphertext, tag = gcm_encrypt(case["key"], case["iv"], case["plaintext"], case["aad"])
    assert ciphertext == case["ciphertext"]
    assert tag == case["tag"]


def test_field_identity_and_commutation():
    generator = random.Random(3)
    one = 1 << 127
    for _ in range(20):
        x = generator.getrandbits(128)
        y = generator.getrandbits(128)
        assert gf_multiply(x, one) == x
        assert gf_multiply(x, y) == gf_multiply(y, x)


def test_two_accumulator_fold_equals_ghash():
    generator = random.Random(20)
    lengths = list(range(1, 131)) + [generator.randint(1, 130) for _ in range(70)]
    for count in lengths:
        h = generator.getrandbits(128)
        blocks = [generator.getrandbits(128) for _ in range(count)]
        length = length_block(generator.choice([0, 16]), 16 * count)
        plain = ghash_blocks(h, blocks + [length])
        assert ghash_two_accumulators(h, blocks, length) == plain, count
