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

![The routed top of the release 1.1 run: banks 0 and 1 in the north row, the ingress, the hub and banks 2 and 3 in the south row, with their cells and SRAM outlines, the streets and the blocked quarter](runs/img/zrop.png)

The picture is the routed top of the whole `make signoff` of release 1.1 (clean clone of commit 58f640f) with its
partitions' placed cells and SRAM outlines, drawn from the DEFs by `make images`. The same run drew the top's
guide map (`runs/img/zrop-grt.png`) and each partition alone (`runs/img/zrop_bank.png`,
`runs/img/zrop_ingress.png`). Release 1.2's top, drawn the same way from the build of its sign-off runs, is
`runs/img/zrop-eco.png`.

The notes in `doc/` are the specification (*Saltation-ZROP specification*), the ports and registers
(*Saltation-ZROP interface*), the partitions' port budgets, the design review with its tests and the notes for
chip integration (*Saltation-ZROP integration notes*). The run records, their table and short report excerpts are
in `runs/`.

## Status

Release 1.0 is signed off at commit d93cc5b, and stays buildable from that commit.

Release 1.1, the area recovery, is the whole `make signoff` of commit 272c4c0 (run record *Release 1.1 closure:
slew on the routed bank and the top's clock trim*). It orders every level's scan chains by clock leaf, repairs the
partitions' hold to a 15 ps margin, shrinks both partitions, arranges the top with banks 0 and 1 in the north row,
repairs each routed partition on its extracted parasitics, and aims the top's flops at the partitions' routed mean
latency. The clone was made at commit 76efebc with an empty `build/`, and was brought to 272c4c0 before the first
sign-off run. The two commits build the same flow, since 272c4c0 changes only `signoff/pending`, the insertion
report and documents. The `make signoff` process was stopped once by hand during the ingress's detailed route,
which went on to completion, and `make signoff-build` then continued from there with no stage run again. The
sign-off runs and own scripts were started by hand with the commands that `make signoff` runs.

- Sign-off gave SIGNOFF PASS at `zrop_bank-final`, `zrop_ingress-final` and `zrop-final`.
- Every own script passed: the scan shift through all sixteen chains, the latency and four-state reset
  simulations, the floorplan check at every level, flat timing, the insertion report (skew 90.2 ps at SS with
  OCV, partition latency 197.9 to 208.1 ps) and the own targets.
- Both release 1.1 targets are met: hold buffers are 1.51% of the flat cell area against 2%, and the die is
  75,573.8 um2 against 78,000 um2.
- `signoff run --release` passed at every level on the same build, into `build/signoff/LEVEL-release`. `make handoff` and `make port-budgets` were run on it too.

Release 1.2 adds the readout stall counter (`READOUT_STALLS` at 0x1E, `ID` 0x5A520002) and repairs two faults
of release 1.1's top. A ring request taken in the first ring cycles of a core reset was executed after it, and a
`FORCE_CLOSE` that came four tiles late closed the tile under way. `FORCE_CLOSE` now reads the current tile's
number and a write carries it. The frozen sources stay as they are, so the same checkout still builds release 1.1.
The change is the patch series in `eco/`, which make applies to a copy under `build/eco/src`, and the copy's top is
laid out again on release 1.1's partitions with release 1.1's pins (`make eco-top`, configuration
`signoff/zrop_eco.toml`, specification section *Release 1.2: readout stall counter and two repairs*, run record
*Release 1.2: the patched top laid out again*).

The release figures come from one build. The partitions and release 1.1's top were built by `make signoff-build`
in a clean clone of commit 85b413a with an empty `build/` and copied into the working build. That process was
stopped by hand once release 1.1's top was streamed, during the in-place ECO stage that commit still built. Release
1.2's top was built in the working build by `make eco-top` at commit ee34519. The sign-off runs and own scripts
were started by hand with the commands that `make signoff` runs, at commit 933a7a5 for release 1.1's levels and
2ff9ed7 for release 1.2's top, with the run records uncommitted. No whole `make signoff`
of release 1.2 has run from one clean clone.

- Sign-off gave SIGNOFF PASS at `zrop-eco-final` (30 checks), and on the same build at `zrop_bank-final` (28),
  `zrop_ingress-final` (27) and `zrop-final` (29). Release 1.1's levels repeated its sign-off figures exactly.
- Every own script passed on release 1.2's top: the scan shift through all sixteen chains (18,148 flops), the
  latency and four-state reset simulations of the copy's RTL, the floorplan check, flat timing, the insertion
  report (skew 90.5 ps at SS with OCV) and the own targets. Each bad case failed as it must, the floorplan's once
  commit f324d29 had fitted it to a top stitched again. Release 1.1's own scripts passed again on the same build.
- `make handoff-eco` wrote release 1.2's top views into `build/handoff/zrop-eco`.
- `signoff run --release` on `zrop-eco` passed (31 checks, record among them, into
  `build/signoff/zrop-eco-release`) on the same build. It was not run again for release 1.1's levels, which passed
  it at commit 272c4c0.

The counter alone was first added as a functional ECO on release 1.1's routed top (run record *Release 1.2: the
counter as an ECO on the routed top*). That stage cannot replace released logic, so it is outside the build now.
Its scripts stay in the tree (`make eco`) and run at commit 85b413a.

