# LONG BENCH RUNS
# Runs of the testbench that the sign-off bench's time budget leaves out. The
# bench is built with Verilator from the RTL in BENCH_RTL (the project's rtl/
# by default), and a run passes only on a BENCH PASS line with no error line.
# Like the other checks, no rule names a build file as a prerequisite.

BENCH_WORK ?= build/bench
BENCH_RTL  ?= rtl
BENCH_NAME ?= rtl
BENCH_DEFINES ?=

bench_obj = $(BENCH_WORK)/$(BENCH_NAME)

define bench_build
	mkdir -p $(bench_obj)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module elevation_accumulator_tb \
	  --timescale 1ns/1ps --Mdir $(bench_obj) -o Vtb $(BENCH_DEFINES) \
	  $(BENCH_RTL)/common/elevation_pkg.sv model/elevation_model.sv \
	  $(BENCH_RTL)/common/synchronizer.sv $(BENCH_RTL)/common/reset_synchronizer.sv \
	  $(BENCH_RTL)/front_end/*.sv $(BENCH_RTL)/tile/*.sv $(BENCH_RTL)/top/*.sv sim/macros/*.v \
	  tb/elevation_accumulator_tb.sv > $(bench_obj).build.log 2>&1 \
	  || { tail -n 20 $(bench_obj).build.log; echo "FAIL bench build ($(BENCH_NAME)): see $(bench_obj).build.log"; exit 1; }
endef

# $(1): run name, $(2): plusargs
define bench_run
	$(bench_obj)/Vtb $(2) +period_ns=0.943 > $(bench_obj).$(1).log 2>&1; \
	if grep -qx "BENCH PASS" $(bench_obj).$(1).log && ! grep -qE "BENCH FAIL|^ERROR|%Error|Assertion failed" $(bench_obj).$(1).log; then \
	  echo "PASS $(1) ($(BENCH_NAME)): $$(grep "^INFO $(1):" $(bench_obj).$(1).log | head -n 1)"; \
	else \
	  grep -E "^ERROR|BENCH|%Error|Assertion" $(bench_obj).$(1).log | head -n 5; \
	  echo "FAIL $(1) ($(BENCH_NAME)): no clean BENCH PASS in $(bench_obj).$(1).log"; exit 1; \
	fi
endef

# REFRESH
# 277 frames, so that cells pass an age difference of 256 (1.32 million core
# cycles, about 15 s); see Limits in the verification document.
.PHONY: check-refresh case-refresh
check-refresh:
	$(bench_build)
	$(call bench_run,refresh,+test=refresh)

# MBIST FLAG SKEW
# The bench built with FLAG_SKEW forces one MBIST flag into the register slave a
# core cycle late. The force reaches inside the design, which the sign-off bench
# may not, so this build and run stand apart (about 10 s of simulation).
.PHONY: check-flag-skew
check-flag-skew: BENCH_NAME = flag_skew
check-flag-skew: BENCH_DEFINES = +define+FLAG_SKEW
check-flag-skew:
	$(bench_build)
	$(call bench_run,fabric_reset_at_mbist_end,+test=fabric_reset_at_mbist_end)

# BAD INPUT
# A copy of the RTL whose tiles never write a REFRESH.
check-cases: case-refresh
case-refresh: | $(CHECK_WORK)/cases
	rm -rf $(BENCH_WORK)/no_refresh_rtl
	mkdir -p $(BENCH_WORK)
	cp -r rtl $(BENCH_WORK)/no_refresh_rtl
	sed -i 's/^\( *assign write_due = stage_update\[5\] | stage_clear\[5\]\) | (stage_refresh\[5\] & refresh_empty);/\1;/' \
	  $(BENCH_WORK)/no_refresh_rtl/tile/tile_scheduler.sv
	grep -q "assign write_due = stage_update\[5\] | stage_clear\[5\];" $(BENCH_WORK)/no_refresh_rtl/tile/tile_scheduler.sv \
	  || { echo "FAIL refresh_none: the RTL copy could not be changed"; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory check-refresh BENCH_RTL=$(BENCH_WORK)/no_refresh_rtl BENCH_NAME=no_refresh,\
	  REFRESH that writes nothing,refresh_none,"FAIL refresh (no_refresh)" "profile frame 256")

# A copy of the RTL whose register slave ends a run only on the result flag's
# rising edge, which a fabric reset released as the run ends can miss.
check-cases: case-flag-skew
case-flag-skew: | $(CHECK_WORK)/cases
	rm -rf $(BENCH_WORK)/edge_done_rtl
	mkdir -p $(BENCH_WORK)
	cp -r rtl $(BENCH_WORK)/edge_done_rtl
	patch -s -p2 -d $(BENCH_WORK)/edge_done_rtl < tests/cases/mbist_done_on_edge.patch \
	  || { echo "FAIL flag_skew_edge: the RTL copy could not be changed"; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory check-flag-skew BENCH_RTL=$(BENCH_WORK)/edge_done_rtl BENCH_NAME=edge_done,\
	  MBIST_DONE on the result flag's edge,flag_skew_edge,"FAIL fabric_reset_at_mbist_end (edge_done)" "with MBIST_BUSY")
