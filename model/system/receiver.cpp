#include "receiver.h"

#include <algorithm>
#include <cmath>
#include <deque>
#include <limits>
#include <memory>
#include <queue>
#include <set>
#include <tuple>

namespace receiver {

namespace {

constexpr int64_t never = std::numeric_limits<int64_t>::max();

// Serial arithmetic on 32-bit sequence numbers
bool ahead(uint32_t a, uint32_t b) { return int32_t(a - b) > 0; }   // a after b
bool at_or_after(uint32_t a, uint32_t b) { return int32_t(a - b) >= 0; }
bool newer_frame(uint16_t f, uint16_t e) { return uint16_t(f - e) >= 1 && uint16_t(f - e) < 32768; }

// Receive FIFO words of a datagram: six header words and the payload in whole words
int fifo_cost(const transport::Datagram& datagram) { return 6 + int((datagram.payload.size() + 3) / 4); }

int popcount(uint32_t value) {
    int count = 0;
    for (; value; value &= value - 1) ++count;
    return count;
}

// Samples of each code-block in codestream order
int block_area(int block) { return block < 4 ? 1024 : 4096; }
int block_packet(int block) { return block == 0 ? 0 : block < 4 ? 1 : block < 7 ? 2 : 3; }

struct Entry {
    transport::Datagram datagram;
    int cost = 0;
    int64_t time_ns = 0;
};

struct Port {
    const transport::PortResult* result = nullptr;
    size_t next = 0;
    std::deque<Entry> fifo;
    int used = 0;
    uint32_t past = 0;  // one above the highest sequence this link has shown
    bool has_past = false;

    bool live(int64_t time) const {
        for (const auto& outage : result->outages)
            if (time >= outage.dead_from_ns && time < outage.live_from_ns) return false;
        return true;
    }

    int64_t next_change(int64_t time) const {
        int64_t next = never;
        for (const auto& outage : result->outages) {
            if (outage.dead_from_ns > time) next = std::min(next, outage.dead_from_ns);
            if (outage.live_from_ns > time) next = std::min(next, outage.live_from_ns);
        }
        return next;
    }

    void show(uint32_t above) {
        if (!has_past || ahead(above, past)) past = above;
        has_past = true;
    }
};

enum class SlotState { free, filled, held };

struct RingSlot {
    SlotState state = SlotState::free;
    uint32_t sequence = 0;  // ring sequence
    transport::Datagram datagram;
};

struct Release {
    int64_t time_ns;
    int epoch;
    uint32_t below;       // transport sequence of the epoch's stream
    uint32_t ring_below;  // the same in ring numbers
    bool operator>(const Release& other) const { return time_ns > other.time_ns; }
};

using TileKey = std::tuple<uint8_t, uint16_t, int>;  // stream, frame, tile
using FrameKey = std::pair<uint8_t, uint16_t>;

struct TileInfo {
    std::array<uint32_t, 19> cycles{};
    uint32_t lost = 0;
    bool operator==(const TileInfo& other) const { return cycles == other.cycles && lost == other.lost; }
};

struct Content {
    FrameOut out;
    int tiles = 0;
    int tiles_seen = 0;
};

// Where the reader leaves the old stream for a committed one
struct Boundary {
    uint32_t begin = 0;  // b, the first ring sequence of the new stream
    uint16_t ended = 0;  // E for the new stream
    uint32_t delta = 0;  // ring sequence less transport sequence
    uint32_t base = 0;   // first transport sequence of the new stream at the heads
    uint8_t stream = 0;
    int epoch = 0;
};

struct Shown {
    int epoch = 0;
    uint16_t frame = 0;
    uint8_t stream = 0;
    bool skipped = false;
    int64_t frame_time_ns = 0;
    int64_t complete_ns = 0;
    int64_t line0_ns = 0;
    int64_t latch_ns = 0;     // trailer counts taken as the last pixel enters the line FIFO
    int64_t trailer_end_ns = 0;
    int64_t skipped_ns = 0;
    bool dropped = false;        // emptied by a mem_clk reset before it was shown
    bool cut_uncounted = false;  // on the raster at a mem_clk reset
};

class Model {
public:
    Model(const Config& config, const std::array<transport::PortResult, 2>& ports,
          const std::vector<FrameLayout>& layouts, const j2k::Profile& profile,
          const std::map<TileKey, TileInfo>* previous, const std::set<FrameKey>* previous_frames)
        : config_(config), profile_(profile), decoder_(std::make_unique<j2k::StreamDecoder>(profile)),
          ring_(size_t(config.ring_slots)) {
        all_layouts_ = &layouts;
        previous_ = previous;
        previous_frames_ = previous_frames;
        profile_height_ = profile.height;
        for (int p = 0; p < 2; ++p) ports_[p].result = &ports[size_t(p)];
        for (const FrameLayout& layout : layouts) layouts_[{layout.stream, layout.frame}] = &layout;
        decoder_free_.assign(size_t(config.decoders), 0);
        line_ns_ = std::llround(config.line_clocks * 1e9 / config.pixel_hz);
    }

    Result run(bool flush_at_end) {
        int64_t now = 0;
        for (;;) {
            if (config_.mem_reset_ns >= 0 && !mem_reset_done_ && now >= config_.mem_reset_ns) reset_memory_domain(now);
            bool progress = true;
            while (progress) {
                commit_arrivals(now);
                apply_releases(now);
                progress = restart_step(now);
                progress = reader_step(now) || progress;
                progress = merge_step(now) || progress;
            }
            const int64_t next = next_event(now);
            if (next == never) break;
            now = next;
        }
        if (flush_at_end) {
            decoder_->flush();
            pop_tiles(now, reader_epoch_);
            Token end;
            end.slot.stream_end = true;
            advance_timing(end, now, reader_epoch_);
        }
        finalize();
        result_.decoder = decoder_->counters();
        result_.decoder.code_blocks += decoder_base_.code_blocks;
        result_.decoder.t1_cycles += decoder_base_.t1_cycles;
        return std::move(result_);
    }

private:
    // ARRIVALS AND RELEASES
    void commit_arrivals(int64_t now) {
        for (int p = 0; p < 2; ++p) {
            Port& port = ports_[p];
            const auto& arrivals = port.result->arrivals;
            while (port.next < arrivals.size() && arrivals[port.next].time_ns <= now) {
                const transport::Arrival& arrival = arrivals[port.next++];
                const int cost = fifo_cost(arrival.datagram);
                if (port.used + cost > config_.fifo_words) {
                    ++result_.merge.overflow[size_t(p)];
                    continue;
                }
                port.used += cost;
                port.fifo.push_back({arrival.datagram, cost, arrival.time_ns});
                result_.fifo_depth[size_t(p)].push_back({now, int(port.fifo.size())});
            }
        }
    }

