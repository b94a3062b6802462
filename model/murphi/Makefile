# Protocol models of the texture link and the issue pipeline

MODEL_BUILD ?= $(abspath ../../build)/model
RUMUR       ?= rumur
MODEL_CC    ?= cc

# Pinned so that state counts and traces repeat from run to run
MODEL_THREADS := 2
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LIMIT   := 300

# The pipeline model also runs at three queue entries and four tags, once
# with the second tags of freed entries cleared and once with them kept
MODELS := link pipeline pipeline_queue pipeline_stale

.PHONY: all check broken clean $(addprefix check-,$(MODELS))
.SECONDARY:
all: check

check: $(addprefix check-,$(MODELS))

$(MODEL_BUILD)/%.c: %.m
	@mkdir -p $(dir $@)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/pipeline_%.m: pipeline.m config.sh
	@mkdir -p $(dir $@)
	./config.sh $* $< > $@.part
	mv $@.part $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error fails the run
$(addprefix check-,$(MODELS)): check-%: $(MODEL_BUILD)/%.bin
	@log=$(MODEL_BUILD)/$*.log; \
	status=0; timeout $(MODEL_LIMIT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*/$*: /'; \
	else \
	    grep -v 'states explored\|liveness constraints' $$log | tail -60; \
	    echo "$*: FAILED (exit $$status, log $$log)"; \
	    exit 1; \
	fi

# Each property once more against a copy with a bug put in. One thread
# keeps the search breadth-first, so each trace is a shortest one.
broken:
	./broken.sh $(MODEL_BUILD)/broken "$(RUMUR) --threads 1" \
	    "$(MODEL_CC) $(MODEL_CFLAGS)" $(MODEL_LIMIT)

clean:
	rm -rf $(MODEL_BUILD)
