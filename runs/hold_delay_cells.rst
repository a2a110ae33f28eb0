Hold delay cells
================

Release 1.2 (3a71701) signed off every level, with 33,498 of the kit's hold
delay cells (HB1xp67 to HB4xp67, which only the hold repair uses) in the
whole design, each slice placement counted. This record counts them by
where they sit, follows each group to its cause, and gives the trial
layouts that recovered them, the failing ones too.

How they are counted
--------------------

``flow/hold_cells.tcl`` (``make hold-cells``, on each level's final
database) follows every hold delay cell's chain back through buffers to the
pin or port that drives it and forward to the pins it feeds, and names its
group by the first rule that matches: a scan input (SI) or scan port, an
input port's group, an output port's group, a partition pin's group at the
top, or the logic inside. For each group it gives:

- *laid out*: the worst hold slack at the pins that the chains feed, on the
  final extraction, fast corner;
- *without*: the same pins with every hold delay cell taken out, on
  placement estimates (the cells' removal leaves their nets without
  routes), and *failing*, how many of them are then below 0;
- on the worst path without the cells: *launch*, the clock arrival at its
  start (for a port, the arrival at the register that its input delay counts
  from, early derate applied), *capture*, the late clock arrival at its end
  (a partition's clock pin at the top), and *required*, what the capture
  asks for (capture, uncertainty and hold time, less the common path).

``scripts/hold_cells_check.py`` counts the whole design from the three
reports and holds each count to a limit; ``flow/clock_groups.tcl`` gives the
late clock arrival at every branch of a level's tree. The Release 1.2
reports below are committed as ``tests/cases/hold/``, which the check's
planted faults use.

Release 1.2, counted
--------------------

Final databases of the release run (clean checkout of 3a71701), fast corner,
ps.

fsc_slice (placed four times):

============  =====  =====  ====  ========  =======  =======  ======  =======  ========
group         cells  um2    ends  laid out  without  failing  launch  capture  required
============  =====  =====  ====  ========  =======  =======  ======  =======  ========
input word    1,061  81.8   501   10.7      -46.7    499      178.0   211.4    225.9
input tmpl    170    15.2   128   12.5      -43.1    128      178.0   208.0    222.5
input rd      12     0.7    8     24.3      -19.4    7        178.0   205.4    212.3
input enable  1      0.1    1     39.7      -22.5    1        178.0   205.4    215.1
input rst     1      0.1    1     38.2      -23.7    1        178.0   205.1    214.1
output rd     33     1.9    33    36.3      20.5     0        175.8   \-       210.4
scan paths    1,142  71.7   762   11.0      -55.6    210      176.6   247.1    301.5
inside        1,542  119.1  632   18.5      -76.7    422      171.8   244.6    299.1
total         3,962  290.6
============  =====  =====  ====  ========  =======  =======  ======  =======  ========

fsc_peak:

===============  =====  =====  ====  ========  =======  =======  ======  =======  ========
group            cells  um2    ends  laid out  without  failing  launch  capture  required
===============  =====  =====  ====  ========  =======  =======  ======  =======  ========
input hist       1,058  80.9   393   27.7      -38.9    393      103.8   127.6    144.2
input tmpl       359    27.2   128   30.3      -39.4    128      103.8   127.7    144.5
input cand       325    23.2   97    29.5      -35.4    96       103.8   124.1    140.5
input frame      48     3.7    17    29.2      -35.8    17       103.8   124.1    140.7
input holdoff    18     1.3    6     31.7      -28.1    6        103.8   120.2    135.4
input threshold  15     0.9    10    33.6      2.0      0        103.8   122.7    134.8
input enable     1      0.1    1     36.2      -16.2    1        103.8   121.4    137.2
input rst        1      0.1    1     40.1      -17.3    1        103.8   123.8    135.4
scan paths       655    39.3   512   17.3      -40.5    33       103.8   127.7    146.7
inside           8      0.5    5     29.2      -17.3    4        103.8   123.8    135.4
total            2,488  177.0
===============  =====  =====  ====  ========  =======  =======  ======  =======  ========

fsc_top:

======================  ======  =======  =====  ==============  =============  =======  ==============  ==============  ==============
group                   cells   um2      ends   laid out        without        failing  launch          capture         required
======================  ======  =======  =====  ==============  =============  =======  ==============  ==============  ==============
input stream            4,401   325.0    1,518  23.1            -53.8          1,365    298.7           343.8           357.1
input ring              9       0.7      9      12.8            -10.1          9        59.0            66.5            77.1
output seed             151     8.8      64     55.2            30.2           0        288.8           \-              332.8
u_slice0-3 output rd    5,072   397.7    1,568  58.8 to 81.9    0.0 to 9.6     0        126.5 to 131.9  345.8 to 358.2  355.0 to 367.0
u_slice0-3 output cand  89      6.7      145    85.2 to 103.8   2.5 to 24.4    0        126.5 to 131.9  345.2 to 350.2  346.5 to 356.4
u_slice0-3 input word   18      1.0      22     69.3 to 102.6   57.6 to 86.4   0        292.5 to 303.8  144.2 to 149.7  282.0 to 296.0
u_peak groups           31      1.8      30     131.9 to 187.5  93.2 to 174.2  0        202.5 to 300.5  230.7 to 344.4  262.1 to 334.5
scan paths              2,873   182.6    6,879  18.9            -50.0          282      298.7           344.7           358.1
inside                  2,518   161.0    1,672  25.6            -11.4          210      290.6           351.1           347.7
total                   15,162  1,085.4
======================  ======  =======  =====  ==============  =============  =======  ==============  ==============  ==============

Whole design: 4 x 3,962 + 2,488 + 15,162 = 33,498 cells, 2,424.8 um2.

Register clock arrival
~~~~~~~~~~~~~~~~~~~~~~

The views give each partition's clock tree paths (``scripts/clock_spread.py``
on the release views, ps):

