# place and route: the stock flow of OpenROAD-flow-scripts run by laypnr on the gatesyn netlist,
# with the hooks and settings in flow/. Each stage leaves its database in $(PNR_RESULTS) and
# reruns when its inputs, hooks or settings change

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
PNR_THREADS ?= 4
PNR_WORK ?= $(CURDIR)/build/pnr
PNR_INPUT ?= $(or $(SYNTH_NETLIST),build/synth/mle.v)
PNR_SDC ?= constraints/flow.sdc
PNR_FLOW := $(CURDIR)/flow
PNR_CONFIG ?= $(PNR_FLOW)/config.mk
# a variant's settings file includes config.mk, and every file of it is stamped
PNR_CONFIG_FILES ?= $(PNR_CONFIG)
PNR_RESULTS = $(PNR_WORK)/results/asap7/mle/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/mle/base
PNR_REPORTS = $(PNR_WORK)/reports/asap7/mle/base

# the netlist and the SDC are copied in as the synthesis results, and -o keeps the flow from
# ever rebuilding them with its own synthesis
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_INPUT)) SDC_FILE=$(abspath $(PNR_SDC)) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_RUN = $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit

# settings that the timing-model session sources after its constraints
PNR_MODEL_SETTINGS := $(CURDIR)/tools/model.tcl

# detailed routing stops after PNR_ROUTE_SECONDS with the violations it has left, so that a
# congested layout still reaches fill, the final database and the GDS
PNR_ROUTE_SECONDS ?= 2400
PNR_ROUTE_ARGS = -droute_time_limit $(PNR_ROUTE_SECONDS) -drc_report_iter_step 5 -verbose 1
PNR_MAKE += DETAILED_ROUTE_ARGS="$(PNR_ROUTE_ARGS)"

# a variant names its own hook files of each stage in PNR_EXTRA_HOOKS_<stage>
PNR_HOOKS_FLOORPLAN = $(addprefix $(PNR_FLOW)/,outline.tcl floorplan.tcl scan_swap.tcl pdn.tcl pdn_open.tcl) $(PNR_EXTRA_HOOKS_FLOORPLAN)
PNR_HOOKS_PLACE = $(addprefix $(PNR_FLOW)/,slice_place.tcl place_post.tcl scan_stitch.tcl place_repair.tcl) $(PNR_EXTRA_HOOKS_PLACE)
PNR_HOOKS_CTS = $(addprefix $(PNR_FLOW)/,cts_pre.tcl cts_post.tcl) $(PNR_EXTRA_HOOKS_CTS)
PNR_HOOKS_GRT = $(addprefix $(PNR_FLOW)/,global_route.tcl grt_post.tcl route_demand.tcl) $(PNR_EXTRA_HOOKS_GRT)
PNR_HOOKS_ROUTE = $(addprefix $(PNR_FLOW)/,route_eco.tcl) $(PNR_EXTRA_HOOKS_ROUTE)
PNR_HOOKS_FINISH = $(addprefix $(PNR_FLOW)/,final_pre.tcl) $(PNR_EXTRA_HOOKS_FINISH)

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-finish pnr-check pnr-slice-check pnr-picture pnr-clean

pnr-floorplan: $(PNR_RESULTS)/2_floorplan.odb
pnr-place: $(PNR_RESULTS)/3_place.odb
pnr-cts: $(PNR_RESULTS)/4_cts.odb
pnr-grt: $(PNR_RESULTS)/5_1_grt.odb
pnr-route: $(PNR_RESULTS)/5_route.odb
pnr-finish: $(PNR_RESULTS)/6_final.odb

# stage stamps
# a database depends on a stamp of what its stage reads, and the stamp is rewritten only when
# that content changes, so a new file date reruns nothing. Databases repeat byte for byte at a
# fixed thread count, so a stamp hashes the database of the stage before, and a rerun that
# writes the same database stops there. Checkout paths are hashed relative to the checkout, so
# that a checkout in another folder on the same build finds its stages built
PNR_STAMPS = $(PNR_WORK)/stamps
PNR_KIT = $(FLOW_HOME)/Makefile \
  $(shell find $(FLOW_HOME)/scripts $(FLOW_HOME)/util $(FLOW_HOME)/platforms/asap7 -type f ! -name '*.pyc')
pnr_stamp = $(call content_stamp,$(patsubst $(CURDIR)/%,%,$(1) $(PNR_STAMPS)/kit.sha $(PNR_CONFIG_FILES) $(PNR_SDC)), \
  echo threads $(PNR_THREADS)$(if $(2),; $(2)))

$(PNR_STAMPS)/kit.sha: FORCE
	$(call content_stamp,$(PNR_KIT),$(PNR_EXE) -version)

$(PNR_STAMPS)/1_synth.sha: $(PNR_INPUT) $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(PNR_INPUT))

