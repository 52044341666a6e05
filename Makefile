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
# date alone. The lines are marked + so that make -n and -q write the stamp as well and judge
# the stage behind it by content, not as always out of date
define content_stamp
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(1)); $(2); } > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

.PHONY: all synth floorplan place cts grt route final layout_check slice_check views layout_views signoff test early equiv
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
# The views are read from the final layout as it stands, which is never rebuilt from here, since
# make signoff builds it first. VIEW_LAYOUT may name another layout's results, and VIEW_SPEF_ss
# and VIEW_SPEF_ff parasitics to take in place of the extraction.
VIEWS_DIR ?= $(BUILD)/views
VIEW_RUN = $(VIEWS_DIR)/run
VIEW_LAYOUT ?= $(PNR_RESULTS)/6_final
# the constraints of the layout's grade
VIEW_SDC_DIR ?= constraints
VIEW_CORNERS := ss ff
VIEW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
VIEW_LIBS_ss := $(SS_LIBS)
# the kit has a second SIMPLE RVT library at FF, dated 250407; the flow and sign-off read the older one
VIEW_LIBS_ff := $(filter-out %_250407.lib.gz,$(FF_LIBS))
VIEW_SPEF_ss ?= $(VIEWS_DIR)/mle_ss.spef
VIEW_SPEF_ff ?= $(VIEWS_DIR)/mle_ff.spef
STA ?= sta
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# keep-out square and the mesh opening at its centre, in um, centred at (W/3, H/4) of the outline
VIEW_KEEPOUT := 40
VIEW_MESH_OPENING := 10.8

# read-back limits
# a driver without a load has no wire, so only loaded nets count against VIEW_UNANNOTATED
VIEW_UNANNOTATED ?= 0
# model against block, in ps at each port and check; the model is written by the router's timer,
# set to time gate inputs as OpenSTA does, and read back in OpenSTA, and the two agree within
# 1.3 ps at both corners on both releases' layouts
VIEW_TOLERANCE ?= 3
# the reset ports are bounded by set_max_delay from the port, with the clock latency ignored,
# which no clocked arc of a model can carry; they are shown but not held to the tolerance
VIEW_EXEMPT := rst_n axil_rst_n

# read-back commands, shared with the bad-input checks
view_gds_check = $(GDS_PYTHON) scripts/views_gds.py $(1) --layer-table $(PLATFORM_DIR)/KLayout/asap7.lyp --keep-out $(VIEW_KEEPOUT)
view_keepout = VIEW_KEEPOUT=$(VIEW_KEEPOUT) VIEW_MESH_OPENING=$(VIEW_MESH_OPENING)
view_lef_check = VIEW_LEFS="$(VIEW_LEFS)" VIEW_ABSTRACT=$(1) VIEW_DEF=$(VIEW_LAYOUT).def $(view_keepout) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/views_lef.tcl
view_spef_check = VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_NETLIST=$(2) VIEW_TOP=mle VIEW_SPEF=$(3) \
  VIEW_UNANNOTATED=$(VIEW_UNANNOTATED) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_spef.tcl
view_model = VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_LEFS="$(VIEW_LEFS)" VIEW_NETLIST=$(2) VIEW_SPEF=$(3) \
  VIEW_SDC=$(4) VIEW_MODEL=$(5) VIEW_SETTINGS=$(PNR_MODEL_SETTINGS) $(PNR_RUN) scripts/views_model.tcl
view_block_figures = VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_NETLIST=$(2) VIEW_SPEF=$(3) VIEW_SDC=$(4) VIEW_FIGURES=$(5) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_ports.tcl
view_model_figures = VIEW_MODEL=$(1) VIEW_SDC=$(2) VIEW_FIGURES=$(3) $(STA) -no_init -no_splash -exit scripts/views_ports.tcl
view_compare = $(PYTHON) scripts/views_compare.py $(1) $(2) --corner $(3) --tolerance $(VIEW_TOLERANCE) --exempt $(VIEW_EXEMPT)

# $(call view_step,LOG,COMMAND) runs a read-back into LOG and shows its report without the
# tools' own messages
view_step = status=0; $(2) > $(1) 2>&1 || status=$$?; \
  grep -Ev '^(\[(INFO|WARNING)|Warning|read |generated-by)' $(1) | tail -n 60 || true; exit $$status

# views of release 1.0's layout and of ECO 1's; layout_views builds one layout's, VIEW_LAYOUT's
views: layout_views eco1_views

layout_views: $(VIEW_RUN)/gds.ok $(VIEW_RUN)/lef.ok $(VIEWS_DIR)/mle_physical.v $(addprefix $(VIEWS_DIR)/sdc/,func.sdc shift.sdc flow.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_RUN)/spef_$(corner).ok $(VIEW_RUN)/timing_$(corner).ok)

