from dataclasses import dataclass, field

from model.aes import Cipher
from model.gcm import MASK128, ghash_two_accumulators, to_block, to_int

CONTEXTS = 64
IO_STREAMS = 8
STREAMS = 1 + IO_STREAMS
CM_STREAM = 0
WINDOW_BLOCKS = 48
EPOCH_LEN_RESET = 128
EPOCH_LEN_MIN = 16
EPOCH_LEN_MAX = 128
IO_LEN_MAX = 16
COUNTER_MASK = (1 << 64) - 1

KIND_CM_DATA = 0
KIND_CM_TAG = 1
KIND_IO_DATA = 2
KIND_IO_MAC = 3

LOAD_LOADED = 0
LOAD_SAME_KEY = 1
LOAD_IN_USE = 2


class ProtocolError(Exception):
    """An input that the slice would not accept in this state."""


@dataclass(frozen=True)
class Beat:
    kind: int
    data: int
    sid: int = 0
    hdr_valid: bool = False
    hdr: int = 0
    length: int = 0


@dataclass
class Context:
    key: bytes = None  # the key row holds no known value at power-on
    iv: int = 0
    loaded: bool = False
    used: bool = False
    cipher: Cipher = None
    h: int = 0


@dataclass
class Stream:
    active: int = None
    pending: int = None
    number: int = 0


@dataclass
class Epoch:
    context: int
    number: int
    length: int
    start: int
    cipher: Cipher
    h: int
    iv: int
    ciphertext: list = field(default_factory=list)


def sub_iv(iv, number):
    """Epoch or TLP IV: the low 64 bits of the context IV plus the number, modulo 2^64."""
    return (iv & ~COUNTER_MASK) | ((iv + number) & COUNTER_MASK)


def counter_block(iv, counter):
    return (iv << 32) | counter


class KeystreamLog:
    """Every (key, counter block) that encrypts data or a tag, with the use that took it."""

    def __init__(self):
        self.uses = {}
        self.repeats = []

    def use(self, key, block, what):
        entry = (key, block)
        if entry in self.uses:
            self.repeats.append((key.hex(), format(block, "032x"), self.uses[entry], what))
        else:
            self.uses[entry] = what


