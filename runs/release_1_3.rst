Release 1.3
===========

The release run was made on a clean checkout of commit 400420e in a fresh
build folder at 15 cores: ``make signoff`` (30 min 41 s), then ``make
handoff`` (39 s), then ``signoff run signoff/NAME.toml --release`` at the
slice and the peak partition side by side (10 min 8 s) and at the top
(14 min 23 s). Every figure below is from this run unless it names another.
It is the first release with the hold repair of the run record *Hold delay
cells*, whose layout F8 it rebuilds figure for figure. A release run on
fcbf357 before it failed sign-off and was stopped; that record gives why.

Verdicts
--------

==========  ==================  =========================================================
level       make signoff        --release
==========  ==================  =========================================================
fsc_slice   SIGNOFF PASS (28)   SIGNOFF PASS (29 passed)
fsc_peak    SIGNOFF PASS (27)   SIGNOFF PASS (28 passed)
fsc_top     SIGNOFF PASS (29)   SIGNOFF PASS (30 passed, levels among them)
==========  ==================  =========================================================

Not applicable in ``make signoff``: frozen, antenna, rebuilt, faults and
record at every level, levels at the partitions and macros at the peak; in
the release runs record applies and passes. The goals of each level's own
configuration (cells added to the synthesized netlist, cell area, and power
at the slice and the top) pass. ``runs/signoff.csv`` holds the figures that
``make signoff`` wrote.

Before and after
----------------

Release 1.2 (3a71701) against Release 1.3. Hold delay cells from ``make
hold-cells`` (fast corner), clock figures from sign-off (slow corner) and
from the partitions' views.

==================================  ================  ================
figure                              Release 1.2       Release 1.3
==================================  ================  ================
hold delay cells, fsc_slice         3,962             1,543
hold delay cells, fsc_peak          2,488             1,229
hold delay cells, fsc_top           15,162            5,348
hold delay cells, design            33,498            12,749
cell area, fsc_slice                3,858.6 um2       3,671.6 um2
cell area, fsc_peak                 4,016.4 um2       3,958.2 um2
cell area, fsc_top                  5,067.5 um2       4,339.9 um2
power, fsc_slice (TT, workload)     37.6 mW           37.0 mW
power, fsc_peak                     3.6 mW            3.6 mW
power, block                        168.7 mW          165.9 mW
clock power, fsc_top own            3.55 mW           3.43 mW
setup slack (SS), slice/peak/top    +50.1/+27.7/      +60.0/+16.1/
                                    +84.8 ps          +63.9 ps
hold slack (FF), slice/peak/top     +7.1/+12.1/+6.9   +1.9/+2.4/+3.5
                                    ps                ps
clock latency, slice/peak/top       326/197/507 ps    275/193/409 ps
clock skew, slice/peak/top          31/22/56 ps       24/24/55 ps
slice view, register clocks (SS)    289.3 to 389.9,   246.2 to 282.2,
                                    mean 307.5 ps     mean 264.9 ps
slice view, register clocks (FF)    176.2 to 235.9    148.8 to 176.5
peak view, register clocks (SS)     144.5 to 176.6    143.2 to 177.6
peak view, register clocks (FF)     89.7 to 106.1     89.4 to 106.3
delay cells at partition clock      4/4/4/4/1         1/0/1/0/1
pins (slices, peak)
flat timing, worst setup/hold       +19.0/+6.9 ps     +12.9/+5.1 ps
static IR drop, slice/peak/top      0.64/0.29/1.85%   0.38/0.30/1.82%
==================================  ================  ================

The aim of at most 8,000 hold delay cells in the design and 3,000 at the
top is missed (12,749 and 5,348). The top's cell area (4,339.9 against
5,067.5 um2) and the block's power (165.9 against 168.7 mW) meet theirs.
The run record *Hold delay cells* gives the three rebuilds that tried for
the aim (F1, F2, F5) and the causes of what stays.

The hold slack left at sign-off is smaller, as the repair now aims at its
margin and keeps nothing past it. Against the flow's routed slack at the
fast corner it reads 3.5 ps worse in the slice (+5.4 against +1.9 ps), 2.7
ps in the peak partition (+5.1 against +2.4) and 6.5 ps at the top (+10.0
against +3.5), within the margins of 5, 5 and 10 ps.

Project's own checks
--------------------

===================  =======  ===========================================================
check                result   note
===================  =======  ===========================================================
four-state           PASS     runs resets, disable, ring
latency              PASS     12 cycles to the frame candidate, 7 for the history read
scan shift           PASS     slice, peak and top, on the final netlists
floorplan check      PASS     every level
flat timing          PASS     +12.9 ps setup (slow, func), +5.1 ps hold (fast, func)
budget check         PASS     all 39 group instances within their budgets; least to
                              spare u_peak frame output, 278.2 of 355 ps (Release 1.2:
                              u_peak enable input, 55.6 of 130 ps)
hold cells           PASS     1,543 / 1,229 / 5,348, 12,749 in the design, under
                              1,700 / 1,350 / 5,900 / 14,000
===================  =======  ===========================================================

The top's clock tree stage (``cts_partition_clocks.rpt``)::

    u_slice0  top registers 1070 at  419.0 ps; inside  264.9 ps; partition registers  407.3 ->  427.9 ps; 1 delay cells
    u_slice1  top registers 1069 at  423.2 ps; inside  264.9 ps; partition registers  416.3 ->  416.3 ps; 0 delay cells
    u_slice2  top registers 1069 at  425.6 ps; inside  264.9 ps; partition registers  411.4 ->  432.5 ps; 1 delay cells
    u_slice3  top registers 1069 at  423.0 ps; inside  264.9 ps; partition registers  418.1 ->  418.1 ps; 0 delay cells
    u_peak    top registers  773 at  421.1 ps; inside  162.7 ps; partition registers  410.3 ->  439.5 ps; 1 delay cells

Other figures
-------------

Read from this run's sign-off reports: die areas 10,400.4, 6,042.6 and
72,900 um2 (aspect 1.44 at the top); mutants 100% and 100% (slice), 93.3%
and 95% (peak), 90% and 85% (top, its own bench); coverage 100% of lines and
branches in the slice, 99.3% and 98.2% in the peak partition, 99.7% and
99.1% at the top; DRC and router violations 0 at every level; clock slew at
the registers 44.0, 43.4 and 37.5 ps (typical).

CI
--

``.ci/run`` on a clean clone of 8a29036 (the release commit with the records
of the hold delay cell trials on top) with an empty HOME passed in 16 min
54 s, run beside the release run's ``--release`` checks. It runs the hold
cell check's planted faults as well.

Weaknesses
----------

- The aim of the hold delay cells is missed; the run record *Hold delay
  cells* lists what stays and what was not tried.
- Hold slack at sign-off is small at every level (+1.9, +2.4 and +3.5 ps at
  FF), within the flow's margins over what it reads itself.
- The slice's bank 2 SRAM is clocked 16 ps behind the mean; the lead reaches
  banks 0 and 1 only.
