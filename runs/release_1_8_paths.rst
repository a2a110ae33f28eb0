Release 1.8 worst paths and IR drop
===================================

Every level's setup slack at sign-off fell from Release 1.6 to Release 1.7
(slice +42.7 to +38.6, peak +26.5 to +17.6, top +80.4 to +62.7 ps), and the
slice's static IR drop rose from 0.37% to 0.50%. The Release 1.7 record left
both unexplained (run record *Release 1.7*, section Against Release 1.6).
We laid out Release 1.6 and Release 1.7 again, timed the ten worst setup
paths at every level beside those of the current layout, and traced the
slice's drop to the cells that cause it.

The partitions' synthesized netlists are the same in both releases, so
every difference below comes from the layout.

Runs
----

Release 1.6 was rebuilt on a checkout of 3336e2e as the README gives it
(section Rebuilding the releases). We ran ``make final-slice``, ``make
final-peak`` and ``make VIEWS_FROM=final final-top`` (Release 1.5), then
``make VIEWS_FROM=final metal`` for the top changed in metal. The rebuilt
Release 1.5 top passed the base checksum check of the metal stage, so it is
the release run's top bit for bit, and the DEF comparison matched the
Release 1.6 record (no cell added, removed, resized or moved, 21 new nets,
50 rerouted, seven masks). The sign-off command then ran ``--only slack`` on
``fsc_slice``, ``fsc_peak`` and ``fsc_top_metal``, and ``--only ir`` on
``fsc_slice``, each into an output folder of its own.

The current layout is the main build at cc899ed, whose partitions read the
Release 1.7 figures at sign-off. Its top was synthesized with REVISION at
32'h0000_0108, so it is not the Release 1.7 top (below). We took its sign-off
slack runs as they stood and ran ``--only ir`` on its slice, whose final
DEF has the MD5 sum b0c7a8ea. We also laid out Release 1.7 again on a
checkout of 5d0adef. Its slice and peak final DEFs equal the current ones
bit for bit, so the current partitions are Release 1.7's, and their flow
logs are quoted from that rebuild. Its top was signed off with ``--only
slack`` on ``fsc_top``.

==================  ==============  ==============  ==============  ==============
level               Release 1.6     Release 1.7     current         Release 1.7
                    rebuilt         rebuilt                         record
==================  ==============  ==============  ==============  ==============
slice, setup (SS)   +42.7 ps        same DEF as     +38.6 ps        +38.6 ps
                                    current
slice, hold (FF)    +2.9 ps                         +3.2 ps         +3.2 ps
peak, setup (SS)    +26.5 ps        same DEF as     +17.6 ps        +17.6 ps
                                    current
peak, hold (FF)     +5.0 ps                         +4.6 ps         +4.6 ps
top, setup (SS)     +80.4 ps        +62.7 ps        +54.8 ps        +62.7 ps
top, hold (FF)      +4.4 ps         +4.8 ps         +5.5 ps         +4.8 ps
slice IR drop       0.369% (VSS)    same DEF as     0.503% (VDD)    0.50%
                                    current
==================  ==============  ==============  ==============  ==============

Every rebuilt figure equals its release record. The shift mode never
binds. Its worst setup slack at SS is +3.33 and +3.35 ns at the slice, +3.46
and +3.44 ns at the peak and +394 and +390 ps at the top (Release 1.6 and
current). Everything below is func mode at SS.

Method
------

``scripts/setup_paths.py`` takes two or more sign-off output folders. From
each ``sta.tsv`` it reads the endpoint slacks, the clock latency of every
register and the cell list (for the Vt shares and the hold delay cells),
and from ``setup.rpt`` the sign-off run's own five worst paths. The sign-off
report lists output pins only, so cell and wire delay cannot be split from
it. With ``--retime`` the script times each folder's database, SPEF and
written constraints once more with input pins (``scripts/worst_paths.tcl``)
and stops when that worst path is more than 0.5 ps from sign-off's. All seven
folders matched to the last digit. ``--to`` times named endpoints in every
run, so that one endpoint can be followed across layouts.

The columns of the path tables are these.

launch, capture
    Clock arrival at the launch and capture registers, less the edge. For
    an input port, launch is the arrival at the reference register that
    the input delay counts from.
skew, CRPR, setup
    Capture less launch, the common path credit, and the capture
    register's library setup time.
depth, cell, load, wire
    Cells after the launch register, their summed delay, the capacitance
    that they drive (fF) and the summed wire delay.
hold, repair
    Hold delay cells (HB) and hold buffers, and the buffers that design and
    timing repair name after their move (rebuffer, split, load_slew and
    the like).
SL/L/R
    The path's cells by Vt, with the SLVT share.

Times are in ps. The tables were made with::

    python3 scripts/setup_paths.py 1.6=RELEASE_1_6_FOLDER cur=CURRENT_FOLDER --retime WORK

Whole-level figures
-------------------

From the same ``sta.tsv`` files:

=============================  ===============  ===============  ===============
figure                         slice            peak             top
=============================  ===============  ===============  ===============
worst endpoint                 +42.7 / +38.6    +26.5 / +17.6    +80.4 / +54.8
10th endpoint                  +48.8 / +48.4    +37.4 / +31.0    +113.1 / +55.8
100th endpoint                 +61.0 / +57.3    +94.3 / +80.7    +196.7 / +169.1
1000th endpoint                +178.5 / +151.4  +234.8 / +226.7  +330.5 / +296.4
endpoints within 10 ps of the  27 / 10          7 / 6            3 / 14
worst
mean register latency          264.3 / 275.9    193.3 / 197.4    441.2 / 446.5
SLVT share                     19.5% / 13.6%    5.5% / 6.3%      4.7% / 6.5%
hold delay cells (HB)          1,360 / 1,581    1,207 / 1,293    4,498 / 5,139
=============================  ===============  ===============  ===============

(Release 1.6 / current. Register latencies are sign-off's slow corner
figures. Cell counts leave out fillers, taps and ties.) The rebuilt Release
1.7 top reads +62.7, +116.6, +213.7 and +325.3 ps at the same ranks, with 2
endpoints within 10 ps of the worst, a mean register latency of 452.7 ps,
4.5% SLVT and 6,589 HB cells, which is the hold delay cell count of its
record.

Slice
-----

==  ===  =======================================  ==========================================  =====
#   run  startpoint                               endpoint                                    slack
==  ===  =======================================  ==========================================  =====
1   1.6  lookahead_q[34]                          g_lag[3].u_lag.u_corr_xx.count_c[4]         +42.7
1   cur  tmpl_xi_q[14]                            g_lag[3].u_lag.u_corr_xx.count_c[4]         +38.6
2   1.6  tmpl_yq_q[8]                             g_lag[2].u_lag.u_corr_yy.count_b[4]         +44.5
2   cur  tmpl_yq_q[6]                             g_lag[5].u_lag.u_corr_yy.count_d_differ[3]  +43.0
3   1.6  tmpl_yi_q[10]                            g_lag[6].u_lag.u_corr_yy.count_c[4]         +44.9
3   cur  lookahead_q[40]                          g_lag[4].u_lag.u_corr_xy.count_c[4]         +44.0
4   1.6  tmpl_yq_q[8]                             g_lag[6].u_lag.u_corr_yy.count_d_differ[3]  +46.6
4   cur  tmpl_xq_q[10]                            g_lag[6].u_lag.u_corr_yx.count_b[4]         +45.6
5   1.6  lookahead_q[1]                           g_lag[3].u_lag.u_corr_xy.count_d_differ[4]  +47.7
5   cur  tmpl_yi_q[20]                            g_lag[0].u_lag.u_corr_xy.count_a[4]         +47.3
6   1.6  tmpl_yi_q[10]                            g_lag[1].u_lag.u_corr_yy.count_c[3]         +47.8
6   cur  tmpl_yi_q[9]                             g_lag[6].u_lag.u_corr_xy.count_a[3]         +47.3
7   1.6  tmpl_yq_q[3]                             g_lag[4].u_lag.u_corr_xy.count_d_differ[3]  +47.9
7   cur  lookahead_q[3]                           g_lag[0].u_lag.u_corr_xx.count_d_differ[3]  +47.8
8   1.6  g_lag[5].u_lag.u_corr_xy.imag_square[0]  g_lag[5].u_lag.metric[12]                   +48.5
8   cur  tmpl_yq_q[15]                            g_lag[6].u_lag.u_corr_yy.count_d_differ[3]  +47.8
9   1.6  tmpl_yq_q[1]                             g_lag[4].u_lag.u_corr_yy.count_d_differ[3]  +48.7
9   cur  tmpl_yi_q[20]                            g_lag[0].u_lag.u_corr_xy.count_a[3]         +47.9
10  1.6  tmpl_yq_q[11]                            g_lag[7].u_lag.u_corr_yy.count_d_differ[4]  +48.8
10  cur  tmpl_yi_q[9]                             g_lag[4].u_lag.u_corr_xy.count_c[5]         +48.4
==  ===  =======================================  ==========================================  =====

