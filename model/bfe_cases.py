#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bfe_model as model  # noqa: E402

# STIMULUS OPERATIONS
OP_END = 0x00
OP_WRITE = 0x01        # AHB write, OKAY expected
OP_WRITE_ERROR = 0x02  # AHB write, ERROR expected
OP_READ = 0x03         # AHB read, data expected
OP_HEADER = 0x04
OP_DRAIN = 0x05        # wait for every descriptor, then arg idle cycles

STIMULUS_DIGITS = 144
EXPECTED_DIGITS = 90


class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.engine = model.Engine()
        self.stimulus = []
        self.expected = []
        self.packets = 0
        self.neighbors = {}

    # STIMULUS WORDS
    def ahb(self, op, address, data):
        self.stimulus.append(op << 568 | address << 32 | data)

    def write(self, address, data):
        okay = self.engine.write(address, data)
        self.ahb(OP_WRITE if okay else OP_WRITE_ERROR, address, data)

    def read(self, address):
        self.ahb(OP_READ, address, self.engine.read(address))

    def drain(self, cycles=48):
        self.stimulus.append(OP_DRAIN << 568 | cycles << 544)

    def header(self, window):
        handle = self.random.getrandbits(12) << 20 | self.packets
        self.packets += 1
        self.stimulus.append(OP_HEADER << 568 | handle << 512 | window)
        for descriptor in self.engine.packet(window, handle):
            self.expected.append(model.encode(descriptor))

    # CONFIGURATION
    def block(self, index, base, count, bsl, base_table, valid=True, subdomain=None):
        if subdomain is None:
            subdomain = self.random.getrandbits(8)
        self.write(model.ADDR_LB_STAGE_BASE, base)
        cfg = count | bsl << 4 | subdomain << 8 | base_table << 16 | int(valid) << 31
        self.write(model.ADDR_LB_STAGE_CFG, cfg)
        self.write(model.ADDR_LB_COMMIT, index)

    def table_row(self, target, row, value, words):
        for index in range(words):
            word = (value >> (32 * index)) & 0xFFFFFFFF
            if self.engine.table_data[index] != word:
                self.write(model.ADDR_TBL_DATA + 4 * index, word)
        self.write(model.ADDR_TBL_CMD, target << 8 | row)

    def fill_table(self, table, bsl_bits):
        """Random neighbor index, masks and labels for one table partition."""
        rng = self.random
        used = rng.sample(range(model.NEIGHBORS), rng.randint(3, 12))
        self.neighbors[table] = used
        owner = {}
        for row in range(bsl_bits // 8):
            value = 0
            for entry in range(8):
                neighbor = rng.choice(used)
                if rng.random() < 0.8:
                    byte = 0x80 | rng.getrandbits(2) << 5 | neighbor
                    owner[row * 8 + entry] = neighbor
                else:
                    byte = rng.getrandbits(2) << 5 | rng.choice([neighbor, rng.getrandbits(5)])
                value |= byte << (8 * entry)
            self.table_row(model.TARGET_NEIGHBOR, table << 5 | row, value, 2)
        for neighbor in used:
            mask = 0
            for position, holder in owner.items():
                if holder == neighbor:
                    mask |= 1 << position
            if rng.random() < 0.3:
                mask |= rng.getrandbits(bsl_bits) & rng.getrandbits(bsl_bits) & rng.getrandbits(bsl_bits)
            if rng.random() < 0.1:
                mask = 0
            self.table_row(model.TARGET_MASK, table << 5 | neighbor, mask, bsl_bits // 32)
        for neighbor in used:
            self.label_row(table, neighbor, rng.random() < 0.85)

    def label_row(self, table, neighbor, valid):
        rng = self.random
        value = int(valid) << 31 | rng.getrandbits(3) << 28 | rng.getrandbits(28)
        self.table_row(model.TARGET_LABEL, table << 5 | neighbor, value, 1)

    # HEADERS
    def random_header(self, blocks):
        rng = self.random
        depth = rng.randint(0, 5)
        stack = [(rng.getrandbits(20), rng.getrandbits(3), 0, rng.getrandbits(8))
                 for _ in range(depth)]
        filler = rng.getrandbits(512)
        junk = rng.getrandbits(256)
        entropy = rng.getrandbits(20)
        kind = rng.random()
        base, count, bsl, base_table = rng.choice(blocks)
        label = base + rng.randrange(count)
        ttl = rng.randint(2, 255)
        bsl_field = bsl
        if kind < 0.07:
            stack = [(rng.getrandbits(20), rng.getrandbits(3), 0, rng.getrandbits(8))
                     for _ in range(6)]
            return model.build_window(stack, bsl, entropy, 0, filler=filler)
        if kind < 0.14:
            label = rng.choice([base + count, base - 1, rng.getrandbits(20)])
        elif kind < 0.20:
            bsl_field = rng.choice([value for value in range(16) if value != bsl])
        elif kind < 0.26:
            ttl = rng.randint(0, 1)
        bsl_bits = model.BSL_BITS[bsl]
        density = rng.choice([0, 1, 2, 4, 8, 64])
        bitstring = 0
        for _ in range(density):
            bitstring |= 1 << rng.randrange(bsl_bits)
        if density == 64:
            bitstring = rng.getrandbits(bsl_bits)
        stack.append((label, rng.getrandbits(3), 1, ttl))
        return model.build_window(stack, bsl_field, entropy, bitstring,
                                  bsl_bits=bsl_bits, junk=junk, filler=filler)

    # FILES
    def texts(self, arguments):
        note = (f"// Generated by model/bfe_cases.py --seed {arguments.seed} --batch {arguments.batch}"
                " from model/bfe_model.py; do not edit.\n")
        stimulus = self.stimulus + [OP_END << 568]
        return {
            "model_stimulus.hex": note + "".join(f"{word:0{STIMULUS_DIGITS}x}\n" for word in stimulus),
            "model_expected.hex": note + "".join(f"{word:0{EXPECTED_DIGITS}x}\n" for word in self.expected),
        }


def build(seed, batch):
    case = Case(seed)
    case.read(model.ADDR_ID)
    case.read(model.ADDR_STATUS)

    # LABEL BLOCKS
    blocks = [(0x01000, 2, 3, 0), (0x02000, 1, 1, 2), (0x03000, 1, 2, 3)]
    for index, (base, count, bsl, base_table) in enumerate(blocks):
        case.block(index, base, count, bsl, base_table)
    case.block(3, 0x04000, 4, 3, 6)
    case.block(3, 0x04000, 9, 3, 0)
    case.block(3, 0x04000, 0, 3, 0)
    case.block(3, 0x04000, 2, 0, 4)
    case.block(3, 0x01001, 2, 3, 4)
    case.block(3, 0x00FFF, 2, 3, 4)
    case.block(0, 0x01000, 2, 3, 0)
    case.read(model.ADDR_LB_STAGE_BASE)
    case.read(model.ADDR_LB_STAGE_CFG)
    for index in range(4):
        case.read(model.ADDR_LB_BASE + 8 * index)
        case.read(model.ADDR_LB_BASE + 8 * index + 4)

    # TABLES
    for table, bsl_bits in ((0, 256), (1, 256), (2, 64), (3, 128), (4, 128)):
        case.fill_table(table, bsl_bits)
    for index in range(8):
        case.read(model.ADDR_TBL_DATA + 4 * index)

    # DIRECTED TABLE: INVALID ENTRIES NAMING VALID NEIGHBORS, MASKS WITH BITS OUTSIDE B
    case.block(4, 0x05000, 1, 1, 5)
    entries = [0x00, 0x82, 0x80, 0x82, 0x61, 0x02, 0xE1, 0x83]
    case.table_row(model.TARGET_NEIGHBOR, 5 << 5, sum(e << (8 * i) for i, e in enumerate(entries)), 2)
    for row in range(1, 8):
        case.table_row(model.TARGET_NEIGHBOR, 5 << 5 | row, 0x8484848484848484, 2)
    masks = {0: 0x4, 1: 0x50, 2: 1 << 60 | 0x2A, 3: 0, 4: 0xFFFFFFFFFFFFFF00}
    for neighbor, mask in masks.items():
        case.table_row(model.TARGET_MASK, 5 << 5 | neighbor, mask, 2)
    for neighbor in range(5):
        case.label_row(5, neighbor, neighbor != 4)
    directed = [0x5, 0x50, 0x2A, 0x80, 0xFF, 0, 1 << 63 | 0x4, 0x300, 0xFFFFFFFFFFFFFFFF]
    for bitstring in directed:
        stack = [(0x05000, 0, 1, 64)]
        case.header(model.build_window(stack, 1, case.random.getrandbits(20), bitstring,
                                       bsl_bits=64, junk=case.random.getrandbits(256)))
    blocks.append((0x05000, 1, 1, 5))

    # FIRST BATCH
    for _ in range(batch):
        case.header(case.random_header(blocks))
    case.drain()
    case.read(model.ADDR_HEADERS)
    case.read(model.ADDR_DROPS)
    for table in range(model.TABLES):
        case.read(model.ADDR_INFLIGHT + 4 * table)

    # SECOND BATCH AFTER A SWITCH
    case.block(2, 0x03000, 1, 2, 4)
    case.block(1, 0x02000, 1, 1, 2, valid=False)
    for neighbor in case.neighbors[0][:3]:
        case.label_row(0, neighbor, case.random.random() < 0.7)
    for _ in range(batch):
        case.header(case.random_header(blocks))
    case.drain()
    case.read(model.ADDR_HEADERS)
    case.read(model.ADDR_DROPS)
    for table in range(model.TABLES):
        case.read(model.ADDR_INFLIGHT + 4 * table)
    case.read(model.ADDR_LB_BASE + 8 * 1 + 4)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected descriptors of the vectors run.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--batch", type=int, default=250)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    arguments = parser.parse_args()
    case = build(arguments.seed, arguments.batch)
    stale = []
    for name, text in case.texts(arguments).items():
        path = arguments.out / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            arguments.out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        sys.exit("out of date: " + ", ".join(stale))
    print(f"{len(case.stimulus) + 1} stimulus words, {case.packets} headers, "
          f"{len(case.expected)} descriptors")


if __name__ == "__main__":
    main()
