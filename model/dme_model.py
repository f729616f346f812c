# -----------------------------------------------------------------------------
# dme_model.py : reference model of the DME reply processor
# -----------------------------------------------------------------------------

import bisect
import math
import os
import re
import numpy as np

from dme_tacan import (ACCESS_SPAN, BUFFER_EVENTS, CLEAR_SLACK, ORDER_MARGIN, PULSE_SERVICE,
                       REFERENCE_SERVICE, REG_BEARING, REG_BEARING_CONFIG, REG_EVENT_DROPS, TILE_REFERENCES,
                       WINDOW_SERVICE, TacanUnit, arrival_latency, tile_events)

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

# The sizing parameter and revision code are read from the DME revision package
_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "dme_rev_dme_pkg.sv")
_PACKAGE_TEXT = open(_PACKAGE).read()
LANES = int(re.search(r"LANES\s*=\s*(\d+)", _PACKAGE_TEXT).group(1))
REVISION = int(re.search(r"REVISION\s*=\s*8'h([0-9A-Fa-f]+)", _PACKAGE_TEXT).group(1), 16)
ID_VALUE = 0x444D0000 | (REVISION << 8) | LANES

SAMPLE_CYCLES = 32
UNITS_PER_SAMPLE = 64
TIME_OFFSET = 493
SPACING = (3840, 9600)
PAIR_TOLERANCE = 160
REPLY_DELAY = (16000, 17920)
BIN_UNITS = 1280
RANGE_UNITS = 1310720
INTG_MAX_AGE = 672000
MEMORY_START = 100
CROSSING_WINDOW = 15
CLEAR_CYCLES = 512
PAGE_RECORDS = 256

TIME_MASK = (1 << 32) - 1
UNIT_MASK = (1 << 33) - 1
RANGE_MASK = (1 << 29) - 1
RATE_MASK = (1 << 24) - 1

TAPS = [103, 122, 143, 164, 184, 203, 221, 235, 246, 253, 255]
FILTER = TAPS + TAPS[-2::-1]

SEARCH, LOCKED, MEMORY = 0, 1, 2

# Pulse shape table of the sample synthesizer
SHAPE_SAMPLES = 56
SHAPE_CENTER = 28
SHAPE_SCALE = 2047
SHAPE_SHIFT = 11
PULSE_WIDTH_US = 3.5
SAMPLE_US = 0.2
LEAD_UNITS = SHAPE_CENTER * UNITS_PER_SAMPLE - round(PULSE_WIDTH_US / 2 / SAMPLE_US * UNITS_PER_SAMPLE)

# Noise generator of the sample synthesizer
LFSR_MASK = 0x80200003

# Register map
REG_ID, REG_CONTROL, REG_LOG_FLUSH, REG_TIME = 0x000, 0x004, 0x008, 0x00C
REG_STATUS, REG_HIST_STATION, REG_TICK_PERIOD = 0x010, 0x014, 0x018
REG_PAIRS_TAKEN, REG_PAIRS_MATCHED, REG_UNMATCHED = 0x020, 0x024, 0x028
REG_AMBIGUOUS, REG_NOT_COUNTED, REG_WAIT_CYCLES = 0x02C, 0x030, 0x034
REG_WAIT_PAIRS, REG_LOG_DROPPED, REG_INTG_DROPPED = 0x038, 0x03C, 0x040
REG_TILE_BASE, REG_HIST_BASE, REG_BEARING_BASE = 0x100, 0x800, 0xC00

TILE_CONFIG, TILE_THRESHOLD, TILE_ACQ_COUNT, TILE_GATE = 0x00, 0x04, 0x08, 0x0C
TILE_MEMORY_TICKS, TILE_REPORT_TICKS, TILE_COMMAND, TILE_STATUS = 0x10, 0x14, 0x18, 0x1C
TILE_PULSES, TILE_PAIRS, TILE_QUEUE_DROPS, TILE_OVERRUNS = 0x20, 0x24, 0x28, 0x2C
TILE_RANGE, TILE_RATE = 0x30, 0x34

GLOBAL_COUNTERS = {
    REG_PAIRS_TAKEN: "pairs_taken", REG_PAIRS_MATCHED: "pairs_matched",
    REG_UNMATCHED: "unmatched", REG_AMBIGUOUS: "ambiguous",
    REG_NOT_COUNTED: "not_counted", REG_WAIT_CYCLES: "wait_cycles",
    REG_WAIT_PAIRS: "wait_pairs", REG_LOG_DROPPED: "log_dropped",
    REG_INTG_DROPPED: "intg_dropped",
}

# Nominal latencies of the implementation, used only to order events in time.
# Every scenario keeps its events far enough apart that the exact figures
# do not change any result.
PAIR_LATENCY = 40
PAIR_LOOKUP = 104           # completing sample to lookup: 64 to the queue, 32 to be taken, 8 spare
REPLY_LATENCY = 12
ACCESS_EFFECT = 40
RESET_RELEASE = 3

# Report stream stalls.  Reports are taken at once while rpt_ready is not
# held at 0, so a stall is modelled only where every report lies this far
# from its start and its end, and the first report in it lies this far from
# every other.
STALL_MARGIN = 500
RECORD_SERVICE = WINDOW_SERVICE + REFERENCE_SERVICE + BUFFER_EVENTS * PULSE_SERVICE


def tile_address(station, offset):
    return REG_TILE_BASE + 0x40 * station + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# -----------------------------------------------------------------------------
# Sample synthesizer
# -----------------------------------------------------------------------------

