#!/usr/bin/env python3

import argparse
import pathlib
import sys

import numpy as np

MARKER = 0xA5C33C5A

HB_LENGTH = 47
HB_COUNT = (HB_LENGTH + 1) // 4
HB_FRACTION = 17
HB_PASS_EDGE = 0.2  # of the output rate, 0.4 of the input rate
HB_STOP_EDGE = 0.3

FARROW_FRACTION = 16
FARROW_BAND = 0.2  # of 245.76 Msps, a 98.3 MHz occupied band
FARROW_BRANCHES = 4
TAPS_RANGE = range(4, 9)
TAPS_DEFAULT = 4

COEF_BITS = 18
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "duc_coeffs_pkg.sv"


# QUANTIZATION

# The sum must come out exact. The remainder goes one step each to the
# entries that rounding moved furthest.
def quantize_with_sum(values, scale, total):
    exact = np.asarray(values, dtype=float) * scale
    rounded = np.round(exact).astype(np.int64)
    error = int(total - rounded.sum())
    if error != 0:
        residual = exact - rounded
        order = np.argsort(-np.sign(error) * residual)
        for index in order[:abs(error)]:
            rounded[index] += int(np.sign(error))
    return [int(v) for v in rounded]


# HALF-BAND

# gain 2, freqs in cycles per output sample
def hb_response(coefs, freqs):
    coefs = np.asarray(coefs, dtype=float)
    odd = 2 * np.arange(len(coefs)) + 1
    return 1.0 + 2.0 * np.cos(2 * np.pi * np.outer(freqs, odd)) @ coefs


# The stopband error of a half-band is the passband error mirrored, so only
# the passband is fitted. Lawson reweighting drives it towards equiripple.
def design_hb(count=HB_COUNT, pass_edge=HB_PASS_EDGE, iterations=200):
    freqs = np.linspace(0.0, pass_edge, 4000)
    odd = 2 * np.arange(count) + 1
    basis = 2.0 * np.cos(2 * np.pi * np.outer(freqs, odd))
    target = np.ones_like(freqs)
    weight = np.ones_like(freqs) / len(freqs)
    coefs = None
    for _ in range(iterations):
        root = np.sqrt(weight)
        coefs, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ coefs - target)
        weight = weight * error
        weight = weight / weight.sum()
    # unity DC gain
    coefs = coefs / (2.0 * coefs.sum())
    return coefs


def hb_integer(count=HB_COUNT):
    coefs = design_hb(count)
    return quantize_with_sum(coefs, 1 << HB_FRACTION, 1 << (HB_FRACTION - 1))


# ripple in dB peak to peak, attenuation in dB
def hb_figures(integers):
    coefs = np.asarray(integers, dtype=float) / (1 << HB_FRACTION)
    passband = hb_response(coefs, np.linspace(0.0, HB_PASS_EDGE, 8000)) / 2.0
    stopband = hb_response(coefs, np.linspace(HB_STOP_EDGE, 0.5, 8000)) / 2.0
    ripple = 20 * np.log10(passband.max() / passband.min())
    attenuation = -20 * np.log10(np.abs(stopband).max())
    return ripple, attenuation


# FARROW

def farrow_delay(taps, mu):
    return taps / 2.0 - mu


# worst case over the band and mu
def farrow_error(branches, taps, band=FARROW_BAND):
    mu = np.linspace(0.0, 1.0, 257)[:-1]
    freqs = np.linspace(0.0, band, 201)
    powers = np.vander(mu, FARROW_BRANCHES, increasing=True)
    impulse = powers @ np.asarray(branches, dtype=float)
    phasor = np.exp(-2j * np.pi * np.outer(np.arange(taps), freqs))
    response = impulse @ phasor
    ideal = np.exp(-2j * np.pi * np.outer(farrow_delay(taps, mu), freqs))
    return np.abs(response - ideal).max()


# least squares with equality constraints, by the KKT system
def constrained_lstsq(matrix, target, constraint, value):
    size = matrix.shape[1]
    count = constraint.shape[0]
    system = np.block([[matrix.T @ matrix, constraint.T],
                       [constraint, np.zeros((count, count))]])
    rhs = np.concatenate([matrix.T @ target, value])
    return np.linalg.solve(system, rhs)[:size]


