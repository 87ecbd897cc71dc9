"""Generates the line and expected-block files of the receive-path unit bench."""

import argparse
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import dsrx_model as model

BLOCKS = model.CODEWORD_BLOCKS
DATA = model.DATA_BLOCKS
WORD_BITS = 132
BLOCK_BITS = 66

LLID_BROADCAST = 0x7FFE
MGMT_LLID = 0x7FFD
IDLE_TRANSFER = (0xFF, 0x0707070707070707)

# Zone kinds, in the bench's numbering
REQUIRED = 0
ACQUIRE = 1
LOSS = 2
END = 3
TAIL = 4

# Lock is in place well before codeword 24 on a clean line from reset.
ACQUIRED_BY = 24


def data_body(rng, length):
    body = [0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x08, 0x00]
    return body + [rng.getrandbits(8) for _ in range(length - len(body))]


def crc32_remainder(difference):
    crc = 0
    for k in (3, 2, 1, 0):
        crc ^= (difference >> (8 * k)) & 0xFF
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def read_frame(rng, reads):
    """A management frame reading the given {address: value} in its first slots, and its answer."""
    body = [0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x88, 0xB5]
    body += [rng.getrandbits(8) for _ in range(60 - len(body))]
    for slot in range(3):
        body[14 + 12 * slot] = 0x00
    answer = list(body)
    for slot, (address, value) in enumerate(reads.items()):
        base = 14 + 12 * slot
        body[base] = answer[base] = 0x01
        body[base + 2] = answer[base + 2] = address >> 8
        body[base + 3] = answer[base + 3] = address & 0xFF
        sent = int.from_bytes(bytes(body[base + 4 : base + 8]), "big")
        remainder = crc32_remainder(sent ^ value)
        answer[base + 4 : base + 8] = list(value.to_bytes(4, "big"))
        for k in range(4):
            answer[base + 8 + k] ^= (remainder >> (8 * k)) & 0xFF
    if zlib.crc32(bytes(body)) != zlib.crc32(bytes(answer)):
        raise AssertionError("read answer changes the FCS")
    return body, answer


def traffic(rng, codewords, management=None):
    """Transfers on the line and as expected at the lanes, filling whole codewords.

    management is (codeword, reads): a read frame is sent once the traffic
    has reached that codeword.
    """
    frames = []
    answered = []
    pending = management

    # The longest frame and gap take 45 transfers.
    while len(model.xgmii_blocks(frames, lead_idles=8)) < codewords * DATA - 48:
        if pending and len(model.xgmii_blocks(frames, lead_idles=8)) >= pending[0] * DATA:
            body, answer = read_frame(rng, pending[1])
            frames.append((MGMT_LLID, body, 8))
            answered.append((MGMT_LLID, answer, 8))
            pending = None
            continue
        # A start on lane 4 needs four idles in front of it in its own transfer.
        if rng.random() < 0.15:
            gap = rng.randrange(16, 80)
        else:
            gap = rng.randrange(4, 12)
        body = data_body(rng, rng.randrange(60, 260))
        frames.append((LLID_BROADCAST, body, gap))
        answered.append((LLID_BROADCAST, body, gap))
    if pending:
        raise AssertionError("management frame did not fit")

    line = model.xgmii_blocks(frames, lead_idles=8)
    expect = model.xgmii_blocks(answered, lead_idles=8)
    while len(line) < codewords * DATA:
        line.append(IDLE_TRANSFER)
        expect.append(IDLE_TRANSFER)
    if len(line) != codewords * DATA:
        raise AssertionError("traffic overran its codewords")
    return line, expect


def uncorrectable_errors(rng, blocks):
    # Errors stay clear of the last data blocks, so the descrambler history
    # of the next codeword is clean whether or not the codeword is decided.
    while True:
        errors = {m: rng.randrange(1, 256) for m in rng.sample(range(150), 20)}
        masks = model.error_blocks(errors)
        received = model.apply_masks(blocks, masks)
        if model.decode(model.blocks_to_codeword(received))[1] == "uncorrectable":
            return received


