import bisect
import heapq
import itertools
from collections import deque
from dataclasses import dataclass, field, fields
from fractions import Fraction

from . import stim as stimulus_format
from .descriptor import from_segment
from .engine import KIND_LOST, KIND_RTT, Engine, export_reads
from .export import Exporter
from .frames import mac_check, parse_frame
from .slot import PROBE_OUT
from .stats import KIND_NAMES, Statistics, histogram_bin, is_dsack

MASK36 = (1 << 36) - 1
SLOTS = 16384

TRACE_LINK = 2
TRACE_FLUSH = 3
TRACE_DROP = 4
TRACE_UNTRACKED = 5
TRACE_STALL_START = 9
TRACE_EXPORT_STALL = 11
FLIGHT_LIMIT = 128
IN_FLIGHT_FRAMES = 3
TRACE_EPOCH = 12
TRACE_RESET = 14
TRACE_DSACK = 15
TRACE_RING = 4096
RESULT_TRACE = {1: 6, 2: 7, 3: 8, 4: 10, 5: 13}
SYS_TRACE_TYPES = {TRACE_LINK, TRACE_EPOCH, TRACE_RESET}
RESET_CODES = {"sys": 0, "eng": 1, "mgmt_rx": 10, **{f"rx{port}": 2 + port for port in range(8)}}

INDEX_CLEAR_NS = 2304 * Fraction(32, 3)
SWEEP_NS = 512 * 7 * Fraction(32, 3)   # 512 bitmap words at seven cycles each
SNAPSHOT_WINDOW_NS = 6000

REGISTER_COMMAND = 0x0002
REGISTER_PORT_FORCE = 0x0003
REGISTER_AGING = 0x0018
REGISTER_REJOIN = 0x0019
COMMAND_FORCED_EXPORT = 1 << 1
COMMAND_RESET_ENG = 1 << 3
COMMAND_RESET_MGMT_RX = 1 << 4
COMMAND_RESET_SYS = 1 << 5
COMMAND_TRACE_TAKE = 1 << 6
COMMAND_FOLLOWED = 0x7F
REGISTER_DEFAULTS = {0x0003: 0, 0x0010: 0x0252, 0x0011: 0x54540001, 0x0012: 0xC000020A,
                     0x0013: 0xFFFF, 0x0014: 0xFFFFFFFF, 0x0015: 0xC0000201, 0x0016: 0xB798B798,
                     0x0017: 0xB799, 0x0018: 0x00141B1E, 0x0019: 0x14}
WRITABLE = set(REGISTER_DEFAULTS) | {REGISTER_COMMAND}


class Trace:
    def __init__(self):
        self.records = []
        self.taken = []
        self.near_waits = []
        self.late_flushes = {}

    def add(self, now, kind, timestamp, detail):
        epoch, time = timestamp
        value = (kind << 60) | (epoch << 58) | ((time & MASK36) << 22) | detail
        self.records.append((now, value))

    def engine(self, now, kind, epoch, time, engine, port, slot, code=0):
        detail = (engine << 21) | (port << 18) | (slot << 4) | code
        self.add(now, kind, (epoch, time), detail)

    def result(self, now, result, descriptor, timestamp=None):
        if descriptor is not None:
            timestamp = (descriptor.epoch, descriptor.time)
        if result.kind == 6:
            detail = (result.port << 19) | (result.engine << 18) | descriptor.bucket
            self.add(now, TRACE_UNTRACKED, timestamp, detail)
        elif is_dsack(result):
            self.engine(now, TRACE_DSACK, timestamp[0], timestamp[1], result.engine, result.port,
                        result.slot, (result.value >> 15) & 1)
        elif result.kind in RESULT_TRACE:
            code = result.value & 7 if result.kind == 5 else 0
            self.engine(now, RESULT_TRACE[result.kind], timestamp[0], timestamp[1],
                        result.engine, result.port, result.slot, code)

    # A credit decision that a small shift in time could turn is noted, and
    # the count of export-stall records is then given as a range
    def near_wait(self, now, engine, change):
        self.near_waits.append((now, engine, change))

    def clear(self, now):
        self.records = [record for record in self.records if record[0] >= now]
        self.near_waits = [near for near in self.near_waits if near[0] >= now]

    # An eng_clk reset clears the ring as it asserts. A sys_clk record that
    # reaches the trace while the reset is asserted waits in the crossing
    # and is taken after the release, in its order, with the time at which
    # it is taken. The release's flush records cover every port, so an eng
    # event of the reset adds none.
    def reset(self, asserted, release, taken):
        waiting = [value for time, value in sorted(self.records, key=lambda record: record[0])
                   if asserted <= time < release and value >> 60 in SYS_TRACE_TYPES]
        self.clear(release)
        for number, value in enumerate(waiting):
            time, stamp = taken(number)
            value = (value & ~(((1 << 38) - 1) << 22)) | (stamp[0] << 58) | ((stamp[1] & MASK36) << 22)
            self.records.append((time, value))

    # COMMAND bit 6 moves the oldest record out of the ring, and the host
    # reports it ahead of those it drains at the end
    def take(self, now):
        stored = [record for record in self.records if record[0] <= now]
        if stored:
            oldest = min(stored, key=lambda record: record[0])
            self.records.remove(oldest)
            self.taken.append(oldest[1])

    def lines(self):
        ordered = self.taken + [value for _, value in sorted(self.records, key=lambda record: record[0])]
        kept = ordered[:TRACE_RING]
        lines = [f"trace {value:016x}" for value in kept]
        if len(ordered) > len(kept):
            lines.append(f"# trace ring full, {len(ordered) - len(kept)} records lost")
        # A descriptor offered after its port's disable may be discarded by
        # the first flush as well, so its record of one is not certain
        for port in sorted(self.late_flushes):
            lines.append(f"# late flush records of port {port} {self.late_flushes[port]}")
        for engine in (0, 1):
            fewer = sum(1 for _, number, change in self.near_waits if number == engine and change < 0)
            more = sum(1 for _, number, change in self.near_waits if number == engine and change > 0)
            if fewer or more:
                count = sum(1 for value in kept if value >> 60 == TRACE_EXPORT_STALL
                            and (value >> 21) & 1 == engine)
                lines.append(f"# inexact trace count of type {TRACE_EXPORT_STALL} engine {engine} "
                             f"from {max(count - fewer, 0)} to {count + more}")
        return lines