    void apply_releases(int64_t now) {
        while (!releases_.empty() && releases_.top().time_ns <= now) {
            const Release release = releases_.top();
            releases_.pop();
            result_.ring_releases.push_back({release.time_ns, release.epoch, release.below});
            for (RingSlot& slot : ring_) {
                if (slot.state == SlotState::held && ahead(release.ring_below, slot.sequence)) {
                    slot.state = SlotState::free;
                    slot.datagram.payload.clear();
                }
            }
        }
    }

    // MERGE
    enum class Verdict { late, duplicate, write, stall, restart, message, lock, unlocked };

    Verdict classify(const transport::Datagram& datagram, bool port_live, bool absent) const {
        const transport::Header& header = datagram.header;
        const bool message = header.flags & transport::flag_end_of_frame;
        if (!locked_) return (message || (header.flags & transport::flag_first)) ? Verdict::lock : Verdict::unlocked;
        if (header.stream != stream_) {
            // A newer stream number (less than half the range ahead) restarts. An older one is stale
            // until the current stream has been absent for the absence time, and is then taken up.
            // A second newer stream waits at its FIFO head behind a pending switch.
            const bool newer = uint8_t(header.stream - stream_) < 128;
            if (restart_pending_) return newer || header.stream == restart_stream_ ? Verdict::restart : Verdict::late;
            if (!newer && !absent) return Verdict::late;
            return port_live ? Verdict::restart : Verdict::late;
        }
        if (message) return Verdict::message;
        const uint32_t sequence = header.sequence + delta_;
        if (ahead(read_, sequence) || below_boundary(sequence)) return Verdict::late;
        const RingSlot& slot = ring_[sequence % ring_.size()];
        if (slot.state == SlotState::filled && slot.sequence == sequence) return Verdict::duplicate;
        if (sequence - read_ >= uint32_t(config_.ring_slots)) return Verdict::stall;
        if (slot.state != SlotState::free) return Verdict::stall;
        return Verdict::write;
    }

    // A sequence the front end has left behind at a committed switch
    bool below_boundary(uint32_t sequence) const {
        return !boundaries_.empty() && ahead(boundaries_.back().begin, sequence);
    }

    // E as the front end sees it, the newest stream's when a boundary is queued
    uint16_t front_ended() const { return boundaries_.empty() ? ended_frame_ : boundaries_.back().ended; }

    // No FIFO head of the current stream, and none taken for the absence time
    bool stream_absent(int64_t now) const {
        for (const Port& port : ports_)
            if (!port.fifo.empty() && port.fifo.front().datagram.header.stream == stream_) return false;
        return now >= current_seen_ns_ + config_.absent_timeout_ns;
    }

    bool merge_step(int64_t now) {
        if (busy_until_ > now) return false;
        const bool absent = stream_absent(now);
        int chosen = -1;
        for (int p = 0; p < 2; ++p) {
            if (ports_[p].fifo.empty()) continue;
            const Verdict verdict = classify(ports_[p].fifo.front().datagram, ports_[p].live(now), absent);
            if (verdict == Verdict::stall || verdict == Verdict::restart) {
                if (verdict == Verdict::restart) note_restart(ports_[p].fifo.front().datagram, now);
                continue;
            }
            if (chosen < 0 || ports_[p].fifo.front().time_ns < ports_[size_t(chosen)].fifo.front().time_ns) chosen = p;
        }
        if (chosen < 0) return false;

        Port& port = ports_[chosen];
        Entry entry = std::move(port.fifo.front());
        port.fifo.pop_front();
        port.used -= entry.cost;
        result_.fifo_depth[size_t(chosen)].push_back({now, int(port.fifo.size())});
        const transport::Header& header = entry.datagram.header;
        const Verdict verdict = classify(entry.datagram, port.live(now), absent);
        busy_until_ = now + config_.drop_ns;

        if (verdict == Verdict::unlocked) return true;
        if (verdict == Verdict::lock) {
            lock(header.stream, header.sequence, now);
            // A frame that ended before the lock has nothing in the ring to end
            ended_frame_ = header.flags & transport::flag_end_of_frame ? header.frame : uint16_t(header.frame - 1);
            // The locking datagram is handled again as a member of the stream
            port.fifo.push_front(std::move(entry));
            port.used += port.fifo.front().cost;
            busy_until_ = now;
            return true;
        }

        const bool message = header.flags & transport::flag_end_of_frame;
        const uint32_t sequence = header.sequence + delta_;
        if (header.stream == stream_) {
            current_seen_ns_ = now;
            port.show(message ? sequence : sequence + 1);
            if (!message && ahead(sequence + 1, horizon_)) horizon_ = sequence + 1;
        }

        switch (verdict) {
        case Verdict::late:
            ++result_.merge.late;
            break;
        case Verdict::duplicate:
            ++result_.merge.duplicates;
            if (header.flags & transport::flag_last) note_frame_time(header.frame, entry.time_ns);
            break;
        case Verdict::message:
            if (!at_or_after(sequence, read_) || below_boundary(sequence)) break;
            if (ahead(sequence, horizon_)) horizon_ = sequence;
            note_frame_time(header.frame, entry.time_ns);
            if (newer_frame(header.frame, front_ended()) && (!message_valid_ || at_or_after(sequence, message_next_))) {
                message_valid_ = true;
                message_frame_ = header.frame;
                message_next_ = sequence;
            }
            break;
        case Verdict::write: {
            RingSlot& slot = ring_[sequence % ring_.size()];
            slot.state = SlotState::filled;
            slot.sequence = sequence;
            slot.datagram = std::move(entry.datagram);
            ++result_.merge.accepted;
            accepted_valid_ = true;
            accepted_frame_ = slot.datagram.header.frame;
            busy_until_ = now + config_.write_ns;
            if (slot.datagram.header.flags & transport::flag_last) note_frame_time(slot.datagram.header.frame, entry.time_ns);
            break;
        }
        default:
            break;
        }
        return true;
    }

