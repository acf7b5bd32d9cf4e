Second whole sign-off of the partition, recorded
================================================

``signoff run signoff/rdp_subch.toml --record`` was run on the partition
rebuilt from the RTL of commit a1e6b10 with the testbench of commit 5712824
and the flow of commit c8ffc87. A first attempt stopped in ``lvs`` because the
GDS was older than the routed database (``842843 wires, vias or pins of the
database are missing from the GDS``); make then built the database but not the
GDS, which the default goal now includes. The run below used a fresh GDS and
took 35 minutes. Its figures are in runs/signoff.csv.

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.456 % (at most 0.4), 3.19 mV at clkbuf_3_5__f_clk_dfi (122.742, 70.47)
         fail drop/VSS: 0.42043 % (at most 0.4), 2.94 mV at clkbuf_3_5__f_clk_dfi (122.742, 70.2)
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row rdp_subch:mutants: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row rdp_subch:record: remove the row
   SIGNOFF FAIL rdp_subch (not signed off): 25 passed; failed: mutants, ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - F2
   * - setup slack (ps)
     - +33.0
     - +36.7
   * - hold slack (ps)
     - +7.1
     - +8.4
   * - power (mW)
     - 29.7
     - 29.7
   * - static IR drop, VDD
     - 0.36%
     - 0.456%
   * - cell area (um2)
     - 5,998
     - 6,009

The mutant draw of the partition now passes, and the record row is written,
so both pending rows were removed. The IR drop rose from F1 to F2 on a similar
power, with the worst point at a clock buffer in the macro row, where the
supply reaches the rows only through the M5 and M6 straps between the macros.
It stands as pending for the power grid. Not run here: the top's whole
sign-off.
