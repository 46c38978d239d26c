# npb_parser out of context

`flow/ooc.sh npb_parser rtl/parser/files.f [MHz] build/ooc/parser_[run]_s[seed] [seed]`, at
120 MHz up to 3e19c99 and at 150 MHz from the section below on.
Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`.

## Tap interface and walk enables

The routed whole broker of `make full` run 13 (a4e3fe7, core_clk at 90 MHz) met core_clk
on seeds 1 and 3 and missed it on seeds 2 and 4, both times inside a parser. On seed 2
(-0.07 ns, 15 endpoints) the path ran from the tap reader's queue count through the
`rx_valid` compare, a 2.61 ns route to the parser's store accept, a 4.18 ns route over the
accept's fanout and four LUTs of the header parse into `ethertype` and `tag_inner`. It had
seven LUT levels and 8.9 ns of routing in 11.17 ns. On seed 4 (-0.30 ns, 7 endpoints) the
walk's step enable of `walk_position` was five LUT levels after `previous_word`, with the
other walk enables, the Fragment fields and the header records just behind it.

The fixes, in commit order:

* 3f66dad: the reader keeps `rx_valid` as a register beside its queue count, `rx_ready`
  is an ingest flag and the registered store room, and the header parse takes each word
  and its flags from its own registers a cycle after the store. No tap signal reaches the
  header logic in the cycle it leaves the tap.
* 7d833bc: the walk start is a register, start and step fold into one kept enable, and
  the header records are written through a one-hot slot instead of a decode of
  `walk_count`.
* 54ae801: the window match of `align_previous` and `walk_position` is registered from
  their next values. Without a load the next `align_previous` is either the present
  `align_index` (after an event) or itself. A step always follows an event, so the next
  header can open on the very next word only when it is two units long, or three from an
  even position, which is decoded from the length byte as the word arrives. The step is
  split at kept nets into the window term and each half's bound.
* 906ab3e: the ingest engine's local start and frame-end terms are kept apart, so
  `rx_valid` and `rx_eop` enter its next state late.

Depth in the synthesized parser, counted cell by cell from every flip-flop (LUT levels,
carry cells not counted) on 4bfdf2f, whose parser is that of a27a74c, and on 906ab3e:

| Endpoint | 4bfdf2f | 906ab3e |
|---|---|---|
| `ethertype` DI | 6, from `rx_valid` and `store_room` | 6, from the parse's own word index |
| `tag_inner` CE | 6, from `rx_valid` and the engine | 5, from the parse's own word index |
| `walk_position`, `walk_limit`, `walk_room` CE | 5 | 4 |
| `walk_full`, `walk_count` CE | 5 | 4 |
| `frag_offset` CE | 5 | 3 |
| `header_type`, `header_end` CE | 5 | 3 |
| `walk_limit` DI (7 cells with the carry chain on both) | 6 | 5 |
| `walk_active` CE | 7 | 5 |
| deepest endpoint after `rx_valid` | 5 (engine, EtherType, tags, realigner) | 4 (engine) |

On 906ab3e `rx_valid` reaches the header parse only through the D input of its input
register. The deepest register-to-register path of the netlist went from seven LUT levels
(one endpoint, `walk_active`) to six, and the endpoints at six from 143 to 73.

Out of context at 150 MHz, seeds 1 to 3 ran side by side and seed 4 after them:

| Seed | 4bfdf2f | 906ab3e | Worst path on 906ab3e |
|---|---|---|---|
| 1 | 162.10 MHz | 156.72 MHz | entry RAM into a partial compare, RAM and 2 LUTs, 6.38 ns |
| 2 | 159.39 MHz | 157.90 MHz | the same, 6.33 ns |
| 3 | 163.19 MHz | 162.81 MHz | frame store RAM into `pq_data`, RAM and 2 LUTs, 6.14 ns |
| 4 | 162.52 MHz | 158.48 MHz | entry RAM into a partial compare, RAM and 2 LUTs, 6.31 ns |

```
Info: Max frequency for clock 'clk': 158.48 MHz (PASS at 150.00 MHz)
Info: 	          TRELLIS_FF:    2587/  83640     3%
Info: 	        TRELLIS_COMB:    3706/  83640     4%
```

The parser's worst path is a block RAM's 4.1 to 4.3 ns clock to output into two LUTs on
both commits, and none of it changed. Its spread of up to 5.4 MHz comes from placement,
so the parser run does not show the header's paths. We therefore also placed the header
parse alone (`npb_parser_header`, the package, `npb_parser_equal.sv` and
`npb_parser_header.sv` as a scratch file list, same script and settings):

| Seed | 4bfdf2f | 906ab3e | Worst path on 4bfdf2f | Worst path on 906ab3e |
|---|---|---|---|---|
| 1 | 156.79 MHz | 169.95 MHz | `walk_position` into `walk_active` CE, 7 cells | `previous_word` into `walk_position` through the end adder |
| 2 | 161.89 MHz | 164.53 MHz | the same | `walk_next_authentication` into `walk_limit` DI |
| 3 | 156.52 MHz | 184.47 MHz | `walk_position` into `walk_limit` DI | `is_ipv4_type` into `transport_needed` |
| 4 | 162.34 MHz | 169.84 MHz | `walk_position` into `walk_active` CE | `previous_word` into `header_end` through the end adder |

The walk's enables no longer appear, and what is left are data paths through the carry
chains of the header end and the room. Synthesized, the parser went from 2,542 to 2,574
LUT4 and from 2,568 to 2,587 flip-flops, and placed from 3,674 to 3,706 TRELLIS_COMB.

Each frame now spends one more cycle in the parse. The unit testbench pace did not change
by more than 0.01 cycles a frame (IPv4 64 bytes 19.97, later fragments 33.73, full tables
37.05, IPv6 43.78 and 43.78, crafted tables 83.88 against the bound of 86.0), because the
hash stage and the forwarder set it. `parser: 1913 passed, 0 failed` on every commit from
3f66dad to 31d5cbc, built with assertions on. `tap: 170 passed, 0 failed` on 3f66dad, and
again on 54ae801 with `--assert` added to its build (the reader did not change after
3f66dad). Four new simulation checks compare the reader's valid flag with its count, the
ingest flag with the engine state, the record slot with the walk count and the registered
window match with the compare it replaces, wherever the window can open. Each failed as
planted in a scratch copy (valid flag set only for two words or more, ingest flag not
cleared at the frame end, slot shifted by two, the three-unit case left out of the step
decode). `make lint` passed on each commit.

`bash tests/top/run.sh short` on 906ab3e failed 32 of its 33 scenarios at 10.3 us on the
record slot check. The top-level build starts every register from a random value, and
`walk_active`, which has no reset, was high before the first walk had set the slot. The
check was wrong, not the design, because no window can open before the first walk start.
31d5cbc checks the slot only where a record can be written, and it still failed on the
planted slot fault. On 31d5cbc the short list passed, 33 scenarios and the model check
with 0 failed, and all eight checker self-tests failed as planted.

`bash tests/top/run.sh long line_rate_min` on 02ca0fe, whose RTL is that of 31d5cbc,
passed with 32,000 64-byte frames in and out and the model check:

```
rate tap 1: 8000 frames, 512000 bytes, 672000 wire bytes from 100.0 to 5476.5 us, 999.900 Mb/s, 99.990% of line rate
rate tool 3: 8000 frames, 512000 bytes, 672000 wire bytes from 103.5 to 5480.6 us, 999.807 Mb/s, 99.981% of line rate
line_rate_min: 64224 passed, 0 failed
```

Not checked: the whole broker's placement with these commits, which is where the misses
were, hold, and the top-level scenarios on the commits before 906ab3e.

## Logic depth for 150 MHz

In the routed whole design (core_clk at 90 MHz, seed 1) the worst core_clk path ran inside
parser 3, from `owner[0]` to `beat_kind[2]` through 16 logic cells in 13.38 ns. Out of
context the parser met 120 MHz, but its paths were too deep for a crowded die, so we set
150 MHz as the out-of-context aim and cut the depth until seeds 1 to 4 met it. Seeds 1 to
3 ran side by side and seed 4 after them. The base 09442cb synthesizes the parser as
3e19c99, and at 150 MHz it repeats that commit's figures at 120.

| Seed | 09442cb | 5cff22e | a27a74c | Worst path on 09442cb | Worst path on a27a74c |
|---|---|---|---|---|---|
| 1 | 135.59 MHz | 156.01 MHz | 162.10 MHz | entry RAM into the rest compare, 7.38 ns, RAM and 4 LUTs | entry RAM into a partial compare, 6.17 ns, RAM and 2 LUTs |
| 2 | 137.34 MHz | 160.44 MHz | 159.39 MHz | the same, 7.28 ns, RAM and 4 LUTs | frame store RAM into `pq_data`, 6.27 ns, RAM and 2 LUTs |
| 3 | 136.00 MHz | 158.33 MHz | 163.19 MHz | ingest state, frame start and tag registers of the header parse, 7.35 ns, 7 LUTs | IPv4 protocol into `transport_needed`, 6.13 ns, 6 LUTs |
| 4 | 126.68 MHz | 161.97 MHz | 162.52 MHz | entry RAM into the rest compare, 7.89 ns, RAM and 5 LUTs | frame store RAM into `pq_data`, 6.15 ns, RAM and 2 LUTs |

```
Info: Max frequency for clock 'clk': 159.39 MHz (PASS at 150.00 MHz)
Info: 	          TRELLIS_FF:    2568/  83640     3%
Info: 	        TRELLIS_COMB:    3674/  83640     4%
```

Each fix below followed the worst path of the run before it, except after 5cff22e, where
it followed the netlist count below. The states between commits were working copies, so
they are named by the fix that came next. Some did worse than the state before on some
seeds, because a change of a few cells moves the whole placement. We kept the fixes, since
the depth they removed stays, and went on with the next worst path.

| State | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path, then fix |
|---|---|---|---|---|---|
| rest compared in registered parts, admission terms registered | 146.54 | 140.77 | 138.85 | not run | IPv6 walk room test into the walk enables, 7.20 ns, carry and 7 LUTs: bound against a registered limit |
| walk limit | 148.32 | 139.41 | 148.50 | not run | walk limit into `walk_active`, 7.17 ns, 9 LUTs, and EtherType into the payload clamp: limit compared in 2-bit groups, payload a stage later |
| 2-bit groups | 151.86 | 150.67 | 153.26 | 146.18 | length byte through two chains into the room: one subtraction, and one debit subtractor per pool |
| one subtraction | 153.02 | 142.53 | 148.88 | 150.78 | classification and outstanding clear: flags registered at compare, clear from the landing of the cycle before |
| flags registered | 159.34 | 147.93 | 155.11 | not run | walk limit into the walk enables, 6.76 ns: `walk_step` kept, window test from a kept 6-bit equality |
| walk step kept | 149.77 | 155.13 | 148.50 | not run | landing priority into the entry RAM write, 6.73 ns, 6 LUTs: write registered |
| write registered | 162.76 | 155.91 | 157.80 | 162.87 | lint fixes and trimmed widths gave 5cff22e |
| 5cff22e | 156.01 | 160.44 | 158.33 | 161.97 | `notice_open` into the hold register enable, seven LUT levels in the netlist count: notices copied on arrival |
| hold copy | 157.75 | 150.90 | 156.03 | not run | walk limit into `walk_active`, 6.63 ns, 7 LUTs: walk marked inactive a cycle after a stop |
| delayed stop | 148.90 | 149.28 | 150.99 | not run | header compares into the port registers, 6.72 ns, 7 LUTs: chain cut from the walk position, which gave a27a74c |

Depth was also counted from each synthesized netlist, cell by cell from every flip-flop,
with a rough delay per cell (a scratch script, not kept). On the slowest path so counted,
`beat_kind` went from five LUT levels and a five-cell carry chain to five LUT levels, and
the walk's step enables from eight LUT levels to five. Counting LUTs only, no
register-to-register path of a27a74c is deeper than seven levels (eight on 09442cb).

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT positions | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 09442cb | 2,560 | 249 | 72 | 2,484 | 3 | 3,490 | 3,718 |
| 5cff22e | 2,549 | 239 | 72 | 2,566 | 3 | 3,459 | 3,683 |
| a27a74c | 2,542 | 239 | 72 | 2,568 | 3 | 3,452 | 3,674 |

The LUT positions went down by 38 and the placed TRELLIS_COMB by 44. The 84 new flip-flops
are the registered admission terms, the landing write (37), the decoded window flags and
the registered EtherType, offset and chain flags. They fit beside the LUTs, because the
parser places more TRELLIS_COMB than flip-flops.

Later fragments now start their search during the four settling cycles, and every frame
spends one more cycle in the check ahead of the admission. The unit testbench pace of
64-byte later fragments went from 35.7 to 33.7 cycles a frame, with crafted tables from
85.8 to 83.9 (bound 86.0), and the other rates did not change. `parser: 1913 passed, 0
failed` on ddd972a, 51330b6, 5cff22e and a27a74c, each built with assertions on. `make
lint` passed on each of them.

`bash tests/top/run.sh short` on a27a74c ran 32 scenarios and the model check, with all
seven checker self-tests failing as planted, and one scenario failed: `reset_rx_fifo`,
whose tap 0 counts one frame both in `RX_FRAMES` and in `RX_CUT_FRAMES` (sum 4 against 3).
The same scenario fails with the same counts on 09442cb, built from a clean export, so it
does not come from these commits. Both counters belong to the tap receive MAC.

On a27a74c the other unit testbenches (common, host, owner, tap, tool, xbar) passed, run one
after another, and `make synth` of the whole broker gave 43,770 LUT4, 37,885 TRELLIS_FF and
199 DP16KD with the slice check passing.

Not checked: hold (not reported out of context), the whole design's placement with these
commits, and the input paths from the ports, which the out-of-context run does not time.
The critical path of each run is the only path that nextpnr lists, so paths just below it
are known only from the netlist count.

| Seed | 2bc73ba | 1c788ba | add4c97 | 8f2eaaf | e89590c | 8745614 | Worst path on 8745614 |
|---|---|---|---|---|---|---|---|
| 1 | 127.94 MHz | 127.84 MHz | 122.26 MHz | 141.42 MHz | 134.73 MHz | 136.04 MHz | tag hit read from the entry block RAM into the compare of the rest, 7.35 ns |
| 2 | 127.08 MHz | 122.79 MHz | 130.14 MHz | 139.55 MHz | 138.12 MHz | 133.58 MHz | IPv6 walk room test into the Fragment field enables, 7.49 ns |

## Chain bound and uncovered fragments

3e19c99 makes an IPv6 frame whose walk hits the bound after a Fragment header with offset
0 and M set a first fragment, and adds the `UNCOVERED_FRAGMENTS` strobe (counter 14). The
parse records whether the walk went past the Fragment header (its position moved on) in
the size stage and compares the header's end with the frame size in the compare stage, so
the walk loop itself did not change. The base is 08af884, whose parser RTL synthesizes as
8745614's, and seeds 1 and 2 repeat that commit's figures.

| Seed | 08af884 | 3e19c99 | Worst path on 3e19c99 |
|---|---|---|---|
| 1 | 136.04 MHz | 135.59 MHz | tag hit read from the entry block RAM into the compare of the rest, 7.38 ns |
| 2 | 133.58 MHz | 137.34 MHz | the same, 7.28 ns |
| 3 | 138.50 MHz | 136.00 MHz | ingest state into the tag register reset of the header parse, 7.35 ns |
| 4 | 137.70 MHz | 126.68 MHz | the same block RAM read into the compare, 7.89 ns (4.26 ns clock to output, five LUT levels) |

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT positions | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| 08af884 | 2,568 | 240 | 72 | 2,480 | 3 | 3,480 | 3,700 |
| 3e19c99 | 2,560 | 249 | 72 | 2,484 | 3 | 3,490 | 3,718 |

```
Info: 	        TRELLIS_COMB:    3718/  83640     4%
Info: Max frequency for clock 'clk': 126.68 MHz (PASS at 120.00 MHz)
```

Every seed meets 120 MHz. The nine new CCU2C are the Fragment header's end compare. Seed 4
of 3e19c99 is the lowest of the eight runs. Its worst path is the known one through the
entry RAM, mapped there into five LUT levels of the 27-bit compare, and none of the new
logic is on it. Both commits were run from clean exports on all four seeds for this
table. Taking the Fragment header's fit from the header-end compares instead (a 3-bit
record index) saved the nine CCU2C but synthesized to 16 more LUT4, 3,488 LUT positions
against 3,490, so it was not kept.

The unit testbench (fd64004) now also measures crafted tables whose entries share the tag
bits of the later fragments. With all 64 entries of each owner shared, every search takes
70 cycles and the parser takes 85.8 cycles a 64-byte frame, 1.05 Mframe/s against the tap's
1.488. With 32 and 16 shared entries a table, searches take 38 and 22 cycles and line rate
holds (54.4 and 38.6 cycles a frame). doc/parser.rst keeps the limit. `parser: 1766
passed, 0 failed` on fd64004.

## Table entries in block RAM

The whole broker packs to 79% of the device's TRELLIS_COMB. nextpnr packs every
TRELLIS_DPR16X4 into four RAM LUTs and two RAMW LUTs, so from here on we count LUT
positions as LUT4 + 2 x CCU2C + 6 x DPR16X4. On add4c97 the parser had 200 DPR16X4, about
1,200 of its 4,227 LUT positions:

| Memory | Size | DPR16X4 |
|---|---|---|
| table banks, valid, fingerprint and tool | 16 x (16 x 33) | 144 |
| header words, two copies | 2 x (16 x 64) | 32 |
| host key | 11 x 32 | 8 |
| tool map | 16 x 32 | 8 |
| outstanding fingerprint and tool | 4 x 32 | 8 |

A block RAM delivers at most 36 bits a cycle, and a search must see 64 entries of 31 bits
in about 19 cycles, so the table cannot simply move. It is now split. A short tag (7 bits
on e89590c, 3 on 8745614) and the valid bit stay in the LUT-RAM banks, so notices of all four owners still land at once and
all 64 tags are compared in 16 cycles. The other fingerprint bits and the tool go into one
DP16KD at `{owner, context}`, and only tag hits are read from it, in context order. The
block RAM takes one write a cycle, so an open notice that loses waits in a hold register of
its owner. Every open notice answers one of the four outstanding first fragments, which is
now cleared only when its notice lands, so at most one owner can have a waiting notice and
a new one at once. That owner lands first, and no notice is lost.

The key and map were first put into the third DP16KD (62fdeeb). That saved only 16
DPR16X4, and its first run missed on the table search, which the next commit registered
ahead of the owner select. The table then needed the block RAM. The key is read at every
hash step while the table reads entries, so the two cannot share it. Key and map went back
into one LUT RAM of 32 words, still read a cycle ahead as in 62fdeeb.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT positions | TRELLIS_COMB | MHz, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|---|
| add4c97 | before | 2,541 | 243 | 200 | 2,282 | 2 | 4,227 | 4,451 | 122.26, 130.14 |
| 62fdeeb | key and map in one DP16KD | 2,560 | 243 | 184 | 2,270 | 3 | 4,150 | 4,374 | 117.54 (miss), not run |
| 8f2eaaf | table compares registered ahead of the owner select | 2,536 | 243 | 184 | 2,319 | 3 | 4,126 | 4,350 | 141.42, 139.55 |
| e89590c | table tags in LUT RAM, rest of the entries in a DP16KD, key and map back in LUT RAM | 2,611 | 240 | 88 | 2,464 | 3 | 3,619 | 3,839 | 134.73, 138.12 |
| 8745614 | 3-bit tags, one DPR16X4 a bank | 2,568 | 240 | 72 | 2,480 | 3 | 3,480 | 3,700 | 136.04, 133.58 |

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:      3480/83640     4%
Info:           RAM LUTs:    288/10455     2%
Info: 	              DP16KD:       3/    208     1%
Info: 	          TRELLIS_FF:    2480/  83640     2%
Info: 	        TRELLIS_COMB:    3700/  83640     4%
Info: Max frequency for clock 'clk': 136.04 MHz (PASS at 120.00 MHz)
```

