#!/usr/bin/env python3
"""Reference model of the Ulua-FHR fronthaul reassembler.

The model works at word and slot level: it builds bursts as a PHY sends them,
parses them as a port partition does, and files and releases the resulting
sections as the top does.  It has no notion of core cycles, so pipeline
latency, credits and bank scheduling are outside it.
"""

import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field

SLOT_MASK = 0xFFFF
MAX_SECTION = 2048
MIN_SECTION = 60
PAGE_BYTES = 128
PAGES = 1024
DESCS = 256
APPEND_WINDOW = 255
IDLE_PORT_ID = 0xFFFF
ETHERTYPE_ECPRI = 0xAEFE
TPID = 0x8100
HEC_POLY = (1 << 12) | (1 << 10) | (1 << 8) | (1 << 5) | (1 << 4) | (1 << 3) | 1
FCS_RESIDUE = 0x2144DF1C

COUNTERS = ("bursts", "burst_hec_err", "xgem_hec_err", "bip_err", "frames_ok",
            "fcs_err", "type_drop", "long_drop", "late_drop", "context_full",
            "reclaims", "age_outs", "flow_full", "seq_gaps", "rx_overflow", "buffer_drop")


# CRC-32 and frame check sequence

def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs(data):
    return crc32(data).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and crc32(frame) == FCS_RESIDUE


# Header error control

def bch12(data, nbits):
    remainder = data << 12
    for bit in range(nbits + 11, 11, -1):
        if (remainder >> bit) & 1:
            remainder ^= HEC_POLY << (bit - 12)
    return remainder & 0xFFF


def hec13(data, nbits):
    check = bch12(data, nbits)
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    return (check << 1) | parity


def hec_ok(header, nbits):
    data = header >> 13
    return (header & 0x1FFF) == hec13(data, nbits)


def burst_header(onu_id, ind):
    data = ((onu_id & 0x3FF) << 9) | (ind & 0x1FF)
    return (data << 13) | hec13(data, 19)


def xgem_header(pli, key_index, port_id, lf, options=0):
    data = ((pli & 0x3FFF) << 37) | ((key_index & 3) << 35) | ((port_id & 0xFFFF) << 19)
    data |= ((options & 0x3FFFF) << 1) | (lf & 1)
    return (data << 13) | hec13(data, 51)


def bip32(words):
    value = 0
    for word in words:
        value ^= word
    return value


# Frames and sections

def make_section(pc_id, seq_id, payload, vlan=None, dst=b"\x02\x00\x00\x00\x00\x01",
                 src=b"\x02\x00\x00\x00\x00\x02", ethertype=ETHERTYPE_ECPRI,
                 revision=0x10, message=0x00, last_byte=0x80):
    head = bytearray(dst + src)
    if vlan is not None:
        head += TPID.to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    head += ethertype.to_bytes(2, "big")
    size = len(payload) + 4
    head += bytes([revision, message]) + size.to_bytes(2, "big")
    head += (pc_id & 0xFFFF).to_bytes(2, "big") + bytes([seq_id & 0xFF, last_byte])
    return bytes(head) + bytes(payload)


def make_frame(section):
    return bytes(section) + fcs(section)


def parse_section(section):
    """Return (pc_id, seq_id) of an accepted section, or the reason it is dropped."""
    if len(section) > MAX_SECTION or len(section) < MIN_SECTION:
        return "long_drop"
    offset = 12
    ethertype = int.from_bytes(section[offset:offset + 2], "big")
    if ethertype == TPID:
        offset += 4
        ethertype = int.from_bytes(section[offset:offset + 2], "big")
    if ethertype != ETHERTYPE_ECPRI:
        return "type_drop"
    ecpri = section[offset + 2:offset + 10]
    if ecpri[0] != 0x10 or ecpri[1] != 0x00 or ecpri[7] != 0x80:
        return "type_drop"
    return int.from_bytes(ecpri[4:6], "big"), ecpri[6]


# Bursts

@dataclass
class XgemFrame:
    port_id: int
    payload: bytes
    lf: int = 1
    key_index: int = 0
    options: int = 0
    hec_error: bool = False


