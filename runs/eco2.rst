Metal-only ECO 2
================

Release 1.3's RTL disables a subchannel two cycles after a CTRL write with
enable 0 reaches its register block, whatever the decoder holds, so bursts in
flight are torn or lost and bursts sent while ``dfi_init_complete`` is still
high are dropped (DR-30, record Drain of a subchannel disable). Release 1.4
fixes this with a second change of the top, made in metal alone on release
1.3's routed top (T18) with the spare cells that its layout placed for such a
change. No cell is added, removed, moved or resized, and the base layers, ports,
pins, outline and clock tree stay as they were. ``rtl/`` stays as frozen at
dae9404, and ``make RELEASE=1.3`` still builds release 1.3.

Change
------

``eco/eco2_drain_enable.patch`` is applied after change 1 to a copy of
``rtl/`` in ``build/eco2/rtl``, which the testbench, the reset check, the
synthesis of the reference and the release's sign-off read. In each
subchannel's register block, ``cfg_enable`` loads
``ctrl_enable || init_complete || decode_busy`` while quiet, where the decoder's
new output ``busy`` is ``(start && enable) || !line_empty``, and
``init_complete`` takes ``ctrl_enable`` as a fourth term. The subchannel thus
stays enabled while ``dfi_init_complete`` is high, in the cycle after a first
phase found while enabled and while an accepted burst waits in the delay line,
and ``dfi_init_complete`` falls in w+2 (Interface, Disabling a subchannel).

The decoder's first-phase term ``start`` stands in the busy term where the plan
had ``accept``. A first try with ``accept`` (the next state of
``cmd_rank_valid``) through three spare gates read -31.0 ps of setup at the
slow corner into subchannel 2's ``cfg_enable`` in the stage's own timing,
because ``accept`` ends the decoder's deepest path and the register sits on an
early leaf. ``start`` arrives about 400 ps earlier, and it differs from
``accept`` only for a first phase that is not accepted while the subchannel is
enabled (a bad chip select, or the partition not ready), which holds the enable
one cycle longer and delivers nothing.

Nets found in T18
-----------------

``scripts/eco2_nets.py`` finds the nets by structure in T18's routed netlist
and stops on any other structure: the written enable at the A pin of
``cfg_enable``'s next-state AO21 that an inverter of ``ctrl_enable``'s QN
drives (its other A pin the register block's reset), ``cfg_enable`` at the pin
of ``init_complete``'s next-state AND3 that an inverter of ``cfg_enable``'s QN
drives, ``start`` as the D net of ``covered_all`` (a register without reset
whose next state is ``start``), ``line_empty`` as the select of the latency mux
of all five ``lead_active`` bits, and the QN nets of ``init_complete`` and of
the register block's reset register. The two next-state nets feed their
register alone. Each ``line_empty`` net is proved in yosys (``sat -prove``)
equal to the AND of the QN outputs of the subchannel's 72 ``line`` registers
and ``cmd_rank_valid``, the whole cone of 21 AND4 and AND5 cells read with the
kit's cell functions. The proof fails at every subchannel when one register is
left out of the expected term (``--drop-term``). The other nets are register
pins or inverters of them, whose next-state functions release 1.3's sign-off
proved equal to the RTL, and the proof of the changed netlist below covers
them all together.

.. list-table:: Nets of each subchannel (``build/lepus_rdp/eco2_nets/nets.txt``)
   :header-rows: 1

   * - subchannel
     - ``ctrl_enable``
     - ``!init_complete``
     - ``!reset_n``
     - ``cfg_enable``
     - ``start``
     - ``line_empty``
     - ``cfg_enable`` next
     - ``init_complete`` next
   * - 0
     - _07142_
     - _02268_
     - _02243_
     - _02983_
     - _04072_
     - _04154_
     - _07570_
     - _07678_
   * - 1
     - _07195_
     - _02269_
     - _02246_
     - _03053_
     - _04579_
     - _04656_
     - _07578_
     - _07679_
   * - 2
     - _07250_
     - _02270_
     - _02249_
     - _03123_
     - _04894_
     - _04966_
     - _07641_
     - _07680_
   * - 3
     - _07302_
     - _02271_
     - _02252_
     - _03193_
     - _05207_
     - _05282_
     - _07647_
     - _07681_
   * - 4
     - _07355_
     - _02272_
     - _02255_
     - _03263_
     - _05507_
     - _05587_
     - _07653_
     - _07682_
   * - 5
     - _07409_
     - _02273_
     - _02258_
     - _03333_
     - _05827_
     - _05909_
     - _07660_
     - _07683_
   * - 6
     - _07463_
     - _02274_
     - _02261_
     - _03403_
     - _04257_
     - _06212_
     - _07667_
     - _07684_
   * - 7
     - _07516_
     - _02275_
     - _02264_
     - _03473_
     - _03683_
     - _06511_
     - _07673_
     - _07685_

Spare cells
-----------

Both registers keep their old next-state gates. Their outputs are taken off the
register inputs and joined with the new terms on five spare cells of the
subchannel's group, so that no net that the change reads loses a pin:

.. list-table::
   :header-rows: 1

   * - spare (group index)
     - cell
     - inputs
     - output
   * - 3
     - NAND2x1
     - ``!init_complete``, ``line_empty``
     - ``init_complete || !line_empty``
   * - 7
     - AOI21x1
     - ``start``, ``cfg_enable``; the NAND2
     - none of the new terms
   * - 0
     - INVx2
     - ``cfg_enable``'s old next state
     -
   * - 8
     - OAI21x1
     - ``!reset_n``, the AOI21; the INV
     - ``cfg_enable``'s new next state
   * - 9
     - AO22x1
     - ``init_complete``'s old next state, ``ctrl_enable``; tie, tie
     - ``init_complete``'s new next state

The OAI21 gives ``old || (reset_n && (init_complete || (start && cfg_enable)
|| !line_empty))``, which with the old AO21's ``reset_n && (ctrl_enable ||
!quiet)`` is the patched next state. Each subchannel group keeps free its
second INVx2 (1), the BUFx4 (2), the second NAND2x1 (4), both NOR2x1 (5, 6)
and both SDFHx1 (10, 11), with the tie cell, whose net still holds the free
cells' inputs and the AO22's B pins low. The two groups at the APB interface
are untouched, so 80 of the 120 spare cells stay free for the next change.

