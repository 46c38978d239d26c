import pytest

from npbmodel import broker, design, regs
from npbmodel.parser import parse

US = 1000


def run(function):
    scenario = function(False)
    model = broker.Broker(scenario)
    return scenario, model, model.run()


def labelled(scenario):
    return {frame.label: frame.data for frame in scenario.frames if frame.label}


def by_data(result):
    return {output.data: output for output in result.outputs}


def count(result, kind, index, name):
    low, high = result.counters[(kind, index, name)]
    assert low == high, (kind, index, name, low, high)
    return low


@pytest.mark.parametrize("function", design.DESIGN_SCENARIOS, ids=lambda f: f.__name__)
def test_design_scenarios_stay_short(function):
    scenario, _, result = run(function)
    assert len(scenario.frames) <= 400
    assert result.end <= 1500 * US


def test_timeout_clamp_reads_back_and_obeys_the_clamped_values():
    scenario, _, result = run(design.timeout_clamp)
    checks = [(a.address, a.value) for a in scenario.accesses if a.kind == "Q"]
    assert checks == [(regs.HOLD_TIMEOUT, 1), (regs.HOLD_TIMEOUT, 500),
                      (regs.REASM_TIMEOUT, 1), (regs.HOLD_TIMEOUT, 500),
                      (regs.REASM_TIMEOUT, 65535), (regs.REASM_TIMEOUT, 150),
                      (regs.HOLD_TIMEOUT, 1)]
    frames, out = labelled(scenario), by_data(result)
    # D1 waits 400 us under a hold timeout of 500, D2's duplicate comes 300 us late
    assert frames["D1.1"] in out and frames["D1.0"] in out
    assert out[frames["D2.late"]].flags == (False, True, False)
    assert count(result, "owner", 2, "LATE_FRAGMENTS") == 1
    assert count(result, "owner", 0, "HOLD_EXPIRIES") == 0
    # D3's later fragment expires under a hold timeout of 1 us
    assert frames["D3.1"] not in out and frames["D3.0"] in out
    assert count(result, "owner", 1, "HOLD_EXPIRED_FRAGMENTS") == 1


def test_tap_disable_drops_the_frames_of_the_disabled_tap():
    scenario, _, result = run(design.tap_disable)
    frames, out = labelled(scenario), by_data(result)
    writes = [a for a in scenario.accesses if a.address == regs.CONTROL and a.kind == "W"]
    off, on = writes[0].time, writes[1].time
    during = [f for f in scenario.frames if f.tap == 1 and off < f.time < on]
    assert len(during) >= 6
    assert all(f.data not in out for f in during)
    good = sum(f.label != "bad" for f in during)
    assert count(result, "rx", 1, "RX_FIFO_DROPS") == good
    assert count(result, "rx", 1, "RX_FCS_ERRORS") == 1
    after = [f for f in scenario.frames if f.tap == 1 and f.time > on + 15 * US]
    assert after and all(f.data in out for f in after)
    assert frames["E.0"] in out and frames["E.1"] in out and frames["G.1"] not in out
    assert count(result, "owner", 1, "HOLD_EXPIRED_FRAGMENTS") == 1
    for tap in (0, 2, 3):
        assert count(result, "rx", tap, "RX_FIFO_DROPS") == 0


def test_first_fragment_past_the_chain_bound_collects_its_datagram():
    scenario, _, result = run(design.ipv6_chain_first)
    frames, out = labelled(scenario), by_data(result)
    for name in ("S", "L"):
        first = parse(frames[name + ".0"])
        assert first.chain_limit and first.fragment and first.first and first.ports == (0, 0)
        tool = out[frames[name + ".0"]].tool
        assert all(out[frames["%s.%d" % (name, k)]].tool == tool for k in (1, 2))
        assert all(out[frames["%s.%d" % (name, k)]].from_owner for k in range(3))
    for k in range(3):
        parsed = parse(frames["B.%d" % k])
        assert parsed.chain_limit and not parsed.fragment
    assert sum(count(result, "parser", tap, "IPV6_CHAIN_LIMIT") for tap in range(4)) == 5
    for owner in range(4):
        assert count(result, "owner", owner, "HOLD_EXPIRIES") == 0


def test_reset_after_a_good_frame_balances_the_tap_counters():
    scenario, _, result = run(design.reset_rx_fifo)
    address = regs.counter_address
    frames, out = labelled(scenario), by_data(result)
    assert sum(o.optional for o in result.outputs) == 4
    for tap in range(4):
        assert out[frames["last%d" % tap]].optional
        low, high = result.counters[("rx", tap, "RX_RESET_DROPS")]
        assert (low, high) == (0, 1)
        assert (0, [(1, address("rx", tap, "RX_FRAMES")),
                    (-1, address("parser", tap, "FRAMES_IN")),
                    (-1, address("rx", tap, "RX_RESET_DROPS"))]) in result.sums
        offered = sum(f.tap == tap for f in scenario.frames)
        balance = [terms for value, terms in result.sums
                   if value == offered and (1, address("rx", tap, "RX_CUT_FRAMES")) in terms]
        assert len(balance) == 1 and (1, address("rx", tap, "RX_FRAMES")) in balance[0]


