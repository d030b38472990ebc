#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

import cva_model as model

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# CASE LIST

CASES = (
    # name, height, weight set, input seed
    ("workload", 24, "A", 1001),
    ("h4a", 4, "A", 1002),
    ("h8b", 8, "B", 1003),
    ("extreme", 4, "C", 1004),
)
SET_SEEDS = {"A": 11, "B": 12, "C": 13}
CALIBRATION_CASE = {"A": "workload", "B": "h8b", "C": "extreme"}

# Set C gives each output channel one of these roles, rotated per layer.
EXTREME_ROLES = ("max", "tie", "direct", "random", "saturate", "tie", "random", "min",
                 "max", "tie", "direct", "random", "saturate", "tie", "random", "tie")


# INPUTS

def case_input(name, height, seed):
    rng = np.random.default_rng(seed)
    shape = model.volume_shape(1, 8, height)
    if name != "extreme":
        return rng.integers(-128, 128, size=shape)
    high_share = np.array([0.5, 0.9, 0.1, 0.7, 0.3, 0.97, 0.03, 0.5]).reshape(8, 1, 1, 1)
    volume = np.where(rng.random(shape) < high_share, 127, -128)

    # Two uniform blocks drive L1 past 2^21 with both signs.
    volume[:, :, 2:6, 4:12] = -128
    volume[:, :, 10:14, 20:28] = 127
    return volume


# SCALE SELECTION

def scale_for(factor, largest_multiplier):
    """M and S with M / 2^S close to factor and M at most largest_multiplier."""
    shift = int(np.clip(np.floor(np.log2(largest_multiplier / factor)), 0, 31))
    multiplier = int(np.clip(round(factor * 2 ** shift), 1, 65535))
    return multiplier, shift


def positive_level(acc, percent):
    positive = acc[acc > 0]
    return float(np.percentile(positive, percent)) if positive.size else 1.0


def tie_scale(acc, skip, rng):
    """The M, S that give the most visible ties while the outputs stay spread."""
    values = acc.reshape(-1)
    best = None
    for exponent in range(1, 16):
        for odd in range(1, 32, 2):
            product = values * odd
            floor = product >> exponent
            tie = (product - (floor << exponent)) == (1 << (exponent - 1))
            visible = tie & (floor >= 0) & (floor <= 126)
            if skip is not None:
                visible &= floor + skip.reshape(-1) <= 126
            rounded = np.clip(floor + 1, -128, 127)
            spread = np.mean((rounded >= 1) & (rounded <= 126))
            if spread < 0.25 or np.mean(floor >= 127) > 0.2:
                continue
            odd_ties = int(np.sum(visible & (floor % 2 == 1)))
            even_ties = int(np.sum(visible & (floor % 2 == 0)))
            score = min(odd_ties, even_ties)
            if best is None or score > best[0]:
                best = (score, exponent, odd)
    if best is None:
        return scale_for(64.0 / positive_level(acc, 97), 65535)
    _, exponent, odd = best
    # Move the same ratio to a random place in M, so that S varies.
    spare = min(31 - exponent, int(np.floor(np.log2(65535 / odd))))
    move = int(rng.integers(0, spare + 1))
    return odd << move, exponent + move


# WEIGHT SETS

def random_weights(rng, layer, spread, centre_low, centre_high):
    shape = (layer.outputs, layer.inputs, 3, 3, 3)
    centre = rng.uniform(centre_low, centre_high, size=(layer.outputs, 1, 1, 1, 1))
    return np.clip(np.rint(rng.normal(centre, spread, size=shape)), -128, 127).astype(np.int64)


def extreme_weights(rng, layer, role):
    shape = (layer.inputs, 3, 3, 3)
    if role == "max":
        return np.full(shape, 127)
    if role == "min":
        return np.full(shape, -128)
    if role == "saturate":
        return np.where(rng.random(shape) < 0.55, 127, -128)
    if role == "tie":
        return rng.integers(-3, 4, size=shape)
    if role == "direct":
        weights = np.zeros(shape, dtype=np.int64)
        for _ in range(3):
            position = tuple(int(rng.integers(0, size)) for size in shape)
            weights[position] = rng.choice([-1, 1, 1])
        return weights
    return random_weights(rng, layer._replace(outputs=1), 24, -1, 3)[0]


def extreme_scale(role, acc, skip, rng):
    if role in ("max", "min"):
        factor = 127.0 / max(positive_level(acc, 90), 1.0)
        return min(65535, max(1, round(factor * 2 ** 31))), 31
    if role == "direct":
        return int(rng.integers(1, 4)), 0
    if role == "saturate":
        level = float(np.percentile(np.abs(acc), 50)) or 1.0
        return scale_for(400.0 / level, 65535)
    if role == "tie":
        return tie_scale(acc, skip, rng)
    target = 64.0 if skip is not None else 120.0
    return scale_for(target / positive_level(acc, 97), 65535)


