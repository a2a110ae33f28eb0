=====================
Hydroid-FSC interface
=====================

Hydroid-FSC takes the dispersion-compensated stream on its south edge, sends
one seed per frame to timing recovery on its east edge and is programmed over
the register ring, also on its east edge. The stream, the seed and all of the
datapath run on ``clk``. The ring node runs on ``ring_clk``, which is
asynchronous to it. How the values are computed is given in the
*Hydroid-FSC specification*, and this document holds what can be observed
from outside, fully enough to verify the block from.


Top ports
=========

Budgets count from the mean clock arrival at the registers. Inputs are driven
by ``BUFx2_ASAP7_75t_R``, and each port carries the load given.

==================== ======= === ===== ========== ============== ===========
port                 width   dir edge  clock      budget         load
==================== ======= === ===== ========== ============== ===========
``stream_data``      1536    in  south clk        input 330 ps   2 fF
``stream_valid``     1       in  south clk        input 330 ps   2 fF
``seed_data``        64      out east  clk        output 470 ps  10 fF
``seed_valid``       1       out east  clk        output 470 ps  10 fF
``ring_in_data``     8       in  east  ring_clk   input 1.8 ns   5 fF
``ring_in_strobe``   1       in  east  ring_clk   input 1.8 ns   5 fF
``ring_out_data``    8       out east  ring_clk   output 1.8 ns  5 fF
``ring_out_strobe``  1       out east  ring_clk   output 1.8 ns  5 fF
``clk``              1       in  south            941 ps
``rst_n``            1       in  south            asynchronous   5 fF
``ring_clk``         1       in  east             4.0 ns
``ring_rst_n``       1       in  east             asynchronous   5 fF
``scan_en``          1       in  west  both       held (func),   5 fF
                                                  3.0 ns (shift)
``scan_in``          121     in  west  both       3.0 ns (shift) 5 fF
``scan_out``         121     out west  both       3.0 ns (shift) 5 fF
==================== ======= === ===== ========== ============== ===========

In mode ``func``, ``scan_en`` is 0 and the scan ports carry nothing. In mode
``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and the chains shift
from ``scan_in`` to ``scan_out``. Both resets must be held low for at least
three cycles of their own clock.

=================== ========================== ================
scan bits           chains                     clock
=================== ========================== ================
``[16k+15:16k]``    slice k (k = 0 to 3)       clk
``[87:64]``         peak partition             clk
``[119:88]``        top                        clk
``[120]``           top (ring node)            ring_clk
=================== ========================== ================


Stream
======

Sample s (0 is the earliest, 63 the latest) of lane L is
``stream_data[384*L + 6*s + 5 : 384*L + 6*s]``, a 6-bit two's complement
number.

==== ======= ========================
lane carries bits
==== ======= ========================
0    XI      ``stream_data[383:0]``
1    XQ      ``stream_data[767:384]``
2    YI      ``stream_data[1151:768]``
3    YQ      ``stream_data[1535:1152]``
==== ======= ========================

A word is taken at a rising edge of ``clk`` when ``stream_valid`` is 1, the
core is out of reset and the correlator is enabled. Any other word is
ignored, whatever its data. There is no backpressure, and each word taken is
processed. Frame positions and history addresses count taken words, so a gap
in ``stream_valid`` changes no result.

A write of CTRL.enable takes effect at the stream port at most 8 ``clk``
cycles after the core performs it, and always before the status byte of a 0x00
reply leaves the ring node. To make word 0 definite, ``stream_valid`` is held
low from the header of the write that sets CTRL.enable until its status byte
has been received. Word 0 is then the first word taken after it. Words taken
before a disable takes effect are processed as usual.


Seed word
=========

========= ============ ===== ================== ========================= ======================================
bits      field        width format             unit                      value
========= ============ ===== ================== ========================= ======================================
63:40     frame_pos    24    unsigned           sample                    ``T256 >> 8``
39:32     phase        8     unsigned           1/256 sample              ``T256 & 255``
31:16     freq         16    two's complement   2^-16 turn per N/2        CORDIC angle ``a mod 65536``
                                                samples
