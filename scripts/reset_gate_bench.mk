# testbench runs of the reset_gate ECO
RESET_GATE_BENCH_DIR = $(CHECKS_DIR)/reset_gate
RESET_GATE_NEW_RUNS = +test=reset_window +test=reset_output_cut

# The bench list has room for twelve runs, so the release's bench list runs reset_core and
# the new tests in one simulation in place of reset_core.
RESET_GATE_COMBINED_RUN = +test=reset_core,reset_window,reset_output_cut
RESET_GATE_BENCH_LIMIT = 12
RESET_GATE_BENCH_FILES = tb/ecc_model_pkg.sv tb/ecc_tb.sv

.PHONY: reset-gate-bench reset-gate-bench-base

# $(call reset_gate_sources,COPY)
reset_gate_sources = $(addprefix $(RESET_GATE_DIR)/$(1)/,$(CHECK_RTL_ecc_top)) $(SRAM_MODELS) \
  $(addprefix $(RESET_GATE_DIR)/$(1)/,$(RESET_GATE_BENCH_FILES))

# the tests that a plusargs line names, one a line
# $(call reset_gate_tests,PLUSARGS)
reset_gate_tests = echo "$(1)" | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | tr ',' '\n'

# One run a plusargs line of the file RUNS, its log named after the plusargs, and a line in
# runs.txt: name, exit status, seconds, the last BENCH line, the first ERROR line.
# $(call reset_gate_runs,COPY,RUNS)
define reset_gate_runs
rm -rf $(RESET_GATE_BENCH_DIR)/$(1) && mkdir -p $(RESET_GATE_BENCH_DIR)/$(1); \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=//g'); \
  log=$(RESET_GATE_BENCH_DIR)/$(1)/$$name.log; \
  start=$$(date +%s%N); run_status=0; \
  $(call check_bench,ecc_tb,$(call reset_gate_sources,$(1)),$(CELL_MODELS),$$plusargs,$$log) || run_status=$$?; \
  seconds=$$(echo "$$(( ($$(date +%s%N) - start) / 1000000 ))" | awk '{ printf "%.1f", $$1 / 1000 }'); \
  verdict=$$(grep '^BENCH ' $$log | tail -1); \
  first_error=$$(grep -m1 '^ERROR' $$log); \
  printf '%s\t%s\t%s\t%s\t%s\n' "$$name" "$$run_status" "$$seconds" "$${verdict:-no verdict}" "$$first_error" \
    >> $(RESET_GATE_BENCH_DIR)/$(1)/runs.txt; \
done < $(2)
endef

# true when the tests of a run started in the order named, each printing its name and seed
# $(call reset_gate_started,PLUSARGS,LOG)
define reset_gate_started
[ "$$(sed -n 's/^test \([^ ]*\) seed .*/\1/p' $(2) | paste -sd, -)" = "$$($(call reset_gate_tests,$(1)) | paste -sd, -)" ]
endef

