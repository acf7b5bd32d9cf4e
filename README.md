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

## Targets and results

Figures come from the runs named in the last column, with their records in
`runs/`. Timing involving the SRAM macros rests on their typical-only timing
view with a 10% derate, so it is an estimate. Bench figures come from the
testbench of commit 5712824 on the RTL of commit a1e6b10.

| target | limit | measured | run |
| --- | --- | --- | --- |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV, partition | 909 ps, slack >= 0 | setup +36.7 ps, hold +8.4 ps (estimate) | F2, RTL a1e6b10, flow c8ffc87 |
| DFI clock, top | 909 ps, slack >= 0 | hold -22 ps on analog inputs at FF | T3, partial sign-off |
| Read path, sample pins to DFI pins | 8 cycles or fewer, fixed | 6 cycles in every subchannel, rank and code (7 at W = 24) | every bench run, `make sim-window` |
| Rank swap | 3 cycles or fewer | 2 cycles | bench run rank_switch |
| Throughput | 2.8 Tb/s | 2,816 Gb/s | bench run workload |
| Approved cells only, SLVT share | 25% or less at each level | none unapproved, SLVT 4.4% (partition) and 11.5% (top) | `make cells-check`, routed netlists |
| Partition size | about 24,000 cells | 36,443 cells after synthesis | S2, commit fa4765b |
| Static IR drop, partition share | 0.4% | 0.456% (VDD), 0.420% (VSS), missed | F2 |
| Static IR drop, both levels | 2% per rail | top not measured yet | `make ir-sum` |
| Scan shift through every chain | every chain | 8 partition and 69 top chains pass | `make scan-sim` |
| Control outputs after reset | none unknown | none unknown at either level | `make xprop-sim` |
| RTL lines and branches covered | 90% | 100% and 100% | bench, coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | top draw 23 of 30 and 17 of 20; partition draw passes | CI, F2 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL with 25 checks passing (ir open), top not run whole | F2 |

## Status

The design is not signed off. The RTL is frozen at commit dae9404
(Specification, RTL freeze and outline); from then on an RTL change names the
report, review row or failing test that asks for it.

Closed:

* the specification, the interface chapter, the integration notes and the
  design review table (`doc/`);
* the RTL of both levels at full size and the self-checking testbench with its
  reference model (all ten runs pass);
* the approved cell list, built from the installed kit, and the netlist check;
* constraints by mode for both levels, synthesis, and equivalence of the
  synthesized, placed and routed netlists with the RTL;
* floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and
  hand-off views of the partition, and two whole sign-off runs of it;
* the top's floorplan, clock trunk, routing and GDS;
* the project's own checks (scan shift, reset X, IR sum, approved cells, flat
  timing);
* CI.

Open, each with its figure in `signoff/pending`:

* mutants of the top's draw, 23 of 30 caught where 26 are needed;
* the partition is 1.5 times the size estimate;
* the top misses hold on the analog inputs, has no buffer at its ports, and
  has had no whole sign-off run, so the IR sum of both levels is open too;
* preamble training does not converge as specified, and the phase loop is
  unstable at its reset gains (both found by the testbench);
* the partition's static IR drop, 0.456% against its 0.4% share.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench,coverage`
at both levels with mutants at the top (whose draw covers every module), the
directed bench runs of the review cases (`make sim-directed`), the
partition's flow through global placement with the floorplan check, the proof
of the placed netlist against the RTL, and `signoff run --early` at both
levels. `.ci/run` calls it in a fresh build folder.

`make` builds every stage from the committed files. A stage is redone when
the content of its inputs changes. `build/` is a link to a folder under
`/var/cache`. The project's own checks outside CI are `make scan-sim`,
`make xprop-sim`, `make ir-sum`, `make cells-check` and `make flat-timing`.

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