    void lock(uint8_t stream, uint32_t sequence, int64_t now) {
        locked_ = true;
        current_seen_ns_ = now;
        stream_ = stream;
        read_ = sequence;
        horizon_ = sequence;
        delta_ = 0;
        accepted_valid_ = false;
        epoch_stream_[epoch_] = stream;
        epoch_delta_[epoch_] = 0;
        reader_epoch_ = epoch_;
        reader_stream_ = stream;
        reader_base_ = sequence;
        reader_delta_ = 0;
    }

    // A frame is timed from the earliest commit of any copy of its last
    // datagram or of an end-of-frame message that the merge takes.
    void note_frame_time(uint16_t frame, int64_t arrival) {
        auto key = std::make_pair(epoch_, frame);
        auto time = frame_time_.find(key);
        if (time == frame_time_.end()) frame_time_[key] = arrival;
        else time->second = std::min(time->second, arrival);
    }

    // HEAD RESTART
    void note_restart(const transport::Datagram& datagram, int64_t now) {
        const transport::Header& header = datagram.header;
        if (!restart_pending_) {
            restart_pending_ = true;
            restart_since_ = now;
            restart_stream_ = header.stream;
        }
    }

    bool restart_step(int64_t now) {
        if (!restart_pending_) return false;
        // A live port has switched when its head is of the new stream, or when it is
        // empty and the 1 ms timer has run out. A head of the old stream drains first.
        const bool timer_out = now >= restart_since_ + config_.restart_timeout_ns;
        // A head of another stream newer than the current one counts as switched as well, and is
        // taken up as a newer stream after the switch.
        for (const Port& port : ports_) {
            if (!port.live(now)) continue;
            if (port.fifo.empty()) {
                if (!timer_out) return false;
                continue;
            }
            const uint8_t head_stream = port.fifo.front().datagram.header.stream;
            const bool newer = head_stream != stream_ && uint8_t(head_stream - stream_) < 128;
            if (head_stream != restart_stream_ && !newer) return false;
        }

        // The heads keep stalling while the reader still has every boundary entry to reach
        if (boundaries_.size() >= config_.boundary_depth) return false;

        // The new stream is numbered on from the old one's last possible ring sequence.
        // Without a pending-stream head the commit is tried again later.
        uint32_t base = 0;
        uint16_t ended = 0;
        bool found = false;
        for (const Port& port : ports_) {
            if (port.fifo.empty()) continue;
            const transport::Header& head = port.fifo.front().datagram.header;
            if (head.stream != restart_stream_ || (found && !ahead(base, head.sequence))) continue;
            found = true;
            base = head.sequence;
            ended = head.flags & transport::flag_end_of_frame ? head.frame : uint16_t(head.frame - 1);
        }
        if (!found) return false;

        // A frame cut by the restart is timed at the commit, unless it or a later one has its time
        if (accepted_valid_) {
            bool timed = false;
            for (const auto& entry : frame_time_)
                if (entry.first.first == epoch_ && !newer_frame(accepted_frame_, entry.first.second)) timed = true;
            if (!timed) note_frame_time(accepted_frame_, now);
        }

        const uint32_t window_end = read_ + uint32_t(config_.ring_slots);
        Boundary boundary;
        boundary.begin = ahead(horizon_, window_end) ? window_end : horizon_;
        boundary.ended = ended;
        boundary.delta = boundary.begin - base;
        boundary.base = base;
        boundary.stream = restart_stream_;
        boundary.epoch = ++epoch_;
        boundaries_.push_back(boundary);

        // K moves down to b, so that no timer can erase a new-stream slot that no link has passed
        ++result_.merge.restarts;
        message_valid_ = false;
        accepted_valid_ = false;
        for (Port& port : ports_) port.has_past = false;
        restart_pending_ = false;
        horizon_ = boundary.begin;
        delta_ = boundary.delta;
        epoch_delta_[epoch_] = delta_;
        stream_ = restart_stream_;
        current_seen_ns_ = now;
        epoch_stream_[epoch_] = stream_;
        return true;
    }

    // The reader hands the stream_end token at b and goes on in the new stream
    bool take_boundary(int64_t now) {
        if (boundaries_.empty() || read_ != boundaries_.front().begin) return false;
        const Boundary boundary = boundaries_.front();
        boundaries_.pop_front();
        Token end;
        end.slot.stream_end = true;
        end.slot.sequence = boundary.begin;
        hand(end, now, reader_epoch_);
        ended_frame_ = boundary.ended;
        reader_epoch_ = boundary.epoch;
        reader_stream_ = boundary.stream;
        reader_base_ = boundary.base;
        reader_delta_ = boundary.delta;
        loss_armed_ = false;
        return true;
    }

    // READER
    bool reader_step(int64_t now) {
        if (!locked_) return false;
        bool progress = false;
        for (;;) {
            if (take_boundary(now)) {
                progress = true;
                continue;
            }
            emit_frame_ends(now);
            RingSlot& slot = ring_[read_ % ring_.size()];
            if (parser_blocks(now)) break;
            if (slot.state == SlotState::filled && slot.sequence == read_) {
                hand_data(slot, now);
                progress = true;
                continue;
            }
            // A stalled FIFO head proves that its sequence was sent
            for (const Port& port : ports_) {
                if (port.fifo.empty()) continue;
                const transport::Header& head = port.fifo.front().datagram.header;
                if (head.stream == stream_ && !(head.flags & transport::flag_end_of_frame) &&
                    ahead(head.sequence + delta_ + 1, horizon_) && !below_boundary(head.sequence + delta_))
                    horizon_ = head.sequence + delta_ + 1;
            }
            if (!ahead(horizon_, read_)) break;

            // The 200 us timer runs only while slot(R) is released
            const bool released = slot.state != SlotState::held;
            if (released && (!loss_armed_ || loss_sequence_ != read_)) {
                loss_armed_ = true;
                loss_sequence_ = read_;
                loss_since_ = now;
            } else if (!released) {
                loss_armed_ = false;
            }
            const bool timer_out = loss_armed_ && now >= loss_since_ + config_.loss_timeout_ns;
            // A port in reset is still waited for while its FIFO holds datagrams
            bool every_live_link_past = true;
            for (const Port& port : ports_) {
                if (!port.live(now) && port.fifo.empty()) continue;
                bool past = port.has_past && ahead(port.past, read_);
                if (!port.fifo.empty()) {
                    const transport::Header& head = port.fifo.front().datagram.header;
                    const bool newer = head.stream != stream_ && uint8_t(head.stream - stream_) < 128;
                    past = past || newer || (head.stream == stream_ && ahead(head.sequence + delta_, read_));
                }
                if (!past) every_live_link_past = false;
            }

            // A slot below a committed boundary belongs to a stream the front end has left
            if (!every_live_link_past && !timer_out && !below_boundary(read_)) break;
            declare_lost(now);
            progress = true;
        }
        return progress;
    }

