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

![rdp_subch after placement](doc/images/rdp_subch_placed.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given
there. Timing rests on the typical-only timing view of the SRAM macro with a
10% derate, so every timing figure is an estimate until sign-off.

| target | limit | measured | run |
| --- | --- | --- | --- |
| DFI clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps, slack >= 0 | see the run table | runs/runs.rst |
| Read path, sample pins to DFI pins | 8 cycles or fewer, fixed | 6 cycles (model and bench, W = 16) | bench, `FIGURE read_latency_cycles` |
| Rank swap | 3 cycles or fewer | 2 cycles | bench run rank_switch, `FIGURE rank_swap_cycles` |
| Throughput | 2.8 Tb/s | 2,816 Gb/s | bench run workload, `FIGURE read_gbps` |
| Approved cells only, SLVT share | 25% or less at each level | 2.7% (partition synthesis) | runs/runs.rst |
| Partition size | about 24,000 cells | 36,443 cells after synthesis | runs/synthesis_window.rst |
| Static IR drop, both levels together | 2% or less per rail | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels | not run yet | |

The bench figures were printed by runs that still end in BENCH FAIL (see
Status), so they are not yet results.

## Status

The design is not signed off. Closed:

* the specification, the interface chapter, the integration notes and the
  design review table (doc/);
* the RTL of both levels at full size, one module per file;
* the approved cell list, built from the installed kit, and the netlist check;
* constraints by mode for both levels, synthesis, equivalence of the
  synthesized and placed netlists with the RTL;
* the floorplan, power grid, scan insertion and placement of both levels,
  with the floorplan check;
* CI (`make ci`, below).

Open, with each item in `signoff/pending`:

* the testbench runs end in BENCH FAIL because the reference model still
  follows an earlier text of the interface chapter;
* the partition is 1.5 times the size estimate;
* clock trees, routing, GDS, hand-off views and the first full sign-off run.

## Building and testing

The test command is

    make ci

It runs the cell-list tests, `signoff run --only lock,design,bench` at both
levels, the partition's flow through global placement with the floorplan
check, the proof of the placed netlist against the RTL, and
`signoff run --early` at both levels. `.ci/run` calls it in a fresh build
folder. `make` builds every stage that exists from the committed files.
`build/` is a link to a folder under `/var/cache`.

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD for
pictures, Verilator, Yosys, KLayout, GNU make and Python 3. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog of both levels |
| `model/`, `tb/` | reference model, SRAM model and the self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `scripts/` | approved cell list, netlist check, floorplan check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
