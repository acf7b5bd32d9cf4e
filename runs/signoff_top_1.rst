First whole sign-off of the top
===============================

``signoff run signoff/lepus_rdp.toml --record`` was run on T9, the top built
at commit 754c2da on the partition views of P6, with the configuration of
commit df73c43 (crossing schemes and unread APB inputs, found by a first
attempt that was stopped after twelve minutes, see below) and the testbench
of d9c3128. The run took 62 minutes, most of it in drc and clocks.

::

   PASS  crossings    6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 3693 s
   PASS  drc          3 of 3 items passed, 3522 s
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 71.15 % (at most 1.6), 498 mV at hold26931 (1777.71, 0.81)
         fail drop/VSS: 25.08 % (at most 1.6), 176 mV at hold25579 (1774.79, 0)
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL lepus_rdp (not signed off): 27 passed; failed: ir; open: levels

Figures: setup +86.9 ps at SS, hold +3.2 ps at FF (func and shift), clock
latency 646 ps and skew 49 ps at SS, 46,604 placed cells, power 249.1 mW of
which 241.5 mW are the eight partitions at their own run's power.

First attempt
-------------

The first attempt, on the configuration of 754c2da, failed structure and
crossings within three minutes:

::

   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 1 more
   fail unlisted/func: 4482 crossings with no [[crossing]] entry: subch[7].u_handshake.dfi_address[9] (clk_apb) to subch[7].u_regs.u_mem_gate.u_icg.ENA (clk_dfi), ...

The handshake's request payload and held answer are now listed as qualified
data, each partition's ready level joins the synchronizer entry, and the
unread APB inputs are allowed with their reason. A run of
``--only structure,crossings`` then passed both, and the whole run was
started again.

IR in the port strip
--------------------

The band's drop was at most 11 mV (1.6% is 11.2 mV), but the port strip
under the partitions dropped up to 498 mV. The strip's rows had M5 stubs
but no M6 strap of VDD under the partitions: pdngen had cut the band's first
M6 pair where it came within the partitions' halo, so the strip was fed only
along its M1 and M2 rails from the channels. The rail on the die's edge
also had no vias to the grid.

The partitions now stand 4.32 um above the south edge. The band's first M6
pair falls in the gap between the strip's rows and the halo and crosses the
whole die, and the strip's rows start at the second row. A probe of the
grid gave full-length VDD and VSS straps there, and the rebuilt top routes
with no violation. The IR figures of that layout are in the next record.

.. list-table::
   :header-rows: 1

   * - figure
     - T8 partial (views of a1e6b10)
     - T9 whole
   * - setup slack, SS (ps)
     - +206.1
     - +86.9
   * - hold slack, FF (ps)
     - +11.3
     - +3.2
   * - placed cells
     -
     - 46,604
   * - static drop, VDD
     -
     - 71.15% (port strip)
