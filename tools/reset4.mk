# four-state reset check
# RESET4_RTL runs it on another copy of the RTL folder
RESET4_DIR := $(BUILD)/reset4
RESET4_RTL ?= rtl
RESET4_THREADS ?= $(THREADS)
RESET4_SOURCES = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
  $(patsubst rtl/%,$(RESET4_RTL)/%,$(RTL_SOURCES)) tests/reset4/reset4_tb.sv

.PHONY: reset4
reset4:
	@mkdir -p $(RESET4_DIR)
	printf '%s\n' -I$(RESET4_RTL) $(RESET4_SOURCES) > $(RESET4_DIR)/files.f
	poppy sim -f $(RESET4_DIR)/files.f --timescale 1ns/1ps --top reset4_tb --seed 1 --threads $(RESET4_THREADS) \
	  > $(RESET4_DIR)/run.log 2>&1 || { tail -n 30 $(RESET4_DIR)/run.log; exit 1; }
	! grep -m 10 '^ERROR' $(RESET4_DIR)/run.log
	tail -n 1 $(RESET4_DIR)/run.log | grep -x 'RESET4 PASS'
