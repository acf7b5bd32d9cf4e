Static drop of the top on its own grid
======================================

The top places the partition eight times, and each partition takes its
supply through its M6 pins, 17 straps per net that the top's M7 straps cross
every 10.8 um. The Specification (section Power grid) gives the top 1.7% of
the 0.7 V supply, from the bumps to the partitions' pins. ``make ir-grid``
measures that share with the router's own power-grid analysis of the routed
top, with each partition's power spread over its supply pins and the grid fed
at the bumps.

Sign-off's model of the partitions
----------------------------------

In T10S the top failed IR with 3.7154% on VDD (26 mV at u_subch0) and 4.128%
on VSS (28.9 mV at u_subch1), at the partitions' supply nodes. The voltage
output of sign-off's IR run (``ir/VDD.voltage.csv``) holds one terminal row
for each partition, at its centre:

::

   u_subch0,VDD,M1,107.9730,49.4970,...

and its current output joins that node to a single M6 node of the strap
through the centre:

::

   M6,100.1680,49.4970,M6,107.9730,49.4970,...

The whole 43 mA of a partition was taken to enter the top's grid at one
point. That reading was wrong. The current output holds 34 such pieces per
partition, two on each of the 17 straps of the net, and the resistor netlist
of the same model ties the terminal to all 17 strap nodes on the centre line
(record Static drop of the top in sign-off's model). The current enters every
strap, but only on the centre line. The top's grid was then made denser until
the check met the share, and this analysis stays as a cross-check.

The check
---------

``flow/ir_grid.tcl`` opens ``build/lepus_rdp/final.odb`` at the typical
corner with the layer resistances of the top's settings. It reads the bump
points of ``signoff/lepus_rdp.bumps.toml`` (five points per bump, written by
``scripts/bump_sources.py``), joins the five points of each bump into one
source of 16 um at their centre and writes one source file per net into the
build folder. Every point and every bump centre must lie on an M9 strap of its
own net. This is checked because the analyzer ties a source that misses its
net to the nearest node of the net without a warning. In a trial, a VDD bump
placed on a VSS strap at x = 911.296 um was taken at the VDD node at
x = 886.296 um.

Each partition instance gets the partition's power through
``set_pdnsim_inst_power``. Then ``analyze_power_grid`` runs on VDD and VSS
with the source file, a voltage file and the current file of ``-enable_em``,
and ``write_pg_spice`` writes the network that it solved. The check reads all
three and fails on a missing file, a line it does not understand or a tool
error.

.. list-table:: Make variables
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``IR_GRID_POWER_MW``
     - ``power_mw`` of ``IR_REPORT_rdp_subch``
     - power of one partition (the target fails without the report)
   * - ``IR_GRID_BUMPS``
     - ``signoff/lepus_rdp.bumps.toml``
     - bump points
   * - ``IR_GRID_LIMIT_PCT``
     - 1.7
     - the top's share, per net
   * - ``IR_GRID_PAD``
     - 16
     - bump size in um
   * - ``IR_GRID_SUPPLY``
     - 0.7
     - supply in volts
   * - ``IR_GRID_DB``
     - ``build/lepus_rdp/final.odb``
     - routed top
   * - ``IR_GRID_DIR``
     - ``build/lepus_rdp/ir_grid/`` and the bumps file's name
     - sources, voltage, current and SPICE files, log

How the analyzer feeds a partition
----------------------------------

The analyzer was checked before the target was written, on the same routed
top at 30.2 mW per partition. Its SPICE deck holds, for each partition and
net, 11,203 current sinks of 3.851 uA on the M6 nodes of all 17 pin straps,
43.143 mA in all (30.2 mW at 0.7 V). The current is therefore spread evenly
over the pin nodes, about 0.32 um apart, and not put at one node.

The voltage file still holds one row per partition, placed at its centre on
M1. The deck was solved again as an operating point in ngspice. Its voltages
agree with the analyzer's within 0.9 uV on all 47,147 cell pins of
the top, and each partition's row equals the worst voltage among its sink
nodes. The row is therefore the partition's worst pin node, and its place is
not where that node lies. The check prints the partition's name alone for it.
The solve also gives the spread over the pins of u_subch7, the worst
partition:

.. list-table::
   :header-rows: 1

   * - net
     - pin nodes, worst
     - mean
     - best
     - worst node (M6, um)
   * - VDD
     - 690.920 mV
     - 695.567 mV
     - 698.634 mV
     - (1779.841, 38.697), east end
   * - VSS
     - 6.224 mV
     - 3.947 mV
     - 0.889 mV
     - (1568.968, 54.513), west end

The deck also shows the M8 and M9 resistances of the settings in use, for
example 2.2107 ohm for a 10.527 um piece of the 1.6 um M8 strap.

On every run the target counts the sink nodes and their current per partition
and net, and fails if a partition's current differs from its power over the
supply by more than 1%, or if one of its pin straps takes no current.

Results
-------

Run G1 was ``make ir-grid IR_GRID_POWER_MW=30.2`` at commit 2ee724f with the
new files uncommitted, on the routed top of T10 (47,147 cells). The build
folder holds no sign-off report of the partition, so the power was given on
the command line as 30.2 mW, the figure of the partition's last sign-off run
F4. The cells of the top draw about 7 mW at the analyzer's default activity,
so each net carries 249 mW in all. The run took 30 to 34 s.

::

   INFO partition power 30.2 mW from command line
   INFO VDD: 70 bumps of 16 um at 0.7 V from 350 points in signoff/lepus_rdp.bumps.toml
   INFO VSS: 72 bumps of 16 um at 0.0 V from 360 points in signoff/lepus_rdp.bumps.toml
   FIGURE ir_grid_VDD_u_subch7_nodes 11203
   FIGURE ir_grid_VDD_u_subch7_ma 43.143
   FIGURE ir_grid_VDD_u_subch7_straps 17 of 17
   FIGURE ir_grid_VDD_drop_mv 9.080
   FIGURE ir_grid_VDD_drop_pct 1.2971
   FIGURE ir_grid_VDD_drop_at u_subch7/VDD (worst of its pin nodes)
   FIGURE ir_grid_VDD_cell_drop_mv 7.621 at hold38366/VDD (1776.6810, 0.8100)
   FIGURE ir_grid_VSS_drop_mv 6.224
   FIGURE ir_grid_VSS_drop_pct 0.8891
   FIGURE ir_grid_VSS_cell_drop_mv 5.873 at clock_registers_017738/VSS (107.9460, 99.9000)
   IR-GRID PASS

Every partition showed the same 11,203 nodes, 43.143 mA and 17 of 17 straps
on both nets.

.. list-table:: Static drop of the top
   :header-rows: 1

   * - figure
     - T10S (sign-off, one node per partition)
     - G1 (pins fed evenly)
   * - VDD drop
     - 26 mV, 3.7154%
     - 9.080 mV, 1.2971%
   * - VDD worst place
     - u_subch0
     - u_subch7 pins
   * - VSS drop
     - 28.9 mV, 4.128%
     - 6.224 mV, 0.8891%
   * - VSS worst place
     - u_subch1
     - u_subch7 pins
   * - worst top cell, VDD and VSS
     -
     - 7.621 mV and 5.873 mV
   * - largest wire current, VDD and VSS
     -
     - 2.748 mA and 2.917 mA

Both nets are within the top's 1.7% (11.9 mV). VDD keeps 2.8 mV of margin.
The two columns differ in solver and in the power of the top's cells as well
as in the partition model, so they are not a like-for-like comparison.

Bad inputs
----------

Each run below went through the same target. ``tests/cases/ir/`` holds the
bump files.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - G2
     - ``IR_GRID_BUMPS=tests/cases/ir/single_bump.toml``, one bump per net
     - VDD 2171.052 mV (310.15%), VSS 2243.535 mV (320.51%), IR-GRID FAIL
   * - G3
     - ``IR_GRID_BUMPS=tests/cases/ir/wrong_net.toml``, VDD bump on a VSS strap
     - stopped before the analysis, IR-GRID FAIL
   * - G4
     - ``IR_GRID_POWER_MW=302``, ten times the partition power
     - VDD 90.363 mV (12.909%), VSS 61.984 mV (8.855%), IR-GRID FAIL
   * - G5
     - no ``IR_GRID_POWER_MW``, no partition report in the build
     - stopped before the router, IR-GRID FAIL

G3 and G5 printed:

::

   FLOW ERROR: the source of VDD at (911.296, 19.500) on M9 lies on no M9 shape of VDD
   IR-GRID FAIL

   ERROR no partition sign-off report build/signoff/rdp_subch/report.json
   IR-GRID FAIL

The drops of G2 exceed the supply because the solve is linear. Reading the
power from a report was tried only on scratch reports outside the repository
(a proper one, one of the top, one without ``power_mw``), which passed and
failed as intended.

Not checked
-----------

- The current inside a partition. The analyzer spreads it evenly over the pin
  nodes, while the partition draws it unevenly, and its own share of 0.3%
  covers the drop from the pins inward.
- The power of the top's cells against sign-off's. The analyzer computes it
  at the typical corner with default activity.
- Electromigration limits. The largest wire current is reported but not
  judged.
- Dynamic drop.
- The target is not part of CI. One run writes about 470 MB into its
  folder, 350 MB of it in the two SPICE decks.

Closing run
-----------

``make signoff`` now runs ``make ir-grid`` before ``make ir-sum``. On the
closing run's layout T14 it read the partition's power from F5's report
(30.49 mW, 43.56 mA a partition) and gave 1.306% (9.142 mV) on VDD and 0.897%
(6.279 mV) on VSS, with every partition's current on all 17 straps of each
net. ``make ir-sum`` added F5's 0.178% and 0.168% and passed at 1.484% on VDD
(record Closing run and release 1.0).
