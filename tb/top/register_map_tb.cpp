// Top-level register map test

#include <array>
#include <chrono>
#include <cstdio>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "port_watch.h"
#include "reference.h"

namespace flowtb {

namespace {

constexpr uint32_t kProbeBase = 0x01000, kProgramBase = 0x30000;
constexpr uint32_t kApply = 0x00012, kGeneration = 0x00013, kUnmapped = 0x00007;
constexpr uint32_t kAdcStatus[2] = {0x00100, 0x00140};
constexpr int64_t kQuietFirst = 1200, kQuietLast = kPulseCycles - 400;

uint32_t probe_address(int probe, uint32_t offset) { return kProbeBase + 0x100 * uint32_t(probe) + offset; }
uint32_t program_address(int probe, uint32_t word) { return kProgramBase + 0x400 * uint32_t(probe) + word; }

enum class Kind { read_write, read_only, clear_on_one, zero, unmapped };

// One offset of a probe's range as the interface tables give it
struct Offset {
    Kind kind = Kind::unmapped;
    uint32_t mask = 0;
    uint32_t reset = 0;
    const char *name = "";
};

std::array<Offset, 256> offset_table() {
    std::array<Offset, 256> table;
    for (uint32_t offset = 0; offset < 256; ++offset)
        table[offset] = {offset < 0x80 ? Kind::zero : Kind::unmapped, 0, 0, offset < 0x80 ? "no register" : "unmapped"};
    auto set = [&](uint32_t offset, Kind kind, uint32_t mask, uint32_t reset, const char *name) {
        table[offset] = {kind, mask, reset, name};
    };

    // front end and sequencer
    set(0x00, Kind::read_write, 0xFFFFFFFF, 0x08000000, "FREQ0");
    set(0x01, Kind::read_write, 0xFFFFFFFF, 0x10000000, "FREQ1");
    set(0x02, Kind::read_write, 0x1, 0, "FREQ_SELECT");
    set(0x03, Kind::read_write, 0x3F3F3F3F, 0x0103070F, "LENGTH");
    set(0x04, Kind::read_write, 0x0F0F0F0F, 0x00010103, "DECIMATION");
    set(0x05, Kind::read_write, 0x000703FF, 0x00010040, "GATE_DELAY and GATE_SHIFT");
    const char *active_names[6] = {"active FREQ0", "active FREQ1", "active FREQ_SELECT",
                                   "active LENGTH", "active DECIMATION", "active GATE_DELAY"};
    for (uint32_t offset = 0; offset < 6; ++offset)
        set(0x08 + offset, Kind::read_only, table[offset].mask, table[offset].reset, active_names[offset]);
    set(0x0E, Kind::read_only, 0xFFFF, 0, "STATUS");
    set(0x0F, Kind::clear_on_one, 0x1, 0, "GATE_OVERRUN");
    set(0x20, Kind::read_write, 0x1, 0, "TX_ENABLE");
    set(0x21, Kind::read_only, 0x1, 0, "TX_ENABLE_ACTIVE");

    // clutter notch
    set(0x30, Kind::read_write, 0xFFFF, 62259, "POLE");
    set(0x31, Kind::read_write, 0xFFFF, 1024, "GAIN");
    set(0x32, Kind::read_write, 0xF, 4, "SMOOTHING");
    set(0x33, Kind::read_write, 0x7, 2, "WINDOW");
    set(0x34, Kind::read_write, 0xFFFF, 0x1000, "WALL_PROXIMAL");
    set(0x35, Kind::read_write, 0xFFFF, 0x3000, "WALL_DISTAL");
    set(0x36, Kind::read_write, 0x1, 1, "CONTROL");
    set(0x37, Kind::read_write, 0xFF, 135, "SETTLING");
    set(0x38, Kind::read_write, 0xF, 8, "ECHO_SHIFT");
    set(0x3A, Kind::read_only, 0xFFFFFFFF, 0, "ACTIVE_WALLS");
    set(0x3C, Kind::read_only, 0xFFFFFF, 0, "TRACK_PROXIMAL");
    set(0x3D, Kind::read_only, 0xFFFFFF, 0, "TRACK_DISTAL");

    // spectra store
    set(0x40, Kind::read_write, 0x1F, 8, "POWER_SHIFT");
    set(0x41, Kind::read_write, 0x7, 3, "AVERAGE_SHIFT");
    set(0x42, Kind::read_write, 0x3FFFF, 0, "NOISE_THRESHOLD");
    set(0x43, Kind::read_write, 0xF, 2, "WALL_WIDTH");

    // profile fit
    set(0x50, Kind::read_write, 0x7FF, 960, "ANGLE");
    set(0x51, Kind::read_write, 0xF, 3, "FLOW_WINDOW");
    set(0x52, Kind::read_write, 0x3F3F, 0x3F00, "SEARCH_FIRST and SEARCH_LAST");
    set(0x53, Kind::read_write, 0x3F, 8, "WALL_GAP");
    set(0x54, Kind::read_write, 0x1F, 16, "WEIGHT_SHIFT");
    set(0x55, Kind::read_write, 0xFFFFFFFF, 1, "POWER_FLOOR");
    set(0x56, Kind::read_write, 0x3F, 6, "MIN_GATES");

    // audio gate
    set(0x60, Kind::read_write, 0x3F, 32, "AUDIO_GATE");
    return table;
}

// Pattern word of a probe, offset and round. Every aligned group of three
// bits holds the probe number, so any field of three bits or more differs
// between probes, and round 1 is the complement of round 0.
uint32_t mix(uint32_t x) {
    x ^= x >> 16;
    x *= 0x7FEB352Du;
    x ^= x >> 15;
    x *= 0x846CA68Bu;
    x ^= x >> 16;
    return x;
}

uint32_t pattern(int probe, uint32_t index, int round) {
    const uint32_t word = mix(0x5EED0000u + index) ^ (uint32_t(probe) * 0x49249249u);
    return round ? ~word : word;
}

// Probes in the order of one offset, ascending for even offsets and
// descending for odd ones, so every probe follows another of its chain
std::array<int, 8> probe_order(uint32_t offset) {
    std::array<int, 8> order;
    for (int i = 0; i < 8; ++i)
        order[size_t(i)] = offset & 1 ? 7 - i : i;
    return order;
}

struct Answer {
    bool answered = false;
    uint32_t status = 0;
    uint32_t value = 0;
    size_t words = 0;
};

Answer access(TopBench &bench, bool write, uint32_t address, uint32_t value = 0) {
    flowmon::Response response;
    Answer answer;
    answer.answered = transact(bench, write ? flowmon::encode_write(address, {value}) : flowmon::encode_read(address, 1),
                               response, 400.0);
    answer.status = response.header.status;
    answer.words = response.data.size();
    answer.value = response.data.empty() ? 0 : response.data[0];
    return answer;
}

// Ports of the notch and the gate record stream, and the strobes of the
// register bus at the decoder
class ProbePorts {
public:
    explicit ProbePorts(TopBench &bench) : bench_(bench) {
        auto sample = bench_.on_sample_edge;
        bench_.on_sample_edge = [this, sample] {
            if (sample)
                sample();
            sample_edge();
        };
        for (int probe = 0; probe < 8; ++probe) {
            host_walls_[size_t(probe)] = 0x30001000u;
            working_[size_t(probe)] = 0x30001000u;
            follow_[size_t(probe)] = true;
        }
    }