==============  =============  =============  ======  =====
view            min tree path  max tree path  spread  mean
==============  =============  =============  ======  =====
fsc_slice slow  289.3          389.9          100.6   307.5
fsc_slice fast  176.2          235.9          59.7    187.0
fsc_peak slow   144.5          176.6          32.1    163.0
fsc_peak fast   89.7           106.1          16.4    98.9
==============  =============  =============  ======  =====

By branch (``flow/clock_groups.tcl`` on the release's final slice, late
arrival with derates, ps), the registers behind the slice's three clock
gates stand within 32 ps of each other at the slow corner; the late end of
the view's spread is the three SRAMs, behind a clock buffer of their own:

=============================  ====  ===========  ===========
branch                         pins  slow         fast
=============================  ====  ===========  ===========
behind u_datapath_gate         2238  339.5-359.1  201.2-219.2
behind u_history bypass gate   392   348.5-371.2  203.5-218.2
behind u_history return gate   393   350.3-361.1  207.7-216.6
ungated (30 registers, gates)  33    55.9-359.3   30.6-217.4
SRAMs                          3     410.6-430.3  246.3-256.3
=============================  ====  ===========  ===========

The peak partition's gated and ungated registers arrive within 17 ps of
each other at the slow corner (ungated 205.5, engine gate 218.3, window gate
216.6 ps mean).

Causes
------

Read from the release layouts and from the layout flow's logs; each trial
below answers one.

1. **The hold repair padded ends that met.** The layout tool's hold repair
   keeps slack in hand at ends that already meet the hold margin and aims
   failing ends past it, unless told otherwise. At the top, the slices' read
   data kept 0 to 9.6 ps over the margin with no cell at all, yet carried
   5,072 cells and 59 to 82 ps of hold slack; the global route's repair
   logged 840 ends under the margin and inserted 5,847 cells, and a later
   call that found one end inserted 2,069.
2. **With two corners in one session, the port delays counted from another
   register than sign-off's.** ``at_mean_arrival`` gives the register
   nearest the mean clock arrival at every corner; sign-off reads the
   constraints in one session a corner, so at the fast corner it takes the
   register nearest the fast mean. The flow's sessions load the slow and
   fast corners together and got one register, the one least far from both
   means: on a trial top it stood 27 ps after the fast-corner register, so
   the flow read the stream inputs' hold 27 ps better than sign-off (+10.0
   against -17.3 ps on ``stream_data[796]``); on the release's layout the
   choice fell the other way and the flow over-repaired.
