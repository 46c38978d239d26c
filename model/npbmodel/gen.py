import argparse
import os
import pathlib
import random
import sys

from . import broker
from . import packet as pk
from . import regs
from .parser import Config, parse
from .scenario import Loss, Reset, Scenario, write_expected, write_stimulus
from .toeplitz import FRAG_KEY, key_registers, solve_kernel, toeplitz, window_matrix

GENERATOR = "model/npbmodel/gen.py"
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
US = 1000
SETUP_START = 10 * US
TRAFFIC_START = 100 * US
TAP_MACS = ["02:00:00:00:00:%02x" % (0x10 + k) for k in range(4)]
TAG_WRITE_SPACING = 3 * US


def wire_ns(frame):
    return (len(frame) + 20) * 8


class Flow:
    """One connection; frames are built towards a chosen tool."""

    def __init__(self, builder, version, proto, src, dst, sport, dport, vlans=(),
                 macs=("02:00:00:00:00:01", "02:00:00:00:00:02")):
        self.builder = builder
        self.version = version
        self.proto = proto
        self.src = pk.ipv4(src) if version == 4 else pk.ipv6(src)
        self.dst = pk.ipv4(dst) if version == 4 else pk.ipv6(dst)
        self.sport, self.dport = sport, dport
        self.vlans = tuple(vlans)
        self.macs = macs

    def transport(self, payload):
        if self.proto == pk.PROTO_TCP:
            return pk.tcp(self.sport, self.dport, payload, src=self.src, dst=self.dst)
        if self.proto == pk.PROTO_UDP:
            return pk.udp(self.sport, self.dport, payload, src=self.src, dst=self.dst)
        if self.proto == pk.PROTO_SCTP:
            return pk.sctp(self.sport, self.dport, payload)
        if self.proto == pk.PROTO_ICMP:
            return pk.icmp(payload=payload)
        return pk.icmpv6(payload=payload, src=self.src, dst=self.dst)

    def eth(self, packet, ttl_mac=None):
        return pk.ethernet_ip(packet, self.version, vlans=self.vlans, dst=self.macs[0],
                              src=ttl_mac or self.macs[1])

    def header_bytes(self):
        return (20 if self.version == 4 else 40) + pk.TRANSPORT_HEADER.get(self.proto, 8)

    def frame(self, size, ext=()):
        """Unfragmented frame of size bytes (at least 64) with a unique payload."""
        extra = len(pk.ext_chain(ext, self.proto)[1]) if ext else 0
        length = max(size - 14 - 4 * len(self.vlans) - 4 - self.header_bytes() - extra, 0)
        payload = self.builder.payload(length)
        upper = self.transport(payload)
        if self.version == 4:
            packet = pk.ipv4_header(self.src, self.dst, self.proto, len(upper)) + upper
        else:
            packet = pk.ipv6_packet(self.src, self.dst, self.proto, upper, ext=ext)
        return self.eth(packet)

    def tool(self, config=None):
        return self.builder.tool_of(self.frame(64))


class Datagram:
    def __init__(self, flow, data_length, ident, options=b"", unfragmentable=(),
                 fragmentable=()):
        self.flow = flow
        data = flow.transport(flow.builder.payload(data_length - pk.TRANSPORT_HEADER.get(
            flow.proto, 8)))
        if flow.version == 4:
            self.ip = pk.Ipv4Datagram(flow.src, flow.dst, flow.proto, ident, data, options)
            self.length = len(data)
        else:
            self.ip = pk.Ipv6Datagram(flow.src, flow.dst, flow.proto, ident, data,
                                      unfragmentable, fragmentable)
            self.length = len(self.ip.payload)

    def piece(self, start, length, more=None, ttl=None, data=None):
        if self.flow.version == 4:
            packet = self.ip.fragment(start, length, more, ttl=ttl, data=data)
        else:
            packet = self.ip.fragment(start, length, more, hop_limit=ttl, data=data)
        return self.flow.eth(packet)

    def pieces(self, sizes):
        frames, start = [], 0
        for size in sizes:
            frames.append(self.piece(start, size))
            start += size
        assert start == self.length, (start, self.length)
        return frames

    def split(self, size):
        sizes = []
        remaining = self.length
        while remaining > size:
            sizes.append(size)
            remaining -= size
        sizes.append(remaining)
        return self.pieces(sizes)


class Builder:
    def __init__(self, name, title, seed, long):
        self.scenario = Scenario(name, title)
        self.random = random.Random(seed)
        self.long = long
        self.serial = 0
        self.next_free = [TRAFFIC_START] * 4
        self.config = Config()
        self.used_fingerprints = set()
        self.access_time = SETUP_START
        self.flows = 0

    # HOST ACCESSES

    def setup(self, hold_us=100, reasm_us=200, tiny=0):
        self.write(regs.HOLD_TIMEOUT, hold_us)
        self.write(regs.REASM_TIMEOUT, reasm_us)
        if tiny:
            self.write(regs.TINY_THRESHOLD, tiny)

    def write(self, address, value, time=None):
        time = self.access_time if time is None else time
        self.scenario.write(time, address, value)
        self.access_time = time + 12 * US

    def tags(self, tpid=None, pcp=0, vids=None, enables=0xF, time=None):
        """Tag registers written back to back and committed; the COMMIT write's time."""
        time = self.access_time if time is None else time
        writes = [] if tpid is None else [(regs.TAG_TPID, tpid)]
        writes.append((regs.TAG_CONTROL, pcp | enables << regs.TAG_ENABLE_SHIFT))
        writes += [(regs.tag_vid_register(tap), vid) for tap, vid in enumerate(vids or ())]
        writes.append((regs.COMMIT, 1))
        for index, (address, value) in enumerate(writes):
            self.scenario.write(time + index * TAG_WRITE_SPACING, address, value)
        commit = time + (len(writes) - 1) * TAG_WRITE_SPACING
        self.access_time = commit + 12 * US
        return commit

    # CONTENT

    def payload(self, length):
        self.serial += 1
        head = self.serial.to_bytes(4, "big")
        return (head + pk.pattern(max(length - 4, 0), self.serial))[:length]

    def tool_of(self, frame):
        parsed = parse(frame, self.config)
        return self.config.tool_map[parsed.flow_hash & 0xFF]

    def flow(self, tool, version=4, proto=pk.PROTO_UDP, vlans=(), src=None, dst=None):
        """A new flow whose frames go to tool under the builder's configuration."""
        self.flows += 1
        index = self.flows
        if src is None:
            src = ("10.%d.%d.1" % (index >> 8, index & 255) if version == 4
                   else "2001:db8:%x::1" % index)
        if dst is None:
            dst = ("192.168.%d.%d" % (index & 255, 1 + (index >> 8)) if version == 4
                   else "2001:db8:ffff:%x::2" % index)
        for port in range(1024, 65535):
            flow = Flow(self, version, proto, src, dst, port, 80 if port != 80 else 81,
                        vlans)
            if tool is None or flow.tool() == tool:
                return flow
        raise RuntimeError("no port reaches tool %d" % tool)

    def ident_for(self, flow, owner, start=1):
        """An identification whose fragment hash picks owner, with a fresh fingerprint."""
        ident = start + self.random.randrange(1, 1 << 12)
        mask = 0xFFFF if flow.version == 4 else 0xFFFFFFFF
        while True:
            ident &= mask
            if flow.version == 4:
                key = flow.src + flow.dst + bytes([flow.proto]) + ident.to_bytes(2, "big")
            else:
                key = flow.src + flow.dst + bytes([flow.proto]) + ident.to_bytes(4, "big")
            value = toeplitz(FRAG_KEY, key)
            if (value & 3) == owner and value not in self.used_fingerprints:
                self.used_fingerprints.add(value)
                return ident
            ident += 1

    def datagram(self, flow, data_length, owner, **args):
        datagram = Datagram(flow, data_length, 0, **args)
        if flow.version == 4:
            datagram.ip.ident = self.ident_for(flow, owner)
        else:
            # the IPv6 fragment hash uses the Fragment header's Next Header
            datagram.ip.ident = self._ident6(datagram, owner)
        return datagram

    def _ident6(self, datagram, owner):
        flow = datagram.flow
        next_header = datagram.ip.fragment_next_header
        ident = self.random.randrange(1, 1 << 20)
        while True:
            key = flow.src + flow.dst + bytes([next_header]) + ident.to_bytes(4, "big")
            value = toeplitz(FRAG_KEY, key)
            if (value & 3) == owner and value not in self.used_fingerprints:
                self.used_fingerprints.add(value)
                return ident
            ident += 1

    # SCHEDULE

    def send(self, tap, frame, at=None, label=""):
        time = self.next_free[tap] if at is None else int(at)
        self.scenario.frame(tap, time, frame, label)
        self.next_free[tap] = max(self.next_free[tap], time + wire_ns(frame))
        return time

    def idle(self, tap, until):
        self.next_free[tap] = max(self.next_free[tap], int(until))

    def finish(self):
        self.scenario.frames.sort(key=lambda f: (f.time, f.tap))
        return self.scenario