def test_first_fragment_takes_the_reserve_when_held_cells_fill_the_pool():
    scenario, model, result = run(design.reserve_first)
    frames, out = labelled(scenario), by_data(result)
    assert model.max_held_cells == 204
    assert count(result, "parser", 0, "RESERVE_GRANTS") == 1
    assert count(result, "owner", 2, "RESERVE_USES") == 1
    for tap in (1, 2, 3):
        assert count(result, "parser", tap, "RESERVE_GRANTS") == 0
    first = out[frames["D.0"]]
    assert first.reserve and not first.optional
    assert not any(o.reserve for o in result.outputs if o is not first)
    assert all(frames[x] in out for x in ("D.1", "D.u", "E.0", "E.1", "G.0", "G.1"))
    assert count(result, "owner", 2, "HOLD_EXPIRED_FRAGMENTS") == 67
    assert sum(count(result, "parser", 0, "ADMISSION_DROPS_OWNER%d" % o) for o in range(4)) == 0


def test_full_release_queue_sends_the_datagram_without_placeholders():
    scenario, model, result = run(design.queue_full)
    frames, out = labelled(scenario), by_data(result)
    assert count(result, "parser", 0, "UNCOVERED_FRAGMENTS") == 2
    assert count(result, "parser", 0, "RELEASE_QUEUE_DROPS") == 1
    assert count(result, "parser", 0, "TABLE_HITS") == 2
    assert count(result, "parser", 0, "PLACEHOLDERS") == 2
    fill = [frames["X.f%d" % k] for k in range(52)]
    assert sum((len(frame) + 7) // 8 + 1 for frame in fill) == 512
    assert frames["X.drop"] not in out
    assert not any(o.optional for o in result.outputs)
    # the uncovered datagram is in no chain, every frame of X is in order
    assert not out[frames["U.0"]].chains and not out[frames["U.1"]].chains
    chain = [out[frames[label]] for label in ["X.0"] + ["X.f%d" % k for k in range(52)]
             + ["X.1", "V.0"]]
    assert any(members[:len(chain)] == chain for members in result.chains.values())
    for tap in range(1, 4):
        assert count(result, "parser", tap, "UNCOVERED_FRAGMENTS") == 0


def test_equal_fingerprints_take_the_first_entry_in_context_order():
    scenario, model, result = run(design.table_collision)
    frames, out = labelled(scenario), by_data(result)
    for owner in (3, 1):
        a, b = (parse(frames["%s%d.0" % (name, owner)]) for name in "AB")
        assert a.frag_hash == b.frag_hash and a.owner == owner
        assert a.context_key != b.context_key
    tool = {label: out[frame].tool for label, frame in frames.items()}
    assert tool["A3.0"] != tool["B3.0"] and tool["A1.0"] != tool["B1.0"]
    expected = [0] * 4
    # owner 3: A opened context 0, so B's later fragment is announced at A's tool
    for label in ("A3.0", "B3.0", "A3.0", "A3.0"):
        expected[tool[label]] += 1
    # owner 1: B opened context 0 from tap 1, so A's later fragment goes to B's tool
    for label in ("B1.0", "A1.0", "B1.0"):
        expected[tool[label]] += 1
    assert [count(result, "tool", t, "TX_GROUPS") for t in range(4)] == expected
    assert count(result, "parser", 0, "TABLE_HITS") == 3
    assert tool["B3.1"] == tool["B3.0"] and tool["A1.1"] == tool["A1.0"]
    flow_chains = [m for m in result.chains.values() if out[frames["A3.0"]] in m]
    assert any(out[frames["A3.1"]] in members for members in flow_chains)
    assert not any(out[frames["B3.1"]] in m and out[frames["B3.0"]] in m and len(m) > 2
                   for m in result.chains.values())


def test_tool_overload_bounds_the_drops_and_keeps_the_rest_exact():
    scenario, model, result = run(design.tool_overload)
    frames, out = labelled(scenario), by_data(result)
    assert len(scenario.overloads) == 1 and scenario.overloads[0][0] == 2
    # the round robin leaves each parser at least one drop, parser 0 an uncovered fragment
    for tap in range(4):
        low, high = result.counters[("parser", tap, "RELEASE_QUEUE_DROPS")]
        assert 1 <= low <= high
    low, high = result.counters[("parser", 0, "UNCOVERED_FRAGMENTS")]
    assert 1 <= low <= high
    for tap in range(1, 4):
        assert count(result, "parser", tap, "UNCOVERED_FRAGMENTS") == 0
    # only tool 2's frames are optional; the other tools' frames are exact
    assert any(o.optional for o in result.outputs)
    assert all(o.tool == 2 for o in result.outputs if o.optional)
    for label in ("X.1", "V.0", "V.1", "X.2", "Z1", "Z2", "Z3"):
        assert not out[frames[label]].optional and out[frames[label]].tool == 2
    # after the drain flow X is in order again, its datagram covered
    chain = [out[frames[label]] for label in ("X.1", "V.0", "X.2")]
    assert any(all(member in members for member in chain)
               and [members.index(member) for member in chain]
               == sorted(members.index(member) for member in chain)
               for members in result.chains.values())
    # S lines tie the uncertain counters to what was offered
    assert len(result.sums) >= 8