Per instance that is 751 TRELLIS_COMB fewer than add4c97, about 3,000 for the four
parsers. On e89590c the table alone went from 1,465 to 814 LUT positions (547 to 574
LUT4, 152 to 40 DPR16X4, 304 to 417 flip-flops). Its LUT4 count rose a little, because
the sixteen 31-bit comparators became 8-bit ones but the landing path selects one of
eight notice registers. A search without tag hits still takes 19 cycles, and the unit
testbench rates are 20.0, 35.7, 43.8 and 43.8 cycles a frame as before.

With 3 tag bits a full owner table gives eight tag hits a search instead of half of one.
A new rate case runs the 64-byte later fragments against 64 entries of random
fingerprints at every owner: 39.0 cycles a frame with 3 tag bits and 35.8 with 7, against
60.5 at line rate. Left in LUT RAM: the header words (32 DPR16X4), which need two reads
and a 64-bit write each cycle, the tags (16), key and map (16) and the outstanding entries
(8). Fingerprints come from the fixed fragment key, so traffic built to share tag bits makes every search read all 64
entries, about 70 cycles, and 64-byte later fragments then fall below line rate at that
tap. This case was not run.

`parser: 1317 passed, 0 failed` on 8745614 (1110 on add4c97). The new checks are the tag
cases, open notices of four owners in one cycle, a context reopened on the tag bits of a
later fragment during its search at 24 delays, and the full-table rate. Planted faults in
the split table (the rest compared without its lowest or its highest bit, a waiting notice
written from the input register, tag hits read highest bank first, both read guards
removed) and in the shared key and map read (address a cycle late, map word from the wrong
hash bits) were each caught. Removing only one of the two read guards was not caught, so
the stale entry test covers the pair and not each guard. `bash tests/top/run.sh short`
passed its 24 scenarios and the model check on e89590c and on 8745614, with every checker
self-test failing as planted, and `make lint` was clean on 8745614. Seeds 3 and 4 and the
whole broker's placement were not run.

