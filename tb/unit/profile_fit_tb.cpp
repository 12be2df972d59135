// Profile fit co-simulation against the model

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vprofile_fit.h"
#include "profile_fit.h"
#include "verilated.h"

using namespace flowmon;

namespace {

struct Word {
    int slot;
    uint32_t interval;
    uint32_t power;
    int count;
    int16_t freq;
    uint8_t flags;
};

struct Expected {
    ProfileResult result;
    uint64_t posted;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : random_(seed) {
        top_.clk = 0;
        top_.rst = 1;
        reset_mirror();
        for (int p = 0; p < kProfileProbes; ++p) {
            ftw_[p] = 357913941;  // 5.33 MHz
            decimation_[p] = 32;
        }
        pri_ = 5120;
        apply_mode();
        for (int i = 0; i < 4; ++i) tick();
        top_.rst = 0;
        tick();
    }

    ~Bench() { top_.final(); }

    int failures() const { return failures_; }
    uint64_t cycles() const { return cycles_; }
    int results_checked() const { return results_checked_; }
    int flag_count(int bit) const { return flag_counts_[bit]; }
    int saturated() const { return saturated_; }
    uint64_t last_latency() const { return last_latency_; }
    const ProfileResult &last(int probe) const { return last_[probe]; }

    std::mt19937 &random() { return random_; }

    // Drive one clock cycle and watch the outputs
    void tick() {
        top_.clk = 0;
        top_.eval();
        top_.clk = 1;
        top_.eval();
        ++cycles_;
        top_.interval_start = 0;
        top_.echo_valid = 0;
        top_.est_valid = 0;
        top_.reg_stb = 0;

        if (top_.result_valid) {
            const int p = top_.result_probe;
            if (pending_[p].empty()) {
                fail("result of probe %d published without a posted job", p);
            } else {
                published_[p].push_back(pending_[p].front());
                last_latency_ = cycles_ - pending_[p].front().posted;
                pending_[p].pop_front();
            }
            ++published_count_;
        }
        if (top_.wall_valid) {
            const int p = top_.wall_probe;
            if (walls_[p].empty()) {
                fail("walls of probe %d published without a found wall job", p);
            } else {
                const WallEntry entry = walls_[p].front();
                walls_[p].pop_front();
                if (top_.wall_interval != entry.interval || top_.wall_proximal != entry.proximal ||
                    top_.wall_distal != entry.distal)
                    fail("probe %d walls interval %u %u..%u, model %u %u..%u", p, top_.wall_interval,
                         top_.wall_proximal, top_.wall_distal, entry.interval, entry.proximal,
                         entry.distal);
            }
        }
    }

    // Hold the unit in reset; everything posted but unpublished is lost
    void reset(int length) {
        top_.rst = 1;
        for (int i = 0; i < length; ++i) tick();
        top_.rst = 0;
        model_.reset();
        reset_mirror();
        for (auto &queue : pending_) queue.clear();
        for (auto &queue : walls_) queue.clear();
        for (auto &queue : published_) queue.clear();
        samples_[0].valid = samples_[1].valid = false;
        echo_tracker_ = Tracker{};
        est_tracker_ = Tracker{};
    }

    bool in_reset() const { return top_.rst; }

    // Register bus access, counting cycles to the answer
    uint32_t bus(bool write, uint32_t address, uint32_t data) {
        top_.reg_stb = 1;
        top_.reg_we = write;
        top_.reg_addr = address;
        top_.reg_wdata = data;
        if (write) write_mirror(address, data);
        for (int wait = 0; wait < 16; ++wait) {
            tick();
            if (top_.reg_ack) return top_.reg_rdata;
        }
        fail("no answer from address 0x%05x", address);
        return 0;
    }

    void write_setting(int probe, int offset, uint32_t value) {
        bus(true, 0x01000 + 0x100 * probe + offset, value);
    }

