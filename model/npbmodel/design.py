from . import packet as pk
from . import regs
from .gen import TRAFFIC_START, US, Builder, Datagram, Flow, _colliding_tuple
from .parser import parse
from .scenario import Reset

GAP = 12 * US


def _write_and_check(b, address, value, limits):
    b.write(address, value)
    b.scenario.check(b.access_time, address, regs.clamp(value, limits))
    b.access_time += GAP


def timeout_clamp(long):
    b = Builder("timeout_clamp", "timeout writes outside their ranges, read back and "
                "obeyed", 301, long)
    b.scenario.notes = [
        "The host writes 0, 0xFFFFFFFF and 0x200 to HOLD_TIMEOUT and 0 and 0x10000 to "
        "REASM_TIMEOUT, and reads",
        "each back. The whole word is clamped, so they read 1, 500, 500, 1 and 65535. "
        "The last values, 500",
        "and 65535, hold while a later fragment of datagram D1 waits 400 us for its "
        "first fragment and",
        "a duplicate of D2 arrives 300 us after D2 completed. Both reach their tools "
        "(D1 released, the",
        "duplicate late and flagged), where a value cut to its field bits would have "
        "given 1 us. Then",
        "REASM_TIMEOUT is set to 150 and HOLD_TIMEOUT to 0, which reads 1, and a later "
        "fragment of D3",
        "expires before its first fragment arrives 40 us later.",
    ]
    hold, reasm = regs.HOLD_TIMEOUT, regs.REASM_TIMEOUT
    for address, value in ((hold, 0), (hold, 0xFFFFFFFF), (reasm, 0), (hold, 0x200),
                           (reasm, 0x10000)):
        _write_and_check(b, address, value,
                         regs.HOLD_RANGE_US if address == hold else regs.REASM_RANGE_US)

    # HOLD_TIMEOUT 500 us, REASM_TIMEOUT 65,535 us
    start = max(TRAFFIC_START, b.access_time) + 20 * US
    one = b.datagram(b.flow(1), 2 * 64, 0).split(64)
    b.send(0, one[1], start, "D1.1")
    b.send(1, one[0], start + 400 * US, "D1.0")
    two = b.datagram(b.flow(3), 2 * 64, 2)
    first, second = two.split(64)
    b.send(2, first, start + 10 * US, "D2.0")
    b.send(2, second, label="D2.1")
    b.send(3, two.piece(64, 64, ttl=40), start + 310 * US, "D2.late")

    # REASM_TIMEOUT 150 us, HOLD_TIMEOUT 1 us
    b.access_time = start + 460 * US
    _write_and_check(b, reasm, 150, regs.REASM_RANGE_US)
    _write_and_check(b, hold, 0, regs.HOLD_RANGE_US)
    later = b.access_time + 20 * US
    three = b.datagram(b.flow(2), 2 * 64, 1).split(64)
    b.send(2, three[1], later, "D3.1")
    b.send(2, three[0], later + 40 * US, "D3.0")
    return b.finish()


DESIGN_SCENARIOS = [timeout_clamp]


