# Own sign-off checks on the flows' results
# make -f scripts/own.mk own-vt own-util own-skew own-flat [LEVEL=engine|top]

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OWN_SCRIPTS = $(PROJECT_ROOT)/scripts/signoff_own
OWN_BUILD ?= $(PROJECT_ROOT)/build/own
OWN_THREADS ?= 2
OWN_OPENROAD = openroad -exit -no_init -no_splash -threads $(OWN_THREADS)
OWN_STA = sta -no_splash -exit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Liberty at one corner
# The same files as the platform lists for LVT, RVT and SLVT, and the SRAMs,
# which have a typical view only.
OWN_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_VTS = LVT RVT SLVT
OWN_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x28
own_liberty = $(foreach vt,$(OWN_VTS),$(addprefix $(OWN_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,$(OWN_MACROS),$(OWN_NLDM)/$(macro).lib)
OWN_LIBERTY_slow = $(call own_liberty,SS)
OWN_LIBERTY_fast = $(call own_liberty,FF)

# Flow results
# The latest database of each level, and its extracted SPEF where one exists.
OWN_ENGINE_RESULTS ?= $(PROJECT_ROOT)/build/flow/ldpc_engine/results/asap7/ldpc_engine/base
OWN_TOP_RESULTS ?= $(PROJECT_ROOT)/build/flow/ldpc_top/results/asap7/ldpc_top/$(or $(TOP_VARIANT),vt)
own_latest = $(lastword $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
OWN_ENGINE_DB ?= $(call own_latest,$(OWN_ENGINE_RESULTS))
OWN_TOP_DB ?= $(call own_latest,$(OWN_TOP_RESULTS))
OWN_ENGINE_VIEW_slow ?= $(OWN_ENGINE_RESULTS)/ldpc_engine_slow.lib
OWN_ENGINE_VIEW_fast ?= $(OWN_ENGINE_RESULTS)/ldpc_engine_fast.lib

LEVEL ?= engine
ifeq ($(LEVEL),engine)
OWN_DESIGN = ldpc_engine
OWN_DB ?= $(OWN_ENGINE_DB)
OWN_UTIL_DB ?= $(wildcard $(OWN_ENGINE_RESULTS)/../base/3_place.odb)
OWN_SKEW_LIMIT ?= 80
OWN_UTIL_TARGET ?= 54
OWN_SKEW_VIEW_slow =
OWN_SKEW_VIEW_fast =
else ifeq ($(LEVEL),top)
OWN_DESIGN = ldpc_top
OWN_DB ?= $(OWN_TOP_DB)
OWN_UTIL_DB ?= $(wildcard $(OWN_TOP_RESULTS)/../base/3_place.odb)
OWN_SKEW_LIMIT ?= 100
OWN_UTIL_TARGET ?=
# The top's tree is judged with the engines' insertion delay from their views.
OWN_SKEW_VIEW_slow = $(OWN_ENGINE_VIEW_slow)
OWN_SKEW_VIEW_fast = $(OWN_ENGINE_VIEW_fast)
else
$(error LEVEL is $(LEVEL), not engine or top)
endif
OWN_SPEF ?= $(wildcard $(basename $(OWN_DB)).spef)
OWN_SLVT_LIMIT ?= 28
# The specification holds the placed engine within 1.5 points of 54%.
OWN_UTIL_TOLERANCE ?= 1.5

# Netlists and parasitics for flat timing
# Until a level is finished, its latest database is written out with a
# placement estimate of its parasitics, and the timing is flagged so.
ifneq ($(wildcard $(OWN_ENGINE_RESULTS)/6_final.v),)
OWN_ENGINE_NETLIST ?= $(OWN_ENGINE_RESULTS)/6_final.v
OWN_ENGINE_PARASITICS ?= $(OWN_ENGINE_RESULTS)/6_final.spef
else
OWN_ENGINE_NETLIST ?= $(OWN_BUILD)/ldpc_engine_estimate.v
OWN_ENGINE_PARASITICS ?= $(OWN_BUILD)/ldpc_engine_estimate.spef
OWN_ESTIMATE = 1
endif
ifneq ($(wildcard $(OWN_TOP_RESULTS)/6_final.v),)
OWN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_TOP_PARASITICS ?= $(OWN_TOP_RESULTS)/6_final.spef
else
OWN_TOP_NETLIST ?= $(OWN_BUILD)/ldpc_top_estimate.v
OWN_TOP_PARASITICS ?= $(OWN_BUILD)/ldpc_top_estimate.spef
ifeq ($(LEVEL),top)
OWN_ESTIMATE = 1
endif
endif
OWN_ESTIMATE ?= 0
OWN_MODES = func shift mbist
OWN_CORNERS = slow fast

.PHONY: own-vt own-util own-skew own-flat own-all

own-all: own-vt own-util own-skew own-flat

# Vt mix
own-vt:
	@mkdir -p $(OWN_BUILD)
	CHECK_DB=$(OWN_DB) VT_SLVT_LIMIT=$(OWN_SLVT_LIMIT) \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/vt_share.tcl 2>&1 | tee $(OWN_BUILD)/vt_$(LEVEL).log; \
	  exit $${PIPESTATUS[0]}

# Utilization
# Judged on the placed database, before the tree, where the specification
# defines it; the routed figure is reported beside it.
own-util:
	@mkdir -p $(OWN_BUILD)
	CHECK_DB=$(OWN_UTIL_DB) UTIL_TARGET=$(OWN_UTIL_TARGET) UTIL_TOLERANCE=$(OWN_UTIL_TOLERANCE) \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/utilization.tcl 2>&1 | tee $(OWN_BUILD)/util_$(LEVEL).log; \
	  status=$${PIPESTATUS[0]}; \
	  CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) $(OWN_SCRIPTS)/utilization.tcl 2>&1 | tee -a $(OWN_BUILD)/util_$(LEVEL).log; \
	  exit $$(( status | $${PIPESTATUS[0]} ))

# Clock skew, one corner a session
own-skew:
	@mkdir -p $(OWN_BUILD)
	@status=0; \
	$(foreach corner,$(OWN_CORNERS), \
	  echo "skew of $(OWN_DESIGN) at $(corner): $(OWN_BUILD)/skew_$(LEVEL)_$(corner).log"; \
	  CHECK_DB=$(OWN_DB) CHECK_CORNER=$(corner) CHECK_SPEF=$(OWN_SPEF) SKEW_LIMIT=$(OWN_SKEW_LIMIT) \
	  CHECK_LIBERTY='$(OWN_LIBERTY_$(corner)) $(OWN_SKEW_VIEW_$(corner))' SKEW_ENGINE_LIBERTY=$(OWN_SKEW_VIEW_$(corner)) \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/$(OWN_DESIGN)_func.sdc \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/skew.tcl > $(OWN_BUILD)/skew_$(LEVEL)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(clock |  [0-9]|FAIL|skew:)' $(OWN_BUILD)/skew_$(LEVEL)_$(corner).log;) \
	exit $$status

# Flat timing, one mode and corner a session
own-flat: $(OWN_ENGINE_NETLIST) $(if $(filter top,$(LEVEL)),$(OWN_TOP_NETLIST))
	@mkdir -p $(OWN_BUILD)
	@status=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS), \
	  FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_LIBERTY='$(OWN_LIBERTY_$(corner))' \
	  FLAT_ENGINE_NETLIST=$(OWN_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(OWN_ENGINE_PARASITICS) \
	  $(if $(filter top,$(LEVEL)),FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_PARASITICS)) \
	  FLAT_ESTIMATE=$(OWN_ESTIMATE) \
	  $(OWN_STA) $(OWN_SCRIPTS)/flat_timing.tcl > $(OWN_BUILD)/flat_$(LEVEL)_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(FAIL|flat_timing:)' $(OWN_BUILD)/flat_$(LEVEL)_$(mode)_$(corner).log;)) \
	exit $$status

# Estimated views of a level without a finished layout
$(OWN_BUILD)/ldpc_engine_estimate.v: $(OWN_ENGINE_DB)
	@mkdir -p $(OWN_BUILD)
	CHECK_DB=$< CHECK_LIBERTY='$(OWN_LIBERTY_slow)' ESTIMATE_NETLIST=$@ \
	  ESTIMATE_SPEF=$(OWN_BUILD)/ldpc_engine_estimate.spef \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/write_estimate.tcl > $(OWN_BUILD)/ldpc_engine_estimate.log 2>&1 \
	  || { tail -n 5 $(OWN_BUILD)/ldpc_engine_estimate.log; rm -f $@; exit 1; }

$(OWN_BUILD)/ldpc_top_estimate.v: $(OWN_TOP_DB)
	@mkdir -p $(OWN_BUILD)
	CHECK_DB=$< CHECK_LIBERTY='$(OWN_LIBERTY_slow) $(wildcard $(OWN_ENGINE_VIEW_slow))' ESTIMATE_NETLIST=$@ \
	  ESTIMATE_SPEF=$(OWN_BUILD)/ldpc_top_estimate.spef \
	  $(OWN_OPENROAD) $(OWN_SCRIPTS)/write_estimate.tcl > $(OWN_BUILD)/ldpc_top_estimate.log 2>&1 \
	  || { tail -n 5 $(OWN_BUILD)/ldpc_top_estimate.log; rm -f $@; exit 1; }