The sections below are for add4c97 and before, where the LUT figure counts a DPR16X4 as
two.

## Key and map in LUT RAM

The active tool map (512 flip-flops and a 256-way 2-bit multiplexer) and the host key copy
that shifted with the hash steps were loaded in one cycle from 864 parallel configuration
bits. The register block now streams the 27 key and map words from its readback mirror to
the four parked parsers, 30 cycles for a commit instead of one. Each parser keeps the map
as a 16-word LUT RAM with a 16:1 entry select, and the key as an 11-word LUT RAM that
feeds a 40-bit window one byte a step. The window starts each job from a 40-bit copy of
the first five key bytes. Synthesized, the parser went from 4,112 to 3,457
LUT-equivalents and from 3,365 to 2,282 flip-flops. Placed, it went from 5,068 to 4,481
TRELLIS_COMB, less than the synthesized saving because nextpnr places each of the 16 new
DPR16X4 in four TRELLIS_COMB.

The register block lost its 864 shadow flops, because the mirror is now the only shadow
copy. `npb_regs` alone went from 405 LUT4, 33 CCU2C and 1,156 flip-flops to 415 LUT4, 36
CCU2C and 347 flip-flops (`synth_ecp5 -nowidelut` and `stat` on 4255294 and 1c788ba).
`flow/ooc.sh npb_host rtl/host/files.f 120 build/ooc/host` on add4c97, seed 1, placed the
whole host block in 2,173 TRELLIS_COMB and 2,343 flip-flops (2,172 and 3,152 in its own
run record) at 151.45 MHz on core_clk and 123.73 MHz on spi_sclk, whose logic did not
change.

