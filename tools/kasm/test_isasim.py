# Simulator and dispatch parse tests

import sys
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import framegen as fg  # noqa: E402
import isa  # noqa: E402
import isasim  # noqa: E402
import kasm  # noqa: E402

FRAME = fg.tcp4("10.1.2.3", "10.4.5.6", 0x1234, 0x5678, fg.SYN | fg.ACK)
EMPTY_RULES = [0] * 8192


def run(text, frame=FRAME, port=0, rules=EMPTY_RULES, sram=None, key=None, policers=None,
        stamp=0):
    assembler, _ = kasm.assemble_text(text)
    engine = isasim.Engine(assembler.image(), rules, sram, key=key, policers=policers)
    return engine.run(port, frame, stamp=stamp), engine


def register(text, number, **options):
    result, _ = run(text + "\nend forward rule=16", **options)
    return result.state["regs"][number]


class Alu(unittest.TestCase):

    def setUp(self):
        self.load = "x=l3+12:4 r1=x\nx=l3+16:4 r2=x\n"
        self.a, self.b = 0x0A010203, 0x0A040506

    def alu(self, operation):
        return register(self.load + f"r3={operation}", 3)

    def test_arithmetic_and_logic(self):
        a, b = self.a, self.b
        self.assertEqual(self.alu("pass(r1)"), a)
        self.assertEqual(self.alu("add(r1,r2)"), a + b)
        self.assertEqual(self.alu("sub(r1,r2)"), (a - b) & 0xFFFFFFFF)
        self.assertEqual(self.alu("and(r1,r2)"), a & b)
        self.assertEqual(self.alu("or(r1,r2)"), a | b)
        self.assertEqual(self.alu("xor(r1,r2)"), a ^ b)
        self.assertEqual(self.alu("minu(r2,r1)"), a)
        self.assertEqual(self.alu("maxu(r1,r2)"), b)
        self.assertEqual(self.alu("shl(r1,#4)"), (a << 4) & 0xFFFFFFFF)
        self.assertEqual(self.alu("shr(r1,#36)"), a >> 4)

    def test_rotate_and_mask(self):
        self.assertEqual(self.alu("rotm(r1,8,#0xffff)"), 0x0102)
        self.assertEqual(self.alu("rotm(r1,16,#-1)"), 0x02030A01)

    def test_hash(self):
        # Each key word is its own table, entry and a marker bit, so the result
        # names the entry that every nibble selected.
        key = [table << 28 | entry << 24 | 1 << (4 * table + entry % 4) for table in range(8)
               for entry in range(16)]
        expected = 0
        for table in range(8):
            entry = ((self.a ^ self.b) >> (4 * table)) & 15
            expected ^= table << 28 | entry << 24 | 1 << (4 * table + entry % 4)
        self.assertEqual(register(self.load + "r3=hash(r1,r2)", 3, key=key), expected)
        self.assertEqual(register(self.load + "r3=hash(r2,r1)", 3, key=key), expected)
        self.assertEqual(register("r1=add(zero,#0x10)\nr2=hash(r1,#0x1)", 2, key=key),
                         key[0 * 16 + 1] ^ key[1 * 16 + 1] ^ key[2 * 16] ^ key[3 * 16] ^ key[4 * 16]
                         ^ key[5 * 16] ^ key[6 * 16] ^ key[7 * 16])

    def test_default_hash_key(self):
        # K[n][i] is the MurmurHash3 finalizer of (16n + i + 1) times the golden ratio
        def mix(value):
            value ^= value >> 16
            value = value * 0x85EBCA6B % (1 << 32)
            value ^= value >> 13
            value = value * 0xC2B2AE35 % (1 << 32)
            return value ^ value >> 16

        def word(index):
            return mix((index + 1) * 0x9E3779B9 % (1 << 32))

        key = isa.default_hash_key()
        self.assertEqual(len(key), 128)
        self.assertEqual(key[0], word(0))
        self.assertEqual(key[16 * 7 + 15], word(127))
        value = self.a ^ self.b
        expected = 0
        for table in range(8):
            expected ^= word(16 * table + (value >> (4 * table) & 15))
        self.assertEqual(self.alu("hash(r1,r2)"), expected)

    def test_default_key_spreads(self):
        # An affine default key collapses the hash to sixteen values
        key = isa.default_hash_key()
        results = {isa.hash_word(0, value * 0x01010101 + value, key) for value in range(4096)}
        self.assertGreater(len(results), 4000)

    def test_flag_operations(self):
        a, b = self.a, self.b
        rotated = ((a >> 16) | (a << 16)) & 0xFFFFFFFF
        self.assertEqual(self.alu("self(r1,r2)"), b)
        self.assertEqual(self.alu("swapf(r1)"), rotated)
        set_flag = self.load + "f=r2>r1\n"
        self.assertEqual(register(set_flag + "r3=self(r1,r2)", 3), a)
        self.assertEqual(register(set_flag + "r3=swapf(r1)", 3), a)

    def test_flag_is_old_value_inside_instruction(self):
        self.assertEqual(register(self.load + "f=r2>r1 r3=self(r2,r1)", 3), self.a)

    def test_l4_base_write(self):
        result, _ = run("l4=add(zero,#0x1a0)\nx=l4+0:1 r1=x\nend forward rule=16")
        self.assertEqual(result.state["l4"], 0x20)
        self.assertEqual(result.state["regs"][1], 10)

    def test_descriptor_sources(self):
        frame = fg.tcp4("10.1.2.3", "10.4.5.6", 1, 2, fg.SYN, tags=[fg.vlan(0x123)])
        self.assertEqual(register("r1=dclass", 1, frame=frame, port=3),
                         1 << 28 | 0x123 << 16 | 6 << 8 | 16 | 2)
        self.assertEqual(register("r1=dlen", 1, frame=frame), 20 << 16 | len(frame))


