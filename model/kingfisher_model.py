#!/usr/bin/env python3
import math
import re
import sys
from collections import namedtuple
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "kfb_pkg.sv"

SCREEN_MAX = 4095
TILE_SHIFT = 6
SLICES = 8
STATE_MASK = 0xFFFF
COUNTER_MASK = 0xFFFFFFFF

STATE_CHANGE_BIT = 116
FLUSH_BIT = 117
SCISSOR_BIT = 118

KIND_PAIR = 0
KIND_WINDOW = 1
KIND_TOKEN = 2

REVISIONS = ("base", "drop")
DROP_CHANGES = 8

WHOLE_SCREEN = (0, 0, SCREEN_MAX, SCREEN_MAX)

# register requests, in hclk cycles from the edge that takes the CONTROL write
CORE_PERIOD_NS = 1.176
HCLK_PERIOD_NS = 2.5
SETTLE_CYCLES = 6
HRESET_REQUEST_CYCLES = 18
REQUEST_CYCLES = 13

COUNTER_NAMES = (
    ["ACCEPTED"]
    + [f"PAIRS{port}" for port in range(SLICES)]
    + ["CLOSE_FULL", "CLOSE_FLUSH", "CLOSE_STATE"]
)

# register file, by offset
ID_VALUE = 0x4B464231
REGISTERS = {0x000: "ID", 0x004: "STATUS", 0x008: "CONTROL", 0x040: "STALL"}
REGISTERS.update({0x010 + 4 * index: name for index, name in enumerate(COUNTER_NAMES)})

# REVISION: base-layer release in bits 23:16, metal ECO level in bits 15:8, RTL revision in bits 7:0
REVISION_OFFSET = 0x050
REVISION_VALUES = {"base": 0x00140000, "drop": 0x00140001}


