Release 1.3 (signoff-21 and signoff-24)
=======================================

Release 1.3 of ``dpm_scorer`` is the 1.2 GHz speed grade of release 1.2: the
same RTL, outline, pins and macro places, with the core clock at 0.833 ns and
a clock tree built with a skew bound of 15 ps. Release 1.3 is commit 878d421.
signoff-24 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
clean clone of 878d421 with an empty ``build/``. It built the layout from
RTL, equivalence, the feed points and the views, ran the whole sign-off
command of release 1.3 and the project's checks, in 1 h 59 min 37 s, and
ended with exit status 2 because one project check failed (the timing
models, below). The sign-off command's part ended with

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 644 s
   PASS  slack        36 of 36 items passed, 1147 s
   PASS  routing      5 of 5 items passed, 1881 s
   PASS  rtl          7 of 7 items passed, 2524 s
   PASS  power        4 of 4 items passed, 3237 s
   PASS  ir           2 of 2 items passed, 3879 s
   PASS  drc          3 of 3 items passed, 4037 s
   PASS  clocks       16 of 16 items passed, 4078 s
   PASS  mutants      2 of 2 items passed, 4111 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 256 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11899 wire_length_um=7.7055e+05 power_mw=75.012 period_ns=0.833
     setup_slack_ns=0.015037 hold_slack_ns=0.003992 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

The pending list held no row; the misses below were entered in ``tb/pending``
after the run. The run took about three times release 1.2's
time, because releases 1.1 and 1.2 were signed off beside it on the same 15
cores. The project's checks that followed all passed but ``make
check-timing-model``: ``make power-split``, ``make checks-final``, the
power-up benches on the RTL and the routed netlist (23, 20 and 14 cases; 69,
80 and 56 runs), ``make eco-mutants`` (21 of 30 caught, one by an assertion
alone, 8 argued), the five macro clock targets (0 excess edges on every pair;
35 of 36 mutants caught, T9 argued), ``make check-abstract``, ``make
compare-views``, and the benches at the new clock ratio (``RATIO-1.3: PASS,
8 checks, 71 runs``; ``RATIO-1.3-NETLIST: PASS, 5 checks, 225 runs``).
CI (``.ci/run`` with no HOME) failed in a clean clone of 878d421 after 17 min
51 s, at the floorplan check of the placed design, which took two chain ends
on ``u_config_sync.cfg_cost`` bits for synchronizer first stages; the check
follows the stitching step's rule since c572df8 (README, open items), and
CI then passed in a clean clone of c572df8 in 35 min 20 s, the benches at
the new clock ratio on the RTL included.

The netlist, the views' three parasitics files and the text views of
signoff-24 equal signoff-21's byte for byte; the GDS differs only in its
date records, and with the dates fixed (``scripts/gds_fixed_date.py``) both
give c4e11cd1d1d16b4f3c5a....

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          107,196,582  64d3604ccacb61db72022e9d79aba8f1357f5e98d53e14fd19f4f57768c8666d
``dpm_scorer.v``            9,508,697    3785054c1337daa97efdc1d8537dfde16c849ea774abe23989af173db6b56e81
``dpm_scorer_SS.spef``      61,808,204   5ca37406e9d59f851b4c822fc15d26afcec96707e0dde7b1a01a1398dc5bc7c1
``dpm_scorer_TT.spef``      61,808,293   9f78d4f1abe939e0a29f7867415e6cb843a9cd8573a90f4f1fce486c104c53a1
``dpm_scorer_FF.spef``      61,808,339   823765fd4f3c40975d99ce0a89da271949d1052f432d4b1d6c0f11c4cf749e69
==========================  ===========  ================================================================

signoff-21 was ``make signoff SIGNOFF_FLAGS=--record`` in the work tree at
5b72377 on the same layout (the layout of 8b472ba). It recorded the figures
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 556 s
   PASS  slack        36 of 36 items passed, 626 s
   PASS  routing      5 of 5 items passed, 1458 s
   PASS  power        4 of 4 items passed, 1669 s
   PASS  rtl          7 of 7 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2462 s
   PASS  clocks       16 of 16 items passed, 2469 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 406 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11899 wire_length_um=7.7055e+05 power_mw=75.012 period_ns=0.833
     setup_slack_ns=0.015037 hold_slack_ns=0.003992 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 30 passed; not applicable: frozen, antenna, levels, record

