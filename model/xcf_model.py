#!/usr/bin/env python3
"""Transaction-level reference model of the copy forwarder, and the bench's case files.

Usage:
    xcf_model.py check            self-test of the code and of the ordering rules
    xcf_model.py cases DIR        write the case files that the testbench reads
"""

import random
import sys
from pathlib import Path

OPEN_COPIES = 16
SLICES = 8
CREDITS = 8
GENERATOR = "model/xcf_model.py"

# REGISTER MAP
PARTITION_REGS = {
    "ID": 0x00, "SCRATCH": 0x01, "LINES_IN": 0x02, "LINES_OUT": 0x03,
    "CORRECTED": 0x04, "UNCORRECTABLE": 0x05, "DROPPED": 0x06,
    "PROTOCOL_ERRORS": 0x07, "PARITY_ERRORS": 0x08, "STALL_CYCLES": 0x09,
    "WAITING": 0x0A,
}
TOP_REGS = {
    "ID": 0x00, "SCRATCH": 0x01, "COPIES_OPENED": 0x02, "COPIES_DONE": 0x03,
    "OPEN_ERRORS": 0x04, "OPEN_MASK": 0x05, "FAILED_COPIES": 0x06,
}
PARTITION_ID = 0x58430001
TOP_ID = 0x58430100

# Error counters stop at all ones (release 1.3.1), and the line and copy counters wrap.
COUNT_MAX = 0xFFFF_FFFF
SATURATING = {"CORRECTED", "UNCORRECTABLE", "DROPPED", "PROTOCOL_ERRORS", "PARITY_ERRORS",
              "STALL_CYCLES", "OPEN_ERRORS", "FAILED_COPIES"}


def count(regs, name, amount=1):
    if name in SATURATING:
        regs[name] = min(regs[name] + amount, COUNT_MAX)
    else:
        regs[name] = (regs[name] + amount) & COUNT_MAX


# SEC-DED CODE

def _columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3 + weight5[:8]


H = _columns()


def encode64(data):
    check = 0
    for i in range(64):
        if (data >> i) & 1:
            check ^= H[i]
    return check


CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def decode64(data, check):
    """Return (data, check, kind) as the source partition passes them on."""
    syndrome = check ^ encode64(data)
    if syndrome == 0:
        return data, check, CLEAN
    if syndrome in H:
        return data ^ (1 << H.index(syndrome)), check, CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, check ^ syndrome, CORRECTED
    return data, check, UNCORRECTABLE


def encode128(data):
    return encode64(data & (2**64 - 1)) | (encode64(data >> 64) << 8)


def decode128(data, check):
    low = decode64(data & (2**64 - 1), check & 0xFF)
    high = decode64(data >> 64, check >> 8)
    out_data = low[0] | (high[0] << 64)
    out_check = low[1] | (high[1] << 8)
    return out_data, out_check, (low[2], high[2])


# FORWARDER

