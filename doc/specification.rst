=========================
Hydroid-FSC specification
=========================

Hydroid-FSC is the pilot acquisition correlator of a metro coherent DSP. It
taps the dispersion-compensated stream at 64 samples per clock on each of four
lanes (X and Y, I and Q, 6 bits), finds the pilot of each frame, measures it
at full precision and hands a 64-bit seed to timing recovery, which starts its
Gardner loop from it. The seed carries the frame position, the timing phase,
the frequency offset and the X/Y skew. Throughput is one 64-sample word per
lane per clock, and the stream has no backpressure.

The block is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C). It is a top level with two hardened partitions. The slice correlates
the signs of 16 sample phases of each word and keeps the last 256 words of
them at full precision. It is hardened once and placed four times. The peak
partition tracks the largest candidate of each frame, reads its window back
from the slices, re-correlates it and forms the seed. It is placed once.

What is seen at the ports and registers, with the exact seed fields, the
register ring and the outcome of each collision, is specified in the
*Hydroid-FSC interface*, and what the block needs from the chip around it in
the *Hydroid-FSC integration notes*. This document holds the function and its
implementation.


Levels and names
================

========== ========== ====================== ============ ============
level      module     instances              own cells    ceiling
                                             (planned)    in the limits
========== ========== ====================== ============ ============
top        fsc_top    one                    13,700       22,000
slice      fsc_slice  u_slice0 to u_slice3   22,000 each  48,000
peak       fsc_peak   u_peak                 22,400       36,000
========== ========== ====================== ============ ============

The total is about 124,000 cells and twelve SRAMs. The planned sizes are the
counts of the first synthesis at 32 taps, rounded. The first estimates were
11,000 cells for the top, 24,000 a slice and 18,000 for the peak partition.

All sizes come from the common header ``rtl/fsc_defines.vh``, because a
hardened block is instantiated without parameter overrides.

===================== ============================ =============================
macro                 value                        meaning
===================== ============================ =============================
``FSC_CORR_TAPS``     32                           N, correlator length (even,
                                                   16 to 32)
``FSC_LOOK``          N - 2                        look-ahead signs per lane and
                                                   slice
``FSC_METRIC_W``      13                           sign metric width
``FSC_ADDR_W``        8                            history address width
``FSC_FRAME_W``       16                           FRAME_WORDS width
``FSC_HOLDOFF_W``     6                            HOLDOFF_WORDS width
``FSC_SEED_LATENCY``  8                            cycles from frame start to
                                                   seed_valid
``FSC_SLICE_CHAINS``  16                           scan chains per slice
``FSC_PEAK_CHAINS``   24                           scan chains of the peak
``FSC_TOP_CHAINS``    32                           top chains on clk
``FSC_RING_CHAINS``   1                            top chains on ring_clk
``FSC_SCAN_W``        121                          top scan port width
``FSC_NODE_ID``       4'h3                         register ring node id
===================== ============================ =============================

Correlator length
-----------------

CORR_TAPS was set at the first synthesis from counted cells, as the even
length from 16 to 32 whose total lies nearest 125,000 cells. We synthesized
every level at 24, 28 and 32 taps at the slow corner, with the LVT, RVT and
SLVT cells and all registers kept.

====== ======== ======== ======== ===============================
taps   slice    peak     top      total (4 slices, peak, top)
====== ======== ======== ======== ===============================
24     17,132   20,826   13,051   102,405
28     19,244   21,785   13,365   112,126
32     22,017   22,367   13,669   124,104
====== ======== ======== ======== ===============================

The total stays below 125,000 over the accepted range, so 32 taps lie nearest
and CORR_TAPS = 32. The planned sizes in the table of levels were corrected to
these counts, and no logic was added to reach a size. The runs are described
in the run record *First synthesis and the correlator length*.

RTL freeze
----------

The RTL is frozen at CORR_TAPS = 32. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and its commit names it.
The final netlists, synthesized with the revised port budgets, count as
below. After the freeze the top gained five registers, one of its own beside
each partition's reset pin, for the port budgets (13,673 cells before).
CTRL.hold_weak and WEAK_HELD came later, with Release 1.4 (see `How Release
1.4 was made`_). They add 18 registers to the top, which then synthesizes to
13,786 cells. The table gives the counts from before that change.

=========== ============ ============ ============================
level       cells        registers    cell area
=========== ============ ============ ============================
slice       20,598       3,053        2,988.4 um2 (and 3 SRAMs)
peak        22,338       4,992        3,346.3 um2
top         13,686       6,749        2,359.1 um2
total       118,416                   (four slices, peak, top)
=========== ============ ============ ============================

The outlines derived from these areas at the specification's utilization,
with the cores 1.08 um inside the outline:

=========== ========================================= ================ ================
partition   derived core                              derived outline  outline built
=========== ========================================= ================ ================
slice       2,988.4 / 0.52 + 4,213.4 = 9,960.3 um2    108 x 96.3 um    108 x 96.3 um
peak        3,346.3 / 0.58 = 5,769.5 um2              54 x 113.5 um    54 x 111.9 um
=========== ========================================= ================ ================

These outlines served Releases 1.0 to 1.6. With the spare cells of
Release 1.5 the partitions stood at 53.0% (slice) and 60.0% (peak) at the
floorplan, so Release 1.7 derives both outlines again from the final
netlists with the spares, and the top is laid out again around them (see
Sizes and margins).


Function
========

Samples and signs
-----------------

A sample is a 6-bit two's complement number (-32 to 31). Lanes 0 to 3 carry
XI, XQ, YI and YQ. The received polarization X uses lanes 0 (I) and 1 (Q),
and Y uses lanes 2 and 3. The sign of a sample is its bit 5, and
``sigma(v)`` is +1 for v >= 0 and -1 otherwise.

The four templates TMPL_XI, TMPL_XQ, TMPL_YI and TMPL_YQ hold N bits each.
Template bit t = 1 means -1 and 0 means +1, so a sign bit and a template bit
that are equal give a product of +1. We write ``s_TI[t]`` and ``s_TQ[t]`` for
pilot T (X or Y).

Samples are numbered from the enable. The global index is ``g = 64*n + s``,
where n counts the valid words since the correlator was enabled and s is the
sample in the word (0 is the earliest). Word 0 is the first valid word sampled
after the enable took effect.

Sign correlator
---------------

Slice k owns samples 16k to 16k+15 of each word and correlates at the 8 even
positions among them, ``p = 16k + 2j`` for lag j = 0 to 7. For lag j,
pilot T and received polarization R, over the taps t = 0 to N-1 at
``g = 64*n + p + t``::

   a  = number of t with  sign(r_RI[g]) == T_I[t]
   b  = number of t with  sign(r_RQ[g]) == T_Q[t]
   c  = number of t with  sign(r_RQ[g]) == T_I[t]
   d  = number of t with  sign(r_RI[g]) == T_Q[t]

   cr = a + b - N
   ci = c - d
   |C_RT|^2 = cr^2 + ci^2

   P_X = |C_XX|^2 + |C_YX|^2
   P_Y = |C_XY|^2 + |C_YY|^2
   metric_j = P_X + P_Y

Here ``sign()`` is the sign bit of a sample, ``r_RI`` and ``r_RQ`` are the I
and Q lanes of received polarization R, and ``T_I[t]`` and ``T_Q[t]`` are the
template bits of pilot T. cr and ci are half the real and imaginary parts of
the sum of
``sigma(r) * conj(s)``, so they are exact integers from -N to N. Each pilot's
power is summed over both received polarizations, so a polarization rotation
cannot fade the peak. The metric is at most 4N^2 (4096 at N = 32) and is
13 bits wide.

The slice reduces its 8 lags to one candidate per word: ``cand_metric`` is
the largest metric, ``cand_lag`` the smallest j that reaches it and
``cand_addr`` the history address of the word. Samples with index 64 and above
belong to the next valid word. The last lag starts at local sample 14 and
reads up to local sample 13+N, so each slice needs the signs of local samples
16 to 13+N, which are N - 2 samples a lane.

Pilot chips
-----------

The correlator works at even positions only. The pilot must therefore be sent
with chips of at least two samples (two samples per symbol or more). With one
chip a sample, a pilot at an odd position is one sample off both neighbouring
lags, and its sign metric falls to about 200, below the noise maximum of about
450 in a frame, so the pilot is lost. With chips of c samples the neighbouring
lags keep about ((c - 1) / c)^2 of the metric, a quarter with two-sample chips
and about 55% with four-sample chips, and the measurement at full precision
then finds the odd position. THRESHOLD must lie below the metric kept at odd
positions. The testbench's pilots use four-sample chips.

Measurement
-----------

The peak partition measures a candidate of word w (history address A) from
slice k at lag j, with ``p = 16k + 2j``. It re-correlates the full-precision
samples at nine offsets d = -4 to 4 around p, with the two halves of the pilot
kept apart (H0 for taps t < N/2, H1 for t >= N/2). Template values are
``s = +1`` for bit 0 and -1 for bit 1, and r are the 6-bit samples of
polarization R at ``g = 64*w + p + d + t``::

   re_h   = sum over t in h of ( rI[g]*s_TI[t] + rQ[g]*s_TQ[t] )
   im_h   = sum over t in h of ( rQ[g]*s_TI[t] - rI[g]*s_TQ[t] )
   re     = re_0 + re_1
   im     = im_0 + im_1
   P_T(d) = sum over R of ( re^2 + im^2 )

The peak of pilot T is ``d*_T``, the d with the largest ``P_T(d)`` (ties go
to the smallest d). A parabola through the three points around it gives the
fractional part ``delta_T`` in 1/256 sample::

   num = P_T(d*+1) - P_T(d*-1)
   D   = 2*P_T(d*) - P_T(d*-1) - P_T(d*+1)

   delta_T = 0                                   if d* is -4 or +4, or D == 0
   delta_T = sign(num) * floor(|num|*128 / D)    otherwise

At an interior maximum ``|num| <= D``, so delta lies from -128 to 128. A peak
on -4 or +4 sets the pilot's edge flag. The quotient comes from a sequential
restoring divider with 8 quotient bits.

Position and skew follow from both pilots, with wf the frame word of the
candidate (see `Frame tracking`_)::

   T256 = ( 256*(64*wf + p + d*_X) + delta_X )  mod  (256*64*FRAME_WORDS)
   S    = 256*(d*_Y - d*_X) + delta_Y - delta_X

T256 is taken non-negative, so a peak just before word 0 reads as the end of
the frame. The frequency offset is the phase step between the pilot halves,
found from::

   H_h(d) = re_h(d) + j*im_h(d)
   z      = sum over T and R of  conj(H0_RT(d*_T)) * H1_RT(d*_T)

where ``conj(a)*b = (ar*br + ai*bi) + j*(ar*bi - ai*br)``. A CORDIC in
vectoring mode turns z into an angle, with 30-bit signed registers and
arithmetic shifts (``>>>``)::

   if zr < 0:  x = -zr,  y = -zi,  a = 32768
   else:       x =  zr,  y =  zi,  a = 0
   for i in 0 .. 13, all three updated at once:
       if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
       else:       x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]

   ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

The angle ``a mod 65536`` is in units of 2^-16 turn per N/2 samples. The
fields, widths and flags that the seed word carries are defined in the
*Hydroid-FSC interface*, section Seed word.


Pipeline
========

The top registers the stream in two stages. Stage 1 (S1) sits at the south
pins and stage 2 (S2) is split into one part beside each slice. Both load on
the same enable, ``stream_valid`` and enabled, so they form a two-word shift
register: S2 always holds the previous valid word and S1 the next one, however
long the gap between them. S2 for slice k holds its 384 owned bits and copies
of the look-ahead signs of the same word.

