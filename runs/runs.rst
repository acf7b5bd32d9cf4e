Runs
====

One row for each layout or synthesis run that reached a stage worth keeping.
Timing is at SS with 5% OCV and 30 ps setup uncertainty, clocks ideal before
the clock tree, extracted parasitics after routing. Hold is at FF after the
tree and at SS before it. Overflow counts global-route edges over capacity;
DRC counts router violations. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - before cf585bf
     - rdp_subch
     - synthesis, W = 12 to 24
     - -86 (W = 16)
     - -28,575
     -
     -
     -
     - 9,445
     - synthesis_window.rst
   * - P1
     - before cf585bf
     - rdp_subch
     - detailed placement
     - +33.4
     - 0
     - +16.1
     -
     -
     -
     -
   * - T1
     - before cf585bf
     - lepus_rdp
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     - top_place_crossings.rst
   * - T2
     - before cf585bf
     - lepus_rdp
     - detailed placement
     - -159.4 (crossings), +42.4 (clk_dfi)
     - -497
     - +23.0
     -
     -
     -
     - top_place_crossings.rst
   * - S2
     - fa4765b
     - rdp_subch
     - synthesis
     - -76.3
     - -25,804
     -
     -
     -
     - 9,450
     -
   * - S3
     - fa4765b
     - lepus_rdp
     - synthesis (partitions as boxes)
     -
     -
     -
     -
     -
     - 1,162 (7,548 cells)
     -
   * - C1
     - 78d1425
     - rdp_subch
     - global placement (CI)
     - +30.8
     - 0
     -
     -
     -
     -
     -
   * - B5
     - 1589d51
     - rdp_subch
     - routed, filled, GDS, views
     - +27.5
     - 0
     - +8.7
     - 0
     - 0
     - 10,725
     - subch_backend.rst
   * - F1
     - 1589d51
     - rdp_subch
     - whole sign-off
     - +33.0
     - 0
     - +7.1
     - 0
     - 0
     - 10,667
     - signoff_subch_1.rst
   * - T3
     - a1e6b10
     - lepus_rdp
     - routed, filled, GDS (T7 of the record)
     - +95.7
     - 0
     - -19.8
     - 0
     - 0
     - 2,838 (top cells)
     - top_backend.rst
   * - T3F
     - a1e6b10
     - both
     - flat timing of T3
     - +31.0
     -
     - -21.1
     -
     -
     -
     - top_backend.rst
   * - T3P
     - a1e6b10
     - lepus_rdp
     - partial sign-off of T3 (clocks not finished)
     -
     -
     - -22.5
     - 0
     - 0
     -
     - top_backend.rst
   * - F2
     - c8ffc87
     - rdp_subch
     - whole sign-off, recorded
     - +36.7
     - 0
     - +8.4
     - 0
     - 0
     - 10,677
     - signoff_subch_2.rst
   * - T8
     - c867d51
     - lepus_rdp
     - port strip on the views of a1e6b10, partial sign-off
     - +206.1
     - 0
     - +11.3
     - 14
     - 0
     -
     - port_strip.rst
   * - P5
     - a1e6b10, M5 at 2.7 um
     - rdp_subch
     - GDS, power and IR
     - +31.0
     - 0
     - +9.1
     - 77
     - 0
     -
     - port_strip.rst
   * - S4
     - dae9404
     - rdp_subch
     - synthesis of the frozen RTL, 39,672 cells
     - -91.3
     - -26,064
     -
     -
     -
     - 9,850
     -
   * - P6
     - 2439a92
     - rdp_subch
     - GDS and views
     - +28.7
     - 0
     - +9.0
     - 162
     - 0
     - 11,147
     -
   * - T9
     - 754c2da
     - lepus_rdp
     - GDS and views on the views of P6
     - +227.5
     - 0
     - +10.7
     - 3
     - 0
     - 164,895
     -
   * - T9F
     - 754c2da
     - both
     - flat timing of T9 and P6
     - +28.8
     - 0
     - +8.9
     -
     -
     -
     -
   * - F3
     - bc95118
     - rdp_subch
     - whole sign-off of P6, recorded
     - +37.7
     - 0
     - +8.8
     - 0
     - 0
     - 11,087
     - signoff_subch_3.rst
   * - T9S
     - df73c43
     - lepus_rdp
     - whole sign-off of T9, recorded
     - +86.9
     - 0
     - +3.2
     - 3
     - 0
     - 206,934 (die)
     - signoff_top_1.rst
   * - F4
     - d560bc4
     - rdp_subch
     - whole sign-off of P6, SIGNOFF PASS
     - +37.7
     - 0
     - +8.8
     - 0
     - 0
     - 11,087
     - signoff_subch_4.rst
   * - T10
     - 1ffdb3f
     - lepus_rdp
     - GDS and views, port strip at 4.32 um
     - +227.8
     - 0
     - +9.6
     - 15
     - 0
     -
     - signoff_top_1.rst
   * - T10F
     - 1ffdb3f
     - both
     - flat timing of T10 and P6
     - +28.8
     - 0
     - -7.9
     -
     -
     -
     -
   * - T10S
     - 1ffdb3f
     - lepus_rdp
     - whole sign-off of T10, recorded
     - +60.4
     - 0
     - -15.8
     - 15
     - 0
     - 210,784 (die)
     - signoff_top_2.rst
   * - T10R
     - 7353d8a
     - lepus_rdp
     - T10 rebuilt on a new machine, sign-off slack only
     - +60.4
     - 0
     - -15.8
     -
     -
     -
     - top_hold.rst
   * - P7
     - ff03a82
     - rdp_subch
     - GDS and views, 30 ps hold margin on the analog inputs
     - +29.1
     - 0
     - +8.7
     -
     - 0
     -
     - top_hold.rst
   * - T11
     - c295ba6
     - lepus_rdp
     - GDS, own hold padding, hold ECO at 3 ps, sign-off slack and electrical
     - +96.6
     - 0
     - -1.8
     -
     - 0
     -
     - top_hold.rst
   * - T12a
     - not committed
     - lepus_rdp
     - clock tree, DFI input registers clocked ahead (dropped)
     -
     -
     -
     -
     -
     -
     - top_hold.rst
   * - T12
     - c19686a
     - lepus_rdp
     - GDS, hold ECO at 8 ps, sign-off slack and electrical
     - +96.6
     - 0
     - +2.1
     -
     - 0
     -
     - top_hold.rst
   * - T12F
     - c19686a
     - both
     - flat timing of T12 and P7, functional mode
     - +29.1
     - 0
     - +8.4
     -
     -
     -
     -
   * - R3
     - 2ee724f and a script left out
     - lepus_rdp
     - GDS with planned band repeaters, sign-off slack and electrical
     - +78.0
     - 0
     - -5.5
     - 18
     - 0
     -
     - top_slew.rst
   * - T13
     - e5433c0
     - lepus_rdp
     - GDS, crosstalk cures off, sign-off slack and electrical
     - +105.0
     - 0
     - +2.8
     -
     - 0
     -
     - top_slew.rst
   * - P8
     - ef49b29
     - rdp_subch
     - GDS and views from a clean clone, closing run
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 11,212
     - signoff_closing.rst
   * - T14
     - ef49b29
     - lepus_rdp
     - GDS and views from a clean clone, closing run
     - +105.0
     - 0
     - +2.8
     -
     - 0
     - 210,784 (die)
     - signoff_closing.rst
   * - F5
     - ef49b29
     - rdp_subch
     - whole sign-off of P8, SIGNOFF PASS
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - signoff_closing.rst
   * - T14S
     - ef49b29
     - lepus_rdp
     - whole sign-off of T14, every check but IR (tool) and record
     - +105.0
     - 0
     - +2.8
     -
     - 0
     - 210,784 (die)
     - signoff_closing.rst
   * - T14R
     - 1474e78
     - lepus_rdp
     - placement, routing and slack of T14 with --record
     - +105.0
     - 0
     - +2.8
     -
     - 0
     -
     - signoff_closing.rst
   * - T14F
     - 690a4ee
     - both
     - flat timing of T14 and P8, both modes
     - +29.1
     - 0
     - +8.8
     -
     -
     -
     -
   * - F5R
     - d1b03fe
     - rdp_subch
     - release run of P8, SIGNOFF FAIL on the bench's probes (design)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     -
     - signoff_closing.rst
   * - T14L
     - d1b03fe
     - lepus_rdp
     - release run of T14, SIGNOFF FAIL (design, gatesim, power, ir, levels, record)
     - +105.0
     - 0
     - +2.8
     -
     - 0
     -
     - signoff_closing.rst
   * - T15
     - dcfdd49 + grid
     - lepus_rdp
     - GDS of the top with M7 every 2.7 um and M8 2.0 um wide every 7.2 um
     - +64.7 (flow)
     - 0
     - +8.2 (flow)
     -
     - 0
     - 210,784 (die)
     - ir_signoff.rst
   * - T15I
     - dcfdd49 + grid
     - lepus_rdp
     - power and IR of T15, 1.327% VDD, 1.341% VSS
     -
     -
     -
     -
     -
     -
     - ir_signoff.rst
   * - T15R
     - dcfdd49 + grid
     - lepus_rdp
     - placement, routing, slack and power of T15 with --record
     - +120.8
     - 0
     - +2.3
     -
     - 0
     -
     - ir_signoff.rst
   * - T16
     - dcfdd49 + grid
     - lepus_rdp
     - T15 with M9 straps 2.0 um wide; sign-off's IR script with T14S's powers read 1.33% VDD, 1.32% VSS
     - +64.7 (flow)
     - 0
     - +8.2 (flow)
     -
     - 0
     - 210,784 (die)
     - ir_signoff.rst
   * - P9
     - 506cd6e
     - rdp_subch
     - GDS and views from a clean clone, release 1.1 (same as P8)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_1.rst
   * - T17
     - 506cd6e
     - lepus_rdp
     - GDS and views from a clean clone, release 1.1 (DEF equal to T15)
     - +120.8
     - 0
     - +2.3
     -
     - 0
     - 210,784 (die)
     - release_1_1.rst
   * - F6
     - 506cd6e
     - rdp_subch
     - release run of P9, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_1.rst
   * - T17L
     - 506cd6e
     - lepus_rdp
     - release run of T17, SIGNOFF PASS (30 checks)
     - +120.8
     - 0
     - +2.3
     -
     - 0
     - 210,784 (die)
     - release_1_1.rst
   * - T17F
     - 506cd6e
     - both
     - flat timing of T17 and P9, both modes
     - +29.1
     - 0
     - +6.7
     -
     -
     -
     - release_1_1.rst
   * - E1a
     - d0b848d
     - lepus_rdp
     - functional ECO 1 on T17, first placement of the new register
     -
     -
     -
     -
     - 0
     - 210,784 (die)
     - eco1.rst
   * - E1aS
     - d0b848d
     - lepus_rdp
     - whole sign-off of E1a with --record, SIGNOFF FAIL (gatesim: a design
       assertion before reset; goals: shift-mode setup 3.1 ps short of T17L)
     - +120.8
     - 0
     - +2.3
     -
     - 0
     - 210,784 (die)
     - eco1.rst
   * - E1aG
     - 4e62b04
     - lepus_rdp
     - gate simulation of E1a with assertions judged from the reset pins'
       release, 20 of 20
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - E1
     - 3304169
     - lepus_rdp
     - functional ECO 1 on T17, new register started on ``waiting``
     -
     -
     -
     -
     - 0
     - 210,784 (die)
     - eco1.rst
   * - E1T
     - 3304169
     - lepus_rdp
     - slack and frozen checks of E1 (stopped before clocks)
     - +120.8
     - 0
     - +2.3
     -
     -
     -
     - eco1.rst
   * - E1F
     - 3304169
     - lepus_rdp
     - function checks of E1's design with the short form of
       apb_reset_short, 22 gate runs, mutants 27 of 30 and 16 of 20
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - F7
     - 3ecf8a4
     - rdp_subch
     - release run of P9 for release 1.2, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_2.rst
   * - E1L
     - 3ecf8a4
     - lepus_rdp
     - release run of E1, SIGNOFF PASS (31 checks, frozen and goals included)
     - +120.8
     - 0
     - +2.3
     -
     - 0
     - 210,784 (die)
     - release_1_2.rst
   * - E1X
     - 3ecf8a4
     - both
     - flat timing of E1 and P9, both modes
     - +29.1
     - 0
     - +5.4
     -
     -
     -
     - release_1_2.rst
   * - T18a
     - before 9eab5d9
     - lepus_rdp
     - detailed placement: scan chains in strips, long nets on M6 and M7, spare cells; 22,327 cells
     -
     -
     -
     -
     -
     - 210,784 (die)
     - top_relayout.rst
   * - T18b
     - before 9eab5d9
     - lepus_rdp
     - detailed placement without the timing-driven placer's repair; 21,311 cells
     - -42.0
     - -42.0
     -
     -
     -
     - 210,784 (die)
     - top_relayout.rst
   * - T18c
     - before 9eab5d9
     - lepus_rdp
     - clock tree: repair on M6's values, tree buffers in their regions, 0.16 um trunk rule
     -
     -
     -
     -
     -
     - 210,784 (die)
     - top_relayout.rst
   * - T18d
     - before 9eab5d9
     - lepus_rdp
     - detailed routing stopped: all long nets on M6 and M7
     -
     -
     -
     - 9,068
     - 38,019 (first pass)
     - 210,784 (die)
     - top_relayout.rst
   * - T18e
     - before 9eab5d9
     - lepus_rdp
     - routed: long nets on M4 to M7, DFI capture leaf 45 ps ahead; 22,645 cells
     - +73.0
     - 0
     - +8.1
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18f
     - before 9eab5d9
     - lepus_rdp
     - global route stopped: setup repair rebuffered the band
     -
     -
     -
     -
     -
     - 210,784 (die)
     - top_relayout.rst
   * - T18g
     - before 9eab5d9
     - lepus_rdp
     - routed: setup repair only on a miss, capture lead 72 ps; 22,347 cells; sign-off --only slack: setup +104.6, hold -0.3
     - +65.0
     - 0
     - +8.6
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18h
     - before 9eab5d9
     - lepus_rdp
     - routed: capture leaf at the tap input, tap repeaters; 22,294 cells
     - +56.3
     - 0
     - +8.2
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18i
     - before 9eab5d9
     - lepus_rdp
     - routed: partitions 12 ps ahead, hold padded to 3 ps before routing; 23,010 cells
     - +67.0
     - 0
     - +8.1
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18j
     - before 9eab5d9
     - lepus_rdp
     - routed: failing paths alone repaired, hold padded on extracted wires; 22,122 cells
     - +39.8
     - 0
     - +8.0
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18k
     - before 9eab5d9
     - lepus_rdp
     - routed: clk_apb repeaters, capture lead 85 ps; 21,971 cells
     - +50.4
     - 0
     - +8.0
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18l
     - before 9eab5d9
     - lepus_rdp
     - routed: clk_apb repeaters after the region moves
     - +46.0
     - 0
     - +8.0
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18m
     - before 9eab5d9
     - lepus_rdp
     - routed: spare groups off the trunk's row
     - +29.0
     - 0
     - +8.1
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18n
     - before 9eab5d9
     - lepus_rdp
     - routed: clk_apb buffers BUFx16f; 22,054 cells; sign-off --only slack: setup +43.6, hold +0.5
     - +36.7
     - 0
     - +8.1
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18o
     - not committed
     - lepus_rdp
     - routed: setup repaired to 70 ps, hold to 14 ps; 22,210 cells; sign-off --only slack: setup +75.9, hold +3.8
     - +46.9
     - 0
     - +14.0
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18
     - d7d70ba
     - lepus_rdp
     - routed: the release layout of release 1.3 (T18p); 22,175 cells and 130 spare cells
     - +46.9
     - 0
     - +8.1
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18S
     - d7d70ba
     - lepus_rdp
     - whole sign-off of T18 with --record, SIGNOFF PASS (29 checks, goals included)
     - +101.7
     - 0
     - +6.3
     -
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18X
     - d045ce2
     - both
     - flat timing of T18 and P9, both modes
     - +29.1
     - 0
     - +8.1
     -
     -
     -
     - top_relayout.rst
   * - F8
     - d045ce2
     - rdp_subch
     - release run of P9 for release 1.3, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_3.rst
   * - T18L
     - d045ce2
     - lepus_rdp
     - release run of T18, SIGNOFF PASS (30 checks, goals and record included)
     - +101.7
     - 0
     - +6.3
     -
     - 0
     - 210,784 (die)
     - release_1_3.rst
   * - F8M
     - c485eeb
     - rdp_subch
     - release run of P9 for release 1.3 on a second build machine, from an empty build folder, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_3.rst
   * - T18M
     - c485eeb
     - lepus_rdp
     - release run of T18 rebuilt on a second build machine, SIGNOFF PASS (30 checks, goals and record included), every own check PASS
     - +101.7
     - 0
     - +6.3
     -
     - 0
     - 210,784 (die)
     - release_1_3.rst
   * - T18q
     - not committed
     - lepus_rdp
     - routed: long-net repairs without buffers weaker than BUFx6f; 21,920 cells; sign-off --only size,structure,placement,electrical,slack,clocks,goals: setup +57.7 (goal +60 missed), hold +6.2
     - +37.8
     - 0
     - +8.0
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18r
     - 256ee71 with two settings
     - lepus_rdp
     - routed: T18q with the hold ECO bounded by slow-corner setup; 21,919 cells; sign-off --only size,slack: setup +85.8, hold +6.2
     - +37.8
     - 0
     - +7.2
     - 0
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - T18rS
     - 256ee71 with two settings
     - lepus_rdp
     - whole sign-off of T18r without the partition's run in its build folder: 28 passed, goals 11 of 11; levels fails for the missing partition run, record on power (macro share 0)
     - +85.8
     - 0
     - +6.2
     -
     - 0
     - 210,784 (die)
     - top_relayout.rst
   * - E2a
     - not committed
     - lepus_rdp
     - routed: change 2 on T18's spare cells with the decoder's accept term three gates from cfg_enable, the moved gate inputs' nets routed again; the stage's timing at SS: -31.0 on subchannel 2's cfg_enable
     - -31.0
     - -
     - +27.1 (SS)
     - 0
     - 0
     - 210,784 (die)
     - eco2.rst
   * - E2b
     - 3083653
     - lepus_rdp
     - routed: the first-phase term in place of accept, 88 nets routed again on M2 to M4; sign-off --only frozen,slack: 7 of 7 and 36 of 36 passed
     - +46.9
     - 0
     - +27.2 (SS)
     - 0
     - 0
     - 210,784 (die)
     - eco2.rst
   * - E2c
     - 19dadf7
     - lepus_rdp
     - routed: the registers' inputs cut and the nets read kept with a branch; sign-off --only frozen,slack: PASS, nets_rerouted 121, of which nine APB and repeater nets at the interface that the router reworked for their layer plans
     - +101.7
     - 0
     - +6.3
     - 0
     - 0
     - 210,784 (die)
     - eco2.rst
   * - F9
     - 25f8483
     - rdp_subch
     - whole sign-off of P9 with the bench inside release 1.4's top RTL, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_4.rst
   * - E2S
     - 25f8483
     - lepus_rdp
     - whole sign-off of E2 (the layout plans of long nets dropped for the route, 112 nets) with --record, SIGNOFF PASS (30 checks, goals included): no cell added, removed, moved or resized, nets_rerouted 112
     - +101.7
     - 0
     - +6.3
     -
     - 0
     - 210,784 (die)
     - eco2.rst
   * - F9L
     - c6e804c
     - rdp_subch
     - release run of P9 for release 1.4 from a clean clone with an empty build folder, SIGNOFF PASS (29 checks)
     - +36.0
     - 0
     - +8.2
     -
     - 0
     - 20,047 (die)
     - release_1_4.rst
   * - E2L
     - c6e804c
     - lepus_rdp
     - release run of E2 from the same clone, SIGNOFF PASS (31 checks, goals and record included), every own check PASS
     - +101.7
     - 0
     - +6.3
     -
     - 0
     - 210,784 (die)
     - release_1_4.rst
   * - P10
     - 8153a46
     - rdp_subch
     - routed: RTL of changes 1 to 3, the specification's port budgets, frozen core; 40,103 synthesized cells
     - +27.2
     - 0
     - +8.7
     -
     - 0
     - 20,047 (die)
     - release_1_5.rst
   * - T19a
     - ca3b371
     - lepus_rdp
     - routed on the partition of change 3's first form; sign-off's slack and electrical checks pass (setup +96.9 ps, hold +5.9 ps)
     - +59.9
     - 0
     - -1.3
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - T19b
     - 8153a46
     - lepus_rdp
     - routed on P10; make clock-slew FAIL, 55.6 ps at TT at a trunk buffer whose input segment ran 58 um on M4
     - +41.8
     - 0
     - -5.0
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - T19c
     - c96f601
     - lepus_rdp
     - routed, trunk planned on M5-M6; sign-off electrical FAIL, two repeaters at 320.1 and 322.8 ps against 320 ps at SS
     - +30.3
     - 0
     - +1.1
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - T19
     - 47e5c2c
     - lepus_rdp
     - routed, slew repaired once more in the slow corner's ECO; sign-off's placement, electrical and slack checks pass (setup +96.0 ps, hold +6.9 ps), make clock-slew PASS
     - +30.3
     - 0
     - +1.1
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - F10
     - 8153a46
     - rdp_subch
     - whole sign-off of P10 with --record, SIGNOFF PASS (28 checks, goals included)
     - +35.1
     - 0
     - +8.6
     -
     - 0
     - 20,047 (die)
     - release_1_5.rst
   * - T19S
     - 47e5c2c
     - lepus_rdp
     - whole sign-off of T19 with --record, SIGNOFF PASS (29 checks, goals and levels included), every own check PASS
     - +96.0
     - 0
     - +6.9
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - F10L
     - 5668642
     - rdp_subch
     - release run of P10 for release 1.5 from a clean clone with an empty build folder on a second machine, SIGNOFF PASS (29 checks)
     - +35.1
     - 0
     - +8.6
     -
     - 0
     - 20,047 (die)
     - release_1_5.rst
   * - T19L
     - 5668642
     - lepus_rdp
     - release run of T19 from the same clone, SIGNOFF PASS (30 checks, goals, levels and record included), every own check PASS
     - +96.0
     - 0
     - +6.9
     -
     - 0
     - 210,784 (die)
     - release_1_5.rst
   * - T18 (rebuilt)
     - cf53077
     - lepus_rdp
     - routed with make RELEASE=1.3 on this machine, 22,175 cells as recorded; the repair after global routing inserted 171 buffers in 144 nets
     - +46.9 (flow)
     - 0
     - +8.1 (flow)
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - T19 (rebuilt)
     - dafb2f2
     - lepus_rdp
     - routed on this machine, 22,318 cells as recorded; the repair after global routing inserted 479 buffers in 450 nets
     - +30.3 (flow)
     - 0
     - +1.1 (flow, apb_pslverr)
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - T19d
     - dafb2f2 and a scratch setting
     - lepus_rdp
     - routed, T19 without the trunk's M5-M6 plan: 22,400 cells, 451 buffers after global routing
     - +41.8 (flow)
     - 0
     - -5.0 (flow)
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - T19e
     - dafb2f2 and scratch settings
     - lepus_rdp
     - routed, T19 with long_net_least_buffer 6 and eco_slow_setup 1: 22,083 cells
     - +30.2 (flow)
     - 0
     - +8.2 (flow)
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - P11a
     - a9d3dad
     - rdp_subch
     - routed from the RTL of changes 1 to 4, 40,055 synthesized cells
     - +35.7
     - 0
     - +8.2
     - -
     - 0
     - 20,047 (die)
     - release_1_6.rst
   * - T20a
     - a9d3dad and T19e's settings
     - lepus_rdp
     - routed on P11a: 22,351 cells, 775 hold buffers, capture registers 21 ps past their target; sign-off's slack and electrical pass
     - +102.9
     - 0
     - +7.4
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - T20b
     - 290f5d0
     - lepus_rdp
     - routed on P11a with the capture leaves rounded: 22,034 cells
     - +99.0
     - 0
     - +6.1
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - F11a
     - 9b3aec4
     - rdp_subch
     - whole sign-off of P11a with --record, SIGNOFF FAIL on clocks: 63.01 ps at TT against 60 ps at six registers of one macro leaf
     - +35.7
     - 0
     - +8.2
     - -
     - 0
     - 20,047 (die)
     - release_1_6.rst
   * - T20bS
     - 9b3aec4
     - lepus_rdp
     - whole sign-off of T20b with --record, SIGNOFF FAIL on levels alone (F11a failed)
     - +99.0
     - 0
     - +6.1
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - P11
     - 2e7586e
     - rdp_subch
     - routed, the macro leaves on BUFx16f; 49,070 placed cells
     - +41.6
     - 0
     - +8.6
     - -
     - 0
     - 20,047 (die)
     - release_1_6.rst
   * - T20
     - 2e7586e
     - lepus_rdp
     - routed on P11: 22,046 cells, spare cells apart
     - +102.3
     - 0
     - +7.1
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - F11
     - 59e4754
     - rdp_subch
     - whole sign-off of P11 with --record, SIGNOFF PASS (28 checks, goals included)
     - +41.6
     - 0
     - +8.6
     - -
     - 0
     - 20,047 (die)
     - release_1_6.rst
   * - T20S
     - 59e4754
     - lepus_rdp
     - whole sign-off of T20 with --record, SIGNOFF PASS (29 checks, goals and levels included), every own check PASS
     - +102.3
     - 0
     - +7.1
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
   * - F11L
     - 3006f33
     - rdp_subch
     - release run of P11 for release 1.6 from a clean clone with an empty build folder, SIGNOFF PASS (28 checks, record included; lock not applicable there)
     - +41.6
     - 0
     - +8.6
     - -
     - 0
     - 20,047 (die)
     - release_1_6.rst
   * - T20L
     - 3006f33
     - lepus_rdp
     - release run of T20 from the same clone, SIGNOFF PASS (29 checks, goals, levels and record included), every own check PASS
     - +102.3
     - 0
     - +7.1
     - -
     - 0
     - 210,784 (die)
     - release_1_6.rst
