#!/usr/bin/env python3
# reference model checks

import math
import os
import random
import subprocess
import sys
import tempfile
import traceback
from fractions import Fraction

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import dpc_model as model
import gen_trig_rom
from dpc_model import BEATS, CELLS, CHANNELS, FOLDS, PAIRS, SLOTS, Config

CASES = os.path.join(REPOSITORY, "tests", "cases")
ROM = os.path.join(REPOSITORY, "rtl", "dpc_trig_quarter.sv")


def exact_round(numerator, shift):
    value = Fraction(numerator, 1 << shift)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def angle_of(sample):
    return math.atan2(sample[1], sample[0])


def angle_between(first, second):
    return abs((first - second + math.pi) % (2 * math.pi) - math.pi)


# rounding against exact fractions
def test_rounding():
    for shift in range(6):
        for value in range(-300, 301):
            assert model.round_shift(value, shift) == exact_round(value, shift), (value, shift)
    generator = random.Random(1)
    for shift in range(32):
        half = 1 << shift >> 1
        for value in (half, -half, 3 * half, -3 * half, 2 ** 31, -2 ** 31, 2 ** 30 - 1, -2 ** 30 + 1):
            assert model.round_shift(value, shift) == exact_round(value, shift), (value, shift)
        for _ in range(200):
            value = generator.randint(-2 ** 32, 2 ** 32)
            assert model.round_shift(value, shift) == exact_round(value, shift), (value, shift)


# pair products worked by hand
def test_pair_product():
    known = [
        ((3, 4), (1, 2), 0, (11, -2)),
        ((2048, -2049), (1, 0), 0, (2047, -2048)),
        ((8, 0), (1, 0), 4, (1, 0)),
        ((-8, 0), (1, 0), 4, (-1, 0)),
        ((24, -24), (1, 0), 4, (2, -2)),
        ((7, -9), (1, 0), 4, (0, -1)),
        ((0, 8), (1, 0), 4, (0, 1)),
        ((32759, 0), (1, 0), 4, (2047, 0)),
        ((32760, 0), (1, 0), 4, (2047, 0)),
        ((-32760, 0), (1, 0), 4, (-2048, 0)),
        ((-32776, 0), (1, 0), 4, (-2048, 0)),
        ((-32768, 0), (-32768, 0), 31, (1, 0)),
        ((-32768, 1), (-32768, -1), 31, (0, 0)),
        ((-32768, -32768), (16384, 16384), 31, (-1, 0)),
        ((-32768, -32768), (-32768, -32768), 31, (1, 0)),
        ((0, -32768), (-32767, 0), 31, (0, 0)),
        ((-32768, 0), (0, -32768), 31, (0, -1)),
    ]
    for first, second, shift, expected in known:
        result = model.pair_product(first, second, shift)
        assert result == expected, f"{first} x conj {second} >> {shift} gave {result}, expected {expected}"