    // last tracker report of a probe, proximal and distal
    std::pair<uint32_t, uint32_t> track(int probe) const { return track_[size_t(probe)]; }
    uint64_t track_reports() const { return track_reports_; }
    uint64_t wall_results() const { return wall_results_; }

    // working walls of the last record boundary, and whether a shadow write
    // or a locator result came so close to it that either value is right
    uint32_t working_walls(int probe) const { return working_[size_t(probe)]; }
    bool walls_ambiguous(int probe) const { return ambiguous_[size_t(probe)]; }

    // status word carried by the gate records of a pulse
    bool status(uint32_t pulse, int probe, uint16_t &word) const {
        auto found = status_.find({pulse, probe});
        if (found == status_.end())
            return false;
        word = found->second;
        return true;
    }

    // pulse and cycle of the last strobe at the decoder
    uint32_t strobe_pulse() const { return strobe_pulse_; }
    int64_t strobe_cycle() const { return strobe_cycle_; }
    uint64_t chain_strobes() const { return chain_strobes_; }

private:
    void sample_edge() {
        auto &r = bench_.root();
        ++edge_;
        if (r.rst_sample)
            return;
        if (r.fire) {
            pulse_ = r.pulse_number;
            cycle_ = 0;
        } else {
            ++cycle_;
        }

        if (r.track_valid) {
            track_[size_t(r.track_probe & 7)] = {r.track_proximal & 0xFFFFFF, r.track_distal & 0xFFFFFF};
            ++track_reports_;
        }
        if (r.wall_valid) {
            const size_t probe = r.wall_probe & 7;
            locator_[probe] = uint32_t(r.wall_distal) << 16 | r.wall_proximal;
            locator_seen_[probe] = true;
            last_change_[probe] = edge_;
            ++wall_results_;
        }

        // strobes at the decoder, with the host walls and follow bits written
        if (r.unit_stb) {
            strobe_pulse_ = pulse_;
            strobe_cycle_ = cycle_;
            chain_strobes_ += (r.unit_stb >> 5) & 1;
        }
        const uint32_t address = r.reg_addr;
        if (r.unit_stb && r.reg_we && address >= kProbeBase && address < kProbeBase + 0x800) {
            const size_t probe = (address >> 8) & 7;
            const uint32_t offset = address & 0xFF, data = r.reg_wdata;
            if (offset == 0x34)
                host_walls_[probe] = (host_walls_[probe] & 0xFFFF0000u) | (data & 0xFFFF);
            else if (offset == 0x35)
                host_walls_[probe] = (host_walls_[probe] & 0xFFFF) | (data & 0xFFFF) << 16;
            else if (offset == 0x36)
                follow_[probe] = data & 1;
            if (offset >= 0x34 && offset <= 0x36)
                last_change_[probe] = edge_;
        }

        // record boundary, where the notch copies its settings
        if (r.gate_valid && r.gate_slot == 0 && r.gate_pulse % 32 == 0) {
            for (size_t probe = 0; probe < 8; ++probe) {
                working_[probe] = follow_[probe] && locator_seen_[probe] ? locator_[probe] : host_walls_[probe];
                ambiguous_[probe] = edge_ - last_change_[probe] <= 4;
            }
            boundary_edge_ = edge_;
        }
        for (size_t probe = 0; probe < 8; ++probe)
            if (last_change_[probe] == edge_ && edge_ - boundary_edge_ <= 4)
                ambiguous_[probe] = true;
        if (r.gate_valid && (r.gate_slot & 63) == 0)
            status_[{r.gate_pulse, int(r.gate_slot >> 6) & 7}] = uint16_t(r.gate_status);
    }

