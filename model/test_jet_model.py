import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jet_model as model

EMPTY = (0, 0)


def empty_towers():
    return [[0] * 16 for _ in range(16)]


def run(towers, thresholds, sector=0, crossing=0, config=None, candidates=16):
    if config is None:
        config = model.Config(seed_threshold=list(thresholds))
    lanes = model.Lanes.aligned(towers, sector, crossing)
    return model.process_grid(lanes, config, candidates)


def padded(candidates):
    return candidates + [EMPTY] * (8 - len(candidates))


# seam and halo

def test_seam_single_hit():
    towers = empty_towers()
    towers[15][5] = 7
    result = run(towers, [3, 3, 3, 3], crossing=0x123)
    assert result.candidates == padded([(7, 0xE4)])
    assert result.entry() == int("2123" + "0" * 25 + "7e4", 16)


def test_seam_windows():
    towers = empty_towers()
    towers[15][5] = 7
    windows = model.grid_windows(towers)
    assert windows[14][4] == 7
    assert windows[0][6] == 7
    assert windows[1][5] == 0
    assert windows[13][4] == 0
    assert windows[15][7] == 0


def test_hit_in_column_zero_goes_to_last_partition():
    towers = empty_towers()
    towers[0][5] = 7
    result = run(towers, [3, 3, 3, 3])
    assert result.candidates == padded([(7, 0xF4)])


def test_hit_in_high_halo():
    towers = empty_towers()
    towers[4][0] = 5
    result = run(towers, [3, 3, 3, 3])
    assert result.candidates == padded([(5, 0x30)])


def test_hit_at_top_eta():
    towers = empty_towers()
    towers[3][15] = 6
    result = run(towers, [3, 3, 3, 3])
    assert result.candidates == padded([(6, 0x2E)])


# plateaus

def test_saturated_grid():
    towers = [[7] * 16 for _ in range(16)]
    windows = model.grid_windows(towers)
    assert windows[5][0] == 42
    assert windows[5][7] == 63
    assert windows[0][15] == 42
    result = run(towers, [4, 4, 4, 4], sector=1, crossing=0xFFF)
    assert result.candidates == padded([])
    assert result.entry() == int("3fff" + "0" * 28, 16)


def test_uniform_band_round_ring():
    towers = empty_towers()
    for phi in range(16):
        towers[phi][5] = 3
    result = run(towers, [4, 4, 4, 4])
    assert result.candidates == padded([])


def test_band_with_gap():
    towers = empty_towers()
    for phi in range(16):
        if phi != 7:
            towers[phi][5] = 3
    result = run(towers, [4, 4, 4, 4])
    assert result.candidates == padded([(9, 0x94)])


def test_three_by_three_plateau():
    towers = empty_towers()
    towers[6][6] = 5
    result = run(towers, [4, 4, 4, 4])
    assert result.candidates == padded([(5, 0x55)])


def test_rectangular_plateau():
    towers = empty_towers()
    for phi in range(3, 9):
        for eta in range(4, 10):
            towers[phi][eta] = 2
    windows = model.grid_windows(towers)
    assert windows[4][5] == 18
    assert windows[3][4] == 8
    assert windows[4][4] == 12
    result = run(towers, [4, 4, 4, 4])
    assert result.candidates == padded([(18, 0x45)])


def test_plateau_across_seam_without_wrap():
    towers = empty_towers()
    for phi in (13, 14, 15, 0, 1, 2):
        towers[phi][10] = 2
    result = run(towers, [4, 4, 4, 4])
    assert result.candidates == padded([(6, 0xE9)])


# masks

def mask_config():
    config = model.Config(seed_threshold=[3, 3, 3, 3])
    config.set_mask(0, 3, 7)
    config.set_mask(1, 9, 2)
    return config


def test_mask_words():
    words = mask_config().words()
    assert len(words) == 18
    assert words[1] == 0x00800000
    assert words[12] == 0x00040000
    assert words[16] == 0x03030303
    assert words[17] == 100
    assert sum(words[0:16]) == 0x00800000 + 0x00040000


def test_mask_sector_zero_only():
    towers = empty_towers()
    towers[3][7] = 6
    assert run(towers, None, sector=0, config=mask_config()).candidates == padded([])
    assert run(towers, None, sector=1, config=mask_config()).candidates == padded([(6, 0x26)])


def test_mask_sector_one_only():
    towers = empty_towers()
    towers[9][2] = 6
    assert run(towers, None, sector=0, config=mask_config()).candidates == padded([(6, 0x81)])
    assert run(towers, None, sector=1, config=mask_config()).candidates == padded([])


