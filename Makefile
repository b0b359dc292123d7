# Alyssum-DLI build

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
export BUILD THREADS

.PHONY: all test

all: place

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
