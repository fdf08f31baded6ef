# rtr: build, test and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/rtr.toml

.PHONY: all test unit pytest bench ci ci-flow signoff-ci early signoff clean

all: place

# fast checks that need only the sources
test: pytest unit bench

pytest:
	$(PYTHON) -m pytest -q tests

unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

bench:
	signoff run $(CONFIG) --only lock,design,bench

include models/models.mk
include flow/flow.mk
include flow/signoff.mk

# own checks listed as open in signoff/pending (keys without a colon)
OWN_PENDING = $(shell awk '$$1 !~ /:/ && NF && $$1 !~ /^\#/ {print $$1}' signoff/pending 2>/dev/null)

# what CI runs on every landing: the sign-off command's bench, coverage and mutants beside the flow through placement
ci: pytest unit
	$(MAKE) -j 2 --output-sync=recurse signoff-ci ci-flow

# the flow's own makefiles run one step at a time
ci-flow:
	$(MAKE) -j 1 place
	$(MAKE) -j 1 check_floorplan
	$(MAKE) -j 1 early

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

early:
	signoff run $(CONFIG) --early $(RTR_RESULTS)/3_4_place_resized.odb -j 8

# the whole flow to GDS, the complete sign-off, the own checks and the hand-off views; hours long, outside CI.
# The own checks and the views run beside sign-off, on the same final layout (sign-off writes build/signoff, they
# build/own and build/views), and the target then fails with sign-off's status, or with theirs when sign-off passes.
# The run writes its figures to runs/signoff.csv (--record), which is committed with the run's record.
signoff:
	$(MAKE) finish
	@mkdir -p $(RTR_OWN); rm -f $(RTR_OWN)/signoff.status
	@{ signoff run $(CONFIG) -j 8 --record; echo $$? > $(RTR_OWN)/signoff.status; } & \
	$(MAKE) -k own_checks views; own=$$?; wait; \
	status=$$(cat $(RTR_OWN)/signoff.status 2>/dev/null || echo 1); \
	echo "sign-off exit $$status, own checks and views exit $$own"; \
	if [ "$$status" != 0 ]; then exit $$status; fi; exit $$own

clean:
	rm -rf build/flow build/signoff build/unit_* build/tb build/views build/own
