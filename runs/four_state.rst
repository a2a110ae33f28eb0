Four-state runs after reset
===========================

``make four-state`` runs the bench's resets, disable and ring runs in the
team's four-state simulator. The bench fails a run when ``seed_valid``,
``ring_out_strobe`` or any ``scan_out`` bit is unknown once both resets have
acted. All three runs pass on the RTL at 32 taps.

To see the check fail, the reset of ``seed_valid`` was removed in a scratch
copy of ``fsc_seed_out`` (the register then only holds an unknown value)::

   BENCH FAIL t=21.6 ns: seed_valid is unknown
   BENCH FAIL t=22.6 ns: seed_valid is unknown
   ...
   BENCH FAIL 35 checks failed

Not run: the same check on the synthesized or placed netlists.
