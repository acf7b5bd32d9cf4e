Clock slew and latency on the denser grid
=========================================

Layouts T14 and T17 of the top are built from the same netlist, constraints
and partition views, and differ only in the top's M7 and M8 straps: M7 every
10.8 um and M8 1.6 um wide every 21.6 um on T14, M7 every 2.7 um and M8 2.0 um
wide every 7.2 um on T17 (record Static drop of the top in sign-off's model).
The release run T17L read a worst clock slew of 59.3 ps against sign-off's
limit of 60 ps and a mean ``clk_dfi`` latency of 668 ps at SS, where T14S had
read 49.3 ps and 624 ps. Sign-off takes the slew at TT on the 2,484 register
clock pins, and the latency as the mean arrival of the 2,028 ``clk_dfi``
registers at SS.

The grid itself costs about 10 ps of latency, in the trunk's M6 wires, which
now run under M7 supply metal on 40% of their length. The rest comes from two
weaknesses of the clock flow that T14 has as well. The tree builder's buffers
stand outside the unit regions that hold their registers, and the trunk's rule
of twice the width is not drawn. The grid also changed the placement from
global placement on, so the trees came out differently. On T17 they have a
worse leaf net and a slower tap, and the flow delays every tap to the slowest.

The figures come from sign-off's reports of T14S and T17L, from the routed
DEFs of T14 and T17, and from a timing of sign-off's own database and SS and
TT extraction of each run with OpenROAD's timer, under the functional mode's
clocks, derates and port driver. That timing gives the worst slews of both
runs to within 0.01 ps and the change of the mean latency exactly (43.8 ps at
SS, 30.2 ps at TT). Its mean itself lies 9.4 ps below sign-off's at SS in both
runs.

Worst slew
----------

The clocks check of each run gave:

::

   T14S  pass slew/func/TT: 49.318 ps (at most 60), subch[0].u_regs.mem_wdata[9]$_DFF_P_/CLK; 0 of 2484 pins over
   T17L  pass slew/func/TT: 59.274 ps (at most 60), subch[1].u_regs.mem_wdata[15]$_DFF_P_/CLK; 0 of 2484 pins over

Both pins belong to a register block's memory request registers (``mem_addr``,
``mem_wdata`` and ``mem_write``, 44 ``SDFHx1_ASAP7_75t_R``), which one buffer
drives behind the clock gate ``u_regs.u_mem_gate``. Of the tree builder's
``clk_dfi`` buffers (231 on T14, 236 on T17), none stands inside a unit region
and all but one stand within 3 um of a region's edge, while all 2,440
registers of the subchannels stand inside. A region admits only its members,
and the tree builder's buffers are not made members, so legalization pushes
each one to the nearest edge. On T17 the buffer of subchannel 1 went to the
east edge of its region, and the registers lie to the west of it:

::

   - subchannel_1 ( 301749 99360 ) ( 361749 117180 ) ;
   - clkbuf_0__02926_ BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 361800 104760 ) N ;

On T14 the same net had a ``BUFx24_ASAP7_75t_SL`` on the west edge, and the
worst net was that of subchannel 0, whose ``BUFx12f_ASAP7_75t_SL`` stood on
the east edge of its region at x = 138.024 um.

