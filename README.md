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

## Release 1.1

Release 1.1 is commit 506cd6e. The RTL is that of release 1.0, frozen at
commit dae9404. Every figure below but the random regression's, whose row
names its run, comes from one run on a clean clone of
that commit with an empty build folder: `make signoff SIGNOFF_FLAGS=--release`,
which built both levels (layouts P9 and T17), made the release run of the
partition (F6) and then of the top (T17L), and then ran the own checks on the
same build (record Release 1.1 in `runs/`). The commits after 506cd6e added
two directed bench runs (`bad_cs_idle` and the listed miss `apb_reset_short`),
fixed the reference model for a bad chip select while a subchannel is not
ready, and brought the documents and records up to the run. Sign-off's ten
bench runs print the same lines with those changes.
Timing involving the SRAM macros rests on their typical-only timing view with
a 10% derate, so it is an estimate, and so are power and IR drop, which take
the macros at 2.5 mW each.

**Both levels are signed off.** Each release run ends in SIGNOFF PASS with
the release bars: the partition's with 29 checks passed, the top's with 30,
nothing open and the lock compared. An RTL fault found after the release
(DR-29, below) stays open and needs a functional ECO of the top.

| target | limit | measured | run |
| --- | --- | --- | --- |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV, partition | 909 ps, slack >= 0, hold at FF | setup +36.0 ps, hold +8.2 ps at FF (estimate) | F6 |
| DFI clock, top | 909 ps, slack >= 0, hold at FF | setup +120.8 ps, hold +2.3 ps at FF, both modes | T17L |
| Flat timing across both levels, both modes | slack >= 0 | functional: setup +29.1 ps at SS, hold +6.7 ps at FF; shift: hold +6.3 ps at FF | `make flat-timing` on P9 and T17 |
| Read path, sample pins to DFI pins | 8 cycles or fewer, fixed | 6 cycles in every subchannel, rank and code (7 at W = 24) | bench runs of T17L, `make sim-window` |
| Rank swap | 3 cycles or fewer | 2 cycles | bench run rank_switch, T17L |
| Throughput | 2.8 Tb/s | 2,816.3 Gb/s | bench run workload, T17L |
| Approved cells only, SLVT share | 25% or less at each level | none unapproved, SLVT 1.97% (partition) and 0.23% (top) | `make cells-check` on P9 and T17 |
| Partition size | 40,000 synthesized cells at W = 16 | 39,669 synthesized, 48,463 placed | F6 |
| Top size | about 7,500 synthesized cells and a buffer at each port that meets a partition pin | 7,540 synthesized, 26,046 placed | T17L |
| Static IR drop, partition share | 0.3% | 0.178% | F6 |
| Static IR drop, top share | 1.7% | 1.327% (VDD), 1.341% (VSS) | T17L |
| Static IR drop, both levels | 2% per rail | 1.505% (VDD), 1.509% (VSS) | `make ir-sum` on F6 and T17L |
| Scan shift through every chain | every chain | 8 partition and 69 top chains pass | `make scan-sim` on P9 and T17 |
| Control outputs after reset | none unknown | none unknown at either level | `make xprop-sim` on P9 and T17 |
| RTL lines and branches covered | 90% | 100% and 100% at both levels | F6, T17L |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 19 of 20; top 28 of 30 and 16 of 20 | F6, T17L |
| Outline | partition 20,040 to 20,055 um2, top at most 210,800 um2 | 20,046.7 um2 and 210,784.0 um2 | F6, T17L |
| Random regression | every seed passes | 240 of 240 seeds (200 at W = 16, 20 each at 12 and 24) | `make sim-regress` at 0f6d7e7 |
| Sign-off and release bars | SIGNOFF PASS and `--release` at both levels | SIGNOFF PASS in both release runs | F6, T17L |

## Status

The RTL is frozen at commit dae9404 (Specification, RTL freeze and outline).

Closed:

* the specification, the interface chapter, the integration notes and the
  design review table, DR-1 to DR-29, each row with the test or run that
  covers it (`doc/`);
* the RTL of both levels at full size and the self-checking testbench with its
  reference model: the ten sign-off runs and nine directed runs pass, and the
  random run passes at 240 seeds, each seed one scenario in every simulator
  form (record Random regression);
* the register block's own testbench around the rise of `sts_ready`, shown
  failing on three broken copies of the block;
* the approved cell list, built from the installed kit, and the netlist check;
* constraints by mode for both levels, with the partition's 30 ps hold margin
  on its analog inputs (Specification, Hold on port paths);
* synthesis, scan, floorplan, power grid, placement, clock tree, routing, the
  top's hold ECO, fill, GDS and the hand-off views of both levels;