3. **At the top, the tree stage's repair worked on a clock 50 ps late.** On
   placement estimates it put the top registers' clocks 408.8 ps at the fast
   corner where the routed tree gives 358.2, so its hold repair on the
   slices' read outputs (-34.6 ps at the tree, +1.1 ps routed) was surplus.
4. **Every port's hold pays the derates on the whole clock latency.** A
   port's launch counts from a register whose clock path the timer does not
   credit as shared, so 5% early and 5% late on the latency (about 35 ps at
   the top's 330 ps, fast corner) come on top of the 8 ps uncertainty and
   the hold time. With its skew bounded at 30 ps the tree builder built the
   slice's tree 53 ps later at the mean than unbounded (placement estimates,
   slow corner).
5. **The slice's SRAMs were clocked after the registers that feed them.**
   Their inputs ask 50 ps of hold, and their own clock buffer put them 40
   to 65 ps after the datapath registers: 1,542 cells inside the slice.
6. **The margins add up.** Hold uncertainty 8 ps (the specification's
   least), the partitions' repair margin 10 ps and the top's routed repair
   5 ps. Release 1.2 read the slice's hold 3.3 ps worse at sign-off than in
   the flow (10.4 against 7.1 ps), the peak's 0.6 ps and the top's not at
   all (6.9 in both).
7. **Stream inputs.** The stream-stage registers stand behind four clock
   gates that the stream's valid bit enables. At the fast corner they were
   clocked 45 ps after the register that the stream inputs count from
   (343.8 against 298.7 ps, late against early derate), and each of the
   1,536 bits needed up to 54 ps more than its port path: 4,401 cells.

Trials
------

Every trial ran the layout flow of the working tree before the commit that
landed its change (``cabc147`` to ``e18601c``), with its settings changed as
given; the variants' scripts were not kept. Counts are from
``flow/hold_cells.tcl`` on the routed database (fast corner), the slack the
flow's own on extracted wires.

On the Release 1.2 partitions and the release's placed top (top only):

.. list-table::
   :header-rows: 1
   :widths: 5 50 8 37

   * - run
     - change, each on top of the one before
     - top
     - result
   * - T1
     - hold repair keeps nothing in hand past the margin
     - 7,290
     - +3.8 / +5.3 ps
   * - T2
     - no skew bound; the top's hold repair from the global route on
     - 5,880
     - fails: sign-off's reading of the stream inputs -17.3 ps, the flow's +10.0 (cause 2)
   * - T3
     - port delays from the register nearest each corner's mean
     - 7,315
     - stream 2,910, read outputs 1,745
   * - T4
     - stream and stage-2 clock gates fed ahead (40 ps asked), hold cells taken out on global routes
     - 6,099
     - first try -9.9 ps setup at the peak's history input; with the led registers left out of the partition balance +40.6 / +5.2 ps
   * - T5
     - recovery also makes cells smaller
     - 5,886
     - +33.4 / +5.1 ps

Partitions on the release placements:

.. list-table::
   :header-rows: 1
   :widths: 5 63 16 16

   * - run
     - change
     - slice
     - peak
   * - P1
     - no skew bound, nothing in hand past the margin
     - 2,330
     - 1,129
   * - P2
     - P1 and input registers led 30 ps, SRAMs led 60 ps
     - 2,030
     - 1,062

Full rebuilds of every level (``make final-top``), each an attempt at the
aim of at most 8,000 cells in the design and 3,000 at the top:

.. list-table::
   :header-rows: 1
   :widths: 5 51 11 11 11 11

   * - run
     - change
     - slice
     - peak
     - top
     - design
   * - F1
     - P2, T5, margin 5 ps in the partitions
     - 1,498
     - 864
     - 6,893
     - 13,749
   * - F2
     - F1 with no register lead in the slice, trunks under a non-default rule, no lead at the top, top margin 3 ps
     - 1,390
     - 909
     - 7,370
     - 13,839
   * - F5
     - F2 with estimates by the extraction rules from the tree on, no lead in the peak, a last hold repair on global routes, the top's minimum port delays from the earlier of its own and the block's mean, wires read before the constraints
     - 1,336
     - 729
     - 4,865
     - 10,938
   * - F7
     - F5 with every port's own buffer kept by the repairs and by the recovery, the top's tree without BUFx24, top margin 6 ps
     - 1,543
     - 1,229
     - 4,919
     - 12,320
   * - F8
     - F7 with the top's routed repair keeping 10 ps for hold
     - 1,543
     - 1,229
     - 5,348
     - 12,749

