# Hand-off views and the whole sign-off from a clean checkout

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?= --record
# Steps that make runs side by side. The engine's sign-off and its own
# scripts run while the top is built on the engine's views; the top's
# sign-off, its hand-off views and its own scripts run side by side once
# the top is routed.
SIGNOFF_JOBS ?= 3
SIGNOFF_FAILED = $(PROJECT_ROOT)/build/signoff_failed.txt

# Four-state check on the hand-off netlists of both levels
# The platform's cell models define the clock gates, so the bench's own
# ICG model is left out (Icarus stopped on the second definition).
FOURSTATE_NETLISTS ?= $(TOP_HANDOFF_RESULTS)/6_final.v $(ENGINE_HANDOFF_RESULTS)/6_final.v
.PHONY: fourstate-netlist
fourstate-netlist:
	bash scripts/fourstate/run.sh --asap7 --build build/checks/fourstate_netlist \
	  $(FOURSTATE_NETLISTS) $(filter-out tb/models/ICG%,$(wildcard tb/models/*.sv))

# Sign-off
# Every level is built, then the command and the project's own scripts run
# on it. Each step runs even when another fails; a failed step is written
# to $(SIGNOFF_FAILED), and the target fails at the end if any did. A level
# whose build fails stops the steps that read it.
# $(1) step name, $(2) builds it reads, $(3) command
define signoff_step
.PHONY: signoff-step-$(1)
signoff-step-$(1): $(2)
	@echo "== $(1): $(3)"
	@start=$$$$(date +%s); \
	$(3) || { echo "== FAILED: $(1)"; echo "$(1)" >> $(SIGNOFF_FAILED); }; \
	echo "== $(1) took $$$$(( $$$$(date +%s) - start )) s"
SIGNOFF_STEP_NAMES += signoff-step-$(1)
endef

# The top is built by a make of its own once the engine's views exist. In
# this make the views' names are read before the engine is built, and with
# several jobs the top's rules stopped on the missing engine LEF ("No rule
# to make target").
# Memory: the top's detailed routes take about 30 GB and the top's sign-off
# run up to 40 GB at -j 8, of the machine's 48. The top's sign-off run starts
# once the top's other steps have ended, so that it shares the machine with
# no other heavy step (two runs beside each other were stopped by the kernel
# for memory). The top's build starts beside the engine's sign-off run, whose
# steps end about when the top's detailed route begins (the engine's release
# run at -j 6 ran beside the top's build on the clean clone of 1f66b41);
# SIGNOFF_TOP_AFTER=signoff-step-engine makes it wait for that run.
SIGNOFF_TOP_AFTER ?=
SIGNOFF_TOP_BUILD = signoff-top-build
.PHONY: signoff-top-build
signoff-top-build: engine-abstract $(SIGNOFF_TOP_AFTER)
	$(MAKE) --no-print-directory top-$(TOP_LAST_STAGE)

SIGNOFF_TOP_LIGHT = signoff-step-handoff signoff-step-fourstate-netlist \
  signoff-step-scan-top signoff-step-own-top signoff-step-virus-toggle

$(eval $(call signoff_step,engine,engine-abstract,signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)))
$(eval $(call signoff_step,scan-engine,engine-abstract,$(MAKE) --no-print-directory scan-sim))
$(eval $(call signoff_step,own-engine,engine-abstract,$(MAKE) --no-print-directory own-all LEVEL=engine))
$(eval $(call signoff_step,top,$(SIGNOFF_TOP_BUILD) $(SIGNOFF_TOP_LIGHT),signoff run signoff/ldpc_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)))
$(eval $(call signoff_step,handoff,engine-abstract $(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory handoff-views))
$(eval $(call signoff_step,fourstate,,$(MAKE) --no-print-directory fourstate))
$(eval $(call signoff_step,fourstate-netlist,engine-abstract $(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory fourstate-netlist))
$(eval $(call signoff_step,scan-top,engine-abstract $(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory scan-sim SCAN_TOP=ldpc_top SCAN_NETLIST='$(TOP_HANDOFF_RESULTS)/6_final.v $(ENGINE_HANDOFF_RESULTS)/6_final.v'))
$(eval $(call signoff_step,own-top,engine-abstract $(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory own-all LEVEL=top))
$(eval $(call signoff_step,virus-toggle,engine-abstract $(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory virus-toggle))

.PHONY: signoff signoff-steps
signoff-steps: $(SIGNOFF_STEP_NAMES)

signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILED)); rm -f $(SIGNOFF_FAILED)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps; status=$$?; \
	echo "== make signoff took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "== a build failed"; fi; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "== failed steps:"; cat $(SIGNOFF_FAILED); fi; \
	test $$status -eq 0 && test ! -s $(SIGNOFF_FAILED)
