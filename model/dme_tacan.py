#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dme_tacan.py : TACAN reference groups and bearing correlator
# -----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import random
import re
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

UNIT_MASK = (1 << 33) - 1
EVENT_MASK = (1 << 22) - 1
EVENT_SHIFT = 8
UNITS_US = 320
RUN_LIMIT = 1 << 15
TOLERANCE = 160

MAIN, AUXILIARY = 0, 1

# Reference runs by kind and mode: single spacings, double spacing,
# recognize count and span (bearing units)
RUNS = {
    (MAIN, 0):      ((3840, 5760), 9600,  22, 428),
    (MAIN, 1):      ((9600,),      19200, 11, 450),
    (AUXILIARY, 0): ((3840,),      7680,  10, 165),
    (AUXILIARY, 1): ((4800,),      9600,  11, 225),
}

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
UNIT_VECTOR = 16384
TURN = 65536
VECTOR_BITS = 18
BLANK_MARGIN = 40
COUNT_LIMIT = (1 << 20) - 1
TICK_LIMIT = 0xFFFF

# Correlator registers
REG_BEARING = 0xC00
REG_BEARING_CONFIG = 0xC04
REG_BEARING_RATE = 0xC08
REG_GROUP_INTERVAL = 0xC0C
REG_BEARING_LOSS = 0xC10
REG_EVENT_DROPS = 0xC14
TILE_REFERENCES = 0x38
CONFIG_BURSTS = 1 << 16

RATE_RESET = 51540
INTERVAL_RESET = 9259
LOSS_RESET = 150

# Worst-case correlator service times in cycles, and its input buffer
PULSE_SERVICE = 88
REFERENCE_SERVICE = 8
WINDOW_SERVICE = 400
BUFFER_EVENTS = 6
RESTART_DISCARD = 32

# Cycles that an event of each station spends on its chain
CHAIN_CYCLES = (8, 7, 6, 5, 4, 3, 2, 6, 5, 4, 3, 2, 1)

# Order checks.  An event reaches the correlator at a fixed but unstated
# latency after its pulse is timed, plus its chain, and a register write
# takes effect somewhere within its access, so every check keeps this much
# room.  A pulse timed this close to a clear of the runs may be taken on
# either side of it.
BEARING_LATENCY = 40
ORDER_MARGIN = 300
ACCESS_SPAN = 230
RECORD_SPACING = 2000
CLEAR_SLACK = 100

_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "dme_rev_tacan_pkg.sv")


def tacan_id():
    text = open(_PACKAGE).read()
    lanes = int(re.search(r"LANES\s*=\s*(\d+)", text).group(1))
    revision = int(re.search(r"REVISION\s*=\s*8'h([0-9A-Fa-f]+)", text).group(1), 16)
    return 0x444D0000 | (revision << 8) | lanes


def arrival_latency(station):
    return BEARING_LATENCY + CHAIN_CYCLES[station]


def event_time(t):
    return (t >> EVENT_SHIFT) & EVENT_MASK


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# -----------------------------------------------------------------------------
# Reference runs of one tile
# -----------------------------------------------------------------------------

class ReferenceRun:
    def __init__(self, kind, mode):
        self.kind = kind
        self.mode = mode
        self.singles, self.double, self.count, _ = RUNS[(kind, mode)]
        self.alternate = len(self.singles) > 1
        self.clear()

    def clear(self):
        self.cleared = True

    def restart(self, t):
        self.cleared = False
        self.start = t
        self.position = 0
        self.double_taken = False
        self.expect = None if self.alternate else self.singles[0]
        self.recognized = False

    def step(self, t, interval):
        """Returns the reference time when this pulse completes a group."""
        if self.cleared or interval >= RUN_LIMIT:
            self.restart(t)
            return None
        single = None
        for spacing in (self.singles if self.expect is None else (self.expect,)):
            if abs(interval - spacing) <= TOLERANCE:
                single = spacing
        if single is not None:
            self.position += 1
            if self.alternate:
                self.expect = self.singles[1] if single == self.singles[0] else self.singles[0]
        elif abs(interval - self.double) <= TOLERANCE and not self.double_taken:
            self.position += 2
            self.double_taken = True
            if self.expect is None:
                self.expect = self.singles[0]
        else:
            self.restart(t)
            return None
        if not self.recognized and self.position >= self.count:
            self.recognized = True
            return self.start
        return None


