Interface
=========

This chapter defines what is seen at the ports and registers of the subchannel
partition ``rdp_subch`` and of the top ``lepus_rdp``. It is the reference for the
RTL, the reference model and the testbench. Cycle numbers count ``clk_dfi``
cycles. A value is "in cycle c" when it is present between rising edges c and
c+1 and sampled at edge c+1. "At the end of cycle c" means at edge c+1.

Conventions
-----------

* The DFI runs at a frequency ratio of 1:4. A ``clk_dfi`` cycle carries four
  phases of two unit intervals (UI) each, so a lane delivers 8 bits a cycle.
  Phase p of cycle c has the absolute phase number 4c+p.
* Bit vectors hold the earliest UI or sample in the lowest bit.
* A burst is BL16: 16 UI, or 8 consecutive phases. It may start on any phase.
* The tag of a rank state is {FSP, rank}, 6 bits, FSP in the upper three.
* A higher strobe delay code delays the nibble's sampled strobe and data. The
  strobe edges move to later samples by one sample for every 64 codes, and the
  lanes' bits by one UI for every 256 codes. The slices take the samples of a
  cycle with the codes driven in the same cycle.
* ``W`` is the parameter ``ALIGN_WINDOW_UI`` (12 to 24, default 16) and
  ``V`` is ceil((W-1)/8), which is 2 for W from 12 to 17 and 3 for W from 18
  to 24.

Partition ports
---------------

The analog-side ports are on the south edge, ordered by nibble from west to
east. All other ports are on the north edge. Every input is registered at the
port and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``clk_dfi``
     - in
     - 1
     - DFI clock, 1,100 MHz
   * - ``rst_dfi_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (stitched after placement, ``scan_out`` is low in the RTL)
   * - ``ana_dq_sample``
     - in
     - 320
     - lane i at bits 8i+7..8i
   * - ``ana_dqs_sample``
     - in
     - 320
     - nibble k at bits 32k+31..32k, 4 samples a UI
   * - ``ana_dq_trim``
     - out
     - 280
     - lane i at bits 7i+6..7i
   * - ``ana_dqs_delay``
     - out
     - 100
     - nibble k at bits 10k+9..10k
   * - ``ana_gate_code``
     - out
     - 80
     - nibble k at bits 8k+7..8k
   * - ``ana_gate_en``
     - out
     - 40
     - gate enable of nibble k, phase p at bit 4k+p
   * - ``dfi_rddata``
     - out
     - 320
     - lane i at bits 8i+7..8i, phase p in bits 8i+2p+1..8i+2p
   * - ``dfi_rddata_valid``
     - out
     - 4
     - valid of phase p at bit p
   * - ``cmd_rank_valid``
     - in
     - 1
     - one pulse for every read burst
   * - ``cmd_rank``
     - in
     - 6
     - tag of the burst
   * - ``cmd_rank_lead``
     - in
     - 5
     - cycles from the pulse to the burst's first phase on ``cmd_gate`` (6 to 16)
   * - ``cmd_gate``
     - in
     - 4
     - burst phases at zero gate offset, phase p at bit p
   * - ``cfg_enable``
     - in
     - 1
     - subchannel enabled
   * - ``cfg_track_en``
     - in
     - 1
     - phase loops update the strobe delay codes
   * - ``cfg_train_en``
     - in
     - 1
     - preamble detection updates the gate codes
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 2, 2
     - loop gains as left shifts (0 to 3)
   * - ``cfg_sticky_clear``
     - in
     - 1
     - one-cycle pulse that clears every sticky status bit
   * - ``mem_req``
     - in
     - 1
     - one-cycle pulse that starts a rank-store access
   * - ``mem_write``
     - in
     - 1
     - the access is a write
   * - ``mem_addr``
     - in
     - 11
     - entry (tag) in bits 10..5, 32-bit word (0 to 23) in bits 4..0
   * - ``mem_wdata``
     - in
     - 32
     - write data
   * - ``mem_ack``
     - out
     - 1
     - one-cycle pulse that ends the access
   * - ``mem_rdata``
     - out
     - 32
     - read data, valid with ``mem_ack``
   * - ``sts_ready``
     - out
     - 1
     - the reset fill is complete
   * - ``sts_retrain``
     - out
     - 10
     - sticky, nibble k refused a UI wrap
   * - ``sts_preamble_miss``
     - out
     - 10
     - sticky, nibble k found no preamble in a training burst
   * - ``sts_queue_overflow``
     - out
     - 1
     - sticky, a rank change found the change queue full

