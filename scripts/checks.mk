# ============================================================
# checks.mk  Scan chain and scan flush checks
# ============================================================

SCAN_ENGINE_NETLIST  ?= build/tdec_engine/final.v
SCAN_CLUSTER_NETLIST ?= build/tdec_cluster/final.v
SCAN_ENGINE_LEF      ?= build/tdec_engine/views/tdec_engine.lef
SCAN_ENGINE_ODB      ?=
SCAN_CLUSTER_ODB     ?=
SCAN_TIMEOUT         ?= 900
SCAN_DAMAGE          ?=
SCAN_DIR             := build/scan

.PHONY: scan-chains-engine scan-chains-cluster scan-shift-engine scan-shift-cluster scan-checks
.PHONY: scan-selftest

# ------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------
# The trace reads the netlist, or the database when SCAN_*_ODB is set.
# A run passes only on its PASS line, so a crash or a time-out fails.
define scan_chains
	@mkdir -p $(SCAN_DIR)
	@status=0; LEVEL=$(1) $(2) ENGINE_LEF=$(abspath $(SCAN_ENGINE_LEF)) $(3) \
	  timeout $(SCAN_TIMEOUT) openroad -threads 4 -no_splash -exit scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/$(4).log 2>&1 || status=$$?; \
	  grep -vE '^\[(INFO|WARNING)' $(SCAN_DIR)/$(4).log; \
	  [ $$status -eq 0 ] && grep -q '^PASS scan_chains' $(SCAN_DIR)/$(4).log
endef

scan-chains-engine:
	$(call scan_chains,tdec_engine,$(if $(SCAN_ENGINE_ODB),ODB=$(abspath $(SCAN_ENGINE_ODB)),NETLIST=$(abspath $(SCAN_ENGINE_NETLIST))),$(SCAN_DAMAGE),scan_chains_engine)

scan-chains-cluster:
	$(call scan_chains,tdec_cluster,$(if $(SCAN_CLUSTER_ODB),ODB=$(abspath $(SCAN_CLUSTER_ODB)),NETLIST=$(abspath $(SCAN_CLUSTER_NETLIST))),$(SCAN_DAMAGE),scan_chains_cluster)

# ------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------
scan-shift-engine:
	SCAN_TIMEOUT=$(SCAN_TIMEOUT) ENGINE_LEF=$(abspath $(SCAN_ENGINE_LEF)) \
	  bash scripts/scan_shift.sh engine $(SCAN_ENGINE_NETLIST)

scan-shift-cluster:
	SCAN_TIMEOUT=$(SCAN_TIMEOUT) ENGINE_LEF=$(abspath $(SCAN_ENGINE_LEF)) \
	  bash scripts/scan_shift.sh cluster $(SCAN_CLUSTER_NETLIST) $(SCAN_ENGINE_NETLIST)

scan-checks: scan-chains-engine scan-chains-cluster scan-shift-engine scan-shift-cluster

# ------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------
# Each check is run on a damaged engine and must fail for the damage
# made: the chain trace with one scan input opened on chain 9, the flush
# with one flop bypassed on chain 5. An exit code alone is not taken as
# a failure, since a missing file fails too.
scan-selftest:
	@mkdir -p $(SCAN_DIR)/selftest
	-LEVEL=tdec_engine NETLIST=$(abspath $(SCAN_ENGINE_NETLIST)) BREAK_CHAIN=9 \
	  timeout $(SCAN_TIMEOUT) openroad -threads 4 -no_splash -exit scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/selftest/scan_chains.log 2>&1
	grep -E '^(MISS|FAIL) ' $(SCAN_DIR)/selftest/scan_chains.log
	grep -q '^MISS  chains-whole .*broken: 9$$' $(SCAN_DIR)/selftest/scan_chains.log
	grep -q '^FAIL scan_chains' $(SCAN_DIR)/selftest/scan_chains.log
	-SCAN_WORK=$(abspath $(SCAN_DIR)/selftest/engine) SCAN_TIMEOUT=$(SCAN_TIMEOUT) \
	  bash scripts/scan_shift.sh engine --skip-flop 5 $(SCAN_ENGINE_NETLIST) \
	  > $(SCAN_DIR)/selftest/scan_shift.log 2>&1
	grep -E '^FAIL ' $(SCAN_DIR)/selftest/scan_shift.log
	grep -q '^FAIL scan_shift chain 5:' $(SCAN_DIR)/selftest/scan_shift.log
	! grep -q '^FAIL scan_shift chain \([0-46-9]\|1[0-5]\):' $(SCAN_DIR)/selftest/scan_shift.log
	@echo "PASS scan-selftest: both checks fail on the damaged chain alone"
