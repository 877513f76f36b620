# Tychy-DPM detection scorer

`dpm_scorer` scores a two-component deformable part model on the HOG feature
maps of one fisheye camera. It takes the part-level and root-level feature
streams from the HOG extraction block over two AXI4-Stream inputs, computes 32
INT8 multiply-accumulates a cycle for the root and part filters, applies a 9 by
9 distance transform to each of the nine part responses, and sends every root
position whose score passes the threshold to post-processing over an
AXI4-Stream output. Software configures it over AHB-Lite. It is one flat
ASAP7 block, L-shaped, with fourteen 256x128 SRAMs, clocked at 1.1 GHz.

![routed block, cells coloured by unit](runs/layout.png)

The picture is the routed block of signoff-6: the L with the HOG block's notch
at the upper right, the seven macro pairs outlined and named, the standard
cells coloured by the unit they belong to, grey for cells that the flow
inserted, and the pins in red.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the macro map before and after
the rebank in [doc/macro_map.rst](doc/macro_map.rst). Runs and their records
are in [runs/](runs/runs.rst), the hand-off views in [views/](views/).

## Release 1.0

Release 1.0 is commit 547e854: the routed block built from 6887d66, its
views in [views/](views/) (abstract, Liberty models of both modes at SS, TT
and FF, constraints of both modes, scan chain table), the integration notes
and the macro map. The GDS, the routed netlist and the SPEF of each corner
are built by `make views` into `build/views/`, with the sums that the release
record lists. signoff-7, `make signoff SIGNOFF_FLAGS=--release` run as one
command in a clean checkout of 547e854, ended with

    SIGNOFF PASS dpm_scorer: 31 passed; not applicable: frozen, antenna, levels

and its record is [runs/release-1.0.rst](runs/release-1.0.rst): report
excerpts, view sums, the abstract check, the timing model table (worst
difference 1.2 ps against flat timing) and the CI run: `.ci/run` passed in a
clean clone of 547e854 in 10 min 31 s. Later commits change documents,
records and tests only, and no input of the layout.

## Status

