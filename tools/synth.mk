SYNTH_DIR := $(abspath $(BUILD)/synth)
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/mle.v
SYNTH_SDC := $(SYNTH_DIR)/mle.sdc
SYNTH_INPUTS := design.json $(RTL_SOURCES) $(RTL_HEADERS) tools/synth.tcl constraints/flow.sdc $(SS_LIBS)

# synthesis
# a run writes its folder whole; the netlist and SDC beside it are replaced only where their
# content changed, so that the layout does not restart on an edit that synthesis undoes
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),gatesyn --version)

$(SYNTH_RUN)/mle.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	gatesyn --run-record $(SYNTH_RUN)/run.json tools/synth.tcl $(SYNTH_RUN) $(THREADS) \
	  > $(SYNTH_RUN)/synth.log 2>&1 || { tail -n 20 $(SYNTH_RUN)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|PROOF-001' $(SYNTH_RUN)/synth.log
	cat $(SYNTH_RUN)/summary.txt

$(SYNTH_NETLIST): $(SYNTH_RUN)/mle.v
	cmp -s $< $@ || cp $< $@

$(SYNTH_SDC): $(SYNTH_RUN)/mle.v
	cmp -s $(SYNTH_RUN)/mle.sdc $@ || cp $(SYNTH_RUN)/mle.sdc $@

# equivalence of the last netlist of the flow with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with the inputs one level down. The scan outputs, which the RTL ties low, are taken off
# both sides, and scan_en and test_mode are held low
# with the clock gates that the clock tree clones, the search finds no relation between the
# registers. The RTL is therefore proved against a copy with the clones merged back (rtl.yaml),
# and the copy against the netlist register by register (clones.yaml). Both must pass
EQ_DIR := $(BUILD)/equiv
EQ_NETLIST ?= $(or $(FLOW_NETLIST),$(SYNTH_NETLIST))
EQ_CLOCKS := clk axil_clk
EQ_BUDGET_S ?= 600
EQ_THREADS ?= 4
comma := ,
space := $() $()
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# keys of both jobs; $(1) is the job's name
define eq_common
  echo "verilog_design1_top: 'mle'"; \
  echo "verilog_design2_top: 'mle'"; \
  echo "liberty_files: [$(call quoted,$(abspath $(SS_LIBS)))]"; \
  echo "clock: [$(call quoted,$(EQ_CLOCKS))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(EQ_THREADS)"; \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
  echo "report_json: '$(1).json'"; \
  echo "log_file: '$(1).log'"
endef

# both resets are held for 16 ticks, the shortest rst_n that the design accepts
.SECONDEXPANSION:
$(EQ_DIR)/rtl.yaml: $(SYNTH_NETLIST) $$(EQ_NETLIST) scripts/remove_ports.py scripts/fold_clock_gates.py FORCE
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mle $(addprefix --lib ,$(SS_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top mle --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	$(PYTHON) scripts/fold_clock_gates.py --top mle $(EQ_DIR)/in/netlist.v $(EQ_DIR)/in/merged.v
	cp -r $(SYNTH_RUN)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths: ['in/merged.v', 'in/netlist.v']"; \
	  $(call eq_common,clones); \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	} > $(EQ_DIR)/clones.yaml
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

equiv: $(EQ_DIR)/rtl.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	cd "$$(realpath $(EQ_DIR))"; status=0; \
	  for job in clones rtl; do \
	    start=$$SECONDS; code=0; \
	    eqcheck --config $$job.yaml > $$job.run.log 2>&1 || code=$$?; \
	    echo "$$job, $$((SECONDS - start)) s: $$(grep -h 'Verdict' $$job.run.log || tail -n 20 $$job.run.log)"; \
	    if [ $$status -eq 0 ]; then status=$$code; fi; \
	  done; \
	  exit $$status
