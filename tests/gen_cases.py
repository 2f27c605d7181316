#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model.

Run from the project root: python3 tests/gen_cases.py
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import czc  # noqa: E402
from czc import Czc, filter_frame, grid_gain, slot_pair  # noqa: E402
from czc import gain_row as clamped_gain_row  # noqa: E402

ZONE_MAP, KERNEL_STORE, LUMINANCE_MAP = 0, 1, 2

# Registers
ID, STATUS, FRAME_WIDTH, FRAME_HEIGHT, KERNEL_BANK = 0x00, 0x04, 0x08, 0x0C, 0x10
ANCHOR = (0x14, 0x18, 0x1C)
TABLE_ADDR, COMMAND, STAGING = 0x20, 0x24, 0x40
ID_VALUE = 0x435A4302
CORE_READY, FRAME_ACTIVE, EARLY_SOF, LONG_FRAME, FRAMING, ANGLE_RANGE = 1, 2, 4, 8, 16, 32
COMMIT, TABLE_WRITE, TABLE_READ, CLEAR_STATUS = 0, 1, 2, 3

# Bus encodings
IDLE, BUSY, NONSEQ, SEQ = 0, 1, 2, 3
OKAY, ERROR, EITHER = 0, 1, 2

# Core program operations
C_PIXEL, C_IDLE, C_MARK, C_WAIT_HOST, C_WAIT_OUT, C_SYNC = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
C_RESET, C_RESET_AT_COMMAND, C_SINK, C_GAPS, C_THROUGHPUT, C_BOTH_RESETS = 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C
C_DRAIN_RULE, C_ROW_TALLY = 0x0D, 0x0E
C_RESET_FROM_SOF, C_RESET_ARMED = 0x20, 0x21
C_END = 0xFF

# Host program operations
H_TRANSFER, H_MARK, H_WAIT_CORE, H_IDLE, H_POLL, H_FABRIC_RESET, H_WAIT_CORE_RESET = 1, 2, 3, 4, 5, 6, 7
H_END = 0xFF
RESET_NOW, RESET_WITH_CORE = 0xFF, 0xFE

WORD = (1 << 256) - 1


# Table words, from the storage layouts

def kernel_word(coefficients, spare=0):
    word = 0
    for color in range(3):
        for t in range(9):
            word |= (coefficients[color][t] & 0x1FF) << ((9 * color + t) * 9)
    return word | (spare << 243)


def zone_word(zones):
    word = 0
    for tx, zone in enumerate(zones):
        word |= (zone & 15) << (4 * tx)
    return word


def luminance_word(gains, spare=0):
    """gains: list of (r, g, b) for the word's grid columns."""
    word = 0
    for i, (red, green, blue) in enumerate(gains):
        word |= ((red << 16) | (green << 8) | blue) << (24 * i)
    return word | (spare << (24 * len(gains)))


def pack(red, green, blue):
    return (red << 20) | (green << 10) | blue


# Stimulus content

KERNEL_SHAPES = {
    "identity": [0, 0, 0, 0, 128, 0, 0, 0, 0],
    "smooth": [8, 16, 8, 16, 32, 16, 8, 16, 8],
    "sharpen": [0, -16, 0, -16, 192, -16, 0, -16, 0],
    "edge": [-8, -8, -8, -8, 192, -8, -8, -8, -8],
    "shift_left": [0, 0, 0, 128, 0, 0, 0, 0, 0],
    "top": [0, 128, 0, 0, 0, 0, 0, 0, 0],
    "bottom": [0, 0, 0, 0, 0, 0, 0, 128, 0],
    "strong": [-256, 255, -256, 255, 255, 255, -256, 255, -256],
    "bright": [0, 0, 0, 0, 255, 0, 0, 0, 0],
    "dark": [16, 0, 16, 0, 32, 0, 16, 0, 16],
}


def kernel_bank(rng, bank):
    """Sixteen kernels, one per zone, each with its own shape per color."""
    names = sorted(KERNEL_SHAPES)
    words = []
    for zone in range(16):
        colors = []
        for color in range(3):
            if (zone + bank + color) % 5 == 4:
                taps = [rng.randint(-48, 64) for _ in range(9)]
                taps[4] = max(-256, min(255, 128 - sum(taps) + taps[4] + rng.randint(-24, 24)))
            else:
                base = KERNEL_SHAPES[names[(zone * 3 + color + 7 * bank) % len(names)]]
                taps = [max(-256, min(255, c + rng.randint(-6, 6))) for c in base]
            colors.append(taps)
        words.append(kernel_word(colors, rng.getrandbits(13)))
    return words


def luminance_slot(rng, slot, rows=40):
    """Eighty words of one anchor slot: rows of 17 grid columns, two words a row."""
    level = (112, 136, 160)[slot]
    words = []
    for k in range(rows):
        gains = []
        for j in range(17):
            gains.append(tuple(max(0, min(255, level + 3 * j - 2 * k + rng.randint(-25, 25))) for _ in range(3)))
        words.append(luminance_word(gains[:10], rng.getrandbits(16)))
        words.append(luminance_word(gains[10:], rng.getrandbits(88)))
    return words