==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============
#   run  arrival  launch  capture  skew   CRPR  setup  depth  cell   load  wire  hold  repair  SL/L/R
==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============
1   1.6  1106.6   281.1   246.9    -34.2  20.0  30.4   19     805.6  83.0  20.0  0     2       8/10/2 (40%)
1   cur  1113.9   297.2   251.6    -45.6  20.7  32.6   19     807.4  64.1  9.1   0     3       7/13/0 (35%)
2   1.6  1113.5   292.6   245.5    -47.1  23.9  24.1   18     804.2  65.9  16.5  0     4       7/8/4 (37%)
2   cur  1124.2   295.3   251.0    -44.3  20.7  17.3   16     806.5  78.0  22.4  0     3       7/9/1 (41%)
3   1.6  1092.0   291.5   239.4    -52.1  20.0  35.2   15     767.1  81.2  33.6  0     3       4/9/3 (25%)
3   cur  1111.6   293.0   252.0    -41.0  25.4  34.6   15     814.8  53.8  3.8   0     2       4/9/3 (25%)
4   1.6  1092.7   292.6   237.5    -55.1  20.0  31.0   16     777.1  73.2  22.7  0     3       7/8/2 (41%)
4   cur  1104.7   299.5   251.8    -47.7  20.7  35.0   17     778.8  67.3  26.3  0     4       6/11/1 (33%)
5   1.6  1093.8   283.0   239.6    -43.4  24.3  35.3   15     796.6  66.6  14.5  0     3       6/9/1 (38%)
5   cur  1107.5   297.4   251.3    -46.1  25.4  34.8   17     791.3  72.0  18.7  0     5       8/10/0 (44%)
6   1.6  1092.0   291.5   238.1    -53.4  23.9  35.0   16     774.5  61.2  26.2  0     3       5/9/3 (29%)
6   cur  1132.5   297.4   251.8    -45.6  32.6  17.4   16     807.1  68.8  28.0  0     4       5/8/4 (29%)
7   1.6  1091.6   291.9   240.5    -51.4  20.0  33.7   20     777.0  91.4  22.8  0     6       10/11/0 (48%)
7   cur  1106.1   293.1   253.7    -39.4  20.7  33.3   16     792.2  81.2  20.7  0     4       7/10/0 (41%)
8   1.6  1104.1   282.6   242.8    -39.8  31.5  34.4   18     819.9  29.3  1.7   0     0       0/13/6 (0%)
8   cur  1103.7   294.9   251.2    -43.7  20.7  33.2   16     787.1  75.0  21.6  0     4       7/8/2 (41%)
9   1.6  1091.1   291.7   238.0    -53.7  20.0  30.9   16     779.9  73.9  19.2  0     4       7/9/1 (41%)
9   cur  1107.0   297.4   251.3    -46.1  25.4  34.6   19     790.8  74.0  18.6  0     5       8/11/1 (40%)
10  1.6  1090.1   291.4   239.6    -51.8  20.0  33.4   21     772.5  91.1  26.1  0     5       11/10/1 (50%)
10  cur  1107.8   297.4   250.1    -47.3  25.4  32.1   15     782.1  69.8  28.3  0     3       6/8/2 (38%)
==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============

Both lists are one path group, the correlator counters (count_a to
count_d_differ) fed by the template and lookahead registers through 15 to
21 cells of adders, with 0 to 50% SLVT and no hold cell. The mean of the
ten fell by only 1.0 ps (+46.8 to +45.8), and the 10th endpoint by 0.4 ps.
The worst path lost 4.1 ps, and the rest of the level moved as a whole:
every register's clock arrives 11.6 ps later on average, which costs
nothing inside the slice.

The loss sits in one pair of registers. Followed across layouts with
``--to`` and a plain from-to report, the same two endpoints give:

===================================  ==========  ========  ========  ======  ======  ====  =====
path to g_lag[3]...count_c[4]        run         slack     skew      CRPR    cell    wire  setup
===================================  ==========  ========  ========  ======  ======  ====  =====
from tmpl_xi_q[14]                   1.6         +61.3     -40.9     35.7    781.8   33.9  30.4
from tmpl_xi_q[14]                   cur         +38.6     -45.6     20.7    807.4   9.1   32.6
from lookahead_q[34]                 1.6         +42.7     -34.2     20.0    805.6   20.0  30.4
from lookahead_q[34]                 cur         +58.7     -40.8     20.7    779.7   21.7  32.6
===================================  ==========  ========  ========  ======  ======  ====  =====

The path from tmpl_xi_q[14] lost 22.7 ps, of which 15.0 ps is common path
credit. In the new tree the template register and the counter share less
of the clock path, and the pessimism removed on it falls from 35.7 to 20.7
ps. Its cell delay rose by 25.6 ps while its wire delay fell by 24.8 ps
(the path drives 64.1 against 97.7 fF in all, and its launch register is an
SDFHx2 against an SDFHx4). The path from lookahead_q[34], worst in Release
1.6, gained 16.0 ps. The slice's loss is therefore a new worst pair inside
the same path group, set by where the clock tree splits. Wire delay on the
worst path fell, so the taller outline is not the cause.

The SLVT share fell from 19.5% to 13.6% of the slice's cells, mostly away
from these paths (their share is 35% and 37% over the ten). The flow logs
show where. At the global route, Release 1.6's repair found 246 endpoints
under its margin of 20 ps and changed the Vt of 9,439 cells in two rounds,
both of which ended short. Release 1.7's found 192, changed 4,170, and its
second round found nothing to do. The flow's own routed figure fell with
sign-off's (+34.3 to +29.6 ps), so the loss is not a difference between the
flow's timing and sign-off's. The square
registers (real_square and imag_square) lost 36 to 45 ps on average and explain the
1000th endpoint's fall, but their worst stays above +51 ps.

What could recover it:

- The routed repair keeps 10 ps of setup in the slice (``eco_setup_margin
  10``), and the earlier stages 10 and 20 ps, all far below the worst path, so
  no stage after placement works on these paths. ``set eco_setup_margin 50`` in the slice's settings would
  let repair swap Vt and size along the 15 counter endpoints under +50
  ps (13 in Release 1.6). Not tried. It costs leakage, and the hold margin
  of 8 ps at the SRAM inputs has to hold.
- The template and lookahead registers fan out to all eight lags. Their
  clock arrives 34 to 55 ps after the counters' on every listed path in
  both releases, so about 45 ps of each such path's period goes to skew.
  The tree builder has no setting that puts a group of registers nearer
  the root, so we see no flow setting for this one.

Peak
----

