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

The picture is the routed block of release 1.1 (signoff-12): the L with the
HOG block's notch at the upper right, the seven macro pairs outlined and
named, the standard cells coloured by the unit they belong to, grey for cells
that the flow inserted, the 40 spare cell groups in magenta and the pins in
red.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the macro map before and after
the rebank in [doc/macro_map.rst](doc/macro_map.rst). Runs and their records
are in [runs/](runs/runs.rst), the hand-off views of release 1.1 in
[views/release-1.1/](views/release-1.1/) and those of release 1.0 in
[views/](views/). The tools and the step each runs are in
[tools/README.rst](tools/README.rst).

## Releases

**Release 1.1** is commit 482ccea. It is a functional ECO on the routed
block of release 1.0 that fixes the two power-up findings of release 1.0 (design
review, O-01 and O-02), so that chip integration no longer needs a fabric reset
of 20 cycles or a core reset that never rises before the fabric reset. The
frozen RTL, constraints and flow scripts stay as release 1.0 has them; the
RTL and constraint changes are patches in [eco/](eco/), and the ECO is a
scripted stage on release 1.0's routed database that also places 560 spare
cells for later metal-only changes. What changed since release 1.0:

- `config_sync`, `status_sync` and the top level (specification, "RTL
  freeze"): the core sees `fabric_rst_n` through a third reset synchronizer,
  and while it sees both resets low it clears the status handshake's pending
  count and refuses starts until it has seen `fabric_rst_n` high.
- The interface specification's "Resets" section: both pins low while both
  clocks run at power-up, then either order at any phase, with the table of
  what each order does to the core's aborted end-of-stripe beat.
- The layout: 21 cells added and 5 removed by the patch, 560 spare cells, no
  cell of release 1.0 moved or resized, 338 nets rerouted, ports, pins,
  outline and clock tree kept (the sign-off command's frozen check).
- The views: the abstract and the scan chain table are equal to release
  1.0's; the timing models gain checks of `fabric_rst_n` against `core_clk`
  and move by up to 14.5 ps at the ports whose nets the router redid; a spare
  cell list is new (integration notes, "Release 1.1").
- The GDS is written with a fixed date in its records, so that a rebuild gives
  the same sum.

signoff-12, `make signoff SIGNOFF_FLAGS=--release` run as one command in a
clean clone of 482ccea, built release 1.0's layout, the ECO and the views in
29 min 10 s and ended with

    SIGNOFF PASS dpm_scorer_1_1: 32 passed; not applicable: antenna, levels

and the project's own checks passed. Its record is
[runs/release-1.1.rst](runs/release-1.1.rst): report excerpts, the frozen
check's counts, the view comparisons with release 1.0, the timing model table
(worst difference 1.3 ps against flat timing) and the sums of the GDS,
netlist and parasitics, which repeat from build to build. CI (`.ci/run`,
with no HOME) passed in a clean clone of 482ccea in 9 min 30 s.

**Release 1.0** is commit 547e854: the routed block built from 6887d66, its
views in [views/](views/), with the record
[runs/release-1.0.rst](runs/release-1.0.rst) (signoff-7, SIGNOFF PASS with 31
checks). Release 1.0 stays buildable from this checkout: `make final` builds
its database and `make signoff-1.0` signs it off, with the sign-off
configuration `signoff/dpm_scorer.toml`; `make signoff` builds release 1.0's
layout first and then the ECO of release 1.1. signoff-11, `make signoff-1.0
SIGNOFF_FLAGS=--release` as one command in a clean clone of 31cf498, gave
`SIGNOFF PASS dpm_scorer: 31 passed; not applicable: frozen, antenna, levels`
in 25 min 41 s, with release 1.0's project checks passing, and rebuilt
release 1.0's netlist and parasitics with the sums of its record.

## Status

Release 1.1 is signed off: signoff-12 above gave **SIGNOFF PASS**, and
signoff-8, the run that recorded the figures of
[runs/signoff.csv](runs/signoff.csv) on the same layout, gave the same
figures. The table gives signoff-12's.

| target | specification | measured | run, commit |
|---|---|---|---|
| workload stripe (12 x 20) | at most 87,000 cycles | 85,997 cycles | signoff-12, 482ccea |
| core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | +51.4 ps | signoff-12, 482ccea |
| hold | met at SS, TT and FF in both modes | +3.6 ps worst | signoff-12, 482ccea |
| clocks | port registers within 5% or 30 ps, clock slew at most 60 ps | 17.7 ps port skew, 43.9 ps slew | signoff-12, 482ccea |
| outline | die area at most 78,400 um2 | 78,318 um2 (331.128 x 236.520 um, notch from 165.564, 118.260) | signoff-12, 482ccea |
| cells | about 50,000, at most 100,000 | 53,169 synthesized, 61,730 placed (560 of them spares) | signoff-12, 482ccea |
| ECO, frozen against release 1.0 | ports, pins and their order, outline, placement, clock tree kept; cells added at most 600, removed at most 5, none resized or moved, nets rerouted at most 400 | kept; 581 added, 5 removed, 0 resized, 0 moved, 338 rerouted | signoff-12, 482ccea |
| IR drop | at most 3% of VDD per rail | 1.56% VDD, 2.28% VSS | signoff-12, 482ccea |
| power | for information | 107.6 mW on the workload | signoff-12, 482ccea |
| equivalence | final netlist equals the RTL | equal to the resynthesized netlist by proof (equiv); equal to the patched RTL (rtl) by proof except 591 of 60,396 compare points, which rest on 20,000 random cycles | signoff-12, 482ccea |
| timing exceptions | each with a reason, none a blanket | 15, covering 1,618 of 81,774 endpoints | signoff-12, 482ccea |
| coverage | 90% of lines and branches | 99.0% lines, 98.1% branches | signoff-12, 482ccea |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | signoff-12, 482ccea |
| mutants of the patch | none survives unlisted | 30: 19 caught by the power-up tests, 2 more by the bench, 9 argued | `make eco-mutants`, signoff-12, 482ccea |
| DRC, LVS, routing | clean | 0 judged markers, 0 router violations, LVS passes | signoff-12, 482ccea |
| hand-off views | committed views equal the rebuilt ones | 11 of 11 | signoff-12, 482ccea |
| abstract | notch free, every pin on its edge, signals on M7 or below; against release 1.0 | passes; equal to release 1.0's | `make eco-check-abstract`, `make eco-compare-views`, signoff-12, 482ccea |
| timing models | within 5 ps of flat timing | 132 of 132 entries | `make eco-check-timing-model`, signoff-12, 482ccea |
| power-up | no stale stripe end or start from either release order, at the minimum resets | 23 start cases (69 on the routed netlist), 20 status cases, 14 overlap cases pass; release 1.0 fails 7, 21 and 15 | `make eco-checks`, `make eco-checks-final`, signoff-12, 482ccea |
| SLVT share | at most 28% of cells | passes | `make eco-checks-final`, signoff-12, 482ccea |
| scan | 16 chains within 2%, shifting | 16 chains of 1,215 or 1,216, all flushed in simulation; 3 new and 40 spare flip-flops unscanned | `make eco-checks-final`, signoff-12, 482ccea |
| no 256x256 macro | none in the build | none in any file of the build | `make eco-checks-final`, signoff-12, 482ccea |
| reset from unknown | no control output unknown after reset | known from the fourth edge, RTL and routed netlist | `make eco-checks`, `make eco-checks-final`, signoff-12, 482ccea |

Open items stand in [signoff/pending](signoff/pending), which is empty. The
main figures of the last recorded run are in
[runs/signoff.csv](runs/signoff.csv).

What remains open, with the reason:

- The sign-off command's equivalence of the routed netlist with the patched
  RTL (rtl) rests on 20,000 random cycles for 591 of its 60,396 compare points
  (the combiner's `apply_word` registers among them); its comparison with the
  resynthesized netlist (equiv) is a full proof.
- Nine mutants of the patch survive every test and are argued in
  [eco/mutants.txt](eco/mutants.txt); two of them (S2, S3) change only the
  depth of the new synchronizer, which no simulation shows.
- The power-up clears rely on the clock periods of the interface
  specification and on both clocks running during the minimum resets (design
  review, P-04); with the core clock starting 4 ns after the fabric clock and
  the fabric reset counted from the fabric clock alone, stale ends appear,
  which three listed cases of `make eco-check-status-powerup` show.
- A four-state simulation that releases the core before the fabric shows
  unknown `STATUS` bits until the first stripe ends (design review, P-05).
- A stale commit request at power-up can still write one filter cell, which
  must be committed after power-up anyway (design review, P-07).
- The three flip-flops that the ECO adds and the 40 spare flip-flops are not
  scanned.
- The reading review of the patch covered its first two forms; the final
  form's same-cycle clear of the size check was checked with the review's own
  case and the tests, not reviewed again in full. The status and overlap
  tests run on the RTL; only the start test also runs on the routed netlist.
- The sign-off configuration of release 1.1 repeats most of release 1.0's;
  they stand side by side so that release 1.0's signed-off configuration
  stays as it was.
- Part feature pair 1 runs 3 to 13 ps behind its earliest launching register
  at the fast corner, and hold repair covers it
  ([runs/signoff-6.rst](runs/signoff-6.rst)).
- Six mutants of the sign-off command's draw survive, as in release 1.0: five
  are argued equivalent, one acts only from power-up contents that the bench
  cannot set ([doc/verification.rst](doc/verification.rst)).
- The floorplan change C-01 was reviewed by reading only.
- The drop analysis assumes the SoC's bump array; the SoC's own share of the
  drop is not analysed ([doc/integration.rst](doc/integration.rst)).
- Shift mode is timed with both clocks as one tester clock, and no capture
  mode is timed; no test patterns are supplied.
- The hand-off views were checked against the block alone, not read by an SoC
  top level, and the GDS has no metal density fill (the kit's deck has none).
- The sign-off command's DRC ran on 164 of the die's 816 windows.
- `duplicates` lists the benches' repeated port maps and AHB-Lite tasks between
  the locked benches of release 1.0 and the new ones, the equivalence recipes
  of release 1.1 beside release 1.0's, and the fill removal of the ECO stage
  beside release 1.0's repair round; release 1.0's files are frozen, so the
  new files could not share theirs.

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
For release 1.1 it then runs the sign-off command's design and bench checks
on the patched RTL, the power-up and overlap simulations (`make eco-checks`)
and the mutants of the patch (`make eco-mutants`). It takes about 15 minutes
on 8 cores.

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
| `make eco-rtl` | the patched copy of the RTL and constraints of release 1.1 in `build/eco/` |
| `make eco-synth`, `make eco-patch` | synthesis of the patched RTL, and the edit that takes release 1.0's routed netlist to it |
| `make eco-final` | the ECO stage on release 1.0's routed database, repair rounds, fill and GDS into `build/eco/layout/` |
| `make eco-equivalence` | the patched RTL against its netlist, and that netlist against the ECO's layout |
| `make eco-views`, `make eco-views-commit` | release 1.1's views into `build/eco/views/`, and its text views into `views/release-1.1/` |
| `make eco-compare-views` | release 1.1's abstract, models and scan chains against release 1.0's |
| `make eco-checks`, `make eco-checks-final`, `make eco-mutants` | the power-up and overlap simulations, the project's checks on release 1.1's routed block, the mutants of the patch |
| `make signoff` | release 1.0's layout, the ECO, equivalence, feed points, views, the whole sign-off run of release 1.1 (`SIGNOFF_FLAGS` can add `--record` or `--release`) and the project's checks on the routed block |
| `make signoff-1.0` | the same for release 1.0 alone |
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
| `eco/` | release 1.1: patches of the RTL and constraints, planned registers, the ECO stage and spare cell scripts, power-up benches, mutants of the patch |
| `views/` | committed text views of release 1.0, and of release 1.1 in `views/release-1.1/` |
| `doc/` | specification, interface, verification, review, integration, macro map |
| `runs/` | run table, records, pictures |