`signoff/pending` holds no open item. It lists one missed requirement, four hits a cycle with repeated samples
(Targets and results below).

The RTL is frozen at commit 903be17. A later RTL change needs a reason from a report, a review or a failing test.

### Release 1.0 against release 1.1

Release 1.0 is the whole `make signoff` of commit d93cc5b, release 1.1 that of commit 272c4c0 (flow of 76efebc).
Slack is at SS for setup and at FF for hold, with OCV.

| Figure | Release 1.0 (d93cc5b) | Release 1.1 (272c4c0) |
|---|---|---|
| Hold buffers, bank / ingress / top | 2,095 / 3,157 / 4,345 | 466 / 891 / 640 |
| Hold buffers flat, share of cell area | 15,882, 6.67% | 3,395, 1.51% |
| Cells, routed, flat | 125,161 | 112,188 |
| Bank outline | 61.344 x 135.000 um | 59.184 x 135.000 um |
| Ingress outline | 67.824 x 142.290 um | 68.256 x 134.730 um |
| Die, bounding box | 272.160 x 311.904 um, 84,887.8 um2 | 243.648 x 310.176 um, 75,573.8 um2 |
| Utilization, bank / ingress | 53.7% / 51.4% | 53.7% / 51.8% |
| Power, whole block at SS | 272.3 mW | 271.9 mW |
| Setup, bank / ingress / top / flat | +214.8 / +168.6 / +48.8 / +56.5 ps | +202.2 / +48.8 / +48.8 / +45.7 ps |
| Hold, bank / ingress / top / flat | +12.5 / +4.4 / +7.0 / +6.5 ps | +6.4 / +10.2 / +10.0 / +7.0 ps |
| Flat skew with OCV | 89.8 ps | 90.2 ps |
| Flat insertion | 421.5 ps | 433.4 ps |
| Wire, bank / ingress / top | 106,795 / 298,565 / 185,849 um | 105,567 / 334,999 / 161,975 um |

### Release 1.1 against release 1.2

