BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 600

MODELS := messages pipeline
MESSAGES_COLLISIONS := SEPARATE_RELEASE_POOL GENERATION_CHECK RESET_ONLY_WHEN_UNHELD HOST_DROPS_SNOOPED_FILL \
  UNCACHED_READ_ALLOWS_RELEASE
PIPELINE_COLLISIONS := SAME_SET_INTERLOCK VICTIM_NOT_PENDING WRITE_BUFFER_FORWARD

messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

.PHONY: all check collisions clean

all: check

check: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

# a verifier exits non-zero on any error; timeout makes a run past the limit fail too
$(BUILD)/%.log: %.m Makefile
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -A 4 'State Space Explored' $@.part
	mv $@.part $@

# each run removes one ordering rule and must end in an error
collisions:
	mkdir -p $(BUILD)/collisions
	@set -e; for model in messages pipeline; do \
	  if [ $$model = messages ]; then switches="$(MESSAGES_COLLISIONS)"; deadlock=$(messages_DEADLOCK); \
	  else switches="$(PIPELINE_COLLISIONS)"; deadlock=$(pipeline_DEADLOCK); fi; \
	  for switch in $$switches; do \
	    name=$(BUILD)/collisions/$$model-$$switch; \
	    sed "s/^  $$switch: true;/  $$switch: false;/" $$model.m > $$name.m; \
	    $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $$deadlock --output $$name.c $$name.m; \
	    $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	    if timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; then \
	      echo "$$model $$switch: no collision found"; exit 1; \
	    fi; \
	    grep -q 'error trace' $$name.log || { echo "$$model $$switch: did not finish"; exit 1; }; \
	    echo "$$model $$switch: $$(grep -A 2 'error trace for' $$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)/messages* $(BUILD)/pipeline* $(BUILD)/collisions