Stage
-----

``flow/lepus_rdp/eco2.tcl`` is the stage ``eco2`` of the top, which make runs
on T18's ``final.odb`` with the slow corner loaded, after ``make eco2-nets``.
It checks every net and spare against the table, clears the spares'
don't-touch, moves their inputs off the tie net and connects them. Nets that
lost a pin (the two next-state nets and the tie net of each group) and the 40
new nets lose their wires. The six nets of each subchannel that only gained a
pin keep their wires, and the router adds a branch to each. The route is an
incremental global route and a detailed route on M2 to M4. The router's plans
that keep the top's long nets on their layers are dropped for this route
through the tool's hooks (``tools/eco_hooks.tcl``). Without that the router
reworked nine APB data and repeater nets on M5 to M7 at the interface that miss
those plans, 121 nets in all. Fill, taps and cells are unchanged.

.. list-table:: Nets and wire that the change touched (``make eco2-layers``,
   DEF of T18 against the stage's DEF)
   :header-rows: 1

   * - layer
     - wire before (um)
     - wire after (um)
     - vias before
     - vias after
   * - M2, VIA12
     - 271.7
     - 368.5
     - 534
     - 574
   * - M3, VIA23
     - 421.6
     - 683.8
     - 578
     - 743
   * - M4, VIA34
     - 271.1
     - 516.8
     - 160
     - 309
   * - M5, VIA45
     - 121.2
     - 121.2
     - 47
     - 49
   * - M6, VIA56
     - 86.9
     - 86.9
     - 13
     - 13
   * - M7, VIA67
     - 1.1
     - 1.1
     - 2
     - 2

The change touches 112 nets: 64 routed again (40 of them new) and 48 branched,
none of which lost wire. New wire lies on M2 to M4, with VIA12 to VIA34, and two
branches end on a VIA45 where the router tapped their M5 wire. M5 to M9 hold no
new wire and lose none. The router's own totals for the whole top go from
400,363 um of wire and 212,049 vias (T18's last route) to 400,967 um and
212,405 vias, with no violation left. Sign-off's frozen check reads
``nets_rerouted`` 112 and keeps ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline`` against T18's DEF.

.. figure:: ../doc/images/lepus_rdp_eco2_before.png

   Subchannel 3's spare group (right of centre) and the cells around it in T18,
   with the wires of the nets that the change reads alone (``make eco2-picture``).

.. figure:: ../doc/images/lepus_rdp_eco2_after.png

   The same area after the change, with those nets and the new ones.

Timing of the new paths
-----------------------

The stage times the two registers' inputs at the slow corner on its own
extraction, before and after the change (stage log, lines ``eco2 before`` and
``eco2 routed``, in ps). The worst setup slack of the top in the same timing
stays at 46.89 ps and its worst hold slack goes from 27.13 to 27.15 ps.

.. list-table::
   :header-rows: 1

   * - subchannel
     - ``cfg_enable`` setup
     - ``cfg_enable`` hold
     - ``init_complete`` setup
     - ``init_complete`` hold
   * - 0
     - 457.5 to 230.6
     - 88.3 to 122.9
     - 442.9 to 361.6
     - 169.2 to 106.3
   * - 1
     - 489.6 to 216.1
     - 120.7 to 135.6
     - 485.3 to 401.8
     - 126.4 to 118.9
   * - 2
     - 527.8 to 165.1
     - 100.7 to 122.8
     - 497.1 to 418.1
     - 169.6 to 121.3
   * - 3
     - 515.6 to 244.6
     - 114.2 to 131.2
     - 501.1 to 430.6
     - 151.7 to 130.4
   * - 4
     - 478.0 to 291.9
     - 121.7 to 92.0
     - 469.6 to 411.3
     - 173.3 to 147.4
   * - 5
     - 510.8 to 198.2
     - 112.5 to 140.9
     - 483.4 to 403.6
     - 185.2 to 135.3
   * - 6
     - 466.6 to 322.8
     - 86.1 to 108.1
     - 476.4 to 394.4
     - 157.9 to 116.1
   * - 7
     - 464.7 to 315.7
     - 101.2 to 117.7
     - 456.4 to 379.6
     - 148.1 to 120.7

Proof
-----

``make eco2-equiv`` compares the stage's netlist, without scan outputs, fill
and taps, with the RTL of both changes, the partitions as black boxes, in
functional mode: EQUIVALENT. ``make eco2-equiv ECO2_EQUIV_RTL=eco1`` compares it
with the RTL of change 1 alone and fails: on the first try's netlist it found a
difference at ``dfi_init_complete[6]`` (NOT-EQUIVALENT), and on this netlist it
ends after 9 minutes without a proof (INCONCLUSIVE, exit 2), its diagnosis
listing paired registers that differ and no trace to a port. The bench runs of
the drain, which fail on change 1 alone and pass on both changes, show the
difference at the ports.

Sign-off
--------

E2S is the whole sign-off of this top with ``--record``
(``signoff run signoff/lepus_rdp_eco2.toml --record``), on the main build at
25f8483, after the partition's whole run F9 on the same build::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its 29 goals pass: no cell added, removed, resized or moved, 112 nets routed
again, and every slack within 2 ps of T18L's. Against T18L the figures are:

.. list-table::
   :header-rows: 1

   * - figure
     - T18L
     - E2S
   * - setup at SS, TT, FF, functional mode (ps)
     - +101.7, +205.4, +252.9
     - +101.7, +205.4, +252.9
   * - setup at SS, TT, FF, shift mode (ps)
     - +3,263.1, +3,771.1, +4,037.1
     - +3,263.2, +3,771.0, +4,037.0
   * - hold at SS, TT, FF, both modes (ps)
     - +26.1, +16.4, +6.3
     - +26.1, +16.4, +6.3
   * - register clock slew at TT, mean ``clk_dfi`` latency at SS, skew (ps)
     - 35.0, 595.8, 129.1
     - 35.0, 595.8, 129.1
   * - placed cells, spares included
     - 22,305
     - 22,305
   * - synthesized cells of the RTL
     - 7,543
     - 7,548
   * - wire (um)
     - 400,363
     - 400,968
   * - power (mW), static drop of the top
     - 250.3, 1.343%
     - 250.3, 1.343%
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The bench's short form of ``drain_landing`` passes in the bench check and, in
the gate-level check, on the synthesized netlist and on the changed routed
netlist from three random starts and from all ones. The mutant check drew the
same survivors as T18L's, none on the lines of change 2. The own checks on the
same build pass: scan shift, reset X, approved cells, flat timing (setup +29.1
ps at SS, hold +8.1 ps at FF in both modes), the top's grid analysis (0.482%
and 0.480%) and the clock slew at every clock network pin (55.5 ps at SS, 52.5
ps at TT, 51.6 ps at FF, the same trunk buffer input as on T18).

Not run
-------

* The proof against change 1 alone ended without an answer on this netlist; it
  found its difference only on the first try's netlist.
* No bench run sends a first phase with a bad chip select, or while the
  partition is not ready, during a drain, where the first-phase term holds the
  enable one cycle longer.
* The release runs of release 1.2 and 1.1 were not made again. Their benches
  now fail where a run disables a subchannel, since the reference model
  follows release 1.4's drain.
