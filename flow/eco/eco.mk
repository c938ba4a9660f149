# Kit-update ECO of both levels, on copies of the frozen databases

KIT_UPDATE_DIR = build/kit_update
ECO_PART_DIR = build/eco/kitwe_part
ECO_TOP_DIR = build/eco/kitwe_mvx
ECO_PART_FROZEN ?= $(PART_DIR)/final.odb
ECO_TOP_FROZEN ?= $(TOP_DIR)/final.odb
ECO_SCRIPTS = flow/eco/eco.tcl flow/eco/lib.tcl flow/eco/clock.tcl flow/kitwe_mvx/balance.tcl scripts/flat_timing.tcl tools/hooks/eco_repair.tcl
KIT_UPDATE_FILES = $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt replacements.txt layer_rc.tcl rcx_patterns.rules)
ECO_LEFS = $(KIT_LEFS) $(filter-out $(KIT_LEFS),$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
ECO_GDS = $(KIT_GDS) $(filter-out $(KIT_GDS),$(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)

.PHONY: kit-update eco-part eco-top check-eco-targets check-kit-update-bad check-eco-banned check-eco-banned-bad check-eco-frozen check-eco-frozen-bad

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt
eco-part: $(ECO_PART_DIR)/final.odb $(ECO_PART_DIR)/kitwe_part.lef $(ECO_PART_DIR)/final.gds
eco-top: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.gds

# Banned cells, layer RC and extraction rules from the installed kit
$(KIT_UPDATE_DIR)/kit.stamp: FORCE
	$(call stamp,scripts/kit_update.py $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(sort $(wildcard $(KIT_LIB_DIR)/*.lib $(KIT_LIB_DIR)/*.lib.gz)),)

$(KIT_UPDATE_DIR)/banned_cells.txt: $(KIT_UPDATE_DIR)/kit.stamp
	$(PYTHON) scripts/kit_update.py --kit $(KIT_DIR) --workers 4 $(@D)

$(filter-out %/banned_cells.txt,$(KIT_UPDATE_FILES)): $(KIT_UPDATE_DIR)/banned_cells.txt

# Show that the script stops on a Liberty file cut off inside a cell
check-kit-update-bad:
	@rm -rf $(KIT_UPDATE_DIR)_bad && mkdir -p $(KIT_UPDATE_DIR)_bad/kit/lib/NLDM
	@ln -s $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)_bad/kit/
	@ln -s $(KIT_LIB_DIR)/* $(KIT_UPDATE_DIR)_bad/kit/lib/NLDM/
	@broken=$(KIT_UPDATE_DIR)_bad/kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib; rm $$broken; \
	  head -n 7600 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib > $$broken
	@if $(PYTHON) scripts/kit_update.py --kit $(KIT_UPDATE_DIR)_bad/kit --workers 4 $(KIT_UPDATE_DIR)_bad/out; then \
	  echo "check-kit-update-bad: the script passed a Liberty file cut off inside a cell"; exit 1; \
	else echo "check-kit-update-bad: the script stopped on the broken Liberty file, as it must"; fi

# Partition ECO on a copy of the frozen routed database
$(ECO_PART_DIR)/eco.stamp: $(ECO_PART_FROZEN) $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	$(call stamp,$(ECO_PART_FROZEN) $(KIT_UPDATE_FILES) constraints/kitwe_part.func.sdc $(FLOW_LIB) flow/kitwe_part/setup.tcl $(ECO_SCRIPTS),)

$(ECO_PART_DIR)/final.odb: $(ECO_PART_DIR)/eco.stamp
	cp $(ECO_PART_FROZEN) $(@D)/frozen.odb
	$(call run_stage,$(@D),eco,FLOW_LEVEL=kitwe_part FLOW_BUILD=$(@D) ECO_UPDATE=$(KIT_UPDATE_DIR) $(PNR_RUN) flow/eco/eco.tcl)

$(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/final.v $(ECO_PART_DIR)/final.spef $(ECO_PART_DIR)/frozen.def: $(ECO_PART_DIR)/final.odb

# Write each corner's timing view in a session of its own, as the frozen flow does
$(ECO_PART_DIR)/kitwe_part.lef: $(ECO_PART_DIR)/final.odb flow/eco/abstract.tcl scripts/open_pin_windows.py
	$(call run_stage,$(@D),abstract_SS,FLOW_CORNER=SS FLOW_BUILD=$(@D) $(PNR_RUN) flow/eco/abstract.tcl)
	$(call run_stage,$(@D),abstract_TT,FLOW_CORNER=TT FLOW_BUILD=$(@D) $(PNR_RUN) flow/eco/abstract.tcl)
	$(call run_stage,$(@D),abstract_FF,FLOW_CORNER=FF FLOW_BUILD=$(@D) $(PNR_RUN) flow/eco/abstract.tcl)
	$(PYTHON) scripts/open_pin_windows.py $(@D)/kitwe_part.closed.lef $@

$(ECO_PART_DIR)/kitwe_part_SS.lib $(ECO_PART_DIR)/kitwe_part_TT.lib $(ECO_PART_DIR)/kitwe_part_FF.lib: $(ECO_PART_DIR)/kitwe_part.lef

$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/final.odb scripts/merge_gds.py
	$(call run_stage,$(@D),gds,$(MERGE) --def $(ECO_PART_DIR)/final.def $(addprefix --lef ,$(ECO_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef) \
	  $(addprefix --gds ,$(ECO_GDS)) --out $@)

# Top ECO on a copy of the frozen routed database, with the ECO partition's views
# The SRAM views are the frozen top's own copies, since the ECO leaves the SRAMs as they are.
ECO_TOP_MACRO_LEFS ?= $(KIT_DIR)/lef/fakeram_256x128.lef $(TOP_DIR)/fakeregfile_128x64.lef

$(ECO_TOP_DIR)/eco.stamp: $(ECO_TOP_FROZEN) $(ECO_PART_DIR)/kitwe_part.lef $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	$(call stamp,$(ECO_TOP_FROZEN) $(ECO_PART_DIR)/kitwe_part.lef $(ECO_PART_DIR)/kitwe_part_SS.lib $(ECO_PART_DIR)/kitwe_part_FF.lib \
	  $(KIT_UPDATE_FILES) constraints/kitwe_mvx.func.sdc $(FLOW_LIB) flow/kitwe_mvx/setup.tcl $(ECO_SCRIPTS),)

# Measure the core_clk arrivals through both ECO levels, then take the partition branches back into the core-port window
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/eco.stamp
	cp $(ECO_TOP_FROZEN) $(@D)/frozen.odb
	$(call run_stage,$(@D),eco,FLOW_LEVEL=kitwe_mvx FLOW_BUILD=$(@D) FLOW_PART_BUILD=$(ECO_PART_DIR) ECO_UPDATE=$(KIT_UPDATE_DIR) $(PNR_RUN) flow/eco/eco.tcl)
	@mkdir -p $(@D)/reports/eco_insertion
	@$(call flat_run,func,SS,insertion,$(@D)/reports/eco_insertion,FLAT_TOP_NETLIST=$(@D)/final.v FLAT_TOP_SPEF=$(@D)/final.spef FLAT_PART_NETLIST=$(ECO_PART_DIR)/final.v FLAT_PART_SPEF=$(ECO_PART_DIR)/final.spef)
	$(call run_stage,$(@D),eco_clock,FLOW_LEVEL=kitwe_mvx FLOW_BUILD=$(@D) FLOW_PART_BUILD=$(ECO_PART_DIR) ECO_UPDATE=$(KIT_UPDATE_DIR) $(PNR_RUN) flow/eco/clock.tcl)

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef $(ECO_TOP_DIR)/frozen.def: $(ECO_TOP_DIR)/final.odb

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(ECO_PART_DIR)/final.gds $(ECO_TOP_MACRO_LEFS) scripts/merge_gds.py
	$(call run_stage,$(@D),gds,$(MERGE) --def $(ECO_TOP_DIR)/final.def $(addprefix --lef ,$(ECO_LEFS) $(ECO_TOP_MACRO_LEFS) $(ECO_PART_DIR)/kitwe_part.lef) \
	  $(addprefix --gds ,$(ECO_GDS) $(ECO_PART_DIR)/final.gds) --out $@)

# No banned instance may remain at either level
check-eco-banned: $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_PART_DIR)/final.v $(ECO_TOP_DIR)/final.v
	$(PYTHON) scripts/check_eco_banned.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt kitwe_part=$(ECO_PART_DIR)/final.v kitwe_mvx=$(ECO_TOP_DIR)/final.v

# Show that the check finds one SLVT flip-flop planted in the partition's netlist
check-eco-banned-bad: $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_PART_DIR)/final.v
	@mkdir -p build/eco/bad
	@$(PYTHON) tests/cases/eco/plant_banned.py $(ECO_PART_DIR)/final.v build/eco/bad/planted.v
	@$(PYTHON) scripts/check_eco_banned.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt kitwe_part=build/eco/bad/planted.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "check-eco-banned-bad: the check found the planted flip-flop, as it must"; \
	  else echo "check-eco-banned-bad: the check ended with status $$status on a netlist with a banned cell"; exit 1; fi

# Die area, macros, pins and supply wiring must be as frozen at both levels
check-eco-frozen: $(ECO_PART_DIR)/final.def $(ECO_TOP_DIR)/final.def
	@failed=0; \
	  $(PYTHON) scripts/check_eco_frozen.py kitwe_part $(ECO_PART_DIR)/frozen.def $(ECO_PART_DIR)/final.def || failed=1; \
	  $(PYTHON) scripts/check_eco_frozen.py kitwe_mvx $(ECO_TOP_DIR)/frozen.def $(ECO_TOP_DIR)/final.def || failed=1; \
	  exit $$failed

# Show that the check finds one SRAM moved by 1 um in the partition
check-eco-frozen-bad: $(ECO_PART_DIR)/final.def
	@mkdir -p build/eco/bad
	@$(PYTHON) tests/cases/eco/move_macro.py $(ECO_PART_DIR)/final.def build/eco/bad/moved.def
	@$(PYTHON) scripts/check_eco_frozen.py kitwe_part $(ECO_PART_DIR)/frozen.def build/eco/bad/moved.def; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "check-eco-frozen-bad: the check found the moved SRAM, as it must"; \
	  else echo "check-eco-frozen-bad: the check ended with status $$status on a moved SRAM"; exit 1; fi

# Hold the ECO databases to every frozen target with the frozen design's own checks
ECO_CHECK_SETTINGS = CHECK_BUILD=build/checks_eco \
  CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v CHECK_PART_NETLIST=$(ECO_PART_DIR)/final.v \
  CHECK_TOP_SPEF=$(ECO_TOP_DIR)/final.spef CHECK_PART_SPEF=$(ECO_PART_DIR)/final.spef \
  CHECK_TOP_DEF=$(ECO_TOP_DIR)/final.def CHECK_PART_DEF=$(ECO_PART_DIR)/final.def CHECK_PART_LEF=$(ECO_PART_DIR)/kitwe_part.lef \
  SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/final.v SCAN_PART_NETLIST=$(ECO_PART_DIR)/final.v

.PHONY: check-eco-targets
check-eco-targets: $(ECO_PART_DIR)/final.v $(ECO_TOP_DIR)/final.v $(ECO_PART_DIR)/kitwe_part.lef
	@failed=0; \
	  for check in check-flat-timing check-insertion check-targets check-scan check-reset-x; do \
	    echo "check-eco-targets: $$check on the ECO databases"; \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) NUM=$(NUM) || failed=1; \
	  done; \
	  exit $$failed

# The banks' pin edges of the ECO top, against the kit's own bank view
.PHONY: check-eco-bank-m4
check-eco-bank-m4: $(ECO_TOP_DIR)/final.v
	@$(MAKE) --no-print-directory check-bank-m4 $(ECO_CHECK_SETTINGS) NUM=$(NUM)