    TopBench &bench_;
    uint64_t edge_ = 0, boundary_edge_ = 0;
    uint32_t pulse_ = 0, strobe_pulse_ = 0;
    int64_t cycle_ = 0, strobe_cycle_ = 0;
    uint64_t chain_strobes_ = 0, track_reports_ = 0, wall_results_ = 0;
    std::array<std::pair<uint32_t, uint32_t>, 8> track_{};
    std::array<uint32_t, 8> locator_{}, host_walls_{}, working_{};
    std::array<bool, 8> locator_seen_{}, follow_{}, ambiguous_{};
    std::array<uint64_t, 8> last_change_{};
    std::map<std::pair<uint32_t, int>, uint16_t> status_;
};

class RegisterMapRun {
public:
    RegisterMapRun(const Options &options, bool full)
        : bench_(options), watch_(bench_), ports_(bench_), full_(full), started_(std::chrono::steady_clock::now()) {
        for (int probe = 0; probe < 8; ++probe)
            for (uint32_t offset = 0; offset < 256; ++offset)
                shadow_[size_t(probe)][offset] = table_[offset].reset;
    }

    TopBench &bench() { return bench_; }
    PortWatch &watch() { return watch_; }
    ProbePorts &ports() { return ports_; }

    // Hold a read of a register that changes in a pulse until the middle of
    // one, away from the fire and the tracker updates after gate 63
    void quiet() {
        if (watch_.cycle() < kQuietFirst)
            watch_.run_to(watch_.pulse(), kQuietFirst);
        else if (watch_.cycle() > kQuietLast)
            watch_.run_to(watch_.pulse() + 1, kQuietFirst);
    }