# A cubic fit to a windowed sinc needs mu**2 coefficients below -2 at even
# TAPS, outside the 18-bit format, so the branches are fitted to the ideal
# delay over the band instead. Every branch keeps an exact DC sum.
def design_band(taps, iterations=15):
    mu = np.linspace(0.0, 1.0, 65)[:-1]
    freqs = np.linspace(0.0, FARROW_BAND, 81)
    grid_mu = np.repeat(mu, len(freqs))
    grid_freq = np.tile(freqs, len(mu))
    phasor = np.exp(-2j * np.pi * np.outer(grid_freq, np.arange(taps)))
    matrix = np.hstack([(grid_mu ** k)[:, None] * phasor for k in range(FARROW_BRANCHES)])
    target = np.exp(-2j * np.pi * grid_freq * farrow_delay(taps, grid_mu))

    constraint = np.kron(np.eye(FARROW_BRANCHES), np.ones((1, taps)))
    value = np.zeros(FARROW_BRANCHES)
    value[0] = 1.0

    weight = np.ones(len(target)) / len(target)
    best = None
    for _ in range(iterations):
        root = np.sqrt(weight)
        weighted = matrix * root[:, None]
        stacked = np.vstack([weighted.real, weighted.imag])
        goal = np.concatenate([(target * root).real, (target * root).imag])
        branches = constrained_lstsq(stacked, goal, constraint, value).reshape(FARROW_BRANCHES, taps)
        error = farrow_error(branches, taps)
        if best is None or error < best[0]:
            best = (error, branches)
        weight = weight * np.abs(matrix @ branches.reshape(-1) - target)
        weight = weight / weight.sum()
    return best[1]


def design_farrow(taps):
    return design_band(taps)


def farrow_integer(taps):
    branches = design_farrow(taps)
    scale = 1 << FARROW_FRACTION
    integers = []
    for k in range(FARROW_BRANCHES):
        total = scale if k == 0 else 0
        integers.append(quantize_with_sum(branches[k], scale, total))
    return integers


def farrow_error_db(integers, taps):
    scaled = np.asarray(integers, dtype=float) / (1 << FARROW_FRACTION)
    return 20 * np.log10(farrow_error(scaled, taps))


# PACKAGE TEXT

def hex18(value):
    return "18'h%05X" % (value & ((1 << COEF_BITS) - 1))


# highest index first, so entry i sits at bits 18i+17:18i
def vector_lines(values, labels):
    lines = []
    count = len(values)
    for position, index in enumerate(reversed(range(count))):
        separator = "," if position < count - 1 else ""
        lines.append("    %s%s  // %s = %d" % (hex18(values[index]), separator or " ", labels[index], values[index]))
    return lines


# ID REGISTER
# Block code 0x4455, the tap count, the resampler's polynomial order and the
# register map's revision.
ID_CODE = 0x4455
ID_ORDER = FARROW_BRANCHES - 1
ID_REVISION = 0x01


def id_value(taps):
    return ID_CODE << 16 | taps << 12 | ID_ORDER << 8 | ID_REVISION


