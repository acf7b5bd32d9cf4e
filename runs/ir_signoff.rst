Static drop of the top in sign-off's model
==========================================

Sign-off's IR check of the top (T14S) read 3.751% on VDD (26.3 mV) and 4.168%
on VSS (29.2 mV) against the top's 1.7% share. The pending row that held it
said that each partition's current entered the top's grid at one node. That
was wrong. Sign-off's files show the current entering at 17 nodes, one on each
of the partition's M6 straps of the net, all on the partition's centre line.
The grid of the top was made denser on M7 and M8 until the check met the share
in its own model (T15I: 1.33% on VDD, 1.34% on VSS), and the row was removed.

How sign-off feeds a partition
------------------------------

The check's script (``ir/VDD.tcl`` of T14S) gives each partition instance its
own run's power (30.49 mW) and lets the grid analysis place it. The resistor
netlist that the same script writes with ``write_pg_spice`` added
(``make ir-layers``) ties the instance terminal of ``u_subch0`` to 17 grid
nodes through 1 mohm links::

   R111931 ITermNode_M1_107973_49497 Node_M6_107973_6297 R=1.000000e-03
   R111932 ITermNode_M1_107973_49497 Node_M6_107973_11697 R=1.000000e-03
   ...
   R111947 ITermNode_M1_107973_49497 Node_M6_107973_92697 R=1.000000e-03

``ir/VDD.current.csv`` of T14S holds the 34 strap pieces that leave these
nodes, two on each strap, towards the M7 straps on either side (x = 100.168 and
110.968 um)::

   M6,100.1680,49.4970,M6,107.9730,49.4970,1.069e-03
   M6,107.9730,49.4970,M6,110.9680,49.4970,1.700e-03
   M6,107.9730,92.6970,M6,110.9680,92.6970,2.399e-03

So the 43.55 mA of a partition is shared between its 17 straps, but it enters
each of them on the centre line (x = 107.973 um in the partition), not spread
over its area, and the terminal ties the 17 nodes together.

The worst node by layer
-----------------------

``scripts/ir_layers.py`` solves that netlist again with the script's instance
powers and feed points, and follows the largest inflow from the worst node back
to a bump. Its worst drop equals the check's within 0.1 mV (26.21 against
26.3 mV on VDD, 29.12 against 29.2 on VSS), and its strap currents equal those of
the CSV within 1% (2.420 against 2.399 mA on the piece above). Sign-off's sheet
resistances (``ir/VDD.tcl``) are 0.38 ohm/sq on M6 and 0.401 on M7 to M9, so a
0.288 um M6 strap has 1.32 ohm/um.

.. list-table:: Drop along the main path of the worst node, T14 (mV)
   :header-rows: 1

   * - piece
     - VDD, ``u_subch0``
     - VSS, ``u_subch1``
     - what it is
   * - M6
     - 9.56
     - 12.76
     - partition strap from the centre line to the next M7 strap (3.0 um at
       2.42 mA on VDD, 5.5 um at 1.77 mA on VSS)
   * - V6
     - 0.57
     - 0.35
     - cuts from the M6 strap up to M7
   * - M7
     - 1.01
     - 8.37
     - M7 strap to the next M8 strap, 10.8 um pitch (VSS runs 17 um up to
       an M8 strap above the partition)
   * - V7
     - 0.14
     - 0.04
     -
   * - M8
     - 11.55
     - 5.37
     - M8 strap, 21.6 um pitch, to the M9 strap of the nearest bump column,
       25 um away on VDD
   * - V8
     - 0.29
     - 0.03
     -
   * - M9
     - 3.08
     - 2.21
     - M9 strap from the M8 crossing to the bump's feed points
   * - total
     - 26.21
     - 29.12
     - check: 26.3 and 29.2

The partition's M6 straps and the top's M8 carry most of it on VDD, and M6
and M7 on VSS. Vias add under 1 mV, and M9 3 mV. The top's 1.7% is 11.9 mV.

Attempts
--------

Each attempt changed the top's grid settings alone (``flow/lepus_rdp/settings.tcl``),
kept it uniform over every partition and was built to GDS. Nothing was aimed at
the centre line.

1. M7 straps every 2.7 um instead of 10.8, so that the centre line is at most
   1.35 um from an M7 strap, and M8 straps 2.0 um wide every 7.2 um instead of
   1.6 um every 21.6, which gives M8 3.75 times the conductance across a
   partition. A first try at 3.2 um M8 straps every 10.8 um stopped the grid
   builder: 2.0 um is the widest that M8 allows (PDN-0107). The top's signal
   routes use 2,670 um of M7 (T14S), and T15 routed without a violation. Layout
   T15, built from commit dcfdd49 with these settings, which commit 341714a
   then carries; sign-off T15I (power, IR) and T15R (placement, routing,
   slack and power, with ``--record``).
2. The same with M9 straps 2.0 um wide instead of 1.6, for the 3 mV on M9.
   Layout T16. Sign-off's script with T14S's instance powers, run on T16, read
   1.33% on VDD and 1.32% on VSS, no better than attempt 1, because the worst
   path of attempt 1 no longer runs along M9. Its own sign-off run (T16I) is
   not used: its build held no partition report, so the partitions counted no
   power (5.95 mW for the top) and the check read 0.35%.

Attempt 1 was taken. A third attempt was not needed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - T14S (before)
     - T15I and T15R (attempt 1)
   * - sign-off IR, VDD
     - 3.751% (26.3 mV)
     - 1.327% (9.29 mV)
   * - sign-off IR, VSS
     - 4.168% (29.2 mV)
     - 1.341% (9.39 mV)
   * - ``make ir-grid``, VDD and VSS
     - 1.306% and 0.897% (T14)
     - 0.472% and 0.420% (T15)
   * - power
     - 249.8 mW
     - 249.8 mW
   * - router violations
     - 0
     - 0

After attempt 1 the worst nodes read as follows by ``scripts/ir_layers.py``
(``make ir-layers`` on T15I's scripts).

.. list-table:: Drop along the main path of the worst node, T15 (mV)
   :header-rows: 1

   * - piece
     - VDD, ``u_subch2``
     - VSS, ``u_subch5``
   * - M6
     - 2.68
     - 2.63
   * - V6
     - 0.52
     - 0.34
   * - M7
     - 2.49
     - 1.64
   * - V7
     - 0.09
     - 0.14
   * - M8
     - 3.48
     - 4.26
   * - V8
     - 0.01
     - 0.01
   * - M9
     -
     - 0.34
   * - total
     - 9.27
     - 9.37

M8 is now the largest part, then the partition's M6 and the top's M7. T15R also passed sign-off's placement, grid, routing,
slack (36 of 36 items), electrical and power checks on the new grid.

The denser grid has a cost at the top's clock, seen in the release run of the
same layout (T17L, record Release 1.1): the clock latency rose from 624 to
668 ps at SS, the worst clock slew from 49.3 to 59.3 ps against the limit of
60 ps, and hold at FF fell from +2.8 to +2.3 ps, with 128 more placed cells
(26,046). The cause was not traced. The clock's routes share M5 to M7 with the
straps and vias of the grid, and the wires of the trunk are the likely place
to look.
