# surviving mutants of the sign-off's mutant check: each beside the unmutated design in one
# simulation, and the model checks of runs/mutants.rst
# The recipes call make again with this file named, so a guard keeps a second reading out.
ifndef MUTANTS_MK
MUTANTS_MK := 1

.PHONY: mutant_compare mutant_compare_bad mutant_proofs mutant_copies

MUTANTS ?= 1 7 14 27 90 99 103
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_THREADS ?= 4
MUTANT_BUILD_THREADS ?= $(MUTANT_THREADS)
MUTANT_MAKE = $(MAKE) --no-print-directory -f Makefile -f tests/mutants.mk

# copies of rtl/, the design's with every module name prefixed ref_ and each mutant's with mut_
MUTANT_MODULES := $(shell sed -nE 's/^module\s+(\w+).*/\1/p' $(RTL_SOURCES) | paste -sd '|')

# $(call mutant_copy,FOLDER,PREFIX,PATCH)
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	$(if $(3),patch -d $(1) -p1 -s --fuzz=0 --no-backup-if-mismatch < $(3))
	sed -E -i 's/^(\s*(module\s+)?)($(MUTANT_MODULES))\b/\1$(2)\3/' $(1)/rtl/*.v
	@if grep -Eq '^\s*(module\s+)?($(MUTANT_MODULES))\b' $(1)/rtl/*.v; then echo "$@: a module name was not prefixed"; exit 1; fi
	touch $(1)/copied
endef

$(MUTANT_DIR)/src/ref/copied: $(RTL_SOURCES) $(RTL_HEADERS)
	$(call mutant_copy,$(@D),ref_,)

# The mutated RTL's own simulation checks start only with +mutant_checks, because they would stop
# the run at a fault that the ports need not show (mutant 7 trips the sequencer's operand-load check).
$(MUTANT_DIR)/src/m%/copied: tests/mutants/m%.patch $(RTL_SOURCES) $(RTL_HEADERS)
	$(call mutant_copy,$(@D),mut_,$<)
	sed -i 's/^\(\s*\)checking = 1.b1;$$/\1checking = $$test$$plusargs("mutant_checks");/' $(@D)/rtl/*.v
	@test $$(grep -l 'checking = $$test$$plusargs' $(@D)/rtl/*.v | wc -l) -eq 5 || { echo "$@: not every check was found"; exit 1; }

mutant_copies: $(MUTANT_DIR)/src/ref/copied $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/src/m$(mutant)/copied)

# testbench copy with the random runs and the withdrawn head added to its list of runs
MUTANT_BENCH := $(MUTANT_DIR)/bench/mle_tb.sv

$(MUTANT_BENCH): tb/mle_tb.sv
	@mkdir -p $(@D)
	sed -e '/^  initial begin : main$$/i `include "random_runs.svh"\n' \
	  -e 's/^      "reset_both": run_reset_both();$$/&\n      "random_resets": run_random(1);\n      "random_stalls": run_random(0);\n      "withdraw": run_withdraw();/' \
	  $< > $@
	@grep -q '^`include "random_runs.svh"' $@ && grep -q '"withdraw": run_withdraw' $@ \
	  || { echo "$@: the testbench no longer has the lines the runs are added at"; rm -f $@; exit 1; }

# the pair, built as full_loop builds the testbench, from all-ones or all-zeros states by +verilator+rand+reset
$(MUTANT_DIR)/m%/Vmle_tb: $(MUTANT_DIR)/src/m%/copied $(MUTANT_DIR)/src/ref/copied $(MUTANT_BENCH) \
  tests/mutants/mle_pair.sv tests/mutants/random_runs.svh $(wildcard tb/models/*.v)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(MUTANT_BUILD_THREADS) --top-module mle_tb \
	  --Mdir $(@D)/obj --x-initial unique --x-assign unique -I$(MUTANT_DIR)/src/m$*/rtl -Itests/mutants \
	  $(MUTANT_BENCH) tests/mutants/mle_pair.sv $(wildcard tb/models/*.v) \
	  $(addprefix $(MUTANT_DIR)/src/ref/,$(RTL_SOURCES)) $(addprefix $(MUTANT_DIR)/src/m$*/,$(RTL_SOURCES)) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vmle_tb $@

# runs: the testbench's own, then random ones with resets and with long output stalls
MUTANT_CYCLES ?= 600000
MUTANT_RESET_SEEDS ?= 1 2 3
MUTANT_STALL_SEEDS ?= 1 2 3 4
MUTANT_START ?= 1
MUTANT_CHECKS ?= off
MUTANT_RUN_TIMEOUT ?= 3600
MUTANT_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MUTANT_RUNS := $(MUTANT_BENCH_RUNS) $(addprefix random_resets.,$(MUTANT_RESET_SEEDS)) $(addprefix random_stalls.,$(MUTANT_STALL_SEEDS))

