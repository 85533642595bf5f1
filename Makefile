# SETTINGS
NUM_THREADS ?= 8
export NUM_THREADS
SIGNOFF_CONFIG := signoff/tkm.toml
GRADE_CONFIG := signoff/tkm_1200.toml

.PHONY: all ci ci-function ci-grade ci-early signoff model cases clean-build grade-design

all: place

include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk

# FUNCTION
cases:
	python3 model/make_cases.py --out tests/cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function

# SPEED GRADES
# design_1200.json is design.json with core_clk at 833 ps, written by scripts/grade_design.py.
grade-design:
	python3 scripts/grade_design.py --period-ns 0.833 --out design_1200.json

ci-grade:
	@mkdir -p build/ci
	python3 scripts/grade_design.py --period-ns 0.833 --out build/ci/design_1200.json
	cmp build/ci/design_1200.json design_1200.json
	signoff run $(GRADE_CONFIG) --only lock,design --out build/ci/grade

# EARLY TIMING CHECK ON THE PLACED DATABASE
ci-early: build/tkm/place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/tkm/place.odb --out build/ci/early

ci: ci-function ci-grade check-slice check-xbar-mutant ci-flow ci-early

# SIGN-OFF
# Both grades are judged on the same build, side by side. The own checks run even when a signoff verdict fails, so that
# one run lists every miss. SIGNOFF_ARGS passes options such as --record.
SIGNOFF_ARGS ?=

signoff: final views
	@mkdir -p build/signoff
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(NUM_THREADS) --out build/signoff/tkm_1200 $(SIGNOFF_ARGS) > build/signoff/tkm_1200.log 2>&1 & grade=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out build/signoff/tkm $(SIGNOFF_ARGS) || status=1; \
	wait $$grade || status=1; \
	cat build/signoff/tkm_1200.log; \
	$(MAKE) checks || status=1; \
	exit $$status
