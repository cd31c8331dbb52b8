# Fifer-ROS on IHP SG13G2, OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fifer_ros
export DESIGN_NICKNAME = fifer_ros
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES ?= 8

# Sources
DESIGN_JSON = $(PROJECT_ROOT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")))
export SDC_FILE = $(PROJECT_ROOT)/flow/fifer_ros.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, where the clock is set.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export ABC_AREA = 1
# The generic ABC pass before mapping spends many minutes fraiging the multiplier trees and gains nothing.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan
# The die is sized from the synthesized netlist by flow/size_die.py, which writes DIE_AREA and CORE_AREA here.
-include $(WORK_HOME)/fifer_ros_die.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Timing-driven placement keeps each unit's registers together along the strip.
# Without it the same RTL placed between -0.43 and -1.87 ns, with most misses on
# short paths whose ends were placed far apart.
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement raised the target density to 0.82 and packed the west end, where the stage 1
# delay lines sit, to over 90%. Legalization after the tree then found no site for its hold buffers there.
# Routing has room without it: Metal2 is the fullest layer at 61% after global routing (route-02).
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/ring_zone.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
# Spare clusters go in after global placement (flow/spare_cells.tcl), on a grid of 19 by 5 points, so that every
# cell lies within 185 um of one (Manhattan). Each holds a six-input OR and AND, a mux, an inverter pair, an AOI,
# an OAI, an XOR, a buffer for long wires and a register. The AND inputs sit on a tie-high cell, so that a smaller
# AND leaves its free inputs where they are, and the others on three tie-low cells. Sizes are derived in the
# specification.
export SPARE_COLUMNS = 19
export SPARE_ROWS = 5
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_HIGH_INPUTS = and4 and3
export SPARE_CELLS = reg,sg13g2_dfrbpq_1,buf,sg13g2_buf_8,xor,sg13g2_xor2_1,mux,sg13g2_mux2_1,tie0,sg13g2_tielo,tie1,sg13g2_tielo \
    or4,sg13g2_or4_1,or3,sg13g2_or3_1,and4,sg13g2_and4_1,and3,sg13g2_and3_1,inv0,sg13g2_inv_1,inv1,sg13g2_inv_1,aoi,sg13g2_a21oi_1,oai,sg13g2_o21ai_1,tie2,sg13g2_tielo,tie3,sg13g2_tiehi
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
# Repair works on the worst 5% of the failing endpoints at each stage, which bounds its run time.
export TNS_END_PERCENT = 5

# Clocks
# The tree builder puts the root of its H-tree at the centre of the sinks, mid-strip, and feeds it from the west
# pin over one buffered wire. An own trunk with the tree built from its end gave the same insertion and three times
# the skew, because the gated branches are then not balanced. CTS_ARGS replaces the cluster and distance
# settings, so they are repeated here. The fanout limit of 8 binds the leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -sink_clustering_size 8 -distance_between_buffers 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/fifer_ros.sdc
# With 0.03 ns, two scan inputs missed hold by up to 0.031 ns after routing, and 43 endpoints held less than
# 0.03 ns against extracted wires (route-04 record).
export HOLD_SLACK_MARGIN = 0.1
# Extra hold margin (ns) at the SRAM data inputs, whose routed clock branches exceed the estimate (route-03 record)
export SRAM_HOLD_MARGIN = 0.15
# Unit-level clock gates whose registers spread wider than CLOCK_GATE_SPAN (um) are cloned, one clone for each
# local group, before the tree is built. After the tree, flow/cts_repair.tcl puts CLOCK_INPUT_BUFFER at the pin.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_SPAN = 300
export CLOCK_INPUT_BUFFER = sg13g2_buf_16

# Routing
# Timing is repaired after the tree and not again at global routing. There, repair moved cells by up to 480 um,
# and the incremental route afterwards had not ended after 20 minutes.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
# Fill goes in after detailed routing and its antenna repair, whose diodes need free sites. The list has no decap
# cells, which break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Each antenna round after detailed routing reruns the router's first passes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export OR_SEED = 7