Of the project's checks that followed, the status bench on the routed netlist
(``make powerup-checks-final``) could not run: the script that stands in for
the handshake's hierarchy found no strobe shared by the pending count and the
pending gate, since repair had joined the gate's enable logic with logic
outside the handshake. The script was extended to follow the enable up to
three gates back (cc429b0), and the bench then passed 80 runs on this
netlist. The sign-off target stopped at that failure, so it now runs every
check and fails at the end (c4a271e), and release 1.3's run adds the benches
at the new clock ratio.

Worst paths and clocks
----------------------

The worst setup path at 0.833 ns, the path of the worst slack, is an input
path: ``detect_tready`` (500 ps budget) to ``u_combiner.u_fifo.full``, +15.0
ps at SS, captured at 311.9 ps. The MAC array follows (``make clock-record``
on signoff-21's parasitics; launch is the late arrival at the launching
register, capture the early one at the capturing register, both with 5% OCV,
before the 15.1 ps of common-path pessimism that the timer removes):

=======================================  ==================================  =====  ======  =======  =====
start                                    end                                 slack  launch  capture  skew
=======================================  ==================================  =====  ======  =======  =====
``detect_tready``                        ``u_combiner.u_fifo.full``          13.8   port    311.9    -
``detect_tready``                        ``u_combiner.u_fifo.valid``         20.1   port    312.2    -
``detect_tready``                        ``u_combiner.u_fifo.count[0]``      22.0   port    312.3    -
``u_mac_array.weight_operand[49]``       lane 6 ``product[15]``              26.8   374.6   306.9    -67.7
lane 6 ``sum[6]``                        ``u_mac_array.tree1[1][24]``        29.2   358.5   322.4    -36.1
``u_mac_array.weight_operand[49]``       lane 6 ``product[14]``              30.2   374.6   306.8    -67.8
``u_mac_array.weight_operand[33]``       lane 4 ``product[15]``              30.9   373.5   308.0    -65.4
``detect_tready``                        ``u_combiner.u_fifo.u_head_gate``   32.6   port    236.7    -
``u_mac_array.weight_operand[216]``      lane 27 ``product[15]``             34.2   374.0   311.1    -62.9
``u_mac_array.weight_operand[42]``       lane 5 ``product[15]``              35.5   373.9   306.4    -67.6
=======================================  ==================================  =====  ======  =======  =====

The timer of ``make clock-record`` reads the worst path 1.2 ps below the
sign-off command. The operand registers' gated branch (514 registers) still
arrives later at SS than the lanes' product branches (16 registers each):
the tree balances the gated branches at the fast corner, where their
registers lie within about 30 ps, but the deep and the shallow branch scale
apart at SS, and OCV adds to it.

Macro clock leads against the aim of 30 to 60 ps at FF (``make
clock-record``):

======================  ===============  ===============
pair                    lead FF (ps)     lead SS (ps)
======================  ===============  ===============
transform pair 0        48.4, 41.3       60.2, 52.7
transform pair 1        30.5, 23.0       34.8, 26.9
part feature pair 0     25.4, 17.8       29.0, 20.9
part feature pair 1     25.3, 19.4       28.4, 22.1
root feature pair       11.5, 5.5        12.2, 5.9
filter pair 0           27.1, 20.8       26.1, 19.4
filter pair 1           47.7, 40.2       60.0, 52.1
======================  ===============  ===============

