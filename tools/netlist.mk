# Simulation checks of the netlists

NETLIST_DIR := build/netlist
NETLIST_PNR := laypnr -no_init -no_splash -threads 2 -exit
NETLIST_SIM := $(SIM) -nospecify --threads 2 --build-threads 2 +define+FUNCTIONAL --top {top} -f {files} {args}

# Kit models, with a copy of the cells that gives every flop output a delay
# With zero delay on Q, a simulator may clock a flop behind a clock gate or a
# tree buffer after the flop that feeds it has already changed, and a shift
# then loses bits. 100 ps on Q and Q_N keeps every capture ahead of the change.
NETLIST_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETLIST_MODELS := $(NETLIST_DIR)/models/sg13g2_stdcell.v $(NETLIST_CELL_DIR)/sg13g2_udp.v \
  $(addprefix $(NETLIST_SRAM_DIR)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

$(NETLIST_DIR)/models/sg13g2_stdcell.v: $(NETLIST_CELL_DIR)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
	    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@.new
	@count=$$(grep -c 'buf #(0.1)' $@.new); echo "netlist: $$count flop outputs delayed in $@"; \
	  if [ "$$count" -lt 20 ]; then echo "netlist: the cell model no longer matches the edit"; rm $@.new; exit 1; fi
	mv $@.new $@

# Latest layout database of each level, and the netlist written from it
NETLIST_STAGES := place clock global_route route final
PIPE_LAYOUT_DB ?= $(lastword $(wildcard $(foreach stage,$(NETLIST_STAGES),build/tfe_pipe/$(stage)/tfe_pipe.odb)))
TOP_LAYOUT_DB ?= $(lastword $(wildcard $(foreach stage,$(NETLIST_STAGES),build/tfe/$(stage)/tfe.odb)))
layout_netlist = $(if $(2),$(NETLIST_DIR)/$(1)/$(notdir $(patsubst %/,%,$(dir $(2)))).v)
PIPE_LAYOUT_NETLIST ?= $(call layout_netlist,tfe_pipe,$(PIPE_LAYOUT_DB))
TOP_LAYOUT_NETLIST ?= $(call layout_netlist,tfe,$(TOP_LAYOUT_DB))
PIPE_SYNTH_NETLIST ?= build/synth/tfe_pipe/synth.v
TOP_SYNTH_NETLIST ?= build/synth/tfe/synth.v

# Write a netlist again only when its database is newer
# The databases are read as they stand: these checks never start the layout
# flow, which would otherwise run again for any changed input.
define write_layout_netlist
	@mkdir -p $(@D)
	@if [ ! -e $@ ] || [ $(1) -nt $@ ]; then \
	  echo "netlist: writing $@ from $(1)"; \
	  $(NETLIST_PNR) <(printf 'read_db %s\nwrite_verilog %s\n' $(1) $@.new) > $(basename $@).log 2>&1 \
	    || { tail -n 20 $(basename $@).log; exit 1; }; \
	  mv $@.new $@; \
	fi
endef

$(NETLIST_DIR)/tfe_pipe/%.v: netlist-force
	$(call write_layout_netlist,build/tfe_pipe/$*/tfe_pipe.odb)

$(NETLIST_DIR)/tfe/%.v: netlist-force
	$(call write_layout_netlist,build/tfe/$*/tfe.odb)

# MBIST reads the macros through the testbench's models, as sign-off's bench
# does, so that a fault planted in those models reaches the netlist run too.
# The scan and reset checks keep the kit's macro models.
MBIST_MODELS := $(NETLIST_DIR)/models/sg13g2_stdcell.v $(NETLIST_CELL_DIR)/sg13g2_udp.v tb/tfe_tb_macros.sv \
  $(addprefix $(NETLIST_SRAM_DIR)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

NETLIST_ENV := CELL_MODELS='$(NETLIST_MODELS)' MBIST_MODELS='$(MBIST_MODELS)' NETLIST_SIM='$(NETLIST_SIM)' \
  SCAN_BENCH=tests/netlist/scan_shift_tb.sv RESET_BENCH=tests/netlist/reset_xcheck_tb.sv \
  MBIST_BENCH=tests/netlist/mbist_netlist_tb.sv MBIST_FAULT_MODEL=tests/netlist/mbist_stuck_macro.sv

# Run one check, keep its log and pass its exit on
# $(1): log name, $(2): script and arguments
define netlist_check
	@echo "netlist: $(1), log in $(NETLIST_DIR)/$(1).log"
	@set -o pipefail; $(NETLIST_ENV) python3 $(2) 2>&1 | tee $(NETLIST_DIR)/$(1).log
endef

# Run one check on a planted fault, which must fail with the given line
# $(1): log name, $(2): script and arguments, $(3): pattern of the expected failure
define netlist_fault
	@echo "netlist: $(1), log in $(NETLIST_DIR)/$(1).log"
	@if $(NETLIST_ENV) python3 $(2) > $(NETLIST_DIR)/$(1).log 2>&1; then \
	  tail -n 5 $(NETLIST_DIR)/$(1).log; echo "netlist: $(1) passed on a planted fault"; exit 1; fi
	@if ! grep -q '$(3)' $(NETLIST_DIR)/$(1).log; then \
	  tail -n 10 $(NETLIST_DIR)/$(1).log; echo "netlist: $(1) failed without '$(3)'"; exit 1; fi
	@echo "netlist: $(1) fails as planted: $$(grep -m1 '$(3)' $(NETLIST_DIR)/$(1).log | sed 's/^ *//')"
endef

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad mbist-netlist mbist-netlist-bad netlist-checks netlist-layout netlist-force

netlist-force:

netlist-checks: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad mbist-netlist mbist-netlist-bad

netlist-layout:
	@test -n "$(PIPE_LAYOUT_DB)" || { echo "netlist: no layout database of tfe_pipe"; exit 1; }
	@test -n "$(TOP_LAYOUT_DB)" || { echo "netlist: no layout database of tfe"; exit 1; }
	@echo "netlist: tfe_pipe from $(PIPE_LAYOUT_DB), tfe from $(TOP_LAYOUT_DB)"

# Shift through the partition's 8 chains and the flat top's 40
scan-shift: netlist-layout $(NETLIST_DIR)/models/sg13g2_stdcell.v $(PIPE_LAYOUT_NETLIST) $(TOP_LAYOUT_NETLIST)
	$(call netlist_check,scan_shift_pipe,scripts/scan_shift.py --top tfe_pipe --netlist $(PIPE_LAYOUT_NETLIST) --out $(NETLIST_DIR)/scan_pipe)
	$(call netlist_check,scan_shift_top,scripts/scan_shift.py --top tfe --netlist $(TOP_LAYOUT_NETLIST) --netlist $(PIPE_LAYOUT_NETLIST) --out $(NETLIST_DIR)/scan_top)

scan-shift-bad: netlist-layout $(NETLIST_DIR)/models/sg13g2_stdcell.v $(PIPE_LAYOUT_NETLIST)
	$(call netlist_fault,scan_shift_bad,scripts/scan_shift.py --top tfe_pipe --netlist $(PIPE_LAYOUT_NETLIST) --out $(NETLIST_DIR)/scan_bad --plant-break 3,chain 3 delivers no pattern)

# Reset each level from X, synthesized and laid out
reset-xcheck: $(NETLIST_DIR)/models/sg13g2_stdcell.v $(PIPE_LAYOUT_NETLIST) $(TOP_LAYOUT_NETLIST)
	$(call netlist_check,reset_pipe_synth,scripts/reset_xcheck.py --level tfe_pipe --netlist $(PIPE_SYNTH_NETLIST) --out $(NETLIST_DIR)/reset_pipe_synth)
	$(call netlist_check,reset_top_synth,scripts/reset_xcheck.py --level tfe --netlist $(PIPE_SYNTH_NETLIST) --netlist $(TOP_SYNTH_NETLIST) --out $(NETLIST_DIR)/reset_top_synth)
	$(if $(PIPE_LAYOUT_NETLIST),$(call netlist_check,reset_pipe_layout,scripts/reset_xcheck.py --level tfe_pipe --netlist $(PIPE_LAYOUT_NETLIST) --out $(NETLIST_DIR)/reset_pipe_layout))
	$(if $(and $(PIPE_LAYOUT_NETLIST),$(TOP_LAYOUT_NETLIST)),$(call netlist_check,reset_top_layout,scripts/reset_xcheck.py --level tfe --netlist $(PIPE_LAYOUT_NETLIST) --netlist $(TOP_LAYOUT_NETLIST) --out $(NETLIST_DIR)/reset_top_layout))

reset-xcheck-bad: $(NETLIST_DIR)/models/sg13g2_stdcell.v
	$(call netlist_fault,reset_pipe_bad,scripts/reset_xcheck.py --level tfe_pipe --netlist $(PIPE_SYNTH_NETLIST) --out $(NETLIST_DIR)/reset_pipe_bad --plant-unreset tex_valid,reset: tex_valid is x)
	$(call netlist_fault,reset_top_bad,scripts/reset_xcheck.py --level tfe --netlist $(PIPE_SYNTH_NETLIST) --netlist $(TOP_SYNTH_NETLIST) --out $(NETLIST_DIR)/reset_top_bad --plant-unreset l2_fill_ready,reset: l2_fill_ready is x)

# Run MBIST on the flat netlist, laid out where both levels are
MBIST_PIPE_NETLIST ?= $(if $(and $(PIPE_LAYOUT_NETLIST),$(TOP_LAYOUT_NETLIST)),$(PIPE_LAYOUT_NETLIST),$(PIPE_SYNTH_NETLIST))
MBIST_TOP_NETLIST ?= $(if $(and $(PIPE_LAYOUT_NETLIST),$(TOP_LAYOUT_NETLIST)),$(TOP_LAYOUT_NETLIST),$(TOP_SYNTH_NETLIST))

mbist-netlist: $(NETLIST_DIR)/models/sg13g2_stdcell.v $(filter $(NETLIST_DIR)/%,$(MBIST_PIPE_NETLIST) $(MBIST_TOP_NETLIST))
	$(call netlist_check,mbist_synth,scripts/mbist_netlist.py --top-netlist $(TOP_SYNTH_NETLIST) --pipe-netlist $(PIPE_SYNTH_NETLIST) --out $(NETLIST_DIR)/mbist_synth)
	$(call netlist_check,mbist_netlist,scripts/mbist_netlist.py --top-netlist $(MBIST_TOP_NETLIST) --pipe-netlist $(MBIST_PIPE_NETLIST) --out $(NETLIST_DIR)/mbist_netlist)

# A stuck bit in pipe 2's even bank 1 must read as MBIST_FAIL bit 15 alone
mbist-netlist-bad: $(NETLIST_DIR)/models/sg13g2_stdcell.v $(filter $(NETLIST_DIR)/%,$(MBIST_PIPE_NETLIST) $(MBIST_TOP_NETLIST))
	$(call netlist_check,mbist_netlist_bad,scripts/mbist_netlist.py --top-netlist $(MBIST_TOP_NETLIST) --pipe-netlist $(MBIST_PIPE_NETLIST) --out $(NETLIST_DIR)/mbist_bad --plant 2:3)
