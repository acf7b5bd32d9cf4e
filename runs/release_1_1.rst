Release 1.1
===========

Release 1.1 is commit 506cd6e. It differs from release 1.0 in the top's
power grid (M7 every 2.7 um, M8 2.0 um wide every 7.2 um), the pending row of
the top's IR drop (removed), the top's sign-off record (renewed on T15R), the
testbench and reference model of the random regression, the register block's
bench and the make rules. The RTL is frozen at dae9404, as in release 1.0.

The run
-------

Commit 506cd6e was cloned into an empty folder beside the specification, with
``build/`` linked to an empty folder, and

::

   make signoff SIGNOFF_FLAGS=--release

built both levels (layouts P9 and T17) and made the release runs of the
partition (F6) and the top (T17L), one after the other, then the project's
own checks on the same build. A first start of the same run from a clone in
``/tmp`` was stopped during the partition's run, because there its lock check
found no specification to compare with (N/A).

The top's routed DEF of T17 equals that of T15 byte for byte, so T15I and T15R
were made on the same layout. doc/images/lepus_rdp_t17_west.png is the west
quarter of the flow's picture of routed T17 (``build/lepus_rdp/routed.png``),
with the first two partitions under the band.

Partition, F6
-------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of F5: setup +36.0 ps at SS, hold +8.2 ps at FF,
30.48 mW, static drop 0.178% on VDD and 0.168% on VSS, lines and branches
100%, mutants 29 of 30 and 19 of 20 in control, 39,669 synthesized and
48,463 placed cells, a die of 20,046.7 um2.

Top, T17L
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 3760 s
   PASS  clocks       16 of 16 items passed, 4027 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lepus_rdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - T14S (release 1.0)
     - T17L (release 1.1)
   * - setup at SS
     - +105.0 ps
     - +120.8 ps
   * - hold at FF, TT, SS
     - +2.8, +12.1, +19.2 ps
     - +2.3, +15.0, +27.3 ps
   * - shift mode, setup at SS and hold at FF
     - +3.097 ns, +2.8 ps
     - +3.110 ns, +2.3 ps
   * - clock latency, skew, worst slew (SS)
     - 624 ps, 67 ps, 49.3 ps
     - 668 ps, 63 ps, 59.3 ps (limit 60)
   * - power
     - 249.8 mW
     - 249.8 mW
   * - static drop, VDD and VSS
     - 3.751% and 4.168% (open)
     - 1.327% and 1.341%
   * - lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - placed cells, die
     - 25,918, 210,784.0 um2
     - 26,046, 210,784.0 um2

The check levels read the partition's verdict from F6 (``build/signoff/rdp_subch/report.json
says PASS``). The drc check ran the deck on 430 of the top's 2,148 windows, as it
draws them.

Own checks
----------

The own checks ran on the same build, one after another, and all passed::

   SCAN PASS at rdp_subch lepus_rdp          8 and 69 chains
   XPROP PASS at rdp_subch lepus_rdp
   CELLS PASS at rdp_subch lepus_rdp         SLVT 1.97% and 0.23%, no unapproved cell
   flat timing: PASS                         func setup +29.11 ps (SS), hold +6.74 ps (FF);
                                             shift hold +6.34 ps (FF)
   IR-GRID PASS                              0.4723% VDD, 0.4200% VSS
   IR PASS                                   sums 1.5052% VDD, 1.5087% VSS

Flat hold at FF fell from +8.8 ps (T14F) to +6.7 ps. The whole run took 117.5
minutes on 15 cores.
