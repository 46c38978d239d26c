from collections import defaultdict

import pytest

from npbmodel import broker, long, regs
from npbmodel import packet as pk
from npbmodel.parser import parse


def generate(name, folder):
    return long.generate(name, str(folder), long=False)


def counter(result, kind, index, name):
    return result.counters[(kind, index, name)]


def test_tap_loss_probes_keep_the_fifo_balance_and_drop_the_offered_count(tmp_path):
    scenario, result = generate("tap_loss_rate", tmp_path)
    tap = scenario.probes[0][0]
    address = regs.counter_address
    balance = (0, [(1, address("rx", tap, "RX_FRAMES")),
                   (-1, address("parser", tap, "FRAMES_IN")),
                   (-1, address("rx", tap, "RX_RESET_DROPS"))])
    assert balance in result.sums
    cut = address("rx", tap, "RX_CUT_FRAMES")
    assert not any(cut in [a for _, a in terms] for _, terms in result.sums)
    size = len(scenario.probes[0][2])
    assert all(long.probe_invariant(item, tap, size) for item in result.sums)
    assert counter(result, "rx", tap, "RX_FIFO_DROPS") == (0, 1)
    low, high = counter(result, "rx", tap, "RX_FRAMES")
    assert high - low == len(scenario.probes)


def test_offered_count_of_a_probed_tap_is_not_invariant():
    address = regs.counter_address
    offered = (100, [(1, address("rx", 2, name)) for name in (
        "RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS", "RX_FIFO_DROPS", "RX_ERRORS",
        "RX_CUT_FRAMES")])
    assert not long.probe_invariant(offered, 2, 64)
    assert long.probe_invariant(offered, 1, 64)
    tool = (0, [(1, address("tool", long.PROBE_TOOL, "TX_FRAMES")),
                (-1, address("tool", long.PROBE_TOOL, "TX_OWNER_FRAMES"))])
    assert not long.probe_invariant(tool, 2, 64)


def test_skew_full_at_the_envelope_is_lossless_with_reserve_bounds(tmp_path):
    scenario, result = generate("skew_full", tmp_path)
    assert not any(o.optional for o in result.outputs)
    assert len(result.outputs) == len(scenario.frames)
    for parser in range(4):
        assert counter(result, "parser", parser, "ADMISSION_DROPS_OWNER0") == (0, 0)
        assert counter(result, "parser", parser, "CONTEXT_REFUSALS") == (0, 0)
    grants = [counter(result, "parser", parser, "RESERVE_GRANTS") for parser in range(4)]
    assert all(low == 0 for low, _ in grants) and any(high > 0 for _, high in grants)


def test_skew_small_mixed_drops_only_fragments_at_admission():
    scenario = long.skew_small_mixed()
    assert all(-100 <= ppm <= 0 for ppm in scenario.ppm)
    per_tap = defaultdict(list)
    for frame in sorted(scenario.frames, key=lambda f: f.time):
        per_tap[frame.tap].append(frame)
    for tap, frames in per_tap.items():
        for before, after in zip(frames, frames[1:]):
            assert after.time == before.time + (len(before.data) + long.WIRE_EXTRA) * 8
        parsed = [parse(frame.data) for frame in frames]
        plain = [p for p in parsed if not p.fragment]
        firsts = [p for p in parsed if p.fragment and p.first]
        assert len(plain) == 26 and len(firsts) == 234 and len(frames) == 26 + 2 * 234
        assert {p.owner for p in parsed if p.fragment} == {0}
        assert all(64 <= len(frame.data) <= 214 for frame in frames)
        assert all(64 <= len(f.data) <= 103 for f, p in zip(frames, parsed) if not p.fragment)
        for k, p in enumerate(parsed):
            if p.fragment and p.first:
                assert parsed[k + 1].fragment and not parsed[k + 1].first
    result = broker.Broker(scenario).run()
    for tap in range(4):
        assert counter(result, "rx", tap, "RX_FIFO_DROPS") == (0, 0)
        assert counter(result, "parser", tap, "UNFRAGMENTED") == (26, 26)
        assert counter(result, "parser", tap, "ADMISSION_DROPS_OWNER0") == (0, 2 * 234)
    assert result.outputs and all(o.optional == o.from_owner for o in result.outputs)


