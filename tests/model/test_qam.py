import numpy as np

from mimo.qam import index_to_levels, levels_to_index, gray_to_binary, binary_to_gray


def test_gray_round_trip():
    codes = np.arange(16)
    assert np.array_equal(binary_to_gray(gray_to_binary(codes)), codes)
    assert np.array_equal(gray_to_binary(np.array([0, 1, 3, 2, 6, 7, 5, 4])), np.arange(8))


def test_index_levels():
    assert index_to_levels(0x00) == -15 - 15j
    assert index_to_levels(0x88) == 15 + 15j
    assert index_to_levels(0x1C) == -13 + 1j         # Gray 0001 -> 1, Gray 1100 -> 8
    levels = index_to_levels(np.arange(256))
    assert set(levels.real.astype(int)) == set(range(-15, 16, 2))
    assert np.array_equal(levels_to_index(levels), np.arange(256))


def test_unit_power():
    levels = index_to_levels(np.arange(256))
    assert np.mean(np.abs(levels)**2) == 170.0


def test_neighbours_differ_in_one_bit():
    for index in range(256):
        level = index_to_levels(index)
        for step in (2, 2j):
            other = level + step
            if abs(other.real) <= 15 and abs(other.imag) <= 15:
                assert bin(index ^ int(levels_to_index(other))).count('1') == 1
