Drain of a subchannel disable
=============================

A subchannel is disabled by a CTRL write with enable 0. The write reaches the
subchannel's register block through the APB handshake in cycle w (``clk_dfi``).
On the RTL of release 1.3 the internal enable ``cfg_enable`` falls in w+2, so the
read decoder stops accepting at once and the partition ignores its command
inputs from then on, while ``dfi_init_complete`` falls only in w+3. A burst that
was accepted before the write, or sent while ``dfi_init_complete`` was still
high, is therefore torn or lost (DR-30). The earlier runs disabled a subchannel
only after ``drain()``, with no burst in flight, and never saw it.

Release 1.4 applies change 2 of ``eco/`` after change 1. The subchannel stays
enabled while ``dfi_init_complete`` is high or its decoder holds an accepted
burst, and ``dfi_init_complete`` falls in w+2. The reference model computes the
internal enable of release 1.4 as::

   cfg_enable(t+1)    = quiet(t) ? (ctrl_enable(t) || init_complete(t) || busy(t)) : cfg_enable(t)
   init_complete(t+1) = ready(t) && cfg_enable(t) && ctrl_enable(t)

where busy(t) holds in the cycle after a first phase sent while the subchannel
is enabled, accepted or not, and from the cycle in which the decoder accepts a
burst to the burst's last gate cycle. A first phase sent in cycle s is accepted
when the partition is ready and enabled in cycle s+1. The testbench checks the
ports only.

Placing the write
-----------------

A CTRL write takes a fixed number of cycles to reach the register block when its
transfer starts at one phase of ``clk_apb`` against ``clk_dfi``. The drain runs
move a rising edge of ``clk_apb`` to 300 ps after a rising edge of ``clk_dfi``
before every write of the subchannel, start the write from there and place the
bursts from the landing cycle. The count (14 cycles) is measured once from an
enable, whose ``dfi_init_complete`` rises three cycles after the request. The
model takes each placed write at the end of its landing cycle instead of
following the pins. In the simulator of ``make sim`` the probe of the register
blocks' requests checks every landing against its plan. Sign-off's bench has no
probe, and there the fall of ``dfi_init_complete`` in w+2 is the check.

Runs
----

Every run drives subchannel 3 and random reads on the seven others, drawn as in
the random run. Besides the comparison with the model in every cycle, each run
counts the valid phases of each burst of subchannel 3 at the pins. A burst must
show all eight, or none when the rule of the drain drops it, and the model must
have dropped exactly the bursts that the rule drops.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - cycles
   * - ``test=drain_landing``
     - one case per offset of a burst's first phase from w, -9 to 3, at read
       latencies 8 and 18, each followed by an enable. At offsets 2 and 3 the
       burst comes after the fall behind an earlier burst of another rank, which
       holds the decoder up to the last cycle, a cycle longer from a later phase,
       or has just let it go
     - 10,225
   * - ``test=drain_landing,cases=short``
     - offsets -8, -7, 0, 1, 2, 3 at latency 8 and -9, 1, 3 at latency 18
     - 4,955
   * - ``test=drain_reenable``
     - bursts without a gap from w-10, an enable written during the drain,
       68 bursts in all
     - 2,398
   * - ``test=drain_tracking``
     - a disable while tracking is on, bursts from w-3 to w+20, then tracking
       off and one burst after the drain
     - 2,442
   * - ``test=drain_reset``
     - a DFI reset whose pin falls in w+7, with bursts at w-9, w-7, w-4 and w+1
     - 2,364

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - release 1.4
   * - ``test=drain_landing``
     - BENCH FAIL, 10,344 mismatches. Latency 8: offset -7 torn (4 of 8
       phases), -6 to 1 lost or dropped, the holding bursts of offsets 2 and 3
       torn (4 and 3 of 8). Latency 18: offsets -9 to 2 lost or dropped, holding
       bursts torn (6 and 4 of 8)
     - BENCH PASS, every burst whole but the one at offset 3 of latency 18,
       which is dropped and counted in STATUS.dropped_read
   * - ``test=drain_landing,cases=short``
     - BENCH FAIL, 6,580 mismatches
     - BENCH PASS
   * - ``test=drain_reenable``
     - BENCH FAIL, 2,028 mismatches
     - BENCH PASS, ``dfi_init_complete`` low from w+2 to e+1, all 68 bursts whole
   * - ``test=drain_tracking``
     - BENCH FAIL, 119 mismatches, ``dfi_init_complete`` stays high
     - BENCH PASS
   * - ``test=drain_reset``
     - BENCH FAIL, 10 mismatches, the burst at w-7 torn
     - BENCH PASS, the bursts at w-9 and w-7 whole, the two in flight lost,
       CTRL at its reset value

On release 1.3 the logs of ``make sim-drain-before`` hold::

   MISMATCH cycle 2102: RL 8 offset -8: dfi_init_complete fell in cycle 2063, the write reached the register block in 2060
   [2412] RL 8 offset -7: burst in cycle 2363 phase 0, dfi_init_complete 1, 4 of 8 valid phases (torn), expected whole
   [2722] RL 8 offset -6: burst in cycle 2674 phase 0, dfi_init_complete 1, 0 of 8 valid phases (lost or dropped), expected whole
   [4892] RL 8 offset 1: burst in cycle 4851 phase 0, dfi_init_complete 1, 0 of 8 valid phases (lost or dropped), expected whole
   [5202] RL 8 offset 2: burst in cycle 5162 phase 0, dfi_init_complete 1, 0 of 8 valid phases (lost or dropped), expected whole
   MISMATCH cycle 1869: burst 1: burst sent in cycle 1721 with dfi_init_complete 1 came out torn, 4 of 8 valid phases

