THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS = ecc_lane ecc_frame ecc_top
PARTITIONS = ecc_lane ecc_frame
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# speed grade: 1000 is the 1.0 GHz grade of releases 1.0 and 1.1, 1200 the 1.2 GHz grade, whose levels
# are built in build/LEVEL_1200 and signed off by signoff/LEVEL_1200.toml
GRADE ?= 1000
export GRADE
ifeq ($(GRADE),1000)
GRADE_SUFFIX =
else ifeq ($(GRADE),1200)
GRADE_SUFFIX = _1200
else
$(error GRADE must be 1000 or 1200, not $(GRADE))
endif
level_build = build/$(1)$(GRADE_SUFFIX)
level_config = $(1)$(GRADE_SUFFIX)
# a faster grade's own settings beside each level's, and the floorplan whose pins a level keeps: grade 1000's
# at a faster grade, and the released pins of flow/LEVEL_pins.def at grade 1000
GRADE_SETTINGS = $(if $(GRADE_SUFFIX),flow/$(1)$(GRADE_SUFFIX).tcl)
PIN_REFERENCE = $(if $(GRADE_SUFFIX),build/$(1)/floorplan.def,$(wildcard flow/$(1)_pins.def))

# The top of each grade is laid out from its own patched copy of the RTL and testbench
# (scripts/grade.mk), and signed off by signoff/ecc_top.toml or ecc_top_GRADE.toml.
TOP_SOURCES = build/grade_$(GRADE)/src
TOP_BUILD = $(call level_build,ecc_top)
TOP_CONFIG = $(call level_config,ecc_top)
TOP_SYNTH = $(TOP_BUILD)/synth.v
WORKLOAD_NEW_TESTS ?= $(patsubst +test=%,%,$(filter +test=%,$(RESET_GATE_NEW_RUNS)))
# a level's layout folder in the release
check_build = $(if $(filter ecc_top,$(1)),$(TOP_BUILD),$(call level_build,$(1)))

