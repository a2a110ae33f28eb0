=============================
Hydroid-FSC integration notes
=============================

Hydroid-FSC is placed as one hard block of 324 x 225 um in ASAP7. It abuts
the dispersion compensator on its south edge, which drives the stream, and
sends its seed east to timing recovery, one block away. It is programmed over
the register ring on its east edge. These notes list what the block needs
from the chip around it. The ports, the seed word and the registers are
specified in the *Hydroid-FSC interface*, and the function, floorplan and
power grid in the *Hydroid-FSC specification*.


Clocks and resets
=================

=============== ============= ======== =========================================
port            period (func) edge     notes
=============== ============= ======== =========================================
``clk``         941 ps        south    stream, seed and all of the datapath
``ring_clk``    4.0 ns        east     register ring node only
``rst_n``       asynchronous  south    core reset, active low
``ring_rst_n``  asynchronous  east     ring reset, active low
``scan_en``     held at 0     west     1 in scan shift, both clocks at 100 MHz
=============== ============= ======== =========================================

- The two clocks are asynchronous to each other, and the block needs no
  phase relation between them. Every crossing is inside the block.
- Port budgets count from the mean clock arrival at the block's registers, so
  the chip balances its ``clk`` and ``ring_clk`` trees to the insertion delay
  that the block's timing view reports.
- The block's clock insertion delay and skew at the slow corner, from the
  sign-off reports of the Release 1.5 release run, are 449 ps and 65 ps on
  ``clk`` at the top's registers (409 ps and 55 ps in Release 1.3 and 1.4).
  The partitions' timing views give their own trees (in the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising, at the
  tables' fifth input slew): the slice 246 to 289 ps at the slow corner and
  148 to 178 ps at the fast one, the peak partition 154 to 185 ps and 95 to
  111 ps. The slice's SRAMs are clocked from higher up its tree than its
  registers.
- Each reset is synchronized inside the block by two flops of its own clock
  and must be held low for at least 3 cycles of that clock. Either reset may
  be applied alone. After a core reset the configuration is back at its reset
  values and the correlator is disabled until it is programmed and enabled
  again.


Stream and seed timing
======================

The stream has no backpressure. A word is taken at a ``clk`` edge with
``stream_valid`` high while the correlator is enabled, and frames count taken
words from the enable. To make word 0 definite, ``stream_valid`` is held low
from the header of the ring write that sets CTRL.enable until the status byte
of its reply has been received.

Timing recovery uses the seed strobe to find the frame origin. Let edge k be
the ``clk`` edge that took word 0 of frame g. Then:

- ``seed_valid`` is 1 for one cycle only and is sampled high at edge k+9
  (the output register loads it at edge k+8)
- the seed belongs to frame g-2, whose word 0 was taken 2 x FRAME_WORDS taken
  words before the word taken at edge k
- frame_pos and phase count from sample 0 of that word, in samples and
  1/256 sample, reduced modulo the frame
- ``seed_data`` holds until the next seed, a core reset clears it to 0, and a
  disable leaves it as it was

Frames 0 and 1 after an enable send no seed, and a frame without a settled
candidate above THRESHOLD sends none.

Weak seeds held back
--------------------

CTRL.hold_weak (CTRL[1], reset 0, not protected) holds back seeds whose
weak flag (bit 3) is 1, and the counter WEAK_HELD at register address 0x07
counts them (16 bits, read, a write clears it, saturating at 65,535). While
CTRL.hold_weak is 1 a weak seed is not sent. ``seed_valid`` stays low at its
slot, ``seed_data`` keeps the last seed sent, SEEDS does not count it and
WEAK_HELD does. Timing recovery must therefore not expect a strobe every
frame while it is set. A write of CTRL sets both bits, so the DSP writes
32'h2 and 32'h3 to disable and enable with weak seeds held. A CTRL write
answered 0x00 applies to every seed whose strobe would come after the
write's status byte. A write answered 0x01 changes nothing, and one answered
0x04 may take effect later or never, so the DSP reads CTRL back after it.
The cycle rule for a write close to a seed's release is in the
*Hydroid-FSC interface*, section Where requests meet.

