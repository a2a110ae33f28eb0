Release 1.8
===========

The release run was made on a clean checkout of commit 80c1272 in a fresh
build folder at 15 cores: ``make signoff`` (86 min 21 s, with other runs on
the machine), which laid out every level from the RTL of record and ran the
sign-off command and the project's own checks, then ``make handoff``
(86 s), then ``signoff run --release`` at each level (23 min 26 s and 24 min 10 s side by side for the partitions, 25 min 6 s for the top), the
deck run around the router's markers (``make route-markers-clips``) and the
revision trial (``make revision-trial``, 0x08 to 0x17, not released). Every
figure below is from this run unless it names another. The partitions'
final DEFs equal those of the working runs L2 to L4 (run record *Release 1.8
base: hold delay cells and the flow's correlation with sign-off*).

Release 1.8 passes the sign-off command at every level, in ``make signoff``
and with ``--release``, and its hold delay cells are within their limits.
Every own check passes but the hold correlation check, which fails on one of
its two readings at the top (below). That check judges the flow's
calibration, not the design, so Release 1.8 is the signed-off release, with
the miss listed.

Verdicts
--------

==============  ==================  ==================
configuration   make signoff        --release
==============  ==================  ==================
fsc_slice       SIGNOFF PASS (27)   SIGNOFF PASS (28)
fsc_peak        SIGNOFF PASS (26)   SIGNOFF PASS (27)
fsc_top         SIGNOFF PASS (28)   SIGNOFF PASS (29)
==============  ==================  ==================

Not applicable in ``make signoff``: lock (the clone lies outside the working
tree), antenna, rebuilt, faults and record at every level, frozen at every
level, levels at the partitions and macros at the peak. The top's goals
pass: added cells 17,238 (at most 18,550), cell area 4,482.9 um2 (4,790) and
power 163.99 mW (167.5).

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
flat timing            +16.9 ps setup (slow, func, inside the peak), +3.2
                       ps hold (fast, func), every slice instance and the
                       peak timed; inside each slice +4.0 ps hold
budget check           39 of 39 group instances within budget; the top side
                       of the peak's read data output uses 538.7 of 625 ps
                       (86.2%), of its frame output 268.1 of 355 ps
hold delay cells       pass: 11,729 in the design (slice 1,461 in each of
                       four, peak 1,293, top 4,592), against 14,000 (design),
                       1,700, 1,350 and 5,900
hold correlation       FAIL at the top, pass at the partitions (below)
hold correlation       the check fails on its four planted faults, as it
fault                  must
spare check            pass at every level, tie wiring up to M3
spare tie fault        the check fails on the planted M4 wire and on the
                       unrouted tie net, as it must
spare power            written
router markers         pass: 42, 68 and 34 markers, every one a supply
                       shape against a blockage (31 of the top's beside
                       spare modules, 3 beside the keep-out), none touched by
                       an item of sign-off's DRC; the planted faults fail
stage checks           every stage after the floorplan passed its spare
                       check, and the top's its revision check (minor 0x08)
=====================  ====================================================

The hold correlation check reads the flow's fast-corner hold at sign-off's
50 worst hold endpoints twice. On the parasitics that the flow's reports
and views use, it is within 2 ps of sign-off at every level:

==========  ===========================  ===============================
level       flow less sign-off           layout tool's own extraction,
                                         mean (setting + 1 ps)
==========  ===========================  ===============================
slice       -0.63 to +0.03 ps            +1.93 ps (4 ps)
peak        -0.12 to +0.03 ps            +0.76 ps (2 ps)
top         -0.59 to +0.08 ps            +6.48 ps (4 ps): FAIL
==========  ===========================  ===============================

The second reading checks the gap that the routed repair's margin rests on
(specification, section Floorplan and clocking). At the top it was +2.52 ps
in L1 and +3.47 ps in L2, and in the release layout +6.48 ps. The 50 worst
ends at sign-off are now those that the hold repair on sign-off's
parasitics left at its margin of 3 ps, which are the ends that the layout
tool read best. That repair took the top's fast hold from -2.0 to +3.2 ps in
one round, and sign-off's hold stayed positive (+3.2 ps). The setting of 3
ps was not raised, since a margin of 10 ps at the top is what cost Release
1.7 its hold cells, and the miss stands listed.

Hold delay cells by group at the top (fast corner; slack as laid out, on
sign-off's parasitics, and with the group's cells taken out, on placement
estimates):

=========================  =======  ========  ===========
group                      cells    slack     without
=========================  =======  ========  ===========
stream inputs              2,059    +3.3 ps   -60.9 ps
inside the top             1,192    +3.2 ps   -15.0 ps
scan paths                 1,051    +3.3 ps   -51.4 ps
u_slice0 read data         77       +8.3 ps   +8.2 ps
u_slice1 read data         12       +18.0 ps  +18.3 ps
u_slice2 read data         9        +7.5 ps   +19.1 ps
u_slice3 read data         104      +11.4 ps  +9.8 ps
u_peak read data           7        +164.3    +146.4 ps
other groups               81
=========================  =======  ========  ===========

The slices' read data outputs take 202 cells, against 194 in Release 1.6
and 1,337 in Release 1.7.

Against Releases 1.6 and 1.7
----------------------------

Release 1.6's figures are those of its release run of 3336e2e, Release
1.7's of the release run of 7c41b2e; clock latency for their partitions is
from ``signoff run --only clocks`` on the rebuilt layouts (run record
*Release 1.8 worst paths and IR drop*), whose DEFs equal the release runs'.
Outlines and the utilization at the floorplan are Release 1.7's at both
partitions.

==================== ======================== ======================== ==========================
figure               slice (1.6 / 1.7 / 1.8)  peak (1.6 / 1.7 / 1.8)   top (1.6 / 1.7 / 1.8)
==================== ======================== ======================== ==========================
utilization at the   52.95 / 51.92 / 51.92%   59.96 / 57.96 / 57.96%   10.55 / 10.82 / 10.8%
floorplan
placed               59.83 / 58.78 / 58.78%   67.89 / 65.65 / 65.65%   17.66 / 17.94 / 18.0%
setup slack (SS)     +42.7 / +38.6 / +38.6    +26.5 / +17.6 / +17.6    +80.4 / +62.7 / +34.0 ps
                     ps                       ps
hold slack (FF)      +2.9 / +3.2 / +4.0 ps    +5.0 / +4.6 / +4.6 ps    +4.4 / +4.8 / +3.2 ps
flat timing          +20.9 / +5.1, +13.5 /    (with the top)           (with the top)
(setup / hold)       +5.8, +16.9 / +3.2 ps
closest budget       322.7 of 355, 306.1 of   (with the slice)         (with the slice)
                     355, 538.7 of 625 ps
power (TT)           36.75 / 36.62 / 36.62    3.60 / 3.65 / 3.65 mW    164.35 / 164.06 / 163.99
                     mW                                                mW
clock power          1.88 / 1.93 / 1.93 mW    0.91 / 0.96 / 0.96 mW    3.47 / 3.72 / 3.57 mW
clock latency (SS)   264.3 / 275.9 / 275.9    193.3 / 197.4 / 197.4    449 / 460 / 439.3 ps
                     ps                       ps
static IR drop       0.37 / 0.50 / 0.50%      0.32 / 0.34 / 0.34%      1.83 / 1.48 / 1.39%
wire length          191,208 / 184,344 /      113,906 / 116,886 /      721,297 / 725,097 /
                     184,287 um               116,886 um               755,302 um
hold delay cells     1,360 / 1,581 / 1,461    1,207 / 1,293 / 1,293    4,498 / 6,589 / 4,592
SLVT share (final)   19.5 / 13.5 / 13.8%      5.5 / 6.2 / 6.2%         4.6 / 4.5 / 5.1%
spare share          1.33 / 1.34 / 1.34%      1.27 / 1.26 / 1.26%      1.86 / 1.83 / 1.84%
spare reach          20.5 / 20.3 / 20.3 um    13.9 / 16.4 / 16.4 um    24.0 / 24.0 / 24.0 um
highest tie layer    M4 / M3 / M3             M4 / M3 / M3             M4 / M3 / M3
==================== ======================== ======================== ==========================

The flat timing and the closest budget cover the whole design. The peak
partition reads every figure of Release 1.7's: its routed repair at a margin
of 4 ps instead of 5 ps gave the same hold cells, and its hold on sign-off's
parasitics (+4.6 ps) needed no repair. The top's
utilization figures of Release 1.8 are the flow's own reports (rounded),
not the floorplan check's rule.

Causes of the worse figures, as far as they were read:

- Top setup (+62.7 to +34.0 ps): the worst path runs from the core reset
  synchronizer's second stage to ``g_side[2].u_side.slice_rst_n``, then
  ``stream_valid`` to the stage clock gates of slice sides 3 and 0 (+38.5
  and +42.0 ps) and to the lane gates. Between Release 1.7 and the first
  Release 1.8 layout the stream_valid paths lost 7.9 ps through two stacks of
  four buffers (run record *Release 1.8 worst paths and IR drop*); the
  release layout's reset path was not compared further. Setup was not
  recovered.
- Slice and peak setup against Release 1.6 (-4.1 and -8.9 ps): the slice on
  a new worst register pair with 15 ps less common clock path, the peak on
  the cordic angle and the format adder chains with fewer SLVT cells (the
  same record). The settings that it proposes to recover them were not
  tried.
- Top and flat hold (+4.8 to +3.2 ps, +5.8 to +3.2 ps): the margins, now 3
  ps on sign-off's parasitics at every level instead of 10 ps on the layout
  tool's at the top.
- Top wire length (+4.2%) and SLVT share (+0.6 points): a new top layout;
  not traced.
- Slice IR drop (0.37% to 0.50%, as in Release 1.7): the drop is on VDD
  east of SRAM bank 1, where two clock buffers share a rail that one side
  feeds (the same record).
- Slice and peak clock latency (+11.6 and +4.1 ps against Release 1.6):
  taller outlines since Release 1.7.
- Hold delay cells in the slice (+101 against Release 1.6) and at the top
  (+94): the margins in the slice (3 ps on sign-off's parasitics plus a gap
  of 3 ps), and at the top the stream inputs and the cells inside, which
  move with the top's tree (run record *Release 1.8 base*, section Stream
  inputs).

