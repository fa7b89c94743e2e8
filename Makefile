SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all ci signoff
all: sim

# the landing checks that CI runs
ci:
	bash scripts/ci.sh

# every level to GDS, the sign-off command and the project's checks
signoff:
	bash scripts/signoff.sh

-include tools/tools.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include model/murphi/model.mk