==  ===  ===========================================  ============================================  =====
#   run  startpoint                                   endpoint                                      slack
==  ===  ===========================================  ============================================  =====
1   1.6  u_measure.phase[0]                           u_measure.u_interp.u_divider.divisor_q[15]    +26.5
1   cur  u_measure.u_cordic.iteration[1]              u_measure.u_cordic.angle[15]                  +17.6
2   1.6  u_measure.u_cordic.iteration[2]              u_measure.u_cordic.angle[15]                  +30.2
2   cur  frame_words_q[0]                             u_measure.u_format.reduced[29]                +24.7
3   1.6  u_measure.u_recorr.agree[11]                 ...ure.u_recorr.g_pol[0].g_half[0].imag_q[9]  +30.4
3   cur  u_measure.u_power.energy_q[9]                u_measure.u_cordic.sum_imag[24]               +25.6
4   1.6  u_measure.u_window.g_position[14].value[14]  ...re.u_recorr.g_pol[1].g_half[0].imag_q[10]  +30.5
4   cur  u_measure.u_recorr.real_invert[12]           ...re.u_recorr.g_pol[0].g_half[0].real_q[10]  +25.7
5   1.6  u_measure.u_window.g_position[14].value[14]  ...ure.u_recorr.g_pol[1].g_half[0].imag_q[8]  +32.5
5   cur  u_measure.u_recorr.real_invert[12]           ...ure.u_recorr.g_pol[0].g_half[0].real_q[9]  +26.1
6   1.6  u_measure.u_window.g_position[14].value[14]  ...ure.u_recorr.g_pol[1].g_half[0].imag_q[9]  +34.3
6   cur  u_measure.u_power.energy_q[9]                u_measure.u_cordic.sum_imag[25]               +26.5
7   1.6  u_measure.u_power.combined[15]               u_measure.u_power.crosses[24]                 +35.3
7   cur  u_measure.u_interp.u_divider.remainder[0]    u_measure.u_interp.u_divider.remainder[22]    +27.9
8   1.6  u_measure.u_interp.u_divider.remainder[0]    u_measure.u_interp.u_divider.remainder[23]    +37.1
8   cur  u_measure.u_window.g_position[28].value[27]  ...ure.u_recorr.g_pol[1].g_half[1].imag_q[9]  +28.7
9   1.6  u_measure.u_recorr.agree[21]                 ...re.u_recorr.g_pol[0].g_half[1].real_q[10]  +37.4
9   cur  u_measure.u_window.g_position[24].value[2]   ...ure.u_recorr.g_pol[0].g_half[1].imag_q[9]  +31.0
10  1.6  u_measure.u_power.combined[15]               u_measure.u_power.crosses[25]                 +37.4
10  cur  u_measure.u_cordic.x[10]                     u_measure.u_cordic.y[28]                      +31.0
==  ===  ===========================================  ============================================  =====

==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============
#   run  arrival  launch  capture  skew   CRPR  setup  depth  cell   load  wire  hold  repair  SL/L/R
==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============
1   1.6  1040.7   198.1   178.7    -19.4  9.1   33.3   25     832.2  80.6  10.2  0     2       7/16/3 (27%)
1   cur  1082.1   214.4   179.7    -34.7  34.1  26.9   26     862.6  71.5  4.8   0     1       10/16/1 (37%)
2   1.6  1081.3   213.7   179.7    -34.0  34.7  15.7   26     864.8  47.6  2.8   0     0       7/19/1 (26%)
2   cur  1051.8   215.8   182.3    -33.5  7.5   26.0   21     834.3  34.4  1.6   0     0       3/18/1 (14%)
3   1.6  1058.9   216.6   179.8    -36.8  20.2  23.4   22     829.3  74.7  12.8  0     2       6/16/1 (26%)
3   cur  1059.7   212.9   179.5    -33.4  19.2  26.2   23     843.8  31.8  2.4   0     1       4/18/2 (17%)
4   1.6  1047.3   217.1   180.0    -37.1  9.1   24.1   19     827.5  34.7  2.8   0     0       4/15/1 (20%)
4   cur  1073.7   214.4   180.6    -33.8  19.2  13.1   20     852.4  59.2  6.7   0     1       7/11/3 (33%)
5   1.6  1040.4   217.1   178.3    -38.8  9.1   27.3   17     820.7  32.4  2.6   0     0       0/15/3 (0%)
5   cur  1059.9   214.4   180.6    -33.8  19.2  26.6   19     838.6  58.9  6.7   0     1       5/12/3 (25%)
6   1.6  1042.9   217.1   180.0    -37.1  9.1   24.6   17     823.3  31.9  2.6   0     0       1/15/2 (6%)
6   cur  1068.8   212.9   178.7    -34.2  19.2  15.4   23     852.7  31.9  2.5   0     1       5/17/2 (21%)
7   1.6  1047.5   215.5   177.9    -37.6  20.2  28.1   19     828.9  39.3  2.8   0     0       3/9/8 (15%)
7   cur  1062.1   215.9   179.4    -36.5  24.2  26.4   29     843.4  44.2  2.8   0     0       19/11/0 (63%)
8   1.6  1049.9   213.4   178.8    -34.6  25.7  30.3   28     833.9  43.9  2.5   0     0       21/8/0 (72%)
8   cur  1046.8   218.7   180.2    -38.5  7.5   25.1   16     823.7  35.0  4.6   0     1       2/9/6 (12%)
9   1.6  1058.8   210.8   175.9    -34.9  20.2  12.6   19     833.3  61.6  14.7  0     1       6/14/0 (30%)
9   cur  1041.3   216.1   177.2    -38.9  7.5   25.2   17     822.3  32.8  3.0   0     0       2/14/2 (11%)
10  1.6  1047.8   215.5   177.9    -37.6  20.2  25.6   19     829.1  39.8  3.0   0     0       3/10/7 (15%)
10  cur  1061.5   213.1   180.4    -32.7  24.1  24.7   23     844.9  37.8  3.3   0     0       7/16/1 (29%)
==  ===  =======  ======  =======  =====  ====  =====  =====  =====  ====  ====  ====  ======  =============