    uint32_t read_setting(int probe, int offset) { return bus(false, 0x01000 + 0x100 * probe + offset, 0); }

    // Read back every setting of every probe, with the reserved offsets
    void check_settings() {
        for (int p = 0; p < kProfileProbes; ++p) {
            const ProfileSettings &s = shadow_[p];
            const uint32_t expected[8] = {s.angle, s.window, s.first_gate | (s.last_gate << 8), s.min_gap,
                                          s.weight_shift, s.power_floor, s.min_gates, 0};
            for (int offset = 0; offset < 8; ++offset) {
                const uint32_t value = read_setting(p, 0x50 + offset);
                if (value != expected[offset])
                    fail("probe %d setting 0x%02x reads 0x%08x, written 0x%08x", p, 0x50 + offset, value,
                         expected[offset]);
            }
        }
    }

    // Interval boundary with optional mode loads
    void boundary(uint32_t interval, uint8_t mode_load) {
        top_.interval_start = 1;
        top_.mode_load = mode_load;
        top_.pulse_number = interval * 32;
        for (int p = 0; p < kProfileProbes; ++p)
            active_[p] = shadow_[p];
        tick();
        top_.mode_load = 0;

        // the unit samples the mode 72 cycles later, and no reset comes that soon
        Sample &sample = samples_[interval & 1];
        sample.valid = true;
        sample.interval = interval;
        for (int p = 0; p < kProfileProbes; ++p) sample.mode[p] = mode(p);
    }

    void set_mode(int probe, uint32_t ftw, uint32_t decimation) {
        ftw_[probe] = ftw;
        decimation_[probe] = decimation;
        apply_mode();
    }

    void set_pri(uint32_t pri) {
        pri_ = pri;
        apply_mode();
    }

    // Stream words of both kinds, interleaved with random gaps
    void stream(const std::vector<Word> &echo, const std::vector<Word> &est, int reset_at) {
        size_t e = 0, s = 0;
        int cycle = 0;
        while (e < echo.size() || s < est.size()) {
            if (cycle == reset_at) {
                std::printf("  reset in mid-stream at cycle %d\n", cycle);
                reset(1 + int(random_() % 4));
            }
            if (e < echo.size() && random_() % 4 != 0) {
                const Word &w = echo[e++];
                top_.echo_valid = 1;
                top_.echo_slot = w.slot;
                top_.echo_interval = w.interval;
                top_.echo_power = w.power;
                top_.echo_count = w.count;
                deliver_echo(w);
            }
            if (s < est.size() && random_() % 3 != 0) {
                const Word &w = est[s++];
                top_.est_valid = 1;
                top_.est_slot = w.slot;
                top_.est_interval = w.interval;
                top_.est_power = w.power;
                top_.est_freq = uint16_t(w.freq);
                top_.est_flags = w.flags;
                deliver_est(w);
            }
            tick();
            ++cycle;
        }
    }

    // Wait until every posted job has published, and long enough for eight wall jobs
    void drain() {
        for (int wait = 0; wait < 400000; ++wait) {
            bool idle = true;
            for (auto &queue : pending_)
                if (!queue.empty()) idle = false;
            if (idle) {
                for (int i = 0; i < 4000; ++i) tick();
                return;
            }
            tick();
        }
        fail("jobs still waiting after 400,000 cycles");
    }

    // Read back the latest block of every probe that published
    void compare_results() {
        for (int p = 0; p < kProfileProbes; ++p) {
            if (published_[p].empty()) continue;
            const ProfileResult &expected = published_[p].back().result;
            const auto words = expected.words();
            for (int w = 0; w < 9; ++w) {
                const uint32_t value = bus(false, 0x21000 + 16 * p + w, 0);
                if (value != words[w])
                    fail("probe %d interval %u word %d: rtl 0x%08x model 0x%08x", p, expected.interval, w,
                         value, words[w]);
            }
            if (bus(false, 0x21000 + 16 * p + 9, 0) != 0) fail("probe %d word 9 not zero", p);
            ++results_checked_;
            for (int bit = 0; bit < 11; ++bit)
                if (expected.flags & (1u << bit)) ++flag_counts_[bit];
            for (int32_t a : {expected.a0, expected.a2, expected.a4})
                if (a == 2147483647 || a == -2147483647) ++saturated_;
            last_[p] = expected;
            published_[p].clear();
        }
    }

