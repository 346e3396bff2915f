#!/usr/bin/env python3
# Engine unit test cases

import os
import random
import sys

from microcode import Frame, Machine, assemble, op, MASK32

OUTPUT = sys.argv[1] if len(sys.argv) > 1 else "build/engine/cases"


# building blocks

def emit(register, table=0):
    """Show a register to the testbench as two table keys, low half first."""
    return [
        op(side="TABLE", table=table, keysel=2, rb=register),
        op(aop="SHR", ra=register, bsel=1, imm=16, side="TABLE", table=table),
    ]


def load(register, offset, size=4, base=0):
    """Extract size bytes at offset from a base into a register."""
    return op(xen=1, xbase=base, xoff=offset, xsize=size - 1, asel="X", rd=register)


def end(rule, verdict=0, **kw):
    return op(side="END", cval=rule, verdict=verdict, **kw)


def make_frame(slot, seq, header, port=0, cls=0, vid=0, proto=0, payload=0,
               length=64, stamp=0, l3=16, l4=36):
    return Frame(slot, port, seq, length, stamp, cls, vid, proto, payload,
                 l3, l4, header)


def write_case(name, program, frames, tables=None, sram=None, bad=(),
               options=None, lock_key=None, passes=()):
    words = assemble(program)
    tables = tables or [dict() for _ in range(8)]
    initial = dict(sram or {})
    machine = Machine(words, tables, dict(initial), set(bad))
    results = [machine.run(frame, [0] + [None] * 31) for frame in frames]

    directory = os.path.join(OUTPUT, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "program.hex"), "w") as out:
        for address in sorted(words):
            out.write(f"{address:x} {words[address]:036x}\n")
    with open(os.path.join(directory, "frames.txt"), "w") as out:
        for f in frames:
            out.write(f"{f.slot} {f.port} {f.seq} {f.length} {f.descriptor():x} {f.header.hex()}\n")
    with open(os.path.join(directory, "expect.txt"), "w") as out:
        for index, r in enumerate(results):
            out.write(f"{index} {r['verdict']} {r['rule']} {len(r['events'])}\n")
            for e in r["events"]:
                fields = list(e[1:]) + [0] * (4 - len(e))
                out.write(f"{e[0]} {fields[0]:x} {fields[1]:x} {fields[2]:x}\n")
    with open(os.path.join(directory, "tables.txt"), "w") as out:
        for number, table in enumerate(tables):
            for key, data in table.items():
                out.write(f"{number:x} {key:x} {data:x}\n")
    with open(os.path.join(directory, "sram.txt"), "w") as out:
        for address, data in initial.items():
            out.write(f"{address:x} {data:x}\n")
    with open(os.path.join(directory, "bad.txt"), "w") as out:
        for address in bad:
            out.write(f"{address:x}\n")
    with open(os.path.join(directory, "final.txt"), "w") as out:
        for address, data in machine.sram.items():
            out.write(f"{address:x} {data:x}\n")
    with open(os.path.join(directory, "options.txt"), "w") as out:
        for key, value in (options or {}).items():
            out.write(f"{key} {value}\n")
        if lock_key is not None:
            out.write(f"lock_key {lock_key}\nlock_base {initial[lock_key]}\n")
    with open(os.path.join(directory, "passes.txt"), "w") as out:
        for shortest, longest in passes:
            out.write(f"{shortest} {longest}\n")
    faults = sum(1 for r in results if r["verdict"] == 2)
    print(f"{name}: {len(frames)} frames, {faults} faults expected")


def header_with(words):
    data = bytearray(128)
    for index, value in enumerate(words):
        data[4 * index:4 * index + 4] = value.to_bytes(4, "big")
    return bytes(data)


rng = random.Random(7)
SPECIAL = [0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x0000FFFF, 0xFFFF0000,
           0x12345678, 0xDEADBEEF]


