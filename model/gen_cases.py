#!/usr/bin/env python3
import argparse
import collections
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fmtrig_model import (ARMED, DONE, IDLE, POST, REVISIONS, Fmtrig, cordic_vec,  # noqa: E402
                          to_signed)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RESET_LINES = 8
QUIET_BEFORE = 24
OP_COST = 64


def quiet_after(ops):
    return OP_COST * len(ops) + OP_COST


# REGISTER HELPERS

def reg16(address, value):
    value &= 0xFFFF
    return {address: value & 0xFF, address + 1: value >> 8}


def loop_ctrl(hold=0, ovr_hold=0, sq_hold=0, hop_hold=0):
    return {0x04: hold | (ovr_hold << 1) | (sq_hold << 2) | (hop_hold << 3)}


def loop_gain(k1, k2):
    return {0x05: k1 | (k2 << 4)}


def hop_thr(value):
    return reg16(0x06, value)


def squelch(value):
    return reg16(0x08, value)


def trig_mask(value):
    return reg16(0x0A, value)


def post(value):
    return reg16(0x0C, value)


def unit(index, enable=1, direction=0, type=0, group=0,
         lo=-0x8000, hi=0x7FFF, hyst=0, hold=1):
    base = 0x40 + 16 * index
    values = {base: enable | (direction << 1) | (type << 2) | (group << 4)}
    values.update(reg16(base + 1, lo))
    values.update(reg16(base + 3, hi))
    values.update(reg16(base + 5, hyst))
    values.update(reg16(base + 7, hold))
    return values


def unit_ctrl(index, enable=1, direction=0, type=0, group=0):
    return {0x40 + 16 * index: enable | (direction << 1) | (type << 2) | (group << 4)}


def merge(*parts):
    values = {}
    for part in parts:
        values.update(part)
    return values


STATUS_READS = {
    "state": [0x10],
    "index": [0x11, 0x12],
    "fe": [0x13, 0x14, 0x15],
    "drift": [0x16, 0x17, 0x18],
}


# SIGNAL SOURCES

def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def iq_polar(amplitude, phase, noise=0.0, rng=None):
    angle = 2 * math.pi * phase / 65536
    i = amplitude * math.cos(angle)
    q = amplitude * math.sin(angle)
    if noise:
        i += rng.gauss(0, noise)
        q += rng.gauss(0, noise)
    return clamp16(i), clamp16(q)


_EXACT = {}


def iq_exact(phase, amplitude=24000):
    """I and Q whose CORDIC phase is exactly the given value."""
    phase %= 65536
    key = (phase, amplitude)
    if key in _EXACT:
        return _EXACT[key]
    adjust = 0
    for _ in range(6):
        i, q = iq_polar(amplitude, phase + adjust)
        error = to_signed(phase - cordic_vec(i, q)[0], 16)
        if error == 0:
            _EXACT[key] = (i, q)
            return i, q
        adjust += error
    for radius in range(1, 8):
        for di in range(-radius, radius + 1):
            for dq in range(-radius, radius + 1):
                if cordic_vec(i + di, q + dq)[0] == phase:
                    _EXACT[key] = (i + di, q + dq)
                    return i + di, q + dq
    raise ValueError("no exact sample for phase %d" % phase)


class ExactSource:
    """Drives an exact phase sequence, so f (and e with the loop held) is known."""

    def __init__(self, amplitude=24000):
        self.phase = 0
        self.amplitude = amplitude

    def next(self, f):
        self.phase = (self.phase + f) % 65536
        return iq_exact(self.phase, self.amplitude)


class FmSource:
    """Carrier offset with drift, hops and additive noise."""

    def __init__(self, rng, frequency=0.0, amplitude=20000, noise=40.0):
        self.rng = rng
        self.phase = rng.random() * 65536
        self.frequency = frequency
        self.drift = 0.0
        self.amplitude = amplitude
        self.noise = noise

    def next(self):
        self.frequency += self.drift
        self.phase = (self.phase + self.frequency) % 65536
        return iq_polar(self.amplitude, self.phase, self.noise, self.rng)


# CASE BUILDER