Hand-off
--------

``make handoff`` (86 s) wrote 33 files to ``build/handoff``: every level's
GDS, DEF, LEF, netlist, SPEF (now the open extraction of the final layout,
as sign-off extracts it), Liberty at the slow, typical and fast corners
(each written in a session of its own), both constraint sets, a manifest
and the GDS check, which passes with the SRAM as the only black box. The
partitions' abstracts equal the views that the top was laid out on.

Revision trial
--------------

``make revision-trial`` moved REVISION's minor number from 0x08 to 0x17 on
the release top (bits 0, 1, 2 and 4 to their tie-high partners, bit 3 to
its tie-low partner), each by its VIA12 alone under the drawn M2. Not
released.

- GDS comparison (``scripts/gds_xor.py``, 85 s): one layer differs, V1, with
  five cuts removed and five added; no layer beyond V1 differs.
- DEF comparison (``scripts/metal_diff.py``): no cell added, removed, resized
  or moved, 5 nets reconnected and none other rerouted; the five VIA12
  statements count on M1, V1 and M2, which the GDS shows to be V1 alone.
- Sign-off of the trial (``signoff/fsc_top_revision.toml``): frozen (23 items: ports, pins,
  outline, base_layers, clock tree and every layer but M1, V1 and M2), equiv
  and rtl (the netlist equal to the RTL that reads 0x17), structure,
  placement, routing, LVS, DRC and slack (+34.0 ps setup, +3.2 ps hold) pass,
  in 22 min. The goals fail on cells_added and cells_removed (5 each, at
  most 0), which count each move as a cell added and one removed where the
  DEF comparison finds none; the pending list now holds both as the tool's
  count, with ``make revision-count-case`` as the smallest case. The trial
  was not run again with the pending rows, so its verdict on record is
  SIGNOFF FAIL on goals alone.
- The router's markers: the deck run around every marker of every level
  (``make route-markers-clips``, 7 min) found no item of a marker's metal
  touching it.

Not done
--------

- The hold correlation check fails on the layout tool's gap at the top
  (above).
- Setup was not recovered at any level.
- The stream inputs' cell count still moves with the top's tree.
