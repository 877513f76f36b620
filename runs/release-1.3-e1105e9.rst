Release 1.3 as first released, e1105e9 (signoff-21 to signoff-27)
==================================================================

This is the record of release 1.3 as commit e1105e9, whose clock tree step
fed the macro clock gates from the finished register tree. Release 1.3 was
released again as aab7815 from the layout of f7b456c, whose tree builder builds the
macro clock gates' branches (release-1.3-aab7815.rst), and then from the
layout of 4dd7e65 (release-1.3-5a57dd4.rst), and from the
mended status crossing (release-1.3.rst). The figures below are of the
layout of 21e0a73.

Release 1.3 of ``dpm_scorer`` is the 1.2 GHz speed grade of release 1.2: the
same RTL, outline, pins and macro places, with the core clock at 0.833 ns, a
clock tree built with a skew bound of 15 ps, and a buffer beside the pin of
every input whose first load stands more than 20 um away. Release 1.3 is
commit e1105e9. signoff-26 is ``make signoff SIGNOFF_FLAGS=--release`` as one
command in a clean clone of e1105e9 with an empty ``build/``, placed beside the
locked files. It built the layout from RTL, equivalence, the feed points and
the views, ran the whole sign-off command of release 1.3 and the project's
checks, and ended with exit status 0 after 1 h 41 min 21 s. The sign-off command's
part ended with

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  routing      5 of 5 items passed, 1453 s
   PASS  power        4 of 4 items passed, 2318 s
   PASS  rtl          7 of 7 items passed, 2523 s
   PASS  ir           2 of 2 items passed, 2772 s
   PASS  drc          3 of 3 items passed, 2843 s
   PASS  mutants      2 of 2 items passed, 2907 s
   PASS  clocks       16 of 16 items passed, 3326 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 326 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11899 wire_length_um=7.7057e+05 power_mw=75.012 period_ns=0.833
     setup_slack_ns=0.013684 hold_slack_ns=0.003992 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

The pending list held the project's own rows of the hold cells, the macro
clock leads and CI, none a check of the sign-off command. Every project check
that followed passed: ``make power-split``, ``make checks-final`` (SLVT 9.17%,
the scan shift through all 16 chains), the power-up benches on the RTL and
the routed netlist (23, 20 and 14 cases; 69, 80 and 56 runs), ``make
eco-mutants`` (30: 21 caught, one by an assertion alone, 8 argued), the five
macro clock targets (0 excess edges on every pair; 36 mutants, 35 caught, T9
argued), ``make check-abstract``, ``make check-timing-model`` (132 of 132
entries within 5 ps), ``make compare-views``, and the benches at the new clock
ratio (``RATIO-1.3: PASS, 10 checks, 82 runs``; ``RATIO-1.3-NETLIST: PASS, 7
checks, 236 runs``). The run shared the machine with CI for its first half
hour. CI (``.ci/run`` with no HOME) passed in a clean clone of e1105e9 in
29 min 45 s.

signoff-26 rebuilt signoff-25's layout: the netlist and the views' three
parasitics files are equal byte for byte, the sign-off command's parasitics
differ only in their date line, and the GDS differs only in its date records
(with the dates fixed by ``scripts/gds_fixed_date.py`` both give
da5682ba31e63dd2a4a7...).

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          107,202,618  898de0e442dd7a2e5734f0a2e9915c7766a49b21201b82da940791dd51c0ead9
``dpm_scorer.v``            9,509,227    0f36839f7cd92cc22c8020bcb3574f03cc8d0002091b49eac5e7261205404f79
``dpm_scorer_SS.spef``      61,811,335   e9a56d4be64e9a1d20f8cc477da8deb65494da041051c1760cc7e281498d9b32
``dpm_scorer_TT.spef``      61,811,424   dcc6283010410ed8dbbe026552d4890124048fd6b22a0a37e7beaba59e7d2171
``dpm_scorer_FF.spef``      61,811,470   ed5a9cbbe18fa4651fc44a47c95b2782261ee516b76c4435bc194f7ad601ffde
==========================  ===========  ================================================================

