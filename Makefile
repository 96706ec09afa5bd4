# Minke-DEMOD build

SHELL := /bin/bash
BUILD_DIR ?= $(CURDIR)/build/minke
export BUILD_DIR

STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -exit
TIMED := flow/scripts/timed.sh
SIGNOFF_CONFIG := signoff/minke.toml

# Sources, from design.json once it exists
ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL := $(sort $(wildcard rtl/*.sv))
endif
CONFIG := flow/config.tcl flow/scripts/common.tcl
SDC := $(sort $(wildcard flow/sdc/*.sdc)) $(SDC_FILE)

.PHONY: all synth floorplan scan pdn gpl place image cts grt droute route gds views review timing-table signoff check-flow check-floorplan \
  check-floorplan-cases ci ci-flow ci-signoff ci-early unit window-runs clean

all: place

# Flow stages
synth:
	@$(STAGE) synth "$(BUILD_DIR)/1_synth.v" \
	  "flow/scripts/synth.tcl $(CONFIG) $(RTL)" \
	  env TMPDIR=/tmp yosys -c flow/scripts/synth.tcl

floorplan: synth
	@$(STAGE) floorplan "$(BUILD_DIR)/2_floorplan.odb" \
	  "flow/scripts/floorplan.tcl flow/scripts/global_connect.tcl $(CONFIG) $(BUILD_DIR)/1_synth.v" \
	  $(OPENROAD) flow/scripts/floorplan.tcl

scan: floorplan
	@$(STAGE) scan "$(BUILD_DIR)/3_1_scan.odb" \
	  "flow/scripts/scan_replace.tcl $(CONFIG) $(BUILD_DIR)/2_floorplan.odb" \
	  $(OPENROAD) flow/scripts/scan_replace.tcl

pdn: scan
	@$(STAGE) pdn "$(BUILD_DIR)/3_pdn.odb" \
	  "flow/scripts/pdn.tcl flow/scripts/global_connect.tcl $(CONFIG) $(BUILD_DIR)/3_1_scan.odb" \
	  $(OPENROAD) flow/scripts/pdn.tcl

gpl: pdn
	@$(STAGE) gpl "$(BUILD_DIR)/4_1_gpl.odb" \
	  "flow/scripts/global_place.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/3_pdn.odb" \
	  $(OPENROAD) flow/scripts/global_place.tcl

place: gpl
	@$(STAGE) place "$(BUILD_DIR)/4_place.odb" \
	  "flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/4_1_gpl.odb" \
	  $(OPENROAD) flow/scripts/place.tcl
	@$(STAGE) image "$(BUILD_DIR)/reports/place.png" \
	  "flow/scripts/image.tcl $(BUILD_DIR)/4_place.odb" \
	  env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/image.tcl

image: place

# Stream-out with seal ring and density fill, and the kit's density deck
gds: route
	@$(STAGE) gds "$(BUILD_DIR)/6_final.gds" \
	  "flow/scripts/gds.py flow/scripts/fill.py flow/scripts/stream_def.tcl $(BUILD_DIR)/6_final.odb" \
	  bash -c 'env STREAM_DB=$(BUILD_DIR)/6_final.odb STREAM_DEF=$(BUILD_DIR)/6_final.def \
	    openroad -no_init -exit flow/scripts/stream_def.tcl && \
	    env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	    klayout -n sg13g2 -zz -rd def_file=$(BUILD_DIR)/6_final.def \
	    -rd gds_file=$(BUILD_DIR)/6_final.gds -rd threads=3 -r flow/scripts/gds.py'

# Each case spoils a copy of the routed chip's DEF, and the stream-out must fail on it
.PHONY: check-gds-cases
check-gds-cases: route
	@mkdir -p $(BUILD_DIR)/cases
	@for case in tests/cases/gds/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  CASE_OUT=$(BUILD_DIR)/cases/$$name.def $(OPENROAD) $$case > $(BUILD_DIR)/cases/$$name.make.log 2>&1 \
	    || { cat $(BUILD_DIR)/cases/$$name.make.log; echo "case $$name: could not be made"; exit 1; }; \
	  if env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	      klayout -n sg13g2 -zz -rd def_file=$(BUILD_DIR)/cases/$$name.def -rd gds_file=$(BUILD_DIR)/cases/$$name.gds \
	      -rd density=0 -rd threads=3 -r flow/scripts/gds.py > $(BUILD_DIR)/cases/$$name.log 2>&1; then \
	    echo "case $$name: stream-out passed, a failure was expected"; exit 1; \
	  fi; \
	  grep -q 'FAILED, shapes below TopMetal1 in the fuse keep-out' $(BUILD_DIR)/cases/$$name.log \
	    || { tail -5 $(BUILD_DIR)/cases/$$name.log; echo "case $$name: failed for another reason"; exit 1; }; \
	  echo "case $$name: $$(grep -m1 'FAILED' $(BUILD_DIR)/cases/$$name.log)"; \
	done

# Hand-off views, one OpenROAD run for each corner and each mode
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift capture

views: gds
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) views_$$corner "$(BUILD_DIR)/views/minke_chip_$$corner.lib $(BUILD_DIR)/views/minke_chip_$$corner.spef" \
	    "flow/scripts/views.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/6_final.odb" \
	    env VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  $(STAGE) sdc_$$mode "$(BUILD_DIR)/views/minke_chip_$$mode.sdc" \
	    "flow/scripts/view_sdc.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/6_final.odb" \
	    env VIEW_MODE=$$mode $(OPENROAD) flow/scripts/view_sdc.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/minke_chip.gds

# Timing runs of the review findings, one corner a run
review: route
	@for corner in slow fast; do \
	  $(STAGE) review_$$corner "$(BUILD_DIR)/reports/review_$$corner.txt" \
	    "flow/scripts/review_runs.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/6_final.odb" \
	    env REVIEW_CORNER=$$corner $(OPENROAD) flow/scripts/review_runs.tcl || exit 1; \
	done

# Flow timing of every mode at each corner, one OpenROAD run each, on the
# final database and its extracted SPEF, against a sign-off run's figures
TABLE_RUN ?= build/signoff/full
timing-table: route
	@mkdir -p $(BUILD_DIR)/reports/timing_table; status=0; \
	for mode in func bist shift capture; do \
	  for corner in slow typ fast; do \
	    env THREADS=4 TABLE_MODE=$$mode TABLE_CORNER=$$corner TABLE_DB=$(BUILD_DIR)/6_final.odb \
	      TABLE_SPEF=$(BUILD_DIR)/6_final.spef TABLE_OUT=$(BUILD_DIR)/reports/timing_table/$${mode}_$$corner.txt \
	      $(OPENROAD) flow/scripts/timing_table.tcl > $(BUILD_DIR)/reports/timing_table/$${mode}_$$corner.log 2>&1 \
	      || { echo "timing-table: $$mode $$corner failed"; status=1; }; \
	    tail -n 1 $(BUILD_DIR)/reports/timing_table/$${mode}_$$corner.log; \
	  done; \
	done; \
	python3 scripts/timing_agreement.py --flow $(BUILD_DIR)/reports/timing_table \
	  --signoff $(TABLE_RUN)/report.json --out $(BUILD_DIR)/reports/timing_agreement.txt || status=1; \
	exit $$status

# Power by class, clock level, cell and unit, from a database and the activity
# of a sign-off run's workload; sign-off's own instance power replaces the
# flow's where the run has it for the same database
POWER_DB ?= $(BUILD_DIR)/6_final.odb
POWER_SPEF ?= $(BUILD_DIR)/6_final.spef
POWER_RUN ?= build/signoff/full
POWER_OUT ?= $(BUILD_DIR)/reports/power
POWER_SIGNOFF ?= $(wildcard $(POWER_RUN)/power/instances.tsv)
.PHONY: power-table
power-table:
	@mkdir -p $(POWER_OUT)
	env POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	  POWER_OUT=$(POWER_OUT) $(OPENROAD) flow/scripts/power_report.tcl > $(POWER_OUT)/power_report.log 2>&1 \
	  || { tail -n 5 $(POWER_OUT)/power_report.log; exit 1; }
	python3 scripts/power_breakdown.py --instances $(POWER_OUT)/instances.tsv --sink-pins $(POWER_OUT)/sink_pins.tsv \
	  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) > $(POWER_OUT)/breakdown.txt
	tail -n 12 $(POWER_OUT)/breakdown.txt

# Data-path power recovery probe on the routed chip (not a flow stage)
# Downsizes data-path cells with setup slack to spare in a copy of the
# database, times it and the chip in every mode (slow setup, fast hold, a
# session each) and measures both on a sign-off run's workload activity.
POWER_RECOVERY_RUN ?= build/signoff/full
.PHONY: power-recovery
power-recovery:
	env BUILD_DIR=$(BUILD_DIR) PROBE_ACTIVITY=$(POWER_RECOVERY_RUN)/activity/activity.tcl bash scripts/power_recovery.sh

# Python packages of the IR maps and the pad-ring picture
.PHONY: setup
setup:
	python3 -m pip install --quiet -r requirements.txt
	python3 -c 'import numpy, matplotlib; print("setup: numpy", numpy.__version__, "matplotlib", matplotlib.__version__)'

# Full sign-off run on the routed chip, and the project's own scripts
# The sign-off command runs in the background (its output in
# build/signoff/full.log) while the own scripts run, and current density,
# which reads the command's IR output, follows it. Every part runs and
# reports even after a failure of another. SIGNOFF_ARGS passes options such
# as --record to the command.
SIGNOFF_ARGS ?=
OWN_EARLY := own-four-state own-utilization own-clock-skew pad-table views-check own-scan-shift own-bist-gatesim \
  own-antenna
signoff: setup gds views review
	@mkdir -p build/signoff; status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full $(SIGNOFF_ARGS) > build/signoff/full.log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS="$(OWN_EARLY)" || status=1; \
	wait $$signoff_pid || status=1; \
	cat build/signoff/full.log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS=own-current-density || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

cts: place
	@$(STAGE) cts "$(BUILD_DIR)/5_cts.odb" \
	  "flow/scripts/cts.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/4_place.odb" \
	  $(OPENROAD) flow/scripts/cts.tcl

grt: cts
	@$(STAGE) grt "$(BUILD_DIR)/5_1_grt.odb" \
	  "flow/scripts/global_route.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/5_cts.odb" \
	  $(OPENROAD) flow/scripts/global_route.tcl

droute: grt
	@$(STAGE) droute "$(BUILD_DIR)/5_2_droute.odb" \
	  "flow/scripts/detail_route.tcl $(CONFIG) $(BUILD_DIR)/5_1_grt.odb" \
	  $(OPENROAD) flow/scripts/detail_route.tcl

route: droute
	@$(STAGE) route "$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef" \
	  "flow/scripts/route.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/5_2_droute.odb" \
	  $(OPENROAD) flow/scripts/route.tcl
	@$(STAGE) eco_func "$(BUILD_DIR)/6_1_eco.odb $(BUILD_DIR)/6_1_eco.spef" \
	  "flow/scripts/eco.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/5_route.odb" \
	  env ECO_MODE=func ECO_IN=5_route ECO_OUT=6_1_eco $(OPENROAD) flow/scripts/eco.tcl
	@$(STAGE) eco_electrical "$(BUILD_DIR)/6_2_fix.odb $(BUILD_DIR)/6_2_fix.spef" \
	  "flow/scripts/eco_fix.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/6_1_eco.odb" \
	  env ECO_PART=electrical ECO_IN=6_1_eco ECO_OUT=6_2_fix $(OPENROAD) flow/scripts/eco_fix.tcl
	@$(STAGE) eco_hold "$(BUILD_DIR)/6_3_hold.odb $(BUILD_DIR)/6_3_hold.v $(BUILD_DIR)/6_3_hold.spef" \
	  "flow/scripts/eco_fix.tcl $(CONFIG) $(SDC) $(BUILD_DIR)/6_2_fix.odb" \
	  env ECO_PART=hold ECO_IN=6_2_fix ECO_OUT=6_3_hold $(OPENROAD) flow/scripts/eco_fix.tcl
	@$(STAGE) eco_antenna "$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef" \
	  "flow/scripts/eco_antenna.tcl flow/scripts/via_spacing.tcl $(CONFIG) $(BUILD_DIR)/6_3_hold.odb" \
	  $(OPENROAD) flow/scripts/eco_antenna.tcl
	@$(STAGE) route_image "$(BUILD_DIR)/reports/route.png" \
	  "flow/scripts/image.tcl $(BUILD_DIR)/6_final.odb" \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DB=$(BUILD_DIR)/6_final.odb IMAGE_OUT=$(BUILD_DIR)/reports/route.png \
	  openroad -no_init -gui -exit flow/scripts/image.tcl

# Flow checks after global placement, in every mode
check-flow: gpl
	@for mode in func bist shift capture; do \
	  CHECK_MODE=$$mode $(OPENROAD) scripts/check_flow.tcl > $(BUILD_DIR)/logs/check_flow_$$mode.log 2>&1; \
	  status=$$?; grep '^check_flow:' $(BUILD_DIR)/logs/check_flow_$$mode.log; \
	  [[ $$status -eq 0 ]] || exit 1; \
	done

ci-flow: gpl check-flow

# Floorplan and scan targets on the placed design
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each case spoils a copy of the placed design, and the check must fail on it
check-floorplan-cases: place
	@mkdir -p $(BUILD_DIR)/cases
	@for case in tests/cases/flow/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  CASE_OUT=$(BUILD_DIR)/cases/$$name.odb $(OPENROAD) $$case > $(BUILD_DIR)/cases/$$name.make.log 2>&1 \
	    || { cat $(BUILD_DIR)/cases/$$name.make.log; echo "case $$name: could not be made"; exit 1; }; \
	  if CHECK_DB=$(BUILD_DIR)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD_DIR)/cases/$$name.log 2>&1; then \
	    echo "case $$name: check passed, a failure was expected"; exit 1; \
	  fi; \
	  echo "case $$name: $$(grep -m1 'FAIL' $(BUILD_DIR)/cases/$$name.log)"; \
	done

# Unit testbenches
unit:
	@test -f tests/unit/run.sh || { echo "unit: tests/unit/run.sh is missing"; exit 1; }
	bash tests/unit/run.sh

# Window placement of the front end on two-path channels (not part of CI)
window-runs:
	python3 tests/unit/window_runs.py --runs 60 --seed 100 --jobs 4

# Continuous integration
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.odb --out build/signoff/early

# Every part runs, so that one failure does not hide another
ci:
	@mkdir -p $(BUILD_DIR)/logs; rm -f $(BUILD_DIR)/logs/ci_times.txt; status=0; \
	$(TIMED) signoff $(MAKE) --no-print-directory ci-signoff || status=1; \
	$(TIMED) unit $(MAKE) --no-print-directory unit || status=1; \
	$(TIMED) flow $(MAKE) --no-print-directory ci-flow || status=1; \
	$(TIMED) early $(MAKE) --no-print-directory ci-early || status=1; \
	$(TIMED) floorplan $(MAKE) --no-print-directory check-floorplan || status=1; \
	echo "ci: times"; cat $(BUILD_DIR)/logs/ci_times.txt; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# The project's own sign-off scripts (target own-checks)
-include scripts/own_checks.mk
