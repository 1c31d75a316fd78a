# Lowland-BTB implementation

BUILD ?= build
LEVELS := btb_bank btb_top
THREADS ?= 4

.PHONY: all FORCE
all: place

# content stamps
# $(call stamp_rule,STAMP,FILES) writes STAMP only when the files' content changes, so a
# stage reruns on a changed input and not on a newer date.
define stamp_rule
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# btb_bank.f lists the partition with the wrappers it uses; btb_top.f lists only the top's
# own modules, so the whole block is both lists in order.
BANK_RTL := $(shell cat rtl/btb_bank.f 2>/dev/null)
TOP_OWN_RTL := $(shell cat rtl/btb_top.f 2>/dev/null)
TOP_RTL := $(BANK_RTL) $(TOP_OWN_RTL)

include tools/tools.mk
include flow/flow.mk
