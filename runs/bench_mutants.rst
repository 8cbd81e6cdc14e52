Testbench, coverage and mutants
===============================

The top-level testbench has eleven runs. On commit 9128a10 they all pass on
the RTL in 34.5 s (Verilator 5.046). Through signoff's bench check at both
levels they pass in 50 to 71 s of wall time, with the engine tested where it
stands in the top (``dut.u_engine_0`` and its seven copies).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_codeword_cycles``
     - 24,629
     - 44,000
   * - virus window
     - 19,481 cycles
     - under 20,000
   * - virus posterior access, lowest macro
     - 63.9%
     - 80% (listed miss)
   * - virus check-node access, lowest macro
     - 32%
     - 80% (listed miss)

Coverage of lines and branches passed (9 points in constant code not
counted). The mutant check passed, 894 s at eight threads, with seven
survivors in the first draw. Each was taken up with a new test or shown out of
reach:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 14
     - engine 4's loader counts a word as taken while ``ld_ready`` is low
     - caught by the new run ``+test=engines`` (engine 4 finishes one cycle
       early, 14,171 against 14,172 cycles)
   * - 3
     - bit 20 of one activity counter of engine 1 never clears
     - not caught: showing it needs about 2.7 million check-node cycles,
       far beyond the 40 s run budget
   * - 25
     - test enable inverted on one load stage's clock gate
     - not observable: the stage is never asked to hold a word while the
       next one waits (0 such cycles in 55,279 words over all runs)
   * - 96
     - bit 0 of the BIST down-count address stuck at 0 in engine 3
     - not observable: fault-free memories pass either way and
       ``mbist_done`` is the AND of all engines, so the early finish is
       hidden. A fault in an odd word of engine 3 would be missed by the
       mutant BIST, which the bench cannot plant from the ports
   * - 100
     - the canceller's column counter passes 71 after the last column
     - not observable: every use of the counter is gated once the canceller
       stops (read from the RTL, not proved)
   * - 105
     - dispatch allowed in BIST mode
     - not observable: the input pin stage is held in BIST mode, and
       changing ``mbist_en`` outside reset is undefined
   * - 108
     - one check-node conflict term of the state read-ahead inverted
     - not observable in simulation: the condition never arose in 33,237
       state reads over all runs (simulation evidence, not a proof)

Weaknesses that stay listed: the bench does not plant memory faults, so BIST
is judged on fault-free memories only, and the check-node write conflict
between slices k-2 and k is covered by an RTL assertion that never fired
because the schedule never produced the condition.

On commit 5f9a5a6 (BIST command registered beside each SRAM, ``in_`` pin
stage without its clock gate) bench, coverage and mutants passed again in
a clean clone. The draw left four survivors, each of a kind listed above:
an activity counter bit that never clears (as 3), bit 0 of the BIST
down-count address in engine 3 (as 96), the canceller's ``column_last``
stuck at 0 (as 100, read from the RTL, not proved) and dispatch allowed in
BIST mode (as 105). No new test was written for them.