@dataclass
class Burst:
    onu_id: int
    frames: list
    ind: int = 0
    header_hec_error: bool = False
    bip_error: bool = False

    def words(self):
        header = burst_header(self.onu_id, self.ind)
        if self.header_hec_error:
            header ^= 1 << 31
        words = [header]
        for frame in self.frames:
            xgem = xgem_header(len(frame.payload), frame.key_index, frame.port_id,
                               frame.lf, frame.options)
            if frame.hec_error:
                xgem ^= 1 << 40
            words += [xgem >> 32, xgem & 0xFFFFFFFF]
            padded = bytes(frame.payload) + bytes(-len(frame.payload) % 4)
            words += [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]
        trailer = bip32(words)
        if self.bip_error:
            trailer ^= 0x00010000
        return words + [trailer]


def fragment(frame, sizes):
    """Cut frame bytes into fragments of the given sizes; the rest goes last."""
    pieces = []
    start = 0
    for size in sizes:
        if start + size >= len(frame):
            break
        pieces.append(frame[start:start + size])
        start += size
    pieces.append(frame[start:])
    return pieces


def ddr_halves(words, start_on_falling=False):
    """Port-bus halves as (data, start, valid), rising-edge half first."""
    halves = [(0, 0, 0)] if start_on_falling else []
    for index, word in enumerate(words):
        halves.append((word >> 16, 1 if index == 0 else 0, 1))
        halves.append((word & 0xFFFF, 0, 1))
    return halves


def capture(halves):
    """Rebuild 32-bit words with first and last marks from port-bus halves."""
    bursts = []
    current = None
    pending = None
    for data, start, valid in halves:
        if valid and start:
            if current:
                bursts.append(current)
            current = []
            pending = data
        elif valid and current is not None:
            if pending is None:
                pending = data
            else:
                current.append((pending << 16) | data)
                pending = None
        elif not valid and current:
            bursts.append(current)
            current = None
            pending = None
    if current:
        bursts.append(current)
    return bursts


# Port partition

