# scan shift on a layout netlist, and the project's own checks run on bad inputs
# the commands of the simulator and the layout tool are in tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 2
BAD_DIR = $(CHECKS_DIR)/bad

.PHONY: scan_check bad_inputs bad_scan bad_spare_scan bad_spare_floorplan bad_vt_share bad_flow_gate bad_reset4 bad_full_loop bad_floorplan bad_routed bad_slice bad_eco_cones
.PHONY: bad_views bad_view_gds bad_view_lef bad_view_lib bad_view_spef bad_lef_same

# $(call expect_failure,FOLDER,MESSAGES) passes only if the check run in FOLDER ended with a
# non-zero status and its logs hold every one of the quoted extended regular expressions
define expect_failure
	@status=$$(cat $(1)/status 2>/dev/null || true); \
	if [ -z "$$status" ]; then echo "$@: no exit status in $(1)"; exit 1; fi; \
	if [ "$$status" -eq 0 ]; then echo "$@: the check passed on a bad input"; exit 1; fi; \
	for message in $(2); do \
	  if ! cat $(1)/*.log | grep -Eq -- "$$message"; then echo "$@: '$$message' not in $(1)"; exit 1; fi; \
	  cat $(1)/*.log | grep -E -m 1 -- "$$message" | sed 's/^/  /'; \
	done; \
	echo "$@: failed as expected (exit $$status)"
endef

# $(call run_status,FOLDER,COMMAND) runs a command into FOLDER/check.log and keeps its exit status
run_status = mkdir -p $(1) && status=0 && { $(2) > $(1)/check.log 2>&1 || status=$$?; } && echo $$status > $(1)/status

# scan shift
# the chains of a layout netlist are traced from scan_in to scan_out, and each is shifted with
# random bits and a walking one at test_mode = 1, scan_en = 1, on its own clock
SCAN_NETLIST ?= $(FLOW_NETLIST)
# --spare PREFIX lets spare flops of that name stand off the chains, tied
SCAN_CHAIN_ARGS ?=
SCAN_SEED ?= 1
SCAN_DIR = $(CHECKS_DIR)/scan
CELL_MODELS = $(CHECKS_DIR)/cell_models
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit models only its RVT cells, so every file is copied under the LVT and SLVT names as
# well. Flop and latch outputs get a 20 ps delay in the copies, so that a flop behind a deeper
# clock path cannot take its neighbour's new value in the same time step of a zero-delay run
$(CELL_MODELS)/models.f:
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.02 (\2, \3);/' \
	      $$file > $(@D)/$${flavour}_$$(basename $$file); \
	  done; \
	done
	realpath $(@D)/*_*.v > $@

# $(call scan_files,FOLDER,NETLIST) lists the sources of one shift run
scan_files = { cat $(CELL_MODELS)/models.f; realpath tb/models/fakeram_256x128.v $(2) tests/scan/scan_tb.sv; } > $(1)/files.f

# netlist of a layout database, written beside the checks and never into the flow's results
SCAN_DB ?= $(FLOW_LAST_DATABASE)

.PHONY: scan_netlist
scan_netlist: export NETLIST_DB = $(SCAN_DB)
scan_netlist: export NETLIST_OUT = $(abspath $(CHECKS_DIR)/netlist.v)
scan_netlist:
	@test -f "$(SCAN_DB)" || { echo "scan_netlist: no database '$(SCAN_DB)', give SCAN_DB"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(call layout_script,tests/scan/write_netlist.tcl,$(CHECKS_DIR)/netlist.log)

# the netlist is taken as it stands and never rebuilt from here, because a stale database would
# otherwise rerun synthesis and the layout behind it
scan_check: $(CELL_MODELS)/models.f
	@test -f "$(SCAN_NETLIST)" || { echo "scan_check: no layout netlist '$(SCAN_NETLIST)', give SCAN_NETLIST"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/chains.py $(SCAN_NETLIST) --include $(SCAN_DIR)/scan_chains.svh $(SCAN_CHAIN_ARGS) | tee $(SCAN_DIR)/chains.txt
	$(call scan_files,$(SCAN_DIR),$(SCAN_NETLIST))
	$(call scan_shift_run,$(SCAN_DIR))
	@grep -E '^(ERROR|chain|SCAN)' $(SCAN_DIR)/check.log | head -n 40
	@grep -E 'Elapsed|Maximum resident' $(SCAN_DIR)/resources.log
	@test "$$(cat $(SCAN_DIR)/status)" -eq 0 && grep -qx 'SCAN PASS' $(SCAN_DIR)/check.log

# one chain broken, or two flops of different clocks swapped between chains: the trace must
# refuse the netlist, and the bench must fail it on the good netlist's chain table
SCAN_FAULTS = break swap
bad_scan: $(addprefix bad_scan_,$(SCAN_FAULTS))

bad_scan_%: $(CELL_MODELS)/models.f
	@test -f "$(SCAN_NETLIST)" || { echo "$@: no layout netlist '$(SCAN_NETLIST)', give SCAN_NETLIST"; exit 1; }
	@mkdir -p $(BAD_DIR)/scan_$*/trace $(BAD_DIR)/scan_$*/shift
	$(PYTHON) tests/scan/chains.py $(SCAN_NETLIST) --include $(BAD_DIR)/scan_$*/shift/scan_chains.svh > $(BAD_DIR)/scan_$*/good.txt
	$(PYTHON) tests/bad/scan_faults.py $* $(SCAN_NETLIST) $(BAD_DIR)/scan_$*/netlist.v
	$(call run_status,$(BAD_DIR)/scan_$*/trace,$(PYTHON) tests/scan/chains.py $(BAD_DIR)/scan_$*/netlist.v \
	  --include $(BAD_DIR)/scan_$*/trace/scan_chains.svh)
	$(call scan_files,$(BAD_DIR)/scan_$*/shift,$(BAD_DIR)/scan_$*/netlist.v)
	$(call scan_shift_run,$(BAD_DIR)/scan_$*/shift)
	$(call expect_failure,$(BAD_DIR)/scan_$*/trace,$(SCAN_TRACE_MESSAGES_$*))
	$(call expect_failure,$(BAD_DIR)/scan_$*/shift,$(SCAN_SHIFT_MESSAGES_$*))

