import struct
import zlib
from dataclasses import dataclass, field

MIN_FRAME = 64
MAX_FRAME = 2000

TPID_CTAG = 0x8100
TPID_STAG = 0x88A8
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_ARP = 0x0806

PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_SCTP = 132
PROTO_ICMPV6 = 58
PROTO_NONE = 59

EXT_HOP = 0
EXT_ROUTING = 43
EXT_FRAGMENT = 44
EXT_AH = 51
EXT_DEST = 60
EXT_MOBILITY = 135
EXT_HIP = 139
EXT_SHIM6 = 140


# CHECKSUMS

def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def inet_checksum(data):
    data = bytes(data)
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


_CRC32C_TABLE = []
for _n in range(256):
    _c = _n
    for _ in range(8):
        _c = (_c >> 1) ^ 0x82F63B78 if _c & 1 else _c >> 1
    _CRC32C_TABLE.append(_c)


def crc32c(data):
    crc = 0xFFFFFFFF
    for b in bytes(data):
        crc = _CRC32C_TABLE[(crc ^ b) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


# ADDRESSES

def mac(text):
    if isinstance(text, (bytes, bytearray)):
        return bytes(text)
    return bytes(int(x, 16) for x in text.split(":"))


def ipv4(text):
    if isinstance(text, (bytes, bytearray)):
        return bytes(text)
    if isinstance(text, int):
        return text.to_bytes(4, "big")
    return bytes(int(x) for x in text.split("."))


def ipv6(text):
    if isinstance(text, (bytes, bytearray)):
        return bytes(text)
    if isinstance(text, int):
        return text.to_bytes(16, "big")
    head, _, tail = text.partition("::")
    left = [int(x, 16) for x in head.split(":") if x]
    right = [int(x, 16) for x in tail.split(":") if x]
    if "::" not in text:
        right = []
    words = left + [0] * (8 - len(left) - len(right)) + right
    return b"".join(w.to_bytes(2, "big") for w in words)


# TRANSPORT

def _pseudo_header(src, dst, proto, length):
    if len(src) == 4:
        return src + dst + struct.pack("!BBH", 0, proto, length)
    return src + dst + struct.pack("!IxxxB", length, proto)


def tcp(sport, dport, payload=b"", seq=1, ack=0, flags=0x18, window=8192,
        src=None, dst=None):
    header = struct.pack("!HHIIBBHHH", sport, dport, seq, ack, 5 << 4, flags,
                         window, 0, 0)
    segment = header + bytes(payload)
    if src is not None:
        check = inet_checksum(_pseudo_header(src, dst, PROTO_TCP, len(segment)) + segment)
        segment = segment[:16] + struct.pack("!H", check) + segment[18:]
    return segment


def udp(sport, dport, payload=b"", src=None, dst=None):
    length = 8 + len(payload)
    segment = struct.pack("!HHHH", sport, dport, length, 0) + bytes(payload)
    if src is not None:
        check = inet_checksum(_pseudo_header(src, dst, PROTO_UDP, length) + segment)
        segment = segment[:6] + struct.pack("!H", check or 0xFFFF) + segment[8:]
    return segment


def icmp(kind=8, code=0, ident=1, seq=1, payload=b""):
    body = struct.pack("!BBHHH", kind, code, 0, ident, seq) + bytes(payload)
    check = inet_checksum(body)
    return body[:2] + struct.pack("!H", check) + body[4:]


def icmpv6(kind=128, code=0, ident=1, seq=1, payload=b"", src=None, dst=None):
    body = struct.pack("!BBHHH", kind, code, 0, ident, seq) + bytes(payload)
    if src is not None:
        check = inet_checksum(_pseudo_header(src, dst, PROTO_ICMPV6, len(body)) + body)
        body = body[:2] + struct.pack("!H", check) + body[4:]
    return body


def sctp(sport, dport, payload=b"", tag=0x1234):
    chunk = struct.pack("!BBH", 0, 3, 4 + len(payload)) + bytes(payload)
    chunk += b"\x00" * (-len(chunk) % 4)
    packet = struct.pack("!HHII", sport, dport, tag, 0) + chunk
    check = crc32c(packet)
    return packet[:8] + struct.pack("<I", check) + packet[12:]


TRANSPORT_HEADER = {PROTO_TCP: 20, PROTO_UDP: 8, PROTO_SCTP: 12, PROTO_ICMP: 8,
                    PROTO_ICMPV6: 8}


def pattern(length, seed=0):
    return bytes((seed * 7 + i * 13 + (i >> 8)) & 0xFF for i in range(length))


# IPV4

def ipv4_header(src, dst, proto, payload_length, ident=0, offset=0, more=False,
                dont_fragment=False, ttl=64, tos=0, options=b""):
    options = bytes(options)
    if len(options) % 4:
        raise ValueError("IPv4 options must fill whole words")
    ihl = 5 + len(options) // 4
    if ihl > 15:
        raise ValueError("IPv4 options longer than 40 bytes")
    if offset % 8:
        raise ValueError("fragment offset must be a multiple of 8 bytes")
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more else 0) | (offset // 8)
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, tos, ihl * 4 + payload_length,
                         ident, flags, ttl, proto, 0, ipv4(src), ipv4(dst)) + options
    check = inet_checksum(header)
    return header[:10] + struct.pack("!H", check) + header[12:]


