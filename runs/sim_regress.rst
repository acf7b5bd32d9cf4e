Random regression
=================

The random run of the testbench (``+test=random``) drives all eight subchannels
with six rounds of 40 reads each, at drawn read latencies, loop gains, glitch
rates and strobe drift, with three register reads in every round, and then
trains the gates of a rank that the traffic left at the reset fill. In four
subchannels one nibble of one rank starts near an edge of the alignment window
and drifts towards it (Alignment window edges, below). Every output is compared
with the reference model in every cycle, as in the other runs.

``make sim-regress`` runs it at seeds 1 to 200 with the window at 16 UI and at
seeds 1 to 20 with the window at 12 and at 24 UI, five runs side by side at one
thread each, in the simulator of ``make sim``. The other windows run in the same
simulator from the copies of the sources that ``make sim-window`` builds, with
the partition's default and the bench's window changed together. A seed passes
when its run exits with 0 within 900 s, the last ``BENCH`` line of its log is
``BENCH PASS`` and it prints all ten ``HAZARD`` lines. A time-out, a crash or a
missing line fails the seed. The target prints the pass count, the failing seeds
and the hazard table, and fails when any seed fails. It is not part of CI. All
runs below but those of Alignment window edges were made from work trees of
commit dcfdd49 with the changes of this record applied step by step, before they
were committed.

Draws
-----

Every draw of the bench now comes from the bench's own generator (splitmix64)
instead of ``$urandom``, whose sequence and seeding differ between simulators.
The generator is seeded once from ``+seed``. The test process, the DFI command
stream, the APB master and the analog plant of each subchannel own a stream of
their own, so that no two processes share a sequence, and every statement draws
at most once, so that the order of the draws is fixed by the code. Before, the
random run drew up to four times in one argument list or expression, whose order
of evaluation is free, and the plant's data and glitches came from the
simulator's seeding of the clocked process.

The order of events within one time step is free as well. The random run
therefore acts only at rising edges of ``clk_dfi`` at which the APB master does
nothing, and it reaches them by delays, never by waiting on a clock edge. A run
that read the cycle count or set the plant at a falling edge, as the other runs
do, could otherwise see the bench's cycle before or after its update. The
register reads of a round and its reset run side by side in a fork with no draws
inside it.

The other 16 runs of ``make sim`` keep their scenarios apart from the data bits
and glitch positions, which the plant draws. Their logs in the simulator of
``make sim`` hold the same lines as before the change, apart from the new digest
and hazard lines.

Each run prints a digest of the scenario (all draws of the test process) and one
of the stimulus (all draws of the plants, the DFI commands and the APB master,
which depend on what the design does, together with the cycle count)::

   SCENARIO seed 2 draws 6026 digest 54a715e2de3b8381
   STIMULUS seed 2 draws 295034 digest da551cdf6dfde897 cycles 4839

Both digests and the summary lines were compared for seeds 1 to 5 in three forms:
the simulator of ``make sim``, Verilator (``make sim-build``, as sign-off builds
the bench) and the simulator's Verilator-like form (Tools, Choice of the form).

Every form printed the same digests, cycle count, summary lines, hazard lines
and verdict at every seed:

.. list-table::
   :header-rows: 1

   * - seed
     - scenario digest
     - stimulus digest
     - cycles
     - lanes checked end to end
     - verdict
   * - 1
     - c2b63095cb1648fd
     - 77edb4f009189a4c
     - 4,696
     - 69,348
     - pass
   * - 2
     - 54a715e2de3b8381
     - da551cdf6dfde897
     - 4,839
     - 59,312
     - pass
   * - 3
     - 6041abb074dd292f
     - 0cc22013d1ac0fb6
     - 4,751
     - 63,568
     - pass
   * - 4
     - 8a2cae1e9b41a1eb
     - 92eadad1e8eb7578
     - 4,707
     - 67,872
     - pass
   * - 5
     - f8c1be1fc23f0761
     - e0b11fdf4ccc7988
     - 4,718
     - 61,028
     - pass

