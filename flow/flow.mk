# Physical flow, included by the top Makefile and run from the project root

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fifer_ros/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/fifer_ros/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/fifer_ros/base
DIE_FILE = $(FLOW_WORK)/fifer_ros_die.mk
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK)

# ORFS decides by file dates, and it follows only some of the hooks. flow/stamp.py keeps a stage's results while
# the content of its inputs is unchanged and removes them otherwise. Each stage's inputs include the digest of the
# stage before it.
STAMP = $(PYTHON) flow/stamp.py
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

SYNTH_INPUTS = design.json $(RTL_FILES) flow/fifer_ros.sdc \
    flow/config.mk:Sources flow/config.mk:Macros flow/config.mk:Corners flow/config.mk:Synthesis
SYNTH_OUTPUTS = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/synth.stamp flow/config.mk:Floorplan flow/size_die.py flow/scan_replace.tcl \
    flow/tracks.tcl flow/fastroute.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
FLOORPLAN_OUTPUTS = 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
    2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
PLACE_INPUTS = $(FLOW_RESULTS)/floorplan.stamp $(FLOW_WORK)/spares.txt flow/config.mk:Placement flow/ring_zone.tcl flow/pins.tcl \
    flow/global_place_post.tcl flow/tie_share.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/place_repair.tcl flow/stage_reports.tcl
PLACE_OUTPUTS = 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_spares.txt 3_3_place_gp.odb 3_4_place_resized.odb \
    3_5_place_dp.odb 3_place.odb 3_place.sdc
CTS_INPUTS = $(FLOW_RESULTS)/place.stamp flow/config.mk:Clocks flow/clock_tree.tcl flow/clock_input.tcl \
    flow/clock_fanout.tcl flow/cts_repair.tcl flow/wire_rc.tcl flow/stage_reports.tcl
CTS_OUTPUTS = 4_1_cts.odb 4_cts.odb 4_cts.sdc

# Clocks
# The default is the clock spine of flow/clock_spine.tcl: a trunk from the west pin to mid-strip, a spine
# branching in halves to sixteen taps, the tool's tree below the taps with sized buffers, and padding of the early
# branches after it. CLOCK_TREE=tool builds release 1.0's tree, the tool's own from a mid-strip root.
# The cells and their loads (fF at 120 ps of slew at the typical corner) are derived in the specification, from
# scripts/clock_buffers.py.
CLOCK_TREE ?= spine
ifeq ($(CLOCK_TREE),spine)
CTS_INPUTS += flow/clock_spine.tcl flow/clock_spine_balance.tcl flow/flow.mk:Clocks
ORFS += PRE_CTS_TCL=$(CURDIR)/flow/clock_spine.tcl POST_CTS_TCL=$(CURDIR)/flow/clock_spine_balance.tcl \
    CLOCK_SPINE_BUFFER=sg13g2_buf_16 CLOCK_SPINE_SEGMENT=700 CLOCK_SPINE_LEVELS=3 \
    CLOCK_TREE_BUFFER=sg13g2_buf_8 CLOCK_LEAF_BUFFER=sg13g2_buf_2 \
    CLOCK_BUFFER_LOADS="sg13g2_buf_2 54 sg13g2_buf_4 106 sg13g2_buf_8 216 sg13g2_buf_16 429" \
    CLOCK_SPINE_PAD_CELL=sg13g2_buf_8 CLOCK_SPINE_PAD_DELAY=0.10 \
    CLOCK_SPINE_PAD_CELLS="sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_8 0.10"
else ifneq ($(CLOCK_TREE),tool)
$(error CLOCK_TREE is spine or tool, not $(CLOCK_TREE))
endif

# Spares
# SPARES=0 builds the layout without spare cells, as releases 1.0 to 1.2 were built. The choice is written to a
# file, so that the placement stage sees it among its inputs.
SPARES ?= 1
ifeq ($(SPARES),0)
ORFS += SPARE_COLUMNS=0 SPARE_ROWS=0
else ifneq ($(SPARES),1)
$(error SPARES is 0 or 1, not $(SPARES))
endif

GRT_INPUTS = $(FLOW_RESULTS)/cts.stamp flow/config.mk:Routing flow/route_layers.tcl
GRT_OUTPUTS = 5_1_grt.odb 5_1_grt.sdc
ROUTE_INPUTS = $(FLOW_RESULTS)/grt.stamp flow/config.mk:Routing
ROUTE_OUTPUTS = 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINAL_INPUTS = $(FLOW_RESULTS)/route.stamp

# $(1) stage, $(2) its inputs, $(3) its results
define stage_check
	@mkdir -p $(FLOW_RESULTS)
	@$(STAMP) check --state $(FLOW_RESULTS)/$(1).stamp --inputs $(2) --outputs $(addprefix $(FLOW_RESULTS)/,$(3))
endef

define stage_record
	@$(STAMP) record --state $(FLOW_RESULTS)/$(1).stamp --inputs $(2)
endef