Word n is correlated in the cycle after word n+1 is sampled. Its look-ahead
signs with index below 64 come from S2, and those with index 64 and above come
from S1, which already holds word n+1. The slice input register loads on the
stage enable delayed by one cycle.

======= ========================== ============================ =============
slice   look-ahead samples         from S2 (index < 64)         from S1
======= ========================== ============================ =============
0       16 to 13+N                 all                          none
1       32 to 29+N                 all                          none
2       48 to 45+N                 48 to 63                     64 to 45+N
3       64 to 61+N                 none                         all
======= ========================== ============================ =============

At N = 32 that is 30 signs a lane for each slice, and slice 2 takes 14 of them
from S1. Slices 2 and 3 read S1 directly, which is why they sit in the bottom
row beside it.

Two valid-holding bits follow the pair. ``s1_full`` is set when S1 holds a
word sampled since the enable, and ``s2_full`` likewise for S2. On each
advance ``s2_full <= s1_full`` and ``s1_full <= 1``. A slice receives
``word_valid`` one cycle after an advance when ``s2_full`` is set. The history
address of word n is ``n mod 256``, from a counter in the top that is held at
0 while disabled, and it travels with the word.

The cycles below count registered stages after the edge that samples a word at
the stream port, on a steady stream.

===== ============================================================
cycle register
===== ============================================================
1     S1 at the south pins
2     S2 beside the slice, owned samples and same-word look-ahead
3     slice input register, history write address at the SRAM
4     sign products (XNOR) and popcounts a, b, c and N - d
5     squares cr^2 and ci^2 of each of the four correlations
6     sum of the eight squares (metric per lag)
7     lag maximum 8 to 2
8     lag maximum 2 to 1, slice output register
9     top register beside the slice
10    peak input register
11    maximum over the four slices (ties to the lowest slice)
12    frame candidate register
===== ============================================================

Cycle 4 counts the disagreements of the fourth product, which gives N - d, so
``ci = c + (N - d) - N`` is formed with the same adder as ``cr = a + b - N``.
The squares are registered apart in cycle 5 to keep the carry chain of the
sum out of that stage.

The frame candidate register is the twelfth stage, loaded 11 edges after the
sampling edge, against the specification's bound of 13 cycles. A cycle without
``stream_valid`` advances nothing, so frame and history positions count valid
words. The last word before a gap waits for the next valid word, because its
look-ahead is in that word. This is the only added delay, and it comes from
the data, not from contention.

The frame start travels a separate short path so that the seed leaves a fixed
time after word 0 of a frame is sampled. Edge k is the one that samples
word 0.

===== ==========================================================
edge  register
===== ==========================================================
k     frame start pulse, beside S1
k+1   top register
k+2   top register, drives ``u_peak.frame_start``
k+3   peak input register
k+7   peak seed output register
k+8   top seed output register (``seed_valid``, ``seed_data``)
===== ==========================================================


Memories and the history read
=============================

Each slice writes its 384 full-precision bits (16 samples, four lanes, 6 bits)
into three ``fakeram_256x128`` SRAMs for each valid word, at the history address
that the top sends with the word. SRAM j holds bits ``128j`` to ``128j+127``.
Within a word, bit ``96*lane + 6*i + b`` is bit b of sample 16k+i on that
lane. Twelve SRAMs are placed in all, behind the wrapper ``fsc_hist_ram``,
with their clock pins on the register tree. All SRAM inputs come straight
from a slice input register.

The SRAM has one port. The peak partition reads the history with a request
(slice, address) that reaches the slice input register two cycles later. A
read takes that slice's SRAM cycle, so the word written in the same cycle is
not lost but moved into one of three bypass entries (``entry_valid``,
``entry_addr``, ``entry_data``). Later reads of that address are served from
the entry until its address is written again or the third word dropped
after it in the slice takes its entry.

With ``wr`` the word valid, ``rd`` the read request and a hit when a valid
entry holds ``rd_addr``, each cycle at the slice input stage does the
following:

- Write alone. The SRAM writes the word, and an entry of the same address
  is superseded and cleared.
- Read that hits. The return is the entry's word. A write in the same cycle
  goes to the SRAM as usual, and if it is to the entry's address the entry
  is cleared after the read has taken the old value.
- Read that misses. The SRAM reads ``rd_addr`` and the return is its data.
  The write of the same cycle is dropped into the next entry in turn
  (``next_entry``, round robin), and an entry of the write's address is
  cleared. If the next entry held a word at another address, that word is
  replaced, and the return carries ``rd_lost_valid = 1`` and
  ``rd_lost_addr`` = its address.
- A read and a write of the same address need a window 256 words old and do
  not happen in use. If they do, the read returns the SRAM's old data and the
  write is dropped as above.

Three entries are enough because a word replaced in turn was dropped three
reads of its slice before, and by then no window can need it. A word u of
slice s is needed only by the windows of candidates in words u-1 to u+1. The
read that dropped it belongs to a measurement M0. A candidate in word u or
u+1 reaches the frame tracker after M0 has started, since word u is written,
and so dropped, only when word u+1 is sampled (section Pipeline). One in word
u-1 can be there earlier only when the stream pauses after word u, and it is
then TRK already, so after M0 at most one CLS measurement runs before it.
Each measurement reads slice s at most once. For a candidate c in word u or
u+1, the measurement of its window is the tracker's TRK or, after a frame
boundary, its CLS. Between M0 and c's measurement the engine can run only
the measurement that is in progress when c settles (M1) and one CLS
measurement that goes first (M2), since a TRK request is cancelled when TRK
is replaced and CLS asks once. Gaps in the stream add cycles but no
measurements, and a frame of at least 256 words holds at most one boundary
in that time. So slice s sees at most two more dropped words (from M1 and
M2) before c's read, which hits word u in its entry, and the third entry in
turn is word u's own. A measured window keeps the engine for 59 + b + a
cycles (section Measurement engine) and reads its b blocks on successive
cycles, so reads of one slice are at least 59 + b + a - (b - 1) = 60 + a
cycles apart, 60 at least, and the round-robin order is also the order of
age.

Five entries would keep every word until its address is written again on a
steady stream (reads at 0, 60, 120, 180 and 240 cycles fall within the 256
writes before an address repeats), but they add 1,568 registers to the
slice's 3,053, over the 16 chains of 256 that full scan allows. Three add 784.

``entry_valid`` is cleared while disabled and in reset. A read is still served
while the slice is disabled, from the SRAM, because the entries are empty then.
A slice drives zeros on ``rd_data``, ``rd_lost_valid`` and ``rd_lost_addr``
when it was not read and throughout a reset, so the top combines the four
returns with an OR.

===== ====================================================
cycle history read step
===== ====================================================
r     peak request register
r+1   top register beside the slice
r+2   slice input register, address at the SRAM
r+3   SRAM read edge
r+4   slice output register
r+5   top register beside the slice
r+6   top OR-combine register beside the peak
r+7   peak input register
===== ====================================================

The round trip is 7 cycles, against the specification's bound of 8.


The peak partition
==================

Frame tracking
--------------

Each valid candidate set (one per word) advances the word counter wc modulo
FRAME_WORDS, and wf is the count of that word. Frame f counts frames since the
enable. The four-slice maximum (cycle 11) keeps the metric, slice, lag,
address and wf of the best slice, with ties going to the lowest slice index.

The tracking register TRK holds the candidate of the current frame:

- The first candidate of a frame (wf = 0) is taken whatever its metric.
- Any later candidate replaces TRK only if its metric is strictly larger, so
  ties keep the earlier position. On replacement the age and the requested
  flag are cleared. Otherwise the age counts words, saturating at 63.
- At the frame boundary TRK moves to the closing register CLS with its flags
  and its age unchanged (the boundary word does not add to the age). The new
  word's candidate enters TRK. CLS keeps counting its age on the new frame's
  words. The requested flag is set when the engine takes the request, so a
  request still waiting at the frame boundary moves to CLS and is served
  from there.

A register (TRK or CLS) whose age reaches HOLDOFF_WORDS, whose metric is at
least THRESHOLD and which has not yet requested asks once for a measurement.
CLS goes first when both wait. A waiting TRK request is cancelled when TRK is
replaced, and it is not counted in SKIPPED. Only a disable or a reset aborts a
measurement in progress. So a pilot in the last HOLDOFF_WORDS words of a frame
is still measured, one frame later, from CLS.

HOLDOFF_WORDS is at least 2 because the window can reach into the next word,
whose candidate set must have arrived before the window is checked. It is at
most 63, so the window is always younger than 256 words when it is read.

Window and validity
-------------------

The window of a candidate at p in word w holds samples p-4 to p+N+3 relative
to word w (N + 8 samples). It covers the 16-sample blocks
``floor((p-4)/16)`` to ``floor((p+N+3)/16)``. Block b lies in word
``w + floor(b/4)``, slice ``b mod 4``, at address
``(A + floor(b/4)) mod 256``. A window has at most four blocks and touches
each slice at most once. A candidate at lag 0 or 1 of slice 0 reaches back
into the previous word.

The valid map holds one bit per slice and address (4 x 256). All four bits of
an address are set when a candidate set with that address arrives. A bit is
cleared when a read return from that slice reports a lost word. The whole map
is cleared while disabled, so validity counts from the latest enable and no
history from before it is used. A window with any block not valid is
withheld: it is not measured, its frame's result slot is emptied and
``frame_skipped`` pulses once, which the top counts in SKIPPED.

Measurement engine
------------------

The engine reads the window one block a cycle on successive cycles, collects
the returns 7 cycles later and assembles the N + 8 samples of the four lanes.
It then forms the half sums of the nine offsets, the powers and their maxima,
the two parabolas on the shared divider and the CORDIC, and writes the seed
fields into the result slot. Its registers sit behind a clock gate that is
open only while a measurement runs.

A measurement, from the request to the written slot, must take at most
90 cycles. As built it writes the slot 58 + b + a cycles after the cycle in
which the engine takes the request, and the engine takes the next request
in the cycle after that, so a measured window keeps the engine for
59 + b + a cycles. The 58 + b + a are:

- one cycle for the window check
- b + 8 cycles to fetch the b blocks (3 or 4 at N = 32, 2 or 3 at N = 16)
  and collect their returns
- a cycles to align the window, which is shifted by
  s = (2j + N + 2) mod 16 samples, by four while four or more are left and
  then by one, so a = floor(s/4) + s mod 4 (0 to 5)
- 22 cycles of re-correlation and 27 to interpolate, run the CORDIC and write
  the slot

At N = 32 that is 62 to 66 cycles to the slot, depending on the lag, and 63
to 67 of engine time. A withheld window frees the engine after the check,
2 cycles after it took the request.

The closing frame's candidate is registered 11 cycles after word 0 of the next
frame is sampled, settles at most 63 words later and can wait for one
measurement in progress, because CLS goes first. Its result must be in the
slot when the frame start after that reaches the peak, which is FRAME_WORDS +
3 cycles after the same word 0 on a steady stream. With the smallest frame of
256 words this leaves 256 + 3 - 11 - 63 = 185 cycles for two measurements,
which keep the engine for at most 2 x 67 = 134 cycles at N = 32. Gaps in
the stream only add cycles.

Results and seed release
------------------------

Results are kept in two slots by frame parity. A finished measurement writes
the slot of the frame whose candidate it measured, which is the current frame
for TRK and the previous one for CLS. A later measurement of the same frame
replaces it, and since candidates only grow that one is the better. A
withheld measurement empties the slot.

The top sends ``frame_start`` for each word 0 of a frame, counting valid
words at S1 since the enable modulo FRAME_WORDS. At the start of frame g the
peak sends the slot of frame g-2 if it is full, and empties it. So the seed of
frame f leaves at the start of frame f+2, a fixed number of cycles after
word 0 of that frame is sampled, and timing recovery knows the frame origin
from it.

