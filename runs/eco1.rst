Functional ECO 1
================

Release 1.1's RTL lets the answer of an APB transfer that a master gave up at a
short reset pulse end the master's next transfer (DR-29). Release 1.2 fixes this
with a functional ECO of the routed top. The RTL in ``rtl/`` stays as frozen at
dae9404, and the flow scripts that built release 1.1 are unchanged, so
``make RELEASE=1.1`` still builds that release.

Change
------

The patch ``eco/eco1_apb_abandoned.patch`` adds one register to the APB
interface. ``abandoned`` is set while the interface waits for a subchannel's
answer and sees ``apb_psel`` or ``apb_penable`` low, and the answer of such a
transfer neither raises ``apb_pready`` nor loads ``apb_prdata`` and
``apb_pslverr``. The top connects ``apb_penable``, which release 1.1 left
unread. ``make`` applies the patch to a copy of ``rtl/`` in ``build/eco/rtl``,
which the testbench, the reset check, the synthesis of the patched top and the
ECO's sign-off read. The partition's RTL is not touched.

The logic change was derived by hand, because release 1.1's netlist already
holds every term the patch needs and re-synthesizing the module would have
replaced about 120 cells of the interface for a change of three gates. In the
routed netlist the interface's ``complete`` term is an OAI21 of ``!waiting``,
``!done`` and ``!immediate``, and the term ``!(waiting && done_error)`` of
``apb_pslverr`` is an AO21 whose OR input is ``!waiting``. Replacing
``!waiting`` at both gates by ``!waiting || keep_n``, with
``keep_n = !(apb_psel && apb_penable && !abandoned)``, gives the patched
``answered`` at both places. The new register's next state is
``reset_n && waiting && !done && keep_n``, and its QN output is ``!abandoned``.
The script checks each gate's cell and inputs before it changes anything, and
stops on a database that differs from release 1.1's.

Stage
-----

``flow/lepus_rdp/eco1.tcl`` is the stage ``eco1`` of the top, which make runs
on ``build/lepus_rdp/final.odb`` of release 1.1 (T17) with the fast corner
loaded. It adds the cells below and moves the two gate inputs. New cells start
at the mean of the pins they connect to, fill within 1.5 um of those places is
taken out, and the cells are legalized while every other cell is locked. The
new register starts on the ``waiting`` register instead (see Placement of the
register below). It is a scan register on the clock leaf and scan enable net of the
``waiting`` register, and it joins the APB chain (68) right ahead of
``apb_pready``, so that chain grows from 456 to 457 registers. The endpoints
that the change reaches are timed at FF on estimated wires and padded with hold
buffers only if they miss 8 ps, the margin of the flow's own hold ECO. None
needed one. The 14 nets whose pins changed lose their wires, and the router
joins them again in an incremental global route and a detailed route. Fill is
put back, the supply pins are connected, and the stage writes the database,
DEF and netlist. The GDS, the views and the reports of the top are then made
from ``eco1`` as release 1.1's were made from ``final``.

.. list-table:: Cells added (stage log, lines ``eco1 cell``)
   :header-rows: 1

   * - instance
     - cell
     - location (um)
     - function
   * - ``eco1_penable_buffer``
     - BUFx2_ASAP7_75t_R
     - 863.784, 116.910
     - input buffer of ``apb_penable``, beside its pin
   * - ``eco1_keep_gate``
     - NAND3x1_ASAP7_75t_R
     - 841.374, 108.810
     - ``keep_n``
   * - ``eco1_kept_gate``
     - OR2x2_ASAP7_75t_R
     - 843.372, 104.490
     - ``!waiting || keep_n``
   * - ``eco1_abandoned_gate``
     - AND4x1_ASAP7_75t_R
     - 848.826, 103.950
     - next state of ``abandoned``
   * - ``u_apb_if.abandoned$_DFF_P_``
     - SDFHx1_ASAP7_75t_R
     - 861.192, 102.060
     - the new register, one row below ``waiting``

.. list-table:: Pins moved to another net (stage log, lines ``eco1 pin``)
   :header-rows: 1

   * - pin
     - cell at (um)
     - new net
   * - ``remap16618/A1`` (``complete``)
     - OAI21x1_ASAP7_75t_R at 861.354, 103.140
     - ``eco1_waiting_kept_n``
   * - ``_12913_/B`` (``apb_pslverr`` term)
     - AO21x1_ASAP7_75t_R at 809.838, 103.410
     - ``eco1_waiting_kept_n``
   * - ``u_apb_if.apb_pready$_DFF_P_/SI``
     - SDFHx1_ASAP7_75t_R at 861.354, 103.950
     - ``eco1_abandoned_n``

The nets routed again are the five new ones (``eco1_penable``,
``eco1_keep_n``, ``eco1_waiting_kept_n``, ``eco1_abandoned_next``,
``eco1_abandoned_n``) and nine that gained or lost a pin: ``apb_penable``,
``net9305`` (buffered ``apb_psel``), ``net1248`` (``waiting``), ``net1250``
(``!waiting``), ``_04009_`` (``!done``), ``_07674_`` (``reset_n``), ``net16545``
(the chain ahead of the new register), ``net19998`` (scan enable) and
``clknet_leaf_26_clk_apb``, the clock leaf that now has four sinks. No clock
buffer was added, moved or resized. The detailed route ended with no violation.
Fill changed next to the new cells: 36 fill cells were taken out, 16 put in and
5 changed size (DEF of T17 against E1). No other cell moved.

.. list-table:: Hold slack at FF of the endpoints the change reaches (ps, stage log)
   :header-rows: 1

   * - endpoint
     - placed, estimated wires
     - routed, extracted
   * - ``u_apb_if.abandoned$_DFF_P_/D``
     - 29.6
     - 33.1
   * - ``u_apb_if.abandoned$_DFF_P_/SI``
     - 338.2
     - 356.3
   * - ``u_apb_if.apb_pready$_DFF_P_/SI``
     - 41.9
     - 43.6
   * - ``u_apb_if.apb_pready$_DFF_P_/D``
     - 66.9
     - 68.2
   * - ``u_apb_if.apb_pslverr$_DFF_P_/D``
     - 67.8
     - 67.9
   * - ``u_apb_if.u_rdata_gate.u_icg/ENA``
     - 94.8
     - 96.1

The flow's own reports of the top give the same worst slack before and after
the stage: setup +53.2 ps at SS, +190.0 ps at TT and +264.0 ps at FF, hold
+30.5, +19.1 and +8.2 ps (``report_slow``, ``report_typical`` and
``report_fast`` of T17 and E1). They time the ports against the flow's
reference register, which is why they differ from sign-off's figures.

Placement of the register
-------------------------

In the first layout of the stage (E1a) the new register started, like the
gates, at the mean of its pins and was legalized at 859.788, 105.570. Its
sign-off run (E1aS) passed every timing check, with the functional mode's
worst slack at each corner equal to T17L's, but missed the ECO's goals on
shift-mode setup by up to 3.1 ps: 3.1053 ns at SS against T17L's 3.1104 ns. The worst shift
path is the same in both, ``apb_paddr[17]`` to
``subch[7].u_handshake.pending``, and it differs only in the net ``net4045``
of its inverter chain along the band, whose load rose from 12.48 to 13.50 fF
and slowed the next inverter by 3.5 ps::

   T17L  rebuffer4044/Y 12.4777 0.0571 0.0339 6.1063   rebuffer4045/Y 5.5639 0.0958 0.0826 6.1889
   E1aS  rebuffer4044/Y 13.4963 0.0612 0.0349 6.1076   rebuffer4045/Y 5.5639 0.0968 0.0861 6.1936

The route of ``net4045`` was the same in both DEFs. Its coupling in the
extracted SPEF gained 1.6 fF to ``net19998``, the scan enable net that the new
register joined, which the stage routes again whole and which the router had
taken along ``net4045``'s M2 run near x = 855 to 860 um. The register now starts
on the ``waiting`` register, whose clock leaf and scan enable it shares, and was
legalized one row below it. In E1 the coupling of ``net4045`` equals T17's, with
no capacitance to ``net19998``.

Proof
-----

``make eco-equiv`` compares the ECO's routed netlist, without fill, taps and
the scan outputs, with the patched RTL in functional mode (``scan_en`` held
low, the partitions as black boxes compared at their pins). The equivalence
checker ends with ``Verdict: EQUIVALENT (exit 0)`` in under a minute.
``make eco-equiv ECO_EQUIV_RTL=frozen`` compares the same netlist with
``rtl/`` and fails, as it must::

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: apb_pready (index 0)

