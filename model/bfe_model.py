from dataclasses import dataclass, field

# REGISTER MAP
ID_VALUE = 0x51BF0001
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_LB_STAGE_BASE = 0x010
ADDR_LB_STAGE_CFG = 0x014
ADDR_LB_COMMIT = 0x018
ADDR_LB_BASE = 0x040
ADDR_TBL_DATA = 0x080
ADDR_TBL_CMD = 0x0A0
ADDR_INFLIGHT = 0x0C0
ADDR_HEADERS = 0x100
ADDR_DROPS = 0x104

TARGET_NEIGHBOR = 0
TARGET_MASK = 1
TARGET_LABEL = 2

# DESCRIPTOR KINDS AND REASONS
KIND_COPY = 1
KIND_END = 2
KIND_DROP = 3

DROP_NO_BOS = 1
DROP_UNKNOWN_LABEL = 2
DROP_BSL_MISMATCH = 3
DROP_TTL_EXPIRED = 4
DROP_NO_LABEL = 5

BSL_BITS = {1: 64, 2: 128, 3: 256}
TABLES = 8
NEIGHBORS = 32
STACK_ENTRIES = 6

# (name, position, width) of copy_desc fields
DESC_FIELDS = (
    ("kind", 0, 2),
    ("last", 2, 1),
    ("reason", 3, 3),
    ("port", 6, 8),
    ("label", 14, 20),
    ("ttl", 34, 8),
    ("bsl", 42, 2),
    ("neighbor", 44, 5),
    ("table", 49, 3),
    ("entropy", 52, 20),
    ("handle", 72, 32),
    ("bits", 104, 256),
)
DESC_WIDTH = 360


def encode(desc):
    word = 0
    for name, position, width in DESC_FIELDS:
        value = desc.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << position
    return word


def decode(word):
    return {name: (word >> position) & ((1 << width) - 1)
            for name, position, width in DESC_FIELDS}


@dataclass
class LabelBlock:
    base: int = 0
    count: int = 0
    bsl: int = 0
    subdomain: int = 0
    base_table: int = 0
    valid: bool = False

    @classmethod
    def from_words(cls, base_word, cfg_word):
        return cls(base=base_word & 0xFFFFF,
                   count=cfg_word & 0xF,
                   bsl=(cfg_word >> 4) & 0x3,
                   subdomain=(cfg_word >> 8) & 0xFF,
                   base_table=(cfg_word >> 16) & 0x7,
                   valid=bool(cfg_word >> 31))

    def cfg_word(self):
        return (self.count | self.bsl << 4 | self.subdomain << 8
                | self.base_table << 16 | int(self.valid) << 31)

    def holds(self, label):
        return self.valid and self.base <= label < self.base + self.count


@dataclass
class Header:
    """A parsed header window: the BIER label entry and what follows it."""
    found: bool
    label: int = 0
    ttl: int = 0
    bsl_field: int = 0
    entropy: int = 0
    field_bits: int = 0


def parse_window(window):
    for index in range(STACK_ENTRIES):
        entry = (window >> (480 - 32 * index)) & 0xFFFFFFFF
        if entry >> 8 & 1:
            following = (window >> (160 - 32 * index)) & ((1 << 320) - 1)
            word1 = following >> 288
            return Header(found=True,
                          label=entry >> 12,
                          ttl=entry & 0xFF,
                          bsl_field=(word1 >> 20) & 0xF,
                          entropy=word1 & 0xFFFFF,
                          field_bits=following & ((1 << 256) - 1))
    return Header(found=False)


def build_window(stack, bsl_field, entropy, bitstring, bsl_bits=256, junk=0, filler=0):
    """Window with the given stack entries, BIER header and right-aligned bitstring.

    stack is a list of (label, tc, s, ttl). The bitstring fills the first
    bsl_bits of the bitstring field, junk the ignored bits after it, and
    filler every bit of the window that no entry or BIER word covers.
    """
    window = filler & ((1 << 512) - 1)
    position = 512
    words = []
    for label, tc, s, ttl in stack:
        words.append(label << 12 | tc << 9 | s << 8 | ttl)
    field_bits = bitstring << (256 - bsl_bits) | (junk & ((1 << (256 - bsl_bits)) - 1))
    words.append(0x5 << 28 | bsl_field << 20 | entropy)
    words.append(junk >> 224 & 0xFFFFFFFF)
    for index in range(8):
        words.append((field_bits >> (224 - 32 * index)) & 0xFFFFFFFF)
    for word in words:
        if position < 32:
            break
        position -= 32
        window &= ~(0xFFFFFFFF << position)
        window |= word << position
    return window