# SCENARIOS

def line_rate_min(long):
    """Every tap at line rate with 64-byte frames, owners spread, each tool at its share."""
    b = Builder("line_rate_min", "line-rate minimum frames on four taps, owners spread, "
                "tool shares at their limit", 101, long)
    b.scenario.ppm = [100, -100, 60, -60]
    b.setup(hold_us=40, reasm_us=50)
    # the untagged rate run: every tool at its full untagged share
    b.tags(enables=0)
    blocks = 2000 if long else 16
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    open_datagrams = {}
    owner_turn = 0
    for block in range(blocks):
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


def skew_530(long):
    """Full skew, 530-byte fragments, first fragments arriving last near the pool limit."""
    b = Builder("skew_530", "full skew with 530-byte fragments and first fragments "
                "arriving last, up to the envelope", 102, long)
    b.scenario.ppm = [50, -50, 100, -100]
    b.setup(hold_us=300, reasm_us=150)
    option = b"\x94\x04\x00\x00"                    # router alert makes IHL 6
    datagrams = 400 if long else 16
    delay, period = 66 * US, 7400
    flows = [b.flow(tool) for tool in range(4)]
    for index in range(datagrams):
        flow = flows[index % 4]
        datagram = b.datagram(flow, 488 * 5, 0, options=option)
        frames = datagram.split(488)
        assert len(frames[1]) == 530
        start = TRAFFIC_START + index * period
        # four later fragments on one tap, the first fragment on another one much later
        for k in range(1, 5):
            b.send(index % 4, frames[k], start, "d%d.%d" % (index, k))
        b.send((index + 2) % 4, frames[0], start + delay, "d%d.0" % index)
    return b.finish()


def skew_small(long):
    """Full skew with fragments below 512 bytes: admission may drop them, never others."""
    b = Builder("skew_small", "fragments below 512 bytes under full skew, unfragmented "
                "traffic alongside", 103, long)
    b.setup(hold_us=60, reasm_us=100)
    b.scenario.lossy.append((0, 0, 10 ** 12))
    rounds = 600 if long else 10
    fragment_flows = [b.flow(tool) for tool in range(4)]
    plain_flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    pending = []
    for round_index in range(rounds):
        for tap in range(4):
            flow = fragment_flows[(round_index + tap) % 4]
            datagram = b.datagram(flow, 160 * 4, 0)
            frames = datagram.split(160)
            for k in (1, 2, 3):
                b.send(tap, frames[k])
                b.send(tap, plain_flows[tap][(round_index + k) % 4].frame(96))
            pending.append((tap, frames[0]))
            if len(pending) > 8:
                first_tap, first = pending.pop(0)
                b.send(first_tap, first)
    for first_tap, first in pending:
        b.send(first_tap, first)
    return b.finish()


def reorder_taps(long):
    """Datagrams spread over four taps with two taps lagging, and nine disjoint ranges."""
    b = Builder("reorder_taps", "fragments reordered across taps, alternating arrival and "
                "nine disjoint ranges", 104, long)
    b.setup(hold_us=150, reasm_us=250)
    step = 6 * US
    time = TRAFFIC_START
    cases = 24 if long else 3
    for case in range(cases):
        owner = case % 4
        flow = b.flow(case % 4)
        # ten fragments, odd ones on taps 1 and 3 first, even ones on taps 0 and 2 later
        datagram = b.datagram(flow, 10 * 24, owner)
        frames = datagram.split(24)
        order = [k for k in range(10) if k % 2] + [k for k in range(10) if not k % 2]
        for slot, k in enumerate(order):
            b.send(k % 4, frames[k], time + slot * step, "alt%d.%d" % (case, k))
        time += 10 * step + 20 * US
        # eighteen fragments: nine odd ones make nine disjoint ranges
        datagram = b.datagram(b.flow((case + 1) % 4), 18 * 24, (owner + 1) % 4)
        frames = datagram.split(24)
        order = [k for k in range(18) if k % 2] + [k for k in range(18) if not k % 2]
        for slot, k in enumerate(order):
            b.send(k % 4, frames[k], time + slot * step, "nine%d.%d" % (case, k))
        time += 18 * step + 20 * US
        # a random order over random taps
        datagram = b.datagram(b.flow((case + 2) % 4), 8 * 64, (owner + 2) % 4)
        frames = datagram.split(64)
        order = list(range(8))
        b.random.shuffle(order)
        tap = b.random.randrange(4)
        for slot, k in enumerate(order):
            tap = (tap + 1 + b.random.randrange(3)) % 4
            b.send(tap, frames[k], time + slot * step, "rand%d.%d" % (case, k))
        time += 8 * step + 20 * US
    return b.finish()


def flow_order(long):
    """One flow alternating datagrams and plain frames on one tap, its tool at 90%."""
    b = Builder("flow_order", "successive fragmented datagrams and unfragmented frames of "
                "one flow on one tap, tool loaded to 90%", 105, long)
    b.scenario.ppm = [0, 100, -100, 50]
    b.setup(hold_us=100, reasm_us=150)
    tool = 1
    flow = b.flow(tool)
    others = [b.flow(tool) for _ in range(3)]
    cycles = 200 if long else 8
    cycle_ns = 17300
    for cycle in range(cycles):
        start = TRAFFIC_START + cycle * cycle_ns
        datagram = b.datagram(flow, 800, (1, 3, 0, 2)[cycle % 4])
        first, second = datagram.split(400)
        if cycle % 3 == 2:
            # the second fragment overtakes the first on the same tap
            b.send(0, second, start, "c%d.b" % cycle)
            b.send(0, first, label="c%d.a" % cycle)
        else:
            b.send(0, first, start, "c%d.a" % cycle)
            b.send(0, second, label="c%d.b" % cycle)
        b.send(0, flow.frame(100), label="c%d.u" % cycle)
        # the other taps fill the tool to about 90% of its line rate
        for tap in (1, 2, 3):
            b.send(tap, others[tap - 1].frame(200), start + 1000 * tap)
            b.send(tap, others[tap - 1].frame(64))
    return b.finish()


def flags(long):
    """Overlaps, duplicates and tiny fragments, also after their datagram completed."""
    b = Builder("flags", "overlaps, duplicates and tiny fragments, including late ones "
                "after close", 106, long)
    b.setup(hold_us=80, reasm_us=200, tiny=64)
    time = TRAFFIC_START
    gap = 8 * US
    repeats = 20 if long else 1
    late_after_close = []
    for repeat in range(repeats):
        for case in range(9):
            owner = (case + repeat) % 4
            tool = (case * 3 + repeat) % 4
            proto = pk.PROTO_TCP if case == 2 else pk.PROTO_UDP
            flow = b.flow(tool, proto=proto)
            tap = (case + repeat) % 4
            other = (tap + 1) % 4
            if case == 0:                               # duplicate while open
                d = b.datagram(flow, 3 * 64, owner)
                f = d.split(64)
                for frame in (f[0], f[1], d.piece(64, 64, ttl=33), f[2]):
                    time = b.send(tap, frame, time) + gap
            elif case == 1:                             # overlap while open
                d = b.datagram(flow, 3 * 64, owner)
                f = d.split(64)
                for frame in (f[0], d.piece(32, 64, more=True), f[1], f[2]):
                    time = b.send(tap, frame, time) + gap
            elif case == 2:                             # first fragment short of TCP header
                d = b.datagram(flow, 128, owner)
                for frame in (d.piece(0, 16), d.piece(16, 112)):
                    time = b.send(tap, frame, time) + gap
            elif case == 3:                             # short non-last fragment
                d = b.datagram(flow, 160, owner)
                for frame in (d.piece(0, 64), d.piece(64, 32), d.piece(96, 64)):
                    time = b.send(tap, frame, time) + gap
            elif case == 4:                             # duplicate held before the first
                d = b.datagram(flow, 3 * 64, owner)
                f = d.split(64)
                time = b.send(other, f[2], time) + gap
                time = b.send(other, d.piece(128, 64, ttl=34), time) + gap
                time = b.send(tap, f[0], time) + gap
                time = b.send(tap, f[1], time) + gap
            elif case in (5, 6):                        # late hits on a completed context
                d = b.datagram(flow, 2 * 64, owner)
                f = d.split(64)
                time = b.send(tap, f[0], time) + gap
                time = b.send(tap, f[1], time) + gap
                # a duplicate of the first, or an overlap reaching past the end
                late = (d.piece(0, 64, ttl=35) if case == 5
                        else d.piece(96, 64, more=True, ttl=36, data=pk.pattern(64, 9)))
                time = b.send(other, late, time + 20 * US) + gap
            elif case == 7:                             # repeated first fragment
                d = b.datagram(flow, 2 * 64, owner)
                f = d.split(64)
                time = b.send(tap, f[0], time) + gap
                time = b.send(tap, d.piece(0, 64, ttl=37), time) + gap
                time = b.send(tap, f[1], time) + gap
            else:                                       # late after the context closed
                d = b.datagram(flow, 2 * 64, owner)
                f = d.split(64)
                time = b.send(tap, f[0], time) + gap
                time = b.send(tap, f[1], time) + gap
                late_after_close.append((other, d.piece(64, 64, ttl=38), time))
    close_gap = 300 * US
    for tap, frame, when in late_after_close:
        b.send(tap, frame, when + close_gap)
    return b.finish()