def operand_pairs(count):
    pairs = [(a, b) for a in SPECIAL[:5] for b in SPECIAL[:5]]
    pairs += [(a, a) for a in SPECIAL]
    while len(pairs) < count:
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
    return pairs


# ALU with register operands, one block of operations per frame class

def case_alu():
    blocks = [
        ["PASS", "ADD", "SUB", "AND", "OR"],
        ["XOR", "MINU", "MAXU", "HASH", "SHL"],
        ["SHR", "ROTM", "SELF", "SWAPF"],
    ]
    program = [
        load(1, 0), load(2, 4), load(3, 8),
        op(sop="MWAY", msel="DCLASS", mw=2, target="blocks"),
        {"at": 4, "label": "blocks"},
        op(sop="JUMP", target="block0"),
        op(sop="JUMP", target="block1"),
        op(sop="JUMP", target="block2"),
        end(99),
    ]
    for number, names in enumerate(blocks):
        program.append({"at": 32 + 64 * number})
        first = True
        for name in names:
            instruction = dict(aop=name, ra=1, rb=2, rd=4, sh=13)
            if first:
                instruction["label"] = f"block{number}"
                first = False
            if name in ("SELF", "SWAPF"):
                # F comes from bit 0 of word 2 of the header
                program.append(op(cop="EQ", csel="RA", ra=3, cmask=1, cval=1, setf=1))
            program.append(op(**instruction))
            program += emit(4, table=number)
        program.append(end(5 + number))
    frames = []
    for index, (a, b) in enumerate(operand_pairs(60)):
        flag = index & 1
        frames.append(make_frame(index % 16, index % 64, header_with([a, b, flag]),
                                 cls=index % 3))
    write_case("alu", program, frames)


# ALU with immediate operand forms and the rotator amounts

def case_alu_immediate():
    program = [load(1, 0), load(2, 4)]
    checks = [
        dict(aop="ADD", ra=1, bsel=1, imm=0x8001),
        dict(aop="ADD", ra=1, bsel=2, imm=0x8001),
        dict(aop="ADD", ra=1, bsel=3, imm=0x8001),
        dict(aop="AND", ra=1, bsel=3, imm=0x00F0),
        dict(aop="ROTM", ra=1, bsel=3, imm=0xFFFF, sh=1),
        dict(aop="ROTM", ra=1, bsel=3, imm=0xFFFF, sh=31),
        dict(aop="ROTM", ra=1, bsel=2, imm=0x0FF0, sh=8),
        dict(aop="SHL", ra=1, bsel=1, imm=0),
        dict(aop="SHL", ra=1, bsel=1, imm=31),
        dict(aop="SHL", ra=1, bsel=1, imm=0x25),
        dict(aop="SHR", ra=1, bsel=1, imm=1),
        dict(aop="SHR", ra=1, bsel=1, imm=31),
        dict(aop="SHL", ra=1, rb=2),
        dict(aop="SUB", ra=0, bsel=1, imm=1),
    ]
    for check in checks:
        program.append(op(rd=4, **check))
        program += emit(4, table=3)
    program.append(end(7))
    frames = [make_frame(i % 16, i, header_with([a, b]))
              for i, (a, b) in enumerate(operand_pairs(24))]
    write_case("alu_immediate", program, frames)


# conditions on every source, half and mask

