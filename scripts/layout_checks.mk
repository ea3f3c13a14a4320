# ============================================================
# layout_checks.mk  Project checks on the routed levels
# ============================================================

PYTHON                 ?= python3
LAYOUT_CHECK_DIR       ?= build/checks
LAYOUT_ENGINE_ODB      ?= build/tdec_engine/final.odb
LAYOUT_CLUSTER_ODB     ?= build/tdec_cluster/final.odb
LAYOUT_ENGINE_SIGNOFF  ?= build/signoff/tdec_engine
LAYOUT_CLUSTER_SIGNOFF ?= build/signoff/tdec_cluster
LAYOUT_ENGINE_NETLIST  ?= $(LAYOUT_ENGINE_SIGNOFF)/layout/final.v
LAYOUT_CLUSTER_NETLIST ?= $(LAYOUT_CLUSTER_SIGNOFF)/layout/final.v
FLAT_MODES             ?= func shift
FLAT_CORNERS           ?= SS FF
STA_CHECK              ?= sta -threads 4 -no_splash -exit
OPENROAD_CHECK         ?= openroad -threads 4 -no_splash -exit

.PHONY: layout-checks flat-timing clock-flat slvt-share utilization outline hold-cells ir-sum
.PHONY: rule-report-engine rule-report-cluster lef-reserved-tracks

layout-checks: flat-timing clock-flat slvt-share utilization outline hold-cells ir-sum lef-reserved-tracks \
  rule-report-engine rule-report-cluster

# ------------------------------------------------------------
# Flat timing and clock arrival
# ------------------------------------------------------------
# One sta session for each mode and corner. Each prints its result lines,
# and its log and paths stay under LAYOUT_CHECK_DIR. With
# LAYOUT_CLUSTER_SPEF=none the run has no parasitics and ideal clocks, so
# it tests the script only.
LAYOUT_CLUSTER_SPEF    ?= $(LAYOUT_CLUSTER_SIGNOFF)/parasitics/$$corner.spef
LAYOUT_ENGINE_SPEF     ?= $(LAYOUT_ENGINE_SIGNOFF)/parasitics/$$corner.spef

FLAT_SETTINGS = TOP_NETLIST=$(LAYOUT_CLUSTER_NETLIST) ENGINE_NETLIST=$(LAYOUT_ENGINE_NETLIST) \
  TOP_SPEF=$(LAYOUT_CLUSTER_SPEF) ENGINE_SPEF=$(LAYOUT_ENGINE_SPEF) REPORT_DIR=$(LAYOUT_CHECK_DIR)/flat

flat-timing:
	@mkdir -p $(LAYOUT_CHECK_DIR)/logs
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(LAYOUT_CHECK_DIR)/logs/flat_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner REPORTS=slack $(FLAT_SETTINGS) \
	    $(STA_CHECK) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|info) ' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	done; done; exit $$status

clock-flat:
	@mkdir -p $(LAYOUT_CHECK_DIR)/logs
	@status=0; for corner in $(FLAT_CORNERS); do \
	  log=$(LAYOUT_CHECK_DIR)/logs/clock_flat_$$corner.log; \
	  MODE=func CORNER=$$corner REPORTS=clock $(FLAT_SETTINGS) \
	    $(STA_CHECK) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|info) ' $$log || { echo "FAIL  no result in $$log"; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------
# Figures of the databases
# ------------------------------------------------------------
FIGURE_SETTINGS = ENGINE_ODB=$(LAYOUT_ENGINE_ODB) CLUSTER_ODB=$(LAYOUT_CLUSTER_ODB)

slvt-share:
	@FIGURES=slvt $(FIGURE_SETTINGS) $(OPENROAD_CHECK) scripts/layout_figures.tcl

utilization:
	@FIGURES=utilization $(FIGURE_SETTINGS) $(OPENROAD_CHECK) scripts/layout_figures.tcl

outline:
	@FIGURES=outline $(FIGURE_SETTINGS) $(OPENROAD_CHECK) scripts/layout_figures.tcl

hold-cells:
	@FIGURES=hold $(FIGURE_SETTINGS) $(OPENROAD_CHECK) scripts/layout_figures.tcl

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --engine $(LAYOUT_ENGINE_SIGNOFF)/report.json \
	  --cluster $(LAYOUT_CLUSTER_SIGNOFF)/report.json

# ------------------------------------------------------------
# Rule report
# ------------------------------------------------------------
rule-report-engine:
	@LEVEL=tdec_engine ODB=$(LAYOUT_ENGINE_ODB) $(OPENROAD_CHECK) scripts/rule_report.tcl

rule-report-cluster:
	@LEVEL=tdec_cluster ODB=$(LAYOUT_CLUSTER_ODB) $(OPENROAD_CHECK) scripts/rule_report.tcl

# ------------------------------------------------------------
# Reserved tracks in the top's LEF
# ------------------------------------------------------------
# The track grid and the routed M7 shapes are read from the DEF that the
# finish stage writes beside the database.
LAYOUT_CLUSTER_LEF     ?= build/tdec_cluster/views/tdec_cluster.lef
LAYOUT_CLUSTER_DEF     ?= build/tdec_cluster/final.def
LAYOUT_TECH_LEF        ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

lef-reserved-tracks:
	@$(PYTHON) scripts/lef_reserved_tracks.py $(LAYOUT_CLUSTER_LEF) --def $(LAYOUT_CLUSTER_DEF) \
	  --tech $(LAYOUT_TECH_LEF)
