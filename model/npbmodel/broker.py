import heapq
import math
import struct
from collections import defaultdict
from dataclasses import dataclass, field

from . import packet as pk
from . import regs
from .parser import Config, parse
from .toeplitz import DEFAULT_KEY, FRAG_KEY, key_from_registers, key_registers

NS_PER_US = 1000

# TIMING MARGINS
TAP_GAP_BYTES = 12
TAP_PREAMBLE_BYTES = 8
TIE_NS = 5000                       # fragments of one datagram from two taps
TIMER_SLACK_NS = 3000               # tick and timer scan
TIMER_MARGIN_NS = 10000
COMMIT_GUARD_NS = 3000
SPI_MIN_NS = 2800                   # 56 bits at 20 MHz
SPI_MAX_NS = 10000                  # 80 bits at 10 MHz and the crossing
LOSS_DETECT_NS = 1000
LOSS_RECOVER_NS = 100000
LOSS_QUIET_NS = 120000
DRAIN_NS = 200000
RESET_BEFORE_NS = {"core": 30000, "tx": 30000, "rx": 2000}
RESET_AFTER_NS = {"core": 60000, "tx": 30000, "rx": 20000}
MAX_CONTEXTS = 64
MAX_INTERVALS = 8
POOL_CELLS = 240
CONTEXT_CREDITS = 15
CELL_MARGIN = 36                    # cells a source may have in flight besides held ones
CREDIT_MARGIN = 2
RESERVE_SLACK_NS = 20000            # released cells may wait this long beyond the estimate
OUTSTANDING_FIRSTS = 4              # first fragments a parser keeps awaiting open notices
QUEUE_WORDS = 512
STALL_GUARD_NS = 3000               # tx_clk reset against a release queue entry
QUEUE_CLEAR_NS = 60000              # a queue is empty this long after its last entry
TOOL_BACKLOG_LIMIT = 4628           # burst tolerance with 2,000-byte frames
TOOL_BYTE_NS = 8.0
RELEASE_LATENCY_NS = 2000
# A frame meets the tool enable bit when its D0 reaches the tool port, at most a full
# backlog and the release latency after the model's emission time.
TOOL_SWITCH_BEFORE_NS = TOOL_BACKLOG_LIMIT * TOOL_BYTE_NS + RELEASE_LATENCY_NS + 10000
TOOL_SWITCH_AFTER_NS = 3000
# Queues and lists of a tool disabled during a tx_clk reset are discarded at one grant in
# five cycles, and an owner frame is read at a word a cycle, so 20 us covers what a reset
# can hold back.
STALL_DISCARD_NS = 20000
# An owner frame meets the enable bit earlier, when the owner takes its list operation. The
# parser forwards a 2,000-byte frame in 2.8 us, and the owner's sink port may carry a frame of
# each other slice ahead of it (8.4 us), so the take is at most 15 us after the frame's end.
OWNER_TAKE_NS = 15000
TAP_SWITCH_NS = 1000                # tap enable bit against the start of a frame
# A tool grants at most what it sends plus its transmit FIFO and two 2,000-byte frames
# in flight (two grants of 250 words fit the 504 words it offers).
GRANT_AHEAD_BYTES = 4096 + 2 * 2000
QUEUE_ENTRY_MAX_WORDS = 251

# WALKER
# The pool check gives the walker 4 core_clk cycles per cell and 4 more per frame, which
# leaves it a cycle a cell for the streamer's and the prefetch's link reads, since they take
# the link RAM port first. It returns a frame's cells after its last one. A discarded group
# of five 530-byte fragments (85 cells) then takes 360 cycles, 4.0 us, and a 2,000-byte
# frame (63 cells) 256 cycles, 2.8 us.
# Chain records are walked in the order they are pushed, discards and expiries alike, so a
# frame's cells are back when every record ahead of its own and the frames ahead of it in
# its chain are walked. A record is pushed at most the release latency after the frame that
# decides it ends on its tap, and a credit message follows the free within 0.5 us.
CORE_CYCLE_NS = 1000 / 90
WALK_CELL_CYCLES = 4
WALK_FRAME_CYCLES = 4
WALK_RETURN_NS = 500
WALKER_RECORDS = 64

# OUTER TAG
TAG_BYTES = 4
PARK_NS = 3000                      # every parser finishes a 2,000-byte frame in hand
STREAM_NS = 500                     # 42 core_clk cycles of the commit stream
SWEEP_NS = 2000                     # reset values swept and committed after a core reset
CROSSING_NS = 2000                  # active settings reach every tool port
# A frame starts on its tool's wire at most the release latency and a full backlog after
# the model emits it, so the window of a settings change is that much longer than the
# time the new settings need to land.
TAG_BACKLOG_NS = TOOL_BACKLOG_LIMIT * TOOL_BYTE_NS + RELEASE_LATENCY_NS


@dataclass
class TagChange:
    start: float                    # commit write or core reset starts
    landed: float                   # new settings surely at every tool port
    old: dict
    new: dict
    kind: str

    @property
    def end(self):
        return self.landed + TAG_BACKLOG_NS


def tag_enabled(settings, tool):
    return bool(settings[regs.TAG_CONTROL] >> (regs.TAG_ENABLE_SHIFT + tool) & 1)


def settings_at(changes, time):
    """Tag settings the model gives a frame emitted at time."""
    settings = regs.tag_defaults()
    for change in changes:
        if change.start <= time:
            settings = change.new
    return settings


def tag_bytes(settings, tap):
    """Bytes 12 to 15 of a frame tagged with these settings for its arrival tap."""
    pcp = settings[regs.TAG_CONTROL] & regs.TAG_PCP_MASK
    vid = settings[regs.tag_vid_register(tap)] & regs.TAG_VID_MASK
    return struct.pack("!HH", settings[regs.TAG_TPID], pcp << 13 | vid)


class Ambiguous(Exception):
    """The scenario puts an exact outcome within a timing margin."""


def now_close(then, now):
    return then is not None and abs(now - then) < TIE_NS + TIMER_MARGIN_NS


def frame_cells(length):
    return (length + 31) // 32


@dataclass
class Output:
    tool: int
    data: bytes                     # as received on the tap
    time: float
    optional: bool = False
    chains: list = field(default_factory=list)
    serial: int = 0
    flags: tuple = (False, False, False)
    from_owner: bool = False
    source: int = -1
    owner: int = -1
    arrival: float = 0.0
    exact: bool = True
    discarded: bool = False
    reserve: bool = False
    departs: float = 0.0
    instance: int = 0
    stalled: bool = False
    sent: bytes = b""               # as sent on the tool's wire, outer tag included
    tap: int = -1
    freed: bool = False             # freed at its owner for a disabled tool
    listed: object = True           # taken into a list, False when freed, None when either
    windowed: bool = False          # emitted where a reset may drop it
    grant: float = 0.0              # when it meets the enable bit at its grant

    def __post_init__(self):
        if not self.sent:
            self.sent = self.data


@dataclass
class Arrival:
    tap: int
    start: float
    end: float
    data: bytes
    label: str
    serial: int
    uncertain: bool = False
    cut: bool = False


@dataclass
class Fragment:
    arrival: Arrival
    parsed: object
    tool: int = -1                  # tool the parser knew, else -1
    covered: bool = False
    flags: tuple = (False, False, False)
    output: Output = None
    lossy: bool = False
    reserve: bool = False           # admitted on the owner's reserve
    queue_full: bool = False        # tool known, but no word for the placeholder
    placeholder: str = ""           # "sure" or "maybe" when the parser wrote one


@dataclass
class Walk:
    owner: int
    entry: float                    # latest push into the walker's FIFO
    kind: str                       # discard or expiry
    tool: int
    frames: list                    # (key, source, arrival, cells, reserve) in chain order


@dataclass
class Context:
    number: int
    key: tuple
    owner: int
    fingerprint: int
    opener: int
    open_time: float
    state: str = "holding"          # holding, released, complete
    intervals: list = field(default_factory=list)
    exact: list = field(default_factory=list)
    untracked: bool = False
    last_end: int = -1
    tool: int = -1
    first_tap: int = -1
    flow: bytes = b""
    first_time: float = 0.0
    last_time: float = 0.0
    held: list = field(default_factory=list)
    uncertain: bool = False
    instance: int = 0
    tap_times: dict = field(default_factory=dict)
    last_tap: int = -1
    slot: int = 0                   # context number at the owner
    slot_sure: bool = True
    freed: int = 0                  # frames freed at the owner for a disabled tool

    def close_window(self, hold_ns, reasm_ns):
        if self.state == "holding":
            return (self.open_time + hold_ns,
                    self.last_time + hold_ns + TIMER_SLACK_NS)
        return (self.open_time + reasm_ns,
                max(self.first_time, self.last_time) + reasm_ns + TIMER_SLACK_NS)


def merge(intervals, start, end):
    merged, placed = [], False
    for low, high in sorted(intervals + [(start, end)]):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def covered_units(intervals, start, end):
    total = 0
    for low, high in intervals:
        total += max(0, min(high, end) - max(low, start))
    return total


class Counters:
    """Counters as (low, high) bounds; high None means not checked."""

    def __init__(self):
        self.values = {key: [0, 0] for key in regs.all_counters()}

    def add(self, kind, index, name, amount=1, certain=True):
        value = self.values[(kind, index, name)]
        if certain:
            value[0] += amount
        if value[1] is not None:
            value[1] += amount

    def unchecked(self, kind, index, name):
        self.values[(kind, index, name)][1] = None

    def clear(self):
        for value in self.values.values():
            value[0] = 0
            if value[1] is not None:
                value[1] = 0


