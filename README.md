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

![rdp_subch after routing](doc/images/rdp_subch_p11_routed.png)

## Releases

| release | commit | what changed | partition, sign-off | top, sign-off |
| --- | --- | --- | --- | --- |
| 1.0 | dcfdd49 (design of ef49b29) | first release at full size | SIGNOFF FAIL on the bench's internal probes (F5R) | SIGNOFF FAIL: design, gatesim, power, ir, levels, record (T14L) |
| 1.1 | 506cd6e | top grid with M7 every 2.7 um and M8 every 7.2 um for sign-off's IR model; random bench runs drawn from the bench's own generator, with a regression over 240 seeds; register block bench | SIGNOFF PASS, 29 checks (F6) | SIGNOFF PASS, 30 checks (T17L) |
| 1.2 | 5e99034 (release runs at 3ecf8a4) | functional ECO 1 of the routed top for the stale APB answer after a short reset pulse (DR-29), with its own sign-off configuration; directed runs for release 1.1's surviving mutants; random draw to the alignment window's edges | SIGNOFF PASS, 29 checks (F7) | SIGNOFF PASS, 31 checks (E1L) |
| 1.3 | b805669 (release runs at d045ce2, and again at c485eeb on a second machine) | the top laid out again from the patched RTL: clock trees in their units' regions, a drawable 0.16 um trunk rule, DFI command capture registers on an early leaf instead of hold buffers, long nets planned on the upper layers, scan chains walked in strips, spare cell groups, a clock transition limit on both clocks | SIGNOFF PASS, 29 checks (F8, F8M) | SIGNOFF PASS, 30 checks (T18L, T18M) |
| 1.4 | c6e804c | metal-only ECO 2 of release 1.3's routed top on five spare cells per subchannel, for reads in flight when a subchannel is disabled (DR-30), with its own sign-off configuration; drain runs and reference model; review rows DR-31 to DR-33 with the rules for software | SIGNOFF PASS, 29 checks (F9L) | SIGNOFF PASS, 31 checks (E2L) |
| 1.5 | 47e5c2c (release runs at 5668642 on a second machine) | change 3 of the partition for the gate enable at a rank switch and the training update (DR-34 to DR-36), with directed runs and mutants; the specification's port budgets at the partition; the floorplan check on utilization, aspect and outline; both levels laid out again from the RTL of three changes, the trunk planned on M6 | SIGNOFF PASS, 29 checks (F10L; F10) | SIGNOFF PASS, 30 checks (T19L; T19S) |
| 1.6 | 59e4754 (release runs at 3006f33) | change 4 of the partition for the preamble search after a close burst (DR-37), with directed runs, a 1.5 tCK postamble in the bench and mutants; the partition's macro leaves on BUFx16f; the top's long-net repairs with BUFx6f and stronger, hold chains bounded by slow-corner setup and DFI capture leaves rounded to the nearest delay buffer, 22,046 placed cells; both levels laid out again | SIGNOFF PASS, 28 checks (F11L; F11) | SIGNOFF PASS, 29 checks (T20L; T20S) |

## Release 1.6

Release 1.6 lays both levels out again from the RTL of changes 1 to 4. Change
4 (`eco/eco4_preamble_clear.patch`) mends a fault of the partition's preamble
detection (DR-37, record Preamble search after a close burst). A burst whose
window followed the one before after a single idle phase had its search span
start on the earlier burst's last rising strobe edge, so training moved a
correct gate 8 samples early, from where every later search missed. A burst
is now searched only when the three window phases before its first phase are
idle, so that the span holds neither the burst before nor its postamble of up
to 1.5 tCK (Interface, Preamble detection). Make applies the four patches to a
copy of `rtl/` in `build/eco4`, from which both levels are synthesized, laid
out and signed off. The partition's three macro leaves now take `BUFx16f`,
since the first layout read 63 ps of clock slew at TT on a leaf that also
drives a macro's clock pin. The top takes the two settings of release 1.3's
trial T18r, BUFx6f and stronger on the long nets and hold chains bounded by
the slow corner's setup, and its DFI capture leaves are rounded to the nearest
delay buffer instead of being pushed past their target. That brings the top
from T19's 22,318 placed cells to 22,046, below release 1.3's 22,175 but 46
over the layout's target of 22,000 (record Release 1.6).

