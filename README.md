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

The picture is the routed block of release 1.2 (signoff-15, -16 and -19): the L with the HOG
block's notch at the upper right, the seven macro pairs outlined and named,
the standard cells coloured by the unit they belong to, grey for cells that
the flow inserted, the 41 spare cell groups in magenta and the pins in red.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the macro clock gating in
[doc/macro_clock_gating.rst](doc/macro_clock_gating.rst) and the macro map
before and after the rebank in [doc/macro_map.rst](doc/macro_map.rst). Runs
and their records are in [runs/](runs/runs.rst), the hand-off views of release
1.2 in [views/release-1.2/](views/release-1.2/), those of release 1.1 in
[views/release-1.1/](views/release-1.1/) and those of release 1.0 in
[views/](views/). The tools and the step each runs are in
[tools/README.rst](tools/README.rst).

## Releases

**Release 1.2** is commit 2d90192. It is a new implementation of the block,
from RTL to GDS, with the outline, pins and macro places of release 1.1, so
that chip integration can drop it in. What changed since release 1.1:

- Macro clock gating (design review R11-03): each macro pair's clock passes a
  clock gate enabled by the register that drives the pair's chip enable, and
  forced on by `scan_en` or `test_mode` (specification, "RTL freeze"; the plan
  and its review in [doc/macro_clock_gating.rst](doc/macro_clock_gating.rst)
  and the design review, G-01 to G-04). The macros now take an edge only when
  they are accessed, 18% of the workload's cycles on average, and the power on
  the sign-off workload falls from 107.6 to 72.8 mW.
- The RTL in `rtl/` carries release 1.1's patch. Release 1.0's sources are
  frozen in `releases/1.0/`, from which releases 1.0 and 1.1 still build.
- Every functional flip-flop is scanned, the three that release 1.1 added
  included (R11-01): 19,449 in 16 chains of 1,215 or 1,216. The 574 spare
  cells in 41 groups are placed with the design and stay off the chains.
- The layout: each pair's gate stands where release 1.1's macro clock buffers
  stood and takes the register tree at the macros' lead, through a buffer of
  its own from an earlier net where no near one is early enough; the scan
  enable tree's leaf nets take 20 loads; the test nets are repaired.
- Tests: a macro clock test that counts each macro's edges against its
  accesses, on the RTL and the routed netlist, 36 mutants of the gating, and
  two faults in the sign-off configuration that force the gate's enable on and
  off; the core's fabric reset synchronizer shortened or bypassed (S2, S3) as
  faults that the crossings check catches (R11-02); benches for three argued
  mutants of release 1.1's patch; release 1.1's power-up tests on the routed
  netlist; the power split in every record (R11-04).
- The views: the abstract equals release 1.1's; the timing models, scan chain
  table and spare cell list are new.

signoff-19, `make signoff SIGNOFF_FLAGS=--release` run as one command in a
clean clone of 2d90192 with an empty `build/`, built release 1.2 from RTL to
GDS, its equivalence, feed points and views, and ran the whole sign-off of
release 1.2 and the project's checks in 35 min 21 s. It ended with

    SIGNOFF PASS dpm_scorer_1_2: 31 passed; not applicable: frozen, antenna, levels

and every project check passed. Its record is
[runs/release-1.2.rst](runs/release-1.2.rst): report excerpts, the power split
against release 1.1, each class against release 1.1, the faults and mutants,
the view comparisons and the sums of the GDS, netlist and parasitics. CI
(`.ci/run`, with no HOME) passed in a clean clone of 2d90192 in 12 min 38 s, beside
the last quarter hour of signoff-19.
Release 1.2 was first signed off as 0912df8 (signoff-16, 40 min 8 s, CI
passed); a reading of the change then merged two pieces of code that it had
written twice, one of them in the clock tree step, which left the layout byte
for byte as it was but moved the layout commit that the views name, so the
views were stamped again and the release run repeated. Commits after 2d90192
change documents and records only.

