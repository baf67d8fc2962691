include tools/checks.mk

THREADS ?= 4
CHECKS_DIR = build/checks$(GRADE_SUFFIX)
CHECK_LEVELS = ecc_lane ecc_frame ecc_top

.PHONY: check-xprop check-xprop-netlist check-cells check-scan check-clock check-bad-inputs
.PHONY: check-xprop-case check-cells-case check-scan-case check-clock-case
.PHONY: check-workload-netlist check-workload-netlist-case
.PHONY: $(foreach level,$(CHECK_LEVELS),check-xprop-rtl-$(level) check-xprop-netlist-$(level) check-cells-$(level) check-scan-$(level))

check-xprop: $(CHECK_LEVELS:%=check-xprop-rtl-%)
check-xprop-netlist: $(CHECK_LEVELS:%=check-xprop-netlist-%)
check-cells: $(CHECK_LEVELS:%=check-cells-%)
check-scan: $(CHECK_LEVELS:%=check-scan-%)
check-bad-inputs: check-xprop-case check-cells-case check-scan-case check-handoff-case

# synthesized netlist of a level, and the top's sources,
# copies of rtl/ and tb/ where the release patches them
check_synth = $(if $(filter ecc_top,$(1)),$(TOP_SYNTH),build/$(1)/synth.v)
top_sources = $(if $(TOP_SOURCES),$(addprefix $(TOP_SOURCES)/,$(1)),$(1))
TOP_SOURCES_READY = $(if $(TOP_SOURCES),$(TOP_SOURCES)/ready)

# A check that fails stops make unless signoff/pending lists its target, so
# that a known miss can stand open with its figure.
# $(call check_open,TARGET)
check_open = grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null && echo "OPEN $(1): listed in signoff/pending"

