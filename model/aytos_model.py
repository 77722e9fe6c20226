#!/usr/bin/env python3
# =============================================================================
# aytos_model.py : reference model of the frame path
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from enum import IntEnum

# =============================================================================
# AES-128
# =============================================================================


def _rotl8(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) if value & 0x100 else value


def _make_sbox():
    sbox = [0] * 256
    p = q = 1
    while True:
        p = p ^ _xtime(p)
        q ^= q << 1
        q ^= q << 2
        q ^= q << 4
        q &= 0xFF
        if q & 0x80:
            q ^= 0x09
        sbox[p] = q ^ _rotl8(q, 1) ^ _rotl8(q, 2) ^ _rotl8(q, 3) ^ _rotl8(q, 4) ^ 0x63
        if p == 1:
            break
    sbox[0] = 0x63
    return sbox


SBOX = _make_sbox()
XTIME = [_xtime(value) for value in range(256)]


class Aes128:
    def __init__(self, key):
        if len(key) != 16:
            raise ValueError("AES-128 key must be 16 bytes")
        words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
        rcon = 1
        for i in range(4, 44):
            temp = list(words[i - 1])
            if i % 4 == 0:
                temp = [SBOX[b] for b in temp[1:] + temp[:1]]
                temp[0] ^= rcon
                rcon = XTIME[rcon]
            words.append([a ^ b for a, b in zip(words[i - 4], temp)])
        self.round_keys = [sum(words[4 * r:4 * r + 4], []) for r in range(11)]

    def encrypt(self, block):
        state = [a ^ b for a, b in zip(block, self.round_keys[0])]
        for round_number in range(1, 11):
            state = [SBOX[b] for b in state]
            state = [state[(r + 4 * ((c + r) % 4))] for c in range(4) for r in range(4)]
            if round_number != 10:
                mixed = []
                for c in range(4):
                    a0, a1, a2, a3 = state[4 * c:4 * c + 4]
                    total = a0 ^ a1 ^ a2 ^ a3
                    mixed += [a0 ^ total ^ XTIME[a0 ^ a1], a1 ^ total ^ XTIME[a1 ^ a2],
                              a2 ^ total ^ XTIME[a2 ^ a3], a3 ^ total ^ XTIME[a3 ^ a0]]
                state = mixed
            state = [a ^ b for a, b in zip(state, self.round_keys[round_number])]
        return bytes(state)


# =============================================================================
# GHASH and GCM
# =============================================================================

# Bit 127 of a block integer (bit 7 of byte 0) is the coefficient of x^0.
GHASH_R = 0xE1 << 120


class Ghash:
    def __init__(self, subkey):
        value = int.from_bytes(subkey, "big")
        powers = []
        for _ in range(128):
            powers.append(value)
            value = (value >> 1) ^ GHASH_R if value & 1 else value >> 1
        self.tables = []
        for position in range(16):
            table = [0] * 256
            for bit in reversed(range(8)):
                step = 0x80 >> bit
                for entry in range(step):
                    table[step + entry] = table[entry] ^ powers[8 * position + bit]
            self.tables.append(table)

    def multiply(self, x):
        product = 0
        for position in range(16):
            product ^= self.tables[position][(x >> (8 * (15 - position))) & 0xFF]
        return product

    def digest(self, aad, text):
        y = 0
        for data in (aad, text):
            for offset in range(0, len(data), 16):
                chunk = data[offset:offset + 16].ljust(16, b"\0")
                y = self.multiply(y ^ int.from_bytes(chunk, "big"))
        lengths = (8 * len(aad)) << 64 | (8 * len(text))
        return self.multiply(y ^ lengths).to_bytes(16, "big")


def inc32(block):
    counter = (int.from_bytes(block[12:], "big") + 1) & 0xFFFFFFFF
    return block[:12] + counter.to_bytes(4, "big")


def _ctr(cipher, j0, text):
    out = bytearray()
    counter = j0
    for offset in range(0, len(text), 16):
        counter = inc32(counter)
        stream = cipher.encrypt(counter)
        out += bytes(a ^ b for a, b in zip(text[offset:offset + 16], stream))
    return bytes(out)


def gcm_encrypt(key, iv, plaintext, aad):
    cipher = Aes128(key)
    ghash = Ghash(cipher.encrypt(bytes(16)))
    j0 = iv + b"\0\0\0\1"
    ciphertext = _ctr(cipher, j0, plaintext)
    mask = cipher.encrypt(j0)
    tag = bytes(a ^ b for a, b in zip(ghash.digest(aad, ciphertext), mask))
    return ciphertext, tag