## Area rework

The whole design did not fit the LFE5U-85F, and the parser took about 7,200 LUTs per
instance against the specification's 3,000. Each step below was measured with
`synth_ecp5 -nowidelut` and `stat` of npb_parser and passed the unit testbench before it
was committed. LUTs count LUT4 plus two for each CCU2C and each TRELLIS_DPR16X4.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | LUTs |
|---|---|---|---|---|---|---|
| 62ac77c | before | 6,185 | 364 | 128 | 5,585 | 7,169 |
| d147593 | table: valid bit in the entry RAM, compare straight from the RAM, outstanding entries cleared in owner order | 5,041 | 364 | 144 | 4,822 | 6,057 |
| ddbbbdf | hashes one byte a cycle from a header word memory, address order found during the hash, no tuple registers | 3,436 | 301 | 176 | 3,580 | 4,390 |
| 420f785 | header: one EtherType register, IPv4 ports through the walk window, shared payload arithmetic, 4-byte compares | 3,318 | 264 | 176 | 3,483 | 4,198 |
| abd28aa | table: outstanding fingerprints in LUT RAM, one comparator | 3,245 | 264 | 184 | 3,365 | 4,141 |
| 2bc73ba | header: one payload subtractor, shorter header-end compares | 3,266 | 239 | 184 | 3,365 | 4,112 |
| 1c788ba | key and map streamed by the register block into LUT RAM | 2,573 | 242 | 200 | 2,282 | 3,457 |
| add4c97 | one shared subtractor debits the cell pools, its borrow is the cell test | 2,541 | 243 | 200 | 2,282 | 3,427 |

