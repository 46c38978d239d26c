import pytest

from npbmodel import broker, gen, long, regs
from npbmodel import packet as pk
from npbmodel.parser import parse
from npbmodel.scenario import Reset

from test_broker import DST, SRC, US, count, eth, ident_for_owner, plain_to, scenario


def datagram_to(tool, owner, pieces=3, size=64, sport=3000):
    """A datagram whose flow maps to tool and whose fragments go to owner, in pieces."""
    for port in range(sport, sport + 1000):
        data = pk.udp(port, 2000, pk.pattern(pieces * size - 8, port), SRC, DST)
        d = pk.Ipv4Datagram(SRC, DST, pk.PROTO_UDP, ident_for_owner(owner, port), data)
        frames = [eth(p) for p in d.fragments([size] * pieces)]
        if parse(frames[0]).flow_hash & 3 == tool:
            return frames
    raise AssertionError("no port reaches tool %d" % tool)


def control(tool, enabled):
    bit = 1 << (regs.TOOL_ENABLE_SHIFT + tool)
    return regs.CONTROL_DEFAULT if enabled else regs.CONTROL_DEFAULT & ~bit


def run(frames, writes, resets=(), bounds=False, hold=300, reasm=400):
    s = scenario(frames, hold=hold, reasm=reasm)
    for time, value in writes:
        s.write(time, regs.CONTROL, value)
    s.resets.extend(resets)
    s.switch_bounds = bounds
    model = broker.Broker(s)
    return model, model.run()


def identity_holds(result, owner):
    """FRAGMENTS_IN = FRAGMENTS_RELEASED + HOLD_EXPIRED_FRAGMENTS + DISABLED_DISCARDS, and the
    model writes it as a sum."""
    address = regs.counter_address
    names = ["FRAGMENTS_IN", "FRAGMENTS_RELEASED", "HOLD_EXPIRED_FRAGMENTS",
             "DISABLED_DISCARDS"]
    terms = [(1 if k == 0 else -1, address("owner", owner, name)) for k, name in
             enumerate(names)]
    assert (0, terms) in result.sums
    values = [result.counters[("owner", owner, name)] for name in names]
    total = values[0][0]
    assert values[0][0] == values[0][1]
    # the sure releases with every doubtful frame freed, and the other way round
    assert values[1][0] + values[2][0] + values[3][1] == total
    assert values[1][1] + values[2][1] + values[3][0] == total


def open_chains(model):
    return [members for name, members in model.chain_members.items() if name[0] == "open"]


def test_held_chain_is_freed_with_its_first_fragment():
    tool, owner = 2, 1
    f = datagram_to(tool, owner)
    frames = [(1, 100 * US, f[1]), (2, 110 * US, f[2]), (0, 200 * US, f[0])]
    model, result = run(frames, [(130 * US, control(tool, False))])
    assert not [o for o in result.outputs if o.tool == tool]
    assert count(result, "owner", owner, "DISABLED_DISCARDS") == 3
    assert count(result, "owner", owner, "FRAGMENTS_RELEASED") == 0
    assert count(result, "owner", owner, "HOLD_EXPIRED_FRAGMENTS") == 0
    assert count(result, "owner", owner, "HOLD_EXPIRIES") == 0
    assert count(result, "owner", owner, "REASSEMBLY_CLOSES") == 1
    assert count(result, "tool", tool, "TX_DISABLED_DISCARDS") == 3
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 0
    # the held chain and the first fragment go to the walker as one discard record
    assert [(w.owner, w.kind, w.tool, len(w.frames)) for w in model.walks] == [
        (owner, "discard", tool, 3)]
    freed = {id(o): o.data for o in result.discarded}
    assert [freed[key] for key, *_ in model.walks[0].frames] == [f[1], f[2], f[0]]
    # the first fragment's placeholder is answered by a mark in (tool, tap 0)
    assert model.answers == [(owner, tool, 0, "mark")]
    assert count(result, "tool", tool, "TX_GROUPS") == 1
    identity_holds(result, owner)


