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

![The top's first global route: the ingress and bank 0 in the north row, banks 1 to 3 in the south row, the hub west of bank 1, the hatched quarter blocked, and M4 (blue) and M6 (orange) guides in the streets](runs/img/zrop-grt.png)

The picture is the top's first global route on the placed partitions (run record *First global route of the
top*). The routed partitions are pictured in `runs/img/zrop_bank.png` and `runs/img/zrop_ingress.png`.

The notes in `doc/` are the specification (*Saltation-ZROP specification*), the ports and registers
(*Saltation-ZROP interface*), the partitions' port budgets and the design review with its tests. The run records
and their table are in `runs/`.

## Status

The block is not signed off. Both partitions are routed to GDS, and each gives SIGNOFF PASS on its own
(`zrop_bank-final`, `zrop_ingress-final`, recorded in `runs/signoff.csv`). The top was placed on the routed partitions'
abstracts (before the ingress was rebuilt narrower, so it must be placed again on the current one), and its clock
trunk reaches the five partition clock pins within 7 ps, but its clock-tree stage stops
at hold repair at the fast corner (RSZ-0060), so the top has no routed database, GDS or whole sign-off run yet.
Every open item stands in `signoff/pending` with its figure. The RTL is not frozen.

## Targets and results

Figures come from the runs named, on 22 December 2026. Partition figures rest on the SRAM's typical-only
Liberty view, derated at each corner, and the top's on the partitions' abstracts, so both are estimates where
they involve the SRAMs or the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `clk_core` | 850 MHz (1.176 ns) | setup +218 ps bank, +166 ps ingress at SS; top +87.6 ps at placement | `zrop_bank-final`, `zrop_ingress-final`, *Top outline from the partitions' sizes* |
| Hold at FF, both modes | 0 ps | +10 ps bank, +0.6 ps ingress (shift); top not routed | `zrop_bank-final`, `zrop_ingress-final` |
| Throughput | 4,000 hits a kilocycle | 4,000 | `make sim`, workload run |
| Uncontended latency | 13 cycles | 11 on all 16 port and bank pairs | `make latency` |
| Cells | about 106,000 | 106,873 at synthesis | *Cell count at synthesis* |
| Bank utilization | 54% within 2 points | 53.9% | `zrop_bank-final` |
| Ingress utilization | 52% within 2 points | 51.7% | `zrop_ingress-final` |
| Partition clock latency | 200 ps within 10 ps | 241 ps bank, 234 ps ingress (open) | `zrop_bank-final`, `zrop_ingress-final` |
| SRAM clock pins ahead of the flops | 15 ps | -0.9 to 11.9 ps at SS | *Routed bank and its sign-off* |
| Insertion delay and skew, flat | 595 ps, 100 ps | not measured, the top has no tree (open) | |
| Partition pins of the top's trunk | within 15 ps | 6.9 ps at SS, before hold repair | *Top clock trunk* |
| IR drop | 1% a partition, 2% top, 3% together | 0.81% bank, 0.22% ingress; top not run (open) | `zrop_bank-final`, `zrop_ingress-final` |
| Hold buffers | under 10% of cell area | 7.9% bank, 5.1% ingress; flat figure open | *Routed bank and its sign-off* |
| Plain channels | 12 um at most | 0.86 to 2.57 um | *Top outline from the partitions' sizes* |
| DRC, LVS, routing | clean | clean at both partitions | `zrop_bank-final`, `zrop_ingress-final` |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 18, bank 28 and 19, ingress 29 and 19 | *Mutants and coverage* |
| Coverage | 90% of lines and branches | 100% at every level | *Mutants and coverage* |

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
lock, design, bench and mutants checks and `signoff run --early` (on the bank's placed database, and on the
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
| `make signoff` | rebuilds every level to GDS, runs `signoff` on each and the own scripts; takes hours, outside CI |
| `make own-signoff`, `make own-checks-all-bad` | the own scan shift, flat timing, insertion-delay and target checks, and their bad cases |

`build/` holds every result and may be a link to a cache folder. Nothing in it is committed.
