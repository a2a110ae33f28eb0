Clock tree and routing, first runs
==================================

The stages after placement are ``cts``, ``route`` and ``final``
(``make cts-LEVEL``, ``route-LEVEL``, ``final-LEVEL``), and each saves a
``.odb`` and a ``.def``. The clock tree stage buffers every port, takes the
SRAM clock pins off the clock net, builds the tree with a skew bound of
30 ps, hangs each SRAM on the nearest leaf of its ungated register tree, and
reads the constraints again with propagated clocks. Timing and hold are then
repaired at the slow and fast corners together, hold with a margin of 10 ps
and the kit's delay cells. Routing stops at global route on overflow, and
before detailed routing if setup or hold misses by more than 20 ps. All runs
used 8 threads and seed 1 for placement and the router.

Results
-------

Slack in ps. Setup TNS is 0 wherever setup is met, and hold TNS is 0 in
every row. The slice marked *trial* is the one routed with the changes
proposed below, in a copy of the tree; it uses M6 over the SRAM column,
which the slice's locked routing limit (M1 to M5) does not allow, so it is
a diagnosis only. The peak rows are for its 60 x 100 um outline.

============ ============ ========= ========= ========= ========= =========
level        stage        SS setup  SS TNS    FF setup  SS hold   FF hold
============ ============ ========= ========= ========= ========= =========
slice        after tree   +32.7     0         +180.8    +25.8     +9.1
slice        global route -501.6    n/a       n/a       n/a       -1.9
slice trial  after tree   +28.1     0         +179.0    +16.3     +5.4
slice trial  routed       +18.1     0         +192.0    +15.8     +4.8
peak         after tree   +26.5     0         +175.7    +20.1     +8.6
peak         routed       +21.4     0         +190.0    +26.2     +7.2
top          after tree   -31.2     -31.2     +240.2    +25.2     +9.4
============ ============ ========= ========= ========= ========= =========

============ ============ ========== ========= ========== ======================
level        tree latency overflow   router    wire       run time
                                     DRC       length
============ ============ ========== ========= ========== ======================
slice        310-333 ps   0          not run   n/a        tree 12 s, route 15 s
slice trial  249-260 ps   0          0         208,196 um tree 11 s, route 46 s,
                                                          fill and GDS 34 s
peak         206-217 ps   0          0         117,805 um tree 10 s, route 10 s,
                                                          fill and GDS 27 s
top          212-552 ps   11 edges   not run   n/a        tree 11 s, route 15 s
============ ============ ========== ========= ========== ======================

Overflow counts the gcell edges short of tracks at the first global route.
The top's latency spans its own registers and the partitions' clock pins,
which the tree drives early by the insertion delay of their views.

The sign-off timing and electrical checks (``--only slack,electrical``) agree
with the flow within 6 ps. These runs came before the peak was routed again
from M2 (below), which moved its slack by about 1 ps:

============ ========== ========== ========== ==========
level        flow setup sign-off   flow hold  sign-off
============ ========== ========== ========== ==========
peak         +22.3      +27.9      +9.2       +8.8
slice trial  +18.1      +23.7      +4.8       +7.1
============ ========== ========== ========== ==========

Both pass electrical once every port has a buffer. Before that the peak
failed ``port_buffers`` on 14 ports. The routed netlists of the peak and of
the slice trial are equivalent to the RTL (the equivalence checker ended with exit code 0).

A whole sign-off run of the peak passed every check but ``drc`` (and
``record``), with one marker::

    1 of 'V0 must exactly be the same width as M1 along the direction
    perpendicular to the M1 length' at (39.32, 86.00) in fsc_peak

The router had drawn M1 wire there, over a cell's contact (10,757 M1 wire
segments in all). Signals now route from M2 up, as the platform does, and the
peak has no M1 wire left. The slice keeps M1, which its bands need. The
whole run has not been repeated on the new GDS.

Hold at the ports
-----------------

Every port's hold check pays the 5% early and late derates on the whole
clock latency, because the launch counts from a reference register whose
clock path the timer does not credit as shared. At 300 ps of latency that
is 30 ps, so each input of a block needs 40 to 70 ps more delay at the slow
corner. The first slice run took 2,989 hold buffers; with the delay cells
``HB1xp67`` to ``HB4xp67`` freed for hold repair alone it took about 1,350.
Nine to ten levels of tree, most of them behind the datapath clock gate,
held the latency near 300 ps in every setting we tried.

Slice: SRAM pins off the tracks
-------------------------------

