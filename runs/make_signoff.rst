make signoff from a clean checkout
==================================

``make signoff`` was started on a fresh clone of commit 1f66b41 with an
empty ``build/``, on a machine whose cache was empty too, so every stage of
both levels was built from committed files. It stopped short of the top,
and the top was then built by its own target on the same clone.

First invocation (commit 1f66b41)
---------------------------------

The steps ran three at a time (``SIGNOFF_JOBS``). The top's chain stopped at
once, before the engine was built::

    make[1]: *** No rule to make target '.../ldpc_engine/results/asap7/ldpc_engine/base/ldpc_engine.lef', needed by '.../ldpc_top/ldpc_engine_route.lef'.

With several jobs, make looked for the engine's LEF when it planned the
top's stages, and the engine's abstract stage writes that file without
naming it as a target. With ``-k`` every step that reads only the engine ran
on. The top is now built by a make of its own once the engine's views exist
(commit 4504289).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - engine build to views (synthesis to abstract, 8 threads)
     - 80 min
     - detailed route 43 min, 20.5 GB, 0 violations
   * - four-state, RTL
     - 33 s
     - pass
   * - scan shift, engine netlist
     - 37 s
     - pass
   * - own scripts, engine
     - 225 s
     - pass: flat timing +12.7 ps setup SS, +2.6 ps hold FF; skew 55.7 / 50.9 ps; SLVT 10.21%; utilization 54.52% placed (56.41% routed)
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``
     - 1,451 s
     - SIGNOFF PASS, 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   * - whole invocation
     - 6,234 s
     - failed: the top's build did not start

The engine's figures equal the README's in every digit given (setup
+12.68 ps, hold +2.64 ps, drop 0.308% at 82.36 mW, 42,203 synthesized and
46,318 placed cells, 398,190 um of wire), and ``--record`` wrote the same
figures to ``runs/signoff.csv``. One difference: lock reads not applicable,
since the clone lay outside the project's workplace and found no locked
limits to compare with; in the working checkout it passes.

The release bars were run on the same engine beside the top's build::

    signoff run signoff/ldpc_engine.toml -j 6 --release --out build/signoff/engine_release
    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 2,262 s.

The top
-------

``make top-eco`` on the same clone built the top (``runs/ldpc_top_rebuild.rst``):
synthesis to the final report took 2 h 23 min, 1 h 40 min of it in detailed
routing. Its ECO's incremental global route had not ended after 50 minutes
on one thread, so the second ``make signoff`` that would run the top's steps
on the finished builds has not been started, and ``signoff run --release``
has not been run on the top.

Clean clone of commit 0bcaba7
-----------------------------

The top's chain now runs from synthesis through the final report, the ECO,
the ECO's route stage, two link route stages and the threshold ECO. With the
engine's 1 h 45 min, the top's 2 h 23 min to its final report and about
5 hours of stages on its routed database, the whole target takes about ten
hours on this machine, which is longer than a session. The run therefore
spans sessions: ``build/`` of the clone is a link to a cache folder, and each
stage's content stamp lets a later ``make signoff`` on the same clone go on
from the last finished stage.

A fresh clone of commit 0bcaba7 (``/work/release``, ``build/`` linked to an
empty cache folder) started ``make signoff`` at 18:28 UTC on 26 December.

