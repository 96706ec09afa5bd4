# Own sign-off checks

# ---- Gate simulations on the final netlist ----

NETSIM_NETLIST ?= $(or $(BUILD_DIR),$(CURDIR)/build/minke)/6_final.v
NETSIM_DB ?= $(or $(BUILD_DIR),$(CURDIR)/build/minke)/6_final.odb
NETSIM_BUILD ?= $(CURDIR)/build/netsim
export NETSIM_NETLIST NETSIM_DB NETSIM_BUILD

.PHONY: own-scan-shift own-bist-gatesim

# Shift through the eight chains, then the bad-input cases, which must fail
own-scan-shift:
	@status=0; \
	bash scripts/scan_shift.sh || status=1; \
	bash scripts/netsim_cases.sh scan || status=1; \
	exit $$status

# Memory BIST of the 14 macros, then the bad-input case, which must fail
own-bist-gatesim:
	@status=0; \
	bash scripts/bist_gatesim.sh || status=1; \
	bash scripts/netsim_cases.sh bist || status=1; \
	exit $$status

# ---- End of gate simulations ----

# ---- Four-state simulation and layout checks ----

OWN_BUILD := $(or $(BUILD_DIR),$(CURDIR)/build/minke)
OWN_CHECKS ?= $(OWN_BUILD)/checks
OWN_OPENROAD := openroad -no_init -exit
UTILIZATION_DB ?= $(OWN_BUILD)/2_floorplan.odb
CLOCK_SKEW_DB ?= $(OWN_BUILD)/6_final.odb
CLOCK_SKEW_SPEF ?= $(OWN_BUILD)/6_final.spef
CURRENT_DB ?= $(OWN_BUILD)/6_final.odb
CURRENT_DIR ?= $(CURDIR)/build/signoff/full/ir
CHECK_CASES := tests/cases/checks

.PHONY: own-four-state own-utilization own-clock-skew own-current-density

# Run one check into its log, show its lines, and keep its exit status
# usage: $(call own_run,NAME,LOG,COMMAND)
own_run = { $(3) > $(2) 2>&1; run_status=$$?; grep '^$(1):' $(2) || tail -n 20 $(2); \
  [ $$run_status -eq 0 ] || grep -q '^$(1): FAIL' $(2) || echo "$(1): FAIL stopped without a verdict, see $(2)"; \
  (exit $$run_status); }

# Require a case to fail with a verdict
# usage: $(call own_case,NAME,CASE,LOG,COMMAND)
own_case = { $(4) > $(3) 2>&1; case_status=$$?; \
  if [ $$case_status -eq 0 ]; then echo "case $(2): the check passed, a failure was expected"; status=1; \
  elif ! grep -q '^$(1): FAIL' $(3); then echo "case $(2): no verdict, see $(3)"; status=1; \
  else echo "case $(2): $$(grep -m1 '^$(1): FAIL' $(3))"; fi; }

# No control output unknown after reset, then the TS outputs without their reset
own-four-state:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call own_run,four_state,$(OWN_CHECKS)/four_state.log,bash scripts/four_state.sh --out $(OWN_CHECKS)/four_state) \
	  || status=1; \
	bash scripts/four_state.sh --patch $(CHECK_CASES)/four_state_ts_reset.patch --out $(OWN_CHECKS)/four_state_ts_reset \
	  --cycles 2000 > $(OWN_CHECKS)/four_state_ts_reset.log 2>&1; case_status=$$?; \
	if [ $$case_status -ne 1 ]; then echo "case four_state_ts_reset: exit $$case_status, a failed verdict was expected"; \
	  tail -n 5 $(OWN_CHECKS)/four_state_ts_reset.log; status=1; \
	else echo "case four_state_ts_reset: $$(grep -m1 '^four_state: FAIL' $(OWN_CHECKS)/four_state_ts_reset.log)"; fi; \
	exit $$status

# Utilization at the floorplan, then cells added after the core was sized
own-utilization:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call own_run,utilization,$(OWN_CHECKS)/utilization.log,\
	  env UTILIZATION_DB=$(UTILIZATION_DB) $(OWN_OPENROAD) scripts/utilization.tcl) || status=1; \
	if env CASE_IN=$(UTILIZATION_DB) CASE_OUT=$(OWN_CHECKS)/utilization_cells_added.odb \
	    $(OWN_OPENROAD) $(CHECK_CASES)/utilization_cells_added.tcl > $(OWN_CHECKS)/utilization_cells_added.make.log 2>&1; then \
	  $(call own_case,utilization,utilization_cells_added,$(OWN_CHECKS)/utilization_cells_added.log,\
	    env UTILIZATION_DB=$(OWN_CHECKS)/utilization_cells_added.odb $(OWN_OPENROAD) scripts/utilization.tcl); \
	else echo "case utilization_cells_added: could not be made"; status=1; fi; \
	exit $$status