def case_conditions():
    tests = [
        dict(cop="EQ", csel="RA", ra=1, cmask=0xFFFF, cval=0x5678),
        dict(cop="EQ", csel="RA", ra=1, chalf=1, cmask=0xFF00, cval=0x1200),
        dict(cop="NE", csel="RA", ra=1, cmask=0x00FF, cval=0x78),
        dict(cop="LT", csel="RA", ra=1, cmask=0xFFFF, cval=0x8000),
        dict(cop="GE", csel="RA", ra=1, chalf=1, cmask=0xFFFF, cval=0x1234),
        dict(cop="EQB", csel="RA", ra=1, rb=2, cmask=0x0FF0),
        dict(cop="NEB", csel="RA", ra=1, rb=2, chalf=1, cmask=0xFFFF),
        dict(cop="GTU", csel="RA", ra=1, rb=2),
        dict(cop="GTU", csel="RA", ra=2, rb=1),
        dict(cop="EQ", csel="X", xen=1, xoff=9, xsize=1, cmask=0xFFFF, cval=0xBEEF),
        dict(cop="EQ", csel="DCLASS", cmask=0x001F, cval=0x13),
        dict(cop="EQ", csel="DCLASS", chalf=1, cmask=0x1FFF, cval=0x1000 | 0x123),
        dict(cop="LT", csel="DLEN", cmask=0x07FF, cval=100),
        dict(cop="GE", csel="DLEN", chalf=1, cmask=0x07FF, cval=20),
        dict(cop="EQ", csel="DSTAMP", chalf=1, cmask=0xFFFF, cval=0xCAFE),
        dict(cop="NONE"),
        dict(cop="EQ", csel="ZERO", cmask=0xFFFF, cval=0),
        dict(cop="EQ", csel="F", cmask=1, cval=1),
        dict(cop="GTU", csel="DSTAMP", rb=1),
    ]
    program = [load(1, 0), load(2, 4)]
    for test in tests:
        program.append(op(setf=1, **test))
        program.append(op(asel="F", rd=5, side="TABLE", table=1, keysel=0))
    program.append(end(8))
    frames = []
    for index in range(40):
        if index % 4 == 0:
            a, b = 0x12345678, 0x12345678
        elif index % 4 == 1:
            a, b = 0x12345678, 0x1234FFFF
        else:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        header = bytearray(header_with([a, b]))
        if index % 3 == 0:
            header[9:11] = b"\xBE\xEF"
        frames.append(make_frame(index % 16, index, bytes(header), port=index & 1,
                                 cls=0x13 if index % 2 else 3, vid=0x123 if index % 5 else 7,
                                 length=64 + index * 7, payload=index * 3,
                                 stamp=0xCAFE0000 | index if index % 3 else index << 20))
    write_case("conditions", program, frames)


# sequencer: jumps, branches, calls, returns, multiway and wrap

def mark(value, **kw):
    """Show a constant as a table key."""
    return op(aop="ADD", asel="ZERO", bsel=1, imm=value, side="TABLE", table=2, **kw)


def case_sequencer():
    # Address 0 runs twice. The second time R holds 0x7777 from the
    # lookup at address 1023, whose successor wraps to 0.
    program = [
        op(xen=1, xsize=3, asel="X", rd=1, cop="EQ", csel="R", cmask=0xFFFF, cval=0x7777,
           sop="BRT", target="after_wrap"),
        op(cop="EQ", csel="RA", ra=1, cmask=0xFF, cval=1, sop="BRT", target="taken"),
        mark(0x10, sop="JUMP", target="calls"),
        op(label="taken"),
        mark(0x11),
        op(label="calls", cop="EQ", csel="RA", ra=1, cmask=0xFF, cval=1, sop="BRF", target="deep"),
        mark(0x22),
        op(label="deep", sop="CALL", target="level1"),
        mark(0x33),
        op(msel="RA", ra=1, msh=8, mw=3, sop="MWAY", target="ways"),
        {"at": 0x40, "label": "ways"},
    ]
    for way in range(8):
        program.append(mark(0x40 + way, sop="JUMP", target="conditional"))
    program += [
        {"at": 0x60, "label": "conditional"},
        op(cop="NE", csel="RA", ra=1, cmask=0xFF, cval=1, mcond=1, msel="RA", msh=16, mw=2,
           sop="MWAY", target="ways2"),
        {"at": 0x80, "label": "ways2"},
    ]
    for way in range(8):
        program.append(mark(0x80 + way, sop="JUMP", target="wrap"))
    program += [
        {"at": 0xA0, "label": "wrap"},
        op(sop="JUMP", target="top"),
        {"at": 0x100, "label": "level1"},
        op(sop="CALL", target="level2"),
        mark(0x101, sop="RET"),
    ]
    for level in range(2, 8):
        program += [
            {"at": 0x100 + 0x10 * (level - 1), "label": f"level{level}"},
            op(sop="CALL", target=f"level{level + 1}"),
            op(sop="RET"),
        ]
    program += [
        {"at": 0x170, "label": "level8"},
        mark(0x108, sop="RET"),
        {"at": 0x200, "label": "after_wrap"},
        end(9),
        {"at": 1023, "label": "top"},
        mark(0x3FF),
    ]
    tables = [dict() for _ in range(8)]
    tables[2][0x3FF] = 0x7777
    frames = []
    for index in range(32):
        value = (index % 3) | (index % 8) << 8 | (index % 4) << 16
        frames.append(make_frame(index % 16, index, header_with([value])))
    write_case("sequencer", program, frames, tables=tables)


