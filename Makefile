SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
TOP := vihren_fh_top
STAGE := $(PYTHON) tools/stage.py
JOBS ?= 4

RTL := $(shell sed -e 's/\#.*//' rtl/files.f)
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))
LPF := constraints/vihren_fh.lpf
DEVICE := --85k --package CABGA554 --speed 7
SEED ?= 2
SEEDS ?= 1 2 3 4

.PHONY: ci lint docs test test-unit test-top synth pack pins release-check mutants model full pnr pnr-runs pnr-seeds signoff \
	top-full coverage gate-smoke four-state bitstream clean

# CI
ci: lint docs pins release-check test synth pack mutants

# LINT
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module $(TOP) \
		-Isim/ecp5 rtl/lint.vlt $(SIM_MODELS) $(RTL) 2>&1 | tee $(BUILD)/lint/lint.log; \
		test $${PIPESTATUS[0]} -eq 0

# DOCUMENTS
DOCS := specification interface design_review verification

docs:
	mkdir -p $(BUILD)/doc
	$(foreach doc,$(DOCS),$(PYTHON) -m docutils --halt=warning doc/$(doc).rst $(BUILD)/doc/$(doc).html &&) true

# TESTS
test: test-unit test-top

test-unit:
	$(PYTHON) -m pytest -q -n $(JOBS) tests/unit

test-top:
	$(PYTHON) -m pytest -q tests/top -k short

# SYNTHESIS AND PACKING
synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: $(RTL) syn/synth.tcl rtl/files.f
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/stamp --inputs $(RTL) syn/synth.tcl rtl/files.f --outputs $@ -- \
		BUILD=$(BUILD) yosys -q -l $(BUILD)/synth/yosys.log -c syn/synth.tcl
	$(PYTHON) tools/utilization.py $(BUILD)/synth/stat.txt > $(BUILD)/synth/utilization.txt
	cat $(BUILD)/synth/utilization.txt

pack: $(BUILD)/synth/$(TOP).json $(LPF)
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
		--report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log -q
	$(PYTHON) tools/check_report.py --pack $(BUILD)/pack/report.json

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tools/check_pins.py $(LPF) $<

release-check:
	$(PYTHON) tools/check_release.py

# PLANTED FAULTS
mutants: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tools/mutants.py run --table tests/mutants.tsv --netlist $<

# MODEL CHECKING
model:
	$(MAKE) -f model/model.mk BUILD=$(BUILD)/model

# FULL-SIZE RUNS
# The release targets run one after another even under -j, because bitstream and pnr-runs would
# otherwise place and route the committed seed twice at once in the same folder.
.NOTPARALLEL: full
full: pnr-seeds signoff top-full coverage gate-smoke four-state bitstream

PNR_OUTPUTS = $(foreach file,$(TOP).config $(TOP).sdf routed.json,$(BUILD)/pnr/seed$(1)/$(file))

pnr: $(BUILD)/synth/$(TOP).json $(LPF)
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) $(BUILD)/pnr/seed$(SEED)/stamp --inputs $< $(LPF) syn/pnr.sh syn/floorplan.py \
		--outputs $(call PNR_OUTPUTS,$(SEED)) -- \
		bash syn/pnr.sh $< $(LPF) $(SEED) $(BUILD)/pnr/seed$(SEED)

# The seeds are placed and routed side by side, each by its own make. The netlist is made first,
# because the seeds' makes would otherwise each start the synthesis at once. A seed that misses a
# clock still leaves its report and its routed design, so the verdict over the four seeds is
# check_report's: the committed seed and at least one other must meet every clock.
pnr-runs: $(BUILD)/synth/$(TOP).json
	-$(MAKE) -k -j4 $(foreach seed,$(SEEDS),pnr-seed-$(seed))

pnr-seeds: pnr-runs
	$(PYTHON) tools/check_report.py --seeds $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/report.json) \
		--committed-seed $(SEED)

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# Signoff places and routes any seed whose result is missing or out of date, and fails for a seed
# whose place and route left no routed design.
signoff: $(BUILD)/synth/$(TOP).json pnr-runs
	$(foreach seed,$(SEEDS),for file in $(call PNR_OUTPUTS,$(seed)); do \
		test -f $$file || { echo "signoff: seed $(seed) has no $$file"; exit 1; }; done && \
	$(PYTHON) tools/crossings.py $< --lpf $(LPF) \
		--sdf $(BUILD)/pnr/seed$(seed)/$(TOP).sdf --routed $(BUILD)/pnr/seed$(seed)/routed.json \
		> $(BUILD)/pnr/seed$(seed)/crossings.txt && \
	$(PYTHON) tools/hold_check.py $(BUILD)/pnr/seed$(seed)/$(TOP).sdf $(BUILD)/pnr/seed$(seed)/routed.json \
		--lpf $(LPF) > $(BUILD)/pnr/seed$(seed)/hold.txt && \
	$(PYTHON) tools/rx_clock_check.py $< --routed $(BUILD)/pnr/seed$(seed)/routed.json \
		--sdf $(BUILD)/pnr/seed$(seed)/$(TOP).sdf > $(BUILD)/pnr/seed$(seed)/rx_clock.txt && ) true

top-full:
	$(PYTHON) -m pytest -q tests/top -k full

coverage:
	$(PYTHON) tests/top/run_top.py --coverage --out $(BUILD)/coverage

gate-smoke: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tests/top/run_top.py --gate $(BUILD)/synth/$(TOP).json --out $(BUILD)/gate

four-state:
	$(PYTHON) tests/top/run_top.py --icarus --out $(BUILD)/icarus

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

clean:
	rm -rf $(BUILD)/*
