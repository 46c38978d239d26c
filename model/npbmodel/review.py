from . import packet as pk
from .gen import TRAFFIC_START, US, Builder, Datagram, Flow, _colliding_tuple
from .parser import parse
from .scenario import Reset
from .toeplitz import FRAG_KEY, solve_combination, toeplitz, window_matrix

ROUTER_ALERT = b"\x94\x04\x00\x00"              # IHL 6, so 488 data bytes fill 530 bytes


def review_reclaim_long(long):
    b = Builder("review_reclaim_long", "a long in-order datagram while completed contexts "
                "fill the owner's table", 201, long)
    spacing = 5200                              # completions from two taps 5 us apart
    fill, reclaims = 63, 10
    shorts = fill + reclaims
    short_start = TRAFFIC_START + 10 * US
    last_short = short_start + (shorts - 1) * spacing + 9 * US
    long_count = (last_short - TRAFFIC_START) // 12304 + 2
    long_time = long_count * 12304
    reasm_us = (long_time + 20 * US) // US
    b.setup(hold_us=100, reasm_us=reasm_us)
    b.scenario.notes = [
        "Every fragment goes to owner 0. Tap 0 carries one datagram of %d fragments in "
        "1,518-byte frames," % long_count,
        "first fragment first, so each fragment is released on arrival and its context "
        "holds no cells.",
        "Taps 1 to 3 take turns with %d two-fragment datagrams in 530-byte frames, one "
        "every %.1f us," % (shorts, spacing / US),
        "which complete at once and linger (reassembly timeout %d us). The %d contexts "
        "are full" % (reasm_us, 64),
        "after 63 short datagrams, and each of the last %d takes a complete context by "
        "reclaim." % reclaims,
        "Checks: the long datagram's context is never reclaimed (reclaim takes the complete",
        "context with the oldest last fragment first), all of its fragments reach tool 0 "
        "in order,",
        "RECLAIMS of owner 0 is exactly %d and no context expires holding." % reclaims,
        "The short datagrams are spaced %.1f us apart, not at line rate, because the model "
        "keeps" % (spacing / US),
        "the completions of two taps 5 us apart so that the reclaim order is exact.",
    ]
    long_flow = b.flow(0)
    datagram = b.datagram(long_flow, long_count * 1480, 0)
    for index, frame in enumerate(datagram.split(1480)):
        assert len(frame) == 1518
        b.send(0, frame, TRAFFIC_START if index == 0 else None, "long.%d" % index)
    flows = {tap: b.flow(tap) for tap in (1, 2, 3)}
    for index in range(shorts):
        tap = 1 + index % 3
        short = b.datagram(flows[tap], 2 * 488, 0, options=ROUTER_ALERT)
        first, second = short.split(488)
        assert len(first) == len(second) == 530
        b.send(tap, first, short_start + index * spacing, "short%d.0" % index)
        b.send(tap, second, label="short%d.1" % index)
    return b.finish()