def gcm_decrypt(key, iv, ciphertext, aad):
    cipher = Aes128(key)
    ghash = Ghash(cipher.encrypt(bytes(16)))
    j0 = iv + b"\0\0\0\1"
    mask = cipher.encrypt(j0)
    tag = bytes(a ^ b for a, b in zip(ghash.digest(aad, ciphertext), mask))
    return _ctr(cipher, j0, ciphertext), tag


# =============================================================================
# Frame format
# =============================================================================

class Status(IntEnum):
    OK = 0
    TAG = 1
    REPLAY = 2
    DISABLED = 3
    NOKEY = 4
    SERVICE = 5
    FRESH = 6
    LENGTH = 7
    FORMAT = 8
    ABORT = 9


GCM = 0
GMAC = 1

SETUP_ENABLE = 0x8000
SETUP_PROTECT = 0x4000
SETUP_GMAC = 0x2000
SETUP_KEY_VALID = 0x1000
SETUP_WINDOW = 0x0FFF

W3_ODD = 0x2000
W3_STATUS = 0x1F00

FV_TOP = 0xFFFFFFFF
PAYLOAD_MAX = 2048
ABORT_WORD = 0x09A5


def setup_word(enable=True, protect=False, service=GCM, window=0):
    return ((SETUP_ENABLE if enable else 0) | (SETUP_PROTECT if protect else 0)
            | (SETUP_GMAC if service == GMAC else 0) | (window & SETUP_WINDOW))


def header_words(channel, fv, service=GCM, odd=False, sdt=0, vcid=0, af=0, status=0):
    w3 = (service & 3) << 14 | (W3_ODD if odd else 0) | (status & 0x1F) << 8 | (channel & 0xFF)
    return [(sdt & 0xFF) << 8 | (vcid & 0xFF), (af >> 16) & 0xFFFF, af & 0xFFFF,
            w3, (fv >> 16) & 0xFFFF, fv & 0xFFFF]


def bytes_to_words(data):
    padded = data + b"\0" if len(data) % 2 else data
    return [padded[i] << 8 | padded[i + 1] for i in range(0, len(padded), 2)]


def words_to_bytes(words, odd=False):
    data = b"".join(word.to_bytes(2, "big") for word in words)
    return data[:-1] if odd and data else data


def frame_words(header, payload=b"", tag=b""):
    odd = len(payload) % 2 == 1
    header = list(header)
    header[3] = (header[3] & ~W3_ODD) | (W3_ODD if odd else 0)
    return header + bytes_to_words(payload) + bytes_to_words(tag)


def frame_fv(header):
    return header[4] << 16 | header[5]


def aad_block(header):
    cleared = list(header)
    cleared[3] &= ~W3_STATUS
    return words_to_bytes(cleared)


def frame_iv(header):
    cleared = list(header)
    cleared[3] &= 0x00FF
    return words_to_bytes(cleared)


def seal(key, header, payload, service):
    iv = frame_iv(header)
    if service == GMAC:
        _, tag = gcm_encrypt(key, iv, b"", aad_block(header) + bytes(4) + payload)
        return payload, tag
    return gcm_encrypt(key, iv, payload, aad_block(header))


def unseal(key, header, text, service):
    iv = frame_iv(header)
    if service == GMAC:
        _, tag = gcm_decrypt(key, iv, b"", aad_block(header) + bytes(4) + text)
        return text, tag
    return gcm_decrypt(key, iv, text, aad_block(header))


# =============================================================================
# Ring status word
# =============================================================================

STATUS_MARKER = 0xA5C3

# Release 1.2 parts read 0, parts of the metal-only change of release 1.3 read 1
LAYOUT_REVISION = 1

# Bits 31 down to 24
STATUS_FLAGS = ("busy", "refused", "core_ready", "bist_done", "bist_pass", "bist_fail", "bist_running",
                "key_load_aborted")


def status_word(last_op=0, read_data=0, layout_revision=LAYOUT_REVISION, **flags):
    unknown = sorted(set(flags) - set(STATUS_FLAGS))
    if unknown:
        raise ValueError(f"unknown status flags: {', '.join(unknown)}")
    if not (0 <= last_op <= 0xF and 0 <= layout_revision <= 0xF and 0 <= read_data <= 0xFFFF):
        raise ValueError("status field out of range")

    word = STATUS_MARKER << 128
    for position, name in enumerate(STATUS_FLAGS):
        if flags.get(name):
            word |= 1 << (31 - position)
    return word | last_op << 20 | layout_revision << 16 | read_data


