# sar_slice top level: ORFS synthesis, then the own stages from floorplan to GDS

SLICE_BUILD ?= build/sar_slice
SLICE_ORFS_HOME = $(abspath $(SLICE_BUILD))/orfs
SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
SLICE_FLOW_SDC = flow/sar_slice/flow.sdc
SLICE_STAGES = flow/sar_slice/load.tcl flow/routed_repair.tcl $(SLICE_FLOW_SDC) constraints/sar_slice.func.sdc

# partition views, from the partition's abstract
PORT_LEF ?= build/sar_port/views/sar_port.lef
PORT_LIB_SLOW ?= build/sar_port/views/sar_port_slow.lib
PORT_LIB_FAST ?= build/sar_port/views/sar_port_fast.lib
PORT_GDS ?= build/sar_port/6_final.gds

SLICE_ENV = SLICE_BUILD=$(SLICE_BUILD) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_FLOW_SDC) \
	PORT_LEF=$(PORT_LEF) PORT_LIB_SLOW=$(PORT_LIB_SLOW) PORT_LIB_FAST=$(PORT_LIB_FAST) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
SLICE_OPENROAD = $(SLICE_ENV) openroad -no_init -no_splash -exit -threads 4

.PHONY: synth-slice floorplan-slice place-slice cts-slice global-route-slice route-slice eco-slice final-slice gds-slice slice \
	check-floorplan-slice

slice: gds-slice

synth-slice: $(SLICE_NETLIST)

floorplan-slice: $(SLICE_BUILD)/2_3_pdn.odb

place-slice: $(SLICE_BUILD)/3_place.odb

cts-slice: $(SLICE_BUILD)/4_cts.odb

global-route-slice: $(SLICE_BUILD)/5_1_grt.odb

route-slice: $(SLICE_BUILD)/5_2_route.odb

eco-slice: $(SLICE_BUILD)/5_3_eco.odb

final-slice: $(SLICE_BUILD)/6_final.odb

gds-slice: $(SLICE_BUILD)/6_final.gds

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
$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_3_pdn.odb flow/sar_slice/place.tcl flow/sar_slice/scan.tcl \
		flow/sar_slice/fences.tcl $(SLICE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/place.tcl > $(SLICE_BUILD)/logs/3_place.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/3_place.log; exit 1)

# clock trees, then hold repair once more under the shift constraints
SLICE_LATE_STAGES = flow/sar_slice/fences.tcl flow/sar_slice/clocks.tcl flow/sar_slice/trunk.tcl $(SLICE_STAGES)
$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/3_place.odb flow/sar_slice/cts.tcl $(SLICE_LATE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/cts.tcl > $(SLICE_BUILD)/logs/4_1_cts.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/4_1_cts.log; exit 1)

# The shift stages read the partition's shift views, which carry the scan clock's bypass of its root balance delay.
PORT_SHIFT_LIB_SLOW ?= build/sar_port/views/sar_port_shift_slow.lib
PORT_SHIFT_LIB_FAST ?= build/sar_port/views/sar_port_shift_fast.lib
SLICE_SHIFT_OPENROAD = $(SLICE_ENV) SLICE_SDC=constraints/sar_slice.shift.sdc PORT_LIB_SLOW=$(PORT_SHIFT_LIB_SLOW) \
	PORT_LIB_FAST=$(PORT_SHIFT_LIB_FAST) openroad -no_init -no_splash -exit -threads 4
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/4_1_cts.odb flow/sar_slice/shift_hold.tcl constraints/sar_slice.shift.sdc \
		$(PORT_SHIFT_LIB_SLOW) $(PORT_SHIFT_LIB_FAST) $(SLICE_LATE_STAGES)
	SHIFT_AFTER=cts $(SLICE_SHIFT_OPENROAD) flow/sar_slice/shift_hold.tcl > $(SLICE_BUILD)/logs/4_2_shift_hold.log 2>&1 || \
		(tail -40 $(SLICE_BUILD)/logs/4_2_shift_hold.log; exit 1)

