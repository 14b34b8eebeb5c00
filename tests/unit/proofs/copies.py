#!/usr/bin/env python3
"""Proof copies of cap_write, ekf_issue and fp_sincos"""

import re
import sys


def count_read(mask):
    # Invert the bit at every reader of the register, as the mutant of its Q does
    read = "(sample_count ^ 48'h%x)" % mask
    return [
        ("      sample_count <= sample_count + 48'd1;\n",
         "      sample_count <= %s + 48'd1;\n" % read),
        ("        desc_epoch[63:32]   <= sample_count[47:16];\n",
         "        desc_epoch[63:32]   <= 32'(%s >> 16);\n" % read),
        ("        desc_epoch[31:0]    <= sample_count[47:16];\n",
         "        desc_epoch[31:0]    <= 32'(%s >> 16);\n" % read),
    ]


CAP_WRITE_NAME = [("module cap_write (\n", "module cap_write_mutant (\n")]

EKF_ISSUE_NAME = [("module ekf_issue\n", "module ekf_issue_mutant\n")]


# Mutant 106
KIND_TEST = [
    ("      writes[i] = is_fma[i] || (is_aux[i] && !(window[i].kind == KIND_INTEGER\n",
     "      writes[i] = is_fma[i] || (is_aux[i] && !(1'b1\n"),
]

# Take func 0 for no write too, which a fromint.u reaches
LESS_AS_ZERO = [
    ("                  && (window[i].func == INT_AGE || window[i].func == INT_LESS)));\n",
     "                  && (window[i].func == INT_AGE || window[i].func == 8'd0)));\n"),
]


# Write the flops behind each clock gate as flops of clk enabled by the gate's enable, to keep the
# proof on one clock. The gate latches its enable through the low phase, so the clocking is the same.
SINCOS_GATES = [
    ("  cal_clock_gate gate_datapath (\n"
     "    .clk(clk),\n"
     "    .enable(accept | busy | rst),\n"
     "    .test_enable(scan_en),\n"
     "    .gclk(clock_datapath)\n"
     "  );\n\n", ""),
    ("  cal_clock_gate gate_result (\n"
     "    .clk(clk),\n"
     "    .enable(state[CONVERT_SECOND] | state[CONVERT_LAST] | rst),\n"
     "    .test_enable(scan_en),\n"
     "    .gclk(clock_result)\n"
     "  );\n", ""),
    ("  always_ff @(posedge clock_datapath) begin\n    if (state[IDLE]) begin\n      x_shift",
     "  always_ff @(posedge clk) if (accept | busy | rst) begin\n    if (state[IDLE]) begin\n      x_shift"),
    ("  always_ff @(posedge clock_datapath) begin\n    if (state[IDLE]) begin\n      x <=",
     "  always_ff @(posedge clk) if (accept | busy | rst) begin\n    if (state[IDLE]) begin\n      x <="),
    ("  always_ff @(posedge clock_datapath) begin\n    convert_magnitude",
     "  always_ff @(posedge clk) if (accept | busy | rst) begin\n    convert_magnitude"),
    ("  always_ff @(posedge clock_result) begin\n",
     "  always_ff @(posedge clk) if (state[CONVERT_SECOND] | state[CONVERT_LAST] | rst) begin\n"),
]

# Write scale_term out as a case. Yosys reads the function as a ROM whose default leaves a mux
# input undriven, which the solver takes as a free value.
SINCOS_SCALE = [
    ("  assign scale_next = scale_term(step_next);\n",
     "  always_comb begin\n"
     "    case (step_next)\n"
     "      5'd0: scale_next = {5'd1, 1'b0};\n"
     "      5'd1: scale_next = {5'd3, 1'b0};\n"
     "      5'd2: scale_next = {5'd6, 1'b1};\n"
     "      5'd3: scale_next = {5'd9, 1'b1};\n"
     "      5'd4: scale_next = {5'd12, 1'b1};\n"
     "      5'd5: scale_next = {5'd14, 1'b0};\n"
     "      5'd6: scale_next = {5'd16, 1'b0};\n"
     "      5'd7: scale_next = {5'd20, 1'b1};\n"
     "      default: scale_next = {5'd23, 1'b1};\n"
     "    endcase\n"
     "  end\n"),
]

