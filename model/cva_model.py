from math import ceil
from typing import NamedTuple

import numpy as np

# GEOMETRY

ROW_X = 16
ROW_D = 32
COLUMNS = 4
TAPS = 27
ACC_LIMIT = 1 << 23
LOAD_WORDS = 1146
WORD_BYTES = 32
WEIGHT_RAMS = 5
RAM_WORDS = 256


class Layer(NamedTuple):
    name: str
    transposed: bool
    stride: int
    inputs: int
    outputs: int
    scale_in: int       # 1 full, 2 half, 4 quarter
    scale_out: int
    source: str
    skip: str | None
    base: int
    scale_words: tuple


LAYERS = (
    Layer("L1", False, 1, 8, 8, 1, 1, "IN", None, 0, (1134,)),
    Layer("L2", False, 2, 8, 16, 1, 2, "L1", None, 54, (1135, 1136)),
    Layer("L3", False, 1, 16, 16, 2, 2, "L2", None, 162, (1137, 1138)),
    Layer("L4", False, 2, 16, 16, 2, 4, "L3", None, 378, (1139, 1140)),
    Layer("L5", False, 1, 16, 16, 4, 4, "L4", None, 594, (1141, 1142)),
    Layer("L6", True, 2, 16, 16, 4, 2, "L5", "L3", 810, (1143, 1144)),
    Layer("L7", True, 2, 16, 8, 2, 1, "L6", "L1", 1026, (1145,)),
)
LAYER = {layer.name: layer for layer in LAYERS}


def output_groups(layer, columns=COLUMNS):
    return ceil(layer.outputs / columns)


def input_groups(layer):
    return layer.inputs // 8


def layer_rows(name, height):
    scale = 1 if name == "IN" else LAYER[name].scale_out
    return height // scale


