import collections
import dataclasses

NUM_UNITS = 8
NUM_GROUPS = 4
CAPTURE_WORDS = 6144
MAX_POST = 6143
EVENT_BUFFER_DEPTH = 4
READOUT_BUFFER_DEPTH = 8
READ_LATENCY = 4
PIPELINE_DEPTH = 17
BLOCK_ID = 0x46

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)

IDLE, FILLING, ARMED, POST, DONE = range(5)

TYPE_EDGE, TYPE_HOP, TYPE_PHASE, TYPE_RESERVED = range(4)

REVISIONS = ("base", "eco")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class ModelHazard(Exception):
    pass


# CONFIGURATION

@dataclasses.dataclass
class UnitSettings:
    enable: int = 0
    direction: int = 0
    type: int = 0
    group: int = 0
    lo: int = -0x8000
    hi: int = 0x7FFF
    hyst: int = 0
    hold: int = 1


@dataclasses.dataclass
class Settings:
    hold: int = 0
    ovr_hold: int = 0
    sq_hold: int = 0
    k1: int = 4
    k2: int = 10
    hop_thr: int = 0xFFFF
    squelch: int = 0
    trig_mask: int = 0x0FFF
    post: int = 0
    units: list = None
    hop_hold: int = 0


class RegisterFile:
    """Ring-side working registers and status copy."""

    GLOBAL_MASKS = {
        0x04: 0x07,
        0x05: 0xFF,
        0x06: 0xFF, 0x07: 0xFF,
        0x08: 0xFF, 0x09: 0xFF,
        0x0A: 0xFF, 0x0B: 0x0F,
        0x0C: 0xFF, 0x0D: 0x1F,
    }
    GLOBAL_RESET = {
        0x04: 0x00, 0x05: 0xA4, 0x06: 0xFF, 0x07: 0xFF, 0x08: 0x00,
        0x09: 0x00, 0x0A: 0xFF, 0x0B: 0x0F, 0x0C: 0x00, 0x0D: 0x00,
    }
    UNIT_MASKS = (0x3F, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF)
    UNIT_RESET = (0x00, 0x00, 0x80, 0xFF, 0x7F, 0x00, 0x00, 0x01, 0x00)

    # LOOP_CTRL bits 7 to 3 hold HOP_HOLD in the ECO revision
    ECO_GLOBAL_MASKS = {0x04: 0xFF}

    def __init__(self, num_units, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.num_units = num_units
        self.revision = revision
        self.global_masks = dict(self.GLOBAL_MASKS)
        if revision == "eco":
            self.global_masks.update(self.ECO_GLOBAL_MASKS)
        self.reset()

    def reset(self):
        self.working = dict(self.GLOBAL_RESET)
        for unit in range(self.num_units):
            for offset, value in enumerate(self.UNIT_RESET):
                self.working[0x40 + 16 * unit + offset] = value
        self.status = {}

    def _mask(self, address):
        if address in self.global_masks:
            return self.global_masks[address]
        unit, offset = divmod(address - 0x40, 16)
        if address >= 0x40 and unit < self.num_units and offset <= 8:
            return self.UNIT_MASKS[offset]
        return None

    def write(self, address, data):
        mask = self._mask(address)
        if mask is not None:
            self.working[address] = data & mask

    def read(self, address):
        if address == 0x00:
            return BLOCK_ID
        if address == 0x01:
            return self.num_units
        if 0x10 <= address < 0x40:
            return self.status.get(address, 0)
        if self._mask(address) is not None:
            return self.working[address]
        return 0

    def word(self, address):
        return self.working[address] | (self.working[address + 1] << 8)

    def settings(self):
        loop_ctrl = self.working[0x04]
        gain = self.working[0x05]
        units = []
        for unit in range(self.num_units):
            base = 0x40 + 16 * unit
            ctrl = self.working[base]
            units.append(UnitSettings(
                enable=ctrl & 1,
                direction=(ctrl >> 1) & 1,
                type=(ctrl >> 2) & 3,
                group=(ctrl >> 4) & 3,
                lo=to_signed(self.word(base + 1), 16),
                hi=to_signed(self.word(base + 3), 16),
                hyst=self.word(base + 5),
                hold=self.word(base + 7)))
        return Settings(
            hold=loop_ctrl & 1,
            ovr_hold=(loop_ctrl >> 1) & 1,
            sq_hold=(loop_ctrl >> 2) & 1,
            k1=gain & 0xF,
            k2=gain >> 4,
            hop_thr=self.word(0x06),
            squelch=self.word(0x08),
            trig_mask=self.word(0x0A),
            post=self.word(0x0C),
            units=units,
            hop_hold=loop_ctrl >> 3)

    def load_status(self, snapshot):
        self.status = {}
        self.status[0x10] = snapshot["cap_state"]
        for offset, value, size in ((0x11, snapshot["cap_index"], 2),
                                    (0x13, snapshot["fe"], 3),
                                    (0x16, snapshot["d"], 3)):
            value &= (1 << (8 * size)) - 1
            for byte in range(size):
                self.status[offset + byte] = (value >> (8 * byte)) & 0xFF
        for unit, count in enumerate(snapshot["lost"]):
            self.status[0x20 + unit] = count


# SAMPLE PIPELINE

class Sample:
    __slots__ = ("valid", "ovr", "i", "q", "phase", "mag", "f", "hold",
                 "e", "r", "step", "hop")

    def __init__(self, valid=0, ovr=0, i=0, q=0):
        self.valid = valid
        self.ovr = ovr
        self.i = i
        self.q = q
        self.phase = 0
        self.mag = 0
        self.f = 0
        self.hold = 1
        self.e = 0
        self.r = 0
        self.step = 0
        self.hop = 0


def iq_input(valid, ovr, i, q):
    return Sample(valid, ovr, to_signed(i, 16), to_signed(q, 16))


def cordic_vec(i, q):
    x, y, z = 4 * i, 4 * q, 0
    if i < 0:
        x, y, z = -4 * i, -4 * q, 1 << 17
    for shift, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + angle
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - angle
        z &= 0x3FFFF
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    phase = ((z + 2) & 0x3FFFF) >> 2
    mag = (x + 4) >> 3
    return phase, mag


class FreqDiff:
    def __init__(self):
        self.clear()

    def clear(self):
        self.phase_prev = 0

    def clock(self, sample, settings):
        sample.f = to_signed(sample.phase - self.phase_prev, 16)
        if sample.valid:
            self.phase_prev = sample.phase
        sample.hold = int(not sample.valid
                          or settings.hold
                          or (settings.ovr_hold and sample.ovr)
                          or (settings.sq_hold and sample.mag < settings.squelch))


class TrackLoop:
    def __init__(self):
        self.coverage = collections.Counter()
        self.clear()

    def clear(self):
        self.fe = 0
        self.d = 0
        self.r = 0
        self.f_prev = 0

    def clock(self, sample, settings):
        error = 256 * sample.f - self.fe
        sample.e = saturate(error >> 8, 16)
        if sample.e != error >> 8:
            self.coverage["e_saturated"] += 1
        if not sample.hold:
            drift = self.d + (error >> settings.k2)
            estimate = self.fe + self.d + (error >> settings.k1)
            if saturate(drift, 24) != drift:
                self.coverage["d_saturated"] += 1
            if saturate(estimate, 24) != estimate:
                self.coverage["fe_saturated"] += 1
            if settings.k1 == 1 and self.fe < 0:
                self.coverage["gain_k1_1"] += 1
            self.d = saturate(drift, 24)
            self.fe = saturate(estimate, 24)

        step = abs(sample.f - self.f_prev)
        sample.step = step
        sample.hop = int(bool(sample.valid) and step > settings.hop_thr)
        if sample.valid:
            self.r = to_signed(self.r + sample.e, 16)
            self.f_prev = sample.f
            if sample.hold:
                self.coverage["held"] += 1
            if sample.hop:
                self.coverage["hop"] += 1
        sample.r = self.r


class HopHold:
    """Hold counter of the ECO revision. A start in one cycle loads the
    counter in the next, and the counter holds the loop for as many valid
    samples as it was loaded with."""

    def __init__(self):
        self.coverage = collections.Counter()
        self.clear()

    def clear(self):
        self.start_q = 0
        self.count_q = 0

    # The sample is the one in S10 whose hold bit is formed in this cycle
    def clock(self, start, event, sample, settings):
        hold = int(self.count_q != 0)
        if hold and sample.valid and not sample.hold:
            self.coverage["held_by_hop"] += 1
        if hold and event:
            self.coverage["event_during_hold"] += 1
        if self.start_q:
            if self.count_q:
                self.coverage["restart"] += 1
            self.coverage["start"] += 1
            if settings.hop_hold == 0:
                self.coverage["start_count_0"] += 1
            self.count_q = settings.hop_hold
        elif self.count_q and sample.valid:
            self.count_q -= 1
            if self.count_q == 0:
                self.coverage["hold_end"] += 1
        self.start_q = int(start)
        sample.hold = int(sample.hold or hold)


class TrigUnit:
    def __init__(self, index):
        self.index = index
        self.coverage = collections.Counter()
        self.clear()

    def clear(self):
        self.set_bit = 0
        self.keep_bit = 0
        self.active = 0
        self.count = 0
        self.fired = 0
        self.armed = 0
        self.hop_flag = 0
        self.fire = 0

    def busy(self):
        return self.active or self.count or self.fired or self.armed or self.hop_flag

    # S14 window compares
    def compare(self, sample, unit):
        if unit.type == TYPE_HOP:
            value = sample.step
        elif unit.type == TYPE_PHASE:
            value = sample.r
        else:
            value = sample.e
        inside = unit.lo < value < unit.hi
        wide = unit.lo - unit.hyst < value < unit.hi + unit.hyst
        narrow = unit.lo + unit.hyst < value < unit.hi - unit.hyst
        if unit.direction:
            self.set_bit = int(not inside)
            self.keep_bit = int(not narrow)
        else:
            self.set_bit = int(inside)
            self.keep_bit = int(wide)

    # S15 qualification and fire
    def qualify(self, sample, unit):
        self.fire = 0
        if not sample.valid or unit.type == TYPE_RESERVED:
            return
        if unit.type == TYPE_HOP:
            if sample.hop:
                self.armed = 1
                self.active = 0
                self.count = 0
                self.fired = 0
                self.coverage["armed"] += 1
                return
            if not self.armed:
                return

        if not self.active:
            if self.set_bit:
                self.active = 1
                self.count = 1
        elif self.keep_bit:
            self.count = min(self.count + 1, 0xFFFF)
        else:
            self.active = 0
            self.count = 0
            self.fired = 0
            self.coverage["dropped"] += 1

        if unit.type == TYPE_EDGE:
            self.hop_flag = int(self.active and (self.hop_flag or sample.hop))

        if self.active and not self.fired and self.count == max(unit.hold, 1):
            self.fire = 1
            self.fired = 1
            self.coverage["fire"] += 1
            if unit.type == TYPE_HOP:
                self.armed = 0
                self.active = 0
                self.count = 0


def trig_combiner(units, settings):
    trig = 0
    for unit, cfg in zip(units, settings.units):
        if unit.fire and cfg.enable and (settings.trig_mask >> unit.index) & 1:
            trig = 1
    return trig


# EVENT REPORTER

@dataclasses.dataclass
class EventRecord:
    unit: int
    type: int
    group: int
    hop: int
    time: int
    lost: int = 0

    def encode(self):
        return ((self.unit << 60) | (self.type << 58) | (self.group << 56)
                | (self.hop << 55) | (self.lost << 54)
                | (self.time & ((1 << 48) - 1)))


class EventReporter:
    def __init__(self, num_units):
        self.num_units = num_units
        self.coverage = collections.Counter()
        self.clear()

    def clear(self):
        self.counter = 0
        self.incoming = [None] * self.num_units
        self.slots = [None] * self.num_units
        self.lost_count = [0] * self.num_units
        self.buffer = collections.deque()
        self.last_grant = [self.num_units - 1] * NUM_GROUPS

    def arbitrate(self):
        if len(self.buffer) >= EVENT_BUFFER_DEPTH:
            return None
        for group in range(NUM_GROUPS):
            for step in range(1, self.num_units + 1):
                unit = (self.last_grant[group] + step) % self.num_units
                slot = self.slots[unit]
                if slot is not None and slot.group == group:
                    return unit
        return None

    def clock(self, evt_ready, fires):
        taken = None
        if self.buffer and evt_ready:
            taken = self.buffer[0]

        granted = self.arbitrate()
        record = None
        if granted is not None:
            record = self.slots[granted]
            self.slots[granted] = None
            self.last_grant[record.group] = granted
            self.coverage["grant"] += 1
        elif any(self.slots):
            self.coverage["wait_buffer_full"] += 1

        for unit, incoming in enumerate(self.incoming):
            if incoming is None:
                continue
            if self.slots[unit] is not None:
                self.slots[unit].lost = 1
                if self.lost_count[unit] == 255:
                    self.coverage["lost_count_saturated"] += 1
                self.lost_count[unit] = min(self.lost_count[unit] + 1, 255)
                self.coverage["lost"] += 1
            else:
                if unit == granted:
                    self.coverage["refill_on_grant"] += 1
                self.slots[unit] = EventRecord(unit, incoming[0], incoming[1],
                                               incoming[2], self.counter)

        if taken is not None:
            self.buffer.popleft()
        if record is not None:
            self.buffer.append(record)
        self.incoming = fires
        self.counter = (self.counter + 1) & ((1 << 48) - 1)
        return taken

    def pending(self):
        return any(slot is not None for slot in self.slots) or any(
            incoming is not None for incoming in self.incoming)


# CAPTURE AND READOUT

class CaptureCtrl:
    def __init__(self):
        self.memory = [0] * CAPTURE_WORDS
        self.coverage = collections.Counter()
        self.clear()

    def clear(self):
        self.state = IDLE
        self.index = 0
        self.count = 0
        self.post = 0

    def arm(self):
        if self.state != IDLE:
            self.coverage["arm_dropped"] += 1
            return
        self.state = FILLING
        self.index = 0
        self.count = 0
        self.coverage["armed"] += 1

    def clock(self, sample, trig, settings):
        if self.state == POST and not sample.valid and self.count == self.post - 1:
            self.coverage["post_gap_before_last"] += 1
        if not sample.valid or self.state in (IDLE, DONE):
            return
        self.memory[self.index] = ((sample.i & 0xFFFF) << 16) | (sample.q & 0xFFFF)
        self.index = (self.index + 1) % CAPTURE_WORDS
        if self.state == FILLING:
            self.count += 1
            if self.count == CAPTURE_WORDS:
                self.state = ARMED
        elif self.state == ARMED:
            if trig:
                self.post = min(settings.post, MAX_POST)
                if settings.post > MAX_POST:
                    self.coverage["post_clamped"] += 1
                self.count = 0
                self.state = POST if self.post else DONE
                self.coverage["triggered"] += 1
        elif self.state == POST:
            self.count += 1
            if self.count == self.post:
                self.state = DONE


class Readout:
    """Reads are issued against credits. Only the word order is specified, so
    the credit return delay and the start delay are parameters."""

    def __init__(self, latency=READ_LATENCY, credit_lag=0, start_delay=0):
        self.latency = latency
        self.credit_lag = credit_lag
        self.start_delay = start_delay
        self.clear()

    def clear(self):
        self.issued = 0
        self.start = None
        self.wait = self.start_delay
        self.in_flight = collections.deque()
        self.buffer = collections.deque()
        self.credit_history = collections.deque([0] * (self.credit_lag + 1))

    def clock(self, rd_ready, capture):
        # credits are counted before this edge's departures
        self.credit_history.append(len(self.buffer) + len(self.in_flight))
        occupied = max(self.credit_history)
        self.credit_history.popleft()

        taken = None
        if self.buffer and rd_ready:
            taken = self.buffer.popleft()
            if taken[1]:
                capture.state = IDLE
                self.clear()
                return taken

        for entry in self.in_flight:
            entry[2] -= 1
        while self.in_flight and self.in_flight[0][2] <= 0:
            word, last, _ = self.in_flight.popleft()
            self.buffer.append((word, last))

        if capture.state == DONE:
            if self.start is None:
                self.start = capture.index
            if self.wait:
                self.wait -= 1
            elif self.issued < CAPTURE_WORDS and occupied < READOUT_BUFFER_DEPTH:
                index = (self.start + self.issued) % CAPTURE_WORDS
                self.issued += 1
                last = int(self.issued == CAPTURE_WORDS)
                self.in_flight.append([capture.memory[index], last, self.latency - 1])
        return taken


# TOP

class Fmtrig:
    def __init__(self, num_units=NUM_UNITS, credit_lag=0, start_delay=0, revision="base"):
        self.num_units = num_units
        self.revision = revision
        self.registers = RegisterFile(num_units, revision)
        self.settings = self.registers.settings()
        self.freq_diff = FreqDiff()
        self.track_loop = TrackLoop()
        self.hop_hold = HopHold() if revision == "eco" else None
        self.units = [TrigUnit(u) for u in range(num_units)]
        self.reporter = EventReporter(num_units)
        self.capture = CaptureCtrl()
        self.readout = Readout(READ_LATENCY, credit_lag, start_delay)
        self.reset_sync = [0, 0]
        self.line = 0
        self.trig_lines = []
        self.events = []
        self.words = []
        self.clear_sample_domain()

    def clear_sample_domain(self):
        self.pipe = [Sample() for _ in range(PIPELINE_DEPTH)]
        self.freq_diff.clear()
        self.track_loop.clear()
        if self.hop_hold is not None:
            if self.hop_hold.count_q:
                self.hop_hold.coverage["reset_during_hold"] += 1
            self.hop_hold.clear()
        for unit in self.units:
            unit.clear()
        self.trig = 0
        self.reporter.clear()
        self.capture.clear()
        self.readout.clear()

    # RING OPERATIONS

    def ring_write(self, address, data):
        self.registers.write(address, data)

    def ring_commit(self, data):
        new = self.registers.settings()
        for unit, old_cfg, new_cfg in zip(self.units, self.settings.units, new.units):
            if old_cfg.enable and new_cfg.enable:
                if old_cfg.type != new_cfg.type:
                    raise ModelHazard("type of enabled unit %d changed" % unit.index)
                if old_cfg.hold != new_cfg.hold and unit.busy():
                    raise ModelHazard("hold of qualifying unit %d changed" % unit.index)
            if old_cfg.enable and not new_cfg.enable:
                unit.clear()
            if old_cfg.group != new_cfg.group and (
                    self.reporter.slots[unit.index] is not None
                    or self.reporter.incoming[unit.index] is not None):
                raise ModelHazard("group of unit %d changed while pending" % unit.index)
        if (self.hop_hold is not None and self.hop_hold.count_q
                and new.hop_hold != self.settings.hop_hold):
            self.hop_hold.coverage["commit_during_hold"] += 1
        self.settings = new
        if data & 1:
            self.capture.arm()

    def ring_reset(self, sample_reset=False):
        """ring_rst_n pulsed between two lines. The working registers and the
        status copy return to their defaults. The committed set follows only
        when rst_n is asserted together with it, which the caller drives on
        the stream as well."""
        self.registers.reset()
        if sample_reset:
            self.settings = RegisterFile(self.num_units, self.revision).settings()

    def ring_snapshot(self):
        snapshot = {
            "cap_state": self.capture.state,
            "cap_index": self.capture.index,
            "fe": self.track_loop.fe,
            "d": self.track_loop.d,
            "lost": list(self.reporter.lost_count),
        }
        self.reporter.lost_count = [0] * self.num_units
        self.registers.load_status(snapshot)

    def ring_read(self, address):
        return self.registers.read(address)

    def in_flight(self):
        return any(sample.valid for sample in self.pipe)

    # CLOCK

    def step(self, rst_n, iq_valid, iq_ovr, iq_i, iq_q, evt_ready, rd_ready):
        # rst_n clears at once, but its release passes two synchronizer flops,
        # so the first normal edge is the third one after the rise.
        if not rst_n:
            self.reset_sync = [0, 0]
            self.clear_sample_domain()

        if self.trig:
            self.trig_lines.append(self.line)

        if self.reset_sync[1]:
            self._clock(iq_valid, iq_ovr, iq_i, iq_q, evt_ready, rd_ready)
        self.reset_sync = [rst_n, self.reset_sync[0]]
        self.line += 1

    def _clock(self, iq_valid, iq_ovr, iq_i, iq_q, evt_ready, rd_ready):
        # stages are clocked from the output back, so each one reads the
        # register ahead of it before that register is overwritten
        settings = self.settings

        word = self.readout.clock(rd_ready, self.capture)
        if word is not None:
            self.words.append(word)
        self.capture.clock(self.pipe[16], self.trig, settings)

        fires = [None] * self.num_units
        for unit, cfg in zip(self.units, settings.units):
            if unit.fire and cfg.enable:
                hop = unit.hop_flag if cfg.type == TYPE_EDGE else 0
                fires[unit.index] = (cfg.type, cfg.group, hop)
        record = self.reporter.clock(evt_ready, fires)
        if record is not None:
            self.events.append(record.encode())
        self.trig = trig_combiner(self.units, settings)
        hop_start = any(unit.fire and cfg.enable and unit.hop_flag
                        for unit, cfg in zip(self.units, settings.units))

        for unit, cfg in zip(self.units, settings.units):
            if cfg.enable:
                unit.qualify(self.pipe[14], cfg)
                unit.compare(self.pipe[13], cfg)

        pipe = self.pipe
        self.track_loop.clock(pipe[11], settings)
        self.freq_diff.clock(pipe[10], settings)
        if self.hop_hold is not None:
            self.hop_hold.clock(hop_start, any(fires), pipe[10], settings)
        sample = pipe[0]
        if sample.valid:
            sample.phase, sample.mag = cordic_vec(sample.i, sample.q)
        self.pipe = [iq_input(iq_valid, iq_ovr, iq_i, iq_q)] + pipe[:-1]

    # OUTPUTS

    def evt_valid(self):
        return int(bool(self.reporter.buffer))

    def rd_valid(self):
        return int(bool(self.readout.buffer))
