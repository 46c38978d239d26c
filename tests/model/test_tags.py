import struct

import pytest

from npbmodel import broker, regs, tags
from npbmodel import packet as pk
from npbmodel.gen import Builder
from npbmodel.parser import parse
from npbmodel.scenario import Reset, Scenario, write_expected

US = 1000
SRC, DST = pk.ipv4("10.1.0.1"), pk.ipv4("10.2.0.2")


def plain(size=100, sport=1000, seed=0, vlans=()):
    upper = pk.udp(sport, 2000, pk.pattern(size, seed), SRC, DST)
    return pk.ethernet_ip(pk.ipv4_header(SRC, DST, 17, len(upper)) + upper, 4, vlans=vlans)


def to_tool(tool, seed=0, size=100, vlans=()):
    for sport in range(1000, 2000):
        frame = plain(size, sport, seed, vlans)
        if parse(frame).flow_hash & 3 == tool:
            return frame
    raise RuntimeError("no port reaches tool %d" % tool)


def untag(frame):
    body = frame[:12] + frame[16:-4]
    return body + pk.fcs(body)


def count(result, kind, index, name):
    low, high = result.counters[(kind, index, name)]
    assert low == high
    return low


def setting_writes(s, time, tpid, control, vids, commit=True):
    s.write(time, regs.TAG_TPID, tpid)
    s.write(time + 3 * US, regs.TAG_CONTROL, control)
    for tap, vid in enumerate(vids):
        s.write(time + (6 + 3 * tap) * US, regs.tag_vid_register(tap), vid)
    if commit:
        s.write(time + 18 * US, regs.COMMIT, 1)


# REGISTERS

@pytest.mark.parametrize("address, value, expected", [
    (regs.TAG_TPID, 0xDEAD88A8, 0x88A8),
    (regs.TAG_CONTROL, 0xFFFFFFFF, 0xF7),
    (regs.TAG_CONTROL, 0x0000000F, 0x07),
    (regs.tag_vid_register(0), 0x0000F123, 0x123),
    (regs.tag_vid_register(3), 0xFFFFFFFF, 0xFFF),
])
def test_tag_registers_keep_only_their_fields(address, value, expected):
    assert regs.tag_field(address, value) == expected


def test_tag_register_map_and_reset_values():
    defaults = regs.tag_defaults()
    assert (regs.TAG_TPID, regs.TAG_CONTROL) == (0x30, 0x31)
    assert [regs.tag_vid_register(k) for k in range(4)] == [0x32, 0x33, 0x34, 0x35]
    assert defaults[regs.TAG_TPID] == 0x8100 and defaults[regs.TAG_CONTROL] == 0xF0
    assert [defaults[regs.tag_vid_register(k)] for k in range(4)] == [1, 2, 3, 4]
    assert regs.VERSION_VALUE == 0x00020004


# INSERTION

def test_reset_settings_tag_every_tool_with_its_arrival_tap():
    frames = [(tap, 100 * US + tap * 300, to_tool(tap, seed=tap)) for tap in range(4)]
    s = Scenario("unit", "unit")
    for tap, time, frame in frames:
        s.frame(tap, time, frame)
    result = broker.run(s)
    for output in result.outputs:
        frame = output.data
        assert output.sent[:12] == frame[:12]
        assert output.sent[12:16] == struct.pack("!HH", 0x8100, output.tap + 1)
        assert output.sent[16:-4] == frame[12:-4]
        assert pk.fcs_ok(output.sent) and len(output.sent) == len(frame) + 4
        assert count(result, "tool", output.tool, "TX_BYTES") == len(frame) + 4


def test_outer_tag_goes_ahead_of_the_frames_own_tags():
    frame = pk.sized_frame("02:00:00:00:00:01", "02:00:00:00:00:02", 2000,
                           vlans=((0x88A8, 100), (0x8100, 200)))
    tagged = pk.add_outer_tag(frame, 0x88A8, 6 << 13 | 0xA1)
    assert len(tagged) == 2004 and pk.fcs_ok(tagged)
    assert tagged[12:16] == bytes.fromhex("88a8c0a1")
    assert tagged[16:24] == bytes.fromhex("88a800648100" "00c8")
    assert untag(tagged) == frame


