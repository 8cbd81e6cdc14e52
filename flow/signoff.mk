# Hand-off views and the whole sign-off from a clean checkout

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(PROJECT_ROOT)/build/handoff
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?= --record

# Hand-off views
# Each level's GDS, netlist, SPEF and flow SDC, and the engine's LEF and
# Liberty at every corner the top reads.
.PHONY: handoff
handoff: engine-abstract top-final
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ldpc_engine $(HANDOFF)/ldpc_top
	cp $(addprefix $(ENGINE_ECO_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc \
	  ldpc_engine.lef ldpc_engine_slow.lib ldpc_engine_typ.lib ldpc_engine_fast.lib) $(HANDOFF)/ldpc_engine/
	cp $(addprefix $(TOP_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc) $(HANDOFF)/ldpc_top/
	cp $(PROJECT_ROOT)/constraints/ldpc_engine_*.sdc $(HANDOFF)/ldpc_engine/
	cp $(PROJECT_ROOT)/constraints/ldpc_top_*.sdc $(HANDOFF)/ldpc_top/
	@ls -l $(HANDOFF)/*

# Sign-off
# Every level is built, then the command and the project's own scripts run.
# Each step runs even when an earlier one fails, and the target fails at
# the end if any did.
SIGNOFF_STEPS = \
  "signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)" \
  "signoff run signoff/ldpc_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)" \
  "$(MAKE) --no-print-directory fourstate" \
  "$(MAKE) --no-print-directory scan-sim" \
  "$(MAKE) --no-print-directory scan-sim SCAN_TOP=ldpc_top SCAN_NETLIST='$(TOP_RESULTS)/6_final.v $(ENGINE_ECO_RESULTS)/6_final.v'" \
  "$(MAKE) --no-print-directory own-all LEVEL=engine" \
  "$(MAKE) --no-print-directory own-all LEVEL=top"

.PHONY: signoff
signoff: handoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  eval "$$step" || { echo "== FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "== $$failed step(s) failed"; \
	test $$failed -eq 0
