# boonville-daq readout hub
SHELL := /bin/bash
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all ci release
all: ci

include $(sort $(wildcard mk/*.mk))

# Continuous-integration set, each target self-checking
ci: $(CI_TARGETS)
	@echo "ci: all targets passed ($(CI_TARGETS))"

# Full-size runs outside CI
RELEASE_TARGETS += model link-ooc phy-ooc-seeds trace-ooc-seeds
release: $(RELEASE_TARGETS)
	@echo "release: all targets finished ($(RELEASE_TARGETS))"

# List the CI targets
.PHONY: ci-targets
ci-targets:
	@echo $(CI_TARGETS)
