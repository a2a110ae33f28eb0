Release 1.8 spares and router markers
=====================================

This record covers two things. First, the router's uncounted M4 markers
beside the spare modules' blockages, which the run record *Release 1.7
base: outlines, tie wiring and the revision trial* (section Tie wiring)
counted but did not list. Second, a trial change on the top's spares over
those blockages, which is not released. Every run is on the layouts of the
flow at commit cc899ed in the working build, at 15 cores, unless it names
another. The markers, the comparison with sign-off's DRC and the trial's
checks come from the commits that added the marker list and the trial.

Where the router writes them
----------------------------

Every routing stage ends with a warning that it left some markers among
supply shapes, fill and blockages out of its count, and its report of
violations stays empty. The counts are 42 in the slice, 68 in the peak
partition and 34 at the top, in the route and ECO stages alike, and the
first marker named is always Metal Spacing on M4. The flow's
``count_route_violations`` counts the "violation type" lines of the
router's report, and the ECO stage's own check leaves these markers out, so
neither ever sees them. The layout tool's design rule check lists them when
fixed shapes are checked against each other too (a hook in ``tools/``,
whose notes give the message). ``make route-markers`` runs that check on
each level's final database (``flow/route_markers.tcl``), and
``scripts/route_markers.py`` places every marker against the DEF's spare
modules and blockages. The list must hold exactly as many markers as the
last routing left uncounted, each between a supply net and a blockage on
its layer.

The markers
-----------

Every marker lies between a supply shape and a blockage. None involves a
signal net, and none lies inside a blockage.

========== ====================== ===== ============== =========== =======
level      rule                   layer blockage       side        markers
========== ====================== ===== ============== =========== =======
fsc_slice  Metal Spacing          M4    spare module   above/below 21 / 21
fsc_peak   Metal Spacing          M4    spare module   above/below 9 / 9
fsc_peak   Metal Spacing          M4    spare module   left/right  16 / 19
fsc_peak   Corner Spacing         M4    spare module   above/below 4 / 4
fsc_peak   end of line spacing    M4    spare module   above/below 1 / 1
fsc_peak   end of line spacing    M4    spare module   right       5
fsc_top    Metal Spacing          M4    spare module   above/below 14 / 12
fsc_top    Metal Spacing          M4    spare module   left/right  2 / 3
fsc_top    Metal Spacing          M5    keep-out       below       3
========== ====================== ===== ============== =========== =======

The markers beside spare modules lie at 21 of the slice's 31 modules, 13 of
the peak's 32 and 14 of the top's 52. The full list, one marker a line with
its box, supply net, nearest module and blockage, is in
``runs/release_1_8_markers.txt``, which ``make route-markers`` generated.

The supply shapes are the M4 pads of the via stacks from the M2 rails to the
M5 straps. A module's box starts and ends on a rail, and the blockage
reaches 0.5 um beyond it, so its edges lie 0.04 um short of the second rail
beyond the box. That rail's pad is 0.024 um tall, and the gap to the
blockage is 0.028 um, under the router's M4 spacing to a wide shape. Every
marker above or below a module is this gap, 0.028 um tall and as wide as the
part of the pad beside the blockage (up to 0.3 um at the slice's 0.312 um
straps and 0.104 um at the 0.12 um straps of the peak and the top). The
markers left and right of a module come from pads on the rails inside the
blocked span, where a strap passes 0.014 to 0.032 um beside the blockage's
end. Three of the top's 34 markers are not at spare modules. They lie
between VSS straps on M5 and the south edge of the keep-out's M5 blockage (x
120.1 to 141.8 um, y 77.43 to 77.50 um), which the tools' notes already give
as no fault in the GDS.

The GDS holds no blockage (its export passes over the DEF's blockage
layers), so none of these gaps exists as drawn metal.

Sign-off's DRC at the markers
-----------------------------

Sign-off's DRC was run alone at each level (``signoff run
signoff/fsc_LEVEL.toml --only drc``, the top under the lock), and every
level passed:

=========== =========== ================ ========== ============== =========
level       time        windows checked  markers in stock items    items at
                                         windows    (not judged)   a marker
=========== =========== ================ ========== ============== =========
fsc_slice   4 min 53 s  36 of 110        21 of 42   31,090         0
fsc_peak    7 min 10 s  36 of 72         43 of 68   14,546         0
fsc_top     22 min 58 s 152 of 759       18 of 34   138,632        0
=========== =========== ================ ========== ============== =========

The deck runs on a sample of 10 um windows, so only about half the markers
were in its view. ``make route-markers MARKER_SIGNOFF=...`` compares the
deck's items with the markers, and fails on an item of the marker's metal
that touches its box. Of the top's 152 windows, 151 hold cuts from which the
script reads the window's area, so one window was not counted for the
column. The nearest item of a marker's metal was 0.018 um below slice
marker 9 (M4.S.3, at x 45.666 um, y 32.66 um). It is the tip of the same
supply pad against a wire on the next track below, not the gap to the
blockage, and M4.S.3 is among the rules that stock blocks break too.