@dataclass
class Ipv4Datagram:
    src: bytes
    dst: bytes
    proto: int
    ident: int
    data: bytes                     # transport header and payload
    options: bytes = b""
    ttl: int = 64

    def packet(self, ttl=None):
        return ipv4_header(self.src, self.dst, self.proto, len(self.data), self.ident,
                           ttl=self.ttl if ttl is None else ttl,
                           options=self.options) + self.data

    def fragment(self, start, length, more=None, ttl=None, data=None):
        """One fragment covering data bytes start..start+length-1.

        more defaults to whether the piece ends before the datagram does. data
        replaces the piece's bytes, to build overlaps whose contents differ.
        """
        if more is None:
            more = start + length < len(self.data)
        piece = self.data[start:start + length] if data is None else bytes(data)
        if len(piece) != length:
            raise ValueError("fragment runs past the datagram")
        # options are copied into every fragment here, as if each had the copy bit
        return ipv4_header(self.src, self.dst, self.proto, length, self.ident,
                           offset=start, more=more,
                           ttl=self.ttl if ttl is None else ttl,
                           options=self.options) + piece

    def fragments(self, sizes):
        pieces, start = [], 0
        for size in sizes:
            pieces.append(self.fragment(start, size))
            start += size
        if start != len(self.data):
            raise ValueError("sizes do not cover the datagram")
        return pieces


# IPV6

def ipv6_header(src, dst, next_header, payload_length, hop_limit=64, flow_label=0,
                traffic_class=0):
    first = (6 << 28) | (traffic_class << 20) | flow_label
    return struct.pack("!IHBB16s16s", first, payload_length, next_header, hop_limit,
                       ipv6(src), ipv6(dst))


