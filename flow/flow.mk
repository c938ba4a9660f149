# Flow through placement, and the partition through routing

include tools/tools.mk

export KIT_DIR
PYTHON ?= python3
# 0 turns off the repair's noise cures on the top's nets into and over hardened blocks, which no limit asks for and which
# gave most of the top's repair buffers; 1 keeps them, as the top of the 0ced660 release run was built (runs/top_noise_cures.rst)
TOP_NOISE_CURES ?= 0
# Refuse any other value here, since a stage whose stamp is unchanged would never reach the hook that checks it
ifeq ($(filter 0 1,$(TOP_NOISE_CURES)),)
$(error TOP_NOISE_CURES must be 0 or 1, not '$(TOP_NOISE_CURES)')
endif
PART_DIR = build/kitwe_part
TOP_DIR = build/kitwe_mvx
RTL_PACKAGES ?= rtl/kitwe_pkg.sv $(filter-out rtl/kitwe_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The ECO's own hook is left out, since the frozen flow never runs it.
FLOW_LIB = $(sort $(filter-out tools/hooks/eco_repair.tcl,$(wildcard flow/lib/*.tcl tools/hooks/*.tcl))) tools/tools.mk
PART_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib
TOP_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: flow synth-part place-part abstract-part synth-top place-top FORCE

flow: place-part abstract-part place-top
synth-part: $(PART_DIR)/synth.v
place-part: $(PART_DIR)/placed.odb
abstract-part: $(PART_DIR)/kitwe_part.lef
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/placed.odb

# Rewrite a stamp only when the content of its inputs changes, so that dates alone never restart a stage
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Run one stage with its log
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: $(2) started"
	@start=$$(date +%s); set -o pipefail; $(3) 2>&1 | tee $(1)/logs/$(2).log && \
	  echo "flow: $(2) finished in $$(( $$(date +%s) - start )) s"
endef
SHELL = /bin/bash

# Partition
$(PART_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) constraints/kitwe_part.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(PART_MACRO_LIBS))

$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/rtl.f
	$(call run_stage,$(@D),synth,SYNTH_TOP=kitwe_part SYNTH_BLACKBOX= SYNTH_OUT=$(@D) SYNTH_FILE_LIST=$(@D)/rtl.f SYNTH_SDC=constraints/kitwe_part.func.sdc SYNTH_MACRO_LIBS="$(PART_MACRO_LIBS)" $(SYNTH_RUN))

PART_PLACE_SCRIPTS = $(addprefix flow/kitwe_part/,setup.tcl floorplan.tcl grid.tcl place.tcl)

$(PART_DIR)/place.stamp: $(PART_DIR)/synth.v FORCE
	$(call stamp,$(PART_DIR)/synth.v constraints/kitwe_part.func.sdc $(FLOW_LIB) $(PART_PLACE_SCRIPTS),)

$(PART_DIR)/placed.odb: $(PART_DIR)/place.stamp
	$(call run_stage,$(@D),floorplan,$(PNR_RUN) flow/kitwe_part/floorplan.tcl)
	$(call run_stage,$(@D),place,$(PNR_RUN) flow/kitwe_part/place.tcl)

$(PART_DIR)/abstract.stamp: $(PART_DIR)/final.odb FORCE
	$(call stamp,$(PART_DIR)/final.odb $(PART_DIR)/final.spef constraints/kitwe_part.func.sdc $(FLOW_LIB) flow/kitwe_part/setup.tcl flow/kitwe_part/abstract.tcl scripts/open_pin_windows.py,SS TT FF)

# Write each corner's timing view in a session of its own, because a session with several corners gives every view the slow clock-to-output.
$(PART_DIR)/kitwe_part.lef: $(PART_DIR)/abstract.stamp
	$(call run_stage,$(@D),abstract_SS,FLOW_CORNER=SS $(PNR_RUN) flow/kitwe_part/abstract.tcl)
	$(call run_stage,$(@D),abstract_TT,FLOW_CORNER=TT $(PNR_RUN) flow/kitwe_part/abstract.tcl)
	$(call run_stage,$(@D),abstract_FF,FLOW_CORNER=FF $(PNR_RUN) flow/kitwe_part/abstract.tcl)
	$(PYTHON) scripts/open_pin_windows.py $(@D)/kitwe_part.closed.lef $@

# Top
$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) constraints/kitwe_mvx.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(TOP_MACRO_LIBS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/rtl.f
	$(call run_stage,$(@D),synth,SYNTH_TOP=kitwe_mvx SYNTH_BLACKBOX=kitwe_part SYNTH_OUT=$(@D) SYNTH_FILE_LIST=$(@D)/rtl.f SYNTH_SDC=constraints/kitwe_mvx.func.sdc SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTH_RUN))

TOP_PLACE_SCRIPTS = $(addprefix flow/kitwe_mvx/,setup.tcl floorplan.tcl grid.tcl place.tcl)

$(TOP_DIR)/fakeregfile_128x64.lef: $(KIT_DIR)/lef/fakeregfile_128x64.lef scripts/macro_lef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_lef.py $< $@

$(TOP_DIR)/place.stamp: $(TOP_DIR)/synth.v $(PART_DIR)/kitwe_part.lef $(TOP_DIR)/fakeregfile_128x64.lef FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(PART_DIR)/kitwe_part.lef $(TOP_DIR)/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef $(PART_DIR)/kitwe_part_SS.lib $(PART_DIR)/reports/route.clock constraints/kitwe_mvx.func.sdc $(FLOW_LIB) $(TOP_PLACE_SCRIPTS),)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call run_stage,$(@D),floorplan,$(PNR_RUN) flow/kitwe_mvx/floorplan.tcl)
	$(call run_stage,$(@D),place,$(PNR_RUN) flow/kitwe_mvx/place.tcl)

# Partition clock tree and routing, after the flow
.PHONY: cts-part route-part
cts-part: $(PART_DIR)/cts.odb
route-part: $(PART_DIR)/routed.odb $(PART_DIR)/routed.def

$(PART_DIR)/cts.stamp: $(PART_DIR)/placed.odb FORCE
	$(call stamp,$(PART_DIR)/placed.odb constraints/kitwe_part.func.sdc $(FLOW_LIB) flow/kitwe_part/setup.tcl flow/kitwe_part/clock.tcl,SS FF)

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.stamp
	$(call run_stage,$(@D),clock,$(PNR_RUN) flow/kitwe_part/clock.tcl)

$(PART_DIR)/route.stamp: $(PART_DIR)/cts.odb FORCE
	$(call stamp,$(PART_DIR)/cts.odb constraints/kitwe_part.func.sdc $(FLOW_LIB) flow/kitwe_part/setup.tcl flow/kitwe_part/global_route.tcl flow/kitwe_part/detailed_route.tcl,SS FF)

$(PART_DIR)/routed.odb: $(PART_DIR)/route.stamp
	$(call run_stage,$(@D),global_route,$(PNR_RUN) flow/kitwe_part/global_route.tcl)
	$(call run_stage,$(@D),detailed_route,$(PNR_RUN) flow/kitwe_part/detailed_route.tcl)

$(PART_DIR)/routed.def: $(PART_DIR)/routed.odb

# Partition fill and hand-off views
.PHONY: final-part gds-part
final-part: $(PART_DIR)/final.odb
gds-part: $(PART_DIR)/final.gds

$(PART_DIR)/final.stamp: $(PART_DIR)/routed.odb FORCE
	$(call stamp,$(PART_DIR)/routed.odb $(FLOW_LIB) flow/kitwe_part/setup.tcl flow/final.tcl,)

$(PART_DIR)/final.odb: $(PART_DIR)/final.stamp
	$(call run_stage,$(@D),final,FLOW_LEVEL=kitwe_part $(PNR_RUN) flow/final.tcl)

$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.spef: $(PART_DIR)/final.odb

# Stream the layout with the cells' own GDS, leaving the SRAMs as the black boxes that the kit ships
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MERGE = $(KLAYOUT_PYTHON) scripts/merge_gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt

$(PART_DIR)/final.gds: $(PART_DIR)/final.odb scripts/merge_gds.py
	$(call run_stage,$(@D),gds,$(MERGE) --def $(PART_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef) \
	  $(addprefix --gds ,$(KIT_GDS)) --out $@)

# Top clock tree, routing and hand-off views, on the routed partition's views
.PHONY: cts-top route-top final-top gds-top
TOP_PART_VIEWS = $(PART_DIR)/kitwe_part.lef $(PART_DIR)/kitwe_part_SS.lib $(PART_DIR)/kitwe_part_FF.lib $(PART_DIR)/reports/route.clock
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/routed.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb FORCE
	$(call stamp,$(TOP_DIR)/placed.odb $(TOP_PART_VIEWS) constraints/kitwe_mvx.func.sdc $(FLOW_LIB) flow/kitwe_mvx/setup.tcl flow/kitwe_mvx/clock.tcl flow/kitwe_mvx/balance.tcl,SS FF)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call run_stage,$(@D),clock,$(PNR_RUN) flow/kitwe_mvx/clock.tcl)

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$(TOP_DIR)/cts.odb constraints/kitwe_mvx.func.sdc $(FLOW_LIB) flow/kitwe_mvx/setup.tcl flow/kitwe_mvx/balance.tcl flow/kitwe_mvx/global_route.tcl flow/kitwe_mvx/detailed_route.tcl,SS FF$(if $(filter 0,$(TOP_NOISE_CURES)), noise_cures=0))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call run_stage,$(@D),global_route,TOP_NOISE_CURES=$(TOP_NOISE_CURES) $(PNR_RUN) flow/kitwe_mvx/global_route.tcl)
	$(call run_stage,$(@D),detailed_route,$(PNR_RUN) flow/kitwe_mvx/detailed_route.tcl)

# Measure the routed top's core_clk arrivals through both levels, then trim the partition branches to the core-port window
# The flat measurement judges the untrimmed top, so its verdict is left to the trim, which reads only its figures.
$(TOP_DIR)/trim.stamp: $(TOP_DIR)/routed.odb $(PART_DIR)/final.odb FORCE
	$(call stamp,$(TOP_DIR)/routed.odb $(TOP_DIR)/routed.spef $(PART_DIR)/final.v $(PART_DIR)/final.spef scripts/flat_timing.tcl $(FLOW_LIB) flow/kitwe_mvx/setup.tcl flow/kitwe_mvx/balance.tcl flow/kitwe_mvx/clock_trim.tcl,SS)

$(TOP_DIR)/trimmed.odb: $(TOP_DIR)/trim.stamp
	@mkdir -p $(TOP_DIR)/reports/routed_insertion
	@$(call flat_run,func,SS,insertion,$(TOP_DIR)/reports/routed_insertion,FLAT_TOP_NETLIST=$(TOP_DIR)/routed.v FLAT_TOP_SPEF=$(TOP_DIR)/routed.spef)
	$(call run_stage,$(@D),clock_trim,$(PNR_RUN) flow/kitwe_mvx/clock_trim.tcl)

# Keep the top's wires clear of the partitions' supply shapes outside their outline, which the abstract leaves out
# The abstract stage writes the list of those shapes beside the LEF.
$(PART_DIR)/kitwe_part.overhang: $(PART_DIR)/kitwe_part.lef

$(TOP_DIR)/edge.stamp: $(TOP_DIR)/trimmed.odb $(PART_DIR)/kitwe_part.overhang FORCE
	$(call stamp,$(TOP_DIR)/trimmed.odb $(PART_DIR)/kitwe_part.overhang $(FLOW_LIB) flow/kitwe_mvx/setup.tcl flow/kitwe_mvx/partition_edge.tcl,)

$(TOP_DIR)/edged.odb: $(TOP_DIR)/edge.stamp
	$(call run_stage,$(@D),partition_edge,$(PNR_RUN) flow/kitwe_mvx/partition_edge.tcl)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/edged.odb FORCE
	$(call stamp,$(TOP_DIR)/edged.odb $(FLOW_LIB) flow/kitwe_mvx/setup.tcl flow/final.tcl,)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call run_stage,$(@D),final,FLOW_LEVEL=kitwe_mvx $(PNR_RUN) flow/final.tcl)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# Stream the top with the partition's own GDS in place of its abstract
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_DIR)/final.gds scripts/merge_gds.py
	$(call run_stage,$(@D),gds,$(MERGE) --def $(TOP_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef $(TOP_DIR)/fakeregfile_128x64.lef $(PART_DIR)/kitwe_part.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(PART_DIR)/final.gds) --out $@)

# Router markers and slack of each routed level, the top's after the clock trim and the partition-edge stage that follow its route
.PHONY: check-route check-route-bad
check-route: $(PART_DIR)/routed.odb $(TOP_DIR)/edged.odb
	$(PYTHON) scripts/check_route.py kitwe_part
	$(PYTHON) scripts/check_route.py kitwe_mvx --stage edge

# Show that the check rejects markers and a negative slack
check-route-bad:
	@if $(PYTHON) scripts/check_route.py kitwe_part --reports tests/cases/route/bad; then \
	  echo "check-route-bad: the check passed a report with markers"; exit 1; \
	else echo "check-route-bad: the check rejected the bad report, as it must"; fi

# Floorplan and scan checks
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PART_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(PYTHON) scripts/check_floorplan.py kitwe_part
	$(PYTHON) scripts/check_floorplan.py kitwe_mvx

# Show that the check rejects a partition with one bank turned on its side, and a top too tall for its slot
check-floorplan-bad: $(PART_DIR)/placed.odb $(TOP_DIR)/placed.odb
	$(PYTHON) tests/cases/floorplan/rotate_bank.py $(PART_DIR)/placed.def $(PART_DIR)/rotated_bank.def
	@if $(PYTHON) scripts/check_floorplan.py kitwe_part --def $(PART_DIR)/rotated_bank.def; then \
	  echo "check-floorplan-bad: the check passed a rotated bank"; exit 1; \
	else echo "check-floorplan-bad: the check rejected a rotated bank, as it must"; fi
	$(PYTHON) tests/cases/floorplan/tall_die.py $(TOP_DIR)/placed.def $(TOP_DIR)/tall_die.def
	@if $(PYTHON) scripts/check_floorplan.py kitwe_mvx --def $(TOP_DIR)/tall_die.def > $(TOP_DIR)/tall_die.log; then \
	  cat $(TOP_DIR)/tall_die.log; echo "check-floorplan-bad: the check passed a die too tall for its slot"; exit 1; \
	elif grep -q '^FAIL die .* aspect' $(TOP_DIR)/tall_die.log; then \
	  grep '^FAIL' $(TOP_DIR)/tall_die.log; echo "check-floorplan-bad: the check rejected a die too tall for its slot, as it must"; \
	else cat $(TOP_DIR)/tall_die.log; echo "check-floorplan-bad: the check failed the tall die for another reason"; exit 1; fi

FORCE:
