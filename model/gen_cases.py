#!/usr/bin/env python3
# testbench vectors from the reference model

import argparse
import itertools
import math
import os
import random
import sys
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpc_model as model
from dpc_model import BEATS, CELLS, CHANNELS, CHANNELS_PER_SLOT, FOLDS, PAIRS, SLOTS, Config

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
SAMPLE_HIGH = 32767
SAMPLE_LOW = -32768
PRODUCT_HIGH = 2047
PRODUCT_LOW = -2048
PAIR_RADIUS = 1500

CaseResult = namedtuple("CaseResult", model.CellResult._fields + ("doppler_bin",))


# small helpers
def clamp_sample(value):
    return max(SAMPLE_LOW, min(SAMPLE_HIGH, int(math.floor(value + 0.5))))


def extended_gcd(first, second):
    if second == 0:
        return abs(first), (1 if first >= 0 else -1), 0
    divisor, x, y = extended_gcd(second, first % second)
    return divisor, y, x - (first // second) * y


def difference_of(config, pair_index):
    first, second = config.pairs[pair_index]
    return model.slot_difference(config.slot_times, first, second)


def fold_vectors(config, pair_index, doppler_bin):
    difference = difference_of(config, pair_index)
    return {fold: model.rotation(model.phase(model.velocity(doppler_bin, fold), difference)) for fold in FOLDS}


def top_folds(result):
    return [fold for fold, metric in zip(FOLDS, result.metrics) if metric == result.best_metric]


def scaled(vector, radius):
    length = math.hypot(vector[0], vector[1])
    return (int(round(radius * vector[0] / length)), int(round(radius * vector[1] / length)))


# Solve product . (high - low) = offset with the product pointing between the two table points, so two folds
# tie exactly (offset 0) or differ by exactly offset.
def chord_product(low, high, offset, radius=PAIR_RADIUS):
    delta_x = high[0] - low[0]
    delta_y = high[1] - low[1]
    middle = (low[0] + high[0], low[1] + high[1])
    if delta_x == 0 and delta_y == 0:
        return scaled(middle, radius) if offset == 0 else None
    divisor, x, y = extended_gcd(delta_x, delta_y)
    if offset % divisor:
        return None
    base = (x * offset // divisor, y * offset // divisor)
    step = (delta_y // divisor, -delta_x // divisor)
    target = scaled(middle, radius)
    count = round(((target[0] - base[0]) * step[0] + (target[1] - base[1]) * step[1])
                  / (step[0] ** 2 + step[1] ** 2))
    product = (base[0] + count * step[0], base[1] + count * step[1])
    if max(abs(product[0]), abs(product[1])) > PRODUCT_HIGH:
        return None
    return product


# signal synthesis
def target_cell(rng, slot_times, targets, noise, positions=None):
    cell = []
    for channel in range(CHANNELS):
        time = slot_times[model.slot(channel)]
        real = 0.0
        imaginary = 0.0
        for amplitude, speed, direction, offset in targets:
            angle = 2 * math.pi * speed * time / 2 ** 22 + offset
            if positions is not None:
                angle += math.pi * positions[channel] * direction
            real += amplitude * math.cos(angle)
            imaginary += amplitude * math.sin(angle)
        if noise:
            real += rng.gauss(0.0, noise)
            imaginary += rng.gauss(0.0, noise)
        cell.append((clamp_sample(real), clamp_sample(imaginary)))
    return cell


def random_target(rng, doppler_bin, fold, amplitude):
    return (amplitude, model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3),
            rng.uniform(-0.8, 0.8), rng.uniform(0.0, 2 * math.pi))


def planted_folds(rng):
    folds = [fold for fold in FOLDS for _ in range(CELLS // len(FOLDS))]
    folds += rng.sample(FOLDS, CELLS - len(folds))
    rng.shuffle(folds)
    return folds


# Product-controlled cells need the second channel of a pair to scale by exactly one, so SHIFT must stay below 15.
def product_cell(config, products):
    unit = 1 << config.shift
    cell = [(0, 0)] * CHANNELS
    for pair_index, product in products.items():
        first, second = config.pairs[pair_index]
        cell[first] = product
        cell[second] = (unit, 0)
    return cell


def explicit_cell(config, operands):
    cell = [(0, 0)] * CHANNELS
    for pair_index, (first_sample, second_sample) in enumerate(operands):
        first, second = config.pairs[pair_index]
        cell[first] = first_sample
        cell[second] = second_sample
    return cell


# configurations
def cascade_config(rng, shift):
    skews = [rng.randint(-150, 150) for _ in range(4)]
    slot_times = [(index * 65536 + 6) // 12 + 200 + skews[index // 3] for index in range(SLOTS)]

    # overlapping virtual elements of TX spacing 4 and RX spacing 1, in half wavelengths
    positions = [4 * model.slot(channel) + channel % CHANNELS_PER_SLOT for channel in range(CHANNELS)]
    candidates = [(first, second) for first in range(CHANNELS) for second in range(CHANNELS)
                  if model.slot(first) < model.slot(second) and positions[first] == positions[second]]
    while True:
        chosen = rng.sample(candidates, PAIRS)
        if len({model.slot(channel) for pair in chosen for channel in pair}) == SLOTS:
            break
    pairs = [pair if rng.random() < 0.5 else (pair[1], pair[0]) for pair in chosen]
    return Config(shift, slot_times, pairs), positions


# Ideal slot times give slot differences of exactly a quarter and a half loop, which make folds 4 and 2 apart
# share one table index. Slot 10 sits close to slot 11, and slot 11 at 65535 gives the largest difference.
MATCHING_SLOT_TIMES = [0, 5461, 10923, 16384, 21845, 27307, 32768, 38229, 43691, 49152, 65000, 65535]
MATCHING_SLOT_PAIRS = [
    [(0, 3), (6, 9), (1, 2), (4, 7), (5, 8), (10, 11)],
    [(0, 6), (3, 9), (1, 4), (2, 5), (7, 10), (8, 11)],
    [(0, 9), (3, 6), (1, 7), (2, 8), (4, 10), (5, 11)],
    [(0, 11), (1, 10), (2, 9), (3, 8), (4, 5), (6, 7)],
]


# Every channel is in exactly one pair, so each pair product can be set on its own.
def matching_config(rng, shift):
    pairs = []
    for group, slot_pairs in enumerate(MATCHING_SLOT_PAIRS):
        for receiver in range(4 * group, 4 * group + 4):
            for low, high in slot_pairs:
                first = low * CHANNELS_PER_SLOT + receiver
                second = high * CHANNELS_PER_SLOT + receiver
                pairs.append((first, second) if receiver % 2 == 0 else (second, first))
    rng.shuffle(pairs)
    return Config(shift, list(MATCHING_SLOT_TIMES), pairs)


def pairs_with_difference(config, magnitudes):
    return [index for index in range(PAIRS) if abs(difference_of(config, index)) in magnitudes]


# radar-like slabs
def radar_slab(rng, config, positions, amplitude_scale):
    folds = planted_folds(rng)
    slab = []
    planted = []
    for doppler_bin in range(CELLS):
        kind = rng.choices(["normal", "strong", "weak", "noise"], weights=[70, 15, 10, 5])[0]
        fold = folds[doppler_bin]
        targets = []
        noise = amplitude_scale * rng.uniform(150, 600)
        if kind == "normal":
            amplitude = amplitude_scale * math.exp(rng.uniform(math.log(1500), math.log(9000)))
        elif kind == "strong":
            amplitude = amplitude_scale * rng.uniform(26000, 46000)
            noise = 500 * amplitude_scale
        else:
            amplitude = amplitude_scale * rng.uniform(200, 600)
            noise = 300 * amplitude_scale

        # add the planted target and up to two weaker ones
        if kind != "noise":
            targets.append(random_target(rng, doppler_bin, fold, amplitude))
            for _ in range(rng.randint(0, 2)):
                targets.append(random_target(rng, doppler_bin, rng.choice(FOLDS), amplitude * rng.uniform(0.1, 0.4)))
        slab.append(target_cell(rng, config.slot_times, targets, noise, positions))
        planted.append(fold if kind in ("normal", "strong") else None)
    return slab, planted


# shared outcome checks
def expect_top(folds):
    def check(result):
        assert top_folds(result) == sorted(folds), f"top folds {top_folds(result)}, expected {sorted(folds)}"
    return check


def expect_fold(fold):
    def check(result):
        assert top_folds(result) == [fold], f"top folds {top_folds(result)}, expected [{fold}]"
    return check


def expect_margin(high, low, margin):
    def check(result):
        difference = result.metrics[FOLDS.index(high)] - result.metrics[FOLDS.index(low)]
        assert difference == margin, f"fold {high} leads fold {low} by {difference}, expected {margin}"
    return check


def expect_unique(result):
    assert len(top_folds(result)) == 1, f"top folds {top_folds(result)}, expected one"


def expect_negative(result):
    assert result.best_metric < 0, f"best metric {result.best_metric} is not negative"


def expect_nonzero(result):
    assert 0 not in result.metrics, "a metric is zero"


def expect_decided(fold):
    def check(result):
        assert result.fold == fold, f"decided fold {result.fold}, expected {fold}"
    return check


# free channels for output tests
def driven_cell(config, doppler_bin, driver, fold):
    product = scaled(fold_vectors(config, driver, doppler_bin)[fold], PAIR_RADIUS)
    cell = product_cell(config, {driver: product})
    free = []
    for pair_index, (first, second) in enumerate(config.pairs):
        if pair_index != driver:
            free.append(first if pair_index % 2 == 0 else second)
    return cell, free


def product_terms(first, second):
    return first[0] * second[0] + first[1] * second[1], first[1] * second[0] - first[0] * second[1]


def rotated_terms(sample, rotation):
    cosine, sine = rotation
    return sample[0] * cosine + sample[1] * sine, sample[1] * cosine - sample[0] * sine


def raw_output(sample, rotation, component):
    return model.round_shift(rotated_terms(sample, rotation)[component], model.CORRECTION_SHIFT)


# Find a sample whose rotated component rounds to exactly target before saturation.
def sample_for_output(rng, rotation, component, target):
    cosine, sine = rotation
    for _ in range(2000):
        other = rng.randint(SAMPLE_LOW, SAMPLE_HIGH)
        if component == 0:
            guess = round((target * 2048 - other * sine) / cosine)
        else:
            guess = round((target * 2048 + other * sine) / cosine)
        for value in range(guess - 3, guess + 4):
            if not SAMPLE_LOW <= value <= SAMPLE_HIGH:
                continue
            sample = (value, other) if component == 0 else (other, value)
            if raw_output(sample, rotation, component) == target:
                return sample
    raise RuntimeError(f"no sample gives output {target}")


# Find a sample whose rotated component is exactly half a step before rounding, with the requested sign.
def sample_for_output_tie(rng, rotation, component, negative):
    for _ in range(200):
        other = rng.randint(-20000, 20000)
        start = rng.randint(-20000, 18000)
        for value in range(start, start + 2048):
            sample = (value, other) if component == 0 else (other, value)
            exact = rotated_terms(sample, rotation)[component]
            if exact % 2048 == 1024 and (exact < 0) == negative:
                return sample
    raise RuntimeError("no output tie found")


# event counts for the summary
def count_events(cell, config, result, counts):
    for first, second in config.pairs:
        for exact in product_terms(cell[first], cell[second]):
            rounded = model.round_shift(exact, config.shift)
            if config.shift and exact % (1 << config.shift) == 1 << (config.shift - 1):
                counts["product tie, negative" if exact < 0 else "product tie, positive"] += 1
            if rounded > PRODUCT_HIGH:
                counts["product saturated high"] += 1
            elif rounded < PRODUCT_LOW:
                counts["product saturated low"] += 1
            elif rounded == PRODUCT_HIGH:
                counts["product exactly 2047"] += 1
            elif rounded == PRODUCT_LOW:
                counts["product exactly -2048"] += 1

    rotations = model.slot_rotations(result.doppler_bin, result.fold, config.slot_times)
    for channel, sample in enumerate(cell):
        for exact in rotated_terms(sample, rotations[model.slot(channel)]):
            rounded = model.round_shift(exact, model.CORRECTION_SHIFT)
            if exact % 2048 == 1024:
                counts["output tie, negative" if exact < 0 else "output tie, positive"] += 1
            if rounded > SAMPLE_HIGH:
                counts["output saturated high"] += 1
            elif rounded < SAMPLE_LOW:
                counts["output saturated low"] += 1
            elif rounded == SAMPLE_HIGH:
                counts["output exactly 32767"] += 1
            elif rounded == SAMPLE_LOW:
                counts["output exactly -32768"] += 1

    ties = len(top_folds(result))
    if ties > 1:
        counts[f"cells with a {ties}-way tie"] += 1
    if result.best_metric < 0:
        counts["cells with a negative best metric"] += 1


# file writing
def write_case(directory, name, config, slabs):
    model.check_config(config)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    counts = Counter()
    decided = Counter()
    results = []

    # config.hex: SHIFT, slot times 0 to 11, then 96 pair words (second << 8) | first
    config_lines = [f"{config.shift:08x}"]
    config_lines += [f"{time:08x}" for time in config.slot_times]
    config_lines += [f"{(second << 8) | first:08x}" for first, second in config.pairs]

    input_lines = []
    expected_lines = []
    metric_lines = []
    for slab_index, slab in enumerate(slabs):
        print(f"  {name}: slab {slab_index + 1} of {len(slabs)}")
        slab_results = []
        for doppler_bin, cell in enumerate(slab):
            result = model.process_cell(cell, doppler_bin, config)
            result = CaseResult(*result, doppler_bin)
            slab_results.append(result)
            count_events(cell, config, result, counts)
            decided[result.fold] += 1
            input_beats = model.pack_cell(cell)
            output_beats = model.pack_cell(result.corrected)

            # input.hex: {tuser, tlast, tdata} with tuser on beat 0 of cell 0
            # expected.hex: {tuser[35:0], tlast, tdata}, fold and metric on beat 95, start flag on beat 0 of cell 0
            for beat in range(BEATS):
                start = int(doppler_bin == 0 and beat == 0)
                last = int(beat == BEATS - 1)
                input_lines.append(f"{(start << 65) | (last << 64) | input_beats[beat]:017x}")
                tuser = start
                if last:
                    tuser = (model.to_unsigned(result.best_metric, 32) << 4) | model.to_unsigned(result.fold, 4)
                expected_lines.append(f"{(tuser << 65) | (last << 64) | output_beats[beat]:026x}")

            # metrics.hex: 12 lane metrics per cell, fold -6 first
            metric_lines += [f"{model.to_unsigned(metric, 32):08x}" for metric in result.metrics]
        results.append(slab_results)

    for file_name, lines in (("config.hex", config_lines), ("input.hex", input_lines),
                             ("expected.hex", expected_lines), ("metrics.hex", metric_lines)):
        with open(os.path.join(path, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # summary
    print(f"  {name}: {len(slabs)} slabs, {len(input_lines)} input beats, {len(expected_lines)} output beats, "
          f"SHIFT {config.shift}")
    print(f"  {name}: folds decided " + ", ".join(f"{fold}:{decided[fold]}" for fold in FOLDS))
    for key in sorted(counts):
        print(f"  {name}: {key}: {counts[key]}")
    return results, counts, decided


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def require_events(name, counts, keys):
    for key in keys:
        require(counts[key] > 0, f"{name}: no event '{key}'")


def require_all_folds(name, decided):
    missing = [fold for fold in FOLDS if decided[fold] == 0]
    require(not missing, f"{name}: folds {missing} never win")


def check_cells(name, results, checks):
    for doppler_bin, cell_checks in checks.items():
        for check in cell_checks:
            try:
                check(results[doppler_bin])
            except AssertionError as error:
                raise AssertionError(f"{name}: cell {doppler_bin}: {error}") from None


# Four slabs of radar-like cells over a skewed cascade timeline and overlapping-element pairs. Each cell plants
# one target of velocity bin + 64 x fold, so every fold wins, plus weaker targets, strong cells that clip the
# input and saturate products and outputs, weak cells and noise-only cells.
def workload_case(directory):
    rng = random.Random(0x5DC1)
    config, positions = cascade_config(rng, 15)
    slabs = []
    planted = []
    for _ in range(4):
        slab, slab_planted = radar_slab(rng, config, positions, 1.0)
        slabs.append(slab)
        planted.append(slab_planted)
    results, counts, decided = write_case(directory, "workload", config, slabs)

    matched = sum(1 for slab, folds in zip(results, planted) for result, fold in zip(slab, folds)
                  if fold is not None and result.fold == fold)
    total = sum(1 for folds in planted for fold in folds if fold is not None)
    print(f"  workload: planted fold decided in {matched} of {total} target cells")
    require_all_folds("workload", decided)
    require_events("workload", counts, ["product saturated high", "product saturated low",
                                        "output saturated high", "output saturated low"])


# One slab of constructed cells on the matching pair table with SHIFT 4, listed cell by cell below.
def folds_case(directory):
    rng = random.Random(0xF01D)
    config = matching_config(rng, 4)
    slot_one = pairs_with_difference(config, {5461, 5462})
    wrap = pairs_with_difference(config, {65535})
    quarter_turn = pairs_with_difference(config, {16384})
    half_turn = pairs_with_difference(config, {32768})
    close = pairs_with_difference(config, {535})
    slab = []
    checks = {}

    # zero cell, every metric 0
    slab.append([(0, 0)] * CHANNELS)
    checks[0] = [expect_top(FOLDS)]

    # pure targets, one per fold
    for fold in FOLDS:
        doppler_bin = len(slab)
        slab.append(target_cell(rng, config.slot_times, [(150, model.velocity(doppler_bin, fold), 0.0, 1.0)], 0))
        checks[doppler_bin] = [expect_fold(fold)]

    # A slot difference of 65535 puts folds -6 to -1 on one table index and folds 0 to 5 on the next, so a
    # product on the bisector ties all twelve with a nonzero metric.
    doppler_bin = len(slab)
    products = {}
    for pair_index in wrap:
        vectors = fold_vectors(config, pair_index, doppler_bin)
        products[pair_index] = chord_product(vectors[-6], vectors[5], 0)
    slab.append(product_cell(config, products))
    checks[doppler_bin] = [expect_top(FOLDS), expect_nonzero]

    # Six-way tie of folds 0 to 5, each pair favouring them by 40. Pointing the product at fold 0 is not enough,
    # because the two table points differ in length by more than their angle.
    doppler_bin = len(slab)
    products = {}
    for pair_index in wrap:
        vectors = fold_vectors(config, pair_index, doppler_bin)
        products[pair_index] = chord_product(vectors[-6], vectors[0], 40)
        require(products[pair_index] is not None, "folds: no product favours folds 0 to 5")
    slab.append(product_cell(config, products))
    checks[doppler_bin] = [expect_top([0, 1, 2, 3, 4, 5]), expect_margin(0, -6, 40 * len(wrap))]

    # folds 0 to 5 beat folds -6 to -1 by exactly one
    doppler_bin = len(slab)
    vectors = fold_vectors(config, wrap[0], doppler_bin)
    slab.append(product_cell(config, {wrap[0]: chord_product(vectors[-6], vectors[0], 1)}))
    checks[doppler_bin] = [expect_top([0, 1, 2, 3, 4, 5]), expect_margin(0, -6, 1)]

    # quarter-loop differences, three-way tie of -3, 1 and 5
    doppler_bin = len(slab)
    products = {pair_index: scaled(fold_vectors(config, pair_index, doppler_bin)[-3], PAIR_RADIUS)
                for pair_index in quarter_turn}
    slab.append(product_cell(config, products))
    checks[doppler_bin] = [expect_top([-3, 1, 5])]

    # half-loop differences, six-way tie of the odd folds
    doppler_bin = len(slab)
    products = {pair_index: scaled(fold_vectors(config, pair_index, doppler_bin)[-5], PAIR_RADIUS)
                for pair_index in half_turn}
    slab.append(product_cell(config, products))
    checks[doppler_bin] = [expect_top([-5, -3, -1, 1, 3, 5])]

    # two-fold ties, single pair and several pairs
    doppler_bin = len(slab)
    vectors = fold_vectors(config, slot_one[0], doppler_bin)
    slab.append(product_cell(config, {slot_one[0]: chord_product(vectors[2], vectors[3], 0)}))
    checks[doppler_bin] = [expect_top([2, 3])]

    doppler_bin = len(slab)
    products = {}
    for pair_index in slot_one:
        vectors = fold_vectors(config, pair_index, doppler_bin)
        products[pair_index] = chord_product(vectors[4], vectors[5], 0)
    slab.append(product_cell(config, products))
    checks[doppler_bin] = [expect_top([4, 5])]

    doppler_bin = len(slab)
    vectors = fold_vectors(config, slot_one[1], doppler_bin)
    slab.append(product_cell(config, {slot_one[1]: chord_product(vectors[-1], vectors[0], 0)}))
    checks[doppler_bin] = [expect_top([-1, 0])]

    # fold 3 beats fold 2 by exactly one
    doppler_bin = len(slab)
    for pair_index in slot_one:
        vectors = fold_vectors(config, pair_index, doppler_bin)
        product = chord_product(vectors[2], vectors[3], 1)
        if product is not None:
            break
    require(product is not None, "folds: no pair gives a margin of one")
    slab.append(product_cell(config, {pair_index: product}))
    checks[doppler_bin] = [expect_fold(3), expect_margin(3, 2, 1)]

    # Slots 10 and 11 are 535 apart, so the twelve folds span about 30 degrees and a product opposite them makes
    # every metric negative.
    doppler_bin = len(slab)
    vectors = fold_vectors(config, close[0], doppler_bin)
    middle = (vectors[-6][0] + vectors[5][0], vectors[-6][1] + vectors[5][1])
    angle = math.atan2(middle[1], middle[0]) + math.pi + 0.2
    slab.append(product_cell(config, {close[0]: scaled((math.cos(angle), math.sin(angle)), PAIR_RADIUS)}))
    checks[doppler_bin] = [expect_negative, expect_unique]

    doppler_bin = len(slab)
    vectors = fold_vectors(config, close[0], doppler_bin)
    product = chord_product(vectors[-6], vectors[5], 0)
    slab.append(product_cell(config, {close[0]: (-product[0], -product[1])}))
    checks[doppler_bin] = [expect_top([-6, 5]), expect_negative]

    # large samples facing zero partners, every product 0
    doppler_bin = len(slab)
    cell = [(0, 0)] * CHANNELS
    for pair_index, pair in enumerate(config.pairs):
        cell[pair[pair_index % 2]] = (rng.randint(SAMPLE_LOW, SAMPLE_HIGH), rng.randint(SAMPLE_LOW, SAMPLE_HIGH))
    slab.append(cell)
    checks[doppler_bin] = [expect_top(FOLDS)]

    # pair product rounding ties against unit operands
    units = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    operands = []
    for pair_index in range(PAIRS):
        values = []
        for _ in range(2):
            step = rng.randint(0, 40)
            offset = rng.choice([8, 8, 8, 7, 9])
            values.append(rng.choice([1, -1]) * (16 * step + offset))
        operands.append((tuple(values), units[pair_index % 4]))
    slab.append(explicit_cell(config, operands))

    # pair product rounding ties from two-term sums
    operands = []
    for pair_index in range(PAIRS):
        second = [(1, 1), (1, -1), (2, 0), (0, -2), (3, 1)][pair_index % 5]
        while True:
            first = (rng.randint(-700, 700), rng.randint(-700, 700))
            real, imaginary = product_terms(first, second)
            if real % 16 == 8 and imaginary % 16 == 8:
                break
        operands.append((first, second))
    slab.append(explicit_cell(config, operands))

    # pair product saturation at 2047 and -2048, and the full-scale extremes of both terms
    boundary = [32759, 32760, 32767, 32776, -32760, -32768, -32775, -32776, 32743, -32744]
    extremes = [
        ((SAMPLE_LOW, SAMPLE_LOW), (SAMPLE_LOW, SAMPLE_LOW)),
        ((SAMPLE_LOW, SAMPLE_LOW), (SAMPLE_HIGH, SAMPLE_HIGH)),
        ((SAMPLE_HIGH, SAMPLE_LOW), (SAMPLE_LOW, SAMPLE_LOW)),
        ((SAMPLE_LOW, SAMPLE_HIGH), (SAMPLE_LOW, SAMPLE_LOW)),
        ((SAMPLE_HIGH, SAMPLE_HIGH), (SAMPLE_HIGH, SAMPLE_HIGH)),
        ((SAMPLE_HIGH, SAMPLE_LOW), (SAMPLE_HIGH, SAMPLE_LOW)),
    ]
    operands = list(extremes)
    for pair_index in range(PAIRS - len(extremes)):
        product = boundary[pair_index % len(boundary)]
        scale = next(scale for scale in range(1, 8) if product % scale == 0 and -32768 <= product // scale <= 32767)
        first = (product // scale, 0) if (pair_index // len(boundary)) % 2 == 0 else (0, product // scale)
        operands.append((first, (scale, 0)))
    slab.append(explicit_cell(config, operands))

    # output saturation and exact full scale, on free channels of a cell decided by one pair
    doppler_bin = len(slab)
    cell, free = driven_cell(config, doppler_bin, slot_one[2], 2)
    rotations = model.slot_rotations(doppler_bin, 2, config.slot_times)
    targets = [SAMPLE_HIGH, SAMPLE_LOW, SAMPLE_HIGH + 1, SAMPLE_LOW - 1, SAMPLE_HIGH + 40, SAMPLE_LOW - 40]
    for index, channel in enumerate(free):
        rotation = rotations[model.slot(channel)]
        cell[channel] = sample_for_output(rng, rotation, index % 2, targets[(index // 2) % len(targets)])
    slab.append(cell)
    checks[doppler_bin] = [expect_fold(2)]

    # output rounding ties of both signs in both components
    doppler_bin = len(slab)
    cell, free = driven_cell(config, doppler_bin, slot_one[3], -4)
    rotations = model.slot_rotations(doppler_bin, -4, config.slot_times)
    for index, channel in enumerate(free):
        cell[channel] = sample_for_output_tie(rng, rotations[model.slot(channel)], index % 2, (index // 2) % 2 == 1)
    slab.append(cell)
    checks[doppler_bin] = [expect_fold(-4)]

    # noisy targets fill the slab, some of them clipped at full scale
    print(f"  folds: {len(slab)} constructed cells, {CELLS - len(slab)} noisy target cells")
    while len(slab) < CELLS:
        doppler_bin = len(slab)
        fold = FOLDS[doppler_bin % len(FOLDS)]
        amplitude = rng.uniform(60, 170) if doppler_bin % 5 else rng.uniform(30000, 46000)
        targets = [(amplitude, model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3), 0.0,
                    rng.uniform(0, 2 * math.pi))]
        slab.append(target_cell(rng, config.slot_times, targets, rng.uniform(3, 20)))

    results, counts, decided = write_case(directory, "folds", config, [slab])
    cells = results[0]
    check_cells("folds", cells, checks)
    require_all_folds("folds", decided)
    require_events("folds", counts, [
        "product tie, positive", "product tie, negative", "product saturated high", "product saturated low",
        "product exactly 2047", "product exactly -2048", "output saturated high", "output saturated low",
        "output exactly 32767", "output exactly -32768", "output tie, positive", "output tie, negative"])
    print(f"  folds: outcomes of {len(checks)} constructed cells checked")


# Two slabs of radar-like cells with their own timeline skew, pair table, SHIFT and data, for stalls on either
# stream.
def stalls_case(directory):
    rng = random.Random(0x57A1)
    config, positions = cascade_config(rng, 14)
    slabs = [radar_slab(rng, config, positions, 0.7)[0] for _ in range(2)]
    _, counts, _ = write_case(directory, "stalls", config, slabs)
    require_events("stalls", counts, ["output saturated high", "output saturated low"])


# One slab at SHIFT 0 on the matching pair table: products at the 12-bit limits without rounding, small noisy
# targets of every fold, and every fifth target clipped at full scale.
def shift_zero_case(directory):
    rng = random.Random(0x5000)
    config = matching_config(rng, 0)
    units = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    boundary = [2046, 2047, 2048, 2049, -2047, -2048, -2049, -2050, 0, 1, -1]
    operands = []
    for pair_index in range(PAIRS):
        real = boundary[pair_index % len(boundary)]
        imaginary = boundary[(pair_index * 7 + 3) % len(boundary)]
        operands.append(((real, imaginary), units[pair_index % 4]))
    slab = [explicit_cell(config, operands)]
    while len(slab) < CELLS:
        doppler_bin = len(slab)
        fold = FOLDS[doppler_bin % len(FOLDS)]
        amplitude = rng.uniform(15, 42) if doppler_bin % 5 else rng.uniform(30000, 46000)
        targets = [(amplitude, model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3), 0.0,
                    rng.uniform(0, 2 * math.pi))]
        slab.append(target_cell(rng, config.slot_times, targets, rng.uniform(0.5, 2)))
    _, counts, decided = write_case(directory, "shift_zero", config, [slab])
    require_all_folds("shift_zero", decided)
    require_events("shift_zero", counts, ["product saturated high", "product saturated low",
                                          "product exactly 2047", "product exactly -2048"])


# One slab at SHIFT 31 on the matching pair table: products of exactly plus and minus 2^30 round away to plus
# and minus one, 2^30 - 1 gives zero, 2^31 gives one, and full-scale targets give products of -1, 0 and 1.
def shift_max_case(directory):
    rng = random.Random(0x5031)
    config = matching_config(rng, 31)
    edges = [
        ((SAMPLE_LOW, 0), (SAMPLE_LOW, 0)),
        ((SAMPLE_LOW, 0), (SAMPLE_HIGH, 0)),
        ((SAMPLE_LOW, 1), (SAMPLE_LOW, -1)),
        ((SAMPLE_LOW, SAMPLE_LOW), (16384, 16384)),
        ((SAMPLE_LOW, SAMPLE_LOW), (SAMPLE_LOW, SAMPLE_LOW)),
        ((SAMPLE_LOW, SAMPLE_LOW), (SAMPLE_HIGH, SAMPLE_HIGH)),
        ((SAMPLE_HIGH, SAMPLE_LOW), (SAMPLE_LOW, SAMPLE_LOW)),
        ((SAMPLE_LOW, SAMPLE_HIGH), (SAMPLE_LOW, SAMPLE_LOW)),
        ((0, SAMPLE_LOW), (SAMPLE_LOW, 0)),
        ((0, SAMPLE_LOW), (-SAMPLE_HIGH, 0)),
        ((SAMPLE_LOW, 0), (0, SAMPLE_LOW)),
        ((SAMPLE_HIGH, SAMPLE_HIGH), (SAMPLE_HIGH, SAMPLE_HIGH)),
    ]
    operands = [edges[pair_index % len(edges)] for pair_index in range(PAIRS)]
    slab = [explicit_cell(config, operands)]
    while len(slab) < CELLS:
        doppler_bin = len(slab)
        fold = FOLDS[doppler_bin % len(FOLDS)]
        targets = [(rng.uniform(40000, 46000), model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3), 0.0,
                    rng.uniform(0, 2 * math.pi))]
        slab.append(target_cell(rng, config.slot_times, targets, 300))
    _, counts, _ = write_case(directory, "shift_max", config, [slab])
    require_events("shift_max", counts, ["product tie, positive", "product tie, negative",
                                         "output saturated high", "output saturated low"])


# Slot differences whose pairs steer the tie cells, grouped by the step between folds (about 30, 90, 180,
# 120, 150 and 3 degrees, and the wrap that splits the folds in two).
TIE_GROUPS = [(5461, 5462), (16384, 49152), (32768,), (21844,), (26771, 27307), (535,), (65535,)]


# Product that adds exactly the same to two folds, or None where none points usefully between them.
def tie_product(low, high, radius=PAIR_RADIUS):
    if low == high:
        return scaled(low, radius)
    if low[0] + high[0] == 0 and low[1] + high[1] == 0:
        return None
    product = chord_product(low, high, 0, radius)
    return None if product in (None, (0, 0)) else product


def pair_metrics(vectors, product):
    return [product[0] * vectors[fold][0] + product[1] * vectors[fold][1] for fold in FOLDS]


# Every pair of a group adds the same to both folds, so the two tie exactly whatever the sign of each group.
# The signs are chosen so that the two folds lead the other ten by the widest margin.
def tie_products(config, doppler_bin, folds):
    first, second = folds
    groups = []
    for differences in TIE_GROUPS:
        products = {}
        metrics = [0] * len(FOLDS)
        for pair_index in pairs_with_difference(config, set(differences)):
            vectors = fold_vectors(config, pair_index, doppler_bin)
            product = tie_product(vectors[first], vectors[second])
            if product is not None:
                products[pair_index] = product
                metrics = [total + part for total, part in zip(metrics, pair_metrics(vectors, product))]
        groups.append((products, metrics))

    best_margin = None
    for signs in itertools.product((1, 0, -1), repeat=len(groups)):
        metrics = [sum(sign * group[1][lane] for sign, group in zip(signs, groups)) for lane in range(len(FOLDS))]
        margin = metrics[FOLDS.index(first)] - max(metric for fold, metric in zip(FOLDS, metrics) if fold not in folds)
        if best_margin is None or margin > best_margin:
            best_margin = margin
            best_signs = signs
    require(best_margin > 0, f"ties: no cell makes folds {first} and {second} lead")

    products = {}
    signed = {}
    for sign, (group_products, _) in zip(best_signs, groups):
        for pair_index, product in group_products.items():
            if sign:
                products[pair_index] = (sign * product[0], sign * product[1])
                signed[pair_index] = sign
    return products, signed


def tie_cell(config, doppler_bin, folds):
    return product_cell(config, tie_products(config, doppler_bin, folds)[0])


# Start from a tie of the two folds and move one pair so that winner leads preferred by exactly one. Where no
# steering pair allows a step of one, an idle pair takes the step.
def lead_cell(config, doppler_bin, winner, preferred):
    products, signs = tie_products(config, doppler_bin, (preferred, winner))
    idle = [pair_index for pair_index in range(PAIRS) if pair_index not in products]
    for pair_index in sorted(products) + idle:
        sign = signs.get(pair_index, 1)
        vectors = fold_vectors(config, pair_index, doppler_bin)
        product = chord_product(vectors[preferred], vectors[winner], sign)
        if product is not None and product != (0, 0):
            products[pair_index] = (sign * product[0], sign * product[1])
            return product_cell(config, products)
    raise RuntimeError(f"ties: no pair lets fold {winner} lead fold {preferred} by one")


def preferred_fold(folds):
    return min(folds, key=lambda fold: model.TIE_ORDER.index(fold))


# Two slabs on the matching pair table with SHIFT 4. Ties of many folds and near ties come first, then every
# two folds tie once for the largest metric, and pure noisy targets fill the rest. The decided fold of each
# constructed cell is the one that the order of preference on a tie gives.
def ties_case(directory):
    rng = random.Random(0x7135)
    config = matching_config(rng, 4)
    wrap = pairs_with_difference(config, {65535})
    quarter_turn = pairs_with_difference(config, {16384})
    half_turn = pairs_with_difference(config, {32768})
    close = pairs_with_difference(config, {535})
    cells = []
    checks = {}

    # zero cell, every metric 0
    cells.append([(0, 0)] * CHANNELS)
    checks[0] = [expect_top(FOLDS), expect_decided(-6)]

    # large samples facing zero partners, every metric 0 and every output sample nonzero
    cell = [(0, 0)] * CHANNELS
    for pair_index, pair in enumerate(config.pairs):
        cell[pair[pair_index % 2]] = (rng.randint(SAMPLE_LOW, SAMPLE_HIGH), rng.randint(SAMPLE_LOW, SAMPLE_HIGH))
    cells.append(cell)
    checks[1] = [expect_top(FOLDS), expect_decided(-6)]

    # twelve-way tie with a nonzero metric, on the bisector of the two table points of the wrap
    index = len(cells)
    products = {}
    for pair_index in wrap:
        vectors = fold_vectors(config, pair_index, index)
        products[pair_index] = chord_product(vectors[-6], vectors[5], 0)
    cells.append(product_cell(config, products))
    checks[index] = [expect_top(FOLDS), expect_nonzero, expect_decided(-6)]

    # six-way tie of folds -6 to -1, each wrap pair favouring them by 40
    index = len(cells)
    products = {}
    for pair_index in wrap:
        vectors = fold_vectors(config, pair_index, index)
        products[pair_index] = chord_product(vectors[0], vectors[-6], 40)
        require(products[pair_index] is not None, "ties: no product favours folds -6 to -1")
    cells.append(product_cell(config, products))
    checks[index] = [expect_top([-6, -5, -4, -3, -2, -1]), expect_margin(-1, 0, 40 * len(wrap)), expect_decided(-6)]

    # quarter-loop differences, three-way tie of -3, 1 and 5
    index = len(cells)
    products = {pair_index: scaled(fold_vectors(config, pair_index, index)[-3], PAIR_RADIUS)
                for pair_index in quarter_turn}
    cells.append(product_cell(config, products))
    checks[index] = [expect_top([-3, 1, 5]), expect_decided(-3)]

    # half-loop differences, six-way ties of the odd folds and of the even folds
    for fold, expected in ((-5, -5), (-6, -6)):
        index = len(cells)
        products = {pair_index: scaled(fold_vectors(config, pair_index, index)[fold], PAIR_RADIUS)
                    for pair_index in half_turn}
        cells.append(product_cell(config, products))
        checks[index] = [expect_top(range(fold, 6, 2)), expect_decided(expected)]

    # every metric negative, folds -6 and 5 tie at the ends of a 30 degree arc
    index = len(cells)
    vectors = fold_vectors(config, close[0], index)
    product = chord_product(vectors[-6], vectors[5], 0)
    cells.append(product_cell(config, {close[0]: (-product[0], -product[1])}))
    checks[index] = [expect_top([-6, 5]), expect_negative, expect_decided(-6)]

    # a higher fold leads a lower one, which a tie would prefer, by exactly one
    for winner, preferred in ((1, -1), (0, -5), (5, -6), (4, 3)):
        index = len(cells)
        cells.append(lead_cell(config, index, winner, preferred))
        checks[index] = [expect_fold(winner), expect_margin(winner, preferred, 1), expect_decided(winner)]

    # every two folds tie once
    for position, first in enumerate(FOLDS):
        for second in FOLDS[position + 1:]:
            index = len(cells)
            cells.append(tie_cell(config, index % CELLS, (first, second)))
            checks[index] = [expect_top([first, second]), expect_decided(preferred_fold((first, second)))]

    # pure noisy targets fill the second slab
    print(f"  ties: {len(cells)} constructed cells, {2 * CELLS - len(cells)} noisy target cells")
    while len(cells) < 2 * CELLS:
        index = len(cells)
        doppler_bin = index % CELLS
        fold = FOLDS[index % len(FOLDS)]
        targets = [(rng.uniform(60, 170), model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3), 0.0,
                    rng.uniform(0, 2 * math.pi))]
        cells.append(target_cell(rng, config.slot_times, targets, rng.uniform(3, 20)))
        checks[index] = [expect_unique]

    results, counts, decided = write_case(directory, "ties", config, [cells[:CELLS], cells[CELLS:]])
    check_cells("ties", results[0] + results[1], checks)
    require_all_folds("ties", decided)
    print(f"  ties: outcomes of {len(checks)} cells checked")


CASES = {
    "workload": workload_case,
    "folds": folds_case,
    "stalls": stalls_case,
    "shift_zero": shift_zero_case,
    "shift_max": shift_max_case,
    "ties": ties_case,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", metavar="CASE", help="one of " + ", ".join(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    if not arguments.cases:
        arguments.cases = list(CASES)

    for name in arguments.cases:
        print(f"case {name}")
        CASES[name](arguments.output)
    print(f"wrote {len(arguments.cases)} cases to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
