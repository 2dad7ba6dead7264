import random

import pytest

from model.gcm import gcm_encrypt
from model.ide_model import (KIND_CM_DATA, KIND_CM_TAG, KIND_IO_DATA, KIND_IO_MAC, LOAD_IN_USE,
                             LOAD_LOADED, LOAD_SAME_KEY, ProtocolError, Slice, check_cm_output,
                             sub_iv)

KEY_A = bytes(range(32))
KEY_B = bytes(range(100, 132))
KEY_C = bytes(range(200, 232))
IV_A = 0xCAFEBABE_FACEDBAD_DECAF888
IV_B = 0x01234567_FFFFFFFF_FFFFFFFE


def iv_bytes(value):
    return value.to_bytes(12, "big")


def beat_bytes(values):
    return b"".join(value.to_bytes(16, "big") for value in values)


def split_beats(data):
    return [int.from_bytes(data[i:i + 16], "big") for i in range(0, len(data), 16)]


def plaintext(generator, count):
    return [generator.getrandbits(128) for _ in range(count)]


def cm_slice(epoch_len=16, lead=48, key=KEY_A, iv=IV_A):
    model = Slice(cm_lead=lead)
    assert model.load_key(1, key, iv) == LOAD_LOADED
    assert model.write_epoch_len(epoch_len) is False
    model.write_ctrl(1, 0xFF)
    assert model.arm(0, 1) is False
    return model


def cm_epochs(model):
    """Split the cache-mem output into (data, tag) pairs."""
    epochs = []
    data = []
    for beat in model.cm_out:
        if beat.kind == KIND_CM_DATA:
            data.append(beat.data)
        else:
            epochs.append((data, beat.data))
            data = []
    return epochs, data


# CACHE-MEM

def test_cm_epochs_are_gcm_messages():
    generator = random.Random(1)
    model = cm_slice(key=KEY_A, iv=IV_B)
    beats = plaintext(generator, 48)
    for value in beats:
        model.cm_beat(value)
    epochs, rest = cm_epochs(model)
    assert len(epochs) == 3 and rest == []
    for e, (data, tag) in enumerate(epochs):
        iv = sub_iv(IV_B, e)
        ciphertext, expected_tag = gcm_encrypt(KEY_A, iv_bytes(iv), beat_bytes(beats[16 * e:16 * e + 16]))
        assert data == split_beats(ciphertext)
        assert tag == int.from_bytes(expected_tag, "big")
    # the epoch number wraps within the low 64 bits
    assert sub_iv(IV_B, 2) == 0x01234567_00000000_00000000
    assert model.cm_epochs_sent == 3
    assert model.log.repeats == []


def test_cm_not_ready_without_context_or_enable():
    model = Slice()
    with pytest.raises(ProtocolError):
        model.cm_beat(0)
    model.load_key(1, KEY_A, IV_A)
    model.arm(0, 1)
    with pytest.raises(ProtocolError):
        model.cm_beat(0)
    model.write_ctrl(1, 0)
    model.cm_beat(0)


def test_epoch_len_limits():
    model = Slice()
    assert model.write_epoch_len(15) is True
    assert model.write_epoch_len(129) is True
    assert model.epoch_len == 128
    assert model.write_epoch_len(16) is False
    assert model.epoch_len == 16


def test_epoch_len_change_waits_for_next_j0():
    # with no lead the change reaches the next epoch
    model = cm_slice(epoch_len=16, lead=0)
    for value in range(5):
        model.cm_beat(value)
    model.write_epoch_len(20)
    for value in range(11 + 20):
        model.cm_beat(value)
    epochs, rest = cm_epochs(model)
    assert [len(data) for data, _ in epochs] == [16, 20] and rest == []


def test_epoch_len_change_with_full_window():
    # a full window of 48 blocks has issued the J0 of epochs 1 and 2 before the write
    model = cm_slice(epoch_len=16, lead=48)
    model.cm_beat(0)
    model.write_epoch_len(32)
    for value in range(16 * 3 - 1 + 32):
        model.cm_beat(value)
    epochs, _ = cm_epochs(model)
    assert [len(data) for data, _ in epochs] == [16, 16, 16, 32]


