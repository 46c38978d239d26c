# npb_parser out of context at 120 MHz

`flow/ooc.sh npb_parser rtl/parser/files.f 120 build/ooc/parser_s<seed> <seed>` on commit
62ac77c (the RTL is unchanged in the later test commits). Yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`.

| Seed | Fmax after routing | Worst path |
|---|---|---|
| 1 | 135.69 MHz | table search: `owner` select of the read entries, compare, `bank_tool`, 7.37 ns |
| 2 | 128.98 MHz | `frame_words` and `rx_sop`/`rx_eop` into the header word enable, 7.75 ns |

```
Info: Max frequency for clock 'clk': 135.69 MHz (PASS at 120.00 MHz)
Info:           DP16KD:       2/    208     0%
Info:       TRELLIS_FF:    5585/  83640     6%
Info:     TRELLIS_COMB:    7953/  83640     9%
Info:     TRELLIS_RAMW:     128/  10455     1%
```

Synthesis gives 6,185 LUT4, 364 CCU2C, 128 TRELLIS_DPR16X4 (the datagram table), 5,585
flip-flops and 2 DP16KD (the frame store). The 7,953 TRELLIS_COMB of the placed design
stay under the 12,000 LUTs per parser of the specification's budget.

## How it got there

The first complete parser reached 62.86 MHz. Each run showed one cause, fixed at its
source and rerun on seed 1:

| Run | Fmax | Worst path | Fix |
|---|---|---|---|
| b161311 | 62.86 MHz | frame length, size, six header-end compares, chain limit, ports and tiny test in one cycle, 15.9 ns | size, compare and classify in three registered stages |
| classify split | 95.91 MHz | IPv6 walk: window, length adder, end adder, bound compare, enables of the Fragment fields, 10.4 ns | bound tested as one compare against the room left, header records and Fragment fields written without the bound |
| 8358cfa | 105.65 MHz | store occupancy, `rx_ready`, frame-start mux of the word index, emit index, 9.5 ns | registered store room test with two words of margin, word index cleared after each frame |
| c4a0917 | 113.78 MHz | table search: owner select, fingerprint compare, found and tool in one cycle, 8.8 ns | compare in a registered stage of its own (search 19 cycles) |
| 0a82d9c | 116.77 MHz | IPv6 walk: window half select ahead of the bound compare, 8.6 ns | bound tested on both halves in parallel, the position picks the result |
| 62ac77c | 135.69 MHz | see above | |

The forwarder's beat arithmetic (read address as start plus beat less descriptor beats) was
moved to a read pointer and a beat-kind register at c4a0917 before it showed up as worst.

## Not checked

Only seeds 1 and 2 were run. Hold is not reported by the out-of-context run. The figures
are for the parser alone, without the crossbar's placement pressure.
