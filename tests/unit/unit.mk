# Unit testbenches in Verilator: make -f tests/unit/unit.mk unit

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD ?= $(ROOT)/build/unit
SEED ?= 1
UNROLL ?= 3
JOBS := 4

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:

# Models and sources
CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS = $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v
SRAM_MODELS = $(SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAMS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

RTL := $(ROOT)/rtl
BENCH := $(ROOT)/tests/unit
CIPHER_RTL := $(sort $(wildcard $(RTL)/cipher*.sv)) $(RTL)/unmask.sv $(RTL)/cell_clkgate.sv
RAM_RTL := $(addprefix $(RTL)/,ram_ctrl.sv sram_data.sv sram_check.sv hsiao_encode.sv hsiao_check.sv)
NVM_RTL := $(RTL)/nvm_port.sv
RING_RTL := $(addprefix $(RTL)/,ring_node.sv ring_handshake.sv cell_sync2.sv)
TOP_RTL := $(sort $(wildcard $(RTL)/*.sv))

VERILATE = verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

# The SRAM models carry no timescale. Registers and macro contents start from random values,
# which the RAM sweep and the reset checks rely on.
MEMORY_FLAGS = --timescale 1ns/1ps --x-initial unique --x-assign unique
RANDOM_START = +verilator+rand+reset+2

# $(call build,log,verilator arguments)
define build
@echo "verilate $(@D)"
@mkdir -p $(@D)
@$(VERILATE) -Mdir $(@D) $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "build failed, see $(1)"; exit 1; }
endef

# The SRAM models print every access, so those lines stay out of the logs.
# $(call run,binary,log,pass line,plusargs)
define run
@echo "run $(2)"
@$(1) +verilator+seed+$(SEED) $(4) 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $(2) || { tail -n 20 $(2); echo "FAILED, see $(2)"; exit 1; }
@grep -E '$(3)' $(2) || { tail -n 20 $(2); echo "no pass line in $(2)"; exit 1; }
endef

# A fault run passes only if it fails with the given error and with no other.
# $(call expect_failure,binary,log,error,plusargs)
define expect_failure
@echo "run $(2), expecting failure"
@if $(1) +verilator+seed+$(SEED) $(4) > $(2) 2>&1; then echo "$(2): the run passed with the fault in place"; exit 1; fi
@grep -q '^ERROR .*$(3)' $(2) || { tail -n 20 $(2); echo "$(2): expected error missing"; exit 1; }
@if grep '^ERROR' $(2) | grep -v '$(3)'; then echo "$(2): other errors besides the expected one"; exit 1; fi
@echo "$(2): failed as expected, $$(grep -c '^ERROR' $(2)) error lines"
endef

.PHONY: unit unit-cipher unit-ram unit-nvm unit-ring unit-top unit-faults check-verilator check-pdk

unit: unit-cipher unit-ram unit-nvm unit-ring unit-top unit-faults

# Tools
check-verilator:
	@command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }

check-pdk: check-verilator
	@for model in $(CELL_MODELS) $(SRAM_MODELS); do \
	  test -f "$$model" || { echo "missing model $$model (PDK_ROOT=$(PDK_ROOT))"; exit 1; }; \
	done

# Cipher
CIPHER_UNROLLS := 3 4 6
CIPHER_RUNS := $(addprefix unit-cipher-,$(CIPHER_UNROLLS))
CIPHER_ARGS = +seed=$(SEED) +vectors=$(ROOT)/tests/cases/cipher_vectors.hex +layers=$(ROOT)/tests/cases/cipher_layers.hex
.PHONY: $(CIPHER_RUNS)

$(UNIT_BUILD)/cipher_u%/Vcipher_tb: $(CIPHER_RTL) $(BENCH)/cipher_tb.sv | check-pdk
	$(call build,$(UNIT_BUILD)/cipher_u$*.build.log,-DFUNCTIONAL -DUNIT_DELAY= -GU=$* --top-module cipher_tb $(CELL_MODELS) $(CIPHER_RTL) $(BENCH)/cipher_tb.sv)

$(CIPHER_RUNS): unit-cipher-%: $(UNIT_BUILD)/cipher_u%/Vcipher_tb
	$(call run,$<,$(UNIT_BUILD)/cipher_u$*.log,^cipher_tb PASSED,$(CIPHER_ARGS))

unit-cipher: $(CIPHER_RUNS)

# Faults in the cipher bench
FAULTS := refresh unmask_load unmask_data
FAULT_RUNS := $(addprefix unit-fault-,$(FAULTS))
fault_error_refresh := refresh: .* equal in
fault_error_unmask_load := unmask: hold registers changed
fault_error_unmask_data := unmask: ct_data .* is not
.PHONY: $(FAULT_RUNS)

$(FAULT_RUNS): unit-fault-%: $(UNIT_BUILD)/cipher_u3/Vcipher_tb
	$(call expect_failure,$<,$(UNIT_BUILD)/fault_$*.log,$(fault_error_$*),$(CIPHER_ARGS) +fault=$*)

unit-faults: $(FAULT_RUNS)

# RAM controller
$(UNIT_BUILD)/ram/Vram_ctrl_tb: $(RAM_RTL) $(BENCH)/ram_ctrl_tb.sv $(BENCH)/ram_pdk_models.vlt | check-pdk
	$(call build,$(UNIT_BUILD)/ram.build.log,$(MEMORY_FLAGS) --top-module ram_ctrl_tb $(BENCH)/ram_pdk_models.vlt $(SRAM_MODELS) $(RAM_RTL) $(BENCH)/ram_ctrl_tb.sv)

unit-ram: $(UNIT_BUILD)/ram/Vram_ctrl_tb
	$(call run,$<,$(UNIT_BUILD)/ram.log,^ram_ctrl_tb PASS,$(RANDOM_START) +columns=$(ROOT)/tests/cases/hsiao_columns.hex)

# NVM port
$(UNIT_BUILD)/nvm/Vnvm_port_tb: $(NVM_RTL) $(BENCH)/nvm_port_tb.sv | check-verilator
	$(call build,$(UNIT_BUILD)/nvm.build.log,$(MEMORY_FLAGS) --top-module nvm_port_tb $(NVM_RTL) $(BENCH)/nvm_port_tb.sv)

unit-nvm: $(UNIT_BUILD)/nvm/Vnvm_port_tb
	$(call run,$<,$(UNIT_BUILD)/nvm.log,^nvm_port_tb PASS,$(RANDOM_START))

# Register ring
$(UNIT_BUILD)/ring/Vring_node_tb: $(RING_RTL) $(BENCH)/ring_node_tb.sv | check-verilator
	$(call build,$(UNIT_BUILD)/ring.build.log,$(MEMORY_FLAGS) -GU=$(UNROLL) --top-module ring_node_tb $(RING_RTL) $(BENCH)/ring_node_tb.sv)

unit-ring: $(UNIT_BUILD)/ring/Vring_node_tb
	$(call run,$<,$(UNIT_BUILD)/ring.log,^ring_node_tb PASS,$(RANDOM_START))

# Mask generators and their reseed
MASKGEN_RTL := $(addprefix $(RTL)/,maskgen.sv mask_slice.sv entropy.sv)
MASKGEN_UNROLLS := 3 4 6
MASKGEN_RUNS := $(addprefix unit-maskgen-,$(MASKGEN_UNROLLS))
MASKGEN_FAULTS := lfsr_stuck no_step no_seed
MASKGEN_FAULT_RUNS := $(addprefix unit-fault-,$(MASKGEN_FAULTS))
fault_error_lfsr_stuck := nvm slice 6: mask
fault_error_no_step := nvm slice [0-9]*: mask
fault_error_no_seed := ram slice 6: mask
.PHONY: unit-maskgen $(MASKGEN_RUNS) $(MASKGEN_FAULT_RUNS)

$(UNIT_BUILD)/maskgen_u%/Vmaskgen_tb: $(MASKGEN_RTL) $(BENCH)/maskgen_tb.sv | check-verilator
	$(call build,$(UNIT_BUILD)/maskgen_u$*.build.log,-GU=$* --top-module maskgen_tb $(MASKGEN_RTL) $(BENCH)/maskgen_tb.sv)

$(MASKGEN_RUNS): unit-maskgen-%: $(UNIT_BUILD)/maskgen_u%/Vmaskgen_tb
	$(call run,$<,$(UNIT_BUILD)/maskgen_u$*.log,^maskgen_tb PASSED,+seed=$(SEED))

$(MASKGEN_FAULT_RUNS): unit-fault-%: $(UNIT_BUILD)/maskgen_u3/Vmaskgen_tb
	$(call expect_failure,$<,$(UNIT_BUILD)/fault_$*.log,$(fault_error_$*),+seed=$(SEED) +fault=$*)

unit-maskgen: $(MASKGEN_RUNS)
unit-faults: $(MASKGEN_FAULT_RUNS)
unit: unit-maskgen

# Top level
$(UNIT_BUILD)/top/Vtop_smoke_tb: $(TOP_RTL) $(BENCH)/top_smoke_tb.sv $(BENCH)/ram_pdk_models.vlt | check-pdk
	$(call build,$(UNIT_BUILD)/top.build.log,$(MEMORY_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= -GU=$(UNROLL) --top-module top_smoke_tb $(BENCH)/ram_pdk_models.vlt $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL) $(BENCH)/top_smoke_tb.sv)

unit-top: $(UNIT_BUILD)/top/Vtop_smoke_tb
	$(call run,$<,$(UNIT_BUILD)/top.log,^[0-9]+ passed. 0 failed$$,$(RANDOM_START))

# Read rate of the top-level testbench at other unroll factors. The bench reads U from PARAM.
TB_FILES := $(addprefix $(ROOT)/tb/,tb_pkg.sv qarma_pkg.sv sram_models.sv linosa_mee_tb.sv)
RATE_UNROLLS := 4 6
RATE_RUNS := $(addprefix unit-top-rate-,$(RATE_UNROLLS))
.PHONY: unit-top-rate $(RATE_RUNS)

$(UNIT_BUILD)/top_rate_u%/Vlinosa_mee_tb: $(TOP_RTL) $(TB_FILES) | check-pdk
	$(call build,$(UNIT_BUILD)/top_rate_u$*.build.log,$(MEMORY_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= -DTB_UNROLL=$* --top-module linosa_mee_tb $(CELL_MODELS) $(TOP_RTL) $(TB_FILES))

# The bench reads its cipher vectors from the project root.
$(RATE_RUNS): unit-top-rate-%: $(UNIT_BUILD)/top_rate_u%/Vlinosa_mee_tb
	$(call run,cd $(ROOT) && $<,$(UNIT_BUILD)/top_rate_u$*.log,^BENCH PASS$$,+test=read_rate +period_ns=10)

unit-top-rate: $(RATE_RUNS)
