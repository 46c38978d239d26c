import argparse
import os
import sys
from collections import defaultdict

from . import broker
from . import gen
from . import regs
from .broker import Output
from .gen import TRAFFIC_START, US, Builder
from .scenario import Loss, write_expected, write_stimulus

GENERATOR = "model/npbmodel/long.py"
WIRE_EXTRA = 20                     # preamble, SFD and gap
TAP_FLOOR_KBPS = 999_800            # 1 Gb/s less 100 ppm of clock and 100 ppm of window
BURST_NS = 37_000                   # burst tolerance with 2,000-byte frames, at 1 Gb/s
RESUME_LIMIT_NS = 1_000_000
PROBE_SPACING_NS = 1_000
PROBE_TOOL = 3
TAG_BYTES = 4
BURST_BYTES = 4628                  # the specification's burst tolerance, tags on or off
DISABLED_TOOL = 3                   # takes the surplus of the tagged runs
TAGGED_PROBE_TOOL = 0


# HOST SETTINGS

def _append_writes(scenario, writes):
    """Register writes after the scenario's own setup, all ended before any traffic."""
    time = max((access.time for access in scenario.accesses), default=gen.SETUP_START)
    for address, value in writes:
        time += 12 * US
        scenario.write(time, address, value)
    assert time + broker.SPI_MAX_NS + broker.COMMIT_GUARD_NS < min(
        frame.time for frame in scenario.frames)


def untagged(scenario):
    """Every tag enable clear and committed before traffic, PCP 0."""
    if not any(access.address == regs.TAG_CONTROL for access in scenario.accesses):
        _append_writes(scenario, [(regs.TAG_CONTROL, 0), (regs.COMMIT, 1)])
    scenario.tagged = set()
    return scenario


def surplus_disabled(scenario):
    """Tags at their reset values, and the tool that takes the surplus disabled."""
    enables = 0xF & ~(1 << DISABLED_TOOL)
    _append_writes(scenario, [(regs.CONTROL,
                               regs.TAP_ENABLE_MASK | enables << regs.TOOL_ENABLE_SHIFT)])
    scenario.tagged = {tool for tool in range(4) if enables >> tool & 1}
    return scenario


def tool_disabled(scenario, tool):
    """Tags off, and one tool disabled in CONTROL before traffic for the whole run."""
    untagged(scenario)
    enables = 0xF & ~(1 << tool)
    _append_writes(scenario, [(regs.CONTROL,
                               regs.TAP_ENABLE_MASK | enables << regs.TOOL_ENABLE_SHIFT)])
    scenario.disabled = {tool}
    return scenario


def tags_on(scenario):
    scenario.tagged = set(range(4))
    return scenario


def _send(b, tap, frame, tool, at=None, label=""):
    """Send a frame and note the tool it is routed to, for the share check."""
    time = b.send(tap, frame, at, label)
    b.scenario.frames[-1].tool = tool
    return time


# SCENARIOS

SKEW_PERIOD_NS = 5 * 550 * 8       # four later fragments and one first fragment per tap


def skew_full(long=True, lag=2, periods=200, name="skew_full"):
    """Full skew at line rate: 530-byte fragments, first fragments lag datagrams late."""
    b = Builder(name, "full skew at line rate with 530-byte fragments, first fragments "
                "arriving %d datagrams late" % lag, 120, True)
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=300, reasm_us=100)
    periods = periods if long else 8
    b.scenario.window = (TRAFFIC_START + lag * SKEW_PERIOD_NS,
                         TRAFFIC_START + periods * SKEW_PERIOD_NS)
    b.scenario.notes.append("taps at line rate from %d to %d ns" % b.scenario.window)
    _skew_periods(b, TRAFFIC_START, periods, lag)
    return untagged(b.finish())


# A tagged 530-byte fragment takes 554 byte times, 0.73% more than the 550 of the tap that
# sent it, so four tagged tools cannot carry four taps of full skew. In every fourth period
# one of the tagged tools 0 to 2, in turn, hands its datagram to the disabled tool. Each
# then carries 11 of 12 datagrams, 11/12 x 554/550 = 92.3% of its tagged line rate, and
# gains at most 20 byte times a period between its skips. Rarer skips keep released
# fragments waiting at the tool longer, and with one skip in 24 periods the model already
# finds a source's pool at owner 0 full.
SKEW_SKIP_EVERY = 4                 # periods between two skips


