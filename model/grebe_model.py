"""Grebe-AUTH reference model"""

R = 0xE1 << 120
MASK128 = (1 << 128) - 1


def gf_mult(x, y):
    z = 0
    v = y
    for i in range(128):
        if (x >> (127 - i)) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ R
        else:
            v >>= 1
    return z


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = gf_mult(y ^ block, h)
    return y


def ghash_unfolded(h, blocks, lanes=4):
    powers = [h]
    for _ in range(lanes - 1):
        powers.append(gf_mult(powers[-1], h))

    # Take full groups from the front, right-align the last one
    y = 0
    for start in range(0, len(blocks), lanes):
        group = blocks[start:start + lanes]
        size = len(group)
        total = 0
        for k, block in enumerate(group):
            operand = block ^ y if k == 0 else block
            total ^= gf_mult(operand, powers[size - 1 - k])
        y = total
    return y


def to_blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def gcm_ghash(h, aad, ciphertext):
    length = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    return ghash(h, to_blocks(aad) + to_blocks(ciphertext) + [length])


def frame_blocks(header0, header1, cipher_beats, last_bytes):
    """GHASH input of a frame: two AAD beats, zero-padded ciphertext, length block"""
    blocks = [header0, header1]
    count = len(cipher_beats)
    valid = 16 if last_bytes == 0 else last_bytes
    for index, beat in enumerate(cipher_beats):
        if index == count - 1 and valid < 16:
            keep = ((1 << (8 * valid)) - 1) << (8 * (16 - valid))
            beat &= keep
        blocks.append(beat)
    octets = 16 * (count - 1) + valid
    blocks.append((256 << 64) | (8 * octets))
    return blocks, octets


class Association:
    """Replay window and counts of one security association"""

    def __init__(self):
        self.clear()

    def clear(self):
        self.highest = 0
        self.bitmap = 1
        self.failures = 0
        self.drops = 0

    def judge(self, seq, tag_good):
        if not tag_good:
            self.failures = min(self.failures + 1, 0xFFFF)
            return 0, 1
        if seq > self.highest:
            shift = seq - self.highest
            self.bitmap = 1 if shift >= 128 else ((self.bitmap << shift) | 1) & MASK128
            self.highest = seq
            return 1, 0
        behind = self.highest - seq
        if behind <= 127:
            if (self.bitmap >> behind) & 1:
                self.drops = min(self.drops + 1, 0xFFFF)
                return 0, 2
            self.bitmap |= 1 << behind
            return 1, 0
        self.drops = min(self.drops + 1, 0xFFFF)
        return 0, 3

    def count_word(self):
        return (self.highest << 32) | (self.failures << 16) | self.drops