def build_weight_set(label, volume):
    """Weights and scales of one set, with scales fitted layer by layer to the volume."""
    rng = np.random.default_rng(SET_SEEDS[label])
    weight_set = model.WeightSet({}, {}, {}, {})
    outputs = {"IN": volume.astype(np.int64)}
    for position, layer in enumerate(model.LAYERS):
        roles = [EXTREME_ROLES[(channel + 3 * position) % len(EXTREME_ROLES)]
                 for channel in range(layer.outputs)]
        if label == "A":
            weights = random_weights(rng, layer, 24, -1, 3)
        elif label == "B":
            weights = random_weights(rng, layer, 70, -4, 10)
        else:
            weights = np.stack([extreme_weights(rng, layer, roles[channel])
                                for channel in range(layer.outputs)])
        weight_set.weights[layer.name] = weights

        source = outputs[layer.source]
        shape_out = model.layer_output_shape(layer, source.shape[1:])
        acc = model.accumulate(source, weights, *model.layer_tables(layer, source.shape[1:], shape_out))
        skip = outputs[layer.skip] if layer.skip else None

        multipliers, shifts = [], []
        for channel in range(layer.outputs):
            channel_skip = skip[channel] if skip is not None else None
            if label == "A":
                target = 64.0 if skip is not None else 120.0
                scale = scale_for(target / positive_level(acc[channel], 97), 65535)
            elif label == "B":
                target = 56.0 if skip is not None else 110.0
                scale = scale_for(target / positive_level(acc[channel], 95), 4095)
            else:
                scale = extreme_scale(roles[channel], acc[channel], channel_skip, rng)
            multipliers.append(scale[0])
            shifts.append(scale[1])
        weight_set.multipliers[layer.name] = np.array(multipliers, dtype=np.int64)
        weight_set.shifts[layer.name] = np.array(shifts, dtype=np.int64)

        # Set C fills the ignored bits of every scale field.
        if label == "C":
            weight_set.spare[layer.name] = rng.integers(0, 1 << 11, size=layer.outputs)
        else:
            weight_set.spare[layer.name] = np.zeros(layer.outputs, dtype=np.int64)

        outputs[layer.name] = model.requantize(acc, weight_set.multipliers[layer.name],
                                               weight_set.shifts[layer.name], skip)
    return weight_set


def build_cases():
    inputs = {name: case_input(name, height, seed) for name, height, _, seed in CASES}
    weight_sets = {label: build_weight_set(label, inputs[case])
                   for label, case in CALIBRATION_CASE.items()}
    cases = []
    for name, height, label, _ in CASES:
        accumulators, outputs = model.run_network(inputs[name], weight_sets[label])
        cases.append({"name": name, "height": height, "set": label,
                      "weights": weight_sets[label], "input": inputs[name],
                      "accumulators": accumulators, "outputs": outputs})
    return cases


# ACTIVITY

def activity(case):
    """Per layer: zeros, saturated 127s, rounded values beyond either end, and visible ties."""
    rows = []
    weight_set = case["weights"]
    for layer in model.LAYERS:
        acc = case["accumulators"][layer.name]
        value = case["outputs"][layer.name]
        product = acc * model.channel_view(weight_set.multipliers[layer.name], acc.ndim)
        shift = model.channel_view(weight_set.shifts[layer.name], acc.ndim)
        rounded, tie = model.round_shift(product, shift)
        floor = product >> np.broadcast_to(shift, product.shape)
        visible = tie & (floor >= 0) & (floor <= 126)
        if layer.skip:
            visible &= floor + case["outputs"][layer.skip] <= 126
        rows.append({
            "layer": layer.name,
            "values": value.size,
            "zero": float(np.mean(value == 0)),
            "full": float(np.mean(value == 127)),
            "distinct": int(np.unique(value).size),
            "over": int(np.sum(rounded > 127)),
            "under": int(np.sum(rounded < -128)),
            "tie_even": int(np.sum(visible & (floor % 2 == 0))),
            "tie_odd": int(np.sum(visible & (floor % 2 == 1))),
            "low": int(acc.min()),
            "high": int(acc.max()),
        })
    return rows


def check_activity(case, rows):
    problems = []
    for row in rows:
        middle = 1.0 - row["zero"] - row["full"]
        if middle < 0.2 or row["distinct"] < 32:
            problems.append(f"{case['name']} {row['layer']}: outputs not spread "
                            f"({row['zero']:.0%} zero, {row['full']:.0%} at 127, "
                            f"{row['distinct']} distinct)")
    if case["set"] == "C":
        shifts = np.concatenate([case["weights"].shifts[layer.name] for layer in model.LAYERS])
        totals = {key: sum(row[key] for row in rows)
                  for key in ("over", "under", "tie_even", "tie_odd")}
        for key, count in totals.items():
            if count == 0:
                problems.append(f"{case['name']}: no output of kind {key}")
        if max(row["high"] for row in rows) < 1 << 21 or min(row["low"] for row in rows) > -(1 << 21):
            problems.append(f"{case['name']}: no accumulator beyond 2^21 of both signs")
        for shift in (0, 31):
            if shift not in shifts:
                problems.append(f"{case['name']}: no channel with S = {shift}")
    return problems


