# Seward-XTE reference model

import argparse
import re
import sys
from operator import mul
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "xte_pkg.sv"


def read_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no TAPS localparam")
    return int(match.group(1))


# Follow the package
TAPS = read_taps()
PASSES = 2
LANES = 8
NEIGHBORS = 4
SYMBOLS = 4
BEATS = 256
SNAPSHOT_SYMBOLS = BEATS * SYMBOLS
CODE_W = 2
RES_W = 8
SYMBOL_W = CODE_W + RES_W
LANE_W = SYMBOLS * SYMBOL_W
SNAP_W = LANES * LANE_W
ACC_W = 24
COEF_W = 16
SCALE_W = 16
MU_W = 3
WORD_W = 64
COEFFICIENTS = PASSES * LANES * NEIGHBORS * TAPS
KERNEL_WORDS = COEFFICIENTS // 4
READBACK_BASE = 0x800
READBACK_WORDS = COEFFICIENTS // 2

LEVELS = (-3, -1, 1, 3)
NEIGHBOR_OFFSETS = (-2, -1, 1, 2)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width=COEF_W):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def coefficient_index(p, l, j, t):
    return ((p * LANES + l) * NEIGHBORS + j) * TAPS + t


# Snapshot bus


def unpack_beat(beat):
    codes = [[0] * SYMBOLS for _ in range(LANES)]
    residuals = [[0] * SYMBOLS for _ in range(LANES)]
    for l in range(LANES):
        for s in range(SYMBOLS):
            field = (beat >> (LANE_W * l + SYMBOL_W * s)) & ((1 << SYMBOL_W) - 1)
            codes[l][s] = field & 0x3
            residuals[l][s] = signed(field >> CODE_W, RES_W)
    return codes, residuals


def pack_beat(codes, residuals):
    beat = 0
    for l in range(LANES):
        for s in range(SYMBOLS):
            code = codes[l][s]
            residual = residuals[l][s]
            if not 0 <= code <= 3 or not -128 <= residual <= 127:
                raise ValueError(f"lane {l} symbol {s}: code {code}, residual {residual}")
            field = ((residual & 0xFF) << CODE_W) | code
            beat |= field << (LANE_W * l + SYMBOL_W * s)
    return beat


def unpack_snapshot(beats):
    if len(beats) != BEATS:
        raise ValueError(f"snapshot has {len(beats)} beats, expected {BEATS}")
    codes = [[] for _ in range(LANES)]
    residuals = [[] for _ in range(LANES)]
    for beat in beats:
        if not 0 <= beat < (1 << SNAP_W):
            raise ValueError(f"beat {beat:#x} is wider than {SNAP_W} bits")
        beat_codes, beat_residuals = unpack_beat(beat)
        for l in range(LANES):
            codes[l].extend(beat_codes[l])
            residuals[l].extend(beat_residuals[l])
    return codes, residuals


def pack_snapshot(codes, residuals):
    beats = []
    for b in range(BEATS):
        window = slice(SYMBOLS * b, SYMBOLS * (b + 1))
        beats.append(pack_beat([lane[window] for lane in codes],
                               [lane[window] for lane in residuals]))
    return beats


# Capture SRAM words of one beat


def capture_words(beat):
    codes, residuals = unpack_beat(beat)
    decisions = 0
    for l in range(LANES):
        for s in range(SYMBOLS):
            decisions |= codes[l][s] << (8 * l + 2 * s)
    memories = []
    for m in range(LANES // 2):
        word = 0
        for l in (2 * m, 2 * m + 1):
            for s in range(SYMBOLS):
                word |= (residuals[l][s] & 0xFF) << (32 * (l - 2 * m) + 8 * s)
        memories.append(word)
    return decisions, memories


# Correlation, scaling and update


def pass_sums(codes, residuals):
    levels = [[LEVELS[code] for code in lane] for lane in codes]
    sums = []
    for p in range(PASSES):
        for l in range(LANES):
            for offset in NEIGHBOR_OFFSETS:
                n = l + offset
                for t in range(TAPS):
                    d = p * TAPS + t
                    if 0 <= n < LANES:
                        total = sum(map(mul, levels[l][:SNAPSHOT_SYMBOLS - d], residuals[n][d:]))
                    else:
                        total = 0
                    if not -(1 << (ACC_W - 1)) <= total < (1 << (ACC_W - 1)):
                        raise ArithmeticError(f"pass sum {total} exceeds {ACC_W} bits")
                    sums.append(total)
    return sums


def scale(total, factor):
    if not 0 <= factor < (1 << SCALE_W):
        raise ValueError(f"scale {factor} out of range")
    return saturate((total * factor + (1 << 15)) >> 16)


def update(coefficient, current, mu):
    if not 0 <= mu < (1 << MU_W):
        raise ValueError(f"mu {mu} out of range")
    rounding = 1 << (mu - 1) if mu > 0 else 0
    step = coefficient - current + rounding

    # Check the 18-bit intermediate of the updater
    if not -(1 << 17) <= step < (1 << 17):
        raise ArithmeticError(f"update step {step} exceeds 18 bits")
    result = current + (step >> mu)
    if result != saturate(result):
        raise ArithmeticError(f"updated coefficient {result} exceeds {COEF_W} bits")
    return result


def kernel_set(beats, factor, mu, current=None):
    if current is None:
        current = [0] * COEFFICIENTS
    sums = pass_sums(*unpack_snapshot(beats))
    return [update(scale(total, factor), old, mu) for total, old in zip(sums, current)]


def run(snapshots, current=None):
    sets = []
    for beats, factor, mu in snapshots:
        current = kernel_set(beats, factor, mu, current)
        sets.append(current)
    return sets


# Kernel words and read-back


def pack_set(coefficients):
    if len(coefficients) != COEFFICIENTS:
        raise ValueError(f"set has {len(coefficients)} coefficients, expected {COEFFICIENTS}")
    words = []
    for w in range(KERNEL_WORDS):
        word = 0
        for field in range(4):
            word |= (coefficients[4 * w + field] & 0xFFFF) << (COEF_W * field)
        words.append(word)
    return words


def unpack_set(words):
    return [signed(word >> (COEF_W * field), COEF_W) for word in words for field in range(4)]


def readback(coefficients, address):
    index = (address - READBACK_BASE) >> 2
    if coefficients is None or not 0 <= index < READBACK_WORDS:
        return 0
    low = coefficients[2 * index] & 0xFFFF
    high = coefficients[2 * index + 1] & 0xFFFF
    return (high << 16) | low


# Hex files for $readmemh


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def format_hex(words, width, header=None):
    digits = (width + 3) // 4
    lines = [header] if header else []
    lines.extend(f"{word:0{digits}x}" for word in words)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compute the kernel sets of a run of snapshots.")
    parser.add_argument("snapshots", help="snapshot beats, 256 lines per snapshot")
    parser.add_argument("params", help="SCALE and MU, one line each per snapshot")
    arguments = parser.parse_args()

    # Split the run into snapshots
    beats = read_hex(arguments.snapshots)
    params = read_hex(arguments.params)
    count = len(params) // 2
    if len(beats) != count * BEATS or len(params) != 2 * count:
        sys.exit(f"error: {len(beats)} beats and {len(params)} parameter words do not match")
    snapshots = [(beats[BEATS * n:BEATS * (n + 1)], params[2 * n], params[2 * n + 1])
                 for n in range(count)]

    # Print the sets in stream order
    for number, coefficients in enumerate(run(snapshots)):
        print(f"set {number}", file=sys.stderr)
        sys.stdout.write(format_hex(pack_set(coefficients), WORD_W))


if __name__ == "__main__":
    main()
