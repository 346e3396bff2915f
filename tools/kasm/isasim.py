#!/usr/bin/env python3
# Instruction-set simulator of the classification engine

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import isa  # noqa: E402

# frame classes
OTHER, ARP, IPV4_TCP, IPV4_UDP, IPV4_ICMP, IPV4_OTHER = range(6)
IPV6_TCP, IPV6_UDP, IPV6_ICMP, IPV6_OTHER = range(6, 10)
IP_BAD, IP_FRAG, L4_SHORT, TAGS = range(10, 14)
CLASS_NAMES = ["OTHER", "ARP", "IPV4_TCP", "IPV4_UDP", "IPV4_ICMP", "IPV4_OTHER",
               "IPV6_TCP", "IPV6_UDP", "IPV6_ICMP", "IPV6_OTHER", "IP_BAD",
               "IP_FRAG", "L4_SHORT", "TAGS"]
TAG_TYPES = (0x8100, 0x88A8)

FORWARD, DROP, FAULT = 0, 1, 2
VERDICT_NAMES = ["forward", "drop", "fault"]

LINK_WORDS = 0x20000
HOST_OFFSET = 0x10000
SLOT_BYTES = 128


class Descriptor:
    def __init__(self, frame_class, tagged, vid, proto, payload_length, l3_base, l4_base, length):
        self.frame_class = frame_class
        self.tagged = tagged
        self.vid = vid
        self.proto = proto
        self.payload_length = payload_length
        self.l3_base = l3_base
        self.l4_base = l4_base
        self.length = length

    @property
    def dclass(self):
        return self.frame_class | (16 if self.tagged else 0)

    def __repr__(self):
        return (f"Descriptor({CLASS_NAMES[self.frame_class]}{' tagged' if self.tagged else ''} "
                f"vid={self.vid} proto={self.proto} payload={self.payload_length} "
                f"l3={self.l3_base} l4={self.l4_base} length={self.length})")


def be16(frame, offset):
    return (frame[offset] << 8) | frame[offset + 1]


def ones_complement_sum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse(frame):
    """Header dispatch parse of a frame given with its FCS."""
    length = len(frame)
    ethertype = be16(frame, 12)
    tags = 0
    vid = 0
    if ethertype in TAG_TYPES:
        vid = be16(frame, 14) & 0xFFF
        ethertype = be16(frame, 16)
        tags = 1
        if ethertype in TAG_TYPES:
            ethertype = be16(frame, 20)
            tags = 2
    l3 = 14 + 4 * tags
    tagged = tags > 0

    # class and layer 4 offset
    frame_class = OTHER
    proto = 0
    payload = 0
    l4 = None
    if tags == 2 and ethertype in TAG_TYPES:
        frame_class = TAGS
    elif ethertype == 0x0806:
        frame_class = ARP
    elif ethertype == 0x0800:
        version = frame[l3]
        ihl = (version & 15) * 4
        total = be16(frame, l3 + 2)
        if (version >> 4 != 4 or ihl < 20 or total < ihl or l3 + total > length - 4
                or ones_complement_sum(frame[l3:l3 + ihl]) != 0xFFFF):
            frame_class = IP_BAD
        elif be16(frame, l3 + 6) & 0x3FFF:
            frame_class = IP_FRAG
        else:
            proto = frame[l3 + 9]
            l4 = l3 + ihl
            payload = total - ihl
            frame_class = layer4_class(proto, payload, 4)
    elif ethertype == 0x86DD:
        plen = be16(frame, l3 + 4)
        if frame[l3] >> 4 != 6 or l3 + 40 + plen > length - 4:
            frame_class = IP_BAD
        elif frame[l3 + 6] == 44:
            frame_class = IP_FRAG
        else:
            proto = frame[l3 + 6]
            l4 = l3 + 40
            payload = plen
            frame_class = layer4_class(proto, payload, 6)

    if l4 is None:
        proto = payload = 0
        l4_base = l3 + 2
    else:
        l4_base = l4 + 2
    return Descriptor(frame_class, tagged, vid, proto, payload, l3 + 2, l4_base, length)


def layer4_class(proto, payload, version):
    v6 = version == 6
    if proto == 6:
        return L4_SHORT if payload < 20 else (IPV6_TCP if v6 else IPV4_TCP)
    if proto == 17:
        return L4_SHORT if payload < 8 else (IPV6_UDP if v6 else IPV4_UDP)
    if proto == (58 if v6 else 1):
        return L4_SHORT if payload < 4 else (IPV6_ICMP if v6 else IPV4_ICMP)
    return IPV6_OTHER if v6 else IPV4_OTHER


# ----------------------------------------------------------------------------
# images

