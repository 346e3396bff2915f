# Assembler tests

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import kasm  # noqa: E402

END = "end forward rule=16"


def assemble(text):
    return kasm.assemble_text(text)


def word(text, address=0):
    assembler, _ = assemble(text)
    return assembler.image()[address]


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class FieldPositions(unittest.TestCase):
    """Each field lands at the bit positions of the engine specification."""

    def test_target_and_sop(self):
        w = word("goto far\n.org 0x2a5\nfar: " + END)
        self.assertEqual(bits(w, 9, 0), 0x2A5)
        self.assertEqual(bits(w, 12, 10), 1)

    def test_multiway_fields(self):
        w = word("x=l4+0:1 c=x==1 mway {c, dlen[20:18]} @t\n"
                 ".table t, 16\n[0..15] " + END + "\n.endtable")
        self.assertEqual(bits(w, 9, 0), 16)
        self.assertEqual(bits(w, 12, 10), 6)
        self.assertEqual(bits(w, 15, 13), 4)
        self.assertEqual(bits(w, 20, 16), 18)
        self.assertEqual(bits(w, 23, 21), 3)
        self.assertEqual(bits(w, 24, 24), 1)

    def test_condition_fields(self):
        w = word("f=(dstamp.hi&0xabcd)>=0x0bcd end drop rule=r")
        self.assertEqual(bits(w, 27, 25), 4)
        self.assertEqual(bits(w, 30, 28), 5)
        self.assertEqual(bits(w, 31, 31), 1)
        self.assertEqual(bits(w, 32, 32), 1)
        self.assertEqual(bits(w, 48, 33), 0xABCD)
        self.assertEqual(bits(w, 64, 49), 0x0BCD)

    def test_register_compare_fields(self):
        w = word("c=r.hi!=r21.hi " + END.replace("16", "r"))
        self.assertEqual(bits(w, 27, 25), 6)
        self.assertEqual(bits(w, 30, 28), 2)
        self.assertEqual(bits(w, 83, 79), 21)
        w = word("r7=x x=l3+0:4\nc=r7>r9 " + END, 1)
        self.assertEqual(bits(w, 27, 25), 7)
        self.assertEqual(bits(w, 76, 72), 7)
        self.assertEqual(bits(w, 83, 79), 9)

    def test_alu_register_fields(self):
        w = word("r23=shr(r17,r29) " + END)
        self.assertEqual(bits(w, 68, 65), 13)
        self.assertEqual(bits(w, 71, 69), 0)
        self.assertEqual(bits(w, 76, 72), 17)
        self.assertEqual(bits(w, 78, 77), 0)
        self.assertEqual(bits(w, 83, 79), 29)
        self.assertEqual(bits(w, 88, 84), 23)

    def test_alu_immediate_fields(self):
        w = word("x=slot+0:4 r1=rotm(x,27,#0xbeef) " + END)
        self.assertEqual(bits(w, 68, 65), 6)
        self.assertEqual(bits(w, 71, 69), 1)
        self.assertEqual(bits(w, 78, 77), 1)
        self.assertEqual(bits(w, 93, 89), 27)
        self.assertEqual(bits(w, 109, 94), 0xBEEF)
        w = word("r5=add(dclass,#0x12340000) " + END)
        self.assertEqual(bits(w, 71, 69), 3)
        self.assertEqual(bits(w, 78, 77), 2)
        self.assertEqual(bits(w, 109, 94), 0x1234)
        w = word("r5=add(dlen,#-2) " + END)
        self.assertEqual(bits(w, 78, 77), 3)
        self.assertEqual(bits(w, 109, 94), 0xFFFE)
        w = word("l4=add(f,#4) " + END)
        self.assertEqual(bits(w, 71, 69), 6)
        self.assertEqual(bits(w, 88, 84), 31)

    def test_extract_fields(self):
        w = word("x=l4+0x5d:2 r1=x " + END)
        self.assertEqual(bits(w, 110, 110), 1)
        self.assertEqual(bits(w, 112, 111), 2)
        self.assertEqual(bits(w, 119, 113), 0x5D)
        self.assertEqual(bits(w, 121, 120), 1)
        w = word("x=l3-2:2 r1=x " + END)
        self.assertEqual(bits(w, 112, 111), 1)
        self.assertEqual(bits(w, 119, 113), 126)

    def test_side_fields(self):
        w = word("table 5 key=r9\n" + END)
        self.assertEqual(bits(w, 124, 122), 1)
        self.assertEqual(bits(w, 127, 125), 5)
        self.assertEqual(bits(w, 129, 128), 2)
        self.assertEqual(bits(w, 83, 79), 9)
        w = word("x=l4+2:2 sread key=x\n" + END)
        self.assertEqual(bits(w, 124, 122), 3)
        self.assertEqual(bits(w, 129, 128), 1)
        w = word("_=or(zero,#2) police key=alu\n" + END)
        self.assertEqual((bits(w, 124, 122), bits(w, 129, 128), bits(w, 109, 94)), (6, 0, 2))
        w = word("police key=r7\n" + END)
        self.assertEqual((bits(w, 124, 122), bits(w, 129, 128), bits(w, 83, 79)), (6, 2, 7))

    def test_end_fields(self):
        w = word("c=f==1 end drop rule=r on !c\n" + END)
        self.assertEqual(bits(w, 124, 122), 5)
        self.assertEqual(bits(w, 129, 128), 3)
        self.assertEqual(bits(w, 130, 130), 1)
        self.assertEqual(bits(w, 131, 131), 1)
        self.assertEqual(bits(w, 133, 132), 2)
        w = word("end forward rule=2047")
        self.assertEqual(bits(w, 130, 130), 0)
        self.assertEqual(bits(w, 131, 131), 0)
        self.assertEqual(bits(w, 133, 132), 0)
        self.assertEqual(bits(w, 64, 49), 2047)

    def test_end_rule_sources(self):
        w = word("r1=dlen\nc=r.lo==1 end drop rule=r1 on c\n" + END, 1)
        self.assertEqual((bits(w, 131, 131), bits(w, 129, 128), bits(w, 83, 79)), (1, 2, 1))
        w = word("_=and(dlen,#0x7ff) end forward rule=alu")
        self.assertEqual((bits(w, 131, 131), bits(w, 129, 128), bits(w, 68, 65)), (1, 0, 3))
        w = word("x=l4+2:2 end forward rule=x")
        self.assertEqual((bits(w, 131, 131), bits(w, 129, 128), bits(w, 110, 110)), (1, 1, 1))
        w = word("end forward rule=ALU_RULE\n.equ ALU_RULE, 300")
        self.assertEqual((bits(w, 131, 131), bits(w, 129, 128), bits(w, 64, 49)), (0, 0, 300))

    def test_key_from_r(self):
        w = word("table 3 key=r\nsread key=r\nflock key=r\nswrite data=r\n" + END)
        self.assertEqual((bits(w, 124, 122), bits(w, 129, 128)), (1, 3))
        assembler, _ = assemble("table 3 key=r\nsread key=r\nflock key=r\nswrite data=r\n" + END)
        for address, side in ((1, 3), (2, 2), (3, 4)):
            w = assembler.image()[address]
            self.assertEqual((bits(w, 124, 122), bits(w, 129, 128)), (side, 3))

    def test_no_reserved_code_in_the_program(self):
        import isa
        assembler, _ = kasm.assemble_file(str(HERE.parent.parent / "ucode" / "classify.kasm"), report=False)
        keysels = set()
        for address, value in enumerate(assembler.image()):
            fields = isa.decode(value)
            self.assertEqual(isa.reserved_fields(fields), [], f"word 0x{address:03x}")
            if fields["side"] == isa.SIDE_END and fields["rulesel"]:
                keysels.add(fields["keysel"])
        self.assertEqual(keysels, {isa.KEY_RB, isa.KEY_R})