# extracts at every base, lane and size

def case_extract():
    first = [op(xen=1, xoff=o, xsize=s - 1, side="TABLE", table=4, keysel=1)
             for o in range(8) for s in range(1, 5) if (o % 4) + s <= 4] + [end(10)]
    frames = []
    for index in range(24):
        header = bytes(rng.getrandbits(8) for _ in range(128))
        frames.append(make_frame(index % 16, index, header, l3=4 * (index % 20), l4=4 * (index % 24) + 8))
    write_case("extract_slot", first, frames)
    second = [op(xen=1, xbase=b, xoff=o + 4 * b, xsize=s - 1, side="TABLE", table=5, keysel=1)
              for b in (1, 2) for o in range(8) for s in range(1, 5) if (o % 4) + s <= 4][:40]
    frames = []
    for index in range(24):
        header = bytes(rng.getrandbits(8) for _ in range(128))
        frames.append(make_frame(index % 16, index, header, l3=4 * (index % 31), l4=4 * (index % 29) + 60))
    write_case("extract_bases", second + [end(11)], frames)

    # 32-bit extracts emitted whole, wrap at 128, and the L4 base rewritten with rd 31
    program = [
        op(xen=1, xbase=1, xoff=124, xsize=3, asel="X", rd=7),
    ] + emit(7, table=6) + [
        op(aop="ADD", asel="ZERO", bsel=1, imm=0x83, rd=31),
        op(xen=1, xbase=2, xoff=2, xsize=1, side="TABLE", table=6, keysel=1),
        op(aop="ADD", ra=31, bsel=1, imm=1, rd=8),
    ] + emit(8, table=6) + [end(12)]
    frames = []
    for index in range(16):
        header = bytes(rng.getrandbits(8) for _ in range(128))
        frames.append(make_frame(index, index, header, l3=4 * index + 4))
    write_case("extract_wrap", program, frames)


# descriptor sources into the ALU and the multiway

def case_descriptor():
    program = [
        op(asel="DCLASS", rd=1), *emit(1, 7),
        op(asel="DLEN", rd=1), *emit(1, 7),
        op(asel="DSTAMP", rd=1), *emit(1, 7),
        op(asel="R", rd=1), *emit(1, 7),
        op(asel="ZERO", bsel=3, imm=0xFFFF, aop="OR", rd=1), *emit(1, 7),
        op(asel="F", rd=1), *emit(1, 7),
        op(cop="EQ", csel="ZERO", cmask=0xFFFF, cval=0, setf=1),
        op(asel="F", rd=1), *emit(1, 7),
        op(msel="DLEN", msh=16, mw=2, sop="MWAY", target="four"),
        {"at": 0x40, "label": "four"},
        end(20), end(21), end(22), end(23, verdict=1),
    ]
    frames = []
    for index in range(32):
        frames.append(make_frame(index % 16, index, bytes(128), port=index & 1, cls=index % 32,
                                 vid=rng.getrandbits(12), proto=rng.getrandbits(8),
                                 payload=rng.getrandbits(11), length=rng.randrange(64, 1527),
                                 stamp=rng.getrandbits(32)))
    tables = [dict() for _ in range(8)]
    write_case("descriptor", program, frames, tables=tables)


