# Lepus-RDP

Lepus-RDP is the read-path strobe tracker of a four-channel DDR5-8800 server
PHY. It is built on ASAP7 with a restricted, yield-approved cell list and runs
at a 1.1 GHz DFI clock. The subchannel partition `rdp_subch` serves 40 DQ
lanes and ten x4 strobes: it detects strobe edges and the read preamble,
tracks drift with ten second-order phase loops, trims and aligns every lane,
and swaps each rank's 768-bit timing state out of a rank store of three SRAM
macros within 3 cycles of a rank switch. The top `lepus_rdp` places the
partition eight times in one row along the analog edge and adds the DFI
read-command decoders, the register blocks and an APB4 interface on its own
clock.

![rdp_subch after routing](doc/images/rdp_subch_routed.png)

## Releases

| release | commit | what changed | partition, release run | top, release run |
| --- | --- | --- | --- | --- |
| 1.0 | dcfdd49 (design of ef49b29) | first release at full size | SIGNOFF FAIL on the bench's internal probes (F5R) | SIGNOFF FAIL: design, gatesim, power, ir, levels, record (T14L) |
| 1.1 | 506cd6e | top grid with M7 every 2.7 um and M8 every 7.2 um for sign-off's IR model; random bench runs drawn from the bench's own generator, with a regression over 240 seeds; register block bench | SIGNOFF PASS, 29 checks (F6) | SIGNOFF PASS, 30 checks (T17L) |
| 1.2 | 5e99034 (release runs at 3ecf8a4) | functional ECO 1 of the routed top for the stale APB answer after a short reset pulse (DR-29), with its own sign-off configuration; directed runs for release 1.1's surviving mutants; random draw to the alignment window's edges | SIGNOFF PASS, 29 checks (F7) | SIGNOFF PASS, 31 checks (E1L) |
| 1.3 | b805669 (release runs at d045ce2, and again at c485eeb on a second machine) | the top laid out again from the patched RTL: clock trees in their units' regions, a drawable 0.16 um trunk rule, DFI command capture registers on an early leaf instead of hold buffers, long nets planned on the upper layers, scan chains walked in strips, spare cell groups, a clock transition limit on both clocks | SIGNOFF PASS, 29 checks (F8, F8M) | SIGNOFF PASS, 30 checks (T18L, T18M) |
| 1.4 | c6e804c | metal-only ECO 2 of release 1.3's routed top on five spare cells per subchannel, for reads in flight when a subchannel is disabled (DR-30), with its own sign-off configuration; drain runs and reference model; review rows DR-31 to DR-33 with the rules for software | SIGNOFF PASS, 29 checks (F9L) | SIGNOFF PASS, 31 checks (E2L) |

## Release 1.4

Release 1.4 is commit c6e804c. Its top is release 1.3's routed top T18 with a
second change of the top's RTL made in metal alone (record Metal-only ECO 2).
Release 1.3's RTL disabled a subchannel two cycles after the CTRL write
reached its register block, whatever its decoder held, so bursts in flight
were torn or lost and reads sent while `dfi_init_complete` was still high were
dropped (DR-30). With change 2 the subchannel stays enabled while
`dfi_init_complete` is high and while its decoder holds a burst, and
`dfi_init_complete` falls as soon as the written enable is 0 (Interface,
Disabling a subchannel). The patch `eco/eco2_drain_enable.patch` is applied
after change 1 to a copy of `rtl/` in `build/eco2/rtl`. The stage
`flow/lepus_rdp/eco2.tcl` makes the change on T18's routed database with five
spare cells of each subchannel's group, wired from nets that T18 already
carries (`scripts/eco2_nets.py` finds them and proves the decoder's line-empty
nets). No cell is added, removed, moved or resized, and sign-off's frozen check
keeps the base layers, placement, clock tree, ports, pins and outline against
T18. The change routes 64 nets again and branches 48, with its wire on M2 to
M4 (`make eco2-layers`). The proof of the changed netlist against the RTL of
both changes passes (`make eco2-equiv`). The directed bench runs of the drain
fail on release 1.3's RTL (`make sim-drain-before`) and pass on release 1.4's
(record Drain of a subchannel disable). Three further cases found in the same
reading, DR-31 to DR-33, are not changed in this release and stand in the
design review with the rules that software follows (Interface, Subchannel
registers and Rank-store access).