.. list-table::
   :header-rows: 1

   * - invocation
     - what ran
     - how it ended
   * - first, 18:28
     - four-state on the RTL (41 s, pass); engine synthesis to global route
       in 32 minutes (synthesis 2, floorplan 2, placement 8, tree 11, global
       route 10)
     - stopped by hand at the start of the engine's detailed route, because
       the top's sign-off run of record in the working checkout needed the
       machine's memory
   * - second, 19:01, with the clone's processes at an OOM score of 500
     - four-state on the RTL (55 s, pass); the engine's route stage again
       from its global route
     - the engine's global route was killed by the kernel for memory after
       8 minutes (the top's sign-off run beside it peaked at 47.7 of 48 GB
       used, and was killed too)
   * - third, 21:17, the clone moved to commit f59200e (bench and four-state
       fixes only, so every finished stage's content stamp stands)
     - the engine's route stage again, beside a CI run, the engine's gatesim
       and the bench
     - the engine's detailed route (17.4 GB) was killed by the kernel for
       memory at 22:14; ``make signoff`` ended after 3,450 s with the build
       failed

A make of the sign-off target uses most of the machine's memory at two
points, the top's sign-off run (up to 40 GB at ``-j 8``, with its bench
builds, gate-level runs and the mutants' proof) and the top's detailed
routes (30 GB). They must not run beside each other, nor beside a second
sign-off run. The next invocation runs alone on the machine, from the
engine's route stage on.

Fourth and fifth invocations (commits 1075580 to d947bf0)
---------------------------------------------------------

The clone was moved to commit 1075580, in which the top's build and the top's
sign-off run each start only once the heavy steps beside them have ended
(``flow/signoff.mk``), and ``make signoff`` was started there at 22:51 UTC on
26 December with its processes at an OOM score of 500, alone on the machine
apart from short bench runs of the working checkout. While it ran, the clone
was moved on twice, each time before any step read the changed files: to
commit 940d66a (the bench's BIST run checks that the BIST's accesses stay out
of the activity counters; specification and notes) and to commit 37bb6ed (the
bench's long counter run, which the sign-off's list of runs does not name).
Neither touched a stage's inputs, so every content stamp stood.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four-state, RTL
     - 38 s
     - pass (15 of 15)
   * - engine global route (from the cached tree)
     - 9 min 17 s
     - 2.2 GB
   * - engine detailed route
     - 50 min 52 s
     - 0 violations, 20.7 GB at 8 threads
   * - engine final report, GDS and the views at three corners
     - about 7 min
     - done at 23:59

At 23:59 the engine's views existed, and the engine's sign-off run, its scan
shift and its own scripts had started. The invocation was then stopped (its
process group ended, one minute into those steps) and a fifth invocation was
started at once on commit d947bf0, in which the top's build starts beside the
engine's sign-off run again, so that the top's chain, the longest path of the
target, does not wait for the engine's sign-off (about 30 minutes). Every
finished stage's stamp stood, so the fifth invocation began with the engine's
sign-off steps and the top's synthesis.

.. list-table::
   :header-rows: 1

   * - step of the fifth invocation
     - time
     - result
   * - four-state, RTL
     - 55 s
     - pass (15 of 15)
   * - scan shift, engine netlist
     - 53 s
     - pass, 32 of 32 chains, 5,782 flops, longest chain 182
   * - own scripts, engine
     - 309 s
     - pass: flat timing +12.7 ps setup SS, +2.6 ps hold FF in func and
       mbist (shift +4.5 ps hold FF); skew 55.7 / 50.9 ps; SLVT 10.21%;
       utilization 54.52% placed (56.41% routed)
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``, beside the
       top's synthesis to global route
     - 1,714 s
     - SIGNOFF PASS, 28 passed (bench 15 of 15 items, gatesim 24 of 24,
       mutants, drc, lvs, IR); not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - top synthesis to the tree
     - about 20 min
     - done at 00:20

This is the engine's whole sign-off at the current bench (twelve runs with
the BIST's counter check), which had not passed since the bench gained its
twelfth run. Its 18 figures, written to ``runs/signoff.csv`` by
``--record``, equal the committed record in every digit (the file did not
change): setup +12.68 ps, hold +2.639 ps, 82.363 mW, 42,203 synthesized
cells, 398,190 um of wire, 24,629 cycles a codeword, virus window 19,481
cycles at 63.9% and 32% macro access. Lock passed (the clone lies under the
project's workplace).

The engine's release run was started on the same clone at 00:56, beside the
top's detailed route, at six threads and with its own output folder::

    signoff run signoff/ldpc_engine.toml -j 6 --release --out build/signoff/engine_release
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 2,498 s, and its record check compared the 20 figures with
``runs/signoff.csv`` and passed. Its own draw of mutants left two survivors,
16 and 22, for which the bench has since gained checks
(``runs/bench_mutants.rst``); the draw was not repeated.

The top's chain in the fifth invocation:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement and tree
     - 22 min 40 s (placement 14 min 30 s, tree 5 min)
     - from 00:00
   * - global route
     - 16 min 37 s
     - done at 00:42
   * - detailed route, 8 threads
     - 1 h 42 min 52 s, 29.3 GB
     - 30 violations, as in the working checkout's build, which the ECO stage
       clears; 68 minutes there, alone on the machine, against the engine's
       sign-off and release runs beside it here
   * - final report and GDS
     - about 13 min
     - done at 02:38; the routed netlist equals the working checkout's byte
       for byte, and the final report's counts agree (30,734 instances)
   * - ECO (incremental global route, edits, detailed route, final report)
     - 1 h 51 min
     - 12 violations after its route, as in the working checkout's build,
       which the ECO's route stage clears; the netlist equals the working
       checkout's byte for byte; done at 04:28
   * - ECO's route stage
     - started 04:28
     - stopped with the session; it runs again from the ECO's database

Sixth invocation (commit e3b72fc)
---------------------------------

The clone was moved to commit e3b72fc, whose changes since d947bf0 touch the
bench, its cases, the model's case generator and run records, and no stage's
inputs: every content stamp stood. ``make signoff
SIGNOFF_TOP_AFTER=signoff-step-engine`` was started at 04:53 UTC on 27
December with an OOM score of 500, alone on the machine. The variable makes
the top's chain wait for the engine's sign-off run, because the ECO's route
stage (28 GB) is the first step of the chain now, and the two did not fit
beside each other with certainty.

.. list-table::
   :header-rows: 1

   * - step of the sixth invocation
     - time
     - result
   * - four-state, RTL
     - 55 s
     - pass (15 of 15)
   * - scan shift, engine netlist
     - 51 s
     - pass, 32 of 32 chains
   * - own scripts, engine
     - 251 s
     - pass, the same figures as in the fifth invocation (flat timing
       +12.7 ps setup SS, +2.6 ps hold FF; skew 55.7 / 50.9 ps; SLVT
       10.21%; utilization 54.52% placed, 56.41% routed)
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``
     - 1,814 s
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``runs/signoff.csv`` did not change.
   * - top, ECO's route stage (detailed route at 12 threads, final report,
       GDS)
     - 1 h 15 min (detailed route 1 h 4 min, 27.6 GB at its peak)
     - 0 violations; the netlist equals the working checkout's byte for byte;
       done at 06:39
   * - top, first link route stage (detailed route at 12 threads, final
       report, GDS)
     - 1 h 17 min (detailed route 1 h 2 min, 29.8 GB at its peak)
     - 0 violations; the netlist equals the working checkout's byte for byte;
       done at 07:56
   * - top, second link route stage (detailed route at 12 threads, final
       report, GDS)
     - 1 h 4 min (detailed route 51 min, 29.4 GB at its peak)
     - 684, 135, 129 and 0 violations, as in the working checkout's build;
       the netlist equals the working checkout's byte for byte; done at
       09:00
   * - top, threshold ECO
     - 25 min
     - 44 swaps in each mode, flat setup -42.2 ps before and +7.1 ps after at
       SS; the netlist and the swap list equal the working checkout's byte
       for byte, and the SPEF does but for its date line; done at 09:26
   * - four-state, routed netlists of both levels
     - 199 s
     - pass (15 of 15)
   * - scan shift, top and engine netlists
     - 411 s
     - pass, 276 of 276 chains, 51,026 flops, longest chain 248
   * - hand-off views of both levels
     - 825 s
     - written; each mode's SDC read back with the same counts (28 or 29
       at the top, 24 to 26 at the engine)
   * - own scripts, top
     - 1,805 s
     - pass: flat timing +7.1 ps setup SS, +2.0 ps hold FF in func and
       mbist (shift +4.5 ps hold FF); skew 74.5 / 72.6 ps; SLVT 5.06%
   * - virus flop toggles, RTL, engine netlist, top netlists
     - 843 s
     - **failed** at the top's netlists: RTL 1.012 engine and 1.005 top,
       engine netlist 1.012, then the top's bench did not build
       (``%Error-MODMISSING: ... Cannot find file containing module:
       'ICGx8DC_ASAP7_75t_R'``)
   * - ``signoff run signoff/ldpc_top.toml -j 8 --record``
     - 4,618 s (drc 77 minutes of it, 612 sampled windows)
     - **SIGNOFF PASS**, 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record. ``runs/signoff.csv`` did not change, so its
       19 figures equal the record of commit 705d569 in every digit
   * - whole invocation
     - 22,989 s (6 h 23 min)
     - failed, with one failed step: ``virus-toggle``

