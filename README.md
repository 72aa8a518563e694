# Saltation-ZROP

Saltation-ZROP is the ray-traced visibility depth unit of a GPU raster engine. For each of the 4,096 samples of a
32 x 32 pixel tile with four samples a pixel, it keeps the nearest hit that four ray-intersection units report,
and streams the finished tile out on a 256-bit port. A hit carries a 64-bit key (FP32 distance above a 32-bit
primitive ID), and the block keeps the unsigned minimum of each sample. Configuration and counters are reached
over a register ring on a clock of its own.

The block is built for ASAP7 at 850 MHz (1.176 ns) in three levels: the top `zrop`, one ingress partition
`zrop_ingress` (skid buffers, coalescing window and 4 x 4 crossbar) and a bank partition `zrop_bank` placed four
times (issue stage, conflict queue, valid bits and a read-compare-write pipeline over eight `fakeregfile_128x64`
SRAMs). About 107,000 cells and 32 SRAMs sit on an L-shaped outline whose northeast quarter is blocked.

![The routed top of the whole sign-off run of 23 December: the ingress and bank 0 in the north row, banks 1 to 3 in the south row with their cells and SRAM outlines, the hub with the S2 stations at its southeast corner, the streets and the blocked quarter](runs/img/zrop.png)

The picture is the routed top of the whole `make signoff` of 23 December (commit d93cc5b) with its partitions'
placed cells and SRAM outlines, drawn from the DEFs by `make images-zrop` (run record *Scan order by clock leaf,
and the whole sign-off run*). The top's first global route is pictured in `runs/img/zrop-grt.png`, and the
partitions, from their earlier runs with LVT clock trees, in `runs/img/zrop_bank.png` and
`runs/img/zrop_ingress.png`.

The notes in `doc/` are the specification (*Saltation-ZROP specification*), the ports and registers
(*Saltation-ZROP interface*), the partitions' port budgets, the design review with its tests and the notes for
chip integration (*Saltation-ZROP integration notes*). The run records, their table and short report excerpts are
in `runs/`.

## Status

Release 1.0 is signed off: tag `v1.0` marks commit d93cc5b. One `make signoff` from a clean clone of that commit,
with an empty `build/` and the pinned thread counts, rebuilt every level to GDS and gave SIGNOFF PASS at
`zrop_bank-final`, `zrop_ingress-final` and `zrop-final`. The own scripts passed in the same run: scan shift
through all sixteen chains, the four-state reset, the uncontended latency, flat timing across both levels, the
insertion and skew report and the own targets. `signoff run --release` then passed at every level on that
build. The run is recorded in `runs/signoff.csv`, the run table and the run record *Scan order by clock leaf,
and the whole sign-off run*.

Two misses stand in `signoff/pending`, both from the own floorplan check: the ingress's three chains hold 1,302
flops each and the top's four core chains 1,321 each, against the check's 1,300 a chain. The specification fixes
the chains of each level and the frozen RTL the flops, so neither can be met without a change to one of them.

