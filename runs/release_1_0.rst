Release 1.0
===========

The release run was made on a clean checkout of commit 8bb0448 in a fresh
build folder: ``make signoff`` (35 min 20 s at 15 cores), then ``make
handoff``, then ``signoff run signoff/NAME.toml --release`` at each level.
Every figure below is from this run.

Verdicts
--------

==========  ==================  =========================================================
level       verdict             checks
==========  ==================  =========================================================
fsc_slice   SIGNOFF PASS        28 passed; not applicable: frozen, antenna, rebuilt,
                                levels, faults, record
fsc_peak    SIGNOFF PASS        27 passed; not applicable: frozen, macros, antenna,
                                rebuilt, levels, faults, record
fsc_top     SIGNOFF FAIL        27 passed (among them DRC, LVS, IR, levels, goals,
                                mutants); failed: slack, electrical
==========  ==================  =========================================================

The top's failing lines::

    fail setup/func/SS: -0.011707 ns (at least 0), stream_data[505] to u_stream_stage.g_lane[1].lane_data[121]$_DFF_P_/D; 1 of 16750 endpoints miss, by 0.01171 ns in all
    fail min_period/func/SS: -7.8e-05 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.000312 ns in all
    fail slew/func/SS: 3 pins over; worst load_slew52223/A 0.4302 ns (at most 0.32), load_slew52075/A 0.3502 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst load_slew52223/A 0.3616 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst load_slew52223/A 0.3304 ns (at most 0.32)

and the same slew pins in shift mode. The design is therefore not signed
off. The three items stand in the pending list with their figures.

==========================  ============  ============  ============
figure                      fsc_slice     fsc_peak      fsc_top
==========================  ============  ============  ============
setup slack (SS)            +6.1 ps       +27.7 ps      -11.7 ps
hold slack (FF)             +7.8 ps       +12.1 ps      +10.4 ps
static IR drop              0.64%         0.29%         1.85%
power (TT, workload)        37.6 mW       3.6 mW        169.4 mW
clock latency / skew        326 / 31 ps   197 / 22 ps   497 / 70 ps
mutants (all / control)     100% / 100%   93% / 95%     90% / 85%
die area                    10,400 um2    6,043 um2     72,900 um2
==========================  ============  ============  ============

The mutant figures are those of the design's own bench alone, which bind at
a release. The slice's setup slack was +39.0 ps in the release run of ec24871
on the same slice settings but for the SRAM edge vias, so the slice's layout
moves by a few tens of ps between runs of nearly equal inputs.

Project's own checks
--------------------

===================  =======  ===========================================================
check                result   note
===================  =======  ===========================================================
four-state           PASS     runs resets, disable, ring
latency              PASS     12 cycles to the frame candidate, 7 for the history read
scan shift           PASS     slice, peak and top, on the final netlists
floorplan check      PASS     slice 52.1% at the floorplan, 59.2% placed
flat timing          PASS     every report and row present (worst slack below)
budget check         FAIL     6 group instances over their budgets
===================  =======  ===========================================================

Flat timing, worst per instance (ps), inside and across the boundary::

    corner  mode   instance  inside setup  inside hold  boundary setup  boundary hold
    slow    func   u_slice*  +0.3          +28.8        +94.9 to +144.9  +146.7 to +207.2
    slow    func   u_peak    +19.0         +27.1        +128.4           +131.7
    fast    func   u_slice*  +348.7        +10.5        +500.6 to +533.5 +49.4 to +69.4
    fast    func   u_peak    +407.9        +12.7        +538.4           +52.0

The whole design reads +0.3 ps of setup (slow, func) and +6.0 ps of hold
(fast, func, at ``u_stream_stage.g_lane[0].lane_data[89]``); in shift mode
+392.0 and +6.0 ps. The full reports are ``build/flat/final_*.rpt`` of the
run.

Budget check, the instances over budget (ps)::

    instance   group      side      budget    alone     flat  top uses
    u_slice3   enable     input      190.0    451.5    419.7     221.8  FAIL: over budget
    u_slice1   rd         input      245.0    330.5    312.9     262.6  FAIL: over budget
    u_slice3   rd         input      245.0    330.5    326.3     249.2  FAIL: over budget
    u_slice0   rst        input      335.0    305.4    291.8     348.6  FAIL: over budget
    u_slice1   word       input      400.0    134.3    132.9     401.4  FAIL: over budget
    u_peak     hist       input      395.0    252.2    228.9     418.3  FAIL: over budget

Every other group instance of the four slices and the peak partition is
within its budget (34 of 40, the scan groups aside).

Not run or not passed
---------------------

``make handoff`` (2 min 45 s) built all 27 views and the manifest (four
Liberty files marked as estimates: the slice's and the top's slow and fast
models), and its GDS check passed. It first ran the final stages of both
partitions and of the top again, since make rebuilt a grouped target whose
stamp had not changed, so their GDS files were rewritten after the sign-off
runs of ``make signoff``. That is a fault of the Makefile, not fixed.

The release runs (``signoff run --release``, 25 min) gave:

==========  ==================  =========================================================
level       verdict             checks
==========  ==================  =========================================================
fsc_slice   SIGNOFF PASS        29 passed
fsc_peak    SIGNOFF PASS        28 passed
fsc_top     SIGNOFF FAIL        26 passed; failed: slack, electrical (as above), levels,
                                record
==========  ==================  =========================================================

The top's two further misses follow from the rewritten GDS files::

    fail fsc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    fail fsc_peak: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 15.48, recorded as 169.44 (within 3.39)

The partitions' release runs wrote to folders of their own, so the top's
run found no report of theirs on the new GDS files and counted none of
their power. The layouts are those that ``make signoff`` judged.

CI (``.ci/run`` on a clean clone, empty HOME) passed on edc769f, the commit
of these records, in 18 min 8 s while the release runs shared the machine.