The virus toggle check had last run on the netlists of 24 December
(``runs/virus_toggle.rst``), before the top's ECO. Since the ECO, the top's
netlist holds one ``ICGx8DC_ASAP7_75t_R``, and the toggle bench modelled only
the ``ICGx2_ASAP7_75t_R`` that synthesis uses. The bench's cell models now
give every clock gate of the libraries the ``ICGx2`` model under its own name
(``scripts/virus/virus.mk``), as the scan shift's models did already. The
step has to run again on the clone at that commit.

The engine's release run was repeated on the clone at commit e3b72fc, beside
the top's ECO route stage, at three threads so that the two kept to the
machine's 15 cores::

    signoff run signoff/ldpc_engine.toml -j 3 --release --out build/signoff/engine_release_e3b7
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 4,147 s, and its record check compared the 20 figures with
``runs/signoff.csv`` and passed. Its mutant draw is the same as at d947bf0.
The bench of e3b72fc catches survivors 16 and 22 of that draw now (30 of 31
over all modules caught, one equivalent). In the control draw 19 are caught,
one is equivalent, and one survives, number 104, which the earlier record
did not name: ``rtl/engine/ldpc_edge_cursor.sv:122``, the enable of the scan
cursor's candidate registers stuck at 1 (``runs/bench_mutants.rst``).

The top's sign-off run on the clean clone::

    PASS  slack        51 of 51 items passed, 440 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 4609 s
    SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant check drew the same survivors as the run of record (3, 103 and
109), and noted that it did not try them for equivalence, because its Yosys
run was ended by signal 9 (``yosys exited with -9``). Peak memory was not
logged. The check passed on its counts, as before.

So at commit e3b72fc every level reads SIGNOFF PASS in ``make signoff`` from
a clean checkout, and every project script passes but the virus toggles,
which stopped on a missing model and not on a figure. The clone was then
moved to commit 644d6dd, whose changes since e3b72fc touch the virus bench's
cell models, the mutant-proofs target and records, and ``make
virus-toggle`` was run there alone. It stopped again on the same missing
module: the clone's ``build/virus/cells.v`` was newer than the Liberty files
and the gate model, so make kept the old models. The models now depend on
the virus makefile too (commit eb08274), and on the clone at that commit
``make virus-toggle`` passed at every level in about 20 minutes:

.. list-table::
   :header-rows: 1

   * - level
     - scope
     - virus / workload
   * - RTL
     - engine 0, top
     - 1.012, 1.005
   * - engine netlist
     - engine 0
     - 1.012
   * - top netlists (threshold ECO)
     - engine 0, top
     - 1.012, 1.006 (build 571 s, 6.3 GB)

Seventh invocation (commit 85b8cba, release 1.0)
------------------------------------------------

The clone was moved from eb08274 to commit 85b8cba by a fast-forward. The
commits between touch only the README, the integration notes and this
record, so no stage's content stamp changed, and ``make signoff`` reran every
check on the builds of the sixth invocation. It was started alone on the
machine at 12:06 UTC on 27 December::

    make signoff SIGNOFF_TOP_AFTER=signoff-step-engine

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four-state, RTL
     - 47 s
     - pass
   * - scan shift, engine netlist
     - 43 s
     - pass, 32 of 32 chains
   * - own scripts, engine
     - 226 s
     - pass: flat timing +12.7 ps setup SS, +2.6 ps hold FF; skew 55.7 / 50.9
       ps; SLVT 10.21%; utilization 54.52% placed, 56.41% routed
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``
     - 1,667 s
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``runs/signoff.csv`` did not change
   * - top stages, synthesis to threshold ECO
     - none rebuilt
     - every stamp up to date (the builds of the sixth invocation)
   * - hand-off views
     - none rebuilt
     - up to date: the views written in the sixth invocation (09:26 to 09:39
       UTC), both levels, three corners, three modes
   * - four-state, both routed netlists
     - 209 s
     - pass, 15 of 15
   * - virus toggles
     - 3 s
     - pass: RTL 1.012 / 1.005, engine netlist 1.012, top netlists 1.012 /
       1.006. The step reran the comparison only: its six simulations were
       up to date from the run on this clone at eb08274, whose inputs are the
       same
   * - scan shift, top netlists
     - 442 s
     - pass, 276 of 276 chains
   * - own scripts, top
     - 1,843 s
     - pass: flat setup +7.1 ps SS, hold +2.0 ps FF in every mode; skew 74.5
       / 72.6 ps; SLVT 5.06%
   * - ``signoff run signoff/ldpc_top.toml -j 8 --record``
     - 4,339 s
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record. ``runs/signoff.csv`` did not change: setup +11.1 ps,
       hold +2.0 ps, 663.6 mW, the same 19 figures as the record of 705d569
   * - whole invocation
     - 7,852 s (2 h 11 min)
     - pass: every step passed; no failed step was listed and make ended
       without an error

