from collections import deque
from dataclasses import dataclass, field

import numpy as np

PART_CELLS = 36
ROOT_CELLS = 60
PARTS = 9
FIFO_DEPTH = 8
RESPONSE_LATENCY = 12
SWEEP_LATENCY = 24
NONE32 = 0xFFFFFFFF
NUM_MACS_VALUES = (24, 32, 40)


def sat16(value):
    return max(-32768, min(32767, value))


def lfsr_step(state):
    carry = state & 1
    state >>= 1
    if carry:
        state ^= 0xB400
    return state


def lfsr_seed(seed):
    return seed if seed else 0xACE1


def part_filter_base(part):
    return 120 + PART_CELLS * part


@dataclass
class Stripe:
    width: int
    height: int
    part_cells: np.ndarray
    root_cells: np.ndarray
    level: int = 0
    shift: int = 0
    threshold: int = 0
    bias: tuple = (0, 0)
    mask: tuple = (0x1FF, 0x1FF)
    anchors: list = field(default_factory=lambda: [(0, 0)] * PARTS)
    costs: list = field(default_factory=lambda: [(0, 0, 0, 0)] * PARTS)
    part_first_valid: int = 0
    part_gap_mask: int = 0
    part_seed: int = 1
    root_first_valid: int = 0
    root_gap_mask: int = 0
    root_seed: int = 2
    ready_mask: int = 0
    ready_seed: int = 3
    ready_low_start: int = 0
    ready_low_end: int = 0
    error_beat: int = NONE32
    core_reset_cycle: int = NONE32
    core_reset_length: int = 0

    @property
    def root_width(self):
        return (self.width + 1) // 2

    @property
    def root_height(self):
        return (self.height + 1) // 2


# functional model

def correlate(cells, weights, out_height, out_width):
    rows, columns = weights.shape[:2]
    padded = np.zeros((out_height + rows - 1, out_width + columns - 1, 32), dtype=np.int64)
    padded[:cells.shape[0], :cells.shape[1]] = cells
    total = np.zeros((out_height, out_width), dtype=np.int64)
    for i in range(rows):
        for j in range(columns):
            total += padded[i:i + out_height, j:j + out_width] @ weights[i, j].astype(np.int64)
    return total


def reduce_response(sums, shift):
    assert sums.min() >= -(1 << 28) and sums.max() < (1 << 28), "S leaves 29 bits"
    return np.clip(sums >> shift, -32768, 32767)


def row_pass(response, a, b):
    height, width = response.shape
    q = np.full((height, width), np.iinfo(np.int64).min, dtype=np.int64)
    for dx in range(-4, 5):
        lo = max(0, -dx)
        hi = min(width, width - dx)
        if lo >= hi:
            continue
        candidate = response[:, lo + dx:hi + dx] - (a * dx * dx + b * dx)
        q[:, lo:hi] = np.maximum(q[:, lo:hi], candidate)
    return q


def column_pass(q, c, d):
    return np.clip(row_pass(q.T, c, d).T, -32768, 32767)


def brute_force_transform(response, a, b, c, d):
    height, width = response.shape
    best = np.full((height, width), np.iinfo(np.int64).min, dtype=np.int64)
    for dy in range(-4, 5):
        for dx in range(-4, 5):
            y0, y1 = max(0, -dy), min(height, height - dy)
            x0, x1 = max(0, -dx), min(width, width - dx)
            if y0 >= y1 or x0 >= x1:
                continue
            cost = a * dx * dx + b * dx + c * dy * dy + d * dy
            candidate = response[y0 + dy:y1 + dy, x0 + dx:x1 + dx] - cost
            best[y0:y1, x0:x1] = np.maximum(best[y0:y1, x0:x1], candidate)
    return np.clip(best, -32768, 32767)


def distance_transform(response, a, b, c, d):
    q = row_pass(response, a, b)
    assert q.min() >= -37356 and q.max() <= 33279, "Q leaves its 17-bit range"
    result = column_pass(q, c, d)
    assert np.array_equal(result, brute_force_transform(response, a, b, c, d)), \
        "separable transform differs from the 81-candidate maximum"
    return q, result


@dataclass
class Function:
    part_response: np.ndarray
    root_response: np.ndarray
    q: np.ndarray
    d: np.ndarray
    partial: np.ndarray
    score: np.ndarray
    passes: np.ndarray


