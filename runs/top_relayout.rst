Top layout of release 1.3
=========================

Release 1.3 lays the top out again from the patched RTL (the change of
``eco/`` in its synthesis) on the partition of release 1.2, which is rebuilt
byte for byte. Release 1.2's top, E1, is release 1.1's layout T17 with the ECO,
and the record starts from its cells. The trials T18a to T18k change the top's
flow only, with the settings of ``flow/lepus_rdp/settings_1_3.tcl``. Release
1.2 keeps the flow of release 1.1 (``make RELEASE=1.2``), since every change
below is off unless those settings name it.

Cells of E1 by class
--------------------

``scripts/cell_classes.py`` counts the placed cells of a top DEF by class,
from instance names, the synthesized netlist and the connections. On E1's DEF
of the release run it gives 26,051 cells, as sign-off does.

.. list-table:: E1, placed cells by class, and the cause and change for each
   :header-rows: 1

   * - class
     - E1
     - cause
     - change, and the figure each trial is read at
   * - synthesized logic
     - 7,533
     - the RTL (2,485 registers, 33 clock gates)
     - none
   * - port buffers
     - 12,236
     - one at every port, 11,830 of them at a partition pin, which sign-off's
       electrical check requires
     - none
   * - repeaters, scan hops
     - 1,640
     - the ``clk_apb`` chain (457 flops) was one column of the die's width,
       walked south along its west half and back north along its east half,
       so each hop crossed about 900 um (``dfi_wdata`` 855 repeaters on 186
       hops, ``held_rdata`` 443, ``dfi_address`` 342)
     - chains wider than twice 20 um are walked in strips of 20 um; repeaters
       on scan hops at detailed placement
   * - repeaters, APB broadcast
     - 918
     - 53 nets from the APB inputs to all eight handshakes, 1,272 um wide on
       average, repeated by the timing-driven placer with ``INVx2`` every
       75 um
     - no repeater from the placer; the nets kept to M6 and M7 and planned
       with M6's values after the port buffers
   * - repeaters, other long nets
     - 1,414
     - read data and status back to the interface, resets, gates of the read
       multiplexer, all planned with the lower layers' values
     - kept to M4 to M7 and planned with M4's values
   * - hold buffers, DFI commands
     - 1,235
     - 288 inputs into the decoders' capture registers; the port budgets'
       5% derates cost about a tenth of the clock latency (41 ps at FF)
     - capture registers clocked ahead of the mean on a leaf of their own;
       hold buffers on those inputs after the ECO stages
   * - hold buffers, other
     - 525
     - scan inputs (513), partition scan pins (10), two D pins
     - capture registers grouped in their chain; padding on extracted wires
   * - clock tree
     - 399
     - trunk 17, taps 8, register roots 8, balance delay 24, tree 342
     - tree buffers in their registers' regions; see Clock
   * - scan-enable tree, ties, ECO, other
     - 151
     - 132, 13, 4 and 2
     - none

The plan for the new layout is therefore 7,543 synthesized cells, 12,237 port
buffers, about 400 clock cells, 132 scan-enable buffers, repeaters only where a
long net needs them and hold buffers only where extracted timing needs them:
about 21,000 cells and 130 spare cells.

Trials
------

