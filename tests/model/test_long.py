from npbmodel import broker, long, regs


def generate(name, folder):
    return long.generate(name, str(folder), long=False)


def counter(result, kind, index, name):
    return result.counters[(kind, index, name)]


def test_tap_loss_probes_keep_the_fifo_balance_and_drop_the_offered_count(tmp_path):
    scenario, result = generate("tap_loss_rate", tmp_path)
    tap = scenario.probes[0][0]
    address = regs.counter_address
    balance = (0, [(1, address("rx", tap, "RX_FRAMES")),
                   (-1, address("parser", tap, "FRAMES_IN")),
                   (-1, address("rx", tap, "RX_RESET_DROPS"))])
    assert balance in result.sums
    cut = address("rx", tap, "RX_CUT_FRAMES")
    assert not any(cut in [a for _, a in terms] for _, terms in result.sums)
    size = len(scenario.probes[0][2])
    assert all(long.probe_invariant(item, tap, size) for item in result.sums)
    assert counter(result, "rx", tap, "RX_FIFO_DROPS") == (0, 1)
    low, high = counter(result, "rx", tap, "RX_FRAMES")
    assert high - low == len(scenario.probes)


def test_offered_count_of_a_probed_tap_is_not_invariant():
    address = regs.counter_address
    offered = (100, [(1, address("rx", 2, name)) for name in (
        "RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS", "RX_FIFO_DROPS", "RX_ERRORS",
        "RX_CUT_FRAMES")])
    assert not long.probe_invariant(offered, 2, 64)
    assert long.probe_invariant(offered, 1, 64)
    tool = (0, [(1, address("tool", long.PROBE_TOOL, "TX_FRAMES")),
                (-1, address("tool", long.PROBE_TOOL, "TX_OWNER_FRAMES"))])
    assert not long.probe_invariant(tool, 2, 64)


def test_skew_full_at_the_envelope_is_lossless_with_reserve_bounds(tmp_path):
    scenario, result = generate("skew_full", tmp_path)
    assert not any(o.optional for o in result.outputs)
    assert len(result.outputs) == len(scenario.frames)
    for parser in range(4):
        assert counter(result, "parser", parser, "ADMISSION_DROPS_OWNER0") == (0, 0)
        assert counter(result, "parser", parser, "CONTEXT_REFUSALS") == (0, 0)
    grants = [counter(result, "parser", parser, "RESERVE_GRANTS") for parser in range(4)]
    assert all(low == 0 for low, _ in grants) and any(high > 0 for _, high in grants)


def test_two_sure_reserve_requests_stay_ambiguous():
    model = broker.Broker(long.skew_full(False))
    model._check_tool_load = lambda: None
    model.run()
    first, second = [o for o in model.outputs if o.from_owner][:2]
    first.reserve = second.reserve = True
    second.arrival = first.arrival + 1000
    model.pool_spans, model.admissions = [], []
    try:
        broker.Broker._check_tool_load(model)
    except broker.Ambiguous as error:
        assert "two requests" in str(error)
    else:
        raise AssertionError("two sure reserve requests were accepted")
