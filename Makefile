# Jura-JRE build. Each area keeps its targets in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

# Platform and synthesis settings first, because other areas use them in
# their prerequisites.
include mk/platform.mk mk/synth.mk
include $(filter-out mk/platform.mk mk/synth.mk,$(sort $(wildcard mk/*.mk)))