class ReferenceRuns:
    """Main and auxiliary runs of one tile over its timed pulses."""

    def __init__(self):
        self.mode = None
        self.previous = None
        self.runs = []

    def clear(self):
        self.mode = None

    def step(self, t, mode):
        if self.mode != mode:
            self.mode = mode
            self.runs = [ReferenceRun(MAIN, mode), ReferenceRun(AUXILIARY, mode)]
        interval = (t - self.previous) & UNIT_MASK if self.previous is not None else RUN_LIMIT
        self.previous = t
        found = []
        for run in self.runs:
            start = run.step(t, interval)
            if start is not None:
                found.append((run.kind, start))
        return found


def tile_events(pulses, settings_at, clears):
    """Event stream of one tile.  `pulses` holds (cycle, t, peak) in order,
    `settings_at(cycle)` the tile's settings and `clears` the cycles at which
    its runs are cleared.  Returns (cycle, event) with event
    ("pulse", time, amplitude) or ("reference", kind, time, mode)."""
    runs = ReferenceRuns()
    clears = sorted(clears)
    events = []
    previous = None
    for cycle, t, peak in pulses:
        settings = settings_at(cycle)
        if previous is not None and bisect.bisect_right(clears, cycle) > bisect.bisect_right(clears, previous):
            runs.clear()
        previous = cycle
        events.append((cycle, ("pulse", event_time(t), (peak >> 4) & 0xFFF)))
        if not settings.get("bursts"):
            runs.clear()
            continue
        for kind, start in runs.step(t, settings["mode"]):
            events.append((cycle, ("reference", kind, event_time(start), settings["mode"])))
    return events


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

def rotate(x, p):
    """Rotates (x, 0) by the angle p in 1/65,536 turn."""
    y = 0
    if (p >> 14) & 3 in (1, 2):
        x = -x
        z = signed16(p - 32768)
    else:
        z = signed16(p)
    for i, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def vector(c, s):
    """Angle of (c, s) in 1/65,536 turn."""
    if c < 0:
        x, y, z = -c, -s, 32768
    else:
        x, y, z = c, s, 0
    limit = 1 << (VECTOR_BITS - 1)
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if not (-limit <= x < limit and -limit <= y < limit):
            raise ValueError("vectoring leaves %d bits at step %d: x %d, y %d" % (VECTOR_BITS, i, x, y))
    return z % TURN


def normalize(c, s):
    shift = 0
    while not (-32768 <= (c >> shift) <= 32767 and -32768 <= (s >> shift) <= 32767):
        shift += 1
    return c >> shift, s >> shift


