# The 1.1 change reset_gate, whose testbench patch is shown to pass on its RTL
# patch in build/reset_gate/src and to fail without it in build/reset_gate/base.
# Its layout was a functional ECO on the finished top of release 1.0; the ECO's
# scripts in eco/reset_gate run at commit 9891a6c (release 1.2), and the top of
# each grade is now laid out from RTL with this patch.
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
