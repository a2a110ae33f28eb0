make signoff from a clean checkout
==================================

``make signoff`` ran once on a clean clone of commit 9b5d203, with an empty
HOME, on 15 cores: every level from RTL to GDS, the sign-off command at each
level with ``--record``, and the project's own checks on the final layouts.
It took 48 min 38 s, of which 9 min were the three layouts. The slice and
the peak partition came out identical to the layouts signed off before (the
same DEF checksums), and ``runs/signoff.csv`` holds the figures of this run.

The lock check compares the limits with the locked copy kept beside the
working tree, so in a clone elsewhere it is not applicable; it passes in the
working tree.

Summary
-------

=================== ===============================================================
step                result
=================== ===============================================================
fsc_slice           SIGNOFF PASS, 26 checks (setup +41.2 ps, hold +12.4 ps, IR 0.45%)
fsc_peak            SIGNOFF PASS, 25 checks (setup +28.8 ps, hold +12.4 ps, IR 0.30%)
fsc_top             SIGNOFF FAIL, 26 checks passed, ir and electrical failed
                    (setup +28.6 ps, hold +11.7 ps, 165.4 mW)
four-state          pass
latency             pass (12 and 7 cycles, bounds 13 and 8)
scan shift          pass at every level on the final netlists
floorplan check     pass, with the slice's utilization as a listed miss
flat timing         ran at both corners in both modes; setup +19.6 ps, hold
                    +11.9 ps at worst
budget check        fails on 15 group instances (see below); the run's summary
                    said pass, because the check was piped into tee and the
                    shell kept tee's status
=================== ===============================================================

The top's misses, from its report::

   FAIL  electrical   11 of 13 items passed, 222 s
         fail slew/func/SS: 2 pins over; worst remap11424/B 0.3223 ns (at most 0.32),
         u_slice1/word_lookahead[27] 0.3203 ns (at most 0.3198)
   FAIL  ir           0 of 2 items passed, 587 s
         fail drop/VDD: 2.3734 % (at most 2), 16.6 mV at u_slice0 (68.47, 191.874)
         fail drop/VSS: 2.6707 % (at most 2), 18.7 mV at u_slice3 (205.194, 67.89)

DRC, LVS, routing, levels, crossings, equivalence, gate-level simulation,
mutants and coverage passed at the top.

Flat timing
-----------

Worst slack per instance at the slow corner in func mode (setup) and the
fast corner in func mode (hold), from ``build/flat``:

=========== ============== ================= ============
instance    setup inside   setup boundary    hold inside
=========== ============== ================= ============
u_slice0    +37.6 ps       +220.1 ps         +12.9 ps
u_slice1    +37.6 ps       +64.0 ps          +12.9 ps
u_slice2    +37.6 ps       +191.4 ps         +12.9 ps
u_slice3    +37.6 ps       +105.2 ps         +12.9 ps
u_peak      +21.9 ps       +102.6 ps         +12.8 ps
=========== ============== ================= ============

The worst setup path of the whole design (+19.6 ps) ends on the enable of
the clock gate beside ``u_slice2`` (``g_side[2].u_side.u_copy_gate``).

Budget check
------------

After the make target was mended (its shell now fails a pipeline on any
failed command), the check ran again on the same reports and failed. The
worst group instances:

============ ========== ======== ========= ==========
instance     group      budget   top uses  over by
============ ========== ======== ========= ==========
u_peak       seed out   500 ps   599.1 ps  99.1 ps
u_slice2     rst in     335 ps   427.1 ps  92.1 ps
u_peak       rst in     215 ps   415.5 ps  200.5 ps
u_peak       frame in   155 ps   256.5 ps  101.5 ps
u_slice1     word in    400 ps   441.7 ps  41.7 ps
u_peak       cand in    390 ps   413.4 ps  23.4 ps
============ ========== ======== ========= ==========

Fifteen group instances are over in all, nine of them at the peak
partition. The top side is not held to the budgets in the top's own flow,
and each layout of the top moves it; the budgets were revised from flat
timing that still had ideal clocks (run record: Slice and top routed).

What was not checked
--------------------

- No second ``make signoff`` ran after the Makefile's shell was mended.
- The top's slew misses (2 to 3 ps on two pins) and IR drop were not
  repaired; the pending list gives their figures.
