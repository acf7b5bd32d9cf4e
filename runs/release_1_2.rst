Release 1.2
===========

Release 1.2 is commit 5e99034, whose release runs were made at 3ecf8a4. Its top is release 1.1's routed top (T17) with
functional ECO 1 applied (layout E1, record Functional ECO 1), signed off
against the RTL with the patch of ``eco/``. The partition is release 1.1's,
built again from the same files. The RTL in ``rtl/`` is frozen at dae9404, and
``make RELEASE=1.1`` still builds release 1.1's top. Beside the ECO, release
1.2 changes the testbench (design assertions judged from the reset pins'
release, the short form of ``apb_reset_short`` among the ECO's sign-off runs,
the random run's wider draw, and the directed runs of the mutants and of
``bad_cs_idle`` and ``apb_reset_short``), the reference model (a bad chip
select while a subchannel is not ready) and the make rules.

The run
-------

Commit 3ecf8a4 was cloned into an empty folder beside the specification, with
``build/`` linked to an empty folder, and

::

   make signoff SIGNOFF_FLAGS=--release

built both levels, release 1.1's top and the ECO, the synthesis of the
patched top and the proof of the ECO'd netlist, and made the release runs of
the partition (F7) and of the ECO'd top (E1L), one after the other, then the
project's own checks on the same build.

The run took 123.7 minutes: 12 to build (both levels, release 1.1's top, the
ECO, the patched top's synthesis and the proof), 34 for the partition's
release run, 68.5 for the top's and 9 for the own checks. The ECO'd DEF equals
that of E1 and T17's DEF equals release 1.1's byte for byte, so E1T and E1F
were made on the same layout. CI passed beside it on a clean clone of 3ecf8a4
with an empty HOME in 23.2 minutes.

The verdicts::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-eco1: 31 passed; not applicable: antenna, rebuilt, faults

and the ECO's frozen and goal checks::

   PASS  frozen       7 of 7 items passed, 497 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        22 of 22 items passed, 0 s
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

Sign-off counts 18 nets whose wires differ from T17's: the 14 that the stage
routed again and 4 neighbours that the router moved (``net178``, ``net3445``,
``net3475`` and ``net16608``), found by comparing the routing of every net in
the two DEFs.

.. list-table:: Top, T17L and E1L (sign-off's figures)
   :header-rows: 1

   * - figure
     - T17L
     - E1L
   * - setup slack, func, SS / TT / FF (ns)
     - 0.120776 / 0.23272 / 0.28821
     - 0.120775 / 0.23272 / 0.28821
   * - hold slack, func, SS / TT / FF (ns)
     - 0.027314 / 0.014986 / 0.00234
     - 0.027314 / 0.014986 / 0.00234
   * - setup slack, shift, SS / TT / FF (ns)
     - 3.110432 / 3.705388 / 4.043205
     - 3.112051 / 3.706465 / 4.04398
   * - hold slack, shift, FF (ns)
     - 0.00234
     - 0.00234
   * - clock latency, skew at SS; worst clock slew at TT
     - 668 ps, 63 ps; 59.3 ps
     - 668 ps, 63 ps; 59.3 ps
   * - power (mW)
     - 249.81
     - 249.81
   * - IR drop, worst net (%)
     - 1.341
     - 1.341
   * - placed cells, registers
     - 26,046, 2,484
     - 26,051, 2,485
   * - wire length (um), vias
     - 498,056, 240,107
     - 498,233, 240,202
   * - mutants, all and control (%)
     - 93.3, 80.0
     - 90.0, 80.0
   * - bench time of sign-off's runs (s)
     - 34.8 (ten runs)
     - 40.6 (eleven runs)

The partition's run F7 gave every figure of F6: setup +36.0 ps at SS, hold
+8.2 ps at FF, 30.48 mW, IR 0.178%, mutants 29 of 30 and 19 of 20, 39,669
synthesized and 48,463 placed cells.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - SCAN PASS at both levels, 8 and 69 chains, chain 68 with 457 registers
   * - ``make xprop-sim``
     - XPROP PASS at both levels, the top on the patched RTL
   * - ``make cells-check``
     - CELLS PASS, no unapproved cell, SLVT 1.97% and 0.23%
   * - ``make flat-timing``
     - PASS: functional setup +29.1 ps at SS, hold +5.4 ps at FF; shift hold
       +7.5 ps at FF, setup +3,041.7 ps at SS
   * - ``make ir-grid``
     - IR-GRID PASS, 0.473% (VDD) and 0.420% (VSS)
   * - ``make ir-sum``
     - stopped on its check of the report's name (``lepus_rdp-eco1``, not
       ``lepus_rdp``); after the fix in 5e99034, IR PASS on the same build,
       1.505% (VDD) and 1.509% (VSS)

Flat hold at FF fell from +6.7 ps (T17F) to +5.4 ps on the same path,
``dfi_rddata_en[16]`` to ``subch[4].u_decode.enable_in[0]``, whose cells and
delays are unchanged. Only the input delay's clock reference in the views'
constraints moved, from 360.90 to 359.57 ps, since those constraints were
written again from E1. Sign-off's hold at FF on the top is unchanged
(+2.34 ps).

Not checked
-----------

* ``make RELEASE=1.1`` was built again at 3ecf8a4 (GDS and views) but not run
  to a sign-off.
* The two new survivors of the ECO'd draw are caught by directed runs, which
  sign-off does not run, so its count stays at 27 of 30.
* Sign-off's eleven bench runs took 40.6 s together, over the 40 s that
  sign-off asks the bench to keep to; the run passed.
* ``make sim-regress`` and ``make test-mutants`` were run in work trees of the
  commits that their records name, not in this run.
