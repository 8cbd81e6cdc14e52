# Top link route stage, after top-eco_route

# The outer engines' input links are routed again on M6 and M7 on the
# ECO's routed database (flow/ldpc_top/link_route.tcl), in a variant of
# their own, and the flow's final report and GDS run on it.
TOP_LINK_ROUTE_RESULTS = $(TOP_BUILD)/results/asap7/ldpc_top/link
TOP_LINK_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/link_route.tcl $(PROJECT_ROOT)/flow/ldpc_top/link_route.mk \
  $(PROJECT_ROOT)/flow/ldpc_top/spef_filter.py
TOP_link_route_STEPS = FLOW_VARIANT=link NUM_CORES=$(TOP_ROUTE_THREADS) \
  DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_ITERATIONS)' \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ldpc_top/link_route.tcl RUN_LOG_NAME_STEM=7_link_route && \
  $(ORFS_TOP) FLOW_VARIANT=link do-6_report do-gds

$(TOP_STAMPS)/link_route.done: | $(TOP_LINK_ROUTE_RESULTS)
$(TOP_LINK_ROUTE_RESULTS):
	mkdir -p $@

$(eval $(call top_stage,link_route,eco_route,$(TOP_LINK_ROUTE_INPUTS),../link/6_final.odb))
