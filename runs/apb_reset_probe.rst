APB reset pulses and bad chip selects while idle
================================================

The APB domain follows ``rst_apb_n`` through the two synchronizer stages and the
two distribution registers of its reset tree and through the input register of
each unit. Rising edges of ``clk_apb`` are counted here from the first one that
samples the pin low (edge 1), so a pulse of n cycles is sampled low at edges 1
to n. The APB interface and the APB halves of the handshakes are then held in
reset at edges 6 to n+5, whatever the pulse length. A master that is reset by
the same pin leaves reset when the pin rises. After a pulse of four cycles or
less it can start its next transfer while the interface is still out of reset
and still waits for the transfer that the master gave up when the pin fell.

Two directed runs of the testbench were added. ``apb_reset_short`` drives that
case, and ``bad_cs_idle`` drives read bursts with a bad chip select while the
subchannel is not enabled or not ready, which no run drove before. All runs were
made in a work tree of commit 52452ee with the changes of this record, in the
simulator of ``make sim`` unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - cycles
     - result
   * - ``test=apb_reset_short``
     - 192 subchannel accesses given up at an APB reset pulse of 1 to 6 cycles,
       each followed by an access that starts in the first or the second APB
       cycle after the pin rises
     - 46,874
     - fails: 54 accesses end with the answer of the access given up, 13 of them
       after a pulse of 4 cycles (listed miss, RTL fault)
   * - ``test=bad_cs_idle``
     - bursts with no chip select or with two, on disabled subchannels, in the
       last cycle of a DFI reset and during the fill
     - 1,549
     - failed on the reference model, passes since its fix

Short APB reset pulses
----------------------

Run
~~~

Each case starts one subchannel access and lowers the pin 0.5 ns after the
edge that samples the access's setup phase. The pin stays low for exactly n
periods, so it is sampled low at n edges. The bench's master gives the access
up at edge 1 and starts no transfer while the pin is low. It sets ``apb_psel``
for the next access at the falling edge of the cycle in which the pin rises, so
that the setup phase is sampled at edge n+1 (first cycle), or one cycle later
(second cycle).

The access given up is a CTRL read, a STATUS read, a rank-store read, a
rank-store write or a read of word 24 to 31 of an entry, which ends with an
error. It starts either alone or right after a CTRL read. In the second case
the handshake holds its request back for one cycle, until the CTRL read's
acknowledge has fallen, so its answer comes one cycle later. The next access is a
CTRL, STATUS or rank-store read or a rank-store write at another address, and
every write of both accesses is read back. The accessed subchannel carries a
rank change every five cycles, whose prefetches and write-backs hold up its
rank-store accesses. Before each case one low phase of ``clk_apb`` is stretched
so that the edges of ``clk_apb`` fall at a chosen phase of ``clk_dfi``.

The run holds 120 cases of every pulse, access kind, start and neighbour at six
phases, and 72 cases of rank-store reads and writes after a CTRL read, with the
first-cycle start, at pulses of 4 to 6 cycles and at twelve phases 75 ps apart.
The bench compares every answer and every read-back with the reference model, as
in all runs. The run adds one check at the pins. The interface can forward the
next access only once it no longer waits for the access given up, that is after
that access's answer has shown as ``apb_pready`` or after the interface's reset
at edges 6 to n+5. A forwarded access is answered at the fourth edge at the
earliest, because the request, the two synchronizer stages of the acknowledge
and ``apb_pready`` each take an edge. An access that ends earlier was ended by
the answer of the access given up. A case whose first access is answered before
the pin falls fails too, so every case gives an access up.

Results
~~~~~~~

The columns count the edge at which the answer of the access given up was seen
at the pins, as ``apb_pready`` while no access phase was running or as the end
of the next access.