Every figure in the table below comes from one clean clone of commit c6e804c
with an empty build folder, beside the specification: `make all bumps-check`
built both levels, T18, change 2, the synthesis and proofs, GDS, views and
pictures (13 minutes), and `make signoff SIGNOFF_FLAGS=--release` then made
the release runs of the partition (F9L) and of the top (E2L) and ran every own
check on the same build (record Release 1.4). Its DEFs of the partition, of
T18 and of the changed top equal those of the main build byte for byte, so
`make RELEASE=1.3` still builds release 1.3's top as released. The commits
after c6e804c add records and documents only.

**Both levels are signed off.** Both release runs end in SIGNOFF PASS with the
release bars, nothing open and the lock compared: the partition's (F9L) with
29 checks passed, the top's (E2L) with 31, its record check against E2S, the
whole run with `--record` at 25f8483. The top's configuration
(`signoff/lepus_rdp_eco2.toml`) keeps release 1.3's goals of clock slew,
latency, hold and setup, bars any cell added, removed, resized or moved, holds
the change to its 112 nets, freezes T18's base layers, placement, clock tree,
pins and outline, and asks every slack to stay within 2 ps of T18L's, which it
does. Every own check passes. The placed cells and the clock skew stay in
`signoff/pending` as in release 1.3.

| target | limit | measured | run |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved by change 2 | none | none; five spare cells per subchannel's group used, 80 of 120 spare cells free | E2L, record Metal-only ECO 2 |
| Base layers, placement, clock tree, pins, outline | as in T18 | unchanged | E2L (frozen) |
| Nets that change 2 touches | as few as the router allows | 112: 64 routed again (40 new), 48 branched; wire on M2 to M4, two VIA45 | E2L, `make eco2-layers` |
| Changed netlist against the RTL of both changes | equal | EQUIVALENT; against change 1 alone no proof (exit 2) | `make eco2-equiv`, E2L (equiv, rtl) |
| Reads in flight at a disable (DR-30) | every burst sent while `dfi_init_complete` is high delivered whole | drain runs pass; on release 1.3's RTL all five fail | `make sim`, `make sim-drain-before`, E2L (bench, gatesim) |
| DFI clock, top | 909 ps, slack >= 0, hold at FF | setup +101.7 ps at SS, hold +6.3 ps at FF, both modes | E2L |
| Slack against release 1.3 | within 2 ps of T18L at every corner and mode | setup SS, TT, FF +101.7, +205.4, +252.9 ps; hold +26.1, +16.4, +6.3 ps, as T18L to 0.1 ps | E2L |
| Clock slew, registers; every clock network pin | 54 ps at TT; 60 ps at every corner | 35.0 ps; 52.5 ps at TT, 55.5 ps at SS, 51.6 ps at FF | E2L, `make clock-slew` |
| Mean `clk_dfi` latency at SS | 624 ps or less | 595.8 ps | E2L |
| Flat timing across both levels, both modes | slack >= 0 | functional: setup +29.1 ps at SS, hold +8.1 ps at FF; shift: hold +8.1 ps at FF | `make flat-timing` |
| Static IR drop, top share; both levels | 1.7%; 2% per rail | 1.343%; 1.507% (VDD), 1.510% (VSS) | E2L, `make ir-sum` |
| Mutants caught by sign-off's runs | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20, no survivor on change 2's lines; the 12 mutants of those lines caught by `drain_landing` | E2L, `make test-mutants` |
| RTL lines and branches covered | 90% | 100% and 100% | E2L |
| Random regression | every seed passes | 240 of 240 seeds | `make sim-regress` on the bench and RTL of c883b6f |

## Release 1.3

Release 1.3 is commit b805669. Its top is a new layout, T18, of the patched
RTL (the change of `eco/`, which fixes the stale APB answer after a short
reset pulse, DR-29), on the partition of release 1.2, which is rebuilt byte
for byte. The RTL in `rtl/` stays frozen at commit dae9404, and make applies
the patch in `eco/` to a copy. The layout keeps release 1.1's outline, pins,
port strip and supply grid. It changes the clock trees (tree buffers in their
units' regions, a 0.16 um trunk rule that M6 can draw, the DFI command capture
registers on an early leaf in place of 1,235 hold buffers), plans the band's
long nets on the upper layers, walks the scan chains in strips, and adds ten
groups of spare cells (record Top layout of release 1.3, which counts every
cell class of E1 and T18 and gives the 18 trials). Every figure below but
the random regression's, whose row names its run, comes from one build of a
clean clone of commit d7d70ba with an empty build folder (`make all
bumps-check`, about 30 minutes), fast-forwarded to d045ce2, whose changes are
records and documents that no stage reads, so make rebuilt nothing: `make
signoff SIGNOFF_FLAGS=--release` made the release run of the partition (F8) and
of the top (T18L) and then ran the own checks on the same build (record
Release 1.3). The scan check stopped on the top's spare flops there, and
b805669 teaches it that they stand on no chain with their inputs tied low; it
then passed on the same build from b805669. The commits after b805669 add
records and documents only. The top's DEF of that build equals T18's, built
on the main build, byte for byte. On a second build machine, a clean clone of
c485eeb with an empty build folder then ran the whole of `make signoff
SIGNOFF_FLAGS=--release` in one go, in 1 hour 42 minutes: both release runs
(F8M, T18M) passed again with the same figures, and every own check passed,
the scan check included (record Release 1.3, A second release run).

