Release 1.1 (signoff-8 to signoff-12)
=====================================

Release 1.1 of ``dpm_scorer`` is the routed block of release 1.0 with the
functional ECO that fixes the power-up findings O-01 and O-02, and 560 spare
cells. signoff-12 is ``make signoff SIGNOFF_FLAGS=--release`` run as one
command in a clean clone of 482ccea with an empty ``build/``: it
built release 1.0's layout from the committed files, then the patched RTL's
synthesis, the patch, the ECO stage, equivalence, the feed points and the
views, and ran the whole sign-off command of release 1.1 and the project's
checks. It took 29 min 10 s on 15 cores and ended with exit status 0.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  rtl          7 of 7 items passed, 1156 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=53169 die_area_um2=78318
     core_area_um2=77097 cell_area_um2=11660 wire_length_um=7.9967e+05 power_mw=107.57
     period_ns=0.909 setup_slack_ns=0.051421 hold_slack_ns=0.003594 timed_endpoints=81774
     exceptions=15 excepted_endpoints=1618 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer_1_1: 32 passed; not applicable: antenna, levels

The same command then passed ``make eco-checks``, ``make eco-mutants``,
``make eco-checks-final``, ``make eco-check-abstract``, ``make
eco-check-timing-model`` and ``make eco-compare-views``. The pending list is
empty.

