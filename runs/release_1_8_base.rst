Release 1.8 base: hold delay cells and the flow's correlation with sign-off
===========================================================================

Release 1.8 lays out every level again on the Release 1.7 floorplans, with
REVISION reading 32'h0000_0108. This record gives the runs that brought the
hold delay cells back within their limits at their cause: the flow now
times every routed stage on the parasitics that sign-off extracts, its hold
margins follow from the measured gap, and the top balances each partition
against the registers on its ports. Every run is at 15 cores in the working
build, with the commits named. The release run on a clean checkout is in
the run record *Release 1.8*. The revision trial, the router's markers and
the change on the spares, and the comparison of the worst setup paths with
Release 1.6 have records of their own (*Release 1.8 revision trial*,
*Release 1.8 spares and router markers*, *Release 1.8 worst paths and IR
drop*).

Sources
-------

Two files change, each in the value of REVISION alone (commit cc899ed):

.. code-block:: diff

   --- a/rtl/top/fsc_config_regs.v
   +++ b/rtl/top/fsc_config_regs.v
   -    localparam [7:0]           REVISION_MINOR  = 8'h07;
   +    localparam [7:0]           REVISION_MINOR  = 8'h08;
   --- a/tb/fsc_tb.sv
   +++ b/tb/fsc_tb.sv
   -    localparam [31:0]  REVISION      = 32'h0000_0107;
   +    localparam [31:0]  REVISION      = 32'h0000_0108;

Bit 3 of REVISION's minor number now comes from a ``TIEHIx1`` and the other
bits from ``TIELOx1`` cells. Sign-off's lock check passes on the sources
(57 files).

Runs
----

============  ==========  =====================================================
run           commit      what changed
============  ==========  =====================================================
R17           cc899ed     REVISION put back to 0x07, so Release 1.7's inputs:
                          the Release 1.7 layout, rebuilt
L1            cc899ed     REVISION 0x08, the Release 1.7 flow
L2            7b51f7f     open extraction at every routed stage, a hold repair
                          on it, margins from the gap, partitions balanced
                          against their port registers
L3            163bd15     a fast-corner trim of the partition balance, and a
                          slew repair inside the hold repair on sign-off's
                          parasitics
L4            3a53b39     the slew repair taken out of that hold repair
release       80c1272     the constraints read again in that hold repair
============  ==========  =====================================================

Hold delay cells from ``make hold-cells`` (fast corner), sign-off from
``signoff run --only slack``:

==================  =======  =======  =======  =======  =======
figure              R17      L1       L2       L3       release
==================  =======  =======  =======  =======  =======
slice               1,581    1,581    1,458    1,460    1,461
peak                1,293    1,293    1,293    1,293    1,293
top                 6,589    5,139    4,844    3,692    4,592
design              14,206   12,756   11,969   10,825   11,729
top, stream inputs  2,905    3,131    2,498    2,036    2,059
top, slices' read   1,337    566      738      421      202
data outputs
top, scan paths     1,165    1,144    1,083    971      1,051
top, inside         1,080    263      491      237      1,192
sign-off setup      38.6 /   38.6 /   38.6 /   not      38.6 /
slice / peak / top  17.6 /   17.6 /   17.6 /   run      17.6 /
(ps)                62.7     54.8     42.0              34.0
sign-off hold       3.2 /    3.2 /    4.0 /    not      4.0 /
slice / peak / top  4.6 /    4.6 /    4.6 /    run      4.6 /
(ps)                4.8      5.5      3.2               3.2
==================  =======  =======  =======  =======  =======

