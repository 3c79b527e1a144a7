# Code coverage of the RTL under the testbench

# The simulator's own build takes the coverage options but writes no points
# (warning PVCOVER), so Verilator, which sign-off also uses for the bench,
# builds the covered bench here.
COVERAGE_VERILATE := verilator
COVERAGE_MERGE := verilator_coverage
COVERAGE_DIR := build/coverage
COVERAGE_THREADS := 4
COVERAGE_SECONDS := 600
COVERAGE_BINARY := $(COVERAGE_DIR)/obj/Vtfe_tb
COVERAGE_CONFIG := $(COVERAGE_DIR)/design_only.vlt
COVERAGE_MERGED := $(COVERAGE_DIR)/merged.dat
COVERAGE_REPORT := python3 scripts/coverage_report.py

.PHONY: coverage coverage-build coverage-test

# Count the RTL alone
# Line coverage in Verilator also gives the arms of every if and case item, and
# of a ?: that is a whole right-hand side. A ?: nested in a larger expression
# gets no point, so those arms go unmeasured here.
$(COVERAGE_CONFIG):
	@mkdir -p $(@D)
	@printf '%s\n' '`verilator_config' 'coverage_off -file "tb/*"' \
		'coverage_off -file "$(PDK_ROOT)/*"' > $@

coverage-build: $(COVERAGE_BINARY)

$(COVERAGE_BINARY): $(BENCH_RTL) $(BENCH_TB) $(COVERAGE_CONFIG)
	@echo "coverage: building the bench in $(COVERAGE_DIR)/obj"
	@start=$$SECONDS; \
	$(COVERAGE_VERILATE) --binary --timing --coverage-line -j $(COVERAGE_THREADS) -Wno-fatal \
		$(BENCH_DEFINES) --top-module tfe_tb --Mdir $(COVERAGE_DIR)/obj $(COVERAGE_CONFIG) \
		$(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) > $(COVERAGE_DIR)/build.log 2>&1 \
		|| { grep -E '%Error' $(COVERAGE_DIR)/build.log | head -20; false; }; \
	echo "coverage: bench built in $$((SECONDS - start)) s"

# Run every bench entry on the one binary, each into its own data file
# The merged file is kept only when every run passed, so that make runs them
# again after a failure.
$(COVERAGE_MERGED): $(COVERAGE_BINARY)
	@mkdir -p $(COVERAGE_DIR)/logs $(COVERAGE_DIR)/runs
	@rm -f $(COVERAGE_DIR)/runs/*.dat $@
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run#test=}; name=$${name//,/_}; name=$${name//=/}; \
	  log=$(COVERAGE_DIR)/logs/$$name.log; \
	  start=$$SECONDS; \
	  timeout $(COVERAGE_SECONDS) $(COVERAGE_BINARY) +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) \
	    +verilator+coverage+file+$(COVERAGE_DIR)/runs/$$name.dat > $$log 2>&1; \
	  { $(call bench_verdict,$$log,$$name); } || failed=1; \
	  echo "coverage: $$name ran in $$((SECONDS - start)) s"; \
	done; \
	echo "coverage: merging $$(ls $(COVERAGE_DIR)/runs/*.dat 2>/dev/null | wc -l) data files"; \
	$(COVERAGE_MERGE) -write $@.new $(COVERAGE_DIR)/runs/*.dat || exit 1; \
	if [ $$failed -ne 0 ]; then echo "coverage: a bench run failed, data left in $@.new"; exit 1; fi; \
	mv $@.new $@

# Annotate the sources and judge the totals
coverage: $(COVERAGE_MERGED)
	@rm -rf $(COVERAGE_DIR)/annotated
	@$(COVERAGE_MERGE) --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $< \
		> $(COVERAGE_DIR)/annotate.log 2>&1 || { tail -n 5 $(COVERAGE_DIR)/annotate.log; false; }
	@echo "coverage: annotated sources in $(COVERAGE_DIR)/annotated"
	@$(COVERAGE_REPORT) $< --summary $(COVERAGE_DIR)/summary.txt

# Feed the report altered copies of the data
# Every count set to one must pass. Each broken copy must fail with its own
# message.
COVERAGE_TEST_DIR := $(COVERAGE_DIR)/test

define coverage_expect
if $(COVERAGE_REPORT) $(2) > $(COVERAGE_TEST_DIR)/$(1).log 2>&1; then status=pass; else status=fail; fi; \
if [ $$status = $(3) ] && grep -q '$(4)' $(COVERAGE_TEST_DIR)/$(1).log; then \
  echo "coverage-test: $(1): $(3) as expected ($$(grep -m 1 '^COVERAGE' $(COVERAGE_TEST_DIR)/$(1).log))"; \
  passed=$$((passed + 1)); \
else \
  echo "coverage-test: $(1): expected $(3) with '$(4)', got $$status:"; \
  tail -n 3 $(COVERAGE_TEST_DIR)/$(1).log | sed 's/^/  | /'; \
  failed=$$((failed + 1)); \
fi;
endef

coverage-test: $(COVERAGE_MERGED)
	@rm -rf $(COVERAGE_TEST_DIR)
	@mkdir -p $(COVERAGE_TEST_DIR)
	@echo "coverage-test: making broken copies of $<"
	@sed -E 's/ [0-9]+$$/ 1/' $< > $(COVERAGE_TEST_DIR)/all_reached.dat
	@sed -E '/f.rtl\//s/ [0-9]+$$/ 0/' $< > $(COVERAGE_TEST_DIR)/rtl_zeroed.dat
	@sed -E '/f.rtl\/tfe_front.sv/s/ [0-9]+$$/ 0/' $< > $(COVERAGE_TEST_DIR)/front_zeroed.dat
	@sed 's/\x02rtl\//\x02tb\//' $< > $(COVERAGE_TEST_DIR)/no_rtl.dat
	@: > $(COVERAGE_TEST_DIR)/empty.dat
	@head -c -12 $< > $(COVERAGE_TEST_DIR)/cut_short.dat
	@head -n 40 $< | sed '$$ s/.\{12\}$$//' > $(COVERAGE_TEST_DIR)/cut_record.dat
	@sed '3 s/\x02/=/g' $< > $(COVERAGE_TEST_DIR)/garbled.dat
	@passed=0; failed=0; \
	$(call coverage_expect,all_reached,$(COVERAGE_TEST_DIR)/all_reached.dat,pass,COVERAGE PASS) \
	$(call coverage_expect,rtl_zeroed,$(COVERAGE_TEST_DIR)/rtl_zeroed.dat,fail,line coverage 0.0% is below 90%) \
	$(call coverage_expect,front_zeroed,$(COVERAGE_TEST_DIR)/front_zeroed.dat,fail,uncovered in rtl/tfe_front.sv) \
	$(call coverage_expect,no_rtl,$(COVERAGE_TEST_DIR)/no_rtl.dat,fail,holds no rtl/ file) \
	$(call coverage_expect,empty,$(COVERAGE_TEST_DIR)/empty.dat,fail,coverage data empty) \
	$(call coverage_expect,missing,$(COVERAGE_TEST_DIR)/missing.dat,fail,coverage data missing) \
	$(call coverage_expect,cut_short,$(COVERAGE_TEST_DIR)/cut_short.dat,fail,truncated) \
	$(call coverage_expect,cut_record,$(COVERAGE_TEST_DIR)/cut_record.dat,fail,unparsed line 40) \
	$(call coverage_expect,garbled,$(COVERAGE_TEST_DIR)/garbled.dat,fail,unparsed field) \
	echo "coverage-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