def test_arm_activates_at_next_j0():
    generator = random.Random(2)
    model = cm_slice(epoch_len=16, lead=0)
    model.load_key(2, KEY_B, IV_A)
    beats = plaintext(generator, 40)
    for value in beats[:7]:
        model.cm_beat(value)
    assert model.arm(0, 2) is False
    assert model.cm_ctx_read() == (2 | 1 << 8 | 1 << 16 | 1 << 24)
    for value in beats[7:]:
        model.cm_beat(value)
    epochs, rest = cm_epochs(model)
    assert len(epochs) == 2 and len(rest) == 8
    ciphertext, tag = gcm_encrypt(KEY_A, iv_bytes(IV_A), beat_bytes(beats[:16]))
    assert epochs[0] == (split_beats(ciphertext), int.from_bytes(tag, "big"))
    ciphertext, tag = gcm_encrypt(KEY_B, iv_bytes(IV_A), beat_bytes(beats[16:32]))
    assert epochs[1] == (split_beats(ciphertext), int.from_bytes(tag, "big"))
    assert model.cm_ctx_read() == (2 << 16 | 1 << 24)
    # the retired context can be loaded again, but not armed before that
    assert model.arm(1, 1) is True
    assert model.load_key(1, KEY_C, IV_A) == LOAD_LOADED
    assert model.arm(1, 1) is False


def test_arm_with_full_window_reaches_a_later_epoch():
    # a full window has issued the J0 of epochs 0 to 2 before the arm
    generator = random.Random(3)
    model = cm_slice(epoch_len=16, lead=48)
    model.load_key(2, KEY_B, IV_B)
    beats = plaintext(generator, 65)
    model.cm_beat(beats[0])
    model.arm(0, 2)
    for value in beats[1:]:
        model.cm_beat(value)
    epochs, rest = cm_epochs(model)
    expected = [(KEY_A, sub_iv(IV_A, 0)), (KEY_A, sub_iv(IV_A, 1)), (KEY_A, sub_iv(IV_A, 2)), (KEY_B, IV_B)]
    assert len(epochs) == 4 and len(rest) == 1
    for index, (key, iv) in enumerate(expected):
        ciphertext, tag = gcm_encrypt(key, iv_bytes(iv), beat_bytes(beats[16 * index:16 * index + 16]))
        assert epochs[index] == (split_beats(ciphertext), int.from_bytes(tag, "big"))


def test_forced_rekey_closes_epoch_early():
    generator = random.Random(4)
    model = cm_slice(epoch_len=16, lead=48)
    model.load_key(2, KEY_B, IV_B)
    beats = plaintext(generator, 16 + 5 + 16)
    for value in beats[:21]:
        model.cm_beat(value)
    assert model.arm(0, 2, force=True) is False
    for value in beats[21:]:
        model.cm_beat(value)
    epochs, rest = cm_epochs(model)
    assert [len(data) for data, _ in epochs] == [16, 5, 16] and rest == []
    ciphertext, tag = gcm_encrypt(KEY_A, iv_bytes(sub_iv(IV_A, 1)), beat_bytes(beats[16:21]))
    assert epochs[1] == (split_beats(ciphertext), int.from_bytes(tag, "big"))
    ciphertext, tag = gcm_encrypt(KEY_B, iv_bytes(IV_B), beat_bytes(beats[21:]))
    assert epochs[2] == (split_beats(ciphertext), int.from_bytes(tag, "big"))


def test_forced_rekey_at_boundary_gives_no_tag():
    model = cm_slice(epoch_len=16)
    model.load_key(2, KEY_B, IV_B)
    for value in range(16):
        model.cm_beat(value)
    model.arm(0, 2, force=True)
    epochs, rest = cm_epochs(model)
    assert len(epochs) == 1 and rest == []
    assert model.cm_epochs_sent == 1


