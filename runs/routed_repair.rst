Closure by the routed repair
===========================

The release run of 8bb0448 left the top at SIGNOFF FAIL on one setup path
(-11.7 ps), a minimum-period miss of 0.078 ps at the slices' clock pins and
three pins over the slew limit. All three came from the ECO stage, not from
the routes it started from.

Cause
-----

We read the stage reports of that release build (layout tool's timing, slow
corner setup and fast corner hold, ps):

==========  ================  ================  ==========================
level       route             after the ECO     note
==========  ================  ================  ==========================
fsc_slice   +39.5 / +9.4      +0.3 / +10.5      one history read path
fsc_top     +23.0 / +1.2      -18.9 / +11.0     clock group; -57.4 ps on
                                                the partition bounds
==========  ================  ================  ==========================

The ECO repaired slew and load with a margin, hold and setup on estimated
wires for every new cell, and then routed again every net that touched a new
or resized cell. On the top's next layout that was 2,968 buffers and 10,353
nets, whose new routes went round and broke what the repair had priced. The slice's timing
model was written from its route at +0.3 ps, and its minimum period came out
at 941.078 ps against the 941 ps clock, which is the top's minimum-period
miss. The failing stream path also carried four hold buffers from the top's
global-route repair (126 ps at the fast corner), with 158.9 ps of hold slack
left on the extracted wires.

Repair rounds on the ECO's own extraction were tried first, each repairing
only the failing pins and endpoints with no margin and routing only their
nets. On the top they made it worse, because the design repair still priced
the wires from the global route and found 198 and 214 slew violations where
the extraction had none::

    ECO round 1: 0 slew and load misses, setup -67.17 ps, hold 10.74 ps
    ECO round 1: 761 cells added, 2317 nets to route again
    ECO round 2: 0 slew and load misses, setup -72.02 ps, hold 9.00 ps
    ECO round 2: 595 cells added, 1787 nets to route again

The top ended at -198.5 ps, and the rounds were dropped.

Fix
---

The layout tool has a repair of its own for routed designs. It times each
round on a new extraction, routes only what it changed and takes back a
round that loses. It is called from the ECO stage through a hook in tools/,
and the stage keeps its old sequence for OpenROAD. Tried alone on the top's
route (setup -8.9 ps, hold -0.6 ps, 67 pins over the slew limit with
``scan_en`` free):

=====================================  ===========  ==========  =================
repair                                 setup (ps)   hold (ps)   pins over slew
=====================================  ===========  ==========  =================
ECO sequence, first pass               -67.2        +10.7       0
routed repair, ``scan_en`` held        +10.8        +4.1        63
routed repair, ``scan_en`` free        +23.7        +4.1        0
=====================================  ===========  ==========  =================

With ``scan_en`` held, the scan enable's tree has no slew in the timer and
kept 63 pins at up to 0.48 ns, all on its buffers and on register SE pins.
The hook frees it. On the slice's route the repair took 2 s and kept +39.5
ps, lifting hold from +9.4 to +10.4 ps for the flow's 10 ps margin.

The slice keeps 10 ps of setup inside (``eco_setup_margin``), and the top
keeps 5 ps of setup and 5 ps of hold in at most five rounds.

Result
------

The flow at 40cf2e6 (stage reports, ps):

==========  ================  ================
level       route             ECO
==========  ================  ================
fsc_slice   +39.5 / +9.4      +39.5 / +10.4
fsc_peak    +19.0 / +10.0     +19.0 / +12.7
fsc_top     +23.0 / +9.2      +7.1 / +9.5
==========  ================  ================

The top's +7.1 ps is on the flow's bounds at the partition inputs; its own
register paths keep +37.8 ps. No pin is over a slew or load limit with
``scan_en`` free. The slice's model now gives a minimum period of 901.5 ps.

``make signoff`` at 40cf2e6 gave SIGNOFF PASS at ``fsc_slice`` (setup
+50.1 ps, hold +7.1 ps) and ``fsc_peak`` (+27.7 / +12.1 ps). At ``fsc_top``
every check passed, setup +59.7 ps and hold +9.3 ps, and the slack and
electrical checks failed only on the pending rows, which nothing failed under
any more::

    fail pending/setup/func/SS: nothing fails under the pending row fsc_top:slack:setup/func/SS: remove the row
    fail pending/min_period/func/SS: nothing fails under the pending row fsc_top:slack:min_period/func/SS: remove the row

The rows were removed in af6a85b; the release run was made on bf3ab93, the
commit of this record (run record *Release 1.1*). Every one of the project's own checks passed but the
budget check.

Budget check
------------

The budget check failed on 12 group instances (6 in the release run of
8bb0448). Every peak group met; the slices' did not:

==========  =========  =======  ========  ========
instance    group      side     budget    top uses
==========  =========  =======  ========  ========
u_slice1    rd         input    245.0     350.8
u_slice2    rd         input    245.0     306.4
u_slice3    rd         input    245.0     275.6
u_slice0    rd         input    245.0     266.0
u_slice1    enable     input    190.0     220.8
u_slice2    enable     input    190.0     205.7
u_slice3    enable     input    190.0     195.5
u_slice0    rst        input    335.0     339.0
u_slice0    word       input    400.0     403.3
u_slice3    rd         output   550.0     628.4
u_slice2    rd         output   550.0     581.4
u_slice2    cand       output   695.0     698.7
==========  =========  =======  ========  ========

Two causes were read from the flat paths:

- The top's register that launches ``rd_req`` into ``u_slice1`` is clocked
  at 566.3 ps, and the slice register that takes it at 423.0 ps. The layout
  flow bounds the top side of every partition input with
  ``-ignore_clock_latency``, so 143 ps of skew went unseen.
- The history return of ``u_slice3`` passes seven hold buffers (about 700 ps
  at the slow corner) before the top's return register. They were placed at
  the clock tree and global route, where the estimated wires read the top's
  fast-corner hold at -60 to -101 ps. On the extracted route the same paths
  keep 90 to 180 ps of hold slack.

Neither is repaired. The next steps are a bound on the partition inputs that
counts the clock arrival at both ends, and taking surplus hold buffers out of
the partition paths on the routed top. Both stand in the pending list.

Weaknesses
----------

- In the partitions the routed repair runs with ``scan_en`` free too. Their
  func constraints give ``scan_en`` an input budget, so the repair read
  -1304 ps (slice) and -537 ps (peak) on the scan-enable paths and stopped
  after one round. The final figures are taken with ``scan_en`` held and
  show no miss. A trial that frees ``scan_en`` only where its tree has slew
  or load misses gave the same partition slacks and the top +7.4 / +10.8
  ps, but was not signed off, so it was not adopted.
- The top still moves between layouts of nearly equal inputs. Two top
  layouts on the routed repair ended at +7.1 and +7.4 ps on the partition
  bounds (flow's figures), on two sets of partition views, and the trial on
  an earlier route at +23.7 ps.

Make
----

The release run of 8bb0448 had run the partitions' final stages again
inside ``make signoff`` and ``make handoff``. Make 4.4 took a stage stamp
that only pattern rules name for an intermediate file once the second member
of a grouped pattern target reached it, and then judged the stage by the
stamp's FORCE prerequisite. Since e187e76 every stamp is named in a rule of
its own. On a copy of the Makefile with stand-in commands, a second ``make
signoff`` and ``make handoff`` then ran nothing (22 and 8 stage runs
before), and a changed input reran exactly its dependent stages. In this
tree, ``make VIEWS_FROM=final final-top`` after the layouts ran no stage.
