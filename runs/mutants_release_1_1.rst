Mutants of release 1.1
======================

Sign-off's mutant check plants one fault at a time in the RTL as Yosys reads it
and runs its ten bench runs on each. In the release runs of release 1.1, the
top's draw (T17L) left 2 of 30 mutants uncaught and 4 of 20 more in control
logic, and the partition's draw (F6) left 1 of 30 and 1 of 20. This record takes
each survivor, states what it changes at the pins and gives the run that catches
it. Sign-off's ten runs already take about 31 of its 40 s, so the new stimulus
is five directed runs of the testbench, which ``make sim`` and CI's directed runs
run in the simulator. They are not among sign-off's runs, so sign-off's own
counts stay as they were in the release runs.

Each survivor is kept as a diff against ``rtl/`` in ``tests/cases/mutants``, with
the runs that must catch it on its line ``runs:``. ``make test-mutants`` applies
each diff to a copy of the bench's sources (the copy patched by ``eco/``) and
passes only if every named run ends there with BENCH FAIL and mismatches, while
the same runs pass on the sources as they are. All runs were made in a work
tree of commit 04ab7c9 with the changes of this record.

.. list-table:: Survivors of the release runs
   :header-rows: 1

   * - draw, number
     - change, as sign-off reports it
     - caught by
     - mismatches
   * - top, all, 2
     - ``'|rise_far'`` inverted in ``(|fall_near) & (|rise_far)``, in ``shape`` of
       ``u_subch7.g_nibble[4].u_preamble``
     - ``preamble_edges``
     - 5,386
   * - top, all, 28
     - ``'!busy'`` stuck at 1 in ``!draining && !busy``, in ``idle`` of
       ``subch[2].u_handshake``
     - ``request_once``
     - 6
   * - top, control, 90
     - the value after ``if (!dfi_reset_n) begin`` stuck at 0, in ``draining`` of
       ``subch[5].u_handshake``
     - ``request_once``
     - 3
   * - top, control, 93
     - ``u_subch6.u_rank_store.g_nibble[8].mem_in_active`` stuck at 0
     - ``store_active``
     - 1,883
   * - top, control, 94
     - ``shadow_load_q`` stuck at 1 as the condition of ``shadow_base`` in
       ``u_subch0.u_rank_store.g_nibble[5]``
     - ``shadow_write``
     - 943
   * - top, control, 97
     - ``held`` stuck at 1 in ``if (!rst_n) begin``, in ``held_q`` of
       ``u_subch4.g_nibble[1].u_align``
     - ``align_landing``
     - 3
   * - partition, all, 17
     - ``'!mem_in_shadow'`` stuck at 1 in ``read_select[3]`` of
       ``u_rank_store.g_nibble[3]``
     - none, open
     -
   * - partition, control, 97
     - the value after ``if (!rst_n) begin`` inverted, in ``held_q`` of
       ``g_nibble[7].u_align``
     - ``align_landing``
     - 1

New runs
--------

Times are those of the closing ``make sim``, at one thread a run, while other work
held the machine's load at 8 to 20.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - cycles
     - time (s)
   * - ``preamble_edges``
     - every nibble of every subchannel trains three times from a preamble whose
       first rising edge is bit 1 of the search: from gate 64 (fine position 0)
       at span sample 1, from gate 8 (fine position 1) at sample 0, and a
       preamble one UI too long at sample 1, which is missed
     - 12,264
     - 13.8
   * - ``store_active``
     - a tracked stream moves every delay code, then every nibble of every
       subchannel gets a read of its delay word and a write of its trims, both
       of the active rank
     - 12,077
     - 15.9
   * - ``shadow_write``
     - in every subchannel the bursts of rank 1 follow those of rank 0 without a
       gap, against the traffic rules, which holds the swap back. Meanwhile a read
       of rank 2 in macro 1 and a write of rank 1 in macro 2 are served, and the
       swap follows
     - 4,795
     - 9.5
   * - ``align_landing``
     - in every subchannel, two writes of a nibble's alignment codes that land one
       and two cycles after a burst's last window cycle
     - 2,749
     - 4.6
   * - ``request_once``
     - every kind of access to every subchannel, then six DFI resets of 4 cycles
       that overtake an outstanding access
     - 7,281
     - 9.3

Causes and runs
---------------

Preamble shape (top 2)
~~~~~~~~~~~~~~~~~~~~~~

