from npbmodel import broker, design, regs
from npbmodel import packet as pk
from npbmodel.scenario import Scenario
from npbmodel.toeplitz import FRAG_KEY, toeplitz

US = 1000
SRC, DST = pk.ipv4("10.7.0.1"), pk.ipv4("10.8.0.2")


def run_frames(frames):
    scenario = Scenario("unit", "unit")
    scenario.write(10 * US, regs.HOLD_TIMEOUT, 100)
    scenario.write(22 * US, regs.REASM_TIMEOUT, 200)
    for tap, time, frame in frames:
        scenario.frame(tap, time, frame)
    model = broker.Broker(scenario)
    return model, model.run()


def run(function):
    scenario = function(False)
    model = broker.Broker(scenario)
    return scenario, model, model.run()


def count(result, kind, index, name):
    low, high = result.counters[(kind, index, name)]
    assert low == high, (kind, index, name, low, high)
    return low


def by_data(result):
    return {output.data: output for output in result.outputs}


def labelled(scenario, result):
    outputs = by_data(result)
    return {frame.label: outputs[frame.data] for frame in scenario.frames if frame.label}


def members(result, output):
    return [result.chains[number] for number in output.chains]


def chain_of(result, outputs):
    """A chain that holds exactly these outputs, in this order."""
    found = [chain for chain in members(result, outputs[0]) if chain == outputs]
    assert found, [len(chain) for chain in members(result, outputs[0])]
    return found[0]


# COVERED ONLY ON THE FIRST TAP

def _owner_of(ident):
    return toeplitz(FRAG_KEY, SRC + DST + bytes([pk.PROTO_UDP]) + ident.to_bytes(2, "big")) & 3


def _datagram(owner):
    ident = next(value for value in range(1, 1 << 16) if _owner_of(value) == owner)
    data = pk.udp(1000, 2000, pk.pattern(184, 5), SRC, DST)
    return pk.Ipv4Datagram(SRC, DST, pk.PROTO_UDP, ident, data)


def _plain(seed):
    upper = pk.udp(1000, 2000, pk.pattern(100, seed), SRC, DST)
    return pk.ethernet_ip(pk.ipv4_header(SRC, DST, pk.PROTO_UDP, len(upper)) + upper, 4)


def test_fragment_from_another_tap_than_the_first_gets_a_mark():
    datagram = _datagram(owner=1)
    first, middle, last = [pk.ethernet_ip(p, 4) for p in datagram.fragments([64, 64, 64])]
    again = pk.ethernet_ip(datagram.fragment(0, 64, ttl=33), 4)
    before, after, follow = _plain(1), _plain(2), _plain(3)
    model, result = run_frames([
        (3, 100 * US, first), (0, 108 * US, before), (0, 110 * US, again),
        (0, 120 * US, middle), (0, 122 * US, after), (3, 130 * US, last),
        (3, 132 * US, follow)])
    outputs = by_data(result)
    tool = outputs[first].tool
    assert {outputs[frame].tool for frame in (first, again, middle, last)} == {tool}

    # parser 0 knows the tool from the repeated first fragment and from its table
    assert count(result, "parser", 0, "TABLE_HITS") == 1
    assert count(result, "parser", 0, "PLACEHOLDERS") == 2
    assert count(result, "parser", 3, "PLACEHOLDERS") == 2
    assert count(result, "tool", tool, "TX_GROUPS") == 4
    answers = {tap: [answer for _, _, at, answer in model.answers if at == tap]
               for tap in (0, 3)}
    assert answers == {0: ["mark", "mark"], 3: ["group", "group"]}

    # tap 0's fragments keep their own order and take no place among tap 0's frames
    assert chain_of(result, [outputs[again], outputs[middle]])
    assert len(outputs[again].chains) == len(outputs[middle].chains) == 1
    assert chain_of(result, [outputs[before], outputs[after]])

    # on the first tap a later fragment still follows the flow
    assert chain_of(result, [outputs[first], outputs[last], outputs[follow]])


# SCENARIOS

def test_order_free_list_keeps_tap_2_in_arrival_order():
    scenario, model, result = run(design.order_free_list)
    frames = labelled(scenario, result)
    tap2 = [frames["D.%d" % index] for index in (1, 2, 3, 4, 6, 7, 8, 9, 10, 11)]
    assert all(output.tool == design.ORDER_TOOL and not output.optional for output in tap2)
    assert chain_of(result, tap2)
    assert chain_of(result, [frames["D.0"], frames["D.5"]])
    assert count(result, "parser", 0, "TABLE_HITS") == 1
    assert count(result, "parser", 2, "TABLE_HITS") == 0
    assert count(result, "parser", 2, "PLACEHOLDERS") == 0
    assert count(result, "owner", design.ORDER_OWNER, "FRAGMENTS_RELEASED") == 16
    assert count(result, "parser", 2, "UNCOVERED_FRAGMENTS") == 0


def test_order_first_again_answers_tap_2_with_marks():
    scenario, model, result = run(design.order_first_again)
    frames = labelled(scenario, result)
    tap2 = [frames[label] for label in ("D.1", "D.2", "D.3", "D.4", "D.0 again", "D.6",
                                        "D.7", "D.8", "D.9", "D.10", "D.11")]
    assert chain_of(result, tap2)
    assert all(len(output.chains) == 1 for output in tap2)
    assert [answer for _, _, tap, answer in model.answers if tap == 2] == ["mark"] * 7
    assert count(result, "parser", 2, "PLACEHOLDERS") == 7
    assert count(result, "parser", 2, "TABLE_HITS") == 6
    assert frames["D.0 again"].flags == (False, True, False)
    assert count(result, "tool", design.ORDER_TOOL, "TX_DUPLICATE_FRAMES") == 1
    assert count(result, "tool", design.ORDER_TOOL, "TX_GROUPS") == 9


def test_order_two_lists_keeps_each_tap_in_order():
    scenario, model, result = run(design.order_two_lists)
    frames = labelled(scenario, result)
    tap1 = [frames["E.%d" % index] for index in range(1, 8)]
    assert chain_of(result, tap1)
    assert chain_of(result, [frames["E.0 again"], frames["E.8"]])
    assert chain_of(result, [frames["before"]] + tap1[:6] + [frames["E.0"]])
    assert chain_of(result, [frames["before"], frames["E.0"], frames["after"]])
    assert [answer for _, _, tap, answer in model.answers if tap == 2] == ["mark"] * 2
    assert [answer for _, _, tap, answer in model.answers if tap == 0] == ["group"]
    assert count(result, "parser", 1, "PLACEHOLDERS") == 0
    assert count(result, "owner", design.ORDER_OWNER, "FIRST_FRAGMENTS") == 2