def tap_disable(long):
    b = Builder("tap_disable", "tap 1 disabled in mid-traffic and enabled again", 302, long)
    b.setup(hold_us=100, reasm_us=200)
    tap = 1
    control_off = regs.CONTROL_DEFAULT & ~(1 << tap)
    off_at, on_at = TRAFFIC_START + 150 * US, TRAFFIC_START + 400 * US
    b.scenario.notes = [
        "Tap 1 sends an unfragmented frame every 50 us and the other taps one every "
        "100 us, to every tool.",
        "CONTROL clears the enable bit of tap 1 at %d us and sets it again at %d us, and "
        "both writes" % (off_at // US, on_at // US),
        "are read back. Tap 1 stays 3 us clear of each write. While it is disabled, tap 1 "
        "receives",
        "unfragmented frames, a later fragment of datagram E (its first fragment arrived "
        "on tap 0 before)",
        "and the first fragment of datagram G (its later fragment arrived on tap 2). The "
        "receive MAC drops",
        "each of them whole (RX_FIFO_DROPS), so E is released without that fragment and "
        "closes at the",
        "reassembly timeout, and G's later fragment expires at the hold timeout. A bad-FCS "
        "frame on the",
        "disabled tap counts in RX_FCS_ERRORS, which is checked first. After the second "
        "write, tap 1",
        "carries frames and a datagram again.",
    ]
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    guards = [(off_at - 3 * US, off_at + 13 * US), (on_at - 3 * US, on_at + 13 * US)]
    time, turn = TRAFFIC_START, 0
    while time < on_at + 150 * US:
        for source in range(4):
            at = time + source * 700
            if source != tap and turn % 4:
                continue
            if source == tap and turn % 2:
                continue
            if source == tap and any(low <= at <= high + 2 * US for low, high in guards):
                continue
            frame = flows[source][(turn + source) % 4].frame(64 + turn % 8)
            b.send(source, frame, at)
        turn += 1
        time += 25 * US

    b.write(regs.CONTROL, control_off, off_at)
    b.scenario.check(off_at + GAP, regs.CONTROL, control_off)
    b.write(regs.CONTROL, regs.CONTROL_DEFAULT, on_at)
    b.scenario.check(on_at + GAP, regs.CONTROL, regs.CONTROL_DEFAULT)

    # datagram E: first fragment on tap 0 while tap 1 is enabled, later fragment dropped
    e = b.datagram(b.flow(2), 3 * 64, 3).split(64)
    b.send(0, e[0], off_at - 60 * US, "E.0")
    b.send(0, e[1], off_at - 50 * US, "E.1")
    b.send(tap, e[2], off_at + 40 * US, "E.2")
    # datagram G: later fragment on tap 2, first fragment dropped
    g = b.datagram(b.flow(0), 2 * 64, 1).split(64)
    b.send(2, g[1], off_at + 50 * US, "G.1")
    b.send(tap, g[0], off_at + 60 * US, "G.0")
    bad = b.flow(3).frame(120)
    b.send(tap, bad[:-1] + bytes([bad[-1] ^ 0x33]), off_at + 70 * US, "bad")
    # datagram H after the tap is enabled again
    h = b.datagram(b.flow(1), 2 * 64, 2).split(64)
    b.send(tap, h[1], on_at + 40 * US, "H.1")
    b.send(tap, h[0], on_at + 50 * US, "H.0")
    return b.finish()


DESIGN_SCENARIOS.append(tap_disable)


def ipv6_chain_first(long):
    b = Builder("ipv6_chain_first", "IPv6 first fragments whose walk stops at the chain "
                "bound, with their later fragments", 303, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.notes = [
        "Three IPv6 UDP datagrams of three fragments. In S the Fragment header is the "
        "fifth extension",
        "header and two Destination Options headers follow it in the first fragment, so "
        "the walk stops",
        "at the seventh. In L one 208-byte Destination Options header follows the "
        "Fragment header and",
        "ends beyond byte 256. In each, the two later fragments arrive first on two other "
        "taps and are",
        "held, and the first fragment comes last. Checks: the first fragments count in "
        "IPV6_CHAIN_LIMIT",
        "and are first fragments (flow hash with both ports zero), so every fragment "
        "leaves the first",
        "fragment's tool and nothing expires. In B six headers come before the Fragment "
        "header, so every",
        "fragment of B stops at the bound before any Fragment header and is "
        "unfragmented.",
    ]
    cases = [
        ("S", (pk.EXT_HOP, pk.EXT_DEST, (pk.EXT_ROUTING, {"segments": 1}), pk.EXT_DEST),
         (pk.EXT_DEST, pk.EXT_DEST)),
        ("L", (pk.EXT_HOP,), ((pk.EXT_DEST, {"length": 208}),)),
        ("B", (pk.EXT_HOP, pk.EXT_DEST, pk.EXT_ROUTING, pk.EXT_DEST, pk.EXT_DEST,
               pk.EXT_DEST), ()),
    ]
    time = TRAFFIC_START + 10 * US
    for index, (name, unfragmentable, fragmentable) in enumerate(cases):
        flow = b.flow(index + 1, version=6)
        datagram = b.datagram(flow, 3 * 96, index + 1, unfragmentable=unfragmentable,
                              fragmentable=fragmentable)
        head = 304 if name == "L" else 96
        pieces = datagram.pieces([head, 96, datagram.length - head - 96])
        b.send(index % 4, pieces[2], time, "%s.2" % name)
        b.send((index + 1) % 4, pieces[1], time + 8 * US, "%s.1" % name)
        b.send((index + 2) % 4, pieces[0], time + 40 * US, "%s.0" % name)
        time += 80 * US
    return b.finish()


DESIGN_SCENARIOS.append(ipv6_chain_first)


def reset_rx_fifo(long):
    b = Builder("reset_rx_fifo", "rx_clk resets of each tap right after a good frame ends",
                304, long)
    b.setup(hold_us=100, reasm_us=200)
    delays = [48, 80, 120, 24]                  # ns from the frame's end to the reset
    flows = [b.flow(tool) for tool in range(4)]
    for tap in range(4):
        b.send(tap, flows[tap].frame(64), TRAFFIC_START + tap * US)
    time = TRAFFIC_START + 10 * US
    resets = []
    for tap in range(4):
        last = flows[(tap + 1) % 4].frame(72)
        start = b.send(tap, last, time + tap * 4 * US, "last%d" % tap)
        end = start + (8 + len(last)) * 8
        resets.append(Reset("rx%d" % tap, end + delays[tap], 2 * US))
    b.scenario.resets.extend(resets)
    b.scenario.notes = [
        "Each tap receives a 72-byte frame whose last byte ends %s ns before an rx_clk "
        "reset" % ", ".join(str(d) for d in delays),
        "of that tap of 2 us (taps 0 to 3, up to 8 ns less after RX_DV falls, as the PHY "
        "model starts",
        "frames on its byte clock). Each frame is counted once, in RX_FRAMES or in "
        "RX_CUT_FRAMES, and a",
        "frame in RX_FRAMES reaches the parser or is discarded from the receive FIFO and "
        "counted in",
        "RX_RESET_DROPS. The S lines check both for every tap: the frames sent on it "
        "equal the sum of",
        "its receive MAC counters, and RX_FRAMES equals FRAMES_IN plus RX_RESET_DROPS. "
        "Every tap stays",
        "silent until 30 us after its reset.",
    ]
    after = max(r.time for r in resets) + 32 * US
    for tap in range(4):
        b.idle(tap, after)
        b.send(tap, flows[(tap + 2) % 4].frame(66), after + tap * US)
    return b.finish()


DESIGN_SCENARIOS.append(reset_rx_fifo)


def reserve_first(long):
    b = Builder("reserve_first", "held fragments fill a pool, and a first fragment takes "
                "the owner's reserve", 305, long)
    b.setup(hold_us=200, reasm_us=200)
    filler_count, filler_payload = 67, 32
    b.scenario.notes = [
        "Every fragment goes to owner 2. Tap 0 sends %d later fragments of datagram F in "
        "70-byte frames" % filler_count,
        "(3 cells each) whose first fragment never comes, then a 70-byte later fragment "
        "of datagram D,",
        "so 204 of its 240 cells at owner 2 are held. D's first fragment, a 1,182-byte "
        "frame of 37 cells,",
        "then finds no room in the pool, asks for the reserve and is granted it "
        "(RESERVE_GRANTS of parser",
        "0 and RESERVE_USES of owner 2 are 1). D leaves its tool whole and in order, "
        "F expires at the hold",
        "timeout, and after that datagram E from tap 0 is admitted from the pool "
        "again. Tap 1 sends its",
        "own datagram G to owner 2 while tap 0's pool is full, and G is not affected.",
    ]
    start = TRAFFIC_START + 10 * US
    filler = b.datagram(b.flow(3), (filler_count + 1) * filler_payload, 2)
    for index in range(filler_count):
        frame = filler.piece((index + 1) * filler_payload, filler_payload, more=True)
        b.send(0, frame, start if index == 0 else None, "F.%d" % (index + 1))
    flow = b.flow(1)
    d = b.datagram(flow, 1144 + 32, 2)
    first, later = d.pieces([1144, 32])
    assert len(first) == 1182 and len(later) == 70
    b.send(0, later, label="D.1")
    b.send(0, first, b.next_free[0] + 5 * US, "D.0")
    b.send(0, flow.frame(70), label="D.u")
    g = b.datagram(b.flow(0), 2 * 64, 2).split(64)
    b.send(1, g[1], start + 30 * US, "G.1")
    b.send(1, g[0], start + 40 * US, "G.0")
    e = b.datagram(flow, 2 * 64, 2).split(64)
    after = start + 330 * US
    b.send(0, e[1], after, "E.1")
    b.send(0, e[0], label="E.0")
    return b.finish()


DESIGN_SCENARIOS.append(reserve_first)


def queue_full(long):
    b = Builder("queue_full", "a release queue filled during a tx_clk reset, a datagram "
                "sent without placeholders", 306, long)
    b.setup(hold_us=100, reasm_us=200)
    tap, tool = 0, 2
    reset_time, duration = TRAFFIC_START + 80 * US, 60 * US
    b.scenario.resets.append(Reset("tx", reset_time, duration))
    small, large = 8, 44                        # 9 and 10 words, 512 in all
    b.scenario.notes = [
        "A tx_clk reset of %d us stops every grant. Tap 0 sends flow X (tool 2) %d "
        "frames of 64 bytes" % (duration // US, small),
        "and %d of 72 bytes, which fill its release queue for tool 2 to exactly %d "
        "words (9 and 10" % (large, 9 * small + 10 * large),
        "words each, the D0 included). The first fragment and a later fragment of "
        "datagram U (flow X,",
        "owner 1) then find no word for a placeholder and are sent without one "
        "(UNCOVERED_FRAGMENTS of",
        "parser 0 is 2), and the next frame of X is dropped (RELEASE_QUEUE_DROPS). Tap 1 "
        "sends tool 2 a",
        "frame of another flow during the reset. After the reset everything queued is "
        "sent: the frames of",
        "X in order, with U in no order chain, and a later frame and a datagram of X in "
        "order behind them.",
    ]
    flow = b.flow(tool)
    b.send(tap, flow.frame(64), TRAFFIC_START, "X.0")

    fill = reset_time + 5 * US
    for index in range(small + large):
        size = 64 if index < small else 72
        b.send(tap, flow.frame(size), fill if index == 0 else None, "X.f%d" % index)
    u = b.datagram(flow, 2 * 64, 1).split(64)
    b.send(tap, u[0], label="U.0")
    b.send(tap, u[1], label="U.1")
    b.send(tap, flow.frame(64), label="X.drop")
    b.send(1, b.flow(tool).frame(66), fill + 10 * US, "Y")
    assert b.next_free[tap] < reset_time + duration - 5 * US

    after = reset_time + duration + 70 * US
    b.send(tap, flow.frame(66), after, "X.1")
    v = b.datagram(flow, 64, 3)
    b.send(tap, v.piece(0, 32), label="V.0")
    b.send(tap, v.piece(32, 32), label="V.1")
    return b.finish()


DESIGN_SCENARIOS.append(queue_full)


def _colliding_pair(b, owner, tool_a):
    """Flows A and B with one fragment hash and datagram identifications, other tools."""
    flow_a = b.flow(tool_a)
    ident_a = b.ident_for(flow_a, owner)
    src_b, ident_b = _colliding_tuple(flow_a, ident_a)
    for port in range(2000, 3000):
        flow_b = Flow(b, 4, pk.PROTO_UDP, src_b, flow_a.dst,
                      port, flow_a.dport)
        if flow_b.tool() != tool_a:
            break
    a = Datagram(flow_a, 48, ident_a).split(24)
    bb = Datagram(flow_b, 48, ident_b).split(24)
    assert parse(a[1]).frag_hash == parse(bb[1]).frag_hash
    return a, bb


def table_collision(long):
    b = Builder("table_collision", "two datagrams with equal fingerprints in one parser's "
                "table", 307, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.notes = [
        "Datagrams A and B have equal fragment hashes (a source change solved over "
        "GF(2)) and flows on",
        "different tools, and both first fragments arrive on tap 0, so parser 0's table "
        "holds two entries",
        "with one owner and fingerprint. A later fragment takes the tool of the first "
        "full match in",
        "context order. At owner 3, A opens the lower context, so B's later fragment "
        "gets A's tool and",
        "its placeholder an empty group there, and B's fragment leaves B's tool without "
        "a place in",
        "the flow. At owner 1, B's later fragment from tap 1 opens B's context before "
        "A's, so there A's",
        "later fragment gets B's tool instead. TX_GROUPS of each tool tells which entry "
        "was taken.",
    ]
    time = TRAFFIC_START + 10 * US
    step = 8 * US
    a, bb = _colliding_pair(b, 3, 0)
    for tap, frame, label in ((0, a[0], "A3.0"), (0, bb[0], "B3.0"), (0, bb[1], "B3.1"),
                              (0, a[1], "A3.1")):
        time = b.send(tap, frame, time, label) + step
    a, bb = _colliding_pair(b, 1, 2)
    for tap, frame, label in ((1, bb[1], "B1.1"), (0, a[0], "A1.0"), (0, bb[0], "B1.0"),
                              (0, a[1], "A1.1")):
        time = b.send(tap, frame, time, label) + step
    return b.finish()


DESIGN_SCENARIOS.append(table_collision)


def tool_overload(long):
    b = Builder("tool_overload", "four taps load tool 2 past its share, frames dropped at "
                "the release queue and fragments sent without placeholders", 308, long)
    b.setup(hold_us=100, reasm_us=300)
    tool, others = 2, (0, 1, 3)
    load_us, fill_frames, bursts = 260, 60, 30
    start = TRAFFIC_START + 60 * US
    b.scenario.notes = [
        "Taps 1 to 3 send tool 2 back-to-back 2,000-byte frames for %d us, each followed "
        "by a 64-byte" % load_us,
        "frame for another tool, so tool 2 is offered about four times its line rate. "
        "Tap 0 sends it %d" % fill_frames,
        "frames of 120 bytes (16 words each) of flow X, then %d blocks of three "
        "two-fragment datagrams of" % bursts,
        "X, two in order and one with its later fragment first. The model lets every "
        "frame for tool 2 in",
        "the overload be dropped (U lines) and takes every datagram of it out of the "
        "order chains. From",
        "the round robin of the tool scheduler it requires at least one "
        "RELEASE_QUEUE_DROPS on every",
        "parser and one UNCOVERED_FRAGMENTS on parser 0. S lines tie UNFRAGMENTED and "
        "RELEASE_QUEUE_DROPS",
        "to the frames offered, PLACEHOLDERS and UNCOVERED_FRAGMENTS to the fragments "
        "whose tool the parser",
        "knew, and the tools' own frames to UNFRAGMENTED. Frames of the other tools, "
        "datagrams for them",
        "among them, are exact. After the queues have drained, X and new flows reach "
        "tool 2 exactly and",
        "in order.",
    ]
    flows = [[b.flow(t) for t in range(4)] for _ in range(4)]

    # LIGHT TRAFFIC BEFORE
    for round_index in range(6):
        for tap in range(4):
            b.send(tap, flows[tap][(tap + round_index) % 4].frame(64 + 8 * round_index),
                   TRAFFIC_START + round_index * 8 * US + tap * 700)

    # LOAD TAPS
    stop = start + load_us * US
    for tap in (1, 2, 3):
        b.idle(tap, start)
        load = b.flow(tool)
        turn = 0
        while b.next_free[tap] < stop:
            b.send(tap, load.frame(2000), label="L%d.%d" % (tap, turn))
            other = others[(tap + turn) % 3]
            if turn % 4 == 3:
                d = b.datagram(flows[tap][other], 2 * 32, (tap + turn) % 4).split(32)
                b.send(tap, d[1], label="G%d.%d.1" % (tap, turn))
                b.send(tap, d[0], label="G%d.%d.0" % (tap, turn))
            else:
                b.send(tap, flows[tap][other].frame(64), label="O%d.%d" % (tap, turn))
            turn += 1

    # TAP 0: FILL, THEN DATAGRAMS
    x = b.flow(tool)
    b.idle(0, start + 40 * US)
    for index in range(fill_frames):
        b.send(0, x.frame(120), label="X.f%d" % index)
    owner = 0
    for block in range(bursts):
        for kind in range(3):
            d = b.datagram(x, 2 * 32, owner % 4).split(32)
            owner += 1
            order = (1, 0) if kind == 2 else (0, 1)
            for k in order:
                b.send(0, d[k], label="X.b%d.%d.%d" % (block, kind, k))
        if block % 5 == 4:
            b.send(0, flows[0][others[block % 3]].frame(64), label="O0.%d" % block)
    assert b.next_free[0] < stop
    b.scenario.overloads.append((tool, start, max(b.next_free)))

    # AFTER THE DRAIN
    after = stop + 760 * US
    b.send(0, x.frame(66), after, "X.1")
    v = b.datagram(x, 2 * 32, 1).split(32)
    b.send(0, v[1], label="V.1")
    b.send(0, v[0], label="V.0")
    b.send(0, x.frame(68), label="X.2")
    for tap in (1, 2, 3):
        b.send(tap, b.flow(tool).frame(100), after + tap * 2 * US, "Z%d" % tap)
        b.send(tap, flows[tap][others[tap - 1]].frame(80), label="W%d" % tap)
    return b.finish()


DESIGN_SCENARIOS.append(tool_overload)


# ORDER OF ONE TAP'S FRAGMENTS
ORDER_TOOL, ORDER_OWNER = 1, 2


def _order_load(b, taps, start, size, turns, skips=()):
    """Four frames of size bytes back to back on each tap, then 600-byte frames in turn at
    the tool's line rate, leaving out the turns in skips."""
    flows = {tap: b.flow(ORDER_TOOL) for tap in taps}
    for tap in taps:
        b.idle(tap, start)
        for index in range(4):
            b.send(tap, flows[tap].frame(size), label="L%d.%d" % (tap, index))
    paced = max(b.next_free[tap] for tap in taps)
    for turn in range(turns):
        tap = taps[turn % len(taps)]
        if turn not in skips:
            b.send(tap, flows[tap].frame(600), paced + turn * 5 * US, "P%d.%d" % (tap, turn))
    return paced


def _free_list_order(name, title, seed, again, long):
    b = Builder(name, title, seed, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.ppm = [-50] * 4
    flow = b.flow(ORDER_TOOL)
    datagram = b.datagram(flow, 12 * 40, ORDER_OWNER)
    d = datagram.split(40)
    other = b.datagram(b.flow(ORDER_TOOL), 4 * 40, ORDER_OWNER).split(40)
    start = TRAFFIC_START + 20 * US

    # RELEASED ON TAP 0
    b.send(0, d[0], start, "D.0")
    b.send(0, other[0], start + 5 * US, "G.0")
    _order_load(b, (1, 3), start + 1400, 700, 10, skips=(4, 6))

    # TAP 2 WITHOUT A TABLE ENTRY
    later = start + 41 * US
    for index in (1, 2, 3):
        b.send(2, other[index], later - (4 - index) * 900, "G.%d" % index)
    for index in (1, 2, 3, 4):
        b.send(2, d[index], later + (index - 1) * US, "D.%d" % index)

    # NEW GROUP, THEN TAP 2 AGAIN
    middle = later + 8200
    if again:
        b.send(2, datagram.piece(0, 40, ttl=33), middle, "D.0 again")
    else:
        b.send(0, b.flow(ORDER_TOOL).frame(600), middle - 6 * US, "X")
        b.send(0, d[5], middle, "D.5")
    for index in range(6, 12):
        b.send(2, d[index], middle + 5200 + (index - 6) * US, "D.%d" % index)
    return b.finish()


def order_free_list(long):
    scenario = _free_list_order(
        "order_free_list", "uncovered fragments of one tap in the free list while a later "
        "fragment of another tap opens a group", 309, False, long)
    scenario.notes = [
        "Datagram D (owner 2, tool 1) has twelve fragments in 78-byte frames. D.0 arrives "
        "on tap 0 and is",
        "released. Taps 1 and 3 each send tool 1 four 700-byte frames back to back and then "
        "take turns",
        "with 600-byte frames at its line rate, which keeps its transmit FIFO full and its "
        "release queues",
        "(1, 1) and (3, 1) loaded, so the scheduler grants owner 2's free list one frame "
        "a round. Tap 2",
        "never forwarded D.0, so D.1 to D.4 on tap 2 go uncovered to that free list, behind "
        "three uncovered",
        "fragments of datagram G from tap 2. D.5 arrives on tap 0 behind a 600-byte frame, "
        "takes its tool",
        "from the table and opens a group, and D.6 to D.11 follow on tap 2 while that group "
        "waits.",
        "Checks: D.1 to D.4 and D.6 to D.11 leave in that order (the chain of D's "
        "fragments from tap 2),",
        "D.0 and D.5 in order on tap 0, and every counter. The fragments of one datagram "
        "from two taps",
        "are 5 us apart and the backlog of tool 1 stays within the burst tolerance of "
        "4,628 bytes.",
    ]
    return scenario


DESIGN_SCENARIOS.append(order_free_list)


def order_first_again(long):
    scenario = _free_list_order(
        "order_first_again", "a first fragment repeated on a tap whose earlier fragments of "
        "the datagram wait in the free list", 310, True, long)
    scenario.notes = [
        "The traffic of order_free_list, except that D.5 and the frame ahead of it are left "
        "out and D.0",
        "comes again on tap 2 (TTL 33, so the two frames differ) 5 us after D.4. Tap 2 then "
        "knows D's tool,",
        "and its parser writes a placeholder for D.0 and for each of D.6 to D.11 into the "
        "empty release",
        "queue (2, 1), while D.1 to D.4 still wait in owner 2's free list. D's first tap is "
        "tap 0, so the",
        "owner answers each of these placeholders with a mark. Checks: D.1 to D.4, the "
        "repeated D.0 and",
        "D.6 to D.11 leave in that order (the chain of D's fragments from tap 2), the "
        "repeated D.0 is",
        "flagged as a duplicate, TX_GROUPS of tool 1 counts the marks, and every counter "
        "matches.",
    ]
    return scenario


DESIGN_SCENARIOS.append(order_first_again)


def order_two_lists(long):
    b = Builder("order_two_lists", "one datagram with groups in the lists of two taps, the "
                "newer group granted first", 311, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.ppm = [-50] * 4
    b.scenario.notes = [
        "Datagram E (owner 2, tool 1) has nine fragments in 78-byte frames. E.1 to E.6 "
        "arrive on tap 1 and",
        "are held. Taps 0 and 3 each send tool 1 four 700-byte frames back to back and "
        "then take turns with",
        "600-byte frames at its line rate. E.0 arrives on tap 0 behind them, so its "
        "placeholder waits in",
        "release queue (0, 1) while its group holds E.1 to E.6 and E.0. 5 us later E.0 "
        "comes again on tap 2",
        "(TTL 33), which puts E into parser 2's table, and release queue (2, 1) is empty. "
        "E.7 follows on",
        "tap 1 without a placeholder and E.8 on tap 2 with one, each 5 us after the "
        "fragment before. E's",
        "first tap is tap 0, so the owner answers the placeholders of tap 2 with marks. "
        "Checks: E.1 to E.7",
        "leave in that order (the chain of E's fragments from tap 1), the repeated E.0 "
        "ahead of E.8, the",
        "frame of E's flow before E on tap 0, then E.1 to E.6 and E.0, then the frame of "
        "the flow after it,",
        "and every counter.",
    ]
    flow = b.flow(ORDER_TOOL)
    datagram = b.datagram(flow, 9 * 40, ORDER_OWNER)
    e = datagram.split(40)
    start = TRAFFIC_START + 20 * US

    # HELD ON TAP 1
    b.send(0, flow.frame(100), start - 10 * US, "before")
    for index in range(1, 7):
        b.send(1, e[index], start + (index - 1) * US, "E.%d" % index)

    # TOOL LOAD, E.0 IN QUEUE (0, 1)
    # E.0 takes turn 9 of tap 3, right behind tap 0's frame of turn 8
    paced = _order_load(b, (0, 3), start + 10 * US, 700, 12, skips=(9,))
    first = b.send(0, e[0], paced + 45 * US, "E.0")

    # TAP 2 REPEATS E.0, LATER FRAGMENTS ON TAPS 1 AND 2
    b.send(2, datagram.piece(0, 40, ttl=33), first + 5200, "E.0 again")
    b.send(1, e[7], first + 10400, "E.7")
    b.send(2, e[8], first + 15600, "E.8")
    b.send(0, flow.frame(100), label="after")
    return b.finish()


DESIGN_SCENARIOS.append(order_two_lists)
