# Scan shift and reset checks of the netlists and the RTL

ifndef SIM_RUN
include tools/tools.mk
endif
include tools/sim.mk

PYTHON ?= python3
SHELL = /bin/bash
CHECK_BUILD ?= build/checks
PART_DIR ?= build/kitwe_part
TOP_DIR ?= build/kitwe_mvx

# Last netlist of each level, the final one once the flow writes it
SCAN_PART_NETLIST ?= $(firstword $(wildcard $(PART_DIR)/final.v) $(PART_DIR)/routed.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/final.v) $(TOP_DIR)/placed.v)
SCAN_PART_CHAINS = 8
SCAN_TOP_CHAINS = 36
SCAN_PERIOD = 10
SCAN_BROKEN_FLOP = 5000
SRAM_MODELS = $(sort $(wildcard sim/fake*.sv))

# Reset lengths and clock periods of the specification, in ns
RESET_LENGTH = 16
CORE_PERIOD = 0.714
NOC_PERIOD = 1.0
RESET_WINDOW = 200

.PHONY: check-scan check-scan-part check-scan-top check-scan-bad
.PHONY: check-reset-x check-reset-x-rtl check-reset-x-gates check-reset-x-bad

# Cell models from the Liberty views
CELL_DIR = $(CHECK_BUILD)/cells
CELL_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(CELL_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)" || { echo "cells: no Liberty views under $(KIT_LIB_DIR)"; exit 1; }
	$(PYTHON) scripts/liberty_models.py --output $@ --summary $(CELL_DIR)/cells.json $(CELL_LIBERTY)

# Trace, write the bench, shift and compare, keeping each step's exit code
# Arguments: folder, top, netlists, trace options, bench options
define scan_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "check-scan: $(2) from $(3)"
	@start=$$(date +%s); \
	$(PYTHON) scripts/scan_shift.py trace --top $(2) $(4) --cells $(CELL_DIR)/cells.json --output $(1)/chains.json $(3) > $(1)/trace.log 2>&1; \
	echo $$? > $(1)/trace.code; grep -v "not a scan flop" $(1)/trace.log; \
	test -s $(1)/chains.json || { echo "check-scan: FAIL, no chains were traced"; exit 1; }; \
	$(PYTHON) scripts/scan_shift.py bench --chains $(1)/chains.json --output $(1)/scan_shift_tb.sv $(5) || exit 1; \
	echo "check-scan: simulating"; \
	$(call sim_check,scan_shift_tb,$(CELL_DIR)/cells.v $(3) $(SRAM_MODELS) $(1)/scan_shift_tb.sv +streams=$(1)/streams.txt) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.code; tail -n 4 $(1)/sim.log; \
	$(PYTHON) scripts/scan_shift.py compare --chains $(1)/chains.json --streams $(1)/streams.txt > $(1)/compare.log 2>&1; \
	echo $$? > $(1)/compare.code; cat $(1)/compare.log; \
	echo "check-scan: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Pass only when every step ended with exit code 0
define scan_verdict
	@codes="$$(cat $(1)/trace.code) $$(cat $(1)/sim.code) $$(cat $(1)/compare.code)"; \
	if [ "$$codes" = "0 0 0" ]; then echo "$(2): passed"; \
	else echo "$(2): FAILED, exit codes of trace, simulation and compare: $$codes"; exit 1; fi
endef

check-scan: check-scan-part check-scan-top

check-scan-part: $(CELL_DIR)/cells.v
	$(call scan_run,$(CHECK_BUILD)/scan_part,kitwe_part,$(SCAN_PART_NETLIST),--chain-count $(SCAN_PART_CHAINS),--clock core_clk=$(SCAN_PERIOD) --hold-high core_rst_n)
	$(call scan_verdict,$(CHECK_BUILD)/scan_part,check-scan-part)

# The top's chains 0 to 31 run through the partitions, so both netlists are read
check-scan-top: $(CELL_DIR)/cells.v
	$(call scan_run,$(CHECK_BUILD)/scan_top,kitwe_mvx,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),--block kitwe_part --chain-count $(SCAN_TOP_CHAINS),--clock core_clk=$(SCAN_PERIOD) --clock noc_clk=$(SCAN_PERIOD) --hold-high core_rst_n --hold-high noc_rst_n)
	$(call scan_verdict,$(CHECK_BUILD)/scan_top,check-scan-top)

