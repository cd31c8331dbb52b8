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

.PHONY: synth floorplan place check-place cts route final

synth:
	$(ORFS) synth

# A new die makes the old floorplan and everything after it stale.
floorplan: synth
	$(PYTHON) flow/size_die.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	    --output $(DIE_FILE).new | tee $(FLOW_REPORTS)/die.txt
	cmp -s $(DIE_FILE).new $(DIE_FILE) || { mv $(DIE_FILE).new $(DIE_FILE); rm -f $(FLOW_RESULTS)/[2-6]_*; }
	rm -f $(DIE_FILE).new
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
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
	grep -qx PASS $(FLOW_REPORTS)/3_check.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_flow.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_func.status
	grep -qx PASS $(FLOW_REPORTS)/3_check_shift.status
	$(PYTHON) scripts/check_floorplan.py --report $(FLOW_REPORTS)/3_floorplan.txt --config flow/config.mk

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