R17's top figures are those of the Release 1.7 release run, which it
repeats cell for cell. L3 is a failing run: the flow read the top's slow
setup at -120.8 ps on the budget bound of ``u_peak/cand_addr[7]``, where the
slew repair inside the new hold repair had strung 12 buffers along the net
from ``g_side[0]`` to the peak partition after its wires were taken out.
That repair was removed (L4). L4's top was not counted: after its hold
repair on sign-off's parasitics, which read +3.2 ps, a new session read a
stream input at +1.4 ps, because the port delays still counted from the
register nearest the mean before the repair's new wires. The release reads
the constraints again after each extraction of that repair. R17's partition
figures are Release 1.7's release run, which its layout repeats.

Flow against sign-off
---------------------

Release 1.7 kept hold margins of 8 ps in the slice and 10 ps at the top
because sign-off read hold worse than the flow. We compared the flow's
fast-corner hold with sign-off's at sign-off's 50 worst hold endpoints of
each level of L1 (``flow/hold_correlation.tcl``,
``scripts/hold_correlation.py``; tables in ``runs/correlation``, generated)
and changed one thing at a time:

==========================  ==============  ==============  ==============
flow timed                  slice           peak            top
==========================  ==============  ==============  ==============
as its repair times it      +2.65 (+1.29    +0.76 (-0.02    +2.52 (+0.98
                            to +7.38)       to +2.14)       to +6.70)
fast corner alone loaded    +2.65           not run         +2.52
sign-off's parasitics       +0.17 (-0.10    -0.03 (-0.12    +0.01 (-0.11
                            to +0.61)       to +0.03)       to +0.10)
==========================  ==============  ==============  ==============

Figures are the flow's slack less sign-off's, mean (least to most), in ps.
The whole gap is the extraction. The layout tool's own extraction of the
slice reads a median 13.1% more net capacitance and 2% less resistance than
OpenROAD's extraction that sign-off runs. Setting the kit's cut resistances
in the technology changed nothing in it, and none of its older versions or
options came closer than 9.5%. The corner set, the 10% derate on the SRAMs'
typical views and the SRAM pins' slew do not enter: with sign-off's
parasitics the flow's reading is within 0.61 ps at every one of the 150
endpoints, the SRAM inputs included. Fill moved the peak partition's worst
hold by 0.1 ps (4.7 to 4.6 ps) and the other levels' by none.

The flow now extracts every routed stage with OpenROAD as sign-off does
(``flow/extract.tcl``), which the routed repair's own rounds cannot use. The
margins follow from the gap (specification, section Floorplan and clocking):
the routed repair aims at 3 ps plus the level's mean gap rounded up (6 ps in
the slice and at the top, 4 in the peak partition), and a hold repair on
sign-off's parasitics then takes every end under 3 ps up to it and reroutes
only its nets. In L2 it took the slice from 0.0 to 4.0 ps and the top from
1.9 to 3.2 ps in one round each, and the peak partition needed none. The
flow also times the layout after fill now. On L2, the flow read hold within
0.63 ps of sign-off at the 50 worst endpoints of every level:

==========  ==================  ==================  ==================
level       sign-off worst      flow worst          flow less sign-off
==========  ==================  ==================  ==================
slice       +4.01 ps            +4.00 ps            -0.63 to +0.03 ps
peak        +4.62 ps            +4.61 ps            -0.12 to +0.03 ps
top         +3.23 ps            +3.22 ps            -0.05 to +0.06 ps
==========  ==================  ==================  ==================

``make hold-correlation`` repeats both readings on every final layout: it
fails on a gap over 2 ps on sign-off's parasitics, and on a mean gap of the
layout tool's extraction more than 1 ps over the level's setting, on which
the routed repair's aim rests. On L2 that mean was +1.93 ps in the slice,
+0.76 in the peak partition and +3.47 at the top, against settings of 3, 1
and 3 ps. ``make hold-correlation-fault`` shows it failing on a shifted and a
missing endpoint, a setting 1 ps under the measured gap, and a sign-off run
of another layout.

Port groups at the top
----------------------