# routing, with the shift hold repair again after global routing
$(SLICE_BUILD)/5_0_grt.odb: $(SLICE_BUILD)/4_cts.odb flow/sar_slice/global_route.tcl flow/sar_slice/routing.tcl \
		$(SLICE_LATE_STAGES)
	$(SLICE_OPENROAD) flow/sar_slice/global_route.tcl > $(SLICE_BUILD)/logs/5_0_grt.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_0_grt.log; exit 1)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/5_0_grt.odb flow/sar_slice/shift_hold.tcl flow/sar_slice/routing.tcl \
		flow/sar_slice/trunk.tcl flow/sar_slice/partition_diodes.tcl constraints/sar_slice.shift.sdc \
		$(PORT_SHIFT_LIB_SLOW) $(PORT_SHIFT_LIB_FAST) $(SLICE_LATE_STAGES)
	SHIFT_AFTER=global_route $(SLICE_SHIFT_OPENROAD) flow/sar_slice/shift_hold.tcl > $(SLICE_BUILD)/logs/5_1_shift_hold.log 2>&1 || \
		(tail -40 $(SLICE_BUILD)/logs/5_1_shift_hold.log; exit 1)

# Detailed routing is most of the top's run time, so it takes twelve threads. The count is fixed because the router's
# result depends on it.
$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb flow/sar_slice/detail_route.tcl flow/sar_slice/routing.tcl \
		flow/sar_slice/detour.tcl flow/sar_slice/trunk.tcl $(SLICE_STAGES)
	$(SLICE_ENV) SLICE_THREADS=12 openroad -no_init -no_splash -exit -threads 12 flow/sar_slice/detail_route.tcl > $(SLICE_BUILD)/logs/5_2_route.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_2_route.log; exit 1)

# repair on extracted wires, and the routes of the nets it changes
$(SLICE_BUILD)/eco/slow.spef: $(SLICE_BUILD)/5_2_route.odb flow/sar_slice/extract.tcl $(SLICE_STAGES)
	EXTRACT_INPUT=5_2_route.odb EXTRACT_FOLDER=eco $(SLICE_OPENROAD) flow/sar_slice/extract.tcl \
		> $(SLICE_BUILD)/logs/5_3_extract.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_3_extract.log; exit 1)

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/eco/slow.spef flow/sar_slice/eco.tcl flow/sar_slice/routing.tcl \
		flow/sar_slice/detour.tcl $(SLICE_LATE_STAGES)
	$(SLICE_ENV) SLICE_THREADS=8 openroad -no_init -no_splash -exit -threads 8 flow/sar_slice/eco.tcl > $(SLICE_BUILD)/logs/5_3_eco.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_3_eco.log; exit 1)

# The scan_clk trunk's run back on TopMetal1, where the antenna rounds took it off
$(SLICE_BUILD)/5_3_trunk.odb: $(SLICE_BUILD)/5_3_eco.odb flow/sar_slice/trunk_route.tcl flow/sar_slice/trunk.tcl \
		flow/sar_slice/routing.tcl $(SLICE_STAGES)
	$(SLICE_ENV) SLICE_THREADS=12 openroad -no_init -no_splash -exit -threads 12 flow/sar_slice/trunk_route.tcl > $(SLICE_BUILD)/logs/5_3_trunk.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_3_trunk.log; exit 1)

# scan_clk padding on the extracted wires of the repaired top, in the shift mode
# The partition's clock report gives its registers' figures in both modes, by which the partitions' branches are placed.
PORT_CLOCK_FIGURES ?= build/sar_port/reports/clock_report.txt
SLICE_TRIM = $(SLICE_ENV) SLICE_SDC=constraints/sar_slice.shift.sdc PORT_LIB_SLOW=$(PORT_SHIFT_LIB_SLOW) \
	PORT_LIB_FAST=$(PORT_SHIFT_LIB_FAST) SLICE_PORT_CLOCKS=$(PORT_CLOCK_FIGURES) SLICE_THREADS=8 \
	openroad -no_init -no_splash -exit -threads 8 flow/sar_slice/scan_trim.tcl
SLICE_TRIM_INPUTS = flow/sar_slice/scan_trim.tcl flow/sar_slice/partition_diodes.tcl flow/sar_slice/routing.tcl constraints/sar_slice.shift.sdc \
	$(PORT_SHIFT_LIB_SLOW) $(PORT_SHIFT_LIB_FAST) $(PORT_CLOCK_FIGURES) $(SLICE_LATE_STAGES)