The old table compared its 16 banks, the four outstanding entries against four notices,
and the search, all as wide equalities, and ABC mapped each 31-bit equality into 36 LUT4
chasing depth. Equalities are now built as bit pairs kept apart from an AND tree (21 LUT4),
and the notice compares went away with the owner-order rule. The two 16-bit Toeplitz units
shifted 296-bit tuples and a 352-bit positional key multiplexer, and the header built two
296-bit tuples and 256 bits of sort keys. Now the addresses stay in a LUT RAM of header
words, two 8-bit accumulators take one byte a cycle, and the order of the addresses is
found byte by byte in the first pass. The fixed fragment key loads by synchronous reset and
costs no LUTs.

Placed, one instance went from 7,953 to 5,068 TRELLIS_COMB and from 5,585 to 3,365
flip-flops.

## Still over budget

3,427 LUTs is 427 over the specification's 3,000 per parser. The header parse (about 990),
the datagram table with its comparators (about 880) and the hashes (about 840, of which 384
are the two accumulators) are the largest parts left, counted from the netlist by the
module that drives each cell.

Two further changes were tried and dropped. D1 loaded without its fragment gating gave
2,570 LUT4 on 1c788ba (3 fewer) but 2,565 on add4c97 (24 more), because the gating already
maps onto the flip-flops' own reset and ABC moves the rest. The context pools on the
shared-debit scheme, together with that D1 change, gave 2,566 LUT4 and 246 CCU2C on
add4c97. Small edits move the count by about 25 LUT4, so a figure within that of the 3,400
aim says little either way.

