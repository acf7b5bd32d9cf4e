Release 1.6
===========

Release 1.6 lays both levels out again from the RTL of changes 1 to 4, which
make applies to a copy of ``rtl/`` in ``build/eco4`` (record Preamble search
after a close burst). The partition keeps release 1.5's constraints, outline
and flow, with one change to its clock tree, and is laid out as P11. The top
is laid out on P11's views with release 1.3's layout flow and two settings of
that release's trial T18r, as T20, and signed off with
``signoff/lepus_rdp_r16.toml``, which keeps release 1.3's goals.

Partition
---------

Synthesis of the new RTL gives 40,055 cells against release 1.5's 40,103
(5,329.7 um2 of standard cells against 5,323.4 um2). The plan's 40,000 cells
at W = 16 (Specification, Planned size) stay missed, by 55 cells, and the
miss is listed in the README. The floorplan check holds the frozen outline at
51.88% starting utilization and 2.301:1. It now follows a scan chain through
clock inverters too: the placement's repair of P11 put a ``CKINVDCx20`` into
chain 4, and the check had reported the chain cut after 14 flops.

The first layout, P11a, failed sign-off's clock check (F11a):

::

   FAIL  clocks       8 of 10 items passed, 508 s
           fail slew/func/TT: 63.01 ps (at most 60), g_nibble[1].u_align.data[15]$_SDFF_PP0_/CLK; 6 of 7122 pins over
   SIGNOFF FAIL rdp_subch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six pins sit on the leaf ``clknet_leaf_50_clk_dfi``, whose ``BUFx12``
drives 57 registers and the clock pin of macro 0 (25 fF), which the clock
stage joins to its nearest register leaf once the tree stands. P10 met the
limit on the same structure with a different placement. The three macro
leaves now take ``BUFx16f`` (``macro_leaf_buffer``), and the flow's timer
reads the worst clock pin of P11 at 55.1 ps at TT (63.3 ps on P11a), and
F11, sign-off's whole run of P11, passes with 54.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (release 1.5)
     - F11 (release 1.6)
   * - synthesized cells
     - 40,103
     - 40,055
   * - placed cells
     - 49,109
     - 49,070
   * - setup at SS
     - +35.1 ps
     - +41.6 ps
   * - hold at FF
     - +8.6 ps
     - +8.6 ps
   * - clock slew at TT
     - below 60 ps
     - 54.8 ps
   * - static drop, worse rail
     - 0.203%
     - 0.210%
   * - power
     - 30.5 mW
     - 30.5 mW
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Top
---

Release 1.5's T19 had 22,318 placed cells, spare cells apart, against T18's
22,175, with 1,648 repeaters against 1,392. Both were built again on this
machine, T19 from commit dafb2f2 and T18 with ``make RELEASE=1.3`` at commit
cf53077, and both came out with their recorded counts. Counted stage by
stage, the resize stage put about as many repeaters into each (1,160 in T19,
1,191 in T18). The repair after global routing then found 486 nets of T19
just inside their slew or load limits, against 164 of T18, and inserted 479
buffers in 450 nets against 171 in 144. The 52 broadcast nets took 274 of
them (T18: 94) and the band's logic 156. A trial without the trunk's M5-M6
plan (T19d) still inserted 451, so the trunk plan is not the cause. Why so
many more nets of T19 end just inside their limits after global routing was
not traced further; the band's repeated logic nets span 103 um on average in
T19 against 81 um in T18.

The two settings of trial T18r address the class at its root: the long-net
repairs of the resize stage take ``BUFx6f`` and stronger, since the wire
rather than a weak driver should set a repeater's reach on M4 to M7
(``long_net_least_buffer 6``), and the faster corners' hold chains are
bounded by each endpoint's setup slack at the slow corner
(``eco_slow_setup 1``). On P10 they gave 22,083 cells (T19e).

On P11 the same flow gave 22,351 cells (T20a), with 775 hold buffers, 583 of
them on the DFI command inputs. P11's clock latency is about 7 ps later at SS,
which moved the top's balance target from 457.5 to 465.9 ps for the DFI
capture registers. The capture leaves' loop added a delay buffer of about
32 ps whenever the registers stood more than 8 ps short of the target, so
they went from 455.7 to 487.1 ps, 21 ps past it, and every DFI command input
lost that much hold. The loop now adds a buffer only where it brings the
registers nearer their target (``dfi_input_step 32``): they stay at 455.7 ps,
and the DFI command inputs took 209 hold buffers (T20b, 22,034 cells). T20 is
T20b's flow on P11's final views.