def ipv6_chains(long):
    """IPv6 fragments and packets with extension chains up to and past the walk bound."""
    b = Builder("ipv6_chains", "IPv6 fragments with extension-header chains up to and "
                "past the bound", 107, long)
    b.setup(hold_us=80, reasm_us=150)
    time = TRAFFIC_START
    gap = 8 * US
    repeats = 12 if long else 1
    big = (pk.EXT_DEST, {"length": 96})
    cases = [
        ("hop routing dest", (pk.EXT_HOP, (pk.EXT_ROUTING, {"segments": 2})), (pk.EXT_DEST,)),
        ("six headers", (pk.EXT_HOP, pk.EXT_DEST, pk.EXT_ROUTING, pk.EXT_DEST,
                         pk.EXT_MOBILITY), ()),
        ("seven headers", (pk.EXT_HOP, pk.EXT_DEST, pk.EXT_ROUTING, pk.EXT_DEST,
                           pk.EXT_HIP), (pk.EXT_DEST,)),
        ("past 256 bytes", (big, (pk.EXT_DEST, {"length": 104})), ()),
        ("up to 256 bytes", (big, big), ()),
        ("authentication", (pk.EXT_HOP,), ((pk.EXT_AH, {"icv_words": 4}),)),
        ("shim6 and dest", (pk.EXT_SHIM6,), (pk.EXT_DEST,)),
    ]
    for repeat in range(repeats):
        for index, (name, unfrag, frag) in enumerate(cases):
            tap = (index + repeat) % 4
            vlans = ((pk.TPID_CTAG, 10 + index),) if index % 3 == 0 else ()
            flow = b.flow((index + repeat) % 4, version=6, vlans=vlans)
            owner = (index + 2 * repeat) % 4
            d = b.datagram(flow, 3 * 96, owner, unfragmentable=unfrag, fragmentable=frag)
            sizes = [96, 96, d.length - 192]
            f = d.pieces(sizes)
            # a later fragment first, then the first fragment, then the rest
            time = b.send(tap, f[1], time, "%s.1" % name) + gap
            time = b.send(tap, f[0], time, "%s.0" % name) + gap
            time = b.send((tap + 1) % 4, f[2], time, "%s.2" % name) + gap
        # unfragmented packets with chains, an atomic fragment, and ICMPv6
        flow = b.flow(repeat % 4, version=6, proto=pk.PROTO_TCP)
        time = b.send(repeat % 4, flow.frame(200, ext=(pk.EXT_HOP, pk.EXT_DEST)), time) + gap
        chain7 = (pk.EXT_HOP, pk.EXT_DEST, pk.EXT_DEST, pk.EXT_DEST, pk.EXT_DEST,
                  pk.EXT_DEST, pk.EXT_DEST)
        time = b.send(repeat % 4, flow.frame(200, ext=chain7), time) + gap
        atomic = b.datagram(b.flow(None, version=6), 96, repeat % 4)
        time = b.send((repeat + 1) % 4, atomic.piece(0, atomic.length, more=False),
                      time) + gap
        icmp_flow = b.flow(None, version=6, proto=pk.PROTO_ICMPV6)
        time = b.send((repeat + 2) % 4, icmp_flow.frame(90), time) + gap
    return b.finish()


def _colliding_tuple(flow_a, ident_a):
    """Source and identification of a datagram with the same fragment hash as datagram A.

    The hash is linear over GF(2), so any change of the source and identification bits
    whose columns cancel leaves all 32 result bits as they were.
    """
    columns = window_matrix(FRAG_KEY, 32) + window_matrix(FRAG_KEY, 16, offset_bits=72)
    chosen = solve_kernel(columns, 0xFFFFFFFF)
    assert chosen
    delta_src = delta_id = 0
    for j in chosen:
        if j < 32:
            delta_src |= 1 << (31 - j)
        else:
            delta_id |= 1 << (15 - (j - 32))
    src = (int.from_bytes(flow_a.src, "big") ^ delta_src).to_bytes(4, "big")
    ident_b = ident_a ^ delta_id
    base = flow_a.src + flow_a.dst + bytes([flow_a.proto]) + ident_a.to_bytes(2, "big")
    other = src + flow_a.dst + bytes([flow_a.proto]) + ident_b.to_bytes(2, "big")
    assert other != base and toeplitz(FRAG_KEY, other) == toeplitz(FRAG_KEY, base)
    return src, ident_b


def collisions(long):
    """Identifications meeting on one owner, a fingerprint collision, 70 open datagrams."""
    b = Builder("collisions", "identifications colliding on one owner, a fingerprint "
                "collision and more than 64 open datagrams", 108, long)
    b.setup(hold_us=100, reasm_us=400)
    time = TRAFFIC_START
    gap = 7 * US

    # one identification, many sources, one owner, interleaved
    flows, datagrams = [], []
    ident = 0x5A5A
    for index in range(6):
        for attempt in range(1, 400):
            flow = b.flow(index % 4, src="10.77.%d.%d" % (index, attempt))
            key = flow.src + flow.dst + bytes([flow.proto]) + ident.to_bytes(2, "big")
            value = toeplitz(FRAG_KEY, key)
            if value & 3 == 2 and value not in b.used_fingerprints:
                b.used_fingerprints.add(value)
                break
        datagrams.append(Datagram(flow, 3 * 64, ident))
    pieces = [d.split(64) for d in datagrams]
    for k in (2, 0, 1):
        for index, frames in enumerate(pieces):
            time = b.send(index % 4, frames[k], time) + 2 * US

    # two datagrams with one fragment hash
    time += 20 * US
    flow_a = b.flow(1)
    ident_a = b.ident_for(flow_a, 3)
    src_b, ident_b = _colliding_tuple(flow_a, ident_a)
    flow_b = Flow(b, 4, pk.PROTO_UDP, src_b, flow_a.dst, flow_a.sport, flow_a.dport)
    a = Datagram(flow_a, 3 * 64, ident_a).split(64)
    bb = Datagram(flow_b, 3 * 64, ident_b).split(64)
    assert parse(a[1]).frag_hash == parse(bb[1]).frag_hash
    for tap, frame in ((1, a[1]), (2, bb[1]), (1, a[0]), (2, bb[2]), (2, bb[0]), (1, a[2])):
        time = b.send(tap, frame, time) + gap

    # seventy datagrams opened by their first fragments, completed in reverse order
    time += 30 * US
    for batch in range(4 if long else 1):
        many = []
        for index in range(70):
            d = b.datagram(b.flow(index % 4), 2 * 64, 1)
            many.append(d.split(64))
        for frames in many:
            b.send(batch, frames[0], time)
        for frames in reversed(many):
            b.send(batch, frames[1])
        time = b.next_free[batch] + 600 * US
    return b.finish()


def tap_loss(long):
    """Tap 2 loses its clock inside a fragment; the rest carries on."""
    b = Builder("tap_loss", "a tap lost mid-datagram", 109, long)
    b.setup(hold_us=60, reasm_us=120)
    flows = [b.flow(tool) for tool in range(4)]
    rounds = 40 if long else 6
    loss_round = 1
    time = TRAFFIC_START
    for round_index in range(rounds):
        # tap 2 stays quiet until its clock has been back long enough
        taps = [0, 1, 3] if loss_round <= round_index <= loss_round + 3 else [0, 1, 2, 3]
        for index, tap in enumerate(taps):
            d = b.datagram(flows[index], 3 * 400, (round_index + index) % 4)
            f = d.split(400)
            other = taps[(index + 1) % len(taps)]
            b.send(other, f[2], time + index * 2 * US)
            b.send(tap, f[0], time + 20 * US + index * 2 * US)
            b.send(tap, f[1])
        if round_index == loss_round:
            # the clock stops inside the first fragment of a datagram whose later
            # fragments wait at their owner
            start = time + 40 * US
            big = b.datagram(flows[2], 3 * 1480, 1).split(1480)
            b.send(3, big[2], start - 20 * US)
            b.send(0, big[1], start - 10 * US)
            b.send(2, big[0], start)
            b.scenario.losses.append(Loss(2, start + 6 * US, 40 * US))
        time += 60 * US
    for tap in range(4):
        b.send(tap, flows[tap].frame(128), time)
    return b.finish()