class Case:
    def __init__(self, name, seed, revision="base"):
        self.name = name
        self.revision = revision
        self.rng = random.Random(seed)
        self.model = Fmtrig(revision=revision)
        self.stim = []
        self.groups = []
        self.reads = []
        self.checks = {}
        self.evt_ready = 1.0
        self.rd_ready = 1.0
        self.last_reset_change = 0

    @property
    def line(self):
        return len(self.stim)

    def draw(self, probability):
        if probability >= 1.0:
            return 1
        if probability <= 0.0:
            return 0
        return int(self.rng.random() < probability)

    # stream lines
    def drive(self, valid=0, i=None, q=None, ovr=0, rst_n=1, evt_ready=None, rd_ready=None):
        if i is None:
            i = self.rng.randrange(65536)
            q = self.rng.randrange(65536)
            if not valid:
                ovr = self.rng.randrange(2)
        if evt_ready is None:
            evt_ready = self.draw(self.evt_ready)
        if rd_ready is None:
            rd_ready = self.draw(self.rd_ready)
        if self.stim and self.stim[-1][0] != rst_n:
            self.last_reset_change = self.line
        line = (rst_n, valid, ovr, i & 0xFFFF, q & 0xFFFF, evt_ready, rd_ready)
        self.stim.append(line)
        self.model.step(*line)

    def idle(self, count, **kwargs):
        for _ in range(count):
            self.drive(0, **kwargs)

    def reset(self, count):
        for _ in range(count):
            self.drive(0, rst_n=0)

    def start(self):
        self.reset(RESET_LINES)

    # ring operations
    def _apply(self, ops):
        for op in ops:
            kind = op[0]
            if kind == "W":
                self.model.ring_write(op[1], op[2])
            elif kind == "C":
                self.model.ring_commit(op[1])
            elif kind == "S":
                self.model.ring_snapshot()
            elif kind == "R":
                self.reads.append(self.model.ring_read(op[1]))

    def _build(self, values, commit, arm, snapshot, reads):
        ops = []
        for address in sorted(values or {}):
            if self.model.registers.working.get(address) != values[address]:
                ops.append(("W", address, values[address]))
        if commit:
            ops.append(("C", int(arm)))
        if snapshot:
            ops.append(("S",))
        for address in reads or []:
            ops.append(("R", address))
        return ops

    def preamble(self, values=None, commit=True, arm=False):
        assert not self.stim
        ops = self._build(values, commit, arm, False, None)
        self._apply_group(None, ops)

    def group(self, values=None, commit=True, arm=False, snapshot=False, reads=None):
        self.idle(QUIET_BEFORE)
        while self.line - QUIET_BEFORE <= self.last_reset_change:
            self.idle(1)
        ops = self._build(values, commit, arm, snapshot, reads)
        if not ops:
            return
        line = self.line
        assert line - QUIET_BEFORE > self.last_reset_change, "reset change in quiet window"
        assert all(self.stim[k][1] == 0 for k in range(line - QUIET_BEFORE, line))
        assert not self.model.in_flight()
        self._apply_group(line, ops)
        quiet = quiet_after(ops)
        self.idle(quiet + 1)

    def _apply_group(self, line, ops):
        start = len(self.reads)
        self._apply(ops)
        results = iter(self.reads[start:])
        recorded = []
        for op in ops:
            if op[0] == "R":
                recorded.append(op + (next(results),))
            else:
                recorded.append(op)
        self.groups.append((line, recorded))

    def status(self, *names):
        reads = []
        for name in names:
            if name.startswith("lost"):
                reads += [0x20 + u for u in range(self.model.num_units)]
            else:
                reads += STATUS_READS[name]
        return reads

    # sample streams
    def play(self, source, frequencies, gap=0.0, long_gaps=None, **kwargs):
        """One valid sample per frequency value, with random and fixed gaps."""
        long_gaps = long_gaps or {}
        for number, f in enumerate(frequencies):
            while self.draw(gap):
                self.drive(0, **kwargs)
            i, q = source.next(f)
            self.drive(1, i, q, **kwargs)
            self.idle(long_gaps.get(number, 0), **kwargs)

    def stream(self, source, count=None, until=None, gap=0.0, hops=None,
               long_gaps=None, limit=40000):
        """Valid FM samples until a count or a model condition is reached."""
        hops = hops or {}
        long_gaps = long_gaps or {}
        number = 0
        while True:
            if count is not None and number >= count:
                return
            if until is not None and until():
                return
            if number >= limit:
                raise RuntimeError("%s: stream limit reached" % self.name)
            while self.draw(gap):
                self.drive(0)
            if number in hops:
                source.frequency += hops[number]
            i, q = source.next()
            self.drive(1, i, q)
            self.idle(long_gaps.get(number, 0))
            number += 1

    # observation
    def state_is(self, *states):
        return lambda: self.model.capture.state in states

    # OUTPUT
    def files(self):
        stim = ["%d %d %d %04x %04x %d %d" % line for line in self.stim]
        ops = []
        for line, group in self.groups:
            tag = "-" if line is None else str(line)
            for op in group:
                if op[0] == "W":
                    ops.append("%s W %02x %02x" % (tag, op[1], op[2]))
                elif op[0] == "C":
                    ops.append("%s C %02x" % (tag, op[1]))
                elif op[0] == "S":
                    ops.append("%s S" % tag)
                else:
                    ops.append("%s R %02x %02x" % (tag, op[1], op[2]))
        model = self.model
        trig = ["%d" % line for line in model.trig_lines]
        events = ["%016x" % record for record in model.events]
        readout = ["%08x %d" % word for word in model.words]
        case = ["lines = %d" % len(self.stim)]
        case += ["%s = %s" % item for item in self.checks.items()]
        return {
            "stim.txt": stim,
            "ops.txt": ops,
            "trig.txt": trig,
            "events.txt": events,
            "readout.txt": readout,
            "case.txt": case,
        }


# TIMING-INDEPENDENCE CHECK

def replay(case, ops_at_end, credit_lag, start_delay):
    """Runs the case again with the ring operations at the end of their quiet
    window and with other readout credit and start delays. The spec leaves
    both timings open, so the expected files must not depend on them."""
    model = Fmtrig(credit_lag=credit_lag, start_delay=start_delay, revision=case.revision)
    schedule = {}
    reads = []
    for line, group in case.groups:
        if line is None:
            apply_group(model, group, reads)
            continue
        at = line + quiet_after(group) + 1 if ops_at_end else line
        schedule.setdefault(at, []).append(group)
    for number, stim in enumerate(case.stim):
        for group in schedule.get(number, []):
            apply_group(model, group, reads)
        model.step(*stim)
    return model.trig_lines, model.events, model.words, reads


def apply_group(model, group, reads):
    for op in group:
        if op[0] == "W":
            model.ring_write(op[1], op[2])
        elif op[0] == "C":
            model.ring_commit(op[1])
        elif op[0] == "S":
            model.ring_snapshot()
        else:
            reads.append(model.ring_read(op[1]))