    // What a read-only register holds, by the specification
    uint32_t read_only_value(int probe, uint32_t offset) {
        if (offset >= 0x08 && offset <= 0x0D)
            return active_[size_t(probe)][offset - 0x08] & table_[offset].mask;
        if (offset == 0x21)
            return tx_active_[size_t(probe)];
        if (offset == 0x3A)
            return ports_.working_walls(probe);
        if (offset == 0x3C)
            return ports_.track(probe).first;
        if (offset == 0x3D)
            return ports_.track(probe).second;
        return 0;
    }

    // STATUS of a probe from the fields of the specification, for a pulse
    // with no frame loss, slip or saturation
    uint16_t status_value(int probe, bool changed) const {
        const uint16_t phase = uint16_t(adc_phase_[size_t(probe / 4)] & 15);
        const uint16_t select = uint16_t(active_[size_t(probe)][2] & 1);
        const uint16_t generation = uint16_t(generation_[size_t(probe)] & 15);
        return uint16_t((changed ? flowmon::kStatusChange : flowmon::kStatusValid) |
                        (select ? flowmon::kStatusSelect : 0) | phase << 8 | generation << 12);
    }

    void read_adc_phases() {
        for (int side = 0; side < 2; ++side)
            adc_phase_[size_t(side)] = (read_word(bench_, kAdcStatus[side]) >> 12) & 15;
        std::printf("  sample-phase count left %u, right %u\n", adc_phase_[0], adc_phase_[1]);
    }

    // Offsets 0x80 to 0xFF are all read after power-up and in the full form.
    // Otherwise four of them stand for the rest.
    bool visited(uint32_t offset, bool every) const {
        return offset < 0x80 || every || full_ || offset == 0x80 || offset == 0xA5 || offset == 0xDA ||
               offset == 0xFF;
    }

    void progress(const char *what) {
        const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
        std::printf("register_map: %s, pulse %u, %.2f ms simulated, %.0f s wall\n", what, watch_.pulse(),
                    bench_.now() * 1e-9, wall);
        std::fflush(stdout);
    }

    // Read every offset of every probe and compare with what it must hold.
    // The first pulse after a load carries the settings change.
    void read_all(const char *phase, uint32_t load_pulse = UINT32_MAX, bool every = false) {
        progress((std::string("read every offset of every probe, ") + phase).c_str());
        read_adc_phases();
        for (uint32_t offset = 0; offset < 256; ++offset) {
            if (!visited(offset, every))
                continue;
            const Offset &entry = table_[offset];
            for (int probe : probe_order(offset)) {
                const bool timed = offset == 0x0E || offset == 0x0F || offset == 0x3A || offset == 0x3C ||
                                   offset == 0x3D;
                if (timed)
                    quiet();
                const uint32_t address = probe_address(probe, offset);
                const Answer answer = access(bench_, false, address);
                note_probe(probe);
                char where[96];
                std::snprintf(where, sizeof where, "probe %d %s, %s", probe, entry.name, phase);
                if (!answer.answered || answer.words != 1) {
                    answers_.note(std::string(where) + ": read not answered with one word");
                    continue;
                }
                if (entry.kind == Kind::unmapped) {
                    unmapped_.compare(address, answer.status, flowmon::status_unmapped, std::string(where) + " status");
                    unmapped_.compare(address, answer.value, 0, where);
                    ++unmapped_accesses_;
                    continue;
                }
                answers_.compare(address, answer.status, flowmon::status_done, std::string(where) + " status");
                switch (entry.kind) {
                case Kind::read_write:
                    read_write_.compare(address, answer.value, shadow_[size_t(probe)][offset], where);
                    break;
                case Kind::zero:
                    zero_.compare(address, answer.value, 0, where);
                    break;
                case Kind::clear_on_one:
                    overrun_.compare(address, answer.value, expected_overrun(probe), where);
                    break;
                case Kind::read_only:
                    compare_read_only(probe, offset, address, answer.value, where, load_pulse);
                    break;
                default:
                    break;
                }
            }
        }
    }