# Bring the registers out for the lemmas: every one but invalid and the results, the step, the
# operand fields that invalid is loaded from, and invalid
SINCOS_PORTS = [
    ("  output logic [31:0] out_b\n);\n",
     "  output logic [31:0] out_b,\n"
     "  output logic [9:0] proof_state,\n"
     "  output logic [16:0] proof_operand,\n"
     "  output logic proof_invalid,\n"
     "  output logic [174:0] proof_registers\n"
     ");\n"),
    ("      out_b <= result;\n    end\n  end\n",
     "      out_b <= result;\n    end\n  end\n\n"
     "  assign proof_state = state;\n"
     "  assign proof_operand = {vector_mode, a_exponent, b_exponent};\n"
     "  assign proof_invalid = invalid;\n"
     "  assign proof_registers = {step, x, y, z, a_sign, b_sign, top_exponent, negate, zero_vector, x_shift,\n"
     "                            y_shift, scale_subtract, convert_magnitude, convert_zeros, convert_sign,\n"
     "                            convert_exponent, out_valid};\n"),
]

SINCOS_PROOF = SINCOS_GATES + SINCOS_SCALE + SINCOS_PORTS


# Mutant 105: the LOAD condition of invalid stuck at 1, so that it is loaded at every datapath edge
def invalid_every_edge(threshold):
    return [
        ("        invalid <= (a_exponent == 8'hFF) | (b_exponent == 8'hFF);\n", ""),
        ("        invalid <= (a_exponent >= 8'd130);\n", ""),
        ("    if (state[REDUCE_TURN] & reduce_turn) begin\n",
         "    invalid <= vector_mode ? ((a_exponent == 8'hFF) | (b_exponent == 8'hFF))\n"
         "                           : (a_exponent >= 8'd%d);\n"
         "    if (state[REDUCE_TURN] & reduce_turn) begin\n" % threshold),
    ]


SINCOS_NAME = [("module fp_sincos (\n", "module fp_sincos_mutant (\n")]


VARIANTS = {
    "cap_write_mutant": count_read(0x800) + CAP_WRITE_NAME,
    "cap_write_bit16": count_read(0x10000) + CAP_WRITE_NAME,
    "ekf_issue_mutant": KIND_TEST + EKF_ISSUE_NAME,
    "ekf_issue_wrong": KIND_TEST + LESS_AS_ZERO + EKF_ISSUE_NAME,
    "fp_sincos": SINCOS_PROOF,
    "fp_sincos_mutant": SINCOS_PROOF + invalid_every_edge(130) + SINCOS_NAME,
    # An exponent of 130 no longer invalid in the sine and cosine
    "fp_sincos_threshold": SINCOS_PROOF + invalid_every_edge(131) + SINCOS_NAME,
}

# Name the counter only where count_read knows it: declaration, reset, next state (twice), epoch (twice)
COUNT_TOKENS = 6

name, source, target = sys.argv[1:4]
text = open(source).read()

if name.startswith("cap_write"):
    found = len(re.findall(r"\bsample_count\b", text))
    if found != COUNT_TOKENS:
        sys.exit("copies: %s names sample_count %d times, expected %d" % (source, found, COUNT_TOKENS))

for old, new in VARIANTS[name]:
    if text.count(old) != 1:
        sys.exit("copies: %s does not hold this text exactly once:\n%s" % (source, old))
    text = text.replace(old, new)

with open(target, "w") as out:
    out.write(text)
print("copies: wrote %s as %s" % (target, name))