@dataclass
class Result:
    outputs: list
    counters: dict
    sums: list
    chains: dict
    aborts_allowed: list
    end: int
    notes: list
    tag_lines: list = field(default_factory=list)   # (tool, from ns, to ns, old, new)
    tag_changes: list = field(default_factory=list)
    discarded: list = field(default_factory=list)    # routed to a tool and never sent

    def as_sent(self, tool, tap, data, time):
        """A frame emitted at time for tool, as the model would expect it on the wire."""
        settings = settings_at(self.tag_changes, time)
        if not tag_enabled(settings, tool):
            return bytes(data)
        return pk.add_outer_tag(data, *struct.unpack("!HH", tag_bytes(settings, tap)))

    def ordered_frames(self):
        return self.outputs

    def tool_frames(self, tool, optional=None):
        return [o for o in self.outputs if o.tool == tool
                and (optional is None or o.optional == optional)]


class Broker:
    def __init__(self, scenario):
        self.scenario = scenario
        self.counters = Counters()
        self.outputs = []
        self.chain_members = defaultdict(list)
        self.flow_chain_last = {}
        self.serial = 0
        self.contexts = {o: {} for o in range(4)}
        self.context_numbers = 0
        self.tables = [dict() for _ in range(4)]
        self.holding = defaultdict(int)
        self.held_cells = defaultdict(int)
        self.config = Config()
        self.shadow_key = key_registers(DEFAULT_KEY)
        self.shadow_map = regs.map_words(self.config.tool_map)
        self.shadow_frag_key = key_registers(FRAG_KEY)
        self.hold_ns = regs.HOLD_DEFAULT_US * NS_PER_US
        self.reasm_ns = regs.REASM_DEFAULT_US * NS_PER_US
        self.windows = []
        self.notes = []
        self.aborts_allowed = [False] * 4
        self.latest_close = 0.0
        self.forgotten = {}
        self.refused = set()
        self.entry_times = {}                       # (tap, context) -> table entry time
        self.pool_spans = []
        self.admissions = []
        self.firsts_sent = defaultdict(list)        # tap -> latest notice time per first
        self.max_held_cells = 0
        self.max_pool_cells = 0
        self.max_holding = defaultdict(int)         # (tap, owner) and (None, owner)
        self.reclaimed = []                         # (time, state of the victim, key)
        self.tool_enables = []                      # (earliest, latest, tool bits) per write
        self.tool_switches = []                     # (earliest, latest, tools that change)
        self.tool_control = False                   # a CONTROL write touched the tool bits
        self.tap_enables = [(-1.0, -1.0, 0xF)]      # (earliest, latest, tap bits) per write
        self.discarded = []
        self.timeout_written = 0.0                  # latest end of a timeout write
        self.stalls = [(r.time, r.time + r.duration) for r in scenario.resets
                       if r.domain == "tx"]
        self.queue_words = defaultdict(int)         # (tap, tool) words held by a stall
        self.queue_entries = {}                     # (tap, tool) -> (time, stalled)
        self.exempt = set()                         # datagrams that left the order rules
        self.overload_windows = []                  # (tool, start, end, drained)
        self.queue_demands = defaultdict(list)      # (tap, tool) -> (time, words, kind)
        self.known_tool = defaultdict(int)          # fragments whose tool the parser knew
        self.unfragmented_offered = defaultdict(int)
        self.tag_changes = []
        self.parse_commits = set()                  # COMMIT writes that change key or map
        self.walks = []                             # chain records for the owners' walkers
        self.answers = []                           # (owner, tool, tap, answer) per placeholder
        self.walk_done = {}                         # frame key -> its cells back at the pool
        # The open group is kept per context number, as the owner keeps it, so a datagram
        # inherits what its release leaves there: the frame its next append surely follows.
        self.open_groups = {}                       # (owner, context number) -> Output

    # TAP TIMING

    def _arrivals(self):
        arrivals = []
        per_tap = defaultdict(list)
        for frame in self.scenario.frames:
            per_tap[frame.tap].append(frame)
        serial = 0
        for tap, frames in per_tap.items():
            frames.sort(key=lambda f: f.time)
            byte_ns = 8.0 / (1.0 + self.scenario.ppm[tap] * 1e-6)
            busy_until = -1e18
            for frame in frames:
                start = max(float(frame.time), busy_until)
                end = start + (TAP_PREAMBLE_BYTES + len(frame.data)) * byte_ns
                busy_until = end + TAP_GAP_BYTES * byte_ns
                arrivals.append(Arrival(tap, start, end, frame.data, frame.label, serial))
                serial += 1
        for loss in self.scenario.losses:
            quiet_end = loss.time + loss.duration + LOSS_QUIET_NS
            for arrival in arrivals:
                if arrival.tap != loss.tap:
                    continue
                if arrival.start <= loss.time < arrival.end:
                    if loss.time - arrival.start < 2000 or arrival.end - loss.time < 2000:
                        raise Ambiguous("clock loss too close to a frame edge")
                    arrival.cut = True
                elif loss.time - 2000 <= arrival.end and arrival.start <= quiet_end:
                    if not arrival.cut:
                        raise Ambiguous("frame %s on tap %d during a clock loss"
                                        % (arrival.label, arrival.tap))
        arrivals.sort(key=lambda a: (a.end, a.tap))
        return arrivals

    # HOST ACCESSES

    def _access_events(self):
        """Each write with the window in which it takes effect; cut writes are left out."""
        events = []
        start_min = end_max = 0.0
        for access in self.scenario.accesses:
            start_min = max(float(access.time), start_min)
            start_max = max(float(access.time), end_max)
            end_min = start_min + SPI_MIN_NS
            end_max = start_max + SPI_MAX_NS
            cut = False
            for reset in self.scenario.resets:
                if reset.domain != "spi" or not start_min <= reset.time <= end_max:
                    continue
                if start_max < reset.time < end_min:
                    cut = True
                else:
                    raise Ambiguous("SPI reset may or may not cut a transaction")
            if access.kind == "W" and not cut:
                events.append((start_min, end_max, access))
            start_min = end_min
        return events

    def _apply_write(self, access, access_end=0.0):
        address, value = access.address, access.value
        if regs.KEY_BASE <= address < regs.KEY_BASE + 11:
            self.shadow_key[address - regs.KEY_BASE] = value
        elif regs.MAP_BASE <= address < regs.MAP_BASE + 16:
            self.shadow_map[address - regs.MAP_BASE] = value
        elif regs.FRAG_KEY_BASE <= address < regs.FRAG_KEY_BASE + 11:
            self.shadow_frag_key[address - regs.FRAG_KEY_BASE] = value
        elif address == regs.COMMIT:
            if value & 1:
                self.config.key = key_from_registers(self.shadow_key)
                self.config.frag_key = key_from_registers(self.shadow_frag_key)
                self.config.tool_map = [(self.shadow_map[n // 16] >> (2 * (n % 16))) & 3
                                        for n in range(256)]
        elif address == regs.HOLD_TIMEOUT:
            self.timeout_written = access_end
            self.hold_ns = regs.clamp(value, regs.HOLD_RANGE_US) * NS_PER_US
        elif address == regs.REASM_TIMEOUT:
            self.timeout_written = access_end
            self.reasm_ns = regs.clamp(value, regs.REASM_RANGE_US) * NS_PER_US
        elif address == regs.TINY_THRESHOLD:
            self.config.tiny_threshold = value & 0x7FF

    def read_register(self, address):
        """Value a read of a configuration register returns after the writes applied so far."""
        if address == regs.ID:
            return regs.ID_VALUE
        if address == regs.VERSION:
            return regs.VERSION_VALUE
        if regs.KEY_BASE <= address < regs.KEY_BASE + 11:
            return self.shadow_key[address - regs.KEY_BASE]
        if regs.MAP_BASE <= address < regs.MAP_BASE + 16:
            return self.shadow_map[address - regs.MAP_BASE]
        if regs.FRAG_KEY_BASE <= address < regs.FRAG_KEY_BASE + 11:
            return 0                                # the fragment key is never read back
        raise KeyError("register %04x is not modelled for reads" % address)

    def _reset_core_state(self):
        self.counters.clear()
        self.open_groups.clear()
        for owner in range(4):
            self.contexts[owner] = {}
        self.tables = [dict() for _ in range(4)]
        self.holding.clear()
        self.held_cells.clear()
        # The fragment key registers are not reset, and the reset stream loads their value.
        self.config = Config(frag_key=key_from_registers(self.shadow_frag_key))
        self.shadow_key = key_registers(DEFAULT_KEY)
        self.shadow_map = regs.map_words(self.config.tool_map)
        self.hold_ns = regs.HOLD_DEFAULT_US * NS_PER_US
        self.reasm_ns = regs.REASM_DEFAULT_US * NS_PER_US

    def _allow_aborts(self, reset):
        # A frame still on the wire at a core reset ends with TX_ER, and the tool port
        # counts it in TX_ABORTS after the sweep, so the cleared counter may read one.
        since = reset.time - RESET_BEFORE_NS["core"]
        for tool in range(4):
            if any(o.tool == tool and since <= o.time <= reset.time for o in self.outputs):
                self.counters.add("tool", tool, "TX_ABORTS", certain=False)

    # UNCERTAIN WINDOWS

    def _reset_windows(self):
        for reset in self.scenario.resets:
            if reset.domain == "spi":
                continue
            kind = "rx" if reset.domain.startswith("rx") else reset.domain
            low = reset.time - RESET_BEFORE_NS[kind]
            high = reset.time + reset.duration + RESET_AFTER_NS[kind]
            tap = int(reset.domain[2:]) if kind == "rx" else None
            self.windows.append((kind, tap, low, high, reset))
            if kind in ("core", "tx"):
                self.aborts_allowed = [True] * 4

    def _in_window(self, kind, time, tap=None):
        for window_kind, window_tap, low, high, _ in self.windows:
            if window_kind != kind:
                continue
            if window_tap is not None and tap != window_tap:
                continue
            if low <= time <= high:
                return True
        return False

    def _tap_enabled(self, arrival):
        """The tap bit as the receive MAC samples it at the frame's SFD."""
        tap, start = arrival.tap, arrival.start
        enabled = True
        for earliest, latest, bits in self.tap_enables:
            if latest < start - TAP_SWITCH_NS:
                enabled = bool(bits >> tap & 1)
            elif earliest <= start + TAP_SWITCH_NS and bool(bits >> tap & 1) != enabled:
                raise Ambiguous("frame %s on tap %d near a change of its enable bit"
                                % (arrival.label, tap))
        return enabled

    def _stalled(self, time):
        """A tx_clk reset surely holds every grant back at this time."""
        return any(start + STALL_GUARD_NS <= time <= end - STALL_GUARD_NS
                   for start, end in self.stalls)

    def _effective(self, time):
        for start, end in self.stalls:
            if start <= time <= end:
                return end
        return time

    def _overloaded(self, tool, time):
        """Release queues for the tool may be full: the taps feed it beyond its share."""
        return any(tool == window_tool and start <= time <= drained
                   for window_tool, start, _, drained in self.overload_windows)

    def _overload_setup(self, arrivals):
        # Frames that wait in the tool's queues and lists are all sent by the time the tool
        # has sent every byte routed to it from the start of the window. A frame for the
        # tool between the window's end and that time is refused.
        for tool, start, end in self.scenario.overloads:
            routed = [a for a in arrivals if start <= a.end <= end and self._tool_of(a) == tool]
            extra = 20 + TAG_BYTES * tag_enabled(self._tag_settings(start), tool)
            drained = start + sum(len(a.data) + extra for a in routed) * TOOL_BYTE_NS \
                + GRANT_AHEAD_BYTES * TOOL_BYTE_NS + TIMER_MARGIN_NS
            for arrival in arrivals:
                if end < arrival.end <= drained and self._tool_of(arrival) == tool:
                    raise Ambiguous("frame %s for tool %d while its overload drains"
                                    % (arrival.label, tool))
            self.overload_windows.append((tool, start, end, drained))

    def _tool_of(self, arrival):
        if not pk.fcs_ok(arrival.data) or not pk.MIN_FRAME <= len(arrival.data) <= pk.MAX_FRAME:
            return -1
        parsed = parse(arrival.data, self.config)
        if parsed.fragment and not parsed.first:
            return -1
        return self.config.tool_map[parsed.flow_hash & 0xFF]

    def _grants(self, length_ns, round_bytes):
        """Most grants one release queue gets in a span, the other queues backlogged."""
        return int((length_ns / TOOL_BYTE_NS + GRANT_AHEAD_BYTES) // round_bytes) + 1

    def _overload_floors(self):
        """Drops and uncovered fragments that must occur in an overload window.

        The scheduler serves the queues of a tool round robin, one frame each. While every
        other tap that sends the tool frames in the window keeps a frame eligible, a queue
        is granted at most once per round, and a round carries at least the smallest frame
        of each of those taps. A grant frees at most the words of the largest entry."""
        for tool, start, end, _ in self.overload_windows:
            sizes = defaultdict(list)
            for (tap, queue_tool), demands in self.queue_demands.items():
                if queue_tool == tool:
                    sizes[tap] = [bytes_ for time, words, kind, bytes_ in demands
                                  if kind == "frame" and start <= time <= end]
            for tap in range(4):
                demands = [d for d in self.queue_demands[(tap, tool)] if start <= d[0] <= end]
                if not demands:
                    continue
                others = [min(sizes[other]) + 20 for other in range(4)
                          if other != tap and sizes[other]]
                if not others:
                    continue
                round_bytes = sum(others)
                largest = max(words for _, words, _, _ in demands)
                if self._sure_drop(demands, round_bytes, largest):
                    self.counters.values[("parser", tap, "RELEASE_QUEUE_DROPS")][0] = max(
                        1, self.counters.values[("parser", tap, "RELEASE_QUEUE_DROPS")][0])
                if self._sure_uncovered(demands, round_bytes, largest):
                    self.counters.values[("parser", tap, "UNCOVERED_FRAGMENTS")][0] = max(
                        1, self.counters.values[("parser", tap, "UNCOVERED_FRAGMENTS")][0])

    def _sure_drop(self, demands, round_bytes, largest):
        # a frame is dropped once more words arrive than the queue and its grants free
        first = demands[0][0]
        offered = 0
        for time, words, kind, _ in demands:
            offered += words
            if kind == "frame" and offered > QUEUE_WORDS + largest * self._grants(
                    time - first, round_bytes):
                return True
        return False

    def _sure_uncovered(self, demands, round_bytes, largest):
        # After a run of M frames of w words the queue holds at least min(M w, 513 - w)
        # words less w per grant in that run, since a dropped frame found fewer than w free.
        # The placeholders after it fit only into the words still free and those freed.
        for index, (time, words, kind, _) in enumerate(demands):
            if kind != "frame":
                continue
            best, run = 0, 0
            for back in range(index, -1, -1):
                if demands[back][2] != "frame" or demands[back][1] != words:
                    break
                run += 1
                held = min(run * words, QUEUE_WORDS - words + 1) - largest * self._grants(
                    time - demands[back][0], round_bytes)
                best = max(best, held)
            if best <= 0:
                continue
            placeholders = 0
            for later_time, _, later_kind, _ in demands[index + 1:]:
                if later_kind != "placeholder":
                    continue
                placeholders += 1
                room = QUEUE_WORDS - best + largest * self._grants(later_time - time,
                                                                   round_bytes)
                if placeholders > room:
                    return True
        return False

    def _queue_entry(self, tap, tool, words, time):
        """Write words into release queue (tap, tool); False when they do not fit.

        The queue is modelled only while a tx_clk reset stops every grant, when it fills
        word by word. Otherwise the burst tolerance keeps it from filling."""
        key = (tap, tool)
        previous = self.queue_entries.get(key)
        stalled = self._stalled(time)
        if stalled:
            if previous is not None and not previous[1] and time - previous[0] < QUEUE_CLEAR_NS:
                raise Ambiguous("release queue (%d, %d) may hold frames at the reset"
                                % key)
            if self.queue_words[key] + words > QUEUE_WORDS:
                start = max(begin for begin, end in self.stalls if begin <= time <= end)
                if self._tool_enabled(tool, start, 0) is not True or any(
                        start <= latest and earliest <= time and not bits >> tool & 1
                        for earliest, latest, bits in self.tool_enables):
                    # discards through the reset may have made room
                    raise Ambiguous("release queue (%d, %d) full while its tool is disabled"
                                    % key)
                return False
            self.queue_words[key] += words
        elif previous is not None and previous[1]:
            if time - previous[0] < QUEUE_CLEAR_NS:
                raise Ambiguous("release queue (%d, %d) still drains after the reset" % key)
            self.queue_words[key] = 0
        self.queue_entries[key] = (time, stalled)
        return True

    # OUTPUTS AND CHAINS

    def _tool_enabled(self, tool, time, late_ns):
        """The tool's enable bit at a sample taken from time to time + late_ns, or None when
        a write that changes the bit may take effect in that span."""
        enabled = True
        for earliest, latest, bits in self.tool_enables:
            bit = bool(bits >> tool & 1)
            if latest + TOOL_SWITCH_AFTER_NS < time:
                enabled = bit
            elif earliest - late_ns <= time and bit != enabled:
                return None
        return enabled

    def _grant_time(self, tool, time):
        """When a frame emitted at time meets the bit at its grant, and how much later the
        grant may come. A tx_clk reset holds an enabled tool's grants until it ends, but a
        disabled tool's scheduler grants discards through the reset, because a discard
        needs no transmit FIFO credit."""
        if not self._stalled(time):
            return time, TOOL_SWITCH_BEFORE_NS
        if not self._tool_enabled(tool, time, 0):
            return time, STALL_DISCARD_NS
        end = self._effective(time)
        for earliest, latest, bits in self.tool_enables:
            if time < earliest and not bits >> tool & 1:
                if earliest < end:
                    return latest + TOOL_SWITCH_AFTER_NS + 1, STALL_DISCARD_NS
                break
        return end, TOOL_SWITCH_BEFORE_NS

    def _near_switch(self, tool):
        if not self.scenario.switch_bounds:
            raise Ambiguous("frame for tool %d near a change of its enable bit" % tool)

    def _emit(self, tool, data, time, optional, tap, flags=(False, False, False),
              owner=None, lossy=False):
        from_owner = owner is not None
        # frames that wait out a tx_clk reset in a queue or an owner list are sent after it
        windowed = self._in_window("tx", time) and not self._stalled(time)
        output = Output(tool, bytes(data), time, optional or windowed
                        or self._in_window("core", time), serial=self.serial, flags=flags,
                        from_owner=from_owner, tap=tap)
        output.stalled = self._stalled(time)
        self.serial += 1
        reset_optional = output.optional
        output.windowed = windowed or self._in_window("core", time)
        certain = not output.optional

        # OWNER SAMPLE
        # The owner takes the list operation with the bit set (listed), clear (freed at the
        # owner), or near a write that changes it (either).
        listed = True
        if from_owner:
            listed = self._tool_enabled(tool, time, OWNER_TAKE_NS)
            if listed is None:
                self._near_switch(tool)
            if listed is False:
                output.discarded = output.freed = True
                output.listed = False
                self.discarded.append(output)
                self.counters.add("owner", owner, "DISABLED_DISCARDS", certain=not lossy)
                self.counters.add("tool", tool, "TX_DISABLED_DISCARDS", certain=certain)
                return output
            sure = listed is True
            self.counters.add("owner", owner, "FRAGMENTS_RELEASED", certain=not lossy and sure)
            self.counters.add("tool", tool, "TX_OWNER_FRAMES", certain=certain and sure)
            if not sure:
                self.counters.add("owner", owner, "DISABLED_DISCARDS", certain=False)

        # GRANT SAMPLE
        # A frame granted with the bit clear is discarded at the grant, or at the tool port
        # when it was granted just before the write.
        grant, late = self._grant_time(tool, time)
        output.grant = grant
        sent = self._tool_enabled(tool, grant, late)
        if sent is None:
            self._near_switch(tool)
        if sent is False:
            # freed at the owner or discarded at the grant, never sent
            output.discarded = True
            self.discarded.append(output)
            self.counters.add("tool", tool, "TX_DISABLED_DISCARDS", certain=certain)
            return output
        sure = sent is True and listed is True
        if not sure:
            output.optional = True
            self.counters.add("tool", tool, "TX_DISABLED_DISCARDS", certain=False)
        output.listed = listed
        certain = certain and sure
        output.sent = self._tagged(tool, tap, data, time)
        self.outputs.append(output)
        self.counters.add("tool", tool, "TX_FRAMES", certain=certain)
        self.counters.add("tool", tool, "TX_BYTES", len(output.sent), certain=certain)
        for name, flag in zip(("TX_OVERLAP_FRAMES", "TX_DUPLICATE_FRAMES", "TX_TINY_FRAMES"),
                              flags):
            if flag:
                self.counters.add("tool", tool, name, certain=certain)
        if reset_optional and (self._in_window("tx", time) or self._in_window("core", time)):
            self.counters.add("tool", tool, "TX_RESET_DISCARDS", certain=False)
            self.counters.add("tool", tool, "TX_ABORTS", certain=False)
        return output

    def _chain(self, name, output):
        self.chain_members[name].append(output)

    def _flow_chain(self, flow, tap, tool, output):
        name = ("flow", flow, tap, tool)
        self.chain_members[name].append(output)
        self.flow_chain_last[(flow, tap, tool)] = output

    # CONTEXT TIMERS

    def _advance(self, now, key=None):
        for owner in range(4):
            for context in list(self.contexts[owner].values()):
                low, high = context.close_window(self.hold_ns, self.reasm_ns)
                if high + TIMER_MARGIN_NS < now:
                    # a shorter timeout written late closes older contexts at the write
                    self._close(context, max(low, self.timeout_written))
                elif (low - TIMER_MARGIN_NS <= now and context.key == key
                      and not context.uncertain):
                    raise Ambiguous("fragment near the timeout of its context")

    def _close(self, context, time):
        owner = context.owner
        del self.contexts[owner][context.key]
        certain = not context.uncertain
        if context.state == "holding":
            self.counters.add("owner", owner, "HOLD_EXPIRIES", certain=certain)
            self.counters.add("owner", owner, "HOLD_EXPIRED_FRAGMENTS", len(context.held),
                              certain=certain)
            self.holding[(context.opener, owner)] -= 1
            expires = context.close_window(self.hold_ns, self.reasm_ns)[1]
            for fragment in context.held:
                self.held_cells[(fragment.arrival.tap, owner)] -= frame_cells(
                    len(fragment.arrival.data))
            if context.held:
                self.walks.append(Walk(owner, expires, "expiry", -1, [
                    (id(f), f.arrival.tap, f.arrival.end, frame_cells(len(f.arrival.data)),
                     f.reserve) for f in context.held]))
        else:
            self.counters.add("owner", owner, "REASSEMBLY_CLOSES", certain=certain)
        self._forget(context, time)
        self.latest_close = max(self.latest_close, time)

    def _forget(self, context, time):
        for tap, table in enumerate(self.tables):
            for key, entries in list(table.items()):
                kept = [entry for entry in entries if entry is not context]
                if len(kept) < len(entries):
                    if kept:
                        table[key] = kept
                    else:
                        del table[key]
                    self.forgotten[(tap,) + key] = time

    def _pick_slot(self, owner, now):
        """The lowest free context number, and whether a close near now could change it."""
        sure, maybe = set(), set()
        for other in self.contexts[owner].values():
            low, _ = other.close_window(self.hold_ns, self.reasm_ns)
            if other.uncertain or not other.slot_sure or low - TIMER_MARGIN_NS <= now:
                maybe.add(other.slot)
            else:
                sure.add(other.slot)
        pessimistic = min(n for n in range(MAX_CONTEXTS + 1) if n not in sure | maybe)
        optimistic = min(n for n in range(MAX_CONTEXTS + 1) if n not in sure)
        return pessimistic, pessimistic == optimistic

    def _lookup(self, tap, owner, fingerprint, now, label):
        """The parser's table search: the first full match in context order."""
        entries = self.tables[tap].get((owner, fingerprint), [])
        if now_close(self.forgotten.get((tap, owner, fingerprint)), now):
            raise Ambiguous("fragment %s parsed as its table entry leaves" % label)
        if len(entries) > 1:
            if not all(entry.slot_sure for entry in entries):
                raise Ambiguous("context numbers of equal fingerprints not known")
            if any(now - self.entry_times[(tap, id(entry))] < TIE_NS for entry in entries):
                # an outstanding first fragment takes priority over the table
                raise Ambiguous("fragment %s meets a new entry of its fingerprint" % label)
        return min(entries, key=lambda entry: entry.slot) if entries else None

    def _reclaim(self, owner, now):
        contexts = self.contexts[owner]
        for state in ("complete", "released"):
            candidates = sorted((c for c in contexts.values() if c.state == state),
                                key=lambda c: c.last_time)
            if candidates:
                if (len(candidates) > 1 and candidates[0].last_tap != candidates[1].last_tap
                        and candidates[1].last_time - candidates[0].last_time < TIE_NS):
                    raise Ambiguous("two reclaim candidates too close in time")
                victim = candidates[0]
                del contexts[victim.key]
                self.reclaimed.append((now, victim.state, victim.key))
                self.counters.add("owner", owner, "RECLAIMS", certain=not victim.uncertain)
                self._forget(victim, now)
                return victim
        raise Ambiguous("no context can be reclaimed")

    # MAIN LOOP

    def run(self):
        self._reset_windows()
        arrivals = self._arrivals()
        writes = self._access_events()
        self._tag_timeline(writes)
        self._overload_setup(arrivals)
        for start, latest, access in writes:
            if access.address == regs.COMMIT or access.address in (
                    regs.HOLD_TIMEOUT, regs.REASM_TIMEOUT, regs.TINY_THRESHOLD):
                if access.address == regs.COMMIT and id(access) not in self.parse_commits:
                    # a commit of tag settings alone parks the parsers but hashes alike
                    continue
                for arrival in arrivals:
                    if access.address != regs.COMMIT and not self._is_fragment(arrival):
                        continue
                    if start - COMMIT_GUARD_NS <= arrival.end <= latest + COMMIT_GUARD_NS:
                        raise Ambiguous("frame %s parsed during register write %04x"
                                        % (arrival.label, access.address))

        enable = 0xF
        for start, latest, access in writes:
            if access.address == regs.CONTROL:
                self.tap_enables.append((start, latest, access.value & regs.TAP_ENABLE_MASK))
                self.tool_control = True
                new = (access.value >> regs.TOOL_ENABLE_SHIFT) & 0xF
                self.tool_enables.append((start, latest, new))
                if new != enable:
                    self.tool_switches.append((start, latest, new ^ enable))
                enable = new
        if ((self.tool_switches or len(self.tap_enables) > 1)
                and any(r.domain == "core" for r in self.scenario.resets)):
            raise ValueError("the model does not cover a core reset with enable changes")

        events = []
        for arrival in arrivals:
            events.append((arrival.end, 1, arrival.serial, ("frame", arrival)))
        for index, (start, latest, access) in enumerate(writes):
            events.append((latest, 0, index, ("write", access)))
        for index, reset in enumerate(self.scenario.resets):
            if reset.domain == "core":
                events.append((reset.time, 0, -1 - index, ("core_reset", reset)))
        for index, loss in enumerate(self.scenario.losses):
            events.append((loss.time, 0, -100 - index, ("loss", loss)))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        last_event = 0.0
        for time, _, _, (kind, item) in events:
            last_event = max(last_event, time)
            if kind == "write":
                if item.address in (regs.HOLD_TIMEOUT, regs.REASM_TIMEOUT):
                    self._advance(time)
                self._apply_write(item, time)
            elif kind == "core_reset":
                self._advance(time)
                self._reset_core_state()
                self._allow_aborts(item)
            elif kind == "loss":
                if item.duration > LOSS_DETECT_NS:
                    self.counters.add("rx", item.tap, "RX_CLOCK_LOSSES")
                self.counters.unchecked("rx", item.tap, "RX_LINK_DOWNS")
            else:
                self._frame(item)

        end = self.scenario.end
        if not end:
            end = max(last_event + DRAIN_NS, self._final_close() + TIMER_MARGIN_NS)
            if self.scenario.lossy:
                end = max(end, last_event + self.hold_ns + self.reasm_ns + TIMER_MARGIN_NS)
            end = int(end)
            end = (end + 999) // 1000 * 1000
        self._advance(end)
        if any(self.contexts[o] for o in range(4)):
            raise Ambiguous("contexts still open at the end of the scenario")
        self._check_tool_load()
        self._overload_floors()
        return self._result(end)

    @staticmethod
    def _is_fragment(arrival):
        if not pk.fcs_ok(arrival.data) or not pk.MIN_FRAME <= len(arrival.data) <= pk.MAX_FRAME:
            return False
        return parse(arrival.data).fragment

    def _final_close(self):
        latest = self.latest_close
        for owner in range(4):
            for context in self.contexts[owner].values():
                latest = max(latest, context.close_window(self.hold_ns, self.reasm_ns)[1])
        return latest

    # FRAMES

    def _frame(self, arrival):
        tap = arrival.tap
        uncertain = self._in_window("rx", arrival.end, tap) or self._in_window(
            "rx", arrival.start, tap) or self._in_window("core", arrival.end)
        arrival.uncertain = uncertain
        certain = not uncertain
        if arrival.cut:
            if not self._tap_enabled(arrival):
                raise ValueError("the model does not cover a clock loss on a disabled tap")
            self.counters.add("rx", tap, "RX_CUT_FRAMES")
            return
        size = len(arrival.data)
        if size < pk.MIN_FRAME:
            self.counters.add("rx", tap, "RX_RUNTS", certain=certain)
            return
        if size > pk.MAX_FRAME:
            self.counters.add("rx", tap, "RX_GIANTS", certain=certain)
            return
        if not pk.fcs_ok(arrival.data):
            self.counters.add("rx", tap, "RX_FCS_ERRORS", certain=certain)
            return
        if not self._tap_enabled(arrival):
            self.counters.add("rx", tap, "RX_FIFO_DROPS", certain=certain)
            return
        if uncertain:
            for name in ("RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS", "RX_FIFO_DROPS",
                         "RX_CUT_FRAMES", "RX_ERRORS", "RX_RESET_DROPS"):
                self.counters.add("rx", tap, name, certain=False)
        self.counters.add("rx", tap, "RX_FRAMES", certain=certain)
        self.counters.add("rx", tap, "RX_BYTES", size, certain=certain)
        self.counters.add("parser", tap, "FRAMES_IN", certain=certain)

        parsed = parse(arrival.data, self.config)
        if parsed.kind == "nonip":
            self.counters.add("parser", tap, "NON_IP", certain=certain)
        if parsed.chain_limit:
            self.counters.add("parser", tap, "IPV6_CHAIN_LIMIT", certain=certain)

        if not parsed.fragment:
            tool = self.config.tool_map[parsed.flow_hash & 0xFF]
            self.unfragmented_offered[tap] += 1
            if self._overloaded(tool, arrival.end):
                # dropped or sent, as the queue's room at that moment decides
                self.queue_demands[(tap, tool)].append((arrival.end, (size + 7) // 8 + 1,
                                                        "frame", size))
                self.counters.add("parser", tap, "RELEASE_QUEUE_DROPS", certain=False)
                self.counters.add("parser", tap, "UNFRAGMENTED", certain=False)
                output = self._emit(tool, arrival.data, arrival.end, True, tap)
                self._flow_chain(parsed.flow_tuple, tap, tool, output)
                return
            if not self._queue_entry(tap, tool, (size + 7) // 8 + 1, arrival.end):
                self.counters.add("parser", tap, "RELEASE_QUEUE_DROPS", certain=certain)
                return
            self.counters.add("parser", tap, "UNFRAGMENTED", certain=certain)
            output = self._emit(tool, arrival.data, arrival.end, uncertain, tap)
            self._flow_chain(parsed.flow_tuple, tap, tool, output)
            return
        if uncertain:
            raise Ambiguous("fragment %s inside a reset window" % arrival.label)
        self._fragment(arrival, parsed)

    def _fragment(self, arrival, parsed):
        tap, owner = arrival.tap, parsed.owner
        self._advance(arrival.end, parsed.context_key)
        existing = self.contexts[owner].get(parsed.context_key)
        lossy = any(o == owner and low <= arrival.end <= high
                    for o, low, high in self.scenario.lossy) or (
                        existing is not None and existing.uncertain)
        certain = not lossy
        fragment = Fragment(arrival, parsed, lossy=lossy)
        if lossy and existing is None and not parsed.first and (
                self.holding[(tap, owner)] >= CONTEXT_CREDITS):
            # every context credit of this parser is held, so the fragment is refused
            self.refused.add(parsed.context_key)
            for name in ("ADMISSION_DROPS_OWNER%d" % owner, "CONTEXT_REFUSALS"):
                self.counters.add("parser", tap, name, certain=False)
            self.counters.add("parser", tap, "FRAGMENTS", certain=False)
            self.counters.add("owner", owner, "FRAGMENTS_IN", certain=False)
            return
        # inside a lossy window the first fragment of a refused datagram opens a context
        # of its own, and every outcome of it is already optional
        if parsed.context_key in self.refused and parsed.first and not lossy:
            raise Ambiguous("first fragment of a datagram that lost a refused fragment")

        # PARSER: TOOL, TABLE AND ADMISSION
        outstanding_risk = False
        if parsed.first:
            fragment.tool = self.config.tool_map[parsed.flow_hash & 0xFF]
            outstanding_risk = not lossy and self._outstanding_full(tap, arrival.end)
            self._note_first(tap, owner, arrival.end)
            if outstanding_risk:
                # it may be dropped, so its datagram becomes as uncertain as a lossy one,
                # the fragments already held for it included
                lossy = True
                certain = False
                fragment.lossy = True
                if existing is not None:
                    existing.uncertain = True
        else:
            entry = self._lookup(tap, owner, parsed.fingerprint, arrival.end, arrival.label)
            if entry is not None:
                # the owner decides whether the placeholder covers it
                fragment.tool = entry.tool
                fragment.covered = True
                self.counters.add("parser", tap, "TABLE_HITS", certain=certain)
        if fragment.tool >= 0:
            self.known_tool[tap] += 1
        if fragment.tool >= 0 and self._overloaded(fragment.tool, arrival.end):
            # with or without a placeholder, so the datagram leaves the order rules
            self.queue_demands[(tap, fragment.tool)].append((arrival.end, 1, "placeholder",
                                                             0))
            fragment.queue_full = True
            fragment.covered = False
            self.counters.add("parser", tap, "UNCOVERED_FRAGMENTS", certain=False)
            self.counters.add("parser", tap, "PLACEHOLDERS", certain=False)
            fragment.placeholder = "maybe"
        elif fragment.tool >= 0 and not self._queue_entry(tap, fragment.tool, 1, arrival.end):
            # sent without a placeholder, so its datagram leaves the flow order rules
            fragment.queue_full = True
            fragment.covered = False
            self.counters.add("parser", tap, "UNCOVERED_FRAGMENTS", certain=certain)
        elif fragment.tool >= 0:
            self.counters.add("parser", tap, "PLACEHOLDERS", certain=certain)
            fragment.placeholder = "sure"
        self.counters.add("parser", tap, "FRAGMENTS", certain=certain)
        cells = frame_cells(len(arrival.data))
        if parsed.first and (not lossy or outstanding_risk) and (
                self.held_cells[(tap, owner)] + cells > POOL_CELLS
                or self.holding[(tap, owner)] >= CONTEXT_CREDITS):
            # held cells stay until their group leaves, so the pool surely lacks room
            fragment.reserve = True
            self.counters.add("parser", tap, "RESERVE_GRANTS", certain=certain)
            self.counters.add("owner", owner, "RESERVE_USES", certain=certain)
        if (not lossy or outstanding_risk) and not fragment.reserve:
            self.admissions.append((tap, owner, arrival.end, cells, arrival.label,
                                    parsed.first))
        if outstanding_risk:
            # dropped without a reserve request and without a context refusal
            self.counters.add("parser", tap, "ADMISSION_DROPS_OWNER%d" % owner, certain=False)
        elif lossy:
            self.counters.add("parser", tap, "ADMISSION_DROPS_OWNER%d" % owner, certain=False)
            self.counters.add("parser", tap, "CONTEXT_REFUSALS", certain=False)
            if parsed.first:
                # only a first fragment asks for the reserve
                self.counters.add("parser", tap, "RESERVE_GRANTS", certain=False)
                self.counters.add("owner", owner, "RESERVE_USES", certain=False)
        self._owner(fragment)

    def _note_first(self, tap, owner, now):
        """Latest time at which the open notice of a first fragment can come back.

        A first fragment for an owner inside a lossy window, or a window in which the
        scenario sends that owner first fragments faster than it answers them, may wait in
        flight for as long as the owner stays overloaded, so its notice can come until the
        queues have cleared after the window. One for an owner that keeps up comes within
        the release latency.
        """
        windows = self.scenario.lossy + self.scenario.slow_notices
        ends = [high for o, low, high in windows if o == owner and low <= now <= high]
        if ends:
            self.firsts_sent[tap].append(max(ends) + QUEUE_CLEAR_NS)
        else:
            self.firsts_sent[tap].append(now + RELEASE_LATENCY_NS)

    def _outstanding_full(self, tap, now):
        """True when four first fragments of this parser may still await their open notices,
        so that the parser may drop this one (ADMISSION_DROPS_OWNERk)."""
        waiting = [until for until in self.firsts_sent[tap] if until >= now]
        self.firsts_sent[tap] = waiting
        return len(waiting) >= OUTSTANDING_FIRSTS

    def _owner(self, fragment):
        arrival, parsed = fragment.arrival, fragment.parsed
        owner, tap, now = parsed.owner, arrival.tap, arrival.end
        lossy = fragment.lossy
        certain = not lossy
        contexts = self.contexts[owner]
        count = lambda name, amount=1: self.counters.add("owner", owner, name, amount,
                                                         certain=certain)
        count("FRAGMENTS_IN")
        if lossy:
            # a dropped fragment can leave its datagram holding, expiring and reopening
            for name in ("CONTEXTS_OPENED", "HOLD_EXPIRIES", "HOLD_EXPIRED_FRAGMENTS",
                         "RECLAIMS", "REASSEMBLY_CLOSES"):
                self.counters.add("owner", owner, name, certain=False)

        context = contexts.get(parsed.context_key)
        fresh = False
        if context is None:
            if len(contexts) >= MAX_CONTEXTS:
                for other in contexts.values():
                    low, high = other.close_window(self.hold_ns, self.reasm_ns)
                    if low - TIMER_MARGIN_NS <= now <= high + TIMER_MARGIN_NS:
                        raise Ambiguous("context table full near a timeout")
                victim = self._reclaim(owner, now)
                slot, slot_sure = victim.slot, victim.slot_sure
            else:
                slot, slot_sure = self._pick_slot(owner, now)
            self.context_numbers += 1
            context = Context(self.context_numbers, parsed.context_key, owner,
                              parsed.fingerprint, tap, now, instance=self.context_numbers,
                              uncertain=lossy, slot=slot, slot_sure=slot_sure and not lossy)
            contexts[parsed.context_key] = context
            count("CONTEXTS_OPENED")
            fresh = True
            if not parsed.first:
                self.holding[(tap, owner)] += 1
                self._note_holding(tap, owner)
                if not lossy and self.holding[(tap, owner)] > CONTEXT_CREDITS - CREDIT_MARGIN:
                    raise Ambiguous("parser %d holds too many contexts at owner %d"
                                    % (tap, owner))
        for other_tap, other_time in context.tap_times.items():
            if other_tap != tap and now - other_time < TIE_NS and not lossy:
                raise Ambiguous("fragments %s of one datagram from two taps too close"
                                % arrival.label)
        context.tap_times[tap] = now
        if fragment.queue_full:
            self.exempt.add(context.instance)
        context.last_time = max(context.last_time, now)
        context.last_tap = tap

        # RANGES AND FLAGS
        start, end = parsed.units
        new_units = (end - start) - covered_units(context.exact, start, end)
        # an untracked context no longer judges duplicates or overlaps
        duplicate = new_units == 0 and not context.untracked
        overlap = 0 < new_units < end - start and not context.untracked
        tiny = parsed.tiny(self.config.tiny_threshold)
        late = context.state == "complete"
        context.exact = merge(context.exact, start, end)
        if not context.untracked:
            if len(context.exact) > MAX_INTERVALS:
                context.untracked = True
                count("UNTRACKED")
        if not parsed.more:
            context.last_end = max(context.last_end, end)
        fragment.flags = (overlap, duplicate, tiny)
        if overlap:
            count("OVERLAPS")
        if duplicate:
            count("DUPLICATES")
        if tiny:
            count("TINY")
        if late:
            count("LATE_FRAGMENTS")

        # ROUTING
        # Only the tap of the releasing first fragment covers a fragment. One from another
        # tap gets a mark and is appended, so it takes no place among that tap's frames.
        if not parsed.first and fragment.covered and (context.state == "holding"
                                                      or context.tool != fragment.tool
                                                      or tap != context.first_tap):
            # the owner answers the placeholder with an empty group
            fragment.covered = False
        if parsed.first:
            count("FIRST_FRAGMENTS")
            entries = self.tables[tap].setdefault((owner, parsed.fingerprint), [])
            if not any(entry is context for entry in entries):
                entries.append(context)
                self.entry_times[(tap, id(context))] = now
            if context.tool < 0:
                if not fresh:
                    self.holding[(context.opener, owner)] -= 1
                context.state = "released"
                context.tool, context.first_tap = fragment.tool, tap
                context.flow, context.first_time = parsed.flow_tuple, now
                self._release_group(context, fragment, now)
            else:
                if fragment.tool != context.tool:
                    raise Ambiguous("first fragments of one datagram map to two tools")
                fragment.covered = not fragment.queue_full and tap == context.first_tap
                self._release_one(context, fragment, now)
        elif context.state == "holding":
            # the owner answers the placeholder with a mark and holds the fragment
            self._answer(fragment, "mark")
            context.held.append(fragment)
            self.held_cells[(tap, owner)] += frame_cells(len(arrival.data))
            self.max_held_cells = max(self.max_held_cells, self.held_cells[(tap, owner)])
            if not lossy and self.held_cells[(tap, owner)] > POOL_CELLS - CELL_MARGIN:
                raise Ambiguous("pool of parser %d at owner %d too full" % (tap, owner))
        else:
            self._release_one(context, fragment, now)

        if (not context.untracked and context.state == "released" and context.last_end >= 0
                and context.exact == [(0, context.last_end)]):
            context.state = "complete"

    def _note_holding(self, tap, owner):
        total = sum(self.holding[(source, owner)] for source in range(4))
        self.max_holding[(tap, owner)] = max(self.max_holding[(tap, owner)],
                                             self.holding[(tap, owner)])
        self.max_holding[(None, owner)] = max(self.max_holding[(None, owner)], total)

    def _release_group(self, context, first, now):
        owner = context.owner
        previous = self.flow_chain_last.get((context.flow, first.arrival.tap, context.tool))
        for fragment in context.held:
            self.held_cells[(fragment.arrival.tap, owner)] -= frame_cells(
                len(fragment.arrival.data))
        taps = sorted({f.arrival.tap for f in context.held})
        for fragment in context.held:
            self._send(context, fragment, now)
            if fragment.arrival.tap == first.arrival.tap:
                self._flow_chain(context.flow, first.arrival.tap, context.tool, fragment.output)
        self._send(context, first, now)
        self._flow_chain(context.flow, first.arrival.tap, context.tool, first.output)
        self._answer(first, self._group_answer(first.output))
        # A discarded release clears the open group, so the datagram's next append goes to
        # the free list. Listed, the group or the free list ends with the first fragment.
        self.open_groups[(context.owner, context.slot)] = (
            None if first.output.freed else first.output)
        self._walk_freed(context, [f.output for f in context.held] + [first.output], now)
        for tap in taps:
            if tap == first.arrival.tap:
                continue
            name = ("held", context.instance, tap)
            if previous is not None:
                self._chain(name, previous)
            for fragment in context.held:
                if fragment.arrival.tap == tap:
                    self._chain(name, fragment.output)
            self._chain(name, first.output)
        context.held = []

    def _release_one(self, context, fragment, now):
        self._send(context, fragment, now)
        output = fragment.output
        if fragment.covered:
            # a group of one frame, or a mark in its place when the frame is freed, and a
            # freed frame leaves the open group as it was
            self._flow_chain(context.flow, fragment.arrival.tap, context.tool, output)
            self._answer(fragment, self._group_answer(output))
            if not output.freed:
                self.open_groups[(context.owner, context.slot)] = output
        else:
            # An append lands behind the open group's last frame, or in the free list after
            # it once that frame is granted. The datagram chain of the tap already orders
            # frames of one tap, and the link to a frame of another tap is made where a
            # discard could have moved the open group.
            self._answer(fragment, "mark")
            tail = self.open_groups.get((context.owner, context.slot))
            if (tail is not None and not output.freed and not context.uncertain
                    and context.freed and tail.tap != output.tap):
                name = ("open", context.instance, output.serial)
                self._chain(name, tail)
                self._chain(name, output)
            if not output.freed:
                self.open_groups[(context.owner, context.slot)] = output
        self._walk_freed(context, [output], now)

    @staticmethod
    def _group_answer(output):
        if output.listed is None:
            return "either"
        return "mark" if output.freed else "group"

    def _answer(self, fragment, answer):
        """The owner answers a placeholder with exactly one group or group mark in the list
        of the fragment's tool and tap, which the tool port counts as a group served."""
        if not fragment.placeholder:
            return
        certain = fragment.placeholder == "sure" and not fragment.lossy
        if fragment.placeholder == "maybe":
            answer = "either"
        self.counters.add("tool", fragment.tool, "TX_GROUPS", certain=certain)
        self.answers.append((fragment.parsed.owner, fragment.tool, fragment.arrival.tap,
                             answer))

    def _walk_freed(self, context, outputs, now):
        """One chain record for the frames that a list operation freed."""
        freed = [o for o in outputs if o.freed]
        if not freed:
            return
        context.freed += len(freed)
        self.walks.append(Walk(context.owner, now + RELEASE_LATENCY_NS, "discard",
                               context.tool, [(id(o), o.source, o.arrival,
                                               frame_cells(len(o.data)), o.reserve)
                                              for o in freed]))

    def _send(self, context, fragment, now):
        lossy = fragment.lossy or context.uncertain
        fragment.output = self._emit(context.tool, fragment.arrival.data, now, lossy,
                                     fragment.arrival.tap, fragment.flags,
                                     owner=context.owner, lossy=lossy)
        fragment.output.source = fragment.arrival.tap
        fragment.output.owner = context.owner
        fragment.output.arrival = fragment.arrival.end
        fragment.output.exact = not lossy
        fragment.output.reserve = fragment.reserve
        fragment.output.instance = context.instance
        self._chain(("datagram", context.instance, fragment.arrival.tap), fragment.output)

    # OUTER TAG

    def _tag_timeline(self, writes):
        """Every change of the active tag settings, by COMMIT or by core reset.

        Writes take effect in the main loop at their latest end, but a frame emitted after
        a commit write has started may already carry the new settings, so the changes are
        found ahead of that loop from the writes and core resets in the same order."""
        events = [(latest, 0, index, ("write", access, start))
                  for index, (start, latest, access) in enumerate(writes)]
        events += [(reset.time, 0, -1 - index, ("core_reset", reset, reset.time))
                   for index, reset in enumerate(self.scenario.resets) if reset.domain == "core"]
        events.sort(key=lambda e: (e[0], e[1], e[2]))
        defaults = regs.tag_defaults()
        shadow, active = dict(defaults), dict(defaults)
        parse_default = (tuple(key_registers(DEFAULT_KEY)),
                         tuple(regs.map_words(Config().tool_map)))
        parse_shadow = [list(parse_default[0]), list(parse_default[1]),
                        list(key_registers(FRAG_KEY))]
        parse_active = parse_default + (tuple(parse_shadow[2]),)
        for time, _, _, (kind, item, start) in events:
            if kind == "core_reset":
                if active != defaults:
                    self.tag_changes.append(TagChange(
                        start, time + item.duration + SWEEP_NS + CROSSING_NS, active,
                        dict(defaults), "core"))
                shadow, active = dict(defaults), dict(defaults)
                parse_shadow = [list(parse_default[0]), list(parse_default[1]), parse_shadow[2]]
                parse_active = parse_default + (tuple(parse_shadow[2]),)
                continue
            address, value = item.address, item.value
            if address in regs.TAG_MASKS:
                shadow[address] = regs.tag_field(address, value)
            elif regs.KEY_BASE <= address < regs.KEY_BASE + 11:
                parse_shadow[0][address - regs.KEY_BASE] = value
            elif regs.MAP_BASE <= address < regs.MAP_BASE + 16:
                parse_shadow[1][address - regs.MAP_BASE] = value
            elif regs.FRAG_KEY_BASE <= address < regs.FRAG_KEY_BASE + 11:
                parse_shadow[2][address - regs.FRAG_KEY_BASE] = value
            elif address == regs.COMMIT and value & 1:
                committed = tuple(tuple(part) for part in parse_shadow)
                if committed != parse_active:
                    self.parse_commits.add(id(item))
                parse_active = committed
                if shadow != active:
                    self.tag_changes.append(TagChange(
                        start, time + PARK_NS + STREAM_NS + CROSSING_NS, active, dict(shadow),
                        "commit"))
                active = dict(shadow)
        for before, after in zip(self.tag_changes, self.tag_changes[1:]):
            if after.start <= before.end:
                raise Ambiguous("two tag settings changes within one window")
        for change in self.tag_changes:
            for kind, _, low, high, _ in self.windows:
                if kind == "tx" and low <= change.end and change.start <= high:
                    raise Ambiguous("tag settings change near a tx_clk reset")
            for tool in range(4):
                if not (tag_enabled(change.old, tool) and tag_enabled(change.new, tool)):
                    continue
                values = [(tag_bytes(change.old, tap), tag_bytes(change.new, tap))
                          for tap in range(4)]
                for tap, pair in enumerate(values):
                    others = {v for other, p in enumerate(values) if other != tap for v in p}
                    if pair[0] != pair[1] and set(pair) & others:
                        raise Ambiguous("tags of two taps meet in one settings change")

    def _tag_settings(self, time):
        return settings_at(self.tag_changes, time)

    def _tagged(self, tool, tap, data, time):
        # A frame emitted before the change starts may leave after it, inside the window,
        # and one emitted after the start leaves after it. So the choice below is exact
        # outside every window.
        for change in self.tag_changes:
            if (tag_enabled(change.old, tool) != tag_enabled(change.new, tool)
                    and change.start - TAG_BACKLOG_NS <= time <= change.end):
                raise Ambiguous("frame for tool %d near a change of its tag enable" % tool)
        settings = self._tag_settings(time)
        if not tag_enabled(settings, tool):
            return bytes(data)
        return pk.add_outer_tag(data, *struct.unpack("!HH", tag_bytes(settings, tap)))

    def _tag_lines(self):
        lines = []
        for change in self.tag_changes:
            for tool in range(4):
                if not (tag_enabled(change.old, tool) and tag_enabled(change.new, tool)):
                    continue
                for tap in range(4):
                    old, new = tag_bytes(change.old, tap), tag_bytes(change.new, tap)
                    line = (tool, int(math.floor(change.start)), int(math.ceil(change.end)),
                            old.hex(), new.hex())
                    if old != new and line not in lines:
                        lines.append(line)
        return lines

    # LOAD CHECK

    def _check_tool_load(self):
        """Fluid estimate of each tool and of the owner cells its waiting frames hold."""
        for tool in range(4):
            backlog, clock, worst, departs, drained = 0.0, 0.0, 0.0, 0.0, -1e18
            for output in sorted((o for o in self.outputs if o.tool == tool),
                                 key=lambda o: (self._effective(o.time), o.serial)):
                wire = (len(output.sent) + 20) * TOOL_BYTE_NS
                time = self._effective(output.time)
                departs = max(departs, time) + wire
                output.departs = departs
                if output.from_owner and not output.reserve:
                    self.pool_spans.append((output.source, output.owner, output.arrival,
                                            departs + RELEASE_LATENCY_NS,
                                            frame_cells(len(output.data))))
                if output.optional:
                    continue
                if output.stalled:
                    # its queue is modelled word by word, and it leaves after the reset
                    drained = departs
                    continue
                if time < drained + TIMER_MARGIN_NS:
                    raise Ambiguous("frame for tool %d while it sends what a reset held"
                                    % tool)
                backlog = max(0.0, backlog - (time - clock) / TOOL_BYTE_NS)
                clock = time
                backlog += len(output.sent) + 20
                worst = max(worst, backlog)
            overloaded = any(tool == window[0] for window in self.overload_windows)
            if worst > TOOL_BACKLOG_LIMIT and not (self.scenario.lossy or overloaded):
                raise Ambiguous("tool %d backlog reaches %d bytes" % (tool, worst))
            self.notes.append("tool %d worst backlog %d bytes" % (tool, worst))
        for output in self.outputs:
            # a frame held by a tx_clk reset meets the tool's enable bit while it drains
            if (output.stalled and not output.optional and self._tool_enabled(
                    output.tool, self._effective(output.time),
                    output.departs - self._effective(output.time) + TOOL_SWITCH_BEFORE_NS)
                    is None):
                raise Ambiguous("frame for tool %d held by a reset near a change of its "
                                "enable bit" % output.tool)
        self._walk()
        self._discard_spans()
        # every admitted fragment must find room in its source's pool at its owner
        spans = defaultdict(list)
        for source, owner, start, end, cells in self.pool_spans:
            spans[(source, owner)].append((start, end, cells))
        worst = 0
        requests = [(o.owner, o.arrival, o.departs + RELEASE_LATENCY_NS, o.serial, True)
                    for o in self.outputs + self.discarded if o.reserve]
        for source, owner, time, cells, label, first in self.admissions:
            used = sum(c for start, end, c in spans[(source, owner)] if start < time < end)
            worst = max(worst, used + cells)
            if used + cells > POOL_CELLS:
                raise Ambiguous("fragment %s from tap %d finds %d cells in use at owner %d"
                                % (label, source, used, owner))
            late = sum(c for start, end, c in spans[(source, owner)]
                       if start < time < end + RESERVE_SLACK_NS)
            if first and late + cells > POOL_CELLS:
                # released cells that leave late could send this one to the reserve
                self.counters.add("parser", source, "RESERVE_GRANTS", certain=False)
                self.counters.add("owner", owner, "RESERVE_USES", certain=False)
                requests.append((owner, time, time + RESERVE_SLACK_NS, label, False))
        # the reserve serves one fragment at a time and refuses the others
        for owner, start, end, name, sure in requests:
            for other, time, _, other_name, other_sure in requests:
                # Two requests that exist only if released cells leave late are both first
                # fragments that fit the pool by the estimate. The envelope sends them from
                # the pool, so neither is dropped, and only the reserve counters are bounds.
                if (other == owner and other_name != name and (sure or other_sure)
                        and start - TIMER_MARGIN_NS <= time <= end + TIMER_MARGIN_NS):
                    raise Ambiguous("two requests for the reserve of owner %d" % owner)
        self.max_pool_cells = worst
        self.notes.append("largest pool use %d cells" % worst)

    def _walk(self):
        """When each owner's walker has freed every frame of its chain records."""
        for owner in range(4):
            records = sorted((w for w in self.walks if w.owner == owner),
                             key=lambda w: w.entry)
            clock, finished = -1e18, []
            for record in records:
                waiting = sum(1 for done in finished if done > record.entry)
                if waiting >= WALKER_RECORDS:
                    raise Ambiguous("walker FIFO of owner %d full" % owner)
                clock = max(clock, record.entry)
                for key, source, arrival, cells, reserve in record.frames:
                    clock += (WALK_CELL_CYCLES * cells + WALK_FRAME_CYCLES) * CORE_CYCLE_NS
                    self.walk_done[key] = clock
                    if not reserve:
                        self.pool_spans.append((source, owner, arrival,
                                                clock + WALK_RETURN_NS, cells))
                finished.append(clock)
        for output in self.discarded:
            if output.freed:
                output.departs = self.walk_done[id(output)]

    def _discard_spans(self):
        """Cells of owner frames discarded at their grant, read out at a word a cycle."""
        clocks = defaultdict(lambda: -1e18)
        for output in sorted((o for o in self.discarded if o.from_owner and not o.freed),
                             key=lambda o: (o.grant, o.serial)):
            start = max(clocks[output.owner], output.grant)
            clocks[output.owner] = start + (len(output.data) + 7) // 8 * CORE_CYCLE_NS
            output.departs = clocks[output.owner]
            if not output.reserve:
                self.pool_spans.append((output.source, output.owner, output.arrival,
                                        output.departs + RELEASE_LATENCY_NS,
                                        frame_cells(len(output.data))))

    # RESULT

    def _result(self, end):
        chains, numbered = {}, 0
        for name, members in self.chain_members.items():
            unique = []
            for member in members:
                if member.discarded or (member.from_owner and member.instance in self.exempt):
                    continue
                if not unique or unique[-1] is not member:
                    unique.append(member)
            if len(unique) < 2:
                continue
            numbered += 1
            chains[numbered] = unique
            for member in unique:
                member.chains.append(numbered)
        ordered = self._order(chains)
        sums = self._sums()
        for tap in range(4):
            self.counters.unchecked("rx", tap, "RX_LINK_DOWNS")
        counters = {key: tuple(value) for key, value in self.counters.values.items()}
        placed = [sum(counters[("parser", tap, "PLACEHOLDERS")][k] for tap in range(4))
                  for k in (0, 1)]
        served = [sum(counters[("tool", tool, "TX_GROUPS")][k] for tool in range(4))
                  for k in (0, 1)]
        if placed != served:
            raise RuntimeError("placeholders %s answered by %s groups and marks"
                               % (placed, served))
        if not self.tool_control:
            # scenarios that never write CONTROL keep their expected files unchanged
            for tool in range(4):
                del counters[("tool", tool, "TX_DISABLED_DISCARDS")]
        return Result(ordered, counters, sums, chains, self.aborts_allowed, end, self.notes,
                      self._tag_lines(), self.tag_changes, self.discarded)

    def _order(self, chains):
        successors = defaultdict(set)
        indegree = {id(o): 0 for o in self.outputs}
        for members in chains.values():
            for before, after in zip(members, members[1:]):
                if id(after) not in successors[id(before)]:
                    successors[id(before)].add(id(after))
                    indegree[id(after)] += 1
        by_id = {id(o): o for o in self.outputs}
        ready = [(o.time, o.serial, id(o)) for o in self.outputs if indegree[id(o)] == 0]
        heapq.heapify(ready)
        ordered = []
        while ready:
            _, _, key = heapq.heappop(ready)
            ordered.append(by_id[key])
            for after in successors[key]:
                indegree[after] -= 1
                if indegree[after] == 0:
                    item = by_id[after]
                    heapq.heappush(ready, (item.time, item.serial, after))
        if len(ordered) != len(self.outputs):
            raise RuntimeError("order chains form a cycle")
        return ordered

    def _starts_in_reset(self, tap, time):
        for reset in self.scenario.resets:
            if reset.domain == "rx%d" % tap and (
                    reset.time <= time <= reset.time + reset.duration + RESET_AFTER_NS["rx"]):
                return True
        return False

    @staticmethod
    def _owner_identity(owner):
        address = regs.counter_address
        return (0, [(1, address("owner", owner, "FRAGMENTS_IN")),
                    (-1, address("owner", owner, "FRAGMENTS_RELEASED")),
                    (-1, address("owner", owner, "HOLD_EXPIRED_FRAGMENTS")),
                    (-1, address("owner", owner, "DISABLED_DISCARDS"))])

    def _sums(self):
        address = regs.counter_address
        sums = []
        if not any(r.domain == "core" for r in self.scenario.resets):
            # a crossing reset drops stored frames after RX_FRAMES counted them
            crossed = {loss.tap for loss in self.scenario.losses}
            crossed |= {int(r.domain[2:]) for r in self.scenario.resets
                        if r.domain.startswith("rx")}
            for tap in sorted(crossed):
                sums.append((0, [(1, address("rx", tap, "RX_FRAMES")),
                                 (-1, address("parser", tap, "FRAMES_IN")),
                                 (-1, address("rx", tap, "RX_RESET_DROPS"))]))
                # every frame that starts outside a reset is counted at exactly one point
                if not any(self._starts_in_reset(frame.tap, frame.time)
                           for frame in self.scenario.frames if frame.tap == tap):
                    offered = sum(frame.tap == tap for frame in self.scenario.frames)
                    sums.append((offered, [(1, address("rx", tap, name)) for name in (
                        "RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS",
                        "RX_FIFO_DROPS", "RX_ERRORS", "RX_CUT_FRAMES")]))
        if self.tool_control and not self.scenario.lossy:
            # Every frame that reaches a tool port is either sent or discarded as disabled,
            # unless a reset may drop it, and every fragment at an owner is released,
            # expired or freed as disabled.
            routed, windowed = defaultdict(int), set()
            for output in self.outputs + self.discarded:
                routed[output.tool] += 1
                if output.windowed:
                    windowed.add(output.tool)
            for tool in range(4):
                if tool not in windowed:
                    sums.append((routed[tool], [
                        (1, address("tool", tool, "TX_FRAMES")),
                        (1, address("tool", tool, "TX_DISABLED_DISCARDS"))]))
            if not (self.windows or self.overload_windows):
                for owner in range(4):
                    sums.append(self._owner_identity(owner))
        if self.overload_windows and not (self.scenario.lossy or self.windows
                                          or self.tool_control):
            # every unfragmented frame is queued or dropped, every fragment whose tool the
            # parser knew is covered or not, and every queued frame is sent
            for tap in range(4):
                sums.append((self.unfragmented_offered[tap],
                             [(1, address("parser", tap, "UNFRAGMENTED")),
                              (1, address("parser", tap, "RELEASE_QUEUE_DROPS"))]))
                sums.append((self.known_tool[tap],
                             [(1, address("parser", tap, "PLACEHOLDERS")),
                              (1, address("parser", tap, "UNCOVERED_FRAGMENTS"))]))
            terms = [(1, address("parser", p, "UNFRAGMENTED")) for p in range(4)]
            for tool in range(4):
                terms += [(-1, address("tool", tool, "TX_FRAMES")),
                          (1, address("tool", tool, "TX_OWNER_FRAMES"))]
            sums.append((0, terms))
        if not (self.scenario.lossy or self.windows or self.overload_windows):
            return sums
        unfragmented = defaultdict(int)
        unsure = set()
        for output in self.outputs + self.discarded:
            if not output.from_owner and not output.optional:
                unfragmented[output.tool] += 1
            elif not output.from_owner:
                unsure.add(output.tool)
        for tap in range(4):
            low, high = self.counters.values[("parser", tap, "FRAGMENTS")]
            if low == high:
                continue
            terms = [(1, address("parser", tap, "FRAGMENTS"))]
            terms += [(1, address("parser", tap, "ADMISSION_DROPS_OWNER%d" % o))
                      for o in range(4)]
            sums.append((high, terms))
        terms = [(1, address("owner", o, "FRAGMENTS_IN")) for o in range(4)]
        terms += [(-1, address("parser", p, "FRAGMENTS")) for p in range(4)]
        sums.append((0, terms))
        for owner in range(4):
            sums.append(self._owner_identity(owner))
        terms = [(1, address("tool", t, "TX_OWNER_FRAMES")) for t in range(4)]
        terms += [(-1, address("owner", o, "FRAGMENTS_RELEASED")) for o in range(4)]
        if not any(kind in ("tx", "core") for kind, *_ in self.windows):
            sums.append((0, terms))
            # Owner discards are counted per owner, not per tool, so the tools that are ever
            # disabled share one sum with them.
            switched = {tool for tool in range(4) for _, _, bits in self.tool_enables
                        if not bits >> tool & 1}
            groups = [[tool] for tool in range(4) if tool not in switched]
            if switched:
                groups.append(sorted(switched))
            for tools in groups:
                if unsure & set(tools):
                    # an optional unfragmented frame may or may not be sent
                    continue
                terms = []
                for tool in tools:
                    terms += [(1, address("tool", tool, "TX_FRAMES")),
                              (-1, address("tool", tool, "TX_OWNER_FRAMES"))]
                    if self.tool_control:
                        terms.append((1, address("tool", tool, "TX_DISABLED_DISCARDS")))
                if set(tools) == switched:
                    terms += [(-1, address("owner", o, "DISABLED_DISCARDS")) for o in range(4)]
                sums.append((sum(unfragmented[tool] for tool in tools), terms))
        terms = [(1, address("parser", p, "PLACEHOLDERS")) for p in range(4)]
        terms += [(-1, address("tool", t, "TX_GROUPS")) for t in range(4)]
        sums.append((0, terms))
        return sums


def run(scenario):
    return Broker(scenario).run()