    // A probe that has not published since reset reads zero
    void expect_empty(int probe) {
        for (int w = 0; w < 9; ++w)
            if (bus(false, 0x21000 + 16 * probe + w, 0) != 0) fail("probe %d word %d not zero", probe, w);
    }

    const ProfileSettings &active(int probe) const { return active_[probe]; }

    void fail(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        if (failures_ < 20) {
            va_list args;
            va_start(args, format);
            std::fprintf(stderr, "FAIL cycle %llu: ", (unsigned long long)cycles_);
            std::vfprintf(stderr, format, args);
            std::fprintf(stderr, "\n");
            va_end(args);
        }
        ++failures_;
    }

private:
    struct Tracker {
        bool started = false;
        bool ok = false;
        bool spectra = false;
        int expected = 0;
        uint32_t interval = 0;
        EchoBlock echo;
        EstimateBlock est;
    };

    void reset_mirror() {
        for (int p = 0; p < kProfileProbes; ++p) {
            shadow_[p] = ProfileSettings{};
            active_[p] = ProfileSettings{};
        }
    }

    void apply_mode() {
        for (int p = 0; p < kProfileProbes; ++p) {
            top_.active_frequency[p] = ftw_[p];
            const int word = p / 2, shift = 16 * (p % 2);
            top_.active_decimation[word] =
                (top_.active_decimation[word] & ~(0xFFFFu << shift)) | ((decimation_[p] & 0xFFFFu) << shift);
        }
        top_.pulse_interval = pri_;
    }

    ProbeMode mode(int probe) const {
        ProbeMode m;
        m.ftw = ftw_[probe];
        m.pri = pri_;
        m.decimation = decimation_[probe];
        return m;
    }

    // Mode of the interval of a fit, as sampled after its boundary
    ProbeMode mode_of(int probe, uint32_t interval, bool *sampled) const {
        const Sample &sample = samples_[interval & 1];
        *sampled = sample.valid && sample.interval == interval;
        return *sampled ? sample.mode[probe] : mode(probe);
    }

    void write_mirror(uint32_t address, uint32_t data) {
        if ((address >> 11) != 2 || ((address >> 4) & 15) != 5) return;
        ProfileSettings &s = shadow_[(address >> 8) & 7];
        switch (address & 15) {
        case 0: s.angle = data & 0x7FF; break;
        case 1: s.window = data & 15; break;
        case 2:
            s.first_gate = data & 63;
            s.last_gate = (data >> 8) & 63;
            break;
        case 3: s.min_gap = data & 63; break;
        case 4: s.weight_shift = data & 31; break;
        case 5: s.power_floor = data; break;
        case 6: s.min_gates = data & 63; break;
        default: break;
        }
    }

    void deliver_echo(const Word &w) {
        if (top_.rst) return;
        Tracker &t = echo_tracker_;
        const int gate = w.slot & 63;
        const bool word_ok = w.count != 0;
        const bool continues = t.started && t.ok && w.slot == t.expected && w.interval == t.interval;
        t.expected = (w.slot + 1) & 511;
        if (gate == 0) {
            t.started = true;
            t.ok = word_ok;
            t.interval = w.interval;
        } else {
            t.ok = continues && word_ok;
        }
        t.echo.power[gate] = w.power;
        t.echo.count[gate] = uint8_t(w.count);
        if (gate == 63) {
            t.started = false;
            EchoBlock block = t.echo;
            block.interval = w.interval;
            block.complete = continues && word_ok;
            const int probe = w.slot >> 6;
            const WallEntry entry = model_.locate_walls(probe, block, active_[probe]);
            if (entry.found) walls_[probe].push_back(entry);
        }
    }

