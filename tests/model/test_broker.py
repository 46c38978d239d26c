import pytest

from npbmodel import broker, regs
from npbmodel import packet as pk
from npbmodel.parser import parse
from npbmodel.scenario import Access, Loss, Scenario
from npbmodel.toeplitz import FRAG_KEY, toeplitz

US = 1000
SRC, DST = pk.ipv4("10.1.0.1"), pk.ipv4("10.2.0.2")


def ident_for_owner(owner, start=1, src=SRC):
    ident = start
    while toeplitz(FRAG_KEY, src + DST + bytes([17]) + ident.to_bytes(2, "big")) & 3 != owner:
        ident += 1
    return ident


def datagram(owner, length=192, start=1, src=SRC, sport=1000):
    data = pk.udp(sport, 2000, pk.pattern(length - 8, start), src, DST)
    return pk.Ipv4Datagram(src, DST, pk.PROTO_UDP, ident_for_owner(owner, start, src), data)


def eth(packet, mac="02:00:00:00:00:02"):
    return pk.ethernet_ip(packet, 4, src=mac)


def plain(size=100, sport=1000, seed=0):
    upper = pk.udp(sport, 2000, pk.pattern(size, seed), SRC, DST)
    return eth(pk.ipv4_header(SRC, DST, 17, len(upper)) + upper)


def scenario(frames, hold=100, reasm=200, tiny=0):
    s = Scenario("unit", "unit")
    s.write(10 * US, regs.HOLD_TIMEOUT, hold)
    s.write(22 * US, regs.REASM_TIMEOUT, reasm)
    if tiny:
        s.write(34 * US, regs.TINY_THRESHOLD, tiny)
    for tap, time, frame in frames:
        s.frame(tap, time, frame)
    return s


def count(result, kind, index, name):
    low, high = result.counters[(kind, index, name)]
    assert low == high
    return low


def by_data(result):
    return {o.data: o for o in result.outputs}


def test_unfragmented_goes_to_mapped_tool():
    frame = plain()
    result = broker.run(scenario([(2, 100 * US, frame)]))
    tool = parse(frame).flow_hash & 3
    assert [o.tool for o in result.outputs] == [tool]
    assert count(result, "rx", 2, "RX_FRAMES") == 1
    assert count(result, "rx", 2, "RX_BYTES") == len(frame)
    assert count(result, "parser", 2, "UNFRAGMENTED") == 1
    assert count(result, "tool", tool, "TX_BYTES") == len(frame) + 4
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 0


def test_held_fragments_leave_ahead_of_the_first():
    d = datagram(owner=2)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    before, between, after = plain(seed=1), plain(seed=2), plain(seed=3)
    frames = [(0, 100 * US, before), (1, 100 * US, f[2]), (0, 110 * US, f[1]),
              (0, 112 * US, between), (0, 120 * US, f[0]), (0, 125 * US, after)]
    result = broker.run(scenario(frames))
    outputs = by_data(result)
    tool = parse(f[0]).flow_hash & 3
    assert {outputs[x].tool for x in f} == {tool}
    flow_chain = [c for c in outputs[f[0]].chains if len(result.chains[c]) == 5][0]
    assert [o.data for o in result.chains[flow_chain]] == [before, between, f[1], f[0], after]
    # the fragment held from tap 1 sits between the previous frame and the first fragment
    held_chain = [c for c in outputs[f[2]].chains if outputs[between] in result.chains[c]]
    assert [o.data for o in result.chains[held_chain[0]]] == [between, f[2], f[0]]
    owner = 2
    assert count(result, "owner", owner, "CONTEXTS_OPENED") == 1
    assert count(result, "owner", owner, "FIRST_FRAGMENTS") == 1
    assert count(result, "owner", owner, "FRAGMENTS_RELEASED") == 3
    assert count(result, "owner", owner, "REASSEMBLY_CLOSES") == 1
    assert count(result, "parser", 0, "PLACEHOLDERS") == 1
    assert count(result, "tool", tool, "TX_GROUPS") == 1
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 3


def test_later_fragment_on_the_first_fragments_tap_is_covered():
    d = datagram(owner=1)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    result = broker.run(scenario([(3, 100 * US, f[0]), (3, 110 * US, f[1]),
                                  (0, 120 * US, f[2])]))
    assert count(result, "parser", 3, "TABLE_HITS") == 1
    assert count(result, "parser", 3, "PLACEHOLDERS") == 2
    assert count(result, "parser", 0, "PLACEHOLDERS") == 0
    outputs = by_data(result)
    assert len(outputs[f[2]].chains) == 0


