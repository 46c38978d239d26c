import pytest

from npbmodel import broker, regs, review
from npbmodel import packet as pk
from npbmodel.parser import parse
from npbmodel.toeplitz import FRAG_KEY, toeplitz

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


def chains_with(result, *outputs):
    """Members of every chain that holds all the outputs given."""
    common = set(outputs[0].chains)
    for output in outputs[1:]:
        common &= set(output.chains)
    return [result.chains[number] for number in sorted(common)]


def in_order(members, outputs):
    positions = [members.index(output) for output in outputs]
    return positions == sorted(positions)


@pytest.mark.parametrize("function", review.REVIEW_SCENARIOS, ids=lambda f: f.__name__)
def test_review_scenarios_stay_short(function):
    scenario, _, result = run(function)
    assert len(scenario.frames) <= 400
    assert result.end <= 1000 * US


def test_reclaim_takes_completed_contexts_before_the_long_datagram():
    scenario, model, result = run(review.review_reclaim_long)
    frames = labelled(scenario)
    long_frames = [frames[label] for label in sorted(
        (label for label in frames if label.startswith("long.")),
        key=lambda label: int(label.split(".")[1]))]
    shorts = sum(label.startswith("short") and label.endswith(".0") for label in frames)
    outputs = by_data(result)

    long_outputs = [outputs[frame] for frame in long_frames]
    assert all(o.tool == 0 and not o.optional and o.from_owner for o in long_outputs)
    chains = chains_with(result, *long_outputs)
    assert chains and all(in_order(members, long_outputs) for members in chains)

    long_key = parse(long_frames[0]).context_key
    assert len(model.reclaimed) == shorts + 1 - 64 > 0
    assert all(state == "complete" for _, state, _ in model.reclaimed)
    assert long_key not in [key for _, _, key in model.reclaimed]
    assert count(result, "owner", 0, "RECLAIMS") == shorts + 1 - 64
    assert count(result, "owner", 0, "CONTEXTS_OPENED") == shorts + 1
    assert count(result, "owner", 0, "HOLD_EXPIRIES") == 0
    assert count(result, "owner", 0, "FRAGMENTS_RELEASED") == len(long_frames) + 2 * shorts


def test_context_credits_bound_the_holding_contexts():
    scenario, model, result = run(review.review_context_credit)
    outputs = by_data(result)
    address = regs.counter_address

    # 15 context credits per parser and owner, 61 holding contexts with the reserve
    for tap in range(4):
        assert model.max_holding[(tap, 0)] == 15
    assert model.max_holding[(None, 0)] <= 61

    # later fragments beyond the credits are refused at admission and never reach a tool
    refused = [f for f in scenario.frames
               if parse(f.data).fragment and parse(f.data).context_key in model.refused
               and not parse(f.data).first]
    assert len(refused) == 4 * 5
    assert all(frame.data not in outputs for frame in refused)
    for tap in range(4):
        low, high = result.counters[("parser", tap, "CONTEXT_REFUSALS")]
        assert low == 0 and high >= 5

    # fragments may be missing, unfragmented frames may not
    assert all(o.optional == o.from_owner for o in result.outputs)
    assert sum(not o.optional for o in result.outputs) == 4 * 2 * 20

    # conservation from offer to tool
    offered = {tap: sum(f.tap == tap and parse(f.data).fragment for f in scenario.frames)
               for tap in range(4)}
    for tap in range(4):
        terms = [(1, address("parser", tap, "FRAGMENTS"))] + [
            (1, address("parser", tap, "ADMISSION_DROPS_OWNER%d" % k)) for k in range(4)]
        assert (offered[tap], terms) in result.sums
    assert (0, [(1, address("owner", 0, "FRAGMENTS_IN")),
                (-1, address("owner", 0, "FRAGMENTS_RELEASED")),
                (-1, address("owner", 0, "HOLD_EXPIRED_FRAGMENTS")),
                (-1, address("owner", 0, "DISABLED_DISCARDS"))]) in result.sums
    assert (0, [(1, address("tool", t, "TX_OWNER_FRAMES")) for t in range(4)]
            + [(-1, address("owner", o, "FRAGMENTS_RELEASED")) for o in range(4)]) in result.sums


