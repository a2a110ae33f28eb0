Closure on the floorplans from the data flow
============================================

The slice was arranged from its data flow at the outline that its area gives
at 52% (108 x 96.3 um, run record *Slice floorplan trials for routing within
M1 to M5*), and the top rebuilt around it at 324 x 225 um. This record keeps
the runs that closed, or failed to close, the top's IR drop, the port
budgets and the electrical and clock checks on those floorplans. Runs are at
8 threads, seed 1, in the build folder of the working tree unless a row says
otherwise.

Top floorplan, first run
------------------------

At commit b2a3e8f the top (72,900 um2, aspect 1.44) routed at the first try:
0 violations, 0 antenna faults, setup +14.6 ps and hold +1.4 ps after
extraction. Its sign-off run passed every check but two. The electrical check
failed only because the pending list still named the two slew pins of the
earlier top, which this layout does not have, and the IR drop read 2.87% on
VDD and 2.61% on VSS against the top's share of 2.0%::

    fail drop/VDD: 2.8686 % (at most 2), 20.1 mV at u_slice1 (197.148, 168.348)
    fail drop/VSS: 2.6074 % (at most 2), 18.3 mV at u_slice2 (58.728, 60.06)

IR drop by grid stage
---------------------

``scripts/ir_breakdown.py`` rebuilds every node's drop from the sign-off
run's current file, with the kit's sheet and via resistances, and sums the
drop along the path from the worst pin of each partition back to its feed
point. On the earlier 350 x 250 um top it gives 16.66 mV at ``u_slice0``,
where the sign-off run reported 16.6 mV. On the first run of the new top:

============  =========  =====  ======  ======  ========================  ===========
partition     worst      M9     V8      M8      stacks M8 to the pin      pin straps
============  =========  =====  ======  ======  ========================  ===========
u_slice0      20.14 mV   0.00   0.00    0.68    0.12                      19.28 (M5)
u_slice1      20.19 mV   0.00   0.00    0.68    0.12                      19.33 (M5)
u_slice2      17.40 mV   0.23   0.00    0.14    0.34                      16.63 (M5)
u_slice3      17.68 mV   1.02   0.10    0.07    0.26                      16.20 (M5)
u_peak        1.47 mV    0.18   0.00    0.56    0.24 (and M7 0.07)        0.46 (M6)
============  =========  =====  ======  ======  ========================  ===========