class Forwarder:
    """Line-level behaviour seen at the ports, with events applied in order.

    A line's arrival stands for the write of its last beat at the destination.
    A test that depends on arrival order between sources must wait in between.
    Each source sends in order, and a line without a credit for its destination
    holds back every later line of its source.
    """

    def __init__(self):
        self.open = [False] * OPEN_COPIES
        self.total = [0] * OPEN_COPIES
        self.count = [0] * OPEN_COPIES
        self.next_seq = [[0] * OPEN_COPIES for _ in range(SLICES)]
        self.waiting = [dict() for _ in range(SLICES)]
        self.blocked = [False] * SLICES
        self.credits = [[CREDITS] * SLICES for _ in range(SLICES)]
        self.queue = [[] for _ in range(SLICES)]
        self.fate = {}
        self.filled = [[] for _ in range(SLICES)]
        self.done = []
        self.part = [dict.fromkeys(PARTITION_REGS, 0) for _ in range(SLICES)]
        for regs in self.part:
            regs["ID"] = PARTITION_ID
        self.top = dict.fromkeys(TOP_REGS, 0)
        self.top["ID"] = TOP_ID

    def open_copy(self, copy, lines_minus_one):
        if copy >= OPEN_COPIES or self.open[copy]:
            count(self.top, "OPEN_ERRORS")
            return False
        self.open[copy] = True
        self.total[copy] = lines_minus_one + 1
        count(self.top, "COPIES_OPENED")
        self._mask()
        self._complete(copy)
        return True

    def ingress(self, tag, source, dest, copy, seq, index_errors=0, words=(0, 0)):
        """A whole line presented at ingress; its fate is in self.fate[tag] once known."""
        regs = self.part[source]
        count(regs, "PROTOCOL_ERRORS", index_errors)
        count(regs, "CORRECTED", words[0])
        count(regs, "UNCORRECTABLE", words[1])
        if copy >= OPEN_COPIES:
            count(regs, "PROTOCOL_ERRORS")
            self.fate[tag] = "discard"
            return
        count(regs, "LINES_IN")
        self.queue[source].append((tag, dest, copy, seq))
        self._send()

    def block(self, dest):
        self.blocked[dest] = True

    def unblock(self, dest):
        self.blocked[dest] = False
        self._release(dest)
        self._send()

    def _send(self):
        progress = True
        while progress:
            progress = False
            for source in range(SLICES):
                queue = self.queue[source]
                while queue and self.credits[source][queue[0][1]] > 0:
                    tag, dest, copy, seq = queue.pop(0)
                    self.credits[source][dest] -= 1
                    self._arrive(tag, source, dest, copy, seq)
                    progress = True

    def _arrive(self, tag, source, dest, copy, seq):
        if seq < self.next_seq[dest][copy] or (copy, seq) in self.waiting[dest]:
            self.fate[tag] = "drop"
            self._retire(source, dest, copy, drop=True)
            return
        self.fate[tag] = "fill"
        self.waiting[dest][(copy, seq)] = source
        self.part[dest]["WAITING"] += 1
        self._release(dest)

    def _release(self, dest):
        if self.blocked[dest]:
            return
        progress = True
        while progress:
            progress = False
            for copy in range(OPEN_COPIES):
                key = (copy, self.next_seq[dest][copy])
                if key in self.waiting[dest]:
                    source = self.waiting[dest].pop(key)
                    self.part[dest]["WAITING"] -= 1
                    self.next_seq[dest][copy] += 1
                    self.filled[dest].append(key)
                    count(self.part[dest], "LINES_OUT")
                    self._retire(source, dest, copy, drop=False)
                    progress = True

    def _retire(self, source, dest, copy, drop):
        self.credits[source][dest] += 1
        if drop:
            count(self.part[dest], "DROPPED")
            return
        self.count[copy] += 1
        self._complete(copy)

    def _complete(self, copy):
        if not self.open[copy] or self.count[copy] < self.total[copy]:
            return
        self.open[copy] = False
        self.count[copy] = 0
        for dest in range(SLICES):
            self.next_seq[dest][copy] = 0
            for key in [k for k in self.waiting[dest] if k[0] == copy]:
                source = self.waiting[dest].pop(key)
                self.part[dest]["WAITING"] -= 1
                self.credits[source][dest] += 1
                count(self.part[dest], "DROPPED")
        self.done.append(copy)
        count(self.top, "COPIES_DONE")
        self._mask()

    def _mask(self):
        self.top["OPEN_MASK"] = sum(1 << c for c in range(OPEN_COPIES) if self.open[c])

    def filled_line(self, dest, copy, seq):
        return (copy, seq) in self.filled[dest]


# PROTOCOL CASE FILE
#
# One 64-bit row a step. Fields by operation:
#   [63:60] op  [59:56] source  [55:52] dest  [51:44] copy  [43:32] seq or lines-1
#   [31:28] expected outcome  [27:24] beat-index mode  [23:0] cycles
# EXPECT_REG rows: [55:52] hop  [43:32] address  [31:0] value.

OP_END, OP_OPEN, OP_LINE, OP_SETTLE, OP_BLOCK, OP_UNBLOCK, OP_DONE = 0, 1, 2, 3, 4, 5, 6
OP_WAIT_FILL, OP_NO_FILL, OP_EXPECT_REG, OP_STALL_GROWS, OP_WAIT = 7, 8, 9, 10, 11

FATE = {"fill": 0, "drop": 1, "discard": 2}

# beat-index modes: 1 sends beat 2 with index 1, 2 sends every beat with index 0,
# 3 presents the line although its copy is not open yet
INDEX_ERRORS = {0: 0, 1: 1, 2: 3, 3: 0}


def row(op, source=0, dest=0, copy=0, number=0, expect=0, mode=0, cycles=0):
    return (op << 60) | (source << 56) | (dest << 52) | (copy << 44) | (number << 32) \
        | (expect << 28) | (mode << 24) | cycles


