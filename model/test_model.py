import filecmp
import random
import subprocess
import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from mlse_model import (LEVEL_MAX, TBL_RAW, TBL_READ, TBL_WRITE, Dimension, Top, allocate,
                        entry_fields, lane_decisions, make_entry, make_record, parity_ok,
                        pattern_indices, record_level, signed, with_parity)

ROOT = Path(__file__).resolve().parent.parent
Q16 = 1 << 16


def beat(decision, sample):
    return gen_cases.constant_beat(decision, sample)


def ready_dimension(num_banks=8):
    dimension = Dimension(num_banks)
    dimension.run_until_ready()
    return dimension


def drive(dimension, beat_value, **pins):
    valid, dec, sample = beat_value
    return dimension.step(det_valid=valid, det_dec=dec, det_sample=sample, **pins)


def records(outputs):
    found = {}
    for lane in range(8):
        if outputs.upd_valid >> lane & 1:
            record = outputs.upd_record >> (29 * lane) & ((1 << 29) - 1)
            found[lane] = (record >> 19, signed(record, 19))
    return found


def hit_levels(dimension, entry, count, **pins):
    """Levels of `entry` after each of `count` back-to-back hits, taken from the records."""
    levels = []
    for cycle in range(count + 8):
        outputs = drive(dimension, beat(1, 127) if cycle < count else (0, 0, 0), **pins)
        for index, level in records(outputs).values():
            if index == entry:
                levels.append(level)
    return levels


# ENTRY AND RECORD FORMATS
def test_parity_and_fields():
    assert parity_ok(0)
    word = make_entry(-5, 1234, 77)
    assert parity_ok(word)
    assert entry_fields(word) == (-5, 1234, 77)
    for bit in (0, 30, 55, 60):
        assert not parity_ok(word ^ (1 << bit))
    assert with_parity(0x7F) >> 56 == 1


def test_record_rounding():
    assert record_level(0) == 0
    assert record_level(15) == 0
    assert record_level(16) == 1
    assert record_level(-17) == -1
    assert record_level(-16) == 0
    assert record_level(LEVEL_MAX) == (1 << 18) - 1
    assert record_level(-(1 << 23)) == -(1 << 18)
    assert make_record(0x3FF, -1 << 16) == (0x3FF << 19) | ((-2048) & 0x7FFFF)


# PATTERN INDEX AND ALLOCATION
def test_pattern_index():
    decisions = [(lane * 7 + 1) % 4 for lane in range(64)]
    indices = pattern_indices(decisions, [3, 2, 1, 0])
    assert indices[0] == 0b11_10_01_00_01
    assert indices[3] == (0b00 << 8) | (decisions[0] << 6) | (decisions[1] << 4) \
        | (decisions[2] << 2) | decisions[3]
    for lane in range(4, 64):
        expected = 0
        for symbol in decisions[lane - 4:lane + 1]:
            expected = expected << 2 | symbol
        assert indices[lane] == expected


def test_one_bank_beat_places_one():
    indices = [0x155] * 64
    for rotation in range(8):
        grants, pointers = allocate(indices, rotation, [0] * 8, 8)
        group = (5 + rotation) % 8
        assert grants == {5: 8 * group}
        assert pointers == [1 if g == group else 0 for g in range(8)]


def test_two_pass_allocation():
    # rotation 3: bank b is offered first to group (b + 3) mod 8
    reach = {0: [2] * 8, 1: [2] * 4 + [4] * 4, 2: [7] * 8, 3: [3] * 8,
             4: [1] * 8, 5: [6] * 8, 6: [6] * 8, 7: [6] * 8}
    indices = [bank for group in range(8) for bank in reach[group]]
    pointers = [0, 0, 0, 0, 0, 2, 0, 0]
    grants, new_pointers = allocate(indices, 3, pointers, 8)
    assert grants == {1: 32, 7: 16, 2: 0, 4: 12, 3: 24, 6: 42}
    assert new_pointers == [1, 5, 1, 1, 1, 3, 0, 0]