Both levels are signed off on the main build, by whole runs of sign-off
with `--record` at commit 59e4754: the partition's (F11) ends in SIGNOFF PASS
with 28 checks passed and the top's (T20S) with 29, its goals of release 1.3
(clock slew, latency, hold and setup) and the `levels` check on F11 included,
and every own check passes on the same build. A clean clone of commit
3006f33 with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release`
in 46.0 minutes: it rebuilt both levels, and the release runs F11L and T20L
ended in SIGNOFF PASS with 28 and 29 checks passed, their record checks
finding F11's and T20S's figures again (lock was not applicable in that
clone, record Release 1.6), and every own check passed with the same
figures. The top's placed cells, its clock skew and the partition's
planned size stay open.

| target | limit | measured | run |
| --- | --- | --- | --- |
| Preamble search after a close burst (DR-37) | a correct gate stays; training converges with close bursts | runs preamble_close and training_close pass, and fail on release 1.5's RTL | `make sim`, `make sim-preamble-before` |
| Gate enable at a rank switch, training update, two searches at one edge (DR-34 to DR-36) | every burst's gate from its first phase; updates as Interface, Preamble detection gives them | runs gate_turnaround, gate_update_edge and preamble_merge pass, and fail on release 1.4's RTL | `make sim`, `make sim-gate-before` |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV, partition | 909 ps, slack >= 0, hold at FF | setup +41.6 ps, hold +8.6 ps at FF (estimate) | F11 |
| Partition clock slew | 60 ps at TT | 54.8 ps | F11 |
| Partition port budgets | 409 ps inside for `dfi_*`, 300 ps for `cmd_*`, `cfg_*`, `mem_*`, `sts_*` | met | F11 |
| Starting utilization, aspect, outline of the partition | 52% at 2.3:1, frozen outline | 51.88%, 2.301:1, 213.354 x 93.960 um (20,046.7 um2) | floorplan check, F11 |
| DFI clock, top | 909 ps, slack >= 0, hold at FF | setup +102.3 ps at SS, hold +7.1 ps at FF, both modes | T20S |
| Top's hold at FF and setup at SS | +5 ps and +60 ps or more | +7.1 ps (T19S +6.9 ps) and +102.3 ps (T19S +96.0 ps) | T20S |
| Clock slew, registers | 54 ps at TT | 31.4 ps (T19S 31.4 ps) | T20S |
| Clock slew, every clock network pin | 60 ps at every corner; 54 ps at TT | 40.8 ps at TT, 51.2 ps at SS, 37.4 ps at FF over 3,295 pins | `make clock-slew` |
| Mean `clk_dfi` latency at SS | 624 ps or less | 593.7 ps (T19S 587.2 ps) | T20S |
| `clk_dfi` skew | no worse than 63 ps (pending) | 125.7 ps, with the 288 capture registers clocked ahead by design (T19S 117.5 ps) | T20S |
| Top's placed cells, spare cells apart | 22,000 or fewer (pending) | 22,046: 7,548 synthesized, 12,237 port buffers, 1,360 repeaters, 468 hold buffers, 367 clock cells, 66 scan-enable buffers (T19 22,318) | `scripts/cell_classes.py` on T20 |
| Flat timing across both levels, both modes | slack >= 0 | functional: setup +34.0 ps at SS, hold +8.1 ps at FF; shift: hold +8.3 ps at FF | `make flat-timing` |
| Read path, rank swap, throughput | 8 cycles or fewer, 3 cycles or fewer, 2.8 Tb/s | 6 cycles, 2 cycles, 2,816.3 Gb/s | bench runs of F11 and T20S |
| Approved cells only, SLVT share | 25% or less at each level | none unapproved, SLVT 3.62% (partition) and 0.61% (top) | `make cells-check` |
| Static IR drop, top share; both levels | 1.7%; 2% per rail | 1.345%; 1.537% (VDD), 1.555% (VSS) | T20S, `make ir-sum` |
| Scan shift through every chain | every chain | 8 partition and 69 top chains pass | `make scan-sim` |
| Control outputs after reset | none unknown | none unknown at either level | `make xprop-sim` |
| Outline of the top | at most 210,800 um2 | 210,784.0 um2 | T20S |
| Partition size | 40,000 synthesized cells at W = 16 | missed: 40,055 synthesized (F10 40,103), 49,070 placed | F11 |
| Static IR drop, partition share | 0.3% | 0.210% | F11 |
| RTL lines and branches covered | 90% | 100% and 100% at both levels | F11, T20S |
| Mutants caught by sign-off's runs | 26 of 30, 14 of 20 in control | partition 29 of 30 and 18 of 20; top 27 of 30 and 16 of 20 | F11, T20S |
| Mutants of changes 3 and 4 | every one caught, or listed | change 3: 13 of 15 caught; change 4: 15 of 17 caught; 4 listed as open (no legal traffic tells them apart) | `make test-mutants` |
| Random regression | every seed passes | 240 of 240 seeds (200 at W = 16, 20 each at 12 and 24) | `make sim-regress` |

Timing involving the SRAM macros rests on their typical-only timing view with
a 10% derate, so it is an estimate, and so are power and IR drop, which take
the macros at 2.5 mW each.

## Earlier releases

Releases 1.1 to 1.4 are described in their records (Release 1.1 to Release
1.4). Release 1.3 laid the top out again as T18 from the RTL of change 1,
and release 1.4 made change 2 (DR-30) in metal alone on T18's spare cells.
Their ECO stages (`mk/eco1.mk`, `mk/eco2.mk`, `flow/lepus_rdp/eco1.tcl`,
`flow/lepus_rdp/eco2.tcl`, `scripts/eco2_nets.py`, `scripts/eco2_layers.py`,
`tools/eco_hooks.tcl`) and sign-off configurations (`signoff/lepus_rdp.toml`,
`lepus_rdp_eco1.toml`, `lepus_rdp_r13.toml`, `lepus_rdp_eco2.toml`) stay in the
tree outside the build and CI. They run at commit cf53077, where `make
RELEASE=1.1` to `RELEASE=1.4` select each release's top, RTL and
configuration. Release 1.5's partition constraints and floorplan differ, so
the partition built here is not the one those releases were signed off with.

Release 1.5 (record Release 1.5) made change 3 of the partition for DR-34 to
DR-36, gave the partition the port budgets of Specification, Timing budgets
and the floorplan check on utilization, aspect and outline, and laid both
levels out again as P10 and T19, signed off in F10 and T19S and in the
release runs F10L and T19L. Its build and its top's configuration
`signoff/lepus_rdp_r15.toml` run at commit 5668642.

## Status

The RTL is frozen at commit dae9404 (Specification, RTL freeze and outline).
Later releases change it only through the patches in `eco/`, which make
applies to copies: change 1 in `build/eco/rtl` (release 1.3), changes 1 and 2
in `build/eco2/rtl` (release 1.4), changes 1 to 3 in `build/eco3/rtl`
(release 1.5), and all four in `build/eco4/rtl`, the RTL of release 1.6, from
which both levels are built.

Closed:

* the specification, the interface chapter, the integration notes and the
  design review table, DR-1 to DR-37, each row with the test or run that
  covers it (`doc/`);
* the RTL of both levels at full size and the self-checking testbench with its
  reference model: the ten sign-off runs, the short forms of
  `apb_reset_short` and `drain_landing` and 23 directed runs pass, and the random run passes at 240 seeds, each seed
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
* the faults DR-34 to DR-36 of the partition's gate enable and training
  update, fixed by change 3 with directed runs that fail on release 1.4's RTL
  and thirteen of fifteen mutants of the change's lines caught (record Gate
  window and training update);
* the partition's port budgets of the specification, and the floorplan check's
  hold on the starting utilization, the aspect ratio and the frozen outline;
* release 1.5's layouts of both levels, P10 and T19, with the `clk_dfi` trunk
  planned on M6 and a slew repair on the routed top, and their whole sign-off
  runs F10 and T19S and release runs F10L and T19L, SIGNOFF PASS, with the
  project's own checks (record Release 1.5);
* the fault DR-37, a search after a close burst that moved a correct gate,
  fixed by change 4 with directed runs that fail on release 1.5's RTL and
  fifteen of seventeen mutants of the change's lines caught (record Preamble
  search after a close burst);
* release 1.6's layouts of both levels, P11 and T20, with the partition's
  macro leaves on `BUFx16f`, the top's long-net repairs with `BUFx6f` and
  stronger, its hold chains bounded by the slow corner's setup and its DFI
  capture leaves rounded to the nearest delay buffer, and their whole sign-off
  runs F11 and T20S and release runs F11L and T20L, SIGNOFF PASS, with the
  project's own checks (record Release 1.6);
* CI, with coverage and mutants of release 1.6's RTL, the drain runs on
  release 1.3's RTL, the gate runs on release 1.4's and the close-burst runs
  on release 1.5's, which must fail there.

Open:

* the top's size (`signoff/pending`): 22,046 placed cells in T20 (without
  the 130 spare cells) against the layout's target of 22,000 and the planned
  7,500 synthesized cells and 11,840 port buffers. T19 had 22,318 and T18
  22,175. Why T19's repair after global routing buffered 450 nets against
  T18's 144 was not traced to its end (record Release 1.6);
* the partition's planned size of 40,000 synthesized cells at W = 16
  (Specification, Planned size) is missed: release 1.6 synthesizes to 40,055
  cells (F11), release 1.5 to 40,103 (F10). Sign-off's size check, at 1.5 times
  the locked 48,000, passes;
* the `clk_dfi` skew target of 63 ps (`signoff/pending`): 125.7 ps in T20S on
  sign-off's figure, since the 288 DFI command capture registers are clocked
  about 90 ps ahead by design;
* DR-31 (any STATUS write clears every sticky bit), DR-32 (gains written in
  the write that switches training to tracking are never applied) and DR-33
  (an entry saved word by word while tracking can be a UI off) are left to
  rules for software in releases 1.4 to 1.6 (Interface, Subchannel registers
  and Rank-store access). DR-31 needs a partition change and DR-33 the partition's
  rank store; a fix of DR-32 would fit two spare cells per subchannel but was
  not made or tested;
* a rank-store write that changes the gate field of an active tag still takes
  effect at once, so a window active across its edge moves with it; software
  makes such writes only while no read is in flight (Interface, Nibble window),
  and no run makes one during reads.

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
  passed T18, T19 and T20 with the limit lowered to 30 ps
  (`signoff/pending`, a 'tool:' row); `make clock-slew` stands in;
* the `clk_apb` tree spreads over 88 ps at SS in the flow's timing of T18,
  since its repeaters on long branches were added after the tree was
  balanced; its paths meet setup by nanoseconds and the hold ECO pads its
  hold. The flow's own timing read the hold of the output `apb_pslverr` at
  +1.1 ps at FF on T19, -5.0 ps on T19b and -1.3 ps on T20b against its
  reference register, where sign-off read +30.4 ps on T19, and the hold ECO
  does not pad output ports. On T20 the flow's worst hold at FF is +8.2 ps;
* the router's crosstalk cures are off, because no limit asks for them;
* a CTRL write with enable 0 that turns tracking or training on at once
  leaves release 1.4's subchannel enabled, where release 1.3 disabled it,
  because the drain outlasts the cycle in which tracking takes effect; the
  interface chapter tells software to disable with both off, and no output of
  the bench's `registers` run, which makes such writes, shows the difference;
* no bench run sends a first phase with a bad chip select, or while the
  partition is not ready, during a drain, where change 2 holds the enable one
  cycle longer;
* the reference model follows release 1.6's RTL, so the benches of earlier
  releases fail where a run disables a subchannel (releases 1.1 to 1.3),
  meets a case of DR-34 to DR-36 (releases 1.1 to 1.4) or trains on a burst
  that follows another within two idle phases (releases 1.1 to 1.5); their
  release runs were not made again;
* two mutants of change 3's lines survive as listed cases (the training tag
  taken at every search, and the update edge without its inactive-window
  term), since no legal traffic tells them from the change; the argument is
  read from the RTL, not proved, and sign-off's draw of the partition also
  leaves the first of them (survivor 98 of F10 and F11);
* two mutants of change 4's lines survive as listed cases (the F-2 and the
  F-1 terms of the search condition), since the other terms and 8-phase
  bursts already hold them; the argument is read from the RTL and the traffic
  rules, not proved;
* a burst that follows another within two idle window phases is never
  trained on, so traffic with no wider gaps makes no training update and sets
  no miss bit; the random draw never trains on close bursts, and only
  `preamble_close`, `training_close` (one seed) and `preamble_merge` drive
  them, the first two with a 1.5 tCK postamble in the plant;
* a training update of a tag that a swap has just taken out lands at the
  first cycle with an inactive window, so under traffic of the next rank with
  no such cycle it can land after the tag's write-back and be lost, as in
  release 1.4.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench,coverage`
