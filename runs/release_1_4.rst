Release 1.4
===========

The release run was made on a clean checkout of commit 226be34 in a fresh
build folder at 15 cores: ``make signoff`` (49 min 55 s), which rebuilt
Release 1.3 at every level and then made the change on its top, then
``make handoff`` (44 s), then ``signoff run signoff/fsc_top_eco.toml
--release`` (11 min 13 s). Every figure below is from this run unless it
names another. The change itself is described in the run record
*Engineering change of Release 1.4*.

Verdicts
--------

==============  ==================  =========================================
configuration   make signoff        --release
==============  ==================  =========================================
fsc_slice       SIGNOFF PASS (28)   not run (Release 1.3's, unchanged)
fsc_peak        SIGNOFF PASS (27)   not run (Release 1.3's, unchanged)
fsc_top         SIGNOFF PASS (29)   not run (Release 1.3's top)
fsc_top_eco     SIGNOFF PASS (30)   SIGNOFF PASS (31 passed, levels and
                                    record among them)
==============  ==================  =========================================

Not applicable in ``make signoff``: antenna, rebuilt, faults and record at
every level, frozen and levels at the partitions, frozen at Release 1.3's
top, and macros at the peak. The goals of the change (cells added 229 of at
most 658, moved 0, removed 73 of at most 73, nets rerouted 510 of at most
854) and those it shares with the top (cell area, power) pass. The
partitions and Release 1.3's top were signed off with ``--release`` in the
Release 1.3 run and are unchanged, so they were not run with it again.

Release 1.3 rebuilt
-------------------

``make signoff`` writes each configuration's figures to
``runs/signoff.csv``. For ``fsc_slice``, ``fsc_peak`` and ``fsc_top`` the
file came out unchanged against Release 1.3's committed rows (cell area,
slack, power, wire length, synthesized and timed counts), so the rebuilt
top that the change started from matched the signed-off one in every
figure that sign-off records. The run added the rows of ``fsc_top_eco``.

Own checks
----------

Every check of ``make signoff`` passed on both tops:

=====================  =========================  =========================
check                  Release 1.3 top            changed top
=====================  =========================  =========================
flat timing, worst     +12.9 / +5.1 ps            +12.9 / +5.1 ps
setup / hold
budget check           39 of 39 instances         39 of 39 instances
peak seed output, top  307.7 of 560 ps            480.2 of 560 ps
side uses
hold delay cells       12,749 (top 5,348)         12,759 (top 5,358)
scan shift, top        33 chains, longest 209     33 chains, longest 225
four-state, latency    pass                       pass (patched copy)
counter bench          none                       pass
floorplan check        pass                       pass
=====================  =========================  =========================

The seed output group of the peak partition now uses 480.2 ps of its 560 ps
on the top's side, against 307.7 ps in Release 1.3, because the new send
decision sits between the peak's ``seed_valid`` and the seed data registers.

Function at the top
-------------------

In the release run of the changed top, coverage reached 99.73% of lines and
99.16% of branches, and the mutants 27 of 30 and 17 of 20 in control logic
(90% and 85% against bars of 85% and 70%), with the design's own bench
alone. Two mutants fell in the new logic (``u_seed_out.held`` stuck at 1,
``peak_seed_valid`` inverted in ``send``), and both were caught in the
disable run. The six survivors all lie in Release 1.3's logic
(``fsc_valid_map``, the ring port's ``respond``, the divider's remainder,
a slice side's copy gate, the peak's reset and the ring node's
``reset_ack``), the same as in the patched RTL's development run.

Hand-off
--------

``make handoff`` delivered the changed top (GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC of both modes) with the unchanged partitions.
The top's netlist and SPEF in ``build/handoff`` are byte for byte those of
``build/fsc_top_eco``, and the GDS check passed (``check_handoff_gds:
PASS``, both partitions' cells drawn as in their final GDS).

Not done
--------

- The partitions and Release 1.3's top were not run with ``--release``
  again, as said above.
- CI on a clean checkout (``.ci/run``, empty HOME) passed at c9631d0, the
  commit of this record, in 13 min 5 s. It runs the patched copy's design
  and bench checks and the counter bench, not the change's layout.
