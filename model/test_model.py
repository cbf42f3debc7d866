#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py
# Published vectors and cross-checks of the model
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

from cryptography.hazmat.primitives.ciphers import algorithms
from cryptography.hazmat.primitives.ciphers.aead import AESGCM
from cryptography.hazmat.primitives.cmac import CMAC

import psptx_model as model

# The first bit of the named vector's expected value is inverted when this is set.
FLIPPED_VECTOR = os.environ.get("PSPTX_MODEL_FLIP", "")


# -----------------------------------------------------------------------------
# Published vectors
# -----------------------------------------------------------------------------

# FIPS-197, "Advanced Encryption Standard (AES)", Appendix C.1 (AES-128)
FIPS197_C1 = {
    "key":        "000102030405060708090a0b0c0d0e0f",
    "plaintext":  "00112233445566778899aabbccddeeff",
    "ciphertext": "69c4e0d86a7b0430d8cdb78070b4c55a",
}

# McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B,
# test cases 2, 3 and 4
GCM_PLAINTEXT = ("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
                 "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_CIPHERTEXT = ("42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
                  "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985")
GCM_CASES = {
    2: {
        "key":        "00000000000000000000000000000000",
        "iv":         "000000000000000000000000",
        "aad":        "",
        "plaintext":  "00000000000000000000000000000000",
        "ciphertext": "0388dace60b6a392f328c2b971b2fe78",
        "tag":        "ab6e47d42cec13bdf53a67b21257bddf",
    },
    3: {
        "key":        "feffe9928665731c6d6a8f9467308308",
        "iv":         "cafebabefacedbaddecaf888",
        "aad":        "",
        "plaintext":  GCM_PLAINTEXT,
        "ciphertext": GCM_CIPHERTEXT,
        "tag":        "4d5c2af327cd64a62cf35abd2ba6fab4",
    },
    4: {
        "key":        "feffe9928665731c6d6a8f9467308308",
        "iv":         "cafebabefacedbaddecaf888",
        "aad":        "feedfacedeadbeeffeedfacedeadbeefabaddad2",
        "plaintext":  GCM_PLAINTEXT[:120],
        "ciphertext": GCM_CIPHERTEXT[:120],
        "tag":        "5bc94fbc3221a5db94fae95ae7121a47",
    },
}

# RFC 4493, "The AES-CMAC Algorithm", section 4, examples 1 to 4
CMAC_KEY = "2b7e151628aed2a6abf7158809cf4f3c"
CMAC_MESSAGE = ("6bc1bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e51"
                "30c81c46a35ce411e5fbc1191a0a52eff69f2445df4f9b17ad2b417be66c3710")
CMAC_CASES = {
    1: (0,  "bb1d6929e95937287fa37d129b756746"),
    2: (16, "070a16b46b4d4144f79bdd9dd04a287c"),
    3: (40, "dfa66747de9ae63030ca32611497c827"),
    4: (64, "51f0bebf7e3b9d92fc49741779363cfe"),
}
CMAC_SUBKEY1 = "fbeed618357133667c85e08f7236a8de"

VECTOR_NAMES = (["aes-c1", "cmac-k1"]
                + [f"gcm-{number}-{part}" for number in GCM_CASES for part in ("ciphertext", "tag")]
                + [f"cmac-{number}" for number in CMAC_CASES])


def expected(name: str, value: str) -> bytes:
    data = bytearray(bytes.fromhex(value))
    if name == FLIPPED_VECTOR:
        data[0] ^= 0x80
    return bytes(data)


# -----------------------------------------------------------------------------
# Checks against published vectors
# -----------------------------------------------------------------------------

def test_aes_fips197():
    result = model.aes_encrypt_blocks(bytes.fromhex(FIPS197_C1["key"]),
                                      bytes.fromhex(FIPS197_C1["plaintext"]))
    assert result == expected("aes-c1", FIPS197_C1["ciphertext"]), result.hex()


def test_gcm_published():
    for number, case in GCM_CASES.items():
        ciphertext, tag = model.gcm_encrypt(bytes.fromhex(case["key"]),
                                            bytes.fromhex(case["iv"]),
                                            bytes.fromhex(case["aad"]),
                                            bytes.fromhex(case["plaintext"]))
        assert ciphertext == expected(f"gcm-{number}-ciphertext", case["ciphertext"]), \
            f"GCM test case {number} ciphertext {ciphertext.hex()}"
        assert tag == expected(f"gcm-{number}-tag", case["tag"]), \
            f"GCM test case {number} tag {tag.hex()}"


def test_cmac_published():
    key = bytes.fromhex(CMAC_KEY)
    subkey1 = model.cmac_double(model.aes_encrypt_blocks(key, bytes(16)))
    assert subkey1 == expected("cmac-k1", CMAC_SUBKEY1), subkey1.hex()
    for number, (length, mac) in CMAC_CASES.items():
        result = model.aes_cmac(key, bytes.fromhex(CMAC_MESSAGE)[:length])
        assert result == expected(f"cmac-{number}", mac), f"CMAC example {number} {result.hex()}"


# -----------------------------------------------------------------------------
# Cross-checks against the cryptography package
# -----------------------------------------------------------------------------

def test_gcm_random():
    generator = random.Random(4493)
    for _ in range(200):
        key = generator.randbytes(16)
        nonce = generator.randbytes(12)
        aad = generator.randbytes(generator.choice([0, 1, 15, 16, 17, generator.randrange(300)]))
        plaintext = generator.randbytes(generator.choice([0, 1, 16, 31, generator.randrange(2100)]))
        ciphertext, tag = model.gcm_encrypt(key, nonce, aad, plaintext)
        assert ciphertext + tag == AESGCM(key).encrypt(nonce, plaintext, aad)