The ``cfg_`` inputs are quasi-static. The register block changes them only
with the subchannel disabled or tracking and training off, with the exception
of ``cfg_track_en``, ``cfg_train_en`` and ``cfg_sticky_clear``, which may change
in any cycle.

``sts_retrain[k]`` is high from cycle c+4 when the loop update of cycle c sets
it (Phase loop). ``sts_preamble_miss[k]`` is high from cycle c+2 after a search
in cycle c that finds no preamble, or from c+3 when the window starts on phase
3 (Preamble detection). ``sts_queue_overflow`` is high from cycle t+3 after a
pulse in cycle t that finds the queue full. A ``cfg_sticky_clear`` pulse in
cycle t clears every sticky bit from cycle t+2, and a bit set at that edge
stays set.

Rank-store entry
----------------

An entry holds 768 bits. Nibble k (0 to 9) owns the 76 bits from 76k, so the
fields are ordered by nibble and each of the three macros holds a contiguous
third (bits 256m+255..256m in macro m). Bits 767..760 are reserved, read as
zero and are never stored in a register.

.. list-table::
   :header-rows: 1

   * - field
     - bits (from 76k)
     - reset fill value
     - meaning
   * - trim
     - 27..0, lane 4k+j at 7j+6..7j
     - 64
     - per-bit trim code, driven on ``ana_dq_trim``
   * - align
     - 47..28, lane 4k+j at 28+5j+4..28+5j
     - 0
     - alignment code d of the lane, 0 to W-1
   * - delay
     - 57..48
     - 384
     - strobe delay code, 256 codes a UI, driven on ``ana_dqs_delay``
   * - gate
     - 65..58
     - 0
     - gate position in eighths of a sample, driven on ``ana_gate_code``
   * - integrator
     - 75..66
     - 0
     - phase-loop integrator, two's complement

Register word w (0 to 23) of an entry is bits 32w+31..32w.

State copies
------------

The partition holds four copies of rank state: the rank store (64 entries in
three ``fakeram7_64x256`` macros), the active state, the shadow and the
write-back buffer. The active state has one tag for each nibble, because
nibbles switch at different edges. The shadow and the write-back buffer have
one tag each and a valid bit.

A tagged write (a loop update, a training update or a rank-store write from a
register access) changes the named fields of nibble k in every copy whose tag
for nibble k equals the write's tag. Where a copy is loaded from another copy at
the same edge, the load is made first and the write is applied to the loaded
value. A copy therefore never loses a write that lands in the cycle in which it
is loaded.

Reset and fill
--------------

``rst_dfi_n`` is sampled at the rising edge. While it is low every output is
low except ``ana_dq_trim``, ``ana_dqs_delay`` and ``ana_gate_code``, which show
the fill values of the active state, and the change queue, the sticky bits, the
shadow and the write-back buffer are cleared. In the first cycle after reset is
released the partition starts writing the fill entry to all 64 entries, one a
cycle. ``sts_ready`` rises after the 64th fill write and stays high until the next
reset. The active state of every nibble holds the fill
entry with tag 0.

Until ``sts_ready`` is high the partition ignores ``cmd_rank_valid``,
``cmd_gate`` and ``mem_req``, drives ``dfi_rddata_valid`` low and does not
update any code. ``mem_ack`` stays low for a request that is ignored. The
register block never sends such requests, because it answers them with an
error itself. While ``cfg_enable`` is low the partition ignores
``cmd_rank_valid`` and ``cmd_gate`` in the same way, and rank-store accesses
are served.

Read path
---------

The read path has no handshake. In each cycle the partition registers one
sample word from every lane and returns one DFI word.

Alignment
~~~~~~~~~

Lane i's input bits form a stream b(u), where b(8c+j) is bit 8i+j of
``ana_dq_sample`` in cycle c. With alignment code d, aligned word m of the lane
is the eight bits b(8m-d) to b(8m-d+7), earliest in the low bit. The code d of
aligned word m is the lane's align field in the nibble's active state in cycle
m, with one exception. After a swap of the nibble, the codes held in the cycle
of the swap stay in use up to aligned word f+V-3, where f is the first cycle
after the swap in which the nibble's window (below) is active.

