#!/usr/bin/env python3
# Microcode assembler

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import isa  # noqa: E402


class AsmError(Exception):
    def __init__(self, message, where=None):
        super().__init__(message)
        self.message = message
        self.where = where

    def __str__(self):
        if self.where:
            return f"{self.where}: error: {self.message}"
        return f"error: {self.message}"


class Where:
    def __init__(self, path, line, macro=None):
        self.path = path
        self.line = line
        self.macro = macro

    def __str__(self):
        text = f"{self.path}:{self.line}"
        if self.macro:
            text += f" (in macro {self.macro})"
        return text


# ----------------------------------------------------------------------------
# tokens and expressions

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>0[xX][0-9a-fA-F_]+|0[bB][01_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_]*)
  | (?P<param>\\[A-Za-z_][A-Za-z0-9_]*)
  | (?P<op>==|!=|>=|<=|<<|>>|\.\.|[=<>&|^~+\-*(){}\[\],:#@!.])
""", re.VERBOSE)

KEYWORDS = {"goto", "bt", "bf", "call", "ret", "mway", "table", "flock",
            "sread", "swrite", "police", "end", "next"}
REGISTER = re.compile(r"^r([0-9]|[12][0-9]|3[01])$")


def tokenize(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise AsmError(f"unexpected character '{text[position]}'", where)
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


def parse_number(text):
    return int(text.replace("_", ""), 0)


class Expression:
    """Integer expression over tokens, C precedence for the usual operators."""

    BINARY = [("|",), ("^",), ("&",), ("<<", ">>"), ("+", "-"), ("*",)]

    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self, level=0):
        if level == len(self.BINARY):
            return self.unary()
        node = self.parse(level + 1)
        while self.peek() in self.BINARY[level]:
            operator = self.take()
            node = ("binary", operator, node, self.parse(level + 1))
        return node

    def unary(self):
        token = self.take()
        if token is None:
            raise AsmError("expression ends too early", self.where)
        if token in ("-", "~"):
            return ("unary", token, self.unary())
        if token == "(":
            node = self.parse()
            if self.take() != ")":
                raise AsmError("missing ')' in expression", self.where)
            return node
        if re.match(r"^\d|^0[xXbB]", token):
            return ("number", parse_number(token))
        if re.match(r"^[A-Za-z_]", token):
            return ("symbol", token)
        raise AsmError(f"unexpected '{token}' in expression", self.where)


def evaluate(node, symbols, where):
    kind = node[0]
    if kind == "number":
        return node[1]
    if kind == "symbol":
        if node[1] not in symbols:
            raise AsmError(f"undefined symbol '{node[1]}'", where)
        return symbols[node[1]]
    if kind == "unary":
        value = evaluate(node[2], symbols, where)
        return -value if node[1] == "-" else ~value
    left = evaluate(node[2], symbols, where)
    right = evaluate(node[3], symbols, where)
    return {
        "|": lambda: left | right, "^": lambda: left ^ right,
        "&": lambda: left & right, "<<": lambda: left << right,
        ">>": lambda: left >> right, "+": lambda: left + right,
        "-": lambda: left - right, "*": lambda: left * right,
    }[node[1]]()


def expression_value(tokens, symbols, where):
    parser = Expression(tokens, where)
    node = parser.parse()
    if parser.index != len(tokens):
        raise AsmError(f"unexpected '{tokens[parser.index]}' after expression", where)
    return evaluate(node, symbols, where)


# ----------------------------------------------------------------------------
# source reading, continuation lines and macros

class Statement:
    def __init__(self, where, cases, labels, body, text=""):
        self.where = where
        self.cases = cases      # token list inside [ ], or None
        self.labels = labels
        self.body = body        # token list, may be empty
        self.text = text


def read_lines(path, text=None):
    if text is None:
        text = Path(path).read_text()
    lines = []
    pending = None
    for number, raw in enumerate(text.splitlines(), 1):
        code = raw.split(";", 1)[0].rstrip()
        if pending is not None:
            pending = (pending[0], pending[1] + " " + code.strip())
        else:
            pending = (number, code)
        if pending[1].endswith("\\"):
            pending = (pending[0], pending[1][:-1])
            continue
        lines.append(pending)
        pending = None
    if pending is not None:
        lines.append(pending)
    return lines


def instruction_text(text):
    """Source text without the table index and labels, for the listing."""
    text = text.strip()
    if text.startswith("["):
        text = text[text.find("]") + 1:].strip()
    while re.match(r"^[A-Za-z_][A-Za-z0-9_]*\s*:(?!\S*=)", text):
        text = text[text.find(":") + 1:].strip()
    return " ".join(text.split())


def split_statement(tokens, where):
    cases = None
    if tokens and tokens[0] == "[":
        try:
            close = tokens.index("]")
        except ValueError:
            raise AsmError("missing ']' after table index", where)
        cases = tokens[1:close]
        tokens = tokens[close + 1:]
    labels = []
    while len(tokens) >= 2 and tokens[1] == ":" and re.match(r"^[A-Za-z_]", tokens[0]):
        labels.append(tokens[0])
        tokens = tokens[2:]
    return cases, labels, tokens


def expand(path, text=None):
    statements = []
    macros = {}
    aliases = {}
    lines = read_lines(path, text)
    index = 0
    while index < len(lines):
        number, text = lines[index]
        where = Where(path, number)
        tokens = tokenize(text, where)
        index += 1
        if tokens[:2] == [".", "macro"]:
            if len(tokens) < 3:
                raise AsmError(".macro needs a name", where)
            name = tokens[2]
            params = [t for t in tokens[3:] if t != ","]
            body = []
            while True:
                if index >= len(lines):
                    raise AsmError(f"macro '{name}' has no .endm", where)
                line = lines[index]
                index += 1
                if tokenize(line[1], Where(path, line[0]))[:2] == [".", "endm"]:
                    break
                body.append(line)
            macros[name] = (params, body)
            continue
        if tokens[:2] == [".", "reg"]:
            rest = tokens[2:]
            if len(rest) != 3 or rest[1] != "," or register_number(rest[2]) is None:
                raise AsmError(".reg NAME, rN", where)
            if rest[2] in ("r0", "r31"):
                raise AsmError(f"{rest[2]} cannot take a name", where)
            if is_reserved_name(rest[0]):
                raise AsmError(f"'{rest[0]}' is a reserved word", where)
            aliases[rest[0]] = rest[2]
            continue
        cases, labels, body = split_statement(tokens, where)
        if body and body[0] in macros:
            statements.extend(expand_macro(path, macros, body[0], macro_arguments(text, body[0]),
                                           where, cases, labels))
            continue
        statements.append(Statement(where, cases, labels, body, instruction_text(text)))
    for statement in statements:
        for label in statement.labels:
            if label in aliases:
                raise AsmError(f"'{label}' names a register", statement.where)
        statement.body = [aliases.get(token, token) for token in statement.body]
    return statements


def macro_arguments(text, name):
    """Argument texts of a macro call, split at commas outside brackets."""
    rest = instruction_text(text)[len(name):]
    arguments = [""]
    depth = 0
    for character in rest:
        if character == "," and depth == 0:
            arguments.append("")
            continue
        depth += character in "({["
        depth -= character in ")}]"
        arguments[-1] += character
    arguments = [argument.strip() for argument in arguments]
    return [] if arguments == [""] else arguments


def expand_macro(path, macros, name, arguments, where, cases, labels, depth=0):
    if depth > 8:
        raise AsmError("macros nested too deeply", where)
    params, body = macros[name]
    if len(arguments) != len(params):
        raise AsmError(f"macro '{name}' takes {len(params)} arguments, got {len(arguments)}", where)
    binding = dict(zip(params, arguments))
    result = []
    first = True
    for number, text in body:
        inner_where = Where(path, where.line, f"{name} line {number}")

        # substitute \param, also inside names such as tcp_svc_\side
        def substitute(match):
            if match.group(1) not in binding:
                raise AsmError(f"unknown macro parameter \\{match.group(1)}", inner_where)
            return binding[match.group(1)]
        text = re.sub(r"\\([A-Za-z_][A-Za-z0-9_]*)", substitute, text)

        tokens = tokenize(text, inner_where)
        inner_cases, inner_labels, inner_body = split_statement(tokens, inner_where)
        if first:
            inner_labels = labels + inner_labels
            if cases is not None and inner_cases is None:
                inner_cases = cases
            first = False
        if inner_body and inner_body[0] in macros:
            result.extend(expand_macro(path, macros, inner_body[0],
                                       macro_arguments(text, inner_body[0]), inner_where,
                                       inner_cases, inner_labels, depth + 1))
        else:
            result.append(Statement(inner_where, inner_cases, inner_labels, inner_body,
                                    instruction_text(text)))
    if first and labels:
        result.append(Statement(where, cases, labels, []))
    return result


# ----------------------------------------------------------------------------
# instruction parsing

class Instruction:
    def __init__(self, where, text):
        self.where = where
        self.text = text
        self.fields = {}
        self.ra = None          # (register, use) for the read check
        self.rb = None
        self.uses_cval = None   # value needed by the condition
        self.rule_cval = None   # value needed by an END rule
        self.in_table = None
        self.copy_of = None

    def set(self, name, value):
        lsb, width = isa.FIELDS[name]
        if value < 0 or value >= (1 << width):
            raise AsmError(f"{name} value {value} is out of range 0 to {(1 << width) - 1}", self.where)
        self.fields[name] = value

    def read_ra(self, register, use):
        self.read_port("ra", register, use)

    def read_rb(self, register, use):
        self.read_port("rb", register, use)

    def read_port(self, port, register, use):
        if register == 31:
            raise AsmError("r31 cannot be read, rd 31 writes the L4 base", self.where)
        current = getattr(self, port)
        if current is not None and current[0] != register:
            raise AsmError(f"{use} reads r{register} but {current[1]} already reads "
                           f"r{current[0]} through {port}; an instruction reads two "
                           f"registers at most", self.where)
        setattr(self, port, (register, use))
        self.set(port, register)


def is_clause_start(tokens, index):
    token = tokens[index]
    following = tokens[index + 1] if index + 1 < len(tokens) else None
    if token in KEYWORDS:
        return True
    if following == "=" and (token in ("x", "f", "c", "_", "l4") or REGISTER.match(token)):
        return True
    return False


def split_clauses(tokens):
    clauses = []
    for index, token in enumerate(tokens):
        if is_clause_start(tokens, index) and (index == 0 or not inside_brackets(tokens, index)):
            clauses.append([token])
        elif clauses:
            clauses[-1].append(token)
        else:
            clauses.append([token])
    return clauses


def inside_brackets(tokens, index):
    depth = 0
    for token in tokens[:index]:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
    return depth > 0


def register_number(token):
    match = REGISTER.match(token)
    return int(match.group(1)) if match else None


SOURCE_NAMES = {"x": isa.SRC_X, "r": isa.SRC_R, "dclass": isa.SRC_DCLASS,
                "dlen": isa.SRC_DLEN, "dstamp": isa.SRC_DSTAMP, "f": isa.SRC_F,
                "zero": isa.SRC_ZERO, "0": isa.SRC_ZERO}


def is_reserved_name(name):
    return (name in KEYWORDS or name in SOURCE_NAMES or name == "alu"
            or register_number(name) is not None)


class Parser:
    def __init__(self, symbols):
        self.symbols = symbols

    def value(self, tokens, where):
        if not tokens:
            raise AsmError("missing value", where)
        return expression_value(tokens, self.symbols, where)

    def instruction(self, statement):
        where = statement.where
        instruction = Instruction(where, statement.text)
        seen = set()
        for clause in split_clauses(statement.body):
            head = clause[0]
            if head in KEYWORDS:
                kind = {"goto": "sequencer", "bt": "sequencer", "bf": "sequencer",
                        "call": "sequencer", "ret": "sequencer", "mway": "sequencer",
                        "next": "sequencer"}.get(head, "side")
            elif head == "x":
                kind = "extract"
            elif head in ("c", "f"):
                kind = "condition"
            elif len(clause) > 1 and clause[1] == "=":
                kind = "alu"
            else:
                raise AsmError(f"cannot read '{' '.join(clause)}'", where)
            if kind in seen:
                raise AsmError(f"more than one {kind} clause", where)
            seen.add(kind)
            getattr(self, "clause_" + kind)(instruction, clause, where)
        self.finish(instruction, where)
        return instruction

    # x=l4+13:1
    def clause_extract(self, instruction, clause, where):
        tokens = clause[2:]
        if not tokens or tokens[0] not in isa.XBASE_NAMES:
            raise AsmError("extract base must be slot, l3 or l4", where)
        try:
            colon = tokens.index(":")
        except ValueError:
            raise AsmError("extract needs :size", where)
        offset = self.value(["0"] + tokens[1:colon], where) if colon > 1 else 0
        size = self.value(tokens[colon + 1:], where)
        if not 1 <= size <= 4:
            raise AsmError(f"extract size {size} is not 1 to 4 bytes", where)
        if not -128 < offset < 128:
            raise AsmError(f"extract offset {offset} does not fit seven bits", where)
        offset %= 128
        if offset % 4 + size > 4:
            raise AsmError(f"extract at lane {offset % 4} with size {size} crosses a "
                           f"32-bit word (misaligned extract)", where)
        instruction.set("xen", 1)
        instruction.set("xbase", isa.XBASE_NAMES.index(tokens[0]))
        instruction.set("xoff", offset)
        instruction.set("xsize", size - 1)

    # r4=hash(r4,r2)  l4=add(r5,#8)  _=rotm(dclass,16,#0xfff)
    def clause_alu(self, instruction, clause, where):
        target = clause[0]
        if target == "_":
            rd = 0
        elif target == "l4":
            rd = isa.RD_L4
        else:
            rd = register_number(target)
            if rd is None or rd == 0 or rd == 31:
                raise AsmError(f"'{target}' is not a writable register (r1 to r30, l4 or _)", where)
        instruction.set("rd", rd)
        tokens = clause[2:]
        if len(tokens) >= 3 and tokens[0] in isa.AOP and tokens[1] == "(" and tokens[-1] == ")":
            operation = tokens[0]
            arguments = self.arguments(tokens[2:-1])
        else:
            operation = "pass"
            arguments = [tokens]
        instruction.set("aop", isa.AOP[operation])
        instruction.alu = operation
        if operation == "rotm":
            if len(arguments) != 3:
                raise AsmError("rotm takes (a, amount, b)", where)
            amount = self.value(arguments[1], where)
            if not 0 <= amount < 32:
                raise AsmError(f"rotate amount {amount} is not 0 to 31", where)
            instruction.set("sh", amount)
            arguments = [arguments[0], arguments[2]]
        expected = 1 if operation in isa.ALU_UNARY else 2
        if len(arguments) != expected:
            raise AsmError(f"{operation} takes {expected} operand(s)", where)
        a = arguments[0]
        b = arguments[1] if expected == 2 else None
        if b is not None and operation in isa.ALU_COMMUTATIVE:
            if not self.is_a_operand(a) or not self.is_b_operand(b):
                if self.is_a_operand(b) and self.is_b_operand(a):
                    a, b = b, a
        self.alu_a(instruction, a, where)
        if b is not None:
            self.alu_b(instruction, b, where)

    def arguments(self, tokens):
        arguments = [[]]
        depth = 0
        for token in tokens:
            if token == "," and depth == 0:
                arguments.append([])
                continue
            depth += token == "("
            depth -= token == ")"
            arguments[-1].append(token)
        return arguments

    def is_a_operand(self, tokens):
        return len(tokens) == 1 and (tokens[0] in SOURCE_NAMES or register_number(tokens[0]) is not None)

    def is_b_operand(self, tokens):
        return (len(tokens) == 1 and register_number(tokens[0]) is not None) or (tokens and tokens[0] == "#")

    def source(self, instruction, tokens, port_use, where):
        if len(tokens) != 1:
            raise AsmError(f"'{' '.join(tokens)}' is not an operand source", where)
        token = tokens[0]
        register = register_number(token)
        if register is not None:
            instruction.read_ra(register, port_use)
            return isa.SRC_RA
        if token in SOURCE_NAMES:
            return SOURCE_NAMES[token]
        raise AsmError(f"'{token}' is not an operand source", where)

    def alu_a(self, instruction, tokens, where):
        instruction.set("asel", self.source(instruction, tokens, "ALU operand A", where))

    def alu_b(self, instruction, tokens, where):
        if len(tokens) == 1 and register_number(tokens[0]) is not None:
            instruction.read_rb(register_number(tokens[0]), "ALU operand B")
            instruction.set("bsel", isa.BSEL_RB)
            return
        if not tokens or tokens[0] != "#":
            raise AsmError(f"ALU operand B '{' '.join(tokens)}' must be a register or #immediate", where)
        value = self.value(tokens[1:], where) & 0xFFFFFFFF
        if value < 0x10000:
            bsel, imm = isa.BSEL_IMM, value
        elif value & 0xFFFF == 0:
            bsel, imm = isa.BSEL_IMM_HIGH, value >> 16
        elif value >= 0xFFFF8000:
            bsel, imm = isa.BSEL_IMM_SIGNED, value & 0xFFFF
        else:
            raise AsmError(f"immediate 0x{value:08x} cannot be encoded (16 bits, 16 bits "
                           f"shifted left by 16, or sign-extended)", where)
        instruction.set("bsel", bsel)
        instruction.set("imm", imm)

    # c=(x&0x17)==0x02  f=r2>r1  c=r.hi==r4.hi
    def clause_condition(self, instruction, clause, where):
        if clause[0] == "f":
            instruction.set("setf", 1)
        tokens = clause[2:]
        relation = None
        for index, token in enumerate(tokens):
            if token in ("==", "!=", "<", ">=", ">") and not inside_brackets(tokens, index):
                relation = index
                break
        if relation is None:
            raise AsmError("condition needs ==, !=, <, >= or >", where)
        left, operator, right = tokens[:relation], tokens[relation], tokens[relation + 1:]
        if left and left[0] == "(" and left[-1] == ")":
            left = left[1:-1]
        mask_tokens = None
        if "&" in left:
            cut = left.index("&")
            left, mask_tokens = left[:cut], left[cut + 1:]
        half = None
        if len(left) == 3 and left[1] == ".":
            half = left[2]
            left = left[:1]
        if half not in (None, "hi", "lo"):
            raise AsmError(f"half must be .hi or .lo, not .{half}", where)
        instruction.set("csel", self.source(instruction, left, "the condition", where))
        right_register = None
        right_half = None
        if len(right) in (1, 3) and register_number(right[0]) is not None:
            right_register = register_number(right[0])
            if len(right) == 3:
                if right[1] != "." or right[2] not in ("hi", "lo"):
                    raise AsmError("bad register half in condition", where)
                right_half = right[2]
        if operator == ">":
            if right_register is None or mask_tokens or half or right_half:
                raise AsmError("'>' compares a whole source with a register (a > rb)", where)
            instruction.read_rb(right_register, "the condition")
            instruction.set("cop", isa.COP_GTU)
            return
        instruction.set("chalf", 1 if half == "hi" else 0)
        mask = self.value(mask_tokens, where) if mask_tokens else 0xFFFF
        instruction.set("cmask", mask)
        if right_register is not None:
            if operator not in ("==", "!="):
                raise AsmError("only == and != compare with a register half", where)
            if (right_half or "lo") != (half or "lo"):
                raise AsmError("both sides of a register comparison use the same half", where)
            instruction.read_rb(right_register, "the condition")
            instruction.set("cop", isa.COP_EQB if operator == "==" else isa.COP_NEB)
            return
        value = self.value(right, where)
        if value & ~mask & 0xFFFF:
            raise AsmError(f"condition value 0x{value:x} has bits outside mask 0x{mask:x}, "
                           f"so the condition is constant", where)
        instruction.set("cop", {"==": isa.COP_EQ, "!=": isa.COP_NE,
                                "<": isa.COP_LT, ">=": isa.COP_GE}[operator])
        instruction.set("cval", value)
        instruction.uses_cval = value

    def clause_sequencer(self, instruction, clause, where):
        head = clause[0]
        rest = clause[1:]
        if head == "next":
            instruction.set("sop", isa.SOP_NEXT)
            return
        if head == "ret":
            if rest:
                raise AsmError("ret takes no operand", where)
            instruction.set("sop", isa.SOP_RET)
            return
        if head in ("goto", "bt", "bf", "call"):
            instruction.set("sop", {"goto": isa.SOP_JUMP, "bt": isa.SOP_BRT,
                                    "bf": isa.SOP_BRF, "call": isa.SOP_CALL}[head])
            instruction.target_tokens = rest
            return
        # mway {c, r[16:15]} @table
        if "@" not in rest:
            raise AsmError("mway needs @table", where)
        cut = rest.index("@")
        selector, target = rest[:cut], rest[cut + 1:]
        instruction.set("sop", isa.SOP_MWAY)
        instruction.target_tokens = target
        mcond = 0
        if selector and selector[0] == "{":
            if selector[-1] != "}":
                raise AsmError("missing '}' in mway selector", where)
            inner = selector[1:-1]
            if not inner or inner[0] != "c":
                raise AsmError("mway {c, ...} puts the condition first", where)
            mcond = 1
            inner = inner[1:]
            if inner and inner[0] == ",":
                inner = inner[1:]
            selector = inner
        msel, msh, mw = isa.SRC_ZERO, 0, 0
        if selector:
            if "[" not in selector or selector[-1] != "]":
                raise AsmError("mway source needs a bit range, e.g. r[16:15]", where)
            cut = selector.index("[")
            msel = self.source(instruction, selector[:cut], "the multiway", where)
            bits = selector[cut + 1:-1]
            if ":" in bits:
                colon = bits.index(":")
                high = self.value(bits[:colon], where)
                low = self.value(bits[colon + 1:], where)
            else:
                high = low = self.value(bits, where)
            if high < low or low < 0 or high > 31:
                raise AsmError(f"bad multiway bit range [{high}:{low}]", where)
            msh, mw = low, high - low + 1
            if mw > 5:
                raise AsmError(f"multiway index of {mw} bits, at most 5", where)
        if mcond == 0 and mw == 0:
            raise AsmError("mway has no index", where)
        instruction.set("msel", msel)
        instruction.set("msh", msh)
        instruction.set("mw", mw)
        instruction.set("mcond", mcond)

    def clause_side(self, instruction, clause, where):
        head = clause[0]
        rest = clause[1:]
        if head == "end":
            self.side_end(instruction, rest, where)
            return
        instruction.set("side", {"table": isa.SIDE_TABLE, "flock": isa.SIDE_FLOCK,
                                 "sread": isa.SIDE_SREAD, "swrite": isa.SIDE_SWRITE,
                                 "police": isa.SIDE_POLICE}[head])
        name = "data" if head == "swrite" else "key"
        if name not in rest or rest[rest.index(name) + 1:rest.index(name) + 2] != ["="]:
            raise AsmError(f"{head} needs {name}=alu, {name}=x, {name}=r or {name}=rN", where)
        cut = rest.index(name)
        if head == "table":
            number = self.value(rest[:cut], where)
            if not 0 <= number < isa.TABLE_COUNT:
                raise AsmError(f"table {number} is reserved or out of range (0 to 5)", where)
            instruction.set("table", number)
        elif cut:
            raise AsmError(f"unexpected '{' '.join(rest[:cut])}' in {head}", where)
        self.side_source(instruction, rest[cut + 2:], f"the {head} {name}", where)

    # alu, x, r or a register, for a key, data or END rule
    def side_source(self, instruction, tokens, use, where):
        if tokens == ["alu"]:
            instruction.set("keysel", isa.KEY_ALU)
            instruction.key_alu = True
        elif tokens == ["x"]:
            instruction.set("keysel", isa.KEY_X)
            instruction.key_x = True
        elif tokens == ["r"]:
            instruction.set("keysel", isa.KEY_R)
        elif len(tokens) == 1 and register_number(tokens[0]) is not None:
            instruction.read_rb(register_number(tokens[0]), use)
            instruction.set("keysel", isa.KEY_RB)
        else:
            raise AsmError(f"{use} '{' '.join(tokens)}' must be alu, x, r or a register", where)

    # end drop rule=r on c
    def side_end(self, instruction, rest, where):
        instruction.set("side", isa.SIDE_END)
        if not rest or rest[0] not in ("forward", "drop"):
            raise AsmError("end needs forward or drop", where)
        instruction.set("verdict", 0 if rest[0] == "forward" else 1)
        rest = rest[1:]
        if rest[:2] != ["rule", "="]:
            raise AsmError("end needs rule=<number>, or rule= alu, x, r or a register", where)
        rest = rest[2:]
        on = None
        if "on" in rest:
            cut = rest.index("on")
            rest, on = rest[:cut], rest[cut + 1:]
        if len(rest) == 1 and (rest[0] in ("alu", "x", "r") or register_number(rest[0]) is not None):
            instruction.set("rulesel", 1)
            self.side_source(instruction, rest, "the END rule", where)
        else:
            number = self.value(rest, where)
            if not 0 <= number < 2048:
                raise AsmError(f"rule number {number} is not below 2048", where)
            instruction.rule_cval = number
        if on is None:
            return
        if on == ["c"]:
            instruction.set("endcond", isa.END_IF_TRUE)
        elif on == ["!", "c"]:
            instruction.set("endcond", isa.END_IF_FALSE)
        else:
            raise AsmError("end takes 'on c' or 'on !c'", where)

    def finish(self, instruction, where):
        fields = instruction.fields
        cop = fields.get("cop", 0)
        sop = fields.get("sop", 0)
        if fields.get("setf") and cop == isa.COP_NONE:
            raise AsmError("f= needs a condition", where)
        if sop in (isa.SOP_BRT, isa.SOP_BRF) and cop == isa.COP_NONE:
            raise AsmError("conditional branch without a condition (c= or f=)", where)
        if fields.get("mcond") and cop == isa.COP_NONE:
            raise AsmError("mway {c} without a condition", where)
        if fields.get("endcond") and cop == isa.COP_NONE:
            raise AsmError("end on c without a condition", where)
        if instruction.rule_cval is not None:
            if instruction.uses_cval is not None:
                raise AsmError("an END with a constant rule and a condition against a value "
                               "both need cval", where)
            instruction.set("cval", instruction.rule_cval)
        uses_x = (fields.get("asel") == isa.SRC_X and "aop" in fields) or \
            (fields.get("csel") == isa.SRC_X and cop) or \
            (fields.get("msel") == isa.SRC_X and sop == isa.SOP_MWAY and fields.get("mw")) or \
            getattr(instruction, "key_x", False)
        if uses_x and not fields.get("xen"):
            raise AsmError("x is used but nothing is extracted (add x=base+offset:size)", where)
        if getattr(instruction, "key_alu", False) and "aop" not in fields:
            raise AsmError("key, data or rule from the ALU, but the instruction has no ALU operation", where)


# ----------------------------------------------------------------------------
# layout

class Table:
    def __init__(self, name, base, size, where):
        self.name = name
        self.base = base
        self.size = size
        self.where = where
        self.filled = set()


class Assembler:
    def __init__(self):
        self.symbols = {}
        self.kinds = {}         # symbol -> "label" or "equ"
        self.words = {}         # address -> Instruction
        self.tables = {}
        self.label_at = {}      # address -> [labels]
        self.slot_name = {}     # address -> table[index text]

    def define(self, name, value, kind, where):
        if name in self.symbols and (self.kinds[name] != kind or self.symbols[name] != value):
            raise AsmError(f"'{name}' is defined twice", where)
        if is_reserved_name(name):
            raise AsmError(f"'{name}' is a reserved word", where)
        self.symbols[name] = value
        self.kinds[name] = kind

    def assemble(self, path, text=None):
        statements = expand(path, text)
        placed = self.layout(statements)
        parser = Parser(self.symbols)
        for address, statement, table in placed:
            body = statement.body
            if body[:2] == [".", "copy"]:
                instruction = Instruction(statement.where, statement.text)
                instruction.copy_of = expression_value(body[2:], self.symbols, statement.where)
            else:
                instruction = parser.instruction(statement)
                self.resolve_target(instruction)
            instruction.in_table = table
            if address in self.words:
                other = self.words[address]
                raise AsmError(f"address 0x{address:03x} is already used by {other.where}", statement.where)
            self.words[address] = instruction
        for address, instruction in self.words.items():
            if instruction.copy_of is not None:
                source = self.words.get(instruction.copy_of % isa.STORE_WORDS)
                if source is None or source.copy_of is not None:
                    raise AsmError(f".copy of 0x{instruction.copy_of:03x}, which holds no "
                                   f"instruction", instruction.where)
                instruction.fields = dict(source.fields)
                instruction.text = f"{source.text}  (copy)"
        self.check_tables()
        self.check_fall_through()
        return self

    def layout(self, statements):
        address = 0
        table = None
        placed = []
        for statement in statements:
            where = statement.where
            body = statement.body
            directive = body[1] if body[:1] == ["."] and len(body) > 1 else None

            # directives that do not place words
            if directive == "equ":
                rest = body[2:]
                if len(rest) < 3 or rest[1] != ",":
                    raise AsmError(".equ NAME, value", where)
                self.define(rest[0], expression_value(rest[2:], self.symbols, where), "equ", where)
                continue
            if directive == "org":
                address = expression_value(body[2:], self.symbols, where)
                if not 0 <= address < isa.STORE_WORDS:
                    raise AsmError(f".org 0x{address:x} is outside the store", where)
                self.place_labels(statement, address)
                continue
            if directive == "align":
                step = expression_value(body[2:], self.symbols, where)
                if step <= 0 or step & (step - 1):
                    raise AsmError(".align takes a power of two", where)
                address = (address + step - 1) // step * step
                self.place_labels(statement, address)
                continue
            if directive == "table":
                if table is not None:
                    raise AsmError("tables do not nest", where)
                rest = body[2:]
                if len(rest) < 3 or rest[1] != ",":
                    raise AsmError(".table NAME, size", where)
                size = expression_value(rest[2:], self.symbols, where)
                if size < 2 or size > 64 or size & (size - 1):
                    raise AsmError("a table has 2 to 64 entries, a power of two", where)
                address = (address + size - 1) // size * size
                self.define(rest[0], address, "label", where)
                self.label_at.setdefault(address, []).append(rest[0])
                table = Table(rest[0], address, size, where)
                self.tables[rest[0]] = table
                self.place_labels(statement, address)
                continue
            if directive == "endtable":
                if table is None:
                    raise AsmError(".endtable without .table", where)
                address = table.base + table.size
                table = None
                continue
            if directive not in (None, "copy"):
                raise AsmError(f"unknown directive .{directive}", where)

            # table entries
            if statement.cases is not None:
                if table is None:
                    raise AsmError("[index] outside a .table", where)
                if not body:
                    raise AsmError("[index] needs an instruction on the same line", where)
                indexes = self.case_indexes(statement.cases, table, where)
                for index in indexes:
                    if index in table.filled:
                        raise AsmError(f"entry {index} of table {table.name} is given twice", where)
                    table.filled.add(index)
                    self.slot_name[table.base + index] = f"{table.name}[{''.join(statement.cases)}]"
                    self.place_labels(statement, table.base + index, first_only=index != indexes[0])
                    placed.append((table.base + index, statement, table.name))
                continue
            if table is not None and body:
                raise AsmError(f"instruction inside table {table.name} needs an [index]", where)
            self.place_labels(statement, address)
            if body:
                if address >= isa.STORE_WORDS:
                    raise AsmError("program is larger than the store", where)
                placed.append((address, statement, None))
                address += 1
        if table is not None:
            raise AsmError(f"table {table.name} has no .endtable", table.where)
        return placed

    def place_labels(self, statement, address, first_only=False):
        if first_only:
            return
        for label in statement.labels:
            self.define(label, address, "label", statement.where)
            self.label_at.setdefault(address, []).append(label)

    def case_indexes(self, tokens, table, where):
        indexes = []
        groups = [[]]
        for token in tokens:
            if token == ",":
                groups.append([])
            else:
                groups[-1].append(token)
        for group in groups:
            if ".." in group:
                cut = group.index("..")
                low = expression_value(group[:cut], self.symbols, where)
                high = expression_value(group[cut + 1:], self.symbols, where)
                values = range(low, high + 1)
            else:
                values = [expression_value(group, self.symbols, where)]
            for value in values:
                if not 0 <= value < table.size:
                    raise AsmError(f"index {value} is outside table {table.name} of {table.size}", where)
                indexes.append(value)
        return indexes

    def resolve_target(self, instruction):
        tokens = getattr(instruction, "target_tokens", None)
        if tokens is None:
            return
        target = expression_value(tokens, self.symbols, instruction.where)
        if not 0 <= target < isa.STORE_WORDS:
            raise AsmError(f"target 0x{target:x} is outside the store", instruction.where)
        fields = instruction.fields
        if fields.get("sop") == isa.SOP_MWAY:
            span = 1 << (fields.get("mw", 0) + fields.get("mcond", 0))
            if target % span:
                raise AsmError(f"multiway target 0x{target:03x} is not aligned to {span} words", instruction.where)
        instruction.set("target", target)

    def check_tables(self):
        for table in self.tables.values():
            missing = sorted(set(range(table.size)) - table.filled)
            if missing:
                raise AsmError(f"table {table.name} leaves entries {missing} empty", table.where)

    def check_fall_through(self):
        for address, instruction in self.words.items():
            if instruction.in_table is None:
                continue
            fields = instruction.fields
            if fields.get("side") == isa.SIDE_END and fields.get("endcond", 0) == isa.END_ALWAYS:
                continue
            if fields.get("sop", 0) in (isa.SOP_NEXT, isa.SOP_BRT, isa.SOP_BRF, isa.SOP_CALL):
                raise AsmError(f"entry at 0x{address:03x} of table {instruction.in_table} falls "
                               f"through to the next entry; end it with goto or mway",
                               instruction.where)

    def image(self):
        words = [0] * isa.STORE_WORDS
        for address, instruction in self.words.items():
            words[address] = isa.encode(instruction.fields)
        return words

    def name_of(self, address):
        labels = self.label_at.get(address)
        if labels and not (address in self.slot_name and labels[-1] in self.tables):
            return labels[-1]
        return self.slot_name.get(address)


# ----------------------------------------------------------------------------
# path analysis

class PathError(AsmError):
    pass


class Paths:
    """Walks every control-flow path from address 0 and bounds it."""

    def __init__(self, assembler):
        self.assembler = assembler
        self.words = assembler.words
        self.memo = {}
        self.active = set()
        self.lock_sites = {}

    def describe(self, trail):
        names = []
        for address in trail:
            name = self.assembler.name_of(address)
            if name and (not names or names[-1] != name):
                names.append(name)
        return " > ".join(names)

    def fail(self, message, address, trail):
        instruction = self.words.get(address)
        where = instruction.where if instruction else None
        raise PathError(f"{message} (path: {self.describe(trail + [address])})", where)

    def successors(self, address, stack, lock, trail):
        """Yields (next state or None for the frame end, ends_here)."""
        instruction = self.words.get(address)
        if instruction is None:
            self.fail(f"path runs into the empty word 0x{address:03x}", address, trail)
        fields = instruction.fields
        side = fields.get("side", 0)
        sop = fields.get("sop", 0)
        cop = fields.get("cop", 0)
        constant_false = cop == isa.COP_NONE

        # lock accounting
        count = None if lock is None else lock + 1
        if count is not None and sop in (isa.SOP_CALL, isa.SOP_RET):
            self.fail("call or return inside a locked section", address, trail)
        if count is not None and side in isa.SIDE_WAITS:
            name = {isa.SIDE_TABLE: "TABLE", isa.SIDE_SREAD: "SREAD", isa.SIDE_FLOCK: "FLOCK",
                    isa.SIDE_POLICE: "POLICE"}[side]
            self.fail(f"{name} while a lock is held, the lock must not be held across a wait",
                      address, trail)
        if side == isa.SIDE_FLOCK:
            if sop in (isa.SOP_CALL, isa.SOP_RET):
                self.fail("call or return inside a locked section", address, trail)
            after = 0
        elif side == isa.SIDE_SWRITE:
            if lock is None:
                self.fail("SWRITE without a lock", address, trail)
            after = None
        else:
            after = count

        releases = side == isa.SIDE_SWRITE
        ends = False
        continues = True
        if side == isa.SIDE_END:
            endcond = fields.get("endcond", 0)
            if endcond == isa.END_ALWAYS or (endcond == isa.END_IF_FALSE and constant_false):
                ends, continues = True, False
            elif endcond == isa.END_IF_TRUE and constant_false:
                ends = False
            else:
                ends = True
        if count is not None and (releases or ends):
            self.note_lock(count, address, trail)
            if count > isa.MAX_LOCKED:
                self.fail(f"locked section of {count} instructions, at most {isa.MAX_LOCKED}",
                          address, trail)
        if continues and after is not None and after >= isa.MAX_LOCKED and side != isa.SIDE_FLOCK:
            self.fail(f"lock still held after {after} instructions, at most {isa.MAX_LOCKED} "
                      f"up to the releasing SWRITE or END", address, trail)
        if ends:
            yield None
        if not continues:
            return

        # next addresses
        targets = []
        target = fields.get("target", 0)
        next_address = (address + 1) % isa.STORE_WORDS
        new_stack = stack
        if sop == isa.SOP_NEXT:
            targets = [next_address]
        elif sop == isa.SOP_JUMP:
            targets = [target]
        elif sop == isa.SOP_BRT:
            targets = [next_address] if constant_false else [target, next_address]
        elif sop == isa.SOP_BRF:
            targets = [target] if constant_false else [target, next_address]
        elif sop == isa.SOP_CALL:
            if len(stack) >= isa.MAX_STACK:
                self.fail("return stack overflow", address, trail)
            new_stack = stack + (next_address,)
            targets = [target]
        elif sop == isa.SOP_RET:
            if not stack:
                self.fail("return with an empty stack", address, trail)
            new_stack = stack[:-1]
            targets = [stack[-1]]
        elif sop == isa.SOP_MWAY:
            width = fields.get("mw", 0)
            span = 1 << width
            if fields.get("mcond") and not constant_false:
                span <<= 1
            targets = [target | index for index in range(span)]
        else:
            self.fail("reserved sequencer operation", address, trail)
        for next_target in dict.fromkeys(targets):
            yield (next_target, new_stack, after)

    def note_lock(self, count, address, trail):
        for position in range(len(trail) - 1, -1, -1):
            if self.words[trail[position]].fields.get("side") == isa.SIDE_FLOCK:
                site = trail[position]
                self.lock_sites[site] = max(self.lock_sites.get(site, 0), count)
                return

    def bound(self, state=(0, (), None), trail=()):
        """Returns (longest, shortest, path count) from state to the frame end."""
        if state in self.memo:
            return self.memo[state]
        if state in self.active:
            self.fail("loop in the program, its length cannot be bounded", state[0], list(trail))
        self.active.add(state)
        address, stack, lock = state
        longest, shortest, count = 0, None, 0
        for successor in self.successors(address, stack, lock, list(trail)):
            if successor is None:
                result = (1, 1, 1)
            else:
                deeper = self.bound(successor, trail + (address,))
                result = (deeper[0] + 1, deeper[1] + 1, deeper[2])
            longest = max(longest, result[0])
            shortest = result[1] if shortest is None else min(shortest, result[1])
            count += result[2]
        self.active.discard(state)
        self.memo[state] = (longest, shortest, count)
        return self.memo[state]

    def enumerate(self, state=(0, (), None), trail=()):
        """Yields (address trail, end address) for every path."""
        address, stack, lock = state
        trail = trail + (address,)
        for successor in self.successors(address, stack, lock, list(trail[:-1])):
            if successor is None:
                yield trail, address
            else:
                yield from self.enumerate(successor, trail)


def end_text(instruction):
    fields = instruction.fields
    verdict = "drop" if fields.get("verdict") else "forward"
    if fields.get("rulesel"):
        keysel = fields.get("keysel", 0)
        rule = ("alu", "x", f"r{fields.get('rb', 0)}", "r")[keysel]
    else:
        rule = str(fields.get("cval", 0) & 0xFFF)
    return f"{verdict} rule={rule}"


# ----------------------------------------------------------------------------
# outputs

def field_summary(fields):
    parts = []
    for name in isa.FIELDS:
        value = fields.get(name, 0)
        if value:
            parts.append(f"{name}={value}")
    return " ".join(parts)


def write_outputs(assembler, paths, arguments):
    image = assembler.image()
    if arguments.output:
        with open(arguments.output, "w") as handle:
            for word in image:
                handle.write(isa.word_to_hex(word) + "\n")
    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            for address in sorted(assembler.words):
                instruction = assembler.words[address]
                for label in assembler.label_at.get(address, []):
                    handle.write(f"{'':4}{label}:\n")
                name = assembler.name_of(address) or ""
                handle.write(f"{address:03x}  {isa.word_to_hex(image[address])}  {name}\n")
                handle.write(f"{'':5}{instruction.text}\n")
                handle.write(f"{'':5}{field_summary(instruction.fields)}\n")
    if arguments.symbols:
        symbols = {
            "labels": {k: v for k, v in sorted(assembler.symbols.items()) if assembler.kinds[k] == "label"},
            "constants": {k: v for k, v in sorted(assembler.symbols.items()) if assembler.kinds[k] == "equ"},
            "tables": {name: {"base": t.base, "size": t.size} for name, t in sorted(assembler.tables.items())},
            "words_used": len(assembler.words),
            "issue_bound": {"longest": paths["longest"], "shortest": paths["shortest"],
                            "paths": paths["count"]},
            "locked_sections": {f"0x{site:03x}": count for site, count in sorted(paths["locks"].items())},
        }
        with open(arguments.symbols, "w") as handle:
            json.dump(symbols, handle, indent=2)
            handle.write("\n")
    if arguments.paths:
        with open(arguments.paths, "w") as handle:
            handle.write(f"# {paths['count']} paths, longest {paths['longest']}, "
                         f"shortest {paths['shortest']} issued instructions\n")
            for count, text in paths["report"]:
                handle.write(f"{count:3d}  {text}\n")


def analyse(assembler, report=True, limit=200000):
    walker = Paths(assembler)
    longest, shortest, count = walker.bound()
    if longest >= isa.MAX_ISSUES:
        raise AsmError(f"a path issues {longest} instructions, the fault limit is {isa.MAX_ISSUES}")
    lines = []
    if report and count <= limit:
        grouped = {}
        for trail, end in walker.enumerate():
            text = f"{end_text(assembler.words[end]):18s} {walker.describe(list(trail))}"
            grouped[(len(trail), text)] = True
        lines = sorted(grouped, key=lambda item: (item[1].split(" ", 2)[-1], item[0]))
    return {"longest": longest, "shortest": shortest, "count": count,
            "locks": walker.lock_sites, "report": lines}


def assemble_file(path, report=True):
    assembler = Assembler().assemble(path)
    return assembler, analyse(assembler, report)


def assemble_text(text, report=False, name="<text>"):
    assembler = Assembler().assemble(name, text)
    return assembler, analyse(assembler, report)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Assemble kenema-acl microcode.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="control store hex file")
    parser.add_argument("-l", "--listing", help="listing file")
    parser.add_argument("-s", "--symbols", help="JSON symbol map")
    parser.add_argument("-p", "--paths", help="per-path issue count report")
    arguments = parser.parse_args(argv)
    try:
        assembler, paths = assemble_file(arguments.source, report=bool(arguments.paths))
        write_outputs(assembler, paths, arguments)
    except (AsmError, OSError) as error:
        print(f"kasm: {error}", file=sys.stderr)
        return 1
    print(f"kasm: {arguments.source}: {len(assembler.words)} words, {paths['count']} paths, "
          f"longest {paths['longest']} issued instructions, locked sections at most "
          f"{max(paths['locks'].values(), default=0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
