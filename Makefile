SHELL := /bin/bash

include flow/common.mk

.PHONY: all port synth-port floorplan-port scan-port pdn-port place-port cts-port global-route-port route-port \
	eco-port final-port gds-port clock-report-port abstract-port early-port model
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
port_round = mkdir -p $(PORT_BUILD)/logs && \
	ECO_ROUND=$(2) PORT_BUILD=$(PORT_BUILD) PORT_FLOW=$(PORT_FLOW) $(OPENROAD) $(PORT_FLOW)/$(1).tcl \
	2>&1 | tee $(PORT_BUILD)/logs/$(1)_$(2).log; test $${PIPESTATUS[0]} -eq 0

port: gds-port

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

cts-port: $(PORT_BUILD)/4_cts.odb
$(PORT_BUILD)/4_cts.odb: $(PORT_BUILD)/3_place.odb $(PORT_FLOW)/cts.tcl $(PORT_FLOW)/legalize.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,cts)

global-route-port: $(PORT_BUILD)/5_1_grt.odb
$(PORT_BUILD)/5_1_grt.odb: $(PORT_BUILD)/4_cts.odb $(PORT_FLOW)/global_route.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,global_route)

route-port: $(PORT_BUILD)/5_2_route.odb
$(PORT_BUILD)/5_2_route.odb: $(PORT_BUILD)/5_1_grt.odb $(PORT_FLOW)/detail_route.tcl $(PORT_STAGE_INPUTS)
	$(call port_stage,detail_route)

# Two rounds of repair on extracted wires, each followed by the new cells' routes
eco-port: $(PORT_BUILD)/5_4_eco.odb
$(PORT_BUILD)/eco/slow_1.spef: $(PORT_BUILD)/5_2_route.odb $(PORT_FLOW)/extract.tcl $(PORT_STAGE_INPUTS)
	$(call port_round,extract,1)
$(PORT_BUILD)/5_3_eco.odb: $(PORT_BUILD)/eco/slow_1.spef $(PORT_FLOW)/eco.tcl flow/routed_repair.tcl $(PORT_FLOW)/legalize.tcl $(PORT_STAGE_INPUTS)
	$(call port_round,eco,1)
$(PORT_BUILD)/eco/slow_2.spef: $(PORT_BUILD)/5_3_eco.odb $(PORT_FLOW)/extract.tcl $(PORT_STAGE_INPUTS)
	$(call port_round,extract,2)
$(PORT_BUILD)/5_4_eco.odb: $(PORT_BUILD)/eco/slow_2.spef $(PORT_FLOW)/eco.tcl flow/routed_repair.tcl $(PORT_FLOW)/legalize.tcl $(PORT_STAGE_INPUTS)
	$(call port_round,eco,2)

final-port: $(PORT_BUILD)/6_final.odb
$(PORT_BUILD)/6_final.def: $(PORT_BUILD)/6_final.odb
$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/5_4_eco.odb $(PORT_FLOW)/finish.tcl flow/routed_repair.tcl $(PORT_FLOW)/legalize.tcl \
		$(PORT_STAGE_INPUTS)
	$(call port_stage,finish)

