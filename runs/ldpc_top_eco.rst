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

Third ECO (flow of commit ebd6bdc)
----------------------------------

Diagnosis on the second ECO, from its routed netlists and SPEF (``sta``
sessions, one corner each, in the cache's probe folder; not committed):

- Every flat setup miss (28 endpoints at SS, -94.8 ps at worst) ends on an
  engine's configuration or activity input and starts at
  ``u_link_7.u_table`` or ``u_link_7.u_control``. Flat synthesis merged the
  eight links' identical side-band pipes into ``u_link_7``'s (74 table flops
  in ``u_link_7``, none in ``u_link_0``, in a Yosys run on the RTL), so one
  flop drives all eight engines across the die.
- At ``u_engine_6/cfg_valid`` the link wire arrives with 441 ps of slew
  (147 ps of wire delay from ``link_drive_6_623``). Sign-off did not flag it:
  the library's 320 ps limit is a ``default_max_transition`` of the cell
  libraries, and the engine's view has none. Flat timing pays for it in the
  engine's first buffer (250.7 ps with the wire, against 27.5 ps in the
  engine timed alone).
- Beyond the slew, the view's input checks are optimistic: flat setup at
  engine pins read 56 to 59 ps worse than the view where the pin's slew was
  130 to 155 ps, 66 to 71 ps at 195 to 250 ps and 131 ps at 675 ps. The
  view's setup check at ``cfg_valid`` is -29.4 ps; the engine timed alone
  gives -8.3 ps against its earliest capture clock.
- Flat hold misses (190 endpoints at SS, 35 at FF) all run from engine
  outputs into the link stages. The view holds one clock-to-output arc a
  pin, its latest path (369 ps from ``clk`` to ``res_data[95]`` at SS),
  while the earliest path is 290 ps: the view's hold slack at those
  endpoints was 57.7 to 64.2 ps above the flat one at SS and 33.3 to
  37.3 ps at FF. In the engine alone the earliest arrival at an output is
  0.83 (SS) to 0.85 (FF) of the latest.
- ``out_first`` (-17.2 ps) is the AND of ``out_data[128]`` and ``out_valid``
  (an OR3 of their inverted outputs), placed in the spine beside
  ``out_valid``'s register, 113 um west of ``out_data[128]``'s: the path ran
  west and back east to the port (82 and 128 ps of wire at SS).
- The seven unknown ``scan_out`` bits end on ``u_collector.a_data``
  registers, which have no reset: their D is constant while reset holds the
  enable low, so the stitch took them, and they load unknown data from the
  first cycle after reset.