* the top's static drop in sign-off's own model, with M7 every 2.7 um and M8
  every 7.2 um (record Static drop of the top in sign-off's model);
* the release runs of both levels, F6 and T17L, SIGNOFF PASS;
* the project's own checks: scan shift, reset X, approved cells, flat timing,
  the top's grid analysis and the IR sum;
* CI, with coverage and mutants, in about 20 minutes (15.1 minutes at commit
  6357aaf).

Open:

* an RTL fault (DR-29): after an APB reset pulse of 4 cycles, which the
  Interface chapter allows, a slow rank-store write given up at the pulse can
  answer the next access. Bench run `apb_reset_short` fails on it with the RTL
  as frozen and passes at pulses of 1 to 6 cycles on the copy that `make`
  patches with the functional ECO in `eco/`, which needs its own sign-off;
* the top's size (`signoff/pending`): 26,046 placed cells (T17L) against the planned
  7,500 and a buffer at each of the 11,840 ports that meet a partition pin;
  the rest are the timing-driven placer's buffers on the band's long nets and
  hold buffers, most of them on the 288 DFI command inputs (record Hold at the
  top).

Listed misses and weaknesses:

* bench run `ready_edge` fails: no request reaches a partition's register
  block earlier than 25 cycles after `sts_ready` rises, because the APB
  interface forwards a subchannel access only once its synchronized copy of
  `sts_ready` is high. The case is covered at the register block alone by
  `make sim-regs`;
* surviving mutants: at the top 2 of 30 (`rdp_preamble.sv` line 162,
  `rdp_cdc_handshake.sv` line 116) and 4 of 20 in control, in the partition 1
  of 30 (`rdp_rank_store.sv` line 603) and 1 of 20 (`rdp_align.sv` line 43),
  with no better test written yet;
* the random run never takes a lane near the edge of the alignment window, so
  its seeds at 12 UI repeat those at 16 UI; the window's edges rest on the runs
  `workload` and `wrap` of `make sim-window`;
* the top's hold margin is thin (+2.3 ps at FF in T17L), and so is its worst
  clock slew (59.3 ps against 60 ps); both were better on the sparser grid of
  T14 (+2.8 ps and 49.3 ps), and the cause is not traced;
* the router's crosstalk cures are off, because no limit asks for them.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench,coverage`
at both levels and `--only mutants` at the top (whose draw covers every
module), the directed bench runs of the review cases in the team's simulator
(`make sim-directed`), the register block's own bench and its three broken
copies (`make sim-regs test-regs`), the partition's flow through global placement with the
floorplan check, the proof of the placed netlist against the RTL, and
`signoff run --early` at both levels. `.ci/run` calls it in a fresh build
folder. The parts run side by side in two lanes at pinned core counts
(`mk/ci.mk`), each with its log in `build/ci/`; each prints its verdict lines
when it ends, and a table of the parts' times closes the run. From a clean
clone with an empty HOME it passed in 15.1 minutes at commit 6357aaf, and in
20.4 minutes at commit 4d38491 while the top's release run of release 1.1 went
on beside it. Its longest part is the top's mutants (15.1 and 20.4 minutes).

`make` builds every stage from the committed files, to the GDS and views of
both levels (6.3 minutes from a clean clone with an empty build folder in the
closing run). A stage is redone when the content of its inputs changes.
`build/` is a link to a folder under `/var/cache`. `make views` writes the
hand-off views of both levels into `build/LEVEL/views/`: GDS, LEF, the routed
netlist, Liberty at SS, TT and FF, SPEF per corner and SDC by mode (Integration,
Hand-off views). The project's own checks outside CI are `make scan-sim`,
`make xprop-sim`, `make cells-check`, `make flat-timing`, `make ir-grid` and
`make ir-sum`. `make signoff` builds both levels, checks that the top's bump
feed points (`signoff/lepus_rdp.bumps.toml`, written by `make bumps`) match
the routed top, and runs the whole sign-off of the partition, then of the top,
and the own checks one after another; `make signoff SIGNOFF_FLAGS=--release`
makes both sign-off runs release runs. `make sim` runs all 21 bench runs,
`make sim-regress` the random run at 240 seeds (about 13 minutes), and `make
ir-layers` takes the worst node of the top's sign-off IR check apart by layer
(about 25 minutes).

The project needs the machine's sign-off command `signoff`, whose SIGNOFF PASS
alone counts as signed off, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst). It also uses
OpenROAD for pictures, Verilator, Yosys, KLayout, GNU make and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels |
| `model/`, `tb/` | reference model, SRAM model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `scripts/` | approved cell list, netlist check, floorplan check, own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