def check_timing(case):
    reference = replay(case, False, 0, 0)
    expected = (case.model.trig_lines, case.model.events, case.model.words, case.reads)
    assert reference == expected, "%s: replay differs from generation" % case.name
    for ops_at_end, lag, delay in ((True, 0, 0), (False, 2, 3), (True, 1, 1)):
        if replay(case, ops_at_end, lag, delay) != reference:
            raise RuntimeError("%s: result depends on ring or readout timing "
                               "(ops_at_end=%s credit_lag=%d start_delay=%d)"
                               % (case.name, ops_at_end, lag, delay))


# CASE: UNITS

def case_units():
    case = Case("units", 101)
    case.evt_ready = 0.8
    case.preamble(merge(
        loop_ctrl(hold=1),
        hop_thr(1000),
        unit(0, direction=0, type=0, group=0, lo=100, hi=300, hyst=20, hold=0),
        unit(1, direction=1, type=0, group=1, lo=-50, hi=50, hyst=10, hold=1),
        unit(2, direction=1, type=0, group=2, lo=-400, hi=400, hyst=0, hold=5),
        unit(3, direction=0, type=1, group=0, lo=-1, hi=30, hyst=5, hold=8),
        unit(4, direction=1, type=2, group=3, lo=-12000, hi=12000, hyst=500, hold=3),
        unit(5, direction=0, type=3, group=1),
        unit(6, direction=1, type=1, group=2, lo=-1, hi=200, hyst=50, hold=2),
        unit(7, direction=0, type=2, group=3, lo=1000, hi=3000, hyst=100, hold=40)))
    case.start()
    source = ExactSource()
    case.idle(20)

    # window bounds of a DIR 0 unit with HOLD 0
    case.play(source, [0, 0, 100, 101, 200, 81, 80, 90, 299, 319, 320, 300, 150],
              long_gaps={12: 40})
    case.play(source, [150, 0, 0])

    # window bounds of a DIR 1 unit
    case.play(source, [0, 49, 50, 40, 39, -49, -50, -40, -39, 0, 0], gap=0.3)

    # hop flag: hop on the activating sample
    case.play(source, [0, 0, 0] + [1500] * 12 + [0, 0], long_gaps={7: 35})

    # hop flag: qualification without a hop
    case.play(source, [0, 100, 200, 300, 400, 450, 500, 550, 600, 500, 300, 200, 100, 0])

    # hop flag: hop in the middle of the qualification, gap inside
    case.play(source, [0, 500, 520, 1800, 1800, 1800, 1800, 0, 0], long_gaps={2: 30})

    # hop settling, DIR 0: keep band edge, drop while armed, then settle
    steps = [10, 20, 34, 3, 36] + [1] * 10
    fs = [0, 0, 0, 2000]
    f = 2000
    for number, step in enumerate(steps):
        f += step if number % 2 == 0 else -step
        fs.append(f)
    case.play(source, fs + [f, f, 0, 0], gap=0.2)

    # hop settling, DIR 1: set above the band after the hop
    case.play(source, [0, 0, 1500, 1800, 1810, 1810, 1700, 1650, 0, 0])

    # phase hit with DIR 1 as the phase sweeps through the wrap
    case.play(source, [300] * 240, gap=0.05, long_gaps={100: 25})

    # phase hit bounds: with the loop held, r is the phase itself
    def phases(values):
        fs = []
        phase = source.phase
        for value in values:
            fs.append(to_signed(value - phase, 16))
            phase = value % 65536
        return fs

    case.play(source, phases([11999, 12000, 11500, 11501, 11499, 12000, 11500, 11499,
                              -12000, -11500, -11500, -11499, 0]), gap=0.2)
    case.play(source, phases([1001] + [2950] * 29 + [3099] * 10 + [3100]
                             + [2950] * 40 + [901, 900, 1000, 1000] + [1001] * 40 + [0]),
              long_gaps={20: 50, 95: 30})

    # register file readback
    case.group(merge({0x0B: 0xFF, 0xC0: 0xFF, 0x0E: 0x5A},
                     {0x40 + 16 * 5: 0xDD}),
               commit=True, snapshot=True,
               reads=[0x00, 0x01, 0x0B, 0x0A, 0xC0, 0x0E, 0x90, 0x47, 0x48]
               + case.status("state", "index", "fe", "drift"))
    case.play(source, [0, 0, 101, 0, 150, 150, 0])
    case.idle(40)
    return case


# CASE: ARBITRATION

ARBITRATION_LEVELS = (0, 100, 300, 500, 700)