def test_two_sure_reserve_requests_stay_ambiguous():
    model = broker.Broker(long.skew_full(False))
    model._check_tool_load = lambda: None
    model.run()
    first, second = [o for o in model.outputs if o.from_owner][:2]
    first.reserve = second.reserve = True
    second.arrival = first.arrival + 1000
    model.pool_spans, model.admissions = [], []
    try:
        broker.Broker._check_tool_load(model)
    except broker.Ambiguous as error:
        assert "two requests" in str(error)
    else:
        raise AssertionError("two sure reserve requests were accepted")


# OUTER TAG

UNTAGGED_RUNS = ["line_rate_min", "skew_full", "skew_small", "skew_min", "skew_small_mixed",
                 "drain", "drain_full", "tap_loss_rate"]
TAGGED_RUNS = [name for name in long.RATE_RUNS if name.endswith("_tagged")]
DROPS = [("rx", "RX_FIFO_DROPS"), ("rx", "RX_FCS_ERRORS"), ("rx", "RX_ERRORS"),
         ("parser", "RELEASE_QUEUE_DROPS"), ("parser", "CONTEXT_REFUSALS"),
         ("parser", "UNCOVERED_FRAGMENTS"), ("owner", "HOLD_EXPIRIES"),
         ("owner", "RECLAIMS"), ("tool", "TX_RESET_DISCARDS"), ("tool", "TX_ABORTS")] + [
    ("parser", "ADMISSION_DROPS_OWNER%d" % owner) for owner in range(4)]


def build(name, release=True):
    return long.RATE_RUNS[name][0](release)


def tag_writes_before_traffic(scenario):
    """TAG_CONTROL as committed when the first frame starts, or None when never written."""
    first = min(frame.time for frame in scenario.frames)
    shadow = committed = None
    for access in sorted(scenario.accesses, key=lambda a: a.time):
        if access.kind != "W":
            continue
        assert access.time + broker.SPI_MAX_NS + broker.COMMIT_GUARD_NS < first or (
            access.address not in (regs.TAG_CONTROL, regs.COMMIT))
        if access.address == regs.TAG_CONTROL:
            shadow = access.value
        elif access.address == regs.COMMIT and access.value & 1:
            committed = shadow
    return committed


def window_excess(items):
    """Largest excess of any window of frame ends over its length at 8 ns a byte, by brute
    force, to hold share_check to the specification's definition."""
    worst = 0.0
    for i, (start, _) in enumerate(items):
        total = 0
        for end, wire in items[i:]:
            total += wire
            worst = max(worst, total - (end - start) / 8.0)
    return worst


@pytest.mark.parametrize("name", UNTAGGED_RUNS)
def test_untagged_runs_clear_every_tag_enable_before_traffic(name, tmp_path):
    scenario = build(name, False)
    assert tag_writes_before_traffic(scenario) == 0
    scenario, result = generate(name, tmp_path)
    assert result.outputs
    assert all(output.sent == output.data for output in result.outputs)
    assert not result.tag_lines


@pytest.mark.parametrize("name", TAGGED_RUNS)
def test_tagged_runs_keep_every_tool_within_its_tagged_share(name):
    scenario = build(name)
    assert scenario.tagged
    assert tag_writes_before_traffic(scenario) in (None, regs.TAG_CONTROL_DEFAULT)
    shares = long.share_check(scenario)
    for tool in scenario.tagged:
        assert shares[tool]["worst"] <= long.BURST_BYTES, (tool, shares[tool])
        assert shares[tool]["load"] <= 1.0, (tool, shares[tool])


@pytest.mark.parametrize("name", TAGGED_RUNS)
def test_share_check_is_the_largest_window_excess(name):
    scenario = build(name, False)
    ends = long.arrival_ends(scenario)
    shares = long.share_check(scenario)
    for tool in range(4):
        extra = 20 + 4 * (tool in scenario.tagged)
        items = sorted((ends[id(f)], len(f.data) + extra) for f in scenario.frames
                       if getattr(f, "tool", None) == tool)
        assert abs(window_excess(items) - shares[tool]["worst"]) < 1e-6


def test_full_skew_tagged_on_every_tool_leaves_the_line_rate():
    scenario = build("skew_full")
    scenario.tagged = set(range(4))
    shares = long.share_check(scenario)
    assert all(shares[tool]["load"] > 1.005 for tool in range(4))


def test_equal_quarters_tagged_leave_the_envelope(monkeypatch):
    monkeypatch.setattr(long, "SURPLUS_PATTERN", [0, 1, 2, 3] * 22)
    scenario = build("line_rate_min_tagged")
    shares = long.share_check(scenario)
    assert all(shares[tool]["worst"] > long.BURST_BYTES for tool in scenario.tagged)


