# Aljanah-LDPC

Aljanah-LDPC is the soft-decision retry decoder of an enterprise SSD controller. Codewords that failed hard decoding arrive with a 3-bit soft sample per cell and the adjacent word line's hard bit. Eight identical engines (`ldpc_engine`, 11 SRAMs each) run layered min-sum decoding of a 9,216-bit quasi-cyclic code, and before each of up to three outer passes an engine cancels bit-line and word-line interference and remaps the channel LLRs. The top (`ldpc_top`) dispatches codewords, collects results, descrambles them, checks the sector CRC-32 and holds the register port. The target is ASAP7 at 1.0625 GHz (941 ps) at the slow corner.

![routed top](runs/ldpc_top_routed.png)

The top of commit cd3442b after its third ECO, the ECO's route stage and the two link route stages (flows of commits ebd6bdc, 5a6f864, 5aa74c8 and cb54ca3), routed with no violation, drawn from its GDS without M8 and M9 (`make top-handoff-picture`): eight engines around the spine, the central channel between the two rows, the outer engines' links crossing the inner engines on M6. The threshold ECO that follows changes no metal.

## Results

| target (specification) | limit | measured | run |
|---|---|---|---|
| engine `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, within `make signoff` on the clone at commit 85b8cba (release 1.0); with `--release` at the same commit, SIGNOFF PASS, 29 checks; the same figures as the rebuild and as the clean clones of 1f66b41, d947bf0 and e3b72fc | `runs/make_signoff.rst`, seventh invocation; `runs/ldpc_engine_rebuild.rst` |
| top `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, within `make signoff` at commit 85b8cba (release 1.0); with `--release` at the same commit, SIGNOFF PASS, 30 checks (its record check passes too); the same 19 figures as the record of commit 705d569 | `runs/make_signoff.rst`, seventh invocation |
| engine setup, routed, every mode, SS | 0 ps | +12.7 ps (estimate) | same run |
| engine hold, routed, every mode, FF | 0 ps | +2.6 ps (estimate; thin against the 4 to 6 ps that flat timing took from an earlier engine) | same run |
| engine static IR drop at virus power | 0.4% (aim 0.34%) | 0.243% VDD, 0.308% VSS (estimate) | same run |
| engine power, virus run | | 82.36 mW (estimate) | same run |
| engine skew, extracted, flops and SRAM clock pins | 80 ps | 79.5 ps slow, 70.8 ps fast (pass; the flops alone 55.7 / 50.9 ps) | `make -f scripts/own.mk own-skew`, engine built again on 28 December from the inputs of 176ae6d (the same engine), `runs/ldpc_engine_skew.rst` |
| SLVT share, engine | 28% | 10.2% | `own-vt`, rebuild |
| SLVT share, top | 28% | 5.06% after the threshold ECO (4.89% before) | `own-vt LEVEL=top`, `runs/ldpc_top_eco.rst` |
| engine utilization, placed (specification's measure) | 54% within 1.5 points | 54.52% placed, 56.41% routed | `own-util`, rebuild |
| engine cells | 48,000 | 42,203 synthesized, 46,318 placed | same run |
| top setup, routed, SS | 0 ps | +11.1 ps (estimate), pass in every mode and corner, every port budget too | whole run of the threshold ECO (`--record`, commit 705d569), flows of ebd6bdc, 5a6f864, 5aa74c8, cb54ca3 and 0bcaba7; `runs/ldpc_top_eco.rst` |
| top hold, routed, FF | 0 ps | +2.0 ps (estimate), pass in every mode and corner | same run |
| top slew | 320 ps | 0 pins over in every mode and corner, 316.7 ps at worst (`u_engine_6/scan_in[31]`, SS) (88 pins, 730 ps after the third ECO; 26 pins, 467 ps after the first link route) | same run |
| top global route | no overflow | 0 on this session's top (2,412 on the old top) | `runs/ldpc_top_rebuild.rst`, flow of 1f66b41 |
| top detailed route | 0 violations | 0 after each link route stage (0 after the third ECO's route stage, 12 after the ECO's own route); the threshold ECO changes no wire; routing and LVS pass in sign-off | same run |
| top port skew and clock slew | 47 ps, 60 ps | pass with the own tree (113 ps and 181 ps on the old top) | same run; `runs/ldpc_top_rebuild.rst` |
| skew across the hierarchy | 100 ps | 74.5 ps SS, 72.6 ps FF (pass) after the threshold ECO | `own-skew LEVEL=top`, `runs/ldpc_top_eco.rst` |
| flat timing across the hierarchy | 0 ps | setup +7.1 ps at SS, hold +2.0 ps at FF (estimates), pass in every mode and corner after the threshold ECO (-42.2 ps after the second link route, -56.1 ps after the third ECO) | `own-flat LEVEL=top`, `runs/ldpc_top_eco.rst` |
| top static IR drop | 2.0% (aim 1.8%) | 1.70% VDD, 1.63% VSS at virus power (estimate, pass) | whole run of the threshold ECO |
| top power | | 663.6 mW virus run (estimate), each engine at the 82.36 mW of its own virus run | same run |
| top floorplan check | every target | every target met on this session's top (central channel 11.880 um) and on the trial with the grid fix | `make top-check`, `runs/ldpc_top_rebuild.rst` |
| four-state, no control output unknown after reset | pass | RTL pass (CI); routed netlists of the threshold ECO pass (15 of 15; `scan_out` of 7 top chains unknown before the third ECO) | `make fourstate-netlist`, `runs/ldpc_top_eco.rst` |
| scan shift of every chain, top netlists | pass | 276 of 276 chains on the threshold ECO's netlist | `make scan-sim SCAN_TOP=ldpc_top`, `runs/ldpc_top_eco.rst` |
| virus flop toggles against the workload | at least 1.0 | 1.012 engine, 1.005 to 1.006 top, on RTL and netlists | `runs/virus_toggle.rst` |
| virus access, posterior macros | 80% | 63.9%, bound 69.1% at single issue (listed miss) | bench `+test=virus`, specification section Macro access |
| virus access, check-node macros | 80% | 32%, bound 35.1% (listed miss) | same |
| cycles per codeword | 44,000 | 24,629 | engine run above |
| line and branch coverage | 90% | 98.9% / 98.4% engine | engine run above |
| mutants | 26 of 30, 14 of 20 | engine 30 of 30 and 19 of 20 (100%, 95%; survivor 104, `runs/bench_mutants.rst`); top 29 of 30 and 18 of 20 (96.7%, 90.0%; survivors 3, 103, 109) | engine `--release` at 85b8cba (same verdicts at e3b72fc); top `--release` at 85b8cba (same survivors as the whole run of the threshold ECO) |

Setup, hold, power and IR figures of both levels are estimates, because the SRAMs are timed and powered from their abstract models, which are typical-only.

The figures of the old top come from an earlier session's routed top, built on the third engine. The top figures come from the build of commit cd3442b in the working checkout's cache (engine views of the rebuild), through the ECO of commit ebd6bdc, the ECO's route stage of commit 5a6f864, the link route stages of commits 5aa74c8 and cb54ca3 and the threshold ECO of commit 0bcaba7 (whole sign-off run of the threshold ECO with `--record` at commit 705d569, the project's own scripts on its routed netlist and SPEF); figures of the earlier stages are given where they are compared. Figures of the engine are from the rebuild (flow of commit 07a7aa0, the same engine flow as commit 1f66b41) and were repeated exactly on the clean clone of 1f66b41; a run at commit a08db7b failed gatesim on the bench's twelfth run (22 of 24), because the engine's gate-level bench names the macros `u_u_cn_N.u_macro` and no fault was planted; after the fix (commit dd0d798) the engine's whole `signoff run --record` passed again within `make signoff` on a clean clone of commit d947bf0 (SIGNOFF PASS, 28 checks, 1,714 s; the same 18 figures in every digit; `runs/make_signoff.rst`).

