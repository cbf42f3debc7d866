#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py
# Vector file for the bench reference package
# -----------------------------------------------------------------------------

import argparse
import random
import sys

import psptx_model as model
import test_model as published

DEFAULT_OUTPUT = "tests/cases/psptx_ref_cases.hex"
DEFAULT_SEED   = 25


def byte_lines(data: bytes) -> list:
    return [" ".join(f"{value:02x}" for value in data[start:start + 16])
            for start in range(0, len(data), 16)]


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def aes_record(key: bytes, plaintext: bytes, ciphertext: bytes) -> list:
    return [f"aes {key.hex()} {plaintext.hex()} {ciphertext.hex()}"]


def cmac_record(key: bytes, message: bytes, mac: bytes) -> list:
    return [f"cmac {key.hex()} {len(message)}"] + byte_lines(message) + [mac.hex()]


def gcm_record(key: bytes, nonce: bytes, aad: bytes, plaintext: bytes,
               ciphertext: bytes, tag: bytes) -> list:
    return ([f"gcm {key.hex()} {nonce.hex()} {len(aad)} {len(plaintext)}"]
            + byte_lines(aad) + byte_lines(plaintext) + byte_lines(ciphertext) + [tag.hex()])


def frame_record(packet: bytes, fields: model.PacketFields, iv: int, master_key: bytes) -> list:
    derived = model.derive_key(master_key, fields.spi)
    malformed = model.is_malformed(len(packet), fields.ins_off, fields.crypt_off)
    frame = b"" if malformed else model.build_frame(packet, fields, iv, derived)
    head = (f"frame {len(packet)} {fields.spi:08x} {fields.ins_off:02x} {fields.crypt_off:02x} "
            f"{fields.next_hdr:02x} {fields.vc_valid:x} {fields.vc:016x} {iv:016x} "
            f"{master_key.hex()} {derived.hex()} {int(malformed)} {len(frame)}")
    return [head] + byte_lines(packet) + byte_lines(frame)


# -----------------------------------------------------------------------------
# Case selection
# -----------------------------------------------------------------------------

def published_records() -> list:
    records = []
    aes = published.FIPS197_C1
    records.append(aes_record(bytes.fromhex(aes["key"]), bytes.fromhex(aes["plaintext"]),
                              bytes.fromhex(aes["ciphertext"])))

    key = bytes.fromhex(published.CMAC_KEY)
    for length, mac in published.CMAC_CASES.values():
        records.append(cmac_record(key, bytes.fromhex(published.CMAC_MESSAGE)[:length], bytes.fromhex(mac)))

    for case in published.GCM_CASES.values():
        records.append(gcm_record(*(bytes.fromhex(case[name]) for name in
                                    ("key", "iv", "aad", "plaintext", "ciphertext", "tag"))))
    return records


def random_gcm_records(generator: random.Random) -> list:
    records = []
    for aad_length, plaintext_length in ((0, 0), (1, 1), (16, 15), (24, 33), (70, 200)):
        key = generator.randbytes(16)
        nonce = generator.randbytes(12)
        aad = generator.randbytes(aad_length)
        plaintext = generator.randbytes(plaintext_length)
        records.append(gcm_record(key, nonce, aad, plaintext, *model.gcm_encrypt(key, nonce, aad, plaintext)))
    return records


def random_frame_records(generator: random.Random) -> list:
    master_keys = [generator.randbytes(16) for _ in range(4)]
    spis = [0x0000_0000, 0xFFFF_FFFF]
    spis += [(generator.getrandbits(31)) | (slot << 31) for slot in (0, 1, 0, 1, 1)]

    # Shapes are (length, ins_off, crypt_off, vc_valid), and None draws a random value.
    shapes = [
        (1,    0,    0,    0),
        (1,    1,    0,    1),
        (15,   0,    0,    1),
        (16,   8,    2,    0),
        (17,   None, None, 1),
        (64,   0,    16,   0),
        (64,   None, None, 1),
        (100,  36,   16,   0),
        (255,  255,  0,    1),
        (256,  255,  0,    0),
        (300,  255,  11,   1),
        (512,  None, None, 0),
        (1024, None, None, 1),
        (1500, 42,   0,    1),
        (1500, 42,   0,    1),
        (1500, 14,   5,    0),
        (1500, None, None, 1),
        (1993, 1,    63,   1),
        (2008, 255,  63,   1),
        (2008, 0,    0,    0),
    ]
    shapes += [(generator.randrange(1, 2009), None, None, generator.getrandbits(1)) for _ in range(12)]

    # Malformed, too long or with offsets past the end
    shapes += [(2009, 42, 0, 1), (2048, 0, 0, 0), (40, 40, 1, 0), (1, 0, 1, 1)]

    records = []
    for number, (length, ins_off, crypt_off, vc_valid) in enumerate(shapes):
        if ins_off is None:
            ins_off = generator.randrange(min(length, 255) + 1)
        if crypt_off is None:
            crypt_off = generator.randrange(min((length - ins_off) // 4, 63) + 1)
        fields = model.PacketFields(spi=spis[number % len(spis)], ins_off=ins_off, crypt_off=crypt_off,
                                    next_hdr=generator.getrandbits(8), vc_valid=vc_valid,
                                    vc=generator.getrandbits(64))
        iv = model.IV_EXHAUSTED - 1 if number == 5 else generator.getrandbits(64)
        packet = generator.randbytes(length)
        records.append(frame_record(packet, fields, iv, master_keys[number % len(master_keys)]))
    return records


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def render(seed: int, output_name: str) -> str:
    generator = random.Random(seed)
    records = published_records() + random_gcm_records(generator) + random_frame_records(generator)
    lines = [f"// Generated by python3 model/make_vectors.py --seed {seed} -o {output_name}", str(len(records))]
    for record in records:
        lines += record
    return "\n".join(lines) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    arguments = parser.parse_args()

    text = render(arguments.seed, arguments.output)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