def image(rng, width, height, style=0):
    """Rows of pixels: gradients, edges, a saturated patch and some noise."""
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            red = (x * 7 + y * 11 + 97 * style) % 1024
            green = 512 + int(400 * ((x // 9 + y // 5 + style) % 3 - 1) / 1.0)
            blue = (x * x + 3 * y * y + 31 * style) % 1024
            if (x // 32 + y // 4 + style) % 5 == 0:
                red, green, blue = 1023, 1023, 1023
            elif (x // 24 + y // 3 + style) % 7 == 0:
                red, green, blue = 0, 0, 0
            noise = rng.randint(-20, 20)
            row.append(pack(max(0, min(1023, red + noise)), max(0, min(1023, green - noise)),
                            max(0, min(1023, blue + rng.randint(-3, 3)))))
        rows.append(row)
    return rows


# One run's programs

class Case:
    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.model = Czc()
        self.core = []
        self.host = []
        self.out = []
        self.ordinal = 0
        self.case_id = 0
        self.marks = 0
        self.core_releases = 0
        self.frames = []
        self.frame = None
        self.registers = {FRAME_WIDTH: 1024, FRAME_HEIGHT: 2400, KERNEL_BANK: 0,
                          ANCHOR[0]: 0, ANCHOR[1]: 0, ANCHOR[2]: 0, TABLE_ADDR: 0}
        self.loaded = {ZONE_MAP: set(), KERNEL_STORE: set(), LUMINANCE_MAP: set()}
        self.copies = 1
        self.commands = 0
        self.draining = None
        self.bank_words = {}
        self.slot_words = {}

    # Core program

    def core_op(self, code, value):
        self.core.append((code << 56) | value)

    def pixel(self, data, sof, sor, sof_rule=False, strict=False, gap=0):
        last = (self.model.frame is not None and not sof and self.model.x == self.model.frame.width - 1
                and self.model.y == self.model.frame.height - 1)
        if sof and self.model.frame is None and self.draining is not None:
            # row 0 may not pass the previous frame's drain
            self.core_op(C_DRAIN_RULE, (min(self.model.width, self.draining) << 16) | (self.draining - 3))
        self.core_op(C_PIXEL, (int(last) << 50) | (int(strict) << 49) | (int(sof_rule) << 48) | (gap << 32)
                     | (int(sof) << 31) | (int(sor) << 30) | data)
        self.draining = self.model.frame.width if last else None
        if sof:
            self.start_frame()
        outputs = self.model.pixel(data, sof, sor)
        for index, (value, out_sor, out_sof) in enumerate(outputs):
            # the first output is the window this pixel completes, any others the drained row
            slot = 0xFFFF if index == 0 else index - 1
            self.out.append((self.ordinal << 64) | (slot << 48) | ((self.case_id & 0xFFFF) << 32)
                            | (out_sof << 31) | (out_sor << 30) | value)
        if len(outputs) > 1 and self.frame is not None:
            self.frame["state"] = "ended"
            self.frame = None
        self.ordinal += 1

    def start_frame(self):
        model = self.model
        if model.frame is not None and self.frame is not None:
            self.frame["state"] = "cut"
            self.frame["cut_at"] = self.ordinal
        self.case_id += 1
        pair = slot_pair(model.captured[1])
        self.frame = {"bank": model.bank, "pair": pair, "state": "running", "width": model.width,
                      "height": model.height}
        self.frames.append(self.frame)

    def idle(self, cycles):
        if cycles > 0:
            self.core_op(C_IDLE, cycles)

    def sync(self, angle, select):
        self.core_op(C_SYNC, (select << 12) | angle)
        self.model.chain_sync(angle, select)

    def sink(self, mode, percent=100, low_cycles=0):
        self.core_op(C_SINK, (low_cycles << 16) | (percent << 8) | mode)

    def gaps(self, percent):
        self.core_op(C_GAPS, percent)

    def throughput(self, start, required=False):
        self.core_op(C_THROUGHPUT, (int(required) << 1) | int(start))

    def row_tally(self, width, first_row):
        """The bench counts the outputs it compares at output rows from first_row on, in the frame
        that starts next, and fails if there are none."""
        self.core_op(C_ROW_TALLY, (first_row << 16) | width)

    def wait_out(self, behind=0):
        """The core program waits until all outputs so far but the last few have been transferred."""
        self.core_op(C_WAIT_OUT, len(self.out) - behind)

    def core_reset(self, length=16):
        self.core_op(C_RESET, (len(self.out) << 24) | length)
        self.after_core_reset()

    def core_reset_at_command(self, offset, length=16):
        """A core reset the given number of cycles after the next command's address phase."""
        self.core_op(C_RESET_AT_COMMAND, ((self.commands + 1) << 42) | (len(self.out) << 24) | (offset << 16)
                     | length)
        self.after_core_reset()

    def both_resets(self, host_delay, length=16, fabric_length=2):
        self.core_op(C_BOTH_RESETS, (len(self.out) << 24) | length)
        self.host_op(H_FABRIC_RESET, extra=(host_delay << 16) | (RESET_WITH_CORE << 8) | fabric_length)
        self.after_core_reset()
        self.after_fabric_reset()

    def after_core_reset(self):
        self.model.core_reset()
        self.draining = None
        self.core_releases += 1
        self.frames = []
        self.frame = None

    def after_fabric_reset(self):
        self.registers.update({FRAME_WIDTH: 1024, FRAME_HEIGHT: 2400, KERNEL_BANK: 0,
                               ANCHOR[0]: 0, ANCHOR[1]: 0, ANCHOR[2]: 0, TABLE_ADDR: 0})

    # Synchronisation between the two programs

    def host_waits_core(self):
        self.marks += 1
        self.core_op(C_MARK, self.marks)
        self.host_op(H_WAIT_CORE, extra=self.marks)

    def core_waits_host(self):
        self.marks += 1
        self.host_op(H_MARK, extra=self.marks)
        self.core_op(C_WAIT_HOST, self.marks)

    def host_mark(self):
        self.marks += 1
        self.host_op(H_MARK, extra=self.marks)
        return self.marks

    def core_wait(self, mark):
        self.core_op(C_WAIT_HOST, mark)

    def drained(self):
        """Both sides wait until every output so far has left; ended frames are then free."""
        self.wait_out()
        self.host_waits_core()
        for frame in self.frames:
            if frame["state"] == "ended":
                frame["state"] = "free"
            if frame["state"] == "cut" and self.ordinal - frame["cut_at"] >= 64:
                frame["state"] = "free"
        self.frames = [frame for frame in self.frames if frame["state"] != "free"]

    # Host program

    def host_op(self, code, flags=0, addr=0, data=0, mask=0, alternative=0, extra=0):
        self.host.append((code << 184) | (flags << 160) | (addr << 128) | (data << 96)
                         | (mask << 64) | (alternative << 32) | extra)

    def transfer(self, addr, write, data=0, size=2, trans=NONSEQ, select=True, response=OKAY,
                 zero_wait=True, compare=None, mask=0xFFFFFFFF, alternative=None, alternative_unless_okay=False,
                 command=False, remember=False, other_waits=0):
        if compare is None:
            compare = not write
        flags = (size | (trans << 3) | (int(write) << 5) | (int(select) << 6) | (response << 8)
                 | (int(zero_wait) << 10) | (int(compare) << 11) | (int(alternative is not None) << 12)
                 | (int(alternative_unless_okay) << 13) | (int(command) << 14) | (int(remember) << 18))
        if alternative_unless_okay and alternative is not None:
            flags &= ~(1 << 12)
        # every copy of a chained row is configured the same, one after the other
        for copy in range(self.copies):
            self.host_op(H_TRANSFER, flags | (copy << 16), addr, data & 0xFFFFFFFF, mask,
                         (alternative or 0) & 0xFFFFFFFF, other_waits)

    def write(self, addr, value, response=OKAY, **options):
        self.transfer(addr, True, value, response=response, **options)
        if response == OKAY and addr in self.registers:
            self.registers[addr] = value & {FRAME_WIDTH: 0x7FF, FRAME_HEIGHT: 0xFFF, KERNEL_BANK: 3,
                                            ANCHOR[0]: 0xFFF, ANCHOR[1]: 0xFFF, ANCHOR[2]: 0xFFF,
                                            TABLE_ADDR: 0x3FF}[addr]

    def read(self, addr, expect, mask=0xFFFFFFFF, response=OKAY, **options):
        self.transfer(addr, False, expect, mask=mask, response=response, **options)

    def poll(self, addr, expect, mask, limit=400):
        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 11)
        for copy in range(self.copies):
            self.host_op(H_POLL, flags | (copy << 16), addr, expect, mask, 0, limit)

    def host_idle(self, cycles):
        if cycles > 0:
            self.host_op(H_IDLE, extra=cycles)

    def command(self, code, response, **options):
        self.transfer(COMMAND, True, code, response=response, zero_wait=False, command=True, **options)
        self.commands += self.copies

    def set_register(self, addr, value):
        if self.registers.get(addr) != value:
            self.write(addr, value)

    def stage(self, word):
        for i in range(8):
            self.write(STAGING + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF, trans=NONSEQ if i == 0 else SEQ)

    def in_use(self, table, addr):
        for frame in self.frames:
            if frame["state"] == "ended":
                raise RuntimeError(f"{self.name}: table write while a frame may still be draining")
            if table == ZONE_MAP:
                return True
            if table == KERNEL_STORE and addr >> 4 == frame["bank"]:
                return True
            if table == LUMINANCE_MAP and addr // 80 in frame["pair"]:
                return True
        return False

    def table_write(self, table, addr, word, response=None, **options):
        self.stage(word)
        self.set_register(TABLE_ADDR, (table << 8) | addr)
        if response is None:
            valid = table in (0, 1, 2) and not (table == KERNEL_STORE and addr > 63)
            response = OKAY if valid and not self.in_use(table, addr) else ERROR
        self.command(TABLE_WRITE, response, **options)
        if response == OKAY:
            assert self.model.write_table(table, addr, word)
            self.loaded[table].add(addr)

    def table_read(self, table, addr):
        self.set_register(TABLE_ADDR, (table << 8) | addr)
        word = self.model.read_table(table, addr)
        self.command(TABLE_READ, OKAY)
        for i in range(8):
            self.read(STAGING + 4 * i, (word >> (32 * i)) & 0xFFFFFFFF)

    def commit(self, width, height, bank, anchors, response=None, **options):
        self.set_register(FRAME_WIDTH, width)
        self.set_register(FRAME_HEIGHT, height)
        self.set_register(KERNEL_BANK, bank)
        for i in range(3):
            self.set_register(ANCHOR[i], anchors[i])
        taken = 128 <= width <= 1024 and 2 <= height <= 4095
        if response is None:
            response = OKAY if taken else ERROR
        self.command(COMMIT, response, **options)
        if response == OKAY:
            assert self.model.commit(width, height, bank, anchors)
        else:
            assert not self.model.commit(width, height, bank, anchors) or response == EITHER

    def clear_status(self):
        self.command(CLEAR_STATUS, OKAY)
        self.model.clear_status()

    def status_bits(self):
        status = self.model.status()
        return ((EARLY_SOF if status["early_sof"] else 0) | (LONG_FRAME if status["long_frame"] else 0)
                | (FRAMING if status["framing"] else 0) | self.angle_range())

    def angle_range(self):
        return ANGLE_RANGE if self.model.status()["angle_range"] else 0

    def check_status(self):
        """Poll until the sticky bits show, then read them once more."""
        bits = CORE_READY | self.status_bits()
        self.poll(STATUS, bits, 0x3D)
        self.read(STATUS, bits, mask=0x3D)

    def status_around_start(self, ordinal, before, after, mask=0x3D):
        """A STATUS read whose ANGLE_RANGE the bench judges by the hclk edges between the bit's
        setting edge in the frame that starts with pixel ordinal and the read: the value before up to
        the second, either on the third, the value after from the fourth on."""
        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 19)
        self.host_op(H_TRANSFER, flags, STATUS, after, mask, before, ordinal << 8)

    def status_after_cut(self, ordinal, bits, mask=0x3D):
        """A STATUS read whose ANGLE_RANGE the bench judges by the clk edges between the start of
        frame at pixel ordinal and the next pixel, an early start of frame."""
        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 21)
        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)

    def status_after_clear(self, ordinal, bits, mask=0x3D):
        """A STATUS read whose ANGLE_RANGE the bench judges by the order of the setting edge of the
        frame that starts with pixel ordinal and the last command, a status clear."""
        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 20)
        self.host_op(H_TRANSFER, flags, STATUS, bits, mask, 0, ordinal << 8)

    # Whole steps

    def resets(self, core_length=16, fabric_length=2):
        """Both resets at their least length from the start; an access in the first cycle after
        the fabric reset, and CORE_READY is only believed once the core reset has ended, since
        before that it shows whatever the block powered up with."""
        self.core_op(C_RESET, core_length)
        self.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | fabric_length)
        self.read(ID, ID_VALUE)
        self.core_releases = 1
        self.host_op(H_WAIT_CORE_RESET, extra=1)

    def wait_core_ready(self):
        self.poll(STATUS, CORE_READY, CORE_READY)

    def load_tables(self, zones=None, banks=(), slots=(), lm_rows=2, zone_rows=None):
        if zones is not None:
            for ty, word in enumerate(zones):
                if zone_rows is None or ty in zone_rows:
                    self.table_write(ZONE_MAP, ty, word)
        for bank, words in banks:
            for zone, word in enumerate(words):
                self.table_write(KERNEL_STORE, 16 * bank + zone, word)
        for slot, words in slots:
            for k in range(lm_rows):
                self.table_write(LUMINANCE_MAP, 80 * slot + 2 * k, words[2 * k])
                self.table_write(LUMINANCE_MAP, 80 * slot + 2 * k + 1, words[2 * k + 1])

    def send_frame(self, rows, first_waits=True, strict=False, hooks=None, flags=None, strict_sof=None,
                   gaps=None):
        """Pixels of one frame in raster order; hooks run before the pixel of that index, and gaps
        give idle cycles before it. A strict pixel must be accepted on its first presented edge, a
        strict start of frame that waits on exactly its fourth (on its first if it does not wait)."""
        if strict_sof is None:
            strict_sof = strict
        index = 0
        for y, row in enumerate(rows):
            for x, data in enumerate(row):
                if hooks and index in hooks:
                    hooks[index]()
                sof = x == 0 and y == 0
                sor = x == 0
                if flags and index in flags:
                    sof, sor = flags[index]
                self.pixel(data, sof, sor, sof_rule=sof and first_waits, strict=strict_sof if sof else strict,
                           gap=gaps.get(index, 0) if gaps else 0)
                index += 1

    def finish(self, directory):
        self.core_op(C_END, len(self.out))
        self.host_op(H_END)
        os.makedirs(directory, exist_ok=True)
        note = f"generated by tests/gen_cases.py from the reference model: {self.description}"
        with open(os.path.join(directory, "core.hex"), "w") as f:
            f.write(f"// {note}\n")
            f.writelines(f"{op:016x}\n" for op in self.core)
        with open(os.path.join(directory, "host.hex"), "w") as f:
            f.write(f"// {note}\n")
            f.writelines(f"{op:048x}\n" for op in self.host)
        with open(os.path.join(directory, "out.hex"), "w") as f:
            f.write(f"// {note}\n")
            f.writelines(f"{record:024x}\n" for record in self.out)
        return len(self.core), len(self.host), len(self.out)


