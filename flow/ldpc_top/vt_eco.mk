# Top threshold ECO stage, after top-link_route2
#
# Flat timing across the hierarchy on the second link route read setup
# -42.2 ps (TNS -158.0 ps, 8 endpoints) in func and mbist at the slow
# corner, on configuration lines from the merged pipe in u_link_7 into
# u_engine_0, u_engine_6 and u_engine_7 (runs/ldpc_top_eco.rst). The
# generator (flow/ldpc_top/vt_swaps.tcl) times the top flat, one mode a
# session at the slow corner, and lists the top's LVT and RVT cells on the
# failing data paths; the stage swaps them to their SLVT twins on the
# routed database (flow/ldpc_top/vt_eco.tcl), whose wires stay as they are,
# and the flow's final report and GDS run on the vt variant. Sessions at the
# fast corner then swap the top's SLVT and LVT cells on data paths below the
# hold margin to their RVT twins, and a last round at the slow corner
# mends any setup endpoint that those swaps took below the margin.
TOP_VT_ECO_RESULTS = $(TOP_BUILD)/results/asap7/ldpc_top/vt
TOP_VT_ECO_SOURCE = $(TOP_BUILD)/results/asap7/ldpc_top/link2
TOP_VT_SWAPS = $(TOP_VT_ECO_RESULTS)/vt_swaps.txt
TOP_VT_SWAP_MARGIN ?= 5
TOP_VT_ECO_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/vt_eco.tcl $(PROJECT_ROOT)/flow/ldpc_top/vt_eco.mk $(TOP_VT_SWAPS)
TOP_vt_eco_STEPS = FLOW_VARIANT=vt VT_ECO_SOURCE=link2 VT_ECO_SWAPS=$(TOP_VT_SWAPS) \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ldpc_top/vt_eco.tcl RUN_LOG_NAME_STEM=7_vt_eco && \
  $(ORFS_TOP) FLOW_VARIANT=vt do-6_report do-gds

# The swap list has a content stamp of its own (the second link route's
# stamp, the generator and the flat timing script), so that a change to
# the apply script alone does not time the top again. It is made one
# session after another (mode:corner), each starting from the swaps of the
# sessions before it.
TOP_VT_SWAP_MODES = func mbist shift
TOP_VT_SWAP_SESSIONS = $(addsuffix :slow,$(TOP_VT_SWAP_MODES)) $(addsuffix :fast,$(TOP_VT_SWAP_MODES)) \
  $(addsuffix :slow,$(TOP_VT_SWAP_MODES))
TOP_VT_SWAP_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/vt_swaps.tcl $(PROJECT_ROOT)/scripts/signoff_own/flat_timing.tcl
$(TOP_VT_SWAPS).hash: $(TOP_STAMPS)/link_route2.done FORCE | $(TOP_VT_ECO_RESULTS)
	@{ cat $(TOP_STAMPS)/link_route2.hash; echo '$(TOP_VT_SWAP_SESSIONS) $(TOP_VT_SWAP_MARGIN) $(ENGINE_VIEWS)'; \
	   for file in $(TOP_VT_SWAP_INPUTS); do echo "$${file#$(PROJECT_ROOT)/}"; cat "$$file"; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VT_SWAPS): $(TOP_VT_SWAPS).hash
	@rm -f $@ $@.*_*
	@previous=none; step=0; \
	for session in $(TOP_VT_SWAP_SESSIONS); do \
	  step=$$((step + 1)); mode=$${session%:*}; corner=$${session#*:}; \
	  if [ $$corner = slow ]; then liberty='$(call own_liberty,SS)'; else liberty='$(call own_liberty,FF)'; fi; \
	  log=$(TOP_VT_ECO_RESULTS)/vt_swaps_$${step}_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" \
	  FLAT_ENGINE_NETLIST=$(ENGINE_VIEWS)/6_final.v FLAT_ENGINE_SPEF=$(ENGINE_VIEWS)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_VT_ECO_SOURCE)/6_final.v FLAT_TOP_SPEF=$(TOP_VT_ECO_SOURCE)/6_final.spef \
	  VT_SWAP_MARGIN=$(TOP_VT_SWAP_MARGIN) VT_SWAPS_IN=$$previous VT_SWAPS_OUT=$@.$${step}_$$mode \
	  $(OWN_STA) $(PROJECT_ROOT)/flow/ldpc_top/vt_swaps.tcl > $$log 2>&1 \
	    || { grep -E '^(FAIL|vt_swaps:)' $$log; exit 1; }; \
	  grep -E '^vt_swaps: .*(earlier|swaps in|hold mended)' $$log; \
	  previous=$@.$${step}_$$mode; \
	done; \
	cp $$previous $@

$(TOP_STAMPS)/vt_eco.hash: $(TOP_VT_SWAPS)
$(TOP_STAMPS)/vt_eco.done: | $(TOP_VT_ECO_RESULTS)
$(TOP_VT_ECO_RESULTS):
	mkdir -p $@

$(eval $(call top_stage,vt_eco,link_route2,$(TOP_VT_ECO_INPUTS),../vt/6_final.odb))