    // Write a pattern to every offset of every probe, then read them back
    void write_round(int round) {
        progress((std::string("write pattern ") + std::to_string(round) + " to every offset of every probe").c_str());
        for (uint32_t offset = 0; offset < 256; ++offset) {
            if (!visited(offset, false))
                continue;
            const Offset &entry = table_[offset];
            for (int probe : probe_order(offset)) {
                const uint32_t address = probe_address(probe, offset), value = pattern(probe, offset, round);
                const Answer answer = access(bench_, true, address, value);
                note_probe(probe);
                char where[96];
                std::snprintf(where, sizeof where, "probe %d %s write, pattern %d", probe, entry.name, round);
                if (!answer.answered || answer.words != 0) {
                    answers_.note(std::string(where) + ": not answered, or answered with data");
                    continue;
                }
                if (entry.kind == Kind::unmapped) {
                    unmapped_.compare(address, answer.status, flowmon::status_unmapped, where);
                    ++unmapped_accesses_;
                    continue;
                }
                answers_.compare(address, answer.status, flowmon::status_done, where);
                if (entry.kind == Kind::read_write)
                    shadow_[size_t(probe)][offset] = value & entry.mask;
            }
        }
        char phase[32];
        std::snprintf(phase, sizeof phase, "after pattern %d", round);
        read_all(phase);
    }

    // Write both banks of every probe's burst program in blocks of 256 words,
    // probes interleaved, and read them back the same way. The short form
    // writes the second pattern to one block of each probe only, since the
    // programs take most of the run.
    bool program_block(int round, int probe, uint32_t block) const {
        return full_ || round == 0 || block == uint32_t(probe % 4);
    }

    void program_round(int round) {
        progress((std::string("burst programs, pattern ") + std::to_string(round)).c_str());
        for (uint32_t block = 0; block < 4; ++block)
            for (int probe : probe_order(block)) {
                if (!program_block(round, probe, block))
                    continue;
                std::vector<uint32_t> words(256);
                for (uint32_t word = 0; word < 256; ++word)
                    words[word] = pattern(probe, 0x100 + 256 * block + word, round);
                flowmon::Response response;
                const uint32_t address = program_address(probe, 256 * block);
                const bool answered = transact(bench_, flowmon::encode_write(address, words), response, 1000.0);
                program_.compare(address, answered ? response.header.status : 0xFFFFFFFFu, flowmon::status_done,
                                 "status of a block write");
                note_probe(probe);
            }
        for (uint32_t block = 0; block < 4; ++block)
            for (int probe : probe_order(block + 1)) {
                if (!program_block(round, probe, block))
                    continue;
                flowmon::Response response;
                const uint32_t address = program_address(probe, 256 * block);
                const bool answered = transact(bench_, flowmon::encode_read(address, 256), response, 1000.0);
                note_probe(probe);
                if (!answered || response.data.size() != 256 || response.header.status != flowmon::status_done) {
                    program_.note("block read at 0x" + std::to_string(address) + " not answered in full with status 0");
                    continue;
                }
                for (uint32_t word = 0; word < 256; ++word) {
                    char where[64];
                    std::snprintf(where, sizeof where, "probe %d word %u, pattern %d", probe, 256 * block + word,
                                  round);
                    program_.compare(address + word, response.data[word],
                                     pattern(probe, 0x100 + 256 * block + word, round) & 0x3FFFF, where);
                }
            }
    }

