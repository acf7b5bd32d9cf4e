Release 1.4
===========

Release 1.4 is commit c6e804c. Its top is release 1.3's routed top T18 with
change 2 made in metal alone (record Metal-only ECO 2), signed off with
``signoff/lepus_rdp_eco2.toml``. The partition is release 1.3's, built again
from the same files byte for byte, and its bench now runs inside the top RTL of
both changes, whose drain the reference model predicts. The RTL in ``rtl/`` is
frozen at dae9404. ``make RELEASE=1.3`` still builds release 1.3's top.

The run
-------

Commit 0e4fdc1 was cloned into an empty folder beside the specification, with
``build/`` linked to an empty folder, and ``make all bumps-check`` built both
levels, T18, the net search and change 2, the syntheses and proofs of both
RTL copies, the GDS, views and pictures, in 12.9 minutes, while E2S ended on
the main build. The clone was then fast-forwarded to c6e804c, which adds E2S's
rows to ``runs/signoff.csv`` and records that no stage reads, and

::

   make signoff SIGNOFF_FLAGS=--release

rebuilt nothing, made the release run of the partition (F9L) and of the top
(E2L), one after the other, and then ran the own checks on the same build.
The release runs took 20 and 59 minutes, the own checks 15, and the command
ended with exit status 0 after 92 minutes.

The DEFs of the clone equal those of the main build byte for byte: the
partition's ``final.def``, T18's ``final.def`` (so ``make RELEASE=1.3`` gives
release 1.3's top as released) and the changed top's ``eco2.def``. The search
of the clone's build proved the eight line-empty nets, and its proof of the
changed netlist against the RTL of both changes ended EQUIVALENT.

The verdicts::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-eco2: 31 passed; not applicable: antenna, rebuilt, faults

   SCAN PASS at rdp_subch lepus_rdp
   XPROP PASS at rdp_subch lepus_rdp
   CELLS PASS at rdp_subch lepus_rdp
   flat timing: PASS
   IR-GRID PASS
   IR PASS
   CLOCK-SLEW PASS

E2L's figures in ``report.json`` equal E2S's: its 29 goals pass, with no cell
added, removed, resized or moved and 112 nets routed again, setup +101.7 ps at
SS, hold +6.3 ps at FF in both modes, register clock slew 35.0 ps, mean
``clk_dfi`` latency 595.8 ps at SS, skew 129.1 ps, 22,305 placed cells, power
250.3 mW, static drop 1.343%, mutants 27 of 30 and 16 of 20, coverage 100% of
lines, and its record check (18 figures against E2S) passes. F9L's figures
equal F8's. The own checks read flat setup +29.1 ps at SS and hold +8.1 ps at
FF in both modes, a grid drop of 0.482% and 0.480%, an IR sum of 1.507% and
1.510%, 0.78% SLVT cells at the top, and a clock slew of 55.5 ps at SS, 52.5 ps
at TT and 51.6 ps at FF at the worst clock network pin. Sign-off was version
1.6d.