$(PNR_STAMPS)/floorplan.sha: $(PNR_RESULTS)/1_synth.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/1_synth,.odb .sdc) $(PNR_HOOKS_FLOORPLAN))

$(PNR_STAMPS)/place.sha: $(PNR_RESULTS)/2_floorplan.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/2_floorplan,.odb .sdc) $(PNR_HOOKS_PLACE))

$(PNR_STAMPS)/cts.sha: $(PNR_RESULTS)/3_place.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/3_place,.odb .sdc) $(PNR_HOOKS_CTS))

$(PNR_STAMPS)/grt.sha: $(PNR_RESULTS)/4_cts.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/4_cts,.odb .sdc) $(PNR_HOOKS_GRT))

$(PNR_STAMPS)/route.sha: $(PNR_RESULTS)/5_1_grt.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/5_1_grt,.odb .sdc) $(PNR_HOOKS_ROUTE),echo route $(PNR_ROUTE_ARGS))

$(PNR_STAMPS)/finish.sha: $(PNR_RESULTS)/5_route.odb $(PNR_STAMPS)/kit.sha FORCE
	$(call pnr_stamp,$(addprefix $(PNR_RESULTS)/5_route,.odb .sdc) $(PNR_HOOKS_FINISH),klayout -v)

# stages
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_STAMPS)/1_synth.sha
	mkdir -p $(@D)
	cp $(PNR_INPUT) $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_STAMPS)/1_synth.sha
	mkdir -p $(@D)
	cp $(PNR_SDC) $@

$(PNR_RESULTS)/1_synth.odb: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) do-1_synth

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_STAMPS)/floorplan.sha
	$(PNR_MAKE) do-floorplan

$(PNR_RESULTS)/3_place.odb: $(PNR_STAMPS)/place.sha
	$(PNR_MAKE) do-place

$(PNR_RESULTS)/4_cts.odb: $(PNR_STAMPS)/cts.sha
	$(PNR_MAKE) do-cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_STAMPS)/grt.sha
	$(PNR_MAKE) do-5_1_grt

$(PNR_RESULTS)/5_route.odb: $(PNR_STAMPS)/route.sha
	$(PNR_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final report's extraction refuses a layout with shorts (RCX-0577) after the final database,
# DEF and netlist are written; the GDS is then merged all the same and the stage still fails
$(PNR_RESULTS)/6_final.odb: $(PNR_STAMPS)/finish.sha
	status=0; $(PNR_MAKE) do-finish || status=$$?; \
	  if [ -f $(PNR_RESULTS)/6_final.def ]; then $(PNR_MAKE) do-gds || status=1; fi; \
	  exit $$status

# checks of the layout; the floorplan check reads the placed design, the slice check the routed one
pnr-check: $(PNR_RESULTS)/3_place.odb
	CHECK_DB=$< CHECK_NETLIST=$(PNR_RESULTS)/1_2_yosys.v MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) $(PNR_FLOW)/check_floorplan.tcl > $(PNR_REPORTS)/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(PNR_REPORTS)/check_floorplan.rpt; exit $$status

pnr-slice-check: $(PNR_RESULTS)/5_route.odb
	SLICE_DB=$< SLICE_SITES=$(PNR_RESULTS)/slice_sites.tsv \
	  $(PNR_RUN) $(PNR_FLOW)/slice_check.tcl > $(PNR_REPORTS)/slice_check.rpt 2>&1; \
	  status=$$?; grep -v '^read' $(PNR_REPORTS)/slice_check.rpt; exit $$status

# pictures of the placed and the routed layout, drawn by openroad since laypnr draws none
pnr-picture: $(PNR_WORK)/placed.png $(PNR_WORK)/routed.png

$(PNR_RESULTS)/3_place.odb.def: $(PNR_RESULTS)/3_place.odb
	$(PNR_MAKE) $(notdir $@)

# cells vanish from a picture drawn coarser than 0.25 um a pixel, so it is drawn at that and
# scaled down to 800 pixels of 32 colours for the documents
$(PNR_WORK)/placed.png: $(PNR_RESULTS)/3_place.odb.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=$(PNR_WORK)/placed_full.png PICTURE_LAYERS=none \
	  $(PICTURE_EXE) -exit $(PNR_FLOW)/picture.tcl > $(PNR_WORK)/picture.log 2>&1
	convert $(PNR_WORK)/placed_full.png -resize 800x -colors 32 PNG8:$@

pnr-clean:
	rm -rf $(PNR_WORK)

# the routed picture shows the signal layers over the cells
$(PNR_WORK)/routed.png: $(PNR_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=$(PNR_WORK)/routed_full.png \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" $(PICTURE_EXE) -exit $(PNR_FLOW)/picture.tcl > $(PNR_WORK)/routed_picture.log 2>&1
	convert $(PNR_WORK)/routed_full.png -resize 800x -colors 32 PNG8:$@