# sources
# One module per file. The package comes first. The top is built with both partitions as black boxes.
RTL_COMMON = rtl/common/ecc_pkg.sv $(filter-out rtl/common/ecc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_ecc_lane = $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_ecc_frame = $(RTL_COMMON) $(sort $(wildcard rtl/frame/*.sv))
RTL_ecc_top = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/ecc_lane.sv rtl/frame/ecc_frame.sv
# the top is synthesized from the grade's patched copies
RTL_ecc_top := $(addprefix $(TOP_SOURCES)/,$(RTL_ecc_top))
SOURCES_READY_ecc_top = $(TOP_SOURCES)/ready

# synthesis settings
# Flip-flops and clock buffers take the first flavour. SLVT stays out unless timing needs it.
VT_FLAVOURS = RVT LVT
MACROS_ecc_lane = fakeram7_64x28 fakeram7_64x256
MACROS_ecc_frame = fakeram_256x128
MACROS_ecc_top =
BLACKBOXES_ecc_lane =
BLACKBOXES_ecc_frame =
BLACKBOXES_ecc_top = ecc_lane ecc_frame
RESETS_ecc_lane = rst_n
RESETS_ecc_frame = rst_n
RESETS_ecc_top = rst_n hresetn

# layout
# Each stage is one process on flow/STAGE.tcl, which reads build/LEVEL/<previous>.odb and writes
# build/LEVEL/STAGE.odb and .def. flow/checks.tcl checks the placed design and writes its netlist.
LAYOUT_STAGES = floorplan pdn place cts route eco finish
# the finished layout, whose netlist is final.v, and the last stage that extracts wires
FINAL_STAGE = finish
SPEF_STAGE = eco
PREVIOUS_floorplan = synth.v
PREVIOUS_pdn = floorplan.odb
PREVIOUS_place = pdn.odb
PREVIOUS_cts = place.odb
PREVIOUS_route = cts.odb
PREVIOUS_eco = route.odb
PREVIOUS_finish = eco.odb
# The top has stage scripts of its own where flow/top_STAGE.tcl exists, and reads the partitions' views,
# the timing view of every corner among them (flow/ecc_top.tcl takes the fast one for hold), so that a
# change to any of them makes the top's stages run again.
stage_script = $(if $(and $(filter ecc_top,$(1)),$(wildcard flow/top_$(2).tcl)),top_$(2),$(2))
VIEWS_ecc_top = $(foreach partition,$(PARTITIONS),$(addprefix $(call level_build,$(partition))/$(partition),.lib _tt.lib _ff.lib))
VIEW_FILES_ecc_top = $(foreach partition,$(PARTITIONS),$(addprefix $(call level_build,$(partition))/$(partition),.lib _tt.lib _ff.lib .lef))
# The frame unit puts its lane ports opposite the pins of the lane's abstract, grade 1000's at
# every grade, since a faster grade keeps the pins
VIEWS_ecc_frame = build/ecc_lane/ecc_lane.lib
VIEW_FILES_ecc_frame = build/ecc_lane/ecc_lane.lef

# A stage's inputs include the flow scripts that it, flow/common.tcl and the level's settings source.
# $(call sourced,STAGE,LEVEL)
sourced = $(filter-out flow/$(1).tcl flow/$(2).tcl,$(sort $(wildcard $(addprefix flow/,$(shell sed -n 's/^[[:space:]]*source .*[/ ]\([A-Za-z0-9_]*\.tcl\).*/\1/p' flow/$(1).tcl flow/common.tcl $(if $(2),flow/$(2).tcl) 2>/dev/null)))))

include tools/tools.mk

.PHONY: all synth test check early signoff equiv-lane equiv-lane-synth clean FORCE
.PHONY: $(LEVELS:%=%-synth) $(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES) checks,$(level)-$(stage)))
.PHONY: $(LEVELS:%=%-early) $(PARTITIONS:%=%-views) test-bench check-size check-floorplan check-floorplan-level check-cases flat-timing

all: synth

# rebuild on content
# build/LEVEL/STAGE.inputs holds the sha256 of every input of the stage and its settings. It is rewritten
# only when that changes, so a touched file reruns nothing and an edited one reruns the stage.
# $(call inputs,LEVEL,STAGE,FILES,SETTINGS)
define inputs
	@mkdir -p build/$(1)
	@new=build/$(1)/$(2).inputs.new.$$$$; \
	{ sha256sum $(3) && echo '$(4)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new build/$(1)/$(2).inputs; then \
	  rm $$new; \
	else \
	  mv $$new build/$(1)/$(2).inputs; \
	fi
endef

# synthesis
synth: $(LEVELS:%=%-synth)

define synth_rules
$(1)-synth: $(call level_build,$(1))/synth.v

$(call level_build,$(1))/synth.inputs: $(SOURCES_READY_$(1)) FORCE
	$$(call inputs,$(notdir $(call level_build,$(1))),synth,$$(RTL_$(1)) tools/synth.tcl constraints/$(1).sdc,$$(VT_FLAVOURS) $$(MACROS_$(1)) $$(BLACKBOXES_$(1)) $$(RESETS_$(1)))

$(call level_build,$(1))/synth.v: $(call level_build,$(1))/synth.inputs
	$$(call synthesize,$(1))
	@cat $(call level_build,$(1))/synth_counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages
define stage_rules
$(1)-$(2): $(call level_build,$(1))/$(2).odb

$(call level_build,$(1))/$(2).inputs: $(call level_build,$(1))/$(PREVIOUS_$(2)) $(VIEWS_$(1)) $(if $(filter floorplan,$(2)),$(call PIN_REFERENCE,$(1))) FORCE
	$$(call inputs,$(notdir $(call level_build,$(1))),$(2),$(call level_build,$(1))/$(PREVIOUS_$(2)) $(VIEW_FILES_$(1)) $(if $(filter floorplan,$(2)),$(call PIN_REFERENCE,$(1))) flow/$$(call stage_script,$(1),$(2)).tcl flow/$(1).tcl $(call GRADE_SETTINGS,$(1)) $$(call sourced,$$(call stage_script,$(1),$(2)),$(1)) $(if $(filter ecc_top,$(1)),$$(LAYOUT_HOOKS)) constraints/$(1).sdc,$$(THREADS))

$(call level_build,$(1))/$(2).odb: $(call level_build,$(1))/$(2).inputs
	$$(call layout_stage,$(1),$$(call stage_script,$(1),$(2)),$(2))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# grade 1000's floorplans, which a faster grade's pins follow, and its lane's views, which the
# frame unit's pins face, made in one run of their own
ifneq ($(GRADE_SUFFIX),)
$(foreach level,$(LEVELS),build/$(level)/floorplan.def) build/ecc_lane/ecc_lane.lib &: FORCE
	@$(MAKE) --no-print-directory GRADE=1000 $(LEVELS:%=%-floorplan) ecc_lane-views
endif

# placed design checks: constraints, placement, macros and supplies
define checks_rules
$(1)-checks: $(call level_build,$(1))/checks.rpt

$(call level_build,$(1))/checks.inputs: $(call level_build,$(1))/place.odb $(VIEWS_$(1)) FORCE
	$$(call inputs,$(notdir $(call level_build,$(1))),checks,$(call level_build,$(1))/place.odb $(VIEW_FILES_$(1)) flow/checks.tcl flow/$(1).tcl $(call GRADE_SETTINGS,$(1)) $$(call sourced,checks,$(1)) constraints/$(1).sdc,$$(THREADS))

$(call level_build,$(1))/checks.rpt: $(call level_build,$(1))/checks.inputs
	$$(call layout_stage,$(1),checks)
	@tail -12 $(call level_build,$(1))/checks.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call checks_rules,$(level))))