# side operations and END forms

def case_side():
    tables = [dict() for _ in range(8)]
    for number in range(8):
        for key in range(0, 0x10000, 0x1111):
            tables[number][key] = (number << 24) | key | 0x800
    sram = {}
    for key in range(0, 0x10000, 0x0101):
        sram[key] = 0xA0000000 | key
        sram[0x10000 | key] = 0xB0000000 | key
    program = [
        load(1, 0), load(2, 4),
        op(side="TABLE", table=0, keysel=2, rb=1),
        op(asel="R", rd=3), *emit(3, 1),
        op(aop="ADD", ra=1, bsel=1, imm=0x1111, side="TABLE", table=7, keysel=0),
        op(asel="R", rd=3), *emit(3, 1),
        op(xen=1, xoff=6, xsize=1, side="SREAD", keysel=1),
        op(asel="R", rd=3), *emit(3, 1),
        op(side="FLOCK", keysel=2, rb=2),
        op(aop="ADD", asel="R", bsel=1, imm=1, side="SWRITE"),
        op(side="FLOCK", keysel=2, rb=2),
        op(side="SWRITE", keysel=2, rb=1),
        op(side="FLOCK", keysel=2, rb=2),
        op(asel="R", rd=3), *emit(3, 1),
        op(side="TABLE", table=2, keysel=3),
        op(cop="EQ", csel="RA", ra=1, cmask=0x3, cval=0, side="END", endcond=1, verdict=1),
        op(cop="EQ", csel="RA", ra=1, cmask=0x3, cval=1, side="END", endcond=2, rulesel=1, keysel=3),
        op(cop="EQ", csel="RA", ra=1, cmask=0x3, cval=2, side="END", endcond=1, rulesel=1, keysel=3,
           verdict=1),
        op(cop="EQ", csel="RA", ra=1, cmask=0x7, cval=3, side="END", endcond=1, rulesel=1, keysel=2,
           rb=2),
        op(cop="EQ", csel="RA", ra=1, cmask=0x7, cval=7, side="END", endcond=1, rulesel=1, keysel=1,
           xen=1, xoff=5, xsize=1),
        op(aop="ADD", asel="R", bsel=1, imm=0x123, side="END", rulesel=1, keysel=0),
    ]
    frames = []
    for index in range(48):
        a = rng.randrange(0, 16) * 0x1111 + (index & 7)
        b = index * 0x0101
        header = header_with([a, b])
        frames.append(make_frame(index % 16, index, header, port=index & 1))
    write_case("side", program, frames, tables=tables, sram=sram)


# every fault cause