def test_flags():
    d = datagram(owner=3, length=256)
    pieces = [eth(d.fragment(0, 64)), eth(d.fragment(64, 64)),
              eth(d.fragment(64, 64, ttl=9)),                   # duplicate
              eth(d.fragment(96, 64, more=True, ttl=10)),       # overlap
              eth(d.fragment(160, 32)),                         # below the threshold
              eth(d.fragment(192, 64))]
    frames = [(0, 100 * US + k * 8 * US, frame) for k, frame in enumerate(pieces)]
    result = broker.run(scenario(frames, tiny=40))
    outputs = by_data(result)
    assert [outputs[p].flags for p in pieces] == [
        (False, False, False), (False, False, False), (False, True, False),
        (True, False, False), (False, False, True), (False, False, False)]
    assert count(result, "owner", 3, "DUPLICATES") == 1
    assert count(result, "owner", 3, "OVERLAPS") == 1
    assert count(result, "owner", 3, "TINY") == 1
    tool = outputs[pieces[0]].tool
    assert count(result, "tool", tool, "TX_DUPLICATE_FRAMES") == 1
    assert count(result, "tool", tool, "TX_OVERLAP_FRAMES") == 1
    assert count(result, "tool", tool, "TX_TINY_FRAMES") == 1


def test_tiny_first_fragment_without_threshold():
    data = pk.tcp(1000, 2000, pk.pattern(100), src=SRC, dst=DST)
    ident = 1
    while toeplitz(FRAG_KEY, SRC + DST + bytes([6]) + ident.to_bytes(2, "big")) & 3:
        ident += 1
    d = pk.Ipv4Datagram(SRC, DST, pk.PROTO_TCP, ident, data)
    frames = [(0, 100 * US, eth(d.fragment(0, 16))), (0, 110 * US, eth(d.fragment(16, 104)))]
    result = broker.run(scenario(frames))
    assert count(result, "owner", 0, "TINY") == 1


def test_late_fragments_after_completion_and_after_close():
    d = datagram(owner=0, length=128)
    f = [eth(p) for p in d.fragments([64, 64])]
    late = eth(d.fragment(0, 64, ttl=3))
    after_close = eth(d.fragment(64, 64, ttl=4))
    frames = [(0, 100 * US, f[0]), (0, 110 * US, f[1]), (1, 150 * US, late),
              (1, 400 * US, after_close)]
    result = broker.run(scenario(frames, hold=60, reasm=200))
    outputs = by_data(result)
    assert outputs[late].flags == (False, True, False)
    assert after_close not in outputs
    assert count(result, "owner", 0, "LATE_FRAGMENTS") == 1
    assert count(result, "owner", 0, "CONTEXTS_OPENED") == 2
    assert count(result, "owner", 0, "HOLD_EXPIRIES") == 1
    assert count(result, "owner", 0, "HOLD_EXPIRED_FRAGMENTS") == 1
    assert count(result, "owner", 0, "REASSEMBLY_CLOSES") == 1


def test_ninth_interval_marks_untracked():
    d = datagram(owner=1, length=18 * 16)
    pieces = [eth(d.fragment(16 * k, 16)) for k in range(18)]
    order = [k for k in range(18) if k % 2] + [k for k in range(18) if not k % 2]
    frames = [(0, 100 * US + n * 2 * US, pieces[k]) for n, k in enumerate(order)]
    result = broker.run(scenario(frames, hold=150, reasm=300))
    assert count(result, "owner", 1, "UNTRACKED") == 1
    assert count(result, "owner", 1, "REASSEMBLY_CLOSES") == 1
    assert len(result.outputs) == 18
    # eight disjoint ranges, then the gaps fill from the top
    order = [k for k in range(3, 18, 2)] + [k for k in range(16, -1, -2)] + [1]
    eight = broker.run(scenario([(0, 100 * US + n * 2 * US, pieces[k])
                                 for n, k in enumerate(order)], hold=150, reasm=300))
    assert count(eight, "owner", 1, "UNTRACKED") == 0
    assert count(eight, "owner", 1, "REASSEMBLY_CLOSES") == 1


