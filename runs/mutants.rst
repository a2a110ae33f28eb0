Mutants on the main bench
=========================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 85% and 70% of them (26 of 30 and 14 of
20). At a release only the main bench counts, so it has to reach both bars at
every level without the slice's unit bench. The top's check is
``signoff run signoff/fsc_top.toml --only mutants`` (about 9 minutes). For the
slice we ran a copy of ``signoff/fsc_slice.toml`` without its
``[[extra_bench]]`` block, from the repository root, as
``signoff run COPY --only lock,design,bench,mutants`` (about 2 minutes).

At the top a mutant sits in one instance (``u_slice0`` say). At the slice it
sits in the module, so all four slices carry it.

Top level, first run
--------------------

On the first complete RTL (24 taps) the bench caught 22 of 30 and 15 of 20,
so the "all" draw failed::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

At 32 taps the same bench caught 20 of 30 and 17 of 20. The survivors fell in
four groups: a metric error in a slice (a popcount bit, the metric adder, a
bit of the lag maximum) is visible only through comparisons, which the bench
made only at well-separated metrics; the false-peak case never made its
history read collide with the pilot's word, so the slice's bypass was never
used; no run wrote one counter's address and checked the other counter; and
a short core reset during a write accepted either reply data.

The RTL was left as it is. The bench and the cases gained:

- tie pairs of two identical strong pilots in a frame, whose signs do not
  depend on the noise, so that their metrics are equal and the earlier must
  win; over the frames both pilots visit all 32 lag positions, at three
  metric values whose bits differ;
- pilots at exactly THRESHOLD and at exactly twice it;
- pilots on the window edge at lags 0 and 7 of every slice, and pilots of
  amplitude 1 to 30 at random fractional delays for the divider;
- a false-peak case whose header-to-pilot distance moves by one word a
  frame, so that the header's history read takes the SRAM cycle of the
  pilot's word in every slice; the seeds must still be the pilot's;
- a check at the end of every run that a write clears only its own counter,
  and a core reset sweep in which a write answered 0x00 must read back.

Each new check was seen to fail once on a wrong design (the mutated netlist
of the sign-off run, and four edits of a scratch copy). That brought the top
to 27 of 30 and 18 of 20.

Slice partition, main bench alone
---------------------------------

With the main bench alone the slice caught 25 of 30 and 15 of 20, so the
"all" draw failed::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The five survivors of the "all" draw were all in the sign metric. The tie
pairs used clean pilots, or one fixed set of inverted taps a case, and these
give the arithmetic few values:

- With four-sample chips a popcount over the first 28 taps is a multiple of
  four, so a partial count of lag 1 with bit 1 stuck at 0 changed nothing.
- The partial sum of the first five squares at lag 2 never had bit 6 set.
- The cross terms (received X against pilot Y and the reverse) stayed within
  3 of zero, so a wrong constant in the square of XY at lag 5, which adds 32
  only when bit 2 of the magnitude is set, was never reached.
- The look-ahead sign of YQ at local sample 44, read only by tap 30 of lag 7,
  was positive in every earlier pilot at lag 7.
- No word had two close lag metrics, so bit 8 of lag 6 stuck at 0 in the
  comparison with lag 7 never picked lag 7.

Two of the control survivors (100 and 107) stop the lost-word report of the
slice's read return. No case lost a word that a later window needed, because
the model could not tell which word a read drops, so the report was never
checked.

Fix
---

The RTL was left as it is. The cases gained:

- ``mixed``: 32 tie pairs on odd positions, where a pilot lies between two
  lags. A guard symbol on each side of the pilot keeps both lag metrics
  exact. Each pair has its own random inverted taps and taps taken from the
  other pilot, and its pilots are turned in carrier phase and in
  polarization by multiples of 90 degrees, which keeps the metric, so that
  every lag meets all four of each. The taps are drawn until the two lag
  metrics differ by less than 2^b, with bit b set in the larger and clear in
  the smaller (b = 5 + k in slice k).
- ``frame_edge``: 32 such pairs on even positions, with up to 12 changed
  taps.
- ``false_peak``: four pairs of frames that lose word 257 of a frame in slice
  s = 0 to 3 on purpose. A first measurement drops the word into the bypass,
  a second one in the next frame reads slice s again and loses it, and a
  pilot on that word is then withheld (SKIPPED 4, no seed for its frame).