def commit(long):
    """New key and tool map committed while datagrams are in flight."""
    b = Builder("commit", "key and map commits in mid-traffic", 110, long)
    b.setup(hold_us=300, reasm_us=400)
    flows = [b.flow(tool) for tool in range(4)]
    rounds = 6 if long else 1
    round_start = TRAFFIC_START
    for round_index in range(rounds):
        key = bytes(b.random.randrange(256) for _ in range(44))
        tool_map = [b.random.randrange(4) for _ in range(256)]
        for word, value in enumerate(key_registers(key)):
            b.write(regs.key_register(word), value, round_start + word * 1500)
        for row, value in enumerate(regs.map_words(tool_map)):
            b.write(regs.map_register(row), value, round_start + (11 + row) * 1500)
        # the shadow writes may queue for 27 transactions of the slowest SPI clock
        time = round_start + 290 * US
        commit_time = time + 100 * US
        b.write(regs.COMMIT, 1, commit_time)
        held, late = [], []
        for index in range(4):
            d = b.datagram(flows[index], 3 * 64, index)
            f = d.split(64)
            # later fragments before the commit, the first fragment after it
            b.send(index, f[1], time + index * 6 * US)
            b.send((index + 1) % 4, f[2], time + 30 * US + index * 6 * US)
            held.append((index, f[0]))
            d2 = b.datagram(flows[index], 3 * 64, (index + 1) % 4)
            f2 = d2.split(64)
            b.send(index, f2[0], time + 60 * US + index * 6 * US)
            late.append(((index + 2) % 4, f2[1], f2[2]))
            b.send(index, flows[index].frame(100), time + 90 * US)
        after = commit_time + 40 * US
        b.config = Config(key, tool_map, 0)
        for index, frame in held:
            b.send(index, frame, after + index * 6 * US)
        for index, (tap, second, third) in enumerate(late):
            b.send(tap, second, after + 30 * US + index * 6 * US)
            b.send(tap, third)
        for index in range(4):
            b.send(index, flows[index].frame(100), after + 60 * US)
        round_start = after + 100 * US
    return b.finish()


def drain(long):
    """Every redirect credit of one owner held, then drained by the hold timeout."""
    b = Builder("drain", "the full-skew run that holds every credit and must drain", 111, long)
    b.setup(hold_us=60, reasm_us=100)
    flows = [b.flow(tool) for tool in range(4)]
    for tap in range(4):
        # large fragments exhaust the cells, small ones the context credits
        for k in range(6 if not long else 8):
            d = b.datagram(flows[(tap + k) % 4], 2 * 1480, 0)
            b.send(tap, d.split(1480)[1])
        for k in range(17):
            d = b.datagram(flows[(tap + k) % 4], 2 * 32, 0)
            b.send(tap, d.split(32)[1])
    fill_end = max(b.next_free) + US
    b.scenario.lossy.append((0, 0, fill_end))
    # after every held fragment has expired, full skew must run clean
    restart = fill_end + 100 * US
    rounds = 40 if long else 4
    for round_index in range(rounds):
        start = restart + round_index * 20 * US
        for tap in range(4):
            d = b.datagram(flows[(round_index + tap) % 4], 2 * 512, 0)
            f = d.split(512)
            b.send(tap, f[1], start + tap * 6 * US)
            b.send((tap + 1) % 4, f[0], start + tap * 6 * US + 12 * US)
    return b.finish()


def _light_traffic(b, start, stop, period=6 * US):
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    time, turn = start, 0
    while time < stop:
        for tap in range(4):
            b.send(tap, flows[tap][turn % 4].frame(200 + 8 * (turn % 30)), time + tap * 700)
        turn += 1
        time += period


def _datagram_burst(b, start, owners=range(4)):
    for index, owner in enumerate(owners):
        d = b.datagram(b.flow(index % 4), 3 * 128, owner)
        f = d.split(128)
        b.send(index, f[2], start + index * 6 * US)
        b.send((index + 1) % 4, f[0], start + 30 * US + index * 6 * US)
        b.send((index + 1) % 4, f[1], start + 31 * US + index * 6 * US)


# Tag settings other than the reset values, committed before the traffic of a reset scenario
RESET_TAGS = dict(tpid=pk.TPID_STAG, pcp=5, vids=(101, 102, 103, 104))


def reset_core(long):
    b = Builder("reset_core", "core_clk reset alone in mid-traffic, host access right after",
                112, long)
    b.setup(hold_us=60, reasm_us=100)
    b.write(regs.SCRATCH, 0x12345678)
    b.tags(**RESET_TAGS)
    reset_time = TRAFFIC_START + (400 if long else 100) * US
    _light_traffic(b, TRAFFIC_START, reset_time + 150 * US)
    _datagram_burst(b, TRAFFIC_START + 10 * US)
    b.scenario.resets.append(Reset("core", reset_time, 2 * US))
    end_of_reset = reset_time + 2 * US
    b.write(regs.HOLD_TIMEOUT, 60, end_of_reset)
    b.write(regs.REASM_TIMEOUT, 100)
    b.write(regs.SCRATCH, 0x0BADF00D)
    b.scenario.check(b.access_time, regs.SCRATCH, 0x0BADF00D)
    b.scenario.check(b.access_time + 12 * US, regs.ID, regs.ID_VALUE)
    # reset values until the host writes the tag settings again
    b.scenario.check(b.access_time + 24 * US, regs.TAG_TPID, regs.TAG_TPID_DEFAULT)
    b.tags(time=b.access_time + 36 * US, tpid=0x9100, pcp=3, vids=(301, 302, 303, 304))
    _datagram_burst(b, end_of_reset + 100 * US)
    return b.finish()


def reset_tx(long):
    b = Builder("reset_tx", "tx_clk reset alone in mid-traffic, frames right after", 113, long)
    b.setup(hold_us=60, reasm_us=100)
    b.tags(**RESET_TAGS)
    reset_time = TRAFFIC_START + (400 if long else 100) * US
    _light_traffic(b, TRAFFIC_START, reset_time + 120 * US)
    _datagram_burst(b, TRAFFIC_START + 10 * US)
    b.scenario.resets.append(Reset("tx", reset_time, 2 * US))
    _datagram_burst(b, reset_time + 60 * US)
    return b.finish()


def reset_rx(long):
    b = Builder("reset_rx", "rx_clk reset of tap 1 alone in mid-traffic, a frame right after",
                114, long)
    b.setup(hold_us=60, reasm_us=100)
    b.tags(**RESET_TAGS)
    reset_time = TRAFFIC_START + (400 if long else 100) * US
    _light_traffic(b, TRAFFIC_START, reset_time - 5 * US)
    flow = b.flow(2)
    # a frame is in progress on tap 1 when the reset starts, and ends inside it
    b.send(1, flow.frame(300), reset_time - US)
    b.scenario.resets.append(Reset("rx1", reset_time, 2 * US))
    b.send(1, flow.frame(300), reset_time + 2 * US)
    for tap in range(4):
        b.idle(tap, reset_time + 30 * US)
    _light_traffic(b, reset_time + 30 * US, reset_time + 120 * US)
    _datagram_burst(b, reset_time + 40 * US)
    return b.finish()


def reset_spi(long):
    b = Builder("reset_spi", "SPI transaction cut by chip select, an access right after",
                115, long)
    b.setup(hold_us=60, reasm_us=100)
    b.write(regs.SCRATCH, 0x600DCAFE)
    b.tags(**RESET_TAGS)
    cut_at = TRAFFIC_START + 50 * US
    _light_traffic(b, TRAFFIC_START, cut_at + (600 if long else 150) * US)
    b.write(regs.SCRATCH, 0xDEADBEEF, cut_at)
    b.scenario.resets.append(Reset("spi", cut_at + 1 * US, 1 * US))
    b.write(regs.TINY_THRESHOLD, 200, cut_at + 2 * US)
    b.scenario.check(cut_at + 14 * US, regs.SCRATCH, 0x600DCAFE)
    b.scenario.check(cut_at + 26 * US, regs.TINY_THRESHOLD, 200)
    # fragments after the write see the new threshold
    d = b.datagram(b.flow(3), 3 * 128, 2)
    f = d.split(128)
    for k, frame in enumerate(f):
        b.send(2, frame, cut_at + 60 * US + k * US)
    return b.finish()