def resolve(q15, q135):
    sector = ((9 * q15 - q135 + 32768 + 9 * TURN) // TURN) % 9
    return (q135 + TURN * sector) // 9


# -----------------------------------------------------------------------------
# Correlator
# -----------------------------------------------------------------------------

class Correlator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = 0
        self.rate = RATE_RESET
        self.interval = INTERVAL_RESET
        self.loss = LOSS_RESET
        self.bearing = 0
        self.drops = 0
        self.restart()

    def restart(self):
        self.open = False
        self.main_time = None
        self.reference_time = None
        self.latest = None
        self.auxiliaries = 0
        self.rotations = 0
        self.ticks = 0
        self.bearing &= 0xFFFF
        self.clear_sums()

    def clear_sums(self):
        self.sums = [0] * 8
        self.amplitude_sum = 0
        self.count = 0

    @property
    def station(self):
        return self.config & 0xF

    @property
    def enabled(self):
        return bool(self.config & 0x10)

    @property
    def window(self):
        return max(2, (self.config >> 8) & 7)

    def reference(self, kind, time, mode):
        """Returns a bearing record when a window ends."""
        record = None
        if kind == MAIN:
            if self.open:
                self.rotations += 1
                if self.rotations >= self.window:
                    record = self.finish()
                    self.clear_sums()
                    self.rotations = 0
            else:
                self.open = True
                self.clear_sums()
                self.rotations = 0
            self.main_time = time
            self.reference_time = time
            self.auxiliaries = 0
            self.ticks = 0
            self.latest = (kind, mode)
        elif self.open:
            self.reference_time = time
            self.auxiliaries = min(self.auxiliaries + 1, 8)
            self.latest = (kind, mode)
        return record

    def blanked(self, time):
        kind, mode = self.latest
        width = self.interval // 128 + BLANK_MARGIN
        upcoming = MAIN if self.auxiliaries == 8 else AUXILIARY
        since = (time - self.reference_time) & EVENT_MASK
        if since < RUNS[(kind, mode)][3] + width:
            return True
        return ((time - self.reference_time - self.interval + width) & EVENT_MASK) < RUNS[(upcoming, mode)][3] + 2 * width

    def pulse(self, time, amplitude):
        if not self.open or self.blanked(time) or self.count == COUNT_LIMIT:
            return False
        turns = (time - self.main_time) & EVENT_MASK
        since = (time - self.reference_time) & EVENT_MASK
        phase15 = ((turns * self.rate) >> 16) & 0xFFFF
        phase135 = ((since * 9 * self.rate) >> 16) & 0xFFFF
        for base, phase in ((0, phase15), (4, phase135)):
            xa, ya = rotate(4 * amplitude, phase)
            xu, yu = rotate(UNIT_VECTOR, phase)
            self.sums[base] += xa
            self.sums[base + 1] += ya
            self.sums[base + 2] += xu
            self.sums[base + 3] += yu
        self.amplitude_sum += amplitude
        self.count += 1
        return True

    def angles(self):
        mean = (16 * self.amplitude_sum) // self.count
        result = []
        for base in (0, 4):
            xa, ya, xu, yu = self.sums[base:base + 4]
            c = xa - (mean * xu) // 65536
            s = ya - (mean * yu) // 65536
            result.append(vector(*normalize(c, s)))
        return result

    def ends_window(self, kind):
        return kind == MAIN and self.open and self.rotations + 1 >= self.window

    def finish(self):
        if self.count == 0:
            return None
        q15, q135 = self.angles()
        bearing = resolve(q15, q135)
        self.bearing = bearing | (1 << 16)
        return (3 << 60) | (self.station << 56) | (bearing << 40) | (self.count & 0xFFFFF)

    def tick(self):
        """Returns a loss record when the main group is missing too long."""
        if not self.open:
            return None
        self.ticks = min(self.ticks + 1, TICK_LIMIT)
        if self.loss == 0 or self.ticks < self.loss:
            return None
        record = (3 << 60) | (self.station << 56) | (1 << 39)
        self.restart()
        return record

    def write(self, offset, data):
        """Returns True when the write restarts the correlator."""
        if offset == REG_BEARING_CONFIG:
            self.config = data & 0x71F
        elif offset == REG_BEARING_RATE:
            self.rate = data & 0xFFFFFF
        elif offset == REG_GROUP_INTERVAL:
            self.interval = data & 0x3FFF
        elif offset == REG_BEARING_LOSS:
            self.loss = data & 0xFFFF
            return False
        else:
            return False
        self.restart()
        return True

    def read(self, offset):
        return {REG_BEARING: self.bearing, REG_BEARING_CONFIG: self.config,
                REG_BEARING_RATE: self.rate, REG_GROUP_INTERVAL: self.interval,
                REG_BEARING_LOSS: self.loss, REG_EVENT_DROPS: self.drops}.get(offset, 0)


# -----------------------------------------------------------------------------
# Block model part
# -----------------------------------------------------------------------------

class TacanUnit:
    """The TACAN logic of the block model.  Inactive in the DME revision,
    where its registers read 0 and it sends no record."""

    def __init__(self, active, lanes):
        self.active = active
        self.lanes = lanes
        self.identity = tacan_id() if active else None
        self.correlator = Correlator()
        self.references = [0] * lanes
        self.forwarded = []         # (cycle, station, event, ends a window, sent)
        self.restarts = []          # (earliest, latest, cause, clears runs, selected before, after, ends)
        self.groups = []            # (cycle, station) of recognized groups
        self.main_events = []       # forwarded index of main reference events
        self.losses = []            # cycle of loss ticks
        self.window_counts = []     # (forwarded index, ticks counted before it)
        self.records = []           # (cycle, record, forwarded index or None)
        self.loss_writes = []       # (earliest, latest) of BEARING_LOSS writes in a window
        self.correlated = []        # cycle of correlated pulse events
        self.discarded = []         # (cycle, station, event) discarded after a restart
        self.restart_cycle = None
        self.clear_cycle = None

    def selected(self):
        correlator = self.correlator
        return correlator.station if correlator.enabled else None

    def keep_restart(self, earliest, latest, cause, at, clears, selected, ends):
        self.restarts.append((earliest, latest, cause, clears, selected, self.selected(), ends))
        self.restart_cycle = at
        if clears:
            self.clear_cycle = at

    def reset(self, cycle):
        self.correlator.reset()
        self.references = [0] * self.lanes
        self.keep_restart(cycle, cycle, "reset", cycle, True, None, False)

    def reset_asserted(self, cycle):
        self.keep_restart(cycle, cycle, "reset", cycle, True, self.selected(),
                          self.correlator.ends_window(MAIN))

    def sync(self, cycle):
        if self.active:
            selected, ends = self.selected(), self.correlator.ends_window(MAIN)
            self.correlator.restart()
            self.keep_restart(cycle, cycle, "sync", cycle, True, selected, ends)

    def event(self, cycle, station, event, sent):
        """Returns a record or None.  `sent` is the cycle of the sample that
        completed the event's pulse."""
        if not self.active:
            return None
        correlator = self.correlator
        if event[0] == "reference":
            self.references[station] = (self.references[station] + 1) & 0xFFFF
            self.groups.append((cycle, station))
        if not correlator.enabled or correlator.station != station:
            return None

        # Discard after a restart.  An event sent before a clear of the runs
        # reaches the correlator within 11 cycles of the restart, however late
        # the model's nominal latency brings it.
        if self.clear_cycle is not None and sent < self.clear_cycle <= cycle:
            self.discarded.append((cycle, station, event))
            return None
        if self.restart_cycle is not None and cycle < self.restart_cycle + RESTART_DISCARD:
            self.discarded.append((cycle, station, event))
            return None

        if event[0] == "pulse":
            self.forwarded.append((cycle, station, event, False, sent))
            if correlator.pulse(event[1], event[2]):
                self.correlated.append(cycle)
            return None
        _, kind, time, mode = event
        index = len(self.forwarded)
        self.forwarded.append((cycle, station, event, correlator.ends_window(kind), sent))
        if kind == MAIN:
            self.main_events.append(index)
            if correlator.open:
                self.window_counts.append((index, correlator.ticks))
        record = correlator.reference(kind, time, mode)
        if record is not None:
            self.records.append((cycle, record, index))
        return record

    def tick(self, cycle):
        if not self.active:
            return None
        selected, ends = self.selected(), self.correlator.ends_window(MAIN)
        record = self.correlator.tick()
        if record is not None:
            self.losses.append(cycle)
            self.records.append((cycle, record, None))
            self.keep_restart(cycle, cycle, "loss", cycle, False, selected, ends)
        return record

    def write(self, addr, data, cycle, effect):
        if not self.active:
            return
        earliest, latest = cycle - effect, cycle - effect + ACCESS_SPAN
        if addr == REG_BEARING_LOSS and self.correlator.open:
            self.loss_writes.append((earliest, latest))
        selected, ends = self.selected(), self.correlator.ends_window(MAIN)
        if self.correlator.write(addr, data):
            self.keep_restart(earliest, latest, "write", cycle, addr == REG_BEARING_CONFIG, selected, ends)

    def clear_counters(self):
        self.correlator.drops = 0

    def read(self, addr):
        return self.correlator.read(addr) if self.active else 0

    def tile_config(self, settings):
        return CONFIG_BURSTS if self.active and settings.get("bursts") else 0

    def tile_references(self, station):
        return self.references[station] if self.active else 0

    def id_value(self, dme_id):
        return self.identity if self.active else dme_id

    # -- order checks ---------------------------------------------------------

    def service(self):
        """(arrival, start, end) of every forwarded event at the worst-case
        service times, and the cycles at which the buffer is nearly full."""
        timing = []
        full = []
        busy = None
        for cycle, _, event, ends, _ in self.forwarded:
            start = cycle if busy is None else max(cycle, busy)
            queued = sum(1 for _, begin, _ in timing[-BUFFER_EVENTS:] if begin > cycle)
            if queued >= BUFFER_EVENTS - 1:
                full.append(cycle)
            busy = start + (PULSE_SERVICE if event[0] == "pulse" else REFERENCE_SERVICE)
            if ends:
                busy += WINDOW_SERVICE
            timing.append((cycle, start, busy))
        return timing, full

    def check(self, model, bearing_reads):
        """Problems of a case whose event order the model cannot be sure of.
        `bearing_reads` holds (cycle, addr) of the reads of the correlator's
        registers and of REFERENCES."""
        problems = []
        if not self.active:
            return problems

        # Input buffer at the worst-case service times.  An entry is free
        # once the correlator starts on its event, and one entry is kept
        # spare against a start and an arrival in one cycle.
        timing, full = self.service()
        problems += ["correlator input buffer near full at cycle %d" % cycle for cycle in full]

        # Main events, window ends in service and held records near a restart.
        # The correlator waits for a main event after a restart, so no pulse
        # or auxiliary event near it changes a record.  A main event that the
        # previously selected tile sent before the runs were cleared is taken
        # before the restart or discarded, so it matters only if it ends the
        # window.  Any other main event near a restart may open a window or
        # be discarded.  A record that the model computes before a core reset
        # belongs to the old epoch, which the testbench takes as optional.  A
        # loss restart is checked against the ticks below.
        ends_at = {(cycle, station): ends for cycle, station, event, ends, _ in self.forwarded
                   if event[0] == "reference"}
        resets = sorted(earliest for earliest, _, cause, *_ in self.restarts if cause == "reset")

        def reset_between(first, last):
            k = bisect.bisect_left(resets, first)
            return k < len(resets) and resets[k] <= last

        for earliest, latest, cause, clears, selected, after, ends in self.restarts:
            if cause == "loss":
                continue
            low, high = earliest - ORDER_MARGIN, latest + RESTART_DISCARD + ORDER_MARGIN
            for station in {selected, after} - {None}:
                for _, arrival, event in model.bearing_candidates.get(station, ()):
                    if not low <= arrival <= high or event[0] != "reference" or event[1] != MAIN:
                        continue
                    if cause != "reset" and reset_between(arrival, earliest):
                        continue
                    if station != selected or not clears:
                        problems.append("main event of station %d at cycle %d near a restart at %d to %d"
                                        % (station, arrival, earliest, latest))
                    elif cause == "reset" and (arrival, station) in ends_at:
                        continue
                    elif ends_at.get((arrival, station), ends):
                        problems.append("main event of station %d at cycle %d may end the window at the "
                                        "restart at %d to %d" % (station, arrival, earliest, latest))
            if cause == "reset":
                continue
            for index, (arrival, _, end) in enumerate(timing):
                ends_window = self.forwarded[index][3]
                if ends_window and arrival <= high and end >= low and not reset_between(arrival, earliest):
                    problems.append("window end of cycle %d in service at the restart at %d to %d"
                                    % (arrival, earliest, latest))
            for cycle, _, index in self.records:
                first = cycle if index is None else timing[index][0]
                made = cycle if index is None else timing[index][2]
                last = made + RECORD_SPACING
                if first > high or last < low or reset_between(first, earliest):
                    continue
                # A record held in a stall is dropped by a restart in that stall
                stall = model.in_stall(first, made)
                if (stall is not None and stall == model.in_stall(earliest, latest)
                        and made + ORDER_MARGIN <= earliest):
                    continue
                problems.append("record of cycle %d may be held at the restart at %d to %d"
                                % (cycle, earliest, latest))

        # Main events and loss ticks against the ticks
        ticks = sorted(model.tick_times)
        loss = self.correlator.loss

        def tick_within(low, high):
            k = bisect.bisect_left(ticks, low)
            return k < len(ticks) and ticks[k] <= high

        for index, counted in self.window_counts:
            arrival, _, end = timing[index]
            if loss and counted >= loss - 1 and tick_within(arrival - ORDER_MARGIN, end + ORDER_MARGIN):
                problems.append("main event at %d near a tick with %d ticks counted" % (arrival, counted))
        for index in self.main_events:
            arrival, _, end = timing[index]
            for lost in self.losses:
                if arrival - ORDER_MARGIN - RESTART_DISCARD <= lost <= end + ORDER_MARGIN:
                    problems.append("main event at %d near the loss tick at %d" % (arrival, lost))
        for earliest, latest in self.loss_writes:
            if tick_within(earliest - ORDER_MARGIN, latest + ORDER_MARGIN):
                problems.append("BEARING_LOSS write at %d to %d near a tick" % (earliest, latest))

        # Records close enough to replace a held one, unless a stall holds both
        made = sorted((cycle if index is None else timing[index][2], cycle) for cycle, _, index in self.records)
        for (first, first_start), (second, second_start) in zip(made, made[1:]):
            stall = model.in_stall(first_start, first)
            if second - first >= RECORD_SPACING or (stall is not None
                                                    and stall == model.in_stall(second_start, second)):
                continue
            problems.append("records at %d and %d too close" % (first, second))

        # Reads against the updates they could see
        for cycle, addr in bearing_reads:
            low, high = cycle - ORDER_MARGIN, cycle + ACCESS_SPAN + ORDER_MARGIN
            if addr == REG_BEARING:
                for _, _, index in self.records:
                    if index is not None and timing[index][0] <= high and timing[index][2] >= low:
                        problems.append("read of BEARING at %d near a record" % cycle)
                for earliest, latest, *_ in self.restarts:
                    if latest > 0 and earliest <= high and latest >= low:
                        problems.append("read of BEARING at %d near a restart" % cycle)
            elif isinstance(addr, tuple):
                for when, station in self.groups:
                    if station == addr[1] and low <= when <= high:
                        problems.append("read of REFERENCES of station %d at %d near a group"
                                        % (station, cycle))
                for when, station, _ in model.uncertain_groups:
                    if station == addr[1] and cycle >= when - ORDER_MARGIN and len(addr) == 2:
                        problems.append("read of REFERENCES of station %d at %d after a group that a clear "
                                        "of its runs at %d may cut" % (station, cycle, when))
        return problems


# -----------------------------------------------------------------------------
# TACAN station signal
# -----------------------------------------------------------------------------

def group_offsets(kind, mode):
    """Pulse times of a group in us from its reference point."""
    if kind == MAIN and mode == 0:
        times = [0.0]
        for k in range(23):
            times.append(times[-1] + (12.0 if k % 2 == 0 else 18.0))
        return times
    if kind == MAIN:
        return [30.0 * k for k in range(13)]
    if mode == 0:
        return [12.0 * k for k in range(12)]
    return [15.0 * k for k in range(13)]


class TacanStation:
    """A TACAN ground station: reference groups, replies and squitter, with
    the amplitude of every pulse set by the bearing.  Times in us.

    `rotation` is the main group interval (1 / fr), `auxiliary` the offsets
    of the auxiliary groups from the main group, and `first_main` the
    reference point of one main group, from which the others follow."""

    def __init__(self, mode, rotation, bearing, auxiliary, first_main=0.0,
                 depth15=0.2, depth135=0.2, amplitude=1000.0):
        self.mode = mode
        self.rotation = rotation
        self.bearing = bearing
        self.auxiliary = list(auxiliary)
        self.first_main = first_main
        self.depth15 = depth15
        self.depth135 = depth135
        self.amplitude = amplitude
        self.pair_spacing = 12.0 if mode == 0 else 30.0

    @classmethod
    def standard(cls, mode, rate_hz, bearing, **options):
        rotation = 1e6 / rate_hz
        auxiliary = [rotation * k / 9 for k in range(1, 9)]
        return cls(mode, rotation, bearing, auxiliary, **options)

    def references(self, start, end):
        """(time, kind) of every group whose span meets start to end."""
        first = math.floor((start - self.first_main - self.rotation) / self.rotation)
        groups = []
        k = first
        while self.first_main + k * self.rotation < end:
            main = self.first_main + k * self.rotation
            groups.append((main, MAIN))
            groups += [(main + offset, AUXILIARY) for offset in self.auxiliary]
            k += 1
        return [g for g in groups if g[0] + 400 >= start and g[0] < end]

    def amplitude_at(self, t, groups):
        main = max(g for g, kind in groups if kind == MAIN and g <= t)
        latest = max(g for g, kind in groups if g <= t)
        rate = 1e6 / self.rotation
        term15 = self.depth15 * math.cos(2 * math.pi * (rate * (t - main) * 1e-6 - self.bearing))
        term135 = self.depth135 * math.cos(2 * math.pi * (9 * rate * (t - latest) * 1e-6 - 9 * self.bearing))
        return self.amplitude * (1 + term15 + term135)

    def group_pulses(self, start, end):
        pulses = []
        for reference, kind in self.references(start, end):
            pulses += [(reference + offset, kind) for offset in group_offsets(kind, self.mode)]
        return sorted(p for p in pulses if start <= p[0] < end)

    def busy(self, start, end, guard):
        """Spans in which the station sends only its groups."""
        spans = []
        for reference, kind in self.references(start, end):
            length = group_offsets(kind, self.mode)[-1]
            spans.append((reference - guard, reference + length + guard))
        return spans

    def pulses(self, start, end, pairs, rng, guard=10.0, spacing=10.0, extra=()):
        """Group pulses and `pairs` reply or squitter pairs at random free
        times, plus the pair first pulses in `extra`.  Returns (time,
        amplitude, kind) with kind MAIN, AUXILIARY or None."""
        groups = self.references(start - 2 * self.rotation, end)
        taken = sorted(t for t, _ in self.group_pulses(start - 400, end + 400))
        spans = self.busy(start, end, guard)

        def free(t):
            if not start <= t < end:
                return False
            if any(low <= t <= high for low, high in spans):
                return False
            k = bisect.bisect_left(taken, t - spacing)
            return not (k < len(taken) and taken[k] <= t + spacing)

        firsts = []
        for t in extra:
            firsts.append(t)
            for u in (t, t + self.pair_spacing):
                bisect.insort(taken, u)
        tries = 0
        while len(firsts) < len(extra) + pairs and tries < 200 * (pairs + 1):
            tries += 1
            t = rng.uniform(start, end)
            if free(t) and free(t + self.pair_spacing):
                firsts.append(t)
                bisect.insort(taken, t)
                bisect.insort(taken, t + self.pair_spacing)
        result = [(t, self.amplitude_at(t, groups), kind) for t, kind in self.group_pulses(start, end)]
        for t in firsts:
            for u in (t, t + self.pair_spacing):
                result.append((u, self.amplitude_at(u, groups), None))
        return sorted(result)


def fruit(start, end, rate_per_s, rng, avoid=(), spacing=2.0):
    """Pulses of other stations at random times, away from `avoid`."""
    avoid = sorted(avoid)
    count = int(rate_per_s * (end - start) * 1e-6)
    result = []
    for _ in range(count):
        t = rng.uniform(start, end)
        k = bisect.bisect_left(avoid, t - spacing)
        if k < len(avoid) and avoid[k] <= t + spacing:
            continue
        result.append(t)
    return sorted(result)


# -----------------------------------------------------------------------------
# Self-test at the pulse level
# -----------------------------------------------------------------------------

PEAK_GAIN = 12.0            # envelope peak per unit of pulse amplitude
JITTER_UNITS = 8.0          # timing jitter, rms (25 ns)
AMPLITUDE_NOISE = 0.02      # of the unmodulated amplitude, rms
FRUIT_RATE = 1000           # pulses a second
TICK_US = 1000.0


def measure(mode, rate_hz, bearing_deg, seed, windows=1):
    """Bearings (degrees) of the first `windows` records of a station
    observed at the pulse level, and the loss records before them."""
    rng = random.Random(seed)
    rotation = 1e6 / rate_hz
    station = TacanStation.standard(mode, rate_hz, bearing_deg / 360.0, first_main=0.3 * rotation,
                                    depth15=rng.uniform(0.15, 0.25), depth135=rng.uniform(0.15, 0.25))
    length = (windows * 2 + 6) * rotation
    group_pulses = len(group_offsets(MAIN, mode)) + 8 * len(group_offsets(AUXILIARY, mode))
    pairs = int((7200 * length * 1e-6 - group_pulses * length / rotation) / 2)
    signal = station.pulses(0.0, length, pairs, rng)
    others = fruit(0.0, length, FRUIT_RATE, rng, avoid=[t for t, _, _ in signal])
    timed = []
    for t, amplitude, _ in signal:
        peak = PEAK_GAIN * (amplitude + rng.gauss(0.0, AMPLITUDE_NOISE * station.amplitude))
        timed.append((t, peak))
    for t in others:
        timed.append((t, PEAK_GAIN * rng.uniform(300, 1500)))
    timed.sort()

    units = []
    for t, peak in timed:
        unit = int(round(t * UNITS_US + rng.gauss(0.0, JITTER_UNITS))) + 4096
        units.append((unit, max(0, min(0xFFFF, int(peak)))))

    correlator = Correlator()
    correlator.write(REG_BEARING_CONFIG, 0x210)
    runs = ReferenceRuns()
    next_tick = TICK_US * UNITS_US
    bearings = []
    losses = 0
    for t, peak in units:
        while next_tick <= t:
            if correlator.tick() is not None:
                losses += 1
            next_tick += TICK_US * UNITS_US
        correlator.pulse(event_time(t), (peak >> 4) & 0xFFF)
        for kind, start in runs.step(t, mode):
            record = correlator.reference(kind, event_time(start), mode)
            if record is not None:
                bearings.append(((record >> 40) & 0xFFFF) * 360.0 / TURN)
        if len(bearings) >= windows:
            break
    return bearings, losses


def angle_error(measured, expected):
    return (measured - expected + 180.0) % 360.0 - 180.0


def self_test(offset):
    print("pulse level: pulse times and peaks from the signal rule, timing jitter %.0f ns rms, "
          "amplitude noise %.0f%% rms, fruit %d pulses a second, window 2 rotations"
          % (JITTER_UNITS * 3.125, 100 * AMPLITUDE_NOISE, FRUIT_RATE))
    if offset:
        print("expected bearings offset by %.3f degrees" % offset)
    rates = (15.0 * 0.992, 15.0, 15.0 * 1.008)
    bearings = (0.0, 40.0, 359.95)
    errors = []
    seed = 0
    for mode in (0, 1):
        for rate in rates:
            for bearing in bearings:
                seed += 1
                found, losses = measure(mode, rate, bearing, seed)
                expected = (bearing + offset) % 360.0
                note = "  after %d loss" % losses if losses else ""
                if not found:
                    errors.append(None)
                    print("mode %s  fr %6.3f Hz  set %7.3f  measured    none  FAIL%s"
                          % ("XY"[mode], rate, expected, note))
                    continue
                error = angle_error(found[0], expected)
                errors.append(error)
                print("mode %s  fr %6.3f Hz  set %7.3f  measured %7.3f  error %+6.3f  %s%s"
                      % ("XY"[mode], rate, expected, found[0], error,
                         "pass" if abs(error) <= 1.0 else "FAIL", note))
    passed = [e for e in errors if e is not None and abs(e) <= 1.0]
    measured = [e for e in errors if e is not None]
    rms = math.sqrt(sum(e * e for e in measured) / len(measured)) if measured else float("nan")
    print("%d of %d cases within 1 degree, rms error %.3f degrees" % (len(passed), len(errors), rms))
    print("SELF-TEST %s" % ("PASS" if len(passed) == len(errors) else "FAIL"))
    return len(passed) == len(errors)


def main():
    parser = argparse.ArgumentParser(description="TACAN bearing model")
    parser.add_argument("--self-test", action="store_true", help="run the bearing accuracy test")
    parser.add_argument("--expect-offset", type=float, default=0.0,
                        help="add this many degrees to every expected bearing")
    options = parser.parse_args()
    if not options.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(options.expect_offset) else 1


if __name__ == "__main__":
    sys.exit(main())
