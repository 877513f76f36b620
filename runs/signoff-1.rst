First whole sign-off run
========================

The first whole run of the sign-off command (signoff-1) judged the route-1
layout of 212e069: 24 checks passed, among them bench, gate simulation on the
synthesized and final netlists, coverage, mutants, equivalence with the
synthesized netlist and with the RTL, slack in both modes at every corner,
clocks, electrical, routing, LVS and power (107.3 mW). It failed these:

=============  ==========================================================  ======================================
check          report                                                      fix
=============  ==========================================================  ======================================
structure      7 latches not listed (scan_lockup_*); 8 unread inputs       listed under [[allow]] with reasons
               (ahb_hburst, ahb_hprot)
crossings      131,722 crossings without an entry, 9,226 of them from      entries for every scheme; the reset
               core_rst_n to registers                                     synchronizer's test bypass moved into
                                                                           its second flop
ir             drop/VDD 5.14% at a clock buffer (247.4, 111.5) um;         M7 straps join M6 to M8; each bump fed
               drop/VSS 4.18% at part pair 1                               on every strap under its 16 um pad
drc            M6.W.2: 278 markers; V7.M7.EN.1: 54 markers                 the same M7 straps replace the vias
                                                                           stacked from M5 to M8
faults         the command printed the fault's message without the fault   the check's own recipe line is no
                                                                           longer echoed
record         no row in runs/signoff.csv                                  the next whole run records
=============  ==========================================================  ======================================

The raw reset reached registers because synthesis merged the multiplexer
that bypasses the synchronizer in test mode into the reset logic, where case
analysis on test_mode could not cut it. The vias stacked from M5 to M8 left
M6 pads as tall as the 1.6 um M8 strap, against M6's limit of 640 nm, and M7
pads without enough V7 enclosure; they also fed the mesh at few points.

A partial run after these fixes (partial-1) passed drc and ir (2.29%, 16 mV)
and routing, LVS and power, and showed four new misses, each mended in the
flow: a chain's lockup latch driven by the fabric reset synchronizer's first
stage (the stitching now never ends a chain's fabric flops on a
synchronizer), 25 scan-enable pins at 0.42 ns of slew (the upper levels of
the scan-enable tree use BUFx12f), ``ahb_hwrite`` without a port buffer
(port buffers are kept from repair from global placement on) and 13 shift
hold ends at -1.0 ps.
