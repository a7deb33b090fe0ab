# Jura-JRE build. Each area keeps its targets in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

# STAGE RESTARTS FOLLOW CONTENT
# Before make reads any date, each committed file whose content is unchanged
# since it was last seen gets its old date back, so a fresh checkout of the
# same sources rebuilds nothing (scripts/keep_mtimes.py). Set KEEP_MTIMES=0
# to leave dates alone.
KEEP_MTIMES ?= 1
ifeq ($(KEEP_MTIMES),1)
ifeq ($(MAKELEVEL),0)
$(info $(shell mkdir -p $(BUILD) && python3 scripts/keep_mtimes.py $(BUILD)/mtimes.json))
endif
endif

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

# Platform and synthesis settings first, because other areas use them in
# their prerequisites.
include mk/platform.mk mk/synth.mk
include $(filter-out mk/platform.mk mk/synth.mk,$(sort $(wildcard mk/*.mk)))
