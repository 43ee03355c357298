SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := test

BUILD    := build/platform
IODB     := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SEED     ?= 1
SEEDS    := 1 2 3 4
PNR_JOBS ?= 4

# STAGES
# Fragments append their CI stages to TEST_STAGES, their full-size runs to
# FULL_STAGES and their model checks to MODEL_STAGES. A unit fragment in
# rtl/NAME/unit.mk must also define the target NAME-test, which make test runs.
# The CI stages start in the order of TEST_STAGES, the longest chains first.
TEST_STAGES  := synth codec-test system-test top-bench capture-test ooc-floor lib-test platform-test mutation-test lint flow-test
FULL_STAGES  := codec-full
MODEL_STAGES := murphi

include model/codec.mk
include model/system.mk
include model/murphi/murphi.mk

UNIT_FRAGMENTS := $(wildcard rtl/*/unit.mk)
include $(UNIT_FRAGMENTS)
TEST_STAGES += $(foreach fragment,$(UNIT_FRAGMENTS),$(notdir $(patsubst %/,%,$(dir $(fragment))))-test)

# The top-level bench fragment is checked by its own stage, so that its
# absence fails that stage and not every make target.
-include tb/top/bench.mk
include tb/top/gate.mk
include tb/unit/unit.mk
TOP_BENCH_TARGET ?= bench-test
TOP_BENCH_FULL   ?= bench-full
TEST_STAGES += pins pack bench-xcheck
FULL_STAGES += top-bench-full

include tools/mutation.mk

# A CI stage waits for the stages whose output it reads: the model library,
# the vectors, the synthesis, and the stamps that the planted faults seed
# their copies with.
TEST_AFTER := system-test:codec-test parser-test:codec-test t1-test:codec-test unitbench-test:codec-test \
              top-bench:system-test pins:synth pack:synth mutation-test:lib-test,platform-test

.PHONY: test full model lint flow-test capture-test capture-scripts-test lib-test platform-test top-bench top-bench-full synth flow-check pins pnr pack \
        synth-diag pnr-diag \
        pnr-seeds ooc ooc-floor path-report

test:
	flow/run_stages.sh --after "$(TEST_AFTER)" $(TEST_STAGES)

full:
	flow/run_stages.sh $(FULL_STAGES) synth pins pack pnr-seeds pnr-diag

model:
	flow/run_stages.sh $(MODEL_STAGES)

# SOURCES
RTL_FILES      := $(shell find rtl -name '*.sv' | sort)
PLATFORM_FILES := $(filter-out rtl/lib/ecp5_cells.sv,$(wildcard rtl/lib/*.sv rtl/platform/*.sv))

lint:
	flow/stamp.sh lint flow/lint.sh flow/lint.sh flow/rtl_files.sh $(RTL_FILES) tb/models/ecp5_models.sv

# UNIT BENCHES
lib-test:
	flow/stamp.sh lib-test "tb/lib/run.sh $(BUILD)/lib-test" tb/lib/run.sh tb/lib/*.sv rtl/lib/*.sv \
	  tb/models/ecp5_models.sv

platform-test:
	flow/stamp.sh platform-test "tb/platform/run.sh $(BUILD)/platform-test" tb/platform/run.sh \
	  tb/platform/*.sv tb/models/*.sv $(PLATFORM_FILES)

top-bench:
	@test -f tb/top/bench.mk || { echo "top-bench: tb/top/bench.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory $(TOP_BENCH_TARGET)

top-bench-full:
	@test -f tb/top/bench.mk || { echo "top-bench-full: tb/top/bench.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory $(TOP_BENCH_FULL)

# SYNTHESIS, PINS, PLACE AND ROUTE
synth:
	flow/stamp.sh synth "flow/synth.sh $(BUILD)/synth" flow/synth.sh flow/rtl_files.sh $(RTL_FILES)

flow-check:
	python3 tools/check_flow.py

# Both SRAM pin sets placed and routed with the read capture scripts of
# pnr.sh, and their routes checked against the read window.
capture-test:
	flow/stamp.sh capture-test "flow/capture_test.sh $(BUILD)/capture-test" flow/capture_test.sh \
	  tb/capture/capture_top.sv rtl/platform/sram_io.sv rtl/lib/ecp5_cells.sv constraints/receiver.lpf \
	  constraints/capture_place.py constraints/capture_route.py constraints/capture_routes.py \
	  flow/capture_check.py flow/net_delays.py flow/pnr.sh

# The capture scripts against what the specification states of them, on
# variants of the pin sets (about 9 minutes, three nextpnr runs at a time).
capture-scripts-test:
	flow/stamp.sh capture-scripts-test "python3 flow/capture_scripts_test.py $(BUILD)/capture-scripts-test" \
	  flow/capture_scripts_test.py tb/capture/*.sv tb/capture/*.py rtl/platform/sram_io.sv rtl/lib/ecp5_cells.sv \
	  constraints/receiver.lpf constraints/capture_place.py constraints/capture_route.py \
	  constraints/capture_routes.py flow/capture_check.py flow/net_delays.py flow/pnr.sh

flow-test:
	python3 flow/timing_report_test.py
	python3 flow/crossings_test.py
	python3 flow/capture_check_test.py
	python3 flow/path_report_test.py
	python3 flow/pnr_inputs_test.py
	python3 flow/fit_check_test.py

pins: synth flow-check
	python3 tools/check_pins.py --lpf constraints/receiver.lpf --json $(BUILD)/synth/receiver_top.json \
	  --iodb $(IODB) --interface doc/interface.rst

# CI packs the netlist for the device and checks that it fits. Place and
# route, timing and the bitstream run outside CI.
pack: synth
	flow/stamp.sh pack "PACK_ONLY=1 flow/pnr.sh pack $(BUILD)/synth $(BUILD)/pack" \
	  flow/pnr.sh flow/fit_check.py constraints/receiver.lpf $(BUILD)/synth/receiver_top.json

# The stamp hashes every file of the checkout that pnr.sh names, and the
# modules those scripts import, so a script added to pnr.sh is hashed too.
pnr: synth
	inputs=$$(python3 flow/pnr_inputs.py flow/pnr.sh); \
	flow/stamp.sh pnr-$(SEED) "flow/pnr.sh $(SEED) $(BUILD)/synth $(BUILD)/pnr-$(SEED)" \
	  $$inputs $(BUILD)/synth/receiver_top.json
	test -s $(BUILD)/pnr-$(SEED)/receiver_top.bit

# Four seeds side by side. Each seed is its own make run, so a failing seed
# is reported and the others still finish.
pnr-seeds: synth
	printf '%s\n' $(SEEDS) | xargs -P $(PNR_JOBS) -I{} $(MAKE) --no-print-directory pnr SEED={} \
	  > $(BUILD)/pnr-seeds.log 2>&1 || status=$$?; \
	python3 flow/seed_table.py $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)/report.json); \
	exit $${status:-0}

# Every failing endpoint of one routed seed, by clock and unit. PNR_DIR can
# name the run of another checkout, the report is written here.
PNR_DIR ?= $(BUILD)/pnr-$(SEED)
path-report:
	mkdir -p $(BUILD)
	python3 flow/path_report.py $(PNR_DIR)/routed.json $(PNR_DIR)/net_delays.tsv \
	  --targets "$$(sed -n 's/^targets=//p' flow/pnr.sh)" --log $(PNR_DIR)/pnr.log | tee $(BUILD)/paths-$(SEED).txt

# Four-decoder build for real-I/O timing of every clock and crossing while
# the full design does not fit. Its figures are never the release's.
synth-diag:
	SYNTH_PARAMETERS="-G DECODER_COUNT=4" flow/stamp.sh synth-diag \
	  "flow/synth.sh $(BUILD)/synth-diag" flow/synth.sh flow/rtl_files.sh $(RTL_FILES)

pnr-diag: synth-diag
	printf '%s\n' 1 2 | xargs -P 2 -I{} flow/pnr.sh {} $(BUILD)/synth-diag $(BUILD)/pnr-diag-{}

# OOC_SEED runs nextpnr on another seed, into a folder of its own.
ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make ooc UNIT=name FREQ=MHz [OOC_SEED=n]"; exit 1; }
	flow/ooc.sh $(UNIT) $(FREQ) $(BUILD)/ooc/$(UNIT)-$(FREQ)$(if $(OOC_SEED),-seed$(OOC_SEED)) $(OOC_SEED)

# path_merge must not fall below the 176.09 MHz of d73edb4, before the ring numbering and the arrival queues.
OOC_FLOOR := 176.1

ooc-floor:
	OOC_TARGETS=clk=$(OOC_FLOOR) flow/ooc.sh path_merge 200 $(BUILD)/ooc/path_merge-floor
