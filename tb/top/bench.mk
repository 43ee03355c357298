BENCH_BUILD    := build/bench
BENCH_VECTORS  ?= build/vectors
BENCH_JOBS     ?= 3
BENCH_SEED     ?= $(shell date +%s)
BENCH_TIMEOUT  ?= 900
BENCH_BUILD_JOBS ?= 3
BENCH_RTL      := $(shell find rtl -name '*.sv' | sort)
BENCH_SOURCES  := tb/top/harness.cpp $(wildcard tb/top/bench_*.h)
BENCH_VFLAGS   := --cc --exe --build -j $(BENCH_BUILD_JOBS) -O3 --no-timing --timescale 1ns/1ps --pins-inout-enables \
                  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY \
                  -Wno-ASSIGNDLY --top-module receiver_top -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb/top"

.PHONY: bench-build bench-test bench-all bench-full bench-selftest bench-coverage bench-xcheck bench-gate \
        bench-unit-t1 bench-four

FULL_STAGES += bench-all bench-four bench-coverage bench-gate

# The platform's EHXPLLL model is left out, and tb/top/bench_pll.sv takes its
# place so that the harness drives the PLL outputs.
$(BENCH_BUILD)/ecp5_models_bench.sv: tb/models/ecp5_models.sv
	mkdir -p $(BENCH_BUILD)
	awk '/^module EHXPLLL/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' $< > $@
	@grep -q '^module EHXPLLL' $@ && { echo "bench: EHXPLLL still in $@"; exit 1; } || true

define bench_verilate
	mkdir -p $(1)
	verilator $(BENCH_VFLAGS) $(2) --Mdir $(1) -o bench tb/top/bench.vlt tb/top/bench_pll.sv \
	  $(BENCH_BUILD)/ecp5_models_bench.sv $$(flow/rtl_files.sh receiver_top | sed 's|rtl/lib/ecp5_cells.sv||') \
	  $(CURDIR)/tb/top/harness.cpp > $(1)/verilate.log 2>&1 || { tail -30 $(1)/verilate.log; exit 1; }
endef

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_SOURCES) tb/top/bench.vlt tb/top/bench_pll.sv \
                          $(BENCH_BUILD)/ecp5_models_bench.sv
	$(call bench_verilate,$(BENCH_BUILD)/obj,)

$(BENCH_BUILD)/coverage/bench: $(BENCH_RTL) $(BENCH_SOURCES) tb/top/bench.vlt tb/top/bench_pll.sv \
                               $(BENCH_BUILD)/ecp5_models_bench.sv
	$(call bench_verilate,$(BENCH_BUILD)/coverage,--coverage-line)

bench-build: $(BENCH_BUILD)/obj/bench

$(BENCH_VECTORS)/scenarios.txt:
	$(MAKE) --no-print-directory system-vectors

# CI: the scenarios of BENCH_LIST, with the listed misses accepted and nothing
# else. The full list takes hours on the integrated design, see bench-all.
BENCH_LIST ?= tb/top/scenarios_ci.txt

bench-test: $(BENCH_BUILD)/obj/bench $(BENCH_BUILD)/selftest $(BENCH_VECTORS)/scenarios.txt
	$(BENCH_BUILD)/selftest $(BENCH_VECTORS)
	python3 tb/top/runner_selftest.py
	python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/obj/bench --vectors $(BENCH_VECTORS) \
	  --names $(BENCH_LIST) --jobs $(BENCH_JOBS) --seed $(BENCH_SEED) --timeout $(BENCH_TIMEOUT) \
	  --accept tb/top/known_misses.txt --log $(BENCH_BUILD)/runs

# Every short scenario, outside CI, with the listed misses accepted.
bench-all: $(BENCH_BUILD)/obj/bench $(BENCH_VECTORS)/scenarios.txt
	python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/obj/bench --vectors $(BENCH_VECTORS) \
	  --jobs $(BENCH_JOBS) --seed $(BENCH_SEED) --timeout 7200 --accept tb/top/known_misses.txt \
	  --log $(BENCH_BUILD)/runs-all