# =============================================================================
# Chip
# =============================================================================

@dataclass
class Frame:
    received: int
    header: list
    channel: int
    protect: bool
    service: int
    window: int
    odd: bool
    status: Status
    fv: int = 0
    reserved: bool = False
    payload: bytes = b""
    tag: bytes = b""


@dataclass
class ChannelState:
    key: bytes = bytes(16)
    subkey: bytes = bytes(16)
    setup: int = 0
    next_fv: int = 0


class Chip:
    """Frames in order without timing: fetch() at the parser, verdict() at the verdict unit."""

    def __init__(self):
        self.channels = [ChannelState() for _ in range(256)]
        self.in_flight = []
        self.reservations = []

    # ---- ring commands
    def _require_idle_channel(self, channel):
        if any(frame.channel == channel for frame in self.in_flight):
            raise RuntimeError(f"channel {channel} has frames in flight: call verdict() first")

    def key_write(self, channel, key):
        self._require_idle_channel(channel)
        state = self.channels[channel]
        state.setup &= ~SETUP_KEY_VALID
        state.key = bytes(key)
        state.subkey = Aes128(state.key).encrypt(bytes(16))
        state.next_fv = 0
        state.setup |= SETUP_KEY_VALID

    def abort_key_load(self, channel):
        self.channels[channel].setup &= ~SETUP_KEY_VALID

    def setup_write(self, channel, word):
        self._require_idle_channel(channel)
        state = self.channels[channel]
        state.setup = (word & ~SETUP_KEY_VALID & 0xFFFF) | (state.setup & SETUP_KEY_VALID)

    def setup_read(self, channel):
        return self.channels[channel].setup

    def next_fv(self, channel):
        return self.channels[channel].next_fv

    # ---- resets
    def port_reset(self):
        self.in_flight.clear()
        self.reservations.clear()

    def core_reset(self, egress_open=False):
        self.port_reset()
        for state in self.channels:
            state.setup = 0
        return [ABORT_WORD] if egress_open else []

    # ---- parser and context
    def _reserve(self, channel):
        for owner, fv in reversed(self.reservations):
            if owner == channel:
                return fv
        return self.channels[channel].next_fv

    def fetch(self, words):
        words = [word & 0xFFFF for word in words]
        if not words:
            raise ValueError("a frame has at least one word")
        header = (words + [0] * 6)[:6]
        if len(words) >= 4:
            channel = header[3] & 0xFF
            service = header[3] >> 14
        else:
            channel, service = 0, 2
        # The direction comes from the setup word even when the channel is
        # disabled, because it decides whether the frame ends in a tag.
        setup = self.channels[channel].setup
        protect = bool(setup & SETUP_PROTECT)

        # context checks
        status = Status.OK
        if not setup & SETUP_ENABLE:
            status = Status.DISABLED
        elif not setup & SETUP_KEY_VALID:
            status = Status.NOKEY
        elif service & 2 or service != (1 if setup & SETUP_GMAC else 0):
            status = Status.SERVICE
        fv, reserved = frame_fv(header), False
        if protect:
            fv = 0
            if status == Status.OK:
                fv = self._reserve(channel)
                if fv >= FV_TOP:
                    status, fv = Status.FRESH, 0
                else:
                    reserved = True
                    self.reservations.append((channel, fv + 1))

        # parser checks
        odd = bool(header[3] & W3_ODD)
        frame = Frame(len(words), header, channel, protect, service & 1,
                      setup & SETUP_WINDOW, odd, status, fv, reserved)
        body = words[6:]
        if not protect:
            frame.tag = words_to_bytes(body[-8:]) if len(body) >= 8 else b""
            body = body[:-8] if len(body) >= 8 else None
        parse = Status.OK
        if len(words) < 6 or body is None or header[3] & W3_STATUS:
            parse = Status.FORMAT
        elif odd and (not body or body[-1] & 0xFF):
            parse = Status.FORMAT
        elif len(body) > PAYLOAD_MAX // 2:
            parse = Status.LENGTH
        if parse != Status.OK:
            frame.status = parse
        else:
            frame.payload = words_to_bytes(body, odd)
        self.in_flight.append(frame)
        return frame

    # ---- verdict
    def verdict(self):
        frame = self.in_flight.pop(0)
        if frame.reserved:
            owner, _ = self.reservations.pop(0)
            assert owner == frame.channel
        state = self.channels[frame.channel]
        status = frame.status
        header = list(frame.header)

        # A header cut short is answered with the words received, W4 and W5
        # included. A protect frame shows its reserved FV, and one that
        # reserved none its received W4 and W5.
        if frame.reserved and frame.received >= 6:
            header[4:6] = [frame.fv >> 16, frame.fv & 0xFFFF]

        if status == Status.OK and frame.protect:
            text, tag = seal(state.key, header, frame.payload, frame.service)
            state.next_fv = frame.fv + 1
            return header + bytes_to_words(text) + bytes_to_words(tag)

        if status == Status.OK:
            if frame.fv == FV_TOP:
                status = Status.FRESH
            elif frame.fv + frame.window < state.next_fv:
                status = Status.REPLAY
            else:
                text, tag = unseal(state.key, header, frame.payload, frame.service)
                if tag != frame.tag:
                    status = Status.TAG
                else:
                    state.next_fv = max(state.next_fv, frame.fv + 1)
                    return header + bytes_to_words(text)

        header[3] = (header[3] & ~W3_STATUS) | status << 8
        return header

    def process(self, words):
        if self.in_flight:
            raise RuntimeError("process() runs one frame at a time: use fetch() and verdict()")
        self.fetch(words)
        return self.verdict()


