#!/usr/bin/env python3
"""Reference model unit tests"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pnt_model as model

UW_MAGNITUDE = 64 * 7 * 128


def angle_distance(first, second):
    return abs((first - second + 32768) % 65536 - 32768)


def test_tables():
    assert model.ATAN_TABLE == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    assert model.WEIGHTS == {2: 166886, 10: 33377, 18: 18543, 26: 12837, 34: 9817,
                             49: 6812, 50: 6675, 58: 5755, 74: 4510, 98: 3406}
    assert model.SINE_TABLE[0] == 0
    assert model.SINE_TABLE[128] == 1447
    assert model.SINE_TABLE[256] == 2047


def test_unique_word():
    assert model.UW[:4] == [(-1, 0), (0, 1), (-1, 0), (0, -1)]
    assert model.UW[8] == (-1, 0)
    assert model.UW[63] == (0, 1)


def test_correlate():
    uw = [(896 * i, 896 * q) for i, q in model.UW]
    assert model.correlate(uw) == (UW_MAGNITUDE, 0)

    # Rotate by a quarter turn
    turned = [(-q, i) for i, q in uw]
    assert model.correlate(turned) == (0, UW_MAGNITUDE)


def test_cordic_known_vectors():
    cases = (
        ((57344, 0), 0),
        ((0, 57344), 16384),
        ((-57344, 0), 32768),
        ((0, -57344), 49152),
        ((40548, 40548), 8192),
        ((-40548, -40548), 40960),
        ((49661, 28672), 5461.33),
        ((28672, -49661), 54613.33),
        ((57344, -1), 65535.82),
    )
    for (c_i, c_q), expected in cases:
        theta = model.cordic_angle(c_i, c_q)
        assert angle_distance(theta, expected) <= 2, (c_i, c_q, theta, expected)


def test_slope_wraps():
    assert model.slope(65000, 100) == 636
    assert model.slope(100, 65000) == -636
    assert model.slope(0, 32768) == -32768


def test_phi1():
    assert model.phi1(0, 100, 0) == 2 ** 26 - 6300
    assert model.phi1(1000, 7, 31) + model.phi1(1000, 7, 32) == 2 * 1000 * 1024
    assert model.phi1(1000, 7, 543) + model.phi1(1000, 7, 544) == 2 * 1007 * 1024


def test_sincos_quadrant_edges():
    quarter = 256 << 16
    assert model.sincos(0) == (0, 2047)
    assert model.sincos(quarter) == (2047, 0)
    assert model.sincos(2 * quarter) == (0, -2047)
    assert model.sincos(3 * quarter) == (-2047, 0)
    assert model.sincos(128 << 16) == (1447, 1447)

    # Round to 10 bits, half up, modulo a turn
    assert model.sincos(quarter - 2 ** 15) == (2047, 0)
    assert model.sincos(quarter - 2 ** 15 - 1) == (2047, 13)
    assert model.sincos(2 ** 26 - 2 ** 15) == (0, 2047)


def test_derotate():
    # Zero phase keeps every value from -1023 to 1024
    for value in range(-1023, 1025):
        assert model.derotate((value, -value + 1), 0) == (value, -value + 1)

    # Beyond that the gain of 2047/2048 takes one unit
    assert model.derotate((2047, -2048), 0) == (2046, -2047)

    # Quarter turn and saturation
    assert model.derotate((1000, 0), 256 << 16) == (0, -1000)
    assert model.derotate((2047, 2047), 128 << 16) == (2047, 0)
    assert model.derotate((-2048, -2048), 128 << 16) == (-2048, 0)


def test_slicer():
    assert [model.slicer(v) for v in (-2048, -897, -896, -1, 0, 895, 896, 2047)] == \
        [0, 0, 0, 3, 4, 7, 7, 7]
    assert model.pack_hard((-896, 896), (128, -128)) == 0o3470


def test_detector_error():
    # UW symbol 0 is -1
    assert model.detector_error((-896, 0), 0) == 0
    assert model.detector_error((-896, -16), 0) == 186
    assert model.detector_error((0, -896), 0) == 2047
    assert model.detector_error((0, 896), 0) == -2048

    # Data symbol decided as 5 + 3j
    assert model.detector_error((640, 404), 100) == 240
    assert model.detector_error((640, 404), 100, (6, 5)) == 240
    assert model.detector_error((640, 404), 100, (5, 5)) != 240


def test_basis_layout():
    assert model.basis_word([1, -1, 2, -2], 4) == 0xFFFE0002FFFF0001
    assert model.basis_word([-1, 1, -1], 3) == 0x1FFFFF | 1 << 21 | 0x1FFFFF << 42
    assert model.basis_values(4)[0][0] == 1 << 14
    assert model.basis_values(4)[0][1] == 23170
    memory = model.basis_memory(4)
    assert len(memory) == 512
    assert memory[256] == model.basis_word(model.basis_values(4)[1], 4)


def test_basis_orthonormal():
    for k_functions in range(3, 7):
        rows = model.basis_values(k_functions)
        unit = 512 * 4 ** (model.basis_width(k_functions) - 2)
        for m in range(k_functions):
            for n in range(k_functions):
                product = sum(row[m] * row[n] for row in rows)
                target = unit if m == n else 0
                assert abs(product - target) < unit * 2e-3, (k_functions, m, n)


def test_project_pure_basis():
    for k_functions in range(3, 7):
        rows = model.basis_values(k_functions)
        scale = 2 ** (model.basis_width(k_functions) - 2)
        for m in range(k_functions):
            errors = [model.round_half_away(100 * row[m] / scale) for row in rows]
            coefs = model.project(errors, rows, k_functions)
            for n, a in enumerate(coefs):
                expected = 1600 if n == m else 0
                assert abs(a - expected) <= 1, (k_functions, m, coefs)


def test_project_saturates():
    # The DCT table cannot reach the limit, so use a constant near 2
    rows = [[32767, -32768, 0, 0]] * 512
    assert model.project([2047] * 512, rows, 4) == [32767, -32768, 0, 0]
    assert model.project([-2048] * 512, rows, 4) == [-32768, 32767, 0, 0]


def test_rebuild_phase():
    row = model.basis_values(4)[0]
    assert model.rebuild_phase(12345, [0, 0, 0, 0], row, 4) == 12345
    assert model.rebuild_phase(12345, [1, 0, 0, 0], row, 4) == 12345 + 64
    assert model.rebuild_phase(0, [-16, 0, 0, 0], row, 4) == 2 ** 26 - 1024

    # Round 23170 / 256 = 90.51 to the nearest
    assert model.rebuild_phase(0, [0, 1, 0, 0], row, 4) == 91
    assert model.rebuild_phase(0, [0, -1, 0, 0], row, 4) == 2 ** 26 - 91


def test_log_entries():
    assert model.log_entries(5, [4792, 58, -2846, -299], 4) == [0xFEDF4E00312B0005]
    assert model.log_entries(7, [-1, 0, 1], 3) == [0x00010000FFFF0007]
    assert model.log_entries(2 ** 15, [1, 2, 3, -1, -2, -3], 6) == \
        [0x0003000200010000, 0xFFFDFFFEFFFF8000]
    assert model.log_entries(3, [1, 2, 3, 4, 5], 5) == \
        [0x0003000200010003, 0x0000000500048003]


def test_block_without_phase():
    # Head and tail UW at zero phase give zero slope and pass-1 output equal to the input
    block = [(896 * i, 896 * q) for i, q in model.UW]
    block += [(128 * ((k % 8) * 2 - 7), 128 * (7 - (k % 5) * 2)) for k in range(448)]
    tail = [(896 * i, 896 * q) for i, q in model.UW]
    result = model.process_block(block, tail, 4, 9)
    assert angle_distance(result["theta_head"], 0) <= 2
    assert result["delta"] == 0
    assert result["eq1"] == block
    assert result["errors"] == [0] * 512
    assert result["coefs"] == [0, 0, 0, 0]
    assert result["eq2"] == block
    assert result["log"] == [9]


def test_committed_vectors():
    with open(os.path.join(ROOT, "rtl", "pnt_pkg.sv")) as package:
        k = re.search(r"parameter int K = (\d+);", package.read()).group(1)
    command = [sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"),
               "--k", k, "--out", os.path.join(ROOT, "tests", "cases"), "--check"]
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