The top can hold back weak seeds. With CTRL.hold_weak set, the top seed
output register does not send a seed whose weak bit (bit 3) is set.
``seed_valid`` stays low, ``seed_data`` keeps the last seed sent, and
WEAK_HELD counts the seed in place of SEEDS. The peak partition takes no
part in this and still releases every seed, so the frame origin of the seeds
that are sent stays as above. With hold_weak clear every seed is sent. The
*Hydroid-FSC interface* gives the behaviour (section Weak seeds held back),
the register fields (section Registers) and from which seed a write of
hold_weak applies (section Where requests meet).

Disable
-------

While the correlator is disabled, the full bits of S1 and S2, the slice valid
pipeline and bypass, the tracker (TRK, CLS, ages and requests), the
measurement engine, the result slots, the valid map and the frame and address
counters are all held clear. A measurement in progress is abandoned.


The top
=======

The top holds:

- the reset synchronizers of both domains and the registers that carry the
  synchronized core reset to each partition
- stage 1 at the south pins, stage 2 beside each slice, the full bits, the
  history address counter and the frame counter with its frame start path
- the registers beside each slice port group, for the enable, templates and
  read request going in and the candidate and read return coming out
- the OR-combine of the read returns beside the peak partition
- the register ring node in the ``ring_clk`` domain
- the configuration and status registers in the core domain, with the
  request and acknowledge handshake to the ring node, the hold_weak bit and
  the SKIPPED, SEEDS and WEAK_HELD counters
- the broadcast of templates and configuration to the slices and the peak,
  through registers beside each of them
- the seed output registers by the east pins, which hold back weak seeds
  while hold_weak is set

The enable reaches the slices and the peak partition no later than it reaches
stage 1, so the first word after an enable is not dropped inside. The long
top wires, up to about 230 um from beside ``u_slice0`` to the peak partition,
land on the peak partition's own ports and carry no logic.

Synchronizers (``fsc_sync``), reset synchronizers (``fsc_reset_sync``) and
clock gates (``fsc_clock_gate`` on ``ICGx1_ASAP7_75t_R``) are wrapped, like
the SRAMs.


Clocks, resets and modes
========================

============ ============= ========= ======== ==================================
clock        port          func      shift    reaches
============ ============= ========= ======== ==================================
core         ``clk``       941 ps    10 ns    every register of both partitions,
                                              the SRAMs and most of the top
ring         ``ring_clk``  4.0 ns    10 ns    the ring node only
============ ============= ========= ======== ==================================

- The core period is written as exactly 941 ps. The two clocks are
  asynchronous.
- Setup uncertainty is 3% of each period (28.2 ps, 120 ps and 300 ps). Hold
  uncertainty is 8 ps in both modes.
- Constraints are in ps and fF.
- In mode ``func``, ``scan_en`` is held at 0. In mode ``shift`` both clock
  ports run at 100 MHz and ``scan_en`` is held at 1.
- ``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the ports.
  Each enters through a two-flop reset synchronizer in its own domain, and
  all registers use a synchronous reset, because no ASAP7 scan flop has an
  asynchronous one.
- Configuration exists once, in the core domain. The ring node passes each
  access to it over a four-phase request and acknowledge, each side held by
  its own reset.
- A core reset sets ``core_rst_flag``, which stays set after the reset until
  the ring node has acknowledged it. The node acknowledges only after its
  request is low, and raises the acknowledge at least one ring cycle after
  lowering the request, so the core sees the request low before it clears the
  flag. Without this a short core reset could let the core take a request
  that the node had already answered with an error.

The outcome of a reset of each domain alone is specified in the
*Hydroid-FSC interface*, section Resets.


Floorplan and clocking
======================

Outline and partitions
----------------------

The die is 324 x 225 um. It holds the four slices in two rows, the peak
partition east of them and the keep-out in the column between the lower
slices. From Release 1.7 the partition outlines are derived from the final
netlists with the spare cells, and the top is laid out around them. The first cut's slice, with its three SRAMs in
one column along the west side, did not route within M1 to M5 at
108 x 100 um (run record *Slice floorplan trials for routing within M1 to
M5*).

============================ =========== ================= ===========
object                       size (um)   lower left (um)   orientation
============================ =========== ================= ===========
die                          324 x 225   0, 0
keep-out (placement, M1-M5)  25 x 25     117.1, 77.5
``u_slice2``                 108 x 97.38 6.048, 12.0       R0
``u_slice3``                 108 x 97.38 144.108, 12.0     R0
``u_slice0``                 108 x 97.38 24.12, 121.344    R0
``u_slice1``                 108 x 97.38 144.108, 121.344  R0
``u_peak``                   54 x 115.68 264.096, 56.544   R0
============================ =========== ================= ===========

- Each partition corner lies on the top's routing tracks, so that every
  partition pin has an access point. Slice corners lie on the M3 tracks in x
  (0.036 um pitch) and the M4 tracks in y (0.048 um), and the peak
  partition's x on the M5 tracks (0.048 um).
- The south band (y 0 to 12 um) holds stage 1 by the stream pins and the
  stage 2 registers at the south edges of the lower slices. The channel
  between the rows holds those of the upper slices. The stage 2 registers of
  a slice's west and east word pins stand in the strip, channel or column
  beside that edge.
- The strip along the west edge holds the scan ports. It is 6.05 um wide
  beside ``u_slice2`` and 24.12 um beside ``u_slice0``.
- The column between ``u_slice2`` and ``u_slice3`` holds the keep-out. The
  east edge of ``u_slice2`` and the west edge of ``u_slice3`` face it in
  slice-local y 65.5 to 90.5 um, and so do 58 word pins of each
  (``word_data[326:383]`` of bank 2 in ``u_slice2`` and ``word_data[70:127]``
  of bank 0 in ``u_slice3``). The top reaches them from the gaps beside the
  keep-out and over it on M6 and M7. Their top registers stand below the
  keep-out, except 7 of ``u_slice2`` in its gap and 3 of ``u_slice3`` just
  above the keep-out.
- The peak partition faces ``u_slice3`` and ``u_slice1`` across a channel
  on its west edge and spans the channel between the rows. In an earlier
  floorplan with its whole west edge along ``u_slice3``, the top's global
  route overflowed by 3,204 gcells in the channel between them, because the
  upper row's nets to the peak partition had to come down it. Its north
  edge faces the east column above it, where the ring node, the
  configuration and the seed output registers sit.
- The seed ports are on the east edge at y 170 to 200 um, by the peak
  partition's north-east corner, and the ring ports just above them.
  ``stream_valid`` enables the clock gates of stage 1 and of every stage 2,
  so its pin is in the middle of the south edge (x 150 to 170 um).
- Every slice is placed R0, so its pins are the same in all four places.
  The data of banks 0 and 2 enters and leaves on the west and east edges,
  that of bank 1 on the south and north edges. The other inputs are on the
  south edge, and the templates and the other outputs on the north edge.
- The peak partition has its seed, ``frame_skipped``, enable, configuration
  and template pins on its north edge. All its other pins are on its west
  edge, facing the slices and the OR-combine.
- The top routes long buses on M6 and M7 over the slices and buffers them in
  the channels.

Inside the slice the three ``fakeram_256x128`` SRAMs (16.72 x 84 um) stand
upright. Each has its 267 signal pins on one long edge, on M4 at 0.288 um,
from the bottom ``rd_out[0]`` to ``rd_out[127]``, then ``wd_in[0]`` to
``wd_in[127]``, the address, ``we_in``, ``ce_in`` and ``clk``. Bank b holds
word bits 128b to 128b+127. Every SRAM stands at y = 6.144 um, a multiple of
the M4 pitch, so every SRAM pin lies on a track.

====== ================ ============= ======================= ===================================
bank   lower left (um)  orientation   pin edge faces          sign bits
                        (DEF)
====== ================ ============= ======================= ===================================
0      6.75, 6.144      R0 (N)        west, a strip of        21
                                      5.67 um at the west
                                      edge
1      23.76, 6.144     MY (FN)       east, the middle        21
                                      logic (x 40.48 to
                                      84.24 um)
2      84.24, 6.144     MY (FN)       east, a strip of        22
                                      5.96 um at the east
                                      edge
====== ================ ============= ======================= ===================================

- Each bank's history logic (the input, bypass and return registers of its
  bits) stands at its pin edge. Only the sign bits (64 a word) and the SRAM
  controls cross the bands of about 5 um above and below the SRAMs to the
  correlator in the middle.
- Banks 0 and 1 stand back to back, 0.29 um apart. Abutted, they broke the M4
  spacing rule between the macros' edge shapes.
- Only M5 crosses a macro. Soft placement blockages cover the bands above and
  below the SRAMs (x 6.75 to 40.48 um and 84.24 to 100.96 um, y 1.08 to
  6.144 um and 90.144 to 96.3 um). The cells that the placer had put there
  took the tracks of the crossing nets.
- This is arrangement V2 of the nine judged in the run record *Slice
  floorplan trials for routing within M1 to M5*, section *Arrangements from
  the data flow, at the derived outline*.

Sizes and margins
-----------------

