Runs
====

Each row is one run of the flow or of the checks, at the commit named. WNS
and TNS are setup at the slow corner after the last stage reached, and hold
is the worst corner's at that stage (with ideal clocks before the tree).
Records of the runs that decided something are beside this table, under
the titles in the last column.

==========  =======  ================  ==============  =========  ========  =========  ========  =====  ============  ==================================================
date        commit   run               stage reached   WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC    cell um2      record
==========  =======  ================  ==============  =========  ========  =========  ========  =====  ============  ==================================================
2026-12-21  fde1938  synthesis N=24    synthesis       n/a        n/a       n/a        n/a       n/a    n/a           First synthesis and the correlator length
2026-12-21  fde1938  synthesis N=28    synthesis       n/a        n/a       n/a        n/a       n/a    n/a           First synthesis and the correlator length
2026-12-21  fde1938  slice N=32        placement       0          0         -10.0      n/a       n/a    3,490         Placement of the three levels at 32 taps
2026-12-21  fde1938  peak 52 x 86      placement       0          0         -7.0       n/a       n/a    3,823         Placement of the three levels at 32 taps
2026-12-21  9f5c237  peak 60 x 100     placement       0          0         -7.0       n/a       n/a    3,830         Placement of the three levels at 32 taps
2026-12-21  9f5c237  top N=32          placement       0          0         -1.5       n/a       n/a    3,953         Placement of the three levels at 32 taps
2026-12-21  36be7bf  peak sign-off     GDS             +27.9      0         +8.8       0         1      4,005         Full sign-off runs of the peak partition
2026-12-21  36be7bf  slice route       global route    -501.6     n/a       -1.9       0         n/a    n/a           Clock tree and routing, first runs
2026-12-21  36be7bf  peak route        GDS             +21.4      0         +7.2       0         0      n/a           Clock tree and routing, first runs
2026-12-21  36be7bf  top route         global route    -31.2      -31.2     +9.4       11        n/a    n/a           Clock tree and routing, first runs
2026-12-21  95568a6  peak sign-off 2   GDS             +32.1      0         +9.2       0         0      4,011         Full sign-off runs of the peak partition
2026-12-21  d8079f9  peak sign-off 3   SIGNOFF PASS    +32.1      0         +9.2       0         0      4,011         Full sign-off runs of the peak partition
2026-12-21  cd67371  top, peak moved   global route    -68.8      -310.3    +10.2      1         n/a    n/a           Clock tree and routing, first runs
2026-12-21  61952d4  slice 108 x 112   GDS             +27.0      0         +12.4      0         0      3,884         Slice and top routed
2026-12-21  61952d4  peak, new loop    GDS             +36.0      0         +12.7      0         0      4,039         Slice and top routed
2026-12-21  61952d4  top, peak at 12   global route    n/a        n/a       n/a        3,204     n/a    n/a           Slice and top routed
2026-12-21  61952d4  top 350 x 250     GDS             +85.6      0         +11.9      0         0      n/a           Slice and top routed
2026-12-21  61952d4  slice sign-off 1  GDS             +30.3      0         +12.0      0         0      3,884         Slice and top routed
2026-12-21  61952d4  peak sign-off 4   SIGNOFF PASS    +49.2      0         +12.5      0         0      4,039         Slice and top routed
2026-12-21  61952d4  top sign-off 1    GDS             n/a        n/a       n/a        0         14385  n/a           Slice and top routed
2026-12-21  d3de2cf  slice at 0.60     global route    n/a        n/a       n/a        9         n/a    n/a           Slice and top routed
2026-12-21  d3de2cf  top, new views    global route    -77.2      -329.8    +8.9       0         n/a    n/a           Slice and top routed
2026-12-21  5fe408e  slice sign-off 2  SIGNOFF PASS    +41.2      0         +12.4      0         0      3,750         Slice and top routed
2026-12-21  5fe408e  peak sign-off 5   SIGNOFF PASS    +28.8      0         +12.4      0         0      3,993         Slice and top routed
2026-12-21  5fe408e  top sign-off 2    GDS             +21.1      0         +10.7      0         0      4,701         Slice and top routed
2026-12-22  9b5d203  clean, slice      SIGNOFF PASS    +41.2      0         +12.4      0         0      3,750         make signoff from a clean checkout
2026-12-22  9b5d203  clean, peak       SIGNOFF PASS    +28.8      0         +12.4      0         0      3,993         make signoff from a clean checkout
2026-12-22  9b5d203  clean, top        GDS             +28.6      0         +11.7      0         0      4,845         make signoff from a clean checkout
2026-12-22  77678dc  slice, data flow  GDS             +48.3      0         +12.5      0         0      n/a           Slice floorplan trials for routing within M1 to M5
2026-12-22  b2a3e8f  top 324 x 225     GDS             +14.6      0         +1.4       0         0      n/a           Closure on the floorplans from the data flow
2026-12-22  e861135  slice, straps     GDS             +58.2      0         +10.4      0         0      n/a           Closure on the floorplans from the data flow
2026-12-22  17d0578  top, clock pin    GDS             +27.0      0         +11.2      0         0      n/a           Closure on the floorplans from the data flow
2026-12-22  50f14c9  release run 1     GDS             n/a        n/a       n/a        0         0      n/a           Closure on the floorplans from the data flow
2026-12-22  ec24871  release run 2     GDS             n/a        n/a       n/a        0         118    n/a           Closure on the floorplans from the data flow
2026-12-22  8bb0448  release, slice    SIGNOFF PASS    +6.1       0         +7.8       0         0      3,862         Release 1.0
2026-12-22  8bb0448  release, peak     SIGNOFF PASS    +27.7      0         +12.1      0         0      4,016         Release 1.0
2026-12-22  8bb0448  release, top      GDS             -11.7      -11.7     +10.4      0         0      5,500         Release 1.0
2026-12-22  40cf2e6  make signoff, sl  SIGNOFF PASS    +50.1      0         +7.1       0         0      3,859         Closure by the routed repair
2026-12-22  40cf2e6  make signoff, pk  SIGNOFF PASS    +27.7      0         +12.1      0         0      4,016         Closure by the routed repair
2026-12-22  40cf2e6  make signoff, tp  SIGNOFF FAIL    +59.7      0         +9.3       0         0      5,486         Closure by the routed repair
2026-12-22  bf3ab93  release, slice    SIGNOFF PASS    +50.1      0         +7.1       0         0      3,859         Release 1.1
2026-12-22  bf3ab93  release, peak     SIGNOFF PASS    +27.7      0         +12.1      0         0      4,016         Release 1.1
2026-12-22  bf3ab93  release, top      SIGNOFF PASS    +59.7      0         +9.3       0         0      5,486         Release 1.1
2026-12-22  trial    top A, clk cells  GDS             +8.2       0         +8.6       0         0      n/a           Partition clock balance
2026-12-22  trial    top B, bounds     GDS             +6.8       0         +6.9       0         0      n/a           Partition clock balance
2026-12-22  trial    top C, LVT cells  GDS             +8.2       0         +5.8       0         0      n/a           Partition clock balance
2026-12-22  trial    top D, read regs  GDS             +7.2       0         +9.1       0         0      n/a           Partition clock balance
2026-12-22  trial    top E, outputs    GDS             +8.4       0         +11.0      0         0      n/a           Partition clock balance
2026-12-22  trial    top F, margin 20  GDS             +12.2      0         +9.2       0         0      n/a           Partition clock balance
2026-12-22  trial    top G, latency    global route    -105.1     -2488.3   +5.1       0         n/a    n/a           Partition clock balance
2026-12-22  64ccffc  top H             GDS             -12.6      -35.0     +7.8       0         0      n/a           Partition clock balance
2026-12-22  3a71701  top I             GDS             +2.6       0         +6.9       0         0      n/a           Partition clock balance
2026-12-22  3a71701  release, slice    SIGNOFF PASS    +50.1      0         +7.1       0         0      3,859         Release 1.2
2026-12-22  3a71701  release, peak     SIGNOFF PASS    +27.7      0         +12.1      0         0      4,016         Release 1.2
2026-12-22  3a71701  release, top      SIGNOFF PASS    +84.8      0         +6.9       0         0      5,068         Release 1.2
2026-12-23  trial    F4, top           GDS             +26.1      0         +3.3       0         0      4,361         Hold delay cells
2026-12-23  trial    F5, top           GDS             +20.6      0         +3.2       0         0      4,356         Hold delay cells
2026-12-23  fcbf357  release, stopped  SIGNOFF FAIL    n/a        n/a       -1.5       0         n/a    n/a           Hold delay cells
2026-12-23  trial    F7, top           GDS             +8.6       0         +6.0       0         0      4,294         Hold delay cells
2026-12-23  e18601c  F8, top           GDS             +14.3      0         +10.0      0         0      4,340         Hold delay cells
2026-12-23  400420e  release, slice    SIGNOFF PASS    +60.0      0         +1.9       0         0      3,672         Release 1.3
2026-12-23  400420e  release, peak     SIGNOFF PASS    +16.1      0         +2.4       0         0      3,958         Release 1.3
2026-12-23  400420e  release, top      SIGNOFF PASS    +63.9      0         +3.5       0         0      4,340         Release 1.3
2026-12-23  1995606  ECO, RTL patch    SIGNOFF FAIL    +41.7      0         +3.5       0         0      4,359         Engineering change of Release 1.4
2026-12-23  68a983a  ECO sign-off      SIGNOFF FAIL    +41.7      0         +3.5       0         0      4,359         Engineering change of Release 1.4
2026-12-23  226be34  release, slice    SIGNOFF PASS    +60.0      0         +1.9       0         0      3,672         Release 1.4
2026-12-23  226be34  release, peak     SIGNOFF PASS    +16.1      0         +2.4       0         0      3,958         Release 1.4
2026-12-23  226be34  release, top 1.3  SIGNOFF PASS    +63.9      0         +3.5       0         0      4,340         Release 1.4
2026-12-23  226be34  release, ECO top  SIGNOFF PASS    +41.7      0         +3.5       0         0      4,359         Release 1.4
2026-12-23  4fbd110  slice tied flops  early sign-off  n/a        n/a       n/a        n/a       n/a    n/a           Spare cells and the Release 1.5 base
2026-12-23  4fbd110  slice flops clk   SIGNOFF FAIL    +52.0      0         +1.0       0         0      3,686         Spare cells and the Release 1.5 base
2026-12-23  4fbd110  top first spares  GDS             -37.2      -138.6    +9.9       0         n/a    n/a           Spare cells and the Release 1.5 base
2026-12-23  80274c6  slice hung flops  SIGNOFF FAIL    +35.7      0         -2.3       0         0      3,731         Spare cells and the Release 1.5 base
2026-12-23  80274c6  peak, HB3 spare   SIGNOFF FAIL    +17.5      0         +4.4       0         0      4,047         Spare cells and the Release 1.5 base
2026-12-23  63d1da0  release, slice    SIGNOFF PASS    +42.7      0         +2.9       0         0      3,697         Release 1.5
2026-12-23  63d1da0  release, peak     SIGNOFF PASS    +26.5      0         +5.0       0         0      4,010         Release 1.5
2026-12-23  63d1da0  release, top      SIGNOFF PASS    +78.2      0         +4.4       0         0      4,451         Release 1.5
2026-12-23  trial    metal T1, m49     GDS             +79.6      0         +4.4       0         0      4,451         Release 1.6 on the spares
2026-12-23  trial    metal T2, M3 top  stopped         n/a        n/a       n/a        n/a       n/a    n/a           Release 1.6 on the spares
2026-12-23  trial    metal T3, m28     GDS             n/a        n/a       n/a        0         n/a    4,451         Release 1.6 on the spares
2026-12-23  3336e2e  release, slice    SIGNOFF PASS    +42.7      0         +2.9       0         0      3,697         Release 1.6
2026-12-23  3336e2e  release, peak     SIGNOFF PASS    +26.5      0         +5.0       0         0      4,010         Release 1.6
2026-12-23  3336e2e  release, top 1.5  SIGNOFF PASS    +78.2      0         +4.4       0         0      4,451         Release 1.6
2026-12-23  3336e2e  release, top 1.6  SIGNOFF PASS    +80.4      0         +4.4       0         0      4,451         Release 1.6
2026-12-23  trial    T1 slice, M4 box  GDS             +34.7      0         +5.1       0         0      n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    T2 slice, 1 um    detailed route  n/a        n/a       n/a        0         42     n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    T3 slice          SIGNOFF FAIL    +38.6      0         -1.2       0         0      3,684         Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    T3 top            SIGNOFF FAIL    n/a        n/a       n/a        0         0      n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    REV1, 0x08        GDS             n/a        n/a       n/a        0         0      n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    REV2, 0x08        GDS             -1.3       -1.3      +10.1      0         0      n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  trial    REV3, M2 top      stopped         n/a        n/a       n/a        n/a       n/a    n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  7c41b2e  release, slice    SIGNOFF PASS    +38.6      0         +3.2       0         0      3,686         Release 1.7
2026-12-23  7c41b2e  release, peak     SIGNOFF PASS    +17.6      0         +4.6       0         0      4,025         Release 1.7
2026-12-23  7c41b2e  release, top      SIGNOFF PASS    +62.7      0         +4.8       0         0      4,511         Release 1.7
2026-12-23  25388f7  H1, top margin 8  slack only      +63.9      0         +0.8       0         0      n/a           Release 1.7 base: outlines, tie wiring and the revision trial
2026-12-23  cc899ed  R17, top 0x07     GDS             +62.7      0         +4.8       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-23  cc899ed  L1, top           GDS             +54.8      0         +5.5       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-23  7b51f7f  L2, slice         GDS             +38.6      0         +4.0       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-23  7b51f7f  L2, top           GDS             +42.0      0         +3.2       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-23  163bd15  L3, top           GDS             -120.8     -184.8    +3.0       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-23  3a53b39  L4, top           GDS             +4.4       0         +1.4       0         0      n/a           Release 1.8 base: hold delay cells and the flow's correlation with sign-off
2026-12-24  80c1272  release, slice    SIGNOFF PASS    +38.6      0         +4.0       0         0      3,684         Release 1.8
2026-12-24  80c1272  release, peak     SIGNOFF PASS    +17.6      0         +4.6       0         0      4,025         Release 1.8
2026-12-24  80c1272  release, top      SIGNOFF PASS    +34.0      0         +3.2       0         0      4,483         Release 1.8
2026-12-24  80c1272  REV 0x08 to 0x17  SIGNOFF FAIL    +34.0      0         +3.2       0         0      4,483         Release 1.8 revision trial: the minor number in V1
2026-12-24  2d109ce  mend, slice       SIGNOFF OPEN    +33.9      0         +3.3       0         0      4,113         History bypass mend
2026-12-24  2d109ce  mend, peak        SIGNOFF PASS    +17.6      0         +4.6       0         0      4,026         History bypass mend
2026-12-24  2d109ce  mend, top         SIGNOFF FAIL    +65.4      0         +3.2       0         0      4,454         History bypass mend
==========  =======  ================  ==============  =========  ========  =========  ========  =====  ============  ==================================================

