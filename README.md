# Aljanah-LDPC

Aljanah-LDPC is the soft-decision retry decoder of an enterprise SSD controller. Codewords that failed hard decoding arrive with a 3-bit soft sample per cell and the adjacent word line's hard bit. Eight identical engines (`ldpc_engine`, 11 SRAMs each) run layered min-sum decoding of a 9,216-bit quasi-cyclic code, and before each of up to three outer passes an engine cancels bit-line and word-line interference and remaps the channel LLRs. The top (`ldpc_top`) dispatches codewords, collects results, descrambles them, checks the sector CRC-32 and holds the register port. The target is ASAP7 at 1.0625 GHz (941 ps) at the slow corner.

![placed engine](runs/ldpc_engine_placed.png)

The placed engine: the SRAM columns face three channels, and the logic band along the south edge faces the top's central channel, with the link pins on the east edge.

## Status

The design is not signed off as a whole. `ldpc_engine` reads **SIGNOFF PASS** (its whole `signoff run --record` at the virus power, repeated exactly on a clean clone of commit 1f66b41 by `make signoff` and again in this checkout beside the top's runs, which let the top's `levels` check pass; `runs/make_signoff.rst`, `runs/ldpc_engine_rebuild.rst`). `ldpc_top` was built on that engine from the flow of commit cd3442b and taken through three ECOs on its routed database (`runs/ldpc_top_eco.rst`). The third (flow of commit ebd6bdc, then the ECO's route stage of commit 5a6f864, which routed the eight nets of its 12 route markers again and ended with none) is the top of record. Its whole `signoff run --record` (`-j 10`, 51 minutes) read SIGNOFF FAIL with 27 checks passed, among them the deck in its 612 sampled windows, LVS, routing, IR (1.70% VDD, 1.63% VSS at the virus power), power, equivalence, crossings, gatesim, bench, coverage, mutants, the SDC checks and levels, and two failed: electrical, on slew, and slack, only on the pending row for `out_first`'s budget, under which nothing failed any more (the row is now removed). Setup, hold and every port budget pass in all three modes at every corner, `out_first` included; the one failing class is slew: 88 pins over 320 ps at the slow corner, 86 of them link pins of the outer engines (730 ps at worst), whose wires the route stage already laid on M2 and M3 detours (as on the second ECO) and which sign-off sees since the mode SDCs hold the design to 320 ps (the engine's views carry no slew limit). The project's own scripts on it: the four-state check of the routed netlists passes (15 of 15; `scan_out` was unknown on 7 chains before the ECO re-ended them), all 276 scan chains shift, skew across the hierarchy passes (74.3 ps SS, 74.0 ps FF), and flat timing passes hold in every mode and corner but misses setup by 56.1 ps in func and mbist at the slow corner. That flat miss and the slew have causes that an ECO on this build cannot remove: synthesis merged the eight links' identical configuration pipes into `u_link_7`'s, so one flop drives all eight engines across the die (keeping them apart takes 5,180 scan flops against the 5,000 that the top's 20 chains of 250 hold), and the top's global route does not keep every link wire on M6.

![routed engine](runs/ldpc_engine_routed.png)

The routed engine (third build; flow's final picture).

![routed top](runs/ldpc_top_routed.png)

The top of commit cd3442b after its third ECO and the ECO's route stage (flows of commits ebd6bdc and 5a6f864), routed with no violation, drawn from its GDS without M8 and M9 (`make top-handoff-picture`): eight engines around the spine, the central channel between the two rows.

| target (specification) | limit | measured | run |
|---|---|---|---|
| engine `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release` 29 checks, SIGNOFF PASS; on the clean clone of 1f66b41, 27 and 28 (lock not applicable outside the workplace) | `runs/ldpc_engine_rebuild.rst`, rebuild; `runs/make_signoff.rst` |
| engine setup, routed, every mode, SS | 0 ps | +12.7 ps | same run |
| engine hold, routed, every mode, FF | 0 ps | +2.6 ps (thin against the 4 to 6 ps that flat timing took from an earlier engine) | same run |
| engine static IR drop at virus power | 0.4% (aim 0.34%) | 0.243% VDD, 0.308% VSS | same run |
| engine power, virus run | | 82.36 mW | same run |
| engine skew, extracted | 80 ps | 55.7 ps slow, 50.9 ps fast | `make -f scripts/own.mk own-skew`, rebuild |
| SLVT share, engine | 28% | 10.2% | `own-vt`, rebuild |
| engine utilization, placed (specification's measure) | 54% within 1.5 points | 54.52% placed, 56.41% routed | `own-util`, rebuild |
| engine cells | 48,000 | 42,203 synthesized, 46,318 placed | same run |
| top setup, routed, SS | 0 ps | pass in every mode and corner, every port budget too (`out_first` -17.2 ps on the second ECO) | whole run of the third ECO (`--record`), flows of ebd6bdc and 5a6f864; `runs/ldpc_top_eco.rst` |
| top hold, routed, FF | 0 ps | pass in every mode and corner | same run |
| top slew | 320 ps | 88 pins over at SS, 86 of them link pins of the outer engines, 730 ps at worst (listed miss; the limit reaches engine pins since commit ebd6bdc) | same run |
| top global route | no overflow | 0 on this session's top (2,412 on the old top) | `runs/ldpc_top_rebuild.rst`, flow of 1f66b41 |
| top detailed route | 0 violations | 0 after the third ECO's route stage (12 after the ECO's own route); routing and LVS pass in sign-off | same run |
| top port skew and clock slew | 47 ps, 60 ps | pass on the third ECO with the own tree (113 ps and 181 ps on the old top) | whole run of the third ECO; `runs/ldpc_top_rebuild.rst` |
| skew across the hierarchy | 100 ps | 74.3 ps SS, 74.0 ps FF (pass) on the third ECO | `own-skew LEVEL=top`, `runs/ldpc_top_eco.rst` |
| flat timing across the hierarchy | 0 ps | setup -56.1 ps (TNS -79.6 ps) in func and mbist at SS; hold passes (+11.6 ps SS, +3.0 ps FF) on the third ECO (listed miss; -94.8 / -11.3 ps on the second) | `own-flat LEVEL=top`, `runs/ldpc_top_eco.rst` |
| top static IR drop | 2.0% (aim 1.8%) | 1.70% VDD, 1.63% VSS at virus power (pass) | whole run of the third ECO |
| top power | | 663.6 mW virus run, each engine at the 82.36 mW of its own virus run | same run |
| top floorplan check | every target | every target met on this session's top (central channel 11.880 um) and on the trial with the grid fix | `make top-check`, `runs/ldpc_top_rebuild.rst` |
| four-state, no control output unknown after reset | pass | RTL pass (CI); routed netlists of the third ECO pass (15 of 15; `scan_out` of 7 top chains unknown before it) | `make fourstate-netlist`, `runs/ldpc_top_eco.rst` |
| scan shift of every chain, top netlists | pass | 276 of 276 chains on each ECO | `make scan-sim SCAN_TOP=ldpc_top`, `runs/ldpc_top_eco.rst` |
| virus flop toggles against the workload | at least 1.0 | 1.012 engine, 1.005 to 1.006 top, on RTL and netlists | `runs/virus_toggle.rst` |
| virus access, posterior macros | 80% | 63.9%, bound 69.1% at single issue (listed miss) | bench `+test=virus`, specification section Macro access |
| virus access, check-node macros | 80% | 32%, bound 35.1% (listed miss) | same |
| cycles per codeword | 44,000 | 24,629 | engine run above |
| line and branch coverage | 90% | 98.9% / 98.4% engine | engine run above |
| mutants | 26 of 30, 14 of 20 | 93.3%, 90.0% engine | engine run above |

The figures of the old top come from an earlier session's routed top, built on the third engine. The top figures come from the build of commit cd3442b in the working checkout's cache (engine views of the rebuild), through the ECO of commit ebd6bdc and the ECO's route stage of commit 5a6f864 (third ECO; whole sign-off run with `--record`, the project's own scripts on its routed netlists and SPEF); figures of the first two ECOs (flows of c328e9d and c4ed1a0) are given where they are compared. Figures of the engine are from the rebuild (flow of commit 07a7aa0, the same engine flow as commit 1f66b41) and were repeated exactly on the clean clone of 1f66b41.

RTL freeze: the RTL is frozen at commit 5f9a5a6, the last commit that changed `rtl/`. The flat timing of the third ECO calls for a change at synthesis (the merged link pipes), not yet made; see Open.

Closed: specification (with the macro-access bound and the utilization measure), the top's setup, hold and port budgets in every mode and corner, `scan_out` known after reset on the top's netlists, interface, integration notes and review table; reference model; RTL; testbench (eleven runs); constraints for `func`, `shift` and `mbist`; the engine rebuilt, routed and signed off (SIGNOFF PASS) with its views at three corners, one corner a session; `make handoff` with self-contained SDCs for both levels and the top's own LEF and Liberty; the virus flop-toggle check; the IR repair stage for routed databases (proven on a trial engine, not needed by the rebuild); coverage and mutants in CI; CI split into three lanes.

Open (slew, flat timing and the virus access rates are listed in `signoff/pending`): slew at 86 link pins of the outer engines and at two other pins (88 at SS), whose wires the top's route laid on M2 and M3 detours; the top's flat setup (-56.1 ps at SS on configuration lines), for which synthesis must keep the eight links' configuration pipes apart within the top's 5,000 scan places, or the shared pipe must stand at the die's centre, and the top must be built again; the engine's ECO stage, whose route left 12 markers, so the hand-off reads the routed database (`ENGINE_VARIANT=base`); one `make signoff` from a clean checkout through both levels, the top's `signoff run --release` and release 1.0; the virus access rates (listed with their bounds). The ECO's own rules that the next build should carry in its flow: the design-level slew limit in `ldpc_top.sdc` (now only in the mode SDCs, since the cached build was made without it), chains ending on flops with their own reset in the stitch (now re-ended by the ECO), and link wires held to M6 in the global route.

CI: a clean clone of commit e270440 passed `.ci/run` in 16 min 40 s on an idle machine (three lanes; empty HOME, only PATH, FLOW_HOME and PYTHON_EXE set), and one of commit 5a6f864 in 18 min 38 s beside the top's route stage, which the kernel stopped for want of memory while both ran and which was run again alone. Later commits change records and this README only.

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
| `make model` | regenerates the code table and the test cases |
| `make engine-place`, `make top-place` | the flows up to placement (later stages: `-cts`, `-route`, `-final`, `engine-eco`, `engine-abstract`, `top-grt`, `top-route`) |
| `make handoff` | both levels' GDS, LEF, Liberty at three corners, netlist, SPEF and one self-contained SDC a mode, in `build/handoff` |
| `make virus-toggle` | flop toggles of the virus against the workload, on the RTL and both netlists |
| `make signoff` | builds every level and runs `signoff run` on both, the hand-off views and the project's own scripts (four-state on RTL and netlists, scan shift, own timing, skew, Vt and utilization, virus toggles); the engine's steps run while the top is built (`SIGNOFF_JOBS`, 3), failed steps are listed in `build/signoff_failed.txt` |

Build products go to `build/`, which is best made a link to a cache folder.
