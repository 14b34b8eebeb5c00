#!/usr/bin/env python3
"""Filter microsequence assembler"""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LISTING = "ucode/ekf_program.asm"
ROM = "rtl/ekf_program.sv"
ADDRESS_WIDTH = 9

REGISTERS = ["R_GAIN", "R_PHASE", "R_DELAY", "R_DRIFT", "R_P00", "R_P01", "R_P02", "R_P03", "R_P11",
             "R_P12", "R_P13", "R_P22", "R_P23", "R_P33"] + ["R%d" % n for n in range(14, 32)]
READ_ONLY = ["K_ZERO", "K_NEG_ZERO", "K_ONE", "K_INV_TWO_PI", "K_TWO_PI_HIGH", "K_TWO_PI_LOW", "K_PI",
             "K_FRAC", "C_INIT_GAIN", "C_INIT_PHASE", "C_INIT_DELAY", "C_INIT_DRIFT", "C_INIT_VAR_GAIN",
             "C_INIT_VAR_PHASE", "C_INIT_VAR_DELAY", "C_INIT_VAR_DRIFT", "C_Q_GAIN", "C_Q_PHASE",
             "C_Q_DELAY", "C_Q_DRIFT", "C_R_PROMPT", "C_R_DELAY", "C_POWER_FLOOR", "C_INNOV_MIN",
             "C_VAR_FLOOR", "C_APPLY_OFFSET", "V_TIME", "V_EPOCH", "V_CORR_DELAY", "K_GATE", "K_PROMPT_LIMIT",
             "K_CHECK_LIMIT"]
OUTPUTS = ["O_GAIN_I", "O_GAIN_Q", "O_DELAY", "O_TIME"]

# Read-only operands that the operand stage serves in each position
FMA_FACTOR = {"K_ONE", "K_INV_TWO_PI", "K_TWO_PI_HIGH", "K_TWO_PI_LOW", "K_FRAC", "K_GATE",
              "C_Q_GAIN", "C_Q_PHASE", "C_Q_DELAY", "C_Q_DRIFT", "K_PROMPT_LIMIT", "K_CHECK_LIMIT"}
FMA_ADDEND = {"K_NEG_ZERO", "K_ONE", "C_R_PROMPT", "C_R_DELAY"}
UNIT_FIRST = {"K_ZERO", "C_APPLY_OFFSET", "V_TIME", "V_EPOCH", "V_CORR_DELAY", "C_INIT_GAIN",
              "C_INIT_PHASE", "C_INIT_DELAY", "C_INIT_DRIFT", "C_INIT_VAR_GAIN", "C_INIT_VAR_PHASE",
              "C_INIT_VAR_DELAY", "C_INIT_VAR_DRIFT", "K_PROMPT_LIMIT"}
UNIT_SECOND = {"K_ZERO", "K_PI", "C_POWER_FLOOR", "C_INNOV_MIN", "C_APPLY_OFFSET"}

MISC = {"round": "MISC_ROUND", "max": "MISC_MAX", "min": "MISC_MIN"}
INTEGER = {"isub": "INT_SUB", "iadd": "INT_ADD", "mov": "INT_MOVE"}
FLAGS = {"age": "INT_AGE", "flt": "INT_LESS"}
GATE_FLAGS = {"flt.raised": "GATE_RAISED", "flt.outside": "GATE_OUTSIDE", "flt.mismatch": "GATE_MISMATCH",
              "flt.unsettled": "GATE_UNSETTLED"}
FROM_INT = {"fromint.u": "FROM_UNSIGNED", "fromint.s": "FROM_SIGNED"}
CONDITIONS = ("ALWAYS", "RESTART", "LOW", "ACQUIRE")
OPERAND_COUNT = {"fma": 4, "sincos": 3, "polar": 4, "seed": 2, "fromint.acc": 2, "tofix": 4, "jump": 2,
                 "wait": 0, "floor": 0, "end": 0}
OPERAND_COUNT.update({name: 3 for name in ("max", "min", "isub", "iadd")})
OPERAND_COUNT.update({name: 2 for name in ("round", "mov", "age", "flt", "fromint.u", "fromint.s")})
OPERAND_COUNT.update({name: 2 for name in GATE_FLAGS})

