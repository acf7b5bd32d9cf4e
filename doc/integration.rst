Integration
===========

Lepus-RDP is delivered as one hard block, ``lepus_rdp``, of
1,782.378 x 118.260 um on ASAP7, with eight copies of the hardened partition
``rdp_subch`` (213.354 x 93.960 um) in a row along its south edge. The analog
slices abut the south edge and the memory controller's DFI connects at the
north edge. A processor with twelve channels places three blocks. The ports
and registers are defined in the Interface chapter, and the floorplan and
budgets in the Specification.

Release 1.6 lays both levels out again from the RTL of four changes. Change 1
fixes the APB interface's answer after a short APB reset pulse (Design
review, DR-29) and makes ``apb_penable`` an input that is read. Change 2 lets
a disabled subchannel deliver every accepted burst whole (DR-30). Change 3
corrects the partition's gate enable at a rank switch and its training
updates (DR-34 to DR-36). Change 4 keeps the preamble search off a burst that
follows another within two idle window phases (DR-37). Both levels keep the outlines, pin placement, port
strip and supply grid of release 1.1, and the partition's timing views follow
its port budgets of the Specification (Timing budgets). The netlists, GDS,
parasitics and timing views of both levels are new.

Placement and keep-outs
-----------------------

The partitions stand 4.32 um above the south edge, in R0, at
x = 1.296 + 223.776k um for subchannel k. Channels of 10.422 um separate them,
and 1.296 um remain at each end. Above them a band of 70 rows (18.90 um) holds
the read decoders, register blocks, APB interface, crossings and clock trunk,
and a 1.08 um margin follows up to the north edge.

.. list-table::
   :header-rows: 1

   * - area
     - extent
     - content
   * - port strip
     - the 4.32 um under the partitions, along the whole south edge
     - analog port buffers in five rows (1.35 um) above an empty row on the
       die's edge, and an M6 supply pair above the buffers
   * - partitions
     - 213.354 x 93.960 um each, with a 1.08 um halo
     - no top cells, and no top wiring on M1 to M6
   * - channels
     - 10.422 um between partitions, from the port strip to the band
     - no cells
   * - band
     - the top 19.98 um
     - the top's logic, the DFI and scan port buffers in its top rows, and
       ten groups of spare cells in the row at 30% of its height

Each group holds two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an AO22x1 and two SDFHx1, with a tie cell that holds their inputs low.
Change 2 uses an INVx2, a NAND2x1, the AOI21x1, the OAI21x1 and the AO22x1 of
each subchannel's group, so 80 of the 120 spare cells stay free: seven in each
subchannel's group and all twelve in each of the two groups at the APB
interface.

The top's abstract obstructs M1 to M9 over the whole outline, so no wiring of
the chip may cross the block. Its signal pins are on M5 at the north and
south edges, and its supply pins are the M9 straps that the bumps land on.

Pins
----

Every signal pin stands on an M5 track (0.048 um pitch) with at least one free
track to the next pin, so pins are at least 0.096 um apart. The partitions'
origins fall on a 0.432 um grid, where sites and M5 tracks meet, so each
partition pin lies on a track of the top.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - south
     - 9,120 ``ana_``
     - each pin directly below the partition pin that it meets, on the same
       track, so the pins of a nibble (114) share a 20.9 um slot of their
       partition's width
   * - north, over partition k
     - 361 DFI and 16 scan
     - read data, valids and scan pins directly above the partition pins
       they meet. The read commands (``dfi_rddata_en``, ``dfi_rddata_cs``,
       ``dfi_init_complete``) spread over the partition's width less 2 um at
       each side.
   * - north, centre
     - 99 clock, reset and APB
     - ``clk_dfi`` at x = 891.2 um, the APB inputs, ``clk_apb``, both resets
       and ``scan_en`` in the 30 um west of it, the APB outputs in the 30 um
       east of it
   * - north, spread
     - 10 scan
     - chains 64 to 67 each over a quarter of the edge, chain 68 at the
       centre
   * - east and west
     - none
     -

Analog slices
-------------

The slices abut the south edge, each nibble's slice under that nibble's
pins, with every slice pin directly below its partition pin on M5. Between
them the top has one buffer for each port that switches, in the port strip.
The slice and the block share these rules:

* The samples that the slice presents in a cycle are taken with the codes that
  the block drives in that same cycle (trim, strobe delay, gate code and gate
  enable).
* Strobe and data samples are taken on one grid that ``ana_dqs_delay``
  positions at 256 codes a UI. A code one step higher places the grid
  1/256 UI earlier. The phase loop relies on this sense, because it lowers the
  code when the strobe edges fall late in their UI, and it adds one to the
  lanes' alignment codes when it takes 256 codes off at a UI wrap.