The same comparison fails for the bench before this change. At seed 2 it counted
67,168 lanes checked end to end in the simulator of ``make sim``, 67,116 in the
Verilator-like form and 65,344 in Verilator. It also failed once for the changed
bench, on a fault of Verilator: ``longint'($realtime * 1000.0)`` gives whole
nanoseconds there, so the random run's delays missed the clock edges and seed 2
ran 3,904 cycles instead of 4,839 and failed on a register read. The bench now
reads the time into a real variable first (Tools, Simulation).

Hazards
-------

Each hazard is counted from what the bench sees happen in the run, not from what
was drawn. The counts that come from the reference model are events of the
model, whose outputs and registers are compared with the design's every cycle
and at every register read.

.. list-table::
   :header-rows: 1

   * - hazard
     - counted when
   * - ``rank_switch_tight``
     - the decoder passes on a burst whose tag differs from the previous burst's
       and whose first phase is 20 phases (5 cycles) after that burst's
   * - ``swap_shortest_lead``
     - a rank change enters the change queue with a lead of 6 cycles
   * - ``preamble_miss``
     - a nibble finds no preamble in a training burst
   * - ``ui_wrap``
     - a loop update takes a UI wrap, up or down
   * - ``queue_limit``
     - a rank change fills the change queue to its four entries
   * - ``glitch``
     - the plant flips a strobe sample inside a burst's toggles
   * - ``dfi_reset_traffic``
     - the DFI domain enters reset while bursts are on the pins or still to be sent
   * - ``apb_reset_traffic``
     - ``rst_apb_n`` falls while bursts are on the pins or still to be sent
   * - ``align_low_edge``
     - a lane of a burst is checked end to end at alignment code 0
   * - ``align_high_edge``
     - a lane of a burst is checked end to end at alignment code W-1

The first table (before) comes from the fixed draw order with the distributions
of the old random run, at seeds 1 to 200 and 16 UI. It has no reset at all, and
the queue was full in 16 seeds only. The distributions were then widened:

* the read latency of a subchannel is 8 or 18 with a quarter each, otherwise 9
  to 17, where it was uniform over 8 to 18;
* a subchannel opens one round in three with eight rank changes, half of them
  exactly 20 phases apart, which fills the queue at the longest lead;
* one round in eight pulls ``rst_apb_n`` low for 48 ``clk_dfi`` cycles (more
  than four APB cycles), 16 to 160 cycles into the round, while its register
  reads and bursts run;
* the last round resets the DFI domain for 4 to 30 cycles, at the same kind of
  point, in half of the seeds. The training that follows writes the
  configuration again, so the reset costs only the fill.

With the widened draws, before the fixes below, 191 of 200 seeds passed at 16 UI
and 19 of 20 at each other window. The second table (after) is the final
regression with the widened draws and the fixes.

.. list-table:: seeds 1 to 200 at 16 UI; seeds that hit the hazard, and its hits
   :header-rows: 1

   * - hazard
     - seeds before
     - hits before
     - seeds after
     - hits after
   * - ``rank_switch_tight``
     - 200
     - 23,756
     - 200
     - 45,648
   * - ``swap_shortest_lead``
     - 200
     - 20,905
     - 200
     - 39,291
   * - ``preamble_miss``
     - 200
     - 25,584
     - 200
     - 25,606
   * - ``ui_wrap``
     - 200
     - 40,621
     - 200
     - 38,235
   * - ``queue_limit``
     - 16
     - 20
     - 182
     - 2,203
   * - ``glitch``
     - 200
     - 181,560
     - 200
     - 177,323
   * - ``dfi_reset_traffic``
     - 0
     - 0
     - 96
     - 96
   * - ``apb_reset_traffic``
     - 0
     - 0
     - 107
     - 140

At 12 and 24 UI (seeds 1 to 20) the final regression counts 20 seeds for every
hazard but ``queue_limit`` (19 seeds, 244 hits), ``dfi_reset_traffic`` (8) and
``apb_reset_traffic`` (12 seeds, 16 hits). ``make sim-regress`` passed 240 of 240
runs in 12 min 46 s of wall time::

   window 16 UI: 200 of 200 seeds pass
   window 12 UI: 20 of 20 seeds pass
   window 24 UI: 20 of 20 seeds pass
   REGRESS PASS

