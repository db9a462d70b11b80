"""Cycle model of the rtg core domain"""

import math
from dataclasses import dataclass, field

QUEUE_DEPTH = 8
STORE_WORDS = 1024
DUE_MODULUS = 1 << 20
COUNTER_MAX = 65535
END_MARKER = 1 << 24

# dac_sync is registered at the pin before its edge is found, so u restarts two cycles on
SYNC_DELAY = 2

# register word addresses
ID = 0x0000
STATUS = 0x0001
CONTROL = 0x0002
BLANK_THRESHOLD = 0x0003
LOOP_DELAY = 0x0004
LOOP_CONFIG = 0x0005
POWER_THRESHOLD = 0x0006
LOOP_UPDATES = 0x0007
TRIM_SUM_I = 0x0008
TRIM_SUM_Q = 0x0009
TRIM_AZ_I = 0x000A
TRIM_AZ_Q = 0x000B
TRIM_EL_I = 0x000C
TRIM_EL_Q = 0x000D
CAL_DROPS = 0x0010
CAL_REPEATS = 0x0011
CAPTURES = 0x0012
DISCARDS = 0x0013
TARGET_BASE = 0x0100
AZIMUTH_TABLE = 0x1000
ELEVATION_TABLE = 0x1100

# per-target offsets
RANGE = 0x0
RANGE_RATE = 0x1
DOPPLER = 0x2
DOPPLER_RATE = 0x3
AZIMUTH = 0x4
AZIMUTH_RATE = 0x5
ELEVATION = 0x6
ELEVATION_RATE = 0x7
QUEUE_OVERFLOWS = 0x8
REPLAY_DROPS = 0x9
REPLAYS = 0xA
GAIN = 0xB

# width and signedness of the writable target registers
TARGET_FIELDS = {
    RANGE: (32, False),
    RANGE_RATE: (32, True),
    DOPPLER: (24, True),
    DOPPLER_RATE: (24, True),
    AZIMUTH: (16, False),
    AZIMUTH_RATE: (16, True),
    ELEVATION: (16, False),
    ELEVATION_RATE: (16, True),
}

TRIM_DEFAULT = [0x400000, 0, 0x400000, 0, 0x400000, 0]


class ModelError(Exception):
    pass


def target_address(target, offset):
    return TARGET_BASE + 16 * target + offset


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return clamp(value, 16)


def sat12(value):
    return clamp(value, 12)