# Common configuration

def zone_rows(pattern, rows=256):
    """Zone map words from a list of tile rows (each a list of up to 64 zones); the rest zone 0."""
    words = []
    for ty in range(rows):
        zones = pattern[ty] if ty < len(pattern) else [0] * 64
        words.append(zone_word(list(zones) + [0] * (64 - len(zones))))
    return words


def standard_setup(case, width, height, zones, banks, slots, bank=0, anchors=(0, 180, 90),
                   angle=60, select=0, zone_count=None):
    case.wait_core_ready()
    needed_rows = min(255, ((height - 1) >> 4) + 1) + 1 if zone_count is None else zone_count
    case.load_tables(zones=zones, zone_rows=set(range(needed_rows)),
                     banks=[(b, case_banks(case, b)) for b in banks],
                     slots=[(s, case_slots(case, s)) for s in slots],
                     lm_rows=min(40, ((height - 1) >> 6) + 2))
    case.commit(width, height, bank, list(anchors))
    case.core_waits_host()
    case.sync(angle, select)
    case.idle(2)


def case_banks(case, bank):
    if bank not in case.bank_words:
        case.bank_words[bank] = kernel_bank(case.rng, bank)
    return case.bank_words[bank]


def case_slots(case, slot):
    if slot not in case.slot_words:
        case.slot_words[slot] = luminance_slot(case.rng, slot)
    return case.slot_words[slot]


def seam_zones(width_tiles=10):
    return zone_rows([
        [1, 1, 2, 3, 4, 4, 5, 6, 7, 8] + [9] * 54,
        [1, 9, 10, 11, 12, 12, 5, 6, 13, 14] + [9] * 54,
        [15, 9, 0, 11, 12, 3, 5, 6, 2, 14] + [9] * 54,
        [15, 15, 0, 11, 7, 3, 5, 6, 2, 14] + [9] * 54,
    ])


# Runs

def run_workload():
    case = Case("workload", 101, "three 160 x 20 frames back to back, pix_out_ready high, throughput")
    case.resets()
    width, height = 160, 20
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1))
    case.sink(0)
    case.throughput(True)
    for number in range(3):
        case.send_frame(image(case.rng, width, height, number), strict=True)
    case.throughput(False, required=True)
    case.drained()
    case.check_status()
    return case


def run_seams():
    case = Case("seams", 202, "seams, a four-zone corner, map edges and kernel bank switching")
    case.resets()
    width, height = 144, 30
    standard_setup(case, width, height, seam_zones(), banks=(0, 1, 2), slots=(0, 1), zone_count=4)
    case.gaps(10)
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()

    # bank 1 between frames
    case.commit(width, height, 1, [0, 180, 90])
    case.core_waits_host()
    case.send_frame(image(case.rng, width, height, 2))
    case.drained()

    # bank 2 committed during a frame; the next frame follows at once
    case.gaps(0)

    marks = []

    def commit_during():
        case.host_waits_core()
        case.commit(width, height, 2, [0, 180, 90])
        marks.append(case.host_mark())

    case.send_frame(image(case.rng, width, height, 3),
                    hooks={200: commit_during, width * height - 3: lambda: case.core_wait(marks[0])})
    case.send_frame(image(case.rng, width, height, 4))
    case.send_frame(image(case.rng, width, height, 5))
    case.drained()
    case.check_status()
    return case


def run_anchors():
    case = Case("anchors", 303, "anchor reload with a chain sync, sync during a frame, select 3")
    case.resets()
    width, height = 128, 8
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1, 2),
                   anchors=(30, 200, 90), angle=100, select=0)
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()

    # anchor 0 from 30 to 120 degrees with new map data, then sync with angle 100 and select 2
    case.commit(width, height, 0, [120, 200, 90])
    new_slot = luminance_slot(case.rng, 0)
    for k in range(2):
        case.table_write(LUMINANCE_MAP, 2 * k, new_slot[2 * k])
        case.table_write(LUMINANCE_MAP, 2 * k + 1, new_slot[2 * k + 1])
    case.core_waits_host()
    case.sync(100, 2)
    case.idle(3)
    case.send_frame(image(case.rng, width, height, 2))

    # a sync during a frame counts from the next frame
    case.send_frame(image(case.rng, width, height, 3), hooks={300: lambda: case.sync(150, 1)})
    case.send_frame(image(case.rng, width, height, 4))
    case.drained()

    # select 3, then angles beyond the anchors
    case.sync(4000, 3)
    case.send_frame(image(case.rng, width, height, 5))
    case.sync(4095, 0)
    case.send_frame(image(case.rng, width, height, 6))
    case.drained()
    case.sync(0, 1)
    case.idle(1)
    case.sync(2000, 0)
    case.send_frame(image(case.rng, width, height, 7))
    case.drained()

    # anchors committed after the sync are not taken until the next sync
    case.commit(width, height, 0, [500, 600, 700])
    case.core_waits_host()
    case.send_frame(image(case.rng, width, height, 8))
    case.drained()
    case.sync(550, 0)
    case.send_frame(image(case.rng, width, height, 9))
    case.drained()
    case.check_status()

    # ANGLE_RANGE from the frames beyond the anchors
    angle_range_round(case, width, height, outside=(650, 0), inside=(650, 1))
    return case


def angle_range_round(case, width, height, outside, inside):
    """STATUS bit 5 cleared, set by a frame at the (angle, select) outside its anchors with reads on
    each hclk edge around its setting edge, cleared again, and left clear by a frame at inside."""
    case.clear_status()
    case.check_status()
    case.core_waits_host()
    case.sync(*outside)
    case.idle(2)
    case.host_waits_core()
    start = case.ordinal
    for _ in range(14):
        case.status_around_start(start, CORE_READY, CORE_READY | ANGLE_RANGE)
    case.send_frame(image(case.rng, width, height, 11), strict=True)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()
    case.core_waits_host()
    case.sync(*inside)
    case.idle(2)
    case.send_frame(image(case.rng, width, height, 12))
    case.drained()
    case.check_status()


