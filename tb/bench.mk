# Top-level testbench: build with Verilator and run every test

BENCH_DIR := build/bench
BENCH_PERIOD_NS := 7.5
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# A run is a test name, with its seed after a slash
BENCH_RUNS := workload single radar quarter_idle random_ready/seed=1 random_valid/seed=1 ring tags saturation \
              reset_main/seed=1 reset_ring/seed=1 reset_both/seed=1

BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES = $(BENCH_RTL) \
                $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                tb/models/sg13g2_slgcp_1.sv \
                tb/fifer_ros_tb.sv

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --top-module fifer_ros_tb \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
               -DFUNCTIONAL --x-initial unique --x-assign unique -Irtl \
               --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/fifer_ros_tb

$(BENCH_DIR)/obj/fifer_ros_tb: design.json $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o fifer_ros_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Each run's verdict is its last line, ignoring the simulator's own closing lines and the figures.
bench: bench-build
	@passed=0; failed=0; start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%/*}; args="+test=$$name"; \
	  case $$run in */*) args="$$args +$${run#*/}"; name="$$name.$${run#*/}";; esac; \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $(BENCH_DIR)/obj/fifer_ros_tb +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-24s %s\n' "$$name" "$$last"; \
	  grep '^FIGURE ' $$log | sed 's/^/                         /'; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]