The clock record below is of signoff-25, whose parasitics and netlist are
signoff-26's; the power split is the same in both runs.

Port buffers
------------

The first release run of release 1.3 (signoff-24, 878d421) passed the sign-off
command but failed the project's timing model check, so it ended with exit
status 2. The models of ``root_tlast`` were 6.6 ps off flat timing in setup
and 5.8 ps in hold at SS, against the 5 ps allowed. The port drove 15 fF: repair
had replaced its buffer by one 99 um from the pin, and a Liberty pin carries
one capacitance and no wire, so the driver's delay into the lumped load
differed from its delay into the wire. ``part_tlast`` (13 fF) was 3.1 ps off.
The ECO now gives an input a buffer beside its pin wherever its first load
stands more than 20 um from the pin (21e0a73). It added buffers at six ports:
``part_tdata[2]``, ``part_tdata[11]``, ``part_tlast``, ``part_tuser``,
``root_tlast`` and ``scan_en``. Every port's model then agrees with flat
timing within 1.1 ps (``make check-timing-model``, 132 of 132 entries).

The rule changes only the ECO, but the layout's inputs stamp covers every flow
file, so the layout was built again from synthesis. The ECO's first timing
report on the routed database (setup +22.7 ps, hold -5.0 ps before repair)
read as it did on the routed database of 8b472ba. The added buffers cost those ports 27 to 34 ps of
setup slack at SS in flat timing (``root_tlast`` 476.6 to 442.9 ps counted
from the clock pin, ``part_tlast`` 431.2 to 400.4), since a BUFx2 now drives
the wire to the old first load, and they gain as much hold slack. The models'
first entries at these ports move by up to 59 ps at SS (setup up, hold down).
The worst path of the block stays ``detect_tready`` to the detection FIFO,
now +13.7 ps in place of +15.0 ps, as the ECO's repair rounds took slightly
different choices after the new buffers.

signoff-25 was ``make signoff SIGNOFF_FLAGS=--record`` in the work tree,
started at f977022, on the layout of 21e0a73. It recorded the figures of
``runs/signoff.csv`` and every project check passed, in 75 min:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  slack        36 of 36 items passed, 704 s
   PASS  routing      5 of 5 items passed, 2008 s
   PASS  rtl          7 of 7 items passed, 2250 s
   PASS  power        4 of 4 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  ir           2 of 2 items passed, 2628 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 242 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11899 wire_length_um=7.7057e+05 power_mw=75.012 period_ns=0.833
     setup_slack_ns=0.013684 hold_slack_ns=0.003992 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 30 passed; not applicable: frozen, antenna, levels, record

signoff-21 (5b72377) and signoff-24 (878d421) signed off the layout of
8b472ba, without the six port buffers, with the same verdict; their figures
are in runs.rst.

Worst paths and clocks
----------------------

The worst setup path at 0.833 ns, the path of the worst slack, is an input
path: ``detect_tready`` (500 ps budget) to ``u_combiner.u_fifo.full``, +13.7
ps at SS, captured at 311.9 ps. The MAC array follows (``make clock-record``
on signoff-25's parasitics; launch is the late arrival at the launching
register, capture the early one at the capturing register, both with 5% OCV,
before the 15.1 ps of common-path pessimism that the timer removes):

=======================================  ==================================  =====  ======  =======  =====
start                                    end                                 slack  launch  capture  skew
=======================================  ==================================  =====  ======  =======  =====
``detect_tready``                        ``u_combiner.u_fifo.full``          13.9   port    311.9    -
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

