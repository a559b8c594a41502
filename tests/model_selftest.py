#!/usr/bin/env python3

import argparse
import json
import math
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import duc_model  # noqa: E402
import gen_coeffs  # noqa: E402
import hb_sched  # noqa: E402

HB_MIN_ATTENUATION = 74.0   # dB
HB_MAX_RIPPLE = 0.002       # dB peak to peak
TONE_MIN_SNR = 60.0         # dB, worst tone of TONE_FRACTIONS
TONE_FRACTIONS = (0.05, 0.1, 0.15, 0.2, 0.25, 0.3, 0.35, 0.39)  # of the channel rate
FARROW_INPUT_MSPS = 245.76
OUTPUT_MSPS = 265.625


# A failure whose key stands in the pending list is a listed miss: it is
# printed and counted apart, and a listed key that no longer fails is an error.
class Results:
    def __init__(self, listed=(), prefix=""):
        self.prefix = prefix
        self.failures = 0
        self.misses = 0
        self.listed = set(listed)
        self.failing_keys = set()

    def record(self, name, passed, detail="", key=None):
        listed = key in self.listed
        word = "PASS" if passed else ("MISS" if listed else "FAIL")
        print("%s %s%s" % (word, name, ": " + detail if detail else ""))
        if not passed:
            self.failing_keys.add(key)
            if listed:
                self.misses += 1
            else:
                self.failures += 1

    def close(self):
        for key in sorted(self.listed - self.failing_keys):
            print("FAIL pending row %s%s: nothing fails under it any more" % (self.prefix, key))
            self.failures += 1


# The rows of duc carry bare keys (model_tone_snr). A derivative level's own
# rows are keyed LEVEL.KEY (duc_t6.model_tone_snr), and only those count for it.
def level_prefix(level):
    return "" if level == "duc" else level + "."


def pending_keys(path, level):
    keys = []
    if path is None:
        return keys
    prefix = level_prefix(level)
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#") or ":" in words[0]:
            continue
        key = words[0]
        if level == "duc" and "." in key:
            continue
        if key.startswith(prefix + "model_"):
            keys.append(key[len(prefix):])
    return keys


def signed18(value):
    value &= 0x3FFFF
    return value - 0x40000 if value & 0x20000 else value


# PACKAGE

def package_values(text):
    taps = int(re.search(r"localparam int TAPS = (\d+);", text).group(1))
    vectors = {}
    for name in ("HB_COEF_VEC", "FARROW_COEF_VEC"):
        body = re.search(name + r" = \{(.*?)\};", text, re.S).group(1)
        words = [signed18(int(h, 16)) for h in re.findall(r"18'h([0-9A-Fa-f]+)", body)]
        vectors[name] = list(reversed(words))
    farrow = [vectors["FARROW_COEF_VEC"][k * taps:(k + 1) * taps] for k in range(4)]
    return taps, vectors["HB_COEF_VEC"], farrow


def check_package(results, package):
    text = package.read_text()
    taps, hb, farrow = package_values(text)
    expected_hb = gen_coeffs.hb_integer()
    expected_farrow = gen_coeffs.farrow_integer(taps)
    results.record("package text equals generator output (TAPS = %d)" % taps,
                   text == gen_coeffs.package_text(taps, expected_hb, expected_farrow, package))
    results.record("package HB_COEF values", hb == expected_hb)
    results.record("package FARROW_COEF values", farrow == expected_farrow)
    results.record("half-band odd phase sums to 65536", sum(hb) == 65536, str(sum(hb)))
    sums = [sum(branch) for branch in farrow]
    results.record("Farrow branch sums are 65536, 0, 0, 0", sums == [65536, 0, 0, 0], str(sums))
    ripple, attenuation = gen_coeffs.hb_figures(hb)
    results.record("half-band stopband attenuation", attenuation >= HB_MIN_ATTENUATION,
                   "%.2f dB" % attenuation)
    results.record("half-band passband ripple", ripple <= HB_MAX_RIPPLE, "%.5f dB" % ripple)
    return taps, hb, farrow


