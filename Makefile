# Saltation-ZROP build. Every result is rebuilt from committed files; see README.

.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: $(ALL_TARGETS)
