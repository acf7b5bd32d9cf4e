Release 1.5
===========

Release 1.5 lays both levels out again from the RTL of changes 1 to 3, which
make applies to a copy of ``rtl/`` in ``build/eco3`` (record Gate window and
training update). The partition is constrained to the specification's port
budgets, held to its frozen outline at the starting utilization, and laid out
as P10. The top is laid out on P10's views with release 1.3's layout flow, as
T19, and signed off with ``signoff/lepus_rdp_r15.toml``, which keeps release
1.3's goals. The ECO stages of releases 1.2 and 1.4 are no longer part of the
build.

Partition
---------

Synthesis of the new RTL with the new budgets gives 40,103 cells against
39,669 (5,323.4 um2 of standard cells against 5,297.7 um2). The outline that
the floorplan derived at 52% would have grown by a row, to 213.354 x 94.230 um,
off the frozen outline and the die-area goal of 20,040 to 20,055 um2. The
floorplan therefore takes the frozen core of 211.194 x 91.800 um from the
settings, and the floorplan check holds the synthesized cells, macros and taps
to 52% within half a point (51.85%), the core to 2.3:1 within 1% (2.301) and
the die to 213.354 x 93.960 um.

The port budgets of Specification, Timing budgets leave the partition 409 ps
for ``dfi_rddata`` and its valid and 300 ps for the ``cmd_``, ``cfg_``,
``mem_`` and ``sts_`` ports. Release 1.4's constraints gave it 469 and 470 ps.
Timed at SS on release 1.4's routed partition with the new budgets, the read
data kept +130.6 ps and ``sts_retrain[2]`` missed by 21.3 ps (TNS -28.6 ps).
P10 meets them.

.. list-table::
   :header-rows: 1

   * - figure
     - F9 (release 1.4)
     - F10 (release 1.5)
   * - synthesized cells
     - 39,669
     - 40,103
   * - placed cells
     - 48,463
     - 49,109
   * - setup at SS
     - +36.0 ps
     - +35.1 ps
   * - worst output budget at SS
     - not judged at 300 ps
     - +76.8 ps (``sts_preamble_miss[9]``)
   * - hold at FF
     - +8.2 ps
     - +8.6 ps
   * - static drop, worse rail
     - 0.178%
     - 0.203%
   * - power
     - 30.5 mW
     - 30.5 mW
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

F10, the whole sign-off of P10 with ``--record``, passed 28 checks, goals
included. Two of its control mutants survive: 98, the training tag taken at
every search, which no legal traffic tells apart (record Gate window and
training update), and 99, an inverted reset value of an alignment stage's
hold register.

Top
---

The top's RTL changes only by change 2, whose netlist T18 carried in metal,
and its synthesis gives 7,548 cells. Its layout stages read the partition's
views, so the top was laid out again, with release 1.3's flow and settings.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - outcome
   * - T19a
     - laid out on the partition of change 3's first form
     - sign-off's slack and electrical checks pass (setup +96.9 ps, hold
       +5.9 ps); the partition was laid out again once change 3 was revised
   * - T19b
     - laid out on P10
     - ``make clock-slew`` FAIL, 55.55 ps at TT against 54 ps at the input of
       ``clock_trunk_2_west_0_3``, whose input segment ran 58 um on M4 beside
       the band's long nets (``make trunk-report``: 16.8 ps of wire, 58.4 ps
       at SS, where the mirrored segment reads 13.0 and 45.5 ps)
   * - T19c
     - trunk nets planned on M5-M6
     - worst trunk input 47.9 ps at SS; sign-off electrical FAIL, two
       repeaters of the band's long nets at 320.1 and 322.8 ps against 320 ps
       at SS after detailed routing
   * - T19
     - the slow corner's hold ECO repairs slew and load on its own extraction
       (3 cells resized, 2 buffers)
     - sign-off's placement, electrical and slack checks pass (setup
       +96.0 ps, hold +6.9 ps); ``make clock-slew`` PASS, 54.6 ps at SS,
       44.2 ps at TT, 41.0 ps at FF over 3,301 pins

The flow's own timing of T19 reads hold at FF at +1.1 ps, on the output
``apb_pslverr``, whose reference register in the flow is a synchronizer of
subchannel 0's handshake, clocked 57 ps after the output register; sign-off, which picks its own, reads +30.4 ps there, and
+6.9 ps at its worst endpoint inside the decoder. The hold ECO pads register
inputs only, so it leaves output ports alone.

.. list-table:: Placed cells of the top by class (``scripts/cell_classes.py``)
   :header-rows: 1

   * - class
     - T18 (release 1.3)
     - T19 (release 1.5)
   * - synthesized
     - 7,543
     - 7,548
   * - port buffers
     - 12,237
     - 12,237
   * - repeaters
     - 1,392
     - 1,648
   * - hold buffers
     - 448
     - 449
   * - clock cells
     - 489
     - 370
   * - scan-enable buffers
     - 66
     - 66
   * - total, spare cells apart
     - 22,175
     - 22,318

Sign-off and own checks
-----------------------

