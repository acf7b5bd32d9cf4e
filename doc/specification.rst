Specification
=============

Lepus-RDP is the read-path strobe tracker of a four-channel DDR5-8800 PHY.
It takes the deserialized read data and the oversampled strobes from the
analog slices, tracks every strobe's phase in the background, aligns every
lane and returns DFI read data. It drives the per-bit trim, strobe delay and
gate codes back to the slices and keeps them for every rank and frequency set
point. A processor with twelve DDR5 channels carries three of these blocks.
The block is built on ASAP7 with the yield-approved cell list and runs its DFI
clock at 1,100 MHz.

The ports, the registers and the behaviour cycle by cycle are defined in the
Interface chapter and are not repeated here.

Design
------

Levels
~~~~~~

The design has two levels. The partition ``rdp_subch`` serves one DDR5
subchannel of 40 DQ lanes and ten x4 strobes, with up to eight ranks on two
DIMMs. It is hardened once. The top ``lepus_rdp`` places it eight times in one
row along the analog edge and adds the read-command decoders, the register
blocks, the APB4 interface and the clock-domain crossings.

The DFI runs at a ratio of 1:4. A ``clk_dfi`` cycle carries four phases of
2 UI, so a lane delivers 8 bits and a strobe 32 samples a cycle. Each
subchannel returns one 320-bit word a cycle, which gives the block
8 x 320 bit x 1.1 GHz = 2,816 Gb/s.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contains
     - clocks
   * - top
     - ``lepus_rdp``
     - eight partitions, eight read decoders, eight register blocks, the APB
       interface and the crossings
     - ``clk_dfi``, ``clk_apb``
   * - partition
     - ``rdp_subch``
     - five units and three ``fakeram7_64x256`` macros
     - ``clk_dfi``

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - function
   * - edge detection
     - ``rdp_edge_detect``
     - 10
     - filters a nibble's 32 strobe samples with the last sample of the
       previous cycle and gives the edge position in each UI
   * - preamble detection
     - ``rdp_preamble``
     - 10
     - matches the read preamble inside the nibble's window and moves its gate
       code
   * - phase loop
     - ``rdp_phase_loop``
     - 10
     - second-order loop from the edge positions to the strobe delay code,
       with UI wraps
   * - trim and alignment
     - ``rdp_align``
     - 1
     - forwards the trim codes, aligns each lane within ``ALIGN_WINDOW_UI`` UI
       and qualifies the output with the gate
   * - rank store
     - ``rdp_rank_store``
     - 1
     - 64 entries of 768 bits in three macros behind ``rdp_sram``, the change
       queue, the active state, the shadow and the write-back buffer
   * - clock gates
     - ``rdp_clock_gate``
     - per register group
     - ASAP7 ICG cell with its test enable on ``scan_en``

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - place
   * - read decoder, one per subchannel
     - ``rdp_read_decode``
     - ``clk_dfi``
     - band, above its partition
   * - register block, one per subchannel
     - ``rdp_subch_regs``
     - ``clk_dfi``
     - band, above its partition
   * - APB4 interface
     - ``rdp_apb_if``
     - ``clk_apb``
     - centre of the band
   * - crossings
     - ``rdp_cdc_handshake``, ``rdp_sync``, ``rdp_reset_sync``
     - both
     - beside each register block, and at the reset pins
   * - partitions
     - ``rdp_subch`` x8
     - ``clk_dfi``
     - south row

The configuration and status of a subchannel live only in its register
block, in the DFI domain. The APB interface reaches a register block through
a four-phase request and acknowledge handshake.

Data flow
---------

Read data enters at the south edge. The 320 bits of ``ana_dq_sample`` are
registered in the port register, which is the newest word of each lane's
history. ``rdp_align`` picks each lane's aligned word from that history in two
mux stages in the south band. The word then crosses the macro row to the
output register in the north band, which drives ``dfi_rddata`` and forces the
bits of inactive phases to zero.

The strobe samples go from their port register to edge detection and then to
the nibble's phase loop. The loop writes the new delay code, and the new
integrator, to every copy of rank state that holds the nibble's tag. The
active state drives ``ana_dqs_delay`` directly. Preamble detection reads the
same filtered samples and writes the gate code in the same way.

The read decoder at the top announces each burst with its tag and lead. A
change of tag enters the change queue. The rank store prefetches the entry
into the shadow, swaps each nibble at its own edge and writes the outgoing
rank back to the macros. Register accesses reach the macros through the
``mem_`` port in the cycles that the rank switch leaves free.

Read path
~~~~~~~~~

A lane's aligned word at code d is taken from stream position 8m-d. With
d = 8a + e (e from 0 to 7), its bits lie in history words a and a+1 back. The
path has these registers:

#. The port register holds history word 0. V further words of history follow
   it, where V = ceil((W-1)/8).
#. Stage 1 selects, for each lane, the two adjacent words a and a+1.
#. Stage 2 shifts those 16 bits by e down to 8 bits.
#. The output register drives ``dfi_rddata`` with the phases whose valid is
   low forced to zero, and ``dfi_rddata_valid`` from ``cmd_gate`` delayed by
   7+V cycles.

The newest bit passes four registers, so it is on ``dfi_rddata`` four cycles
after it was on ``ana_dq_sample``. The oldest bit waits V more cycles in the
history. Which code applies to which word is given in Interface, Read path.
``rdp_align`` holds its own copy of the codes for that purpose, because the
active state changes at the swap while the outgoing rank's last words are
still in the stages.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_WINDOW_UI`` (W)
     - V
     - longest path, pin to pin
     - data after ``dfi_rddata_en``
     - history flops
   * - 12 to 17
     - 2
     - 6 cycles
     - RL+9 cycles
     - 640
   * - 18 to 24
     - 3
     - 7 cycles
     - RL+10 cycles
     - 960

