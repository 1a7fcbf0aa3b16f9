PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
PYTHON := python3
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow

# make judges stages by the content of committed files, not by checkout dates
ifeq ($(MAKELEVEL),0)
CONTENT_DATES := $(shell $(PYTHON) $(PROJECT)/scripts/content_dates.py --root $(PROJECT) --table $(BUILD)/content_dates.json)
endif

.DEFAULT_GOAL := engine-place

include tools/tools.mk
include flow/engine.mk
include flow/dpi_cluster.mk
include flow/signoff.mk
include flow/handoff.mk
include models/model.mk
include flow/eco.mk
