# the hand-off test of ECO 2 on release 1.3's RTL, which lacks the fix: the bench with eco2's
# testbench patch and without its RTL patch must fail status_handoff, on reads that show no busy bit
BAD_HANDOFF_DIR = $(ECO2_DIR)/bad_handoff
BAD_HANDOFF_SRC = $(BAD_HANDOFF_DIR)/src

.PHONY: bad_eco2_handoff
bad_eco2_handoff: $(ECO2_DESIGN)
	rm -rf $(BAD_HANDOFF_DIR)
	mkdir -p $(BAD_HANDOFF_SRC) $(BAD_HANDOFF_DIR)/run
	cp -r --parents $(ECO1_COPIED) $(BAD_HANDOFF_SRC)/
	for patch in $(ECO1_PATCHES) eco2/tb.patch; do patch -s -d $(BAD_HANDOFF_SRC) -p1 < $$patch; done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module mle_tb --Mdir $(BAD_HANDOFF_DIR)/obj \
	  -I$(BAD_HANDOFF_SRC)/rtl $(BAD_HANDOFF_SRC)/tb/mle_tb.sv $(wildcard tb/models/*.v) $(addprefix $(BAD_HANDOFF_SRC)/,$(RTL_SOURCES)) \
	  > $(BAD_HANDOFF_DIR)/build.txt 2>&1 || { tail -n 20 $(BAD_HANDOFF_DIR)/build.txt; exit 1; }
	$(call run_status,$(BAD_HANDOFF_DIR)/run,$(BAD_HANDOFF_DIR)/obj/Vmle_tb +test=status_handoff +seed=1 +period_ns=0.709 \
	  > $(BAD_HANDOFF_DIR)/run/bench.log && grep -v '^- ' $(BAD_HANDOFF_DIR)/run/bench.log | tail -n 1 | grep -qx 'BENCH PASS')
	$(call expect_failure,$(BAD_HANDOFF_DIR)/run,'no busy bit' 'BENCH FAIL status_handoff')

# the spare report on ECO 2's layout: without the used spare named it must refuse the spare's new
# connections, and it must refuse a used cell that is no spare
.PHONY: bad_eco2_spare_report
bad_eco2_spare_report:
	@test -f $(ECO2_RESULTS)/6_final.def || { echo "$@: no layout; make eco2 writes it"; exit 1; }
	$(call run_status,$(BAD_DIR)/eco2_undeclared,$(PYTHON) scripts/spare_report.py $(ECO2_RESULTS)/6_final.def \
	  $(SPARE_REPORT_ARGS) --out $(BAD_DIR)/eco2_undeclared/report.txt)
	$(call expect_failure,$(BAD_DIR)/eco2_undeclared,'^FAIL connections: [^ ]+ Y drives net ' '^SPARE FAIL \(connections\)$$')
	$(call run_status,$(BAD_DIR)/eco2_used,$(PYTHON) scripts/spare_report.py $(ECO2_RESULTS)/6_final.def \
	  $(SPARE_REPORT_ARGS) --used u_sequencer.job_valid_q \
	  --out $(BAD_DIR)/eco2_used/report.txt)
	$(call expect_failure,$(BAD_DIR)/eco2_used,'^FAIL input: used cell u_sequencer.job_valid_q is not a spare cell' '^SPARE FAIL \(input\)$$')