The planned value is 16, so the read path is 6 cycles against the 8 allowed
and the DFI data follows the first phase on ``dfi_rddata_en`` by RL+9 cycles.
The window moves the size through V alone. Going from 17 to 18 UI adds one
history word and widens stage 1 from three to four inputs on all 320 bits.
The align field stays at 5 bits a lane, which covers 24 UI.

Phase loop
~~~~~~~~~~

The loop has four steps from the pins to the code.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - strobe samples on ``ana_dqs_sample``, registered at the end of c
   * - c+1
     - majority filter, transition vector and edge positions
   * - c+2
     - phase error e and edge count n
   * - c+3
     - integrator, delta, new code and wrap decision from the values held for
       the tag, written at the end of c+3 to every copy that holds it
   * - c+4
     - new code on ``ana_dqs_delay``

The arithmetic is in the last step on purpose. It reads the copy's values in
the cycle of the write, so updates from consecutive cycles build on each
other. The four-cycle loop latency fixes the write-back point below.

Rank switch
-----------

The state copies, the change queue, the swap, the prefetch and the write-back
are defined in Interface, Rank switch. This section derives their timing.

Swap timing
~~~~~~~~~~~

Let T be the cycle in which the new rank's first phase is on ``cmd_gate``, p
that phase, and a and b the coarse gate positions of nibble k (0 to 3 phases)
in the outgoing and the new rank. The nibble's window is ``cmd_gate`` delayed
by 12 phases and the position in use, a until the swap and b after it. Bursts
of different tags start at least 20 phases apart, so the old rank's last phase
on ``cmd_gate`` is at absolute phase 4T+p-13 or earlier. Its last window phase
is then at 4T+p-1+a, in cycle T+1 at the latest, and the new rank's window
starts at 4T+p+12+b, in cycle T+3 or T+4. The nibble therefore swaps at the
end of

  x = T + ceil((p + a) / 4)

at the tightest interval. A longer interval can only move x earlier, to T at
the earliest, because x is the first cycle from T on in which the window is
inactive. The new codes are on the pins in x+1. That is at most two cycles
after the nibble's last beat of the old rank, within the 3 allowed. It is at
least one cycle before the new rank's first window cycle, except where
p + a >= 5 and p + b <= 3 ((a, b, p) = (3, 0, 2), (3, 1, 2), (2, 0, 3) and
(3, 0, 3)). There the codes reach the pins at the start of the first window
cycle, ahead of its first window phase (phase 2 or 3). The gate enable of
cycle x gives the window phases of x+1 and is formed with b (Interface, Nibble
window), so the new rank's gate opens with its first phase in every case.

The last loop update of the old rank comes from its last window cycle, x-1 or
earlier, and lands at the end of x+2. The write-back of the outgoing rank is
made at the end of x_last + 3, where x_last is the last nibble's swap, so it
holds every update.

Macro port
~~~~~~~~~~

The three macros share one port schedule. The prefetch of the next change
reads the macros in x_last + 1, or copies the write-back buffer, and loads the
shadow at the end of x_last + 2. The write-back uses the port in x_last + 3.
The next change is already queued in x_last + 1, because its pulse comes at
least 6 cycles before its T' >= T+5. Its first swap is at x'_first >= T+5 >=
x_last + 3 and its prefetch at x'_last + 1 >= x_last + 4. Prefetch and
write-back therefore never share a port cycle, and the write-back is never
later than the next reload of the buffer. When x'_first = x_last + 3, the
write-back takes the buffer's contents before that edge and the reload
replaces them at it. In every 5-cycle interval the rank switch uses two port
cycles and register accesses get the other three.

The coarse position is limited to one cycle (bits 7..6 of the gate code), and
bits 5..0 place the analog gate within the phase. With this limit the swaps of
one change lie within two adjacent cycles, and every swap precedes the new
rank's first window cycle whatever the two ranks' positions are. Design
review DR-14 gives the cases that a wider range breaks.

Cycle tables
~~~~~~~~~~~~

All cycles are relative to T of the change named. "End of x" means the rising
edge that ends cycle x. The first table is one nibble at the tightest interval,
with the same coarse position c_k in both ranks.

.. list-table:: Swap of one nibble, bursts 20 phases apart
   :header-rows: 1

   * - p
     - c_k
     - last window cycle of old rank
     - swap at end of
     - new codes on pins
     - last old loop update at end of
     - first window cycle of new rank
     - ``ana_gate_en`` high from
   * - 0
     - 0
     - T-1
     - T
     - T+1
     - T+2
     - T+3
     - T+2
   * - 0
     - 3
     - T
     - T+1
     - T+2
     - T+3
     - T+3
     - T+2
   * - 1
     - 0
     - T
     - T+1
     - T+2
     - T+3
     - T+3
     - T+2
   * - 1
     - 3
     - T
     - T+1
     - T+2
     - T+3
     - T+4
     - T+3
   * - 2
     - 0
     - T
     - T+1
     - T+2
     - T+3
     - T+3
     - T+2
   * - 2
     - 3
     - T+1
     - T+2
     - T+3
     - T+4
     - T+4
     - T+3
   * - 3
     - 0
     - T
     - T+1
     - T+2
     - T+3
     - T+3
     - T+2
   * - 3
     - 3
     - T+1
     - T+2
     - T+3
     - T+4
     - T+4
     - T+3

With different positions the swap follows the outgoing rank's position and
the first window cycle the new rank's, by the formulas above, and
``ana_gate_en`` is high from the cycle before the new rank's first window
cycle.

The next table is back-to-back changes A to B to C at the 5-cycle interval. B
has its first phase on phase p of cycle T and C on phase p of cycle T+5. The
partition has nibbles at coarse positions 0 and 3, so the first swap of a
change is that of a position-0 nibble and the last that of a position-3
nibble. The rows for a partition with every nibble at one position follow from
the first table.