and on release 1.4 those of ``make sim`` hold for the same cases::

   [2412] RL 8 offset -7: burst in cycle 2363 phase 0, dfi_init_complete 1, 8 of 8 valid phases (whole), expected whole
   [5202] RL 8 offset 2: burst in cycle 5162 phase 0, dfi_init_complete 0, 8 of 8 valid phases (whole), expected whole
   [9232] RL 18 offset 2: burst in cycle 9192 phase 3, dfi_init_complete 0, 8 of 8 valid phases (whole), expected whole
   [9542] RL 18 offset 3: burst in cycle 9503 phase 0, dfi_init_complete 0, 0 of 8 valid phases (lost or dropped), expected dropped
   [1906] subchannel 3: disable in cycle 1728, enable in 1806, 68 bursts without a gap

The burst at offset 2 of latency 8 comes in w+2. On release 1.3
``dfi_init_complete`` is still high in that cycle and the burst is dropped. On
release 1.4 ``dfi_init_complete`` has fallen, and the burst is accepted and
delivered because the burst at w-7 still holds the decoder.

Disable while tracking
----------------------

The run ``registers`` writes enable 0 while tracking is on, on every subchannel,
and the model counts these writes at the end of the run. On subchannels 0, 3 and
4 the first such write also turns tracking on. The write lands while the
partition is quiet, so ``cfg_enable`` is held by ``dfi_init_complete`` in w+1,
and from w+2 on ``cfg_track_en`` keeps it, so the partition stays enabled until
tracking is turned off. Release 1.3 disabled it. The model takes the whole CTRL
word of such a write from the cycle in which ``dfi_init_complete`` falls, and
the run passes on release 1.4. No burst is sent there, so the difference shows
at no output.

Mutants of change 2
-------------------

Each changed line of change 2 has its mutants in ``tests/cases/mutants``
(``eco2_01`` to ``eco2_12``), diffs against the copy of release 1.4 taken by
``make test-mutants`` with ``TOP_RTL=patched2`` only. ``test=drain_landing``
catches all twelve. Without the term ``start && enable`` of the decoder's
``busy`` (``eco2_08``) the partition is disabled for the one cycle in which a
burst accepted after the fall sends its rank pulse, and is enabled again by the
gates in the delay line. The burst's data still comes out whole, so the mutant
shows only through the lost rank change, and the bursts after the fall in
``drain_landing`` are therefore of another rank with trims of their own.

.. list-table::
   :header-rows: 1

   * - line
     - mutants
     - caught by
   * - ``cfg_enable <= ctrl_enable || init_complete || decode_busy``
     - each term dropped, either ``||`` made ``&&``
     - ``test=drain_landing``
   * - ``init_complete <= sts_ready && cfg_enable && ctrl_enable``
     - ``&& ctrl_enable`` dropped, the last ``&&`` made ``||``
     - ``test=drain_landing``
   * - ``busy = (start && enable) || !line_empty``
     - each term dropped, ``||`` made ``&&``, ``start && enable`` made
       ``start || enable``, ``!line_empty`` made ``line_empty``
     - ``test=drain_landing``

Short form for sign-off
-----------------------

Sign-off's bench takes the short form with the plusargs::

   +test=drain_landing +cases=short

(``SIM_ECO_RUNS`` of ``mk/sim.mk``). The bench was built without the probe, as
sign-off builds it (``make sim-verilator SIM_PROBE= SIM_THREADS=4``, about 5
minutes to build). There the short form took 2.1 s on release 1.4 (BENCH PASS),
and sign-off's twelve runs 34.3 s together. On release 1.3 the short form ends
in BENCH FAIL with 6,580 mismatches in the simulator of ``make sim``. Both
simulators print the same ``STIMULUS`` line::

   STIMULUS seed 1 draws 239871 digest 881ef85efbefcb99 cycles 4955

What was run
------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make sim``
     - 31 runs, all pass but ``ready_edge`` (listed miss), in 3 min 47 s
   * - ``make sim-drain-before``
     - passes, the five drain runs end in BENCH FAIL with mismatches on
       release 1.3
   * - ``make test-mutants``
     - passes, the twelve mutants of change 2 and the ten earlier cases as before
   * - ``make sim-regress SIM_REGRESS_JOBS=5``
     - REGRESS PASS, 240 seeds (200 at 16 UI, 20 each at 12 and 24), in 7 min 4 s
   * - ``make RELEASE=1.3 SIM_DIR=build/tb13m test-mutants``
     - passes, the earlier cases as before, the twelve of change 2 not taken
   * - ``make sim-verilator SIM_PROBE=`` (the bench as sign-off builds it)
     - sign-off's ten runs, both short forms and the four drain runs pass on
       release 1.4, the twelve runs of sign-off's list in 34.3 s together;
       ``request_once`` fails there because it counts requests through the
       probe, and ``ready_edge`` fails as in ``make sim``
   * - the Verilator binary of release 1.3 without the probe, the four drain runs
       and the short form
     - all five end in BENCH FAIL with the mismatch counts of ``make sim``

Not checked
-----------

* Sign-off was not run on the changed bench, so its coverage, gate-level and
  mutant checks have not seen the new runs.
* The existing runs place their CTRL writes by the pins. The model takes a
  disable there from the fall of ``dfi_init_complete``, so only the drain runs
  check that the fall comes in w+2.
* The model accepts a burst sent one or two cycles before ``dfi_init_complete``
  rises after an enable, as the decoder does, but no run sends one.
* The drain runs use one seed and one phase of ``clk_apb`` against ``clk_dfi``.
* No run sends a first phase with a bad chip select, or while the partition is
  not ready, during a drain, where change 2 holds the enable one cycle longer
  than for no burst at all.