# FILES

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(case):
    folder = CASE_DIR / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    memory = model.weight_memory(case["weights"])
    (folder / "weights.hex").write_text(hex_lines(model.load_beats(memory), 16))
    (folder / "input.hex").write_text(hex_lines(model.volume_beats(case["input"]), 16))
    (folder / "expected.hex").write_text(hex_lines(model.volume_beats(case["outputs"]["L7"]), 16))
    (folder / "quads.hex").write_text(hex_lines([case["height"] // 4], 2))


def verify_case(case):
    folder = CASE_DIR / case["name"]
    expected = {"weights.hex": (4584, 16), "input.hex": (case["height"] * 512, 16),
                "expected.hex": (case["height"] * 512, 16), "quads.hex": (1, 2)}
    for file, (count, digits) in expected.items():
        lines = (folder / file).read_text().splitlines()
        if len(lines) != count or any(len(line) != digits for line in lines):
            raise AssertionError(f"{folder.name}/{file}: not {count} lines of {digits} hex digits")
    beats = [int(line, 16) for line in (folder / "expected.hex").read_text().split()]
    if beats != model.volume_beats(case["outputs"]["L7"]):
        raise AssertionError(f"{folder.name}/expected.hex does not read back")


def readme(cases, tables):
    lines = [
        "Test cases",
        "==========",
        "",
        f"These cases are written by ``{COMMAND}``, which ``make model``",
        "runs after the model's self-checks. The generator is deterministic, and",
        "its output is committed. Regenerate the cases after any change of the",
        "model rather than editing a file.",
        "",
        "Every case folder holds four files for ``$readmemh``:",
        "",
        "================ =============== ==================================================",
        "file             lines           content",
        "================ =============== ==================================================",
        "``weights.hex``  4,584           weight load beats in load order, 16 hex digits",
        "``input.hex``    H x 512         cost beats in port order, 16 hex digits",
        "``expected.hex`` H x 512         expected ``agg`` beats in port order, 16 hex digits",
        "``quads.hex``    1               QUADS = H / 4, 2 hex digits",
        "================ =============== ==================================================",
        "",
        "Beat ``512*y + 32*x + d`` of a volume holds channel c in bits ``8c+7 .. 8c``.",
        "Beat ``4a + n`` of a load holds bits ``64n+63 .. 64n`` of weight word a.",
        "",
        "Cases",
        "-----",
        "",
        "========== ==== ====== =============================================================",
        "case       H    set    purpose",
        "========== ==== ====== =============================================================",
        "workload   24   A      sustained workload with random inputs, long enough for the",
        "                       steady-state job order",
        "h4a        4    A      shortest strip, other random inputs",
        "h8b        8    B      other weights, and scales with M below 4,096",
        "extreme    4    C      inputs of -128 and 127 only, weights at the INT8 limits,",
        "                       accumulators beyond 2^21 of both signs, rounding ties",
        "                       with odd and even quotients, saturation at both ends,",
        "                       S = 0 and S = 31, nonzero ignored scale bits",
        "========== ==== ====== =============================================================",
        "",
        "Set A has Gaussian weights (standard deviation 24) and scales with M of 2^15 or",
        "more. Set B has wider weights (standard deviation 70). In set C every output",
        "channel has one role: all weights 127 or all -128 with S = 31, ties, S = 0",
        "with three weights of 1 or -1, saturation, or random weights. Its input",
        "holds a block of -128 and a block of 127 through all rows and channels.",
        "",
        "Activity",
        "--------",
        "",
        "Share of output values at 0 and at 127, distinct values, rounded values",
        "above 127 and below -128 before ReLU, ties that decide an output (the",
        "quotient before rounding is even or odd), and the accumulator range.",
        "",
    ]
    for case, rows in zip(cases, tables):
        lines += [f"``{case['name']}``", ""]
        lines += activity_table(rows)
        lines.append("")
    return "\n".join(lines)


def activity_table(rows):
    header = ("layer", "values", "at 0", "at 127", "distinct", "> 127", "< -128",
              "tie even", "tie odd", "acc min", "acc max")
    body = [(row["layer"], f"{row['values']:,}", f"{row['zero']:.1%}", f"{row['full']:.1%}",
             str(row["distinct"]), f"{row['over']:,}", f"{row['under']:,}",
             f"{row['tie_even']:,}", f"{row['tie_odd']:,}", f"{row['low']:,}", f"{row['high']:,}")
            for row in rows]
    widths = [max(len(item[column]) for item in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for item in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(item, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    cases = build_cases()
    tables = [activity(case) for case in cases]
    problems = [problem for case, rows in zip(cases, tables) for problem in check_activity(case, rows)]
    for case, rows in zip(cases, tables):
        print(f"{case['name']}: H = {case['height']}, weight set {case['set']}")
        print("\n".join(activity_table(rows)))
    if problems:
        print("\n".join(problems))
        return 1
    for case in cases:
        write_case(case)
        verify_case(case)
    (CASE_DIR / "README.rst").write_text(readme(cases, tables))
    print(f"wrote {len(cases)} cases to {CASE_DIR.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
