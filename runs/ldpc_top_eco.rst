ldpc_top: the build of commit cd3442b and its ECO
=================================================

The top build with the channel rows 1.35 um from the engines and the clock
tree's nets named apart from their cells (commit cd3442b) was continued in
the working checkout's cache from its global route (no overflow, setup
-19.0 ps, hold +2.2 ps; ``runs/ldpc_top_rebuild.rst``). The engine views are
those of the rebuild (``runs/ldpc_engine_rebuild.rst``). Thread counts are
the Makefiles' (top 4, detailed route and ECO 12).

Route stage
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - detailed route, 12 threads, 8 passes
     - 68.6 min, 29.7 GB
     - 11,089, 3,538, 3,030, 398, 233, 64, 63, 63, 30 violations
   * - final report and GDS
     - 6 min
     - setup -45.2 ps (12 endpoints), TNS -304.5 ps, hold -6.3 ps (1 endpoint), 1,212 slew pins, no capacitance pin; no antenna violation

29 of the 30 markers lie on M7 at the south edge, between the supply straps
and the pins of ``scan_out`` (25), ``reg_rdata[19]``, ``reg_wdata[7]`` and
one more (25 spacing, 5 shorts), the pins that the ECO moves. The last is an
M3 spacing marker between a link net of ``u_link_7`` and VSS at (358.9,
221.4) um. The worst setup path ran from ``u_output_stage.out_data[128]``
to the port ``out_first``.

The ECO's incremental global route
----------------------------------

On the top of commit 1f66b41 the ECO's ``global_route -end_incremental``
had run for 52 minutes (and 24 with ``-allow_congestion`` and 5 rounds)
without an end. Probes on that database, each from the ECO's own script
stopped ahead of the detailed route (``ECO_STOP_BEFORE_ROUTE``), one thread:

.. list-table::
   :header-rows: 1

   * - setting
     - time
     - result
   * - as in the flow (25% reserve)
     - stopped after 10 min
     - in ``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes`` (three stack samples), with no output
   * - 25% reserve, ``-allow_congestion -congestion_iterations 1``
     - 6 s
     - 383 gcells of overflow, 361 of them on M7
   * - ``-infinite_cap``
     - 2 s
     - no overflow, but 13,325 guides of 167 nets run through the engines below M6
   * - no reserve (adjustment 0 on M2 to M7)
     - 293 s
     - 1,110 nets, no overflow, no guide through an engine below M6

The moved south-edge pins sit on M7 between the straps, where the 25%
reserve leaves their gcells no M7 capacity. The ECO then counted the tracks
at full capacity for its incremental route (commit 30a68dd), and on this
build the first ECO's 817 nets routed without overflow in about 5 minutes.
The second ECO left 1,517 nets to it; at full capacity its maze rounds ran
20 minutes, and capped at one round (``-allow_congestion
-congestion_iterations 1``) another 15, without an end, each time in
``FastRouteCore::mazeRouteMSMD``. The cause was not found. Since the
detailed route takes up every net again in any case (below), the ECO now
routes every net globally with the global-route stage's settings (commit
c4ed1a0): 13 rounds, 3.5 minutes on the second ECO.

First ECO (commit c328e9d)
--------------------------

Repair on the route stage's SPEF: 418 buffers for 393 slew nets, setup
repair of 10 endpoints, 1 hold buffer. The out_ stage's clock gate drove the
first buffer of its branch (21 fF of wire) with 174 ps of slew as an ICGx2,
so the out_ stage launched 35 ps after the register from which the output
budget is measured. A timing trial on the route stage's database with its
SPEF read ``out_first`` at -45.2 ps as built, -9.1 ps with an ICGx4 and
+2.7 ps with an ICGx8DC, the other ports unchanged (``out_valid`` +6.4 ps,
``in_ready`` +91.2 ps). The ECO resizes that gate to ICGx8DC ahead of
repair. Before the route: setup +2.7 ps, hold +5.2 ps, no slew or
capacitance pin. 32 south-edge pins moved clear of the straps and the 307
sliver vias were removed.

The detailed route took up every net, not only the 864 touched ones: track
assignment took all wires and its first pass left 13,910 markers. It ran 6
passes in 63 minutes (13,910, 749, 544, 11, 2, 2, 0) and ended with **no
violation**; no antenna violation. Final report: setup **-37.2 ps** (3
endpoints, TNS -74.6 ps), hold +0.4 ps, 91 slew pins (worst 445 ps at
``place14236/A``), no capacitance pin.

The setup miss is the path from ``u_link_7.u_table.q[7]`` into
``u_engine_7``. Repair had upsized its link driver ``link_drive_7_823``
(BUFx6f, 64 fF), and the ECO set it back, since it held the link drivers at
their size. The slew pins are repaired nets whose wires the route laid
again longer than the estimate (up to 39% over the limit).

Second ECO (commit 7cf18d5)
---------------------------

The link drivers are free to be resized, slew is repaired 30% under the
limit and setup to a margin of 20 ps. Repair: 841 buffers in 662 nets, 17
cells resized, 2 hold buffers; the setup margin was not reached
(RSZ-0062). Before the route: setup +3.5 ps, hold +5.2 ps, no slew pin;
844 cells added, 1,609 nets to route again.

The incremental global route of those nets did not end (above), and the
run was stopped twice; the third run (commit c4ed1a0) routed every net
globally in 3.5 minutes (13 rounds). The detailed route's first pass left
22,081 markers (13,910 in the first ECO); it ran 7 passes in about 80
minutes (22,081, 1,186, 815, 35, 13, 13, 0) and
ended with **no violation**; no antenna violation. Final report: setup
**-20.1 ps** on one endpoint, the port ``out_first`` from
``u_output_stage.out_data[128]`` (it passed in the first ECO), hold
+1.1 ps, **no slew or capacitance pin**. The link path of the first ECO
meets setup.

Picture of this database: ``runs/ldpc_top_routed.png`` (from its GDS,
without M8 and M9).

Own scripts on the first ECO
----------------------------

Run on the first ECO's database and netlists (``TOP_VARIANT=eco1``, a copy
of that ECO's results):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew across the hierarchy (``own-skew LEVEL=top``, extracted, engines' insertion from their views)
     - **pass**: core_clk 74.1 ps at SS (485.3 to 559.5 ps over 4,696 flops), 74.4 ps at FF; reg_clk 6.4 and 6.6 ps; limit 100 ps
   * - flat timing (``own-flat LEVEL=top``, both netlists, each engine copy's SPEF)
     - **fail**: func SS setup -160.7 ps (TNS -1,298 ps), hold -16.0 ps; func FF setup +155.5 ps, hold -7.3 ps (TNS -229 ps)
   * - utilization
     - 80.03% of the core taken by cells and engines (79.81% placed); the top has no target
   * - scan shift of every chain (``make scan-sim SCAN_TOP=ldpc_top``, both netlists, Icarus)
     - **pass**: 276 of 276 chains, 51,026 flops, longest chain 248 (34 minutes beside the route)
   * - four-state on the netlists (``make fourstate-netlist``)
     - **fail**, 13 passed, 2 failed: ``scan_out`` unknown after reset on 7 of the top's 20 chains (265, 266 and 269 to 273); every engine chain known, every control output known

The check of the netlists had not run before: the bench's own ICG model
clashed with the platform's cell models, and Icarus stopped on the second
definition. The target now leaves the bench's model out (commit 39b7dbb).

The flat setup miss is the same path as the flow's, from
``u_link_7.u_table.q[7]`` into ``u_engine_7``'s ``cfg_data_pin[4]``: the
link driver (BUFx6f) drives 64 fF of link wire, and the arc from its output
through the engine's first buffer (``hold11993``, BUFx2) takes 330 ps in the
flat netlist, followed by five more hold and input buffers of the engine
(135 ps). The flow's timing on the engine's view read the same path at
-37.2 ps, 123 ps less than flat timing. In the engine's slow view the
input checks are scalars (``cfg_data[4]``: setup -7.7 ps rise, +0.4 ps
fall; hold 40.4 ps), written from an SDC with no driving cell, so the slew
that the link wire brings to the pin never reaches them, while flat timing
carries it through the engine's first buffers. That is the likely cause of
the gap; it was not measured apart from the engine's own wire. A view whose
input checks follow the slew, or an input slew in the view's SDC with the
same limit on the engine's pins in the top's SDC, would close the gap; both
need the engine's views and the top to be built again. The
flat hold miss at SS runs from ``u_engine_5/u_output.res_data[95]`` into
the link stage ``u_link_5.g_result[0]``.

Sign-off runs
-------------

First ECO, whole run (``-D top_variant=eco1``, ``-j 4`` beside the second
ECO, 2 h 23 min, no ``--record``): SIGNOFF FAIL. Passed: size, placement,
structure, design, grid, equiv, crossings, parasitics, corners, macros,
clocks, constrained, exceptions, sdc, bench, rtl, power, coverage, ir,
gatesim, mutants and goals. The deck (612 of 3,060 windows) and LVS found
nothing; routing found nothing. Failed: slack (setup -37.2 ps, 3
endpoints), electrical (91 slew pins), levels (no run of the engine's own
under this checkout's ``build/signoff`` had judged its GDS), record (cell
area, power, setup and wire length differ from the old top's record), and
the pending rows for routing, LVS, output setup, hold and the deck, under
which nothing failed any more.

Second ECO, ``--only`` lock, size, placement, structure, design, grid,
equiv, crossings, parasitics, electrical, slack, corners, macros, lvs,
clocks, power, ir, gatesim and routing (``-j 8``): electrical, setup and
hold pass in every mode and corner; output setup misses by 17.2 ps on
``out_first`` in func and mbist at SS (1 of 442 endpoints); LVS, IR,
clocks, power, gatesim, routing and the rest passed (verdict SIGNOFF FAIL
on slack and on the stale pending row for slew, 17 checks passed). The
deck ran on its own (``--only drc``, ``-j 8``, 59 minutes) and passed in
the 612 windows it sampled. The function checks (bench, coverage, mutants,
rtl), the SDC checks and the record were not run on it.

Own scripts on the second ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew across the hierarchy
     - **pass**: core_clk 83.3 ps at SS (478.6 to 561.9 ps), 77.0 ps at FF; reg_clk 6.4 and 6.6 ps
   * - flat timing
     - **fail**: func SS setup -94.8 ps (TNS -819 ps), hold -11.3 ps (TNS -740 ps); func FF setup +140.7 ps, hold -3.5 ps; shift SS hold -5.2 ps
   * - utilization
     - 80.07% of the core taken by cells and engines
   * - scan shift of every chain
     - **pass**: 276 of 276 chains
   * - four-state on the netlists
     - **fail**, 13 passed, 2 failed (``scan_out``), as on the first ECO

The engine's whole run in this checkout (``signoff run
signoff/ldpc_engine.toml -j 4 --record``, beside the top's runs) read
SIGNOFF PASS, 28 checks, and wrote the same 18 figures as the rebuild's
record (``runs/signoff.csv`` unchanged). With it under ``build/signoff``,
the top's ``levels`` check passed on the second ECO (``--only levels``).
