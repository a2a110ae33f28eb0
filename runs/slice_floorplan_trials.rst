Slice floorplan trials for routing within M1 to M5
==================================================

The slice at 108 x 100 um does not route. Its three SRAMs stand along the
west side with their pins facing east, and only M5, which runs north to
south, crosses them. Every net between the two western SRAMs and the logic
must pass the SRAM column in the bands above and below it, where only M2 and
M4 run east to west. The bands hold about 590 tracks against more than 534
nets, so the global route overflowed or, where it passed, detoured the nets
and read setup 501 ps short. M6 over the SRAM column routed, but the slice's
locked routing limit is M5.

We tried the ideas below in a scratch copy of the flow, judging each at
global route (overflow at the first route, setup at SS and hold at FF after
the repair rounds), 8 threads, seed 1. Utilization is at the floorplan.

======  ===================  =======  ================================  ======  ==========  =========  ======
run     outline, SRAM y      channel  other change                      edges   SS setup    FF hold    util.
======  ===================  =======  ================================  ======  ==========  =========  ======
ctl     108 x 100, 8.112     4.32     soft blockages in the channels    287     no route    n/a        50.0%
2a      108 x 100, 8.112     5.40     history registers fenced at       2,865   no route    n/a        50.0%
                                      their SRAM's pins
1a      108 x 112, 13.92     4.32     none                              6       no route    n/a        41.5%
1b      108 x 112, 13.92     6.48                                       199     no route    n/a        41.5%
1d      108 x 116, 15.936    4.32                                       7       no route    n/a        39.2%
1e      108 x 112, 13.92     4.32     soft blockages in the channels    0       +18.5 (a)   +10.0      41.5%
1h      as 1e                         fresh route after each repair,    0       -29.6       +5.9       41.5%
                                      20 ps setup margin for hold
1l      as 1h                         and a last setup repair on a      0       +6.0        +8.4       41.5%
                                      fresh route
1m      108 x 108, 12.0      4.32     as 1l                             0       -120.4      +6.2       43.9%
1n      100 x 112, 13.92     4.32     as 1l                             0       +22.7       +6.6       47.1%
======  ===================  =======  ================================  ======  ==========  =========  ======

(a) read on a stale incremental route; the same block missed by 175 ps
after detailed routing.

Run 1l went through detailed routing and fill with no router violation and
no antenna fault, and met timing after extraction: setup +21.3 ps and hold
+18.4 ps at SS, setup +189.6 ps and hold +4.7 ps at FF, 227,073 um of wire,
16.9 ps of clock skew. A repeat from synthesis gave identical files. Run 1n
(100 x 112 um) routed clean too but missed setup by 129 ps after extraction,
on a port net that the detailed router detoured.

Findings
--------

- The bands need about 12.8 um above and below the SRAMs. Fencing the
  history registers beside the SRAM pins moves no net out of the bands,
  since every SRAM bit still crosses once, as SRAM-to-register or
  register-to-port, and it fills the channels' tracks.
- The placer puts bypass and return registers into the channels between
  SRAMs, whose vertical tracks the SRAM nets need. Soft placement blockages
  over the channels cured that.
- The route stage repaired between an incremental start and end of the
  global route, and the incremental pass kept the old short route of nets
  that a hold buffer had split (1.2 fF of wire against 16.9 fF on a fresh
  route), so its slack was optimistic. Routing the whole block again after
  each repair round gave estimates that held after detailed routing.
- Turning the SRAMs by 90 degrees was not tried: their supply pins are M4
  bars across the macro, which only a horizontal layer above M4 could meet,
  and that is M6.

What this decides
-----------------

A routable slice needs an outline of about 108 x 112 um, at 41.5%
utilization against the specification's 52%, and the top's rows grow by
12 um each, so its die can no longer keep both the plan's rows and an aspect
of 1.4 at 316 um wide. None of these changes is in the committed flow yet:
the outline, the top's floorplan, the floorplan check, the channel
blockages and the fresh global route after each repair round are the next
work, and the peak partition's signed-off layout was made before them.

Not checked on run 1l: sign-off, DRC and LVS of its GDS, equivalence of the
routed netlist, the scan shift, and flat timing.

Arrangements from the data flow, at the derived outline
-------------------------------------------------------

