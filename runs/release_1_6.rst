Release 1.6
===========

The release run was made on a clean checkout of commit 3336e2e in a fresh
build folder at 15 cores: ``make signoff`` (48 min 32 s), which laid out
every level of the Release 1.5 base from the RTL of record, made the change
of Release 1.6 in metal on its top (``make metal``), and ran the sign-off
command at the three levels of Release 1.5 and on the changed top with the
project's own checks; then ``make handoff`` (54 s); then ``signoff run
--release`` at every configuration (the partitions side by side, 7 min
32 s and 7 min 40 s, then the two tops side by side). A CI run on a clean
clone of the same commit ran beside ``make signoff``, so its times are
longer than the machine alone would give. CI passed there in 11 min 43 s.

With the two tops' ``--release`` runs side by side, the machine ran out of
memory 2 min 14 s in, and the kernel stopped the Release 1.5 top's run
(exit 137, no verdict). The Release 1.6 top's run went on and passed (11
min 37 s). The Release 1.5 top's ``--release`` run was then made again
alone on the same checkout and build and passed (11 min 28 s). Two
top-level sign-off runs need more than this machine's 47 GB. Every figure below is from this run unless it
names another. The plan is in the *Hydroid-FSC specification*, section
Release 1.6 in metal, and the trials that shaped it in the run record
*Release 1.6 on the spares*.

The rebuilt Release 1.5 top carried the checksums of the Release 1.5
release run (DEF, database and netlist), which ``make metal`` checks before
layout, and the changed top's DEF equals the one of the last working layout
before the release commit.

Verdicts
--------

==============  ==================  ==================
configuration   make signoff        --release
==============  ==================  ==================
fsc_slice       SIGNOFF PASS (28)   SIGNOFF PASS (29)
fsc_peak        SIGNOFF PASS (27)   SIGNOFF PASS (28)
fsc_top         SIGNOFF PASS (29)   SIGNOFF PASS (30)
fsc_top_metal   SIGNOFF PASS (30)   SIGNOFF PASS (31)
==============  ==================  ==================

``fsc_top`` is the Release 1.5 top and ``fsc_top_metal`` the Release 1.6
top, with the locked limits of ``fsc_top``. With ``--release`` the levels
and record checks pass at both tops. The change's configuration
passed its frozen check (19 items: ports, pins, pin order, outline, base
layers, clock tree and the layers V0, V4, M5, V5, M6, V6, M7, V7, M8, V8,
M9, V9 and Pad unchanged) and its goals: cells added, removed, moved and
resized 0 (at most 0), nets rerouted 50 (at most 55). Its equivalence
check proved the routed netlist against the resynthesized patched RTL.

Own checks
----------

Every own check of ``make signoff`` passed on the Release 1.5 levels and on
the changed top:

=====================  ====================================================
check                  changed top
=====================  ====================================================
benches of the         four-state, latency and counter bench pass
patched copy
scan shift             every chain of the changed top; the chain of
                       ``scan_out[114]`` has 210 flops (209 in Release
                       1.5) and ends without an inversion (one before),
                       and the longest chain stays at 210
flat timing            +20.9 ps setup (slow, func), +5.1 ps hold (fast,
                       func), as for Release 1.5; at the change's own pins
                       +122.6 ps setup (``reply_data[2]``, slow, func)
                       and +42.3 ps hold (the spare flop's SI, fast, func
                       and shift)
budget check           39 of 39; the peak's frame output uses 322.7 of 355
                       ps, as for Release 1.5
hold delay cells       11,145, as for Release 1.5 (no cell added)
floorplan check        pass
spare check            pass; 21 spares used in 5 modules, no freed cell
planted faults         the mapping check fails on a wrong input (4
                       differences), the DEF comparison on a moved cell
=====================  ====================================================

The DEF comparison (``make metal``) counts no cell added, removed, resized
or moved, the supply wiring unchanged, 21 new nets, 50 nets rerouted (every
one of them a net of the change) and seven masks changed:

=======  ===================  =======
layer    statements removed   added
=======  ===================  =======
M1       41                   62
V1       41                   62
M2       126                  670
V2       21                   363
M3       37                   557
V3       2                    0
M4       3                    0
=======  ===================  =======

V3 and M4 change only where the spare flop's tie-low jumper was trimmed.

Against Release 1.5
-------------------

The Release 1.5 top of the same run is the reference, and its figures equal
those of the Release 1.5 release run.

=============================  ==================  ==================
figure (top)                   Release 1.5         Release 1.6
=============================  ==================  ==================
setup / hold slack             +78.2 / +4.4 ps     +80.4 / +4.4 ps
seed output setup              +200.8 ps           +198.5 ps
flat timing                    +20.9 / +5.1 ps     +20.9 / +5.1 ps
closest budget                 322.7 of 355 ps     322.7 of 355 ps
power (TT, workload)           164.353 mW          164.354 mW
clock power                    3.4651 mW           3.4653 mW
static IR drop                 1.83%               1.83%
wire length                    720,653 um          721,297 um
vias                           394,153             394,514
nets rerouted                  -                   50
masks changed                  -                   7
spares used                    0                   21 in 5 modules
modules within 25 um of the    8                   8, 3 untouched
configuration and reply
registers
registers                      6,767               6,768
=============================  ==================  ==================

The worst setup path at the top is the stream input ``stream_data[156]``
to ``u_stream_stage.g_lane[0].lane_data[156]`` in both, which the change
does not touch. Its slack rose by 2.2 ps while the seed output's fell by
2.3 ps, the same shift in opposite directions at an input and an output.
The cause was not traced; the clock latency of the top's registers moved
by 0.01 ps. Wire grew by 644 um (the estimate was 635 um) and 361 vias,
all on M2 and M3 but for the trim. Power grew by 0.3 uW.

Function
--------

The change's configuration ran the patched bench (12 of 12), coverage
(lines 99.73%, branches 99.17%) and mutants (90%, control 85%, the six
survivors of Release 1.5 in Release 1.3 logic). None of the mutants that
sign-off drew fell in the new logic; the twenty mutants of the new logic
written by hand were each caught (run record *Release 1.6 on the spares*).

Hand-off
--------

``make handoff`` handed off the partitions of Release 1.5 and the top of
Release 1.6: its netlist and SPEF equal ``build/fsc_top_metal``'s, the
netlist holds the used spares connected, and its LEF and Liberty models
were written again from the changed top. The run's hand-off held no DEF.
DEF was added to the hand-off after the release commit (a13fa44), and
``make handoff`` was run again on the same build at that commit: 56 s, no
layout stage rerun, 30 views with the three DEFs in the manifest, and the
top's DEF, netlist and SPEF equal to ``build/fsc_top_metal``'s.

Unchecked and open
------------------

- The new logic's mutants are the hand-written ones, not sign-off's draw.
- The masks of V3 and M4 could be saved by keeping the tie jumper as a
  stub, which was not tried.
- The gates of the change have no fault coverage, and three pins left on
  tie nets hold faults that no pattern can show. Test patterns must be
  generated again for the longer chain.
- The hold delay cell aim (8,000) stays missed at 11,145, and the hold
  slack at the top stays +4.4 ps.