def package_text(taps, hb, farrow, out=PACKAGE_PATH, ident=None):
    command = "model/gen_coeffs.py --taps %d" % taps
    if ident is not None:
        command += " --id 0x%08X" % ident
    else:
        ident = id_value(taps)
    if out.resolve() != PACKAGE_PATH:
        path = out.resolve()
        command += " --out %s" % (path.relative_to(ROOT) if path.is_relative_to(ROOT) else out)
    flat = [farrow[k][t] for k in range(FARROW_BRANCHES) for t in range(taps)]
    flat_labels = ["F[%d][%d]" % (k, t) for k in range(FARROW_BRANCHES) for t in range(taps)]
    hb_labels = ["g[%d]" % k for k in range(len(hb))]
    lines = [
        "// Generated by %s, not to be edited by hand." % command,
        "package duc_coeffs_pkg;",
        "",
        "  localparam int TAPS = %d;" % taps,
        "  localparam logic [31:0] MARKER = 32'hA5C3_3C5A;",
        "  localparam logic [31:0] ID_VALUE = 32'h%04X_%04X;" % (ident >> 16, ident & 0xFFFF),
        "",
        "  // HALF-BAND ODD PHASE, 17 FRACTION BITS",
        "  localparam logic [%d*18-1:0] HB_COEF_VEC = {" % len(hb),
    ]
    lines += vector_lines(hb, hb_labels)
    lines += [
        "  };",
        "",
        "  // FARROW BRANCHES, 16 FRACTION BITS",
        "  localparam logic [4*TAPS*18-1:0] FARROW_COEF_VEC = {",
    ]
    lines += vector_lines(flat, flat_labels)
    lines += [
        "  };",
        "",
        "  // g[k] multiplies w[11-k] + w[12+k]",
        "  function automatic logic signed [17:0] hb_coef(input int k);",
        "    return HB_COEF_VEC[18*k +: 18];",
        "  endfunction",
        "",
        "  // branch k multiplies mu**k, tap t is the sample t steps older than the newest",
        "  function automatic logic signed [17:0] farrow_coef(input int k, input int t);",
        "    return FARROW_COEF_VEC[18*(k*TAPS+t) +: 18];",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


# REPORT

def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        for cell in row[1:]:
            lines.append("     - %s" % cell)
    return "\n".join(lines)


def report(taps, hb, farrow):
    ripple, attenuation = hb_figures(hb)
    print("Half-band, %d taps, odd phase sum %d" % (HB_LENGTH, sum(hb)))
    print("passband ripple %.5f dB peak to peak, stopband attenuation %.2f dB" % (ripple, attenuation))
    print()
    rows = []
    for length in (39, 43, 47, 51):
        _, attenuation_n = hb_figures(hb_integer((length + 1) // 4))
        rows.append([str(length), "%.1f dB" % attenuation_n])
    print(rst_table(["length", "attenuation"], rows))
    print()
    print(rst_table(["k", "g[k]", "value"],
                    [[str(k), str(g), "%.8f" % (g / (1 << HB_FRACTION))] for k, g in enumerate(hb)]))
    print()
    print("Farrow worst-case error over 0 to %.2f of the input rate" % FARROW_BAND)
    print()
    rows = []
    for size in TAPS_RANGE:
        integers = farrow_integer(size)
        design = "least squares over the band"
        peak = max(abs(v) for branch in integers for v in branch)
        rows.append([str(size), design, "%.1f dB" % farrow_error_db(integers, size), str(peak)])
    print(rst_table(["TAPS", "design", "error", "largest coefficient"], rows))
    print()
    print("Farrow branches for TAPS = %d" % taps)
    print()
    header = ["k"] + ["t = %d" % t for t in range(taps)]
    rows = [[str(k)] + [str(v) for v in farrow[k]] for k in range(FARROW_BRANCHES)]
    print(rst_table(header, rows))


def main():
    parser = argparse.ArgumentParser(description="Design the coefficients and write duc_coeffs_pkg.")
    parser.add_argument("--taps", type=int, default=TAPS_DEFAULT, choices=list(TAPS_RANGE))
    parser.add_argument("--out", type=pathlib.Path, default=PACKAGE_PATH)
    parser.add_argument("--id", type=lambda text: int(text, 0), default=None,
                        help="ID register value in place of the one from the fields")
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing package instead of writing it")
    parser.add_argument("--report", action="store_true",
                        help="print the responses and coefficient tables")
    args = parser.parse_args()

    hb = hb_integer()
    farrow = farrow_integer(args.taps)
    for value in hb + [v for branch in farrow for v in branch]:
        if not COEF_MIN <= value <= COEF_MAX:
            sys.exit("coefficient %d does not fit in %d bits" % (value, COEF_BITS))

    text = package_text(args.taps, hb, farrow, args.out, args.id)
    if args.report:
        report(args.taps, hb, farrow)
    elif args.check:
        if not args.out.exists() or args.out.read_text() != text:
            sys.exit("%s differs from the generator output" % args.out)
        print("%s matches" % args.out)
    else:
        args.out.write_text(text)
        print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