The whole runs of the sign-off command signoff-6 and signoff-7 gave **SIGNOFF
PASS**. signoff-6 ran as `make signoff SIGNOFF_FLAGS=--record` in one command
from a clean checkout of 234425b, with an empty `build/`, in 30 min 38 s (30
checks passed; frozen, antenna, levels and record had nothing to judge).
signoff-7 ran the same way on 547e854 with `--release` (31 checks passed, the
record compared within 2%). The project's own checks passed in both
commands. The layout is the one built from 6887d66, which the committed views
describe. The RTL was
frozen at ced6ee7, with one later change listed under the specification's
RTL freeze. The record of the round is [runs/signoff-6.rst](runs/signoff-6.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| workload stripe (12 x 20) | at most 87,000 cycles | 85,997 cycles | signoff-6, 234425b |
| core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | +51.5 ps | signoff-6, 234425b |
| hold | met at SS, TT and FF in both modes | +3.6 ps worst | signoff-6, 234425b |
| clocks | port registers within 5% or 30 ps, clock slew at most 60 ps | 16.0 ps port skew, 43.9 ps slew | signoff-6, 234425b |
| outline | die area at most 78,400 um2 | 78,318 um2 (331.128 x 236.520 um, notch from 165.564, 118.260) | signoff-6, 234425b |
| cells | about 50,000, at most 100,000 | 53,205 synthesized, 61,154 placed | signoff-6, 234425b |
| hold buffers | 2,000 to 4,000 in the specification's budget | 1,693 inserted, 1,558 in the routed block | signoff-6, 234425b |
| IR drop | at most 3% of VDD per rail | 1.56% VDD, 2.28% VSS | signoff-6, 234425b |
| power | for information | 107.6 mW on the workload | signoff-6, 234425b |
| equivalence | final netlist equals the RTL | proved (equiv and rtl checks) | signoff-6, 234425b |
| timing exceptions | each with a reason, none a blanket | 15, covering 1,614 of 81,770 endpoints | signoff-6, 234425b |
| coverage | 90% of lines and branches | 99.0% lines, 98.1% branches | signoff-6, 234425b |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | signoff-6, 234425b |
| DRC, LVS, routing | clean | 0 judged markers, 0 router violations, LVS passes | signoff-6, 234425b |
| hand-off views | committed views equal the rebuilt ones | 10 of 10 | signoff-6, 234425b |
| abstract | notch free, every pin on its edge, signals on M7 or below | passes | `make check-abstract`, signoff-6, 234425b |
| timing models | within 5 ps of flat timing | 132 of 132 entries, worst 1.2 ps | `make check-timing-model`, signoff-6, 234425b |
| SLVT share | at most 28% of cells | 4.61% of the routed block's standard cells | `make checks-final`, signoff-6, 234425b |
| scan | 16 chains within 2%, shifting | 16 chains of 1,215 or 1,216, all 16 flushed in simulation | `make checks-final`, signoff-6, 234425b |
| no 256x256 macro | none in the build | synthesis refuses it; none in any netlist, LEF, DEF, Liberty or GDS | `make checks-final`, signoff-6, 234425b |
| reset from unknown | no control output unknown after reset | known from the fourth edge, RTL and routed netlist | `make checks-final`, signoff-6, 234425b |

Open items stand in [signoff/pending](signoff/pending), which is empty. The
main figures of the last recorded run are in
[runs/signoff.csv](runs/signoff.csv).

What remains open, with the reason:

- Part feature pair 1 has no clock tree net early enough within reach of its
  SRAM clock buffers, so it runs 3 to 13 ps behind its earliest launching
  register at the fast corner, and hold repair covers it
  ([runs/signoff-6.rst](runs/signoff-6.rst)).
- The status handshake's stripe-end count has no reset, so after a minimum
  fabric reset at power-up up to three stale stripe ends can reach `STATUS`.
  The power-up fabric reset must last 20 fabric cycles; `make
  check-status-powerup` forces the worst power-up states found in simulation
  and passes at 18 cycles, fails at 17 and at 3 (design review, O-01); it is
  part of `make checks`.
- A core reset released within about four core cycles of power-up can accept
  a start request from fabric registers not yet reset; the integration notes
  require `core_rst_n` to rise no earlier than `fabric_rst_n` at power-up
  (design review, O-02; not covered by a test).
- Six mutants survive: five are argued equivalent, one acts only from power-up
  contents that the bench cannot set ([doc/verification.rst](doc/verification.rst)).
- The floorplan change C-01 was reviewed by reading only; its three minor
  cases are fixed ([doc/design_review.rst](doc/design_review.rst)).
- The drop analysis assumes the SoC's bump array; the SoC's own share of the
  drop is not analysed ([doc/integration.rst](doc/integration.rst)).
- Shift mode is timed with both clocks as one tester clock, and no capture
  mode is timed; no test patterns are supplied.
- The hand-off views were checked against the block alone, not read by an SoC
  top level, and the GDS has no metal density fill (the kit's deck has none).
- `duplicates` still lists the clock-net walk that the scan stitching and the
  chain order each carry (`flow/scan_stitch.tcl`, `flow/scan_order.tcl`); it
  was left so that the signed-off layout's scripts stay as they ran.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's and the floorplan check's tests, the platform
set-up test, the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis and the layout flow through placement, the floorplan and
scan check on the placed design, equivalence of the placed netlist with the
RTL, the sign-off command's early check of constraints and taps on the placed
design, and the project's own checks (`make checks`): the tests of the
project's check scripts, a four-state reset simulation of the RTL and the
synthesized netlist, the power-up status simulation, the SLVT share, the
absence of the 256x256 macro from
every file of the build, and a shift simulation through all 16 scan chains.
It takes about 15 minutes on 8 cores.

| target | does |
|---|---|
| `make synth` | synthesis at 0.909 ns and the slow corner |
| `make place` | floorplan on the fixed outline, power grid, scan swap and stitching, placement |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | the sign-off command's early check on the placed DEF |
| `make check-platform` | the withdrawn 256x256 macro stops synthesis |
| `make checks` | tests of the check scripts, reset from unknown state, power-up status, SLVT share, withdrawn macro, scan shift |
| `make check-status-powerup` | status registers after a power-up reset from forced worst handshake states |
| `make final` | clock tree with the chains ordered by clock leaf, routing, ECO, notch pins, fill and GDS into `build/layout/` |
| `make views` | hand-off views into `build/views/`: abstract, Liberty models of both modes at SS, TT and FF, SDC, SPEF, scan chains, GDS, netlist and their sums |
| `make views-commit` | copies the text views into `views/` |
| `make check-abstract` | the abstract keeps the notch free and every pin on its edge |
| `make check-timing-model` | the timing models against flat timing of the routed block |
| `make cell-account` | cells from synthesis to the routed block, by kind and stage |
| `make congestion` | the global-route picture of the notch corner with its figures |
| `make figures FIGURES_RUN=...` | clock, pin and macro figures of the integration notes and the macro map |
| `make signoff` | the layout, equivalence, feed points, views, the whole sign-off run (`SIGNOFF_FLAGS` can add `--record` or `--release`) and the project's checks on the routed block |
| `make ci` | the test command |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. The project needs the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, the `signoff` command (the project's
sign-off), OpenSTA (`sta`), Verilator, Python 3 with NumPy and pytest, KLayout's
Python module for the pictures, and the four proprietary tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, reset and scan benches |
| `model/` | the cycle-timed reference model and the case generator |
| `tests/` | generated cases and traces, tests of the model, planted faults |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout settings and hook scripts |
| `scripts/` | platform set-up, project checks, view and figure scripts, pictures |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration, the specification's limits, feed points, open items |
| `views/` | committed text views of the release layout |
| `doc/` | specification, interface, verification, review, integration, macro map |
| `runs/` | run table, records, pictures |