def test_reclaim_prefers_completed_contexts():
    frames, time = [], 100 * US
    datagrams = []
    for index in range(65):
        d = datagram(owner=2, length=128, start=1000 + 50 * index)
        datagrams.append([eth(p) for p in d.fragments([64, 64])])
    # datagram 0 completes, the other 63 stay open, the 65th needs a context
    frames.append((0, time, datagrams[0][0]))
    frames.append((0, time + US, datagrams[0][1]))
    for index in range(1, 65):
        frames.append((0, time + 10 * US + index * US, datagrams[index][0]))
    # a late copy of datagram 0's first fragment finds no lingering context, so it opens one
    late = eth(datagram(owner=2, length=128, start=1000).fragment(0, 64, ttl=5))
    frames.append((0, time + 120 * US, late))
    result = broker.run(scenario(frames, hold=100, reasm=400))
    assert count(result, "owner", 2, "CONTEXTS_OPENED") == 66
    assert count(result, "owner", 2, "RECLAIMS") == 2
    assert count(result, "owner", 2, "LATE_FRAGMENTS") == 0
    assert count(result, "owner", 2, "REASSEMBLY_CLOSES") == 64
    assert late in by_data(result)


def test_hold_expiry_of_orphans():
    d = datagram(owner=0)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    result = broker.run(scenario([(0, 100 * US, f[1]), (1, 110 * US, f[2])], hold=50))
    assert result.outputs == []
    assert count(result, "owner", 0, "HOLD_EXPIRIES") == 1
    assert count(result, "owner", 0, "HOLD_EXPIRED_FRAGMENTS") == 2


def test_mac_errors():
    good = plain(100)
    bad = good[:-1] + bytes([good[-1] ^ 1])
    runt = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 63)
    giant = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 2001)
    largest = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 2000)
    frames = [(1, 100 * US + k * 20 * US, x) for k, x in enumerate([bad, runt, giant, largest])]
    result = broker.run(scenario(frames))
    assert count(result, "rx", 1, "RX_FCS_ERRORS") == 1
    assert count(result, "rx", 1, "RX_RUNTS") == 1
    assert count(result, "rx", 1, "RX_GIANTS") == 1
    assert count(result, "rx", 1, "RX_FRAMES") == 1
    assert count(result, "parser", 1, "NON_IP") == 1
    assert [o.data for o in result.outputs] == [largest]


def test_commit_changes_the_tool():
    frame_before, frame_after = plain(seed=4), plain(seed=5)
    s = scenario([(0, 100 * US, frame_before), (0, 400 * US, frame_after)])
    old_tool = parse(frame_before).flow_hash & 3
    new_tool = (old_tool + 1) % 4
    for row in range(16):
        s.write(150 * US + row * 3 * US, regs.MAP_BASE + row,
                0x55555555 * new_tool)
    s.write(350 * US, regs.COMMIT, 1)
    result = broker.run(s)
    outputs = by_data(result)
    assert outputs[frame_before].tool == old_tool
    assert outputs[frame_after].tool == new_tool


def test_commit_during_a_frame_is_refused():
    s = scenario([(0, 250 * US + 500, plain())])
    s.write(240 * US, regs.MAP_BASE, 0x55555555)
    s.write(250 * US, regs.COMMIT, 1)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)


def test_close_arrivals_from_two_taps_are_refused():
    d = datagram(owner=0)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    with pytest.raises(broker.Ambiguous):
        broker.run(scenario([(0, 100 * US, f[1]), (1, 102 * US, f[0])]))
    broker.run(scenario([(0, 100 * US, f[1]), (0, 102 * US, f[0])]))


def test_fragment_near_hold_timeout_is_refused():
    d = datagram(owner=0)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    with pytest.raises(broker.Ambiguous):
        broker.run(scenario([(0, 100 * US, f[1]), (0, 151 * US, f[0])], hold=50))


def test_clock_loss_cuts_the_frame_in_progress():
    big = plain(1400, seed=9)
    s = scenario([(2, 100 * US, big), (2, 400 * US, plain(seed=10))])
    s.losses.append(Loss(2, 105 * US, 20 * US))
    result = broker.run(s)
    assert count(result, "rx", 2, "RX_CUT_FRAMES") == 1
    assert count(result, "rx", 2, "RX_CLOCK_LOSSES") == 1
    assert count(result, "rx", 2, "RX_FRAMES") == 1
    assert big not in by_data(result)


