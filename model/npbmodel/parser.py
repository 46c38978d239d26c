from dataclasses import dataclass, field

from . import packet as pk
from .toeplitz import DEFAULT_KEY, FRAG_KEY, toeplitz

EXTENSION_HEADERS = {pk.EXT_HOP, pk.EXT_ROUTING, pk.EXT_FRAGMENT, pk.EXT_DEST, pk.EXT_AH,
                     pk.EXT_MOBILITY, pk.EXT_HIP, pk.EXT_SHIM6}
PORT_PROTOCOLS = {pk.PROTO_TCP, pk.PROTO_UDP, pk.PROTO_SCTP}
MAX_EXTENSIONS = 6
WALK_WINDOW = 256
VLAN_TPIDS = (pk.TPID_CTAG, pk.TPID_STAG)
MAX_VLANS = 2


def default_map():
    return [n % 4 for n in range(256)]


@dataclass
class Config:
    key: bytes = DEFAULT_KEY
    tool_map: list = field(default_factory=default_map)
    tiny_threshold: int = 0
    frag_key: bytes = FRAG_KEY

    def copy(self):
        return Config(bytes(self.key), list(self.tool_map), self.tiny_threshold,
                      bytes(self.frag_key))


@dataclass
class Parsed:
    kind: str                       # "ipv4", "ipv6" or "nonip"
    vlan_count: int
    ethertype: int
    l3: int
    proto: int = 0
    chain_limit: bool = False
    fragment: bool = False
    first: bool = False
    more: bool = False
    offset: int = 0                 # 8-byte units
    payload_length: int = 0         # fragment data bytes
    frag_distance: int = 0          # IPv6 Fragment header offset, 8-byte units
    frag_next_header: int = 0
    ident: int = 0
    ports: tuple = (0, 0)
    transport_bytes: int = -1       # transport bytes inside a first fragment
    flow_tuple: bytes = b""
    flow_hash: int = 0
    frag_tuple: bytes = b""
    frag_hash: int = 0
    extensions: int = 0

    @property
    def owner(self):
        return self.frag_hash & 3

    @property
    def fingerprint(self):
        return self.frag_hash >> 2

    @property
    def context_key(self):
        # The hash is part of it, so after a fragment key change a datagram's later
        # fragments open a context of their own, as they do at the owner.
        return (self.kind, self.frag_tuple, self.frag_hash)

    @property
    def units(self):
        """Range of the fragment in 8-byte units, end exclusive."""
        return self.offset, self.offset + (self.payload_length + 7) // 8

    def tiny(self, threshold):
        if not self.fragment:
            return False
        if self.first:
            need = pk.TRANSPORT_HEADER.get(self.proto, 0)
            if need and self.transport_bytes < need:
                return True
        return self.more and threshold != 0 and self.payload_length < threshold


def sort_pair(a, b, pa=0, pb=0):
    if a > b or (a == b and pa > pb):
        return b, a, pb, pa
    return a, b, pa, pb


def flow_tuple_ip(src, dst, proto, sport, dport):
    a, b, pa, pb = sort_pair(bytes(src), bytes(dst), sport, dport)
    return a + b + bytes([proto]) + pa.to_bytes(2, "big") + pb.to_bytes(2, "big")


def flow_tuple_mac(dst, src, ethertype):
    a, b, _, _ = sort_pair(bytes(src), bytes(dst))
    return a + b + ethertype.to_bytes(2, "big")


def parse(frame, config=None):
    """Parse a frame (FCS included) as the parser does, hashes included."""
    config = config or Config()
    data = bytes(frame[:-4])
    size = len(data)

    # VLAN TAGS
    position, vlans = 12, 0
    ethertype = int.from_bytes(data[12:14], "big")
    while ethertype in VLAN_TPIDS and vlans < MAX_VLANS and size >= position + 6:
        vlans += 1
        position += 4
        ethertype = int.from_bytes(data[position:position + 2], "big")
    l3 = position + 2
    result = Parsed("nonip", vlans, ethertype, l3)

    if ethertype == pk.ETH_IPV4:
        _ipv4(data, result)
    elif ethertype == pk.ETH_IPV6:
        _ipv6(data, result)

    # HASHES
    if result.kind == "nonip":
        result.flow_tuple = flow_tuple_mac(data[0:6], data[6:12], ethertype)
    elif not result.fragment or result.first:
        src, dst = _addresses(data, result)
        result.flow_tuple = flow_tuple_ip(src, dst, result.proto, *result.ports)
    if result.flow_tuple:
        result.flow_hash = toeplitz(config.key, result.flow_tuple)
    if result.fragment:
        result.frag_hash = toeplitz(config.frag_key, result.frag_tuple)
    return result