def make_sine_table():
    table = []
    for index in range(1024):
        angle = 2 * math.pi * index / 1024
        cosine = math.floor(2047 * math.cos(angle) + 0.5)
        sine = math.floor(2047 * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return table


SINE_TABLE = make_sine_table()


def rotate(sample_i, sample_q, phase):
    cosine, sine = SINE_TABLE[(phase >> 14) & 1023]
    return ((sample_i * cosine - sample_q * sine) >> 8,
            (sample_i * sine + sample_q * cosine) >> 8)


def pack_sample(sample_i, sample_q):
    return ((sample_q & 0xFFF) << 12) | (sample_i & 0xFFF)


def unpack_sample(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def unpack_entry(entry):
    return to_signed(entry, 12), to_signed(entry >> 12, 12), (entry >> 24) & 0xFF


def synth_params(azimuth_entry, elevation_entry, threshold):
    """Gains and ratios that one lookup gives, or None for an unwritten entry"""
    if azimuth_entry is None or elevation_entry is None:
        return None
    azimuth_i, azimuth_q, azimuth_gain = unpack_entry(azimuth_entry)
    elevation_i, elevation_q, elevation_gain = unpack_entry(elevation_entry)
    gain = (azimuth_gain * elevation_gain) & 0xFFFF
    sum_gain = gain >> 5
    ratio_az = (sat12((sum_gain * azimuth_i) >> 10), sat12((sum_gain * azimuth_q) >> 10))
    ratio_el = (sat12((sum_gain * elevation_i) >> 10), sat12((sum_gain * elevation_q) >> 10))
    return {
        "cs": sum_gain,
        "ca": ratio_az,
        "ce": ratio_el,
        "blanked": gain < threshold,
        "gain": gain,
    }


RESET_PARAMS = {"cs": 0, "ca": (0, 0), "ce": (0, 0), "blanked": True, "gain": 0}


def synthesize(rotated, params):
    """Sum, azimuth and elevation parts (six integers) of one rotated sample"""
    if params["blanked"]:
        return (0, 0, 0, 0, 0, 0)
    rotated_i, rotated_q = rotated
    sum_gain = params["cs"]
    parts = [sat16((rotated_i * sum_gain) >> 11), sat16((rotated_q * sum_gain) >> 11)]
    for ratio_i, ratio_q in (params["ca"], params["ce"]):
        parts.append(sat16((rotated_i * ratio_i - rotated_q * ratio_q) >> 11))
        parts.append(sat16((rotated_i * ratio_q + rotated_q * ratio_i) >> 11))
    return tuple(parts)


def apply_trim(summed, trims):
    """dac_data parts from the summed parts and the six trim parts"""
    out = []
    for channel in range(3):
        summed_i, summed_q = summed[2 * channel], summed[2 * channel + 1]
        scale_i = to_signed(trims[2 * channel], 24) >> 8
        scale_q = to_signed(trims[2 * channel + 1], 24) >> 8
        out.append(sat16((summed_i * scale_i - summed_q * scale_q) >> 14))
        out.append(sat16((summed_i * scale_q + summed_q * scale_i) >> 14))
    return tuple(out)


def pack_dac(parts):
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFFFF) << (16 * index)
    return word


def unpack_dac(word):
    return tuple(to_signed(word >> (16 * index), 16) for index in range(6))


@dataclass
class Capture:
    """One pulse as the core sees it: start cycle and the samples it writes"""
    start: int
    samples: list
    discard_after: int | None = None


@dataclass
class Scenario:
    length: int
    writes: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)


def microsecond_starts(length, syncs, core_resets):
    """Absolute cycles in which u is 0, given dac_sync edges and core resets"""
    sync_set = set(syncs)
    reset_end = {}
    blocked = set()
    for low, high in core_resets:
        blocked.update(range(low, high + 2))
        reset_end[high + 2] = True
    starts = []
    u = None
    for cycle in range(length):
        if cycle in blocked:
            u = None
            continue
        if u is None or cycle in reset_end:
            u = 0
        elif cycle - SYNC_DELAY in sync_set:
            u = 0
        else:
            u = (u + 1) % 100
        if u == 0:
            starts.append(cycle)
    return starts


class Target:
    def __init__(self):
        self.registers = {offset: 0 for offset in TARGET_FIELDS}
        self.overflows = 0
        self.drops = 0
        self.replays = 0
        self.queue = []
        self.store = [None] * STORE_WORDS
        self.valid = False
        self.replay_start = None
        self.phase = 0
        self.params = dict(RESET_PARAMS)
        self.queue_peak = 0
        self.pending = None
        self.pending_entries = None
        self.params_entries = None
        self.lookup_done = False

    def count(self, name):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))


def counter_address(address, targets):
    """Counters are checked over 30 cycles before the microsecond too, for slack in the counting cycle"""
    if address in (LOOP_UPDATES, CAL_DROPS, CAL_REPEATS, CAPTURES, DISCARDS):
        return True
    target, offset = divmod(address - TARGET_BASE, 16)
    return 0 <= target < targets and offset in (QUEUE_OVERFLOWS, REPLAY_DROPS, REPLAYS)


