RTL := ../../../rtl
BUILD ?= ../../../build/unit_host
VERILATOR ?= verilator
VFLAGS := --binary -j 2 -Wall --assert

TESTS := host_in host_out csr reset_clock

host_in_SOURCES := tb_host_in.sv $(RTL)/mle_host_in.v
host_out_SOURCES := tb_host_out.sv $(RTL)/mle_host_out.v
csr_SOURCES := tb_csr.sv $(RTL)/mle_csr.v $(RTL)/mle_status.v $(RTL)/reset_sync.v
reset_clock_SOURCES := tb_reset_clock.sv $(RTL)/reset_sync.v $(RTL)/clock_gate.v ICGx1_ASAP7_75t_R.v

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

lint:
	$(VERILATOR) --lint-only -Wall $(RTL)/mle_host_in.v
	$(VERILATOR) --lint-only -Wall $(RTL)/mle_host_out.v
	$(VERILATOR) --lint-only -Wall $(RTL)/mle_status.v
	$(VERILATOR) --lint-only -Wall $(RTL)/mle_csr.v
	$(VERILATOR) --lint-only -Wall $(RTL)/reset_sync.v
	$(VERILATOR) --lint-only -Wall --top-module clock_gate $(RTL)/clock_gate.v ICGx1_ASAP7_75t_R.v

# a run passes only on its own summary line with no failures
$(TESTS):
	$(VERILATOR) $(VFLAGS) --top-module tb_$@ --Mdir $(BUILD)/$@ $($@_SOURCES)
	$(BUILD)/$@/Vtb_$@ > $(BUILD)/$@.log 2>&1; status=$$?; cat $(BUILD)/$@.log; test $$status -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/$@.log