class Errors(unittest.TestCase):

    def assertRejects(self, text, fragment, line=None):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble(text)
        message = str(caught.exception)
        self.assertIn(fragment, message)
        if line is not None:
            self.assertIn(f"<text>:{line}", message)

    def test_police_needs_a_key(self):
        self.assertRejects("police\n" + END, "police needs key=alu")
        self.assertRejects("police 3 key=r1\n" + END, "unexpected '3' in police")

    def test_crc_is_gone(self):
        self.assertRejects("r1=crc(r2,#1)\n" + END, "'crc ( r2 , # 1 )' is not an operand source")

    def test_field_range(self):
        self.assertRejects("r1=add(r2,#0x12345) " + END, "cannot be encoded", 1)
        self.assertRejects("x=l4+0:5 r1=x " + END, "not 1 to 4", 1)
        self.assertRejects("r1=rotm(r2,32,#1) " + END, "rotate amount", 1)
        self.assertRejects("end drop rule=2048", "not below 2048", 1)

    def test_misaligned_extract(self):
        self.assertRejects("\nx=l3+3:2 r1=x " + END, "misaligned extract", 2)
        self.assertRejects("x=slot+126:4 r1=x " + END, "misaligned extract", 1)

    def test_multiway_alignment(self):
        self.assertRejects("mway r[1:0] @t\n.org 6\nt: " + END, "not aligned to 4", 1)

    def test_two_register_reads(self):
        self.assertRejects("r1=add(r2,r3) c=r4.lo==r3.lo " + END, "two registers at most", 1)
        self.assertRejects("r1=add(r2,r3) c=r2>r5 " + END, "two registers at most", 1)
        word("r1=add(r2,r3) c=r2>r3 " + END)

    def test_reserved_and_unwritable(self):
        self.assertRejects("table 6 key=x\n" + END, "reserved")
        self.assertRejects("r31=x x=l3+0:4 " + END, "not a writable register")
        self.assertRejects("r1=add(r31,#1) " + END, "r31 cannot be read")
        self.assertRejects("r1=add(r2,r31) " + END, "r31 cannot be read")
        self.assertRejects("c=r.lo==r31.lo " + END, "r31 cannot be read")
        self.assertRejects("sread key=r31\n" + END, "r31 cannot be read")
        self.assertRejects("end drop rule=r31", "r31 cannot be read")
        self.assertRejects(".equ alu, 3\n" + END, "reserved word")

    def test_end_rule_source_needs_its_part(self):
        self.assertRejects("end drop rule=alu", "no ALU operation", 1)
        self.assertRejects("end drop rule=x", "nothing is extracted", 1)
        self.assertRejects("r1=add(r2,r3) end drop rule=r4", "two registers at most", 1)

    def test_undefined_symbol(self):
        self.assertRejects(END + "\n\ngoto nowhere", "undefined symbol 'nowhere'", 3)

    def test_table_checks(self):
        self.assertRejects("mway r[0] @t\n.table t, 2\n[0] " + END + "\n.endtable",
                           "leaves entries [1] empty")
        self.assertRejects("mway r[0] @t\n.table t, 2\n[0..1] r1=x x=l3+0:4\n.endtable\n" + END,
                           "falls through")
        self.assertRejects("mway r[0] @t\n.table t, 2\n[0..1] " + END + "\n[1] " + END + "\n.endtable",
                           "given twice", 4)

    def test_condition_needed(self):
        self.assertRejects("bt there\nthere: " + END, "without a condition", 1)
        self.assertRejects("end drop rule=r on c", "without a condition", 1)
        self.assertRejects("c=x==1 end drop rule=3 on c", "both need cval", 1)

    def test_x_needs_extract(self):
        self.assertRejects("r1=x " + END, "nothing is extracted", 1)


