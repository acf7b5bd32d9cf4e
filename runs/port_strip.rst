Port buffers of the top and the partition's M5 grid
===================================================

Top port strip (T8)
-------------------

The partial sign-off of T3 failed three items on the nets that join a top
port straight to a partition pin: no buffer at the port, no parasitics (the
net had no wire at the top) and hold on ``ana_dq_sample`` at FF.

::

   fail hold/func/FF: -0.022482 ns (at least 0), ana_dq_sample[1754] to u_subch5/ana_dq_sample[154]
   8,880 nets from top ports straight to abutting partition pins carry no parasitics
   11,602 ports meet a partition pin with no buffer between

A buffer at the port could not stand anywhere near the analog ports, because
the partitions were flush with the south edge. The partitions now start
2.16 um above it, and five rows under them hold one ``BUFx2_ASAP7_75t_R`` for
each analog port, placed at its port before detailed placement. The DFI and
scan ports that meet a partition pin get the same cell in the band's top
rows. 11,600 ports take such a buffer, 8,880 of them in the strip. The strip
is 34.5% full after placement.

T8 was built from commit c867d51 on the partition views of a1e6b10. Hold
repair after the tree needed 5,362 buffers at 2,563 endpoints, the analog
data inputs, which need about 22 ps more at FF than one port buffer gives.
Global routing ended with an overflow of 14 tracks near the APB interface
and detailed routing with no violation. The partial sign-off
(``--only parasitics,slack,clocks,electrical,sdc,constrained``) then passed
parasitics, slack and electrical, and only the pending rows of those items
failed, so they were removed.

::

   FAIL  parasitics   3 of 4 items passed
         fail pending/*: nothing fails under the pending row lepus_rdp:parasitics: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row lepus_rdp:slack: remove the row
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row lepus_rdp:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - T3 (bare port nets)
     - T8 (port strip)
   * - sign-off hold, func FF (ps)
     - -22.5
     - +11.3
   * - sign-off hold, func SS (ps)
     - -16.1
     - +41.2
   * - sign-off setup, func SS (ps)
     - +95.7 (flow)
     - +206.1
   * - ports without a buffer
     - 11,602
     - 0
   * - nets without parasitics
     - 8,880
     - 0
   * - die (um)
     - 1,744.7 x 112.05
     - 1,744.7 x 114.21

The clocks check of the same run ended after 47 minutes and passed, as did
constrained and sdc:

::

   PASS  clocks       16 of 16 items passed, 2788 s
   PASS  constrained  19 of 19 items passed, 2791 s
   PASS  sdc          21 of 21 items passed, 2810 s
   figures: period_ns=0.909 setup_slack_ns=0.042008 hold_slack_ns=0.005296 timed_endpoints=34400

The earlier run had been stopped at 35 minutes, so the clocks check had
only been slow, not stuck. The whole top sign-off runs with patience = 3,
which multiplies every tool's time-out.

Partition M5 grid (P5)
----------------------

The recorded sign-off F2 failed IR with 0.456% on VDD at a clock buffer in
the macro row, where the M1 and M2 rails between the macros reach the grid
only through M5 straps 5.4 um apart. The M5 pitch was halved to 2.7 um, with
the same width. On the netlist of a1e6b10 (P5, built in a separate work
tree), routing stayed clean and ``--only power,ir`` gave:

::

   PASS  power        3 of 3 items passed
   drop/VDD pass 0.17357 % (at most 0.4), 1.21 mV at clkbuf_leaf_86_clk_dfi (38.34, 78.57)
   drop/VSS pass 0.17171 % (at most 0.4), 1.2 mV at clkbuf_leaf_86_clk_dfi (38.34, 78.84)

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (M5 at 5.4 um)
     - P5 (M5 at 2.7 um)
   * - power (mW)
     - 29.7
     - 30.0
   * - static drop, VDD
     - 0.456%
     - 0.174%
   * - static drop, VSS
     - 0.420%
     - 0.172%
   * - setup at SS after routing, flow (ps)
     - +36.7 (sign-off)
     - +31.0