    // PARSER HOLD
    // The parser stops at the first code-block of a tile until the dispatcher
    // has a tile buffer for it. The token FIFO and the parser's two token
    // registers take the slots behind it, and then the reader waits.
    bool parser_blocks(int64_t now) {
        const size_t buffers = size_t(config_.tile_buffers);
        if (tiles_started_ < buffers) return false;
        const auto free = buffer_free_.find(tiles_started_ % buffers);
        if (free == buffer_free_.end() || free->second <= now) return false;
        for (const FrameTiming& timing : timings_) {
            if (timing.done || timing.epoch != reader_epoch_) continue;
            const FrameLayout& layout = *timing.layout;
            if (previous_ && !previous_frames_->count({layout.stream, layout.frame})) continue;
            if (timing.next_tile >= layout.tile_start.size()) continue;
            const size_t packet = timing.next_tile * 4;
            const uint32_t offset =
                packet < layout.packet_end.size() ? layout.packet_end[packet] - 1 : layout.tile_start[timing.next_tile];
            if (!ahead(read_ - reader_delta_, sequence_of(layout, offset) + config_.parser_lookahead)) return false;
            if (parser_wait_ns_ != free->second) ++result_.parser_waits;
            parser_wait_ns_ = free->second;
            return true;
        }
        return false;
    }

    // Frame end at an end-of-frame message whose next sequence the reader has reached.
    // The message is of the front end's stream, so it waits until no boundary is queued.
    void emit_frame_ends(int64_t now) {
        if (!boundaries_.empty()) return;
        if (message_valid_ && !newer_frame(message_frame_, ended_frame_)) message_valid_ = false;
        if (!message_valid_ || !at_or_after(read_, message_next_)) return;
        message_valid_ = false;
        end_frame(message_frame_, now);
    }

    void end_frame(uint16_t frame, int64_t now) {
        ended_frame_ = frame;
        Token end;
        end.slot.frame_end = true;
        end.slot.frame_number = frame;
        hand(end, now, reader_epoch_);
    }

    void hand_data(RingSlot& slot, int64_t now) {
        const transport::Header& header = slot.datagram.header;

        // Data of a frame beyond the next one ends every frame before it
        if (newer_frame(header.frame, uint16_t(ended_frame_ + 1))) end_frame(uint16_t(header.frame - 1), now);
        if (boundaries_.empty() && message_valid_ && !newer_frame(message_frame_, ended_frame_)) message_valid_ = false;
        const bool last = header.flags & transport::flag_last;
        const uint16_t frame = header.frame;

        Token token;
        token.slot.sequence = header.sequence;
        token.slot.first_of_frame = header.flags & transport::flag_first;
        token.slot.last_of_frame = header.flags & transport::flag_last;
        token.slot.frame_number = header.frame;
        token.slot.tile_index = header.tile;
        token.slot.byte_offset = header.offset;
        token.slot.marker_offset = header.marker;
        token.slot.bytes = slot.datagram.payload;
        token.slot.erased.assign(token.slot.bytes.size(), 0);
        for (const auto& [sequence, byte] : config_.parity_errors) {
            if (sequence != header.sequence || size_t(byte) >= token.slot.erased.size()) continue;
            token.slot.erased[size_t(byte)] = 1;
            ++result_.merge.parity;
        }
        slot.state = SlotState::held;
        hand_time_[{reader_epoch_, header.sequence}] = now;
        ++read_;
        loss_armed_ = false;
        hand(token, now, reader_epoch_);
        if (last) end_frame(frame, now);
    }

    void declare_lost(int64_t now) {
        Token token;
        token.slot.sequence = read_ - reader_delta_;
        token.slot.lost = true;
        hand_time_[{reader_epoch_, token.slot.sequence}] = now;
        ++result_.merge.lost;
        loss_times_.push_back(now);
        ++read_;
        loss_armed_ = false;
        hand(token, now, reader_epoch_);
    }

    void hand(Token& token, int64_t now, int epoch) {
        token.time_ns = now;
        decoder_->push(token.slot);
        token.slot.bytes.clear();
        token.slot.erased.clear();
        pop_tiles(now, epoch);
        advance_timing(token, now, epoch);
        result_.tokens.push_back(std::move(token));
    }

    int64_t next_event(int64_t now) const {
        int64_t next = never;
        bool waiting = false;
        for (const Port& port : ports_) {
            const auto& arrivals = port.result->arrivals;
            if (port.next < arrivals.size()) next = std::min(next, arrivals[port.next].time_ns);
            waiting = waiting || !port.fifo.empty();
            if (waiting || loss_armed_ || restart_pending_) next = std::min(next, port.next_change(now));
        }
        if (waiting && busy_until_ > now) next = std::min(next, busy_until_);
        if (loss_armed_) next = std::min(next, loss_since_ + config_.loss_timeout_ns);
        if (restart_pending_) next = std::min(next, restart_since_ + config_.restart_timeout_ns);
        if (!releases_.empty()) next = std::min(next, releases_.top().time_ns);
        if (parser_wait_ns_ > now) next = std::min(next, parser_wait_ns_);
        if (config_.mem_reset_ns > now && !mem_reset_done_) next = std::min(next, config_.mem_reset_ns);
        if (next != never && next <= now) next = now + 1;
        return next;
    }

