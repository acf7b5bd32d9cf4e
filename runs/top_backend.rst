Top clock tree and routing
==========================

The top was taken from detailed placement to a routed, filled database, GDS
and hand-off views, on the routed partition views of ``build/rdp_subch/views``.
The last run used the RTL of commit a1e6b10, the earlier ones 1589d51. Timing
is the flow's own timer on the top with the partitions as timing views, except
where a row says flat or sign-off.

Partition views and port buffers
--------------------------------

On the routed views the placed top read +49 ps setup at SS (the placed
abstract had given -159 ps on an older constraints file). The first tree then
failed setup by 227 ps on ``ana_dq_sample`` into the partitions. Port
buffering had put each input buffer in the band, 90 um above its port, and
slew repair strung 15 buffers on the round trip. Every net that joins a top
port straight to a partition pin (11,600 nets: analog, read data and the
partitions' scan ports) is now kept bare and out of repair, as the floorplan
intends.

Clock trunk
-----------

A trunk of 25 buffers built with ``insert_buffer`` first reached the taps
between 562 and 676 ps. Repair had moved trunk cells by up to 35 um, so they
are now legalized and fixed as soon as they stand, and the taps agree within
8 ps. The top's registers were then 100 to 400 ps late against the
partitions, because the gated branches were built after the register trees.
The gated nets now get their trees in a first call of the tree builder and
the tap trees in a second, which took the spread within a tap from 155 ps to
10 to 50 ps.

The first global route after that read partition pins at 950 to 1,280 ps:
``repair_design`` had buffered the trunk nets (``load_slew18307`` on
``clock_trunk_1``). The trunk's cells and nets are now dont-touch. Each tap
also splits into a buffer for the partition pin and one for the top's
registers, and the trunk nets carry a rule of twice the width and spacing
(taps 35 ps earlier than without it on the same global route).

Each tap's registers are brought to the partition pin's arrival plus the
latency of the partition's slow view (189 ps at a 20 ps pin slew), or the pin
is delayed where the registers are late, with single BUFx4 cells against one
target for all taps. After routing the partitions' registers stand at 678 to
681 ps (mean of early and late at SS) and the top's at 675 to 712 ps.

Unit regions
------------

The first global route overflowed by 4,641 tracks, all at the edges of the
subchannel regions (x = 700 to 750 um beside region 3). The regions held only
registers and excluded other cells, so each unit's gates ringed its region. A
gate now joins a region when every cell that it meets on signal nets of 16
pins or fewer is in that region or in none (4,822 gates). The overflow went
to 0, with the tightest gcell at 72%. Without regions the route was also
clean, but the handshake registers spread out and the ``clk_apb`` to
``clk_dfi`` crossing of subchannel 0 missed its 909 ps bound by 237 ps.

Port hold under OCV
-------------------

The failure left is hold on ``ana_dq_sample`` into the partitions' port
registers:

::

   flat fast hold: WNS -21.06 ps, TNS -21343.51 ps
   ana_dq_sample[1434] to u_subch4/dq_q[154]$_DFF_P_
   fail hold/func/FF: -0.022482 ns (at least 0), ana_dq_sample[1754] to u_subch5/ana_dq_sample[154]

The input delay counts from a top register at the mean arrival, and the
partition captures behind its own pin. The timer credits no common path
between the two, so the 5% derate on both costs about a tenth of the trunk
latency (about 50 ps at SS with the first trunk, about 30 now). Moving the
partition earlier helps these inputs and costs the analog outputs as much,
which have 37 ps (SS) and 8 ps (FF) of hold slack. The best split leaves
about -6 ps at FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - overflow
     - router DRC
   * - T1 placed on routed views
     - detail_place
     - 49
     - 22
     -
     -
     -
   * - T2 first tree, port buffers in the band
     - cts
     - -252
     - 8,942 hold cells, TNS -30.5 ns
     -
     -
     -
   * - T3 bare port nets, fixed trunk, gated trees first
     - cts
     - 0.9
     - -37
     - -41
     -
     -
   * - T4 split taps, balance, register regions
     - global_route
     -
     -
     -
     - 4,641
     -
   * - T5 gates join regions
     - global_route
     - -87
     - -246
     -
     - 0
     -
   * - T6 trunk dont-touch
     - global_route
     - 18.5
     - -29
     - -24
     - 0
     -
   * - T7 same flow, RTL a1e6b10
     - final
     - 95.7
     - -13.9
     - -19.8
     - 0
     - 0
   * - T7 flat, both levels
     - final
     - 31.0
     - -17.2
     - -21.1
     - 0
     - 0
   * - T7 partial sign-off
     - final
     -
     - -16.1
     - -22.5
     - 0
     - 0

The setup figures of T2 to T7 are those of ``clk_dfi``. The flat setup figure
is the partitions' own worst path. Area at T7: 24,206 standard cells of
2,838 um2 at the top (7,567 after synthesis), of which 9,615 are slew buffers
and 2,172 hold buffers.

Partial sign-off of the routed top
----------------------------------

``signoff run signoff/lepus_rdp.toml --only slack,electrical,clocks,parasitics,corners,placement,macros,grid,routing``
on T7 passed placement, corners, grid, routing and macros, and failed:

::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8880 of 36593 loaded nets have no or partial parasitics (unrouted or open?): ana_dq_sample[0] ...
   FAIL  slack        30 of 36 items passed
         fail hold/func/FF: -0.022482 ns (at least 0), ana_dq_sample[1754] to u_subch5/ana_dq_sample[154]; 3903 of 10359 endpoints miss
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 11602 ports meet logic with no buffer or pad between: ana_dq_sample[0] ...

The clocks check had not ended after 35 minutes and the run was stopped, so
clocks was not judged. All three failures come from the nets that join the
top's ports straight to the partition pins: they have no wire of their own, no
buffer, and their hold depends on the derated trunk. A buffer at each port,
placed at the pin, answers the first two and gives the hold delay; it is the
next change to the top.

The routed top of T7 is drawn in doc/images/lepus_rdp_routed.png.