$(VIEW_RUN)/layout.sha: FORCE
	@test -f $(VIEW_LAYOUT).def || { echo "views: no final layout $(VIEW_LAYOUT).def; make final writes it"; exit 1; }
	$(call content_stamp,$(VIEW_LAYOUT).def $(VIEW_LAYOUT).gds,$(PNR_EXE) -version)

# GDS, as the flow merges it
$(VIEWS_DIR)/mle.gds: $(VIEW_RUN)/layout.sha
	cp $(VIEW_LAYOUT).gds $@

$(VIEW_RUN)/gds.ok: $(VIEWS_DIR)/mle.gds scripts/views_gds.py
	$(call view_step,$(VIEW_RUN)/gds.log,$(call view_gds_check,$<))
	touch $@

# abstract and netlists, with and without the physical-only cells; the abstract is open over the
# keep-out square on M1 to M7 and over the mesh opening on M8 and M9
$(VIEWS_DIR)/mle.lef $(VIEWS_DIR)/mle.v $(VIEWS_DIR)/mle_physical.v &: $(VIEW_RUN)/layout.sha scripts/views_layout.tcl scripts/views_keepout.tcl
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_LAYOUT).def VIEW_OUT=$(VIEWS_DIR) $(view_keepout) \
	  $(PNR_RUN) scripts/views_layout.tcl > $(VIEW_RUN)/layout.log 2>&1 || { tail -n 20 $(VIEW_RUN)/layout.log; exit 1; }
	grep -E '^(physical-only|obstruction)' $(VIEW_RUN)/layout.log

$(VIEW_RUN)/lef.ok: $(VIEWS_DIR)/mle.lef scripts/views_lef.tcl scripts/views_keepout.tcl
	$(call view_step,$(VIEW_RUN)/lef.log,$(call view_lef_check,$<))
	touch $@

# parasitics, one file for each corner from the platform's one set of RC rules
$(VIEWS_DIR)/mle_%.spef: $(VIEW_RUN)/layout.sha scripts/views_extract.tcl
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_LAYOUT).def VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	  VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$@ \
	  $(PNR_RUN) scripts/views_extract.tcl > $(VIEW_RUN)/extract_$*.log 2>&1 || { \
	  grep -E '^(\[ERROR|FAIL)' $(VIEW_RUN)/extract_$*.log; \
	  echo "views: no SPEF at $*, so no timing model either; the faults are in $(VIEW_RUN)/extract_$*.log"; exit 1; }

# the model's constraints: func mode without the port drivers, both clocks as they are
$(VIEW_RUN)/sdc/flow.sdc: $(VIEW_SDC_DIR)/flow.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_RUN)/sdc/func.sdc: $(VIEW_SDC_DIR)/func.sdc $(VIEW_RUN)/sdc/flow.sdc
	cp $< $@

# the modes' constraints as sign-off reads them; shift mode is the same for every grade
$(VIEWS_DIR)/sdc/flow.sdc $(VIEWS_DIR)/sdc/func.sdc: $(VIEWS_DIR)/sdc/%.sdc: $(VIEW_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sdc/shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# timing model and parasitics of each corner, each read back; the model is timed on a wrapper
# and its port slacks are held to the block's own at the same corner
define view_corner
$(VIEWS_DIR)/mle_$(1).lib: $(VIEWS_DIR)/mle.v $(VIEW_SPEF_$(1)) $(VIEW_RUN)/sdc/func.sdc scripts/views_model.tcl $(PNR_MODEL_SETTINGS)
	$$(call view_model,$(1),$(VIEWS_DIR)/mle.v,$(VIEW_SPEF_$(1)),$(VIEW_RUN)/sdc/func.sdc,$$@) \
	  > $(VIEW_RUN)/model_$(1).log 2>&1 || { tail -n 20 $(VIEW_RUN)/model_$(1).log; exit 1; }

$(VIEW_RUN)/block_$(1).tsv: $(VIEWS_DIR)/mle.v $(VIEW_SPEF_$(1)) $(VIEW_RUN)/sdc/func.sdc scripts/views_ports.tcl
	$$(call view_block_figures,$(1),$(VIEWS_DIR)/mle.v,$(VIEW_SPEF_$(1)),$(VIEW_RUN)/sdc/func.sdc,$$@) \
	  > $(VIEW_RUN)/block_$(1).log 2>&1 || { tail -n 20 $(VIEW_RUN)/block_$(1).log; exit 1; }

$(VIEW_RUN)/model_$(1).tsv: $(VIEWS_DIR)/mle_$(1).lib $(VIEW_RUN)/sdc/func.sdc scripts/views_ports.tcl
	$$(call view_model_figures,$$<,$(VIEW_RUN)/sdc/func.sdc,$$@) > $(VIEW_RUN)/model_$(1)_figures.log 2>&1 \
	  || { tail -n 20 $(VIEW_RUN)/model_$(1)_figures.log; exit 1; }

$(VIEW_RUN)/timing_$(1).ok: $(VIEW_RUN)/block_$(1).tsv $(VIEW_RUN)/model_$(1).tsv scripts/views_compare.py
	$$(call view_compare,$(VIEW_RUN)/block_$(1).tsv,$(VIEW_RUN)/model_$(1).tsv,$(1)) | tee $(VIEW_RUN)/timing_$(1).log
	touch $$@

$(VIEW_RUN)/spef_$(1).ok: $(VIEW_SPEF_$(1)) $(VIEWS_DIR)/mle.v scripts/views_spef.tcl
	$$(call view_step,$(VIEW_RUN)/spef_$(1).log,$$(call view_spef_check,$(1),$(VIEWS_DIR)/mle.v,$(VIEW_SPEF_$(1))))
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# sign-off and the project's own checks
SIGNOFF_CONFIG := signoff/mle.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
PROJECT_CHECKS ?= vt_share reset4 layout_check slice_check scan_check full_loop equiv bad_inputs

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)