At RTL freeze the slice's cell area gives an outline of 108 x 96.3 um at
52%, and every arrangement above kept the three SRAMs in one west column
with their pin faces towards the next macro. Only 128 sign bits of a word
and its controls reach the correlator, so each SRAM's history logic (the
input, bypass and return registers of its 128 bits) can stand at its own
pin face, and only a few nets need to pass a macro. We judged these
arrangements at the derived outline, each at global route, reading the
congestion report, the placement and the worst paths. The SRAMs stand at
y = 6.144 um (bands of about 5 um above and below). Utilization is 52.1% at
the floorplan in every run. Setup is at SS and hold at FF, both after the
repair rounds, and the first two columns of figures are from the clock tree
stage.

======  ======================================  ==========  ==========  ========  =========  ========
run     SRAMs from west (orientation, pins)     CTS setup   CTS hold    gcells    GR setup   GR hold
======  ======================================  ==========  ==========  ========  =========  ========
E1      0 MY east, middle, 1 R0 west, 2 MY      +30.8       +8.8        31        n/a        n/a
        east, east strip 6 um
E2      E1 with bank 0 and 1 pins moved off     +32.1       +6.8        1,195     n/a        n/a
        the bands
D1      west strip 5.9 um, 0 R0 west, 1 MY      +30.5       +8.6        0         +30.7      +7.7
        east, middle, 2 MY east, east strip
D1b     D1, bank 1 0.27 um east of bank 0       as D1       as D1       5         n/a        n/a
D1c     D1, bank 0 0.27 um west of bank 1       +26.7       +8.4        0         -125.8     +6.3
R1      D1c, bank 1 turned R180                 -11.1       +9.0        225       n/a        n/a
R3      D1b, bank 1 turned R180                 +12.4       +8.9        619       n/a        n/a
V1      D1c with 7.6 um strips, soft            +28.3       +7.7        2,259     n/a        n/a
        blockages over the bands
V2      D1c, soft blockages over the bands      +42.4       +7.2        0         +43.8      +2.5
======  ======================================  ==========  ==========  ========  =========  ========

Arrangement E (the old column's problem in a smaller form) puts two pin
faces, 534 pins, into the middle logic and leaves bank 2's strip behind the
back-to-back pair of banks 1 and 2. Its overflow sat in the south band
under that pair (x 71 to 82 um, y 0.6 to 4 um) and, in E2, all along the
pair (x 60 to 80 um): the nets between the middle and bank 2's strip and
the pins of bank 1 had to pass the 33 um pair in 5 um bands.

Arrangement D gives each pin face its own logic: bank 0 a strip at the west
edge, bank 1 the middle and bank 2 a strip at the east edge. Banks 0 and 2
have their 256 data pins on the die edge beside their strips, each on the
M4 track of the SRAM pin it meets. D1 routed, but banks 0 and 1 stood only
20 nm apart and the router found an M4 spacing fault between the macros'
edge shapes. Moving either bank by one cell site (0.27 um) cured that and
exposed how full the bands were: D1b overflowed by one track in five gcells
at the end of bank 1's band, and D1c routed but missed setup by 125.8 ps on
bank 1's read data (``rd_data[185]``), whose return register the placer had
left far from its north-edge pin with a 26 fF load and a 416 ps slew.

Counting the placed cells of D1c showed why: 997 cells, 126 of them from
the correlator lags, stood in the bands over banks 0 and 1, and 388 nets
crossed that pair. The bands are routing channels between the strips and
the middle, and cells in them take the tracks and add crossing nets.
Turning bank 1 by 180 degrees (R1, R3) moved its control pins to the south
but did not change that, and wider strips (V1) drew more of the correlator
into them. Soft placement blockages over the bands (V2) cut the crossing
nets to 281 and routed with the best slack of all runs.

V2 is the committed floorplan. It routed with no violation and no antenna
fault, setup +48.4 ps and hold +9.7 ps after extraction, and +48.3 ps and
+12.5 ps after the ECO stage. The worst paths at global route run from a
sign bit's input register through the popcount of a lag (``g_lag[4]``, +43.8
ps) and, next, on bank 1's read data to its north pin (+44.5 ps).

These trials ran in a scratch copy of the flow at 8 threads, seed 1, from
the committed synthesized netlist; V2's settings are those of the commit
that adopted it.
