# Aljanah-LDPC build and check targets

SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
THREADS ?= 8

.PHONY: all model test-model lint bench ci ci-rest ci-function ci-function-top ci-function-engine

all: lint bench

# reference model and generated files
model:
	$(PYTHON) model/gen_code_pkg.py
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) model/check_model.py

# RTL lint of both levels
RTL_FILES := rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/top/*.sv))
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ldpc_top $(RTL_FILES) $(MODEL_FILES) 2>&1 | tail -n 40

# self-checking bench on the RTL
bench:
	bash scripts/run_bench.sh

# function checks of signoff: the bench at both levels, coverage and mutants at the top
ci-function: ci-function-top ci-function-engine

ci-function-top:
	signoff run signoff/ldpc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top

ci-function-engine:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_engine

# everything that CI runs
# The top's function checks take about 15 minutes, nearly all of it mutants,
# so the engine flow and the short steps run beside them as two more lanes.
# The short steps get their own make with -j 1, because a make that shares the
# job slots takes the flow's slot whenever a stamp step frees it. The engine's
# function checks keep to 4 threads while the mutants have 8.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function-top ci-flow ci-rest

ci-rest:
	$(MAKE) --no-print-directory -j 1 test-model fourstate top-ci ci-function-engine THREADS=4

# The top is handed off, signed off and checked after its ECO stage, the
# two link route stages and the threshold ECO (variant vt); TOP_VARIANT=link2,
# link, eco or base reads an earlier database. TOP_LAST_STAGE is the stage
# that writes the variant.
TOP_VARIANT ?= vt
TOP_LAST_STAGE = $(or $(TOP_LAST_STAGE_$(TOP_VARIANT)),final)
TOP_LAST_STAGE_vt = vt_eco
TOP_LAST_STAGE_link2 = link_route2
TOP_LAST_STAGE_link = link_route
TOP_LAST_STAGE_eco = eco_route

include flow/flow.mk
include flow/top.mk
include flow/ldpc_top/eco.mk
include flow/ldpc_top/eco_route.mk
include flow/ldpc_top/link_route.mk
include flow/ldpc_top/vt_eco.mk
include scripts/checks.mk
include scripts/own.mk
include flow/signoff.mk
include flow/handoff.mk
include scripts/virus/virus.mk

# Layout picture of the handed-off top, from its GDS
.PHONY: top-handoff-picture
top-handoff-picture: $(TOP_STAMPS)/$(TOP_LAST_STAGE).done
	klayout -b -r $(PROJECT_ROOT)/flow/common/gds_picture.py \
	  -rd gds=$(TOP_HANDOFF_RESULTS)/6_final.gds -rd image=$(TOP_ROUTED_PICTURE) -rd width=2000 -rd hide=80,90