The peak's clock barely moved (launch 198 to 219 and capture 176 to 182
ps in both), wire delay is small, and no hold cell lies on any listed path.
The loss is in cell delay on two paths:

- u_measure.u_cordic.angle[15], worst in the current layout. Both edges
  lost, the falling arrival by 10.9 ps (+30.2 to +19.3) and the rising one
  by 17.1 ps (+34.7 to +17.6). On the rising path the cell delay rose from
  845.9 to 862.6 ps with one more cell (26 against 25) and 10% more driven
  load (64.8 to 71.5 fF), at the same clock and wire delay. The rising data
  edge needs 26.9 ps of setup against 15.7 ps for the falling one, so it is
  the edge that now binds.
- A new path group, frame_words_q[0] to u_measure.u_format.reduced[29], at
  +137.8 ps in Release 1.6 and +24.7 ps now. It is 21 cells deep in both,
  but only 3 of its 22 cells are SLVT against 12, and its cell delay rose
  from 730.5 to 834.3 ps. Release 1.6's worst path into reduced[29] started at
  u_measure.u_format.timing_q[31] (+121.8 ps).

The flow saw the loss from the global route on (+15.8 against +9.1 ps after
its repair, and +20.9 against +13.5 ps routed). Release 1.6's worst endpoint
(divisor_q[15], +26.5 ps from u_measure.phase[0]) is at +34.1 ps now, from
u_measure.step[4], so the peak did not lose everywhere. Which adder chains
came out with SLVT cells differs between the layouts. Release 1.6's repair
changed the Vt of 1,239 cells at placement, 43 at the clock tree and 1,134 at
the global route, and Release 1.7's changed 1, 2,066 and 2,169. The stages
after that do not reach back to paths above their margins.

What could recover it:

- The peak repairs setup with the common margins, 10 ps at the clock tree,
  5 ps at the global route and none in the routed repair, all below +17.6
  ps. ``set route_setup_margin 30`` and ``set eco_setup_margin 10`` in the
  peak's settings would let the repair take the cordic and format chains
  towards Release 1.6's +26.5 ps with SLVT and sizing. Not tried.
- frame_words_q holds a configuration word, so the format path may be a
  multicycle path. That is for the specification to decide and prove, and
  no exception is proposed here.

Top
---

The rebuilt Release 1.7 top (5d0adef) reads +62.7 ps at sign-off, as its
record does, so the top is given in three layouts.

==  ===  =================================  ===========================================  ======
#   run  startpoint                         endpoint                                     slack
==  ===  =================================  ===========================================  ======
1   1.6  stream_data[156]                   u_stream_stage.g_lane[0].lane_data[156]      +80.4
1   1.7  stream_valid                       g_side[3].u_side.u_stage_gate.u_icg          +62.7
1   cur  stream_valid                       u_stream_stage.u_frame_counter.position[2]   +54.8
2   1.6  stream_valid                       g_side[3].u_side.u_stage_gate.u_icg          +82.5
2   1.7  stream_valid                       g_side[1].u_side.u_stage_gate.u_icg          +70.5
2   cur  stream_valid                       u_stream_stage.u_frame_counter.position[0]   +54.8
3   1.6  stream_data[488]                   u_stream_stage.g_lane[1].lane_data[104]      +88.4
3   1.7  stream_valid                       g_side[2].u_side.u_stage_gate.u_icg          +77.4
3   cur  stream_valid                       u_stream_stage.u_frame_counter.position[8]   +55.0
4   1.6  stream_valid                       g_side[1].u_side.u_stage_gate.u_icg          +95.7
4   1.7  stream_valid                       u_stream_stage.g_lane[3].u_gate.u_icg        +80.9
4   cur  stream_valid                       u_stream_stage.u_frame_counter.position[13]  +55.0
5   1.6  stream_valid                       u_stream_stage.g_lane[1].u_gate.u_icg        +96.1
5   1.7  stream_valid                       u_stream_stage.g_lane[2].u_gate.u_icg        +81.8
5   cur  stream_valid                       u_stream_stage.u_frame_counter.position[10]  +55.1
6   1.6  stream_valid                       g_side[0].u_side.u_stage_gate.u_icg          +96.3
6   1.7  stream_valid                       u_stream_stage.g_lane[1].u_gate.u_icg        +85.5
6   cur  stream_valid                       u_stream_stage.u_frame_counter.position[3]   +55.2
7   1.6  stream_valid                       g_side[2].u_side.u_stage_gate.u_icg          +97.0
7   1.7  stream_valid                       g_side[0].u_side.u_stage_gate.u_icg          +89.2
7   cur  stream_valid                       u_stream_stage.u_frame_counter.position[1]   +55.3
8   1.6  stream_data[171]                   u_stream_stage.g_lane[0].lane_data[171]      +97.6
8   1.7  stream_data[171]                   u_stream_stage.g_lane[0].lane_data[171]      +107.3
8   cur  stream_valid                       u_stream_stage.u_frame_counter.position[6]   +55.6
9   1.6  g_side[2].u_side.return_data[303]  u_peak_side.hist_rd_data[303]                +98.6
9   1.7  stream_valid                       u_stream_stage.g_lane[0].u_gate.u_icg        +112.0
9   cur  stream_valid                       u_stream_stage.u_frame_counter.position[11]  +55.7
10  1.6  g_side[2].u_side.return_data[23]   u_peak_side.hist_rd_data[23]                 +113.1
10  1.7  stream_data[145]                   u_stream_stage.g_lane[0].lane_data[145]      +116.6
10  cur  stream_valid                       u_stream_stage.u_frame_counter.position[12]  +55.8
==  ===  =================================  ===========================================  ======

