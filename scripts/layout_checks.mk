# Layout target checks

ifndef PNR_RUN
$(error include tools/tools.mk, or flow/flow.mk, before scripts/layout_checks.mk)
endif

PYTHON ?= python3
SHELL = /bin/bash
CHECK_BUILD ?= build/checks
CHECK_TOP_NETLIST ?= build/kitwe_mvx/final.v
CHECK_PART_NETLIST ?= build/kitwe_part/final.v
# CHECK_TOP_SPEF=none times a top that has no parasitics yet, for development only.
CHECK_TOP_SPEF ?= build/kitwe_mvx/final.spef
CHECK_PART_SPEF ?= build/kitwe_part/final.spef
CHECK_TOP_DEF ?= build/kitwe_mvx/final.def
CHECK_PART_DEF ?= build/kitwe_part/final.def
CHECK_PART_LEF ?= build/kitwe_part/kitwe_part.lef

.PHONY: check-flat-timing check-flat-timing-bad check-insertion check-insertion-bad check-targets check-targets-bad
.PHONY: check-bank-m4 check-bank-m4-bad

# Run one flat session (mode, corner, checks judged, output folder, further settings) and leave its exit code in status
# The timer's own log stays in the folder, and only the figures are shown.
flat_run = KIT_DIR=$(KIT_DIR) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_PART_SPEF=$(CHECK_PART_SPEF) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_JUDGE="$(3)" \
  FLAT_OUT=$(4) $(5) $(PNR_RUN) scripts/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO|ERROR)' $(4)/$(1)_$(2).log; echo "flat: $(1) at $(2) ended with status $$status"

# Pass only when the check ran and reported the expected miss (status 1, not 2 for a run that could not read its inputs)
expect_miss = if [ $$status -eq 1 ] && grep -q '^FAIL $(2)' $(3); then \
  echo "$(1): the check rejected $(4), as it must"; \
  else echo "$(1): the check did not report '$(2)' for $(4) (status $$status)"; exit 1; fi

# Flat timing of both modes at both corners
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  echo "check-flat-timing: $$mode mode at $$corner"; \
	  $(call flat_run,$${mode},$${corner},timing,$(CHECK_BUILD)/flat); [ $$status -eq 0 ] || failed=1; \
	done; done; exit $$failed

# Show that flat timing rejects core_clk at half its period
check-flat-timing-bad:
	@mkdir -p $(CHECK_BUILD)/flat_bad
	@$(PYTHON) tests/cases/flat_timing/tight_clock.py constraints/kitwe_mvx.func.sdc $(CHECK_BUILD)/flat_bad/tight_clock.sdc
	@$(call flat_run,func,SS,timing,$(CHECK_BUILD)/flat_bad,FLAT_SDC=$(CHECK_BUILD)/flat_bad/tight_clock.sdc); \
	  $(call expect_miss,check-flat-timing-bad,func_SS setup,$(CHECK_BUILD)/flat_bad/func_SS.log,a clock at half its period)

# core_clk insertion delay through both levels
check-insertion:
	@mkdir -p $(CHECK_BUILD)/insertion
	@$(call flat_run,func,SS,insertion,$(CHECK_BUILD)/insertion); exit $$status

# Show that the insertion check rejects a heavy load on the clock port
check-insertion-bad:
	@mkdir -p $(CHECK_BUILD)/insertion_bad
	@$(PYTHON) tests/cases/insertion/load_clock_port.py $(CHECK_TOP_SPEF) $(CHECK_BUILD)/insertion_bad/top.spef
	@$(call flat_run,func,SS,insertion,$(CHECK_BUILD)/insertion_bad,FLAT_TOP_SPEF=$(CHECK_BUILD)/insertion_bad/top.spef); \
	  $(call expect_miss,check-insertion-bad,func_SS insertion,$(CHECK_BUILD)/insertion_bad/func_SS.log,a loaded clock port)

# SLVT share, partition utilization and channel width
check-targets:
	@mkdir -p $(CHECK_BUILD)/targets
	@set -o pipefail; $(PYTHON) scripts/check_targets.py --part-def $(CHECK_PART_DEF) --top-def $(CHECK_TOP_DEF) \
	  --part-lef $(CHECK_PART_LEF) | tee $(CHECK_BUILD)/targets/targets.log

# Show that the target check rejects SLVT cells, a wide partition and a moved partition, one at a time
check-targets-bad:
	@mkdir -p $(CHECK_BUILD)/targets_bad
	@$(PYTHON) tests/cases/targets/swap_to_slvt.py $(CHECK_PART_DEF) $(CHECK_BUILD)/targets_bad/slvt.def
	@$(PYTHON) scripts/check_targets.py --part-def $(CHECK_BUILD)/targets_bad/slvt.def --top-def $(CHECK_TOP_DEF) \
	  --part-lef $(CHECK_PART_LEF) > $(CHECK_BUILD)/targets_bad/slvt.log; status=$$?; cat $(CHECK_BUILD)/targets_bad/slvt.log; \
	  $(call expect_miss,check-targets-bad,kitwe_part SLVT share,$(CHECK_BUILD)/targets_bad/slvt.log,SLVT cells)
	@$(PYTHON) tests/cases/targets/widen_partition.py $(CHECK_PART_DEF) $(CHECK_BUILD)/targets_bad/wide.def
	@$(PYTHON) scripts/check_targets.py --part-def $(CHECK_BUILD)/targets_bad/wide.def --top-def $(CHECK_TOP_DEF) \
	  --part-lef $(CHECK_PART_LEF) > $(CHECK_BUILD)/targets_bad/wide.log; status=$$?; cat $(CHECK_BUILD)/targets_bad/wide.log; \
	  $(call expect_miss,check-targets-bad,partition utilization,$(CHECK_BUILD)/targets_bad/wide.log,a wide partition)
	@$(PYTHON) tests/cases/targets/move_partition.py $(CHECK_TOP_DEF) $(CHECK_BUILD)/targets_bad/moved.def
	@$(PYTHON) scripts/check_targets.py --part-def $(CHECK_PART_DEF) --top-def $(CHECK_BUILD)/targets_bad/moved.def \
	  --part-lef $(CHECK_PART_LEF) > $(CHECK_BUILD)/targets_bad/moved.log; status=$$?; cat $(CHECK_BUILD)/targets_bad/moved.log; \
	  $(call expect_miss,check-targets-bad,north channel,$(CHECK_BUILD)/targets_bad/moved.log,a moved partition)