def test_lossy_owner_gives_bounds_and_sums():
    d = datagram(owner=1)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    s = scenario([(0, 100 * US, f[1]), (0, 110 * US, f[2]), (0, 120 * US, f[0]),
                  (0, 130 * US, plain())])
    s.lossy.append((1, 0, 10 ** 9))
    result = broker.run(s)
    assert result.counters[("parser", 0, "FRAGMENTS")] == (0, 3)
    assert result.counters[("parser", 0, "UNFRAGMENTED")] == (1, 1)
    assert all(o.optional == o.from_owner for o in result.outputs)
    address = regs.counter_address
    assert (3, [(1, address("parser", 0, "FRAGMENTS"))] + [
        (1, address("parser", 0, "ADMISSION_DROPS_OWNER%d" % k)) for k in range(4)]
    ) in result.sums


def outstanding_traffic(later_at):
    """Four first fragments for owner 1 on tap 0, then one each for owners 2 and 3."""
    frames = []
    for k in range(4):
        d = datagram(owner=1, length=32, start=100 + 10 * k, sport=1100 + k)
        frames.append((0, 100 * US + 2 * k * US, eth(d.fragments([16, 16])[0])))
    first_two = eth(datagram(owner=2, length=32, start=300, sport=1200).fragments([16, 16])[0])
    first_three = eth(datagram(owner=3, length=32, start=400, sport=1300).fragments([16, 16])[0])
    frames.append((0, 110 * US, first_two))
    frames.append((0, later_at, first_three))
    return frames, first_two, first_three


def test_first_fragment_behind_four_outstanding_may_be_dropped():
    frames, first_two, first_three = outstanding_traffic(400 * US)
    s = scenario(frames)
    s.lossy.append((1, 0, 200 * US))
    result = broker.run(s)
    outputs = by_data(result)
    assert outputs[first_two].optional
    assert result.counters[("parser", 0, "ADMISSION_DROPS_OWNER2")] == (0, 1)
    assert result.counters[("owner", 2, "FRAGMENTS_IN")] == (0, 1)
    assert result.counters[("parser", 0, "CONTEXT_REFUSALS")] == (0, 4)
    assert result.counters[("parser", 0, "RESERVE_GRANTS")] == (0, 4)
    # 60 us after the window's end the owner's notices are back
    assert not outputs[first_three].optional
    assert count(result, "parser", 0, "ADMISSION_DROPS_OWNER3") == 0
    assert count(result, "owner", 3, "FRAGMENTS_IN") == 1


def test_first_fragments_for_owners_that_keep_up_stay_exact():
    frames, first_two, first_three = outstanding_traffic(120 * US)
    result = broker.run(scenario(frames))
    assert not any(o.optional for o in result.outputs)
    for owner in range(4):
        assert count(result, "parser", 0, "ADMISSION_DROPS_OWNER%d" % owner) == 0


def test_untracked_context_judges_no_duplicates():
    d = datagram(owner=1, length=18 * 16)
    pieces = [eth(d.fragment(16 * k, 16)) for k in range(18)]
    odd = [k for k in range(18) if k % 2]
    frames = [(0, 100 * US + n * 2 * US, pieces[k]) for n, k in enumerate(odd)]
    frames.append((0, 150 * US, eth(d.fragment(48, 16, ttl=7))))
    frames.append((0, 160 * US, pieces[0]))
    result = broker.run(scenario(frames, hold=150, reasm=300))
    assert count(result, "owner", 1, "UNTRACKED") == 1
    assert count(result, "owner", 1, "DUPLICATES") == 0
    tracked = broker.run(scenario(frames[1:], hold=150, reasm=300))
    assert count(tracked, "owner", 1, "DUPLICATES") == 1