==  ===  =======  ======  =======  ======  ====  =====  =====  =====  ====  ====  =====  ====  ======  ============
#   run  arrival  launch  capture  skew    CRPR  setup  depth  cell   load  wire  ext    hold  repair  SL/L/R
==  ===  =======  ======  =======  ======  ====  =====  =====  =====  ====  ====  =====  ====  ======  ============
1   1.6  1220.8   479.0   434.3    -44.7   0.0   45.8   7      381.1  50.6  30.6  330.0  2     5       2/1/4 (29%)
1   1.7  1084.8   492.4   304.2    -188.2  0.0   69.4   7      226.6  95.0  35.8  330.0  0     5       4/1/2 (57%)
1   cur  1233.7   486.8   397.4    -89.4   0.0   21.7   14     381.9  63.5  34.9  330.0  1     11      11/3/0 (79%)
2   1.6  1052.3   479.0   280.8    -198.2  0.0   58.7   7      215.2  59.2  28.2  330.0  0     5       3/2/2 (43%)
2   1.7  1028.9   492.4   259.3    -233.1  0.0   72.7   6      187.5  78.7  19.0  330.0  0     4       4/1/1 (67%)
2   cur  1234.0   486.8   397.7    -89.1   0.0   21.6   14     381.8  63.5  35.3  330.0  1     11      11/3/0 (79%)
3   1.6  1192.7   479.0   407.4    -71.6   0.0   39.1   7      363.3  35.0  20.4  330.0  4     3       0/4/3 (0%)
3   1.7  1034.3   492.4   274.2    -218.2  0.0   75.2   6      167.6  81.6  44.4  330.0  0     3       6/0/0 (100%)
3   cur  1234.2   486.8   398.1    -88.7   0.0   21.6   14     382.0  63.5  35.3  330.0  1     11      11/3/0 (79%)
4   1.6  997.8    479.0   261.3    -217.7  0.0   80.6   6      171.4  37.2  17.6  330.0  0     4       3/1/2 (50%)
4   1.7  1036.2   492.4   273.5    -218.9  0.0   69.2   7      173.6  84.6  40.2  330.0  0     5       7/0/0 (100%)
4   cur  1235.4   486.8   397.5    -89.3   0.0   19.9   14     384.0  63.4  34.6  330.0  1     11      11/3/0 (79%)
5   1.6  992.2    479.0   240.4    -238.6  0.0   64.9   6      159.2  44.5  23.9  330.0  0     5       3/2/1 (50%)
5   1.7  1034.1   492.4   270.9    -221.5  0.0   67.9   7      173.6  84.6  38.0  330.0  0     5       7/0/0 (100%)
5   cur  1234.1   486.8   398.2    -88.6   0.0   21.7   14     382.2  63.5  35.2  330.0  1     11      11/3/0 (79%)
6   1.6  996.9    479.0   267.1    -211.9  0.0   86.7   6      165.5  42.1  22.6  330.0  0     4       3/2/1 (50%)
6   1.7  1003.8   492.4   246.7    -245.7  0.0   70.1   6      147.9  74.2  33.5  330.0  0     4       6/0/0 (100%)
6   cur  1233.5   486.8   397.5    -89.3   0.0   21.6   14     381.7  63.4  34.9  330.0  1     11      11/3/0 (79%)
7   1.6  1028.7   479.0   281.4    -197.6  0.0   68.4   5      179.0  58.7  40.8  330.0  0     4       3/1/1 (60%)
7   1.7  1037.3   492.4   281.2    -211.2  0.0   67.5   6      190.5  79.6  24.4  330.0  0     4       4/1/1 (67%)
7   cur  1233.3   486.8   397.5    -89.3   0.0   21.6   14     381.7  63.4  34.8  330.0  1     11      11/3/0 (79%)
8   1.6  1202.6   479.0   434.2    -44.8   0.0   46.7   6      367.4  42.9  26.2  330.0  2     4       1/1/4 (17%)
8   1.7  1192.5   492.4   427.5    -64.9   0.0   40.5   6      344.6  43.4  25.5  330.0  1     5       1/1/4 (17%)
8   cur  1233.6   486.8   397.8    -89.0   0.0   21.4   14     381.4  63.4  35.2  330.0  1     11      11/3/0 (79%)
9   1.6  1228.1   466.8   411.5    -55.3   23.9  21.6   13     724.0  71.0  37.4  0.0    5     6       4/0/10 (29%)
9   1.7  1001.9   492.4   272.5    -219.9  0.0   71.3   6      147.9  74.2  31.6  330.0  0     4       6/0/0 (100%)
9   cur  1233.4   486.8   397.8    -89.0   0.0   21.5   14     381.5  63.4  35.0  330.0  1     11      11/3/0 (79%)
10  1.6  1217.7   471.3   418.0    -53.3   23.9  23.9   11     681.4  85.5  64.9  0.0    2     7       1/2/9 (8%)
10  1.7  1184.3   492.4   427.0    -65.4   0.0   38.9   7      335.3  40.2  26.5  330.0  0     7       0/2/5 (0%)
10  cur  1233.3   486.8   397.8    -89.0   0.0   21.5   14     381.6  63.4  34.8  330.0  1     11      11/3/0 (79%)
==  ===  =======  ======  =======  ======  ====  =====  =====  =====  ====  ====  =====  ====  ======  ============