.. list-table:: The worst slew net (slew at TT, wire from sign-off's SS extraction)
   :header-rows: 1

   * - figure
     - T14, subchannel 0 (T14S worst)
     - T14, subchannel 1
     - T17, subchannel 1 (T17L worst)
   * - net
     - ``clknet_0__02925_``
     - ``clknet_0__02926_``
     - ``clknet_0__02926_``
   * - driver and its x
     - ``BUFx12f_ASAP7_75t_SL``, 138.0 um
     - ``BUFx24_ASAP7_75t_SL``, 300.1 um
     - ``BUFx16f_ASAP7_75t_SL``, 361.8 um
   * - registers, x
     - 97.1 to 133.9 um
     - 316.0 to 334.7 um
     - 317.4 to 345.5 um
   * - driver to the farthest register, x
     - 40.9 um
     - 34.6 um
     - 44.4 um
   * - routed length
     - 95.5 um
     - 102.6 um
     - 106.2 um
   * - M2, M3, M4, M5, M6, M7 (um)
     - 1.3, 6.6, 11.7, 25.4, 43.6, 6.8
     - 2.9, 9.1, 9.6, 14.9, 44.2, 21.9
     - 1.0, 10.7, 14.1, 16.2, 53.2, 10.9
   * - vias (of them V6)
     - 196 (8)
     - 199 (17)
     - 193 (10)
   * - wire capacitance
     - 13.03 fF (0.137 fF/um)
     - 15.52 fF (0.151 fF/um)
     - 17.39 fF (0.164 fF/um)
   * - resistance to the worst register
     - 827 ohm
     - 674 ohm
     - 1,044 ohm
   * - Elmore delay to it
     - 14.8 ps
     - 13.5 ps
     - 20.3 ps
   * - slew at the driver and at the worst register
     - 27.9 and 49.3 ps
     - 24.0 and 43.3 ps
     - 25.6 and 59.3 ps
   * - same, at SS
     - 55.2 ps
     - 47.4 ps
     - 63.6 ps

The slew is made in the wire. A ``BUFx24_ASAP7_75t_SL`` in place of the
``BUFx16f`` of T17 gives 58.0 ps, and one in place of the ``BUFx12f`` of T14
gives 45.9 ps. The grid's part is small: the net's capacitance per micron is
8% higher than on T14, and the router put half as much of it on M7. On T17 all
eight nets of this kind have a single buffer and read 32.7 to 59.3 ps. On T14
seven had one (31.6 to 49.3 ps), and that of subchannel 4 was split into five
leaves.

Latency
-------

The flow brings every tap to the latest arrival of any tap, the partitions'
registers and the top's, with single delay buffers (Specification, Clocking).
On T17 the top registers of tap 0 came out latest, 36 ps later than the latest
tap of T14 (the flow's own log, SS, placement parasitics):

::

   T14  clock balance tap 2: partition registers at 681.0 ps, 253 top registers 674.2 to 708.5 ps, mean 688.0 ps
   T14  clock balance: target 688.0 ps
   T14  clock balance: 14 delay buffers
   T17  clock balance tap 0: partition registers at 681.4 ps, 253 top registers 703.2 to 741.6 ps, mean 724.0 ps
   T17  clock balance: target 724.0 ps
   T17  clock balance: 24 delay buffers

On the routed layouts the tree below tap 0 of T17 takes 250.6 ps from the tap
to its registers, where the other taps take 149 to 206 ps and the slowest tap
of T14 (tap 2) takes 226.8 ps. Split at the tap and at the register tree's
root, the mean arrival over the 2,028 registers reads:

.. list-table:: Mean clk_dfi arrival at SS, mean of early and late (ps)
   :header-rows: 1

   * - part
     - T14S
     - T17L
     - change
   * - port to tap (trunk)
     - 377.9
     - 388.4
     - +10.5
   * - delay buffers at the tap
     - 52.0
     - 84.9
     - +32.9
   * - tap to register (trees)
     - 184.7
     - 185.0
     - +0.3
   * - total, own timing
     - 614.5
     - 658.3
     - +43.8
   * - sign-off's figure
     - 623.9
     - 667.7
     - +43.8

Three quarters of the rise are the ten extra delay buffers. The trunk is
routed alike in both layouts (2,735.6 and 2,733.8 um, 97% on M6 at y = 108.4
um, the same 33 buffers), so its 10.5 ps come from its capacitance. Sign-off's
extraction gives its 17 nets 389.2 fF on T17 against 359.7 fF on T14 (0.1423
against 0.1315 fF/um). The part to ground and supply rose from 234.5 to 292.6
fF and the coupling fell from 125.2 to 96.5 fF, because the M7 straps now
cover 40% of the area above the trunk, against 10%.

The trunk's nets carry the rule ``clock_trunk`` of twice the width and
spacing, but in both layouts every routed piece of them is written as taper,
at the default width:

::

   - clock_trunk_2_016464 ( clock_trunk_2_016468 Y ) ... + USE SIGNAL + NONDEFAULTRULE clock_trunk
     NEW M6 TAPER ( 892092 108368 ) ( 1003068 * )

The router's log of both layouts gives the reason. It keeps the least width
where a layer's table of allowed widths lacks the rule's, and the kit allows
0.032, 0.16, 0.288, 0.416 and 0.544 um on M6, not 0.064 um. A 111.9 um trunk
segment therefore extracts at about 1,500 ohm (13.3 ohm/um, vias included), as
any default M6 wire. The last segment before each tap reaches the tap buffers
with up to 74.1 ps at TT on T17 (71.8 ps on T14).

Tracks taken by the grid
------------------------

Signals and the clock route on M2 to M7. M7 is vertical, so it carries only
the clock's short vertical pieces. A 32 nm wire needs 72 nm from the 0.544 um
straps, so each strap pair blocks about 22 M7 tracks (0.064 um pitch), which
is 13% of the tracks at a 10.8 um pitch and 51% at 2.7 um.

.. list-table:: M7 tracks per strap pitch, counted on the DEF's track grid and straps
   :header-rows: 1

   * - grid
     - pitch
     - tracks
     - free
     - taken
     - M7 supply metal
   * - T14
     - 10.8 um
     - 168.8
     - 147.2
     - 21.6 (13%)
     - 10%
   * - T17
     - 2.7 um
     - 42.2
     - 20.5
     - 21.7 (51%)
     - 40%

M8 carries no signal at the top, so its straps (56% of the layer on T17, 15%
on T14) take no clock track, and M7 lies between them and the trunk. The
clock's M7 wire fell from 522 to 420 um over all ``clk_dfi`` nets and its V6
cuts from 792 to 605, and the vertical pieces went to M5 and M3. The trees
below the taps kept their mean delay (+0.3 ps), so this move costs nothing
measurable.

Fixes for a later layout
------------------------

* Each buffer that the tree builder adds inside a unit region should join the
  region of its loads before legalization, as the trunk's buffers already do
  (``place_in_region`` in ``flow/lepus_rdp/cts.tcl``). With the driver of
  T17's worst net moved to the centre of its 44 registers, OpenROAD's
  placement estimate with the kit's M6 values gives 27.0 ps instead of 54.7 ps
  (59.3 ps routed), and 30.6 ps instead of 49.4 ps on T14's worst. The same
  change shortens the register trees, whose paths now cross a region from edge
  to edge several times, and with them the balance target that every tap is
  delayed to.
* The trunk's rule should take a width from the layer's table, 0.16 um on M6
  with the 72 nm spacing of wide wires, which takes 5 of the band's 312 M6
  tracks instead of 1. That cuts the trunk's resistance to about a fifth (2.7
  ohm/um). The Elmore delay of the trunk's wire from the port to a tap, about
  115 ps in T17's SS extraction, would fall to about 25 to 35 ps for a wire
  capacitance between unchanged and 1.5 times higher. The buffers' own delay
  on the larger load is not counted in that estimate, and whether the router
  draws the wider wire on its via landings has to be tried.
* The M7 pattern stays. The straps cross the band, so no gap can follow the
  trunk, and the 10 ps that they add is small next to the trunk's resistance.

Not checked
-----------

None of the fixes was built or signed off, and their figures are estimates.
How the M7 and M8 change moves cells in global placement was not traced. Every
build with T17's grid places identically, one with T16's wider M9 straps
included, and so does every build with T14's grid, so the placement is a
repeatable result of the grid. Why tap 0's register tree of T17 came out
slower than the others was not traced further. The fall of hold at FF (+2.8 to
+2.3 ps), the rise of ``clk_apb``'s latency (438 to 476 ps) and the FF corner
were not looked into. Sign-off's slew check counts register clock pins only,
so the tap buffers' inputs at 74.1 ps (TT) are above the registers' limit and
no check looks at them.
