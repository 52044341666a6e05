RTL := ../../rtl
BUILD ?= ../../build/unit_arith
SEED ?= 1
JOBS ?= 3

VERILATOR_FLAGS := --binary -j $(JOBS) --assert --x-assign unique --x-initial unique -I$(RTL)

LANE_SOURCES := tb_mle_lane.sv $(RTL)/mle_lane.v $(RTL)/mle_limb_mul.v clock_gate_model.v
ADDSUB_SOURCES := tb_mle_addsub.sv $(RTL)/mle_addsub.v clock_gate_model.v

.PHONY: all lane addsub
all: lane addsub

$(BUILD)/lane_vectors.hex $(BUILD)/addsub_vectors.hex &: gen_vectors.py $(RTL)/mle_lane_timing.vh
	python3 gen_vectors.py --rtl $(RTL) --out $(BUILD) --seed $(SEED)

$(BUILD)/lane/Vtb_mle_lane: $(LANE_SOURCES) $(RTL)/mle_lane_timing.vh
	mkdir -p $(BUILD)/lane
	verilator $(VERILATOR_FLAGS) --top-module tb_mle_lane --Mdir $(BUILD)/lane $(LANE_SOURCES)

$(BUILD)/addsub/Vtb_mle_addsub: $(ADDSUB_SOURCES) $(RTL)/mle_addsub_timing.vh
	mkdir -p $(BUILD)/addsub
	verilator $(VERILATOR_FLAGS) --top-module tb_mle_addsub --Mdir $(BUILD)/addsub $(ADDSUB_SOURCES)

lane: $(BUILD)/lane/Vtb_mle_lane $(BUILD)/lane_vectors.hex
	$(BUILD)/lane/Vtb_mle_lane +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+quiet +vectors=$(BUILD)/lane_vectors.hex

addsub: $(BUILD)/addsub/Vtb_mle_addsub $(BUILD)/addsub_vectors.hex
	$(BUILD)/addsub/Vtb_mle_addsub +verilator+seed+$(SEED) +verilator+rand+reset+2 +verilator+quiet +vectors=$(BUILD)/addsub_vectors.hex