Timing involving the SRAM macros rests on their typical-only timing view with
a 10% derate, so it is an estimate, and so are power and IR drop, which take
the macros at 2.5 mW each.

**Both levels are signed off.** Each release run ends in SIGNOFF PASS with the
release bars, nothing open and the lock compared: the partition's (F8) with 29
checks passed, the top's (T18L) with 30, its record check against T18S, the
whole run of T18 with `--record` at d7d70ba. The top's configuration
(`signoff/lepus_rdp_r13.toml`) holds it to the outline of the frozen RTL and
to the layout's goals of clock slew, latency, hold and setup, which it meets.
Every own check passes. Two of the layout's targets are not met and stand in
`signoff/pending`, out of the configuration: the placed cells (22,175 against
22,000) and the clock skew, which the DFI capture registers widen by design.

| target | limit | measured | run |
| --- | --- | --- | --- |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV, partition | 909 ps, slack >= 0, hold at FF | setup +36.0 ps, hold +8.2 ps at FF (estimate) | F8 |
| DFI clock, top | 909 ps, slack >= 0, hold at FF | setup +101.7 ps at SS, hold +6.3 ps at FF, both modes | T18L |
| Top's hold at FF | +5 ps or more in both modes | +6.3 ps (E1L +2.3 ps) | T18L |
| Top's setup at SS | +60 ps or more | +101.7 ps (E1L +120.8 ps) | T18L |
| Clock slew, registers | 60 ps at TT; 54 ps for release 1.3 | 35.0 ps at TT (E1L 59.3 ps) | T18L |
| Clock slew, every clock network pin | 60 ps at every corner; 54 ps at TT | 52.5 ps at TT, 55.5 ps at SS and 51.6 ps at FF over 3,539 pins, a trunk buffer input the worst | `make clock-slew` on T18 |
| Mean `clk_dfi` latency at SS | 624 ps or less | 595.8 ps (E1L 667.7 ps) | T18L |
| `clk_dfi` skew | no worse than 63 ps (pending) | 129.1 ps; 59.7 ps without the 288 capture registers clocked ahead by design | T18L, the flow's timing of T18 |
| Top's placed cells, spare cells apart | 22,000 or fewer (pending) | 22,175 (E1L 26,051); 7,543 synthesized, 12,237 port buffers, 1,392 repeaters, 448 hold buffers, 489 clock cells, 66 scan-enable buffers | T18L, `scripts/cell_classes.py` |
| Hold buffers at the top | a third of E1's 1,760 or fewer | 448 (235 on the DFI command inputs, E1 1,235) | `scripts/cell_classes.py` on T18 |
| Spare cells | about 100 to 150 in ten groups or more | 120 in 10 groups, each with its tie cell | T18, record Top layout of release 1.3 |
| Flat timing across both levels, both modes | slack >= 0 | functional: setup +29.1 ps at SS, hold +8.1 ps at FF; shift: hold +8.1 ps at FF | `make flat-timing` on P9 and T18 |
| Read path, sample pins to DFI pins | 8 cycles or fewer, fixed | 6 cycles in every subchannel, rank and code (7 at W = 24) | bench runs of T18L, `make sim-window` |
| Rank swap | 3 cycles or fewer | 2 cycles | bench run rank_switch, T18L |
| Throughput | 2.8 Tb/s | 2,816.3 Gb/s | bench run workload, T18L |
| Approved cells only, SLVT share | 25% or less at each level | none unapproved, SLVT 1.97% (partition) and 0.78% (top) | `make cells-check` on P9 and T18 |
| Partition size | 40,000 synthesized cells at W = 16 | 39,669 synthesized, 48,463 placed | F8 |
| Static IR drop, partition share | 0.3% | 0.178% | F8 |
| Static IR drop, top share | 1.7% | 1.343% | T18L |
| Static IR drop, both levels | 2% per rail | 1.507% (VDD), 1.510% (VSS) | `make ir-sum` on F8 and T18L |
| Scan shift through every chain | every chain | 8 partition and 69 top chains pass; the 20 spare flops on no chain, their inputs tied low | `make scan-sim` on P9 and T18 |
| Control outputs after reset | none unknown | none unknown at either level | `make xprop-sim` on P9 and the patched RTL |
| RTL lines and branches covered | 90% | 100% and 100% at both levels | F8, T18L |
| Mutants caught by sign-off's runs | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20; top 27 of 30 and 16 of 20 | F8, T18L |
| Outline | partition 20,040 to 20,055 um2, top at most 210,800 um2 | 20,046.7 um2 and 210,784.0 um2 | F8, T18L |
| Random regression | every seed passes | 240 of 240 seeds (200 at W = 16, 20 each at 12 and 24), lanes at both window edges | `make sim-regress` at 04ab7c9 with the bench of 36ee67d |