def case_arbitration():
    case = Case("arbitration", 202)
    windows = ((50, 150, 0), (250, 750, 0), (50, 350, 1), (250, 550, 1),
               (450, 750, 1), (50, 750, 1), (650, 750, 2), (-1000, 50, 3))
    values = loop_ctrl(hold=1)
    for index, (lo, hi, group) in enumerate(windows):
        values.update(unit(index, direction=0, type=0, group=group, lo=lo, hi=hi, hold=1))
    case.preamble(values)
    case.start()
    source = ExactSource()
    case.idle(16)

    def levels(count, choices=ARBITRATION_LEVELS):
        fs = []
        for _ in range(count):
            level = case.rng.choice(choices)
            fs.append(to_signed(level, 16))
        return fs

    # sparse samples, every record served in order
    for f in levels(60):
        case.play(source, [f])
        case.idle(case.rng.randrange(2, 7))

    # dense samples with a random evt_ready
    case.evt_ready = 0.5
    case.play(source, levels(400), gap=0.2)
    case.evt_ready = 1.0
    case.idle(40)
    case.group(snapshot=True, commit=False, reads=case.status("lost"))

    # evt_ready held low: buffer, slots and lost counts fill up
    case.evt_ready = 0.0
    case.play(source, [0, 100] * 300)
    case.idle(30)
    case.group(snapshot=True, commit=False, reads=case.status("lost"))
    case.evt_ready = 1.0
    case.idle(30)

    # long stretches low, then short bursts of ready
    for _ in range(6):
        case.evt_ready = 0.0
        case.play(source, levels(case.rng.randrange(20, 60)), gap=0.3)
        case.evt_ready = 0.9
        case.play(source, levels(case.rng.randrange(20, 60)), gap=0.3)
    case.evt_ready = 0.3
    case.play(source, levels(300))
    case.evt_ready = 1.0
    case.idle(60)
    case.group(snapshot=True, commit=False, reads=case.status("lost"))

    # only group 1 active, so the round-robin turns show in the record order
    case.play(source, [0, 300, 500, 700, 100, 0] * 30, gap=0.5)
    case.idle(60)
    return case


# CASE: ENABLE

def case_enable():
    case = Case("enable", 303)
    case.preamble(merge(
        loop_ctrl(hold=1),
        hop_thr(1500),
        unit(0, direction=0, type=0, group=0, lo=400, hi=600, hold=40),
        unit(1, direction=0, type=0, group=1, lo=400, hi=600, hold=40),
        unit(2, direction=1, type=0, group=0, lo=-100, hi=100, hold=1),
        unit(3, direction=0, type=1, group=2, lo=-1, hi=50, hold=10),
        unit(4, direction=1, type=2, group=1, lo=-20000, hi=20000, hold=4),
        unit(5, direction=0, type=0, group=3, lo=-50, hi=50, hold=3),
        unit(6, direction=0, type=0, group=2, lo=400, hi=600, hyst=50, hold=25),
        unit(7, direction=1, type=0, group=3, lo=-300, hi=300, hold=2),
        trig_mask(0x0F5)))
    case.start()
    source = ExactSource()
    case.idle(16)

    # units 0, 1 and 6 in mid-qualification, then 0 and 6 are disabled
    case.play(source, [0, 0] + [500] * 25)
    case.group(merge(unit_ctrl(0, enable=0, group=0), unit_ctrl(6, enable=0, group=2)))
    case.play(source, [500] * 10)
    case.group(merge(unit_ctrl(0, enable=1, group=0), unit_ctrl(6, enable=1, group=2)))
    case.play(source, [500] * 45 + [0] * 3, gap=0.1)

    # hop-settling unit disabled while armed
    case.play(source, [0, 0, 2000] + [2000] * 5)
    case.group(unit_ctrl(3, enable=0, type=1, group=2))
    case.group(unit_ctrl(3, enable=1, type=1, group=2))
    case.play(source, [2000] * 15 + [0] + [0] * 12)

    # disable of units whose slots are pending
    case.evt_ready = 0.0
    case.play(source, [0, 200, 0, 200, 0, 200, 500, 500, 0, 0])
    case.idle(10)
    case.group(merge(unit_ctrl(2, enable=0, direction=1, group=0),
                     unit_ctrl(7, enable=0, direction=1, group=3)))
    case.evt_ready = 1.0
    case.idle(20)
    case.play(source, [0, 200, 0, 200, 0, 500, 0])
    case.group(merge(unit_ctrl(2, enable=1, direction=1, group=0),
                     unit_ctrl(7, enable=1, direction=1, group=3)))

    # mask changes
    case.play(source, [0, 200, 0, 500, 0] * 3 + [0, 0] + [500] * 45)
    case.group(trig_mask(0x0A2))
    case.play(source, [0, 200, 0, 500, 0] * 3 + [0, 0] + [500] * 45)
    case.group(trig_mask(0x000))
    case.play(source, [0, 200, 0, 500, 0] * 3)
    case.group(trig_mask(0xFFF))
    case.play(source, [0, 200, 0, 500, 0] * 3)

    # type change while disabled, then enabled with a fresh state
    case.group(unit_ctrl(5, enable=0, type=0, group=3))
    case.group(merge(unit(5, enable=1, direction=1, type=2, group=3,
                          lo=-16000, hi=16000, hold=2)))
    case.play(source, [3000] * 40, gap=0.2)
    case.idle(40)
    return case


# CASE: LOOP

def magnitude_sample(target):
    """An I-axis sample whose CORDIC magnitude is exactly the target."""
    i = int(target * 2 / 1.6467602581210654)
    for candidate in range(i - 8, i + 9):
        if cordic_vec(candidate, 0)[1] == target:
            return candidate, 0
    raise ValueError("no sample with magnitude %d" % target)