# timing views and abstract of a partition, one corner a session, from its last stage
VIEW_STAGE = $(if $(wildcard flow/finish.tcl),finish,place)
define views_rules
$(1)-views: $(addprefix $(call level_build,$(1))/$(1),.lib _tt.lib _ff.lib)

$(call level_build,$(1))/views.inputs: $(call level_build,$(1))/$(VIEW_STAGE).odb FORCE
	$$(call inputs,$(notdir $(call level_build,$(1))),views,$(call level_build,$(1))/$(VIEW_STAGE).odb flow/views.tcl flow/$(1).tcl $(call GRADE_SETTINGS,$(1)) $$(call sourced,views,$(1)) constraints/$(1).sdc,$(VIEW_STAGE))

$(call level_build,$(1))/$(1).lib $(call level_build,$(1))/$(1).lef &: $(call level_build,$(1))/views.inputs
	$$(call layout_stage,$(1),views,views_ss,VIEW_CORNER=ss VIEW_STAGE=$(VIEW_STAGE))

$(call level_build,$(1))/$(1)_tt.lib: $(call level_build,$(1))/views.inputs
	$$(call layout_stage,$(1),views,views_tt,VIEW_CORNER=tt VIEW_STAGE=$(VIEW_STAGE))

$(call level_build,$(1))/$(1)_ff.lib: $(call level_build,$(1))/views.inputs
	$$(call layout_stage,$(1),views,views_ff,VIEW_CORNER=ff VIEW_STAGE=$(VIEW_STAGE))
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_rules,$(level))))

# equivalence of the lane's placed netlist, or of its synthesized one, with the RTL
equiv-lane: $(call level_build,ecc_lane)/checks.rpt $(call level_build,ecc_lane)/synth.v
	$(call equiv_lane,$(call level_build,ecc_lane)/place.v)

equiv-lane-synth: $(call level_build,ecc_lane)/synth.v
	$(call equiv_lane,$(call level_build,ecc_lane)/synth.v)

# early sign-off: constraints and taps on the placed DEF where it exists, else on the netlist
# The top is judged with the partitions' views of every corner, so that paths into them count.
EARLY_NEEDS_ecc_top = $(PARTITIONS:%=%-views)
define early_rules
$(1)-early: $(call level_build,$(1))/synth.v $(EARLY_NEEDS_$(1))
	signoff run signoff/$(call level_config,$(1)).toml -j $(THREADS) --early $$(if $$(wildcard $(call level_build,$(1))/place.def),$(call level_build,$(1))/place.def,$(call level_build,$(1))/synth.v)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(LEVELS:%=%-early)

