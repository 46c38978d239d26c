# Build and test targets of the packet broker. `make test` is the CI set.

PYTHON ?= /usr/bin/python3
export PYTHON
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

RTL = $(shell $(PYTHON) flow/filelist.py)
SIM_MODELS = $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)
UNITS = $(sort $(notdir $(patsubst %/run.sh,%,$(wildcard tests/unit/*/run.sh))))

.PHONY: test lint docs pins model-tests unit top-sim synth pack mutants model full clean

test: lint docs pins model-tests unit top-sim synth pack mutants
	@echo "ci stages: 9 passed, 0 failed"

# LINT
lint:
	verilator --lint-only -Wall --top-module npb_top flow/lint.vlt $(RTL)
	TMPDIR=/tmp yosys -q -p "read_slang -D SYNTHESIS --top npb_top $(RTL)"
	iverilog -g2012 -s npb_top -o build/lint_icarus.vvp $(RTL)

# DOCUMENTS
docs:
	@for f in doc/*.rst tests/top/README.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$f /dev/null > /dev/null || { echo "docs: $$f does not parse"; exit 1; }; \
	done; echo "docs: every note parses"

# PIN PLAN AND MODEL
pins:
	$(PYTHON) scripts/check_pins.py

model-tests:
	$(PYTHON) -m pytest -q tests/model tests/pins tests/flow

# UNIT TESTBENCHES
unit:
	@mkdir -p build/unit
	@printf '%s\n' $(UNITS) | xargs -P 4 -I{} sh -c \
	  'bash tests/unit/{}/run.sh > build/unit/{}.log 2>&1 && echo "unit {}: pass" || { echo "unit {}: FAIL"; tail -n 20 build/unit/{}.log; exit 1; }'
	@test -n "$(UNITS)" || { echo "no unit testbenches found"; exit 1; }

# TOP-LEVEL SCENARIOS
top-sim:
	bash tests/top/run.sh short

# SYNTHESIS AND PACKING
synth: build/synth/npb_top.json
	$(PYTHON) scripts/check_slices.py build/synth/npb_top.json

build/synth/npb_top.json: FORCE
	@mkdir -p build/synth
	flow/stage.sh synth "$(RTL) flow/synth.sh scripts/check_slices.py" $@ -- flow/synth.sh

pack: build/synth/npb_top.json
	flow/pack.sh

# PLANTED BUGS
mutants: lint pins unit top-sim
	$(PYTHON) scripts/mutants.py run

# PROTOCOL MODELS (outside CI)
-include mk/model.mk

# FULL-SIZE RUN (outside CI)
full:
	flow/full.sh

clean:
	rm -rf build/*

FORCE:
