# Seward-XTE model self-test

import filecmp

import pytest

import make_cases
import xte_model as model

TAPS = model.TAPS
SYMBOLS = model.SNAPSHOT_SYMBOLS


def constant(code, residual):
    codes = [[code] * SYMBOLS for _ in range(model.LANES)]
    residuals = [[residual] * SYMBOLS for _ in range(model.LANES)]
    return codes, residuals


def sums_through_bus(codes, residuals):
    beats = model.pack_snapshot(codes, residuals)
    return model.pass_sums(*model.unpack_snapshot(beats))


def all_taps():
    for p in range(model.PASSES):
        for t in range(TAPS):
            yield p, t, p * TAPS + t


def test_taps_follow_package(tmp_path):
    package = tmp_path / "package.sv"
    package.write_text("package p;\n  localparam int TAPS = 9;\nendpackage\n")
    assert model.read_taps(package) == 9
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_taps(package)
    assert model.KERNEL_WORDS == 16 * TAPS


def test_beat_fields():
    # Lane 0 symbol 0: residual 1, code 2 in bits 9:0
    # Lane 2 symbol 1: residual -128, code 1 in bits 99:90
    # Lane 7 symbol 3: residual -1, code 3 in bits 319:310
    beat = 0x006 | (0x201 << 90) | (0x3FF << 310)
    codes, residuals = model.unpack_beat(beat)
    assert (codes[0][0], residuals[0][0]) == (2, 1)
    assert (codes[2][1], residuals[2][1]) == (1, -128)
    assert (codes[7][3], residuals[7][3]) == (3, -1)
    assert sum(map(sum, codes)) == 6
    assert sum(map(sum, residuals)) == -128
    assert model.pack_beat(codes, residuals) == beat


def test_capture_words():
    codes = [[0] * 4 for _ in range(8)]
    residuals = [[0] * 4 for _ in range(8)]
    codes[3][2] = 3
    residuals[3][2] = -2
    residuals[6][0] = 5
    decisions, memories = model.capture_words(model.pack_beat(codes, residuals))
    assert decisions == 0x3 << 28
    assert memories == [0, 0xFE << 48, 0, 5]


def test_single_residual():
    # One residual at lane 3, symbol 17, seen by lanes 1, 2, 4 and 5
    codes, residuals = constant(2, 0)
    residuals[3][17] = 5
    codes[4][10] = 3
    codes[2][4] = 0
    sums = sums_through_bus(codes, residuals)

    expected = [0] * model.COEFFICIENTS
    for p, t, d in all_taps():
        if d > 17:
            continue
        expected[model.coefficient_index(p, 1, 3, t)] = 5
        expected[model.coefficient_index(p, 2, 2, t)] = -15 if d == 13 else 5
        expected[model.coefficient_index(p, 4, 1, t)] = 15 if d == 7 else 5
        expected[model.coefficient_index(p, 5, 0, t)] = 5
    assert sums == expected


def test_products_start_at_tap_delay():
    # A residual at symbol 0 meets a decision only at tap 0
    codes, residuals = constant(3, 0)
    residuals[4][0] = -7
    sums = sums_through_bus(codes, residuals)
    for p, t, d in all_taps():
        for l, j in ((2, 3), (3, 2), (5, 1), (6, 0)):
            assert sums[model.coefficient_index(p, l, j, t)] == (-21 if d == 0 else 0)
    assert sum(map(abs, sums)) == 4 * 21

    # The last residual meets a decision at every tap
    codes, residuals = constant(1, 0)
    residuals[0][SYMBOLS - 1] = 2
    sums = sums_through_bus(codes, residuals)
    for p, t, d in all_taps():
        assert sums[model.coefficient_index(p, 1, 1, t)] == -2
        assert sums[model.coefficient_index(p, 2, 0, t)] == -2


def test_absent_neighbors():
    sums = sums_through_bus(*constant(2, 1))
    absent = {(0, 0), (0, 1), (1, 0), (6, 3), (7, 2), (7, 3)}
    for p, t, d in all_taps():
        for l in range(model.LANES):
            for j in range(model.NEIGHBORS):
                value = 0 if (l, j) in absent else SYMBOLS - d
                assert sums[model.coefficient_index(p, l, j, t)] == value


def test_largest_sums_fit():
    sums = sums_through_bus(*constant(0, -128))
    assert max(sums) == 384 * SYMBOLS
    sums = sums_through_bus(*constant(0, 127))
    assert min(sums) == -381 * SYMBOLS


