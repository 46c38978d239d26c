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


# SCENARIOS

SKEW_PERIOD_NS = 5 * 550 * 8       # four later fragments and one first fragment per tap


def skew_full(long=True, lag=2, periods=200, name="skew_full"):
    """Full skew at line rate: 530-byte fragments, first fragments lag datagrams late."""
    b = Builder(name, "full skew at line rate with 530-byte fragments, first fragments "
                "arriving %d datagrams late" % lag, 120, True)
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=300, reasm_us=100)
    periods = periods if long else 8
    b.scenario.notes.append("taps at line rate from %d to %d ns" % (
        TRAFFIC_START + lag * SKEW_PERIOD_NS, TRAFFIC_START + periods * SKEW_PERIOD_NS))
    _skew_periods(b, TRAFFIC_START, periods, lag)
    return b.finish()


def _skew_periods(b, start, periods, lag):
    option = b"\x94\x04\x00\x00"                    # router alert makes IHL 6
    flows = [b.flow(tool) for tool in range(4)]
    firsts = defaultdict(list)                      # per tap, first fragments to send
    for period in range(periods + lag):
        for tap in range(4):
            if period < periods:
                b.idle(tap, start + period * SKEW_PERIOD_NS)
                datagram = b.datagram(flows[(tap + period) % 4], 488 * 5, 0, options=option)
                frames = datagram.split(488)
                assert len(frames[1]) == 530
                for k in range(1, 5):
                    b.send(tap, frames[k], None, "d%d.%d.%d" % (period, tap, k))
                firsts[(tap + 2) % 4].append((period, tap, frames[0]))
            # the first fragment of the datagram sent lag periods ago on the opposite tap,
            # in its own slot also after the last later fragments
            if period >= lag:
                number, source, frame = firsts[tap].pop(0)
                b.idle(tap, start + period * SKEW_PERIOD_NS + 4 * 550 * 8)
                b.send(tap, frame, None, "d%d.%d.0" % (number, source))


def drain_full(long=True):
    """Every cell and context credit of owner 0 held by all four taps, then full skew."""
    b = Builder("drain_full", "15 held 510-byte fragments per tap take all 240 cells and 15 "
                "context credits at owner 0, three more are refused, then full skew at line "
                "rate", 123, True)
    b.setup(hold_us=150, reasm_us=100)
    flows = [b.flow(tool) for tool in range(4)]
    for tap in range(4):
        # later fragments of 16 cells each, whose first fragments never come
        for k in range(15 + 3):
            datagram = b.datagram(flows[(tap + k) % 4], 2 * 472, 0)
            frame = datagram.split(472)[1]
            assert len(frame) == 510
            b.send(tap, frame, None, "h%d.%d" % (tap, k))
    fill_end = max(b.next_free) + US
    b.scenario.lossy.append((0, 0, fill_end))
    # the fill takes 76 us, inside the hold timeout, and after the timeout every credit must
    # be back, or the full skew loses fragments
    _skew_periods(b, fill_end + 200 * US, 40 if long else 4, 1)
    return b.finish()


