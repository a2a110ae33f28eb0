Partition clock balance
=======================

Release 1.1 signed off every level, and the project's budget check failed on
12 of the 39 partition port-group instances, the scan groups aside (worst
u_slice1's read input, 350.8 ps of its 245 ps; run record *Release 1.1*,
which counted 40: the check's log has 39 rows, 28 for the slices and 11 for
the peak partition). This record follows that
miss to its causes in the top and gives the trial layouts that fixed it, the
failing ones too.

Causes
------

Each cause was read from the top's layout of the Release 1.1 flow, rebuilt
on this machine (layout tool's timing, slow corner, ps).

1. **The partitions' registers were clocked early.** The port budgets count
   from the mean clock arrival at a partition's registers. The tree builder
   balanced each partition's clock pin by the latest register inside it:
   its report gives the clock's latency as 147.9 to 573.5 ps, which is the
   slices' pins plus the ``max_clock_tree_path`` of their timing views (up
   to 430 ps). The mean latency inside a slice is 307.5 ps, inside the peak
   partition 163.0 ps (``mean_clock_arrival`` on the final layouts with
   their extracted wires). After the tree, on placement estimates:

   ========  ===========  ==================  ======================
   instance  clock pin    registers inside    top registers beside
                          (pin + mean)        its ports (mean)
   ========  ===========  ==================  ======================
   u_slice0  162.0        469.5               547.2
   u_slice1  154.5        462.0               548.6
   u_slice2  156.2        463.7               548.8
   u_slice3  145.4        452.9               547.8
   u_peak    377.7        540.7               546.2
   ========  ===========  ==================  ======================

   So the slices' registers stood 77 to 95 ps before the top registers
   beside them. Every slice input lost that much of its budget, and every
   slice output read as a hold miss, which the repair filled with delay
   cells that then slowed its setup.

2. **The layout flow's bounds on the partition inputs did not hold the
   budgets.** The bound was ``set_max_delay -ignore_clock_latency budget``
   to each input pin. The path ends at the model's setup check there, and
   the timer takes the check's setup time off the required time. In the
   models that time is the partition's own path less its clock latency,
   -158 to +114 ps over the 3,264 bounded pins; on u_slice1's ``rd_addr[5]``
   it was -112.3 ps, so that pin's bound let the top side have 357.3 ps of
   its 245. The output groups had no bound in the flow at all.

3. **The history read registers stood at the peak partition.** The
   registers between the peak partition's read request outputs and the
   slices' read inputs were placed by the peak (at x = 258 um), since the
   flow moves a register in front of a partition output that it alone
   takes. The slices' read inputs have 245 ps, the peak's read outputs
   625 ps. u_slice1's ``rd_addr[5]`` came 155 um from its register, through
   four buffers: 305.5 ps from the register's clock.

Trials
------

Each trial is one layout of the top from placement to its final stage, on
the partitions' final views, with the own flat timing and budget check on
its result (``make flat-timing budget-check`` on a build folder of its
own). Trials A to G ran on the working tree ahead of dadf3cf and 64ccffc;
H is 64ccffc and I is 3a71701. Slack is the layout tool's after the ECO stage.

=====  ==========================================================  =============  ==========================================
trial  change                                                      ECO slack      budget check
=====  ==========================================================  =============  ==========================================
(1.1)  Release 1.1 flow                                            +59.7 / +9.3   12 over (worst u_slice1 rd in 350.8/245)
A      delay cells at the partition clock pins (``BUFx2_..._R``)   +8.2 / +8.6    2 over: u_slice1 rd in 262.2, u_slice3
                                                                                  rd in 251.8
B      A + each input bound adds its pin's setup time; registers   +6.8 / +6.9    1 over: u_slice2 cand out 704.0/695
       between partitions to the input pin they drive (77 moved)
C      B with low-threshold delay cells and a half-cell tolerance  +8.2 / +5.8    2 over: u_slice0 cand out 753.1,
                                                                                  u_slice2 cand out 719.5
D      C, but only registers whose data come straight from a       +7.2 / +9.1    1 over: u_slice0 cand out 772.0
       partition output move (27 history read registers)
E      D + a bound through every output pin                        +8.4 / +11.0   1 over: u_slice2 cand out 696.2
F      E with 20 ps kept back on every bound                       +12.2 / +9.2   1 over: u_slice2 cand out 697.7
G      E with latency counted in the bounds from the tree on       stopped        global route at -105.1 ps (u_slice2
                                                                                  rd_req), over the 80 ps limit
H      E with latency counted on extracted wires, 10 ps kept back  -12.6 / +7.8   all 39 instances within budget
I      H + a register hands over to a partition input whose        +2.6 / +6.9    all 39 instances within budget
       budget is under half its output's (the read requests)
=====  ==========================================================  =============  ==========================================

What each read showed:

- **A** (``flow/partition_clocks.tcl``): after the tree, delay cells go in
  front of each partition clock pin until the pin's arrival plus the mean
  inside meets the mean arrival at the top registers beside its ports.
  Three or four cells per slice, none for the peak. Ten of the twelve
  misses went; the two left were the read inputs, cause 3, and cause 2
  let the flow leave them.
