# ORFS settings for the sar_slice top, used through synthesis only
SLICE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = sar_slice
export DESIGN_NICKNAME = sar_slice
export PLATFORM = ihp-sg13g2

# sources
# The partition's RTL is read only for its ports and kept as a black box,
# because it arrives at the top as a hardened macro with its own views.
SLICE_VERILOG ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.v)) \
                 $(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.v)) \
                 $(sort $(wildcard $(SLICE_ROOT)/rtl/port/*.v))
export VERILOG_FILES = $(SLICE_VERILOG)
export SYNTH_BLACKBOXES = sar_port
export SDC_FILE = $(SLICE_ROOT)/constraints/sar_slice.func.sdc

# calendar SRAMs
# The partition's two-port SRAM is listed only so that the partition's RTL
# elaborates before it is made a black box.
export ADDITIONAL_LEFS = $(SRAM_ROOT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_TYP_LIBS = $(SRAM_ROOT)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_ROOT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_ROOT)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_ROOT)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# synthesis
# Module boundaries are kept so that every cell carries its unit's instance
# name, which the floorplan uses to fence the units along the spine.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(SLICE_ROOT)/flow/sar_slice/synth_keep.tcl
