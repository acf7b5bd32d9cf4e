Gate window and training update
===============================

Three faults of the partition's preamble unit were found on release 1.4's
RTL. Change 3 (``eco/eco3_gate_window.patch``), applied after changes 1 and 2
to a copy of ``rtl/`` in ``build/eco3/rtl``, mends them at their cause. Both
levels are laid out again from it in release 1.5 (record Release 1.5).

Faults
------

Each nibble forms its window and its gate enable from the history of
``cmd_gate``, shifted by the coarse gate position c_k of the active state.
The window of cycle x+1 is formed in x with the c_k of x+1, which is right.
The gate enable of cycle x+1 gives the window phases of x+2 but was also
formed with the c_k of x+1.

* Rank switch to a smaller position (DR-34). With tag A at c_k 3 and tag B at
  c_k 0, B's first phase on phase 3 of T and A's 20 phases earlier, the nibble
  swaps at the end of T+2 and B's window starts on phase 3 of T+3, but the
  enable of T+2 was formed with A's c_k and had no bit 3. The gate opened a
  phase late.
* Training update that lowers c_k (DR-35). The update landed at the end of the
  first cycle with an inactive window. Where it moved c_k down and the tag's
  next burst started its window at the new position in that cycle, the window
  and the enable were already formed at the old one. The burst lost its first
  window phase, its search started 8 samples late and wrote a gate 8 samples
  early, and every later search missed.
* Two searches at one update edge (DR-36). The unit kept one pending result,
  and each search overwrote it, so a miss erased an earlier match.

Change 3
--------

* The enable takes the shadow's next c_k when the swap is decided
  (``swap_next`` and ``coarse_shadow_next`` from the rank store).
* An update into the active state waits for a cycle y in which no burst can
  have a window phase in y or y+1 at any coarse position, that is, accepted
  ``cmd_gate`` idle in absolute phases 4y-15 to 4y-5 (three registers of
  history). An update of a tag that is not held by the active state after the
  edge lands at the first cycle with an inactive window, as before.
* A miss leaves a pending match with its tag, and the last match makes the
  update.

The first form of the change made every update wait for the idle history. Its
bench run ``preamble_merge`` showed that at a rank switch of 20 phases the
update of the outgoing rank then landed after that rank's write-back, in the
write-back buffer alone, and was lost at the next swap (40 of 40 updates lost,
none on release 1.4). Only a write into the active state can move a window or
enable that is already formed, so the wait was narrowed to it, and the run now
asserts that all 40 are kept.

Tests
-----

The reference model follows the three rules of Interface, Nibble window and
Preamble detection. Each run checks every output against the model in every
cycle and also checks its own outcome directly.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - on release 1.4's RTL
   * - ``gate_turnaround``
     - (c_A, c_B, p) = (3, 0, 3), (2, 0, 3), (3, 0, 2), (3, 1, 2) and pairs
       with c_B >= c_A, on every nibble of all eight subchannels, 128
       switches, data checked on 1,280 lanes
     - fails, 272 mismatches, such as ``ana_gate_en expected 0888808888 got
       0000000000``
   * - ``gate_update_edge``
     - each step of c_k down (192, 128, 64 to 8 below) and a nibble that keeps
       its position, burst 1 on every phase, burst 2 14 to 18 phases later
     - fails, such as ``ana_gate_code nibble 1 expected 128 got 120`` and
       ``ana_gate_en expected f7ff7ff7ff got f77f77f77f``
   * - ``preamble_merge``
     - gaps of 9 to 14 phases with match then miss, miss then match, two
       matches and none, and a second round at a 20-phase rank switch
     - fails, such as ``ana_gate_code nibble 5 expected 0 got 8``

``make sim-gate-before`` runs the three on release 1.4's RTL, and passes only
when each fails there; CI runs it. On the RTL of release 1.5, ``make sim``
passes 33 of its 34 runs, and the listed miss ``ready_edge`` fails as before.
Run times in the simulator are 10 to 13 s for ``gate_turnaround`` and
``preamble_merge`` and 5 to 7 s for ``gate_update_edge``. Their short forms
(``+cases=short``, 2 to 6 s) also fail on release 1.4, but they are not in
sign-off's bench, whose twelve runs already take 36 to 40 s of its 40 s.

Fifteen mutants of the change's lines are in ``tests/cases/mutants/eco3_*``.
Thirteen are caught by the runs they name (``make test-mutants``). Two stay
open, with the reason in their files: the tag taken at every search (12) and
the update edge without the inactive-window term (15). A waiting result's tag
leaves the active state only at a swap, which needs an inactive window and
ends the wait at its own edge, so no legal traffic tells either from the
change. The argument is read from the RTL and was not proved.

Left open
---------

A rank-store write that changes the gate field of an active tag still takes
effect at once, so a window that is active across its edge moves with it, and
the enable of that cycle keeps the old c_k. The write cannot wait without a
change of the access protocol. Software makes it only while no read is in
flight (Interface, Nibble window). No run makes such a write during reads.
