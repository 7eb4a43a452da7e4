# ============================================================================
# Makefile
# Build, test and implementation flow
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
SEED       ?= 1
SEEDS      ?= 1 2 3 4
ROUTER     ?= router1
JOBS       ?= 4

RTL_FILES  := rtl/cda_pkg.sv \
              $(sort $(wildcard rtl/common/*.sv)) \
              $(sort $(wildcard rtl/prims/*.sv)) \
              $(filter-out rtl/common/% rtl/prims/%,$(sort $(wildcard rtl/*/*.sv))) \
              $(filter-out rtl/cda_pkg.sv rtl/cda_top.sv,$(sort $(wildcard rtl/*.sv))) \
              rtl/cda_top.sv
RTL_DIRS   := $(sort $(dir $(RTL_FILES)))
LPF        := constraints/cda.lpf

.PHONY: all ci lint unit tb tb-long tb-extra tb-plants tb-fourstate tb-fourstate-test tb-netlist synth pack pnr pnr-check pnr-check-test pnr-seeds bitstream \
        model model-lib model-test lpf-check pll-check crossings-test misses-test coverage coverage-test mutation release clean

all: ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Unused status outputs are left open on purpose
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY $(addprefix -I,$(RTL_DIRS)) \
	  $(RTL_FILES) --top-module cda_top

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

lpf-check:
	scripts/test_check_lpf.sh

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-lib:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: model-lib
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

# ----------------------------------------------------------------------------
# Unit and top-level testbenches
# ----------------------------------------------------------------------------

UNIT_JOBS ?= 4

unit:
	UNIT_JOBS=$(UNIT_JOBS) scripts/run_unit_tests.sh $(BUILD)/unit

tb:
	TB_BUILD=$(abspath $(BUILD))/tb tb/top/build.sh short

tb-long:
	TB_BUILD=$(abspath $(BUILD))/tb tb/top/build.sh long

# Short-mode scenarios that take too long for CI
tb-extra:
	TB_BUILD=$(abspath $(BUILD))/tb tb/top/build.sh extra

coverage:
	COVERAGE_BUILD=$(abspath $(BUILD))/coverage tb/top/coverage.sh all

# The coverage judge on doctored inputs, a few seconds
coverage-test:
	BUILD=$(BUILD) scripts/test_coverage_report.sh

tb-plants:
	TB_BUILD=$(abspath $(BUILD))/tb tb/top/build.sh plants

# Four-state run under Icarus, on the RTL as elaborated by yosys
tb-fourstate:
	FOURSTATE_BUILD=$(abspath $(BUILD))/fourstate tb/fourstate/run.sh check

tb-fourstate-test:
	FOURSTATE_BUILD=$(abspath $(BUILD))/fourstate tb/fourstate/run.sh self-test

# tb_basic and tb_purge on the synthesized netlist, beside an RTL copy
tb-netlist: synth
	NETLIST_BUILD=$(abspath $(BUILD))/netlist TB_JOBS=$(JOBS) tb/top/netlist.sh $(BUILD)/synth/cda_top.json

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	formal/run_model.sh formal/venue_protocol.m $(BUILD)/formal
	formal/run_model.sh formal/sram_pipeline.m $(BUILD)/formal

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------

synth:
	@scripts/stage.sh $(BUILD)/synth/synth.stamp "$(RTL_FILES) flow/synth.sh" \
	  flow/synth.sh $(BUILD)/synth $(RTL_FILES)

# PLL settings of the synthesized netlist against the clock plan
pll-check: synth
	scripts/test_check_pll.sh $(BUILD)/synth/cda_top.json

pack: synth
	@scripts/stage.sh $(BUILD)/pack/pack.stamp "$(BUILD)/synth/cda_top.json $(LPF) flow/pack.sh" \
	  flow/pack.sh $(BUILD)/synth/cda_top.json $(LPF) $(BUILD)/pack

# ----------------------------------------------------------------------------
# Place and route, outside CI
# ----------------------------------------------------------------------------

pnr: synth
	@scripts/stage.sh $(BUILD)/pnr/seed$(SEED)/pnr.stamp "$(BUILD)/synth/cda_top.json $(LPF) flow/pnr.sh flow/floorplan.py" \
	  flow/pnr.sh $(BUILD)/synth/cda_top.json $(LPF) $(BUILD)/pnr/seed$(SEED) $(SEED) $(ROUTER)
	scripts/pnr_check.sh $(BUILD)/pnr/seed$(SEED)

# Crossing check on cut-down routed designs
crossings-test:
	scripts/test_check_crossings.sh

# Listed-miss gates on planted logs, a few seconds
misses-test:
	BUILD=$(BUILD) scripts/test_listed_misses.sh

# Judge a routed seed again without routing it
pnr-check:
	scripts/pnr_check.sh $(BUILD)/pnr/seed$(SEED)

# The judges on doctored inputs, a few seconds
pnr-check-test:
	BUILD=$(BUILD) scripts/test_pnr_check.sh

pnr-seeds: synth
	$(MAKE) -k -j$(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/cda_top.config $(BUILD)/pnr/seed$(SEED)/cda_top.bit

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

MUTATION_JOBS ?= 4

mutation:
	scripts/mutation.py --table tests/mutations.tsv --work $(BUILD)/mutation --jobs $(MUTATION_JOBS)

# ----------------------------------------------------------------------------
# Release: every full-size result from committed files
# ----------------------------------------------------------------------------

release:
	scripts/release.sh

clean:
	rm -rf $(BUILD)/*
