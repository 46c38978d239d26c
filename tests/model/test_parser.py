import pytest

from npbmodel import packet as pk
from npbmodel.parser import Config, parse
from npbmodel.toeplitz import DEFAULT_KEY, FRAG_KEY, toeplitz

SRC4, DST4 = pk.ipv4("161.142.100.80"), pk.ipv4("66.9.149.187")
SRC6, DST6 = pk.ipv6("3ffe:2501:200:3::1"), pk.ipv6("3ffe:2501:200:1fff::7")


def tcp4(src=SRC4, dst=DST4, sport=1766, dport=2794, vlans=(), options=b""):
    segment = pk.tcp(sport, dport, b"data", src=src, dst=dst)
    packet = pk.ipv4_header(src, dst, pk.PROTO_TCP, len(segment), options=options) + segment
    return pk.ethernet_ip(packet, 4, vlans=vlans)


def test_ipv4_tuple_layout_and_hash():
    result = parse(tcp4())
    assert result.kind == "ipv4" and not result.fragment
    # lower address first, ports follow their addresses
    expected = bytes([66, 9, 149, 187, 161, 142, 100, 80, 6]) + bytes.fromhex("0aea06e6")
    assert result.flow_tuple == expected
    assert result.flow_hash == toeplitz(DEFAULT_KEY, expected)


def test_both_directions_share_a_tuple():
    forward = parse(tcp4())
    backward = parse(tcp4(DST4, SRC4, 2794, 1766))
    assert forward.flow_tuple == backward.flow_tuple
    same = parse(tcp4(SRC4, SRC4, 9000, 80))
    assert same.flow_tuple[8:] == bytes([6]) + (80).to_bytes(2, "big") + (9000).to_bytes(2, "big")


@pytest.mark.parametrize("tags", [(), ((0x8100, 5),), ((0x88A8, 5), (0x8100, 7)),
                                  ((0x8100, 5), (0x88A8, 7))])
def test_vlan_tags(tags):
    result = parse(tcp4(vlans=tags))
    assert result.vlan_count == len(tags)
    assert result.l3 == 14 + 4 * len(tags)
    assert result.kind == "ipv4"
    assert result.flow_tuple == parse(tcp4()).flow_tuple


def test_third_tag_is_not_walked():
    frame = tcp4(vlans=((0x8100, 1), (0x8100, 2), (0x8100, 3)))
    result = parse(frame)
    assert result.kind == "nonip" and result.ethertype == 0x8100
    assert len(result.flow_tuple) == 14


def test_ipv4_options_move_the_ports():
    result = parse(tcp4(options=b"\x94\x04\x00\x00" + b"\x01\x01\x01\x00"))
    assert result.ports == (1766, 2794)
    assert result.flow_tuple == parse(tcp4()).flow_tuple


def test_tool_map_lookup():
    config = Config()
    config.tool_map = [(n * 3 + 1) % 4 for n in range(256)]
    result = parse(tcp4(), config)
    assert config.tool_map[result.flow_hash & 0xFF] == (result.flow_hash * 3 + 1) % 4


def test_non_ip_mac_tuple():
    frame = pk.ethernet("02:00:00:00:00:09", "02:00:00:00:00:03", pk.ETH_ARP, b"x" * 28)
    result = parse(frame)
    assert result.kind == "nonip"
    assert result.flow_tuple == bytes.fromhex("020000000003" "020000000009" "0806")
    assert result.flow_hash == toeplitz(DEFAULT_KEY, result.flow_tuple)


def test_truncated_ipv4_is_hashed_on_macs():
    frame = pk.ethernet("02:00:00:00:00:01", "02:00:00:00:00:02", pk.ETH_IPV4,
                        bytes([0x4F]) + bytes(18), pad=False)
    result = parse(frame)
    assert result.kind == "nonip" and result.ethertype == pk.ETH_IPV4


def _datagram4(size=1200, ident=0x4321, proto=pk.PROTO_UDP):
    data = pk.udp(4000, 53, pk.pattern(size - 8))
    return pk.Ipv4Datagram(SRC4, DST4, proto, ident, data)


def test_ipv4_fragment_fields():
    datagram = _datagram4()
    first, middle, last = datagram.fragments([400, 400, 400])
    first = parse(pk.ethernet_ip(first, 4))
    middle = parse(pk.ethernet_ip(middle, 4))
    last = parse(pk.ethernet_ip(last, 4))
    assert first.fragment and first.first and first.more
    assert first.ports == (4000, 53)
    assert first.flow_tuple == parse(pk.ethernet_ip(datagram.packet(), 4)).flow_tuple
    assert middle.fragment and not middle.first and middle.flow_hash == 0
    assert middle.units == (50, 100) and last.units == (100, 150) and not last.more
    tuple_bytes = bytes(SRC4 + DST4) + bytes([17]) + (0x4321).to_bytes(2, "big")
    assert middle.frag_tuple == tuple_bytes == first.frag_tuple
    frag_hash = toeplitz(FRAG_KEY, tuple_bytes)
    assert middle.owner == frag_hash & 3 and middle.fingerprint == frag_hash >> 2


def test_tiny_rules():
    datagram = _datagram4(proto=pk.PROTO_TCP)
    short_first = parse(pk.ethernet_ip(datagram.fragment(0, 16), 4))
    assert short_first.tiny(0)
    whole_first = parse(pk.ethernet_ip(datagram.fragment(0, 24), 4))
    assert not whole_first.tiny(0)
    middle = parse(pk.ethernet_ip(datagram.fragment(24, 64), 4))
    assert not middle.tiny(0) and middle.tiny(65) and not middle.tiny(64)
    last = parse(pk.ethernet_ip(datagram.fragment(1184, 16), 4))
    assert not last.more and not last.tiny(1000)
    udp_first = parse(pk.ethernet_ip(_datagram4().fragment(0, 8), 4))
    assert not udp_first.tiny(0)


