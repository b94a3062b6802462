# perovskite-tcs: block tcs

BUILD   ?= build
THREADS ?= 8
FLOW    := $(BUILD)/flow

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all FORCE
all: place

# Content stamps: a stage is redone when the content of an input changes,
# not its date, since the checkout is laid anew while build/ is kept.
STAMPS := $(BUILD)/stamp
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
sums = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))