# On the released RTL each run must end in BENCH FAIL. Within each of its tests, from the
# line that starts it, the first error must be the port check at the first edge that is
# closed in the ECO (edge 4 after rst_n falls), and a beat must be seen to move at such an
# edge. A crash, a time-out, a test that never started or another first error is no catch.
reset-gate-bench-base: $(RESET_GATE_DIR)/base/ready $(CELL_MODELS)
	@echo "patched testbench on the released RTL, $(RESET_GATE_DIR)/base"
	@mkdir -p $(RESET_GATE_BENCH_DIR)
	@printf '%s\n' $(RESET_GATE_NEW_RUNS) '$(RESET_GATE_COMBINED_RUN)' > $(RESET_GATE_BENCH_DIR)/base_runs.txt
	@$(call reset_gate_runs,base,$(RESET_GATE_BENCH_DIR)/base_runs.txt)
	@status=0; runs=0; \
	while IFS='	' read -r name run_status seconds verdict first_error; do \
	  runs=$$((runs + 1)); \
	  plusargs=$$(sed -n "$${runs}p" $(RESET_GATE_BENCH_DIR)/base_runs.txt); \
	  log=$(RESET_GATE_BENCH_DIR)/base/$$name.log; \
	  echo "  $$name: exit $$run_status, $$seconds s, $$verdict"; \
	  echo "    first error:  $$first_error"; \
	  if [ "$$run_status" != 0 ] || [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "FAIL $$name: no BENCH FAIL from a clean run on the released RTL, see $$log"; status=1; \
	  elif ! $(call reset_gate_started,$$plusargs,$$log); then \
	    echo "FAIL $$name: the tests named did not all start, see $$log"; status=1; \
	  fi; \
	  for test in $$($(call reset_gate_tests,$$plusargs)); do \
	    test_error=$$(awk -v test=$$test '/^test [^ ]+ seed/ { inside = ($$2 == test) } inside && /^ERROR/ { print; exit }' $$log); \
	    moved=$$(awk -v test=$$test '/^test [^ ]+ seed/ { inside = ($$2 == test) } \
	      inside && /^ERROR at .* at clk edge (4|2) of a core reset.*beat taken/ { print; exit }' $$log); \
	    echo "    $$test"; \
	    echo "      first error:  $${test_error:-none}"; \
	    echo "      beat moved:   $${moved:-none}"; \
	    if ! echo "$$test_error" | grep -qE 'at clk edge 4 of a core reset'; then \
	      echo "FAIL $$name: the first error of $$test is not the core reset check at edge 4, see $$log"; status=1; \
	    elif [ -z "$$moved" ]; then \
	      echo "FAIL $$name: no beat was seen to move at a closed edge in $$test, see $$log"; status=1; \
	    fi; \
	  done; \
	done < $(RESET_GATE_BENCH_DIR)/base/runs.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS reset-gate-bench-base: every test of every run fails on the released RTL at the core reset check"; \
	else \
	  echo "FAIL reset-gate-bench-base"; exit 1; \
	fi

# On the patched RTL the release's bench list must pass: design.json's runs with the
# combined run in place of reset_core, at most twelve runs.
reset-gate-bench: $(RESET_GATE_DIR)/src/ready $(CELL_MODELS)
	@echo "patched testbench on the patched RTL, $(RESET_GATE_DIR)/src"
	@mkdir -p $(RESET_GATE_BENCH_DIR)
	@python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  print(*[sys.argv[1] if run == "+test=reset_core" else run for run in runs], sep="\n")' \
	  '$(RESET_GATE_COMBINED_RUN)' > $(RESET_GATE_BENCH_DIR)/src_runs.txt
	@listed=$$(wc -l < $(RESET_GATE_BENCH_DIR)/src_runs.txt); \
	if ! grep -qxF -- '$(RESET_GATE_COMBINED_RUN)' $(RESET_GATE_BENCH_DIR)/src_runs.txt; then \
	  echo "FAIL no +test=reset_core in design.json's bench list to replace"; exit 1; \
	elif [ $$listed -gt $(RESET_GATE_BENCH_LIMIT) ]; then \
	  echo "FAIL $$listed runs in the bench list, at most $(RESET_GATE_BENCH_LIMIT)"; exit 1; \
	fi
	@$(call reset_gate_runs,src,$(RESET_GATE_BENCH_DIR)/src_runs.txt)
	@status=0; runs=0; total=0; \
	while IFS='	' read -r name run_status seconds verdict first_error; do \
	  runs=$$((runs + 1)); \
	  total=$$(echo "$$total $$seconds" | awk '{ printf "%.1f", $$1 + $$2 }'); \
	  plusargs=$$(sed -n "$${runs}p" $(RESET_GATE_BENCH_DIR)/src_runs.txt); \
	  log=$(RESET_GATE_BENCH_DIR)/src/$$name.log; \
	  figure=$$(grep -m1 '^FIGURE frame_cycles' $$log | cut -d' ' -f2-); \
	  printf '  %-40s exit %-3s %6s s  %s %s\n' "$$name" "$$run_status" "$$seconds" "$$verdict" "$$figure"; \
	  if [ "$$run_status" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -n "$$first_error" ]; then \
	    echo "FAIL $$name: $${first_error:-no BENCH PASS}"; status=1; \
	  elif ! $(call reset_gate_started,$$plusargs,$$log); then \
	    echo "FAIL $$name: the tests named did not all start, see $$log"; status=1; \
	  fi; \
	done < $(RESET_GATE_BENCH_DIR)/src/runs.txt; \
	expected=$$(wc -l < $(RESET_GATE_BENCH_DIR)/src_runs.txt); \
	if [ $$runs -ne $$expected ]; then echo "FAIL $$runs runs recorded, $$expected listed"; status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS reset-gate-bench: $$runs runs on the patched RTL in $$total s"; \
	else \
	  echo "FAIL reset-gate-bench"; exit 1; \
	fi