The function came with Release 1.4. A driver written for Release 1.3 must
note that CTRL bit 1 is now stored, so a write of all ones to CTRL holds
weak seeds, and that address 0x07, unmapped in Release 1.3 (answered 0x03),
is answered 0x00. With CTRL.hold_weak = 0 the block otherwise behaves as
Release 1.3.


Register ring
=============

The node id is 4'h3 and must be unique on the ring. A packet is 17 bytes
(header, address, four data bytes, six gap bytes, four reply data bytes and
a status byte), with ``ring_in_strobe`` high through the packet and low for at
least one ``ring_clk`` cycle between packets. The node forwards every byte one
``ring_clk`` cycle later and replaces bytes 12 to 16 of its own packets with
the reply. An access that the core has not acknowledged by byte 12 is
answered 0x04. While ``ring_rst_n`` is low the node drives ``ring_out_data``
and ``ring_out_strobe`` low and forwards nothing, so the nodes downstream see
the packets in flight end early.


Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. It
takes its supply from a bump pattern on its M9 straps, 40 VDD and 40 VSS feed
points, bump pads of 16 x 16 um, placed as the *Hydroid-FSC specification* gives in section
Power. The static IR drop of 3% per rail is counted from these feed points,
2.0% for the top down to the partition pins and 1.0% for each partition from
its pins. The chip's own grid must therefore deliver the full supply at the
feed points.

The SRAMs are counted at 6 mW each, 72 mW for the twelve. Sign-off in the
Release 1.5 release run gives 164.4 mW for the whole block in the bench's
sustained workload at the typical corner (165.0 mW in Release 1.4), of which
each slice takes 36.8 mW and the peak partition 3.6 mW. The static IR drop
read 1.83% for the top, 0.37% in the slice and 0.32% in the peak partition.
The spare cells draw 0.22 mW of the total (four slices, the peak and the
top), nearly all of it the clock pins of their flops.


Keep-out
========

A keep-out of 25 x 25 um from (117.1, 77.5) to (142.1, 102.5) in block
coordinates, centred 40% in from the west and south edges, holds the chip's
thermal and process monitor. The block places no cells there and leaves M1
to M5 free, and its standard-cell rails stop at the keep-out edge. Above it, M6 and M7 carry the block's signals and M8 and M9
its power mesh. The partitions keep at least 2.0 um from it (3.05 um on the
west side and 2.01 um on the east side).


Pins
====

========= ================================================================ ==========
edge      ports                                                            layers
========= ================================================================ ==========
south     ``stream_data[1535:0]``, ``stream_valid``, ``clk``, ``rst_n``    M5, M7
east      ``seed_data[63:0]``, ``seed_valid``, ``ring_in_*``,              M4, M6
          ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
west      ``scan_en``, ``scan_in[120:0]``, ``scan_out[120:0]``             M4, M6
north     none
========= ================================================================ ==========

Pins on one layer keep a spacing of at least 0.144 um. In Release 1.7 the
1,539 south pins run from x 2.0 to 286.0 um of the 324 um edge, with
``stream_valid`` near the middle (x 169.9 um). On the east edge the seed data
lie at y 170.1 to 175.6 um, ``seed_valid`` at 182.2 um and the ring ports at
y 190.0 to 193.1 um. The scan ports run along the west edge from y 2.0 to
222.9 um. The pins moved with the new partition outlines (section
Partitions), and a chip floorplan made for Release 1.6 must take their new
places from the LEF of the hand-off.


Partitions
==========

The block holds four instances of the slice and one of the peak partition,
all R0. Release 1.7 derived their outlines again from the final netlists with
the spare cells (*Hydroid-FSC specification*, section Sizes and margins).

============ ============= ================= ===========================
instance     outline (um)  lower left (um)   Release 1.6
============ ============= ================= ===========================
``u_slice2`` 108 x 97.38   6.048, 12.0       108 x 96.3 at 6.048, 12.0
``u_slice3`` 108 x 97.38   144.108, 12.0     108 x 96.3 at 144.108, 12.0
``u_slice0`` 108 x 97.38   24.12, 121.344    108 x 96.3 at 24.12, 120.288
``u_slice1`` 108 x 97.38   144.108, 121.344  108 x 96.3 at 144.108, 120.288
``u_peak``   54 x 115.68   264.096, 56.544   54 x 111.9 at 264.096, 56.544
============ ============= ================= ===========================

