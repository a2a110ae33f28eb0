=========================
Hydroid-FSC design review
=========================

The plan was reviewed against the requirements, and the table below keeps the
result. Row 19 was added after the review, as a limit of the plan found in
later work, and row 20 for the change of the floorplan that routing the
slice required. Rows 21 to 33 come from a second review of the changed slice
floorplan and pin plan (section Outline and partitions of the
*Hydroid-FSC specification*), by a reader who had no part in it and read
only the requirements and that plan. Rows 34 to 45 come from a review of the
changed clocking plan (section Clocking of the *Hydroid-FSC specification*,
as first written for Release 1.3, with leads on the peak partition's inputs)
by such a reader, who read only the requirements and that section. Rows 46
to 66 come from two reviews of the Release 1.4 change and its engineering
change plan, each by a reader who had no part in them and read only the
requirements, the requirement of the change, the changed sections of the
*Hydroid-FSC interface* and the integration notes, and the section
Engineering change of Release 1.4 of the *Hydroid-FSC specification* as
first written. Findings that both made are merged into one row. These rows
give the change as Release 1.4 made it. From Release 1.5 ``make signoff``
builds no changed top, and a later change runs its own checks (section
Engineering changes of the *Hydroid-FSC specification*). Rows 67 to
82 come from a review of the spare cell plan (section Spare cells of the
*Hydroid-FSC specification*, as first written for Release 1.5) by a reader
who had no part in it and read only the requirements, that section with the
sections Outline and partitions and Sizes and margins, and the run record
*Engineering change of Release 1.4*.
Rows 83 to 98 come from a review of the Release 1.6 plan (section Release
1.6 in metal of the *Hydroid-FSC specification*, as first written, with its
gate list, mapping report and the frozen table of its sign-off
configuration) by a reader who had no part in it and read only the request
for the change and the section Spare cells besides.
Rows 99 to 114 come from a review of the Release 1.7 floorplans, the
revision scheme and the spare tie wiring (sections Outline and partitions,
Sizes and margins, Spare cells and Revision in metal of the *Hydroid-FSC
specification* as first written, with the flow, checks and layouts of the
working build and the first revision trial) by a reader who had no part in
them.
Rows 115 to 128 come from a review of the Release 1.8 hold balancing
between the top and its partitions, the flow's correlation with sign-off
and the drawing of the revision bits (the flow, checks, reports and trial
records of the working build) by a reader who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Slice 2 takes all of its look-ahead from stage 1. A pilot at sample 46
       of word 1000 is then correlated with samples 48 to 63 of word 1001, so
       16 of its 24 taps are wrong and a quarter of the pilot positions are
       lost.
     - serious
     - Each slice takes the look-ahead signs with index below 64 from stage 2
       and those from 64 on from stage 1.
     - bench run boundaries
   * - 2
     - A gap in ``stream_valid`` (1, 0, 1). Stage 1 still holds word n when
       slices 2 and 3 load it as the look-ahead of word n, so the last word
       before each gap is miscorrelated.
     - serious
     - Stages 1 and 2 advance together on the valid enable, and the slice input
       loads one cycle later, so word n is correlated once word n+1 has
       arrived.
     - bench run gaps
   * - 3
     - A pilot in the last HOLDOFF_WORDS words of a frame (FRAME_WORDS 1024,
       HOLDOFF_WORDS 60, pilot at word 1000) never settles before the wrap. It
       repeats at the same place, so no seed is ever sent. A peak at word 0,
       sample -1 reads as 2^24 - 1.
     - serious
     - The closing frame's candidate keeps settling in a second register into
       the next frame. Positions are reduced modulo 64 x FRAME_WORDS.
     - bench run frame_edge
   * - 4
     - Clock gates are closed during reset, so gated flops with a synchronous
       reset do not see it. Valid and metric flops stay unknown and
       ``seed_valid`` is X after reset in a four-state simulation. In silicon,
       random metrics win the first frame.
     - serious
     - Each gate enable is ORed with the synchronized reset of its domain.
       Valid bits are never gated and are cleared while disabled.
     - four-state simulation, bench run disable
   * - 5
     - A ring reset alone with a copy of the configuration on each side. The
       ring copy returns to disabled and zero templates while the core runs on
       the old values, and later template writes reach the core piecemeal
       while enabled or are lost without notice.
     - serious
     - The configuration exists once, in the core domain. The ring node reaches
       it over a four-phase handshake with each side on its own reset, and an
       access during a core reset is answered with an error.
     - bench runs resets, after_reset and ring
   * - 6
     - The history address is derived from the frame word. With FRAME_WORDS
       1000, word 10 of frame 1 was written at address 242, but the request can
       only be formed as 10, which holds a word 232 words older, and nothing
       flags it.
     - serious
     - Each slice passes the history address of the word with its candidate,
       and the frame candidate keeps it.
     - bench run frame300
   * - 7
     - A peak partition of 52 x 70 um gives 0.117 um2 per cell at 58%, less
       than a slice gets, and faces ``u_slice1`` across 31 um against the
       12 um channel limit.
     - serious
     - The peak partition faces only ``u_slice3``. It was first set to
       52 x 86 um at (261, 26), across 12 um, and then corrected from its
       synthesized area to 54 x 111.9 um, across 10 um. In the die of
       350 x 250 um it stands at (274.5, 24), across 12 um, with the upper
       12 um of its west edge facing the channel between the rows.
       In the die of 324 x 225 um it stands at (264.1, 56.5) and faces
       ``u_slice3`` and ``u_slice1`` across 11.988 um.
     - floorplan check in CI
   * - 8
     - A count from the plan's own operators gives about 12,400 cells a slice
       at 24 taps and 14,600 at 32, so the 125,000-cell total may be out of
       reach within the accepted correlator lengths.
     - serious
     - CORR_TAPS is set at the first synthesis to the value whose total lies
       nearest 125,000. Pins and areas are planned for 32 taps. If the count
       is still off, the planned size is corrected and never padded. The
       first synthesis gave 124,104 cells at 32 taps, and the planned sizes
       were corrected to its counts.
     - run record of the first synthesis
   * - 9
     - History left from before a core reset. A pilot at word 0, lag 0 reads
       address 255, which still holds data from before the reset.
     - minor
     - The valid map is cleared in reset and while disabled and is set only by
       candidate sets since the latest enable. Such a window is withheld and
       counted in SKIPPED.
     - bench run after_reset
   * - 10
     - An X/Y skew of 3 samples falls outside a window of two lags either side,
       and the parabola then uses an edge point without a flag.
     - minor
     - Nine lags, four either side, and a seed flag when a pilot's maximum lies
       on the window edge.
     - bench run skew
   * - 11
     - In ``u_slice2`` about 100 of the east-edge output pins would face the
       keep-out across 2.0 um, with no room for their top registers.
     - minor
     - No slice pin lies in slice-local y 73.5 to 102.5 um on the east edge.
       This was given up with the slice floorplan of rows 21 to 33, whose
       east and west edges carry the pins of banks 2 and 0 (row 21).
     - floorplan check in CI
   * - 12
     - Placing a top register beside every port group of the peak partition as
       well would add a cycle to both latency tables (13 of 13 and 8 of 8).
     - minor
     - Top registers sit beside every slice port group. The long top wires
       land on the peak partition's own ports, which have their own budgets.
     - flat timing, latency script
   * - 13
     - The plan's 23 look-ahead signs at 24 taps include one that no lag
       reads, because the last lag starts at local sample 14. An unread slice
       input fails the structure check.
     - minor
     - N - 2 signs a lane are wired, so each slice input is read.
     - structure check, bench run boundaries
   * - 14
     - The frame position counts from a private word counter whose origin
       depends on when the enable landed over the asynchronous ring. The same
       stream enabled one word later reports a position 64 samples
       different, and nothing at the ports shows the origin.
     - serious
     - Frames count from the first word after the enable, and ``seed_valid``
       is sent exactly 8 cycles after word 0 of a frame is sampled. The seed
       of frame f leaves at the start of frame f+2.
     - all bench runs, which check the cycle of each seed
   * - 15
     - A false peak erases the pilot. With HOLDOFF_WORDS 63, a header pattern
       at word 100 above THRESHOLD settles, and its history read takes the
       SRAM cycle of one slice about 75 words later. The pilot lies in that
       word, so its write is dropped. The pilot then wins the frame, but its
       window holds a dropped address, and no seed is sent in any frame.
     - serious
     - Three bypass entries per slice keep the dropped words and serve later
       reads of them. An entry is reused only for the third drop after its
       own, when no window can need its word.
     - bench runs false_peak, history_steady and history_gap
   * - 16
     - Old state survives a disable. A strong candidate kept through a
       disable, a template reload and an enable masks the new, weaker pilot,
       and its window counts as valid and is correlated against the new
       templates. A pilot at sample 0 of the first enabled word uses a history
       word from before the disable.
     - serious
     - A disable clears both candidate registers, the results, the engine and
       the valid map, so validity counts from the latest enable.
     - bench run disable
   * - 17
     - A short core reset lets a write take effect after it was answered with
       an error. With ring edges at 3, 7 and 11 ns and a core reset from 0 to
       6 ns, the node raises a write request at 3 ns and answers with an error
       at 11 ns, but the core, out of reset at 6 ns, sees the request still
       high at 8 ns and performs the write.
     - serious
     - The core reset is latched in a flag that stays set until the ring node
       acknowledges it, after lowering its request. The core ignores requests
       while the flag is set.
     - bench runs ring and resets
   * - 18
     - A ring reset released between two bytes of another node's multi-byte
       write. The next payload byte is parsed as a header and may change a
       register, because the plan gives no packet boundary.
     - serious
     - The strobe is high through a packet and low between packets, and after
       a reset the node discards bytes until it has seen the strobe low.
     - bench run ring
   * - 19
     - The sign correlator works at even lags only. With one chip a sample, a
       pilot at an odd position is a sample off both neighbouring lags and
       scores about 200 against a noise maximum of about 450, so it is lost.
     - serious
     - No change to the design. The *Hydroid-FSC specification*, section
       Pilot chips, requires chips of at least two samples and states the
       loss of sign metric at odd positions.
     - bench run boundaries, with pilots at odd samples
   * - 20
     - The slice of 108 x 100 um does not route within M1 to M5. The nets of
       SRAMs 0 and 1 alone, more than 534, must cross the SRAM column in the
       bands above and below it, which hold about 590 tracks and carry the
       logic's own nets as well. The global route overflowed by 287 to 2,865
       gcell edges in three attempts.
     - serious
     - The slice is 108 x 112 um, with the SRAM column centred between bands
       of 12.8 um and soft placement blockages over the channels between the
       SRAMs. The top is 350 x 250 um, with the keep-out centred at 40% /
       40%, at (140, 100). Both were replaced by the slice of 108 x 96.3 um
       arranged from its data flow and the top of 324 x 225 um (rows 21 to
       33).
     - the slice's routed layout and its sign-off run, floorplan check in CI
   * - 21
     - Pins facing the keep-out. In ``u_slice2`` (east edge) and ``u_slice3``
       (west edge) the word pins of banks 2 and 0 from slice-local y 65.5 um
       up, 58 on each side, face the keep-out, across 3.05 um and 2.01 um.
       The plan said 3 um on both sides. About 39 M5 tracks fit a 2 um gap,
       and registers in the gap sit on short rows.
     - serious
     - The gap figures are corrected in the plan. No pin moved: the top's
       router reaches the pins from the gaps and over the keep-out. The top
       registers of those bits stand below the keep-out, except 7 of 58 for
       ``u_slice2``, which stand in its gap, and 3 for ``u_slice3``, which
       stand just above the keep-out. If a top run
       shows overflow or a supply fault there, the word pins of banks 0 and
       2 are packed below y 61.4 um instead.
     - the top's global and detailed route (no overflow, 0 violations),
       the placement check for open supplies, flat timing of ``u_slice2``
       and ``u_slice3`` word inputs
   * - 22
     - The middle of the slice runs far denser than 52%: the strips hold only
       the history of banks 0 and 2, so the middle takes the correlator and
       bank 1 at about 65 to 74%.
     - serious
     - Kept. The slice places at 59.1% overall with the repair buffers and
       routes within M1 to M5. The soft blockages cover only the bands over
       the SRAMs.
     - the slice's global route (no overflow), detailed route (0
       violations) and sign-off run
   * - 23
     - The plan counts 128 sign bits in a word. A word holds 64 samples, so 64
       sign bits, and the banks hold 21, 21 and 22 of them.
     - minor
     - The plan's count is corrected. The word layout of the interface stays,
       since the peak's re-correlation reads it.
     - the slice's global route (band overflow)
   * - 24
     - South and north pins that do not fit over the middle land over the
       SRAMs or the strips and load the 5 um bands.
     - minor
     - Kept. The control pins stand over the west strip, where their
       registers are, and the slice routes.
     - the slice's global route and the floorplan check of pin sides
   * - 25
     - The 30 um column between ``u_slice2`` and ``u_slice3`` is wider than
       the 12 um channel limit.
     - minor
     - It holds the keep-out, which the floorplan check exempts. The
       registers of the pins beside it fill it below and above the keep-out.
     - floorplan check (channels)
   * - 26
     - ``word_lookahead`` (120 bits) seems short of the 4(N-1) signs that N
       taps need.
     - note
     - No fault. The last lag starts at local sample 14, so it reads up to
       local sample 13 + N, and N - 2 signs a lane follow the slice's own 16
       (*Hydroid-FSC specification*, section Memories and the history read).
     - bench run boundaries
   * - 27
     - The history read return from ``u_slice2``'s west pins to the peak runs
       about 300 um, and the cycles of the read are not counted in the plan.
     - minor
     - The cycles are those of the specification's pipeline: the top
       registers beside each slice and the OR-combine beside the peak
       partition reduce the four returns to 384 bits. 7 cycles against the
       bound of 8.
     - latency bench, flat timing of the read return
   * - 28
     - The plan gives no IR shares or stack pitch for the slices' M5 pins.
     - minor
     - The shares are those of the specification's Power section (2.0% for
       the top, 1.0% for each partition).
     - the IR checks of the sign-off runs at each level
   * - 29
     - The peak partition's outline seems large for its cell count.
     - note
     - No fault. Its cells are larger (0.150 um2 a cell); it is at 58.9%.
     - floorplan check
   * - 30
     - Bank 1 at MY leaves both of its buses long (up to 82 and 90 um).
     - note
     - Bank 1 at R180 was tried twice and overflowed (225 and 619 gcells),
       because its controls then sat at the south end of the bands.
     - run record *Slice floorplan trials*, runs R1 and R3
   * - 31
     - The slice's clock pin and the skew at the port registers are not
       planned.
     - note
     - The top's tree balances the partitions' clock pins with their
       insertion delays, and hold is met at every level.
     - clock tree reports, flat timing at FF
   * - 32
     - The 0.29 um gap between banks 0 and 1 leaves slivers of rows.
     - note
     - No cell is placed there (the SRAM halo covers it).
     - placement check, the slice's DRC
   * - 33
     - The stream distribution to the upper slices is not shown.
     - note
     - The top routes the buses on M6 and M7 over the lower row.
     - the top's global route, flat timing from stage 1 to stage 2
   * - 34
     - The lead on the peak partition's input registers breaks the plan's
       own rule that partition registers are clocked with the top registers
       beside their ports, and costs setup on the history read and the frame
       maximum loop.
     - serious
     - The lead was dropped: with the estimates of the later flow it moved
       the peak's registers 46 ps late instead of 30 ps early (run record
       *Hold delay cells*, trial F3). No level leads its port registers.
     - peak sign-off at SS in both modes; flat timing at the slow corner;
       budget check
   * - 35
     - Leads use up the port-register window of 47 ps before routing.
     - serious
     - No port register is led; the window is sign-off's port skew check,
       against the mean of the level's own registers.
     - sign-off's clock check (port skew at SS, TT and FF, both modes) at
       every level
   * - 36
     - Leads are set at the slow corner while the hold delay cells are
       counted at the fast one; a lead can vanish at the fast corner.
     - serious
     - Seen at the top (trial T4): stream gates led 23 to 47 ps at the slow
       corner were level at the fast one after routing. No register lead is
       kept; the SRAM lead is judged by the count at the fast corner.
     - ``make hold-cells`` (fast corner) on the final databases
   * - 37
     - Moving sinks in the tree can put a register or SRAM behind another
       clock gate, or none.
     - serious
     - The SRAM's leaf search and every step up pass tree buffers only and
       stop at a gate's output, so each sink keeps the gate that the netlist
       gave it.
     - sign-off's equivalence and RTL checks on the final netlists; scan
       shift simulation at every level
   * - 38
     - The SRAM's 50 ps hold is an abstract view's figure, and the lead is
       measured against the mean rather than the registers that feed the
       SRAM; bank 2 gets no lead.
     - note
     - The kit's SRAM view is typical only, derated 10% as the SDC says.
       The count's *inside* group holds the SRAM input cells, measured against
       the launching registers; the lead stays where it pays (banks 0 and 1).
     - ``make hold-cells``; sign-off hold at FF in both modes
   * - 39
     - The unshared clock path of port checks is pessimism that flat timing
       does not see; the plan gives no minimum port delays.
     - note
     - Every port's minimum delay is 0 from the mean arrival, as the budget
       table and the constraints give; flat timing judges the real paths
       and the budget check the top side.
     - flat timing at both corners and modes; budget check
   * - 40
     - The delay cells at the partitions' clock pins are matched at an
       unstated corner, and their number is unknown with the new tree.
     - note
     - They are matched at the slow corner; with the new trees none was
       needed (the tree stage's report). Flat timing found the partitions'
       registers 8 ps before the top's at the fast corner, and the top's
       flow now counts port delays from the earlier of the two means.
     - the tree stage's partition clock report; flat timing at FF
   * - 41
     - The figures behind an unbounded skew do not add up, and nothing caps
       skew afterwards.
     - note
     - The 53 ps are placement estimates of one placement under both trees;
       the views compare two layouts (34.9 ps). Skew at the port registers
       is capped by sign-off's 47 ps; inside, setup and hold judge it.
     - sign-off's clock check; the views' clock tree paths
   * - 42
     - The hold margins rest on one comparison from another clock
       structure.
     - note
     - Measured again on the Release 1.3 layouts at every level, corner and
       mode (run record *Release 1.3*).
     - the flow's routed slack against sign-off's, at each level
   * - 43
     - Scan shift clocking is not described, and chains stitched by place
       run between early and on-time registers.
     - note
     - Shift mode runs both clocks at 100 MHz with one domain a chain, as
       the scan section gives; no register lead is kept, so no chain mixes
       led and on-time registers.
     - sign-off hold in shift mode at FF; scan shift simulation on every
       level's final netlist
   * - 44
     - The trunks' non-default rule cannot be checked as written.
     - note
     - The rule is the tree builder's: each layer's own width at twice its
       spacing (M4 and M5: 24 nm wide, 48 nm apart), on the upper half of
       the tree's levels; the nets at the registers keep the default rule.
     - the routed DEF's NONDEFAULTRULES section and its clock nets; the
       router's DRC and global-route overflow at every level
   * - 45
     - The plan does not show that its aim is met.
     - serious
     - The run record *Release 1.3* gives hold delay cells per level, the
       top's cell area and power before and after.
     - ``make hold-cells``; sign-off's cell area and power figures
   * - 46
     - The change's sign-off goals (cells added, moved, removed, nets rerouted)
       are not given.
     - serious
     - Derived from the patch report before layout, in the specification (Sign-
       off of the change) and in the change's sign-off configuration.
     - sign-off goals check of ``fsc_top_eco``
   * - 47
     - The frozen exceptions are written by the run they excuse, so a cell
       swept by mistake would be excused.
     - minor
     - The cells-removed goal holds the sweep to the patch's own count (73),
       and the equivalence check fails on any swept cell whose function was
       still needed. A planted extra sweep fails the patch script's own
       check before layout, and was not carried on to sign-off.
     - sign-off equiv and goals of ``fsc_top_eco``; the planted sweep in the
       run record *Engineering change of Release 1.4*
   * - 48
     - Fill, tap and decap cells may be swept, and counted by the frozen check
       and the goals.
     - minor
     - Only logic cells with a signal output are swept, and sign-off counts no
       fill: 229 cells added are the 163 logic cells, 18 registers and 48
       repair cells, 73 removed are all logic (patch report).
     - patch report; sign-off frozen figures
   * - 49
     - The clock leaves and scan nets that the new registers join are routed
       again in full, which moves old paths that the repair cannot mend.
     - serious
     - Sign-off times every endpoint of the changed top at every corner. The
       change's worst setup path is the new WEAK_HELD counter, and no Release
       1.3 endpoint fails. A branch-only route that keeps the old wires was not
       tried.
     - sign-off slack of ``fsc_top_eco``; run record *Engineering change of
       Release 1.4*
   * - 50
     - The repair is not routed and extracted again, and marker nets may be
       Release 1.3 nets.
     - serious
     - The repair routes and extracts what it changes before it times again
       (specification, Layout). A DEF comparison finds 34 Release 1.3 nets
       whose route changed with no pin change, all within the nets-rerouted
       goal.
     - sign-off drc, routing and parasitics; DEF comparison in the run record
   * - 51
     - The new registers' clock arrival is claimed, not measured, and their
       load on old leaves is unchecked.
     - minor
     - The flow reports each new register's arrival (slow corner 438.1 to 455.8
       ps, inside the top's 411.1 to 470.1 ps). No clock gate is used. Sign-
       off's clock and electrical checks pass on the loaded leaves. The fast
       corner's arrivals are not reported on their own.
     - ``eco_clocks.rpt``; sign-off clocks, electrical and hold at FF
   * - 52
     - Random patterns can match two functions that differ only on a rare
       input.
     - minor
     - A false match is caught by the equivalence check, which proves the final
       netlist against the new reference. The fallback is to copy the failing
       input's logic in full.
     - sign-off equiv of ``fsc_top_eco``
   * - 53
     - The handling of ``scan_en``, clock gate enables and register names in
       the comparison is not given.
     - minor
     - ``scan_en`` is held at 0, clock gate inputs are compared as register
       inputs, and the new netlist is synthesized with Release 1.3's script,
       which keeps the names. The patch report counts the layout's registers
       missing in the new netlist (0 of 6,770).
     - patch report; sign-off equiv
   * - 54
     - A new cell whose nets reach only new cells has no start point, and no
       distance is bounded.
     - minor
     - Such cells wait for their neighbours, in up to 20 passes
       (specification, Layout). On the final DEF the patch's cells stand a
       median 1.8 um and at most 46.0 um (the held seed pulse register,
       among the seed output registers) from the centre of the old cells
       they connect to. Repair buffers on long nets stand up to 120.9 um
       from it.
     - run record *Engineering change of Release 1.4*
   * - 55
     - "hold_weak = 0 behaves as Release 1.3" is not checked, and its
       exceptions are not listed.
     - minor
     - The Release 1.3 bench, unchanged, was run on the patched RTL: every
       failure is a CTRL bit 1 read-back or an access to 0x07, and every seed
       and count matched. The interface lists the differences (CTRL bit 1
       stored, 0x07 answered, ID unchanged). The Release 1.3 bench was not run
       on the changed netlist.
     - Release 1.3 bench on the patched RTL (run record)
   * - 56
     - The ring-side rule leaves out the synchronizer aperture, the clock
       trees' insertion difference and a busy handshake, and its late bound
       adds a cycle.
     - serious
     - Rewritten: with ideal clocks the write applies exactly above 4 cycles
       before the seed's edge, and on the chip the new value is certain from 5
       cycles and the old one below 3. The rule holds with the previous
       handshake idle, as stated. The testbench times writes on the performing
       edge, from 4 edges before to 3 after. No gate-level sweep with delays
       was run.
     - bench run ring (timed CTRL writes)
   * - 57
     - The integration notes state the CTRL rule for every reply, not only
       0x00.
     - serious
     - Restricted to a write answered 0x00, with 0x01 and 0x04 given. No bench
       case times a write answered 0x04.
     - document fix
   * - 58
     - The outcome of CTRL.enable and CTRL.hold_weak written in one write near
       a seed is not given, and "writing 1 while it is 1 changes nothing" no
       longer holds.
     - serious
     - Given in the interface (CTRL.enable and CTRL.hold_weak in one write),
       and the enable rule reworded. The ring run writes 32'h3 and 32'h1 over a
       running correlator at every timed offset. A write of 32'h2 inside a
       disable's window is not in the bench.
     - bench run ring
   * - 59
     - SEEDS's count edge and disable behaviour are claimed for Release 1.3
       without a source.
     - minor
     - Both stated once in the interface, section Registers. The bench reads
       SEEDS and WEAK_HELD at the end of every run against the seeds seen since
       the last core reset, and runs disable and ring disable in between.
     - bench runs disable and ring
   * - 60
     - The change's bench cases are not listed, and saturation at 65,535 needs
       16.8 million cycles.
     - minor
     - The case README lists the ring run's new events. Saturation is checked
       by a counter bench at the configuration registers alone, which runs
       WEAK_HELD, SEEDS and SKIPPED to their stop and was seen to fail on a
       wrapping WEAK_HELD. The system bench does not reach the stop.
     - ``make eco-counters``
   * - 61
     - The project's own checks and the hand-off are not named for the changed
       top.
     - minor
     - Named in the specification (Layout). ``make signoff`` runs them on the
       changed top, and ``make handoff`` delivers it.
     - ``make signoff`` summary; run record *Release 1.4*
   * - 62
     - The change patches a rebuilt database, which may differ from the signed-
       off one.
     - minor
     - ``make signoff`` rebuilds Release 1.3 and signs it off before the
       change. Its figures are compared with the Release 1.3 record in the
       Release 1.4 record. No checksum of the rebuild is kept.
     - run record *Release 1.4*
   * - 63
     - The 18th new register is not named, and the stitching rule is loose.
     - note
     - Named (the held seed pulse). Scan shift passes through every top chain
       of the changed netlist, the longest 225 flops.
     - ``make scan-shift-eco``
   * - 64
     - A read that meets an increment could return a torn count, and where
       status 0x03 is formed is not said.
     - minor
     - The core takes the read data and status into its ring port's reply
       registers at the performing edge, so a read returns one whole value
       (interface, Registers). The crossing check passes on the qualified
       reply.
     - sign-off crossings
   * - 65
     - No fallback is given for a change that misses a target.
     - note
     - Given: a path that only old cells can mend needs a new layout of the
       top, which Release 1.4 does not make.
     - document fix
   * - 66
     - The size and timing of the patch are not estimated.
     - minor
     - The patch report gives the counts before layout (329 cells as
       synthesized). The run record gives the slack before and after, with the
       new WEAK_HELD counter as the worst setup path.
     - patch report; sign-off slack
   * - 67
     - A spare used later has no means to meet hold. The top pads about 0.8
       hold delay cells a register, and Release 1.4's change needed 10 hold
       delay cells and 38 buffers. A module has no delay cell, and a metal-only
       stitch makes two scan hops that no repair reaches.
     - serious
     - Each module holds a second BUFx2, and the two buffers in series are the
       delay for a hold miss. A hold delay cell of the kit in its place
       (HB2xp67, HB3xp67 or HB4xp67) made the hold repair choose other, smaller
       cells, 1,611 to 1,939 hold cells in the peak against 1,137 without one.
       The plan gives the hold procedure of a change: its new nets are timed at
       the fast corner by its own sign-off, a miss takes the module's buffers
       in metal, and a stitched spare takes chain neighbours on its own leaf.
     - spare check (mix); a change's sign-off
   * - 68
     - Keeping spare flops off the chains leaves them untested, and the reason
       given (hold cells on their hops would touch a spare) is weak, since such
       a cell is a design cell.
     - serious
     - Kept, with the reason made exact: once the spare flop is dont_touch, the
       hold repair cannot move its SI pin onto a delay cell's net, so a hop
       into a spare could not be padded at all. The cost in clock power, test
       and scan checks is given in the plan and measured in the run record.
     - run record *Spare cells and the Release 1.5 base*
   * - 69
     - The claim that the top's spares near the configuration and seed
       registers could carry Release 1.4's registers is false by the plan's own
       grid: at most 9 modules lie within 25 um of them, against 18 registers
       and about 480 gates.
     - serious
     - The figures from the final layout replace the claim: how many registers
       and gates the modules within 25 um of those registers carry, and the
       share of Release 1.4 that is. The top's module limit follows from the
       area bound (52, not 50).
     - run record *Spare cells and the Release 1.5 base*
   * - 70
     - Spares that a change has used make every stage check and the spare check
       fail, so the next change could not be signed off.
     - serious
     - A change lists the spares it takes (``SPARE_USED``). The stage check and
       the spare check still hold them to their place and master and accept
       their new nets, and every other spare stays tied.
     - stage check; ``make spare-check``
   * - 71
     - The spare check cannot see a missing module by distance or share alone:
       34 of the 35 slice modules can go without a failure.
     - minor
     - The check compares each level with the list that its floorplan wrote
       (names, masters, places), so any missing module fails. A spare flop's
       clock must be on a net that the clock port or a tree buffer drives.
     - ``make spare-check-fault`` (module taken out)
   * - 72
     - A cell in the slice's soft band blockage can stand 26.7 um from every
       module, since soft blockages only steer the first placement.
     - minor
     - Seen in the first slice layout (a tree buffer 25.9 um out). The reach is
       now measured over soft blockages too, and the modules that it adds cover
       the bands.
     - ``make spare-check``
   * - 73
     - The top blocks free rows beside the keep-out, where u_slice2's word-pin
       registers stand, and its module limit is not the one the area bound
       sets.
     - minor
     - The limit is now 52 modules, from 2% of Release 1.4's cell area. With it
       the gap beside the keep-out is within reach, and the blocked rows shrink
       (figures in the run record).
     - run record; ``make flat-timing``
   * - 74
     - The module counts of the peak and of the top's dense grid do not follow
       from the stated grids.
     - minor
     - The plan lists which points give way: two coarse peak points inside the
       dense box, two of the top's dense points inside the peak.
     - document fix
   * - 75
     - The mix contradicts Release 1.4's own ratio of 27 gates a register, and
       has one inverter and no 3-input form.
     - minor
     - The ratio is corrected. The mix is kept for changes of a few registers
       with their decode. A change of Release 1.4's size is beyond any one
       region's spares, which the plan says.
     - document fix
   * - 76
     - At the fringe of coverage only one module lies within 25 um, not a few
       registers and some tens of gates.
     - minor
     - The least figure is given as one module at every level, with the median
       from the final layouts. A slice change is made once in its master and
       serves all four instances.
     - run record *Spare cells and the Release 1.5 base*
   * - 77
     - The spare flop's kinds and clock are underspecified: other register
       kinds, an ungated leaf, and the ring clock.
     - minor
     - The plan gives each level's share of SDFHx1 and says that the other
       drives are the same kind. Spare flops hang on ungated leaves of ``clk``,
       which both checks hold. No spare flop is on ``ring_clk``, and a change
       there takes the base layers.
     - stage check; ``make spare-check``
   * - 78
     - The slice's history read control and the peak's frame maximum get no
       denser grid.
     - minor
     - The reason is given in density: a 24 um reach needs one module in
       1,152 um2, and the slice's and the peak's grids place one in about 190
       um2, six times as dense, because their read control and frame maximum
       spread over the whole level.
     - document fix
   * - 79
     - The clock power of the chosen flop scheme is not given.
     - minor
     - Measured and given apart with the spares' leakage in the run record.
     - run record *Spare cells and the Release 1.5 base*
   * - 80
     - The text says 14 cells where the table had 13.
     - note
     - Corrected. The module now has 14 cells with the second buffer.
     - document fix
   * - 81
     - The utilization figures of section Sizes and margins leave the spares
       out.
     - note
     - The section gives the final utilization with the spares counted, as the
       floorplan check counts them.
     - ``make check-floorplan``
   * - 82
     - Tie nets are not protected in the placement stage, and spare flops are
       free until the tree is built.
     - note
     - Tie nets and spare logic are dont_touch from the floorplan on; a flop
       must stay free for the tree builder. The stage check stops on any change
       before the tree.
     - stage check
   * - 83
     - The frozen layer list leaves M5 open, although the first mapping made
       the router redraw M5 patches.
     - serious
     - M5 is listed. The gate list takes the held seed's true output, so no
       changed net has an M5 patch that the router redraws, and the layout
       changes no M5 shape.
     - frozen check; ``make metal`` layer table
   * - 84
     - The mapping's random patterns barely reach a held seed with WEAK_HELD at
       65,535, and no equivalence run covers the routed netlist.
     - serious
     - The change's sign-off equivalence check proves the routed netlist
       against the resynthesized RTL register by register; the plan names it as
       the gate and the random patterns as a screen. The counter bench drives
       the stopped counter on the RTL.
     - equiv of ``fsc_top_metal``; ``make eco-counters``
   * - 85
     - The flag's reset input is labelled "not core reset", and the plan says
       the reply registers use that net, which they do not.
     - moderate
     - Relabelled core reset, asserted high, with its driver (``rebuffer2798``
       from the synchronizer's QN), which the configuration registers use. The
       mapping report prints the driver of every existing net.
     - mapping report; equiv
   * - 86
     - Hold of the new paths is asserted, and the stage times no shift-mode
       path.
     - moderate
     - The layout stage reports every register input on a new net and the spare
       flop's inputs at both corners, and the flat timing check gives the same
       pins in both modes at both corners.
     - ``metal_paths_*.rpt``; ``flat_timing_*_pins.rpt``; sign-off slack
   * - 87
     - A register-by-register equivalence check cannot match the spare flop,
       which keeps its name.
     - moderate
     - The sign-off equivalence check matched it to ``u_config_regs.weak_seen``
       without a map in the first trial layout, and renaming would break the
       frozen goals.
     - equiv of ``fsc_top_metal``
   * - 88
     - The margin on nets rerouted rests on no count.
     - moderate
     - The figure counts new nets; both trial layouts rerouted none beyond the
       change's own (51 of 51 and 50 of 50). The margin stays one in ten, for
       patches beside new vias.
     - frozen check; ``make metal`` layer table
   * - 89
     - The plan counts no masks and does not show V3 and M4 to be needed.
     - moderate
     - The plan expects seven masks and gives the cause of V3 and M4 (the tie-
       low jumper of the spare flop on M4). A stub left on the tie net was not
       tried.
     - ``make metal`` layer table
   * - 90
     - The frozen check starts from a build product that the sign-off run
       rebuilds.
     - moderate
     - ``make metal`` checks the rebuilt top's DEF, database and netlist
       against the checksums of the Release 1.5 release run before layout.
     - ``eco/release_1_5_top.md5``
   * - 91
     - Setup is claimed without a path estimate, and downstream endpoints of
       loaded nets are not reported.
     - moderate
     - The plan quotes the deepest path and defers gate delays to the extracted
       timing of the stage and sign-off; the run record gives slack before and
       after at the top.
     - sign-off slack; run record *Release 1.6 on the spares*
   * - 92
     - Checks that the request names are missing from the plan.
     - moderate
     - Listed: four-state, latency, counter bench, mutants, coverage, freed-
       cell list.
     - ``make signoff``
   * - 93
     - Nets are named by number only, and the opened nets are not listed.
     - moderate
     - The mapping report prints each existing net's driver and lists every pin
       taken off its net.
     - mapping report
   * - 94
     - Test cost is not stated, and "tested like every other register" goes
       beyond the evidence.
     - minor
     - Reworded: the chain is one flop longer, patterns must be regenerated,
       the gates have no coverage figure and tied pins leave untestable faults.
     - scan shift check
   * - 95
     - Some statements are not supported (m30 and m27 outside the dense box,
       every wire kept, 21 gates).
     - minor
     - Reworded.
     - document fix
   * - 96
     - The configuration's comment cites a run record for the bound on nets
       rerouted.
     - minor
     - It cites the specification's section.
     - document fix
   * - 97
     - The count of modules in reach measures from register origins to a box
       too wide.
     - minor
     - The script measures from each register's centre to the module's 2.97 by
       0.54 um box.
     - mapping report
   * - 98
     - Freed cells cannot be tied off, and the spare check lists none.
     - minor
     - The plan says the script stops on a change that frees cells; the spare
       check prints the freed-cell list (none here).
     - ``make spare-check-metal``
   * - 99
     - The first revision trial changed five masks (M1, V1, M2, V2, M3), while
       the plan and the trial's configuration speak of V1 and M2 on M2 alone:
       one bit's wire ran on an M2 track that only the tie cell's pin reaches.
     - serious
     - The M2 tracks that one pin of a pair reaches and the other does not are
       blocked over each pair; the plan allows M1, V1 and M2 and says why M3
       stays open to the router. The second trial still joined one bit through
       M3, which stays open.
     - ``make revision-trial`` (fails on V2 and M3, listed)
   * - 100
     - A move of V1 alone is possible if the wire leaves over the partner and
       the M2 stub is kept, which the plan rules out for the wrong reason.
     - serious
     - The plan gives the M1 pads and the router's trim as the reason; a
       V1-only move was not tried and stands open.
     - none (open)
   * - 101
     - The trial target cannot fail on a bad result: extra masks, reroutes
       beyond the change and a minor number that differs from the patch all
       pass.
     - serious
     - The DEF comparison fails on masks beyond the allowed ones and on other
       nets rerouted; the target checks the patch's value and ends with the
       sign-off run. A checksum guard on the base was not added, since the
       trial starts from the base just built.
     - ``make revision-trial``
   * - 102
     - The revision stage check accepts any driver, a wrong value, swapped nets
       and a moved partner, and was never seen to fail.
     - serious
     - The list holds each pair's places, net and value; the check compares the
       driver with the minor number (the floorplan's or REVISION_EXPECT) and
       runs at every top stage.
     - ``make revision-stage-fault`` (four faults)
   * - 103
     - The plan says the bench follows REVISION_MINOR, but the bench holds the
       value itself and the trial's patch changes the RTL alone.
     - serious
     - The procedure patches the bench too; the trial runs no bench, and its
       equivalence checks carry the proof.
     - trial sign-off (equiv, rtl)
   * - 104
     - The new slice fails sign-off's hold by 1.2 ps at an SRAM input, and flat
       timing and the budget check were not run on the new outlines.
     - serious
     - The slice's routed repair keeps 8 ps for hold. The release run ran every
       check.
     - release run of 7c41b2e
   * - 105
     - The plan cites a run record of the trial that does not exist.
     - minor
     - Written, with the failing runs.
     - run record *Release 1.7 base*
   * - 106
     - A second metal release cannot start from the first one's database.
     - minor
     - Stated in the plan as not yet supported.
     - none (open)
   * - 107
     - The spare areas in the derivation table include the tie cells, which the
       floorplan check does not count.
     - minor
     - The table gives 46.6 and 48.1 um2 and says that tie cells are left out.
     - document fix
   * - 108
     - The cell sizes per cell mix counts with and without spares.
     - minor
     - 0.150 and 0.145 um2 on one basis.
     - document fix
   * - 109
     - Three more rows give 52.17%, and the channel between the rows is 11.964
       um.
     - minor
     - Corrected.
     - document fix
   * - 110
     - The planted floorplan fault keeps the new outline, and the check skips
       the floorplan band silently without a floorplan file.
     - minor
     - Reworded; the check fails without the file at a level with a target.
     - ``make check-floorplan-fault``
   * - 111
     - The router reports uncounted M4 spacing markers beside the new
       blockages, and no change on the spares was tried over them.
     - minor
     - Recorded; sign-off's DRC passes. The markers were not listed and no such
       change was tried.
     - none (open)
   * - 112
     - The tie layer reading knows only some wire and via names, and its
       unrouted branch was never seen to fail.
     - minor
     - Vias are read from the DEF and the technology LEF, any wire statement
       counts, and an unrouted tie net is planted.
     - ``make spare-tie-fault``
   * - 113
     - The README's targets and the budgets document still give the old
       outlines.
     - minor
     - Updated.
     - document fix
   * - 114
     - The plan says nothing of the scheme's effect on scan, timing and
       equivalence, and one timing shift in the trial is unexplained.
     - minor
     - A paragraph in Revision in metal; the trial's flow timing is recorded
       with its difference from the base untraced.
     - document fix
   * - 115
     - The partition balance is made at the slow corner, and at the fast corner the top registers that take the slices' read data stand 8 to 22 ps after the slices' registers, which costs the read data outputs their hold cells.
     - serious
     - The tree stage adds a delay cell in front of a partition's pin while that lowers the port groups' fast-corner hold exposure, within 15 ps of the top at the slow corner. It added one cell in run L3 and none in the release layout, whose read data outputs took 202 cells (738 in L2) from that layout's tree, so the trim is not shown to cause the fall. The tree's estimate and the routed result differ by up to 11 ps, which a balance at the tree cannot remove (open).
     - run record *Release 1.8 base*, ``make hold-cells``
   * - 116
     - The port registers' offset moves the balance by 0.6 ps, and its comment misread the Release 1.7 record.
     - serious
     - Comment corrected; the record gives the offset's size and attributes the cell counts run by run.
     - run record *Release 1.8 base*
   * - 117
     - The balance and its report mix both directions of a port group, whose offsets call for opposite moves.
     - serious
     - The fast-corner exposure counts output groups by the capturing top registers' lateness and input groups by their earliness; the record gives the report's sign.
     - document fix
   * - 118
     - The tree stage's report does not foretell the routed result, and the flow has no routed report of the port groups.
     - minor
     - The finish stage writes the port groups after routing (``final_port_groups.rpt``).
     - run record *Release 1.8 base*
   * - 119
     - A partition with no port registers gives a silent offset of minus its mean, and groups without registers are left out unseen.
     - minor
     - The views stop on a partition without port registers. Groups without registers are still left out of the report.
     - none for the groups (open)
   * - 120
     - The correlation check times the open extraction, equal to sign-off's by construction, so it cannot fail on the gap that the routed repair's margin rests on.
     - serious
     - The check also times the layout tool's own extraction and fails where its mean gap exceeds the level's setting by more than 1 ps.
     - ``make hold-correlation-fault``
   * - 121
     - Not every routed stage is timed on the open extraction, as the commit said.
     - serious
     - The routed stage, the ECO's other rounds and the metal-only change now are. The functional ECO (``flow/function_eco.tcl``) still uses the layout tool's extraction.
     - none for the functional ECO (open)
   * - 122
     - The hold repair on sign-off's parasitics can end short of its margin without a word, and adds no slew repair.
     - minor
     - It writes the corners' hold against the margin and stops on a negative one. A slew repair in it was tried and strung 12 buffers along a top net (run L3), so it was taken out again.
     - run record *Release 1.8 base*
   * - 123
     - The top was not checked after the change, the margin of 3 ps has no stated basis, and the comments cite a record that did not exist.
     - minor
     - Top sign-off and its table run; the specification derives the margins; the record is written.
     - run record *Release 1.8 base*
   * - 124
     - The correlation check can read a sign-off run of an older layout.
     - minor
     - It fails unless sign-off's inputs hold the layout's checksum.
     - ``make hold-correlation-fault``
   * - 125
     - No run of the drawn-via procedure had a passing comparison or sign-off.
     - serious
     - Run to the end in the revision trial on the rebuilt base and again on the release top.
     - run record *Release 1.8 revision trial*
   * - 126
     - The goals count the moves as cells added and removed.
     - serious
     - Shown on a block of two tie cells; listed as the tool's count in the pending list, with the DEF comparison standing in.
     - ``make revision-count-case``
   * - 127
     - The release base carries the drawn wires only if the drawing is merged before its layout.
     - serious
     - Merged before the release run; the release top carries them.
     - run record *Release 1.8*
   * - 128
     - The V1-only guard rests on the GDS comparison alone, its fault plants only an M3 box, and neither the drawing nor the move is checked for spacing by the router's checker.
     - minor
     - A planted M2 obstruction and a via moved before the drawing stop the drawing; the GDS fault stays an M3 box, and the router's checker is not run on the pairs.
     - ``make revision-wire-fault``, ``make revision-gds-fault``