HEADER = """// Filter microsequence, generated from %s by ucode/assemble.py

module ekf_program
  import ekf_pkg::*;
(
  input  logic [ADDRESS_WIDTH-1:0] address,
  output instruction_t             word
);

  // Fields: kind, destination, operands a, b and c, negation of a, b and c, function, target.
  // FMA operand a is always a register. The other positions read only the constants and
  // configuration words that they use here, as the operand stage lists them. The sine/cosine
  // unit writes the sine or magnitude to the destination and the cosine or angle to the
  // register named in c.
  always_comb begin
    case (address)
""" % LISTING

FOOTER = """
      default: word = {KIND_END, 6'd0, K_ZERO, K_ZERO, K_ZERO, 3'b000, 8'd0, 9'd0};
    endcase
  end

endmodule
"""


class ListingError(Exception):
    pass


class Instruction:
    def __init__(self, line, op, args):
        self.line = line
        self.op = op
        self.args = args


def parse(text):
    """Return the instructions, the labels and the section comments of a listing."""
    program = []
    labels = {}
    comments = {}
    pending = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith(";"):
            pending = line[1:].strip()
            continue
        label = re.fullmatch(r"(\w+):", line)
        if label:
            if label.group(1) in labels:
                raise ListingError("line %d: label %s defined twice" % (number, label.group(1)))
            labels[label.group(1)] = len(program)
            continue
        parts = line.split(None, 1)
        args = [arg.strip() for arg in parts[1].split(",")] if len(parts) > 1 else []
        if parts[0] not in OPERAND_COUNT:
            raise ListingError("line %d: unknown operation %s" % (number, parts[0]))
        if len(args) != OPERAND_COUNT[parts[0]]:
            raise ListingError("line %d: %s takes %d operands" % (number, parts[0], OPERAND_COUNT[parts[0]]))
        if pending is not None:
            comments[len(program)] = pending
            pending = None
        program.append(Instruction(number, parts[0], args))
    return program, labels, comments


def source(text, line, allowed=None):
    """Split an operand into its name and negation, and check that its position can read it."""
    negate = text.startswith("-")
    name = text.lstrip("-")
    if name in REGISTERS:
        return name, int(negate)
    if name not in READ_ONLY:
        raise ListingError("line %d: unknown operand %s" % (line, name))
    if allowed is not None and name not in allowed:
        raise ListingError("line %d: %s cannot be read in this position" % (line, name))
    return name, int(negate)


def destination(text, line, outputs=False):
    if text in REGISTERS or (outputs and text in OUTPUTS):
        return text
    raise ListingError("line %d: %s is not a destination" % (line, text))