.. list-table::
   :header-rows: 1

   * - pulse (cycles)
     - cases
     - answer seen at edge 4, 5, 6
     - next access ended by it, first cycle
     - next access ended by it, second cycle
   * - 1
     - 20
     - 8, 10, 2
     - 10 of 10
     - 10 of 10
   * - 2
     - 20
     - 9, 9, 2
     - 10 of 10
     - 5 of 10
   * - 3
     - 20
     - 6, 12, 2
     - 5 of 10
     - 1 of 10
   * - 4
     - 44
     - 8, 22, 14
     - 13 of 34
     - 0 of 10
   * - 5
     - 44
     - 9, 21, 14
     - 0 of 34
     - 0 of 10
   * - 6
     - 44
     - 9, 21, 14
     - 0 of 34
     - 0 of 10

At pulses of 4 to 6 cycles the answer of the access given up was seen at edge
4 for every read started alone, at edge 4 or 5 for a rank-store write started
alone, at edge 5 for every read after a CTRL read and at edge 6 for every
rank-store write after a CTRL read (42 cases, at all twelve phases). An answer
seen at edge k ends the next access when that access's setup is sampled before
edge k and k is 6 or less. The reset at edge 6 clears any later answer. The
first-cycle setup is sampled at edge n+1, so after a pulse of 4 cycles only an
answer at edge 6 does harm, and only the rank-store write after a CTRL read
comes that late. It did so in all 13 such cases with the first-cycle start. From
5 cycles on no setup is sampled before edge 6. The run prints::

   SHORT pulse 4: cases 44, abandoned 44, old pready at edges 0 to 8: 0 0 0 0 8 22 14 0 0, none 0, new transfers ended by it 13
   SHORT 73 pulse 4, write of entry 41 word 4 abandoned after a CTRL read, STATUS read in the first cycle, phase 156 ps: edges old setup 0, old pready 6, new setup 5, new pready 6, answer 00000081 error 0
   MISMATCH cycle 14399: apb read 08004 expected 00000001 got 00000081
   MISMATCH cycle 14399: pulse 4, write of entry 41 word 4 abandoned after a CTRL read, STATUS read in the first cycle, phase 156 ps: ended at edge 6, before edge 14, by the abandoned access's answer

The 109 mismatches of the run are the 54 accesses ended early and 55 answers or
read-backs of those same accesses that differ from the model. Where the next
access was a write, the write never reached the subchannel and its read-back
failed.

Cause
~~~~~

A diagnosis print, not committed, was bound to the top for case 73 on
subchannel 1. It shows the APB side at each rising edge of ``clk_apb`` and the
DFI side at each rising edge of ``clk_dfi``, with the values that the edge
samples (times in ns)::

   APB 13028.853 pin 1 leaf 1 if.reset_n 1 psel 1 penable 0 paddr 0b490 | waiting 0 done 0 pready 0 pslverr 0 prdata 000b0071 | hs.reset_n 1 request 0 pending 0 ack_apb 1 ready 1
   APB 13038.853 pin 0 leaf 1 if.reset_n 1 psel 1 penable 1 paddr 0b490 | waiting 1 done 0 pready 0 pslverr 0 prdata 000b0071 | hs.reset_n 1 request 0 pending 1 ack_apb 0 ready 1
   APB 13048.853 pin 0 leaf 1 if.reset_n 1 psel 0 penable 0 paddr 0b490 | waiting 1 done 0 pready 0 pslverr 0 prdata 000b0071 | hs.reset_n 1 request 1 pending 0 ack_apb 0 ready 1
   DFI 13041.423 cycle 14346 | request_dfi 1 busy 0 abandoned 0 acknowledge 0 dfi_request 0 | regs answer 0 error 0 rdata 00000000 mem_req 0 mem_ack 0
   DFI 13043.241 cycle 14348 | request_dfi 1 busy 1 abandoned 0 acknowledge 0 dfi_request 0 | regs answer 0 error 0 rdata 00000081 mem_req 1 mem_ack 0
   DFI 13050.513 cycle 14356 | request_dfi 1 busy 1 abandoned 0 acknowledge 0 dfi_request 0 | regs answer 1 error 0 rdata 00000081 mem_req 0 mem_ack 1
   DFI 13051.422 cycle 14357 | request_dfi 1 busy 0 abandoned 0 acknowledge 1 dfi_request 0 | regs answer 0 error 0 rdata 00000000 mem_req 0 mem_ack 0
   APB 13068.853 pin 0 leaf 1 if.reset_n 1 psel 0 penable 0 paddr 0b490 | waiting 1 done 0 pready 0 pslverr 0 prdata 000b0071 | hs.reset_n 1 request 1 pending 0 ack_apb 0 ready 1
   APB 13078.853 pin 1 leaf 0 if.reset_n 1 psel 1 penable 0 paddr 08004 | waiting 1 done 1 pready 0 pslverr 0 prdata 000b0071 | hs.reset_n 1 request 1 pending 0 ack_apb 1 ready 1
   APB 13088.853 pin 1 leaf 0 if.reset_n 0 psel 1 penable 1 paddr 08004 | waiting 0 done 0 pready 1 pslverr 0 prdata 00000081 | hs.reset_n 0 request 0 pending 0 ack_apb 1 ready 1

