Mutants and coverage
====================

Sign-off's mutants check edits the RTL one fault at a time and runs the bench on each copy. The limits ask for
26 of 30 mutants and 14 of 20 control mutants caught at each level. The figures below are from
``signoff run signoff/LEVEL.toml --only mutants -j 4`` on 22 December 2026, on the RTL at commit 0d58c30, before
and after the bench changes that came with this record.

============== ============ ============ ================ ================
Level          Caught       Caught       Control caught   Control caught
               before       after        before           after
============== ============ ============ ================ ================
zrop           26 of 30     28 of 30     17 of 20         18 of 20
zrop_bank      28 of 30     28 of 30     18 of 20         19 of 20
zrop_ingress   28 of 30     29 of 30     19 of 20         19 of 20
============== ============ ============ ================ ================

Each new check was first seen to fail on a hand-made copy of its mutant and then to pass on the RTL.

- ``bank`` run: three hits to one sample on consecutive cycles, one bank at a time, and then the queue counters
  are read. This catches a lost merge event in a station.
- ``backpressure`` run: ports that share banks now and then must still give 3,800 hits a kilocycle. Round robin
  gives 3,878, and a fixed-priority arbiter 3,656.
- ``ring_reset`` run: an error answer after a core reset may not come before the quiet period that the
  specification gives. This catches a shorter quiet period.
- ``core_reset`` run: three one-edge resets in the middle of a readout, each followed by a tile that leaves the
  pixels near the reset empty. This catches a valid bit set without a write.
- ``hazards`` run: triples of same-sample hits with falling keys into a nearly full window. This catches a merge
  into a stale slot.

Survivors
---------

We found no way for any of the survivors to show at a port under the specification, and list each with the
argument. None was removed by a change of the design.

- Top 19 and 102, an SRAM read enable stuck at 1. The extra reads are never used, because a valid access reads in
  its own cycle anyway.
- Top 23, one bit of the queue's free-slot search inverted. The entry is written into one extra slot as well. The
  two copies hold the same hit, take the same merges and issue together, and the queue never fills.
- Top 95, bank 18, 28 and 103. These matter only if the conflict queue uses its fifth slot or fills. A search of
  every state of the issue rules as the specification gives them (100,006 states, one hit a cycle, a two-entry
  input buffer) never found more than four entries occupied.
- Ingress 14, the merge pipeline's slot register without its reset. The shortest core reset holds the ingress in
  reset for three edges, and three edges clear the register through its data path.
- Ingress 91, a stuck bit of the candidate slot for a lane and slot that no entering hit can be given.

Coverage
--------

``--only coverage`` gives 100% of lines and branches at every level: top 790 of 790 lines and 240 of 240
branches, bank 189 and 57, ingress 321 and 77. The exclusions are the three listed with their reasons in the
sign-off configurations.

What was not done
-----------------

The bench was also run from a random initial state (Verilator's ``--x-initial unique`` and
``+verilator+rand+reset+2``, seeds 1 to 5). Every run then stops at the first or second core edge on an RTL
assertion, while the reset pin is already low but before the reset pipeline has reached the logic, because the
assertions are disabled by the synchronized reset only. With the error limit raised, all 60 runs end in BENCH
PASS and no assertion fires after edge 2. The assertions are not yet held off until the first reset, so a random
start cannot be run with them enabled.