.. list-table:: A to B to C at the 5-cycle interval, nibbles at 0 and 3
   :header-rows: 1

   * - p
     - swaps to B, end of
     - macro read for C
     - shadow holds C from end of
     - write-back of A, end of
     - swaps to C, end of
     - write-back of B, end of
     - free port cycles
   * - 0
     - T, T+1
     - T+2
     - T+3
     - T+4
     - T+5, T+6
     - T+9
     - T+3, T+5, T+6
   * - 1
     - T+1, T+1
     - T+2
     - T+3
     - T+4
     - T+6, T+6
     - T+9
     - T+3, T+5, T+6
   * - 2
     - T+1, T+2
     - T+3
     - T+4
     - T+5
     - T+6, T+7
     - T+10
     - T+4, T+6, T+7
   * - 3
     - T+1, T+2
     - T+3
     - T+4
     - T+5
     - T+6, T+7
     - T+10
     - T+4, T+6, T+7

For A to B to A the swaps fall in the same cycles. The write-back buffer holds
A after B's last swap, so the prefetch copies it into the shadow at the end of
x_last + 2 and reads no macro. A's last loop updates land in the buffer up to
that same edge and reach the shadow, since a load is made before a write at
one edge.

.. list-table:: A to B to A at the 5-cycle interval, nibbles at 0 and 3
   :header-rows: 1

   * - p
     - swaps to B, end of
     - shadow copied from buffer, end of
     - write-back of A, end of
     - swaps back to A, end of
     - free port cycles
   * - 0
     - T, T+1
     - T+3
     - T+4
     - T+5, T+6
     - T+2, T+3, T+5, T+6
   * - 1
     - T+1, T+1
     - T+3
     - T+4
     - T+6, T+6
     - T+2, T+3, T+5, T+6
   * - 2
     - T+1, T+2
     - T+4
     - T+5
     - T+6, T+7
     - T+3, T+4, T+6, T+7
   * - 3
     - T+1, T+2
     - T+4
     - T+5
     - T+6, T+7
     - T+3, T+4, T+6, T+7

The last table covers the remaining cases. A pulse in cycle t enters the queue
at the end of t, so its prefetch comes no earlier than t+1.

.. list-table:: Other rank-switch cases
   :header-rows: 1

   * - case
     - cycles
   * - switch right after reset
     - The fill ends and ``sts_ready`` rises in cycle R. The first pulse with
       a tag other than 0 comes in cycle t >= R, with T = t + lead. The macros
       are read in t+1 and the shadow is loaded at the end of t+2. No window
       is active, so every nibble swaps at the end of T for every p and c_k,
       and the new codes are on the pins in T+1. The fill entry of tag 0 is
       written back at the end of T+3. The new rank's first window cycle is
       T+3 for p + c_k <= 3 (p = 0 to 3 at 0, p = 0 at 3) and T+4 otherwise.
   * - FSP change
     - A change of the FSP field gives the same rank a new tag, so the first
       read after it is a rank change. At the tightest interval it follows the
       A to B table. When the old set point's last phase on ``cmd_gate`` is
       16 or more phases before cycle T begins, every nibble swaps at the end
       of T, as after reset. Entries of the old set point stay in the macros.
   * - queue at the longest lead
     - Changes at T, T+5, T+10 and T+15 are announced with lead 16 in cycles
       T-16, T-11, T-6 and T-1. From the end of T-1 the queue holds four. The
       change at T leaves at the end of its last swap, T+1 for p = 0 and 1 and
       T+2 for p = 2 and 3 with nibbles at 0 and 3 (the first table gives the
       other cases). The next pulse comes in T+4 and finds three, so the queue
       of four never overflows.

Clocking
--------

``clk_dfi`` enters at the centre of the top's north edge. The top builds a
balanced trunk along the band with one tap above each partition's clock pin,
the centre of the partition's north edge. The taps are 223.776 um apart, so
the trunk is a binary tree with branches of 447.6 um, 223.8 um and 111.9 um,
cut into equal segments of 111.9 um, and every tap is 783 um of trunk from the
root. In release 1.3 the last level also has a repeater on each side, so that
each trunk buffer below it drives one tap's two inputs and no more. The trunk
has 41 buffers, all ``BUFx24_ASAP7_75t_L``, and its wires take a rule of
0.16 um width and 72 nm spacing on M6, the layer's next drawable width after
the least one. The trunk nets are planned on M6, with M5 for their drops,
so that the router keeps every segment on the wide rule. Its cells are fixed after legalization, because every
picosecond of trunk is derated against the partitions' port budgets. Each tap
has two buffers, one for the partition pin alone and one for the top's
registers nearest to it, which include the read decoder and register block
above the partition.

The tree builder grows the trees below the taps. Each of its buffers whose
registers all stand in one unit region joins that region and moves to the
centre of its loads before legalization, leaves first, so that no leaf is
pushed to a region's edge away from its registers.

The top balances each tap to the partition's clock latency, which it reads
from the partition's slow timing view (181.1 ps at a 20 ps pin slew, P9). The
target is the latest arrival over all taps, either a partition pin's arrival
plus that latency and a lead of 12 ps, or the mean arrival of a tap's
registers. Delay buffers go in front of a tap's register tree or its partition
pin until that side is within 8 ps of the target, so the partitions' registers
stand about 12 ps ahead of the top's.

The DFI command capture registers of each decoder (36) are the exception. They
hang on a leaf of their own at the tap's input, with delay buffers in front of
it until they stand 85 ps ahead of the target at SS, which leaves them about
90 ps ahead of the top's other registers once routed (92.7 ps on T18). Hold on
port paths gives the reason.