# GDS, streamed by KLayout as the stock flow does. The technology file is a run-time copy of the platform's whose
# LEF paths count from the DEF's folder, since KLayout drops the vias of LEFs that it can't find.
PORT_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_2P).gds
gds-port: $(PORT_BUILD)/6_final.gds
$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/6_final.def $(PORT_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(PORT_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_2P_LEF) \
		--reference-dir $(PORT_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=sar_port -rd in_def=$(PORT_BUILD)/6_final.def -rd in_files="$(PORT_GDS_CELLS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(PORT_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT_BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Insertion delay, skew and hold-buffer area of the routed partition in both modes. The placed database has no
# tree, and the report must refuse it.
PORT_CLOCK_REPORT := REPORT_MODES="func constraints/sar_port.func.sdc shift constraints/sar_port.shift.sdc" \
	REPORT_LIBS="slow {$(STDCELL_SLOW_LIB) $(SRAM_2P_SLOW_LIB)} typ {$(STDCELL_TYP_LIB) $(SRAM_2P_TYP_LIB)} \
	fast {$(STDCELL_FAST_LIB) $(SRAM_2P_FAST_LIB)}" REPORT_TARGETS="core_clk {2.55 2.70}"
clock-report-port: $(PORT_BUILD)/reports/clock_report.txt
$(PORT_BUILD)/reports/clock_report.txt: $(PORT_BUILD)/6_final.odb scripts/clock_report.tcl
	mkdir -p $(PORT_BUILD)/reports
	! $(PORT_CLOCK_REPORT) REPORT_DB=$(PORT_BUILD)/3_place.odb REPORT_OUT=$(PORT_BUILD)/reports/clock_report_placed.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(PORT_BUILD)/logs/clock_report_placed.log 2>&1
	grep -q 'no clock tree' $(PORT_BUILD)/reports/clock_report_placed.txt
	$(PORT_CLOCK_REPORT) REPORT_DB=$< REPORT_OUT=$(PORT_BUILD)/reports/clock_report.txt \
		openroad -no_init -exit scripts/clock_report.tcl

# Views of the routed partition for the top, one corner and mode a session, so that no corner borrows another's
# delays. The shift views model the scan bypass for the top's shift mode. The slow functional session also writes
# the LEF, and the top streams the partition's GDS from the views folder.
PORT_VIEWS := $(PORT_BUILD)/views
abstract-port: $(foreach corner,slow typ fast,$(PORT_VIEWS)/sar_port_$(corner).lib $(PORT_VIEWS)/sar_port_shift_$(corner).lib) \
	$(PORT_VIEWS)/sar_port.lef $(PORT_VIEWS)/sar_port.gds
$(PORT_VIEWS)/sar_port.lef: $(PORT_VIEWS)/sar_port_slow.lib
$(PORT_VIEWS)/sar_port_shift_%.lib: $(PORT_BUILD)/6_final.odb $(PORT_FLOW)/abstract.tcl constraints/sar_port.shift.sdc \
		$(PORT_STAGE_INPUTS)
	mkdir -p $(PORT_BUILD)/logs && ABSTRACT_MODE=shift ABSTRACT_CORNER=$* PORT_BUILD=$(PORT_BUILD) \
		PORT_FLOW=$(PORT_FLOW) $(OPENROAD) $(PORT_FLOW)/abstract.tcl 2>&1 | tee $(PORT_BUILD)/logs/abstract_shift_$*.log; \
		test $${PIPESTATUS[0]} -eq 0
$(PORT_VIEWS)/sar_port_%.lib: $(PORT_BUILD)/6_final.odb $(PORT_FLOW)/abstract.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(PORT_BUILD)/logs && ABSTRACT_MODE=func ABSTRACT_CORNER=$* PORT_BUILD=$(PORT_BUILD) PORT_FLOW=$(PORT_FLOW) \
		$(OPENROAD) $(PORT_FLOW)/abstract.tcl 2>&1 | tee $(PORT_BUILD)/logs/abstract_$*.log; \
		test $${PIPESTATUS[0]} -eq 0
$(PORT_VIEWS)/sar_port.gds: $(PORT_BUILD)/6_final.gds
	mkdir -p $(PORT_VIEWS)
	cp $< $@

# Constraints and placement of the partition as sign-off reads them
early-port: $(PORT_BUILD)/3_place.odb
	signoff run signoff/sar_port.toml -j $(NUM_CORES) --early $< --out $(PORT_BUILD)/signoff_early

# Protocol models
model:
	if [ -f model/model.mk ]; then $(MAKE) -f model/model.mk; else echo "model/model.mk is missing" >&2; exit 1; fi

-include flow/sar_slice.mk

# Continuous integration: function of both levels, the partition placed and held
# to its floorplan, and each level's constraints as sign-off reads them (the top's
# on its synthesized netlist, since CI places only the partition)
CI := build/ci
# The mutant runs repeat the bench many times, so they take every core the runner has
CI_CORES := $(shell nproc)
.PHONY: ci
ci: check-spef-opens antenna-strict-case pin-timing-case bench-depth8 reset-skew reset-skew-case align align-case
	mkdir -p $(CI)
	signoff run signoff/sar_port.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/sar_port_function
	signoff run signoff/sar_slice.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/sar_slice_function
	$(MAKE) place-port check-floorplan-port
	signoff run signoff/sar_port.toml -j $(NUM_CORES) --early build/sar_port/3_place.odb --out $(CI)/sar_port_early
	$(MAKE) synth-slice
	signoff run signoff/sar_slice.toml -j $(NUM_CORES) --early build/sar_slice/1_synth.v --out $(CI)/sar_slice_early

# The clock reports' check for loads that an extraction leaves open: the hand-written case must fail on its one
# open load.
.PHONY: check-spef-opens
check-spef-opens:
	mkdir -p build/checks
	python3 scripts/spef_opens.py tests/cases/open_load_case.txt > build/checks/spef_open.log 2>&1; test $$? -eq 1
	grep -qx 'open run far:A' build/checks/spef_open.log
	grep -qx '1 open loads on 1 of 2 nets with a resistor network' build/checks/spef_open.log

# Timing at the top's plane and frame pins, read from its Liberty views for the integration notes, and the
# hand-written case whose figures the report must give, with a copy of it that it must refuse.
PIN_TIMING_GROUPS = 'receive=rx_[ab]_(data|side).*' 'transmit=tx_[ab]_(data|side).*' frame=frame_pulse
.PHONY: pin-timing pin-timing-case
pin-timing:
	mkdir -p build/checks
	for corner in slow typ fast; do \
		python3 scripts/pin_timing.py $(SLICE_VIEWS)/sar_slice_$$corner.lib $(PIN_TIMING_GROUPS) \
			> build/checks/pin_timing_$$corner.txt || exit 1; \
		sed "s/^/$$corner /" build/checks/pin_timing_$$corner.txt; \
	done
pin-timing-case:
	mkdir -p build/checks
	python3 scripts/pin_timing.py tests/cases/pin_timing_case.lib 'din=din.*' dout=dout > build/checks/pin_timing_case.txt
	grep -qx 'din: setup to clk worst 0.900 ns' build/checks/pin_timing_case.txt
	grep -qx 'din: hold to clk worst 0.025 ns' build/checks/pin_timing_case.txt
	grep -qx 'dout: clock to output from clk 1.250 to 1.400 ns at the smallest load' build/checks/pin_timing_case.txt
	python3 scripts/pin_timing.py tests/cases/pin_timing_bad_value.lib 'din=din.*' dout=dout \
		> build/checks/pin_timing_bad.log 2>&1; test $$? -eq 2
	grep -q 'not a number' build/checks/pin_timing_bad.log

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

# The same shift on both routed levels
.PHONY: scan-shift-final
scan-shift-final: build/sar_port/6_final.odb build/sar_slice/6_final.odb
	mkdir -p build/checks
	SCAN_PORT_DB=build/sar_port/6_final.odb scripts/scan_shift.sh port
	SCAN_PORT_DB=build/sar_port/6_final.odb SCAN_SLICE_DB=build/sar_slice/6_final.odb scripts/scan_shift.sh slice

# Floorplan and scan check of the placed partition, and the damaged copy that must fail
.PHONY: check-floorplan-port
check-floorplan-port: $(PORT_BUILD)/3_place.odb
	FLOORPLAN_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan_port.tcl
	FLOORPLAN_DB=$< FLOORPLAN_CASE=tests/cases/floorplan_port_bad.tcl openroad -no_init -no_splash -exit \
		scripts/check_floorplan_port.tcl > $(PORT_BUILD)/logs/check_floorplan_port_bad.log 2>&1; test $$? -eq 1
	grep -q '^floorplan check: [0-9]* failed$$' $(PORT_BUILD)/logs/check_floorplan_port_bad.log

# Flat timing across the hierarchy and clock figures, and the tightened core_clk that must fail
.PHONY: flat-timing
flat-timing: build/sar_port/6_final.odb build/sar_slice/6_final.odb scripts/flat_timing.tcl scripts/flat_timing.sh
	scripts/flat_timing.sh
	FLAT_OUT=build/flat/case FLAT_MODES=func FLAT_CORNERS=slow FLAT_CASE=tests/cases/flat_core_clk_tight.sdc \
		scripts/flat_timing.sh > build/flat/case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL setup func slow' build/flat/case/flat_timing.txt

# Sign-off of every level from a clean checkout: both levels to GDS, the
# partition's views for the top, the sign-off command on each level and the
# project's own checks. It takes hours, so it runs outside CI. The partition's
# run goes where the top's configuration names it (its checks levels and lvs
# read it), and the top's where flat timing reads it. The partition's run takes
# four jobs beside the top's flow, which it does not feed. The top's run takes
# four jobs with nothing beside it: its DRC decks read the partitions' layouts,
# and one run beside the other decks was killed for memory on this 48 GiB
# machine. The strict antenna checks run beside the project's other checks.
.PHONY: signoff
signoff:
	$(MAKE) port abstract-port
	status=0; \
	signoff run signoff/sar_port.toml -j 4 --out $(PORT_BUILD)/signoff_full > $(PORT_BUILD)/signoff_full.log 2>&1 & \
	port_signoff=$$!; \
	$(MAKE) slice || status=1; \
	wait $$port_signoff || status=1; \
	tail -n 40 $(PORT_BUILD)/signoff_full.log; \
	signoff run signoff/sar_slice.toml -j 4 --out $(SLICE_BUILD)/signoff_full || status=1; \
	mkdir -p build/checks; \
	$(MAKE) -k antenna-strict-port antenna-strict-slice > build/checks/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) -k xcheck scan-shift-port scan-shift-slice scan-shift-final check-floorplan-port check-floorplan-slice \
		clock-report-port clock-report-slice flat-timing || status=1; \
	wait $$antenna || status=1; \
	tail -n 5 build/checks/antenna_strict.log; \
	exit $$status

-include flow/checks_antenna.mk
-include flow/checks_bench.mk
-include flow/checks_reset.mk
-include flow/checks_align.mk
-include flow/handoff.mk
