#!/usr/bin/env python3
"""Checks of the reference model, the generated package and the generated cases."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
import zlib

import numpy as np

import gen_cases
import gen_code_pkg
import ldpc_code
import ldpc_model
from hexfile import read_words
from ldpc_code import (CHECK_NODE_PAIR_WORDS, CIRCULANT, INFO_COLUMNS, LAYERS, RESIDUES, STATE_WORDS,
                       VARIABLES, WORDS, Code)
from ldpc_model import Options, Table
from splitmix import Stream

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SETS = ["basic", "saturation", "syndrome", "canceller", "workload", "llr_map"]


# Code structure

def structure_problems(code):
    problems = []
    counts = [len(edges) for edges in code.layers]
    if code.circulants != 207 or counts != [25] + [26] * 7:
        problems.append(f"layer sizes {counts}")
    for layer, edges in enumerate(code.layers):
        columns = [column for column, _ in edges]
        if len(set(columns)) != len(columns):
            problems.append(f"layer {layer} has a column twice")
        if sum(column < INFO_COLUMNS for column in columns) != 24:
            problems.append(f"layer {layer} does not have 24 information circulants")
        if any(not 0 <= shift < CIRCULANT for _, shift in edges):
            problems.append(f"layer {layer} has a shift out of range")
    for column in range(INFO_COLUMNS):
        weight = int(np.count_nonzero(code.shift[:, column] >= 0))
        if weight != 3:
            problems.append(f"column {column} has weight {weight}")
    for j in range(LAYERS):
        expected = [j, j + 1] if j + 1 < LAYERS else [j]
        present = [layer for layer in range(LAYERS) if code.shift[layer, INFO_COLUMNS + j] >= 0]
        if present != expected or any(code.shift[layer, INFO_COLUMNS + j] != 0 for layer in present):
            problems.append(f"parity column {INFO_COLUMNS + j} is not on the staircase")
    return problems


def cycle_problems(code):
    problems = []
    algebraic = ldpc_code.four_cycles(code.shift)
    expanded = ldpc_code.four_cycles_expanded(code)
    if algebraic:
        problems.append(f"{len(algebraic)} 4-cycles in the base matrix, first {algebraic[0]}")
    if expanded:
        problems.append(f"{len(expanded)} pairs of checks share two variables, first {expanded[0]}")
    if bool(algebraic) != bool(expanded):
        problems.append("the two 4-cycle searches disagree")
    return problems


def with_four_cycle(code):
    """The code with one shift moved so that two columns close a 4-cycle."""
    layers = [list(edges) for edges in code.layers]
    shift = code.shift
    for first in range(INFO_COLUMNS):
        for second in range(first + 1, INFO_COLUMNS):
            common = [layer for layer in range(LAYERS) if shift[layer, first] >= 0 and shift[layer, second] >= 0]
            if len(common) >= 2:
                upper, lower = common[:2]
                target = (shift[upper, first] - shift[upper, second] + shift[lower, second]) % CIRCULANT
                layers[lower] = [(c, int(target) if c == first else s) for c, s in layers[lower]]
                return Code(layers)
    raise RuntimeError("no two columns share two layers")


def encoder_problems(code, flip=None):
    problems = []
    for trial in range(4):
        info = Stream(0xE1C0DE, trial).bits(ldpc_code.INFO_BITS)
        bits = code.encode(info)
        if flip is not None:
            bits[flip] ^= 1
        weight = int(code.syndrome(bits).sum())
        if weight:
            problems.append(f"encoded word {trial} has syndrome weight {weight}")
        if not np.array_equal(bits[:ldpc_code.INFO_BITS], info):
            problems.append(f"encoded word {trial} is not systematic")
    return problems


# Memory maps

def bank_problems(bank, address, orders):
    problems = []
    for number in range(2):
        words = [word for word in range(WORDS) if bank[word] == number]
        addresses = [int(address[word]) for word in words]
        if len(words) > ldpc_code.BANK_WORDS:
            problems.append(f"bank {number} holds {len(words)} words")
        if len(set(addresses)) != len(addresses) or any(not 0 <= a < ldpc_code.BANK_WORDS for a in addresses):
            problems.append(f"bank {number} has clashing or out-of-range addresses")
    for layer, order in enumerate(orders):
        banks = [bank[RESIDUES * column] for column in order]
        if any(bank[RESIDUES * column + r] != banks[i] for i, column in enumerate(order) for r in range(RESIDUES)):
            problems.append(f"a column of layer {layer} is split between banks")
        repeats = sum(banks[i] == banks[i + 1] for i in range(len(banks) - 1))
        if repeats:
            problems.append(f"layer {layer} order has {repeats} back-to-back accesses to one bank")
    return problems


def check_node_words(layer_counts):
    """Words used in each pair of check-node macros: even layer-slices in CN0 and CN1, odd in CN2 and CN3."""
    used = [0, 0]
    for layer, count in enumerate(layer_counts):
        for slice_ in range(RESIDUES):
            used[(RESIDUES * layer + slice_) % 2] += count + STATE_WORDS
    return used


def check_node_problems(layer_counts):
    problems = []
    for pair, used in enumerate(check_node_words(layer_counts)):
        if used > CHECK_NODE_PAIR_WORDS:
            problems.append(f"check-node pair {pair} needs {used} of {CHECK_NODE_PAIR_WORDS} words")
    return problems


# Scrambler and CRC

def keystream_problems(tap=ldpc_model.SCRAMBLER_TAP):
    """The serial keystream against a 128-bit-a-cycle look-ahead generator and the reference's equation (4)."""
    problems = []
    seed = int(Stream(0x5C4A, 1).draw(1)[0]) & ((1 << ldpc_model.SEED_BITS) - 1)
    serial = ldpc_model.keystream(seed)

    # q[k] = q[k - 58*2^h] xor q[k - 39*2^h]; h = 2 reaches back at least 156 bits, more than a 128-bit block
    block = list(serial[:256])
    for start in range(256, ldpc_model.INFO_BITS, 128):
        for k in range(start, start + 128):
            block.append(block[k - 58 * 4] ^ block[k - tap * 4])
    if not np.array_equal(np.array(block), serial):
        problems.append("128-bit look-ahead differs from the serial keystream")

    for k in range(58, ldpc_model.INFO_BITS):
        h = 0
        while k >= 58 * 2 ** h:
            h += 1
        step = 2 ** (h - 1)
        if serial[k] != serial[k - 58 * step] ^ serial[k - tap * step]:
            problems.append(f"equation (4) of the reference fails at k = {k}")
            break
    return problems


