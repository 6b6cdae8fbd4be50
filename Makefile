# Gateway engine build: RTL checks, flow stages, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include flow/backend.mk
include eco/eco.mk
include scripts/checks.mk

.PHONY: help ci signoff-early signoff-function

help:
	@echo "make ci         checks run by CI: lock, design, bench, mutants, the ECO copy's bench, flow to global placement, early sign-off, floorplan check"
	@echo "make place      flow through detailed placement"
	@echo "make signoff    every stage to GDS and the ECO of response_error, then both sign-offs and the project's own checks"
	@echo "make fix        the ECO of response_error on the signed-off layout, with its views"
	@echo "make model      Murphi models of the lane (needs rumur)"

ci:
	bash scripts/ci.sh

signoff-function:
	signoff run signoff/gateway_engine.toml --only lock,design,bench --out build/signoff-function