def test_mask_set_from_lowest_valid_lane():
    towers = empty_towers()
    towers[3][7] = 6
    towers[9][2] = 6
    lanes = model.Lanes.aligned(towers, 1, 0x040)
    for k in range(3):
        lanes.valid[k] = 0
        lanes.sector[k] = 0
        lanes.crossing[k] = 0x7AB
    result = model.process_grid(lanes, mask_config())
    assert (result.valid, result.sector, result.crossing) == (1, 1, 0x040)
    assert result.alignment_error is False
    assert result.candidates == padded([(6, 0x26)])


# thresholds

def test_threshold_strictly_greater():
    towers = empty_towers()
    towers[6][6] = 5
    assert run(towers, [0, 5, 0, 0]).candidates == padded([])
    towers[6][6] = 6
    assert run(towers, [0, 5, 0, 0]).candidates == padded([(6, 0x55)])


def test_threshold_of_candidate_partition():
    towers = empty_towers()
    towers[4][6] = 1
    assert run(towers, [0, 62, 62, 62]).candidates == padded([(1, 0x35)])
    towers = empty_towers()
    towers[0][6] = 7
    assert run(towers, [0, 0, 0, 62]).candidates == padded([])


def test_full_window():
    towers = empty_towers()
    for phi in range(8, 11):
        for eta in range(8, 11):
            towers[phi][eta] = 7
    assert run(towers, [62, 62, 62, 62]).candidates == padded([(63, 0x99)])


# ties and ordering

def test_sort_key():
    assert model.sort_key((5, 0x10)) == 0x5EF
    assert model.sort_key(EMPTY) == 0x0FF


def test_tie_break_across_partitions():
    towers = empty_towers()
    towers[13][3] = 4
    towers[6][10] = 4
    towers[9][1] = 4
    towers[14][12] = 5
    result = run(towers, [3, 3, 3, 3])
    assert result.candidates == padded([(5, 0xDB), (4, 0x59), (4, 0x80), (4, 0xC2)])


def test_ten_equal_sums():
    towers = empty_towers()
    for phi in (1, 5, 9, 13):
        towers[phi][2] = 3
        towers[phi][9] = 3
    towers[1][14] = 3
    towers[9][14] = 3
    result = run(towers, [2, 2, 2, 2])
    expected = [0x01, 0x08, 0x0D, 0x41, 0x48, 0x81, 0x88, 0x8D]
    assert result.candidates == [(3, place) for place in expected]


def test_ten_equal_high_sums():
    towers = empty_towers()
    cores = [(0, 1, 3), (10, 5, 5)]
    for phi, eta in ((0, 9), (2, 5), (2, 13), (4, 1), (6, 5), (6, 13), (8, 9), (12, 1), (14, 5), (14, 13)):
        cores.append((phi, eta, 4))
    for phi, eta, value in cores:
        for dp in (-1, 0, 1):
            for de in (-1, 0, 1):
                towers[(phi + dp) % 16][eta + de] = value
    windows = model.grid_windows(towers)
    assert windows[10][5] == 45
    assert windows[0][1] == 27
    assert windows[6][13] == 36
    assert windows[12][5] == 27
    assert windows[1][5] == 24

    # seven of the ten cores of 36 fit behind the 45, taken in order of position
    expected = [(45, 0xA5)] + [(36, place) for place in (0x09, 0x25, 0x2D, 0x41, 0x65, 0x6D, 0x89)]
    for candidates in (16, 8):
        assert run(towers, [20, 20, 20, 20], candidates=candidates).candidates == expected


# candidates parameter

def lattice():
    towers = empty_towers()
    for phi in range(0, 16, 2):
        for eta in range(0, 16, 2):
            towers[phi][eta] = 1
    return towers


def test_lattice_sixteen():
    result = run(lattice(), [0, 0, 0, 0], candidates=16)
    expected = [0x11, 0x13, 0x15, 0x17, 0x19, 0x1B, 0x1D, 0x31]
    assert result.candidates == [(4, place) for place in expected]


def test_lattice_twelve():
    result = run(lattice(), [0, 0, 0, 0], candidates=12)
    expected = [0x11, 0x15, 0x19, 0x1D, 0x31, 0x33, 0x35, 0x37]
    assert result.candidates == [(4, place) for place in expected]