The other windows add little. The random run starts every lane at alignment code
0, and in these seeds no wrap met the limit of 11, so the logs at 12 UI equal those
at 16 UI line for line at all 20 seeds. At 24 UI (V = 3) the data comes a cycle
later, the checks and verdicts are the same, and the lane counts differ slightly.
The window's edges are left to the runs ``workload`` and ``wrap``, which ``make
sim-window`` runs at 12 and 24 UI in Verilator (not run for this record).

Run length
----------

The random runs 1 and 2 are two of sign-off's ten bench runs, which must stay
within its time. Their length in cycles and their time in the sign-off form
(Verilator) are:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - ``random,seed=1``
     - 4,652
     - 4,696
     - 6.20, 5.21
     - 5.16, 5.00
   * - ``random,seed=2``
     - 4,674
     - 4,839
     - 4.81, 5.71
     - 4.65, 5.48

The seconds are two alternating runs of each binary on the loaded machine. The
old bench prints no cycle count, so its cycles come from its output checks, eight
a cycle after the first six. Seed 2 runs 3.5% more cycles and no more time,
because the plant now draws 64 bits of data at once and a glitch gap once per
glitch, where it drew once a lane and once a sample.

``signoff run signoff/lepus_rdp.toml --only design,bench`` passed on the changed
bench (``PASS  bench  14 of 14 items passed``). Its ten runs took 32.6 s of the
40 s allowed (``rtl_simulation_s``) at a load of about 8, the random runs 3.03 s
and 2.84 s, with the same digests as in the table above.

Failing seeds
-------------

Every failing seed of both regressions was traced to its cause. None is a fault
of the RTL. The scenario digest of each seed is the same before and after its
fix, so each row is the same scenario.

.. list-table::
   :header-rows: 1

   * - seeds
     - draws
     - before the fix
     - after
   * - 25, 49, 57, 60, 68, 78, 85, 103, 110, 124, 133, 137, 156, 161, 176, 178
     - old distributions
     - ``subchannel 6 trained 265 gates and missed preambles 1111011111`` (seed 25)
     - 16 of 16 pass
   * - 21, 29, 31, 100, 121, 145
     - widened
     - ``apb read 0c004 expected 00000581 got 0204079c`` (seed 31)
     - 6 of 6 pass
   * - 9, 167, 168
     - widened
     - ``apb read 18004 expected 01000001 got 01000005`` (seed 168)
     - 3 of 3 pass

Glitch before the last training burst (bench)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The random run ends with a training burst whose preamble every nibble must miss.
Its preamble rises at sample 16 of the span, so the preamble's second rising
edge falls on sample 24, one sample beyond it. A print added for the diagnosis
of seed 25 showed, for subchannel 6 nibble 5::

   GLITCH cycle 3775 subchannel 6 nibble 5 sample 6 raw 0 covered 0
   model 3776: preamble nibble 5 gate 0 span 16 rise 16 match 1 samples 100011110000000000000000

The glitch sits two samples before the burst's first rising edge. The majority
filter turns the low sample between them high, so the edge moves from sample 24
to 23 of the span, inside it, and the nibble matches. Design and model agree
(no output or register mismatch), and the filter of Interface, Edge detection
does exactly this. The
bench's expectation was wrong: the glitch rate of the traffic was still on. The
bench now sets every glitch rate to zero for that burst. The other 15 seeds fail
the same way, and so does the old seed 2 in the simulator's Verilator-like form,
where the glitch fell on sample 6 of cycle 3786 for subchannel 2 nibble 8.

APB transfer after a reset pin (bench)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's APB master gives up its transfer at the first ``clk_apb`` edge at
which ``rst_apb_n`` is low, as a master reset by the pin does. It then started
the next transfer at once, while the pin was still low, and the interface,
which enters reset five APB cycles after the pin, was still waiting for the
given-up one. The diagnosis print at seed 31 shows each ``clk_apb`` rising edge
(time in ps) and each transfer's end as the master saw it::

   APBTRACE 1648300 cycle 1812 pin 0 reset_n 1 psel 1 penable 0 paddr 0a108 waiting 0 done 00000000 pready 0 prdata 00bf001e start 00000010
   APBTRACE 1658300 cycle 1823 pin 0 reset_n 1 psel 1 penable 1 paddr 0a108 waiting 1 done 00000000 pready 0 prdata 00bf001e start 00000000
   APBEND cycle 1824 write 0 address 0a108 data 00000000 read 00bf001e error 0 aborted 1 waited 0
   APBBEGIN cycle 1829 write 0 address 0c004
   APBTRACE 1668300 cycle 1834 pin 0 reset_n 1 psel 1 penable 0 paddr 0c004 waiting 1 done 00000000 pready 0 prdata 00bf001e start 00000000
   APBTRACE 1678300 cycle 1845 pin 1 reset_n 1 psel 1 penable 1 paddr 0c004 waiting 1 done 00000010 pready 0 prdata 00bf001e start 00000000
   APBTRACE 1688300 cycle 1856 pin 1 reset_n 0 psel 1 penable 1 paddr 0c004 waiting 0 done 00000000 pready 1 prdata 0204079c start 00000000
   APBEND cycle 1857 write 0 address 0c004 data 00000000 read 0204079c error 0 aborted 0 waited 1