SCAN_TRACE_MESSAGES_break = 'FAIL chain 5 breaks after [0-9]+ flops' 'FAIL [0-9]+ of [0-9]+ scan flops on the chains'
SCAN_SHIFT_MESSAGES_break = 'chain  5: .* [1-9][0-9]* mismatches' 'SCAN FAIL'
SCAN_TRACE_MESSAGES_swap = 'FAIL chain 0 is clocked from .*clk' 'FAIL chain 7 is clocked from .*axil_clk'
SCAN_SHIFT_MESSAGES_swap = 'chain  0: .* [1-9][0-9]* mismatches' 'chain  7: .* [1-9][0-9]* mismatches' 'SCAN FAIL'

# a spare flop of a layout with spare cells clocked from a leaf of the tree: the trace must refuse it
SPARE_NETLIST ?= $(SPARE_RESULTS)/6_final.odb.v
bad_spare_scan:
	@test -f "$(SPARE_NETLIST)" || { echo "$@: no netlist with spare cells '$(SPARE_NETLIST)', give SPARE_NETLIST"; exit 1; }
	@mkdir -p $(BAD_DIR)/spare_scan
	$(PYTHON) tests/bad/scan_faults.py spare_clock $(SPARE_NETLIST) $(BAD_DIR)/spare_scan/netlist.v
	$(call run_status,$(BAD_DIR)/spare_scan,$(PYTHON) tests/scan/chains.py $(BAD_DIR)/spare_scan/netlist.v \
	  --include $(BAD_DIR)/spare_scan/scan_chains.svh --spare spare_)
	$(call expect_failure,$(BAD_DIR)/spare_scan,'FAIL spare flop spare_g[0-9]+_sdfh_1 off the chains has its CLK pin not on a tie-low cell')

