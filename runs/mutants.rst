Mutants on the top's bench
==========================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 85% and 70% of them
(``signoff run signoff/fsc_top.toml --only mutants``, about 8 minutes on 15
cores).

First run
---------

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

Fix
---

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
of the sign-off run, and four edits of a scratch copy).

========  =================  =================
draw      before (32 taps)   after
========  =================  =================
all       20 of 30, FAIL     27 of 30 (90%)
control   17 of 20           18 of 20 (90%)
========  =================  =================

Survivors
---------

- ``respond`` stuck at 1 on the ring port's reply status: the status changes
  only when an access is performed, and the handshake allows none between
  the reply and the ring node sampling it. Not proved.
- Bit 1 of the divider's remainder stuck at 0: every power is even, and the
  fault moves a quotient only for divisors below a few thousand, which the
  pilots of the bench do not give.
- One bit of the valid map (slice 2, address 252) stuck at 0: valid windows
  reach 395 of the 1,024 bits; all of them would need about 300
  measurements.
- The peak partition's input reset register, and one ring cycle of the
  request after the reset acknowledge: a disable clears the same state one
  cycle later, and the reply is the same.

Not covered: a word lost by a second drop in the same slice and then needed
by a window. The reference model works in word time and cannot tell which
word a read drops, so no case asks for it.