def test_later_fragments_are_freed_on_arrival_and_sent_after_the_enable():
    tool, owner = 1, 3
    f = datagram_to(tool, owner, pieces=5)
    frames = [(0, 100 * US, f[0]), (0, 200 * US, f[1]), (3, 210 * US, f[2]),
              (3, 320 * US, f[3]), (0, 330 * US, f[4])]
    model, result = run(frames, [(150 * US, control(tool, False)),
                                 (260 * US, control(tool, True))])
    assert [o.data for o in result.outputs] == [f[0], f[3], f[4]]
    assert [o.data for o in result.discarded] == [f[1], f[2]]
    assert all(o.freed for o in result.discarded)
    # the context stays released through the disable, one record per freed fragment
    assert count(result, "owner", owner, "CONTEXTS_OPENED") == 1
    assert count(result, "owner", owner, "DISABLED_DISCARDS") == 2
    assert count(result, "owner", owner, "FRAGMENTS_RELEASED") == 3
    assert [len(w.frames) for w in model.walks] == [1, 1]
    # the covered fragment's group becomes a mark, the uncovered one has no placeholder
    assert [a for *_, a in model.answers] == ["group", "mark", "group"]
    assert count(result, "tool", tool, "TX_GROUPS") == 3
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 3
    identity_holds(result, owner)


def test_freed_later_fragments_leave_the_open_group():
    tool, owner = 1, 3
    f = datagram_to(tool, owner, pieces=5)
    frames = [(0, 100 * US, f[0]), (0, 200 * US, f[1]), (3, 210 * US, f[2]),
              (3, 320 * US, f[3]), (0, 330 * US, f[4])]
    model, result = run(frames, [(150 * US, control(tool, False)),
                                 (260 * US, control(tool, True))])
    # the append after the enable follows the first fragment, the group's last frame
    assert [[o.data for o in members] for members in open_chains(model)] == [[f[0], f[3]]]
    chained = [members for members in result.chains.values()
               if [o.data for o in members] == [f[0], f[3]]]
    assert len(chained) == 1


def test_freed_first_fragment_clears_the_open_group():
    tool, owner = 0, 2
    f = datagram_to(tool, owner, pieces=4)
    frames = [(0, 100 * US, f[0]), (2, 220 * US, f[1]), (0, 230 * US, f[2]),
              (2, 240 * US, f[3])]
    model, result = run(frames, [(40 * US, control(tool, False)),
                                 (150 * US, control(tool, True))])
    assert [o.data for o in result.discarded] == [f[0]]
    assert [o.data for o in result.outputs] == [f[1], f[2], f[3]]
    # f1 goes to the free list behind nothing, f3 appends behind the covered f2
    assert [[o.data for o in members] for members in open_chains(model)] == [[f[2], f[3]]]
    assert all(not o.freed for members in open_chains(model) for o in members)
    assert [a for *_, a in model.answers] == ["mark", "group"]


def test_freed_first_fragment_clears_what_the_context_number_held():
    tool, owner = 3, 2
    x, y = datagram_to(0, owner, pieces=2), datagram_to(tool, owner, pieces=2)
    # X takes context 0 and leaves its first fragment as the open group, closes, and Y
    # reopens context 0 with a first fragment that is freed
    frames = [(0, 50 * US, x[0]), (0, 60 * US, x[1]), (1, 250 * US, y[0]),
              (2, 360 * US, y[1])]
    model, result = run(frames, [(20 * US, control(tool, False)),
                                 (300 * US, control(tool, True))], reasm=150)
    assert [o.data for o in result.outputs] == [x[0], x[1], y[1]]
    assert [o.data for o in result.discarded] == [y[0]]
    assert model.open_groups[(owner, 0)].data == y[1]
    # Y's append goes to the free list of tool 3, behind nothing of X
    assert open_chains(model) == []


def test_group_mark_answers_every_placeholder():
    tool, owner = 3, 0
    f = datagram_to(tool, owner, pieces=3)
    frames = [(1, 100 * US, f[0]), (1, 200 * US, f[1]), (1, 210 * US, f[2])]
    model, result = run(frames, [(40 * US, control(tool, False))])
    assert not result.outputs
    assert model.answers == [(owner, tool, 1, "mark")] * 3
    assert count(result, "parser", 1, "PLACEHOLDERS") == 3
    assert count(result, "tool", tool, "TX_GROUPS") == 3