# the project's own checks, and the cases that show each of them failing on a bad input
check: check-size check-floorplan check-cases check-xprop check-xprop-netlist-ecc_lane check-xprop-netlist-ecc_frame check-cells check-scan-ecc_lane check-scan-ecc_frame check-bad-inputs

check-cases: $(call level_build,ecc_lane)/place.odb
	@status=0; \
	for case in $(sort $(wildcard tests/cases/check_*.sh)); do \
	  bash $$case || status=1; \
	done; \
	exit $$status

# synthesized size against the requirements' estimates, buffers and ties aside
PLANNED_CELLS_ecc_lane = 19000
PLANNED_CELLS_ecc_frame = 24000
PLANNED_CELLS_ecc_top = 10000
check-size: $(foreach level,$(LEVELS),$(call level_build,$(level))/synth.v)
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    ecc_lane) planned=$(PLANNED_CELLS_ecc_lane) ;; \
	    ecc_frame) planned=$(PLANNED_CELLS_ecc_frame) ;; \
	    ecc_top) planned=$(PLANNED_CELLS_ecc_top) ;; \
	  esac; \
	  cells=$$(awk '$$1 == "logic_cells" { print $$2 }' build/$${level}$(GRADE_SUFFIX)/synth_counts.txt); \
	  limit=$$((planned * 3 / 2)); \
	  if [ -n "$$cells" ] && [ $$cells -le $$limit ]; then \
	    echo "$$level: $$cells cells, at most $$limit"; \
	  else \
	    echo "$$level: $${cells:-no count} cells, more than $$limit"; status=1; \
	  fi; \
	done; \
	exit $$status

# floorplan and scan targets of every placed level, the lane at least
check-floorplan: $(call level_build,ecc_lane)/place.odb
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	if [ -z "$$script" ]; then echo "check-floorplan: scripts/check_floorplan is missing"; exit 1; fi; \
	status=0; \
	for level in $(LEVELS); do \
	  [ -f build/$${level}$(GRADE_SUFFIX)/place.odb ] || continue; \
	  own=$$(ls scripts/check_floorplan_$${level#ecc_}.* 2>/dev/null | head -1); \
	  $(MAKE) --no-print-directory check-floorplan-level LEVEL_TO_CHECK=$$level SCRIPT=$${own:-$$script} || status=1; \
	done; \
	exit $$status

check-floorplan-level:
	$(call floorplan_check,$(LEVEL_TO_CHECK),$(SCRIPT))

# what CI runs: each part counts, and any failure fails the whole
# The test stops at placement, so the partitions' views come from their placed layouts.
TEST_PARTS = test-bench ecc_lane-checks equiv-lane ecc_frame-checks early check reset-gate-bench reset-gate-bench-base grade-1200-lane
test:
	@passed=0; failed=0; \
	for part in $(TEST_PARTS); do \
	  echo "== $$part"; \
	  if $(MAKE) -k --no-print-directory VIEW_STAGE=place $$part; then passed=$$((passed + 1)); echo "PASS $$part"; \
	  else failed=$$((failed + 1)); echo "FAIL $$part"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# grade 1200's lane through placement on grade 1000's pins, with its checks and early sign-off
.PHONY: grade-1200-lane
grade-1200-lane:
	@$(MAKE) --no-print-directory GRADE=1200 ecc_lane-checks ecc_lane-early

test-bench: grade-sources
	signoff run signoff/ecc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-bench

# flat timing of the assembled decoder at SS and FF, from every level's final netlist and wires
FLAT_CORNERS = ss ff
flat-timing: $(FLAT_CORNERS:%=flat-timing-%)

# A run that meets setup and hold and finds only partition buses outside their budgets stands open when
# signoff/pending lists flat-timing-buses of the grade (flat-timing-buses_1200 for grade 1200); any other
# failure fails.
define flat_rules
.PHONY: flat-timing-$(1) flat-timing-run-$(1)
flat-timing-run-$(1):
	$$(call layout_script,ecc_top,$$(TOP_BUILD),flow/flat_timing.tcl,flat_$(1),FLAT_CORNER=$(1) FLAT_PARASITICS=$(SPEF_STAGE))

flat-timing-$(1): $(TOP_BUILD)/$(FINAL_STAGE).odb $(foreach partition,$(PARTITIONS),$(call level_build,$(partition))/$(FINAL_STAGE).odb)
	@status=0; $$(MAKE) --no-print-directory flat-timing-run-$(1) || status=$$$$?; \
	grep -E '^(port budgets|flat timing at|reset path to)' $$(TOP_BUILD)/flat_$(1).log; \
	if [ $$$$status -ne 0 ]; then \
	  grep -Eq '^Error: .*flat timing at $(1): setup [0-9.]+ ps, hold [0-9.]+ ps, [1-9][0-9]* port bus' $$(TOP_BUILD)/flat_$(1).log \
	    && $$(call check_open,flat-timing-buses$(GRADE_SUFFIX)) || exit 1; \
	fi
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(corner))))

