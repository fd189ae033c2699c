import glob
import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fmtrig_model import (ARMED, CAPTURE_WORDS, CORDIC_ANGLES, DONE, FILLING, IDLE,  # noqa: E402
                          POST, CaptureCtrl, EventRecord, EventReporter, Fmtrig, Sample,
                          Settings, TrackLoop, TrigUnit, UnitSettings, cordic_vec)
from gen_cases import iq_exact  # noqa: E402

PHASE_TOLERANCE = 4
CORDIC_GAIN = 1.6467602581210654


def loop_settings(**fields):
    settings = Settings(units=[])
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def loop_sample(f, valid=1, hold=0):
    sample = Sample(valid=valid)
    sample.f = f
    sample.hold = hold
    return sample


# CORDIC

def test_angle_table():
    table = [round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(16)]
    assert tuple(table) == CORDIC_ANGLES


def test_cordic_axes():
    assert cordic_vec(20000, 0)[0] == 0
    assert cordic_vec(0, 20000)[0] == 16384
    assert cordic_vec(-20000, 0)[0] == 32768
    assert cordic_vec(0, -20000)[0] == 49152


def test_cordic_against_atan2():
    rng = random.Random(7)
    for _ in range(3000):
        radius = rng.uniform(4096, 32767)
        angle = rng.uniform(-math.pi, math.pi)
        i = int(radius * math.cos(angle))
        q = int(radius * math.sin(angle))
        phase, magnitude = cordic_vec(i, q)
        reference = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (phase - reference + 32768) % 65536 - 32768
        assert abs(error) <= PHASE_TOLERANCE, (i, q, phase, reference)
        assert abs(magnitude - math.hypot(i, q) * CORDIC_GAIN / 2) <= 4


def test_cordic_largest_magnitude():
    assert cordic_vec(-32768, -32768)[1] == 38156


# TRACKING LOOP

def test_loop_first_samples():
    loop = TrackLoop()
    settings = loop_settings(k1=4, k2=10)
    first = loop_sample(100)
    loop.clock(first, settings)
    assert (first.e, loop.d, loop.fe, first.r) == (100, 25, 1600, 100)
    second = loop_sample(100)
    loop.clock(second, settings)
    assert (second.e, loop.d, loop.fe, second.r) == (93, 48, 3125, 193)


def test_loop_floor_shifts():
    loop = TrackLoop()
    sample = loop_sample(-1)
    loop.clock(sample, loop_settings(k1=4, k2=10))
    assert (sample.e, loop.d, loop.fe) == (-1, -1, -16)


def test_loop_hold_keeps_estimates():
    loop = TrackLoop()
    loop.fe, loop.d, loop.r = 5000, 7, 10
    sample = loop_sample(40, hold=1)
    loop.clock(sample, loop_settings(k1=0, k2=0))
    assert (loop.fe, loop.d) == (5000, 7)
    assert sample.e == 20
    assert sample.r == 30


def test_loop_saturation_corners():
    loop = TrackLoop()
    loop.fe, loop.d = 0x7FFFF0, 1000
    loop.clock(loop_sample(32767), loop_settings(k1=0, k2=0))
    assert loop.fe == 0x7FFFFF

    loop = TrackLoop()
    loop.fe, loop.d = 0x7FFFFF, -8388000
    sample = loop_sample(-32768)
    loop.clock(sample, loop_settings(k1=0, k2=0))
    assert sample.e == -32768
    assert loop.d == -(1 << 23)
    assert loop.fe == -(1 << 23)


def test_residual_wraps():
    loop = TrackLoop()
    loop.r = 32700
    sample = loop_sample(100)
    loop.clock(sample, loop_settings(k1=15, k2=15))
    assert sample.r == 32700 + 100 - 65536


def test_step_and_hop_threshold():
    loop = TrackLoop()
    settings = loop_settings(hop_thr=300)
    loop.clock(loop_sample(-200), settings)
    sample = loop_sample(100)
    loop.clock(sample, settings)
    assert (sample.step, sample.hop) == (300, 0)
    sample = loop_sample(-201)
    loop.clock(sample, settings)
    assert (sample.step, sample.hop) == (301, 1)
    invalid = loop_sample(20000, valid=0)
    loop.clock(invalid, settings)
    assert invalid.hop == 0 and loop.f_prev == -201