    // Count, for every probe, an access that follows one to another probe of its chain
    void note_probe(int probe) {
        if (last_probe_ >= 0 && last_probe_ != probe && last_probe_ / 4 == probe / 4)
            after_neighbour_[size_t(probe)] = true;
        last_probe_ = probe;
    }
    void note_other() { last_probe_ = -1; }
    bool every_probe_after_neighbour() const {
        for (bool seen : after_neighbour_)
            if (!seen)
                return false;
        return true;
    }

    uint32_t expected_overrun(int probe) const {
        const auto &active = active_[size_t(probe)];
        if (!overrun_possible_[size_t(probe)])
            return 0;
        int64_t spacing = 1;
        for (int stage = 0; stage < 4; ++stage)
            spacing *= int64_t((active[4] >> (8 * stage)) & 15) + 1;
        const int64_t delay = active[5] & 0x3FF;
        return (delay + 64) * spacing + 23 > kPulseCycles ? 1 : 0;
    }

    void compare_read_only(int probe, uint32_t offset, uint32_t address, uint32_t value, const char *where,
                           uint32_t load_pulse) {
        if (offset == 0x0E) {
            const uint32_t last = ports_.strobe_pulse() - 1;
            const uint16_t expected = status_value(probe, last == load_pulse);
            uint16_t carried = 0;
            status_.compare(address, value, expected, where);
            if (ports_.status(last, probe, carried))
                status_.compare(address, value, carried, std::string(where) + ", gate records");
            else
                status_.note(std::string(where) + ": no gate record of pulse " + std::to_string(last));
            return;
        }
        if (offset == 0x3A) {
            if (ports_.walls_ambiguous(probe)) {
                std::printf("    probe %d walls written within 4 cycles of the boundary, not compared\n", probe);
                return;
            }
            walls_.compare(address, value, ports_.working_walls(probe), where);
            return;
        }
        if (offset == 0x3C || offset == 0x3D) {
            track_.compare(address, value, read_only_value(probe, offset), where);
            return;
        }
        active_read_.compare(address, value, read_only_value(probe, offset), where);
    }

    // Write a mode to every probe, apply it and return the pulse that loads it
    uint32_t load_modes() {
        progress("write a mode to every probe and apply it");
        std::array<std::array<uint32_t, 6>, 8> mode{};
        for (int probe = 0; probe < 8; ++probe) {
            auto &words = mode[size_t(probe)];
            words[0] = pattern(probe, 0x200, 0);
            words[1] = pattern(probe, 0x201, 0);
            words[2] = uint32_t(probe & 1);
            words[3] = pattern(probe, 0x203, 0) & 0x3F3F3F3F;
            // even probes keep 64 gates at D = 16, odd ones lose gates at D = 80
            words[4] = probe & 1 ? 0x01010304u : 0x00010103u;
            words[5] = uint32_t(probe & 7) << 16 | (probe & 1 ? 10u + uint32_t(probe) : 100u + 4u * uint32_t(probe));
            for (uint32_t offset = 0; offset < 6; ++offset) {
                access_checked(probe_address(probe, offset), words[offset], "mode");
                shadow_[size_t(probe)][offset] = words[offset] & table_[offset].mask;
            }
            const uint32_t enable = uint32_t((probe ^ (probe >> 1)) & 1);
            access_checked(probe_address(probe, 0x20), enable, "TX_ENABLE");
            shadow_[size_t(probe)][0x20] = enable;
            access_checked(probe_address(probe, 0x36), 0, "CONTROL");
            shadow_[size_t(probe)][0x36] = 0;
        }
        note_other();

        // apply early in a pulse that is not the last of its interval
        if (watch_.cycle() > kQuietLast || watch_.pulse() % 32 == 31)
            watch_.run_to(watch_.pulse() + 1 + (watch_.pulse() % 32 == 31), 100);
        access_checked(kApply, 0xFF, "APPLY");
        const uint32_t load = (watch_.pulse() / 32 + 1) * 32;
        std::printf("  APPLY strobed in pulse %u, loads at pulse %u\n", watch_.pulse(), load);
        watch_.run_to(load + 1, kQuietFirst);
        for (int probe = 0; probe < 8; ++probe) {
            active_[size_t(probe)] = mode[size_t(probe)];
            tx_active_[size_t(probe)] = shadow_[size_t(probe)][0x20];
            generation_[size_t(probe)] = (generation_[size_t(probe)] + 1) & 15;
            overrun_possible_[size_t(probe)] = true;
        }
        return load;
    }

