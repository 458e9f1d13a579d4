# NUMPY REFERENCE MODEL
MODEL_PY_BUILD := $(BUILD)/model

MODEL_PY_TESTS := tests/model/test_qam.py tests/model/test_channel.py \
	tests/model/test_estimator.py tests/model/test_system.py

.PHONY: model-test model-evm-full
model-test:
	mkdir -p $(MODEL_PY_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_PY_TESTS) \
		--junitxml=$(MODEL_PY_BUILD)/model-test.xml

model-evm-full:
	mkdir -p $(MODEL_PY_BUILD)
	$(PYTHON) model/evm_report.py --blocks 10000 --seed 1 \
		--output $(MODEL_PY_BUILD)/evm-full.txt

TEST_TARGETS += model-test
FULL_TARGETS += model-evm-full