Inside the partition, one register tree drives every flop and the three
macros' clock pins. There is no separate macro tree, so the prefetch and
write-back paths see only local skew. Clock gates are ASAP7 ICG cells behind
``rdp_clock_gate``, with the test enable on ``scan_en``. They gate the shadow,
the write-back buffer, each nibble's loop and preamble state and the
alignment code copy. The read path's registers load every cycle and are not
gated.

``clk_apb`` also enters at the north edge centre. One tree along the band
serves the APB interface and the APB halves of the eight handshakes. Its root
buffer stands at the port, its buffers are ``BUFx16f_ASAP7_75t_L``, and each
of its branches that is longer than 100 um gets a repeater halfway. The two
clocks are asynchronous and meet only in ``rdp_cdc_handshake`` and
``rdp_sync``.

Release 1.3's constraints limit the transition at every pin of both clock
networks to 60 ps (``set_max_transition -clock_path``). The figure holds at
every corner, so it binds at SS, where the tree's edges are about 7% slower
than at TT, the corner that sign-off reads the registers' 60 ps limit at. The
flow repairs to it, and the check ``make clock-slew`` holds every pin to it
at each corner and to 54 ps at TT.

Reset
-----

``rst_dfi_n`` is synchronized once, by ``rdp_reset_sync`` beside its pin,
and distributed as a pipelined synchronous reset of equal depth. The pipeline
has a stage for each half of the row at its quarter point, a stage above each
partition, and a last stage at the input of every unit, the partitions'
port registers included. Every reset flop of the DFI domain is therefore three
stages behind the synchronizer, and the whole domain leaves reset in the same
cycle. The longest stage spans about 450 um of the band, well within a
cycle. Scan flops have no asynchronous reset.

The pulse must last at least 4 ``clk_dfi`` cycles with the clock running,
because the synchronizer samples the reset level and a shorter pulse can be
missed. After release each partition fills all 64 entries and then raises
``sts_ready``. Until then everything in the subchannel counts as reset, as
given in Interface, Resets.

``rst_apb_n`` has its own ``rdp_reset_sync`` and resets only the APB
interface and the APB halves of the handshakes. The DFI domain carries on.

Scan
----

Each partition has 8 chains on ``clk_dfi``, of 890 or 891 flops in P8. They
are stitched by location in eight columns of equal flop count, each starting
and ending at its scan pins on the north edge. The top passes the 64 partition
chains through to its pins above each partition and adds four ``clk_dfi``
chains for its own flops (507 each) and one ``clk_apb`` chain (457 since
release 1.2). The top's chains span a quarter of the die or all of it, so
release 1.3 walks each in strips 20 um wide, south and north in turn, where
the columns of the partition's order would cross the whole span at every step.
The DFI command capture registers, clocked apart, follow one another in their
chain. No chain mixes clocks and none ends on the first stage of a
synchronizer.
``scan_en`` is distributed on a buffer tree at both levels, and in shift mode
both clock ports run at 10 ns.

Floorplan
---------

The outlines of both levels follow from the planned size and are derived in
RTL freeze and outline. The positions below are those of the layouts P8 and
T14, as their flow logs give them.

Partition
~~~~~~~~~

A ``fakeram7_64x256`` is 33.25 x 46.8 um, so the three macros take 4,668 um2
of the 19,388 um2 core. The height is divided into three bands, with the macro
row moved up so that the per-nibble logic has room. The flow asks for a north
band of 6 um and puts the macros' lower edge on a multiple of 2.16 um, where
rows (0.27 um) and M4 tracks (0.048 um) meet, so that every macro pin lies on
track. That leaves the bands below.

.. list-table:: Bands of P8
   :header-rows: 1

   * - band
     - from y
     - height
     - holds
   * - north
     - 87.84 um
     - 5.04 um
     - DFI output registers under their pins, ``cmd_``, ``cfg_``, ``sts_`` and
       ``mem_`` port registers
   * - macro row
     - 41.04 um
     - 46.8 um
     - three macros, and beside them the shadow, write-back buffer, swap muxes,
       rank-store control and macro hold buffers
   * - south
     - 1.08 um
     - 39.96 um
     - port registers, active state, history, alignment stages, edge
       detection, preamble detection and loops, sliced by nibble (about 21 um
       a nibble)

The north and south heights include the macros' 1.08 um halo. The floorplan
check measures each band's utilization after global placement and fails above
60%.

The macros stand in one row, one over each third of the nibbles, since macro m
holds bits 256m+255..256m of every entry. Their pins are all on one 46.8 um
edge (the west edge in R0), so each is turned to face a column of registers.
Macro 0 is at the west end in MY and faces east, macro 1 is centred in its
third and macro 2 stands at the east end, both in R0 and facing west. That
leaves two register columns of 55.7 um, one between macros 0 and 1 for both
of their pins and one between macros 1 and 2 for macro 2. A strip of 2.16 um
at each macro's pin edge is kept free during placement for the hold buffers of
its inputs, room for about five unit-drive buffers on each of its 265 inputs,
because the macro model asks for 50 ps of hold.

The macros block M1 to M4. Data and codes cross the macro row on M3 in the
register columns and on M5 over the macros. About 2,100 wires cross it: 760
from the shadow to the active state, 760 from the active state to the
write-back buffer, about 280 loop and training updates and 320 data bits. P8
routes them with no router violation.

.. list-table:: Partition pins
   :header-rows: 1

   * - edge
     - pins
     - order
   * - south
     - 1,140 (``ana_``), 114 a nibble
     - one slot of 20.9 um a nibble, west to east. Within a slot, lanes 0
       and 1 (sample, then trim), the strobe (samples, delay, gate code, gate
       enables), then lanes 2 and 3.
   * - north
     - 467: ``dfi_rddata`` and valid 324, ``cmd_``, ``cfg_``, ``sts_`` and
       ``mem_`` 124, clock, reset and scan 19
     - DFI bits of nibble k above slice k, ``clk_dfi`` at the centre, the
       other inputs in the slot west of it and the other outputs in the slot
       east of it, ``scan_in[j]`` and ``scan_out[j]`` over the j-th eighth of
       the edge
   * - east and west
     - none
     -