def mac_errors(long):
    """Bad FCS, runts, giants, and the largest legal frames on every path."""
    b = Builder("mac_errors", "FCS errors, runts and giants, double-tagged 1,500-byte "
                "packets and 2,000-byte frames", 116, long)
    b.setup(hold_us=60, reasm_us=100)
    repeats = 25 if long else 1
    tags = ((pk.TPID_STAG, 100), (pk.TPID_CTAG, 200))
    for repeat in range(repeats):
        for tap in range(4):
            flow = b.flow((tap + repeat) % 4)
            tagged = b.flow((tap + repeat + 1) % 4, vlans=tags)
            bad = flow.frame(200)
            b.send(tap, bad[:-1] + bytes([bad[-1] ^ 0x5A]))
            b.send(tap, pk.sized_frame("02:00:00:00:00:21", TAP_MACS[tap], 60,
                                       seed=b.serial + tap))
            b.send(tap, pk.sized_frame("02:00:00:00:00:22", TAP_MACS[tap], 2001,
                                       seed=b.serial + tap))
            b.send(tap, pk.sized_frame("02:00:00:00:00:23", TAP_MACS[tap], 2000,
                                       seed=b.serial + 7 * tap + 1))
            b.send(tap, tagged.frame(1526))
            b.send(tap, flow.frame(2000))
            bad_big = flow.frame(1518)
            b.send(tap, bad_big[:-4] + bytes(4))
            # fragments in 2,000-byte and double-tagged full-size frames
            d = b.datagram(flow, 512 + 1962, (tap + repeat) % 4)
            f = d.pieces([512, 1962])
            assert len(f[1]) == 2000
            b.send(tap, f[1])
            b.send(tap, f[0])
            d = b.datagram(tagged, 2 * 1480, (tap + repeat + 2) % 4)
            f = d.split(1480)
            assert len(f[0]) == 1526
            b.send(tap, f[0])
            b.send(tap, f[1])
            b.send(tap, flow.frame(64))
    return b.finish()


def tool_disable(long):
    """A tool port disabled in traffic and loaded past its line rate, then enabled again."""
    b = Builder("tool_disable", "tool 2 disabled in traffic, loaded by four taps, enabled "
                "again", 130, long)
    b.setup(hold_us=100, reasm_us=200)
    tool = 2
    control_off = regs.CONTROL_DEFAULT & ~(1 << (regs.TOOL_ENABLE_SHIFT + tool))
    rounds = 4 if long else 1
    # frames for tool 2 stay 60 us clear of each write, which covers the model's switch guard
    period = 500 * US
    off_at, on_at = 200 * US, 450 * US
    chain = b.flow(tool)
    others = [[b.flow(t) for t in (0, 1, 3)] for _ in range(4)]
    start = TRAFFIC_START

    def tool_traffic(at, owner):
        for tap in range(4):
            b.send(tap, b.flow(tool).frame(96 + 32 * tap), at + tap * US)
        b.send(3, chain.frame(128), at + 5 * US)
        # a held fragment from tap 1 and the first fragment from tap 0 make a group
        f = b.datagram(b.flow(tool), 3 * 96, owner).split(96)
        b.send(1, f[2], at + 10 * US)
        b.send(0, f[1], at + 17 * US)
        b.send(0, f[0], at + 24 * US)

    for round_index in range(rounds):
        base = start + round_index * period
        off, on = base + off_at, base + on_at

        # enabled
        tool_traffic(base + 20 * US, 3)
        b.write(regs.CONTROL, control_off, off)
        b.scenario.check(off + 15 * US, regs.CONTROL, control_off)

        # disabled: four taps at line rate into tool 2, fragments beyond one pool, a group
        burst = off + 30 * US
        for tap in range(4):
            flow = b.flow(tool)
            for k in range(12):
                b.send(tap, flow.frame(256), burst if k == 0 else None)
        for k in range(3):
            f = b.datagram(b.flow(tool), 2 * 1480, 1).split(1480)
            b.send(0, f[0], burst + 30 * US + k * 25 * US)
            b.send(0, f[1])
        tool_traffic(off + 110 * US, 0)

        # enabled again
        b.write(regs.CONTROL, regs.CONTROL_DEFAULT, on)
        b.scenario.check(on + 15 * US, regs.CONTROL, regs.CONTROL_DEFAULT)
        tool_traffic(on + 30 * US, 2)

        # light traffic to the enabled tools throughout, across both writes
        turn, time = 0, base
        while time < base + period - 20 * US:
            for tap in range(4):
                flow = others[tap][turn % 3]
                b.send(tap, flow.frame(64 + 8 * ((turn + tap) % 9)), time + tap * 900)
            turn += 1
            time += 12 * US
    return b.finish()


# TOOL ENABLE IN TRAFFIC
# A frame meets its tool's enable bit when the owner takes its list operation (owner frames)
# and at its grant. Where either sample may fall on both sides of a write, the model makes
# the frame optional and its counters bounds, and ties them to the frames routed to the tool
# by per-tool conservation and to the owner's fragments by the owner identity.

def _switch_writes(b, tool, off, on):
    control_off = regs.CONTROL_DEFAULT & ~(1 << (regs.TOOL_ENABLE_SHIFT + tool))
    b.write(regs.CONTROL, control_off, off)
    b.scenario.check(off + 15 * US, regs.CONTROL, control_off)
    b.write(regs.CONTROL, regs.CONTROL_DEFAULT, on)
    b.scenario.check(on + 15 * US, regs.CONTROL, regs.CONTROL_DEFAULT)
    b.scenario.switch_bounds = True


def _note_switch(scenario, result):
    tool, _, _ = scenario.switch
    routed = [o for o in result.outputs + result.discarded if o.tool == tool]
    near = sum(o.optional for o in result.outputs if o.tool == tool)
    sent = sum(not o.optional for o in result.outputs if o.tool == tool)
    scenario.notes.append("tool %d: %d frames routed, %d sent surely, %d surely discarded, "
                          "%d near a write" % (tool, len(routed), sent,
                                               len(routed) - sent - near, near))


def _note_stall_discards(scenario, result):
    tool = scenario.stall_discards
    held = [o for o in result.discarded if o.tool == tool and o.stalled]
    scenario.notes.append("tool %d: %d frames held through the reset, all discarded"
                          % (tool, len(held)))


def _tool_burst(b, tool, at, frames_per_tap, size, owner):
    """Unfragmented frames from every tap for one tool, and a group of held fragments that
    its first fragment releases at the end of the burst."""
    for tap in range(4):
        flow = b.flow(tool)
        for k in range(frames_per_tap):
            b.send(tap, flow.frame(size + 8 * tap), at + tap * 300 if k == 0 else None)
    datagram = b.datagram(b.flow(tool), 4 * 200, owner).split(200)
    b.send(owner ^ 1, datagram[3], at - 30 * US, "g%d.3" % at)
    b.send(owner ^ 1, datagram[2], at - 28 * US, "g%d.2" % at)
    b.send(owner ^ 1, datagram[1], at - 26 * US, "g%d.1" % at)
    b.send(owner, datagram[0], at + 12 * US, "g%d.0" % at)


def tool_switch_traffic(long):
    """One tool disabled and enabled again in traffic, with frames in its queues and lists."""
    b = Builder("tool_switch_traffic", "tool 1 disabled with frames in its release queues and "
                "an owner's lists, loaded while disabled, enabled with frames queued, then "
                "traffic after the enable", 140, long)
    b.setup(hold_us=100, reasm_us=200)
    tool = 1
    others = [[b.flow(t) for t in (0, 2, 3)] for _ in range(4)]
    off = TRAFFIC_START + 80 * US
    on = off + 200 * US

    # before, and up to the disable
    _tool_burst(b, tool, TRAFFIC_START + 10 * US, 2, 96, 2)
    _tool_burst(b, tool, off - 6 * US, 4, 128, 3)

    # disabled, and up to the enable
    _tool_burst(b, tool, off + 60 * US, 3, 128, 0)
    _tool_burst(b, tool, on - 6 * US, 4, 128, 1)

    # after the enable
    for k in range(2):
        _tool_burst(b, tool, on + 70 * US + k * 40 * US, 2, 96, k)

    # light traffic to the other tools throughout
    turn, time = 0, TRAFFIC_START
    while time < on + 140 * US:
        for tap in range(4):
            b.send(tap, others[tap][turn % 3].frame(64 + 8 * ((turn + tap) % 9)),
                   time + tap * 900)
        turn += 1
        time += 30 * US
    _switch_writes(b, tool, off, on)
    scenario = b.finish()
    scenario.switch = (tool, off, on)
    return scenario


def tool_switch_stalled(long):
    """A tool's release queues filled with minimum frames during a tx_clk reset, then its
    enable cleared, so that every queued frame is discarded."""
    b = Builder("tool_switch_stalled", "tool 2's four release queues filled with 64-byte "
                "frames while the tools are held in a tx_clk reset, tool 2 disabled before "
                "the reset ends and enabled after its queues are empty", 141, long)
    b.setup(hold_us=100, reasm_us=200)
    tool = 2
    control_off = regs.CONTROL_DEFAULT & ~(1 << (regs.TOOL_ENABLE_SHIFT + tool))
    reset_at = TRAFFIC_START + 20 * US
    reset_length = 200 * US
    off = reset_at + 110 * US
    on = reset_at + reset_length + 200 * US
    b.scenario.resets.append(Reset("tx", reset_at, reset_length))

    # the fill: more minimum frames than a release queue holds, on every tap
    for tap in range(4):
        flow = b.flow(tool)
        for k in range(60):
            b.send(tap, flow.frame(64), reset_at + 5 * US if k == 0 else None)
    b.write(regs.CONTROL, control_off, off)
    b.scenario.check(off + 15 * US, regs.CONTROL, control_off)
    b.write(regs.CONTROL, regs.CONTROL_DEFAULT, on)
    b.scenario.check(on + 15 * US, regs.CONTROL, regs.CONTROL_DEFAULT)

    # the tool at work again
    for tap in range(4):
        flow = b.flow(tool)
        for k in range(4):
            b.send(tap, flow.frame(96), on + 40 * US + tap * 2 * US if k == 0 else None)
    scenario = b.finish()
    scenario.stall_discards = tool
    return scenario