def pulse_shape():
    sigma = PULSE_WIDTH_US / (2.0 * math.sqrt(2.0 * math.log(2.0)))
    table = []
    for m in range(SHAPE_SAMPLES * UNITS_PER_SAMPLE):
        offset_us = (m / UNITS_PER_SAMPLE - SHAPE_CENTER) * SAMPLE_US
        table.append(int(round(SHAPE_SCALE * math.exp(-offset_us ** 2 / (2.0 * sigma ** 2)))))
    return table


SHAPE = np.array(pulse_shape(), dtype=np.int64)
SHAPE_UNITS = len(SHAPE)


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_MASK if state & 1 else 0)


def noise_sequence(seed, level, cycles):
    noise_i = np.zeros(cycles, dtype=np.int64)
    noise_q = np.zeros(cycles, dtype=np.int64)
    if level == 0:
        return noise_i, noise_q
    state = seed
    raw = np.zeros(cycles, dtype=np.int64)
    for s in range(cycles):
        raw[s] = state & 0xFFFF
        state = lfsr_step(state)
    low = raw & 0xFF
    high = (raw >> 8) & 0xFF
    low = np.where(low >= 128, low - 256, low)
    high = np.where(high >= 128, high - 256, high)
    noise_i = (low * level) >> 7
    noise_q = (high * level) >> 7
    return noise_i, noise_q


def channel_samples(pulses, channel, times, noise):
    """Samples of one channel at scenario cycles `times` (all of its slot)."""
    times = np.asarray(times, dtype=np.int64)
    acc_i = np.zeros(len(times), dtype=np.int64)
    acc_q = np.zeros(len(times), dtype=np.int64)
    if len(times) == 0:
        return acc_i, acc_q
    first = int(times[0])
    units = 2 * times
    for start, pulse_channel, amp_i, amp_q in pulses:
        if pulse_channel != channel:
            continue
        low = int(np.searchsorted(units, start))
        high = int(np.searchsorted(units, start + SHAPE_UNITS))
        if low >= high:
            continue
        shape = SHAPE[units[low:high] - start]
        acc_i[low:high] += (amp_i * shape) >> SHAPE_SHIFT
        acc_q[low:high] += (amp_q * shape) >> SHAPE_SHIFT
    noise_i, noise_q = noise
    valid = (times >= 0) & (times < len(noise_i))
    index = np.where(valid, times, 0)
    acc_i += np.where(valid, noise_i[index], 0)
    acc_q += np.where(valid, noise_q[index], 0)
    zero = times < 0
    acc_i[zero] = 0
    acc_q[zero] = 0
    return np.clip(acc_i, -2048, 2047), np.clip(acc_q, -2048, 2047)


# -----------------------------------------------------------------------------
# Tile: filter, envelope, pulse timing, pair decoding
# -----------------------------------------------------------------------------

def matched_filter(x):
    y = np.convolve(np.asarray(x, dtype=np.int64), np.array(FILTER, dtype=np.int64))[:len(x)]
    return np.floor_divide(y, 256)


def envelope(y_i, y_q):
    a = np.abs(y_i)
    b = np.abs(y_q)
    high = np.maximum(a, b)
    low = np.minimum(a, b)
    return high + low // 4 + low // 8


class EdgeTimer:
    ARMED, PULSE, WAITING = 0, 1, 2

    def __init__(self):
        self.state = self.ARMED
        self.peak = 0
        self.peak_index = 0

    def step(self, e, m, threshold):
        """One envelope sample; returns (j, f) of a timed pulse or None."""
        value = int(e[m])
        if self.state == self.ARMED:
            if value >= threshold:
                self.state = self.PULSE
                self.peak = value
                self.peak_index = m
            return None
        if self.state == self.WAITING:
            if value < threshold:
                self.state = self.ARMED
            return None
        if value >= self.peak:
            self.peak = value
            self.peak_index = m
            return None
        self.state = self.WAITING
        q = self.peak_index
        half = self.peak // 2
        for j in range(q - 1, q - CROSSING_WINDOW - 1, -1):
            low = int(e[j]) if j >= 0 else 0
            if low <= half:
                high = int(e[j + 1])
                fraction = (64 * (half - low)) // (high - low)
                return j, fraction
        return None


class PairDecoder:
    def __init__(self):
        self.entries = []

    def step(self, t, mode):
        spacing = SPACING[mode]
        self.entries = [e for e in self.entries if ((t - e) & UNIT_MASK) <= spacing + PAIR_TOLERANCE]
        for index, e in enumerate(self.entries):
            if abs(((t - e) & UNIT_MASK) - spacing) <= PAIR_TOLERANCE:
                del self.entries[index]
                return e
        self.entries.insert(0, t)
        del self.entries[4:]
        return None


def process_tile(samples_i, samples_q, times, time_of, threshold, mode):
    """Runs one enabled stretch of a tile.  Returns the timed pulses as
    (completing cycle, time, peak) and the pairs as (completing cycle, time)."""
    y_i = matched_filter(samples_i)
    y_q = matched_filter(samples_q)
    e = envelope(y_i, y_q)
    timer = EdgeTimer()
    decoder = PairDecoder()
    pulses = []
    pairs = []
    for m in range(len(e)):
        timed = timer.step(e, m, threshold)
        if timed is None:
            continue
        j, fraction = timed
        # Samples before the first are timed back from the first sample's
        # time, which differs from their own cycle's base after a sync
        if j >= 0:
            sample_time = time_of(int(times[j]))
        else:
            sample_time = time_of(int(times[0])) + SAMPLE_CYCLES * j
        t = (2 * sample_time + fraction - TIME_OFFSET) & UNIT_MASK
        pulses.append((int(times[m]), t, timer.peak))
        first = decoder.step(t, mode)
        if first is not None:
            pairs.append((int(times[m]), first))
    return pulses, pairs


