# spare cells: the layout stage on a final database, run in the flow's environment as a variant of
# its own, then the flow's final stage and GDS merge as for ECO 1

SPARE_PNR_MAKE = $(PNR_MAKE) FLOW_VARIANT=spare
SPARE_RESULTS = $(PNR_WORK)/results/asap7/mle/spare
SPARE_LOGS = $(PNR_WORK)/logs/asap7/mle/spare
SPARE_REPORTS = $(PNR_WORK)/reports/asap7/mle/spare

$(PNR_STAMPS)/spare.sha: $(SPARE_START).odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(SPARE_START),.odb .sdc) $(SPARE_INPUTS) spare/layout.tcl $(PNR_FLOW)/global_route.tcl, \
	  echo route $(PNR_ROUTE_ARGS); $(PYTHON) --version)

$(SPARE_RESULTS)/5_route.odb: $(PNR_STAMPS)/spare.sha
	rm -f $(SPARE_RESULTS)/5_* $(SPARE_LOGS)/5_* $(SPARE_REPORTS)/5_*
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	cp $(SPARE_START).odb $(SPARE_RESULTS)/5_spare_start.odb
	cp $(SPARE_START).sdc $(SPARE_RESULTS)/5_spare_start.sdc
	SPARE_PLAN=$(abspath spare/plan.toml) SPARE_REGISTERS=$(abspath spare/eco1_registers.txt) \
	  SPARE_SLICE_SITES=$(abspath $(SPARE_SLICE_SITES)) SPARE_CONGESTION=$(abspath $(SPARE_CONGESTION)) \
	  SPARE_PLANNER=$(abspath scripts/spare_plan.py) PYTHON=$(PYTHON) \
	  SPARE_REPORT=$(SPARE_REPORTS)/spare.rpt \
	  $(SPARE_PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/spare/layout.tcl RUN_LOG_NAME_STEM=5_spare > /dev/null \
	  || { tail -n 30 $(SPARE_LOGS)/5_spare.log; exit 1; }
	grep -E '^(spare|no group|the |  spare_)' $(SPARE_LOGS)/5_spare.log
	cat $(SPARE_REPORTS)/spare.rpt

$(PNR_STAMPS)/spare_finish.sha: $(SPARE_RESULTS)/5_route.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(SPARE_RESULTS)/5_route,.odb .sdc) $(PNR_HOOKS_FINISH),klayout -v)

$(SPARE_RESULTS)/6_final.odb: $(PNR_STAMPS)/spare_finish.sha
	status=0; $(SPARE_PNR_MAKE) do-finish || status=$$?; \
	  if [ -f $(SPARE_RESULTS)/6_final.def ]; then $(SPARE_PNR_MAKE) do-gds || status=1; fi; \
	  exit $$status

$(SPARE_RESULTS)/6_final.odb.v: $(SPARE_RESULTS)/6_final.odb
	$(SPARE_PNR_MAKE) $(notdir $@)

# checks of the new layout, with release 1.0's scripts: the floorplan check on the routed database,
# and the slice check against the sites of release 1.0's placement
.PHONY: spare-check spare-slice-check
spare-check: $(SPARE_RESULTS)/6_final.odb
	CHECK_DB=$< CHECK_NETLIST=$(PNR_RESULTS)/1_2_yosys.v MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 CHECK_SPARE_PREFIX=spare_ \
	  $(PNR_RUN) scripts/check_routed.tcl > $(SPARE_REPORTS)/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(SPARE_REPORTS)/check_floorplan.rpt; exit $$status

spare-slice-check: $(SPARE_RESULTS)/5_route.odb
	SLICE_DB=$< SLICE_SITES=$(SPARE_SLICE_SITES) \
	  $(PNR_RUN) $(PNR_FLOW)/slice_check.tcl > $(SPARE_REPORTS)/slice_check.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(SPARE_REPORTS)/slice_check.rpt; exit $$status

# equivalence of the new netlist with the patched RTL, by ECO 1's rules in a folder of its own
.PHONY: spare-equiv
spare-equiv:
	$(MAKE) --no-print-directory eco1-equiv ECO1_EQ_NETLIST=$(SPARE_RESULTS)/6_final.odb.v ECO1_EQ_DIR=$(SPARE_DIR)/equiv

# metal-only trial on a copy of the spare cells' final database, in a variant of its own. Each group
# is chained and one spare flop clocked, then the changes are routed and timed. The rule is run on
# demand and builds nothing upstream
SPARE_TRIAL_RESULTS = $(PNR_WORK)/results/asap7/mle/spare_trial
SPARE_TRIAL_LOGS = $(PNR_WORK)/logs/asap7/mle/spare_trial
SPARE_TRIAL_REPORTS = $(PNR_WORK)/reports/asap7/mle/spare_trial

.PHONY: spare-trial
spare-trial:
	rm -rf $(SPARE_TRIAL_RESULTS) $(SPARE_TRIAL_LOGS) $(SPARE_TRIAL_REPORTS) $(PNR_WORK)/objects/asap7/mle/spare_trial
	mkdir -p $(SPARE_TRIAL_RESULTS) $(SPARE_TRIAL_REPORTS)
	cp $(SPARE_RESULTS)/6_final.odb $(SPARE_TRIAL_RESULTS)/5_trial_start.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(SPARE_TRIAL_RESULTS)/5_trial_start.sdc
	TRIAL_FLOPS="spare_g14_sdfh_1 spare_g14_sdfh_2" TRIAL_CLOCK=clk TRIAL_REPORT=$(SPARE_TRIAL_REPORTS)/trial.rpt \
	  $(PNR_MAKE) FLOW_VARIANT=spare_trial run RUN_SCRIPT=$(CURDIR)/spare/trial.tcl RUN_LOG_NAME_STEM=5_trial > /dev/null \
	  || { tail -n 30 $(SPARE_TRIAL_LOGS)/5_trial.log; exit 1; }
	grep '^trial:' $(SPARE_TRIAL_LOGS)/5_trial.log