The top's mutant check noted again that its Yosys run for the equivalence
of survivors 3, 103 and 109 was ended by signal 9, and passed on its counts.
Its drc check took 4,330 s of the top's run.

The engine's release run went beside the engine's and the top's light steps
of that invocation, at three threads, from 12:08 to 13:09 UTC::

    signoff run signoff/ldpc_engine.toml -j 3 --release --out build/signoff/engine_release_85b8
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 3,685 s; its record check compared 20 figures with
``runs/signoff.csv`` and passed. Its mutant draw and verdicts equal those of
e3b72fc: 30 of 31 caught over all modules (one equivalent), 19 of 21 in
control logic (one equivalent, survivor 104).

The top's release run followed alone on the machine, at eight threads,
from 14:17 to 15:16 UTC::

    signoff run signoff/ldpc_top.toml -j 8 --release --out build/signoff/top_release_85b8
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  drc          3 of 3 items passed, 3506 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 3,507 s. Its record check compared 21 figures with
``runs/signoff.csv`` and passed (setup +11.1 ps, hold +2.0 ps, 663.6 mW).
Its mutant draw gave 29 of 30 caught over all modules and 18 of 20 in
control logic, with the survivors of the run of record (3, 103 and 109);
it noted again that its Yosys run for their equivalence was ended by
signal 9. Peak memory was not logged.

Release 1.0
-----------

Release 1.0 is commit 85b8cba (local tag ``release-1.0``). On it, every
step of ``make signoff`` passed in one invocation, and ``signoff run
--release`` passed at both levels. The stages themselves were built from an
empty ``build/`` by the sixth invocation at e3b72fc, whose stage inputs equal
85b8cba's; the seventh reran every check on them. The figures that these
runs print (sign-off's figure lines and the own scripts' summaries) equal the
README's in every digit given; the drop figures and the worst slew were not
printed by them and were not compared. Its listed misses (virus access rates,
mutants 3 and 104, the engine's unused ECO stage, the 7.1 ps flat margin on
the configuration lines) stand as the README and the integration notes list
them.

Eighth invocation (commit 176ae6d, mended top RTL)
--------------------------------------------------

The machine of this run started with an empty cache, so every stage was
built again. Commit 0b91440 mends the top's RTL (a ``TABLE`` write in BIST
mode was never acknowledged) and commit e77e00c changes the top's
synthesis, so the top needs a new layout, while the engine's inputs equal
those of release 1.0.

The engine was built first in the working checkout, from an empty build
folder, with ``make engine-abstract`` at eight threads (00:03 to 02:29 UTC
on 28 December: synthesis to tree 37 minutes, route 1 h 41 min beside a
CI run and clock trials, final report and views 8 minutes). ``make signoff`` was then started on a clone of
commit 176ae6d whose ``build/`` is the same folder, at 02:34 UTC, with an
OOM score of 500. Every engine stamp held, so the engine's steps ran on that
build while the top was built from its synthesis.