def test_random_beats_place_about_seven():
    rng = random.Random(11)
    previous = [0] * 4
    pointers = [0] * 8
    placed = 0
    beats = 4000
    for number in range(beats):
        decisions = lane_decisions(rng.getrandbits(128))
        grants, pointers = allocate(pattern_indices(decisions, previous), number % 8, pointers, 8)
        previous = decisions[60:]
        placed += len(grants)

    # The two-pass allocator places about 7.1 on random data, between the first pass alone (5.25)
    # and a maximum matching (8.0).
    assert 7.0 < placed / beats < 7.25


def test_full_reach_beat_places_eight():
    rng = random.Random(3)
    last = 0
    previous = [0] * 4
    for number in range(200):
        decisions = gen_cases.full_reach_decisions(rng, last)
        last = decisions[-1]
        indices = pattern_indices(decisions, previous)
        previous = decisions[60:]
        for group in range(8):
            assert sorted(index & 7 for index in indices[8 * group:8 * group + 8]) == list(range(8))
        grants, _ = allocate(indices, number % 8, [number % 8] * 8, 8)
        assert len(grants) == 8


def test_four_banks_place_four():
    dimension = ready_dimension(4)
    rng = random.Random(4)
    for _ in range(300):
        drive(dimension, (1, rng.getrandbits(128), rng.getrandbits(512)))
    for _ in range(10):
        outputs = dimension.step()
    assert outputs.stat_accepted + outputs.stat_dropped == 8 * 300
    assert 3.9 < outputs.stat_accepted / 300 <= 4.0


# UPDATE ARITHMETIC
def test_shift_two_five_full_scale_hits():
    dimension = ready_dimension()
    levels = hit_levels(dimension, 0x155, 5, cfg_level_shift=2)

    # The read misses the two previous hits, so hit 4 sees the level of hit 1 and hit 5 that of
    # hit 2. Unsaturated, hit 5 would reach 134.9375 and wrap to -121.06.
    expected = [31.75, 63.5, 95.25, 119.0625, LEVEL_MAX / Q16]
    assert [record_level(round(level * Q16)) for level in expected] == levels
    assert entry_fields(dimension.entry(0x155))[0] == LEVEL_MAX
    assert entry_fields(dimension.entry(0x155))[2] == 5


def test_shift_one_saturates_at_third_hit():
    dimension = ready_dimension()
    levels = hit_levels(dimension, 0x155, 3, cfg_level_shift=1)
    assert levels == [record_level(round(63.5 * Q16)), record_level(127 * Q16), (1 << 18) - 1]


def test_shift_fifteen_smallest_step():
    dimension = ready_dimension()
    hit_levels(dimension, 0x155, 1, cfg_level_shift=15)
    assert entry_fields(dimension.entry(0x155))[0] == (127 << 16) >> 15


def test_noise_settles_at_error_magnitude():
    dimension = ready_dimension()
    noise_trace = []
    for hit in range(600):
        drive(dimension, beat(2, 4 if hit % 2 == 0 else -4), cfg_level_shift=15, cfg_noise_shift=4)
        noise_trace.append(entry_fields(dimension.entry(0x2AA))[1])
    for _ in range(8):
        dimension.step(cfg_level_shift=15, cfg_noise_shift=4)
    level, noise, hits = entry_fields(dimension.entry(0x2AA))
    assert hits == 600
    assert abs(level) < 64

    # Shifted-down error terms round towards minus infinity, so the scale settles up to 2^N LSB low.
    assert 4 * 4096 - 16 <= noise <= 4 * 4096
    assert max(noise_trace[300:]) - min(noise_trace[300:]) <= 4


def test_noise_tracks_down():
    dimension = ready_dimension()
    dimension.step(tbl_valid=1, tbl_op=TBL_WRITE, tbl_index=0x2AA, tbl_wdata=make_entry(0, 100 << 12, 0))
    for _ in range(8):
        dimension.step()
    for hit in range(400):
        drive(dimension, beat(2, 0), cfg_noise_shift=3)
    for _ in range(8):
        dimension.step()
    assert entry_fields(dimension.entry(0x2AA))[1] < 8