# TRIGGER UNITS

def run_unit(unit_settings, values, hops=None):
    unit = TrigUnit(0)
    fires = []
    hops = hops or [0] * len(values)
    for value, hop in zip(values, hops):
        sample = Sample(valid=1)
        sample.e = sample.r = value
        sample.step = abs(value)
        sample.hop = hop
        unit.compare(sample, unit_settings)
        unit.qualify(sample, unit_settings)
        fires.append((unit.fire, unit.hop_flag))
    return fires


def test_window_bounds_inside():
    cfg = UnitSettings(enable=1, lo=100, hi=300, hyst=20, hold=0)
    fires = [fire for fire, _ in run_unit(cfg, [100, 101, 81, 80, 299, 319, 320, 300])]
    assert fires == [0, 1, 0, 0, 1, 0, 0, 0]


def test_window_bounds_outside():
    cfg = UnitSettings(enable=1, direction=1, lo=-50, hi=50, hyst=10, hold=1)
    fires = [fire for fire, _ in run_unit(cfg, [49, 50, 40, 39, -50, -40, -39])]
    assert fires == [0, 1, 0, 0, 1, 0, 0]


def test_hold_count_and_single_fire():
    cfg = UnitSettings(enable=1, lo=0, hi=10, hold=3)
    fires = [fire for fire, _ in run_unit(cfg, [5, 5, 5, 5, 5, 20, 5, 5, 5])]
    assert fires == [0, 0, 1, 0, 0, 0, 0, 0, 1]


def test_hop_settling_unit():
    cfg = UnitSettings(enable=1, type=1, lo=-1, hi=30, hold=2)
    values = [0, 0, 2000, 5, 5, 5, 5]
    hops = [0, 0, 1, 0, 0, 0, 0]
    fires = [fire for fire, _ in run_unit(cfg, values, hops)]
    assert fires == [0, 0, 0, 0, 1, 0, 0]


def test_reserved_type_never_fires():
    cfg = UnitSettings(enable=1, type=3, hold=1)
    assert all(fire == 0 for fire, _ in run_unit(cfg, [0, 5, -5, 0]))


def test_hop_flag():
    cfg = UnitSettings(enable=1, direction=1, lo=-400, hi=400, hold=3)
    result = run_unit(cfg, [0, 1500, 1500, 1500, 0, 500, 500, 500],
                      [0, 1, 0, 0, 1, 0, 0, 0])
    assert result == [(0, 0), (0, 1), (0, 1), (1, 1), (0, 0), (0, 0), (0, 0), (1, 0)]


# EVENT REPORTER

def pending(reporter, unit, group):
    reporter.slots[unit] = EventRecord(unit, 0, group, 0, 0)


def granted_units(reporter, cycles):
    order = []
    for _ in range(cycles):
        record = reporter.clock(1, [None] * reporter.num_units)
        if record is not None:
            order.append(record.unit)
    return order


def test_group_priority_and_round_robin():
    reporter = EventReporter(8)
    for unit, group in ((0, 1), (1, 0), (2, 0), (3, 1), (5, 2), (6, 1)):
        pending(reporter, unit, group)
    assert granted_units(reporter, 10) == [1, 2, 0, 3, 6, 5]
    for unit in (0, 3, 6):
        pending(reporter, unit, 1)
    pending(reporter, 1, 0)
    assert granted_units(reporter, 8) == [1, 0, 3, 6]


def test_round_robin_resumes_after_last_grant():
    reporter = EventReporter(8)
    pending(reporter, 4, 3)
    pending(reporter, 6, 3)
    order = granted_units(reporter, 1)
    pending(reporter, 4, 3)
    order += granted_units(reporter, 4)
    assert order == [4, 6, 4]


