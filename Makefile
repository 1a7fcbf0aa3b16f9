PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
PYTHON := python3
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := engine-place

include tools/tools.mk
include flow/engine.mk
include flow/dpi_cluster.mk
include flow/signoff.mk
include flow/handoff.mk
include models/model.mk
include flow/eco.mk
