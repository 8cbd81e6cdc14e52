# Top ECO stage, after top-final

TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/ldpc_top/eco
# The variant that is handed off to sign-off and the later steps
TOP_VARIANT ?= base
TOP_HANDOFF_RESULTS = $(TOP_BUILD)/results/asap7/ldpc_top/$(TOP_VARIANT)
# Hold margin of the repair in ps. Flat timing read hold inside an engine
# 4 to 6 ps worse than the engine alone.
TOP_ECO_HOLD_MARGIN ?= 5

TOP_ECO_INPUTS = $(PROJECT_ROOT)/flow/ldpc_top/eco.tcl $(PROJECT_ROOT)/flow/ldpc_top/eco.mk \
  $(PROJECT_ROOT)/flow/ldpc_top/spef_filter.py

# The ECO's route runs with the route stage's threads and pass limit, then
# the flow's final report and GDS run on the eco variant.
TOP_eco_STEPS = FLOW_VARIANT=eco NUM_CORES=$(TOP_ROUTE_THREADS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_ITERATIONS)' \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ldpc_top/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
  $(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds

$(eval $(call top_stage,eco,final,$(TOP_ECO_INPUTS),../eco/6_final.odb))