def read_program(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if len(line) != 36:
            raise ValueError(f"{path}:{number}: expected 36 hex digits")
        words.append(int(line, 16))
    if len(words) != isa.STORE_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {isa.STORE_WORDS}")
    return words


def read_rules(path):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line) != 8:
            raise ValueError(f"{path}:{number}: expected 8 hex digits")
        words.append(int(line, 16))
    if len(words) != 8 * 1024:
        raise ValueError(f"{path}: {len(words)} words, expected 8192")
    return words


def read_sram(path):
    sram = {}
    if path is None:
        return sram
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: expected 'address data'")
        address, data = int(parts[0], 16), int(parts[1], 16)
        if address >= 1 << 19 or data >= 1 << 32:
            raise ValueError(f"{path}:{number}: address or data out of range")
        sram[address] = data
    return sram


def read_frames(path, stamps=False):
    """(port, frame) pairs, or (port, stamp, frame) with stamps, which default to 0."""
    frames = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        port, _, data = line.partition(" ")
        port = int(port)
        if not 0 <= port < 8:
            raise ValueError(f"{path}:{number}: port {port} is not 0 to 7")
        stamp = 0
        data = data.strip()
        if data.startswith("@"):
            text, _, data = data[1:].partition(" ")
            if not text.isdigit() or int(text) >> 32:
                raise ValueError(f"{path}:{number}: stamp '{text}' is not 0 to 2^32 - 1")
            stamp = int(text)
        frame = bytes.fromhex("".join(data.split()))
        frames.append((port, stamp, frame) if stamps else (port, frame))
    return frames


def parse_policer(text):
    """INDEX:SHIFT:BURST:CREDIT:STAMP, as the --policer option gives it."""
    fields = text.split(":")
    if len(fields) != 5 or not all(field.isdigit() for field in fields):
        raise ValueError(f"policer '{text}' is not INDEX:SHIFT:BURST:CREDIT:STAMP")
    index, shift, burst, credit, stamp = (int(field) for field in fields)
    if index >= isa.POLICERS or shift >= 32 or max(burst, credit, stamp) >> 32:
        raise ValueError(f"policer '{text}' is out of range")
    return index, isa.Policer(shift, burst, credit, stamp)


# ----------------------------------------------------------------------------
# engine

class ProgramFault(Exception):
    pass


class UndefinedRead(Exception):
    """A register read before any write: a program bug, not an engine fault."""


class Result:
    def __init__(self, verdict, rule, issued, writes, fault=None, trace=None, state=None,
                 policed=None):
        self.verdict = verdict
        self.rule = rule
        self.issued = issued
        self.writes = writes
        self.fault = fault
        self.trace = trace or []
        self.state = state
        self.policed = policed or []

    def __repr__(self):
        return (f"Result({VERDICT_NAMES[self.verdict]} rule={self.rule} issued={self.issued}"
                f"{' fault=' + self.fault if self.fault else ''})")


