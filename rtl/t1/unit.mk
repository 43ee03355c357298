T1_RTL   := rtl/t1/t1_pkg.sv rtl/t1/t1_ram.sv rtl/t1/t1_mq.sv rtl/t1/t1_stream.sv rtl/t1/t1_fetch.sv \
            rtl/t1/t1_decoder.sv
T1_BUILD := build/t1
T1_BENCH := $(T1_BUILD)/obj/t1_bench

.PHONY: t1-lint t1-bench t1-test t1-full t1-ooc

t1-lint:
	verilator --lint-only -Wall --top-module t1_decoder $(T1_RTL)

$(T1_BENCH): $(T1_RTL) tb/t1/t1_bench.cpp
	mkdir -p $(T1_BUILD)
	verilator --cc --exe --build -O2 -j 3 --public-flat-rw --top-module t1_decoder \
	  -Mdir $(T1_BUILD)/obj -CFLAGS "-O2 -std=c++17" -o t1_bench $(T1_RTL) tb/t1/t1_bench.cpp \
	  > $(T1_BUILD)/verilate.log

t1-bench: $(T1_BENCH)

# The bench must also fail on vector files with one coefficient, one cycle
# count or one parity pass status changed.
t1-test: t1-lint $(T1_BENCH) $(CODEC_BUILD)/codec_t1_vectors
	$(CODEC_BUILD)/codec_t1_vectors --out $(T1_BUILD)/ci_clean.txt --count 60 --seed 11 --clean
	$(CODEC_BUILD)/codec_t1_vectors --out $(T1_BUILD)/ci_mixed.txt --count 120 --seed 12
	$(T1_BENCH) $(T1_BUILD)/ci_clean.txt --check-cycles
	$(T1_BENCH) $(T1_BUILD)/ci_mixed.txt --check-cycles
	$(T1_BENCH) $(T1_BUILD)/ci_mixed.txt --stall 20 --latency 9
	$(T1_BENCH) $(T1_BUILD)/ci_mixed.txt --reset-every 4 --check-cycles
	$(CODEC_BUILD)/codec_t1_vectors --out $(T1_BUILD)/ci_extreme.txt --count 342 --seed 13 --extreme
	$(T1_BENCH) $(T1_BUILD)/ci_extreme.txt --check-cycles
	awk '/^coefficients/ && !done {print; getline; $$1 = $$1 + 1; done = 1} {print}' \
	  $(T1_BUILD)/ci_clean.txt > $(T1_BUILD)/ci_planted.txt
	! $(T1_BENCH) $(T1_BUILD)/ci_planted.txt --limit 3
	awk '/^result/ && !done {$$4 = $$4 + 1; done = 1} {print}' \
	  $(T1_BUILD)/ci_clean.txt > $(T1_BUILD)/ci_planted_cycles.txt
	! $(T1_BENCH) $(T1_BUILD)/ci_planted_cycles.txt --check-cycles --limit 3
	awk '/^status/ && !done {$$2 = 6; done = 1} {print}' \
	  $(T1_BUILD)/ci_clean.txt > $(T1_BUILD)/ci_planted_parity.txt
	! $(T1_BENCH) $(T1_BUILD)/ci_planted_parity.txt --limit 3

t1-full: $(T1_BENCH) $(CODEC_BUILD)/codec_t1_vectors
	$(CODEC_BUILD)/codec_t1_vectors --out $(T1_BUILD)/full_clean.txt --count 2000 --seed 21 --clean
	$(CODEC_BUILD)/codec_t1_vectors --out $(T1_BUILD)/full_mixed.txt --count 4000 --seed 22
	$(T1_BENCH) $(T1_BUILD)/full_clean.txt --check-cycles
	$(T1_BENCH) $(T1_BUILD)/full_mixed.txt --check-cycles
	$(T1_BENCH) $(T1_BUILD)/full_mixed.txt --stall 30 --latency 14 --limit 1000

t1-ooc:
	flow/ooc.sh t1_decoder 125 $(T1_BUILD)/ooc
