Release 1.7
===========

The release run was made on a clean checkout of commit 7c41b2e in a fresh
build folder at 15 cores: ``make signoff`` (35 min 56 s), which laid out
every level from the RTL of record with its spare cells and revision tie
pairs and ran the sign-off command and the project's own checks, then ``make
handoff`` (51 s), then ``signoff run --release`` at each level (11 min 26 s
and 12 min 50 s side by side for the partitions, 14 min 13 s for the top).
Every figure below is from this run unless it names another. The final DEFs
of every level equal those of the last working layout (run T4 of the run
record *Release 1.7 base: outlines, tie wiring and the revision trial*),
which holds the derivation's trials and the revision trial.

Release 1.7 passes the sign-off command at every level, but the hold delay
cell count misses its limits at the top and in the design, so Release 1.6
stays the signed-off release.

Verdicts
--------

==============  ==================  ==================
configuration   make signoff        --release
==============  ==================  ==================
fsc_slice       SIGNOFF PASS (28)   SIGNOFF PASS (29)
fsc_peak        SIGNOFF PASS (27)   SIGNOFF PASS (28)
fsc_top         SIGNOFF PASS (29)   SIGNOFF PASS (30)
==============  ==================  ==================

Not applicable in ``make signoff``: antenna, rebuilt, faults and record at
every level, frozen at every level, levels at the partitions and macros at
the peak. The top's goals pass: added cells 18,507 (at most 18,550), cell
area 4,511.3 um2 (4,790) and power 164.06 mW (167.5).

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
four-state, latency    pass
counter bench          pass
scan shift             every chain of every level on the final netlists
floorplan check        pass; 51.92% (slice) and 57.96% (peak) at the
                       floorplan, 58.78% and 65.65% placed, spares counted
flat timing            +13.5 ps setup (slow, func, inside the peak),
                       +5.8 ps hold (fast, func and shift), every slice
                       instance and the peak timed
budget check           39 of 39 group instances within budget; the top side
                       of the peak's frame output uses 306.1 of 355 ps (86%)
hold delay cells       FAIL: 14,206 in the design (slice 1,581 in each of
                       four, peak 1,293, top 6,589), over the limits of
                       14,000 (design) and 5,900 (top)
spare check            pass at every level, tie wiring up to M3
spare tie fault        the check fails on the planted M4 wire and on the
                       unrouted tie net, as it must
spare power            written
stage checks           every stage after the floorplan passed its spare
                       check, and the top's its revision check (minor 0x07)
=====================  ====================================================

The hold cell miss and its cause are in the run record *Release 1.7 base:
outlines, tie wiring and the revision trial*, section Hold delay cells. In
short, the slices' read data outputs took 1,337 cells at the top against
194, because the top clocks the registers beside a partition's ports at the
partition's mean register latency, which rose by 9.5 ps at the fast corner
in the new slice while its read data registers did not move.

Against Release 1.6
-------------------

Release 1.6's figures are those of its release run of 3336e2e: the
partitions of Release 1.5 and the Release 1.5 top changed in metal. Die
areas and the floorplan figures are read from the DEFs of both runs with the
floorplan check's rule (spare tie cells are not counted in utilization);
the top has no utilization target, and its figures count its free rows.

==================== ==================== ==================== ====================
figure               slice                peak                 top
==================== ==================== ==================== ====================
outline              108 x 96.3 ->        54 x 111.9 ->        324 x 225 (same)
                     108 x 97.38 um       54 x 115.68 um
die area             10,400 -> 10,517 um2 6,043 -> 6,247 um2   72,900 um2 (same)
utilization at the   52.95% -> 51.92%     59.96% -> 57.96%     10.55% -> 10.82%
floorplan, spares
counted
without spares       52.14% -> 51.12%     59.11% -> 57.14%     10.21% -> 10.48%
placed, spares       59.83% -> 58.78%     67.89% -> 65.65%     17.66% -> 17.94%
counted
without spares       59.01% -> 57.99%     67.04% -> 64.84%     17.33% -> 17.59%
setup slack (SS)     +42.7 -> +38.6 ps    +26.5 -> +17.6 ps    +80.4 -> +62.7 ps
hold slack (FF)      +2.9 -> +3.2 ps      +5.0 -> +4.6 ps      +4.4 -> +4.8 ps
power (TT, workload) 36.75 -> 36.62 mW    3.60 -> 3.65 mW      164.35 -> 164.06 mW
clock power          1.88 -> 1.93 mW      0.91 -> 0.96 mW      3.47 -> 3.72 mW
static IR drop       0.37% -> 0.50%       0.32% -> 0.34%       1.83% -> 1.48%
wire length          191,208 ->           113,906 ->           721,297 ->
                     184,344 um           116,886 um           725,097 um
hold delay cells     1,360 -> 1,581       1,207 -> 1,293       4,498 -> 6,589
SLVT share (final)   19.5% -> 13.5%       5.5% -> 6.2%         4.6% -> 4.5%
spare share          1.33% -> 1.34%       1.27% -> 1.26%       1.86% -> 1.83%
spare reach          20.5 -> 20.3 um      13.9 -> 16.4 um      24.0 -> 24.0 um
highest tie layer    M4 -> M3             M4 -> M3             M4 -> M3
==================== ==================== ==================== ====================

Flat timing of the whole design went from +20.9 / +5.1 ps to +13.5 /
+5.8 ps (setup / hold), and the closest budget from 322.7 to 306.1 of 355 ps
(the peak's frame output).

Causes of the worse figures, as far as they were read:

- Slice setup (-4.1 ps) and peak setup (-8.9 ps): new layouts of the
  taller outlines, whose worst paths were not compared with Release 1.5's.
  The peak's wire grew by 2.6% with its height. The flat timing's worst
  setup path (+13.5 ps) lies inside the peak, on
  ``u_measure.u_cordic.angle[15]``, and follows the peak's own slack.
- Top setup (-17.7 ps): the top was laid out again on the new partitions'
  views, and its clock latency rose from 449 to 460 ps. Its worst path was
  not compared with Release 1.6's.
- Peak hold (-0.4 ps): within the spread of layouts; above the hold margin.
- Slice and peak power: the peak's 0.05 mW follow its clock power.
- Clock power (+0.05, +0.05 and +0.25 mW): the partitions' trees span taller
  outlines, and the top's tree brings its registers level with the
  partitions' later means. Not traced further.
- Slice IR drop (0.37% to 0.50%): not traced. The slice's power fell, and
  its straps and feed are as before.
- Peak spare reach (+2.5 um): the farthest cell now sits at the top of the
  taller outline; the bound of 25 um holds.
- Hold delay cells: the miss above. The slice's 221 more come from its hold
  margin of 8 ps at the SRAM inputs (155, section Hold at the slice's SRAM
  inputs of the base record) and the new layout.
- Wire length of the top (+0.5%) and the peak: the peak's height, and the
  upper slices 1.056 um higher.

Hand-off
--------

``make handoff`` wrote 33 files (36 lines in the manifest): every level's
GDS, DEF, LEF, Liberty at three corners, netlist, SPEF and both constraint
sets. The partitions' LEFs equal the views that the top was laid out on,
and the GDS check passed.

Not run
-------

- ``make ci`` in the release run (CI runs it on the commit).
- The revision trial and its sign-off, which are in the base record and are
  not part of the release.
