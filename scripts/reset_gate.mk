# Release 1.1: the functional ECO reset_gate on the released top
# The released RTL and testbench stay as they are. The ECO's patches are
# applied to copies in build/reset_gate/src (both patches) and
# build/reset_gate/base (the testbench patch on the released RTL).
RESET_GATE = eco/reset_gate
RESET_GATE_DIR = build/reset_gate
RESET_GATE_RTL_PATCH = $(RESET_GATE)/rtl.patch
RESET_GATE_TB_PATCH = $(RESET_GATE)/tb.patch
RESET_GATE_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: reset-gate-sources

reset-gate-sources: $(RESET_GATE_DIR)/src/ready $(RESET_GATE_DIR)/base/ready

$(RESET_GATE_DIR)/sources.inputs: FORCE
	$(call inputs,reset_gate,sources,$(RESET_GATE_SOURCES) $(wildcard $(RESET_GATE_RTL_PATCH) $(RESET_GATE_TB_PATCH)),)

# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp --parents $(RESET_GATE_SOURCES) $(1)
	@for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	@touch $(1)/ready
endef

$(RESET_GATE_DIR)/src/ready: $(RESET_GATE_DIR)/sources.inputs
	$(call patched_copy,$(RESET_GATE_DIR)/src,$(RESET_GATE_RTL_PATCH) $(wildcard $(RESET_GATE_TB_PATCH)))

$(RESET_GATE_DIR)/base/ready: $(RESET_GATE_DIR)/sources.inputs
	$(call patched_copy,$(RESET_GATE_DIR)/base,$(wildcard $(RESET_GATE_TB_PATCH)))

# the patched top, synthesized as the released one was, for the equivalence reference
RESET_GATE_RTL = $(RTL_ecc_top:%=$(RESET_GATE_DIR)/src/%)

.PHONY: reset-gate-synth
reset-gate-synth: $(RESET_GATE_DIR)/synth/synth.v

$(RESET_GATE_DIR)/synth.inputs: $(RESET_GATE_DIR)/src/ready FORCE
	$(call inputs,reset_gate,synth,$(RESET_GATE_RTL) tools/synth.tcl constraints/ecc_top.sdc,$(VT_FLAVOURS) $(BLACKBOXES_ecc_top) $(RESETS_ecc_top))

$(RESET_GATE_DIR)/synth/synth.v: $(RESET_GATE_DIR)/synth.inputs
	$(call synthesize_files,ecc_top,$(RESET_GATE_DIR)/synth,$(RESET_GATE_RTL))
	@cat $(RESET_GATE_DIR)/synth/synth_counts.txt

# The ECO edits the released top's finished layout into build/ecc_top_reset_gate, and
# the released finish stage fills it again and writes its netlist and layout.
RESET_GATE_TOP = build/ecc_top_reset_gate
RESET_GATE_START = build/ecc_top/$(FINAL_STAGE).odb

.PHONY: reset-gate-layout
reset-gate-layout: $(RESET_GATE_TOP)/finish.odb

$(RESET_GATE_TOP)/eco.inputs: $(RESET_GATE_START) $(VIEWS_ecc_top) FORCE
	$(call inputs,ecc_top_reset_gate,eco,$(RESET_GATE_START) $(VIEW_FILES_ecc_top) $(RESET_GATE)/eco.tcl flow/ecc_top.tcl flow/common.tcl flow/top_clock.tcl flow/eco_repair.tcl constraints/ecc_top.sdc,$(THREADS))

$(RESET_GATE_TOP)/eco.odb: $(RESET_GATE_TOP)/eco.inputs
	$(call layout_script,ecc_top,$(RESET_GATE_TOP),$(RESET_GATE)/eco.tcl,eco,ECO_START=$(RESET_GATE_START))

$(RESET_GATE_TOP)/finish.inputs: $(RESET_GATE_TOP)/eco.odb FORCE
	$(call inputs,ecc_top_reset_gate,finish,$(RESET_GATE_TOP)/eco.odb $(VIEW_FILES_ecc_top) flow/top_finish.tcl flow/ecc_top.tcl flow/common.tcl flow/top_gds.py constraints/ecc_top.sdc,$(THREADS))

$(RESET_GATE_TOP)/finish.odb: $(RESET_GATE_TOP)/finish.inputs
	$(call layout_script,ecc_top,$(RESET_GATE_TOP),flow/top_finish.tcl,finish)

# the gated handshakes' port paths from the core reset at SS, on the parasitics that the
# configuration's last whole sign-off extracted
RESET_GATE_SIGNOFF = build/signoff/ecc_top_reset_gate
.PHONY: reset-gate-paths
reset-gate-paths: $(RESET_GATE_TOP)/finish.odb
	@test -s $(RESET_GATE_SIGNOFF)/parasitics/SS.spef || { echo "FAIL reset-gate-paths: no sign-off parasitics in $(RESET_GATE_SIGNOFF)"; exit 1; }
	$(call layout_script,ecc_top,$(RESET_GATE_TOP),$(RESET_GATE)/paths.tcl,reset_paths,PATHS_SPEF=$(RESET_GATE_SIGNOFF)/parasitics/SS.spef PATHS_REPORT=$(RESET_GATE_TOP)/reset_paths.rpt)
	@grep -E '^(in_ready|out_valid):' $(RESET_GATE_TOP)/reset_paths.rpt