@dataclass
class Config:
    time_offset: int = 0
    sfd_offset_ns: int = 56
    offer_latency_ns: int = 80
    available_latency_ns: int = 150
    issue_frames: int = 2
    pop_visible_ns: int = 60
    loss_visible_ns: int = 100
    fifo_depth: int = 50
    frame_ns: Fraction = Fraction(320, 3)
    packet_run: int = 4
    idle_shift: int = 30
    linger_shift: int = 27
    rejoin_shift: int = 20
    export_shift: int = 20
    link_detect_ns: int = 200
    records_per_frame: int = 22
    export_frames: int = 3
    record_fifo: int = 64
    eng_stop_cycles: int = 3
    order_window_ns: int = 240
    credit_window_ns: int = 1000
    eng_assert_cycles: int = 37
    eng_release_cycles: int = 4
    release_enable_ns: int = 400
    reset_record_cycles: int = 2
    release_flush_cycles: int = 4
    epoch_record_cycles: int = 10
    command_start_ns: int = 1300
    port_force_ns: int = 1300
    eng_command_ns: int = 450
    sys_command_ns: int = 2500

    @classmethod
    def from_params(cls, params):
        config = cls()
        names = {item.name.upper(): item.name for item in fields(cls)}
        aliases = {"AGING_SHIFT": "idle_shift", "IDLE_SHIFT": "idle_shift",
                   "LINGER_SHIFT": "linger_shift", "EXPORT_SHIFT": "export_shift",
                   "REJOIN_SHIFT": "rejoin_shift"}
        for name, value in params.items():
            target = aliases.get(name.upper()) or names.get(name.upper())
            if target is None:
                raise stimulus_format.StimulusError(f"unknown param {name}")
            setattr(config, target, value)
        return config