def test_uncovered_fragment_follows_its_taps_held_fragment():
    scenario, _, result = run(review.review_group_append)
    frames = labelled(scenario)
    out = {label: by_data(result)[frame] for label, frame in frames.items()}
    assert {out[x].tool for x in out} == {1}
    assert not any(o.optional for o in result.outputs)

    assert chains_with(result, out["L1"], out["L2"]) == [[out["L1"], out["L2"]]]
    assert chains_with(result, out["F"], out["after"]) == [
        [out[x] for x in ("before", "ahead0", "ahead1", "F", "after")]]
    assert chains_with(result, out["L1"], out["F"]) == [[out["ahead1"], out["L1"], out["F"]]]
    assert not set(out["L2"].chains) & set(out["F"].chains)
    assert not set(out["L2"].chains) & set(out["tap0 after"].chains)
    assert count(result, "parser", 0, "PLACEHOLDERS") == 0
    assert count(result, "parser", 1, "PLACEHOLDERS") == 1
    assert count(result, "owner", 2, "CONTEXTS_OPENED") == 1


def test_table_keeps_a_datagram_behind_newer_first_fragments():
    scenario, _, result = run(review.review_table_eviction)
    frames = labelled(scenario)
    out = by_data(result)
    newer = [label for label in frames if label.startswith("E") and label.endswith(".0")]
    assert len(newer) > 16
    before, first, last, plain = (out[frames[x]] for x in ("before", "D.0", "D.1", "U"))
    assert count(result, "parser", 0, "TABLE_HITS") == 1
    assert chains_with(result, first, last, plain) == [[before, first, last, plain]]
    assert count(result, "parser", 0, "PLACEHOLDERS") == 2 + len(newer)


def test_ipv6_fragment_hash_uses_the_fragment_headers_next_header():
    scenario = review.review_ipv6_next_header(False)
    frames = labelled(scenario)
    for index in range(4):
        pieces = [frames["v6.%d.%d" % (index, k)] for k in range(4)]
        first = parse(pieces[0])
        assert first.first and first.proto == pk.PROTO_UDP
        data = pieces[0]
        src, dst = data[22:38], data[38:54]
        header = 14 + 8 * first.frag_distance
        assert data[header] == pk.EXT_DEST
        ident = data[header + 4:header + 8]
        right = toeplitz(FRAG_KEY, src + dst + bytes([pk.EXT_DEST]) + ident)
        wrong = toeplitz(FRAG_KEY, src + dst + bytes([pk.PROTO_UDP]) + ident)
        assert right & 3 == index and wrong & 3 != index
        for piece in pieces:
            parsed = parse(piece)
            assert parsed.fragment and parsed.frag_hash == right
        for piece in pieces[1:]:
            assert parse(piece).proto == pk.EXT_DEST


def test_ipv6_fragments_meet_in_one_context():
    scenario, _, result = run(review.review_ipv6_next_header)
    frames = labelled(scenario)
    out = by_data(result)
    for index in range(4):
        pieces = [out[frames["v6.%d.%d" % (index, k)]] for k in range(4)]
        assert {o.tool for o in pieces} == {out[frames["v6.%d.0" % index]].tool}
        assert count(result, "owner", index, "CONTEXTS_OPENED") == 1
        assert count(result, "owner", index, "FRAGMENTS_RELEASED") == 4
        assert count(result, "owner", index, "HOLD_EXPIRIES") == 0