* ``ana_gate_code`` bits 7..6 give the coarse gate position in phases
  (0 to 3) and bits 5..0 the fine position in eighths of a sample.
* Inputs and outputs have 320 ps outside each cycle, counted from the mean
  clock arrival at the port registers.

The codes that the slices see during and after reset are given in Interface,
Reset and fill.

Supply
------

The block sits under the processor's bump field. Its supply enters only
through the M9 straps, which are its power pins and carry power alone, as do
the M8 straps below them. The grid steps down as follows:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - joins
   * - M9
     - 1.6 um, vertical, over the core's height. VSS centred at
       x = 11.296 + 50j um (36 straps), VDD at x = 36.296 + 50j um (35).
     - the bumps, and M8 below
   * - M8
     - 2.0 um, horizontal, a VDD and VSS pair every 7.2 um
     - M7
   * - M7
     - 0.544 um, vertical, a pair every 2.7 um over the whole die
     - each partition's M6 power pins, with vias wherever an M7 strap crosses
       an M6 strap of its net, and the top's own M6 in the band and the port
       strip
   * - M6, partition
     - 0.288 um, horizontal, a pair every 5.4 um (17 of each net), the
       partition's power pins
     - the partition's M5 straps (2.7 um apart) and through them its M1 and
       M2 rails

The IR figures of both levels rest on this bump assumption:

* VDD and VSS bumps are 16 um across at a 50 um pitch and land on the block's
  M9 straps of their own net.
* Each bump feeds its M9 strap over its whole pad, not at one point.
* The block's IR runs put one bump of each net on every M9 strap of that
  net, in rows at y = 27.5 um and 77.5 um, 70 VDD and 72 VSS bumps in all.
  Each pad feeds its strap at five points spread over its 16 um.

A bump map that puts fewer bumps over the block, or feeds the straps at one
point, invalidates the IR figures. The integrator must supply the real map so
that the IR runs can use it as their sources.

The static drop of 2% per rail is shared between the levels. The partition's
share is counted from its M6 pins and the top's from the bumps to the
partitions' pins.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, worst rail (estimates)
     - run
   * - partition, sign-off
     - 0.3% (2.1 mV)
     - 0.178% (VDD), met
     - F5
   * - top, sign-off
     - 1.7% (11.9 mV)
     - 1.343% (VSS), met
     - T18S (1.341% on T17L)
   * - top, own grid analysis with each partition spread over its pins
     - 1.7% (11.9 mV)
     - 0.482% (VDD), met
     - ``make ir-grid`` on T18
   * - both levels
     - 2%
     - 1.510% (VSS), met
     - ``make ir-sum`` on F7 and T18S

The top's sign-off check gives each partition the 30.5 mW of F5 and draws it
from one terminal tied to the partition's 17 straps of each net at its centre
line. The top's M7 straps every 2.7 um and its M8 straps every 7.2 um keep the
drop from there to the bumps within the share. ``make ir-grid`` solves the
routed top with the router's own analysis and spreads each partition's current
over the nodes of its supply straps, as a cross-check. Drawn over the
partition's straps rather than from the centre line, the same current drops
less in the top's grid (0.482% against 1.329% on VDD on T18).

Clocks
------

``clk_dfi`` runs at 1,100 MHz (909 ps) and ``clk_apb`` at 100 MHz. The two
are asynchronous. In shift mode both run at 10 ns. The block is timed with
no source latency at its pins, 5% OCV, and an uncertainty of 30 ps for setup
and 8 ps for hold on both clocks. Jitter or skew at the pins beyond that
uncertainty is not covered by the block's timing.

Inside the partition one tree serves every register and the three macros. Its
insertion delay, from the partition's ``clk_dfi`` pin to its registers, is
given in each Liberty view as a shortest and a longest clock path.

.. list-table:: Partition clock insertion delay, rising edge at a 20 ps pin slew (P8)
   :header-rows: 1

   * - corner
     - view
     - shortest
     - longest
     - midway
   * - SS, 0.63 V, 100 C
     - ``rdp_subch_slow.lib``
     - 165.1 ps
     - 197.1 ps
     - 181.1 ps
   * - TT, 0.70 V, 25 C
     - ``rdp_subch_typical.lib``
     - 123.1 ps
     - 148.0 ps
     - 135.5 ps
   * - FF, 0.77 V, 0 C
     - ``rdp_subch_fast.lib``
     - 97.7 ps
     - 119.7 ps
     - 108.7 ps

