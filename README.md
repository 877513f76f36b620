# Tychy-DPM detection scorer

`dpm_scorer` scores a two-component deformable part model on the HOG feature
maps of one fisheye camera. It takes the part-level and root-level feature
streams from the HOG extraction block over two AXI4-Stream inputs, computes 32
INT8 multiply-accumulates a cycle for the root and part filters, applies a 9 by
9 distance transform to each of the nine part responses, and sends every root
position whose score passes the threshold to post-processing over an
AXI4-Stream output. Software configures it over AHB-Lite. It is one flat
ASAP7 block, L-shaped, with fourteen 256x128 SRAMs, clocked at 1.1 GHz.

![placed block](runs/placement.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The block is **not signed off**. The RTL, the reference model, the testbench
and the flow through placement are complete and pass CI; the clock tree,
routing, GDS and a whole sign-off run are in progress.

| target | specification | measured | run, commit |
|---|---|---|---|
| workload stripe (12 x 20) | at most 87,000 cycles | 85,997 cycles | bench run `workload`, cb7117c |
| core clock | 0.909 ns at SS 0.63 V 100 C, 5% OCV | no setup violation after placement, ideal clocks | ci-1, cb7117c |
| hold | met at SS and FF | not measured yet | |
| cells | about 50,000, at most 100,000 | 53,374 synthesized | ci-1, cb7117c |
| SLVT share | at most 28% of cells | 0.9% synthesized | ci-1, cb7117c |
| utilization at placement | 52% of the L | 52.07% | ci-1, cb7117c |
| scan | 16 chains within 2% | 16 chains of 1,215 or 1,216 flops | ci-1, cb7117c |
| equivalence | placed netlist equals the RTL | proved (RTL to synthesized, synthesized to placed) | ci-1, cb7117c |
| no 256x256 macro | none in the build | synthesis refuses it (`make check-platform`) | ci-1, cb7117c |
| read latency | four cycles, address to operand register | RTL assertion holds in all twelve runs | bench, cb7117c |
| reset from unknown | no control output unknown after reset | known from the fourth edge, RTL and synthesized netlist | `make checks`, 585ffc2 |
| scan shift | every chain shifts | 16 chains flushed, 19,445 flops | `make checks`, cb7117c layout |
| coverage | 90% of lines and branches | 99.0% lines, 98.1% branches | ci-1, cb7117c |
| mutants | 85% of 30, 70% of 20 in control | 90%, 80% | ci-1, cb7117c |
| IR drop | at most 3% of VDD per rail | not measured yet | |
| DRC, LVS, antennas | clean | not routed yet | |

Open items are listed with their figures in [signoff/pending](signoff/pending).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's and the floorplan check's tests, the platform
set-up test, the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis and the layout flow through placement, the floorplan and
scan check on the placed design, equivalence of the placed netlist with the
RTL, the sign-off command's early check of constraints and taps on the placed
design, and the project's own checks (`make checks`): a four-state reset
simulation of the RTL and the synthesized netlist, the SLVT share, the absence
of the 256x256 macro from every file of the build, and a shift simulation
through all 16 scan chains. It takes about 15 minutes on 8 cores.

| target | does |
|---|---|
| `make synth` | synthesis at 0.909 ns and the slow corner |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | the sign-off command's early check on the placed DEF |
| `make check-platform` | the withdrawn 256x256 macro stops synthesis |
| `make checks` | reset from unknown state, SLVT share, withdrawn macro, scan shift |
| `make ci` | all of the above and the bench |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. The project needs the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, the `signoff` command (the project's
sign-off), Verilator, Python 3 with NumPy and pytest, and the four proprietary
tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the cycle-timed reference model and the case generator |
| `tests/` | generated cases and traces, tests of the model and checks, planted faults |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout settings and hook scripts |
| `scripts/` | platform set-up, floorplan check, layout picture |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, verification, review |
| `runs/` | run table, records, pictures |
