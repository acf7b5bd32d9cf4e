Design review
=============

Each row is a fault of the plan, shown by a concrete failing case. The plan
was changed for every row except where the row gives the reason for leaving
it. The last column names the bench runs of the top-level testbench, the make
targets and the runs of the run table that check the fix. Every bench run
compares the DFI and analog outputs with the reference model in every cycle
and fails on a broken traffic rule, a queue overflow under the rules, a swap
due before the shadow is loaded and a swap that reloads the write-back buffer
before its write-back.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - DR-1
     - high
     - A to B at the tightest interval. The alignment codes were part of the
       active state and changed at the swap while A's last two words were
       still in the alignment stages, so they left with B's codes. A UI wrap
       between bursts of one rank shifted words by one UI in the same way.
     - The alignment codes travel with the data. ``rdp_align`` keeps its own
       copy, used as given in Interface, Read path. A due UI wrap is taken
       only by an update whose window has been idle for three cycles
       (Interface, Phase loop), so no word in the alignment stages is read
       with a stepped code.
     - Bench run rank_switch, two ranks at codes 0 and 9 UI on every lane,
       A to B and A to B to A at 5 cycles. Bench run wrap, wraps that fall
       due between same-rank bursts one cycle apart. Bench run align_landing,
       register writes to alignment codes that land one and two cycles after
       a burst's last window cycle, while its last words are still aligned.
   * - DR-2
     - high
     - A to B to A at 5 cycles. A's loop updates from its last beats landed
       in the write-back buffer after the shadow had taken A, so A came back
       without them and in steady A-B-A-B traffic neither rank tracked. A
       register write to a shadowed or active tag was lost the same way.
     - Every tagged write goes in the same cycle to every copy that holds the
       tag. The loop takes 4 cycles and the write-back comes after the last
       update.
     - Bench run tracking, A-B-A-B and A-B-C at 5 cycles under a strobe
       phase ramp with the written-back codes and integrators read back, and
       register writes to the shadowed and active tags while A-B-A-B runs.
       Bench run rank_switch, register writes to a rank that only the
       write-back buffer holds and to one that only the shadow holds. Bench
       run store_active, register reads and writes of the active rank in
       every subchannel and nibble. Bench run shadow_write, a register write
       to a rank that only the shadow holds while the swap is held back by
       bursts without a gap, against the traffic rules.
   * - DR-3
     - high
     - The read path was counted as 5 cycles for every code. A lane at code
       15 takes its oldest bit two words back, 8 cycles pin to pin, and a
       24 UI window needed 9.
     - The port register is the newest history word and the gate
       qualification is part of the output register. The longest path is
       4 + V cycles, 6 for 12 to 17 UI and 7 for 18 to 24 UI.
     - Bench run workload, where every lane checked end to end must arrive
       within 8 cycles pin to pin and a lane at code W-1 in exactly 4 + V.
       ``make sim-window`` runs workload and wrap at 12 and 24 UI, outside
       sign-off.
   * - DR-4
     - high
     - One swap edge for the whole partition had to wait for the latest
       lane. Counted from the earliest lane's last beat that is W/8 + 1
       cycles, 4 at 24 UI.
     - The tag compare is common and each nibble swaps at its own edge, when
       its window closes after the old rank's last beat.
     - Bench run rank_switch, which fails when a nibble's new codes reach
       the pins more than 3 cycles after its last beat, at the tightest
       interval with nibbles at different coarse positions.
   * - DR-5
     - medium
     - A gapless same-rank stream with a 6-cycle lead had three tags waiting
       in a queue of two. A lead of 10 at the 5-cycle interval overflowed it
       as well.
     - Only rank changes are queued, with their swap cycle. The lead is 6 to
       16 cycles and the queue holds four. An overflow sets a sticky bit under
       an assertion.
     - Bench run rank_switch, A, B, C and D at 5 cycles with lead 16 (RL 18)
       and then a gapless same-rank stream at that lead. Bench run overflow,
       changes 3 cycles apart that overflow the queue, set the sticky bit
       and are cleared by a STATUS write.
   * - DR-6
     - medium
     - At 1:4 a burst on phase 2 starts 4 UI into a word and spans three
       words, which one valid bit can't mark.
     - ``dfi_rddata_valid`` has one bit per phase, and bursts may start on
       any phase.
     - Bench run rank_switch, bursts starting on every phase and A to B
       with B on phase 2. Bench run gate_phase, bursts on phases 0 to 3.
   * - DR-7
     - high
     - A DFI reset alone. A 5-cycle pulse was missed by a synchronizer on the
       APB clock about half the time, a toggle handshake reset on one side
       gave a false acknowledge, configuration copies disagreed, and nine
       synchronizers could resolve one short pulse differently.
     - ``rst_dfi_n`` is synchronized once and distributed as a pipelined
       synchronous reset of equal depth, with a minimum pulse of 4 cycles.
       Handshakes are four-phase and idle after a reset of either side. The
       configuration lives only in the DFI domain.
     - Bench run dfi_reset, pulses of 4, 11 and 30 cycles during reads, at
       six points of an outstanding CTRL read, rank-store write and
       rank-store read, and CTRL, STATUS and the entry read back once READY
       is set (Interface, Resets). Bench run request_once, one request at the
       register block for each access, and none after a DFI reset for the
       access that it overtook (``make sim`` only, through the probe of the
       register blocks' requests).
   * - DR-8
     - high
     - A write to rank-store entry 40 in the first cycles after a DFI reset
       was accepted and then overwritten by the fill. A read in the first
       cycle after release needed the macro port that the fill owns.
     - Everything counts as reset until ``sts_ready``. Accesses end with
       ``apb_pslverr`` and the decoder drops reads with a sticky bit.
       ``dfi_init_complete`` is ready and enabled.
     - Bench run dfi_reset, rank-store writes to entries 40 and 63 in the
       first APB cycle after release and near the end of the fill, and DFI
       reads in the first cycle after release, near the end of the fill and
       in the first cycle of ``dfi_init_complete``. ``make sim-regs`` drives
       the register block alone with requests in the cycle before
       ``sts_ready`` rises and in the first two cycles after it, and checks
       the refusal, the served accesses and the state each write leaves.
   * - DR-9
     - high
     - An APB reset alone pushed reset values into the DFI domain mid-stream,
       a new read latency regated bursts in flight, and an access outstanding
       across the reset was taken as the next transfer's acknowledge.
     - The configuration lives only in the DFI domain, and an APB reset
       resets only the APB interface and the APB halves of the handshakes. A
       new read latency waits for an empty delay line.
     - Bench run apb_reset, during reads on every subchannel with a read
       latency of 13 and tracking on, and again with a STATUS read and with a
       refused rank-store write outstanding. Bench run registers, a new read
       latency written while a stream runs.
   * - DR-10
     - medium
     - A lane at code 0 whose nibble wrapped downward got code 31, and code
       W-1 stepping up gave W. The lane returned undefined bits with valid
       high.
     - No wrap is taken that would carry a lane outside 0 to W-1. The delay
       code saturates, its range reaching beyond one UI, and a sticky bit
       asks for retraining.
     - Bench run wrap, lanes at 0 and W-1 with the strobe ramped both ways
       through wraps, a refused wrap, the delay code clamped at 1023, and
       every alignment code read back below W. ``make sim-window`` repeats it
       at 12 and 24 UI.
   * - DR-11
     - high
     - The 20 um band has about 550 usable east-west tracks, but a central
       register file needed about 720 nets through the cut beside the centre.
       The overflow went to M2 and an 800 um path missed 909 ps.
     - A register block and the DFI half of its handshake sit above each
       partition. One APB segment of about 80 wires, timed at 10 ns, runs
       along the band.
     - Global routing of the top, with no overflow in T6 and 15 edges over
       capacity in T10, which routes with no router violation.
       ``make flat-timing`` with both levels' parasitics, setup +28.8 ps at
       SS (T10F).
   * - DR-12
     - medium
     - With the macros at mid-height the south band held about 2,840 um2 of
       cells in 3,350 um2 (85%, over 90% after routing), while the north band
       was 3% full.
     - The macro row moves up, leaving a north band of about 5 um for the DFI
       registers and a south band of about 40 um (Specification,
       Floorplan).
     - ``make flow-ci``, in CI, whose floorplan check reports utilization
       per band after global placement and fails above 60%.
   * - DR-13
     - medium
     - At about 1.1 W/mm2 with one feed point per bump at a 50 um pitch, the
       top's drop came to 1.7 to 2.0%, over its 1.5% share.
     - Each bump is modelled over its 16 um pad, as the integration notes
       state. The 2% is shared as 0.3% in the partition and 1.7% at the top
       (Specification, Power grid).
     - Sign-off IR at both levels with the bump map as sources, 0.181% in
       the partition (F4) and 4.13% at the top (T10S, missed).
       ``make ir-sum`` adds the two levels per rail against 2% (4.30%,
       missed).
   * - DR-14
     - medium
     - Coarse gate positions reaching 2 cycles spread one change's swaps over
       up to 3 cycles. With a burst on phase 3 and a nibble whose outgoing
       rank sits at 6 phases and incoming rank at 0, the nibble swaps at the
       end of T+3, in the cycle of the new rank's first beat. From 9 phases
       on, the next change at the 5-cycle interval also reloads the
       write-back buffer before the outgoing rank is written back (burst on
       phase 0, last swap at the end of T+3, reload at the end of T+5,
       write-back at the end of T+6).
     - Coarse positions are limited to 0 to 3 phases, one cycle, in gate code
       bits 7..6, and bits 5..0 are the analog fine position. Every swap then
       lies in T to T+2, before the new rank's first window cycle.
     - Bench run rank_switch, nibbles at different coarse positions. Bench
       run nibble_skew, ranks that differ on nibble 9 alone. Bench run
       training across the coarse range.
   * - DR-15
     - medium
     - A rank-store read returns the macro's copy, which can trail an entry
       that has been tracked since its last write-back.
     - Stated first as the read's outcome. DR-25 then changed the read to
       take each nibble from the copy that holds the tag (Interface,
       Rank-store access).
     - Bench runs registers and store_read, every rank-store read against
       the model.
   * - DR-16
     - low
     - The plan estimated 24,000 cells per partition and 12,000 at the top.
       Synthesis of the frozen RTL gave 39,672 cells in the partition, and
       the top needs a buffer at each of its 11,600 ports that meet a
       partition pin.
     - The planned sizes are corrected to 40,000 cells for the partition and
       about 19,100 for the top (Specification, RTL freeze and outline). The
       locked sizes of 48,000 and 24,000 stay, and sign-off holds each
       synthesized netlist to 1.5 times them.
     - Sign-off's size check, passed in F4 and not among the failures of
       T10S. The counts that ``make synth-subch`` and ``make synth-top``
       print, 39,672 cells in S4 and 7,548 in S3.
   * - DR-17
     - low
     - V = ceil((W-1)/8) is 2 at W = 17, but the range was given as 2 for 12
       to 16 UI and 3 for 17 to 24 UI, so a 17 UI build would have been held
       to a 7-cycle path.
     - The ranges are 12 to 17 UI (V = 2, 6 cycles) and 18 to 24 UI (V = 3,
       7 cycles) in Interface, Conventions and in the Specification.
     - The per-lane path check of every bench run at 16 UI, and
       ``make sim-window`` at 12 and 24 UI. No run at 17 or 18 UI is
       recorded.
   * - DR-18
     - medium
     - Preamble training with the preamble two samples late and gate 0. The
       search span is placed by the coarse bits alone, so each match adds
       8(r-8) = 16 again, the gate runs 16, 32, 48, 64 and falls back to 16
       when the coarse position moves, and never settles.
     - The span starts 16 - g samples before the first window phase, where g
       is the fine gate position in whole samples, so it follows the whole
       gate position and a match at r = 8 leaves the gate unchanged
       (Interface, Preamble detection).
     - Bench run training, gates 2 to 6 samples off the preamble on either
       side and in every coarse position, each of which must settle after one
       burst. Bench run random, training of every nibble from random strobe
       positions. Bench run preamble_edges, preambles whose first rising edge
       is the second bit of the search, at fine positions 0 and 1, in every
       subchannel and nibble.
   * - DR-19
     - medium
     - Gapless traffic with 8 edges a cycle at the reset gains (kp = ki = 1):
       the delay code swings between 0 and about 460 within 40 updates, so the
       lanes step by a UI.
     - The proportional term is divided by 8 and the integrator's by 256,
       which corrects 2^kp/32 of the error per update and is stable with the
       four-cycle loop latency at every gain. The reset gains stay at 1
       (Interface, Phase loop).
     - Bench run loop_lock at the reset gains and at kp = ki = 3.
   * - DR-20
     - high
     - Top ports joined straight to the abutting partition pins: no port
       buffer, no parasitics at the top, and hold on ``ana_dq_sample`` misses
       by 22 ps at FF because both clock paths carry 5% derate over about
       680 ps of trunk.
     - Each such port gets its own buffer at the port. The partitions stand
       4.32 um above the south edge, and the analog port buffers fill five
       rows under them (Specification, Floorplan).
     - Whole sign-off of the top, T10S, where electrical (a buffer at every
       port) and parasitics pass and hold on the analog inputs still misses
       by 15.8 ps at FF.
   * - DR-21
     - high
     - A continuous read with a lane at alignment code 4 while the strobe
       drifts through one UI. A wrap taken inside the burst makes one raw
       word hold beats 15 to 22 after one with 8 to 15, so an output word
       needs two codes at once and the DFI gets a repeated beat marked valid.
     - A due wrap is taken only when the window has been idle for three
       cycles. In a gapless stream the delay code uses its range beyond one
       UI, and the wrap waits for the next gap (Interface, Phase loop).
     - Bench run wrap_burst, lanes at codes 3 and 4 in a gapless stream
       while the strobe drifts through a wrap, every word against the beats
       that were sent.
   * - DR-22
     - medium
     - Ranks A to B to C at 5 cycles with the strobe of nibble 9 two cycles
       behind nibble 0. The write-back of A would have to wait for nibble 9's
       updates, by when nibble 0's part of the buffer already holds B.
     - The coarse gate range of 0 to 3 phases bounds the spread of the
       nibbles' strobes to one cycle, so every nibble swaps within T to T+2
       and the write-back at three cycles after the last swap comes before
       the next change's first swap (Interface, Swap and Write-back).
       Strobe spreads beyond one cycle are outside the gate's range.
     - Bench run nibble_skew, nibble 9 at coarse gate 3 and the others at 0,
       A to B to C and A to B to A at 5 cycles, each rank's entry read back
       from the macros.
   * - DR-23
     - high
     - A rank trained with bursts on phase 0 and then read on phase 3. With
       one gate enable per nibble and cycle, the analog gate opens 6 UI
       before the strobe, before its preamble, and closes 6 UI early.
     - ``ana_gate_en`` has one bit per nibble and phase, taken from the
       nibble's window, so the gate follows each burst's first phase, and
       the stored gate code places it within the phase (Interface, Nibble
       window).
     - Bench run gate_phase, bursts on phases 0 to 3 against the plant.
   * - DR-24
     - high
     - A loop update of rank A that completes on the edge that swaps A for
       B. Matched against the tags before the edge, it lands in the active
       fields, which load B on the same edge, and the write-back buffer
       takes A's value from before the update.
     - A tagged write is matched against the tags that the copies hold after
       the edge and applied to the value that they load, for swaps, copies
       from the write-back buffer and prefetches (Interface, State copies).
     - Bench run update_edges, loop updates on swap edges and on edges that
       copy the write-back buffer into the shadow, and register writes whose
       landing moves across a prefetch's shadow load.
   * - DR-25
     - medium
     - Only rank 0 in use while tracking moves its delay code from 400 to
       460. No swap writes it back, so a register read from the macros
       returns 400, and software that saves and restores the codes around a
       DFI reset loses the drift.
     - A rank-store read takes each nibble's fields from the active state,
       the write-back buffer or the shadow when one holds the tag, and from
       the macros otherwise (Interface, Rank-store access).
     - Bench run store_read, with a save and restore around a DFI reset.
   * - DR-26
     - high
     - Hold at FF on ``ana_dqs_sample[549]`` into partition 1. The port
       budget counts from a top register's early clock at 378.2 ps, and the
       partition's pin is clocked late at 319.9 ps with 82.6 ps of library
       hold behind it, so the path misses by 15.8 ps. The two clock paths
       share the trunk's first six buffers, for which no credit is given.
     - The partition's analog inputs carry a hold margin of 10% of the
       top's FF latency at the partition pin, 30 ps (Specification, Hold on
       port paths), so the delay stands at the partition's pins once. The
       top pads its own failing endpoints and runs a hold ECO at each corner
       alone on the routed database.
     - Runs P7, T11 and T12 (record Hold at the top), and the top's sign-off
       of the closing run.
   * - DR-27
     - medium
     - The top's band nets from the APB ports and the handshakes to the
       centre carried about 9,000 slew buffers that no limit asked for,
       58 of them on ``apb_pwdata[3]`` alone, because the router cured them
       against crosstalk.
     - The router's crosstalk cures are off, since no limit of the
       specification asks for them and sign-off does not time crosstalk.
     - Run T13 (record Slew buffers at the top), the top's electrical check in
       sign-off.
   * - DR-28
     - medium
     - The top's IR check of sign-off draws each partition's 43.55 mA from
       one terminal tied to its 17 M6 straps per net at the partition's
       centre line. On the first top grid (M7 every 10.8 um, M8 1.6 um wide
       every 21.6 um) it read 3.751% on VDD and 4.168% on VSS (T14S), against
       the top's share of 1.7%, mostly on the partition's M6 from the centre
       line to the next M7 strap and on M8 to the bump column.
     - M7 straps every 2.7 um and M8 straps 2.0 um wide every 7.2 um, uniform
       over the die (Specification, Power grid).
     - T15I (1.327% and 1.341%), ``make ir-layers``, ``make ir-grid`` and
       ``make ir-sum`` (record Static drop of the top in sign-off's model).
   * - DR-29
     - high
     - An access given up at an APB reset pulse of 4 cycles is still awaited
       by the interface, which enters reset five APB cycles after the pin
       falls. A rank-store write held by the partition's prefetch can answer
       at the last edge before that reset, and the interface then ends the
       access that the master started after the pin rose with the write's
       answer (13 of 44 cases at 4 cycles, 54 over pulses of 1 to 6 cycles).
     - Closed in release 1.2 by functional ECO 1. The patch in ``eco/`` drops
       the answer of a transfer whose ``apb_psel`` or ``apb_penable`` fell
       while it was awaited, which makes ``apb_penable`` an input that is read
       (Interface, Resets). It is made by script on release 1.1's routed top:
       one scan register, three gates and an input buffer added, two gate
       inputs moved, 14 nets routed again. The proof of the ECO'd netlist
       against the patched RTL passes, and sign-off runs on the ECO'd top
       (record Functional ECO 1). The RTL in ``rtl/`` stays as frozen.
     - Bench run apb_reset_short, which passes at pulses of 1 to 6 cycles on
       the patched RTL and fails on release 1.1's (records APB reset pulses
       and bad chip selects while idle, Functional ECO 1).
   * - DR-30
     - high
     - RL 8, tracking and training off, reads running. A CTRL write with
       enable 0 reaches the register block in cycle w, ``cfg_enable`` falls in
       w+2 and the decoder and the partition stop at once. A burst presented in
       w-7 loses its last four phases, bursts presented in w-6 to w are
       accepted and return no data, and bursts presented in w+1 and w+2 are
       dropped while ``dfi_init_complete`` is still high, so a controller that
       matches data to reads by order goes out of step.
     - Closed in release 1.4 by change 2, made in metal alone on release 1.3's
       routed top. A disable waits while ``dfi_init_complete`` is high and
       while the decoder finds a first phase or holds an accepted burst, and
       ``dfi_init_complete`` falls once the written enable is 0 (Interface,
       Disabling a subchannel). Five spare cells of each subchannel's group
       are wired from nets that the top already carries, and no cell is
       added, removed, moved or resized (record Metal-only ECO 2).
     - Bench runs drain_landing, drain_reenable, drain_reset and
       drain_tracking, which fail on release 1.3's RTL and pass on release
       1.4's (record Drain of a subchannel disable), and the top's sign-off of
       release 1.4 (E2L), whose bench and gate-level checks run the short form
       of drain_landing.
   * - DR-31
     - medium
     - A STATUS read shows ``bad_cs`` alone, the change queue overflows after
       it, and the STATUS write that clears ``bad_cs`` clears
       ``queue_overflow`` with it, so the overflow is never seen. Every STATUS
       write clears every sticky bit whatever its data.
     - Left as it is in releases 1.4 and 1.5. The partition's 21 sticky bits share one
       clear input, ``cfg_sticky_clear``, so a clear of single bits needs a
       change of the hardened partition, and a clear that depends on the
       written data would change the outcome of the runs that clear STATUS by
       writing zero. Software clears STATUS only while no event can arise
       (Interface, Subchannel registers).
     - No bench run raises an event between a STATUS read and its clear.
       Bench runs overflow, registers and bad_cs_idle read, clear and read
       STATUS again once their traffic has drained, as the rule asks.
   * - DR-32
     - medium
     - Training on at the reset gains, then one CTRL write with train_en
       low, track_en high, kp 3 and ki 2. The gains reach the partition only
       in a cycle that starts with the subchannel disabled or with tracking
       and training both off, and the write moves the partition from
       training to tracking at one edge, so tracking runs at kp and ki 1
       while CTRL reads back 3 and 2.
     - Left to a rule for software in releases 1.4 and 1.5 (Interface, Subchannel
       registers). A load of the gains in every cycle with tracking off
       would need no change of the partition and would fit one spare NOR2
       and one inverter of each subchannel's group, but it changes the
       partition's quasi-static rule and the reference model, and no run of
       this release tests it.
     - Bench run registers sets new gains on subchannel 5 with tracking and
       training off and then turns tracking on, and bench run loop_lock sets
       kp and ki 3 in the write that turns tracking on from the disabled
       state. No run moves from training to tracking in one write.
   * - DR-33
     - high
     - Rank 0 is tracked while software saves its entry, one word per
       access, ahead of a DFI reset. A UI wrap between the reads of two words
       of the entry saves some fields of a nibble from before the wrap and the
       others from after it, so after the restore a lane is read one UI off
       or more.
     - Left as it is in releases 1.4 and 1.5. A read that is consistent over the entry
       needs a copy of the entry or a hold of the loop's writes to its tag,
       both in the partition's rank store. Refusing rank-store reads while
       tracking is on would change the outcome of runs that read while
       tracking. Software clears CTRL.track_en before it saves an entry
       (Interface, Rank-store access), as the restore already needs.
     - Bench run store_read saves with tracking off and restores across a
       DFI reset. No run reads a whole entry while tracking is on.
   * - DR-34
     - high
     - Rank switch to a smaller coarse gate position: tag A at gate 200
       (c_k 3), tag B at gate 8 (c_k 0), A's first phase on phase 3 of T-5
       and B's on phase 3 of T. The nibble swaps at the end of T+2 and B's
       window starts on phase 3 of T+3, but ``ana_gate_en[4k+3]`` was low in
       T+2, because the enable for T+3 was formed with the c_k of T+2, which
       is still A's. The gate opened one phase late and cut B's first two
       beats. (3, 0, 2), (3, 1, 2) and (2, 0, 3) as (c_A, c_B, p) fail alike.
     - Closed in release 1.5 by change 3. The enable takes the shadow's c_k
       when the swap is decided (Interface, Nibble window), and the swap
       timing gives the case of different positions (Specification, Swap
       timing).
     - Bench run gate_turnaround, every failing (c_A, c_B, p) and pairs with
       c_B >= c_A on every nibble, which fails on release 1.4's RTL (``make
       sim-gate-before``).
   * - DR-35
     - high
     - Training on, tag 0 at gate 128 (c_k 2) with its preamble one sample
       early (r = 7), burst 1 on phase 0 of cycle a and burst 2 on phase 2 of
       a+3. Burst 1's update wrote 120 (c_k 1) at the end of a+6, after the
       window of a+6 and the enable for a+7 were formed with c_k 2, so burst
       2's window lost its first phase and its search span started 8 samples
       late. The search wrote 56, and every later search missed.
     - Closed in release 1.5 by change 3. An update of the tag held by the
       active state waits for a cycle y in which no burst can have a window
       phase in y or y+1 at any coarse position, and an update of a tag
       outside it lands at the first cycle with an inactive window
       (Interface, Preamble detection). A rank-store write of an active
       tag's gate field still takes effect at once, and software makes it
       only while no read is in flight (Interface, Nibble window).
     - Bench run gate_update_edge, each step of c_k down with burst 1 on every
       phase, and bench run preamble_merge, whose second round holds the
       outgoing rank's updates at a 20-phase rank switch. Both fail on
       release 1.4's RTL (``make sim-gate-before``).
   * - DR-36
     - medium
     - Training on at gate 64, burst 1 with a preamble that gives r = 9 and
       burst 2 of the same tag 9 phases later without one. Both searches
       reached the same update edge, and the second overwrote the pending
       match, so the gate stayed at 64 where 72 was due.
     - Closed in release 1.5 by change 3. A miss leaves a pending match and
       its tag, and of several searches that reach one edge the last match
       makes the update (Interface, Preamble detection).
     - Bench run preamble_merge, gaps of 9 to 14 phases with a match and a
       miss in both orders, two matches and none, which fails on release
       1.4's RTL (``make sim-gate-before``).
   * - DR-37
     - high
     - Training on, tag 0 at gate 80 (c_k 1, g = 2), burst 1 on phase 0 of
       cycle a and burst 2 of the same tag 9 phases later, so that their
       windows are one phase apart and the strobe toggles without a break
       from burst 1's preamble to the end of burst 2. Burst 2's span started
       on burst 1's last rising strobe edge, which the detector took as
       r = 0, with burst 2's preamble edge at r+8, and the update wrote 16.
       With the gate 8 samples early every later search missed.
     - Closed in release 1.6 by change 4. A burst is searched only when the
       three window phases before its first phase are inactive, so that the
       span holds neither the last phase nor a postamble of up to 1.5 tCK of
       the burst before (Interface, Preamble detection).
     - Bench runs preamble_close and training_close, which fail on release
       1.5's RTL (``make sim-preamble-before``).
