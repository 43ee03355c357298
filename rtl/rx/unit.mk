.PHONY: rx-test

rx-test:
	tb/rx/run.sh build/platform/rx-test