def test_owner_and_grant_sample_near_a_write():
    tool, owner = 2, 1
    early, late = datagram_to(tool, owner, 2), datagram_to(tool, owner, 2, sport=5000)
    # early is taken into a list 30 us before the write and granted near it, late may be
    # taken on either side
    frames = [(0, 100 * US, early[1]), (0, 170 * US, early[0]),
              (1, 110 * US, late[1]), (1, 195 * US, late[0])]
    writes = [(200 * US, control(tool, False))]
    with pytest.raises(broker.Ambiguous):
        run(frames, writes)
    model, result = run(frames, writes, bounds=True)
    assert all(o.optional for o in result.outputs)
    assert count(result, "owner", owner, "FRAGMENTS_IN") == 4
    assert result.counters[("owner", owner, "FRAGMENTS_RELEASED")] == (2, 4)
    assert result.counters[("owner", owner, "DISABLED_DISCARDS")] == (0, 2)
    assert result.counters[("tool", tool, "TX_OWNER_FRAMES")] == (2, 4)
    assert result.counters[("tool", tool, "TX_FRAMES")] == (0, 4)
    assert result.counters[("tool", tool, "TX_DISABLED_DISCARDS")] == (0, 4)
    address = regs.counter_address
    assert (4, [(1, address("tool", tool, "TX_FRAMES")),
                (1, address("tool", tool, "TX_DISABLED_DISCARDS"))]) in result.sums
    identity_holds(result, owner)


def test_listed_before_a_disable_inside_a_reset_is_discarded_at_the_grant():
    tool, owner = 1, 2
    f = datagram_to(tool, owner, pieces=4)
    other = plain_to(0)
    # The reset holds every grant of an enabled tool, but once tool 1 is disabled its
    # scheduler discards f0 without a transmit credit. f1 and f2 are freed, and f3, listed
    # after the enable, waits for the end of the reset.
    frames = [(0, 120 * US, f[0]), (2, 125 * US, other), (0, 180 * US, f[1]),
              (3, 190 * US, f[2]), (3, 250 * US, f[3])]
    reset = Reset("tx", 100 * US, 200 * US)
    model, result = run(frames, [(150 * US, control(tool, False)),
                                 (210 * US, control(tool, True))], [reset])
    assert [o.data for o in result.outputs] == [other, f[3]]
    assert all(o.stalled and not o.optional for o in result.outputs)
    assert result.outputs[1].grant == 300 * US
    listed = [o for o in result.discarded if not o.freed]
    assert [o.data for o in listed] == [f[0]] and listed[0].grant < 200 * US
    assert count(result, "owner", owner, "DISABLED_DISCARDS") == 2
    assert count(result, "owner", owner, "FRAGMENTS_RELEASED") == 2
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 2
    assert count(result, "tool", tool, "TX_DISABLED_DISCARDS") == 3
    # the freed fragments left the group, which the discard of f0 has closed since
    assert [[o.data for o in members] for members in open_chains(model)] == [[f[0], f[3]]]
    assert not [members for members in result.chains.values()
                if f[3] in [o.data for o in members] and len(members) > 1]


def test_frames_held_by_a_reset_meet_the_enable_at_their_grant():
    scenario = gen.tool_switch_stalled(False)
    result = broker.run(scenario)
    held = [o for o in result.discarded if o.tool == scenario.stall_discards]
    assert len(held) == 224 and all(o.stalled and not o.freed for o in held)
    assert not [o for o in result.outputs if o.stalled]
    tool = scenario.stall_discards
    assert result.counters[("tool", tool, "TX_DISABLED_DISCARDS")] == (224, 224)