# =============================================================================
# Command line
# =============================================================================

def _hex(words):
    return " ".join(f"{word:04x}" for word in words)


def _demo_frames(chip, generator, count):
    key_protect = bytes(range(16))
    key_verify = bytes(range(16, 32))
    chip.key_write(1, key_protect)
    chip.setup_write(1, setup_word(protect=True, service=GCM))
    chip.key_write(2, key_protect)
    chip.setup_write(2, setup_word(protect=True, service=GMAC))
    chip.key_write(3, key_verify)
    chip.setup_write(3, setup_word(protect=False, service=GCM, window=2))
    yield "setup", [1, chip.setup_read(1), 2, chip.setup_read(2), 3, chip.setup_read(3)]

    fixed = [
        (1, GCM, b"", 0),
        (1, GCM, bytes(range(17)), 0),
        (2, GMAC, bytes(range(64)), 0),
        (1, GMAC, bytes(8), 0),
    ]
    for channel, service, payload, fv in fixed:
        yield "frame", frame_words(header_words(channel, fv, service, sdt=0x5A, vcid=channel, af=0x11223344), payload)

    verify_fvs = [5, 5, 4, 2, 0xFFFFFFFF]
    for fv in verify_fvs:
        header = header_words(3, fv, GCM, sdt=0x5B, vcid=3, af=0x01020304)
        payload = bytes((fv + i) & 0xFF for i in range(11))
        header = frame_words(header, payload)[:6]
        text, tag = seal(key_verify, header, payload, GCM)
        yield "frame", frame_words(header, text, tag)

    for _ in range(count):
        channel = generator.choice([1, 2, 3])
        length = generator.choice([0, 1, 15, 16, 33, generator.randrange(2049)])
        payload = bytes(generator.randrange(256) for _ in range(length))
        service = GMAC if channel == 2 else GCM
        if channel == 3:
            header = frame_words(header_words(3, generator.randrange(64), GCM), payload)[:6]
            text, tag = seal(key_verify, header, payload, GCM)
            if generator.random() < 0.25:
                tag = bytes([tag[0] ^ 1]) + tag[1:]
            yield "frame", frame_words(header, text, tag)
        else:
            yield "frame", frame_words(header_words(channel, 0, service), payload)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print reference frames as 16-bit hex words.")
    parser.add_argument("--random", type=int, default=0, metavar="N", help="add N random frames")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    chip = Chip()
    generator = random.Random(args.seed)
    for kind, words in _demo_frames(chip, generator, args.random):
        if kind == "setup":
            print("keys   ch1 ch2 " + bytes(range(16)).hex() + "  ch3 " + bytes(range(16, 32)).hex())
            print("setup  " + " ".join(f"ch{words[i]}={words[i + 1]:04x}" for i in range(0, len(words), 2)))
            continue
        egress = chip.process(words)
        status = Status((egress[3] >> 8) & 0x1F).name
        print(f"in   {_hex(words)}")
        print(f"out  {_hex(egress)}   ({status})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