def tool_disable_held(long):
    """A tool disabled with groups of it held in contexts, listed and streaming at owners,
    and enabled again while its datagrams are open, once in traffic and once inside a
    tx_clk reset."""
    b = Builder("tool_disable_held", "tool 3 disabled with fragments held, listed and "
                "streaming at the owners, enabled with datagrams open, in traffic and "
                "inside a tx_clk reset", 142, long)
    b.setup(hold_us=400, reasm_us=400)
    tool = 3
    b.scenario.notes = [
        "In traffic (off and on are the two writes): later fragments of H1 and H2 are held "
        "before off and",
        "freed with their first fragments after it, H3's are held across both writes and "
        "sent. Group L is",
        "listed and streaming at off behind a backlog of tool 3. Datagram A is listed before "
        "off, its later",
        "fragments are freed while the tool is disabled and sent after on. B's first "
        "fragment is freed,",
        "which clears its open group, and its later fragments after on start a group and "
        "append to it.",
        "Inside a tx_clk reset: group S and two frames of its flow ahead of it wait for "
        "their grants, and",
        "are discarded at them once the tool is disabled, because a discard needs no "
        "transmit credit. A",
        "covered and an uncovered later fragment of S are freed, and the last fragment, "
        "appended after on,",
        "is sent after the reset. Frames near a write give bounds, checked by per-tool "
        "conservation and",
        "the owner identity.",
    ]
    control_off = regs.CONTROL_DEFAULT & ~(1 << (regs.TOOL_ENABLE_SHIFT + tool))
    others = [[b.flow(t) for t in range(4) if t != tool] for _ in range(4)]
    rounds = 3 if long else 1
    period = 900 * US
    for round_index in range(rounds):
        base = TRAFFIC_START + round_index * period
        off, on = base + 100 * US, base + 260 * US
        reset = base + 400 * US
        off_stalled, on_stalled = reset + 50 * US, reset + 110 * US

        def pieces(owner, count, size=200):
            return b.datagram(b.flow(tool), count * size, owner).split(size)

        # held before off, first fragments after it
        h1, h2, h3 = pieces(0, 3), pieces(1, 2), pieces(2, 3)
        b.send(1, h1[1], base + 10 * US, "h1.1")
        b.send(2, h1[2], base + 16 * US, "h1.2")
        b.send(3, h2[1], base + 12 * US, "h2.1")
        b.send(0, h3[1], base + 14 * US, "h3.1")
        b.send(0, h3[2], base + 18 * US, "h3.2")
        b.send(0, h1[0], off + 40 * US, "h1.0")
        b.send(2, h2[0], off + 60 * US, "h2.0")
        b.send(1, h3[0], on + 40 * US, "h3.0")

        # A listed before off, B released while disabled, both open across on
        a = pieces(3, 5)
        b.send(0, a[0], base + 22 * US, "a.0")
        b.send(0, a[1], off + 50 * US, "a.1")
        b.send(2, a[2], off + 56 * US, "a.2")
        b.send(2, a[3], on + 50 * US, "a.3")
        b.send(0, a[4], on + 56 * US, "a.4")
        d = pieces(0, 5)
        b.send(1, d[0], off + 30 * US, "b.0")
        b.send(1, d[1], off + 70 * US, "b.1")
        b.send(3, d[2], off + 80 * US, "b.2")
        b.send(1, d[3], on + 60 * US, "b.3")
        b.send(3, d[4], on + 66 * US, "b.4")

        # tool 3 before, near and after each write
        for tap in range(4):
            b.send(tap, b.flow(tool).frame(128 + 16 * tap), base + 30 * US + tap * 300)
        # a backlog of tool 3 just before off, and group L listed behind it
        for tap in (0, 2, 3):
            flow = b.flow(tool)
            b.send(tap, flow.frame(700), off - 32 * US + tap * 300)
            b.send(tap, flow.frame(700), off - 26 * US + tap * 300)
        listed = pieces(0, 3, 1000)
        b.send(1, listed[1], off - 52 * US, "l.1")
        b.send(1, listed[2], off - 45 * US, "l.2")
        b.send(1, listed[0], off - 36 * US, "l.0")
        for tap in range(4):
            b.send(tap, b.flow(tool).frame(96 + 16 * tap), off + 90 * US + tap * 300)
        b.send(2, b.flow(tool).frame(200), on - 30 * US)
        near = pieces(1, 2)
        b.send(3, near[1], on - 20 * US, "n.1")
        b.send(3, near[0], on - 5 * US, "n.0")
        for tap in range(4):
            b.send(tap, b.flow(tool).frame(112 + 16 * tap), on + 80 * US + tap * 300)

        # light traffic to the other tools, clear of the reset
        turn, time = 0, base + 5 * US
        while time < reset - 60 * US:
            for tap in range(4):
                flow = others[tap][turn % 3]
                b.send(tap, flow.frame(64 + 8 * ((turn + tap) % 9)), time + tap * 900)
            turn += 1
            time += 12 * US

        # inside the reset: S listed behind two frames of its flow, discarded at the grant
        b.scenario.resets.append(Reset("tx", reset, 200 * US))
        flow = b.flow(tool)
        held = b.datagram(flow, 5 * 200, 1).split(200)
        b.send(2, held[1], reset + 8 * US, "s.1")
        b.send(2, flow.frame(300), reset + 12 * US, "s.before")
        b.send(2, flow.frame(300), reset + 15 * US, "s.before")
        b.send(2, held[0], reset + 20 * US, "s.0")
        b.send(2, held[2], reset + 75 * US, "s.2")
        b.send(0, held[3], reset + 82 * US, "s.3")
        b.send(0, held[4], reset + 140 * US, "s.4")

        for time, value in ((off, control_off), (on, regs.CONTROL_DEFAULT),
                            (off_stalled, control_off), (on_stalled, regs.CONTROL_DEFAULT)):
            b.write(regs.CONTROL, value, time)
            b.scenario.check(time + 15 * US, regs.CONTROL, value)

        # tool 3 at work again after the reset
        for tap in range(4):
            b.send(tap, b.flow(tool).frame(80 + 16 * tap), reset + 280 * US + tap * 300)
    b.scenario.switch_bounds = True
    scenario = b.finish()
    scenario.switch = (tool, None, None)
    return scenario


SWITCH_SCENARIOS = [tool_switch_traffic, tool_switch_stalled, tool_disable_held]
# FRAGMENT KEY

FRAGMENT_KEY_SEED = 2101
CORE_CYCLE_NS = 1000 / 90


def host_fragment_key(seed=FRAGMENT_KEY_SEED):
    """A fragment key other than the reset value, as a host writes it after power-up."""
    generator = random.Random(seed)
    key = bytes(generator.randrange(256) for _ in range(44))
    assert key != FRAG_KEY
    return key


def write_fragment_key(b, key, time=None):
    """FRAG_KEY0 to FRAG_KEY10 written 12 us apart, then COMMIT; the COMMIT write's time."""
    for word, value in enumerate(key_registers(key)):
        b.write(regs.FRAG_KEY_BASE + word, value, time if word == 0 else None)
    commit_time = b.access_time
    b.write(regs.COMMIT, 1)
    return commit_time


def fragment_hash(key, flow, ident):
    """Fragment hash of an IPv4 datagram of flow under key."""
    return toeplitz(key, flow.src + flow.dst + bytes([flow.proto]) + ident.to_bytes(2, "big"))


def keyed_datagram(b, flow, data_length, owners):
    """An IPv4 datagram whose fragment hash picks owners[key] under each key, with a
    fragment hash not yet used under any of them."""
    datagram = Datagram(flow, data_length, 0)
    ident = b.random.randrange(1, 1 << 16)
    for _ in range(1 << 16):
        values = [fragment_hash(key, flow, ident) for key in owners]
        if all(value & 3 == owner and value not in b.used_fingerprints
               for value, owner in zip(values, owners.values())):
            b.used_fingerprints.update(values)
            datagram.ip.ident = ident
            return datagram
        ident = ident % 0xFFFF + 1
    raise RuntimeError("no identification picks owners %s" % list(owners.values()))


def moved(key, old, shift):
    """Owners of tap's datagram: 0 under the old key, 1 to 3 under the new one. Each
    datagram then changes owner, and so do the owners' counts, which a symmetric choice
    (owner tap under one key, tap + 1 under the other) would leave alike."""
    return lambda tap: {old: 0, key: 1 + (tap + shift) % 3}


