import pytest

from npbmodel import packet as pk
from npbmodel.toeplitz import (DEFAULT_KEY, RSS_KEY_40, key_from_registers, key_registers,
                               solve_kernel, toeplitz, window_matrix)

# Figures of the RSS verification suite (Intel 82599 10 GbE Controller Datasheet,
# section 7.1.2.8.3): destination, source, destination port, source port, hash of the
# addresses alone and hash with ports. The hash input is source, destination, source
# port, destination port.
IPV4_CASES = [
    ("161.142.100.80", "66.9.149.187", 1766, 2794, 0x323E8FC2, 0x51CCC178),
    ("65.69.140.83", "199.92.111.2", 4739, 14230, 0xD718262A, 0xC626B0EA),
    ("12.22.207.184", "24.19.198.95", 38024, 12898, 0xD2D0A5DE, 0x5C2B394A),
    ("209.142.163.6", "38.27.205.30", 2217, 48228, 0x82989176, 0xAFC7327F),
    ("202.188.127.2", "153.39.163.191", 1303, 44251, 0x5D1809C5, 0x10E828A2),
]
IPV6_CASES = [
    ("3ffe:2501:200:3::1", "3ffe:2501:200:1fff::7", 1766, 2794, 0x2CC18CD5, 0x40207D3D),
    ("ff02::1", "3ffe:501:8::260:97ff:fe40:efab", 4739, 14230, 0x0F0C461C, 0xDDE51BBF),
    ("fe80::200:f8ff:fe21:67cf", "3ffe:1900:4545:3:200:f8ff:fe21:67cf", 38024, 44251,
     0x4B61E985, 0x02D1FEEF),
]


def _inputs(cases, address):
    for dst, src, dport, sport, addr_hash, port_hash in cases:
        addresses = address(src) + address(dst)
        ports = sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
        yield addresses, addr_hash
        yield addresses + ports, port_hash


ALL = list(_inputs(IPV4_CASES, pk.ipv4)) + list(_inputs(IPV6_CASES, pk.ipv6))


def test_key_bytes():
    assert DEFAULT_KEY.hex() == ("6d5a56da255b0ec24167253d43a38fb0d0ca2bcb"
                                 "ae7b30b477cb2da38030f20c6a42b73bbeac01fa6d5a56da")


@pytest.mark.parametrize("data,expected", ALL)
def test_published_examples(data, expected):
    assert toeplitz(RSS_KEY_40, data) == expected
    assert toeplitz(DEFAULT_KEY, data) == expected


def test_wrong_key_byte_is_detected():
    for index in (0, 17, 35):
        bad = bytearray(DEFAULT_KEY)
        bad[index] ^= 0x01
        mismatches = sum(toeplitz(bytes(bad), d) != e for d, e in ALL)
        assert mismatches > 0


def test_last_input_bits_reach_key_end():
    # bit 295 alone selects K[295..326]; typed in from the key by hand
    assert toeplitz(DEFAULT_KEY, bytes(36) + b"\x01") == 0x5600FD36
    assert toeplitz(DEFAULT_KEY, bytes(36) + b"\x7f") == 0xB0C8A888
    bits = "".join(f"{b:08b}" for b in DEFAULT_KEY)
    for j in range(288, 296):
        data = bytearray(37)
        data[j >> 3] = 0x80 >> (j & 7)
        assert toeplitz(DEFAULT_KEY, bytes(data)) == int(bits[j:j + 32], 2)


def test_short_key_refused_for_ipv6_tuple():
    with pytest.raises(ValueError):
        toeplitz(RSS_KEY_40, bytes(37))


def test_key_registers_round_trip():
    words = key_registers(DEFAULT_KEY)
    assert len(words) == 11
    assert words[0] == 0x6D5A56DA and words[10] == 0x6D5A56DA
    assert words[1] == 0x255B0EC2
    assert key_from_registers(words) == DEFAULT_KEY


def test_linear_collision_solver():
    columns = window_matrix(DEFAULT_KEY, 48)
    chosen = solve_kernel(columns, 0xFFFFFFFF)
    assert chosen
    delta = bytearray(6)
    for j in chosen:
        delta[j >> 3] |= 0x80 >> (j & 7)
    assert toeplitz(DEFAULT_KEY, bytes(delta)) == 0
    assert solve_kernel(window_matrix(DEFAULT_KEY, 8), 0xFFFFFFFF) is None