# bad input: the frame unit's out_data held to 200 ps inside in place of its share; flat timing at SS
# must end in an error with that bus outside
FLAT_CASE_LIMITS = ecc_frame {out_data} 200 0 0
.PHONY: flat-timing-case flat-timing-case-run
flat-timing-case-run:
	$(call layout_script,ecc_top,$(TOP_BUILD),flow/flat_timing.tcl,flat_case_ss,FLAT_CORNER=ss FLAT_PARASITICS=$(SPEF_STAGE) FLAT_CASE_LIMITS='$(FLAT_CASE_LIMITS)')

flat-timing-case: $(TOP_BUILD)/$(FINAL_STAGE).odb $(foreach partition,$(PARTITIONS),$(call level_build,$(partition))/$(FINAL_STAGE).odb)
	@echo "flat timing at SS with the frame unit's out_data held to 200 ps inside"
	@status=0; $(MAKE) --no-print-directory flat-timing-case-run > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'port bus(es) outside their budgets' $(TOP_BUILD)/flat_case_ss.log \
	  && grep -Eq '^u_frame +out_data .* over$$' $(TOP_BUILD)/flat_case_ss.rpt; then \
	  grep -E '^u_frame +out_data ' $(TOP_BUILD)/flat_case_ss.rpt; \
	  echo "PASS flat-timing-case: the check fails on its bad input, as it must"; \
	else \
	  echo "FAIL flat-timing-case: flat timing did not find out_data outside (exit $$status), see $(TOP_BUILD)/flat_case_ss.log"; exit 1; \
	fi

# full sign-off of every grade, one grade after the other, with one verdict line each
SIGNOFF_GRADES = 1000 1200
.PHONY: signoff-grade
signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_GRADES:%=build/signoff/grade_%.line)
	@for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || true; \
	done
	@echo; status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  line=build/signoff/grade_$$grade.line; \
	  [ -s $$line ] || echo "grade $$grade: FAIL, the grade's sign-off did not finish" > $$line; \
	  cat $$line; grep -q ': PASS' $$line || status=1; \
	done; \
	exit $$status

# one grade: one configuration at a time, partitions first, each on its finished layout, then the
# project's own checks of the grade's design.
# The sign-off runs stay on a line of their own without $(MAKE), which make -n would otherwise run.
SIGNOFF_CONFIGS = $(foreach level,$(LEVELS),$(call level_config,$(level)))
ifeq ($(GRADE),1200)
SIGNOFF_NEEDS = grade-sources grade-power-sources grade-reference
else
SIGNOFF_NEEDS = grade-sources signoff/ecc_top.power.toml
endif
GRADE_LINE = build/signoff/grade_$(GRADE).line
signoff-grade: $(foreach level,$(LEVELS),$(call level_build,$(level))/$(FINAL_STAGE).odb) $(PARTITIONS:%=%-views) $(SIGNOFF_NEEDS)
	@mkdir -p build/signoff && rm -f build/signoff/levels_failed build/signoff/checks_failed $(GRADE_LINE)
	@for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) || echo $$config >> build/signoff/levels_failed; \
	done
	@$(MAKE) --no-print-directory signoff-checks || touch build/signoff/checks_failed
	@checks=$$(tail -1 $(SIGNOFF_CHECKS_DIR)/verdict.txt 2>/dev/null || echo "no verdict of the own checks"); \
	if [ -s build/signoff/levels_failed ] || [ -f build/signoff/checks_failed ]; then \
	  echo "grade $(GRADE): FAIL, sign-off not passed: $$(cat build/signoff/levels_failed 2>/dev/null | tr '\n' ' '); $$checks" > $(GRADE_LINE); \
	else \
	  echo "grade $(GRADE): PASS, SIGNOFF PASS for $(SIGNOFF_CONFIGS); $$checks" > $(GRADE_LINE); \
	fi; \
	cat $(GRADE_LINE); rm -f build/signoff/checks_failed; grep -q ': PASS' $(GRADE_LINE)

