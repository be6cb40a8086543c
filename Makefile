# Bingley-PFE build

BUILD ?= build
JOBS ?= 4

.PHONY: all
all: test

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