def test_stale_read_is_two_cycles():
    dimension = ready_dimension()

    # Two hits three cycles apart: the second reads the first's result.
    for cycle in range(12):
        drive(dimension, beat(1, 64) if cycle in (0, 3) else (0, 0, 0), cfg_level_shift=0)
    assert entry_fields(dimension.entry(0x155))[0] == 64 << 16

    # Two hits two cycles apart: the second misses it and adds the whole error again.
    dimension = ready_dimension()
    for cycle in range(12):
        drive(dimension, beat(1, 64) if cycle in (0, 2) else (0, 0, 0), cfg_level_shift=0)
    assert entry_fields(dimension.entry(0x155))[0] == 127 << 16 | 0xFFFF


# TIMING AT THE PARTITION PINS
def test_partition_latency_is_eight():
    dimension = ready_dimension()
    drive(dimension, beat(1, 10))
    seen = [bool(dimension.step().upd_valid) for _ in range(10)]
    assert seen.index(True) == 6                 # sampled at edge n, driven by edge n + 7
    assert seen.count(True) == 1


def test_table_access_timing_and_displacement():
    dimension = ready_dimension()
    word = make_entry(3 << 16, 5, 9)
    drive(dimension, beat(1, 10))
    for _ in range(10):
        dimension.step()
    before = dimension.entry(0x155)
    drive(dimension, beat(1, 10))                            # edge t - 2, bank 5
    drive(dimension, (0, 0, 0))                              # edge t - 1
    dimension.step(tbl_valid=1, tbl_op=TBL_WRITE, tbl_index=0x15D, tbl_wdata=word)   # edge t
    trace = [dimension.step() for _ in range(8)]
    done = [outputs.tbl_done for outputs in trace]
    assert done.index(1) == 4                    # driven by edge t + 5
    assert records(trace[4]) == {5: (0x15D, 3 << 11)}
    assert sum(bool(outputs.upd_valid) for outputs in trace) == 1
    assert (trace[-1].stat_accepted, trace[-1].stat_dropped) == (2, 14)
    assert dimension.entry(0x15D) == word
    assert dimension.entry(0x155) == before


def test_table_read_sees_updates_in_flight():
    dimension = ready_dimension()
    drive(dimension, beat(1, 100), cfg_level_shift=1)        # edge t - 4
    drive(dimension, beat(1, 100), cfg_level_shift=1)        # edge t - 3
    dimension.step(cfg_level_shift=1)
    dimension.step(cfg_level_shift=1)
    dimension.step(tbl_valid=1, tbl_op=TBL_READ, tbl_index=0x155, cfg_level_shift=1)
    trace = [dimension.step(cfg_level_shift=1) for _ in range(8)]
    read = next(outputs for outputs in trace if outputs.tbl_done)
    assert not read.upd_valid >> 5 & 1
    assert read.tbl_rdata == dimension.entry(0x155)
    assert entry_fields(read.tbl_rdata) == (100 << 16, entry_fields(read.tbl_rdata)[1], 2)


def test_parity_upset_counted_once():
    dimension = ready_dimension()
    bad = make_entry(1 << 16, 0, 0) ^ (1 << 58)
    dimension.step(tbl_valid=1, tbl_op=TBL_RAW, tbl_index=0x155, tbl_wdata=bad)
    for _ in range(8):
        dimension.step()
    assert dimension.entry(0x155) == bad
    for _ in range(6):
        drive(dimension, beat(1, 20))
    for _ in range(8):
        outputs = dimension.step()
    assert outputs.stat_parity == 1
    assert entry_fields(dimension.entry(0x155))[2] == 6
    assert parity_ok(dimension.entry(0x155))


def test_parity_read_counted_per_read():
    dimension = ready_dimension()
    bad = make_entry(0, 0, 1) ^ (1 << 58)
    dimension.step(tbl_valid=1, tbl_op=TBL_RAW, tbl_index=0x2AA, tbl_wdata=bad)
    for _ in range(6):
        dimension.step()
    for _ in range(2):
        dimension.step(tbl_valid=1, tbl_op=TBL_READ, tbl_index=0x2AA)
        for _ in range(6):
            outputs = dimension.step()
    assert outputs.stat_parity == 2


