# Reset crossings of the host interface on a netlist with skewed resets

.PHONY: reset-skew reset-skew-case

RESET_SKEW_SOURCES := scripts/reset_skew.sh scripts/reset_skew_delays.py tb/reset_crossing_tests.svh \
	tb/sar_slice_tests.svh tb/sar_slice_tb.sv tb/axi_host.sv rtl/slice/host_if.v rtl/slice/top_registers.v

# The RTL comes from the working tree, or from the commit or checkout named by RESET_SKEW_RTL
RESET_SKEW_RTL ?=

reset-skew: $(RESET_SKEW_SOURCES)
	scripts/reset_skew.sh build/reset_skew/tree $(RESET_SKEW_RTL)

# 6804831 is the last revision whose host_if reads core_active in the axi_clk
# domain and clears the request registers with rst_axi_n. Both sweeps must reject it.
reset-skew-case: $(RESET_SKEW_SOURCES)
	mkdir -p build/reset_skew
	RESET_SKEW_SEEDS=1 scripts/reset_skew.sh build/reset_skew/case 6804831 > build/reset_skew/case.log 2>&1; \
		status=$$?; cat build/reset_skew/case.log; test $$status -eq 1
	grep -Eq 'kind=[0-9]: SWEEP core_reset: .*(transfer_not_answered|response_without_transfer)' build/reset_skew/case.log
	grep -Eq 'target=[0-9]: SWEEP axi_reset: .*(torn_write|other_register_changed)' build/reset_skew/case.log
