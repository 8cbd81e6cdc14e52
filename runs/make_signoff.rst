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

Open
----

A single ``make signoff`` from a clean checkout through both levels, the top's
release run on it and release 1.0 are still to be done.