class Engine:
    def __init__(self, program, rules, sram=None, slot_fill=0xA5, key=None, policers=None):
        self.program = program
        self.rules = rules
        self.sram = dict(sram or {})
        self.slot_fill = slot_fill
        self.key = list(key) if key else isa.default_hash_key()
        self.policers = policers if policers is not None else isa.reset_policers()

    def police(self, index, stamp, length):
        return self.policers[index].update(stamp, length)

    def lookup(self, table, key, port):
        word = self.rules[table * 1024 + (key & 0x3FF)]
        hit = (word >> 31) & 1 and ((word >> 25) & 0x3F) == (key >> 10) & 0x3F
        allowed = hit and (word >> (17 + port)) & 1
        return (word & 0x7FFF0FFF) | (hit << 31) | (allowed << 15)

    def slot(self, frame):
        data = bytearray((self.slot_fill + 7 * index) & 0xFF for index in range(SLOT_BYTES))
        body = bytes(2) + frame[:SLOT_BYTES - 2]
        data[:len(body)] = body
        return bytes(data)

    def run(self, port, frame, stamp=0, descriptor=None):
        descriptor = descriptor or parse(frame)
        link = port // 2
        state = {
            "pc": 0, "f": 0, "r": 0, "stack": [], "regs": [0] + [None] * 31,
            "l3": descriptor.l3_base, "l4": descriptor.l4_base, "lock": None,
        }
        dclass = ((port & 1) << 28) | (descriptor.vid << 16) | (descriptor.proto << 8) | descriptor.dclass
        dlen = (descriptor.payload_length << 16) | descriptor.length
        slot = self.slot(frame)
        writes = []
        trace = []
        policed = []
        issued = 0
        try:
            while True:
                if issued >= isa.MAX_ISSUES:
                    raise ProgramFault("more than 64 issued instructions")
                pc = state["pc"]
                trace.append(pc)
                issued += 1
                outcome = self.step(state, isa.decode(self.program[pc]), port, link,
                                    dclass, dlen, stamp, slot, writes, policed)
                if outcome is not None:
                    return Result(outcome[0], outcome[1], issued, writes, trace=trace, state=state,
                                  policed=policed)
        except ProgramFault as fault:
            return Result(FAULT, isa.RULE_FAULT, issued, writes, fault=str(fault), trace=trace,
                          state=state, policed=policed)

    def step(self, state, w, port, link, dclass, dlen, stamp, slot, writes, policed):
        regs = state["regs"]

        def register(number):
            if regs[number] is None:
                raise UndefinedRead(f"r{number} read before written at 0x{state['pc']:03x}")
            return regs[number]

        # Fault on a reserved code even in a field that this word does not
        # use, so no word passes here that the engine might fault.
        if isa.reserved_fields(w):
            raise ProgramFault("reserved encoding")

        # header extract
        x = 0
        if w["xen"]:
            base = (0, state["l3"], state["l4"])[w["xbase"]]
            address = (base + w["xoff"]) % SLOT_BYTES
            lane = address % 4
            size = w["xsize"] + 1
            if lane + size > 4:
                raise ProgramFault("misaligned extract")
            for index in range(size):
                x = (x << 8) | slot[address + index]

        def source(code):
            if code == isa.SRC_RA:
                return register(w["ra"])
            return (None, x, state["r"], dclass, dlen, stamp, state["f"], 0)[code]

        # ALU, evaluated only where its result is used
        side = w["side"]
        cached = []

        def alu_result():
            if not cached:
                operation = isa.ALU_OPS[w["aop"]]
                a = source(w["asel"])
                b = None
                if operation not in isa.ALU_UNARY:
                    imm = w["imm"]
                    b = (lambda: register(w["rb"]), lambda: imm, lambda: imm << 16,
                         lambda: imm | (0xFFFF0000 if imm & 0x8000 else 0))[w["bsel"]]()
                cached.append(alu(operation, a, b, w["sh"], state["f"], self.key) & 0xFFFFFFFF)
            return cached[0]

        # key, data or rule source, with R as it was before this word
        old_r = state["r"]

        def side_source():
            keysel = w["keysel"]
            if keysel == isa.KEY_ALU:
                return alu_result()
            if keysel == isa.KEY_X:
                return x
            if keysel == isa.KEY_RB:
                return register(w["rb"])
            return old_r

        # condition
        condition = 0
        cop = w["cop"]
        if cop != isa.COP_NONE:
            value = source(w["csel"])
            if cop == isa.COP_GTU:
                condition = int(value > register(w["rb"]))
            else:
                shift = 16 if w["chalf"] else 0
                a16 = (value >> shift) & w["cmask"]
                if cop in (isa.COP_EQB, isa.COP_NEB):
                    b16 = (register(w["rb"]) >> shift) & w["cmask"]
                    condition = int((a16 == b16) == (cop == isa.COP_EQB))
                else:
                    condition = int({isa.COP_EQ: a16 == w["cval"], isa.COP_NE: a16 != w["cval"],
                                     isa.COP_LT: a16 < w["cval"], isa.COP_GE: a16 >= w["cval"]}[cop])

        # next address
        pc = state["pc"]
        sop = w["sop"]
        following = (pc + 1) % isa.STORE_WORDS
        if sop == isa.SOP_NEXT:
            next_pc = following
        elif sop == isa.SOP_JUMP:
            next_pc = w["target"]
        elif sop == isa.SOP_BRT:
            next_pc = w["target"] if condition else following
        elif sop == isa.SOP_BRF:
            next_pc = following if condition else w["target"]
        elif sop == isa.SOP_CALL:
            if len(state["stack"]) >= isa.MAX_STACK:
                raise ProgramFault("return stack overflow")
            state["stack"].append(following)
            next_pc = w["target"]
        elif sop == isa.SOP_RET:
            if not state["stack"]:
                raise ProgramFault("return stack underflow")
            next_pc = state["stack"].pop()
        else:
            index = 0
            if w["mw"]:
                index = (source(w["msel"]) >> w["msh"]) & ((1 << w["mw"]) - 1)
            if w["mcond"]:
                index |= condition << w["mw"]
            next_pc = w["target"] | index

        # side operation
        keyed = side in (isa.SIDE_TABLE, isa.SIDE_FLOCK, isa.SIDE_SREAD, isa.SIDE_SWRITE,
                         isa.SIDE_POLICE)
        key = side_source() if keyed else 0
        outcome = None
        if side == isa.SIDE_TABLE:
            new_r = self.lookup(w["table"], key & 0xFFFF, port)
        elif side == isa.SIDE_FLOCK:
            if state["lock"] is not None:
                raise ProgramFault("FLOCK while holding a lock")
            state["lock"] = link * LINK_WORDS + (key & 0xFFFF)
            new_r = self.sram.get(state["lock"], 0)
        elif side == isa.SIDE_SREAD:
            new_r = self.sram.get(link * LINK_WORDS + HOST_OFFSET + (key & 0xFFFF), 0)
        elif side == isa.SIDE_POLICE:
            length = dlen & 0x7FF
            new_r = self.police(key & 15, stamp, length)
            policed.append((key & 15, stamp, length, new_r))
        elif side == isa.SIDE_SWRITE:
            if state["lock"] is None:
                raise ProgramFault("SWRITE without a lock")
            self.sram[state["lock"]] = key
            writes.append((state["lock"], key))
            state["lock"] = None
        elif side == isa.SIDE_END:
            endcond = w["endcond"]
            if endcond == isa.END_ALWAYS or (endcond == isa.END_IF_TRUE) == bool(condition):
                rule = (side_source() if w["rulesel"] else w["cval"]) & 0xFFF
                state["lock"] = None
                outcome = (w["verdict"], rule)

        # write back
        if w["rd"] == isa.RD_L4:
            state["l4"] = alu_result() & 0x7F
        elif w["rd"]:
            regs[w["rd"]] = alu_result()
        if w["setf"]:
            state["f"] = condition
        if side in isa.SIDE_WAITS:
            state["r"] = new_r
        state["pc"] = next_pc
        return outcome


