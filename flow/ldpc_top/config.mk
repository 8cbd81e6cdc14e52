# ldpc_top

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/settings.mk
TOP_FLOW = $(PROJECT_ROOT)/flow/ldpc_top

export DESIGN_NAME = ldpc_top
export DESIGN_NICKNAME = ldpc_top

# Sources
# The engine is a black box here, read for its ports. Its timing and outline
# come from the hardened engine's abstract.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/ldpc_pkg.sv \
           $(wildcard $(PROJECT_ROOT)/rtl/ldpc_code_pkg.sv) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = ldpc_engine
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/ldpc_top.sdc
export TOP_SDC = $(SDC_FILE)

# Engine views
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/flow/ldpc_engine/results/asap7/ldpc_engine/base
export ENGINE_LEF ?= $(ENGINE_VIEWS)/ldpc_engine.lef
export ENGINE_SLOW_LIB ?= $(ENGINE_VIEWS)/ldpc_engine_slow.lib
export ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/ldpc_engine_fast.lib
# The SRAM Liberty files only let synthesis read the engine's RTL, whose
# SRAMs sit inside the engine and are never mapped here.
# The layout reads the engine's routing view (route_view.py), whose M5
# closure is an obstruction of the top's own (pdn_done.tcl).
export ENGINE_ROUTE_LEF ?= $(WORK_HOME)/ldpc_engine_route.lef
export ADDITIONAL_LEFS = $(wildcard $(ENGINE_ROUTE_LEF))
# The engine's routed layout goes into the top's GDS.
export ADDITIONAL_GDS = $(wildcard $(ENGINE_VIEWS)/6_final.gds)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(wildcard $(ENGINE_SLOW_LIB))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_FAST_LIB)

# Floorplan
# Two engine rows of 216 um, a 12 um central channel and 3 um edge margins
# set the height of 450 um. The width is 3:2 of it, and engines.tcl derives
# the spine (about 102 um) from what the four engine columns leave.
export DIE_AREA = 0 0 675.0 450.0
export CORE_AREA = 2.16 2.16 672.84 447.66
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/engines.tcl
# Rows stop 6 um short of an engine's side, which clears the 12 um side
# channels and the edge margins for the outer engines' pins and links, and
# keeps cells off the inner engines' pin edges. Above and below an engine
# they stop at 1.35 um, which leaves the central channel 34 rows. At 1.08
# um the first and last rows' VSS rail lay on the edge of the engine grid's
# halo, where the top's M5 stops, and drew its current along M1 and M2.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.35
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_done.tcl

# Scan swap
# The reset synchronizers' flops have an asynchronous reset and no scan twin,
# so they stay plain flops and off the chains.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# Placement
# The top's cells cover under a tenth of the free core, so the target density
# alone decides how tightly they gather where the spine crosses the central
# channel. At 0.45 that crossing reached 0.65 to 0.76 once the clock tree and
# hold buffers were in, with 15 pins per square micrometre, and the detailed
# router left 1,500 violations there.
export PLACE_DENSITY = 0.35
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
# Global placement stops with about a tenth of the cells over the engines,
# some 30 um inside, beyond the detailed placer's default reach of 27 um.
# The reach is in um here, and only a cell that finds no site nearby uses it.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# Scan chains
# The top's flops form chains 256 to 275. Chains 0 to 255 run inside the
# engines and reach their ports through the RTL. A chain must not end on the
# first stage of the register port's toggle synchronizers.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SCAN_CHAINS = 20
export SCAN_FIRST_CHAIN = 256
export SCAN_MAX_LENGTH = 250
export SCAN_SYNC_FIRST_STAGE = _sync\.meta
# Resets held for the analysis that picks each chain's last flop
export SCAN_RESETS = rst_n 0 reg_rst_n 0

# Clock tree
# The top's own trunk and taps are built before the tree builder, which
# grows only the leaf trees. After it, delay buffers balance the taps, the
# gated stages and the engines, whose insertion delay comes from their
# Liberty. The builder's arguments are set by the pre-tree hook.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Routing
export MAX_ROUTING_LAYER = M7
# The floorplan reads the layer settings for the placer, and the top's own
# global route script reads them again.
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/upper_layer_rc.tcl