The write's setup is sampled at 13,028.853 ns, and the interface forwards it.
The handshake raises its request one edge later, at 13,038.853 ns (edge 1),
once the CTRL read's acknowledge has fallen. The master gives the write up at
that edge. In the DFI domain the write takes 8 cycles from ``mem_req`` to
``mem_ack``. A second print of the rank store showed it held back for three of
them by a prefetch and a write-back of the traffic's rank changes.
The acknowledge rises at 13,050.513 ns, 11.7 ns after the request and just after
edge 2. It is captured at edge 3, passes the second stage at edge 4 and is seen
by the interface at edge 5 (13,078.853 ns), the last edge before its reset.

At edge 5 the master's STATUS read is in its setup phase. The interface still
waits for the write and never looks at ``apb_psel`` while it waits, so it takes
``done`` for the answer, raises ``apb_pready`` and loads the write's answer data
(``00000081``) into ``apb_prdata``. At edge 6 the master's first access cycle
samples ``apb_pready`` high and ends the STATUS read with that value. In the same
edge the interface enters reset, and the STATUS read never reaches the
subchannel. With a pulse of 5 cycles or more the first setup of the master is
sampled at edge 6 or later, where the interface is in reset, so no answer of the
access given up can end it.

The Interface chapter does not allow this. Interface, Resets says that an access
in flight in the DFI domain is completed there and that its answer is dropped, and
that the first access after the reset is served normally. Four cycles is the
minimum pulse of ``rst_apb_n`` in Interface, Top ports, so the 13 cases at 4
cycles are an RTL fault. Pulses of 1 to 3 cycles are shorter than that minimum,
and the chapter promises nothing for them. They fail by the same mechanism and
stay in the run because the patch below covers them. The RTL is frozen and was
not changed.

Proposed patch
~~~~~~~~~~~~~~

The interface marks a transfer that it waits for as given up when ``apb_psel``
or ``apb_penable`` is low at an edge, which a master does only when it is reset.
It then discards that transfer's answer. An APB master holds both high until
``apb_pready``, so nothing changes in normal operation. ``apb_penable`` is needed
for a pulse of one cycle, where ``apb_psel`` is low for less than a cycle between
the two transfers and the new setup phase is the only sign of the change.

.. code-block:: diff

   --- a/rtl/rdp_apb_if.sv
   +++ b/rtl/rdp_apb_if.sv
   @@ -4,6 +4,7 @@
      input  logic             scan_en,
    
      input  logic             apb_psel,
   +  input  logic             apb_penable,
      input  logic             apb_pwrite,
      input  logic [17:2]      apb_paddr,
      input  logic [3:0]       apb_pstrb,
   @@ -22,6 +23,8 @@
    
      logic        reset_n;
      logic        waiting;
   +  logic        abandoned;
   +  logic        answered;
      logic        transfer_start;
      logic [3:0]  target;
      logic [11:0] offset;
   @@ -86,17 +89,23 @@
      end
    
      // transfer end
   -  assign complete = immediate || (waiting && done);
   +  // a master reset by the pin drops psel while this block waits and may start its next transfer
   +  // before this block's own reset arrives. the answer of a transfer that lost psel, or that a new
   +  // setup phase replaced, is discarded.
   +  assign answered = waiting && done && apb_psel && apb_penable && !abandoned;
   +  assign complete = immediate || answered;
    
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          waiting <= 1'b0;
   +      abandoned <= 1'b0;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end else begin
          waiting <= forward || (waiting && !done);
   +      abandoned <= waiting && !done && (abandoned || !apb_psel || !apb_penable);
          apb_pready <= complete;
   -      apb_pslverr <= (immediate && immediate_error) || (waiting && done_error);
   +      apb_pslverr <= (immediate && immediate_error) || (answered && done_error);
        end
      end
    
   --- a/rtl/lepus_rdp.sv
   +++ b/rtl/lepus_rdp.sv
   @@ -102,6 +102,7 @@
        .rst_n       (rst_apb_leaf_n),
        .scan_en     (scan_en),
        .apb_psel    (apb_psel),
   +    .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr[17:2]),
        .apb_pstrb   (apb_pstrb),