**Release 1.1** is commit 482ccea: release 1.0's routed block with a
functional ECO that fixes the power-up findings O-01 and O-02, and 560 spare
cells. Its record is [runs/release-1.1.rst](runs/release-1.1.rst) (signoff-12,
SIGNOFF PASS with 32 checks). `make signoff-1.1` builds release 1.0's layout
from the frozen sources, the ECO and its views, and signs it off with
`signoff/dpm_scorer_1_1.toml`. signoff-14, `make signoff-1.1
SIGNOFF_FLAGS=--release` in a clean clone of deeedec, gave `SIGNOFF PASS
dpm_scorer_1_1: 32 passed; not applicable: antenna, levels` in 38 min 2 s
with release 1.1's project checks passing, and rebuilt its GDS, netlist and
parasitics with the sums of its record. signoff-18 repeated it from a clean
clone of 634a833 (28 min 5 s), with the same verdict and sums.

**Release 1.0** is commit 547e854, with the record
[runs/release-1.0.rst](runs/release-1.0.rst) (signoff-7, SIGNOFF PASS with 31
checks). `make signoff-1.0` builds and signs it off with
`signoff/dpm_scorer.toml`. signoff-13, `make signoff-1.0
SIGNOFF_FLAGS=--release` in a clean clone of abc6cf5, gave `SIGNOFF PASS
dpm_scorer: 31 passed; not applicable: frozen, antenna, levels` in 31 min 14
s with release 1.0's project checks passing, and rebuilt its netlist and SS
parasitics with the sums of its record; signoff-17 repeated it from a clean
clone of 634a833 (24 min 15 s), with the same verdict and sums. The views of both earlier releases
were stamped again with the commit of their frozen sources (2a81539) and are
otherwise unchanged.

## Status

Release 1.2 is signed off: signoff-19 above gave **SIGNOFF PASS**, and
signoff-15, `make signoff SIGNOFF_FLAGS=--record` in the work tree at 09a2267
on the same layout, recorded the figures of [runs/signoff.csv](runs/signoff.csv),
which signoff-16 and signoff-19 matched (record, 16 of 16). In signoff-15 the
macro clock test-mode bench failed on the routed netlist, because in shift it
counted edges with an unknown chip enable; it judges the clock alone since,
and passed in signoff-16 and signoff-19. The table gives signoff-19's figures.