def alu(operation, a, b, sh, f, key):
    if operation == "pass":
        return a
    if operation == "add":
        return a + b
    if operation == "sub":
        return a - b
    if operation == "and":
        return a & b
    if operation == "or":
        return a | b
    if operation == "xor":
        return a ^ b
    if operation == "rotm":
        return isa.rotate_right(a, sh) & b
    if operation == "minu":
        return min(a, b)
    if operation == "maxu":
        return max(a, b)
    if operation == "hash":
        return isa.hash_word(a, b, key)
    if operation == "self":
        return a if f else b
    if operation == "swapf":
        return a if f else isa.rotate_right(a, 16)
    if operation == "shl":
        return a << (b & 31)
    if operation == "shr":
        return a >> (b & 31)
    raise ProgramFault("reserved ALU operation")


def write_sram(path, sram):
    with open(path, "w") as handle:
        for address in sorted(sram):
            if sram[address]:
                handle.write(f"{address:05x} {sram[address]:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run frames through the classification program.")
    parser.add_argument("--program", required=True, help="control store hex, 1,024 words")
    parser.add_argument("--rules", required=True, help="rules.hex, 8,192 words")
    parser.add_argument("--sram", help="sparse SRAM image")
    parser.add_argument("--frames", required=True, help="one frame a line: port [@stamp] hex-bytes")
    parser.add_argument("--hash-key", help="hash key, 128 words, default key when absent")
    parser.add_argument("--policer", action="append", default=[],
                        help="INDEX:SHIFT:BURST:CREDIT:STAMP, replaces the reset state")
    parser.add_argument("--dump-sram", help="write the final nonzero SRAM words")
    parser.add_argument("--dump-policers", help="write the final policer states")
    parser.add_argument("--trace", action="store_true", help="print the issued addresses")
    arguments = parser.parse_args(argv)
    try:
        key = isa.read_hash_key(arguments.hash_key) if arguments.hash_key else None
        policers = isa.reset_policers()
        for text in arguments.policer:
            index, policer = parse_policer(text)
            policers[index] = policer
        engine = Engine(read_program(arguments.program), read_rules(arguments.rules),
                        read_sram(arguments.sram), key=key, policers=policers)
        frames = read_frames(arguments.frames, stamps=True)
    except (OSError, ValueError) as error:
        print(f"isasim: {error}", file=sys.stderr)
        return 1
    for index, (port, stamp, frame) in enumerate(frames):
        try:
            result = engine.run(port, frame, stamp=stamp)
        except UndefinedRead as error:
            print(f"isasim: frame {index}: {error}", file=sys.stderr)
            return 1
        print(f"{index} {result.verdict} {result.rule} {result.issued}")
        if arguments.trace:
            print("  " + " ".join(f"{pc:03x}" for pc in result.trace))
    if arguments.dump_sram:
        write_sram(arguments.dump_sram, engine.sram)
    if arguments.dump_policers:
        with open(arguments.dump_policers, "w") as handle:
            for index, policer in enumerate(engine.policers):
                handle.write(f"{index} " + " ".join(str(field) for field in policer.state()) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