The timer of ``make clock-record`` reads the worst path 0.2 ps above the
sign-off command (on signoff-21's layout it read 1.2 ps below). The leads,
the ten paths and their arrivals equal those of signoff-21's layout to the
tenth of a ps; only the first path's slack moved. The operand registers' gated branch (514 registers) still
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
hold repair, spare cells aside): 2,453 in release 1.3 against 2,966 in
release 1.2's netlist. Release 1.2's record gave 2,255, which counted the
``HB`` cells alone. Release 1.0's layout held 479.

Power
-----

``make power-split`` on signoff-25, in mW:

=====================================  ============  ============
part                                   release 1.2   release 1.3
                                       (signoff-16)  (signoff-25)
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
                         (signoff-16)            (signoff-25)
=======================  ======================  ======================
core period              0.909 ns                0.833 ns
setup, SS                +30.8 ps                +13.7 ps
hold, worst              +5.6 ps (shift, FF)     +4.0 ps (shift, FF)
hold cells               2,966                   2,453
clocks                   18.7 ps port skew,      12.4 ps port skew,
                         43.5 ps slew            50.9 ps slew, 34.4 ps
                                                 skew
DRC                      0 judged markers        0 judged markers
routing                  0 router violations     0 router violations
electrical               passes                  passes
IR drop VDD, VSS         1.40%, 1.46%            1.09%, 1.48%
synthesized cells        53,185                  54,052
placed cells             64,005                  64,768
SLVT share               passes                  9.2%
cell area                11,799 um2              11,899 um2
wire length              802,375 um              770,575 um
timed endpoints          81,794                  81,794
excepted endpoints       1,618                   1,618
power                    72.8 mW                 75.0 mW
=======================  ======================  ======================

Views
-----

``make compare-views`` against release 1.2 (signoff-25):

- The abstract is equal: 340 pins, their shapes and order, 642 obstruction
  rectangles and the size, no difference, so no obstruction differs. ``make
  check-abstract`` passes.
- The scan chain table lists 19,449 flip-flops in 16 chains of 1,215 or
  1,216, as in release 1.2, and 19,348 of them stand at a new position.
- The timing models of both modes at SS, TT and FF differ in nearly every
  table entry (62,038 of 77,941 at SS in function over 1 ps or 1%), as a new
  clock tree and period must; the largest differences are 443 ps at
  ``scan_out[15]``'s output table and 436 ps at ``ahb_hrdata[8]``'s output
  transition at FF. Four ``same_signal`` notes of constant ``detect_tdata``
  bits changed their grouping. The integration notes ("Release 1.3") give the
  range of the change by interface. Against flat timing of the routed block
  (``make check-timing-model``) all 132 entries are within 5 ps, the largest
  difference 1.1 ps at ``ahb_hrdata[19]``'s clock-to-output at SS.
- The constraints view carries the 833 ps period and bounds, and the
  reference registers of the port budgets are those of the new tree.
- The spare cell list holds 574 cells in 41 groups at new places.

The text views are committed in ``views/release-1.3/`` from the layout of
21e0a73 (f977022) and equal the ones that signoff-25 and signoff-26 built
(``rebuilt``, 11 of 11).

What failed or went unchecked
-----------------------------

- signoff-24, the first release run, failed the timing model check
  (above).
- Hold repair stays far above release 1.0's 479 cells, and nine of the
  fourteen macros miss the macro clock lead (above).
- The port buffers at six inputs cost those ports 27 to 34 ps of setup slack
  at SS; a stronger buffer was not tried.
- The RTL check leaves 591 compare points to random cycles.
- The DRC deck ran on 164 of the die's 816 windows, as in every release.
- The mutants of release 1.1's patch and of the macro clock gating were not
  run again against the benches at 0.833 ns that were added in ac7cf0c.
- Releases 1.0, 1.1 and 1.2 were signed off again beside release 1.3's first
  runs (signoff-20, -22, -23), not ahead of them, and signoff-20's clone of
  release 1.0 stood apart from the locked files. signoff-27 signed release 1.0
  off again with the lock check after signoff-26 (runs.rst).
- No SoC top level read the views, and no test patterns were made.
