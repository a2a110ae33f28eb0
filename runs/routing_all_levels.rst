Slice and top routed
====================

These runs took all three levels through routing, the ECO stage and fill to
GDS, with the slice at 108 x 112 um and the top at 350 x 250 um. All used
8 threads for the tree, routing and fill, 4 for placement, and seed 1 for
placement and the router. A slice or the peak partition takes 2 to 5 minutes
from synthesis to GDS on this machine, and the top about 8 minutes.

Slice outline and repair loop
-----------------------------

The scratch trials (Slice floorplan trials for routing within M1 to M5)
went into the flow unchanged: SRAMs at y = 13.92 um, soft blockages over the
two channels, a fresh global route after each repair round, and 20 ps of
setup margin in the slice's hold repair at global route. The first run gave
0 overflow, 0 router violations and, on the extracted wires::

   corner    setup_slack    setup_tns   hold_slack     hold_tns
   slow             26.8          0.0          6.8          0.0
   fast            197.3          0.0         -0.5         -0.5

The ECO stage (``flow/eco.tcl``) now repairs the routed database on its own
extraction: hold to the flow's 10 ps margin and setup, with only new,
resized or moved cells free to move, then routes again the nets on those
cells. On the slice it added 487 cells and rerouted 1,396 nets, with no
router violation, and gave +27.0 ps setup and +12.4 ps hold.

Top: the channel to the peak partition
--------------------------------------

With the peak partition at (272.5, 12), its whole west edge faced
``u_slice3`` across 10 um, and the top's first global route overflowed in
3,204 gcells (1,156 horizontal, 2,048 vertical) between x = 250 and 273 um::

   [INFO GRT-1286] Routing has little room in the area from (261.6, 39.9) to
   (273.0, 123.1) um: 1589 nets must cross its edge, and at these settings the
   router counts 1806 tracks across it.

In the old floorplan the peak stood 12 um above the lower row, and its nets
from the upper row came in through the channel between the rows. We moved it
to (274.5, 24): 12 um from ``u_slice3`` and with the upper 12 um of its west
edge facing the channel between the rows. The global route then had no
overflow, setup +14.2 ps and hold +10.1 ps, and the routed top had 0
violations (+85.6 ps setup, +7.5 ps hold, +11.9 ps after the ECO).

First sign-off runs
-------------------

On these layouts (commit 61952d4 with the first budgets):

============ ===================================================================
level        result
============ ===================================================================
fsc_peak     SIGNOFF PASS: setup +49.2 ps, hold +12.5 ps, 3.68 mW
fsc_slice    26 checks passed; mutants 25 of 30 (85% needed), record (no row
             yet); setup +30.3 ps, hold +12.0 ps, 37.0 mW with the SRAMs
fsc_top      20 checks passed; see below
============ ===================================================================

The top's run read a bench with a trial check that reached inside the
design, which fails the design check and stops the bench's build for
gatesim, power, IR and mutants; those results say nothing about the layout.
The other misses were real:

- crossings: 167 crossings without an entry, all in the ring and core
  handshake and on the scan inputs in func mode. The handshake's
  synchronizers and its held data now have entries of their own.
- electrical: 32 pins over the 0.32 ns slew limit at SS, all behind
  ``hold22998``, a hold buffer placed at global route whose net the router
  took around the channel (25.4 fF against 23.0 fF allowed). The ECO stage
  now repairs slew and load before and after its timing repair.
- drc: 266 markers of M6.W.2 and 9 of M7.W.2 (no M6 or M7 shape wider than
  0.64 um) and 14,109 of V6.S.1-2-3, all in the supply via stacks from the
  slices' M5 pins and the core's M5 straps up to the 1.6 um M8 straps, and
  from the peak's M6 pins to M9. M8 is now 0.6 um wide on a 7.5 um pitch,
  the M5 to M8 stacks take a cut pitch of 0.078 um, and the peak's pins meet
  M7 straps laid over the peak alone. One V0.M1.AUX.3 marker lay inside
  ``u_slice2`` at slice-local (88.1, 4.7) um, where the slice routes on M1;
  three more sign-off DRC runs of the slice alone (``--seed 2``, 3 and 4, on
  36 of its 132 windows each) found none in their windows. That marker is
  not explained, and the slice still routes on M1 because it does not route
  from M2 (a trial from M2 up overflowed at global route).

The slice's five mutant survivors were metric faults that no seed at the
top's ports shows. A unit testbench of the slice now checks every candidate
and every history read, and the slice's draws catch 30 of 30 and 20 of 20.

Flat timing and the budget revision
-----------------------------------

Flat timing of commit 61952d4 (each level's final netlist with its own
extraction, every instance) met setup and hold at both corners in both modes.
The worst slow-corner setup slack inside a slice was +48.2 ps, and across a
slice boundary +69.5 ps (``u_slice3`` candidate outputs). The fast-corner
hold slack was +11.2 ps at worst.