def parse_probe_print(lines):
    hb = [0] * 12
    farrow = {}
    marker = None
    ident = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["HB"]:
            hb[int(fields[1])] = int(fields[2])
        elif fields[:1] == ["F"]:
            farrow[(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif fields[:1] == ["MARKER"]:
            marker = int(fields[1], 16)
        elif fields[:1] == ["ID"]:
            ident = int(fields[1], 16)
    return hb, farrow, marker, ident


def expected_probe(taps, hb, farrow):
    return hb, {(k, t): farrow[k][t] for k in range(4) for t in range(taps)}, gen_coeffs.MARKER, gen_coeffs.id_value(taps)


def run_tool(results, name, command, workdir):
    if shutil.which(command[0]) is None:
        results.record(name, False, "%s not found" % command[0])
        return None
    done = subprocess.run(command, cwd=workdir, capture_output=True, text=True)
    if done.returncode != 0:
        lines = (done.stdout + done.stderr).strip().splitlines()
        results.record(name, False, lines[-1] if lines else "exit status %d" % done.returncode)
        return None
    return done.stdout


def check_tools(results, package, cases, workdir, taps, hb, farrow):
    workdir.mkdir(parents=True, exist_ok=True)
    probe = str(cases / "coeffs_probe.sv")
    bench = str(cases / "coeffs_probe_tb.sv")
    expected = expected_probe(taps, hb, farrow)

    if run_tool(results, "icarus compile", ["iverilog", "-g2012", "-o", "probe.vvp", str(package), probe, bench],
                workdir) is not None:
        output = run_tool(results, "icarus run", ["vvp", "-n", "probe.vvp"], workdir)
        if output is not None:
            results.record("icarus evaluates the package", parse_probe_print(output.splitlines()) == expected)

    if run_tool(results, "verilator build",
                ["verilator", "--binary", "--timing", "-j", "2", "-Wall", "-Wno-DECLFILENAME",
                 "--top-module", "coeffs_probe_tb", "-Mdir", "verilator", str(package), probe, bench],
                workdir) is not None:
        output = run_tool(results, "verilator run", [str(workdir / "verilator" / "Vcoeffs_probe_tb")], workdir)
        if output is not None:
            results.record("verilator evaluates the package", parse_probe_print(output.splitlines()) == expected)

    script = "read_slang %s %s --top coeffs_probe; proc; opt; write_json probe.json" % (package, probe)
    if run_tool(results, "yosys read_slang", ["yosys", "-q", "-p", script], workdir) is not None:
        netnames = json.loads((workdir / "probe.json").read_text())["modules"]["coeffs_probe"]["netnames"]
        values = {}
        for name in ("hb", "farrow", "marker", "ident"):
            bits = netnames[name]["bits"]
            values[name] = sum(1 << i for i, bit in enumerate(bits) if bit == "1")
            values[name + "_known"] = all(bit in ("0", "1") for bit in bits)
        found_hb = [signed18(values["hb"] >> (18 * k)) for k in range(12)]
        found_farrow = {(k, t): signed18(values["farrow"] >> (18 * (k * taps + t)))
                        for k in range(4) for t in range(taps)}
        constant = all(values[name + "_known"] for name in ("hb", "farrow", "marker", "ident"))
        results.record("yosys evaluates the package",
                       constant and (found_hb, found_farrow, values["marker"], values["ident"]) == expected)


# MODEL CASES

def case_lines(path):
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            yield line


def check_hb_impulse(results, cases):
    lines = list(case_lines(cases / "hb_impulse.txt"))
    samples = [int(v) for v in lines[0].split()[1:]]
    expected = []
    for line in lines[1:]:
        expected.extend(int(v) for v in line.split())
    found = duc_model.hb_pass(samples, gen_coeffs.hb_integer())
    results.record("half-band pass impulse response", found == expected)


def check_resampler(results, cases):
    blocks = []
    for line in case_lines(cases / "resampler_phase.txt"):
        fields = line.split()
        if fields[0] == "case":
            blocks.append(([int(v) for v in fields[1:]], []))
        else:
            blocks[-1][1].append((bool(int(fields[0])), int(fields[1])))
    for (step, modulus, recip, shift), expected in blocks:
        resampler = duc_model.Resampler([[0] * 4] * 4, step=step, modulus=modulus, recip=recip, shift=shift)
        found = []
        for _ in expected:
            took = resampler.advance()
            found.append((took, resampler.mu()))
        results.record("resampler phase and mu, N = %d M = %d R = %d s = %d" % (step, modulus, recip, shift),
                       found == expected)


def check_horner(results, cases):
    branches = None
    groups = []
    for line in case_lines(cases / "farrow_horner.txt"):
        if line == "branches":
            branches = []
            groups.append((branches, []))
        elif len(branches) < 4:
            branches.append([int(v) for v in line.split()])
        else:
            groups[-1][1].append([int(v) for v in line.split()])
    for number, (branches, rows) in enumerate(groups):
        resampler = duc_model.Resampler(branches)
        for row in rows:
            found = resampler.evaluate(row[:4], row[4])
            results.record("Horner case %d, h = %s mu = %d" % (number, row[:4], row[4]), found == row[5],
                           "model %d, case %d" % (found, row[5]))


def check_channel_dc(results, cases, taps):
    for line in case_lines(cases / "channel_dc.txt"):
        rate, value_i, value_q, gain, out_i, out_q = (int(v) for v in line.split())
        outputs = duc_model.channel([(value_i, value_q)] * 64, rate, taps=taps, gain=gain)
        settled = outputs[-16:]
        results.record("channel DC, rate %d, x = (%d, %d), G = %d" % (rate, value_i, value_q, gain),
                       len(outputs) > 16 and all(o == (out_i, out_q) for o in settled),
                       "last output %s" % (settled[-1:],))


def check_frames(results, cases):
    packets = []
    words = {}
    length = None
    count = None
    for line in case_lines(cases / "link_frames.txt"):
        fields = line.split()
        if fields[0] == "packet":
            if fields[1] == "write":
                packets.append(("write", int(fields[2], 16), int(fields[3], 16)))
            elif fields[1] == "read":
                packets.append(("read", int(fields[2], 16), int(fields[3], 16)))
            else:
                first = int(fields[3], 16)
                packets.append(("samples", int(fields[2]), [first + k for k in range(int(fields[4]))]))
        elif fields[0] == "length":
            length = int(fields[1])
        elif fields[0] == "word":
            words[int(fields[1])] = tuple(int(v, 16) for v in fields[2:])
        elif fields[0] == "count":
            count = (int(fields[1]), int(fields[2]), int(fields[3], 16))
    start, end, first = count
    for index in range(start, end + 1):
        base = first + 4 * (index - start)
        words.setdefault(index, tuple(base + k for k in range(4)))
    link = duc_model.format_frames(packets)
    expected = [words.get(index, (0, 0, 0, 0)) for index in range(length)]
    results.record("link frames", link == expected, "%d link words" % len(link))


# measured after the first third, once the filters have settled
def tone_output(rate, taps, frequency, amplitude=16000, count=600):
    import numpy as np
    fs = duc_model.RATE_MSPS[rate]
    samples = [(round(amplitude * math.cos(2 * math.pi * frequency * n / fs)),
                round(amplitude * math.sin(2 * math.pi * frequency * n / fs))) for n in range(count)]
    outputs = np.array(duc_model.channel(samples, rate, taps=taps), dtype=float)
    return (outputs[:, 0] + 1j * outputs[:, 1])[len(outputs) // 3:]


def tone_snr(rate, taps, frequency, amplitude=16000, count=600):
    import numpy as np
    signal = tone_output(rate, taps, frequency, amplitude, count)
    carrier = np.exp(2j * np.pi * frequency / OUTPUT_MSPS * np.arange(len(signal)))
    scale = np.vdot(carrier, signal) / len(signal)
    noise = signal - scale * carrier
    return 20 * math.log10(abs(scale) / math.sqrt(np.mean(np.abs(noise) ** 2)))


# largest resampler image in dBc and where it lands, from a joint fit of the
# tone and its images at f + k * 245.76 MHz folded into the output rate
def resampler_image(rate, taps, frequency):
    import numpy as np
    signal = tone_output(rate, taps, frequency)
    orders = (0, -1, 1, -2, 2, -3, 3)
    folded = [(frequency + k * FARROW_INPUT_MSPS + OUTPUT_MSPS / 2) % OUTPUT_MSPS - OUTPUT_MSPS / 2 for k in orders]
    basis = np.exp(2j * np.pi * np.outer(np.arange(len(signal)), folded) / OUTPUT_MSPS)
    amplitudes = np.abs(np.linalg.lstsq(basis, signal, rcond=None)[0])
    largest = 1 + int(np.argmax(amplitudes[1:]))
    return 20 * math.log10(amplitudes[largest] / amplitudes[0]), folded[largest]


# The resampler's image response has a notch near 0.19 of its input rate,
# where the 0.39 tone of 122.88 Msps falls, so one tone per rate can miss the
# worst case. Every rate takes the worst of several tones across its band.
def check_tones(results, taps):
    for rate in (0, 1, 2):
        figures = []
        for fraction in TONE_FRACTIONS:
            frequency = fraction * duc_model.RATE_MSPS[rate]
            figures.append((tone_snr(rate, taps, frequency), frequency))
        snr, frequency = min(figures)
        image, where = resampler_image(rate, taps, frequency)
        results.record("tones to %.2f MHz, rate %d" % (TONE_FRACTIONS[-1] * duc_model.RATE_MSPS[rate], rate),
                       snr >= TONE_MIN_SNR,
                       "worst SNR %.1f dB at %.2f MHz, resampler image %.1f dBc at %.2f MHz"
                       % (snr, frequency, image, where),
                       key="model_tone_snr")


# SCHEDULER

def check_scheduler(results):
    drain = float(hb_sched.DRAIN)
    largest = {depth: int(((depth - 16) / drain - 40) // 2) for depth in (32, 40)}
    results.record("scheduler bound gives L <= 14 at D = 32", largest[32] == 14, str(largest[32]))
    results.record("scheduler bound gives L <= 31 at D = 40", largest[40] == 31, str(largest[40]))
    worst, underruns, longest, _ = hb_sched.simulate([30.72] * 4, 14, 32, 20000, 1, 64, 8)
    results.record("4 x 30.72 Msps, L = 14, D = 32 runs without underrun",
                   sum(underruns) == 0 and min(worst) > 0, "FIFO minimum %s" % worst)
    results.record("final pass waits at most 5B", longest <= 40, "%d cycles" % longest)
    _, underruns, _, _ = hb_sched.simulate([30.72] * 4, 14, 16, 20000, 0, 64, 8)
    results.record("a 16-sample FIFO underruns", sum(underruns) > 0, "%d underruns" % sum(underruns))


# DOCUMENT TABLES

def list_table_rows(text, label):
    if label not in text:
        return []
    lines = text[text.index(label):].splitlines()
    rows = []
    inside = False
    for line in lines[1:]:
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.strip() and not line.startswith("   :"):
            break
    return rows[1:]


# Each TAPS value in use has its own Farrow table, labelled farrow-table-TAPS.
def check_document(results, document, taps, hb, farrow):
    if not document.exists():
        results.record("coefficient tables in %s" % document.name, False, "file missing")
        return
    text = document.read_text()
    rows = list_table_rows(text, ".. _half-band-table:")
    results.record("half-band table in %s" % document.name, [int(r[1]) for r in rows] == hb)
    label = ".. _farrow-table-%d:" % taps
    rows = list_table_rows(text, label)
    found = [[int(v) for v in r[1:]] for r in rows]
    results.record("Farrow table in %s (TAPS = %d)" % (document.name, taps), bool(rows) and found == farrow,
                   "" if rows else "no table under %s" % label)


def main():
    parser = argparse.ArgumentParser(description="Checks of the coefficient package and the reference models.")
    parser.add_argument("--level", default="duc", help="duc, or a derivative level such as duc_t6")
    parser.add_argument("--package", type=pathlib.Path,
                        help="coefficient package, by default the one that the level's design JSON names")
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--document", type=pathlib.Path, default=ROOT / "doc" / "dsp.rst")
    parser.add_argument("--workdir", type=pathlib.Path, default=ROOT / "build" / "model_selftest")
    parser.add_argument("--pending", type=pathlib.Path,
                        help="pending list whose model_* rows of the level are listed misses")
    args = parser.parse_args()
    if args.package is None:
        args.package = duc_model.level_package(args.level)

    shown = args.package.relative_to(ROOT) if args.package.is_relative_to(ROOT) else args.package
    print("level %s, package %s" % (args.level, shown))
    results = Results(pending_keys(args.pending, args.level), level_prefix(args.level))
    taps, hb, farrow = check_package(results, args.package)
    check_tools(results, args.package.resolve(), args.cases.resolve(), args.workdir.resolve(), taps, hb, farrow)
    check_hb_impulse(results, args.cases)
    check_resampler(results, args.cases)
    check_horner(results, args.cases)
    check_channel_dc(results, args.cases, taps)
    check_frames(results, args.cases)
    check_tones(results, taps)
    check_scheduler(results)
    check_document(results, args.document, taps, gen_coeffs.hb_integer(), gen_coeffs.farrow_integer(taps))

    results.close()
    print("%d failed, %d listed misses" % (results.failures, results.misses))
    sys.exit(1 if results.failures else 0)


if __name__ == "__main__":
    main()
