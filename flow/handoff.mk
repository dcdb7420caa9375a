# Hand-off of both routed levels for chip integration

HANDOFF ?= build/handoff
HANDOFF_PORT_DB ?= build/sar_port
HANDOFF_PORT_VIEWS ?= $(HANDOFF_PORT_DB)/views
HANDOFF_PORT_CLOCKS ?= $(HANDOFF_PORT_DB)/reports/clock_report.txt
SLICE_VIEWS ?= $(SLICE_BUILD)/views

# Run names for the manifests, such as port-final-9
HANDOFF_PORT_RUN ?=
HANDOFF_SLICE_RUN ?=

# Sign-off folders whose netlists and SPEF are taken when their report lists the level's database
HANDOFF_PORT_SIGNOFF ?= $(wildcard $(HANDOFF_PORT_DB)/signoff_*)
HANDOFF_SLICE_SIGNOFF ?= $(wildcard $(SLICE_BUILD)/signoff_*)

# Views of the routed top, one corner a session, with the partition's views as its macro. The database is no
# prerequisite, so that a hand-off never starts a rebuild of either level. A view older than its database is refused
# by the hand-off's own check.
.PHONY: abstract-slice handoff handoff-port handoff-slice handoff-check-case
abstract-slice: $(foreach corner,slow typ fast,$(SLICE_VIEWS)/sar_slice_$(corner).lib) $(SLICE_VIEWS)/sar_slice.lef
$(SLICE_VIEWS)/sar_slice.lef: $(SLICE_VIEWS)/sar_slice_slow.lib
$(SLICE_VIEWS)/sar_slice_%.lib: flow/sar_slice/abstract.tcl constraints/sar_slice.func.sdc
	mkdir -p $(SLICE_VIEWS)
	ABSTRACT_CORNER=$* SLICE_BUILD=$(SLICE_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) PORT_VIEWS=$(HANDOFF_PORT_VIEWS) \
		openroad -no_init -no_splash -threads 4 -exit flow/sar_slice/abstract.tcl > $(SLICE_VIEWS)/abstract_$*.log 2>&1 || \
		(tail -40 $(SLICE_VIEWS)/abstract_$*.log; exit 1)

HANDOFF_PORT_ENV = HANDOFF_OUT=$(HANDOFF)/sar_port HANDOFF_DB=$(HANDOFF_PORT_DB)/6_final.odb \
	HANDOFF_GDS=$(HANDOFF_PORT_DB)/6_final.gds HANDOFF_VIEWS=$(HANDOFF_PORT_VIEWS) \
	HANDOFF_CLOCKS=$(HANDOFF_PORT_CLOCKS) HANDOFF_SIGNOFF="$(HANDOFF_PORT_SIGNOFF)" \
	HANDOFF_RUN=$(HANDOFF_PORT_RUN)
HANDOFF_SLICE_ENV = HANDOFF_OUT=$(HANDOFF)/sar_slice HANDOFF_DB=$(SLICE_BUILD)/6_final.odb \
	HANDOFF_GDS=$(SLICE_BUILD)/6_final.gds HANDOFF_VIEWS=$(SLICE_VIEWS) \
	HANDOFF_CLOCKS=$(SLICE_BUILD)/reports/clock_report.txt HANDOFF_SIGNOFF="$(HANDOFF_SLICE_SIGNOFF)" \
	HANDOFF_RUN=$(HANDOFF_SLICE_RUN) HANDOFF_PARTITION_VIEWS=$(HANDOFF_PORT_VIEWS)

# Both levels are checked even when the first fails.
handoff: abstract-slice
	status=0; \
	$(HANDOFF_PORT_ENV) scripts/handoff.sh sar_port || status=1; \
	$(HANDOFF_SLICE_ENV) scripts/handoff.sh sar_slice || status=1; \
	exit $$status

handoff-port:
	$(HANDOFF_PORT_ENV) scripts/handoff.sh sar_port

handoff-slice: abstract-slice
	$(HANDOFF_SLICE_ENV) scripts/handoff.sh sar_slice

# The partition's views against a scratch copy of its database: one view removed must fail, and so must a database
# touched after its views.
HANDOFF_CASE ?= build/h_handoff/case
HANDOFF_CASE_ENV = HANDOFF_OUT=$(HANDOFF_CASE)/out HANDOFF_DB=$(HANDOFF_CASE)/6_final.odb \
	HANDOFF_GDS=$(HANDOFF_CASE)/6_final.gds HANDOFF_VIEWS=$(HANDOFF_CASE)/views \
	HANDOFF_CLOCKS=$(HANDOFF_CASE)/clock_report.txt HANDOFF_SIGNOFF=
handoff-check-case:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/views
	cp --preserve=timestamps $(HANDOFF_PORT_DB)/6_final.odb $(HANDOFF_CASE)/6_final.odb
	ln -s $(abspath $(HANDOFF_PORT_DB)/6_final.gds) $(HANDOFF_CASE)/6_final.gds
	ln -s $(abspath $(HANDOFF_PORT_CLOCKS)) $(HANDOFF_CASE)/clock_report.txt
	for view in $(abspath $(wildcard $(HANDOFF_PORT_VIEWS)/sar_port*.lef $(HANDOFF_PORT_VIEWS)/sar_port*.lib \
		$(HANDOFF_PORT_VIEWS)/sar_port_*.spef)); do ln -s $$view $(HANDOFF_CASE)/views/; done
	rm $(HANDOFF_CASE)/views/sar_port_shift_typ.lib
	$(HANDOFF_CASE_ENV) scripts/handoff.sh sar_port > $(HANDOFF_CASE)/missing.log 2>&1; test $$? -eq 1
	grep -q 'sar_port_shift_typ.lib is missing' $(HANDOFF_CASE)/missing.log
	! grep -q 'older than' $(HANDOFF_CASE)/missing.log
	ln -s $(abspath $(HANDOFF_PORT_VIEWS)/sar_port_shift_typ.lib) $(HANDOFF_CASE)/views/
	touch $(HANDOFF_CASE)/6_final.odb
	$(HANDOFF_CASE_ENV) scripts/handoff.sh sar_port > $(HANDOFF_CASE)/stale.log 2>&1; test $$? -eq 1
	grep -q 'sar_port.lef (.*) is older than its database' $(HANDOFF_CASE)/stale.log
	test ! -e $(HANDOFF_CASE)/out