# SLVT share: a netlist of ten cells, four of them SLVT
bad_vt_share:
	$(call run_status,$(BAD_DIR)/vt_share,$(PYTHON) scripts/vt_share.py tests/bad/vt_share.v --max-slvt 32)
	$(call expect_failure,$(BAD_DIR)/vt_share,'^SLVT +4 +40.0%' 'FAIL: SLVT is 40.0% of 10 cells')

# flow figures: setup slack worse than its listed figure, an unlisted hold miss and a router
# log without its final congestion report
bad_flow_gate:
	$(call run_status,$(BAD_DIR)/flow_gate,$(PYTHON) scripts/flow_gate.py tests/bad/flow_gate --pending tests/bad/flow_gate/pending)
	$(call expect_failure,$(BAD_DIR)/flow_gate,'FAIL globalroute__timing__setup__ws = -900.*worse than the figure' \
	  'FAIL globalroute__timing__hold__ws = -12.*not listed' 'FAIL route__overflow: no final congestion report' \
	  'pass globalroute__design__cells = 100000')

# four-state reset: the register slave without the reset of its write response valid
bad_reset4:
	rm -rf $(BAD_DIR)/reset4 && mkdir -p $(BAD_DIR)/reset4
	cp -r rtl $(BAD_DIR)/reset4/rtl
	patch -d $(BAD_DIR)/reset4 -p1 < tests/bad/reset4.patch
	$(call run_status,$(BAD_DIR)/reset4,$(MAKE) --no-print-directory reset4 RESET4_RTL=$(BAD_DIR)/reset4/rtl \
	  RESET4_DIR=$(BAD_DIR)/reset4 RESET4_THREADS=$(CHECKS_THREADS))
	$(call expect_failure,$(BAD_DIR)/reset4,'control outputs unknown: .* bvalid x' 'RESET4 FAIL: [0-9]+ errors')

# full loop: the sequencer without the addition line of step 46, which only the 63-step loop reaches
bad_full_loop:
	rm -rf $(BAD_DIR)/full_loop && mkdir -p $(BAD_DIR)/full_loop
	cp -r rtl $(BAD_DIR)/full_loop/rtl
	patch -d $(BAD_DIR)/full_loop -p1 < tests/bad/full_loop.patch
	$(call run_status,$(BAD_DIR)/full_loop,$(MAKE) --no-print-directory full_loop THREADS=$(CHECKS_THREADS) \
	  RTL_SOURCES="$(patsubst rtl/%,$(BAD_DIR)/full_loop/rtl/%,$(RTL_SOURCES))" \
	  RTL_INCLUDES=$(BAD_DIR)/full_loop/rtl FULL_LOOP_DIR=$(BAD_DIR)/full_loop/run)
	@cp $(BAD_DIR)/full_loop/run/run.log $(BAD_DIR)/full_loop/bench.log
	$(call expect_failure,$(BAD_DIR)/full_loop,'batch 0. beat 0: got [0-9a-f]+ tlast 0. expected' 'BENCH FAIL full_loop')

# floorplan check: a placed database with a cell in the keep-out, a port on the wrong side, a
# macro whose pins face its neighbour, a strap across the mesh opening and a broken scan chain,
# read against half the synthesized netlist and with M8 allowed to signals
BAD_FLOORPLAN_DB ?= $(PNR_RESULTS)/3_place.odb
BAD_FLOORPLAN_NETLIST ?= $(PNR_RESULTS)/1_2_yosys.v