The budget check then showed the top side of ``u_slice3``'s candidate
outputs using 640.5 ps of its 564.6 ps budget, and every other group well
inside its budget. The revision gave each group's top side its measured use
in the worst instance plus 50 ps (the constraint notes on port budgets list
both), and the partitions were hardened again.

Hardening again
---------------

============================= =================================== =========================
run                           cause                               fix
============================= =================================== =========================
slice, revised budgets        9 gcell edges short at the mouths   placement density 0.60 to
                              of the second SRAM channel, each    0.55: 0 overflow, routed
                              an SRAM pin net with capacity 0     with 0 violations
top, revised views            setup -60.8 ps after the tree,      clock gates moved to the
                              -77.2 ps at global route, on the    middle of their registers
                              enables of the stream-stage clock   before the tree, and the
                              gates from ``stream_valid``         ``stream_valid`` pin to
                                                                  x = 150 to 170 um
peak and slice sign-off       an input delay on ``scan_out``      scan inputs named as
                              through the pattern ``scan_*``      ``scan_en`` and ``scan_in``
slice sign-off                63 SE pins at 0.36 ns on the scan   the ECO repairs slew with
                              enable tree (limit 0.32)            the case analysis lifted
============================= =================================== =========================

The placer had put all eight stream-stage clock gates together at about
(265, 127) um, up to 250 um from their registers. Each gate's subtree was
then deep, and its clock arrived about 330 ps before that of the register
that the input delay refers to::

   0.2 1267.7 ^ u_stream_stage.g_lane[0].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   ...
   -87.1   slack (VIOLATED)

With the gates at their registers the top met +32.9 ps after the tree and
+37.8 ps at global route, and routed with 0 violations.

Second sign-off runs
--------------------

On the hardened-again layouts (commit 5fe408e) both partitions gave SIGNOFF
PASS (``--record``): the slice at +41.2 ps setup, +12.4 ps hold and 36.9 mW,
with the slice's own testbench catching 30 of 30 and 20 of 20 mutants, and
the peak partition at +28.8 ps, +12.4 ps and 3.62 mW. The top passed 26
checks, DRC among them, and failed three:

- ir: the bump pattern had been written for VDD straps at x = 5.88 + 20m um,
  but the grid builder puts VSS there first (5.08 + 20m um) and VDD 4.8 um
  east. The feed points now follow the straps.
- electrical: 3 pins over the slew limit, all on buffers that the ECO's
  design-rule repair had placed on estimated wires (``load_slew27213/A``
  0.485 ns). A second ECO round in the same session left 3,760 router
  violations, because the extraction after the first round had dropped the
  router's patches. The top's ECO now repairs slew and load with 20% to
  spare instead.
- levels: the peak partition's GDS had been written again after its run,
  with the same layout (the DEF's checksum is unchanged), so no run of its
  own had judged that file.

Flat timing with propagated clocks
----------------------------------

The flat timing script had read the top's constraints without marking the
clock trees as built, so every clock was ideal in the flat runs above, and
the budget revision rests on them. With the clocks propagated, flat timing
of commit 5fe408e still closes at every instance (worst setup +5.3 ps at
``u_slice1``'s look-ahead inputs, worst hold +10.4 ps at the fast corner),
but the budget check fails on six groups:

======================== ======== ========== ============
group                    budget   top uses   worst in
======================== ======== ========== ============
slice word inputs        400 ps   500.4 ps   ``u_slice1``
slice read request       245 ps   266.8 ps   ``u_slice0``
peak candidate inputs    390 ps   499.6 ps   ``u_peak``
peak reset               215 ps   294.8 ps   ``u_peak``
peak frame inputs        155 ps   227.4 ps   ``u_peak``
peak hold-off            135 ps   145.6 ps   ``u_peak``
======================== ======== ========== ============

We left the budgets as revised: a second revision would move the partitions
again, and the top, which is not held to the budgets, would move with them.
The misses stand in the pending list.

Top IR drop
-----------

The sign-off runs of the top above counted the partitions only by their
Liberty views, since their own runs had judged an earlier GDS, and read
2.1% (VDD) at most. With their power stated in a trial configuration
(``power.macro_mw``: 36.9 mW a slice, 3.6 mW the peak, as their own runs
give), the current of the partitions crosses the top's mesh to their pins,
and the drop is far larger. Three trials on the routed top, each with
``--only power,ir``:

=================================================== =========== ===========
grid and feed points                                VDD drop    VSS drop
=================================================== =========== ===========
M9 pairs on 20 um, M8 0.6 um on 5 um, 4 um bumps    4.20%       4.19%
as above, bumps as 16 um pads (nine points each)     3.44%       3.49%
M9 pairs on 10 um, M8 0.6 um on 3.6 um, 16 um pads   2.38%       2.67%
=================================================== =========== ===========

The worst points lie at the slice centres (``u_slice0`` at (68.5, 191.9) um
and ``u_slice3`` at (205.2, 67.9) um), where the partitions draw their
current. M8 cannot be wider than 0.6 um where it meets the M5 to M8 via
stacks, nor denser than the grid builder's 3.6 um pitch, so the third grid
went into the flow, and the top's 2.0% share stays open with its figure.
