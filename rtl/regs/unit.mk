.PHONY: regs-test

regs-test:
	bash tb/regs/run.sh build/platform/regs-test