# grade 1000's finished layouts, against which the grade's floorplan part compares its own, made in
# one run of their own, so that the grades may sign off in either order. It waits for the run that
# makes grade 1000's floorplans, since two runs at once on grade 1000's folder race on its stages'
# input lists (a release run with make -j2 stopped at build/ecc_lane/eco.inputs).
.PHONY: grade-reference
grade-reference: $(if $(GRADE_SUFFIX),$(foreach level,$(LEVELS),build/$(level)/floorplan.def) build/ecc_lane/ecc_lane.lib)
	@$(MAKE) --no-print-directory GRADE=1000 $(LEVELS:%=%-finish)

# The top's feed points, as its power grid stage writes them, are committed
# for the sign-off configuration, which reads them without a layout too.
signoff/ecc_top.power.toml: build/ecc_top/pdn.odb
	@cmp -s build/ecc_top/power_sources.toml $@ || cp build/ecc_top/power_sources.toml $@

# A faster grade keeps the M9 straps and so the feed points, which the grade's
# top must write exactly as committed.
.PHONY: grade-power-sources
grade-power-sources: $(TOP_BUILD)/pdn.odb
	@cmp $(TOP_BUILD)/power_sources.toml signoff/ecc_top.power.toml \
	  || { echo "FAIL grade-power-sources: $(TOP_BUILD) is fed at other points than signoff/ecc_top.power.toml"; exit 1; }

# hand-off views of every level, from its last stage, into build/handoff/LEVEL
# A partition hands over the abstract and timing views that the top was built
# on, and the top's own are written from its finished layout. manifest.txt
# lists every file with its size and sha256, and the commit.
HANDOFF_STAGE = $(lastword $(LAYOUT_STAGES))
HANDOFF_DIR = build/handoff$(GRADE_SUFFIX)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
handoff_files = $(addprefix $(2)/$(1)/$(1),.gds .lef .v _pg.v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
# the eco stage's scripts, with which a later change is applied to a routed database
HANDOFF_ECO_SCRIPTS = flow/eco.tcl flow/eco_repair.tcl flow/top_eco.tcl
HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_files,$(level),$(HANDOFF_DIR))) \
  $(HANDOFF_ECO_SCRIPTS:flow/%=$(HANDOFF_DIR)/eco/%)
handoff_environment = HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
# a partition's timing view at a corner, the slow one without a suffix
partition_lib = $(call level_build,$(1))/$(1)$(if $(filter ss,$(2)),,_$(2)).lib
# The top's views read the partitions' at every corner.
HANDOFF_VIEWS_ecc_top = $(foreach partition,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(call partition_lib,$(partition),$(corner))))

.PHONY: handoff check-handoff-case

