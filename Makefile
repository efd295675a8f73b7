# ============================================================================
# Makefile  Harborage-MIE build, test and sign-off targets
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
# Synthesis and layout repeat exactly only at the thread count that made
# them, and every recorded layout was made at 8.
THREADS    ?= 8
PYTHON     ?= python3

.PHONY: all help
all: help

help:
	@echo "make test      the checks that CI runs"
	@echo "make model     protocol model checking (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off"

# Fragments by area, each owned by its own file
include $(sort $(wildcard mk/*.mk))
