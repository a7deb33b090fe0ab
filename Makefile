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

# CHECKOUT PATH
# The kit settings that the hand-off and the own checks print name files by
# absolute path, under this checkout. A build folder that served a checkout
# at another path keeps them by content, so they depend on this file, which
# changes only when the checkout's path does. (The top's flow settings,
# whose change would rebuild its stages, do not.)
ROOT_STAMP := $(BUILD)/checkout_path.txt
$(shell mkdir -p $(BUILD) && { echo '$(CURDIR)' | cmp -s - $(ROOT_STAMP) || echo '$(CURDIR)' > $(ROOT_STAMP); })

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

# Platform and synthesis settings first, because other areas use them in
# their prerequisites.
include mk/platform.mk mk/synth.mk
include $(filter-out mk/platform.mk mk/synth.mk,$(sort $(wildcard mk/*.mk)))
