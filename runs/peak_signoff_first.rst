First full sign-off run of the peak partition
=============================================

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

Open: the via is to be mended by an ECO on the routed database, and the
record row written once a committed flow rebuilds this layout.