def test_tag_window_checker():
    model = cm_slice(epoch_len=16)
    for value in range(40):
        model.cm_beat(value)
    observed = [(beat.kind, beat.data) for beat in model.cm_out]
    assert check_cm_output(model.cm_out, observed) == []
    # tag 0 moved behind 15 beats of epoch 1 is allowed, behind 16 is not
    tag = observed.pop(16)
    assert tag[0] == KIND_CM_TAG
    late = observed[:16 + 15] + [tag] + observed[16 + 15:]
    assert check_cm_output(model.cm_out, late) == []
    too_late = observed[:16 + 16] + [tag] + observed[16 + 16:]
    assert check_cm_output(model.cm_out, too_late) != []
    early = observed[:15] + [tag] + observed[15:]
    assert check_cm_output(model.cm_out, early) != []


# CONTEXTS AND KEYS

def test_load_refusals():
    model = Slice()
    assert model.load_key(5, KEY_A, IV_A) == LOAD_LOADED
    assert model.load_key(5, KEY_A, IV_B) == LOAD_SAME_KEY
    assert model.load_key(5, KEY_B, IV_B) == LOAD_LOADED
    model.arm(3, 5)
    assert model.load_key(5, KEY_C, IV_B) == LOAD_IN_USE
    model.load_key(6, KEY_C, IV_B)
    model.arm(3, 6)
    assert model.load_key(6, KEY_A, IV_B) == LOAD_IN_USE
    assert model.streams[3].pending == 6


def test_arm_refusals():
    model = Slice()
    assert model.arm(0, 1) is True
    model.load_key(1, KEY_A, IV_A)
    assert model.arm(2, 1) is False
    assert model.arm(0, 1) is True
    model.load_key(2, KEY_B, IV_A)
    assert model.arm(2, 2) is False
    assert model.arm(4, 2) is True
    assert model.arm_refused is True


def test_second_arm_replaces_pending():
    model = Slice()
    for context, key in ((1, KEY_A), (2, KEY_B), (3, KEY_C)):
        model.load_key(context, key, IV_A)
    model.arm(1, 1)
    model.arm(1, 2)
    model.arm(1, 3)
    assert (model.streams[1].active, model.streams[1].pending) == (1, 3)
    assert model.arm(2, 2) is False


def test_core_reset_unloads_contexts():
    model = cm_slice()
    model.cm_beat(1)
    model.core_reset()
    assert model.arm(0, 1) is True
    assert model.cm_ready() is False
    assert model.io_tlp(0, 0, 0) is True
    # the row keeps its key through the reset, so the same key is refused there
    assert model.load_key(1, KEY_A, IV_A) == LOAD_SAME_KEY
    # in another context it is not seen: only software can avoid that
    assert model.load_key(2, KEY_A, IV_A) == LOAD_LOADED


# IO

def io_slice():
    model = Slice()
    model.load_key(10, KEY_B, IV_A)
    model.load_key(11, KEY_C, IV_B)
    model.write_ctrl(0, 0xFF)
    model.arm(1, 10)
    model.arm(4, 11)
    return model


def test_io_tlp_is_gcm_with_header():
    generator = random.Random(5)
    model = io_slice()
    header = generator.getrandbits(128)
    payload = plaintext(generator, 4)
    assert model.io_tlp(header, 0, 4, payload) is False
    ciphertext, tag = gcm_encrypt(KEY_B, iv_bytes(IV_A), beat_bytes(payload), header.to_bytes(16, "big"))
    beats = model.io_out
    assert [beat.kind for beat in beats] == [KIND_IO_DATA] * 4 + [KIND_IO_MAC]
    assert [beat.data for beat in beats[:4]] == split_beats(ciphertext)
    assert beats[4].data == int.from_bytes(tag, "big")
    assert beats[0].hdr_valid and beats[0].hdr == header and beats[0].length == 4
    assert not any(beat.hdr_valid for beat in beats[1:])
    assert {beat.sid for beat in beats} == {0}