def case_loop():
    case = Case("loop", 404)
    case.evt_ready = 0.9
    loop_status = STATUS_READS["fe"] + STATUS_READS["drift"]
    case.preamble(merge(
        hop_thr(2000),
        unit(0, direction=1, type=0, group=0, lo=-40, hi=40, hold=1),
        unit(1, direction=0, type=0, group=0, lo=-3, hi=3, hold=1),
        unit(2, direction=0, type=0, group=1, lo=200, hi=260, hold=1),
        unit(3, direction=0, type=0, group=1, lo=-260, hi=-200, hold=1),
        unit(4, direction=1, type=0, group=2, lo=-32000, hi=32000, hold=1),
        unit(5, direction=0, type=1, group=2, lo=-1, hi=100, hyst=20, hold=16),
        unit(6, direction=1, type=2, group=3, lo=-16000, hi=16000, hold=2),
        unit(7, direction=1, type=0, group=3, lo=-32768, hi=32767, hold=1)))
    case.start()
    source = FmSource(case.rng, frequency=1200.0, amplitude=20000, noise=40.0)
    case.idle(16)

    def stream(count, ovr=0.0, hops=(), amplitude=None, jumps=()):
        hops = dict(hops)
        jumps = dict(jumps)
        for number in range(count):
            if number in hops:
                source.frequency += hops[number]
            if number in jumps:
                source.frequency = jumps[number]
            i, q = source.next()
            if amplitude is not None:
                scale = amplitude / source.amplitude
                i, q = clamp16(i * scale), clamp16(q * scale)
            case.drive(1, i, q, ovr=case.draw(ovr))

    # acquisition, overrange flags without OVR_HOLD
    stream(800, ovr=0.05)

    # slow drift
    source.drift = 0.012
    stream(1200)
    source.drift = 0.0
    case.group(commit=False, snapshot=True, reads=loop_status)

    # hops with the loop tracking
    stream(1000, hops={150: 2500, 450: -4000, 700: 1500, 850: 3000})
    case.group(loop_ctrl(hold=1), snapshot=True, reads=loop_status)

    # HOLD: the estimate stays while the carrier hops
    stream(300, hops={100: -2500})
    case.group(loop_ctrl(hold=1), commit=False, snapshot=True, reads=loop_status)
    case.group(loop_ctrl(ovr_hold=1))

    # OVR_HOLD: overrange samples hold the loop
    stream(150)
    stream(60, ovr=1.0, hops={10: 2000})
    stream(150, ovr=0.3)
    case.group(merge(loop_ctrl(sq_hold=1), squelch(3000)), snapshot=True, reads=loop_status)

    # SQ_HOLD: weak samples hold the loop, magnitude at the threshold does not
    stream(150)
    stream(60, hops={20: -1800}, amplitude=1500)
    stream(150)
    at_threshold = magnitude_sample(3000)
    below = magnitude_sample(2999)
    for _ in range(6):
        case.drive(1, *at_threshold)
        case.drive(1, *below)
    stream(100)
    case.group(merge(loop_ctrl(), loop_gain(2, 6)), snapshot=True, reads=loop_status)

    # gain changes
    stream(400, hops={100: 3000, 250: -3000})
    case.group(loop_gain(7, 14), snapshot=True, reads=loop_status)
    stream(400, hops={100: 2000, 250: -2000})
    case.group(loop_gain(1, 5), snapshot=True, reads=loop_status)
    stream(300, hops={60: -2500, 200: 1500})

    # every gain value in turn, with the estimate on both sides of zero
    for k in range(16):
        last = k % 4 == 3
        case.group(loop_gain(k, 15 - k), snapshot=last, reads=loop_status if last else None)
        stream(60, hops={20: -1800 if k % 2 == 0 else 1400})
    case.group(loop_gain(0, 0), snapshot=True, reads=loop_status)

    # saturation of e, fe and d with the smallest shifts
    stream(60, jumps={10: 32000, 30: -32000, 45: 32000})
    case.group(commit=False, snapshot=True, reads=loop_status)
    stream(40, jumps={10: -25000})
    case.group(loop_gain(4, 10), snapshot=True, reads=loop_status)

    # recovery with the default gains
    source.frequency = 900.0
    stream(1000, hops={500: 2500})
    case.group(commit=False, snapshot=True, reads=loop_status)
    case.idle(20)
    return case


# CASE: CAPTURE

def case_capture():
    case = Case("capture", 505)
    case.preamble(merge(
        hop_thr(2000),
        unit(0, direction=1, type=0, group=0, lo=-1500, hi=1500, hold=2),
        unit(1, direction=0, type=1, group=1, lo=-1, hi=100, hyst=20, hold=12),
        unit(2, direction=1, type=0, group=2, lo=-60, hi=60, hold=1),
        unit(3, direction=1, type=2, group=3, lo=-20000, hi=20000, hold=4),
        trig_mask(0x001),
        post(0)))
    case.start()
    case.idle(1)
    case.group(arm=True)
    source = FmSource(case.rng, frequency=700.0)
    case.rd_ready = 0.5

    # first capture with POST = 0, triggers while filling are ignored
    case.stream(source, count=2000, gap=0.02, hops={300: 3000, 900: -3000, 1500: 2500},
                long_gaps={500: 40, 1200: 90})
    case.group(arm=True)
    case.stream(source, until=case.state_is(ARMED), gap=0.02, hops={1000: -2500, 3000: 2000},
                long_gaps={4140: 25})
    case.stream(source, count=30, gap=0.1)
    case.stream(source, until=case.state_is(DONE), hops={3: 3000}, gap=0.1,
                long_gaps={4: 30})

    # readout with random and held-low rd_ready while samples go on
    case.stream(source, count=200, gap=0.3, hops={100: -3000})
    case.rd_ready = 0.0
    case.stream(source, count=100, gap=0.3)
    case.rd_ready = 0.6
    case.stream(source, count=100, gap=0.3)
    case.rd_ready = 0.0
    case.idle(120)
    case.rd_ready = 1.0
    case.stream(source, until=case.state_is(IDLE), gap=0.3)
    case.stream(source, count=40)

    # second capture with POST = P
    case.group(post(150), arm=True)
    case.stream(source, until=case.state_is(POST), hops={6200: -3000})
    case.stream(source, count=40, gap=0.2, long_gaps={10: 20})
    # a gap that reaches the write stage just before the last POST sample
    capture = case.model.capture
    while capture.state == POST and (capture.count + sum(s.valid for s in case.model.pipe)
                                     < capture.post - 1):
        case.stream(source, count=1)
    case.idle(3)
    case.stream(source, until=case.state_is(IDLE))
    case.idle(20)
    return case


