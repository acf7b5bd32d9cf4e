Third whole sign-off of the partition, on the frozen RTL
========================================================

``signoff run signoff/rdp_subch.toml --record`` was run at commit bc95118:
the frozen RTL of dae9404, the flow of 2439a92 (M5 straps at 2.7 um, four
gate-enable pins a nibble) and the testbench with the directed runs. The
layout is P6. The run took 31 minutes on a machine that was also running CI.

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL rdp_subch (not signed off): 26 passed; failed: mutants

The partition's own draw plants its mutants in subchannel 0 of the top-level
bench, which reaches that subchannel's write-back buffer, shadow and preamble
detector less than the others. Six survivors remain: register writes into
the write-back buffer and the shadow, a training write into the shadow under
another tag, the shadow as the source of a read, and three bits of the
preamble span and shape. They stand in signoff/pending, with the top's levels
item that follows from them. The top's own draw, over the same modules in all
subchannels, catches 26 of 30. The goals check had no bound in this run,
because the outline goals were added to the configuration after it started.

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (RTL a1e6b10)
     - F3 (RTL dae9404)
   * - setup slack, SS (ps)
     - +36.7
     - +37.7
   * - hold slack, FF (ps)
     - +8.4
     - +8.8
   * - synthesized cells
     - 36,365
     - 39,669
   * - placed cells
     -
     - 46,760
   * - cell area (um2)
     - 6,009
     - 6,419
   * - die (um)
     - 208.98 x 92.07
     - 213.354 x 93.960
   * - power (mW)
     - 29.7
     - 30.2
   * - static drop, VDD
     - 0.456%
     - 0.181%
   * - clock latency and skew, SS (ps)
     -
     - 206 and 20
   * - wire length (mm)
     - 300
     - 379