def encode(instruction, labels):
    """Return the fields (kind, dest, a, b, c, negations, function, target) of one instruction."""
    op = instruction.op
    args = instruction.args
    line = instruction.line
    kind = "KIND_END"
    dest = "6'd0"
    a = b = c = "K_ZERO"
    negate = [0, 0, 0]
    function = "8'd0"
    target = "9'd0"
    if op == "fma":
        kind = "KIND_FMA"
        dest = destination(args[0], line)
        factors = [source(args[1], line), source(args[2], line)]
        if factors[0][0] not in REGISTERS:
            factors.reverse()
        (a, negate[0]), (b, negate[1]) = factors
        if a not in REGISTERS:
            raise ListingError("line %d: an FMA needs a register factor" % line)
        if b not in REGISTERS and b not in FMA_FACTOR:
            raise ListingError("line %d: %s cannot be read in this position" % (line, b))
        c, negate[2] = source(args[3], line, FMA_ADDEND)
    elif op == "sincos":
        kind = "KIND_SINCOS"
        c = destination(args[0], line)
        dest = destination(args[1], line)
        a, negate[0] = source(args[2], line, UNIT_FIRST)
    elif op == "polar":
        kind = "KIND_SINCOS"
        dest = destination(args[0], line)
        c = destination(args[1], line)
        a, negate[0] = source(args[2], line, UNIT_FIRST)
        b, negate[1] = source(args[3], line, UNIT_SECOND)
        function = "8'd1"
    elif op == "seed":
        kind = "KIND_SEED"
        dest = destination(args[0], line)
        a, negate[0] = source(args[1], line, UNIT_FIRST)
    elif op == "fromint.acc":
        kind = "KIND_FROM_INT"
        dest = destination(args[0], line)
        function = "8'd%d" % (int(args[1]) << 2)
    elif op in FROM_INT:
        kind = "KIND_FROM_INT"
        dest = destination(args[0], line)
        a, negate[0] = source(args[1], line, UNIT_FIRST)
        function = FROM_INT[op]
    elif op == "tofix":
        kind = "KIND_TO_FIXED"
        dest = destination(args[0], line, outputs=True)
        a, negate[0] = source(args[1], line, UNIT_FIRST)
        function = "8'd%d" % (int(args[2]) | (int(args[3]) << 5))
    elif op in MISC:
        kind = "KIND_MISC"
        dest = destination(args[0], line)
        a, negate[0] = source(args[1], line, UNIT_FIRST)
        if len(args) > 2:
            b, negate[1] = source(args[2], line, UNIT_SECOND)
        function = MISC[op]
    elif op in INTEGER:
        kind = "KIND_INTEGER"
        dest = destination(args[0], line, outputs=True)
        a, negate[0] = source(args[1], line, UNIT_FIRST)
        if op != "mov":
            b, negate[1] = source(args[2], line, UNIT_SECOND)
        function = INTEGER[op]
    elif op in FLAGS:
        kind = "KIND_INTEGER"
        a, negate[0] = source(args[0], line, UNIT_FIRST)
        b, negate[1] = source(args[1], line, UNIT_SECOND)
        function = FLAGS[op]
    elif op in GATE_FLAGS:
        kind = "KIND_INTEGER"
        dest = GATE_FLAGS[op]
        a, negate[0] = source(args[0], line, UNIT_FIRST)
        b, negate[1] = source(args[1], line, UNIT_SECOND)
        function = "INT_LESS"
    elif op == "jump":
        if args[0] not in CONDITIONS:
            raise ListingError("line %d: unknown condition %s" % (line, args[0]))
        if args[1] not in labels:
            raise ListingError("line %d: unknown label %s" % (line, args[1]))
        kind = "KIND_JUMP"
        function = "JUMP_" + args[0]
        target = "9'd%d" % labels[args[1]]
    elif op == "wait":
        kind = "KIND_WAIT"
    elif op == "floor":
        kind = "KIND_FLOOR"
    elif op == "end":
        kind = "KIND_END"
    return kind, dest, a, b, c, "3'b%d%d%d" % tuple(negate), function, target


def assemble(text, listing_name=LISTING):
    """Return the ROM module for a listing, and the instruction count."""
    program, labels, comments = parse(text)
    if not program:
        raise ListingError("%s holds no instructions" % listing_name)
    if len(program) > 1 << ADDRESS_WIDTH:
        raise ListingError("%d instructions do not fit %d addresses" % (len(program), 1 << ADDRESS_WIDTH))
    lines = []
    for address, instruction in enumerate(program):
        if address in comments:
            if lines:
                lines.append("")
            lines.append("      // %s" % comments[address])
        fields = encode(instruction, labels)
        lines.append("      9'd%d: word = {%s};" % (address, ", ".join(fields)))
    return HEADER + "\n".join(lines) + "\n" + FOOTER, len(program), len(labels)


def main():
    parser = argparse.ArgumentParser(description="Assemble the filter microsequence into its ROM.")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed ROM with the listing and change nothing")
    options = parser.parse_args()

    # Assemble the listing
    listing_path = os.path.join(ROOT, LISTING)
    rom_path = os.path.join(ROOT, ROM)
    print("reading %s" % LISTING)
    with open(listing_path) as handle:
        text = handle.read()
    try:
        rom, count, label_count = assemble(text)
    except ListingError as error:
        print("error: %s" % error)
        return 2
    print("%d instructions, %d labels, %d of %d addresses free"
          % (count, label_count, (1 << ADDRESS_WIDTH) - count, 1 << ADDRESS_WIDTH))

    # Compare with the committed ROM
    if options.check:
        committed = ""
        if os.path.exists(rom_path):
            with open(rom_path) as handle:
                committed = handle.read()
        if committed != rom:
            print("%s differs from %s, run python3 ucode/assemble.py" % (ROM, LISTING))
            return 1
        print("%s matches %s" % (ROM, LISTING))
        return 0

    # Write the ROM
    with open(rom_path, "w") as handle:
        handle.write(rom)
    print("wrote %s" % ROM)
    return 0


if __name__ == "__main__":
    sys.exit(main())
