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
