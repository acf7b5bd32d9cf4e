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

## Release 1.2

Release 1.2 is commit 5e99034. Its top is release 1.1's routed top with
functional ECO 1 applied, which fixes the stale APB answer after a short reset
pulse (DR-29, record Functional ECO 1). The partition is that of release 1.1.
The RTL in `rtl/` stays frozen at commit dae9404, and make applies the patch
in `eco/` to a copy. Every figure below but the random regression's and the
mutant cases', whose rows name their runs, comes from one run on a clean clone
of commit 3ecf8a4 with an empty build folder: `make signoff
SIGNOFF_FLAGS=--release`, which built both levels and the ECO, made the release
run of the partition (F7) and then of the ECO'd top (E1L), and then ran the
own checks on the same build (record Release 1.2 in `runs/`). The last own
check, `make ir-sum`, stopped on its own check of the report's name, and
5e99034 passes it the release's sign-off name; it then passed on the same
build from a clean clone of 5e99034. Between 3ecf8a4 and 5e99034 only records,
mutant cases, documents and the IR sum's argument changed, and the commits
after 5e99034 add records and documents only.
Timing involving the SRAM macros rests on their typical-only timing view with
a 10% derate, so it is an estimate, and so are power and IR drop, which take
the macros at 2.5 mW each.

**Both levels are signed off.** Each release run ends in SIGNOFF PASS with
the release bars: the partition's with 29 checks passed, the ECO'd top's with
31, nothing open and the lock compared. The ECO's own sign-off configuration
(`signoff/lepus_rdp_eco1.toml`) holds it to release 1.1's ports, pins, pin
order, outline, placement and clock tree, and to release 1.1's slack within
2 ps at every corner and mode.

| target | limit | measured | run |
| --- | --- | --- | --- |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV, partition | 909 ps, slack >= 0, hold at FF | setup +36.0 ps, hold +8.2 ps at FF (estimate) | F7 |
| DFI clock, top | 909 ps, slack >= 0, hold at FF | setup +120.8 ps, hold +2.3 ps at FF, both modes | E1L |
| ECO's slack, every corner and mode | within 2 ps of T17L or better | functional within 0.001 ps of T17L at every corner; shift setup +3,112.1 ps at SS (T17L +3,110.4) | E1L |
| ECO's change | cells no more than the change needs, no cell moved | 5 added, 0 removed, resized or moved, 18 nets with new wires (14 rerouted by the stage, 4 neighbours moved by the router) | E1L |
| ECO's netlist against the patched RTL | proved equal | EQUIVALENT, and NOT-EQUIVALENT against `rtl/` | `make eco-equiv` in the release run |
| APB answer after a reset pulse (DR-29) | next access ends with its own answer | `apb_reset_short` passes at pulses of 1 to 6 cycles, its short form among sign-off's runs | E1L, `make sim` |
| Flat timing across both levels, both modes | slack >= 0 | functional: setup +29.1 ps at SS, hold +5.4 ps at FF; shift: hold +7.5 ps at FF | `make flat-timing` on P9 and E1 |
| Read path, sample pins to DFI pins | 8 cycles or fewer, fixed | 6 cycles in every subchannel, rank and code (7 at W = 24) | bench runs of E1L, `make sim-window` |
| Rank swap | 3 cycles or fewer | 2 cycles | bench run rank_switch, E1L |
| Throughput | 2.8 Tb/s | 2,816.3 Gb/s | bench run workload, E1L |
| Approved cells only, SLVT share | 25% or less at each level | none unapproved, SLVT 1.97% (partition) and 0.23% (top) | `make cells-check` on P9 and E1 |
| Partition size | 40,000 synthesized cells at W = 16 | 39,669 synthesized, 48,463 placed | F7 |
| Top size | about 7,500 synthesized cells and a buffer at each port that meets a partition pin | 7,543 synthesized, 26,051 placed | E1L |
| Static IR drop, partition share | 0.3% | 0.178% | F7 |
| Static IR drop, top share | 1.7% | 1.327% (VDD), 1.341% (VSS) | E1L |
| Static IR drop, both levels | 2% per rail | 1.505% (VDD), 1.509% (VSS) | `make ir-sum` on F7 and E1L |
| Clock slew, top | 60 ps | 59.3 ps at TT, latency 668 ps and skew 63 ps at SS, as in T17L | E1L |
| Scan shift through every chain | every chain | 8 partition and 69 top chains pass, chain 68 with the new register (457) | `make scan-sim` on P9 and E1 |
| Control outputs after reset | none unknown | none unknown at either level | `make xprop-sim` on P9 and the patched RTL |
| RTL lines and branches covered | 90% | 100% and 100% at both levels | F7, E1L |
| Mutants caught by sign-off's runs | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20; top 27 of 30 and 16 of 20 | F7, E1L |
| Surviving mutants caught by directed runs | each survivor | 7 of release 1.1's 8 and both new ones of E1L's draw | `make test-mutants`, record Mutants of release 1.2 |
| Outline | partition 20,040 to 20,055 um2, top at most 210,800 um2 | 20,046.7 um2 and 210,784.0 um2 | F7, E1L |
| Random regression | every seed passes | 240 of 240 seeds (200 at W = 16, 20 each at 12 and 24), lanes at both window edges | `make sim-regress` at 04ab7c9 with the bench of 36ee67d |
| Sign-off and release bars | SIGNOFF PASS and `--release` at both levels | SIGNOFF PASS in both release runs | F7, E1L |

