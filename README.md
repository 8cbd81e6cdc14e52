# Aljanah-LDPC

Aljanah-LDPC is the soft-decision retry decoder of an enterprise SSD controller. Codewords that failed hard decoding arrive with a 3-bit soft sample per cell and the adjacent word line's hard bit. Eight identical engines (`ldpc_engine`, 11 SRAMs each) run layered min-sum decoding of a 9,216-bit quasi-cyclic code, and before each of up to three outer passes an engine cancels bit-line and word-line interference and remaps the channel LLRs. The top (`ldpc_top`) dispatches codewords, collects results, descrambles them, checks the sector CRC-32 and holds the register port. The target is ASAP7 at 1.0625 GHz (941 ps) at the slow corner.

![placed engine](runs/ldpc_engine_placed.png)

The placed engine: the SRAM columns face three channels, and the logic band along the south edge faces the top's central channel, with the link pins on the east edge.

## Status

The design is not signed off. RTL, reference model and testbench are complete at full size, and the RTL is frozen at commit 5f9a5a6 (see below). The engine is routed to GDS, taken through an ECO on its routed database, and its third whole `signoff run` passes every check but IR drop (`runs/ldpc_engine_signoff.rst`). The top has been built from synthesis on the ECO engine's views through global route, where `signoff run --early` passes its constraints and taps. Its detailed route was started and stopped after 63 minutes at about 10,700 violations (`runs/ldpc_top_route.rst`), so the top has no GDS and no whole `signoff run` yet.

![routed engine](runs/ldpc_engine_routed.png)

The routed engine after the ECO (flow's final picture).

| target (specification) | limit | measured | run |
|---|---|---|---|
| engine setup, routed, every mode, SS | 0 ps | +11.1 ps | `runs/ldpc_engine_signoff.rst`, third run |
| engine hold, routed, every mode, FF | 0 ps | +6.4 ps | `runs/ldpc_engine_signoff.rst`, third run |
| engine slew | 320 ps | no pin over | `runs/ldpc_engine_signoff.rst`, third run |
| engine routing DRC | 0 | 0 | `runs/ldpc_engine_signoff.rst`, third run |
| engine static IR drop at virus power | 0.4% | 1.21% VDD, 1.22% VSS (listed miss) | `runs/ldpc_engine_signoff.rst`, third run |
| engine power on the workload | | 81.6 mW | `runs/ldpc_engine_signoff.rst`, third run |
| engine skew, extracted | 80 ps | 65.3 ps slow, 59.1 ps fast | `make own-skew`, ECO engine |
| SLVT share, engine | 28% | 10.3% | `make own-vt`, ECO engine |
| engine utilization | 54% | 57.0% routed (within 3 points) | `make own-util`, ECO engine |
| engine flat timing, extracted, every mode | 0 ps | +10.0 ps setup, +6.4 ps hold | `make own-flat`, ECO engine |
| engine cells | 48,000 (synthesis 1.5 times) | 42,203 synthesized | `runs/ldpc_engine_signoff.rst`, third run |
| top after the clock tree | 0 ps | +6.9 ps setup, +13.8 ps hold (flow SDC) | `runs/ldpc_top_route.rst`, final build |
| top global route | no overflow | 2,412 (listed miss, left to the detailed router) | `runs/ldpc_top_route.rst`, final build |
| top detailed route | 0 violations | 16,092 after the first pass, stopped in the second (listed miss) | `runs/ldpc_top_route.rst`, final build |
| top floorplan check | every target | all but the central channel, 12.024 um against 12 (listed miss) | `scripts/check_floorplan_top.tcl`, final build |
| top static IR drop | 2.0% | not run (floorplan estimate 1.7%) | `runs/ldpc_top_floorplan.rst` |
| cycles per codeword (`bench_codeword_cycles`) | 44,000 | 24,629 | `runs/ldpc_engine_signoff.rst`, third run |
| user data per engine | 0.2 Gb/s | 0.35 Gb/s | bench `+test=workload` |
| top cells of its own | 26,000 | 13,344 synthesized | `runs/ldpc_top_place.rst` |
| scan chains | 250 flops | engine 181; top 247 in 20 chains, reg_clk apart | final top build |
| memory BIST on the final engine netlist | pass | pass (gatesim) | `runs/ldpc_engine_signoff.rst`, third run |
| virus access, posterior macros | 80% | 63.9% (listed miss) | bench `+test=virus` |
| virus access, check-node macros | 80% | 32% (listed miss, bound by the store) | bench `+test=virus` |
| line and branch coverage | 90% | 98.9% lines, 98.4% branches | `runs/ldpc_engine_signoff.rst`, third run |
| mutants | 26 of 30, 14 of 20 | 93.3%, 90.0% (engine) | `runs/ldpc_engine_signoff.rst`, third run |

The engine's figures come from the ECO (commit 9eecd5f) on the fourth routed run of RTL commit dcce85e; the engine RTL has not changed since. The top's final build ran on commit 6777408 with RTL commit 5f9a5a6. Every miss stands in `signoff/pending`. A clean clone of commit f90c5f7 passed `.ci/run` in 32 minutes on this machine.

RTL freeze: the RTL is frozen at commit 5f9a5a6, the last commit that changed `rtl/`. Both levels were built on it, and the runs since then called for no RTL change: the engine's last misses were closed by an ECO, and the top's congestion came from placement and routing settings. Any later RTL change needs a reason from a report, a review or a failing test, written in its commit.

Closed: specification, interface, integration notes and review table; reference model with its own checks; RTL of every unit; the self-checking testbench (eleven runs, all passing); constraints for the modes `func`, `shift` and `mbist`; floorplans of both levels; the engine's placement, clock tree, routing, ECO and GDS, with setup, hold, slew and DRC passing sign-off; scan chains of at most 250 flops that never mix clocks; the engine's views at three corners, one corner a session; the four-state, scan shift, SLVT, utilization, skew and flat-timing scripts, run on the ECO engine; coverage and mutants in CI; `make handoff` and `make signoff`.

Open: the engine's IR drop (1.22% against 0.4%, worst at the table SRAM); the top's detailed route, which needs the engine's link pins spread over the band (an engine build from its floorplan), then the top's GDS, IR and whole `signoff run`; the own scripts at the top on routed data. `make signoff` has not been run from a clean checkout.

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
| `scripts/` | the project's own checks (four-state, scan shift, floorplan) |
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
| `make handoff` | both levels' GDS, netlist, SPEF and SDC, and the engine's LEF and Liberty, in `build/handoff` |
| `make signoff` | builds every level, then runs `signoff run` on both and the project's own scripts |

Build products go to `build/`, which is best made a link to a cache folder.