F10 and T19S are whole runs of sign-off with ``--record`` on the main build,
at the files of commit 47e5c2c; their figures are the rows of release 1.5 in
``runs/signoff.csv``. Each configuration compared the lock.

::

   SIGNOFF PASS rdp_subch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lepus_rdp-r15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top against release 1.3's goals
   :header-rows: 1

   * - figure
     - goal
     - T18L
     - T19S
   * - setup at SS
     - +60 ps
     - +101.7 ps
     - +96.0 ps
   * - hold at FF, both modes
     - +5 ps
     - +6.3 ps
     - +6.9 ps
   * - clock slew, registers
     - 54 ps
     - 35.0 ps
     - 31.4 ps
   * - mean ``clk_dfi`` latency at SS
     - 624 ps
     - 595.8 ps
     - 587.2 ps
   * - ``clk_dfi`` skew (pending)
     - 63 ps
     - 129.1 ps
     - 117.5 ps
   * - static drop, worse rail
     - 1.7%
     - 1.343%
     - 1.344%
   * - power
     -
     - 250.3 mW
     - 250.3 mW
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The own checks on the same build all pass: ``make flat-timing`` (functional
setup +27.2 ps at SS and hold +8.2 ps at FF, shift hold +8.5 ps at FF),
``make clock-slew`` (54.6, 44.2 and 41.0 ps at SS, TT and FF),
``make ir-grid`` (0.563% VDD, 0.540% VSS), ``make ir-sum`` (1.513% VDD,
1.548% VSS), ``make scan-sim`` (8 and 69 chains), ``make xprop-sim`` and
``make cells-check`` (SLVT 2.32% and 0.73%).

The clock transition limit's 'tool:' row was tried again on T19. With the
limit at 30 ps in scratch copies of the constraints and of the configuration,
``signoff run --only electrical`` passed its 13 items with 0 pins over, while
``make clock-slew`` reads T19's clock network pins up to 54.6 ps at SS, so the
row stays.

Bench
-----

On the RTL of release 1.5, ``make sim`` passes 33 of its 34 runs (the listed
miss ``ready_edge`` fails), ``make sim-regress`` passes 240 of 240 seeds
(8.4 minutes at five runs at a time), ``make sim-gate-before`` and ``make
sim-drain-before`` see every run fail on the RTL of releases 1.4 and 1.3, and
``make test-mutants`` catches every case but the three listed as open
(``subch17``, ``eco3_12`` and ``eco3_15``).

Reproduction
------------

A clean clone of commit 799a4e7 beside the specification, with an empty build
folder, built both levels with ``make all bumps-check`` in 16.4 minutes while
T19S ran. Its ``final.def`` of the partition and of the top equal the main
build's byte for byte. CI from a clean clone with an empty HOME at commit
ce26cbd passed every part but the top's early run, whose netlist name the
Makefile expanded before it was set (1,182 s, with T19S on the same machine);
commit 5ba8e5d mends ``mk/ci.mk``, and the top's early run then passed on the
main build (SIGNOFF PARTIAL, 4 passed).

Release runs
------------

On a second machine, a clean clone of commit 5668642 beside the
specification, with ``build/`` linked to an empty folder, ran

::

   make signoff SIGNOFF_FLAGS=--release

which built both levels from the committed files (about 4 minutes), made the
release run of the partition (F10L, 7.8 minutes) and of the top (T19L, 21.3
minutes), one after the other, and then ran the own checks on the same build
(4 minutes). The command ended with exit status 0 after 37.2 minutes. CI
passed from a clean clone of the same commit with an empty HOME on that
machine in 8.8 minutes before it.

The verdicts::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-r15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   SCAN PASS at rdp_subch lepus_rdp
   XPROP PASS at rdp_subch lepus_rdp
   CELLS PASS at rdp_subch lepus_rdp
   flat timing: PASS
   IR-GRID PASS
   IR PASS
   CLOCK-SLEW PASS

Against F10 and T19S, each release run adds the record check, which
compares its figures with the rows that those runs wrote to
``runs/signoff.csv`` (17 of 17 items at the partition and 18 of 18 at the
top, every figure equal to its row at the six digits that the row holds).
F10L's figures in ``report.json`` equal F10's: setup +35.1 ps at SS, hold +8.6 ps at FF, 40,103 synthesized and 49,109 placed cells, static drop
0.203%, mutants 29 of 30 and 18 of 20. T19L's equal T19S's: setup +96.0 ps at
SS, hold +6.9 ps at FF, register clock slew 31.4 ps, mean ``clk_dfi`` latency
587.2 ps at SS, skew 117.5 ps, 22,448 placed cells, static drop 1.344%,
mutants 27 of 30 and 16 of 20, its 11 goals passed. The own checks read the
same figures as on the main build: flat setup +27.2 ps at SS, flat hold +8.2
and +8.5 ps at FF, grid drops of 0.563% and 0.540%, IR sums of 1.513% and
1.548%, SLVT shares of 2.32% and 0.73%, and clock network pins up to 54.6 ps
at SS, 44.2 ps at TT and 41.0 ps at FF. The layouts were not compared byte
for byte with the first machine's, whose build folder is gone; every figure
above equals its first run's to the last digit printed. Sign-off was version
1.6d.