15:4      skew         12    two's complement   1/64 sample               ``S >>> 2``
3         weak         1                                                  candidate metric < 2 * THRESHOLD
2         skew range   1                                                  ``|S| > 768`` (beyond three samples)
1         Y edge       1                                                  ``d*_Y`` is -4 or +4
0         X edge       1                                                  ``d*_X`` is -4 or +4
========= ============ ===== ================== ========================= ======================================

T256, S, ``d*`` and the CORDIC angle are defined in the
*Hydroid-FSC specification*, section Measurement. The candidate metric is the
sign metric of the measured candidate. frame_pos and phase together give the
pilot position of pilot X in 1/256 sample from the start of its frame, reduced
modulo the frame, so a pilot just before word 0 reads as
``64 * FRAME_WORDS - 1`` or a little less. An edge flag leaves that pilot's
fractional part at 0.

Seed release
------------

Frames are counted in taken words from the enable, and word 0 of frame g is
taken word ``g * FRAME_WORDS``. At the start of frame g the block sends the
seed of frame g-2, if that frame has one. The start of frames 0 and 1 sends
nothing.

If word 0 of frame g is taken at rising edge k, the seed output register
loads ``seed_valid = 1`` at edge k+8 and 0 again at edge k+9, so a receiver
samples it high at edge k+9 only. ``seed_data`` changes at edge k+8 and holds
until the next seed. A frame has no seed when no candidate of it reached
THRESHOLD and settled, or when its window was withheld (counted in SKIPPED).
SEEDS counts the seeds sent. A core reset clears ``seed_valid`` and
``seed_data`` to 0, and a disable leaves ``seed_data`` as it was.

Weak seeds held back
--------------------

The DSP can withhold seeds whose weak flag (seed bit 3) is 1, because such a
seed can pull timing recovery away from lock. The choice is CTRL.hold_weak
(CTRL[1]):

- With CTRL.hold_weak = 0 (its reset value) every seed is sent as above.
- With CTRL.hold_weak = 1 a seed whose weak bit is 1 is held. It is not
  sent: ``seed_valid`` stays 0 at edge k+8 and k+9, ``seed_data`` keeps the
  last seed sent (0 if none was sent since the core reset), and SEEDS does
  not count it. WEAK_HELD counts it instead, and STATUS[2] is set. A seed
  whose weak bit is 0 is sent and counted in SEEDS as usual.
- The decision is made in the seed output register, at the edge k+8 that
  would load ``seed_valid = 1``, with CTRL.hold_weak as it stands before
  that edge. Which seed a write of CTRL.hold_weak first applies to is given
  in section Where requests meet.
- Holding a seed changes nothing else: the slot of its frame is emptied as
  for a seed sent, the frame count, the measurements and SKIPPED go on as
  before, and the next frame's seed is released at its own frame start.


Register ring
=============

Packet
------

``ring_in_strobe`` is high through all bytes of a packet and low for at least
one ``ring_clk`` cycle between packets. One byte arrives per cycle.

========= ===================================================================
byte      content
========= ===================================================================
0         header: [7:4] node id, [3:0] op (4'h1 write, 4'h2 read)
1         register address
2 to 5    write data, least significant byte first (ignored by a read)
6 to 11   gap, forwarded as received
12 to 15  reply data, least significant byte first, replaced by the node
16        reply status, replaced by the node
========= ===================================================================

Each byte is forwarded from ``ring_in_*`` to ``ring_out_*`` through an input
and an output register. A byte sampled at a ``ring_clk`` edge leaves the
output register at the next edge. ``ring_out_data`` is 0 whenever
``ring_out_strobe`` is 0. A packet whose id is
not 4'h3, or whose op is neither 1 nor 2, passes unchanged. So do bytes beyond
16. For a packet addressed to this node, bytes 0 to 11 pass unchanged and
bytes 12 to 16 carry the reply.

The access starts when byte 5 has been received, over a four-phase request
and acknowledge with the core, and the address and data are held until it
completes. If the strobe falls before byte 5 there is no access. If it falls
later, the access still happens and the rest of the reply is not sent. The
reply data is the register's value after the access, which for a write
includes any clamping, and it is 0 whenever the status is not 0x00.

===== ==================================================================
code  status
===== ==================================================================
0x00  done
0x01  core in reset, nothing changed
0x02  write ignored, protected register while CTRL.enable = 1
0x03  no register at this address (a read gives 0, a write is ignored)
0x04  no acknowledge by byte 12
===== ==================================================================