The block's outline, keep-out and edges stay those of Release 1.6.


Hand-off views
==============

``make handoff`` builds the views from a clean checkout into
``build/handoff/``. The top is laid out on the partitions' final views, and
each file is named after its level (for example ``fsc_slice_slow.lib``).
On a checkout of main the views are those of the design on main, which is
not signed off (the README gives its state and misses). These notes describe
Release 1.8, whose views ``make handoff`` builds on a checkout of 80c1272:
every level laid out from the RTL that holds the function of Release 1.6
with REVISION reading 32'h0000_0108. Like every release, Release 1.8 keeps
one bypass entry a slice for the words that history reads drop, which can
withhold a frame's largest candidate and lose its seed; the design on main
keeps three (*Hydroid-FSC specification*, section Memories and the history
read). The SPEF files are the extraction that sign-off runs (OpenROAD's, with the
kit's cut resistances), and the timing views are written from it. A top that ``make metal`` changes on the
spares is handed off with ``make HANDOFF_TOP=fsc_top_metal handoff``, and
one that ``make eco`` changes in its base layers with ``make
HANDOFF_TOP=fsc_top_eco handoff``, with the partitions' views unchanged.

Older releases are rebuilt from their commits. On a checkout of 3336e2e
``make handoff`` builds the Release 1.6 views (the top changed in metal with
the Release 1.5 partitions). On a checkout of 226be34
``make handoff`` builds the Release 1.4 views (the changed top with the
partitions of Release 1.3), and ``make HANDOFF_TOP=fsc_top handoff`` those
of Release 1.3, which commit 400420e also builds.

========= ======= ============= ===================================================
view      level   corner        how it was made
========= ======= ============= ===================================================
GDS       every   none          final routed and filled layout, the top's with both
                                partitions' GDS merged in and checked cell by cell,
                                the SRAMs as black boxes without drawn layout
LEF       every   none          abstract of the final database
Liberty   every   slow,         one session a corner on the final database and its
                  typical,      extraction, func SDC without ``set_driving_cell``,
                  fast          the top linking in the partitions' models of the
                                same corner
netlist   every   none          final netlist, fill and tap cells included
DEF       every   none          final placement and routing
SPEF      every   one for all   extraction of the final layout
SDC       every   func, shift   the level's constraints read on the final database
                                and written out, standing alone
MANIFEST  none    none          every file with its view, level, corner, estimate
                                flag and source
========= ======= ============= ===================================================

- The slow and fast models of the slice and the top are estimates, because
  they time the SRAM with its one typical model. The first line of each of
  those files says so.
- The kit's extraction rules hold one corner, so one SPEF a level serves
  every timing corner.
- The timing models are of func mode, with ``scan_en`` held at 0. The top's
  model leaves out the path exceptions that lie between its own registers.
- The partitions' LEF equals the views that the top was laid out on.


Scan
====

All flops are on scan chains of at most 256 flops, one clock domain a
chain. The 121 scan ports carry the chains as the *Hydroid-FSC interface*
tables them: bits 0 to 63 the slices' chains (16 each), bits 64 to 87 the
peak partition's, bits 88 to 119 the top's chains on ``clk`` and bit 120 its
chain on ``ring_clk``. In shift mode both clocks run at 100 MHz with
``scan_en`` at 1, and the ports carry a budget of 3.0 ns on each side.


Partition port budgets
======================

Both partition constraint sets go with the views, each holding its port
budgets in tables (first budgets of 564.6 ps, revised once from flat timing,
four peak groups derived once more with propagated clocks). The budget table
kept with the constraints gives every figure. One slice constraint set
serves all four instances. The top side's use in the Release 1.5 run's
flat timing (the budget check), against each budget, with the instance that
sets a slice group:

==========  =========  ========  ==========  =========================  ==========
level       group      side      budget      worst use (instance)       result
==========  =========  ========  ==========  =========================  ==========
slice       rst        input     335 ps      201.6 ps (u_slice0)        met
slice       enable     input     190 ps      110.0 ps (u_slice3)        met
slice       word       input     400 ps      233.9 ps (u_slice0)        met
slice       tmpl       input     305 ps      135.7 ps (u_slice3)        met
slice       rd         input     245 ps      122.8 ps (u_slice1)        met
slice       cand       output    695 ps      436.2 ps (u_slice0)        met
slice       rd         output    550 ps      93.7 ps (u_slice1)         met
peak        cand       input     480 ps      369.5 ps                   met
peak        hist       input     395 ps      293.3 ps                   met
peak        rd         output    625 ps      546.5 ps                   met
peak        seed       output    560 ps      359.5 ps                   met
peak        frame      output    355 ps      322.7 ps                   met
==========  =========  ========  ==========  =========================  ==========

The peak's other groups (reset, enable, frame input, hold-off, threshold,
templates) are within their budgets.


