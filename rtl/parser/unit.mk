PARSER_RTL := rtl/parser/ring_prefetch.sv rtl/parser/j2k_parser.sv
DISPATCH_RTL := rtl/dispatch/cb_dispatch.sv

.PHONY: parser-lint parser-synth parser-test parser-restart-sweep

parser-lint:
	verilator --lint-only -Wall --top-module j2k_parser $(PARSER_RTL)
	verilator --lint-only -Wall --top-module cb_dispatch $(DISPATCH_RTL)

parser-synth:
	mkdir -p build/parser
	yosys -q -p "read_slang $(PARSER_RTL) --top j2k_parser; synth_ecp5 -nowidelut -top j2k_parser; tee -o build/parser/util_parser.txt stat" \
	  > build/parser/synth_parser.log
	yosys -q -p "read_slang $(DISPATCH_RTL) --top cb_dispatch; synth_ecp5 -nowidelut -top cb_dispatch; tee -o build/parser/util_dispatch.txt stat" \
	  > build/parser/synth_dispatch.log

# The bench encodes its codestreams and reads records with the model tools,
# which must follow the profile of the RTL under test.
parser-test: parser-lint $(CODEC_LIBRARY) $(CODEC_BUILD)/codec_encode $(CODEC_BUILD)/codec_records
	tb/parser/regress.sh

# Outside CI
parser-restart-sweep:
	tb/parser/restart_sweep.sh 3