# constraints and taps on the placed design, else on the floorplan, else on the synthesized netlist
early: $(SYNTH_NETLIST) $(FLOW_PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(or $(FLOW_PLACED_DEF),$(SYNTH_NETLIST)) --out $(BUILD)/signoff/early -j $(THREADS)

# The levels are the signed-off layouts: release 1.0 (mle), ECO 1 (mle_eco1), the 1.5 GHz grade
# (mle_fast), the spare cells (mle_spare) and ECO 2 (mle_eco2); LEVELS names a subset. Each layout is built to its
# GDS first, and a final stage that fails on a listed miss still leaves the DEF and GDS that the
# sign-off judges. The five worst setup paths at SS and hold paths at FF are written beside the
# sign-off's folder for the run's record. The hand-off views and the project's checks follow, each
# run to its end. A level builds the layouts it starts from without signing them off
LEVELS ?= mle mle_eco1 mle_fast mle_spare mle_eco2
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    mle) \
	      $(MAKE) --no-print-directory final || true; \
	      $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/mle -j $(THREADS) || status=1; \
      $(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/mle > $(BUILD)/signoff/mle.worst.rst || status=1; \
	      $(MAKE) --no-print-directory -k layout_views $(PROJECT_CHECKS) || status=1;; \
	    mle_eco1) \
	      $(MAKE) --no-print-directory eco1 || true; \
	      $(SIGNOFF) run $(ECO1_CONFIG) --out $(BUILD)/signoff/mle_eco1 -j $(THREADS) || status=1; \
      $(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/mle_eco1 > $(BUILD)/signoff/mle_eco1.worst.rst || status=1; \
	      $(MAKE) --no-print-directory -k eco1_views $(ECO1_CHECKS) || status=1;; \
	    mle_fast) \
	      $(MAKE) --no-print-directory fast || true; \
	      $(SIGNOFF) run $(FAST_CONFIG) --out $(BUILD)/signoff/mle_fast -j $(THREADS) || status=1; \
      $(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/mle_fast > $(BUILD)/signoff/mle_fast.worst.rst || status=1; \
	      $(MAKE) --no-print-directory -k fast_views $(FAST_CHECKS) || status=1;; \
	    mle_spare) \
	      $(MAKE) --no-print-directory spare || true; \
	      $(SIGNOFF) run $(SPARE_CONFIG) --out $(BUILD)/signoff/mle_spare -j $(THREADS) || status=1; \
      $(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/mle_spare > $(BUILD)/signoff/mle_spare.worst.rst || status=1; \
	      $(MAKE) --no-print-directory -k spare_views $(SPARE_CHECKS) || status=1;; \
	    mle_eco2) \
	      $(MAKE) --no-print-directory eco2 || true; \
	      $(SIGNOFF) run $(ECO2_CONFIG) --out $(BUILD)/signoff/mle_eco2 -j $(THREADS) || status=1; \
      $(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/mle_eco2 > $(BUILD)/signoff/mle_eco2.worst.rst || status=1; \
	      $(MAKE) --no-print-directory -k eco2_views $(ECO2_CHECKS) || status=1;; \
	    *) \
	      echo "signoff: no level $$level; the levels are mle, mle_eco1, mle_fast, mle_spare and mle_eco2"; status=1;; \
	  esac; \
	done; \
	exit $$status

# the flow's own slack and router figures at the last stage it reached
flow_gate:
	$(PYTHON) scripts/flow_gate.py $(PNR_LOGS) --pending signoff/pending

# the threshold-voltage mix of the last netlist
vt_share: $(or $(FLOW_NETLIST),$(SYNTH_NETLIST))
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

model:
	cd model && $(PYTHON) -m unittest -v test_model