The patch was applied to a copy of ``rtl/`` outside the work tree and the
testbench was run on it with the same file list. A smaller patch that reads
``apb_psel`` alone (the same lines without ``apb_penable``) was run as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - next access ended early, pulse 1 to 6
     - mismatches
     - cycles
     - ``apb_reset_short``
   * - frozen
     - 20, 15, 6, 13, 0, 0
     - 109
     - 46,874
     - BENCH FAIL
   * - patch with ``apb_psel`` alone
     - 10, 0, 0, 0, 0, 0
     - 20
     - 50,009
     - BENCH FAIL
   * - patch above
     - 0, 0, 0, 0, 0, 0
     - 0
     - 50,735
     - BENCH PASS

With the patch above, the ten runs of sign-off print the same log lines as on
the frozen RTL, ``bad_cs_idle`` passes and ``ready_edge`` fails as before. The
answer of an access given up no longer shows as a pulse of ``apb_pready`` while
``apb_psel`` is low. Interface, Address map says that ``apb_penable`` is not
read, and that sentence would change with the patch. The patch was not
synthesized, checked for equivalence or timed.

Patched RTL
~~~~~~~~~~~

The patch above is now ``eco/eco1_apb_abandoned.patch``. ``make`` applies it to a
copy of ``rtl/`` in ``build/eco/rtl``, and the bench runs on that copy unless
``TOP_RTL=frozen`` is given. The runs of this section were made in a work tree of
commit 04ab7c9 with changes to the testbench and ``mk/sim.mk`` that were not yet
committed, in the simulator of ``make sim`` unless a line says Verilator.

On the patched copy ``apb_reset_short`` passes at every pulse of 1 to 6 cycles. No
answer of an access given up reached the pins, neither as ``apb_pready`` while no
access phase ran nor as the end of the next access. On ``rtl/`` the same run fails
as before, with the same lines.

.. list-table::
   :header-rows: 1

   * - pulse (cycles)
     - cases
     - answer of the access given up seen, patched
     - next access ended by it, patched
     - next access ended by it, frozen
   * - 1
     - 20
     - in no case
     - 0
     - 20
   * - 2
     - 20
     - in no case
     - 0
     - 15
   * - 3
     - 20
     - in no case
     - 0
     - 6
   * - 4
     - 44
     - in no case
     - 0
     - 13
   * - 5
     - 44
     - in no case
     - 0
     - 0
   * - 6
     - 44
     - in no case
     - 0
     - 0

``make sim`` on the patched copy prints for the run::

   SHORT pulse 4: cases 44, abandoned 44, old pready at edges 0 to 8: 0 0 0 0 0 0 0 0 0, none 44, new transfers ended by it 0
   STIMULUS seed 1 draws 2490827 digest a6f577f062c31468 cycles 50735
   BENCH PASS

and ``make sim TOP_RTL=frozen SIM_RUNS=test=apb_reset_short`` fails with 109
mismatches in 46,874 cycles, as in the table of the proposed patch. The run is now
one of the directed runs of ``make sim-directed`` (``SIM_DIRECTED_RUNS``) and no
longer a listed miss.