@dataclass
class Engine:
    """Registers, label blocks and tables as software and the ports see them."""
    stage_base: int = 0
    stage_cfg: int = 0
    blocks: list = field(default_factory=lambda: [LabelBlock() for _ in range(8)])
    table_data: list = field(default_factory=lambda: [0] * 8)
    neighbor_rows: dict = field(default_factory=dict)
    mask_rows: dict = field(default_factory=dict)
    label_rows: dict = field(default_factory=dict)
    headers: int = 0
    drops: int = 0
    inflight: list = field(default_factory=lambda: [0] * TABLES)

    # AHB ACCESS
    def write(self, address, data):
        """Returns True for OKAY and False for ERROR."""
        address &= 0xFFC
        if address == ADDR_LB_STAGE_BASE:
            self.stage_base = data
        elif address == ADDR_LB_STAGE_CFG:
            self.stage_cfg = data
        elif address == ADDR_LB_COMMIT:
            return self.commit(data & 0x7)
        elif ADDR_TBL_DATA <= address < ADDR_TBL_DATA + 32:
            self.table_data[(address - ADDR_TBL_DATA) >> 2] = data
        elif address == ADDR_TBL_CMD:
            self.table_command(data & 0xFF, (data >> 8) & 0x3)
        return True

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return 0
        if address == ADDR_LB_STAGE_BASE:
            return self.stage_base
        if address == ADDR_LB_STAGE_CFG:
            return self.stage_cfg
        if ADDR_LB_BASE <= address < ADDR_LB_BASE + 64:
            block = self.blocks[(address - ADDR_LB_BASE) >> 3]
            return block.cfg_word() if address & 4 else block.base
        if ADDR_TBL_DATA <= address < ADDR_TBL_DATA + 32:
            return self.table_data[(address - ADDR_TBL_DATA) >> 2]
        if ADDR_INFLIGHT <= address < ADDR_INFLIGHT + 32:
            return self.inflight[(address - ADDR_INFLIGHT) >> 2]
        if address == ADDR_HEADERS:
            return self.headers & 0xFFFFFFFF
        if address == ADDR_DROPS:
            return self.drops & 0xFFFFFFFF
        return 0

    def commit(self, index):
        staged = LabelBlock.from_words(self.stage_base, self.stage_cfg)
        if staged.valid:
            if not 1 <= staged.count <= 8:
                return False
            if staged.base_table + staged.count > TABLES:
                return False
            if staged.bsl == 0:
                return False
            for other_index, other in enumerate(self.blocks):
                if other_index == index or not other.valid:
                    continue
                if (staged.base < other.base + other.count
                        and other.base < staged.base + staged.count):
                    return False
        self.blocks[index] = staged
        return True

    def table_command(self, row, target):
        staging = 0
        for index, word in enumerate(self.table_data):
            staging |= word << (32 * index)
        if target == TARGET_NEIGHBOR:
            self.neighbor_rows[row] = staging & ((1 << 64) - 1)
        elif target == TARGET_MASK:
            self.mask_rows[row] = staging
        elif target == TARGET_LABEL:
            self.label_rows[row] = staging & 0xFFFFFFFF

    # CORE RESET
    def core_reset(self):
        self.stage_base = 0
        self.stage_cfg = 0
        self.table_data = [0] * 8
        self.blocks = [LabelBlock() for _ in range(8)]
        self.headers = 0
        self.drops = 0
        self.inflight = [0] * TABLES
        self.neighbor_rows.clear()
        self.mask_rows.clear()
        self.label_rows.clear()

    # FRONT END
    def lookup(self, label):
        for block in self.blocks:
            if block.holds(label):
                return block
        return None

    def slice_sequence(self, window, handle):
        """Descriptors of one header as the slices send them, before the label read.

        Copies carry needs_label = True; the copy builder fills in port and label.
        """
        self.headers += 1
        header = parse_window(window)
        drop = {"kind": KIND_DROP, "last": 1, "handle": handle}
        if not header.found:
            self.drops += 1
            return [dict(drop, reason=DROP_NO_BOS)]
        drop.update(ttl=header.ttl, entropy=header.entropy)
        block = self.lookup(header.label)
        if block is None:
            reason = DROP_UNKNOWN_LABEL
        elif header.bsl_field != block.bsl:
            reason = DROP_BSL_MISMATCH
        elif header.ttl < 2:
            reason = DROP_TTL_EXPIRED
        else:
            reason = 0
        if reason:
            self.drops += 1
            return [dict(drop, reason=reason)]

        table = block.base_table + header.label - block.base
        bsl_bits = BSL_BITS[block.bsl]
        bitstring = header.field_bits >> (256 - bsl_bits)
        common = {"ttl": header.ttl - 1, "bsl": block.bsl, "table": table,
                  "entropy": header.entropy, "handle": handle}
        sequence = []
        remaining = bitstring
        copied = False
        while remaining:
            position = (remaining & -remaining).bit_length() - 1
            found = 1 << position
            entry = self.neighbor_entry(table, position)
            copied = False
            if entry & 0x80:
                neighbor = entry & 0x1F
                mask = self.mask_row(table, neighbor)
                copy_bits = remaining & mask
                remaining &= ~(mask | found)
                if copy_bits:
                    copied = True
                    sequence.append(dict(common, kind=KIND_COPY, last=0,
                                         neighbor=neighbor, bits=copy_bits,
                                         needs_label=True))
            else:
                remaining &= ~found
        if copied:
            sequence[-1]["last"] = 1
        else:
            sequence.append(dict(common, kind=KIND_END, last=1))
        return sequence

    def neighbor_entry(self, table, position):
        row_address = table << 5 | position >> 3
        if row_address not in self.neighbor_rows:
            raise KeyError(f"neighbor-index row {row_address:#x} not written")
        return (self.neighbor_rows[row_address] >> (8 * (position & 7))) & 0xFF

    def mask_row(self, table, neighbor):
        row_address = table << 5 | neighbor
        if row_address not in self.mask_rows:
            raise KeyError(f"mask row {row_address:#x} not written")
        return self.mask_rows[row_address]

    # COPY BUILDER
    def label_stage(self, descriptor):
        if not descriptor.pop("needs_label", False):
            return descriptor
        row_address = descriptor["table"] << 5 | descriptor["neighbor"]
        row = self.label_rows.get(row_address)
        if row is None:
            raise KeyError(f"label row {row_address:#x} not written")
        if row >> 31:
            descriptor.update(port=(row >> 20) & 0xFF, label=row & 0xFFFFF)
            return descriptor
        descriptor.update(kind=KIND_DROP, reason=DROP_NO_LABEL)
        return descriptor

    def packet(self, window, handle):
        """Every descriptor of one header, in the order that copy_desc gives them."""
        return [self.label_stage(descriptor)
                for descriptor in self.slice_sequence(window, handle)]

