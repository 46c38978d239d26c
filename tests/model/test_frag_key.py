import pytest

from npbmodel import broker, regs
from npbmodel import packet as pk
from npbmodel.parser import Config, parse
from npbmodel.scenario import Reset, Scenario
from npbmodel.toeplitz import FRAG_KEY, key_registers

US = 1000

# A fragment key other than the reset value, and the hashes of two fragment tuples under
# it, worked out bit by bit by reference() below.
TEST_KEY = bytes.fromhex("3c8a17e5d2916f40b7a35e0c981d24fb6e02c7a9514be8f3"
                         "190d7c62a4f05b8e2d73c619e0a84f57c1365d9a")
SRC4, DST4 = pk.ipv4("192.0.2.17"), pk.ipv4("198.51.100.200")
IDENT4 = 0x4D2E
HASH4 = 0x9813D172                  # 0x6171EA3D under the reset key
SRC6, DST6 = pk.ipv6("2001:db8::17"), pk.ipv6("2001:db8:ffff::c8")
IDENT6 = 0x89ABCDEF
HASH6 = 0x378AF8D9                  # 0x6DACB896 under the reset key


def reference(key, data):
    """Toeplitz hash from bit strings, apart from the model's own code."""
    key_bits = "".join(format(b, "08b") for b in key)
    data_bits = "".join(format(b, "08b") for b in data)
    result = 0
    for j, bit in enumerate(data_bits):
        if bit == "1":
            result ^= int(key_bits[j:j + 32], 2)
    return result


def ipv4_fragment(ident=IDENT4, src=SRC4, start=0, seed=0):
    data = pk.udp(1000, 2000, pk.pattern(184, seed), src, DST4)
    datagram = pk.Ipv4Datagram(src, DST4, pk.PROTO_UDP, ident, data)
    return [pk.ethernet_ip(p, 4) for p in datagram.fragments([96, 96])][start]


def ipv6_fragment():
    data = pk.tcp(1000, 2000, pk.pattern(172))
    datagram = pk.Ipv6Datagram(SRC6, DST6, pk.PROTO_TCP, IDENT6, data)
    return pk.ethernet_ip(datagram.fragments([96, len(data) - 96])[1], 6)


def test_reference_matches_the_published_example():
    addresses = pk.ipv4("66.9.149.187") + pk.ipv4("161.142.100.80")
    assert reference(FRAG_KEY, addresses) == 0x323E8FC2


@pytest.mark.parametrize("key, hash4, hash6", [(TEST_KEY, HASH4, HASH6),
                                               (FRAG_KEY, 0x6171EA3D, 0x6DACB896)])
def test_fragment_hash_known_answers(key, hash4, hash6):
    tuple4 = SRC4 + DST4 + bytes([pk.PROTO_UDP]) + IDENT4.to_bytes(2, "big")
    tuple6 = SRC6 + DST6 + bytes([pk.PROTO_TCP]) + IDENT6.to_bytes(4, "big")
    assert reference(key, tuple4) == hash4
    assert reference(key, tuple6) == hash6

    config = Config(frag_key=key)
    v4, v6 = parse(ipv4_fragment(), config), parse(ipv6_fragment(), config)
    assert v4.kind == "ipv4" and v4.fragment and v4.frag_tuple == tuple4
    assert v6.kind == "ipv6" and v6.fragment and v6.frag_tuple == tuple6
    assert (v4.frag_hash, v6.frag_hash) == (hash4, hash6)
    assert (v4.owner, v4.fingerprint) == (hash4 & 3, hash4 >> 2)


def test_fragment_key_leaves_the_flow_hash_alone():
    first = ipv4_fragment()
    assert parse(first, Config(frag_key=TEST_KEY)).flow_hash == parse(first).flow_hash


def test_config_copy_keeps_the_fragment_key():
    copied = Config(frag_key=TEST_KEY).copy()
    assert copied.frag_key == TEST_KEY
    assert Config().frag_key == FRAG_KEY