Beside them, on F1's partitions: the top with no lead 5,557, with the
stream leads asked of the tree builder as skew 5,971 (scan chains between
early and on-time registers took 470 more cells), with the trunk rule 5,583.
On F1's placements: the slice with no register lead 1,392, the peak with no
lead 1,128, both with hold repaired from the global route on only 1,627 and
807. On F2: setup repaired in all rounds before hold, 7,610 at the top.
Estimates by the extraction rules from the global route on, on F2's
partitions (T10): top 4,442, slice 1,252, peak 881.

Two rebuilds failed: F3 priced placement too by the extraction rules, and
the slice stopped at global route with -32 ps of hold (the last setup repair
sped up its read address input), and once a last hold repair was added the
slice held 1,783 cells and the peak 2,291, whose lead then put its input
registers 46 ps late (mean arrival 207.7 to 343.0 ps). On F3's placements
the slice gave 1,880 cells with no SRAM lead and 1,801 with the SRAMs one
level up, and with the SRAMs left on the tree its setup missed by 20.5 ps at
global route. F4 (F5 without the block mean) gave 10,692 cells, but flat
timing read the stream inputs' hold at -7.7 ps: flat timing counts the port
delays from the mean over the whole block, which stood 8 ps before the
top's own at the fast corner.

F5 passed flat timing and the budget check, and a release run was started
on it (fcbf357) and stopped once sign-off had failed it: the slice and the
peak partition each had one input with no buffer (``rd_req``,
``frame_start``), since the recovery had taken out a port's buffer that the
hold repair had sized to a delay cell and the setup repair had taken out
another; at the top, hold at FF missed by 1.5 ps on 7 of 16,865 ends (scan
hops, where the flow read +3.2 ps) and the static drop on VDD read 2.05%
against 2.0%, at the one BUFx24 of the top's tree, in the channel between
u_slice0 and u_slice1. F7 fixed the buffers and the drop, and sign-off then
read the top's hold at -1.1 ps on a scan hop into a read data register,
which its timing clocked 9.4 ps later than the flow's (+7.5 ps there). F8
keeps 10 ps at the top; keeping the port buffers, which the hold repair had
sized to delay cells before, took the partitions from 1,336 and 729 cells
to 1,543 and 1,229.

Result
------

F8 is the layout that Release 1.3 builds from a clean checkout (run record
*Release 1.3*). Against Release 1.2, fast corner:

===========  ==============  ==============
level        Release 1.2     F8
===========  ==============  ==============
fsc_slice    3,962           1,543
fsc_peak     2,488           1,229
fsc_top      15,162          5,348
design       33,498          12,749
===========  ==============  ==============

The aim is missed: 12,749 cells against 8,000 in the design and 5,348
against 3,000 at the top. What stays, by its count:

- The stream inputs (2,638 at the top) pay the derates on the top's
  latency, 0.1 times about 240 ps at the fast corner, on top of the 8 ps
  uncertainty, the hold time and the top's 10 ps margin, with the stream
  registers clocked 40 ps after the reference register (265.5 against 225.9
  ps, late against early derate). No lead of the stream stage held after
  routing (T4, and the tree-built leads beside F1).
- The slices' word and template inputs (910 a slice) pay the same at 160
  ps of latency: 37 ps without cells.
- The peak partition's history, template and candidate inputs (1,026).
- Scan paths (1,203 at the top, 342 a slice) and the SRAM inputs inside the
  slice (286; bank 2 stands 16 ps behind the mean).

Not done: the scan chains are not reordered by clock arrival, the hold cells
are not recovered on the routed database, and no lead was tried on the
ring or the partition clock pins.