class Extract(unittest.TestCase):

    def test_lanes_and_sizes(self):
        slot = bytes(2) + FRAME
        for lane in range(4):
            for size in range(1, 5 - lane):
                value = register(f"x=slot+{16 + lane}:{size} r1=x", 1)
                expected = int.from_bytes(slot[16 + lane:16 + lane + size], "big")
                self.assertEqual(value, expected, (lane, size))

    def test_bases(self):
        self.assertEqual(register("x=l3+12:4 r1=x", 1), 0x0A010203)
        self.assertEqual(register("x=l4+0:4 r1=x", 1), 0x12345678)
        self.assertEqual(register("x=l3-2:2 r1=x", 1), 0x0800)

    def test_misaligned_is_a_fault(self):
        program = kasm.assemble_text("x=l4+0:2 r1=x\nend forward rule=16")[0].image()
        program[0] |= 3 << 113
        result = isasim.Engine(program, EMPTY_RULES).run(0, FRAME)
        self.assertEqual((result.verdict, result.rule, result.fault),
                         (isasim.FAULT, 13, "misaligned extract"))


class Sequencer(unittest.TestCase):

    def test_conditions(self):
        cases = {"(x&0xff)==0x12": 1, "(x&0xff)!=0x12": 0, "x<0x13": 1, "x>=0x13": 0,
                 "x.hi==0": 1, "x.lo==r1.lo": 1, "x.lo!=r1.lo": 0, "x>r1": 0}
        for condition, expected in cases.items():
            text = ("x=l4+13:1 r1=x\nx=l4+13:1 c=" + condition
                    + " bt yes\nend drop rule=21\nyes: end forward rule=20")
            result, _ = run(text)
            self.assertEqual(result.rule, 20 if expected else 21, condition)

    def test_greater_than_is_unsigned_32(self):
        text = "r1=add(zero,#-1)\nr2=add(zero,#1)\nc=r1>r2 bt yes\nend drop rule=21\nyes: end forward rule=20"
        self.assertEqual(run(text)[0].rule, 20)

    def test_branches(self):
        text = "x=l4+13:1 c=x==0x12 bt yes\nend drop rule=21\nyes: x=l4+13:1 c=x==0 bf no\nend drop rule=22\nno: end drop rule=23"
        self.assertEqual(run(text)[0].rule, 23)

    def test_multiway_with_condition(self):
        text = ("x=l4+13:1 c=x==0x12 mway {c, x[2:1]} @t\n.table t, 8\n"
                + "".join(f"[{i}] end drop rule={30 + i}\n" for i in range(8)) + ".endtable")
        self.assertEqual(run(text)[0].rule, 30 + 4 + 1)

    def test_call_and_return(self):
        result, _ = run("call sub\nend drop rule=20\nsub: r1=add(zero,#5) ret")
        self.assertEqual((result.rule, result.issued, result.state["regs"][1]), (20, 3, 5))

    def test_stack_overflow_and_underflow(self):
        deep = "".join(f"s{i}: call s{i + 1}\n" for i in range(8)) + "s8: end drop rule=20"
        kasm.assemble_text(deep)
        with self.assertRaises(kasm.AsmError):
            kasm.assemble_text("s9: call s0\n" + deep)
        program = [isa.encode({"sop": isa.SOP_CALL, "target": address + 1}) for address in range(9)]
        result = isasim.Engine(program + [0] * 1015, EMPTY_RULES).run(0, FRAME)
        self.assertEqual(result.fault, "return stack overflow")
        program = [isa.encode({"sop": isa.SOP_RET})] + [0] * 1023
        self.assertEqual(isasim.Engine(program, EMPTY_RULES).run(0, FRAME).fault, "return stack underflow")

    def test_issue_limit(self):
        program = [isa.encode({"sop": isa.SOP_JUMP, "target": 0})] + [0] * 1023
        result = isasim.Engine(program, EMPTY_RULES).run(0, FRAME)
        self.assertEqual((result.verdict, result.issued), (isasim.FAULT, 64))

    def test_reserved_encodings_fault(self):
        end = {"side": isa.SIDE_END}
        cases = [{"sop": 7}, {"aop": 14}, {"aop": 15}, {"side": 7},
                 {"xbase": 3, "xen": 1}, {"xbase": 3}, {"mw": 6}, {"mw": 7},
                 {"endcond": 3, **end}, {"endcond": 3}]
        for fields in cases:
            program = [isa.encode({**end, **fields})] + [0] * 1023
            result = isasim.Engine(program, EMPTY_RULES).run(0, FRAME)
            self.assertEqual((result.verdict, result.rule, result.fault),
                             (isasim.FAULT, 13, "reserved encoding"), fields)
        for bit in range(134, 144):
            program = [isa.encode(end) | 1 << bit] + [0] * 1023
            self.assertEqual(isasim.Engine(program, EMPTY_RULES).run(0, FRAME).fault,
                             "reserved encoding", bit)

    def test_every_other_code_runs(self):
        for name, (_, width) in isa.FIELDS.items():
            reserved = isa.RESERVED_CODES.get(name, set())
            for value in range(min(1 << width, 8)):
                if value in reserved:
                    continue
                fields = {"side": isa.SIDE_END, name: value}
                if name == "side":
                    fields = {"side": value, "sop": isa.SOP_JUMP, "target": 1}
                program = [isa.encode(fields), isa.encode({"side": isa.SIDE_END})] + [0] * 1022
                result = isasim.Engine(program, EMPTY_RULES, {}).run(0, FRAME)
                self.assertNotEqual(result.fault, "reserved encoding", (name, value))


