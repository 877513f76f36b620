#!/usr/bin/env python3
"""Generate the bench cases in tests/cases from fixed seeds.

Every file written here is generated: run this script again rather than
editing a case. The hex files carry no comment because $readmemh reads them
as they are, so each case's summary.txt says where they come from.
"""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dpm_model import (NONE32, NUM_MACS_VALUES, PARTS, Stripe, evaluate,  # noqa: E402
                       run_stripe, simulate)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"


class Random:
    """splitmix64, so that the cases do not depend on the numpy version"""

    GAMMA = np.uint64(0x9E3779B97F4A7C15)

    def __init__(self, seed):
        self.state = np.uint64(seed)

    def bits(self, count):
        steps = np.arange(1, count + 1, dtype=np.uint64)
        z = self.state + steps * self.GAMMA
        self.state = z[-1] if count else self.state
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        return z ^ (z >> np.uint64(31))

    def integers(self, low, high, shape=()):
        count = int(np.prod(shape)) if shape else 1
        values = (self.bits(count) % np.uint64(high - low)).astype(np.int64) + low
        return values.reshape(shape) if shape else int(values[0])

    def choice(self, options):
        return options[self.integers(0, len(options))]


def features(random, height, width, last_channel=False):
    cells = random.integers(0, 256, (height, width, 32))
    if not last_channel:
        cells[..., 31] = 0
    return cells


def random_filters(random):
    return random.integers(-128, 128, (512, 32))


def random_costs(random):
    return [(random.integers(16, 256), random.integers(-128, 128),
             random.integers(16, 256), random.integers(-128, 128)) for _ in range(PARTS)]