def test_lattice_eight():
    result = run(lattice(), [0, 0, 0, 0], candidates=8)
    expected = [0x11, 0x15, 0x19, 0x1D, 0x31, 0x35, 0x39, 0x3D]
    assert result.candidates == [(4, place) for place in expected]


def test_reduce_pairs_order():
    blocks = [(k + 1, k) for k in range(16)]
    assert model.reduce_pairs(blocks, 16) == blocks
    assert model.reduce_pairs(blocks, 14) == [(2, 1), (4, 3)] + blocks[4:]
    blocks[0] = (9, 0x20)
    blocks[1] = (9, 0x10)
    assert model.reduce_pairs(blocks, 15)[0] == (9, 0x10)


# lanes

def test_invalid_lane_reads_zero():
    towers = empty_towers()
    towers[5][8] = 7
    lanes = model.Lanes.aligned(towers, 0, 0x010)
    lanes.valid[5] = 0
    lanes.crossing[5] = 0x011
    result = model.process_grid(lanes, model.Config())
    assert result.candidates == padded([])
    assert (result.valid, result.alignment_error) == (1, False)


def test_all_lanes_invalid():
    towers = [[7] * 16 for _ in range(16)]
    lanes = model.Lanes.aligned(towers, 1, 0x3C5)
    lanes.valid = [0] * 16
    result = model.process_grid(lanes, model.Config())
    assert (result.valid, result.sector, result.crossing) == (0, 0, 0)
    assert result.alignment_error is False
    assert result.entry() == 0


def test_alignment_errors():
    lanes = model.Lanes.aligned(empty_towers(), 0, 0x100)
    assert model.alignment_error(lanes) is False
    lanes.crossing[7] = 0x900
    assert model.alignment_error(lanes) is True
    lanes = model.Lanes.aligned(empty_towers(), 0, 0x100)
    lanes.sector[3] = 1
    assert model.alignment_error(lanes) is True
    lanes = model.Lanes.aligned(empty_towers(), 0, 0x100)
    lanes.sector[0] = 1
    result = model.process_grid(lanes, model.Config())
    assert (result.sector, result.crossing, result.alignment_error) == (1, 0x100, True)


def test_lane_packing():
    towers = empty_towers()
    towers[2][3] = 5
    lanes = model.Lanes.aligned(towers, 0, 0)
    lanes.crossing[1] = 0xABC
    lanes.sector[15] = 1
    expected = (5 << 105) | (0xFFFF << 768) | (1 << 799) | (0xABC << 812)
    assert lanes.pack() == expected
    assert model.Lanes.unpack(expected) == lanes


# entries, accepts and readout

def test_entry_layout():
    candidates = [(63, 0xFF)] + [EMPTY] * 6 + [(1, 0x00)]
    value = model.pack_entry(candidates, 0xABC, 1, 1)
    assert value == 0x3FFF | (0x100 << 98) | (0xABC << 112) | (3 << 124)
    assert model.unpack_entry(value) == (candidates, 0xABC, 1, 1)
    assert model.candidate_buses(padded([(7, 0xE4), (2, 0x01)])) == (0x087, 0x01E4)


def test_pair_base():
    history = [0] * 512
    history[11] = 1
    history[0] = 1
    assert model.pair_base(10, history) == 10
    assert model.pair_base(11, history) == 10
    assert model.pair_base(0, history) == 511


def test_readout_word_order():
    first = 0x2005_0000_1111_2222_3333_4444_5555_6666
    second = 0x3005_7777_8888_9999_AAAA_BBBB_CCCC_DDDD
    entries = [0, 1 << 124, first, second]
    words = [0x3333_4444_5555_6666, 0x2005_0000_1111_2222, 0xAAAA_BBBB_CCCC_DDDD, 0x3005_7777_8888_9999]
    assert model.grid_readout(entries, 3) == (2, words)
    assert model.grid_readout(entries, 2) == (2, words)
    assert model.accepted_grid(130, 100) == 30


def test_buffer_readout_wraps():
    buffer = [0] * 512
    buffer[511] = 0x2001_0000_0000_0000_0000_0000_0000_0005
    buffer[0] = 0x3001_0000_0000_0000_0000_0000_0000_0006
    words = [0x5, 0x2001_0000_0000_0000, 0x6, 0x3001_0000_0000_0000]
    assert model.buffer_readout(buffer, 0) == words
    assert model.buffer_readout(buffer, 511) == words


def test_accept_latency_clamp():
    assert model.clamp_accept_latency(3) == 24
    assert model.clamp_accept_latency(501) == 500
    assert model.clamp_accept_latency(100) == 100


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