    void access_checked(uint32_t address, uint32_t value, const char *what) {
        const Answer answer = access(bench_, true, address, value);
        answers_.compare(address, answer.answered ? answer.status : 0xFFFFFFFFu, flowmon::status_done,
                         std::string("write of ") + what);
    }

    uint32_t generation_word() const {
        uint32_t word = 0;
        for (int probe = 0; probe < 8; ++probe)
            word |= uint32_t(generation_[size_t(probe)]) << (4 * probe);
        return word;
    }

    Comparison answers_{"access status"}, read_write_{"read/write registers"}, zero_{"offsets with no register"},
        unmapped_{"offsets 0x80 to 0xFF"}, overrun_{"GATE_OVERRUN"}, status_{"STATUS"}, walls_{"ACTIVE_WALLS"},
        track_{"TRACK_PROXIMAL and TRACK_DISTAL"}, active_read_{"active values and TX_ENABLE_ACTIVE"},
        program_{"burst programs"};
    uint64_t unmapped_accesses_ = 0;

private:
    TopBench bench_;
    PortWatch watch_;
    ProbePorts ports_;
    bool full_;
    std::chrono::steady_clock::time_point started_;
    const std::array<Offset, 256> table_ = offset_table();
    std::array<std::array<uint32_t, 256>, 8> shadow_{};
    std::array<std::array<uint32_t, 6>, 8> active_ = [] {
        std::array<std::array<uint32_t, 6>, 8> words{};
        for (auto &probe : words)
            probe = {0x08000000, 0x10000000, 0, 0x0103070F, 0x00010103, 0x00010040};
        return words;
    }();
    std::array<uint32_t, 8> tx_active_{};
    std::array<uint8_t, 8> generation_{};
    std::array<bool, 8> overrun_possible_{};
    std::array<uint32_t, 2> adc_phase_{};
    std::array<bool, 8> after_neighbour_{};
    int last_probe_ = -1;
};

}  // namespace

void test_register_map(const Options &options, bool full) {
    RegisterMapRun run(options, full);
    TopBench &bench = run.bench();
    PortWatch &watch = run.watch();
    check(bring_up_ports(bench, "register_map"),
          "register_map: the PLLs lock, the domains leave reset and both ADCs align");

    // let STATUS hold a pulse with the ADCs running throughout
    watch.run_to(watch.pulse() + 3, kQuietFirst);
    const uint32_t unmapped_before = read_word(bench, kUnmapped);
    run.read_all("after power-up", UINT32_MAX, true);
    run.write_round(0);
    run.program_round(0);
    run.write_round(1);
    run.program_round(1);
    if (full) {
        run.write_round(0);
        run.program_round(0);
    }
    const uint32_t unmapped_after = read_word(bench, kUnmapped);
    const uint64_t unmapped_accesses = run.unmapped_accesses_;
    const uint32_t errors = read_word(bench, kGlobalErrors);
    write_word(bench, kGlobalErrors, 0x2);
    const uint32_t errors_cleared = read_word(bench, kGlobalErrors);
    std::printf("  UNMAPPED %u before and %u after %llu accesses to offsets 0x80 to 0xFF, ERRORS 0x%04x, then 0x%04x\n",
                unmapped_before, unmapped_after, static_cast<unsigned long long>(unmapped_accesses), errors,
                errors_cleared);

    // a mode on every probe, loaded at the next boundary
    const uint32_t load = run.load_modes();
    const uint32_t generation = read_word(bench, kGeneration);
    std::printf("  GENERATION 0x%08x after the load at pulse %u, %llu tracker reports and %llu wall results seen\n",
                generation, load, static_cast<unsigned long long>(run.ports().track_reports()),
                static_cast<unsigned long long>(run.ports().wall_results()));
    run.read_all("after the load", load);

    // GATE_OVERRUN ignores a 0, clears on a 1 and is set again by the next pulse
    bool overrun_right = true;
    unsigned overrunning = 0;
    for (int probe = 0; probe < 8; ++probe) {
        run.quiet();
        const uint32_t expected = run.expected_overrun(probe);
        overrunning += expected;
        const uint32_t address = probe_address(probe, 0x0F);
        const uint32_t before = read_word(bench, address);
        write_word(bench, address, 0);
        const uint32_t after_zero = read_word(bench, address);
        write_word(bench, address, 1);
        const uint32_t after_one = read_word(bench, address);
        watch.run_to(watch.pulse() + 1, kQuietFirst);
        const uint32_t next_pulse = read_word(bench, address);
        std::printf("  probe %d GATE_OVERRUN %u, %u after a 0, %u after a 1, %u after the next pulse (expected %u)\n",
                    probe, before, after_zero, after_one, next_pulse, expected);
        overrun_right = overrun_right && before == expected && after_zero == expected && after_one == 0 &&
                        next_pulse == expected;
    }
    run.note_other();

    // summaries
    for (Comparison *comparison : {&run.answers_, &run.read_write_, &run.zero_, &run.unmapped_, &run.overrun_,
                                   &run.status_, &run.walls_, &run.track_, &run.active_read_, &run.program_})
        comparison->summary();
    std::printf("  %llu strobes into the probe chains\n", static_cast<unsigned long long>(run.ports().chain_strobes()));
    run.progress(full ? "end of the full form" : "end of the short form");

    check(run.answers_.clean(), "register_map: every access to offsets 0x00 to 0x7F of every probe is answered with status 0");
    check(run.read_write_.clean(),
          "register_map: every read/write register of every probe reads its reset value and each pattern written");
    check(run.zero_.clean(), "register_map: every offset with no register reads 0 and ignores writes");
    check(run.unmapped_.clean() && unmapped_after - unmapped_before == unmapped_accesses && (errors & 2) &&
              !(errors_cleared & 2),
          "register_map: offsets 0x80 to 0xFF answer status 2 and zero data, and each access is counted in UNMAPPED");
    check(run.program_.clean(), "register_map: every burst program word of every probe reads back the patterns written");
    check(run.active_read_.clean(),
          "register_map: the active values and TX_ENABLE_ACTIVE read the reset settings, and after the load the mode written");
    check(run.status_.clean(),
          "register_map: STATUS reads the status word of the last complete pulse, with the settings change after the load");
    check(run.walls_.clean(), "register_map: ACTIVE_WALLS reads the working walls of the last boundary");
    check(run.track_.clean() && run.ports().track_reports() > 0,
          "register_map: TRACK_PROXIMAL and TRACK_DISTAL read the last tracker report of the probe");
    check(generation == run.generation_word(), "register_map: GENERATION counts the load of every probe");
    check(overrun_right && overrunning == 4 && run.overrun_.clean(),
          "register_map: GATE_OVERRUN is set exactly for the probes whose gates do not fit, ignores a 0, clears on a 1 "
          "and is set again by the next pulse");
    check(run.every_probe_after_neighbour(),
          "register_map: every probe is accessed right after another probe of its chain");
    check(bench.host().errors().empty() && bench.stray_words() == 0,
          "register_map: the FIFO chip model saw no protocol error and every word belongs to a response");
    for (const std::string &error : bench.host().errors())
        std::printf("    %s\n", error.c_str());
}

}  // namespace flowtb
