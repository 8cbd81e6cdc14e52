# Aljanah-LDPC

Aljanah-LDPC is the soft-decision retry decoder of an enterprise SSD controller. Codewords that failed hard decoding arrive with a 3-bit soft sample per cell and the adjacent word line's hard bit. Eight identical engines (`ldpc_engine`, 11 SRAMs each) run layered min-sum decoding of a 9,216-bit quasi-cyclic code, and before each of up to three outer passes an engine cancels bit-line and word-line interference and remaps the channel LLRs. The top (`ldpc_top`) dispatches codewords, collects results, descrambles them, checks the sector CRC-32 and holds the register port. The target is ASAP7 at 1.0625 GHz (941 ps) at the slow corner.

![placed engine](runs/ldpc_engine_placed.png)

The placed engine: the SRAM columns face three channels, and the logic band along the south edge faces the top's central channel, with the link pins on the east edge.

## Status

The design is not signed off as a whole. `ldpc_engine` reads **SIGNOFF PASS** (its whole `signoff run --record` at the virus power, repeated exactly on a clean clone of commit 1f66b41 by `make signoff` and again in this checkout beside the top's runs, which let the top's `levels` check pass; `runs/make_signoff.rst`, `runs/ldpc_engine_rebuild.rst`). `ldpc_top` was built on that engine from the flow of commit cd3442b and taken through its ECO stage, which now ends with a clean detailed route (`runs/ldpc_top_eco.rst`). Two ECOs ran on that build. The first (flow of commit c328e9d) had its whole sign-off run: the deck in its 612 sampled windows, LVS, routing, IR, output setup, hold, port skew, clock slew, power, equivalence, crossings, the BIST gate-level run and mutants passed; setup missed by 37.2 ps on one link path and slew on 91 pins. The second (flow of commit c4ed1a0, the flow as committed) was signed off in part (`--only` the layout and timing checks, then the deck alone; no function checks, no record): the deck (612 sampled windows), LVS, routing, IR, levels, slew, capacitance, setup and hold pass in every mode and corner, and only the port `out_first` misses its output budget, by 17.2 ps. The project's own skew across the hierarchy passes (83.3 ps SS, 77.0 ps FF, against 100), every one of the 276 scan chains shifts on the netlists, and flat timing across the hierarchy still fails (setup -94.8 ps, hold -11.3 ps at SS); the top's timing on the engine's view cannot see that gap, since the view's input checks are scalars written with no input slew. `scan_out` of 7 of the top's 20 chains is unknown after reset on the netlists. The ECO's incremental global route did not end on this top; the ECO now routes every net globally, as the global-route stage does, since its detailed route takes up every net again in any case.

![routed engine](runs/ldpc_engine_routed.png)