def window_depth(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"^\s*parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise SystemExit(f"WINDOW_DEPTH not found in {package}")
    return int(match.group(1))


def request_cycles(core_period_ns, hclk_period_ns, at_release):
    # each way through the handshake takes up to five core_clk cycles (a late first synchronizer stage, the
    # second stage and two registers), then the first hclk edge after them, a late edge and the second stage.
    # The request leaves at the end of the settle wait, or one edge after a later write, and falls one edge
    # after its acknowledge is seen. Busy falls one edge after the acknowledge's fall is seen, with the copy.
    whole_periods = math.floor(5 * core_period_ns / hclk_period_ns)
    leaves = SETTLE_CYCLES if at_release else 1
    return leaves + (whole_periods + 4) + (whole_periods + 3) + 1


def register_read(offset, revision="base"):
    # any access size reads the aligned word, and haddr has 12 bits
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    if offset & 0xFFC == REVISION_OFFSET:
        return REVISION_VALUES[revision]
    name = REGISTERS.get(offset & 0xFFC)
    if name is None:
        return 0
    if name != "ID":
        raise ValueError(f"{name} follows the traffic")
    return ID_VALUE


# record fields

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bit(value, position):
    return (value >> position) & 1


def primitive(vertices, pointer=0, forwarded=0, state_change=False, flush=False):
    value = 0
    for index, (x, y) in enumerate(vertices):
        value |= (x & 0xFFFF) << (32 * index)
        value |= (y & 0xFFFF) << (32 * index + 16)
    value |= (pointer & 0xFFFFF) << 96
    value |= int(state_change) << STATE_CHANGE_BIT
    value |= int(flush) << FLUSH_BIT
    value |= (forwarded & 0x1FF) << 119
    return value


def scissor_record(xmin, ymin, xmax, ymax, state_change=False, flush=False, unused=0, forwarded=0):
    value = 0
    for index, pixel in enumerate((xmin, ymin, xmax, ymax)):
        value |= (pixel & 0xFFFF) << (16 * index)
    value |= (unused & ((1 << 52) - 1)) << 64
    value |= int(state_change) << STATE_CHANGE_BIT
    value |= int(flush) << FLUSH_BIT
    value |= 1 << SCISSOR_BIT
    value |= (forwarded & 0x1FF) << 119
    return value


def forwarded_bits(prim):
    low = prim & ((1 << 116) - 1)
    high = (prim >> 119) & 0x1FF
    return low | (high << 116)


def pair_record(prim, tx, ty, tile_end):
    return forwarded_bits(prim) | (int(tile_end) << 125) | (KIND_PAIR << 126) | (tx << 128) | (ty << 134)


def window_record(state):
    return (state & STATE_MASK) | (KIND_WINDOW << 126)


def token_record(state, tx, ty):
    return (state & STATE_MASK) | (KIND_TOKEN << 126) | (tx << 128) | (ty << 134)


# box unit

def clip_scissor(prim):
    xmin, ymin, xmax, ymax = (signed16(prim >> (16 * index)) for index in range(4))
    xmin = max(xmin, 0)
    ymin = max(ymin, 0)
    xmax = min(xmax, SCREEN_MAX)
    ymax = min(ymax, SCREEN_MAX)
    if xmin > xmax or ymin > ymax:
        return None
    return (xmin, ymin, xmax, ymax)


def tile_box(prim, scissor):
    if scissor is None:
        return None
    xs = [signed16(prim >> low) for low in (0, 32, 64)]
    ys = [signed16(prim >> low) for low in (16, 48, 80)]
    sxmin, symin, sxmax, symax = scissor

    # python's >> on a negative int is the arithmetic shift
    cx0 = max(min(xs) >> 2, sxmin)
    cx1 = min(max(xs) >> 2, sxmax)
    cy0 = max(min(ys) >> 2, symin)
    cy1 = min(max(ys) >> 2, symax)
    if cx0 > cx1 or cy0 > cy1:
        return None
    return (cx0 >> TILE_SHIFT, cy0 >> TILE_SHIFT, cx1 >> TILE_SHIFT, cy1 >> TILE_SHIFT)


def owner(tx, ty):
    return (tx & 3) | ((ty & 1) << 2)


def slice_tiles(box, index):
    if box is None:
        return []
    tx0, ty0, tx1, ty1 = box
    return [
        (tx, ty)
        for ty in range(ty0, ty1 + 1)
        if (ty & 1) == (index >> 2)
        for tx in range(tx0, tx1 + 1)
        if (tx & 3) == (index & 3)
    ]


# slices and windows

# opened and closed are the stream positions of the first entry's record and of the closing record
ClosedWindow = namedtuple("ClosedWindow", "cause entries changes opened closed")


class Slice:
    def __init__(self, index, depth, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.index = index
        self.depth = depth
        self.revision = revision
        self.state = 0
        self.entries = []
        self.window_state = 0
        self.changes = 0
        self.opened = 0
        self.records = []
        self.windows = []

    def close(self, cause, position):
        if not self.entries:
            return False

        runs = {}
        for prim, tiles, epoch in self.entries:
            for tile in tiles:
                runs.setdefault(tile, []).append((prim, epoch))

        # every run starts at epoch 0, the window's own state, so base windows carry no token
        self.records.append(window_record(self.window_state))
        for tx, ty in sorted(runs, key=lambda tile: (tile[1], tile[0])):
            run = runs[(tx, ty)]
            run_epoch = 0
            for place, (prim, epoch) in enumerate(run):
                if epoch != run_epoch:
                    self.records.append(token_record(self.window_state + epoch, tx, ty))
                    run_epoch = epoch
                self.records.append(pair_record(prim, tx, ty, place == len(run) - 1))

        self.windows.append(ClosedWindow(cause, len(self.entries), self.changes, self.opened, position))
        self.entries = []
        self.changes = 0
        return True

    def step(self, prim, box, position=0):
        closes = []

        if bit(prim, STATE_CHANGE_BIT):
            self.state = (self.state + 1) & STATE_MASK
            if self.entries and self.revision == "drop" and self.changes < DROP_CHANGES:
                self.changes += 1
            elif self.close("CLOSE_STATE", position):
                closes.append("CLOSE_STATE")

        tiles = slice_tiles(box, self.index)
        if tiles:
            if not self.entries:
                self.window_state = self.state
                self.opened = position
            self.entries.append((prim, tiles, self.changes))
            if len(self.entries) == self.depth:
                self.close("CLOSE_FULL", position)
                closes.append("CLOSE_FULL")

        if bit(prim, FLUSH_BIT) and self.close("CLOSE_FLUSH", position):
            closes.append("CLOSE_FLUSH")

        return closes


class Binner:
    def __init__(self, depth, revision="base"):
        self.scissor = WHOLE_SCREEN
        self.slices = [Slice(index, depth, revision) for index in range(SLICES)]
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.sent = 0

    def send(self, prim):
        position = self.sent
        self.sent += 1
        self.counts["ACCEPTED"] += 1

        # the new scissor applies from the next record on
        if bit(prim, SCISSOR_BIT):
            box = None
            self.scissor = clip_scissor(prim)
        else:
            box = tile_box(prim, self.scissor)

        for slice_ in self.slices:
            for cause in slice_.step(prim, box, position):
                self.counts[cause] += 1

    def ports(self):
        return [list(slice_.records) for slice_ in self.slices]

    def counters(self):
        counts = dict(self.counts)
        for port, slice_ in enumerate(self.slices):
            counts[f"PAIRS{port}"] = sum(1 for record in slice_.records if record_kind(record) == KIND_PAIR)
        return [counts[name] & COUNTER_MASK for name in COUNTER_NAMES]


def record_kind(record):
    return (record >> 126) & 3


def simulate(prims, depth, revision="base"):
    binner = Binner(depth, revision)
    for prim in prims:
        binner.send(prim)
    return binner


def run(prims, depth, revision="base"):
    binner = simulate(prims, depth, revision)
    return binner.ports(), binner.counters()


# self-test on hand-worked values


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, expected {want!r}")

    def hex35(value):
        return f"{value:035x}"

    def refused(action):
        try:
            action()
        except ValueError:
            return True
        return False

    # box computation
    expect("box in tile 0", tile_box(primitive([(-5, 3), (10, 9), (1, 1)]), WHOLE_SCREEN), (0, 0, 0, 0))
    expect("box past the left edge", tile_box(primitive([(-400, 8), (-4, 8), (-4, 8)]), WHOLE_SCREEN), None)
    expect("box at quarter pixel -1", tile_box(primitive([(-3, 8), (-1, 8), (-2, 8)]), WHOLE_SCREEN), None)
    expect("box at pixel -1 and 0", tile_box(primitive([(-4, 8), (3, 8), (0, 8)]), WHOLE_SCREEN), (0, 0, 0, 0))
    expect("box at pixel 4095", tile_box(primitive([(16380, 16383)] * 3), WHOLE_SCREEN), (63, 63, 63, 63))
    expect("box at pixel 4096", tile_box(primitive([(16384, 100)] * 3), WHOLE_SCREEN), None)
    expect("box of extreme vertices",
           tile_box(primitive([(-32768, -32768), (32767, 32767), (0, 0)]), WHOLE_SCREEN), (0, 0, 63, 63))
    expect("box of 64 to 127 pixels",
           tile_box(primitive([(256, 0), (511, 0), (300, 1023)]), WHOLE_SCREEN), (1, 0, 1, 3))
    expect("box under empty scissor", tile_box(primitive([(0, 0)] * 3), None), None)
    expect("box clamped to scissor",
           tile_box(primitive([(0, 0), (16383, 16383), (0, 16383)]), (100, 200, 300, 400)), (1, 3, 4, 6))

    # scissor records
    expect("scissor past both edges", clip_scissor(scissor_record(-100, -1, 5000, 4096)), WHOLE_SCREEN)
    expect("scissor of extreme values", clip_scissor(scissor_record(-32768, -32768, 32767, 32767)), WHOLE_SCREEN)
    expect("scissor with min above max", clip_scissor(scissor_record(100, 0, 50, 4095)), None)
    expect("scissor right of the screen", clip_scissor(scissor_record(5000, 0, 6000, 4095)), None)
    expect("scissor above the screen", clip_scissor(scissor_record(0, -300, 4095, -1)), None)
    expect("scissor of one pixel", clip_scissor(scissor_record(4095, 0, 4095, 0)), (4095, 0, 4095, 0))

    # slice ownership
    expect("owner of (5,3)", owner(5, 3), 5)
    expect("owner of (60,62)", owner(60, 62), 0)
    expect("tiles of slice 0 in (0..4, 0..1)", slice_tiles((0, 0, 4, 1), 0), [(0, 0), (4, 0)])
    expect("tiles of slice 6 in (0..4, 0..1)", slice_tiles((0, 0, 4, 1), 6), [(2, 1)])
    expect("tiles of slice 3 in (0..2, 0..1)", slice_tiles((0, 0, 2, 1), 3), [])

    # register request waits
    expect("request at the release of hresetn", request_cycles(CORE_PERIOD_NS, HCLK_PERIOD_NS, True),
           HRESET_REQUEST_CYCLES)
    expect("request after the settle wait", request_cycles(CORE_PERIOD_NS, HCLK_PERIOD_NS, False), REQUEST_CYCLES)
    expect("request at the release with core_clk at 400 MHz", request_cycles(2.5, 2.5, True), 24)

    # register reads
    unlisted = (0x00C, 0x044, 0x048, 0x080, 0x7FC, 0xFFC)
    for revision in REVISIONS:
        expect(f"ID in the {revision}", register_read(0x000, revision), 0x4B464231)
        expect(f"ID by a byte read in the {revision}", register_read(0x003, revision), 0x4B464231)
        expect(f"unlisted offsets in the {revision}", [register_read(offset, revision) for offset in unlisted],
               [0] * len(unlisted))
    expect("REVISION in the base", register_read(0x050), 0x00140000)
    expect("REVISION in the drop", register_read(0x050, "drop"), 0x00140001)
    expect("REVISION by a byte read", register_read(0x053, "drop"), 0x00140001)
    expect("STATUS not modelled", refused(lambda: register_read(0x004)), True)
    expect("STALL not modelled", refused(lambda: register_read(0x040, "drop")), True)
    expect("register read of an unknown revision", refused(lambda: register_read(0x000, "final")), True)

    # record encoding
    prim_a = primitive([(8, 8), (40, 8), (8, 40)], pointer=0x00ABC)
    expect("primitive encoding", f"{prim_a:032x}", "00000abc" "00280008" "00080028" "00080008")
    expect("pair record", hex35(pair_record(prim_a, 0, 0, True)), "000" "20000abc" "00280008" "00080028" "00080008")
    prim_flags = primitive([(0, 0)] * 3, pointer=0xFFFFF, forwarded=0x1FF, state_change=True, flush=True)
    expect("forwarded flag positions", hex35(pair_record(prim_flags, 63, 63, False)),
           "fff" "1fffffff" "00000000" "00000000" "00000000")
    expect("window record", hex35(window_record(0x1234)), "000" "40000000" "00000000" "00000000" "00001234")

    # state A and state B windows that would otherwise look alike
    prim_b = primitive([(1024, 8), (1040, 8), (1024, 24)], pointer=0x00DEF, state_change=True)
    empty_flush = primitive([(-400, -400)] * 3, flush=True)
    ports, counters = run([prim_a, prim_b, empty_flush], 56)
    expect("state windows port 0", [hex35(record) for record in ports[0]], [
        "000" "40000000" "00000000" "00000000" "00000000",
        "000" "20000abc" "00280008" "00080028" "00080008",
        "000" "40000000" "00000000" "00000000" "00000001",
        "004" "20000def" "00180400" "00080410" "00080400",
    ])
    expect("state windows other ports", [len(records) for records in ports[1:]], [0] * 7)
    expect("state windows counters", counters, [3, 2, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1])

    # window rules at depth 2
    tile_0 = primitive([(8, 8)] * 3, pointer=1)
    tile_4 = primitive([(1032, 8)] * 3, pointer=2, flush=True)
    tile_0_again = primitive([(8, 8)] * 3, pointer=3)
    tile_8 = primitive([(2056, 8)] * 3, pointer=4, state_change=True, flush=True)
    stream = [
        tile_0,
        tile_4,
        empty_flush,
        primitive([(-400, -400)] * 3, state_change=True),
        tile_0_again,
        tile_8,
        scissor_record(0, 0, 4095, 4095, flush=True),
    ]
    ports, counters = run(stream, 2)
    expect("window rules port 0", [hex35(record) for record in ports[0]], [
        "000" "40000000" "00000000" "00000000" "00000000",
        "000" "20000001" "00080008" "00080008" "00080008",
        "004" "20000002" "00080408" "00080408" "00080408",
        "000" "40000000" "00000000" "00000000" "00000001",
        "000" "20000003" "00080008" "00080008" "00080008",
        "000" "40000000" "00000000" "00000000" "00000002",
        "008" "20000004" "00080808" "00080808" "00080808",
    ])
    expect("window rules counters", counters, [7, 4, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1])

    # tile order and tile_end across entries
    wide = primitive([(0, 0), (1279, 0), (0, 1023)], pointer=5)
    narrow = primitive([(1100, 100)] * 3, pointer=6, flush=True)
    ports, counters = run([wide, narrow], 56)
    expect("raster order port 0", [(record >> 128, (record >> 125) & 1, (record >> 96) & 0xFFFFF)
                                   for record in ports[0][1:]],
           [(0x000, 1, 5), (0x004, 0, 5), (0x004, 1, 6), (0x080, 1, 5), (0x084, 1, 5)])
    expect("raster order port 4", [record >> 128 for record in ports[4][1:]], [0x040, 0x044, 0x0C0, 0x0C4])
    expect("raster order counters", counters, [2, 5, 2, 2, 2, 4, 2, 2, 2, 0, 8, 0])

    # token encoding
    expect("token record", hex35(token_record(0x1234, 63, 63)), "fff" "80000000" "00000000" "00000000" "00001234")
    expect("token state wraps", hex35(token_record(0x10003, 5, 2)),
           "085" "80000000" "00000000" "00000000" "00000003")

    window_0 = "000" "40000000" "00000000" "00000000" "0000"
    token_0 = "000" "80000000" "00000000" "00000000" "0000"
    token_4 = "004" "80000000" "00000000" "00000000" "0000"

    def at_tile_0(pointer, tile_end):
        return "000" f"{0x20000000 * tile_end + pointer:08x}" "00080008" "00080008" "00080008"

    def at_tile_4(pointer, tile_end):
        return "004" f"{0x20000000 * tile_end + pointer:08x}" "00080408" "00080408" "00080408"

    def tile_0_prim(pointer, state_change=False, flush=False):
        return primitive([(8, 8)] * 3, pointer=pointer, state_change=state_change, flush=flush)

    def tile_4_prim(pointer, state_change=False, flush=False):
        return primitive([(1032, 8)] * 3, pointer=pointer, state_change=state_change, flush=flush)

    empty_change = primitive([(-400, -400)] * 3, state_change=True)
    empty_change_flush = primitive([(-400, -400)] * 3, state_change=True, flush=True)

    # eight changes stay in the window and the ninth closes it, a whole-screen scissor being the eighth
    stream = [tile_0_prim(0x21)]
    stream += [empty_change] * 7
    stream.append(scissor_record(0, 0, 4095, 4095, state_change=True))
    stream += [tile_0_prim(0x22), empty_change, tile_0_prim(0x23, state_change=True), empty_flush]
    ports, counters = run(stream, 56, revision="drop")
    expect("ninth change port 0", [hex35(record) for record in ports[0]], [
        window_0 + "0000", at_tile_0(0x21, 0), token_0 + "0008", at_tile_0(0x22, 1),
        window_0 + "000a", at_tile_0(0x23, 1),
    ])
    expect("ninth change other ports", [len(records) for records in ports[1:]], [0] * 7)
    expect("ninth change counters", counters, [13, 3, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1])
    ports, counters = run(stream, 56)
    expect("ninth change port 0 in the base", [hex35(record) for record in ports[0]], [
        window_0 + "0000", at_tile_0(0x21, 1), window_0 + "0008", at_tile_0(0x22, 1),
        window_0 + "000a", at_tile_0(0x23, 1),
    ])
    expect("ninth change counters in the base", counters, [13, 3, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2])

    # tokens inside runs and on a run's first pair, in a window opened at state 1
    stream = [
        empty_change,
        tile_0_prim(0x31),
        tile_4_prim(0x32, state_change=True),
        tile_0_prim(0x33, state_change=True),
        tile_0_prim(0x34),
        tile_4_prim(0x35, flush=True),
    ]
    ports, counters = run(stream, 56, revision="drop")
    expect("tokens port 0", [hex35(record) for record in ports[0]], [
        window_0 + "0001",
        at_tile_0(0x31, 0), token_0 + "0003", at_tile_0(0x33, 0), at_tile_0(0x34, 1),
        token_4 + "0002", at_tile_4(0x32, 0), token_4 + "0003", at_tile_4(0x35, 1),
    ])
    expect("tokens counters", counters, [6, 5, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0])

    # a token's state number wraps with the window's
    binner = Binner(56, "drop")
    for slice_ in binner.slices:
        slice_.state = 0xFFFE
    for prim in [tile_0_prim(0x41), empty_change, empty_change, tile_0_prim(0x42, flush=True)]:
        binner.send(prim)
    expect("wrapped token port 0", [hex35(record) for record in binner.ports()[0]], [
        window_0 + "fffe", at_tile_0(0x41, 0), token_0 + "0000", at_tile_0(0x42, 1),
    ])

    # close rules with epochs at depth 2
    stream = [
        tile_0_prim(0x51),
        empty_change,
        tile_0_prim(0x52, state_change=True),
        tile_0_prim(0x53, state_change=True, flush=True),
        empty_change_flush,
        tile_0_prim(0x54),
    ]
    stream += [empty_change] * 8
    stream += [empty_change_flush, tile_0_prim(0x55)]
    stream += [empty_change] * 8
    stream += [tile_0_prim(0x56, flush=True), scissor_record(0, 0, 4095, 4095, flush=True)]
    ports, counters = run(stream, 2, revision="drop")
    expect("drop close rules port 0", [hex35(record) for record in ports[0]], [
        window_0 + "0000", at_tile_0(0x51, 0), token_0 + "0002", at_tile_0(0x52, 1),
        window_0 + "0003", at_tile_0(0x53, 1),
        window_0 + "0004", at_tile_0(0x54, 1),
        window_0 + "000d", at_tile_0(0x55, 0), token_0 + "0015", at_tile_0(0x56, 1),
    ])
    expect("drop close rules counters", counters, [26, 6, 0, 0, 0, 0, 0, 0, 0, 2, 1, 1])
    expect("unknown revision", refused(lambda: run(stream, 2, revision="final")), True)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"self-test: {'FAILED' if failures else 'passed'}")
    return not failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    print(f"usage: {sys.argv[0]} --self-test", file=sys.stderr)
    sys.exit(2)
