from . import packet as pk
from . import regs
from .gen import TAG_WRITE_SPACING, US, Builder

# Settings of tag_frames as written, each with bits outside its fields, and as read back
FRAMES_TAG_WRITES = [
    (regs.TAG_TPID, 0x5A5A0000 | pk.TPID_STAG),
    (regs.TAG_CONTROL, 0xFFFFFF7E),                 # PCP 6, tools 0 to 2 tagged
    (regs.tag_vid_register(0), 0x0000F0A1),
    (regs.tag_vid_register(1), 0x000000B2),
    (regs.tag_vid_register(2), 0xFFFFFFC3),
    (regs.tag_vid_register(3), 0x000010D4),
]
UNTAGGED_TOOL = 3


def _readback(b, writes, time):
    for index, (address, value) in enumerate(writes):
        b.scenario.check(time + index * TAG_WRITE_SPACING, address,
                         regs.tag_field(address, value))


def tag_frames(long):
    b = Builder("tag_frames", "outer tag on frames with none, one and two tags of their own, "
                "on a 2,004-byte frame and on fragments of another slice's owner", 401, long)
    b.scenario.notes = [
        "The host writes TAG_TPID 0x88A8, PCP 6, VIDs 0x0A1, 0x0B2, 0xFC3 and 0x0D4 and tag "
        "enables for tools 0 to 2,",
        "each word with bits outside its fields set, reads every register back masked "
        "to its fields,",
        "commits, and reads VERSION. Tool 3 stays untagged beside the three tagged tools.",
        "Every tap sends every tool a frame without a tag, one with a 0x8100 tag and one "
        "with 0x88A8 and",
        "0x8100 tags, so a tagged tool sends up to three. Tap 2 sends a double-tagged "
        "2,000-byte frame to",
        "tool 0, which leaves at 2,004 bytes and counts so in TX_BYTES, and another to "
        "the untagged tool 3.",
        "IPv4 and IPv6 datagrams arrive on one slice and go to another slice's owner, "
        "some with a later",
        "fragment held from a third tap, and each fragment carries the VID of its own "
        "arrival tap.",
    ]
    b.setup(hold_us=100, reasm_us=200)
    start = b.access_time
    for index, (address, value) in enumerate(FRAMES_TAG_WRITES):
        b.write(address, value, start + index * TAG_WRITE_SPACING)
    readback = start + len(FRAMES_TAG_WRITES) * TAG_WRITE_SPACING
    _readback(b, FRAMES_TAG_WRITES, readback)
    commit = readback + len(FRAMES_TAG_WRITES) * TAG_WRITE_SPACING
    b.write(regs.COMMIT, 1, commit)
    b.scenario.check(commit + TAG_WRITE_SPACING, regs.VERSION, regs.VERSION_VALUE)

    # OWN TAGS
    # after the commit's window, so every frame below is exact
    traffic = commit + 150 * US
    single = ((pk.TPID_CTAG, 10),)
    double = ((pk.TPID_STAG, 100), (pk.TPID_CTAG, 200))
    for tap in range(4):
        b.idle(tap, traffic + tap * 300)
        for tool in range(4):
            for size, vlans in ((72, ()), (80, single), (88, double)):
                flow = b.flow(tool, vlans=vlans)
                b.send(tap, flow.frame(size + 2 * tap))

    # LARGEST FRAMES
    big = max(b.next_free) + 5 * US
    for tool in (0, UNTAGGED_TOOL):
        frame = b.flow(tool, vlans=double).frame(2000)
        assert len(frame) == 2000
        b.send(2, frame, big, "big%d" % tool)

    # FRAGMENTS OF ANOTHER SLICE'S OWNER
    # tap 1 to owner 3 in order, tap 2 held at owner 1 for a first fragment from tap 0,
    # IPv6 from tap 3 held at owner 0, and one datagram to the untagged tool
    at = max(b.next_free) + 10 * US
    plain = b.datagram(b.flow(0), 2 * 96, 3).split(96)
    b.send(1, plain[0], at, "v4.0")
    b.send(1, plain[1], label="v4.1")
    held = b.datagram(b.flow(1), 3 * 96, 1).split(96)
    b.send(2, held[2], at + 2 * US, "held.2")
    b.send(2, held[1], label="held.1")
    b.send(0, held[0], at + 20 * US, "held.0")
    six = b.datagram(b.flow(2, version=6), 2 * 96, 0).split(96)
    b.send(3, six[1], at + 4 * US, "v6.1")
    b.send(3, six[0], at + 30 * US, "v6.0")
    other = b.datagram(b.flow(UNTAGGED_TOOL), 2 * 96, 2).split(96)
    b.send(0, other[1], at + 40 * US, "untagged.1")
    b.send(1, other[0], at + 50 * US, "untagged.0")
    return b.finish()


