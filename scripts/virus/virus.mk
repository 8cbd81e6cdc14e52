# Flop toggles of the power virus against the sustained workload
# make virus-toggle | virus-toggle-rtl | virus-toggle-engine | virus-toggle-top | virus-toggle-bad

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
VIRUS_BUILD ?= build/virus
VIRUS_THREADS ?= 2
VIRUS_ENGINE_NETLIST ?= build/flow/ldpc_engine/results/asap7/ldpc_engine/base/6_final.v
VIRUS_TOP_NETLIST ?= build/flow/ldpc_top/results/asap7/ldpc_top/$(or $(TOP_VARIANT),vt)/6_final.v
VIRUS_BAD_WINDOW ?= tests/cases/virus_toggle/idle_window.json

# design and bench
VIRUS_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ldpc_top.json"))["files"]))')
VIRUS_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/ldpc_top.json"))["clocks"][0]["period_ns"])')
VIRUS_ENGINE := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/ldpc_engine.json"))["bench"]["instance"].split(".")[-1])')
VIRUS_OTHER_ENGINES := $(filter-out $(VIRUS_ENGINE),$(foreach engine,0 1 2 3 4 5 6 7,u_engine_$(engine)))
VIRUS_MODELS := $(sort $(wildcard tb/models/*.sv))
VIRUS_BENCH := tb/ldpc_tb.sv scripts/virus/toggle_counter.sv
VIRUS_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x28 ICGx2_ASAP7_75t_R

# The engine level keeps the top's RTL and puts the engine netlist in place of rtl/engine.
VIRUS_SOURCES_rtl = $(VIRUS_RTL) $(VIRUS_MODELS)
VIRUS_SOURCES_engine = $(filter-out rtl/engine/%,$(VIRUS_RTL)) $(VIRUS_ENGINE_NETLIST) $(VIRUS_BUILD)/cells.v $(VIRUS_MODELS)
VIRUS_SOURCES_top = $(VIRUS_TOP_NETLIST) $(VIRUS_ENGINE_NETLIST) $(VIRUS_BUILD)/cells.v $(VIRUS_MODELS)

# Cell models from Liberty
# The kit's Verilog models rest on UDP tables and specify-block delayed signals, which Verilator
# cannot run, so Yosys writes plain models from the Liberty functions of all three flavours.
# Yosys skips the clock gates (no function on IQ), so every clock gate of the libraries gets the
# model of tb/models/ICGx2_ASAP7_75t_R.sv under its own name. The top's ECO put in an ICGx8DC.
VIRUS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIRUS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIRUS_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
VIRUS_GATE_MODEL = tb/models/ICGx2_ASAP7_75t_R.sv

# The models are remade when this file changes, since a build folder from before the clock gate
# models kept its old cells.v and the top's bench stopped again.
$(VIRUS_BUILD)/cells.v: $(VIRUS_LIBERTY) $(VIRUS_GATE_MODEL) scripts/virus/virus.mk
	@mkdir -p $(@D)
	yosys -q -l $(VIRUS_BUILD)/cells.log -p '$(foreach lib,$(VIRUS_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part'
	gates=$$(for lib in $(VIRUS_LIBERTY); do zcat -f $$lib; done | grep -o 'cell *( *ICG[A-Za-z0-9_]*' \
	  | sed 's/.*( *//' | sort -u | grep -v -x $(basename $(notdir $(VIRUS_GATE_MODEL)))); \
	test -n "$$gates" || { echo "virus: no clock gate found in the Liberty files"; exit 1; }; \
	for gate in $$gates; do sed "s/^module ICGx2_ASAP7_75t_R\b/module $$gate/" $(VIRUS_GATE_MODEL) >> $@.part; done
	mv $@.part $@

# Flops of the RTL, as Yosys infers them
VIRUS_READ_RTL = read_slang --keep-hierarchy $(addprefix --blackboxed-module ,$(VIRUS_MACROS)) --top ldpc_top $(VIRUS_SOURCES_rtl)

$(VIRUS_BUILD)/rtl/design.json: $(VIRUS_SOURCES_rtl)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(VIRUS_READ_RTL); hierarchy -top ldpc_top; proc; flatten; memory_collect; opt_clean; write_json $@'

# Counting benches
$(VIRUS_BUILD)/rtl/toggle_bench.sv: $(VIRUS_BUILD)/rtl/design.json scripts/virus/flops.py
	$(PYTHON) scripts/virus/flops.py --out $@ --engine $(VIRUS_ENGINE) --rtl $<

$(VIRUS_BUILD)/engine/toggle_bench.sv: $(VIRUS_ENGINE_NETLIST) scripts/virus/flops.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/virus/flops.py --out $@ --netlist engine $(VIRUS_ENGINE) $<

$(VIRUS_BUILD)/top/toggle_bench.sv: $(VIRUS_TOP_NETLIST) $(VIRUS_ENGINE_NETLIST) scripts/virus/flops.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/virus/flops.py --out $@ --netlist own . $(VIRUS_TOP_NETLIST) \
	  --netlist engine $(VIRUS_ENGINE) $(VIRUS_ENGINE_NETLIST) \
	  $(foreach engine,$(VIRUS_OTHER_ENGINES),--netlist engines $(engine) $(VIRUS_ENGINE_NETLIST))

# Build and both runs of one level
# DFG optimisation is off because Verilator 5.046 stops with internal errors on the hierarchical references.
define virus_level
$(VIRUS_BUILD)/$(1)/obj/toggle_bench: $(VIRUS_BUILD)/$(1)/toggle_bench.sv $(VIRUS_SOURCES_$(1)) $(VIRUS_BENCH)
	/usr/bin/time -o $(VIRUS_BUILD)/$(1)/build.time -f '%e s %M kB' \
	  verilator --binary --timing -j $(VIRUS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MULTITOP -fno-dfg -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module toggle_bench -o toggle_bench --Mdir $(VIRUS_BUILD)/$(1)/obj \
	  $(VIRUS_SOURCES_$(1)) $(VIRUS_BENCH) $(VIRUS_BUILD)/$(1)/toggle_bench.sv > $(VIRUS_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -m 5 -E '%Error|error:' $(VIRUS_BUILD)/$(1)/build.log; exit 1; }

$(VIRUS_BUILD)/$(1)/%.txt: $(VIRUS_BUILD)/$(1)/obj/toggle_bench
	/usr/bin/time -o $(VIRUS_BUILD)/$(1)/$$*.time -f '%e s %M kB' \
	  $$< +test=$$* +toggle_record=$$@.part +period_ns=$(VIRUS_PERIOD) > $(VIRUS_BUILD)/$(1)/$$*.log 2>&1
	mv $$@.part $$@

virus-toggle-$(1): $(VIRUS_BUILD)/$(1)/virus.txt $(VIRUS_BUILD)/$(1)/workload.txt
	$(PYTHON) scripts/virus/compare.py --level $(1) $(VIRUS_BUILD)/$(1)
endef
$(foreach level,rtl engine top,$(eval $(call virus_level,$(level))))

.PHONY: virus-toggle virus-toggle-rtl virus-toggle-engine virus-toggle-top virus-toggle-bad
.PRECIOUS: $(VIRUS_BUILD)/%.txt

# A netlist build takes up to 6.4 GB, so the levels run one after another even under make -j.
.NOTPARALLEL: virus-toggle
virus-toggle: virus-toggle-rtl virus-toggle-engine virus-toggle-top

# An idle stretch of the virus run in place of its window, which must fail
virus-toggle-bad: $(VIRUS_BUILD)/rtl/virus.txt $(VIRUS_BUILD)/rtl/workload.txt
	$(PYTHON) scripts/virus/compare.py --level rtl --window $(VIRUS_BAD_WINDOW) $(VIRUS_BUILD)/rtl