# FOUR-DECODER BENCH
# The DECODER_COUNT 4 build of the diagnostic place and route, with its own
# scenario list and known misses. The harness binds only the decoders built.
$(BENCH_BUILD)/four/bench: $(BENCH_RTL) $(BENCH_SOURCES) tb/top/bench.vlt tb/top/bench_pll.sv \
                           $(BENCH_BUILD)/ecp5_models_bench.sv
	$(call bench_verilate,$(BENCH_BUILD)/four,-GDECODER_COUNT=4 -CFLAGS -DBENCH_DECODERS=4)

bench-four: $(BENCH_BUILD)/four/bench $(BENCH_VECTORS)/scenarios.txt
	python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/four/bench --vectors $(BENCH_VECTORS) \
	  --names tb/top/scenarios_four.txt --jobs $(BENCH_JOBS) --seed $(BENCH_SEED) --timeout 3600 \
	  --accept tb/top/known_misses_four.txt --log $(BENCH_BUILD)/runs-four

# FULL-SIZE RUNS
# Outside CI. The model's decoder cycles of each scenario are written next to
# the bench logs, so the two can be compared frame by frame.
BENCH_FULL_LIST := clean_paced noisy_paced collimated_paced one_link_loss burst_ring_full dr10_collimated_stall
BENCH_FULL_JOBS ?= 2

bench-full: $(BENCH_BUILD)/obj/bench $(SYSTEM_BUILD)/envelope_run
	test -f build/vectors-full/dr10_collimated_stall/scenario.txt || $(MAKE) --no-print-directory system-vectors-full
	mkdir -p $(BENCH_BUILD)/runs-full
	for name in $(BENCH_FULL_LIST); do \
	  $(SYSTEM_BUILD)/envelope_run --scenario $$name --size 1536x1536 > $(BENCH_BUILD)/runs-full/$$name.model || exit 1; \
	done
	python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/obj/bench --vectors build/vectors-full \
	  --only $(BENCH_FULL_LIST) --jobs $(BENCH_FULL_JOBS) --seed $(BENCH_SEED) --timeout 86400 --cycles \
	  --log $(BENCH_BUILD)/runs-full

$(BENCH_BUILD)/selftest: tb/top/selftest.cpp $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/top -o $@ tb/top/selftest.cpp

bench-selftest: $(BENCH_BUILD)/selftest $(BENCH_VECTORS)/scenarios.txt
	$(BENCH_BUILD)/selftest $(BENCH_VECTORS)
	python3 tb/top/runner_selftest.py

# Coverage counts every scenario that ran, passed or not.
BENCH_COVERAGE_LIST ?= tb/top/scenarios.txt