Output
~~~~~~

In cycle n, lane i's bits of ``dfi_rddata`` are aligned word n-4, with the two
bits of every phase whose valid is low forced to zero. ``dfi_rddata_valid[p]``
in cycle n equals ``cmd_gate[p]`` in cycle n-7-V.

So a burst whose first phase is on ``cmd_gate`` in cycle T is delivered in
cycles T+7+V onwards. A lane whose beats reach ``ana_dq_sample`` s UI after the
zero-offset position (8(T+3)+2p for a burst on phase p of cycle T) must be given
the code d = 8V-s, with 0 <= d <= W-1. A bit on ``ana_dq_sample`` in cycle c is
on ``dfi_rddata`` at the latest in cycle c+4+V. That is 6 cycles for W = 16,
in every subchannel, rank and code.

Gate and strobe path
--------------------

Nibble window
~~~~~~~~~~~~~

The coarse gate position of nibble k is c_k, bits 7..6 of its gate code in the
active state (0 to 3 phases). The nibble's window in cycle c has phase p active
when ``cmd_gate`` had the phase with absolute number 4c+p-12-c_k active, with
c_k taken from cycle c. The window marks the phases in which the nibble's
strobe carries the burst.

``ana_gate_en[4k+p]`` in cycle c is high when phase p of the window of cycle
c+1, computed with the c_k of cycle c+1, is active. At a swap at the end of
cycle c the enable therefore takes the incoming rank's c_k (Swap), and a
training update never changes c_k at an edge next to a window phase
(Preamble detection). A rank-store write that changes c_k of the active entry
at the end of cycle c is the exception: the enable of cycle c is formed with
the c_k of cycle c, and a window that is active across that edge moves with
the write. Software therefore writes the gate field of an active tag only
while its subchannel has no read in flight. ``ana_gate_code`` drives the gate
field of the active state. The analog gate opens at the start of the
first enabled phase plus bits 5..0 of the gate code (eighths of a sample) and
closes at the end of the last enabled phase plus the same offset. A burst that
starts on any phase therefore gets a gate that starts with its own first phase.

Edge detection
~~~~~~~~~~~~~~

Let s(0..31) be nibble k's strobe samples in cycle c and s(-1) the last raw
sample of cycle c-1. The filtered samples are f(i) = majority(s(i-1), s(i),
s(i+1)) for i from 0 to 30, and f(31) = s(31). The transition vector is
t(i) = f(i) xor f(i-1), where f(-1) is the filtered sample f(31) of cycle c-1.
UI u (0 to 7) covers samples 4u to 4u+3. It gives an edge when window phase
floor(u/2) is active in cycle c and exactly one of t(4u) to t(4u+3) is set.
Its edge position q is the index of that bit within the UI (0 to 3).

Phase loop
~~~~~~~~~~

For the samples of cycle c the phase error is e, the sum of 2q-3 over the UIs
that give an edge (-24 to 24), and n is the number of such UIs. If
``cfg_track_en`` is high in cycle c, n > 0 and the partition is ready, the loop
makes a tagged write for the tag held by nibble k's active state in cycle c:

* integrator' = saturate(integrator + e * 2^ki) to -512..511
* delta = floor((e * 2^kp + 4) / 8) + floor((integrator' + 128) / 256)
* code = delay - delta

where kp and ki are the gains of cycle c+1, and integrator and delay the
values of that tag's copy in cycle c+3, so that updates in consecutive cycles
build on each other. A sample that is one
sample (64 codes) late on all eight UIs gives e = 16, so the proportional path
corrects 2^kp/32 of the error per update. With the loop's latency of four
cycles this is stable at every kp and ki, and the integrator path, at most 2
codes per update, tracks drift up to 2 codes a cycle. A UI wrap is due when
code is 512 or more (the write stores code-256 and adds 1 to the four align
codes) or below 256 (it stores code+256 and subtracts 1). The wrap is taken
only when the nibble's window is inactive in cycles c+1, c+2 and c+3 and every
align code stays within 0..W-1 after the step. The step changes which UI each
lane reads, so data still in the alignment stages would come out one UI off if
the wrap were taken during a burst. When no wrap is taken the code is
saturated to 0..1023 and stored, and a later update in a gap takes the wrap.
Without such a gap the code is stored up to 1023 or down to 0 and then
clamped. An idle gap of at least 15 phases in the nibble's window between two
bursts lets a due wrap that the align limits allow be taken.
``sts_retrain[k]`` is set when a due wrap is refused by the align limits,
whatever the window, and when the code has to be clamped to 0..1023. The write lands at the end of cycle c+3, so its delay
code is on ``ana_dqs_delay`` in cycle c+4 when the tag is still active.

Preamble detection
~~~~~~~~~~~~~~~~~~

When ``cfg_train_en`` is high, the partition is ready, and cycle c holds the
first active window phase of a burst (absolute phase F whose preceding phase is
inactive) and the nibble's window phases F-3, F-2 and F-1 are all inactive,
nibble k searches the filtered samples of the span that starts 16 - g samples
before sample 8F and is 24 samples long (the 2 tCK preamble and the first
phase). Here g is bits 5..3 of the nibble's gate field in cycle c, the fine
gate position in whole samples, so the span follows the whole gate position
8c_k + g. Samples are numbered 0 to 23 within the span. The detector takes the
first rising edge r (t set and f high). The preamble matches when a falling
edge lies at r+3, r+4 or r+5 and a rising edge at r+7, r+8 or r+9, all within
the span. The expected position of r is 8.

A burst whose window follows the window of the burst before after one or two
inactive phases is not searched, since its span would hold that burst's last
phase or its postamble of up to 1.5 tCK, whose rising edge the detector would
take for the preamble's. Such a burst sets no ``sts_preamble_miss`` bit and
makes no update, and neither does a burst whose window continues the one
before without a gap.

On a match the gate field becomes saturate(gate + 8(r-8)) to 0..255, where gate
is the tag's value in the cycle of the write. Without a
match ``sts_preamble_miss[k]`` is set and nothing is written. The update is a
tagged write for the burst's tag, made at the end of the first cycle y after c
in which the nibble's window is inactive and, where the tag is held by the
nibble's active state after that edge, no burst of the nibble can have a window
phase in cycle y or y+1 at any coarse position, that is, ``cmd_gate`` had no
active phase with an absolute number from 4y-15 to 4y-5. A new c_k then moves
no window or gate enable that is already formed. A tag that is not held by the
active state after that edge, such as one that a swap has just taken out, is
written at the first cycle with an inactive window. Of several searches of a nibble that reach one
update edge, the last that matched makes the update, and a miss never cancels
an earlier match. Against a rank-store write of the same field the order is
free.

Rank switch
-----------

Change queue
~~~~~~~~~~~~

A pulse on ``cmd_rank_valid`` in cycle t announces a burst with tag X whose
first phase is on ``cmd_gate`` in cycle T = t + ``cmd_rank_lead``. If X differs
from the tag of the previous pulse (tag 0 after reset), the change {X, T} is
queued and is in the queue from cycle t+1. The queue holds four changes. A change that finds it full is dropped
and sets ``sts_queue_overflow``.

Traffic rules
~~~~~~~~~~~~~

The memory controller keeps these rules, and the testbench asserts them:

* The lead is 6 to 16 cycles, and pulses come in the order of their bursts.
* The first phases of consecutive bursts are at least 8 phases apart, and at
  least 20 phases (5 cycles) apart when the tags differ.
* Coarse gate positions c_k lie in 0..3.

Swap
~~~~

For the change at the head of the queue with tag X and cycle T, nibble k swaps
at the end of the first cycle x with x >= T in which its window is inactive.
At that edge the nibble's active fields are loaded from the shadow and the
write-back buffer's nibble k fields are loaded from the active fields, with the
tags. The new codes are on the ``ana_`` outputs in cycle x+1. When all ten
nibbles have swapped, the change leaves the queue.

With the traffic rules every x lies in T..T+2, which is at most two cycles
after the nibble's last beat of the old rank and before its first beat of the
new one. The rank swap is therefore within the 3 cycles allowed.

Prefetch
~~~~~~~~

The shadow is loaded with the head change's entry at the end of cycle r+1,
where r is the first cycle in which the head is not yet loaded, no nibble
still waits to swap for the previous change, and no write-back uses the
macros. If the write-back buffer is valid and holds tag X, the shadow is loaded
from it. Otherwise the three macros are read at tag X in cycle r.

Write-back
~~~~~~~~~~

After the last nibble of a change swaps at the end of cycle x, the write-back
buffer is valid and is written to the three macros at its tag at the end of
cycle x+3. All loop updates of the outgoing rank have landed by then. The
buffer stays valid with its contents until the next swap reloads it.

Rank-store access
~~~~~~~~~~~~~~~~~

A rank-store access uses the macros in cycles that prefetch and write-back
leave free, and is acknowledged within 16 cycles of ``mem_req``. A read of
entry X returns word w of the entry as it stands in the cycle before
``mem_ack`` is high. The fields of nibble k (bits 76k+75..76k) come from the
first copy in this order that holds X for nibble k: the active state, the
write-back buffer, the shadow, the macros. Bits 767..760 read as zero. An
entry that is tracked is therefore read with its current codes, and software
can save and restore the tracked state across a reset of the DFI domain. A write is a tagged write of word w to every copy
holding the tag and a read-modify-write of the entry's row in one macro. The
order of a write against prefetch, swap and write-back is free, and the
outcome is that every copy that holds the tag and the macro row contain the
new word when it is acknowledged.

Each access reads one word, so the words of an entry that is tracked can come
from different cycles. A loop update between the reads of two words, a UI
wrap in particular, then saves fields of one nibble from before and after the
update, and a lane restored from such a save can be one UI off or more
(DR-33). To save a tracked entry, software clears CTRL.track_en first and sets
it again after the last word has been read.

Top ports
---------

The DFI ports of subchannel k (0 to 7) are above partition k. The APB ports
are at the centre of the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``clk_dfi``
     - in
     - 1
     - DFI clock, 1,100 MHz
   * - ``clk_apb``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk_dfi``
   * - ``rst_dfi_n``
     - in
     - 1
     - asynchronous reset of the DFI domain, active low, at least 4 cycles with the clock running
   * - ``rst_apb_n``
     - in
     - 1
     - asynchronous reset of the APB domain, active low, at least 4 cycles with the clock running
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 69, 69
     - chains 0 to 63 are the partitions' (8k+j is chain j of partition k), 64 to 67 the top's ``clk_dfi`` chains, 68 the ``clk_apb`` chain
   * - ``ana_dq_sample``, ``ana_dqs_sample``
     - in
     - 2560 each
     - partition k at bits 320k+319..320k
   * - ``ana_dq_trim``
     - out
     - 2240
     - partition k at bits 280k+279..280k
   * - ``ana_dqs_delay``
     - out
     - 800
     - partition k at bits 100k+99..100k
   * - ``ana_gate_code``
     - out
     - 640
     - partition k at bits 80k+79..80k
   * - ``ana_gate_en``
     - out
     - 320
     - partition k at bits 40k+39..40k
   * - ``dfi_rddata``
     - out
     - 2560
     - subchannel k at bits 320k+319..320k
   * - ``dfi_rddata_valid``
     - out
     - 32
     - subchannel k at bits 4k+3..4k
   * - ``dfi_rddata_en``
     - in
     - 32
     - subchannel k, phase p at bit 4k+p
   * - ``dfi_rddata_cs``
     - in
     - 256
     - subchannel k, phase p, rank r at bit 32k+8p+r, active high
   * - ``dfi_init_complete``
     - out
     - 8
     - subchannel k ready and enabled
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 18
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - data
   * - ``apb_pstrb``, ``apb_pprot``
     - in
     - 4, 3
     - write strobes, protection (ignored)
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer end and error

Read commands
-------------

A read burst of subchannel k is presented on ``dfi_rddata_en`` as 8
consecutive phases, and the rank is the one-hot ``dfi_rddata_cs`` in its first
phase. The subchannel's read decoder registers the DFI inputs, finds each
burst's first phase and rank and forms the tag from the FSP field of CTRL. For
a burst whose first phase is on ``dfi_rddata_en`` in cycle t it sends
``cmd_rank_valid`` to the partition in cycle t+2 with ``cmd_rank_lead`` =
RL-2, and the burst's phases on ``cmd_gate`` in cycle t+RL, where RL is the
read latency of CTRL (8 to 18). The data is on ``dfi_rddata`` in cycle
t+RL+7+V, that is t+RL+9 for W = 16.

A first phase with no bit or more than one bit of ``dfi_rddata_cs`` set is
dropped and sets the sticky bit ``bad_cs``. While the subchannel is not ready or
not enabled the decoder drops every burst and sets ``dropped_read`` for each.

When a CTRL write of a new read latency reaches the register block in cycle w
(Disabling a subchannel), a burst presented in cycle s from w on takes the new
value when no burst accepted before it has a phase on ``dfi_rddata_valid`` in
cycle s+8+V or later. Until then bursts keep the old value.

Disabling a subchannel
~~~~~~~~~~~~~~~~~~~~~~

Cycle w below is the cycle in which a CTRL write reaches the subchannel's
register block from the handshake. For an access that finds the handshake
idle, cycle w starts with the third rising edge of ``clk_dfi`` after the
``clk_apb`` edge that ends the transfer's setup phase, or with the fourth where
the request is captured late. A write with enable 0 to an enabled
subchannel lowers ``dfi_init_complete`` in cycle w+2. The subchannel stays
enabled until every burst that it has accepted has left whole. Every burst
whose first phase is presented while ``dfi_init_complete`` is still high, up
to cycle w+1, is accepted and delivered with its 8 valid phases and its data,
in order. No burst is ever cut.

A burst whose first phase is presented in a cycle s from w+2 on is accepted and
delivered whole when the decoder is busy in cycle s, and is dropped and
counted in ``dropped_read`` otherwise. The decoder is busy in cycle s when a
burst that it accepted has its first phase in cycles s-RL-1 to s-1 (s-RL-2 to
s-1 when that first phase is not phase 0 of its cycle), or when any first
phase, accepted or not, was presented in cycle s-1 and judged while the
subchannel was still enabled. A controller must stop presenting reads once
``dfi_init_complete`` is low and must not rely on either outcome.

The subchannel is disabled in cycle w+3 when the decoder holds no burst, and
otherwise in the later of two cycles: RL+3 cycles after the first phase of the
last burst that it accepted (RL+4 when that first phase is not phase 0), and
three cycles after the last first phase that it judged while enabled. With no
read presented after ``dfi_init_complete`` falls, that is no later than cycle
w+RL+5. A burst presented in the cycle before the subchannel is disabled or
later is dropped and counted. The partition takes the disable one cycle later,
after the last gate, so it never receives a gate without its enable.

A CTRL write with enable 1 before the subchannel is disabled keeps it enabled,
and ``dfi_init_complete`` is high again two cycles after that write reaches
the register block. A write with enable 1 to a disabled subchannel accepts
bursts presented from cycle w+1 and raises ``dfi_init_complete`` in cycle w+3.
Bursts presented before w+1 are dropped and set ``dropped_read``. A controller
presents none before ``dfi_init_complete`` is high. A DFI reset during the
drain ends every burst in flight
as any DFI reset does (Resets), and the subchannel is disabled after it. A
write with enable 0 while tracking or training stays on lowers
``dfi_init_complete`` in cycle w+2 as well, but the subchannel stays enabled
and keeps accepting reads until both are off, since the register block
changes the quasi-static inputs only then (Partition ports).

The RTL of release 1.3 lacked this rule (DR-30). It disabled the decoder and
the partition in cycle w+2 whatever was in flight, so at RL 8 a burst presented
in cycle w-7 lost its last four phases, bursts presented in cycles w-6 to w
were accepted and returned no data, and bursts presented in cycles w+1 and w+2
were dropped while ``dfi_init_complete`` was high.

Registers
---------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``apb_paddr`` bits 17..14
     - target
   * - 0
     - interface registers
   * - 1 to 8
     - subchannel 0 to 7: registers at offset 0x0000, rank store at 0x2000
   * - 9 to 15
     - none, the access ends with an error

Bits 1..0 of the address are ignored. A transfer is decoded in its setup
phase, and ``apb_pready`` rises no earlier than its first access cycle.
``apb_penable`` is read only to tell that a master gave a transfer up (Resets).
A write whose ``apb_pstrb`` is not 0xF ends with an error and changes nothing,
at every address.

Interface registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x52445031
   * - 0x0004
     - READY
     - RO
     - bit k: subchannel k's ``sts_ready``, synchronized to ``clk_apb``

Other offsets read as zero. Writes to interface registers with ``apb_pstrb``
0xF are ignored and end without error.

Subchannel registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x0000
     - CTRL
     - RW
     - 0 enable (0), 1 track_en (0), 2 train_en (0), 4..3 kp (1), 6..5 ki (1), 10..8 fsp (0), 20..16 read latency (8)
   * - 0x0004
     - STATUS
     - RO, a write clears
     - 0 ready, 1 queue_overflow, 2 dropped_read, 3 bad_cs, 13..4 retrain, 25..16 preamble_miss
   * - 0x2000 + 128e + 4w
     - rank store
     - RW
     - word w (0 to 23) of entry e (0 to 63)

Reset values are in brackets. Any write to STATUS clears every sticky bit
(all but ready). A CTRL write with a read latency outside 8 to 18 ends with an
error and changes nothing. Other offsets below 0x2000 read as zero and ignore
writes. Words 24 to 31 of a rank-store entry end with an error.

A STATUS write clears the sticky bits whatever its data, so an event raised
after a STATUS read and before the write that follows it is lost (DR-31).
Software therefore clears STATUS while no event can arise, for example before
it starts the traffic or training whose events it wants to see, and reads it
once that traffic has drained.

CTRL reads back the last value written to its fields, and its other bits read
as zero. The gains kp and ki reach the phase loops only in a cycle that starts
with the subchannel disabled or with
tracking and training both off, because the partition takes them as static.
A write that turns training off and tracking on at once therefore leaves the
old gains in use for as long as tracking stays on (DR-32). To change the
gains, software writes CTRL with track_en and train_en low and the new gains,
and then writes it again with track_en high. A write that turns tracking on
while tracking and training are off applies its gains at the same edge as
tracking. The enable follows the same rule, and a write with enable 0 that
turns tracking or training on at once leaves the subchannel enabled, because
its drain (Read commands, Disabling a subchannel) outlasts the cycle in which
tracking takes effect. Software disables a subchannel with track_en and
train_en low.

Access outcomes
~~~~~~~~~~~~~~~

The APB interface answers its own registers and errors with ``apb_pready`` in
the first access cycle. A subchannel access goes through a four-phase request
and acknowledge handshake into the DFI domain and holds ``apb_pready`` low
until the answer returns. Only one access is outstanding at a time. At the
rated clocks a subchannel access that finds the handshake idle ends within six
access cycles, and one that follows an access to the same subchannel, whose
acknowledge must fall first, within seven, unless it waits for the answer of a
given-up transfer or meets a reset.

A subchannel access ends with ``apb_pslverr`` and has no effect when

* the subchannel's ``sts_ready``, as synchronized to ``clk_apb``, is low when the
  access starts, or falls while it waits,
* the DFI domain finds itself not ready when the request arrives,
* it is a rank-store write while CTRL.track_en is high.

A rank-store access is thus answered only when the subchannel is ready. The
register block serves a request that reaches it in the first cycle after
``sts_ready`` rises.

Resets
------

A reset of the DFI domain alone (``rst_dfi_n``) resets the read decoders, the
register blocks, the DFI halves of the handshakes and the partitions. The pin
is synchronized by two stages and passes three pipeline stages, so every unit
of the domain enters reset five ``clk_dfi`` cycles after the first cycle in
which the pin is low and leaves it five cycles after the first cycle in which
it is high again (one cycle less or more where the pin changes close to a
clock edge). The statements below on outputs count from those cycles.
``sts_ready`` rises 69 cycles after the first cycle in which the pin is high.
The configuration returns to its reset values, every trained code is lost and
the rank store is filled again. While the domain is in reset and until
``sts_ready`` rises, ``dfi_rddata_valid`` and ``dfi_init_complete`` are low,
reads are dropped and subchannel accesses end with an error. An access
outstanding when the reset arrives ends with an error. The reset is
synchronized once and reaches every partition and top unit through a pipeline
of equal depth, so the whole DFI domain leaves reset in the same cycle.

A reset of the APB domain alone (``rst_apb_n``) resets the APB interface and
the APB halves of the handshakes, five ``clk_apb`` cycles after the pin in the
same way. The DFI domain keeps its configuration and its traffic. An access in
flight in the DFI domain is completed there and its answer is dropped. A
transfer that is pending while the interface is in reset is decoded in the
first ``clk_apb`` cycle after it leaves reset. A transfer of an interface
register, or one that ends with an error at once (Access outcomes), is
answered in that cycle, and a subchannel transfer is started in that cycle
and served as any other. The first access
after the reset is served normally once the DFI side's acknowledge has
fallen.

A master that is reset by the same pin gives up its transfer when the pin falls
and can start the next one before the interface's own reset arrives, since a
pulse of four cycles or less ends before that. The interface therefore takes a
subchannel transfer as given up when ``apb_psel`` or ``apb_penable`` is low at
any ``clk_apb`` edge while it waits for the answer, and it discards that answer.
The answer of a transfer given up never ends a later transfer, after a pulse
of any length. A transfer started while the interface still waits is answered
after the discarded answer or after the interface's reset, whichever comes
first. An APB master holds both signals high until ``apb_pready``, so normal
transfers are not affected. The RTL of release 1.1 lacked this rule (DR-29).

The testbench checks the DFI and analog outputs of every subchannel against
the reference model in every cycle, and every APB answer when it ends, so each
case below is judged on all outputs, not only on the access or read named.

.. list-table:: Reset cases
   :header-rows: 1

   * - case
     - outcome
     - checked by
   * - DFI reset alone, 4, 11 and 30 cycles long, during reads on every
       subchannel, landing at six points of an outstanding CTRL read,
       rank-store write or rank-store read
     - outputs at their reset values from the sixth cycle after the pin
       falls, and CTRL, STATUS and the entry read back as the model gives them
       once READY is set. The access must end with an error when it ends more
       than 50 cycles after ``sts_ready`` fell, and may end either way
       before that.
     - bench runs dfi_reset and request_once
   * - DFI read in the first cycle after the pin rises, and near the end of
       the fill
     - dropped, no valid data
     - bench run dfi_reset
   * - rank-store writes to entries 40 and 63 in the first APB cycle after
       the pin rises, and near the end of the fill
     - end with an error and change nothing
     - bench run dfi_reset
   * - DFI read in the first cycle in which ``dfi_init_complete`` is high
     - accepted and delivered with its data
     - bench run dfi_reset
   * - first subchannel access once READY shows the subchannel ready
     - served normally
     - bench runs dfi_reset and store_read
   * - request that reaches the register block in the first cycle after
       ``sts_ready`` rises
     - served normally
     - bench run ready_edge, which fails, because the APB interface forwards
       no subchannel access until its synchronized READY is high, so no
       request reaches the register block earlier than 25 cycles after
       ``sts_ready`` rises (a listed miss)
   * - request at the register block in the cycle before ``sts_ready``
       rises, in the first cycle after it and in the second
     - the first ends with an error and changes nothing, the other two are
       served normally
     - ``make sim-regs``, the register block's own testbench, for CTRL,
       STATUS and rank-store reads and writes, with their answers, read
       data, configuration outputs and read-back
   * - APB reset alone during reads on every subchannel, with tracking on and
       a read latency of 13
     - traffic, tracking and configuration carry on, every burst keeps its
       valid words and data, the next subchannel access is served normally
     - bench run apb_reset
   * - APB reset with a STATUS read, or a refused rank-store write,
       outstanding
     - the answer is dropped and the next access is served normally
     - bench run apb_reset
   * - reads of ID back to back while the pin pulses low for six
       ``clk_apb`` cycles
     - no ``apb_pready`` while the interface is in reset, the pending read
       answered in the first cycle after it
     - bench run apb_reset
   * - subchannel access given up at a pin pulse of 1 to 6 ``clk_apb``
       cycles, the next access started in the first or second APB cycle
       after the pin rises
     - the next access is answered with its own result
     - bench run apb_reset_short on the patched RTL of release 1.2. On the
       RTL of release 1.1 it fails, because a slow rank-store write's answer
       can end the next access after a 4-cycle pulse (DR-29)
   * - both domains from unknown values, SRAM contents included, with the
       shortest pulse of 4 cycles
     - no unknown value on ``dfi_rddata_valid``, ``ana_gate_en``,
       ``dfi_init_complete``, ``apb_pready`` and ``apb_pslverr`` after reset,
       nor on the partition's ``mem_ack`` and ``sts_`` outputs, and on its
       codes once ``sts_ready`` is high
     - ``make xprop-sim``, the partition's routed netlist and the top's RTL