class RtgModel:
    def __init__(self, targets=4):
        self.targets = targets
        self.azimuth_table = [None] * 256
        self.elevation_table = [None] * 256
        self.used_entries = set()
        self.events = []
        self.reset_core()

    def reset_core(self):
        self.cycle = 0
        self.u = 0
        self.u_history = []
        self.control = 0
        self.blank_threshold = 0
        self.loop_delay = 0
        self.loop_config = 0x8C
        self.power_threshold = 0x1000
        self.loop_updates = 0
        self.trims = list(TRIM_DEFAULT)
        self.captures_count = 0
        self.discards = 0
        self.units = [Target() for _ in range(self.targets)]
        self.pipeline = {}
        self.outputs = {}
        self.summed = (0,) * 6
        self.capture = None
        self.capture_id = 0
        self.write_now = None
        self.started_now = {}

    # register file

    def read(self, address):
        if address == ID:
            return 0x52544700 + self.targets
        if address == STATUS:
            return 3
        if address == CONTROL:
            return self.control
        if address == BLANK_THRESHOLD:
            return self.blank_threshold
        if address == LOOP_DELAY:
            return self.loop_delay
        if address == LOOP_CONFIG:
            return self.loop_config
        if address == POWER_THRESHOLD:
            return self.power_threshold
        if address == LOOP_UPDATES:
            return self.loop_updates
        if TRIM_SUM_I <= address <= TRIM_EL_Q:
            return to_signed(self.trims[address - TRIM_SUM_I], 24) & 0xFFFFFFFF
        if address in (CAL_DROPS, CAL_REPEATS):
            return 0
        if address == CAPTURES:
            return self.captures_count
        if address == DISCARDS:
            return self.discards
        if AZIMUTH_TABLE <= address < AZIMUTH_TABLE + 256:
            return self.azimuth_table[address - AZIMUTH_TABLE]
        if ELEVATION_TABLE <= address < ELEVATION_TABLE + 256:
            return self.elevation_table[address - ELEVATION_TABLE]
        target, offset = divmod(address - TARGET_BASE, 16)
        if 0 <= target < self.targets:
            unit = self.units[target]
            if offset in TARGET_FIELDS:
                bits, signed = TARGET_FIELDS[offset]
                value = unit.registers[offset]
                if signed:
                    value = to_signed(value, bits) & 0xFFFFFFFF
                return value
            if offset == QUEUE_OVERFLOWS:
                return unit.overflows
            if offset == REPLAY_DROPS:
                return unit.drops
            if offset == REPLAYS:
                return unit.replays
            if offset == GAIN:
                return None if unit.params is None else unit.params["gain"]
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & (((1 << self.targets) - 1) | 0x100)
        elif address == BLANK_THRESHOLD:
            self.blank_threshold = data & 0xFFFF
        elif address == LOOP_DELAY:
            self.loop_delay = data & 0x3FF
        elif address == LOOP_CONFIG:
            self.loop_config = data & 0xFF
        elif address == POWER_THRESHOLD:
            self.power_threshold = data
        elif TRIM_SUM_I <= address <= TRIM_EL_Q:
            self.trims[address - TRIM_SUM_I] = data & 0xFFFFFF
        elif AZIMUTH_TABLE <= address < AZIMUTH_TABLE + 256:
            self.azimuth_table[address - AZIMUTH_TABLE] = data
        elif ELEVATION_TABLE <= address < ELEVATION_TABLE + 256:
            self.elevation_table[address - ELEVATION_TABLE] = data
        else:
            target, offset = divmod(address - TARGET_BASE, 16)
            if 0 <= target < self.targets and offset in TARGET_FIELDS:
                bits, _ = TARGET_FIELDS[offset]
                self.units[target].registers[offset] = data & ((1 << bits) - 1)

    # trajectory

    def step(self):
        for unit in self.units:
            registers = unit.registers
            for value, rate, bits in ((RANGE, RANGE_RATE, 32), (DOPPLER, DOPPLER_RATE, 24),
                                      (AZIMUTH, AZIMUTH_RATE, 16), (ELEVATION, ELEVATION_RATE, 16)):
                registers[value] = (registers[value] + registers[rate]) & ((1 << bits) - 1)

    def lookup(self):
        for unit in self.units:
            azimuth_entry = self.azimuth_table[unit.registers[AZIMUTH] >> 8]
            elevation_entry = self.elevation_table[unit.registers[ELEVATION] >> 8]
            unit.pending = synth_params(azimuth_entry, elevation_entry, self.blank_threshold)
            unit.pending_entries = (unit.registers[AZIMUTH] >> 8, unit.registers[ELEVATION] >> 8)
            unit.lookup_done = True

    def load(self):
        for unit in self.units:
            if unit.lookup_done:
                unit.params = unit.pending
                unit.params_entries = unit.pending_entries
                unit.lookup_done = False

    # capture

    def start_capture(self, capture):
        self.capture_id += 1
        enabled = [t for t in range(self.targets) if self.control >> t & 1]
        written = min(len(capture.samples), STORE_WORDS)
        if capture.discard_after is not None:
            written = min(written, capture.discard_after)
        self.capture = {
            "start": self.cycle,
            "id": self.capture_id,
            "targets": enabled,
            "samples": capture.samples[:written],
            "discard": capture.discard_after is not None,
        }
        now = self.cycle % DUE_MODULUS
        for target in enabled:
            unit = self.units[target]
            delay = max(2, unit.registers[RANGE] >> 15)
            # free the places of entries that fall due now
            waiting = [entry for entry in unit.queue if entry[0] != now]
            if len(waiting) >= QUEUE_DEPTH:
                self.events.append((self.cycle, target, "overflow"))
                unit.count("overflows")
            else:
                unit.queue.append(((self.cycle + delay) % DUE_MODULUS, self.capture_id))
                unit.queue_peak = max(unit.queue_peak, len(waiting) + 1)
            self.started_now[target] = unit.valid
            unit.valid = True

    def capture_write(self):
        capture = self.capture
        address = self.cycle - capture["start"]
        samples = capture["samples"]
        if address < len(samples):
            word = samples[address]
        else:
            word = END_MARKER
        self.write_now = (address, capture["targets"])
        for target in capture["targets"]:
            self.units[target].store[address] = word
        last = address == STORE_WORDS - 1 or address >= len(samples)
        if not last:
            return
        if capture["discard"]:
            self.discards = min(COUNTER_MAX, self.discards + 1)
            for target in capture["targets"]:
                unit = self.units[target]
                unit.valid = False
                unit.queue = [entry for entry in unit.queue if entry[1] != capture["id"]]
        else:
            self.captures_count = min(COUNTER_MAX, self.captures_count + 1)
        self.capture = None

    # replay

    def replay(self, target):
        unit = self.units[target]
        now = self.cycle % DUE_MODULUS
        due = [entry for entry in unit.queue if entry[0] == now]
        if due:
            busy = unit.replay_start is not None or not unit.valid
            for index, entry in enumerate(due):
                unit.queue.remove(entry)
                if busy or index > 0:
                    self.events.append((self.cycle, target, "drop"))
                    unit.count("drops")
                elif target in self.started_now:
                    # start one cycle late, behind the capture that begins now
                    kind = "late replay" if self.started_now[target] else "late replay, store was empty"
                    self.events.append((self.cycle, target, kind))
                    unit.replay_start = self.cycle + 1
                    unit.count("replays")
                else:
                    self.events.append((self.cycle, target, "replay"))
                    unit.replay_start = self.cycle
                    unit.count("replays")
        if unit.replay_start is None or unit.replay_start > self.cycle:
            return
        address = self.cycle - unit.replay_start
        if self.write_now and address == self.write_now[0] and target in self.write_now[1]:
            raise ModelError(f"target {target} reads address {address} in the cycle {self.cycle} "
                             f"in which the capture writes it")
        word = unit.store[address]
        if word is None:
            raise ModelError(f"target {target} reads unwritten address {address} in cycle {self.cycle}")
        if not word & END_MARKER:
            self.pipeline.setdefault(self.cycle + 2, []).append(("rotate", target, unpack_sample(word)))
        if word & END_MARKER or address == STORE_WORDS - 1:
            unit.replay_start = None

    # datapath stages

    def datapath(self):
        stages = self.pipeline.pop(self.cycle, [])
        summed = None
        for kind, target, value in stages:
            unit = self.units[target]
            if kind == "rotate":
                rotated = rotate(value[0], value[1], unit.phase)
                self.pipeline.setdefault(self.cycle + 3, []).append(("synth", target, rotated))
            elif kind == "synth":
                if unit.params_entries is not None:
                    self.used_entries.add(unit.params_entries)
                if unit.params is None:
                    raise ModelError(f"target {target} synthesizes with an unwritten table entry "
                                     f"in cycle {self.cycle}")
                parts = synthesize(value, unit.params)
                self.pipeline.setdefault(self.cycle + 5, []).append(("sum", target, parts))
            else:
                summed = [a + b for a, b in zip(summed or [0] * 6, value)]
        summed = tuple(sat16(part) for part in summed) if summed else (0,) * 6
        self.summed = summed
        self.outputs[self.cycle + 4] = apply_trim(summed, self.trims)


