SHELL := /bin/bash

include flow/common.mk

.PHONY: all port synth-port floorplan-port scan-port pdn-port place-port abstract-port early-port model
all: port

# sar_port partition
PORT_BUILD := build/sar_port
PORT_ORFS := $(PORT_BUILD)/orfs
PORT_RESULTS := $(PORT_ORFS)/results/$(PLATFORM)/sar_port/base
PORT_FLOW := flow/sar_port
PORT_RTL := $(wildcard rtl/port/*.v) $(wildcard rtl/common/*.v)
PORT_STAGE_INPUTS := $(PORT_FLOW)/setup.tcl constraints/sar_port.flow.sdc constraints/sar_port.func.sdc
PORT_ORFS_ARGS := DESIGN_CONFIG=$(CURDIR)/$(PORT_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(PORT_ORFS)

# Every stage reads its input from and writes its database to the build folder.
port_stage = mkdir -p $(PORT_BUILD)/logs && \
	PORT_BUILD=$(PORT_BUILD) PORT_FLOW=$(PORT_FLOW) $(OPENROAD) $(PORT_FLOW)/$(1).tcl \
	2>&1 | tee $(PORT_BUILD)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

port: place-port

synth-port: $(PORT_BUILD)/1_synth.odb
$(PORT_BUILD)/1_synth.odb: $(PORT_RTL) constraints/sar_port.func.sdc $(PORT_FLOW)/config.mk flow/common.mk
	$(ORFS) $(PORT_ORFS_ARGS) synth
	cp $(PORT_RESULTS)/1_2_yosys.v $(PORT_BUILD)/1_synth.v
	cp $(PORT_RESULTS)/1_synth.odb $@
	awk -f $(PORT_FLOW)/cell_count.awk $(PORT_ORFS)/reports/$(PLATFORM)/sar_port/base/synth_stat.txt \
		| tee $(PORT_BUILD)/cell_count.txt

floorplan-port: $(PORT_BUILD)/2_1_floorplan.odb
$(PORT_BUILD)/2_1_floorplan.odb: $(PORT_BUILD)/1_synth.odb $(PORT_FLOW)/floorplan.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,floorplan)

scan-port: $(PORT_BUILD)/2_2_scan.odb
$(PORT_BUILD)/2_2_scan.odb: $(PORT_BUILD)/2_1_floorplan.odb $(PORT_FLOW)/scan.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,scan)

pdn-port: $(PORT_BUILD)/2_3_pdn.odb
$(PORT_BUILD)/2_3_pdn.odb: $(PORT_BUILD)/2_2_scan.odb $(PORT_FLOW)/pdn.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,pdn)

place-port: $(PORT_BUILD)/3_place.odb
$(PORT_BUILD)/3_place.odb: $(PORT_BUILD)/2_3_pdn.odb $(PORT_FLOW)/place.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,place)

# Views of the placed partition, one corner a session, so that no corner borrows another's delays. The slow
# session also writes the LEF.
PORT_VIEWS := $(PORT_BUILD)/views
abstract-port: $(foreach corner,slow typ fast,$(PORT_VIEWS)/sar_port_$(corner).lib) $(PORT_VIEWS)/sar_port.lef
$(PORT_VIEWS)/sar_port.lef: $(PORT_VIEWS)/sar_port_slow.lib
$(PORT_VIEWS)/sar_port_%.lib: $(PORT_BUILD)/3_place.odb $(PORT_FLOW)/abstract.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(PORT_BUILD)/logs && ABSTRACT_CORNER=$* PORT_BUILD=$(PORT_BUILD) PORT_FLOW=$(PORT_FLOW) \
		$(OPENROAD) $(PORT_FLOW)/abstract.tcl 2>&1 | tee $(PORT_BUILD)/logs/abstract_$*.log; \
		test $${PIPESTATUS[0]} -eq 0

# Constraints and placement of the partition as sign-off reads them
early-port: $(PORT_BUILD)/3_place.odb
	signoff run signoff/sar_port.toml -j $(NUM_CORES) --early $< --out $(PORT_BUILD)/signoff_early

# Protocol models
model:
	if [ -f model/model.mk ]; then $(MAKE) -f model/model.mk; else echo "model/model.mk is missing" >&2; exit 1; fi

-include flow/sar_slice.mk

# Continuous integration: function of both levels, the partition and top placed,
# each level's constraints as sign-off reads them, and the floorplan checks
CI := build/ci
.PHONY: ci
ci:
	mkdir -p $(CI)
	signoff run signoff/sar_port.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(CI)/sar_port_function
	signoff run signoff/sar_slice.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(CI)/sar_slice_function
	$(MAKE) place-port abstract-port
	signoff run signoff/sar_port.toml -j $(NUM_CORES) --early build/sar_port/3_place.odb --out $(CI)/sar_port_early
	$(MAKE) place-slice
	signoff run signoff/sar_slice.toml -j $(NUM_CORES) --early build/sar_slice/3_place.odb --out $(CI)/sar_slice_early
	$(MAKE) check-floorplan-slice

# Four-state reset check of the RTL, and the unreset case that must fail
.PHONY: xcheck scan-shift-port scan-shift-slice
xcheck:
	mkdir -p build/checks
	scripts/xcheck.sh
	scripts/xcheck.sh tests/cases/xcheck_unreset.patch > build/checks/xcheck_unreset.log 2>&1; test $$? -eq 1

# Scan shift through the partition's chains, and a cut chain that must fail
scan-shift-port: build/sar_port/3_place.odb
	mkdir -p build/checks
	scripts/scan_shift.sh port
	scripts/scan_shift.sh port tests/cases/scan_cut_link.tcl > build/checks/scan_cut_link.log 2>&1; test $$? -eq 1

# All 12 chains of the top, with the partitions as their netlists
scan-shift-slice: build/sar_port/3_place.odb build/sar_slice/3_place.odb
	mkdir -p build/checks
	scripts/scan_shift.sh slice