    // MEM_CLK RESET
    // The ring, the FIFOs' read sides, the decoders' work and both frame
    // buffers are emptied. The frame on the raster is cut and not counted.
    void reset_memory_domain(int64_t now) {
        mem_reset_done_ = true;
        const auto overflow = result_.merge.overflow;
        result_.merge = MergeCounters{};
        result_.merge.overflow = overflow;
        result_.counted_from_ns = now;
        loss_times_.clear();
        for (Port& port : ports_) {
            port.fifo.clear();
            port.used = 0;
            port.has_past = false;
        }
        for (RingSlot& slot : ring_) slot = RingSlot{};
        locked_ = false;
        restart_pending_ = false;
        boundaries_.clear();
        delta_ = 0;
        parser_wait_ns_ = 0;
        loss_armed_ = false;
        message_valid_ = false;
        busy_until_ = now;
        while (!releases_.empty()) releases_.pop();
        ++epoch_;
        reader_epoch_ = epoch_;

        // The parser, dispatcher and decoders restart with the mem_clk domain,
        // so their counters (0x44 to 0x47) count from zero again. Code-blocks
        // and cycles are statistics of the model and carry over.
        const j2k::DecoderCounters& old = decoder_->counters();
        decoder_base_.code_blocks += old.code_blocks;
        decoder_base_.t1_cycles += old.t1_cycles;
        decoder_ = std::make_unique<j2k::StreamDecoder>(profile_);
        for (FrameTiming& timing : timings_) timing.done = true;
        std::fill(decoder_free_.begin(), decoder_free_.end(), now);
        last_dispatch_ = last_release_ = wavelet_free_ = back_free_ = now;
        last_ring_release_ = 0;
        buffer_free_.clear();
        tiles_started_ = 0;

        for (Shown& shown : shown_) {
            if (shown.skipped ? shown.skipped_ns > now : shown.line0_ns >= now) shown.dropped = true;
            else if (!shown.skipped && shown.trailer_end_ns > now) shown.cut_uncounted = true;
        }
        trailer_end_ = now;
    }

    // DECODER ARRAY AND WAVELET
    // Timing runs on the head's layout as the reader hands slots, so a tile
    // is timed once the parser is past it. Cycles and lost blocks come from
    // the previous pass of the stream decoder.
    int64_t run_job(int64_t start, int64_t duration) const {
        for (const Stall& stall : config_.decoder_stalls) {
            if (start >= stall.start_ns && start < stall.end_ns) start = stall.end_ns;
            else if (stall.start_ns > start && stall.start_ns < start + duration) duration += stall.end_ns - stall.start_ns;
        }
        return start + duration;
    }

    int64_t hand_time(int epoch, uint32_t sequence, int64_t otherwise) const {
        const auto found = hand_time_.find({epoch, sequence});
        return found == hand_time_.end() ? otherwise : found->second;
    }

    struct FrameTiming {
        const FrameLayout* layout = nullptr;
        int epoch = 0;
        size_t next_tile = 0;
        bool done = false;
        int64_t complete_ns = 0;
        int64_t past_ns = 0;
        int64_t skipped_ns = -1;  // time the sequencer gave up on the frame
    };

    uint32_t sequence_of(const FrameLayout& layout, uint32_t offset) const {
        return layout.first_sequence + offset / transport::payload_bytes;
    }

    // Frames of the current stream that the reader has reached
    void register_frames(uint32_t sequence) {
        const uint8_t stream = reader_stream_;
        for (const FrameLayout& layout : *all_layouts_) {
            if (layout.stream != stream || !at_or_after(sequence, layout.first_sequence)) continue;
            // A stream switch can lock in the middle of a frame whose first datagrams
            // overflowed, and the parser still decodes the rest of that frame.
            if (!ahead(layout.first_sequence + layout.datagrams, reader_base_)) continue;
            if (sequence - layout.first_sequence > 0x40000000u) continue;
            const auto key = std::make_tuple(reader_epoch_, layout.frame, layout.first_sequence);
            if (registered_.count(key)) continue;
            registered_.insert(key);
            FrameTiming timing;
            timing.layout = &layout;
            timing.epoch = reader_epoch_;
            timings_.push_back(timing);
        }
        std::stable_sort(timings_.begin(), timings_.end(), [](const FrameTiming& a, const FrameTiming& b) {
            if (a.epoch != b.epoch) return a.epoch < b.epoch;
            return ahead(b.layout->first_sequence, a.layout->first_sequence);
        });
    }

    void advance_timing(const Token& token, int64_t now, int epoch) {
        const j2k::Slot& slot = token.slot;
        if (!slot.frame_end && !slot.stream_end) register_frames(slot.sequence);
        for (FrameTiming& timing : timings_) {
            if (timing.done || timing.epoch != epoch) continue;
            const FrameLayout& layout = *timing.layout;
            const size_t tiles = layout.tile_start.size();
            // A frame end token ends every frame up to its number
            bool closed = slot.stream_end || (slot.frame_end && !newer_frame(layout.frame, slot.frame_number));
            if (!slot.frame_end && !slot.stream_end &&
                at_or_after(slot.sequence, layout.first_sequence + layout.datagrams))
                closed = true;
            while (timing.next_tile < tiles) {
                bool past = closed;
                if (!past && !slot.frame_end && !slot.stream_end) {
                    const uint32_t next = timing.next_tile + 1 < tiles
                                              ? sequence_of(layout, layout.tile_start[timing.next_tile + 1])
                                              : layout.first_sequence + layout.datagrams - 1;
                    past = at_or_after(slot.sequence, next);
                }
                if (!past) break;
                time_tile(timing, timing.next_tile, now);
                ++timing.next_tile;
            }
            if (closed || (tiles && timing.next_tile == tiles && !timing.done)) {
                if (!timing.done) {
                    timing.done = true;
                    timing.past_ns = now;
                    sequence_frame(timing, now);
                }
            }
        }
    }