Every signal pin is on M5 at the die edge, on an M5 track (0.048 um pitch) with
at least one free track to the next pin, and the pins of a slot are spread
evenly over it. The 2 um at each corner stay free. The supply pins are the M6
straps of the power grid.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition pitch
     - 213.354 um and a 10 um channel, rounded up to the 0.432 um grid where
       sites (0.054 um) and M5 tracks (0.048 um) meet
     - 223.776 um, channel 10.422 um
   * - die width
     - 8 partitions, 7 channels, and 1 um rounded up to the grid at each end
       (1.296 um)
     - 1,782.378 um
   * - die height
     - a 4.32 um port strip, 93.96 um of partition, 70 band rows (18.90 um)
       and a 1.08 um margin
     - 118.260 um
   * - partition k
     - R0, 4.32 um above the south edge, at x = 1.296 + 223.776k um
     -
   * - clock taps
     - partition centres, x = 107.973 + 223.776k um
     - symmetric about 891.189 um

The partitions take M1 to M6, and over them the top has only M7, which is
vertical. All east-west wiring therefore runs in the band. The decoder,
register block and handshake of subchannel k are kept in a 60 um region of the
band centred over partition k, and the APB interface in one at the centre.

Every top pin is on M5. The ``ana_`` ports lie on the south edge directly
below the partition pins that they meet, on the same tracks. The read data,
valids and partition scan ports of subchannel k lie on the north edge directly
above the partition's pins, and its read commands (``dfi_rddata_en``,
``dfi_rddata_cs`` and ``dfi_init_complete``, 37 pins) are spread over the
partition's width less 2 um at each side. The APB inputs, ``clk_apb``, both
resets and ``scan_en`` stand in the 30 um west of ``clk_dfi`` at the centre of
the north edge, and the APB outputs in the 30 um east of it. The pins of the
top's own chains stand over their share of the width. The north edge carries
3,125 pins and the south edge 9,120.

