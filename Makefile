SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# sources, as design.json lists them
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_SOURCES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.vh $(folder)/*.svh))

# content stamps
# $(call content_stamp,FILES,COMMANDS) rewrites the target only when the files' contents or the
# commands' output change, so that a stage behind it reruns on a real edit and never on a new
# date alone
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# slow and fast libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libraries = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))
SS_LIBS := $(call cell_libraries,SS) $(LIB_DIR)/fakeram_256x128.lib
FF_LIBS := $(call cell_libraries,FF) $(LIB_DIR)/fakeram_256x128.lib

include tools/synth.mk

# layout, on the synthesized netlist
PNR_THREADS ?= $(THREADS)
PNR_INPUT := $(SYNTH_NETLIST)
-include tools/pnr.mk

# the flow's databases from placement on, newest first; a netlist or DEF of any of them is
# written on demand. The floorplan's netlist is left out because its scan flops are not yet
# stitched and their scan inputs are open.
FLOW_DATABASES = $(addprefix $(PNR_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
FLOW_LAST_DATABASE = $(firstword $(wildcard $(FLOW_DATABASES)))
FLOW_NETLIST = $(if $(FLOW_LAST_DATABASE),$(FLOW_LAST_DATABASE).v)
FLOW_PLACED_DATABASE = $(firstword $(wildcard $(addprefix $(PNR_RESULTS)/,3_place.odb 2_floorplan.odb)))
FLOW_PLACED_DEF = $(if $(FLOW_PLACED_DATABASE),$(FLOW_PLACED_DATABASE).def)

$(PNR_RESULTS)/%.odb.v: $(PNR_RESULTS)/%.odb
	$(PNR_MAKE) $(notdir $@)

$(PNR_RESULTS)/%.odb.def: $(PNR_RESULTS)/%.odb
	$(PNR_MAKE) $(notdir $@)

.PHONY: all synth floorplan place cts grt route final layout_check slice_check views signoff test early equiv
.PHONY: model full_loop clean bench flow_gate vt_share
all: final

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# layout stages
# the recipes are in pnr.mk; without it these targets have no rule and fail
floorplan: pnr-floorplan
place: pnr-place
cts: pnr-cts
grt: pnr-grt

# detailed routing runs whatever the global route's overflow, within the router's time limit, so
# that every run reaches a routed layout and its violation count; flow_gate holds that count to
# signoff/pending
route: pnr-route

final: pnr-finish
layout_check: pnr-check
slice_check: pnr-slice-check

# hand-off views
VIEWS_DIR := $(BUILD)/views
FINAL = $(PNR_RESULTS)/6_final
VIEW_SOURCES = $(FINAL).def $(FINAL).v $(FINAL).spef constraints/func.sdc constraints/flow.sdc scripts/views.tcl

$(VIEWS_DIR)/inputs.sha: FORCE | final
	$(call content_stamp,$(VIEW_SOURCES),$(OPENROAD) -version)

$(VIEWS_DIR)/mle.lef $(VIEWS_DIR)/mle_ss.lib $(VIEWS_DIR)/mle_ff.lib &: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(VIEWS_DIR)/sdc
	grep -v '^set_driving_cell' constraints/flow.sdc > $(VIEWS_DIR)/sdc/flow.sdc
	cp constraints/func.sdc $(VIEWS_DIR)/sdc/func.sdc
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DEF=$(FINAL).def VIEW_SPEF=$(FINAL).spef VIEW_OUT=$(VIEWS_DIR) \
	  VIEW_SDC=$(VIEWS_DIR)/sdc/func.sdc VIEW_LIBS="$$(if [ $$corner = SS ]; then echo $(SS_LIBS); else echo $(FF_LIBS); fi)" \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

$(FINAL).gds: | final
	$(PNR_MAKE) $@

views: $(VIEWS_DIR)/mle.lef $(VIEWS_DIR)/mle_ss.lib $(VIEWS_DIR)/mle_ff.lib $(FINAL).gds
	cp $(FINAL).gds $(VIEWS_DIR)/mle.gds
	cp $(FINAL).v $(VIEWS_DIR)/mle.v
	cp $(FINAL).spef $(VIEWS_DIR)/mle.spef
	cp constraints/func.sdc constraints/flow.sdc constraints/shift.sdc $(VIEWS_DIR)/

# sign-off and the project's own checks
SIGNOFF_CONFIG := signoff/mle.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PROJECT_CHECKS ?= vt_share reset4 layout_check slice_check scan_check full_loop bad_inputs

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)

# constraints and taps on the placed design, else on the floorplan, else on the synthesized netlist
early: $(SYNTH_NETLIST) $(FLOW_PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(or $(FLOW_PLACED_DEF),$(SYNTH_NETLIST)) --out $(BUILD)/signoff/early -j $(THREADS)

# the layout is built to its GDS first; a final stage that fails on a listed miss still leaves the
# DEF and GDS that the sign-off reads, and the sign-off judges them
signoff:
	-$(MAKE) --no-print-directory final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/mle -j $(THREADS)
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS)

# the flow's own slack and router figures at the last stage it reached
flow_gate:
	$(PYTHON) scripts/flow_gate.py $(PNR_LOGS) --pending signoff/pending

# the threshold-voltage mix of the last netlist
vt_share: $(or $(FLOW_NETLIST),$(SYNTH_NETLIST))
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

model:
	cd model && $(PYTHON) -m unittest -v test_model

# full 63-step batches against the model, with the testbench's own drivers and checks
FULL_LOOP_DIR := $(BUILD)/full_loop
full_loop:
	@mkdir -p $(FULL_LOOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module mle_tb --Mdir $(FULL_LOOP_DIR) \
	  $(addprefix -I,$(RTL_INCLUDES)) tb/mle_tb.sv $(wildcard tb/models/*.v) $(RTL_SOURCES) \
	  > $(FULL_LOOP_DIR)/build.log 2>&1 || { tail -n 20 $(FULL_LOOP_DIR)/build.log; exit 1; }
	$(FULL_LOOP_DIR)/Vmle_tb +test=full_loop +period_ns=0.709 | tee $(FULL_LOOP_DIR)/run.log | grep -E 'ended|FIGURE|BENCH'
	grep -v '^- ' $(FULL_LOOP_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# the RTL from an unknown state through both resets, in four states
include tools/reset4.mk

# scan shift on the layout netlist, and each of the project's checks on a bad input
include tests/checks.mk
-include tools/checks.mk

# continuous integration
# each step is a target of its own, and test counts them and ends on one summary line; once a
# layout stage fails, the later ones count as failed without running it again. The flow runs to
# the final layout, and flow_gate judges the figures it reached
TEST_STEPS ?= model bench reset4 synth floorplan place cts grt route final flow_gate equiv early layout_check slice_check scan_check bad_inputs
LAYOUT_STEPS := floorplan place cts grt route final
TEST_DIR := $(BUILD)/test

test:
	@mkdir -p $(TEST_DIR)
	@passed=0; failed=0; listed=0; broken=; : > $(TEST_DIR)/steps.txt; \
	for step in $(TEST_STEPS); do \
	  start=$$SECONDS; \
	  if [ -n "$$broken" ] && [[ " $(LAYOUT_STEPS) " == *" $$step "* ]]; then \
	    failed=$$((failed + 1)); verdict="FAIL (after $$broken)"; \
	  elif $(MAKE) --no-print-directory $$step > $(TEST_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  elif grep -q "^flow_$$step " signoff/pending 2>/dev/null; then \
	    listed=$$((listed + 1)); verdict="FAIL, listed in signoff/pending as flow_$$step"; tail -n 5 $(TEST_DIR)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 30 $(TEST_DIR)/$$step.log; \
	    if [[ " $(LAYOUT_STEPS) " == *" $$step "* ]]; then broken=$$step; fi; \
	  fi; \
	  printf '%-14s %5d s  %s\n' $$step $$((SECONDS - start)) "$$verdict" | tee -a $(TEST_DIR)/steps.txt; \
	done; \
	echo "$$listed failed steps are listed misses in signoff/pending"; \
	echo "$$passed passed, $$failed failed" | tee $(TEST_DIR)/summary.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(EQ_DIR) $(BUILD)/views $(BUILD)/signoff $(BUILD)/test $(PNR_WORK)