# Skew, insertion delay and macro clock offsets after the clock tree, then a
# macro clock behind an extra delay cell, which must fail on that macro
own-clock-skew:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call own_run,clock_skew,$(OWN_CHECKS)/clock_skew.log,\
	  env CLOCK_SKEW_DB=$(CLOCK_SKEW_DB) CLOCK_SKEW_SPEF=$(CLOCK_SKEW_SPEF) $(OWN_OPENROAD) scripts/clock_skew.tcl) || status=1; \
	if env CASE_IN=$(CLOCK_SKEW_DB) CASE_OUT=$(OWN_CHECKS)/clock_skew_macro_late.odb \
	    $(OWN_OPENROAD) $(CHECK_CASES)/clock_skew_macro_late.tcl > $(OWN_CHECKS)/clock_skew_macro_late.make.log 2>&1; then \
	  env CLOCK_SKEW_DB=$(OWN_CHECKS)/clock_skew_macro_late.odb $(OWN_OPENROAD) scripts/clock_skew.tcl \
	    > $(OWN_CHECKS)/clock_skew_macro_late.log 2>&1; \
	  if grep -q '^clock_skew: FAIL .*vit_ram.*/A_CLK' $(OWN_CHECKS)/clock_skew_macro_late.log; then \
	    echo "case clock_skew_macro_late: $$(grep -m1 '^clock_skew: FAIL .*vit_ram' $(OWN_CHECKS)/clock_skew_macro_late.log)"; \
	  else echo "case clock_skew_macro_late: no failure on vit_ram, see $(OWN_CHECKS)/clock_skew_macro_late.log"; status=1; fi; \
	else echo "case clock_skew_macro_late: could not be made"; status=1; fi; \
	exit $$status

# Supply segments and vias of the sign-off run, then the small grid's cases:
# good must pass, the others must fail
own-current-density:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call own_run,current_density,$(OWN_CHECKS)/current_density.log,\
	  env CURRENT_DB=$(CURRENT_DB) CURRENT_DIR=$(CURRENT_DIR) $(OWN_OPENROAD) scripts/current_density.tcl) || status=1; \
	grid=$(OWN_CHECKS)/current_density_grid.odb; \
	if env CASE_OUT=$$grid $(OWN_OPENROAD) $(CHECK_CASES)/current_density/grid.tcl \
	    > $(OWN_CHECKS)/current_density_grid.make.log 2>&1; then \
	  if env CURRENT_DB=$$grid CURRENT_DIR=$(CHECK_CASES)/current_density/good $(OWN_OPENROAD) scripts/current_density.tcl \
	      > $(OWN_CHECKS)/current_density_good.log 2>&1; then \
	    echo "case good: $$(tail -n 1 $(OWN_CHECKS)/current_density_good.log)"; \
	  else echo "case good: failed, a pass was expected, see $(OWN_CHECKS)/current_density_good.log"; status=1; fi; \
	  for name in wire_over via_over off_grid pad_sum; do \
	    $(call own_case,current_density,$$name,$(OWN_CHECKS)/current_density_$$name.log,\
	      env CURRENT_DB=$$grid CURRENT_DIR=$(CHECK_CASES)/current_density/$$name $(OWN_OPENROAD) scripts/current_density.tcl); \
	  done; \
	else echo "case grid: could not be made"; status=1; fi; \
	exit $$status

# ---- End of four-state simulation and layout checks ----

# ---- Pad ring ----

PAD_DB ?= $(OWN_BUILD)/6_final.odb
PAD_OUT ?= $(OWN_BUILD)/reports/pads
PAD_CASES := $(CHECK_CASES)/pads

.PHONY: pad-table

