# LINE COVERAGE
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_BAR ?= 90

.PHONY: coverage

# The whole-card bench of top-tb with its short scenario, built with line coverage.
# Its pass count is top-tb's business, but a run that stops short of its summary
# line fails here, because its coverage would be partial.
coverage:
	rm -rf $(COVERAGE_BUILD)/run $(COVERAGE_BUILD)/coverage.dat $(COVERAGE_BUILD)/annotated
	mkdir -p $(COVERAGE_BUILD)/run
	$(PYTHON) tests/top/scenario.py tests/cases/top/short.cfg $(COVERAGE_BUILD)/scenario
	verilator $(TOP_TB_VFLAGS) --coverage-line --top-module tb_top --Mdir $(COVERAGE_BUILD)/obj \
		$(TOP_TB_TOP_FILES) -o tb_top > $(COVERAGE_BUILD)/build.log 2>&1 \
		|| { tail -20 $(COVERAGE_BUILD)/build.log; exit 1; }
	cd $(COVERAGE_BUILD) && ./obj/tb_top +scenario=scenario +out=run +slots=6 > run/sim.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(COVERAGE_BUILD)/run/sim.log
	verilator_coverage --write-info $(COVERAGE_BUILD)/lines.info $(COVERAGE_BUILD)/coverage.dat
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated $(COVERAGE_BUILD)/coverage.dat > /dev/null

# BAD INPUTS
	: > $(COVERAGE_BUILD)/empty.info
	head -c $$(( $$(wc -c < $(COVERAGE_BUILD)/lines.info) / 2 )) $(COVERAGE_BUILD)/lines.info \
		> $(COVERAGE_BUILD)/truncated.info
	for bad in empty truncated; do \
	  if $(PYTHON) tools/coverage.py $(COVERAGE_BUILD)/$$bad.info rtl/files.f > $(COVERAGE_BUILD)/$$bad.txt; then \
	    echo "coverage: the $$bad file passed"; exit 1; \
	  else echo "coverage: the $$bad file failed as it must ($$(tail -1 $(COVERAGE_BUILD)/$$bad.txt))"; fi; \
	done

# TABLE
	$(PYTHON) tools/coverage.py $(COVERAGE_BUILD)/lines.info rtl/files.f --bar $(COVERAGE_BAR) \
		> $(COVERAGE_BUILD)/lines.txt; status=$$?; cat $(COVERAGE_BUILD)/lines.txt; exit $$status

FULL_TARGETS += coverage
