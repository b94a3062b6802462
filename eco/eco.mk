# B0 sources
# A copy of the A0 RTL, testbench, model and tests with every patch of eco/b0
# applied in name order. The copy's design.json names the copied files by
# their path from the project root, since the sign-off command reads them from
# there, so that the B0 sign-off configuration can take it as its design.
B0_SOURCES := $(BUILD)/b0/src
B0_PATCHES = $(sort $(wildcard eco/b0/*.patch))
B0_COPIED = design.json $(sort $(shell find rtl tb model tests -type f))

.PHONY: b0_sources
b0_sources: $(BUILD)/b0/sources.done

$(BUILD)/b0/sources.done: $(call sums,$(B0_COPIED) $(B0_PATCHES) eco/eco.mk)
	@rm -f $@
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp --parents $(B0_COPIED) $(B0_SOURCES)/
	@for patch in $(B0_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -d $(B0_SOURCES) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(B0_SOURCES)/\1/#' $(B0_SOURCES)/design.json
	@grep -q '"$(B0_SOURCES)/rtl/tcs.sv"' $(B0_SOURCES)/design.json || \
		{ echo "design.json of the copy does not name the copied RTL"; exit 1; }
	touch $@
