Tychy-DPM detection scorer: integration notes
=============================================

``dpm_scorer`` is placed once for each roof camera, four times in the SoC. It
is one flat ASAP7 block in the shape of an L, and the camera's HOG extraction
block fills the missing upper-right quarter, so that the two feature streams
cross only the two edges of the notch. The ports and registers are given in
the interface specification.

These notes describe release 1.2, a new implementation with gated macro
clocks ("Release 1.2" below), and its 1.2 GHz speed grade, release 1.3
("Release 1.3" below), and where its figures are not given, release
1.1, a functional ECO on the routed block of release 1.0 that removes release
1.0's two power-up rules ("Release 1.1"). Each figure names the run that produced it. signoff-6 is the whole
run of the sign-off command on release 1.0's layout, built from 6887d66 by
``make signoff`` in a clean checkout; the clock figures are taken on that
layout with the parasitics that signoff-6 extracted. The ECO keeps the
outline, the pins and their order, the placement of release 1.0's cells and
its clock tree, as the sign-off command's frozen check shows, so those
figures hold for release 1.1. Figures of release 1.1 name signoff-12.

Outline and keep-outs
---------------------

The outline is a rectangle of aspect 1.4:1 with its upper-right quarter
removed. It is fixed for hand-off, and its figures stand in the flow's
settings.

=========================  ======================
item                       value
=========================  ======================
bounding rectangle         331.128 x 236.520 um
notch corner               (165.564, 118.260) um
area of the L              58,739 um2
core margin inside the L   1.08 um
signal layers              M1 to M7
supply layers              M8 and M9
=========================  ======================