Every port that meets a partition pin and switches has its own buffer
(``BUFx2_ASAP7_75t_R``) next to the port, because no digital port may be
driven or loaded by a partition pin alone. The planned size counts 11,600 such
ports (T8), and T14 has 11,840 port buffers at partition pins, 9,120 of them
in the port strip. The analog ones stand in the port strip under the
partitions, and the DFI and scan ones in the band's top rows. On the analog
inputs the buffer also adds hold delay against the trunk's derate, and the
partition's own hold margin on those inputs covers the rest (Hold on port
paths). T20S meets hold at every corner, with +7.1 ps at FF (T19S +6.9 ps,
T18S +6.3 ps, release 1.2's top +2.3 ps).

The port strip is the 4.32 um between the south edge and the partitions, which
start on the 2.16 um grid where rows and the placement grid meet. Its lowest
row stays empty, because the rail on the die's edge gets no vias to the grid.
The next five rows (1.35 um) hold the analog port buffers, and the gap above
them carries an M6 supply pair that crosses the whole die. The channels and
the partitions' 1.08 um halo hold no cells.

The band's capacity is counted at the cut beside the APB interface, where the
most wires cross.

.. list-table:: East-west tracks in the 20 um band
   :header-rows: 1

   * - layer
     - pitch
     - tracks
   * - M4
     - 0.048 um
     - 416
   * - M6
     - 0.064 um
     - 312, less about 40 for straps
   * - total, at 75% usable
     -
     - about 520

.. list-table:: Nets across the cut beside the centre
   :header-rows: 1

   * - nets
     - count
   * - APB segment (offset 12, write 1, write data 32, read data 32, error 1)
     - 78
   * - request and acknowledge of four subchannels
     - 8
   * - ``sts_ready`` of four subchannels to the APB interface
     - 4
   * - ``clk_dfi`` trunk, ``clk_apb`` tree, two reset pipelines, ``scan_en``
     - 5
   * - top scan chains
     - about 10
   * - total
     - about 105

The cut uses about a fifth of the band's tracks. M2 is left to the band's
cells, and no east-west net is routed over a partition.

The count above is that of the RTL's buses. Synthesis spreads the read
multiplexer of the 8 x 32 held answers along the band, so at placement the top
of release 1.3 has 348 nets whose pins spread over more than 150 um. The 52
APB broadcast nets, each with 6 loads or more over more than 600 um, are kept
to M6 and M7 and their repeaters are planned with M6's resistance and
capacitance. The other 296 are kept to M4 to M7 and planned with M4's values,
because M6 alone overflowed in the band with all of them on it (T18d). Global
routing then times every net on its own layers, and the top's repair adds
repeaters where the routed net still misses its slew or load.

Spare cells stand in ten groups of twelve along the band, one at the centre
of each subchannel's unit region and one 40 um to each side of the APB
interface's, in the row at 30% of the band's height (record Top layout of
release 1.3). Each group holds two ``INVx2``, one ``BUFx4``, two ``NAND2x1``,
two ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1``, one ``AO22x1``, which serves
as a two-input multiplexer with an inverter, and two ``SDFHx1``, all of the R
flavour, and a ``TIELOx1_ASAP7_75t_R`` that holds every input low. Their
outputs are open. They are placed and fixed before placement and are kept
out of the scan chains and of every repair.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - role
   * - partition
     - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - cell rails
   * - partition
     - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - straps, joined to the macros' M4 pins
   * - partition
     - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps and the partition's power pins
   * - top band
     - M1, M2, M5, M6
     -
     -
     -
     - as in the partition, with M5 pairs 5.4 um apart
   * - top
     - M7
     - vertical
     - 0.544 um
     - 2.7 um
     - drops onto the partitions' M6 and the band's M6
   * - top
     - M8
     - horizontal
     - 2.0 um
     - 7.2 um
     - power only
   * - top
     - M9
     - vertical
     - 1.6 um
     - 50 um, VDD 25 um east of VSS
     - power only, the top's power pins, fed by the bumps

The M5 and M6 straps take about 12% and 13% of those layers' tracks, which the
macro-row crossing allows for. The top's M7 straps take 45% of M7, which its
signal routes hardly use (2,670 um in T14S), and M8 is 56% power. The partition's M5 straps stand 2.7 um apart,
which took its static drop from 0.456% (F2) to 0.174% (P5). The block sits
under the bump field, with VDD and VSS bumps of 16 um at a 50 um pitch on the
M9 straps. Each bump feeds its strap over its whole pad. The grid and the IR
figures rest on that assumption, which the integration notes state.

The drops of the two levels add, so the static drop of 2% per rail (14 mV at
the typical 0.7 V) is shared out between them. The partition's share is 0.3%
(2.1 mV), measured from its M6 pins, which covers the 0.178% of its sign-off
run F5. The top takes the other 1.7% (11.9 mV), from the bumps to the
partitions' pins. Each macro counts with 2.5 mW.

Before layout the drops were estimated by hand on the planned grid, which
differed from the one above in four layers (partition M5 pairs 5.4 um apart,
M7 pairs 5.4 um apart, M8 straps 2.0 um wide at 5.0 um, and three 4.0 um M9
straps under each bump).
The estimates take a planned density of about 1.1 W/mm2, which gives 18.3 mW
(26 mA) per partition, 7.5 mW of it in the macros, and 190 mW (271 mA) for the
die. Sheet resistances are the kit's for M1 to M7. The kit gives none for M8
and M9, so M7's 0.40 ohm/sq is taken for them.

.. list-table:: Static drop estimated on the planned grid
   :header-rows: 1

   * - level
     - part
     - estimate
   * - partition
     - M1 and M2 rails between M5 straps
     - 0.07 mV
   * - partition
     - M5 straps between M6 straps
     - 0.10 mV
   * - partition
     - via stacks from M2 to M6
     - 0.4 mV
   * - partition
     - total, against 2.1 mV
     - about 0.6 mV
   * - top
     - M8, 8 mA spreading 50 um each way from a bump column
     - 1.9 mV
   * - top
     - M9, a bump's 8 mA spreading along its column, 27.5 um at most
     - 1.9 mV
   * - top
     - M7 and via stacks
     - about 0.5 mV
   * - top
     - total, against 11.9 mV
     - about 4.3 mV

The measured drops come from the sign-off IR check of each level, with the
bump map as sources at the top, and from ``make ir-sum``, which adds the two
levels per rail against 2%. The project's own analysis of the top's grid
(``make ir-grid``) is a cross-check.

.. list-table:: Static drop measured (estimates)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - partition, sign-off
     - 0.178% (1.25 mV)
     - 0.168% (1.17 mV)
     - 0.3%, met
     - F5
   * - top, sign-off
     - 1.327% (9.29 mV)
     - 1.341% (9.39 mV)
     - 1.7%, met
     - T15I, T17L
   * - top, own analysis with each partition spread over its pins
     - 0.472%
     - 0.420%
     - 1.7%, met
     - ``make ir-grid`` on T15
   * - both levels
     - 1.505%
     - 1.509%
     - 2%, met
     - ``make ir-sum`` on F5 and T15I

Sign-off's check of the top gives each partition its own run's power (30.5 mW
in F5) and draws it from one terminal tied to the 17 straps of the net at the
partition's centre line, so the current enters every strap there and not over
the partition's area. The drop of the worst node then lies in the partition's
M6 from the centre line to the nearest M7 strap, in M7 to the next M8 strap
and in M8 to the bump column's M9 strap. The top's grid was first built with
M7 every 10.8 um and M8 1.6 um wide every 21.6 um, on which the check read
3.751% on VDD and 4.168% on VSS (T14S). M7 every 2.7 um and M8 at its widest
(2.0 um) every 7.2 um took it to the figures above (record Static drop of the
top in sign-off's model). ``make ir-layers`` takes the worst node apart by
layer.

Every figure here rests on the partition's power, which takes the macros at
2.5 mW each, and is an estimate for that reason. The top's figures also rest
on a model of the partition's current, a single terminal on the centre line in
sign-off and an even spread over the pin nodes in ``make ir-grid``.

Timing budgets
--------------

Both clocks have a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
``clk_dfi`` has a period of 909 ps in functional mode, ``clk_apb`` 10 ns, and
both run at 10 ns in shift mode. Setup is met at SS (0.63 V, 100 C) with 5% OCV
and hold also at FF. The port budgets count from the mean clock arrival at the
port registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - level
     - outside delay, max
     - inside, max
     - set by
   * - ``ana_*``
     - top
     - 320 ps
     - 559 ps
     - the locked limits
   * - ``dfi_*``
     - top
     - 410 ps
     - 469 ps
     - the locked limits
   * - ``apb_*``
     - top
     - 5 ns
     - 4.97 ns
     - the locked limits
   * - ``ana_*``
     - partition
     - 320 ps
     - 559 ps
     - this specification, the pins abut
   * - ``dfi_*``
     - partition
     - 470 ps
     - 409 ps
     - this specification, 60 ps kept for the band
   * - ``cmd_*``, ``cfg_*``, ``mem_*`` in, ``sts_*``, ``mem_*`` out
     - partition
     - 579 ps
     - 300 ps
     - this specification

Every minimum is 0 ps, except at the partition's analog inputs. For the partition's internal ports, the partition keeps
300 ps of the cycle and the top 579 ps, with the 30 ps uncertainty counted
once. The partition side is a port register next to its pin. An input costs a
buffer and the setup (about 85 ps) and an output a clock-to-output and a
buffer (about 110 ps). The top side is a register in the band and up to
220 um of wire with two repeaters, about 240 ps with OCV. Both levels are
also timed flat by the project's own script.

Crossings into ``clk_dfi`` and paths from ``rst_dfi_n`` are bounded at one
``clk_dfi`` period, and crossings into ``clk_apb`` and paths from ``rst_apb_n``
at one ``clk_apb`` period, all with their hold checks removed.

Hold on port paths
~~~~~~~~~~~~~~~~~~

A port budget counts from one register at the mean arrival, and for hold the
timer takes that register's early clock and the capturing register's late
clock with no credit for the trunk that both share. A port path therefore
loses 10% of the clock latency up to the point where the two clock paths part.
The margin was set on T10, where the top's latency at FF to a partition's
clock pin was about 305 ps, so the partition's analog inputs carry a hold
margin of 30 ps in the partition's own constraints (minimum input delay of
-30 ps). The partition places the delay at its pins once, and its timing views
carry it to all eight copies. The partition's outputs need none, because their
clock-to-output at FF left 18 ps (analog) and 23 ps (read data) at the top
when T10's global route was timed without its hold buffers, each corner alone.

The top's own port registers are reached after 392 ps on average at FF
(T14S), so the DFI command inputs into the read decoders lose about a tenth of
that. On release 1.2's top they took 1,235 hold buffers, four on average, of
its 1,760. In release 1.3 the decoders' 288 capture registers are clocked
ahead of the mean on a leaf of their own (Clocking), which their input paths
pay for out of their setup slack. Their fanout inside the decoder loses the
same lead of hold, and release 1.2's top left that fanout 41.6 ps at FF at
the least, so the lead is held near that figure. The capture registers follow
one another in their scan chain, so that only the last of them launches into
a flop of the common tree. The lead also moves the top's mean arrival, the
reference of every port budget, about 13 ps earlier, and the partitions stand
12 ps ahead of the top's registers to give their input pins that hold back.
The capture registers are listed as clocked apart in the top's sign-off
configuration, so that the port skew check passes them, and they widen the
clock skew figure by the lead.

The top pads what still misses with a chain of hold buffers in front of the
endpoint's pin. Before routing it pads only below -20 ps, because the
placement's and global route's estimates overstate hold misses at these
inputs, and the hold ECO on the routed top then times each corner alone on its
extracted wires and pads what misses 8 ps there. The slow corner's stage first repairs
slew and load once more on its extraction, where a routed wire of the band
runs longer than the global route's estimate. The reference register that
sign-off picks on its own extraction can stand some picoseconds off the
flow's.

Swap path
~~~~~~~~~

The rank swap is one cycle from the common tag compare to the 1,520 flops
(760 active and 760 write-back) that a swap loads. The compare checks the head
change's tag against the shadow's, qualified by its due flag. By the port
schedule above, the shadow holds the head's entry before T. A gate per
nibble adds that nibble's inactive window and the tree fans out to its 152
loads. A tagged write is merged into both inputs ahead of the swap mux, so the
select passes a single mux. The stage delays below are read from the kit's SS
Liberty tables (RVT, 0.63 V, 100 C) at the loads listed. The wire RC is an
Elmore estimate with the kit's layer values (trunk on M6 to 98 um each way,
nibble nets on M4 and M5).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - load
     - delay
   * - launch flop, clock to output
     - DFFHQNx2
     - 1.6 fF
     - 77.7 ps
   * - tag compare
     - XNOR2x1, NAND3x1, NOR3x1
     - 1.5 to 2.5 fF
     - 94.2 ps
   * - tree level 1, trunk at the centre
     - BUFx12f
     - 48.2 fF (10 gates, 220 um)
     - 60.2 ps
   * - tree level 2, nibble gate
     - AND3x4
     - 26.1 fF (4 buffers, 120 um)
     - 96.3 ps
   * - tree level 3
     - BUFx6f
     - 8.3 fF
     - 52.9 ps
   * - tree level 4
     - BUFx4f
     - 6.5 fF
     - 38.2 ps
   * - tree level 5
     - BUFx4f
     - 5.7 fF (10 mux selects)
     - 37.1 ps
   * - wire RC
     - trunk 13 ps, nibble net 8 ps, leaves 1 ps
     -
     - 22.0 ps
   * - swap mux
     - AO22x1
     - 0.8 fF
     - 37.1 ps
   * - sum
     -
     -
     - 515.7 ps
   * - with 5% OCV
     -
     -
     - 541.5 ps
   * - setup of the capturing flop
     - DFFHQNx1
     -
     - 30.0 ps
   * - setup uncertainty
     -
     -
     - 30.0 ps
   * - total
     -
     -
     - 601.5 ps

