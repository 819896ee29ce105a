# CLOCK ARRIVAL TABLE
# make clock-table CLOCK_TABLE_RUN=r      the hand-off's clock table in doc/, from the tables that
#                                         `make checks` wrote for run r at this checkout
# make clock-table CLOCK_TABLE_RUN=q CLOCK_TABLE_COMMIT=c38b3c1 CLOCK_TABLE_DIR=build/checks/q \
#     CLOCK_TABLE_SESSIONS=OTHER_BUILD/checks/final/flat
#                                         another build's run: its clock tables are written again
#                                         from its flat sessions, into CLOCK_TABLE_DIR
# Tables written before the clock column was added lack it, and the generator refuses them. The
# check's table writer only reads the sessions' arrivals, so writing the tables again measures
# nothing anew.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_CLOCK_CORNERS ?= ss ff
CLOCK_TABLE_DIR ?= $(CHECKS_BUILD)/final
CLOCK_TABLE_SESSIONS ?=
CLOCK_TABLE_RUN ?=
CLOCK_TABLE_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
CLOCK_TABLE_RST ?= doc/clock_arrivals.rst
CLOCK_TABLE_CSV ?= doc/clock_arrivals.csv

.PHONY: clock-table

clock-table:
	$(if $(strip $(CLOCK_TABLE_RUN)),,$(error CLOCK_TABLE_RUN must name the run that made the tables))
	$(if $(CLOCK_TABLE_SESSIONS),$(PYTHON) scripts/checks/clock_tree.py --sessions $(CLOCK_TABLE_SESSIONS) \
	    --corners $(CHECKS_CLOCK_CORNERS) --table-dir $(CLOCK_TABLE_DIR) --report $(CLOCK_TABLE_DIR)/clock_tree.rpt | tail -n 1)
	$(PYTHON) scripts/clock_table.py --tables $(CLOCK_TABLE_DIR) --corners $(CHECKS_CLOCK_CORNERS) \
	    --run $(CLOCK_TABLE_RUN) --commit $(CLOCK_TABLE_COMMIT) --rst $(CLOCK_TABLE_RST) --csv $(CLOCK_TABLE_CSV)