# each grade's views, with a manifest of their own
HANDOFF_GRADES = 1000 1200
.PHONY: handoff-grade
handoff:
	@for grade in $(HANDOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade handoff-grade || exit 1; \
	done

handoff-grade: $(HANDOFF_FILES)
	@python3 scripts/handoff_manifest.py --output $(HANDOFF_DIR)/manifest.txt $(HANDOFF_FILES)

$(HANDOFF_DIR)/eco/%.tcl: flow/%.tcl
	@mkdir -p $(@D) && cp $< $@

define handoff_rules
$(call check_build,$(1))/handoff.inputs: $(call check_build,$(1))/$(HANDOFF_STAGE).odb $(HANDOFF_VIEWS_$(1)) FORCE
	$$(call inputs,$(notdir $(call check_build,$(1))),handoff,$(call check_build,$(1))/$(HANDOFF_STAGE).odb $(sort $(VIEW_FILES_$(1)) $(HANDOFF_VIEWS_$(1))) flow/handoff.tcl flow/$(1).tcl $$(call sourced,handoff) constraints/$(1).sdc,$(HANDOFF_STAGE) $(HANDOFF_CORNERS))

$(HANDOFF_DIR)/$(1)/$(1)_pg.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef) $(if $(filter $(1),$(PARTITIONS)),,$(HANDOFF_DIR)/$(1)/$(1).lef) &: $(call check_build,$(1))/handoff.inputs
	$$(call layout_script,$(1),$(call check_build,$(1)),flow/handoff.tcl,handoff_layout,HANDOFF_VIEW=layout $$(call handoff_environment,$(1)))

# the merged layout and the netlist, as the last stage wrote them
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call check_build,$(1))/$(HANDOFF_STAGE).odb
	@mkdir -p $$(@D) && cp $(call check_build,$(1))/$(HANDOFF_STAGE).gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call check_build,$(1))/$(HANDOFF_STAGE).odb
	@mkdir -p $$(@D) && cp $(call check_build,$(1))/final.v $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# constraints of each mode as the timer writes them after the clock tree
define handoff_mode_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(call check_build,$(1))/handoff.inputs $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef)
	$$(call layout_script,$(1),$(call check_build,$(1)),flow/handoff.tcl,handoff_$(2),HANDOFF_VIEW=sdc HANDOFF_MODE=$(2) $$(call handoff_environment,$(1)))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

# The top's Liberty is written one corner a session. A partition's views and
# abstract are copied, the abstract only if the top's last stage read exactly
# this file.
define handoff_corner_rules
ifeq ($(filter $(1),$(PARTITIONS)),)
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call check_build,$(1))/handoff.inputs $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
	$$(call layout_script,$(1),$(call check_build,$(1)),flow/handoff.tcl,handoff_$(2),HANDOFF_VIEW=liberty HANDOFF_CORNER=$(2) $$(call handoff_environment,$(1)))
else
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call partition_lib,$(1),$(2))
	@mkdir -p $$(@D) && cp $$< $$@
endif
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))

define handoff_abstract_rules
$(HANDOFF_DIR)/$(1)/$(1).lef: $(call level_build,$(1))/$(1).lef $(TOP_BUILD)/$(HANDOFF_STAGE).odb
	@grep -q "^$$$$(sha256sum < $$< | cut -d' ' -f1)  $$<$$$$" $(TOP_BUILD)/$(HANDOFF_STAGE).inputs \
	  || { echo "FAIL handoff: $$< is not the abstract that the top's $(HANDOFF_STAGE) stage read"; exit 1; }
	@mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call handoff_abstract_rules,$(level))))

# bad input: the manifest step on a set of views with one emptied and one removed
HANDOFF_CASE_DIR = build/checks/handoff_case
check-handoff-case:
	@bash tests/cases/handoff_damaged_views.sh $(HANDOFF_CASE_DIR) $(foreach level,$(LEVELS),$(call handoff_files,$(level),$(HANDOFF_CASE_DIR)))

# build products only: each level's scratch folder stays
clean:
	for level in $(LEVELS); do \
	  (cd build/$${level}$(GRADE_SUFFIX) 2>/dev/null && rm -rf stages equiv synth* *.inputs *.odb *.def *.v *.lib *.lef *.gds *.log *.rpt); \
	done
	rm -rf $(HANDOFF_DIR)

FORCE:
.DELETE_ON_ERROR:

# the project's own checks of what sign-off does not judge, and their run after sign-off
include scripts/checks.mk
include scripts/signoff_checks.mk
include scripts/reset_gate.mk
include scripts/reset_gate_bench.mk
include scripts/grade.mk