# Settings before and after the commit of tag_commit
COMMIT_OLD = dict(tpid=pk.TPID_CTAG, pcp=1, vids=(11, 12, 13, 14))
COMMIT_NEW = dict(tpid=pk.TPID_STAG, pcp=4, vids=(21, 22, 23, 24))
SWITCHED_TOOL = 3                   # its tag enable goes off in the commit


def tag_commit(long):
    b = Builder("tag_commit", "tag settings committed in mid-traffic, old or new whole on "
                "every frame", 402, long)
    b.scenario.notes = [
        "Tag settings TPID 0x8100, PCP 1 and VIDs 11 to 14 are committed before the traffic. "
        "In traffic the",
        "host writes TPID 0x88A8, PCP 4, VIDs 21 to 24 and tool 3's tag enable off into "
        "the shadow, reads",
        "TAG_TPID back, and commits 65 us later. Frames that start before the commit "
        "write carry the old",
        "settings exactly, frames that start after the Y lines' window the new ones, and "
        "inside it either",
        "whole, never old after new. Tool 3 gets no frame from 39 us before the commit "
        "write to the end of",
        "its window, because its frames change length. A datagram held before the commit "
        "and released",
        "after it leaves with the new settings, one released before it with the old.",
    ]
    b.setup(hold_us=150, reasm_us=300)
    b.tags(**COMMIT_OLD)
    shadow_at = 200 * US
    writes = [(regs.TAG_TPID, COMMIT_NEW["tpid"]),
              (regs.TAG_CONTROL, COMMIT_NEW["pcp"] | 0x7 << regs.TAG_ENABLE_SHIFT)]
    writes += [(regs.tag_vid_register(tap), vid) for tap, vid in enumerate(COMMIT_NEW["vids"])]
    for index, (address, value) in enumerate(writes):
        b.write(address, value, shadow_at + index * TAG_WRITE_SPACING)
    b.scenario.check(shadow_at + 20 * US, regs.TAG_TPID, COMMIT_NEW["tpid"])
    commit = shadow_at + 80 * US
    b.write(regs.COMMIT, 1, commit)
    b.scenario.check(commit + 15 * US, regs.TAG_CONTROL, COMMIT_NEW["pcp"] | 0x70)

    # LIGHT TRAFFIC
    # tool 3 keeps clear of the commit by a full backlog and the release latency before it
    # and by its window after it
    flows = [[b.flow(tool) for tool in range(4)] for _ in range(4)]
    time, turn = 150 * US, 0
    while time < 420 * US:
        for tap in range(4):
            tool = (turn + tap) % 4
            if tool == SWITCHED_TOOL and commit - 45 * US <= time <= commit + 62 * US:
                tool = turn % 3
            b.send(tap, flows[tap][tool].frame(64 + 4 * ((turn + tap) % 8)), time + tap * 900)
        turn += 1
        time += 5 * US

    # HELD ACROSS THE COMMIT
    before = b.datagram(b.flow(1), 2 * 64, 2).split(64)
    b.send(3, before[1], commit - 40 * US + 2500, "before.1")
    b.send(0, before[0], commit - 20 * US + 2500, "before.0")
    across = b.datagram(b.flow(2), 2 * 64, 3).split(64)
    b.send(1, across[1], commit - 10 * US + 2500, "across.1")
    b.send(2, across[0], commit + 20 * US + 2500, "across.0")
    return b.finish()


TAG_SCENARIOS = [tag_frames, tag_commit]
