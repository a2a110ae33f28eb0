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
==========  =======  ================  ==============  =========  ========  =========  ========  =====  ============  ==================================================

CI on a clean checkout of b8beb92 (``.ci/run``, empty HOME) passed in 17 min
37 s: lock, design, bench, coverage and mutants at the top, lock, design and
bench at each partition, the four-state runs, the latency bench, the slice
through placement with its modes, equivalence proof and scan shift, the early
checks of all three levels on their placed designs, the floorplan check and
the planted faults of both own checks.