at both levels and `--only mutants` at the top (whose draw covers every
module), all on the RTL of release 1.6, the directed bench runs of the review
cases and of the mutants in the team's simulator (`make sim-directed`), the
drain runs on release 1.3's RTL, the gate runs of change 3 on release 1.4's
and the close-burst runs of change 4 on release 1.5's, each of which must fail
there (`make sim-drain-before`, `make sim-gate-before`, `make
sim-preamble-before`), the register block's own bench and its three broken copies
(`make sim-regs test-regs`), the partition's flow through global placement with
the floorplan check, the proof of the placed netlist against the RTL, and
`signoff run --early` at both levels. `.ci/run` calls it in a fresh build
folder. The parts run side by side in two lanes at pinned core counts
(`mk/ci.mk`), each with its log in `build/ci/`; each prints its verdict lines
when it ends, and a table of the parts' times closes the run. From a clean
clone with an empty HOME it passed at commit 2e9f8ef in 10.0 minutes with
no other run. Its longest part is the
top's mutants.

`make` builds every stage from the committed files, to the GDS and views of
both levels (6.0 minutes from a clean clone with an empty build folder at commit 2e9f8ef, whose DEFs of both levels equal the main build's byte for byte). A stage is redone when the content of its inputs
changes. `build/` is a link to a folder under `/var/cache`. Make applies the
four patches of `eco/` to a copy of `rtl/` in `build/eco4/rtl`, the RTL of
release 1.6, from which both levels are synthesized. The top is laid out to
the stage `final` with the settings of release 1.3
(`flow/lepus_rdp/settings_1_3.tcl`) on the partition's routed views. `make
views` writes the hand-off views of both levels into `build/LEVEL/views/`:
GDS, LEF, the routed netlist, Liberty at SS, TT and FF, SPEF per corner and SDC
by mode (Integration, Hand-off views). The project's own checks outside CI
are `make scan-sim`, `make xprop-sim`, `make cells-check`, `make flat-timing`,
`make ir-grid`, `make ir-sum` and `make clock-slew`. `make signoff` builds both
levels, checks that the top's bump feed points (`signoff/lepus_rdp.bumps.toml`,
written by `make bumps`) match the routed top, and runs the whole sign-off of
the partition, then of the top (`signoff/lepus_rdp_r16.toml`), and the own
checks one after another; `make signoff SIGNOFF_FLAGS=--release` makes both
sign-off runs release runs. `scripts/cell_classes.py` counts a top DEF's cells
by class and `make trunk-report` times the `clk_dfi` trunk segment by segment.
`make sim` runs all 36 bench runs (`TOP_RTL=patched3`, `patched2`, `patched`
or `frozen` take the RTL of release 1.5, 1.4, 1.3 or `rtl/` instead), `make sim-regress` the
random run at 240 seeds, `make test-mutants` the directed runs on the mutated
copies in `tests/cases/mutants`, and `make ir-layers` takes the worst node of
the top's sign-off IR check apart by layer (about 25 minutes).

The project needs the machine's sign-off command `signoff`, whose SIGNOFF PASS
alone counts as signed off, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst). It also uses
OpenROAD for pictures, Verilator, Yosys, KLayout, GNU make and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, frozen |
| `eco/` | patches of the three functional changes, applied in order to a copy of `rtl/` |
| `model/`, `tb/` | reference model, SRAM model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `scripts/` | approved cell list, netlist check, floorplan check, own checks |
| `signoff/`, `designs/` | sign-off configurations (release 1.5's top in `lepus_rdp_r15.toml`; those of the tops of releases 1.1 to 1.4, which run at commit cf53077), locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
