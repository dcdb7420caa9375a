# Testbench runs at FIFO_DEPTH 8

BENCH_DEPTH8_DIR := build/bench_depth8
BENCH_DEPTH8_TESTS := payload_marker cut_beat false_proof
BENCH_DEPTH8_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_DEPTH8_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-depth8

# The kit's SRAM and cell models are taken from the sign-off design check, so
# this build simulates the same models as the sign-off bench. Its verdict is
# not judged here. The bench's long test process takes many minutes to
# optimise, so the build is not optimised. A run passes as sign-off would
# pass it: BENCH PASS as the last line of its own output, and no BENCH FAIL,
# error or crash.
bench-depth8:
	rm -rf $(BENCH_DEPTH8_DIR)
	mkdir -p $(BENCH_DEPTH8_DIR)
	-signoff run signoff/sar_slice.toml --only design --out $(BENCH_DEPTH8_DIR)/signoff \
		> $(BENCH_DEPTH8_DIR)/signoff.log 2>&1
	test -f $(BENCH_DEPTH8_DIR)/signoff/design/models.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_FIFO_DEPTH=8 \
		--x-initial unique --x-assign unique --top-module sar_slice_tb -j 8 \
		--output-groups 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		--Mdir $(BENCH_DEPTH8_DIR)/obj -o bench -Itb -Irtl/common -Irtl/port -Irtl/slice -I. \
		$(BENCH_DEPTH8_DIR)/signoff/design/models.sv $(BENCH_DEPTH8_RTL) $(BENCH_DEPTH8_TB) \
		> $(BENCH_DEPTH8_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DEPTH8_DIR)/build.log; exit 1; }
	@failed=0; \
	for test in $(BENCH_DEPTH8_TESTS); do \
		log=$(BENCH_DEPTH8_DIR)/$$test.log; \
		timeout 300 $(BENCH_DEPTH8_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=7.142 > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			echo "PASS $$test ($$log)"; \
		else \
			echo "FAIL $$test ($$log, exit $$code)"; \
			grep -m 10 -e 'ERROR' -e '%Error' -e 'BENCH FAIL' $$log; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