``shape[b]`` tells whether a first rising edge at bit b of the rising edges has
the preamble's falling edge 3 to 5 samples later and its second rising edge 7 to
9 samples later. Bit b is span sample r plus the fine gate position g, so bit 1
is searched only for r = 1 at g = 0 and r = 0 at g = 1. The mutant matches
bit 1 when the second rising edge is absent and misses it when it is there. The
random run places preambles at r = 0 to 14 from each nibble's own fine position,
and the span cases of the run ``registers`` use fine positions 2 and 4. No run of
sign-off put a preamble with its falling edge at bit 1 of that nibble, or the
mutant would not have survived.
``preamble_edges`` does so in all 80 nibbles, and the bench's model and the run's
own check of the gate codes and of STATUS.preamble_miss catch it::

   MISMATCH cycle 6892: subchannel 7 ana_gate_code nibble 4 expected 8 got 64

Requests of the handshake (top 28 and 90)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``!busy`` stuck at 1, the DFI half of subchannel 2's handshake sends its
request to the register block again in every cycle in which it waits for a
rank-store answer, and once more after an answer given in the request's own
cycle. An access is
then served two to eight times. The pins show this only in narrow cases, such as
a sticky bit that is set in the cycle of a STATUS clear, or a training write
that lands between a rank-store write and its repeat. The bench's model takes a
register write at its acknowledge and lets a STATUS bit that changes during an
access read either way, so it cannot judge those cases.

With ``draining`` never set, the DFI half of subchannel 5 serves the request of
an access that a DFI reset overtook, right after the reset, instead of leaving
it until the request falls. The register block answers it with an error, since
the partition is not ready during the fill, and the APB half ends the access
with an error as well once its copy of ``sts_ready`` falls. With ``clk_apb``
running, the transfer's ``apb_prdata`` is then the only pin that can differ,
and the bench does not judge read data that ends with an error. This follows
from the RTL and was not simulated.

``request_once`` therefore counts the requests at the register blocks, as the run
``ready_edge`` does, through the probe of ``tb/lepus_rdp_probe.sv``, which
``make sim`` compiles and sign-off's bench does not. Every CTRL, STATUS and rank-store
access of every subchannel must reach its register block exactly once, and after
a DFI reset no request may reach it until the access that the reset overtook has
ended. All six resets came while the access was outstanding, and the three on
subchannel 5 fail::

   MISMATCH cycle 1010: subchannel 2: access of kind 0 reached the register block 2 times
   MISMATCH cycle 1274: subchannel 2: access of kind 4 reached the register block 8 times
   MISMATCH cycle 3321: subchannel 5: the register block saw 1 requests after a DFI reset overtook the access

Active state in register accesses (top 93)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``mem_in_active`` stuck at 0 for nibble 8 of subchannel 6, a register
write to the active rank changes only the macro row, and a register read of the
active rank takes nibble 8 from the macros. Sign-off's runs write the active
rank only in subchannels 0 and 5, and none of their reads took nibble 8 of
subchannel 6 while it was tracked. ``store_active`` tracks a stream so that
every delay code leaves the macros' value, and then reads and writes the active
rank in every nibble of every subchannel::

   MISMATCH cycle 10130: apb read 1e050 expected 01950000 got 01800000
   MISMATCH cycle 10196: subchannel 6 ana_dq_trim nibble 8 expected 0c03b28 got 8102040

Shadow loads (top 94)
~~~~~~~~~~~~~~~~~~~~~

With ``shadow_load_q`` stuck at 1 as its condition, ``shadow_base`` of nibble 5
in subchannel 0 is the macros' read data (or the write-back buffer when it holds
the shadow's rank) in every cycle. Loop and training writes to the shadow replace
whole registers and are not changed by that, but a register write to the rank
that the shadow holds reloads nibble 5 from whatever macro 1 last read. This is
seen only if the shadow holds a rank that is not yet active, and macro 1 has read
another row since the prefetch, when the write lands. Under the traffic rules the
shadow holds such a rank for about 16 cycles at most, while a register read and
a write need about 100, and a shadow loaded from the write-back buffer differs
only between the swaps of two nibbles, which lie at most one cycle apart. No run
that keeps the rules can therefore show the mutant, by this reasoning, which was
not proved.

``shadow_write`` breaks the rule that bursts of different ranks lie 20 phases
apart, so that the windows never close and the swap to rank 1 waits. Meanwhile
it reads rank 2 in macro 1 and writes rank 1 in macro 2. The stream ends so that
the swap falls in the first half of the 64-cycle range of the queue's swap time,
because the RTL counts that time in 6 bits and the model does not::

   MISMATCH cycle 4324: subchannel 0 ana_dq_trim nibble 5 expected 7cd5623 got 8102040
   MISMATCH cycle 4324: subchannel 0 ana_dqs_delay nibble 5 expected 440 got 384