The routed engine (third build; flow's final picture).

![routed top](runs/ldpc_top_routed.png)

The top of commit cd3442b after its second ECO (flow of commit c4ed1a0), routed with no violation, drawn from its GDS without M8 and M9 (`make top-handoff-picture`): eight engines around the spine, the central channel between the two rows.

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
| top setup, routed, SS | 0 ps | pass on the second ECO; output setup -17.2 ps on `out_first` alone (listed miss); first ECO -37.2 ps on 3 endpoints | sign-off run of the second ECO (`--only`), flow of c4ed1a0; `runs/ldpc_top_eco.rst` |
| top hold, routed, FF | 0 ps | pass on both ECOs (-1.1 ps before them) | same run |
| top slew | 320 ps | pass on the second ECO (91 pins over on the first, 1,267 before the ECO) | same run |
| top global route | no overflow | 0 on this session's top (2,412 on the old top) | `runs/ldpc_top_rebuild.rst`, flow of 1f66b41 |
| top detailed route | 0 violations | 0 after each ECO (30 at the route stage, all but one at the south-edge pins that the ECO moves); routing and LVS pass in sign-off | same run; first ECO's whole run |
| top port skew and clock slew | 47 ps, 60 ps | pass on this session's top with the own tree (113 ps and 181 ps on the old top) | `runs/ldpc_top_rebuild.rst` |
| skew across the hierarchy | 100 ps | 83.3 ps SS, 77.0 ps FF (pass) on the second ECO; 74.1 / 74.4 ps on the first | `own-skew LEVEL=top`, `runs/ldpc_top_eco.rst` |
| flat timing across the hierarchy | 0 ps | setup -94.8 ps, hold -11.3 ps at SS on the second ECO (-160.7 / -16.0 ps on the first; listed miss) | `own-flat LEVEL=top`, `runs/ldpc_top_eco.rst` |
| top static IR drop | 2.0% (aim 1.8%) | passes in the sign-off run of the first ECO; 1.70% VDD, 1.63% VSS at virus power (664 mW) on the route-stage database of the 1f66b41 top | same run; `runs/ldpc_top_ir.rst` |
| top power | | 664 mW virus run, each engine at the 82.36 mW of its own virus run | `runs/ldpc_top_ir.rst` |
| top floorplan check | every target | every target met on this session's top (central channel 11.880 um) and on the trial with the grid fix | `make top-check`, `runs/ldpc_top_rebuild.rst` |
| four-state, no control output unknown after reset | pass | RTL pass (CI); netlists of the first ECO: every control output known, `scan_out` of 7 of the top's 20 chains unknown, every engine chain known (listed miss) | `make fourstate-netlist`, `runs/ldpc_top_eco.rst` |
| scan shift of every chain, top netlists | pass | 276 of 276 chains on each ECO | `make scan-sim SCAN_TOP=ldpc_top`, `runs/ldpc_top_eco.rst` |
| virus flop toggles against the workload | at least 1.0 | 1.012 engine, 1.005 to 1.006 top, on RTL and netlists | `runs/virus_toggle.rst` |
| virus access, posterior macros | 80% | 63.9%, bound 69.1% at single issue (listed miss) | bench `+test=virus`, specification section Macro access |
| virus access, check-node macros | 80% | 32%, bound 35.1% (listed miss) | same |
| cycles per codeword | 44,000 | 24,629 | engine run above |
| line and branch coverage | 90% | 98.9% / 98.4% engine | engine run above |
| mutants | 26 of 30, 14 of 20 | 93.3%, 90.0% engine | engine run above |

The figures of the old top come from an earlier session's routed top, built on the third engine. The top figures come from the build of commit cd3442b in the working checkout's cache (engine views of the rebuild), through the ECO stage of commit c328e9d (first ECO; its whole sign-off run with `-D top_variant=eco1`, a copy of that ECO's results, without `--record`) and of commit c4ed1a0 (second ECO; sign-off `--only` lock, size, placement, structure, design, grid, equiv, crossings, parasitics, electrical, slack, corners, macros, lvs, clocks, power, ir, gatesim and routing). Figures of the engine are from the rebuild (flow of commit 07a7aa0, the same engine flow as commit 1f66b41) and were repeated exactly on the clean clone of 1f66b41.

RTL freeze: the RTL is frozen at commit 5f9a5a6, the last commit that changed `rtl/`. The runs since called for no RTL change.

Closed: specification (with the macro-access bound and the utilization measure), interface, integration notes and review table; reference model; RTL; testbench (eleven runs); constraints for `func`, `shift` and `mbist`; the engine rebuilt, routed and signed off (SIGNOFF PASS) with its views at three corners, one corner a session; `make handoff` with self-contained SDCs for both levels and the top's own LEF and Liberty; the virus flop-toggle check; the IR repair stage for routed databases (proven on a trial engine, not needed by the rebuild); coverage and mutants in CI; CI split into three lanes.

Open, all listed in `signoff/pending`: the port `out_first`, 17.2 ps short of its output budget on the second ECO; the top's flat timing across the hierarchy, for which the engine's views need input checks that follow the slew and the top needs to be built again on them; `scan_out` of 7 top chains after reset on the netlists; the whole sign-off run of the second ECO with `--record` (the function checks, the SDC checks and the record not run on it); the engine's ECO stage, whose route left 12 markers, so the hand-off reads the routed database (`ENGINE_VARIANT=base`); one `make signoff` from a clean checkout through both levels, the top's `signoff run --release` and release 1.0; the virus access rates (listed with their bounds).

CI: a clean clone of commit 89a5675 passed `.ci/run` in 19 minutes (1,130 s, beside a top build on four threads; three lanes; empty HOME, only PATH, FLOW_HOME and PYTHON_EXE set), and one of commit 1f66b41 in 947 s on an idle machine. Later commits change records and this README only.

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