(ext is the input delay of 330 ps that the port budget gives the outside.)

The top's worst paths start at the inputs in every layout, and mostly at
stream_valid, which fans out from its pin on the south edge (169.9, 0.0 um)
to the stage clock gates of every slice side and lane and to the frame
counter. Its input delay counts from the mean clock arrival at the
registers (launch column), so a later tree costs these paths directly.
Three endpoints followed across the layouts with ``--to`` show how the
worst branch moves:

====================================  =========  =========  =========
endpoint                              1.6        1.7        cur
====================================  =========  =========  =========
g_side[3].u_side.u_stage_gate.u_icg   +82.5      +62.7      +151.0
u_frame_counter.position[2]           +170.7     +139.3     +54.8
g_lane[0].lane_data[156]              +80.4      +173.7     +269.2
====================================  =========  =========  =========

Release 1.6 to Release 1.7 (-17.7 ps) is the stage clock gate of slice side
3, 19.8 ps worse on the same path:

- The reference arrival rose by 13.4 ps (479.0 to 492.4 ps). This is the
  rise of the top's clock latency that the Release 1.7 record names, and it
  delays every input path alike.
- Cell and wire delay rose by 11.4 and 7.6 ps, at seven cells in both, as
  the path drives 95.0 against 59.2 fF. The gate's setup time rose by 10.7
  ps with the slower edge.
- The gate's own clock arrives 23.4 ps later, which pays back part of it.

The current top (-7.9 ps more) was laid out from other top RTL, and the
repair buffered stream_valid differently again. The stage gate went to
+151.0 ps, and the frame counter's branch, +139.3 ps in Release 1.7, went
to +54.8 ps, so all ten of its worst paths end at position[*]:

==================  ==========  ==========  ==========
position[2]         1.6         1.7         cur
==================  ==========  ==========  ==========
slack               +170.7      +139.3      +54.8
arrival             1114.1      1153.3      1233.7
launch (reference)  479.0       492.4       486.8
capture             402.2       415.0       397.4
setup time          30.1        35.2        21.7
cells               10          9           14
cell delay          260.2       294.9       381.9
wire delay          44.8        36.0        34.9
repair buffers      7           6           11
hold delay cells    0           0           1
==================  ==========  ==========  ==========

The port and the counter (297.5, 173 to 182 um) stand where they stood,
and the wire delay fell. The extra cell delay is buffering. In the current
layout the net passes two stacks of four buffers, one at (170.8 to 171.5,
119.3 to 119.9 um) in the channel between the slice rows, the first of them
an HB1xp67, and one at (253.3, 167.9 to 173.9 um). Their delays are 16 to
29 ps each, about 180 ps for the eight. Release 1.6 drove the same
distance with seven buffers, BUFx12f and BUFx6f among them. The OR3 that
takes stream_valid also moved from beside the port's column (168.8, 110.4
um) to beside the counter (266.0, 174.4 um), so the whole distance is now
carried by the port's own net.

Hold delay cells rose from 4,498 to 6,589 (Release 1.7) and 5,139
(current), but they reach these paths only as the one HB1xp67.

What could recover it:

- The routed repair keeps no setup margin at the top (``eco_setup_margin
  0``), so it leaves any buffering of stream_valid that stays positive.
  ``set eco_setup_margin 100`` in the top's settings would let the last
  repair work on the whole stream_valid tree, whose branches sit between
  +55 and +150 ps. Not tried.
- The 13.4 ps of reference arrival follow the partitions' later mean
  latency, which the top's tree matches (run record *Release 1.7*, section
  Against Release 1.6). Any partition change that brings its mean arrival
  back earlier gives it back at every input.
- One buffer of the current first stack is an HB1xp67 under a design repair
  name (load_slew32301). The hold cell recovery only makes HB2 to HB4 cells
  smaller, so some other step sized it so. Which one was not traced.

Slice IR drop
-------------

``scripts/ir_hotspot.py`` reads each ir run's voltage files, the power of
every instance (``power/instances.tsv``), the DEF and the SRAM's LEF. For
each net it gives the worst node, the M5 straps on either side and the
macro edges within 5 um, and reads the power of every run in every run's
worst window, the rows within 0.54 um of the worst node, between the two
straps of the net.