bad_floorplan: export FAULT_DB_IN = $(BAD_FLOORPLAN_DB)
bad_floorplan: export FAULT_DB_OUT = $(BAD_DIR)/floorplan/faulty.odb
bad_floorplan: export CHECK_DB = $(BAD_DIR)/floorplan/faulty.odb
bad_floorplan: export CHECK_NETLIST = $(BAD_DIR)/floorplan/half.v
bad_floorplan: export MIN_ROUTING_LAYER = M2
bad_floorplan: export MAX_ROUTING_LAYER = M8
bad_floorplan:
	rm -rf $(BAD_DIR)/floorplan && mkdir -p $(BAD_DIR)/floorplan
	head -n $$(( $$(wc -l < $(BAD_FLOORPLAN_NETLIST)) / 2 )) $(BAD_FLOORPLAN_NETLIST) > $(CHECK_NETLIST)
	$(call layout_script,tests/bad/floorplan_faults.tcl,$(BAD_DIR)/floorplan/faults.txt)
	$(call layout_check_run,$(BAD_DIR)/floorplan,flow/check_floorplan.tcl)
	$(call expect_failure,$(BAD_DIR)/floorplan,'^utilization +FAIL' '^aspect +pass' '^keep-out +FAIL .* [1-9][0-9]* cells' \
	  '^pin-sides +FAIL .*scan_out\[3\] \(west\)' '^macros +FAIL .*pins face 0.00 um' \
	  '^scan-chains +FAIL .*chain 9 does not reach' '^layers +FAIL' '^grid-opening +FAIL .*M9' 'floorplan check: 7 of 12 checks missed')

# floorplan check on a routed database: a signal wire on M8 and one across the keep-out on M4,
# which only the routed wires show
BAD_ROUTED_DB ?= $(PNR_RESULTS)/6_final.odb

bad_routed: export FAULT_DB_IN = $(BAD_ROUTED_DB)
bad_routed: export FAULT_DB_OUT = $(BAD_DIR)/routed/faulty.odb
bad_routed: export CHECK_DB = $(BAD_DIR)/routed/faulty.odb
bad_routed: export CHECK_NETLIST = $(PNR_RESULTS)/1_2_yosys.v
bad_routed: export MIN_ROUTING_LAYER = M2
bad_routed: export MAX_ROUTING_LAYER = M7
bad_routed:
	rm -rf $(BAD_DIR)/routed && mkdir -p $(BAD_DIR)/routed
	$(call layout_script,tests/bad/routed_faults.tcl,$(BAD_DIR)/routed/faults.txt)
	$(call layout_check_run,$(BAD_DIR)/routed,scripts/check_routed.tcl)
	$(call expect_failure,$(BAD_DIR)/routed,'^grid-opening +FAIL .*signal' '^layers +FAIL .* [1-9][0-9]* wire shapes above M7' \
	  'floorplan check: 2 of 12 checks missed')

# floorplan check on a layout with spare cells: a spare flop clocked from a leaf of the tree is no
# longer counted apart, and the chains then miss it
BAD_SPARE_DB ?= $(SPARE_RESULTS)/6_final.odb

bad_spare_floorplan: export FAULT_DB_IN = $(BAD_SPARE_DB)
bad_spare_floorplan: export FAULT_DB_OUT = $(BAD_DIR)/spare_floorplan/faulty.odb
bad_spare_floorplan: export CHECK_DB = $(BAD_DIR)/spare_floorplan/faulty.odb
bad_spare_floorplan: export CHECK_NETLIST = $(PNR_RESULTS)/1_2_yosys.v
bad_spare_floorplan: export MIN_ROUTING_LAYER = M2
bad_spare_floorplan: export MAX_ROUTING_LAYER = M7
bad_spare_floorplan: export CHECK_SPARE_PREFIX = spare_
bad_spare_floorplan:
	@test -f "$(BAD_SPARE_DB)" || { echo "$@: no layout with spare cells '$(BAD_SPARE_DB)'"; exit 1; }
	rm -rf $(BAD_DIR)/spare_floorplan && mkdir -p $(BAD_DIR)/spare_floorplan
	$(call layout_script,tests/bad/spare_floorplan_faults.tcl,$(BAD_DIR)/spare_floorplan/faults.txt)
	$(call layout_check_run,$(BAD_DIR)/spare_floorplan,scripts/check_routed.tcl)
	$(call expect_failure,$(BAD_DIR)/spare_floorplan,'^scan-chains +FAIL 21351 of 21352 scan flops on 16 chains .* 81 spare flops off them' \
	  'floorplan check: 1 of 12 checks missed')

