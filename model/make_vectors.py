#!/usr/bin/env python3
"""Model vector generator."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import jep_model as model  # noqa: E402

CASES = 64
DEFAULT_SEED = 1554
DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_vectors.hex"

CONFIG = model.Config(
    eta_mask=0xBD,
    thresholds=(
        model.Threshold(10, False),
        model.Threshold(50, True),
        model.Threshold(200, False),
        model.Threshold(700, True),
        model.Threshold(1500, False),
        model.Threshold(3000, True),
        model.Threshold(2031, False),
        model.Threshold(16382, True),
    ),
    coefficients=(
        model.Coefficient(2047, -2048),
        model.Coefficient(2047, -1800),
        model.Coefficient(1500, 1024),
        model.Coefficient(-1024, 2047),
        model.Coefficient(-2048, 2047),
        model.Coefficient(-2048, -512),
        model.Coefficient(1800, -1700),
        model.Coefficient(-1500, 1900),
    ),
    # two corners and an edge of lane 0, an inner and a core element of lane 2, all of lane 9
    element_masks=(0xC1, 0x00, 0x22, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0xFF, 0x00),
)

MAX_ELEMENT = 508


class Map:
    """Element map under construction, turned into towers at the end."""

    def __init__(self):
        self.elements = [[0] * model.ETAS for _ in range(model.LANES)]

    def put(self, eta, phi, value):
        self.elements[phi][eta] = value
        return self

    def towers(self, rng=None):
        words = []
        for phi in range(model.LANES):
            for eta in range(model.ETAS):
                words.append(element_tower(self.elements[phi][eta], rng))
        return words


def element_tower(value, rng=None):
    """A tower whose element is value; 1023 is made by a saturated byte."""
    if value == model.SATURATED_ELEMENT:
        if rng is None:
            return model.tower(255, 0)
        return rng.choice([model.tower(255, rng.randrange(256)), model.tower(rng.randrange(256), 255)])
    if not 0 <= value <= MAX_ELEMENT:
        raise ValueError(f"element {value} cannot be made")
    low = max(0, value - 254)
    high = min(254, value)
    em = rng.randint(low, high) if rng else high
    return model.tower(em, value - em)


# Hand-made maps

def flat_pair_eta():
    return Map().put(3, 4, 50).put(4, 4, 50)


def flat_pair_phi():
    return Map().put(3, 4, 50).put(3, 5, 50)


def many_peaks():
    peaks = [(2, 1), (4, 1), (2, 3), (4, 3), (2, 5), (4, 5), (2, 7), (4, 7)]
    board = Map()
    for index, (eta, phi) in enumerate(peaks):
        board.put(eta, phi, 480 - 30 * index)
    return board


def peak(eta, phi, inner_total, ring):
    """Peak at (eta, phi): inner_total spread over its 2x2, ring on the other 12 of its 4x4."""
    board = Map()
    inner = [(eta, phi), (eta + 1, phi), (eta, phi + 1), (eta + 1, phi + 1)]
    for index, (cell_eta, cell_phi) in enumerate(inner):
        board.put(cell_eta, cell_phi, inner_total // 4 + (1 if index < inner_total % 4 else 0))
    for dphi in range(-1, 3):
        for deta in range(-1, 3):
            if (eta + deta, phi + dphi) not in inner:
                board.put(eta + deta, phi + dphi, ring)
    return board


def cluster_peak(eta, phi, total):
    """Peak with 2x2 sum total and a ring that lifts its 4x4 sum above it."""
    ring = max(0, min(5, total // 4 - 1))
    return peak(eta, phi, total, ring)


def window_peak(eta, phi, total):
    """Peak with 4x4 sum total, its 2x2 sum well below it."""
    ring = total // 20
    while (total - 12 * ring + 3) // 4 > MAX_ELEMENT:
        ring += 1
    if (total - 12 * ring) // 4 <= ring:
        raise ValueError(f"no peak with window sum {total}")
    return peak(eta, phi, total - 12 * ring, ring)


def check_peak(board, eta, phi, cluster=None, window=None):
    elements = model.mask_elements(board.elements, CONFIG.element_masks)
    clusters = model.cluster_map(elements)
    assert model.is_local_maximum(clusters, eta, phi), (eta, phi)
    if cluster is not None:
        assert clusters[phi][eta] == cluster, (clusters[phi][eta], cluster)
    if window is not None:
        assert model.window_sum(elements, eta, phi) == window, (model.window_sum(elements, eta, phi), window)


def threshold_cases():
    """Each threshold at its value (fails) and one above (passes), reachable values allowed."""
    cases = []
    for index, threshold in enumerate(CONFIG.thresholds):
        kind = "window" if threshold.window else "cluster"
        for offset, side in ((0, "at"), (1, "above")):
            target = threshold.value + offset
            if not threshold.window and target <= 4 * MAX_ELEMENT:
                board = cluster_peak(3, 4, target)
                check_peak(board, 3, 4, cluster=target)
            elif threshold.window and target <= 16 * MAX_ELEMENT - 128:
                board = window_peak(3, 4, target)
                check_peak(board, 3, 4, window=target)
            elif offset == 1:
                corner = (2, 1) if index % 2 == 0 else (5, 8)
                board = Map().put(*corner, model.SATURATED_ELEMENT)
                side = "saturated"
            else:
                board = window_peak(3, 4, 8000) if threshold.window else cluster_peak(3, 4, 4 * MAX_ELEMENT)
                check_peak(board, 3, 4)
                side = "below"
            cases.append((f"threshold_{index}_{kind}_{side}", board))
    return cases


# Energy-sum maps

def row_elements(total, etas):
    """Elements of one row summing to total over the given etas."""
    for saturated in range(len(etas) + 1):
        rest = total - saturated * model.SATURATED_ELEMENT
        free = len(etas) - saturated
        if 0 <= rest <= free * MAX_ELEMENT:
            values = [model.SATURATED_ELEMENT] * saturated
            values += [rest // free + (1 if index < rest % free else 0) for index in range(free)] if free else []
            return values
    return None


def row_etas(phi):
    """Etas of row phi that count in the energy sums and are not masked."""
    return [eta for eta in range(model.ETAS)
            if CONFIG.eta_mask >> eta & 1 and not CONFIG.element_masks[phi] >> eta & 1]


def row_map(row_totals):
    """Map with the given R_p (p = 1..8) on the summed, unmasked etas only."""
    board = Map()
    for phi, total in zip(model.ENERGY_PHIS, row_totals):
        etas = row_etas(phi)
        values = row_elements(total, etas)
        if values is None:
            raise ValueError(f"row total {total} cannot be made")
        for eta, value in zip(etas, values):
            board.put(eta, phi, value)
    return board


def full_sums(rows):
    ex = sum(c.cos * r for c, r in zip(CONFIG.coefficients, rows)) >> 10
    ey = sum(c.sin * r for c, r in zip(CONFIG.coefficients, rows)) >> 10
    return ex, ey


def boundary_rows(axis, target):
    """Row sums giving floor sum exactly target on axis ('x' or 'y'), the other axis in range."""
    sign = 1 if target > 0 else -1
    coefficients = [c.cos if axis == "x" else c.sin for c in CONFIG.coefficients]
    active = [index for index, value in enumerate(coefficients) if value * sign > 0]
    for base in list(range(3000, 6140, 7)) + [6 * model.SATURATED_ELEMENT]:
        for tune in active:
            rows = [0] * 8
            for index in active:
                rows[index] = reachable_row(index + 1, base)

            # solve the tuned row for the target, then try its neighbours
            rest = sum(c * r for c, r in zip(coefficients, rows)) - coefficients[tune] * rows[tune]
            estimate = (target * 1024 - rest) // coefficients[tune]
            for value in range(estimate - 3, estimate + 4):
                if value < 0 or row_elements(value, row_etas(tune + 1)) is None:
                    continue
                rows[tune] = value
                ex, ey = full_sums(rows)
                found, other = (ex, ey) if axis == "x" else (ey, ex)
                if found == target and model.EX_MIN <= other <= model.EX_MAX:
                    return rows
    raise ValueError(f"no rows found for E{axis} = {target}")


def reachable_row(phi, total):
    """The largest row sum up to total that row phi can carry."""
    while total > 0 and row_elements(total, row_etas(phi)) is None:
        total -= 1
    return total


def clip_rows(axis, sign):
    coefficients = [c.cos if axis == "x" else c.sin for c in CONFIG.coefficients]
    return [model.SATURATED_ELEMENT * len(row_etas(phi)) if value * sign > 0 else 0
            for phi, value in zip(model.ENERGY_PHIS, coefficients)]


def energy_cases():
    cases = []

    single = [0] * 8
    single[3] = 1234
    assert CONFIG.coefficients[3].cos == -1024
    cases.append(("ex_single_row_cos_minus_1024", row_map(single)))

    floor_rows = [0] * 8
    floor_rows[5] = 5
    cases.append(("ey_floor_of_negative", row_map(floor_rows)))

    for axis in ("x", "y"):
        for sign, label in ((1, "positive"), (-1, "negative")):
            board = row_map(clip_rows(axis, sign))
            if not model.process_crossing(board.towers(), CONFIG).flags & 0b1000:
                raise ValueError(f"E{axis} {label} rows do not clip")
            cases.append((f"e{axis}_clip_{label}", board))

    for axis in ("x", "y"):
        for target, label in ((32767, "at_max"), (32768, "above_max"),
                              (-32768, "at_min"), (-32769, "below_min")):
            cases.append((f"e{axis}_{label}", row_map(boundary_rows(axis, target))))
    return cases


# Random maps

def random_map(rng, style):
    board = Map()
    for phi in range(model.LANES):
        for eta in range(model.ETAS):
            if style == "sparse":
                value = rng.randrange(1, MAX_ELEMENT + 1) if rng.random() < 0.08 else 0
            elif style == "noisy":
                value = rng.randrange(0, 12)
            elif style == "dense":
                value = rng.randrange(0, MAX_ELEMENT + 1)
            elif style == "plateau":
                value = rng.choice([0, 20, 20, 40])
            else:
                value = rng.randrange(0, 120)
                if rng.random() < 0.04:
                    value = model.SATURATED_ELEMENT
            board.put(eta, phi, value)
    return board


def hand_cases():
    cases = [
        ("all_zero", Map()),
        ("flat_pair_eta", flat_pair_eta()),
        ("flat_pair_phi", flat_pair_phi()),
        ("saturated_single", Map().put(3, 4, model.SATURATED_ELEMENT)),
        ("saturated_pair", Map().put(3, 4, model.SATURATED_ELEMENT).put(4, 4, model.SATURATED_ELEMENT)),
        ("saturated_all", None),
        ("saturated_outside_sums", Map().put(0, 10, model.SATURATED_ELEMENT)),
        ("many_peaks", many_peaks()),
        ("equal_separate_peaks", Map().put(2, 2, 300).put(5, 6, 300)),
        ("peak_outside_core", Map().put(6, 5, 400).put(4, 5, 100)),
        ("flat_plateau_2x2", Map().put(3, 3, 60).put(4, 3, 60).put(3, 4, 60).put(4, 4, 60)),
    ]
    return cases + mask_cases()


def masked_positions():
    return [(eta, phi) for phi in range(model.LANES) for eta in range(model.ETAS)
            if CONFIG.element_masks[phi] >> eta & 1]


def mask_cases():
    loaded = Map()
    saturated = Map()
    for eta, phi in masked_positions():
        loaded.put(eta, phi, MAX_ELEMENT)
        saturated.put(eta, phi, model.SATURATED_ELEMENT)
    return [
        ("masked_maximum_neighbour", Map().put(5, 2, 200).put(4, 2, 60)),
        ("masked_saturated_only", saturated),
        ("masked_saturated_beside_live", Map().put(1, 2, model.SATURATED_ELEMENT).put(2, 2, 300)),
        ("masked_elements_loaded", loaded),
    ]


def build_cases(rng):
    # hand-made cases first
    cases = []
    for name, board in hand_cases():
        if board is None:
            cases.append((name, [model.tower(255, 255)] * model.TOWERS))
        else:
            cases.append((name, board.towers(rng)))
    for name, board in threshold_cases() + energy_cases():
        cases.append((name, board.towers(rng)))

    # fill up with random maps
    styles = ["sparse", "noisy", "dense", "plateau", "mixed"]
    index = 0
    while len(cases) < CASES:
        style = styles[index % len(styles)]
        cases.append((f"random_{style}_{index}", random_map(rng, style).towers(rng)))
        index += 1
    return cases


def vector_lines(cases):
    words = [len(cases), CONFIG.eta_mask]
    words += [threshold.register() for threshold in CONFIG.thresholds]
    words += [coefficient.register() for coefficient in CONFIG.coefficients]
    words += list(CONFIG.element_masks)
    # one block of 24 words per case
    results = []
    for name, towers in cases:
        result = model.process_crossing(towers, CONFIG)
        results.append((name, result))
        for word_index in range(22):
            word = 0
            for slot in range(4):
                word |= towers[4 * word_index + slot] << (16 * slot)
            words.append(word)
        words += list(result.vector_words())
    return [f"{word:016x}" for word in words], results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    print(f"make_vectors: seed {args.seed}, {CASES} cases")
    rng = random.Random(args.seed)
    cases = build_cases(rng)
    if len(cases) != CASES:
        raise SystemExit(f"make_vectors: {len(cases)} cases built, {CASES} expected")

    # compute expected results
    lines, results = vector_lines(cases)
    for index, (name, result) in enumerate(results):
        print(f"  case {index:2d} {name:34s} mult {result.mult:06x} roi {result.roi:08x} "
              f"et {result.et:5d} ex {result.ex:6d} ey {result.ey:6d} flags {result.flags:x}")

    # write the file
    header = [
        "// Generated file, do not edit.",
        f"// Command: python3 model/make_vectors.py --seed {args.seed}",
    ]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + lines) + "\n")
    print(f"make_vectors: wrote {len(lines)} words to {args.output}")


if __name__ == "__main__":
    main()
