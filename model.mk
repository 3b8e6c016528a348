MODEL_BUILD = build/model

.PHONY: cases model-selftest

cases:
	python3 tests/cases/generate.py

model-selftest:
	mkdir -p $(MODEL_BUILD)
	python3 -m model.selftest | tee $(MODEL_BUILD)/selftest.log