def skew_min(long=True):
    """Full skew in minimum frames beside unfragmented traffic, every tap at line rate."""
    b = Builder("skew_min", "full skew in 64-byte fragments, first fragments six datagrams "
                "late, unfragmented 64-byte frames alongside", 122, True)
    b.setup(hold_us=60, reasm_us=10)
    b.scenario.lossy.append((0, 0, 10 ** 12))
    rounds = 1000 if long else 10
    fragment_flows = [b.flow(tool) for tool in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    pending = []
    for round_index in range(rounds):
        for tap in range(4):
            datagram = b.datagram(fragment_flows[(round_index + tap) % 4], 4 * 16, 0)
            frames = datagram.split(16)
            for k in (1, 2, 3):
                b.send(tap, frames[k])
            b.send(tap, plain_flows[tap][round_index % 4].frame(64))
            pending.append((tap, frames[0]))
            if len(pending) > 6:
                first_tap, first = pending.pop(0)
                b.send(first_tap, first)
    for first_tap, first in pending:
        b.send(first_tap, first)
    return b.finish()


def tap_loss_rate(long=True):
    """Four taps at line rate in minimum frames, tap 2 loses its clock inside a datagram."""
    b = Builder("tap_loss_rate", "four taps at line rate, tap 2 loses RXC inside a first "
                "fragment whose later fragments wait at owner 1", 121, True)
    b.scenario.ppm = [100, -100, 60, -60]
    b.setup(hold_us=40, reasm_us=50)
    blocks = 1200 if long else 16
    loss_block = blocks // 3
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    open_datagrams = {}
    owner_turn = 0
    big = b.datagram(b.flow(2), 3 * 1480, 1).split(1480)
    quiet_until = None
    for block in range(blocks):
        # later fragments on taps 3 and 0 in their line-rate streams, then the first
        # fragment on tap 2, cut 6 us in
        if block == loss_block:
            b.send(3, big[2], None, "big.2")
        if block == loss_block + 3:
            b.send(0, big[1], None, "big.1")
            cut_start = b.send(2, big[0], max(b.next_free[2], b.next_free[0] + 6 * US), "big.0")
            b.scenario.losses.append(Loss(2, cut_start + 6 * US, 40 * US))
            back = cut_start + 6 * US + 40 * US
            quiet_until = back + broker.LOSS_QUIET_NS + US
            b.idle(2, quiet_until)
            # probes from the clock's return up to the model's own frames, which the model
            # leaves out (see add_probes)
            probe_flow = b.flow(PROBE_TOOL)
            b.scenario.probes = [(2, time, probe_flow.frame(64)) for time in
                                 range(back + 2 * US, quiet_until - 3 * US, PROBE_SPACING_NS)]
        for tap in range(4):
            for tool in range(4):
                flow = flows[tap][tool]
                phase = block % 4
                if phase in (0, 2):
                    frame = flow.frame(64)
                elif phase == 1:
                    datagram = b.datagram(flow, 16, owner_turn % 4)
                    owner_turn += 1
                    open_datagrams[(tap, tool)] = datagram
                    frame = datagram.piece(0, 8)
                else:
                    frame = open_datagrams.pop((tap, tool)).piece(8, 8)
                b.send(tap, frame)
    return b.finish()


# PROBES

def add_probes(scenario, result):
    """Frames of a tap after its clock returns and before the model sends there again.

    The model keeps a tap silent for 120 us after its clock returns, but the device resumes
    about 101 us after it, and its first frame is the resume time to measure. Frames that
    start while the tap is still in reset are lost without a counter, so each probe is an
    optional line, and the counters that the probes reach become bounds.
    """
    probes = getattr(scenario, "probes", [])
    for tap, time, data in probes:
        scenario.frame(tap, time, data, "probe")
        result.outputs.append(Output(PROBE_TOOL, data, time, optional=True))
    counts = len(probes)
    size = len(probes[0][2]) if probes else 0
    tap = probes[0][0] if probes else 0
    for key, amount in ((("rx", tap, "RX_FRAMES"), 1), (("rx", tap, "RX_BYTES"), size),
                        (("parser", tap, "FRAMES_IN"), 1), (("parser", tap, "UNFRAGMENTED"), 1),
                        (("tool", PROBE_TOOL, "TX_FRAMES"), 1),
                        (("tool", PROBE_TOOL, "TX_BYTES"), size)):
        if counts:
            low, high = result.counters[key]
            result.counters[key] = (low, high + counts * amount)
    # a probe in progress when the receive MAC leaves its reset may count as cut, and one
    # that starts before the crossing reopens is dropped at the receive FIFO
    if counts:
        for name in ("RX_CUT_FRAMES", "RX_FIFO_DROPS"):
            low, high = result.counters[("rx", tap, name)]
            result.counters[("rx", tap, name)] = (low, high + 1)
        result.sums = [item for item in result.sums if probe_invariant(item, tap, size)]


def probe_fates(tap, size):
    """Counter steps of one probe for each way it can go, never entering included."""
    address = regs.counter_address
    entered = {address("rx", tap, "RX_FRAMES"): 1, address("rx", tap, "RX_BYTES"): size,
               address("parser", tap, "FRAMES_IN"): 1,
               address("parser", tap, "UNFRAGMENTED"): 1,
               address("tool", PROBE_TOOL, "TX_FRAMES"): 1,
               address("tool", PROBE_TOOL, "TX_BYTES"): size}
    return [{}, {address("rx", tap, "RX_CUT_FRAMES"): 1},
            {address("rx", tap, "RX_FIFO_DROPS"): 1}, entered]


def probe_invariant(item, tap, size):
    """True when a sum reads the same whatever becomes of each probe.

    The receive FIFO balance stays exact, because a probe that enters is counted in both
    RX_FRAMES and FRAMES_IN. The count of frames offered to the tap does not, because a
    probe that starts while the receive MAC is still in reset never enters."""
    _, terms = item
    steps = {sum(sign * fate.get(address, 0) for sign, address in terms)
             for fate in probe_fates(tap, size)}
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
        wire = sum(len(o.data) + WIRE_EXTRA for o in result.outputs
                   if o.tool == tool and not o.optional)
        if wire:
            share = int(wire * 8e6 / (last - first + BURST_NS))
            lines.append("M tool %d %d" % (tool, share))
    for tap in sorted({loss.tap for loss in scenario.losses}):
        lines.append("M resume %d %d" % (tap, RESUME_LIMIT_NS))
    return lines


# Each rate run: the scenario, the taps that must be at line rate, and the window of frame
# starts over which they must be, where the run has a ramp at either end.
RATE_RUNS = {
    "line_rate_min": (gen.line_rate_min, range(4), None),
    "skew_full": (skew_full, range(4),
                  (TRAFFIC_START + 2 * SKEW_PERIOD_NS, TRAFFIC_START + 200 * SKEW_PERIOD_NS)),
    "skew_small": (gen.skew_small, range(4), None),
    "skew_min": (skew_min, range(4), None),
    "drain": (gen.drain, (), None),
    "drain_full": (drain_full, (), None),
    "tap_loss_rate": (tap_loss_rate, (0, 1, 3), None),
}


def generate(name, out, long=True):
    function, taps, window = RATE_RUNS[name]
    scenario = function(long)
    result = broker.run(scenario)
    scenario.end = result.end
    add_probes(scenario, result)
    gen._check_unique(result)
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
        print("%-14s %5d frames in, %5d out (%d optional), end %d us" % (
            scenario.name, len(scenario.frames), len(result.outputs),
            sum(o.optional for o in result.outputs), scenario.end // US))
        for note in result.notes:
            print("    " + note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