The partition's own sign-off reads a mean clock arrival at its port registers
of 205.4 ps at SS, 148.5 ps at TT and 116.9 ps at FF (F5).

The top balances at the slow corner alone, against the midway figure, because
its port budgets count from the mean clock arrival. It drives each partition
pin from its own buffer at a trunk tap above the partition, and the top's
registers of that subchannel from a second buffer at the same tap. Delay
buffers of about 33 ps each at SS are then added in front of a tap's register
tree or its partition pin, until each side is no more than 8 ps short of one
target, the latest arrival over all taps, with the partitions 12 ps ahead of
the top's registers. The 36 DFI command capture registers of each decoder
hang on a leaf of their own at the tap's input and stand about 90 ps ahead of
the top's other registers (Specification, Hold on port paths). The routed top
of release 1.3 reads a clock latency of 596 ps at SS, a worst register clock
slew of 35.0 ps at TT against the limit of 60 ps, and no clock network pin
over 60 ps at any corner (T18S and ``make clock-slew``). Release 1.2's top
read 668 ps and 59.3 ps (E1L).

Reset
-----

Both resets are asynchronous at the pins and active low. The block needs this
sequence:

#. With both clocks running, ``rst_dfi_n`` and ``rst_apb_n`` are held low for
   at least 4 cycles of their own clocks.
#. After release each domain leaves reset five cycles of its own clock after
   its pin rises, or one cycle more or less where the pin changes close to a
   clock edge.
#. Each partition writes its fill entry to all 64 rank-store entries and
   raises ``sts_ready`` 69 ``clk_dfi`` cycles after the pin rose. Until then
   reads are dropped and subchannel accesses end with an error.
#. Software waits for the subchannel's bit in READY, writes CTRL and loads or
   trains the rank entries. A CTRL write with enable 1 that reaches the
   disabled subchannel's register block in cycle w (Interface, Disabling a
   subchannel) accepts bursts presented from cycle w+1 and raises
   ``dfi_init_complete`` in cycle w+3. Bursts presented before w+1 are
   dropped and set ``dropped_read``. A controller presents none before
   ``dfi_init_complete`` is high.

A reset of the DFI domain alone clears the configuration and every trained
code and refills the rank store, so steps 3 and 4 follow it again. Software
can save the entries before it and restore them after it. A reset of the APB
domain alone leaves traffic and configuration in place, and the answer to an
access outstanding across it is lost. Interface, Resets gives both cases cycle
by cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops a chain
     - top pins
   * - 0 to 63, 8k+j is chain j of partition k
     - partition
     - ``clk_dfi``
     - 890 or 891 (P8)
     - above the partition's own ``scan_in[j]`` and ``scan_out[j]``
   * - 64 to 67
     - top
     - ``clk_dfi``
     - 507 (T18)
     - one over each quarter of the north edge
   * - 68
     - top
     - ``clk_apb``
     - 457 (T18)
     - at the centre of the north edge

The partition chains pass from the top's pins to the partition's through port
buffers in the band, with no top flop on them. The 20 spare scan flops of the
spare cell groups are on no chain. In shift mode ``scan_en`` is
high, both clocks run at 10 ns and both resets are held high, as the scan
check holds them. No scan description file is written. The chains are traced
from the routed netlists, as ``make scan-sim`` does before it shifts every
chain of both levels.

Read latency and phases
-----------------------

The read latency RL is programmed in CTRL from 8 to 18 cycles, which gives the
partition a lead of RL-2, 6 to 16 cycles. For a burst whose first phase is on
``dfi_rddata_en`` in cycle t, the data is on ``dfi_rddata`` in cycle
t + RL + 7 + V, so the DFI read latency is RL + 7 + V cycles. With the planned
window of 16 UI (V = 2) that is RL + 9, from 17 to 27 cycles. RL must be chosen
so that every lane's first beat reaches ``ana_dq_sample`` between 8V-W+1 and
8V UI after the zero-offset position, which is 1 to 16 UI for W = 16. The
zero-offset position and the code that each lane needs are given in
Interface, Read path.

A burst is BL16 and may start on any of the four phases. ``dfi_rddata`` is
lane-major within each subchannel. Lane i holds bits 8i+7..8i, and phase p of
the lane is bits 8i+2p+1..8i+2p. Bit 2i+u of the subchannel's DFI phase word p
is therefore bit 8i+2p+u of ``dfi_rddata``, for lane i and u of 0 or 1. This
mapping is pure wiring at the controller and needs no logic.
``dfi_rddata_valid`` has one bit per phase.

Traffic rules
-------------

