# Kitwe-MVX build

PYTHON ?= python3
THREADS ?= 8
NUM ?= $(THREADS)

include flow/flow.mk
include tools/equiv.mk
include scripts/layout_checks.mk
include scripts/sim_checks.mk
-include formal/model.mk

.PHONY: all ci cases designs signoff pictures help

all: flow

help:
	@echo "make ci            the landing checks (CI runs this)"
	@echo "make flow          synthesis and placement of both levels"
	@echo "make route-part    the partition's clock tree, global and detailed route"
	@echo "make gds-part      the partition's final views and GDS"
	@echo "make route-top     the top's clock tree, global and detailed route"
	@echo "make gds-top       the top's final views and GDS"
	@echo "make equiv-part    prove the final partition netlist equal to the RTL"
	@echo "make equiv-top     prove the final top netlist equal to the RTL"
	@echo "make cases         regenerate the testbench vectors from the model"
	@echo "make designs       regenerate designs/*.json from the RTL"
	@echo "make model         the protocol models (outside CI)"
	@echo "make signoff       every level to GDS, then sign-off and the project's checks"
	@echo "make pictures      the README's pictures of both routed levels"

# Testbench vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Design descriptions for sign-off
designs:
	$(PYTHON) scripts/write_designs.py

# Landing checks
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Sign-off of each level, partition first, and the project's own checks
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# Pictures of both routed levels for the README
pictures: $(PART_DIR)/final.odb $(TOP_DIR)/final.odb
	for level in kitwe_part kitwe_mvx; do \
	  KIT_DIR=$(KIT_DIR) PICTURE_LEVEL=$$level PICTURE_OUT=doc/images/$${level}_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl || exit 1; \
	done