def _sparse_traffic(b, flows, start, stop, period, quiet=()):
    """A 64-byte frame on every tap each period, staggered, none inside a quiet span."""
    time, turn = start, 0
    while time < stop:
        for tap in range(4):
            at = time + tap * period // 4
            if not any(low <= at <= high for low, high in quiet):
                b.send(tap, flows[tap][turn % 4].frame(64), at)
        turn += 1
        time += period


def _held_groups(b, start, owners, label):
    """Per tap a two-fragment datagram: its later fragment held on the tap, its first
    fragment 20 us later on the next tap, so the owner releases both as one group."""
    for tap in range(4):
        d = keyed_datagram(b, b.flow((tap + 1) % 4), 2 * 32, owners(tap))
        f = d.split(32)
        b.send(tap, f[1], start + tap * 6 * US, "%s%d.1" % (label, tap))
        b.send((tap + 1) % 4, f[0], start + 20 * US + tap * 6 * US, "%s%d.0" % (label, tap))


def _in_order(b, start, owners, label):
    """Per tap a three-fragment datagram, first fragment first, back to back."""
    for tap in range(4):
        d = keyed_datagram(b, b.flow((tap + 2) % 4), 3 * 24, owners(tap))
        for k, frame in enumerate(d.split(24)):
            b.send(tap, frame, start + tap * 6 * US if k == 0 else None,
                   "%s%d.%d" % (label, tap, k))


def key_commit(long):
    b = Builder("key_commit", "a fragment key committed in mid-traffic with datagrams open "
                "across the commit", 301, long)
    hold_us, reasm_us = 40, 80
    b.setup(hold_us=hold_us, reasm_us=reasm_us)
    key = host_fragment_key()
    rounds = 4 if long else 1
    plain = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    b.scenario.notes = [
        "The host writes FRAG_KEY0 to FRAG_KEY10 during traffic and commits. Before the "
        "commit, datagrams",
        "go to their owners under the reset key. Four datagrams are open across the "
        "commit: two hold a",
        "later fragment and two have released their first fragment, and the rest of each "
        "arrives after",
        "the commit, when it hashes to another owner and fingerprint. New datagrams begin "
        "inside the",
        "window too. From 3 us before the commit to %d us after it (HOLD_TIMEOUT %d us and "
        "the commit" % (hold_us + 30, hold_us),
        "write), every fragment is optional and the counters are bounds, checked by the S "
        "lines",
        "(every fragment offered is sent or dropped at admission, and released or "
        "expired). Datagrams",
        "begun after that window use owners that differ from those of the reset key, and "
        "are exact",
        "with every counter, so a key that was not applied fails. FRAG_KEY0 and FRAG_KEY10 "
        "read as zero.",
    ]
    start = TRAFFIC_START
    old = FRAG_KEY
    for round_index in range(rounds):
        # shadow writes in traffic, then the commit in a quiet span
        commit_time = write_fragment_key(b, key, start)
        b.scenario.check(b.access_time, regs.FRAG_KEY_BASE, 0)
        b.scenario.check(b.access_time + 12 * US, regs.FRAG_KEY_BASE + 10, 0)
        b.access_time += 24 * US
        quiet = (commit_time - 4 * US, commit_time + 14 * US)
        window = (commit_time - 3 * US, commit_time + (hold_us + 30) * US)
        after = window[1] + 10 * US
        _sparse_traffic(b, plain, start, after + 100 * US, 40 * US, [quiet])

        # exact datagrams under the reset key
        _held_groups(b, start + 10 * US, lambda tap: {old: tap}, "a")
        _in_order(b, start + 60 * US, lambda tap: {old: (tap + 1) % 4}, "b")

        # datagrams open across the commit, each at another owner afterwards
        before = commit_time - 30 * US
        for index in range(4):
            owners = {old: index, key: (index + 1 + index % 2) % 4}
            d = keyed_datagram(b, b.flow(index), 3 * 32, owners)
            f = d.split(32)
            if index % 2 == 0:
                b.send(index, f[2], before + index * 5 * US, "open%d.2" % index)
                b.send((index + 1) % 4, f[0], commit_time + 30 * US + index * 6 * US,
                       "open%d.0" % index)
                b.send((index + 1) % 4, f[1], label="open%d.1" % index)
            else:
                b.send(index, f[0], before + index * 5 * US, "open%d.0" % index)
                b.send(index, f[1], commit_time + 30 * US + index * 6 * US,
                       "open%d.1" % index)
                b.send(index, f[2], label="open%d.2" % index)

        # begun inside the window
        _held_groups(b, commit_time + 50 * US, lambda tap: {key: (tap + 3) % 4}, "w")
        for owner in range(4):
            b.scenario.lossy.append((owner, window[0], window[1]))

        # exact again, owner 0 under the old key and 1 to 3 under the new one
        _held_groups(b, after, moved(key, old, 0), "c")
        _in_order(b, after + 60 * US, moved(key, old, 1), "d")
        start = after + 200 * US
        key, old = old, key
    return b.finish()


def key_procedure(long):
    b = Builder("key_procedure", "the lossless fragment key change: taps off, reassembly "
                "timeout, key, commit, taps on", 302, long)
    hold_us, reasm_us = 40, 80
    b.setup(hold_us=hold_us, reasm_us=reasm_us)
    key = host_fragment_key()
    plain = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    b.scenario.notes = [
        "The host clears the four tap enables in CONTROL, waits REASM_TIMEOUT (%d us) and "
        "a margin," % reasm_us,
        "writes FRAG_KEY0 to FRAG_KEY10, commits and sets the tap enables again. Before, "
        "datagrams use",
        "their owners under the reset key, one of them expires holding, and every tap "
        "receives a frame",
        "while it is disabled (RX_FIFO_DROPS). After, datagrams use owners that differ "
        "from those of the",
        "reset key. Nothing is optional: every frame and every counter is exact "
        "throughout.",
    ]
    old = FRAG_KEY
    rounds = 3 if long else 1
    start = TRAFFIC_START
    for round_index in range(rounds):
        off = start + 130 * US
        _sparse_traffic(b, plain, start, off - 10 * US, 40 * US)
        _held_groups(b, start + 10 * US, lambda tap: {old: tap}, "a")
        _in_order(b, start + 60 * US, lambda tap: {old: (tap + 3) % 4}, "b")
        lone = keyed_datagram(b, b.flow(1), 2 * 32, {old: 2})
        b.send(0, lone.split(32)[1], start + 90 * US, "lone.1")

        b.write(regs.CONTROL, regs.CONTROL_DEFAULT & ~regs.TAP_ENABLE_MASK, off)
        for tap in range(4):
            b.send(tap, plain[tap][tap].frame(64), off + 30 * US + tap * US, "off%d" % tap)
        # every context has closed by REASM_TIMEOUT after the last fragment
        change = off + (reasm_us + 20) * US
        commit_time = write_fragment_key(b, key, change)
        on = commit_time + 12 * US
        b.write(regs.CONTROL, regs.CONTROL_DEFAULT, on)

        after = on + 20 * US
        _held_groups(b, after, moved(key, old, 0), "c")
        _in_order(b, after + 60 * US, moved(key, old, 1), "d")
        _sparse_traffic(b, plain, after, after + 120 * US, 40 * US)
        start = after + 200 * US
        key, old = old, key
    return b.finish()


def key_reset(long):
    b = Builder("key_reset", "core_clk reset in mid-traffic after a fragment key change, "
                "host access right after", 303, long)
    hold_us, reasm_us = 60, 100
    b.setup(hold_us=hold_us, reasm_us=reasm_us)
    key = host_fragment_key()
    commit_time = write_fragment_key(b, key)
    plain = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    start = commit_time + 40 * US
    reset_time = start + (400 if long else 130) * US
    b.scenario.notes = [
        "The host writes FRAG_KEY0 to FRAG_KEY10 and commits before the traffic. Datagrams "
        "then use owners",
        "that differ from those of the reset key. A core_clk reset of 2 us comes in "
        "mid-traffic, and the",
        "host rewrites the timeouts from the first cycle after it. FRAG_KEY keeps its "
        "value through the",
        "reset, so the datagrams after it must still follow the new key's owners and "
        "fingerprints. Every",
        "counter after the reset is exact, so a key back at its reset value fails them. "
        "FRAG_KEY0 reads",
        "as zero and VERSION as the release after the reset.",
    ]
    blocks = (reset_time - start - 40 * US) // (100 * US)
    for block in range(max(blocks, 1)):
        at = start + block * 100 * US
        _held_groups(b, at, moved(key, FRAG_KEY, 0), "a%d." % block)
        _in_order(b, at + 50 * US, moved(key, FRAG_KEY, 1), "b%d." % block)
    _sparse_traffic(b, plain, start, reset_time + 120 * US, 24 * US)

    b.scenario.resets.append(Reset("core", reset_time, 2 * US))
    end_of_reset = reset_time + 2 * US
    b.write(regs.HOLD_TIMEOUT, hold_us, end_of_reset)
    b.write(regs.REASM_TIMEOUT, reasm_us)
    b.scenario.check(b.access_time, regs.FRAG_KEY_BASE, 0)
    b.scenario.check(b.access_time + 12 * US, regs.VERSION, regs.VERSION_VALUE)

    after = end_of_reset + 100 * US
    _held_groups(b, after, moved(key, FRAG_KEY, 2), "c")
    _in_order(b, after + 50 * US, moved(key, FRAG_KEY, 0), "d")
    return b.finish()


