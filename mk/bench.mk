# TOP-LEVEL TESTBENCH
BENCH_BUILD ?= build/bench
BENCH_RUNS ?= workload gps e1 dwell hold ring ring_reset
BENCH_PERIOD_NS ?= 1.01825
BENCH_JOBS ?= 4
BENCH_SEED ?= 1

BENCH_SOURCES := rtl/cor_pkg.sv \
  $(filter-out rtl/cor_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) \
  $(sort $(wildcard tb/cor_tb_*.sv)) \
  tb/stibnite_cor_tb.sv
BENCH_PROGRAM := $(BENCH_BUILD)/obj/Vstibnite_cor_tb

.PHONY: bench

# A run passes only when its last line of its own is BENCH PASS; Verilator's closing lines start with "- ".
bench: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_PROGRAM) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  grep '^FIGURE ' $$log || true; \
	  echo "$$run: $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(wildcard tests/cases/*)
	@mkdir -p $(BENCH_BUILD)
	# Unknowns start random, so the bench leans on no power-up value.
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module stibnite_cor_tb -j $(BENCH_JOBS) --Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 || (tail -n 20 $(BENCH_BUILD)/build.log; exit 1)