Release 1.7 derives each partition's core from its final synthesized cell
area with the spare cells, at 52% in the slice and 58% in the peak
partition. The cell area is what the floorplan check counts in the
floorplan's database: the synthesized netlist before the scan flops are
swapped in, with the spare modules, and without taps and tie cells (the
kit's tie cells are of their own classes). Utilization is that
area over the core less macros and hard blockages. The cores stand 1.08 um
(four rows) inside the outline and are cut to whole rows (0.27 um) and sites
(0.054 um).

=========== ============= ========= ================= ============= ================= ============
partition   cell area     target    core needed       rows built    outline           floorplan
=========== ============= ========= ================= ============= ================= ============
slice       3,034.9 um2   52%       5,836.3 um2       352 x         108 x 97.38 um    51.92%
            (46.6 um2 in            + 4,213.4 um2     105.84 um     (10,517 um2)
            31 modules)             of SRAMs
peak        3,407.1 um2   58%       5,874.3 um2       420 x         54 x 115.68 um    57.96%
            (48.1 um2 in                              51.84 um      (6,247 um2)
            32 modules)
=========== ============= ========= ================= ============= ================= ============

Both keep their width, which the SRAMs and the top's columns fix, and grow in
height. The slice needs 5,836.3 / 105.84 = 55.14 um of rows beside the
SRAMs' 4,213.4 um2, so 10,049.7 / 105.84 = 94.95 um of core, which is 352
rows (95.04 um, four more than Release 1.6's 348). Its outline grows by the
same 1.08 um, from 96.3 to 97.38 um, and keeps the 1.26 um above the last
row. Three more rows would give 52.17%, four give 51.92%, nearer the
target. The peak partition needs 5,874.3 / 51.84 = 113.32 um, which is 420
rows (113.4 um, 14 more than the 406 of Release 1.6), and its outline grows
from 111.9 to 115.68 um with 1.2 um above the last row. The grids and the
reach place as many spare modules as before (31 and 32), so the spare area
does not move the result. Both stay within their die goals (10,700 and
6,300 um2).

The three bypass entries of each slice's history read (section Memories and
the history read) raised the slice's cell area to 3,314.8 um2, which is
56.71% of the same core. At 52% the slice would need 371 rows and an
outline of 108 x 102.51 um (11,071 um2), over the die goal of 10,700 um2,
and the top would grow past its own goal of 74,000 um2. The slice keeps its
outline, and the floorplan check's miss stands in the pending list.

The floorplan check holds the utilization at the floorplan within 0.5
points of the target (51.5% to 52.5% and 57.5% to 58.5%), so a later layout
cannot drift back unseen, and after placement below the target plus 15
points. ``make check-floorplan-fault`` (in ``make ci``) shows it failing on
the slice's floorplan cut back to the 348 rows of Release 1.6 (52.95%).

The slice's width of 108 um takes the two strips, the three SRAMs and
43.76 um of middle logic:

================= ============ ========= ==========================
x (um)            object       width     holds
================= ============ ========= ==========================
0 to 1.08         core margin  1.08
1.08 to 6.75      west strip   5.67      bank 0 logic
6.75 to 23.47     bank 0       16.72     pins facing west
23.47 to 23.76    gap          0.29
23.76 to 40.48    bank 1       16.72     pins facing east
40.48 to 84.24    middle       43.76     bank 1 logic, correlator
84.24 to 100.96   bank 2       16.72     pins facing east
100.96 to 106.92  east strip   5.96      bank 2 logic
106.92 to 108     core margin  1.08
================= ============ ========= ==========================

The 84 um SRAMs at y = 6.144 um leave bands of 5.06 um below and 5.98 um
above them, up to the last row. The slice takes 10,517 um2 against the goal
of at most 10,700 um2, and the peak partition 6,247 um2 against 6,300 um2.

The height of the die follows from the rows. The south band of 12 um, two
slices of 97.38 um and a channel of 11.964 um give 218.724 um. The channels
beside a partition's west or east edge are 11.988 um, the widest on the M3
tracks within the 12 um limit (333 x 0.036 um). The channel between the
rows is 11.964 um, the widest within 12 um that keeps the upper row on the
M4 tracks (2,528 x 0.048 um from the die's edge). The width follows from the lower row,
from the west:

======================== ========== ====================
object                   width (um) east edge at x (um)
======================== ========== ====================
west strip               6.048      6.048
``u_slice2``             108        114.048
gap                      3.052      117.1
keep-out                 25         142.1
gap                      2.008      144.108
``u_slice3``             108        252.108
channel                  11.988     264.096
``u_peak``               54         318.096
east strip               5.904      324
======================== ========== ====================

The keep-out is centred 40% in from the west edge, so its place moves with
the width. At 324 um the strips at both ends come to about 6 um. A height of
225 um leaves 6.276 um above the upper row and gives an aspect of
324 / 225 = 1.44 (goal 1.35 to 1.45) and 72,900 um2 (goal at most
74,000 um2).

The keep-out is centred at (0.4 x 324, 0.4 x 225) = (129.6, 90.0), so its
lower left corner is at (117.1, 77.5) and its upper right at (142.1, 102.5).
``u_slice2`` stands 3.052 um west of it and ``u_slice3`` 2.008 um east of it,
both on the M3 tracks. The upper row starts at y = 12 + 97.38 + 11.964 =
121.344 um. ``u_slice1`` stands above ``u_slice3`` at x = 144.108 um, and
``u_slice0`` one channel west of it at x = 144.108 - 11.988 - 108 =
24.12 um. The peak partition stands one channel east of the slices at
x = 264.096 um and spans y 56.544 to 172.224 um, so 52.8 um of its west
edge face ``u_slice3``, 11.964 um the channel between the rows and 50.9 um
``u_slice1``.

==================================== ========== ==========================
gap                                  width      limit
==================================== ========== ==========================
between the rows (y 109.38 to        11.964 um  at most 12 um
121.344)
``u_slice0`` to ``u_slice1``         11.988 um  at most 12 um
``u_slice3`` to ``u_peak``           11.988 um  at most 12 um
``u_slice1`` to ``u_peak``           11.988 um  at most 12 um
``u_slice2`` to ``u_slice3``         30.06 um   none, holds the keep-out
keep-out to ``u_slice2`` (east)      3.052 um   at least 2 um
keep-out to ``u_slice3`` (west)      2.008 um   at least 2 um
keep-out to the upper row            18.844 um  at least 2 um
==================================== ========== ==========================

The column between ``u_slice2`` and ``u_slice3`` holds the keep-out and the
top logic beside, above and below it, so it is not a plain channel, and the
floorplan check exempts a gap that holds the keep-out from the 12 um limit.

The top keeps 72,900 - 42,068 - 6,247 - 625 = 23,960 um2 of the die outside
the partitions and the keep-out for its own 13,800 cells and the buffers of
its long wires.

The peak partition takes 0.150 um2 a cell against 0.145 um2 in the slice
(spares counted), because a larger share of its cells are flip-flops (4,992
of 22,331, against 3,053 of 20,595). Its valid map, window registers and re-correlator take most
of the area. In the first-cut outline of 52 x 86 um it ran at 81% at the
floorplan. A first outline of 60 x 100 um left a 4 um channel to
``u_slice3``, and the top's router could not bring the peak's west-edge nets
through it, so the peak keeps its width of 54 um.

The slice edges are checked at N = 32, the largest accepted length. The
floorplan check holds every pin group to its edge, bank by bank.

========== =============================================== ===== ===== ========== ==========================
slice edge pins                                            count layer spacing    span (um)
========== =============================================== ===== ===== ========== ==========================
west       ``word_data[0:127]`` and ``rd_data[0:127]``     256   M4    0.288 um   y 6.204 to 81.948
           (bank 0)
east       ``word_data[256:383]`` and                      256   M4    0.288 um   y 6.204 to 81.948
           ``rd_data[256:383]`` (bank 2)
south      ``word_data[128:255]`` (bank 1), 4(N-2)         286   M3    0.144 um   x 1.0 to 91.6
           look-ahead, 8 word address, word_valid,                     or more    (bank 1 40.0 to 71.9)
           enable, rst_n, read request, 8 read address,
           clk, scan_en, 16 scan in
north      ``rd_data[128:255]`` (bank 1), 4N templates,    306   M3    0.144 um   x 3.9 to 82.4
           13 metric, 3 lag, 8 address, candidate valid,               or more    (bank 1 40.0 to 66.7)
           8 lost address, lost valid, 16 scan out
========== =============================================== ===== ===== ========== ==========================

Each west and east pin stands on the y of the SRAM pin that it meets, read
data opposite ``rd_out`` (y 6.204 to 42.780 um) and word data opposite
``wd_in`` (y 45.372 to 81.948 um). These two edges take pins only from
y 6.2 to 82.0 um. Bank 1's data pins stand on the south and north edges
just east of its pin edge (x 40.48 um), in front of the middle logic.

The peak partition's edges are checked the same way. Its west edge takes the
pins on M4 and its north edge on M5.

============= ============================================== ======= ========== ===============
peak edge     pins                                           count   layer      span at 0.144 um
============= ============================================== ======= ========== ===============
north         64 seed data, seed valid, frame_skipped,       230     M5         33.1 of 54 um
              enable, 16 frame words, 6 hold-off,
              13 threshold, 4N templates
west          384 read return, 8 lost address, lost valid,   554     M4         79.8 of 115.68 um
              4 x 13 metric, 4 x 3 lag, 4 x 8 address,
              candidate valid, frame_start, 4 read request,
              8 read address, 24 scan in, 24 scan out,
              scan_en, clk, rst_n
============= ============================================== ======= ========== ===============

The die's south edge takes 1,539 pins (stream, valid, clk, rst_n) on M5 and
M7, from x 2.0 to 281.4 um of the 324 um edge.

Clocking
--------

``clk`` enters on the south edge. The top's tree feeds its own registers and
the ``clk`` pins of the five partitions, and each partition builds its own
tree from its pin. Port budgets count from the mean clock arrival at the
registers, so the partitions' registers must be clocked with the top
registers beside their ports. The tree builder balances a partition's pin
by the latest register inside it (the ``max_clock_tree_path`` of its timing
view), which left the slices' registers about 85 ps early. So each
partition's views also give the mean clock latency inside it, and after the
tree is built the top puts ``BUFx2_ASAP7_75t_L`` delay cells in front of
each partition's ``clk`` pin until the pin's arrival plus that mean meets
the mean arrival at the top registers beside its ports, to within half a
cell's delay. ``ring_clk`` enters on the east edge
and reaches only the ring node in the east column. The clock gates are
``ICGx1_ASAP7_75t_R`` cells inside the core tree.

Every port's hold check launches at the register that its delay counts
from, whose clock path the timer does not credit as shared with the
capturing register's, so the 5% early and 5% late derates on the whole
latency come on top of the 8 ps hold uncertainty: about 0.1 times the
latency, 17 ps in a slice and 30 ps at the top at the fast corner. The
clock plan therefore keeps the latency short and clocks the SRAMs, whose
inputs need it most, ahead of the mean:

- **Trees.** Every level's tree is built from ``BUFx12``, ``BUFx16f`` and
  ``BUFx24`` LVT cells, 64 registers at most to a leaf within 40 um, for 60
  ps of slew at the registers and with no bound on skew. Bounded at 30 ps,
  the builder made the slice's tree 53 ps later at its mean (placement
  estimates, slow corner); unbounded, the slice's registers arrive within
  36 ps of each other at the slow corner (its views: 246.2 to 282.2 ps,
  mean 264.9, against 289.3 to 389.9, mean 307.5, in Release 1.2).
- **Trunks.** The upper half of each tree's levels route under the tree
  builder's non-default rule, the kit's least width at twice its spacing
  (on M4 and M5, 24 nm wide at 48 nm); the nets at the registers keep the
  default rule, which their pin access needs.
- **SRAMs.** Their inputs ask 50 ps of hold at every corner, and their own
  clock buffer had put them 40 to 65 ps after the registers that feed them.
  Their clock pins are taken off the tree while it is built; each then hangs
  on the register leaf nearest its pin through a ``BUFx4_ASAP7_75t_L`` of its
  own, whose input steps up the tree, at most three levels and never past a
  clock gate, towards 60 ps ahead of the mean arrival at the registers (slow
  corner). Three levels put banks 0 and 1 18.2 and 3.8 ps ahead and bank 2
  16.2 ps behind (the tree stage's report, placement estimates), against 40
  to 65 ps behind before.
- **Port registers** stay on their leaves at every level. Leads were built
  for the slice's and the peak partition's input registers (new leaf
  buffers fed up to three levels higher, towards 30 ps ahead of the mean)
  and for the top's stream stage (its four clock gates and the four stage-2
  gates fed up to three levels higher, or the same registers asked 40 ps
  ahead of the tree builder). None held: after routing the top's lanes
  stood from 27 ps ahead to 27 ps behind the mean at the slow corner and
  level with it at the fast one, the peak's lead under the later estimates
  put its input registers 46 ps late, and the scan chains, stitched by
  place, then ran between early and on-time registers. The run record *Hold
  delay cells* gives the trials. A lead would have been affordable in setup
  at the top: the stream inputs have 941 - 330 - 28.2 - 10 = 572.8 ps for
  the port, its buffer and the register's setup, of which the port path
  takes under 60 ps.
- **Reference register.** Port delays count from the register nearest the
  mean clock arrival. Sign-off reads the top with its partitions as
  macros, so its mean is that of the top's own registers, while flat timing
  takes the whole block's. The partitions, levelled with the top at the
  slow corner, arrive about 8 ps before the top's registers at the fast
  one, so the layout flow counts the top's minimum port delays from the
  earlier of the two means and its maximum delays from the later.

Hold is repaired to a margin over the 8 ps uncertainty, which is the
specification's least. Every routed stage is timed on the parasitics that
sign-off extracts (OpenROAD's extraction of the stage's DEF with the kit's
cut resistances). The layout tool's own extraction, on which the routed
repair times its rounds, reads about 13% more wire capacitance, and read
the fast-corner hold at sign-off's 50 worst endpoints better than sign-off
did, on the Release 1.8 layouts of cc899ed:

=========  ===========  ===========  ======================
level      mean gap     largest gap  with sign-off's
                                     parasitics, largest
=========  ===========  ===========  ======================
slice      +2.65 ps     +7.38 ps     0.61 ps
peak       +0.76 ps     +2.14 ps     0.12 ps
top        +2.52 ps     +6.70 ps     0.11 ps
=========  ===========  ===========  ======================

Loading the fast corner alone instead of both moved none of these by more
than 0.01 ps, and fill moved the worst hold by 0.1 ps at most (the peak
partition, 4.7 ps before fill and 4.6 after). The margins follow from the table. Sign-off's
hold must stay positive, and the flow on sign-off's parasitics reads within
0.63 ps of it, so the flow keeps 3 ps on those parasitics
(``signoff_hold_margin``) at every level, which also covers the flow's
fast-corner reading against sign-off's of a partition placed at the top
(flat timing). The routed repair aims at 3 ps plus the level's mean gap,
rounded up (``extraction_hold_gap``: 3 ps in the slice, 1 ps in the peak
partition and 7 ps at the top, where the mean at sign-off's 50 worst ends
read 6.48 ps in Release 1.8), and a repair on sign-off's parasitics after it
takes every end still under 3 ps up to it, rerouting only the nets it
changes. ``make hold-correlation`` checks both readings on the final
layouts against sign-off's runs. In Release 1.7 the margins were flat
figures (8 ps in the slice, 10 at the top), set from single endpoints where
sign-off had read worse than the flow.

The top's tree is built without ``BUFx24``, whose one instance in the
channel between u_slice0 and u_slice1 drew the static drop there to 2.05%.

Power
=====

- Slices use M1 to M5 with power pins on M5, the peak partition M1 to M6 with
  pins on M6. The top uses M1 to M7 for signals and an M8 and M9 mesh for
  power, and reaches each partition's pins through macro grids.
- The top's M8 straps are 0.6 um wide on a 3.6 um pitch and its M9 straps
  1.6 um in pairs on 10 um. A via stack from M5 to M8 leaves pads on M6 and M7 as wide
  as the M8 strap, and the kit allows at most 0.64 um on either layer. The
  slices' M5 pins meet M8 through such stacks. The peak's M6 pins meet M7
  straps (0.544 um on a 10.8 um pitch) laid over the peak alone, which the
  M8 straps cross.
- SLVT cells are at most 32% of the cells at each level.
- Each SRAM counts 6 mW, 18 mW a slice and 72 mW in all.

The specification allows a static IR drop of 3% per rail. The drops of the
levels add, so the limit is shared out.

================================================ ======== ========
part                                             share    at 0.63 V
================================================ ======== ========
top, from the feed points to the partition pins  2.0%     12.6 mV
and its own cells
each partition, from its pins                    1.0%     6.3 mV
total per rail                                   3.0%     18.9 mV
================================================ ======== ========

The feed points are a bump pattern on M9, not the whole top strap. The M9
straps are vertical, 1.6 um wide, in VSS and VDD pairs on a 10 um pitch, with
VSS centred at x = 5.08 + 10m um and VDD 4.8 um east of it. VDD and VSS bumps
each lie on a 40 um grid. VDD bumps sit on the VDD strap of every fourth
pair, and VSS bumps on the VSS strap two pairs along, with their rows offset
by 20 um. The two rails are thus staggered.

===== ========================== ======================== =======
rail  x (um)                     y (um)                   bumps
===== ========================== ======================== =======
VDD   9.88 + 40i, i = 0 to 7     23 + 40j, j = 0 to 4     40
VSS   25.08 + 40i, i = 0 to 7    43 + 40j, j = 0 to 4     40
===== ========================== ======================== =======

Each bump is a 16 x 16 um pad centred on its site. It joins only its own
strap, through vias along the 16 um of strap under it, and the IR analysis
takes it as nine source points on the strap, 2 um apart from 8 um below the
site to 8 um above it. The pattern stops where a bump's points would pass the core edge,
1.08 um inside the die. ``scripts/bump_sources.py`` writes the points into
the top's sign-off configuration from the die size. The bump sites move with
the M9 straps, so the script must be run again when the die or the mesh
changes.


Timing budgets
==============

Every partition port is registered inside the partition next to its pin, and
the top places a register next to each slice port group. So each slice
boundary path is a short register-to-register path, and the slice budget does
not depend on which of the four places it is in. One slice constraint set
serves all four instances.

The first budgets give the top side 60% of the period on each partition
port. Both sides also carry the setup uncertainty.

====================================== ====== =========== ==================
port group                             mode   top side    partition side
====================================== ====== =========== ==================
slice inputs                           func   564.6 ps    376.4 ps
slice outputs                          func   564.6 ps    376.4 ps
peak inputs (candidates, read return,  func   564.6 ps    376.4 ps
configuration, templates, frame_start)
peak outputs (read request, seed,      func   564.6 ps    376.4 ps
frame_skipped)
every port of both partitions          shift  6,000 ps    4,000 ps
====================================== ====== =========== ==================

A partition input gets an input delay of 564.6 ps and a partition output an
output delay of 564.6 ps, both from the mean clock arrival, with minimum
delays of 0 ps. The long top wires to the peak partition must fit the top
side's 564.6 ps less 28.2 ps of uncertainty. Hold across the boundaries is
judged in flat timing.

The budgets were revised once from flat timing with extracted parasitics
across both levels, and the partitions were hardened again. Each group's top
side now gets what flat timing measured it to use in the worst instance
(79 ps for the peak's enable up to 641 ps for the slice's candidate outputs)
plus 50 ps, and the partition side gets the rest. The constraint notes on port budgets list each
port group's budget before and after. The project's budget check holds every
instance's boundary paths in flat timing to these budgets.

The top's layout flow holds its side of every group to the budget less
10 ps, by a maximum delay to each partition input pin and through each
partition output pin. The value takes in what the timer adds on a
partition's timing model: the setup time of the model's check at an input,
and the arc from the clock to an output. On extracted wires the bounds
count clock latency, with the partition's registers at its pin's arrival
plus the mean latency inside, as flat timing counts it; before that they
leave latency out. A register between two partitions stands beside the
partition input that it drives where it takes its data straight from a
partition output that reaches several registers, or where that input's
budget is under half the output's: the history read registers stand at the
slices' read inputs (245 ps), not at the peak partition's outputs (625 ps).
Every other register behind a partition output stands beside that output.

Timing exceptions
-----------------

The partitions carry no exception besides the case analysis on
``scan_en``. The top's exceptions, all in its two SDCs:

- ``scan_en`` is held at 0 in func and at 1 in shift, which defines the
  modes.
- ``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by a
  maximum delay into its two-flop synchronizer, with no hold check. The
  crossing check covers them as resets.
- The handshake between the ring node and the core crosses between
  asynchronous clocks. The request, the acknowledge and the core reset flag
  are bounded into their synchronizers. The access fields (write flag,
  address, data) and the reply (status, data) are held stable from before
  the request or acknowledge rises until after it falls, so they are bounded
  by one period of the capturing clock with no hold check. The bench's ring
  run checks every access, and the crossing check covers them.
- In func mode setup through the scan ports is false, and their hold checks
  stay. These are paths inside one clock, and they carry no data in that
  mode: ``scan_in`` reaches only scan inputs, which ``scan_en`` = 0
  deselects, and the tester samples ``scan_out`` only while shifting. The
  proof is the equivalence run of every level, which holds ``scan_en`` at 0
  and proves the placed netlist equal to the RTL, in which the scan inputs
  are unread. Shift mode times these ports against their 3.0 ns budget.

After placement, with ideal clocks and before routing, all three levels meet
941 ps at the slow corner once repair has run. Before repair the slice's worst
paths end in the counts of cycle 4 and the squares of cycle 5. The figures are
in the run record *Placement of the three levels at 32 taps*.


Test
====

All flops are on scan chains. A chain holds at most 256 flops and flops of
one clock domain only, and no chain ends on a synchronizer's first stage.
Each partition has its own chains and scan ports in its RTL, so its LEF and
RTL agree. In the RTL the scan outputs are tied to 0 and the scan inputs are
unread, and the chains are stitched by location after placement.

============== ======= ============= ============ ===============================
level          chains  flops at most flops at     scan port bits
                                     N = 32
============== ======= ============= ============ ===============================
slice (each)   16      4,096         3,053        ``scan_in[16k+15:16k]``
peak           24      6,144         4,992        ``scan_in[87:64]``
top, clk       32      8,192         6,744 (both  ``scan_in[119:88]``
top, ring_clk  1       256           domains)     ``scan_in[120]``
total          121                                ``scan_in[120:0]``
============== ======= ============= ============ ===============================

The peak partition needs at least 20 chains for its 4,992 flops and has 24.
The flop counts are those of the RTL freeze. The registers of hold_weak,
WEAK_HELD and the held seed pulse add 18 flops to the top's ``clk`` chains.

Clock gates sit on:

- the slice datapath, closed while the correlator is disabled
- the peak's measurement engine, closed between candidates
- the stream stage registers, closed when no valid word arrives
- the configuration registers, closed between writes

Each gate's enable is ORed with the synchronized reset of its domain, so the
synchronous reset reaches gated registers. The test enable of each gate is
``scan_en``. Valid bits are never gated, and they are cleared while the
correlator is disabled, so no stale word leaves the pipeline when it is
enabled again.


Spare cells
===========

Every level carries spare cells, so that a later change of function can be
made in the metal and via layers alone. The spares are grouped in modules,
which are placed in the floorplan before the placer runs, so that placement
flows around them, and which no later stage may touch.

Module
------

A module is two abutting rows of 2.97 um, 0.54 um tall, with 14 cells and
1.589 um2 of cell area. It holds one scan flop, ten logic gates, a second
buffer and two tie cells, which is what a change of a few registers with
their decode and enables needs. Release 1.4 was far larger (18 registers and
about 480 gates of two inputs, 27 a register, once its AND-OR forms are taken
apart), and no region's spares could carry such a change.

======== ================= ===== ===== ========== =========================
cell     function          drive Vt    width (um) pins
======== ================= ===== ===== ========== =========================
SDFHx1   scan flop         x1    RVT   1.350      D, SE, SI low; CLK on an
                                                  ungated ``clk`` leaf
TIELOx1  tie low           x1    RVT   0.162      drives the first row
INVx2    inverter          x2    RVT   0.216      input low
BUFx2    buffer (two)      x2    RVT   0.270      input low
NAND2x1  NAND              x1    RVT   0.324      inputs low
NOR2x1   NOR               x1    RVT   0.324      inputs low
XOR2x1   XOR               x1    RVT   0.648      inputs high
XNOR2x1  XNOR              x1    RVT   0.648      inputs high
AND2x2   AND               x2    RVT   0.324      inputs high
OR2x2    OR                x2    RVT   0.324      inputs high
AOI21x1  AND-OR-invert     x1    RVT   0.432      inputs high
OAI21x1  OR-AND-invert     x1    RVT   0.432      inputs high
TIEHIx1  tie high          x1    RVT   0.162      drives the second row
======== ================= ===== ===== ========== =========================

The first row holds the cells from SDFHx1 to NOR2x1, with both buffers, and
the second the rest. The two buffers in series give a change the delay for a
hold miss. A hold delay cell of the kit (HB2xp67, HB3xp67 or HB4xp67) was
tried in their place, and with any of them the hold repair chose other,
smaller cells: the peak took 1,611 to 1,939 hold cells against 1,137 with
none (run record *Spare cells and the Release 1.5 base*). SDFHx1 is the scan
flop that most registers use (in Release 1.4, 86% of the slice's flops, 99%
of the peak's and 85% of the top's). The other registers are SDFHx2 to
SDFHx4, the same kind at higher drive. Every spare is RVT, as most registers
are, so the spares add no SLVT cell, and the SLVT share that the floorplan
check holds to 32% with the spares counted can only fall.

Ties and flops
--------------

Every spare input is tied through a tie cell of its own module and never
straight to a rail. The first row's inputs take the tie-low cell (10 pins)
and the second row's the tie-high cell (14 pins). Every output is left
open. The cells are named ``spare_mNN_KK_KIND`` and the tie nets
``spare_mNN_lo`` and ``spare_mNN_hi``.

A change that takes a spare input cuts that pin's tie wiring, so the tie
wiring should not reach above the layers that the change's own wires need.
In Release 1.5 the router took every tie net to M3 or M4 (to M4 28 of the
slice's 62, 32 of the peak's 64 and 49 of the top's 104), and Release 1.6
had to change V3 and M4 to cut one spare flop's tie. From Release 1.7, M4 is blocked over each module and
0.5 um above and below it, so the tie wiring stays in M1 to M3. A blockage
over the module alone left one slice tie net that stepped out 0.1 um below
its module to M4, and one reaching 1 um beyond on every side came within
spacing of the wires to the SRAM pins beside the slice's strips (39
routing violations). Taking a spare input then cuts wires in M2 and M3 and
their vias, which are layers that every change's new wiring takes anyway
(the flow routes a change from M2 up).

M2 alone is not reached. The flow routes no signal wire in M1, because M1
wires broke the kit's V0.M1.AUX.3 rule beside the cells' contacts, so a tie
net can join pins in one M2 track only, and the pins of a module's row
share no M2 track. In the second row the A pin of XNOR2x1 starts at
y = 0.121 um and the B pin of XOR2x1 ends at 0.149 um, while the M2 tracks
lie at 0.117 and 0.153 um, so the net needs a second track and joins the
two through M3.

The spare flop sits on an ungated leaf of ``clk`` with D, SE and SI tied
low, its QN open, and off the scan chains. Neither of the two ways of
keeping a spare flop out of the way works here:

- With its clock tied, the flop is a register that no clock reaches, which
  the sign-off command's constrained check fails ("35 registers are clocked
  in no mode" in an early run on the slice's floorplan, run record *Spare
  cells and the Release 1.5 base*).
