Full sign-off runs of the peak partition
========================================

We ran the whole sign-off command on the peak partition's first routed
layout (``signoff run signoff/fsc_peak.toml -j 6``, 16 minutes), from a
snapshot of ``build/fsc_peak`` taken at commit 36be7bf: synthesized netlist,
final DEF and GDS after clock tree, routing and fill. The verdict was SIGNOFF
FAIL on two items, with 25 checks passed::

   FAIL  drc          3 of 4 items passed, 904 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (39.32, 86.00)
         in fsc_peak; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for fsc_peak

======================  ==========================
figure                  value
======================  ==========================
setup slack             +27.9 ps (worst corner)
hold slack              +8.8 ps (worst corner)
synthesized cells       22,367
cell area               4,005 um2 (70.9% of core)
wire length             117,320 um
power                   3.62 mW (workload run)
======================  ==========================

Timing, electrical, clocks, sdc, constrained and exceptions passed in both
modes at both corners, as did equivalence, the RTL comparison (117 of
15,054 points on random cycles rather than proof), structure, crossings,
gate-level simulation, coverage, mutants, placement, grid, routing, LVS
(metal and vias traced to the cell pins, as the kit allows), power and
static IR drop within the partition's 1.0%.

The DRC marker is a single V0 via on a cell pin at (39.31, 85.99) um, beside
``_36300_`` (OR2x2) in the frame tracker's rows. The deck ran on 36 of the
die's 60 windows, so other windows are unchecked. 17,386 markers in 14
rules that stock blocks also break are not judged.

The router had drawn M1 wire beside a cell's contact there. Signals now
route from M2 up in the partitions that can spare M1, as the platform does.

Second run
----------

The peak partition was then moved to 54 x 111.9 um at (259, 12) and routed
again from M2 up (``make final-peak`` at commit 95568a6; a clean checkout
gives the same final DEF). The whole run, with ``--record``, passed every
check but two, and those failed only because their pending rows had nothing
left to cover::

   FAIL  drc     fail pending/rule/V0.M1.AUX.3: nothing fails under the
                 pending row fsc_peak:drc:rule/V0.M1.AUX.3: remove the row
   FAIL  record  fail pending/*: nothing fails under the pending row
                 fsc_peak:record: remove the row
                 note: 14 figures were written to runs/signoff.csv

==================  ==========  ==========
figure              first run   second run
==================  ==========  ==========
setup slack         +27.9 ps    +32.1 ps
hold slack          +8.8 ps     +9.2 ps
cell area           4,005 um2   4,011 um2
wire length         117,320 um  120,050 um
power               3.62 mW     3.67 mW
DRC markers         1           0
==================  ==========  ==========

We removed both rows and committed the record.

Third run
---------

The same layout with the record committed and the pending rows gone
(commit of the record, ``signoff run signoff/fsc_peak.toml -j 6``, 16 minutes)
signed off::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        5 of 5 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  crossings    2 of 2 items passed, 129 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  corners      11 of 11 items passed, 348 s
   PASS  slack        30 of 30 items passed, 348 s
   PASS  bench        15 of 15 items passed, 449 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  rtl          6 of 6 items passed, 571 s
   PASS  power        3 of 3 items passed, 649 s
   PASS  exceptions   3 of 3 items passed, 752 s
   PASS  clocks       10 of 10 items passed, 752 s
   PASS  constrained  19 of 19 items passed, 752 s
   PASS  sdc          20 of 20 items passed, 755 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  gatesim      24 of 24 items passed, 761 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  mutants      2 of 2 items passed, 858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (64) is not judged; this run gives 64; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsc_peak: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The peak partition is signed off at this layout. The slice and the top are
not.