Only one access is outstanding at a time, and a later access starts only
once the previous handshake has returned to idle. After 0x04 the handshake
still completes, so a write answered 0x04 may take effect later. An access
that is still waiting for the previous handshake when the next header for
this node arrives is dropped and never performed, so a write answered 0x04 may
also never take effect. The master reads the register back in both cases.


Registers
=========

Registers are 32 bits wide and live in the core domain. Unimplemented bits
read 0 and ignore writes.

========== ================ ================================================ ============ =================
address    name             bits                                             reset        access
========== ================ ================================================ ============ =================
0x00       CTRL             [0] enable, [1] hold_weak                        0            RW
0x01       STATUS           [0] enable, [1] write ignored (sticky),          0            [0] R, [2:1] W1C
                            [2] weak seed held (sticky)
0x02       FRAME_WORDS      [15:0], see the clamps below                     1024         RW, protected
0x03       HOLDOFF_WORDS    [5:0], see the clamps below                      32           RW, protected
0x04       THRESHOLD        [12:0]                                           512          RW, protected
0x05       SKIPPED          [15:0] withheld measurements, saturating         0            R, write clears
0x06       SEEDS            [15:0] seeds sent, saturating                    0            R, write clears
0x07       WEAK_HELD        [15:0] weak seeds held, saturating               0            R, write clears
0x10       TMPL_XI          [N-1:0] template of pilot X, I                   0            RW, protected
0x11       TMPL_XQ          [N-1:0] template of pilot X, Q                   0            RW, protected
0x12       TMPL_YI          [N-1:0] template of pilot Y, I                   0            RW, protected
0x13       TMPL_YQ          [N-1:0] template of pilot Y, Q                   0            RW, protected
0x1E       REVISION         32'h0000_0108, [15:8] major 1, [7:0] minor 8     constant     R
0x1F       ID               32'h4653_4300 + N (32'h4653_4320 at N = 32)      constant     R
========== ================ ================================================ ============ =================

- A write to a protected register while CTRL.enable = 1 is ignored, sets
  STATUS[1] and is answered 0x02. CTRL (with CTRL.hold_weak) and WEAK_HELD
  are not protected. They can be written while enabled and are answered
  0x00.
