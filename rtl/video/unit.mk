.PHONY: video-test

video-test:
	sh tb/video/run.sh