def _addresses(data, result):
    l3 = result.l3
    if result.kind == "ipv4":
        return data[l3 + 12:l3 + 16], data[l3 + 16:l3 + 20]
    return data[l3 + 8:l3 + 24], data[l3 + 24:l3 + 40]


def _ports(data, result, upper):
    if result.proto in PORT_PROTOCOLS and upper + 4 <= len(data):
        result.ports = (int.from_bytes(data[upper:upper + 2], "big"),
                        int.from_bytes(data[upper + 2:upper + 4], "big"))


def _ipv4(data, result):
    l3 = result.l3
    if len(data) < l3 + 20 or data[l3] >> 4 != 4:
        return
    ihl = (data[l3] & 15) * 4
    if ihl < 20 or len(data) < l3 + ihl:
        return
    result.kind = "ipv4"
    result.proto = data[l3 + 9]
    total = int.from_bytes(data[l3 + 2:l3 + 4], "big")
    flags = int.from_bytes(data[l3 + 6:l3 + 8], "big")
    result.ident = int.from_bytes(data[l3 + 4:l3 + 6], "big")
    result.more = bool(flags & 0x2000)
    result.offset = flags & 0x1FFF
    result.fragment = result.more or result.offset != 0
    result.first = result.offset == 0
    upper = l3 + ihl
    if result.fragment:
        result.payload_length = max(total - ihl, 0)
        result.transport_bytes = result.payload_length
        result.frag_tuple = (data[l3 + 12:l3 + 20] + bytes([result.proto])
                             + result.ident.to_bytes(2, "big"))
    if not result.fragment or result.first:
        _ports(data, result, upper)


def _ipv6(data, result):
    l3 = result.l3
    if len(data) < l3 + 40 or data[l3] >> 4 != 6:
        return
    result.kind = "ipv6"
    payload_length = int.from_bytes(data[l3 + 4:l3 + 6], "big")
    limit = min(WALK_WINDOW, len(data))
    next_header = data[l3 + 6]
    position = l3 + 40
    count = 0
    fragment_at = None
    while next_header in EXTENSION_HEADERS:
        if count == MAX_EXTENSIONS or position + 2 > limit:
            result.chain_limit = True
            break
        if next_header == pk.EXT_FRAGMENT:
            length = 8
        elif next_header == pk.EXT_AH:
            length = (data[position + 1] + 2) * 4
        else:
            length = (data[position + 1] + 1) * 8
        if position + length > limit:
            result.chain_limit = True
            break
        count += 1
        header, following = position, data[position]
        position += length
        if next_header == pk.EXT_FRAGMENT and fragment_at is None:
            word = int.from_bytes(data[header + 2:header + 4], "big")
            offset, more = word >> 3, bool(word & 1)
            if offset or more:
                fragment_at = header
                result.offset, result.more = offset, more
                result.frag_next_header = following
                result.ident = int.from_bytes(data[header + 4:header + 8], "big")
                if offset:
                    next_header = following
                    break
        next_header = following
    result.extensions = count
    result.proto = next_header
    # A walk that stops at the bound after the Fragment header of a first fragment (offset
    # 0, M set) still gives a first fragment, so its later fragments find it at the owner.
    if fragment_at is not None:
        result.fragment = True
        result.first = result.offset == 0
        result.frag_distance = (fragment_at - l3) // 8
        result.payload_length = max(payload_length - (fragment_at + 8 - l3 - 40), 0)
        result.transport_bytes = result.payload_length - (position - fragment_at - 8)
        result.frag_tuple = (data[l3 + 8:l3 + 40] + bytes([result.frag_next_header])
                             + result.ident.to_bytes(4, "big"))
    if result.chain_limit:
        result.ports = (0, 0)
        return
    if not result.fragment or result.first:
        _ports(data, result, position)
