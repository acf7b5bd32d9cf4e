Release 1.3
===========

Release 1.3 is commit b805669, whose release runs were made at d045ce2. Its
top is the new layout T18 of the patched RTL (record Top layout of release
1.3), signed off with ``signoff/lepus_rdp_r13.toml``. The partition is
release 1.2's, built again from the same files byte for byte. The RTL in
``rtl/`` is frozen at dae9404. ``make RELEASE=1.2`` still builds release
1.2's top, and at d7d70ba it rebuilt its ``final.def`` and ``eco1.def`` and
the partition's ``final.def`` equal to release 1.2's release run byte for
byte.

The run
-------

Commit d7d70ba was cloned into an empty folder beside the specification, with
``build/`` linked to an empty folder, and ``make all bumps-check`` built both
levels, the patched RTL's synthesis and the top, its GDS and views, in about
30 minutes, while T18S ran on the main build. The clone was then fast-forwarded
to d045ce2, which adds T18S's rows to ``runs/signoff.csv`` and records and
documents that no stage reads, and

::

   make signoff SIGNOFF_FLAGS=--release

rebuilt nothing, made the release run of the partition (F8) and of the top
(T18L), one after the other, and then ran the own checks on the same build.
The release runs took 25.5 and 60.3 minutes, the own checks 8.7. The top's DEF of
the clone equals T18's of the main build, and the partition's equals release
1.2's, byte for byte.

The verdicts::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

T18L's figures equal T18S's: setup +101.7 ps at SS, hold +6.3 ps at FF in
both modes, register clock slew 35.0 ps at TT, mean ``clk_dfi`` latency
595.8 ps at SS, skew 129.1 ps, 22,305 placed cells with the spares, power
250.3 mW, static drop 1.343%, mutants 27 of 30 and 16 of 20, coverage 100% of
lines and branches, the bench's runs 33.7 s. Its 11 goals and its record check
(18 figures against T18S) pass.

Own checks
----------

On the release build, one after another as ``make signoff`` runs them:

::

   XPROP PASS at rdp_subch lepus_rdp
   CELLS PASS at rdp_subch lepus_rdp
   flat timing: PASS
   IR-GRID PASS
   IR PASS
   CLOCK-SLEW PASS

``make scan-sim`` passed the partition and failed the top at d045ce2, on its
spare flops (``ERROR scan flop spare_interface_east_10 is on no chain``), and
``make signoff`` ended with an error for it. Commit b805669 gives the scan
check the patterns of flops that may stand on no chain with their inputs tied
low, and on the same build from b805669 ``make scan-sim`` passed both levels,
69 chains at the top. The figures of the own checks are those of T18 in the
record Top layout of release 1.3: flat setup +29.1 ps at SS and hold +8.1 ps
at FF in both modes, grid drop 0.482% and 0.479%, IR sum 1.507% and 1.510%,
clock slew 55.5 ps at SS and 52.5 ps at TT at the worst clock network pin.

CI passed beside the release run on a clean clone of eed3362 with an empty
HOME in 17.9 minutes.

A second release run
--------------------

The run above signed off both levels, but its own checks ended on the scan
check, which passed only after b805669 on the same build. On another build
machine, commit c485eeb (b805669 with records and documents only) was cloned
into an empty folder beside the specification, with ``build/`` linked to an
empty folder, and one command,

::

   make signoff SIGNOFF_FLAGS=--release

built both levels, the patched RTL's synthesis, the GDS and the views from
nothing (14 minutes), made the release run of the partition (F8M, 18 minutes)
and of the top (T18M, 59 minutes), and ran every own check (11 minutes), and
ended with exit status 0 after 1 hour 42 minutes. Its verdicts::

   SIGNOFF PASS rdp_subch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lepus_rdp-r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   SCAN PASS at rdp_subch lepus_rdp
   XPROP PASS at rdp_subch lepus_rdp
   CELLS PASS at rdp_subch lepus_rdp
   flat timing: PASS
   IR-GRID PASS
   IR PASS
   CLOCK-SLEW PASS

T18M's figures in ``report.json`` equal T18L's: setup +101.7 ps at SS, hold
+6.3 ps at FF in both modes, register clock slew 35.0 ps, mean ``clk_dfi``
latency 595.8 ps at SS, skew 129.1 ps, 22,305 placed cells, static drop
1.343%. ``make clock-slew`` read 51.59 ps at FF at a trunk buffer's input, as
on T18. Sign-off was version 1.6d.

CI (``.ci/run``) passed on a clean clone of c485eeb with an empty HOME on the
same machine in 834 seconds, beside the start of this run.

Commit 256ee71 adds two flow options for the trials T18q and T18r (record Top
layout of release 1.3), which release 1.3 leaves unset. On the same machine,
``make all bumps-check`` at 256ee71 from an empty build folder gave both
levels' ``final.def`` equal to those of T18M byte for byte; the GDS files
differ, at least in their time stamps, and were not compared further.

The clock transition limit and sign-off 1.6d
--------------------------------------------

Sign-off's electrical check still judges no clock network pin against the
constraints' ``set_max_transition -clock_path``. In a scratch copy of the
checkout, with the limit lowered from 60 ps to 30 ps in
``constraints/lepus_rdp.ports.sdc`` and the build of the run above,
``signoff run signoff/lepus_rdp_r13.toml --only electrical`` passed with
``0 pins over`` at every corner and mode, although T18's register clock pins
read up to 35.0 ps at TT in sign-off's own ``clock_slew_ps`` and its worst
trunk buffer input 52.5 ps at TT in ``make clock-slew``. Its session
held the lowered limit (``set_max_transition -clock_path 0.030000`` on both
clocks in ``effective.sdc``), and its slew report listed one data pin. The
pending row ``clock_transition`` stays, and ``make clock-slew`` stands in.