def case_faults():
    # Each cause sits alone and is followed by an END with rule 44, so a
    # cause that does not fault shows as a forwarded frame.
    causes = [
        op(reserved=1),
        op(reserved=0x200),
        op(aop=14),
        op(aop=15),
        op(sop=7),
        op(side=6),
        op(side=7),
        op(xbase=3),
        op(mw=6),
        op(endcond=3, side="END"),
        op(xen=1, xoff=1, xsize=3),
        op(xen=1, xoff=3, xsize=1),
        op(sop="JUMP", target="overflow"),
        op(sop="RET"),
        op(sop="JUMP", target="double_lock"),
        op(side="SWRITE"),
        op(sop="JUMP", target="budget"),
        op(side="SREAD", keysel=2, rb=0, sop="JUMP", target="after_bad_read"),
        op(side="FLOCK", aop="ADD", asel="ZERO", bsel=1, imm=0x0BAD, sop="JUMP", target="after_bad_read"),
        op(xen=1, xoff=2, xsize=1, sop="JUMP", target="fine"),
        op(cop="EQ", csel="ZERO", cmask=0, cval=0, side="END", endcond=2, sop="JUMP", target="fine"),
        op(sop="JUMP", target="sixty_four"),
        op(sop="JUMP", target="sixty_five"),
    ]
    program = [
        load(1, 0),
        op(msel="RA", ra=1, mw=5, sop="MWAY", target="causes"),
        {"at": 0x40, "label": "causes"},
    ]
    for index in range(len(causes)):
        program.append(op(sop="JUMP", target=f"cause{index}"))
    for index, cause in enumerate(causes):
        program.append({"at": 0x200 + 2 * index, "label": f"cause{index}"})
        program.append(cause)
        program.append(end(44))
    program += [
        {"at": 0x80, "label": "overflow"},
        op(sop="CALL", target="overflow"),
        {"at": 0x90, "label": "double_lock"},
        op(side="FLOCK", keysel=2, rb=0),
        op(side="FLOCK", keysel=2, rb=0),
        end(44),
        {"at": 0xA0, "label": "budget"},
        op(sop="JUMP", target="budget"),
        {"at": 0xB0, "label": "after_bad_read"},
        end(41),
        {"at": 0xC0, "label": "fine"},
        end(40),
        # 4 instructions reach here, 59 more and the END make 64
        {"at": 0x100, "label": "sixty_four"},
        *[op() for _ in range(59)],
        end(42),
        # and one more makes 65, which is over the budget
        {"at": 0x180, "label": "sixty_five"},
        *[op() for _ in range(60)],
        end(43),
    ]
    frames = []
    for index in range(len(causes) * 2):
        frames.append(make_frame(index % 16, index, header_with([index % len(causes)])))
    write_case("faults", program, frames, bad=[0x10000, 0x0BAD])


# sixteen long frames at once must finish together under round-robin

def case_fairness():
    program = [
        op(aop="ADD", asel="ZERO", bsel=1, imm=20, rd=1),
        op(label="loop", aop="SUB", ra=1, bsel=1, imm=1, rd=1),
        op(cop="NE", csel="RA", ra=1, cmask=0xFFFF, cval=0, sop="BRT", target="loop"),
        end(50),
    ]
    frames = [make_frame(index, index, bytes(128)) for index in range(16)]
    write_case("fairness", program, frames, options={"fair_spread": 64, "no_header": 1})


# sixteen contexts with lookups of varying latency

def case_interleave(name, count, options):
    tables = [dict() for _ in range(8)]
    sram = {}
    for key in range(256):
        tables[key % 8][key] = rng.getrandbits(32)
        sram[key] = rng.getrandbits(32)
        sram[0x10000 | key] = rng.getrandbits(32)
    program = [
        load(1, 0, 1),
        load(2, 1, 1),
        op(aop="AND", ra=1, bsel=1, imm=7, rd=3),
        op(side="TABLE", table=3, keysel=2, rb=1),
        op(aop="XOR", asel="R", rb=2, rd=4),
        op(side="SREAD", keysel=2, rb=2),
        op(aop="ADD", asel="R", rb=4, rd=4, side="TABLE", table=5, keysel=0),
        op(aop="HASH", asel="R", rb=4, rd=5),
        *emit(5, 6),
        op(msel="RA", ra=3, mw=3, sop="MWAY", target="ways"),
        {"at": 0x40, "label": "ways"},
    ]
    for way in range(8):
        program.append(op(side="END", cval=100 + way, verdict=way & 1))
    frames = []
    for index in range(count):
        header = bytes([rng.randrange(256), rng.randrange(256)]) + bytes(126)
        frames.append(make_frame(index % 16, index % 64, header, port=index & 1))
    write_case(name, program, frames, tables=tables, sram=sram, options=options)


