Synthesis cell count and the alignment window
=============================================

The first synthesis of ``rdp_subch`` at full size was run on the partition RTL
of the working tree before commit cf585bf (its rank store, loop and alignment
files changed afterwards), at high effort on the approved cell list, with the
window set only on the command line of separate build folders. The requirements
ask for the value of ``ALIGN_WINDOW_UI`` in 12 to 24 that comes nearest 24,000
cells per partition.

.. list-table::
   :header-rows: 1

   * - W
     - cells
     - flops
     - cell area (um2)
     - worst / total slack at 909 ps (ps)
   * - 12
     - 36,180
     - 6,681
     - 4,895
     - -143 / -29,389
   * - 16
     - 36,103
     - 6,681
     - 4,893
     - -86 / -28,575
   * - 20
     - 37,377
     - 7,005
     - 5,068
     - -239 / -73,313
   * - 24
     - 37,191
     - 7,005
     - 5,055
     - -222 / -70,681

The window moves the count by about 3%, because only the lane history (one
word of 320 bits from W = 18 on) and the alignment muxes depend on it. No
value comes near 24,000. W = 16 gives the fewest cells and the best slack and
stays the default. Windows above 17 UI add a history word and lose over 130 ps
on the loop and alignment paths.

The count is 1.5 times the estimate. About 6,560 cells are inverters after
the approved flops, which have only an inverted output (the one flop with a
true output, DFFHQx4, has no scan twin and is barred), and about 6,700 are
flops. The rest is the three state copies with their per-bit write muxes, the
lane history and two alignment stages, and ten loops. The miss against the
estimate stays listed in signoff/pending.

Not run: timing with parasitics (synthesis timing has ideal clocks and fan-out
wires), and any attempt to keep the complement in the flops, which the same
polarity rule of the equivalence checks forbids.
