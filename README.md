# Tychy-DPM detection scorer

`dpm_scorer` scores a two-component deformable part model on the HOG feature
maps of one fisheye camera. It takes the part-level and root-level feature
streams from the HOG extraction block over two AXI4-Stream inputs, computes 32
INT8 multiply-accumulates a cycle for the root and part filters, applies a 9 by
9 distance transform to each of the nine part responses, and sends every root
position whose score passes the threshold to post-processing over an
AXI4-Stream output. Software configures it over AHB-Lite. It is one flat
ASAP7 block, L-shaped, with fourteen 256x128 SRAMs, in two speed grades:
release 1.3 clocks the core at 1.2 GHz (0.833 ns), release 1.2 at 1.1 GHz.

![routed block, cells coloured by unit](runs/layout.png)

The picture is the routed block of release 1.3 (the layout of 1810891, signoff-35): the L with the
HOG block's notch at the upper right, the seven macro pairs outlined and
named, the standard cells coloured by the unit they belong to, grey for cells
that the flow inserted, the 42 spare cell groups in magenta and the pins in
red.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the macro clock gating in
[doc/macro_clock_gating.rst](doc/macro_clock_gating.rst) and the macro map
before and after the rebank in [doc/macro_map.rst](doc/macro_map.rst). Runs
and their records are in [runs/](runs/runs.rst), the hand-off views of release
1.3 in [views/release-1.3/](views/release-1.3/), those of release 1.2 in
[views/release-1.2/](views/release-1.2/), those of release 1.1 in
[views/release-1.1/](views/release-1.1/) and those of release 1.0 in
[views/](views/). The tools and the step each runs are in
[tools/README.rst](tools/README.rst).

## Releases

**Release 1.3** is commit 99be2bc, the 1.2 GHz speed grade of release 1.2:
the core clock runs at 0.833 ns at SS 0.63 V 100 C with 5% OCV, with release
1.2's function, outline, notch, pins, layers, grid and macro places, and its
cycle timing except that a start or commit can end one fabric cycle sooner
(interface specification, "Start and commit"), so that chip integration can
use either part. What changed since release 1.2:

- Status crossing (specification, "RTL freeze", last row; both grades): the
  count of stripes ended in `STATUS` lost four ends when ten or more were
  queued faster than the status handshake passes them, and counted a stripe
  whose end beat a core reset had dropped. The handshake's pending count is
  eight bits wide, and the end and abort pushes are qualified by the core
  reset. Both grades were laid out anew from the mended sources (the layouts
  of 1810891), and two benches test both cases at both rated clocks on the
  RTL and the routed netlists, with each fault planted back as a check of
  the benches (`make check-status-ends`, `-netlist`, `-faults`; verification
  plan, "Stripe ends").
- Constraints: `core_clk` at 833 ps, and the six bounds of one core period
  (crossings, lockup latches, reset pins, scan ports) at 833 ps. Every other
  figure is release 1.2's. The RTL is release 1.2's; the speed plan
  (specification, "Speed plan for release 1.3", reviewed as S-01 to S-07 in
  the design review) found no path class that needed an RTL change.
- Clock tree: built with a skew bound of 15 ps in place of 30, so that the
  gated branches come out balanced (design review R12-01;
  [runs/trial-1.3-b.rst](runs/trial-1.3-b.rst)). The macro clock gates stay
  on the tree while it is built, each beside its pair, and the tree builder
  builds each pair's branch to the Budgets' lead of 30 to 60 ps at FF from an
  insertion delay of 90 ps on the macro's clock pin, in a copy of the macro's
  Liberty view that only the clock tree step reads (`flow/macro_clock_lib.py`;
  timing does not read the delay). Release 1.2's taps on the finished
  register tree are gone. The timing repair after the tree runs at the start
  of global routing (`flow/tree_repair.tcl`), on the kit's view, since with
  the copy repair took the macros for hardened blocks
  ([runs/trial-1.3-c.rst](runs/trial-1.3-c.rst)). From 4dd7e65 clock gates
  whose registers pass data to each other through at most two cells (the
  distance transform's stages, each read stage's read and transport gates,
  each input stage's beat and staging gates, 52 gates in 15 groups in the
  layout of 1810891) are fed
  by a clock buffer of their own before the tree is built, so that their
  branches share the tree down to it: the hold cells fell from 2,037 to
  1,222 in the layout of 4dd7e65
  ([runs/trial-1.3-d.rst](runs/trial-1.3-d.rst)), and the layout of 1810891
  holds 1,945.