class SideOperations(unittest.TestCase):

    def test_table_lookup(self):
        rules = [0] * 8192
        key = 0x1678
        rules[2 * 1024 + (key & 0x3FF)] = 1 << 31 | (key >> 10) << 25 | 0b00000100 << 17 | 1 << 16 | 300
        text = "x=l4+2:2 table 2 key=x\nr1=r\nend forward rule=r"
        frame = fg.tcp4("10.1.2.3", "10.4.5.6", 1, key, 0)
        result, _ = run(text, frame=frame, port=2, rules=rules)
        self.assertEqual(result.state["regs"][1], 1 << 31 | (key >> 10) << 25 | 4 << 17 | 1 << 16 | 1 << 15 | 300)
        self.assertEqual(result.rule, 300)
        result, _ = run(text, frame=frame, port=3, rules=rules)
        self.assertEqual((result.state["regs"][1] >> 31, result.state["regs"][1] >> 15 & 1), (1, 0))
        frame = fg.tcp4("10.1.2.3", "10.4.5.6", 1, key ^ 0x400, 0)
        result, _ = run(text, frame=frame, port=2, rules=rules)
        self.assertEqual(result.state["regs"][1] >> 31, 0)

    def test_sram_operations(self):
        text = ("r1=add(zero,#0x1234)\nsread key=r1\nr2=r\nflock key=r1\nr3=r\n"
                "swrite data=r2\nend forward rule=16")
        sram = {3 * 0x20000 + 0x10000 + 0x1234: 0xCAFE, 3 * 0x20000 + 0x1234: 0xBEEF}
        result, engine = run(text, port=7, sram=sram)
        self.assertEqual(result.state["regs"][2], 0xCAFE)
        self.assertEqual(result.state["regs"][3], 0xBEEF)
        self.assertEqual(result.writes, [(3 * 0x20000 + 0x1234, 0xCAFE)])
        self.assertEqual(engine.sram[3 * 0x20000 + 0x1234], 0xCAFE)

    def test_police(self):
        text = "_=add(zero,#0x23)  police key=alu\nr1=r\nend forward rule=16"
        arp = fg.ethernet(0x0806, bytes(28), minimum=80)

        # policer 3 from bits 3:0 of the key, the frame length from DLEN
        policers = [isa.Policer() for _ in range(16)]
        policers[3] = isa.Policer(4, 200, 0, 100)
        result, engine = run(text, frame=arp, policers=policers, stamp=100 + 16 * 80)
        self.assertEqual(result.state["regs"][1], 1)
        self.assertEqual(result.policed, [(3, 100 + 16 * 80, 80, 1)])
        self.assertEqual(engine.policers[3].state(), (4, 200, 0, 100 + 16 * 80))
        self.assertEqual([policer.state() for policer in engine.policers[:3]], [(0, 0, 0, 0)] * 3)

        # exceeding leaves the credit and R = 0
        result = engine.run(0, arp, stamp=100 + 16 * 80 + 16 * 79)
        self.assertEqual(result.state["regs"][1], 0)
        self.assertEqual(engine.policers[3].state(), (4, 200, 79, 100 + 16 * 80 + 16 * 79))

        # an older stamp counts as no time and keeps the stored one
        engine.policers[3] = isa.Policer(0, 1000, 80, 5000)
        result = engine.run(0, arp, stamp=4000)
        self.assertEqual((result.state["regs"][1], engine.policers[3].state()), (1, (0, 1000, 0, 5000)))

        # the credit saturates at the burst and never wraps
        engine.policers[3] = isa.Policer(0, 0xFFFFFFFF, 0xFFFFFFF0, 0)
        engine.run(0, arp, stamp=0x7FFFFFFF)
        self.assertEqual(engine.policers[3].state(), (0, 0xFFFFFFFF, 0xFFFFFFFF - 80, 0x7FFFFFFF))

    def test_reset_policers(self):
        states = [policer.state() for policer in isa.reset_policers()]
        self.assertEqual(states, [(10, 1024, 0, 0)] + [(0, 0, 0, 0)] * 15)

    def test_lock_misuse_faults(self):
        flock = isa.encode({"side": isa.SIDE_FLOCK})
        swrite = isa.encode({"side": isa.SIDE_SWRITE})
        self.assertEqual(isasim.Engine([flock, flock] + [0] * 1022, EMPTY_RULES).run(0, FRAME).fault,
                         "FLOCK while holding a lock")
        self.assertEqual(isasim.Engine([swrite] + [0] * 1023, EMPTY_RULES).run(0, FRAME).fault,
                         "SWRITE without a lock")

    def test_keys_from_r(self):
        rules = [0] * 8192
        rules[3 * 1024 + 0x234] = 1 << 31 | 0x3F << 25 | 0xFF << 17 | 500
        rules[3 * 1024 + 0x1F4] = 1 << 31 | 0x20 << 25 | 0xFF << 17 | 600
        link = 2 * 0x20000
        sram = {link + 0x10000 + (0x8000 | 600): 0x1357, link + 0x1357: 0xCAFE0000 | 42}
        text = ("r1=add(zero,#0xfe34)\ntable 3 key=r1\ntable 3 key=r\nsread key=r\n"
                "flock key=r\nswrite data=r\nend forward rule=r")
        result, _ = run(text, port=4, rules=rules, sram=sram)

        # 0xfe34 hits rule 500, whose result bits 15:0 (0x81f4) hit rule 600
        self.assertIsNone(result.fault)
        self.assertEqual(result.writes, [(link + 0x1357, 0xCAFE0000 | 42)])
        self.assertEqual(result.rule, 42)

    def test_end_rule_sources(self):
        frame = fg.tcp4("10.1.2.3", "10.4.5.6", 0x1234, 0x5678, 0)
        cases = {"end forward rule=x x=l4+2:2": 0x678,
                 "_=add(zero,#0x1801) end forward rule=alu": 0x801,
                 "end forward rule=r": 0,
                 "end forward rule=0x7ff": 0x7FF}
        for text, rule in cases.items():
            self.assertEqual(run(text, frame=frame)[0].rule, rule, text)
        result, _ = run("r5=add(zero,#0xf123)\nend forward rule=r5", frame=frame)
        self.assertEqual(result.rule, 0x123)
        result, _ = run("r5=add(zero,#0x456)\nsread key=r5\nend drop rule=r",
                        sram={0x10456: 0xAAAA0FED}, frame=frame)
        self.assertEqual((result.verdict, result.rule), (isasim.DROP, 0xFED))

    def test_end_that_does_not_fire_reads_nothing(self):
        base = "x=l4+13:1 c=x==0x13 end drop rule=r7 on c\nend forward rule=20"
        self.assertEqual(run(base)[0].rule, 20)
        with self.assertRaises(isasim.UndefinedRead):
            run("x=l4+13:1 c=x==0x12 end drop rule=r7 on c\nend forward rule=20")

    def test_end_conditions(self):
        base = "x=l4+13:1 c=x==0x12 "
        self.assertEqual(run(base + "end drop rule=r on !c\nend forward rule=20")[0].rule, 20)
        self.assertEqual(run(base + "end drop rule=r on c\nend forward rule=20")[0].verdict, isasim.DROP)