def test_buffer_depth_and_lost_fires():
    reporter = EventReporter(8)
    for unit in range(6):
        pending(reporter, unit, 0)
    for _ in range(6):
        reporter.clock(0, [None] * 8)
    assert len(reporter.buffer) == 4
    assert reporter.slots[4] is not None and reporter.slots[5] is not None

    fires = [None] * 8
    fires[5] = (0, 0, 0)
    reporter.clock(0, fires)
    reporter.clock(0, [None] * 8)
    assert reporter.slots[5].lost == 1
    assert reporter.lost_count[5] == 1

    # a departure frees its place for the next cycle's grant only
    reporter.clock(1, [None] * 8)
    assert len(reporter.buffer) == 3
    reporter.clock(0, [None] * 8)
    assert len(reporter.buffer) == 4 and reporter.slots[4] is None


def test_fire_in_grant_cycle_refills_slot():
    reporter = EventReporter(8)
    pending(reporter, 2, 0)
    reporter.incoming[2] = (1, 0, 0)
    reporter.counter = 50
    reporter.clock(1, [None] * 8)
    assert reporter.lost_count[2] == 0
    assert (reporter.buffer[0].unit, reporter.buffer[0].lost) == (2, 0)
    assert (reporter.slots[2].time, reporter.slots[2].type) == (50, 1)


def test_lost_count_saturates():
    reporter = EventReporter(8)
    reporter.buffer.extend([EventRecord(0, 0, 0, 0, 0)] * 4)
    pending(reporter, 1, 0)
    fires = [None] * 8
    fires[1] = (0, 0, 0)
    for _ in range(300):
        reporter.clock(0, fires)
    assert reporter.lost_count[1] == 255


# CAPTURE

def filled_capture(post_samples, post):
    capture = CaptureCtrl()
    settings = Settings(units=[], post=post)
    capture.arm()
    assert capture.state == FILLING
    for number in range(CAPTURE_WORDS + 10):
        capture.clock(Sample(1, 0, number, 0), 0, settings)
    assert capture.state == ARMED
    capture.clock(Sample(1, 0, 0x7777, 0), 1, settings)
    for number in range(post_samples):
        capture.clock(Sample(1, 0, 0x1000 + number, 0), 0, settings)
    return capture


def test_capture_post_zero():
    capture = filled_capture(0, 0)
    assert capture.state == DONE
    assert capture.memory[(capture.index - 1) % CAPTURE_WORDS] >> 16 == 0x7777


def test_capture_post_count():
    capture = filled_capture(3, 3)
    assert capture.state == DONE
    last = (capture.index - 1) % CAPTURE_WORDS
    assert capture.memory[last] >> 16 == 0x1002
    assert capture.memory[(last - 3) % CAPTURE_WORDS] >> 16 == 0x7777


def test_capture_post_clamp():
    capture = filled_capture(6142, 0x1FFF)
    assert capture.state == POST and capture.post == 6143
    capture.clock(Sample(1, 0, 1, 0), 0, Settings(units=[]))
    assert capture.state == DONE
    assert capture.memory[capture.index] >> 16 == 0x7777


def test_arm_dropped_unless_idle():
    capture = CaptureCtrl()
    capture.arm()
    capture.index = 17
    capture.arm()
    assert capture.index == 17 and capture.coverage["arm_dropped"] == 1


# TIMESTAMP AND LATENCY

def stream_model():
    model = Fmtrig()
    model.ring_write(0x40, 0x01)
    model.ring_write(0x41, 0x00)
    model.ring_write(0x42, 0x80)
    model.ring_commit(0)
    return model


def test_timestamp_rule_and_first_sample():
    model = stream_model()
    for line in range(10):
        model.step(int(line >= 8), 1, 0, 1000, 0, 1, 1)
    assert model.reporter.counter == 0
    assert not model.pipe[0].valid
    model.step(1, 1, 0, 1000, 0, 1, 1)
    assert model.reporter.counter == 1
    assert model.pipe[0].valid