def run_backpressure():
    case = Case("backpressure", 404, "random pix_out_ready and a 200-cycle stall during a drain")
    case.resets()
    width, height = 128, 6
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1))
    case.gaps(15)
    case.sink(1, 55)
    case.send_frame(image(case.rng, width, height, 1))
    case.send_frame(image(case.rng, width, height, 2))
    case.gaps(0)
    case.sink(0)
    case.send_frame(image(case.rng, width, height, 3))

    # pix_out_ready low for 200 cycles from the last pixel, next row 0 offered at once
    case.sink(2, 0, 200)
    case.send_frame(image(case.rng, width, height, 4))
    case.sink(2, 0, 200)
    case.send_frame(image(case.rng, width, height, 5))

    # the same stall with the start of frame offered once the drain has begun: the drain no
    # longer holds it, so it is taken on its fourth edge while the drain waits for credits
    case.sink(2, 0, 200)
    case.idle(6)
    case.send_frame(image(case.rng, width, height, 8), strict_sof=True)

    # the stall begins three pixels before the last one: with 14 credits taken at full rate, those
    # pixels take the last two free credits and the one returned as the stall begins, so drain
    # slot 0 waits for the stall to end and holds the next start of frame past its fourth edge
    case.send_frame(image(case.rng, width, height, 9), hooks={width * height - 3: lambda: case.sink(2, 0, 150)})
    case.send_frame(image(case.rng, width, height, 10))
    case.sink(1, 30)
    case.gaps(20)
    case.send_frame(image(case.rng, width, height, 6))
    case.sink(1, 80)
    case.send_frame(image(case.rng, width, height, 7))
    case.drained()
    case.sink(0)
    case.check_status()

    # row 0 behind a drain
    row_zero_behind_drain(case, width, height)
    return case


# Row 0 behind the previous frame's drain

def send_frame_strict_at(case, rows, strict, gaps=None, first_waits=True):
    """Pixels of one frame in raster order; only the pixels whose indices are in strict must be
    accepted on their first presented edge."""
    index = 0
    for y, row in enumerate(rows):
        for x, data in enumerate(row):
            sof = x == 0 and y == 0
            case.pixel(data, sof, x == 0, sof_rule=sof and first_waits, strict=index in strict,
                       gap=gaps.get(index, 0) if gaps else 0)
            index += 1


def row_zero_behind_drain(case, width, height):
    """A pause in row 0 while the drain of the frame before runs ahead does not hold the pixel
    after it, and the pixel after a start of frame taken during a drain that waits for credit
    goes in on its first edge."""
    case.sink(0)
    case.gaps(0)
    case.send_frame(image(case.rng, width, height, 11))
    send_frame_strict_at(case, image(case.rng, width, height, 12), strict={12, 13, 30},
                         gaps={12: 3, 30: 5})
    case.sink(2, 0, 200)
    case.idle(6)
    send_frame_strict_at(case, image(case.rng, width, height, 13), strict={0, 1})
    case.drained()
    case.sink(0)
    case.check_status()


def run_frame_errors():
    case = Case("frame_errors", 505, "early start of frame, long frame, misplaced start of row, clear")
    case.resets()
    width, height = 128, 6
    standard_setup(case, width, height, seam_zones(), banks=(0, 1, 2), slots=(0, 1))
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()
    case.check_status()

    # a frame on bank 1 cut short after three rows and ten pixels; bank 2 committed meanwhile
    case.commit(width, height, 1, [0, 180, 90])
    case.core_waits_host()
    cut = image(case.rng, width, height, 2)

    def commit_bank_2():
        case.host_waits_core()
        case.commit(width, height, 2, [0, 180, 90])
        case.core_waits_host()

    case.send_frame([cut[0], cut[1], cut[2], cut[3][:10]], hooks={100: commit_bank_2})

    # the cut frame's bank is free again well after the new start of frame
    replacement = kernel_bank(case.rng, 5)

    def write_old_bank():
        case.host_waits_core()
        for frame in case.frames:
            if frame["state"] == "cut":
                frame["state"] = "free"
        case.frames = [frame for frame in case.frames if frame["state"] != "free"]
        case.table_write(KERNEL_STORE, 16 + 3, replacement[3])
        case.table_write(KERNEL_STORE, 32 + 3, replacement[4])
        case.core_waits_host()

    # the new frame runs at one pixel a cycle, its gain rows built in time after the cut one's
    case.send_frame(image(case.rng, width, height, 3), first_waits=False, hooks={200: write_old_bank},
                    strict=True, strict_sof=False)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # a frame with one row too many
    case.commit(width, height, 1, [0, 180, 90])
    case.core_waits_host()
    long_rows = image(case.rng, width, height + 1, 4)
    case.send_frame(long_rows)
    case.drained()
    case.check_status()
    case.send_frame(image(case.rng, width, height, 5))
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # start-of-row flags out of place: one too early, one missing
    case.send_frame(image(case.rng, width, height, 6),
                    flags={2 * width + 50: (False, True), 3 * width: (False, False)})
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # early start of frame during the first row, then a clean frame
    case.send_frame(image(case.rng, width, height, 7)[:1])
    case.send_frame(image(case.rng, width, height, 8), first_waits=False)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # a frame cut three pixels after its start, before its angle weight is known, then one at full rate
    case.core_waits_host()
    case.sync(75, 0)
    case.idle(2)
    case.send_frame([image(case.rng, width, height, 9)[0][:3]])
    case.send_frame(image(case.rng, width, height, 10), first_waits=False, strict=True, strict_sof=False)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # a cut behind a drain
    cut_behind_drain(case, width, height)

    # a cut frame keeps its bank for 32 cycles, with each of the four frame ids cut
    for number in range(4):
        if number == 2:
            case.send_frame(image(case.rng, width, height, 19))
            case.drained()
        cut_frame_bank_held(case, width, height, 8)
    return case


# A frame cut while the frame before drains

def cut_behind_drain(case, width, height):
    """The frame after a full one is cut during its first row, while the full frame's last row
    still drains; the drain must finish with the full frame's zones and kernels."""
    case.send_frame(image(case.rng, width, height, 14))
    case.send_frame([image(case.rng, width, height, 15)[0][:20]])
    case.send_frame(image(case.rng, width, height, 16), first_waits=False)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()


def cut_frame_bank_held(case, width, height, delay):
    """A kernel-store write to a cut frame's bank, timed from the cut to land within the 32 cycles
    in which the cut frame still holds its bank, is refused."""
    word = kernel_bank(case.rng, 6)[5]
    case.commit(width, height, 1, [0, 180, 90])
    case.core_waits_host()

    def commit_bank_2():
        case.host_waits_core()
        case.commit(width, height, 2, [0, 180, 90])
        case.stage(word)
        case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | (16 + 5))
        case.core_waits_host()

    rows = image(case.rng, width, height, 17)
    case.send_frame([rows[0], rows[1][:30]], hooks={100: commit_bank_2})
    case.host_waits_core()
    case.host_idle(delay)
    case.command(TABLE_WRITE, ERROR)
    case.send_frame(image(case.rng, width, height, 18), first_waits=False)
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()


