First whole sign-off of the partition
=====================================

``signoff run signoff/rdp_subch.toml`` was run on the routed partition of run
B5 (RTL fa4765b with 217f644, flow 1589d51). The testbench files were those of
the working tree at the time, part-way from commit d4e1bbc to their next
commit, so the function checks of this run describe that intermediate bench.
The run took 28 minutes and about 20 GB.

::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1025 of 22200 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 16648 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        12 of 13 items passed
   FAIL  gatesim      18 of 20 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rdp_subch (not signed off): 23 passed; failed: coverage, mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +33.0 ps
   * - hold slack, worst mode and corner
     - +7.1 ps
   * - clock latency, skew, port skew (SS)
     - 202 ps, 26.6 ps, 13.9 ps
   * - clock slew at TT
     - 48.5 ps
   * - power on the workload run
     - 29.7 mW (16.8 mW in the three macros)
   * - static IR drop
     - 0.36% (2.5 mV), limit 0.4%
   * - core, cell area
     - 18,595 um2, 5,998 um2
   * - wire length
     - 297,730 um

Every function failure comes from one run, ``test=dfi_reset``, at its first
mismatch (cycle 1094, ``dfi_rddata`` lane 0 expected 00, got d3, valid 0000).
Coverage and mutants need every run to pass first, so they did not measure.
The record check needs a first run with ``--record``. Slack rests on the
typical-only view of the SRAM macro with a 10% derate, so it is an estimate.
The hold slack of +7.1 ps leaves little of the 4 to 6 ps that flat timing at
the top is known to take from a block.