# phase worked by hand, and the per-lane form
def test_phase():
    assert model.phase(5 + 64 * -2, 5461) == 55040
    assert model.table_index(55040) == 860
    assert model.phase(5, -5461) == 65109
    assert model.phase(383, 65535) == (383 * 65535 // 64) % 65536
    generator = random.Random(2)
    for _ in range(20000):
        doppler_bin = generator.randrange(64)
        fold = generator.choice(FOLDS)
        difference = generator.randint(-65535, 65535)
        base = (doppler_bin * difference) >> 6
        assert model.phase(model.velocity(doppler_bin, fold), difference) == (base + fold * difference) & 0xFFFF


# table values and quarter-wave symmetry
def test_table():
    assert model.SIN[0] == 6 and model.SIN[255] == 2047 and model.SIN[256] == 2047
    assert model.SIN[512] == -6 and model.SIN[767] == -2047 and model.SIN[1023] == -6
    assert model.COS[0] == 2047 and model.COS[256] == -6 and model.COS[512] == -2047
    for index in range(model.TABLE_SIZE):
        exact = 2047 * math.cos(2 * math.pi * (index + 0.5) / model.TABLE_SIZE)
        assert model.COS[index] == int(math.copysign(math.floor(abs(exact) + 0.5), exact)), index
    assert gen_trig_rom.check_tables(model.SIN, model.COS, model.QUARTER) == []

    bad = list(model.SIN)
    bad[700] -= 1
    assert gen_trig_rom.check_tables(bad, model.COS, model.QUARTER), "a bad SIN entry passed"


# generator refuses a bad table and reproduces the committed ROM
def test_rom_generator():
    script = os.path.join(REPOSITORY, "model", "gen_trig_rom.py")
    with tempfile.TemporaryDirectory() as directory:
        output = os.path.join(directory, "quarter.sv")
        run = subprocess.run([sys.executable, script, "--corrupt-entry", "300", "--output", output],
                             capture_output=True, text=True)
        assert run.returncode != 0, "generator passed a corrupted table"
        assert "FAILED" in run.stdout and "SIN[300]" in run.stdout, run.stdout
        assert not os.path.exists(output), "generator wrote a corrupted table"
        print("    corrupted table refused: " + run.stdout.strip().splitlines()[-1])

        run = subprocess.run([sys.executable, script, "--output", output], capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr
        with open(output) as generated, open(ROM) as committed:
            assert generated.read() == committed.read(), "rtl/dpc_trig_quarter.sv is out of date"


# largest metric wins
def test_decide():
    metrics = [5, 9, 1, 9, 0, 0, 0, 9, 0, 0, 0, 10]
    assert model.decide(metrics) == (5, 10)
    metrics = [-7, -3, -9, -3, -8, -8, -8, -8, -8, -8, -8, -2]
    assert model.decide(metrics) == (5, -2)
    metrics = [2 ** 31 - 1] + [2 ** 31 - 2] * 11
    assert model.decide(metrics) == (-6, 2 ** 31 - 1)


def lane(fold):
    return FOLDS.index(fold)


# ties go to the lowest fold (requirements, Decision and correction)
def test_decide_ties():
    assert model.TIE_ORDER == (-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5)
    assert model.decide([0] * 12) == (-6, 0), "twelve equal metrics must give fold -6"
    assert model.decide([-2 ** 31] * 12) == (-6, -2 ** 31)
    for distance in range(1, 6):
        metrics = [0] * 12
        metrics[lane(-distance)] = metrics[lane(distance)] = 7
        assert model.decide(metrics) == (-distance, 7), f"tie of -{distance} and +{distance}"
    cases = [
        ({-6: 4, 5: 4}, -6),
        ({-6: 4, -5: 4}, -6),
        ({-6: 4, 0: 4}, -6),
        ({-4: 4, 2: 4}, -4),
        ({-1: 4, 0: 4}, -1),
        ({-3: 4, 1: 4, 5: 4}, -3),
        ({-5: 4, -3: 4, -1: 4, 1: 4, 3: 4, 5: 4}, -5),
        ({0: 4, 1: 4, 2: 4, 3: 4, 4: 4, 5: 4}, 0),
        ({-6: -3, 5: -3}, -6),
    ]
    for tied, expected in cases:
        metrics = [-9] * 12
        for fold, metric in tied.items():
            metrics[lane(fold)] = metric
        assert model.decide(metrics) == (expected, metrics[lane(expected)]), f"tie of {sorted(tied)}"

    # every two folds tied alone
    for first in FOLDS:
        for second in FOLDS:
            if first != second:
                metrics = [1] * 12
                metrics[lane(first)] = metrics[lane(second)] = 3
                assert model.decide(metrics) == (min(first, second), 3), f"tie of {first} and {second}"

    # a larger metric beats a lower fold by one
    metrics = [0] * 12
    metrics[lane(5)] = 1
    assert model.decide(metrics) == (5, 1)


# correction worked by hand on slot 0, where the index is always 0
def test_correction():
    assert model.rotation(0) == (2047, 6)
    assert model.correct_sample((1024, 0), 2047, 6) == (1024, -3)
    assert model.correct_sample((-1024, 0), 2047, 6) == (-1024, 3)
    assert model.correct_sample((32767, 32767), 2047, 6) == (32767, 32655)
    assert model.correct_sample((-32768, -32768), 2047, 6) == (-32768, -32656)


# a pure target of each fold is decided as that fold and corrected to the phase at slot 0
def test_pure_target():
    slot_times = [(index * 65536 + 6) // 12 + 300 + (index // 3) * 37 for index in range(SLOTS)]
    pairs = [(channel, (channel + 16 * step) % CHANNELS) for step, channel in
             zip([1, 2, 3, 5] * 24, range(PAIRS))]
    config = Config(9, slot_times, pairs)
    for fold in FOLDS:
        for doppler_bin in (0, 17, 63):
            velocity = model.velocity(doppler_bin, fold)
            cell = []
            for channel in range(CHANNELS):
                angle = 2 * math.pi * velocity * slot_times[model.slot(channel)] / 2 ** 22 + 0.4
                cell.append((round(1000 * math.cos(angle)), round(1000 * math.sin(angle))))
            result = model.process_cell(cell, doppler_bin, config)
            assert result.fold == fold, f"fold {fold} bin {doppler_bin} decided as {result.fold}"
            reference = 2 * math.pi * velocity * slot_times[0] / 2 ** 22 + 0.4
            for sample in result.corrected:
                assert angle_between(angle_of(sample), reference) < math.radians(1.0), (fold, doppler_bin)


# stream packing
def test_packing():
    assert model.pack_sample((-1, 2)) == 0x0002FFFF
    assert model.unpack_sample(0x8000_7FFF) == (32767, -32768)
    cell = [(channel, -channel) for channel in range(CHANNELS)]
    beats = model.pack_cell(cell)
    assert len(beats) == BEATS
    assert beats[0] == 0xFFFF0001_00000000
    assert beats[95] == (model.pack_sample((191, -191)) << 32) | model.pack_sample((190, -190))
    assert model.unpack_cell(beats) == cell


# committed vectors agree with the model
def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        assert len(line) == digits, f"{path} line {number} has {len(line)} digits"
    return [int(line, 16) for line in lines]


def test_vectors():
    names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
    assert names, f"no cases in {CASES}"
    for name in names:
        folder = os.path.join(CASES, name)
        words = read_hex(os.path.join(folder, "config.hex"), 8)
        assert len(words) == 1 + SLOTS + PAIRS
        config = Config(words[0], words[1:1 + SLOTS], [(word & 0xFF, word >> 8) for word in words[1 + SLOTS:]])
        model.check_config(config)
        inputs = read_hex(os.path.join(folder, "input.hex"), 17)
        expected = read_hex(os.path.join(folder, "expected.hex"), 26)
        metrics = read_hex(os.path.join(folder, "metrics.hex"), 8)
        cells = len(inputs) // BEATS
        assert len(inputs) % (CELLS * BEATS) == 0 and len(expected) == len(inputs)
        assert len(metrics) == cells * len(FOLDS)

        for cell_index in range(cells):
            doppler_bin = cell_index % CELLS
            beats = inputs[cell_index * BEATS:(cell_index + 1) * BEATS]
            for beat, word in enumerate(beats):
                assert word >> 65 == (doppler_bin == 0 and beat == 0), f"{name} input tuser at beat {beat}"
                assert (word >> 64) & 1 == (beat == BEATS - 1), f"{name} input tlast at beat {beat}"
            result = model.process_cell(model.unpack_cell([word & (2 ** 64 - 1) for word in beats]),
                                        doppler_bin, config)
            outputs = model.pack_cell(result.corrected)
            for beat in range(BEATS):
                tuser = int(doppler_bin == 0 and beat == 0)
                if beat == BEATS - 1:
                    tuser = (model.to_unsigned(result.best_metric, 32) << 4) | model.to_unsigned(result.fold, 4)
                line = expected[cell_index * BEATS + beat]
                assert line == (tuser << 65) | (int(beat == BEATS - 1) << 64) | outputs[beat], \
                    f"{name} cell {cell_index} beat {beat} differs from the model"
            stored = [model.to_signed(word, 32) for word in metrics[cell_index * 12:(cell_index + 1) * 12]]
            assert stored == result.metrics, f"{name} cell {cell_index} metrics differ from the model"
        print(f"    {name}: {cells} cells, {len(inputs)} beats match the model")


TESTS = [test_rounding, test_pair_product, test_phase, test_table, test_rom_generator, test_decide,
         test_decide_ties, test_correction, test_pure_target, test_packing, test_vectors]


def main():
    failures = 0
    for test in TESTS:
        print(f"{test.__name__} ...")
        try:
            test()
            print(f"{test.__name__} passed")
        except Exception:
            failures += 1
            traceback.print_exc(file=sys.stdout)
            print(f"{test.__name__} FAILED")
    print(f"{len(TESTS) - failures} of {len(TESTS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