.. list-table::
   :header-rows: 1

   * - step of the eighth invocation
     - time
     - result
   * - four-state, RTL
     - 64 s
     - pass (15 of 15)
   * - scan shift, engine netlist
     - 58 s
     - pass, 32 of 32 chains
   * - own scripts, engine
     - 271 s
     - pass: flat timing +12.7 ps setup SS, +2.6 ps hold FF; skew over flops
       and SRAM clock pins 79.5 ps slow, 70.8 ps fast; SLVT 10.21%;
       utilization 54.52% placed, 56.41% routed
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``
     - 2,137 s
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``runs/signoff.csv`` did not change: setup
       +12.68 ps, hold +2.639 ps, 82.363 mW, 42,203 synthesized cells, the
       bench's figures as before
   * - top synthesis
     - 1 min
     - 13,673 cells; the 32 flops of the register file's read data are
       named ``u_reg_file.read_data[N]$...``
   * - top floorplan, placement and tree
     - 24 min (placement 16 min)
     - tree and repair: setup -7.6 ps, hold +10.1 ps (release 1.0's build:
       +6.4 ps and +10.9 ps)
   * - top global route
     - 25 min
     - no overflow (9.25% of the resources used), 987,133 um; setup -19.5
       ps, hold -9.5 ps (release 1.0's build: -29.7 ps, -0.5 ps, 985,954 um)
   * - top detailed route, 12 threads
     - started 03:29
     - 13,169 violations after the first pass (release 1.0's build: 10,097),
       at 04:44, and 7,502 at 80% of the second pass at 05:19 (27.2 GB);
       not finished when this record was written, and no step
       after it has run (ECO, ECO route, link route stages, threshold ECO,
       the top's sign-off, hand-off views and the checks on its netlists)

The engine's release run went beside the top's route, at three threads,
from 03:16 UTC::

    signoff run signoff/ldpc_engine.toml -j 3 --release --out build/signoff/engine_release_1228
    PASS  mutants      2 of 2 items passed, 5600 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 5,616 s. The mutant verdicts equal release 1.0's (30 of 30 over all
modules and 19 of 20 in control logic, one equivalent in each, survivor
104), and the record check compared 20 figures with ``runs/signoff.csv`` and
passed. Peak memory was not logged.

So at commit 176ae6d the engine reads SIGNOFF PASS with and without
``--release`` and its own scripts pass, while the top of the mended RTL is
not yet routed. The chain from the top's detailed route to its sign-off
(about seven hours on this machine at release 1.0) is the next work.

Eighth invocation, continued (28 December, from 05:41 UTC)
-----------------------------------------------------------

The cache of the eighth invocation was still on the machine, so the top's
stamps through its global route held. The detailed route that had been
stopped at the end of the last session was started again from the global
route's database, on the same clone (fast-forwarded to commit 56d9325,
which changed only records and the README, no stage input), with
``make top-vt_eco`` at an OOM score of 500, so that the chain runs on from
the route to the threshold ECO stage by stage.

Sign-off's crossings check was run beside it on the netlist of the global
route's database, a look ahead of the routed netlist that sign-off judges
(the database linked as ``6_final.odb`` of a scratch variant)::

    signoff run signoff/ldpc_top.toml --only crossings -D top_variant=xing_grt -j 2 --out build/signoff/xing_grt
    PASS  crossings    10 of 10 items passed, 73 s
    SIGNOFF PARTIAL ldpc_top (not signed off): 1 passed; ...

The entry ``qualified/u_reg_file.read_data`` took 32 crossings, one for
each bit of the read data register (``u_reg_file.read_data[0]`` to
``[31]`` into ``u_reg_port.reg_rdata``), with no unlisted crossing in
``func`` or ``mbist``. The check on the routed netlist is part of the
top's sign-off run, which has not run yet.

A second look on the same netlist took the checks of the final netlist that
need no routed wires::

    signoff run signoff/ldpc_top.toml --only size,structure,rtl,equiv,gatesim,sdc,constrained,exceptions -D top_variant=xing_grt -j 4 --out build/signoff/early_grt
    PASS  size, structure, equiv, rtl
    ERROR sdc, exceptions, constrained: extraction found no routed net
    FAIL  gatesim      12 of 24 items passed, 349 s
            fail final/test=workload: fails from seed3: %Error: ldpc_layer_scheduler.sv:560:
            Assertion failed in ldpc_tb.dut.u_u_engine_5.u_decoder.u_scheduler

The three timing checks need the routed database, as expected. Gatesim
passed every run on the synthesized netlist and every run but the random
start of seed 3 on this one, where all twelve runs stopped on an assertion
of engine 5's layer scheduler in the first cycles. The cause is in the
bench's assertions, not in the netlist: an engine takes its reset through
pipeline registers without reset (the spine register, the link's reset pipe
and the engine's two input registers), so from a random start it can see a
released reset in its first cycles while its state is random, and the
scheduler's assertions, which are guarded by that reset alone, judge that
state. The RTL bench built with ``--x-initial unique`` stopped so in 11 of
24 random starts (``+test=registers``, seeds 1 to 24, at 0 to 2 ns, in
engines 0, 1, 3, 4, 5, 6 and 7). That release 1.0's netlists passed was the
draw of the seeds.

The bench now holds the RTL's assertions off (``$assertoff``) until
``rst_n`` has been asserted for the minimum reset length of the interface
document, by which the reset must have cleared its distribution into the
engines. With it, the same RTL bench passed all 24 random starts, the
project's bench passed its 13 runs, and gatesim on the global route's
netlist passed 24 of 24 (368 s). A copy of the RTL with an assertion that
fails on every cycle out of reset stopped at 63 ns from three random starts
and from the default start, so the assertions are on again once the
hold-off ends. The scheduler's assertions themselves are still guarded by
the engine's reset alone; guarding them in the RTL would change the RTL
inputs of both built levels.

The top's detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step (clone of 56d9325, ``make top-vt_eco``)
     - time
     - result
   * - detailed route, 12 threads, 9 passes
     - 05:41 to 08:56 (3 h 15 min, up to 25 GB)
     - 13,169, 5,882, 5,585, 3,392, 2,580, 2,262, 2,032, 1,835 and 1,531
       markers (release 1.0's build: 11,089 down to 30)
   * - final report and GDS
     - 9 min
     - setup -82.0 ps (TNS -229.1 ps, 7 endpoints), 6 hold endpoints,
       1,020 slew pins
   * - ECO, from 09:05
     - stopped at 09:50 in its detailed route
     - before repair setup -85.0 ps and hold -24.5 ps; after repair, with
       the stage's 70 ps model of the engine inputs, setup -108.0 ps and
       hold +5.0 ps (release 1.0's build: -37.6 ps and +5.0 ps); 1,481
       cells added, 2,937 nets to route again

Of the 2,032 markers after the seventh pass, 1,644 lie in one 20 um square
at (320, 220) um and 338 in the next but one at (360, 220) um, where the
spine crosses the central channel (shorts and end-of-line rules on M2 to
M5). In 10 um squares of the global route's database the cell density there
is 0.60 to 0.76 with 24 to 26 pins per square micrometre, the highest of
the die (the placement target is 0.45). The layout picture of the final
stage shows the spine's logic gathered at that crossing, with the top third
of the spine empty. The route did not converge, and the timing after the
ECO's repair is 70 ps worse than release 1.0's build at the same step, so
the ECO was stopped: its detailed route (about three hours) could not end
within the session, and a chain that starts from this placement is not
expected to route clean.

Two further runs were made, neither in the flow:

- the ECO route stage's marker repair (take up the nets that the markers
  name, 488 of them, and route again) on the route's database, as a trial;
  it was killed by the kernel for memory beside the ECO's own route, at 60%
  of its first pass (3,415 markers at that point);
- the top's placement with cell padding (2 sites in global placement, 1 in
  detailed placement), in a build folder of its own: detailed placement
  failed its check, since the placement improver left 22 edge spacing and
  27 padding violations. Two trials with the improver off
  (``ENABLE_DPO = 0``; padding 2 and 1, and 4 and 2) were started at 10:56
  and had not reached the global route when this record was written.

The engine's whole sign-off run was repeated at commit 0e3ef61 (the bench
with the assertion hold-off), beside the top's route::

    signoff run signoff/ldpc_engine.toml -j 4 --out build/signoff/engine_1228b
    PASS  gatesim      24 of 24 items passed, 2922 s
    PASS  mutants      2 of 2 items passed, 3650 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 3,667 s.

Placement density at the spine's crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's movable cells cover 2,578 um2 of the 32,540 um2 that the engines
leave free in the core, about 8%. Global placement packs them only as far as
its target density allows, so at 0.45 they gathered around the crossing and
left the top third of the spine empty. Cell area and signal pins (pins other
than the supplies) in 10 um squares of the databases of the first build,
counted with a short OpenROAD script outside the flow:

.. list-table::
   :header-rows: 1

   * - square (um)
     - global placement
     - detailed placement
     - clock tree and global route
   * - (320, 220)
     - 0.51, 13 pins/um2
     - 0.53, 14
     - 0.60, 15.5
   * - (330, 220)
     - 0.53, 14
     - 0.57, 15
     - 0.65, 16.8
   * - (370, 220)
     - 0.61, 11
     - 0.75, 13
     - 0.76, 13.9

The clock tree stage adds the hold buffers (144 of the 563 cells in the
square from (320, 219) to (340, 231)); the square at (370, 220) holds 336
XNOR2x2 of the collector's CRC and descrambler. Those are the squares where
the detailed router left its markers. Over the whole die, 14 squares lay
above a density of 0.5 and 9 above 10 pins/um2.

Cell padding, tried first in builds of their own and not in the flow, made
things worse: with 2 sites in global and 1 in detailed placement the
placement improver left 22 edge spacing and 27 padding violations, so
detailed placement failed; with the improver off, that padding gave setup
-930 ps after the clock tree and -261.7 ps (TNS -34,085 ps) at the global
route, and padding of 4 and 2 sites left one gcell of global route
overflow.

A lower target density spreads the cells instead, since the spine has room.
Two builds of their own from synthesis, four threads each, the same engine
views, against the first build after the clock tree:

.. list-table::
   :header-rows: 1

   * - target density
     - setup
     - hold
     - densest square
     - most pins
     - squares over 0.5 / over 10 pins/um2
   * - 0.45 (first build)
     - -7.6 ps
     - +10.1 ps
     - 0.76
     - 16.8
     - 14 / 9
   * - 0.35
     - +1.0 ps
     - +9.2 ps
     - 0.68
     - 12.1
     - 7 / 4
   * - 0.30
     - -34.8 ps
     - +11.4 ps
     - 0.67
     - 13.3
     - 8 / 6

At 0.30 the collector's XOR block stayed together at (360, 220) (0.67,
13.3 pins/um2) while the other cells moved further apart, and setup lost
35 ps, so 0.35 went into the flow.

