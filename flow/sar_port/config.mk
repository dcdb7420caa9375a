# ORFS synthesis of the partition; later stages are the Tcl scripts beside this file

export DESIGN_NAME := sar_port
export DESIGN_NICKNAME := sar_port
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

export VERILOG_FILES := $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v))
export SDC_FILE := $(PROJECT_ROOT)/constraints/sar_port.func.sdc

# Macros
export ADDITIONAL_LEFS := $(SRAM_2P_LEF)
export ADDITIONAL_SLOW_LIBS := $(SRAM_2P_SLOW_LIB)
export ADDITIONAL_TYP_LIBS := $(SRAM_2P_TYP_LIB)
export ADDITIONAL_FAST_LIBS := $(SRAM_2P_FAST_LIB)
export CORNERS := slow fast

# Synthesis
# Map at the slow corner, where setup is signed off.
export LIB_FILES := $(STDCELL_SLOW_LIB) $(SRAM_2P_SLOW_LIB)
export ABC_AREA := 1
export SYNTH_HIERARCHICAL := 0
export ABC_CLOCK_PERIOD_IN_PS := 7142