For the last item the model now follows the history on a gapless stream cycle
by cycle: the engine's start (59 + b + a cycles per measured window, 2 per
withheld one), the write that each read meets (word n + 14 + i for read i of a
measurement taken at word n, found in simulation), the bypass of each slice
and the words lost. With the design's reads, drops and lost reports printed
from a scratch copy of the RTL, model and design agreed on every read of the
eleven gapless cases, apart from three reads of a measurement that a core
reset aborts, which the model still makes and which change nothing. The
comparison also showed the model starting closing-frame requests one word
early, because it counted the boundary word in the age. The specification says
that word does not count, and the model was corrected. No existing case
changed its outcome, and the unchanged case files came out identical apart
from their new header line.

Before the full runs, each new frame set was run on the mutated bench of the
first sign-off run (``+signoff_mutant=N``) and failed for the survivors it
was made for. Turning the tie pairs of ``boundaries`` instead was tried and
dropped: it lost a mutant at the top (a square in ``u_slice0``) that only the
unturned pairs of ``gaps`` caught.

========  ======  =================  =================
level     draw    before             after
========  ======  =================  =================
slice     all     25 of 30, FAIL     30 of 30
slice     control 15 of 20           17 of 20
top       all     27 of 30           27 of 30
top       control 17 of 20           17 of 20
========  ======  =================  =================

After the fix the slice's report reads::

   all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

With its unit bench as well, as outside a release, the slice catches 30 of 30
and 20 of 20. The top's figures are those of the current RTL with the old and
the new cases. The first run above ended at 18 of 20 in the control draw, and
with the current RTL both sets of cases give 17 of 20, the template copy gate
beside ``u_slice3`` (see below) being the one more survivor. Coverage at the
top stays at 99.72% of lines and 99.14% of branches.

Three other draws of the slice (``--seed 1``, ``2`` and ``3``), main bench
alone:

========  ==============================  ==============================
seed      before (all, control)           after (all, control)
========  ==============================  ==============================
1         25 of 30, 17 of 20              30 of 30, 19 of 20
2         25 of 30, 16 of 20              30 of 30, 17 of 20
3         25 of 30, 18 of 20              28 of 30, 20 of 20
========  ==============================  ==============================

The twelve bench runs take 2.0 s in Verilator on this machine, against 1.7 s
before, and all twelve pass in the four-state simulator.

Survivors
---------

At the slice, the three survivors of the control draw cannot be seen at the
top's ports. The slice's unit bench catches them at the slice's own outputs.

- 94, ``bypass_same`` stuck at 0 in the lost report: a read that drops a word
  into a bypass that already holds the same address (256 words older) also
  reports the old word lost. The valid-map entry of that address is then
  cleared 2 cycles before the candidate of the new word sets it again, and
  the engine checks no window during its own fetch, so no window ever sees it.
- 106, the valid pipeline not cleared by ``!run``: after a disable or a core
  reset up to five candidates still leave the slice as valid. The peak
  partition is disabled or in reset by then and clears them, and the next
  enable is a ring write, more than 70 cycles later.
- 109, ``~reset_n`` inverted in the datapath clock gate: the datapath runs
  while disabled and stops in reset. It then differs only in candidates that
  are not valid, and the top's register beside the slice loads a candidate
  only when it is valid.

The other draws leave survivors of the same kind only, in both classes: the
slice's own reset register stuck at 1 (the top's registers beside the slice
clear its enable, valid bit and read request one cycle later), the datapath
gate always enabled, a return flag not reset, and the write enable without
``run`` (one more write in the cycle after a disable, to an address that the
valid map has already dropped).

At the top:

- ``respond`` stuck at 1 on the ring port's reply status: the status changes
  only when an access is performed, and the handshake allows none between
  the reply and the ring node sampling it. Not proved.
- Bit 1 of the divider's remainder stuck at 0: every power is even, and the
  fault moves a quotient only for divisors below a few thousand, which the
  pilots of the bench do not give.
- One bit of the valid map (slice 2, address 252) stuck at 0: the measured
  windows now reach 463 of the 1,024 bits, and all of them would need
  about 300 measurements.
- The template copy gate beside ``u_slice3`` inverted: the copy then loads in
  every cycle except the one after a configuration write and stays frozen in
  reset. Slice 3 gets new templates one cycle late, long before the enable,
  and the bench writes every template again after a core reset, so it never
  correlates with stale ones. A run that enables after a core reset with the
  reset templates would catch it.
- The peak partition's input reset register, and one ring cycle of the
  request after the reset acknowledge: a disable clears the same state one
  cycle later, and the reply is the same.

Not covered: a word lost in a case with gaps. There the model only bounds
the read timing, and the generator rejects any chain of drops that could
lose a word a later window needs.