- On a chain, the hop into the spare's SI ends on a dont_touch cell. The
  hold repair cannot move that pin onto the net of a delay cell, so the
  base's own shift-mode hold would rest on hops that can never be padded.

The spare flops are sinks of the tree builder like every register. Hung on
the nearest leaf after the tree was built instead, they sat at the end of
long unbuffered wires, with a clock slew of up to 349 ps against 60 ps, and
the slice missed hold by 2.3 ps (run record *Spare cells and the Release 1.5
base*). The cost is clock power for the flops' clock pins and their share of
the leaves, which the run record gives apart from the spares' leakage. D is
constant, so a spare flop starts and ends no timed path, and sign-off sees a
clocked register with constant inputs. The spare flops are not scannable.
The chains, and the scan shift check through them, hold the design's own
registers only. No spare flop is on ``ring_clk``, so a change in the ring
node that needs a register takes the base layers.

A change uses a spare flop in metal only. D is cut from the tie net and
joined to the new logic, and the clock is already on a balanced leaf. To put
the flop on a chain, SE moves to the nearest ``scan_en`` net and the nearest
chain of ``clk`` is opened between two flops on the spare's own leaf. The
earlier flop's QN then drives the spare's SI, and the spare's QN drives the
later flop's SI. The chain gains one inversion, which the scan shift check
traces from the netlist. A spare flop used off the chains leaves its
register untested, and the change's record must say so.

