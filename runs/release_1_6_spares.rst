Release 1.6 on the spares
=========================

Release 1.6 adds REVISION at 0x1E and the sticky STATUS[2] (*Hydroid-FSC
interface*, section Changes from Release 1.5) in the metal and via layers of
the routed Release 1.5 top, with the spare cells of the *Hydroid-FSC
specification*, section Spare cells. The plan and the mapping are in section
Release 1.6 in metal of the specification. This record gives the trials
that shaped the mapping and the routing, those that failed, the masks, and
what was left unchecked. The release figures are in the run record
*Release 1.6*.

Request and patch
-----------------

The function is ``eco/release_1_6.patch``: one register (``weak_seen``, a
held seed winning over a clear in the same cycle), 0x1E in the decode as a
mapped, unprotected address, the constant 32'h0000_0106 in the read
multiplexer and bit 2 in the STATUS read. The model, the case generator, the
bench and the counter bench change with it, and ``ring.hex`` is the only
case file that changes when the cases are generated again.

- The Release 1.5 bench on the patched RTL: 11 of 12 runs pass. The ring run
  fails 4 checks, each explained by the change (0x1E answered 0x00 with
  32'h106 where 0x03 was expected, once; STATUS read with bit 2 set by the
  case's held seeds, three times).
- The patched bench: 12 of 12 runs, 3.2 s of simulation in all.
- Planted faults, not kept: STATUS[2] never cleared fails the ring run (16
  checks), the bench check of sign-off and the counter bench (8 checks);
  REVISION reading 32'h107 fails the ring run (8 checks).
- None of the 50 mutants that sign-off draws at the top fell in the new
  logic. Twenty mutants of the new logic written by hand (set, clear, reset,
  decode and read data) were each caught by the patched bench. One of them,
  STATUS cleared by a read, was caught only after a STATUS read with all-ones
  data was added to the ring case.

Resynthesized, the patched top differs from the Release 1.5 top in five
register inputs (``u_ring_port.status[0]``, ``status[1]``,
``reply_data[1]``, ``[2]`` and ``[8]``) and the new register. The patch
script, which copies logic as synthesized, would have added 25 cells of
twelve kinds (AND4, AND5, OA332, OA331, OA22, AO32, OR3 and others) that no
module carries, so the change was written as gates of the spare kinds.

Routing trials
--------------

Before any mapping, one spare NAND2 of m31 was connected to two existing
nets (17 and 1 loads) and an inverter of its module, and routed on the
Release 1.5 top in two ways:

===============================  ============  =====================================
routing                          nets changed  layers changed
===============================  ============  =====================================
wires of the changed nets        5             M1, V1, M2, V2, M3, V3, M4, V4, M5
destroyed and routed again
every wire kept, the router      4             M1, V1, M2, V2, M3, V3, M4
adding branches
===============================  ============  =====================================

With the wires destroyed, the router moved a neighbour (``_11875_``) and
rebuilt the 17-load net up to M5. With the wires kept, only the four nets
of the change moved, so the layout stage keeps every wire and limits the
signal layers to M2 and M3.

Mapping trials
--------------

========  =====================================  =====  ==================  =============================
trial     change                                 nets   beyond the change   layers changed
========  =====================================  =====  ==================  =============================
T1        20 gates, flag from the held seed's    51     0                   M1, V1, M2, V2, M3, V3, M4, M5
          QN (AOI21), spare flop in m49
T2        T1 with the router's top layer held    -      -                   stopped: DRT-0073, 802 pins
          at M3                                                             without access
T3        21 gates, flag of NOR gates from the   50     0                   M1, V1, M2, V2, M3, V3, M4
          held seed's true output, spare flop
          in m28
========  =====================================  =====  ==================  =============================

T1 was signed off on its own with the logic, timing, layout and deck
groups (22 checks passed, among them equivalence, frozen with M5 left open,
routing, DRC and LVS; 11 minutes 55 seconds). The router redrew the M5
patches of the held seed's QN (``_06418_``) and the core reset net
(``net2798``), which run side by side at the seed output register, although
no branch came near them. T2 held the whole router to M3, which shut the
top's ports, whose pins lie on upper layers, out of every access point. T3
takes the held seed from its inverter (``_19196_``), whose net has no wire
above M3, and the flag's spare flop moved to m28 once m49's OR2 and AOI21
were no longer needed. T3 is the release mapping.

In every trial the two V3 cuts and the M4 jumper that carry a module's
tie-low net to its spare flop were trimmed when the flop's D, SE and SI left
that net. Every tie-low net of the top has such a jumper, so any use of a
spare flop here changes V3 and M4.

The layout stage on the Release 1.5 top with no change at all gives the
same timing as every trial (slow setup +3.4 ps, fast hold +9.7 ps in the
stage's own report), so the stage's worst paths are the base's and not the
change's.

Review
------

One review of the plan by a reader with no part in it gave 16 findings
(rows 83 to 98 of the design review, 2 serious). The mapping was redone for
the first (M5 now frozen); the others changed the plan's wording, the
mapping report (drivers of existing nets, opened nets, reach from register
centres), the checks (change pins in both modes in flat timing, base
checksums before layout, freed-cell list) and the configuration's comment.

Planted faults
--------------

``make metal-faults`` (in ``make signoff``) shows the mapping check failing
on a gate list whose ``rev_done_n`` takes ``perform`` in place of its
complement (4 differences), and the DEF comparison failing on a copy of the
changed top with one spare inverter moved (cells moved 1).

Weaknesses and unchecked items
------------------------------

- No mutant of sign-off's draw fell in the new logic. The new logic's
  mutants are the twenty written by hand.
- WEAK_HELD at 65,535 with a held seed is reached only in the counter bench,
  which sign-off's mutant run does not use. The mapping's random patterns
  reach it about once in four runs, so the equivalence check of sign-off is
  the proof of that case on the layout.
- The M4 jumper of the spare flop's tie was not kept as a stub, which might
  have saved two masks.
- The mapping script cannot tie off freed cells. This change frees none.
- The gates of the change have no fault coverage figure, and three pins
  left on tie nets (A2 of two AOI21, B of one OAI21) hold stuck-at faults
  that no pattern can show. Test patterns must be generated again.