def evaluate(stripe, filters):
    width, height = stripe.width, stripe.height
    assert 1 <= width <= 64 and 1 <= height <= 255
    assert 0 <= stripe.shift <= 15 and 0 <= stripe.level <= 15
    assert all(0 <= ax <= 15 and 0 <= ay <= 7 for ax, ay in stripe.anchors)
    assert stripe.part_cells.shape == (height, width, 32)
    assert stripe.root_cells.shape == (stripe.root_height, stripe.root_width, 32)
    root_width, root_height = stripe.root_width, stripe.root_height
    filters = filters.astype(np.int64)

    part_response = np.zeros((PARTS, height, width), dtype=np.int64)
    for p in range(PARTS):
        base = part_filter_base(p)
        weights = filters[base:base + PART_CELLS].reshape(6, 6, 32)
        sums = correlate(stripe.part_cells, weights, height, width)
        part_response[p] = reduce_response(sums, stripe.shift)

    root_response = np.zeros((2, root_height, root_width), dtype=np.int64)
    for component in range(2):
        weights = filters[ROOT_CELLS * component:ROOT_CELLS * (component + 1)].reshape(6, 10, 32)
        sums = correlate(stripe.root_cells, weights, root_height, root_width)
        root_response[component] = reduce_response(sums, stripe.shift)

    q = np.zeros_like(part_response)
    d = np.zeros_like(part_response)
    for p in range(PARTS):
        q[p], d[p] = distance_transform(part_response[p], *stripe.costs[p])

    partial = np.zeros((2, root_height, root_width), dtype=np.int64)
    for component in range(2):
        partial[component] = root_response[component]
        for p in range(PARTS):
            if not stripe.mask[component] >> p & 1:
                continue
            ax, ay = stripe.anchors[p]
            if ay == 7:
                continue
            for v in range(root_height):
                for u in range(root_width):
                    x, y = 2 * u + ax, 2 * v + ay
                    if x < width and y < height:
                        partial[component, v, u] += d[p, y, x]
    assert partial.min() >= -(1 << 19) and partial.max() < (1 << 19), "P leaves 20 bits"

    bias = np.array(stripe.bias, dtype=np.int64).reshape(2, 1, 1)
    score = np.clip(partial + bias, -32768, 32767)
    passes = score >= stripe.threshold
    return Function(part_response, root_response, q, d, partial, score, passes)


# slot programs