``psel`` fell for less than one APB cycle between the two transfers, so the
interface never saw it low and saw one transfer whose address changed, which no
APB slave can follow. The read of STATUS of subchannel 2 took the rank-store
word of subchannel 1. The master now starts no transfer while the pin is low,
as a master held in reset by the pin could not. The directed run ``apb_reset``
starts its next transfer only after the pin rises, so it is unchanged.

Read at the end of a DFI reset (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At seed 168 a burst of subchannel 5 began on phase 2 of cycle 1912, the last
cycle in which the model held the decoder in reset (the pin rose in cycle 1908).
The decoder registers the DFI inputs and judges a first phase one cycle later.
In cycle 1913 it was out of reset and not ready, so it dropped the read and set
``dropped_read`` (Interface, Read commands and Resets). The model judged the
first phase in its own cycle, in reset, and set nothing. Each line of the
diagnosis print shows, at a rising edge, the decoder's registered enables, its
reset and its first-phase flag, and the model's state after its last step::

   DEC 1739826 cycle 1913 pin 1 rstn 0 en 1111 start 0 ready 0 enable 0 init 0 | model rst 0 ready 0 init 0 inburst 1 phases 2
   DEC 1740735 cycle 1914 pin 1 rstn 1 en 1111 start 1 ready 0 enable 0 init 0 | model rst 1 ready 0 init 0 inburst 1 phases 6
   DUTDROP 1741644 cycle 1915 subchannel 5 init 0
   MISMATCH cycle 3640: apb read 18004 expected 01000001 got 01000005

The model now keeps a first phase found in its last reset cycle and drops it,
with ``dropped_read`` or ``bad_cs``, in its first cycle out of reset. Each fix was
checked alone: with the model fix only, seed 168 passes and seed 31 still fails,
and with the master fix only, the reverse.

Alignment window edges
----------------------

The runs of this section were made in a work tree of commit 04ab7c9 with the
changes of this section, which were not yet committed, on the patched copy of the
top's RTL (``TOP_RTL=patched``, the default since that commit).

Draw
~~~~

The random run left every lane at the reset fill, alignment code 0, which is the
low edge of the window. No lane came near code W-1, and no draw depended on W, so
the 20 logs at 12 UI equaled those at 16 UI line for line. The run now draws, in
each pair of subchannels (0 and 1, 2 and 3, 4 and 5, 6 and 7), one subchannel
that carries an edge nibble:

* the nibble is 1, 3, 4, 6 or 9, whose four align codes lie in one rank-store
  word, and the rank is 0 to 3, the ranks of the traffic;
* in pairs 0 and 2 each of its lanes starts at code W-1-d, and in pairs 1 and 3
  at code d, with d drawn from 0 to 2 for each lane, and the plant's lane skew
  is set to match;
* the nibble's strobe drifts towards that edge at 0.006 to 0.012 samples a cycle,
  where the other nibbles drift at up to 0.008 samples a cycle either way. An
  earlier strobe raises the delay code, whose wraps raise the align codes.

The words that differ from the fill, at most four, are written before tracking
is enabled, because a rank-store write ends with an error while
``CTRL.track_en`` is high (Interface, Access outcomes). The scenario stream of
the random run is seeded with the seed and W, so that each window draws
scenarios of its own. In the after regression each of seeds 1 to 20 has three
different scenario digests at 12, 16 and 24 UI.

Results
~~~~~~~

``make sim-regress`` ran the old draw with the two new hazard lines (before) and
the final draw (after). Before, every seed passed (240 of 240 in 9 min 36 s, four
runs side by side). After, 240 of 240 seeds passed in 18 min 32 s of wall time
with ``SIM_REGRESS_JOBS=2``, because a run of the simulator at one thread keeps
about two cores busy. The machine's load was 12 to 17 during that run, most of
it other work::

   window 16 UI: 200 of 200 seeds pass
   window 12 UI: 20 of 20 seeds pass
   window 24 UI: 20 of 20 seeds pass
   REGRESS PASS

.. list-table:: seeds 1 to 200 at 16 UI; seeds that hit the hazard, and its hits
   :header-rows: 1

   * - hazard
     - seeds before
     - hits before
     - seeds after
     - hits after
   * - ``rank_switch_tight``
     - 200
     - 45,648
     - 200
     - 45,769
   * - ``swap_shortest_lead``
     - 200
     - 39,291
     - 200
     - 39,645
   * - ``preamble_miss``
     - 200
     - 25,606
     - 200
     - 25,607
   * - ``ui_wrap``
     - 200
     - 38,235
     - 200
     - 39,198
   * - ``queue_limit``
     - 182
     - 2,203
     - 181
     - 2,282
   * - ``glitch``
     - 200
     - 177,323
     - 200
     - 179,563
   * - ``dfi_reset_traffic``
     - 96
     - 96
     - 106
     - 106
   * - ``apb_reset_traffic``
     - 107
     - 140
     - 117
     - 171
   * - ``align_low_edge``
     - 200
     - 10,759,796
     - 200
     - 10,322,212
   * - ``align_high_edge``
     - 0
     - 0
     - 199
     - 20,702

The first eight rows before equal those of the final regression of Hazards, so
the old draw ran the same scenarios. At the other windows (seeds 1 to 20) the
edges were hit as follows.

.. list-table::
   :header-rows: 1

   * - window
     - ``align_low_edge`` before
     - ``align_high_edge`` before
     - ``align_low_edge`` after
     - ``align_high_edge`` after
   * - 12 UI
     - 20 seeds, 1,078,888
     - 0 seeds
     - 20 seeds, 1,060,031
     - 20 seeds, 1,652
   * - 24 UI
     - 20 seeds, 1,078,504
     - 0 seeds
     - 20 seeds, 1,043,002
     - 20 seeds, 2,167

The low edge count is mostly lanes of ranks at the reset fill, as before. Seed 86
at 16 UI checked no lane at code 15. Both of its high edge nibbles started at
codes 13 and 14, and no burst of theirs was checked end to end with a lane at
15. The cause was not traced further. Of the other hazards at 12 and 24 UI,
``queue_limit`` fell from 19 to 15 seeds at 12 UI, and the rest kept their
shares.

Length and time
~~~~~~~~~~~~~~~

Each write adds about 70 cycles. Over the 200 seeds at 16 UI the run took 4,725
cycles on average before (4,652 to 4,894) and 4,998 after (4,894 to 5,224). The
two random runs of sign-off were timed in Verilator, with the bench of commit
04ab7c9 and the changed bench each built by the command line of ``make
sim-build``, three runs of each, alternating, at a load of about 2:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - ``random,seed=1``
     - 4,696
     - 5,026
     - 3.27, 4.01, 4.46
     - 3.77, 4.25, 3.79
   * - ``random,seed=2``
     - 4,839
     - 4,960
     - 3.65, 4.10, 4.27
     - 4.14, 4.03, 3.55

The spread between runs of one binary is larger than the change. Verilator and
the simulator of ``make sim`` print the same digests::

   SCENARIO seed 1 draws 6010 digest 6b258c9f9009e65f
   STIMULUS seed 1 draws 300871 digest 19edaf15da241b58 cycles 5026
   SCENARIO seed 2 draws 5935 digest fbd017baeed59f4e
   STIMULUS seed 2 draws 295656 digest 40456f721a2cc71b cycles 4960

Sign-off's ten runs and the short form of ``apb_reset_short`` (record APB reset
pulses and bad chip selects while idle) were run together by ``make
sim-verilator`` on this machine at a load of about 1.5. The ten runs' own times
add up to 36.8 s, the short form's is 3.3 s, and the target took 40.6 s.
Sign-off's own run of the ten took 32.6 s before this change (Run length).
Sign-off itself was not run for this section.

