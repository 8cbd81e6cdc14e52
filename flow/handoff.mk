# Hand-off views of both levels

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

HANDOFF ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPTS = $(PROJECT_ROOT)/flow/handoff

# The builds that are handed off. With HANDOFF_BUILDS empty, finished
# results are taken as they stand and no stage of either flow runs.
HANDOFF_BUILDS ?= engine-abstract top-$(TOP_LAST_STAGE)
HANDOFF_ENGINE_RESULTS ?= $(ENGINE_HANDOFF_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_HANDOFF_RESULTS)

HANDOFF_ENGINE = $(HANDOFF)/ldpc_engine
HANDOFF_TOP = $(HANDOFF)/ldpc_top
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

HANDOFF_ENGINE_VIEWS = $(addprefix $(HANDOFF_ENGINE)/ldpc_engine,.gds .lef .v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/ldpc_top,.gds .lef .v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

.PHONY: handoff handoff-views
handoff: $(HANDOFF_BUILDS)
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@cd $(HANDOFF) && ls -l ldpc_engine ldpc_top
	@cat $(HANDOFF_WORK)/times.txt

# Tool sessions
# Each session's log, time and peak memory go to the work folder.
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_KIT=$(HANDOFF_WORK)/kit.tcl
# $(1) step, $(2) script, $(3) tool
handoff_session = /usr/bin/time -a -o $(HANDOFF_WORK)/times.txt -f '$(1) %e s %M kB' \
  $(3) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }
handoff_openroad = $(call handoff_session,$(1),$(2),openroad)
handoff_sta = $(call handoff_session,$(1),$(2),sta)

# Libraries of each corner, as the platform lists them
HANDOFF_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ldpc_engine/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_WORK)/orfs

$(HANDOFF_WORK)/kit.tcl: $(PROJECT_ROOT)/flow/common/settings.mk
	@mkdir -p $(@D)
	$(HANDOFF_ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-MACRO_LIBS \
	  | sed -nE 's/^([A-Z_]+): (.+)$$/set \1 {\2}/p' > $@.new
	test $$(grep -c '^set ' $@.new) -eq 4
	mv $@.new $@

# Copies from the results
$(HANDOFF_ENGINE)/ldpc_engine.%: $(HANDOFF_ENGINE_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ENGINE)/ldpc_engine.lef: $(HANDOFF_ENGINE_RESULTS)/ldpc_engine.lef
	@mkdir -p $(@D)
	cp $< $@

# The engine's timing models come from its abstract stage, one corner a
# session and without the driving cell.
$(HANDOFF_ENGINE)/ldpc_engine_%.lib: $(HANDOFF_ENGINE_RESULTS)/ldpc_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/ldpc_top.%: $(HANDOFF_TOP_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Mode constraints
# $(1) level, $(2) mode SDC, $(3) results
define handoff_write_sdc
	@rm -f $@
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE_SDC=$(2) HANDOFF_OUTPUT=$@ \
	  HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef \
	  $(call handoff_openroad,write_$(basename $(@F)),$(HANDOFF_SCRIPTS)/write_sdc.tcl)
endef

# $(1) level, $(2) folder of its hand-off netlist and SPEF
define handoff_check_sdc
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_SDC=$< HANDOFF_COUNTS=$<.counts \
	  HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_SCRATCH=$(HANDOFF_WORK)/$(<F).reread \
	  $(call handoff_sta,check_$(basename $(<F)),$(HANDOFF_SCRIPTS)/check_sdc.tcl)
	@grep '^PASS' $(HANDOFF_WORK)/check_$(basename $(<F)).log
endef

HANDOFF_SDC_INPUTS = $(HANDOFF_WORK)/kit.tcl $(addprefix $(HANDOFF_SCRIPTS)/,libraries.tcl write_sdc.tcl)
HANDOFF_CHECK_INPUTS = $(HANDOFF_WORK)/kit.tcl $(HANDOFF_SCRIPTS)/libraries.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl
HANDOFF_ENGINE_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_ENGINE)/ldpc_engine_%.lib)

$(HANDOFF_WORK)/ldpc_engine_%.sdc: $(PROJECT_ROOT)/constraints/ldpc_engine_%.sdc $(PROJECT_ROOT)/constraints/ldpc_engine.sdc \
    $(HANDOFF_ENGINE_RESULTS)/6_final.odb $(HANDOFF_ENGINE_RESULTS)/6_final.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_write_sdc,ldpc_engine,$<,$(HANDOFF_ENGINE_RESULTS))

$(HANDOFF_WORK)/ldpc_top_%.sdc: $(PROJECT_ROOT)/constraints/ldpc_top_%.sdc $(PROJECT_ROOT)/constraints/ldpc_top.sdc \
    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_write_sdc,ldpc_top,$<,$(HANDOFF_TOP_RESULTS))