## Rates and tests

Unit testbench, 120 frames queued at once (cycles between frame starts): IPv4 64 bytes
20.0 (was 28.0), IPv4 later fragments 34.7 (36.9), IPv6 66 bytes 43.8 (41.0), IPv6 later
fragments 43.8 (42.0), against 60.48, 60.48, 61.92 and 67.68 at line rate. `parser: 1110
passed, 0 failed` on add4c97 (1105 before the configuration stream, whose five new checks
are the stream itself at each commit and no frame before the first one). On add4c97
`bash tests/top/run.sh short` passed its 24 scenarios and the model check in the worktree,
with every checker self-test failing as planted, and `bash tests/top/run.sh commit`, the
only scenario that writes the key or map registers, passed. Before that, the top-level
short scenarios ran from clean exports into their own build folders: on commit 07e28b1 18 scenarios and the model
check passed, and on commit 52a9abb, whose short list adds the six second-review scenarios,
24 scenarios and the model check passed, with every checker self-test failing as planted.

## Timing history of the first version

| Run | Fmax | Worst path | Fix |
|---|---|---|---|
| b161311 | 62.86 MHz | frame length, size, six header-end compares, chain limit, ports and tiny test in one cycle, 15.9 ns | size, compare and classify in three registered stages |
| classify split | 95.91 MHz | IPv6 walk: window, length adder, end adder, bound compare, enables of the Fragment fields, 10.4 ns | bound tested as one compare against the room left, header records and Fragment fields written without the bound |
| 8358cfa | 105.65 MHz | store occupancy, `rx_ready`, frame-start mux of the word index, emit index, 9.5 ns | registered store room test with two words of margin, word index cleared after each frame |
| c4a0917 | 113.78 MHz | table search: owner select, fingerprint compare, found and tool in one cycle, 8.8 ns | compare in a registered stage of its own |
| 0a82d9c | 116.77 MHz | IPv6 walk: window half select ahead of the bound compare, 8.6 ns | bound tested on both halves in parallel, the position picks the result |
| 62ac77c | 135.69 MHz | table search, 7.37 ns | |