CI on a clean checkout (``.ci/run``, empty HOME) passed in 12 min 48 s at
50f14c9 and in 12 min 12 s at ec24871, and in 18 min 8 s at edc769f
(run record *Release 1.0*), and in 19 min 4 s at bf3ab93 (run record
*Release 1.1*, after the release runs), and in 14 min 26 s at 3a71701 (run
record *Release 1.2*, beside the release run; 14 min 37 s at 64ccffc), and
in 12 min 5 s at c216112 (with the flat timing check's planted fault), and
in 16 min 54 s at 8a29036 (run record *Release 1.3*, beside its release
runs, with the hold cell check's planted faults), and in 13 min 45 s at
611703c (after the release records), and in 13 min 5 s at c9631d0 (run
record *Release 1.4*, after its release run, with the patched copy's design
and bench checks and the counter bench), and in 12 min 42 s at 63d1da0 (run
record *Release 1.5*, beside its release run, with the spare check's
planted faults and without the patched copy's checks), and in 11 min 43 s
at 485cc89 (with the stage check's planted faults of the spares), and in
11 min 43 s at 3336e2e (run record *Release 1.6*, beside its release run)
and 12 min 51 s at d3709fe, both with the Release 1.6 patched copy's bench
through the sign-off command and its counter bench, and in 13 min 19 s at
08cc8dc (run record *Release 1.7*, after its release run, with the
revision stage check's planted faults and without the patched copy's
checks), and in 25 min 42 s at 80c1272 and 24 min 35 s at 6031c61 (run
record *Release 1.8*, beside and after its release run, each on a machine
shared with other runs): lock,
design, bench, coverage and mutants at the top, lock, design and bench at
each partition, the four-state runs, the latency bench, the slice through
placement with its modes, equivalence proof and scan shift, the early checks
of all three levels on their placed designs, the floorplan check and the
planted faults of the floorplan, scan-shift, budget, flat timing and hold
cell checks (the flat timing fault since c216112, the hold cell faults since
b9951a9). The lock check
reads N/A in a clone outside the working tree, where no lock folder lies
beside it.
