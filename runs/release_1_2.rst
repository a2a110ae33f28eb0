Release 1.2
===========

The release run was made on a clean checkout of commit 3a71701 in a fresh
build folder at 15 cores: ``make signoff`` (35 min 46 s), then ``make
handoff`` (35 s), then ``signoff run signoff/NAME.toml --release`` at the
slice and the peak partition side by side (8 min 45 s) and at the top (12 min 4 s).
Every figure below is from this run. It is the first release with the
fix of the run record *Partition clock balance*.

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
the release runs record applies and passes (the figures equal those that
``make signoff`` wrote), and the top's levels check passes.
``runs/signoff.csv`` changed only in the top's figures (below); the
partitions' came out as in Release 1.1, since their layouts repeat at a
fixed thread count and their flow did not change.

==========================  ============  ============  ============
figure                      fsc_slice     fsc_peak      fsc_top
==========================  ============  ============  ============
setup slack (SS)            +50.1 ps      +27.7 ps      +84.8 ps
hold slack (FF)             +7.1 ps       +12.1 ps      +6.9 ps
power (TT, workload)        37.6 mW       3.6 mW        168.7 mW
cell area                   n/a           n/a           5,067.5 um2
die area                    10,400 um2    6,043 um2     72,900 um2
cells synthesized           20,595        22,331        13,681
==========================  ============  ============  ============

The top's cell area fell from 5,486.2 um2 in Release 1.1 and its wire from
742,476 to 718,053 um: with the partitions' registers level with the top's,
fewer hold delay cells went onto the partition outputs.

Project's own checks
--------------------

===================  =======  ===========================================================
check                result   note
===================  =======  ===========================================================
four-state           PASS     runs resets, disable, ring
latency              PASS     12 cycles to the frame candidate, 7 for the history read
scan shift           PASS     slice, peak and top, on the final netlists
floorplan check      PASS     every level
flat timing          PASS     every report and row present (the check then judged form;
                              since c216112 it also judges slack, and passes on these)
budget check         PASS     all 39 group instances within their budgets
===================  =======  ===========================================================

Flat timing, whole design, worst slack (ps), read from the reports::

    corner  mode   setup   hold
    slow    func   +19.0   +17.8
    slow    shift  +392.7  +17.8
    fast    func   +281.2  +6.9   (u_peak_side.threshold[11], scan input)
    fast    shift  +431.0  +6.9

The slow-corner setup path is inside the peak partition
(``u_peak/u_measure.u_power.energy_q[23]``). Every slice instance and the
peak partition have rows of their own, inside and per port group.

The budget check's closest instances (budget, the partition's own slack,
the flat slack and what the top side uses, ps)::

    u_peak     enable     input      130.0    557.9    632.3      55.6  ok
    u_peak     threshold  input      150.0    524.4    600.2      74.2  ok
    u_peak     tmpl       input      180.0    462.8    539.1     103.7  ok
    u_peak     holdoff    input      135.0    539.4    618.0      56.4  ok
    u_slice1   cand       output     695.0    100.8    179.9     615.9  ok

The top's clock tree stage put 4 delay cells in front of each slice's clock
pin and one in front of the peak partition's (the release run's
``cts_partition_clocks.rpt``, read again from that run's build)::

    u_slice0  top registers 1070 at  542.4 ps; inside  307.5 ps; partition registers  470.9 ->  547.3 ps; 4 delay cells
    u_slice1  top registers 1069 at  543.7 ps; inside  307.5 ps; partition registers  462.0 ->  539.3 ps; 4 delay cells
    u_slice2  top registers 1069 at  541.4 ps; inside  307.5 ps; partition registers  468.6 ->  545.6 ps; 4 delay cells
    u_slice3  top registers 1069 at  546.2 ps; inside  307.5 ps; partition registers  463.7 ->  541.0 ps; 4 delay cells
    u_peak    top registers  773 at  541.9 ps; inside  163.0 ps; partition registers  508.0 ->  533.4 ps; 1 delay cells

This record first quoted here the report of trial I in the run record
*Partition clock balance* (top registers at 519 to 522 ps, 4, 4, 5 and 5
delay cells) and said that the layouts repeat. They do not: the release
run's top, rebuilt on a clean checkout, reads its registers 20 to 25 ps
later and has one delay cell fewer in front of u_slice2 and u_slice3.

CI
--

``.ci/run`` on a clean clone of 3a71701 with an empty HOME passed in
14 min 26 s, run beside the release run's layouts, and on a clean clone of
c216112, whose flat timing check also judges slack, in 12 min 5 s.

Not read again
--------------

The outline, static IR-drop, clock-tree, mutant and coverage figures in the
README keep those of Release 1.0; the checks that make them passed in this
run, and their figures were not read from it.
