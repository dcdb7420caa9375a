# Frame alignment of plane_rx alone, at both FIFO depths

ALIGN_DIR := build/align
ALIGN_STREAMS := 0 1 2 3 4 5 6
ALIGN_SOURCES := tests/align_tb.sv rtl/slice/elastic_fifo.v rtl/common/header_code.v rtl/common/sync_2ff.v \
	rtl/common/clock_gate.v
ALIGN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: align align-case

# $(1) build folder, $(2) plane_rx source, $(3) streams
align_runs = failed=0; \
	for depth in 4 8; do \
		iverilog -g2012 -gno-specify -DALIGN_FIFO_DEPTH=$$depth -o $(1)/align_$$depth $(ALIGN_SOURCES) $(2) \
			$(ALIGN_CELLS)/sg13g2_stdcell.v $(ALIGN_CELLS)/sg13g2_udp.v > $(1)/build_$$depth.log 2>&1 || \
			{ tail -n 20 $(1)/build_$$depth.log; exit 1; }; \
		for stream in $(3); do \
			log=$(1)/depth$${depth}_stream$$stream.log; \
			timeout 600 vvp -n $(1)/align_$$depth +stream=$$stream > $$log 2>&1; \
			if [ $$? -eq 0 ] && grep -qx "ALIGN PASS stream $$stream" $$log && ! grep -q ERROR $$log; then \
				echo "PASS depth $$depth stream $$stream"; \
			else \
				echo "FAIL depth $$depth stream $$stream ($$log)"; grep -m 5 -e ERROR -e FAIL $$log; failed=1; \
			fi; \
		done; \
	done

align: $(ALIGN_SOURCES) rtl/slice/plane_rx.v
	rm -rf $(ALIGN_DIR)/tree && mkdir -p $(ALIGN_DIR)/tree
	@$(call align_runs,$(ALIGN_DIR)/tree,rtl/slice/plane_rx.v,$(ALIGN_STREAMS)); exit $$failed

# cf0e4b8 is the last plane_rx whose weak candidates a payload marker of another
# slot could confirm first. Streams 1 to 3 must reject it. 33ab82e is the last in
# which one parity error, as a false header proof, could confirm a data phase, and
# streams 5 and 6 must reject it.
align-case: $(ALIGN_SOURCES)
	rm -rf $(ALIGN_DIR)/case && mkdir -p $(ALIGN_DIR)/case
	git show cf0e4b8:rtl/slice/plane_rx.v > $(ALIGN_DIR)/case/plane_rx.v
	@$(call align_runs,$(ALIGN_DIR)/case,$(ALIGN_DIR)/case/plane_rx.v,1 2 3); test $$failed -eq 1 && \
		for log in $(foreach depth,4 8,$(foreach stream,1 2 3,$(ALIGN_DIR)/case/depth$(depth)_stream$(stream).log)); do \
			grep -q "^ALIGN FAIL" $$log || exit 1; \
		done
	rm -rf $(ALIGN_DIR)/case_proof && mkdir -p $(ALIGN_DIR)/case_proof
	git show 33ab82e:rtl/slice/plane_rx.v > $(ALIGN_DIR)/case_proof/plane_rx.v
	@$(call align_runs,$(ALIGN_DIR)/case_proof,$(ALIGN_DIR)/case_proof/plane_rx.v,5 6); test $$failed -eq 1 && \
		for log in $(foreach depth,4 8,$(foreach stream,5 6,$(ALIGN_DIR)/case_proof/depth$(depth)_stream$(stream).log)); do \
			grep -q "^ALIGN FAIL" $$log || exit 1; \
		done
