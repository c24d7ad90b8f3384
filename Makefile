# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the mixing engine
# ----------------------------------------------------------------------------
BUILD ?= build
SHELL := /bin/bash

.PHONY: all ci signoff clean
all: ci

# Tool invocations and synthesis rules
include tools/tools.mk

# Layout stages of each level
-include flow/slice/slice.mk
-include flow/slice/backend.mk
-include flow/top/top.mk
-include flow/top/backend.mk

clean:
	rm -rf $(BUILD)/*

# Debug helper: print a make variable
print-%:
	@echo '$($*)'
-include scripts/checks.mk