- ECO: an input gets a buffer beside its pin wherever a load on its net is
  not a buffer within 20 um of the pin (66 buffers at 65 inputs in the layout of
  1810891, 25 at 24 in that of 4dd7e65),
  so that the timing models agree with flat timing
  ([runs/release-1.3-e1105e9.rst](runs/release-1.3-e1105e9.rst), "Port
  buffers").
- Release 1.2's sources stand in `releases/1.2/` (`make signoff-1.2`), with
  its own constraints, flow and configuration faults; its RTL equals `rtl/`,
  the status crossing's mend included.
- Records give the power split, the hold cells, the macro clock leads at FF
  and SS and the ten worst setup paths with their launch and capture clock
  arrivals (`make clock-record`); the worst path is the path of the worst
  slack (R12-02). `make path-classes` counts the speed plan's path classes.
- Tests: release 1.1's power-up benches, release 1.2's benches of the patch,
  the macro clock test-mode bench, the macro clock workload run and all
  twelve tests of the main bench also run at 0.833 ns against 2.5 ns, on the
  RTL and the routed netlist, from copies of the locked benches where these
  fix the period (`make check-ratio-1.3`, `make check-ratio-1.3-netlist`), and
  the mutants of the patch and of the macro clock gating run against them at
  0.833 ns (`make check-ratio-1.3-mutants`, `make
  check-ratio-1.3-macro-clock-mutants`; verification plan, "Release 1.3").
  The sign-off target runs every project check and fails at the end if one
  failed.
- Views in [views/release-1.3/](views/release-1.3/), from the layout of
  1810891: the abstract equals release 1.2's; the timing models, constraints,
  scan chain table and spare cell list are new
  ([doc/integration.rst](doc/integration.rst), "Release 1.3", sets the two
  grades side by side).

signoff-35, `make signoff SIGNOFF_FLAGS=--release` run as one command in a
clean clone of 99be2bc with an empty `build/`, beside the locked files, built
release 1.3 from RTL to GDS, its equivalence, feed points and views, and ran
the whole sign-off of release 1.3 and the project's checks, the stripe-end
benches among them, in 2 h 2 min 48 s. It ended with exit status 0, and the
sign-off command with

    SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

record 16 of 16. The worst setup path at 0.833 ns is the MAC array's
`product_first` to lane 17's `sum[23]`, +24.4 ps at SS, launched at 366.1 ps
and captured at 326.5 ps. The layout holds 1,945 hold cells (5a57dd4:
1,222), and every one of its fourteen macros is clocked within the aim of 30
to 60 ps ahead of its launching registers at FF (34.0 to 50.6 ps). The power
on release 1.2's workload is 75.1 mW: macros 59.6 (fixed 49.0, clock pins
8.1, other pins and leakage 2.5), sequential 7.0, combinational 4.1 and clock
tree 4.4, leakage 2.0 of it. Its record is
[runs/release-1.3.rst](runs/release-1.3.rst). CI (`.ci/run`, with no HOME)
passed in a clean clone of 99be2bc in 38 min 55 s, beside signoff-35.

Earlier builds of release 1.3 have the two faults of the status crossing.
Release 1.3 was first released as e1105e9 (signoff-26, SIGNOFF PASS), whose
clock tree step fed the macro clock gates from the finished register tree:
five of its fourteen macros were within the lead's aim and it held 2,453
hold cells. Its record is
[runs/release-1.3-e1105e9.rst](runs/release-1.3-e1105e9.rst). It was
released again as aab7815 (signoff-30, SIGNOFF PASS, record 16 of 16), from
the layout of f7b456c, whose tree builder builds the macro clock gates'
branches to the lead: every macro within the aim, 2,037 hold cells, worst
setup +20.3 ps. Its record is
[runs/release-1.3-aab7815.rst](runs/release-1.3-aab7815.rst). A layout
between the two (68b7b59, signoff-28 with `--record`) passed the whole
sign-off command with every macro within the aim, but held 74,560 placed
cells, since the clock tree step's repair read the copy of the macro view
([runs/trial-1.3-c.rst](runs/trial-1.3-c.rst)). It was then released as
5a57dd4 (signoff-32, SIGNOFF PASS, record 16 of 16), from the layout of
4dd7e65, whose related clock gates share a feed buffer: 1,222 hold cells,
worst setup +22.4 ps. Its record is
[runs/release-1.3-5a57dd4.rst](runs/release-1.3-5a57dd4.rst).