def test_trigger_latency_and_event_time():
    model = stream_model()
    for line in range(40):
        model.step(int(line >= 8), int(line == 20), 0, 1000, 0, 1, 1)
    assert model.trig_lines == [37]
    assert [record & ((1 << 48) - 1) for record in model.events] == [27]
    assert model.events[0] >> 60 == 0


def test_reset_keeps_committed_set():
    model = stream_model()
    model.step(0, 0, 0, 0, 0, 1, 1)
    assert model.settings.units[0].enable == 1
    assert model.capture.state == IDLE


# ECO REVISION AGAINST THE BASE

CASE_FOLDERS = sorted(os.path.dirname(path) for path in
                      glob.glob(os.path.join(ROOT, "tests", "cases", "*", "stim.txt")))


def read_case(folder):
    with open(os.path.join(folder, "stim.txt")) as handle:
        stim = [tuple(int(field, 16) for field in line.split()) for line in handle if line.strip()]
    groups = {}
    with open(os.path.join(folder, "ops.txt")) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            at = -1 if fields[0] == "-" else int(fields[0])
            groups.setdefault(at, []).append((fields[1],) + tuple(int(field, 16) for field in fields[2:]))
    return stim, groups


def apply_ops(model, ops, count_zero):
    reads = []
    for op in ops:
        if op[0] == "W":
            data = op[2]
            if count_zero and op[1] == 0x04:
                data &= 0x07
            model.ring_write(op[1], data)
        elif op[0] == "C":
            model.ring_commit(op[1])
        elif op[0] == "S":
            model.ring_snapshot()
        else:
            reads.append(model.ring_read(op[1]))
    return reads


def outputs(model):
    evt_head = model.reporter.buffer[0].encode() if model.reporter.buffer else None
    rd_head = model.readout.buffer[0] if model.readout.buffer else None
    return (model.trig, model.evt_valid(), evt_head, model.rd_valid(), rd_head,
            model.track_loop.fe, model.track_loop.d)


def replay_case(folder, revision, count_zero=False):
    """Every output of every line, and the ring reads."""
    stim, groups = read_case(folder)
    model = Fmtrig(revision=revision)
    reads = apply_ops(model, groups.get(-1, []), count_zero)
    trace = []
    for number, line in enumerate(stim):
        reads += apply_ops(model, groups.get(number, []), count_zero)
        model.step(*line)
        trace.append(outputs(model))
    return trace, reads, model


@pytest.mark.parametrize("folder", CASE_FOLDERS, ids=os.path.basename)
def test_eco_count_zero_equals_base(folder):
    base_trace, base_reads, _ = replay_case(folder, "base")
    eco_trace, eco_reads, eco = replay_case(folder, "eco", count_zero=True)
    assert eco.settings.hop_hold == 0
    assert eco_reads == base_reads
    assert len(eco_trace) == len(base_trace)
    for number, (eco_line, base_line) in enumerate(zip(eco_trace, base_trace)):
        assert eco_line == base_line, "line %d" % number


def test_eco_cases_exist():
    names = [os.path.basename(folder) for folder in CASE_FOLDERS]
    assert "eco_hold" in names and "eco_workload" in names