def test_raw_write_forwarded_is_not_counted():
    dimension = ready_dimension()
    bad = make_entry(0, 0, 1) ^ (1 << 60)
    drive(dimension, (0, 0, 0))
    drive(dimension, beat(1, 20), tbl_valid=1, tbl_op=TBL_RAW, tbl_index=0x155, tbl_wdata=bad)
    drive(dimension, beat(1, 20))
    for _ in range(10):
        outputs = dimension.step()
    assert outputs.stat_parity == 0
    assert entry_fields(dimension.entry(0x155))[2] == 3


# FREEZE, SWEEP AND COUNTERS
def test_freeze():
    dimension = ready_dimension()
    rng = random.Random(8)
    for _ in range(20):
        outputs = drive(dimension, (1, rng.getrandbits(128), rng.getrandbits(512)), cfg_freeze=1)
        assert outputs.upd_valid == 0
    for _ in range(10):
        outputs = dimension.step(cfg_freeze=1)
        assert outputs.upd_valid == 0
    assert (outputs.stat_accepted, outputs.stat_dropped, outputs.stat_frozen) == (0, 0, 160)
    assert all(dimension.entry(index) == 0 for index in range(1024))


def test_sweep():
    dimension = Dimension()
    dimension.step(rst_n=0)
    assert dimension.outputs.upd_valid == 0
    rows = []
    cycles = 0
    while not dimension.outputs.stat_ready:
        outputs = drive(dimension, beat(1, 50))
        cycles += 1
        if outputs.upd_valid:
            assert outputs.upd_valid == 0xFF
            found = records(outputs)
            row = found[0][0] >> 3
            assert found == {lane: (8 * row + lane, 0) for lane in range(8)}
            rows.append(row)
        assert cycles < 160
    assert rows == list(range(128))
    assert cycles <= 16 + 128 + 1
    for _ in range(10):
        outputs = dimension.step()
    assert outputs.stat_accepted + outputs.stat_dropped + outputs.stat_frozen == 0


def test_counters_add_to_eight_per_beat():
    dimension = ready_dimension()
    rng = random.Random(9)
    beats = 0
    for cycle in range(400):
        valid = rng.random() < 0.7
        beats += valid
        freeze = int(100 <= cycle < 150)
        drive(dimension, (int(valid), rng.getrandbits(128), rng.getrandbits(512)), cfg_freeze=freeze)
    for _ in range(10):
        outputs = dimension.step()
    assert outputs.stat_accepted + outputs.stat_dropped + outputs.stat_frozen == 8 * beats
    assert outputs.stat_frozen > 0


def test_full_rate_speed():
    dimension = ready_dimension()
    rng = random.Random(10)
    stream = [(1, rng.getrandbits(128), rng.getrandbits(512)) for _ in range(4000)]
    start = time.perf_counter()
    for value in stream:
        drive(dimension, value)
    assert time.perf_counter() - start < 5.0


