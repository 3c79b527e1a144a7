# Protocol models

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_TRANSLATE := rumur --threads 1 --pack-state off --deadlock-detection stuck --colour off
MODEL_CC := cc -std=c11 -O2 -mcx16

MODELS := miss_fill pipeline
MODEL_CHECKS := $(addprefix model-check-,$(MODELS))

# Faults that the models must find: the model, the constants to change and
# the property that must fail.
MODEL_FAULTS := $(addprefix model-fault-,slot_counted_once_per_pipe slot_freed_in_arrival_cycle \
  l2_fill_after_reset held_tag_kept held_tag_kept_directed read_while_held)

slot_counted_once_per_pipe.model := miss_fill
slot_counted_once_per_pipe.set := COUNT_ONCE_PER_PIPE=true
slot_counted_once_per_pipe.expect := every live slot owes one delivery for each order-queue entry

slot_freed_in_arrival_cycle.model := miss_fill
slot_freed_in_arrival_cycle.set := FREE_IN_ARRIVAL_CYCLE=true
slot_freed_in_arrival_cycle.expect := a free slot is not queued, tabled or outstanding

l2_fill_after_reset.model := miss_fill
l2_fill_after_reset.set := L2_KEEPS_OLD_MISSES=true
l2_fill_after_reset.expect := fill buffer slot holds another line

held_tag_kept.model := pipeline
held_tag_kept.set := HELD_TAG_REPLACE=false CHECK_DUPLICATE_MISS=false
held_tag_kept.expect := false hit

held_tag_kept_directed.model := pipeline
held_tag_kept_directed.set := HELD_TAG_REPLACE=false CHECK_DUPLICATE_MISS=false DIRECTED=true
held_tag_kept_directed.expect := false hit

read_while_held.model := pipeline
read_while_held.set := READ_WHILE_HELD=true CHECK_DUPLICATE_MISS=false
read_while_held.expect := false hit

.PHONY: model $(MODEL_CHECKS) $(MODEL_FAULTS)

# Run one checker at a time, each on one thread.
model:
	@for run in $(MODEL_CHECKS) $(MODEL_FAULTS); do \
	  $(MAKE) --no-print-directory $$run || exit 1; \
	done
	@echo "model: PASS, both models hold and every fault was found"

$(MODEL_CHECKS): model-check-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: translating and compiling"
	@$(MODEL_TRANSLATE) --output $(MODEL_BUILD)/$*.c $< > $(MODEL_BUILD)/$*.translate.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$*.translate.log; echo "model $*: FAIL, translation"; exit 1; }
	@$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_TIME_LIMIT) s"
	@log=$(MODEL_BUILD)/$*.log; status=0; \
	timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/$* > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	grep -E 'cover ".*" (hit|not hit)' $$log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$summary" ]; then \
	  sed -n '/error trace for the error/,+2p;/liveness property .* violated/p' $$log; \
	  echo "model $*: FAIL, exit status $$status, see $$log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$summary"

$(MODEL_FAULTS): model-fault-%:
	@mkdir -p $(MODEL_BUILD)
	@echo "model fault $*: $($*.set) in $($*.model)"
	@variant=$(MODEL_BUILD)/fault_$*.m; cp model/$($*.model).m $$variant; \
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [a-z]*;" $$variant || { echo "model fault $*: FAIL, no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : [a-z]*;/  $$name : $$value;/" $$variant; \
	done
	@$(MODEL_TRANSLATE) --output $(MODEL_BUILD)/fault_$*.c $(MODEL_BUILD)/fault_$*.m \
	  > $(MODEL_BUILD)/fault_$*.translate.log 2>&1 \
	  || { cat $(MODEL_BUILD)/fault_$*.translate.log; echo "model fault $*: FAIL, translation"; exit 1; }
	@$(MODEL_CC) -o $(MODEL_BUILD)/fault_$* $(MODEL_BUILD)/fault_$*.c -lpthread
	@log=$(MODEL_BUILD)/fault_$*.log; trace=$(MODEL_BUILD)/fault_$*.trace; status=0; \
	timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/fault_$* > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	sed -n '/error trace for the error/,/End of the error trace/p' $$log > $$trace; \
	if [ $$status -eq 124 ]; then echo "model fault $*: FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! sed -n 3p $$trace | grep -qF '$($*.expect)'; then \
	  sed -n 3p $$trace; echo "model fault $*: FAIL, \"$($*.expect)\" not found, see $$log"; exit 1; \
	fi; \
	echo "model fault $*: PASS, found \"$($*.expect)\" after $$(grep -c '^Rule ' $$trace) steps, $$summary"