def test_core_reset_during_transmission_allows_only_aborts():
    scenario, _, result = run(review.review_core_reset_tx)
    frames = labelled(scenario)
    out = by_data(result)
    reset = scenario.resets[0]
    assert reset.domain == "core"
    for tool in range(4):
        assert result.aborts_allowed[tool]
        for label in ("send%d" % tool, "wait%d" % tool):
            assert out[frames[label]].tool == tool and out[frames[label]].optional
        low, high = result.counters[("tool", tool, "TX_ABORTS")]
        assert low == 0 and high >= 1
    window = (reset.time - 30 * US, reset.time + reset.duration + 60 * US)
    for output in result.outputs:
        assert output.optional == (window[0] <= output.time <= window[1])
    assert sum(not o.optional for o in result.outputs) == 24


def test_inorder_datagrams_make_a_group_of_every_fragment():
    scenario, _, result = run(review.review_inorder_full)
    frames = labelled(scenario)
    out = by_data(result)
    datagrams = len(frames) // 2
    assert all(parse(data).owner == 0 for data in frames.values())
    assert all(len(data) == 530 for data in frames.values())
    assert not any(o.optional for o in result.outputs) and len(result.outputs) == len(frames)
    for label in (x for x in frames if x.endswith(".0")):
        first, second = out[frames[label]], out[frames[label[:-1] + "1"]]
        assert first.tool == second.tool
        assert [first, second] in chains_with(result, first, second)
    groups = sum(count(result, "tool", tool, "TX_GROUPS") for tool in range(4))
    assert groups == len(frames)
    for tap in range(4):
        assert count(result, "parser", tap, "TABLE_HITS") == datagrams // 4
        assert count(result, "parser", tap, "ADMISSION_DROPS_OWNER0") == 0
    assert count(result, "owner", 0, "FRAGMENTS_RELEASED") == len(frames)


def test_inorder_datagrams_keep_every_tagged_tool_within_its_line_rate():
    scenario = review.review_inorder_full(True)
    per_tap = {}
    for frame in scenario.frames:
        per_tap.setdefault(frame.tap, []).append(frame.time)
    for tap, times in per_tap.items():
        gaps = {later - earlier for earlier, later in zip(times, times[1:])}
        assert gaps == {review.INORDER_SLOT_NS}
    # a tool takes one datagram of each slot, two tagged frames of 554 byte times
    assert 2 * (530 + 4 + 20) * 8 <= 2 * review.INORDER_SLOT_NS < 2 * (530 + 20) * 8 * 1.02
    assert scenario.frames[-1].time - scenario.frames[0].time > 4000 * US


def test_stale_placeholders_are_answered_by_empty_groups():
    scenario, _, result = run(review.review_stale_placeholder)
    frames = labelled(scenario)
    out = by_data(result)
    parsed = {label: parse(data) for label, data in frames.items()}
    assert parsed["A.0"].fingerprint == parsed["B.1"].fingerprint
    assert parsed["A.0"].context_key != parsed["B.1"].context_key
    tool_b = out[frames["B.0"]].tool
    assert tool_b != 0 and out[frames["A.0"]].tool == 0

    # B.1 finds B holding and leaves in B's group, behind B's first fragment's tap
    assert out[frames["B.1"]].tool == tool_b
    assert chains_with(result, out[frames["B.1"]], out[frames["B.0"]]) == [
        [out[frames["B.1"]], out[frames["B.0"]]]]
    # B.3 finds B released for its own tool and leaves outside any flow chain
    assert out[frames["B.3"]].tool == tool_b
    assert all(out[frames["A.0"]] not in result.chains[c] for c in out[frames["B.3"]].chains)
    # L finds no context, is held and expires
    assert frames["L"] not in out
    assert count(result, "owner", 2, "HOLD_EXPIRIES") == 1
    assert count(result, "owner", 2, "HOLD_EXPIRED_FRAGMENTS") == 1

    # three placeholders in queue (0, 0) take empty groups
    assert count(result, "parser", 0, "TABLE_HITS") == 5
    assert count(result, "parser", 0, "PLACEHOLDERS") == 7
    assert count(result, "tool", 0, "TX_GROUPS") == 7
    from_owner = [o for o in result.outputs if o.tool == 0 and o.from_owner]
    assert len(from_owner) == 4

    # A's flow on tap 0 is one chain through all three
    flow = [out[frames[x]] for x in ("A.0", "A.after1", "A.after3", "A.1", "A2.0", "A2.1")]
    assert any(result.chains[c] == flow for c in flow[0].chains)