def volume_shape(scale, channels, height):
    return (channels, height // scale, ROW_X // scale, ROW_D // scale)


# TAP INDEXING

def tap_index(transposed, stride, size_in, size_out):
    """Input index for every (k, o) of one dimension, -1 where the tap reads zero."""
    out = np.arange(size_out)
    table = np.full((3, size_out), -1, dtype=np.int64)
    for k in range(3):
        if transposed:
            twice = out + 1 - k
            index = np.where(twice % 2 == 0, twice // 2, -1)
        else:
            index = stride * out + k - 1
        valid = (index >= 0) & (index < size_in)
        table[k] = np.where(valid, index, -1)
    return table


def listed_taps(transposed, size_out):
    """Taps the array walks per output index: all three, or the parity-matching ones."""
    out = np.arange(size_out)
    if not transposed:
        return np.full(size_out, 3)
    return np.where(out % 2 == 0, 1, 2)


def layer_tables(layer, shape_in, shape_out):
    return [tap_index(layer.transposed, layer.stride, shape_in[axis], shape_out[axis])
            for axis in range(3)]


def layer_output_shape(layer, shape_in):
    if layer.transposed:
        return tuple(2 * size for size in shape_in)
    return tuple(size // layer.stride for size in shape_in)


# ACCUMULATION

def check_bound(acc):
    if acc.size and (acc.min() < -ACC_LIMIT or acc.max() >= ACC_LIMIT):
        raise AssertionError(
            f"accumulator outside 24 bits: {acc.min()} .. {acc.max()}")


def accumulate(volume, weights, rows, columns, depths):
    # A zero plane is appended on every axis, so index -1 reads zero.
    padded = np.pad(volume.astype(np.int64), ((0, 0), (0, 1), (0, 1), (0, 1)))
    outputs = weights.shape[0]
    shape = (outputs, rows.shape[1], columns.shape[1], depths.shape[1])
    acc = np.zeros(shape, dtype=np.int64)
    kernel = weights.astype(np.int64)
    for ky in range(3):
        plane = padded[:, rows[ky]]
        for kx in range(3):
            line = plane[:, :, columns[kx]]
            for kd in range(3):
                taps = line[:, :, :, depths[kd]]
                flat = taps.reshape(taps.shape[0], -1)
                acc += (kernel[:, :, ky, kx, kd] @ flat).reshape(shape)
    check_bound(acc)
    return acc


# REQUANTIZATION

def round_shift(product, shift):
    """Round product / 2^shift to nearest, ties to even; also flags the exact ties."""
    product = np.asarray(product, dtype=np.int64)
    shift = np.broadcast_to(np.asarray(shift, dtype=np.int64), product.shape)
    quotient = product >> shift
    remainder = product - (quotient << shift)
    half = np.left_shift(1, np.maximum(shift - 1, 0))
    shifted = shift > 0
    tie = shifted & (remainder == half)
    up = shifted & ((remainder > half) | (tie & (quotient & 1 == 1)))
    return quotient + up, tie


def channel_view(values, ndim):
    return np.asarray(values, dtype=np.int64).reshape((-1,) + (1,) * (ndim - 1))


def requantize(acc, multipliers, shifts, skip=None):
    product = acc * channel_view(multipliers, acc.ndim)
    rounded, _ = round_shift(product, channel_view(shifts, acc.ndim))
    value = np.clip(rounded, -128, 127)
    value = np.maximum(value, 0)
    if skip is not None:
        value = np.minimum(value + skip, 127)
    return value


# WEIGHT SETS

class WeightSet(NamedTuple):
    weights: dict       # layer name -> int array [co][ci][ky][kx][kd]
    multipliers: dict   # layer name -> M per output channel
    shifts: dict        # layer name -> S per output channel
    spare: dict         # layer name -> bits 31..21 of each scale field


def weight_memory(weight_set):
    """The 1,146 words of a load, as bytes (byte b holds bits 8b+7..8b)."""
    memory = np.zeros((LOAD_WORDS, WORD_BYTES), dtype=np.uint8)
    for layer in LAYERS:
        weights = weight_set.weights[layer.name]
        groups = input_groups(layer)
        for group in range(output_groups(layer)):
            for tap in range(TAPS):
                ky, kx, kd = tap // 9, tap // 3 % 3, tap % 3
                for j in range(groups):
                    address = layer.base + (group * TAPS + tap) * groups + j
                    block = weights[4 * group:4 * group + 4, 8 * j:8 * j + 8, ky, kx, kd]
                    memory[address] = (block.reshape(-1) & 0xFF).astype(np.uint8)
        for index, address in enumerate(layer.scale_words):
            for lane in range(8):
                channel = 8 * index + lane
                field = (int(weight_set.multipliers[layer.name][channel])
                         | int(weight_set.shifts[layer.name][channel]) << 16
                         | int(weight_set.spare[layer.name][channel]) << 21)
                memory[address, 4 * lane:4 * lane + 4] = list(field.to_bytes(4, "little"))
    return memory


def load_beats(memory):
    """Beat 4a + n carries bits 64n+63 .. 64n of word a."""
    return [int.from_bytes(row.tobytes(), "little") for row in memory.reshape(-1, 8)]


def volume_beats(volume):
    """Port order of a full-scale volume: beat 512y + 32x + d, channel c in bits 8c+7..8c."""
    voxels = np.transpose(volume, (1, 2, 3, 0)).reshape(-1, 8)
    return [int.from_bytes(row.tobytes(), "little") for row in (voxels & 0xFF).astype(np.uint8)]


# NETWORK

def run_layer(layer, source, weight_set, skip=None):
    shape_out = layer_output_shape(layer, source.shape[1:])
    tables = layer_tables(layer, source.shape[1:], shape_out)
    acc = accumulate(source, weight_set.weights[layer.name], *tables)
    value = requantize(acc, weight_set.multipliers[layer.name],
                       weight_set.shifts[layer.name], skip)
    return acc, value


def run_network(volume, weight_set):
    """Every layer's accumulators and outputs over a whole strip."""
    outputs = {"IN": volume.astype(np.int64)}
    accumulators = {}
    for layer in LAYERS:
        skip = outputs[layer.skip] if layer.skip else None
        accumulators[layer.name], outputs[layer.name] = run_layer(
            layer, outputs[layer.source], weight_set, skip)
    return accumulators, outputs


# LAYER ORDER AND RINGS

RING_SIZES = {"IN": 4, "L1": 13, "L2": 4, "L3": 8, "L6": 2, "L4": 4, "L5": 4}


def rows_read(layer, row, height):
    """Rows of each source that output row `row` of a layer reads."""
    rows_in = layer_rows(layer.source, height)
    rows_out = layer_rows(layer.name, height)
    table = tap_index(layer.transposed, layer.stride, rows_in, rows_out)
    needed = {layer.source: sorted({int(index) for index in table[:, row] if index >= 0})}
    if layer.skip:
        needed[layer.skip] = [row]
    return needed


class Occupancy(AssertionError):
    pass


def schedule(height, ring_sizes=RING_SIZES):
    """Job order of a strip, with the input row writes between jobs.

    Returns the events and the peak live rows of each ring. Raises Occupancy
    when a write would hit a slot whose row a later job still reads.
    """
    total = {layer.name: layer_rows(layer.name, height) for layer in LAYERS}
    needs = {(layer.name, row): rows_read(layer, row, height)
             for layer in LAYERS for row in range(total[layer.name])}
    readers = {}
    for job, needed in needs.items():
        for source, rows in needed.items():
            for row in rows:
                readers.setdefault((source, row), set()).add(job)

    produced = {name: 0 for name in ["IN"] + list(total)}
    done = set()
    live = {ring: set() for ring in ring_sizes}
    peak = {ring: 0 for ring in ring_sizes}
    events = []

    def released(ring, row):
        return readers.get((ring, row), set()) <= done

    def claim(ring, row):
        size = ring_sizes[ring]
        previous = row - size
        if previous >= 0 and not released(ring, previous):
            waiting = sorted(readers[(ring, previous)] - done)
            raise Occupancy(
                f"H={height}: {ring} row {row} goes to slot {row % size}, "
                f"but row {previous} is still read by {waiting[0][0]} row {waiting[0][1]}")
        live[ring].add(row)

    def ready(name):
        row = produced[name]
        if row >= total[name]:
            return False
        return all(max(rows) < produced[source]
                   for source, rows in needs[(name, row)].items() if rows)

    while len(done) < len(needs):
        # INPUT ROW WRITES
        while (produced["IN"] < height
               and (produced["IN"] < ring_sizes["IN"]
                    or released("IN", produced["IN"] - ring_sizes["IN"]))):
            claim("IN", produced["IN"])
            events.append(("write", "IN", produced["IN"]))
            produced["IN"] += 1

        # JOB SELECTION
        choice = next((name for name in ("L7", "L6", "L5", "L4", "L3", "L2") if ready(name)), None)
        if choice is None:
            if not ready("L1"):
                raise Occupancy(f"H={height}: no job can run after {len(done)} jobs")
            choice = "L1"
        row = produced[choice]
        if choice in ring_sizes:
            claim(choice, row)
        events.append(("job", choice, row))

        for ring in ring_sizes:
            peak[ring] = max(peak[ring], len(live[ring]))

        produced[choice] += 1
        done.add((choice, row))
        for ring in ring_sizes:
            live[ring] = {kept for kept in live[ring] if not released(ring, kept)}

    return events, peak


# BANK IMAGES

FULL_WORDS, HALF_WORDS, QUARTER_WORDS = 128, 64, 32


def slot_location(ring, slot):
    """Macro and first word address of a ring slot."""
    if ring == "IN":
        return f"in_ram{slot // 2}", 128 * (slot % 2)
    if ring == "L1":
        if slot < 12:
            return f"enc_ram{slot // 2}", 128 * (slot % 2)
        return half_slot(14 + 2 * (slot - 12))
    if ring == "L2":
        return half_slot(slot)
    if ring == "L3":
        return half_slot(4 + slot)
    if ring == "L6":
        return half_slot(12 + slot)
    if ring == "L4":
        return "qtr_ram", 32 * slot
    if ring == "L5":
        return "qtr_ram", 128 + 32 * slot
    raise KeyError(ring)


def half_slot(index):
    return f"half_ram{index // 4}", 64 * (index % 4)


def row_layout(scale, channels):
    """Word, byte and voxel index arrays of one row in the order of row.reshape(-1)."""
    size_x, size_d = ROW_X // scale, ROW_D // scale
    voxel_bytes = channels
    lanes = {1: 4, 2: 2, 4: 1}[scale]
    channel, x, d = np.meshgrid(np.arange(channels), np.arange(size_x), np.arange(size_d),
                                indexing="ij")
    word = 8 * x + d // lanes
    byte = voxel_bytes * (d % lanes) + channel
    return word.reshape(-1), byte.reshape(-1)


class Banks:
    """Byte images of the eighteen macros."""

    def __init__(self, locate=slot_location):
        self.locate = locate
        self.image = {}
        for index in range(2):
            self.image[f"in_ram{index}"] = np.zeros((RAM_WORDS, 32), dtype=np.uint8)
        for index in range(6):
            self.image[f"enc_ram{index}"] = np.zeros((RAM_WORDS, 32), dtype=np.uint8)
        for index in range(4):
            self.image[f"half_ram{index}"] = np.zeros((RAM_WORDS, 32), dtype=np.uint8)
        self.image["qtr_ram"] = np.zeros((RAM_WORDS, 16), dtype=np.uint8)
        for index in range(WEIGHT_RAMS):
            self.image[f"wgt_ram{index}"] = np.zeros((RAM_WORDS, 32), dtype=np.uint8)

    # WEIGHT LOAD

    def load(self, beats):
        if len(beats) != 4 * LOAD_WORDS:
            raise ValueError(f"a load is {4 * LOAD_WORDS} beats, got {len(beats)}")
        for beat_index, beat in enumerate(beats):
            address, quarter = divmod(beat_index, 4)
            image = self.image[f"wgt_ram{address // RAM_WORDS}"]
            image[address % RAM_WORDS, 8 * quarter:8 * quarter + 8] = list(beat.to_bytes(8, "little"))

    def weight_word(self, address):
        return self.image[f"wgt_ram{address // RAM_WORDS}"][address % RAM_WORDS]

    def read_weights(self):
        weight_set = WeightSet({}, {}, {}, {})
        for layer in LAYERS:
            weights = np.zeros((layer.outputs, layer.inputs, 3, 3, 3), dtype=np.int64)
            groups = input_groups(layer)
            for group in range(output_groups(layer)):
                for tap in range(TAPS):
                    ky, kx, kd = tap // 9, tap // 3 % 3, tap % 3
                    for j in range(groups):
                        word = self.weight_word(layer.base + (group * TAPS + tap) * groups + j)
                        block = word.view(np.int8).reshape(4, 8)
                        weights[4 * group:4 * group + 4, 8 * j:8 * j + 8, ky, kx, kd] = block
            fields = np.concatenate([self.weight_word(address).view("<u4")
                                     for address in layer.scale_words])
            weight_set.weights[layer.name] = weights
            weight_set.multipliers[layer.name] = (fields & 0xFFFF).astype(np.int64)
            weight_set.shifts[layer.name] = (fields >> 16 & 0x1F).astype(np.int64)
            weight_set.spare[layer.name] = np.zeros(layer.outputs, dtype=np.int64)
        return weight_set

    # ACTIVATION ROWS

    def write_row(self, ring, row, values, scale, ring_sizes=RING_SIZES):
        macro, first = self.locate(ring, row % ring_sizes[ring])
        word, byte = row_layout(scale, values.shape[0])
        image = self.image[macro]
        if first + word.max() >= RAM_WORDS or byte.max() >= image.shape[1]:
            raise AssertionError(f"{ring} row {row} does not fit {macro} at {first}")
        image[first + word, byte] = (values.reshape(-1) & 0xFF).astype(np.uint8)

    def read_row(self, ring, row, scale, channels, ring_sizes=RING_SIZES):
        macro, first = self.locate(ring, row % ring_sizes[ring])
        word, byte = row_layout(scale, channels)
        raw = self.image[macro][first + word, byte]
        values = raw.view(np.int8) if ring == "IN" else raw
        shape = (channels, ROW_X // scale, ROW_D // scale)
        return values.astype(np.int64).reshape(shape)


def run_banked(volume, beats, ring_sizes=RING_SIZES, locate=slot_location):
    """Run a strip through the bank images in job order.

    Weights and scales are read back from the weight macros, and every layer
    reads its rows from the slot addresses that its source wrote. Returns the
    rows each layer wrote (L7 rows are the output beats).
    """
    height = volume.shape[1]
    banks = Banks(locate)
    banks.load(beats)
    weight_set = banks.read_weights()
    events, _ = schedule(height, ring_sizes)
    written = {layer.name: {} for layer in LAYERS}

    for kind, name, row in events:
        if kind == "write":
            banks.write_row("IN", row, volume[:, row], 1, ring_sizes)
            continue

        layer = LAYER[name]
        source_scale = 1 if layer.source == "IN" else LAYER[layer.source].scale_out
        rows_in = layer_rows(layer.source, height)
        table = tap_index(layer.transposed, layer.stride, rows_in, layer_rows(name, height))
        needed = rows_read(layer, row, height)[layer.source]
        local = np.stack([banks.read_row(layer.source, index, source_scale, layer.inputs, ring_sizes)
                          for index in needed], axis=1)
        local_rows = np.array([[needed.index(index) if index >= 0 else -1]
                               for index in table[:, row]], dtype=np.int64)

        shape_in = local.shape[2:]
        shape_out = layer_output_shape(layer, (1,) + shape_in)[1:]
        columns = tap_index(layer.transposed, layer.stride, shape_in[0], shape_out[0])
        depths = tap_index(layer.transposed, layer.stride, shape_in[1], shape_out[1])
        acc = accumulate(local, weight_set.weights[name], local_rows, columns, depths)[:, 0]

        skip = None
        if layer.skip:
            skip = banks.read_row(layer.skip, row, layer.scale_out, layer.outputs, ring_sizes)
        value = requantize(acc, weight_set.multipliers[name], weight_set.shifts[name], skip)
        written[name][row] = value
        if name in ring_sizes:
            banks.write_row(name, row, value, layer.scale_out, ring_sizes)

    return {name: np.stack([rows[index] for index in sorted(rows)], axis=1)
            for name, rows in written.items()}


# SIZING

def weight_words(columns):
    """Weight words and words with scales when every (layer, g, tap, j) holds 8 x columns weights."""
    weight_bytes = sum(ceil(layer.outputs / columns) * TAPS * input_groups(layer) * 8 * columns
                       for layer in LAYERS)
    words = ceil(weight_bytes / WORD_BYTES)
    return words, words + sum(len(layer.scale_words) for layer in LAYERS)


def row_cycles(columns, height=120):
    """Array steps per slab row of each layer, and the skip reads of L6 and L7."""
    cycles = {}
    skip_cycles = 0
    for layer in LAYERS:
        groups = ceil(layer.outputs / columns)
        shape = volume_shape(layer.scale_out, layer.outputs, height)[1:]
        per_axis = [listed_taps(layer.transposed, size) for size in shape]
        taps = int(per_axis[0].sum() * per_axis[1].sum() * per_axis[2].sum())
        cycles[layer.name] = taps * groups * input_groups(layer) / height
        if layer.skip:
            skip_cycles += shape[0] * shape[1] * shape[2] * groups / height
    cycles["skip"] = skip_cycles
    return cycles