class DispatchParse(unittest.TestCase):
    """Descriptors worked out by hand from the classification section."""

    def check(self, frame, name, tagged=False, vid=0, proto=0, payload=0, l3=16, l4=None):
        d = isasim.parse(frame)
        self.assertEqual(isasim.CLASS_NAMES[d.frame_class], name)
        self.assertEqual((d.tagged, d.vid, d.proto, d.payload_length, d.l3_base, d.l4_base),
                         (tagged, vid, proto, payload, l3, l3 if l4 is None else l4))

    def test_plain_classes(self):
        self.check(fg.ethernet(0x0806, bytes(28)), "ARP")
        self.check(fg.ethernet(0x88B8, bytes(46)), "OTHER")
        self.check(FRAME, "IPV4_TCP", proto=6, payload=20, l4=36)
        self.check(fg.udp4("1.1.1.1", "2.2.2.2", 1, 2), "IPV4_UDP", proto=17, payload=8, l4=36)
        self.check(fg.icmp4("1.1.1.1", "2.2.2.2", 8), "IPV4_ICMP", proto=1, payload=8, l4=36)
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 47, bytes(8))),
                   "IPV4_OTHER", proto=47, payload=8, l4=36)
        self.check(fg.tcp6("::1", "::2", 1, 2, 0), "IPV6_TCP", proto=6, payload=20, l4=56)
        self.check(fg.udp6("::1", "::2", 1, 2), "IPV6_UDP", proto=17, payload=8, l4=56)
        self.check(fg.icmp6("::1", "::2", 128), "IPV6_ICMP", proto=58, payload=8, l4=56)
        self.check(fg.ethernet(0x86DD, fg.ipv6("::1", "::2", 0, bytes(8))),
                   "IPV6_OTHER", proto=0, payload=8, l4=56)

    def test_ip_options_move_l4(self):
        frame = fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0), ihl=7))
        self.check(frame, "IPV4_TCP", proto=6, payload=20, l4=44)

    def test_tags(self):
        self.check(fg.ethernet(0x0806, bytes(28), tags=[fg.vlan(5)]), "ARP", True, 5, l3=20)
        frame = fg.udp4("1.1.1.1", "2.2.2.2", 1, 2, tags=[fg.vlan(7, 0x88A8, 5), fg.vlan(9)])
        self.check(frame, "IPV4_UDP", True, 7, 17, 8, l3=24, l4=44)
        frame = fg.ethernet(0x0800, bytes(46), tags=[fg.vlan(1), fg.vlan(2), fg.vlan(3)])
        self.check(frame, "TAGS", True, 1, l3=24)

    def test_bad_and_fragments(self):
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0), bad_checksum=True)),
                   "IP_BAD")
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0), version=5)), "IP_BAD")
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0), total=100)), "IP_BAD")
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0), ihl=4)), "IP_BAD")
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0),
                                              flags_fragment=0x2000)), "IP_FRAG")
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, fg.tcp(1, 2, 0),
                                              flags_fragment=0x4000)), "IPV4_TCP", proto=6, payload=20, l4=36)
        self.check(fg.ethernet(0x86DD, fg.ipv6("::1", "::2", 44, bytes(16))), "IP_FRAG")
        self.check(fg.ethernet(0x86DD, fg.ipv6("::1", "::2", 6, bytes(20), payload_length=40)), "IP_BAD")

    def test_short_layer4(self):
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 6, bytes(19))),
                   "L4_SHORT", proto=6, payload=19, l4=36)
        self.check(fg.ethernet(0x86DD, fg.ipv6("::1", "::2", 17, bytes(7))),
                   "L4_SHORT", proto=17, payload=7, l4=56)
        self.check(fg.ethernet(0x0800, fg.ipv4("1.1.1.1", "2.2.2.2", 1, bytes(3))),
                   "L4_SHORT", proto=1, payload=3, l4=36)


if __name__ == "__main__":
    unittest.main()