def crc_problems(crc=zlib.crc32):
    problems = []
    if crc(b"123456789") != 0xCBF43926:
        problems.append("CRC-32 check value is not 0xCBF43926")
    sector = gen_cases.channel.sector_bits(Stream(0xC4C, 1))
    if not ldpc_model.crc_matches(sector):
        problems.append("a sector with its CRC does not match")
    sector[5] ^= 1
    if ldpc_model.crc_matches(sector):
        problems.append("a sector with a flipped data bit still matches")
    return problems


# Independent scalar decoder, written straight from the specification

def scalar_cancel(samples, wordline, previous, table, first_pass):
    estimate = []
    for v in range(VARIABLES):
        if first_pass:
            estimate.append(1 if samples[v] >= 4 else -1)
        else:
            estimate.append(1 if previous[v] >= 0 else -1)
    result = []
    for v in range(VARIABLES):
        region = (v // CIRCULANT) // 9
        left = estimate[v - 1] if v > 0 else 0
        right = estimate[v + 1] if v < VARIABLES - 1 else 0
        word_line = 1 if wordline[v] == 0 else -1
        y = 4 * (2 * int(samples[v]) - 7) - int(table.a[region]) * left - int(table.b[region]) * right \
            - int(table.d[region]) * word_line
        bin_ = max(-8, min(7, y // 8)) + 8
        result.append(max(-31, min(31, int(table.map[region, bin_]))))
    return result


def scalar_pass(code, posterior):
    posterior = list(posterior)
    messages = {}
    for iteration in range(1, 5):
        all_even = True
        changed = False
        for layer, edges in enumerate(code.layers):
            for row in range(CIRCULANT):
                check = CIRCULANT * layer + row
                variables = [CIRCULANT * column + (row + shift) % CIRCULANT for column, shift in edges]
                q = [posterior[v] - messages.get((check, v), 0) for v in variables]
                size = [min(abs(value), 15) for value in q]
                sign = [1 if value < 0 else 0 for value in q]
                min1 = min(size)
                position = size.index(min1)
                min2 = min(size[:position] + size[position + 1:])
                product = 0
                for bit in sign:
                    product ^= bit
                for i, v in enumerate(variables):
                    magnitude = min2 if i == position else min1
                    message = -magnitude if product ^ sign[i] else magnitude
                    messages[(check, v)] = message
                    new = max(-31, min(31, q[i] + message))
                    if (new < 0) != (posterior[v] < 0):
                        changed = True
                    posterior[v] = new
                parity = 0
                for v in variables:
                    parity ^= int(posterior[v] < 0)
                if parity:
                    all_even = False
        if all_even and not changed:
            return posterior, iteration, True
    return posterior, 4, False


def scalar_engine(code, words, table):
    header = ldpc_model.Header.parse(words[0])
    samples, wordline = ldpc_model.unpack_samples(words[1:])
    posterior = [0] * VARIABLES
    iterations = 0
    for number in range(1, header.pass_limit + 1):
        posterior = scalar_cancel(samples, wordline, posterior, table, number == 1)
        posterior, run, clean = scalar_pass(code, posterior)
        iterations += run
        if clean:
            return posterior, True, number, iterations
    return posterior, False, header.pass_limit, iterations


def scalar_problems(code, cases, options=Options()):
    problems = []
    for name, number, words, table in cases:
        fast = ldpc_model.run_engine(code, words[0], words[1:], table, options)
        posterior, decoded, passes, iterations = scalar_engine(code, words, table)
        if (decoded, passes, iterations) != (fast.decoded, fast.passes, fast.iterations):
            problems.append(f"{name} case {number}: scalar status {(decoded, passes, iterations)}, "
                            f"model {(fast.decoded, fast.passes, fast.iterations)}")
        if list(fast.posterior) != posterior:
            problems.append(f"{name} case {number}: final posteriors differ")
    return problems


# Cases

def load_set(folder, name):
    path = os.path.join(folder, name)
    return {
        "table_words": read_words(os.path.join(path, "table.hex")),
        "table": Table(read_words(os.path.join(path, "table.hex"))),
        "input": read_words(os.path.join(path, "input.hex")),
        "expected": read_words(os.path.join(path, "expected.hex")),
        "result": read_words(os.path.join(path, "result.hex")),
        "count": read_words(os.path.join(path, "count.hex"))[0],
    }


def codewords(data):
    size = 1 + WORDS
    return [data["input"][i:i + size] for i in range(0, len(data["input"]), size)]


def case_problems(code, folder, options=Options()):
    """Replay every case through the model and hold it to the files and to the rules of the status."""
    problems = []
    for name in SETS:
        data = load_set(folder, name)
        words = codewords(data)
        if len(words) != data["count"]:
            problems.append(f"{name}: count {data['count']} but {len(words)} codewords")
        for number, codeword in enumerate(words):
            top = ldpc_model.run_codeword(code, codeword, data["table"], options)
            engine = top.engine
            if top.output_words() != data["expected"][65 * number:65 * number + 65]:
                problems.append(f"{name} case {number}: output words differ")
            if engine.result_words() != data["result"][65 * number:65 * number + 65]:
                problems.append(f"{name} case {number}: engine result differs")
            last = len(engine.trace[-1])
            if engine.iterations != 4 * (engine.passes - 1) + last or engine.passes > engine.header.pass_limit:
                problems.append(f"{name} case {number}: pass and iteration counts disagree")
            if engine.decoded and code.syndrome(ldpc_model.hard(engine.posterior)).any():
                problems.append(f"{name} case {number}: decoded but H x is not 0")
    return problems


HAZARD_FAULTS = [("saturation", Options(message_max=31)),
                 ("syndrome", Options(stop_on_layer_syndrome=True)),
                 ("canceller", Options(cancel_in_place=True))]


def trap_problems(code, folder, faults=HAZARD_FAULTS):
    """Every case of a hazard set must tell the faulty design from the right one."""
    problems = []
    for name, options in faults:
        data = load_set(folder, name)
        caught = 0
        for codeword in codewords(data):
            right = ldpc_model.run_engine(code, codeword[0], codeword[1:], data["table"])
            faulty = ldpc_model.run_engine(code, codeword[0], codeword[1:], data["table"], options)
            same_channel = all(np.array_equal(x, y) for x, y in zip(right.channel, faulty.channel))
            if right.result_words() != faulty.result_words() or not same_channel:
                caught += 1
        if caught != data["count"]:
            problems.append(f"{name}: faulty design caught in {caught} of {data['count']} cases")
    return problems


def map_bit_problems(code, folder, name="llr_map"):
    """Every case of the map set must give another result when its table loses the map bit."""
    data = load_set(folder, name)
    faulty_table = Table(gen_cases.cleared_map_bit(data["table_words"], gen_cases.MAP_ENTRY, gen_cases.MAP_BIT))
    caught = 0
    for codeword in codewords(data):
        right = ldpc_model.run_codeword(code, codeword, data["table"])
        faulty = ldpc_model.run_codeword(code, codeword, faulty_table)
        if right.output_words() != faulty.output_words():
            caught += 1
    if caught != data["count"]:
        return [f"{name}: map bit {gen_cases.MAP_BIT} of entry {gen_cases.MAP_ENTRY} cleared changes "
                f"{caught} of {data['count']} cases"]
    return []


def freshness_problems(folder, package):
    """The committed package and cases must be what the generators write now."""
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        fresh_package = os.path.join(scratch, "ldpc_code_pkg.sv")
        with open(fresh_package, "w") as handle:
            handle.write(gen_code_pkg.package_text(ldpc_code.design_code()))
        if not os.path.exists(package) or not filecmp.cmp(fresh_package, package, shallow=False):
            problems.append(f"{package} is not what model/gen_code_pkg.py writes")
        for case_set in gen_cases.build_sets():
            case_set.write(scratch)
        for name in SETS:
            for file in sorted(os.listdir(os.path.join(scratch, name))):
                committed = os.path.join(folder, name, file)
                if not os.path.exists(committed) or not filecmp.cmp(os.path.join(scratch, name, file), committed,
                                                                     shallow=False):
                    problems.append(f"{committed} is not what model/gen_cases.py writes")
    return problems


def package_problems(code, package, scratch):
    """Read every entry of the package back through Icarus Verilog."""
    bench = os.path.join(scratch, "read_package.sv")
    with open(bench, "w") as handle:
        handle.write("module read_package;\n  import ldpc_code_pkg::*;\n  initial begin\n")
        handle.write("    for (int i = 0; i < CIRCULANTS; i++) $display(\"edge %0d %0d\", EDGE_COLUMN[7*i +: 7], "
                     "EDGE_SHIFT[7*i +: 7]);\n")
        handle.write("    for (int i = 0; i < LAYERS; i++) $display(\"layer %0d %0d\", LAYER_FIRST_EDGE[8*i +: 8], "
                     "LAYER_EDGE_COUNT[5*i +: 5]);\n")
        handle.write("    for (int i = 0; i < WORDS; i++) $display(\"word %0d %0d\", WORD_BANK[i], "
                     "WORD_ADDRESS[8*i +: 8]);\n")
        handle.write("  end\nendmodule\n")
    binary = os.path.join(scratch, "read_package.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, package, bench], capture_output=True, text=True)
    if compiled.returncode:
        return [f"iverilog failed: {compiled.stderr.strip()}"]
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    lines = [line.split() for line in run.stdout.splitlines() if line.split()[:1] in (["edge"], ["layer"], ["word"])]

    expected = [["edge", str(column), str(shift)] for _, column, shift in code.edges()]
    counts = [len(edges) for edges in code.layers]
    expected += [["layer", str(sum(counts[:layer])), str(counts[layer])] for layer in range(LAYERS)]
    expected += [["word", str(int(code.word_bank[w])), str(int(code.word_address[w]))] for w in range(WORDS)]
    if lines != expected:
        mismatch = next((i for i, (x, y) in enumerate(zip(lines, expected)) if x != y), min(len(lines), len(expected)))
        return [f"package entry {mismatch} reads back as {lines[mismatch:mismatch + 1]}, "
                f"model has {expected[mismatch:mismatch + 1]}"]
    return []


def tampered_package(package, scratch):
    """A copy of the package with two neighbouring edge columns of layer 0 swapped."""
    text = open(package).read()
    marker = "// layer 0\n"
    start = text.index(marker, text.index("EDGE_COLUMN")) + len(marker)
    line_end = text.index("\n", start)
    line = text[start:line_end]
    items = line.strip().rstrip(",").split(", ")
    items[-1], items[-2] = items[-2], items[-1]
    text = text[:start] + "    " + ", ".join(items) + ("," if line.rstrip().endswith(",") else "") + text[line_end:]
    path = os.path.join(scratch, "tampered_pkg.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Runner

class Runner:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, name, test, broken):
        """test() must find nothing on the design and broken() something on a broken input.

        An exception counts as a failure, so a check that cannot run never passes.
        """
        try:
            problems = test()
        except Exception as error:
            problems = [f"check could not run: {error!r}"]
        try:
            broken_problems = broken()
        except Exception as error:
            broken_problems = []
            problems.append(f"broken input could not run: {error!r}")
        if not problems and broken_problems:
            self.passed += 1
            print(f"PASS {name} (broken input: {broken_problems[0]})")
            return
        self.failed += 1
        print(f"FAIL {name}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if not broken_problems:
            print("     the broken input was not caught")

    def skip(self, name):
        self.skipped += 1
        print(f"SKIP {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ldpc_code_pkg.sv"))
    parser.add_argument("--quick", action="store_true", help="skip the scalar decoder and the regeneration")
    args = parser.parse_args()

    code = ldpc_code.design_code()
    runner = Runner()
    print(f"code: {code.circulants} circulants, shifts drawn {code.shift_attempts} times, "
          f"estimated stall {code.stall} edge-slices per iteration")

    # code and maps
    runner.check("code structure", lambda: structure_problems(code),
                 lambda: structure_problems(Code([code.layers[0][:-1]] + code.layers[1:])))
    runner.check("no 4-cycles", lambda: cycle_problems(code), lambda: cycle_problems(with_four_cycle(code)))
    runner.check("encoder", lambda: encoder_problems(code), lambda: encoder_problems(code, flip=4321))

    orders = [[column for column, _ in edges] for edges in code.layers]
    runner.check("posterior bank map", lambda: bank_problems(code.word_bank, code.word_address, orders),
                 lambda: bank_problems(np.zeros(WORDS, dtype=int), code.word_address, orders))
    counts = [len(edges) for edges in code.layers]
    print(f"check-node words per macro pair: {check_node_words(counts)} of {CHECK_NODE_PAIR_WORDS}")
    runner.check("check-node capacity", lambda: check_node_problems(counts),
                 lambda: check_node_problems([30] * LAYERS))

    # top functions
    runner.check("keystream look-ahead", keystream_problems, lambda: keystream_problems(tap=38))
    runner.check("CRC-32", crc_problems, lambda: crc_problems(lambda data: zlib.crc32(data) ^ 1))

    # generated files
    with tempfile.TemporaryDirectory() as scratch:
        if shutil.which("iverilog") is None:
            runner.check("package read back", lambda: ["iverilog is not on the path"], lambda: [])
        else:
            runner.check("package read back", lambda: package_problems(code, args.package, scratch),
                         lambda: package_problems(code, tampered_package(args.package, scratch), scratch))

    runner.check("cases replay", lambda: case_problems(code, args.cases),
                 lambda: case_problems(code, args.cases, Options(message_max=14)))
    runner.check("hazard sets catch their faults", lambda: trap_problems(code, args.cases),
                 lambda: trap_problems(code, args.cases, [("basic", Options(message_max=31))]))
    runner.check("map set catches a cleared map bit", lambda: map_bit_problems(code, args.cases),
                 lambda: map_bit_problems(code, args.cases, "syndrome"))

    if args.quick:
        runner.skip("scalar decoder agrees")
        runner.skip("generated files are current")
    else:
        def picks():
            chosen = []
            for name, number in (("syndrome", 0), ("canceller", 3)):
                data = load_set(args.cases, name)
                chosen.append((name, number, codewords(data)[number], data["table"]))
            return chosen

        runner.check("scalar decoder agrees", lambda: scalar_problems(code, picks()),
                     lambda: scalar_problems(code, picks()[:1], Options(message_max=14)))

        with tempfile.TemporaryDirectory() as scratch:
            def stale_copy():
                stale = os.path.join(scratch, "cases")
                shutil.copytree(args.cases, stale)
                with open(os.path.join(stale, "basic", "expected.hex"), "a") as handle:
                    handle.write("0\n")
                return freshness_problems(stale, os.path.join(scratch, "missing_pkg.sv"))

            runner.check("generated files are current", lambda: freshness_problems(args.cases, args.package),
                         stale_copy)

    print(f"{runner.passed} passed, {runner.failed} failed, {runner.skipped} skipped")
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