mutant_plusargs = +verilator+seed+1 +verilator+rand+reset+$(MUTANT_START) +period_ns=0.709 +test=$(basename $(1)) \
  $(if $(suffix $(1)),+seed=$(subst .,,$(suffix $(1))) +cycles=$(MUTANT_CYCLES)) $(if $(filter on,$(MUTANT_CHECKS)),+mutant_checks)

# each run leaves its log and a line of clk cycles compared and verdict, which the summary judges
$(MUTANT_DIR)/%.verdict: FORCE
	@mkdir -p $(@D)
	@log=$(basename $@).log; status=0; \
	timeout $(MUTANT_RUN_TIMEOUT) $(MUTANT_DIR)/$(firstword $(subst /, ,$*))/Vmle_tb \
	  $(call mutant_plusargs,$(notdir $*)) > $$log 2>&1 || status=$$?; \
	cycles=$$(sed -nE 's/^COMPARE ([0-9]+) clk cycles.*/\1/p' $$log | tail -n 1); \
	if [ $$status -eq 124 ]; then verdict="FAIL timed out after $(MUTANT_RUN_TIMEOUT) s"; \
	elif [ -z "$$cycles" ]; then verdict="FAIL ended without a comparison (exit $$status) $$(grep -m 1 '%Error' $$log)"; \
	elif ! grep -qx 'COMPARE PASS' $$log; then verdict="FAIL $$(grep -m 1 -E '^(MISMATCH|COMPARE FAIL)' $$log)"; \
	elif ! grep -qx 'BENCH PASS' $$log; then verdict="FAIL $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; \
	else verdict=pass; fi; \
	echo "$${cycles:-0} $$verdict" > $@

MUTANT_VERDICTS = $(foreach mutant,$(MUTANTS),$(foreach run,$(MUTANT_RUNS),$(MUTANT_DIR)/m$(mutant)/runs/$(run).verdict))

# The builds run side by side on one thread each. A run that does not end, ends without a
# comparison or fails the testbench's own checks counts as failed, as does any mismatch.
mutant_compare:
	$(MUTANT_MAKE) -j $(MUTANT_THREADS) MUTANT_BUILD_THREADS=1 $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/m$(mutant)/Vmle_tb)
	$(MUTANT_MAKE) -j $(MUTANT_THREADS) $(MUTANT_VERDICTS)
	@{ printf '%-7s %-18s %12s  %s\n' mutant run cycles verdict; \
	for mutant in $(MUTANTS); do total=0; \
	  for run in $(MUTANT_RUNS); do read cycles verdict < $(MUTANT_DIR)/m$$mutant/runs/$$run.verdict; \
	    printf '%-7s %-18s %12s  %s\n' $$mutant $$run $$cycles "$$verdict"; total=$$((total + cycles)); \
	  done; printf '%-7s %-18s %12s\n' $$mutant total $$total; \
	done; } | tee $(MUTANT_DIR)/compare.txt
	@failed=$$(cat $(MUTANT_VERDICTS) | grep -cv ' pass$$' || true); \
	echo "$$failed of $(words $(MUTANT_VERDICTS)) runs failed" | tee -a $(MUTANT_DIR)/compare.txt; test $$failed -eq 0

# mutant 27 with a master that withdraws tvalid at a granted head: the comparison must fail on
# s_axis_tready, or the harness would be shown to miss a difference that exists
mutant_compare_bad: $(MUTANT_DIR)/m27/Vmle_tb
	@mkdir -p $(MUTANT_DIR)/bad
	-timeout $(MUTANT_RUN_TIMEOUT) $< $(call mutant_plusargs,withdraw) > $(MUTANT_DIR)/bad/withdraw.log 2>&1
	@grep -E '^(MISMATCH|COMPARE)' $(MUTANT_DIR)/bad/withdraw.log | head -n 4
	@grep -q '^COMPARE FAIL: first mismatch' $(MUTANT_DIR)/bad/withdraw.log \
	  && grep -q '^MISMATCH .*: s_axis_tready is' $(MUTANT_DIR)/bad/withdraw.log \
	  && echo "$@: the withdrawn head was caught" \
	  || { echo "$@: no mismatch reported for the withdrawn head"; exit 1; }