# full 63-step batches against the model, with the testbench's own drivers and checks
FULL_LOOP_DIR ?= $(BUILD)/full_loop
FULL_LOOP_BENCH ?= tb/mle_tb.sv
FULL_LOOP_PERIOD_NS ?= 0.709
full_loop:
	@mkdir -p $(FULL_LOOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module mle_tb --Mdir $(FULL_LOOP_DIR) \
	  $(addprefix -I,$(RTL_INCLUDES)) $(FULL_LOOP_BENCH) $(wildcard tb/models/*.v) $(RTL_SOURCES) \
	  > $(FULL_LOOP_DIR)/build.log 2>&1 || { tail -n 20 $(FULL_LOOP_DIR)/build.log; exit 1; }
	$(FULL_LOOP_DIR)/Vmle_tb +test=full_loop +period_ns=$(FULL_LOOP_PERIOD_NS) | tee $(FULL_LOOP_DIR)/run.log | grep -E 'ended|FIGURE|BENCH'
	grep -v '^- ' $(FULL_LOOP_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# ECO 1 on the released layout
# The patches in eco/ are applied to a copy of the sources under build/, which has its own design
# file for the sign-off. Release 1.0's sources, layout scripts and database are never changed
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_COPIED := design.json rtl tb tests/unit tests/reset4 constraints
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_CONFIG := signoff/mle_eco1.toml
ECO1_PLAN := $(ECO1_DIR)/plan

.PHONY: eco1_src
eco1_src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.sha: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f),patch --version | head -n 1)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch; done

$(ECO1_DESIGN): $(ECO1_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $< --root $(ECO1_SRC) > $@

include tools/eco1.mk

# cones of the new and changed registers, from the patched netlist
$(ECO1_PLAN)/cones.tcl: $(ECO1_NETLIST) $(SYNTH_NETLIST) eco/changed_registers.txt scripts/eco_cones.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $(ECO1_NETLIST) $(SYNTH_NETLIST) --changed eco/changed_registers.txt \
	  --prefix eco1_ --tcl $@ --summary $(ECO1_PLAN)/summary.txt


# the ECO's layout, its checks and sign-off
ECO1_CHECKS ?= eco1_vt_share eco1_reset4 eco1_layout_check eco1_slice_check eco1_scan_check eco1_full_loop eco1_equiv
ECO1_CI_CHECKS ?= $(CI_CHECKS),frozen

.PHONY: eco1_synth eco1 eco1_flow_gate eco1_bench eco1_frozen eco1_picture eco1_views $(ECO1_CHECKS)
eco1_synth: $(ECO1_NETLIST)

eco1: $(ECO1_RESULTS)/6_final.odb $(ECO1_DESIGN)

# the flow gate reads release 1.0's logs up to routing, which the ECO leaves as they are, under
# the ECO's own routing figures and final report
ECO1_GATE_DIR := $(ECO1_DIR)/gate
eco1_flow_gate:
	rm -rf $(ECO1_GATE_DIR)
	mkdir -p $(ECO1_GATE_DIR)
	cp $(PNR_LOGS)/*.json $(PNR_LOGS)/*.log $(ECO1_GATE_DIR)/
	rm -f $(ECO1_GATE_DIR)/6_*
	cp $(ECO1_LOGS)/*.json $(ECO1_GATE_DIR)/
	$(PYTHON) scripts/flow_gate.py $(ECO1_GATE_DIR) --pending signoff/pending

eco1_bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only $(ECO1_CI_CHECKS) --out $(BUILD)/signoff/eco1_ci -j $(THREADS)

eco1_vt_share: $(ECO1_RESULTS)/6_final.odb.v
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

eco1_reset4: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory reset4 RESET4_RTL=$(ECO1_SRC)/rtl RESET4_DIR=$(ECO1_DIR)/reset4

eco1_layout_check: eco1-check
eco1_slice_check: eco1-slice-check
eco1_equiv: eco1-equiv

eco1_scan_check: $(ECO1_RESULTS)/6_final.odb.v
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$< CHECKS_DIR=$(ECO1_DIR)/checks

eco1_full_loop: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory full_loop FULL_LOOP_DIR=$(ECO1_DIR)/full_loop FULL_LOOP_BENCH=$(ECO1_SRC)/tb/mle_tb.sv \
	  RTL_SOURCES="$(ECO1_RTL_SOURCES)" RTL_INCLUDES=$(ECO1_SRC)/rtl

# the frozen check's exceptions, from the ECO's report; the file is committed, and the check
# fails on a name that matches no change, so a stale list shows at the next sign-off
ECO1_FROZEN := signoff/mle_eco1_frozen.toml
eco1_frozen: $(ECO1_RESULTS)/5_route.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO1_REPORTS)/eco1.rpt --out $(ECO1_FROZEN) \
	  --command "make eco1_frozen (python3 scripts/eco_frozen.py $(ECO1_REPORTS:$(CURDIR)/%=%)/eco1.rpt --out $(ECO1_FROZEN))"

# the ECO's region of the west strip, with the cells that the ECO added highlighted; the picture
# needs openroad's GUI, which runs here without a display
eco1_picture: $(ECO1_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO1_RESULTS)/6_final.def \
	  PICTURE_PNG=$(ECO1_DIR)/picture_full.png PICTURE_AREA="0 20 30 65" \
	  PICTURE_CELLS="eco1_* u_csr.w_bit1_q* u_csr.batches_toggle_q* u_status.batches_seen_q* u_status.clear_batches_q*" \
	  $(PICTURE_EXE) -gui eco/picture.tcl > $(ECO1_DIR)/picture.log 2>&1
	convert $(ECO1_DIR)/picture_full.png -resize 600x -colors 64 PNG8:$(ECO1_DIR)/picture.png

eco1_views:
	$(MAKE) --no-print-directory layout_views VIEW_LAYOUT=$(ECO1_RESULTS)/6_final VIEWS_DIR=$(ECO1_DIR)/views

# speed grade 1.5 GHz
# Release 1.1's function, the copy with eco/'s patches, laid out afresh with clk at 666 ps and
# axil_clk at 1,332 ps, in release 1.1's outline with its pins. The grade's constraints are in
# constraints/fast, its flow settings in flow/fast.mk, and its copy, synthesis and layout under
# build/fast; release 1.0's and 1.1's sources, scripts and databases are never changed by it
FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(ECO1_PATCHES)
FAST_SDC_DIR := constraints/fast
FAST_SDCS := $(FAST_SDC_DIR)/flow.sdc $(FAST_SDC_DIR)/func.sdc
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_CONFIG := signoff/mle_fast.toml
FAST_PERIOD_NS := 0.666
FAST_AXIL_PERIOD_NS := 1.332
FAST_RTL_SOURCES = $(addprefix $(FAST_SRC)/,$(RTL_SOURCES))
# routed cells, taps and end caps left out: the grade's repairs and hold buffers add to release
# 1.0's 107,518, and a sign-off run of 107,552 cells took 18.3 GB of the machine's 47
FAST_CELL_LIMIT := 120000

$(FAST_DIR)/src.sha: FORCE
	$(call content_stamp,$(FAST_PATCHES) $(FAST_SDCS) $(shell find $(ECO1_COPIED) -type f),patch --version | head -n 1)

# the copy's constraints are the grade's, so that its synthesis reads them where release 1.0's
# script looks
$(FAST_SRC)/design.json: $(FAST_DIR)/src.sha
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r --parents $(ECO1_COPIED) $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST_SRC) -p1 < $$patch; done
	cp $(FAST_SDCS) $(FAST_SRC)/constraints/

$(FAST_DESIGN): $(FAST_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $< --root $(FAST_SRC) --clock clk=$(FAST_PERIOD_NS) --clock axil_clk=$(FAST_AXIL_PERIOD_NS) \
	  --flow-config flow/fast.mk --flow-sdc $(FAST_SDC_DIR)/func.sdc > $@

include tools/fast.mk

FAST_CHECKS ?= fast_vt_share fast_reset4 fast_layout_check fast_slice_check fast_scan_check fast_full_loop fast_equiv fast_lef_same

.PHONY: fast_src fast_synth fast fast_flow_gate fast_bench fast_views fast_picture $(FAST_CHECKS)
fast_src: $(FAST_DESIGN)
fast_synth: $(FAST_NETLIST)

fast_flow_gate:
	$(PYTHON) scripts/flow_gate.py $(FAST_LOGS) --pending signoff/pending --key-prefix fast_flow_ --cell-limit $(FAST_CELL_LIMIT)

fast_bench: $(FAST_DESIGN)
	$(SIGNOFF) run $(FAST_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/fast_ci -j $(THREADS)

fast_vt_share: $(FAST_RESULTS)/6_final.odb.v
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

fast_reset4: $(FAST_DESIGN)
	$(MAKE) --no-print-directory reset4 RESET4_RTL=$(FAST_SRC)/rtl RESET4_DIR=$(FAST_DIR)/reset4

fast_scan_check: $(FAST_RESULTS)/6_final.odb.v
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$< CHECKS_DIR=$(FAST_DIR)/checks

fast_full_loop: $(FAST_DESIGN)
	$(MAKE) --no-print-directory full_loop FULL_LOOP_DIR=$(FAST_DIR)/full_loop FULL_LOOP_BENCH=$(FAST_SRC)/tb/mle_tb.sv \
	  RTL_SOURCES="$(FAST_RTL_SOURCES)" RTL_INCLUDES=$(FAST_SRC)/rtl FULL_LOOP_PERIOD_NS=$(FAST_PERIOD_NS)

fast_views:
	$(MAKE) --no-print-directory layout_views VIEW_LAYOUT=$(FAST_RESULTS)/6_final VIEWS_DIR=$(FAST_DIR)/views \
	  VIEW_SDC_DIR=$(FAST_SDC_DIR)

# the grade's abstract against release 1.1's: the same size, and each pin of the same name with
# the same shapes on the same layers
fast_lef_same:
	$(PYTHON) scripts/lef_same.py $(ECO1_DIR)/views/mle.lef $(FAST_DIR)/views/mle.lef

# spare cells
# Release 1.1's final layout with spare-cell groups on its free sites (doc/spare.rst): every cell
# of the start stays in its place and only the groups' own connections are routed. SPARE_START
# names the final database that the stage starts from
SPARE_DIR := $(BUILD)/spare
SPARE_START ?= $(ECO1_RESULTS)/6_final
SPARE_SLICE_SITES ?= $(PNR_RESULTS)/slice_sites.tsv
SPARE_CONGESTION ?= $(PNR_REPORTS)/congestion_post_repair.rpt
SPARE_INPUTS = spare/plan.toml spare/eco1_registers.txt scripts/spare_plan.py $(SPARE_SLICE_SITES) $(SPARE_CONGESTION)
SPARE_CONFIG := signoff/mle_spare.toml

include tools/spare.mk

SPARE_CHECKS ?= spare_vt_share spare_reset4 spare_layout_check spare_slice_check spare_scan_check spare_chains_same \
  spare_full_loop spare_equiv spare_lef_same spare_report bad_spare_scan bad_spare_chains bad_spare_floorplan bad_spare_report

.PHONY: spare spare_flow_gate spare_frozen spare_views spare_picture spare_trial bad_spare_chains $(SPARE_CHECKS)
spare: $(SPARE_RESULTS)/6_final.odb $(ECO1_DESIGN)

# the flow gate reads release 1.0's logs up to routing under the stage's own routing figures and
# final report
SPARE_GATE_DIR := $(SPARE_DIR)/gate
spare_flow_gate:
	rm -rf $(SPARE_GATE_DIR)
	mkdir -p $(SPARE_GATE_DIR)
	cp $(PNR_LOGS)/*.json $(PNR_LOGS)/*.log $(SPARE_GATE_DIR)/
	rm -f $(SPARE_GATE_DIR)/6_*
	cp $(SPARE_LOGS)/*.json $(SPARE_GATE_DIR)/
	$(PYTHON) scripts/flow_gate.py $(SPARE_GATE_DIR) --pending signoff/pending

spare_frozen: $(ECO1_DESIGN)
	$(SIGNOFF) run $(SPARE_CONFIG) --only frozen --out $(BUILD)/signoff/spare_frozen -j $(THREADS)

spare_vt_share: $(SPARE_RESULTS)/6_final.odb.v
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

spare_reset4: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory reset4 RESET4_RTL=$(ECO1_SRC)/rtl RESET4_DIR=$(SPARE_DIR)/reset4

spare_layout_check: spare-check
spare_slice_check: spare-slice-check
spare_equiv: spare-equiv

# a trial metal-only change on a copy of the final database: every group's cells wired in a ring,
# two spare flops clocked from the nearest ungated clock net, routed and timed
spare_trial: spare-trial

spare_scan_check: $(SPARE_RESULTS)/6_final.odb.v
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$< CHECKS_DIR=$(SPARE_DIR)/checks SCAN_CHAIN_ARGS="--spare spare_"

# the chains of the new netlist against those of its start, flop by flop in shift order, with tied
# spare flops off the chains in either; the bad input is release 1.0's netlist against release
# 1.1's, whose ECO put four flops on the chains
# $(call chains_same,FOLDER,START,NEW)
chains_same = ( mkdir -p $(1) && \
  $(PYTHON) tests/scan/chains.py $(2) --include $(1)/start.svh --spare spare_ --flops $(1)/start.tsv > $(1)/start.txt && \
  $(PYTHON) tests/scan/chains.py $(3) --include $(1)/new.svh --spare spare_ --flops $(1)/new.tsv > $(1)/new.txt && \
  { cmp $(1)/start.tsv $(1)/new.tsv || { echo "FAIL the chains differ from the start's"; exit 1; }; } && \
  echo "$$(grep -c . $(1)/new.tsv) flops on the chains in the start's order" )

spare_chains_same: $(SPARE_RESULTS)/6_final.odb.v $(ECO1_RESULTS)/6_final.odb.v
	$(call chains_same,$(SPARE_DIR)/chains,$(ECO1_RESULTS)/6_final.odb.v,$<)

bad_spare_chains: $(PNR_RESULTS)/6_final.odb.v $(ECO1_RESULTS)/6_final.odb.v
	$(call run_status,$(BAD_DIR)/spare_chains,$(call chains_same,$(BAD_DIR)/spare_chains,$<,$(ECO1_RESULTS)/6_final.odb.v))
	$(call expect_failure,$(BAD_DIR)/spare_chains,'differ: byte' 'FAIL the chains differ')

spare_full_loop: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory full_loop FULL_LOOP_DIR=$(SPARE_DIR)/full_loop FULL_LOOP_BENCH=$(ECO1_SRC)/tb/mle_tb.sv \
	  RTL_SOURCES="$(ECO1_RTL_SOURCES)" RTL_INCLUDES=$(ECO1_SRC)/rtl

spare_views:
	$(MAKE) --no-print-directory layout_views VIEW_LAYOUT=$(SPARE_RESULTS)/6_final VIEWS_DIR=$(SPARE_DIR)/views

# the new abstract against release 1.1's
spare_lef_same:
	$(MAKE) --no-print-directory $(ECO1_DIR)/views/mle.lef VIEW_LAYOUT=$(ECO1_RESULTS)/6_final VIEWS_DIR=$(ECO1_DIR)/views
	$(PYTHON) scripts/lef_same.py $(ECO1_DIR)/views/mle.lef $(SPARE_DIR)/views/mle.lef

# the groups measured on the routed layout against the plan's targets; the layout is taken as it
# stands and never rebuilt from here
SPARE_DEF ?= $(SPARE_RESULTS)/6_final.def
SPARE_REPORT_ARGS = $(addprefix --lef ,$(VIEW_LEFS)) --plan spare/plan.toml --registers spare/eco1_registers.txt \
  --slice-sites $(SPARE_SLICE_SITES) --pending signoff/pending
spare_report:
	@test -f $(SPARE_DEF) || { echo "spare_report: no layout $(SPARE_DEF); make spare writes it"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	$(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(SPARE_REPORT_ARGS) --out $(SPARE_DIR)/spare_report.txt

# the whole layout with the spare cells highlighted, each group boxed (control groups in red) and
# ringed at the reach target
spare_picture: $(SPARE_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(SPARE_RESULTS)/6_final.def \
	  PICTURE_PNG=$(SPARE_DIR)/picture_full.png PICTURE_AREA="0 0 304.668 203.04" PICTURE_CELLS="spare_*" \
	  $(PICTURE_EXE) -gui eco/picture.tcl > $(SPARE_DIR)/picture.log 2>&1
	$(PYTHON) scripts/spare_marks.py $(SPARE_RESULTS)/spare_plan.tsv $(SPARE_DIR)/picture_full.png $(SPARE_DIR)/picture.png \
	  --die 304.668 203.04

# ECO 2 on release 1.3
# The patches in eco2/ follow eco/'s on a copy of the sources. The layout change is metal only: it
# wires spare cells of release 1.3 in, and adds, moves and removes no cell. ECO2_START names the
# final database that it starts from
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco2/rtl.patch eco2/tb.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_CONFIG := signoff/mle_eco2.toml
ECO2_START ?= $(SPARE_RESULTS)/6_final
ECO2_RTL_SOURCES = $(addprefix $(ECO2_SRC)/,$(RTL_SOURCES))

.PHONY: eco2_src
eco2_src: $(ECO2_DESIGN)

$(ECO2_DIR)/src.sha: FORCE
	$(call content_stamp,$(ECO2_PATCHES) $(shell find $(ECO1_COPIED) -type f),patch --version | head -n 1)

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch; done

$(ECO2_DESIGN): $(ECO2_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $< --root $(ECO2_SRC) > $@

include tools/eco2.mk

ECO2_CHECKS ?= eco2_vt_share eco2_reset4 eco2_layout_check eco2_slice_check eco2_scan_check eco2_chains_same \
  eco2_full_loop eco2_equiv eco2_lef_same eco2_spare_report bad_eco2_handoff bad_eco2_spare_report

.PHONY: eco2_synth eco2 eco2_flow_gate eco2_bench eco2_frozen eco2_views eco2_picture $(ECO2_CHECKS)
eco2_synth: $(ECO2_NETLIST)

# the sign-off compares the layout with the synthesized netlist, which the metal-only stage itself
# does not read
eco2: $(ECO2_RESULTS)/6_final.odb $(ECO2_DESIGN) $(ECO2_NETLIST)

ECO2_GATE_DIR := $(ECO2_DIR)/gate
eco2_flow_gate:
	rm -rf $(ECO2_GATE_DIR)
	mkdir -p $(ECO2_GATE_DIR)
	cp $(PNR_LOGS)/*.json $(PNR_LOGS)/*.log $(ECO2_GATE_DIR)/
	rm -f $(ECO2_GATE_DIR)/6_*
	cp $(ECO2_LOGS)/*.json $(ECO2_GATE_DIR)/
	$(PYTHON) scripts/flow_gate.py $(ECO2_GATE_DIR) --pending signoff/pending

eco2_bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/eco2_ci -j $(THREADS)

eco2_frozen: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only frozen --out $(BUILD)/signoff/eco2_frozen -j $(THREADS)

eco2_vt_share: $(ECO2_RESULTS)/6_final.odb.v
	$(PYTHON) scripts/vt_share.py $< --max-slvt 32

eco2_reset4: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory reset4 RESET4_RTL=$(ECO2_SRC)/rtl RESET4_DIR=$(ECO2_DIR)/reset4

eco2_layout_check: eco2-check
eco2_slice_check: eco2-slice-check
eco2_equiv: eco2-equiv

eco2_scan_check: $(ECO2_RESULTS)/6_final.odb.v
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$< CHECKS_DIR=$(ECO2_DIR)/checks SCAN_CHAIN_ARGS="--spare spare_"

eco2_chains_same: $(ECO2_RESULTS)/6_final.odb.v $(SPARE_RESULTS)/6_final.odb.v
	$(call chains_same,$(ECO2_DIR)/chains,$(SPARE_RESULTS)/6_final.odb.v,$<)

eco2_full_loop: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory full_loop FULL_LOOP_DIR=$(ECO2_DIR)/full_loop FULL_LOOP_BENCH=$(ECO2_SRC)/tb/mle_tb.sv \
	  RTL_SOURCES="$(ECO2_RTL_SOURCES)" RTL_INCLUDES=$(ECO2_SRC)/rtl

eco2_views:
	$(MAKE) --no-print-directory layout_views VIEW_LAYOUT=$(ECO2_RESULTS)/6_final VIEWS_DIR=$(ECO2_DIR)/views

# the new abstract against release 1.1's
eco2_lef_same:
	$(MAKE) --no-print-directory $(ECO1_DIR)/views/mle.lef VIEW_LAYOUT=$(ECO1_RESULTS)/6_final VIEWS_DIR=$(ECO1_DIR)/views
	$(PYTHON) scripts/lef_same.py $(ECO1_DIR)/views/mle.lef $(ECO2_DIR)/views/mle.lef

# the spare cells that remain, against the plan's targets; the cells that the ECO wired in are
# counted as used
eco2_spare_report:
	@test -f $(ECO2_RESULTS)/6_final.def || { echo "eco2_spare_report: no layout; make eco2 writes it"; exit 1; }
	$(PYTHON) scripts/spare_report.py $(ECO2_RESULTS)/6_final.def $(SPARE_REPORT_ARGS) \
	  --used $$(cat $(ECO2_REPORTS)/eco2_spares.txt) --out $(ECO2_DIR)/spare_report.txt

# the region of the change, the spare cells that it wired in highlighted
eco2_picture: $(ECO2_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO2_RESULTS)/6_final.def \
	  PICTURE_PNG=$(ECO2_DIR)/picture_full.png PICTURE_AREA="$$(cat $(ECO2_REPORTS)/eco2_area.txt)" \
	  PICTURE_CELLS="$$(cat $(ECO2_REPORTS)/eco2_cells.txt)" \
	  $(PICTURE_EXE) -gui eco/picture.tcl > $(ECO2_DIR)/picture.log 2>&1
	convert $(ECO2_DIR)/picture_full.png -resize 600x -colors 64 PNG8:$(ECO2_DIR)/picture.png

# the RTL from an unknown state through both resets, in four states
include tools/reset4.mk

# scan shift on the layout netlist, and each of the project's checks on a bad input
include tests/checks.mk
include tests/spare.mk
include tests/eco2.mk
-include tools/checks.mk

# surviving mutants beside the design, and their model checks; outside continuous integration
include tests/mutants.mk

# continuous integration
# each step is a target of its own, and test counts them and ends on one summary line; once a
# layout stage fails, the later ones count as failed without running it again. The flow runs to
# the final layout, and flow_gate judges the figures it reached
TEST_STEPS ?= model bench reset4 synth floorplan place cts grt route final flow_gate equiv early layout_check slice_check scan_check bad_inputs \
  eco1_synth eco1 eco1_flow_gate eco1_equiv eco1_bench eco1_layout_check eco1_slice_check eco1_scan_check \
  fast_synth fast fast_flow_gate fast_equiv \
  spare spare_flow_gate spare_frozen spare_report \
  eco2_synth eco2 eco2_flow_gate eco2_equiv eco2_bench eco2_frozen
LAYOUT_STEPS := floorplan place cts grt route final eco1 spare eco2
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
	rm -rf $(BUILD)/synth $(EQ_DIR) $(BUILD)/views $(BUILD)/signoff $(BUILD)/test $(PNR_WORK) $(ECO1_DIR) $(FAST_DIR) $(SPARE_DIR) $(ECO2_DIR)