    void deliver_est(const Word &w) {
        if (top_.rst) return;
        Tracker &t = est_tracker_;
        const int gate = w.slot & 63;
        const bool continues = t.started && t.ok && w.slot == t.expected && w.interval == t.interval;
        const bool spectra = gate == 0 ? (w.flags & 1) : (t.spectra && (w.flags & 1));
        t.expected = (w.slot + 1) & 511;
        if (gate == 0) {
            t.started = true;
            t.ok = true;
            t.interval = w.interval;
            t.est.flags.fill(0);
        } else {
            t.ok = continues;
        }
        t.spectra = spectra;
        t.est.power[gate] = w.power;
        t.est.freq[gate] = w.freq;
        t.est.flags[gate] = w.flags;
        if (gate == 63) {
            t.started = false;
            EstimateBlock block = t.est;
            block.interval = w.interval;
            block.complete = continues;
            const int probe = w.slot >> 6;
            bool sampled = false;
            const ProbeMode mode = mode_of(probe, block.interval, &sampled);
            const ProfileResult result = model_.fit(probe, block, active_[probe], mode, active_[probe], sampled);
            pending_[probe].push_back({result, cycles_});

            // the unit gathers the mode change reason afresh after a post
            t.est.flags.fill(0);
        }
    }

    Vprofile_fit top_;
    std::mt19937 random_;
    ProfileFit model_;
    ProfileSettings shadow_[kProfileProbes];
    ProfileSettings active_[kProfileProbes];
    uint32_t ftw_[kProfileProbes];
    uint32_t decimation_[kProfileProbes];
    uint32_t pri_ = 5120;
    struct Sample {
        bool valid = false;
        uint32_t interval = 0;
        ProbeMode mode[kProfileProbes];
    };

