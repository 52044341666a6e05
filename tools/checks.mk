# simulator and layout-tool commands of the checks in tests/checks.mk
# a check run leaves its messages in FOLDER/check.log and its exit status in FOLDER/status

CHECKS_LAYOUT = $(or $(PNR_EXE),/usr/local/bin/laypnr) -no_init -threads $(CHECKS_THREADS) -exit

# $(call scan_shift_run,FOLDER) runs the shift bench on FOLDER/files.f and FOLDER/scan_chains.svh
define scan_shift_run
	cd $(1) && status=0 && { /usr/bin/time -v -o resources.log poppy sim -f files.f -I. --timescale 1ns/1ps \
	  --top scan_tb --seed $(SCAN_SEED) --threads $(CHECKS_THREADS) -nospecify > check.log 2>&1 || status=$$?; } && \
	  echo $$status > status
endef

# $(call layout_script,SCRIPT,LOG) runs a Tcl script of OpenROAD commands, with the
# script's inputs in the environment, and fails with it
define layout_script
	$(CHECKS_LAYOUT) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# $(call layout_check_run,FOLDER,SCRIPT) runs one of the layout checks
define layout_check_run
	status=0 && { $(CHECKS_LAYOUT) $(2) > $(1)/check.log 2>&1 || status=$$?; } && echo $$status > $(1)/status
endef
