Placement of the three levels at 32 taps
========================================

All three levels were taken from RTL through global placement, repair and
detailed placement at 941 ps, slow corner, with scan flops swapped in, the
clock gates, 5% derates early and late, and 3% setup uncertainty
(``make place-slice place-peak place-top``, 4 threads, seed 1). Clocks are
ideal before the tree, so the hold figures are only a first look.

Peak outline
------------

The first run used the plan's peak outline of 52 x 86 um. The synthesized
peak partition takes 3,379 um2, which filled it to 81.1% at the floorplan and
91.7% after repair, against the target of 58%::

   core_area_um2 4167.3
   cell_area_um2 3378.9
   utilization_pct 81.1

The valid map (4 x 256 bits with its read and clear logic), the window
registers and the re-correlator make up most of it. We corrected the planned
outline from the measured area: 58% needs about 5,830 um2 of core, and
60 x 100 um at (253, 12) gives 5,653 um2 (59.8%). It still faced slice 3
alone, across 4 um, so the channel rule held and the floorplan check passed.

The first detailed route of the top then left most of its violations along
that 4 um channel, where the peak's west-edge nets come in (see the record of
the first clock tree and routing runs). We moved the peak to 54 x 111.9 um at
(259, 12): 5,683 um2 of core and 59.5% at the floorplan, 10 um to slice 3,
and a north edge at y 123.9 um, just below the upper row, so it still faces
no other slice. Every partition corner also moved onto the top's routing
tracks, by at most 16 nm. The table below is for the 60 x 100 um outline;
the new one placed with setup met at the peak and the top (67.3% after
placement) and passes the floorplan check.

Results
-------

=====  ============  ===========  ===========  =========  ============  ==========
level  cells placed  WNS global   WNS placed   hold WNS   utilization   SLVT share
                     (ps)         (ps)         (ps)       floorplan /
                                                          placed
=====  ============  ===========  ===========  =========  ============  ==========
slice  25,281        -77.6        0 (+20.1)    -10.0      50.0 / 56.9   8.5%
peak   23,402        0 (+7.4)     0 (+8.5)     -7.0       59.8 / 67.8   4.3%
top    23,480        -217.9       0 (+235)     -1.5       11.5 / 19.4   0.9%
=====  ============  ===========  ===========  =========  ============  ==========

Worst setup endpoints at global placement, before repair::

   slice  g_lag[7].u_lag.u_corr_yx.imag_square[8]   -77.61 (VIOLATED)
   slice  g_lag[6].u_lag.u_corr_yx.count_c[2]      -74.65 (VIOLATED)
   peak   u_measure.u_power.energy_q[23]             7.44 (MET)

and after repair::

   slice  g_lag[2].u_lag.metric[12]                 20.08 (MET)
   peak   u_measure.u_power.energy_q[22]             8.54 (MET)
   top    u_core_reset_sync.stage1                 235.46 (MET)

The slice's short paths are the squares and counts of cycle 5 and 4; repair
closes them with LVT and SLVT cells, which brings the SLVT share to 8.5%,
under the limit of 32%. The top's paths at global placement are the long
wires from the slices to the peak partition, which repair buffers (the top
grows from 13,669 to 23,480 cells, mostly wire buffers). The top's timing
rests on views of the placed, unrouted partitions, so it is an estimate.

Every level meets the bound of a WNS no worse than -47 ps after repair. The
placed netlist of each level is proved equal to its RTL
(``make equivalence-LEVEL``). Not done in this run: clock tree, routing and
extraction, so no figure here is a sign-off figure.