# The top's implementation constraints, as its flow reads them, for the
# timing models
$(HANDOFF_WORK)/ldpc_top_flow.sdc: $(PROJECT_ROOT)/constraints/ldpc_top.sdc \
    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_write_sdc,ldpc_top,$<,$(HANDOFF_TOP_RESULTS))

.PRECIOUS: $(HANDOFF_WORK)/ldpc_engine_%.sdc $(HANDOFF_WORK)/ldpc_top_%.sdc

# A mode's SDC is handed off once it has read back alone with the same
# counts.
$(HANDOFF_ENGINE)/ldpc_engine_%.sdc: $(HANDOFF_WORK)/ldpc_engine_%.sdc $(HANDOFF_ENGINE)/ldpc_engine.v \
    $(HANDOFF_ENGINE)/ldpc_engine.spef $(HANDOFF_CHECK_INPUTS)
	$(call handoff_check_sdc,ldpc_engine,$(HANDOFF_ENGINE))
	cp $< $@

$(HANDOFF_TOP)/ldpc_top_%.sdc: $(HANDOFF_WORK)/ldpc_top_%.sdc $(HANDOFF_TOP)/ldpc_top.v \
    $(HANDOFF_TOP)/ldpc_top.spef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_CHECK_INPUTS)
	$(call handoff_check_sdc,ldpc_top,$(HANDOFF_TOP))
	cp $< $@

$(HANDOFF_WORK)/ldpc_top_model.sdc: $(HANDOFF_WORK)/ldpc_top_flow.sdc $(HANDOFF_TOP)/ldpc_top.v \
    $(HANDOFF_TOP)/ldpc_top.spef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_CHECK_INPUTS)
	$(call handoff_check_sdc,ldpc_top,$(HANDOFF_TOP))
	grep -v '^set_driving_cell' $< > $@.new
	test $$(grep -c '^set_input_delay' $@.new) -gt 0
	mv $@.new $@

# Top abstract and timing models
$(HANDOFF_TOP)/ldpc_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_SCRIPTS)/abstract.tcl \
    $(PROJECT_ROOT)/flow/ldpc_top/bumps.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_BUMPS=$(PROJECT_ROOT)/flow/ldpc_top/bumps.tcl HANDOFF_OUTPUT=$@.new \
	  $(call handoff_openroad,abstract_ldpc_top,$(HANDOFF_SCRIPTS)/abstract.tcl)
	mv $@.new $@

$(HANDOFF_TOP)/ldpc_top_%.lib: $(HANDOFF_WORK)/ldpc_top_model.sdc $(HANDOFF_TOP_RESULTS)/6_final.odb \
    $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_ENGINE)/ldpc_engine_%.lib \
    $(HANDOFF_WORK)/kit.tcl $(HANDOFF_SCRIPTS)/libraries.tcl $(HANDOFF_SCRIPTS)/timing_model.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$< HANDOFF_OUTPUT=$@.new \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  $(call handoff_openroad,model_ldpc_top_$*,$(HANDOFF_SCRIPTS)/timing_model.tcl)
	mv $@.new $@

# The SDC check must refuse a mode's SDC cut off halfway.
.PHONY: handoff-check-test
handoff-check-test: $(HANDOFF_WORK)/ldpc_engine_func.sdc $(HANDOFF_ENGINE)/ldpc_engine.v \
    $(HANDOFF_ENGINE)/ldpc_engine.spef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_CHECK_INPUTS)
	head -n $$(($$(grep -c '' $<) / 2)) $< > $(HANDOFF_WORK)/ldpc_engine_cut.sdc
	cp $<.counts $(HANDOFF_WORK)/ldpc_engine_cut.sdc.counts
	if $(HANDOFF_ENV) HANDOFF_LEVEL=ldpc_engine HANDOFF_SDC=$(HANDOFF_WORK)/ldpc_engine_cut.sdc \
	    HANDOFF_COUNTS=$(HANDOFF_WORK)/ldpc_engine_cut.sdc.counts HANDOFF_NETLIST=$(HANDOFF_ENGINE)/ldpc_engine.v \
	    HANDOFF_SPEF=$(HANDOFF_ENGINE)/ldpc_engine.spef HANDOFF_SCRATCH=$(HANDOFF_WORK)/ldpc_engine_cut.sdc.reread \
	    sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl \
	    > $(HANDOFF_WORK)/check_ldpc_engine_cut.log 2>&1; then \
	  echo "The check passed a truncated SDC."; exit 1; \
	fi
	grep -E '^(FAIL|differs)' $(HANDOFF_WORK)/check_ldpc_engine_cut.log
