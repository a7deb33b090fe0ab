# Jura-JRE build. Each area keeps its targets in mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include $(sort $(wildcard mk/*.mk))