def test_fingerprint_hit_on_another_datagrams_entry():
    from npbmodel import gen
    flow_a = gen.Flow(gen.Builder("x", "x", 1, False), 4, pk.PROTO_UDP, "10.9.0.1",
                      "10.9.0.2", 1000, 2000)
    ident_a = ident_for_owner(2, src=flow_a.src)
    src_b, ident_b = gen._colliding_tuple(flow_a, ident_a)
    a = pk.Ipv4Datagram(flow_a.src, flow_a.dst, 17, ident_a,
                        pk.udp(1000, 2000, pk.pattern(120, 1), flow_a.src, flow_a.dst))
    b = pk.Ipv4Datagram(src_b, flow_a.dst, 17, ident_b,
                        pk.udp(1000, 2000, pk.pattern(120, 2), src_b, flow_a.dst))
    fa = [eth(p) for p in a.fragments([64, 64])]
    fb = [eth(p) for p in b.fragments([64, 64])]
    assert parse(fa[1]).frag_hash == parse(fb[1]).frag_hash
    frames = [(1, 100 * US, fb[0]), (0, 110 * US, fa[0]), (0, 120 * US, fb[1]),
              (0, 130 * US, fa[1])]
    result = broker.run(scenario(frames))
    outputs = by_data(result)
    tool_a, tool_b = outputs[fa[0]].tool, outputs[fb[0]].tool
    assert outputs[fb[1]].tool == tool_b
    assert count(result, "parser", 0, "TABLE_HITS") == 2
    assert count(result, "owner", 2, "CONTEXTS_OPENED") == 2
    groups = [count(result, "tool", t, "TX_GROUPS") for t in range(4)]
    expected = [0] * 4
    for tool in (tool_b, tool_a, tool_a, tool_a):
        expected[tool] += 1
    assert groups == expected


def plain_to(tool, size=100, seed=0):
    for sport in range(1000, 2000):
        frame = plain(size, sport, seed)
        if parse(frame).flow_hash & 3 == tool:
            return frame
    raise AssertionError("no port reaches tool %d" % tool)


def test_disabled_tool_discards_and_counts():
    d = datagram(owner=1)
    f = [eth(p) for p in d.fragments([64, 64, 64])]
    tool = parse(f[0]).flow_hash & 3
    other = (tool + 1) % 4
    dropped = [plain_to(tool, seed=k) for k in range(3)]
    kept = plain_to(other, seed=9)
    frames = [(0, 100 * US, dropped[0]), (1, 100 * US, f[2]), (0, 110 * US, f[1]),
              (0, 120 * US, f[0]), (2, 121 * US, kept), (3, 130 * US, dropped[1]),
              (3, 140 * US, dropped[2])]
    s = scenario(frames)
    s.write(40 * US, regs.CONTROL, 0xFF & ~(0x10 << tool))
    result = broker.run(s)
    assert [o.data for o in result.outputs] == [kept]
    assert count(result, "tool", tool, "TX_DISABLED_DISCARDS") == 6
    assert count(result, "tool", tool, "TX_FRAMES") == 0
    assert count(result, "tool", tool, "TX_BYTES") == 0
    # the owner frees the datagram's fragments, and none of them is granted
    assert count(result, "tool", tool, "TX_OWNER_FRAMES") == 0
    assert count(result, "tool", tool, "TX_GROUPS") == 1
    assert count(result, "owner", 1, "FRAGMENTS_RELEASED") == 0
    assert count(result, "owner", 1, "DISABLED_DISCARDS") == 3
    assert count(result, "tool", other, "TX_FRAMES") == 1
    assert count(result, "tool", other, "TX_DISABLED_DISCARDS") == 0
    assert (6, [(1, regs.counter_address("tool", tool, "TX_FRAMES")),
                (1, regs.counter_address("tool", tool, "TX_DISABLED_DISCARDS"))]) in result.sums


def test_reenabled_tool_sends_again():
    tool = 2
    before, during, after = (plain_to(tool, seed=k) for k in (1, 2, 3))
    s = scenario([(0, 30 * US, before), (1, 120 * US, during), (2, 260 * US, after)])
    s.write(100 * US, regs.CONTROL, 0xBF)
    s.write(200 * US, regs.CONTROL, 0xFF)
    result = broker.run(s)
    assert [o.data for o in result.outputs] == [before, after]
    assert count(result, "tool", tool, "TX_DISABLED_DISCARDS") == 1
    assert count(result, "tool", tool, "TX_FRAMES") == 2


def test_order_chains_skip_discarded_frames():
    tool = 3
    frames = [plain_to(tool, seed=k) for k in range(3)]
    s = scenario([(0, 30 * US, frames[0]), (0, 130 * US, frames[1]), (0, 260 * US, frames[2])])
    s.write(100 * US, regs.CONTROL, 0x7F)
    s.write(200 * US, regs.CONTROL, 0xFF)
    result = broker.run(s)
    assert [o.data for o in result.outputs] == [frames[0], frames[2]]
    chains = [members for members in result.chains.values() if len(members) > 1]
    assert [[o.data for o in members] for members in chains] == [[frames[0], frames[2]]]


