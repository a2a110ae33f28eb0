History bypass mend
===================

Cause
-----

Each slice kept one bypass register for the word written in the cycle of a
history read. On a steady stream the SRAM never has a free cycle to take
that word back, so it stayed there until the next read of the slice that
missed it, which dropped its own word into the register and lost the older
one (``rd_lost_valid``, valid map cleared). Two measurements within 256
words share at least two slices, so a later window that needed the first
dropped word was withheld. On the one-entry RTL (45e1f1f):

- ``history_steady``: frame 1's pilot at word 264 needs word 263 of slice
  3, which the first measurement dropped and the second lost. SKIPPED reads
  1 and the seed of frame 1 (``000200010001fff0``) is missing.
- ``history_gap``: without a gap the pilot's seed is ``000ebffe00010010``.
  With ``stream_valid`` low for 53 cycles after its word, the waiting
  measurement starts before the pilot replaces it, reads slice 3 and loses
  the pilot's word, and the seed is missing.
- ``false_peak``: four pilots that the case then expected withheld
  (SKIPPED 4).

Mend
----

Three entries used in turn (rtl/slice/fsc_slice_history.v). A read is
served from any entry that holds its address, a dropped word takes the next
entry, and a write of an entry's address supersedes it. The entry count is
derived in the specification (section Memories and the history read): at
most two measurements come between the read that dropped a word and the
last window that can need it, so the entry taken by the third drop after it
is free to reuse. Five entries would keep every word until its address is
rewritten, but the slice would hold 4,630 registers, over the 4,096 that 16
chains of 256 allow. With three entries the slice holds 3,845 (synthesis:
21,644 cells, 7,396.1 um2 with the SRAMs, against 20,598 and 7,116.2).

Cases
-----

================  ==================================  ==================
run               one entry (45e1f1f)                 three entries
================  ==================================  ==================
history_steady    FAIL, seeds 1 and 3 missing,        PASS, 4 seeds
                  SKIPPED 2
history_gap       FAIL, seed 0 missing                PASS
false_peak        FAIL, seed 13 missing               PASS, 20 seeds
whole bench       9 of 12 runs                        12 of 12 runs
================  ==================================  ==================

The slice bench models the three entries and counts each rule it reaches
(seed 1: 890 hits, 279 drops into a free entry, 24 and 17 drops that
supersede an entry of their address, 145 entries superseded by an SRAM
write, 774 words replaced, 43 clears while not running, 138 reads and
writes of one address). It fails on the one-entry RTL and on four planted
faults (supersession on SRAM writes only, on drops only, the turn kept
through a disable, the lost address taken from entry 0).

Layout and sign-off
-------------------

Every level was laid out again from the mended RTL on the Release 1.8
floorplans (slice 108 x 97.38 um), with two flow changes: the slice's
placer target density 0.75 (0.65 was under the new cells' share), and the
top's routed hold repair at 3 + 7 ps on the layout tool's extraction. The
top's rule takes the mean gap at sign-off's 50 worst hold ends rounded up,
which read 6.48 ps in Release 1.8. The repair on sign-off's parasitics then
had nothing to do at the top (fast hold +3.8 ps after the routed repair).

``make signoff`` on 2d109ce:

==============  ==========================================================
configuration   verdict
==============  ==========================================================
fsc_slice       SIGNOFF OPEN (27 passed; goals open: cell area 4,113.2
                um2 against 3,860, added cells 7,044 against 7,000)
fsc_peak        SIGNOFF PASS (27)
fsc_top         SIGNOFF FAIL (26 passed; mutants 80% against 85, IR drop
                2.053% against 2%; levels open on the slice)
==============  ==========================================================

Own checks: four-state, latency, counters, scan shift at every level, flat
timing, budgets, hold correlation and its faults, spare check, spare tie
fault, spare power, router markers and their faults pass. The floorplan
check passes with its listed miss (slice 56.71% at the floorplan against
52%). The hold delay cell check fails (slice 2,124 against 1,700, design
15,573 against 14,000).

===========================  =====================  =====================
figure                       Release 1.8            this run
===========================  =====================  =====================
setup slice / peak / top     +38.6 / +17.6 /        +33.9 / +17.6 /
                             +34.0 ps               +65.4 ps
hold slice / peak / top      +4.0 / +4.6 / +3.2 ps  +3.3 / +4.6 / +3.2 ps
slice cell area              3,684.3 um2            4,113.2 um2
slice added cells            6,158                  7,044
hold delay cells             11,729                 15,573
top IR drop (VDD)            1.39%                  2.053%
power slice / peak / top     36.62 / 3.65 /         36.62 / 3.65 /
                             163.99 mW              164.05 mW
wire slice / top             184,287 / 755,302 um   191,690 / 715,625 um
===========================  =====================  =====================

The hold correlation check now passes at every level. On the layout
tool's own extraction the mean gap reads +1.60 ps in the slice (setting 3),
+0.76 ps in the peak partition (setting 1) and +4.43 ps at the top (setting
7); on sign-off's parasitics the flow is within -0.08 to +0.73 ps of
sign-off.

Not done or open
----------------

- The top's mutant score (80%): the survivors are listed in the pending
  list. A second scenario in ``history_steady`` (frames 2 and 3) catches a
  planted copy of the valid-map survivor, and ``make ci`` on a clean clone
  of a8d1ca8 read 83.3% (25 of 30). ``make ci`` passed there, with the
  mutant miss open on the pending list. No case was found that needs the third entry of slice 2.
- The top's IR drop over 2% at a BUFx12 of the clock tree in the west
  channel beside u_slice0. Its cause was not traced and no layout was tried
  against it.
- Hold delay cells of the slice (2,124) and the design (15,573) over their
  limits, not traced by group.
- The slice's utilization at the floorplan (56.71%) misses the
  specification's 52%, which the slice's die goal (10,700 um2) and the
  top's (74,000 um2) leave no room for.
- ``--release`` was not run, nor the revision trial on this layout; the
  pending list's ``tool:`` rows for the revision goals were not tried again.
- REVISION still reads 32'h0000_0108.