# CASE: WORKLOAD

def case_workload():
    case = Case("workload", 606)
    case.preamble(merge(
        hop_thr(2000),
        unit(0, direction=1, type=0, group=0, lo=-1000, hi=1000, hold=4),
        unit(1, direction=0, type=1, group=0, lo=-1, hi=150, hyst=30, hold=24),
        unit(2, direction=1, type=2, group=1, lo=-20000, hi=20000, hold=8),
        unit(3, direction=0, type=0, group=1, lo=-20, hi=20, hold=6),
        unit(4, direction=1, type=0, group=2, lo=-90, hi=90, hyst=20, hold=2),
        unit(5, direction=0, type=2, group=2, lo=-3000, hi=3000, hold=16),
        unit(6, direction=1, type=1, group=3, lo=-1, hi=400, hold=2),
        unit(7, direction=0, type=0, group=3, lo=100, hi=1000, hold=3),
        post(0x1FFF)))
    case.start()
    case.idle(1)
    case.group(arm=True)
    first = case.line

    # full rate from here to the end
    source = FmSource(case.rng, frequency=1000.0, noise=45.0)
    source.drift = 0.004
    hops = {}
    for number in range(300, 40000, 350):
        step = case.rng.choice((-1, 1)) * case.rng.randrange(1500, 3500)
        if abs(source.frequency + sum(hops.values()) + step) > 9000:
            step = -step
        hops[number] = step
    case.stream(source, until=case.state_is(IDLE), hops=hops)
    case.stream(source, count=40)
    case.checks["throughput"] = 1
    case.checks["full_rate_first"] = first
    case.checks["full_rate_last"] = case.line - 1
    return case


# CASE: RESET_SAMPLE

def case_reset_sample():
    case = Case("reset_sample", 707)
    case.preamble(merge(
        hop_thr(2000),
        unit(0, direction=1, type=0, group=0, lo=-1500, hi=1500, hold=2),
        unit(1, direction=1, type=0, group=0, lo=-40, hi=40, hold=1),
        unit(2, direction=0, type=1, group=1, lo=-1, hi=100, hyst=20, hold=10),
        unit(3, direction=1, type=2, group=2, lo=-12000, hi=12000, hold=3),
        unit(4, direction=0, type=0, group=3, lo=-30, hi=30, hold=2),
        loop_gain(3, 9),
        trig_mask(0x001),
        post(200)))
    case.start()
    case.idle(1)
    # the write index after a sample reset is left open, so it is read only after an ARM
    status = case.status("state", "fe", "drift")
    case.group(arm=True)
    source = FmSource(case.rng, frequency=1500.0)

    def reset_with_samples(length):
        for _ in range(length):
            i, q = source.next()
            case.drive(1, i, q, rst_n=0)
        case.stream(source, count=60)

    # reset at the minimum length while filling, with events pending
    case.stream(source, count=1200, gap=0.05, hops={400: 2500, 800: -2500})
    case.evt_ready = 0.0
    case.stream(source, count=60)
    reset_with_samples(4)
    case.evt_ready = 1.0
    case.stream(source, count=600, hops={200: 3000})
    case.group(commit=False, snapshot=True, reads=status)

    # capture after the reset, with an ARM dropped while filling
    case.group(arm=True)
    case.stream(source, count=800, hops={300: -3000})
    case.group(trig_mask(0x005), arm=True, snapshot=True, reads=case.status("state", "index"))
    case.rd_ready = 0.0
    case.stream(source, until=case.state_is(ARMED), hops={2000: 2500})

    # POST changed while ARMED is used, a change while in POST is not
    case.group(post(60), snapshot=True, reads=case.status("state", "index"))
    case.stream(source, count=20)
    case.stream(source, until=case.state_is(POST), hops={20: -2500})
    case.stream(source, count=20)
    case.group(post(3000))
    case.stream(source, until=case.state_is(DONE))
    case.stream(source, count=40)

    # ARM during a stalled readout is dropped
    case.group(arm=True, snapshot=True, reads=case.status("state"))

    # reset longer than the minimum in mid-readout, with events pending
    case.rd_ready = 1.0
    case.stream(source, count=700, hops={200: 3000})
    case.evt_ready = 0.0
    case.stream(source, count=60)
    reset_with_samples(11)
    case.evt_ready = 1.0
    case.stream(source, count=400, hops={100: -3000})
    case.group(commit=False, snapshot=True, reads=status)

    # reset with no samples, then the first cycles after it
    case.reset(4)
    case.group(commit=False, snapshot=True, reads=status)
    case.stream(source, count=300, hops={100: 2000})
    return case


# CASE: ECO_HOLD

# Longer than the bench needs for its ring reset sequence and the replay of
# every working register (about 7,300 lines at 8.51 ns)
RING_RESET_STRETCH = 8000


