# sar_slice top level: ORFS synthesis, then the own floorplan, scan, grid and placement stages

SLICE_BUILD ?= build/sar_slice
SLICE_ORFS_HOME = $(abspath $(SLICE_BUILD))/orfs
SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
SLICE_FLOW_SDC = flow/sar_slice/flow.sdc
SLICE_STAGES = flow/sar_slice/load.tcl $(SLICE_FLOW_SDC) constraints/sar_slice.func.sdc

# partition views, from the partition's abstract
PORT_LEF ?= build/sar_port/views/sar_port.lef
PORT_LIB_SLOW ?= build/sar_port/views/sar_port_slow.lib
PORT_LIB_FAST ?= build/sar_port/views/sar_port_fast.lib

SLICE_ENV = SLICE_BUILD=$(SLICE_BUILD) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_FLOW_SDC) \
	PORT_LEF=$(PORT_LEF) PORT_LIB_SLOW=$(PORT_LIB_SLOW) PORT_LIB_FAST=$(PORT_LIB_FAST) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
SLICE_OPENROAD = $(SLICE_ENV) openroad -no_init -no_splash -exit -threads 4

.PHONY: synth-slice floorplan-slice place-slice slice check-floorplan-slice

slice: place-slice

synth-slice: $(SLICE_NETLIST)

floorplan-slice: $(SLICE_BUILD)/2_3_pdn.odb

place-slice: $(SLICE_BUILD)/3_place.odb

# synthesis
$(SLICE_NETLIST): $(wildcard rtl/slice/*.v rtl/common/*.v rtl/port/*.v) flow/sar_slice/config.mk flow/sar_slice/synth_keep.tcl constraints/sar_slice.func.sdc
	mkdir -p $(SLICE_BUILD)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sar_slice/config.mk) \
		WORK_HOME=$(SLICE_ORFS_HOME) NUM_CORES=4 $(SLICE_ORFS_HOME)/results/ihp-sg13g2/sar_slice/base/1_2_yosys.v \
		> $(SLICE_BUILD)/logs/1_synth.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/1_synth.log; exit 1)
	cp $(SLICE_ORFS_HOME)/results/ihp-sg13g2/sar_slice/base/1_2_yosys.v $@

# floorplan, scan replacement and power grid
$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_NETLIST) $(PORT_LEF) $(PORT_LIB_SLOW) $(PORT_LIB_FAST) \
		flow/sar_slice/floorplan.tcl $(SLICE_STAGES)
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_OPENROAD) flow/sar_slice/floorplan.tcl > $(SLICE_BUILD)/logs/2_1_floorplan.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/2_1_floorplan.log; exit 1)

$(SLICE_BUILD)/2_2_scan.odb: $(SLICE_BUILD)/2_1_floorplan.odb flow/sar_slice/scan.tcl $(SLICE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/scan.tcl > $(SLICE_BUILD)/logs/2_2_scan.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/2_2_scan.log; exit 1)

$(SLICE_BUILD)/2_3_pdn.odb: $(SLICE_BUILD)/2_2_scan.odb flow/sar_slice/pdn.tcl $(SLICE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/pdn.tcl > $(SLICE_BUILD)/logs/2_3_pdn.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/2_3_pdn.log; exit 1)

# placement
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_3_pdn.odb flow/sar_slice/place.tcl flow/sar_slice/scan.tcl $(SLICE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/place.tcl > $(SLICE_BUILD)/logs/3_place.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/3_place.log; exit 1)

# floorplan check
# The placed database must pass, and the damaged copy in tests/cases must fail.
check-floorplan-slice: $(SLICE_BUILD)/3_place.odb
	FLOORPLAN_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	! FLOORPLAN_DB=$< FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_bad.log 2>&1
	FLOORPLAN_DB=$< FLOORPLAN_CASE=tests/cases/floorplan_slice_scan_bad.tcl openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_scan_bad.log 2>&1; test $$? -eq 1
	grep -q '^floorplan check: [0-9]* failed$$' $(SLICE_BUILD)/logs/check_floorplan_scan_bad.log
