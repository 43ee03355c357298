.PHONY: idwt-test

idwt-test:
	sh tb/idwt/run.sh build/pixel/idwt