# Show that the check rejects a partition with one scan input tied to a functional net
# The trace must find the break, and the simulation must show a chain that no length explains.
check-scan-bad: $(CELL_DIR)/cells.v
	@mkdir -p $(CHECK_BUILD)/scan_bad_input
	$(PYTHON) tests/cases/scan/retie_scan_input.py $(SCAN_PART_NETLIST) $(CHECK_BUILD)/scan_bad_input/broken.v $(SCAN_BROKEN_FLOP)
	$(call scan_run,$(CHECK_BUILD)/scan_bad,kitwe_part,$(CHECK_BUILD)/scan_bad_input/broken.v,--chain-count $(SCAN_PART_CHAINS),--clock core_clk=$(SCAN_PERIOD) --hold-high core_rst_n)
	@codes="$$(cat $(CHECK_BUILD)/scan_bad/trace.code) $$(cat $(CHECK_BUILD)/scan_bad/sim.code) $$(cat $(CHECK_BUILD)/scan_bad/compare.code)"; \
	if [ "$$codes" = "1 0 1" ] && grep -q "no length and inversion explain" $(CHECK_BUILD)/scan_bad/compare.log; then \
	  echo "check-scan-bad: the check rejected the broken chain in the trace and in the simulation, as it must"; \
	else echo "check-scan-bad: FAILED, exit codes of trace, simulation and compare: $$codes"; exit 1; fi

# Write the reset bench from the top's port list and simulate it
# Arguments: folder, label, files
define reset_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "check-reset-x: $(2)"
	@start=$$(date +%s); \
	$(PYTHON) scripts/reset_x.py bench --source rtl/kitwe_mvx.sv --top kitwe_mvx --package kitwe_pkg \
	  --clock core_clk=$(CORE_PERIOD) --clock noc_clk=$(NOC_PERIOD) \
	  --reset core_rst_n=$(RESET_LENGTH) --reset noc_rst_n=$(RESET_LENGTH) --port-clock 'm_axi_*=noc_clk' \
	  --cycles $(RESET_WINDOW) --output $(1)/reset_x_tb.sv --ports $(1)/ports.json || exit 1; \
	echo "check-reset-x: simulating"; \
	$(call sim_check,reset_x_tb,$(3) $(1)/reset_x_tb.sv +result=$(1)/result.txt) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.code; tail -n 3 $(1)/sim.log; \
	$(PYTHON) scripts/reset_x.py check --ports $(1)/ports.json --result $(1)/result.txt --label "$(2)" > $(1)/check.log 2>&1; \
	echo $$? > $(1)/check.code; cat $(1)/check.log; \
	echo "check-reset-x: $(2) took $$(( $$(date +%s) - start )) s"
endef

define reset_verdict
	@codes="$$(cat $(1)/sim.code) $$(cat $(1)/check.code)"; \
	if [ "$$codes" = "0 0" ]; then echo "$(2): passed"; \
	else echo "$(2): FAILED, exit codes of simulation and check: $$codes"; exit 1; fi
endef

check-reset-x: check-reset-x-rtl check-reset-x-gates