def frag_key_writes(s, time, key=TEST_KEY, commit=True):
    for word, value in enumerate(key_registers(key)):
        s.write(time + 12 * US * word, regs.frag_key_register(word), value)
    if commit:
        s.write(time + 140 * US, regs.COMMIT, 1)


def moved_datagram():
    """An identification whose owner under TEST_KEY is not its owner under the reset key."""
    ident = 1
    while True:
        frame = ipv4_fragment(ident=ident)
        old, new = parse(frame).owner, parse(frame, Config(frag_key=TEST_KEY)).owner
        if old != new:
            return ident, old, new
        ident += 1


def owner_fragments(result):
    return [result.counters[("owner", o, "FRAGMENTS_IN")][0] for o in range(4)]


def run_one(s, ident, time):
    s.frame(0, time, ipv4_fragment(ident=ident, start=0))
    s.frame(0, time + 20 * US, ipv4_fragment(ident=ident, start=1))
    return broker.run(s)


def test_registers_and_version():
    assert regs.FRAG_KEY_BASE == 0x0040
    assert [regs.frag_key_register(w) for w in (0, 10)] == [0x0040, 0x004A]
    assert regs.VERSION_VALUE == 0x00020004


def test_frag_key_reads_as_zero():
    model = broker.Broker(Scenario("unit", "unit"))
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US)
    for access in s.accesses:
        model._apply_write(access)
    assert all(model.read_register(regs.frag_key_register(w)) == 0 for w in range(11))
    assert model.config.frag_key == TEST_KEY
    assert model.read_register(regs.VERSION) == 0x00020004
    assert model.read_register(regs.KEY_BASE) == key_registers(FRAG_KEY)[0]


def test_commit_moves_fragments_to_the_new_owner():
    ident, old, new = moved_datagram()
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US)
    result = run_one(s, ident, 400 * US)
    assert owner_fragments(result)[new] == 2 and owner_fragments(result)[old] == 0


def test_write_without_commit_keeps_the_active_key():
    ident, old, new = moved_datagram()
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US, commit=False)
    result = run_one(s, ident, 400 * US)
    assert owner_fragments(result)[old] == 2 and owner_fragments(result)[new] == 0


def test_core_reset_keeps_the_fragment_key():
    ident, old, new = moved_datagram()
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US)
    s.resets.append(Reset("core", 250 * US, 2 * US))
    result = run_one(s, ident, 400 * US)
    assert owner_fragments(result)[new] == 2 and owner_fragments(result)[old] == 0


def test_core_reset_loads_the_written_key():
    # the reset stream loads the registers, so a key written without COMMIT is active after it
    ident, old, new = moved_datagram()
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US, commit=False)
    s.resets.append(Reset("core", 250 * US, 2 * US))
    result = run_one(s, ident, 400 * US)
    assert owner_fragments(result)[new] == 2 and owner_fragments(result)[old] == 0


def test_core_reset_still_resets_the_host_key():
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US)
    s.write(170 * US, regs.KEY_BASE, 0x01020304)
    s.write(190 * US, regs.COMMIT, 1)
    s.resets.append(Reset("core", 250 * US, 2 * US))
    s.frame(0, 400 * US, ipv4_fragment(start=0))
    model = broker.Broker(s)
    model.run()
    assert model.config.key == Config().key
    assert model.config.frag_key == TEST_KEY
    assert model.shadow_frag_key == key_registers(TEST_KEY)


def test_fragment_key_commit_during_a_fragment_is_refused():
    s = Scenario("unit", "unit")
    frag_key_writes(s, 10 * US, commit=False)
    s.write(250 * US, regs.COMMIT, 1)
    s.frame(0, 250 * US + 500, ipv4_fragment())
    s.frame(0, 270 * US, ipv4_fragment(start=1))
    with pytest.raises(broker.Ambiguous):
        broker.run(s)