Figures of a routed trial come from the flow's own reports and extraction
(``final_*`` reports, ``views/lepus_rdp_slow.spef``), cells from
``scripts/cell_classes.py`` on the final DEF, clock arrivals from the flow's
timing of every register clock pin at SS, midway between early and late.
Cells count without the 130 spare cells.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T18a
     - scan chains in strips, long nets kept to M6 and M7, spare cells
     - placement only: 2,391 repeaters from the timing-driven placer (3,868
       on E1), 22,327 cells at detailed placement
   * - T18b
     - no repair in the timing-driven placer's step; the repair after the
       port buffers on the platform's signal values
     - 1,391 repeaters, 21,311 cells; one scan output 42 ps short at
       placement
   * - T18c
     - repair on M6's values; tree buffers join their registers' regions;
       trunk rule 0.16 um on M6
     - 944 repeaters, 20,864 cells; balance target 618.1 ps (724.0 ps on
       T17); 1,519 hold buffers after the tree, 1,339 of them on the DFI
       commands
   * - T18d
     - routed with all 359 long nets on M6 and M7
     - stopped in detailed routing: 9,068 tracks over capacity on 8,511
       global-route edges, 9,014 of them on M6; 26,559 M6 shorts in the first
       pass
   * - T18e
     - long nets on M4 to M7 at M4's values; capture registers on a leaf of
       the register root, 45 ps ahead
     - routed, no router violation; 22,645 cells, 1,324 repeaters, 1,057 hold
       buffers (745 on DFI commands); setup +73.0 ps at SS; tap inputs 80 to
       86 ps at SS; latency 620.7 ps, skew 83 ps
   * - T18f
     - broadcast nets on M6 and M7 at M6's values, the rest at M4's; trunk of
       ``BUFx24``; tree wires of 100 um at most
     - stopped after global routing: the setup repair before detailed routing
       removed 557 buffers and inserted 1,343, for one endpoint within its
       margin
   * - T18g
     - setup repair only on a miss; capture leaf lead 90 ps (72 reached)
     - routed; 22,347 cells, 1,206 repeaters, 862 hold buffers (480 on DFI
       commands); tap inputs 64 to 72 ps; three ``clk_apb`` branches 72 to
       96 ps; latency 569.6 ps, skew 108 ps (59.2 ps without the capture
       registers)
   * - T18h
     - capture registers grouped in their chain; capture leaf at the tap
       input, lead 70 ps; a repeater on each side of the trunk's last level;
       tree wires of 60 um at most
     - routed; 22,294 cells, 771 hold buffers (410 DFI commands, 176 partition
       scan pins); tap inputs pass; ``clk_apb`` tree 16 levels deep, 656 ps,
       slews to 134 ps; latency 575.1 ps, skew 125 ps
   * - T18i
     - ``clk_apb`` root at its port and its long branches on the wide rule;
       partitions 12 ps ahead of the top's registers; hold padded to 3 ps
       before routing
     - routed; 23,010 cells: the setup repair after the tree rebuffered
       again (675 removed, 1,590 inserted); DFI command hold at FF once
       extracted has a median of 33 ps against an aim of 3 ps;
       ``clk_apb`` to 104 ps; latency 609.4 ps
   * - T18j
     - setup repair changes failing paths' cells alone; hold padded before
       routing only below -20 ps, then to 8 ps by the ECO stages on extracted
       wires; ``clk_apb`` long branches driven by ``BUFx24``
     - routed; 22,122 cells, 1,381 repeaters, 451 hold buffers (347 on DFI
       commands, 365 of all from the ECO stages); four ``clk_apb`` pins 68 to
       107 ps; latency 599.4 ps, skew 105 ps (69.4 ps without the capture
       registers); setup +39.8 ps at SS, hold +8.0 ps at FF
   * - T18k
     - a repeater halfway on every ``clk_apb`` branch over 100 um; capture
       lead 85 ps
     - routed; 21,971 cells, 1,392 repeaters, 285 hold buffers (100 on DFI
       commands, 76 on the capture registers' fanout); latency 596.9 ps, the
       capture registers 80 ps ahead of the rest, whose spread is 58.9 ps;
       three ``clk_apb`` pins still 84 to 106 ps, a trunk buffer input 66 ps
   * - T18l
     - ``clk_apb`` repeaters placed after the tree buffers' region moves,
       which had lengthened the branches above them; trunk nets routed first
     - routed; ``clk_apb`` within the limit; the trunk buffer input still
       69.4 ps: its driver stood right above the spare group of subchannel 5
       in the band's middle row, and its net came out in 157 pieces
   * - T18m
     - spare groups in the row at 30% of the band's height; trunk routed as
       before
     - routed; trunk within the limit; a ``BUFx4`` of the ``clk_apb`` tree on
       a 112 um branch gave 72 ps; setup +29.0 ps at SS in the flow
   * - T18n
     - every ``clk_apb`` tree buffer a ``BUFx16f``
     - routed; no pin over a limit at any corner in the flow, ``make
       clock-slew`` PASS with 53.7 ps at TT at a trunk buffer input; 22,054
       cells, 1,457 repeaters, 251 hold buffers (80 on DFI commands, 92 on the
       capture registers' fanout); latency 590.1 ps, the capture registers
       89.9 ps ahead, the rest within 47.2 ps. Sign-off with ``--only
       size,structure,placement,electrical,slack``: all pass, setup +43.6 ps
       at SS (a decoder path from ``covered_all``), hold +0.5 ps at FF on DFI
       command inputs that the ECO had padded to 8 ps
   * - T18o
     - setup repaired to 70 ps on failing paths alone; hold padded to 14 ps on
       extracted wires; scan-enable tree fanout 48 with ``BUFx6f``
     - routed; 22,210 cells, 483 hold buffers, 206 of them on scan hops that
       sign-off had read as the flow did; sign-off with ``--only``: setup
       +75.9 ps at SS, hold +3.8 ps at FF on a partition's ``scan_in[6]``
   * - T18p (T18)
     - hold padded on extracted wires to 8 ps, and to 20 ps on paths from the
       input ports (commit d7d70ba)
     - routed; 22,175 cells, 1,392 repeaters, 448 hold buffers (235 on DFI
       commands, 92 on the capture registers' fanout, 72 on scan hops, 47 on
       partition pins); the release layout, signed off in T18S
   * - T18q
     - the two long-net repairs of the resize stage without the buffers
       weaker than ``BUFx6f``, on T18's files otherwise (not committed)
     - routed; 21,920 cells, 1,144 repeaters (378 on the 52 broadcast nets,
       491 on T18), 439 hold buffers, 491 clock cells; sign-off with
       ``--only size,structure,placement,electrical,slack,clocks,goals``:
       setup +57.7 ps at SS on a decoder path (``subch[2].u_decode``
       ``covered_all`` to ``bad_cs``), hold +6.2 ps at FF, clock slew
       34.9 ps, latency 595.4 ps, skew 121.6 ps; goals fail on setup (and on
       the bench's figure, which the run left out); not adopted
   * - T18r
     - T18q, and the hold ECO's typical and fast stages bound each chain by
       the endpoint's setup slack at the slow corner, which the slow stage
       writes (``long_net_least_buffer 6`` and ``eco_slow_setup 1`` in the
       settings, commit 256ee71)
     - routed; 21,919 cells, 1,144 repeaters, 438 hold buffers; the fast
       stage left one endpoint short of its hold margin for setup; sign-off
       with ``--only size,slack``: setup +85.8 ps at SS, hold +6.2 ps at FF in
       both modes; a whole sign-off of it (on a build folder without the
       partition's own run): 28 checks pass, goals 11 of 11, setup +85.8 ps,
       hold +6.2 ps, clock slew 34.9 ps, latency 595.4 ps, skew 121.6 ps;
       ``levels`` fails for the partition's run that the folder lacked, and
       ``record`` on power, whose macro share read 0; not the release layout

Pictures
--------

``doc/images/lepus_rdp_t18_routed.png`` shows the routed top of T18 (``make
lepus_rdp-pictures``), and ``doc/images/lepus_rdp_t18_subchannel5.png`` the
band above subchannel 5 from x = 1,170 to 1,290 um, with its unit region,
written by ``flow/picture.tcl`` with ``AREA='1170 96 1290 118.26'``.

Clock trunk
-----------

``make trunk-report`` times the ``clk_dfi`` trunk at SS on the views'
parasitics, from the port to the tap buffers' inputs, cell by cell. E1 was
timed the same way on release 1.2's database. Each level lists the mean over
its cells.

.. list-table:: Trunk at SS, E1 and T18 (ps)
   :header-rows: 1

   * - level
     - E1 wire
     - E1 cell
     - E1 input slew
     - T18 wire
     - T18 cell
     - T18 input slew
   * - port to root
     - 10.6
     - 38.2
     - 28.9
     - 13.1
     - 41.7
     - 33.4
   * - 447.6 um branches, four segments
     - 10.5 to 11.4
     - 36.5 to 42.9
     - 43.2 to 55.0
     - 5.8 to 11.6
     - 33.3 to 42.0
     - 33.3 to 50.5
   * - 223.8 um branches, two segments
     - 10.1 to 11.8
     - 39.2 to 41.5
     - 42.0 to 56.9
     - 7.3 to 7.7
     - 37.5 to 38.6
     - 37.5 to 50.3
   * - tap repeaters, 56 um
     -
     -
     -
     - 3.1
     - 32.8
     - 30.4
   * - tap inputs
     - 16.3
     -
     - 69.7 (72.9 at most)
     - 3.7
     -
     - 24.4 (28.0 at most)
   * - port to tap inputs
     - 366.5
     -
     -
     - 369.2
     -
     -

The 0.16 um rule halves the wire delay of most segments and takes the tap
inputs from up to 72.9 ps to 28.0 ps. The extra level of tap repeaters costs
about what the wider wire and the ``BUFx24`` save, so the trunk's delay is
that of E1. The mean clock latency fell because the trees below the taps are
shorter and even: no tap tree came out slow, and the target that every tap is
delayed to is set by the partitions.

Spare cells
-----------

``flow/lepus_rdp/spares.tcl`` places the groups in the ``pdn`` stage and
writes their places to ``build/lepus_rdp/reports/spare_cells.txt``. Each group
is one row at y = 104.760 um, abutted from its west end, in this order: the
``TIELOx1_ASAP7_75t_R`` that holds every input low, then ``INVx2``, ``INVx2``,
``BUFx4``, ``NAND2x1``, ``NAND2x1``, ``NOR2x1``, ``NOR2x1``, ``AOI21x1``,
``OAI21x1``, ``AO22x1``, ``SDFHx1``, ``SDFHx1``, all ``_ASAP7_75t_R``. Cells
are named ``spare_GROUP_N`` (N from 0 in that order) and the tie
``spare_GROUP_tie``, on the net ``spare_GROUP_low``. The cells are fixed,
marked do-not-touch and kept out of the scan chains. A metal-only change cuts
a spare input from ``spare_GROUP_low`` and wires it to its new net; the spare
flops' clock, scan enable and scan input are tied low too.

.. list-table:: Spare groups of T18 (x in um)
   :header-rows: 1

   * - group
     - from x
     - to x
     - near
   * - ``subchannel_0``
     - 107.946
     - 114.264
     - decoder and register block of subchannel 0
   * - ``subchannel_1``
     - 331.722
     - 338.040
     - subchannel 1
   * - ``subchannel_2``
     - 555.498
     - 561.816
     - subchannel 2
   * - ``subchannel_3``
     - 779.274
     - 785.592
     - subchannel 3
   * - ``interface_west``
     - 851.148
     - 857.466
     - APB interface, west
   * - ``interface_east``
     - 931.176
     - 937.494
     - APB interface, east
   * - ``subchannel_4``
     - 1,003.050
     - 1,009.368
     - subchannel 4
   * - ``subchannel_5``
     - 1,226.826
     - 1,233.144
     - subchannel 5
   * - ``subchannel_6``
     - 1,450.602
     - 1,456.920
     - subchannel 6
   * - ``subchannel_7``
     - 1,674.378
     - 1,680.696
     - subchannel 7

The 120 spare cells are 1.6% of the top's 7,543 synthesized cells. Sign-off's
structure check passes them without an entry under ``[[allow]]`` (T18n,
T18o): their outputs are not ports, and their inputs are driven.

Sign-off of T18
---------------

T18S is the whole sign-off of T18 with ``--record`` at commit d7d70ba (its
records and documents in d045ce2), from the main build: SIGNOFF PASS, 29
checks passed, frozen, antenna, rebuilt, faults and record not applicable::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 3684 s
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS lepus_rdp-r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Targets of the new layout
   :header-rows: 1

   * - target
     - E1 (E1L)
     - T18 (T18S)
     - met
   * - worst register clock slew at TT, 54 ps or less
     - 59.3 ps
     - 35.0 ps
     - yes
   * - every other clock network pin at TT, 54 ps or less (``make
       clock-slew``)
     - tap inputs 74.1 ps (T17)
     - 52.5 ps, a trunk buffer's input; 55.5 ps at SS against the
       constraints' 60 ps
     - yes
   * - mean ``clk_dfi`` latency at SS, 624 ps or less
     - 667.7 ps
     - 595.8 ps
     - yes
   * - ``clk_dfi`` skew no worse than 63 ps
     - 62.9 ps
     - 129.1 ps, 59.7 ps without the capture registers
     - no, pending
   * - hold at FF, +5 ps or more in both modes
     - +2.3 ps
     - +6.3 ps
     - yes
   * - hold buffers, a third of E1's (586) or fewer
     - 1,760
     - 448
     - yes
   * - placed cells, spare cells apart, 22,000 or fewer
     - 26,051
     - 22,175
     - no, pending
   * - setup at SS, +60 ps or more
     - +120.8 ps
     - +101.7 ps
     - yes
   * - spare cells, 100 to 150 in ten groups or more
     -
     - 120 in 10 groups, 10 ties
     - yes

The other figures of T18S: ``clk_apb`` latency 513.8 ps at SS (476.2 ps on
E1L), port skew 32.6 ps on ``clk_dfi`` with the capture registers listed as
clocked apart, power 250.3 mW (249.8), static drop 1.343% (1.341%), mutants 27
of 30 and 16 of 20 (27 and 16), the bench's sign-off runs 34.3 s (40.6 s),
utilisation 78.3% of the core with the partitions.

The skew target cannot be met together with the hold fix: sign-off's figure
spans every register of a clock, and the capture registers stand about 90 ps
ahead of the others on purpose. Apart from them the ``clk_dfi`` registers of
T18 spread over 59.7 ps at SS in the flow's timing. The cell target was missed
by 175 cells in T18, and by 54 in T18n; between trials the tree builder's
clock cells alone moved by up to 107, and the hold ECO's margins that sign-off
needed (T18o, T18) added about 200 hold buffers. Both targets stay in the
pending list, out of the sign-off configuration.

A fourth attempt at the cell target, T18q, went at the largest class left.
On T18 the two long-net repairs of the resize stage put 1,199 buffers on the
band's long nets, and of T18's 1,392 repeaters 670 are ``BUFx3`` and 521
``BUFx2``. The broadcast nets got about one every 150 um (491 on 52 nets, 9.4
a net). On M6, at 11.9 ohm and 0.176 fF a micron, a wire alone reaches the
320 ps slew limit at about 370 um, and on M4 at about 270 um, by an Elmore
estimate of 2.2 times half of r c L squared; the spacing was therefore set by
the weak buffers' drive rather than by the wire. T18q barred the buffers
weaker than ``BUFx6f`` in those two repairs: they inserted 963 buffers instead
of 1,199, and the top came to 21,920 cells with the spare cells apart, under
the target. Sign-off read its setup at SS +57.7 ps (T18 +101.7 ps), though,
on the decoder path of subchannel 2 from ``covered_all`` to ``bad_cs``, below
the layout's goal of +60 ps; why that path slowed was not traced. The flow's
own final setup at SS was +37.8 ps (T18 +46.9 ps), under its repair margin of
70 ps in both. Hold (+6.2 ps), clock slew, latency and skew held their goals.
Sign-off's path showed where the setup went: two hold buffers in front of
``subch[2].u_decode.bad_cs``'s D pin added about 56 ps to the path from
``covered_all``. The pin's tightest hold path starts at the early-clocked
capture register ``enable_in[1]``. The hold ECO runs once for each corner
with that corner alone loaded, and its typical and fast stages judge a
chain's setup cost at their own corner, where sign-off gives that setup
path 479 ps (FF) and 330 ps (TT) of slack. T18r gives those stages the slow
corner's setup slack of each endpoint, written by the slow stage, and spends
it chain by chain: the fast stage then kept one endpoint short of its hold
margin for setup (``subch[2].u_decode.bad_cs`` is T18r's worst hold
endpoint in sign-off), and sign-off read setup at SS +85.8 ps and hold at FF +6.2 ps, with
21,919 cells. A whole sign-off of T18r, with the two settings on a build
folder of its own that held no run of the partition, passed 28 checks and
its 11 goals (clock slew 34.9 ps, mean ``clk_dfi`` latency 595.4 ps, skew
121.6 ps) and failed two: ``levels``, since no run of the partition had
judged its GDS in that folder, and ``record``, on power 6.37 mW against
T18S's 250.26 mW: the macro power read 0 mW (243.9 mW in T18M), most likely
for the same missing run, which was not checked further; its static drop of
0.348% leaves the partitions' current out in the same way.
T18r therefore meets the cell, setup and hold targets, but it has no release
run and is not release 1.3's layout; ``long_net_least_buffer`` and
``eco_slow_setup`` stay unset in release 1.3, whose top builds as before. With both set at
256ee71 the top's ``final.def`` was built again equal to T18r's byte for
byte.

Sign-off's electrical check reads the constraints' clock transition limit into
its session but lists no clock network pin against it: T18g passed the check
while three ``clk_apb`` pins read up to 96 ps at SS in the flow. The pending
list carries it as a 'tool:' row, and ``make clock-slew`` stands in. Sign-off
1.6d, tried again with the limit lowered to 30 ps, still judged no clock pin
(record Release 1.3).

The release run T18L on a clean clone (record Release 1.3) repeated every
figure of T18S and passed its record check against it.

Own checks of T18
-----------------

On the main build of T18, one after another as ``make signoff`` runs them, at
commit d045ce2, and the scan check again at b805669:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - SCAN PASS at both levels, 69 top chains; the 20 spare flops on no chain,
       each with its clock, scan enable, scan input and data tied low
   * - ``make xprop-sim``
     - XPROP PASS at both levels
   * - ``make cells-check``
     - CELLS PASS, 22,305 cells at the top, SLVT 0.78%
   * - ``make flat-timing``
     - flat timing: PASS; functional setup +29.1 ps at SS, hold +8.1 ps at FF;
       shift hold +8.1 ps at FF
   * - ``make ir-grid``
     - IR-GRID PASS, 0.482% (VDD) and 0.479% (VSS) at TT
   * - ``make ir-sum``
     - 1.507% (VDD) and 1.510% (VSS) with F7, against 2%
   * - ``make clock-slew``
     - CLOCK-SLEW PASS, 3,539 clock network pins; worst 55.5 ps at SS, 52.5 ps
       at TT (goal 54 ps), 51.6 ps at FF, a trunk buffer's input

``make clock-slew`` fails on T18l's report, with a trunk buffer's input at
69.4 ps at SS, and on the unit tests' bad reports. The scan check failed on
T18 before it learned of spare flops (``ERROR scan
flop spare_interface_east_10 is on no chain``). It now takes the patterns of
flops that may stand on no chain (``--unchained``), and holds each such flop's
inputs to a tie cell's low output: a copy of T18's netlist with one spare
flop's scan enable on ``scan_en`` fails it (``ERROR scan flop
spare_subchannel_0_10 is left out of the chains, but its SE is not tied
low``).

Not checked
-----------

The trials' figures before T18S are the flow's own, except the ``--only``
runs named in the table. The cell counts come from ``scripts/cell_classes.py``
alone. Why the tree builder's cell count moves between trials was not traced.
The ``clk_apb`` tree's skew (457 to 546 ps at SS in the flow's timing of T18)
was not tuned, since its paths meet setup by several nanoseconds and the hold
ECO pads its hold.