class Slice:
    """Transaction-level model of the slice's framing, contexts and registers.

    Events are applied in the order given. cm_lead is the number of cache-mem blocks
    (J0 blocks included) that the scheduler has issued at or beyond the next data beat's
    block when an event happens; a full window gives 48. It decides which epoch an arm or
    a CM_EPOCH_LEN write reaches, since the model applies both at the first epoch that it
    issues after them. The slice applies an arm at the first epoch presented for issue and a
    write at the first epoch whose J0 is issued, which is one epoch earlier where a presented
    epoch's J0 waits for credit (at rest in epochs of 18, 27 or 54, with io idle).
    """

    def __init__(self, cm_lead=WINDOW_BLOCKS):
        self.cm_lead = cm_lead
        self.log = KeystreamLog()
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.cm_out = []
        self.io_out = []
        self.core_reset()

    # REGISTERS

    def core_reset(self):
        for context in self.contexts:
            context.loaded = False
            context.used = False
        self.streams = [Stream() for _ in range(STREAMS)]
        self.cm_enable = False
        self.io_enable = 0
        self.epoch_len = EPOCH_LEN_RESET
        self.cm_epochs_sent = 0
        self.io_tlps_sent = 0
        self.io_dropped = 0
        self.arm_refused = False
        self.core_reset_flag = True
        self._cm_restart()

    def write_ctrl(self, cm_enable, io_enable):
        self.cm_enable = bool(cm_enable)
        self.io_enable = io_enable & 0xFF

    def write_epoch_len(self, value):
        """Returns True where the write completes with an error and changes nothing."""
        if not EPOCH_LEN_MIN <= value <= EPOCH_LEN_MAX:
            return True
        self._cm_issue_ahead()
        self.epoch_len = value
        return False

    def load_key(self, context_number, key, iv):
        key = bytes(key)
        if len(key) != 32:
            raise ValueError("a key is 32 bytes")
        context = self.contexts[context_number]
        if self._in_use(context_number):
            return LOAD_IN_USE
        # the key row keeps its key through a core reset, so it is compared loaded or not
        if context.key == key:
            return LOAD_SAME_KEY
        context.key = key
        context.iv = iv & ((1 << 96) - 1)
        context.loaded = True
        context.used = False
        context.cipher = Cipher(key)
        context.h = to_int(context.cipher.encrypt(bytes(16)))
        return LOAD_LOADED

    def arm(self, stream_number, context_number, force=False):
        """Returns True where the arm is refused."""
        context = self.contexts[context_number]
        refused = not context.loaded or context.used or self._in_use(context_number)
        self.arm_refused = refused
        if refused:
            return True
        stream = self.streams[stream_number]
        if stream_number == CM_STREAM:
            self._cm_issue_ahead()
        # a second arm replaces the pending context, which stays unused
        stream.pending = context_number
        if stream.active is None:
            self._activate(stream)
            if stream_number == CM_STREAM:
                self._cm_restart()
        elif force and stream_number == CM_STREAM:
            self._cm_force_rekey()
        return False

    def _in_use(self, context_number):
        return any(context_number in (stream.active, stream.pending) for stream in self.streams)

    def _activate(self, stream):
        if stream.active is not None:
            self.contexts[stream.active].used = True
        stream.active = stream.pending
        stream.pending = None
        stream.number = 0
        self.contexts[stream.active].used = True

    # CACHE-MEM STREAM
    # Positions count cache-mem blocks in issue order since the last activation from
    # idle or forced rekey: each epoch is its J0 block followed by its data blocks.

    def _cm_restart(self):
        self.cm_epochs = []
        self.cm_issue_end = 0
        self.cm_next = 1

    def _cm_issue_to(self, limit):
        stream = self.streams[CM_STREAM]
        while self.cm_issue_end < limit and (stream.active is not None):
            if stream.pending is not None:
                self._activate(stream)
            context = self.contexts[stream.active]
            iv = sub_iv(context.iv, stream.number)
            epoch = Epoch(context=stream.active, number=stream.number, length=self.epoch_len,
                          start=self.cm_issue_end, cipher=context.cipher, h=context.h, iv=iv)
            stream.number += 1
            self.cm_epochs.append(epoch)
            self.cm_issue_end += 1 + epoch.length

    def _cm_issue_ahead(self):
        self._cm_issue_to(self.cm_next + self.cm_lead)

    def cm_ready(self):
        return self.cm_enable and self.streams[CM_STREAM].active is not None

    def cm_beat(self, data):
        if not self.cm_ready():
            raise ProtocolError("cm_in_ready is low")
        self._cm_issue_to(self.cm_next + max(self.cm_lead, 1))
        epoch = self.cm_epochs[0]
        j = self.cm_next - epoch.start
        block = counter_block(epoch.iv, j + 1)
        self.log.use(epoch.cipher.key, block, "cm epoch {} beat {}".format(epoch.number, j))
        keystream = to_int(epoch.cipher.encrypt(to_block(block)))
        ciphertext = (data ^ keystream) & MASK128
        epoch.ciphertext.append(ciphertext)
        self.cm_out.append(Beat(KIND_CM_DATA, ciphertext))
        if j == epoch.length:
            self._cm_close(epoch)
            self.cm_epochs.pop(0)
            self.cm_next = epoch.start + epoch.length + 2
        else:
            self.cm_next += 1
        return ciphertext

    def _cm_close(self, epoch):
        count = len(epoch.ciphertext)
        j0 = counter_block(epoch.iv, 1)
        self.log.use(epoch.cipher.key, j0, "cm epoch {} J0".format(epoch.number))
        length = 128 * count
        tag = ghash_two_accumulators(epoch.h, epoch.ciphertext, length)
        tag ^= to_int(epoch.cipher.encrypt(to_block(j0)))
        self.cm_out.append(Beat(KIND_CM_TAG, tag))
        self.cm_epochs_sent += 1

    def _cm_force_rekey(self):
        stream = self.streams[CM_STREAM]
        if self.cm_epochs and self.cm_epochs[0].ciphertext:
            self._cm_close(self.cm_epochs[0])
        self._activate(stream)
        self._cm_restart()

    # IO STREAM

    def io_tlp(self, hdr, sid, length, payload=()):
        """One io TLP; payload holds its beats (ignored for length 0). Returns True if dropped."""
        payload = list(payload)
        if length >= 1 and len(payload) != length:
            raise ProtocolError("a TLP of length {} has {} beats".format(length, len(payload)))
        stream = self.streams[1 + sid]
        dropped = length > IO_LEN_MAX or not (self.io_enable >> sid) & 1
        if not dropped and stream.pending is not None:
            self._activate(stream)
        if dropped or stream.active is None:
            self.io_dropped += 1
            return True
        context = self.contexts[stream.active]
        number = stream.number
        stream.number += 1
        iv = sub_iv(context.iv, number)
        beats = []
        ciphertexts = []
        for j, plain in enumerate(payload, start=1):
            block = counter_block(iv, j + 1)
            self.log.use(context.key, block, "io {} TLP {} beat {}".format(sid, number, j))
            ciphertext = (plain ^ to_int(context.cipher.encrypt(to_block(block)))) & MASK128
            ciphertexts.append(ciphertext)
            beats.append(Beat(KIND_IO_DATA, ciphertext, sid))
        j0 = counter_block(iv, 1)
        self.log.use(context.key, j0, "io {} TLP {} J0".format(sid, number))
        lengths = (128 << 64) | (128 * length)
        mac = ghash_two_accumulators(context.h, [hdr] + ciphertexts, lengths)
        mac ^= to_int(context.cipher.encrypt(to_block(j0)))
        beats.append(Beat(KIND_IO_MAC, mac, sid))
        first = beats[0]
        beats[0] = Beat(first.kind, first.data, sid, True, hdr, length)
        self.io_out.extend(beats)
        self.io_tlps_sent += 1
        return False

    # READBACK

    def cm_ctx_read(self):
        stream = self.streams[CM_STREAM]
        return _ctx_register(stream)

    def io_ctx_read(self, sid):
        return _ctx_register(self.streams[1 + sid])

    def open_epochs(self):
        """Cache-mem epochs that hold data but whose tag has not been produced."""
        return [epoch for epoch in self.cm_epochs if epoch.ciphertext]


