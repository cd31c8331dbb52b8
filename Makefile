# Fifer-ROS build and checks
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/fifer_ros.toml

.PHONY: all ci tables cases model-test signoff-quick signoff-early signoff layout-digest picture clean

all: place

# Generated sources
tables:
	$(PYTHON) model/tables.py rtl/ros_tables_pkg.sv

cases:
	$(PYTHON) model/generate_cases.py

# Model
model-test:
	$(PYTHON) -m pytest -q model

# Bench on the RTL
include tb/bench.mk

# Project checks
include scripts/scripts.mk

# Flow stages
include flow/flow.mk

# Sign-off
PLACED_ODB := build/flow/results/ihp-sg13g2/fifer_ros/base/3_place.odb

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# The views come first, since the slow-corner power reads their parasitics, and the read-back needs the sign-off
# report. Every step runs even when one before it fails, and each failure shows in the exit code.
signoff: eco
	status=0; \
	$(MAKE) --no-print-directory layout-digest || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory readback || status=1; \
	exit $$status

# Digest of the final layout
# The DEF holds no time stamp, so two runs that build the same layout give the same digest.
FINAL_DEF := build/flow/results/ihp-sg13g2/fifer_ros/eco/6_final.def

layout-digest:
	mkdir -p build/scripts
	test -s $(FINAL_DEF)
	sha256sum $(FINAL_DEF) | tee build/scripts/layout_digest.txt

# Placed picture, registers coloured by unit
PICTURE_ODB ?= $(PLACED_ODB)

picture:
	mkdir -p build/pictures runs/pictures
	ODB_FILE=$(PICTURE_ODB) MAP_FILE=build/pictures/unit_map.txt openroad -exit -no_init flow/unit_map.tcl
	klayout -zz -r flow/unit_picture.py -rd input=build/pictures/unit_map.txt -rd output=runs/pictures/fifer_ros.png -rd width=1200

ci: model-test signoff-quick place utilization-start signoff-early

clean:
	rm -rf build/flow build/bench build/signoff
