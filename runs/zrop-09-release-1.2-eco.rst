Release 1.2: the counter as an ECO on the routed top
====================================================

Release 1.2's readout stall counter was first added as a functional ECO on release 1.1's routed top, with the
patches ``eco/01`` to ``eco/03`` alone. The stage ran on a copy of release 1.1's run build, not in a whole
``make signoff``. It was set aside once the repairs of the ring crossing and of ``FORCE_CLOSE`` joined the release,
because they change released logic that the stage cannot replace without removing released cells. Its scripts stay
in the tree outside the build, and run at commit 85b413a (``make eco``).

The stage
---------

No tool computes a functional patch, so the ECO is a scripted stage of plain tool commands on release 1.1's routed
top database (``build/zrop/final.odb``). Every released cell stays locked, with its size, through the whole stage.

- Cones. The registers and the clock gate of the copy's synthesis that release 1.1 lacks are new, and so is every
  gate of their input cones, up to a released register or partition, a port or a tie cell. Registers are matched by
  name only, since gate names belong to one synthesis. The new registers keep their synthesized names, so that
  equivalence pairs them, and the flops become their scan twins as in the release.
- Read path. The crossing's response words (``u_cdc.response_data``, ``u_cdc.response_error``) are found by name.
  The release's read mux is left in place and a patch sits in front of each flop's D pin. In the state that loads
  the words, the release gives zero data and the error flag at 0x1E, so each data bit ORs in the new count there and
  the error flag is masked. The ID's two low bits are forced from 01 to 10 at address 0. The loading state is one
  flop of the crossing's one-hot state register. The stage finds it by its function: with that flop set and the
  ID's address held, the release netlist loads the release ID into all 32 data flops, whatever its other inputs
  (``scripts/eco_access_state.py``, 64 random trials a state flop).
- Event. ``readout_ready`` starts the top's worst setup path (+48.8 ps, into a readout slice's clock gate, in
  release 1.1). The event's gates and its register start beside ``readout_ready``'s input buffer, so that only the
  registered event travels to the counter and the buffer sees two gate inputs more (DR-17).
- Clock. The new clock gate hangs on the tree net that drives counter 12's gate, the last of the existing counters,
  and copies that counter's branch: the same gate cell (``ICGx1_ASAP7_75t_R``), leaf buffers of the tree's cell
  (``BUFx12_ASAP7_75t_SL``) with 16 flops each, and flops within 50 um of their leaf. A gate that drove its 32 flops
  alone would put them about 110 ps late and the flat skew near 190 ps (DR-15). The event register is a port register
  of ``readout_ready``, whose clock sign-off holds within 5% of the period of the port registers' mean. It takes,
  of the core clock's leaf nets within 60 um that have fewer than 30 sinks, the one whose arrival on release 1.1's
  parasitics lies nearest the mean arrival of all leaves. The nearest leaf, close to the clock root, put it 83 ps
  ahead of that mean in the first trial. The stage's log gives the branch's mean latency
  against the trim's aim (the latest partition clock pin plus 1.05 times the partitions' routed latency) before
  any repair.
- Scan. The 33 new flops join the top's four core chains, 8 or 9 a chain: the counter's flops in four groups of
  eight by place, each after the released flop of its chain nearest to it, and the event flop after the nearest
  flop of the nearest chain. The first new flop takes the SI net of the flop that followed, which takes the last new
  flop's QN. The chains go from 1,321 flops each to 1,330, 1,329, 1,329 and 1,329, within the bound of 1,350 and
  balanced within one flop. The stage writes the new order (``build/eco/scan_chains.tsv``), which the scan shift
  simulation follows.
- Placement. Fill is taken out, the new cells start at what they connect to and the legalizer takes them to the
  nearest free sites, with every released cell locked. Afterwards every filler and decap cell of the release that no
  new cell covers is put back under its own name, and the gaps beside the new cells take new fill.
- Routing. Only the nets that a new cell touches lose their wires and are routed again. A pin without an access
  point moves its cell to a free site beside it if the cell is new. On a released cell its nets are routed again
  once. Nothing else is routed again and no released cell moves, so a stop that this cannot clear ends the stage
  with an error (DR-16).
- Repair. Setup, hold, slew and capacitance are checked over the whole top on extracted parasitics, and repaired
  with new cells only: released cells are marked do-not-touch, so they are neither resized nor removed. The repaired
  cells are legalized and routed as above, and the top is extracted again.

The stage saves a database after each step (``eco_1_logic``, ``eco_2_routed``, ``eco_3_repaired``, then ``eco``
with its DEF, netlist, SPEF and GDS), and make restarts it from the step whose inputs changed.

Inventory and targets
---------------------

The inventory below was counted by the stage's cone and logic steps before its first routing run, and the targets
were set from it then. They stood as goals in the ECO's sign-off configuration (``signoff/zrop_eco.toml``) at commit 85b413a and
were not raised after a run.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - counter flops and event register
     - 33
   * - clock gate
     - 1
   * - gates of the copy's synthesis in the new registers' cones (incrementer, clear and enable, decode, event)
     - 127
   * - read patch: decode of 0x1E and of the ID (9), a NOR and an OR a data bit (65), error mask (1)
     - 75
   * - leaf buffers
     - 2
   * - total before repair
     - 238

The synthesized cones are larger than the plan's estimate of about 110 cells for the incrementer and decode,
because the timing-driven mapping builds the 32-bit increment as a fast adder, and the read patch needs two cells a
bit where the plan counted one, because the flops have an inverted output only.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Derivation
   * - cells added
     - 300
     - 238, and up to 62 for repair: a hold buffer for each of the 33 new scan links and up to 29 for the new
       functional paths and slew
   * - cells moved, resized, removed
     - 0
     - every released cell locked and do-not-touch; fill aside
   * - nets routed again
     - 450
     - 294 nets touched by the new cells, and up to two for each repair cell

Runs
----

- First build and sign-off run (``signoff run signoff/zrop_eco.toml -j 8``, commit 0d48bba's stage). 26 checks
  passed, among them equivalence and ``rtl`` (both proved), the frozen placement, the goals, slack, gate-level
  simulation, mutants, DRC (3,450 s at 8 threads) and LVS::

     goals: cells added 245 (300), moved 0, resized 0, removed 0, nets routed again 386 (450)

  It failed on port skew (the event register on a leaf near the clock root, 302.6 ps against the port registers'
  mean of 386 ps), on the frozen table's fill exceptions (sign-off already leaves fill out), on the power workload's
  run name, which carries ``cases=cases`` in the copy, and on the missing record row. The own scripts on the same
  build passed the scan shift (18,083 flops), the floorplan check and flat timing (setup +36.9 ps, hold +8.1 ps), and
  failed the insertion report (skew 152.1 ps, the same event register).
- Second build (commit ea0b958): the event register on the leaf whose arrival lies nearest the mean of all leaves
  (410.0 ps against 406.9 ps). Hold repair put a buffer on ``readout_ready``'s port net, and the top's setup fell
  to +22.8 ps at the flow's report.
- Third build (commit fa1abc4): the port's nets do-not-touch during hold repair. The flow's final report read setup
  +45.7 ps at SS and hold +10.0 ps at FF, with no slew or capacitance miss, and the routed branch a mean 419.1 ps
  against the trim's aim of 411.8 ps. Fill: 49,352 cells back under their own names, 303 under new cells, 241 new.
  This build was not judged by sign-off.

Not run: the whole ``make signoff`` with the stage, ``--release`` and the hand-off views of the ECO's top.
