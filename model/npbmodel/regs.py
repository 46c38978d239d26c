ID = 0x0000
VERSION = 0x0001
STATUS = 0x0002
CONTROL = 0x0003
COMMIT = 0x0004
PHY_RESET = 0x0005
HOLD_TIMEOUT = 0x0006
REASM_TIMEOUT = 0x0007
TINY_THRESHOLD = 0x0008
SCRATCH = 0x000F
KEY_BASE = 0x0010
MAP_BASE = 0x0020
TAG_TPID = 0x0030
TAG_CONTROL = 0x0031
TAG_VID_BASE = 0x0032
FRAG_KEY_BASE = 0x0040
COUNTER_BASE = 0x0100

ID_VALUE = 0x4E504231
VERSION_VALUE = 0x00020004
CONTROL_DEFAULT = 0xFF
TAP_ENABLE_MASK = 0x0F
TOOL_ENABLE_SHIFT = 4
HOLD_DEFAULT_US = 500
REASM_DEFAULT_US = 2000
HOLD_RANGE_US = (1, 500)
REASM_RANGE_US = (1, 65535)

# OUTER TAG
TAG_TPID_DEFAULT = 0x8100
TAG_CONTROL_DEFAULT = 0xF0
TAG_PCP_MASK = 0x7
TAG_ENABLE_SHIFT = 4
TAG_VID_MASK = 0xFFF
TAG_MASKS = {TAG_TPID: 0xFFFF, TAG_CONTROL: 0xF7, TAG_VID_BASE: 0xFFF, TAG_VID_BASE + 1: 0xFFF,
             TAG_VID_BASE + 2: 0xFFF, TAG_VID_BASE + 3: 0xFFF}

RX_COUNTERS = ["RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS",
               "RX_FIFO_DROPS", "RX_ERRORS", "RX_CLOCK_LOSSES", "RX_CUT_FRAMES",
               "RX_LINK_DOWNS", "RX_RESET_DROPS"]
PARSER_COUNTERS = ["FRAMES_IN", "UNFRAGMENTED", "FRAGMENTS", "PLACEHOLDERS",
                   "RELEASE_QUEUE_DROPS", "ADMISSION_DROPS_OWNER0", "ADMISSION_DROPS_OWNER1",
                   "ADMISSION_DROPS_OWNER2", "ADMISSION_DROPS_OWNER3", "RESERVE_GRANTS",
                   "IPV6_CHAIN_LIMIT", "NON_IP", "TABLE_HITS", "CONTEXT_REFUSALS",
                   "UNCOVERED_FRAGMENTS"]
OWNER_COUNTERS = ["FRAGMENTS_IN", "CONTEXTS_OPENED", "FIRST_FRAGMENTS", "HOLD_EXPIRIES",
                  "HOLD_EXPIRED_FRAGMENTS", "RECLAIMS", "UNTRACKED", "OVERLAPS",
                  "DUPLICATES", "TINY", "LATE_FRAGMENTS", "FRAGMENTS_RELEASED",
                  "REASSEMBLY_CLOSES", "RESERVE_USES", "DISABLED_DISCARDS"]
TOOL_COUNTERS = ["TX_FRAMES", "TX_BYTES", "TX_OVERLAP_FRAMES", "TX_DUPLICATE_FRAMES",
                 "TX_TINY_FRAMES", "TX_RESET_DISCARDS", "TX_GROUPS", "TX_OWNER_FRAMES",
                 "TX_ABORTS", "TX_DISABLED_DISCARDS"]

UNIT_BASE = {"rx": 0, "parser": 4, "owner": 8, "tool": 12}
UNIT_COUNTERS = {"rx": RX_COUNTERS, "parser": PARSER_COUNTERS, "owner": OWNER_COUNTERS,
                 "tool": TOOL_COUNTERS}


def clamp(value, limits):
    """A timeout register keeps the whole written word, clamped to its range."""
    low, high = limits
    return min(max(value & 0xFFFFFFFF, low), high)


def key_register(word):
    return KEY_BASE + word


def frag_key_register(word):
    return FRAG_KEY_BASE + word


def map_register(row):
    return MAP_BASE + row


def tag_vid_register(tap):
    return TAG_VID_BASE + tap


def tag_defaults():
    """Tag registers at reset, by address."""
    values = {TAG_TPID: TAG_TPID_DEFAULT, TAG_CONTROL: TAG_CONTROL_DEFAULT}
    for tap in range(4):
        values[tag_vid_register(tap)] = tap + 1
    return values


def tag_field(address, value):
    """A tag register keeps only its fields, and reads back that way."""
    return value & TAG_MASKS[address]


def map_words(tool_map):
    words = []
    for row in range(16):
        value = 0
        for k in range(16):
            value |= (tool_map[16 * row + k] & 3) << (2 * k)
        words.append(value)
    return words


def counter_address(kind, index, name):
    unit = UNIT_BASE[kind] + index
    return COUNTER_BASE + 32 * unit + 2 * UNIT_COUNTERS[kind].index(name)


def all_counters():
    for kind, names in UNIT_COUNTERS.items():
        for index in range(4):
            for name in names:
                yield kind, index, name


def counter_name(address):
    offset = address - COUNTER_BASE
    unit, rest = divmod(offset, 32)
    number = rest // 2
    for kind, base in UNIT_BASE.items():
        if base <= unit < base + 4:
            return "%s%d.%s" % (kind, unit - base, UNIT_COUNTERS[kind][number])
    raise KeyError(address)
