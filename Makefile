# ============================================================
# Makefile  Build, test and sign-off entry points
# ============================================================

SHELL   := /bin/bash
PYTHON  ?= python3
# The sign-off command runs its mutant proofs one to a processor that it
# may use, and each of the cluster's grows past 3 GB. With all fifteen
# processors the proofs and the command itself outgrew the machine's
# 47 GB and the kernel killed the command, in CI on commit 210e0b3 and
# again in a clean-clone run of the function checks of b259055. On the
# first eight processors the cluster's proofs ran eight at a time and
# the machine peaked at 28 GB in use.
SIGNOFF_CPUS := $(shell n=$$(nproc); echo 0-$$(( n < 8 ? n - 1 : 7 )))
SIGNOFF ?= taskset -c $(SIGNOFF_CPUS) signoff

.PHONY: all cases model bench fourstate fourstate-decode ci ci-checks signoff

all: bench fourstate fourstate-decode engine-flow cluster-flow views

# ------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

model:
	bash murphi/run.sh

# ------------------------------------------------------------
# Function
# ------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/tdec_engine.toml --only lock,design,bench
	$(SIGNOFF) run signoff/tdec_cluster.toml --only lock,design,bench

# Both four-state checks run in a build of each engine count that the
# specification accepts; every build runs, and a target fails if any fails.
FOURSTATE_ENGINES := 8 7 6

fourstate:
	@status=0; \
	for engines in $(FOURSTATE_ENGINES); do \
	  bash scripts/fourstate.sh --engines $$engines || status=1; \
	done; \
	exit $$status

# Decodes the case 'short' in a four-state simulator and judges every bit of
# every output word and of every register read. A two-state simulator (the
# bench, the mutants) gives an undriven net 0, so a value that no driver sets
# shows only here.
fourstate-decode:
	@status=0; \
	for engines in $(FOURSTATE_ENGINES); do \
	  bash scripts/fourstate.sh --decode --case short --engines $$engines || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
ci:
	bash .ci/run

# Every level from the netlist to GDS and views, then the sign-off command,
# the four-state reset and decode checks of the RTL and the project's own
# checks on the
# routed levels. The engine's sign-off runs beside the top's layout under
# make -j2. A failing check stops nothing after it, so the whole picture is
# printed, and make fails at the end if any of them failed.
.PHONY: signoff-engine signoff-cluster
SIGNOFF_STATUS := build/signoff_status

signoff-engine: build/tdec_engine/views/tdec_engine.lef
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/tdec_engine.toml; echo $$? > $(SIGNOFF_STATUS)/engine

# The top's check levels reads the engine's own sign-off of the same GDS, so
# the top's sign-off waits for it: in run R51, whose top layout was already
# built, both started together and levels failed ('no run of its own has
# judged this GDS'). Under make -j2 the engine's sign-off still runs beside
# the top's layout.
signoff-cluster: views signoff-engine
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/tdec_cluster.toml; echo $$? > $(SIGNOFF_STATUS)/cluster

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@status=0; \
	$(MAKE) -j2 signoff-engine signoff-cluster || status=1; \
	$(MAKE) -k -j4 --output-sync=target fourstate fourstate-decode scan-checks layout-checks || status=1; \
	for level in engine cluster; do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 ] || { echo "signoff: $$level did not pass"; status=1; }; \
	done; \
	exit $$status

# Function checks at both levels and the four-state decode check, the
# engine through placement with its floorplan check, and the early sign-off
# checks of both levels. The function checks run one after the other, beside the
# layout group (make -j2): each level's mutant proofs take many gigabytes,
# and with both levels' mutants beside the engine's placement a CI run was
# killed for memory (commit 210e0b3, after 883 s). The early runs keep their
# reports apart from the function checks'. The top's planted faults
# (signoff/tdec_cluster.toml) run last, alone, because the sign-off command
# copies the project with its build folder for each of them, and no other
# target may be writing that folder then.
.PHONY: ci-function ci-engine-function ci-cluster-function ci-layout ci-faults

ci-checks:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout
	$(MAKE) ci-faults

ci-faults:
	$(SIGNOFF) run signoff/tdec_cluster.toml --only faults --out build/signoff/faults_cluster

ci-function:
	$(MAKE) ci-cluster-function
	$(MAKE) ci-engine-function
	$(MAKE) fourstate-decode

ci-engine-function:
	$(SIGNOFF) run signoff/tdec_engine.toml --only lock,design,bench,coverage,mutants

ci-cluster-function:
	$(SIGNOFF) run signoff/tdec_cluster.toml --only lock,design,bench,coverage,mutants

ci-layout:
	$(MAKE) engine-place engine-sdc engine-check
	$(SIGNOFF) run signoff/tdec_engine.toml --early build/tdec_engine/placed.odb --out build/signoff/early_engine
	$(MAKE) cluster-synth
	$(SIGNOFF) run signoff/tdec_cluster.toml --early build/tdec_cluster/synth.v --out build/signoff/early_cluster \
	  -D engine_views=build/tdec_engine/views/placed

include flow/Makefile.inc
include scripts/checks.mk
include scripts/layout_checks.mk
