# Aljanah-LDPC

Aljanah-LDPC is the soft-decision retry decoder of an enterprise SSD controller. Codewords that failed hard decoding arrive with a 3-bit soft sample per cell and the adjacent word line's hard bit. Eight identical engines (`ldpc_engine`, 11 SRAMs each) run layered min-sum decoding of a 9,216-bit quasi-cyclic code, and before each of up to three outer passes an engine cancels bit-line and word-line interference and remaps the channel LLRs. The top (`ldpc_top`) dispatches codewords, collects results, descrambles them, checks the sector CRC-32 and holds the register port. The target is ASAP7 at 1.0625 GHz (941 ps) at the slow corner.

![placed engine](runs/ldpc_engine_placed.png)

The placed engine: the SRAM columns face three channels, and the logic band along the south edge faces the top's central channel, with the link pins on the east edge.

## Status

The design is not signed off. RTL, reference model and testbench are complete at full size. The engine is routed to GDS and its second whole `signoff run` passes 23 checks; setup, slew (both on one canceller net) and IR drop are open (`runs/ldpc_engine_signoff.rst`). The top has been taken to its clock tree and global route in trial runs only (`runs/ldpc_top_route.rst`); it has not been routed in detail, and its whole `signoff run` has not been made.

| target (specification) | limit | measured | run |
|---|---|---|---|
| engine setup, routed, every mode, SS | 0 ps | -69.5 ps (listed miss) | `runs/ldpc_engine_signoff.rst`, second run |
| engine hold, routed, every mode, FF | 0 ps | +2.8 ps | `runs/ldpc_engine_signoff.rst`, second run |
| engine slew | 320 ps | 87 to 92 pins up to 569 ps (listed miss) | `runs/ldpc_engine_signoff.rst`, second run |
| engine placed at SS | WNS >= -47 ps | 0 ps (WNS 0) | `runs/ldpc_engine_route.rst`, fourth run |
| engine routing DRC | 0 | 0 | `runs/ldpc_engine_signoff.rst`, second run |
| engine static IR drop at virus power | 0.4% | 1.21% VDD, 1.22% VSS (listed miss) | `runs/ldpc_engine_signoff.rst`, second run |
| engine power on the workload | | 81.6 mW | `runs/ldpc_engine_signoff.rst`, second run |
| top after the clock tree, new engine views | 0 ps | -33.7 ps setup on test ports under the flow SDC, +14.5 ps hold | `runs/ldpc_top_route.rst` |
| top global route | no overflow | 37,028 on the new engine views (listed miss) | `runs/ldpc_top_route.rst` |
| top static IR drop | 2.0% | not run (floorplan estimate 1.7%) | `runs/ldpc_top_floorplan.rst` |
| cycles per codeword (`bench_codeword_cycles`) | 44,000 | 24,629 | bench `+test=workload` |
| user data per engine | 0.2 Gb/s | 0.35 Gb/s | bench `+test=workload` |
| engine utilization | 54% | 55% placed, 57% routed | `runs/ldpc_engine_route.rst`, fourth run |
| engine cells | 48,000 (synthesis 1.5 times) | 42,203 synthesized | `runs/ldpc_engine_signoff.rst`, second run |
| top cells of its own | 26,000 | 13,344 synthesized | `runs/ldpc_top_place.rst` |
| engine skew (estimated parasitics) | 80 ps | 61.7 ps slow, 49.5 ps fast (third run) | `make own-skew` |
| SLVT share, engine | 28% | 9.9% (third run) | `make own-vt` |
| scan chains | 250 flops | engine 181; top 247 in 20 chains, reg_clk apart (trial run) | `runs/ldpc_top_route.rst` |
| memory BIST on the final engine netlist | pass | pass (gatesim) | `runs/ldpc_engine_signoff.rst`, second run |
| virus access, posterior macros | 80% | 63.9% (listed miss) | bench `+test=virus` |
| virus access, check-node macros | 80% | 32% (listed miss, bound by the store) | bench `+test=virus` |
| line and branch coverage | 90% | pass | `runs/bench_mutants.rst` |
| mutants | 26 of 30, 14 of 20 | pass at both levels | `runs/bench_mutants.rst` |

The engine's layout and sign-off figures come from RTL commit dcce85e (the BIST command registered beside each SRAM). The top's trial runs used RTL commit 5f9a5a6 on the third routed engine's views. Bench, coverage and mutants were measured again on commit 5f9a5a6. The skew and SLVT figures are from the third routed engine and were not measured again. Every miss stands in `signoff/pending`.

Closed: specification, interface, integration notes and review table; reference model with its own checks; RTL of every unit; the self-checking testbench (eleven runs, all passing); constraints for the modes `func`, `shift` and `mbist`; floorplans of both levels; engine placement, clock tree, routing and GDS with a clean route; scan chains of at most 250 flops that never mix clocks; the engine's views at three corners, one corner a session; the four-state, scan shift, SLVT, utilization, skew and flat-timing scripts; `make handoff` and `make signoff`.

Open: the engine's canceller net (setup and slew, to be split by an ECO on the routed database) and its IR drop (1.21% against 0.4%); the top on the new engine views with its link regions: global route, detailed route, GDS, IR and its whole `signoff run`; flat timing on routed parasitics of both levels; RTL freeze. `make signoff` has not been run from a clean checkout.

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
| `make engine-place`, `make top-place` | the flows up to placement (later stages: `-cts`, `-route`, `-final`, `engine-abstract`, `top-grt`) |
| `make handoff` | both levels' GDS, netlist, SPEF and SDC, and the engine's LEF and Liberty, in `build/handoff` |
| `make signoff` | builds every level, then runs `signoff run` on both and the project's own scripts |

Build products go to `build/`, which is best made a link to a cache folder.
