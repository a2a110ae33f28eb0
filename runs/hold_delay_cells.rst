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
input word    1,061  81.8   501   14.5      -41.9    497      182.7   211.4    225.9
input tmpl    170    15.2   128   16.2      -38.4    128      182.7   208.0    222.5
input rd      12     0.7    8     28.0      -14.6    1        182.7   205.4    212.3
input enable  1      0.1    1     43.4      -17.8    1        182.7   205.4    215.1
input rst     1      0.1    1     42.0      -18.9    1        182.7   205.1    214.1
output rd     33     1.9    33    33.1      16.1     0        175.8   \-       214.8
scan paths    1,142  71.7   762   11.0      -55.6    210      176.6   247.1    301.5
inside        1,542  119.1  632   18.5      -76.7    422      171.8   244.6    299.1
total         3,962  290.6
============  =====  =====  ====  ========  =======  =======  ======  =======  ========

fsc_peak:

==================  =====  =====  ====  ========  =======  =======  ======  =======  ========
group               cells  um2    ends  laid out  without  failing  launch  capture  required
==================  =====  =====  ====  ========  =======  =======  ======  =======  ========
input hist          1,058  80.9   393   22.8      -44.0    393      98.7    127.6    144.2
input tmpl          359    27.2   128   25.4      -44.5    128      98.7    127.7    144.5
input cand          325    23.2   97    24.6      -40.5    97       98.7    124.1    140.5
input frame         48     3.7    17    24.4      -40.9    17       98.7    124.1    140.7
input holdoff       18     1.3    6     26.8      -33.2    6        98.7    120.2    135.4
input threshold 15  0.9    10     28.7  -3.1      1        98.7     122.7   134.8
input enable        1      0.1    1     31.4      -21.2    1        98.7    121.4    137.2
input rst           1      0.1    1     35.2      -22.3    1        98.7    123.8    135.4
scan paths          655    39.3   512   17.3      -45.5    33       98.7    127.7    146.7
inside              8      0.5    5     24.4      -22.3    5        98.7    123.8    135.4
total               2,488  177.0
==================  =====  =====  ====  ========  =======  =======  ======  =======  ========

fsc_top:

======================  ======  =======  =====  ============  ==========  =======  ==========  ==========  ==========
group                   cells   um2      ends   laid out      without     failing  launch      capture     required
======================  ======  =======  =====  ============  ==========  =======  ==========  ==========  ==========
input stream            4,401   325.0    1,518  26.1          -47.1       1,301    305.4       343.8       357.1
input ring              9       0.7      9      12.3          -10.9       9        58.2        66.5        77.1
output seed             151     8.8      64     59.5          30.4        0        288.8       \-          332.6
u_slice0-3 output rd    5,072   397.7    1,568  58.8 to 81.9  0.0 to 9.6  0        126 to 132  346 to 358  355 to 367
u_slice0-3 output cand  89      6.7      145    85 to 104     2.5 to 24   0        126 to 132  345 to 350  347 to 356
u_slice0-3 input word   18      1.0      22     69 to 103     58 to 86    0        292 to 304  144 to 150  282 to 296
u_peak groups           31      1.8      30     132 to 188    93 to 174   0        \-          \-          \-
scan paths              2,873   182.6    6,879  18.9          -43.3       280      305.4       344.7       358.1
inside                  2,518   161.0    1,672  25.6          -11.4       210      290.6       351.1       347.7
total                   15,162  1,085.4
======================  ======  =======  =====  ============  ==========  =======  ==========  ==========  ==========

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
   clocked 38 ps after the register that the stream inputs count from
   (343.8 against 305.4 ps), and each of the 1,536 bits needed 47 ps more
   than its port path: 4,401 cells.
