# mirach-mimo build and test entry points
#   make test     everything CI runs (lint, model, unit and top-level benches, synthesis, pack)
#   make model    Murphi models of the bank handoff (outside CI)
#   make full     full-size place and route with ecppack (outside CI)

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

TEST_TARGETS :=
MODEL_TARGETS :=
FULL_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: test model full clean
CHECK_JOBS ?= 5

test:
	tools/run_checks.sh $(CHECK_JOBS) $(TEST_TARGETS)

model: $(MODEL_TARGETS)

full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