Seeds that failed
~~~~~~~~~~~~~~~~~

Two faults of the bench failed seeds with the new draw. The first failed every
seed at 12 UI in a run of seeds 1 to 20 made before the regression. The second
failed two seeds of the first regression with the new draw, whose other 238
seeds passed (20 min 36 s). Neither is a fault of the RTL or of the model, and
each fix leaves the scenario digests unchanged.

.. list-table::
   :header-rows: 1

   * - seeds
     - before the fix
     - after
   * - 1 to 20 at 12 UI
     - ``subchannel 5 lane 18 at code 11: oldest bit latency 5, expected 6`` (seed 1)
     - 20 of 20 pass
   * - 162 and 170 at 16 UI
     - ``apb read 1c004 expected 000025a0 got 000025a1`` (seed 162)
     - 2 of 2 pass

Top code below W = 8V (bench)
"""""""""""""""""""""""""""""

The bench checks that the first beat of a lane at code W-1 reaches
``dfi_rddata`` exactly 4+V cycles after it was presented. That holds at W = 16 and
24, where W-1 is 8V-1 and the beat comes one UI after the burst's zero-offset
position. At W = 12 the lane's beats come s = 5 UI after that position, and for a
burst on phase p the first beat is presented in the cycle that holds UI 2p+5 of
the burst. For p = 2 and 3 that is the next cycle, so the latency is 5 cycles.
The design and the model agree, and the Interface chapter bounds the latency at
4+V without requiring it at every code. The runs ``workload`` and ``wrap`` at
12 UI start their bursts on phase 0 and never showed it. The bench now expects
4+V-floor((2p+s)/8) cycles, which is 4+V at W = 16 and 24.

STATUS read that ends as the DFI domain enters reset (bench)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The round with a DFI reset runs its register reads beside the reset. At seed 162
a STATUS read of subchannel 6 ended in the cycle in which the model entered
reset. A diagnosis print, not committed, showed each access and the model's
reset and ready bit (DFI cycles)::

   DIAG 2258 begin read 1c004 pin_apb 1 pin_dfi 1 model_rst_n 1 ready 1
   DIAG 2307 model reset 0
   DIAG 2308 end read 1c004 read 000025a1 error 0 aborted 0 waited 3 pin_apb 1 pin_dfi 0 ready 0
   MISMATCH cycle 2308: apb read 1c004 expected 000025a0 got 000025a1

The register block read STATUS before the reset, with ``ready`` high. The
bench accepts for each bit of a read any value that the model held during the
access, but its watch samples the model before each step, so the step of the
access's last cycle, which cleared ``ready``, was never sampled, and the bench
expected the model's value at the end alone. The watch now samples the model once
more when the access ends. Seed 170 failed the same way on subchannel 5.

Open points
-----------

* The model sets only ``bad_cs`` for a first phase with a bad chip select while
  the subchannel is not ready, where the decoder sets ``bad_cs`` and
  ``dropped_read``, as the Interface chapter's Read commands asks. No run drives
  such a burst, so no run fails on it.
* With a pin pulse of exactly four APB cycles, a master that starts a transfer
  in the first APB cycle after the pin rises could still meet the interface
  before its own reset arrives, if a given-up transfer's answer lands in that
  cycle. The random run's pulse is 4.4 APB cycles, and this was not seen.
* The random run takes one nibble of one rank to an edge of the alignment
  window in four subchannels, and only nibbles 1, 3, 4, 6 and 9, whose align
  codes a single register write sets. Drawn codes for every lane and rank would
  take 15 writes per rank and subchannel, which the run's time does not
  allow. Most lanes still start at the reset fill, code 0.
* The stimulus of every run changed, because the analog plant and the APB
  master now draw from the bench's generator. ``signoff run --only
  design,bench,coverage,mutants,gatesim`` on the changed bench (commit ab4b745)
  passed at both levels: lines and branches 100% and 100%, gate-level runs 20
  of 20, mutants caught 28 of 30 and 16 of 20 in control at the top and 29 of
  30 and 19 of 20 in the partition.