Release 1.1's column is `zrop-final` and the own scripts on release 1.1's top, release 1.2's is `zrop-eco-final`
and the own scripts on release 1.2's top, all on the build above. Slack is at SS for setup and at FF for hold,
with OCV. The partitions are the same in both.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Top cells added, moved, resized, removed | -- | the top placed and routed again: 22,250 cells against 21,832 (flow's final report, fill aside); no partition cell changed |
| Nets routed again | -- | every top net (166,015 um of wire against 161,975 um) |
| Top flops | 5,419 | 5,517 |
| Setup, top / flat | +48.8 / +45.7 ps | +54.9 / +50.9 ps |
| Hold, top / flat | +10.0 / +7.0 ps | +9.0 / +0.9 ps |
| Flat skew with OCV | 90.2 ps | 90.5 ps |
| Flat insertion | 433.4 ps | 433.4 ps |
| Hold buffers, top / flat | 640 / 3,395 (1.51%) | 506 / 3,261 (1.44%) |
| Cells, routed, flat | 112,188 | 112,606 |
| Power, whole block at SS | 271.9 mW | 271.9 mW |
| IR drop, top | 1.90% | 1.90% |

### Repeatability

A rebuild repeats every stage byte for byte except the top's final stage. Its ECO rounds route at 8 threads, and
the detailed route of the repair round came out differently in runs with the same inputs. Builds of release 1.0's
flow gave sign-off setup of +48.8 to +51.7 ps and 185,841 to 185,849 um of wire at the top. Rounds run at one or
two threads repeated exactly, but took about three times as long, so the stage keeps 8 threads, and a rebuild of
release 1.1 can show a top that differs by a few picoseconds and a few micrometres of wire. In release 1.1's run
the bank's global-route database equalled, byte for byte, that of a rebuild from another clone, and the ingress
gave the sign-off figures of the run of commit 58f640f.

## Targets and results

Figures come from the whole `make signoff` of release 1.1 (commit 272c4c0): its sign-off runs `zrop_bank-final`,
`zrop_ingress-final` and `zrop-final`, and its own scripts, unless another run is named. Partition figures rest on
the SRAM's typical-only Liberty view, derated at each corner, and the top's on the partitions' abstracts, so both
are estimates where they involve the SRAMs or the top. Release 1.2's top meets each top target as well, with the
figures of the table above and these: chains of 1,344 and 1,345 flops in the core and 131 in the ring, 18,148
flops shifted through, mutants 28 of 30 and 18 of 20, coverage 100%, partition latency 197.8 to 208.1 ps, DRC, LVS
and routing clean, IR drop 2.66% and 2.76% together.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `clk_core` | 850 MHz (1.176 ns) | setup +202.2 ps bank, +48.8 ps ingress, +48.8 ps top at SS; flat +45.7 ps | `zrop_bank-final`, `zrop_ingress-final`, `zrop-final`, `make flat-timing` |
| Hold at FF, both modes | 0 ps | +6.4 ps bank, +10.2 ps ingress, +10.0 ps top; flat +7.0 ps in both modes | the same |
| Throughput | 4,000 hits a kilocycle | 4,000 | `make sim`, workload run |
| Four hits a cycle whenever they fall in different banks | the requirements | **missed** with repeated samples: met (4.000 in every stream) when no bank is sent a sample among its previous four hits, from any port; about 2.8 to 3.3 hits a cycle with the banks in a new order each cycle and bank 0 repeating the previous cycle's sample every 100 cycles, 2.8 to 4.0 for a single such repeat, 3.70 to 3.74 with each port on its own bank drawing from 32 samples. Needs a partition change | `make throughput` |
| Uncontended latency | 13 cycles | 11 on all 16 port and bank pairs | `make latency` |
| Cells | about 106,000 | 106,873 at synthesis; 112,188 routed, flat: 77,009 logic, 18,050 scan flops, 3,395 hold buffers, 6,559 repeaters, 3,067 clock tree, 2,054 tie cells, 2,047 port buffers and 7 other flops (taps, fill and decap not counted) | *Cell count at synthesis*, `make cell-breakdown` |
| Bank utilization | 54% within 2 points | 53.7% | `make own-checks` |
| Ingress utilization | 52% within 2 points | 51.8% | `make own-checks` |
| Partition clock latency | 200 ps within 10 ps | 197.9 to 199.0 ps in the banks, 208.1 ps in the ingress, flat at SS without OCV from the trunk's last output | `make insertion-report` |
| SRAM clock pins ahead of the flops | 15 ps | -4.8 to 7.8 ps at SS on the routed bank, extracted | the bank's abstract stage |
| Insertion delay, flat | 595 ps | 433.4 ps at SS with OCV (286.9 ps at FF) | `make insertion-report` |
| Skew, flat with OCV | 100 ps | 90.2 ps at SS (32.7 ps without OCV; 69.6 ps at FF) | `make insertion-report` |
| Partition pins of the top's trunk | within 15 ps | 1.3 ps after the final stage's fine trim, routed and extracted at SS | the top's final stage |
| IR drop | 1% a partition, 2% top, 3% together | 0.85% bank, 0.21% ingress, 1.90% top; 2.76% together | the three sign-off runs, `make own-checks` |
| Hold buffers | 2% of cell area at most (release 1.1) | 1.51% flat | `make own-checks` |
| Die area | 78,000 um2 at most (release 1.1) | 75,573.8 um2 | `make own-checks` |
| SLVT cells | 28% at most | 14.6% flat | `make own-checks` |
| Plain channels | 12 um at most | 11.98 um, the mid street | `make own-checks` |
| Scan chains | 1,350 flops each at most, one level's within one flop | bank 1,091 and 1,092, ingress 1,302, top core 1,321, ring 128 | `make check-floorplan` |
| DRC, LVS, routing | clean | clean at every level | the three sign-off runs |
| Slew | 0.32 ns | within at every level | the three sign-off runs |
| Scan shift | every chain | 16 chains, 18,050 flops at the top | `make scan-shift` |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 18, bank 28 and 18, ingress 29 and 19 | the three sign-off runs |
| Coverage | 90% of lines and branches | 100% at every level | the three sign-off runs, CI |

## Known weaknesses

- Four hits a cycle are missed with samples repeated within four hits of a bank (Targets and results).
- Release 1.2's flat hold slack at FF is +0.9 ps, on hit ports into the ingress's skid buffers, against +7.0 ps in
  release 1.1. The top's input buffers were placed again. It passes, with little margin.
- The ingress's routed tree stands 209.5 ps from its pin (208.1 ps in flat timing) against 200 ps within 10 ps.
  The partitions are frozen at release 1.1. The next partition rebuild should aim the ingress's tree at 200 ps.
- The top's core chains hold 1,345 flops against the bound of 1,350, so the next top change has five flops a chain
  to spare.
- The ring's refusal window at a core reset rests on the clock ratio: it holds for ring periods of 2.94 to 5.57 ns
  and a ring clock that runs for the first five cycles of the reset. The bench checks it at 250 MHz only, and the
  ring-crossing model at three to four core periods a ring period.
- The bench does not check a `FORCE_CLOSE` that lands in the clear step, the tile number's wrap at 2^32 or when
  the answer to a write taken at the start of a core reset arrives. The ring-crossing model still names the
  force's tile by tag.
- Sign-off's DRC on the tops runs the deck on a sample of the die's windows (160 of 800 at `zrop-eco-final`).
- Mutants drawn with `--seed 2` scored 25 of 30 on the in-place ECO's copy (the counter alone), under the bar of
  26, with survivors in release 1.1's logic. The default draw scores 28. The draw was not repeated on the
  repaired copy.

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
four-state reset, reset-edge and throughput simulations with their bad cases. For release 1.2 it runs sign-off's
lock, design, bench, mutants and coverage checks of `zrop-eco` on the patched copy of the sources.

## Other targets

| Target | What it does |
|---|---|
| `make sim` | the twelve bench runs of `tb/zrop_tb.sv`, with RTL assertions |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model `model/zrop_ref.py` |
| `make model` | the two Murphi models in `model/murphi/`, with their seeded faults |
| `make latency`, `make reset-x`, `make reset-edge` | own simulations: uncontended latency, four-state reset state, reset assertion at a clock edge; each has a `-bad` target that must fail |
| `make place`, `make final`, `make abstract` | the flow through placement, to GDS, and the partitions' abstracts |
| `make handoff` | each level's views for use outside the project, from its routed database, in `build/handoff/LEVEL/` with a manifest |
| `make eco-src`, `make synth-eco`, `make eco-top` | release 1.2: the patched copy of the sources under `build/eco/src`, its top's synthesis, and that top laid out on release 1.1's partitions in `build/eco-top` |
| `make eco` | the first method of release 1.2, a functional ECO on release 1.1's routed top; outside the build, and runs at commit 85b413a |
| `make throughput`, `make throughput-bad` | own simulation: hits a cycle for 86 streams with and without repeated samples; the bad case holds repeats at distance 4 inside the rule and must fail |
| `make signoff` | rebuilds release 1.1's levels and release 1.2's top to GDS, runs `signoff` on all four configurations and the own scripts on both tops; takes hours, outside CI |
| `make own-signoff-eco`, `make own-checks-eco-all-bad` | the same own checks on release 1.2's top |
| `make own-signoff`, `make own-checks-all-bad` | the own scan shift, flat timing, insertion-delay, target and top floorplan checks, and their bad cases |
| `make port-budgets` | each partition port group's time used on each side in flat timing, against its budget, as the table in `doc/port_budgets_flat.rst` |
| `make cell-breakdown`, `make worst-paths` | the routed cells counted flat by class; the three worst setup and hold paths of each level's last sign-off run |
| `make images` | the top's guide map and the layout pictures of the top and of each partition (`images-zrop` is the same) |

`build/` holds every result and may be a link to a cache folder. Nothing in it is committed.