The memory controller must keep the rules of Interface, Traffic rules. In
short, bursts come in order, their first phases are at least 8 phases apart,
and at least 20 phases apart when the tag changes. The tag is {FSP, rank}, so
a change of set point counts as a change of tag. A CTRL write with enable 1
to a disabled subchannel accepts bursts presented from cycle w+1, where w is
the cycle in which the write reaches the register block, and raises
``dfi_init_complete`` in cycle w+3. Bursts presented before w+1 are dropped
and set ``dropped_read`` in STATUS. The controller presents none before
``dfi_init_complete`` is high. A CTRL write that disables a subchannel lowers
``dfi_init_complete`` two cycles after it reaches the register block, and
every read sent while it
was high is delivered whole. The controller stops sending reads once it is
low, because a read sent after that is delivered or dropped depending on what
the decoder still holds (Interface, Disabling a subchannel).

Registers
---------

The APB address map, the interface registers and the subchannel registers are
given in Interface, Registers. The interface registers are at 0, subchannel k
at (k+1) x 0x4000 with its rank store from offset 0x2000, and the rest of the
18-bit space ends with an error. Only one access is outstanding at a time.
Software disables a subchannel with track_en and train_en low, changes the
gains with both low, clears STATUS only while no event can arise, and clears
track_en before it saves a rank-store entry (Interface, Subchannel registers
and Rank-store access; Design review, DR-31 to DR-33).

Hand-off views
--------------

``make views`` (and plain ``make``) builds every view of both levels into
``build/LEVEL/views/``, where LEVEL is ``rdp_subch`` or ``lepus_rdp``. The
targets ``rdp_subch-views`` and ``lepus_rdp-views`` build one level.

.. list-table::
   :header-rows: 1

   * - view
     - corner or mode
     - file in ``build/LEVEL/views/``
   * - GDS (the top's with the partitions' GDS merged in)
     -
     - ``LEVEL.gds``, a link to the last stage's GDS (``build/rdp_subch/final.gds``,
       ``build/lepus_rdp/eco1.gds``)
   * - LEF abstract
     -
     - ``LEVEL.lef``
   * - routed netlist, without taps and fillers
     -
     - ``LEVEL.v``
   * - Liberty timing view
     - SS, TT, FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - SPEF
     - SS, TT, FF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - SDC
     - functional, shift
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``

Each Liberty view is written in a session with its corner alone, from the
constraints without the driving cell, with ``scan_en`` timed as a port. The
top's views are timed on the partition's views of the same corner. The kit has
a single extraction rule set, so the three SPEF files of a level differ only
in rounding. The SDC files are the constraints as the router read them on the
routed database at SS, with propagated clocks and the port delays counted
from the registers' mean clock arrival on the extracted wires, so they name
that register's clock pin and need the routed netlist.

The GDS of both levels holds each ``fakeram7_64x256`` as its LEF pins only,
because the kit ships no layout of the macro. The SRAM's own layout must be
merged in before tape-out, and DRC and LVS have seen only its pins. The
script that builds the approved cell list from the kit, and the check of a
routed netlist against that list, are delivered with the views.

Estimates
---------

The ``fakeram7_64x256`` model has a typical timing view only. The partition's
constraints apply it at every corner with a 10% derate either way, and power
counts each macro at 2.5 mW. These figures rest on that model and are
estimates:

* the partition's slack across the macros, and with it the slack of F6
  (setup +36.0 ps at SS, hold +8.2 ps at FF),
* the prefetch path (Specification, Swap path),
* the hold buffers at the macro inputs, which answer the model's 50 ps of
  hold,
* the partition's power (30.5 mW, F6 and F7) and the top's (250.3 mW, T18S;
  249.8 mW on E1L), and every static-drop figure above,
* flat timing of both levels (``make flat-timing`` on P9 and T18), which links
  the partition's netlist with the same model.

The top's own sign-off times the partitions through their timing views and
draws each one's current from a terminal on its centre line, so its slack into
the partitions and its drop at their supply nodes also rest on the partition's
abstract. ``make
ir-grid`` spreads each partition's current evenly over its pin nodes, which is
a model of the abstract as well, so its drops are estimates for that reason
too.

The integrator provides
-----------------------

* ``clk_dfi`` and ``clk_apb`` at the north-edge centre pins, within the
  uncertainty given under Clocks,
* the reset sequence given under Reset,
* the bump map over the block, as given under Supply,
* the layout of the ``fakeram7_64x256`` macro for the merged GDS,
* the analog slices, abutted and pin-aligned as given under Analog slices,
* a memory controller that keeps the traffic rules and programs RL.