def reg_row(hop, address, value):
    return (OP_EXPECT_REG << 60) | (hop << 52) | (address << 32) | value


class Script:
    def __init__(self):
        self.model = Forwarder()
        self.rows = []
        self.lines = []

    def open(self, copy, lines, expect_ok=True):
        ok = self.model.open_copy(copy, lines - 1)
        assert ok == expect_ok, (copy, lines)
        self.rows.append(row(OP_OPEN, copy=copy, number=lines - 1, expect=0 if ok else 1))

    def line(self, source, dest, copy, seq, mode=0):
        tag = len(self.rows)
        self.rows.append(row(OP_LINE, source, dest, copy, seq, 0, mode))
        self.lines.append(tag)
        self.model.ingress(tag, source, dest, copy, seq, INDEX_ERRORS[mode])

    def block(self, dest):
        self.model.block(dest)
        self.rows.append(row(OP_BLOCK, dest=dest))

    def unblock(self, dest):
        self.model.unblock(dest)
        self.rows.append(row(OP_UNBLOCK, dest=dest))

    def settle(self, cycles=4000):
        assert not any(self.model.queue), "settle with lines held at a source"
        self.rows.append(row(OP_SETTLE, cycles=cycles))

    def expect_done(self, copy):
        assert copy in self.model.done, copy
        self.model.done.remove(copy)
        self.rows.append(row(OP_DONE, copy=copy))

    def wait_fill(self, dest, copy, seq, cycles):
        assert self.model.filled_line(dest, copy, seq)
        self.rows.append(row(OP_WAIT_FILL, dest=dest, copy=copy, number=seq, cycles=cycles))

    def no_fill(self, dest, copy, seq, cycles):
        assert not self.model.filled_line(dest, copy, seq)
        self.rows.append(row(OP_NO_FILL, dest=dest, copy=copy, number=seq, cycles=cycles))

    def stall_grows(self, dest):
        self.rows.append(row(OP_STALL_GROWS, dest=dest))

    def wait(self, cycles):
        self.rows.append(row(OP_WAIT, cycles=cycles))

    def registers(self, parts=range(SLICES)):
        for name, address in TOP_REGS.items():
            if name != "SCRATCH":
                self.rows.append(reg_row(0, address, self.model.top[name]))
        for part in parts:
            for name, address in PARTITION_REGS.items():
                if name not in ("SCRATCH", "STALL_CYCLES"):
                    self.rows.append(reg_row(part + 1, address, self.model.part[part][name]))

    def end(self):
        assert not self.model.done, self.model.done
        for tag in self.lines:
            self.rows[tag] |= FATE[self.model.fate[tag]] << 28
        self.rows.append(row(OP_END))