# TOP LEVEL
def test_top_latency_is_twelve():
    top = Top()
    top.run_until_ready()
    for _ in range(4):
        top.step()
    top.step([beat(1, 10), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    trace = [top.step() for _ in range(14)]
    first = [number for number, outputs in enumerate(trace) if outputs[0]]
    assert first == [10]                         # sampled at edge n, driven by edge n + 11
    assert not any(outputs[1] for outputs in trace)


def test_top_registers():
    top = Top()
    assert top.axi_read(0x000) == 0x4D4C5345
    assert top.axi_read(0x004) == 0x064
    assert top.axi_read(0x00C) == 0x0005
    assert top.axi_read(0x008) & 1 == 0
    assert top.axi_write(0x010, (TBL_READ << 16) | 5) == Top.SLVERR
    top.run_until_ready()
    assert top.axi_read(0x008) == 0b0011
    assert top.axi_write(0x010, (3 << 16) | 5) == Top.SLVERR
    assert top.axi_read(0x200) == 0
    assert top.axi_write(0x200, 1) == Top.OKAY

    # table write then read on dimension 2
    word = make_entry(-7 << 16, 9, 1)
    assert top.table_access(2, TBL_WRITE, 0x3A1, word) == (Top.OKAY, None)
    assert top.table_access(2, TBL_READ, 0x3A1) == (Top.OKAY, word)
    assert top.axi_read(0x01C) == word & 0xFFFFFFFF
    assert top.axi_read(0x020) == word >> 32
    assert top.table_access(1, TBL_READ, 0x3A1) == (Top.OKAY, 0)
    assert top.axi_read(0x124) == 0
    assert top.axi_read(0x128) == 0

    # PLL configuration
    assert top.axi_write(0x00C, 0x0006) == Top.OKAY
    assert top.axi_read(0x008) >> 2 & 1
    assert top.axi_write(0x00C, 0x0007) is None
    top.pll_acknowledge()
    assert top.axi_write(0x00C, 0x0007) == Top.OKAY
    top.pll_acknowledge()
    assert top.pll_loads == [6, 7] and top.pll_word == 7
    top.set_lock(False)
    top.set_lock(True)
    assert top.axi_read(0x008) >> 3 & 1
    top.axi_write(0x008, 0)
    assert top.axi_read(0x008) >> 3 & 1
    top.axi_write(0x008, 8)
    assert top.axi_read(0x008) >> 3 & 1 == 0


def test_top_resets():
    top = Top()
    top.run_until_ready()
    top.axi_write(0x004, 0x1A3)
    top.axi_write(0x00C, 0x0009)
    top.pll_acknowledge()
    top.set_lock(False)
    top.set_lock(True)

    # core reset alone, with a table read in flight
    access = top.axi_write(0x010, (TBL_READ << 16) | 7)
    top.step()
    top.reset(core=True)
    assert access.done and access.resp == Top.SLVERR
    assert top.axi_read(0x008) & 1 == 0
    assert top.axi_read(0x004) == 0x1A3
    assert top.axi_read(0x00C) == 0x0009 and top.axi_read(0x008) >> 3 & 1
    top.run_until_ready()

    # AXI reset alone
    top.reset(core=False, axi=True)
    assert top.axi_read(0x004) == 0x064
    assert top.axi_read(0x00C) == 0x0009 and top.axi_read(0x008) >> 3 & 1
    assert top.axi_read(0x008) & 1

    # both
    top.reset(core=True, axi=True)
    assert top.axi_read(0x00C) == 0x0005 and top.axi_read(0x008) >> 3 & 1 == 0


# GENERATED CASES
def test_cases_regenerate_exactly(tmp_path):
    cases = ROOT / "tests" / "cases"
    names = sorted(gen_cases.CASES)
    files = ["stimulus.hex", "expected.hex", "config.hex", "counts.hex", "table.hex"]
    for name in names:
        for file_name in files:
            assert (cases / name / file_name).is_file(), f"{name}/{file_name} missing"
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for name in names:
        match, mismatch, errors = filecmp.cmpfiles(cases / name, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"


def test_case_sizes():
    cases = ROOT / "tests" / "cases"
    total = 0
    for name in gen_cases.CASES:
        size = sum(path.stat().st_size for path in (cases / name).iterdir())
        assert size < 1 << 20, name
        total += size
    assert total < 3 << 20


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_format(name):
    folder = ROOT / "tests" / "cases" / name
    stimulus = folder.joinpath("stimulus.hex").read_text().splitlines()
    expected = folder.joinpath("expected.hex").read_text().splitlines()
    assert stimulus[0].startswith("// generated by python3 model/gen_cases.py")
    assert expected[0].startswith("// generated by python3 model/gen_cases.py")
    assert all(len(line) == 161 and int(line[0], 16) <= 1 for line in stimulus[1:])
    assert all(len(line) == 60 for line in expected[1:])
    assert len(expected) == len(stimulus) + 11
    counts = [int(line, 16) for line in folder.joinpath("counts.hex").read_text().splitlines()[1:]]
    beats = sum(int(line[0], 16) for line in stimulus[1:])
    assert counts[0] + counts[1] + counts[2] == 8 * beats
    records_out = sum(bin(int(line[:2], 16)).count("1") for line in expected[1:])
    assert records_out == counts[0]
