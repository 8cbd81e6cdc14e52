# Top ECO route stage, after top-eco

# Marker repair on the ECO's routed database: the signal nets that the ECO's
# route report names are routed again, the fill goes back, and the final
# report and GDS run on the eco variant again.
TOP_ECO_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/eco_route.tcl $(PROJECT_ROOT)/flow/ldpc_top/eco_route.mk
TOP_eco_route_STEPS = FLOW_VARIANT=eco NUM_CORES=$(TOP_ROUTE_THREADS) \
  DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_ITERATIONS)' \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ldpc_top/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route && \
  $(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds

$(eval $(call top_stage,eco_route,eco,$(TOP_ECO_ROUTE_INPUTS),../eco/6_final.odb))
