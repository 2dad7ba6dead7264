from pathlib import Path

from model import gen_vectors
from model.aes import encrypt_block
from model.gcm import gcm_encrypt, ghash_two_accumulators
from model.hexfile import read_words, words_bytes
from model.ide_model import sub_iv

VECTORS = Path(__file__).resolve().parents[2] / "tb" / "vectors"


def test_committed_vectors_are_current(tmp_path):
    gen_vectors.generate(tmp_path, gen_vectors.DEFAULT_SEED)
    for name in gen_vectors.FILES:
        assert (tmp_path / name).read_text() == (VECTORS / name).read_text(), name


def test_aes_file():
    words = read_words(VECTORS / "aes256.hex")
    assert len(words) == 4 * gen_vectors.AES_TRIPLES
    for index in range(0, len(words), 4):
        key = words_bytes(words[index:index + 2], 32)
        block = words[index + 2].to_bytes(16, "big")
        assert encrypt_block(key, block) == words[index + 3].to_bytes(16, "big")


def test_ghash_file_by_two_accumulators():
    words = read_words(VECTORS / "ghash.hex")
    position = 0
    cases = 0
    while words[position]:
        count = words[position]
        h = words[position + 1]
        blocks = words[position + 2:position + 2 + count]
        result = words[position + 2 + count]
        # the last block stands in for the length block
        assert ghash_two_accumulators(h, blocks[:-1], blocks[-1]) == result
        position += count + 3
        cases += 1
    assert cases == gen_vectors.GHASH_CASES and position == len(words) - 1


def test_cm_epoch_file_is_gcm():
    words = read_words(VECTORS / "cm_epoch.hex")
    beats = words[1]
    key = words_bytes(words[2:4], 32)
    iv = (words[4] >> 32).to_bytes(12, "big")
    plaintext = words_bytes(words[5:5 + beats], 16 * beats)
    ciphertext, tag = gcm_encrypt(key, iv, plaintext)
    assert words_bytes(words[5 + beats:5 + 2 * beats], 16 * beats) == ciphertext
    assert words[5 + 2 * beats] == int.from_bytes(tag, "big")
    assert len(words) == 6 + 2 * beats


def test_io_file_is_gcm_with_header():
    words = read_words(VECTORS / "io_tlps.hex")
    sid = words[1]
    key = words_bytes(words[2:4], 32)
    iv = words[4] >> 32
    position = 5
    for number in range(2):
        length = words[position] & 0xFFFFFFFF
        assert words[position] >> 64 == number
        header = words[position + 1]
        payload = words_bytes(words[position + 2:position + 2 + length], 16 * length)
        position += 2 + length
        tlp_iv = sub_iv(iv, number).to_bytes(12, "big")
        ciphertext, tag = gcm_encrypt(key, tlp_iv, payload, header.to_bytes(16, "big"))
        expected = [int.from_bytes(ciphertext[i:i + 16], "big") for i in range(0, len(ciphertext), 16)]
        expected.append(int.from_bytes(tag, "big"))
        for index, data in enumerate(expected):
            kind = 3 if index == length else 2
            descriptor = (kind << 16) | (sid << 8)
            if index == 0:
                descriptor |= (1 << 12) | length
            assert words[position] == descriptor
            assert words[position + 1] == data
            position += 2
    assert position == len(words)