$(SLICE_BUILD)/trim/slow.spef: $(SLICE_BUILD)/5_3_trunk.odb flow/sar_slice/extract.tcl $(SLICE_STAGES)
	EXTRACT_INPUT=5_3_trunk.odb EXTRACT_FOLDER=trim $(SLICE_OPENROAD) flow/sar_slice/extract.tcl \
		> $(SLICE_BUILD)/logs/5_4_extract.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_4_extract.log; exit 1)

$(SLICE_BUILD)/5_4_trim.odb: $(SLICE_BUILD)/trim/slow.spef $(SLICE_TRIM_INPUTS)
	$(SLICE_TRIM) > $(SLICE_BUILD)/logs/5_4_trim.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/5_4_trim.log; exit 1)

# antennas left by the repairs and the nets that their reroutes took around the spine
$(SLICE_BUILD)/6_1_finish.odb: $(SLICE_BUILD)/5_4_trim.odb flow/sar_slice/finish.tcl flow/sar_slice/detour.tcl \
		flow/sar_slice/trunk.tcl flow/sar_slice/routing.tcl $(SLICE_STAGES)
	$(SLICE_ENV) SLICE_THREADS=8 openroad -no_init -no_splash -exit -threads 8 flow/sar_slice/finish.tcl \
		> $(SLICE_BUILD)/logs/6_1_finish.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_1_finish.log; exit 1)

# closing repair on the extracted wires of the finished top, fill and the final database
$(SLICE_BUILD)/close/slow.spef: $(SLICE_BUILD)/6_1_finish.odb flow/sar_slice/extract.tcl $(SLICE_STAGES)
	EXTRACT_INPUT=6_1_finish.odb EXTRACT_FOLDER=close $(SLICE_OPENROAD) flow/sar_slice/extract.tcl \
		> $(SLICE_BUILD)/logs/6_2_extract.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_2_extract.log; exit 1)

# The closing stage runs twice, each round on freshly extracted wires: the first round's repair is measured again by
# the second.
SLICE_CLOSE_INPUTS = flow/sar_slice/close.tcl flow/sar_slice/delay_cells.tcl flow/sar_slice/partition_diodes.tcl \
	flow/sar_slice/loaded_drivers.tcl flow/sar_slice/detour.tcl flow/sar_slice/trunk.tcl flow/sar_slice/routing.tcl \
	$(PORT_CLOCK_FIGURES) $(SLICE_LATE_STAGES)
SLICE_CLOSE = $(SLICE_ENV) SLICE_PORT_CLOCKS=$(PORT_CLOCK_FIGURES) SLICE_THREADS=4 openroad -no_init -no_splash -exit \
	-threads 4 flow/sar_slice/close.tcl
$(SLICE_BUILD)/6_2_close.odb: $(SLICE_BUILD)/close/slow.spef $(SLICE_CLOSE_INPUTS)
	CLOSE_ROUND=1 $(SLICE_CLOSE) > $(SLICE_BUILD)/logs/6_2_close.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_2_close.log; exit 1)

$(SLICE_BUILD)/close2/slow.spef: $(SLICE_BUILD)/6_2_close.odb flow/sar_slice/extract.tcl $(SLICE_STAGES)
	EXTRACT_INPUT=6_2_close.odb EXTRACT_FOLDER=close2 $(SLICE_OPENROAD) flow/sar_slice/extract.tcl \
		> $(SLICE_BUILD)/logs/6_3_extract.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_3_extract.log; exit 1)

$(SLICE_BUILD)/6_3_close.odb: $(SLICE_BUILD)/close2/slow.spef $(SLICE_CLOSE_INPUTS)
	CLOSE_ROUND=2 $(SLICE_CLOSE) > $(SLICE_BUILD)/logs/6_3_close.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_3_close.log; exit 1)

# The scan_clk chains placed again on the closed top's extracted wires, in the shift mode, with fill
$(SLICE_BUILD)/close3/slow.spef: $(SLICE_BUILD)/6_3_close.odb flow/sar_slice/extract.tcl $(SLICE_STAGES)
	EXTRACT_INPUT=6_3_close.odb EXTRACT_FOLDER=close3 $(SLICE_OPENROAD) flow/sar_slice/extract.tcl \
		> $(SLICE_BUILD)/logs/6_4_extract.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_4_extract.log; exit 1)