The top brings each partition's clock level with the top registers beside
its ports. It now counts the partition from the registers on its port paths
(the views' ``.ports`` files), not from the mean over all its registers, and
reports every port group at both corners after the tree and after routing.
In the slice the two stand 0.6 ps apart (slow corner) and the read data
registers 2.9 ps before the mean at the fast corner, so the change itself
moved the balance by under a cell's tenth. What moves the read data
outputs' cells is the fast corner. The balance is made at the slow corner,
and the partitions' trees, whose latency falls from 267 to 162 ps between
the corners, shrink more than the top's (463 to 300 ps at the mean). After
routing, in L2, the top registers that take the slices' read data stood
after the slices' read data registers at the fast corner:

=========  =============  ============  ============  ============
run        u_slice0       u_slice1      u_slice2      u_slice3
=========  =============  ============  ============  ============
L2         -2.5 ps, 1     +12.9, 198    +7.9, 225     +25.0, 314
L3         +11.6, 201     +6.3, 73      +5.1, 82      +2.8, 65
release    -5.1, 77       -2.1, 12      -10.1, 9      +1.4, 104
=========  =============  ============  ============  ============

Each entry is the top registers' mean clock arrival less that of the slice's
read data registers (fast corner, after routing) and the top's hold cells
on those outputs. Since L3, the tree stage adds a delay cell in front of a
partition's pin while that lowers the port groups' fast-corner hold
exposure (each group's bits times the lateness of its capturing registers)
and keeps the partition within 15 ps of the top at the slow corner. In L3 it
added one cell, at u_slice3, and took its exposure from 9,270 to 7,751 bit
ps. In the release layout it added none: every further cell raised a
partition's exposure or took it more than 15 ps past the top at the slow
corner, and the read data outputs' 202 cells follow from that layout's tree,
in which the top registers stood no later than the slices' read data
registers but at u_slice3 (+1.4 ps). The trim is therefore not shown to
cause the fall from L2; the records give it as measured. The tree stage's estimate and the routed result differ by up to 11 ps
(u_slice0 in L2: +8.4 ps at the tree, -2.5 after routing), so a balance at
the tree cannot make these paths repeat exactly.

Stream inputs
-------------

The stream inputs' cells follow the stage's clock. The stream registers
stand behind the four lane clock gates, and each input's hold counts from
the register nearest the mean arrival at the top's registers. R17 and L1
differ only in two tie cells, yet:

============================  =========  =========  =========
figure (fast corner)          R17        L1         L2
============================  =========  =========  =========
reference register's clock    268.6 ps   248.6 ps   283.4 ps
stream registers' clock       311.6 ps   301.4 ps   323.5 ps
stream registers later by     43.0 ps    52.8 ps    40.1 ps
worst input without cells     -49.8 ps   -61.2 ps   -46.8 ps
top mean arrival (slow)       517 ps     471 ps     494 ps
stream input cells            2,905      3,131      2,498
============================  =========  =========  =========

The top's tree came out 46 ps shorter at the slow corner in L1 than in R17,
and the gated stream branches kept more of their depth, so the stream
registers stood 9.8 ps later against the reference. Each of the 1,378 bits
pays that lateness in hold cells. The flow repeats a layout exactly from
the same inputs (R17 gave Release 1.7's 6,589 top cells and 2,905 stream
cells again), but the tree builder, with no bound on skew, rebuilds the
stream branches differently for any change of the netlist. Earlier leads of
the stream stage did not hold after routing (specification, section
Floorplan and clocking), and none was tried again here. The count is
therefore listed as moving with the top's tree, by about 55 cells for each
ps of the stream registers' lateness.

Not done
--------

- The stream branches' lateness was not pinned, so the stream inputs' count
  still moves between layouts of different netlists.
- The balance does not make the slices' read data outputs need Release
  1.6's 194 cells (202 in the release), for the reasons above.
- The flow's timing of a top changed in metal (``flow/metal_eco.tcl``,
  ``flow/function_eco.tcl``) still uses the layout tool's extraction.