def skew_tool_untagged(period, tap):
    return (tap + period) % 4


def skew_tool_tagged(period, tap):
    tool = (tap + period) % 4
    if period % SKEW_SKIP_EVERY == 0 and tool == (period // SKEW_SKIP_EVERY) % 3:
        return DISABLED_TOOL
    return tool


def skew_full_tagged(long=True):
    """Full skew at line rate with tags on, the surplus to a disabled tool."""
    b = Builder("skew_full_tagged", "full skew at line rate with 530-byte fragments, first "
                "fragments arriving 2 datagrams late, three tagged tools and the surplus to "
                "disabled tool %d" % DISABLED_TOOL, 120, True)
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=300, reasm_us=100)
    periods = 200 if long else 8
    b.scenario.window = (TRAFFIC_START + 2 * SKEW_PERIOD_NS,
                         TRAFFIC_START + periods * SKEW_PERIOD_NS)
    b.scenario.notes.append("taps at line rate from %d to %d ns" % b.scenario.window)
    _skew_periods(b, TRAFFIC_START, periods, 2, skew_tool_tagged)
    return surplus_disabled(b.finish())


# The traffic of skew_full with one tool disabled for the whole run, so that its quarter of
# the datagrams is released to a disabled port at the envelope. Each of the four tools gets
# its own run.
def skew_full_disabled(tool, long=True):
    """skew_full with tool disabled from before the first frame to the end."""
    b = Builder("skew_full_disabled%d" % tool, "full skew at line rate with 530-byte "
                "fragments, first fragments arriving 2 datagrams late, tool %d disabled"
                % tool, 120, True)
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=300, reasm_us=100)
    periods = 200 if long else 8
    b.scenario.window = (TRAFFIC_START + 2 * SKEW_PERIOD_NS,
                         TRAFFIC_START + periods * SKEW_PERIOD_NS)
    b.scenario.notes.append("taps at line rate from %d to %d ns" % b.scenario.window)
    _skew_periods(b, TRAFFIC_START, periods, 2)
    return tool_disabled(b.finish(), tool)


def _skew_periods(b, start, periods, lag, tool_of=skew_tool_untagged):
    option = b"\x94\x04\x00\x00"                    # router alert makes IHL 6
    flows = [b.flow(tool) for tool in range(4)]
    firsts = defaultdict(list)                      # per tap, first fragments to send
    for period in range(periods + lag):
        for tap in range(4):
            if period < periods:
                b.idle(tap, start + period * SKEW_PERIOD_NS)
                tool = tool_of(period, tap)
                datagram = b.datagram(flows[tool], 488 * 5, 0, options=option)
                frames = datagram.split(488)
                assert len(frames[1]) == 530
                for k in range(1, 5):
                    _send(b, tap, frames[k], tool, None, "d%d.%d.%d" % (period, tap, k))
                firsts[(tap + 2) % 4].append((period, tap, tool, frames[0]))
            # the first fragment of the datagram sent lag periods ago on the opposite tap,
            # in its own slot also after the last later fragments
            if period >= lag:
                number, source, tool, frame = firsts[tap].pop(0)
                b.idle(tap, start + period * SKEW_PERIOD_NS + 4 * 550 * 8)
                _send(b, tap, frame, tool, None, "d%d.%d.0" % (number, source))


def _drain_full(long, name, seed, tool_of):
    b = Builder(name, "15 held 510-byte fragments per tap take all 240 cells and 15 "
                "context credits at owner 0, three more are refused, then full skew at line "
                "rate", seed, True)
    b.setup(hold_us=150, reasm_us=100)
    flows = [b.flow(tool) for tool in range(4)]
    for tap in range(4):
        # later fragments of 16 cells each, whose first fragments never come
        for k in range(15 + 3):
            datagram = b.datagram(flows[(tap + k) % 4], 2 * 472, 0)
            frame = datagram.split(472)[1]
            assert len(frame) == 510
            _send(b, tap, frame, (tap + k) % 4, None, "h%d.%d" % (tap, k))
    fill_end = max(b.next_free) + US
    b.scenario.lossy.append((0, 0, fill_end))
    # the fill takes 76 us, inside the hold timeout, and after the timeout every credit must
    # be back, or the full skew loses fragments
    _skew_periods(b, fill_end + 200 * US, 40 if long else 4, 1, tool_of)
    return b.finish()