| target | specification | measured | run, commit |
|---|---|---|---|
| workload stripe (12 x 20) | at most 87,000 cycles | 85,997 cycles | signoff-19, 2d90192 |
| core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | +30.8 ps | signoff-19, 2d90192 |
| hold | met at SS, TT and FF in both modes | +5.6 ps worst | signoff-19, 2d90192 |
| clocks | port registers within 5% or 30 ps, clock slew at most 60 ps | 18.7 ps port skew, 43.5 ps slew | signoff-19, 2d90192 |
| outline | die area at most 78,400 um2 | 78,318 um2 (331.128 x 236.520 um, notch from 165.564, 118.260), as release 1.1 | signoff-19, 2d90192 |
| cells | about 50,000, at most 100,000 | 53,185 synthesized, 64,005 placed (574 of them spares) | signoff-19, 2d90192 |
| IR drop | at most 3% of VDD per rail | 1.40% VDD, 1.46% VSS | signoff-19, 2d90192 |
| power | at most 80 mW on release 1.1's workload | 72.8 mW: macros 59.0 (the specification's 3.5 mW a macro 49.0, the macro model's clock pins 7.6, its other pins and leakage 2.4), sequential 6.5, combinational 3.9, clock tree 3.4; leakage 1.9 of it (release 1.1: 107.6, with macros 93.3 of which clock pins 41.4) | signoff-19, 2d90192, `make power-split` |
| macro clocks | no edge without an access | 0 excess edges on every pair, RTL and routed netlist; pairs clocked in 0.6% to 38.2% of the cycles; release 1.1 fails | `make check-macro-clock`, `-netlist`, signoff-19, 2d90192 |
| equivalence | final netlist equals the RTL | equal to the synthesized netlist by proof (equiv); equal to the RTL (rtl) by proof except 590 of 60,403 compare points, which rest on 20,000 random cycles | signoff-19, 2d90192 |
| timing exceptions | each with a reason, none a blanket | 15, covering 1,618 of 81,794 endpoints | signoff-19, 2d90192 |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | signoff-19, 2d90192 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | signoff-19, 2d90192 |
| mutants of the gating | none survives unlisted | 36: 35 caught, 1 argued (T9) | `make check-macro-clock-mutants`, signoff-19, 2d90192 |
| mutants of release 1.1's patch | none survives unlisted | 30: 21 caught, 1 by an assertion alone, 8 argued (S2 and S3 caught by the crossing faults, F3 and V5 by the bench) | `make eco-mutants`, signoff-19, 2d90192 |
| faults of the configuration | each caught | 5 of 5: withdrawn macro, gate enable forced on and off, fabric reset synchronizer of one stage and of none | signoff-19, 2d90192 |
| DRC, LVS, routing | clean | 0 judged markers, 0 router violations, LVS passes | signoff-19, 2d90192 |
| hand-off views | committed views equal the rebuilt ones | 11 of 11 | signoff-19, 2d90192 |
| abstract | notch free, every pin on its edge, signals on M7 or below; against release 1.1 | passes; equal to release 1.1's | `make check-abstract`, `make compare-views`, signoff-19, 2d90192 |
| timing models | within 5 ps of flat timing | 132 of 132 entries, worst 4.0 ps | `make check-timing-model`, signoff-19, 2d90192 |
| power-up | no stale stripe end or start from either release order, at the minimum resets | 23 start, 20 status and 14 overlap cases on the RTL, 69, 80 and 56 runs on the routed netlist | `make powerup-checks`, `-final`, signoff-19, 2d90192 |
| SLVT share | at most 28% of cells | passes | `make checks-final`, signoff-19, 2d90192 |
| scan | 16 chains within 2%, every functional flip-flop | 16 chains of 1,215 or 1,216, 19,449 flip-flops, all flushed in simulation; the 41 spare flip-flops unscanned | `make checks-final`, signoff-19, 2d90192 |
| no 256x256 macro | none in the build | none in any file of the build | `make checks-final`, signoff-19, 2d90192 |
| reset from unknown | no control output unknown after reset | known from the fourth edge, RTL and routed netlist | `make checks`, `make checks-final`, signoff-19, 2d90192 |

Open items stand in [tb/pending](tb/pending), which holds no row. The main
figures of the last recorded run are in [runs/signoff.csv](runs/signoff.csv).

What remains open, with the reason:

- Release 1.3, the 1.2 GHz speed grade (core clock 0.833 ns), is planned but not
  built. Its speed plan stands in the specification ("Speed plan for release
  1.3"): a trial of release 1.2's sources with only the period changed
  (trial-1.3-a, from f536fe7) met setup (+18.4 ps) and hold (+6.3 ps) in
  sign-off's slack, electrical and clocks checks, which were the only checks run
  on it. Not done yet: the reading review of the plan, the balanced gated
  branches and macro clock aims, the release 1.3 configuration, views and
  release run, frozen sources that keep release 1.2 buildable once release 1.3
  is the default, and the repeated release runs of 1.0, 1.1 and 1.2.
- The sign-off command's equivalence of the routed netlist with the RTL (rtl)
  rests on 20,000 random cycles for 590 of its 60,403 compare points (the
  combiner's `apply_word` registers among them); equiv is a full proof.
- Mutant T9 of the gating (the gate's enable and test enable pins swapped)
  changes no edge in any mode and survives; only a structural check of the
  pins' roles could show it, and none is made.
- Six mutants of the patch of release 1.1 stay argued (F3 and V5 are caught
  by the sign-off bench, S2 and S3 by the crossing faults; V4, V7, A1 and A3
  remain, V7 with an equivalence proof of its module) and V6 is caught only by
  an assertion.
- Six mutants of the sign-off command's draw survive, as in releases 1.0 and
  1.1: five are argued equivalent, one acts only from power-up contents that
  the bench cannot set ([doc/verification.rst](doc/verification.rst)).
- The macro clocks miss their lead of 30 ps at the fast corner (design
  review, G-01): the clock tree step's lead report of release 1.2's layout (flow-8) puts the
  root feature pair 19 and 35 ps and the part feature pairs' upper macros 9
  and 13 ps behind their earliest launching registers at the fast corner,
  although the five early taps of that step fed them from nets up to 141 um
  away, and the transform pairs 92 to 113 ps ahead, past the aim's span, since
  the only tree net within their reach is the root's. Hold repair pads the inputs and read
  data, and the flow placed 2,255 hold cells (release 1.0's layout: 479;
  [runs/runs.rst](runs/runs.rst)). The tree's levels arrive 23 to 36 ps apart
  at the fast corner (its root at 17 ps, the next levels at 53 and 75 ps, the
  leaves at about 105 ps), so a gate's feed often misses the aim by a step.
- Of the further recovery that release 1.1's power report pointed to, none
  was attempted: flop enables that are high without need (sequential cells
  6.5 mW), the clock tree (3.4 mW) and the hold cells (2,255 in this layout,
  0.05 mW in all). The power goal is
  met by the macro clock gates alone. The macro places are those of release
  1.1, since neither report gave a reason to move them.
- The power-up clears rely on the clock periods of the interface
  specification and on both clocks running during the minimum resets (design
  review, P-04). The three late-clock status cases that release 1.1's records
  show failing pass in this release's runs, and on release 1.1's RTL; the
  cause of the difference was not found.
- A four-state simulation that releases the core before the fabric shows
  unknown `STATUS` bits until the first stripe ends (P-05); on a netlist the
  status and overlap benches run from random starts only, since from an
  all-unknown start the gates keep the toggle unknown.
- A stale commit request at power-up can still write one filter cell (P-07).
- The floorplan change C-01 was reviewed by reading only; the macro clock
  gating plan was reviewed by reading before the RTL, and its review found
  no fault in the cases it worked, G-01 to G-04 aside.
- The drop analysis assumes the SoC's bump array; the SoC's own share of the
  drop is not analysed ([doc/integration.rst](doc/integration.rst)).
- Shift mode is timed with both clocks as one tester clock, and no capture
  mode is timed; no test patterns are supplied.
- The hand-off views were checked against the block alone, not read by an SoC
  top level, and the GDS has no metal density fill (the kit's deck has none).
- The sign-off command's DRC ran on 164 of the die's 816 windows.
- `duplicates` lists release 1.0's frozen sources in `releases/1.0/` against
  `rtl/` and `flow/`, which they must repeat; the new benches' port maps and
  headers against the locked benches; the netlist targets of the power-up
  benches against their RTL targets; and the early-tap loop of the clock tree
  step against its feed loop.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's and the floorplan check's tests, the platform
set-up test, the sign-off command's lock, design, bench, mutant and coverage
checks of release 1.2, synthesis and the layout flow through placement, the
floorplan and scan check on the placed design, equivalence of the placed
netlist with the RTL, the sign-off command's early check of constraints and
taps on the placed design, and the project's own checks (`make checks`): the
tests of the project's check scripts, a four-state reset simulation of the
RTL and the synthesized netlist, the power-up status simulation, the SLVT
share, the absence of the 256x256 macro from every file of the build, and a
shift simulation through all 16 scan chains. It then runs release 1.1's
power-up and overlap benches and the benches for its patch's mutants on
release 1.2's RTL (`make powerup-checks`), the mutants of the patch (`make
eco-mutants`), the macro clock tests and their mutants, and the sign-off
command's design and bench checks on release 1.1's patched RTL, built from
the frozen sources. It takes about 15 minutes on 8 cores.

Release 1.2 is built from `rtl/`, `constraints/` and `flow/` into `build/`.
Releases 1.0 and 1.1 are built from release 1.0's frozen sources in
`releases/1.0/` (and release 1.1's patches in `eco/`) into
`build/release-1.0/`, with `RELEASE=1.0` on make's command line; `make
signoff-1.0` and `make signoff-1.1` set it themselves.

| target | does |
|---|---|
| `make synth` | synthesis at 0.909 ns and the slow corner |
| `make place` | floorplan on the fixed outline, power grid, scan swap and stitching, placement, spare cells |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | the sign-off command's early check on the placed DEF |
| `make check-platform` | the withdrawn 256x256 macro stops synthesis |
| `make checks` | tests of the check scripts, reset from unknown state, power-up status, SLVT share, withdrawn macro, scan shift |
| `make final` | clock tree with the macro clock gates at their lead and the chains ordered by clock leaf, routing, ECO, notch pins, fill and GDS into `build/layout/` |
| `make views` | hand-off views into `build/views/`: abstract, Liberty models of both modes at SS, TT and FF, SDC, SPEF, scan chains, spare cells, GDS, netlist and their sums |
| `make views-commit` | copies the text views into `views/release-1.2/` |
| `make compare-views` | the abstract, models and scan chains against release 1.1's |
| `make check-abstract` | the abstract keeps the notch free and every pin on its edge |
| `make check-timing-model` | the timing models against flat timing of the routed block |
| `make check-macro-clock`, `-netlist`, `-test-mode`, `-test-mode-netlist`, `-mutants` | each macro's clock edges against its accesses on the workload, every edge in test mode and shift, on the RTL and the routed netlist, and 36 mutants of the gating |
| `make powerup-checks`, `make powerup-checks-final` | release 1.1's power-up and overlap benches and the benches of release 1.2 for its patch, on the RTL and the routed netlist |
| `make eco-mutants` | the 30 mutants of release 1.1's patch against those benches |
| `make power-split` | the power split of a sign-off run (`POWER_RUN`, by default release 1.2's) |
| `make crossing-fault-def` | an unplaced DEF of the synthesized netlist, for the crossing faults of the sign-off configuration |
| `make cell-account` | cells from synthesis to the routed block, by kind and stage |
| `make congestion` | the global-route picture of the notch corner with its figures |
| `make figures FIGURES_RUN=...` | clock, pin and macro figures of the integration notes and the macro map |
| `make signoff` | release 1.2's layout, equivalence, feed points, views, the whole sign-off run (`SIGNOFF_FLAGS` can add `--record` or `--release`), the power split and the project's checks on the routed block |
| `make signoff-1.1` | release 1.0's layout from the frozen sources, the ECO of release 1.1, its views and sign-off |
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
| `rtl/` | SystemVerilog of release 1.2, one module per file |
| `releases/1.0/` | release 1.0's frozen RTL, constraints, flow and design file, from which releases 1.0 and 1.1 are built |
| `tb/` | the self-checking testbench, reset and scan benches, the open items (`tb/pending`) |
| `model/` | the cycle-timed reference model and the case generator |
| `tests/` | generated cases and traces, tests of the model, planted faults, the macro clock tests |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout settings and hook scripts |
| `scripts/` | platform set-up, project checks, view and figure scripts, pictures |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations of the three releases, the specification's limits, feed points |
| `eco/` | release 1.1: patches of the RTL and constraints, planned registers, the ECO stage and spare cell scripts, power-up benches, mutants of the patch; `eco/tb12/`, release 1.2's benches for the patch's mutants |
| `views/` | committed text views of release 1.0, of release 1.1 in `views/release-1.1/` and of release 1.2 in `views/release-1.2/` |
| `doc/` | specification, interface, verification, review, integration, macro map, macro clock gating |
| `runs/` | run table, records, pictures |
