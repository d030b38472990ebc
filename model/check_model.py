#!/usr/bin/env python3
import sys
import time
import traceback
from fractions import Fraction

import numpy as np

import cva_model as model
import gen_cases

# Figures typed in from the specification
EXPECTED_PEAKS = {"IN": 4, "L1": 13, "L2": 3, "L3": 5, "L6": 2, "L4": 3, "L5": 2}
STEADY_ORDER = "L1 L1 L2 L3 L1 L1 L2 L3 L4 L5 L6 L7 L7 L6 L7 L7".split()
SIZING_TABLE = {3: (1276, 1288, 90720), 4: (1134, 1146, 60480), 5: (1418, 1430, 60480)}
CYCLE_TABLE = {"L1": 27648, "L2": 6912, "L3": 13824, "L4": 1728, "L5": 1728,
               "L6": 1728, "L7": 6912, "skip": 1280}
CYCLE_TOTAL = 61760


# TEXTBOOK LAYERS

def textbook_convolution(volume, weights, stride):
    """Standard 3x3x3 convolution with padding 1, as plain loops over Python ints."""
    channels, height, width, depth = len(volume), len(volume[0]), len(volume[0][0]), len(volume[0][0][0])
    sizes = [(size + 2 - 3) // stride + 1 for size in (height, width, depth)]
    result = [[[[0] * sizes[2] for _ in range(sizes[1])] for _ in range(sizes[0])] for _ in weights]
    for co, kernel in enumerate(weights):
        for y in range(sizes[0]):
            for x in range(sizes[1]):
                for d in range(sizes[2]):
                    total = 0
                    for ci in range(channels):
                        for ky in range(3):
                            yi = stride * y + ky - 1
                            if not 0 <= yi < height:
                                continue
                            for kx in range(3):
                                xi = stride * x + kx - 1
                                if not 0 <= xi < width:
                                    continue
                                for kd in range(3):
                                    di = stride * d + kd - 1
                                    if 0 <= di < depth:
                                        total += kernel[ci][ky][kx][kd] * volume[ci][yi][xi][di]
                    result[co][y][x][d] = total
    return result


def textbook_transposed(volume, weights):
    """Transposed convolution, kernel 3, stride 2, padding 1, output padding 1, in scatter form."""
    channels, height, width, depth = len(volume), len(volume[0]), len(volume[0][0]), len(volume[0][0][0])
    sizes = [(size - 1) * 2 - 2 + 3 + 1 for size in (height, width, depth)]
    result = [[[[0] * sizes[2] for _ in range(sizes[1])] for _ in range(sizes[0])] for _ in weights]
    for co, kernel in enumerate(weights):
        for ci in range(channels):
            for y in range(height):
                for x in range(width):
                    for d in range(depth):
                        value = volume[ci][y][x][d]
                        for ky in range(3):
                            yo = 2 * y + ky - 1
                            if not 0 <= yo < sizes[0]:
                                continue
                            for kx in range(3):
                                xo = 2 * x + kx - 1
                                if not 0 <= xo < sizes[1]:
                                    continue
                                for kd in range(3):
                                    do = 2 * d + kd - 1
                                    if 0 <= do < sizes[2]:
                                        result[co][yo][xo][do] += kernel[ci][ky][kx][kd] * value
    return result


def textbook_requant(acc, multiplier, shift, skip=None):
    value = round(Fraction(acc * multiplier, 2 ** shift))
    value = max(min(value, 127), -128)
    value = max(value, 0)
    if skip is not None:
        value = min(value + skip, 127)
    return value


def model_accumulate(volume, weights, transposed, stride):
    shape_in = volume.shape[1:]
    if transposed:
        shape_out = tuple(2 * size for size in shape_in)
    else:
        shape_out = tuple(size // stride for size in shape_in)
    tables = [model.tap_index(transposed, stride, shape_in[axis], shape_out[axis]) for axis in range(3)]
    return model.accumulate(volume, weights, *tables)


def misaligned_accumulate(volume, weights):
    """Transposed layer built on o = 2i + k, one voxel off the standard alignment."""
    tables = []
    for size in volume.shape[1:]:
        out = np.arange(2 * size)
        table = np.full((3, 2 * size), -1, dtype=np.int64)
        for k in range(3):
            index = np.where((out - k) % 2 == 0, (out - k) // 2, -1)
            table[k] = np.where((index >= 0) & (index < size), index, -1)
        tables.append(table)
    return model.accumulate(volume, weights, *tables)


# CHECKS

def check_convolutions(rng):
    trials = 0
    values = 0
    for transposed, stride in ((False, 1), (False, 2), (True, 2)):
        for _ in range(12):
            channels_in = int(rng.integers(1, 4))
            channels_out = int(rng.integers(1, 4))
            if stride == 2 and not transposed:
                shape = tuple(int(2 * rng.integers(1, 4)) for _ in range(3))
            else:
                shape = tuple(int(rng.integers(1, 6)) for _ in range(3))
            volume = rng.integers(-128, 128, size=(channels_in,) + shape)
            weights = rng.integers(-128, 128, size=(channels_out, channels_in, 3, 3, 3))
            got = model_accumulate(volume, weights, transposed, stride)
            if transposed:
                want = np.array(textbook_transposed(volume.tolist(), weights.tolist()))
            else:
                want = np.array(textbook_convolution(volume.tolist(), weights.tolist(), stride))
            if got.shape != want.shape or np.any(got != want):
                raise AssertionError(f"transposed={transposed} stride={stride} shape {shape}: "
                                     "model differs from the textbook loop")
            trials += 1
            values += want.size
    return f"{trials} random volumes, {values:,} accumulators equal to the textbook loops"


def check_misalignment_detected(rng):
    volume = rng.integers(0, 128, size=(3, 3, 4, 5))
    weights = rng.integers(-128, 128, size=(2, 3, 3, 3, 3))
    want = np.array(textbook_transposed(volume.tolist(), weights.tolist()))
    wrong = misaligned_accumulate(volume, weights)
    differ = int(np.sum(wrong != want))
    if differ == 0:
        raise AssertionError("a transposed layer aligned on o = 2i + k passes the textbook check")
    return f"alignment o = 2i + k fails the textbook check as it must ({differ} of {want.size} differ)"


LAYER_SHAPES = {"L1": (3, 4, 5), "L2": (4, 4, 6), "L3": (2, 3, 4), "L4": (4, 2, 4),
                "L5": (2, 2, 3), "L6": (2, 1, 2), "L7": (2, 2, 2)}


def check_layers(rng):
    compared = 0
    for layer in model.LAYERS:
        shape = LAYER_SHAPES[layer.name]
        low = -128 if layer.source == "IN" else 0
        volume = rng.integers(low, 128, size=(layer.inputs,) + shape)
        weights = rng.integers(-128, 128, size=(layer.outputs, layer.inputs, 3, 3, 3))
        multipliers = rng.integers(0, 65536, size=layer.outputs)
        shifts = rng.integers(10, 26, size=layer.outputs)
        weight_set = model.WeightSet({layer.name: weights}, {layer.name: multipliers},
                                     {layer.name: shifts}, {})
        shape_out = model.layer_output_shape(layer, shape)
        skip = rng.integers(0, 128, size=(layer.outputs,) + shape_out) if layer.skip else None
        _, got = model.run_layer(layer, volume, weight_set, skip)

        if layer.transposed:
            acc = textbook_transposed(volume.tolist(), weights.tolist())
        else:
            acc = textbook_convolution(volume.tolist(), weights.tolist(), layer.stride)
        acc = np.array(acc)
        if acc.shape[1:] != got.shape[1:]:
            raise AssertionError(f"{layer.name}: output shape {got.shape} against {acc.shape}")
        for index in np.ndindex(acc.shape):
            channel = index[0]
            want = textbook_requant(int(acc[index]), int(multipliers[channel]), int(shifts[channel]),
                                    int(skip[index]) if skip is not None else None)
            if int(got[index]) != want:
                raise AssertionError(f"{layer.name} {index}: model {got[index]}, textbook {want}")
            compared += 1
    return f"L1 to L7 at their channel counts, {compared:,} outputs equal to textbook layers"


def tie_operands(rng, count):
    """Accumulators and scales whose product lies exactly halfway between two integers."""
    cases = []
    while len(cases) < count:
        shift = int(rng.integers(1, 32))
        power = min(shift - 1, 15)
        odd = int(rng.integers(0, (65536 >> power) // 2)) * 2 + 1
        multiplier = odd << power
        step = 1 << (shift - 1 - power)
        limit = (1 << 23) // step
        acc = (int(rng.integers(-limit // 2, limit // 2)) * 2 + 1) * step
        if -(1 << 23) <= acc < (1 << 23) and multiplier < 65536:
            cases.append((acc, multiplier, shift))
    return cases


def check_requant(rng):
    acc = rng.integers(-(1 << 23), 1 << 23, size=20000)
    multipliers = rng.integers(0, 65536, size=20000)
    shifts = rng.integers(0, 32, size=20000)
    operands = list(zip(acc.tolist(), multipliers.tolist(), shifts.tolist()))
    operands += [(a, m, s) for a, m, s in zip(rng.integers(-300, 300, 2000).tolist(),
                                               rng.integers(0, 4, 2000).tolist(), [0] * 2000)]
    operands += tie_operands(rng, 4000)
    operands += [(-(1 << 23), 65535, 31), ((1 << 23) - 1, 65535, 31), ((1 << 23) - 1, 65535, 0)]

    acc = np.array([item[0] for item in operands], dtype=np.int64)
    multipliers = np.array([item[1] for item in operands], dtype=np.int64)
    shifts = np.array([item[2] for item in operands], dtype=np.int64)
    skip = rng.integers(0, 128, size=acc.size)
    rounded, tie = model.round_shift(acc * multipliers, shifts)
    got = model.requantize(acc.reshape(-1, 1, 1, 1), multipliers, shifts).reshape(-1)
    got_skip = model.requantize(acc.reshape(-1, 1, 1, 1), multipliers, shifts,
                                skip.reshape(-1, 1, 1, 1)).reshape(-1)

    ties = {0: 0, 1: 0}
    for index, (a, m, s) in enumerate(operands):
        exact = Fraction(a * m, 2 ** s)
        if int(rounded[index]) != round(exact):
            raise AssertionError(f"acc {a}, M {m}, S {s}: rounded {rounded[index]}, exact {round(exact)}")
        if bool(tie[index]) != (exact.denominator == 2):
            raise AssertionError(f"acc {a}, M {m}, S {s}: tie flag wrong")
        if int(got[index]) != textbook_requant(a, m, s):
            raise AssertionError(f"acc {a}, M {m}, S {s}: requantized {got[index]}")
        if int(got_skip[index]) != textbook_requant(a, m, s, int(skip[index])):
            raise AssertionError(f"acc {a}, M {m}, S {s}, skip {skip[index]}: {got_skip[index]}")
        if exact.denominator == 2:
            ties[(exact.numerator - 1) // 2 % 2] += 1
    if min(ties.values()) == 0:
        raise AssertionError("the requant check holds no ties of one parity")

    # Round half up must fail on the same operands.
    product = acc * multipliers
    half = np.left_shift(1, np.maximum(shifts - 1, 0)) * (shifts > 0)
    half_up = (product + half) >> shifts
    wrong = int(np.sum(half_up != rounded))
    if wrong == 0:
        raise AssertionError("round half up passes the requant check")
    return (f"{len(operands):,} operands equal to exact rounding, {ties[0]:,} ties on even "
            f"and {ties[1]:,} on odd quotients; round half up differs on {wrong:,}")


def check_weight_format(rng):
    weight_set = model.WeightSet({}, {}, {}, {})
    for layer in model.LAYERS:
        weight_set.weights[layer.name] = rng.integers(-128, 128, size=(layer.outputs, layer.inputs, 3, 3, 3))
        weight_set.multipliers[layer.name] = rng.integers(0, 65536, size=layer.outputs)
        weight_set.shifts[layer.name] = rng.integers(0, 32, size=layer.outputs)
        weight_set.spare[layer.name] = rng.integers(0, 1 << 11, size=layer.outputs)
    beats = model.load_beats(model.weight_memory(weight_set))
    if len(beats) != 4584:
        raise AssertionError(f"a load has {len(beats)} beats")

    def field(address, bit, width):
        beat = beats[4 * address + bit // 64]
        return beat >> (bit % 64) & ((1 << width) - 1)

    base = 0
    for layer in model.LAYERS:
        if layer.base != base:
            raise AssertionError(f"{layer.name} base {layer.base}, expected {base}")
        base += model.output_groups(layer) * model.TAPS * model.input_groups(layer)
        weights = weight_set.weights[layer.name]
        for co, ci, ky, kx, kd in np.ndindex(weights.shape):
            group, column, j, lane = co // 4, co % 4, ci // 8, ci % 8
            tap = 9 * ky + 3 * kx + kd
            address = layer.base + (group * 27 + tap) * model.input_groups(layer) + j
            byte = field(address, 8 * (8 * column + lane), 8)
            if byte - 256 * (byte >> 7) != weights[co, ci, ky, kx, kd]:
                raise AssertionError(f"{layer.name} W[{co}][{ci}][{ky}][{kx}][{kd}] misplaced")
        for co in range(layer.outputs):
            scale = field(layer.scale_words[co // 8], 32 * (co % 8), 32)
            if (scale & 0xFFFF != weight_set.multipliers[layer.name][co]
                    or scale >> 16 & 0x1F != weight_set.shifts[layer.name][co]):
                raise AssertionError(f"{layer.name} scale of channel {co} misplaced")
    scale_words = sorted(word for layer in model.LAYERS for word in layer.scale_words)
    if base != 1134 or scale_words != list(range(1134, 1146)):
        raise AssertionError("weight and scale words do not fill 0 to 1,145")

    # Read back through the weight macros
    banks = model.Banks()
    banks.load(beats)
    back = banks.read_weights()
    for layer in model.LAYERS:
        for table in ("weights", "multipliers", "shifts"):
            if np.any(getattr(back, table)[layer.name] != getattr(weight_set, table)[layer.name]):
                raise AssertionError(f"{layer.name} {table} differ after the weight macros")

    volume = rng.integers(-128, 128, size=(8, 4, 16, 32))
    port = model.volume_beats(volume)
    for _ in range(500):
        c, y, x, d = (int(rng.integers(0, size)) for size in volume.shape)
        byte = port[512 * y + 32 * x + d] >> (8 * c) & 0xFF
        if byte - 256 * (byte >> 7) != volume[c, y, x, d]:
            raise AssertionError(f"cost beat of (y {y}, x {x}, d {d}) channel {c} misplaced")
    return "weights, scales and cost beats at the bit positions of the specification"


def ring_words(ring):
    return {"IN": 128, "L1": 128, "L2": 64, "L3": 64, "L6": 64, "L4": 32, "L5": 32}[ring]


def address_map_faults(locate):
    faults = []
    owner = {}
    for ring, size in model.RING_SIZES.items():
        for slot in range(size):
            macro, first = locate(ring, slot)
            for word in range(ring_words(ring)):
                key = (macro, first + word)
                if first + word >= model.RAM_WORDS:
                    faults.append(f"{ring} slot {slot} runs past {macro}")
                elif key in owner:
                    faults.append(f"{ring} slot {slot} overlaps {owner[key]} in {macro}")
                owner.setdefault(key, f"{ring} slot {slot}")
    return faults


def wrong_locate(ring, slot):
    # L6 moved onto the last two L3 slots
    if ring == "L6":
        return model.half_slot(10 + slot)
    return model.slot_location(ring, slot)


def check_address_map(rng):
    faults = address_map_faults(model.slot_location)
    if faults:
        raise AssertionError("; ".join(sorted(set(faults))[:4]))
    if not address_map_faults(wrong_locate):
        raise AssertionError("the address map check passes overlapping slots")

    banks = model.Banks()
    cases = (("IN", 3, 1, 8), ("L1", 12, 1, 8), ("L1", 5, 1, 8), ("L3", 6, 2, 16), ("L6", 1, 2, 16),
             ("L5", 2, 4, 16))
    for ring, row, scale, channels in cases:
        values = rng.integers(0, 128, size=(channels, 16 // scale, 32 // scale))
        banks.write_row(ring, row, values, scale)
        macro, first = model.slot_location(ring, row % model.RING_SIZES[ring])
        lanes = {1: 4, 2: 2, 4: 1}[scale]
        for _ in range(64):
            c, x, d = (int(rng.integers(0, size)) for size in values.shape)
            word = int.from_bytes(banks.image[macro][first + 8 * x + d // lanes].tobytes(), "little")
            voxel = word >> (8 * channels * (d % lanes)) & ((1 << (8 * channels)) - 1)
            if voxel >> (8 * c) & 0xFF != values[c, x, d]:
                raise AssertionError(f"{ring} row {row}: voxel (x {x}, d {d}) channel {c} misplaced")
    return "ring slots disjoint and inside their macros; voxels at word 8x + d/lanes"


def check_order():
    peaks = {}
    for height in range(4, 121, 4):
        events, peak = model.schedule(height)
        jobs = [(name, row) for kind, name, row in events if kind == "job"]
        for layer in model.LAYERS:
            rows = [row for name, row in jobs if name == layer.name]
            if rows != list(range(model.layer_rows(layer.name, height))):
                raise AssertionError(f"H={height}: {layer.name} rows out of order or missing")
        for ring, count in peak.items():
            if count > model.RING_SIZES[ring]:
                raise AssertionError(f"H={height}: {ring} peaks at {count} live rows")
        if height >= 16 and peak != EXPECTED_PEAKS:
            raise AssertionError(f"H={height}: peaks {peak} differ from the specification")
        peaks[height] = peak

    names = [name for kind, name, row in model.schedule(120)[0] if kind == "job"]
    start = next(index for index in range(len(names))
                 if names[index:index + 16] == STEADY_ORDER)
    repeats = 0
    while names[start + 16 * repeats:start + 16 * (repeats + 1)] == STEADY_ORDER:
        repeats += 1
    if repeats < 120 // 4 - 3:
        raise AssertionError(f"steady order repeats only {repeats} times at H=120")

    # Each job-written ring one slot below its peak must be caught. The IN ring
    # is left out because with three slots the writer only waits for L1.
    caught = []
    for ring, count in EXPECTED_PEAKS.items():
        if ring == "IN":
            continue
        sizes = dict(model.RING_SIZES, **{ring: count - 1})
        try:
            model.schedule(24, sizes)
        except model.Occupancy as error:
            caught.append(str(error))
            continue
        raise AssertionError(f"a {ring} ring of {count - 1} slots passes the occupancy check")
    return peaks, start, repeats, caught


def check_banks(cases, rng):
    lines = []
    strips = [(case["name"], case["input"], case["weights"], case["outputs"]) for case in cases]
    for height, label in ((12, "B"), (48, "A")):
        volume = rng.integers(-128, 128, size=(8, height, 16, 32))
        weight_set = next(case["weights"] for case in cases if case["set"] == label)
        strips.append((f"H={height} set {label}", volume, weight_set,
                       model.run_network(volume, weight_set)[1]))
    for name, volume, weight_set, outputs in strips:
        beats = model.load_beats(model.weight_memory(weight_set))
        rows = model.run_banked(volume, beats)
        for layer in model.LAYERS:
            if np.any(rows[layer.name] != outputs[layer.name]):
                count = int(np.sum(rows[layer.name] != outputs[layer.name]))
                raise AssertionError(f"{name}: {layer.name} differs in {count} values between "
                                     "the bank images and the plain model")
        lines.append(f"{name} (H={volume.shape[1]})")

    name, volume, weight_set, outputs = strips[0]
    rows = model.run_banked(volume, model.load_beats(model.weight_memory(weight_set)),
                               locate=wrong_locate)
    wrong = sum(int(np.sum(rows[layer.name] != outputs[layer.name])) for layer in model.LAYERS)
    if wrong == 0:
        raise AssertionError("the bank simulation passes with L6 on top of L3")
    return (f"bank images equal to the plain model in every layer for {', '.join(lines)}; "
            f"with L6 placed on L3's slots {wrong:,} values differ")


def check_sizing():
    lines = []
    for columns, expected in SIZING_TABLE.items():
        words, with_scales = model.weight_words(columns)
        cycles = model.row_cycles(columns)
        array = sum(value for key, value in cycles.items() if key != "skip")
        if (words, with_scales, array) != expected:
            raise AssertionError(f"{columns} columns: {words}, {with_scales}, {array} "
                                 f"against the specification's {expected}")
        fits = "fits" if with_scales <= model.WEIGHT_RAMS * model.RAM_WORDS else "over"
        lines.append((columns, words, with_scales, int(array), fits))
    cycles = model.row_cycles(4)
    if cycles != CYCLE_TABLE or sum(cycles.values()) != CYCLE_TOTAL:
        raise AssertionError(f"cycles at 4 columns {cycles} differ from the specification")
    return lines, cycles


# REPORT

def main():
    rng = np.random.default_rng(2024)
    failures = []
    started = time.time()

    def run(label, check, *arguments):
        try:
            result = check(*arguments)
        except Exception as error:
            failures.append(label)
            print(f"FAIL {label}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
            return None
        return result

    for label, check in (("textbook convolutions", check_convolutions),
                         ("misaligned transposed layer", check_misalignment_detected),
                         ("textbook layers", check_layers),
                         ("requantization", check_requant),
                         ("weight and beat format", check_weight_format),
                         ("bank address map", check_address_map)):
        result = run(label, check, rng)
        if result is not None:
            print(f"pass {label}: {result}")

    order = run("layer order and occupancy", check_order)
    if order is not None:
        peaks, start, repeats, caught = order
        print(f"pass layer order and occupancy: H = 4 to 120, no write to a slot still read; "
              f"steady order from job {start}, {repeats} periods at H=120")
        rings = list(model.RING_SIZES)
        print("  peak live rows   " + " ".join(f"{ring:>3}" for ring in rings))
        print("  ring slots       " + " ".join(f"{model.RING_SIZES[ring]:>3}" for ring in rings))
        for height in (4, 8, 12, 16):
            label = f"H={height}" if height < 16 else "H=16 to 120"
            print(f"  {label:<16} " + " ".join(f"{peaks[height][ring]:>3}" for ring in rings))
        for line in caught:
            print(f"  one slot short: {line}")

    sizing = run("sizing", check_sizing)
    if sizing is not None:
        lines, cycles = sizing
        print("pass sizing: equal to the specification's table")
        print("  columns  weight words  with scales  array cycles a row")
        for columns, words, with_scales, array, fits in lines:
            print(f"  {columns:>7}  {words:>12,}  {with_scales:>11,}  {array:>18,}  {fits}")
        print("  at 4 columns: " + ", ".join(f"{key} {value:,.0f}" for key, value in cycles.items())
              + f", total {sum(cycles.values()):,.0f}")

    cases = run("case construction", gen_cases.build_cases)
    if cases is not None:
        result = run("bank simulation", check_banks, cases, rng)
        if result is not None:
            print(f"pass bank simulation: {result}")

    print(f"{'FAILED: ' + ', '.join(failures) if failures else 'all checks passed'} "
          f"in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
