Integration
===========

Lepus-RDP is delivered as one hard block, ``lepus_rdp``, of 1,640 x 105.05 um
on ASAP7, with eight copies of the hardened partition ``rdp_subch`` in a row
along its south edge. The analog slices abut the south edge and the memory
controller's DFI connects at the north edge. A processor with twelve channels
places three blocks. The ports and registers are defined in the Interface
chapter, and the floorplan and budgets in the Specification.

Placement and supply
--------------------

The block sits under the processor's bump field. Its supply enters only
through the M9 straps, which carry power alone, as do the M8 straps below
them. The IR figures of both levels rest on this assumption:

* VDD and VSS bumps are 16 um across at a 50 um pitch and land on the block's
  M9 straps of their own net.
* Each bump feeds the M9 straps over its whole pad, not at one point.
* The block's IR runs put one bump of each net on every M9 strap of that
  net, in rows at y = 27.5 um and 77.5 um. The straps stand 50 um apart for
  each net, VSS at x = 11.3 um + 50j and VDD 25 um east of each, so the
  bumps form columns every 25 um that alternate between the nets. Each pad
  feeds its strap at five points spread over its 16 um.

A bump map that puts fewer bumps over the block, or feeds the straps at one
point, invalidates the IR figures. The integrator must supply the real map so
that the IR runs can use it as their sources.

Clocks and pins
---------------

``clk_dfi`` (1,100 MHz) and ``clk_apb`` (100 MHz, asynchronous to
``clk_dfi``) enter at the centre of the north edge, with the APB, reset and
top scan pins. The DFI pins of subchannel k lie above partition k. The
``ana_`` pins lie on the south edge on M3 and M5, each directly below the
partition pin it connects to.

Both resets are asynchronous at the pins and active low. Each must stay low
for at least 4 cycles of its own clock with the clock running. A reset of the
DFI domain clears the configuration and every trained code and refills the
rank store, so the controller must write CTRL again and retrain after it.
``dfi_init_complete`` of a subchannel is high once the subchannel is ready and
enabled. A reset of the APB domain alone leaves traffic and configuration in
place.

Analog slices
-------------

The slices abut the south edge, each nibble's slice under that nibble's
pins, with every slice pin directly below its partition pin on the same
layer. Between them the top has one buffer for each pin, in a 4.32 um strip
along the south edge. The slice and the
block share these rules:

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
the lane is bits 8i+2p+1..8i+2p. Bit 2i+u of the subchannel's DFI phase word p is
therefore bit 8i+2p+u of ``dfi_rddata``, for lane i and u of 0 or 1. This
mapping is pure wiring at the controller and needs no logic.
``dfi_rddata_valid`` has one bit per phase.

Traffic rules
-------------

The memory controller must keep the rules of Interface, Traffic rules. In
short, bursts come in order, their first phases are at least 8 phases apart,
and at least 20 phases apart when the tag changes. The tag is {FSP, rank}, so
a change of set point counts as a change of tag. Reads sent before
``dfi_init_complete`` is high are dropped and set ``dropped_read`` in
STATUS.

Registers
---------

The APB address map, the interface registers and the subchannel registers are
given in Interface, Registers. The interface registers are at 0, subchannel k
at (k+1) x 0x4000 with its rank store from offset 0x2000, and the rest of the
18-bit space ends with an error. Only one access is outstanding at a time.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - top ``lepus_rdp``
     - partition ``rdp_subch``
   * - GDS
     - merged with the partitions and macros
     - yes
   * - LEF abstract
     - yes
     - yes, as used by the top
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - Verilog, the partitions as instances
     - Verilog
   * - SPEF
     - yes
     - yes
   * - SDC
     - functional and shift modes
     - functional and shift modes

The script that builds the approved cell list and the check of every routed
netlist against it are delivered with the views. The macros'
``fakeram7_64x256`` model has a typical view only, so timing figures that
include a macro are estimates.

The integrator provides
-----------------------

* ``clk_dfi`` and ``clk_apb`` at the north-edge centre pins,
* the bump map over the block, as above,
* the analog slices, abutted and pin-aligned as above,
* a memory controller that keeps the traffic rules and programs RL,
* reset pulses of at least 4 cycles with the clocks running.
