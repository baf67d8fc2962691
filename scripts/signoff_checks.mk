SIGNOFF_CHECKS_DIR = $(CHECKS_DIR)/signoff
SIGNOFF_PARTS = flat-timing clock cells drop power floorplan xprop scan workload reset-paths

.PHONY: signoff-checks check-drop check-floorplan-final $(SIGNOFF_PARTS:%=signoff-part-%)
.NOTPARALLEL: signoff-checks

# each part's targets, all on the finished layouts of every level
FINAL_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(call stage_netlist,$(level),$(FINAL_STAGE)))
FINAL_SPEF = $(foreach level,$(CHECK_LEVELS),$(call check_build,$(level))/$(SPEF_STAGE).spef)
FINAL_DEF = $(foreach level,$(CHECK_LEVELS),$(call check_build,$(level))/$(FINAL_STAGE).def)
# the top's report from its own configuration, or from a run elsewhere
TOP_REPORT ?= build/signoff/$(TOP_CONFIG)/report.json
PARTITION_REPORTS = $(foreach level,$(PARTITIONS),build/signoff/$(call level_config,$(level))/report.json)
SIGNOFF_REPORTS = $(PARTITION_REPORTS) $(TOP_REPORT)

PART_TARGETS_flat-timing = flat-timing flat-timing-case
PART_INPUTS_flat-timing = $(FINAL_NETLISTS) $(FINAL_SPEF) $(foreach level,$(CHECK_LEVELS),$(call check_build,$(level))/$(FINAL_STAGE).odb)
PART_TARGETS_clock = check-clock
PART_INPUTS_clock = $(FINAL_NETLISTS) $(FINAL_SPEF)
PART_TARGETS_cells = check-cells
PART_INPUTS_cells = $(FINAL_DEF)
PART_TARGETS_power = check-power check-power-case
PART_INPUTS_power = $(SIGNOFF_REPORTS)
PART_TARGETS_drop = check-drop
PART_INPUTS_drop = $(SIGNOFF_REPORTS)
PART_TARGETS_floorplan = check-floorplan-final $(if $(GRADE_SUFFIX),grade-floorplan)
PART_INPUTS_floorplan = $(FINAL_DEF) $(if $(GRADE_SUFFIX),$(foreach level,$(CHECK_LEVELS),build/$(level)/$(FINAL_STAGE).def))
PART_TARGETS_xprop = check-xprop check-xprop-netlist
PART_INPUTS_xprop = $(FINAL_NETLISTS) $(TOP_SOURCES_READY)
PART_TARGETS_scan = check-scan
PART_INPUTS_scan = $(FINAL_NETLISTS)
PART_TARGETS_reset-paths = grade-reset-paths
PART_INPUTS_reset-paths = build/signoff/$(TOP_CONFIG)/parasitics/SS.spef $(TOP_BUILD)/$(FINAL_STAGE).odb
PART_TARGETS_workload = check-workload-netlist
PART_INPUTS_workload = $(FINAL_NETLISTS) $(TOP_SOURCES_READY)

# One part: its targets run to the end under -k, and the part's line, with its wall time, goes to
# SIGNOFF_CHECKS_DIR/PART.line. A target that make does not know counts as a part that cannot run.
define part_rules
signoff-part-$(1):
	@mkdir -p $(SIGNOFF_CHECKS_DIR)
	@echo "== $(1)"
	@start=$$$$(date +%s); status=0; \
	missing="$$(strip $$(filter-out $$(wildcard $$(PART_INPUTS_$(1))),$$(PART_INPUTS_$(1))))"; \
	if [ -z "$$$$missing" ]; then \
	  $(MAKE) -k --no-print-directory CHECK_STAGE=$(FINAL_STAGE) CELLS_STAGE=$(FINAL_STAGE) $$(PART_TARGETS_$(1)) \
	    > $(SIGNOFF_CHECKS_DIR)/$(1).log 2>&1 || status=$$$$?; \
	else \
	  echo "missing $$$$missing" > $(SIGNOFF_CHECKS_DIR)/$(1).log; status=2; \
	fi; \
	grep -E '^(PASS|FAIL|OPEN|pass|fail|pending|check_floorplan|flat timing at|port budgets|reset path to|in_ready:|out_valid:|Error|make: \*\*\*)' \
	  $(SIGNOFF_CHECKS_DIR)/$(1).log | cut -c1-220; \
	python3 scripts/signoff_part.py --missing "$$$$missing" $(1) $$$$status $$$$(( $$$$(date +%s) - start )) \
	  $(SIGNOFF_CHECKS_DIR)/$(1).log > $(SIGNOFF_CHECKS_DIR)/$(1).line; \
	cat $(SIGNOFF_CHECKS_DIR)/$(1).line; \
	! grep -q '^FAIL' $(SIGNOFF_CHECKS_DIR)/$(1).line
