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

ci: ci-function ci-grade check-slice check-query check-bench-random check-xbar-mutant ci-flow ci-early

# SIGN-OFF
# Both grades are judged side by side, each run with SIGNOFF_JOBS jobs.
# The own checks run even when a signoff verdict fails, so that one run lists every miss. SIGNOFF_ARGS passes options
# such as --record.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS := tkm:$(SIGNOFF_CONFIG) tkm_1200:$(GRADE_CONFIG)

signoff: final views
	@mkdir -p build/signoff
	status=0; runs=""; \
	for entry in $(SIGNOFF_RUNS); do \
	  name=$${entry%%:*}; config=$${entry#*:}; \
	  signoff run $$config -j $(SIGNOFF_JOBS) --out build/signoff/$$name $(SIGNOFF_ARGS) > build/signoff/$$name.log 2>&1 & \
	  runs="$$runs $$name:$$!"; \
	done; \
	for run in $$runs; do wait $${run#*:} || { status=1; echo "signoff of $${run%%:*} failed"; }; done; \
	for entry in $(SIGNOFF_RUNS); do tail -n 4 build/signoff/$${entry%%:*}.log; done; \
	$(MAKE) checks || status=1; \
	exit $$status