def run_ahb():
    case = Case("ahb", 606, "AHB sizes, types, wait states from another slave, errors, tables in use")
    case.resets()
    width, height = 128, 4
    case.wait_core_ready()

    # reset values, word reads back to back
    case.read(ID, ID_VALUE)
    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
    case.read(FRAME_WIDTH, 1024)
    case.read(FRAME_HEIGHT, 2400)
    case.read(KERNEL_BANK, 0)
    for a in ANCHOR:
        case.read(a, 0)
    case.read(TABLE_ADDR, 0)
    case.read(COMMAND, 0)

    # byte and halfword reads carry the whole word
    for offset in range(4):
        case.transfer(ID + offset, False, ID_VALUE, size=0)
    for offset in (0, 2):
        case.transfer(ID + offset, False, ID_VALUE, size=1)
    case.transfer(FRAME_HEIGHT + 1, False, 2400, size=0)

    # byte and halfword writes are refused
    case.transfer(FRAME_WIDTH, True, 0x80, size=0, response=ERROR)
    case.transfer(FRAME_WIDTH + 2, True, 0x12345678, size=1, response=ERROR)
    case.transfer(FRAME_HEIGHT + 3, True, 0xFFFFFFFF, size=0, response=ERROR)
    case.read(FRAME_WIDTH, 1024)
    case.read(FRAME_HEIGHT, 2400)

    # sizes above a word
    for size in range(3, 8):
        case.transfer(FRAME_WIDTH, True, 200, size=size, response=ERROR)
        case.transfer(ID, False, 0, size=size, response=ERROR, compare=False)
    case.read(FRAME_WIDTH, 1024)

    # misaligned words, unmapped offsets, read-only registers
    for offset in (1, 2, 3):
        case.transfer(FRAME_WIDTH + offset, True, 300, response=ERROR)
        case.transfer(ID + offset, False, 0, response=ERROR, compare=False)
    for addr in (0x28, 0x2C, 0x30, 0x3C, 0x60, 0x64, 0x100, 0x8000, 0xFFFC):
        case.transfer(addr, True, 0x55, response=ERROR)
        case.transfer(addr, False, 0, response=ERROR, compare=False)
    case.transfer(ID, True, 0x11111111, response=ERROR)
    case.transfer(STATUS, True, 0xFFFFFFFF, response=ERROR)
    case.read(ID, ID_VALUE)
    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
    case.read(FRAME_WIDTH, 1024)

    # field widths
    fields = {FRAME_WIDTH: 0x7FF, FRAME_HEIGHT: 0xFFF, KERNEL_BANK: 3, ANCHOR[0]: 0xFFF, ANCHOR[1]: 0xFFF,
              ANCHOR[2]: 0xFFF, TABLE_ADDR: 0x3FF}
    for addr, field in fields.items():
        case.write(addr, 0xFFFFFFFF)
        case.read(addr, field)
        case.write(addr, 0xA5A5A5A5)
        case.read(addr, 0xA5A5A5A5 & field)
    case.read(COMMAND, 0)

    # IDLE and BUSY do nothing, to this slave or another
    case.write(FRAME_WIDTH, 130)
    case.transfer(FRAME_WIDTH, True, 777, trans=IDLE, compare=False)
    case.transfer(FRAME_WIDTH, True, 778, trans=BUSY, compare=False)
    case.transfer(FRAME_WIDTH, False, 0, trans=IDLE, compare=False)
    case.transfer(FRAME_WIDTH, False, 0, trans=BUSY, compare=False)
    case.read(FRAME_WIDTH, 130)

    # NONSEQ then SEQ, writes and reads back to back, read after write
    for i in range(8):
        case.write(STAGING + 4 * i, 0x01010101 * (i + 1) ^ 0xF0E1D2C3, trans=NONSEQ if i == 0 else SEQ)
    for i in range(8):
        case.read(STAGING + 4 * i, 0x01010101 * (i + 1) ^ 0xF0E1D2C3, trans=NONSEQ if i == 0 else SEQ)
    for i in range(8):
        case.write(STAGING + 4 * i, 0x13579BDF + i)
        case.read(STAGING + 4 * i, 0x13579BDF + i)

    # another slave holds ahb_hready low while our transfers wait in their address phase
    for waits in (1, 3, 7):
        case.transfer(0x9000, True, 0, select=False, other_waits=waits, compare=False)
        case.write(FRAME_HEIGHT, 100 + waits)
        case.transfer(0x9004, False, 0, select=False, other_waits=waits, compare=False)
        case.read(FRAME_HEIGHT, 100 + waits)
        case.transfer(0x9008, False, 0, select=False, other_waits=waits, compare=False)
        case.transfer(FRAME_WIDTH, True, 5, size=0, response=ERROR)
        case.transfer(0x900C, True, 0, select=False, other_waits=waits, compare=False)
        case.transfer(FRAME_HEIGHT, True, 999, trans=BUSY, compare=False)
        case.read(FRAME_HEIGHT, 100 + waits)
    case.host_idle(3)
    case.transfer(FRAME_WIDTH, True, 131, select=False, other_waits=2, compare=False)
    case.read(FRAME_WIDTH, 130)

    # commands answer only after the core has finished; a pipelined read of the staging waits for it
    zones = seam_zones()
    case.load_tables(zones=zones, zone_rows={0, 1},
                     banks=[(0, case_banks(case, 0)), (1, case_banks(case, 1))],
                     slots=[(0, case_slots(case, 0)), (1, case_slots(case, 1)), (2, case_slots(case, 2))])
    for table, addr in ((ZONE_MAP, 0), (ZONE_MAP, 1), (KERNEL_STORE, 5), (KERNEL_STORE, 16 + 15),
                        (LUMINANCE_MAP, 1), (LUMINANCE_MAP, 80 + 2), (LUMINANCE_MAP, 160 + 3)):
        case.table_read(table, addr)

    # refused commands
    case.stage(0x1234)
    case.set_register(TABLE_ADDR, 3 << 8)
    case.command(TABLE_WRITE, ERROR)
    case.command(TABLE_READ, ERROR)
    case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | 64)
    case.command(TABLE_WRITE, ERROR)
    case.command(TABLE_READ, ERROR)
    case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | 255)
    case.command(TABLE_READ, ERROR)
    case.table_read(KERNEL_STORE, 5)
    case.table_write(LUMINANCE_MAP, 250, 0xABCDEF)
    case.table_read(LUMINANCE_MAP, 250)
    case.table_write(ZONE_MAP, 255, WORD)
    case.table_read(ZONE_MAP, 255)

    # commits out of range change nothing
    for w, h in ((127, 4), (1025, 4), (2047, 4), (128, 1), (128, 4096), (0, 0)):
        case.commit(w, h, 1, [0, 180, 90])
    case.commit(width, height, 0, [0, 180, 90])
    case.core_waits_host()
    case.sync(60, 0)
    case.idle(2)
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()
    case.commit(1024, 2, 0, [0, 180, 90])
    case.commit(128, 4095, 0, [0, 180, 90])
    case.commit(1023, 2400, 0, [0, 180, 90], response=OKAY)
    case.commit(127, height, 1, [0, 180, 90])
    case.commit(width, 1, 1, [0, 180, 90])
    case.commit(width, height, 0, [0, 180, 90])
    case.core_waits_host()

    # during a frame: writes to the bank and slots in use are refused, reads go on, a free bank is written
    during = image(case.rng, width, height, 2)
    bank1 = kernel_bank(case.rng, 7)

    def during_frame():
        case.host_waits_core()
        case.poll(STATUS, CORE_READY | FRAME_ACTIVE, CORE_READY | FRAME_ACTIVE)
        case.table_write(KERNEL_STORE, 4, kernel_bank(case.rng, 9)[4])
        case.table_write(LUMINANCE_MAP, 0, 0)
        case.table_write(LUMINANCE_MAP, 80 + 1, WORD)
        case.table_write(ZONE_MAP, 0, 0)
        case.table_write(ZONE_MAP, 200, 0)
        case.table_read(KERNEL_STORE, 4)
        case.table_read(ZONE_MAP, 1)
        for zone in range(16):
            case.table_write(KERNEL_STORE, 16 + zone, bank1[zone])
        case.table_write(LUMINANCE_MAP, 160, case_slots(case, 2)[0] ^ 0xFF)
        case.commit(width, height, 1, [0, 180, 90])
        case.core_waits_host()

    case.send_frame(during, hooks={20: during_frame})
    case.send_frame(image(case.rng, width, height, 3))
    case.drained()
    case.poll(STATUS, CORE_READY | case.angle_range(), 0x3F)
    case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3F)
    case.table_read(KERNEL_STORE, 16 + 7)
    case.check_status()

    # two frames of each frame id, slot pairs (0, 1) then (1, 2) and banks 1 then 0 or the other
    # way round: the parts each one uses are refused, the free slot and bank are written and used
    # by the frames that follow
    def bank_of(number):
        return (number + 1 + number // 4) % 2

    def in_use_by(number):
        def check():
            case.host_waits_core()
            case.poll(STATUS, CORE_READY | FRAME_ACTIVE, CORE_READY | FRAME_ACTIVE)
            pair = sorted(set(case.frame["pair"]))
            bank = case.frame["bank"]
            free_slot = ({0, 1, 2} - set(pair)).pop()
            for slot in pair:
                case.table_write(LUMINANCE_MAP, 80 * slot + number % 2, case.rng.getrandbits(256))
            case.table_write(KERNEL_STORE, 16 * bank + number, case.rng.getrandbits(256))
            case.table_write(ZONE_MAP, number % 2, case.rng.getrandbits(256))
            case.table_write(LUMINANCE_MAP, 80 * free_slot + number % 2,
                             luminance_slot(case.rng, free_slot, rows=1)[number % 2])
            case.table_write(KERNEL_STORE, 16 * (1 - bank) + number, kernel_bank(case.rng, 4)[number])
            case.commit(width, height, bank_of(number + 1), [0, 180, 90])
            case.core_waits_host()
        return check

    for number in range(8):
        case.core_waits_host()
        case.sync(60 + 10 * number, number // 4)
        case.idle(2)
        case.send_frame(image(case.rng, width, height, number), hooks={130: in_use_by(number)})
        if number < 7:
            case.drained()

    # the last output pixel held at the port: the frame stays active until it is transferred
    bank = case.frames[-1]["bank"]
    case.wait_out(behind=1)
    case.sink(2, 0, 3000)
    case.host_waits_core()
    case.poll(STATUS, CORE_READY | FRAME_ACTIVE, CORE_READY | FRAME_ACTIVE)
    replacement = case.rng.getrandbits(256)
    case.table_write(ZONE_MAP, 1, replacement, response=ERROR)
    case.table_write(KERNEL_STORE, 16 * bank + 2, case.rng.getrandbits(256), response=ERROR)
    case.table_write(LUMINANCE_MAP, 80 * 2 + 1, case.rng.getrandbits(256), response=ERROR)
    case.read(STATUS, CORE_READY | FRAME_ACTIVE | case.angle_range(), mask=0x3F)
    case.core_waits_host()
    case.sink(0)
    case.drained()
    case.poll(STATUS, CORE_READY, CORE_READY | FRAME_ACTIVE)
    case.table_read(ZONE_MAP, 1)
    case.table_write(ZONE_MAP, 1, replacement)
    case.table_read(ZONE_MAP, 1)
    case.check_status()

    # table writes at the end of a frame
    zone_write_at_frame_end(case, width, height)
    return case


# Table writes at the end of a frame

def zone_write_at_frame_end(case, width, height):
    """Zone-map writes whose take edge sweeps across the transfer of a frame's last output, one
    clk at a time. A write answered ERROR must leave the word as it was, one answered OKAY must
    have replaced it."""
    addr = 210
    old = case.rng.getrandbits(256)
    case.table_write(ZONE_MAP, addr, old)
    for lead in range(16):
        new = case.rng.getrandbits(256)
        case.stage(new)
        case.set_register(TABLE_ADDR, (ZONE_MAP << 8) | addr)
        case.core_waits_host()
        case.send_frame(image(case.rng, width, height, lead))
        case.wait_out(behind=1)
        case.sink(2, 0, 3000)
        case.host_waits_core()
        mark = case.host_mark()
        case.command(TABLE_WRITE, EITHER, remember=True)
        case.core_wait(mark)
        case.idle(lead)
        case.sink(0)
        case.drained()
        case.command(TABLE_READ, OKAY)
        flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 22)
        for i in range(8):
            case.host_op(H_TRANSFER, flags, STAGING + 4 * i, (new >> (32 * i)) & 0xFFFFFFFF, 0xFFFFFFFF,
                         (old >> (32 * i)) & 0xFFFFFFFF)
        case.table_write(ZONE_MAP, addr, new)
        old = new
    case.check_status()


def default_frame_then_commit(case, width, height, rows, angle=60):
    """After a core reset: a frame with the reset configuration (W = 1024) goes out at once, the
    host commits the real one meanwhile, and a start of frame cuts the default frame short."""
    marks = []

    def commit_later():
        case.host_waits_core()
        case.commit(width, height, 0, [0, 180, 90])
        marks.append(case.host_mark())

    case.send_frame(image(case.rng, 1024, rows, 9),
                    hooks={60: commit_later, 1024 * rows - 2: lambda: case.core_wait(marks[0])})
    case.sync(angle, 0)
    case.idle(4)
    case.send_frame(image(case.rng, width, height, 3), first_waits=False)
    case.drained()


def run_core_reset():
    case = Case("core_reset", 707, "core reset alone in mid-traffic at 16 cycles, and a long one")
    case.resets()
    width, height = 128, 6
    standard_setup(case, width, height, seam_zones(), banks=(0, 2), slots=(0, 1))

    def reset_then_recover(position, idle_before):
        case.core_waits_host()
        rows = image(case.rng, width, height, position % 7)
        before = [p for row in rows for p in row][:position]
        for index, data in enumerate(before):
            case.pixel(data, index == 0, index % width == 0, sof_rule=index == 0)
        case.idle(idle_before)
        case.host_waits_core()
        release = case.core_releases + 1
        case.core_reset(16)
        # the host's first access goes out as the reset ends
        case.host_op(H_WAIT_CORE_RESET, extra=release)
        case.command(CLEAR_STATUS, EITHER)
        case.wait_core_ready()
        case.read(STATUS, CORE_READY | case.angle_range(), mask=0x3D)
        default_frame_then_commit(case, width, height, 2)
        case.check_status()
        case.clear_status()
        case.check_status()

    # windows in flight in row 2
    reset_then_recover(2 * width + 40, 0)
    # during the drain of the last row
    case.send_frame(image(case.rng, width, height, 4))
    reset_then_recover(width * height, 30)

    # a long reset: commands during it are refused and not performed
    case.drained()
    case.table_write(KERNEL_STORE, 40, kernel_bank(case.rng, 3)[8])
    case.stage(0xDEAD)
    case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | 40)
    case.core_waits_host()
    case.core_reset(120)
    case.poll(STATUS, 0, CORE_READY)
    case.command(TABLE_WRITE, ERROR)
    case.command(COMMIT, ERROR)
    case.command(TABLE_READ, ERROR)
    case.read(STATUS, 0, mask=CORE_READY)
    case.wait_core_ready()
    case.table_read(KERNEL_STORE, 40)
    case.commit(width, height, 0, [0, 180, 90])
    case.core_waits_host()
    case.sync(60, 0)
    case.idle(2)
    case.send_frame(image(case.rng, width, height, 5))
    case.drained()
    case.check_status()
    return case