endef
$(foreach part,$(SIGNOFF_PARTS),$(eval $(call part_rules,$(part))))

# every part, then one line each and the verdict; a part left open counts as not passed, but only a
# failure or a part that cannot run fails the run
signoff-checks:
	@rm -f $(SIGNOFF_PARTS:%=$(SIGNOFF_CHECKS_DIR)/%.line)
	@for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory signoff-part-$$part || true; \
	done; \
	echo; echo "project's checks after sign-off, on the $(FINAL_STAGE) layouts of grade $(GRADE):"; \
	passed=0; failed=0; open=0; \
	for part in $(SIGNOFF_PARTS); do \
	  line=$(SIGNOFF_CHECKS_DIR)/$$part.line; \
	  if [ ! -s $$line ]; then echo "FAIL $$part: cannot run, no result" > $$line; fi; \
	  cat $$line; \
	  case $$(head -c 4 $$line) in \
	    PASS) passed=$$((passed + 1)) ;; \
	    OPEN) open=$$((open + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	if [ $$failed -eq 0 ] && [ $$open -eq 0 ]; then \
	  echo "every part passed: $$passed of $(words $(SIGNOFF_PARTS)), so the project's checks sign off"; \
	else \
	  echo "not every part passed: $$passed passed, $$open open, $$failed failed or cannot run, so the design is not signed off"; \
	fi | tee $(SIGNOFF_CHECKS_DIR)/verdict.txt; \
	[ $$failed -eq 0 ]

# static drop of each level and rail as its own sign-off's ir check gives it
# power and leakage of each level at TT and SS on the sustained workload, from its finished layout with
# the wires that its sign-off extracted at that corner and the activity that it simulated; the sign-off
# gives TT alone, and the run at TT must come to its figure
POWER_CORNERS = tt ss
POWER_DIR = $(CHECKS_DIR)/power
power_signoff = build/signoff/$(if $(filter ecc_top,$(1)),$(TOP_CONFIG),$(call level_config,$(1)))
power_macros = $(shell python3 -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw", {}).items()))' signoff/$(call level_config,$(1)).limits.toml 2>/dev/null)
.PHONY: check-power check-power-case

define power_rules
.PHONY: check-power-$(1)-$(2)
check-power-$(1)-$(2):
	@mkdir -p $(POWER_DIR)
	@$(call check_layout_script,flow/power_corners.tcl,$(POWER_DIR)/$(1)_$(2).log,LEVEL=$(1) BUILD=$(call check_build,$(1)) POWER_CORNER=$(2) POWER_SIGNOFF=$(call power_signoff,$(1)) POWER_REPORT=$(POWER_DIR)/$(1)_$(2).rpt POWER_MACRO_MW="$(call power_macros,$(1))") \
	  || { rm -f $(POWER_DIR)/$(1)_$(2).rpt; tail -3 $(POWER_DIR)/$(1)_$(2).log; }
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_rules,$(level),$(corner)))))

check-power: $(foreach level,$(CHECK_LEVELS),$(POWER_CORNERS:%=check-power-$(level)-%))
	@python3 scripts/power_figures.py --corners "$(POWER_CORNERS)" \
	  $(foreach level,$(CHECK_LEVELS),$(POWER_CORNERS:%=$(POWER_DIR)/$(level)_%.rpt))

# bad input: the lane's power read with a sign-off folder that holds no activity
check-power-case:
	@mkdir -p $(POWER_DIR)/case
	@status=0; $(call check_layout_script,flow/power_corners.tcl,$(POWER_DIR)/case/run.log,LEVEL=ecc_lane BUILD=$(call check_build,ecc_lane) POWER_CORNER=tt POWER_SIGNOFF=$(POWER_DIR)/case POWER_REPORT=$(POWER_DIR)/case/ecc_lane_tt.rpt) || status=$$?; \
	python3 scripts/power_figures.py --corners tt $(POWER_DIR)/case/ecc_lane_tt.rpt > $(POWER_DIR)/case/summary.log 2>&1 || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(POWER_DIR)/case/summary.log

check-drop:
	@python3 scripts/drop_figures.py --stage $(FINAL_STAGE) $(PARTITION_REPORTS) \
	  $(TOP_REPORT)=$(TOP_BUILD)/$(FINAL_STAGE).def

# floorplan checks of each level on its finished layout
check-floorplan-final:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  script=scripts/check_floorplan.py; \
	  build=build/$${level}$(GRADE_SUFFIX); \
	  [ $$level = ecc_top ] && script=scripts/check_floorplan_top.py && build=$(TOP_BUILD); \
	  echo "floorplan check of $$level on $$build/$(FINAL_STAGE).def"; \
	  LEVEL=$$level BUILD=$$build python3 $$script --finished $$build/$(FINAL_STAGE).def \
	    > $$build/check_floorplan_final.log 2>&1 || status=1; \
	  cat $$build/check_floorplan_final.log; \
	done; \
	exit $$status
