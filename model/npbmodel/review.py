from . import packet as pk
from .gen import TRAFFIC_START, US, Builder, Datagram
from .scenario import Reset
from .toeplitz import FRAG_KEY, toeplitz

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


REVIEW_SCENARIOS = [review_reclaim_long, review_context_credit, review_group_append,
                    review_table_eviction, review_ipv6_next_header, review_core_reset_tx]