No repair can reach a metal-only change, so its new nets (the two scan hops
included) are timed at the slow and fast corners by the change's own sign-
off. A hold miss takes the module's buffers, and a setup miss takes a spare
of higher drive or a shorter route. A change lists the spares it takes in
``SPARE_USED``, which the stage checks and the spare check read. The listed
spares must keep their place and master, and may take the change's nets,
while every other spare stays tied.

Grid and spread
---------------

Each level's modules stand on a grid fixed from its rows and macros, on a
finer grid where a late change is likeliest, and wherever the free rows
would otherwise lie beyond reach. A grid point takes the nearest slot of two
rows and 2.97 um that is free of macros and their 1 um halo, taps and
blockages. A point with no such slot within 3 um (over an SRAM or a
partition) is dropped, and a coarse point inside a dense box gives way to
the dense grid. The reach is 24 um (Manhattan distance) from any point of
the free rows, soft blockages included, to a module's box, which leaves
every cell's centre within 25 um of a module. While free rows lie beyond
reach, a module goes to the free point beyond reach that brings the most
free area within it, up to the level's module limit. Rows still beyond reach
are then blocked for placement, so no cell can stand there.

========== ================================= ============================ =======
level      grid (um)                         dense boxes (um)             modules
========== ================================= ============================ =======
fsc_slice  x 45.4, 59.4, 73.4; y 6.5 + 13.5j none                         31
fsc_peak   x 5.2 + 10.4i, y 12 + 18j         x 1.08 to 19, y 14 to 30,    32
                                             9 x 8 pitch
fsc_top    x 3.5 + 36i, y 6.5 + 108j         x 250 to 322, y 146 to 194,  52
                                             24 x 16 pitch
========== ================================= ============================ =======

- The slice's free rows are the west strip (x 1.1 to 5.8 um), the middle
  (41.5 to 83.2 um) and the east strip (102 to 106.9 um). Three columns
  across the middle and seven rows 13.5 um apart give 21 modules. The
  strips, 38 um from the middle columns, take the 10 modules that the reach
  adds, and no column of their own: with seven modules in each strip, the
  hold delay cells of the word inputs, which sit in the strips beside the
  banks' data pins, grew from 663 to 854. The reach also covers the band
  blockages above and below the SRAMs, where the tree builder places
  buffers. The slice's likeliest place of change is the history read
  control, whose registers lie at all three banks (x 2.9 to 102.7 um in
  Release 1.4). A reach of 24 um needs one module in 1,152 um2, and the
  middle's grid places one in 189 um2, so it is itself as dense as a dense
  grid.
- The peak has no macro. Its grid of 30 points, as dense as the slice's,
  covers the frame maximum's registers, which spread over the west three
  quarters of the partition. Two of its points lie in the dense box over
  the history read control in the south-west corner (its 12 registers in
  Release 1.4), whose own grid places 4, for 32 modules.
- The top's cells fill about a fifth of its free rows, which run in bands
  and channels around the partitions. The grid's three lines follow the
  south band, the channel between the partition rows and the north band,
  36 um apart along each, and 26 of their 27 points are kept. The dense box
  covers the configuration registers, the seed output register and the ring
  node. Of its 9 points, 2 lie in the peak partition, and 7 are kept. The
  reach adds 19 more, up to the limit of 52 that the area bound sets (2% of
  Release 1.4's 4,359.2 um2 of cells is 54 modules, and 52 leave room for a
  smaller cell area after layout). The free rows still beyond reach (189.2
  um2 in 345 row pieces in Release 1.5, mostly south of the peak partition,
  at the west edge and beside the keep-out) are blocked. In Release 1.7 the
  grid keeps 26 points, the dense box 5 and the reach adds 21, and 93.1 um2
  in 259 pieces are blocked.

========== ========= ========== ============== ==========
level      modules   spare area cell area,     share
                                Release 1.4
========== ========= ========== ============== ==========
fsc_slice  31        49.3 um2   3,671.6 um2    1.3%
fsc_peak   32        50.8 um2   3,958.2 um2    1.3%
fsc_top    52        82.6 um2   4,359.2 um2    1.9%
========== ========= ========== ============== ==========

The bound is 1% to 2% of the level's standard-cell area with the spares
counted. The run record gives the shares of the final layouts, the rows
that the top blocks, and how many modules lie within 25 um of each cell.
A change to the slice is made once in its master and serves all four
instances, so the slice has 31 modules for a change, not 124.

Holding the spares
------------------

The spares are placed FIRM and marked dont_touch, with their tie nets. The
flops become dont_touch once the tree has reached them, since the tree
builder cannot connect a dont_touch cell's pin. No repair, resizing, buffering,
hold cell, removal or move can then reach them, and fill goes round them.
The floorplan writes every spare cell, its place and the net of each pin to
``spares.lst``. Every later stage compares its database with that list
before it saves. It stops on a spare that is missing, moved, resized or no
longer dont_touch, on a pin that is connected to anything but its module's
tie cells or, for a flop's clock, an ungated leaf, and on a tie net that
reaches another cell or a port. The hold delay cell count and the hold cell
recovery leave the spares out. The floorplan check counts the
spares in its utilization.

The check
---------

``make spare-check`` (in ``make signoff``) reads each level's final DEF and
reports the modules and spare cells by kind, their area and share of the
level's standard-cell area, the largest distance from a standard cell (fill,
tap and decap cells aside) to its nearest module, that every spare input
is tied and every output open, and the highest metal of each level's tie
wiring. It fails on a module that differs from the
mix or from the floorplan's list, a share outside 1% to 2%, a distance over
25 um, a floating or foreign input, a spare flop's clock off an ungated
leaf, an output on a net, a tie net that reaches beyond its module, and
tie wiring above M3 or missing. ``make spare-tie-fault`` (in ``make
signoff``) shows it failing on a copy of the routed slice with one M3 wire of
a tie net moved to M4.
``make spare-check-fault`` (in ``make ci``) shows it failing on a placed
slice with a module taken out and with a spare input left floating, and
``make spare-stage-fault`` shows the stage check stopping on a moved, a
resized and a reconnected spare.


Revision in metal
=================

REVISION reads 32'h0000_0108 in Release 1.8, major number 1 in [15:8] and
minor number 8 in [7:0] (*Hydroid-FSC interface*, section Registers). The
minor number is drawn so that a later metal-only release sets it without
spare cells and in the fewest masks.

Scheme
------

- Each bit of the minor number comes from one kit tie cell that the RTL
  instantiates (``u_config_regs.u_revision.g_minor[i].g_tie.u_tie``, TIEHIx1
  for a 1 and TIELOx1 for a 0). Synthesis keeps instantiated cells, so the
  constant is not folded into the read logic, and the bit is a net of its
  own from the tie cell to its readers.
- The floorplan places the eight tie cells FIRM and dont_touch in one row
  beside the configuration registers (from x = 279.18 um, y = 183.87 um in
  Release 1.7), 0.756 um apart, and puts beside each a partner of the other
  value (``revision_partner_i``), FIRM, dont_touch and with its output open.
  Each bit's net is dont_touch, so no repair buffers it.
- M3 is blocked over each pair, so the bit's wire leaves the pair on M2 and
  climbs beside it. The two cells' output pins lie 0.162 um apart in one
  row. Of the M2 tracks over the row, TIEHIx1's pin reaches one that
  TIELOx1's does not, and the other way round (in a flipped row the tracks
  0.045 and 0.225 um above the row's edge). Those two tracks are blocked
  over each pair, so the bit's wire runs on a track that both pins reach.
  Without that, one bit of the first trial moved its M2 wire to another
  track and changed V2 and M3.
- The finish stage, after the last routing, draws each bit's M2 wire over
  both pins of its pair. On the track of the bit's VIA12 it adds an M2
  segment from one pin's bar to the other's, reaching 0.014 um past each
  bar centre, which is the half width of VIA12's M2 pad. The stage stops
  when the partner's pin takes no via on that track, or when another net,
  a supply wire or an obstruction lies on the segment or within 0.018 um of
  its sides or 0.031 um of its ends (the M2 end-to-end spacing).
- The floorplan writes each pair, its places, the bit's net and its value
  to ``revision.lst``. Every stage after the floorplan stops when a revision
  cell is missing, moved, turned, resized or no longer fixed, when a bit's
  net is not driven by exactly one cell of its pair or is driven by another
  bit's cell, and when the bits do not read the minor number (the
  floorplan's, or ``REVISION_EXPECT`` in a change). ``make
  revision-stage-fault`` (in ``make ci``) shows it stopping on a moved
  partner, a bit driven by both cells, a bit moved without a new minor
  number and two bits' nets swapped.

Setting a new minor number moves each bit that changes from its tie cell to
its partner: the pin of the one cell leaves the bit's net and the other's
joins it, and the bit's VIA12 moves from the one pin's bar to the other's
on the same track, under the drawn M2. No cell is added, removed, moved or
resized, no spare is taken and no wire changes. The via's M1 pad
(0.018 by 0.022 um) lies inside the pin's bar (0.018 um wide), and its M2
pad inside the drawn segment, so of the masks only V1 changes. The flow
routes no signal wire in M1 (section Spare cells, Ties and flops), so a pin
is reached through V1 from M2.

The move is drawn, not routed. The detailed router rips up every net whose
pins changed and routes it again from its global route, and it reaches a
pin only at one of the access points that it chose for the cell. It keeps
neither the old wire nor its track, and it connects the new pin wherever
its new path comes out. The Release 1.7 trial's bit 3 fits that: a fresh
path that reached the partner's pin on another track than the rest of the
net, with M3 blocked over the pair, could join the two tracks only through
M3 beside it. On the Release 1.8 top the router also added an M2 patch at
a reader pin 1.9 um away, and it removed the drawn segments again.

Procedure
---------

#. Change ``REVISION_MINOR`` in ``rtl/top/fsc_config_regs.v`` and the
   REVISION value of the bench (``tb/fsc_tb.sv``) as a patch to the base's
   sources. The model and the counter bench do not read REVISION.
#. ``make revision-trial REVISION_MINOR=0xNN REVISION_PATCH=PATCH`` starts
   from the base's routed top. ``scripts/revision_change.py`` reads
   ``revision.lst`` and the final DEF and writes the moves.
   ``flow/metal_eco.tcl`` makes them, each pin change with its via move,
   and runs no router. It stops when a bit's M2 does not already cover the
   new via's pad. ``scripts/metal_diff.py`` counts the cells, nets and DEF
   statements that differ from the base and fails on a statement beyond
   M1, V1 and M2 (a VIA12 is one statement on all three) or on any other
   net changed. ``scripts/gds_xor.py`` compares the two GDS files layer by
   layer and fails on a layer beyond V1 that differs, and the patched copy
   is synthesized as the reference. The target stops when the patch does
   not set the minor number that it is given, and the stage check stops
   when the bits do not read it.
#. The sign-off configuration freezes the base's cells and every layer but
   M1, V1 and M2, checks the layout, proves the netlist equal to the
   patched RTL and times it (``signoff/fsc_top_revision.toml`` holds the
   trial's). Its frozen check counts a via on every layer that it spans, so
   M1 and M2 cannot be frozen there, and the GDS comparison stands for
   them. The target runs it at its end.

The GDS comparison first compares every cell under the top, the
partitions, SRAMs, kit cells and via cells among them, by its own shapes on
each layer and by its instances. A cell that is the same in both files is
the same wherever it is placed, so only the top's own shapes and instances
that differ are looked at further. Around each of them, grown by 0.5 um,
both tops are flattened and XORed on every layer. A partition or kit cell
whose content differs fails the comparison outright. The SRAM cell is an
empty placeholder in the GDS, so only its placements are compared. ``make
revision-gds-fault`` shows the comparison failing on one M3 box planted in
a copy of the base's GDS. It reads two full GDS files of the top, which
takes minutes, so it is not part of ``make ci``.

The procedure starts from the base's routed top and counts against it. A
second metal release that follows a first one must start from the first
one's database, which the target does not yet take.

The revision cells hold no state, so the scan chains are the same before
and after a move. The bit nets are constants, so faults on the read logic
along them cannot be tested by scan, and a move changes which of them are
untestable. Static timing takes a tie output as constant, so arcs that a
value blocks before a move can be live after it, and the change's sign-off
times the whole top again. The equivalence checks match registers, so the
partners, whose outputs are open, are unmatched cells there.

A trial from 0x07 to 0x08 on the routed Release 1.7 top, not released, is in
the run record *Release 1.7 base: outlines, tie wiring and the revision
trial*. Three of the four bits moved in M1, V1 and M2 (the M1 being the
VIA12s' pads on the pins' bars). The router joined the fourth, from a
tie-low cell to its tie-high partner, on the next track through M3, so the
trial changed V2 and M3 too and fails the frozen check. Its netlist is
proved equal to the RTL that reads 0x08.

A trial from 0x08 to 0x17 on the routed Release 1.8 top, with the drawn
wires and the via moves, is in the run record *Release 1.8 revision trial:
the minor number in V1*. Its GDS differs from the base's in V1 alone, five
cuts removed and five added, and its frozen check passes. Sign-off's goals
count five cells added and five removed, where its base_layers item finds
the same cells in the same places. ``make revision-count-case`` shows that
count on two tie cells that swap one output (one added, one removed, no
change to placement or base_layers). The count is listed in the pending
list as the tool's, and the DEF comparison, which finds no cell added or
removed, stands in for it.

Engineering changes
===================

A later change of function that lies in the top alone can be made on the
signed-off top instead of a new layout of it. ``make eco``, with
``ECO_PATCH`` naming the change's patch to the RTL, model, bench and cases,
applies the patch to a copy in ``build/eco/src`` and synthesizes the changed
top there as the new reference netlist, with the same script and settings
as the base, which keep the registers' names. ``scripts/eco_patch.py``
compares that netlist with the base's final top (``build/fsc_top/final.*``)
and writes the layout commands, and ``flow/function_eco.tcl`` applies them to
the base's final database and writes the changed top to
``build/fsc_top_eco``. The partitions, their views and the port budgets stay
as they are, so a change that needs a partition pin cannot be made this way.

Patch
-----

No tool computes a functional patch, so the script finds it by simulation.
It evaluates both netlists on 16,384 random patterns at the ports, the
register outputs and the partitions' outputs, which carry the same names in
both, with ``scan_en`` held at 0. It compares the function of every register
and clock gate input, partition input and output port. Each block of 1,024
patterns draws its sources with its own probability of a one, from 1/256 to
255/256, so that wide decodes and the end values of counters switch
somewhere and cannot pass for a constant. A function that is 1 or 0 in fewer
than 16 patterns is never matched, and its logic is copied instead.

For a register input whose function changed, the script first tries to move
one or two inputs of the register's own logic cell to nets of the new
netlist. Where that fails it copies the new logic down to nets whose
function the layout already has, or has inverted, for one new inverter. New
registers are added under their synthesized names, and logic cells that then
drive nothing are swept out. Fill, tap and other cells without a signal
output are never swept. The patched netlist is evaluated again on fresh
patterns against the new one, and the script stops on any difference. Its
report (``patch.rpt``) counts the changed inputs, the new registers and
logic cells, the swept cells, the nets whose pins change, and the patch as
synthesized, which is the new registers and the logic cells whose function
the layout lacks.

Random patterns can match two functions that differ only on a rare input,
for example a decode of one address in one cycle of the handshake. The
script does not catch such a false match. The equivalence check of sign-off
does, because it proves the final netlist against the new reference register
by register. The fallback for a failed proof is to copy the logic of the
failing register input in full.

Layout
------

The fill comes out, and every cell of the base is locked. Each new cell
starts at the centre of the placed cells that it shares a net with (clock,
scan enable and nets of more than 24 pins left out) and is legalized into
the free sites nearby. Cells whose nets reach only other new cells wait
until those are placed, in up to 20 passes, and a cell on wide nets alone
goes to the centre of all that it connects.

- A new register is a scan flop. It takes the clock leaf of the nearest
  register of its own RTL module on the ungated tree of ``clk``, so its clock
  arrives within the spread of the top's registers. No clock gate is used,
  and the tree's buffers are not changed.
- The new registers of a module join the scan chain after the nearest such
  register, in order of distance, so no chain grows by more than their
  count.
- Only nets whose pins changed lose their wires. They are routed by an
  incremental global route and a detailed route, and nets with markers are
  routed again. The clock leaves and scan nets that new registers join are
  routed again in full.
- The repair on extracted wires runs with every other cell and net held
  (do-not-touch) and every old cell locked, so it can only size the new
  cells and buffer the changed nets. It routes and extracts what it changes
  before it times again.
- The fill goes back wherever no new cell stands, and new fill closes the
  remaining gaps.

``make eco`` ends with a comparison of the two DEFs
(``layout_changes.rpt``), which counts the nets and cells that changed and
the new cells' distances from the old cells they connect to. A path through
an old cell that the change loads, or through a rewired old cell, can only
be mended by the new cells and by buffers on the changed nets. Where that
does not close timing, the change needs a new layout of the top.

Sign-off of a change
--------------------

``make signoff`` signs off the base's three levels. It builds no top
changed by ``make eco`` or ``make metal`` (Release 1.6 signed off its top
changed in metal, section `How Release 1.6 was made`_), so such a change
brings its own sign-off configuration. It takes the
locked limits of ``fsc_top``, the changed RTL and bench and the new
reference netlist. Its ``[frozen]`` table starts from the base's final top
and keeps the ports, pins, pin order, outline, placement and clock tree. The
exceptions are the cells that the patch swept, for placement, and the new
registers on the leaves of the tree, for the clock tree. The patch script
writes them (``build/fsc_top_eco/frozen.toml``), and the frozen check also
fails on an exception that matches no change.

Because the run writes the exceptions that excuse it, a cell swept by
mistake would pass the frozen check. The change's goals on cells added,
moved and removed and on nets rerouted are therefore derived from the patch
report before layout, with the cells removed held to the patch's own sweep,
and the equivalence check fails on any swept cell whose function was still
needed. Sign-off counts no fill cell among these figures.

The project's own checks on a changed top are make targets of their own
(``ECO_CHECKS`` in the Makefile, on the top that ``CHANGED_TOP`` names):
the four-state, latency and counter benches on the patched copy, scan shift
through every chain, the floorplan check, flat timing and the budget check
with the unchanged partitions, and the hold delay cell count. ``make
signoff`` runs them on the Release 1.6 top.


How Release 1.4 was made
========================

Release 1.4 added CTRL.hold_weak and WEAK_HELD (*Hydroid-FSC interface*,
sections Weak seeds held back, Registers and Where requests meet) as an
engineering change on the routed Release 1.3 top. The change lay in the top
alone (configuration registers, seed output register and read multiplexer),
so the partitions, their views, the port budgets and the limits stayed
those of Release 1.3. The RTL, model, bench and cases of the change were one
patch, applied to a copy of the Release 1.3 sources. The changed top was
synthesized there as the reference netlist, the patch script compared it
with Release 1.3's final top by simulation, and the layout script placed,
routed and repaired only what changed, as described in `Engineering
changes`_.

The patch script found 83 changed register inputs, 82 of them mended by
moving inputs of their own cell, and 18 new registers (CTRL.hold_weak, the
16 bits of WEAK_HELD and the held seed pulse). The patch as synthesized came
to 329 cells, with 163 new logic cells, 73 swept cells and 427 nets whose
pins changed (181 of them new). The new netlist had 100 cells more than
Release 1.3's (13,786 against 13,686). The layout added 229 cells, 48 of them
from the repair, moved none, removed 73 and rerouted 510 nets, against goals
of at most 658, 0, 73 and 854.

The changed top passed the sign-off command in ``make signoff`` and in the
release run, with the partitions of Release 1.3. Against Release 1.3 its
release run gave:

===================================  =================  =================
figure                               Release 1.3        Release 1.4
===================================  =================  =================
setup / hold slack, top              +63.9 / +3.5 ps    +41.7 / +3.5 ps
worst setup path, top                reset              WEAK_HELD counter
                                     synchronizer
                                     input
top side of the peak's seed output   307.7 of 560 ps    480.2 of 560 ps
cell area, top                       4,339.9 um2        4,359.2 um2
hold delay cells, top                5,348              5,358
power, block (TT, workload)          165.9 mW           165.0 mW
longest top ``clk`` chain            209 flops          225 flops
===================================  =================  =================

The seed output group uses more of its budget because the send decision now
sits between the peak partition's ``seed_valid`` and the seed data
registers. The patch and the sign-off configuration of the change stay at
commit 226be34. The run records *Engineering change of Release 1.4* and
*Release 1.4* give the runs, those that failed, and what was left
unchecked.

Release 1.3 had no spare cells, so the change added cells in the base
layers, and every layer of the GDS changed. Release 1.5 is laid out again
from the same RTL with spare cells designed into every level for later
changes.


How Release 1.6 was made
========================

Release 1.7 holds this change in its RTL of record. The section stays as
the record of the first change made on the spare cells; its patch, change
list and sign-off configuration are kept at commit 3336e2e.

Release 1.6 adds REVISION at 0x1E and the sticky flag STATUS[2], weak seed
held (*Hydroid-FSC interface*, sections Registers and Changes from Release
1.5). It is made on the routed Release 1.5 top in the metal and via layers
alone, with the spare cells of section `Spare cells`_: no cell is added,
removed, moved or resized, and the partitions, their views and the port
budgets stay those of Release 1.5. The RTL, model, bench and cases of the
change are the patch ``eco/release_1_6.patch``, applied to a copy of the
Release 1.5 sources as Release 1.4's was.

Patch and gates
---------------

The changed top synthesized from the patched copy differs from the Release
1.5 top in five register inputs and one new register (``make eco-patch``
writes the patch report):

- ``u_ring_port.status[0]`` and ``status[1]`` take the code 0x00 for 0x1E,
  where they took 0x03;
- ``u_ring_port.reply_data[1]``, ``[2]`` and ``[8]`` take REVISION's ones,
  and ``reply_data[2]`` takes STATUS[2] at address 0x01;
- ``u_config_regs.weak_seen`` is the flag itself.

The patch script copies the new logic as synthesized, 25 cells of twelve
kinds (AND4, OA332, AO32 and others) that the spares do not carry. The
change is therefore written as 20 gates and one register of the spare kinds on nets of the
Release 1.5 top (``eco/release_1_6_spares.txt``). The address decode of
0x1E reuses the top's own decode of address bits 7 to 4 and the register
outputs of bits 3 to 0. Each changed register input keeps its old logic and
passes through one new gate: an AND with "not (perform and 0x1E)" for the
status code, and an OR with "respond, status 0x00 and 0x1E" (for bit 2 also
"address 0x01 and STATUS[2]") for the reply data. The flag's next state is
"not core reset and (held seed or (flag and not clear))", with the clear a
write of STATUS with data bit 2 set, as in the new netlist. It is built of
NOR gates from the held seed's true output (the inverter ``_19196_``) and
the buffered core reset, asserted high (``net2798``, the synchronizer's QN
through ``rebuffer2798``, which the configuration registers already use),
because the held seed's QN and the reset net run
through M5 beside each other at the seed output register, and taking a
branch off the QN there made the router redraw both nets' M5 patches (first
mapping, run record *Release 1.6 on the spares*).

``make metal-map`` (``scripts/spare_map.py``) places each gate on the
nearest free spare that carries its function, in a few rounds that move
each gate towards the pins and gates it meets. A NOR may take a module's
OAI21 or AOI21 with one input left on its tie-high net, an inverter an XOR
and a buffer an XNOR or AND, at a small penalty. The script then applies the
change to the Release 1.5 netlist, with the used spare flop under the new
register's name, and compares it with the synthesized netlist on 32,768
random patterns at every register, partition input and output port. It
stops on any difference, and on any cell that the change leaves without a
load, since no such cell is tied off yet.

Mapping
-------

The mapping takes 21 spare cells in five modules:

============ ========= ========================== =================================
gate         function  spare cell                 inputs
============ ========= ========================== =================================
rev_a32_n    NAND2     spare_m31_05_NAND2x1       address bits 3, 2
rev_a1a0_n   NAND2     spare_m28_05_NAND2x1       address bit 1, not bit 0
rev_a3210    NOR2      spare_m31_06_NOR2x1        rev_a32_n, rev_a1a0_n
rev_hit_n    NAND2     spare_m30_05_NAND2x1       bits 7 to 4 = 0001, rev_a3210
rev_done_n   OR2       spare_m31_10_OR2x2         not perform, rev_hit_n
status0_d    AND2      spare_m31_09_AND2x2        old input, rev_done_n
status1_d    AND2      spare_m28_09_AND2x2        old input, rev_done_n
reply_n      NAND2     spare_m49_05_NAND2x1       status 0x00, respond
rev_reply    NOR2      spare_m30_06_NOR2x1        reply_n, rev_hit_n
reply1_d     OR2       spare_m30_10_OR2x2         old input, rev_reply
reply8_d     OR2       spare_m27_10_OR2x2         old input, rev_reply
bit2_read    OAI21     spare_m31_12_OAI21x1       not address 0x01, flag (QN),
                                                  rev_hit_n
bit2_read_n  INV       spare_m31_02_INVx2         bit2_read
bit2_reply   NOR2      spare_m31_11_AOI21x1       reply_n, bit2_read_n (A2 high)
reply2_d     OR2       spare_m28_10_OR2x2         old input, bit2_reply
status_wr_n  NAND2     spare_m27_05_NAND2x1       write, address 0x01
weak_clear   NOR2      spare_m27_06_NOR2x1        status_wr_n, not data bit 2
weak_keep    NOR2      spare_m28_06_NOR2x1        weak_clear, flag (QN)
weak_hold_n  NOR2      spare_m28_11_AOI21x1       held seed, weak_keep (A2 high)
weak_seen_d  NOR2      spare_m28_12_OAI21x1       weak_hold_n, core reset
                                                  (asserted high; B high)
weak_seen    register  spare_m28_00_SDFHx1        D = weak_seen_d
============ ========= ========================== =================================

All five modules lie in the dense box over the configuration registers:
m31 and m28 beside the ring port's registers, m30 and m27 24 um west of
them and m49 at its north edge. Every input that a gate
takes moves off its module's tie net (43 pins, listed in the mapping
report), and every pin left over stays tied. No old cell loses its last
load, so the change frees no cell.

The spare flop of m28 is already a sink of ``clknet_leaf_91_clk``. It
joins the scan chain of that leaf between ``u_ring_port.access_addr[0]``
and ``access_addr[1]``, the hop whose detour through the spare is
shortest: the spare's SI takes the net that fed the later flop's SI (here
the earlier flop's QN itself), the later flop's SI takes the spare's QN,
and the spare's SE joins ``net21609``, the scan enable of its neighbours. The chain gains one flop and one inversion,
which the scan shift check traces from the netlist. The flag can therefore
be loaded and read through the chain like the registers beside it. The
gates of the change have no fault coverage figure, and the pins that stay
on a tie net (A2 of two AOI21 and B of one OAI21) leave stuck-at faults
that no pattern can show. The chain is one flop longer, and the test
patterns must be generated again for Release 1.6.

Nets, masks and timing
----------------------

The change connects 50 nets: 21 new, 15 existing nets that gain a load,
the five old register inputs and nine tie nets of the five modules. The
mapping report gives each net's estimated length and the Elmore delay of
its wire (32.3 ohm and 0.173 fF a micron, the platform's signal wire
values, 0.6 fF a pin). They total 635 um. The longest new net is
``reply_n`` (39 um, from m49 to the two gates that read it), with 6 ps of
wire delay, and every other wire is under 4 ps.

The layout keeps every wire of the base but the pieces that the change
cuts off. The router adds the new nets and a branch to
each existing net from its nearest piece, on M2 and M3 (``metal_eco_top_layer``
in the top's settings) with M1 for pin access, and trims the wire that led
to a pin that changed net. A layer that the change touches costs a mask.
The aim is M1, V1, M2, V2 and M3 for the logic. Every tie-low net of the
top reaches its module's flop through a jumper on M4 (two V3 cuts), so a
change that takes a spare flop also changes those two layers when the
router trims the jumper, which then hangs off the tie net. The plan
therefore expects seven masks: M1, V1, M2, V2, M3, V3 and M4. Leaving the
jumper as a stub on the tie net would save two masks, but it needs the
router's trim undone by hand and was not tried.

The frozen check of the change's sign-off configuration
(``signoff/fsc_top_metal.toml``, with the locked limits of ``fsc_top``)
starts from the Release 1.5 top's final layout and keeps the ports, pins,
pin order, outline, base layers (every cell in its place, fill included) and
clock tree, and every wire and via on V0 and on V4 to Pad, which the change
does not need, M5 among them. Its goals are no cell added, removed, moved
or resized, and at most 55 nets rerouted, a figure that counts the new nets
too: the 50 nets that the change connects and a margin of one in ten for
nets that the router patches where a new via lands beside them. Both trial
layouts of the change (the first mapping and this one) rerouted no net
beyond the change's own. The frozen check starts from the Release 1.5 top
rebuilt from the same commit. ``make metal`` stops before layout unless its
DEF, database and netlist carry the checksums of the Release 1.5 release
run (``eco/release_1_5_top.md5``).

No repair runs, since any repair adds or resizes cells. The estimates are
of wires only; gate delays come from the layout stage's timing on extracted
wires, which reports every register input on a new net and the spare flop's
inputs at both corners, and from the flat timing check, which gives the
same pins in both modes (``flat_timing_*_pins.rpt``). The deepest new path
has seven gates of x1 drive between the address registers and
``reply_data[2]``, against a period of 941 ps. The shortest are the two
scan hops of the spare flop, each a bare QN to SI connection on one leaf,
as the Release 1.5 hop between the same two address registers was. If sign-off finds a hold
miss, the failing net takes a module's two buffers in series, and a setup
miss takes a spare of more drive (the x2 AND, OR, inverter or buffer) or a
shorter route, in metal again.

Modules in reach
----------------

Eight modules lie within 25 um of a configuration register or a reply
register of the ring port (m26 to m32 and m49). After the change three of
them are untouched (m26, m29 and m32), and the eight hold 3 NAND2, 4 NOR2,
6 AND2, 4 OR2, 6 AOI21, 6 OAI21, 7 inverters, 16 buffers, 8 XOR2, 8 XNOR2
and 7 spare flops for the next change.

Checks
------

``make metal`` lays the change out (``flow/metal_eco.tcl`` on the Release
1.5 top's final database) and compares the two DEFs
(``scripts/metal_diff.py``): cells added, removed, resized and moved, the
supply wiring, the nets whose wiring changed and any beyond the change's
own, and the layers with added or removed wires or vias, which are the
masks that changed. The stage check runs before the database is saved with
the used spares in ``SPARE_USED``, and stops on any spare that moved or
that left its tie without being listed. ``make signoff`` signs off the
three levels of Release 1.5 and the changed top, and runs the project's
own checks on both. For the changed top they are the four-state, latency
and counter benches of the patched copy, scan shift through every chain,
flat timing with the change's pins, the budget check, the hold delay cell
count, the floorplan check, the spare check with the used spares and the
list of freed cells (empty here; the mapping script stops on a change that
frees cells, since it cannot tie them off yet), and the planted faults of
the mapping check and the DEF comparison. The change's own sign-off run
adds the bench, coverage and mutants on the patched RTL, and its
equivalence check proves the routed netlist against the resynthesized RTL
register by register. That proof, not the random patterns of the mapping,
is the gate of the change's function: the patterns reach a held seed with
WEAK_HELD at 65,535 about once in four runs. The equivalence check matches
the spare flop to ``u_config_regs.weak_seen`` without a name map, as the
first trial layout showed.