def run_fabric_reset():
    case = Case("fabric_reset", 808, "fabric reset at 2 edges in each cycle of a command, pixels flowing")
    case.resets()
    width, height = 128, 4
    standard_setup(case, width, height, seam_zones(), banks=(0, 3), slots=(0, 1))
    offsets = list(range(0, 18))

    # the host loop runs while frames stream; the last frame waits for the loop to end
    frames = 3 + len(offsets) // 4

    def host_loop():
        case.host_waits_core()
        for offset in offsets:
            addr = 48 + offset % 16
            old = case.model.read_table(KERNEL_STORE, addr)
            new = case.rng.getrandbits(256)
            case.stage(new)
            case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | addr)
            case.host_idle(1)
            case.command(TABLE_WRITE, OKAY, remember=True)
            case.host_op(H_FABRIC_RESET, extra=(offset << 8) | 2)
            case.after_fabric_reset()
            if offset % 2 == 0:
                case.read(FRAME_WIDTH, 1024)
                case.read(FRAME_HEIGHT, 2400)
                case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | addr)
                case.command(TABLE_READ, OKAY)
            else:
                case.command(TABLE_READ, OKAY)
                case.read(TABLE_ADDR, 0)
                case.set_register(TABLE_ADDR, (KERNEL_STORE << 8) | addr)
                case.command(TABLE_READ, OKAY)
            for i in range(8):
                case.read(STAGING + 4 * i, (new >> (32 * i)) & 0xFFFFFFFF,
                          alternative=(old >> (32 * i)) & 0xFFFFFFFF, alternative_unless_okay=True)
            # the word is known again
            case.table_write(KERNEL_STORE, addr, new)
        case.read(KERNEL_BANK, 0)
        case.commit(width, height, 0, [0, 180, 90])
        case.core_waits_host()

    for number in range(frames):
        hooks = {50: host_loop} if number == 0 else None
        if number == frames - 1:
            hooks = {width * height - 5: case.core_waits_host}
        case.send_frame(image(case.rng, width, height, number), hooks=hooks)
    case.drained()
    case.send_frame(image(case.rng, width, height, 9))
    case.drained()
    case.check_status()
    return case


def run_reset_in_command():
    case = Case("reset_in_command", 909, "core reset in each cycle of a command between the clocks")
    case.resets()
    width, height = 128, 3
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1))
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()

    for offset in range(0, 36):
        addr = 100 + offset
        old = case.rng.getrandbits(256)
        new = case.rng.getrandbits(256)
        case.table_write(ZONE_MAP, addr, old)
        case.stage(new)
        case.set_register(TABLE_ADDR, (ZONE_MAP << 8) | addr)
        case.host_idle(1)
        case.host_waits_core()
        release = case.core_releases + 1
        case.core_reset_at_command(offset, 16)
        if offset % 6 == 5:
            case.command(COMMIT, EITHER, remember=True)
        elif offset % 6 == 2:
            case.command(CLEAR_STATUS, EITHER, remember=True)
        else:
            case.command(TABLE_WRITE, EITHER, remember=True)
        case.host_op(H_WAIT_CORE_RESET, extra=release)
        case.wait_core_ready()
        case.set_register(TABLE_ADDR, (ZONE_MAP << 8) | addr)
        case.command(TABLE_READ, OKAY)
        written = offset % 6 not in (2, 5)
        for i in range(8):
            if written:
                case.read(STAGING + 4 * i, (new >> (32 * i)) & 0xFFFFFFFF,
                          alternative=(old >> (32 * i)) & 0xFFFFFFFF, alternative_unless_okay=True)
            else:
                case.read(STAGING + 4 * i, (old >> (32 * i)) & 0xFFFFFFFF)
        case.model.write_table(ZONE_MAP, addr, new if written else old)
        case.table_write(ZONE_MAP, addr, new if written else old)
        if offset % 9 == 8:
            case.commit(width, height, 0, [0, 180, 90])
            case.core_waits_host()
            case.sync(60, 0)
            case.idle(2)
            case.send_frame(image(case.rng, width, height, offset))
            case.drained()

    case.commit(width, height, 0, [0, 180, 90])
    case.core_waits_host()
    case.sync(70, 0)
    case.idle(2)
    case.send_frame(image(case.rng, width, height, 2))
    case.drained()
    case.check_status()
    return case


