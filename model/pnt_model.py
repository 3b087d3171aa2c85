#!/usr/bin/env python3
"""Erdenet-PNT reference model"""

import argparse
import math
import sys

SYMBOLS = 512
WORDS = 256
UW_SYMBOLS = 64
UW_WORDS = 32
UW_BITS = 0xDAC33278B2D78D01
UW_LEVEL = 7
SEQUENCE_BITS = 15

ANGLE_BITS = 16
PHASE_BITS = 26
CORR_BITS = 20
CORDIC_BITS = 22
CORDIC_STEPS = 14
ERROR_BITS = 12
ACC_BITS = 40
COEF_BITS = 16


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# Constant tables

ATAN_TABLE = [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 16)
              for i in range(CORDIC_STEPS)]

SINE_TABLE = [round_half_away(2047 * math.sin(2 * math.pi * n / 1024))
              for n in range(257)]

DETECTOR_NORMS = (2, 10, 18, 26, 34, 49, 50, 58, 74, 98)


def weight(norm):
    return round_half_away(2 ** 12 * 512 / (2 * math.pi * norm))


WEIGHTS = {norm: weight(norm) for norm in DETECTOR_NORMS}


def unique_word():
    """UW symbols as (I, Q) pairs of -1, 0 and +1."""
    rotations = ((1, 0), (0, 1), (-1, 0), (0, -1))
    symbols = []
    for k in range(UW_SYMBOLS):
        sign = -1 if (UW_BITS >> k) & 1 else 1
        unit_i, unit_q = rotations[k % 4]
        symbols.append((sign * unit_i, sign * unit_q))
    return symbols


UW = unique_word()


# Symbol and word packing

def pack_symbol(symbol):
    value_i, value_q = symbol
    return ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


def unpack_symbol(bits):
    return (wrap(bits & 0xFFF, 12), wrap((bits >> 12) & 0xFFF, 12))


def pack_pair(even, odd):
    return (pack_symbol(odd) << 24) | pack_symbol(even)


def unpack_pair(word):
    return unpack_symbol(word & 0xFFFFFF), unpack_symbol((word >> 24) & 0xFFFFFF)


def words_to_symbols(words):
    symbols = []
    for word in words:
        symbols.extend(unpack_pair(word))
    return symbols