Release 1.2 (commit 5e99034, runs F7 and E1L) is described in the record
Release 1.2. `make RELEASE=1.2` selects its top, release 1.1's layout with
functional ECO 1, and its sign-off configuration. At commit d7d70ba it rebuilt
the partition and release 1.2's `final.def` and `eco1.def` equal byte for byte
to those of release 1.2's release run, but was not run to a sign-off.

Release 1.1 (commit 506cd6e, runs F6 and T17L) is described in the record
Release 1.1. `make RELEASE=1.1` selects its top, its sign-off configuration and
`rtl/` as frozen. At 3ecf8a4 it built release 1.1's top GDS and views again
(`make RELEASE=1.1 lepus_rdp-gds lepus_rdp-views`, with the flow's reports of
T17), but was not run to a sign-off.

## Status

The RTL is frozen at commit dae9404 (Specification, RTL freeze and outline).
Releases 1.2 to 1.4 change it only through the patches in `eco/`, which make
applies to copies: change 1 in `build/eco/rtl`, the RTL of release 1.3's
layout, and changes 1 and 2 in `build/eco2/rtl`, release 1.4's.

Closed:

* the specification, the interface chapter, the integration notes and the
  design review table, DR-1 to DR-33, each row with the test or run that
  covers it (`doc/`);
* the RTL of both levels at full size and the self-checking testbench with its
  reference model: the ten sign-off runs, the short forms of
  `apb_reset_short` and `drain_landing` and 18 directed runs pass, and the random run passes at 240 seeds, each seed
  one scenario in every simulator form, with lanes driven to within one UI of
  both edges of the alignment window at 12, 16 and 24 UI (record Random
  regression);
* the fault DR-29, the stale answer after a short APB reset pulse, fixed by
  functional ECO 1 on release 1.1's routed top: one scan register, three gates
  and an input buffer, proved equal to the patched RTL, every layout figure of
  release 1.1 kept (record Functional ECO 1);
* better tests for release 1.1's surviving mutants: seven of eight are caught
  by new directed runs, shown by `make test-mutants` on copies of the mutated
  RTL (record Mutants of release 1.1);
* the cause of the top's clock slew and latency rise on the denser grid
  (record Clock slew and latency on the denser grid);
* the register block's own testbench around the rise of `sts_ready`, shown
  failing on three broken copies of the block;
* the approved cell list, built from the installed kit, and the netlist check;
* constraints by mode for both levels, with the partition's 30 ps hold margin
  on its analog inputs (Specification, Hold on port paths);
* synthesis, scan, floorplan, power grid, placement, clock tree, routing, the
  top's hold ECO, fill, GDS and the hand-off views of both levels;
* the top's static drop in sign-off's own model, with M7 every 2.7 um and M8
  every 7.2 um (record Static drop of the top in sign-off's model);
* the release runs of release 1.2, F7 and E1L, SIGNOFF PASS;
* release 1.3's new top T18: the cells of release 1.2's top counted by class
  and each class's cause removed at its cause (`scripts/cell_classes.py`,
  record Top layout of release 1.3); clock trees in their units' regions, a
  0.16 um trunk rule that M6 can draw, tap repeaters, the DFI command capture
  registers on an early leaf, long nets planned on the upper layers, scan
  chains in strips, spare cell groups; the release runs F8 and T18L, SIGNOFF
  PASS, with every goal of the top's configuration;