The global route then stopped both builds on overflow, after its 30
congestion rounds: 43 gcells at 0.35 and 28 at 0.30 (setup -104.7 ps at
0.30), all of them vertical gcells over the inner east engine between y 190
and 258 um, on the outer engines' link nets (``u_link_6.g_result`` and
``u_link_7.g_result`` inputs and their ``link_drive`` nets), where the
engine leaves no vertical track. The first build had needed 26 of the 30
rounds. Two more placements were tried in builds of their own, neither in
the flow:

- a partial placement blockage over the crossing (the central channel
  between the inner engines) during global placement only, at 60% of the
  usual density, removed before legalization since the detailed placer
  takes any blockage as a hard one. It moved the clump into the spine's
  middle strip: 0.67 and 15.6 pins/um2 at (330, 200) after the clock tree,
  setup -8.5 ps; at the global route no overflow after 26 rounds, setup
  -34.7 ps, hold +2.1 ps. With the link regions narrowed as well (below),
  global placement diverged (GPL-0305).
- link regions of 8 and 10 um in place of 16 and 20 um, which widens the
  strip that the exclusive regions leave the top's own logic from 18 to 54
  um. Setup was +7.5 ps after the clock tree and -10.2 ps at the global
  route (no overflow, 30 rounds), but global placement left the register
  file's decode at 0.90 and 24.5 pins/um2 at (340, 160) and the CRC block
  at 0.83 and 16.1 at (360, 220).

Every build's global placement diverged near the end and went back to its
snapshot at an overflow of 0.10 to 0.11 (GPL-0998, GPL-0999). The top's
cells are so few that the 10% of their area left overlapping can sit in
two or three clumps, and those are the squares that the detailed router
could not clear. The busiest square after global placement held 14.5
signal pins/um2 at 0.45, 14.0 with the blockage, 24.5 with the narrow
regions and 9.0 at a target density of 0.35, so 0.35 stays in the flow,
and the global router's congestion rounds go from 30 to 100
(``flow/ldpc_top/global_route.tcl``).

With 100 rounds the global route of the 0.35 build ended without overflow
after 44 rounds (32 min), at 982,165 um, setup -33.5 ps (TNS -77.9 ps) and
hold -14.9 ps on global-route parasitics (first build: -19.5 ps and
-9.5 ps), and its detailed route started at 17:36 on twelve threads. The
placed top of that build (``make top-picture``, commit f958123):

.. image:: ldpc_top_place_density.png

The detailed route of the 0.35 build (capped at nine passes, twelve
threads, 31 GB at its peak) took 2 h 9 min and converged, against 3 h 15
min and 1,531 violations for the first build::

    pass          0      1      2      3      4      5      6      7      8
    0.35       9067   1554   1128     62     44     34     33     33     33
    0.45      13169   5882   5585   3392   2580   2262   2032   1835   1531

The 33 left (27 metal spacing, 6 shorts) all lie within 20 um of the
south edge, at the clock, reset, register and test pins, which the ECO
moves clear of the M7 straps. The flow's final report (one corner at a
time, as the flow reports it):

