#pragma once

#include <array>
#include <functional>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "../scenes/scene.h"
#include "stream.h"

namespace scenarios {

// What one link does to the head's datagrams, by sequence number
struct Impairment {
    std::set<uint32_t> drop;
    std::set<uint32_t> corrupt_payload;
    std::set<uint32_t> corrupt_fcs;
    double drop_rate = 0.0;
    double fcs_rate = 0.0;
    double payload_rate = 0.0;
    bool spare_messages = true;  // random impairments skip end-of-frame messages
    std::vector<std::pair<int64_t, int64_t>> quiet;  // head send times that this link does not carry, link up
};

struct Context {
    j2k::Profile profile;
    scene::Settings scene;
    int frames = 4;
    uint64_t seed = 1;
    std::unique_ptr<transport::StreamBuilder> builder;
    std::array<transport::Channel, 2> channels;
    std::array<Impairment, 2> impairments;
    receiver::Config config;
    std::vector<transport::Event> control;
    int64_t end_ns = 0;
    int64_t last_send_ns = 0;

    void begin(uint8_t stream = 0x21, uint32_t first_sequence = 1000);
    j2k::Image image(int frame) const { return scene::render(scene, frame); }

    // Frame f sent paced over its own period, or back to back from a time
    void paced(int frame, int64_t start_ns);
    void burst(int frame, int64_t start_ns);
    void add(const j2k::Image& image, int frame, int64_t start_ns, int64_t window_ns,
             const std::function<void(std::vector<uint8_t>&)>& corrupt = {});

    const receiver::FrameLayout& layout(int frame) const;
    uint32_t last_sequence(int frame) const;
    uint32_t sequence_of(int frame, uint32_t offset) const;

    // Time the first preamble byte of a datagram starts on a link, no impairments
    int64_t wire_start(int link, uint32_t sequence) const;
    int64_t data_frame_after(int link, int64_t time_ns) const;
    void finish(int64_t tail_ns = 3000000);
};

struct Scenario {
    std::string name;
    std::string summary;
    std::string pins;  // empty when the whole scenario is driven at the pins
    int width = 512;
    int height = 256;
    std::function<void(Context&)> build;
    bool by_number = false;  // timing decides which frames come out, so match frames by number
    // Picks an event from a first run, after which the scenario runs again
    std::function<void(Context&, const receiver::Result&)> refine = {};
};

const std::vector<Scenario>& catalogue();
const Scenario* find(const std::string& name);

struct Outcome {
    Context context;
    transport::Links links;
    receiver::Result result;
};

// Builds and runs a scenario. Width and height of zero keep its own size.
std::unique_ptr<Outcome> run(const Scenario& scenario, int width, int height, bool flush_at_end);

// Apply a channel's impairment sets to its action
void apply_impairments(Context& context);

}  // namespace scenarios