Spare cells
===========

Every level carries spare modules for a later change made in metal only
(*Hydroid-FSC specification*, section Spare cells). A module is two rows of
2.97 x 0.54 um with one scan flop (SDFHx1, on a leaf of ``clk``, off the
scan chains), an inverter, two buffers, NAND2, NOR2, XOR2, XNOR2, AND2, OR2,
AOI21 and OAI21, all RVT, and its own tie-low and tie-high cells. The cells
are named ``spare_mNN_KK_KIND`` and their inputs are tied to the module's
``spare_mNN_lo`` and ``spare_mNN_hi`` nets. Their outputs are open, so the
netlists of the hand-off hold the spares unconnected. Release 1.8 takes no
spare, so every module of every level is left. A change of the chip that reaches into the block can use the top's
52 modules. M4 is blocked over each module and 0.5 um above and below it,
so the tie wiring stays in M1 to M3 and taking a spare input cuts wires in
M2 and M3 alone. The slice's 31
and the peak's 32 modules belong to those partitions and serve a change of
the partition's own layout, which applies to every instance of it. A change
that uses spares must list them for the block's checks (``SPARE_USED``).

Six modules lie within 25 um of the configuration registers and the ring
port's reply registers (m26 to m30 and m47), with the tie pairs of REVISION
beside them (section REVISION in metal).

