Partition clock tree and routing
================================

The partition was taken from detailed placement to a routed, filled database
in five runs on the RTL of commit fa4765b and the flow of commit 1589d51 (the
last run equals a rerun of 1589d51 from synthesis, which gave the same
figures). Timing below is the flow's own timer with extracted parasitics,
except the column marked sign-off.

Clock tree and scan enable
--------------------------

A trial tree with ``scan_en`` timed as a port for the whole stage reached
-306 ps at SS, all from ``scan_en`` (a 409 ps input budget) through its buffer
tree to the clock gates' test pins. Setup repair resized 15,018 cells for a
path that functional mode does not have, because sign-off holds ``scan_en`` at
0 in func. Setup is now repaired with ``scan_en`` held, and hold and slew with
it free, so shift paths still get their hold buffers. The tree then started at
+17 ps.

Fill, slew and parasitics
-------------------------

The first run stopped in filling (``DPL-0050 No fillers found for LVTN``), so
the rows are filled with fillers of all three flavours. It also left two slew
violations of 326 ps on the ``scan_en`` level-1 nets, which cross 200 um; a
``repair_design`` in the tree and global-route stages inserted four buffers.

The second run reported FF hold of -13.4 ps, with ``STA-9772`` (no
parasitics) in its log: the router's extraction had not reached the timer. The
stage now writes the SPEF, reads it back and reads the constraints again, so
that the port budgets take their reference register on real wires. The third
run read +27.5 ps setup at SS and +8.9 ps hold at FF.

Sign-off findings
-----------------

A partial sign-off of the third run failed ``clocks``:

::

   slew/func/TT: 64.131 ps (at most 60) ... 133 of 6852 pins

All 133 pins were on the three leaves that had taken an SRAM clock pin (25 fF,
about 50 register pins) on a BUFx8. Those leaf drivers are now BUFx12, which
took the worst clock slew to 48.5 ps. The next partial run failed
``electrical`` on the ``scan_en`` tree (76 pins over, worst 327 ps at SS),
which the flow's reports had not seen because they held ``scan_en`` at 0. The
limit repair and its reports now run with ``scan_en`` free, and the fifth run
passed every check of the partial sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - clock slew TT (ps)
     - partial sign-off
   * - 2
     - +27.5
     - +21.7
     - -13.4 (no parasitics)
     - 64.1
     - not run
   * - 3
     - +27.5
     - +21.7
     - +8.9
     - 64.1
     - clocks FAIL
   * - 4
     - +27.5
     - +21.7
     - +8.7
     - 48.5
     - electrical FAIL
   * - 5
     - +27.5
     - +21.7
     - +8.7
     - 48.5
     - 9 checks PASS (sign-off slack: SS +33.0, FF hold +7.1)

A global-route trial that gave M4 full capacity over the macros' pin edges
raised the over-derated edges from 16 to 31 and moved the hot spot west, so it
was not kept. Not run in these records: DRC, LVS, IR drop, power and the
sign-off equivalence checks. The kit's technology LEF has no antenna rules.

Pictures of the partition on the RTL of a1e6b10, placed and routed, are
doc/images/rdp_subch_placed.png and doc/images/rdp_subch_routed.png.