Each pair gives its lower and upper macro. Five of the fourteen macros are
within the aim, and none is clocked after its launching registers. In
release 1.2 (``make clock-record`` on signoff-23's parasitics) four were
within, the root feature pair ran 10.5 and 16.5 ps behind at FF, the part
feature pairs led by 7.8 to 14.4 ps and the transform pairs by 106 to 118 ps.
signoff-23's worst setup path is the one that design review R12-01 names,
``weight_operand[121]`` to lane 15's ``product[15]`` at +30.8 ps, launched at
358.0 ps and captured at 304.0 ps (-54.0 ps).

Hold cells by the same count (every ``HB*xp67`` cell and every buffer named by
hold repair, spare cells aside): 2,454 in release 1.3 against 2,966 in
release 1.2's netlist. Release 1.2's record gave 2,255, which counted the
``HB`` cells alone. Release 1.0's layout held 479.

Power
-----

``make power-split`` on signoff-21, in mW:

=====================================  ============  ============
part                                   release 1.2   release 1.3
                                       (signoff-16)  (signoff-21)
=====================================  ============  ============
total                                  72.81         75.01
macros                                 58.97         59.56
- fixed, 3.5 mW a macro                49.00         49.00
- macro model, clock pins              7.58          8.10
- macro model, other pins, leakage     2.39          2.46
sequential                             6.47          6.94
combinational                          3.94          4.40
clock tree                             3.42          4.10
leakage, all parts                     1.94          1.98
=====================================  ============  ============

The workload is release 1.2's at the new period, so every switching share
grows by about the clock ratio (1.091), and the clock tree by more for its
added balance.

Against release 1.2
-------------------

=======================  ======================  ======================
class                    release 1.2             release 1.3
                         (signoff-16)            (signoff-21)
=======================  ======================  ======================
core period              0.909 ns                0.833 ns
setup, SS                +30.8 ps                +15.0 ps
hold, worst              +5.6 ps (shift, FF)     +4.0 ps (shift, FF)
hold cells               2,966                   2,454
clocks                   18.7 ps port skew,      12.4 ps port skew,
                         43.5 ps slew            50.9 ps slew
DRC                      0 judged markers        0 judged markers
routing                  0 router violations     0 router violations
electrical               passes                  passes
IR drop VDD, VSS         1.40%, 1.46%            1.09%, 1.48%
synthesized cells        53,185                  54,052
placed cells             64,005                  64,763
SLVT share               passes                  9.2%
cell area                11,799 um2              11,899 um2
wire length              802,375 um              770,552 um
timed endpoints          81,794                  81,794
excepted endpoints       1,618                   1,618
power                    72.8 mW                 75.0 mW
=======================  ======================  ======================

Views
-----

``make compare-views`` against release 1.2 (signoff-24):

- The abstract is equal: 340 pins, their shapes and order, 642 obstruction
  rectangles and the size, no difference, so no obstruction differs. ``make
  check-abstract`` passes.
- The scan chain table lists 19,449 flip-flops in 16 chains of 1,215 or
  1,216, as in release 1.2, and every flip-flop moved in the order.
- The timing models of both modes at SS, TT and FF differ in nearly every
  table entry (62,068 of 77,941 at SS in function over 1 ps or 1%), as a new
  clock tree and period must; the largest differences are 443 ps at
  ``scan_out[15]``'s output table and 436 ps at ``ahb_hrdata[8]``'s output
  transition at FF. Four ``same_signal`` notes of constant ``detect_tdata``
  bits changed their grouping. The integration notes ("Release 1.3") give the
  range of the change by interface. Against flat timing of the routed block
  (``make check-timing-model``) 124 of the 132 entries are within 5 ps, and
  the check fails: ``root_tlast`` differs by 6.6 ps in setup at SS (6.3 at
  TT, 5.1 at FF) and by 5.8 ps in hold at SS, in function and in shift. Every
  other port is within 1.1 ps. The cause was not looked into.
- The constraints view carries the 833 ps period and bounds, and the
  reference registers of the port budgets are those of the new tree.
- The spare cell list holds 574 cells in 41 groups at new places.

The text views are committed in ``views/release-1.3/`` and equal the ones
that signoff-24 built (``rebuilt``, 11 of 11).

What failed or went unchecked
-----------------------------

- The status bench could not run on this netlist at first (above).
- Hold repair stays far above release 1.0's 479 cells, and five pairs miss
  the macro clock lead (above).
- The RTL check leaves 591 compare points to random cycles.
- The DRC deck ran on 164 of the die's 816 windows, as in every release.
- The macro clock test-mode bench, the macro clock workload run and nine of
  the main bench's runs were not run at 0.833 ns.
- No SoC top level read the views, and no test patterns were made.
