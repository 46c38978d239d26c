# Out-of-context timing of npb_tool

Run on commit ac2d2a8 with `flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 130 build/ooc/tool`
(seed 1). The script's `--freq` applies to both clocks, so `tx_clk` (125 MHz in use) and
`core_clk` (90 MHz in use) were both constrained to 130 MHz. `npb_tool_ooc` is `npb_tool`
with `IO_CELLS = 0`: nextpnr places ODDRX1F only next to a pad, so two fabric flops and an
exclusive or stand in for each output cell, and the cells themselves are not timed here.

| Clock | First run | Final run |
|---|---|---|
| core_clk | 94.06 MHz, fail | 135.04 MHz, pass |
| tx_clk | 130.74 MHz, pass | 170.68 MHz, pass |

```
Info: Max frequency for clock 'core_clk': 135.04 MHz (PASS at 130.00 MHz)
Info: Max frequency for clock   'tx_clk': 170.68 MHz (PASS at 130.00 MHz)
```

The first run failed in `core_clk` on a path from the synchronized read pointer through
its Gray decode, the used-word subtraction, the full compare, the frame-kept decision and
the discard accounting arithmetic (10.6 ns). We decode the pointer into a binary register
and register the kept, lost, done and marker strobes before the accounting, which costs
one cycle of latency on the counters only. In `tx_clk` the MAC's read address no longer
has a multiplexer on the start cycle: it follows the release pointer while the MAC is idle
or in the gap.

Worst paths in the final run:

- `core_clk`, 7.40 ns (2.79 logic, 4.61 routing): the FIFO's working pointer increment
  into the Gray-coded committed pointer.
- `tx_clk`, 5.86 ns: the release pointer compare to the MAC's start and read enable.

Utilization of the instance (yosys `stat` after `synth_ecp5`): 634 LUT4, 77 CCU2C,
694 TRELLIS_FF, 2 DP16KD, about 790 LUTs with a CCU2C taken as two. The requirements'
table gives 1,700 LUTs per tool port for the scheduler and the transmit MAC together.

Not checked: other seeds, hold, and the I/O cell timing against the RGMII budget.

## Tool enable bits

The port now discards whole frames while its `CONTROL` enable bit is clear, with one
register for the bit, one flag per frame and one more counter strobe. Runs with the same
command on seeds 1 to 3, before at 3edabb2 and after at bb9a248.

| Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 135.04 MHz | 124.58 MHz, fail at 130 | 170.68 MHz | 173.10 MHz |
| 2 | 136.31 MHz | 140.43 MHz | 150.99 MHz | 157.85 MHz |
| 3 | 139.43 MHz | 133.28 MHz | 168.95 MHz | 167.08 MHz |

```
ERROR: Max frequency for clock 'core_clk': 124.58 MHz (FAIL at 130.00 MHz)
Info: Max frequency for clock 'core_clk': 140.43 MHz (PASS at 130.00 MHz)
```

The first version also put the discard flag into the FIFO rewind, and seed 1 gave
129.35 MHz on the rewind path. The rewind now ignores the flag, because a discarded frame
writes nothing. The worst `core_clk` path is the same in every run before and after: the
working write pointer through the used-word subtraction, the full compare, four LUT
levels to the write enable, the pointer increment and its Gray code (8.03 ns on seed 1
after, 7.41 ns before). The logic depth is the same, so the spread is placement. All six
runs meet the 120 MHz target out of context. Seed 1 misses the 130 MHz constraint of
this record by 0.3 ns.

Utilization after: 635 LUT4, 77 CCU2C, 697 TRELLIS_FF, 2 DP16KD (before 634, 77, 694, 2).

Not checked: hold, and seeds beyond 3.
