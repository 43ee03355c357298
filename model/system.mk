# System half of the bit-exact model, built into build/model/ next to the codec.

ifndef CODEC_LIBRARY
$(error model/system.mk needs model/codec.mk included first)
endif

SYSTEM_BUILD := build/model
SYSTEM_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel

SYSTEM_SOURCES := $(wildcard model/system/*.cpp) model/scenes/scene.cpp
SYSTEM_OBJECTS := $(patsubst %.cpp,$(SYSTEM_BUILD)/system_lib_%.o,$(notdir $(SYSTEM_SOURCES)))
SYSTEM_LIBRARY := $(SYSTEM_BUILD)/libj2ksystem.a
SYSTEM_HEADERS := $(wildcard model/system/*.h) model/scenes/scene.h model/tests/system_check.h model/j2k_codec.h

SYSTEM_TOOLS := make_scene make_vectors recovery_run envelope_run
SYSTEM_TESTS := system_scene_test system_transport_test system_receiver_test
SYSTEM_TOOL_BINARIES := $(addprefix $(SYSTEM_BUILD)/,$(SYSTEM_TOOLS))
SYSTEM_TEST_BINARIES := $(addprefix $(SYSTEM_BUILD)/,$(SYSTEM_TESTS))

SYSTEM_VECTORS := build/vectors
SYSTEM_FIGURES := build/system/figures

.PHONY: system system-test system-vectors system-vectors-full system-cases system-figures

system: $(SYSTEM_LIBRARY) $(SYSTEM_TOOL_BINARIES) $(SYSTEM_TEST_BINARIES)

$(SYSTEM_BUILD)/system_lib_%.o: model/system/%.cpp $(SYSTEM_HEADERS)
	@mkdir -p $(SYSTEM_BUILD)
	$(CXX) $(SYSTEM_CXXFLAGS) -c $< -o $@

$(SYSTEM_BUILD)/system_lib_scene.o: model/scenes/scene.cpp $(SYSTEM_HEADERS)
	@mkdir -p $(SYSTEM_BUILD)
	$(CXX) $(SYSTEM_CXXFLAGS) -c $< -o $@

$(SYSTEM_LIBRARY): $(SYSTEM_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(SYSTEM_BUILD)/system_%_test: model/tests/system_%.cpp $(SYSTEM_LIBRARY) $(CODEC_LIBRARY) $(SYSTEM_HEADERS)
	$(CXX) $(SYSTEM_CXXFLAGS) $< $(SYSTEM_LIBRARY) $(CODEC_LIBRARY) -o $@

$(SYSTEM_TOOL_BINARIES): $(SYSTEM_BUILD)/%: model/tools/%.cpp $(SYSTEM_LIBRARY) $(CODEC_LIBRARY) $(SYSTEM_HEADERS)
	$(CXX) $(SYSTEM_CXXFLAGS) $< $(SYSTEM_LIBRARY) $(CODEC_LIBRARY) -o $@

# Unit tests, then the vectors the top-level bench reads
system-test: system
	@mkdir -p build/system
	$(SYSTEM_BUILD)/system_scene_test build/system
	$(SYSTEM_BUILD)/system_transport_test
	$(SYSTEM_BUILD)/system_receiver_test
	$(MAKE) system-vectors

system-vectors: $(SYSTEM_BUILD)/make_vectors
	@mkdir -p $(SYSTEM_VECTORS)
	$(SYSTEM_BUILD)/make_vectors --list > $(SYSTEM_VECTORS)/scenarios.txt
	for name in $$(cut -d' ' -f1 $(SYSTEM_VECTORS)/scenarios.txt); do \
		$(SYSTEM_BUILD)/make_vectors --scenario $$name --out $(SYSTEM_VECTORS) || exit 1; \
	done

# Full-size vectors, outside CI
system-vectors-full: $(SYSTEM_BUILD)/make_vectors
	@mkdir -p $(SYSTEM_VECTORS)-full
	for name in clean_paced noisy_paced collimated_paced one_link_loss burst_ring_full dr10_collimated_stall; do \
		$(SYSTEM_BUILD)/make_vectors --scenario $$name --size 1536x1536 --out $(SYSTEM_VECTORS)-full || exit 1; \
	done

system-cases: $(SYSTEM_BUILD)/make_scene
	$(SYSTEM_BUILD)/make_scene --kind nominal --size 512x256 --seed 1 --frames 2 --out tests/cases/nominal_512x256_s1
	$(SYSTEM_BUILD)/make_scene --kind collimated --size 512x256 --seed 2 --out tests/cases/collimated_512x256_s2
	$(SYSTEM_BUILD)/make_scene --kind noisy --size 512x256 --seed 3 --out tests/cases/noisy_512x256_s3
	$(SYSTEM_BUILD)/make_scene --kind nominal --size 768x512 --seed 4 --out tests/cases/nominal_768x512_s4
	$(SYSTEM_BUILD)/make_scene --kind collimated --size 768x512 --seed 5 --out tests/cases/collimated_768x512_s5

# Recovery, cycle and envelope figures at full size, outside CI
system-figures: $(SYSTEM_BUILD)/recovery_run $(SYSTEM_BUILD)/envelope_run
	@mkdir -p $(SYSTEM_FIGURES)
	$(SYSTEM_BUILD)/recovery_run --size 1536x1536 --frames 8 > $(SYSTEM_FIGURES)/recovery.txt
	$(SYSTEM_BUILD)/envelope_run --size 1536x1536 --frames 8 > $(SYSTEM_FIGURES)/envelope.txt
	for model in rtl baseline; do for seed in 1 2 3; do \
		$(SYSTEM_BUILD)/envelope_run --size 1536x1536 --frames 2 --seed $$seed --cycle-model $$model --cycles-only \
			> $(SYSTEM_FIGURES)/cycles_$${model}_s$$seed.txt || exit 1; \
	done; done