The file list ``build/tb/files.f`` was written only when ``mk/sim.mk`` or a listed
file was newer than it. After a run on the patched copy, ``TOP_RTL=frozen`` names
files of ``rtl/`` that are older than the list, so the list kept the patched copy
and the run of the frozen RTL would have run the patched one. The list is now
checked on every call and rewritten when its content changes, and the Verilator
binary and the copies at other windows are rebuilt when it changes.

Short form for sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The full run took 34 s in Verilator on the frozen RTL (Regression, below), more
than sign-off's bench time leaves. Sign-off's bench for the ECO is to add the
short form instead, with the plusargs::

   +test=apb_reset_short +cases=pulse4

(``test=apb_reset_short,cases=pulse4`` in ``SIM_RUNS``, ``SIM_ECO_RUNS`` of
``mk/sim.mk``). It keeps the 4-cycle pulse, the shortest that the Interface
chapter allows, and 14 cases, each numbered and built as in the full run:

* the rank-store write after a CTRL read, followed by an access in the first
  cycle, at all twelve phases (cases 132 to 143). Its answer comes at edge 6,
  the only answer late enough to end an access started in the first cycle after
  a 4-cycle pulse;
* the same write followed by an access in the second cycle (case 75), whose
  answer comes at edge 6 as well;
* a read of word 31 of an entry started alone, answered with an error at
  edge 4 (case 76).

.. list-table::
   :header-rows: 1

   * - RTL
     - simulator
     - answer seen at edge 4, 5, 6
     - next access ended by it
     - mismatches
     - cycles
     - result
     - time (s)
   * - patched
     - ``make sim``
     - 0, 0, 0
     - 0 of 14
     - 0
     - 5,292
     - BENCH PASS
     - 9.0
   * - frozen
     - ``make sim``
     - 1, 0, 13
     - 12 of 14
     - 26
     - 4,566
     - BENCH FAIL
     - 8.7
   * - patched
     - Verilator
     - 0, 0, 0
     - 0 of 14
     - 0
     - 5,292
     - BENCH PASS
     - 3.3, 3.3, 4.3
   * - frozen
     - Verilator
     - 1, 0, 13
     - 12 of 14
     - 26
     - 4,566
     - BENCH FAIL
     - 3.6, 2.8, 2.8

Both simulators printed the same ``SHORT``, ``MISMATCH`` and ``STIMULUS`` lines.
The runs in the simulator of ``make sim`` were made at a load of 12 to 16, most
of it other work. The Verilator binaries were built by ``make sim-build
SIM_THREADS=4``, and for the frozen RTL with ``TOP_RTL=frozen
SIM_DIR=build/tb/frozen`` as well. Their times are wall times: for the patched
copy one run in ``make sim-verilator`` after sign-off's ten runs and two runs of
the binary alone, all at a load of about 2, and for the frozen RTL one run in
``make sim-verilator`` at a load of 16 and two alone at about 2. On the frozen RTL
the twelve phase cases are the twelve accesses ended early, in the same way as
case 73 of the full run::

   SHORT 133 pulse 4, write of entry 45 word 18 abandoned after a CTRL read, STATUS read in the first cycle, phase 81 ps: edges old setup 0, old pready 6, new setup 5, new pready 6, answer 00000000 error 0
   MISMATCH cycle 1518: apb read 18004 expected 00000001 got 00000000
   MISMATCH cycle 1518: pulse 4, write of entry 45 word 18 abandoned after a CTRL read, STATUS read in the first cycle, phase 81 ps: ended at edge 6, before edge 14, by the abandoned access's answer
   SHORT pulse 4: cases 14, abandoned 14, old pready at edges 0 to 8: 0 0 0 0 1 0 13 0 0, none 0, new transfers ended by it 12
   BENCH FAIL

and on the patched copy the same case waits for the interface's reset::

   SHORT 133 pulse 4, write of entry 45 word 18 abandoned after a CTRL read, STATUS read in the first cycle, phase 81 ps: edges old setup 0, old pready -1, new setup 5, new pready 14, answer 00000001 error 0
   SHORT pulse 4: cases 14, abandoned 14, old pready at edges 0 to 8: 0 0 0 0 0 0 0 0 0, none 14, new transfers ended by it 0
   BENCH PASS

