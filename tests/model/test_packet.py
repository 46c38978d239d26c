import struct
import zlib

import pytest

from npbmodel import packet as pk


def test_fcs_known_answer():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    frame = pk.ethernet("ff:ff:ff:ff:ff:ff", "02:00:00:00:00:02", pk.ETH_ARP, b"")
    assert len(frame) == 64
    # the CRC of a frame with its FCS leaves the 802.3 residue
    assert zlib.crc32(frame) == 0x2144DF1C
    assert pk.fcs_ok(frame)


def test_bad_fcs():
    frame = pk.ethernet("02:00:00:00:00:01", "02:00:00:00:00:02", pk.ETH_ARP, b"",
                        good_fcs=False)
    assert not pk.fcs_ok(frame)
    assert zlib.crc32(frame) != 0x2144DF1C


def test_sizes():
    assert len(pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 2000)) == 2000
    giant = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 2001)
    assert len(giant) == 2001 and pk.fcs_ok(giant)
    runt = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 60)
    assert len(runt) == 60 and pk.fcs_ok(runt)


def test_double_tagged_full_size():
    packet = pk.ipv4_header("10.0.0.1", "10.0.0.2", pk.PROTO_UDP, 1480) + bytes(1480)
    frame = pk.ethernet_ip(packet, 4, vlans=[(pk.TPID_STAG, 100), (pk.TPID_CTAG, 200)])
    assert len(frame) == 1526
    assert frame[12:14] == b"\x88\xa8" and frame[16:18] == b"\x81\x00"
    assert frame[20:22] == b"\x08\x00"


def test_ipv4_checksum_and_options():
    header = pk.ipv4_header("192.0.2.1", "198.51.100.2", pk.PROTO_TCP, 100,
                            options=b"\x94\x04\x00\x00")
    assert header[0] == 0x46
    assert pk.inet_checksum(header) == 0
    with pytest.raises(ValueError):
        pk.ipv4_header("192.0.2.1", "198.51.100.2", 6, 0, options=b"\x01")


def test_ipv4_fragments():
    src, dst = pk.ipv4("192.0.2.1"), pk.ipv4("198.51.100.2")
    data = pk.udp(1000, 2000, pk.pattern(1192), src, dst)
    datagram = pk.Ipv4Datagram(src, dst, pk.PROTO_UDP, 0x1234, data)
    pieces = datagram.fragments([400, 400, 400])
    assert [len(p) for p in pieces] == [420, 420, 420]
    flags = [struct.unpack("!H", p[6:8])[0] for p in pieces]
    assert flags == [0x2000, 0x2000 | 50, 100]
    assert b"".join(p[20:] for p in pieces) == data
    for piece in pieces:
        assert pk.inet_checksum(piece[:20]) == 0
    with pytest.raises(ValueError):
        datagram.fragment(4, 8)


def test_udp_and_tcp_checksums():
    src, dst = pk.ipv4("192.0.2.1"), pk.ipv4("198.51.100.2")
    segment = pk.udp(1, 2, b"abc", src, dst)
    pseudo = src + dst + bytes([0, 17]) + struct.pack("!H", len(segment))
    assert pk.inet_checksum(pseudo + segment) == 0
    segment = pk.tcp(1, 2, b"abcd", src=src, dst=dst)
    pseudo = src + dst + bytes([0, 6]) + struct.pack("!H", len(segment))
    assert pk.inet_checksum(pseudo + segment) == 0


def test_crc32c_known_answer():
    assert pk.crc32c(b"123456789") == 0xE3069283


def test_ipv6_chain_and_fragments():
    src, dst = pk.ipv6("2001:db8::1"), pk.ipv6("2001:db8::2")
    data = pk.udp(5, 6, pk.pattern(600))
    datagram = pk.Ipv6Datagram(src, dst, pk.PROTO_UDP, 0xABCDEF01, data,
                               unfragmentable=(pk.EXT_HOP, pk.EXT_ROUTING),
                               fragmentable=(pk.EXT_DEST,))
    assert datagram.fragment_next_header == pk.EXT_DEST
    first = datagram.fragment(0, 304)
    assert first[6] == pk.EXT_HOP
    hop = first[40:48]
    assert hop[0] == pk.EXT_ROUTING
    routing = first[48:48 + (first[49] + 1) * 8]
    assert routing[0] == pk.EXT_FRAGMENT and len(routing) == 24
    fragment = first[72:80]
    assert fragment[0] == pk.EXT_DEST
    assert struct.unpack("!H", fragment[2:4])[0] == 1
    assert struct.unpack("!I", fragment[4:8])[0] == 0xABCDEF01
    assert struct.unpack("!H", first[4:6])[0] == len(first) - 40


def test_ah_length():
    ah = pk.ext_ah(pk.PROTO_TCP, icv_words=4)
    assert (ah[1] + 2) * 4 == len(ah) == 28


def test_ipv6_address_text():
    assert pk.ipv6("ff02::1") == bytes([0xff, 2] + [0] * 13 + [1])
    assert pk.ipv6("::") == bytes(16)
