# speed grade 1.5 GHz: synthesis of the grade's copy at its clock, the whole layout in a work
# folder of its own, and the equivalence of its netlist with the patched RTL

# synthesis, with release 1.0's script run from the copy's folder, where it finds the copy's
# design file and the grade's constraints
FAST_SYNTH_DIR := $(abspath $(FAST_DIR)/synth)
FAST_SYNTH_RUN := $(FAST_SYNTH_DIR)/run
FAST_NETLIST := $(FAST_SYNTH_DIR)/mle.v

$(FAST_SYNTH_DIR)/inputs.sha: $(FAST_SRC)/design.json FORCE
	$(call content_stamp,$(addprefix $(FAST_SRC)/,$(RTL_SOURCES)) $(wildcard $(FAST_SRC)/rtl/*.vh) \
	  tools/synth.tcl $(FAST_SDC_DIR)/flow.sdc $(SS_LIBS),gatesyn --version)

$(FAST_SYNTH_RUN)/mle.v: $(FAST_SYNTH_DIR)/inputs.sha
	rm -rf $(FAST_SYNTH_RUN)
	mkdir -p $(FAST_SYNTH_RUN)
	mkdir -p $(FAST_SRC)/tools
	cp tools/synth.tcl $(FAST_SRC)/tools/
	cd $(FAST_SRC) && gatesyn --run-record $(FAST_SYNTH_RUN)/run.json tools/synth.tcl $(FAST_SYNTH_RUN) $(THREADS) \
	  > $(FAST_SYNTH_RUN)/synth.log 2>&1 || { tail -n 20 $(FAST_SYNTH_RUN)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(FAST_SYNTH_RUN)/synth.log
	cat $(FAST_SYNTH_RUN)/summary.txt

$(FAST_NETLIST): $(FAST_SYNTH_RUN)/mle.v
	cmp -s $< $@ || cp $< $@

# layout: release 1.0's stage rules, run by a second make on the grade's netlist, constraints and
# settings, with the work folder, databases and stamps under build/fast/pnr. flow/fast.mk
# includes flow/config.mk and changes only what the grade needs; its own hooks are stamped with
# the stage that reads them
FAST_PNR_WORK := $(abspath $(FAST_DIR)/pnr)
FAST_RESULTS := $(FAST_PNR_WORK)/results/asap7/mle/base
FAST_LOGS := $(FAST_PNR_WORK)/logs/asap7/mle/base
FAST_REPORTS := $(FAST_PNR_WORK)/reports/asap7/mle/base
FAST_FLOW_CONFIG := $(PNR_FLOW)/fast.mk
FAST_HOOKS_FLOORPLAN := $(CURDIR)/tools/fast_floorplan.tcl
FAST_HOOKS_PLACE :=
FAST_HOOKS_CTS :=
FAST_HOOKS_GRT :=
FAST_HOOKS_ROUTE := $(CURDIR)/tools/fast_route_eco.tcl
FAST_HOOKS_FINISH :=
FAST_PNR = $(MAKE) --no-print-directory FAST_STAGE_MAKE=1 PNR_WORK=$(FAST_PNR_WORK) PNR_INPUT=$(FAST_NETLIST) PNR_SDC=$(FAST_SDC_DIR)/flow.sdc \
  PNR_CONFIG=$(FAST_FLOW_CONFIG) PNR_CONFIG_FILES="$(FAST_FLOW_CONFIG) $(PNR_CONFIG)" \
  PNR_EXTRA_HOOKS_FLOORPLAN="$(FAST_HOOKS_FLOORPLAN)" PNR_EXTRA_HOOKS_PLACE="$(FAST_HOOKS_PLACE)" \
  PNR_EXTRA_HOOKS_CTS="$(FAST_HOOKS_CTS)" PNR_EXTRA_HOOKS_GRT="$(FAST_HOOKS_GRT)" \
  PNR_EXTRA_HOOKS_ROUTE="$(FAST_HOOKS_ROUTE)" PNR_EXTRA_HOOKS_FINISH="$(FAST_HOOKS_FINISH)"

.PHONY: fast_floorplan fast_place fast_cts fast_grt fast_route fast_final fast-check fast-slice-check fast-equiv
fast_floorplan: $(FAST_NETLIST)
	$(FAST_PNR) pnr-floorplan

fast_place: $(FAST_NETLIST)
	$(FAST_PNR) pnr-place

fast_cts: $(FAST_NETLIST)
	$(FAST_PNR) pnr-cts

fast_grt: $(FAST_NETLIST)
	$(FAST_PNR) pnr-grt

fast_route: $(FAST_NETLIST)
	$(FAST_PNR) pnr-route

fast_final: $(FAST_NETLIST)
	$(FAST_PNR) pnr-finish

fast: fast_final $(FAST_DESIGN)

# the second make writes the netlist by release 1.0's rule, which takes the grade's folder there
ifndef FAST_STAGE_MAKE
$(FAST_RESULTS)/6_final.odb.v: $(FAST_RESULTS)/6_final.odb
	$(FAST_PNR) $@
endif

fast_picture: $(FAST_NETLIST)
	$(FAST_PNR) pnr-picture

# checks of the grade's layout, with release 1.0's scripts; the floorplan check reads the routed
# database through the wrapper, and the slice check holds the slices to the sites that the
# grade's own placement gave them
fast_layout_check: fast-check
fast_slice_check: fast-slice-check
fast_equiv: fast-equiv

fast-check: $(FAST_RESULTS)/6_final.odb
	CHECK_DB=$< CHECK_NETLIST=$(FAST_RESULTS)/1_2_yosys.v MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) scripts/check_routed.tcl > $(FAST_REPORTS)/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(FAST_REPORTS)/check_floorplan.rpt; exit $$status

fast-slice-check: $(FAST_RESULTS)/5_route.odb
	SLICE_DB=$< SLICE_SITES=$(FAST_RESULTS)/slice_sites.tsv \
	  $(PNR_RUN) $(PNR_FLOW)/slice_check.tcl > $(FAST_REPORTS)/slice_check.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(FAST_REPORTS)/slice_check.rpt; exit $$status

# equivalence of the grade's last netlist with the patched RTL, as for release 1.0
FAST_EQ_DIR := $(FAST_DIR)/equiv
FAST_EQ_NETLIST ?= $(FAST_RESULTS)/6_final.odb.v

$(FAST_EQ_DIR)/rtl.yaml: $(FAST_NETLIST) $(FAST_EQ_NETLIST) scripts/remove_ports.py scripts/fold_clock_gates.py FORCE
	rm -rf $(FAST_EQ_DIR)
	mkdir -p $(FAST_EQ_DIR)/in
	gatesyn ref --top mle $(addprefix --lib ,$(SS_LIBS)) -I $(FAST_SRC)/rtl \
	  --remove-port scan_out --findings $(FAST_EQ_DIR)/in/ref.found -o $(FAST_EQ_DIR)/in/ref.v $(FAST_RTL_SOURCES) \
	  > $(FAST_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(FAST_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top mle --port scan_out $(FAST_EQ_NETLIST) $(FAST_EQ_DIR)/in/netlist.v
	$(PYTHON) scripts/fold_clock_gates.py --top mle $(FAST_EQ_DIR)/in/netlist.v $(FAST_EQ_DIR)/in/merged.v
	cp -r $(FAST_SYNTH_RUN)/stages $(FAST_EQ_DIR)/in/stages
	{ echo "input_paths: ['in/merged.v', 'in/netlist.v']"; \
	  $(call eq_common,clones); \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	} > $(FAST_EQ_DIR)/clones.yaml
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

fast-equiv: $(FAST_EQ_DIR)/rtl.yaml
	@echo "eqcheck: $(FAST_EQ_NETLIST) against the patched RTL"
	cd "$$(realpath $(FAST_EQ_DIR))"; status=0; \
	  for job in clones rtl; do \
	    start=$$SECONDS; code=0; \
	    eqcheck --config $$job.yaml > $$job.run.log 2>&1 || code=$$?; \
	    echo "$$job, $$((SECONDS - start)) s: $$(grep -h 'Verdict' $$job.run.log || tail -n 20 $$job.run.log)"; \
	    if [ $$status -eq 0 ]; then status=$$code; fi; \
	  done; \
	  exit $$status

# setup misses of one of the grade's databases by class (runs/fast_1.rst): CLASS_STAGE is
# 3_place (placement parasitics, ideal clocks), 5_1_grt (global routes, the built tree) or
# 6_final (the final stage's extraction)
CLASS_STAGE ?= 6_final
CLASS_DIR = $(FAST_DIR)/classes
class_parasitics = $(if $(filter 3_place,$(1)),placement,$(if $(filter 5_1_grt,$(1)),global_routing,spef:$(FAST_RESULTS)/6_final.spef))

.PHONY: fast_classes
fast_classes:
	@mkdir -p $(CLASS_DIR)
	CLASS_LIBS="$(SS_LIBS)" CLASS_DB=$(FAST_RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=$(FAST_SDC_DIR)/func.sdc \
	  CLASS_TREE=$(if $(filter 3_place,$(CLASS_STAGE)),0,1) CLASS_PARASITICS=$(call class_parasitics,$(CLASS_STAGE)) \
	  CLASS_OUT=$(CLASS_DIR)/$(CLASS_STAGE).txt CLASS_FAILING=$(CLASS_DIR)/$(CLASS_STAGE).failing.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) GRT_SETTINGS=$(PNR_FLOW)/global_route.tcl \
	  $(PNR_RUN) tools/path_classes.tcl > $(CLASS_DIR)/$(CLASS_STAGE).log 2>&1 || { tail -n 20 $(CLASS_DIR)/$(CLASS_STAGE).log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(CLASS_DIR)/$(CLASS_STAGE).txt $(CLASS_DIR)/$(CLASS_STAGE).failing.tsv \
	  --title "$(CLASS_STAGE)" | tee $(CLASS_DIR)/$(CLASS_STAGE).summary.tsv