class Run:
    """Runs a scenario and keeps dac_data, dac_frame, the summed samples and chosen reads"""

    def __init__(self, scenario, targets=4, land_u=16, read_requests=(), initial_tables=None):
        self.scenario = scenario
        self.model = RtgModel(targets)
        if initial_tables:
            self.model.azimuth_table, self.model.elevation_table = (
                list(initial_tables[0]), list(initial_tables[1]))
        self.land_u = land_u
        self.read_requests = list(read_requests)
        self.dac = [0] * scenario.length
        self.frame = [0] * scenario.length
        self.summed = [(0,) * 6] * scenario.length
        self.trim_history = {}
        self.read_values = {}
        self.loop_enable_cycles = []
        self.execute()

    def execute(self):
        scenario = self.scenario
        model = self.model
        starts = microsecond_starts(scenario.length, scenario.syncs, scenario.core_resets)
        start_set = set(starts)
        landing = {}
        for start, address, data in scenario.writes:
            if start not in start_set:
                raise ModelError(f"write to {address:#06x} names cycle {start}, where u is not 0")
            landing.setdefault(start + self.land_u, []).append((address, data))
        captures = {capture.start: capture for capture in scenario.captures}
        sync_set = set(scenario.syncs)
        resets = {}
        for low, high in scenario.core_resets:
            for cycle in range(low, high + 2):
                resets[cycle] = high + 2
        reads = {}
        for start, address in self.read_requests:
            for cycle in range(start - 30, start + 100):
                reads.setdefault(cycle, []).append((start, address))

        fresh = True
        for cycle in range(scenario.length):
            if cycle in resets:
                if cycle in landing or cycle in captures:
                    raise ModelError(f"access in cycle {cycle} during a core reset")
                fresh = True
                continue
            if fresh:
                model.reset_core()
                model.u = 0
                fresh = False
            elif cycle - SYNC_DELAY in sync_set:
                model.u = 0
            else:
                model.u = (model.u + 1) % 100
            if landing.get(cycle) and not 16 <= model.u <= 99:
                raise ModelError(f"write lands in cycle {cycle} with u {model.u}")
            if model.u == 16:
                model.load()

            # output registers
            model.u_history.append(model.u)
            if len(model.u_history) > 14:
                model.u_history.pop(0)
            if model.cycle >= 13 and model.u_history[0] == 0:
                self.frame[cycle] = 1
            self.dac[cycle] = pack_dac(model.outputs.pop(model.cycle, (0,) * 6))

            # pipeline, capture and replay
            model.datapath()
            self.summed[cycle] = model.summed
            self.trim_history[cycle] = tuple(model.trims)
            model.write_now = None
            model.started_now = {}
            if cycle in captures:
                if model.capture is not None:
                    raise ModelError(f"capture in cycle {cycle} overlaps the previous one")
                model.start_capture(captures[cycle])
            if model.capture is not None:
                model.capture_write()
            for target in range(model.targets):
                model.replay(target)

            # register reads
            for start, address in reads.get(cycle, ()):
                if cycle >= start + 16 or counter_address(address, model.targets):
                    self.read_values.setdefault((start, address), set()).add(model.read(address))

            # end of cycle
            for unit in model.units:
                unit.phase = (unit.phase + unit.registers[DOPPLER]) & 0xFFFFFF
            if model.u == 0:
                model.step()
            if model.u == 1:
                model.lookup()
            for address, data in landing.get(cycle, ()):
                model.write(address, data)
                if address == CONTROL and data & 0x100:
                    self.loop_enable_cycles.append(cycle)
            model.cycle += 1
        self.starts = starts

    def read_value(self, start, address):
        """Expected read in the microsecond starting at start, or None if it is not fixed"""
        values = self.read_values.get((start, address))
        if values is None or len(values) != 1:
            return None
        return next(iter(values))
