CODEC_BUILD := build/model
CODEC_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel -Imodel/tests

CODEC_SOURCES := $(wildcard model/codec/*.cpp)
CODEC_OBJECTS := $(patsubst model/codec/%.cpp,$(CODEC_BUILD)/codec_%.o,$(CODEC_SOURCES))
CODEC_LIBRARY := $(CODEC_BUILD)/libj2kcodec.a
CODEC_HEADERS := model/j2k_codec.h $(wildcard model/codec/*.h) $(wildcard model/tests/codec_*.h)

CODEC_TESTS := codec_mq_test codec_t1_test codec_t2_test codec_stream_test codec_vectors_test
CODEC_TOOLS := codec_encode codec_decode codec_t1_vectors codec_scene_pgm codec_guard_margin codec_records
CODEC_TEST_BINARIES := $(addprefix $(CODEC_BUILD)/,$(CODEC_TESTS))
CODEC_TOOL_BINARIES := $(addprefix $(CODEC_BUILD)/,$(CODEC_TOOLS))

.PHONY: codec codec-test codec-crosscheck codec-full codec-vectors

codec: $(CODEC_LIBRARY) $(CODEC_TEST_BINARIES) $(CODEC_TOOL_BINARIES)

$(CODEC_BUILD)/codec_%.o: model/codec/%.cpp $(CODEC_HEADERS)
	@mkdir -p $(CODEC_BUILD)
	$(CXX) $(CODEC_CXXFLAGS) -c $< -o $@

$(CODEC_LIBRARY): $(CODEC_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(CODEC_BUILD)/codec_%_test: model/tests/codec_%_test.cpp $(CODEC_LIBRARY) $(CODEC_HEADERS)
	$(CXX) $(CODEC_CXXFLAGS) $< $(CODEC_LIBRARY) -o $@

$(CODEC_BUILD)/codec_scene_pgm: model/tests/codec_scene_pgm.cpp $(CODEC_LIBRARY) $(CODEC_HEADERS)
	$(CXX) $(CODEC_CXXFLAGS) $< $(CODEC_LIBRARY) -o $@

$(CODEC_BUILD)/codec_%: model/tools/codec_%.cpp $(CODEC_LIBRARY) $(CODEC_HEADERS)
	$(CXX) $(CODEC_CXXFLAGS) $< $(CODEC_LIBRARY) -o $@

# Short runs for CI
codec-test: codec
	$(CODEC_BUILD)/codec_mq_test 100000
	$(CODEC_BUILD)/codec_t1_test 20
	$(CODEC_BUILD)/codec_t2_test 20000
	$(CODEC_BUILD)/codec_stream_test
	$(CODEC_BUILD)/codec_vectors_test

codec-crosscheck: codec
	model/tools/opj_crosscheck.sh $(CODEC_BUILD)

# Tier-1 cases for the decoder RTL
codec-vectors: codec
	$(CODEC_BUILD)/codec_t1_vectors --out $(CODEC_BUILD)/t1_vectors_clean.txt --count 500 --seed 2 --clean
	$(CODEC_BUILD)/codec_t1_vectors --out $(CODEC_BUILD)/t1_vectors_mixed.txt --count 2000 --seed 1

# Long runs, outside CI
codec-full: codec
	$(CODEC_BUILD)/codec_mq_test 2000000
	$(CODEC_BUILD)/codec_t1_test 400
	$(CODEC_BUILD)/codec_stream_test 300