.. list-table::
   :header-rows: 1

   * - build
     - setup
     - hold
     - slew pins over 320 ps
     - violations
   * - 0.45 (first build)
     - -82.0 ps (TNS -229.1 ps, 7 endpoints)
     - 6 endpoints
     - 1,020
     - 1,531
   * - 0.35
     - -11.0 ps (1 endpoint)
     - -21.8 ps (24 endpoints)
     - 868
     - 33

The routed layout as the flow's final stage draws it, with the markers at
the south edge:

.. image:: ldpc_top_route_density.png

The ECO stage started on this database at 19:55. In its own timing model
(engine arcs at an early derate of 0.76, 70 ps more setup uncertainty at the
engine inputs) it read setup -67.1 ps and hold -32.3 ps before its repair and
-5.8 ps and +5.0 ps after it, with 37 hold buffers; the first build read
-108.0 ps after the same repair and release 1.0's build -37.6 ps. It added
1,446 cells, moved 36 south edge pins clear of the M7 straps and left 2,894
nets to its detailed route, which started at about 20:10. That route was
stopped at the end of the session; the ECO stage ran again from the same
routed database on 28 December from 20:58, with the same repair figures.

The ECO's detailed route (twelve threads, 31.6 GB at its peak) took 1 h 51
min and ended with **no violation** in eight passes (19,715, 926, 724, 13,
2, 1, 1, 0; release 1.0's build: 22,081 to 0 in seven). The final report
on the routed ECO (the flow's, one corner at a time):

- setup -150.0 ps (16 endpoints, TNS -644.9 ps), on the port ``out_first``:
  the ECO moves out_first's gate (``_19435_``, OR3x4) from the spine at
  (344.9, 195.6) um to beside the register of ``out_data[128]`` at (461.2,
  225.0) um, and its input from the core reset's logic (``net11155``, 71 fF
  from a BUFx12f) arrives with 623 ps of slew, 208 ps of wire delay. The
  ECO's model had left 78 nets, this one among them, to the placement
  estimate.
- hold -12.3 ps at the fast corner (7 endpoints), on ``out_data[17]`` of
  the output stage from the stage register of ``u_link_5``: the capture
  clock leaves the output stage's clock gate (ICGx8DC) on a 40.8 fF wire
  with 196 ps of slew, 66 ps of wire delay.
- 67 pins over the 320 ps slew limit (950 ps at worst), nearly all on
  repair buffers of long nets, among them the configuration lines into the
  outer engines (``u_engine_6/st_count_enable``, -61.6 ps); no capacitance
  pin. The ECO's model had counted 71 slew pins before the route.

The link route stage that follows takes up every net with a pin over 256
ps at the slow corner (``net11155`` too) and the outer engines' input links.

The ECO route stage found no marker in the ECO's route and only ran the
final report and GDS again. The first link route stage then stopped
(FLW-1118): it took up 911 nets (824 input links of the outer engines and
87 other nets over 256 ps at the slow corner, ``net11155`` among them) and
their global route on M6 and M7 ended after 3 min 31 s with **6,427 gcells
of overflow** (180,503 um), where release 1.0's build had routed its links
without overflow. The cause was not looked for in this session; the stamps
of synth to eco_route hold in the build's cache, and the chain goes on from
the link route stage.

Hold after the ECO
------------------

Flat timing on the routed ECO (``flat_timing.tcl`` loaded, a probe outside
the flow) read hold -6.0 ps in func at the fast corner on
``u_output_stage.out_data[16]`` (scan input, from
``u_collector.u_crc.word_part[26]`` through two BUFx4f) and -3.2 ps on the
data input of ``out_data[17]``; shift read +4.5 ps. The capture clock of the
output stage leaves its clock gate on a 40.8 fF wire with 196 ps of slew.
No later stage adds cells, so the threshold ECO's generator
(``flow/ldpc_top/vt_swaps.tcl``) now mends hold as well, by swapping the
top's SLVT and LVT cells on the failing data paths to their RVT twins, in
sessions at the fast corner after those at the slow corner, and a last
round at the slow corner. Its make recipe, expanded by ``make -n`` and run
on the routed ECO in place of the second link route (one thread, about
2 h 10 min for nine sessions):

.. list-table::
   :header-rows: 1

   * - sessions
     - swaps
     - setup WNS (flat)
     - hold WNS (flat)
   * - func, mbist, shift at slow
     - 82 (78 to SLVT for setup, 4 to RVT for hold)
     - -152.7 ps (``out_first``, which the link route takes up)
     - slow +2.6 ps (it was +0.8; the setup swaps alone took it to -6.3)
   * - func, mbist, shift at fast
     - 92 (10 to RVT)
     - -24.4 ps at fast
     - fast +3.9 ps (it was -7.8 after the setup swaps)
   * - func, mbist, shift at slow again
     - 92
     - -152.7 ps
     - +2.6 ps

The hold endpoints left below the 5 ps margin have no top cell that can
be swapped: at the fast corner 21 scan and macro address inputs inside the
engines (3.9 to 4.8 ps, paths of the engine alone), at the slow corner
``u_link_7.g_result[1].u_stage.out_data[72]`` (scan input, 2.6 ps). This
was a trial of the generator on the ECO's database; the stage itself runs
on the second link route's database.

The link route's overflow
-------------------------

The first link route's global route was repeated in probes outside the flow
(a copy of ``link_route.tcl`` that stops after the global route, three or
four threads, on the routed ECO of the 0.35 build). It repeats exactly, and
the overflow does not come from the 87 nets that this build adds to the
links.

.. list-table::
   :header-rows: 1

   * - nets routed globally on M6 and M7
     - overflow (gcells)
     - time
   * - 911, as in the stage (signal range M2-M7)
     - 6,427 (M6 3,724, M7 2,703, at most 10 in one gcell)
     - 4 min 25 s
   * - 890, slew floor out of reach
     - 5,726
     - 3 min 50 s
   * - 198, the nets over 256 ps alone
     - 3,898
     - 2 min 41 s
   * - 911, ``-infinite_cap``
     - none
     - 12 s
   * - 911, signal range M6-M7 as well
     - 50 (M6 4, M7 46, at most 1 in one gcell)
     - 5 min 44 s

With the signal range at M2-M7, 184 nets got M7 guides beside the pins of
the outer engines, and links whose driver stands level with its pin took
long detours (``link_drive_0_5_net``, driver at y = 286.5 um, pin at 286.2
um, 99.8 um of M7). The router's congestion file listed six gcells, each
with capacity 0 and one net, against a total of 6,427. M6 was 4.6% used.
The ECO's routed M6 across the bands, counted on its DEF in 5 um of height,
held 30 to 38 wires of these nets and at most 13 others, against 78 tracks.
So the tracks were there. The router plans its route in two dimensions on
the capacity of every layer in the signal range and then assigns layers,
and these nets may use only M6 and M7, so the plan overfilled them. With
the signal range held to M6 and M7 for this route (the other nets keep
their wires) the plan sees only those tracks, and the overflow fell to 50
gcell edges, each with no free track and one net. All 50 belong to 40
nets over the slew floor, most of them driven by the ECO's repair buffers
in the central channel, whose M6 and M7 hold 40 to 61 wires in 5 um. No
link overflowed.

The first attempt, before that cause was found, routed the nets without
the capacity model (``-infinite_cap``), which left M6 at most 8 guides in
a 0.57 um gcell in all but 248 gcells, and one column of 21 M7 guides in
the spine. Its detailed route ended its first pass after 55 minutes with
15,164 violations (3,072 M6 shorts; release 1.0's build had 3,783 after
its first pass), and its second pass stood at 9,858 after 28 minutes, where
it was stopped.

The stage now holds both layer ranges to M6 and M7 for the global route
(commit of this record) and accepts overflow only where the congestion
report accounts for all of it, each entry a single net other than a link on
an edge with no free track. The gate was run on the probes' reports. It
passes the 50 edges above and fails the stage's first report (6,427
against 6 entries), a report with one entry too few, one naming a link,
one with two nets on an edge, and a missing report.

