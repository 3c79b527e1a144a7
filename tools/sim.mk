# Testbench runs in the simulator

comma := ,
BENCH_DIR := build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS := 6.667
BENCH_SECONDS := 120

# One run a word; a comma separates the plusargs of a run
BENCH_RUNS := test=formats test=misses test=collisions test=workload test=latency \
	test=backpressure test=reset_core test=reset_reg test=registers test=mbist \
	test=mbist_traffic test=random,seed=3
BENCH_4STATE_RUN := test=reset_core

# The macros' top modules come from tb/tfe_tb_macros.sv, which wraps the kit's
# core models and checks the BIST enable rule of the datasheets
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_CELL_MODELS)/sg13g2_udp.v \
	$(KIT_CELL_MODELS)/sg13g2_stdcell.v

BENCH_RTL := rtl/tfe_pkg.sv $(filter-out rtl/tfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_PACKAGES := tb/tfe_ref_pkg.sv tb/tfe_tb_pkg.sv
BENCH_TB := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard tb/*.sv)))
BENCH_DEFINES := -DFUNCTIONAL --timescale 1ns/1ps
BENCH_BINARY := $(BENCH_DIR)/obj/Vtfe_tb

# A run passes when its last line, past the simulator's closing report, is BENCH PASS
# A failed run is named by its first BENCH FAIL or error line
define bench_verdict
verdict=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(1) | tail -n 1); \
if grep -q 'BENCH FAIL' $(1) || [ "$$verdict" != "BENCH PASS" ]; then \
  echo "FAIL $(2): $$(grep -m 1 -E 'BENCH FAIL|%Error' $(1) || echo "$$verdict")"; false; \
else \
  echo "pass $(2) $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
fi
endef

.PHONY: bench bench-build bench-4state

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@echo "Building the bench in $(BENCH_DIR)/obj"
	@$(SIM_VERILATE) --binary --timing -j $(BENCH_THREADS) -Wno-fatal $(BENCH_DEFINES) \
		--top-module tfe_tb --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; false; }

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run#test=}; name=$${name//,/_}; name=$${name//=/}; \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  timeout $(BENCH_SECONDS) $(BENCH_BINARY) +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  { $(call bench_verdict,$$log,$$name); } || failed=1; \
	done; \
	exit $$failed

bench-4state:
	@mkdir -p $(BENCH_DIR)/logs
	@echo "Running $(BENCH_4STATE_RUN) in four states"
	@log=$(BENCH_DIR)/logs/4state.log; \
	timeout 600 $(SIM) --threads $(BENCH_THREADS) $(BENCH_DEFINES) --top tfe_tb \
		$(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) +$(subst $(comma), +,$(BENCH_4STATE_RUN)) \
		+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	{ $(call bench_verdict,$$log,4state); } && [ $$status -eq 0 ]

# Variant builds of the bench, each for runs of its own
# The jitter build takes a synchronizer model whose bits pass one cycle late
# at random, in place of rtl/tfe_sync.sv. Each lanes build compiles a copy of
# the package with LANES set to 2 or 4, values that are never committed.
JITTER_DIR := build/bench-jitter
JITTER_RTL := rtl/tfe_pkg.sv $(filter-out rtl/tfe_pkg.sv rtl/tfe_sync.sv,$(sort $(wildcard rtl/*.sv))) \
	tb/variants/tfe_sync_jitter.sv
JITTER_RUNS := test=mbist_status

LANES_COUNTS := 2 4
LANES_RUNS := test=probe_spacing

VARIANT_BINARIES := $(JITTER_DIR)/obj/Vtfe_tb $(foreach lanes,$(LANES_COUNTS),build/bench-lanes$(lanes)/obj/Vtfe_tb)
VARIANT_ENTRIES := $(foreach run,$(JITTER_RUNS),$(JITTER_DIR):$(run)) \
	$(foreach lanes,$(LANES_COUNTS),$(foreach run,$(LANES_RUNS),build/bench-lanes$(lanes):$(run)))

.PHONY: bench-variants
.PRECIOUS: build/bench-lanes%/tfe_pkg.sv

build/bench-lanes%/tfe_pkg.sv: rtl/tfe_pkg.sv
	@mkdir -p $(@D)
	@sed -E 's/(localparam int LANES = )[0-9]+;/\1$*;/' $< > $@.new
	@[ "$$(grep -c 'localparam int LANES = $*;' $@.new)" = 1 ] || \
		{ echo "no LANES parameter to set in $<"; rm -f $@.new; false; }
	@mv $@.new $@

$(JITTER_DIR)/obj/Vtfe_tb: $(JITTER_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "Building the bench in $(@D)"
	@$(SIM_VERILATE) --binary --timing -j $(BENCH_THREADS) -Wno-fatal $(BENCH_DEFINES) \
		--top-module tfe_tb --Mdir $(@D) $(JITTER_RTL) $(BENCH_KIT) $(BENCH_TB) \
		> $(@D)/../build.log 2>&1 || { grep -E '%Error' $(@D)/../build.log | head -20; false; }

build/bench-lanes%/obj/Vtfe_tb: build/bench-lanes%/tfe_pkg.sv $(filter-out rtl/tfe_pkg.sv,$(BENCH_RTL)) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "Building the bench in $(@D)"
	@$(SIM_VERILATE) --binary --timing -j $(BENCH_THREADS) -Wno-fatal $(BENCH_DEFINES) \
		--top-module tfe_tb --Mdir $(@D) $< $(filter-out rtl/tfe_pkg.sv,$(BENCH_RTL)) $(BENCH_KIT) $(BENCH_TB) \
		> $(@D)/../build.log 2>&1 || { grep -E '%Error' $(@D)/../build.log | head -20; false; }

bench-variants: $(VARIANT_BINARIES)
	@failed=0; \
	for entry in $(VARIANT_ENTRIES); do \
	  dir=$${entry%%:*}; run=$${entry#*:}; \
	  name=$${run#test=}; name=$${name//,/_}; name=$${name//=/}; \
	  mkdir -p $$dir/logs; log=$$dir/logs/$$name.log; \
	  timeout $(BENCH_SECONDS) $$dir/obj/Vtfe_tb +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  { $(call bench_verdict,$$log,$${dir#build/} $$name); } || failed=1; \
	done; \
	exit $$failed
