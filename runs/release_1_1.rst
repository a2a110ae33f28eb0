Release 1.1
===========

The release run was made on a clean checkout of commit bf3ab93 in a fresh
build folder at 15 cores: ``make signoff`` (65 min 12 s), then ``make
handoff`` (1 min 25 s), then ``signoff run signoff/NAME.toml --release`` at
the slice and the peak partition side by side (21 min) and at the top (27
min). Every figure below is from this run.

Verdicts
--------

==========  ==================  =========================================================
level       make signoff        --release
==========  ==================  =========================================================
fsc_slice   SIGNOFF PASS (28)   SIGNOFF PASS (29 passed)
fsc_peak    SIGNOFF PASS (27)   SIGNOFF PASS (28 passed)
fsc_top     SIGNOFF PASS (29)   SIGNOFF PASS (30 passed, levels among them)
==========  ==================  =========================================================

Not applicable in the release runs: frozen, antenna, rebuilt and faults at
every level, levels at the partitions and macros at the peak. ``make
handoff`` ran no layout stage again, so the top's release run found the
partitions' own runs on the GDS files it merges. ``runs/signoff.csv`` came
out unchanged from the committed one.

==========================  ============  ============  ============
figure                      fsc_slice     fsc_peak      fsc_top
==========================  ============  ============  ============
setup slack (SS)            +50.1 ps      +27.7 ps      +59.7 ps
hold slack (FF)             +7.1 ps       +12.1 ps      +9.3 ps
power (TT, workload)        37.6 mW       3.6 mW        169.4 mW
die area                    10,400 um2    6,043 um2     72,900 um2
cells synthesized           20,595        22,331        13,681
==========================  ============  ============  ============

Project's own checks
--------------------

===================  =======  ===========================================================
check                result   note
===================  =======  ===========================================================
four-state           PASS     runs resets, disable, ring
latency              PASS     12 cycles to the frame candidate, 7 for the history read
scan shift           PASS     slice, peak and top, on the final netlists
floorplan check      PASS     every level
flat timing          PASS     every report and row present
budget check         FAIL     12 group instances over their budgets
===================  =======  ===========================================================

Flat timing, whole design, worst slack (ps)::

    corner  mode   setup   hold
    slow    func   +19.0   +22.2
    slow    shift  +390.6  +22.2
    fast    func   +267.7  +1.7   (u_stream_stage.g_lane[3].lane_data[14])
    fast    shift  +430.3  +1.7

The budget check's failing lines::

    u_slice2   cand       output     695.0    100.8     97.1     698.7  FAIL: over budget
    u_slice1   enable     input      190.0    452.1    421.3     220.8  FAIL: over budget
    u_slice2   enable     input      190.0    452.1    436.4     205.7  FAIL: over budget
    u_slice3   enable     input      190.0    452.1    446.6     195.5  FAIL: over budget
    u_slice0   rd         input      245.0    373.5    352.5     266.0  FAIL: over budget
    u_slice1   rd         input      245.0    373.5    267.7     350.8  FAIL: over budget
    u_slice2   rd         input      245.0    373.5    312.1     306.4  FAIL: over budget
    u_slice3   rd         input      245.0    373.5    342.9     275.6  FAIL: over budget
    u_slice2   rd         output     550.0    126.2     94.8     581.4  FAIL: over budget
    u_slice3   rd         output     550.0    126.2     47.8     628.4  FAIL: over budget
    u_slice0   rst        input      335.0    305.9    301.9     339.0  FAIL: over budget
    u_slice0   word       input      400.0    146.4    143.1     403.3  FAIL: over budget

These are the same figures as ``make signoff`` at 40cf2e6 gave (run record
*Closure by the routed repair*), since the layouts repeat at a fixed thread
count. The top's clock tree reads the cause: the top register that launches
``word_data`` into ``u_slice1`` is clocked at 605.3 ps and the slice's clock
pin at 127.8 ps, so the partition's registers (about 326 ps inside) are
clocked about 150 ps before the top registers beside them. That skew adds to
every partition input and, at the clock-tree and global-route stages, made
the slice-to-top paths read as hold misses, which the repair answered with
the hold buffers that now load the history return. Neither cause is
repaired; the item stays in the pending list.

The design is therefore not signed off in full: SIGNOFF PASS stands at all
three levels, and the project's budget check fails.
