Second whole sign-off of the top (T10S)
=======================================

``signoff run signoff/lepus_rdp.toml --record`` was run at commit 1ffdb3f on
T10: the top with the partitions 4.32 um above the south edge and the port
strip's M6 pair, on the partition views of P6, whose own run F4 had passed.
The run took 63 minutes.

::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/func/TT: -0.012267 ns (at least 0), dfi_rddata_en[14] to subch[3].u_decode.enable_in[2]$_DFF_P_/D; 234 of 10359 endpoints miss, by 0.5763 ns in all
         fail hold/func/FF: -0.015793 ns (at least 0), ana_dqs_sample[549] to u_subch1/ana_dqs_sample[229]; 1832 of 10359 endpoints miss, by 11.05 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.7154 % (at most 1.6), 26 mV at u_subch0 (107.973, 49.497)
         fail drop/VSS: 4.128 % (at most 1.6), 28.9 mV at u_subch1 (331.749, 49.113)
   SIGNOFF FAIL lepus_rdp (not signed off): 27 passed; failed: ir, slack

The same hold misses show in shift mode, and hold at SS misses by 4.2 ps on
five analog inputs. The pending rows for slack and IR were written while the
run was going, after these items had been printed, so the verdict is FAIL
and not OPEN.

Hold
----

The failing paths run from an analog input port through its port buffer to
the partition pin, with no hold buffer:

::

   0.3782   input external delay (mean arrival, here subch[3].u_decode's clock pin)
   0.3946 v input10197/Y (BUFx2_ASAP7_75t_R)
   0.3199 ^ u_subch1/clk_dfi (rdp_subch)
   0.0826   library hold time
   -0.0158  slack (VIOLATED)

In T9 the same inputs passed with +3.2 ps, and the flow's own report of T10
read +9.6 ps at its fast corner. The flow's repair therefore stopped about
25 ps short of sign-off's reading on these inputs, most likely in the mean
arrival that the port budgets count from, which both compute from the
constraints on different states of the tree. Not done yet: an ECO stage on
the routed top that repairs hold against each corner alone.

IR
--

The worst nodes are the partitions' supply nodes: each partition's 30 mW
(its own run's power) enters the top's grid at one node of its M6 pins near
its centre, where the drop is 23 to 29 mV. The port strip's cells, now fed
by the M6 pair in the gap, read at most 14.3 mV (2.0%), against 498 mV in
T9, and the band's cells 11.1 mV (1.6%). ``make ir-sum`` then gives 4.30% on
VSS and 3.90% on VDD for both levels together, against 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - T9S
     - T10S
   * - setup slack, SS (ps)
     - +86.9
     - +60.4
   * - hold slack, FF (ps)
     - +3.2
     - -15.8
   * - static drop, worst rail
     - 71.15% (port strip)
     - 4.13% (partition supply node)
   * - port strip cells, worst drop (mV)
     - 498
     - 14.3
   * - clock latency and skew, SS (ps)
     - 646 and 49
     - 647 and 75
   * - placed cells
     - 46,604
     - 47,147
   * - mutants, top draw
     -
     - 27 of 30, 16 of 20
   * - power (mW)
     - 249.1
     - 249.1