(VDD, in mV; VSS is alike, with 16.1 to 18.0 mV on the slices' M5 straps.)
The sign-off run draws each slice's current at the middle of each of its 20
supply straps, so every strap carries its share over half its length on a
0.12 um wide M5 wire, and nearly all of the drop accrues there. The feed
points, M9, M8 and the stacks take less than 1.5 mV. The fix is in the
partition's pin straps, not in the top's grid: the slice's M5 straps became
0.312 um wide (commit e861135), a width of the kit's M5 table, which cuts
their resistance by 2.6 and lets the top's stacks put several cuts across
them. The feed-point pattern and the top's grid did not change.

With those straps the top's sign-off IR check, on the layout of commit
50f14c9 before the release run, read 12.8 mV (1.83%) on VDD and 10.3 mV
(1.47%) on VSS, within the 2.0% share. The breakdown script models each
strap as one wire of its layer's width. It reproduced the first run's worst
drop (16.66 mV against the run's 16.6 mV on the 350 x 250 um top), but on
the 0.312 um straps it reads 17.8 mV where the run reports 12.8 mV, so no
breakdown of the closed grid is given here.

==========  =============================  =========  =========
run         grid                           VDD        VSS
==========  =============================  =========  =========
9b5d203     350 x 250 um, 0.12 um straps   2.37%      2.67%
b2a3e8f     324 x 225 um, 0.12 um straps   2.87%      2.61%
50f14c9     324 x 225 um, 0.312 um straps  1.83%      1.47%
==========  =============================  =========  =========

Port budgets
------------

Flat timing with propagated clocks on the make signoff run of 9b5d203 had put
15 group instances over their revised budgets. On the new floorplans each was
fixed at its cause in the top before any budget moved:

* the register that drives a partition's reset pin drives only that pin, so
  it stands beside it (c5b27cf),
* every partition input pin is bounded by its group's budget in the top's
  layout flow, from the launching register, which keeps that register beside
  the pin (e3794b6),
* every top register that takes a partition output moves in front of its
  pin after global placement, once the buffers that global placement put on
  the net are taken out (eb1af11: 2,466 buffers out, 1,646 registers moved),
* the seed ports face the peak partition's seed pins (b2a3e8f).

============================  =========  =========================================
layout                        over       worst
============================  =========  =========================================
9b5d203 (earlier floorplan)   15         u_peak seed output 599.1 of 500 ps
b2a3e8f, first run            6          u_slice3 cand output 760.2 of 695 ps
eb1af11, registers moved      4          u_peak rd output 572.5 of 485 ps
a15cd1c, views made again     17         u_slice0 rd output 676.1 of 550 ps
17d0578, clock pin centred    13         u_slice3 enable input 295.6 of 190 ps
============================  =========  =========================================

At eb1af11 every slice group met its budget, and four peak groups did not:
the candidates and the history return over the long top wires from beside
the slices, the history request, which fans out to all four slices, and the
seed, whose valid bit selects all 64 seed registers. These four were derived
once more from the same flat timing (5cb14ab; the budget table keeps first,
rejected and final figures).

Two faults of the flow came to light later. From becf62d to 0b75a0d the
top's floorplan stamp no longer made the partitions' views, so the top of
eb1af11 was laid out on the views of the first slice run of the new
floorplan (0.12 um straps, its first clock tree). Flat timing reads every
level's own netlist and extraction, so its figures stand for the layouts
that were measured, but the top's tree had been balanced to that earlier
slice. With the views made again, the slice of a15cd1c (wider straps, a
clock buffer at each SRAM, routing from M2) had a wider spread of clock
arrival in its model (332 to 425 ps at the slow corner), the top's tree
matched the latest of it, and 17 group instances read over. Placing the
slice's clock pin in the middle of its south edge (17d0578) cut the model to
288 to 395 ps and the top's own setup closed, but 13 group instances stayed
over, and 6 in the release run (run record *Release 1.0*). The spread comes
from the slice's gated subtrees: the bypass registers of all three banks
hang on one clock gate, whose subtree spans the slice from strip to strip.
Its latest registers set the top's tree, so the top's launching registers
run up to about 100 ps after the slice's mean arrival, which the budgets
(counted from the mean arrival) charge to the top side. One copy of that
gate for each bank, or budgets counted from the slice's latest arrival, are
the next steps; neither was run.

Slice sign-off on the new floorplan
-----------------------------------

The slice's sign-off runs on the new floorplan found three faults, each
mended at its cause:

* ``clocks``: a register leaf in the west strip carried the clock pins of
  banks 0 and 1, 34 um apart, and its routed slew read 61.6 ps, then
  73.4 ps, at the typical corner against 60 ps. The SRAM pins join the tree
  after it is built, so a tighter bound for the tree builder did not help.
  Each SRAM now has a BUFx4 of its own in front of its clock pin (a15cd1c).
* ``drc``: one V0.M1.AUX.3 marker on an M1 wire beside a cell's contact.
  The slice now routes from M2 up, as the other levels do (a15cd1c).
* ``electrical``: after the ECO four pins read up to 0.387 ns of slew
  against 0.32 ns, on long nets that hold buffers drove once rerouted. With
  35% to spare in the ECO's repair two were left, with 50% the buffers on
  the SRAM address nets cost 38 ps of setup, and plain buffers for hold cost
  97 ps at the clock tree. The ECO now repairs slew and load once more on
  its own extraction and reroutes only those nets: 2 misses, 2 nets, none
  left (e1a1cd5).

The slice's clock pin moved to the middle of its south edge (17d0578), which
cut its insertion delay, so the top's tree, which matches it, runs earlier.

First release run and the GDS merge
-----------------------------------

A release run on a clean checkout of 50f14c9 (``make signoff``, 33 min)
gave SIGNOFF PASS at ``fsc_slice`` (28 checks) and ``fsc_peak`` (27), and
at ``fsc_top`` every check passed but one, IR drop included::

    FAIL  lvs          1 of 3 items passed, 233 s
            fail gds/cells: 1 cells differ between the GDS and the database: fsc_slice is not drawn as in its library

A shape-by-shape comparison of the slice's cell tree in the top's GDS with
the slice's own GDS found the via cell ``VIA_VIA45_1_2_58_58`` drawn with
other boxes. The slice's grid (0.312 um straps) and the peak partition's
grid each made an array of that name, with other shapes, and the merge,
which lets a cell read twice overwrite the first, took the peak's for both.
The hand-off GDS check had compared shape counts a layer, which the two
arrays share, and passed that GDS. Since ec24871 the merge prefixes each
partition's via cells with its name, and the hand-off check compares every
partition's cell tree shape by shape (it fails on the GDS of 50f14c9, with 4
shapes different, and passes on the new one). The top's LVS check then
passed, 7 of 7 items, and the release run was started again on ec24871.

Second release run and the SRAM edge vias
-----------------------------------------

The release run on ec24871 (``make signoff``) gave SIGNOFF PASS at
``fsc_slice`` (28 checks) and ``fsc_peak`` (27), and every one of the
project's own checks passed but the budget check. At ``fsc_top`` the LVS
check passed and DRC failed, in windows that the earlier runs had not
drawn::

    fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (150.91, 126.49) in fsc_top ...
    fail rule/M4.W.3: 90 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (151.04, 126.48) in fsc_top ...

The markers sit where a slice supply strap crosses an SRAM's edge (slice-local
x 6.8 and 23.9 um). There the grid builder joined the 0.312 um strap to the
SRAM's M4 supply bars with 1 x 2 and 1 x 4 arrays whose M4 was the bar's
whole 0.096 um height. The SRAM is a black box without its bars, so that M4
stands alone, four times the minimum width and 40 nm short of its
neighbour. The slice's own DRC runs on 36 of its 110 windows and had not
drawn these, and before the merge fix the peak's array of the same name had
drawn over them in the top. With one column of cuts on that connection
(8bb0448) the arrays keep the via's own M4 (0.024 um), and the release run
was started a third time, on 8bb0448.

On the layout of 8bb0448 the top's ECO left one hold miss at the fast
corner, -2.1 ps from ``stream_data[250]`` into stage 1, after its reroute.
A second repair round on the top's ECO extraction, as the slice has for
slew, was tried and dropped: its design-rule repair touched 3,749 nets,
whose reroute left the top's own setup at -62.1 ps. The release run was made
on 8bb0448 without it.
