Preamble search after a close burst
===================================

A fault of the partition's preamble detection was found on release 1.5's RTL
(DR-37). Change 4 (``eco/eco4_preamble_clear.patch``), applied after changes
1 to 3 to a copy of ``rtl/`` in ``build/eco4/rtl``, mends it at its cause, and
both levels are laid out again from it in release 1.6 (record Release 1.6).

Fault
-----

A search starts at every first window phase F whose preceding phase is
inactive. Its span starts 16 - g samples before sample 8F, so it reaches two
phases back. Where the burst before ends one phase ahead of F-1, the span
holds that burst's last phase. A slice drives the strobe without a break when
the gap between two reads is shorter than preamble and postamble, so the
span's first rising edge is the earlier burst's last one.

With training on, tag 0 at gate 80 (c_k 1, g = 2), burst 1 on ``cmd_gate``
from phase 0 of cycle a and burst 2 nine phases later, the windows start on
phase 1 of a+3 and phase 2 of a+5. Burst 2's span starts exactly on burst 1's
last rising edge. The detector took it as r = 0, found the falling edge at
r+4 and burst 2's preamble edge at r+8, and wrote 16 at the end of a+8. With
the gate 8 samples early, a burst alone puts its preamble at r = 16, its
second rising edge falls outside the span, and every later search misses.

Change 4
--------

A burst is searched only when the window phases F-3, F-2 and F-1 are all
inactive (``start_clear`` in ``rdp_preamble``, from the window of this and the
cycle before). A gap of one phase puts the earlier burst's last phase in the
span. A gap of two phases leaves the span clear of the earlier burst's beats,
but a 1.5 tCK postamble ends with a rising edge in the first UI after the
last beat, which is then the span's first sample at the gate's own position.
A burst not searched sets no miss bit and makes no update, as a burst whose
window continues the one before already did. The change adds a few gates to
each nibble's search select, and synthesis gives the partition 40,055 cells
against release 1.5's 40,103.

Tests
-----

The reference model searches by the same rule (Interface, Preamble
detection). The plant can end a burst with a 1.5 tCK postamble, high for the
UI after the last beat, for the new runs alone, and every other run draws as
before. Each run compares every output with the model in every cycle and
checks the end gates and ``STATUS.preamble_miss`` itself.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - on release 1.5's RTL
   * - ``preamble_close``
     - the failing case in subchannel 0, gaps of 0 to 3 phases with and
       without the postamble, nibble k at coarse position k mod 4 so that the
       second window starts on every phase; a second round with gates 1 to 3
       samples off either side, where only a burst after a clear gap moves
       the gate, by its offset
     - fails, 25 mismatch lines, such as ``subchannel 0 ana_gate_code nibble
       1 expected 80 got 16``
   * - ``training_close``
     - training from gates 6 samples early or late, single bursts of one tag
       every 3 to 12 cycles on random phases, the odd subchannels with the
       postamble; every gate must end on its preamble with no miss bit, and
       the draw must hold a pair 9 or 10 phases apart
     - fails, 25 mismatch lines, 30 gates off their preamble (FIGURE
       ``gates_off_preamble``), up to 16 samples early
   * - ``preamble_merge``
     - gaps of 11 to 14 phases (9 to 14 before), since bursts 9 and 10 phases
       apart are no longer searched; the run now also asserts that every
       subchannel had two searches waiting for one update edge
     - fails, as before (``make sim-gate-before`` on release 1.4's RTL)

``make sim-preamble-before`` runs the first two on release 1.5's RTL and
passes only when each fails there; CI runs it. Run alone on release 1.5's
RTL with release 1.5's model, which agrees with that RTL, both also fail on
their own checks (``subchannel 0 nibble 1 gate 16 after the pair, expected
80``). On release 1.6's RTL ``make sim`` passes 35 of its 36 runs, with the
listed miss ``ready_edge``, and ``make sim-regress`` passes 240 of 240 seeds.
The ten runs of sign-off's bench pass in Verilator. ``preamble_close`` and
``training_close`` take 4 to 6 s each in the simulator. A model print, taken
out again, showed that no other run of ``make sim`` has a burst that the new
rule leaves unsearched.

Seventeen mutants of the change's lines are in
``tests/cases/mutants/eco4_*``. Fifteen are caught (``make test-mutants``):
the clear term taken from each select, F-3 dropped at each phase, the term
widened to F-4 or to the whole cycle before, two wrong phase bits and the
selects swapped. Two stay open with the reason in their files: the F-2 term
(16), which differs only for a lone active window phase, and the F-1 term
(17), which the first-phase condition already holds. The argument is read
from the RTL and the traffic rules and was not proved.

Weaknesses
----------

* The random draw never trains with close bursts, and only the three runs
  above drive the 1.5 tCK postamble.
* ``training_close`` runs at one seed and meets five close pairs in eight
  subchannels.
* The widened-term mutants (09 to 13) are caught only through the
  subchannels of ``preamble_close`` with a gap of three phases.
* A burst that follows another within two inactive phases is never trained
  on. Under traffic with no wider gaps, training makes no update and sets no
  miss bit.
