# Doppler phase compensator reference model

import math
from collections import namedtuple

# geometry
SLOTS = 12
CHANNELS = 192
CHANNELS_PER_SLOT = 16
PAIRS = 96
BEATS = 96
CELLS = 64
FOLDS = tuple(range(-6, 6))

# widths and constants
TABLE_SIZE = 1024
TRIG_AMPLITUDE = 2047
PRODUCT_WIDTH = 12
SAMPLE_WIDTH = 16
METRIC_WIDTH = 32
PHASE_WIDTH = 16
CORRECTION_SHIFT = 11
SHIFT_MAX = 31

Config = namedtuple("Config", "shift slot_times pairs")
CellResult = namedtuple("CellResult", "metrics fold best_metric corrected")


# rounding and saturation
def round_shift(value, shift):
    if shift == 0:
        return value
    bias = (1 << (shift - 1)) - (1 if value < 0 else 0)
    return (value + bias) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# trig table
def build_sine_table():
    table = []
    for index in range(TABLE_SIZE):
        exact = TRIG_AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / TABLE_SIZE)
        magnitude = math.floor(abs(exact) + 0.5)

        # Refuse a value near a rounding tie, because another math library could round it the other way.
        if abs(abs(exact) - math.floor(abs(exact)) - 0.5) < 1e-6:
            raise ValueError(f"sine entry {index} is too close to a rounding tie")
        table.append(magnitude if exact >= 0 else -magnitude)
    return table


SIN = build_sine_table()
COS = [SIN[(index + TABLE_SIZE // 4) % TABLE_SIZE] for index in range(TABLE_SIZE)]
QUARTER = SIN[:TABLE_SIZE // 4]


# configuration
def check_config(config):
    if not 0 <= config.shift <= SHIFT_MAX:
        raise ValueError(f"shift {config.shift} out of range")
    if len(config.slot_times) != SLOTS:
        raise ValueError("need 12 slot times")
    for time in config.slot_times:
        if not 0 <= time <= 0xFFFF:
            raise ValueError(f"slot time {time} out of range")
    if len(config.pairs) != PAIRS:
        raise ValueError("need 96 pairs")
    for first, second in config.pairs:
        if not (0 <= first < CHANNELS and 0 <= second < CHANNELS):
            raise ValueError(f"pair ({first}, {second}) out of range")


def slot(channel):
    return channel // CHANNELS_PER_SLOT


# pair product
def pair_product(first, second, shift):
    real = first[0] * second[0] + first[1] * second[1]
    imaginary = first[1] * second[0] - first[0] * second[1]
    product_i = saturate(round_shift(real, shift), PRODUCT_WIDTH)
    product_q = saturate(round_shift(imaginary, shift), PRODUCT_WIDTH)
    return product_i, product_q


# phase and rotation
def slot_difference(slot_times, first_channel, second_channel):
    return slot_times[slot(first_channel)] - slot_times[slot(second_channel)]


def phase(velocity, difference):
    return ((velocity * difference) >> 6) & 0xFFFF


def table_index(phase_value):
    return phase_value >> (PHASE_WIDTH - 10)


def rotation(phase_value):
    index = table_index(phase_value)
    return COS[index], SIN[index]


def velocity(doppler_bin, fold):
    return doppler_bin + 64 * fold


# lane metrics
def lane_metrics(cell, doppler_bin, config):
    metrics = [0] * len(FOLDS)
    for first, second in config.pairs:
        product_i, product_q = pair_product(cell[first], cell[second], config.shift)
        difference = slot_difference(config.slot_times, first, second)
        for lane, fold in enumerate(FOLDS):
            cosine, sine = rotation(phase(velocity(doppler_bin, fold), difference))
            metrics[lane] += product_i * cosine + product_q * sine

    # The bound 96 x 2 x 2048 x 2047 is below 2^31, so the accumulator never wraps.
    for metric in metrics:
        assert saturate(metric, METRIC_WIDTH) == metric
    return metrics


# decision
# Of equal metrics the lowest fold wins (requirements, Decision and correction).
TIE_ORDER = tuple(sorted(FOLDS))


def decide(metrics):
    best_lane = FOLDS.index(TIE_ORDER[0])
    for fold in TIE_ORDER[1:]:
        lane = FOLDS.index(fold)
        if metrics[lane] > metrics[best_lane]:
            best_lane = lane
    return FOLDS[best_lane], metrics[best_lane]


# correction
def slot_rotations(doppler_bin, fold, slot_times):
    return [rotation(phase(velocity(doppler_bin, fold), slot_times[index] - slot_times[0]))
            for index in range(SLOTS)]


def correct_sample(sample, cosine, sine):
    real = sample[0] * cosine + sample[1] * sine
    imaginary = sample[1] * cosine - sample[0] * sine
    return (saturate(round_shift(real, CORRECTION_SHIFT), SAMPLE_WIDTH),
            saturate(round_shift(imaginary, CORRECTION_SHIFT), SAMPLE_WIDTH))


def correct_cell(cell, doppler_bin, fold, slot_times):
    rotations = slot_rotations(doppler_bin, fold, slot_times)
    return [correct_sample(sample, *rotations[slot(channel)]) for channel, sample in enumerate(cell)]


# whole cell
def process_cell(cell, doppler_bin, config):
    if len(cell) != CHANNELS:
        raise ValueError("a cell holds 192 samples")
    for channel, sample in enumerate(cell):
        if any(saturate(value, SAMPLE_WIDTH) != value for value in sample):
            raise ValueError(f"channel {channel} sample {sample} does not fit 16 bits")
    metrics = lane_metrics(cell, doppler_bin, config)
    fold, best_metric = decide(metrics)
    corrected = correct_cell(cell, doppler_bin, fold, config.slot_times)
    return CellResult(metrics, fold, best_metric, corrected)


# stream packing
def pack_sample(sample):
    return to_unsigned(sample[0], 16) | (to_unsigned(sample[1], 16) << 16)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_cell(cell):
    return [pack_sample(cell[2 * beat]) | (pack_sample(cell[2 * beat + 1]) << 32) for beat in range(BEATS)]


def unpack_cell(beats):
    cell = []
    for word in beats:
        cell.append(unpack_sample(word & 0xFFFFFFFF))
        cell.append(unpack_sample(word >> 32))
    return cell
