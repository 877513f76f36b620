# Tychy-DPM detection scorer

`dpm_scorer` scores a two-component deformable part model on the HOG feature
maps of one fisheye camera. It takes the part-level and root-level feature
streams from the HOG extraction block over two AXI4-Stream inputs, computes 32
INT8 multiply-accumulates a cycle for the root and part filters, applies a 9 by
9 distance transform to each of the nine part responses, and sends every root
position whose score passes the threshold to post-processing over an
AXI4-Stream output. Software configures it over AHB-Lite. It is one flat
ASAP7 block, L-shaped, with fourteen 256x128 SRAMs, clocked at 1.1 GHz.

![routed block](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the macro map before and after
the rebank in [doc/macro_map.rst](doc/macro_map.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Status

The last whole run of the sign-off command (signoff-5, on the layout built
from 9c11a94) gave **SIGNOFF PASS**: every check passed or had nothing to
judge, and the project's own checks passed on the same layout. The RTL is
frozen at ced6ee7.

| target | specification | measured | run, commit |
|---|---|---|---|
| workload stripe (12 x 20) | at most 87,000 cycles | 85,997 cycles | signoff-5, 9c11a94 |
| core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | +39.2 ps | signoff-5, 9c11a94 |
| hold | met at SS, TT and FF in both modes | +3.5 ps worst | signoff-5, 9c11a94 |
| clocks | port registers within 5% or 30 ps, clock slew at most 60 ps | 14.9 ps port skew, 41.4 ps slew | signoff-5, 9c11a94 |
| cells | about 50,000, at most 100,000 | 53,254 synthesized, 76,400 placed | signoff-5, 9c11a94 |
| IR drop | at most 3% of VDD per rail | 2.29% (16.0 mV) | signoff-5, 9c11a94 |
| power | for information | 107.4 mW on the workload | signoff-5, 9c11a94 |
| equivalence | final netlist equals the RTL | proved (equiv and rtl checks) | signoff-5, 9c11a94 |
| read latency | four cycles, address to operand register | RTL assertion holds in all twelve runs | signoff-5, 9c11a94 |
| coverage | 90% of lines and branches | 99.0% lines, 98.1% branches | signoff-5, 9c11a94 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 80% | signoff-5, 9c11a94 |
| DRC, LVS, routing | clean | 0 judged markers, 0 router violations, LVS passes | signoff-5, 9c11a94 |
| SLVT share | at most 28% of cells | 2.87% of the routed block's standard cells | `make checks-final`, signoff-5 layout, 9c11a94 |
| utilization at placement | 52% of the L | 52.07% | ci-1, cb7117c |
| scan | 16 chains within 2%, shifting | 16 chains, spread 0.16%, all 16 flushed in simulation | `make checks-final`, signoff-5 layout, 9c11a94 |
| no 256x256 macro | none in the build | synthesis refuses it; none in any netlist, LEF, DEF, Liberty or GDS | `make checks-final`, signoff-5 layout, 9c11a94 |
| reset from unknown | no control output unknown after reset | known from the fourth edge, RTL and routed netlist | `make checks-final`, signoff-5 layout, 9c11a94 |

Open items and their figures are listed in [signoff/pending](signoff/pending),
and what remains undone is listed below. The main figures of the last whole
run are recorded in [runs/signoff.csv](runs/signoff.csv).

Not done yet:

- `make signoff` was not run as one command from a clean checkout; its
  steps (`make final`, the whole run, `make checks-final`) were run one by
  one on the build of 9c11a94.

- The channel gearbox for 24 and 40 MACs is not built, so only 32 MACs were
  synthesized. By an estimate, 24 MACs would come nearer the planned 50,000
  cells, but would miss the workload bound (runs/first-synthesis.rst).
- The floorplan's upright macros depart from the plan's slot table and have
  had no independent review (doc/design_review.rst, C-01).
- Hold repair takes about twice the estimated buffers, most of them on scan
  hops between flops under different clock gates.
- The drop analysis assumes the SoC's bump array (doc/integration.rst); the
  SoC's own share of the drop is not analysed.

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
| `make final` | clock tree, routing, ECO, fill and GDS into `build/layout/` |
| `make signoff` | the final layout, equivalence, the whole sign-off run and the project's checks on the routed block |
| `make views` | hand-off views: LEF abstract, Liberty models at SS, TT and FF, SPEF, SDC, GDS, netlist |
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