def test_walker_returns_cells_record_by_record():
    tool, owner = 2, 1
    first, second = datagram_to(tool, owner, 3, 512), datagram_to(tool, owner, 2, 512, 6000)
    frames = [(1, 100 * US, first[1]), (2, 110 * US, first[2]), (0, 200 * US, first[0]),
              (3, 201 * US, second[0])]
    model, result = run(frames, [(40 * US, control(tool, False))])
    records = sorted(model.walks, key=lambda w: w.entry)
    assert [len(w.frames) for w in records] == [3, 1]
    clock = records[0].entry
    for record in records:
        clock = max(clock, record.entry)
        for key, source, arrival, cells, reserve in record.frames:
            clock += (4 * cells + 4) * 1000 / 90
            assert model.walk_done[key] == pytest.approx(clock)
            assert (source, owner, arrival, pytest.approx(clock + broker.WALK_RETURN_NS),
                    cells) in model.pool_spans
    # the second record waits for the first, whose three frames take 2.5 us
    assert records[1].entry < model.walk_done[records[0].frames[-1][0]]


def test_walker_fifo_full_is_ambiguous(monkeypatch):
    tool, owner = 2, 1
    first, second = datagram_to(tool, owner, 3, 512), datagram_to(tool, owner, 2, 512, 6000)
    frames = [(1, 100 * US, first[1]), (2, 110 * US, first[2]), (0, 200 * US, first[0]),
              (3, 201 * US, second[0])]
    monkeypatch.setattr(broker, "WALKER_RECORDS", 1)
    with pytest.raises(broker.Ambiguous):
        run(frames, [(40 * US, control(tool, False))])


def test_new_scenario_keeps_both_identities():
    scenario = gen.tool_disable_held(False)
    model = broker.Broker(scenario)
    result = model.run()
    tool = scenario.switch[0]
    for owner in range(4):
        identity_holds(result, owner)
    address = regs.counter_address
    routed = len([o for o in result.outputs + result.discarded if o.tool == tool])
    assert (routed, [(1, address("tool", tool, "TX_FRAMES")),
                     (1, address("tool", tool, "TX_DISABLED_DISCARDS"))]) in result.sums
    frames, discards = (result.counters[("tool", tool, name)]
                        for name in ("TX_FRAMES", "TX_DISABLED_DISCARDS"))
    assert frames[0] + discards[1] == routed == frames[1] + discards[0]
    labels = {f.data: f.label for f in scenario.frames}
    freed = sorted(labels[o.data] for o in result.discarded if o.freed)
    assert freed == sorted(["h1.0", "h1.1", "h1.2", "h2.0", "h2.1", "a.1", "a.2", "b.0",
                            "b.1", "b.2", "s.2", "s.3"])
    sent = {labels.get(o.data) for o in result.outputs if not o.optional}
    assert {"h3.0", "h3.1", "h3.2", "a.0", "a.3", "a.4", "b.3", "b.4", "s.4"} <= sent
    near = {labels.get(o.data) for o in result.outputs if o.optional}
    assert {"l.0", "l.1", "l.2", "n.0", "n.1"} <= near
    # S and the frames ahead of it, held by the reset, are discarded at their grants
    granted = sorted(labels[o.data] for o in result.discarded
                     if not o.freed and o.stalled)
    assert granted == ["s.0", "s.1", "s.before", "s.before"]
    by_label = {labels.get(o.data): o for o in result.outputs}
    assert by_label["s.4"].stalled and by_label["s.4"].grant == scenario.resets[0].time + \
        scenario.resets[0].duration


def test_long_runs_hold_a_disabled_tools_frames_until_the_walk(monkeypatch):
    scenario = long.skew_full_disabled(0, False)
    model = broker.Broker(scenario)
    model.run()
    freed = [o for o in model.discarded if o.freed]
    assert freed and all(o.tool == 0 for o in freed)
    spans = {(s, o, a): end for s, o, a, end, _ in model.pool_spans}
    for output in freed:
        end = spans[(output.source, output.owner, output.arrival)]
        assert end == model.walk_done[id(output)] + broker.WALK_RETURN_NS
        assert end > output.time + broker.RELEASE_LATENCY_NS
    # a walker ten times slower leaves the pools short at the envelope
    monkeypatch.setattr(broker, "WALK_CELL_CYCLES", 40)
    with pytest.raises(broker.Ambiguous, match="cells in use"):
        broker.Broker(long.skew_full_disabled(0, False)).run()
