# ---------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
LEVELS      := cxp_slice cxp_tracker cxp_top
THREADS     ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci signoff layout signoff-% early-% clean-build

all: test

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------------------
# Sign-off per level
# ---------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff_all.sh

# The same run up to the hand-off, without sign-off or the own checks
layout:
	LAYOUT_ONLY=1 bash scripts/signoff_all.sh

signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$*

early-%:
	signoff run signoff/$*.toml --early $(EARLY_DB_$*) --out build/signoff/$*.early

include $(wildcard mk/*.mk)
