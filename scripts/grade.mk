# each grade's RTL and testbench: the frozen sources with the patches of the
# 1.1 change reset_gate, of the event register and of the grade itself,
# applied to copies in build/grade_GRADE/src
EVENT_TAKEN_PATCHES = changes/event_taken/rtl.patch changes/event_taken/tb.patch
GRADE_DIR = build/grade_$(GRADE)
GRADE_PATCHES_1000 = $(RESET_GATE_RTL_PATCH) $(RESET_GATE_TB_PATCH) $(EVENT_TAKEN_PATCHES)
GRADE_PATCHES_1200 = $(GRADE_PATCHES_1000) grades/1200/rtl.patch grades/1200/tb.patch
GRADE_PATCHES = $(GRADE_PATCHES_$(GRADE))

.PHONY: grade-sources
grade-sources: $(GRADE_DIR)/src/ready

$(GRADE_DIR)/sources.inputs: FORCE
	$(call inputs,grade_$(GRADE),sources,$(RESET_GATE_SOURCES) $(GRADE_PATCHES),)

$(GRADE_DIR)/src/ready: $(GRADE_DIR)/sources.inputs
	$(call patched_copy,$(GRADE_DIR)/src,$(GRADE_PATCHES))

# the grade's testbench list, as its top's sign-off runs it, on the grade's RTL
GRADE_BENCH_DIR = $(CHECKS_DIR)/grade_bench
GRADE_BENCH_LIST = designs/$(TOP_CONFIG).json
grade_bench_sources = $(addprefix $(GRADE_DIR)/src/,$(CHECK_RTL_ecc_top)) $(SRAM_MODELS) \
  $(addprefix $(GRADE_DIR)/src/,$(RESET_GATE_BENCH_FILES))

.PHONY: grade-bench
grade-bench: $(GRADE_DIR)/src/ready $(CELL_MODELS)
	@echo "testbench list of $(GRADE_BENCH_LIST) on $(GRADE_DIR)/src"
	@rm -rf $(GRADE_BENCH_DIR) && mkdir -p $(GRADE_BENCH_DIR)
	@python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	  $(GRADE_BENCH_LIST) > $(GRADE_BENCH_DIR)/runs_listed.txt
	@status=0; runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(GRADE_BENCH_DIR)/run_$$runs.log; run_status=0; \
	  $(call check_bench,ecc_tb,$(grade_bench_sources),$(CELL_MODELS),$$plusargs,$$log) || run_status=$$?; \
	  verdict=$$(grep '^BENCH ' $$log | tail -1); \
	  figure=$$(grep -m1 '^FIGURE frame_cycles' $$log | cut -d' ' -f2-); \
	  printf '  %-60s exit %-3s %s %s\n' "$$plusargs" "$$run_status" "$${verdict:-no verdict}" "$$figure"; \
	  if [ "$$run_status" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "FAIL run $$runs: $$(grep -m1 '^ERROR' $$log || echo no BENCH PASS), see $$log"; status=1; \
	  fi; \
	done < $(GRADE_BENCH_DIR)/runs_listed.txt; \
	if [ $$runs -eq 0 ]; then echo "FAIL grade-bench: no run listed in $(GRADE_BENCH_LIST)"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS grade-bench: $$runs runs"; else echo "FAIL grade-bench"; exit 1; fi

# the stream handshakes' port paths from the core reset and its copy at SS, on
# the parasitics that the grade's top sign-off extracted
GRADE_TOP_SIGNOFF = build/signoff/$(TOP_CONFIG)
.PHONY: grade-reset-paths
grade-reset-paths: $(TOP_BUILD)/finish.odb
	@test -s $(GRADE_TOP_SIGNOFF)/parasitics/SS.spef || { echo "FAIL grade-reset-paths: no sign-off parasitics in $(GRADE_TOP_SIGNOFF)"; exit 1; }
	$(call layout_script,ecc_top,$(TOP_BUILD),$(RESET_GATE)/paths.tcl,reset_paths,PATHS_SPEF=$(GRADE_TOP_SIGNOFF)/parasitics/SS.spef PATHS_REPORT=$(TOP_BUILD)/reset_paths.rpt)
	@grep -E '^(in_ready|out_valid):' $(TOP_BUILD)/reset_paths.rpt

# the grade's finished levels against grade 1000's floorplan: outline, rows,
# macros and partitions, taps, pins and their order, M6 reservation, M8 and
# M9 straps; the grade's top sets its M8 straps anew, and they are listed, not
# compared (specification, Speed grade 1200)
GRADE_FREE = M8
.PHONY: grade-floorplan
grade-floorplan:
	@status=0; \
	for level in $(LEVELS); do \
	  result=0; python3 scripts/grade_floorplan.py --level $$level --free "$(GRADE_FREE)" build/$$level/$(FINAL_STAGE).def \
	    build/$${level}_1200/$(FINAL_STAGE).def || result=$$?; \
	  [ $$result -gt $$status ] && status=$$result; \
	done; \
	exit $$status