def drain_full(long=True):
    """Every cell and context credit of owner 0 held by all four taps, then full skew."""
    return untagged(_drain_full(long, "drain_full", 123, skew_tool_untagged))


# The full skew of drain_full runs 40 periods, so a tagged tool gains 40 x 20 byte times
# on its wire, within the burst tolerance. The run keeps its traffic and every tool tagged.
def drain_full_tagged(long=True):
    """drain_full with every tool tagged."""
    return tags_on(_drain_full(long, "drain_full_tagged", 123, skew_tool_untagged))


def _skew_min(long, name, seed, shed_every):
    b = Builder(name, "full skew in 64-byte fragments, first fragments six datagrams "
                "late, unfragmented 64-byte frames alongside", seed, True)
    b.setup(hold_us=60, reasm_us=10)
    b.scenario.lossy.append((0, 0, 10 ** 12))
    rounds = 1000 if long else 10
    fragment_flows = [b.flow(tool) for tool in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    plains = defaultdict(int)
    pending = []
    for round_index in range(rounds):
        for tap in range(4):
            tool = (round_index + tap) % 4
            datagram = b.datagram(fragment_flows[tool], 4 * 16, 0)
            frames = datagram.split(16)
            for k in (1, 2, 3):
                _send(b, tap, frames[k], tool)
            plain_tool = round_index % 4
            plains[plain_tool] += 1
            if (shed_every and plain_tool != DISABLED_TOOL
                    and plains[plain_tool] % shed_every == 0):
                plain_tool = DISABLED_TOOL
            _send(b, tap, plain_flows[tap][plain_tool].frame(64), plain_tool)
            pending.append((tap, tool, frames[0]))
            if len(pending) > 6:
                first_tap, first_tool, first = pending.pop(0)
                _send(b, first_tap, first, first_tool)
    for first_tap, first_tool, first in pending:
        _send(b, first_tap, first, first_tool)
    return b.finish()


def skew_min(long=True):
    """Full skew in minimum frames beside unfragmented traffic, every tap at line rate."""
    return untagged(_skew_min(long, "skew_min", 122, 0))


# Each tool takes a quarter of the traffic, 20 minimum frames in four rounds. Tagged they
# need 20 x 88 byte times against the 4 x 420 of the taps, so one frame in 22 must leave
# the tool. One of every four unfragmented frames of tools 0 to 2 goes to the disabled tool
# instead, which leaves them 19 x 88 of 1,680 byte times (99.5%).
SKEW_MIN_SHED_EVERY = 4


def skew_min_tagged(long=True):
    """skew_min with tags on, every fourth unfragmented frame to a disabled tool."""
    return surplus_disabled(_skew_min(long, "skew_min_tagged", 122, SKEW_MIN_SHED_EVERY))


def _skew_small(long, name, seed, shed_every):
    b = Builder(name, "fragments below 512 bytes under full skew, unfragmented traffic "
                "alongside", seed, long)
    b.setup(hold_us=60, reasm_us=100)
    b.scenario.lossy.append((0, 0, 10 ** 12))
    rounds = 600 if long else 10
    fragment_flows = [b.flow(tool) for tool in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    plains = defaultdict(int)
    pending = []
    for round_index in range(rounds):
        for tap in range(4):
            tool = (round_index + tap) % 4
            datagram = b.datagram(fragment_flows[tool], 160 * 4, 0)
            frames = datagram.split(160)
            for k in (1, 2, 3):
                _send(b, tap, frames[k], tool)
                plain_tool = (round_index + k) % 4
                plains[plain_tool] += 1
                if (shed_every and plain_tool != DISABLED_TOOL
                        and plains[plain_tool] % shed_every == 0):
                    plain_tool = DISABLED_TOOL
                _send(b, tap, plain_flows[tap][plain_tool].frame(96), plain_tool)
            pending.append((tap, tool, frames[0]))
            if len(pending) > 8:
                first_tap, first_tool, first = pending.pop(0)
                _send(b, first_tap, first, first_tool)
    for first_tap, first_tool, first in pending:
        _send(b, first_tap, first, first_tool)
    return b.finish()


# In four rounds a tool takes 16 fragments of 198 bytes and 12 unfragmented frames of 96
# bytes, 4,880 byte times, which tagged become 4,992. One of every twelve unfragmented
# frames of tools 0 to 2 goes to the disabled tool instead, which leaves them 4,872 (99.8%).
SKEW_SMALL_SHED_EVERY = 12


def skew_small(long=True):
    """The model's skew_small at release length, tags off."""
    return untagged(gen.skew_small(long))


def skew_small_tagged(long=True):
    """skew_small with tags on, every twelfth unfragmented frame to a disabled tool."""
    return surplus_disabled(_skew_small(long, "skew_small_tagged", 103,
                                        SKEW_SMALL_SHED_EVERY))


# Small fragments of mixed sizes at full skew. Nine slots in ten carry a two-fragment UDP
# datagram for owner 0, its first fragment first, and the tenth an unfragmented frame. The
# parsers then hold four first fragments outstanding for much of the run, and a first
# fragment that finds them so may be dropped at admission. Datagrams and unfragmented
# frames each go round the four tools, so a tool carries about one tap.
MIXED_SLOTS = 260
MIXED_FIRST_BYTES = 24
MIXED_LAST_BYTES = 16


def skew_small_mixed(long=True):
    """Full skew in small fragments of mixed sizes beside unfragmented frames."""
    b = Builder("skew_small_mixed", "full skew in two-fragment datagrams, first fragments "
                "of 24 to 176 bytes first, unfragmented frames in one slot of ten", 124, True)
    b.scenario.ppm = [0, -30, -70, -100]
    b.setup(hold_us=60, reasm_us=10)
    b.scenario.lossy.append((0, 0, 10 ** 12))
    slots = MIXED_SLOTS if long else 20
    fragment_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    for tap in range(4):
        datagrams = plains = 0
        for slot in range(slots):
            if (slot + tap) % 10 == 9:
                tool = (plains + tap) % 4
                plains += 1
                size = b.random.randrange(64, 104)
                _send(b, tap, plain_flows[tap][tool].frame(size), tool, None,
                      "u%d.%d" % (tap, slot))
                continue
            tool = (datagrams + tap) % 4
            first = MIXED_FIRST_BYTES
            if datagrams % 4 == 3:
                first = 8 * b.random.randrange(MIXED_FIRST_BYTES // 8, 176 // 8 + 1)
            datagrams += 1
            datagram = b.datagram(fragment_flows[tap][tool], first + MIXED_LAST_BYTES, 0)
            frames = datagram.pieces([first, MIXED_LAST_BYTES])
            for k, frame in enumerate(frames):
                _send(b, tap, frame, tool, None, "d%d.%d.%d" % (tap, slot, k))
    return untagged(b.finish())


# LINE RATE WITH TAGS

# A tagged minimum frame takes 88 byte times at the tool against 84 at the tap. Of every 88
# frames of each tap, tools 0 to 2 take 21 each and the disabled tool 25 (28.4%), so each
# tagged tool is offered 21/88 of the four taps' frames, 21/88 x 4 x 125 MB/s / 84 B =
# 125 MB/s / 88 B, its full tagged share of 1.420 Mframes/s.
#
# The taps run at +100, -100, +60 and -60 ppm. Every tagged tool takes the same 21 of 88
# from every tap, so it is offered 21/88 of the sum of the tap rates, and the offsets add
# to zero: no tool gains on its own clock over the run. What is left is the phase of the
# taps against one another, which moves by at most 200 ppm of the run (1.1 us in 5.4 ms),
# and the spread of the pattern. share_check() measures the largest backlog that the
# arrivals leave a tool at its tagged wire rate, and the runs keep it below the burst
# tolerance (4,628 bytes).
SURPLUS_WEIGHTS = (21, 21, 21, 25)


def _surplus_pattern():
    """Smooth weighted round robin over the 88 slots of the tagged line-rate pattern."""
    total = sum(SURPLUS_WEIGHTS)
    current = [0] * 4
    pattern = []
    for _ in range(total):
        for tool in range(4):
            current[tool] += SURPLUS_WEIGHTS[tool]
        tool = max(range(4), key=lambda k: current[k])
        current[tool] -= total
        pattern.append(tool)
    return pattern


SURPLUS_PATTERN = _surplus_pattern()


class TaggedLineRate:
    """Minimum frames on the surplus pattern, half two-fragment datagrams, owners spread.

    Each tool's frames on a tap run in fours: unfragmented, first fragment, unfragmented,
    second fragment, as in line_rate_min."""

    def __init__(self, b):
        self.b = b
        self.flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
        self.counts = defaultdict(int)
        self.slots = [0] * 4
        self.open = {}
        self.owner_turn = 0

    def send(self, tap):
        size = len(SURPLUS_PATTERN)
        tool = SURPLUS_PATTERN[(self.slots[tap] + tap * size // 4) % size]
        self.slots[tap] += 1
        phase = self.counts[(tap, tool)] % 4
        self.counts[(tap, tool)] += 1
        flow = self.flows[tap][tool]
        if phase in (0, 2):
            frame = flow.frame(64)
        elif phase == 1:
            datagram = self.b.datagram(flow, 16, self.owner_turn % 4)
            self.owner_turn += 1
            self.open[(tap, tool)] = datagram
            frame = datagram.piece(0, 8)
        else:
            frame = self.open.pop((tap, tool)).piece(8, 8)
        _send(self.b, tap, frame, tool)

    def close(self):
        """Second fragments of the datagrams still open, so that none expires."""
        for (tap, tool), datagram in sorted(self.open.items()):
            _send(self.b, tap, datagram.piece(8, 8), tool)
        self.open.clear()


def line_rate_min(long=True):
    """The model's line_rate_min at release length, tags off."""
    return untagged(gen.line_rate_min(long))


def line_rate_min_tagged(long=True):
    """Four taps at line rate in minimum frames, three tagged tools at their full share."""
    b = Builder("line_rate_min_tagged", "line-rate minimum frames on four taps, owners "
                "spread, three tagged tools at their full share, the surplus to disabled "
                "tool %d" % DISABLED_TOOL, 101, True)
    b.scenario.ppm = [100, -100, 60, -60]
    b.setup(hold_us=40, reasm_us=50)
    traffic = TaggedLineRate(b)
    frames = 92 * len(SURPLUS_PATTERN) if long else 4 * len(SURPLUS_PATTERN)
    for _ in range(frames):
        for tap in range(4):
            traffic.send(tap)
    traffic.close()
    return surplus_disabled(b.finish())


def _tap_loss_rate(long, name, seed, probe_tool, traffic_of):
    b = Builder(name, "four taps at line rate, tap 2 loses RXC inside a first fragment "
                "whose later fragments wait at owner 1", seed, True)
    b.scenario.ppm = [100, -100, 60, -60]
    b.scenario.probe_tool = probe_tool
    b.setup(hold_us=40, reasm_us=50)
    blocks = 1200 if long else 16
    loss_block = blocks // 3
    traffic = traffic_of(b)
    big = b.datagram(b.flow(2), 3 * 1480, 1).split(1480)
    quiet_until = None
    for block in range(blocks):
        # later fragments on taps 3 and 0 in their line-rate streams, then the first
        # fragment on tap 2, cut 6 us in
        if block == loss_block:
            _send(b, 3, big[2], 2, None, "big.2")
        if block == loss_block + 3:
            _send(b, 0, big[1], 2, None, "big.1")
            cut_start = _send(b, 2, big[0], 2, max(b.next_free[2], b.next_free[0] + 6 * US),
                              "big.0")
            b.scenario.losses.append(Loss(2, cut_start + 6 * US, 40 * US))
            back = cut_start + 6 * US + 40 * US
            quiet_until = back + broker.LOSS_QUIET_NS + US
            b.idle(2, quiet_until)
            # probes from the clock's return up to the model's own frames, which the model
            # leaves out (see add_probes)
            probe_flow = b.flow(probe_tool)
            b.scenario.probes = [(2, time, probe_flow.frame(64)) for time in
                                 range(back + 2 * US, quiet_until - 3 * US, PROBE_SPACING_NS)]
        traffic.block()
    traffic.close()
    return b.finish()


class QuarterLineRate:
    """Each tap sends each tool one minimum frame a block, as in line_rate_min."""

    def __init__(self, b):
        self.b = b
        self.flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
        self.open = {}
        self.owner_turn = 0
        self.blocks = 0

    def block(self):
        phase = self.blocks % 4
        self.blocks += 1
        for tap in range(4):
            for tool in range(4):
                flow = self.flows[tap][tool]
                if phase in (0, 2):
                    frame = flow.frame(64)
                elif phase == 1:
                    datagram = self.b.datagram(flow, 16, self.owner_turn % 4)
                    self.owner_turn += 1
                    self.open[(tap, tool)] = datagram
                    frame = datagram.piece(0, 8)
                else:
                    frame = self.open.pop((tap, tool)).piece(8, 8)
                _send(self.b, tap, frame, tool)

    def close(self):
        assert not self.open


class TaggedBlocks(TaggedLineRate):
    """Blocks of four frames per tap on the surplus pattern."""

    def block(self):
        for tap in range(4):
            for _ in range(4):
                self.send(tap)


def tap_loss_rate(long=True):
    """Four taps at line rate in minimum frames, tap 2 loses its clock inside a datagram."""
    return untagged(_tap_loss_rate(long, "tap_loss_rate", 121, PROBE_TOOL, QuarterLineRate))


def tap_loss_rate_tagged(long=True):
    """tap_loss_rate with tags on, the tools fed on the surplus pattern."""
    return surplus_disabled(_tap_loss_rate(long, "tap_loss_rate_tagged", 121,
                                           TAGGED_PROBE_TOOL, TaggedBlocks))


# PROBES

def add_probes(scenario, result):
    """Frames of a tap after its clock returns and before the model sends there again.

    The model keeps a tap silent for 120 us after its clock returns, but the device resumes
    about 101 us after it, and its first frame is the resume time to measure. Frames that
    start while the tap is still in reset are lost without a counter, so each probe is an
    optional line, and the counters that the probes reach become bounds.
    """
    probes = getattr(scenario, "probes", [])
    tool = getattr(scenario, "probe_tool", PROBE_TOOL)
    tagged = False
    for tap, time, data in probes:
        scenario.frame(tap, time, data, "probe")
        sent = result.as_sent(tool, tap, data, time)
        tagged = len(sent) > len(data)
        result.outputs.append(Output(tool, data, time, optional=True, sent=sent, tap=tap))
    counts = len(probes)
    size = len(probes[0][2]) if probes else 0
    tap = probes[0][0] if probes else 0
    fates = probe_fates(tap, size, tool, tagged)
    for address, amount in fates[-1].items():
        key = regs_key(address)
        if counts:
            low, high = result.counters[key]
            result.counters[key] = (low, high + counts * amount)
    # a probe in progress when the receive MAC leaves its reset may count as cut, and one
    # that starts before the crossing reopens is dropped at the receive FIFO
    if counts:
        for name in ("RX_CUT_FRAMES", "RX_FIFO_DROPS"):
            low, high = result.counters[("rx", tap, name)]
            result.counters[("rx", tap, name)] = (low, high + 1)
        result.sums = [item for item in result.sums
                       if probe_invariant(item, tap, size, tool, tagged)]


def regs_key(address):
    kind, name = regs.counter_name(address).split(".")
    return kind[:-1], int(kind[-1]), name


def probe_fates(tap, size, tool=PROBE_TOOL, tagged=False):
    """Counter steps of one probe for each way it can go, never entering included."""
    address = regs.counter_address
    entered = {address("rx", tap, "RX_FRAMES"): 1, address("rx", tap, "RX_BYTES"): size,
               address("parser", tap, "FRAMES_IN"): 1,
               address("parser", tap, "UNFRAGMENTED"): 1,
               address("tool", tool, "TX_FRAMES"): 1,
               address("tool", tool, "TX_BYTES"): size + (TAG_BYTES if tagged else 0)}
    return [{}, {address("rx", tap, "RX_CUT_FRAMES"): 1},
            {address("rx", tap, "RX_FIFO_DROPS"): 1}, entered]


def probe_invariant(item, tap, size, tool=PROBE_TOOL, tagged=False):
    """True when a sum reads the same whatever becomes of each probe.

    The receive FIFO balance stays exact, because a probe that enters is counted in both
    RX_FRAMES and FRAMES_IN. The count of frames offered to the tap does not, because a
    probe that starts while the receive MAC is still in reset never enters."""
    _, terms = item
    steps = {sum(sign * fate.get(address, 0) for sign, address in terms)
             for fate in probe_fates(tap, size, tool, tagged)}
    return steps == {0}


# RATE LINES

def tap_windows(scenario):
    """Start of the first frame and end of the last gap per tap, at each tap's own clock."""
    windows = {}
    per_tap = defaultdict(list)
    for frame in scenario.frames:
        per_tap[frame.tap].append(frame)
    for tap, frames in per_tap.items():
        frames.sort(key=lambda f: f.time)
        byte_ns = 8.0 / (1.0 + scenario.ppm[tap] * 1e-6)
        busy_until, first = -1e18, None
        for frame in frames:
            start = max(float(frame.time), busy_until)
            first = start if first is None else first
            busy_until = start + (len(frame.data) + WIRE_EXTRA) * byte_ns
        windows[tap] = (first, busy_until)
    return windows


def rate_lines(scenario, result, taps, window=None):
    """M lines: the taps named at line rate, over a window of frame starts where one is
    given, every tool at its share within the burst tolerance, and the resume time of every
    tap that loses its clock."""
    span = " %d %d" % window if window else ""
    lines = ["M tap %d %d%s" % (tap, TAP_FLOOR_KBPS, span) for tap in taps]
    windows = tap_windows(scenario)
    first = min(w[0] for w in windows.values())
    last = max(w[1] for w in windows.values())
    for tool in range(4):
        wire = sum(len(o.sent) + WIRE_EXTRA for o in result.outputs
                   if o.tool == tool and not o.optional)
        if wire:
            share = int(wire * 8e6 / (last - first + BURST_NS))
            lines.append("M tool %d %d" % (tool, share))
    for tap in sorted({loss.tap for loss in scenario.losses}):
        lines.append("M resume %d %d" % (tap, RESUME_LIMIT_NS))
    return lines


# TOOL SHARE

def arrival_ends(scenario):
    """End of every frame on its tap, at the tap's own clock, as the model times it."""
    ends = {}
    per_tap = defaultdict(list)
    for frame in scenario.frames:
        per_tap[frame.tap].append(frame)
    for frames in per_tap.values():
        frames.sort(key=lambda f: f.time)
        byte_ns = 8.0 / (1.0 + scenario.ppm[frames[0].tap] * 1e-6)
        busy_until = -1e18
        for frame in frames:
            start = max(float(frame.time), busy_until)
            ends[id(frame)] = start + (broker.TAP_PREAMBLE_BYTES + len(frame.data)) * byte_ns
            busy_until = start + (len(frame.data) + WIRE_EXTRA) * byte_ns
    return ends


def share_check(scenario):
    """Per tool: frames routed to it, their wire bytes at the tool, the load that they put
    on the tool's line rate, and the largest backlog that they leave there.

    Every frame counts when it ends on its tap, with its length, 20 byte times and the tag
    where the tool is tagged (specification, Tool share). The tool drains 1 byte per 8 ns
    of tx_clk. The largest backlog is the largest excess of any window over its length, so
    the share is inside the envelope while it stays within the burst tolerance. The load
    is taken over the scenario's window where it has one (the full-skew runs, whose first
    and last periods are short of first fragments), else from the first frame's start to
    the last gap's end."""
    ends = arrival_ends(scenario)
    windows = tap_windows(scenario)
    window = getattr(scenario, "window", None) or (min(w[0] for w in windows.values()),
                                                   max(w[1] for w in windows.values()))
    tagged = getattr(scenario, "tagged", set())
    routed = defaultdict(list)
    for frame in scenario.frames:
        tool = getattr(frame, "tool", None)
        if tool is not None:
            extra = WIRE_EXTRA + (TAG_BYTES if tool in tagged else 0)
            routed[tool].append((ends[id(frame)], len(frame.data) + extra))
    shares = {}
    for tool, items in sorted(routed.items()):
        items.sort()
        backlog, clock, worst = 0.0, items[0][0], 0.0
        for time, wire in items:
            backlog = max(0.0, backlog - (time - clock) / 8.0) + wire
            clock = time
            worst = max(worst, backlog)
        inside = sum(w for time, w in items if window[0] <= time <= window[1])
        shares[tool] = {"frames": len(items), "wire": sum(w for _, w in items),
                        "worst": worst, "load": inside * 8.0 / (window[1] - window[0])}
    return shares


def drain(long=True):
    """The model's drain scenario at release length, tags off."""
    return untagged(gen.drain(long))


# Each rate run: the scenario, the taps that must be at line rate, and the window of frame
# starts over which they must be, where the run has a ramp at either end.
SKEW_WINDOW = (TRAFFIC_START + 2 * SKEW_PERIOD_NS, TRAFFIC_START + 200 * SKEW_PERIOD_NS)
RATE_RUNS = {
    "line_rate_min": (line_rate_min, range(4), None),
    "skew_full": (skew_full, range(4), SKEW_WINDOW),
    "skew_small": (skew_small, range(4), None),
    "skew_min": (skew_min, range(4), None),
    "skew_small_mixed": (skew_small_mixed, range(4), None),
    "drain": (drain, (), None),
    "drain_full": (drain_full, (), None),
    "tap_loss_rate": (tap_loss_rate, (0, 1, 3), None),
    "line_rate_min_tagged": (line_rate_min_tagged, range(4), None),
    "skew_full_tagged": (skew_full_tagged, range(4), SKEW_WINDOW),
    "skew_small_tagged": (skew_small_tagged, range(4), None),
    "skew_min_tagged": (skew_min_tagged, range(4), None),
    "drain_full_tagged": (drain_full_tagged, (), None),
    "tap_loss_rate_tagged": (tap_loss_rate_tagged, (0, 1, 3), None),
}
for _tool in range(4):
    RATE_RUNS["skew_full_disabled%d" % _tool] = (
        lambda long=True, tool=_tool: skew_full_disabled(tool, long), range(4), SKEW_WINDOW)


def generate(name, out, long=True):
    function, taps, window = RATE_RUNS[name]
    scenario = function(long)
    model = broker.Broker(scenario)
    result = model.run()
    scenario.end = result.end
    add_probes(scenario, result)
    gen._check_unique(result)
    if scenario.tagged:
        for tool, share in share_check(scenario).items():
            if tool in scenario.tagged and share["worst"] > BURST_BYTES:
                raise broker.Ambiguous("tagged tool %d backlog reaches %d bytes"
                                       % (tool, share["worst"]))
    disabled = getattr(scenario, "disabled", set())
    if disabled:
        for tool, share in share_check(scenario).items():
            if tool not in disabled and share["worst"] > BURST_BYTES:
                raise broker.Ambiguous("tool %d backlog reaches %d bytes"
                                       % (tool, share["worst"]))
        # The model's pool check holds a disabled tool's frames until their walk ends
        # (broker.WALK_CELL_CYCLES), which is the figure to watch at the envelope.
        result.notes.append("largest pool use with the disabled tool's frames %d cells"
                            % model.max_pool_cells)
    folder = os.path.join(out, scenario.name)
    os.makedirs(folder, exist_ok=True)
    write_stimulus(scenario, os.path.join(folder, "stimulus.txt"), GENERATOR)
    write_expected(scenario, result, os.path.join(folder, "expected.txt"), GENERATOR)
    with open(os.path.join(folder, "expected.txt"), "a") as expected:
        for line in rate_lines(scenario, result, taps, window):
            expected.write(line + "\n")
    return scenario, result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m npbmodel.long")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*", help="scenario names")
    args = parser.parse_args(argv)
    others = {function.__name__: function for function in gen.all_scenarios()}
    names = args.only or list(others) + [name for name in RATE_RUNS if name not in others]
    unknown = [name for name in names if name not in RATE_RUNS and name not in others]
    if unknown:
        parser.error("no scenario named %s" % ", ".join(unknown))
    for name in names:
        if name in RATE_RUNS:
            scenario, result = generate(name, args.out)
        else:
            scenario, result = gen.generate(others[name], True, args.out)
        print("%-20s %5d frames in, %5d out (%d optional), end %d us" % (
            scenario.name, len(scenario.frames), len(result.outputs),
            sum(o.optional for o in result.outputs), scenario.end // US))
        for note in result.notes:
            print("    " + note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