def _datagram6(unfragmentable=(pk.EXT_HOP,), fragmentable=(pk.EXT_DEST,), ident=0x11223344):
    data = pk.udp(4000, 53, pk.pattern(800))
    return pk.Ipv6Datagram(SRC6, DST6, pk.PROTO_UDP, ident, data,
                           unfragmentable=unfragmentable, fragmentable=fragmentable)


def test_ipv6_fragment_walk():
    datagram = _datagram6(unfragmentable=(pk.EXT_HOP, pk.EXT_ROUTING))
    first = parse(pk.ethernet_ip(datagram.fragment(0, 400), 6))
    later = parse(pk.ethernet_ip(datagram.fragment(400, len(datagram.payload) - 400), 6))
    assert first.fragment and first.first and first.proto == pk.PROTO_UDP
    assert first.ports == (4000, 53)
    assert first.frag_distance == (8 + 24) // 8 + 5
    assert first.frag_next_header == pk.EXT_DEST == later.frag_next_header
    assert first.transport_bytes == 400 - 8
    assert later.payload_length == len(datagram.payload) - 400
    assert first.frag_tuple == later.frag_tuple
    assert len(first.frag_tuple) * 8 == 296
    assert first.frag_tuple[32] == pk.EXT_DEST
    assert first.frag_tuple[33:] == (0x11223344).to_bytes(4, "big")


def test_ipv6_flow_tuple_of_unfragmented():
    upper = pk.tcp(1766, 2794, b"", src=SRC6, dst=DST6)
    frame = pk.ethernet_ip(pk.ipv6_packet(SRC6, DST6, pk.PROTO_TCP, upper,
                                          ext=(pk.EXT_HOP, pk.EXT_DEST)), 6)
    result = parse(frame)
    assert not result.fragment and not result.chain_limit and result.extensions == 2
    assert result.flow_tuple == SRC6 + DST6 + bytes([6]) + bytes.fromhex("06e60aea")
    assert len(result.flow_tuple) * 8 == 296


def test_ipv6_atomic_fragment_is_unfragmented():
    datagram = _datagram6()
    atomic = pk.ethernet_ip(datagram.fragment(0, len(datagram.payload), more=False), 6)
    result = parse(atomic)
    assert not result.fragment and result.proto == pk.PROTO_UDP and result.ports == (4000, 53)


def test_ipv6_chain_bound_count():
    six = (pk.EXT_HOP, pk.EXT_DEST, pk.EXT_ROUTING, pk.EXT_DEST, pk.EXT_MOBILITY)
    datagram = _datagram6(unfragmentable=six, fragmentable=())
    result = parse(pk.ethernet_ip(datagram.fragment(0, 96), 6))
    assert result.extensions == 6 and result.fragment and not result.chain_limit
    datagram = _datagram6(unfragmentable=six, fragmentable=(pk.EXT_DEST,))
    first = parse(pk.ethernet_ip(datagram.fragment(0, 96), 6))
    # the bound after the Fragment header of a first fragment keeps it a first fragment
    assert first.chain_limit and first.fragment and first.first
    assert first.proto == pk.EXT_DEST and first.ports == (0, 0)
    # a later fragment stops its walk at the Fragment header, inside the bound
    later = parse(pk.ethernet_ip(datagram.fragment(96, 96), 6))
    assert later.fragment and not later.chain_limit
    assert (later.owner, later.fingerprint) == (first.owner, first.fingerprint)
    # the bound reached before the Fragment header leaves the frame unfragmented
    seven = six + (pk.EXT_DEST,)
    datagram = _datagram6(unfragmentable=seven, fragmentable=())
    for offset in (0, 96):
        frame = parse(pk.ethernet_ip(datagram.fragment(offset, 96), 6))
        assert frame.chain_limit and not frame.fragment and frame.proto == pk.EXT_FRAGMENT


def test_ipv6_chain_bound_window():
    big = [(pk.EXT_DEST, {"length": 96}), (pk.EXT_DEST, {"length": 96})]
    datagram = _datagram6(unfragmentable=big, fragmentable=())
    inside = parse(pk.ethernet_ip(datagram.fragment(0, 96), 6))
    assert not inside.chain_limit           # headers end at byte 14 + 40 + 192 + 8 = 254
    big[1] = (pk.EXT_DEST, {"length": 104})
    datagram = _datagram6(unfragmentable=big, fragmentable=())
    outside = parse(pk.ethernet_ip(datagram.fragment(0, 96), 6))
    assert outside.chain_limit and outside.proto == pk.EXT_FRAGMENT and not outside.fragment
    tagged = parse(pk.ethernet_ip(_datagram6(unfragmentable=big[:1] + [(pk.EXT_DEST,
                                  {"length": 96})], fragmentable=()).fragment(0, 96), 6,
                                  vlans=((0x8100, 1),)))
    assert tagged.chain_limit


def test_ipv6_authentication_header_length():
    datagram = _datagram6(unfragmentable=(), fragmentable=((pk.EXT_AH, {"icv_words": 4}),))
    first = parse(pk.ethernet_ip(datagram.fragment(0, 96), 6))
    assert first.proto == pk.PROTO_UDP and first.ports == (4000, 53)
    assert first.transport_bytes == 96 - 28