def test_committed_settings_and_an_untagged_tool():
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0x6 | 0x7 << 4, (0xA1, 0xB2, 0xC3, 0xD4))
    frames = {tool: to_tool(tool, seed=10 + tool) for tool in range(4)}
    for tool, frame in frames.items():
        s.frame(2, 200 * US + tool * 2 * US, frame)
    result = broker.run(s)
    sent = {o.tool: o.sent for o in result.outputs}
    for tool in range(3):
        assert sent[tool][12:16] == bytes.fromhex("88a8c0c3")
        assert count(result, "tool", tool, "TX_BYTES") == len(frames[tool]) + 4
    assert sent[3] == frames[3]
    assert count(result, "tool", 3, "TX_BYTES") == len(frames[3])


def test_fragment_keeps_its_own_arrival_tap_through_another_owner():
    b = Builder("unit", "unit", 5, False)
    b.setup()
    pieces = b.datagram(b.flow(1), 3 * 96, 3).split(96)
    b.send(2, pieces[2], 100 * US)
    b.send(0, pieces[1], 110 * US)
    b.send(1, pieces[0], 120 * US)
    result = broker.run(b.finish())
    vids = {o.data: struct.unpack("!H", o.sent[14:16])[0] for o in result.outputs}
    assert [vids[frame] for frame in pieces] == [2, 1, 3]
    assert {o.owner for o in result.outputs} == {3}


# SHADOW AND COMMIT

def test_tag_writes_do_nothing_until_the_commit():
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0x2 | 0xF << 4, (7, 8, 9, 10), commit=False)
    early, late = to_tool(0, seed=1), to_tool(0, seed=2)
    s.frame(0, 150 * US, early)
    s.write(200 * US, regs.COMMIT, 1)
    s.frame(0, 300 * US, late)
    result = broker.run(s)
    sent = {o.data: o.sent for o in result.outputs}
    assert sent[early][12:16] == bytes.fromhex("81000001")
    assert sent[late][12:16] == bytes.fromhex("88a84007")


def test_commit_without_bit_zero_changes_nothing():
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0xF0, (7, 8, 9, 10), commit=False)
    s.write(40 * US, regs.COMMIT, 0)
    frame = to_tool(1, seed=3)
    s.frame(0, 150 * US, frame)
    result = broker.run(s)
    assert result.outputs[0].sent[12:16] == bytes.fromhex("81000001")
    assert result.tag_lines == []


def test_core_reset_returns_the_settings_to_reset_values():
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0x5 | 0xF << 4, (101, 102, 103, 104))
    before, after = to_tool(2, seed=4), to_tool(2, seed=5)
    s.frame(1, 150 * US, before)
    s.resets.append(Reset("core", 250 * US, 2 * US))
    s.frame(1, 400 * US, after)
    result = broker.run(s)
    sent = {o.data: o.sent for o in result.outputs}
    assert sent[before][12:16] == bytes.fromhex("88a8a066")
    assert sent[after][12:16] == bytes.fromhex("81000002")
    core = [line for line in result.tag_lines if line[1] == 250 * US]
    assert (2, 250 * US, core[0][2], "88a8a066", "81000002") in core


def test_tx_reset_keeps_the_committed_settings():
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0x5 | 0xF << 4, (101, 102, 103, 104))
    after = to_tool(2, seed=6)
    s.resets.append(Reset("tx", 250 * US, 2 * US))
    s.frame(3, 400 * US, after)
    result = broker.run(s)
    assert result.outputs[0].sent[12:16] == bytes.fromhex("88a8a068")


def test_tag_only_commit_may_meet_a_frame_but_a_key_commit_may_not():
    frame = to_tool(0, seed=7)
    s = Scenario("unit", "unit")
    s.write(10 * US, regs.TAG_TPID, 0x9100)
    s.write(100 * US, regs.COMMIT, 1)
    s.frame(0, 100 * US + 500, frame)
    broker.run(s)
    s.write(90 * US, regs.KEY_BASE, 0x12345678)
    s.accesses.sort(key=lambda access: access.time)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)