# Timing of the three sign-off modes, each in a session of its own, side by side
# $(1) stage, $(2) database, $(3) estimate or the slow and fast SPEF, $(4) 1 to fail on a negative slack,
# $(5) flow variant. Each mode leaves STAGE_timing_MODE.txt and .status in the variant's reports.
MODES = func shift capture

define mode_timing
	status=0; \
	for mode in $(MODES); do \
	    $(ORFS) run FLOW_VARIANT=$(5) RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$mode \
	        MODE=$$mode MODE_STAGE=$(1) MODE_ODB=$(CURDIR)/$(2) MODE_PARASITICS="$(3)" MODE_JUDGE=$(4) \
	        >/dev/null & \
	done; \
	wait; \
	for mode in $(MODES); do \
	    report=$(FLOW_WORK)/reports/ihp-sg13g2/fifer_ros/$(5)/$(1)_timing_$$mode; \
	    cat $$report.txt || status=1; \
	    grep -qx PASS $$report.status || { echo "$(1): $$mode timing failed"; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: synth floorplan place check-place cts grt route final eco views

synth:
	$(call stage_check,synth,$(SYNTH_INPUTS),$(SYNTH_OUTPUTS))
	$(ORFS) synth
	$(call stage_record,synth,$(SYNTH_INPUTS))

# A new die makes the old floorplan and everything after it stale.
floorplan: synth
	$(PYTHON) flow/size_die.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	    --output $(DIE_FILE).new | tee $(FLOW_REPORTS)/die.txt
	cmp -s $(DIE_FILE).new $(DIE_FILE) || { mv $(DIE_FILE).new $(DIE_FILE); rm -f $(FLOW_RESULTS)/[2-6]_*; }
	rm -f $(DIE_FILE).new
	$(call stage_check,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_OUTPUTS))
	$(ORFS) floorplan
	$(call stage_record,floorplan,$(FLOORPLAN_INPUTS))

place: floorplan
	echo "SPARES=$(SPARES)" > $(FLOW_WORK)/spares.txt
	$(call stage_check,place,$(PLACE_INPUTS),$(PLACE_OUTPUTS))
	$(ORFS) place
	$(call stage_record,place,$(PLACE_INPUTS))
	$(MAKE) --no-print-directory -f flow/flow.mk check-place

# Each check writes its own status file, because the log goes through tee inside ORFS, which drops openroad's exit
# code. A missing file is a failure.
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl

check-place:
	rm -f $(FLOW_REPORTS)/3_check*.status
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check
	$(CHECK) RUN_LOG_NAME_STEM=3_check_flow CHECK_NAME=flow CHECK_SDC=$(CURDIR)/flow/fifer_ros.sdc
	$(CHECK) RUN_LOG_NAME_STEM=3_check_func CHECK_NAME=func CHECK_SDC=$(CURDIR)/constraints/func.sdc
	$(CHECK) RUN_LOG_NAME_STEM=3_check_shift CHECK_NAME=shift CHECK_SDC=$(CURDIR)/constraints/shift.sdc
	$(CHECK) RUN_LOG_NAME_STEM=3_check_capture CHECK_NAME=capture CHECK_SDC=$(CURDIR)/constraints/capture.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_scan.tcl RUN_LOG_NAME_STEM=3_check_scan
	grep -qx PASS $(FLOW_REPORTS)/3_check.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_scan.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_flow.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_func.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_shift.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_capture.status
	$(PYTHON) scripts/check_floorplan.py --report $(FLOW_REPORTS)/3_floorplan.txt --config flow/config.mk --die $(DIE_FILE)

cts: place
	$(call stage_check,cts,$(CTS_INPUTS),$(CTS_OUTPUTS))
	$(ORFS) cts
	$(call mode_timing,4_cts,$(FLOW_RESULTS)/4_cts.odb,estimate,0,base)
	$(call stage_record,cts,$(CTS_INPUTS))

# Global routing alone, to judge overflow and timing before the long detailed route
grt: cts
	$(call stage_check,grt,$(GRT_INPUTS),$(GRT_OUTPUTS))
	$(ORFS) grt
	$(call stage_record,grt,$(GRT_INPUTS))

route: grt
	$(call stage_check,route,$(ROUTE_INPUTS),$(ROUTE_OUTPUTS))
	$(ORFS) route
	$(call stage_record,route,$(ROUTE_INPUTS))