Sign-off's ``equiv`` check compares the ECO'd netlist with the patched RTL
synthesized anew (``build/eco/synth``: 7,551 cells with the partitions and the
tie cell, 2,485 registers, against 7,548 and 2,484 for release 1.1's RTL), and its ``rtl`` check with the patched
Verilog.

Sign-off
--------

``signoff/lepus_rdp_eco1.toml`` includes the top's locked limits and runs under
the name ``lepus_rdp-eco1``. Its ``[frozen]`` table starts from release 1.1's
routed DEF and keeps ports, pins, pin order, outline, placement and clock tree.
The new register is excepted from the clock tree, since it adds a sink to an
existing leaf. Goals bound the cells added to 5, and the cells removed,
resized and moved to none, and hold every slack figure within 2 ps of T17L.
The design description of the ECO adds the bench's short form of
``apb_reset_short`` to sign-off's runs.

Runs before the release
~~~~~~~~~~~~~~~~~~~~~~~

E1aS, the first whole run on E1a, failed on ``gatesim`` and on the goals above.
Every gate run of the top, on the synthesized and on the routed netlist, ended
at 5 ns on the rank store's assertion ``writeback_before_reload`` in one
partition. Sign-off simulates each partition of the top from its RTL, whose
registers start at random values, and the assertion is gated by the unit's own
reset, which can read high before the pins' first reset has passed the
synchronizers. T17L's gate runs had passed from their random starts. The
testbench now switches assertions off at time 0 and on when both reset pins
are first released, when every unit has been held in reset, and the gate runs
passed 20 of 20 on E1a (E1aG). Every other check of E1aS passed, ``frozen``
with 5 cells added and none removed, resized or moved, and ``slack`` with the
functional mode's worst slack equal to T17L's at every corner.

On E1, the slack check (E1T) gave:

.. list-table:: Worst slack, T17L and E1T (ns, sign-off's reports)
   :header-rows: 1

   * - mode, corner
     - setup T17L
     - setup E1T
     - hold T17L
     - hold E1T
   * - func, SS
     - 0.1208
     - 0.1208
     - 0.0273
     - 0.0273
   * - func, TT
     - 0.2327
     - 0.2327
     - 0.0150
     - 0.0150
   * - func, FF
     - 0.2882
     - 0.2882
     - 0.0023
     - 0.0023
   * - shift, SS
     - 3.1104
     - 3.1121
     - 0.0273
     - 0.0273
   * - shift, TT
     - 3.7054
     - 3.7065
     - 0.0150
     - 0.0150
   * - shift, FF
     - 4.0432
     - 4.0440
     - 0.0023
     - 0.0023

E1T was stopped once ``slack`` and ``frozen`` had passed, because ``clocks``
takes over an hour at the top and the clock tree was unchanged.

E1F ran the function checks on E1's design, with the short form of
``apb_reset_short`` as the eleventh bench run: bench 15 of 15 items, coverage
100% of lines and branches, gate runs 22 of 22, and mutants 27 of 30 and 16 of
20, both above the bars, against T17L's 28 of 30 and 16 of 20. Two mutants of
the draw "all" changed their outcome. Mutant 11 is drawn in the patch's own
logic, ``'abandoned || !apb_psel'`` stuck at 0 in the next state of
``abandoned``, and survived (in T17L it was ``done`` stuck at 1 at the line the
patch replaced, caught by ``overflow``). Mutant 23, ``offset[3]`` stuck at 0 in
``gate_sum`` of ``u_subch6.g_nibble[5].u_preamble``, survived, because the random
run's scenario for seed 1, which caught it in T17L, changed with the wider draw
(record Random regression). The same scenario change now catches mutant 2
(``rdp_preamble.sv`` line 162), a survivor of T17L. The other five survivors are
T17L's, which directed runs now catch (record Mutants of release 1.1). The
full ``apb_reset_short`` catches mutant 11 at pulses of 1 and 2 cycles, and
``preamble_edges`` catches mutant 23, both shown by ``make test-mutants``
(record Mutants of release 1.2). Sign-off's short form cannot catch mutant 11,
since after a 4-cycle pulse the flag could fall only at the edge where the
interface enters reset. Sign-off's own count stays at 27 of 30, because these
runs are not among its eleven.

Release run
~~~~~~~~~~~

The release run of release 1.2 (E1L, record Release 1.2) rebuilt E1 from a
clean clone, with a DEF equal to E1's byte for byte, and ended in SIGNOFF PASS
with 31 checks, ``frozen`` and all 22 goals among them: 5 cells added, none
removed, resized or moved, and every slack of the table above. Sign-off counts
18 nets with new wires, four more than the stage routed again, because the
router moved four neighbours.

.. image:: ../doc/images/lepus_rdp_eco1.png

The picture shows the band from x = 838 to 866 um above the partitions, as
routed in E1 (``make eco-picture``), with the interface's register column at
its east end.