# model checks, on SymbiYosys with ABC's PDR, each in a folder of its own with its sources
# m27_rule, m103 and m99 pass when proved and m27_free when it fails. A check that reaches the
# time limit of its .sby file is reported as undecided and fails the target, as m99 did when it
# was recorded.
MUTANT_PROOFS ?= m27_rule m27_free m103 m99
MUTANT_PROOF_DIR = $(MUTANT_DIR)/proofs
MUTANT_PROOF_EXPECT_m27_rule = PASS
MUTANT_PROOF_EXPECT_m27_free = FAIL
MUTANT_PROOF_EXPECT_m103 = PASS
MUTANT_PROOF_EXPECT_m99 = PASS
RTL_SEQUENCER_HEADERS = $(addprefix rtl/,mle_params.vh mle_lane_timing.vh mle_addsub_timing.vh mle_schedule.vh)

$(MUTANT_PROOF_DIR)/m27/staged: tests/mutants/m27.patch $(RTL_SOURCES) tests/mutants/m27.sby tests/mutants/m27_host_in.sv
	rm -rf $(@D) && mkdir -p $(@D)
	$(call mutant_copy,$(@D)/mutant,mut_,$<)
	cp rtl/mle_host_in.v tests/mutants/m27.sby tests/mutants/m27_host_in.sv $(@D)/
	cp $(@D)/mutant/rtl/mle_host_in.v $(@D)/mut_mle_host_in.v
	touch $@

# the checks are read into a copy of the sequencer, at its end
$(MUTANT_PROOF_DIR)/sequencer/staged: rtl/mle_sequencer.v rtl/mle_schedule.v $(RTL_SEQUENCER_HEADERS) \
  tests/mutants/sequencer.sby tests/mutants/m103_check.vh tests/mutants/m99_check.vh
	rm -rf $(@D) && mkdir -p $(@D)
	cp rtl/mle_schedule.v $(RTL_SEQUENCER_HEADERS) tests/mutants/sequencer.sby tests/mutants/m103_check.vh \
	  tests/mutants/m99_check.vh $(@D)/
	sed 's/^endmodule$$/`include "mutant_check.vh"\n\nendmodule/' rtl/mle_sequencer.v > $(@D)/mle_sequencer.v
	@test $$(grep -c '^`include "mutant_check.vh"' $(@D)/mle_sequencer.v) -eq 1 || { echo "$@: no end of module"; exit 1; }
	touch $@

mutant_proof_files = $(if $(filter m27_%,$(1)),$(MUTANT_PROOF_DIR)/m27,$(MUTANT_PROOF_DIR)/sequencer)
mutant_proof_task = $(if $(filter m27_%,$(1)),m27.sby $(patsubst m27_%,%,$(1)),sequencer.sby $(1))

$(MUTANT_PROOF_DIR)/%.result: FORCE
	@cd $(call mutant_proof_files,$*) && { sby -f -d $(abspath $(MUTANT_PROOF_DIR))/$* $(call mutant_proof_task,$*) \
	  > $(abspath $(MUTANT_PROOF_DIR))/$*.log 2>&1 || true; }
	@log=$(MUTANT_PROOF_DIR)/$*.log; \
	status=$$(sed -nE 's/.*DONE \(([A-Z]+), rc=.*/\1/p' $$log | tail -n 1); \
	time=$$(sed -nE 's/.*summary: Elapsed clock time .*\(([0-9]+)\)/\1/p' $$log | tail -n 1); \
	step=$$(sed -nE 's/.*failed assertion .* step ([0-9]+)$$/\1/p' $$log | head -n 1); \
	case "$$status" in \
	  PASS) outcome="proved in $$time s";; \
	  FAIL) outcome="fails at step $$step, after $$time s";; \
	  TIMEOUT|UNKNOWN) outcome="undecided after $$time s ($$status)";; \
	  *) outcome="did not run ($${status:-no status}), see $$log";; \
	esac; \
	if [ "$$status" = "$(MUTANT_PROOF_EXPECT_$*)" ]; then verdict=pass; else verdict=FAIL; fi; \
	echo "$* $$verdict $$outcome" > $@

mutant_proofs: $(MUTANT_PROOF_DIR)/m27/staged $(MUTANT_PROOF_DIR)/sequencer/staged
	$(MUTANT_MAKE) -j $(MUTANT_THREADS) $(addprefix $(MUTANT_PROOF_DIR)/,$(addsuffix .result,$(MUTANT_PROOFS)))
	@cat $(addprefix $(MUTANT_PROOF_DIR)/,$(addsuffix .result,$(MUTANT_PROOFS))) | tee $(MUTANT_PROOF_DIR)/proofs.txt
	@! grep -qv '^[a-z0-9_]* pass ' $(MUTANT_PROOF_DIR)/proofs.txt

endif