    void time_tile(FrameTiming& timing, size_t tile, int64_t now) {
        const FrameLayout& layout = *timing.layout;
        static const std::map<TileKey, TileInfo> none;
        const std::map<TileKey, TileInfo>& table = previous_ ? *previous_ : none;
        const auto found = table.find({layout.stream, layout.frame, int(tile)});
        const bool known = found != table.end();
        if (previous_ && !previous_frames_->count({layout.stream, layout.frame})) return;

        const size_t buffer_slot = tiles_started_ % size_t(config_.tile_buffers);
        const int64_t buffer_free = tiles_started_ >= size_t(config_.tile_buffers) ? buffer_free_[buffer_slot] : 0;
        ++tiles_started_;

        int64_t done = 0;
        bool any_lost = !known;
        for (int b = 0; b < 19 && known; ++b) {
            int64_t publish = now;
            const size_t packet = tile * 4 + size_t(block_packet(b));
            if (packet < layout.packet_end.size())
                publish = std::min(now, hand_time(timing.epoch, sequence_of(layout, layout.packet_end[packet] - 1), now));
            if (found->second.lost >> b & 1) {
                any_lost = true;
                continue;
            }
            const uint64_t cycles = found->second.cycles[size_t(b)];
            const auto decoder = std::min_element(decoder_free_.begin(), decoder_free_.end());
            const int64_t start = std::max({publish, last_dispatch_, *decoder, buffer_free});
            const int64_t end = run_job(start, std::llround(double(cycles) * 1e9 / config_.decoder_hz));
            auto pick = decoder_free_.begin();
            while (*pick > start) ++pick;
            *pick = end;
            last_dispatch_ = start;
            done = std::max(done, end);
            result_.blocks.push_back({layout.frame, int(tile), b, cycles, publish, start, end});
        }
        if (any_lost || done == 0) done = std::max(done, now);

        // In-order release to the wavelet, which waits for a free back buffer.
        // Once the frame is past its limit its tiles are discarded without a read.
        const int64_t released = std::max(done, last_release_);
        last_release_ = released;
        int64_t wavelet_start = std::max({released, wavelet_free_, back_free_});
        const auto time = frame_time_.find({timing.epoch, layout.frame});
        if (timing.skipped_ns < 0 && time != frame_time_.end() && wavelet_start >= time->second + config_.limit_ns)
            timing.skipped_ns = std::max(time->second + config_.limit_ns, std::max(released, wavelet_free_));
        int64_t wavelet_end = wavelet_start + std::llround(double(config_.wavelet_cycles) * 1e9 / config_.memory_hz);
        if (timing.skipped_ns >= 0) {
            wavelet_start = std::max(released, wavelet_free_);
            wavelet_end = wavelet_start;
        }
        wavelet_free_ = wavelet_end;
        buffer_free_[buffer_slot] = wavelet_end;
        timing.complete_ns = wavelet_end;

        // Ring slots go back once the tile is decoded and the parser is past it
        const uint32_t upto = tile + 1 < layout.tile_start.size()
                                  ? sequence_of(layout, layout.tile_start[tile + 1])
                                  : layout.first_sequence + layout.datagrams;
        release_ring(std::max(done, now), timing.epoch, upto);
    }

    // A release frees every held slot below it, so it must not come before the
    // release of any earlier slot. A tile with a lost block is done when the parser
    // passes it, and without this its release would free the slots of earlier tiles
    // that the decoders still hold. The order runs across streams, as F does.
    void release_ring(int64_t time, int epoch, uint32_t below) {
        last_ring_release_ = std::max(last_ring_release_, time);
        const auto delta = epoch_delta_.find(epoch);
        releases_.push({last_ring_release_, epoch, below, below + (delta == epoch_delta_.end() ? 0 : delta->second)});
    }

    // FRAME SEQUENCER
    void sequence_frame(const FrameTiming& timing, int64_t now) {
        const FrameLayout& layout = *timing.layout;
        if (previous_ && !previous_frames_->count({layout.stream, layout.frame})) {
            // Nothing of the frame reached the decoder, so it never was a frame there
            const uint32_t upto = layout.first_sequence + layout.datagrams;
            release_ring(now, timing.epoch, upto);
            return;
        }
        Shown shown;
        shown.epoch = timing.epoch;
        shown.frame = layout.frame;
        shown.stream = layout.stream;
        const auto time = frame_time_.find({timing.epoch, layout.frame});
        shown.frame_time_ns = time == frame_time_.end() ? now : time->second;
        shown.complete_ns = std::max(timing.complete_ns, now);

        // Swap in blanking once the raster is ready, line 0 at least a line later.
        // A pix_clk reset before line 0 restarts the raster in blanking.
        const int64_t deadline = shown.frame_time_ns + config_.limit_ns;
        int64_t swap = 0, line0 = 0;
        for (;;) {
            const int64_t raster_ready = trailer_end_ + (config_.blank_lines - 2) * line_ns_;
            swap = std::max({shown.complete_ns, trailer_end_, raster_ready});
            const int64_t start = std::max(swap + line_ns_, trailer_end_ + config_.blank_lines * line_ns_);
            line0 = grid_origin_ + (start - grid_origin_ + line_ns_ - 1) / line_ns_ * line_ns_;
            const bool late = timing.skipped_ns >= 0 || swap > deadline;
            const int64_t until = late ? (timing.skipped_ns >= 0 ? timing.skipped_ns : deadline) : line0;
            if (next_raster_reset_ >= config_.raster_resets.size() || config_.raster_resets[next_raster_reset_] >= until)
                break;
            trailer_end_ = config_.raster_resets[next_raster_reset_++];
            grid_origin_ = trailer_end_;
        }
        if (timing.skipped_ns >= 0 || swap > deadline) {
            shown.skipped = true;
            shown.skipped_ns = timing.skipped_ns >= 0 ? timing.skipped_ns : deadline;
            back_free_ = std::max(back_free_, shown.skipped_ns);
        } else {
            shown.line0_ns = line0;
            back_free_ = swap;
            const int height = layout.tile_start.empty() ? 256 : int(layout_height(layout));
            shown.latch_ns = line0 + int64_t(height - 1) * line_ns_;
            trailer_end_ = line0 + int64_t(height + 1) * line_ns_;
            shown.trailer_end_ns = trailer_end_;
        }
        shown_.push_back(shown);
    }

    int64_t layout_height(const FrameLayout& layout) const {
        const auto found = content_height_.find({layout.stream, layout.frame});
        if (found != content_height_.end()) return found->second;
        return profile_height_;
    }

    // DECODED CONTENT
    void pop_tiles(int64_t /*now*/, int epoch) {
        j2k::TileResult tile;
        while (decoder_->pop(tile)) take_tile(tile, epoch);
    }

