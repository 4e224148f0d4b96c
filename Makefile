SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all test

all: test

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