signoff-9 on 2cbd536 (29 min 9 s) and signoff-10 on 31cf498 (29 min 17 s)
were the same command, with the same verdict and the same layout, and CI
passed on both commits. Each of the next commits changed the patch builder
without changing its edit script (an unused function removed, then the
project's shared netlist and DEF readers in place of its own), which moved
the layout commit that the views name, so the views were written again and
the release run repeated.

CI (``.ci/run`` with no HOME, which calls ``make ci``) passed in a clean clone
of 482ccea in 9 min 30 s, of 31cf498 in 9 min 48 s and of 2cbd536 in 10 min 20 s.

signoff-8 was the same sign-off run with ``--record``, in the work tree at
f3b7049 on the layout of fbacef8, 21 min 12 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 1256 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=53169 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11660 wire_length_um=7.9967e+05 power_mw=107.57 period_ns=0.909
     setup_slack_ns=0.051421 hold_slack_ns=0.003594 timed_endpoints=81774 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer_1_1: 31 passed; not applicable: antenna, levels, record

The ECO
-------

``make eco-patch`` compared the patched RTL's netlist with release 1.0's
routed netlist and found exactly the planned registers changed:

.. code-block:: text

   changed register inputs 4
     u_config_sync.accepted$_DFFE_PP_/D
     u_config_sync.size_valid$_DFFE_PP_/D
     u_status_sync.pending_count[0]$_DFF_P_/D
     u_status_sync.pending_count[1]$_DFF_P_/D
   new registers 3
     u_config_sync.fabric_ready$_DFFE_PP_
     u_fabric_reset_core_sync.first_stage$_DFF_P_
     u_fabric_reset_core_sync.second_stage$_DFF_P_
   cells added 21
   cells removed 5
   routed nets touched 34

The ECO stage legalized the 21 cells and the 560 spare cells with every
other cell locked; three cells went more than 12 rows from their place, the
farthest 18.7 um, for want of free sites nearer. The routed patch had 44.8 ps
of setup slack and 8.1 ps of hold at the router's own timer, so release 1.0's
repair rounds had nothing to mend. The frozen check against release 1.0's
routed DEF, with the bounds that the patch plan set before the run:

=================  =========  ========
figure             bound      measured
=================  =========  ========
cells added        600        581
cells removed      5          5
cells resized      0          0
cells moved        0          0
nets rerouted      400        338
=================  =========  ========

Ports, pins, pin order, outline, placement and clock tree are kept, with the
exceptions that the configuration names: the 43 new sinks of the clock tree
(40 spare flip-flops and the patch's three registers) and the five removed
gates. The 581 added cells are the patch's 21 and the 560 spares. 338 nets
were rerouted, 135 of them nets that the patch and the spares touched or
made, the rest neighbours that the router moved to make room.

Equivalence
-----------

The sign-off command's equiv check proved the routed netlist equal, register
by register, to the resynthesized patched netlist. Its rtl check compared it
with the patched RTL and rests on 20,000 random cycles for 591 of 60,396
compare points, in release 1.1 as in release 1.0:

.. code-block:: text

   note: not a full proof: 591 of 60396 compare points rest on 20000 random cycles
     (u_combiner.apply_word[0], u_combiner.apply_word[10], u_combiner.apply_word[11] and 588 more)

``make eco-equivalence`` also proved the patched RTL equal to its netlist and
that netlist equal to the ECO's layout.

The first ECO layout of this round (eco-2) failed the equiv check on
``size_valid``: the patch builder had matched the new cone to a routed net
whose random words agreed by chance, the output of a wide AND that reads
zero on nearly every pattern. The builder now copies a net whose word carries
too few ones or zeros instead of matching it (eco-3, the released layout).

Against release 1.0
-------------------

=======================  ======================  ======================
class                    signoff-7 (1.0)         signoff-8 to -12 (1.1)
=======================  ======================  ======================
setup, SS                +51.5 ps                +51.4 ps
hold, worst corner       +3.6 ps                 +3.6 ps
DRC                      0 judged markers        0 judged markers
electrical               pass                    pass
IR drop VDD, VSS         1.56%, 2.28%            1.56%, 2.28%
synthesized cells        53,205                  53,169
placed cells             61,154                  61,730
cell area                11,597 um2              11,660 um2
power                    107.6 mW                107.6 mW
excepted endpoints       1,614 of 81,770         1,618 of 81,774
port skew                16.0 ps                 17.7 ps
wire length              798,512 um              799,671 um
=======================  ======================  ======================

The worst setup and hold paths are those of release 1.0. The four new
excepted endpoints are the new synchronizer's stages under the reset bound.
The DRC deck's markers that stock blocks also raise grew from 121,831 in 15
rules to 122,204 in 17, and none is judged.

Spare cells
-----------

560 spare cells in 40 groups, 0.9% of the placed cells:
``views/release-1.1/dpm_scorer_spare_cells.txt`` lists each with its place.
The spare flip-flops are not scanned (integration notes, "Spare cells").

Views
-----

The committed views of ``views/release-1.1/`` equal the ones that the run
rebuilt (``rebuilt``, 11 of 11). Against release 1.0's (``make
eco-compare-views``):

.. code-block:: text

   compare-views: lef EQUAL
   compare-views: scan EQUAL
   compare-views: 1866 differences (2 added, 1864 changed) over 1 ps or 1% of capacitance,
     84813 table entries compared; largest time difference -14.52 ps at pin fabric_rst_n
     arc from fabric_clk hold_rising   (func, SS)

The two added arcs are ``fabric_rst_n``'s setup and hold checks against
``core_clk``. Of the changed entries, those over 4 ps lie at ``fabric_rst_n``
(14.5 ps), ``ahb_hrdata[9]`` (14.3 ps), ``detect_tvalid`` (8.1 ps) and
``ahb_hrdata[10]`` (7.5 ps); 26 more ports move by 1 to 4 ps. ``make
eco-check-timing-model`` held every model to flat timing of the ECO's layout:
132 entries within 5 ps, the worst 1.3 ps at ``ahb_hrdata[19]``
(``runs/timing_model_1.1.rst``, against 1.2 ps in release 1.0). ``make eco-check-abstract`` passed.

The GDS is written with a fixed date in its library and structure records
(``scripts/gds_fixed_date.py``), so its sum repeats from build to build.
The sums that signoff-12 built:

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          109,088,016  28149c43e3fedcdb939f56adf78cbbc4da3abf49542a66bf437f580aef3bf20b
``dpm_scorer.v``            9,154,254    d23773043a9fb3e556557354e9fe5bfbab3c7853548c4f37470e99032fed57ab
``dpm_scorer_FF.spef``      61,856,884   d93743b2f8afc9cca14a71f00ffb2811af74ad6be1c4f848ae8ed7602413c457
``dpm_scorer_SS.spef``      61,856,736   460d9fa41e3d41ea5fac646249f671af909f2b27c9ecab48e9a1d50174b94639
``dpm_scorer_TT.spef``      61,856,787   8b2a4a3903d04a6d5da163f90d0ec84e1e4a0063a817796643cd15805378051f
==========================  ===========  ================================================================

The work tree, signoff-9 and signoff-10 built the same GDS, netlist, DEF and
parasitics, byte for byte, so these sums repeat.

Decisions on the way
--------------------

- The first form of the patch cleared the handshakes while the core saw the
  fabric reset pin low, whatever the core reset did. The testbench's run
  ``fabric_reset`` then failed: a start held across a fabric reset was
  refused and lost ("the start held across a fabric reset was lost"), where
  the interface specification lets it take effect. The clears now act only
  while both resets are seen, and every bench run passes.
- The sign-off command's mutant draw on release 1.1 fell on no line of the
  patch. A trial configuration that kept every unchanged module out of the
  draw put the draw on the changed modules, but caught only 25 of 30 over
  all modules (83.3%, against the bar of 85%), on survivors in old logic of
  ``config_sync`` and ``status_sync`` that the locked bench cannot reach. It
  was not adopted; the patch's own mutants run in ``make eco-mutants``
  instead, and the eleven that the power-up tests leave were each run through
  the sign-off bench's twelve runs, which caught F3 and V5.
- eco-1 to eco-3 are in the run table. The release run was repeated three
  times on the same layout (signoff-9 on 2cbd536, signoff-10 on 31cf498,
  signoff-12 on 482ccea), each time because a change to the patch builder that
  left its edit script as it was moved the layout commit that the views name.

Not checked
-----------

The views were not read by an SoC top level. The DRC deck ran on 164 of the
die's 816 windows. The new flip-flops and the spare flip-flops are outside the
scan chains, and no test patterns exist. The reading review worked the first
two forms of the patch; the final form's same-cycle clear of the size check
was checked with the review's own case for it and with the tests, not by a
second review in full. The status and overlap tests run on the RTL; only the
start test also runs on the routed netlist.