# Y LINES

def commit_in_traffic(frame_times, control=0xF0, tool=1):
    s = Scenario("unit", "unit")
    setting_writes(s, 10 * US, 0x88A8, 0x4 | 0xF << 4, (21, 22, 23, 24), commit=False)
    s.write(200 * US, regs.COMMIT, 1)
    if control != 0xF0:
        s.write(60 * US, regs.TAG_CONTROL, control)
        s.accesses.sort(key=lambda access: access.time)
    frames = {}
    for index, time in enumerate(frame_times):
        frames[time] = to_tool(tool, seed=100 + index)
        s.frame(0, time, frames[time])
    return s, frames


def test_y_lines_name_the_window_and_both_tags_of_each_tap():
    s, frames = commit_in_traffic([150 * US, 205 * US, 230 * US, 300 * US])
    result = broker.run(s)
    landed = 210 * US + broker.PARK_NS + broker.STREAM_NS + broker.CROSSING_NS
    end = int(landed + broker.TOOL_BACKLOG_LIMIT * 8 + broker.RELEASE_LATENCY_NS)
    assert end == 200 * US + 10 * US + 5500 + 37024 + 2000
    expected = {(tool, 200 * US, end, "810000%02x" % (tap + 1), "88a880%02x" % (21 + tap))
                for tool in range(4) for tap in range(4)}
    assert set(result.tag_lines) == expected
    sent = {o.data: o.sent[12:16].hex() for o in result.outputs}
    assert sent[frames[150 * US]] == "81000001"
    assert [sent[frames[t]] for t in (205 * US, 230 * US, 300 * US)] == ["88a88015"] * 3


def test_y_lines_are_written_to_the_expected_file(tmp_path):
    s, _ = commit_in_traffic([150 * US])
    result = broker.run(s)
    path = tmp_path / "expected.txt"
    write_expected(s, result, path, "test")
    lines = [line.split() for line in path.read_text().splitlines() if line.startswith("Y ")]
    assert len(lines) == 16
    assert lines[0] == ["Y", "0", "200000", str(result.tag_lines[0][2]), "81000001",
                        "88a88015"]
    first_frame = next(i for i, line in enumerate(path.read_text().splitlines())
                       if line.startswith("T "))
    last_y = max(i for i, line in enumerate(path.read_text().splitlines())
                 if line.startswith("Y "))
    assert last_y < first_frame


def test_frame_near_a_change_of_its_tools_tag_enable_is_refused():
    # tool 1 untagged from the commit on, so its frames change length
    s, _ = commit_in_traffic([180 * US], control=0xD4)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)
    s, frames = commit_in_traffic([100 * US, 300 * US], control=0xD4)
    result = broker.run(s)
    sent = {o.data: o.sent for o in result.outputs}
    assert sent[frames[100 * US]][12:16] == bytes.fromhex("81000001")
    assert sent[frames[300 * US]] == frames[300 * US]
    assert all(line[0] != 1 for line in result.tag_lines)


def test_settings_change_whose_taps_share_a_tag_is_refused():
    s = Scenario("unit", "unit")
    # tap 0 moves to VID 2, which tap 1 carries before the commit
    s.write(10 * US, regs.tag_vid_register(0), 2)
    s.write(20 * US, regs.COMMIT, 1)
    with pytest.raises(broker.Ambiguous):
        broker.run(s)


# TOOL SHARE

def share_scenario(length, tagged=True):
    """Three frames of length bytes for tool 0 on each of two taps, back to back.

    The backlog peaks as the last pair lands: six frames in, two drained, so it is
    4 (length + 20) untagged and 24 bytes more tagged."""
    s = Scenario("unit", "unit")
    if not tagged:
        s.write(10 * US, regs.TAG_CONTROL, 0xE0)
        s.write(13 * US, regs.COMMIT, 1)
    for k in range(3):
        for tap in (0, 1):
            frame = to_tool(0, seed=200 + 2 * k + tap, size=length - 46)
            assert len(frame) == length
            s.frame(tap, 100 * US, frame)
    return s