final: route
	@$(STAMP) check --state $(FLOW_RESULTS)/final.stamp --inputs $(FINAL_INPUTS) \
	    --outputs $(addprefix $(FLOW_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(FLOW_LOGS)/6_report.log \
	    $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds)
	$(ORFS) finish
	$(call mode_timing,6_final,$(FLOW_RESULTS)/6_final.odb,$(CURDIR)/$(FLOW_RESULTS)/6_final.spef $(CURDIR)/$(FLOW_RESULTS)/6_final.spef,0,base)
	$(call stage_record,final,$(FINAL_INPUTS))

# Electrical and timing ECO on the routed block, as flow variant eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fifer_ros/eco
ECO_INPUTS = $(FLOW_RESULTS)/final.stamp flow/eco.tcl flow/clock_connectivity.tcl flow/eco_route.tcl \
    flow/eco_route.py scripts/wire_compare.py flow/fastroute.tcl flow/route_layers.tcl flow/config.mk:Routing
# The typical corner is loaded too, since sign-off holds the register clock pins' slew there.
ECO_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
ECO_OUTPUTS = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.gds

eco: final
	@mkdir -p $(ECO_RESULTS)
	@$(STAMP) check --state $(ECO_RESULTS)/eco.stamp --inputs $(ECO_INPUTS) --outputs $(addprefix $(ECO_RESULTS)/,$(ECO_OUTPUTS))
	test -s $(ECO_RESULTS)/6_final.gds || { \
	    $(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	        ECO_BASE=$(CURDIR)/$(FLOW_RESULTS) CORNERS="slow fast typ" TYP_LIB_FILES="$(ECO_TYP_LIBS)" && \
	    test -s $(ECO_RESULTS)/6_1_fill.odb && \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; }
	$(call mode_timing,6_eco,$(ECO_RESULTS)/6_final.odb,$(CURDIR)/$(ECO_RESULTS)/6_eco_after_slow.spef $(CURDIR)/$(ECO_RESULTS)/6_eco_after_fast.spef,1,eco)
	@for result in $(ECO_OUTPUTS); do \
	    test -s $(ECO_RESULTS)/$$result || { echo "eco: $$result is missing"; exit 1; }; \
	done
	@$(STAMP) record --state $(ECO_RESULTS)/eco.stamp --inputs $(ECO_INPUTS)

# Trial of the ECO route on the final block: spare buffers put into four signal nets, routed as the ECO routes, as
# flow variant eco_trial. It reads the ECO's result and changes nothing of the release.
ECO_TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fifer_ros/eco_trial

.PHONY: eco-trial
eco-trial: eco
	rm -rf $(ECO_TRIAL_RESULTS)
	$(ORFS) run FLOW_VARIANT=eco_trial RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE=$(CURDIR)/$(ECO_RESULTS) ECO_EDITS=$(CURDIR)/flow/eco_trial.tcl CORNERS="slow fast typ" \
	    TYP_LIB_FILES="$(ECO_TYP_LIBS)"
	test -s $(ECO_TRIAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco_trial do-6_report do-gds
	cp $(ECO_TRIAL_RESULTS)/6_1_fill.sdc $(ECO_TRIAL_RESULTS)/6_final.sdc

# Hand-off views of the ECO's result
# Each timing view is written in a session with only its own corner loaded. The functional session of each corner
# extracts the parasitics, and the test modes' sessions of that corner read them back.
VIEWS = build/views
VIEW_RUN = $(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS)
VIEW_FILES = fifer_ros.gds fifer_ros.lef fifer_ros.v fifer_ros_slow.spef fifer_ros_fast.spef \
    fifer_ros_slow.lib fifer_ros_fast.lib fifer_ros_shift_slow.lib fifer_ros_shift_fast.lib \
    fifer_ros_capture_slow.lib fifer_ros_capture_fast.lib fifer_ros_func.sdc fifer_ros_shift.sdc fifer_ros_capture.sdc \
    fifer_ros_spares.txt

# The views of an earlier run are removed first, so that a session that wrote nothing cannot pass on a stale file.
views: eco
	mkdir -p $(VIEWS)
	rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/fifer_ros.gds
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_layout VIEW=layout
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_func_slow VIEW=timing VIEW_MODE=func CORNERS=slow VIEW_EXTRACT=1
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_func_fast VIEW=timing VIEW_MODE=func CORNERS=fast VIEW_EXTRACT=1
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_shift_slow VIEW=timing VIEW_MODE=shift CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_shift_fast VIEW=timing VIEW_MODE=shift CORNERS=fast
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_capture_slow VIEW=timing VIEW_MODE=capture CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_capture_fast VIEW=timing VIEW_MODE=capture CORNERS=fast
	$(MAKE) --no-print-directory spares SPARES_LIST=$(VIEWS)/fifer_ros_spares.txt
	for view in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$$view || { echo "views: $$view is missing"; exit 1; }; \
	done

# Layout pictures, placed from a DEF and routed from the GDS
PICTURES = $(FLOW_WORK)/pictures
PICTURE = klayout -zz -r flow/picture.py -rd width=1600 \
    -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

.PHONY: pictures
pictures:
	mkdir -p $(PICTURES)
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PICTURES)/3_place.def \
	    $(OPENROAD) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	$(PICTURE) -rd input=$(PICTURES)/3_place.def -rd lefs="$(PICTURE_LEFS)" -rd output=$(PICTURES)/3_place.png
	rm -f $(PICTURES)/3_place.def
	$(PICTURE) -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(PICTURES)/6_final.png
	$(OPENROAD) -python -exit -no_splash flow/congestion_map.py $(ECO_RESULTS)/6_final.odb $(PICTURES)/6_congestion.png