The third ECO (``flow/ldpc_top/eco.tcl`` of commit ebd6bdc): the gate of
``out_first`` moved beside ``out_data[128]``'s register and the detour buffer
removed; nine chains re-ended on the nearest flop with a synchronous reset
of its own that reset clears (seven in their own chain, two taken from
another chain); nets of the 36 edited cells kept the placement estimate
(107 nets left out of the SPEF); a design-level max transition of 320 ps;
for the repair only, an early derate of 0.76 on the engines' arcs and 70 ps
more setup uncertainty at the engines' clock pins.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before repair (estimate, with the engine models)
     - setup -112.9 ps, hold -21.6 ps (503 endpoints), 1,237 slew pins
   * - slew repair
     - 684 slew and 5 capacitance violations; 895 buffers in 671 nets, 36 resized
   * - setup repair (20 ps margin)
     - 50 endpoints; 33 buffers, 196 resized; ended at -37.6 ps on ``u_engine_0/cfg_data[10]`` (RSZ-0062)
   * - hold repair (5 ps margin)
     - 548 endpoints; 629 buffers; +5.0 ps
   * - after repair
     - setup -37.6 ps (1 endpoint, with the 70 ps model), hold +5.0 ps, 91 slew pins
   * - legalization
     - 1,742 cells moved, 0.7 um on average, 88.3 um at most
   * - global route
     - 3,106 nets, no overflow, 3 min 38 s
   * - detailed route, 12 threads, 8 passes
     - 22,413, 1,422, 982, 80, 19, 15, 13, 12, 12 violations; 936,484 um of wire
   * - final report (flow's SDC and views, SS)
     - worst setup slack +8.7 ps, no TNS

The ECO's route stopped at its pass limit with 12 markers around eight
signal nets (3 shorts, 4 metal spacing, 3 end-of-line keep-out and 2 cut
spacing markers on M2 to M5, in the spine and the central channel).
Running the ECO again would repeat the same route, so a stage of its own
(``flow/ldpc_top/eco_route.tcl``, commit 5a6f864) starts from the ECO's
routed database, takes up those eight nets and routes again. The router
kept the other wires (217 violations after its first pass, against 22,413
in the ECO) but still went over the whole die in its first two passes.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - marker repair, first attempt
     - killed after 50 min
     - the kernel's out-of-memory kill (exit 137) while a CI run on a clean clone ran beside it; nothing written
   * - marker repair, 12 threads
     - 49 min, 26 GB
     - 217, 152, ..., 3, 3, 0 violations; no antenna violation; fill placed

Own scripts on the third ECO
----------------------------

The route stage changed wires only (its netlist equals the ECO's), so the
four-state, scan and Vt runs read the ECO's netlist; flat timing ran on the
ECO's SPEF in every mode and corner and again on the route stage's SPEF in
func at SS, where it was stopped to leave memory to the sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state on the netlists
     - **pass**, 15 of 15: every control output and every ``scan_out`` bit known in idle and during register reads
   * - scan shift of every chain
     - **pass**: 276 of 276 chains
   * - skew across the hierarchy
     - **pass**: core_clk 74.3 ps at SS (488.0 to 562.3 ps), 74.0 ps at FF; reg_clk 4.5 ps
   * - flat timing, route stage's SPEF
     - **fail**: func SS setup -56.1 ps (TNS -79.6 ps), hold +11.6 ps
   * - flat timing, ECO's SPEF
     - **fail**: func and mbist SS setup -56.1 ps (TNS -82.5 ps), hold +9.7 ps; func and mbist FF setup +171.2 ps, hold +3.0 ps; shift SS +559.3 / +21.1 ps, FF +739.6 / +4.5 ps
   * - SLVT share
     - 4.89% (limit 28%)
   * - utilization
     - 79.81% placed, 80.09% routed (no target at the top)

Flat hold now passes: the early derate on the engines' arcs brought 629
hold buffers to the link stages. Flat setup fails on the configuration
lines into ``u_engine_0``: its worst path runs from ``u_link_7.u_table.q[16]``
through ``link_drive_0_11`` (BUFx6f), whose 172 um link wire the ECO's global
route put on M2 and M3 with a 61 um detour south (134 um of M2), 379 ps to
the engine's first buffer at 730 ps of slew. The link wires are kept from
buffering, so the slew repair could not reach them, and setup repair, which
saw 70 ps of margin less at the engine pins, ended at -37.6 ps on the same
lines. The same net ran on M2 and M3 in the route stage's DEF and in the
second ECO's (23 and 19 M2 segments), so the detour is the top's global
route's, not the ECO's: ``-critical_nets_percentage 10 -resistance_aware``
kept some link wires off M6 detours but not these. On the second ECO the
same pins carried the same slew; no limit reached them then.

Merged link pipes: a trial synthesis with the links' six side-band pipes
kept as modules of their own (Yosys ``keep_hierarchy`` through
``SYNTH_KEEP_MODULES``; ``(* keep *)`` on the registers did not stop the
merge) gave 5,188 flops, and the placement's scan stitch stopped: 5,180
flops need chains of 269, over 250 (FLW-0943). The top's 20 chains hold
5,000. The trial was not kept.

Sign-off run of the third ECO
-----------------------------

``signoff run signoff/ldpc_top.toml -j 10 --record`` on the route stage's
database (09:19 to 10:10, alone on the machine but for the routed picture):
SIGNOFF FAIL, 27 checks passed; failed: slack and electrical.

- Passed: lock, size, placement, structure, design, grid, equiv, crossings,
  macros, parasitics, corners, clocks, constrained, exceptions, sdc, power
  (663.6 mW at the virus run), gatesim, rtl, bench, coverage, mutants, lvs,
  ir (1.70% VDD, 11.9 mV; 1.63% VSS), routing (936,484 um), drc (3 of 3 in
  612 of 3,060 windows, 49 minutes), levels and goals.
- slack: 51 of 52 items; setup (+10.9 ps), hold (+3.3 ps) and every output
  budget pass in func, shift and mbist at SS, TT and FF. The one failing
  item is the pending row for ``out_first``'s budget, under which nothing
  failed; the row is removed.
- electrical: slew fails in every mode and corner, 88 pins at SS (75 at TT,
  68 at FF), worst ``u_engine_0/cfg_data[13]`` at 730 ps and
  ``u_engine_0/cfg_data[18]`` at 564 ps; 86 of the 88 are link pins of the
  outer engines, and two are pins of top cells. Capacitance passes.
- mutants passed, with four survivors named (``ldpc_activity.sv:42``,
  ``ldpc_mbist.sv:97``, ``ldpc_canceller.sv:215``, ``ldpc_top.sv:185``);
  the search for differences that no output uses stopped (Yosys killed,
  exit -9) beside the routed picture's KLayout run. They are the four
  kinds left on commit 5f9a5a6 and listed in ``runs/bench_mutants.rst``;
  no new test was written for them.
- The record in ``runs/signoff.csv`` now holds this run's figures for the
  top (setup +0.010885 ns, hold +0.00327 ns, 663.598 mW, 936,484 um).

Link route stages
-----------------

The third ECO left 88 pins over the 320 ps slew limit at SS, 86 of them
input pins of the outer engines, whose wires run from link drivers in the
spine, level with the pins, 172 um to the pins. The top's global route had
laid many of them on detours: through the central channel on M2 (up to
173 um), or on M6 with jogs of 50 to 120 um on M3 in the side channel.
``u_engine_0/cfg_data[13]`` (730 ps) ran 169 um on M2 and 123 um on M3.
Read from the ECO's routed database and sign-off's SPEF: of the 836 input
pins of the outer engines, the 429 whose wire lay at least 90% on M6 and M7
had a median slew of 153 ps at SS (298 ps at most, at 182 um). The flow's
extraction gives the same slews as sign-off's (730.40 ps at that pin in
both).

OpenROAD has no layer range for a chosen signal net, but its global router
keeps a non-leaf clock net (a CLOCK net without a register clock pin)
within the clock layer range. The link route stage
(``flow/ldpc_top/link_route.tcl``, commit 5aa74c8, variant ``link``) reads
the ECO's database and takes up every net that drives an input of an outer
engine from a cell (824) and every other signal net with a pin over 256 ps
at SS on the ECO's extraction (26). It marks them CLOCK, with the clock
range set to M6-M7, for their global route only; the router routes the
nets without wires and counts the other nets' wires as used tracks. The
detailed route keeps the other wires (it still passes over the whole die).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trial global route (``LINK_ROUTE_STOP_BEFORE_DETAIL``)
     - 850 nets, no overflow, 59 s; guides 83,863 um2 on M6, 6,155 on M7 and 5,291 on M1 to M5; 39 nets keep a guide over 20 um below M6
   * - detailed route, 12 threads
     - 3,783, 435, 376, 1, 0 violations in 54 minutes (29.5 GB); no antenna violation
   * - final report (flow's SDC, SS)
     - worst setup slack +9.6 ps, no TNS
   * - slew with the mode SDC (design-level 320 ps), flow's SPEF, SS
     - 26 pins over (88 before), worst ``u_engine_7/scan_in[23]`` at 467 ps (730 before)

The 26 pins left were outer link pins and ``place15148/A``, which an outer
engine's output drives. Their wires ran straight on M6 for 172 um but
jogged 70 to 115 um on M5 or M7 at both ends, and the global router had
laid those jogs: ``link_drive_7_978_net``'s guides left the pin's row in
the spine, climbed 50 um on M5 and crossed at y = 199 um. The band's M6 was
not full: a cut through the routed wires across those rows counts at most
42 M6 wires in 5 um, against 78 tracks. Routed again alone with the
router's capacity model, the 26 nets took 7,127 um (274 um each, against
174 um straight), 7 of them with guides below M6; without it
(``-infinite_cap``) they took 4,513 um, all on M6 but the pins' gcells.

The second link route stage (``make top-link_route2``, variant ``link2``,
commit cb54ca3) runs the same script on the first's database with
``LINK_ROUTE_SOURCE=link LINK_ROUTE_OUTER=0 LINK_ROUTE_SLEW=320
LINK_ROUTE_INFINITE_CAP=1``: the nets over the limit on the first's
extraction, routed globally without the capacity model, then in detail.
Those knobs were added after the first stage had run; with their defaults
the script runs as it did, so the first stage's content stamp was carried
over by hand rather than run again (the committed first-stage script of
commit 5aa74c8 matched the stamp).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - selection on the first stage's SPEF
     - 26 nets over 320 ps at SS
   * - global route, ``-infinite_cap``
     - 26 nets, 4,513 um, 39 s
   * - detailed route, 12 threads (beside the first stage's sign-off run)
     - 684, 135, 129, 0 violations in 66 minutes (29.9 GB); no antenna violation
   * - final report (flow's SDC, SS)
     - worst setup slack +9.65 ps, no TNS, no slew pin
   * - slew with the mode SDC, flow's SPEF, SS
     - **0 pins over 320 ps**

Both stages change wires only: the netlists of ``link`` and ``link2`` are
byte for byte the ECO's (``cmp``), so the four-state check (15 of 15) and
the scan shift of every chain (276 of 276) on the ECO's netlist stand for
them and were not run again.

Sign-off of the first link route (``link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ldpc_top.toml -j 10 --record`` (12:22 to 13:40,
beside the second stage's detailed route): SIGNOFF OPEN, 28 checks passed,
electrical open under the pending slew row: 26 pins over at SS, 16 at TT,
15 at FF (467 ps at ``u_engine_7/scan_in[23]``). Setup +10.4 ps, hold
+1.8 ps (FF), every port budget passes; drc 3 of 3 in 77 minutes, lvs,
routing (934,438 um, M6 240,000 um), ir 1.70%, power 663.6 mW. Its record
line in ``runs/signoff.csv`` was replaced by the second stage's run.

Own scripts on the link routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - ``link``
     - ``link2``
   * - skew across the hierarchy, core_clk
     - 74.5 ps SS, 72.6 ps FF (pass)
     - 74.5 ps SS, 72.6 ps FF (pass)
   * - flat timing, func and mbist, SS
     - **fail**: setup -60.7 ps (TNS -231.7 ps), hold +10.3 ps
     - **fail**: setup -42.2 ps (TNS -158.0 ps), hold +10.7 ps
   * - flat timing, func and mbist, FF
     - setup +171.0 ps, hold +1.8 ps
     - setup +170.7 ps, hold +2.0 ps
   * - flat timing, shift
     - pass (SS +559.0 / +20.4 ps, FF +739.6 / +4.5 ps)
     - pass (SS +559.0 / +20.4 ps, FF +739.6 / +4.5 ps)
   * - SLVT share
     - 4.89%
     - 4.89%
   * - utilization
     - 79.81% placed, 80.09% routed
     - 79.81% placed, 80.09% routed

The worst flat path after the first stage ended at
``u_engine_6/cfg_data_pin[27]`` through a pin left at 395 ps of slew (233 ps
in the engine's first buffer). After the second it runs from
``u_link_7.u_table.q[24]`` through five top buffers (416 ps from the
register to ``link_drive_6_608``), the link wire (186 ps into the engine's
first buffer) and the engine's own four hold buffers on ``cfg_data`` (158 ps)
to ``u_engine_6/cfg_data_pin[21]``: the merged configuration pipe, one flop
for all eight engines across the die, is what is left. Keeping the pipes
apart needs a new synthesis within the top's 5,000 scan places (above).

Sign-off of the second link route (``link2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first whole run on this database (14:12, stopped by hand after ten
minutes) showed electrical failing only on the pending slew row, under
which nothing failed any more; the row was removed and the run started
again. ``signoff run signoff/ldpc_top.toml -j 10 --record`` (14:23 to
15:33, beside the own scripts and a CI run on a clean clone of commit
cb54ca3): **SIGNOFF PASS**, 29 checks passed; frozen, antenna, rebuilt,
faults and record not applicable.

- electrical: no pin over 320 ps in any mode or corner; worst
  ``u_engine_6/scan_in[31]`` at 316.7 ps (SS), 296.9 ps (TT), 286.3 ps
  (FF). Capacitance passes (3.8 fF at worst against 23.04).
- slack: 51 of 51; setup +11.1 ps (``in_valid`` to the input pin stage),
  hold +2.0 ps (FF), every port budget in func, shift and mbist.
- drc 3 of 3 (258 rules, 612 sampled windows, 63 minutes), lvs, routing
  (932,025 um, 240,077 um on M6; no router violation), ir 1.70% VDD
  (11.9 mV at ``u_engine_0``), 1.63% VSS, power 663.6 mW, levels, goals and
  the function checks.
- mutants passed with the four survivors of earlier runs; their proof of
  equivalence did not run (Yosys killed, exit -9, with the CI run beside
  it), as on the third ECO's run.
- ``runs/signoff.csv`` holds this run's figures for the top.

The slew margin is thin (3.3 ps at ``u_engine_6/scan_in[31]``).

``signoff run signoff/ldpc_top.toml -j 10 --release`` on the same database
at commit 2209f66 (15:34 to 16:30, alone on the machine): **SIGNOFF PASS**,
30 checks passed (the record check among them); frozen, antenna, rebuilt
and faults not applicable. The mutants' equivalence proof was killed again
(Yosys, exit -9); the four survivors are those listed above.

Threshold ECO (variant ``vt``)
------------------------------

After the second link route, flat timing missed setup on eight endpoints,
all lines into the outer engines that start in the merged configuration
pipe of ``u_link_7``. The engine's timing view hides part of each path, so
the top's own sign-off read +11.1 ps where flat timing read -42.2 ps:

.. code-block:: text

   u_link_7.u_table.q[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     85.6
   _12294_/Y (INVx4_ASAP7_75t_R)                              55.9
   place13419/Y, place13418/Y, wire15589/Y, max_length16555/Y 286.5
   link_drive_6_608/Y (BUFx6f_ASAP7_75t_L)                    73.4
   u_engine_6/hold11774/Y ... hold7917/Y (six hold buffers)  397.9
   u_engine_6/cfg_data_pin[21]$_DFF_P_/D                     -42.2 slack

A new synthesis that keeps the eight pipes apart does not fit the top's
5,000 scan places (above), and a rebuild takes longer than a session. The
top's part of these paths is a chain of buffers and one flop per line, most
of them LVT or RVT, and each has an SLVT twin with the same outline, pins
and metal (the twins differ only in the threshold implant). Swapping them
changes no wire.

The stage (``make top-vt_eco``, commit 0bcaba7) has two steps:

- ``flow/ldpc_top/vt_swaps.tcl`` times the top flat in OpenSTA (the second
  link route's netlist and SPEF, each engine copy's netlist and SPEF, one
  mode a session at SS), takes the worst endpoint under a margin of 5 ps,
  swaps every top LVT or RVT cell on its data path to SLVT (the launch
  register included, the clock path left out), and goes on until every
  endpoint under the margin has been taken once. func, mbist and shift
  run in turn, each starting from the swaps before it.
- ``flow/ldpc_top/vt_eco.tcl`` reads the second link route's routed
  database and swaps the listed cells with ``swapMaster``, after checking
  that each twin has the same outline, pins and routing-layer
  obstructions. The flow's final report and GDS then run on the variant.

The generator's lines for func (mbist found nothing more, shift has no
setup path near the margin)::

    vt_swaps: func slow, 0 earlier swaps, setup WNS -42.2 ps TNS -158.0 ps
    vt_swaps: u_engine_6/cfg_data_pin[21]$_DFF_P_/D at -42.2 ps, 6 cells swapped, setup WNS -27.7 ps
    vt_swaps: u_engine_6/cfg_data_pin[12]$_DFF_P_/D at -27.7 ps, 7 cells swapped, setup WNS -24.8 ps
    vt_swaps: u_engine_6/cfg_data_pin[11]$_DFF_P_/D at -24.8 ps, 2 cells swapped, setup WNS -19.9 ps
    vt_swaps: u_engine_0/cfg_data_pin[20]$_DFF_P_/D at -19.9 ps, 4 cells swapped, setup WNS -19.6 ps
    vt_swaps: u_engine_6/cfg_data_pin[9]$_DFF_P_/D at -19.6 ps, 5 cells swapped, setup WNS -11.4 ps
    vt_swaps: u_engine_6/cfg_addr_pin[5]$_DFF_P_/D at -11.4 ps, 5 cells swapped, setup WNS -11.3 ps
    vt_swaps: u_engine_0/u_activity.counter_select[1]$_DFF_P_/D at -11.3 ps, 6 cells swapped, setup WNS -1.2 ps
    vt_swaps: u_engine_7/cfg_data_pin[3]$_DFF_P_/D at -1.2 ps, 5 cells swapped, setup WNS 4.1 ps
    vt_swaps: u_engine_6/cfg_data_pin[16]$_DFF_P_/D at 4.1 ps, 4 cells swapped, setup WNS 7.1 ps
    vt_swaps: func slow, 44 swaps in vt_swaps.txt.func, setup WNS 7.1 ps TNS 0.0 ps, hold WNS 10.7 ps

The first attempt at the apply step stopped on that check, because it also
compared the implant obstructions (``LVTN`` against ``SLVTN``), and the
second on names, since the database keeps a bus register's brackets
escaped. Both were fixed in the script before the run of record. With an
instance that does not exist in the list, the apply step stops with
``FLW-1203`` (exit 2), and with a wrong master in the generator's input
list the generator stops with ``FAIL: vt_swaps: ... is SDFHx1_ASAP7_75t_L,
not SDFHx1_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - figure
     - second link route
     - ``vt``
   * - cells swapped
     -
     - 44 (10 BUFx6f, 9 SDFHx1, 9 BUFx16f, 4 BUFx3, 4 BUFx2, 3 INVx4, 3 BUFx4f, BUFx6f and BUFx12f of RVT)
   * - flat setup, func and mbist, SS (generator)
     - -42.2 ps, TNS -158.0 ps, 8 endpoints
     - +7.1 ps
   * - flat hold through the swapped cells, FF (trial with the first 40)
     -
     - +11.1 ps at worst
   * - final report, flow's SDC, SS
     - +9.65 ps
     - +9.65 ps
   * - SLVT share (own script)
     - 4.89%
     - 5.06%
   * - netlist and SPEF
     -
     - 44 master names differ; the SPEF differs only in the date and those names

The generator took about 4 minutes a mode, the apply step 2 minutes, and
the final report and GDS 10 minutes.

Sign-off of the threshold ECO (``vt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two whole runs were lost before the run of record. The first (commit
0bcaba7, ``-j 6``, 17:59) was killed by the kernel for memory at 18:10,
beside the own scripts, a sign-off run of the bench and mutants only, and
the engine's build on a clean clone. The second (commit c21aaa3, ``-j 10``,
19:01) was killed the same way at 19:09, with only the clean clone's engine
route beside it. A third (``-j 8``, alone) showed the cause of a gatesim
failure and was stopped by hand: the bench's new ``bist_fault`` run failed
on both netlists (22 of 24 items), because the gate-level bench names the
engines ``u_u_engine_N`` and the model's path match began at a dot, so no
fault was planted. The match was fixed in commit 705d569. On that run the
host's used memory peaked at 47.7 of 48 GB (the mutants' proof in Yosys at
12.9 GB, a routing tile in OpenROAD at 11.7 GB and the command itself at
10.4 GB).

``signoff run signoff/ldpc_top.toml -j 8 --record`` at commit 705d569
(a work tree of that commit, 19:56 to 21:09, with a CI run beside it for
its last 15 minutes): **SIGNOFF PASS**, 29 checks passed; frozen,
antenna, rebuilt, faults and record not applicable.

- slack: 51 of 51; setup +11.1 ps, hold +2.0 ps (FF), every port budget in
  func, shift and mbist.
- electrical: worst slew ``u_engine_6/scan_in[31]`` at 316.7 ps (SS).
- drc 3 of 3 (612 sampled windows, 71 minutes), lvs, routing, ir 1.70% VDD
  and 1.63% VSS, power 663.6 mW, levels and goals.
- bench 16 of 16 and gatesim 24 of 24 with the twelve runs; mutants 29 of
  30 over all modules and 18 of 20 in control logic, survivors 3, 103 and
  109 (``runs/bench_mutants.rst``), mutant 99 caught by ``bist_fault``.
- ``runs/signoff.csv`` holds this run's figures for the top; against the
  second link route's run only the power's last digits changed (663.603
  against 663.6 mW).

Every figure of the command equals the second link route's, as expected
from 44 swapped cells on paths the top's view already passed.

Own scripts on the threshold ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f scripts/own.mk own-all LEVEL=top`` on ``vt`` (18:00 to 18:32):

.. list-table::
   :header-rows: 1

   * - check
     - ``link2``
     - ``vt``
   * - flat timing, func and mbist, SS
     - **fail**: setup -42.2 ps (TNS -158.0 ps), hold +10.7 ps
     - pass: setup +7.1 ps, hold +10.7 ps
   * - flat timing, func and mbist, FF
     - setup +170.7 ps, hold +2.0 ps
     - setup +170.7 ps, hold +2.0 ps
   * - flat timing, shift
     - pass (SS +559.0 / +20.4 ps, FF +739.6 / +4.5 ps)
     - pass (SS +559.0 / +20.4 ps, FF +739.6 / +4.5 ps)
   * - skew across the hierarchy, core_clk
     - 74.5 ps SS, 72.6 ps FF
     - 74.5 ps SS, 72.6 ps FF
   * - SLVT share
     - 4.89%
     - 5.06%
   * - utilization
     - 79.81% placed, 80.09% routed
     - 79.81% placed, 80.09% routed

The four-state check on the ``vt`` netlists passed 15 of 15 (at commit
0bcaba7, and again with the macro models of commit f59200e), and the scan
shift passed on all 276 chains. The worst flat setup path is now inside an
engine (+12.7 ps, as for the engine alone), and the configuration lines
keep 7.1 ps. The ``top_flat_timing`` row of ``signoff/pending`` was removed.
