GATE_BUILD    := build/gate
GATE_NETLIST  := $(BUILD)/synth/receiver_top.json
GATE_SHARE    := $(shell yosys-config --datdir 2>/dev/null)
GATE_SCENARIO ?= dr08_gaps_and_bursts
GATE_SEED     ?= $(BENCH_SEED)
GATE_TIMEOUT  ?= 14400
GATE_JOBS     ?= 2

.PHONY: gate-smoke gate-run gate-units

# GATE-LEVEL SMOKE TEST
# Outside CI: the netlist of make synth runs the shortest CI scenario in the
# top-level bench, with the same harness, runner and verdict as the RTL. The
# ECP5 cell models of the installed yosys are read in place.
gate-smoke:
	@test -f tb/top/bench.mk || { echo "gate-smoke: tb/top/bench.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory gate-run

# The DP16KD of cells_sim.v drives no output, so the gate model of the unit
# bench is read first, and the parameters it does not declare are removed
# from the netlist.
$(GATE_BUILD)/receiver_top_gate.v: $(GATE_NETLIST) tb/unit/gate/fit_dp16kd.py tb/unit/gate/dp16kd_gate.sv
	mkdir -p $(GATE_BUILD)
	yosys -q -l $(GATE_BUILD)/write.log -p "read_json $<; write_verilog -noattr $(GATE_BUILD)/netlist.v"
	python3 tb/unit/gate/fit_dp16kd.py $(GATE_BUILD)/netlist.v tb/unit/gate/dp16kd_gate.sv $@
	rm $(GATE_BUILD)/netlist.v

$(GATE_BUILD)/ecp5_io_models.sv: tb/models/ecp5_models.sv
	mkdir -p $(GATE_BUILD)
	awk '/^module (IDDRX1F|ODDRX1F|DELAYG|USRMCLK)[ (#]/ {keep = 1} keep {print} keep && /^endmodule/ {keep = 0}' \
	  $< > $@
	test $$(grep -c '^module' $@) -eq 4

# The first declaration of a module wins, so the bench's DP16KD and
# TRELLIS_IO come ahead of the library. TRELLIS_IO is replaced because the
# library model drives an input pad with Z, which Verilator rejects there.
$(GATE_BUILD)/obj/bench: $(GATE_BUILD)/receiver_top_gate.v $(GATE_BUILD)/ecp5_io_models.sv $(BENCH_SOURCES) \
                         tb/unit/gate/dp16kd_gate.sv tb/top/gate_io.sv tb/top/bench_pll.sv tb/top/bench.vlt
	test -f $(GATE_SHARE)/ecp5/cells_sim.v
	test -f $(GATE_SHARE)/simcells.v
	mkdir -p $(GATE_BUILD)/obj
	verilator $(subst -j $(BENCH_BUILD_JOBS),-j $(GATE_JOBS),$(BENCH_VFLAGS)) -Wno-SPECIFYIGN -Wno-MODDUP -CFLAGS -DBENCH_GATE \
	  -I$(GATE_SHARE)/ecp5 --Mdir $(GATE_BUILD)/obj -o bench tb/top/bench.vlt tb/unit/gate/dp16kd_gate.sv \
	  tb/top/gate_io.sv tb/top/bench_pll.sv $(GATE_BUILD)/ecp5_io_models.sv $(GATE_SHARE)/ecp5/cells_sim.v \
	  $(GATE_SHARE)/simcells.v $< $(CURDIR)/tb/top/harness.cpp > $(GATE_BUILD)/verilate.log 2>&1 || \
	  { tail -30 $(GATE_BUILD)/verilate.log; exit 1; }

# The models of the bench are recognized in the generated code by names that
# the library models do not have.
gate-run: $(GATE_BUILD)/obj/bench $(BENCH_VECTORS)/scenarios.txt
	grep -q '__DOT__latch_b' $(GATE_BUILD)/obj/Vreceiver_top___024root.h || \
	  { echo "gate: the netlist does not use the bench's DP16KD"; exit 1; }
	! grep -q 'T_pd' $(GATE_BUILD)/obj/Vreceiver_top___024root.h || \
	  { echo "gate: the netlist uses the library's TRELLIS_IO"; exit 1; }
	python3 tb/top/run_bench.py --bench $(GATE_BUILD)/obj/bench --vectors $(BENCH_VECTORS) --names $(BENCH_LIST) \
	  --only $(GATE_SCENARIO) --jobs 1 --seed $(GATE_SEED) --timeout $(GATE_TIMEOUT) --log $(GATE_BUILD)/runs

# UNIT NETLISTS
# Compares against constants through the options of flow/synth.sh, line_ram in
# both branches, then the idwt53 and video benches on netlists mapped the same way.
gate-units:
	tb/gate/compare_check.sh $(GATE_BUILD)/compare
	tb/gate/line_ram.sh $(GATE_BUILD)/line_ram
	tb/gate/run.sh idwt $(GATE_BUILD)/idwt
	tb/gate/run.sh video $(GATE_BUILD)/video