def protocol_script():
    s = Script()

    # bad copy IDs at ingress, then good lines from the same source
    s.open(1, 2)
    s.line(0, 1, 16, 0)
    s.line(0, 1, 23, 0)
    s.line(0, 1, 31, 5)
    s.line(0, 1, 1, 0)
    s.line(0, 1, 1, 1)
    s.settle()
    s.expect_done(1)

    # opens with a bad ID, and an open of an open copy
    s.open(16, 4, expect_ok=False)
    s.open(31, 1, expect_ok=False)
    s.open(3, 5)
    s.open(3, 100, expect_ok=False)
    for seq in range(5):
        s.line(4, 6, 3, seq)
    s.settle()
    s.expect_done(3)

    # duplicate while the original waits, a stale line, completion, reuse of the ID
    s.open(2, 8)
    s.block(2)
    for seq in range(4):
        s.line(0, 2, 2, seq)
    s.line(0, 2, 2, 3)
    s.wait(200)
    s.unblock(2)
    s.settle()
    s.line(0, 2, 2, 1)
    s.settle()
    for seq in range(4, 8):
        s.line(0, 2, 2, seq)
    s.settle()
    s.expect_done(2)
    s.open(2, 6)
    for seq in range(6):
        s.line(0, 2, 2, seq)
    s.settle()
    s.expect_done(2)

    # the share of source 0 at slice 2 is eight again: eight lines pass a blocked
    # egress, and only the ninth holds back the line behind it
    s.open(5, 9)
    s.open(6, 2)
    s.block(2)
    for seq in range(8):
        s.line(0, 2, 5, seq)
    s.line(0, 3, 6, 0)
    s.wait_fill(3, 6, 0, 400)
    s.line(0, 2, 5, 8)
    s.line(0, 3, 6, 1)
    s.no_fill(3, 6, 1, 300)
    s.unblock(2)
    s.wait_fill(3, 6, 1, 400)
    s.settle()
    s.expect_done(5)
    s.expect_done(6)

    # duplicates of a released line, from its own and from another source
    s.open(4, 3)
    s.line(5, 7, 4, 0)
    s.settle()
    s.line(5, 7, 4, 0)
    s.line(6, 7, 4, 1)
    s.settle()
    s.line(6, 7, 4, 1)
    s.line(5, 7, 4, 0)
    s.settle()
    s.line(5, 7, 4, 2)
    s.settle()
    s.expect_done(4)

    # unexpected beat indices: counted, and the line is taken whole
    s.open(7, 2)
    s.line(3, 0, 7, 0, mode=1)
    s.line(3, 0, 7, 1, mode=2)
    s.settle()
    s.expect_done(7)

    # a line filled before its copy is opened completes at the open
    s.line(1, 4, 9, 0, mode=3)
    s.settle()
    s.open(9, 1)
    s.settle()
    s.expect_done(9)

    # a missing sequence holds its successor, and the stall count grows
    s.open(8, 2)
    s.line(2, 5, 8, 1)
    s.wait(100)
    s.registers(parts=(2, 5))
    s.stall_grows(5)
    s.line(2, 5, 8, 0)
    s.settle()
    s.expect_done(8)

    # two sources share one copy at one slice, interleaved in sequence
    s.open(10, 8)
    for seq in range(8):
        s.line(seq % 2 + 3, 1, 10, seq)
    s.settle()
    s.expect_done(10)

    # every share is whole again
    for source in range(SLICES):
        for dest in range(SLICES):
            assert s.model.credits[source][dest] == CREDITS
    s.wait(50)
    s.registers()
    s.end()
    return s


# SEC-DED CASE FILE
#
# One row a beat: data in, check in, data out, check out, then the kind of each
# code word (high word first), 4 bits each.

def secded_vectors(rng):
    vectors = []

    def add(data, flips_data=(), flips_check=()):
        check = encode128(data)
        bad_data = data
        bad_check = check
        for bit in flips_data:
            bad_data ^= 1 << bit
        for bit in flips_check:
            bad_check ^= 1 << bit
        out_data, out_check, kinds = decode128(bad_data, bad_check)
        vectors.append((bad_data, bad_check, out_data, out_check, kinds))

    for data in (0, 2**128 - 1, 0x5555_5555_5555_5555_AAAA_AAAA_AAAA_AAAA):
        add(data)
    for _ in range(5):
        add(rng.getrandbits(128))
    for bit in range(128):
        add(rng.getrandbits(128), flips_data=(bit,))
    for bit in range(16):
        add(rng.getrandbits(128), flips_check=(bit,))
    for _ in range(32):
        half = rng.randrange(2)
        a, b = rng.sample(range(64), 2)
        add(rng.getrandbits(128), flips_data=(a + 64 * half, b + 64 * half))
    for _ in range(8):
        half = rng.randrange(2)
        add(rng.getrandbits(128), flips_data=(rng.randrange(64) + 64 * half,),
            flips_check=(rng.randrange(8) + 8 * half,))
    for _ in range(8):
        half = rng.randrange(2)
        a, b = rng.sample(range(8), 2)
        add(rng.getrandbits(128), flips_check=(a + 8 * half, b + 8 * half))
    for _ in range(8):
        add(rng.getrandbits(128), flips_data=(rng.randrange(64), 64 + rng.randrange(64)))
    for _ in range(8):
        a, b = rng.sample(range(64), 2)
        add(rng.getrandbits(128), flips_data=(a, b, 64 + rng.randrange(64)))
    for _ in range(24):
        half = rng.randrange(2)
        bits = rng.sample(range(64), 3)
        add(rng.getrandbits(128), flips_data=tuple(b + 64 * half for b in bits))
    while len(vectors) % 32:
        add(rng.getrandbits(128))
    return vectors