@pytest.mark.parametrize("total, factor, expected", [
    (0, 0xFFFF, 0),
    (12345, 0, 0),
    (1, 0x8000, 1),
    (-1, 0x8000, 0),
    (3, 0x8000, 2),
    (-3, 0x8000, -1),
    (100, 0x4000, 25),
    (32767, 0xFFFF, 32767),
    (32768, 0xFFFF, 32767),
    (-32768, 0xFFFF, -32767),
    (-32769, 0xFFFF, -32768),
    (393216, 0xFFFF, 32767),
    (-393216, 0xFFFF, -32768),
])
def test_scale(total, factor, expected):
    assert model.scale(total, factor) == expected


@pytest.mark.parametrize("coefficient, current, mu, expected", [
    (100, 7, 0, 100),
    (-32768, 32767, 0, -32768),
    (1, 0, 1, 1),
    (-1, 0, 1, 0),
    (3, 0, 1, 2),
    (-3, 0, 1, -1),
    (5, 5, 3, 5),
    (32767, -32768, 2, -16384),
    (32767, -32768, 7, -32256),
    (-32768, 32767, 7, 32255),
])
def test_update(coefficient, current, mu, expected):
    assert model.update(coefficient, current, mu) == expected


def test_limits_rejected():
    with pytest.raises(ValueError):
        model.scale(1, 0x10000)
    with pytest.raises(ValueError):
        model.update(0, 0, 8)
    with pytest.raises(ValueError):
        model.pack_beat([[4] * 4] * 8, [[0] * 4] * 8)


def test_set_words():
    assert model.coefficient_index(0, 1, 0, 0) == 4 * TAPS
    assert model.coefficient_index(1, 7, 3, TAPS - 1) == model.COEFFICIENTS - 1

    coefficients = list(range(model.COEFFICIENTS))
    coefficients[5] = -1
    words = model.pack_set(coefficients)
    assert len(words) == model.KERNEL_WORDS
    assert words[0] == 0x0003_0002_0001_0000
    assert words[1] == 0x0007_0006_FFFF_0004
    last = model.COEFFICIENTS - 4
    assert words[-1] == sum((last + field) << (16 * field) for field in range(4))
    assert model.unpack_set(words) == coefficients


def test_readback():
    coefficients = list(range(model.COEFFICIENTS))
    coefficients[1] = -2
    assert model.readback(coefficients, 0x800) == 0xFFFE_0000
    assert model.readback(coefficients, 0x804) == 0x0003_0002
    last = model.READBACK_WORDS - 1
    assert model.readback(coefficients, 0x800 + 4 * last) == ((2 * last + 1) << 16) | (2 * last)
    assert model.readback(coefficients, 0x800 + 4 * (last + 1)) == 0
    assert model.readback(None, 0x800) == 0


def test_run_carries_kernel():
    beats = model.pack_snapshot(*constant(2, 1))
    first, second = model.run([(beats, 0xFFFF, 1), (beats, 0xFFFF, 1)])
    for p, t, d in all_taps():
        index = model.coefficient_index(p, 3, 0, t)
        total = SYMBOLS - d
        assert first[index] == (total + 1) >> 1
        assert second[index] == first[index] + ((total - first[index] + 1) >> 1)
        assert first[model.coefficient_index(p, 0, 0, t)] == 0


def test_cases_regenerate(tmp_path):
    make_cases.write_cases(tmp_path)
    committed = make_cases.CASES_DIRECTORY
    generated_names = sorted(path.name for path in tmp_path.iterdir())
    committed_names = sorted(path.name for path in committed.iterdir() if path.is_dir())
    assert generated_names == committed_names
    for case in generated_names:
        files = sorted(path.name for path in (tmp_path / case).iterdir())
        assert files == sorted(path.name for path in (committed / case).iterdir())
        for name in files:
            assert filecmp.cmp(tmp_path / case / name, committed / case / name, shallow=False), \
                f"{case}/{name} differs from the generator's output"


def test_case_files_readable():
    for case in make_cases.CASES:
        directory = make_cases.CASES_DIRECTORY / case
        count = model.read_hex(directory / "count.hex")[0]
        assert len(model.read_hex(directory / "params.hex")) == 2 * count
        assert len(model.read_hex(directory / "snapshots.hex")) == model.BEATS * count
        assert len(model.read_hex(directory / "kernels.hex")) == model.KERNEL_WORDS * count
        for path in directory.iterdir():
            assert path.read_text().splitlines()[0] == make_cases.HEADER