    void take_tile(const j2k::TileResult& tile, int epoch) {
        const uint8_t stream = epoch_stream_.count(epoch) ? epoch_stream_.at(epoch) : 0;
        const auto key = std::make_pair(epoch, tile.frame_number);
        auto found = content_.find(key);
        if (found == content_.end() || found->second.tiles_seen >= found->second.tiles) {
            Content content;
            content.out.frame = tile.frame_number;
            content.out.width = tile.tiles_wide * 256;
            content.out.height = tile.tiles_high * 256;
            content.tiles = tile.tiles_wide * tile.tiles_high;
            content.out.pixels.assign(size_t(content.out.width) * size_t(content.out.height), 2048);
            content_[key] = std::move(content);
            found = content_.find(key);
            content_order_.push_back(key);
        }
        Content& content = found->second;
        FrameOut& out = content.out;
        const int x0 = (tile.tile_index % tile.tiles_wide) * 256, y0 = (tile.tile_index / tile.tiles_wide) * 256;
        for (int y = 0; y < 256 && tile.pixels.size() == 65536; ++y)
            std::copy(tile.pixels.begin() + y * 256, tile.pixels.begin() + y * 256 + 256,
                      out.pixels.begin() + size_t(y0 + y) * size_t(out.width) + size_t(x0));
        if (tile.damaged) out.damage |= uint64_t(1) << tile.tile_index;
        out.rolled_back += uint32_t(popcount(tile.rolled_back_blocks));
        out.lost_blocks += uint32_t(popcount(tile.lost_blocks));
        out.t1_cycles += tile.t1_cycles;
        if (tile.last_of_frame || tile.tile_index == content.tiles - 1) out.closed_by_loss = tile.closed_by_loss;
        ++content.tiles_seen;
        content_height_[{stream, tile.frame_number}] = out.height;

        TileInfo info;
        info.lost = tile.lost_blocks;
        uint64_t listed = 0;
        for (int b = 0; b < 19; ++b) listed += tile.block_cycles[size_t(b)];
        for (int b = 0; b < 19; ++b) {
            if (listed || !tile.t1_cycles) {
                info.cycles[size_t(b)] = tile.block_cycles[size_t(b)];
            } else {
                // Only the tile total is known, so share it by area
                result_.area_split_cycles = true;
                uint64_t area = 0;
                for (int c = 0; c < 19; ++c)
                    if (!(tile.lost_blocks >> c & 1)) area += uint64_t(block_area(c));
                info.cycles[size_t(b)] = (tile.lost_blocks >> b & 1) || !area
                                             ? 0
                                             : uint32_t(tile.t1_cycles * uint64_t(block_area(b)) / area);
            }
        }
        tile_info_[{stream, tile.frame_number, tile.tile_index}] = info;
        frames_seen_.insert({stream, tile.frame_number});
    }

    void finalize() {
        // Pair each sequenced frame with its decoded content
        std::set<std::pair<int, uint16_t>> used;
        std::vector<std::pair<int64_t, uint16_t>> skips;
        std::vector<int64_t> latches;
        for (const Shown& shown : shown_) {
            const auto key = std::make_pair(shown.epoch, shown.frame);
            const auto found = content_.find(key);
            if (found == content_.end() || used.count(key)) continue;
            used.insert(key);
            if (shown.dropped) continue;
            if (shown.skipped) {
                result_.skipped.push_back(shown.frame);
                skips.push_back({shown.skipped_ns, shown.frame});
                FrameOut content = found->second.out;
                content.frame_time_ns = shown.frame_time_ns;
                content.complete_ns = shown.complete_ns;
                content.trailer = trailer_words(content, content.damage != 0, false, 0, content.width);
                result_.skipped_content.push_back(std::move(content));
                continue;
            }
            FrameOut out = std::move(found->second.out);
            for (int64_t reset : config_.raster_resets)
                if (reset >= shown.line0_ns && reset < shown.trailer_end_ns) out.cut = true;
            out.cut = out.cut || shown.cut_uncounted;
            out.uncounted = shown.cut_uncounted;
            out.frame_time_ns = shown.frame_time_ns;
            out.complete_ns = shown.complete_ns;
            out.line0_ns = shown.line0_ns;
            out.latency_ns = shown.line0_ns - shown.frame_time_ns;
            const auto layout = layouts_.find({shown.stream, shown.frame});
            if (layout != layouts_.end()) out.bytes = layout->second->bytes;
            bool latched = !shown.cut_uncounted;
            for (int64_t reset : config_.raster_resets)
                if (reset >= shown.line0_ns && reset < shown.latch_ns) latched = false;
            latches.push_back(latched ? shown.latch_ns : -1);
            result_.frames.push_back(std::move(out));
        }
        for (const auto& key : content_order_)
            if (!used.count(key)) ++result_.unsequenced;
        std::stable_sort(skips.begin(), skips.end(),
                         [](const auto& a, const auto& b) { return a.first < b.first; });

        // Counts since the previous trailer run from latch to latch
        int64_t previous_latch = std::numeric_limits<int64_t>::min();
        for (size_t i = 0; i < result_.frames.size(); ++i) {
            FrameOut& out = result_.frames[i];
            const int64_t latch = latches[i];
            uint64_t lost = 0;
            bool exact = latch >= 0;
            for (int64_t time : loss_times_) {
                if (latch < 0) break;
                if (time > previous_latch && time <= latch) ++lost;
                if (std::llabs(time - latch) < 1000000 ||
                    (previous_latch != std::numeric_limits<int64_t>::min() && std::llabs(time - previous_latch) < 1000000))
                    exact = false;
            }
            for (const auto& [time, frame] : skips)
                if (time > previous_latch && time <= latch) out.skipped.push_back(frame);
            if (latch >= 0) previous_latch = latch;
            out.lost_datagrams = uint32_t(std::min<uint64_t>(lost, 0xFFFFFF));
            out.lost_datagrams_exact = exact;
            const bool degraded = out.damage != 0;
            if (degraded) ++result_.frames_degraded;
            result_.tiles_damaged += uint64_t(popcount(uint32_t(out.damage)) + popcount(uint32_t(out.damage >> 32)));
            result_.latency_max_ns = std::max(result_.latency_max_ns, out.latency_ns);
            out.trailer = trailer_words(out, degraded, !out.skipped.empty(), uint32_t(out.skipped.size()), out.width);
        }
    }

public:
    const std::map<TileKey, TileInfo>& tile_info() const { return tile_info_; }
    const std::set<FrameKey>& frames_seen() const { return frames_seen_; }

private:
    const Config& config_;
    j2k::Profile profile_;
    std::unique_ptr<j2k::StreamDecoder> decoder_;
    std::array<Port, 2> ports_;
    std::vector<RingSlot> ring_;
    std::map<std::pair<uint8_t, uint16_t>, const FrameLayout*> layouts_;
    Result result_;