# ECO cones: the changed registers listed without the batch counter, which reads the new clear
bad_eco_cones: $(ECO1_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(BAD_DIR)/eco_cones && mkdir -p $(BAD_DIR)/eco_cones
	grep -v batch_count eco/changed_registers.txt > $(BAD_DIR)/eco_cones/changed.txt
	$(call run_status,$(BAD_DIR)/eco_cones,$(PYTHON) scripts/eco_cones.py $(ECO1_NETLIST) $(SYNTH_NETLIST) \
	  --changed $(BAD_DIR)/eco_cones/changed.txt --tcl $(BAD_DIR)/eco_cones/cones.tcl --summary $(BAD_DIR)/eco_cones/summary.txt)
	$(call expect_failure,$(BAD_DIR)/eco_cones,'logic outside the listed registers reads a new register' \
	  'batch_count_q.* reads new register u_status.clear_batches_q')

# slice check: one scripted register moved 20 um east, out of its column
BAD_SLICE_DB ?= $(FLOW_LAST_DATABASE)
BAD_SLICE_SITES ?= $(PNR_RESULTS)/slice_sites.tsv

bad_slice: export FAULT_DB_IN = $(BAD_SLICE_DB)
bad_slice: export FAULT_DB_OUT = $(BAD_DIR)/slice/faulty.odb
bad_slice: export FAULT_SITES = $(BAD_SLICE_SITES)
bad_slice: export SLICE_DB = $(BAD_DIR)/slice/faulty.odb
bad_slice: export SLICE_SITES = $(BAD_SLICE_SITES)
bad_slice:
	rm -rf $(BAD_DIR)/slice && mkdir -p $(BAD_DIR)/slice
	$(call layout_script,tests/bad/slice_faults.tcl,$(BAD_DIR)/slice/faults.txt)
	$(call layout_check_run,$(BAD_DIR)/slice,flow/slice_check.tcl)
	$(call expect_failure,$(BAD_DIR)/slice,'slice check: out of its column: ' \
	  'slice check FAIL: .* 1 out of their columns. 0 missing')

# hand-off views: a faulty copy of each view, which its read-back must refuse. The GDS is the
# flow's and the abstract is written from the final DEF. The timing model and the SPEF come from
# the small design in tests/cases/views, because the layout's own exist only where its extraction
# passes; BAD_VIEW_NETLIST, BAD_VIEW_SPEF, BAD_VIEW_SDC, BAD_VIEW_SHIFT and BAD_VIEW_DROP point
# both checks at another design
BAD_VIEW_GDS ?= $(VIEW_LAYOUT).gds
BAD_VIEW_LEF ?= $(VIEWS_DIR)/mle.lef
BAD_VIEW_NETLIST ?= tests/cases/views/mle.v
BAD_VIEW_SPEF ?= tests/cases/views/mle.spef
BAD_VIEW_SDC ?= tests/cases/views/mle.sdc
BAD_VIEW_SHIFT ?= a
BAD_VIEW_DROP ?= y

bad_views: bad_view_gds bad_view_lef bad_view_lib bad_view_spef bad_lef_same

# GDS: top cell renamed, the VSS label off M9, a square of M4 in the keep-out and the keep-out
# drawn on 31/0, a layer outside the kit's table
bad_view_gds:
	rm -rf $(BAD_DIR)/view_gds && mkdir -p $(BAD_DIR)/view_gds
	$(GDS_PYTHON) tests/bad/view_faults.py gds $(BAD_VIEW_GDS) $(BAD_DIR)/view_gds/faulty.gds
	$(call run_status,$(BAD_DIR)/view_gds,$(call view_gds_check,$(BAD_DIR)/view_gds/faulty.gds))
	$(call expect_failure,$(BAD_DIR)/view_gds,'^FAIL top cells are mle_old. not mle alone' \
	  '^FAIL keep-out holds 1 shapes of M4' '^FAIL supply VSS has no labelled pin on M9' \
	  '^FAIL layers outside the platform.s table: 31/0$$' 'FAIL: GDS .* 4 of 4 checks missed')

# abstract: scan_out[3] moved to the west edge, s_axil_rdata[0] gone, no obstruction on M7 and none
# on M5 east of the keep-out; then a copy closed over the keep-out square and the mesh opening on
# every metal, as the abstract writer leaves it
bad_view_lef: $(BAD_VIEW_LEF)
	rm -rf $(BAD_DIR)/view_lef && mkdir -p $(BAD_DIR)/view_lef
	$(PYTHON) tests/bad/view_faults.py lef $(BAD_VIEW_LEF) $(BAD_DIR)/view_lef/faulty.lef
	$(call run_status,$(BAD_DIR)/view_lef,$(call view_lef_check,$(BAD_DIR)/view_lef/faulty.lef))
	$(call expect_failure,$(BAD_DIR)/view_lef,'^signal pins: 406 in the abstract. 407 in the DEF' \
	  '^FAIL pin s_axil_rdata\[0\] is missing' '^FAIL pin scan_out\[3\] on west M6. the DEF has it on east M6' \
	  '^FAIL no obstruction on M7' '^FAIL M5 leaves [0-9.]+ um2 of the outline unobstructed outside the square' \
	  '^FAIL: abstract ')
	$(PYTHON) tests/bad/view_faults.py closed $(BAD_VIEW_LEF) $(BAD_DIR)/view_lef/closed.lef
	$(call run_status,$(BAD_DIR)/view_lef/closed,$(call view_lef_check,$(BAD_DIR)/view_lef/closed.lef))
	$(call expect_failure,$(BAD_DIR)/view_lef/closed,'^FAIL obstruction on M1 over the square' \
	  '^FAIL obstruction on M7 over the square' '^FAIL obstruction on M8 over the mesh opening' \
	  '^FAIL obstruction on M9 over the mesh opening' '^FAIL: abstract .*. 9 faults')

# timing model: the setup of one input 60 ps later and the clock-to-output arcs of one output
# gone; the model as written must pass first
BAD_VIEW_LIB_DIR = $(BAD_DIR)/view_lib
bad_view_lib:
	rm -rf $(BAD_VIEW_LIB_DIR) && mkdir -p $(BAD_VIEW_LIB_DIR)
	$(call view_model,ss,$(BAD_VIEW_NETLIST),$(BAD_VIEW_SPEF),$(BAD_VIEW_SDC),$(BAD_VIEW_LIB_DIR)/written.lib) \
	  > $(BAD_VIEW_LIB_DIR)/written.txt 2>&1 || { tail -n 20 $(BAD_VIEW_LIB_DIR)/written.txt; exit 1; }
	$(call view_block_figures,ss,$(BAD_VIEW_NETLIST),$(BAD_VIEW_SPEF),$(BAD_VIEW_SDC),$(BAD_VIEW_LIB_DIR)/block.tsv) \
	  > $(BAD_VIEW_LIB_DIR)/block.txt 2>&1 || { tail -n 20 $(BAD_VIEW_LIB_DIR)/block.txt; exit 1; }
	$(call view_model_figures,$(BAD_VIEW_LIB_DIR)/written.lib,$(BAD_VIEW_SDC),$(BAD_VIEW_LIB_DIR)/written.tsv) \
	  > $(BAD_VIEW_LIB_DIR)/written_figures.txt 2>&1 || { tail -n 20 $(BAD_VIEW_LIB_DIR)/written_figures.txt; exit 1; }
	$(call view_compare,$(BAD_VIEW_LIB_DIR)/block.tsv,$(BAD_VIEW_LIB_DIR)/written.tsv,ss) | tail -n 1
	$(PYTHON) tests/bad/view_faults.py lib $(BAD_VIEW_LIB_DIR)/written.lib $(BAD_VIEW_LIB_DIR)/faulty.lib \
	  --shift '$(BAD_VIEW_SHIFT)' --drop '$(BAD_VIEW_DROP)'
	$(call view_model_figures,$(BAD_VIEW_LIB_DIR)/faulty.lib,$(BAD_VIEW_SDC),$(BAD_VIEW_LIB_DIR)/faulty.tsv) \
	  > $(BAD_VIEW_LIB_DIR)/faulty_figures.txt 2>&1 || { tail -n 20 $(BAD_VIEW_LIB_DIR)/faulty_figures.txt; exit 1; }
	$(call run_status,$(BAD_VIEW_LIB_DIR),$(call view_compare,$(BAD_VIEW_LIB_DIR)/block.tsv,$(BAD_VIEW_LIB_DIR)/faulty.tsv,ss))
	$(call expect_failure,$(BAD_VIEW_LIB_DIR),'^FAIL [^ ]+ setup: block -?[0-9.]+. model -?[0-9.]+$$' \
	  '^FAIL [^ ]+ setup: block -?[0-9.]+. model untimed' '^FAIL: timing model ss')

# SPEF: the second half of the nets cut off; the whole file must pass first
bad_view_spef:
	rm -rf $(BAD_DIR)/view_spef && mkdir -p $(BAD_DIR)/view_spef
	$(call view_spef_check,ss,$(BAD_VIEW_NETLIST),$(BAD_VIEW_SPEF)) > $(BAD_DIR)/view_spef/whole.txt 2>&1 \
	  || { tail -n 20 $(BAD_DIR)/view_spef/whole.txt; exit 1; }
	tail -n 1 $(BAD_DIR)/view_spef/whole.txt
	$(PYTHON) tests/bad/view_faults.py spef $(BAD_VIEW_SPEF) $(BAD_DIR)/view_spef/truncated.spef
	$(call run_status,$(BAD_DIR)/view_spef,$(call view_spef_check,ss,$(BAD_VIEW_NETLIST),$(BAD_DIR)/view_spef/truncated.spef))
	$(call expect_failure,$(BAD_DIR)/view_spef,'^drivers without parasitics: [1-9]' \
	  '^FAIL: SPEF .* [1-9][0-9]* loaded nets without full parasitics')

# an abstract held to release 1.0's: one pin's shapes moved by a track, one pin renamed and the
# size a row taller
bad_lef_same: $(BAD_VIEW_LEF)
	rm -rf $(BAD_DIR)/lef_same && mkdir -p $(BAD_DIR)/lef_same
	$(PYTHON) tests/bad/lef_faults.py $(BAD_VIEW_LEF) $(BAD_DIR)/lef_same/faulty.lef
	$(call run_status,$(BAD_DIR)/lef_same,$(PYTHON) scripts/lef_same.py $(BAD_VIEW_LEF) $(BAD_DIR)/lef_same/faulty.lef)
	$(call expect_failure,$(BAD_DIR)/lef_same,'^FAIL size 304.668 x 203.310. where the reference is 304.668 x 203.040' '^FAIL pin s_axil_awaddr\[0\]: shapes' \
	  '^FAIL pin m_axis_tdata\[0\] is missing' '^FAIL pin m_axis_tdata_renamed is not in the reference' '^LEF FAIL')

bad_inputs: bad_scan bad_vt_share bad_flow_gate bad_reset4 bad_full_loop bad_floorplan bad_routed bad_slice bad_views bad_eco_cones

# feed points of the IR-drop analysis on the M9 straps of the final layout
POWER_SOURCES_DEF ?= $(PNR_RESULTS)/6_final.def
POWER_SOURCES_PITCH ?= 43.2
POWER_SOURCES ?= signoff/power_sources.toml

.PHONY: power_sources
power_sources:
	@test -f "$(POWER_SOURCES_DEF)" || { echo "power_sources: no DEF '$(POWER_SOURCES_DEF)'"; exit 1; }
	@mkdir -p $(dir $(POWER_SOURCES))
	$(PYTHON) scripts/power_sources.py $(POWER_SOURCES_DEF) --pitch $(POWER_SOURCES_PITCH) --out $(POWER_SOURCES)
