# sources, bench and continuous integration
SIGNOFF_CONFIG = signoff/sanok_csi.toml
TEST_CHECKS ?= lock,design,bench

include model.mk

.PHONY: lint bench test ci

lint:
	scripts/lint.sh

bench:
	scripts/run_bench.sh

# the test command of the README
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test

ci: test flow-ci check-floorplan-fails