def symbols_to_words(symbols):
    return [pack_pair(symbols[2 * w], symbols[2 * w + 1])
            for w in range(len(symbols) // 2)]


# Pilot estimate

def correlate(symbols):
    """Correlate 64 received symbols with the UW, 20-bit I and Q."""
    sum_i = 0
    sum_q = 0
    for (r_i, r_q), (u_i, u_q) in zip(symbols, UW):
        sum_i += r_i * u_i + r_q * u_q
        sum_q += r_q * u_i - r_i * u_q
    return wrap(sum_i, CORR_BITS), wrap(sum_q, CORR_BITS)


def cordic_angle(c_i, c_q):
    """Angle of (c_i, c_q) in units of 2^-16 turn."""
    if c_i < 0:
        x, y, z = -c_i, -c_q, 32768
    else:
        x, y, z = c_i, c_q, 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= 0xFFFF
    return z


def slope(theta_head, theta_tail):
    return wrap(theta_tail - theta_head, ANGLE_BITS)


def phi1(theta_head, delta, k):
    return (theta_head * 2 ** 10 + 2 * delta * k - 63 * delta) % 2 ** PHASE_BITS


# Sine, cosine and derotation

def sincos(phi):
    p = ((phi + 2 ** 15) >> 16) % 2 ** 10
    quadrant = p >> 8
    index = p & 0xFF
    near = SINE_TABLE[index]
    far = SINE_TABLE[256 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


def derotate(symbol, phi):
    r_i, r_q = symbol
    sine, cosine = sincos(phi)
    s_i = r_i * cosine + r_q * sine
    s_q = r_q * cosine - r_i * sine
    return saturate((s_i + 1024) >> 11, 12), saturate((s_q + 1024) >> 11, 12)


# Decisions and phase error

def slicer(value):
    """Hard level 0..7 of one equalized component."""
    return max(0, min(7, (value + 1024) >> 8))


def hard_levels(symbol):
    return slicer(symbol[0]), slicer(symbol[1])


def pack_hard(even, odd):
    levels = hard_levels(even) + hard_levels(odd)
    return sum(level << (3 * n) for n, level in enumerate(levels))


def reference(k, hard):
    if k < UW_SYMBOLS:
        u_i, u_q = UW[k]
        return UW_LEVEL * u_i, UW_LEVEL * u_q
    return 2 * hard[0] - 7, 2 * hard[1] - 7


def detector_error(symbol, k, hard=None):
    """Phase error of symbol k in units of 2^-16 turn."""
    if hard is None:
        hard = hard_levels(symbol)
    v_i, v_q = reference(k, hard)
    cross = symbol[1] * v_i - symbol[0] * v_q
    return saturate((cross * WEIGHTS[v_i * v_i + v_q * v_q] + 2 ** 11) >> 12, ERROR_BITS)


# Basis tables

def basis_width(k_functions):
    if not 3 <= k_functions <= 6:
        raise ValueError(f"K must be 3 to 6, got {k_functions}")
    return 64 // k_functions


def basis_values(k_functions):
    """DCT-II basis: 512 rows of K signed values in Q2.(BW-2)."""
    scale = 2 ** (basis_width(k_functions) - 2)
    rows = []
    for k in range(SYMBOLS):
        row = [scale]
        for m in range(1, k_functions):
            row.append(round_half_away(
                math.sqrt(2) * math.cos(math.pi * (2 * k + 1) * m / 1024) * scale))
        rows.append(row)
    return rows


def basis_word(row, k_functions):
    width = basis_width(k_functions)
    word = 0
    for m, value in enumerate(row):
        word |= (value & ((1 << width) - 1)) << (m * width)
    return word


def basis_memory(k_functions):
    """Words in BASIS_ADDR order: even macro 0..255, then odd macro 0..255."""
    rows = basis_values(k_functions)
    even = [basis_word(rows[2 * w], k_functions) for w in range(WORDS)]
    odd = [basis_word(rows[2 * w + 1], k_functions) for w in range(WORDS)]
    return even + odd


# Projection and pass-2 phase

def project(errors, basis, k_functions):
    width = basis_width(k_functions)
    coefs = []
    for m in range(k_functions):
        acc = 0
        for error, row in zip(errors, basis):
            acc += error * row[m]
        acc = wrap(acc, ACC_BITS)
        coefs.append(saturate((acc + 2 ** (width + 2)) >> (width + 3), COEF_BITS))
    return coefs


def rebuild_phase(phase1, coefs, row, k_functions):
    width = basis_width(k_functions)
    total = sum(a * b for a, b in zip(coefs, row))
    residual = (total + 2 ** (width - 9)) >> (width - 8)
    return (phase1 + residual) % 2 ** PHASE_BITS


# Log entries

def log_entries(sequence, coefs, k_functions):
    header = sequence % 2 ** SEQUENCE_BITS
    if k_functions == 4:
        word = header
        for m, a in enumerate(coefs):
            word |= ((a >> 4) & 0xFFF) << (16 + 12 * m)
        return [word]

    entries = []
    for part in range(0, k_functions, 3):
        word = header | (len(entries) << 15)
        for m, a in enumerate(coefs[part:part + 3]):
            word |= (a & 0xFFFF) << (16 + 16 * m)
        entries.append(word)
    return entries


def entries_per_block(k_functions):
    return 1 if k_functions <= 4 else 2


# Block and stream

def process_block(block, tail_uw, k_functions, sequence, basis=None):
    """Run both passes of one 512-symbol block with the following UW."""
    if basis is None:
        basis = basis_values(k_functions)

    correlation_head = correlate(block[:UW_SYMBOLS])
    correlation_tail = correlate(tail_uw)
    theta_head = cordic_angle(*correlation_head)
    theta_tail = cordic_angle(*correlation_tail)
    delta = slope(theta_head, theta_tail)

    phase1 = [phi1(theta_head, delta, k) for k in range(SYMBOLS)]
    eq1 = [derotate(symbol, phi) for symbol, phi in zip(block, phase1)]

    # Test equalizer: the decision stream carries the eq1 symbols
    hard = [hard_levels(symbol) for symbol in eq1]
    errors = [detector_error(symbol, k, level)
              for k, (symbol, level) in enumerate(zip(eq1, hard))]
    coefs = project(errors, basis, k_functions)

    phase2 = [rebuild_phase(phi, coefs, row, k_functions)
              for phi, row in zip(phase1, basis)]
    eq2 = [derotate(symbol, phi) for symbol, phi in zip(block, phase2)]

    return {
        "correlation": (correlation_head, correlation_tail),
        "theta_head": theta_head,
        "theta_tail": theta_tail,
        "delta": delta,
        "phase1": phase1,
        "eq1": eq1,
        "hard": hard,
        "errors": errors,
        "coefs": coefs,
        "phase2": phase2,
        "eq2": eq2,
        "log": log_entries(sequence, coefs, k_functions),
    }


def process_stream(words, k_functions):
    """Process a burst: NB blocks of 256 words followed by a 32-word postamble."""
    blocks, remainder = divmod(len(words) - UW_WORDS, WORDS)
    if blocks < 1 or remainder:
        raise ValueError(f"stream of {len(words)} words is not NB*256 + 32")
    symbols = words_to_symbols(words)
    basis = basis_values(k_functions)
    results = []
    for b in range(blocks):
        start = b * SYMBOLS
        block = symbols[start:start + SYMBOLS]
        tail = symbols[start + SYMBOLS:start + SYMBOLS + UW_SYMBOLS]
        results.append(process_block(block, tail, k_functions, b, basis))
    return results


def coef_word(coefs):
    return sum((a & 0xFFFF) << (16 * m) for m, a in enumerate(coefs))


# Hex files

HEADER = "// Generated by model/gen_vectors.py"


def format_hex(values, digits, header=HEADER):
    lines = [header] if header else []
    lines.extend(f"{value:0{digits}x}" for value in values)
    return "\n".join(lines) + "\n"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def stream_outputs(results, k_functions):
    """Expected file contents of a processed stream, keyed by file name."""
    eq1 = [word for r in results for word in symbols_to_words(r["eq1"])]
    eq2 = [word for r in results for word in symbols_to_words(r["eq2"])]
    coef = [coef_word(r["coefs"]) for r in results]
    log = [entry for r in results for entry in r["log"]]
    return {
        "eq1.hex": format_hex(eq1, 12),
        "eq2.hex": format_hex(eq2, 12),
        "coef.hex": format_hex(coef, 4 * k_functions),
        "log.hex": format_hex(log, 16),
    }


# Command line

def command_tables(arguments):
    print("A    " + " ".join(str(a) for a in ATAN_TABLE))
    print("W    " + " ".join(f"{n}:{w}" for n, w in WEIGHTS.items()))
    print("UW   " + " ".join(f"{i:+d}{q:+d}j" for i, q in UW))
    print("T    " + " ".join(str(t) for t in SINE_TABLE))


def command_angle(arguments):
    theta = cordic_angle(arguments.c_i, arguments.c_q)
    print(f"theta {theta} ({theta * 360 / 2 ** 16:.4f} deg)")


def command_sincos(arguments):
    sine, cosine = sincos(arguments.phi % 2 ** PHASE_BITS)
    print(f"sin {sine} cos {cosine}")


def command_basis(arguments):
    sys.stdout.write(format_hex(basis_memory(arguments.k), 16, header=None))


def command_run(arguments):
    words = read_hex(arguments.rx)
    results = process_stream(words, arguments.k)
    print(f"{len(results)} blocks, K = {arguments.k}", file=sys.stderr)
    outputs = stream_outputs(results, arguments.k)
    for name, text in outputs.items():
        path = f"{arguments.out}/{name}"
        with open(path, "w") as handle:
            handle.write(text.replace(HEADER, "// Generated by model/pnt_model.py run", 1))
        print(f"wrote {path}", file=sys.stderr)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Erdenet-PNT reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    tables = commands.add_parser("tables", help="print the A, W, UW and sine tables")
    tables.set_defaults(handler=command_tables)

    angle = commands.add_parser("angle", help="CORDIC angle of a correlation")
    angle.add_argument("c_i", type=int)
    angle.add_argument("c_q", type=int)
    angle.set_defaults(handler=command_angle)

    trig = commands.add_parser("sincos", help="sine and cosine of a 26-bit phase")
    trig.add_argument("phi", type=int)
    trig.set_defaults(handler=command_sincos)

    basis = commands.add_parser("basis", help="print the basis words in BASIS_ADDR order")
    basis.add_argument("--k", type=int, default=4, choices=range(3, 7))
    basis.set_defaults(handler=command_basis)

    run = commands.add_parser("run", help="expected outputs of an rx.hex stream")
    run.add_argument("rx")
    run.add_argument("--k", type=int, default=4, choices=range(3, 7))
    run.add_argument("--out", default=".")
    run.set_defaults(handler=command_run)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