def run_both_resets():
    case = Case("both_resets", 1010, "both resets together at their least lengths from a random start")
    # both at once from time 0; the first accesses go out as each ends
    case.core_op(C_BOTH_RESETS, 16)
    case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
    case.core_releases = 1
    case.command(CLEAR_STATUS, EITHER)
    case.model.clear_status()
    case.host_op(H_WAIT_CORE_RESET, extra=1)
    case.command(TABLE_READ, EITHER)
    # a pixel at once after the core reset: no frame is open, so it is discarded
    case.pixel(pack(1, 2, 3), False, True)
    case.wait_core_ready()
    case.host_waits_core()
    case.check_status()
    case.clear_status()
    case.check_status()

    width, height = 128, 4
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1))
    case.send_frame(image(case.rng, width, height, 1))

    for round_number, host_delay in enumerate((0, 3, 7)):
        case.core_waits_host()
        rows = image(case.rng, width, height, round_number + 2)
        flat = [p for row in rows for p in row]
        for index, data in enumerate(flat[:150 + 40 * round_number]):
            case.pixel(data, index == 0, index % width == 0, sof_rule=index == 0)
        case.host_waits_core()
        release = case.core_releases + 1
        case.both_resets(host_delay)
        case.read(FRAME_WIDTH, 1024)
        case.host_op(H_WAIT_CORE_RESET, extra=release)
        case.command(CLEAR_STATUS, EITHER)
        case.wait_core_ready()
        default_frame_then_commit(case, width, height, 2)
        case.check_status()
        case.clear_status()
        case.check_status()
    case.send_frame(image(case.rng, width, height, 6))
    case.drained()
    case.check_status()
    return case