.. list-table:: Runs of the top's size
   :header-rows: 1

   * - run
     - what changed
     - placed cells, spare cells apart
   * - T18 (rebuilt)
     - release 1.3's top, ``make RELEASE=1.3`` at cf53077
     - 22,175: 1,392 repeaters, 448 hold buffers, 489 clock cells
   * - T19 (rebuilt)
     - release 1.5's top at dafb2f2
     - 22,318: 1,648 repeaters, 449 hold buffers, 370 clock cells
   * - T19d
     - T19 without the trunk's M5-M6 plan
     - 22,400: 1,618 repeaters, 561 hold buffers
   * - T19e
     - T19 with ``long_net_least_buffer 6`` and ``eco_slow_setup 1``
     - 22,083: 1,352 repeaters, 514 hold buffers, 366 clock cells; the
       flow's setup +30.2 ps at SS and hold +8.2 ps at FF
   * - T20a
     - T19e's flow on P11a
     - 22,351: 1,350 repeaters, 775 hold buffers; sign-off's slack and
       electrical checks pass (setup +102.9 ps, hold +7.4 ps)
   * - T20b
     - capture leaves rounded to the nearest delay buffer, on P11a
     - 22,034: 1,345 repeaters, 471 hold buffers, 367 clock cells; a whole
       sign-off (T20bS) passed every check but ``levels``, which failed on
       F11a (setup +99.0 ps, hold +6.1 ps)
   * - T20
     - T20b's flow on P11
     - 22,046: 1,360 repeaters, 468 hold buffers, 367 clock cells

.. list-table:: Placed cells of the top by class (``scripts/cell_classes.py``)
   :header-rows: 1

   * - class
     - T19 (release 1.5)
     - T20 (release 1.6)
   * - synthesized
     - 7,548
     - 7,548
   * - port buffers
     - 12,237
     - 12,237
   * - repeaters
     - 1,648
     - 1,360
   * - hold buffers
     - 449
     - 468
   * - clock cells
     - 370
     - 367
   * - scan-enable buffers
     - 66
     - 66
   * - total, spare cells apart
     - 22,318
     - 22,046

T20 is below T18's 22,175 and 46 cells over the layout's target of 22,000,
which stays in ``signoff/pending``. Of T20's hold buffers, 91 pad the APB
write data, address and write inputs, against 11 in T19, most likely because
the stronger repeaters make the broadcast nets faster; this was not traced
path by path.

The flow's own timing reads hold at FF on the output ``apb_pslverr`` below
the margin, as on T19, against its reference register in the flow; the hold
ECO pads register inputs only.

Sign-off and own checks
-----------------------

F11 and T20S are whole runs of sign-off with ``--record`` on the main build,
at the files of commit 59e4754; their figures are the rows of release 1.6 in
``runs/signoff.csv``. Each configuration compared the lock.

::

   SIGNOFF PASS rdp_subch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lepus_rdp-r16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top against release 1.3's goals
   :header-rows: 1

   * - figure
     - goal
     - T19S
     - T20S
   * - setup at SS
     - +60 ps
     - +96.0 ps
     - +102.3 ps
   * - hold at FF, both modes
     - +5 ps
     - +6.9 ps
     - +7.1 ps
   * - clock slew, registers
     - 54 ps
     - 31.4 ps
     - 31.4 ps
   * - mean ``clk_dfi`` latency at SS
     - 624 ps
     - 587.2 ps
     - 593.7 ps
   * - ``clk_dfi`` skew (pending)
     - 63 ps
     - 117.5 ps
     - 125.7 ps
   * - static drop, worse rail
     - 1.7%
     - 1.344%
     - 1.345%
   * - power
     -
     - 250.3 mW
     - 250.3 mW
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

Sign-off's draw of the top leaves 27 of 30 mutants caught and 16 of 20 in
control, as on T19S. The own checks on the same build all pass: ``make
flat-timing`` (functional setup +34.0 ps at SS and hold +8.1 ps at FF, shift
hold +8.3 ps at FF), ``make clock-slew`` (51.2, 40.8 and 37.4 ps at SS, TT and
FF over 3,295 pins), ``make ir-grid`` (0.581% VDD, 0.539% VSS), ``make
ir-sum`` (1.537% VDD, 1.555% VSS), ``make scan-sim`` (8 and 69 chains),
``make xprop-sim`` and ``make cells-check`` (SLVT 3.62% and 0.61%). The
routed layouts are drawn in ``doc/images/rdp_subch_p11_routed.png`` (make's
picture scaled to 1,200 pixels) and ``doc/images/lepus_rdp_t20_routed.png``. The whole
``make signoff SIGNOFF_FLAGS=--record`` took 41.2 minutes.

The clock transition limit's 'tool:' row was tried again on T20 with signoff
1.6d. With the limit at 30 ps in a scratch copy of the constraints,
``signoff run --only electrical`` read it into every corner's
``effective.sdc`` (``set_max_transition -clock_path 0.030000``) and passed
its 13 items, while ``make clock-slew`` reads T20's clock network pins up to
51.2 ps at SS, so the row stays and ``make clock-slew`` stands in.

Release runs
------------

A clean clone of commit 3006f33 with an empty build folder on the same
machine ran ``make signoff SIGNOFF_FLAGS=--release`` in 46.0 minutes. It
rebuilt both levels, and the release runs of the partition (F11L) and the top
(T20L) ended in SIGNOFF PASS with 28 and 29 checks passed, their record checks
finding F11's and T20S's figures again (17 and 18 items). Their lock check was
not applicable, because the clone stood outside the project's folder, where
sign-off looks for the lock; F11 and T20S compared it. Every own check passed
with the same figures as on the main build.

::

   SIGNOFF PASS rdp_subch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-r16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
