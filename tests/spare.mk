# spare report on bad inputs: faulty copies of the spare layout's DEF, each of which the report must
# refuse for its own reason

SPARE_FAULTS = floating clock unclocked keepout control most
SPARE_BAD_TARGETS = $(addprefix bad_spare_,$(SPARE_FAULTS))

.PHONY: bad_spare_report bad_spare_faults $(SPARE_BAD_TARGETS)

bad_spare_report: $(SPARE_BAD_TARGETS)

# The good DEF must pass, or be open only on a reach that the pending list names, before its copies
# mean anything. The six copies are written at once, so every fault target shares this one
bad_spare_faults:
	@test -n "$(BAD_DIR)" || { echo "$@: BAD_DIR is not set"; exit 1; }
	@test -f "$(SPARE_DEF)" || { echo "$@: no DEF '$(SPARE_DEF)', give SPARE_DEF"; exit 1; }
	rm -rf $(BAD_DIR)/spare && mkdir -p $(BAD_DIR)/spare
	$(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(SPARE_REPORT_ARGS) --out $(BAD_DIR)/spare/good.txt \
	  > $(BAD_DIR)/spare/good.log 2>&1 || { grep -E '^(FAIL|SPARE)' $(BAD_DIR)/spare/good.log; exit 1; }
	@grep -Ex 'SPARE (PASS|OPEN \(listed: spare_reach\))' $(BAD_DIR)/spare/good.txt \
	  || { echo "$@: the good DEF is open on more than its reach"; exit 1; }
	$(PYTHON) tests/bad/spare_faults.py $(SPARE_DEF) $(BAD_DIR)/spare | tee $(BAD_DIR)/spare/faults.txt

$(SPARE_BAD_TARGETS): bad_spare_%: bad_spare_faults
	$(call run_status,$(BAD_DIR)/spare_$*,$(PYTHON) scripts/spare_report.py $(BAD_DIR)/spare/$*.def \
	  $(SPARE_REPORT_ARGS) --out $(BAD_DIR)/spare_$*/report.txt)
	$(call expect_failure,$(BAD_DIR)/spare_$*,$(SPARE_MESSAGES_$*))

# a gate input of the first group off its tie net
SPARE_MESSAGES_floating = '^  floating +1$$' '^FAIL connections: [^ ]+ [A-Z0-9]+ floats$$' '^SPARE FAIL \(connections\)$$'

# the clock pin of the first spare flop on a clock net of the design
SPARE_MESSAGES_clock = '^FAIL connections: [^ ]+ CLK is on clock net ' '^SPARE FAIL \(connections\)$$'

# the clk port's net left with its port alone, so the clock trace reaches no pin
SPARE_MESSAGES_unclocked = '^FAIL input: the trace from port clk reaches no input pin$$' '^SPARE FAIL \(input\)$$'

# a tie-high cell moved into the keep-out
SPARE_MESSAGES_keepout = '^FAIL keep clear: [^ ]+ overlaps the keep-clear box keep-out and its halo$$' \
  '^SPARE FAIL \(keep clear\)$$'

# the control groups removed; the share may drop below its bound and the reach below its listed
# figure as well
SPARE_MESSAGES_control = '^FAIL capacity: [1-9][0-9]* of [0-9]+ functions short .*AO33' \
  '^SPARE FAIL \((share. )?(reach. )?capacity\)$$'

# three standard groups in four removed, the control groups kept
SPARE_MESSAGES_most = '^FAIL share: [0-9.]+% of [0-9]+ cells. target ' '^FAIL reach: [0-9.]+% of [0-9]+ free sites within ' \
  '^SPARE FAIL \(share. reach\)$$'
