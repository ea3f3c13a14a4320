# ============================================================
# config.mk  Engine synthesis settings for ORFS
# ============================================================

FLOW_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(FLOW_LEVEL_DIR)/../..)
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NAME        = tdec_engine
export DESIGN_NICKNAME    = tdec_engine
export PLATFORM           = asap7
include $(FLOW_LEVEL_DIR)/modules.mk

export VERILOG_FILES     ?= $(foreach m,$(ENGINE_MODULES),$(PROJECT_DIR)/rtl/$(m).sv)
export SDC_FILE           = $(FLOW_LEVEL_DIR)/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------
# SRAM macros, black boxes from their LEF and Liberty
# ------------------------------------------------------------
ENGINE_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(ENGINE_MACROS),$(ASAP7_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ENGINE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)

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
# The stock full and half adder cells are slow at this size, so
# adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------
export SYNTH_SCRIPT         = $(PROJECT_DIR)/flow/common/synth.tcl
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