# flow locks: every writing frame adds one to a shared entry

def case_locks(name, classes, key, options, sram=None):
    """Class bit 1 picks key or key + 2, bit 0 releases at END without a
    write and bit 2 faults after the locked read."""
    program = [
        op(aop="AND", asel="DCLASS", bsel=1, imm=2, rd=1),
        op(side="FLOCK", aop="ADD", ra=1, bsel=1, imm=key),
        op(cop="EQ", csel="DCLASS", cmask=4, cval=4, sop="BRT", target="fault"),
        op(cop="EQ", csel="DCLASS", cmask=1, cval=1, side="END", endcond=1, rulesel=1, keysel=3),
        op(aop="ADD", asel="R", bsel=1, imm=1, side="SWRITE"),
        op(side="END", rulesel=1, keysel=3),
        op(label="fault", aop=14),
    ]
    frames = [make_frame(index % 16, index % 64, bytes(128), cls=cls)
              for index, cls in enumerate(classes)]
    start = dict(sram or {key: 0x100, key + 2: 0x200})
    write_case(name, program, frames, sram=start, options=dict(options, lock_key=key))


# One flow handed on from holder to holder while eleven other frames keep
# their contexts ready. A holder is picked in the cycle after its grant, its
# locked section is three passes of seven cycles, and the next holder is
# granted one cycle after the third pass.

def case_lock_handoff(key):
    program = [
        op(cop="EQ", csel="DCLASS", cmask=8, cval=8, sop="BRT", target="spin"),
        op(side="FLOCK", aop="ADD", asel="ZERO", bsel=1, imm=key),
        op(cop="EQ", csel="DCLASS", cmask=4, cval=4, sop="BRT", target="fault"),
        op(cop="EQ", csel="DCLASS", cmask=1, cval=1, side="END", endcond=1, rulesel=1, keysel=3),
        op(aop="ADD", asel="R", bsel=1, imm=1, side="SWRITE"),
        op(side="END", rulesel=1, keysel=3),
        op(label="fault", aop=14),
        op(label="spin", aop="ADD", asel="ZERO", bsel=1, imm=28, rd=2),
        op(label="again", aop="SUB", ra=2, bsel=1, imm=1, rd=2),
        op(cop="NE", csel="RA", ra=2, cmask=0xFFFF, cval=0, sop="BRT", target="again"),
        end(51),
    ]
    classes = [8] * 6 + [0] * 5 + [8] * 5
    frames = [make_frame(index, index, bytes(128), cls=cls) for index, cls in enumerate(classes)]
    write_case("lock_handoff", program, frames, sram={key: 0x100, key + 2: 0x200},
               options={"no_header": 1, "sram_minimum": 40, "sram_latency": 0,
                        "request_stall": 0, "lock_reads": 1, "handoff_cycles": 1 + 7 + 7 + 7 + 1},
               lock_key=key)


# One frame alone, so every control store read is its own. A pass is seven
# cycles after an instruction that waits for no answer, a conditional END
# that does not end included. A TABLE answered in the cycle after its
# request leaves takes eleven, and any other wait at least eight.

