# ECO 1: synthesis of the patched copy, the layout ECO on release 1.0's final database, and the
# equivalence of its netlist with the patched RTL

# synthesis, with release 1.0's script run from the copy's folder, where it finds the copy's
# design file and constraints
ECO1_SYNTH_DIR := $(abspath $(ECO1_DIR)/synth)
ECO1_SYNTH_RUN := $(ECO1_SYNTH_DIR)/run
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/mle.v

# the run is repeated only when the content of the copy's RTL, the script, the constraints, the
# libraries or the tool's version changes, and never for a change of the bench alone
$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SRC)/design.json FORCE
	$(call content_stamp,$(addprefix $(ECO1_SRC)/,$(RTL_SOURCES)) $(wildcard $(ECO1_SRC)/rtl/*.vh) \
	  tools/synth.tcl constraints/flow.sdc $(SS_LIBS),gatesyn --version)

$(ECO1_SYNTH_RUN)/mle.v: $(ECO1_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO1_SYNTH_RUN)
	mkdir -p $(ECO1_SYNTH_RUN)
	mkdir -p $(ECO1_SRC)/tools
	cp tools/synth.tcl $(ECO1_SRC)/tools/
	cd $(ECO1_SRC) && gatesyn --run-record $(ECO1_SYNTH_RUN)/run.json tools/synth.tcl $(ECO1_SYNTH_RUN) $(THREADS) \
	  > $(ECO1_SYNTH_RUN)/synth.log 2>&1 || { tail -n 20 $(ECO1_SYNTH_RUN)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(ECO1_SYNTH_RUN)/synth.log
	cat $(ECO1_SYNTH_RUN)/summary.txt

$(ECO1_NETLIST): $(ECO1_SYNTH_RUN)/mle.v
	cmp -s $< $@ || cp $< $@

# the layout ECO runs in the flow's environment as a variant of its own, on a copy of release
# 1.0's final database, and writes the variant's routed database; the flow's final stage and
# GDS merge follow as for release 1.0
ECO1_PNR_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco1
ECO1_RESULTS = $(PNR_WORK)/results/asap7/mle/eco1
ECO1_LOGS = $(PNR_WORK)/logs/asap7/mle/eco1
ECO1_REPORTS = $(PNR_WORK)/reports/asap7/mle/eco1

$(PNR_STAMPS)/eco1.sha: $(PNR_RESULTS)/6_final.odb $(ECO1_PLAN)/cones.tcl $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/6_final,.odb .sdc) $(ECO1_PLAN)/cones.tcl eco/layout.tcl \
	  $(PNR_FLOW)/route_eco.tcl $(PNR_FLOW)/global_route.tcl,echo route $(PNR_ROUTE_ARGS))

$(ECO1_RESULTS)/5_route.odb: $(PNR_STAMPS)/eco1.sha
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_LOGS)/5_* $(ECO1_REPORTS)/5_* $(ECO1_REPORTS)/eco1.rpt
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(PNR_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco_start.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco_start.sdc
	ECO_CONES=$(abspath $(ECO1_PLAN)/cones.tcl) ECO_PREFIX=eco1_ ECO_REPORT=$(ECO1_REPORTS)/eco1.rpt \
	  $(ECO1_PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	  || { tail -n 30 $(ECO1_LOGS)/5_eco.log; exit 1; }
	grep -E '^eco:' $(ECO1_LOGS)/5_eco.log
	grep -v '^  removed' $(ECO1_REPORTS)/eco1.rpt

$(PNR_STAMPS)/eco1_finish.sha: $(ECO1_RESULTS)/5_route.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(ECO1_RESULTS)/5_route,.odb .sdc) $(PNR_HOOKS_FINISH),klayout -v)

$(ECO1_RESULTS)/6_final.odb: $(PNR_STAMPS)/eco1_finish.sha
	status=0; $(ECO1_PNR_MAKE) do-finish || status=$$?; \
	  if [ -f $(ECO1_RESULTS)/6_final.def ]; then $(ECO1_PNR_MAKE) do-gds || status=1; fi; \
	  exit $$status

$(ECO1_RESULTS)/6_final.odb.v: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_PNR_MAKE) $(notdir $@)

# checks of the ECO's layout, with release 1.0's scripts; the floorplan check reads the routed
# database through a wrapper, and the slice check holds the start cells of the slices to the
# sites that release 1.0's placement gave them
.PHONY: eco1-check eco1-slice-check
eco1-check: $(ECO1_RESULTS)/6_final.odb
	CHECK_DB=$< CHECK_NETLIST=$(PNR_RESULTS)/1_2_yosys.v MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) scripts/check_routed.tcl > $(ECO1_REPORTS)/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(ECO1_REPORTS)/check_floorplan.rpt; exit $$status

eco1-slice-check: $(ECO1_RESULTS)/5_route.odb
	SLICE_DB=$< SLICE_SITES=$(PNR_RESULTS)/slice_sites.tsv \
	  $(PNR_RUN) $(PNR_FLOW)/slice_check.tcl > $(ECO1_REPORTS)/slice_check.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(ECO1_REPORTS)/slice_check.rpt; exit $$status

# equivalence of the ECO's last netlist with the patched RTL, as for release 1.0
ECO1_EQ_DIR := $(ECO1_DIR)/equiv
ECO1_EQ_NETLIST ?= $(ECO1_RESULTS)/6_final.odb.v
ECO1_RTL_SOURCES = $(addprefix $(ECO1_SRC)/,$(RTL_SOURCES))

$(ECO1_EQ_DIR)/rtl.yaml: $(ECO1_NETLIST) $(ECO1_EQ_NETLIST) scripts/remove_ports.py scripts/fold_clock_gates.py FORCE
	rm -rf $(ECO1_EQ_DIR)
	mkdir -p $(ECO1_EQ_DIR)/in
	gatesyn ref --top mle $(addprefix --lib ,$(SS_LIBS)) -I $(ECO1_SRC)/rtl \
	  --remove-port scan_out --findings $(ECO1_EQ_DIR)/in/ref.found -o $(ECO1_EQ_DIR)/in/ref.v $(ECO1_RTL_SOURCES) \
	  > $(ECO1_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO1_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top mle --port scan_out $(ECO1_EQ_NETLIST) $(ECO1_EQ_DIR)/in/netlist.v
	$(PYTHON) scripts/fold_clock_gates.py --top mle $(ECO1_EQ_DIR)/in/netlist.v $(ECO1_EQ_DIR)/in/merged.v
	cp -r $(ECO1_SYNTH_RUN)/stages $(ECO1_EQ_DIR)/in/stages
	{ echo "input_paths: ['in/merged.v', 'in/netlist.v']"; \
	  $(call eq_common,clones); \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	} > $(ECO1_EQ_DIR)/clones.yaml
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

.PHONY: eco1-equiv
eco1-equiv: $(ECO1_EQ_DIR)/rtl.yaml
	@echo "eqcheck: $(ECO1_EQ_NETLIST) against the patched RTL"
	cd "$$(realpath $(ECO1_EQ_DIR))"; status=0; \
	  for job in clones rtl; do \
	    start=$$SECONDS; code=0; \
	    eqcheck --config $$job.yaml > $$job.run.log 2>&1 || code=$$?; \
	    echo "$$job, $$((SECONDS - start)) s: $$(grep -h 'Verdict' $$job.run.log || tail -n 20 $$job.run.log)"; \
	    if [ $$status -eq 0 ]; then status=$$code; fi; \
	  done; \
	  exit $$status