$(SLICE_BUILD)/6_final.def: $(SLICE_BUILD)/6_final.odb
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/close3/slow.spef $(SLICE_TRIM_INPUTS) flow/sar_slice/detour.tcl \
		flow/sar_slice/trunk.tcl flow/sar_slice/loaded_drivers.tcl
	SCAN_TRIM_FINAL=1 $(SLICE_TRIM) > $(SLICE_BUILD)/logs/6_4_trim.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_4_trim.log; exit 1)

# GDS, streamed by KLayout with the partitions' and the calendar SRAMs' layouts merged in. The technology file is a
# run-time copy of the platform's whose LEF paths count from the DEF's folder, since KLayout drops the vias of LEFs
# that it can't find.
SLICE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(SLICE_SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(abspath $(PORT_GDS))
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.odb $(PORT_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(SLICE_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) \
		$(SLICE_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(abspath $(PORT_LEF)) \
		--reference-dir $(SLICE_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=sar_slice -rd in_def=$(SLICE_BUILD)/6_final.def -rd in_files="$(SLICE_GDS_CELLS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/6_gds.log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/6_gds.log; exit 1)

# floorplan check
# The placed database must pass, and the damaged copy in tests/cases must fail.
check-floorplan-slice: $(SLICE_BUILD)/3_place.odb
	FLOORPLAN_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	! FLOORPLAN_DB=$< FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_bad.log 2>&1
	FLOORPLAN_DB=$< FLOORPLAN_CASE=tests/cases/floorplan_slice_scan_bad.tcl openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_scan_bad.log 2>&1; test $$? -eq 1
	grep -q '^floorplan check: [0-9]* failed$$' $(SLICE_BUILD)/logs/check_floorplan_scan_bad.log

# clock report
# Insertion delay, skew and hold-buffer share of the top's own trees in both modes, with the partitions' clock pins
# listed apart. core_clk reaches the top's registers 5.1 ns after its port, and skew at the top is held to 0.8 ns. The
# placed database has no tree, and the report must refuse it.
SLICE_CLOCK_REPORT = REPORT_MODES="func constraints/sar_slice.func.sdc shift constraints/sar_slice.shift.sdc" \
	REPORT_LIBS="slow {$(STDCELL_SLOW_LIB) $(SLICE_SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PORT_LIB_SLOW)} fast {$(STDCELL_FAST_LIB) $(SLICE_SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PORT_LIB_FAST)}" REPORT_TARGETS="core_clk {4.95 5.10}" REPORT_SKEW=0.8 \
	REPORT_TREES="$(foreach tree,core_mux_port0 core_mux_port1 core_mux_port2 core_mux_port3 core_mux_north core_mux_middle core_mux_south axi_mux line_mux0 line_mux1 \
	line_mux2 line_mux3 rx_a_clock_mux rx_b_clock_mux,$(subst _mux,,$(subst _clock_mux,,$(subst core_mux_,,$(tree)))) u_clocking/u_$(tree)/u_cell/X)"
.PHONY: clock-report-slice
clock-report-slice: $(SLICE_BUILD)/6_final.odb scripts/clock_report.tcl
	! $(SLICE_CLOCK_REPORT) REPORT_DB=$(SLICE_BUILD)/3_place.odb REPORT_OUT=$(SLICE_BUILD)/reports/clock_report_placed.txt \
		openroad -no_init -exit scripts/clock_report.tcl > $(SLICE_BUILD)/logs/clock_report_placed.log 2>&1
	grep -q 'no clock tree' $(SLICE_BUILD)/reports/clock_report_placed.txt
	$(SLICE_CLOCK_REPORT) REPORT_DB=$< REPORT_OUT=$(SLICE_BUILD)/reports/clock_report.txt \
		openroad -no_init -exit scripts/clock_report.tcl

# power feeds
# The [power] table of the sign-off configuration is read again from the grid
# whenever the outline changes.
.PHONY: power-sources-slice
power-sources-slice: $(SLICE_BUILD)/2_3_pdn.odb flow/sar_slice/power_sources.tcl
	POWER_DB=$< POWER_OUT=$(SLICE_BUILD)/power_sources.toml openroad -no_init -no_splash -exit \
		flow/sar_slice/power_sources.tcl > $(SLICE_BUILD)/logs/power_sources.log 2>&1 || \
		(tail -20 $(SLICE_BUILD)/logs/power_sources.log; exit 1)
	sed -i '/^# Power feeds$$/,$$d' signoff/sar_slice.toml
	cat $(SLICE_BUILD)/power_sources.toml >> signoff/sar_slice.toml