The top's modules, with each flop's clock leaf in the final layout of
Release 1.8 (the table is written by ``scripts/spare_table.py`` from the
floorplan's list and the final DEF):

=========  =======  =======  =======  =======  ===================
module     x (um)   y (um)   x1 (um)  y1 (um)  flop clock net
=========  =======  =======  =======  =======  ===================
spare_m00  1.998    6.210    4.968    6.750    clknet_leaf_15_clk
spare_m01  38.016   6.210    40.986   6.750    clknet_leaf_19_clk
spare_m02  72.954   6.210    75.924   6.750    clknet_leaf_21_clk
spare_m03  109.998  6.210    112.968  6.750    clknet_leaf_21_clk
spare_m04  146.016  6.210    148.986  6.750    clknet_leaf_32_clk
spare_m05  182.034  6.210    185.004  6.750    clknet_leaf_32_clk
spare_m06  217.998  6.210    220.968  6.750    clknet_leaf_58_clk
spare_m07  254.016  6.210    256.986  6.750    clknet_leaf_58_clk
spare_m08  290.034  6.210    293.004  6.750    clknet_leaf_60_clk
spare_m09  1.998    114.210  4.968    114.750  clknet_leaf_22_clk
spare_m10  38.016   114.210  40.986   114.750  clknet_leaf_23_clk
spare_m11  72.954   114.210  75.924   114.750  clknet_leaf_28_clk
spare_m12  109.998  114.210  112.968  114.750  clknet_leaf_29_clk
spare_m13  146.016  114.210  148.986  114.750  clknet_leaf_101_clk
spare_m14  182.034  114.210  185.004  114.750  clknet_leaf_102_clk
spare_m15  217.998  114.210  220.968  114.750  clknet_leaf_74_clk
spare_m16  254.016  114.210  256.986  114.750  clknet_leaf_75_clk
spare_m17  1.998    222.210  4.968    222.750  clknet_leaf_46_clk
spare_m18  38.016   222.210  40.986   222.750  clknet_leaf_47_clk
spare_m19  72.954   222.210  75.924   222.750  clknet_leaf_49_clk
spare_m20  109.998  222.210  112.968  222.750  clknet_leaf_80_clk
spare_m21  146.016  222.210  148.986  222.750  clknet_leaf_80_clk
spare_m22  182.034  222.210  185.004  222.750  clknet_leaf_79_clk
spare_m23  217.998  222.210  220.968  222.750  clknet_leaf_86_clk
spare_m24  254.016  222.210  256.986  222.750  clknet_leaf_85_clk
spare_m25  290.034  222.210  293.004  222.750  clknet_leaf_95_clk
spare_m26  260.010  153.630  262.980  154.170  clknet_leaf_68_clk
spare_m27  260.010  169.830  262.980  170.370  clknet_leaf_70_clk
spare_m28  260.496  185.760  263.466  186.300  clknet_leaf_70_clk
spare_m29  284.526  185.760  287.496  186.300  clknet_leaf_94_clk
spare_m30  308.502  185.760  311.472  186.300  clknet_leaf_99_clk
spare_m31  319.842  54.540   322.812  55.080   clknet_leaf_59_clk
spare_m32  319.248  104.220  322.218  104.760  clknet_leaf_71_clk
spare_m33  126.684  39.420   129.654  39.960   clknet_leaf_38_clk
spare_m34  10.692   156.060  13.662   156.600  clknet_leaf_44_clk
spare_m35  136.782  156.060  139.752  156.600  clknet_leaf_84_clk
spare_m36  266.760  43.740   269.730  44.280   clknet_leaf_54_clk
spare_m37  1.188    54.540   4.158    55.080   clknet_leaf_20_clk
spare_m38  319.842  147.420  322.812  147.960  clknet_leaf_72_clk
spare_m39  126.684  65.340   129.654  65.880   clknet_leaf_111_clk
spare_m40  14.688   188.460  17.658   189.000  clknet_leaf_45_clk
spare_m41  258.768  71.820   261.738  72.360   clknet_leaf_77_clk
spare_m42  133.272  186.300  136.242  186.840  clknet_leaf_82_clk
spare_m43  310.662  28.620   313.632  29.160   clknet_leaf_59_clk
spare_m44  316.656  203.580  319.626  204.120  clknet_leaf_100_clk
spare_m45  12.690   130.140  15.660   130.680  clknet_leaf_41_clk
spare_m46  314.064  2.700    317.034  3.240    clknet_leaf_60_clk
spare_m47  270.756  201.420  273.726  201.960  clknet_leaf_93_clk
spare_m48  115.182  76.680   118.152  77.220   clknet_leaf_111_clk
spare_m49  286.794  37.260   289.764  37.800   clknet_leaf_57_clk
spare_m50  1.188    80.460   4.158    81.000   clknet_leaf_20_clk
spare_m51  270.756  15.660   273.726  16.200   clknet_leaf_57_clk
=========  =======  =======  =======  =======  ===================


REVISION in metal
=================

REVISION reads 32'h0000_0108 in Release 1.8 (*Hydroid-FSC interface*,
section Registers). Its minor number in [7:0] comes from eight tie cells,
one a bit, each with a partner of the other value beside it, in one row
beside the configuration registers. Each bit's M2 wire is drawn over both
pins of its pair, so a later release sets the minor number by moving each
changed bit's VIA12 from one pin to the other, with no spare taken, no cell
added or moved and V1 as the only mask that changes (*Hydroid-FSC
specification*, section Revision in metal, for the scheme and the
procedure). The Release 1.8 trial from 0x08 to 0x17 changed V1 alone in the
GDS, five cuts removed and five added (run record *Release 1.8 revision
trial: the minor number in V1*). Sign-off's goals count such a move as
cells added and removed, which the pending list holds as the tool's count.
A second metal release must start from the first one's database, which the
procedure does not take yet.


Open items
==========

Release 1.8 passes the sign-off command at every level in ``make signoff``
and with ``--release`` (run record *Release 1.8*), with its hold delay
cells within their limits; the project's hold correlation check fails at
the top on the layout tool's own extraction, which the block's views and
SPEF do not use (they come from the extraction that sign-off runs). The
layout figures in these notes are those of the Release 1.8 release run
unless they name another. No route is planned yet for the monitor's wires
out of the keep-out, because the block uses M1 to M7 all around it. The
README keeps the state.