def make_stripe(random, width, height, **settings):
    part = settings.pop("part_cells", None)
    root = settings.pop("root_cells", None)
    if part is None:
        part = features(random, height, width)
    if root is None:
        root = features(random, (height + 1) // 2, (width + 1) // 2)
    stripe = Stripe(width, height, part, root, part_seed=random.integers(1, 1 << 16),
                    root_seed=random.integers(1, 1 << 16), ready_seed=random.integers(1, 1 << 16))
    for name, value in settings.items():
        assert hasattr(stripe, name), name
        setattr(stripe, name, value)
    return stripe


def set_threshold(stripe, filters, count, threshold=0):
    """Place each component's bias so that about count positions of it pass."""
    function = evaluate(stripe, filters)
    bias = []
    for component in range(2):
        ranked = np.sort(function.partial[component].ravel())[::-1]
        pick = ranked[min(count, ranked.size) - 1]
        bias.append(int(np.clip(threshold - pick, -32768, 32767)))
    stripe.threshold = threshold
    stripe.bias = tuple(bias)


def spread_anchors(random):
    return [(random.integers(0, 15), random.integers(0, 7)) for _ in range(PARTS)]


# cases

def case_workload():
    random = Random(101)
    filters = random_filters(random)
    stripe = make_stripe(random, 20, 12, shift=6, level=2, anchors=spread_anchors(random),
                         costs=random_costs(random), mask=(0x1FF, 0x0F3))
    set_threshold(stripe, filters, 24, threshold=1000)
    return filters, [stripe]


def case_gaps():
    random = Random(202)
    filters = random_filters(random)
    stripes = []
    for width, height, part_gap, root_gap, root_first in ((9, 7, 0x3, 0x7, 13), (7, 5, 0x1, 0xF, 40)):
        stripe = make_stripe(random, width, height, shift=6, level=1, anchors=spread_anchors(random),
                             costs=random_costs(random), mask=(0x1FF, 0x1AB),
                             part_first_valid=-25, part_gap_mask=part_gap,
                             root_first_valid=root_first, root_gap_mask=root_gap, ready_mask=0x0003)
        set_threshold(stripe, filters, 10, threshold=-200)
        stripes.append(stripe)
    return filters, stripes


def case_backpressure():
    random = Random(303)
    filters = random_filters(random)
    stripe = make_stripe(random, 9, 13, shift=7, level=3, anchors=spread_anchors(random),
                         costs=random_costs(random), threshold=-32768, bias=(-500, 700),
                         ready_mask=0x0005, ready_low_start=6000, ready_low_end=1 << 31)

    # end the window some cycles after the store stall begins at the slowest MAC count
    function = evaluate(stripe, filters)
    stall_start = 0
    for num_macs in NUM_MACS_VALUES:
        trace = simulate(stripe, function, num_macs, stop=120000)
        assert trace.stalls["store"] > 0
        stall_start = max(stall_start, trace.store_stall_start)
    stripe.ready_low_end = stall_start + 2000
    return filters, [stripe]


def case_saturate():
    random = Random(404)
    filters = np.zeros((512, 32), dtype=np.int64)
    filters[0:60] = 127
    filters[60:120] = -128
    for p in range(PARTS):
        base = 120 + 36 * p
        filters[base:base + 36] = 127 if p < 4 else -128
    filters[:, 31] = random.integers(-128, 128, (512,))

    costs = [(0, -128, 0, -128)] * 4 + [(255, 0, 200, 0), (1, 1, 1, -1), (3, 3, 0, 0), (9, -9, 4, 4),
                                         (0, 0, 0, 0)]
    anchors = [(0, 0), (14, 6), (3, 5), (8, 2), (1, 1), (14, 0), (0, 6), (7, 3), (2, 4)]

    full = np.full((4, 6, 32), 255)
    saturated = make_stripe(random, 6, 4, part_cells=full, root_cells=np.full((2, 3, 32), 255),
                            shift=0, level=5, anchors=anchors, costs=costs, mask=(0x00F, 0x1F0),
                            bias=(32767, -32768), threshold=-32768)

    part = features(random, 5, 5, last_channel=True)
    part[:2] //= 64
    root = features(random, 3, 3, last_channel=True)
    root[:1] //= 64
    mixed = make_stripe(random, 5, 5, part_cells=part, root_cells=root, shift=4, level=6,
                        anchors=anchors, costs=costs, mask=(0x1FF, 0x1FF), bias=(-20000, 20000),
                        threshold=-32768, ready_mask=0x0001)
    return filters, [saturated, mixed]


def case_wide():
    random = Random(505)
    filters = random_filters(random)
    anchors = [(14, 6), (15, 6), (14, 7), (15, 7), (15, 0), (0, 6), (14, 0), (1, 7), (0, 0)]
    stripe = make_stripe(random, 64, 12, shift=6, level=4, anchors=anchors,
                         costs=random_costs(random), mask=(0x1FF, 0x16D))
    # every position passes unsaturated, so that the score of every store entry is compared
    set_threshold(stripe, filters, stripe.root_width * stripe.root_height, threshold=-30000)
    return filters, [stripe]


def case_one_row():
    random = Random(606)
    filters = random_filters(random)
    stripes = []
    for width, height in ((1, 1), (20, 1), (1, 140), (3, 2)):
        stripe = make_stripe(random, width, height, shift=5, level=0, anchors=spread_anchors(random),
                             costs=random_costs(random), mask=(0x1FF, 0x0FF))
        set_threshold(stripe, filters, max(1, (width + 1) // 2), threshold=100)
        stripes.append(stripe)
    return filters, stripes


def case_framing():
    random = Random(707)
    filters = random_filters(random)
    broken = make_stripe(random, 6, 6, shift=6, level=1, anchors=spread_anchors(random),
                         costs=random_costs(random), error_beat=(3 * 6 + 2) * 4 + 1)
    normal = make_stripe(random, 6, 4, shift=6, level=1, anchors=spread_anchors(random),
                         costs=random_costs(random))
    set_threshold(normal, filters, 3, threshold=0)
    return filters, [broken, normal]


def beat_cycle(stripe, filters, row, column, beat):
    """Cycle in which the part stream accepts one beat, the same at every MAC count."""
    function = evaluate(stripe, filters)
    index = 4 * (row * stripe.width + column) + beat
    cycles = set()
    for num_macs in NUM_MACS_VALUES:
        trace = simulate(stripe, function, num_macs)
        cycles.add(trace.accepts[index][0])
    assert len(cycles) == 1
    return cycles.pop()


def case_core_reset():
    random = Random(808)
    filters = random_filters(random)

    cut = make_stripe(random, 5, 3, shift=6, level=2, anchors=spread_anchors(random),
                      costs=random_costs(random), threshold=-32768, core_reset_length=3)
    cut.core_reset_cycle = beat_cycle(cut, filters, 1, 1, 2)

    after = make_stripe(random, 4, 3, shift=6, level=2, anchors=spread_anchors(random),
                        costs=random_costs(random))
    set_threshold(after, filters, 2, threshold=0)

    waiting = make_stripe(random, 4, 3, shift=6, level=2, anchors=spread_anchors(random),
                          costs=random_costs(random), threshold=-32768, ready_low_start=500,
                          ready_low_end=9000, core_reset_cycle=8000, core_reset_length=5)
    function = evaluate(waiting, filters)
    for num_macs in NUM_MACS_VALUES:
        trace = simulate(waiting, function, num_macs, stop=8001)
        assert trace.fifo_left == 8 and not trace.beats

    last = make_stripe(random, 3, 2, shift=6, level=2, anchors=spread_anchors(random),
                       costs=random_costs(random), ready_mask=0x0003)
    set_threshold(last, filters, 2, threshold=0)
    return filters, [cut, after, waiting, last]


def case_small(seed, sizes):
    random = Random(seed)
    filters = random_filters(random)
    stripes = []
    for width, height in sizes:
        stripe = make_stripe(random, width, height, shift=6, level=7, anchors=spread_anchors(random),
                             costs=random_costs(random), mask=(0x1FF, 0x155))
        set_threshold(stripe, filters, 2, threshold=50)
        stripes.append(stripe)
    return filters, stripes


def case_early_stream():
    random = Random(1111)
    filters = random_filters(random)
    first = make_stripe(random, 16, 4, shift=6, level=8, anchors=spread_anchors(random),
                        costs=random_costs(random))
    set_threshold(first, filters, 6, threshold=0)
    second = make_stripe(random, 6, 4, shift=6, level=9, anchors=spread_anchors(random),
                         costs=random_costs(random), part_first_valid=-100000,
                         root_first_valid=-100000)
    set_threshold(second, filters, 3, threshold=0)
    return filters, [first, second]


def slot_estimate(width, height):
    return 324 * width * height + 120 * ((width + 1) // 2) * ((height + 1) // 2)


def case_random():
    random = Random(1212)
    filters = random_filters(random)

    # redraw the sizes until the run stays within its share of the bench time
    while True:
        count = random.integers(3, 5)
        sizes = [(random.integers(1, 25), random.integers(1, 11)) for _ in range(count)]
        if sum(slot_estimate(w, h) for w, h in sizes) <= 50000:
            break

    stripes = []
    for width, height in sizes:
        stripe = make_stripe(random, width, height, part_cells=None,
                             root_cells=None, shift=random.integers(3, 10),
                             level=random.integers(0, 16), anchors=spread_anchors(random),
                             costs=random_costs(random),
                             mask=(random.integers(0, 512), random.integers(0, 512)),
                             part_first_valid=random.integers(-40, 40),
                             part_gap_mask=random.choice([0, 1, 3, 7]),
                             root_first_valid=random.integers(-40, 40),
                             root_gap_mask=random.choice([0, 1, 3, 7, 15]),
                             ready_mask=random.choice([0, 1, 3, 0x8001]))
        stripe.part_cells[..., 31] = random.integers(0, 256, stripe.part_cells.shape[:2])
        positions = stripe.root_width * stripe.root_height
        set_threshold(stripe, filters, random.integers(1, positions + 1),
                      threshold=random.integers(-2000, 2000))
        stripes.append(stripe)
    return filters, stripes


CASES_TABLE = {
    "workload": case_workload,
    "gaps": case_gaps,
    "backpressure": case_backpressure,
    "saturate": case_saturate,
    "wide": case_wide,
    "one_row": case_one_row,
    "framing": case_framing,
    "core_reset": case_core_reset,
    "fabric_reset": lambda: case_small(909, ((4, 2), (5, 3))),
    "commits": lambda: case_small(1010, ((6, 2), (3, 3))),
    "early_stream": case_early_stream,
    "random": case_random,
}


NOTES = {
    "workload": "One 20 by 12 stripe with no gaps and detect_tready always high.",
    "gaps": "Gaps on both streams, random detect_tready, and part beats waiting before cycle 0.",
    "backpressure": "Every position passes. detect_tready is low from cycle 6000 to the end of the "
                    "window in stripes.hex, so sweeps wait on the full FIFO and the sequencer takes "
                    "store stalls at row 12.",
    "saturate": "Stripe 0 saturates every response and both scores at both limits. Stripe 1 mixes "
                "saturated and exact values and uses channel 31.",
    "wide": "Anchors at ax 14 and 15 and ay 6 and 7. Parts 2, 3 and 7 have ay 7 and add nothing. "
            "Every root position passes for both components with an unsaturated score, so every "
            "partial-score entry, root columns 0 to 31, reaches the detection port.",
    "one_row": "Stripes of 1 by 1, 20 by 1, 1 by 140 (row counts past 127) and 3 by 2.",
    "framing": "Part beat 81 of stripe 0 (beat 1 of cell (2, 3)) carries tlast and aborts the stripe. "
               "The remaining beats of stripe 0 are not presented again.",
    "core_reset": "The core reset of stripe 0 starts in the cycle in which beat 2 of part cell (1, 1) "
                  "is presented. "
                  "Stripe 2 is reset inside its detect_tready low window with the FIFO full. "
                  "Stream stimulus stops at each reset.",
    "fabric_reset": "Ordinary small stripes for the fabric reset run.",
    "commits": "Ordinary small stripes for the commit run.",
    "early_stream": "A 16 by 4 stripe, then a 6 by 4 stripe whose beats wait from long before its start.",
    "random": "Random sizes and configuration, sizes drawn again until the run stays short.",
}


# files

def stripe_words(stripe, part_index, root_index):
    words = [0] * 64
    words[0] = stripe.width | stripe.height << 8 | stripe.level << 16 | stripe.shift << 24
    words[1] = stripe.threshold & 0xFFFF
    words[2] = (stripe.bias[0] & 0xFFFF) | (stripe.bias[1] & 0xFFFF) << 16
    words[3] = stripe.mask[0] | stripe.mask[1] << 16
    for p in range(PARTS):
        ax, ay = stripe.anchors[p]
        a, b, c, d = stripe.costs[p]
        words[4 + p] = ax | ay << 8
        words[13 + p] = a | (b & 0xFF) << 8 | c << 16 | (d & 0xFF) << 24
    words[22] = stripe.part_first_valid & NONE32
    words[23] = stripe.part_gap_mask | stripe.part_seed << 16
    words[24] = stripe.root_first_valid & NONE32
    words[25] = stripe.root_gap_mask | stripe.root_seed << 16
    words[26] = stripe.ready_mask | stripe.ready_seed << 16
    words[27] = stripe.ready_low_start
    words[28] = stripe.ready_low_end
    words[29] = stripe.error_beat
    words[30] = stripe.core_reset_cycle
    words[31] = stripe.core_reset_length
    words[32] = part_index
    words[33] = root_index
    assert all(0 <= word <= NONE32 for word in words)
    return words


def cell_line(cell):
    return "".join(f"{int(value) & 0xFF:02x}" for value in cell[::-1])


def build_case(name):
    filters, stripes = CASES_TABLE[name]()
    files = {}
    words, part_lines, root_lines = [], [], []
    traces = {num_macs: [] for num_macs in NUM_MACS_VALUES}
    summary = [f"Case {name}, generated by {GENERATOR} from fixed seeds.",
               "The hex files are generated too and must not be edited.",
               "Cycles count from cycle 0 of each stripe. The end cycle is the cycle in which",
               "the end-of-stripe beat leaves the detection port.", "", NOTES[name], ""]
    figures = {}

    for index, stripe in enumerate(stripes):
        words += stripe_words(stripe, len(part_lines), len(root_lines))
        part_lines += [cell_line(cell) for cell in stripe.part_cells.reshape(-1, 32)]
        root_lines += [cell_line(cell) for cell in stripe.root_cells.reshape(-1, 32)]

        function = evaluate(stripe, filters)
        summary.append(f"stripe {index}: W {stripe.width}, H {stripe.height}, level {stripe.level}, "
                       f"shift {stripe.shift}, threshold {stripe.threshold}, bias {stripe.bias[0]} "
                       f"{stripe.bias[1]}, mask {stripe.mask[0]:03x} {stripe.mask[1]:03x}")
        summary.append(f"  positions passing: {int(function.passes[0].sum())} of component 0, "
                       f"{int(function.passes[1].sum())} of component 1")
        for num_macs in NUM_MACS_VALUES:
            trace = run_stripe(stripe, function, num_macs)
            for cycle, tlast, data in trace.beats:
                traces[num_macs].append(index << 120 | cycle << 88 | tlast << 64 | data)
            stripe_cycles = trace.end_cycle - trace.first_part_beat + 1
            figures[(index, num_macs)] = (trace, stripe_cycles)
            stalls = ", ".join(f"{key} {value}" for key, value in trace.stalls.items())
            last_slot = "none" if trace.last_slot is None else trace.last_slot
            summary.append(f"  NUM_MACS {num_macs}: end cycle {trace.end_cycle}, "
                           f"detections {trace.detections}, aborted {int(trace.aborted)}, "
                           f"slots {trace.slots}, last slot {last_slot}, "
                           f"stall counter {sum(trace.stalls.values())} ({stalls}), "
                           f"stripe_cycles {stripe_cycles}")
        summary.append("")

    files["stripes.hex"] = "".join(f"{word:08x}\n" for word in words)
    files["part.hex"] = "".join(line + "\n" for line in part_lines)
    files["root.hex"] = "".join(line + "\n" for line in root_lines)
    files["filters.hex"] = "".join(cell_line(cell) + "\n" for cell in filters)
    for num_macs in NUM_MACS_VALUES:
        lines = [f"{value:032x}\n" for value in traces[num_macs]]
        files[f"trace_{num_macs}.hex"] = "".join(lines) + "f" * 32 + "\n"
    files["summary.txt"] = "\n".join(summary).rstrip() + "\n"
    return files, figures


def write_cases(folder, names=None):
    folder = Path(folder)
    report = {}
    for name in names or CASES_TABLE:
        files, figures = build_case(name)
        target = folder / name
        target.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (target / file_name).write_text(text)
        report[name] = figures
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASES))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    start = time.time()
    report = write_cases(args.out, args.names)
    for name, figures in report.items():
        for (index, num_macs), (trace, stripe_cycles) in sorted(figures.items()):
            line = f"{name:13s} stripe {index} NUM_MACS {num_macs}: end-of-stripe beat at cycle {trace.end_cycle}"
            if name == "workload":
                line += f", stripe_cycles {stripe_cycles}"
            print(line)
    print(f"{len(report)} cases in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
