# ============================================================
# config.mk  Cluster synthesis settings for ORFS
# ============================================================

FLOW_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(FLOW_LEVEL_DIR)/../..)
ENGINE_VIEWS   := $(PROJECT_DIR)/build/tdec_engine/views/placed

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NAME        = tdec_cluster
export DESIGN_NICKNAME    = tdec_cluster
export PLATFORM           = asap7
TOP_MODULES = tdec_cluster tdec_dispatch tdec_collect tdec_regs tdec_regs_bridge \
              tdec_spine_pipe tdec_fifo tdec_sync tdec_reset_sync tdec_clock_gate
export VERILOG_FILES     ?= $(foreach m,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(m).sv)
export SDC_FILE           = $(FLOW_LEVEL_DIR)/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------
# Engine partition, a black box from its placed views
# ------------------------------------------------------------
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/tdec_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/tdec_engine_slow.lib

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
# LVT comes first, so flops, clock gates and tie cells are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# ------------------------------------------------------------
# Mapping
# ------------------------------------------------------------
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------
export SYNTH_SCRIPT         = $(PROJECT_DIR)/flow/common/synth.tcl
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