The notch belongs to the HOG block. The abstract ``dpm_scorer.lef`` is a
``CLASS BLOCK`` macro whose ``SIZE`` is the bounding rectangle, and because the
kit's technology LEF defines no overlap layer, the L is expressed by the
obstructions alone. They cover the device layers and M1 to M7 over the whole
L and leave the notch free on every layer. On the layer of each signal pin
the obstruction opens a window from the pin out to its edge, 72 nm wider than
the pin on each side (the kit's spacing to wide metal on M4 to M7). M8, M9 and
the pad layer carry no obstruction, since their only shapes are the supply
straps, which are pins.

The SoC must treat the notch as follows:

- Place the HOG block in the notch. A placer that checks blocks by their
  ``SIZE`` rectangles sees the two blocks overlap, and that overlap must be
  allowed for this pair of instances only.
- Keep its own standard cells out of the notch only where the HOG block's
  abstract asks for it. The scorer's abstract puts no blockage there.
- Route the feature streams to the pins on the notch edges on the pins' own
  layers, from inside the notch.
- Route over the block on M8 and M9 only between the supply straps.

Pins
----

Every signal pin is a rectangle 384 nm deep, 24 nm wide on M4 and M5 and 32 nm
wide on M6 and M7, and neighbouring pins of a bus alternate between the two
layers given. The table gives the pins by interface in signoff-6, printed by
``scripts/pin_table.py`` from the routed DEF. The exact shapes are those of the
abstract, which is committed as ``views/dpm_scorer.lef``.

==============  ====  =================  =========  ===========================  ====================
interface       pins  edge               layers     centres along the edge (um)  inside the edge (nm)
==============  ====  =================  =========  ===========================  ====================
detections      67    bottom             M5 and M7  5.340 to 47.388              0
clocks, resets  4     bottom             M5 and M7  48.016 to 49.932             0
scan, test      34    bottom             M5 and M7  50.576 to 122.172            0
AHB-Lite        97    bottom             M5 and M7  122.832 to 285.200           0
root stream     68    notch, horizontal  M5 and M7  171.708 to 325.008           0
part stream     68    notch, vertical    M4 and M6  124.044 to 229.648           0
==============  ====  =================  =========  ===========================  ====================

The bottom edge's pins keep to the four stretches between the macro pairs
(5.0 to 67.6, 118.2 to 140.3, 190.9 to 212.9 and 263.5 to 285.5 um), where
rows reach the edge, so that each input's buffer stands beside its pin.
Each input's first cell stands within 20 um of its pin.

Along the bottom edge the order from left to right is ``detect_tdata``, the
other detection pins, ``core_clk``, ``core_rst_n``, ``fabric_clk``,
``fabric_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` and
the AHB-Lite pins. The part stream runs upwards along the notch's vertical
edge and the root stream rightwards along its horizontal edge, each with
``tdata`` first, then ``tlast``, ``tready``, ``tuser`` and ``tvalid``.

The notch pins end on the notch edges. While the block is routed they stand
96 nm inside the die, because the router takes the notch for an obstruction,
and once it is routed each pin and its metal are carried out to the edge, so
that a wire from the notch meets them at the boundary.

Clocks
------

``core_clk`` and ``fabric_clk`` are asynchronous in function, and each drives
its own tree from its pin. The interface specification limits their periods
in function. The SoC's clock jitter must fit within the uncertainty that the
block was closed with.

============  ===============  ============  =================  ================
clock         function         shift         setup uncertainty  hold uncertainty
============  ===============  ============  =================  ================
core_clk      0.909 ns         10 ns         25 ps              8 ps
fabric_clk    2.5 ns           10 ns         75 ps              8 ps
============  ===============  ============  =================  ================

The insertion delay is the mean arrival of the clock at all the block's
registers, and the port budgets count from it. The port registers are those
that a data port reaches or is reached from through logic alone: 636 on the
core clock and 788 on the fabric clock. Each arrival is midway between the
early and the late one, with 5% derate on cells and nets. The figures are of
signoff-6, in function, measured by ``scripts/clock_figures.tcl``.

============  ======  ==============  ====================  ======  ====================
clock         corner  insertion (ps)  port registers (ps)   spread  largest offset from
                                                            (ps)    the insertion (ps)
============  ======  ==============  ====================  ======  ====================
core_clk      SS      301.4           289.2 to 317.5        28.3    16.1
core_clk      FF      187.2           175.1 to 203.7        28.6    16.5
fabric_clk    SS      321.1           316.0 to 327.1        11.1    5.9
fabric_clk    FF      193.7           185.2 to 198.9        13.7    8.6
============  ======  ==============  ====================  ======  ====================

In shift both clock pins must be driven from one tester clock, at 100 MHz or
less. Scan chain 0 passes from the fabric clock to the core clock once, through
``scan_lockup_0``, a ``DLLx1`` latch clocked by ``fabric_clk`` and transparent
while it is low. The latch opens half a period after the fabric edge that
launches the bit and closes at the next fabric edge, so its output changes
only half a period away from every clock edge, and the first core flop behind
it has half a period of margin on each side. The skew that it tolerates
between the two clock pins is therefore half the shift period less the latch's
delay, the flop's setup or hold time, the uncertainty and the difference
between the two trees at those two registers. The table gives the slack of
that hop in shift at each corner in signoff-6, which is the skew that the pins
may add.

======  ============================  ============================
corner  core_clk pin early by up to   core_clk pin late by up to
======  ============================  ============================
SS      4.83 ns                       5.01 ns
FF      4.90 ns                       4.99 ns
======  ============================  ============================

Resets
------

Each reset pin is active low and is synchronized in its own domain by two
flip-flops, for assertion and release alike. It must be held low for at least
three cycles of its running clock, and the clocks must run during reset.
Apart from power-up, below, no release needs to be timed against the clock or
against the other reset. Edge
1 below is the first rising edge of the domain's clock that samples the pin at
its new level, and the interface specification ("Resets") gives every port's
response.

================  ======  ===========  ================================  ================================
pin               domain  minimum low  alone it                          first answer after release
================  ======  ===========  ================================  ================================
``core_rst_n``    core    3 cycles,    stops the stripe, empties the     At edge 3 ``detect_tvalid`` rises
                          2.73 ns      pipeline and the detection FIFO,  with an aborted end-of-stripe
                                       holds ``part_tready``,            beat of count 0. The stream
                                       ``root_tready`` and               inputs accept beats from the
                                       ``detect_tvalid`` low and         cycle after a start is accepted.
                                       refuses starts and commits. The
                                       fabric registers and the
                                       memories are kept.
``fabric_rst_n``  fabric  3 cycles,    returns the configuration         Address phases sampled from edge
                          7.5 ns       registers to their defaults and   3 on are served. Every selected
                                       answers every transfer with the   transfer before them gets the
                                       two-cycle ERROR. A running        two-cycle ERROR.
                                       stripe finishes.
================  ======  ===========  ================================  ================================

At power-up both pins must be low while both clocks run, for three cycles of
each clock at least, counted from the time that both clocks run. They may
then rise in either order and at any phase, and no other rule applies: a
power-on, watchdog or software reset may drive either pin. Every control
output is known from the fourth rising edge of its clock. While the core sees
both pins low, it empties its side of the status handshake and refuses starts
until it has seen ``fabric_rst_n`` high, so nothing that the fabric registers
held before their reset reaches ``STATUS``, ``LAST_COUNT`` or ``LAST_STALLS``
or starts a stripe. The order decides only whether the core's aborted
end-of-stripe beat is counted in ``STATUS``:

==============================================  ===================================
release order at power-up                       ``STATUS`` after the fabric reset
==============================================  ===================================
``core_rst_n`` at or after ``fabric_rst_n``     one stripe ended, bit 4 set
``core_rst_n`` 10 ns or more earlier            0 if ``fabric_rst_n`` stays low
                                                17.5 ns or more, else either
``core_rst_n`` less than 10 ns earlier          either
==============================================  ===================================

A reset of one domain alone at any later time behaves as in release 1.0. When
both resets overlap later, the core behaves as at power-up. The power-up
tests of release 1.1 (``make eco-checks``) force the worst contents of the
handshake and of the fabric's start registers, release the pins in both
orders at several phases, and read the ports.

In ``test_mode`` the second flip-flop of each synchronizer takes the pin
directly, so the internal reset follows the pin one edge later.

Scan
----

Every functional flip-flop of the block is a scan flip-flop: 19,446 in 16
chains in releases 1.0 and 1.1, and 19,455 in releases 1.2 and 1.3, whose
chains are of 1,215 or 1,216 (``views/release-1.2/dpm_scorer_scan_chains.txt``
and ``views/release-1.3/dpm_scorer_scan_chains.txt``). In
signoff-6 the chain lengths differ by one flop at most, 0.08% of their mean
of 1,215.4, by the flow's chain report after the clock tree. The scan
flip-flop has an inverting output only, so a chain of odd length inverts.
``views/dpm_scorer_scan_chains.txt`` lists every chain in shift order; release
1.1 leaves the chains as they were. The three flip-flops that release 1.1 adds
(``u_fabric_reset_core_sync`` and ``u_config_sync.fabric_ready``) and the
spare flip-flops stand outside the chains, because the ECO keeps the chains
and the clock tree of release 1.0.

==============================  ==========================  =====  =================================  ============
chains                          ports                       flops  clocks                             ``scan_out``
==============================  ==========================  =====  =================================  ============
0                               ``scan_in[0]``,             1,215  802 on ``fabric_clk``, then        inverted
                                ``scan_out[0]``                    ``scan_lockup_0``, then 413 on
                                                                   ``core_clk``
1, 3, 4, 6, 8, 9, 11, 12, 14    ``scan_in[i]``,             1,215  ``core_clk``                       inverted
                                ``scan_out[i]``
2, 5, 7, 10, 13, 15             ``scan_in[i]``,             1,216  ``core_clk``                       not inverted
                                ``scan_out[i]``
==============================  ==========================  =====  =================================  ============

The test controller drives the block as follows:

- In function, ``scan_en`` and ``test_mode`` must be held low. ``scan_in`` may
  be tied low, and ``scan_out`` carries the last flop of each chain and may be
  left open.
- In shift, ``test_mode`` and ``scan_en`` are high, both resets are high, and
  both clocks are pulsed from one tester clock at 100 MHz or less. 1,216 shift
  cycles load and unload every chain.
- For capture, ``scan_en`` falls while ``test_mode`` stays high.

Spare cells
-----------

Release 1.1 places 40 groups of spare cells, 560 cells in all, for later
metal-only changes: a group in each 33 um square of the core where a datapath
unit has 100 cells or more, and one beside each control unit (``ahb_slave``,
``config_registers``, ``config_sync``, ``filter_load_sync``, ``status_sync``
and ``sequencer``). ``views/release-1.1/dpm_scorer_spare_cells.txt`` lists
every spare cell with its place and group.

=================  ===============================  =========
kind               cell                             per group
=================  ===============================  =========
inverter           ``INVx1_ASAP7_75t_L``            2
buffer             ``BUFx2_ASAP7_75t_L``            1
NAND2              ``NAND2x1_ASAP7_75t_L``          2
NOR2               ``NOR2x1_ASAP7_75t_L``           2
AOI21, OAI21       ``AOI21x1``, ``OAI21x1``         1 each
XOR2               ``XOR2x1_ASAP7_75t_L``           1
multiplexer        ``AO22x1_ASAP7_75t_L``           1
flip-flop          ``DFFASRHQNx1_ASAP7_75t_L``      1
tie cells          ``TIELOx1``, ``TIEHIx1``         1 each
=================  ===============================  =========

Every input is tied through the group's tie cells (the flip-flop's set and
reset high, its clock and data low) and every output is open. The kit has no
two-input multiplexer, so the AO22 serves with an inverter of the group on its
select. A metal-only change cuts the spare's input from its tie net, joins
the inputs and the output to the nets of the change, and reroutes those nets;
a flip-flop that is used takes the clock from a leaf net of the tree nearby,
and stays out of the scan chains.

Power
-----

The block has one supply, ``VDD``, and ``VSS``. Both are pins on M9 straps
that run upwards across the L, with M8 straps below them that the abstract
also offers. Each strap is 1.6 um wide, and the straps of each net are 12 um
apart, so that ``VDD`` and ``VSS`` alternate every 6 um. Under the straps the
grid has M7 straps 0.544 um wide that join M6 to M8, M5 and M6 straps, and M1
and M2 rails.

=======  ======  =========  ===============================
pin      layers  M9 straps  centres of the M9 straps (um)
=======  ======  =========  ===============================
``VDD``  M9, M8  27         x = 9.08 to 321.08
``VSS``  M9, M8  28         x = 3.08 to 327.08
=======  ======  =========  ===============================

The static drop analysis assumes the SoC's bumps in an array of 50 um pitch
for each rail, the rails offset by half a pitch, with pads 16 um wide. The
first ``VDD`` bump stands at (25, 25) um and the first ``VSS`` bump at
(50, 25) um, which puts 23 ``VDD`` and 21 ``VSS`` bumps over the L. Each
rail is fed at three points on every strap of its net under each pad, 99
points for ``VDD`` and 75 for ``VSS``. The points are listed in
``signoff/power_sources.toml``, which ``scripts/power_sources.py`` generates
from the routed DEF. Every SRAM is taken to draw 3.5 mW, and the standard cells
draw the power of the testbench's workload run. The block's power on the
workload was 107.6 mW in signoff-6.

The specification allows 3% of VDD of static drop on each rail. The block's
own drop from the feed points in signoff-6 was 1.56% on ``VDD`` (10.9 mV at
0.7 V) and 2.28% on ``VSS`` (16.0 mV). Drops add, so for a rail held to 3%
from package to cell, the SoC's grid above M9, its bumps and the package may
drop at most the remaining 1.44% (10.1 mV) on ``VDD`` and 0.72% (5.0 mV) on
``VSS`` at those feed points. A bump array other than the one assumed changes
the block's drop, which must then be analysed again.

Port budgets
------------

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_R``. The delays count
from the mean arrival of the port's clock at the block's registers, which is
the insertion delay in the clock table. An input delay is the time that the
SoC's path may take to bring data to the pin after that arrival, and an output
delay is the part of the period that the SoC keeps for its path from the pin
to its own register. Every port's minimum delay is 0 ps.

====================================  ==========  ============  ============  ======
ports                                 clock       function      shift         load
====================================  ==========  ============  ============  ======
``part_t*``, ``root_t*``              core_clk    320 ps        320 ps        4 fF
``detect_t*``                         core_clk    500 ps        500 ps        10 fF
``ahb_h*``                            fabric_clk  1.25 ns       1.25 ns       6 fF
``scan_in``, ``scan_out``             core_clk    asynchronous  2.5 ns        4 fF
``core_rst_n``, ``fabric_rst_n``      none        asynchronous  held high
``scan_en``, ``test_mode``            none        held low      held high
====================================  ==========  ============  ============  ======

The loads apply to outputs. In function ``scan_in`` and ``scan_out`` and the
reset pins are bounded inside the block at one core period, as asynchronous
pins.

Views
-----

``make views`` writes every view from the routed layout into ``build/views/``,
and ``make views-commit`` copies the text views into ``views/``. Each view
names the layout's commit in its header.

==========================  ======================================  =========
view                        file                                    committed
==========================  ======================================  =========
abstract                    ``dpm_scorer.lef``                      yes
timing models               ``dpm_scorer_MODE_CORNER.lib``, modes   yes
                            ``func`` and ``shift``, corners SS,
                            TT and FF
constraints                 ``dpm_scorer_func.sdc``,                yes
                            ``dpm_scorer_shift.sdc``
scan chains                 ``dpm_scorer_scan_chains.txt``          yes
parasitics                  ``dpm_scorer_SS.spef``, ``_TT``,        no
                            ``_FF``
layout                      ``dpm_scorer.gds``                      no
netlist                     ``dpm_scorer.v``                        no
checksums                   ``dpm_scorer.sums``                     no
==========================  ======================================  =========

Each timing model is written with one corner loaded, and its header gives the
mean clock arrival at the block's registers. The ``func`` models stand in for
the block in function, with ``scan_en`` and ``test_mode`` low; the ``shift``
models and the ``shift`` constraints time scan shift at the top. ``make
check-timing-model`` times every model against the routed block with its
parasitics and the same constraints, by port group, and fails past 5 ps or 5%
of pin capacitance; ``make check-abstract`` fails on an obstruction in the
notch, a pin off its edge or a signal pin above M7. The constraints are those of the
block's sign-off, with the port budgets tied to this layout's clock tree.

Release 1.1
-----------

Release 1.1 changes the RTL of ``config_sync``, ``status_sync`` and the top
level (specification, "RTL freeze") and adds the spare cells, as an ECO on
release 1.0's routed database. Its views are in ``views/release-1.1/``,
written by ``make eco-views`` from the ECO's layout; ``views/`` keeps those
of release 1.0. Against release 1.0 (``make eco-compare-views``):

==================  ==================================================================
view                difference
==================  ==================================================================
abstract            none: pins, their shapes and order, obstructions and size are equal
scan chains         none
timing models       ``fabric_rst_n`` gains setup and hold checks against ``core_clk``
                    for its new synchronizer, and its checks against ``fabric_clk``
                    move by up to 14.5 ps. The arcs of 29 other ports move by 1 to
                    14.3 ps, the most at ``ahb_hrdata[9]`` (14.3 ps),
                    ``detect_tvalid`` (8.1 ps) and ``ahb_hrdata[10]`` (7.5 ps), and
                    every other by 4 ps or less, because the router redid nets near
                    the new cells along the bottom edge
constraints         the reset bound also ends on the new synchronizer
spare cells         a new view
==================  ==================================================================

The SoC must therefore:

- take the new timing models, netlist, GDS and parasitics, and time the top
  level again with them;
- drop release 1.0's power-up rules (a fabric reset of 20 cycles, and
  ``core_rst_n`` never rising before ``fabric_rst_n``);
- keep both reset pins low at power-up while both clocks run, as before.

The abstract is unchanged, so the top level's floorplan, pin access and
routing need no change.

Release 1.2
-----------

Release 1.2 is a new implementation of the block, from RTL to GDS, with the
outline, notch, pins, pin order, layers and grid of release 1.1, so that it
drops into the same place. Its RTL carries release 1.1's patch and a clock
gate on each macro pair (macro clock gating), and it was laid out anew, so
every functional flip-flop, the three that release 1.1 added included, is on
a scan chain. Its views are in ``views/release-1.2/``, from the layout of
1810891 (below). Against release 1.1:

==================  ==================================================================
view                difference
==================  ==================================================================
abstract            none: 340 pins, their shapes and order, 642 obstruction
                    rectangles and the size are equal
scan chains         19,455 flip-flops in 16 chains of 1,215 or 1,216; the three
                    flip-flops of release 1.1's patch and the six of the wider
                    pending count of the status handshake are added, and the
                    order of every chain is new, so test patterns must be made
                    again
timing models       every port's arcs change with the new layout and clock tree;
                    the arcs and pin capacitances must be reloaded, and the models
                    were checked against flat timing of this layout (``make
                    check-timing-model``)
constraints         unchanged in content; the macro clock gates are inside the block
spare cells         560 cells in 40 groups, at new places
==================  ==================================================================

The timing models move at every port. The table gives the range of the
change at the first point of each table (smallest transition and load), in
function, from ``make compare-views`` of signoff-16's views, those of
2d90192; a positive change is a larger hold or setup requirement or a later
output.

====================  ======================  ======================  ======================
ports                 hold at FF (ps)         setup at SS (ps)        clock to output at SS
====================  ======================  ======================  ======================
``part_t*`` inputs    -9.5 to +67.9           -103.4 to +98.1         -
``root_t*`` inputs    -9.1 to +54.5           -148.4 to +38.4         -
``detect_tready``     +3.9 to +6.0            +13.3 to +30.9          -
``detect_t*``         -                       -                       -14.0 to +72.5
outputs
``ahb_h*`` inputs     -37.6 to +38.0          -289.6 to +48.8         -
``ahb_h*`` outputs    -                       -                       -173.9 to +96.1
reset pins            -26.6 to -16.2          -104.5 to -57.9         -
====================  ======================  ======================  ======================

The stream inputs from the HOG block ask for up to 68 ps more hold at the
fast corner than release 1.1's models did, so the notch interface must be
timed again at the top level with these models.

Release 1.2's views of 80cb1b1 come from a new layout, that of 1810891,
made by its own flow from its sources in ``releases/1.2/``, which carry the
same mend of the status crossing as release 1.3 ("Known limits"). A top level
that took the views of 2d90192 must take these and time the block again.
Against the functional models of 2d90192 the first entries
move as follows (``scripts/model_first_entries.py``, the model of 2d90192
first, at FF for hold and at SS for setup and clock to output). Reset pins
aside, which a top level bounds without a hold check ("Known limits"), the
largest hold asked at the ports at FF falls from 169 ps to 164 ps, both at
the AHB ports, and is 158 ps at the stream inputs.

====================  ======================  ======================  ======================
ports                 hold at FF (ps)         setup at SS (ps)        clock to output at SS
====================  ======================  ======================  ======================
``part_t*`` inputs    -74.7 to +21.4          -75.9 to +129.1         -
``root_t*`` inputs    -49.1 to +10.2          -34.3 to +108.9         -
``part_tready``,      -                       -                       -131.0 to -25.2
``root_tready``
``detect_tready``     -14.3                   +50.2                   -
``detect_t*``         -                       -                       -92.4 to -5.4
outputs
``ahb_h*`` ports      -62.5 to +33.8          -79.8 to +226.0         -37.4 to +153.8
reset pins            -44.4 to -32.5          +50.6 to +56.0          -
====================  ======================  ======================  ======================

The abstract equals that of 2d90192 apart from the line that names the
layout. The scan chain table holds six flip-flops more, in a new order in
which only chain 0's ``scan_out`` is inverted (seven chains before), and the
spare cell list holds 560 cells in 40 groups at new places (574 in 41). The
models agree with flat timing of the routed block within 1.1 ps at
every port (``make check-timing-model`` in signoff-36).

What changes for the SoC:

- The fourteen macros are clocked only at the edges at which they are
  accessed, which is invisible at the ports. In test mode and in scan shift
  (``test_mode`` or ``scan_en`` high) they take every edge, as before.
- The block's power on the sign-off workload is 72.33 mW (signoff-34),
  against 107.6 mW in release 1.1: the macros 58.89 mW (49.0 of them the
  specification's fixed 3.5 mW a macro), sequential cells 6.58, combinational
  3.37 and the clock tree 3.49 mW, with 1.96 mW of leakage among them. The
  static drop on VDD and VSS is 0.96%, 1.46% (signoff-36) with the same bump
  array.
- The netlist, GDS, parasitics, timing models, scan chain table and spare
  cell list are new and replace release 1.1's.

What does not change: the outline and notch, every pin's layer, shape and
place, the supply straps and feed points, the ports' cycles and protocols,
the reset rules of the interface specification, and the clocks' periods and
uncertainties.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of release 1.2: the same RTL,
function, outline, notch, pins, pin order, layers, grid and macro places,
laid out anew with the core clock at 0.833 ns. The ports' cycles are release
1.2's, except that a start or commit can end one fabric cycle sooner
(interface specification, "Start and commit"). Either part takes the same
place in the SoC. Both grades are laid out from the RTL of 1810891, which
mends the count of stripes ended ("Known limits"). Release 1.3's sources are
in ``rtl/`` and its views in ``views/release-1.3/``, from the layout of
1810891 and committed in 80cb1b1. The two grades side by side, from
signoff-33 (release 1.3) and signoff-34 (release 1.2), with the static drop
from signoff-35 and signoff-36 and the hold asked from the views of 80cb1b1:

==============================  ==============================  ==============================
item                            release 1.2                     release 1.3
==============================  ==============================  ==============================
core clock, function            0.909 ns (1.1 GHz)              0.833 ns (1.2 GHz)
fabric clock, scan shift        2.5 ns, 10 ns                   2.5 ns, 10 ns
uncertainty, core clock         25 ps setup, 8 ps hold          25 ps setup, 8 ps hold
port budgets                    320 ps, 500 ps, 1.25 ns         320 ps, 500 ps, 1.25 ns
bounds of the crossings,        909 ps                          833 ps
resets and scan ports
worst setup slack at SS         +32.6 ps                        +24.4 ps
                                                                (``u_mac_array``,
                                                                ``product_first`` to lane
                                                                17's ``sum[23]``)
worst hold slack                +5.9 ps                         +6.0 ps
hold asked at the ports at FF,  up to 164 ps (AHB ports),       up to 193 ps (``detect_tready``),
from the models, reset pins     stream inputs up to 158 ps      stream inputs up to 192 ps
aside
power on the sign-off workload  72.33 mW                        75.15 mW
static drop VDD, VSS            0.96%, 1.46% (signoff-36)       1.14%, 1.49% (signoff-35)
==============================  ==============================  ==============================

Release 1.3's core clock reaches its registers at 345.8 ps on average at SS
and 226.1 ps at FF (the notes in the timing models' headers), against 384.5
and 237.2 ps in the views of 5a57dd4. The hold asked at a port is the largest
first entry (smallest transitions) of the hold tables of the functional
models at FF, counted from the block's clock pin. Against release 1.2's
models, the first entries move by interface as follows
(``scripts/model_first_entries.py`` on the functional models of
``views/release-1.2/`` and ``views/release-1.3/``, at FF for hold and at SS
for setup and clock to output); a positive change is a larger requirement or
a later output.

====================  ======================  ======================  ======================
ports                 hold at FF (ps)         setup at SS (ps)        clock to output at SS
====================  ======================  ======================  ======================
``part_t*`` inputs    +10.0 to +114.2         -142.9 to +29.8         -
``root_t*`` inputs    -11.2 to +86.9          -139.6 to +53.2         -
``part_tready``,      -                       -                       -32.6 to +31.9
``root_tready``
``detect_tready``     +51.2                   -139.6                  -
``detect_t*``         -                       -                       -10.8 to +117.8
outputs
``ahb_h*`` ports      -33.3 to +88.3          -162.9 to +109.1        -55.4 to +196.9
reset pins            +61.6 to +84.6          -93.0 to -41.4          -
====================  ======================  ======================  ======================

A top level that holds the notch interface with release 1.2's models must
time it again with release 1.3's, at the new period: the stream inputs ask
for up to 114 ps more hold at the fast corner, the AHB ports up to 88 ps.

A top level that took release 1.3's views of 5a57dd4 must take those of
80cb1b1 and time the block again. Against the functional models of 5a57dd4
the first entries move as follows (the same script, the model of 5a57dd4
first). Reset pins aside, the largest hold asked at the ports at FF falls
from 221 to 193 ps, but the part stream's control inputs ask for up to 45.0 ps more
(``part_tlast``), and setup entries at SS rise by up to 161.9 ps
(``ahb_hwrite``).

====================  ======================  ======================  ======================
ports                 hold at FF (ps)         setup at SS (ps)        clock to output at SS
====================  ======================  ======================  ======================
``part_t*`` inputs    -41.0 to +45.0          -81.0 to +145.5         -
``root_t*`` inputs    -47.7 to +20.9          -38.0 to +120.4         -
``part_tready``,      -                       -                       -84.8 to -57.4
``root_tready``
``detect_tready``     -7.8                    +46.1                   -
``detect_t*``         -                       -                       -57.3 to +44.2
outputs
``ahb_h*`` ports      -92.8 to -9.0           -80.2 to +161.9         -168.1 to +15.5
reset pins            -16.5 to +9.2           -114.0 to +68.3         -
====================  ======================  ======================  ======================

The abstract equals that of 5a57dd4 apart from the line that names the
layout, and equals release 1.2's (340 pins, their shapes and order, the
obstructions and the size). The scan chain table holds 19,455 flip-flops,
six more than before, in chain 0 of 1,215 and fifteen chains of 1,216, in a
new order in which only chain 0's ``scan_out`` is inverted (seven chains
before), so test patterns must be made again. The spare cell list holds 588
cells in 42 groups at new places (574 in 41).

The models of release 1.3 agree with flat timing of the routed block within
1.1 ps at every port (``make check-timing-model`` in signoff-35). The
wire from a pin to a distant first load would show in the port's model as
load, so the ECO gives an input a buffer beside its pin wherever a load on
the port's net is not a buffer within 20 um of the pin. In the layout of
1810891 it placed 66 such buffers, each within 3.4 um of its pin, at 65
inputs (``scan_in[1]`` took a second one in the ECO's last round):

===========  ======  =======  ====================================================
interface    inputs  buffers  ports
===========  ======  =======  ====================================================
part stream  20      20       18 ``part_tdata`` bits, ``part_tuser``,
                              ``part_tvalid``
root stream  16      16       14 ``root_tdata`` bits, ``root_tlast``,
                              ``root_tuser``
AHB-Lite     11      11       six ``ahb_hwdata`` bits, ``ahb_hsize[2:0]``,
                              ``ahb_haddr[2]``, ``ahb_hwrite``
scan, test   18      19       ``scan_in[15:0]``, ``scan_en``, ``test_mode``
===========  ======  =======  ====================================================

What does not change: the outline and notch, every pin's layer, shape and
place, the supply straps and feed points, the ports' protocols, their cycles
apart from the start and commit, the reset rules of the interface
specification, the fabric clock, the scan clock and the uncertainties.

Release 1.3 as first released (e1105e9)
---------------------------------------

These are the notes of release 1.3 as first released, at e1105e9 from the
layout of 21e0a73, kept for a top level that took its views; the section
above replaces them. The two grades side by side, from signoff-25 (release
1.3, the layout of 21e0a73) and signoff-19 (release 1.2):

==============================  ==========================  ==========================
item                            release 1.2                 release 1.3
==============================  ==========================  ==========================
core clock, function            0.909 ns (1.1 GHz)          0.833 ns (1.2 GHz)
fabric clock, scan shift        2.5 ns, 10 ns               2.5 ns, 10 ns
uncertainty, core clock         25 ps setup, 8 ps hold      25 ps setup, 8 ps hold
port budgets                    320 ps, 500 ps, 1.25 ns     320 ps, 500 ps, 1.25 ns
bounds of the crossings,        909 ps                      833 ps
resets and scan ports
worst setup slack at SS         +30.8 ps                    +13.7 ps (``detect_tready``)
hold asked at the inputs at     up to 171 ps                up to 184 ps
FF, from the models
power on the sign-off workload  72.8 mW                     75.0 mW
static drop VDD, VSS            1.40%, 1.46%                1.09%, 1.48%
==============================  ==========================  ==========================

Release 1.3's core clock reaches its registers at 339 ps on average at SS and
221 ps at FF (signoff-25). The hold asked at the ports is the largest first entry (smallest
transitions) of the hold tables of the functional models at FF, counted from
the block's clock pin. Against release 1.2's models (``make compare-views`` of
signoff-21's views, the layout of 8b472ba), the first entries move by
interface as follows; a positive change is a larger requirement or a later
output. Against the views of 8b472ba, those of 21e0a73 move most at the six
inputs with a new port buffer, whose setup entries at SS rise by up to 59 ps
and whose hold entries at FF fall by up to 23 ps. The setup entries of two
``scan_in`` bits fall by up to 14 ps at SS, and every other first entry moves
by 0.6 ps or less. The table gives the views of 8b472ba, so its ranges for
the stream inputs may be set by those six ports.

====================  ======================  ======================  ======================
ports                 hold at FF (ps)         setup at SS (ps)        clock to output at SS
====================  ======================  ======================  ======================
``part_t*`` inputs    -21.3 to +38.2          -107.1 to +120.2        -
``root_t*`` inputs    -18.0 to +43.2          -122.6 to +94.7         -
``part_tready``,      -                       -                       -71.0 to -62.9
``root_tready``
``detect_tready``     +19.2 to +20.4          -46.2 to -42.6          -
``detect_t*``         -                       -                       -72.1 to +1.2
outputs
``ahb_h*`` ports      -14.7 to +59.0          -108.3 to +197.7        -3.7 to +186.4
reset pins            +4.0 to +11.4           -9.4 to +97.5           -
====================  ======================  ======================  ======================

A top level that holds the notch interface with release 1.2's models must
time it again with release 1.3's, at the new period: the stream inputs ask
for up to 43 ps more hold at the fast corner. The abstract is equal to
release 1.2's (340 pins, their shapes and order, the obstructions and the
size), and the scan chain table keeps 19,449 flip-flops in 16 chains of
1,215 or 1,216 in a new order, so test patterns must be made again. The spare
cell list holds 574 cells in 41 groups at new places.

The models of release 1.3 agree with flat timing of the routed block within
1.1 ps at every port (``make check-timing-model`` on the layout of 21e0a73).
In the layout of 8b472ba, timing repair had moved the buffer of ``root_tlast``
99 um from its pin, and the 15 fF of wire on the port put its model 6.6 ps
off flat timing. The ECO now gives a port a buffer beside its pin wherever
the first load stands more than 20 um away, which added six port buffers
(``part_tdata[2]``, ``part_tdata[11]``, ``part_tlast``, ``part_tuser``,
``root_tlast`` and ``scan_en``).

What does not change: the outline and notch, every pin's layer, shape and
place, the supply straps and feed points, the ports' protocols, their cycles
apart from the start and commit (interface specification, "Start and
commit"), the reset rules of the interface specification, the fabric clock
and the scan clock, and the port budgets in ps.

Known limits
------------

- Releases 1.0 and 1.1 (frozen sources) and the earlier builds of releases
  1.2 (2d90192) and 1.3 (5a57dd4 and before) count stripe ends wrongly in
  ``STATUS`` bits 15:8 in two cases: ten or more ends queued faster than the
  status handshake's round trip lose ends, and a core reset that holds in the
  cycle of a stripe's end beat drops the beat but counts the stripe
  (specification, "RTL freeze", last row). A top level of release 1.2 or 1.3
  must take the views of 80cb1b1 or later.
- The macros have a typical timing view only, derated by 10% at every corner,
  so every timing figure on a path through a macro is an estimate.
- The power-up clears of release 1.1 (design review, P-04) and the
  withdrawal of a start or commit by a fabric reset hold only within the
  clock periods that the interface specification gives.
- The spare flip-flops are not scanned (release 1.1's three new flip-flops
  are, from release 1.2 on).
- No capture mode is timed. In function the paths between the two clocks are
  bounded without a hold check, so a test set that captures across the clock
  domains must mask the receiving registers or capture one domain at a time.
- No test patterns or fault coverage are supplied.
- The drop analysis assumes the bump array above, and the SoC's own share of
  the drop is not analysed.
- The floorplan's upright macros depart from the plan's slots (macro map, and
  design review, C-01), which was reviewed by reading only.
- Only 32 MACs are built. The channel gearbox for 24 and 40 MACs is not part of
  the design.
- The GDS holds filler and decap cells but no metal density fill, since the
  kit's deck has no density rule.
- The abstract and the timing models were checked against the block alone
  (``make check-abstract``, ``make check-timing-model``), not read by an SoC
  top level.
- The functional timing models of every release carry arcs on the reset pins
  and the scan ports, although the block bounds these pins as asynchronous:
  setup and hold on ``core_rst_n`` against ``core_clk`` and on
  ``fabric_rst_n`` against both clocks (``fabric_clk`` alone in release
  1.0), setup on ``scan_in`` and clock to output on ``scan_out``. A top level
  bounds these pins as the block does, by a maximum delay of one core period
  and no hold check, because each reset pin feeds only the first flops of
  reset synchronizers in function and the scan ports carry nothing there.
  Without these exceptions it is asked for the arcs, which span, over the
  tables of release 1.3's models (``views/release-1.3/``, the layout of
  1810891):

  =================  ======================  ===============  ================
  pin                arc                     FF (ps)          SS (ps)
  =================  ======================  ===============  ================
  ``core_rst_n``     setup, ``core_clk``     -116.7 to -51.5  -138.0 to -48.1
  ``core_rst_n``     hold, ``core_clk``      158.2 to 224.3   231.4 to 321.9
  ``fabric_rst_n``   setup, ``core_clk``     -151.4 to -85.5  -201.2 to -108.4
  ``fabric_rst_n``   setup, ``fabric_clk``   -144.1 to -79.1  -232.6 to -134.5
  ``fabric_rst_n``   hold, ``core_clk``      156.0 to 221.9   227.1 to 317.9
  ``fabric_rst_n``   hold, ``fabric_clk``    148.6 to 213.7   258.4 to 355.1
  ``scan_in[0]``     setup, ``fabric_clk``   -131.7 to -72.4  -210.1 to -125.2
  ``scan_in[15:1]``  setup, ``core_clk``     -152.5 to -9.0   -231.7 to +18.4
  ``scan_out``       ``core_clk`` to output  272.3 to 611.1   452.5 to 861.3
  =================  ======================  ===============  ================

Sources of the figures
----------------------

==========================  ===========================================================
figures                     source
==========================  ===========================================================
outline, notch              the flow's settings (``flow/config.mk``)
pins                        ``scripts/pin_table.py`` on the routed DEF
clocks, lockup skew         ``scripts/clock_figures.tcl`` in OpenSTA, one session for
                            each mode and corner, on the routed netlist with the
                            sign-off command's parasitics
scan chains                 the flow's chain report after the clock tree, and the scan
                            chain view
feed points                 ``scripts/power_sources.py`` on the routed DEF
static drop, power          the sign-off command's ``ir`` and ``power`` checks
power split                 ``make power-split``
slack                       the sign-off command's ``slack`` check
mean clock arrival          the notes in the timing models' headers (``make views``)
first entries, hold asked   ``scripts/model_first_entries.py OLD.lib NEW.lib`` on the
at the ports                functional models, at FF for hold and at SS for setup and
                            clock to output; the hold asked is the largest of its
                            interfaces, the reset pins' aside
reset and scan arcs         ``scripts/model_first_entries.py --arcs FF.lib SS.lib``:
                            the least and greatest entry of every table of the arcs
                            in the functional models at FF and SS
model against flat timing   ``make check-timing-model``
port buffers                the ECO's port buffer messages in the flow's logs, and the
                            port buffers of the routed DEF
abstract, spare cells       the committed views against those of 2d90192 and 5a57dd4,
                            and the header of the spare cell list
==========================  ===========================================================
