# Nemertean-QM build entry points; each area adds its targets from mk/.
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test
all: test

include $(wildcard mk/*.mk)