def case_pass_length(key):
    plain, lookup, waiting = (7, 7), (11, 11), (8, 10000)
    program = [
        op(aop="ADD", asel="ZERO", bsel=1, imm=5, rd=1),
        op(cop="NE", csel="RA", ra=1, cmask=0xFFFF, cval=0, sop="BRT", target="taken"),
        end(60),
        op(label="taken", sop="CALL", target="routine"),
        op(side="TABLE", table=1, keysel=2, rb=1),
        op(side="FLOCK", aop="ADD", asel="ZERO", bsel=1, imm=key),
        op(cop="EQ", csel="DCLASS", cmask=4, cval=4, sop="BRT", target="fault"),
        op(cop="EQ", csel="DCLASS", cmask=1, cval=1, side="END", endcond=1, rulesel=1, keysel=3),
        op(aop="ADD", asel="R", bsel=1, imm=1, side="SWRITE"),
        op(side="END", rulesel=1, keysel=3),
        op(label="fault", aop=14),
        op(label="routine", aop="ADD", ra=1, bsel=1, imm=1, rd=2, sop="RET"),
    ]
    passes = [plain, plain, plain, plain, lookup, waiting, plain, plain, plain]
    frames = [make_frame(3, 0, bytes(128))]
    write_case("pass_length", program, frames, sram={key: 0x100, key + 2: 0x200},
               options={"no_header": 1, "sram_minimum": 20, "sram_latency": 0,
                        "table_latency": 0, "request_stall": 0, "lock_reads": 1},
               lock_key=key, passes=passes)


def main():
    case_alu()
    case_alu_immediate()
    case_conditions()
    case_sequencer()
    case_extract()
    case_descriptor()
    case_side()
    case_faults()
    case_fairness()
    case_interleave("interleave", 400, {"table_latency": 40, "sram_latency": 60})
    case_interleave("backpressure", 200, {"table_latency": 5, "sram_latency": 5,
                                          "verdict_stall": 60, "request_stall": 50,
                                          "long_stall": 700, "seed": 3})
    case_interleave("reset", 200, {"table_latency": 20, "sram_latency": 30, "reset_at": 900})
    # many frames on two keys, some without a write, some faulting
    mixed = [rng.choice([0, 0, 0, 1, 2, 2, 3, 4]) for _ in range(160)]
    case_locks("locks", mixed, 0x4321, {"sram_latency": 30})
    case_locks("locks_stalled", mixed[:80], 0x0777,
               {"sram_latency": 10, "request_stall": 70, "long_stall": 300, "seed": 5})
    # the cases of the flow lock section
    slow = {"no_header": 1, "sram_minimum": 40, "sram_latency": 0, "request_stall": 0}
    case_locks("lock_forward_after_write", [0, 0], 0x0101, dict(slow, lock_reads=1))
    case_locks("lock_drop_after_read", [1, 0], 0x0102, dict(slow, lock_reads=1))
    case_locks("lock_fault_after_read", [4, 0], 0x0103, dict(slow, lock_reads=1))
    case_locks("lock_three_waiters_order", [0, 0, 1, 0], 0x0104, dict(slow, lock_reads=1))
    case_locks("lock_back_to_back_same_flow", [0, 0], 0x0105,
               dict(slow, sram_minimum=1, lock_reads=1))
    case_locks("lock_write_during_fill", [rng.choice([0, 2]) for _ in range(200)], 0x0106,
               {"no_header": 1, "sram_latency": 6, "request_stall": 0, "seed": 9})
    case_locks("lock_host_write_under_lock", [0] * 12, 0x0107,
               dict(slow, host_at=60, host_key=0x0107, host_value=0x0500))
    case_locks("lock_reset_read_in_flight", [0] * 40, 0x0108,
               {"no_header": 1, "sram_minimum": 30, "sram_latency": 10, "reset_at": 50})
    case_locks("lock_reset_posted_write", [0] * 40, 0x0109,
               {"sram_minimum": 5, "sram_latency": 10, "reset_at": 400})
    case_locks("lock_sram_reset_locked_read", [0] * 40, 0x010A,
               {"no_header": 1, "sram_minimum": 60, "sram_latency": 10, "sram_error_at": 40})
    case_locks("lock_two_new_flows", [0, 2], 0x010B, dict(slow, sram_minimum=1, lock_reads=2))
    case_locks("lock_release_then_flock", [1, 0, 1, 0, 1, 0], 0x010C,
               dict(slow, sram_minimum=1))
    case_lock_handoff(0x010D)
    case_pass_length(0x010E)


main()
