# npb_xbar out of context at 120 MHz

Run with `flow/ooc.sh npb_xbar rtl/xbar/files.f 120 build/ooc/xbar [seed]` (synth_ecp5
-nowidelut, nextpnr-ecp5 0.11 --out-of-context --placer static) on commit fa0d466.

| Seed | Fmax | Result |
|---|---|---|
| 1 | 122.31 MHz | meets 120 MHz |
| 2 | 112.42 MHz | misses 120 MHz |

Resources (seed 1): 5,775 LUT4 and 458 CCU2C, which nextpnr reports as 7,081 TRELLIS_COMB
sites, 5,985 TRELLIS_FF, 40 DP16KD, no MULT18X18D.

```
Info: Max frequency for clock 'clk': 122.31 MHz (PASS at 120.00 MHz)
Info: 	              DP16KD:      40/    208    19%
Info: 	          TRELLIS_FF:    5985/  83640     7%
Info: 	        TRELLIS_COMB:    7081/  83640     8%
```

## History

| Commit | LUT4 + CCU2C | Fmax, seed 1 | Worst path |
|---|---|---|---|
| e137875 | 13,147 + 1,050 | 36.6 MHz | allocator index arithmetic mapped to a MULT18X18D, then a 10-level mux |
| b8f127a | 6,851 + 694 | 81.7 MHz | tool refund through the three-operand credit sum |
| a3c3849 | 6,110 + 458 | 91.5 MHz | consumer pick, bus arbiter and reservation counters in one cycle (13 LUTs) |
| 2bdec8d | 7,053 COMB | 93.4 MHz | DP16KD clock-to-out (4.26 ns) into the end-of-frame test |
| ed72943 | 7,040 COMB | 114.8 MHz | grant queue take, queue start, end-of-frame test |
| fa0d466 | 5,775 + 458 | 122.3 MHz | allocator hold-back bits to the grant outputs, 6.2 ns of 8.2 ns routing |

The first allocator indexed flat vectors with variable strides (`9*x`, `10*x`), which Yosys
built as multipliers and wide shifters. Every index was rewritten as a loop over constants
with a compare, and the word counts left the request path: a tool grant reserves 250 words
and the tool input returns the rest at the D0. The credit sum was split into change, count and
comparison registers, and the allocator into availability, pick and grant registers with
one-hot bus arbiters. Each queue RAM carried a 69-bit read-during-write bypass (about 79 LUTs
and 69 FFs per queue) until the memory was marked `no_rw_check`. A fabric register behind each
RAM output now takes the 4.3 ns clock-to-out off all control paths.

## Open

Seed 2 misses by 0.6 ns. Its path runs from the grant queue count through the take decision
and the queue start to the RAM clock enable (`CEB`), with 7.2 ns of 8.9 ns in routing. The next
step is to register the start of a queue one cycle ahead, so the RAM enable comes from a
flip-flop. Seeds 3 and 4 were not run.

The LUT budget of the requirements' table (6,000 for the crossbar) is met only if carry cells
are not counted: 5,775 LUT4, but 7,081 TRELLIS_COMB sites. The 4:1 selects of the eight
consumers (about 1,700 LUTs) and the 6:1 bus selects of the four sources (about 1,100) are most
of it. The 40 block RAMs exceed the table's 32, see the crossbar notes.