## Not checked

Only seeds 1 and 2 were run. Hold is not reported by the out-of-context run. The figures
are for the parser alone, without the crossbar's placement pressure.

## Handoff enables and landing (91a5f79 to f614b33)

These commits take the parser's reset off its job and handoff fields, load the handoff
fields from three kept copies of the handoff decision made a cycle ahead, select the
landing data as an AND-OR of the one-hot landing and let the search's scan data registers
follow the search alone (runs/pnr, runs 19 to 21). The function is cycle for cycle the
same. `flow/ooc.sh npb_parser rtl/parser/files.f 120 DIR SEED`, seed 1 from `make full`:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 89f0835 (run 18) | 2,565 | 239 | 72 | 2,591 | 161.92 MHz | not run | not run | not run |
| 91a5f79 | 2,563 | 239 | 72 | 2,591 | 161.45 MHz | not run | not run | not run |
| 2924a4e | 2,557 | 239 | 72 | 2,591 | 158.91 MHz | not run | not run | not run |
| f614b33 (as 8cbeba8) | 2,568 | 239 | 72 | 2,595 | 157.23 MHz | 155.04 MHz | 160.88 MHz | 160.23 MHz |

Every seed meets 120 MHz with more than 1.2 ns to spare. Seed 2 ends on the hash's key
byte into the key word (6.45 ns). `bash tests/unit/parser/run.sh` gives `parser: 1913
passed, 0 failed` at each commit. The parser was not run at 150 MHz here.

## Walk position registers and landing copies (d9ce023)

Run 24's seed 1 missed core_clk by 1.56 ns in parser 1's IPv6 walk, from the window word
into `walk_limit`:

```
Info:   clk-to-q  0.40  0.40 Source slices[1].parser.header.previous_word_TRELLIS_FF_Q_41.Q
Info:    routing  2.74  3.14 Net slices[1].parser.header.half_length[9] (32,27) -> (31,29)
Info:    routing  3.52  6.84 Net ...half_refused_LUT4_Z_B_LUT4_D_Z[2] (31,29) -> (31,30)
Info:    routing  3.23  12.37 Net ...room_next_CCU2C_S1_1_CIN_CCU2C_COUT_S1[1] (32,30) -> (31,24)
Info: 1.64 ns logic, 11.03 ns routing
```

The path is two LUTs (the half select and the unit scale of the length byte), the room's
carry chain and the limit's scale select, inside a few tiles. Most of it is routing in a
crowded part of parser 1's band, where taps 2 and 3 had also been placed, and router2 took
132 passes to clear the last overused wires. Two changes address it. In d9ce023 the length
byte and the Authentication flag at the walk position are kept in registers that follow
the realigned word and the position bit, so the room update starts one LUT later from a
register. A step moves the position bit only after an Authentication header of odd length,
so the register's next value is a two-way select behind the step. The whole-device effect
is not measured: the seed 1 runs of this work did not finish routing (runs/ooc/tap.md).

