# Project checks beyond the sign-off command, run from the project root

SCRIPTS_RESULTS := build/flow/results/ihp-sg13g2/fifer_ros/base
FINAL_RESULTS := build/flow/results/ihp-sg13g2/fifer_ros/eco
SCRIPTS_WORK := build/scripts
SCRIPTS_OPENROAD := openroad -no_init -no_splash -exit
SCRIPTS_OPENROAD_PYTHON := openroad -python -no_splash -exit
SCRIPTS_PYTHON ?= python3

# Inputs, each of which can be set on the command line
CLOCK_GATE_NETLIST ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v) $(SCRIPTS_RESULTS)/1_2_yosys.v)
START_ODB ?= $(SCRIPTS_RESULTS)/3_3_place_gp.odb
ROUTED_ODB ?= $(FINAL_RESULTS)/6_final.odb
CTS_ODB ?= $(SCRIPTS_RESULTS)/4_cts.odb
CTS_SDC ?= $(SCRIPTS_RESULTS)/4_cts.sdc
SIGNOFF_TIMING ?= build/signoff/fifer_ros/timing
CLOCK_SPEF ?= build/signoff/fifer_ros/parasitics/slow_1p08V_125C.spef
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CAPTURE_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SDC ?= $(FINAL_RESULTS)/6_final.sdc
POWER_SPEF ?= $(FINAL_RESULTS)/6_final.spef
POWER_SLOW_SPEF ?= $(firstword $(wildcard build/views/fifer_ros_slow.spef) $(POWER_SPEF))
READBACK_VIEWS ?= build/views
READBACK_SIGNOFF ?= build/signoff/fifer_ros
SPARES_INSERTED ?= $(SCRIPTS_RESULTS)/3_spares.txt
SPARES_LIST ?= $(SCRIPTS_WORK)/fifer_ros_spares.txt
SPARE_PICTURE_ODB ?= $(ROUTED_ODB)

# The placement's input, after the tie merge and before timing repair, is held to the starting utilization of
# 53% within one point, and the routed block to what routes clean. The buffers of the timing-driven global placer
# (place*) are timing repair, so they are left out of the first figure. So are the spare cells, which are no part of
# the logic, while the routed figure counts them.
START_UTILIZATION_MIN := 52
START_UTILIZATION_MAX := 54
START_SKIP := ^place\d+$$
ROUTED_UTILIZATION := 70

.PHONY: cell-count clock-gates utilization utilization-start utilization-routed hold-gap xcheck clock-report scan-shift \
    scan-capture power spares spare-picture project-checks

cell-count:
	$(SCRIPTS_PYTHON) scripts/count_cells.py

clock-gates:
	$(SCRIPTS_PYTHON) scripts/clock_gate_coverage.py $(CLOCK_GATE_NETLIST)

utilization: utilization-start utilization-routed

utilization-start:
	ODB=$(START_ODB) MIN=$(START_UTILIZATION_MIN) LIMIT=$(START_UTILIZATION_MAX) SKIP='$(START_SKIP)' WITH_SPARES=0 \
	    $(SCRIPTS_OPENROAD) scripts/utilization.tcl

utilization-routed:
	ODB=$(ROUTED_ODB) LIMIT=$(ROUTED_UTILIZATION) WITH_SPARES=1 $(SCRIPTS_OPENROAD) scripts/utilization.tcl

xcheck:
	$(SCRIPTS_PYTHON) scripts/xcheck.py

# The target is judged on the final database with sign-off's slow-corner parasitics. The estimate from the clock tree
# database is printed beside it and not judged.
clock-report:
	ODB=$(CTS_ODB) SDC=$(CTS_SDC) JUDGE=0 $(SCRIPTS_OPENROAD) scripts/clock_report.tcl
	ODB=$(ROUTED_ODB) SDC=$(FINAL_RESULTS)/6_final.sdc SPEF=$(CLOCK_SPEF) $(SCRIPTS_OPENROAD) scripts/clock_report.tcl

# Hold slack estimated after the tree against sign-off's, endpoint by endpoint, which sets the flow's hold margin
hold-gap:
	mkdir -p $(SCRIPTS_WORK)
	ODB=$(CTS_ODB) SDC=flow/fifer_ros.sdc OUTPUT=$(SCRIPTS_WORK)/hold_estimate.tsv PROJECT_ROOT=$(CURDIR) \
	    $(SCRIPTS_OPENROAD) scripts/hold_gap.tcl
	$(SCRIPTS_PYTHON) scripts/hold_gap.py --estimate $(SCRIPTS_WORK)/hold_estimate.tsv \
	    --signoff $(SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv $(SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv

scan-shift:
	$(SCRIPTS_PYTHON) scripts/scan_shift.py $(SCAN_NETLIST)

scan-capture:
	$(SCRIPTS_PYTHON) scripts/scan_capture.py $(SCAN_CAPTURE_NETLIST)

# Both corners run before the target fails, so that a miss at one corner still shows the other's figures.
POWER_RUN = ODB=$(POWER_ODB) SDC=$(POWER_SDC) ACTIVITY_DIR=$(SCRIPTS_WORK)/power ACTIVITY_SCOPE=power_tb/dut

power:
	$(SCRIPTS_PYTHON) scripts/power_activity.py $(POWER_NETLIST) --work $(SCRIPTS_WORK)/power
	status=0; \
	$(POWER_RUN) CORNER=typ SPEF=$(POWER_SPEF) $(SCRIPTS_OPENROAD) scripts/power.tcl || status=1; \
	$(POWER_RUN) CORNER=slow SPEF=$(POWER_SLOW_SPEF) $(SCRIPTS_OPENROAD) scripts/power.tcl || status=1; \
	exit $$status

.PHONY: readback
readback:
	$(SCRIPTS_PYTHON) scripts/readback.py --views $(READBACK_VIEWS) --signoff $(READBACK_SIGNOFF) \
	    --work $(SCRIPTS_WORK)/readback

# Spare clusters of the final block against the list of the insertion, and the spare cell list for the chip. A
# layout built with SPARES=0 must hold none.
SPARE_DISTANCE := 200

spares:
	mkdir -p $(dir $(SPARES_LIST))
	$(SCRIPTS_OPENROAD_PYTHON) scripts/spares.py $(ROUTED_ODB) --inserted $(SPARES_INSERTED) --list $(SPARES_LIST) \
	    --limit $(SPARE_DISTANCE) $(if $(filter 0,$(SPARES)),--none)

spare-picture:
	mkdir -p runs/pictures
	$(SCRIPTS_OPENROAD_PYTHON) scripts/spare_picture.py $(SPARE_PICTURE_ODB) runs/pictures/spares.png

# Every check runs, and the target fails if any of them failed.
project-checks:
	@failed=; \
	for check in clock-gates utilization xcheck clock-report scan-shift scan-capture power spares; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
