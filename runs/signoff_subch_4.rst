Fourth whole sign-off of the partition: SIGNOFF PASS
====================================================

``signoff run signoff/rdp_subch.toml`` was run at commit d560bc4 on the same
layout as F3 (P6: frozen RTL of dae9404, flow of 2439a92), with the
testbench that reaches the write-back buffer, the shadow and the preamble
detector of subchannel 0 (commit bfe8b61) and the outline goals in the
configuration. It took 22 minutes.

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 17 (all): rtl/rdp_rank_store.sv:603: '!mem_in_shadow' stuck at 1 in '!mem_in_active && !mem_in_writeback && !mem_in_shadow', in the logic of u_rank_store.g_nibble[3].read_select
         note: survivor 97 (control): rtl/rdp_align.sv:43: the value after 'if (!rst_n) begin' inverted, in the logic of g_nibble[7].u_align.held_q
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal F3's within the record check's 2% (setup +37.7 ps at SS,
hold +8.8 ps at FF, power 30.2 mW, static drop 0.181%). Coverage is 100% of
lines and branches, and the partition's mutant draw catches 29 of 30 and 19
of 20 in control logic (F3: 24 and 16).

Survivor 17 cannot change a read. A read takes the shadow's fields only when
the shadow alone holds the tag for that nibble, and then they equal the
macro row: the shadow is loaded from the macros or from the write-back
buffer after its write-back, register writes go to every copy and the row,
and loop and training writes carry the active tag, which the shadow does not
hold. Survivor 97 inverts the reset value of the alignment stage's hold
flag, which is released at the end of the first window cycle, before the
first valid word of a burst, so no output changes at W = 16. Neither has a
test, and both are within the bars.
