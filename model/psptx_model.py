# -----------------------------------------------------------------------------
# psptx_model.py
# Reference model of the PSP transmit frame
# -----------------------------------------------------------------------------

from dataclasses import dataclass
from typing import Optional, Sequence

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

MAX_PACKET_BYTES = 2008
MAX_FRAME_BYTES  = 2048
HEADER_BYTES     = 16
COOKIE_BYTES     = 8
TAG_BYTES        = 16
IV_EXHAUSTED     = 0xFFFF_FFFF_FFFF_FFFF

GCM_REDUCTION    = 0xE1 << 120
CMAC_REDUCTION   = 0x87
MASK_128         = (1 << 128) - 1


# -----------------------------------------------------------------------------
# AES-128 block cipher
# -----------------------------------------------------------------------------

def aes_encrypt_blocks(key: bytes, data: bytes) -> bytes:
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(data) + encryptor.finalize()


def xor_bytes(left: bytes, right: bytes) -> bytes:
    return bytes(a ^ b for a, b in zip(left, right))


# -----------------------------------------------------------------------------
# GCM
# -----------------------------------------------------------------------------

def gf_multiply(x: int, y: int) -> int:
    # Bit 0 of a GCM block is the most significant bit of its first byte.
    product = 0
    value = y
    for position in range(127, -1, -1):
        if (x >> position) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ GCM_REDUCTION
        else:
            value >>= 1
    return product


def zero_pad(data: bytes) -> bytes:
    return data + bytes(-len(data) % 16)


def ghash(hash_key: bytes, aad: bytes, ciphertext: bytes) -> bytes:
    h = int.from_bytes(hash_key, "big")
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    stream = zero_pad(aad) + zero_pad(ciphertext) + lengths
    y = 0
    for start in range(0, len(stream), 16):
        y = gf_multiply(y ^ int.from_bytes(stream[start:start + 16], "big"), h)
    return y.to_bytes(16, "big")


def counter_block(j0: bytes, increment: int) -> bytes:
    counter = (int.from_bytes(j0[12:], "big") + increment) & 0xFFFF_FFFF
    return j0[:12] + counter.to_bytes(4, "big")


def gcm_encrypt(key: bytes, nonce: bytes, aad: bytes, plaintext: bytes):
    """Return (ciphertext, tag) for a 96-bit nonce."""
    assert len(key) == 16 and len(nonce) == 12
    hash_key = aes_encrypt_blocks(key, bytes(16))
    j0 = nonce + b"\x00\x00\x00\x01"

    block_count = (len(plaintext) + 15) // 16
    counters = b"".join(counter_block(j0, index + 1) for index in range(block_count))
    keystream = aes_encrypt_blocks(key, counters)
    ciphertext = xor_bytes(plaintext, keystream)

    tag = xor_bytes(aes_encrypt_blocks(key, j0), ghash(hash_key, aad, ciphertext))
    return ciphertext, tag


# -----------------------------------------------------------------------------
# AES-CMAC and key derivation
# -----------------------------------------------------------------------------

def cmac_double(value: bytes) -> bytes:
    number = int.from_bytes(value, "big") << 1
    if number >> 128:
        number ^= CMAC_REDUCTION
    return (number & MASK_128).to_bytes(16, "big")


def aes_cmac(key: bytes, message: bytes) -> bytes:
    subkey1 = cmac_double(aes_encrypt_blocks(key, bytes(16)))
    subkey2 = cmac_double(subkey1)

    if message and len(message) % 16 == 0:
        last = xor_bytes(message[-16:], subkey1)
        head = message[:-16]
    else:
        tail_start = len(message) - len(message) % 16
        padded = message[tail_start:] + b"\x80" + bytes(15 - len(message) % 16)
        last = xor_bytes(padded, subkey2)
        head = message[:tail_start]

    state = bytes(16)
    for start in range(0, len(head), 16):
        state = aes_encrypt_blocks(key, xor_bytes(state, head[start:start + 16]))
    return aes_encrypt_blocks(key, xor_bytes(state, last))


def derivation_message(spi: int) -> bytes:
    return (bytes.fromhex("00000001") + bytes.fromhex("50763000")
            + spi.to_bytes(4, "big") + bytes.fromhex("00000080"))


def derive_key(master_key: bytes, spi: int) -> bytes:
    return aes_cmac(master_key, derivation_message(spi))


def key_from_int(value: int) -> bytes:
    # Register word MKs_0 holds key bits [127:96], which are AES key bytes 0 to 3.
    return value.to_bytes(16, "big")


# -----------------------------------------------------------------------------
# PSP frame
# -----------------------------------------------------------------------------

@dataclass
class PacketFields:
    spi:       int
    ins_off:   int
    crypt_off: int
    next_hdr:  int
    vc_valid:  int = 0
    vc:        int = 0


@dataclass
class Expected:
    dropped:    bool
    tuser:      int
    frame:      Optional[bytes]
    max_length: int


def is_malformed(length: int, ins_off: int, crypt_off: int) -> bool:
    return length > MAX_PACKET_BYTES or length < ins_off + 4 * crypt_off


def psp_header(fields: PacketFields, iv: int) -> bytes:
    return bytes([
        fields.next_hdr,
        2 if fields.vc_valid else 1,
        fields.crypt_off & 0x3F,
        0x03 if fields.vc_valid else 0x01,
    ]) + fields.spi.to_bytes(4, "big") + iv.to_bytes(8, "big")


def frame_length(length: int, vc_valid: int) -> int:
    return length + HEADER_BYTES + COOKIE_BYTES * vc_valid + TAG_BYTES


def build_frame(packet: bytes, fields: PacketFields, iv: int, key: bytes) -> bytes:
    """Frame of a well-formed packet under derived key `key`."""
    if is_malformed(len(packet), fields.ins_off, fields.crypt_off):
        raise ValueError("malformed packet has no defined frame content")
    clear_end = fields.ins_off
    crypt_start = fields.ins_off + 4 * fields.crypt_off

    cookie = fields.vc.to_bytes(8, "big") if fields.vc_valid else b""
    aad = psp_header(fields, iv) + cookie + packet[clear_end:crypt_start]
    nonce = fields.spi.to_bytes(4, "big") + iv.to_bytes(8, "big")
    ciphertext, tag = gcm_encrypt(key, nonce, aad, packet[crypt_start:])
    return packet[:clear_end] + aad + ciphertext + tag


def expected_output(packet: bytes, fields: PacketFields, iv: int,
                    master_keys: Sequence[Optional[bytes]]) -> Expected:
    """Outcome of one packet given the committed master key of each slot (None if uncommitted)."""
    master_key = master_keys[fields.spi >> 31]
    if master_key is None or iv == IV_EXHAUSTED:
        return Expected(dropped=True, tuser=0, frame=None, max_length=0)

    if is_malformed(len(packet), fields.ins_off, fields.crypt_off):
        return Expected(dropped=False, tuser=1, frame=None, max_length=MAX_FRAME_BYTES)

    frame = build_frame(packet, fields, iv, derive_key(master_key, fields.spi))
    return Expected(dropped=False, tuser=0, frame=frame, max_length=len(frame))
