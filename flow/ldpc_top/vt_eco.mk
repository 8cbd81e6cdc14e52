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
# and the flow's final report and GDS run on the vt variant.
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
# the apply script alone does not time the top again. It is made one mode
# after another, each starting from the swaps of the modes before it.
TOP_VT_SWAP_MODES = func mbist shift
TOP_VT_SWAP_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/vt_swaps.tcl $(PROJECT_ROOT)/scripts/signoff_own/flat_timing.tcl
$(TOP_VT_SWAPS).hash: $(TOP_STAMPS)/link_route2.done FORCE | $(TOP_VT_ECO_RESULTS)
	@{ cat $(TOP_STAMPS)/link_route2.hash; echo '$(TOP_VT_SWAP_MODES) $(TOP_VT_SWAP_MARGIN) $(ENGINE_VIEWS)'; \
	   for file in $(TOP_VT_SWAP_INPUTS); do echo "$${file#$(PROJECT_ROOT)/}"; cat "$$file"; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VT_SWAPS): $(TOP_VT_SWAPS).hash
	@rm -f $@ $@.func $@.mbist $@.shift
	@previous=none; \
	for mode in $(TOP_VT_SWAP_MODES); do \
	  FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_LIBERTY='$(call own_liberty,SS)' \
	  FLAT_ENGINE_NETLIST=$(ENGINE_VIEWS)/6_final.v FLAT_ENGINE_SPEF=$(ENGINE_VIEWS)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_VT_ECO_SOURCE)/6_final.v FLAT_TOP_SPEF=$(TOP_VT_ECO_SOURCE)/6_final.spef \
	  VT_SWAP_MARGIN=$(TOP_VT_SWAP_MARGIN) VT_SWAPS_IN=$$previous VT_SWAPS_OUT=$@.$$mode \
	  $(OWN_STA) $(PROJECT_ROOT)/flow/ldpc_top/vt_swaps.tcl > $(TOP_VT_ECO_RESULTS)/vt_swaps_$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|vt_swaps:)' $(TOP_VT_ECO_RESULTS)/vt_swaps_$$mode.log; exit 1; }; \
	  grep -E '^vt_swaps: .*(earlier|swaps in)' $(TOP_VT_ECO_RESULTS)/vt_swaps_$$mode.log; \
	  previous=$@.$$mode; \
	done; \
	cp $$previous $@

$(TOP_STAMPS)/vt_eco.hash: $(TOP_VT_SWAPS)
$(TOP_STAMPS)/vt_eco.done: | $(TOP_VT_ECO_RESULTS)
$(TOP_VT_ECO_RESULTS):
	mkdir -p $@

$(eval $(call top_stage,vt_eco,link_route2,$(TOP_VT_ECO_INPUTS),../vt/6_final.odb))
