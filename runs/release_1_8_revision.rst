Release 1.8 revision trial: the minor number in V1
===================================================

The revision procedure was tried again on the routed Release 1.8 top,
setting REVISION's minor number from 0x08 to 0x17. Bits 0, 1, 2 and 4 move
from tie-low cells to their tie-high partners and bit 3 from its tie-high
cell to its tie-low partner. The aim was a change of V1 alone. To reach it
the finish stage now draws each bit's M2 wire over both pins of its pair,
and the trial moves each bit's VIA12 under that wire itself instead of
leaving the move to the router. The masks are counted on the GDS by a new
comparison, ``scripts/gds_xor.py``. Every run is at 15 cores in the working
build, with the thread counts of the flow's settings, on the sources of
cc899ed. REV1 started from the routed top of the main flow at that commit,
and the later runs from the same top with the drawing.

Drawing
-------

After fill, the finish stage adds one M2 segment to each bit's net, on the
track of the bit's VIA12, from the driving cell's pin bar to the partner's,
reaching 0.014 um past each bar centre (the half width of VIA12's M2 pad).
On the rebuilt base all eight segments were drawn without a conflict:

::

    revision: 8 bit wires drawn over both pins of their pairs
    revision: the tie pairs hold minor number 0x08 after stage final

The bits' VIA12s lie on the tracks 0.081 um above the flipped row's edge
(bits 0, 1 and 3 to 7) and 0.153 um (bit 2), both of which the two pins
reach. Apart from the eight segments, the rebuilt top's final DEF equals the
routed top that the trials started from. The drawing took 2.1 s. Since
the procedures are in a file that every stage reads, every level was laid
out again from its floorplan, in 15 min 21 s. No sign-off
DRC run was made on the base with the segments, but the trial's GDS, which
holds them, went through the DRC check below.

Trials
------

REV1 to REV3 were run by hand with ``flow/metal_eco.tcl`` on copies of the
final top. REV4 is ``make revision-trial`` on the rebuilt base.

===== ========================= ================== ========================== ==========
run   base                      move               DEF statements changed     GDS masks
===== ========================= ================== ========================== ==========
REV1  routed top, no drawing    router, M2 and M3  M1 5/5, V1 5/5, M2 10/11   V1 M2
REV2  with the drawing          router, M2 and M3  as REV1, drawing removed   not written
REV3  with the drawing          via moved, no      M1 5/5, V1 5/5, M2 5/5     not compared
                                router             (the five VIA12s)
REV4  rebuilt, with drawing     as REV3            as REV3                    V1
===== ========================= ================== ========================== ==========

- REV1: the router, as in Release 1.7, joined every new pin on M2 and
  trimmed the old stub. It also added an M2 patch on bit 0's net at a reader
  pin 1.9 um from the pair (281.273, 184.554 um). In the GDS, M1 does not
  change, since each VIA12's M1 pad lies inside the pin's bar, but M2 loses
  four stubs and gains bit 4's new wire over its partner and bit 0's patch.
  No V2 or M3 changed this time.
- REV2: the drawn base with the same router step gave a final DEF equal to
  REV1's byte for byte (sha256 ac40cecb...). The router had removed the
  eight drawn segments and routed the five nets as before.
- REV3: the trial's commands move each pin and its VIA12, and
  ``flow/metal_eco.tcl`` runs no router when the change draws its own
  wires. The DEF comparison finds the five VIA12 statements moved and
  nothing else (1 min 24 s for the layout step).
- REV4: the same on the rebuilt base, through the whole target. The DEF
  comparison passes with M1, V1 and M2 allowed, and the GDS comparison with
  V1 alone.

The DEF comparison of REV4:

::

    cells added           0
    cells removed         0
    cells resized         0
    cells moved           0
    supply wiring         same
    nets reconnected      5
    layer   statements removed   added
    M1                       5       5
    V1                       5       5
    M2                       5       5
    rerouted beyond the change's nets: 0

The GDS comparison of REV4 (66 s):

::

    layers differ   1: V1
    V1        21/0       5 shapes in the base only,    5 in the change only, 0.003240 um2
        base   (279.306, 183.942) (279.324, 183.960)
        base   (280.062, 183.942) (280.080, 183.960)
        base   (281.574, 183.942) (281.592, 183.960)
        base   (282.330, 183.942) (282.348, 183.960)
        base   (280.818, 184.014) (280.836, 184.032)
        change (279.468, 183.942) (279.486, 183.960)
        change (280.224, 183.942) (280.242, 183.960)
        change (281.736, 183.942) (281.754, 183.960)
        change (282.492, 183.942) (282.510, 183.960)
        change (280.980, 184.014) (280.998, 184.032)
    GDS XOR PASS: no layer beyond V1 differs

A VIA12 is one DEF statement on M1, V1 and M2, so the DEF comparison and
the frozen check cannot tell a V1-only move from one that changes M1 and
M2. The GDS comparison can, and it is the mask count.

Why bit 3 went through M3 in Release 1.7
----------------------------------------

The router does not keep a changed net's wire. REV2 shows it: it ripped up
each of the five nets and routed it again from the global route, dropping
the drawn segments, and REV1's patch at a reader pin 1.9 um away shows the
same on a net without them. The detailed router reaches a pin only at one
of the access points that it chose for the cell, so the new path comes out
wherever the fresh route puts it, and the old wire's track has no weight.
The Release 1.7 trial's DEF is not kept, so that path was not seen. Its new
VIA23 at (281.313, 183.951 um), west of pair 3, fits a fresh route that
joined the partner's pin on one track and the rest of the net on another,
with M3 blocked over the pair and no signal routing in M1, so the only way
between the tracks was through M3 beside it.

The drawing prevents it because it makes the router unnecessary. With M2
already over both pins, the move is one via, which the trial draws, and the
router never touches the bit nets. ``flow/metal_eco.tcl`` stops when a
change both draws nets and needs the router, since the router would redraw
the drawn ones.

Checks seen to fail
-------------------

- ``make revision-gds-fault``: one M3 box (281.5, 183.9) to (281.518,
  184.1 um), planted over pair 3 in a copy of the base's GDS, fails the
  comparison (``GDS XOR FAIL: M3 beyond V1``) in 1 min 42 s on the rebuilt
  base, planting included. It needs the routed top's GDS and takes minutes, so it stays out
  of ``make ci``.
- ``make revision-wire-fault``: a via move on the routed top before the
  drawing stops on bit 4, whose wire leaves its pair away from the partner
  (``_12063_ has no M2 over revision_partner_4, so the move would change
  M2``), and the drawing stops on an M2 obstruction planted over bit 0's
  partner. Without the obstruction the drawing passes and every bit's via
  moves (6 s on the eco stage of the rebuilt top). It needs the routed top,
  so it stays out of ``make ci`` too.
- ``make revision-stage-fault`` still stops on its four planted faults and
  passes on the placed top.

Sign-off
--------

``make revision-trial`` ran ``signoff/fsc_top_revision.toml`` with frozen,
goals, equiv, rtl, structure, placement, routing, lvs, drc and slack, under
the machine's lock for top sign-off runs (REV4). The whole target took
30 min 22 s, 25 min 51 s of it in sign-off, most in drc.

========= ======= ==========================================================
check     result  items
========= ======= ==========================================================
frozen    pass    23 of 23: ports, pins, pin order, outline, base_layers,
                  clock tree, and V0, V2, M3 to M9, V3 to V9 and Pad
                  unchanged
equiv     pass    74 outputs, 6,768 registers and 3,362 macro inputs equal to
                  the netlist synthesized from the RTL that reads 0x17
rtl       pass    the same, against that RTL (both with scan_en at 0)
structure pass    6 of 6
placement pass    4 of 4
routing   pass    0 of 45,043 signal nets open, 0 shorts, 0 violations
lvs       pass    0 of 45,045 nets open, 0 shorts (wires traced to the
                  cells' pins, partitions not checked inside)
drc       pass    152 of 759 windows, 258 rules (138,632 markers in 15 rules
                  that stock blocks break too, not judged), one window
                  (274.3 to 285.3 um by 175.5 to 186.5 um) over the eight
                  pairs
slack     fail    timed on the wrong partition views (below), run again
goals     fail    cells_added 5 and cells_removed 5 (at most 0),
                  cell_area_um2 5542.2 (at most 4790); cells_moved 0,
                  cells_resized 0 and nets_rerouted 5 (at most 5) pass
========= ======= ==========================================================

The first slack check failed on hold up to -157 ps and on the partitions'
minimum pulse width (-14.6 ns at ``u_slice1/clk``). While the run went on,
``make revision-stage-fault`` and ``make revision-wire-fault`` were started
without ``VIEWS_FROM=final``, and make wrote the partitions' Liberty views
again from placement and laid the top out again on them up to its eco
stage. The run timed the top with those views. The views were written
again from the final partitions and the top's stages again up to eco, whose
DEF came out as before, so the final top was not rewritten (its checksums
were compared). slack was then run again on its own:

========= ============= ============== =============
corner    setup (ps)    hold (ps)      mode
========= ============= ============== =============
slow      +54.8         +20.0          func
typical   +197.8        +13.6          func
fast      +273.2        +5.5           func
slow      +390.0        +20.0          shift
typical   +417.1        +13.6          shift
fast      +429.6        +5.5           shift
========= ============= ============== =============

All 36 items pass. The worst setup path runs from ``stream_valid`` into the
frame counter, and the worst hold path ends at a slice side's
``return_data`` register, neither of them through a revision bit. The
layout flow's own timing of the trial read -0.7 ps of setup at the slow
corner and +20.0 and +10.1 ps of hold at the slow and fast corners, with
every partition input bounded by its budget less 10 ps.

The cell area goal fails on the base's cells, since the trial adds none.
The base's own sign-off figure was not read here. The goals bench_samples,
added_cells and power_mw have no figure under ``--only``.

The goals count 5 cells added and 5 removed where the DEF comparison finds
none added, removed, moved or resized, and so did REV1 through the router.
The figures read as if sign-off counted a netlist cell only while one of
its pins is connected: the partner that takes a bit counts as added and the
tie cell that leaves it as removed, while base_layers finds the same cells in the same places.
``make revision-count-case`` shows it on a block of two fixed tie cells that
swap one output: placement and base_layers pass with no change, and the
figures read one cell added and one removed. Release 1.6 counted 0 for 21
spares because every spare keeps an input on its module's tie net. The
count does not match sign-off's description of a metal-only change, so it
is taken as the tool's, and the DEF comparison stands in for it.

Not done
--------

- Release 1.7's trial was not rebuilt, so the cause of its M3 wire is
  inferred from this release's router behaviour, not seen.
- No sign-off run was made on the base top with the drawn segments. The
  trial's GDS holds them too, and its DRC window over the pairs passed, but
  the deck ran on 152 of the top's 759 windows.
- The drawing checks other nets' M2, supply wires and obstructions beside
  its segments within the plain and end-to-end spacing of M2, but not the
  kit's corner spacing to a wire end on the next track.
- The GDS comparison does not compare text labels, and it judges a
  partition or kit cell whose content differs by the cell alone, without a
  flattened box.
- A second metal release from the database of a first one.
