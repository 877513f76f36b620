First synthesis and the MAC count
=================================

The whole RTL at ``NUM_MACS = 32`` was synthesized at 0.909 ns and the slow
corner, with LVT as the base flavour, SLVT allowed, scan-less flops barred and
registers kept by name (run synthesis-1, on the RTL as first integrated, before 7e6ea37).

=====================  ===========================
figure                 value
=====================  ===========================
cells                  53,569 (14 macros)
registers              19,263
area                   28,712 um2 (9,050 um2 cells)
SLVT share             0.7%
setup by estimate      -3 ps
=====================  ===========================

The registers split as follows: the combiner 8,499 (7,680 of them the
partial-score store), the transform 3,127, the array 2,220, the feature
buffer 1,608, the filter memory 1,328, the rest under 800 each. The latest
path ran from the core reset synchronizer to ``detect_tvalid``.

The array alone, synthesized for area at 32 lanes, has 11,755 cells, about 367
a lane with its share of the adder tree. Scaled by lanes, 24 MACs would give
about 50,600 cells before the gearbox that 24 needs, and 40 about 56,500 plus
the second read of each pair. By that estimate 24 lies nearer 50,000 cells
than 32. The block stays at 32: the gearbox for 24 and 40 is not built, so
neither could be synthesized, and at 24 the workload takes 114,226 cycles in
the reference model against the specification's bound of 87,000, which is
stated for 32 MACs. The choice is listed as open.

A later synthesis of the committed RTL (ci-1, cb7117c) gave 53,374 cells,
19,445 registers, 28,751 um2 and 0.9% SLVT.