check-reset-x-rtl:
	$(call reset_run,$(CHECK_BUILD)/reset_x_rtl,kitwe_mvx RTL,$(RTL_FILES) $(sort $(wildcard sim/*.sv)))
	$(call reset_verdict,$(CHECK_BUILD)/reset_x_rtl,check-reset-x-rtl)

# The package gives the bench its port widths
check-reset-x-gates: $(CELL_DIR)/cells.v
	$(call reset_run,$(CHECK_BUILD)/reset_x_gates,kitwe_mvx netlists $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(RTL_PACKAGES) $(CELL_DIR)/cells.v $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SRAM_MODELS))
	$(call reset_verdict,$(CHECK_BUILD)/reset_x_gates,check-reset-x-gates)

# Show that the check rejects RTL whose candidate-set valid register has no reset
check-reset-x-bad:
	@rm -rf $(CHECK_BUILD)/reset_x_bad_input
	$(PYTHON) tests/cases/reset_x/drop_valid_reset.py $(CHECK_BUILD)/reset_x_bad_input $(RTL_FILES)
	$(call reset_run,$(CHECK_BUILD)/reset_x_bad,kitwe_mvx RTL without the rsp_valid reset,$$(cat $(CHECK_BUILD)/reset_x_bad_input/rtl.f) $(sort $(wildcard sim/*.sv)))
	@codes="$$(cat $(CHECK_BUILD)/reset_x_bad/sim.code) $$(cat $(CHECK_BUILD)/reset_x_bad/check.code)"; \
	if [ "$$codes" = "0 1" ] && grep -q "rsp_valid .* FAIL" $(CHECK_BUILD)/reset_x_bad/check.log; then \
	  echo "check-reset-x-bad: the check found the unknown rsp_valid, as it must"; \
	else echo "check-reset-x-bad: FAILED, exit codes of simulation and check: $$codes"; exit 1; fi

# Line handoff at the partitions' line-store ports
# Only a bench built with LINE_STORE_PROBE taps those ports, so this runs apart from sign-off's bench.
HANDOFF_FILES = $(RTL_FILES) $(sort $(wildcard sim/*.sv)) tb/kitwe_axi_slave_model.sv tb/kitwe_mvx_tb.sv
HANDOFF_FLIP_BIT = 5
HANDOFF_LIMIT = $(shell $(PYTHON) -c "import tomllib; goals = tomllib.load(open('signoff/kitwe_mvx.limits.toml', 'rb')).get('goal', []); print(*[g['max'] for g in goals if g.get('figure') == 'bench_line_handoff_cycles'])")

.PHONY: check-line-handoff check-line-handoff-bad

# Run the latency test with the taps; arguments: folder, more plusargs
define handoff_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "check-line-handoff: simulating +test=latency $(2)"
	@$(call sim_check,kitwe_mvx_tb,-DLINE_STORE_PROBE $(HANDOFF_FILES) +test=latency $(2)) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.code; grep -E "^(INFO line handoff|INFO   record|ERROR|FIGURE line_handoff|BENCH)" $(1)/sim.log
endef

# Judge one run of the check; arguments: folder, what it ran
define handoff_verdict
	@limit="$(HANDOFF_LIMIT)"; log=$(1)/sim.log; \
	figure=$$(awk '$$1 == "FIGURE" && $$2 == "line_handoff_cycles" {print $$3}' $$log); \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	if ! [[ "$$limit" =~ ^[0-9]+$$ ]]; then echo "check-line-handoff: FAILED, no goal for bench_line_handoff_cycles in the limits"; exit 1; fi; \
	if [ "$$(cat $(1)/sim.code)" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "check-line-handoff: FAILED, the simulation of $(2) did not pass (exit code $$(cat $(1)/sim.code), $${verdict:-no verdict})"; exit 1; fi; \
	if ! [[ "$$figure" =~ ^[0-9]+$$ ]]; then echo "check-line-handoff: FAILED, no line_handoff_cycles figure in the log of $(2)"; exit 1; fi; \
	if [ "$$figure" -gt "$$limit" ]; then echo "check-line-handoff: FAILED, $$figure cycles in $(2) against the limit of $$limit"; exit 1; fi; \
	echo "check-line-handoff: $(2) passed, $$figure cycles against the limit of $$limit"
endef

# The latency case, and the handoff case's row-0 end runs of 128-wide last CUs, which sign-off's bench does not run
check-line-handoff:
	$(call handoff_run,$(CHECK_BUILD)/line_handoff,)
	$(call handoff_run,$(CHECK_BUILD)/line_handoff_row0,+case=handoff)
	$(call handoff_verdict,$(CHECK_BUILD)/line_handoff,the latency case)
	$(call handoff_verdict,$(CHECK_BUILD)/line_handoff_row0,the handoff case)

# Show that the check fails when the record that it waits for never arrives
check-line-handoff-bad:
	$(call handoff_run,$(CHECK_BUILD)/line_handoff_bad,+handoff_flip=$(HANDOFF_FLIP_BIT))
	@log=$(CHECK_BUILD)/line_handoff_bad/sim.log; \
	if grep -q "^ERROR line handoff: .* never arrived at the partition below" $$log \
	   && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH FAIL" ] \
	   && ! grep -q "^FIGURE line_handoff_cycles" $$log; then \
	  echo "check-line-handoff-bad: the bench reported the missing record and failed, as it must"; \
	else echo "check-line-handoff-bad: FAILED, the bench did not report the missing record"; exit 1; fi