Alignment codes after the window (top 97 and partition 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start register of ``rdp_align`` takes the alignment codes in every cycle but
those from a swap until the window opens. The last one or two words of a burst
are aligned in the cycles after its last window cycle w. With the top's mutant,
``held_q`` is 1 whenever the partition is out of reset, so the register takes the
codes only while the window is open, and words w+1 and w+2 use the codes of
cycle w. With the partition's mutant the register takes 1 in reset and the
complement of ``held`` after it, so it takes the codes only in every other cycle
while the window is closed, and word w+1 uses the codes of cycle w. A swap holds
the codes in both designs, and a UI wrap is taken only after three cycles without
a window, so only a register write that lands in cycle w+1 or w+2 shows either
mutant.

The model takes a register write at its acknowledge, which comes cycles after the
write has landed, so no run could judge such a write before. ``align_landing`` writes
a nibble's alignment codes together with one trim bit, and hands the model the
write in the cycle in which the trim pins show it. The burst is placed from the
falling edge of ``clk_apb`` before the transfer, from which a write lands 25
cycles later::

   MISMATCH cycle 1550: subchannel 4 dfi_rddata lane 4 expected b1 got 5d (valid 1111)
   MISMATCH cycle 758: subchannel 0 dfi_rddata lane 28 expected d2 got 36 (valid 1111)

The first line is the top's mutant, which fails in three cycles, the second the
partition's, which fails in one.

Shadow as the source of a read (partition 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``!mem_in_shadow`` stuck at 1, a register read of a rank that only the
shadow holds takes the tracked fields of nibble 3 as the OR of the shadow and the
macro row. That differs from the shadow only where the macro row holds a bit that
the shadow lacks. A shadow loaded from the macros equals the row, and every later
tagged write goes to both. A shadow loaded from the write-back buffer can be newer
than the row only until the buffer's write-back, and until then the buffer holds
the rank and is read first. After the write-back the row is up to date, because
every loop and training write of the outgoing rank lands before it. The only way
around this is a swap that reloads the write-back buffer before its write-back,
which the RTL's assertion ``writeback_before_reload`` and the bench both fail. No
run has been found that shows the mutant, and none of the five new runs does.

The equivalence checker was run on it at the partition (``make
mutant-equivalence``), comparing the RTL with a netlist of the mutated copy from
reset, with free registers and ``scan_en`` held at 0. It takes the outputs of the
three SRAM macros as free inputs, and it found a difference at ``mem_rdata[2]``
in frame 154 of its trace. Replayed from the same 155 input frames in the
simulator with the macro model, the RTL and the mutated copy give equal outputs
in every frame, so the difference rests on macro outputs that the macros cannot
give. The mutant is therefore neither caught nor proved equivalent, and stays a
survivor.

The diffs
---------

The top's draw mutates the flattened top, so each of its mutants sits in one
instance. Its diffs add a parameter ``MUTANT`` to the changed module and to
``rdp_subch`` where needed, and set it for that instance alone, with a
generate-index condition for the nibble. The partition's check places its
mutated partition in all eight places of the top's bench (its caught mutant 0
fails in subchannel 3), not in subchannel 0 alone as the record of the third
whole sign-off of the partition has it, so the two partition diffs change the
nibble in every partition. Each diff gives the mutated logic exactly, with two notes.

* Top mutant 90 is reported as the reset value, but the mutated netlist forces
  the whole input of ``draining`` to 0. The diff does the same. After the first
  cycle out of reset the two are alike, because ``draining`` can only fall.
* Partition mutant 97 is reported as the inverted reset value, but the mutated
  netlist inverts the AND that stands for the reset multiplexer, so that
  ``held_q`` takes 1 in reset and the complement of ``held`` after it. The diff
  follows the netlist.

Sign-off's own mutated netlists
-------------------------------

To see that the runs catch sign-off's mutants and not only the diffs, the bench
was built in Verilator, as sign-off builds it, around the mutated netlists of the
release runs (``mutants/mutated.v`` of each level), and run with
``+signoff_mutant=N``. The flattened top keeps no net names, so for ``request_once``
a copy of the probe was bound to the eight request registers, found in the
netlist by their logic (``_062128_``, ``_062203_``, ``_062276_``, ``_062351_``,
``_062426_``, ``_062499_``, ``_062574_`` and ``_062649_`` for subchannels 0 to 7).
These builds were made by hand from the release runs' folders on this machine
and are not part of a make target.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - run
     - result on the mutated netlist
   * - top
     - none
     - ``preamble_edges``, ``store_active``, ``shadow_write``, ``align_landing``
     - BENCH PASS in all four
   * - top
     - 2
     - ``preamble_edges``
     - BENCH FAIL, first mismatch as above, cycle 6892
   * - top
     - 93
     - ``store_active``
     - BENCH FAIL, first mismatch cycle 10130
   * - top
     - 94
     - ``shadow_write``
     - BENCH FAIL, first mismatch cycle 4324
   * - top
     - 97
     - ``align_landing``
     - BENCH FAIL, 3 mismatches from cycle 1550
   * - top, with the probe
     - none
     - ``request_once``
     - BENCH PASS, six resets over an outstanding access
   * - top, with the probe
     - 28
     - ``request_once``
     - BENCH FAIL, 6 mismatches from cycle 1010
   * - top, with the probe
     - 90
     - ``request_once``
     - BENCH FAIL, 3 mismatches from cycle 3321
   * - partition
     - none
     - ``align_landing``
     - BENCH PASS
   * - partition
     - 97
     - ``align_landing``
     - BENCH FAIL, 1 mismatch in cycle 758
   * - partition
     - 17
     - all but ``request_once``
     - BENCH PASS in all four

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - draw
     - caught in the release run
     - caught by the bench with the new runs
   * - top, all
     - 28 of 30
     - 30 of 30
   * - top, control
     - 16 of 20
     - 20 of 20
   * - partition, all
     - 29 of 30
     - 29 of 30 (17 open)
   * - partition, control
     - 19 of 20
     - 20 of 20

The right column counts the survivors that ``make test-mutants`` shows caught,
added to what sign-off caught. Sign-off's check itself was not run again, and
with only its ten runs it would report the left column.

Closing runs
------------

``make test-mutants`` passed in 1 min 54 s::

   test_mutants: unpatched: test=align_landing passed
   test_mutants: unpatched: test=preamble_edges passed
   test_mutants: unpatched: test=request_once passed
   test_mutants: unpatched: test=shadow_write passed
   test_mutants: unpatched: test=store_active passed
   test_mutants: subch17_store_read_select: open, no bench run can show it (record Mutants of release 1.1)
   test_mutants: subch97_align_hold_reset: test=align_landing failed as it must (1 mismatches)
   test_mutants: top02_preamble_shape: test=preamble_edges failed as it must (5386 mismatches)
   test_mutants: top28_handshake_idle: test=request_once failed as it must (6 mismatches)
   test_mutants: top90_handshake_draining: test=request_once failed as it must (3 mismatches)
   test_mutants: top93_store_active_select: test=store_active failed as it must (1883 mismatches)
   test_mutants: top94_shadow_base: test=shadow_write failed as it must (943 mismatches)
   test_mutants: top97_align_hold: test=align_landing failed as it must (3 mismatches)

``make sim`` passed all 25 runs but the listed miss ``ready_edge``. The ten runs
of sign-off print the same digests as before (``random,seed=2``: ``STIMULUS seed 2
draws 295034 digest da551cdf6dfde897 cycles 4839``). ``apb_reset_short`` passed
too, on the copy patched by ``eco/``. ``make mutant-equivalence`` ended as
the section on partition 17 states, in 3 min 33 s, with the replay line::

   mutant_equivalence: subch17_store_read_select: not proved; the checker's trace replayed with the macro model over 155 frames, outputs differ in 0

Not checked
-----------

* Sign-off's mutant check was not run. A new draw (another seed) was not tried.
* Mutants 28 and 90 are caught only through the probe of the register blocks'
  requests, which sign-off's bench lacks, so sign-off could not count them even
  with the new runs among its own. Their effects at the pins, a sticky bit
  in the cycle of a STATUS clear and ``apb_prdata`` of a transfer that ends with
  an error, are reasoned from the RTL and not simulated.
* Mutant 94 is caught only with traffic that breaks the 20-phase rule. That no
  traffic within the rules shows it is reasoned, not proved.
* ``align_landing`` depends on a landing of 25 cycles after the falling edge of
  ``clk_apb``, and fails when a write shows at another cycle. The partition's
  mutant fails in one word of one run.
* The new runs were not run at the other alignment windows, nor in
  ``make sim-regress``.