def test_stale_placeholder_long_variant_overflows_a_blocked_queue():
    scenario = review.review_stale_placeholder(True)
    result = broker.Broker(scenario).run()
    frames = labelled(scenario)
    out = by_data(result)
    flow = [out[frames[x]] for x in ("A.0", "A.after1", "A.after3", "A.1", "A2.0")
            + tuple("A.load%d" % k for k in range(5)) + ("A2.1",)]
    assert any(result.chains[c] == flow for c in flow[0].chains)
    load = [frames["A.load%d" % k] for k in range(5)]
    assert sum((len(data) + 7) // 8 + 1 for data in load) > 512
    # the load arrives well inside L's hold timeout
    times = {f.label: f.time for f in scenario.frames}
    assert times["A.load4"] + (1000 + 20) * 8 - times["L"] < 100 * US / 2
    assert count(result, "owner", 2, "HOLD_EXPIRIES") == 1


@pytest.mark.parametrize("long", [False, True])
def test_colliding_fragments_at_full_skew_stay_conserved(long):
    scenario = review.review_collision_skew(long)
    model = broker.Broker(scenario)
    result = model.run()
    frames = labelled(scenario)
    address = regs.counter_address
    burst = [data for label, data in frames.items() if label.startswith("c")]
    parsed = [parse(data) for data in burst]
    assert len({p.frag_hash for p in parsed}) == 1 and parsed[0].owner == 0
    assert len({p.context_key for p in parsed}) == 8
    assert all(len(data) == 74 and not p.first and p.kind == "ipv6"
               for data, p in zip(burst, parsed))

    # back to back on every tap, four minimum IPv6 fragments per 17 cycles of the owner
    for tap in range(4):
        times = sorted(f.time for f in scenario.frames if f.label.startswith("c%d." % tap))
        assert {b - a for a, b in zip(times, times[1:])} == {(74 + 20) * 8}
    (owner, low, high), = scenario.lossy
    assert owner == 0
    assert all(low <= f.time <= high for f in scenario.frames if f.label.startswith("c"))

    # the burst is optional and bounded, and the counters must add up
    assert frames["c0.0.1"] not in by_data(result)
    per_tap = sum(f.label.startswith("c0.") for f in scenario.frames)
    assert per_tap == (80 if long else 20)
    for tap in range(4):
        low, high = result.counters[("parser", tap, "CONTEXT_REFUSALS")]
        assert low == 0 and high == per_tap
    assert (0, [(1, address("owner", 0, "FRAGMENTS_IN")),
                (-1, address("owner", 0, "FRAGMENTS_RELEASED")),
                (-1, address("owner", 0, "HOLD_EXPIRED_FRAGMENTS")),
                (-1, address("owner", 0, "DISABLED_DISCARDS"))]) in result.sums
    offered = {tap: sum(f.tap == tap for f in scenario.frames) for tap in range(4)}
    for tap in range(4):
        terms = [(1, address("parser", tap, "FRAGMENTS"))] + [
            (1, address("parser", tap, "ADMISSION_DROPS_OWNER%d" % k)) for k in range(4)]
        assert (offered[tap], terms) in result.sums

    # after the expiry the held datagrams at owner 0 are exact, 13 per tap in the long
    # variant, except that a parser may drop its fifth and later back-to-back first
    # fragments while four are outstanding
    held = 13 if long else 2
    assert model.max_holding[(None, 0)] == 4 * held
    exact = [o for o in result.outputs if not o.optional]
    assert len(exact) == 4 * min(held, 4) * 2 and all(o.owner == 0 for o in exact)
