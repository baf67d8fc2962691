# commands of the project's own checks (scripts/checks.mk)

# Four-state simulation of a bench, netlists without timing. RTL assertions are
# left to the testbench: they are disabled by a reset that is itself unknown at
# the start, and fire before it has acted.
# $(call check_simulate,TOP,SOURCES,CELL_LIBRARIES,LOG)
check_simulate = timeout 900 poppy sim --no-assert -nospecify $(2) $(addprefix -v ,$(3)) --top $(1) > $(4) 2>&1

# an OpenROAD Tcl script in the layout tool
# $(call check_layout_script,SCRIPT,LOG,ENVIRONMENT)
check_layout_script = $(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS) timeout 900 laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# A testbench run with plusargs, netlists without timing. Exit 0 alone is no
# pass: the bench ends every run with its own verdict line.
# $(call check_bench,TOP,SOURCES,CELL_LIBRARIES,PLUSARGS,LOG)
check_bench = timeout 900 poppy sim --no-assert -nospecify --threads $(THREADS) --build-threads $(THREADS) $(2) $(addprefix -v ,$(3)) --top $(1) $(4) > $(5) 2>&1