def test_frame_near_an_enable_change_is_refused():
    tool = 1
    s = scenario([(0, 90 * US, plain_to(tool))])
    s.write(100 * US, regs.CONTROL, 0xDF)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)
    # a frame for another tool at the same time is exact
    s = scenario([(0, 90 * US, plain_to(0))])
    s.write(100 * US, regs.CONTROL, 0xDF)
    assert len(broker.run(s).outputs) == 1


def test_disabled_tap_drops_whole_frames():
    kept, dropped, late = plain(seed=1), plain(seed=2), plain(seed=3)
    bad = dropped[:-1] + bytes([dropped[-1] ^ 1])
    s = scenario([(1, 30 * US, kept), (0, 100 * US, dropped), (0, 110 * US, bad),
                  (0, 220 * US, late)])
    s.write(40 * US, regs.CONTROL, 0xFE)
    s.write(200 * US, regs.CONTROL, 0xFF)
    result = broker.run(s)
    assert [o.data for o in result.outputs] == [kept, late]
    assert count(result, "rx", 0, "RX_FIFO_DROPS") == 1
    assert count(result, "rx", 0, "RX_FCS_ERRORS") == 1
    assert count(result, "rx", 0, "RX_FRAMES") == 1
    assert count(result, "parser", 0, "FRAMES_IN") == 1


def test_frame_near_a_tap_enable_change_is_refused():
    s = scenario([(0, 41 * US, plain())])
    s.write(40 * US, regs.CONTROL, 0xFE)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)
    # another tap is not affected
    s = scenario([(1, 41 * US, plain())])
    s.write(40 * US, regs.CONTROL, 0xFE)
    assert len(broker.run(s).outputs) == 1


@pytest.mark.parametrize("address, value, expected", [
    (regs.HOLD_TIMEOUT, 0, 1), (regs.HOLD_TIMEOUT, 0x200, 500),
    (regs.HOLD_TIMEOUT, 0xFFFFFFFF, 500), (regs.HOLD_TIMEOUT, 77, 77),
    (regs.REASM_TIMEOUT, 0, 1), (regs.REASM_TIMEOUT, 0x10000, 65535),
    (regs.REASM_TIMEOUT, 0xFFFFFFFF, 65535)])
def test_timeout_writes_clamp_the_whole_word(address, value, expected):
    limits = regs.HOLD_RANGE_US if address == regs.HOLD_TIMEOUT else regs.REASM_RANGE_US
    assert regs.clamp(value, limits) == expected
    model = broker.Broker(Scenario("unit", "unit"))
    model._apply_write(Access("W", 10 * US, address, value))
    field = model.hold_ns if address == regs.HOLD_TIMEOUT else model.reasm_ns
    assert field == expected * US


def test_counter_left_out_without_control_writes():
    result = broker.run(scenario([(0, 100 * US, plain())]))
    assert ("tool", 0, "TX_DISABLED_DISCARDS") not in result.counters


def test_release_queue_with_frames_before_a_long_tx_reset_is_refused():
    from npbmodel.scenario import Reset
    tool = 1
    s = scenario([(0, 100 * US, plain_to(tool, seed=1)), (0, 130 * US, plain_to(tool, seed=2))])
    s.resets.append(Reset("tx", 120 * US, 40 * US))
    with pytest.raises(broker.Ambiguous):
        broker.run(s)
    # the same queue long before the reset is empty, and a frame inside it is exact
    s = scenario([(0, 30 * US, plain_to(tool, seed=1)), (0, 130 * US, plain_to(tool, seed=2))])
    s.resets.append(Reset("tx", 120 * US, 40 * US))
    result = broker.run(s)
    assert [o.optional for o in result.outputs] == [False, False]


def test_full_release_queue_drops_and_uncovers():
    from npbmodel.scenario import Reset
    tool = 2
    frames = [plain_to(tool, size=1900, seed=k) for k in range(3)]
    words = [(len(f) + 7) // 8 + 1 for f in frames]
    assert sum(words[:2]) <= 512 < sum(words)
    s = scenario([(0, 125 * US + k * 17 * US, f) for k, f in enumerate(frames)])
    s.resets.append(Reset("tx", 120 * US, 60 * US))
    result = broker.run(s)
    assert [o.data for o in result.outputs] == frames[:2]
    assert count(result, "parser", 0, "RELEASE_QUEUE_DROPS") == 1
    assert count(result, "parser", 0, "UNFRAGMENTED") == 2