* the clock transition limit of both clocks in the constraints, held at every
  clock network pin by `make clock-slew` where sign-off's electrical check
  does not judge it;
* the project's own checks on T18: scan shift, reset X, approved cells, flat
  timing, the top's grid analysis, the IR sum and the clock slew;
* `make RELEASE=1.2` rebuilds release 1.2's top and partition byte for byte
  (checked at commit d7d70ba);
* the fault DR-30, reads in flight when a subchannel is disabled, fixed by
  change 2 in metal alone on release 1.3's routed top: five spare cells per
  subchannel, no cell added, removed, moved or resized, 112 nets, the base
  layers unchanged, proved equal to the RTL of both changes, with directed
  runs that fail on release 1.3's RTL and twelve mutants of the change's lines
  caught (records Metal-only ECO 2 and Drain of a subchannel disable);
* the release runs of release 1.4, F9L and E2L, SIGNOFF PASS, and every own
  check on the changed top;
* CI, with coverage and mutants of the design of both changes on release
  1.4's top, and the drain runs on release 1.3's RTL, which must fail.

Open:

* the top's size (`signoff/pending`): 22,175 placed cells (T18L, without the
  130 spare cells) against the layout's target of 22,000 and the planned 7,500
  synthesized cells and 11,840 port buffers. A fourth attempt, T18q, with
  stronger repeaters on the long nets, came to 21,920 cells, but sign-off read
  its setup at SS +57.7 ps against the layout's goal of +60 ps. T18r, with the
  hold ECO's faster corners bounded by the slow corner's setup slack, read
  21,919 cells, setup +85.8 ps and hold +6.2 ps, and passed its 11 goals in a
  whole sign-off (T18rS) whose `levels` and `record` checks failed on the
  partition's run that its build folder lacked (record on power, whose macro
  share read 0 mW there); it has no release run, so
  release 1.3 keeps T18, and the two settings that make T18r stay unset
  (record Top layout of release 1.3);
* the `clk_dfi` skew target of 63 ps (`signoff/pending`): 129.1 ps on
  sign-off's figure, since the 288 DFI command capture registers are clocked
  about 90 ps ahead by design; the other registers spread over 59.7 ps;
* DR-31 (any STATUS write clears every sticky bit), DR-32 (gains written in
  the write that switches training to tracking are never applied) and DR-33
  (an entry saved word by word while tracking can be a UI off) are left to
  rules for software in release 1.4 (Interface, Subchannel registers and
  Rank-store access). DR-31 needs a partition change and DR-33 the partition's
  rank store; a fix of DR-32 would fit two spare cells per subchannel but was
  not made or tested.

Listed misses and weaknesses:

* bench run `ready_edge` fails: no request reaches a partition's register
  block earlier than 25 cycles after `sts_ready` rises, because the APB
  interface forwards a subchannel access only once its synchronized copy of
  `sts_ready` is high. The case is covered at the register block alone by
  `make sim-regs`;
* mutant 17 of the partition's draw of release 1.1 (`rdp_rank_store.sv` line
  603) is neither caught nor proved equivalent. The equivalence checker finds a
  difference only with the SRAM outputs free, and its input frames replayed
  with the SRAM model give equal outputs;
* two survivors of the top's draw are caught only through the bench's probe of
  the register blocks' requests (`request_once`), and 94 only by traffic that
  breaks the 20-phase rule;
* the random draw takes lanes to the window's edges in four subchannels and
  five nibbles only, and its low-edge count is mostly lanes left at the reset
  fill;
* sign-off's electrical check reads the constraints' clock transition limit
  but judges no clock network pin against it, also in signoff 1.6d, which
  passed T18 with the limit lowered to 30 ps (`signoff/pending`, a 'tool:'
  row); `make clock-slew` stands in;
* the `clk_apb` tree spreads over 88 ps at SS in the flow's timing of T18,
  since its repeaters on long branches were added after the tree was
  balanced; its paths meet setup by nanoseconds and the hold ECO pads its
  hold;
* the router's crosstalk cures are off, because no limit asks for them;
* a CTRL write with enable 0 that turns tracking or training on at once
  leaves release 1.4's subchannel enabled, where release 1.3 disabled it,
  because the drain outlasts the cycle in which tracking takes effect; the
  interface chapter tells software to disable with both off, and no output of
  the bench's `registers` run, which makes such writes, shows the difference;