The RTL is frozen at commit 903be17. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole `make signoff` of 23 December at commit d93cc5b: its sign-off runs `zrop_bank-final`,
`zrop_ingress-final` and `zrop-final`, and its own scripts, unless another run is named. Partition figures rest on
the SRAM's typical-only Liberty view, derated at each corner, and the top's on the partitions' abstracts, so both
are estimates where they involve the SRAMs or the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `clk_core` | 850 MHz (1.176 ns) | setup +214.8 ps bank, +168.6 ps ingress, +48.8 ps top at SS; flat +56.5 ps | `zrop_bank-final`, `zrop_ingress-final`, `zrop-final`, `make flat-timing` |
| Hold at FF, both modes | 0 ps | +12.5 ps bank, +4.4 ps ingress (shift), +7.0 ps top; flat +6.5 ps in both modes | the same |
| Throughput | 4,000 hits a kilocycle | 4,000 | `make sim`, workload run |
| Uncontended latency | 13 cycles | 11 on all 16 port and bank pairs | `make latency` |
| Cells | about 106,000 | 106,873 at synthesis; 125,161 routed, flat: 77,009 logic, 18,050 scan flops, 15,883 hold buffers, 6,905 repeaters, 3,206 clock tree, 2,054 tie cells, 2,047 port buffers and 7 other flops (taps, fill and decap not counted) | *Cell count at synthesis*, `make cell-breakdown` |
| Bank utilization | 54% within 2 points | 53.7% | `zrop_bank-final` |
| Ingress utilization | 52% within 2 points | 51.4% | `zrop_ingress-final` |
| Partition clock latency | 200 ps within 10 ps | 193.5 ps bank, 198.1 ps ingress, the mean at the port registers at SS | `zrop_bank-final`, `zrop_ingress-final` |
| SRAM clock pins ahead of the flops | 15 ps | -3.3 to 13.0 ps at SS | *Partition clock trees of SLVT buffers, at 200 ps* |
| Insertion delay, flat | 595 ps | 421.5 ps at SS with OCV (276.3 ps at FF) | `make insertion-report` |
| Skew, flat with OCV | 100 ps | 89.8 ps at SS (38.4 ps without OCV; 67.5 ps at FF) | `make insertion-report` |
| Partition pins of the top's trunk | within 15 ps | 11.1 ps after the final stage's clock trim, routed and extracted at SS | the top's final stage |
| IR drop | 1% a partition, 2% top, 3% together | 0.81% bank, 0.26% ingress, 1.58% top; 2.39% together, with 7.7 mW an SRAM (the model's own 4.7 mW and the specification's 3 mW that the limits add), which is pessimistic | the three sign-off runs, `make own-checks` |
| Hold buffers | under 10% of cell area | 6.67% flat | `make own-checks` |
| SLVT cells | 28% at most | 13.1% flat | `make own-checks` |
| Plain channels | 12 um at most | 11.98 um between bank 0 and bank 1 on the routed top | `make own-checks` |
| Scan chains | under about 1,300 flops each | bank 1,091 and 1,092, ingress 1,302, top core 1,321, ring 128 (ingress and top core open) | `make check-floorplan` |
| DRC, LVS, routing | clean | clean at every level | the three sign-off runs |
| Scan shift | every chain | 16 chains, 18,050 flops at the top | `make scan-shift` |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 18, bank 28 and 19, ingress 29 and 19 | the three sign-off runs |
| Coverage | 90% of lines and branches | 100% at every level | the three sign-off runs, CI |

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off, and open items stand in
  `signoff/pending`.
- OpenROAD-flow-scripts at `$FLOW_HOME` with its asap7 platform, OpenROAD and Yosys (with `read_slang`).
- Verilator and Icarus Verilog, Python 3, GNU make, jq, bc and flock.
- KLayout, for the layout pictures.
- Rumur (Debian package `rumur`), for `make model` only.

## Test command

    make ci

CI runs `.ci/run`, which installs the packages it needs and calls `make ci`. It runs, at each level, sign-off's
lock, design, bench, mutants and coverage checks and `signoff run --early` (on the bank's placed database, and on the
synthesized netlists of the ingress and the top). It takes the bank partition through the flow to detailed
placement, runs sign-off's placement, macro and grid checks on it, and holds it to the floorplan and scan targets
with `scripts/check_floorplan.py`, which must also fail a bad floorplan. It also runs the own latency,
four-state reset and reset-edge simulations with their bad cases.

## Other targets

| Target | What it does |
|---|---|
| `make sim` | the twelve bench runs of `tb/zrop_tb.sv`, with RTL assertions |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model `model/zrop_ref.py` |
| `make model` | the two Murphi models in `model/murphi/`, with their seeded faults |
| `make latency`, `make reset-x`, `make reset-edge` | own simulations: uncontended latency, four-state reset state, reset assertion at a clock edge; each has a `-bad` target that must fail |
| `make place`, `make final`, `make abstract` | the flow through placement, to GDS, and the partitions' abstracts |
| `make handoff` | each level's views for use outside the project, from its routed database, in `build/handoff/LEVEL/` with a manifest |
| `make signoff` | rebuilds every level to GDS, runs `signoff` on each and the own scripts; takes hours, outside CI |
| `make own-signoff`, `make own-checks-all-bad` | the own scan shift, flat timing, insertion-delay, target and top floorplan checks, and their bad cases |
| `make port-budgets` | each partition port group's time used on each side in flat timing, against its budget, as the table in `doc/port_budgets_flat.rst` |
| `make cell-breakdown`, `make worst-paths` | the routed cells counted flat by class; the three worst setup and hold paths of each level's last sign-off run |
| `make images-zrop` | the top's guide map and layout picture |

`build/` holds every result and may be a link to a cache folder. Nothing in it is committed.