43f4856 gives the datagram table's landing priority its own kept copies of
the open-notice arrivals. Run 24's seed 4 path went 4.63 ns from the single
`notice_arrive` register, which also drives the hold enables and the search guard, to the
priority beside the entry RAM, and on to `landed_data` (+0.30 ns).

`flow/ooc.sh npb_parser rtl/parser/files.f 120 DIR SEED` on exports of each commit:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 83763f0 (run 24's RTL) | 2,568 | 239 | 72 | 2,595 | 157.23 MHz | 155.04 MHz | 160.88 MHz | 160.23 MHz |
| d9ce023 | 2,620 | 239 | 72 | 2,608 | 159.03 MHz | 153.61 MHz | 160.00 MHz | 159.13 MHz |

Every seed still meets 120 MHz with more than 1.6 ns to spare, and no worst path runs
through the walk or the landing. Seeds 1 and 4 end on the entry RAM's output into the
search's registered compare parts (6.29 and 6.28 ns), seed 2 on `hold_valid` into the
search mask's reset (6.51 ns) and seed 3 on the store RAM into `pq_data` (6.25 ns). The
out-of-context run cannot show the two full-device paths, which come from the band's
congestion and from the crossbar's notice inputs.

Both changes keep the function cycle for cycle. A simulation check compares the position
registers with the window halves while the walk runs, and another compares the landing
copies with `notice_arrive`. Each was seen to fail with a planted fault in a scratch copy
(the position bit not moved after an odd Authentication header; the copy's input without
`cn_open`). `bash tests/unit/parser/run.sh` gives `parser: 1913 passed, 0 failed`.

## Release 2.1 (271199a)

The parser of 271199a has the fragment key RAM, the walk bound and landing copies of the
timing branch, every open notice landing from its hold register and the search guard's own
arrival copies (runs 25 and 26 of the full device). `flow/ooc.sh npb_parser
rtl/parser/files.f 120 DIR SEED` on a clone of 271199a, 2,617 LUT4, 239 CCU2C, 80 DPR16X4 and
2,409 FF:

| Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| 158.78 MHz | 156.76 MHz | 154.77 MHz | 156.76 MHz |

Every seed meets 120 MHz with 1.9 ns or more to spare. `bash tests/unit/parser/run.sh`
gives `parser: 2082 passed, 0 failed`.

## Release 2.2 (6b2f073)

The parser RTL of 6b2f073 is that of 271199a. The same runs on an export of 6b2f073, seeds 1 to 4,
gave 158.78, 156.76, 154.77 and 156.76 MHz at 120 MHz, the figures of release 2.1 to the rounding.

## Area recovery of release 2.3, not released (1b70959)

The recovered RTL was placed in full runs 35 to 39 and routed worse than release 2.2's (runs/pnr), so release 2.3 keeps the logic of 2.2 and its figures above. The recovered RTL stays in the history (704462f).

The hashes keep the header words once, in eight byte-lane LUT RAMs with their own registered
read addresses, share one 16x64 LUT RAM for the host and fragment keys and give the map its
own, the datagram table looks for the outstanding entry of a landed notice once, and the
credit cells are cleared in their input registers. Packed out of context the parser goes
from 3,797 to 3,611 TRELLIS_COMB. `flow/ooc.sh npb_parser rtl/parser/files.f 120 DIR SEED` on
1b70959, whose parser RTL is that of the recovered design:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6b2f073, release 2.2 | 158.78 MHz | 156.76 MHz | 154.77 MHz | 156.76 MHz |
| 1b70959, recovered | 159.87 MHz | 158.96 MHz | 158.53 MHz | 161.66 MHz |

A version with the lane read addresses left combinational was 30 cells smaller and reached
147 MHz on seed 1, with the end-of-pass compare on the LUT RAM address. Seeds 1 and 2 end
in the frame store output into `pq_data`, seed 3 in the first destination read, seed 4 in
the table's partial compares.

## Release 2.4 (9695fb6)

Release 2.4 drops a first fragment at admission while four first fragments are outstanding,
where the parser waited before. `flow/ooc.sh npb_parser rtl/parser/files.f 120 DIR SEED` on
an export of 9695fb6 (seed 1 in run 41's `build/full/ooc`), 3,549 LUT4 equivalents:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6b2f073, release 2.2 and 2.3 | 158.78 MHz | 156.76 MHz | 154.77 MHz | 156.76 MHz |
| 9695fb6, release 2.4 | 155.81 MHz | 162.07 MHz | 156.84 MHz | 161.00 MHz |

Seed 1's worst path runs from the frame store into `pq_data` (6.42 ns), as before. The new
drop reuses the registered outstanding term and the release path of a frame.