# CRAFTED COLLISIONS UNDER ANOTHER KEY

COLLIDING_BASE_IDENT = 0x4000                   # identification of the crafted set's base
REFUSAL_EXTRA = 2                               # datagrams per tap beyond the credits


def _colliding_set(count):
    """The crafted IPv6 datagrams of review_collision_skew and more of the same fragment
    hash under the reset key, in the order that scenario uses them."""
    from .review import colliding_sources
    b = Builder("crafted", "", 0, False)
    base_flow = b.flow(None, version=6)
    datagrams = []
    for src, ident in colliding_sources(base_flow, COLLIDING_BASE_IDENT, count):
        flow = Flow(b, 6, pk.PROTO_UDP, src, base_flow.dst, base_flow.sport, base_flow.dport)
        datagrams.append(Datagram(flow, 8 * 200, ident))
    return datagrams


def review_collision_refusals(long):
    from .broker import CONTEXT_CREDITS
    b = Builder("review_collision_refusals", "later fragments of more crafted datagrams "
                "than the context credits allow, on one fingerprint", 211, long)
    hold_us, reasm_us = 60, 100
    b.setup(hold_us=hold_us, reasm_us=reasm_us)
    b.flows, b.serial = 1000, 100000
    per_tap = CONTEXT_CREDITS + REFUSAL_EXTRA
    crafted = _colliding_set(8 + 4 * per_tap)[8:]
    assert len({parse(d.piece(8, 8)).frag_hash for d in crafted}) == 1
    # Every opening compares the keys of all earlier contexts on the fingerprint, R + 2 =
    # 10 cycles each, behind the fingerprint stage, handover and commit.
    opened = 4 * CONTEXT_CREDITS
    match_ns = sum(10 * k + 20 for k in range(opened)) * CORE_CYCLE_NS
    b.scenario.notes = [
        "%d further IPv6 datagrams of the fragment hash of review_collision_skew (owner 0 "
        "under the" % len(crafted),
        "reset key). Each tap sends one 74-byte later fragment of each of its own %d, back "
        "to back." % per_tap,
        "No first fragment comes, so every admitted fragment opens a holding context and "
        "keeps its",
        "context credit until the hold timeout (%d us), far beyond the %.1f us burst, and "
        "no fragment" % (hold_us, per_tap * wire_ns(crafted[0].piece(8, 8)) / US),
        "of the burst can return one by a match. With %d credits per parser and owner, "
        "at most %d of" % (CONTEXT_CREDITS, CONTEXT_CREDITS),
        "each tap's fragments are admitted, however fast or slow the owner's match is, so "
        "CONTEXT_REFUSALS",
        "and ADMISSION_DROPS_OWNER0 of every parser are at least %d. The %d contexts on "
        "one fingerprint" % (REFUSAL_EXTRA, opened),
        "take the key stage up to %d us, and the exact traffic after the expiry shows "
        "the credits back." % round(match_ns / US),
    ]
    start = TRAFFIC_START + 10 * US
    for tap in range(4):
        b.idle(tap, start)
        for index in range(per_tap):
            frame = crafted[tap * per_tap + index].piece(8, 8)
            b.send(tap, frame, None, "r%d.%d" % (tap, index))
    burst_end = max(b.next_free)
    assert burst_end - start < (hold_us - 10) * US
    after = burst_end + match_ns + (hold_us + 40) * US
    b.scenario.lossy.append((0, start, after - 10 * US))
    b.scenario.floors = {}
    for tap in range(4):
        for name in ("CONTEXT_REFUSALS", "ADMISSION_DROPS_OWNER0"):
            b.scenario.floors[("parser", tap, name)] = per_tap - CONTEXT_CREDITS
    _collision_followers(b, after)
    return b.finish()


def _collision_followers(b, after, held=2):
    """Per tap two-fragment datagrams at owner 0, the first fragments on the next tap."""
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


def review_collision_key(long):
    from .review import review_collision_skew
    b = Builder("review_collision_key", "the crafted collisions of review_collision_skew "
                "and review_collision_refusals under a committed fragment key", 212, long)
    b.setup(hold_us=60, reasm_us=100)
    key = host_fragment_key()
    commit_time = write_fragment_key(b, key)
    # The long burst holds 80 later fragments of one datagram, 240 cells, which fill a pool
    # under any key, so the long variant replays the short traffic too.
    parts = [review_collision_skew(False), review_collision_refusals(False)]
    crafted = _colliding_set(8 + 4 * (15 + REFUSAL_EXTRA))
    hashes = [parse(d.piece(8, 8), Config(frag_key=key)).frag_hash for d in crafted]
    spread = [sum(h & 3 == owner for h in hashes) for owner in range(4)]
    assert len(set(hashes)) == len(hashes) and min(spread) > 0
    b.scenario.notes = [
        "The host writes FRAG_KEY0 to FRAG_KEY10 with a key other than the reset value and "
        "commits. Then",
        "the frames of review_collision_skew and of review_collision_refusals follow "
        "unchanged, crafted",
        "for one fragment hash under the reset key. Under the new key their %d datagrams "
        "have %d" % (len(crafted), len(set(hashes))),
        "fingerprints and spread over the owners as %s, so no owner meets a run of bank "
        "hits," % ", ".join(str(n) for n in spread),
        "every tap keeps its line rate and no fragment is refused. Nothing is optional: "
        "every counter is",
        "exact, CONTEXT_REFUSALS and the admission drops zero among them.",
    ]
    offset = commit_time + 40 * US - TRAFFIC_START
    for part in parts:
        first = min(frame.time for frame in part.frames)
        shift = offset + TRAFFIC_START - first
        for frame in part.frames:
            b.send(frame.tap, frame.data, frame.time + shift, frame.label)
        offset = max(b.next_free) + 120 * US - TRAFFIC_START
    return b.finish()


KEY_SCENARIOS = [key_commit, key_procedure, key_reset, review_collision_refusals,
                 review_collision_key]


SCENARIOS = [line_rate_min, skew_530, skew_small, reorder_taps, flow_order, flags,
             ipv6_chains, collisions, tap_loss, commit, drain, reset_core, reset_tx,
             reset_rx, reset_spi, mac_errors, tool_disable] + SWITCH_SCENARIOS


def all_scenarios():
    # imported here because the review module imports this one
    from .design import DESIGN_SCENARIOS
    from .review import REVIEW_SCENARIOS
    from .tags import TAG_SCENARIOS
    return SCENARIOS + REVIEW_SCENARIOS + DESIGN_SCENARIOS + TAG_SCENARIOS + KEY_SCENARIOS


def generate(function, long, out):
    scenario = function(long)
    result = broker.run(scenario)
    scenario.end = result.end
    _apply_floors(scenario, result)
    _check_unique(result)
    if getattr(scenario, "switch", None):
        _note_switch(scenario, result)
    if getattr(scenario, "stall_discards", None) is not None:
        _note_stall_discards(scenario, result)
    folder = os.path.join(out, scenario.name)
    os.makedirs(folder, exist_ok=True)
    write_stimulus(scenario, os.path.join(folder, "stimulus.txt"), GENERATOR)
    write_expected(scenario, result, os.path.join(folder, "expected.txt"), GENERATOR)
    return scenario, result


def _apply_floors(scenario, result):
    """Raise the lower bounds of counters that the traffic itself forces."""
    for counter, floor in getattr(scenario, "floors", {}).items():
        low, high = result.counters[counter]
        if high is not None and floor > high:
            raise RuntimeError("floor %d of %s above its bound %d" % (floor, counter, high))
        result.counters[counter] = (max(low, floor), high)


def _check_unique(result):
    seen = set()
    for output in result.outputs:
        key = (output.tool, output.sent)
        if key in seen:
            raise RuntimeError("two expected frames at tool %d are identical" % output.tool)
        seen.add(key)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m npbmodel.gen")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--long", action="store_true", help="release-length variants")
    parser.add_argument("--only", nargs="*", help="scenario names")
    args = parser.parse_args(argv)
    for function in all_scenarios():
        if args.only and function.__name__ not in args.only:
            continue
        scenario, result = generate(function, args.long, args.out)
        expected = len(result.outputs)
        optional = sum(o.optional for o in result.outputs)
        print("%-14s %5d frames in, %5d out (%d optional), end %d us" % (
            scenario.name, len(scenario.frames), expected, optional, scenario.end // US))
    return 0


if __name__ == "__main__":
    sys.exit(main())
