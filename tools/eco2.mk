# ECO 2: synthesis of the patched copy, the metal-only change on release 1.3's final database, and
# the equivalence of its netlist with the patched RTL

# synthesis, as for ECO 1, from the copy's folder
ECO2_SYNTH_DIR := $(abspath $(ECO2_DIR)/synth)
ECO2_SYNTH_RUN := $(ECO2_SYNTH_DIR)/run
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/mle.v

$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SRC)/design.json FORCE
	$(call content_stamp,$(addprefix $(ECO2_SRC)/,$(RTL_SOURCES)) $(wildcard $(ECO2_SRC)/rtl/*.vh) \
	  tools/synth.tcl constraints/flow.sdc $(SS_LIBS),gatesyn --version)

$(ECO2_SYNTH_RUN)/mle.v: $(ECO2_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO2_SYNTH_RUN)
	mkdir -p $(ECO2_SYNTH_RUN)
	mkdir -p $(ECO2_SRC)/tools
	cp tools/synth.tcl $(ECO2_SRC)/tools/
	cd $(ECO2_SRC) && gatesyn --run-record $(ECO2_SYNTH_RUN)/run.json tools/synth.tcl $(ECO2_SYNTH_RUN) $(THREADS) \
	  > $(ECO2_SYNTH_RUN)/synth.log 2>&1 || { tail -n 20 $(ECO2_SYNTH_RUN)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(ECO2_SYNTH_RUN)/synth.log
	cat $(ECO2_SYNTH_RUN)/summary.txt

$(ECO2_NETLIST): $(ECO2_SYNTH_RUN)/mle.v
	cmp -s $< $@ || cp $< $@

# the metal-only change runs in the flow's environment as a variant of its own, on a copy of the
# start's final database; the flow's final stage and GDS merge follow as for ECO 1
ECO2_PNR_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco2
ECO2_RESULTS = $(PNR_WORK)/results/asap7/mle/eco2
ECO2_LOGS = $(PNR_WORK)/logs/asap7/mle/eco2
ECO2_REPORTS = $(PNR_WORK)/reports/asap7/mle/eco2

$(PNR_STAMPS)/eco2.sha: $(ECO2_START).odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(ECO2_START),.odb .sdc) eco2/layout.tcl eco2/changes.tcl $(PNR_FLOW)/global_route.tcl, \
	  echo route $(PNR_ROUTE_ARGS))

$(ECO2_RESULTS)/5_route.odb: $(PNR_STAMPS)/eco2.sha
	rm -f $(ECO2_RESULTS)/5_* $(ECO2_LOGS)/5_* $(ECO2_REPORTS)/5_* $(ECO2_REPORTS)/eco2*
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO2_START).odb $(ECO2_RESULTS)/5_eco2_start.odb
	cp $(ECO2_START).sdc $(ECO2_RESULTS)/5_eco2_start.sdc
	ECO2_CHANGES=$(abspath eco2/changes.tcl) ECO2_REPORT=$(ECO2_REPORTS)/eco2.rpt ECO2_REPORT_DIR=$(ECO2_REPORTS) \
	  $(ECO2_PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/eco2/layout.tcl RUN_LOG_NAME_STEM=5_eco2 > /dev/null \
	  || { tail -n 30 $(ECO2_LOGS)/5_eco2.log; exit 1; }
	cat $(ECO2_REPORTS)/eco2.rpt

$(PNR_STAMPS)/eco2_finish.sha: $(ECO2_RESULTS)/5_route.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(ECO2_RESULTS)/5_route,.odb .sdc) $(PNR_HOOKS_FINISH),klayout -v)

$(ECO2_RESULTS)/6_final.odb: $(PNR_STAMPS)/eco2_finish.sha
	status=0; $(ECO2_PNR_MAKE) do-finish || status=$$?; \
	  if [ -f $(ECO2_RESULTS)/6_final.def ]; then $(ECO2_PNR_MAKE) do-gds || status=1; fi; \
	  exit $$status

$(ECO2_RESULTS)/6_final.odb.v: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_PNR_MAKE) $(notdir $@)

# checks of the new layout, with release 1.0's scripts, as for release 1.3
.PHONY: eco2-check eco2-slice-check eco2-equiv
eco2-check: $(ECO2_RESULTS)/6_final.odb
	CHECK_DB=$< CHECK_NETLIST=$(PNR_RESULTS)/1_2_yosys.v MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 CHECK_SPARE_PREFIX=spare_ \
	  $(PNR_RUN) scripts/check_routed.tcl > $(ECO2_REPORTS)/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(ECO2_REPORTS)/check_floorplan.rpt; exit $$status

eco2-slice-check: $(ECO2_RESULTS)/5_route.odb
	SLICE_DB=$< SLICE_SITES=$(SPARE_SLICE_SITES) \
	  $(PNR_RUN) $(PNR_FLOW)/slice_check.tcl > $(ECO2_REPORTS)/slice_check.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(ECO2_REPORTS)/slice_check.rpt; exit $$status

# equivalence of the new netlist with the twice-patched RTL, by ECO 1's rules
ECO2_EQ_DIR := $(ECO2_DIR)/equiv
ECO2_EQ_NETLIST ?= $(ECO2_RESULTS)/6_final.odb.v

$(ECO2_EQ_DIR)/rtl.yaml: $(ECO2_NETLIST) $(ECO2_EQ_NETLIST) scripts/remove_ports.py scripts/fold_clock_gates.py FORCE
	rm -rf $(ECO2_EQ_DIR)
	mkdir -p $(ECO2_EQ_DIR)/in
	gatesyn ref --top mle $(addprefix --lib ,$(SS_LIBS)) -I $(ECO2_SRC)/rtl \
	  --remove-port scan_out --findings $(ECO2_EQ_DIR)/in/ref.found -o $(ECO2_EQ_DIR)/in/ref.v $(ECO2_RTL_SOURCES) \
	  > $(ECO2_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO2_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top mle --port scan_out $(ECO2_EQ_NETLIST) $(ECO2_EQ_DIR)/in/netlist.v
	$(PYTHON) scripts/fold_clock_gates.py --top mle $(ECO2_EQ_DIR)/in/netlist.v $(ECO2_EQ_DIR)/in/merged.v
	cp -r $(ECO2_SYNTH_RUN)/stages $(ECO2_EQ_DIR)/in/stages
	{ echo "input_paths: ['in/merged.v', 'in/netlist.v']"; \
	  $(call eq_common,clones); \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	} > $(ECO2_EQ_DIR)/clones.yaml
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/merged.v', 'in/ref.v.boxes']"; \
	  $(call eq_common,rtl); \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, axil_rst_n: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	} > $@

eco2-equiv: $(ECO2_EQ_DIR)/rtl.yaml
	@echo "eqcheck: $(ECO2_EQ_NETLIST) against the patched RTL"
	cd "$$(realpath $(ECO2_EQ_DIR))"; status=0; \
	  for job in clones rtl; do \
	    start=$$SECONDS; code=0; \
	    eqcheck --config $$job.yaml > $$job.run.log 2>&1 || code=$$?; \
	    echo "$$job, $$((SECONDS - start)) s: $$(grep -h 'Verdict' $$job.run.log || tail -n 20 $$job.run.log)"; \
	    if [ $$status -eq 0 ]; then status=$$code; fi; \
	  done; \
	  exit $$status