@dataclass
class Section:
    port: int
    data: bytes
    pc_id: int
    seq_id: int
    flow: int
    gap: int
    first_slot: int
    end_slot: int
    release_slot: int

    @property
    def pages(self):
        return -(-len(self.data) // PAGE_BYTES)

    @property
    def descriptors(self):
        return 1 if self.pages <= 8 else 2


@dataclass
class Context:
    data: bytearray
    first_slot: int
    last_slot: int
    opened: int


@dataclass
class Partition:
    port: int = 0
    contexts: int = 32
    hold: int = 4
    budget: int = 64
    page_cap: int = 96
    age_limit: int = 32
    enabled: bool = True
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))
    open: dict = field(default_factory=dict)
    flows: dict = field(default_factory=dict)
    opened: int = 0

    def context_pages(self):
        return sum(-(-len(c.data) // PAGE_BYTES) for c in self.open.values())

    def _close(self, port_id):
        self.open.pop(port_id, None)

    def _add_bytes(self, port_id, payload, slot):
        context = self.open[port_id]
        before = -(-len(context.data) // PAGE_BYTES)
        after = -(-(len(context.data) + len(payload)) // PAGE_BYTES)
        held = self.context_pages()
        for _ in range(after - before):
            others = [k for k in self.open if k != port_id]
            if held + 1 > self.page_cap and others:
                oldest = min(others, key=lambda k: self.open[k].opened)
                held -= -(-len(self.open[oldest].data) // PAGE_BYTES)
                self._close(oldest)
                self.counters["reclaims"] += 1
            held += 1
        context.data += payload
        context.last_slot = slot

    def age_scan(self, slot):
        """A context idle for more than AGE_LIMIT slots closes; one whose slot lies ahead of the
        slot time, after a backward step of the time of day, is not idle."""
        for port_id in list(self.open):
            idle = (slot - self.open[port_id].last_slot) & SLOT_MASK
            if self.age_limit < idle < 32768:
                self._close(port_id)
                self.counters["age_outs"] += 1

    def reset_rx(self, port_id=None):
        """An rx reset closes the fragment in progress as bad."""
        if port_id is not None:
            self._close(port_id)

    def burst(self, words, slot):
        """Parse one burst received wholly within one slot; return committed sections."""
        if not self.enabled:
            return []
        slots = [slot] * len(words)
        return self.burst_timed(words, slots)

    def burst_timed(self, words, slots):
        committed = []
        count = self.counters
        count["bursts"] += 1
        if not hec_ok(words[0], 19):
            count["burst_hec_err"] += 1
            return committed
        position = 1
        end = len(words) - 1
        whole_burst = True
        while position < end:
            if position + 1 >= end:
                whole_burst = False
                break
            header = (words[position] << 32) | words[position + 1]
            if not hec_ok(header, 51):
                count["xgem_hec_err"] += 1
                whole_burst = False
                break
            pli = header >> 50
            key_index = (header >> 48) & 3
            port_id = (header >> 32) & 0xFFFF
            lf = (header >> 13) & 1
            payload_words = -(-pli // 4)
            first = position + 2
            position = first + payload_words
            if position > end:
                if port_id in self.open:
                    self._close(port_id)
                whole_burst = False
                break
            if port_id == IDLE_PORT_ID:
                continue
            if key_index != 0:
                count["type_drop"] += 1
                self._close(port_id)
                continue
            raw = b"".join(w.to_bytes(4, "big") for w in words[first:position])[:pli]
            start_slot = slots[first - 2]
            end_slot = slots[position - 1]
            if port_id not in self.open:
                if not lf:
                    if len(self.open) >= self.contexts:
                        count["context_full"] += 1
                        continue
                    self.opened += 1
                    self.open[port_id] = Context(bytearray(), start_slot, start_slot, self.opened)
                    self._add_bytes(port_id, raw, end_slot)
                    continue
                frame = raw
                first_slot = start_slot
            else:
                self._add_bytes(port_id, raw, end_slot)
                if not lf:
                    continue
                frame = bytes(self.open[port_id].data)
                first_slot = self.open[port_id].first_slot
                self._close(port_id)
            section = self._frame_end(frame, first_slot, end_slot)
            if section is not None:
                committed.append(section)

        # A burst cut short by a header error or an overrun is not checked against its trailer
        if whole_burst and bip32(words[:-1]) != words[-1]:
            count["bip_err"] += 1
        return committed

    def _frame_end(self, frame, first_slot, end_slot):
        count = self.counters
        if len(frame) - 4 > MAX_SECTION or len(frame) - 4 < MIN_SECTION:
            count["long_drop"] += 1
            return None
        result = parse_section(frame[:-4])
        if isinstance(result, str):
            count[result] += 1
            return None
        if not fcs_ok(frame):
            count["fcs_err"] += 1
            return None
        pc_id, seq_id = result
        release = (end_slot + self.hold) & SLOT_MASK
        deadline = (first_slot + self.budget) & SLOT_MASK
        if 1 <= ((release - deadline) & SLOT_MASK) <= 32767:
            count["late_drop"] += 1
            return None
        if pc_id in self.flows:
            flow, expected = self.flows[pc_id]
            gap = int(seq_id != expected)
        elif len(self.flows) >= self.contexts:
            count["flow_full"] += 1
            return None
        else:
            flow, gap = len(self.flows), 0
        self.flows[pc_id] = (flow, (seq_id + 1) & 0xFF)
        count["frames_ok"] += 1
        count["seq_gaps"] += gap
        return Section(self.port, frame[:-4], pc_id, seq_id, flow, gap,
                       first_slot, end_slot, release)


# Top: wheel and release engine

@dataclass
class Top:
    grace: int = 63
    next_slot: int = None
    wheel: dict = field(default_factory=dict)
    append_pending: set = field(default_factory=set)
    release_pending: set = field(default_factory=set)
    counters: dict = field(default_factory=lambda: dict.fromkeys(
        ("released", "late_drop", "append_drop", "gap_marks"), 0))
    pages_used: int = 0
    descs_used: int = 0

    def enable(self, slot):
        self.next_slot = slot & SLOT_MASK

    def append(self, section):
        """File a committed section; return False when it is dropped at append."""
        key = (section.port, section.flow)
        if ((section.release_slot - self.next_slot) & SLOT_MASK) > APPEND_WINDOW:
            self.counters["append_drop"] += 1
            self.append_pending.add(key)
            return False
        section.gap |= int(key in self.append_pending)
        self.append_pending.discard(key)
        self.wheel.setdefault(section.release_slot & 0xFF, []).append(section)
        self.pages_used += section.pages
        self.descs_used += section.descriptors
        return True

    def due(self, slot):
        return ((slot - self.next_slot) & SLOT_MASK) <= 32767

    def start_slot(self, slot):
        """Start the next slot if it is due; return (released, dropped) or None."""
        if not self.due(slot):
            return None
        lateness = (slot - self.next_slot) & SLOT_MASK
        sections = self.wheel.pop(self.next_slot & 0xFF, [])
        self.next_slot = (self.next_slot + 1) & SLOT_MASK
        released, dropped = [], []
        for section in sections:
            key = (section.port, section.flow)
            self.pages_used -= section.pages
            self.descs_used -= section.descriptors
            if lateness > self.grace:
                dropped.append(section)
                self.release_pending.add(key)
                self.counters["late_drop"] += 1
            else:
                section.gap |= int(key in self.release_pending)
                self.release_pending.discard(key)
                released.append(section)
                self.counters["released"] += 1
                self.counters["gap_marks"] += section.gap
        return released, dropped

    def run_until(self, slot):
        """Start every due slot with the output flowing; return released sections."""
        out = []
        while True:
            step = self.start_slot(slot)
            if step is None:
                return out
            out += step[0]


def beats(section):
    """Stream beats of a section: (tdata as int, tkeep, tlast, tuser)."""
    data = section.data
    result = []
    for start in range(0, len(data), 32):
        chunk = data[start:start + 32]
        tdata = int.from_bytes(chunk, "little")
        tkeep = (1 << len(chunk)) - 1
        tlast = int(start + 32 >= len(data))
        tuser = (section.port & 7) | (section.gap << 3)
        result.append((tdata, tkeep, tlast, tuser))
    return result


# Known-answer vectors for the testbench

def write_cases(path, seed=7):
    rng = random.Random(seed)
    lines = ["// Generated by model/fhr_model.py --cases; do not edit.",
             "// Known answers for the testbench's header, BIP and CRC functions."]
    headers = [(rng.getrandbits(10), rng.getrandbits(9)) for _ in range(16)]
    lines.append(f"{len(headers):016x}")
    for onu_id, ind in headers:
        data = (onu_id << 9) | ind
        lines.append(f"{data:016x} {burst_header(onu_id, ind):016x}")
    xgems = [(rng.getrandbits(14), rng.getrandbits(2), rng.getrandbits(16),
              rng.getrandbits(1), rng.getrandbits(18)) for _ in range(16)]
    lines.append(f"{len(xgems):016x}")
    for pli, key_index, port_id, lf, options in xgems:
        data = (pli << 37) | (key_index << 35) | (port_id << 19) | (options << 1) | lf
        lines.append(f"{data:016x} {xgem_header(pli, key_index, port_id, lf, options):016x}")
    messages = [bytes(rng.getrandbits(8) for _ in range(n)) for n in (1, 3, 9, 60, 61, 127)]
    messages.insert(0, b"123456789")
    lines.append(f"{len(messages):016x}")
    for message in messages:
        padded = message + bytes(-len(message) % 8)
        packed = [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]
        lines.append(f"{len(message):016x} " + " ".join(f"{w:016x}" for w in packed)
                     + f" {crc32(message):016x}")
    words = [rng.getrandbits(32) for _ in range(9)]
    lines.append(f"{len(words):016x} " + " ".join(f"{w:016x}" for w in words)
                 + f" {bip32(words):016x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Self-test

def poly_mod(value, divisor):
    width = divisor.bit_length()
    while value.bit_length() >= width:
        value ^= divisor << (value.bit_length() - width)
    return value


def selftest():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    check("crc32 check value", crc32(b"123456789") == 0xCBF43926)
    section = make_section(0x1234, 7, bytes(range(50)))
    frame = make_frame(section)
    check("fcs residue", fcs_ok(frame))
    check("fcs detects a flipped bit", not fcs_ok(frame[:5] + bytes([frame[5] ^ 1]) + frame[6:]))

    rng = random.Random(1)
    for _ in range(50):
        data = rng.getrandbits(51)
        header = (data << 13) | hec13(data, 51)
        check("xgem hec", hec_ok(header, 51))
        for bit in range(64):
            if hec_ok(header ^ (1 << bit), 51):
                check(f"xgem hec single error {bit}", False)
    check("burst hec", hec_ok(burst_header(0x155, 0x0AA), 19))
    check("burst header example", burst_header(5, 0) == 0x014013F1)
    check("xgem header example", xgem_header(64, 0, 0x105, 1) == 0x010001050000363A)
    for data, nbits in ((0x2AAAA, 19), (rng.getrandbits(51), 51)):
        codeword = (data << 12) | (hec13(data, nbits) >> 1)
        check("hec codeword divisible by x^12+x^10+x^8+x^5+x^4+x^3+1",
              poly_mod(codeword, 0b1010100111001) == 0)

    # Three frames, one cut across two bursts of one site
    sections = [make_section(0x100 + n, n, bytes(rng.getrandbits(8) for _ in range(60 + 37 * n)))
                for n in range(3)]
    frames = [make_frame(s) for s in sections]
    cut = fragment(frames[2], [41])
    first = Burst(1, [XgemFrame(0x10, frames[0]), XgemFrame(0x11, frames[1]),
                      XgemFrame(0x12, cut[0], lf=0), XgemFrame(IDLE_PORT_ID, b"")])
    second = Burst(1, [XgemFrame(0x12, cut[1])])
    halves = ddr_halves(first.words(), start_on_falling=True) + [(0, 0, 0)] * 3
    halves += ddr_halves(second.words())
    captured = capture(halves)
    check("capture", captured == [first.words(), second.words()])
    partition = Partition(port=2)
    out = partition.burst(captured[0], 100) + partition.burst(captured[1], 101)
    check("reassembly", [s.data for s in out] == sections)
    check("release slots", [s.release_slot for s in out] == [104, 104, 105])

    # Bad frame of twelve pages ends with all its pages free
    long_section = make_section(0x200, 0, bytes(1500 - 22))
    bad = bytearray(make_frame(long_section))
    bad[700] ^= 0x40
    pieces = fragment(bytes(bad), [600, 600])
    partition.burst(Burst(2, [XgemFrame(0x20, pieces[0], lf=0)]).words(), 102)
    check("open pages", partition.context_pages() == 5)
    partition.burst(Burst(2, [XgemFrame(0x20, p, lf=int(i == 2)) for i, p in
                              enumerate(pieces[1:], 1)]).words(), 103)
    check("bad long frame frees its pages", partition.context_pages() == 0
          and partition.counters["fcs_err"] == 1)

    check_case3(check)
    check_case4(check)

    tail = beats(Section(5, bytes(range(70)), 1, 1, 0, 1, 0, 0, 0))
    check("beats", [b[1] for b in tail] == [0xFFFFFFFF, 0xFFFFFFFF, 0x3F]
          and [b[2] for b in tail] == [0, 0, 1] and tail[0][3] == 0x0D)

    for name in failures:
        print(f"FAIL {name}")
    print("SELFTEST PASS" if not failures else "SELFTEST FAIL")
    return not failures


def check_case3(check):
    """Drop at append marks the flow's next appended section, not its next released one."""
    top = Top(grace=63)
    partition = Partition(port=0, hold=192, budget=300)
    base = 1000
    top.enable(base)
    released = []
    stall_from, stall_to = base + 64, base + 140
    for slot in range(base, base + 500):
        if not stall_from <= slot < stall_to:
            released += top.run_until(slot)
        if slot == stall_from:
            top.start_slot(slot)
        if (slot - base) % 4 == 0 and slot < base + 200:
            seq = (slot - base) // 4
            section = make_section(0x300, seq, bytes(40))
            words = Burst(3, [XgemFrame(0x30, make_frame(section))]).words()
            for committed in partition.burst(words, slot):
                top.append(committed)
    seqs = [s.seq_id for s in released]
    marked = [s.seq_id for s in released if s.gap]
    missing = sorted(set(range(50)) - set(seqs))
    check("case 3 drops at append", top.counters["append_drop"] == len(missing) > 0)
    check("case 3 mark follows the gap", marked == [missing[-1] + 1])
    check("case 3 order", seqs == sorted(seqs))


def check_case4(check):
    """A section filed into the slot after a prefetched empty slot leaves in that slot."""
    top = Top(grace=8)
    top.enable(100)
    check("case 4 slot 100", top.run_until(100) == [])
    check("case 4 slot 101", top.run_until(101) == [])
    section = Section(1, bytes(64), 1, 0, 0, 0, 100, 100, 102)
    check("case 4 append", top.append(section))
    check("case 4 release", top.run_until(102) == [section] and top.pages_used == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", metavar="FILE", help="write known-answer vectors")
    args = parser.parse_args()
    if args.cases:
        write_cases(args.cases)
    if args.selftest:
        return 0 if selftest() else 1
    if not args.cases:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
