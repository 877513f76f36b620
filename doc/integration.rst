Tychy-DPM detection scorer: integration notes
=============================================

``dpm_scorer`` is placed once for each roof camera, four times in the SoC. It
is an L-shaped block whose missing upper-right quarter holds the camera's HOG
extraction block, so that the two feature streams cross only the two notch
edges. This document gives what the SoC top needs beyond the ports and
registers of the interface specification.

Outline and pins
----------------

The die is the L polygon itself: a rectangle of aspect 1.4:1 with its
upper-right quarter removed, sized by the floorplan script from the
synthesized cell area at a starting utilization of 52%. The build of cb7117c
gave 331.1 by 236.5 um, the notch starting at (165.6, 118.3) um, with 58,739
um2 of L. The figures move with the synthesized area, so the abstract of the
build is the reference.

=====================  =======================  ==========================
pins                   edge                     layers
=====================  =======================  ==========================
``part_t*``            notch, vertical edge     M4 and M6
``root_t*``            notch, horizontal edge   M5 and M7
everything else        bottom edge              M5 and M7
=====================  =======================  ==========================

The bottom edge holds, from left to right, the detection port, the clocks,
resets and test pins, and the AHB-Lite port. Signals use M1 to M7 only; M8
and M9 carry power, so the SoC may route over the block on M8 and above only
between its supply straps.

Clocks and resets
-----------------

``core_clk`` (1.1 GHz) and ``fabric_clk`` (400 MHz) are asynchronous and each
drives its own tree from its pin. The port budgets of the interface
specification count from the mean arrival of the clock at the block's
registers, which the timing model states for each corner. Both clocks run at
100 MHz from one tester clock in scan shift.

Each reset pin is synchronized in its own domain on both edges, so it must be
held low for at least three cycles of a running clock, and the clocks must
run during reset. No reset pin needs a timed release.

Power
-----

The block has one supply, ``VDD``, and ``VSS``. Its grid has M1 and M2 rails,
M5 and M6 straps that also reach the SRAMs' M4 pins, M7 straps 0.544 um wide
at a 12 um pitch that join M6 to M8, and a mesh of M8 and M9 straps, 1.6 um
wide at a 12 um pitch, on which the SoC's bumps land. The static drop analysis
of the block assumes a bump array of 50 um pitch for each rail, the rails
offset by half a pitch, with pads 16 um wide, and feeds each rail on every
strap of its net under each pad (``scripts/power_sources.py``), with every
SRAM drawing 3.5 mW. The drop limit
of 3% of VDD is the block's own share; the SoC's grid above M9 and the
package come on top and must be budgeted at the top.

Scan
----

All flip-flops are scanned, in 16 chains whose lengths lie within 2% of their
mean. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` is its output, with
``scan_en`` and ``test_mode`` at 1 and both resets at 1. ASAP7's scan
flip-flop has an inverting output, so a chain inverts once for each flop:
the flow's scan report gives each chain's length. A chain that passes from
the fabric domain into the core domain does so once, through a lockup latch.

SRAMs
-----

The fourteen ``fakeram_256x128`` macros have a typical timing view only, so
their arcs are derated by 10%. Their inputs need 50 ps of hold at every
corner, which the clock tree and hold repair of the block provide. Their
clock pins are on the register tree of the core clock.