The path is budgeted at 680 ps of the 909 ps period. The derived 602 ps leaves
about 80 ps of that budget for the routed tree's detours and local skew, and
about 300 ps to the period. In LVT the same path comes to about 450 ps, so it
closes without SLVT. The prefetch path starts at the macro's clock-to-output of
218 ps, which the typical-only macro model gives and which is derated by 10%.
With the shadow's load mux, the setup and the uncertainty it comes to about
350 ps, an estimate because it rests on that model.

Cell list and threshold voltage
-------------------------------

A project script builds the approved list from the installed kit at build
time. It only removes cells, so the kit's decks still apply:

* every logic cell below unit drive (``xp33``, ``xp5``, ``xp67`` and similar),
* every AOI and OAI cell with three transistors in series in either network,
* every SLVT flop, latch and clock gate.

Synthesis, repair, clock tree and hold fixing use only approved cells. The
kit's hold cells are below unit drive, so hold buffers are unit-drive buffers.
SLVT combinational cells are held to 25% of the instances at each level. A
second script checks each routed netlist against the list and counts the SLVT
share. The swap path above closes in RVT and LVT, so SLVT is left to timing
repair where it pays.

RTL freeze and outline
----------------------

The RTL is frozen at the sources of commit dae9404, which hold the per-phase
gate enables, the current rank-store reads, the training span and the loop
gains. From the freeze on, an RTL change names in its commit the report,
review row or failing test that asks for it. The changes are kept as patches
of ``rtl/``, and release 1.6 builds both levels from all four.