Release 1.1 (commit 506cd6e, runs F6 and T17L) is described in the record
Release 1.1. `make RELEASE=1.1` selects its top, its sign-off configuration and
`rtl/` as frozen. At 3ecf8a4 it built release 1.1's top GDS and views again
(`make RELEASE=1.1 lepus_rdp-gds lepus_rdp-views`, with the flow's reports of
T17), but was not run to a sign-off.

## Status

The RTL is frozen at commit dae9404 (Specification, RTL freeze and outline).
Release 1.2 changes it only through the patch in `eco/`, which make applies to
a copy in `build/eco/rtl`.

Closed:

* the specification, the interface chapter, the integration notes and the
  design review table, DR-1 to DR-29, each row with the test or run that
  covers it (`doc/`);
* the RTL of both levels at full size and the self-checking testbench with its
  reference model: the ten sign-off runs, the short form of `apb_reset_short`
  and 14 directed runs pass, and the random run passes at 240 seeds, each seed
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
* the project's own checks on the ECO'd top: scan shift, reset X, approved
  cells, flat timing, the top's grid analysis and the IR sum;
* CI, with coverage and mutants of the ECO'd design, in 17 to 23 minutes.

Open:

* the top's size (`signoff/pending`): 26,051 placed cells (E1L) against the
  planned 7,500 and a buffer at each of the 11,840 ports that meet a partition
  pin; the rest are the timing-driven placer's buffers on the band's long nets
  and hold buffers, most of them on the 288 DFI command inputs (record Hold at
  the top);
* the clock flow's two weaknesses traced on T17: the tree builder's buffers
  stand outside the unit regions of their registers (worst clock slew 59.3 ps
  at TT against 60 ps), and the trunk's double-width rule is not drawn, since
  M6 has no width between 0.032 and 0.16 um. Both are for a later layout, since
  the ECO keeps the clock tree.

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
* sign-off's clock slew check reads register pins only; the trunk's tap buffer
  inputs reach 74.1 ps at TT on T17, which no check judges;
* sign-off's eleven bench runs of the ECO'd design take 40.6 s together (E1L),
  over the 40 s that sign-off asks for;
* the top's hold margin is thin (+2.3 ps at FF);
* the router's crosstalk cures are off, because no limit asks for them.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench,coverage`
at both levels and `--only mutants` at the top (whose draw covers every
module), the top's on the ECO'd design of release 1.2, the directed bench runs
of the review cases and of the mutants in the team's simulator (`make
sim-directed`), the register block's own bench and its three broken copies
(`make sim-regs test-regs`), the partition's flow through global placement with
the floorplan check, the proof of the placed netlist against the RTL, and
`signoff run --early` at both levels. `.ci/run` calls it in a fresh build
folder. The parts run side by side in two lanes at pinned core counts
(`mk/ci.mk`), each with its log in `build/ci/`; each prints its verdict lines
when it ends, and a table of the parts' times closes the run. From a clean
clone with an empty HOME it passed in 16.6 minutes at commit eaed3d6, and in
23.2 minutes at commit 3ecf8a4 while release 1.2's release run went on beside
it. Its longest part is the top's mutants (16.6 and 23.1 minutes).

`make` builds every stage from the committed files, to the GDS and views of
both levels and the ECO'd top (12 minutes from a clean clone with an empty
build folder in the release run of release 1.2, the proof of the ECO included). A stage is redone when
the content of its inputs changes. `build/` is a link to a folder under
`/var/cache`. The top's last stage is the ECO (`eco1`), whose database gives
the top's GDS (`build/lepus_rdp/eco1.gds`), views and reports; `make eco-equiv`
proves its netlist equal to the patched RTL. `make RELEASE=1.1` builds
release 1.1's top instead, from `final`, on `rtl/` as frozen, and `make
signoff RELEASE=1.1` signs it off with `signoff/lepus_rdp.toml`. `make views`
writes the hand-off views of both levels into `build/LEVEL/views/`: GDS, LEF,
the routed netlist, Liberty at SS, TT and FF, SPEF per corner and SDC by mode
(Integration, Hand-off views). The project's own checks outside CI are `make
scan-sim`, `make xprop-sim`, `make cells-check`, `make flat-timing`, `make
ir-grid` and `make ir-sum`. `make signoff` builds both levels, checks that the
top's bump feed points (`signoff/lepus_rdp.bumps.toml`, written by `make
bumps`) match the routed top, and runs the whole sign-off of the partition,
then of the ECO'd top (`signoff/lepus_rdp_eco1.toml`), and the own checks one
after another; `make signoff SIGNOFF_FLAGS=--release` makes both sign-off runs
release runs. `make sim` runs all 26 bench runs (`TOP_RTL=frozen` on `rtl/`),
`make sim-regress` the random run at 240 seeds (about 18 minutes at two runs
at a time), `make test-mutants` the directed runs on the mutated copies in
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
| `signoff/`, `designs/` | sign-off configurations (the ECO'd top's in `lepus_rdp_eco1.toml`), locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