# -----------------------------------------------------------------------------
# Timestamp constant
# -----------------------------------------------------------------------------

def timestamp_constant(amplitude=1000, threshold=1024):
    """Lag of the timed half-amplitude point behind the received pulse's, in
    time units, over 64 sub-sample offsets: (mean, lowest, highest)."""
    sigma = PULSE_WIDTH_US / (2.0 * math.sqrt(2.0 * math.log(2.0)))
    length = 96
    lags = []
    for offset in range(UNITS_PER_SAMPLE):
        peak = 48.0 + offset / UNITS_PER_SAMPLE
        x = [int(round(amplitude * math.exp(-((n - peak) * SAMPLE_US) ** 2 / (2.0 * sigma ** 2))))
             for n in range(length)]
        e = envelope(matched_filter(x), np.zeros(length, dtype=np.int64))
        timer = EdgeTimer()
        for m in range(length):
            timed = timer.step(e, m, threshold)
            if timed is not None:
                j, fraction = timed
                received = (peak - PULSE_WIDTH_US / 2 / SAMPLE_US) * UNITS_PER_SAMPLE
                lags.append(UNITS_PER_SAMPLE * j + fraction - received)
                break
    return sum(lags) / len(lags), min(lags), max(lags)


# -----------------------------------------------------------------------------
# Tracker
# -----------------------------------------------------------------------------

class Tracker:
    def __init__(self, station):
        self.station = station
        self.reset()

    def reset(self):
        self.state = SEARCH
        self.range = 0
        self.rate = 0
        self.silent = 0
        self.timer = 0
        self.replies = 0

    def record(self, kind):
        rate = saturate(signed(self.rate, 24), 16) & 0xFFFF
        return ((kind << 60) | (self.station << 56) | (self.state << 54)
                | ((self.range >> 5) << 27) | (rate << 11) | self.replies)

    def reply(self, delay, count, settings):
        if self.state == SEARCH:
            if count >= settings["acq_count"]:
                self.range = (delay * 256) & RANGE_MASK
                self.rate = 0
                self.silent = 0
                self.replies = 1
                self.timer = 0
                self.state = LOCKED
                return self.record(1)
            return None
        error = delay - (self.range >> 8)
        if abs(error) <= settings["gate"]:
            self.range = (self.range + error * 64) & RANGE_MASK
            self.rate = (self.rate + error) & RATE_MASK
            self.silent = 0
            self.replies = min(self.replies + 1, 2047)
            self.state = LOCKED
        return None

    def tick(self, settings):
        """Returns (record or None, lost)."""
        if self.state == SEARCH:
            return None, False
        self.range = (self.range + signed(self.rate, 24)) & RANGE_MASK
        self.silent = min(self.silent + 1, 0xFFFF)
        self.timer = min(self.timer + 1, 0xFFFF)
        if self.silent >= settings["memory_ticks"]:
            self.state = SEARCH
            return self.record(2), True
        if self.state == LOCKED and self.silent >= MEMORY_START:
            self.state = MEMORY
        if self.timer >= settings["report_ticks"]:
            record = self.record(1)
            self.timer = 0
            self.replies = 0
            return record, False
        return None, False


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

class Action:
    """One timed step of a scenario.  `time` is the scenario cycle (cycles
    since the first intg_sync), or None for the setup before that sync."""

    def __init__(self, time, op, **fields):
        self.time = time
        self.op = op
        self.fields = fields
        self.expect = None
        self.mask = 0xFFFFFFFF

    def __getattr__(self, name):
        fields = self.__dict__.get("fields", {})
        if name in fields:
            return fields[name]
        raise AttributeError(name)


class Scenario:
    def __init__(self, name):
        self.name = name
        self.slot_channel = list(range(32))
        self.noise_level = 0
        self.seed = 0x1ACE5EED
        self.pulses = []
        self.setup = []
        self.actions = []
        self.end = 0
        self.log_last_known = False
        self.revision = "dme"

    def slot_of(self, channel):
        return self.slot_channel.index(channel)

    def add_pulse(self, start, channel, amp_i, amp_q=0):
        self.pulses.append((int(start), channel, int(amp_i), int(amp_q)))

    def add_pair(self, first, channel, mode, amp_i, amp_q=0):
        self.add_pulse(first, channel, amp_i, amp_q)
        self.add_pulse(first + SPACING[mode], channel, amp_i, amp_q)

    def action(self, time, op, **fields):
        a = Action(time, op, **fields)
        self.actions.append(a)
        return a


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

def reset_time(action):
    """A core reset is asserted at its time, or `offset` cycles into the
    register access that it meets."""
    if action.fields.get("access", "none") != "none" and not action.fields.get("after"):
        return action.time + action.fields.get("offset", 0)
    return action.time


def tile_defaults():
    return {"enable": 0, "mode": 0, "channel": 0, "threshold": 1024, "acq_count": 4,
            "gate": 320, "memory_ticks": 4000, "report_ticks": 100}