def filter_program(cells, num_macs, root):
    if num_macs == 32 or (num_macs == 40 and root):
        return [[cell] for cell in range(cells)]
    groups = num_macs // 8
    slots = -(-4 * cells // groups)
    program = []
    read = -1
    for j in range(slots):
        if num_macs == 24:
            cell = min((3 * j + 2) // 4, cells - 1)
            program.append([cell] if cell != read else [])
            read = cell
        else:
            last = min((5 * j + 4) // 4, cells - 1)
            new = list(range(max(5 * j // 4, read + 1), last + 1))
            assert len(new) <= 2
            program.append(new)
            read = max(read, last)
    assert read == cells - 1
    return program


class Program:
    def __init__(self, num_macs):
        self.part = filter_program(PART_CELLS, num_macs, False)
        self.root = filter_program(ROOT_CELLS, num_macs, True)
        self.part_slots = len(self.part)
        self.root_slots = len(self.root)

    def position(self, x, y, width, height, root_width, root_height):
        masks = []
        for _ in range(PARTS):
            for cells in self.part:
                mask = 0
                for cell in cells:
                    column, row = x + cell % 6, y + cell // 6
                    if column < width and row < height:
                        mask |= 1 << (column & 1)
                masks.append(mask)
        events = {PARTS * self.part_slots - 1: ("part", None)}
        if x % 2 == 0 and y % 2 == 0:
            for component in range(2):
                for cells in self.root:
                    mask = 0
                    for cell in cells:
                        column, row = x // 2 + cell % 10, y // 2 + cell // 10
                        if column < root_width and row < root_height:
                            mask |= 4
                    masks.append(mask)
                events[len(masks) - 1] = ("root", component)
        return masks, events


# cycle-timed model

IDLE, SEEK, ACTIVE = 0, 1, 2


class StreamInput:
    def __init__(self, width, height, first_valid, gap_mask, seed, error_beat, root):
        self.width = width
        self.height = height
        self.root = root
        self.beats = 4 * width * height
        self.mode = SEEK
        self.beat = 0
        self.column = 0
        self.row = 0
        self.staged = False
        self.staged_column = 0
        self.staged_row = 0
        self.written = 0
        self.next_beat = 0
        self.present_from = first_valid
        self.lfsr = lfsr_seed(seed)
        self.gap_mask = gap_mask
        self.error_beat = error_beat
        self.first_accept = None
        self.accepts = []

    def row_free(self, rows_done):
        if self.root:
            return rows_done >= 2 * self.staged_row - 11
        return rows_done >= self.staged_row - 5

    def write_mask(self):
        return 4 if self.root else 1 << (self.staged_column & 1)

    def cycle(self, t, rows_done):
        """Return (accepted beat or None, write flag) from start-of-cycle state."""
        tready = self.mode != IDLE and not (self.beat == 3 and self.staged)
        tvalid = self.next_beat < self.beats and t >= self.present_from
        write = self.staged and self.row_free(rows_done)
        return (self.next_beat if tready and tvalid else None), write

    def commit(self, t, accepted, write):
        """Apply the cycle's effects; return True on a framing error."""
        if write:
            self.staged = False
            self.written += 1
        if accepted is None:
            return False

        if self.first_accept is None:
            self.first_accept = t
        index = accepted
        self.accepts.append((t, index % 4))
        self.next_beat += 1
        self.lfsr = lfsr_step(self.lfsr)
        self.present_from = t + 1 + (self.lfsr & self.gap_mask)

        tuser = index == 0
        tlast = index % 4 == 3 and (index // 4) % self.width == self.width - 1
        if index == self.error_beat:
            tlast = not tlast

        if self.mode == SEEK:
            if not tuser:
                return False
            if tlast:
                self.mode = IDLE
                return True
            self.mode = ACTIVE
            self.beat = 1
            return False

        if tuser or tlast != (self.beat == 3 and self.column == self.width - 1):
            self.mode = IDLE
            return True
        if self.beat < 3:
            self.beat += 1
            return False
        assert not self.staged
        self.staged = True
        self.staged_column = self.column
        self.staged_row = self.row
        self.beat = 0
        self.column += 1
        if self.column == self.width:
            self.column = 0
            self.row += 1
            if self.row == self.height:
                self.mode = IDLE
        return False


class Ready:
    def __init__(self, stripe):
        self.mask = stripe.ready_mask
        self.low_start = stripe.ready_low_start
        self.low_end = stripe.ready_low_end
        self.lfsr = lfsr_seed(stripe.ready_seed)

    def cycle(self, t):
        self.lfsr = lfsr_step(self.lfsr)
        if self.low_start <= t < self.low_end:
            return False
        return self.mask == 0 or (self.lfsr & self.mask) != 0


@dataclass
class Trace:
    beats: list
    end_cycle: int
    last_slot: int
    first_slot: int
    slots: int
    stalls: dict
    first_part_beat: int
    detections: int
    aborted: bool
    fifo_full_cycles: int
    sweep_waits: int
    accepts: list
    store_stall_start: int
    fifo_left: int


def detection_beat(u, v, level, component, score):
    return u | v << 8 | level << 16 | component << 20 | (score & 0xFFFF) << 24


def end_beat(count, level, aborted):
    return (count & 0xFFFF) | level << 16 | int(aborted) << 62 | 1 << 63


def output_rows(y, height):
    if y == height - 1:
        return list(range(max(0, y - 4), y + 1))
    if y >= 4:
        return [y - 4]
    return []


def schedule_job(jobs, step, y, start, width, height):
    column = step - 4
    rows = output_rows(y, height) if 0 <= column < width else []
    busy = 9 * (len(rows) + 1)
    jobs.append((start, step, y, column, rows, start + busy + SWEEP_LATENCY))
    return start + busy


def schedule_tail(jobs, y, start, width, height):
    """Steps W to W+3 of row y, back to back."""
    for step in range(width, width + 4):
        start = schedule_job(jobs, step, y, start, width, height)
    return start


def simulate(stripe, function, num_macs, stop=None):
    """Run one stripe from cycle 0. With stop set, the core is reset after that cycle."""
    width, height = stripe.width, stripe.height
    root_width, root_height = stripe.root_width, stripe.root_height
    program = Program(num_macs)

    part = StreamInput(width, height, to_signed32(stripe.part_first_valid), stripe.part_gap_mask,
                       stripe.part_seed, stripe.error_beat, False)
    root = StreamInput(root_width, root_height, to_signed32(stripe.root_first_valid),
                       stripe.root_gap_mask, stripe.root_seed, NONE32, True)
    ready = Ready(stripe)

    positions = [(x, y) for y in range(height) for x in range(width)]
    position = 0
    slot = 0
    masks, events = program.position(0, 0, width, height, root_width, root_height)
    rows_done = 0
    sequencer_done = False
    first_slot = None
    last_slot = None
    slots_issued = 0
    stalls = {"cells": 0, "root cells": 0, "store": 0, "write": 0}

    part_events = deque()
    root_events = deque()
    jobs = deque()
    transform_free = 0
    closes = [None] * root_height

    store = {}
    sweep_row = 0
    sweep_item = 0
    sweep_active = False
    last_sweep_end = -1
    rows_swept = 0
    end_pending = False
    end_pushed = False

    fifo = deque()
    beats = []
    detections = 0
    abort_at = None
    fifo_full_cycles = 0
    sweep_waits = 0
    store_stall_start = None

    t = 0
    while True:
        if stop is not None and t > stop:
            break
        aborted = abort_at is not None and t >= abort_at
        count = len(fifo)

        # stream inputs
        if aborted:
            part_accept = root_accept = None
            part_write = root_write = False
        else:
            part_accept, part_write = part.cycle(t, rows_done)
            root_accept, root_write = root.cycle(t, rows_done)
        write_mask = (part.write_mask() if part_write else 0) | (root.write_mask() if root_write else 0)

        # sequencer
        issue = False
        if not sequencer_done and not aborted:
            reason = None
            if slot == 0:
                x, y = positions[position]
                need = min(y + 5, height - 1) * width + min(x + 5, width - 1) + 1
                if part.written < need:
                    reason = "cells"
                elif x % 2 == 0 and y % 2 == 0:
                    u, v = x // 2, y // 2
                    need = min(v + 5, root_height - 1) * root_width + min(u + 9, root_width - 1) + 1
                    if root.written < need:
                        reason = "root cells"
                    elif rows_swept < v - 5:
                        reason = "store"
            if reason is None and masks[slot] & write_mask:
                reason = "write"
            if reason is None:
                issue = True
            else:
                stalls[reason] += 1
                if reason == "store" and store_stall_start is None:
                    store_stall_start = t

        if issue:
            x, y = positions[position]
            if first_slot is None:
                first_slot = t
            slots_issued += 1
            event = events.get(slot)
            if event is not None:
                if event[0] == "part":
                    part_events.append((t + RESPONSE_LATENCY, x, y))
                else:
                    root_events.append((t + RESPONSE_LATENCY, x // 2, y // 2, event[1]))
            slot += 1
            rows_done_next = rows_done
            if slot == len(masks):
                slot = 0
                position += 1
                if x == width - 1:
                    rows_done_next = y + 1
                if position == len(positions):
                    sequencer_done = True
                    last_slot = t
                else:
                    next_x, next_y = positions[position]
                    masks, events = program.position(next_x, next_y, width, height, root_width, root_height)
        else:
            rows_done_next = rows_done

        push = None
        if not aborted:
            # root responses into the partial-score store
            while root_events and root_events[0][0] == t:
                _, u, v, component = root_events.popleft()
                key = (v % 6, u, component)
                entry = store.get(key)
                assert entry is None or entry["swept"], "partial-score entry reused before its sweep"
                store[key] = {"row": v, "value": int(function.root_response[component, v, u]),
                              "written": t, "done": t, "swept": False}
                if component == 1 and 2 * u == width - 1:
                    transform_free = schedule_tail(jobs, 2 * v, max(t, transform_free), width, height)
            assert not root_events or root_events[0][0] > t

            # transform jobs
            while part_events and part_events[0][0] == t:
                _, x, y = part_events.popleft()
                assert t >= transform_free, f"transform busy at step {x} of row {y}"
                transform_free = schedule_job(jobs, x, y, t, width, height)
                if x == width - 1 and (x % 2 or y % 2):
                    transform_free = schedule_tail(jobs, y, transform_free, width, height)
            assert not part_events or part_events[0][0] > t

            while jobs and jobs[0][0] == t:
                start, step, y, column, rows, complete = jobs.popleft()
                for row in rows:
                    for p in range(PARTS):
                        ax, ay = stripe.anchors[p]
                        if ay == 7:
                            continue
                        du, dv = column - ax, row - ay
                        if du < 0 or dv < 0 or du % 2 or dv % 2:
                            continue
                        u, v = du // 2, dv // 2
                        if u >= root_width or v >= root_height:
                            continue
                        for component in range(2):
                            if not stripe.mask[component] >> p & 1:
                                continue
                            entry = store.get((v % 6, u, component))
                            assert entry is not None and entry["row"] == v and not entry["swept"], \
                                "part maximum reaches an entry that is not open"
                            assert entry["written"] < t, "part maximum before the root response"
                            entry["value"] += int(function.d[p, row, column])
                            entry["done"] = max(entry["done"], complete)
                if column == width - 1:
                    for row in rows:
                        for v in range(root_height):
                            if min(2 * v + 6, height - 1) == row:
                                assert closes[v] is None
                                closes[v] = complete

            # sweep
            if sweep_row < root_height and not sweep_active:
                close = closes[sweep_row]
                if close is not None and t >= close and t > last_sweep_end:
                    sweep_active = True
                    sweep_item = 0
            if sweep_active:
                u, component = divmod(sweep_item, 2)
                entry = store[(sweep_row % 6, u, component)]
                assert entry["row"] == sweep_row and t >= entry["done"]
                assert entry["value"] == function.partial[component, sweep_row, u]
                score = sat16(entry["value"] + stripe.bias[component])
                advance = True
                if score >= stripe.threshold:
                    if count < FIFO_DEPTH:
                        push = (0, detection_beat(u, sweep_row, stripe.level, component, score))
                        detections += 1
                    else:
                        advance = False
                        sweep_waits += 1
                if advance:
                    entry["swept"] = True
                    sweep_item += 1
                    if sweep_item == 2 * root_width:
                        sweep_active = False
                        last_sweep_end = t
                        sweep_row += 1
            elif sweep_row == root_height and t > last_sweep_end and not end_pushed:
                end_pending = True
        else:
            end_pending = not end_pushed

        # end-of-stripe beat
        if end_pending and push is None and not end_pushed and count < FIFO_DEPTH:
            push = (1, end_beat(detections, stripe.level, aborted))
            end_pushed = True

        # detection port
        tready = ready.cycle(t)
        if count == FIFO_DEPTH:
            fifo_full_cycles += 1
        if count and tready:
            tlast, data = fifo.popleft()
            beats.append((t, tlast, data))
            if tlast:
                break
        if push is not None:
            fifo.append(push)

        # register updates
        if not aborted:
            if part.commit(t, part_accept, part_write) | root.commit(t, root_accept, root_write):
                if abort_at is None:
                    abort_at = t + 1
        rows_done = rows_done_next
        if sweep_row > rows_swept:
            rows_swept = sweep_row
        t += 1
        assert t < 5_000_000, "stripe does not end"

    return Trace(beats=beats, end_cycle=t, last_slot=last_slot, first_slot=first_slot,
                 slots=slots_issued, stalls=stalls, first_part_beat=part.first_accept,
                 detections=detections, aborted=abort_at is not None, fifo_full_cycles=fifo_full_cycles,
                 sweep_waits=sweep_waits, accepts=part.accepts, store_stall_start=store_stall_start,
                 fifo_left=len(fifo))


def to_signed32(value):
    value &= NONE32
    return value - (1 << 32) if value >> 31 else value


def run_stripe(stripe, function, num_macs):
    """Trace of one stripe, with the core reset applied when the stripe asks for one."""
    reset = stripe.core_reset_cycle
    if reset == NONE32:
        return simulate(stripe, function, num_macs)

    length = stripe.core_reset_length
    assert length >= 3
    trace = simulate(stripe, function, num_macs, stop=reset + 1)
    assert not trace.beats or not trace.beats[-1][1], "stripe ended before the core reset"

    ready = Ready(stripe)
    t = 0
    leave = None
    while leave is None:
        if ready.cycle(t) and t >= reset + length + 3:
            leave = t
        t += 1
    trace.beats.append((leave, 1, end_beat(0, 0, True)))
    trace.end_cycle = leave
    trace.aborted = True
    return trace