@pytest.mark.parametrize("name", ["eco_hold", "eco_workload"])
def test_eco_cases_depend_on_the_count(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    held_trace, _, held = replay_case(folder, "eco")
    free_trace, _, _ = replay_case(folder, "eco", count_zero=True)
    assert held.hop_hold.coverage["held_by_hop"] > 0
    assert [line[0] for line in held_trace] != [line[0] for line in free_trace]
    assert [line[2] for line in held_trace] != [line[2] for line in free_trace]


# ECO HOP HOLD

HOP_THRESHOLD = 1000


class HopBench:
    """Frequency-edge units around e = 0 on an exact phase stream, with the
    loop tracking and a trace of the hold state after every line."""

    def __init__(self, count, units=((-300, 300, 2),), trig_mask=0xFFF):
        self.model = Fmtrig(revision="eco")
        model = self.model
        model.ring_write(0x04, count << 3)
        model.ring_write(0x06, HOP_THRESHOLD & 0xFF)
        model.ring_write(0x07, HOP_THRESHOLD >> 8)
        model.ring_write(0x0A, trig_mask & 0xFF)
        model.ring_write(0x0B, trig_mask >> 8)
        for index, (lo, hi, hold) in enumerate(units):
            base = 0x40 + 16 * index
            for offset, value in enumerate((0x03, lo & 0xFF, (lo >> 8) & 0xFF, hi & 0xFF,
                                            (hi >> 8) & 0xFF, 0, 0, hold, 0)):
                model.ring_write(base + offset, value)
        model.ring_commit(0)
        self.phase = 0
        self.trace = []
        for _ in range(8):
            self.step(0, rst_n=0)
        self.idle(4)

    def step(self, valid, f=0, rst_n=1):
        if valid:
            self.phase = (self.phase + f) % 65536
        i, q = iq_exact(self.phase)
        self.model.step(rst_n, valid, 0, i & 0xFFFF, q & 0xFFFF, 1, 1)
        model = self.model
        start = any(unit.fire and cfg.enable and unit.hop_flag
                    for unit, cfg in zip(model.units, model.settings.units))
        s11 = model.pipe[11]
        self.trace.append({
            "start": int(start),
            "start_q": model.hop_hold.start_q,
            "count": model.hop_hold.count_q,
            "s10": model.pipe[10],
            "s11": s11,
            "held": int(s11.valid and s11.hold),
            "fe": model.track_loop.fe,
            "d": model.track_loop.d,
        })

    def play(self, frequencies, gaps=()):
        for number, f in enumerate(frequencies):
            if number in gaps:
                self.idle(gaps[number] if isinstance(gaps, dict) else 1)
            self.step(1, f)

    def idle(self, count):
        for _ in range(count):
            self.step(0)

    def starts(self):
        return [cycle for cycle, line in enumerate(self.trace) if line["start"]]

    def held_samples(self):
        return [line["s11"] for line in self.trace if line["held"]]


def hop_stream(bench, level=1500, before=40, after=120, gaps=()):
    bench.play([0] * before + [level] * after, gaps=gaps)


@pytest.mark.parametrize("count", [1, 17, 31])
def test_hop_hold_count(count):
    bench = HopBench(count)
    hop_stream(bench)
    starts = bench.starts()
    assert len(starts) == 1
    t = starts[0]
    trace = bench.trace
    assert trace[t + 1]["start_q"] == 1 and trace[t]["start_q"] == 0
    assert trace[t + 1]["count"] == 0 and trace[t + 2]["count"] == count
    held = bench.held_samples()
    assert len(held) == count
    # the first held sample is the one in S10 in cycle t + 2
    assert held[0] is trace[t + 2]["s10"]
    cycles = [cycle for cycle, line in enumerate(trace) if line["held"]]
    assert cycles == list(range(t + 3, t + 3 + count))
    # a sample in S11 in cycle c leaves fe and d as they were after cycle c + 1
    for cycle in cycles:
        assert (trace[cycle + 1]["fe"], trace[cycle + 1]["d"]) == (trace[cycle]["fe"], trace[cycle]["d"])
    assert trace[cycles[0]]["fe"] != trace[cycles[0] - 1]["fe"]
    assert trace[-1]["count"] == 0


def test_hop_hold_counts_only_valid_samples():
    bench = HopBench(17)
    gaps = {number: 3 for number in range(42, 160, 4)}
    hop_stream(bench, gaps=gaps)
    held = bench.held_samples()
    assert len(held) == 17
    t = bench.starts()[0]
    counts = [line["count"] for line in bench.trace[t + 2:]]
    # the count never moves on a line without a valid sample in S10
    for before, after, line in zip(counts, counts[1:], bench.trace[t + 2:]):
        if not line["s10"].valid:
            assert after == before
        elif before:
            assert after == before - 1


def test_hop_hold_count_zero_never_holds():
    bench = HopBench(0)
    hop_stream(bench)
    assert len(bench.starts()) == 1
    assert bench.held_samples() == []
    assert all(line["count"] == 0 for line in bench.trace)


def test_hop_hold_restart_reloads():
    # unit 1 fires five samples after unit 0 on the same hop
    bench = HopBench(17, units=((-300, 300, 2), (-300, 300, 7)))
    hop_stream(bench)
    first, second = bench.starts()
    assert second - first == 5
    trace = bench.trace
    assert trace[second + 2]["count"] == 17
    assert trace[second + 1]["count"] == 17 - 4
    assert len(bench.held_samples()) == 5 + 17


def test_hop_hold_start_needs_hop_flag():
    bench = HopBench(17)
    # a ramp leaves the window without a step above the threshold
    bench.play([0] * 40 + list(range(0, 1000, 100)) + [1000] * 40)
    assert bench.model.units[0].coverage["fire"] == 1
    assert bench.starts() == []
    assert bench.held_samples() == []


def test_hop_hold_ignores_trig_mask():
    bench = HopBench(9, trig_mask=0x000)
    hop_stream(bench)
    assert bench.model.trig_lines == []
    assert len(bench.held_samples()) == 9


def test_hop_hold_commit_during_hold():
    bench = HopBench(31)
    bench.play([0] * 40 + [1500] * 30)
    bench.idle(20)
    t = bench.starts()[0]
    running = bench.trace[-1]["count"]
    assert 0 < running < 31
    model = bench.model
    model.ring_write(0x04, 5 << 3)
    model.ring_commit(0)
    assert model.settings.hop_hold == 5
    bench.idle(30)
    assert bench.trace[-1]["count"] == running
    bench.play([1500] * 60 + [0] * 60)
    assert len(bench.held_samples()) == 31 + 5
    second = bench.starts()[1]
    assert bench.trace[second + 2]["count"] == 5
    assert second > t


def test_hop_hold_sample_reset_ends_hold():
    bench = HopBench(31)
    bench.play([0] * 40 + [1500] * 30)
    assert bench.trace[-1]["count"] > 0
    for _ in range(4):
        bench.step(1, 1500, rst_n=0)
    released = len(bench.trace)
    assert (bench.trace[-1]["count"], bench.trace[-1]["start_q"]) == (0, 0)
    assert bench.model.settings.hop_hold == 31
    # the first samples after the reset see a hop from phase 0 and start again
    bench.play([0] * 60)
    restart = [cycle for cycle in bench.starts() if cycle >= released][0]
    trace = bench.trace
    assert all(line["count"] == 0 and not line["held"] for line in trace[released:restart + 2])
    assert trace[restart + 2]["count"] == 31


def test_hop_hold_ring_reset_keeps_hold():
    bench = HopBench(31)
    bench.play([0] * 40 + [1500] * 30)
    bench.idle(20)
    running = bench.trace[-1]["count"]
    assert running > 0
    bench.model.ring_reset()
    assert bench.model.ring_read(0x04) == 0
    assert bench.model.settings.hop_hold == 31
    bench.idle(10)
    assert bench.trace[-1]["count"] == running
    bench.play([1500] * 60)
    assert len(bench.held_samples()) == 31


def test_hop_hold_both_resets_return_count_to_zero():
    bench = HopBench(31)
    bench.play([0] * 40 + [1500] * 30)
    bench.model.ring_reset(sample_reset=True)
    for _ in range(4):
        bench.step(0, rst_n=0)
    assert bench.model.settings.hop_hold == 0
    bench.idle(4)
    held_before = len(bench.held_samples())
    hop_stream(bench, level=-1500)
    assert bench.starts()
    assert len(bench.held_samples()) == held_before


def test_loop_ctrl_readback_by_revision():
    for revision, expected, count in (("base", 0x05, 0), ("eco", 0xAD, 21)):
        model = Fmtrig(revision=revision)
        model.ring_write(0x04, 0xAD)
        assert model.ring_read(0x04) == expected
        model.ring_commit(0)
        assert model.settings.hop_hold == count
        assert (model.settings.hold, model.settings.sq_hold) == (1, 1)


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