class Model:
    """Runs a scenario.  Results: log and report records per station and
    epoch, the expected value of every read, and the times of every event
    whose order the scenario must keep clear of uncertainty."""

    def __init__(self, scenario, revision=None):
        self.sc = scenario
        self.tacan = TacanUnit((revision or scenario.revision) == "tacan", LANES)
        self.logs = []          # (station, epoch, record, page_last)
        self.reports = []       # (station, epoch, record, sent in order after a stall)
        self.report_spans = []  # (earliest, latest) cycle at which each report is made
        self.stalls = []        # [start, end, first report] of each rpt_ready stall
        self.stalled = False
        self.held_drops = []    # (stall, latest cycle of the record, restart) of dropped records
        self.reply_times = []   # (cycle, station) at which a tracker saw a reply
        self.increment_times = []
        self.tick_times = []
        self.clear_windows = []
        self.access_windows = []
        self.problems = []
        self.bearing_candidates = {}
        self.uncertain_groups = []  # (cycle, station, REFERENCES change) of groups at a clear

    def run(self):
        sc = self.sc
        actions = sorted(sc.actions, key=lambda a: a.time)
        self.noise = noise_sequence(sc.seed, sc.noise_level, sc.end + 1)

        # Epochs, syncs and tile settings over time
        resets = [a for a in actions if a.op == "core_reset"]
        syncs = [0] + [a.time for a in actions if a.op == "sync"]
        self.syncs = syncs
        self.resets = [(reset_time(a), reset_time(a) + a.hold + RESET_RELEASE) for a in resets]

        tile_writes = [[] for _ in range(LANES)]
        for station in range(LANES):
            settings = tile_defaults()
            settings = self.apply_setup(settings, station)
            tile_writes[station].append((-1, dict(settings)))
        for a in actions:
            if a.op == "core_reset":
                for station in range(LANES):
                    tile_writes[station].append((reset_time(a), tile_defaults()))
            if a.op == "write" and REG_TILE_BASE <= a.addr < REG_TILE_BASE + 0x40 * LANES:
                station = (a.addr - REG_TILE_BASE) // 0x40
                offset = (a.addr - REG_TILE_BASE) % 0x40
                last = dict(tile_writes[station][-1][1])
                self.tile_write(last, offset, a.data)
                tile_writes[station].append((a.time + ACCESS_EFFECT, last))
        for changes in tile_writes:
            changes.sort(key=lambda c: c[0])
        self.tile_writes = tile_writes

        # Tiles
        pulse_events = []
        pair_events = []
        self.bearing_events = []
        for station in range(LANES):
            pulses, pairs = self.run_tile(station)
            pulse_events += [(s, station) for s, _, _ in pulses]
            pair_events += [(s + PAIR_LATENCY, station, t, mode) for s, t, mode in pairs]
            if self.tacan.active:
                self.bearing_events += [(s + arrival_latency(station), station, event, s)
                                        for s, event in self.tile_events(station, pulses)]
        self.pulse_events = pulse_events
        self.pair_events = pair_events

        self.bearing_reads = []
        self.sync_entries = {}
        self.event_cycles = [[] for _ in range(LANES)]
        self.run_core(actions)

        # A pair completed just before a sync may be looked up in the table
        # before or after the sync clears it.  That changes the result only
        # where the station holds an entry at the sync or takes an event
        # before the lookup.
        for arrival, station, _, _ in pair_events:
            completed = arrival - PAIR_LATENCY
            for sync in syncs[1:]:
                if not completed <= sync <= completed + PAIR_LOOKUP:
                    continue
                events = [c for c in self.event_cycles[station] if sync <= c <= completed + PAIR_LOOKUP]
                if station in self.sync_entries.get(sync, ()) or events:
                    self.problems.append("pair of station %d completed at %d meets the sync at %d"
                                         % (station, completed, sync))
        self.check_stalls()
        if self.tacan.active:
            self.problems += self.tacan.check(self, self.bearing_reads)
        return self

    def tile_events(self, station, pulses):
        """Pulse and reference events of one tile, with the runs cleared at
        every sync and BEARING_CONFIG write and while the tile or its BURSTS
        bit is off."""
        changes = self.tile_writes[station]
        spans = [(t, t, t) for t in self.syncs]
        spans += [(a.time + ACCESS_EFFECT, a.time, a.time + ACCESS_SPAN) for a in self.sc.actions
                  if a.op == "write" and a.addr & 0xFFC == REG_BEARING_CONFIG]
        clears = [nominal for nominal, _, _ in spans]
        resets = {start for start, _ in self.resets}
        setting_clears = []
        for (_, before), (cycle, after) in zip(changes, changes[1:]):
            if not (after["enable"] and after.get("bursts")) or after["mode"] != before["mode"]:
                clears.append(cycle)
                if cycle not in resets:
                    setting_clears.append(cycle)
        starts = [cycle for cycle, _ in changes]

        def settings_at(cycle):
            index = max(0, bisect.bisect_right(starts, cycle) - 1)
            return changes[index][1]

        events = tile_events(pulses, settings_at, clears)
        writes = self.sc.setup + [(a.addr, a.data) for a in self.sc.actions if a.op == "write"]
        selected = any(addr == REG_BEARING_CONFIG and data & 0x1F == 0x10 | station for addr, data in writes)
        if selected or any(settings.get("bursts") for _, settings in changes):
            self.bearing_candidates[station] = [(s, s + arrival_latency(station), event) for s, event in events]
            self.clear_sides(station, pulses, settings_at, clears, spans, setting_clears, events)
        return events

    def clear_sides(self, station, pulses, settings_at, clears, spans, setting_clears, events):
        """A pulse timed near a clear of the runs may be taken on either side
        of it.  That is allowed only where the two sides differ in nothing
        but the groups that the pulse completes."""
        cycles = [c for c, _, _ in pulses]

        def near(low, high):
            return [c for c in cycles if low - CLEAR_SLACK <= c <= high + CLEAR_SLACK]

        for cycle in setting_clears:
            for c in near(cycle - ACCESS_EFFECT, cycle - ACCESS_EFFECT + ACCESS_SPAN):
                self.problems.append("pulse of station %d at %d near a clear of its runs by a setting at %d"
                                     % (station, c, cycle))

        def groups_at(found, c):
            return [e for s, e in found if s == c and e[0] == "reference"]

        def others(found, c):
            return [(s, e) for s, e in found if not (s == c and e[0] == "reference")]

        for nominal, earliest, latest in spans:
            found = near(earliest, latest)
            if not found:
                continue
            if len(found) > 1:
                self.problems.append("pulses of station %d at %s near a clear of its runs at %d"
                                     % (station, found, nominal))
                continue
            c = found[0]
            rest = list(clears)
            rest.remove(nominal)
            taken_before = tile_events(pulses, settings_at, rest + [c + 0.5])
            taken_after = tile_events(pulses, settings_at, rest + [c - 0.5])
            if others(taken_before, c) != others(events, c) or others(taken_after, c) != others(events, c):
                self.problems.append("pulse of station %d at %d near a clear of its runs at %d changes "
                                     "later groups" % (station, c, nominal))
                continue
            counts = {len(groups_at(taken_before, c)), len(groups_at(taken_after, c))}
            if len(counts) > 1:
                change = sum(counts) - 2 * len(groups_at(events, c))
                self.uncertain_groups.append((c, station, change))

    def apply_setup(self, settings, station):
        for addr, data in self.sc.setup:
            if REG_TILE_BASE + 0x40 * station <= addr < REG_TILE_BASE + 0x40 * (station + 1):
                self.tile_write(settings, addr % 0x40, data)
        return settings

    @staticmethod
    def tile_write(settings, offset, data):
        if offset == TILE_CONFIG:
            settings["enable"] = data & 1
            settings["mode"] = (data >> 1) & 1
            settings["channel"] = (data >> 8) & 0x1F
        elif offset == TILE_THRESHOLD:
            settings["threshold"] = data & 0xFFFF
        elif offset == TILE_ACQ_COUNT:
            settings["acq_count"] = data & 0xFF
        elif offset == TILE_GATE:
            settings["gate"] = data & 0xFFFF
        elif offset == TILE_MEMORY_TICKS:
            settings["memory_ticks"] = data & 0xFFFF
        elif offset == TILE_REPORT_TICKS:
            settings["report_ticks"] = data & 0xFFFF
        if offset == TILE_CONFIG:
            settings["bursts"] = (data >> 16) & 1

    def time_of(self, cycle):
        """Time base value at a scenario cycle."""
        base = 0
        for s in self.syncs:
            if s <= cycle:
                base = s
        for start, _ in self.resets:
            if base < start <= cycle:
                # Unsynchronised after a reset: any value will do, since
                # nothing can match until the next sync.
                base = start - 0x5A5A5
        return (cycle - base) & TIME_MASK

    def run_tile(self, station):
        """Enabled stretches of one tile, with the pulses and pairs found."""
        changes = self.tile_writes[station]
        stretches = []
        for index, (start, settings) in enumerate(changes):
            end = changes[index + 1][0] if index + 1 < len(changes) else self.sc.end
            if settings["enable"] and end > start:
                stretches.append((max(start, -64 * SAMPLE_CYCLES), end, settings))
        # Merge consecutive stretches that keep the tile running with one
        # channel, mode and threshold, since a tile restarts only on ENABLE.
        merged = []
        for start, end, settings in stretches:
            if merged and merged[-1][1] == start and merged[-1][2]["channel"] == settings["channel"]:
                merged[-1] = (merged[-1][0], end, settings)
            else:
                merged.append((start, end, settings))
        pulses = []
        pairs = []
        for start, end, settings in merged:
            channel = settings["channel"]
            slot = self.sc.slot_of(channel)
            first = start + ((slot - start) % SAMPLE_CYCLES)
            times = np.arange(first, end, SAMPLE_CYCLES, dtype=np.int64)
            samples_i, samples_q = channel_samples(self.sc.pulses, channel, times, self.noise)
            found_pulses, found_pairs = process_tile(samples_i, samples_q, times, self.time_of,
                                                     settings["threshold"], settings["mode"])
            pulses += found_pulses
            pairs += [(s, t, settings["mode"]) for s, t in found_pairs]
        return pulses, pairs

    # -- core: association, histograms, trackers, log, registers ------------

    def reset_core(self, cycle):
        self.globals = {"control": 1, "log_flush": 100, "hist_station": 0, "tick_period": 160000}
        self.counters = {name: 0 for name in GLOBAL_COUNTERS.values()}
        self.tiles = [tile_defaults() for _ in range(LANES)]
        self.tile_counters = [{"pulses": 0, "pairs": 0, "queue_drops": 0, "overruns": 0}
                              for _ in range(LANES)]
        self.table = [[] for _ in range(LANES)]     # (time, write cycle, sequence)
        self.sequence = 0
        self.hist = [bytearray(1024) for _ in range(LANES)]
        self.clear_end = [cycle + CLEAR_CYCLES] * LANES
        self.trackers = [Tracker(s) for s in range(LANES)]
        self.tick_base = cycle
        self.page_fill = 0
        self.flush_ticks = 0
        self.readout_busy = False
        self.readout_held = getattr(self, "readout_held", False)
        self.last_taken = LANES - 1
        self.port = None
        self.held = [None] * (LANES + 1)
        self.tacan.reset(cycle)

    def run_core(self, actions):
        sc = self.sc
        self.epoch = 0
        self.reset_core(-10 * CLEAR_CYCLES)
        for addr, data in sc.setup:
            self.write(addr, data, -1)

        queue = []
        for a in actions:
            if a.op == "core_reset":
                queue.append((reset_time(a), 0, "reset", a))
                queue.append((reset_time(a) + a.hold + RESET_RELEASE, 1, "release", a))
            elif a.op in ("write", "read"):
                queue.append((a.time + ACCESS_EFFECT, 3, a.op, a))
            elif a.op == "event":
                queue.append((a.time + 2, 4, "event", a))
            elif a.op == "sync":
                queue.append((a.time, 2, "sync", a))
            else:
                queue.append((a.time, 5, a.op, a))
        for s, station in self.pulse_events:
            queue.append((s, 6, "pulse", station))
        for arrival, station, t, mode in self.pair_events:
            queue.append((arrival, 7, "pair", (station, t, mode, arrival - PAIR_LATENCY)))
        for arrival, station, event, sent in self.bearing_events:
            queue.append((arrival, 6, "bearing", (station, event, sent)))
        queue.sort(key=lambda e: (e[0], e[1]))

        self.in_reset = False
        waiting = {}
        index = 0
        now = queue[0][0] if queue else 0
        engine_free = None
        while True:
            pending = any(waiting.values())
            next_event = queue[index][0] if index < len(queue) else None
            if not pending and next_event is None:
                break
            if pending:
                take_at = now if engine_free is None else max(engine_free, now)
                if next_event is None or next_event > take_at:
                    now = take_at
                    self.advance(now)
                    self.take_pair(now, waiting)
                    engine_free = now + 2
                    continue
            now = next_event
            self.advance(now)
            self.dispatch(queue[index], waiting)
            index += 1
        self.advance(sc.end)

    def advance(self, cycle):
        """Processes the ticks up to and including `cycle`."""
        while True:
            period = max(64, self.globals["tick_period"] & 0xFFFFF)
            next_tick = self.tick_base + period
            if next_tick > cycle:
                return
            self.tick_base = next_tick
            if self.in_reset:
                continue
            self.tick(next_tick)

    def tick(self, cycle):
        self.tick_times.append(cycle)
        record = self.tacan.tick(cycle)
        if record is not None:
            self.offer(cycle, LANES, record)
        for station in range(LANES):
            record, lost = self.trackers[station].tick(self.tiles[station])
            if record is not None:
                self.offer(cycle, station, record)
            if lost:
                self.start_clear(station, cycle)
        if self.page_fill:
            self.flush_ticks += 1
            self.hand_over()

    def flush_expired(self):
        # Compared in every cycle, so a LOG_FLUSH write applies at once
        flush = self.globals["log_flush"]
        return flush != 0 and self.flush_ticks >= flush

    def hand_over(self):
        if self.readout_busy or not self.page_fill:
            return
        if self.page_fill < PAGE_RECORDS and not self.flush_expired():
            return
        station, epoch, record, _ = self.logs[-1]
        self.logs[-1] = (station, epoch, record, True)
        self.page_fill = 0
        self.flush_ticks = 0
        self.readout_busy = self.readout_held

    def start_clear(self, station, cycle):
        self.hist[station] = bytearray(1024)
        self.clear_end[station] = cycle + CLEAR_CYCLES
        self.clear_windows.append((cycle, station))

    def dispatch(self, item, waiting):
        cycle, _, kind, a = item
        if kind == "reset":
            if a.fields.get("access") == "read" and not a.fields.get("after"):
                a.before = self.read(a.addr, cycle)
            self.in_reset = True
            self.epoch += 1
            self.tacan.reset_asserted(cycle)
            self.port = None
            self.held = [None] * (LANES + 1)
            waiting.clear()
            return
        if kind == "release":
            self.in_reset = False
            self.reset_core(cycle)
            if a.access == "write":
                self.write(a.addr, a.data, cycle)
            elif a.access == "read":
                a.expect = self.read(a.addr, cycle)
            return
        if self.in_reset:
            return
        if kind == "sync":
            self.sync_entries[cycle] = {s for s in range(LANES) if any(e[3] for e in self.table[s])}
            self.table = [[] for _ in range(LANES)]
            restarts = len(self.tacan.restarts)
            self.tacan.sync(cycle)
            self.restarted(restarts)
        elif kind == "event":
            self.event(cycle, a.station, a.intg_time)
        elif kind == "write":
            self.write(a.addr, a.data, cycle)
        elif kind == "read":
            a.expect = self.read(a.addr, cycle)
            self.access_windows.append((a.time, a.addr))
            self.bearing_read(a.addr, cycle)
        elif kind == "read_either" and a.fields.get("references"):
            # REFERENCES after a group that a clear of the runs may have cut
            station = (a.addr - REG_TILE_BASE) // 0x40
            value = self.read(a.addr, cycle)
            change = sum(d for when, s, d in self.uncertain_groups if s == station and when <= cycle)
            a.fields["first"], a.fields["second"] = value, (value + change) & 0xFFFF
            self.bearing_reads.append((cycle, ("references", station, "either")))
        elif kind == "ready":
            self.readout(a.log == "hold")
            self.report_ready(cycle, a)
        elif kind == "bearing":
            record = self.tacan.event(cycle, *a)
            if record is not None:
                self.offer(cycle, LANES, record, cycle + RECORD_SERVICE)
        elif kind == "pulse":
            counters = self.tile_counters[a]
            counters["pulses"] = (counters["pulses"] + 1) & 0xFFFF
        elif kind == "pair":
            station, t, mode, completed = a
            counters = self.tile_counters[station]
            counters["pairs"] = (counters["pairs"] + 1) & 0xFFFF
            queue = waiting.setdefault(station, [])
            if len(queue) >= 2:
                counters["queue_drops"] = (counters["queue_drops"] + 1) & 0xFFFF
            else:
                offset = signed(t - 2 * self.time_of(completed), 33)
                queue.append((cycle, t, mode, 2 * completed + offset))

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def event(self, cycle, station, intg_time):
        if station >= LANES:
            self.count("intg_dropped")
            return
        self.event_cycles[station].append(cycle)
        entries = self.table[station]
        self.expire(station, cycle)
        self.sequence += 1
        entry = [intg_time & TIME_MASK, cycle, self.sequence, True]
        valid = [e for e in entries if e[3]]
        if len(entries) < 2:
            entries.append(entry)
        elif len(valid) < 2:
            entries[[i for i, e in enumerate(entries) if not e[3]][0]] = entry
        else:
            oldest = min(range(2), key=lambda i: entries[i][2])
            entries[oldest] = entry

    def expire(self, station, cycle):
        now = self.time_of(cycle)
        for e in self.table[station]:
            if not e[3]:
                continue
            written = self.time_of(e[1])
            age_written = (written - e[0]) & TIME_MASK
            elapsed = cycle - e[1]
            if INTG_MAX_AGE < age_written < (1 << 31):
                e[3] = False
                continue
            if age_written <= INTG_MAX_AGE:
                expiry = INTG_MAX_AGE + 1 - age_written
            else:
                expiry = (1 << 32) - age_written + INTG_MAX_AGE + 1
            if elapsed >= expiry:
                e[3] = False

    def take_pair(self, cycle, waiting):
        stations = sorted(s for s, q in waiting.items() if q)
        after = [s for s in stations if s > self.last_taken]
        station = after[0] if after else stations[0]
        arrival, t, mode, scenario_units = waiting[station].pop(0)
        self.last_taken = station
        self.count("pairs_taken")
        self.wait_estimate(arrival, cycle)
        self.expire(station, cycle)
        delay_units = REPLY_DELAY[mode]
        matches = []
        for e in self.table[station]:
            if not e[3]:
                continue
            d = (t - 2 * e[0] - delay_units) & UNIT_MASK
            if d < RANGE_UNITS:
                matches.append((e[2], d))
        if not matches:
            self.count("unmatched")
            return
        ambiguous = len(matches) > 1
        d = max(matches)[1]
        if ambiguous:
            self.count("ambiguous")
        self.count("pairs_matched")
        effect = cycle + REPLY_LATENCY
        bin_number = d // BIN_UNITS
        not_counted = effect < self.clear_end[station]
        if not_counted:
            self.count("not_counted")
            value = 0
        else:
            value = min(255, self.hist[station][bin_number] + 1)
            self.hist[station][bin_number] = value
        self.increment_times.append((effect, station, scenario_units, mode))
        record = ((1 << 60) | (station << 56) | (d << 35) | (value << 27)
                  | (int(ambiguous) << 26) | (int(not_counted) << 25) | ((t >> 8) & 0x1FFFFFF))
        self.log_record(station, record)
        searching = self.trackers[station].state == SEARCH
        report = self.trackers[station].reply(d, value, self.tiles[station])
        if not searching or report is not None:
            self.reply_times.append((effect, station, scenario_units, mode))
        if report is not None:
            self.offer(effect, station, report)

    def wait_estimate(self, arrival, cycle):
        # Cycles with a pair waiting, counted once over overlapping waits
        start = max(arrival, getattr(self, "waited_until", arrival - 1) + 1)
        if cycle >= start:
            self.counters["wait_cycles"] += cycle - start + 1
            self.waited_until = cycle
        self.count("wait_pairs")

    def log_record(self, station, record):
        if not self.globals["control"] & 1:
            return
        if self.page_fill >= PAGE_RECORDS:
            self.count("log_dropped")
            return
        self.logs.append((station, self.epoch, record, False))
        self.page_fill += 1
        if self.page_fill == PAGE_RECORDS:
            self.hand_over()

    def readout(self, held):
        self.readout_held = held
        if not held:
            self.readout_busy = False
            self.hand_over()

    # -- report stream -------------------------------------------------------

    def offer(self, cycle, source, record, latest=None):
        """A new report of a tracker (source = station) or of the correlator
        (source = LANES).  In a stall the first report takes the port, and
        every later one waits at its source, where a newer one replaces it."""
        latest = cycle if latest is None else latest
        self.report_spans.append((cycle, latest))
        station = source if source < LANES else self.tacan.correlator.station
        if not self.stalled:
            self.reports.append((station, self.epoch, record, False))
            return
        if self.port is None:
            self.port = (source, station, record)
            self.stalls[-1][2] = cycle
            return
        if self.held[source] is not None and source < LANES:
            counters = self.tile_counters[source]
            counters["overruns"] = (counters["overruns"] + 1) & 0xFFFF
        self.held[source] = (station, record, latest)

    def report_ready(self, cycle, a):
        hold = a.fields.get("rpt") == "hold"
        if hold and not self.stalled:
            self.stalled = True
            self.stalls.append([cycle, None, None])
        elif not hold and self.stalled:
            # The port's record leaves first, then the held reports round
            # robin from its source, the correlator after station LANES - 1
            self.stalled = False
            self.stalls[-1][1] = cycle
            sent = []
            if self.port is not None:
                source, station, record = self.port
                sent.append((station, record))
                for step in range(1, LANES + 2):
                    held = self.held[(source + step) % (LANES + 1)]
                    if held is not None:
                        sent.append(held[:2])
            for station, record in sent:
                self.reports.append((station, self.epoch, record, True))
            a.fields["released"] = len(sent)
            self.port = None
            self.held = [None] * (LANES + 1)

    def restarted(self, restarts):
        """A restart of the correlator drops its held record."""
        if len(self.tacan.restarts) == restarts or not self.stalled:
            return
        held = self.held[LANES]
        if held is not None:
            earliest, latest = self.tacan.restarts[-1][:2]
            self.held_drops.append((len(self.stalls) - 1, held[2], earliest, latest))
        self.held[LANES] = None

    def in_stall(self, low, high):
        """Index of the stall that holds low to high with its margins, or None."""
        for index, (start, end, _) in enumerate(self.stalls):
            if end is not None and start + STALL_MARGIN <= low and high + STALL_MARGIN <= end:
                return index
        return None

    def check_stalls(self):
        for start, end, first in self.stalls:
            if end is None:
                self.problems.append("report stream stalled at %d to the end" % start)
                continue
            for low, high in self.report_spans:
                for edge in (start, end):
                    if low - STALL_MARGIN <= edge <= high + STALL_MARGIN:
                        self.problems.append("report of cycle %d near the stall edge at %d" % (low, edge))
            if first is None:
                continue
            near = [low for low, high in self.report_spans
                    if low - STALL_MARGIN <= first <= high + STALL_MARGIN]
            if len(near) > 1:
                self.problems.append("first report of the stall at %d meets others at %s" % (first, near))
        for index, record_end, earliest, latest in self.held_drops:
            _, end, _ = self.stalls[index]
            if record_end + ORDER_MARGIN > earliest or latest + ORDER_MARGIN > end:
                self.problems.append("bearing record made by %d, restart at %d to %d, stall ends at %d"
                                     % (record_end, earliest, latest, end))

    # -- registers -----------------------------------------------------------

    def bearing_read(self, addr, cycle):
        addr &= 0xFFC
        if REG_BEARING <= addr <= REG_EVENT_DROPS:
            self.bearing_reads.append((cycle, addr))
        elif REG_TILE_BASE <= addr < REG_TILE_BASE + 0x40 * LANES and addr % 0x40 == TILE_REFERENCES:
            self.bearing_reads.append((cycle, ("references", (addr - REG_TILE_BASE) // 0x40)))

    def write(self, addr, data, cycle):
        addr &= 0xFFC
        g = self.globals
        if addr == REG_CONTROL:
            g["control"] = data & 1
            if data & 2:
                for name in self.counters:
                    self.counters[name] = 0
                self.tacan.clear_counters()
        elif addr == REG_LOG_FLUSH:
            g["log_flush"] = data & 0xFFFF
            self.hand_over()
        elif addr == REG_HIST_STATION:
            g["hist_station"] = data & 0xF
        elif addr == REG_TICK_PERIOD:
            g["tick_period"] = data & 0xFFFFF
            self.tick_base = cycle
        elif REG_TILE_BASE <= addr < REG_TILE_BASE + 0x40 * 16:
            station = (addr - REG_TILE_BASE) // 0x40
            offset = addr % 0x40
            if station >= LANES:
                return
            if offset == TILE_COMMAND:
                if data & 1:
                    self.start_clear(station, cycle)
            else:
                self.tile_write(self.tiles[station], offset, data)
        elif addr >= REG_BEARING_BASE:
            restarts = len(self.tacan.restarts)
            self.tacan.write(addr, data, cycle, ACCESS_EFFECT)
            self.restarted(restarts)

    def read(self, addr, cycle):
        addr &= 0xFFC
        g = self.globals
        if addr == REG_ID:
            return self.tacan.id_value(ID_VALUE)
        if addr == REG_CONTROL:
            return g["control"]
        if addr == REG_LOG_FLUSH:
            return g["log_flush"]
        if addr == REG_STATUS:
            return sum(1 << s for s in range(LANES) if cycle < self.clear_end[s])
        if addr == REG_HIST_STATION:
            return g["hist_station"]
        if addr == REG_TICK_PERIOD:
            return g["tick_period"]
        if addr in GLOBAL_COUNTERS:
            return self.counters[GLOBAL_COUNTERS[addr]]
        if REG_TILE_BASE <= addr < REG_TILE_BASE + 0x40 * 16:
            station = (addr - REG_TILE_BASE) // 0x40
            offset = addr % 0x40
            if station >= LANES:
                return 0
            t = self.tiles[station]
            c = self.tile_counters[station]
            k = self.trackers[station]
            values = {
                TILE_CONFIG: t["enable"] | (t["mode"] << 1) | (t["channel"] << 8) | self.tacan.tile_config(t),
                TILE_THRESHOLD: t["threshold"], TILE_ACQ_COUNT: t["acq_count"],
                TILE_GATE: t["gate"], TILE_MEMORY_TICKS: t["memory_ticks"],
                TILE_REPORT_TICKS: t["report_ticks"], TILE_COMMAND: 0,
                TILE_STATUS: k.state | (int(cycle < self.clear_end[station]) << 2),
                TILE_PULSES: c["pulses"], TILE_PAIRS: c["pairs"],
                TILE_QUEUE_DROPS: c["queue_drops"], TILE_OVERRUNS: c["overruns"],
                TILE_RANGE: k.range >> 5,
                TILE_RATE: saturate(signed(k.rate, 24), 16) & 0xFFFF,
                TILE_REFERENCES: self.tacan.tile_references(station),
            }
            return values.get(offset, 0)
        if REG_HIST_BASE <= addr < REG_BEARING_BASE:
            station = g["hist_station"]
            if station >= LANES or cycle < self.clear_end[station]:
                return 0
            word = (addr - REG_HIST_BASE) // 4
            h = self.hist[station]
            return h[4 * word] | (h[4 * word + 1] << 8) | (h[4 * word + 2] << 16) | (h[4 * word + 3] << 24)
        return self.tacan.read(addr)


if __name__ == "__main__":
    mean, lowest, highest = timestamp_constant()
    print("timestamp constant %.3f units (%d to %d over 64 offsets), rounded %d"
          % (mean, lowest, highest, round(mean)))