def test_io_zero_length_mac_carries_header():
    model = io_slice()
    header = 0x4A000001_01000000_00000000_00000000
    model.io_tlp(header, 3, 0)
    (beat,) = model.io_out
    _, tag = gcm_encrypt(KEY_C, iv_bytes(IV_B), b"", header.to_bytes(16, "big"))
    assert beat.kind == KIND_IO_MAC and beat.sid == 3
    assert beat.hdr_valid and beat.hdr == header and beat.length == 0
    assert beat.data == int.from_bytes(tag, "big")


def test_io_tlp_numbers_per_sub_stream():
    model = io_slice()
    model.io_tlp(1, 0, 1, [0])
    model.io_tlp(2, 3, 1, [0])
    model.io_tlp(3, 0, 1, [0])
    _, tag = gcm_encrypt(KEY_B, iv_bytes(sub_iv(IV_A, 1)), bytes(16), (3).to_bytes(16, "big"))
    assert model.io_out[-1].data == int.from_bytes(tag, "big")
    assert model.io_tlps_sent == 3


def test_io_drops():
    model = io_slice()
    assert model.io_tlp(0, 1, 2, [0, 0]) is True
    assert model.io_tlp(0, 0, 17, [0] * 17) is True
    model.write_ctrl(0, 0xFE)
    assert model.io_tlp(0, 0, 1, [0]) is True
    assert model.io_dropped == 3
    assert model.io_out == []
    # dropped TLPs take no TLP number
    model.write_ctrl(0, 0xFF)
    model.io_tlp(0, 0, 1, [0])
    _, tag = gcm_encrypt(KEY_B, iv_bytes(IV_A), bytes(16), bytes(16))
    assert model.io_out[-1].data == int.from_bytes(tag, "big")


def test_io_arm_activates_at_next_tlp():
    model = io_slice()
    model.load_key(12, KEY_A, IV_A)
    model.io_tlp(0, 0, 0)
    model.arm(1, 12)
    assert model.streams[1].active == 10
    model.io_tlp(0, 0, 0)
    assert model.streams[1].active == 12
    _, tag = gcm_encrypt(KEY_A, iv_bytes(IV_A), b"", bytes(16))
    assert model.io_out[-1].data == int.from_bytes(tag, "big")


def test_io_wrong_beat_count_is_error():
    model = io_slice()
    with pytest.raises(ProtocolError):
        model.io_tlp(0, 0, 3, [0, 0])


# KEYSTREAM UNIQUENESS

def test_repeat_checker_finds_shared_key():
    model = Slice()
    model.load_key(1, KEY_A, IV_A)
    model.load_key(2, KEY_A, IV_A)
    model.write_ctrl(1, 0xFF)
    model.arm(0, 1)
    model.arm(1, 2)
    model.cm_beat(0)
    model.io_tlp(0, 0, 1, [0])
    assert len(model.log.repeats) == 1


def test_random_traffic_never_repeats_keystream():
    generator = random.Random(7)
    model = Slice(cm_lead=48)
    model.write_ctrl(1, 0xFF)
    for context in range(64):
        model.load_key(context, generator.randbytes(32), generator.getrandbits(96))
    for _ in range(3000):
        choice = generator.random()
        if choice < 0.6 and model.cm_ready():
            model.cm_beat(generator.getrandbits(128))
        elif choice < 0.85:
            length = generator.randint(0, 17)
            model.io_tlp(generator.getrandbits(128), generator.randrange(8), length,
                         [generator.getrandbits(128) for _ in range(length)])
        elif choice < 0.97:
            model.arm(generator.randrange(9), generator.randrange(64), force=generator.random() < 0.3)
        elif choice < 0.99:
            model.load_key(generator.randrange(64), generator.randbytes(32), generator.getrandbits(96))
        else:
            model.write_epoch_len(generator.randint(16, 40))
    assert model.log.repeats == []
    assert model.cm_epochs_sent > 10 and model.io_tlps_sent > 100