At the planned origin of (1.08, 8.1) um no SRAM pin lies on an M4 track
(offset 0.012 um, pitch 0.048 um), and the router stops with::

    [ERROR DRT-0073] No access point for u_history.g_bank\[0\].u_ram.u_ram/rd_out[0]
    (fakeram_256x128). 801 pins have none

An origin y that is a multiple of 0.048 um puts every pin on a track. At
y = 8.112 um the router reaches all 801 pins.

Slice: the bands are too narrow
-------------------------------

Below M6 only M2 and M4 run horizontally, and the SRAMs block both, so every
net between the SRAM column and the logic crosses x = 59.9 um in the bands
of about 7 um below and above the SRAMs. The global router counts::

    [WARNING GRT-1285] 592 nets must cross the edge of the area from (0.0, 0.0)
    to (55.9, 100.0) um, but at these settings the router counts 438 tracks
    across it

The two bands hold about 590 horizontal tracks at full use, against 534
signal nets of SRAMs 0 and 1 alone. We tried the following:

============================================ ==============================
change                                       result at global route
============================================ ==============================
no layer adjustment, no timing-driven route  0 to 47 edges short
SRAMs at y = 8.112 um                        609 to 664 edges short
placement seed 2 (one draw of three)         4 to 33 edges short
soft placement blockage in the bands         27 edges short
SRAMs at y = 8.112 um, M6 over the column    0 edges short
============================================ ==============================

When the global route did pass, the nets that detour through the bands left
setup 500 ps short (main flow) or the detailed router with 3,159 violations
after 735 s (congestion accepted). With M6 allowed west of x = 61 um only,
and the SRAMs at y = 8.112 um, the slice routed clean in 33 s and passed
sign-off timing (trial rows above).

Top
---

- The reset inputs carried the reference register's latency into their
  ``set_max_delay -ignore_clock_latency`` bound, which then failed by
  220 ps. They now take ``-clock`` alone.
- The stitched chains made the core scan ports real paths, with a 3.0 ns
  budget in a 0.941 ns mode. They now get four periods, and the last scan
  bit, the ring chain, is timed against ``ring_clk``.
- Repairing slew and load on global routes added 31,799 buffers to nets over
  the partitions and overflowed the die, so the route stage repairs only
  timing there.
- The planned partition origins are off the routing tracks: x must be a
  multiple of 0.036 um (slice pins on M3) or 0.048 um (peak pins on M5), and
  y a multiple of 0.048 um (M4). The router finds no access point for 3,778
  partition pins. The origins ``u_slice2`` (2.016, 12.0), ``u_slice3``
  (141.012, 12.0), ``u_slice0`` (2.016, 123.984), ``u_slice1`` (122.004,
  123.984) and ``u_peak`` (253.008, 12.0) lie on the tracks and keep every
  gap of the plan within its limit.
- ``stream_valid`` drives the stage 1 clock gates directly, and the gates
  see the clock about 200 ps before the registers behind them, so the
  gating check misses by up to 72 ps after the tree.
- With the partitions on the tracks (and the slice views taken after its
  tree), the top routed globally without overflow and met timing there, but
  detailed routing left 154,714 violations, most of them between x = 200
  and 280 um along the facing edges of ``u_slice3`` and ``u_peak``.
- A slice that uses M6 blocks the top's M5 to M8 power connection over it
  (``PDN-0006 VDD on M5 is blocked by obstructions on M6``), since its
  abstract blocks each layer in use over the whole block.

What followed
-------------

- The SRAM origin moved to y = 8.112 um and the partition corners onto the
  tracks, as above.
- The peak partition moved to 54 x 111.9 um at (259, 12), which widens its
  channel to ``u_slice3`` from 4 to 10 um (see the placement record).
- The scan ports' four-period multicycle in func mode became a setup false
  path with the hold checks kept, which is what the paths are in that mode.
- The slice's bands are the open item: M1 to M5 must carry every SRAM net
  past the SRAM column. A taller slice and register fences in the SRAM
  channels are the next ideas to judge at global route.

With the peak at 54 x 111.9 um, the partitions on the tracks and the
slice's views taken after its clock tree, the top's tree met timing (setup
+40.9 ps at SS, hold +10.3 ps at FF), and its first global route left one
gcell edge short, against 11 before. The route stage then stopped before
detailed routing::

   at global route: setup -68.8 ps at slow, hold 10.2 ps at fast
   Error: route.tcl, 48 timing is too far off at global route to start
   detailed routing

The slice trials found the repair loop at global route optimistic rather
than pessimistic, so this figure is not yet the top's real margin; the
fresh-route loop of those trials is the next step here too.

Not checked
-----------

- Sign-off other than slack and electrical, and DRC or LVS of any GDS.
- The top has no GDS, because neither it nor the slice is routed in the main
  flow.
