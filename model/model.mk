MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUNS := messages messages_one_overflow messages_no_reset messages_one_overflow_no_reset pipeline

# deadlock is checked by each model's liveness property, since idle states have no enabled rule
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --quiet
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$run: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$states" ] || [ "$$states" -eq 0 ]; then \
	    echo "model $$run: FAIL, exit $$code, see $$log"; status=1; \
	  else \
	    echo "model $$run: pass, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/messages.m: model/messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: model/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/messages_one_overflow.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  OVERFLOW_ENTRIES : 2;$$/  OVERFLOW_ENTRIES : 1;/' $< > $@
	grep -q '^  OVERFLOW_ENTRIES : 1;$$' $@

$(MODEL_BUILD)/messages_no_reset.m: model/messages.m
	mkdir -p $(@D)
	sed 's/^  CORE_RESETS : 1;$$/  CORE_RESETS : 0;/' $< > $@
	grep -q '^  CORE_RESETS : 0;$$' $@

$(MODEL_BUILD)/messages_one_overflow_no_reset.m: $(MODEL_BUILD)/messages_one_overflow.m
	sed 's/^  CORE_RESETS : 1;$$/  CORE_RESETS : 0;/' $< > $@
	grep -q '^  CORE_RESETS : 0;$$' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<