    Tracker echo_tracker_;
    Tracker est_tracker_;
    Sample samples_[2];
    std::deque<Expected> pending_[kProfileProbes];
    std::deque<Expected> published_[kProfileProbes];
    std::deque<WallEntry> walls_[kProfileProbes];
    uint64_t cycles_ = 0;
    int published_count_ = 0;
    int results_checked_ = 0;
    int flag_counts_[11] = {};
    int saturated_ = 0;
    uint64_t last_latency_ = 0;
    ProfileResult last_[kProfileProbes];
    int failures_ = 0;
};

// Echo power with two parabolic peaks over a noisy floor
std::vector<Word> echo_block(std::mt19937 &random, int probe, uint32_t interval, double proximal, double distal,
                             bool flat, bool noisy) {
    std::vector<Word> words;
    for (int g = 0; g < kProfileGates; ++g) {
        double value = 20000 + (noisy ? double(random() % 40000) : double(random() % 200));
        if (flat) value = probe % 2 ? 20000 : 20000 + 100 * g;
        if (!flat) {
            for (double centre : {proximal, distal}) {
                const double x = (g - centre) / 2.0;
                if (x > -1 && x < 1) value += (centre == proximal ? 3e6 : 2e6) * (1 - x * x);
            }
        }
        words.push_back({probe * 64 + g, interval, uint32_t(value), 32, 0, 0});
    }
    return words;
}

// Estimator words of a parabolic profile with random weights and noise. An
// invalid block is flagged, or has the mode change reason in some of its
// words, and either kind has a random frequency select.
std::vector<Word> est_block(std::mt19937 &random, int probe, uint32_t interval, double proximal, double distal,
                            double peak_bins, bool valid) {
    std::vector<Word> words;
    const uint8_t select = random() % 2 ? 0x40 : 0x00;
    const bool changed = !valid && random() % 2;
    const double centre = (proximal + distal) / 2, half = (distal - proximal) / 2;
    for (int g = 0; g < kProfileGates; ++g) {
        const double r = (g - centre) / half;
        double bins = r > -1 && r < 1 ? peak_bins * (1 - r * r) : 0;
        bins += (int(random() % 200) - 100) / 100.0;
        const uint32_t power = r > -1 && r < 1 ? 100000 + random() % 900000 : random() % 1000;
        int freq = int(bins * 256);
        freq = freq > 32767 ? 32767 : freq < -32768 ? -32768 : freq;
        const uint8_t flags = uint8_t((valid ? 1 : changed && (g == 37 || random() % 8 == 0) ? 4 : 2) | select);
        words.push_back({probe * 64 + g, interval, valid ? power : 0, 0, int16_t(freq), flags});
    }
    return words;
}

// Words with no structure at all
std::vector<Word> noise_block(std::mt19937 &random, int probe, uint32_t interval) {
    std::vector<Word> words;
    const bool flagged = random() % 2;
    for (int g = 0; g < kProfileGates; ++g)
        words.push_back({probe * 64 + g, interval, uint32_t(random()), int(random() % 33),
                         int16_t(random()), uint8_t(flagged ? random() % 8 != 0 : 1)});
    return words;
}

void random_settings(Bench &bench, int probe) {
    std::mt19937 &random = bench.random();
    const uint32_t angles[] = {480, 720, 960, 1200, 100, 2047};
    const uint32_t angle = random() % 3 == 0 ? angles[random() % 6] : 480 + random() % 721;
    bench.write_setting(probe, 0x50, angle);
    bench.write_setting(probe, 0x51, random() % 16);
    const uint32_t first = random() % 4 == 0 ? random() % 20 : 0;
    const uint32_t last = random() % 4 == 0 ? 40 + random() % 24 : 63;
    bench.write_setting(probe, 0x52, first | (last << 8));
    bench.write_setting(probe, 0x53, random() % 4 == 0 ? random() % 12 : 4);
    bench.write_setting(probe, 0x54, random() % 4 == 0 ? 31 : 8 + random() % 12);
    bench.write_setting(probe, 0x55, random() % 4 == 0 ? random() % 300000 : 1);
    bench.write_setting(probe, 0x56, random() % 5 == 0 ? random() % 20 : 6);
}

void random_mode(Bench &bench, int probe) {
    std::mt19937 &random = bench.random();
    const uint32_t ftws[] = {67108864, 1342177280, 357913941, 134217728, 0xFFFFFFFF, 0};
    const uint32_t decimations[] = {1, 8, 16, 32, 64, 1023, 1024, 65535};
    const uint32_t ftw = random() % 3 == 0 ? ftws[random() % 6] : 67108864 + random() % 1275068416;
    bench.set_mode(probe, ftw, random() % 2 ? decimations[random() % 8] : 8 + random() % 56);
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;
    const int rounds = argc > 2 ? std::atoi(argv[2]) : 120;
    Bench bench(seed);
    std::mt19937 &random = bench.random();
    std::printf("profile_fit co-simulation, seed %u, %d rounds\n", seed, rounds);

    // settings read back, in the first cycle after reset
    std::printf("register defaults and read-back\n");
    if (bench.read_setting(3, 0x50) != 960) bench.fail("angle default");
    if (bench.read_setting(3, 0x55) != 1) bench.fail("power floor default");
    bench.write_setting(3, 0x52, 0x3F05);
    if (bench.read_setting(3, 0x52) != 0x3F05) bench.fail("search limits read-back");
    if (bench.read_setting(3, 0x57) != 0) bench.fail("reserved register not zero");
    const uint32_t implemented[8] = {0x7FF, 0xF, 0x3F3F, 0x3F, 0x1F, 0xFFFFFFFF, 0x3F, 0};
    for (int offset = 0; offset < 8; ++offset) {
        bench.write_setting(5, 0x50 + offset, 0xFFFFFFFF);
        const uint32_t value = bench.read_setting(5, 0x50 + offset);
        if (value != implemented[offset])
            bench.fail("setting 0x%02x written with ones reads 0x%08x", 0x50 + offset, value);
    }
    bench.expect_empty(0);
    bench.reset(2);
    if (bench.read_setting(3, 0x52) != 0x3F00) bench.fail("search limits after reset");

    uint32_t interval = 100;
    double proximal[kProfileProbes], distal[kProfileProbes];
    for (int p = 0; p < kProfileProbes; ++p) {
        proximal[p] = 10 + p;
        distal[p] = 40 + p;
    }

    // Probe 6 runs a valid result in round 14, spectra with the mode change
    // reason in round 15, a result without walls in round 16 and a valid one in
    // round 17, which must restart the flow average.
    const int kChangeProbe = 6;
    auto in_change_case = [](int round, int p) { return p == kChangeProbe && round >= 13 && round <= 17; };
    uint32_t change_flags[4] = {};

    for (int round = 0; round < rounds; ++round) {
        const bool directed = round < 16;
        const char *kind = "random";

        // settings for the next interval, loaded at its boundary
        if (round == 11) {
            for (int p = 0; p < kProfileProbes; ++p) bench.write_setting(p, 0x56, 3);
        } else if ((round % 3 == 0 || directed) && round != 12) {
            for (int p = 0; p < kProfileProbes; ++p)
                if (random() % 2 && !in_change_case(round, p)) random_settings(bench, p);
        }
        if (round == 13) {
            bench.write_setting(kChangeProbe, 0x50, 960);
            bench.write_setting(kChangeProbe, 0x52, 0x3F00);
            bench.write_setting(kChangeProbe, 0x53, 4);
            bench.write_setting(kChangeProbe, 0x54, 12);
            bench.write_setting(kChangeProbe, 0x55, 1);
            bench.write_setting(kChangeProbe, 0x56, 6);
        }
        if (round % 5 == 0) {
            for (int p = 0; p < kProfileProbes; ++p)
                if (random() % 3 == 0 && !in_change_case(round, p)) random_mode(bench, p);
            const uint32_t pris[] = {5120, 65535, 6400, 0};
            bench.set_pri(random() % 4 ? 5120 + random() % 20000 : pris[random() % 4]);
        }
        uint8_t mode_load = random() % 6 == 0 ? uint8_t(random()) : 0;
        uint32_t step = random() % 10 == 0 ? 2 : 1;
        if (round >= 13 && round <= 17) {
            mode_load &= uint8_t(~(1u << kChangeProbe));
            step = 1;
        }
        interval += step;
        bench.boundary(interval, mode_load);

        // echo blocks of this interval and estimator blocks of the previous one
        std::vector<Word> echo, est;
        int reset_at = -1;
        for (int p = 0; p < kProfileProbes; ++p) {
            const double last_proximal = proximal[p], last_distal = distal[p];
            const double width = 3 + random() % 56 + (random() % 256) / 256.0;
            proximal[p] = 1.5 + (random() % 1000) / 1000.0 * (61 - width);
            distal[p] = proximal[p] + width;
            if (round == 3) {
                kind = "walls at the ends";
                proximal[p] = 1.2;
                distal[p] = 62.4;
            }
            if (round == 4) {
                kind = "walls close together";
                proximal[p] = 20.3;
                distal[p] = 24.1 + 0.2 * p;
            }
            if (round == 11) {
                kind = "three gates between the walls";
                proximal[p] = 20;
                distal[p] = 23.98 - 0.004 * p;
            }
            bool flat = round == 5 || random() % 12 == 0;
            if (round == 5) kind = "no walls";
            bool noisy = random() % 5 == 0;
            bool noise = random() % 15 == 0;
            if (in_change_case(round, p)) {
                flat = round == 15;
                noisy = false;
                noise = false;
            }
            std::vector<Word> block;
            if (round == 6 && p % 2) {
                kind = "no echo block";
            } else {
                block = noise ? noise_block(random, p, interval)
                              : echo_block(random, p, interval, proximal[p], distal[p], flat, noisy);
                if (round == 7 && p == 2) {
                    kind = "incomplete blocks";
                    block.erase(block.begin() + 30);
                }
            }
            echo.insert(echo.end(), block.begin(), block.end());

            if (round == 0) continue;
            bool valid = round != 8 && random() % 10 != 0;
            if (round == 8) kind = "invalid spectra";
            double peak = 5 + (random() % 5000) / 100.0;
            if (round == 9) {
                kind = "extreme velocities";
                peak = p % 2 ? 63.9 : -63.9;
            }
            noise = random() % 15 == 0;
            if (in_change_case(round, p)) {
                valid = true;
                noise = false;
                peak = 20;
            }
            std::vector<Word> fit = noise ? noise_block(random, p, interval - step)
                                          : est_block(random, p, interval - step, last_proximal, last_distal, peak, valid);
            if (in_change_case(round, p) && round >= 14) {
                kind = "restart after spectra with the mode change reason";
                for (Word &w : fit) w.flags = round == 15 ? 0x44 : 0x41;
            }
            if (round == 7 && p == 5) fit.erase(fit.begin() + 17);
            if (round == 13) {
                kind = "weights in the middle of the lumen only";
                const double centre = (last_proximal + last_distal) / 2, half = (last_distal - last_proximal) / 2;
                for (Word &w : fit)
                    if (std::fabs((w.slot & 63) - centre) > (p < 4 ? 0.5 : 0.7) * half) w.power = 0;
            }
            if (round == 12) {
                kind = "near-singular fits";
                for (Word &w : fit) {
                    const int gate = w.slot & 63;
                    w.freq = int16_t(p < 4 ? int(random()) : gate % 4 == 1 ? 32767 : gate % 4 == 3 ? -32768 : 0);
                    w.flags = 1;
                    w.power = 100000 + random() % 900000;
                }
            }
            est.insert(est.end(), fit.begin(), fit.end());
        }
        if (round == 10 || (!directed && random() % 12 == 0)) {
            kind = round == 10 ? "reset in mid-stream" : kind;
            reset_at = 100 + int(random() % (echo.size() + est.size()));
        }

        std::printf("round %3d interval %u: %s\n", round, interval, kind);
        bench.check_settings();
        if (step == 1) {
            bench.stream(echo, est, reset_at);
        } else {
            // the echo of this interval replaces the walls of the one two back, so keep the order fixed
            bench.stream({}, est, reset_at);
            bench.drain();
            bench.stream(echo, {}, -1);
        }
        bench.drain();
        bench.compare_results();
        if (round >= 14 && round <= 17) change_flags[round - 14] = bench.last(kChangeProbe).flags;
        if (bench.failures()) break;
    }

    // check the restart and the select of the directed case
    std::printf("restart after spectra with the mode change reason: flags 0x%08x 0x%08x 0x%08x 0x%08x\n",
                change_flags[0], change_flags[1], change_flags[2], change_flags[3]);
    if (!(change_flags[0] & kFlagValid) || (change_flags[0] & kFlagSelect) != kFlagSelect)
        bench.fail("the setup result of probe %d is not valid with select 1", kChangeProbe);
    if ((change_flags[1] & (kFlagSpectraInvalid | kFlagHold | kFlagSelect)) !=
        (kFlagSpectraInvalid | kFlagHold | kFlagSelect))
        bench.fail("the result with the mode change reason is not held with select 1");
    if ((change_flags[2] & (kFlagWallsMissing | kFlagHold | kFlagRestart)) != (kFlagWallsMissing | kFlagHold))
        bench.fail("the result without walls is not held");
    if ((change_flags[3] & (kFlagValid | kFlagRestart | kFlagSelect)) != (kFlagValid | kFlagRestart | kFlagSelect))
        bench.fail("the first valid result after the held one did not restart the flow average");

    // a read of word 0 holds the block until the read of its last word
    std::printf("block read across a new result\n");
    {
        bench.write_setting(0, 0x52, 0x3F00);
        bench.write_setting(0, 0x53, 4);
        bench.write_setting(0, 0x55, 1);
        bench.write_setting(0, 0x56, 6);
        bench.set_mode(0, 357913941, 32);
        bench.set_pri(5120);
        interval += 1;
        bench.boundary(interval, 0);
        bench.stream(echo_block(random, 0, interval, 12.3, 44.6, false, false), {}, -1);
        bench.drain();
        bench.stream({}, est_block(random, 0, interval, 12.3, 44.6, 30, true), -1);
        bench.drain();
        bench.compare_results();
        const ProfileResult before = bench.last(0);
        if (!(before.flags & kFlagValid)) bench.fail("setup block not valid (flags 0x%08x)", before.flags);
        if (bench.bus(false, 0x21000, 0) != interval) bench.fail("word 0 before the update");
        bench.stream({}, est_block(random, 0, interval, 12.3, 44.6, 10, true), -1);
        bench.drain();
        const auto words = before.words();
        for (int w = 1; w < 9; ++w) {
            const uint32_t value = bench.bus(false, 0x21000 + w, 0);
            if (value != words[w]) bench.fail("word %d after the update: rtl 0x%08x, held 0x%08x", w, value, words[w]);
        }
        bench.compare_results();
        if (bench.last(0).a0 == before.a0) bench.fail("the update did not change the block");
    }

    // time a fit job over the widest lumen
    std::printf("fit job length\n");
    {
        bench.write_setting(1, 0x52, 0x3F00);
        bench.write_setting(1, 0x53, 4);
        bench.write_setting(1, 0x54, 12);
        bench.write_setting(1, 0x55, 1);
        bench.write_setting(1, 0x56, 6);
        bench.set_mode(1, 357913941, 32);
        interval += 1;
        bench.boundary(interval, 0);
        bench.stream(echo_block(random, 1, interval, 1.2, 62.4, false, false), {}, -1);
        bench.drain();
        bench.stream({}, est_block(random, 1, interval, 1.2, 62.4, 30, true), -1);
        bench.drain();
        bench.compare_results();
        std::printf("  %d gates fitted in %llu cycles from the last estimator word\n",
                    int(bench.last(1).flags >> 16), (unsigned long long)bench.last_latency());
        if (bench.last_latency() > 6000) bench.fail("fit job longer than 6,000 cycles");
        if ((bench.last(1).flags >> 16) < 60) bench.fail("too few gates in the widest lumen");
    }

    // a reset clears the published blocks
    std::printf("reset clears the published blocks\n");
    bench.reset(3);
    for (int p = 0; p < kProfileProbes; ++p) bench.expect_empty(p);

    std::printf("%d result blocks compared word by word over %llu cycles\n", bench.results_checked(),
                (unsigned long long)bench.cycles());
    const char *names[11] = {"valid", "hold", "restart", "walls valid", "echo invalid", "walls not found",
                             "spectra invalid", "estimates incomplete", "fit failed", "frequency select",
                             "no mode sample"};
    for (int bit = 0; bit < 11; ++bit) {
        std::printf("  %-21s %d\n", names[bit], bench.flag_count(bit));
        if (bench.flag_count(bit) == 0) bench.fail("no result with flag '%s'", names[bit]);
    }
    std::printf("  saturated coefficients %d\n", bench.saturated());
    if (bench.results_checked() < rounds * 4) bench.fail("too few results compared (%d)", bench.results_checked());
    if (bench.failures()) {
        std::printf("profile_fit co-simulation: %d failure(s)\n", bench.failures());
        return 1;
    }
    std::printf("profile_fit co-simulation: passed\n");
    return 0;
}