* no bench run sends a first phase with a bad chip select, or while the
  partition is not ready, during a drain, where change 2 holds the enable one
  cycle longer;
* the proof of release 1.4's top against change 1 alone ends without an
  answer (exit 2); the drain runs show the difference at the ports;
* the reference model follows release 1.4's drain, so the benches of releases
  1.1 to 1.3 now fail where a run disables a subchannel; their release runs
  were not made again.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench,coverage`
at both levels and `--only mutants` at the top (whose draw covers every
module), the top's on the design of both changes of release 1.4, the directed
bench runs of the review cases and of the mutants in the team's simulator
(`make sim-directed`), the drain runs on release 1.3's RTL, each of which must
fail (`make sim-drain-before`), the register block's own bench and its three broken copies
(`make sim-regs test-regs`), the partition's flow through global placement with
the floorplan check, the proof of the placed netlist against the RTL, and
`signoff run --early` at both levels. `.ci/run` calls it in a fresh build
folder. The parts run side by side in two lanes at pinned core counts
(`mk/ci.mk`), each with its log in `build/ci/`; each prints its verdict lines
when it ends, and a table of the parts' times closes the run. From a clean
clone with an empty HOME it passed in 14.2 minutes at commit 613064e, after
release 1.4's release run. Its longest part is the top's mutants (14.1
minutes).

`make` builds every stage from the committed files, to the GDS and views of
both levels and release 1.4's top (13 minutes from a clean clone with an empty
build folder at commit c6e804c, the syntheses and proofs included). A stage is
redone when the content of its inputs changes. `build/` is a link to a folder
under `/var/cache`. The top is laid out to the stage `final` (T18) with the
settings of release 1.3 (`flow/lepus_rdp/settings_1_3.tcl`) on the netlist of
change 1, and the stage `eco2` makes change 2 on it (`make eco2-nets` finds and
proves its nets first); `eco2`'s database gives the top's GDS
(`build/lepus_rdp/eco2.gds`), views and reports. `make eco2-equiv`,
`make eco2-layers` and `make eco2-picture` prove the change, count its wire by
layer and draw it. `make RELEASE=1.3` builds release 1.3's top, T18, and
signs it off with `lepus_rdp_r13.toml`, `make RELEASE=1.2` builds release 1.2's top
instead, release 1.1's layout with the ECO (`eco1`), and `make RELEASE=1.1`
release 1.1's top on `rtl/` as frozen; `make signoff RELEASE=1.2` and
`RELEASE=1.1` sign them off with their own configurations. `make views` writes
the hand-off views of both levels into `build/LEVEL/views/`: GDS, LEF, the
routed netlist, Liberty at SS, TT and FF, SPEF per corner and SDC by mode
(Integration, Hand-off views). The project's own checks outside CI are `make
scan-sim`, `make xprop-sim`, `make cells-check`, `make flat-timing`, `make
ir-grid`, `make ir-sum` and `make clock-slew`. `make signoff` builds both
levels, checks that the top's bump feed points (`signoff/lepus_rdp.bumps.toml`,
written by `make bumps`) match the routed top, and runs the whole sign-off of
the partition, then of the top (`signoff/lepus_rdp_eco2.toml`), and the own
checks one after another; `make signoff SIGNOFF_FLAGS=--release` makes both
sign-off runs release runs. `scripts/cell_classes.py` counts a top DEF's cells
by class and `make trunk-report` times the `clk_dfi` trunk segment by segment.
`make sim` runs all 31 bench runs (`TOP_RTL=frozen` on `rtl/`), `make
sim-regress` the random run at 240 seeds (about 18 minutes at two runs at a
time), `make test-mutants` the directed runs on the mutated copies in
`tests/cases/mutants`, and `make ir-layers` takes the worst node of the top's
sign-off IR check apart by layer (about 25 minutes).

The project needs the machine's sign-off command `signoff`, whose SIGNOFF PASS
alone counts as signed off, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst). It also uses
OpenROAD for pictures, Verilator, Yosys, KLayout, GNU make and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, frozen |
| `eco/` | patches of the functional ECOs, applied to a copy of `rtl/` |
| `model/`, `tb/` | reference model, SRAM model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `scripts/` | approved cell list, netlist check, floorplan check, own checks |
| `signoff/`, `designs/` | sign-off configurations (release 1.4's top in `lepus_rdp_eco2.toml`, release 1.3's in `lepus_rdp_r13.toml`, release 1.2's in `lepus_rdp_eco1.toml`), locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