The stage with this change ran once, in the chain of the 0.35 build after
the ECO route stage: its global route passed the gate with the 50 edges
above (FLW-1122), and the estimate after it read setup -36.9 ps at the slow
corner, hold -6.9 ps at the fast one and no slew violation, with the links'
guides covering 91,570 um2 of M6 and 4,534 um2 of M7. Its detailed route
(twelve threads, about 27 GB) stood at 761 violations at 30% of its first
pass (the capacity-free attempt's first pass ended at 15,164, release 1.0's
at 3,783) when that session ended, and no stage after it ran. The next
machine started with an empty cache, so that build is gone.

Ninth invocation (commit 4362a87)
---------------------------------

The machine started with an empty cache again. ``make signoff`` was started
on a clone of commit 4362a87, whose ``build/`` is an empty cache folder, at
15:09 UTC on 29 December, with an OOM score of 500. It builds both levels
from synthesis. A clean clone of the same commit passed ``.ci/run`` beside
it in 886 s (empty HOME; only PATH, FLOW_HOME, PYTHON_EXE and CI set).

.. list-table::
   :header-rows: 1

   * - step of the ninth invocation
     - time
     - result
   * - four-state, RTL
     - 32 s
     - pass (15 of 15)
   * - engine, synthesis to views (eight threads)
     - 66 min (detailed route 33 min, 20.4 GB at its peak)
     - the same figures as the rebuild of 28 December: tree and repair setup
       +11.3 ps, hold +14.4 ps; detailed route 18,549, 3,346, 2,715, 106, 4
       and 0 violations in six passes
   * - ``signoff run signoff/ldpc_engine.toml -j 8 --record``
     - 1,265 s
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``runs/signoff.csv`` did not change (setup
       +12.68 ps, hold +2.639 ps, 82.363 mW, 42,203 synthesized cells)
   * - scan shift, engine netlist
     - 27 s
     - pass, 32 of 32 chains
   * - own scripts, engine
     - 179 s
     - pass: flat timing +12.7 ps setup SS, +2.6 ps hold FF (shift +4.5 ps);
       skew over flops and SRAM clock pins 79.5 ps slow, 70.8 ps fast; SLVT
       10.21%; utilization 54.52% placed, 56.41% routed
   * - top, synthesis to tree (four threads)
     - 15 min
     - tree and repair: setup +1.0 ps, hold +9.2 ps, as in the second build
   * - top global route (100 rounds)
     - 27 min
     - no overflow; setup -33.5 ps, hold -14.9 ps on global-route
       parasitics, 982,165 um, as in the second build
   * - top detailed route (twelve threads), fill, final report, GDS
     - 1 h 13 min (detailed route 1 h 5 min, 30.9 GB at its peak)
     - 9,067 violations after the first pass, 33 at the end (the second
       build: 9,067 and 33, in 2 h 9 min beside other runs); final report
       setup -11.0 ps, 868 slew pins, as in the second build
   * - top ECO (repair, detailed route at twelve threads, final report,
       GDS)
     - 1 h 17 min (detailed route 51 min, 30.7 GB at its peak)
     - as in the second build: 1,446 cells added, 36 south edge pins moved;
       its own model -67.1 / -32.3 ps before and -5.8 / +5.0 ps after;
       19,715 violations after the first pass and none at the end; final
       report setup -150.0 ps (16 endpoints, TNS -644.9 ps), hold 7
       endpoints, 67 slew pins
   * - top ECO route stage
     - 5 min
     - no marker in the ECO's route (FLW-1041), report and GDS again