======================  ==============================  ==============================
figure                  Release 1.6                     current
======================  ==============================  ==============================
VDD, worst              2.40 mV (0.343%), _25743_       3.52 mV (0.503%), sram_clock_2
                        INVx3 at (41.77, 7.29)          and clkbuf_2_0_0__03438_ at
                                                        (42.3, 89.91)
VSS, worst              2.58 mV (0.369%), sram_clock_1  2.82 mV (0.403%),
                        at (5.43, 90.18)                u_history.bypass_data[190]
                                                        at (42.31, 32.94)
VDD nodes over 2 mV     22                              41
VSS nodes over 2 mV     29                              74
mean drop, VDD / VSS    0.128 / 0.122 mV                0.135 / 0.134 mV
M5 VDD straps           centres x 2.32 + 5.4 k, y 1.07  same x, y 1.07 to 96.13
                        to 95.05
M5 pin shapes a net     20                              24
instance power (TT)     18.75 mW                        18.62 mW
clock buffer power      1.873 mW                        1.932 mW
======================  ==============================  ==============================

The rise is on VDD (2.40 to 3.52 mV), and VDD sets the slice's figure now
where VSS set it before. Both releases' worst VDD nodes lie in the same
place, the rows just east of SRAM bank 1 (which ends at x 40.48 um), in the
stretch between the VDD straps at x 40.12 and 45.52 um. The strap at 40.12
lies over the SRAM, and the rails begin past its 1 um halo (at x 41.54
um), so the rows from 41.54 to 45.52 um are fed from the east strap only
and the cells at their west end draw through almost 4 um of rail. The
current file shows it. At x 42.6 um the VDD rail at y 89.91 um carries
41 uA eastwards (16 uA on M1 and 24 uA on M2), and no rail node lies west
of 41.54 um.

In the current layout the two clock buffers at that west end share one VDD
rail at y 89.91 um, 0.23 um below bank 1's north edge:

=========================================  ==========  ====================  ==================
window x 40.12 to 45.52, y 89.37 to 90.45  worst VDD   power in the window   clock buffers
=========================================  ==========  ====================  ==================
Release 1.6                                0.40 mV     7.2 uW (38 cells)     none
current                                    3.52 mV     32.5 uW (41 cells)    sram_clock_2
                                                                             (BUFx4, 15.3 uW),
                                                                             clkbuf_2_0_0__03438_
                                                                             (BUFx16f, 13.2 uW)
=========================================  ==========  ====================  ==================

In Release 1.6 the worst spot was the same stretch at bank 1's south-east
corner (y 7.29 um), where one 12.9 uW clock buffer (clkbuf_5_2__f__03438_)
stood at the west end and a second one (13.3 uW) at x 44.17 um beside the
strap. That window now reads 1.65 mV with no clock buffer. The datapath
tree's second-level buffer clkbuf_2_0_0__03438_ was a BUFx12 at (58.9, 25.9
um) in Release 1.6, and the new tree put it, one size larger, next to the
SRAM's own clock buffer.

The cause of the rise is therefore where the clock tree put its buffers,
not the outline, the straps or the power. The straps keep their x, the
instance power fell by 0.13 mW, and the clock buffers' power rose by 0.06 mW
over the whole slice. The VSS worst moved to the same kind of stretch
(x 41.54 to 44.58 um, by bank 1's east edge) and rose by 0.24 mV, with only
5.7 uW in its window, which is the same one-sided feed.

The slice stays well inside its limit of 1%. If it must come back, we see
two ways, neither tried:

- A placement blockage for clock buffers over the first 2 um east of bank
  1 and west of bank 2, so the tree builder cannot park them at the rails'
  fed-from-one-side ends.
- A VDD and VSS strap pair at the SRAM edges, so those rows are fed from
  both sides. That changes the slice's pins and the top's feed and needs
  the top's IR run again.

The four extra M5 pin shapes per net of the current slice (3.3 um pieces at
x 105.36 and 4.8 um on VDD, and 105.74 and 5.18 um on VSS) sit at the east
and west edges, far from either worst node. Where they come from was not
traced.

Failed or not checked
---------------------

- The main build's flow logs were replaced by a later layout while we
  worked. The partitions' logs are quoted from the Release 1.7 rebuild,
  whose DEFs equal the current ones, and no flow log of the current top is
  quoted. Every other current figure is from its sign-off folders.
- None of the recovery settings was tried. Their gains are not estimated.
- The window power is the standard cells' TT power from the ir run's power
  list, which gives each SRAM 3.0 mW. The ir solver loads each SRAM with 9.0
  mW (36.6 mW in all), which enters through the SRAM's own M4 bars and not
  through the rows read here.
- The cell and wire split depends on our second timing of each folder. It
  matched sign-off's worst slack at every level, but only the worst path is
  checked against sign-off.
- The hold delay cell counts are HB cells in the sign-off cell lists. They
  equal the project's check at the Release 1.7 top (6,589), but the check
  itself was not run on any of these layouts.
- The Release 1.7 partitions were not signed off again, since their DEFs
  equal the current ones. Only the rebuilt Release 1.7 top was.
