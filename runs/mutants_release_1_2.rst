Mutants of release 1.2
======================

Sign-off's mutant check of the ECO'd top (``lepus_rdp-eco1``) draws its mutants
from the RTL patched by ``eco/`` and runs the ten bench runs of the design
description and the short form of ``apb_reset_short`` (``+cases=pulse4``) on
each. Its first run left two survivors in the draw of all logic besides those of
release 1.1, which the record Mutants of release 1.1 covers. Both are caught by
directed runs that already exist, so no stimulus was added. Each is kept as a
diff in ``tests/cases/mutants`` with the run that must catch it, as the cases of
release 1.1 are.

All runs were made in a work tree of commit 3ecf8a4 with the changes of this
record, in the simulator of ``make sim`` unless a line says Verilator. Sign-off
was not run.

.. list-table:: Survivors of the ECO'd top
   :header-rows: 1

   * - draw, number
     - change, as sign-off reports it
     - caught by
     - mismatches
   * - all, 11
     - ``'abandoned || !apb_psel'`` stuck at 0 in the next state of ``abandoned``,
       in ``u_apb_if``
     - ``apb_reset_short``
     - 16
   * - all, 23
     - ``offset[3]`` stuck at 0 in operand B of ``gate_sum`` (bit 6), in
       ``u_subch6.g_nibble[5].u_preamble``
     - ``preamble_edges``
     - 1,980

Hold of the given-up flag (11)
------------------------------

With the mutant the next state of ``abandoned`` is ``waiting && !done &&
!apb_penable``, so the flag no longer holds and ``apb_psel`` drops out. An APB
master lowers ``apb_psel`` only with ``apb_penable``, so the loss of the hold is
the whole change. The flag is still set at every edge at which a master in reset
or in a setup phase holds ``apb_penable`` low, and it falls after the first
access edge of the next transfer. From the second access edge on, the answer of
the transfer given up can end the new one.

Edges are counted as in the record APB reset pulses and bad chip selects while
idle, from the first edge that samples the pin low (edge 1). The interface is in
reset from edge 6, and a setup phase in the first cycle after a pulse of n cycles
is sampled at edge n+1. The given-up answer can therefore end the new transfer
only if its ``apb_pready`` would show at edge n+4 to 6 for a first-cycle start,
or n+5 to 6 for a second-cycle start. That happens only at pulses of 1 and 2
cycles. These are shorter than the 4-cycle minimum of
``rst_apb_n`` (Interface, Top ports), but Interface, Resets states that a
given-up answer never ends a later transfer after a pulse of any length, and the
patch covers them on purpose.

The full run of ``apb_reset_short`` (pulses of 1 to 6 cycles) catches the mutant
at those two pulses and at no other::

   SHORT pulse 1: cases 20, abandoned 20, old pready at edges 0 to 8: 0 0 0 0 0 5 2 0 0, none 13, new transfers ended by it 7
   SHORT pulse 2: cases 20, abandoned 20, old pready at edges 0 to 8: 0 0 0 0 0 0 1 0 0, none 19, new transfers ended by it 1
   SHORT pulse 3: cases 20, abandoned 20, old pready at edges 0 to 8: 0 0 0 0 0 0 0 0 0, none 20, new transfers ended by it 0
   MISMATCH cycle 923: pulse 1, CTRL read abandoned after a CTRL read, read of entry 49 word 12 in the first cycle, phase 156 ps: ended at edge 5, before edge 11, by the abandoned access's answer
   16 mismatches
   BENCH FAIL

Sign-off's short form cannot catch it. After a 4-cycle pulse the earliest setup
is sampled at edge 5, and the flag could fall at edge 6 at the earliest, where
the interface is reset. The mutant and the patched RTL are alike at every edge of
that run, which passes on the mutant with the same digest as on the patched
copy::

   SHORT pulse 4: cases 14, abandoned 14, old pready at edges 0 to 8: 0 0 0 0 0 0 0 0 0, none 14, new transfers ended by it 0
   STIMULUS seed 1 draws 245353 digest 6573037c7efa87ef cycles 5292
   BENCH PASS

A case that names the short form for this mutant fails ``make test-mutants``
with ``test=apb_reset_short,cases=pulse4 passed on the mutant: FAIL``. The case
therefore names the full run, which took 36 s and 21 s in Verilator at a load
of about 20. It is
among the directed runs of ``make sim`` and CI, not among sign-off's runs, so
sign-off will keep reporting the mutant as a survivor.

Gate offset of the preamble (23)
--------------------------------

A training write sets the gate code to ``lookup_gate`` plus 8 gate steps for each
sample of ``offset``, the first rising edge's span sample r less 8. Bit 3 of
``offset`` is 1 for r = 0 to 7 (offsets -8 to -1) and for r = 16 to 23. With it
stuck at 0 in operand B, the sum is 64 gate steps too low in those cases, and
clamps at 0 where it goes below. A trained gate puts the rising edge at r = 8 to
15, where the bit is 0, so only a training that moves the gate down, or up by 8
samples or more, shows the mutant, and then only in nibble 5 of subchannel 6. Which of sign-off's runs train that nibble from such a gate was
not traced.

``preamble_edges`` trains every nibble of every subchannel from a preamble whose
first rising edge is at r = 1 and r = 0 (record Mutants of release 1.1), which
must move the gate from 64 to 8. The mutant moves it to 0::

   MISMATCH cycle 6892: subchannel 6 ana_gate_code nibble 5 expected 8 got 0
   MISMATCH cycle 6893: subchannel 6 ana_gate_code nibble 5 expected 8 got 0
   1980 mismatches
   BENCH FAIL

The run takes 12,264 cycles, 8 s and 5.6 s in Verilator at the same load.

The diffs
---------

``make test-mutants`` copies the bench's RTL, by default the copy patched by
``eco/`` in ``build/eco/rtl``, into a folder ``rtl/`` and applies each case with
``patch -p1``, so every case names its files ``a/rtl/`` and ``b/rtl/``. The line
of mutant 11 exists only in the patched copy, so its diff was made against
``build/eco/rtl/rdp_apb_if.sv`` under that same path. It applies only with
``TOP_RTL=patched``, the default of release 1.2. The diff of mutant 23 was made
against the patched copy as well and applies to ``rtl/`` too. As in release
1.1, it adds a parameter ``MUTANT`` to ``rdp_preamble`` and ``rdp_subch`` and
sets it for subchannel 6 and nibble 5 alone.

Sign-off's own mutated netlist
------------------------------

The bench that sign-off built around its mutated netlist (``mutants/bench0`` of
its run) was run with ``+signoff_mutant=N`` in Verilator.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result on the mutated netlist
   * - none
     - ``apb_reset_short``
     - BENCH PASS, 50,735 cycles, as on the patched RTL
   * - none
     - ``preamble_edges``
     - BENCH PASS
   * - 11
     - ``apb_reset_short``
     - BENCH FAIL, 16 mismatches, the same ``SHORT`` lines as above
   * - 11
     - ``apb_reset_short``, ``cases=pulse4``
     - BENCH PASS
   * - 23
     - ``preamble_edges``
     - BENCH FAIL, 1,980 mismatches from cycle 6892

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - draw of the ECO'd top
     - survivors in sign-off's run
     - survivors that no bench run catches
   * - all, new in release 1.2
     - 2 (11 and 23)
     - 0

``make test-mutants`` passed in about 3 min 50 s at a load of about 20::

   test_mutants: unpatched: test=apb_reset_short passed
   test_mutants: unpatched: test=preamble_edges passed
   test_mutants: eco1_11_abandoned_hold: test=apb_reset_short failed as it must (16 mismatches)
   test_mutants: eco1_23_gate_sum: test=preamble_edges failed as it must (1980 mismatches)

The other cases printed the same lines as in the record Mutants of release 1.1.

Not checked
-----------

* Sign-off's mutant check was not run again, and with its own runs it still
  reports both mutants as survivors.
* Mutant 11 is caught only at pulses of 1 and 2 cycles. That no pulse of 3
  cycles or more can show it is reasoned from the reset timing of Interface,
  Resets and seen in the full run, not proved with the equivalence checker.
* Why sign-off's runs missed mutant 23 was not traced.
