# ==========================================================================
# Makefile -- Praxidike-RRS build, check and hand-off targets
# ==========================================================================

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
PYTHON  ?= python3

export ROOT BUILD

.PHONY: all help
all: help

help:
	@echo "Targets: model bench place signoff (see mk/*.mk)"

include $(wildcard mk/*.mk)