@dataclass
class PortState:
    number: int
    enabled: bool = True
    link_up: bool = True
    clock_running: bool = True
    in_reset: bool = False
    forced: bool = False
    reset_at: float = None
    stable_since: float = 0.0
    loss: list = field(default_factory=lambda: [None, None])  # by engine
    loss_visible_at: list = field(default_factory=lambda: [0.0, 0.0])
    counters: dict = field(default_factory=dict)
    notes: dict = field(default_factory=dict)

    def count(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    def note(self, name, amount=1):
        self.notes[name] = self.notes.get(name, 0) + amount


@dataclass
class Snapshot:
    line: int
    start: int
    state: list
    end: int = None
    changes: list = field(default_factory=list)
    numbers: dict = field(default_factory=dict)

    # Each change is numbered in the order of its source
    def change(self, ticks, source, items):
        number = self.numbers.get(source, 0)
        self.numbers[source] = number + 1
        for item in items:
            self.changes.append(f"snap change {ticks:.3f} {source} {number} {item}")


@dataclass
class Queued:
    available: float
    descriptor: object


class EngineState:
    def __init__(self, number):
        self.model = Engine(number)
        self.busy_until = Fraction(0)
        self.scheduled = False
        self.packet_run = 0
        self.visits = {"idle": deque(), "linger": deque()}
        self.linger_first = False
        self.work = deque()
        self.exporting = None
        self.export_start = None
        self.settle_until = Fraction(0)
        self.visit_gap = None
        self.created = {}
        self.last_creation = None
        self.groups = itertools.count()
        self.group_export = {}
        self.scan_position = {"idle": 0, "linger": 0}
        self.wake_token = 0
        self.export_waits = 0
        self.export_waits_open = False
        self.stall_reported = None
        self.stall_near = None
        self.in_reset = False
        self.stopping = False
        self.flow_cache = None
        self.recent_issues = deque(maxlen=IN_FLIGHT_FRAMES + 1)
        self.held = None
        self.sweeping = False
        self.sweep_draining = False
        self.sweep_kept = False

    def internal_pending(self):
        return bool(self.visits["idle"] or self.visits["linger"] or self.work or self.exporting)


class Simulation:
    def __init__(self, stimulus, config=None):
        self.stimulus = stimulus
        self.config = config or Config.from_params(stimulus.params)
        self.events = []
        self.sequence = itertools.count()
        self.ports = [PortState(port) for port in range(8)]
        self.engines = [EngineState(0), EngineState(1)]
        self.fifos = {(port, engine): deque() for port in range(8)
                      for engine in range(2)}
        self.pops = {key: deque() for key in self.fifos}
        self.written = {key: 0 for key in self.fifos}
        self.dropping = set()
        self.epoch = 0
        self.epoch_origins = []
        self.origin = 0.0
        self.time_invalid = None
        self.eng_reset_waiting = None
        self.pll_unlock_waiting = None
        self.engines_asserted = None
        self.engines_released = None
        self.powering = False
        self.statistics = Statistics()
        self.snapshots = []
        self.exporter = Exporter(self.config)
        self.trace = Trace()
        self.notes = []
        self.log = None
        self.descriptors = None
        self.results = None
        self.now = 0.0

    # TIME

    def ticks(self, ns):
        return (int((ns - self.origin) // 8) + self.config.time_offset) & MASK36

    def timestamp(self, ns):
        return self.epoch, self.ticks(ns)

    def schedule(self, time, action, *arguments):
        heapq.heappush(self.events, (time, next(self.sequence), action, arguments))

    # RUN

    def run(self):
        for item in self.stimulus.items:
            self.schedule(item.time, self.stimulus_item, item)
        for port in range(8):
            self.ports[port].enabled = False
            self.schedule(8 * (1 << self.config.rejoin_shift), self.port_rejoin,
                          port, 0.0)
        end = self.stimulus.end
        while self.events and self.events[0][0] <= end:
            time, _, action, arguments = heapq.heappop(self.events)
            self.now = time
            action(*arguments)
        self.now = end
        return self

    def stimulus_item(self, item):
        getattr(self, "item_" + item.kind)(item)

    # PORT

    def port_accepts(self, port):
        state = self.ports[port]
        return (state.enabled and state.link_up and state.clock_running
                and not state.in_reset)

    def item_frame(self, item):
        port = item.port
        state = self.ports[port]
        if not self.port_accepts(port):
            state.note("ignored_while_down")
            return
        frame_end = item.time + 8 * (8 + len(item.data))
        self.schedule(frame_end, self.frame_received, item)

    # A frame is counted at its end. One that a port reset met on the wire is
    # lost uncounted, because the domain stops counting before the reset.
    def frame_received(self, item):
        port = item.port
        state = self.ports[port]
        if state.reset_at is not None and state.reset_at > item.time:
            state.note("lost_in_reset")
            return
        result = mac_check(item.data, rx_error=item.err_at is not None)
        if not result.good:
            self.port_count(port, "bad")
            self.port_count(port, result.cause)
            return
        self.port_count(port, "frames")
        segment = parse_frame(item.data)
        if segment is None:
            self.port_count(port, "nontcp")
            return
        sfd = item.time + self.config.sfd_offset_ns
        epoch, time = self.timestamp(sfd)
        descriptor = from_segment(segment, port, epoch, time)
        if self.time_invalid and self.time_invalid[0] <= sfd < self.time_invalid[1]:
            self.schedule(self.now + self.config.offer_latency_ns, self.drop_without_time,
                          port, descriptor.engine)
            return
        if self.descriptors is not None:
            self.descriptors.append(f"descriptor {port} {descriptor.engine} "
                                    f"{descriptor.pack_int():090x}")
        self.schedule(self.now + self.config.offer_latency_ns, self.offer,
                      descriptor)

    # A descriptor that the port offers after its disable is published behind
    # the first flush, and a later flush discards it with a record of its own
    def offer(self, descriptor):
        port = descriptor.port
        state = self.ports[port]
        if not self.port_accepts(port):
            if not state.enabled and not self.powering:
                self.port_count(port, "flushed")
                self.trace_flush(port, 1)
                self.trace.late_flushes[port] = self.trace.late_flushes.get(port, 0) + 1
            return
        key = (port, descriptor.engine)
        if self.engines[descriptor.engine].in_reset:
            self.drop(port, descriptor)
            return
        visible = self.now - self.config.pop_visible_ns
        pops = self.pops[key]
        while pops and pops[0] <= visible:
            pops.popleft()
            self.written[key] -= 1
        if self.written[key] >= self.config.fifo_depth:
            self.drop(port, descriptor)
            return
        self.dropping.discard(key)
        self.written[key] += 1
        # A head is chosen in one frame and fetched in the next, so the
        # earliest frame in which it can issue is two frames later
        available = self.now + self.config.available_latency_ns + float(
            self.config.issue_frames * self.config.frame_ns)
        self.fifos[key].append(Queued(available, descriptor))
        self.wake(descriptor.engine, available)

    def drop(self, port, descriptor):
        self.port_count(port, "drop")
        self.record_loss(port, (descriptor.epoch, descriptor.time), (descriptor.engine,))
        self.trace_drop(port, descriptor.engine)

    # A frame whose SFD came while the time was not valid has no timestamp,
    # so it is dropped when its descriptor would be offered, and the time of
    # the drop becomes the loss time of the port and the descriptor's engine
    def drop_without_time(self, port, engine):
        if not self.port_accepts(port):
            return
        self.port_count(port, "drop")
        self.record_loss(port, self.timestamp(self.now), (engine,))
        self.trace_drop(port, engine, time_invalid=True)

    # One record per run of drops into a FIFO. A run that begins while the
    # engines are in reset is not reported, since the ring is cleared at
    # their release.
    def trace_drop(self, port, engine, time_invalid=False):
        key = (port, engine)
        if key in self.dropping:
            return
        self.dropping.add(key)
        if any(state.in_reset for state in self.engines):
            return
        detail = (port << 19) | (engine << 18) | (int(time_invalid) << 17)
        self.trace.add(self.now, TRACE_DROP, self.timestamp(self.now), detail)

    # Each port keeps one latest loss time per engine. A drop sets its own
    # engine's, and a flush sets both
    def record_loss(self, port, timestamp, engines):
        state = self.ports[port]
        for engine in engines:
            state.loss[engine] = timestamp
            state.loss_visible_at[engine] = self.now + self.config.loss_visible_ns

    def loss_times(self, engine):
        return {state.number: state.loss[engine] for state in self.ports
                if state.loss[engine] is not None
                and state.loss_visible_at[engine] <= self.now}

    def item_link(self, item):
        state = self.ports[item.port]
        if item.state == "down":
            if state.link_up:
                state.link_up = False
                self.schedule(self.now + self.config.link_detect_ns,
                              self.port_lost, item.port)
        else:
            state.link_up = True
            state.stable_since = self.now
            self.trace_link(item.port)
            self.schedule(self.now + 8 * (1 << self.config.rejoin_shift),
                          self.port_rejoin, item.port, self.now)

    def item_clockstop(self, item):
        self.ports[item.port].clock_running = False
        self.schedule(self.now + self.config.link_detect_ns, self.port_lost,
                      item.port)

    def item_clockstart(self, item):
        state = self.ports[item.port]
        state.clock_running = True
        state.stable_since = self.now
        self.trace_link(item.port)
        self.schedule(self.now + 8 * (1 << self.config.rejoin_shift),
                      self.port_rejoin, item.port, self.now)

    # A port lost soon after an engine release may be disabled before the
    # engines enable it again, and the release's flush record then covers
    # it, so its own flush record is not certain
    def port_lost(self, port):
        state = self.ports[port]
        if not state.enabled:
            return
        state.enabled = False
        self.trace_link(port)
        self.flush_port(port)
        released = self.engines_released
        if released is not None and self.now - released < self.config.release_enable_ns:
            self.trace.late_flushes[port] = self.trace.late_flushes.get(port, 0) + 1

    def trace_link(self, port):
        state = self.ports[port]
        detail = ((port << 19) | (int(state.link_up) << 18)
                  | (int(state.clock_running) << 17) | (int(state.enabled) << 16))
        self.trace.add(self.now, TRACE_LINK, self.timestamp(self.now), detail)

    def port_rejoin(self, port, since):
        state = self.ports[port]
        if (state.stable_since != since or not state.link_up or not state.clock_running
                or state.forced):
            return
        state.enabled = True
        state.in_reset = False
        self.trace_link(port)

    # PORT_FORCE holds a port out as a loss does, in reset from the cycle of
    # the disable, and the port rejoins after the stable time
    def force_port(self, port, down):
        state = self.ports[port]
        if down == state.forced:
            return
        state.forced = down
        if down:
            state.in_reset = True
            state.reset_at = self.now
            if state.enabled:
                state.enabled = False
                self.trace_link(port)
                self.flush_port(port)
        else:
            state.stable_since = self.now
            self.schedule(self.now + 8 * (1 << self.config.rejoin_shift), self.port_rejoin, port, self.now)

    def item_reset(self, item):
        domain = item.port
        release = self.now + item.duration
        aligned = domain == "eng" and self.stimulus.align_eng_reset
        if domain in RESET_CODES and not aligned:
            self.trace_reset(domain, release)
        if domain.startswith("rx"):
            port = int(domain[2:])
            state = self.ports[port]
            state.in_reset = True
            state.reset_at = self.now
            was_enabled = state.enabled
            if was_enabled:
                state.enabled = False
                self.trace_link(port)
            self.flush_port(port)
            self.schedule(release, self.release_port, port, was_enabled)
        elif aligned:
            self.eng_reset_waiting = item.duration
        elif domain == "eng":
            self.command_engine_reset(item.duration)
        elif domain == "sys":
            self.exporter.reset(self.now)
        elif domain == "por":
            self.power_on_reset(item.duration)

    # The sys_clk events write a reset record as the command ends. That of an
    # eng_clk reset crosses while the engines' release is synchronized and
    # reaches the ring two cycles after the release, ahead of the flush
    # records of the release.
    def trace_reset(self, domain, release):
        if domain == "eng":
            release += float((self.config.eng_release_cycles + self.config.reset_record_cycles)
                             * self.config.frame_ns / 10)
        self.trace.add(release, TRACE_RESET, self.timestamp(release), RESET_CODES[domain])

    # A commanded engine reset is announced first. The engines stop issuing
    # at once, and their FIFOs take descriptors until the reset is asserted,
    # which the release flush then discards.
    def command_engine_reset(self, duration):
        cycle = self.config.frame_ns / 10
        command_end = self.now + duration
        self.schedule(self.now + float(self.config.eng_stop_cycles * cycle), self.stop_engines)
        self.schedule(self.now + float(self.config.eng_assert_cycles * cycle), self.assert_engines)
        self.schedule(command_end + float(self.config.eng_release_cycles * cycle),
                      self.release_engines, command_end)

    def stop_engines(self):
        for engine in self.engines:
            engine.stopping = True

    def assert_engines(self):
        self.engines_asserted = self.now
        for engine in self.engines:
            engine.in_reset = True

    # The testbench holds an aligned engine reset back until the next SRAM
    # write of either engine, so the command starts there. An operation
    # writes in cycles 6..9 of the second frame after its issue, and a new
    # flow from cycle 0 of the first.
    def sram_write(self, start, creation=False):
        if self.eng_reset_waiting is None and self.pll_unlock_waiting is None:
            return
        frame = self.config.frame_ns
        first = start + frame if creation else start + 2 * frame + 6 * frame / 10
        if self.eng_reset_waiting is not None:
            self.schedule(float(first), self.aligned_engine_reset)
        if self.pll_unlock_waiting is not None:
            self.schedule(float(first), self.aligned_pll_unlock)

    def aligned_engine_reset(self):
        if self.eng_reset_waiting is None:
            return
        duration = self.eng_reset_waiting
        self.eng_reset_waiting = None
        self.trace_reset("eng", self.now + duration)
        self.command_engine_reset(duration)

    def discard(self, port):
        discarded = 0
        for engine in range(2):
            key = (port, engine)
            discarded += len(self.fifos[key])
            self.pops[key].extend([self.now] * len(self.fifos[key]))
            self.fifos[key].clear()
        self.port_count(port, "flushed", discarded)
        return discarded

    def flush_port(self, port):
        discarded = self.discard(port)
        self.record_loss(port, self.timestamp(self.now), (0, 1))
        self.trace_flush(port, discarded)

    def trace_flush(self, port, discarded, time=None):
        time = self.now if time is None else time
        self.trace.add(time, TRACE_FLUSH, self.timestamp(time), (port << 19) | min(discarded, 63))

    # The port's clock and link stayed good through the reset, so it rejoins
    # at once
    def release_port(self, port, was_enabled):
        state = self.ports[port]
        state.in_reset = False
        if was_enabled and state.link_up and state.clock_running:
            state.enabled = True
            self.trace_link(port)

    # An engine serves again once its index is clear, two buckets a cycle.
    # Records written from the end of the command on reach the ring after
    # the release.
    def release_engines(self, command_end=None):
        snapshot = self.open_snapshot()
        if snapshot is not None:
            raise stimulus_format.StimulusError(
                f"line {snapshot.line}: an engine reset clears the statistics within the snapshot window")
        for number in range(2):
            self.engines[number] = EngineState(number)
            self.engines[number].busy_until = self.grid(self.now + INDEX_CLEAR_NS)
        self.statistics = Statistics()
        cycle = self.config.frame_ns / 10
        if command_end is None or self.engines_asserted is None:
            self.trace.clear(self.now if command_end is None else command_end)
        else:
            def taken(number):
                time = self.now + float((2 + number) * cycle)
                return time, self.timestamp(time)
            self.trace.reset(self.engines_asserted, self.now, taken)
        self.engines_asserted = None
        self.engines_released = self.now
        # The engines' copy of every port's enable falls as the reset asserts,
        # and the FIFOs are flushed then and again at the release. The model
        # counts both flushes here, in the one record of each port. The ports
        # hold these records through the reset and offer them one a cycle in
        # port order, so they reach the ring from the fourth cycle after the
        # release.
        for port in range(8):
            time = self.now + float((self.config.release_flush_cycles + port) * cycle)
            self.trace_flush(port, self.discard(port), time)
        for number in range(2):
            self.engines[number].scan_position = {
                kind: self.current_tick() // self.scan_step(kind) for kind in ("idle", "linger")}

    # A power-on reset clears every domain. The time base counts again from
    # zero at the release, and the ports rejoin as after the first lock.
    def power_on_reset(self, duration):
        release = self.now + duration
        self.powering = True
        for engine in self.engines:
            engine.in_reset = True
        for state in self.ports:
            state.enabled = False
            state.in_reset = True
            state.forced = False
            state.reset_at = self.now
            state.loss = [None, None]
            state.counters = {}
        for key in self.fifos:
            self.fifos[key].clear()
            self.pops[key].clear()
            self.written[key] = 0
        self.dropping.clear()
        self.exporter.reset(self.now)
        self.schedule(release, self.power_on_release)

    def power_on_release(self):
        self.powering = False
        self.origin = self.now
        self.config.time_offset = 0
        self.epoch = 0
        self.epoch_origins.append((0, self.now))
        for number in range(2):
            self.engines[number] = EngineState(number)
            self.engines[number].busy_until = self.grid(self.now + INDEX_CLEAR_NS)
        self.statistics = Statistics()
        self.trace.clear(self.now)
        for state in self.ports:
            state.in_reset = False
            state.stable_since = self.now
            self.schedule(self.now + 8 * (1 << self.config.rejoin_shift), self.port_rejoin,
                          state.number, self.now)

    def item_pll_unlock(self, item):
        if self.stimulus.align_pll_unlock:
            self.pll_unlock_waiting = item.duration
        else:
            self.pll_unlock(item.duration)

    # The testbench drops an aligned lock at the next SRAM write of either
    # engine, and the reset asserts at once
    def aligned_pll_unlock(self):
        if self.pll_unlock_waiting is None:
            return
        duration = self.pll_unlock_waiting
        self.pll_unlock_waiting = None
        self.pll_unlock(duration)

    def pll_unlock(self, duration):
        lock = self.now + duration
        self.time_invalid = (self.now, lock + 16 * 8)
        self.exporter.reset(self.now)
        for engine in self.engines:
            engine.in_reset = True
        self.schedule(lock, self.pll_lock)

    def pll_lock(self):
        self.epoch = (self.epoch + 1) & 3
        self.origin = self.now
        self.epoch_origins.append((self.epoch, self.now))
        self.config.time_offset = 0
        self.release_engines()
        self.trace_epoch()

    # The epoch record crosses from sys_clk about ten cycles after the
    # release, while the flush records of the release still arrive. The ring
    # serves the eng_clk events first, so the epoch record follows them.
    def trace_epoch(self):
        cycle = self.config.frame_ns / 10
        arrival = self.config.epoch_record_cycles
        last_flush = self.config.release_flush_cycles + 7
        time = self.now + float((max(arrival, last_flush) + 1) * cycle)
        self.trace.add(time, TRACE_EPOCH, self.timestamp(time), self.epoch)

    # MDIO frames reach only the management PHY, which the testbench checks
    def item_mdio(self, item):
        pass

    # REGISTERS
    # The model follows a forced export. Snapshots and a clear of the trace
    # overflow change nothing it reports, and a write that restates a
    # setting in force changes nothing at all. Any other write is refused.
    def item_register(self, item):
        if item.state == "write":
            self.register_write(item.value, item.seed, item.line)

    # The commands of one request execute in order, each taken at the time
    # of the request, and the reads change nothing that the model reports
    def item_request(self, item):
        for operation, address, data in item.commands:
            if operation == "write":
                self.register_write(address, data, item.line)

    # A forced export, a trace take and a snapshot act at once. Resets and
    # PORT_FORCE act when the design carries them out, about a microsecond
    # after the request leaves the host.
    def register_write(self, address, data, line):
        if address not in WRITABLE:
            return
        if address == REGISTER_COMMAND:
            if data & ~COMMAND_FOLLOWED:
                raise stimulus_format.StimulusError(
                    f"line {line}: COMMAND bits {data & ~COMMAND_FOLLOWED:#x} are not modelled")
            if data & COMMAND_FORCED_EXPORT:
                self.forced_export()
            if data & COMMAND_RESET_ENG:
                start = self.now + self.config.command_start_ns
                self.schedule(start, self.command_engine_reset, self.config.eng_command_ns)
                self.trace_reset("eng", start + self.config.eng_command_ns)
            if data & COMMAND_RESET_MGMT_RX:
                self.trace_reset("mgmt_rx", self.now + self.config.command_start_ns + 16 * 8)
            if data & COMMAND_TRACE_TAKE:
                self.schedule(self.now + self.config.command_start_ns, self.trace.take,
                              self.now + self.config.command_start_ns)
            if data & COMMAND_RESET_SYS:
                release = self.now + self.config.sys_command_ns
                self.schedule(release - 16 * 8, self.exporter.reset, release - 16 * 8)
                self.trace_reset("sys", release)
            return
        if address == REGISTER_PORT_FORCE:
            for port in range(8):
                self.schedule(self.now + self.config.port_force_ns, self.force_port, port,
                              bool(data >> port & 1))
            return
        if data != self.register_value(address):
            raise stimulus_format.StimulusError(
                f"line {line}: write of {data:#x} to {address:#06x} changes a setting the model keeps fixed")

    def register_value(self, address):
        params = {name.upper() for name in self.stimulus.params}
        config = self.config
        if address == REGISTER_AGING and {"AGING_SHIFT", "LINGER_SHIFT", "EXPORT_SHIFT"} <= params:
            return (config.export_shift << 16) | (config.linger_shift << 8) | config.idle_shift
        if address == REGISTER_REJOIN and "REJOIN_SHIFT" in params:
            return config.rejoin_shift
        return REGISTER_DEFAULTS.get(address)

    # Each engine visits every slot in order and exports every flow in use.
    # A command taken while a sweep runs is kept, later ones merge into it,
    # and it starts one more sweep when the running one ends.
    def forced_export(self):
        for number, engine in enumerate(self.engines):
            if engine.in_reset:
                continue
            if engine.sweeping:
                engine.sweep_kept = True
            else:
                self.start_sweep(number)

    # The sweep's exports are queued at its start, so it covers the flows in
    # use then. It ends no earlier than SWEEP_NS later and not before its last
    # export has started, since the scan waits at a flow whose export waits.
    def start_sweep(self, number):
        engine = self.engines[number]
        engine.sweeping = True
        leaving = {work[1] for work in engine.work if work[0] == "export"}
        if engine.exporting is not None:
            leaving.add(engine.exporting[0])
        for slot in self.flows(number):
            if slot in leaving:
                continue
            engine.model.status[slot].active = 0
            engine.work.append(("export", slot, 2))
        self.schedule(self.now + float(SWEEP_NS), self.sweep_time_up, number, engine)
        self.wake(number, self.now)

    def sweep_time_up(self, number, engine):
        if self.engines[number] is not engine:
            return
        engine.sweep_draining = True
        self.sweep_check(number)

    def sweep_check(self, number):
        engine = self.engines[number]
        if not engine.sweep_draining or any(work[0] == "export" and work[2] == 2 for work in engine.work):
            return
        engine.sweeping = engine.sweep_draining = False
        if engine.sweep_kept:
            engine.sweep_kept = False
            self.start_sweep(number)

    # SNAPSHOT
    # A snapshot command latches every statistic in one cycle some time after
    # the testbench sends it. The model keeps its statistics at the command
    # and every change in the SNAPSHOT_WINDOW_NS after it, with its time and
    # its source (a port's receive counters or an engine's result stream),
    # and the compare takes the changes up to the design's latch time. The
    # design's SNAP_TIME must fall inside that window.
    def item_snapshot(self, item):
        self.snapshots.append(Snapshot(item.line, self.ticks(item.time), self.snapshot_state()))
        self.schedule(item.time + SNAPSHOT_WINDOW_NS, self.snapshot_window_end, self.snapshots[-1])

    def snapshot_state(self):
        lines = []
        for port in self.ports:
            for name in sorted(port.counters):
                lines.append(f"snap counter {name} {port.number} {port.counters[name]}")
        lines += ["snap " + line for line in self.statistics.lines()]
        return lines

    def snapshot_window_end(self, snapshot):
        snapshot.end = self.ticks(self.now)

    def open_snapshot(self):
        if self.snapshots and self.snapshots[-1].end is None:
            return self.snapshots[-1]
        return None

    # Ticks from the epoch's origin with their fraction, the resolution of
    # the model's event times
    def exact_ticks(self):
        return (self.now - self.origin) / 8 + self.config.time_offset

    def port_count(self, port, name, amount=1):
        self.ports[port].count(name, amount)
        snapshot = self.open_snapshot()
        if snapshot is not None and amount:
            snapshot.change(self.exact_ticks(), f"port {port}", [f"counter {name} {port} {amount}"])

    def count_result(self, result):
        self.statistics.result(result)
        snapshot = self.open_snapshot()
        if snapshot is None:
            return
        items = []
        if is_dsack(result):
            items.append(f"counter dsack {result.port} 1")
        else:
            items.append(f"counter {KIND_NAMES[result.kind]} {result.port} 1")
            if result.kind == KIND_LOST:
                items.append(f"counter lost_code{result.value & 7} {result.port} 1")
            if result.kind == KIND_RTT:
                items.append(f"rtt_hist {histogram_bin(result.value)} 1")
                items.append(f"rtt {result.value}")
        snapshot.change(self.exact_ticks(), f"engine {result.engine}", items)

    def snapshot_lines(self):
        if len(self.snapshots) > 1:
            raise stimulus_format.StimulusError("the testbench reads one snapshot per run")
        lines = []
        for snapshot in self.snapshots:
            if snapshot.end is None:
                raise stimulus_format.StimulusError(f"line {snapshot.line}: the run ends inside the snapshot window")
            lines.append(f"# snapshot window {snapshot.start} {snapshot.end}")
            lines += snapshot.state
            lines += snapshot.changes
        return lines

    def item_export_stall(self, item):
        until = self.exporter.stall(self.now, item.duration)
        self.schedule(until, self.export_tick)

    # ENGINE

    def grid(self, time):
        frame = self.config.frame_ns
        return -(-Fraction(time) // frame) * frame

    def wake(self, number, time):
        engine = self.engines[number]
        if engine.scheduled:
            return
        start = max(self.grid(time), engine.busy_until)
        engine.scheduled = True
        self.schedule(float(start), self.engine_frame, number, start)

    # A FIFO takes no part in head select from its head's choice until the
    # frame after its pop, and the pop falls in the frame after the issue,
    # so the FIFO of a packet sits out the choices of the three frames after
    # its issue. A segment behind that packet may by then be a head that the
    # choice does not see yet, so a head FLIGHT_LIMIT ticks or more younger
    # than a packet in flight in this choice or the one before, issued one
    # to four frames earlier, waits as well.
    def heads(self, number, start):
        engine = self.engines[number]
        frame = self.config.frame_ns
        sitting_out = set()
        in_flight = []
        for port, issued, descriptor in engine.recent_issues:
            frames = (start - issued) / frame
            if 1 <= frames <= IN_FLIGHT_FRAMES:
                sitting_out.add(port)
            if 1 <= frames <= IN_FLIGHT_FRAMES + 1:
                in_flight.append(descriptor)
        ready = []
        for port in range(8):
            queue = self.fifos[(port, number)]
            if port in sitting_out or not queue or queue[0].available > self.now:
                continue
            if any(younger_by(queue[0].descriptor, other, FLIGHT_LIMIT) for other in in_flight):
                continue
            ready.append((port, queue[0]))
        return ready

    # The oldest head, unless the lookup of the head gives the slot of the
    # open export. Such a head waits in the fetch stage and counts as not
    # ready, so the export's frames go at once, and it issues in the frame
    # after the export's last. No other head is fetched while it waits.
    def choose(self, number, start):
        engine = self.engines[number]
        if engine.held is not None:
            port, queued = engine.held
            queue = self.fifos[(port, number)]
            if not queue or queue[0] is not queued:
                engine.held = None
            elif engine.exporting is not None:
                return None
            else:
                engine.held = None
                return port, queued
        ready = self.heads(number, start)
        if not ready:
            return None
        current = self.timestamp(self.now)
        port, queued = min(ready, key=lambda pair: age_key(pair[1].descriptor, pair[0], current))
        if (engine.exporting is not None
                and engine.model.lookup_reaches(queued.descriptor, engine.exporting[0])):
            engine.held = (port, queued)
            self.log_internal(number, f"held_p{port}", engine.exporting[0])
            return None
        return port, queued

    # Internal work takes a frame when no packet is ready, or after four
    # packet frames in a row. While an export is open its next frame is the
    # only internal work, and work that a visit queued waits a frame, which
    # is lost unless a packet takes it.
    def engine_frame(self, number, start):
        engine = self.engines[number]
        engine.scheduled = False
        if engine.in_reset or engine.stopping:
            return
        frames = 1
        self.collect_visits(number)
        chosen = self.choose(number, start)
        internal = engine.internal_pending()
        if internal and (chosen is None or engine.packet_run >= self.config.packet_run):
            engine.packet_run = 0
            if engine.exporting is not None or start >= engine.settle_until:
                self.internal_step(number, start)
        elif chosen is not None:
            engine.packet_run += 1
            port, queued = chosen
            self.fifos[(port, number)].popleft()
            self.pops[(port, number)].append(self.now)
            extra = self.packet(number, queued.descriptor)
            engine.recent_issues.append((port, start + engine.model.last_retries * self.config.frame_ns,
                                         queued.descriptor))
            frames += extra
            operation = engine.model.last_operation
            if operation is not None and operation.writes:
                self.sram_write(start, creation=operation.kind == "create")
            if operation is not None and operation.kind == "create":
                self.group_creation(engine, operation.slot, port, queued.available)
        else:
            engine.packet_run = 0
        engine.busy_until = start + frames * self.config.frame_ns
        pending = [queue[0].available for port in range(8)
                   for queue in [self.fifos[(port, number)]] if queue]
        if engine.internal_pending():
            pending.append(self.now)
        if pending:
            self.wake(number, min(pending))
        else:
            self.plan_visit_wake(number)

    def packet(self, number, descriptor):
        engine = self.engines[number].model
        level_two = engine.index.level_counts[2]
        results = engine.process(descriptor, self.loss_times(number))
        if self.log is not None:
            self.log.append(describe(self.now, number, descriptor, engine, results))
        for result in results:
            self.count_result(result)
            self.trace.result(self.now, result, descriptor)
            if self.results is not None:
                self.results.append(f"result {result.engine} {result.slot} {result.port} "
                                    f"{result.kind} {result.value}")
        for slot, port in engine.stall_starts:
            self.trace.engine(self.now, TRACE_STALL_START, descriptor.epoch,
                              descriptor.time, number, port, slot)
        engine.stall_starts.clear()
        extra = engine.last_retries
        if engine.index.level_counts[2] != level_two:
            extra += 2
        return extra

    # AGING

    def scan_step(self, kind):
        shift = self.config.idle_shift if kind == "idle" else self.config.linger_shift
        return 1 << max(shift - 14, 0)

    def current_tick(self):
        return int((self.now - self.origin) // 8) + self.config.time_offset

    def flows(self, number):
        engine = self.engines[number]
        key = (engine.model.counters.new_flows, engine.model.counters.exports)
        if engine.flow_cache is None or engine.flow_cache[0] != key:
            engine.flow_cache = (key, engine.model.flows())
        return engine.flow_cache[1]

    def collect_visits(self, number):
        engine = self.engines[number]
        slots = self.flows(number)
        due = []
        for kind in ("idle", "linger"):
            step = self.scan_step(kind)
            current = self.current_tick() // step
            last = engine.scan_position[kind]
            engine.scan_position[kind] = current
            if current <= last:
                continue
            for slot in slots_between(slots, last + 1, current):
                index = last + 1 + (slot - last - 1) % SLOTS
                due.append((index * step, kind, slot))
        for _, kind, slot in sorted(due):
            engine.visits[kind].append(slot)

    def plan_visit_wake(self, number):
        engine = self.engines[number]
        slots = self.flows(number)
        if not slots:
            return
        best = None
        for kind in ("idle", "linger"):
            step = self.scan_step(kind)
            last = engine.scan_position[kind]
            position = bisect.bisect_right(slots, (last + 1) % SLOTS - 1)
            slot = slots[position] if position < len(slots) else slots[0]
            index = last + 1 + (slot - last - 1) % SLOTS
            tick = index * step
            best = tick if best is None else min(best, tick)
        engine.wake_token += 1
        time = (best - self.config.time_offset) * 8 + self.origin
        self.schedule(max(time, self.now + 1), self.visit_wake, number, engine.wake_token)

    def visit_wake(self, number, token):
        engine = self.engines[number]
        if token != engine.wake_token:
            return
        self.collect_visits(number)
        if engine.internal_pending():
            self.wake(number, self.now)
        else:
            self.plan_visit_wake(number)

    def internal_step(self, number, start):
        engine = self.engines[number]
        model = engine.model
        if engine.exporting is not None:
            slot, reason, frames = engine.exporting
            self.log_export(number, slot, frames + 1)
            if frames + 1 < self.config.export_frames:
                engine.exporting = (slot, reason, frames + 1)
            else:
                # The slot release holds the bitmap, so the scans miss the
                # second frame after the export
                engine.exporting = None
                engine.visit_gap = start + 2 * self.config.frame_ns
                self.finish_export(number, slot, reason)
            return
        if engine.work:
            work = engine.work[0]
            if work[0] == "checkpoint":
                engine.work.popleft()
                self.log_internal(number, "checkpoint", work[1])
                self.sram_write(start)
                if work[2] == 0 and work[1] in model.status:
                    epoch, ticks = self.timestamp(self.now)
                    for result in model.checkpoint(work[1], ticks, epoch):
                        self.count_result(result)
                        self.trace.result(self.now, result, None, (epoch, ticks))
                return
            slot, reason = work[1], work[2]
            if slot not in model.status or model.status[slot].active:
                engine.work.popleft()
                self.log_internal(number, "export_dropped", slot)
                self.sweep_check(number)
                return
            # One export-stall record until the record FIFO has drained
            reported = (engine.stall_reported is not None
                        and self.exporter.last_empty(self.now) < engine.stall_reported)
            if not self.export_credit(start):
                if not engine.export_waits_open and not reported:
                    # A near pass earlier in this burst could only have moved
                    # this record, not added one
                    if (engine.stall_near is not None
                            and self.exporter.last_empty(self.now) < engine.stall_near):
                        if (engine.stall_near, number, 1) in self.trace.near_waits:
                            self.trace.near_waits.remove((engine.stall_near, number, 1))
                        engine.stall_near = None
                    engine.stall_reported = self.now
                    self.trace.add(self.now, TRACE_EXPORT_STALL, self.timestamp(self.now),
                                   number << 21)
                    if self.export_credit(start, -1):
                        self.trace.near_wait(self.now, number, -1)
                engine.export_waits_open = True
                engine.export_waits += 1
                return
            near_noted = (engine.stall_near is not None
                          and self.exporter.last_empty(self.now) < engine.stall_near)
            if (not engine.export_waits_open and not reported and not near_noted
                    and not self.export_credit(start, 1)):
                engine.stall_near = self.now
                self.trace.near_wait(self.now, number, 1)
            engine.export_waits_open = False
            engine.work.popleft()
            model.begin_export(slot)
            self.log_export(number, slot, 1)
            engine.exporting = (slot, reason, 1)
            engine.export_start = start
            self.sweep_check(number)
            return
        if start == engine.visit_gap:
            return
        # The scans take turns while both have a visit waiting
        idle, linger = engine.visits["idle"], engine.visits["linger"]
        kind = "idle" if idle and (not linger or not engine.linger_first) else "linger"
        engine.linger_first = kind == "idle"
        slot = engine.visits[kind].popleft()
        status = model.status.get(slot)
        if status is None:
            return
        self.log_internal(number, f"visit_{kind}", slot)
        closed = (status.fin_a and status.fin_b) or status.rst
        queued = len(engine.work)
        self.visit(engine, slot, kind, status, closed)
        if len(engine.work) != queued:
            engine.settle_until = start + 2 * self.config.frame_ns

    def log_internal(self, number, kind, slot):
        if self.log is not None:
            self.log.append(f"{self.now:12.1f} e{number} internal op={kind} slot={slot}")

    def log_export(self, number, slot, frame):
        if self.log is None:
            return
        reads = export_reads(self.engines[number].model.status[slot], frame)
        self.log.append(f"{self.now:12.1f} e{number} export op=export{frame} slot={slot} "
                        f"reads={len(reads)} words={','.join(reads) or '-'}")

    def visit(self, engine, slot, kind, status, closed):
        if kind == "idle" and not closed:
            if status.stall_a or status.stall_b or status.probe in PROBE_OUT:
                for step in range(checkpoint_operations(status)):
                    engine.work.append(("checkpoint", slot, step))
            if status.active:
                status.active = 0
            else:
                engine.work.append(("export", slot, 0))
        elif kind == "linger" and closed:
            if status.active:
                status.active = 0
            else:
                engine.work.append(("export", slot, 1))

    # An export holds room in the record FIFO from the second frame after
    # its start, when its first word has reached the record builder. The
    # model places frame ends and export starts only to within the credit
    # window, so with bias 1 the check also holds the frames that ended
    # within the window and one more export, and with bias -1 it frees the
    # frames that end within the window and one export fewer.
    def export_credit(self, start, bias=0):
        settled = start - 2 * self.config.frame_ns
        waiting = sum(1 for engine in self.engines
                      if engine.exporting is not None and engine.export_start <= settled)
        held = self.exporter.occupancy(self.now - bias * self.config.credit_window_ns)
        return held + max(waiting + bias, 0) + 2 <= self.config.record_fifo

    def finish_export(self, number, slot, reason):
        model = self.engines[number].model
        if slot not in model.status:
            return
        engine = self.engines[number]
        group = engine.created.pop(slot, None)
        record = model.export(slot, reason)
        exported = self.timestamp(self.now)
        if group is not None:
            exported = engine.group_export.setdefault(group, exported)
        record.export_epoch, record.export_time = exported
        record.rtt_min, record.rtt_count, record.dsack_flags = self.statistics.take_summary(number, slot)
        due = self.exporter.add(self.now, record)
        if due is not None:
            self.schedule(due, self.export_tick)

    # Flows created from heads that reached one engine on different ports
    # within the crossing and select spread of each other may take their
    # slots in either order, and the scans export them in slot order. Each
    # record of such a group therefore carries the export time of the
    # group's first record, the earliest at which the engine could export it.
    def group_creation(self, engine, slot, port, available):
        last = engine.last_creation
        if (last is not None and port != last[1]
                and available - last[0] < self.config.order_window_ns):
            group = last[2]
        else:
            group = next(engine.groups)
        engine.last_creation = (available, port, group)
        engine.created[slot] = group

    def export_tick(self):
        due = self.exporter.send(self.now)
        if due is not None and due > self.now:
            self.schedule(due, self.export_tick)

    # OUTPUT

    def expect_lines(self):
        lines = [f"# {line}" for line in self.stimulus.directives]
        lines += [f"# epoch {epoch} origin {origin:g}" for epoch, origin in self.epoch_origins]
        lines += [f"# {note}" for note in self.notes]
        lines += self.exporter.lines(self.stimulus.end)
        for port in self.ports:
            for name in sorted(port.counters):
                lines.append(f"counter {name} {port.number} {port.counters[name]}")
        if self.statistics.rtt_count:
            lines.append("# inexact counter rtt_sum")
            lines.append("# inexact counter rtt_squares")
        lines += self.statistics.lines()
        lines += self.snapshot_lines()
        lines += self.trace.lines()
        lines.append("# inexact trace time of types 1 2 3 4 11 12 14 and count of types 2 4")
        for engine in self.engines:
            model = engine.model
            number = model.number
            lines.append(f"# engine {number} flows {len(model.status)} "
                         f"stash {sum(1 for entry in model.index.stash if entry)} "
                         f"level_one {model.index.level_counts[1]} "
                         f"level_two {model.index.level_counts[2]} "
                         f"retries {model.counters.retries} exports {model.counters.exports} "
                         f"export_waits {engine.export_waits}")
        for port in self.ports:
            for name in sorted(port.notes):
                lines.append(f"# {name} {port.number} {port.notes[name]}")
        return lines


def slots_between(slots, first, last):
    if last - first + 1 >= SLOTS:
        start = bisect.bisect_left(slots, first % SLOTS)
        return slots[start:] + slots[:start]
    low = first % SLOTS
    high = last % SLOTS
    if low <= high:
        return slots[bisect.bisect_left(slots, low):bisect.bisect_right(slots, high)]
    return slots[bisect.bisect_left(slots, low):] + slots[:bisect.bisect_right(slots, high)]


def checkpoint_operations(status):
    items = []
    if status.probe in PROBE_OUT:
        items.append((1, 0))
    for endpoint in (0, 1):
        if status.get("stall", endpoint):
            items.append((2, 2) if status.get("cnt", endpoint) else (1, 3))
    operations = 0
    reads = writes = None
    for item_reads, item_writes in items:
        if (reads is None or reads + item_reads > 6 or writes + item_writes > 4
                or reads + item_reads + writes + item_writes > 8):
            operations += 1
            reads, writes = 0, 0
        reads += item_reads
        writes += item_writes
    return operations


# Whether descriptor is at least limit ticks younger than other, in the same
# epoch or a later one
def younger_by(descriptor, other, limit):
    epochs = (descriptor.epoch - other.epoch) & 3
    if epochs:
        return epochs in (1, 2)
    return (descriptor.time - other.time) & MASK36 < 1 << 35 and \
        (descriptor.time - other.time) & MASK36 >= limit


def age_key(descriptor, port, current):
    epoch, time = current
    epoch_age = (epoch - descriptor.epoch) & 3
    time_age = (time - descriptor.time) & MASK36
    return (-epoch_age, -time_age, port)


def describe(now, number, descriptor, model, results):
    operation = model.last_operation
    kinds = ",".join(f"{result.kind}:{result.value}" for result in results)
    status = model.status.get(operation.slot) if operation else None
    return (f"{now:12.1f} e{number} p{descriptor.port} d{descriptor.dir} "
            f"seq={descriptor.seq} ack={descriptor.ack} len={descriptor.payload_len} "
            f"flags={descriptor.flags:02x} win={descriptor.window} "
            f"op={operation.kind if operation else 'untracked'} "
            f"slot={operation.slot if operation else '-'} "
            f"probe={status.probe if status else '-'} "
            f"reads={len(operation.reads) if operation else 0} "
            f"writes={len(operation.writes) if operation else 0} results={kinds}")


def run_file(path, config=None, log=False, descriptors=False, results=False):
    simulation = Simulation(stimulus_format.read(path), config)
    if log:
        simulation.log = []
    if descriptors:
        simulation.descriptors = []
    if results:
        simulation.results = []
    return simulation.run()