Planned size
~~~~~~~~~~~~

The partition is planned at 40,000 cells after synthesis, with
``ALIGN_WINDOW_UI`` at 16. The first synthesis of the frozen RTL gave 39,672
(S4), about 6,400 of them inverters behind the approved flops, which have an
inverted output only. The rest is mostly the three state copies with their
per-bit write muxes, the lane history, the two alignment stages and the ten
loops. The window moves the count by about 3% between 12 and 24 UI (S1),
because only the lane history and the alignment muxes depend on it, so the
plan holds for every window.

The top is planned at about 7,500 cells after synthesis (S3 gave 7,548, with
the partitions as boxes) and one buffer at each of the 11,600 ports that meet
a partition pin, about 19,100 cells in all. Sign-off asks for a buffer at every
port that switches, and without their own buffers these ports would be driven
or loaded by a partition pin alone.

In release 1.1 synthesis gives 39,669 cells for the partition (F6) and 7,540
for the top (T17L). Placement adds hold and repair buffers to both levels, so
P9 has 48,463 placed cells (F6) and T17 26,046 (T17L). Release 1.2's ECO
adds a register, three gates and an input buffer to T17. The patched RTL
synthesizes to 7,543 cells in sign-off's count (E1L), against 7,540 for the
frozen RTL, and E1 has 26,051 placed cells. Release 1.3 lays the top out again from the patched RTL's 7,543 cells and
counts its placed cells by class (record Top layout of release 1.3). T18 has
22,175 placed cells and 130 spare cells: 7,543 synthesized, 12,237 port
buffers, 1,392 repeaters, 448 hold buffers, 489 clock cells and 66 scan-enable
buffers. That is 3,876 cells fewer than E1, and 175 over the layout's target
of 22,000, so the top's size stays open against its planned 19,100 cells.
In release 1.5 the partition synthesizes to 40,103 cells and P10 has 49,109
placed (F10), and T19 has 22,318 placed cells and 130 spare cells: 7,548
synthesized, 12,237 port buffers, 1,648 repeaters, 449 hold buffers, 370 clock
cells and 66 scan-enable buffers. In release 1.6 the partition synthesizes to
40,055 cells, 55 over the plan, and P11 has 49,070 placed (F11). T20 has
22,046 placed cells and 130 spare cells: 7,548 synthesized, 12,237 port
buffers, 1,360 repeaters, 468 hold buffers, 367 clock cells and 66
scan-enable buffers, so the top stays 46 cells over the layout's target.
Sign-off's size check holds each synthesized netlist to 1.5 times the locked
planned sizes, which are 48,000 cells for the partition and 24,000 for the
top.

Outline
~~~~~~~

The outline comes from the planned size, with the rule of the plan: cells,
taps and macros at 52% of the core, aspect 2.3:1, and a margin of 1.08 um to
the die.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition cells
     - 39,672 cells, 5,297.7 um2 before scan (S4), and about 3,400 taps
       (99.1 um2)
     - 5,396.8 um2
   * - partition core
     - (5,396.8 + 4,668.3) um2 / 0.52 at 2.3:1, 340 rows
     - 211.194 x 91.800 um
   * - partition die
     - core and 1.08 um on every side
     - 213.354 x 93.960 um
   * - top die
     - 8 partitions, 7 channels of 10.422 um and 1.296 um sides, by a 4.32 um
       port strip, the partition, 70 band rows and a 1.08 um margin
     - 1,782.378 x 118.260 um

With scan flops the partition's cells take 54.6% of its core (P8).

The outline stays that of the frozen RTL. The RTL of release 1.6 synthesizes
to 5,329.7 um2, which at 52% would add a row of 0.27 um, so the floorplan
takes the core above from its settings, and the floorplan check holds the
synthesized cells, macros and taps to 52% of it within half a point (51.88%
in P11).

Both outlines are sign-off goals on die area, and the width and height goals
stay beside them.

.. list-table:: Outline goals
   :header-rows: 1

   * - level
     - die area
     - width
     - height
     - measured
   * - partition
     - 20,040 to 20,055 um2
     - 213.35 to 213.36 um
     - 93.95 to 93.97 um
     - 213.354 x 93.960 um, 20,046.7 um2 (F6)
   * - top
     - at most 210,800 um2
     - 1,782.37 to 1,782.39 um
     - 118.25 to 118.27 um
     - 1,782.378 x 118.260 um, 210,784.0 um2 (T17L)

F6 and T17L judged the die-area, width and height goals of their level and
passed them all.

Status of the figures
---------------------

The outline, the bands, the pin order and the grid are those of the layouts
P9 and T17 of release 1.1, which P11 and T20 of release 1.6 keep. The swap path and
port figures are derived from the kit's SS Liberty tables with estimated wire
loads, and the prefetch figure rests on the typical-only macro model. The IR
estimates were made by hand on the planned grid.

The measured figures of the current design are those of release 1.6's
sign-off runs, F11 of the partition and T20S of the top. The partition's
planned size, the top's size and its skew target stay open (record Release
1.6). Timing across the macros rests on the
typical-only macro model, and power and IR drop take each macro at 2.5 mW, so
these figures are estimates. The run table and the records give every figure.