    // Merge state
    bool locked_ = false;
    uint8_t stream_ = 0;
    int epoch_ = 0;
    std::map<int, uint8_t> epoch_stream_;
    uint32_t read_ = 0;
    uint32_t horizon_ = 0;
    int64_t busy_until_ = 0;
    bool loss_armed_ = false;
    uint32_t loss_sequence_ = 0;
    int64_t loss_since_ = 0;
    bool restart_pending_ = false;
    uint32_t delta_ = 0;             // ring sequence less transport sequence in stream S
    std::map<int, uint32_t> epoch_delta_;
    std::deque<Boundary> boundaries_;
    int reader_epoch_ = 0;           // the reader's stream, behind S while a boundary is queued
    uint8_t reader_stream_ = 0;
    uint32_t reader_base_ = 0;
    uint32_t reader_delta_ = 0;
    int64_t parser_wait_ns_ = 0;     // the reader waits for the parser until then
    int64_t current_seen_ns_ = 0;  // last header of the current stream taken or seen at a FIFO head
    int64_t restart_since_ = 0;
    uint8_t restart_stream_ = 0;
    bool accepted_valid_ = false;  // frame of the last datagram accepted in S
    uint16_t accepted_frame_ = 0;
    uint16_t ended_frame_ = 0;       // E, the last frame ended to the parser
    bool message_valid_ = false;     // newest end-of-frame message of an open frame
    uint16_t message_frame_ = 0;
    uint32_t message_next_ = 0;
    std::map<std::pair<int, uint16_t>, int64_t> frame_time_;
    std::map<std::pair<int, uint32_t>, int64_t> hand_time_;
    std::priority_queue<Release, std::vector<Release>, std::greater<Release>> releases_;
    std::vector<int64_t> loss_times_;

    // Decoder, wavelet and sequencer state
    const std::vector<FrameLayout>* all_layouts_ = nullptr;
    const std::map<TileKey, TileInfo>* previous_ = nullptr;
    const std::set<FrameKey>* previous_frames_ = nullptr;
    std::set<std::tuple<int, uint16_t, uint32_t>> registered_;
    std::vector<FrameTiming> timings_;
    std::vector<int64_t> decoder_free_;
    int64_t last_dispatch_ = 0;
    int64_t last_release_ = 0;
    int64_t last_ring_release_ = 0;
    int64_t wavelet_free_ = 0;
    std::map<size_t, int64_t> buffer_free_;
    size_t tiles_started_ = 0;
    int64_t back_free_ = 0;
    int64_t trailer_end_ = 0;
    int64_t line_ns_ = 20480;
    int64_t grid_origin_ = 0;
    size_t next_raster_reset_ = 0;
    bool mem_reset_done_ = false;
    j2k::DecoderCounters decoder_base_;
    int profile_height_ = 1536;
    std::vector<Shown> shown_;
    std::map<std::pair<int, uint16_t>, Content> content_;
    std::vector<std::pair<int, uint16_t>> content_order_;
    std::map<std::pair<uint8_t, uint16_t>, int> content_height_;
    std::map<TileKey, TileInfo> tile_info_;
    std::set<FrameKey> frames_seen_;
};

}  // namespace

std::vector<uint16_t> trailer_words(const FrameOut& frame, bool degraded, bool skipped_since, uint32_t skip_count,
                                    int width) {
    uint32_t fields[16] = {};
    fields[0] = 0xA5F00F;
    fields[1] = frame.frame;
    fields[2] = uint32_t(frame.damage & 0xFFFFFF);
    fields[3] = uint32_t((frame.damage >> 24) & 0xFFF);
    fields[4] = (degraded ? 1u : 0u) | (frame.closed_by_loss ? 2u : 0u) | (skipped_since ? 4u : 0u);
    fields[5] = std::min<uint32_t>(frame.lost_datagrams, 0xFFFFFF);
    fields[6] = std::min<uint32_t>(frame.rolled_back, 0xFFFFFF);
    fields[7] = std::min<uint32_t>(frame.lost_blocks, 0xFFFFFF);
    fields[8] = std::min<uint32_t>(skip_count, 0xFFFFFF);
    const size_t kept = std::min<size_t>(frame.skipped.size(), 4);
    for (size_t i = 0; i < 4; ++i)
        fields[9 + i] = i < kept ? frame.skipped[frame.skipped.size() - kept + i] : 0xFFFFFF;
    fields[13] = uint32_t(std::min<int64_t>(std::max<int64_t>(frame.latency_ns, 0) / 10000, 0xFFFFFF));

    std::vector<uint16_t> words(size_t(std::max(width, 32)), 0);
    for (int i = 0; i < 14; ++i) {
        words[size_t(2 * i)] = uint16_t(fields[i] & 0xFFF);
        words[size_t(2 * i + 1)] = uint16_t((fields[i] >> 12) & 0xFFF);
    }
    uint8_t bytes[56];
    for (int i = 0; i < 28; ++i) {
        bytes[2 * i] = uint8_t(words[size_t(i)] >> 8);
        bytes[2 * i + 1] = uint8_t(words[size_t(i)]);
    }
    const uint32_t crc = transport::crc32(bytes, sizeof bytes);
    words[28] = uint16_t(crc & 0xFFF);
    words[29] = uint16_t((crc >> 12) & 0xFFF);
    words[30] = uint16_t((crc >> 24) & 0xFF);
    words[31] = 0;
    words.resize(size_t(width));
    return words;
}

Result run(const Config& config, const std::array<transport::PortResult, 2>& ports,
           const std::vector<FrameLayout>& layouts, const j2k::Profile& profile, bool flush_at_end) {
    // The first pass learns cycles and losses per tile, later passes time
    // the decoders with them until the decoded content stops changing.
    std::map<TileKey, TileInfo> previous;
    std::set<FrameKey> previous_frames;
    Result result;
    for (int pass = 1; pass <= 5; ++pass) {
        Model model(config, ports, layouts, profile, pass == 1 ? nullptr : &previous,
                    pass == 1 ? nullptr : &previous_frames);
        result = model.run(flush_at_end);
        result.passes = pass;
        const bool same = pass > 1 && model.tile_info() == previous && model.frames_seen() == previous_frames;
        previous = model.tile_info();
        previous_frames = model.frames_seen();
        if (same) {
            result.converged = true;
            break;
        }
    }
    return result;
}

}  // namespace receiver