def test_cmac_random():
    generator = random.Random(197)
    for _ in range(200):
        key = generator.randbytes(16)
        message = generator.randbytes(generator.choice([0, 1, 15, 16, 17, 32, generator.randrange(200)]))
        reference = CMAC(algorithms.AES(key))
        reference.update(message)
        assert model.aes_cmac(key, message) == reference.finalize()


def test_derived_key():
    generator = random.Random(8)
    for _ in range(50):
        master_key = generator.randbytes(16)
        spi = generator.getrandbits(32)
        message = model.derivation_message(spi)
        assert len(message) == 16

        # One full block, so the MAC is E(MK, M xor K1).
        subkey1 = model.cmac_double(model.aes_encrypt_blocks(master_key, bytes(16)))
        direct = model.aes_encrypt_blocks(master_key, model.xor_bytes(message, subkey1))
        reference = CMAC(algorithms.AES(master_key))
        reference.update(message)
        assert model.derive_key(master_key, spi) == direct == reference.finalize()


# -----------------------------------------------------------------------------
# Frame format
# -----------------------------------------------------------------------------

def test_psp_header():
    fields = model.PacketFields(spi=0x8123_4567, ins_off=0, crypt_off=5, next_hdr=0x11,
                                vc_valid=1, vc=0x0102_0304_0506_0708)
    header = model.psp_header(fields, 0x1122_3344_5566_7788)
    assert header == bytes.fromhex("11020503" "81234567" "1122334455667788")
    fields.vc_valid = 0
    assert model.psp_header(fields, 0)[:4] == bytes.fromhex("11010501")


def test_frame_random():
    generator = random.Random(2048)
    for _ in range(100):
        length = generator.choice([1, 16, 64, 1500, 2008, generator.randrange(1, 2009)])
        ins_off = generator.randrange(min(length, 255) + 1)
        crypt_off = generator.randrange(min((length - ins_off) // 4, 63) + 1)
        fields = model.PacketFields(spi=generator.getrandbits(32), ins_off=ins_off,
                                    crypt_off=crypt_off, next_hdr=generator.getrandbits(8),
                                    vc_valid=generator.getrandbits(1), vc=generator.getrandbits(64))
        packet = generator.randbytes(length)
        iv = generator.getrandbits(64)
        master_key = generator.randbytes(16)
        key = model.derive_key(master_key, fields.spi)

        result = model.expected_output(packet, fields, iv, [master_key, master_key])
        frame = result.frame
        assert not result.dropped and result.tuser == 0
        assert len(frame) == model.frame_length(length, fields.vc_valid) <= model.MAX_FRAME_BYTES

        # Parse the frame by the format table and decrypt it independently.
        cookie_bytes = 8 * fields.vc_valid
        header_end = ins_off + 16 + cookie_bytes
        crypt_start = header_end + 4 * crypt_off
        assert frame[:ins_off] == packet[:ins_off]
        assert frame[ins_off:ins_off + 16] == model.psp_header(fields, iv)
        assert frame[ins_off + 16:header_end] == fields.vc.to_bytes(8, "big")[:cookie_bytes]
        assert frame[header_end:crypt_start] == packet[ins_off:ins_off + 4 * crypt_off]
        nonce = fields.spi.to_bytes(4, "big") + iv.to_bytes(8, "big")
        plaintext = AESGCM(key).decrypt(nonce, frame[crypt_start:], frame[ins_off:crypt_start])
        assert plaintext == packet[ins_off + 4 * crypt_off:]


def test_drop_and_malformed():
    fields = model.PacketFields(spi=0x8000_0001, ins_off=40, crypt_off=4, next_hdr=6)
    master_key = bytes(range(16))

    assert model.expected_output(bytes(100), fields, 5, [master_key, None]).dropped
    assert model.expected_output(bytes(100), fields, model.IV_EXHAUSTED, [master_key] * 2).dropped

    for length in (55, 2009, 2100):
        result = model.expected_output(bytes(length), fields, 5, [None, master_key])
        assert not result.dropped and result.tuser == 1 and result.frame is None
        assert result.max_length == model.MAX_FRAME_BYTES
    assert model.expected_output(bytes(56), fields, 5, [None, master_key]).tuser == 0


def test_vector_file_current():
    import make_vectors
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", make_vectors.DEFAULT_OUTPUT)
    with open(path) as vector_file:
        stored = vector_file.read()
    assert stored == make_vectors.render(make_vectors.DEFAULT_SEED, make_vectors.DEFAULT_OUTPUT), \
        f"{make_vectors.DEFAULT_OUTPUT} differs from the model, run model/make_vectors.py"


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------

def main() -> int:
    global FLIPPED_VECTOR
    parser = argparse.ArgumentParser()
    parser.add_argument("--flip", default=FLIPPED_VECTOR,
                        help="invert the first bit of one published vector: " + " ".join(VECTOR_NAMES))
    FLIPPED_VECTOR = parser.parse_args().flip
    if FLIPPED_VECTOR and FLIPPED_VECTOR not in VECTOR_NAMES:
        parser.error(f"unknown vector {FLIPPED_VECTOR}")

    checks = [value for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for check in checks:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL {check.__name__}: {type(error).__name__} {error}")
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
