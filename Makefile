# stcpm: build and check targets

SIGNOFF_CONFIG = signoff/stcpm_chip.toml

.PHONY: all ci tables vectors model bench function early signoff

all: place

include flow/Makefile.inc
-include flow/Makefile.route.inc
-include flow/Makefile.finish.inc
-include flow/Makefile.report.inc
-include tests/Makefile.inc

# generated constants and vectors, committed with their generators
tables:
	python3 model/gen_tables.py

vectors:
	python3 model/gen_vectors.py

model:
	python3 model/stcpm_model.py

# the chip testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# the bench with its coverage and mutants, and the lock, as the landing check runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early

# The landing check: the bench and the unit benches, then the flow through
# global placement, legalized without timing repair in its own build folder at
# a fixed thread count, with the constraint checks, the early sign-off run and
# the floorplan check on that database.
CI_BUILD = build/ci
ci: function unit
	$(MAKE) place early check-floorplan FLOW_BUILD=$(CI_BUILD) FLOW_PLACE_REPAIR=0 FLOW_THREADS=8

# Full sign-off from a clean checkout: the layout to GDS, the sign-off command
# in full, and our own scripts on the final database with its extracted
# parasitics (typical corner for power and IR, slow for the clock tree). The
# sign-off command runs on four cores beside our scripts, since with every
# core it held more memory than the machine has. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_JOBS = 4
SIGNOFF_OUT = build/signoff_full
SIGNOFF_SCRIPTS = check-floorplan \
	"scan-sim SCAN_ODB=$(FINISH_BUILD)/final.odb" \
	"xprop-sim SCAN_ODB=$(FINISH_BUILD)/final.odb" \
	"power REPORT_SPEF=$(FINISH_HANDOFF)/stcpm_chip_typ_1p20V_25C.spef" \
	"ir-report REPORT_SPEF=$(FINISH_HANDOFF)/stcpm_chip_typ_1p20V_25C.spef" \
	"clock-report REPORT_SPEF=$(FINISH_HANDOFF)/stcpm_chip_slow_1p08V_125C.spef"

signoff: gds handoff
	status=0; \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).rc ) & \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	wait; \
	cat $(SIGNOFF_OUT).log; \
	[ "$$(cat $(SIGNOFF_OUT).rc)" = 0 ] || status=1; \
	exit $$status