- **B**: with the setup time in the bound, the flow saw the read inputs
  over their budget (u_slice1 ``rd_addr[5]``: -62.0 ps on estimates), and
  with the registers moved they met (worst 262.2 to 224.4 ps). The move also
  took 48 candidate registers to the peak partition's candidate inputs, and
  u_slice2's candidate outputs, behind their enable multiplexers and five
  hold delay cells, went 9.0 ps over.
- **C**: on trial B's extracted wires the slices' registers came out 7 to
  26 ps before the top registers beside them at the fast corner, and up to
  27 ps after them at the slow corner: the regular-threshold delay cells
  scale otherwise than the low-threshold tree, and the loop stopped only
  once a cell took the gap below 10 ps, which overshot by up to 15 ps.
  With cells of the tree's threshold and a stop at half the last cell's
  delay, the fast corner read 19 ps early to level and the slow corner
  3 ps early to 25 ps late. The candidate outputs of u_slice0 and u_slice2
  failed, with five hold delay cells (275 ps) after the enable multiplexer
  on u_slice0's.
- **D**: the registers behind logic (the candidate registers) keep their
  place; only the 27 history read registers whose data come straight from
  the peak partition move. u_slice0's candidate output still failed: the
  flow had no bound on outputs, so nothing held back the hold delay cells
  that the clock-tree and global-route stages put after the multiplexers.
- **E**: a bound through every output pin of the budget plus the model's
  arc. Every group but one met; u_slice2's candidate output was 1.2 ps over
  with every bound met in the flow, since the bounds left clock latency
  out.
- **F**: 20 ps kept back on every bound changed nothing there (697.7): the
  top register that captures the path was clocked 88 ps before the slice's
  launching register at the slow corner (late launch against early
  capture, derates included), which a bound without latency cannot see.
- **G**: with latency counted, the bounds are flat timing's own condition,
  but on global-route estimates the top read u_slice2's read request
  105.1 ps over, and the route stage stopped before detailed routing. In
  trial E the same input took 235.5 of its 245 ps in flat timing.
- **H**: the bounds leave latency out up to global routing and count it on
  the extracted wires of the routed repair, 10 ps kept back. Flat timing
  (both corners, both modes) passes, and the budget check passes on every
  instance; the closest are u_slice2's read input (181.9 of 245 ps),
  u_slice0's (176.6) and u_slice1's (170.7). But the flow's slack after the
  ECO read -12.6 ps on the bound of u_slice2's ``rd_req`` (flat timing put
  that input 63.1 ps inside its budget), and the routed repair, whose rounds
  that miss held back, left a clock path at -2.0 ps: ``stream_valid`` into
  g_side[3]'s stage clock gate. Flat timing read -22.2 ps on the same path,
  whose input delay counts there from the mean over the partitions'
  registers too. A release run of this flow (64ccffc) was stopped before
  its top was signed off.
- **I**: the read request registers sit behind an AND gate with the side
  reset, so the rule of trial D left them at the peak partition's outputs,
  where the output rule had put them. The output rule now hands a register
  to the one partition input that it drives where that input's budget is
  under half the output's: the four read requests and five read addresses
  (625 ps behind, 245 ps ahead); the candidate registers (480 against 695)
  and the history return registers (395 against 550) keep their places.
  Every bound and every clock path met after the ECO (+2.6 ps setup,
  +6.9 ps hold), flat timing read +19.0 ps setup and +6.9 ps hold at its
  worst (both corners, both modes), and the budget check passed on every
  instance, the closest u_peak's enable (55.6 of 130 ps) and threshold
  (74.2 of 150 ps).

Fix
---

Trial I is the flow of 3a71701: the delay cells at the partition clock pins
(``flow/partition_clocks.tcl``, ``BUFx2_ASAP7_75t_L``), the partition bounds
(``flow/partition_budgets.tcl``, ``partition_budget_margin`` 10 ps), and the
history read registers at the slices' read inputs
(``flow/partition_registers.tcl``). Trial H is the flow of 64ccffc. The budgets themselves are unchanged:
no group needed the one re-derivation from propagated-clock flat timing.

Weaknesses found on the way
---------------------------

- The top's repair inserts about 5,900 hold delay cells at the clock-tree
  stage and about 9,900 more at global route (trial H), most of them on the
  stream inputs,
  whose input delay counts from the mean arrival while their registers are
  clocked up to 56 ps later at the fast corner. On the candidate paths the
  delay cells came after the enable multiplexer, where the enable's setup
  pays for them, and on the extracted wires those paths kept 98 to 136 ps of
  hold slack. The repair is not changed here.
- The flow's reported slack after the ECO now includes its partition
  bounds, which are tighter than sign-off's constraints; a negative figure
  there can be a bound alone, and a bound that cannot be met holds back the
  routed repair's rounds for every other path, as in trial H.
- Flat timing counts a top input's delay from the mean arrival over every
  register, the partitions' included, and the top's sign-off and layout
  flow from the top's registers alone; on trial H's layout the two read
  -22.2 and -2.0 ps on one path. The own flat timing check then held the
  reports' form, not their slack, and passed that layout; since c216112 it
  fails on a negative slack too.