class Case:
    def __init__(self, name, seed, offset, codewords):
        self.name = name
        self.rng = random.Random(seed)
        self.offset = offset
        self.codewords = codewords
        self.zones = [(0, ACQUIRE), (ACQUIRED_BY, REQUIRED), (codewords - 2, END)]
        self.bad = set()
        self.undecoded = set()
        self.gaps = {}
        self.losses = 0
        self.management = None

    def zone_of(self, codeword):
        number, kind = 0, self.zones[0][1]
        for index, (first, zone_kind) in enumerate(self.zones):
            if codeword >= first:
                number, kind = index, zone_kind
        return number, kind

    def build(self, folder):
        rng = self.rng
        line_transfers, expect_transfers = traffic(rng, self.codewords, self.management)
        blocks, _ = model.transmit(line_transfers)
        for codeword in sorted(self.bad):
            first = codeword * BLOCKS
            blocks[first : first + BLOCKS] = uncorrectable_errors(rng, blocks[first : first + BLOCKS])

        # Line bits after a random lead-in of offset bits
        bits = [rng.getrandbits(1) for _ in range(self.offset)]
        for block in blocks:
            bits += [(block >> i) & 1 for i in range(BLOCK_BITS)]
        while len(bits) % WORD_BITS:
            bits.append(rng.getrandbits(1))
        bits += [rng.getrandbits(1) for _ in range(WORD_BITS)]
        words = [sum(bit << i for i, bit in enumerate(bits[w * WORD_BITS : (w + 1) * WORD_BITS]))
                 for w in range(len(bits) // WORD_BITS)]

        # Gearbox pattern, with the forced gaps after chosen words
        cycles = []
        word_cycle = []
        total = 0
        for w, word in enumerate(words):
            while True:
                total += 75
                if total >= 132:
                    total -= 132
                    break
                cycles.append((0, rng.getrandbits(WORD_BITS)))
            word_cycle.append(len(cycles))
            cycles.append((1, word))
            if w in self.gaps:
                for _ in range(self.gaps[w]):
                    cycles.append((0, rng.getrandbits(WORD_BITS)))
                total = 132 - 75
        for _ in range(4):
            cycles.append((0, rng.getrandbits(WORD_BITS)))

        with open(os.path.join(folder, self.name + ".line.hex"), "w") as out:
            for valid, word in cycles:
                out.write("%034x\n" % ((valid << WORD_BITS) | word))

        with open(os.path.join(folder, self.name + ".expect.txt"), "w") as out:
            for codeword in range(self.codewords):
                zone, kind = self.zone_of(codeword)
                skipped = codeword in self.bad or codeword in self.undecoded
                status = 0b10 if skipped else 0b00
                for j in range(DATA):
                    index = codeword * BLOCKS + j
                    start = self.offset + BLOCK_BITS * index
                    cycle = word_cycle[start // WORD_BITS]
                    lane = (start % WORD_BITS) // BLOCK_BITS
                    if skipped:
                        ctrl, data = model.ERROR_BLOCK
                    else:
                        ctrl, data = model.decode_block(model.encode_block(*expect_transfers[codeword * DATA + j]))
                    out.write("%d %d %d %d %d %02x %016x %d\n" % (cycle, lane, zone, kind, codeword, ctrl, data, status))

            # The last word's bits after the last codeword frame a codeword
            # that never ends.
            index = self.codewords * BLOCKS
            while self.offset + BLOCK_BITS * index < len(bits):
                start = self.offset + BLOCK_BITS * index
                out.write("%d %d %d %d %d ff %016x 0\n" % (word_cycle[start // WORD_BITS], (start % WORD_BITS) // BLOCK_BITS,
                                                           len(self.zones), TAIL, self.codewords, 0))
                index += 1

        with open(os.path.join(folder, self.name + ".info"), "w") as out:
            out.write("%d\n" % self.losses)

    def gap_after_block(self, codeword, block, idle_cycles):
        start = self.offset + BLOCK_BITS * (codeword * BLOCKS + block)
        self.gaps[start // WORD_BITS] = idle_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)

    # Clean line from reset, then four uncorrectable codewords drop codeword
    # lock and the clean line after them locks again.
    for offset in (0, 29):
        case = Case("first_block_after_lock_o%d" % offset, 100 + offset, offset, 72)
        case.bad = {36, 37, 38, 39}
        case.zones = [(0, ACQUIRE), (ACQUIRED_BY, REQUIRED), (36, LOSS), (58, REQUIRED), (70, END)]
        case.losses = 1
        case.build(folder)

    # Codeword 31 starts in the upper lane, so its parity block 30 and its
    # data block 26 are both upper blocks of their words.
    special = 31
    reads = {0x0005: 0, 0x0006: 1}
    for offset in (11, 33, 51):
        for name, block, idle_cycles in (("gap_after_last_word", 30, 2),
                                         ("line_stop_after_last_word", 30, 150),
                                         ("gap_after_block_26", 26, 2)):
            case = Case("%s_o%d" % (name, offset), 1000 * offset + block + idle_cycles, offset, 46)
            case.gap_after_block(special, block, idle_cycles)
            case.undecoded = {special}
            case.management = (38, reads)
            case.build(folder)


if __name__ == "__main__":
    main()
