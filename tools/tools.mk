# synthesis: one process per level
# $(call synthesize,LEVEL)
define synthesize
	@echo "synthesis of $(1)$(if $(GRADE_SUFFIX), at grade $(GRADE))"; LEVEL=$(1) BUILD=$(call level_build,$(1)) THREADS=$(THREADS) \
	SYNTH_VT="$(VT_FLAVOURS)" SYNTH_MACROS="$(MACROS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(RESETS_$(1))" SYNTH_SDC=constraints/$(1).sdc SYNTH_FILES="$(RTL_$(1))" \
	gatesyn tools/synth.tcl > $(call level_build,$(1))/synth.log 2>&1 || { tail -40 $(call level_build,$(1))/synth.log; exit 1; }
endef

# synthesis of a level from other sources into another folder, for a change applied to copies
# $(call synthesize_files,LEVEL,FOLDER,FILES)
define synthesize_files
	@echo "synthesis of $(1) into $(2)"; mkdir -p $(2); LEVEL=$(1) BUILD=$(2) THREADS=$(THREADS) \
	SYNTH_VT="$(VT_FLAVOURS)" SYNTH_MACROS="$(MACROS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(RESETS_$(1))" SYNTH_SDC=constraints/$(1).sdc SYNTH_FILES="$(3)" \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
endef

# the layout tool's own commands that the flow calls through procs
LAYOUT_HOOKS = tools/layout_hooks.tcl

# layout stage: one process per stage, on flow/STAGE.tcl
# $(call layout_stage,LEVEL,STAGE[,LOG,ENVIRONMENT])
define layout_stage
	@echo "$(2) of $(1)$(if $(GRADE_SUFFIX), at grade $(GRADE)) $(4)"; LEVEL=$(1) BUILD=$(call level_build,$(1)) THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
	laypnr -exit -no_splash -threads $(THREADS) flow/$(2).tcl > $(call level_build,$(1))/$(or $(3),$(2)).log 2>&1 \
	  || { tail -40 $(call level_build,$(1))/$(or $(3),$(2)).log; exit 1; }
endef

# layout script of a level in another folder, for a change applied to a built layout
# $(call layout_script,LEVEL,FOLDER,SCRIPT,LOG,ENVIRONMENT)
define layout_script
	@echo "$(3) of $(1) in $(2) $(5)"; mkdir -p $(2); LEVEL=$(1) BUILD=$(2) THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(5) \
	laypnr -exit -no_splash -threads $(THREADS) $(3) > $(2)/$(4).log 2>&1 \
	  || { tail -40 $(2)/$(4).log; exit 1; }
endef

# floorplan check of one level: a Tcl script runs in the layout tool, any other as a program
# $(call floorplan_check,LEVEL,SCRIPT)
define floorplan_check
	@echo "floorplan check of $(1)"
	@case $(2) in \
	  *.tcl) LEVEL=$(1) BUILD=$(call level_build,$(1)) THREADS=$(THREADS) laypnr -exit -no_splash -threads $(THREADS) $(2) ;; \
	  *.py) LEVEL=$(1) BUILD=$(call level_build,$(1)) python3 $(2) ;; \
	  *) LEVEL=$(1) BUILD=$(call level_build,$(1)) ./$(2) ;; \
	esac > $(call level_build,$(1))/check_floorplan.log 2>&1 || { tail -30 $(call level_build,$(1))/check_floorplan.log; exit 1; }
	@tail -3 $(call level_build,$(1))/check_floorplan.log
endef

# equivalence of the lane's last netlist with its RTL
# The checker refuses inputs reached through a link or lying in its working folder, so it runs in the
# real build folder with its inputs one folder below. The scan outputs are taken off both designs and
# scan_en is held at 0. Layout repair may take any flavour, so all three are read.
EQUIV_LANE_DIR = $(call level_build,ecc_lane)/equiv
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS_ecc_lane),$(LIB_DIR)/$(macro).lib)

define equiv_lane
	@echo "equivalence of $(1) with the RTL"
	@rm -rf $(EQUIV_LANE_DIR) && mkdir -p $(EQUIV_LANE_DIR)/in
	@gatesyn ref --top ecc_lane $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_LANE_DIR)/in/ref_findings.txt -o $(EQUIV_LANE_DIR)/in/ref.v $(RTL_ecc_lane) \
	  > $(EQUIV_LANE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_LANE_DIR)/ref.log; exit 1; }
	@python3 tools/remove_ports.py ecc_lane scan_out $(1) $(EQUIV_LANE_DIR)/in/net.v
	@cp -r $(call level_build,ecc_lane)/stages $(EQUIV_LANE_DIR)/in/stages
	@sed -e 's|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|' -e 's|,\]|]|' tools/equiv_lane.yaml \
	  > $(EQUIV_LANE_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_LANE_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; echo "equivalence failed or gave no answer"; exit 1; }
	@grep -i "verdict" $(EQUIV_LANE_DIR)/run.log | tail -1
endef

eqcheck-lane: equiv-lane
eqcheck-lane-synth: equiv-lane-synth

.PHONY: eqcheck-lane eqcheck-lane-synth