def run_long_row():
    case = Case("long_row", 1111, "1024-pixel rows, map edge at tile 63, width changes between frames")
    case.resets()
    zones = zone_rows([[tx % 5 + (3 if tx >= 60 else 0) for tx in range(64)],
                       [(tx * 7) % 16 for tx in range(64)],
                       [tx // 4 for tx in range(64)]])
    standard_setup(case, 1024, 3, zones, banks=(0, 1), slots=(1, 2), anchors=(0, 300, 100), angle=200,
                   select=1, zone_count=3)

    def commit_small():
        case.host_waits_core()
        case.commit(128, 2, 1, [0, 300, 100])
        case.core_waits_host()

    def commit_wide():
        case.host_waits_core()
        case.commit(1024, 2, 0, [0, 300, 100])
        case.core_waits_host()

    case.send_frame(image(case.rng, 1024, 3, 1), hooks={500: commit_small})
    case.send_frame(image(case.rng, 128, 2, 2), hooks={10: commit_wide})
    case.send_frame(image(case.rng, 1024, 2, 3))
    case.drained()

    # a row of 4m+1 pixels ends in a word of one; the source pauses now and then, and every
    # pixel after a pause is still taken on its first edge
    def commit_narrow():
        case.host_waits_core()
        case.commit(130, 2, 0, [0, 300, 100])
        case.core_waits_host()

    case.commit(133, 4, 1, [0, 300, 100])
    case.core_waits_host()
    odd = 133 * 4
    pauses = {index: 1 + index % 3 for index in range(1, odd, 37)}
    pauses.update({132: 2, 133: 1, 135: 3, 265: 1, odd - 1: 2})
    case.send_frame(image(case.rng, 133, 4, 4), strict=True, gaps=pauses, hooks={odd - 60: commit_narrow})
    case.send_frame(image(case.rng, 130, 2, 5))
    case.drained()
    case.check_status()
    return case


def base_row_unclamped(lm_words, s0, s1, a, row):
    """The gain row of a block that holds k1 at 39 but not the base row k, so rows 2,560 and up
    read grid row 40, the word pair after row 39 (the next slot's row 0)."""
    k, f = row >> 6, row & 63
    if k < 40:
        return clamped_gain_row(lm_words, s0, s1, a, row)
    gains = []
    for j in range(17):
        column = []
        for color in range(3):
            t0 = grid_gain(lm_words, s0, j, k, color) * (64 - f) + grid_gain(lm_words, s0, j, 39, color) * f
            t1 = grid_gain(lm_words, s1, j, k, color) * (64 - f) + grid_gain(lm_words, s1, j, 39, color) * f
            column.append((t0 * (256 - a) + t1 * a + 8192) >> 14)
        gains.append(tuple(column))
    return gains


def run_gain_clamp():
    case = Case("gain_clamp", 1515,
                "one 128 x 2562 frame, whose output rows 2560 and 2561 take grid row 39 alone")
    case.resets()
    width, height = 128, 2562
    clamped_row = 64 * 40
    bank, anchors, angle, select = 0, (0, 180, 90), 60, 0
    zones = zone_rows([[(tx // 2 + ty // 3) % 16 for tx in range(64)] for ty in range(162)])
    standard_setup(case, width, height, zones, banks=(bank,), slots=(0, 1, 2), bank=bank, anchors=anchors,
                   angle=angle, select=select)
    case.row_tally(width, clamped_row)
    rows = image(case.rng, width, height, 6)
    first = len(case.out)
    case.send_frame(rows)
    case.drained()
    case.check_status()

    # The frame is filtered again with the base row left unclamped. Only the rows from 2,560 on
    # may change, and most of their outputs must, or the case would not see a missing clamp.
    expected = [record & 0x3FFFFFFF for record in case.out[first:]]
    czc.gain_row = base_row_unclamped
    try:
        unclamped = [value for row in filter_frame(rows, width, height, bank, angle, select, anchors, case.model)
                     for value in row]
    finally:
        czc.gain_row = clamped_gain_row
    boundary = clamped_row * (width - 2)
    if unclamped[:boundary] != expected[:boundary]:
        raise RuntimeError("gain_clamp: the unclamped model differs above the clamped rows")
    for row in range(clamped_row, height):
        changed = sum(unclamped[i] != expected[i] for i in range(row * (width - 2), (row + 1) * (width - 2)))
        print(f"gain_clamp: row {row}: {changed} of {width - 2} outputs differ without the clamp")
        if changed < (width - 2) // 2:
            raise RuntimeError(f"gain_clamp: row {row} hardly depends on the clamp")
    return case


def run_angle_range():
    case = Case("angle_range", 1616, "ANGLE_RANGE at and beyond the anchors, clears, resets, syncs and cut frames")
    case.resets()
    width, height = 128, 2
    anchors = [1000, 2000, 3000]
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1, 2), anchors=anchors, angle=1500)
    case.read(ID, ID_VALUE)
    number = 0

    # each frame starts once the host has checked and cleared what the one before set
    def frame(angle, select, **options):
        nonlocal number
        number += 1
        case.core_waits_host()
        case.sync(angle, select)
        case.idle(2)
        case.send_frame(image(case.rng, width, height, number), **options)
        case.drained()

    # between and on the anchors, select 3: never set
    for angle, select in ((1500, 0), (1000, 0), (2000, 0), (2500, 2), (3000, 2), (1000, 2), (0, 3), (4095, 3)):
        frame(angle, select)
        case.check_status()

    # below and above, den positive (select 0, 1) and negative (select 2)
    for angle, select in ((999, 0), (2001, 0), (999, 2), (3001, 2), (0, 1), (4095, 1)):
        frame(angle, select)
        case.check_status()
        case.clear_status()
        case.check_status()

    # equal anchors, then the anchors back with the next sync
    case.commit(width, height, 0, [1500, 1500, 3000])
    case.core_waits_host()
    frame(4095, 0)
    frame(0, 0)
    case.check_status()
    case.commit(width, height, 0, anchors)
    case.core_waits_host()

    # reads on each hclk edge around the setting edge
    case.sync(2500, 0)
    case.idle(2)
    case.host_waits_core()
    start = case.ordinal
    for _ in range(14):
        case.status_around_start(start, CORE_READY, CORE_READY | ANGLE_RANGE)
    number += 1
    case.send_frame(image(case.rng, width, height, number), strict=True)
    case.drained()
    case.check_status()

    # core reset in mid-frame with the flag set
    frame(3500, 0)
    case.check_status()
    rows = image(case.rng, width, height, 40)
    flat = [p for row in rows for p in row]
    case.core_waits_host()
    for index, data in enumerate(flat[:190]):
        case.pixel(data, index == 0, index % width == 0, sof_rule=index == 0)
    case.host_waits_core()
    release = case.core_releases + 1
    case.core_reset(16)
    case.host_op(H_WAIT_CORE_RESET, extra=release)
    case.wait_core_ready()
    case.read(STATUS, CORE_READY, mask=0x3D)
    case.commit(width, height, 0, anchors)
    case.core_waits_host()

    # core reset in the cycle after an outside frame's start of frame is taken: the frame's classify
    # edge falls in the reset
    case.sync(3500, 0)
    case.idle(2)
    case.pixel(flat[0], True, True, sof_rule=True)
    case.host_waits_core()
    release = case.core_releases + 1
    case.core_reset(16)
    case.host_op(H_WAIT_CORE_RESET, extra=release)
    case.wait_core_ready()
    case.read(STATUS, CORE_READY, mask=0x3D)
    case.host_idle(20)
    case.check_status()
    case.commit(width, height, 0, anchors)
    case.core_waits_host()

    # fabric reset alone: the flag stays and shows from the first read
    frame(500, 0)
    case.check_status()
    case.host_idle(2)
    case.host_op(H_FABRIC_RESET, extra=(RESET_NOW << 8) | 2)
    case.after_fabric_reset()
    case.read(STATUS, CORE_READY | ANGLE_RANGE, mask=0x3D)
    case.read(ID, ID_VALUE)
    case.clear_status()
    case.check_status()

    # a sync during a frame counts from the next frame
    case.core_waits_host()
    case.sync(1500, 0)
    case.idle(2)
    number += 1
    case.send_frame(image(case.rng, width, height, number), hooks={100: lambda: case.sync(3500, 0)})
    case.drained()
    case.check_status()
    number += 1
    case.send_frame(image(case.rng, width, height, number))
    case.drained()
    case.check_status()
    case.clear_status()
    case.check_status()

    # an outside frame cut short by an inside one, then the other way round
    for first, second in ((2500, 1500), (1500, 2500)):
        case.core_waits_host()
        case.sync(first, 0)
        case.idle(2)
        cut = image(case.rng, width, height, number)
        case.send_frame([cut[0][:60]], hooks={30: lambda angle=second: case.sync(angle, 0)})
        number += 1
        case.send_frame(image(case.rng, width, height, number), first_waits=False)
        case.drained()
        case.check_status()
        case.clear_status()
        case.check_status()

    # an outside frame of one pixel cut on the first or second edge after its start has no weight
    # and sets nothing; cut on the third, it is judged and sets the bit
    for pause in (0, 1, 2):
        case.core_waits_host()
        case.sync(2500, 0)
        case.idle(2)
        start = case.ordinal
        case.pixel(pack(1, 2, 3), True, True, sof_rule=True)
        case.sync(1500, 0)
        case.idle(pause)
        number += 1
        case.send_frame(image(case.rng, width, height, number), first_waits=False)
        case.drained()
        case.status_after_cut(start, CORE_READY | EARLY_SOF)
        case.clear_status()
        case.check_status()

    # a clear whose take edge sweeps across the setting edge, about one clk at a time: the bit stays
    # set when the clear comes on that edge or before it, and is cleared when it comes after it
    case.core_waits_host()
    case.sync(2500, 0)
    case.idle(2)
    for lead in range(16):
        mark = case.host_mark()
        case.host_idle(4)
        case.clear_status()
        case.core_wait(mark)
        case.idle(lead)
        start = case.ordinal
        number += 1
        case.send_frame(image(case.rng, width, height, number), strict=True)
        case.drained()
        case.status_after_clear(start, CORE_READY)
    case.clear_status()
    case.check_status()

    # a core reset falling at each edge from E0 - 1 to E0 + 10 of an outside frame
    reset_sweep(case, width, height, anchors, range(-1, 11))

    case.read(ID, ID_VALUE)
    return case


# Core reset against an outside frame's first edges

def reset_from_start(case, offset, length=16):
    """A core reset whose rst_n falls in the cycle before edge E0 + offset of the strict start of
    frame that must follow at once (offset -1 or later). C_RESET_ARMED then holds the core program
    until the reset has ended."""
    case.core_op(C_RESET_FROM_SOF, ((offset & 0xFF) << 48) | (len(case.out) << 24) | length)


def status_through_reset(case, reads):
    """STATUS reads back to back whose CORE_READY and ANGLE_RANGE the bench judges against the
    timed reset and its frame's setting edge; the other sticky bits must read 0."""
    flags = 2 | (NONSEQ << 3) | (1 << 6) | (1 << 10) | (1 << 11) | (1 << 23)
    for _ in range(reads):
        case.host_op(H_TRANSFER, flags, STATUS, 0, EARLY_SOF | LONG_FRAME | FRAMING, 0, 0)


def reset_sweep(case, width, height, anchors, offsets, outside=3500):
    """For each offset, an outside frame whose start of frame is the last pixel before a core
    reset that falls at that offset from E0; then the first frame after the reset, whose captured
    values are the reset's, and an outside frame that sets the bit as usual."""
    for offset in offsets:
        case.core_waits_host()
        case.sync(outside, 0)
        case.idle(2)
        case.host_waits_core()
        release = case.core_releases + 1
        reset_from_start(case, offset)
        case.pixel(pack(offset & 1023, 5, 9), True, True, sof_rule=True, strict=True)
        case.core_op(C_RESET_ARMED, 0)
        case.after_core_reset()
        status_through_reset(case, 26)
        case.host_op(H_WAIT_CORE_RESET, extra=release)
        case.wait_core_ready()
        case.read(STATUS, CORE_READY, mask=0x3F)
        case.commit(width, height, 0, anchors)
        case.core_waits_host()
        case.send_frame(image(case.rng, width, height, offset + 2))
        case.drained()
        case.check_status()
        case.core_waits_host()
        case.sync(outside, 0)
        case.idle(2)
        case.send_frame(image(case.rng, width, height, offset + 3))
        case.drained()
        case.check_status()
        case.clear_status()
        case.check_status()


def run_random():
    case = Case("random", 1212, "random sizes, gaps, back-pressure, commits and syncs")
    case.resets()
    rng = case.rng
    width, height = rng.randint(128, 160), rng.randint(2, 24)
    zones = zone_rows([[rng.randrange(16) for _ in range(64)] for _ in range(4)])
    standard_setup(case, width, height, zones, banks=(0, 1, 2, 3), slots=(0, 1, 2), zone_count=4,
                   anchors=(rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)),
                   angle=rng.randrange(4096), select=rng.randrange(4))
    for number in range(8):
        case.gaps(rng.choice((0, 5, 30)))
        case.sink(1, rng.choice((40, 70, 100)))
        case.send_frame(image(rng, width, height, number))
        if rng.random() < 0.6:
            case.drained()
            width, height = rng.randint(128, 160), rng.randint(2, 24)
            case.commit(width, height, rng.randrange(4),
                        [rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)])
            case.core_waits_host()
        if rng.random() < 0.7:
            case.sync(rng.randrange(4096), rng.randrange(4))
    case.sink(0)
    case.drained()
    case.check_status()

    # ANGLE_RANGE against anchors of our own
    case.commit(width, height, 0, [1200, 3400, 2000])
    case.core_waits_host()
    angle_range_round(case, width, height, outside=(1100, 0), inside=(2500, 1))
    return case


def run_chain():
    """Three chained copies: a sync 0 to 4 cycles before the start of frame is first presented."""
    case = Case("chain", 1313, "three chained copies, sync 0 to 4 cycles before the start of frame")
    case.copies = 3
    case.resets()
    width, height = 128, 3
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1), anchors=(0, 1000, 90),
                   angle=10, select=0)
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()
    for lead in range(5):
        case.sync(100 + 190 * lead, 0)
        case.idle(lead)
        case.send_frame(image(case.rng, width, height, lead))
        case.drained()
    return case


def run_fourstate():
    case = Case("fourstate", 1414, "short four-state run: resets, tables, one frame, a command")
    case.resets()
    width, height = 128, 3
    standard_setup(case, width, height, seam_zones(), banks=(0,), slots=(0, 1))
    case.send_frame(image(case.rng, width, height, 1))
    case.drained()
    case.check_status()
    return case


RUNS = {
    "workload": run_workload,
    "seams": run_seams,
    "anchors": run_anchors,
    "backpressure": run_backpressure,
    "frame_errors": run_frame_errors,
    "ahb": run_ahb,
    "core_reset": run_core_reset,
    "fabric_reset": run_fabric_reset,
    "reset_in_command": run_reset_in_command,
    "both_resets": run_both_resets,
    "long_row": run_long_row,
    "gain_clamp": run_gain_clamp,
    "angle_range": run_angle_range,
    "random": run_random,
    "chain": run_chain,
    "fourstate": run_fourstate,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        core, host, out = case.finish(os.path.join(arguments.out, name))
        print(f"{name}: {core} core operations, {host} host operations, {out} outputs")


if __name__ == "__main__":
    main()
