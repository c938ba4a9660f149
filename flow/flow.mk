# Flow through placement, and the partition through routing

include tools/tools.mk

export KIT_DIR
PYTHON ?= python3
PART_DIR = build/kitwe_part
TOP_DIR = build/kitwe_mvx
RTL_PACKAGES ?= rtl/kitwe_pkg.sv $(filter-out rtl/kitwe_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl tools/hooks/*.tcl)) tools/tools.mk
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

$(PART_DIR)/abstract.stamp: $(PART_DIR)/placed.odb FORCE
	$(call stamp,$(PART_DIR)/placed.odb constraints/kitwe_part.func.sdc $(FLOW_LIB) flow/kitwe_part/setup.tcl flow/kitwe_part/abstract.tcl,SS TT FF)

# Write each corner's timing view in a session of its own, because a session with several corners gives every view the slow clock-to-output.
$(PART_DIR)/kitwe_part.lef: $(PART_DIR)/abstract.stamp
	$(call run_stage,$(@D),abstract_SS,FLOW_CORNER=SS $(PNR_RUN) flow/kitwe_part/abstract.tcl)
	$(call run_stage,$(@D),abstract_TT,FLOW_CORNER=TT $(PNR_RUN) flow/kitwe_part/abstract.tcl)
	$(call run_stage,$(@D),abstract_FF,FLOW_CORNER=FF $(PNR_RUN) flow/kitwe_part/abstract.tcl)

# Top
$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) constraints/kitwe_mvx.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(TOP_MACRO_LIBS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/rtl.f
	$(call run_stage,$(@D),synth,SYNTH_TOP=kitwe_mvx SYNTH_BLACKBOX=kitwe_part SYNTH_OUT=$(@D) SYNTH_FILE_LIST=$(@D)/rtl.f SYNTH_SDC=constraints/kitwe_mvx.func.sdc SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTH_RUN))

$(TOP_DIR)/place.stamp: $(TOP_DIR)/synth.v $(PART_DIR)/kitwe_part.lef FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(PART_DIR)/kitwe_part.lef $(PART_DIR)/kitwe_part_SS.lib constraints/kitwe_mvx.func.sdc $(FLOW_LIB) $(wildcard flow/kitwe_mvx/*.tcl),)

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

# Router markers and slack of the routed partition
.PHONY: check-route check-route-bad
check-route: $(PART_DIR)/routed.odb
	$(PYTHON) scripts/check_route.py kitwe_part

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

# Show that the check rejects a partition with one bank turned on its side
check-floorplan-bad: $(PART_DIR)/placed.odb
	$(PYTHON) tests/cases/floorplan/rotate_bank.py $(PART_DIR)/placed.def $(PART_DIR)/rotated_bank.def
	@if $(PYTHON) scripts/check_floorplan.py kitwe_part --def $(PART_DIR)/rotated_bank.def; then \
	  echo "check-floorplan-bad: the check passed a rotated bank"; exit 1; \
	else echo "check-floorplan-bad: the check rejected a rotated bank, as it must"; fi

FORCE:
