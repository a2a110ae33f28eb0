Release 1.7 base: outlines, tie wiring and the revision trial
=============================================================

Release 1.7 lays out every level again. The partition outlines are derived
again from the final netlists with the spare cells, the tie wiring of the
spares is kept below M4, and REVISION's minor number is drawn so that a
later release can set it in metal. The derivation is the specification's
(section Sizes and margins), and this record gives the runs that shaped the
base, failing ones included, and the trial of the revision procedure. Every
run is at 15 cores in the working build, on the sources of commits aa58c12
and 72d372f with the flow as committed at 7c41b2e unless a run names
another setting. The release run of 7c41b2e on a clean checkout is in the
run record *Release 1.7*, and its final DEFs equal those of run T4 below.

Sources
-------

The Release 1.6 patch was applied to the sources, and REVISION was changed
from 32'h0000_0106 to 32'h0000_0107. ``rtl/top/fsc_revision.v`` is new, and
the configuration registers take REVISION's minor number from it. Against
the Release 1.6 patched copies, the four files that the fold touches differ
as follows:

========================== ===================================================
file                       difference from the Release 1.6 patched copy
========================== ===================================================
rtl/top/fsc_config_regs.v  REVISION_VALUE (32'h0000_0106) becomes
                           REVISION_MAJOR 8'h01 and REVISION_MINOR 8'h07, the
                           minor number comes from ``u_revision``, and 0x1E
                           reads {16'h0000, major, minor}
tb/fsc_tb.sv               REVISION is 32'h0000_0107, and the writes next to
                           0x1E take it instead of the literal 32'h0000_0106
tests/counter_tb.sv        none
tests/cases/ring.hex       none (the case generator writes the same file)
========================== ===================================================

The design files of the three levels name ``fsc_revision.v``, and the
simulator's four-state runs and the counter bench take the two tie cells'
models. The benches were run on the folded sources: the sign-off bench 16 of
16 at the top and 15 of 15 at each partition, ``tb/run_bench.sh`` 12 of 12,
the counter bench, the four-state runs and the latency bench pass. With
REVISION_MINOR left at 8'h06 the ring run fails ("read of REVISION:
00000106, expected 00000107") at every level. Coverage at the top is 99.7%
of lines and 99.2% of branches, and mutants 90% and 85%, as in Release 1.6.

Outlines
--------

========== ============== ============ ============ =========== =========
trial      slice          peak         floorplan    floorplan   die goal
                                       slice        peak
========== ============== ============ ============ =========== =========
Release    108 x 96.3 um  54 x 111.9   52.95%       59.96%      met
1.6        (348 rows)     (406 rows)
T1 to T4   108 x 97.38    54 x 115.68  51.92%       57.96%      met
           (352 rows)     (420 rows)
========== ============== ============ ============ =========== =========

Each partition keeps its width and grows in height, by four rows in the
slice and by 14 in the peak partition. Three rows more in the slice would
give 52.17%. The grids and the reach placed 31 and 32 modules as before.
The top keeps 324 x 225 um and its keep-out, and its upper row moves up by
1.056 um to y = 121.344 um, the nearest M4 track within a channel of 12 um
(11.964 um). The top's floorplan placed 52 modules and blocked 93.1 um2 of
free rows beyond reach (189.2 um2 in Release 1.5).

The floorplan check now holds the floorplan within 0.5 points of the target.
On the slice's floorplan cut back to 348 rows it fails with one fault
(52.95%), and without a floorplan file it fails, since it cannot read the
figure.

Tie wiring
----------

The spare check now reports the highest metal of each level's tie wiring.
On the Release 1.5 base, which Release 1.6 kept, every tie net reached M3
or M4:

========== =============== ========================= ==================
run        M4 blockage     tie wiring, highest       result
========== =============== ========================= ==================
Release    none            M4 (slice 28 of 62, peak  Release 1.6 cut M4
1.5                        32 of 64, top 49 of 104)  and V3 for one tie
T1         module box      slice M4 (1 net), peak M3 one slice tie net
                                                     stepped 0.1 um
                                                     below its module
T2         box + 1 um on   peak M3; slice stopped    42 routing
           every side                                violations
T3, T4     box + 0.5 um    M3 at every level (62,    routed clean
           above and below 64 and 104 nets)
========== =============== ========================= ==================

In T2 the blockage of the modules in the slice's strips came within spacing
of the M4 wires that join the edge pins to the SRAM pins (39 of the 42
violations, "Metal Spacing" against the obstruction at x 6.6 and 101.0 um).
Kept to the module's width, the blockage leaves those wires their tracks.
Since T3 the router reports 42 (slice), 68 (peak) and 34 (top) spacing
markers on M4 among blockages that it does not count as violations; they
were not listed one by one, and sign-off's DRC of the GDS, which holds no
blockage, passes at every level. No change on the spares was tried on a
layout with the blockage, so that such a change routes beside it is not
shown.

The check fails on a copy of the routed slice with one M3 wire of a tie net
moved to M4 and on one with a tie net's wiring taken away (``make
spare-tie-fault``, each with its one fault).

Hold at the slice's SRAM inputs
-------------------------------

In T3 the slice failed sign-off's hold at the fast corner by 1.2 ps, on
``data_q[131]`` to bank 1's ``wd_in[3]`` (through two repair buffers), where
the flow read +4.9 ps. The SRAM's timing views are typical only, and the
flow's fast-corner estimate of this pin differs from sign-off's by more than
the common hold margin of 5 ps. The slice's routed repair keeps 8 ps for
hold since T4 (+8.1 ps worst in the flow), and the slice passes sign-off.
The cost is 155 more hold delay cells in the slice (1,581 against 1,426 in
a trial of T4's layout with the margin of 5 ps), 620 in the design.

Hold delay cells
----------------

The hold cell count misses its limits at the top and in the design:

============== ========== ========= ============== =======
level          Release    T4        T4 with the    limit
               1.5 / 1.6            slice at 5 ps
============== ========== ========= ============== =======
slice          1,360      1,581     1,426          1,700
peak           1,207      1,293     1,293          1,350
top            4,498      6,589     5,950          5,900
design         11,145     14,206    12,947         14,000
============== ========== ========= ============== =======

At the top, the read data outputs of the four slices took 1,337 cells (194
in Release 1.5), and the stream inputs 2,905 (1,954). The top's tree brings
the registers beside a partition's ports level with the partition's mean
register latency from its views, and the new slice's mean at the fast
corner is 161.7 ps against 152.2 ps, while its read data registers' clock
to output in the fast view stays at 205.2 ps (204.0 ps). The top registers
that take the read data therefore clock about 9.5 ps later against the
launch, and their hold slack without delay cells fell from +7.7 to +25.8 ps
to -1.5 to +4.4 ps, under the top's hold margin of 10 ps. The stream inputs'
count moved between two top layouts of the same floorplan from 2,905 to
2,214 with the slices' hold margin alone changed, so part of it is the
layout's own spread. A trial after the release run (H1, on 25388f7) lowered
the top's hold margin from 10 to 8 ps: the top took 6,054 cells (still over
5,900) and the design 13,671, and sign-off's hold at the top fell from +4.8
to +0.8 ps, so the margin stays. No fix was found within the release: a later layout
could balance the top to the slices' read data registers rather than to
their mean, or lower the top's margin where sign-off reads no worse than
the flow. The miss stands listed with these figures.

Revision in metal
-----------------

The floorplan placed the eight tie pairs from (279.18, 183.87) um in a
flipped row. Each trial moved the four bits that differ between 0x07 and
0x08 on the routed top (``make revision-trial``).

===== ================================ ============================== ==========
run   base                             router                         masks
===== ================================ ============================== ==========
REV1  M3 blocked over each pair        M2 and M3                      M1 V1 M2
                                                                      V2 M3
REV2  and the unshared M2 tracks       M2 and M3                      M1 V1 M2
      blocked (T4)                                                    V2 M3
REV3  T4                               detailed router's top layer M2 stopped
REV4  T4                               M3 open, no global capacity    as REV2
===== ================================ ============================== ==========

- REV1: bit 1's wire ran on the track 0.045 um above the row's edge, which
  the tie-high pin reaches and the tie-low partner does not, so the router
  moved the wire to the next track and changed a V2 and an M3 stub. The
  unshared tracks (0.045 and 0.225 um above the edge) are blocked over each
  pair since T4.
- REV2: bits 0 to 2 change their VIA12 and the M2 wire to the partner's pin
  alone (M1 4 and V1 4 via statements, M2 8 removed and 11 added). Bit 3,
  from the tie-low cell to the tie-high partner, was joined on the next
  track through a new M3 wire and two VIA23s (V2 2, M3 3 statements),
  although its M2 wire ran on a track that the partner's pin reaches. Why
  the router did so was not traced. ``scripts/metal_diff.py`` with the
  allowed masks M1, V1 and M2 fails on it, as it must, and so does the
  trial target.
- REV3: with M2 as the detailed router's top layer, it found no access to
  942 ports (on M4 to M7) and stopped.
- REV4: the global router's M3 without capacity changed nothing, and the
  setting was taken out again.

The M1 statements are the VIA12s' bottom pads, whose M1 lies on the pins'
bars, and the M2 change is the router trimming the stub left at the old pin.
A change of V1 alone, with the stub kept and every wire leaving its pair
over the partner, was not tried, nor was a comparison of the masks in the
GDS; the counts are those of the DEF statements.

Sign-off of the trial (REV2, ``signoff/fsc_top_revision.toml`` with the
checks frozen, goals, equiv, rtl and structure):

- equiv and rtl pass: the trial's netlist is proved equal to the netlist
  synthesized from the RTL that reads 0x08 and to that RTL.
- frozen fails on V2 and M3, at bit 3's new VIA23 (281.313, 183.951 um);
  every other layer, the base layers, ports, pins, outline and clock tree
  are unchanged.
- The goals count 4 cells added and 4 removed, where the DEF comparison
  finds none added, removed, moved or resized. Sign-off appears to count the
  four tie cells left with their outputs open as removed and the four
  partners that now drive the bits as added. The other goals have no figure
  under ``--only``.
- Not run on the trial: the bench (the trial's patch changes the RTL alone,
  and the bench expects 0x0107), gate-level simulation, timing sign-off,
  DRC and LVS. The layout flow's own timing of the trial, with every
  partition input bounded by its budget less 10 ps, read -1.3 ps of setup at
  ``u_slice1/word_data[364]`` and +10.1 ps of hold. The base's routed repair
  had read +18.3 ps before fill, and the flow does not time the base after
  fill, so the difference was not traced; sign-off's timing of the base is
  in the run record *Release 1.7*.

Not done
--------

- A V1-only revision move (stub kept) and a GDS comparison of the masks.
- A second metal release from the database of a first one.
- A listing of the router's uncounted M4 markers, and a change on the spares
  over the new M4 blockages.
- The fix of the hold cell count (above).
