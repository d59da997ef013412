# Grebe-AUTH build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

help:
	@echo "targets: model bench synth place signoff views test"

# Tool invocations, synthesis and equivalence
include tools/tools.mk

# Protocol models (outside CI)
include murphi/model.mk

# Testbench
include tb/bench.mk

# Partition and top physical flows
include flow/auth_port/flow.mk
include flow/grebe_auth/flow.mk

.PHONY: help