bench-coverage: $(BENCH_BUILD)/coverage/bench $(BENCH_VECTORS)/scenarios.txt
	rm -rf $(BENCH_BUILD)/coverage/data && mkdir -p $(BENCH_BUILD)/coverage/data
	-python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/coverage/bench --vectors $(BENCH_VECTORS) \
	  --names $(BENCH_COVERAGE_LIST) --jobs $(BENCH_JOBS) --seed $(BENCH_SEED) --timeout 7200 \
	  --log $(BENCH_BUILD)/coverage/runs --coverage $(BENCH_BUILD)/coverage/data
	python3 tb/top/line_coverage.py --target 90 $(BENCH_BUILD)/coverage/data/*.dat

# GATE-LEVEL SMOKE TEST
# The netlist is simulated with the ECP5 cell models of the installed yosys,
# read in place. TRELLIS_IO comes from tb/top/gate_io.sv, read first, because
# the library model drives input pins with Z, which Verilator rejects there.
BENCH_YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

$(BENCH_BUILD)/gate/receiver_top_gate.v: $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)/gate
	yosys -q -l $(BENCH_BUILD)/gate/synth.log -p "read_slang --empty-blackboxes --top receiver_top \
	  $$(flow/rtl_files.sh receiver_top); synth_ecp5 -nowidelut -top receiver_top; \
	  write_verilog -noattr $@"

$(BENCH_BUILD)/gate/ecp5_io_models.sv: tb/models/ecp5_models.sv
	mkdir -p $(BENCH_BUILD)/gate
	awk '/^module (IDDRX1F|ODDRX1F|DELAYG|USRMCLK)[ (#]/ {keep = 1} keep {print} keep && /^endmodule/ {keep = 0}' \
	  $< > $@
	test $$(grep -c '^module' $@) -eq 4

$(BENCH_BUILD)/gate/obj/bench: $(BENCH_BUILD)/gate/receiver_top_gate.v $(BENCH_BUILD)/gate/ecp5_io_models.sv \
                               $(BENCH_SOURCES) tb/top/gate_io.sv tb/top/bench_pll.sv tb/top/bench.vlt
	test -f $(BENCH_YOSYS_SHARE)/ecp5/cells_sim.v
	verilator $(BENCH_VFLAGS) -Wno-SPECIFYIGN -Wno-MODDUP -CFLAGS -DBENCH_GATE -I$(BENCH_YOSYS_SHARE)/ecp5 \
	  --Mdir $(BENCH_BUILD)/gate/obj -o bench tb/top/bench.vlt tb/top/gate_io.sv tb/top/bench_pll.sv \
	  $(BENCH_BUILD)/gate/ecp5_io_models.sv $(BENCH_YOSYS_SHARE)/ecp5/cells_sim.v $(BENCH_YOSYS_SHARE)/simcells.v \
	  $< $(CURDIR)/tb/top/harness.cpp > $(BENCH_BUILD)/gate/verilate.log 2>&1 || \
	  { tail -30 $(BENCH_BUILD)/gate/verilate.log; exit 1; }

# The shortest clean scenario on the netlist.
bench-gate: $(BENCH_BUILD)/gate/obj/bench $(BENCH_VECTORS)/scenarios.txt
	python3 tb/top/run_bench.py --bench $(BENCH_BUILD)/gate/obj/bench --vectors $(BENCH_VECTORS) \
	  --only dr08_gaps_and_bursts --jobs 1 --seed $(BENCH_SEED) --timeout 3600 --log $(BENCH_BUILD)/gate/runs

# UNIT BENCH OF t1_decoder
# Tier-1 vector files of the model through the decoder, with memory ports
# that stall at random and answer after a random latency.
BENCH_T1_RTL := rtl/t1/t1_pkg.sv rtl/t1/t1_ram.sv rtl/t1/t1_mq.sv rtl/t1/t1_stream.sv rtl/t1/t1_fetch.sv \
                rtl/t1/t1_decoder.sv

$(BENCH_BUILD)/unit/t1/t1_unit: $(BENCH_T1_RTL) tb/unit/t1/t1_unit.cpp
	mkdir -p $(BENCH_BUILD)/unit/t1
	verilator --cc --exe --build -j $(BENCH_BUILD_JOBS) -O3 --x-assign unique --x-initial unique -Wno-fatal \
	  -Wno-lint -Wno-style --top-module t1_decoder -CFLAGS "-O2 -std=c++17" --Mdir $(BENCH_BUILD)/unit/t1 \
	  -o t1_unit $(BENCH_T1_RTL) $(CURDIR)/tb/unit/t1/t1_unit.cpp > $(BENCH_BUILD)/unit/t1/verilate.log 2>&1 || \
	  { tail -30 $(BENCH_BUILD)/unit/t1/verilate.log; exit 1; }

# The bench must also fail on a vector file with one coefficient changed.
bench-unit-t1: $(BENCH_BUILD)/unit/t1/t1_unit $(CODEC_BUILD)/codec_t1_vectors
	$(CODEC_BUILD)/codec_t1_vectors --out $(BENCH_BUILD)/unit/t1/cases.txt --count 150 --seed 31
	$(BENCH_BUILD)/unit/t1/t1_unit $(BENCH_BUILD)/unit/t1/cases.txt --ready 100 --latency 2 --exact-cycles
	$(BENCH_BUILD)/unit/t1/t1_unit $(BENCH_BUILD)/unit/t1/cases.txt --ready 60 --latency 15 --seed 5
	awk '/^coefficients/ && !done {print; getline; $$2 = $$2 + 1; done = 1} {print}' \
	  $(BENCH_BUILD)/unit/t1/cases.txt > $(BENCH_BUILD)/unit/t1/planted.txt
	! $(BENCH_BUILD)/unit/t1/t1_unit $(BENCH_BUILD)/unit/t1/planted.txt --limit 2

# FOUR-STATE RUN
# The planted run forces vid_de unknown for 20 ns and must fail.
bench-xcheck:
	tb/top/xcheck.sh $(BENCH_BUILD)/xcheck
	! tb/top/xcheck.sh $(BENCH_BUILD)/xcheck-plant plant