RTL: release 1.0 was built from the RTL of commit 5f9a5a6. Commit 0b91440 mends the top's RTL (a `TABLE` write in BIST mode was never acknowledged, because the register file waited for engines that stay in their test phase until reset), and commit e77e00c keeps the read data register's names through synthesis. The top figures in the table are those of release 1.0, on the RTL before these commits; the top of the mended RTL has not been laid out and signed off (see Status). The engine's RTL and flow did not change.

## Status

Not signed off at the current commit. Commit 0b91440 mends the top's RTL (a `TABLE` write in BIST mode was never acknowledged), so the top needs a new layout, and both levels need `make signoff` and `signoff run` again. Where the work stands (`runs/make_signoff.rst`, eighth invocation and the sections after it):

- Engine: its inputs did not change. It was built again from an empty build folder on 28 December and reads the same figures as in release 1.0. `signoff run --record` gave SIGNOFF PASS with 28 checks in 2,137 s and left `runs/signoff.csv` unchanged (setup +12.68 ps, hold +2.639 ps, 82.363 mW). Its own scripts pass. Its skew over flops and SRAM clock pins is 79.5 ps slow and 70.8 ps fast, under the 80 ps target with 0.5 ps to spare (`runs/ldpc_engine_skew.rst`). `signoff run --release` at three threads gave SIGNOFF PASS with 29 checks in 5,616 s (survivor 104, as in release 1.0). After the bench began to hold the RTL's assertions off for the minimum reset length (commit 0e3ef61), the whole `signoff run` passed again at that commit (SIGNOFF PASS, 29 checks, 3,667 s, gatesim 24 of 24).
- Top, first build from the mended RTL (flow of commit 56d9325, placement target density 0.45): global route without overflow, detailed route capped at nine passes with 1,531 violations left (release 1.0's build: 30), nearly all where the spine crosses the central channel. The final stage read setup -82.0 ps, and the ECO's repair made setup 70 ps worse than release 1.0's build at the same step, so the chain was stopped there. Sign-off's crossings check passed on that build's global route netlist, with the 32 read data crossings under the entry that names `u_reg_file.read_data` alone.
- Top, second build: the placement target density is now 0.35 (`flow/ldpc_top/config.mk`). Every build's global placement stops at an overlap of about 10% of the cell area, and for the top's few cells that 10% sits in two or three clumps; at 0.35 the busiest 10 um square after global placement holds 9.0 signal pins per square micrometre (14.5 at 0.45), and after the clock tree 12.1 (16.8), with setup +1.0 ps and hold +9.2 ps (-7.6 ps and +10.1 ps at 0.45), in a build in a clone whose flow files equal those of commit f958123. Its global route stopped after 30 congestion rounds with 43 gcells of overflow over the inner east engine, on outer engines' link nets, so the global router now gets 100 rounds (`flow/ldpc_top/global_route.tcl`). With them it ended without overflow after 44 rounds, at setup -33.5 ps and hold -14.9 ps on global-route parasitics (first build: -19.5 ps and -9.5 ps), and the detailed route of that build converged in nine passes to 33 violations, all at the south edge pins that the ECO moves (2 h 9 min; the first build left 1,531). Its final report reads setup -11.0 ps (one endpoint), hold -21.8 ps (24 endpoints) and 868 slew pins, before the ECO (first build: -82.0 ps). The ECO's repair brought setup to -5.8 ps and hold to +5.0 ps in its own timing model (first build: -108.0 ps; release 1.0's build: -37.6 ps), and its detailed route, run again on 28 December from the same routed database, ended with no violation in eight passes (1 h 51 min). The final report on the routed ECO reads setup -150.0 ps on `out_first`, through an input of its moved gate that arrives with 623 ps of slew, hold -12.3 ps at the fast corner (7 endpoints) and 67 slew pins; the link route stages that follow take up every net over 256 ps of slew. A crossing blockage during global placement, narrower link regions and a density of 0.30, each in a build of its own, were worse (`runs/make_signoff.rst`). The ECO route stage found no marker. The first link route stage's global route of its 911 nets on M6 and M7 left 6,427 gcells of overflow at first (release 1.0's build routed its links without): the global router plans on the capacity of every layer in the signal range (M2 to M7) and then assigns layers, so nets held to M6 and M7 overfilled them. The stage now holds both layer ranges to M6 and M7 for that route (`flow/ldpc_top/link_route.tcl`), which left 50 gcell edges of overflow, each with no free track and a single net other than a link, and it goes on only when the congestion report accounts for every overflowing edge that way. With that change the stage's global route passed on this build, with setup -36.9 ps, hold -6.9 ps and no slew violation in its estimate, and its detailed route stood at 761 violations at 30% of its first pass when that session ended; the next machine started with an empty cache, so the build is gone. Flat timing on the routed ECO read hold -6.0 ps at the fast corner on inputs of the output stage, whose gated clock arrives late; the threshold ECO's generator now also swaps cells on failing hold paths to RVT (`flow/ldpc_top/vt_swaps.tcl`), which on the routed ECO, as a trial, gave flat hold +3.9 ps at the fast corner and +2.6 ps at the slow one, with the endpoints left below the 5 ps margin inside the engines or without a top cell to swap. The second link route stage, threshold ECO, the top's sign-off run, own scripts, scan, four-state on the netlists, virus toggles and hand-off views have not run to the end on any build of the mended RTL; the first link route stage has, in the ninth invocation below.
- Ninth invocation (`make signoff` at commit 4362a87, from an empty cache, started 15:09 UTC on 29 December; `runs/make_signoff.rst`, ninth invocation): the engine was built again in 66 minutes with the same figures in every digit (setup +12.68 ps, hold +2.639 ps, 82.363 mW; SIGNOFF PASS, 28 checks, `runs/signoff.csv` unchanged; own scripts pass, skew 79.5 / 70.8 ps; scan 32 of 32 chains; four-state on the RTL 15 of 15). The top repeated the second build stage by stage (detailed route 9,067 to 33 violations, final setup -11.0 ps; the ECO's route 19,715 to 0, setup -150.0 ps after it). The first link route stage then routed its 911 nets with no violation (2,447, 342, 303, 2, 0 in five passes, 50 minutes), and its final report reads setup -58.8 ps (4 endpoints; the worst at `out_data[30]`, behind the output stage's gated clock and a flop output with 329 ps of slew), hold below zero on 10 endpoints and 12 slew pins. The second link route stage stopped at once (FLW-1117): without the capacity model the router's resource sums wrap round to negative numbers, which the stage's parse of its final table refused. Commit 9bf9268 lets the parse take the sign. Since that script is an input of both link route stages, `make top-vt_eco` at that commit, in the same cache, routes the first stage again (its figures should repeat, as every stage so far did) and goes on; it repeated the first stage's figures and was in the second stage's detailed route (global-route estimate setup -51.0 ps) when the figures in this README were written. The worst setup and hold paths after the first stage both come through the output stage's clock gate, which drives the 71 um to its branch's first buffer alone (260 ps of slew there at the slow corner, the stage's flops clocked at 628 ps); the tree script places that buffer a step away from the gate, and mending it means a new build from the clock tree stage, which has not been made. No step after the top's build (the top's sign-off run, its own scripts, scan, four-state on its netlist, virus toggles, hand-off views, `--release`) has run on the mended top.

Release 1.0 is commit 85b8cba (local tag `release-1.0`). At that commit both levels read **SIGNOFF PASS**, and every step of `make signoff` passed in one invocation (`runs/make_signoff.rst`, seventh invocation):

- `make signoff` ran on a clone of 85b8cba whose `build/` held the stages of the sixth invocation. That invocation, at commit e3b72fc, built every stage of both levels from an empty `build/` (22,989 s), and no stage input changed between e3b72fc and 85b8cba, so each content stamp held. The seventh invocation took 7,852 s (2 h 11 min) and reran every check: four-state on the RTL and on both routed netlists (15 of 15), scan shift (32 of 32 chains on the engine, 276 of 276 on the top), the own scripts at both levels (flat setup +7.1 ps at SS and hold +2.0 ps at FF on the top, skew 74.5 / 72.6 ps, SLVT 5.06%), the virus toggles (1.012 engine, 1.006 top; the comparison reran on simulations that were up to date from the same clone at eb08274), and `signoff run --record` at both levels (engine 28 checks, 1,667 s; top 29 checks, 4,339 s), which left `runs/signoff.csv` unchanged.
- `signoff run --release` at the same commit: engine SIGNOFF PASS, 29 checks, 3,685 s at three threads (mutants 30 of 30 and 19 of 20, survivor 104); top SIGNOFF PASS, 30 checks, 3,507 s at eight threads, alone on the machine (mutants 29 of 30 and 18 of 20, survivors 3, 103 and 109, as in the run of record).
- The hand-off views of both levels (`make handoff`) are those written in the sixth invocation from the same inputs.

The top's figures in the table above come from its sign-off run of record in the working checkout (commit 705d569); the clean clone's runs at e3b72fc and 85b8cba repeated them on the same netlist.

Closed: specification (with the macro-access bound and the utilization measure), the top's setup, hold and port budgets in every mode and corner, slew at the outer engines' link pins (link route stages), flat timing across the hierarchy (threshold ECO), `scan_out` known after reset on the top's netlists, interface, integration notes and review table; reference model; RTL; testbench (twelve runs, with a memory fault planted for BIST, the BIST's accesses kept out of the activity counters, the virus's access rates judged against the Specification's bounds, and a case set for the canceller's LLR map; survivors 16 and 22 of the engine's first release draw are caught by it in the release run at e3b72fc); constraints for `func`, `shift` and `mbist`; the engine rebuilt, routed and signed off (SIGNOFF PASS) with its views at three corners, one corner a session; `make handoff` with self-contained SDCs for both levels and the top's own LEF and Liberty; the virus flop-toggle check (its top bench now models every clock gate, 1.006 on the threshold ECO's netlist); the IR repair stage for routed databases (proven on a trial engine, not needed by the rebuild); coverage and mutants in CI; formal proofs for two mutants that no test can show, and for a third (survivor 104 of the engine's release draw) a side-by-side run of the scheduler along the passes that the RTL allows, with a written argument that they are all its trajectories, not a proof (`make mutant-proofs`); CI split into three lanes (19 to 21 minutes); release 1.0 at commit 85b8cba, with every step of `make signoff` passing in one invocation and `signoff run --release` passing at both levels. After release 1.0: the `TABLE` write in BIST mode is acknowledged (engines in BIST mode count as idle, so `STATUS.busy` reads 0 there), with the bench's run `bist_table` and the same check in the `bist` run that sign-off runs, both failing on the RTL before the fix; the read data register keeps its names through synthesis and its crossing entry names it alone; the engine's skew is judged with its SRAM clock pins; the CI floorplan check holds the utilization to the specification's 1.5 points; and the documents give the input framing after reset, the code's shift table, the register latency count, BIST mode at the register port and the other rules that a reader could not verify from.

Open at the current commit: the layout and sign-off of the mended top (see above) and the top's `--release` run. The engine's skew margin is 0.5 ps at the slow corner.

Open in release 1.0 (the virus access rates are listed in `signoff/pending`, and each item below is a listed miss or weakness of release 1.0): the engine's ECO stage, whose route left 12 markers, so the hand-off reads the routed database (`ENGINE_VARIANT=base`); the virus access rates (listed with their bounds); mutant 3 of the top's draw (bit 20 of an activity counter) survives sign-off's check, since showing it needs over a million counted accesses, and a long run outside CI and sign-off (`make mutant-long`, 493 s) kills it; mutant 104 of the engine's control draw survives too, and changes no output along the passes that the RTL allows, which `make mutant-proofs` shows by a side-by-side run, not a proof (`runs/bench_mutants.rst`); the flat setup margin of 7.1 ps on the configuration lines. The rules that the next top build should carry in its flow: the design-level slew limit in `ldpc_top.sdc` (now only in the mode SDCs, since the cached build was made without it), chains ending on flops with their own reset in the stitch (now re-ended by the ECO), the outer links routed on M6 and M7 in the global route stage itself (now the link route stages after the ECO), and the eight links' configuration pipes kept apart or placed at the die's centre (now the threshold ECO).

CI: a clean clone of commit 4362a87 passed `.ci/run` locally in 886 s (empty HOME; only PATH, FLOW_HOME, PYTHON_EXE and CI set), beside the engine's build. A clean clone of commit c79c13d passed `.ci/run` locally in 19 min 24 s (empty HOME). The landing of commit 85b8cba passed `.ci/run` in 1,128 s (19 min) on a clean checkout, and that of e3b72fc in 1,285 s. Earlier, a clean clone of commit dd0d798 passed it locally in 19 min 6 s (three lanes; empty HOME, only PATH, FLOW_HOME and PYTHON_EXE set). A clean clone of commit 7160568 passed `.ci/run` locally in 858 s (14 min; empty HOME, only PATH, FLOW_HOME and PYTHON_EXE set). A clean clone of commit 176ae6d passed it in 2,326 s, beside the engine's detailed route and clock trials on the same machine. Before that commit, sign-off's function checks on the working checkout failed the design check with the new bench run in sign-off's list (13 runs, at most 12).

The placed and the routed engine:

![placed engine](runs/ldpc_engine_placed.png)

The SRAM columns face three channels, and the logic band along the south edge faces the top's central channel, with the link pins on the east edge.

![routed engine](runs/ldpc_engine_routed.png)

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `engine/`, `top/`) |
| `model/` | bit-exact reference model and the generators of `rtl/ldpc_code_pkg.sv` and `tests/cases/` |
| `tb/` | top-level testbench and SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl for both levels |
| `signoff/` | sign-off configurations (limits files are locked copies) |
| `scripts/` | the project's own checks (four-state, scan shift, floorplan, virus toggles, timing, skew, Vt, utilization) |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of record; only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, four-state check, signoff's function checks, engine flow through placement with `--early` and the floorplan check, top `--early` |
| `make bench` | the testbench on the RTL, every run |
| `make mutant-long` | the bench's long run `+test=counters_long` (3.3 million cycles) on the RTL, which must pass, and on a copy with sign-off's mutant 3 made by `tests/cases/mutant_long/gen_copy.py`, which must fail, in `build/checks/mutant_long` |
| `make mutant-proofs` | SymbiYosys proofs from `tests/cases/mutant_proofs` that mutants 103 and 109 change no output, and a run of the layer scheduler beside a copy with survivor 104 of the engine's release draw along the passes that the RTL allows (stops after each iteration, a reset inside a pass, a start while busy), each with a control that must fail, on mutated copies of the current RTL made in `build/checks/mutant_proofs` |
| `make model` | regenerates the code table and the test cases |
| `make engine-place`, `make top-place` | the flows up to placement (later stages: `-cts`, `-route`, `-final`, `engine-eco`, `engine-abstract`, `top-grt`, `top-route`, then on the top's routed database `top-eco`, `top-eco_route`, `top-link_route`, `top-link_route2` and `top-vt_eco`) |
| `make handoff` | both levels' GDS, LEF, Liberty at three corners, netlist, SPEF and one self-contained SDC a mode, in `build/handoff` |
| `make virus-toggle` | flop toggles of the virus against the workload, on the RTL and both netlists |
| `make signoff` | builds every level and runs `signoff run` on both, the hand-off views and the project's own scripts (four-state on RTL and netlists, scan shift, own timing, skew, Vt and utilization, virus toggles); the engine's steps run while the top is built (`SIGNOFF_JOBS`, 3), failed steps are listed in `build/signoff_failed.txt` |

Build products go to `build/`, which is best made a link to a cache folder.
