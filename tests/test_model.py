import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpm_model  # noqa: E402
import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
WORKLOAD_BOUND = 87000
ALL_ONES = (1 << 128) - 1


def read_trace(path):
    beats = []
    for line in path.read_text().split():
        value = int(line, 16)
        if value == ALL_ONES:
            return beats
        beats.append((value >> 120, value >> 88 & 0xFFFFFFFF, value >> 64 & 1, value & (1 << 64) - 1))
    raise AssertionError(f"{path} has no end marker")


# distance transform

COSTS = [(0, 0, 0, 0), (255, 127, 255, 127), (0, -128, 0, -128), (255, -128, 1, 127),
         (1, 1, 1, -1), (16, -7, 200, 33)]


@pytest.mark.parametrize("height,width", [(1, 1), (1, 9), (9, 1), (2, 3), (5, 5), (9, 9), (12, 20), (4, 64)])
def test_separable_transform_equals_brute_force(height, width):
    generator = np.random.default_rng(height * 100 + width)
    drawn = (int(generator.integers(0, 256)), int(generator.integers(-128, 128)),
             int(generator.integers(0, 256)), int(generator.integers(-128, 128)))
    for costs in COSTS + [drawn]:
        for low, high in ((-32768, 32768), (32700, 32768), (-32768, -32700), (-50, 50)):
            response = generator.integers(low, high, (height, width)).astype(np.int64)
            q = dpm_model.row_pass(response, costs[0], costs[1])
            separable = dpm_model.column_pass(q, costs[2], costs[3])
            direct = dpm_model.brute_force_transform(response, *costs)
            assert np.array_equal(separable, direct), (costs, low, high)
            assert q.min() >= -65536 and q.max() <= 65535


def test_transform_saturates_at_both_limits():
    response = np.full((3, 3), 32767, dtype=np.int64)
    assert dpm_model.brute_force_transform(response, 0, -128, 0, -128).max() == 32767
    response = np.full((3, 3), -32768, dtype=np.int64)
    assert dpm_model.brute_force_transform(response, 1, 0, 1, 0).min() == -32768


# slot programs

@pytest.mark.parametrize("num_macs,part_slots,root_slots", [(24, 48, 80), (32, 36, 60), (40, 29, 60)])
def test_slot_programs(num_macs, part_slots, root_slots):
    program = dpm_model.Program(num_macs)
    assert program.part_slots == part_slots
    assert program.root_slots == root_slots
    for slots, cells in ((program.part, 36), (program.root, 60)):
        read = [cell for slot in slots for cell in slot]
        assert read == list(range(cells))
        for slot in slots:
            assert len(slot) <= (2 if num_macs == 40 else 1)
            if len(slot) == 2:
                assert slot[0] % 2 != slot[1] % 2


def test_lfsr_period():
    state = dpm_model.lfsr_seed(0)
    seen = 0
    while True:
        state = dpm_model.lfsr_step(state)
        seen += 1
        if state == 0xACE1:
            break
    assert seen == 65535


# throughput

def test_workload_within_bound():
    filters, stripes = make_cases.case_workload()
    stripe = stripes[0]
    function = dpm_model.evaluate(stripe, filters)
    trace = dpm_model.simulate(stripe, function, 32)
    stripe_cycles = trace.end_cycle - trace.first_part_beat + 1
    assert trace.slots == 84960
    assert stripe_cycles <= WORKLOAD_BOUND


# committed cases

def test_cases_reproduce(tmp_path):
    make_cases.write_cases(tmp_path)
    expected = sorted(path.relative_to(CASES) for name in make_cases.CASES_TABLE
                      for path in (CASES / name).glob("*"))
    produced = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert produced == expected
    for name in produced:
        assert filecmp.cmp(CASES / name, tmp_path / name, shallow=False), f"{name} differs"


@pytest.mark.parametrize("name", sorted(make_cases.CASES_TABLE))
def test_traces_hold_the_passing_positions(name):
    filters, stripes = make_cases.CASES_TABLE[name]()
    for num_macs in dpm_model.NUM_MACS_VALUES:
        beats = read_trace(CASES / name / f"trace_{num_macs}.hex")
        for index, stripe in enumerate(stripes):
            own = [beat for beat in beats if beat[0] == index]
            assert own and own[-1][2] == 1 and sum(beat[2] for beat in own) == 1
            cycles = [beat[1] for beat in own]
            assert cycles == sorted(set(cycles))

            end = own[-1][3]
            aborted = end >> 62 & 1
            detections = [beat[3] for beat in own[:-1]]
            assert end & 0xFFFF == (0 if stripe.core_reset_cycle != dpm_model.NONE32 else len(detections))
            if aborted:
                continue

            function = dpm_model.evaluate(stripe, filters)
            expected = []
            for v in range(stripe.root_height):
                for u in range(stripe.root_width):
                    for component in range(2):
                        if function.passes[component, v, u]:
                            score = int(function.score[component, v, u])
                            expected.append(dpm_model.detection_beat(u, v, stripe.level, component, score))
            assert detections == expected


def test_wide_case_reports_every_store_entry():
    filters, stripes = make_cases.case_wide()
    stripe = stripes[0]
    function = dpm_model.evaluate(stripe, filters)
    assert (stripe.root_height, stripe.root_width) == (6, 32)
    assert function.passes.all()
    assert function.score.min() > -32768 and function.score.max() < 32767


def test_random_small_stripes_keep_the_schedule_claims():
    random = make_cases.Random(4242)
    filters = make_cases.random_filters(random)
    for _ in range(30):
        width, height = random.integers(1, 13), random.integers(1, 15)
        anchors = [(random.integers(0, 16), random.integers(0, 8)) for _ in range(dpm_model.PARTS)]
        stripe = make_cases.make_stripe(
            random, width, height, shift=random.integers(3, 9), anchors=anchors,
            costs=make_cases.random_costs(random), mask=(random.integers(0, 512), random.integers(0, 512)),
            threshold=random.integers(-3000, 3000), part_gap_mask=random.choice([0, 1, 3]),
            root_gap_mask=random.choice([0, 1, 7]), ready_mask=random.choice([0, 1, 3]),
            ready_low_start=random.integers(0, 20000), root_first_valid=random.integers(-5, 300))
        stripe.ready_low_end = stripe.ready_low_start + random.integers(0, 15000)
        function = dpm_model.evaluate(stripe, filters)
        expected = int(function.passes.sum())
        for num_macs in dpm_model.NUM_MACS_VALUES:
            trace = dpm_model.run_stripe(stripe, function, num_macs)
            assert trace.detections == expected
            assert trace.beats[-1][2] & 0xFFFF == expected