Sign-off was not run on the changed bench, so its coverage, gate-level and mutant
checks have not seen the short form.

Bad chip select while not ready
-------------------------------

A first phase with no chip select or with more than one is dropped and sets
``bad_cs``. While the subchannel is not ready or not enabled, every first phase
is dropped and sets ``dropped_read`` (Interface, Read commands). The read
decoder sets both bits for a bad chip select while not ready. The reference model
set only ``bad_cs``, both in its decoder step and for a first phase in the last
cycle of a DFI reset (Random regression, Read at the end of a DFI reset).

``bad_cs_idle`` sends one burst to each of seven subchannels and reads STATUS
once the subchannels are ready.

.. list-table::
   :header-rows: 1

   * - subchannel
     - state at the first phase
     - chip selects
     - STATUS
   * - 0
     - enabled
     - two (0x81)
     - 0x9
   * - 1
     - ready, not enabled
     - two
     - 0xD
   * - 2
     - ready, not enabled
     - none
     - 0xD
   * - 3
     - ready, not enabled
     - one
     - 0x5
   * - 4
     - last cycle of a DFI reset as the model counts it
     - two
     - 0xD
   * - 5
     - fill, 30 cycles after the pin rises
     - none
     - 0xD
   * - 6
     - fill, 40 cycles after the pin rises
     - one
     - 0x5

With the model before its fix the run fails on every burst with a bad chip
select while not ready::

   MISMATCH cycle 394: apb read 08004 expected 00000009 got 0000000d
   MISMATCH cycle 449: apb read 0c004 expected 00000009 got 0000000d
   MISMATCH cycle 669: apb read 14004 expected 00000009 got 0000000d
   MISMATCH cycle 724: apb read 18004 expected 00000009 got 0000000d
   4 mismatches
   BENCH FAIL

The model now sets ``bad_cs`` for a bad chip select and, separately,
``dropped_read`` whenever the subchannel is not ready or not enabled, and it
serves a burst only with one chip select while ready and enabled. The run then
passes, with STATUS cleared and read back on subchannels 4 to 6::

   STIMULUS seed 1 draws 61986 digest bc4c7600dd364973 cycles 1549
   BENCH PASS

Regression
----------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make sim``
     - 18 of 20 runs pass in 2 min 42 s. ``ready_edge`` and ``apb_reset_short``
       fail and are listed misses (``SIM_MISSED_RUNS``)
   * - ``make sim-directed``
     - 8 of 8 pass in 61 s, ``bad_cs_idle`` among them
   * - ``make sim-build SIM_THREADS=1``
     - the bench builds in Verilator in 9 min 18 s, with no error
   * - the Verilator binary with ``+test=apb_reset_short`` and ``+test=bad_cs_idle``
     - the same ``SHORT``, ``MISMATCH``, ``HAZARD``, ``STIMULUS`` and verdict lines as
       the simulator of ``make sim``, in 34 s and 1.0 s

The logs of sign-off's ten runs are the same line for line as before the change,
apart from compile warnings, with the same digests and cycle counts (``random,seed=2``:
``STIMULUS seed 2 draws 295034 digest da551cdf6dfde897 cycles 4839``). The run
``apb_reset_short`` stretches a low phase of ``clk_apb``, which no other run does.

Not checked
-----------

* The pin always falls 0.5 ns after the setup edge of the access given up. A pin
  that falls one or more cycles later into the access moves the answer to an
  earlier edge, which matters only for pulses of 1 to 3 cycles, and was not run.
* In the 72 phase cases, rank-store reads were never answered later than
  edge 5, so at 4 cycles the fault was reached only through rank-store writes.
  Heavier traffic on the macros could bring a read there as well.
* The run has one seed. Its scenario draws nothing, and only the plant's data
  and ``apb_pprot`` are drawn.
* A DFI reset during the APB pulse and pulses longer than 6 cycles were not
  part of this run.
* Sign-off's coverage, gate-level and mutant checks were not run. The two new
  runs are not among sign-off's bench runs.
* The random regression (``make sim-regress``) was not run again after the
  model fix. The random run sends no bad chip select.