# Table, picture and check of the pad ring, then the spoiled copies, which
# must fail. Each copy is deleted after its check because it is as large as
# the routed database.
pad-table:
	@mkdir -p $(OWN_CHECKS)/pads $(PAD_OUT); status=0; rm -f $(PAD_OUT)/pads.txt; \
	$(call own_run,pad_table,$(OWN_CHECKS)/pad_table.log,\
	  env PAD_DB=$(PAD_DB) PAD_OUT=$(PAD_OUT) $(OWN_OPENROAD) scripts/pad_table.tcl) || status=1; \
	if [ -f $(PAD_OUT)/pads.txt ]; then python3 scripts/pad_ring.py $(PAD_OUT)/pads.txt $(PAD_OUT)/pad_ring.png || status=1; \
	else echo "pad_table: FAIL no table written"; status=1; fi; \
	$(call own_case,pad_table,no_database,$(OWN_CHECKS)/pads/no_database.log,\
	  env PAD_DB=$(OWN_CHECKS)/pads/no_database.odb PAD_OUT=$(OWN_CHECKS)/pads/no_database $(OWN_OPENROAD) scripts/pad_table.tcl); \
	for case in $(PAD_CASES)/*.tcl; do \
	  name=$$(basename $$case .tcl); copy=$(OWN_CHECKS)/pads/$$name.odb; \
	  if env CASE_IN=$(PAD_DB) CASE_OUT=$$copy $(OWN_OPENROAD) $$case > $(OWN_CHECKS)/pads/$$name.make.log 2>&1; then \
	    $(call own_case,pad_table,$$name,$(OWN_CHECKS)/pads/$$name.log,\
	      env PAD_DB=$$copy PAD_OUT=$(OWN_CHECKS)/pads/$$name $(OWN_OPENROAD) scripts/pad_table.tcl); \
	  else echo "case $$name: could not be made, see $(OWN_CHECKS)/pads/$$name.make.log"; status=1; fi; \
	  rm -f $$copy; \
	done; \
	exit $$status

# ---- End of pad ring ----

# ---- Antennas in the GDS ----

ANTENNA_GDS ?= $(OWN_BUILD)/6_final.gds
ANTENNA_CASES := $(CHECK_CASES)/antenna

.PHONY: own-antenna

# The kit's antenna deck with diode credit per layer on the final GDS (about
# an hour), then the report reader on the cases: a clean report passes, and
# a marker, a report without rules and a cut-off report must fail.
own-antenna:
	@mkdir -p $(OWN_CHECKS)/antenna; status=0; \
	$(call own_run,own-antenna,$(OWN_CHECKS)/antenna_check.log,\
	  bash scripts/antenna_check.sh $(ANTENNA_GDS) minke_chip $(OWN_CHECKS)/antenna) || status=1; \
	if python3 scripts/antenna_report.py $(ANTENNA_CASES)/clean.lyrdb > $(OWN_CHECKS)/antenna/clean.log 2>&1; \
	then echo "case clean: $$(tail -n 1 $(OWN_CHECKS)/antenna/clean.log)"; \
	else echo "case clean: the reader failed on a clean report"; status=1; fi; \
	for case in one_marker no_rules truncated; do \
	  $(call own_case,own-antenna,$$case,$(OWN_CHECKS)/antenna/$$case.log,python3 scripts/antenna_report.py $(ANTENNA_CASES)/$$case.lyrdb); \
	done; \
	exit $$status

# ---- End of antennas in the GDS ----

# ---- Hand-off views ----

VIEWS_DIR ?= $(OWN_BUILD)/views
VIEWS_CASES := $(CHECK_CASES)/views
VIEWS_PYTHON ?= python3

.PHONY: views-check

# Read back the views, then the spoiled copies, which must fail. Each case
# links the views into its own folder, spoils one file and prints, as its
# last line, the failure that the check must report.
views-check:
	@mkdir -p $(OWN_CHECKS)/views; status=0; \
	$(call own_run,views,$(OWN_CHECKS)/views.log,$(VIEWS_PYTHON) scripts/views_check.py --views $(VIEWS_DIR)) || status=1; \
	for case in $(VIEWS_CASES)/*.sh; do \
	  name=$$(basename $$case .sh); copy=$(OWN_CHECKS)/views/$$name; rm -rf $$copy; \
	  if env CASE_IN=$(VIEWS_DIR) CASE_OUT=$$copy bash $$case > $$copy.make.log 2>&1; then \
	    expected=$$(tail -n 1 $$copy.make.log); \
	    $(VIEWS_PYTHON) scripts/views_check.py --views $$copy > $$copy.log 2>&1; case_status=$$?; \
	    if [ $$case_status -eq 0 ]; then echo "case $$name: the check passed, a failure was expected"; status=1; \
	    elif ! grep -qF "views: FAIL $$expected" $$copy.log; then \
	      echo "case $$name: no failure '$$expected', see $$copy.log"; status=1; \
	    else echo "case $$name: $$(grep -m1 -F "views: FAIL $$expected" $$copy.log)"; fi; \
	  else echo "case $$name: could not be made, see $$copy.make.log"; status=1; fi; \
	  rm -rf $$copy; \
	done; \
	exit $$status

# ---- End of hand-off views ----

# ---- All own checks ----

.PHONY: own-checks

# Every check runs, so that one failure does not hide another
# OWN_CHECK_TARGETS picks a subset; current density reads sign-off's IR
# output, so make signoff runs it after the sign-off command and the rest
# beside it.
OWN_CHECK_TARGETS ?= own-four-state own-utilization own-clock-skew own-current-density pad-table views-check \
  own-scan-shift own-bist-gatesim own-antenna
own-checks:
	@status=0; failed=""; \
	for target in $(OWN_CHECK_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own-checks: FAIL$$failed"; else echo "own-checks: PASS"; fi; \
	exit $$status