**Release 1.2** is commit 99be2bc, built from `releases/1.2/` by `make
signoff-1.2`, whose sources take the status crossing's mend of release 1.3
(above) and equal `rtl/`. Its layout is a new run of its frozen flow (the
layout of 1810891). signoff-36, `make signoff-1.2 SIGNOFF_FLAGS=--release` as one
command in a clean clone of 99be2bc beside the locked files, after
signoff-35's sign-off command had ended, gave `SIGNOFF PASS dpm_scorer_1_2:
31 passed; not applicable: frozen, antenna, levels`, record 16 of 16, with
every project check passing, the stripe-end benches among them, and exit
status 0 after 1 h 25 min 41 s: setup +32.6 ps at 0.909 ns, hold +5.9 ps,
72.3 mW, 2,670 hold cells. Its record is
[runs/release-1.2.rst](runs/release-1.2.rst). Release 1.2 as 2d90192 has the two faults,
and its record is
[runs/release-1.2-2d90192.rst](runs/release-1.2-2d90192.rst).

Release 1.2 is a new implementation of the block,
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
  included (R11-01): 19,455 in 16 chains of 1,215 or 1,216 (19,449 before
  the status crossing's mend). The spare cells (560 in 40 groups in the
  layout of 1810891) are placed with the design and stay off the chains.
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

As 2d90192, release 1.2 passed signoff-19 (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone, SIGNOFF PASS with 31 checks, 35
min 21 s, CI passed) and, from a clean clone of b7f1c0b, signoff-23; it was
first signed off as 0912df8 (signoff-16).

**Release 1.1** is commit 482ccea: release 1.0's routed block with a
functional ECO that fixes the power-up findings O-01 and O-02, and 560 spare
cells. Its sources keep both faults of the status crossing that releases 1.2
and 1.3 mend: `STATUS` loses ends in bursts of ten or more, and counts a
stripe whose end beat a core reset dropped. Its record is [runs/release-1.1.rst](runs/release-1.1.rst) (signoff-12,
SIGNOFF PASS with 32 checks). `make signoff-1.1` builds release 1.0's layout
from the frozen sources, the ECO and its views, and signs it off with
`signoff/dpm_scorer_1_1.toml`. signoff-14, `make signoff-1.1
SIGNOFF_FLAGS=--release` in a clean clone of deeedec, gave `SIGNOFF PASS
dpm_scorer_1_1: 32 passed; not applicable: antenna, levels` in 38 min 2 s
with release 1.1's project checks passing, and rebuilt its GDS, netlist and
parasitics with the sums of its record. signoff-18 repeated it from a clean
clone of 634a833 (28 min 5 s), with the same verdict and sums.
signoff-22 repeated it from a clean clone of b7f1c0b, the head of release
1.3's work, in 98 min beside release 1.3's runs: `SIGNOFF PASS dpm_scorer_1_1:
32 passed; not applicable: antenna, levels`, record 16 of 16, with the
netlist of its record (d2377304...) and its project checks passing.

**Release 1.0** is commit 547e854, with the record
[runs/release-1.0.rst](runs/release-1.0.rst) (signoff-7, SIGNOFF PASS with 31
checks). Its frozen sources keep both faults of the status
crossing, as release 1.1's do. `make signoff-1.0` builds and signs it off with
`signoff/dpm_scorer.toml`. signoff-13, `make signoff-1.0
SIGNOFF_FLAGS=--release` in a clean clone of abc6cf5, gave `SIGNOFF PASS
dpm_scorer: 31 passed; not applicable: frozen, antenna, levels` in 31 min 14
s with release 1.0's project checks passing, and rebuilt its netlist and SS
parasitics with the sums of its record; signoff-17 repeated it from a clean
clone of 634a833 (24 min 15 s), with the same verdict and sums. signoff-20 repeated it from a clean clone of c90f3a2, the head of release
1.3's work, in 60 min beside release 1.3's layout runs: `SIGNOFF PASS
dpm_scorer: 30 passed; not applicable: lock, frozen, antenna, levels`, with
the netlist of its record (80a893bc...) and its project checks passing; the
clone stood apart from the locked files, so the lock check had nothing to
compare. signoff-27 repeated it from a clean clone of a31a09f beside the
locked files, after release 1.3's release run, in 50 min 9 s: `SIGNOFF PASS
dpm_scorer: 31 passed; not applicable: frozen, antenna, levels`, the lock
check passing, record 16 of 16, with the same netlist and its project checks
passing. The views of both earlier releases
were stamped again with the commit of their frozen sources (2a81539) and are
otherwise unchanged.

## Status

Release 1.3 passes sign-off at 0.833 ns and release 1.2 at 0.909 ns, both
with the status crossing mended: signoff-35 and signoff-36 above gave
**SIGNOFF PASS**, record 16 of 16, and every project check passed. The
table gives the run and commit of each figure: the layouts of 1810891 were
recorded by signoff-33 and signoff-34 (``signoff run --record`` of the ten
checks that give the recorded figures, in work trees at 5607da1) and signed
off whole by signoff-35 and signoff-36 at 99be2bc; the clock records are
`make clock-record` on signoff-33's and signoff-34's parasitics. Commits
after 99be2bc change documents and records only.

| target | specification | release 1.3 | release 1.2 | run, commit (1.3) | run, commit (1.2) |
| --- | --- | --- | --- | --- | --- |
| workload stripe (W = 20, H = 12) | at most 87,000 cycles | 85,997 cycles | 85,997 cycles | signoff-35, 99be2bc | signoff-36, 99be2bc |
| core clock, setup | 0.833 ns (1.2: 0.909 ns) at SS 0.63 V 100 C, 5% OCV | +24.4 ps, the MAC array's `product_first` to lane 17's `sum[23]`, launch 366.1 and capture 326.5 ps | +32.6 ps; the clock record's worst path is `detect_tready` to the detection FIFO's `full`, +33.9 ps by its own timing, captured at 281.3 ps | signoff-35, 99be2bc; arrivals by `make clock-record` on signoff-33 | signoff-36, 99be2bc; the path by `make clock-record` on signoff-34 |
| hold | met at SS, TT and FF in both modes | +6.0 ps worst (FF, shift mode; +7.8 ps in function) | +5.9 ps | signoff-35, 99be2bc | signoff-36, 99be2bc |
| hold cells | near release 1.0's 479 (speed plan) | **missed**: 1,945 (5a57dd4: 1,222; aab7815: 2,037; e1105e9: 2,453) | 2,670 by the same count (2d90192: 2,966) | `make clock-record` on signoff-33, 5607da1 | `make clock-record` on signoff-34, 5607da1 |
| macro clock leads at FF | 30 to 60 ps (Budgets) | 14 of 14 within, 34.0 to 50.6 ps (5a57dd4: 35.8 to 49.8) | **missed**: 3 of 14 within, -23.1 to 120.8 ps (2d90192: 4 of 14) | `make clock-record` on signoff-33, 5607da1 | `make clock-record` on signoff-34, 5607da1 |
| clocks | port registers within 5% or 30 ps, clock slew at most 60 ps | 16.2 ps port skew, 38.6 ps slew, 39.2 ps skew | 23.0 ps port skew, 43.0 ps slew, 35.1 ps skew | signoff-35, 99be2bc | signoff-36, 99be2bc |
| outline | die area at most 78,400 um2 | 78,318 um2, as release 1.2 | 78,318 um2 | signoff-35, 99be2bc | signoff-36, 99be2bc |
| cells | about 50,000, at most 100,000 | 54,457 synthesized, 65,693 placed (588 of them spares) | 53,322, 63,573 (560 spares) | signoff-35, 99be2bc | signoff-36, 99be2bc |
| SLVT share | at most 28% of cells | 10.6% | 6.9% | signoff-35, 99be2bc, `make checks-final` | signoff-36, 99be2bc, `make checks-final` |
| IR drop | at most 3% of VDD per rail | 1.14% VDD, 1.49% VSS | 0.96% VDD, 1.46% VSS | signoff-35, 99be2bc | signoff-36, 99be2bc |
| power | at most 80 mW on release 1.2's workload | 75.1 mW: macros 59.6 (fixed 49.0, clock pins 8.1, other pins and leakage 2.5), sequential 7.0, combinational 4.1, clock tree 4.4; leakage 2.0 of it | 72.3 mW: macros 58.9, sequential 6.6, combinational 3.4, clock tree 3.5 | signoff-35, 99be2bc, `make power-split` | signoff-36, 99be2bc, `make power-split` |
| DRC, LVS, routing | clean | 0 judged markers, 0 router violations, LVS passes | 0 judged markers, 0 router violations, LVS passes | signoff-35, 99be2bc | signoff-36, 99be2bc |
| equivalence | final netlist equals the RTL | equiv proof; rtl proof except 593 of 19,463 registers' next states, on 64 random runs of 20,000 cycles | equiv proof; rtl proof except 592 of 19,463 registers' next states, on 64 random runs of 20,000 cycles | signoff-35, 99be2bc | signoff-36, 99be2bc |
| timing exceptions | each with a reason, none a blanket | 15, covering 1,618 of 81,818 endpoints | the same | signoff-35, 99be2bc | signoff-36, 99be2bc |
| coverage, mutants | 90% of lines and branches; 85% and 70% | 99.0%, 98.2%; 90%, 85% | 99.0%, 98.2%; 90%, 85% | signoff-35, 99be2bc | signoff-36, 99be2bc |
| faults of the configuration | each caught | 5 of 5 | 5 of 5 | signoff-35, 99be2bc | signoff-36, 99be2bc |
| hand-off views | committed views equal the rebuilt ones | 11 of 11 | 11 of 11 | signoff-35, 99be2bc | signoff-36, 99be2bc |
| scan | 16 chains within 2%, every functional flip-flop | 16 chains of 1,215 or 1,216, 19,455 flip-flops, all flushed | the same, 19,455 flip-flops | signoff-35, 99be2bc, `make checks-final` | signoff-36, 99be2bc, `make checks-final` |
| stripe ends | every end counted once, none that a core reset dropped (interface specification, `STATUS`) | 28 cases at 0.833 and at 0.909 ns on the RTL and the routed netlist; both faults caught when planted back | the same | signoff-35, 99be2bc, `make check-status-ends`, `-netlist`, `-faults` | signoff-36, 99be2bc |
| macro clocks | no edge without an access | 0 excess edges on every pair, RTL and routed netlist | the same | signoff-35, 99be2bc, `make check-macro-clock`, `-netlist` | signoff-36, 99be2bc |
| mutants of the gating | none survives unlisted | 36: 35 caught, 1 argued (T9), at 0.909 ns and at 0.833 ns | the same at 0.909 ns | signoff-35, 99be2bc, `make check-macro-clock-mutants`, `make check-ratio-1.3-macro-clock-mutants` | signoff-36, 99be2bc |
| mutants of release 1.1's patch | none survives unlisted | 30: 21 caught, 1 by an assertion alone, 8 argued, at 0.909 ns and at 0.833 ns | the same at 0.909 ns | signoff-35, 99be2bc, `make eco-mutants`, `make check-ratio-1.3-mutants` | signoff-36, 99be2bc |
| power-up | no stale stripe end or start from either release order, at the minimum resets | 23 start, 20 status and 14 overlap cases on the RTL, 69, 80 and 56 runs on the routed netlist | the same | signoff-35, 99be2bc, `make powerup-checks`, `-final` | signoff-36, 99be2bc |
| power-up, crossing and macro clock benches at 0.833 ns | pass on the RTL and the routed netlist | 10 checks, 82 runs on the RTL; 7 checks, 236 runs on the routed netlist; the mutants at 0.833 ns in 74 runs, each with the monitor's period | not run | signoff-35, 99be2bc, `make check-ratio-1.3`, `-netlist` | - |
| abstract | notch free, every pin on its edge; against the previous release | passes; equal to 5a57dd4's and release 1.2's but for the layout line | passes; equal to release 1.1's and to 2d90192's but for the layout line | signoff-35, 99be2bc, `make check-abstract`, `make compare-views` | signoff-36, 99be2bc |
| timing models | within 5 ps of flat timing | 132 of 132 entries within, worst 1.1 ps | 132 of 132, worst 1.1 ps | signoff-35, 99be2bc, `make check-timing-model` | signoff-36, 99be2bc |
| no 256x256 macro, reset from unknown | none in the build; control outputs known after reset | passes on the RTL and the routed netlist | the same | signoff-35, 99be2bc, `make checks-final` | signoff-36, 99be2bc |

Open items stand in [tb/pending](tb/pending), a row each with its figure:
the hold cell count, the gated branches' balance at SS, the copies of
`product_first` that the speed plan names and that were not made, the order
in which releases 1.0 and 1.1 were signed off again, and release 1.2's macro
clock leads. The sign-off
command reads one pending list, and the locked one is `tb/pending`, so there
is no `signoff/pending`. The keys (`release_1_3:...`, `release_1_2:...`) are the project's own,
since none is a check of the sign-off command. The main figures of the last
recorded run are in [runs/signoff.csv](runs/signoff.csv).

What remains open, with the reason:

- Hold repair is not near release 1.0's 479 cells: the layout of 1810891
  holds 1,945 hold cells, against 1,222 in the layout of 4dd7e65 from the
  same flow (aab7815: 2,037; e1105e9: 2,453; release 1.2 from the layout of
  1810891: 2,670 by the same count). The new layout run, whose RTL adds six
  flip-flops, gave 723 more, so the count moves that much between runs; its
  groups by endpoint were not taken. At 4dd7e65, feeding related clock
  gates from a buffer of their own had removed those of the distance
  transform's `row_word` and most of the read stages' `transport_data`, and
  the largest groups were the input stages' `write_data`, the scan hops and
  the MAC array's `weight_operand`. The ECO pads every end under its margin
  of 10 ps.
- The core registers are clocked at 346 ps on average at SS and 226 ps at
  FF (the timing models' headers; 385 and 237 at 5a57dd4), and the timing
  models ask for hold at the ports as the integration notes give ("Release
  1.3").
- The gated branches are not balanced at SS: the ten worst setup paths, all
  register paths of the MAC array, lose 39.5 to 56.6 ps between late launch
  and early capture, OCV included, 11.9 to 29.3 ps of it given back as common
  path (5a57dd4: 40 to 58; aab7815: 49 to 51). The MAC array's
  operand gate and the lanes' gates are linked through the multipliers, not
  through two cells, so they are not grouped. The copies of
  `product_first` and the input stage's gates at the pins, which the speed
  plan named, were not made. Their classes meet, and `product_first` to lane
  17's sum holds the worst setup path (+24.4 ps).
- The macros' lead is built at the slow corner from an insertion delay of
  90 ps in a copy of the macro view that only the clock tree step reads; at
  FF the leads spread from 34.0 to 50.6 ps. Release 1.2's frozen flow puts 3
  of 14 macros within the aim. One delay serves all 14 macros,
  since they are one cell.
- The ECO puts 66 port buffers at 65 inputs in the layout of 1810891 (53 in
  the functional round, 12 in the shift round, and a second one at
  `scan_in[1]` in the check round), against 25 at 24 inputs in the layout of
  4dd7e65: timing repair left that many inputs without a buffer within
  20 um of the pin, and why the new run left more was not looked into. The rule
  mends in the ECO what timing repair did earlier, and a BUFx2 there costs an
  input 27 to 34 ps of setup slack (measured at e1105e9); keeping the port
  buffers from repair was not tried.
- The layout's inputs stamp covers every flow file, so a change to the ECO
  alone builds the layout again from synthesis.
- `releases/1.2/rtl/` repeats `rtl/` file for file, so the status crossing's
  mend was made in both. Pointing release 1.2's design file at `rtl/` would
  move the layout commit that its views name and call for another release
  run, and was not done.
- The flow's message FLW 978 names both a clock group (`flow/pre_cts.tcl`)
  and a spare cell group (`eco/spare_cells.tcl`). Both are layout inputs, so
  they were left as they are.
- Releases 1.0 and 1.1 keep both faults of the status crossing in their
  frozen sources. They were signed off again with `--release` one at a time
  beside release 1.3's first runs, not before them; release 1.0's run with
  the lock check (signoff-27) came after release 1.3's first release run.
  Neither was run again after the layouts of f7b456c, 4dd7e65 and 1810891,
  whose changes stand outside their frozen sources.
- The stripe-end benches judge the ports: a mix of two stripes in `STATUS`
  that lasts one copy is seen only by a monitor in the status crossing, on
  the RTL, and the runs use one fabric phase. With 256 or more ends waiting,
  the count stays right modulo 256 but the fields show the last end only
  after the next one; no bench reaches that many (verification plan,
  "Stripe ends").
- The sign-off command's equivalence of the routed netlist with the RTL (rtl)
  rests on 20,000 random cycles for 593 of its 60,421 compare points (the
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
- Of the further recovery that release 1.1's power report pointed to, none
  was attempted: flop enables that are high without need (sequential cells
  7.0 mW in release 1.3), the clock tree (4.4 mW) and the hold cells (design
  review R12-03). The power goal is met by the macro clock gates alone. The macro places are those of release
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
  benches against their RTL targets; and release 1.3's clock tree hooks
  (`flow/tree_repair.tcl`, `flow/pre_cts.tcl`) against the frozen clock tree
  hooks of releases 1.0 and 1.2, whose repair and gate placement they keep.
  Among the stripe-end benches it lists the two benches' headers against
  each other, the bound monitor's port list against the status crossing's,
  which a bound module must repeat, and the fault target's loop in
  `tools/status_ends.mk` against the loop of the plain runs, which it runs
  again on a patched copy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's and the floorplan check's tests, the platform
set-up test, the sign-off command's lock, design, bench, mutant and coverage
checks of release 1.3, synthesis and the layout flow through placement, the
floorplan and scan check on the placed design, equivalence of the placed
netlist with the RTL, the sign-off command's early check of constraints and
taps on the placed design, and the project's own checks (`make checks`): the
tests of the project's check scripts, a four-state reset simulation of the
RTL and the synthesized netlist, the power-up status simulation, the SLVT
share, the absence of the 256x256 macro from every file of the build, and a
shift simulation through all 16 scan chains. It then runs release 1.1's
power-up and overlap benches and the benches for its patch's mutants on
release 1.3's RTL (`make powerup-checks`), the mutants of the patch (`make
eco-mutants`), the macro clock tests and their mutants, the benches at
release 1.3's clock ratio, the stripe-end benches with their planted faults
(`make check-status-ends check-status-ends-faults`), and the sign-off
command's design and bench checks on release 1.1's patched RTL, built from
the frozen sources. It takes about 25 minutes on 8 cores.

Release 1.3 is built from `rtl/`, `constraints/` and `flow/` into `build/`.
Each earlier release is built from frozen sources with its own sign-off
configuration, and `make` takes `RELEASE=` for the targets below:

| release | sources | build folder | configuration | sign-off |
|---|---|---|---|---|
| 1.3 | `rtl/`, `constraints/`, `flow/` | `build/` | `signoff/dpm_scorer_1_3.toml` | `make signoff` |
| 1.2 | `releases/1.2/` | `build/release-1.2/` | `signoff/dpm_scorer_1_2.toml` | `make signoff-1.2` (`RELEASE=1.2`) |
| 1.1 | `releases/1.0/` with the patches in `eco/` | `build/release-1.0/eco/` | `signoff/dpm_scorer_1_1.toml` | `make signoff-1.1` (`RELEASE=1.0`) |
| 1.0 | `releases/1.0/` | `build/release-1.0/` | `signoff/dpm_scorer.toml` | `make signoff-1.0` (`RELEASE=1.0`) |

Each sign-off target builds its release from RTL to GDS, its equivalence,
feed points and views, runs the whole sign-off command (`SIGNOFF_FLAGS` can
add `--record` or `--release`) and the project's checks of that release.

| target | does |
|---|---|
| `make synth` | synthesis at the release's period (0.833 ns for release 1.3) and the slow corner |
| `make place` | floorplan on the fixed outline, power grid, scan swap and stitching, placement, spare cells |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make equivalence` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | the sign-off command's early check on the placed DEF |
| `make check-platform` | the withdrawn 256x256 macro stops synthesis |
| `make checks` | tests of the check scripts, reset from unknown state, power-up status, SLVT share, withdrawn macro, scan shift |
| `make final` | clock tree with the macro clock gates at their lead and the chains ordered by clock leaf, routing, ECO, notch pins, fill and GDS into `build/layout/` |
| `make views` | hand-off views into `build/views/`: abstract, Liberty models of both modes at SS, TT and FF, SDC, SPEF, scan chains, spare cells, GDS, netlist and their sums |
| `make views-commit` | copies the text views into the release's folder (`views/release-1.3/`) |
| `make compare-views` | the abstract, models and scan chains against the previous release's |
| `make check-abstract` | the abstract keeps the notch free and every pin on its edge |
| `make check-timing-model` | the timing models against flat timing of the routed block |
| `make check-macro-clock`, `-netlist`, `-test-mode`, `-test-mode-netlist`, `-mutants` | each macro's clock edges against its accesses on the workload, every edge in test mode and shift, on the RTL and the routed netlist, and 36 mutants of the gating |
| `make powerup-checks`, `make powerup-checks-final` | release 1.1's power-up and overlap benches and the benches of release 1.2 for its patch, on the RTL and the routed netlist |
| `make eco-mutants` | the 30 mutants of release 1.1's patch against those benches |
| `make check-ratio-1.3`, `-netlist`, `-mutants`, `-macro-clock-mutants` | the power-up, crossing and macro clock benches at 0.833 ns against 2.5 ns on the RTL and the routed netlist, from copies of the locked benches, and the patch's and the gating's mutants against them |
| `make check-status-ends`, `-netlist`, `-faults`; `make status-ends-figures` | the stripe-end benches (bursts of ends, a core reset meeting an end beat) at 0.833 and 0.909 ns on the RTL and the routed netlist, each fault of the status crossing planted back in a copy of the RTL, and the timing figures of `STATUS` |
| `make power-split` | the power split of a sign-off run (`POWER_RUN`, by default the release's own) |
| `make clock-record RECORD_RUN=...` | the macro clock leads at SS and FF, the ten worst setup paths with launch and capture arrivals, and the hold cells, from the release's sign-off run |
| `make path-classes PATHS_STAGE=place` or `cts` | setup endpoints by the speed plan's path classes on the placed or clock tree database |
| `make crossing-fault-def` | an unplaced DEF of the synthesized netlist, for the crossing faults of the sign-off configuration |
| `make cell-account` | cells from synthesis to the routed block, by kind and stage |
| `make congestion` | the global-route picture of the notch corner with its figures |
| `make figures FIGURES_RUN=...` | clock, pin and macro figures of the integration notes and the macro map |
| `make signoff` | release 1.3's layout, equivalence, feed points, views, the whole sign-off run (`SIGNOFF_FLAGS` can add `--record` or `--release`), the power split and the project's checks on the routed block |
| `make signoff-1.2` | the same for release 1.2 from its frozen sources |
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
| `rtl/` | SystemVerilog of releases 1.2 and 1.3, one module per file |
| `releases/1.0/` | release 1.0's frozen RTL, constraints, flow and design file, from which releases 1.0 and 1.1 are built |
| `releases/1.2/` | release 1.2's frozen RTL, constraints, flow, spare cell script, design file and faults |
| `tb/` | the self-checking testbench, reset and scan benches, the open items (`tb/pending`) |
| `model/` | the cycle-timed reference model and the case generator |
| `tests/` | generated cases and traces, tests of the model, planted faults, the macro clock tests |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout settings and hook scripts |
| `scripts/` | platform set-up, project checks, view and figure scripts, pictures |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations of the four releases, the specification's limits, feed points |
| `eco/` | release 1.1: patches of the RTL and constraints, planned registers, the ECO stage and spare cell scripts, power-up benches, mutants of the patch; `eco/tb12/`, release 1.2's benches for the patch's mutants |
| `views/` | committed text views of release 1.0, and of releases 1.1, 1.2 and 1.3 in `views/release-1.1/`, `views/release-1.2/` and `views/release-1.3/` |
| `doc/` | specification, interface, verification, review, integration, macro map, macro clock gating |
| `runs/` | run table, records, pictures |