def ext_options(next_header, length=8, fill=0):
    """Hop-by-Hop or Destination Options header of length bytes, one PadN option."""
    if length % 8 or length < 8:
        raise ValueError("options header length must be a multiple of 8")
    return bytes([next_header, length // 8 - 1, 1, length - 4]) + bytes([fill]) * (length - 4)


def ext_routing(next_header, segments=1, routing_type=0, left=0):
    body = struct.pack("!BBBB", next_header, 2 * segments, routing_type, left)
    body += b"\x00" * 4
    for k in range(segments):
        body += ipv6("2001:db8::%x" % (k + 1))
    return body


def ext_fragment(next_header, offset, more, ident):
    if offset % 8:
        raise ValueError("fragment offset must be a multiple of 8 bytes")
    return struct.pack("!BBHI", next_header, 0, offset | (1 if more else 0), ident)


def ext_ah(next_header, icv_words=3, spi=0x100, seq=1):
    payload_len = 1 + icv_words                # AH length is in 4-byte words minus 2
    header = struct.pack("!BBHII", next_header, payload_len, 0, spi, seq)
    return header + b"\xA5" * (4 * icv_words)


def ext_generic(kind, next_header, length=8):
    """Mobility, HIP or Shim6 header, length in 8-byte units as for options."""
    return bytes([next_header, length // 8 - 1]) + b"\x00" * (length - 2)


def build_ext(kind, next_header, **args):
    if kind in (EXT_HOP, EXT_DEST):
        return ext_options(next_header, **args)
    if kind == EXT_ROUTING:
        return ext_routing(next_header, **args)
    if kind == EXT_AH:
        return ext_ah(next_header, **args)
    if kind in (EXT_MOBILITY, EXT_HIP, EXT_SHIM6):
        return ext_generic(kind, next_header, **args)
    raise ValueError("unknown extension header %d" % kind)


def ext_chain(kinds, last):
    """Chain of extension headers. kinds is a list of (kind, args) or bare kinds."""
    items = [(k, {}) if isinstance(k, int) else (k[0], dict(k[1])) for k in kinds]
    chain = b""
    for index, (kind, args) in enumerate(items):
        following = items[index + 1][0] if index + 1 < len(items) else last
        chain += build_ext(kind, following, **args)
    first = items[0][0] if items else last
    return first, chain


def ipv6_packet(src, dst, upper_proto, upper, ext=(), hop_limit=64, flow_label=0):
    first, chain = ext_chain(ext, upper_proto)
    body = chain + bytes(upper)
    return ipv6_header(src, dst, first, len(body), hop_limit, flow_label) + body


@dataclass
class Ipv6Datagram:
    src: bytes
    dst: bytes
    upper_proto: int
    ident: int
    data: bytes                     # upper-layer header and payload
    unfragmentable: tuple = ()      # headers before the Fragment header
    fragmentable: tuple = ()        # headers after it, inside the first fragment
    hop_limit: int = 64

    def _fragmentable_bytes(self):
        first, chain = ext_chain(self.fragmentable, self.upper_proto)
        return first, chain + self.data

    @property
    def payload(self):
        return self._fragmentable_bytes()[1]

    @property
    def fragment_next_header(self):
        return self._fragmentable_bytes()[0]

    def fragment(self, start, length, more=None, hop_limit=None, data=None,
                 extra_unfragmentable=None):
        next_header, payload = self._fragmentable_bytes()
        if more is None:
            more = start + length < len(payload)
        piece = payload[start:start + length] if data is None else bytes(data)
        if len(piece) != length:
            raise ValueError("fragment runs past the datagram")
        unfrag = self.unfragmentable if extra_unfragmentable is None else extra_unfragmentable
        first, chain = ext_chain(unfrag, EXT_FRAGMENT)
        body = chain + ext_fragment(next_header, start, more, self.ident) + piece
        return ipv6_header(self.src, self.dst, first, len(body),
                           self.hop_limit if hop_limit is None else hop_limit) + body

    def fragments(self, sizes):
        pieces, start = [], 0
        for size in sizes:
            pieces.append(self.fragment(start, size))
            start += size
        if start != len(self.payload):
            raise ValueError("sizes do not cover the datagram")
        return pieces


# ETHERNET

def ethernet(dst, src, ethertype, payload, vlans=(), pad=True, good_fcs=True):
    """Frame with FCS. vlans lists (tpid, tci), outer tag first."""
    header = mac(dst) + mac(src)
    for tpid, tci in vlans:
        header += struct.pack("!HH", tpid, tci)
    body = header + struct.pack("!H", ethertype) + bytes(payload)
    if pad and len(body) < MIN_FRAME - 4:
        body += b"\x00" * (MIN_FRAME - 4 - len(body))
    check = fcs(body)
    if not good_fcs:
        check = bytes([check[0] ^ 0xFF]) + check[1:]
    return body + check


def sized_frame(dst, src, size, ethertype=0x88B5, vlans=(), seed=0, good_fcs=True):
    """Non-IP frame of exactly size bytes with FCS (runts and giants included)."""
    header = 14 + 4 * len(vlans)
    if size < header + 4:
        raise ValueError("frame too short for its header")
    return ethernet(dst, src, ethertype, pattern(size - header - 4, seed), vlans,
                    pad=False, good_fcs=good_fcs)


def ethernet_ip(payload, version, vlans=(), dst="02:00:00:00:00:01",
                src="02:00:00:00:00:02", good_fcs=True, pad=True):
    ethertype = ETH_IPV4 if version == 4 else ETH_IPV6
    return ethernet(dst, src, ethertype, payload, vlans, pad=pad, good_fcs=good_fcs)


def add_outer_tag(frame, tpid, tci):
    """The frame with a tag after its source MAC address and a new FCS over it."""
    body = bytes(frame[:12]) + struct.pack("!HH", tpid, tci) + bytes(frame[12:-4])
    return body + fcs(body)


def pad_ip_to_frame(size, header_bytes, vlans=0):
    """Transport payload length that makes a frame of size bytes."""
    return size - 14 - 4 * vlans - header_bytes - 4
