First synthesis and the correlator length
=========================================

We synthesized every level at 24, 28 and 32 taps to set ``FSC_CORR_TAPS``
from counted cells, as the plan asks. Synthesis ran at the slow corner with
the LVT, RVT and SLVT libraries, registers kept by name, and the partitions
as black boxes at the top (``make synth-slice synth-peak synth-top``, with
the header edited in a scratch copy for 24 and 28).

=====  ========  ========  ========  ==============================
taps   slice     peak      top       total (4 slices, peak, top)
=====  ========  ========  ========  ==============================
24     17,132    20,826    13,051    102,405
28     19,244    21,785    13,365    112,126
32     22,017    22,367    13,669    124,104
=====  ========  ========  ========  ==============================

The total grows with the taps and stays below 125,000 over the accepted
range, so 32 taps lie nearest, 0.7% short. We set ``FSC_CORR_TAPS`` to 32.

The plan's estimates were 24,000 cells a slice, 18,000 for the peak partition
and 11,000 for the top. At 32 taps the slice is 8% below its estimate and the
peak partition and the top are 24% above. The planned sizes in the
specification are corrected to the counts. Nothing was added to reach a
size.

Registers at 32 taps are 3,053 a slice, 4,992 in the peak partition and 6,744
in the top. The peak partition needs 20 chains of 256 at least, so it got 24
(``FSC_PEAK_CHAINS``), and the top's scan port grew to 121 bits.

Not checked here: timing of the 24- and 28-tap netlists after placement,
which we did not place.