def test_line_rate_min_tagged_feeds_three_tools_at_their_full_share():
    scenario = build("line_rate_min_tagged")
    assert sum(scenario.ppm) == 0
    size = len(long.SURPLUS_PATTERN)
    for tap in range(4):
        frames = [f for f in scenario.frames if f.tap == tap]
        assert len(frames) % size == 0
        tools = [f.tool for f in frames]
        for tool in range(4):
            share = 25 if tool == long.DISABLED_TOOL else 21
            assert tools.count(tool) * size == share * len(frames)
        assert all(len(f.data) == 64 and pk.fcs_ok(f.data) for f in frames)
        fragments = sum(parse(f.data).fragment for f in frames)
        assert 2 * fragments == len(frames)
    owners = [parse(f.data).frag_hash & 3 for f in scenario.frames if parse(f.data).fragment]
    assert all(4 * owners.count(owner) == len(owners) for owner in range(4))
    # 21 of 88 frames of four taps at 125 MB/s / 84 B make 125 MB/s / 88 B
    assert 21 * 4 * 88 == 84 * size


@pytest.mark.parametrize("name", ["line_rate_min_tagged", "skew_full_tagged",
                                  "tap_loss_rate_tagged"])
def test_surplus_goes_to_the_disabled_tool(name, tmp_path):
    scenario, result = generate(name, tmp_path)
    disabled = long.DISABLED_TOOL
    control = [a.value for a in scenario.accesses if a.address == regs.CONTROL]
    assert control == [regs.TAP_ENABLE_MASK | (0xF ^ 1 << disabled) << regs.TOOL_ENABLE_SHIFT]
    routed = defaultdict(list)
    for frame in scenario.frames:
        if frame.label != "probe":
            routed[frame.tool].append(frame)
    frames = sum(len(group) for group in routed.values())
    if name == "line_rate_min_tagged":
        assert len(routed[disabled]) * 88 == 25 * frames
    assert len(routed[disabled]) * 22 >= frames
    low, high = counter(result, "tool", disabled, "TX_DISABLED_DISCARDS")
    assert counter(result, "tool", disabled, "TX_FRAMES") == (0, 0)
    assert not [o for o in result.outputs if o.tool == disabled]
    for tool in range(3):
        for output in (o for o in result.outputs if o.tool == tool):
            assert output.sent[12:16] == bytes([0x81, 0, 0, output.tap + 1])
    if name == "tap_loss_rate_tagged":
        # datagrams open on the lost tap expire, so fewer frames reach the tools
        assert low == high <= len(routed[disabled])
        return
    assert low == high == len(routed[disabled])
    for tool in range(3):
        assert len([o for o in result.outputs if o.tool == tool]) == len(routed[tool])
        assert counter(result, "tool", tool, "TX_BYTES")[0] == sum(len(f.data) + 4
                                                                   for f in routed[tool])
    for kind, name in DROPS:
        for index in range(4):
            assert counter(result, kind, index, name) == (0, 0), (kind, index, name)


@pytest.mark.parametrize("name", ["skew_full", "skew_small", "skew_min", "drain_full",
                                  "tap_loss_rate"])
def test_tagged_variants_keep_the_traffic_of_the_untagged_runs(name):
    plain, tagged = build(name, False), build(name + "_tagged", False)
    assert plain.ppm == tagged.ppm
    for tap in range(4):
        before = [(f.time, len(f.data)) for f in plain.frames if f.tap == tap]
        after = [(f.time, len(f.data)) for f in tagged.frames if f.tap == tap]
        assert after[:len(before)] == before
        # the tagged blocks close their last datagrams with one fragment each
        assert len(after) - len(before) <= 4
    changed = [g for f, g in zip(plain.frames, tagged.frames) if f.data != g.data]
    if name == "drain_full":
        assert not changed and tagged.tagged == set(range(4))
    elif name != "tap_loss_rate":
        assert changed and all(g.tool == long.DISABLED_TOOL for g in changed)


def test_tagged_probes_count_the_tag(tmp_path):
    scenario, result = generate("tap_loss_rate_tagged", tmp_path)
    tool = scenario.probe_tool
    assert tool in scenario.tagged
    probes = [o for o in result.outputs if o.optional and o.tool == tool and o.tap == 2]
    assert probes and all(len(o.sent) == len(o.data) + 4 for o in probes)
    low, high = counter(result, "tool", tool, "TX_BYTES")
    assert high - low >= len(scenario.probes) * 68
