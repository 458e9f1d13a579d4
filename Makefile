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
test: $(TEST_TARGETS)
	@echo "make test: all targets passed ($(words $(TEST_TARGETS)) targets)"

model: $(MODEL_TARGETS)

full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