def case_eco_hold():
    case = Case("eco_hold", 909, revision="eco")
    case.evt_ready = 0.9
    loop_status = STATUS_READS["fe"] + STATUS_READS["drift"]
    case.preamble(merge(
        hop_thr(1000),
        unit(0, direction=1, type=0, group=0, lo=-300, hi=300, hold=2),
        unit(1, direction=1, type=0, group=1, lo=-300, hi=300, hold=7),
        unit(2, direction=0, type=0, group=2, lo=-40, hi=40, hold=8),
        unit(3, direction=1, type=2, group=3, lo=-12000, hi=12000, hyst=2000, hold=3),
        unit(4, direction=0, type=1, group=2, lo=-1, hi=30, hold=4),
        unit(5, direction=1, type=0, group=3, lo=-3000, hi=3000, hold=1),
        unit(6, direction=0, type=0, group=1, lo=500, hi=2500, hold=3),
        unit(7, direction=1, type=0, group=0, lo=-100, hi=100, hold=3),
        trig_mask(0x0FE)))
    case.start()
    source = ExactSource()
    case.idle(16)

    def hop_and_back(level, gap=0.0, long_gaps=None):
        case.play(source, [0] * 40 + [level] * 70 + [0] * 70, gap=gap, long_gaps=long_gaps)

    # each count in turn: unit 0 (out of the mask) starts the hold, unit 1
    # restarts it, and units 2 to 7 report during and after it
    for count in (0, 1, 17, 31):
        case.group(loop_ctrl(hop_hold=count), reads=[0x04])
        hop_and_back(1500)
        hop_and_back(-2200, gap=0.15, long_gaps={45: 12, 110: 20})
        case.group(commit=False, snapshot=True, reads=loop_status)

    # a qualification without a hop does not start a hold
    case.play(source, [0] * 40 + [600] * 30 + [700] * 30 + [0] * 60)

    # COMMIT during a hold: the running count goes on, the next start takes 5
    case.play(source, [0] * 40 + [1800] * 12)
    case.group(loop_ctrl(hop_hold=5), snapshot=True, reads=[0x04] + loop_status)
    case.play(source, [1800] * 60 + [0] * 60)
    case.group(commit=False, snapshot=True, reads=loop_status)

    # COMMIT of 0 during a hold
    case.group(loop_ctrl(hop_hold=31))
    case.play(source, [0] * 40 + [-1800] * 10)
    case.group(loop_ctrl(hop_hold=0), snapshot=True, reads=loop_status)
    case.play(source, [-1800] * 50 + [0] * 60)
    case.group(loop_ctrl(hop_hold=31))
    case.play(source, [0] * 40 + [1500] * 70 + [0] * 70)

    # A hold that spans a long pause in the stream. The bench's ring reset run
    # places its reset at the start of the first stretch without ring
    # operations that is long enough, which is this one, so the reset meets a
    # running hold.
    case.group(loop_ctrl(hop_hold=31))
    case.play(source, [1500] * 12)
    case.idle(RING_RESET_STRETCH)
    case.play(source, [1500] * 60 + [0] * 60)
    case.group(commit=False, snapshot=True, reads=[0x04] + loop_status)

    # sample reset during a hold ends it and keeps the committed count
    case.play(source, [0] * 40 + [-1500] * 30)
    for _ in range(4):
        case.drive(1, *source.next(-1500), rst_n=0)
    case.play(source, [-1500] * 60 + [0] * 70)
    case.group(commit=False, snapshot=True, reads=[0x04] + loop_status)

    # reserved bits of the base revision read back as written
    case.group(loop_ctrl(hold=1, sq_hold=1, hop_hold=22), commit=False, reads=[0x04])
    case.group(loop_ctrl(hop_hold=31), reads=[0x04])
    case.play(source, [0] * 40 + [2500] * 70 + [0] * 40)
    case.idle(40)
    return case


# CASE: ECO_WORKLOAD

def case_eco_workload():
    case = Case("eco_workload", 1010, revision="eco")
    case.preamble(merge(
        hop_thr(2000),
        unit(0, direction=1, type=0, group=0, lo=-1000, hi=1000, hold=4),
        unit(1, direction=0, type=1, group=0, lo=-1, hi=150, hyst=30, hold=24),
        unit(2, direction=1, type=2, group=1, lo=-20000, hi=20000, hold=8),
        unit(3, direction=0, type=0, group=1, lo=-20, hi=20, hold=6),
        unit(4, direction=1, type=0, group=2, lo=-90, hi=90, hyst=20, hold=2),
        unit(5, direction=0, type=2, group=2, lo=-3000, hi=3000, hold=16),
        unit(6, direction=1, type=1, group=3, lo=-1, hi=400, hold=2),
        unit(7, direction=0, type=0, group=3, lo=100, hi=1000, hold=3),
        post(0)))
    case.start()
    source = FmSource(case.rng, frequency=1000.0, noise=45.0)
    source.drift = 0.004

    def hops(count, spacing):
        steps = {}
        frequency = source.frequency
        for number in range(spacing // 2, count, spacing):
            step = case.rng.choice((-1, 1)) * case.rng.randrange(1500, 3500)
            if abs(frequency + step) > 9000:
                step = -step
            frequency += step
            steps[number] = step
        return steps

    # counts 0, 1 and 17 in turn
    for count in (0, 1, 17):
        case.group(loop_ctrl(hop_hold=count), snapshot=True,
                   reads=[0x04] + STATUS_READS["fe"] + STATUS_READS["drift"])
        case.stream(source, count=1500, hops=hops(1500, 150))

    # count 31 at full rate through a whole capture and its readout
    case.group(loop_ctrl(hop_hold=31), arm=True)
    first = case.line
    case.stream(source, until=case.state_is(IDLE), hops=hops(40000, 350))
    case.stream(source, count=40)
    case.checks["throughput"] = 1
    case.checks["full_rate_first"] = first
    case.checks["full_rate_last"] = case.line - 1
    return case


# MAIN

CASE_BUILDERS = (case_workload, case_loop, case_units, case_arbitration,
                 case_enable, case_capture, case_reset_sample,
                 case_eco_workload, case_eco_hold)

REQUIRED_COVERAGE = {
    "workload": ("post_clamped", "triggered", "hop", "armed"),
    "loop": ("e_saturated", "fe_saturated", "d_saturated", "held", "hop", "gain_k1_1"),
    "units": ("fire", "dropped", "armed", "refill_on_grant"),
    "arbitration": ("lost", "lost_count_saturated", "refill_on_grant", "wait_buffer_full"),
    "enable": ("fire", "wait_buffer_full", "armed"),
    "capture": ("triggered", "arm_dropped", "post_gap_before_last"),
    "reset_sample": ("arm_dropped", "triggered", "lost", "wait_buffer_full"),
    "eco_workload": ("triggered", "start", "start_count_0", "restart", "held_by_hop",
                     "hold_end", "event_during_hold"),
    "eco_hold": ("start", "start_count_0", "restart", "held_by_hop", "hold_end",
                 "event_during_hold", "commit_during_hold", "reset_during_hold"),
}
MAX_TOTAL_LINES = 120000
MAX_CASE_LINES = 26500


def coverage(model):
    total = collections.Counter()
    total.update(model.track_loop.coverage)
    total.update(model.reporter.coverage)
    total.update(model.capture.coverage)
    for unit in model.units:
        total.update(unit.coverage)
    if model.hop_hold is not None:
        total.update(model.hop_hold.coverage)
    return total


def build_all():
    cases = []
    for builder in CASE_BUILDERS:
        case = builder()
        check_timing(case)
        missing = [name for name in REQUIRED_COVERAGE[case.name]
                   if not coverage(case.model)[name]]
        if missing:
            raise RuntimeError("%s: not covered: %s" % (case.name, ", ".join(missing)))
        if len(case.stim) > MAX_CASE_LINES:
            raise RuntimeError("%s: %d lines" % (case.name, len(case.stim)))
        cases.append(case)
    # Each revision's bench runs its own cases, so each is held to the budget
    for revision in REVISIONS:
        total = sum(len(case.stim) for case in cases if case.revision == revision)
        if total > MAX_TOTAL_LINES:
            raise RuntimeError("%d lines in the %s cases" % (total, revision))
    return cases


GENERATED_NOTE = """\
The case folders here are generated by model/gen_cases.py from the reference
model in model/fmtrig_model.py. Do not edit them by hand.

Regenerate:   python3 model/gen_cases.py
Verify:       python3 model/gen_cases.py --check
"""


def write_cases(cases, folder):
    os.makedirs(folder, exist_ok=True)
    for case in cases:
        path = os.path.join(folder, case.name)
        os.makedirs(path, exist_ok=True)
        for name, lines in case.files().items():
            with open(os.path.join(path, name), "w", newline="\n") as handle:
                handle.write("".join(line + "\n" for line in lines))
    with open(os.path.join(folder, "GENERATED"), "w", newline="\n") as handle:
        handle.write(GENERATED_NOTE)


def compare_trees(expected, actual):
    differences = []
    comparison = filecmp.dircmp(expected, actual)
    stack = [("", comparison)]
    while stack:
        prefix, node = stack.pop()
        for name in node.left_only + node.right_only:
            differences.append(os.path.join(prefix, name))
        _, mismatch, errors = filecmp.cmpfiles(node.left, node.right, node.common_files,
                                               shallow=False)
        differences += [os.path.join(prefix, name) for name in mismatch + errors]
        for name, sub in node.subdirs.items():
            stack.append((os.path.join(prefix, name), sub))
    return sorted(differences)


def main():
    parser = argparse.ArgumentParser(description="Write the fmtrig test cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--out", default=CASES, help="output folder")
    args = parser.parse_args()

    cases = build_all()
    if args.check:
        scratch = tempfile.mkdtemp(prefix="fmtrig_cases_")
        try:
            write_cases(cases, scratch)
            # Other folders under tests/cases are written by hand
            differences = []
            for case in cases:
                differences += [os.path.join(case.name, name) for name in
                                compare_trees(os.path.join(scratch, case.name),
                                              os.path.join(args.out, case.name))]
            if not filecmp.cmp(os.path.join(scratch, "GENERATED"),
                               os.path.join(args.out, "GENERATED"), shallow=False):
                differences.append("GENERATED")
        finally:
            shutil.rmtree(scratch)
        if differences:
            print("tests/cases differs from the generator: " + " ".join(differences))
            return 1
        print("tests/cases matches the generator")
        return 0

    if os.path.isdir(args.out):
        for case in cases:
            shutil.rmtree(os.path.join(args.out, case.name), ignore_errors=True)
    write_cases(cases, args.out)
    for case in cases:
        model = case.model
        print("%-13s %6d lines %5d ops %5d triggers %5d events %5d words"
              % (case.name, len(case.stim), sum(len(group) for _, group in case.groups),
                 len(model.trig_lines), len(model.events), len(model.words)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