def write_cases(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    banner = f"// Generated by {GENERATOR} (cases); do not edit.\n"

    vectors = secded_vectors(random.Random(0x58CF))
    lines = [banner, f"// {len(vectors)} beats: data_in check_in data_out check_out kind_high kind_low\n"]
    totals = [0, 0, 0]
    for data_in, check_in, data_out, check_out, kinds in vectors:
        packed = (data_in << 168) | (check_in << 152) | (data_out << 24) | (check_out << 8) \
            | (kinds[1] << 4) | kinds[0]
        lines.append(f"{packed:074x}\n")
        for kind in kinds:
            totals[kind] += 1
    (directory / "secded.hex").write_text("".join(lines))

    summary = [banner, "// beats, corrected words, uncorrectable words\n",
               f"{len(vectors):08x}\n{totals[CORRECTED]:08x}\n{totals[UNCORRECTABLE]:08x}\n"]
    (directory / "secded_totals.hex").write_text("".join(summary))

    script = protocol_script()
    lines = [banner, "// protocol steps, one 64-bit row each\n"]
    lines += [f"{value:016x}\n" for value in script.rows]
    (directory / "protocol.hex").write_text("".join(lines))


# SELF-TEST

def code_failures(rng):
    failures = 0
    for _ in range(100):
        data = rng.getrandbits(64)
        check_bits = encode64(data)
        for bit in range(72):
            if bit < 64:
                result = decode64(data ^ (1 << bit), check_bits)
            else:
                result = decode64(data, check_bits ^ (1 << (bit - 64)))
            if result != (data, check_bits, CORRECTED):
                failures += 1
        for _ in range(20):
            a, b = rng.sample(range(72), 2)
            bad_data, bad_check = data, check_bits
            for bit in (a, b):
                if bit < 64:
                    bad_data ^= 1 << bit
                else:
                    bad_check ^= 1 << (bit - 64)
            if decode64(bad_data, bad_check)[2] != UNCORRECTABLE:
                failures += 1
    return failures


def check():
    failures = 0

    if len(set(H)) != 64 or any(bin(c).count("1") not in (3, 5) for c in H):
        failures += 1
    if H[:3] != [0x07, 0x0B, 0x0D] or H[56:] != [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]:
        failures += 1
    if code_failures(random.Random(1)):
        failures += 1

    # a column table with a repeated column must fail the same test
    saved = H[5]
    H[5] = H[6]
    if not code_failures(random.Random(1)):
        failures += 1
    H[5] = saved

    # ordering: lines released in sequence whatever the arrival order
    model = Forwarder()
    model.open_copy(0, 3)
    for seq in (2, 0, 3, 1):
        model.ingress(seq, seq % 2, 5, 0, seq)
    if model.filled[5] != [(0, 0), (0, 1), (0, 2), (0, 3)] or model.done != [0]:
        failures += 1

    # duplicate while waiting, stale after release, completion
    model = Forwarder()
    model.open_copy(2, 2)
    for tag, seq in enumerate((1, 1, 0, 0, 2)):
        model.ingress(tag, 0, 1, 2, seq)
    fates = [model.fate[tag] for tag in range(5)]
    if fates != ["fill", "drop", "fill", "drop", "fill"] or model.part[1]["DROPPED"] != 2 \
            or model.done != [2] or model.credits[0][1] != CREDITS:
        failures += 1

    # a line before its open completes at the open
    model = Forwarder()
    model.ingress(0, 3, 4, 6, 0)
    if model.done or not model.open_copy(6, 0) or model.done != [6]:
        failures += 1

    # error counters stop at all ones, two words at once included, and line counters wrap
    model = Forwarder()
    model.open_copy(0, 0)
    model.part[2]["CORRECTED"] = COUNT_MAX - 1
    model.part[2]["PROTOCOL_ERRORS"] = COUNT_MAX - 1
    model.part[2]["LINES_IN"] = COUNT_MAX
    model.top["OPEN_ERRORS"] = COUNT_MAX
    model.ingress(0, 2, 3, 0, 0, index_errors=2, words=(2, 0))
    model.ingress(1, 2, 3, 20, 0, index_errors=1)
    model.open_copy(16, 0)
    regs = model.part[2]
    if regs["CORRECTED"] != COUNT_MAX or regs["PROTOCOL_ERRORS"] != COUNT_MAX or regs["LINES_IN"] != 0 \
            or model.top["OPEN_ERRORS"] != COUNT_MAX or model.top["COPIES_OPENED"] != 1:
        failures += 1

    protocol_script()
    checks = 8
    print(f"{checks - failures} passed, {failures} failed")
    return failures == 0


def main(argv):
    if len(argv) >= 2 and argv[1] == "check":
        return 0 if check() else 1
    if len(argv) == 3 and argv[1] == "cases":
        write_cases(argv[2])
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