def review_context_credit(long):
    b = Builder("review_context_credit", "two-fragment datagrams of 64-byte frames with "
                "the second fragment far ahead, all at one owner", 202, long)
    per_tap, period, early = 20, 14 * US, 280 * US
    stagger = 3500
    b.setup(hold_us=310, reasm_us=1)
    b.scenario.notes = [
        "Every fragment goes to owner 0 in 64-byte frames. Each tap sends the second "
        "fragments of %d" % per_tap,
        "two-fragment datagrams, one every %d us, and their first fragments %d us later "
        "in the same order," % (period // US, early // US),
        "with an unfragmented 64-byte frame beside each fragment. %d datagrams per tap "
        "wait at once," % per_tap,
        "more than the 15 context credits that a parser holds at one owner, while the "
        "cells stay far",
        "from the pool limit. Later fragments beyond the credits are dropped at "
        "admission and counted",
        "in ADMISSION_DROPS_OWNER0 and CONTEXT_REFUSALS, and a first fragment that finds "
        "no credit",
        "takes the reserve. Checks: every fragment is optional, the unfragmented frames "
        "are exact,",
        "and the S lines require that every fragment offered is sent or dropped at "
        "admission, that",
        "every fragment sent is released to a tool or expires counted, so none is lost "
        "inside the owner.",
        "The model never holds more than 15 contexts per tap (60 in all, 61 with the "
        "reserve).",
        "The second fragments lead by %d us rather than 30 us so that the model's table "
        "of holding and" % (early // US),
        "lingering contexts stays below 64 (the timeout scan leaves a completed context "
        "in it for 14 us).",
    ]
    b.scenario.lossy.append((0, 0, 10 ** 12))
    fragment_flows = [b.flow(tool) for tool in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    pending = []
    for index in range(per_tap):
        for tap in range(4):
            datagram = b.datagram(fragment_flows[(tap + index) % 4], 16, 0)
            first, second = datagram.piece(0, 8), datagram.piece(8, 8)
            start = TRAFFIC_START + index * period + tap * stagger
            b.send(tap, second, start, "d%d.%d.1" % (tap, index))
            b.send(tap, plain_flows[tap][index % 4].frame(64))
            pending.append((tap, start + early, first, index))
    for tap, time, first, index in pending:
        b.send(tap, first, time, "d%d.%d.0" % (tap, index))
        b.send(tap, plain_flows[tap][(index + 1) % 4].frame(64))
    return b.finish()


def review_group_append(long):
    b = Builder("review_group_append", "a fragment without a placeholder behind its "
                "datagram's pending group", 203, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.notes = [
        "Datagram D (owner 2, tool 1) has three fragments. L1, a middle fragment, arrives "
        "on tap 0 and is held.",
        "Taps 0, 2 and 3 then send tool 1 a 1,400-byte frame each, which fill its "
        "transmit FIFO, and",
        "two frames of D's flow and D's first fragment F arrive on tap 1 right behind "
        "them, so queue",
        "(1, 1) holds frames ahead of F's placeholder. The last fragment L2 arrives on "
        "tap 0 5.1 us",
        "after F. Tap 0 never forwarded F, so L2 has no placeholder, and the owner "
        "appends it to the",
        "group (L1, F) while that group is not fully granted, or else sends it to the "
        "free list.",
        "Checks: L1 before L2 (the chain of D's fragments from tap 0), the earlier frames "
        "of the flow",
        "on tap 1, then L1, then F, then the later frame of the flow on tap 1, and L2 "
        "free against",
        "tap 0's own frames of the flow.",
        "Which of the two paths L2 takes depends on internal timing. The model keeps "
        "fragments from",
        "two taps 5 us apart and the tool backlog within the burst tolerance, and that "
        "backlog holds",
        "the group back for at most about 5 us, so this scenario cannot force the append.",
    ]
    flow = b.flow(1)
    loads = [b.flow(1) for _ in range(3)]
    datagram = b.datagram(flow, 3 * 64, 2)
    first, middle, last = datagram.split(64)

    start = TRAFFIC_START + 20 * US
    b.send(1, flow.frame(100), start - 10 * US, "before")
    b.send(0, middle, start, "L1")
    loaded = start + 30 * US
    for index, tap in enumerate((0, 2, 3)):
        b.send(tap, loads[index].frame(1400), loaded - (8 + 1400) * 8 + index * 200,
               "load%d" % tap)
    b.send(1, flow.frame(120), loaded + 100, "ahead0")
    b.send(1, flow.frame(120), label="ahead1")
    first_start = b.send(1, first, label="F")
    b.send(1, flow.frame(100), label="after")
    b.send(0, last, first_start + 5100, "L2")
    b.send(0, flow.frame(100), label="tap0 after")
    return b.finish()


def review_table_eviction(long):
    b = Builder("review_table_eviction", "a datagram's last fragment after 20 newer "
                "first fragments on its tap", 204, long)
    others_count = 20
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.notes = [
        "Tap 0 receives a frame of flow Y, the first fragment of datagram D (flow Y, owner "
        "3), then the",
        "first fragments of %d other datagrams spread over the four owners, then D's "
        "last fragment L," % others_count,
        "then an unfragmented frame U of flow Y. The second fragments of the other "
        "datagrams arrive",
        "on tap 1 at least 5 us after their first fragments.",
        "Checks: L hits parser 0's datagram table (TABLE_HITS of parser 0 is exactly 1) "
        "although more",
        "than 16 newer datagrams were entered after D, so L is covered and leaves between "
        "D's first",
        "fragment and U (one chain). An eviction after 16 entries would leave L "
        "uncovered and free to",
        "follow U.",
    ]
    flow = b.flow(2)
    datagram = b.datagram(flow, 2 * 64, 3)
    first, last = datagram.split(64)
    start = TRAFFIC_START + 10 * US
    b.send(0, flow.frame(80), start, "before")
    b.send(0, first, label="D.0")
    seconds = []
    for index in range(others_count):
        other = b.datagram(b.flow(index % 4), 2 * 64, index % 4)
        pieces = other.split(64)
        b.send(0, pieces[0], label="E%d.0" % index)
        seconds.append(pieces[1])
    b.send(0, last, label="D.1")
    b.send(0, flow.frame(80), label="U")
    time = max(b.next_free[0], start) + 6 * US
    for index, frame in enumerate(seconds):
        b.send(1, frame, time if index == 0 else None, "E%d.1" % index)
    return b.finish()


def split_owners(datagram, owner):
    """Identification whose fragment hash with the Fragment header's Next Header picks
    owner, while a hash with the upper-layer protocol would pick another owner."""
    ip = datagram.ip
    prefix = ip.src + ip.dst
    ident = 0x1000
    while True:
        ident += 1
        tail = ident.to_bytes(4, "big")
        right = toeplitz(FRAG_KEY, prefix + bytes([ip.fragment_next_header]) + tail)
        wrong = toeplitz(FRAG_KEY, prefix + bytes([ip.upper_proto]) + tail)
        if right & 3 == owner and wrong & 3 != owner:
            return ident


def review_ipv6_next_header(long):
    b = Builder("review_ipv6_next_header", "IPv6 fragments whose Fragment header is "
                "followed by Destination Options", 205, long)
    b.setup(hold_us=100, reasm_us=200)
    b.scenario.notes = [
        "Four IPv6 UDP datagrams of four fragments, one per owner. In each, the Fragment "
        "header is",
        "followed by a Destination Options header (8 or 16 bytes) and then UDP, so the "
        "first fragment",
        "walks to UDP while the later fragments carry only payload after the Fragment "
        "header. The",
        "identifications are chosen so that a hash on the upper-layer protocol (17) "
        "would pick another",
        "owner than a hash on the Fragment header's Next Header (60). Fragments 2 and 3 "
        "arrive first on",
        "two taps, then the first fragment and fragment 1 on a third tap.",
        "Checks: every fragment of a datagram reaches one owner and one context "
        "(CONTEXTS_OPENED is one",
        "per datagram, nothing expires) and leaves the first fragment's tool.",
    ]
    shapes = [((), ((pk.EXT_DEST, {"length": 8}),)),
              ((pk.EXT_HOP,), ((pk.EXT_DEST, {"length": 16}),)),
              ((), ((pk.EXT_DEST, {"length": 16}),)),
              (((pk.EXT_ROUTING, {"segments": 1}),), ((pk.EXT_DEST, {"length": 8}),))]
    time = TRAFFIC_START + 10 * US
    gap = 6 * US
    for index, (unfragmentable, fragmentable) in enumerate(shapes):
        owner = index
        flow = b.flow((index + 1) % 4, version=6)
        datagram = Datagram(flow, 4 * 96 - 16, 0, unfragmentable=unfragmentable,
                            fragmentable=fragmentable)
        datagram.ip.ident = split_owners(datagram, owner)
        sizes = [96, 96, 96, datagram.length - 288]
        pieces = datagram.pieces(sizes)
        taps = [index % 4, (index + 1) % 4, (index + 2) % 4]
        time = b.send(taps[0], pieces[2], time, "v6.%d.2" % index) + gap
        time = b.send(taps[1], pieces[3], time, "v6.%d.3" % index) + gap
        time = b.send(taps[2], pieces[0], time, "v6.%d.0" % index)
        b.send(taps[2], pieces[1], label="v6.%d.1" % index)
        time += gap
    return b.finish()


def review_core_reset_tx(long):
    b = Builder("review_core_reset_tx", "core_clk reset while every tool sends a "
                "2,000-byte frame", 206, long)
    b.setup(hold_us=60, reasm_us=100)
    reset_time = TRAFFIC_START + 100 * US
    b.scenario.notes = [
        "Each tool receives a few exact frames, then a 2,000-byte frame that ends on its "
        "tap 12 us before",
        "a core_clk reset of 2 us. The tool sends it for 16 us, so it is on the wire "
        "when the reset comes",
        "for any path delay up to 12 us. A 600-byte frame from another tap ends 1.6 us "
        "before the reset",
        "and waits behind it. Exact frames follow after the sweep. The frames of the "
        "reset window are",
        "U lines, and the A lines let every tool send aborted frames (TX_ER, a bad "
        "preamble or a bad FCS),",
        "which the testbench discards. Every good frame must match a T or U line byte "
        "for byte, so a cut",
        "frame that ends with a valid FCS matches no line and fails. A long frame may "
        "also appear whole",
        "and good, or be missing. TX_ABORTS, counted after the sweep, may read 0 or 1 "
        "per tool, and the",
        "counters of the reset window are bounds.",
    ]
    flows = [b.flow(tool) for tool in range(4)]
    for round_index in range(3):
        for tap in range(4):
            b.send(tap, flows[(tap + round_index) % 4].frame(300),
                   TRAFFIC_START + round_index * 10 * US + tap * US)
    for tool in range(4):
        sending, waiting = b.flow(tool), b.flow(tool)
        b.send(tool, sending.frame(2000), reset_time - 12 * US - (8 + 2000) * 8,
               "send%d" % tool)
        b.send((tool + 1) % 4, waiting.frame(600), reset_time - 1600 - (8 + 600) * 8,
               "wait%d" % tool)
    b.scenario.resets.append(Reset("core", reset_time, 2 * US))
    after = reset_time + 80 * US
    for round_index in range(3):
        for tap in range(4):
            b.send(tap, flows[(tap + round_index + 1) % 4].frame(300),
                   after + round_index * 10 * US + tap * US)
    return b.finish()


INORDER_SLOT_NS = 556 * 8                       # 530-byte frame, 20 bytes of wire and 6 spare


def review_inorder_full(long):
    b = Builder("review_inorder_full", "full skew with in-order two-fragment datagrams of "
                "530-byte frames, every fragment its own group", 207, long)
    per_tap = 500 if long else 1
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=100, reasm_us=100)
    b.scenario.notes = [
        "Every fragment goes to owner 0. Each tap sends two-fragment datagrams of "
        "530-byte frames (%d)," % per_tap,
        "first fragment first, one frame every 556 byte times (98.9% of line rate), so "
        "the first fragment",
        "releases its context and the second hits the parser's table. Each fragment is "
        "then a group of",
        "its own, released by owner 0 on the source bus of slice 0 while that slice's tap "
        "runs at the same",
        "rate. Datagram n of tap t goes to tool (t + n) mod 4, so every tool takes one "
        "datagram per slot,",
        "99.6% of its line rate with a four-byte outer tag. Checks: every fragment "
        "reaches its tool exact",
        "and in order behind the flow's earlier frames on its tap, and no fragment is "
        "dropped at admission",
        "or lost in the owner. The 6 spare byte times leave room for the tag at the "
        "tools.",
    ]
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    for index in range(per_tap):
        for tap in range(4):
            tool = (tap + index) % 4
            datagram = b.datagram(flows[tap][tool], 2 * 488, 0, options=ROUTER_ALERT)
            first, second = datagram.split(488)
            assert len(first) == len(second) == 530
            slot = TRAFFIC_START + 2 * index * INORDER_SLOT_NS
            b.send(tap, first, slot, "d%d.%d.0" % (index, tap))
            b.send(tap, second, slot + INORDER_SLOT_NS, "d%d.%d.1" % (index, tap))
    return b.finish()


def review_stale_placeholder(long):
    b = Builder("review_stale_placeholder", "fragments whose table entry names another "
                "datagram's tool, answered by empty groups", 208, long)
    b.setup(hold_us=100, reasm_us=100)
    b.scenario.notes = [
        "Datagrams A and B have equal fragment hashes (owner 2) and flows on tools 0 and "
        "%d. A's first",
        "fragment arrives on tap 0 and B's on tap 3, so parser 0's table holds only A, "
        "and every later",
        "fragment of B on tap 0 gets tool 0 and a placeholder in release queue (0, 0). "
        "Three such",
        "fragments meet the three cases of the owner. B.1 finds B holding, B.3 finds B "
        "released for",
        "tool %d, and L, a copy of B.3, comes after B has closed and opens a holding "
        "context of its",
        "own, when the table entry is that of datagram A2 (A's key again, first fragment "
        "on tap 0).",
        "Each placeholder must be answered at once by an empty group. Frames of A's flow "
        "follow each",
        "one in queue (0, 0). In the long variant five of 1,000 bytes follow L's, which "
        "would overflow",
        "the queue's 512 words if L's placeholder waited for its hold timeout. Checks: B.1 "
        "leaves in B's group,",
        "B.3 at tool %d outside the flow order, L expires at the hold timeout "
        "(HOLD_EXPIRIES of owner 2",
        "is 1), the frames of A's flow are exact and in order, and TX_GROUPS of tool 0 "
        "counts the empty",
        "groups. The model cannot time a table entry against the close notice that "
        "removes it (it",
        "refuses a fragment parsed within 15 us of that), so B's context is closed by the "
        "reassembly",
        "timeout well before L, not raced.",
    ]
    owner = 2
    flow_a = b.flow(0)
    ident_a = b.ident_for(flow_a, owner)
    src_b, ident_b = _colliding_tuple(flow_a, ident_a)
    for port in range(2000, 3000):
        flow_b = Flow(b, 4, pk.PROTO_UDP, src_b, flow_a.dst, port, flow_a.dport)
        if flow_b.tool() != 0:
            break
    tool_b = flow_b.tool()
    b.scenario.notes = [note.replace("%d", str(tool_b)) for note in b.scenario.notes]
    datagram_a = Datagram(flow_a, 2 * 24, ident_a)
    datagram_b = Datagram(flow_b, 4 * 24, ident_b)
    a = datagram_a.split(24)
    bb = datagram_b.split(24)
    assert parse(a[0]).frag_hash == parse(bb[1]).frag_hash

    # B HOLDING, THEN RELEASED FOR ITS OWN TOOL
    time = TRAFFIC_START + 10 * US
    b.send(2, bb[2], time, "B.2")
    b.send(0, a[0], time + 8 * US, "A.0")
    b.send(0, bb[1], time + 16 * US, "B.1")
    b.send(0, flow_a.frame(80), label="A.after1")
    b.send(3, bb[0], time + 30 * US, "B.0")
    b.send(0, bb[3], time + 40 * US, "B.3")
    b.send(0, flow_a.frame(80), label="A.after3")
    b.send(0, a[1], time + 50 * US, "A.1")

    # B CLOSED, A2 IN THE TABLE
    later = time + 180 * US
    second_a = Datagram(flow_a, 2 * 24, ident_a).split(24)
    b.send(0, second_a[0], later, "A2.0")
    b.send(0, datagram_b.piece(72, 24, ttl=33), later + 10 * US, "L")
    for index in range(5 if long else 0):
        b.send(0, flow_a.frame(1000), label="A.load%d" % index)
    b.send(0, second_a[1], label="A2.1")
    return b.finish()


def colliding_sources(flow, ident, count):
    """Sources and identifications of IPv6 datagrams whose fragment hash equals that of
    (flow, ident). The low word of the source is set freely, and the identification and
    the source's third word cancel its change, which the hash's linearity allows."""
    low_columns = window_matrix(FRAG_KEY, 32, offset_bits=96)
    free_columns = window_matrix(FRAG_KEY, 32, offset_bits=8 * 33) + window_matrix(
        FRAG_KEY, 32, offset_bits=64)
    base = int.from_bytes(flow.src, "big")
    pairs = []
    for index in range(count):
        change = 0x01000000 * (index + 1) + index
        target = 0
        for j in range(32):
            if change >> (31 - j) & 1:
                target ^= low_columns[j]
        chosen = solve_combination(free_columns, target)
        assert chosen is not None
        ident_flip = source_flip = 0
        for j in chosen:
            if j < 32:
                ident_flip |= 1 << (31 - j)
            else:
                source_flip |= 1 << (63 - j)
        src = base ^ change ^ (source_flip << 32)
        pairs.append((src.to_bytes(16, "big"), ident ^ ident_flip))
    return pairs


def review_collision_skew(long):
    b = Builder("review_collision_skew", "IPv6 fragments of eight datagrams with one "
                "fingerprint at full skew, then exact traffic", 209, long)
    hold_us = 60
    b.setup(hold_us=hold_us, reasm_us=100)
    burst_ns = (60 if long else 15) * US
    per_tap = 2
    held = 13 if long else 2
    b.scenario.notes = [
        "Eight IPv6 UDP datagrams have one fragment hash (owner 0), each source's low "
        "word changed and",
        "cancelled by the identification. For %d us every tap sends back-to-back "
        "74-byte later fragments" % (burst_ns // US),
        "of its own two of them in turn (8 data bytes each, in order), so owner 0 holds "
        "eight contexts",
        "on one fingerprint and every fragment meets eight bank hits, at the full-skew "
        "rate of a minimum",
        "IPv6 fragment every 17 cycles. The match falls behind and the descriptor queue "
        "fills. In the",
        "long variant (60 us) it reaches the 61 fragments that the context credits allow, "
        "and the parsers",
        "refuse further fragments at admission (CONTEXT_REFUSALS). No first fragment "
        "comes, so the",
        "contexts expire at the hold timeout (%d us). Every fragment of the burst is "
        "optional and the" % hold_us,
        "owner's counters are bounds. Checks: the S lines require that every fragment "
        "offered is sent",
        "or dropped at admission and that every fragment that reaches owner 0 is released "
        "or expires, so",
        "a descriptor lost in the queue fails. After the expiry each tap holds %d "
        "datagrams of 64-byte" % held,
        "frames at owner 0 and their first fragments follow on the next tap, all exact, so "
        "the cells and",
        "credits of the burst must have returned.",
    ]
    base_flow = b.flow(None, version=6)
    base_ident = 0x4000
    pairs = colliding_sources(base_flow, base_ident, 4 * per_tap)
    datagrams = []
    for src, ident in pairs:
        flow = Flow(b, 6, pk.PROTO_UDP, src, base_flow.dst, base_flow.sport,
                    base_flow.dport)
        datagram = Datagram(flow, 8 * 200, ident)
        datagrams.append(datagram)
    hashes = {parse(d.piece(8, 8)).frag_hash for d in datagrams}
    assert len(hashes) == 1 and hashes.pop() & 3 == 0
    assert len({parse(d.piece(8, 8)).context_key for d in datagrams}) == len(datagrams)

    # COLLIDING BURST
    start = TRAFFIC_START + 10 * US
    stop = start + burst_ns
    for tap in range(4):
        b.idle(tap, start)
        unit = 1
        while b.next_free[tap] < stop:
            for own in range(per_tap):
                frame = datagrams[tap * per_tap + own].piece(8 * unit, 8)
                assert len(frame) == 74
                b.send(tap, frame, None, "c%d.%d.%d" % (tap, own, unit))
            unit += 1
    burst_end = max(b.next_free)
    b.scenario.lossy.append((0, start, burst_end + US))

    # EXACT TRAFFIC AFTER THE EXPIRY
    after = burst_end + (hold_us + 40) * US
    firsts = []
    for tap in range(4):
        b.idle(tap, after + tap * 700)
        for index in range(held):
            datagram = b.datagram(b.flow((tap + index) % 4), 2 * 24, 0)
            first, second = datagram.split(24)
            b.send(tap, second, None, "e%d.%d.1" % (tap, index))
            firsts.append(((tap + 1) % 4, first, "e%d.%d.0" % (tap, index)))
    time = after + 30 * US
    for tap, first, label in firsts:
        b.idle(tap, time)
        b.send(tap, first, None, label)
    if long:
        # 52 first fragments back to back on four taps outrun owner 0's open notices, so a
        # parser may find four outstanding and drop a first fragment at admission
        b.scenario.slow_notices.append((0, time, max(b.next_free) + US))
        b.scenario.notes.append("In the long variant the 52 first fragments come back to back "
                                "at full skew, faster than owner 0")
        b.scenario.notes.append("answers them, so from the fifth on a tap they may be dropped "
                                "at admission while four are outstanding.")
    return b.finish()


REVIEW_SCENARIOS = [review_reclaim_long, review_context_credit, review_group_append,
                    review_table_eviction, review_ipv6_next_header, review_core_reset_tx,
                    review_inorder_full, review_stale_placeholder,
                    review_collision_skew]