class LockedSection(unittest.TestCase):

    LOCK = "x=l4+0:2 flock key=x\n"

    def test_three_instructions_pass(self):
        _, paths = assemble(self.LOCK + "r1=r\nr2=r\nswrite data=r1\n" + END)
        self.assertEqual(max(paths["locks"].values()), 3)

    def test_four_pass_locked_section_is_rejected(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble(self.LOCK + "r1=r\nr2=r\nr3=r\nswrite data=r1\n" + END)
        self.assertIn("lock still held after 3", str(caught.exception))

    def test_longest_branch_counts(self):
        text = (self.LOCK + "c=r.lo==1 bt short\nr1=r\nr2=r\nswrite data=r1\n" + END + "\n"
                "short: swrite data=r0\n" + END)
        with self.assertRaises(kasm.AsmError):
            assemble(text)

    def test_conditional_end_does_not_close(self):
        with self.assertRaises(kasm.AsmError):
            assemble(self.LOCK + "r1=r\nc=r.lo==1 end drop rule=r on c\nr2=r\nswrite data=r1\n" + END)
        _, paths = assemble(self.LOCK + "r1=r\nc=r.lo==1 end drop rule=r on c\nswrite data=r1\n" + END)
        self.assertEqual(max(paths["locks"].values()), 3)

    def test_end_releases(self):
        _, paths = assemble(self.LOCK + "r1=r\n" + END)
        self.assertEqual(max(paths["locks"].values()), 2)

    def test_call_inside_lock_is_rejected(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble(self.LOCK + "call sub\nswrite data=r0\n" + END + "\nsub: r1=r ret")
        self.assertIn("call or return inside a locked section", str(caught.exception))

    def test_wait_inside_locked_section_is_rejected(self):
        for wait, name in (("x=l4+2:2 table 2 key=x", "TABLE"), ("sread key=r", "SREAD"),
                           ("x=l4+0:2 flock key=x", "FLOCK"), ("police key=r0", "POLICE")):
            with self.assertRaises(kasm.AsmError) as caught:
                assemble(self.LOCK + "r1=r\n" + wait + "\nswrite data=r1\n" + END)
            self.assertIn(f"{name} while a lock is held, the lock must not be held across a wait",
                          str(caught.exception))
            self.assertIn("<text>:3", str(caught.exception))

    def test_wait_after_release_passes(self):
        _, paths = assemble(self.LOCK + "swrite data=r\nx=l4+2:2 table 2 key=x\nsread key=r\n" + END)
        self.assertEqual(max(paths["locks"].values()), 1)

    def test_wait_after_conditional_end_is_rejected(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble(self.LOCK + "c=r.lo==1 end drop rule=r on c\nx=l4+2:2 table 2 key=x\n"
                     "swrite data=r\n" + END)
        self.assertIn("TABLE while a lock is held", str(caught.exception))

    def test_lock_misuse(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble(self.LOCK + self.LOCK + END)
        self.assertIn("FLOCK while a lock is held", str(caught.exception))
        with self.assertRaises(kasm.AsmError) as caught:
            assemble("swrite data=r0\n" + END)
        self.assertIn("SWRITE without a lock", str(caught.exception))


class PathBound(unittest.TestCase):

    def test_sixty_three_pass(self):
        _, paths = assemble("r1=r\n" * 62 + END)
        self.assertEqual(paths["longest"], 63)

    def test_sixty_four_rejected(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble("r1=r\n" * 63 + END)
        self.assertIn("fault limit", str(caught.exception))

    def test_loop_rejected(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble("top: r1=r\ngoto top")
        self.assertIn("loop", str(caught.exception))

    def test_runs_into_empty_word(self):
        with self.assertRaises(kasm.AsmError) as caught:
            assemble("r1=r")
        self.assertIn("empty word", str(caught.exception))

    def test_call_return(self):
        _, paths = assemble("call sub\n" + END + "\nsub: r1=r\nr2=r ret")
        self.assertEqual(paths["longest"], 4)
        with self.assertRaises(kasm.AsmError):
            assemble("r1=r ret")

    def test_multiway_paths(self):
        _, paths = assemble("x=l4+0:1 mway x[1:0] @t\n.table t, 4\n[0..2] " + END
                            + "\n[3] goto longer\n.endtable\nlonger: r1=r\n" + END)
        self.assertEqual((paths["longest"], paths["shortest"], paths["count"]), (4, 2, 4))


class Syntax(unittest.TestCase):

    def test_commutative_operands_swap(self):
        w = word("x=l3+0:4 r1=hash(r2,x) " + END)
        self.assertEqual(bits(w, 71, 69), 1)
        self.assertEqual(bits(w, 83, 79), 2)

    def test_register_names_and_macros(self):
        text = (".reg total, r5\n.equ STEP, 3\n"
                ".macro bump amount\ntotal=add(total,#\\amount)\n.endm\n"
                "total=dlen\nbump STEP\nbump 4+1\n" + END)
        assembler, _ = assemble(text)
        self.assertEqual(bits(assembler.image()[1], 109, 94), 3)
        self.assertEqual(bits(assembler.image()[2], 109, 94), 5)
        self.assertEqual(bits(assembler.image()[2], 88, 84), 5)

    def test_copy(self):
        assembler, _ = assemble("mway r[0] @t\n.table t, 2\n[0] end drop rule=20\n[1] .copy t\n.endtable")
        image = assembler.image()
        self.assertEqual(image[2], image[3])

    def test_continuation(self):
        assembler, _ = assemble("x=l3+0:4 \\\n  r1=x\n" + END)
        self.assertEqual(bits(assembler.image()[0], 88, 84), 1)


class CommandLine(unittest.TestCase):

    def test_outputs(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder)
            source = out / "small.kasm"
            source.write_text("start: end drop rule=r\n")
            result = subprocess.run(
                [sys.executable, str(HERE / "kasm.py"), str(source), "-o", str(out / "p.hex"),
                 "-l", str(out / "p.lst"), "-s", str(out / "p.json"), "-p", str(out / "p.paths")],
                capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            lines = (out / "p.hex").read_text().splitlines()
            self.assertEqual(len(lines), 1024)
            self.assertTrue(all(len(line) == 36 for line in lines))

            # side 5 at 124:122, keysel 3 at 129:128, verdict 130, rulesel 131,
            # bit 143 leftmost
            self.assertEqual(lines[0], "000f14" + "0" * 30)
            self.assertEqual(lines[1], "0" * 36)
            symbols = json.loads((out / "p.json").read_text())
            self.assertEqual(symbols["labels"]["start"], 0)
            self.assertEqual(symbols["issue_bound"]["longest"], 1)
            self.assertIn("start", (out / "p.lst").read_text())
            self.assertIn("drop rule=r", (out / "p.paths").read_text())

    def test_error_exit(self):
        with tempfile.TemporaryDirectory() as folder:
            source = Path(folder) / "bad.kasm"
            source.write_text("r1=r\nr2=r\nx=l3+3:4 r1=x\n")
            result = subprocess.run([sys.executable, str(HERE / "kasm.py"), str(source)],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)
            self.assertIn("bad.kasm:3: error: extract at lane 3", result.stderr)


if __name__ == "__main__":
    unittest.main()
