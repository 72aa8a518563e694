Release 1.2: the patched top laid out again
===========================================

Release 1.2 joins the readout stall counter with two repairs of release 1.1's top: a ring request taken in the
first ring cycles of a core reset was executed after the reset, and a ``FORCE_CLOSE`` four tiles late closed the
tile under way. Both change released logic of the top, so the in-place ECO of the counter (run record *Release 1.2:
the counter as an ECO on the routed top*) was set aside, and the patched copy's top was laid out again on release
1.1's partitions.

The faults
----------

- Ring crossing. The node refused requests on ``core_ready_sync``, two ring flops behind ``core_rst_n``, and the
  core side looked for a stale req only in the one cycle after its reset. Without the repair, 17 of the bench's 72
  early writes (reset pulses of one to six core edges, four ring phases) were executed, all at the second and third
  ring edge after ``rst_core_n`` fell::

     write at ring edge 2 of a core reset held 1 core edges, 300 ps after a ring edge: error flag 0, expected 1
     read of register 02 after ...: data 00000002, expected 00000000

  The repair keeps the core side quiet for 16 cycles after every reset and refuses a req it then finds, and has the
  node take requests only once the core has been ready for five ring cycles. The ring-crossing model now carries the
  reset's pin and its delays and the rule that a request taken in a core reset is never executed. Release 1.1's
  crossing breaks it after 15,625 states, and the repaired one passes (6,107,096 states, 76 s).
- Force-close. The write compared its two low bits with the tag, which comes round every fourth tile. A write four
  tiles late closed the tile under way and lost its later hits (``STATUS`` 0xff9, 40 of 1,024 beats wrong). The
  write now carries a 32-bit tile number, read at the same address.

Each new bench check fails without the RTL patch and passes with it. The copy's bench kept its twelve runs (217 us
of simulated time against 199), with 100% line and branch coverage and mutants 28 of 30 and 18 of 20.

The layout
----------

``make eco-top`` took the copy's synthesis (19,952 cells in release 1.1, 20,463 in the copy) through the top's flow
in ``build/eco-top``, with release 1.1's partition abstracts, at commit 6d110fd. The partitions and release
1.1's top were built from a clean clone of commit 85b413a with an empty ``build/`` and copied into the working
build. Every partition stage there repeated release 1.1's sign-off figures exactly.

- The chains hold 1,344 and 1,345 flops in the core and 131 in the ring, against 1,321 and 128.
- Global route gave setup +17.5 ps at SS against +11.5 ps for release 1.1's top in the same clone.
- The final stage's trim and repair::

     TRIM before: 5382 top flops 345.6 to 389.4 ps, mean 366.6 ps
     TRIM top flops aim at 412.0 ps; 18 stages of BUFx2_ASAP7_75t_SL so far, 17 top branches delayed now
     TRIM clock_fine: partition pins 200.2 199.9 201.3 200.4 200.1 ps, spread 1.4 ps
     [INFO RSZ-0032] Inserted 132 hold buffers.
     [INFO RSZ-0032] Inserted 103 hold buffers.

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - Release 1.1 top (clone of 85b413a)
     - Release 1.2 top, first layout (6d110fd)
   * - setup WNS, SS
     - +55.0 ps
     - +45.4 ps
   * - hold WNS, FF
     - +10.0 ps
     - +10.0 ps
   * - cells, top alone
     - 21,832
     - 22,315
   * - hold buffers
     - 640
     - 627
   * - SLVT share of cells
     - 14.7%
     - 13.3%
   * - flops, mean clock arrival at SS
     - 5,419, 391.0 ps
     - 5,517, 392.0 ps

Pins and sign-off
-----------------

The first layout placed the pins after a first placement, as release 1.1's flow does, and sign-off of
``zrop-eco`` (commit 933a7a5) passed every check but ``frozen``: 336 pins had moved and 330 changed their order, by
up to 1.9 um (``clk_ring`` from x = 101.712 to 103.632 um). Everything else passed, DRC and LVS among them, with
setup +41.7 ps and hold +10.0 ps. The top's global placement now gives every pin the layer, place and size that it
has in release 1.1's routed top before placing the cells (``global_place_frozen_pins.tcl``, commit ee34519), and the
top was built again from there. Placement came out at +50.8 ps against +32.4 ps, and the final report read setup
+45.3 ps at SS, hold +10.0 ps at FF and 506 hold buffers.

Sign-off of the second layout at commit 2ff9ed7, with ``--record`` and 14 threads::

   SIGNOFF PASS zrop-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed   (the deck on 160 of the die's 800 windows)
   figures: setup_slack_ns=0.054931 hold_slack_ns=0.009042 wire_length_um=1.6602e+05 power_mw=271.89

Release 1.1's levels were judged on the same build at commit 933a7a5, each with ``--record``, and repeated release
1.1's figures exactly, so ``runs/signoff.csv`` kept their rows::

   SIGNOFF PASS zrop_bank-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop_ingress-final: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own scripts on release 1.2's top::

   SCAN-SHIFT PASS zrop_eco: 16 chains, 18148 flops
   CHECK FLOORPLAN zrop: 8 passed, 0 failed
   LATENCY PASS                                   (the copy's RTL, worst 11 cycles)
   RESET-X PASS after 158 core and 44 ring cycles (the copy's RTL)
   FLAT-TIMING PASS zrop_eco (final)              (func SS setup +50.9 ps, FF hold +0.9 ps)
   INSERTION PASS zrop_eco: insertion 433.4 ps, skew 90.5 ps, partition latency 197.8 to 208.1 ps
   OWN-CHECKS PASS: 8 passed, 0 failed            (hold buffers 1.44% flat)

The floorplan bad case first failed for the wrong reason: it expected release 1.1's chain table to leave the new
flops out, but on a top stitched again it fails the chains on order instead. The case now requires a chains
failure and nothing else, and passed. The scan-shift, flat-timing, insertion and own-checks bad cases failed as
they must. Release 1.1's own scripts passed again on the same build.

Not run: a whole ``make signoff`` of release 1.2 in one clean clone, ``--release`` on release 1.1's levels, and
``make handoff`` for release 1.1's levels (``make handoff-eco`` was run). ``signoff run signoff/zrop_eco.toml --release -j 10`` then passed on the same build (``SIGNOFF PASS zrop-eco: 31 passed``, with ``record`` compared against the rows written above).
