# Settings shared by every level's flow

# Kit and tools
export PLATFORM := ihp-sg13g2
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES := 4
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Standard cells by corner
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Two-port SRAM of the partitions
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_2P_LEF := $(SRAM_DIR)/lef/$(SRAM_2P).lef
export SRAM_2P_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export SRAM_2P_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export SRAM_2P_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
