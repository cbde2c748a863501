# Junco-GME build and sign-off
#
# make ci         what CI runs after installing its packages (.ci/run)
# make signoff    every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
export BUILD

-include flow/gme_tile/tile.mk
-include flow/gme_top/top.mk
-include tb/bench.mk

.PHONY: help

help:
	@echo "targets: ci signoff tile-place top-place bench model-test"