def test_tagged_share_just_over_the_envelope_is_refused():
    assert 4 * (1135 + 20) + 24 == broker.TOOL_BACKLOG_LIMIT + 16
    with pytest.raises(broker.Ambiguous, match="backlog reaches 4644"):
        broker.run(share_scenario(1135))
    # the same traffic passes untagged, 4,620 bytes
    broker.run(share_scenario(1135, tagged=False))


def test_tagged_share_just_under_the_envelope_passes():
    result = broker.run(share_scenario(1131))
    assert "tool 0 worst backlog 4628 bytes" in result.notes


def test_backlog_limit_is_the_specifications_burst_tolerance():
    # transmit FIFO 2,032 bytes, release queue 4,096 byte times, less 1,500 for the
    # placeholder's wait with 2,000-byte frames (specification, Tool share)
    assert broker.TOOL_BACKLOG_LIMIT == 2032 + 4096 - 1500 == 4628


# SCENARIOS

def test_tag_frames_covers_its_cases():
    scenario = tags.tag_frames(False)
    result = broker.run(scenario)
    by_tool = {tool: [o for o in result.outputs if o.tool == tool] for tool in range(4)}
    for tool in range(3):
        # PCP 6 and DEI 0 in the top four bits of the TCI
        assert all(o.sent[12:14] == bytes.fromhex("88a8") and o.sent[14] >> 4 == 0xC
                   for o in by_tool[tool])
    assert all(o.sent == o.data for o in by_tool[tags.UNTAGGED_TOOL])
    vids = {0: 0x0A1, 1: 0x0B2, 2: 0xFC3, 3: 0x0D4}
    for output in result.outputs:
        if output.tool != tags.UNTAGGED_TOOL:
            assert struct.unpack("!H", output.sent[14:16])[0] & 0xFFF == vids[output.tap]
    labelled = {f.label: f.data for f in scenario.frames if f.label}
    big = next(o for o in result.outputs if o.data == labelled["big0"])
    assert len(big.sent) == 2004 and pk.fcs_ok(big.sent)
    assert len(next(o for o in result.outputs if o.data == labelled["big3"]).sent) == 2000
    tagged_bytes = sum(len(o.sent) for o in by_tool[0])
    assert count(result, "tool", 0, "TX_BYTES") == tagged_bytes
    redirected = [o for o in result.outputs if o.from_owner and o.owner != o.tap]
    assert {o.tap for o in redirected} >= {0, 1, 2, 3}
    # frames without a tag, with 0x8100 and with 0x88A8 then 0x8100 reach the tagged tools
    own = {o.data[12:14].hex() + ("" if o.data[12:14] == b"\x08\x00" else o.data[16:18].hex())
           for o in result.outputs if o.tool != tags.UNTAGGED_TOOL}
    assert {"0800", "81000800", "88a88100"} <= own


def test_tag_commit_has_old_and_new_frames_on_both_sides_of_its_window():
    scenario = tags.tag_commit(False)
    result = broker.run(scenario)
    mid = [line for line in result.tag_lines if line[1] > 100 * US]
    start, end = mid[0][1], mid[0][2]
    assert {line[0] for line in mid} == {0, 1, 2}
    kinds = set()
    for output in result.outputs:
        if output.tool == tags.SWITCHED_TOOL:
            assert not start - broker.TAG_BACKLOG_NS <= output.time <= end
            continue
        new = output.sent[12:14] == bytes.fromhex("88a8")
        assert new == (output.time >= start)
        kinds.add(("before" if output.time < start else
                   "inside" if output.time <= end else "after", new))
    assert kinds == {("before", False), ("inside", True), ("after", True)}
    labelled = {f.label: f.data for f in scenario.frames if f.label}
    sent = {o.data: o.sent for o in result.outputs}
    assert sent[labelled["before.1"]][12:14] == bytes.fromhex("8100")
    assert sent[labelled["across.1"]][12:14] == bytes.fromhex("88a8")
