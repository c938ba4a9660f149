# Kitwe-MVX build

PYTHON ?= python3
THREADS ?= 8
NUM ?= $(THREADS)

include flow/flow.mk
include tools/equiv.mk
-include formal/model.mk

.PHONY: all ci cases designs check-cases signoff-part signoff-top signoff help

all: flow

help:
	@echo "make ci            the landing checks (CI runs this)"
	@echo "make flow          synthesis and placement of both levels"
	@echo "make cts-part      the partition's clock tree and its repair"
	@echo "make route-part    the partition's global and detailed route"
	@echo "make equiv-part    prove the placed partition equal to the RTL"
	@echo "make equiv-top     prove the placed top equal to the RTL"
	@echo "make cases         regenerate the testbench vectors from the model"
	@echo "make designs       regenerate designs/*.json from the RTL"
	@echo "make model         the protocol models (outside CI)"
	@echo "make signoff       every level through sign-off"

# Testbench vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Design descriptions for sign-off
designs:
	$(PYTHON) scripts/write_designs.py

# Landing checks
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Sign-off of each level, partition first
signoff-part:
	signoff run signoff/kitwe_part.toml -j $(THREADS)

signoff-top: signoff-part
	signoff run signoff/kitwe_mvx.toml -j $(THREADS)

signoff: flow signoff-top
