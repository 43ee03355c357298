UNITBENCH_BUILD := build/unitbench
UNITBENCH_YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: unitbench-test unitbench-full unitbench-t1 unitbench-xcheck unitbench-gate unitbench-merge

TEST_STAGES += unitbench-test
FULL_STAGES += unitbench-full

# Every part runs even when an earlier one fails, and the stage fails if any did.
unitbench-test: $(CODEC_BUILD)/codec_t1_vectors
	status=0; \
	tb/unit/t1/run.sh $(UNITBENCH_BUILD)/t1 ci $(CODEC_BUILD)/codec_t1_vectors || status=1; \
	tb/unit/merge/run.sh $(UNITBENCH_BUILD)/merge || status=1; \
	tb/unit/xcheck/run.sh $(UNITBENCH_BUILD)/xcheck || status=1; \
	exit $$status

# Outside CI: the long tier-1 run and the gate-level smoke test.
unitbench-full: $(CODEC_BUILD)/codec_t1_vectors
	status=0; \
	tb/unit/t1/run.sh $(UNITBENCH_BUILD)/t1-full full $(CODEC_BUILD)/codec_t1_vectors || status=1; \
	tb/unit/gate/run.sh $(UNITBENCH_BUILD)/gate $(CODEC_BUILD)/codec_t1_vectors "$(UNITBENCH_YOSYS_SHARE)" || status=1; \
	exit $$status

unitbench-t1: $(CODEC_BUILD)/codec_t1_vectors
	tb/unit/t1/run.sh $(UNITBENCH_BUILD)/t1 ci $(CODEC_BUILD)/codec_t1_vectors

unitbench-xcheck:
	tb/unit/xcheck/run.sh $(UNITBENCH_BUILD)/xcheck

unitbench-gate: $(CODEC_BUILD)/codec_t1_vectors
	tb/unit/gate/run.sh $(UNITBENCH_BUILD)/gate $(CODEC_BUILD)/codec_t1_vectors "$(UNITBENCH_YOSYS_SHARE)"

unitbench-merge:
	tb/unit/merge/run.sh $(UNITBENCH_BUILD)/merge