- A write of CTRL stores both bits, write data [0] in CTRL.enable and [1] in
  CTRL.hold_weak. A disable or enable that keeps weak seeds held therefore
  writes 32'h2 and 32'h3, and one that writes 0 and 1 also sets
  CTRL.hold_weak to 0. A disable itself leaves CTRL.hold_weak as
  written and does not clear WEAK_HELD. A read of CTRL returns
  ``{30'b0, hold_weak, enable}``.
- Writing CTRL.enable = 0 disables the correlator and clears its state (see
  the *Hydroid-FSC specification*, section Disable). Writing 1 while it is
  already 1 leaves the correlator running, so a restart needs a 0 and then a
  1. A write of 32'h3 over 32'h1, or of 32'h1 over 32'h3, changes only
  CTRL.hold_weak, and frame counting and the measurements go on as before.
- A write stores only the bits of the field, and the clamp applies to the
  stored field. FRAME_WORDS takes write data [15:0] and stores 256 if they are
  below 256, so 32'h0001_0000 stores 256. HOLDOFF_WORDS takes [5:0] and stores
  2 if they are below 2, so 0x47 stores 7 and 64 stores 2.
- A write of any value to SKIPPED or SEEDS clears it. Both stop at 65,535.
  SKIPPED counts the windows found not valid when the engine takes a request.
  SEEDS counts a seed sent at edge k+9, one edge after the edge k+8 that
  loads ``seed_valid``. Only a core reset clears the counters, and a disable
  or enable leaves them as they are.
- WEAK_HELD counts the seeds held while CTRL.hold_weak = 1, one at edge k+9
  for a seed held at edge k+8, as SEEDS counts a seed sent. It behaves as
  SEEDS does: a write of any value clears it, it stops at 65,535, a core
  reset clears it to 0, and a disable or enable leaves it as it is. A write
  to any other address, SKIPPED and SEEDS among them, leaves it alone, and a
  write to it leaves SKIPPED and SEEDS alone.
- STATUS[1] and STATUS[2] are sticky, and a read of STATUS returns
  ``{29'b0, weak seed held, write ignored, enable}``. STATUS[2] is set at
  edge k+9 for a seed held at edge k+8, the edge at which WEAK_HELD counts
  it. It is set also when WEAK_HELD has stopped at 65,535 and when a write
  of WEAK_HELD at that edge leaves the count at 1. A read performed at edge
  k+9 or later returns it as 1 until a clear.
- A write of STATUS clears each sticky bit whose write data bit is 1, and
  leaves the other. Write data 32'h2 clears STATUS[1] alone, 32'h4 STATUS[2]
  alone and 32'h6 both. A write of WEAK_HELD leaves STATUS[2] alone. A core
  reset clears both bits, and a disable or enable leaves them as they are.
- REVISION gives the release, major number in [15:8] and minor number in
  [7:0]. It reads 32'h0000_0108 in Release 1.8, and read 32'h0000_0107 in
  Release 1.7 and 32'h0000_0106 in Release 1.6.
- A write to REVISION or ID changes nothing and is answered 0x00 with the
  register's value, also while CTRL.enable = 1.
- Template bit t = 1 stands for -1 and 0 for +1. The seed's position, skew
  and frequency assume pilots X and Y that are orthogonal in each half of
  the pilot, and a cross-correlation between them biases these fields. The
  templates and the
  configuration reach the slices and the peak partition through registers
  beside each of them and are static while enabled.
- Any other address reads 0, ignores writes and is answered 0x03.
- The core takes the read data and the status of an access at the edge that
  performs it, into the reply registers of the core's ring port, and the
  ring node reads them only after the acknowledge. A read that meets a
  count therefore returns one whole value, never a mix of two.

Changes from Release 1.3
------------------------

CTRL.hold_weak and WEAK_HELD came with Release 1.4. The registers differ
from Release 1.3 in these points only, and a driver written for Release 1.3
must note them:

- CTRL bit 1 is stored and read back. A write of 32'h3 or of all ones holds
  weak seeds back.
- Address 0x07 is WEAK_HELD, answered 0x00, where Release 1.3 answered 0x03.
- ID is unchanged, so a driver cannot tell Release 1.3 from a later release
  by ID. It can write CTRL bit 1 while disabled and read it back. From
  Release 1.6 on, REVISION tells the releases apart (Changes from Release
  1.5).

Changes from Release 1.5
------------------------

REVISION and STATUS[2] came with Release 1.6. The registers differ from
Release 1.5 in these points only:

- Address 0x1E is REVISION, answered 0x00 with 32'h0000_0106, where Release
  1.5 answered 0x03 with data 0. A driver that reads 0x03 there talks to
  Release 1.5 or earlier.
- STATUS[2] is set by a held seed and read back as bit 2 of STATUS. A driver
  written for Release 1.5 that writes all ones to STATUS to clear STATUS[1]
  now clears STATUS[2] too, and one that compares the whole of STATUS with a
  value must mask bit 2.
- ID and every other register are as in Release 1.5.

Changes from Release 1.7
------------------------

Release 1.8 changes the value of REVISION alone. It reads 32'h0000_0108
(minor number 8), where Release 1.7 read 32'h0000_0107. Every other
register and every reply are as in Release 1.7.

Changes from Release 1.6
------------------------

Release 1.7 changes the value of REVISION alone. It reads 32'h0000_0107
(minor number 7), where Release 1.6 read 32'h0000_0106. Every other
register and every reply are as in Release 1.6, so software needs no change
beyond a check of the minor number.


Resets
======

Each reset enters through a two-flop synchronizer in its own domain. The
first edge out of reset is the third rising edge of the domain's clock at
which its reset port is high. The outputs take their reset values at the
third rising edge of the domain's clock at which its reset port is low.

A core reset alone (``rst_n`` low) does the following:

- The stream stages, the slices, the frame tracker, the measurement engine,
  the result slots, the valid map, the counters and the seed output are
  cleared, with ``seed_valid`` and ``seed_data`` at 0.
- All registers return to their reset values, so the correlator stays disabled
  until CTRL.enable is written again. The stream port takes no word.
- The ring node keeps forwarding. An access addressed to it is answered 0x01
  with data 0 and changes nothing while the core reset flag is set.
- The flag stays set after ``rst_n`` rises until the ring node has
  acknowledged it. An access whose byte 5 arrives at least 10 ``ring_clk``
  cycles after ``rst_n`` falls and at least 5 after it rises completes
  normally. An access whose header arrives in the first ring cycle after
  ``rst_n`` rises therefore completes with 0x00 if the reset lasted at least
  5 ring cycles.

A ring reset alone (``ring_rst_n`` low) does the following:

- The ring node and any access in flight are cleared, and the reply is lost.
  ``ring_out_data`` and ``ring_out_strobe`` are 0 during the reset, and bytes
  arriving then are not forwarded.
- The core keeps running on its configuration. The stream and the seeds are
  not affected.
- After the reset the node discards bytes, without forwarding them, until it
  has seen the strobe low. The strobe is sampled during the reset too. Let
  edge a be the first ``ring_clk`` edge that samples ``ring_rst_n`` high. A
  header sampled at edge a+1 or later is accepted if the strobe was sampled
  low at the edge before it. Bytes sampled at edge a or earlier are
  discarded.

When both resets are applied, both outcomes hold, and the node answers 0x01
until the core reset flag has been acknowledged.


Where requests meet
===================

History read and write in one slice
   The word written in the cycle of a read is kept in one of the slice's
   three bypass entries, and a later read of its address returns it. A read
   therefore returns the word last written at that address, so every window
   of a candidate that is measured is read whole, with or without gaps in
   ``stream_valid``. An entry is reused for the third word kept after its own
   in the slice, when no window can need its word any more. The read
   return still reports a word replaced so (``rd_lost_valid``,
   ``rd_lost_addr``), and the peak partition then marks it not valid. A read
   and a write of the same address in one cycle return the old word and do
   not happen in use. The cycle rules and the number of entries are in
   the *Hydroid-FSC specification*, section Memories and the history read.

A template or configuration write while enabled
   It is ignored, sets STATUS[1] and is answered 0x02. The correlator keeps
   running on the old values. Configuration and CTRL.enable reach the
   partitions at most 8 ``clk`` cycles after the core performs the write, and
   two accesses are at least 7 ring cycles apart, so a configuration written
   while disabled is in place before a later enable takes effect.

A ring access during a core reset
   It is answered 0x01 with data 0 and changes nothing, however long the
   request has been raised, until the core reset flag has cleared.

A short core reset overlapping an access
   If the core took the request before the reset, the access took effect and
   the reset then restored the reset values. The node answers 0x00 if it saw
   the acknowledge first, and 0x01 otherwise. If the reset came first, the
   request is ignored while the flag is set, even when it is still high after
   the core leaves reset, and the node answers 0x01. A write answered 0x01
   therefore does not leave its value behind.

A ring reset with an access in flight
   The reply is lost. A write that the core had acknowledged took effect. A
   write whose request had not yet passed the core's synchronizer may or may
   not take effect, and the order is free, so the master reads the register
   back.

A ring reset in the middle of another node's packet
   The node discards the rest of that packet and does not forward it, so the
   nodes downstream see it end early. Payload bytes are not taken as a
   header. The next packet after the strobe has been low is handled normally.

A new maximum while a window is being read
   The measurement in progress goes on with the old candidate and writes the
   slot of its frame. The new candidate enters TRK with age 0 and asks for a
   measurement once it has settled. Its result then replaces the slot, or a
   withheld window empties it.

A new maximum in the cycle the engine takes TRK
   The old candidate is measured. The new one enters TRK with age 0 and
   waits for its own hold-off.

Two frames' candidates waiting for the one engine
   The closing frame's candidate (CLS) is measured first. A waiting request
   of the current frame is dropped if TRK is replaced before it starts. The
   dropped request is not counted in SKIPPED.

A seed release and a result for the same slot
   The release wins. It sends the slot as it was and empties it, and the
   result is lost. This needs a result of frame f as frame f+2 starts, which
   cannot happen with FRAME_WORDS of 256 or more.

Disable while a measurement runs
   The measurement is abandoned. It writes no result, sends no seed and does
   not count in SKIPPED. Results, history validity and the frame count start
   again from the next enable, so the first seed after it leaves at the start
   of frame 2.

A frame start close to a disable
   A seed whose frame start was taken less than 8 cycles before the disable
   took effect may or may not be sent, and the order is free.

Two requests on the status counters
   SKIPPED, SEEDS and WEAK_HELD count independently, in the same cycle if
   need be. A write that clears a counter in the cycle of an increment leaves
   it at 1, so no event is lost. A read that meets an increment returns the
   count from before or after it, and the order is free.

A CTRL.hold_weak write near a seed's release
   The core performs a register write at one ``clk`` edge, edge w, at which
   the register takes its new value. The ring node raises ``access_req`` at
   the ``ring_clk`` edge that samples byte 7 of the packet, when the previous
   handshake is idle, and w is the third ``clk`` edge after the first one
   that samples ``access_req`` high (two synchronizer flops, then the
   perform cycle). With ideal clocks w therefore lies 3 to 4 ``clk`` cycles
   (2.823 to 3.764 ns) after that ring edge. When the synchronizer's first
   flop samples the request within its aperture and resolves low, the next
   edge takes it, which adds at most the aperture to the 4 cycles. Either way
   w comes before byte 9 is sampled.

   Let word 0 of frame g be taken at edge k, so that the seed output register
   decides the seed of frame g-2 at edge k+8 with CTRL.hold_weak as it stands
   before that edge. A CTRL write performed at edge w applies to every seed
   decided at edge w+1 or later:

   ================= ====================================================
   w                 the seed decided at edge k+8
   ================= ====================================================
   k+7 or earlier    follows the new value (held if it is 1 and the seed
                     is weak, sent otherwise)
   k+8 or later      follows the old value, and the new one applies from
                     the next seed on
   ================= ====================================================

   In time, a write applies to that seed if the core performs it at least
   one ``clk`` period (0.941 ns) before the edge that loads ``seed_valid``,
   that is at most 7 cycles (6.587 ns) after edge k.

   Seen from the ring with ideal clocks, as in the testbench, the write
   applies exactly when byte 7 is sampled more than 4 ``clk`` cycles (3.764
   ns) before edge k+8. On the chip the synchronizer's aperture and the
   difference of the two clock trees' insertion delays (about 0.3 ns at the
   top, slow corner) blur that point. Because edges are whole cycles apart
   and both effects together stay well below one cycle, the master can count
   on the new value when byte 7 is sampled at least 5 cycles (4.705 ns)
   before edge k+8, and on the old value when it is sampled less than 3
   cycles (2.823 ns) before. In between, a window of 2 cycles (1.882 ns) that
   is shorter than one ring cycle, the outcome is free. A write answered
   0x00 applies to every seed whose ``seed_valid`` would rise after its
   status byte has left the node, because the core performs the write long
   before byte 12. A write answered 0x04 obeys the same rule from the edge
   at which the core performs it, if it does.

CTRL.enable and CTRL.hold_weak in one write
   A write of CTRL stores both bits at edge w. CTRL.hold_weak follows the
   rule above, and CTRL.enable follows that of a disable (A frame start close
   to a disable). The seed output register does not look at CTRL.enable, so
   a seed that the peak partition still releases after a disable is decided
   by CTRL.hold_weak as written. After a write of 32'h2 such a seed, if weak,
   is held and counted in WEAK_HELD, and after 32'h0 it is sent and counted
   in SEEDS.

A WEAK_HELD clear and a held seed
   A seed held at edge k+8 is counted at edge k+9. A write of WEAK_HELD
   performed at edge w:

   ================= ====================================================
   w                 WEAK_HELD afterwards
   ================= ====================================================
   k+8 or earlier    1: the clear comes first, then the held seed counts
   k+9               1: the clear and the count meet, and the count is
                     kept, so no held seed is lost
   k+10 or later     0: the held seed was counted before the clear
   ================= ====================================================

   The reply data of the clear is the count just after edge w: 1 when w is
   k+9 and 0 otherwise. The same cycles hold for SEEDS and a seed sent.

A STATUS[2] clear and a held seed
   A seed held at edge k+8 sets STATUS[2] at edge k+9, the edge at which
   WEAK_HELD counts it. A write of STATUS with write data bit 2 set,
   performed at edge w:

   ================= ====================================================
   w                 STATUS[2] afterwards
   ================= ====================================================
   k+8 or earlier    1: the clear comes first, then the held seed sets it
   k+9               1: the set wins over the clear, so no held seed goes
                     unseen
   k+10 or later     0: the held seed set it before the clear
   ================= ====================================================

   Bit 2 of the write's reply data is STATUS[2] just after edge w: 1 when w
   is k+9 and 0 otherwise. A read performed at edge w returns STATUS[2] as
   it stands just after w.

A write of STATUS with both sticky bits set
   Each bit is cleared by its own write data bit, in the same write or in
   two. Write data 32'h2 leaves a set STATUS[2], and 32'h4 a set STATUS[1].
   Write data bits other than 1 and 2 are ignored.

A candidate set and a lost report on one valid-map entry
   The lost report wins, and the entry ends not valid. This needs a word
   256 words old and does not happen in use.


Partition ports
===============

Each partition port is registered next to its pin inside the partition.

fsc_slice
---------

The word and read data of SRAM bank 0 (bits 0 to 127) are on the west edge
and those of bank 2 (bits 256 to 383) on the east edge. The templates,
``rd_data[255:128]`` and the other outputs are on the north edge, and
``word_data[255:128]`` and the other inputs on the south edge. The slice
input register loads all inputs at each clock edge. A word at the input
register in cycle 3 gives its candidate in cycle 8, and a read request at the
input register in cycle r+2 gives its return in cycle r+4.

====================== ========== === ===================================================
port                   width      dir meaning
====================== ========== === ===================================================
``clk``                1          in  core clock
``rst_n``              1          in  synchronous reset, active low, from the top
``enable``             1          in  CTRL.enable, clears the valid pipeline and bypass
                                      while low (history reads are still served)
``word_valid``         1          in  the word at the input is valid
``word_data``          384        in  owned samples, bit ``96*lane + 6*i + b`` is bit b
                                      of sample 16k+i
``word_lookahead``     4(N-2)     in  bit ``(N-2)*lane + i`` is the sign of sample
                                      16k+16+i
``word_addr``          8          in  history address of the word
``tmpl_xi`` to         N each     in  templates
``tmpl_yq``
``rd_req``             1          in  history read of this slice
``rd_addr``            8          in  history read address
``scan_en``            1          in  scan shift enable
``scan_in``            16         in  scan chains
``cand_valid``         1          out candidate of a valid word
``cand_metric``        13         out largest metric of the 8 lags
``cand_lag``           3          out smallest lag with that metric
``cand_addr``          8          out history address of the word
``rd_data``            384        out read word, layout of ``word_data``, 0 when not
                                      read and in reset
``rd_lost_valid``      1          out a dropped word was lost, 0 when not read
``rd_lost_addr``       8          out address of the lost word, 0 when not read
``scan_out``           16         out scan chains
====================== ========== === ===================================================

fsc_peak
--------

====================== ========== === ===================================================
port                   width      dir meaning
====================== ========== === ===================================================
``clk``                1          in  core clock
``rst_n``              1          in  synchronous reset, active low, from the top
``enable``             1          in  CTRL.enable, clears the tracker, engine, slots and
                                      valid map while low
``frame_words``        16         in  FRAME_WORDS as stored
``holdoff_words``      6          in  HOLDOFF_WORDS as stored
``threshold``          13         in  THRESHOLD
``tmpl_xi`` to         N each     in  templates
``tmpl_yq``
``cand_valid``         1          in  candidate set valid, from slice 0 (all four load
                                      together)
``cand_metric``        52         in  slice k at ``[13k+12:13k]``
``cand_lag``           12         in  slice k at ``[3k+2:3k]``
``cand_addr``          32         in  slice k at ``[8k+7:8k]``
``hist_rd_data``       384        in  OR of the four read returns
``hist_lost_valid``    1          in  OR of the four lost flags, belongs to the slice read
                                      7 cycles earlier
``hist_lost_addr``     8          in  OR of the four lost addresses
``frame_start``        1          in  pulse from the register loaded at edge k+2, when
                                      word 0 of a frame was taken at edge k
``scan_en``            1          in  scan shift enable
``scan_in``            24         in  scan chains
``rd_req``             4          out one-hot slice of a history read
``rd_addr``            8          out history read address
``seed_valid``         1          out one-cycle seed strobe
``seed_data``          64         out seed word, held until the next seed
``frame_skipped``      1          out one-cycle pulse for a withheld measurement
``scan_out``           24         out scan chains
====================== ========== === ===================================================
