# =============================================================================
# test_model.py : tests of the reference model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from aytos_model import (  # noqa: E402
    ABORT_WORD, FV_TOP, GCM, GMAC, LAYOUT_REVISION, STATUS_FLAGS, Aes128, Chip, Status, aad_block, bytes_to_words,
    frame_iv, frame_words, gcm_encrypt, header_words, seal, setup_word, status_word, words_to_bytes)

KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
OTHER_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")


def status_of(egress):
    return Status((egress[3] >> 8) & 0x1F)


def verify_frame(channel, fv, payload, key=KEY, service=GCM, bad_tag=False, **fields):
    header = frame_words(header_words(channel, fv, service, **fields), payload)[:6]
    text, tag = seal(key, header, payload, service)
    if bad_tag:
        tag = bytes([tag[0] ^ 0x80]) + tag[1:]
    return frame_words(header, text, tag)


def make_chip(channel=5, protect=False, service=GCM, window=0, key=KEY):
    chip = Chip()
    chip.key_write(channel, key)
    chip.setup_write(channel, setup_word(protect=protect, service=service, window=window))
    return chip


# =============================================================================
# Published vectors
# =============================================================================

class PublishedVectors(unittest.TestCase):
    # FIPS-197 "Advanced Encryption Standard", Appendix C.1 (AES-128)
    def test_fips197_c1(self):
        cipher = Aes128(bytes.fromhex("000102030405060708090a0b0c0d0e0f"))
        result = cipher.encrypt(bytes.fromhex("00112233445566778899aabbccddeeff"))
        self.assertEqual(result.hex(), "69c4e0d86a7b0430d8cdb78070b4c55a")

    # McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, Test Case 1
    def test_gcm_case_1(self):
        ciphertext, tag = gcm_encrypt(bytes(16), bytes(12), b"", b"")
        self.assertEqual(ciphertext, b"")
        self.assertEqual(tag.hex(), "58e2fccefa7e3061367f1d57a4e7455a")
        self.assertEqual(Aes128(bytes(16)).encrypt(bytes(16)).hex(), "66e94bd4ef8a2c3b884cfa59ca342b2e")

    # McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, Test Case 2
    def test_gcm_case_2(self):
        ciphertext, tag = gcm_encrypt(bytes(16), bytes(12), bytes(16), b"")
        self.assertEqual(ciphertext.hex(), "0388dace60b6a392f328c2b971b2fe78")
        self.assertEqual(tag.hex(), "ab6e47d42cec13bdf53a67b21257bddf")

    CASE3_KEY = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
    CASE3_IV = bytes.fromhex("cafebabefacedbaddecaf888")
    CASE3_P = bytes.fromhex(
        "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
        "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
    CASE3_C = bytes.fromhex(
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985")

    # McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, Test Case 3
    def test_gcm_case_3(self):
        ciphertext, tag = gcm_encrypt(self.CASE3_KEY, self.CASE3_IV, self.CASE3_P, b"")
        self.assertEqual(ciphertext, self.CASE3_C)
        self.assertEqual(tag.hex(), "4d5c2af327cd64a62cf35abd2ba6fab4")
        self.assertEqual(Aes128(self.CASE3_KEY).encrypt(bytes(16)).hex(), "b83b533708bf535d0aa6e52980d53b78")

    # McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, Test Case 4
    def test_gcm_case_4(self):
        aad = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")
        ciphertext, tag = gcm_encrypt(self.CASE3_KEY, self.CASE3_IV, self.CASE3_P[:60], aad)
        self.assertEqual(ciphertext, self.CASE3_C[:60])
        self.assertEqual(tag.hex(), "5bc94fbc3221a5db94fae95ae7121a47")


# =============================================================================
# Frame cryptography
# =============================================================================

class FrameCrypto(unittest.TestCase):
    def test_iv_and_aad_from_header(self):
        header = header_words(0xA7, 0x01020304, GMAC, odd=True, sdt=0x12, vcid=0x34, af=0x56789ABC, status=0x1F)
        self.assertEqual(frame_iv(header).hex(), "1234" "5678" "9abc" "00a7" "0102" "0304")
        self.assertEqual(aad_block(header).hex(), "1234" "5678" "9abc" "60a7" "0102" "0304")

    def test_protect_gcm_matches_sp800_38d(self):
        chip = make_chip(protect=True)
        payload = bytes(range(37))
        egress = chip.process(frame_words(header_words(5, 0, GCM, sdt=1, af=7), payload))
        iv = bytes([1, 0, 0, 0, 0, 7, 0, 5, 0, 0, 0, 0])
        aad = bytes([1, 0, 0, 0, 0, 7, 0x20, 5, 0, 0, 0, 0])
        ciphertext, tag = gcm_encrypt(KEY, iv, payload, aad)
        self.assertEqual(egress, egress[:6] + bytes_to_words(ciphertext) + bytes_to_words(tag))

    def test_protect_gmac_matches_sp800_38d(self):
        chip = make_chip(protect=True, service=GMAC)
        payload = bytes(range(100, 121))
        egress = chip.process(frame_words(header_words(5, 0, GMAC, sdt=9), payload))
        iv = bytes([9, 0, 0, 0, 0, 0, 0, 5, 0, 0, 0, 0])
        aad = bytes([9, 0, 0, 0, 0, 0, 0x60, 5, 0, 0, 0, 0]) + bytes(4) + payload
        _, tag = gcm_encrypt(KEY, iv, b"", aad)
        self.assertEqual(egress, egress[:6] + bytes_to_words(payload) + bytes_to_words(tag))

    def test_round_trip_all_lengths(self):
        lengths = list(range(0, 97)) + list(range(97, 2048, 7)) + [2047, 2048]
        for service in (GCM, GMAC):
            sender = make_chip(channel=9, protect=True, service=service)
            receiver = make_chip(channel=9, protect=False, service=service)
            for fv, length in enumerate(lengths):
                payload = bytes((7 * i + length) & 0xFF for i in range(length))
                protected = sender.process(frame_words(header_words(9, 0xDEAD, service, sdt=3, af=fv), payload))
                with self.subTest(service=service, length=length):
                    self.assertEqual(status_of(protected), Status.OK)
                    self.assertEqual(protected[4] << 16 | protected[5], fv)
                    self.assertEqual(len(protected), 6 + (length + 1) // 2 + 8)
                    if length % 2:
                        self.assertEqual(protected[-9] & 0xFF, 0)
                    if service == GMAC:
                        self.assertEqual(words_to_bytes(protected[6:-8], length % 2 == 1), payload)
                    elif length >= 16:
                        self.assertNotEqual(words_to_bytes(protected[6:-8], length % 2 == 1), payload)
                    egress = receiver.process(protected)
                    self.assertEqual(status_of(egress), Status.OK)
                    self.assertEqual(egress[:6], protected[:6])
                    self.assertEqual(words_to_bytes(egress[6:], length % 2 == 1), payload)
                    self.assertEqual(len(egress), 6 + (length + 1) // 2)


# =============================================================================
# Status codes
# =============================================================================

class StatusCodes(unittest.TestCase):
    def check(self, chip, words, status):
        egress = chip.process(words)
        self.assertEqual(status_of(egress), status)
        if status != Status.OK:
            self.assertEqual(len(egress), 6)
            self.assertEqual(egress[3] & ~0x1F00, (words + [0] * 6)[3] & ~0x1F00)
        return egress

    def test_ok_and_tag(self):
        chip = make_chip()
        self.check(chip, verify_frame(5, 1, b"abc"), Status.OK)
        self.check(chip, verify_frame(5, 2, b"abc", bad_tag=True), Status.TAG)
        wrong_key = verify_frame(5, 3, b"abc", key=OTHER_KEY)
        self.check(chip, wrong_key, Status.TAG)
        self.assertEqual(chip.next_fv(5), 2)

    def test_replay_window(self):
        chip = make_chip(window=3)
        self.check(chip, verify_frame(5, 10, b""), Status.OK)
        self.check(chip, verify_frame(5, 8, b""), Status.OK)
        self.check(chip, verify_frame(5, 7, b""), Status.REPLAY)
        self.assertEqual(chip.next_fv(5), 11)

    def test_disabled_nokey_service(self):
        chip = Chip()
        self.check(chip, verify_frame(7, 0, b"x"), Status.DISABLED)
        chip.setup_write(7, setup_word(window=5) | 0x1000)
        self.assertEqual(chip.setup_read(7) & 0x1000, 0)
        self.check(chip, verify_frame(7, 0, b"x"), Status.NOKEY)
        chip.key_write(7, KEY)
        self.check(chip, verify_frame(7, 0, b"x", service=GMAC), Status.SERVICE)
        reserved = verify_frame(7, 0, b"x")
        reserved[3] |= 0x8000
        self.check(chip, reserved, Status.SERVICE)
        self.check(chip, verify_frame(7, 0, b"x"), Status.OK)

    def test_fresh(self):
        chip = make_chip(window=4095)
        self.check(chip, verify_frame(5, FV_TOP, b"p"), Status.FRESH)
        self.check(chip, verify_frame(5, FV_TOP - 1, b"p"), Status.OK)
        self.assertEqual(chip.next_fv(5), FV_TOP)
        self.check(chip, verify_frame(5, FV_TOP - 1, b"p"), Status.OK)
        self.check(chip, verify_frame(5, FV_TOP - 4096, b"p"), Status.REPLAY)

    def test_length(self):
        chip = make_chip(protect=True)
        self.check(chip, frame_words(header_words(5, 0, GCM), bytes(2048)), Status.OK)
        self.check(chip, frame_words(header_words(5, 0, GCM), bytes(2049)), Status.LENGTH)
        receiver = make_chip()
        self.check(receiver, verify_frame(5, 0, bytes(2048)), Status.OK)
        self.check(receiver, header_words(5, 1, GCM) + [0] * (1024 + 1 + 8), Status.LENGTH)

    def test_format(self):
        chip = make_chip()
        good = verify_frame(5, 0, b"odd")
        for words in (
            good[:3],
            good[:5],
            header_words(5, 0, GCM) + [0] * 7,
            header_words(5, 0, GCM, odd=True) + [0] * 8,
            good[:6] + [good[6], good[7] | 0x0001] + good[8:],
            header_words(5, 0, GCM, status=1) + good[6:],
        ):
            with self.subTest(words=words[:6]):
                self.check(chip, words, Status.FORMAT)
        self.check(chip, good, Status.OK)

    def test_truncated_header(self):
        chip = make_chip()
        self.assertEqual(chip.process([0x1234, 0x5678]), [0x1234, 0x5678, 0, 0x0800, 0, 0])
        self.assertEqual(chip.process([1, 2, 3, 0x0005, 0x00AB]), [1, 2, 3, 0x0805, 0x00AB, 0])

    def test_abort_word(self):
        chip = make_chip()
        chip.fetch(verify_frame(5, 0, b"abc"))
        self.assertEqual(chip.core_reset(egress_open=True), [ABORT_WORD])
        self.assertEqual((ABORT_WORD >> 8) & 0x1F, Status.ABORT)
        self.assertEqual(chip.in_flight, [])
        self.check(chip, verify_frame(5, 0, b"abc"), Status.DISABLED)

    def test_priority(self):
        chip = Chip()
        chip.setup_write(1, setup_word(enable=False))
        self.check(chip, header_words(1, 0, GCM, status=2) + [0] * 1040, Status.FORMAT)
        self.check(chip, header_words(1, 0, GCM) + [0] * 1040, Status.LENGTH)
        self.check(chip, verify_frame(1, 0, b"", service=GMAC), Status.DISABLED)
        chip.setup_write(1, setup_word())
        self.check(chip, verify_frame(1, FV_TOP, b"", service=GMAC), Status.NOKEY)
        chip.key_write(1, KEY)
        self.check(chip, verify_frame(1, FV_TOP, b"", service=GMAC, bad_tag=True), Status.SERVICE)
        self.check(chip, verify_frame(1, FV_TOP, b"", bad_tag=True), Status.FRESH)
        self.check(chip, verify_frame(1, 5, b""), Status.OK)
        self.check(chip, verify_frame(1, 4, b"", bad_tag=True), Status.REPLAY)


# =============================================================================
# Freshness
# =============================================================================

class Freshness(unittest.TestCase):
    def test_r1_older_frame_after_newer(self):
        chip = make_chip()
        chip.process(verify_frame(5, 99, b"a"))
        self.assertEqual(chip.next_fv(5), 100)
        chip.fetch(verify_frame(5, 200, b"a"))
        chip.fetch(verify_frame(5, 150, b"b"))
        self.assertEqual(status_of(chip.verdict()), Status.OK)
        self.assertEqual(status_of(chip.verdict()), Status.REPLAY)
        self.assertEqual(chip.next_fv(5), 201)

    def test_r6_exact_replay_and_edges(self):
        chip = make_chip()
        self.assertEqual(status_of(chip.process(verify_frame(5, 0, b"z"))), Status.OK)
        self.assertEqual(status_of(chip.process(verify_frame(5, 0, b"z"))), Status.REPLAY)
        self.assertEqual(status_of(chip.process(verify_frame(5, 1, b"z"))), Status.OK)
        windowed = make_chip(window=2)
        windowed.process(verify_frame(5, 9, b""))
        self.assertEqual(status_of(windowed.process(verify_frame(5, 8, b""))), Status.OK)
        self.assertEqual(status_of(windowed.process(verify_frame(5, 7, b""))), Status.REPLAY)
        self.assertEqual(windowed.next_fv(5), 10)

    def test_r6_protect_near_top(self):
        chip = make_chip(channel=3)
        chip.process(verify_frame(3, FV_TOP - 3, b""))
        chip.setup_write(3, setup_word(protect=True))
        first = chip.process(frame_words(header_words(3, 0, GCM), b"q"))
        second = chip.process(frame_words(header_words(3, 0, GCM), b"q"))
        third = chip.process(frame_words(header_words(3, 0, GCM), b"q"))
        self.assertEqual([first[4], first[5]], [0xFFFF, 0xFFFD])
        self.assertEqual([second[4], second[5]], [0xFFFF, 0xFFFE])
        self.assertEqual(status_of(third), Status.FRESH)
        self.assertEqual(third[4:6], [0, 0])
        self.assertEqual(chip.next_fv(3), FV_TOP)

    def test_protect_forwarding_near_top(self):
        chip = make_chip(channel=3)
        chip.process(verify_frame(3, FV_TOP - 3, b""))
        chip.setup_write(3, setup_word(protect=True))
        for _ in range(3):
            chip.fetch(frame_words(header_words(3, 0, GCM), b""))
        results = [chip.verdict() for _ in range(3)]
        self.assertEqual([r[5] for r in results[:2]], [0xFFFD, 0xFFFE])
        self.assertEqual(status_of(results[2]), Status.FRESH)

    def test_protect_gap_after_rejected_reservation(self):
        chip = make_chip(protect=True)
        bad = header_words(5, 0, GCM, odd=True) + [0x4142]
        good = frame_words(header_words(5, 0, GCM), b"ok")
        chip.fetch(bad)
        chip.fetch(good)
        rejected, accepted = chip.verdict(), chip.verdict()
        self.assertEqual(status_of(rejected), Status.FORMAT)
        self.assertEqual(rejected[5], 0)
        self.assertEqual(accepted[5], 1)
        self.assertEqual(chip.next_fv(5), 2)
        self.assertEqual(status_of(chip.process(bad)), Status.FORMAT)
        self.assertEqual(chip.process(good)[5], 2)

    def test_protect_rejected_without_reservation(self):
        # rejected at the setup check: the received W4 and W5 come back
        sent = frame_words(header_words(5, 0x12345678, GCM, sdt=0xFA, vcid=0x1A, af=0xD2F121C0), bytes(16))
        chip = Chip()
        chip.key_write(5, KEY)
        chip.setup_write(5, setup_word(enable=False, protect=True))
        disabled = chip.process(sent)
        self.assertEqual(disabled, [0xFA1A, 0xD2F1, 0x21C0, 0x0305, 0x1234, 0x5678])
        chip = Chip()
        chip.setup_write(5, setup_word(protect=True))
        self.assertEqual(status_of(chip.process(sent)), Status.NOKEY)
        self.assertEqual(chip.process(sent)[4:6], [0x1234, 0x5678])
        chip = make_chip(protect=True, service=GMAC)
        self.assertEqual(chip.process(sent)[3:6], [0x0505, 0x1234, 0x5678])
        chip = make_chip(channel=3)
        chip.process(verify_frame(3, FV_TOP - 1, b""))
        chip.setup_write(3, setup_word(protect=True))
        fresh = chip.process(frame_words(header_words(3, 0xABCD0123, GCM), b""))
        self.assertEqual(status_of(fresh), Status.FRESH)
        self.assertEqual(fresh[4:6], [0xABCD, 0x0123])
        # rejected after its reservation: the reserved value comes back
        chip = make_chip(protect=True)
        self.assertEqual(chip.process(frame_words(header_words(5, 0x12345678, GCM), b"ok"))[4:6], [0, 0])
        length = chip.process(frame_words(header_words(5, 0x12345678, GCM), bytes(2049)))
        self.assertEqual(status_of(length), Status.LENGTH)
        self.assertEqual(length[4:6], [0, 1])

    def test_key_load_clears_freshness(self):
        chip = make_chip()
        chip.process(verify_frame(5, 40, b""))
        chip.fetch(verify_frame(5, 41, b""))
        with self.assertRaises(RuntimeError):
            chip.key_write(5, OTHER_KEY)
        with self.assertRaises(RuntimeError):
            chip.setup_write(5, setup_word(protect=True))
        chip.verdict()
        chip.key_write(5, OTHER_KEY)
        self.assertEqual(chip.next_fv(5), 0)
        self.assertEqual(status_of(chip.process(verify_frame(5, 0, b"", key=OTHER_KEY))), Status.OK)

    def test_aborted_key_load(self):
        chip = make_chip()
        chip.abort_key_load(5)
        self.assertEqual(status_of(chip.process(verify_frame(5, 0, b""))), Status.NOKEY)

    def test_port_reset_keeps_commits(self):
        chip = make_chip()
        chip.fetch(verify_frame(5, 3, b""))
        chip.verdict()
        chip.fetch(verify_frame(5, 9, b""))
        chip.port_reset()
        self.assertEqual(chip.next_fv(5), 4)
        self.assertEqual(status_of(chip.process(verify_frame(5, 4, b""))), Status.OK)



# =============================================================================
# Ring status word
# =============================================================================

class RingStatus(unittest.TestCase):
    # The word that a ready, idle chip shifts out on the RTL
    def test_ready_idle_chip(self):
        self.assertEqual(LAYOUT_REVISION, 1)
        self.assertEqual(f"{status_word(core_ready=True):036x}", "a5c300000000000000000000000020010000")

    def test_flag_positions(self):
        for position, name in enumerate(STATUS_FLAGS):
            with self.subTest(flag=name):
                self.assertEqual(status_word(**{name: True}) ^ status_word(), 1 << (31 - position))
        self.assertEqual(status_word(busy=True) >> 31 & 1, 1)
        self.assertEqual(status_word(key_load_aborted=True) >> 24 & 1, 1)

    def test_fields(self):
        word = status_word(last_op=3, read_data=0x9005, refused=True)
        self.assertEqual(word >> 128, 0xA5C3)
        self.assertEqual(word >> 32 & ((1 << 96) - 1), 0)
        self.assertEqual(word >> 24 & 0xFF, 0x40)
        self.assertEqual(word >> 20 & 0xF, 3)
        self.assertEqual(word >> 16 & 0xF, LAYOUT_REVISION)
        self.assertEqual(word & 0xFFFF, 0x9005)

    # Full neighbours on both sides leave the field as it is
    def test_layout_revision_field(self):
        flags = {name: True for name in STATUS_FLAGS}
        word = status_word(last_op=0xF, read_data=0xFFFF, **flags)
        self.assertEqual(word >> 16 & 0xF, LAYOUT_REVISION)
        release_1_2 = status_word(last_op=0xF, read_data=0xFFFF, layout_revision=0, **flags)
        self.assertEqual(word ^ release_1_2, LAYOUT_REVISION << 16)
        self.assertEqual(f"{release_1_2:036x}", "a5c3000000000000000000000000fff0ffff")

    def test_bad_fields(self):
        with self.assertRaises(ValueError):
            status_word(last_op=16)
        with self.assertRaises(ValueError):
            status_word(layout_revision=16)
        with self.assertRaises(ValueError):
            status_word(read_data=0x10000)
        with self.assertRaises(ValueError):
            status_word(ready=True)


if __name__ == "__main__":
    unittest.main()