To cover every marker, the same deck was run on the layout around each one
(``make -j3 route-markers-clips``, 2 um beyond every marker, clipped from
each level's GDS). The three levels took 5 min 26 s side by side. No item
of a marker's metal touches any of the 144 markers. The nearest such items
are 0.018 um away in the slice (the M4.S.3 item above), 0.103 um in the
peak partition (M4.S.5) and 0.372 um at the top (M5.S.5). None of the
markers is a fault in the GDS, so the flow's blockage needs no correction.

A halo of 0.6 um would put the blockage's edges about 0.2 um from the next
pads and clear the markers above and below a module, but it would block more M4
beside the slice's strips, where a halo of 1 um already broke routing. It
was not tried.

Trial change on the spares
--------------------------

The trial makes STATUS bit 3 read ``hold_weak`` (CTRL bit 1). The patch
(``eco/spare_trial.patch``) changes one line of the configuration
registers' read multiplexer. The change list (``eco/spare_trial.txt``)
builds it from four gates of the spare kinds on nets of the base's top:

============== ========= ========================== ==================================
gate           function  spare                      inputs
============== ========= ========================== ==================================
status_hold    NOR2      spare_m29_06_NOR2x1 (low)  address 0x01 decode, inverted;
                                                    ``hold_weak`` QN
reply_done     AND2      spare_m29_09_AND2x2 (high) status DONE; respond strobe
bit3_reply     AND2      spare_m28_09_AND2x2 (high) reply_done, status_hold
reply3_d       OR2       spare_m29_10_OR2x2 (high)  old D of ``reply_data[3]``,
                                                    bit3_reply; drives its D
============== ========= ========================== ==================================

Both kinds of spare are taken: the NOR2 from a module's tie-low row, and
the AND2 and OR2 from tie-high rows. The mapping check passed on fresh
patterns against the netlist synthesized from the patched copy (0
differences). With ``hold_weak``'s QN replaced by ``weak_seen``'s in a copy
of the list, it failed (2 differences), so it sees this change. The
Makefile's ``metal-faults`` plants its fault in a gate of the Release 1.6
list and does not apply here.

The steps of ``make metal`` were run one at a time with ``METAL_CHANGE``,
``ECO_PATCH`` and checksums of the base's top written by ``make
metal-base-sums``. The layout stage took 4 min 1 s and 1.5 GB, and the
router ended with no violation after one iteration (one Metal Spacing on M2
at the first).

======================== ============== ===================
figure                   base top       trial top
======================== ============== ===================
cells added, moved       -              0, 0
nets new, reconnected    -              4, 12
nets rerouted beyond     -              0
the change
masks changed            -              M1 V1 M2 V2 M3
statements, M1 / V1      -              -8 +12 / -8 +12
statements, M2 / V2 / M3 -              -24 +182 / -1 +101
                                        / -2 +156
tie wiring, highest      M3 (104 nets)  M3 (104 nets)
uncounted M4 and M5      34             34, the same places
markers
spare check              -              SPARE PASS, 4 spares
                                        used in 2 modules
setup, slow (ps)         +2.0           -0.7
hold, fast (ps)          +10.1          +10.1
======================== ============== ===================

The change routes in its planned masks, M1 to M3 with V1 and V2, beside the
new blockages of m28 and m29. No V3 or M4 was touched, where the Release
1.6 change had to cut M4 and V3 for one spare flop's tie. The statement
counts are those of the DEF comparison (removed, added). The M1 and V1
statements are the new pins' VIA12s, and the nets rerouted are the change's
own and the three tie nets that lost pins (``spare_m28_hi``,
``spare_m29_hi``, ``spare_m29_lo``).

Two of the top's markers lie at m28. The changed top's markers were listed
by running ``flow/route_markers.tcl`` on its database and the list on its
DEF, by hand, since ``make route-markers`` takes the base levels only. They
equal the base's at every place.

The base's timing figures are the ECO stage's, before fill, and the trial's
are the metal stage's, after fill and with every partition input bounded
by its budget. The slow setup of -0.7 ps is at
``u_peak_side.holdoff_words[0]`` into the peak partition, not on the
change's path. The changed register input reads +256.1 ps of setup at the
slow corner and +68.7 ps of hold at the fast one. Why the base's worst path
reads 2.7 ps worse in the metal stage was not traced, as in the revision
trial of Release 1.7.

Planted faults
--------------

``make route-markers-fault`` shows the list failing, each time with one
fault: on the slice's markers with a signal net put into the first marker,
with the last marker taken out (41 listed against the router's 42), and
against a sign-off item planted on the first marker's box.

Not done and weaknesses
-----------------------

- The trial was not signed off. The bench, the four-state runs, scan shift,
  flat timing and equivalence were not run on it, and the bench would need
  STATUS bit 3 in its expected reads. No test pattern covers the new gates.
- ``make metal`` was not run as one target, and its steps were run one by
  one. ``make route-markers`` has no target for the changed top.
- The power grid loses the via stacks from the rails to each strap inside
  a blocked span (for example, at the slice's module m00 the VDD stacks at
  y 6.21 and 6.75 um), because the grid is built after the blockage. The
  rails still reach the next straps, but the drop at the modules was not
  measured here.
- Sign-off's DRC checks a sample of windows, and the comparison with the
  markers rests on the clipped runs for the rest. Items at a clip's edge
  are cut shapes, so only items that touch a marker's box count.
- The one window of the top without cuts was left out of the window count.
- The top's three keep-out markers stay uncounted by design, and any new
  marker of that kind would be listed but would not fail the list.