# Top M4 shapes at the line-store banks' pin edge, judged against the kit's own bank view
# The router reads the kit's own bank view, so the query finds no cleared strip and takes the pin edge from the pins.
BANK_M4_DEF ?= $(CHECK_TOP_DEF)
BANK_M4_COPY_LEF ?= $(KIT_DIR)/lef/fakeram_256x128.lef
bank_m4_query = $(PYTHON) scripts/bank_m4_query.py --kit-lef $(KIT_DIR)/lef/fakeram_256x128.lef \
  --copy-lef $(BANK_M4_COPY_LEF) --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

check-bank-m4:
	@mkdir -p $(CHECK_BUILD)/bank_m4
	@set -o pipefail; $(bank_m4_query) --def $(BANK_M4_DEF) --listing $(CHECK_BUILD)/bank_m4/shapes.txt \
	  | tee $(CHECK_BUILD)/bank_m4/query.log

# Show that the query lists an M4 wire planted in a bank's strip and fails
check-bank-m4-bad:
	@mkdir -p $(CHECK_BUILD)/bank_m4_bad
	@$(PYTHON) tests/cases/bank_m4/plant_wire.py $(BANK_M4_DEF) $(KIT_DIR)/lef/fakeram_256x128.lef \
	  $(CHECK_BUILD)/bank_m4_bad/planted.def $(CHECK_BUILD)/bank_m4_bad/expected.txt
	@$(bank_m4_query) --def $(CHECK_BUILD)/bank_m4_bad/planted.def --listing $(CHECK_BUILD)/bank_m4_bad/shapes.txt \
	  > $(CHECK_BUILD)/bank_m4_bad/query.log; status=$$?; grep -E '^(  class|FAIL|PASS|ERROR)' $(CHECK_BUILD)/bank_m4_bad/query.log; \
	  net=$$(sed -n 1p $(CHECK_BUILD)/bank_m4_bad/expected.txt); rect=$$(sed -n 2p $(CHECK_BUILD)/bank_m4_bad/expected.txt); \
	  if [ $$status -eq 1 ] && awk -v net="$$net" '$$1 == "b" && $$4 == "wire" && $$5 == net' $(CHECK_BUILD)/bank_m4_bad/shapes.txt | grep -F "$$rect"; then \
	    echo "check-bank-m4-bad: the query listed the planted wire of $$net as class b and failed, as it must"; \
	  else echo "check-bank-m4-bad: the query did not list the planted wire of $$net at $$rect as class b (status $$status)"; exit 1; fi

# Probe the top's M5 wire ends near the partitions' supply shapes outside their outline (runs/top_noise_cures.rst)
# CI runs it on the frozen top, and make signoff on the frozen and the ECO top.
# The partition-edge stage lists the shapes, and the ECO keeps the frozen top's partitions and grid, so one list serves both tops.
.PHONY: probe-edge-eol probe-edge-eol-bad
EDGE_EOL_DEFS ?= build/kitwe_mvx/final.def build/eco/kitwe_mvx/final.def
EDGE_EOL_SHAPES ?= build/kitwe_mvx/edge_shapes
probe-edge-eol:
	@failed=0; for def in $(EDGE_EOL_DEFS); do $(PYTHON) scripts/edge_eol_probe.py --shapes $(EDGE_EOL_SHAPES) $$def || failed=1; done; exit $$failed

# Show that the probe fails on a wire end 0.030 um from a blockage or a listed shape and passes one at 0.041 um
probe-edge-eol-bad:
	@$(PYTHON) scripts/edge_eol_probe.py tests/cases/edge_eol/near.def; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "probe-edge-eol-bad: the probe did not fail on a wire end 0.030 um from a blockage (status $$status)"; exit 1; fi
	@$(PYTHON) scripts/edge_eol_probe.py tests/cases/edge_eol/clear.def || \
	  { echo "probe-edge-eol-bad: the probe failed a wire end 0.041 um from a blockage"; exit 1; }
	@$(PYTHON) scripts/edge_eol_probe.py --shapes tests/cases/edge_eol/shapes.txt tests/cases/edge_eol/near.def; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "probe-edge-eol-bad: the probe did not fail on a wire end 0.030 um from a listed shape (status $$status)"; exit 1; fi
	@$(PYTHON) scripts/edge_eol_probe.py --shapes tests/cases/edge_eol/shapes.txt tests/cases/edge_eol/margin.def || \
	  { echo "probe-edge-eol-bad: the probe failed a wire end 0.041 um from a listed shape, 0.021 um from its longer blockage"; exit 1; }
	@echo "probe-edge-eol-bad: the probe failed the near end and passed the clear one, against the blockages and against the listed shapes, as it must"
