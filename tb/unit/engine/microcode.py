# Microcode words and a reference interpreter for the engine unit tests

FIELDS = {
    "target": (0, 10), "sop": (10, 3), "msel": (13, 3), "msh": (16, 5),
    "mw": (21, 3), "mcond": (24, 1), "cop": (25, 3), "csel": (28, 3),
    "chalf": (31, 1), "setf": (32, 1), "cmask": (33, 16), "cval": (49, 16),
    "aop": (65, 4), "asel": (69, 3), "ra": (72, 5), "bsel": (77, 2),
    "rb": (79, 5), "rd": (84, 5), "sh": (89, 5), "imm": (94, 16),
    "xen": (110, 1), "xbase": (111, 2), "xoff": (113, 7), "xsize": (120, 2),
    "side": (122, 3), "table": (125, 3), "keysel": (128, 2),
    "verdict": (130, 1), "rulesel": (131, 1), "endcond": (132, 2),
    "reserved": (134, 10),
}

SOURCES = ["RA", "X", "R", "DCLASS", "DLEN", "DSTAMP", "F", "ZERO"]
AOPS = ["PASS", "ADD", "SUB", "AND", "OR", "XOR", "ROTM", "MINU", "MAXU",
        "HASH", "SELF", "SWAPF", "SHL", "SHR"]
COPS = ["NONE", "EQ", "NE", "LT", "GE", "EQB", "NEB", "GTU"]
SOPS = ["NEXT", "JUMP", "BRT", "BRF", "CALL", "RET", "MWAY"]
SIDES = ["NONE", "TABLE", "FLOCK", "SREAD", "SWRITE", "END", "POLICE"]

MASK32 = 0xFFFFFFFF
FAULT_RULE = 13


def encode(fields):
    word = 0
    for name, value in fields.items():
        if name == "label":
            continue
        lsb, width = FIELDS[name]
        if value < 0 or value >= (1 << width):
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << lsb
    return word


def decode(word):
    return {name: (word >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in FIELDS.items()}


def op(**kw):
    """One instruction with symbolic names for the coded fields."""
    fields = {}
    label = kw.pop("label", None)
    for name, value in kw.items():
        if isinstance(value, str) and name in ("asel", "csel", "msel"):
            value = SOURCES.index(value)
        elif isinstance(value, str) and name == "aop":
            value = AOPS.index(value)
        elif isinstance(value, str) and name == "cop":
            value = COPS.index(value)
        elif isinstance(value, str) and name == "sop":
            value = SOPS.index(value)
        elif isinstance(value, str) and name == "side":
            value = SIDES.index(value)
        fields[name] = value
    if label is not None:
        fields["label"] = label
    return fields


def assemble(program):
    """Resolve labels (strings in target) and place words; a dict entry
    with 'at' moves the location counter."""
    words = {}
    labels = {}
    address = 0
    placed = []
    for item in program:
        if "at" in item:
            address = item["at"]
            if "label" in item:
                labels[item["label"]] = address
            continue
        if "label" in item:
            labels[item["label"]] = address
        placed.append((address, item))
        address += 1
    for address, item in placed:
        fields = dict(item)
        fields.pop("label", None)
        if isinstance(fields.get("target"), str):
            fields["target"] = labels[fields["target"]]
        words[address] = encode(fields)
    return words


def mix32(value):
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    return value ^ (value >> 16)


# the key present until the host writes one
DEFAULT_KEY = [[mix32(((16 * n + i + 1) * 0x9E3779B9) & MASK32) for i in range(16)]
               for n in range(8)]


def hash_word(state, word):
    value = state ^ word
    result = 0
    for n in range(8):
        result ^= DEFAULT_KEY[n][(value >> (4 * n)) & 15]
    return result


def rotate_right(value, amount):
    amount &= 31
    return ((value >> amount) | (value << (32 - amount))) & MASK32


class Frame:
    def __init__(self, slot, port, seq, length, stamp, cls, vid, proto,
                 payload, l3, l4, header):
        self.slot, self.port, self.seq = slot, port, seq
        self.length, self.stamp, self.cls, self.vid = length, stamp, cls, vid
        self.proto, self.payload, self.l3, self.l4 = proto, payload, l3, l4
        self.header = bytes(header).ljust(128, b"\0")[:128]

    def descriptor(self):
        return (self.slot | self.port << 4 | self.seq << 5 | self.length << 11
                | self.stamp << 22 | self.cls << 54 | self.vid << 59
                | self.proto << 71 | self.payload << 79 | self.l3 << 90
                | self.l4 << 97)


class Machine:
    """Runs one frame to its end, one instruction at a time, as the
    instruction set defines it."""

    def __init__(self, words, tables, sram, bad_addresses):
        self.words = words
        self.tables = tables
        self.sram = sram
        self.bad = bad_addresses

    def run(self, frame, registers):
        events = []
        pc, flag, stack, result = 0, 0, [], 0
        l4 = frame.l4
        lock = None
        pending_fault = False
        issued = 0
        regs = registers

        def finish(verdict, rule):
            return {"verdict": verdict, "rule": rule, "events": events,
                    "issued": issued}

        while True:
            issued += 1
            w = decode(self.words.get(pc, 0))
            base = [0, frame.l3, l4, 0][w["xbase"]]
            byte = (base + w["xoff"]) % 128
            lane = byte % 4
            fault = (pending_fault or w["reserved"] or w["aop"] >= 14
                     or w["sop"] == 7 or w["side"] == 7 or w["xbase"] == 3
                     or w["mw"] > 5 or w["endcond"] == 3
                     or (w["xen"] and lane + w["xsize"] > 3)
                     or (w["sop"] == 4 and len(stack) == 8)
                     or (w["sop"] == 5 and len(stack) == 0)
                     or (w["side"] == 2 and lock is not None)
                     or (w["side"] == 4 and lock is None)
                     or issued > 64)
            if fault:
                return finish(2, FAULT_RULE)

            def register(n):
                if n == 0:
                    return 0
                if n == 31:
                    return l4
                if regs[n] is None:
                    raise RuntimeError(f"program reads undefined r{n} at {pc}")
                return regs[n]

            extract = 0
            if w["xen"]:
                word_address = byte & ~3
                word = int.from_bytes(frame.header[word_address:word_address + 4], "big")
                extract = (word >> (8 * (3 - lane - w["xsize"]))) & ((1 << (8 * (w["xsize"] + 1))) - 1)

            def source(code):
                return [register(w["ra"]), extract, result,
                        frame.port << 28 | frame.vid << 16 | frame.proto << 8 | frame.cls,
                        frame.payload << 16 | frame.length, frame.stamp, flag, 0][code]

            a = source(w["asel"])
            rb = register(w["rb"])
            b = [rb, w["imm"], w["imm"] << 16,
                 w["imm"] | (0xFFFF0000 if w["imm"] & 0x8000 else 0)][w["bsel"]]
            aop = w["aop"]
            if aop == 0:
                alu = a
            elif aop == 1:
                alu = (a + b) & MASK32
            elif aop == 2:
                alu = (a - b) & MASK32
            elif aop == 3:
                alu = a & b
            elif aop == 4:
                alu = a | b
            elif aop == 5:
                alu = a ^ b
            elif aop == 6:
                alu = rotate_right(a, w["sh"]) & b
            elif aop == 7:
                alu = min(a, b)
            elif aop == 8:
                alu = max(a, b)
            elif aop == 9:
                alu = hash_word(a, b)
            elif aop == 10:
                alu = a if flag else b
            elif aop == 11:
                alu = a if flag else rotate_right(a, 16)
            elif aop == 12:
                alu = (a << (b & 31)) & MASK32
            else:
                alu = a >> (b & 31)

            c = source(w["csel"])
            shift = 16 if w["chalf"] else 0
            a16 = (c >> shift) & 0xFFFF & w["cmask"]
            b16 = (rb >> shift) & 0xFFFF & w["cmask"]
            cop = w["cop"]
            condition = [False, a16 == w["cval"], a16 != w["cval"],
                         a16 < w["cval"], a16 >= w["cval"], a16 == b16,
                         a16 != b16, c > rb][cop]

            sop = w["sop"]
            following = (pc + 1) % 1024
            if sop == 0:
                next_pc = following
            elif sop in (1, 4):
                next_pc = w["target"]
            elif sop == 2:
                next_pc = w["target"] if condition else following
            elif sop == 3:
                next_pc = following if condition else w["target"]
            elif sop == 5:
                next_pc = stack[-1]
            else:
                index = (source(w["msel"]) >> w["msh"]) & ((1 << w["mw"]) - 1)
                if w["mcond"] and condition:
                    index |= 1 << w["mw"]
                next_pc = w["target"] | index

            side_value = [alu, extract, rb, result][w["keysel"]]
            key = side_value & 0xFFFF
            side = w["side"]

            if side == 5:
                ends = [True, condition, not condition][w["endcond"]]
                if ends:
                    rule = (side_value & 0xFFF) if w["rulesel"] else (w["cval"] & 0xFFF)
                    return finish(w["verdict"], rule)

            # commit
            if 1 <= w["rd"] <= 30:
                regs[w["rd"]] = alu
            elif w["rd"] == 31:
                l4 = alu & 0x7F
            if w["setf"]:
                flag = int(condition)
            if sop == 4:
                stack.append(following)
            elif sop == 5:
                stack.pop()
            pc = next_pc

            if side == 1:
                events.append(("T", w["table"], key, frame.port))
                result = self.tables[w["table"]].get(key, 0)
            elif side == 2:
                events.append(("R", key))
                lock = key
                if key in self.bad:
                    pending_fault = True
                else:
                    result = self.sram.get(key, 0)
            elif side == 3:
                address = 0x10000 | key
                events.append(("R", address))
                if address in self.bad:
                    pending_fault = True
                else:
                    result = self.sram.get(address, 0)
            elif side == 6:
                # the testbench passes every policed frame
                events.append(("P", key & 15, frame.length, frame.stamp))
                result = 1
            elif side == 4:
                events.append(("W", lock, side_value))
                self.sram[lock] = side_value
                lock = None
