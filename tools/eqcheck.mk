# Equivalence of the layout netlists with the RTL

EQCHECK_DIR := build/eqcheck
EQCHECK_THREADS := 2
EQCHECK_WALL := 1800
EQCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit views of each level, and the partition as a box at the top
eqcheck_macros = $(if $(filter tfe,$(1)),RM_IHPSG13_2P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
eqcheck_libs = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(call eqcheck_macros,$(1)),$(EQCHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
eqcheck_boxes = $(if $(filter tfe,$(1)),--blackbox tfe_pipe)

# Fill the work folder of one job
# The checker refuses paths through a symbolic link and inputs that lie in its
# working folder, so every job works in the real folder behind build/ and
# reads its inputs from in/ below it. The copy of the netlist loses its scan
# outputs, as the reference does, and the fill, decap and antenna cells, which
# have no function.
# $(1): level, $(2): layout netlist, $(3): work folder
define eqcheck_prepare
	@test -n "$(2)" || { echo "eqcheck: no layout netlist of $(1)"; exit 1; }
	@test -d $(SYNTH_DIR)/$(1)/hints || { echo "eqcheck: no hints in $(SYNTH_DIR)/$(1), run make synth"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@echo "eqcheck: $(1) from $(2), work in $(3)"

	@$(SYNTH) ref --top $(1) $(call eqcheck_boxes,$(1)) $(addprefix --lib ,$(call eqcheck_libs,$(1))) \
	    --remove-port scan_out --findings $(3)/in/ref.findings --threads $(EQCHECK_THREADS) \
	    -o $(3)/in/ref.v $(call synth_sources,$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -n 20 $(3)/ref.log; echo "eqcheck: no reference of $(1)"; exit 1; }

	@sed -E -e '/^ sg13g2_(fill|decap)_[0-9]+ \S+ \(\);$$/d' \
	    -e '/^ sg13g2_antennanp \S+ \(\.A\([^()]*\)\);$$/d' \
	    -e '/^    scan_out,$$/d' \
	    -e 's/^ output (\[[0-9]+:0\]) scan_out;$$/ wire \1 scan_out;/' $(2) > $(3)/in/net.v
	@grep -q '^ wire \[[0-9]*:0\] scan_out;$$' $(3)/in/net.v \
	  || { echo "eqcheck: no scan_out output in $(2)"; exit 1; }
	@if grep -q -E '^ *scan_out[,)]|^ output .* scan_out;|^ sg13g2_(fill|decap|antenna)' $(3)/in/net.v; then \
	  echo "eqcheck: scan outputs or physical cells are left in $(3)/in/net.v"; exit 1; fi
	@echo "eqcheck: $(1) netlist has $$(grep -c -E '^ sg13g2_(fill|decap|antenna)' $(2)) physical cells, removed in the copy"

	@cp -r $(SYNTH_DIR)/$(1)/hints $(3)/in/hints
	@sed -e 's|@KIT@|$(EQCHECK_KIT)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    tools/eqcheck/$(1).yaml > $(3)/job.yaml
endef

# Run one job and keep its exit in the file exit
# The checker stops at budget_wall_s. The timeout is a second stop in case it
# hangs past its own budget.
# $(1): level, $(2): work folder
define eqcheck_run
	@echo "eqcheck: proving $(1), log in $(2)/run.log"
	@cd $$(readlink -f $(2)) && start=$$(date +%s); \
	  timeout --kill-after=30 $$(( $(EQCHECK_WALL) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > exit; \
	  echo "eqcheck: $(1) ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	  grep -m1 -o 'Verdict: .*' run.log || echo "eqcheck: $(1) gave no verdict"
	@test -s $(2)/report.json || { tail -n 20 $(2)/run.log; echo "eqcheck: $(1) wrote no report"; exit 1; }
	@python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[2])); comparison = report["comparison"]; counted = report["counted"]; \
	  print("eqcheck: %s compared %d of %d points (%d outputs, %d box pins), %d differ; %d state bits in the RTL and %d in the netlist" % ( \
	    sys.argv[1], comparison["compare_points_compared"], comparison["compare_points_comparable"], \
	    counted["outputs_compared"], counted["box_pins_compared"], comparison["differences_found"], \
	    counted["stores"][0], counted["stores"][1]))' $(1) $(2)/report.json \
	  || echo "eqcheck: $(1) report has no counts"
endef

# Pass only on exit 0 with the verdict EQUIVALENT
# $(1): level, $(2): work folder
define eqcheck_pass
	@test "$$(cat $(2)/exit)" = 0 && grep -q '"verdict": *"EQUIVALENT"' $(2)/report.json \
	  || { grep -E 'diagnosis|Found difference' $(2)/run.log | head -n 8 | cut -c1-300; \
	       echo "eqcheck: $(1) FAILED"; exit 1; }
	@echo "eqcheck: $(1) passed"
endef

.PHONY: eqcheck eqcheck-pipe eqcheck-top eqcheck-test

eqcheck: eqcheck-pipe eqcheck-top

eqcheck-pipe: $(PIPE_LAYOUT_NETLIST)
	$(call eqcheck_prepare,tfe_pipe,$(PIPE_LAYOUT_NETLIST),$(EQCHECK_DIR)/tfe_pipe)
	$(call eqcheck_run,tfe_pipe,$(EQCHECK_DIR)/tfe_pipe)
	$(call eqcheck_pass,tfe_pipe,$(EQCHECK_DIR)/tfe_pipe)

eqcheck-top: $(TOP_LAYOUT_NETLIST)
	$(call eqcheck_prepare,tfe,$(TOP_LAYOUT_NETLIST),$(EQCHECK_DIR)/tfe)
	$(call eqcheck_run,tfe,$(EQCHECK_DIR)/tfe)
	$(call eqcheck_pass,tfe,$(EQCHECK_DIR)/tfe)

# Invert the data into the register behind tex_data[0], which must fail
# scripts/plant_netlist_fault.py follows the port back through its output
# buffer to the texel output register and puts an inverter before its D pin.
# The netlist as written must pass first, so that the failure comes from the
# planted inverter alone. A fault deeper in the data path (an AND2 behind the
# gather stage swapped for an OR2) gave no answer within the budget, which
# fails eqcheck-pipe as well but does not show the difference.
EQCHECK_BAD := $(EQCHECK_DIR)/tfe_pipe_bad

eqcheck-test: eqcheck-pipe
	$(call eqcheck_prepare,tfe_pipe,$(PIPE_LAYOUT_NETLIST),$(EQCHECK_BAD))
	@python3 scripts/plant_netlist_fault.py $(EQCHECK_BAD)/in/net.v 'tex_data[0]' $(EQCHECK_BAD)/in/bad.v \
	  || { echo "eqcheck: no fault planted"; exit 1; }
	@mv $(EQCHECK_BAD)/in/bad.v $(EQCHECK_BAD)/in/net.v
	$(call eqcheck_run,tfe_pipe_bad,$(EQCHECK_BAD))
	@if [ "$$(cat $(EQCHECK_BAD)/exit)" = 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(EQCHECK_BAD)/report.json; then \
	  grep -m1 -o 'Found difference.*' $(EQCHECK_BAD)/run.log | cut -c1-200; \
	  echo "eqcheck: the planted inverter was found, eqcheck-test passed"; \
	else \
	  echo "eqcheck: the planted inverter was not found (exit $$(cat $(EQCHECK_BAD)/exit)), eqcheck-test FAILED"; exit 1; \
	fi
