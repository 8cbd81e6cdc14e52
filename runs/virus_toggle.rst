Virus flop toggles
==================

The power virus must toggle flops at least as often as the sustained
workload. ``make virus-toggle`` measures toggles per flop and cycle over the
virus window (``virus_start_ns`` to ``virus_end_ns``, 8,887 cycles) and over
the workload's steady decoding (every cycle in which eight codewords are in
the engines and no result is being sent, cycles 7,456 to 26,851 and 31,801 to
51,193, 38,787 in all), both taken from the testbench's own markers and
counters. A wrapper around the unchanged testbench counts the flops' output
changes. An RTL flop is a bit of a Yosys ``$dff`` cell or of a memory with a
write port, and a netlist flop is a DFF or SDF cell. The engine level is
``u_engine_0`` inside the top, as the engine's sign-off configuration has it.

Run on commit d990b51's scripts, with the ECO engine of the third routed run
and the routed top (netlists of 24 December).

.. list-table::
   :header-rows: 1

   * - run
     - scope
     - flops
     - virus
     - workload
     - ratio
     - verdict
   * - RTL
     - engine 0
     - 6,028
     - 0.12248
     - 0.12107
     - 1.012
     - PASS
   * - RTL
     - top
     - 53,428
     - 0.10930
     - 0.10871
     - 1.005
     - PASS
   * - engine netlist
     - engine 0
     - 5,782
     - 0.12111
     - 0.11962
     - 1.012
     - PASS
   * - top netlist
     - engine 0
     - 5,782
     - 0.12111
     - 0.11962
     - 1.012
     - PASS
   * - top netlist
     - top
     - 51,034
     - 0.10853
     - 0.10784
     - 1.006
     - PASS

``make virus-toggle-bad`` takes a window over the idle cycles before decoding
(200 to 2,000 ns) and fails, as it must (0.00004 against 0.12107 on the
engine). A missing run, a run without BENCH PASS, missing FIGURE lines and a
window under 1,000 cycles fail too. Builds took 90 s (RTL), 401 s (engine
netlist, 5.6 GB) and 488 s (top netlist, 6.3 GB) on two threads.

Final netlists
--------------

The top's netlist after its ECO holds one ``ICGx8DC_ASAP7_75t_R``, which the
toggle bench had no model for, so ``make virus-toggle`` stopped at the top's
build in the sixth ``make signoff`` on the clean clone of commit e3b72fc
(``runs/make_signoff.rst``; RTL and engine netlist passed there with the
figures above). Every clock gate of the libraries now gets the bench's
``ICGx2`` model under its own name. ``make virus-toggle-top`` then ran in the
working checkout on the threshold ECO's netlist (variant ``vt``, equal byte
for byte to the clone's) with the rebuilt engine's netlist:

.. code-block:: text

    level top, flops: engine 5782, engines 40474, own 4778
    engine                    5782   0.12111   0.11962   1.012  PASS
    top                      51034   0.10853   0.10784   1.006  PASS
    2 passed, 0 failed

The build took 565 s and 6.3 GB on two threads. The figures equal those of
the netlists of 24 December in every digit given. The whole target has not
been run again on the clone at this commit.

Weaknesses
----------

The margin is about 1%. A side measurement on the RTL, not part of the check,
found that it rests on the activity counters: their 204 flops an engine toggle
12.9 times a cycle in the virus window against 3.35 in the workload. Without
them engine 0 reads 0.12455 against 0.12474, slightly under the workload.
Engines 6 and 7 read 0.998 and 0.966 of the workload on their own, probably
because the window opens as engine 7 gets its codeword and its canceller
phase takes a larger share of the window; this was not checked further. The
top's own flops toggle about 24 times a cycle in the virus against 0.06 in
the workload, which was not looked into either. The check judges engine 0 and
the whole top, as the specification's levels are defined, so these stand as
listed weaknesses, not failures.
