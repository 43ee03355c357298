.PHONY: mutation-test

mutation-test:
	python3 tools/mutate.py run