def _ctx_register(stream):
    value = 0
    if stream.pending is not None:
        value |= stream.pending | (1 << 8)
    if stream.active is not None:
        value |= (stream.active << 16) | (1 << 24)
    return value


def check_cm_output(expected, observed):
    """Compare observed cache-mem beats (kind, data) with the model's list.

    Data beats must match in order. Tags must match in order, and each tag must come
    after the last data beat of its epoch and before the 16th data beat of the next epoch
    that holds data. Returns a list of faults, empty when the stream is right.
    """
    faults = []
    expected_data = [beat.data for beat in expected if beat.kind == KIND_CM_DATA]
    expected_tags = [beat.data for beat in expected if beat.kind == KIND_CM_TAG]
    observed_data = [data for kind, data in observed if kind == KIND_CM_DATA]
    observed_tags = [data for kind, data in observed if kind == KIND_CM_TAG]
    if observed_data != expected_data[:len(observed_data)] or len(observed_data) != len(expected_data):
        faults.append("data beats differ")
    if observed_tags != expected_tags:
        faults.append("tags differ")

    # earliest and latest data count before each tag
    bounds = []
    data_seen = 0
    epoch_sizes = []
    size = 0
    for beat in expected:
        if beat.kind == KIND_CM_DATA:
            size += 1
        else:
            epoch_sizes.append(size)
            size = 0
    if size:
        epoch_sizes.append(size)
    for index in range(len(expected_tags)):
        data_seen += epoch_sizes[index]
        following = epoch_sizes[index + 1] if index + 1 < len(epoch_sizes) else 0
        latest = data_seen + min(following, 15)
        bounds.append((data_seen, latest))
    data_seen = 0
    tag_index = 0
    for kind, data in observed:
        if kind == KIND_CM_DATA:
            data_seen += 1
            continue
        if tag_index < len(bounds):
            earliest, latest = bounds[tag_index]
            if not earliest <= data_seen <= latest:
                faults.append("tag {} after {} data beats, allowed {} to {}".format(
                    tag_index, data_seen, earliest, latest))
        tag_index += 1
    return faults


def run(events, cm_lead=WINDOW_BLOCKS):
    """Apply a list of events to a new slice model and return it.

    Events are tuples: ("cm", data), ("io", hdr, sid, length, payload),
    ("load", context, key, iv), ("arm", stream, context, force), ("ctrl", cm_enable,
    io_enable), ("epoch_len", value), ("reset",).
    """
    model = Slice(cm_lead)
    handlers = {
        "cm": model.cm_beat,
        "io": model.io_tlp,
        "load": model.load_key,
        "arm": model.arm,
        "ctrl": model.write_ctrl,
        "epoch_len": model.write_epoch_len,
        "reset": model.core_reset,
    }
    model.results = [handlers[event[0]](*event[1:]) for event in events]
    return model