# sources
CHECK_RTL_COMMON = rtl/common/ecc_pkg.sv $(filter-out rtl/common/ecc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHECK_RTL_ecc_lane = $(CHECK_RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
CHECK_RTL_ecc_frame = $(CHECK_RTL_COMMON) $(sort $(wildcard rtl/frame/*.sv))
CHECK_RTL_ecc_top = $(CHECK_RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/frame/*.sv rtl/top/*.sv))
CHECK_SOURCES_ecc_lane = $(CHECK_RTL_ecc_lane)
CHECK_SOURCES_ecc_frame = $(CHECK_RTL_ecc_frame)
CHECK_SOURCES_ecc_top = $(call top_sources,$(CHECK_RTL_ecc_top))
CHECK_SOURCES_READY_ecc_top = $(TOP_SOURCES_READY)
SRAM_MODELS = $(sort $(wildcard models/*.v))
CELL_MODELS = $(CHECKS_DIR)/cells.v

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/cell_models.py $@

# netlists as the flow writes them, stitched chains included; the placed one
# comes with the checks of the placed design
CHECK_STAGE ?= place
FINAL_STAGE ?= finish
SPEF_STAGE ?= eco
# the finished layout writes its netlist as final.v
stage_netlist = $(call check_build,$(1))/$(if $(filter $(FINAL_STAGE),$(2)),final,$(2)).v
CHECK_NETLIST_ecc_lane = $(call stage_netlist,ecc_lane,$(CHECK_STAGE))
CHECK_NETLIST_ecc_frame = $(call stage_netlist,ecc_frame,$(CHECK_STAGE))
CHECK_NETLIST_ecc_top = $(call stage_netlist,ecc_top,$(CHECK_STAGE)) $(CHECK_NETLIST_ecc_lane) $(CHECK_NETLIST_ecc_frame)
CHECK_NETLIST_LEVELS_ecc_lane = ecc_lane
CHECK_NETLIST_LEVELS_ecc_frame = ecc_frame
CHECK_NETLIST_LEVELS_ecc_top = ecc_top ecc_lane ecc_frame
check_netlist_needs = $(if $(filter place,$(CHECK_STAGE)),$(foreach level,$(CHECK_NETLIST_LEVELS_$(1)),$(call check_build,$(level))/checks.rpt))

# four-state reset: from X everywhere, both resets at their minimum length,
# then idle and one frame, every control output known
define xprop_rules
check-xprop-rtl-$(1): $(CELL_MODELS) $$(CHECK_SOURCES_READY_$(1))
	@mkdir -p $(CHECKS_DIR)/xprop
	@echo "four-state reset check of $(1), RTL$$(if $$(CHECK_SOURCES_READY_$(1)), in $$(TOP_SOURCES))"
	@status=0; $$(call check_simulate,xprop_$(1),$$(CHECK_SOURCES_$(1)) $$(SRAM_MODELS) scripts/xprop_$(1).sv,$$(CELL_MODELS),$(CHECKS_DIR)/xprop/$(1)_rtl.log) || status=$$$$?; \
	python3 scripts/verdict.py xprop-$(1) $$$$status $(CHECKS_DIR)/xprop/$(1)_rtl.log || { $$(call check_open,$$@) || exit 1; }

check-xprop-netlist-$(1): $(CELL_MODELS) $$(call check_netlist_needs,$(1))
	@mkdir -p $(CHECKS_DIR)/xprop
	@echo "four-state reset check of $(1), netlist $$(CHECK_NETLIST_$(1))"
	@status=0; $$(call check_simulate,xprop_$(1),rtl/common/ecc_pkg.sv $$(CHECK_NETLIST_$(1)) $$(SRAM_MODELS) scripts/xprop_$(1).sv,$$(CELL_MODELS),$(CHECKS_DIR)/xprop/$(1)_netlist.log) || status=$$$$?; \
	python3 scripts/verdict.py xprop-$(1) $$$$status $(CHECKS_DIR)/xprop/$(1)_netlist.log || { $$(call check_open,$$@) || exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call xprop_rules,$(level))))

# bad input: the top with the output slice's valid left without reset
XPROP_CASE_DIR = $(CHECKS_DIR)/xprop_case
check-xprop-case: $(CELL_MODELS)
	@rm -rf $(XPROP_CASE_DIR) && mkdir -p $(XPROP_CASE_DIR) && cp -r rtl $(XPROP_CASE_DIR)/rtl
	@patch -s -p1 -d $(XPROP_CASE_DIR) < tests/cases/xprop_slice_reset_removed.patch
	@echo "four-state reset check of ecc_top with tests/cases/xprop_slice_reset_removed.patch"
	@status=0; $(call check_simulate,xprop_ecc_top,$(CHECK_RTL_ecc_top:%=$(XPROP_CASE_DIR)/%) $(SRAM_MODELS) scripts/xprop_ecc_top.sv,$(CELL_MODELS),$(XPROP_CASE_DIR)/sim.log) || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(XPROP_CASE_DIR)/sim.log

# cell figures of each level's latest layout, or of its synthesized netlist
# before layout; CELLS_STAGE names one layout, which must then exist
CELLS_STAGE ?=
cells_layout = $(if $(CELLS_STAGE),$(call check_build,$(1))/$(CELLS_STAGE).def,$(or $(lastword $(wildcard $(foreach stage,place cts route eco finish,$(call check_build,$(1))/$(stage).def))),$(call check_synth,$(1))))

define cells_rules
check-cells-$(1): $$(call check_synth,$(1))
	@mkdir -p $(CHECKS_DIR)/cells
	@status=0; python3 scripts/cell_figures.py --grade $(GRADE) $$(call cells_layout,$(1)) > $(CHECKS_DIR)/cells/$(1).log 2>&1 || status=$$$$?; \
	python3 scripts/verdict.py cells-$(1) $$$$status $(CHECKS_DIR)/cells/$(1).log || { $$(call check_open,$$@) || exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call cells_rules,$(level))))

# bad inputs: a third of the cells SLVT, a quarter of the area in hold buffers,
# against a plan of four cells; a layout within 1.5 times its synthesized
# plan but over its placed one; the same layout within its placed plan but
# over that of grade 1200; and a plan with no figure for grade 1200
check-cells-case:
	@mkdir -p $(CHECKS_DIR)/cells
	@status=0; python3 scripts/cell_figures.py --spec tests/cases/cells_small_plan.rst tests/cases/cells_over_limits.def \
	  > $(CHECKS_DIR)/cells/case.log 2>&1 || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(CHECKS_DIR)/cells/case.log
	@status=0; python3 scripts/cell_figures.py --spec tests/cases/cells_placed_plan.rst tests/cases/cells_over_placed.def \
	  > $(CHECKS_DIR)/cells/placed_case.log 2>&1 || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(CHECKS_DIR)/cells/placed_case.log
	@status=0; python3 scripts/cell_figures.py --grade 1200 --spec tests/cases/cells_grade_plan.rst tests/cases/cells_over_placed.def \
	  > $(CHECKS_DIR)/cells/grade_case.log 2>&1 || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(CHECKS_DIR)/cells/grade_case.log
	@status=0; python3 scripts/cell_figures.py --grade 1200 --spec tests/cases/cells_placed_plan.rst tests/cases/cells_over_placed.def \
	  > $(CHECKS_DIR)/cells/grade_missing_case.log 2>&1 || status=$$?; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(CHECKS_DIR)/cells/grade_missing_case.log

# scan shift: every chain traced from scan_in to scan_out, then shifted at
# 10 ns with scan_en and test_mode at 1
define scan_rules
check-scan-$(1): $(CELL_MODELS) $$(call check_netlist_needs,$(1))
	@rm -rf $(CHECKS_DIR)/scan/$(1) && mkdir -p $(CHECKS_DIR)/scan/$(1)
	@echo "scan shift check of $(1), netlist $$(CHECK_NETLIST_$(1))"
	@status=0; log=$(CHECKS_DIR)/scan/$(1)/judge.log; \
	if python3 scripts/scan_shift.py bench --top $(1) --out $(CHECKS_DIR)/scan/$(1) $$(CHECK_NETLIST_$(1)) > $$$$log 2>&1; then \
	  $$(call check_simulate,scan_shift_bench,$$(CHECK_NETLIST_$(1)) $$(SRAM_MODELS) $(CHECKS_DIR)/scan/$(1)/bench.sv,$$(CELL_MODELS),$(CHECKS_DIR)/scan/$(1)/sim.log) || status=$$$$?; \
	  python3 scripts/scan_shift.py judge --out $(CHECKS_DIR)/scan/$(1) $(CHECKS_DIR)/scan/$(1)/sim.log >> $$$$log 2>&1 || status=1; \
	else \
	  status=1; \
	fi; \
	python3 scripts/verdict.py scan-$(1) $$$$status $$$$log || { $$(call check_open,$$@) || exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# bad input: a stitched chain whose second flop has its scan enable tied low
SCAN_CASE_DIR = $(CHECKS_DIR)/scan/case
check-scan-case: $(CELL_MODELS)
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	@python3 scripts/scan_shift.py bench --top scan_case --out $(SCAN_CASE_DIR) tests/cases/scan_stuck_enable.v > $(SCAN_CASE_DIR)/judge.log
	@status=0; $(call check_simulate,scan_shift_bench,tests/cases/scan_stuck_enable.v $(SCAN_CASE_DIR)/bench.sv,$(CELL_MODELS),$(SCAN_CASE_DIR)/sim.log) || status=$$?; \
	python3 scripts/scan_shift.py judge --out $(SCAN_CASE_DIR) $(SCAN_CASE_DIR)/sim.log >> $(SCAN_CASE_DIR)/judge.log 2>&1 || status=1; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(SCAN_CASE_DIR)/judge.log

# clock figures of the assembled decoder, flat, at each corner, from the
# levels' final netlists and parasitics
CLOCK_CORNERS = ss ff tt
CLOCK_LIMITS ?= scripts/clock_limits.txt
CLOCK_NETLISTS = $(foreach level,ecc_top ecc_lane ecc_frame,$(call stage_netlist,$(level),$(FINAL_STAGE)))
CLOCK_SPEF = $(foreach level,$(CHECK_LEVELS),$(level) $(call check_build,$(level))/$(SPEF_STAGE).spef)
clock_environment = CLOCK_CORNER=$(1) CLOCK_LIMITS=$(2) CLOCK_NETLISTS="$(CLOCK_NETLISTS)" CLOCK_SPEF="$(CLOCK_SPEF)"

check-clock: $(CLOCK_CORNERS:%=check-clock-%)

define clock_rules
.PHONY: check-clock-$(1)
check-clock-$(1):
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; $$(call check_layout_script,scripts/clock_figures.tcl,$(CHECKS_DIR)/clock/$(1).log,$$(call clock_environment,$(1),$$(CLOCK_LIMITS))) || status=$$$$?; \
	python3 scripts/verdict.py clock-$(1) $$$$status $(CHECKS_DIR)/clock/$(1).log || { $$(call check_open,$$@) || exit 1; }
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_rules,$(corner))))

# bad input: a skew bound of 1 ps, which no tree meets
check-clock-case:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; $(call check_layout_script,scripts/clock_figures.tcl,$(CHECKS_DIR)/clock/case.log,$(call clock_environment,ss,tests/cases/clock_limits_tight.txt)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL $@: the clock check did not run to a verdict (exit $$status)"; tail -5 $(CHECKS_DIR)/clock/case.log; exit 1; fi; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(CHECKS_DIR)/clock/case.log

# sustained workload and reset runs of the testbench on the assembled decoder,
# the top's final netlist with both partitions' and the memory models
WORKLOAD_STAGE ?= finish
WORKLOAD_LIMITS ?= signoff/$(call level_config,ecc_top).limits.toml
# a faster grade's runs take its clock period
WORKLOAD_PLUSARGS = $(if $(GRADE_SUFFIX),+period_ns=0.833)
WORKLOAD_TESTS = workload reset_core reset_fabric reset_both $(WORKLOAD_NEW_TESTS)
WORKLOAD_DIR = $(CHECKS_DIR)/workload
WORKLOAD_NETLIST = $(if $(filter finish,$(WORKLOAD_STAGE)),final,$(WORKLOAD_STAGE))
WORKLOAD_NETLISTS = $(foreach level,ecc_top ecc_lane ecc_frame,$(call check_build,$(level))/$(WORKLOAD_NETLIST).v)
WORKLOAD_BENCH = tb/ecc_model_pkg.sv tb/ecc_tb.sv

# one log and one line in runs.txt (test, exit, milliseconds) a run, then the
# summary of every run and the frame time
# $(call workload_runs,DIRECTORY,TESTS,LIMITS)
define workload_runs
rm -rf $(1) && mkdir -p $(1); \
for test in $(2); do \
  start=$$(date +%s%N); run_status=0; \
  $(call check_bench,ecc_tb,$(WORKLOAD_NETLISTS) $(SRAM_MODELS) $(call top_sources,$(WORKLOAD_BENCH)),$(CELL_MODELS),+test=$$test $(WORKLOAD_PLUSARGS),$(1)/$$test.log) || run_status=$$?; \
  echo "$$test $$run_status $$(( ($$(date +%s%N) - start) / 1000000 ))" >> $(1)/runs.txt; \
done; \
python3 scripts/workload_figures.py --limits $(3) $(addprefix --netlist ,$(WORKLOAD_NETLISTS)) $(1) $(2) > $(1)/summary.log 2>&1
endef

check-workload-netlist: $(CELL_MODELS) $(TOP_SOURCES_READY)
	@echo "workload and reset runs of the testbench$(if $(TOP_SOURCES), in $(TOP_SOURCES)) on $(WORKLOAD_NETLISTS)"
	@status=0; $(call workload_runs,$(WORKLOAD_DIR),$(WORKLOAD_TESTS),$(WORKLOAD_LIMITS)) || status=$$?; \
	python3 scripts/verdict.py workload-netlist $$status $(WORKLOAD_DIR)/summary.log || { $(call check_open,$@) || exit 1; }

# bad input: a frame time of 600 cycles, below the measured one; the workload
# run must reach its figure, so a run that fails to run is no catch
WORKLOAD_CASE_DIR = $(CHECKS_DIR)/workload_case
check-workload-netlist-case: $(CELL_MODELS) $(TOP_SOURCES_READY)
	@echo "workload run with tests/cases/workload_limits_tight.toml"
	@status=0; $(call workload_runs,$(WORKLOAD_CASE_DIR),workload,tests/cases/workload_limits_tight.toml) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL $@: the workload run did not reach its figure (exit $$status)"; cat $(WORKLOAD_CASE_DIR)/summary.log; exit 1; fi; \
	python3 scripts/verdict.py --expect-fail $@ $$status $(WORKLOAD_CASE_DIR)/summary.log
