// ADC receive path co-simulation

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vadc_receiver_tb_top.h"
#include "Vadc_receiver_tb_top___024root.h"
#include "adc_gearbox.h"
#include "adc_lane_model.h"

using namespace flowmon;

namespace {

constexpr double kSamplePeriod = 15625.0;
constexpr uint32_t kBase[2] = {0x100, 0x140};
constexpr uint32_t kStatus = 0x00, kControl = 0x01, kSlipCount = 0x02, kFrameLossCount = 0x03,
                   kTrainingCount = 0x04, kFrameErrorCount = 0x05, kFill = 0x06, kDelay = 0x10;
constexpr int kRun = 3;
constexpr long kPulseCycles = 5120;

// Lane delay figures. The tap step is the DELAYF model's.
constexpr double kTapPs = 25.0;
constexpr int kTaps = 128;
constexpr int kMinimumWindow = 16;

// Word offsets searched for the sample index of a probe word during training
constexpr int kFirstLag = 10, kLastLag = 30;

int failures = 0;
std::map<std::string, int> failure_count;

// Print the first few failures of each kind, count them all
void expect(bool ok, const char *what, long a = 0, long b = 0) {
    if (!ok) {
        ++failures;
        if (++failure_count[what] <= 5)
            std::printf("  FAIL %s (%ld, %ld)\n", what, a, b);
        std::fflush(stdout);
    }
}

uint16_t channel_sample(int channel, int64_t index) {
    switch (channel) {
    case 0: return uint16_t(index & 0x3fff);
    case 1: return uint16_t((index * 37 + 5) & 0x3fff);
    case 2: return uint16_t(~index & 0x3fff);
    default: return uint16_t((index * 1013 + 77) & 0x3fff);
    }
}

struct Side {
    const char *name;
    int number;
    std::unique_ptr<AdcLaneModel> lanes;
    AdcAligner model;

    // RTL signals
    CData *clk_adc, *target, *retrain, *rst, *slot_valid, *slip, *write_bin, *sum, *state;
    CData *training_count, *rst_cross_sample, *slot_marker, *level_0, *fill_slip, *reference;
    QData *capture_bits, *slot_data;

    // values just before a clk_adc edge
    AdcCapture capture;
    int target_before = 3;
    bool retrain_before = false, rst_before = true, clk_before = false;

    // gearbox comparison
    long model_slots = 0, mismatches = 0;

    // fill check comparison, fed with the level registered one cycle earlier
    AdcFillCheck fill_model;
    int previous_state = 0;
    int previous_level = 0;
    long fill_cycles = 0, fill_mismatches = 0;

    // write edges, for placing a marginal edge
    bool record_writes = false;
    std::vector<double> write_edges;
    uint8_t last_write_bin = 0;

    // probe word scoreboard
    bool previous_clean = false;
    long previous_index = -1;
    long clean_words = 0, flagged_words = 0, silent_shifts = 0, damaged_words = 0, slips = 0;
    long current_index = -1;  // index of the clean word this cycle, -1 if none
    long first_clean_cycle = -1;
    std::map<long, long> latency;
    int last_sum = -1;
    long sum_changes = 0;

    // lane training, while the data is not in use and damaged words are no
    // failure: matching lane words of clean probe words, per lag
    bool training = false;
    bool observing = false;
    long observed_words = 0;
    long lane_matches[kLastLag + 1][8] = {};
    int trained_tap[9] = {};
};

struct Bench {
    VerilatedContext context;
    std::unique_ptr<Vadc_receiver_tb_top> top;
    Side side[2];
    double now = 0.0;
    long edge_index = 1;
    double next_clock = kSamplePeriod / 2.0;
    bool clock_level = false;
    double jitter_ps = 0.0;
    std::mt19937 random{2026};
    long cycle = 0;
    long paired_words = 0;

    Bench() {
        context.timeunit(-12);
        context.timeprecision(-12);
        top.reset(new Vadc_receiver_tb_top(&context));
        auto *r = top->rootp;
        side[0].name = "left";
        side[0].number = 0;
        side[0].clk_adc = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__clk_adc;
        side[0].target = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__target_offset;
        side[0].retrain = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__retrain_request;
        side[0].rst = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__rst;
        side[0].slot_valid = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__slot_valid;
        side[0].slip = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__slip;
        side[0].write_bin = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__write_bin;
        side[0].sum = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__sum;
        side[0].state = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__state;
        side[0].training_count = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__training_count;
        side[0].rst_cross_sample = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__rst_cross_sample;
        side[0].slot_marker = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__slot_marker;
        side[0].level_0 = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__level_0;
        side[0].fill_slip = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__fill_slip;
        side[0].reference = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__fifo__DOT__reference;
        side[0].capture_bits = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__capture_bits;
        side[0].slot_data = &r->adc_receiver_tb_top__DOT__left__DOT__core__DOT__aligner__DOT__slot_data;

        side[1].name = "right";
        side[1].number = 1;
        side[1].clk_adc = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__clk_adc;
        side[1].target = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__target_offset;
        side[1].retrain = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__retrain_request;
        side[1].rst = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__rst;
        side[1].slot_valid = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__slot_valid;
        side[1].slip = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__slip;
        side[1].write_bin = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__write_bin;
        side[1].sum = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__sum;
        side[1].state = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__state;
        side[1].training_count = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__training_count;
        side[1].rst_cross_sample = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__rst_cross_sample;
        side[1].slot_marker = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__slot_marker;
        side[1].level_0 = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__level_0;
        side[1].fill_slip = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__fill_slip;
        side[1].reference = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__fifo__DOT__reference;
        side[1].capture_bits = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__capture_bits;
        side[1].slot_data = &r->adc_receiver_tb_top__DOT__right__DOT__core__DOT__aligner__DOT__slot_data;

        // The right ADC sits 2.9 ns later on the board. Every lane leads the
        // bit clock by its own skew, which puts the middle of its eye at a
        // tap between 18 and 110 (1 tap per 25 ps), and every data edge
        // jitters by up to 250 ps either way.
        AdcLaneModel::Config left_config;
        AdcLaneModel::Config right_config;
        right_config.output_delay_ps = 5900.0;
        const double left_skew[9] = {-750, -1125, -1300, -1500, -1650, -1875, -2125, -2375, -1500};
        const double right_skew[9] = {-450, -625, -1000, -1200, -1375, -1750, -2250, -2750, -1000};
        for (int l = 0; l < 9; ++l) {
            left_config.lane_skew_ps[l] = left_skew[l];
            right_config.lane_skew_ps[l] = right_skew[l];
        }
        left_config.jitter_ps = 250.0;
        right_config.jitter_ps = 250.0;
        left_config.jitter_seed = 11;
        right_config.jitter_seed = 12;
        side[0].lanes.reset(new AdcLaneModel(left_config, channel_sample));
        side[1].lanes.reset(new AdcLaneModel(right_config, channel_sample));

        top->left_reset = 1;
        top->right_reset = 1;
        top->sample_reset = 1;
        top->eval();
    }

    uint64_t word(int s) const { return s == 0 ? top->left_word : top->right_word; }
    bool started(int s) const { return s == 0 ? top->left_started : top->right_started; }
    int phase(int s) const { return s == 0 ? top->left_phase : top->right_phase; }
    bool slip_event(int s) const { return s == 0 ? top->left_slip : top->right_slip; }

    void apply_pins(int s) {
        const AdcPins &p = side[s].lanes->pins();
        if (s == 0) {
            top->left_bit_clk = p.bit_clock;
            top->left_frame = p.frame;
            top->left_lane = p.lanes;
        } else {
            top->right_bit_clk = p.bit_clock;
            top->right_frame = p.frame;
            top->right_lane = p.lanes;
        }
    }

    void side_event(int s, double t) {
        Side &d = side[s];

        // evaluate only when a pin changes, since most data edges repeat a level
        const AdcPins before = d.lanes->pins();
        d.lanes->advance(t);
        const AdcPins &after = d.lanes->pins();
        if (after.bit_clock == before.bit_clock && after.frame == before.frame && after.lanes == before.lanes)
            return;

        for (int l = 0; l < kAdcLanes; ++l)
            d.capture.nibble[l] = uint8_t((*d.capture_bits >> (4 * l)) & 0xf);
        d.target_before = *d.target;
        d.retrain_before = *d.retrain;
        d.rst_before = *d.rst;
        d.clk_before = *d.clk_adc;

        apply_pins(s);
        top->eval();

        if (!d.clk_before && *d.clk_adc) {
            const AdcAlignerOutput out =
                d.model.clock(d.capture, d.target_before, d.retrain_before, d.rst_before);
            const bool valid = *d.slot_valid;
            const bool ok = valid == out.slot_valid && bool(*d.slip) == out.slip &&
                            (!valid || (*d.slot_data == out.slot.packed() && bool(*d.slot_marker) == out.marker));
            if (valid)
                ++d.model_slots;
            if (!ok) {
                if (d.mismatches < 5)
                    std::printf("  FAIL %s gearbox: rtl valid %d data %014llx marker %d slip %d, "
                                "model valid %d data %014llx marker %d slip %d\n",
                                d.name, valid, (unsigned long long)*d.slot_data, *d.slot_marker, *d.slip,
                                out.slot_valid, (unsigned long long)out.slot.packed(), out.marker, out.slip);
                ++d.mismatches;
                ++failures;
            }
            if (d.record_writes && *d.write_bin != d.last_write_bin)
                d.write_edges.push_back(t);
            d.last_write_bin = *d.write_bin;
        }
    }

    // Decode a probe word group and check it
    void score(int s) {
        Side &d = side[s];
        d.current_index = -1;
        if (slip_event(s))
            ++d.slips;
        const uint64_t w = word(s);
        if (!started(s)) {
            expect(w == 0x8000800080008000ull, "idle probe words", s);
            d.previous_clean = false;
            return;
        }
        const int flags = int((w >> 14) & 3);
        for (int c = 1; c < 4; ++c)
            expect(int((w >> (16 * c + 14)) & 3) == flags, "flags equal on every channel", s, c);
        const bool slip_flag = flags & 2;
        const bool frame_error = flags & 1;
        // a flagged word promises nothing about its sample
        if (frame_error || slip_flag) {
            ++d.flagged_words;
            d.previous_clean = false;
            return;
        }
        if (d.training) {
            observe_lanes(d, w);
            d.previous_clean = false;
            return;
        }

        // index nearest to the word on the pins with the channel 0 value
        const long low = long(w & 0x3fff);
        const long here = long(d.lanes->current_word());
        long index = here - ((here - low) & 0x3fff);
        if (here - index > 0x2000)
            index += 0x4000;
        bool consistent = true;
        for (int c = 0; c < 4; ++c)
            consistent = consistent && ((w >> (16 * c)) & 0x3fff) == channel_sample(c, index);
        if (!consistent) {
            ++d.damaged_words;
            if (d.damaged_words < 5)
                std::printf("  FAIL %s damaged word without a flag at cycle %ld: %016llx\n", d.name,
                            cycle, (unsigned long long)w);
            ++failures;
            d.previous_clean = false;
            return;
        }
        if (d.previous_clean && index != d.previous_index + 1) {
            ++d.silent_shifts;
            if (d.silent_shifts < 5)
                std::printf("  FAIL %s silent shift at cycle %ld: sample %ld after %ld\n", d.name,
                            cycle, index, d.previous_index);
            ++failures;
        }
        ++d.clean_words;
        if (d.first_clean_cycle < 0)
            d.first_clean_cycle = cycle;
        d.previous_clean = true;
        d.previous_index = index;
        d.current_index = index;
        ++d.latency[cycle - index];

        if (*d.state == kRun) {
            if (d.last_sum >= 0 && *d.sum != d.last_sum)
                ++d.sum_changes;
            d.last_sum = *d.sum;
        } else {
            d.last_sum = -1;
        }
    }

    // Count, for every lag between the pins and the probe word, the lane
    // words that equal the ADC data. Only the right lag matches every word.
    void observe_lanes(Side &d, uint64_t w) {
        if (!d.observing)
            return;
        ++d.observed_words;
        const long here = long(d.lanes->current_word());
        for (int lag = kFirstLag; lag <= kLastLag; ++lag) {
            for (int c = 0; c < 4; ++c) {
                const uint16_t expected = channel_sample(c, here - lag);
                const uint16_t received = uint16_t((w >> (16 * c)) & 0x3fff);
                d.lane_matches[lag][2 * c] += (expected >> 7) == (received >> 7);
                d.lane_matches[lag][2 * c + 1] += (expected & 0x7f) == (received & 0x7f);
            }
        }
    }

    void compare_fill(Side &d) {
        if (*d.state != kRun)
            d.fill_model.fill(d.previous_level);
        if (*d.state == kRun) {
            if (d.previous_state != kRun)
                d.fill_model.start();
            const bool same_reference = !d.fill_model.armed() || d.fill_model.reference() == *d.reference;
            d.fill_model.clock(d.previous_level);
            ++d.fill_cycles;
            if (d.fill_model.sum_slip() != bool(*d.fill_slip) || !same_reference) {
                if (d.fill_mismatches < 5)
                    std::printf("  FAIL %s fill check at cycle %ld: rtl slip %d reference %d, "
                                "model slip %d reference %d (sum %d)\n",
                                d.name, cycle, *d.fill_slip, *d.reference, d.fill_model.sum_slip(),
                                d.fill_model.reference(), d.fill_model.sum());
                ++d.fill_mismatches;
                ++failures;
            }
        }
        d.previous_state = *d.state;
        d.previous_level = *d.level_0;
    }

    void sample_rise() {
        ++cycle;
        score(0);
        score(1);
        compare_fill(side[0]);
        compare_fill(side[1]);
        if (side[0].current_index >= 0 && side[1].current_index >= 0) {
            const long difference = side[0].current_index - side[1].current_index;
            expect(std::labs(difference) <= 1, "both ADCs within one sample", difference, cycle);
            ++paired_words;
        }
    }

    void step() {
        const double left_time = side[0].lanes->next_event_ps();
        const double right_time = side[1].lanes->next_event_ps();
        const double earliest = std::min({next_clock, left_time, right_time});
        const double t = std::max(now, earliest);

        // run the edges that the DELAYF models hold back, which fall on whole ps
        const uint64_t tick = uint64_t(std::ceil(t));
        if (top->eventsPending() && top->nextTimeSlot() < tick) {
            context.time(top->nextTimeSlot());
            top->eval();
            return;
        }
        context.time(tick);

        if (earliest == next_clock) {
            clock_level = !clock_level;
            top->clk_sample = clock_level;
            top->eval();
            if (clock_level)
                sample_rise();
            ++edge_index;
            std::uniform_real_distribution<double> jitter(-jitter_ps, jitter_ps);
            next_clock = edge_index * kSamplePeriod / 2.0 + (jitter_ps > 0 ? jitter(random) : 0.0);
        } else if (earliest == left_time) {
            side_event(0, t);
        } else {
            side_event(1, t);
        }
        now = t;
    }

    void run_cycles(long count) {
        const long end = cycle + count;
        while (cycle < end)
            step();
    }

    void run_us(double microseconds) { run_cycles(long(microseconds * 64.0)); }

    uint32_t access(bool write, uint32_t address, uint32_t data) {
        top->reg_stb = 1;
        top->reg_we = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        run_cycles(1);
        top->reg_stb = 0;
        for (int wait = 0; wait < 4; ++wait) {
            if (top->reg_ack) {
                const uint32_t value = top->reg_rdata;
                run_cycles(1);
                expect(!top->reg_ack, "one answer per strobe", long(address));
                return value;
            }
            run_cycles(1);
        }
        expect(false, "register answer", long(address));
        return 0;
    }

    uint32_t read(int s, uint32_t offset) { return access(false, kBase[s] + offset, 0); }
    void write(int s, uint32_t offset, uint32_t data) { access(true, kBase[s] + offset, data); }

    // Run until the FIFO of a side reads again, at most max_cycles
    long wait_started(int s, long max_cycles) {
        const long begin = cycle;
        while (cycle - begin < max_cycles) {
            run_cycles(1);
            if (started(s) && side[s].previous_clean)
                return cycle - begin;
        }
        return -1;
    }
};

std::string latency_text(const Side &d) {
    std::string text;
    for (const auto &entry : d.latency)
        text += std::to_string(entry.first) + ":" + std::to_string(entry.second) + " ";
    return text;
}

long latency_min(const Side &d) { return d.latency.empty() ? -1 : d.latency.begin()->first; }
long latency_max(const Side &d) { return d.latency.empty() ? -1 : d.latency.rbegin()->first; }

void report(Bench &bench, const char *test) {
    for (Side &d : bench.side)
        std::printf("  %s: %ld clean, %ld flagged, %ld slips, phase %d, %ld slots compared, latency %s\n",
                    d.name, d.clean_words, d.flagged_words, d.slips, bench.phase(d.number), d.model_slots,
                    latency_text(d).c_str());
    std::printf("%s: %s\n", test, failures ? "failures so far" : "ok");
    std::fflush(stdout);
}

long nominal_latency[2] = {0, 0};

// Latency after any restart must stay within one cycle of the first start
void expect_latency(Bench &bench, int s) {
    const Side &d = bench.side[s];
    expect(latency_min(d) >= nominal_latency[s] - 1 && latency_max(d) <= nominal_latency[s] + 1,
           "latency within one cycle of the first start", latency_min(d), latency_max(d));
}

// Run of passing taps
struct Window {
    int first = -1;
    int last = -1;
    int width() const { return first < 0 ? 0 : last - first + 1; }
};

// Take the widest run of passing taps, on a tie the one nearer the middle
Window widest_window(const bool pass[kTaps]) {
    Window best;
    for (int tap = 0; tap < kTaps;) {
        if (!pass[tap]) {
            ++tap;
            continue;
        }
        Window run;
        run.first = tap;
        while (tap < kTaps && pass[tap])
            ++tap;
        run.last = tap - 1;
        const auto distance = [](const Window &w) { return std::abs(w.first + w.last - (kTaps - 1)); };
        if (run.width() > best.width() || (run.width() == best.width() && distance(run) < distance(best)))
            best = run;
    }
    return best;
}

// Sampling point of a lane against the middle of the bit that the frame lane
// samples, in ps, from the lane model's skews and the DELAYF tap step
double eye_offset(const Side &d, int lane, int tap, int frame_tap) {
    const double bit = d.lanes->bit_period_ps();
    const double frame = d.lanes->lane_skew_ps(8) + frame_tap * kTapPs;
    const double slot = std::round(frame / bit) * bit;
    return d.lanes->lane_skew_ps(lane) + tap * kTapPs - slot;
}

double half_eye(const Side &d) { return d.lanes->bit_period_ps() / 2.0 - d.lanes->jitter_ps(); }

// Write one tap target on the lanes of lane_mask of every side in side_mask
void write_taps(Bench &bench, int side_mask, uint16_t lane_mask, int tap) {
    for (int s = 0; s < 2; ++s)
        for (int l = 0; l < 9; ++l)
            if (((side_mask >> s) & 1) && ((lane_mask >> l) & 1))
                bench.write(s, kDelay + uint32_t(l), uint32_t(tap));
}

// Read the slip, frame loss, training and frame error counters
std::array<uint32_t, 4> event_counts(Bench &bench, int s) {
    std::array<uint32_t, 4> counts{};
    for (int k = 0; k < 4; ++k)
        counts[k] = bench.read(s, kSlipCount + uint32_t(k));
    return counts;
}

// Sweep the frame lane through every tap. A tap passes when the frame is
// locked, the FIFO is reading and no counter moves in 1 us. Only registers
// are read, as the host would.
void sweep_frame(Bench &bench, int side_mask, bool pass[2][kTaps]) {
    for (int tap = 0; tap < kTaps; ++tap) {
        write_taps(bench, side_mask, 1u << 8, tap);
        bench.run_us(2.5);
        std::array<uint32_t, 4> before[2];
        for (int s = 0; s < 2; ++s)
            if ((side_mask >> s) & 1)
                before[s] = event_counts(bench, s);
        bench.run_us(1.0);
        for (int s = 0; s < 2; ++s)
            if ((side_mask >> s) & 1)
                pass[s][tap] = event_counts(bench, s) == before[s] && (bench.read(s, kStatus) & 0x5) == 0x5;
        if (tap % 32 == 31)
            std::printf("  frame lane at tap %d, %.0f us\n", tap, bench.now / 1e6);
    }
}

// Sweep the data lanes together. A lane passes a tap when every one of at
// least 48 clean probe words carries its ADC data, at the lag that the most
// lane words agree on.
void sweep_data(Bench &bench, int side_mask, bool pass[2][8][kTaps]) {
    for (int tap = 0; tap < kTaps; ++tap) {
        write_taps(bench, side_mask, 0xff, tap);
        bench.run_us(0.3);
        for (int s = 0; s < 2; ++s) {
            Side &d = bench.side[s];
            d.observing = ((side_mask >> s) & 1) != 0;
            d.observed_words = 0;
            std::memset(d.lane_matches, 0, sizeof d.lane_matches);
        }
        bench.run_us(1.0);
        for (int s = 0; s < 2; ++s) {
            Side &d = bench.side[s];
            if (!d.observing)
                continue;
            d.observing = false;
            int best_lag = kFirstLag;
            long best_total = -1;
            for (int lag = kFirstLag; lag <= kLastLag; ++lag) {
                long total = 0;
                for (int l = 0; l < 8; ++l)
                    total += d.lane_matches[lag][l];
                if (total > best_total) {
                    best_total = total;
                    best_lag = lag;
                }
            }
            for (int l = 0; l < 8; ++l)
                pass[s][l][tap] = d.observed_words >= 48 && d.lane_matches[best_lag][l] == d.observed_words;
        }
        if (tap % 32 == 31)
            std::printf("  data lanes at tap %d, %.0f us\n", tap, bench.now / 1e6);
    }
}

// Set a lane to the middle of its widest window, or leave its target and
// report it when no window is as wide as kMinimumWindow
bool settle_lane(Bench &bench, int s, int lane, const bool pass[kTaps], int previous_tap, Window &window) {
    window = widest_window(pass);
    const bool found = window.width() >= kMinimumWindow;
    const int tap = found ? (window.first + window.last) / 2 : previous_tap;
    bench.write(s, kDelay + uint32_t(lane), uint32_t(tap));
    bench.side[s].trained_tap[lane] = tap;
    return found;
}

// Train every lane of the sides in side_mask, the frame lane first and then
// the data lanes against it, and mark the lanes found in found, bit 8 for the
// frame lane
void train_lanes(Bench &bench, int side_mask, bool frame, Window windows[2][9], uint16_t found[2]) {
    static bool frame_pass[2][kTaps];
    static bool data_pass[2][8][kTaps];
    int previous[2][9];
    for (int s = 0; s < 2; ++s)
        for (int l = 0; l < 9; ++l)
            previous[s][l] = bench.side[s].trained_tap[l];
    found[0] = found[1] = 0;
    for (int s = 0; s < 2; ++s)
        bench.side[s].training = ((side_mask >> s) & 1) != 0;

    if (frame) {
        sweep_frame(bench, side_mask, frame_pass);
        for (int s = 0; s < 2; ++s) {
            if (!((side_mask >> s) & 1))
                continue;
            if (settle_lane(bench, s, 8, frame_pass[s], previous[s][8], windows[s][8]))
                found[s] |= 1u << 8;
        }
        bench.run_us(6);
    } else {
        found[0] = found[1] = 1u << 8;
    }

    sweep_data(bench, side_mask, data_pass);

    // the sweep ends on the upper limit of every data lane
    if (side_mask & 1)
        expect(bench.top->rootp->adc_receiver_tb_top__DOT__left__DOT__lane__BRA__3__KET____DOT__delay__DOT__tap == 127,
               "lane 3 DELAYF tap at the limit");
    for (int s = 0; s < 2; ++s) {
        if (!((side_mask >> s) & 1))
            continue;
        const uint32_t lane3 = bench.read(s, kDelay + 3);
        expect(((lane3 >> 8) & 0x7f) == 127 && ((lane3 >> 16) & 1), "data lane at its upper limit", s, lane3);
        for (int l = 0; l < 8; ++l)
            if (settle_lane(bench, s, l, data_pass[s][l], previous[s][l], windows[s][l]))
                found[s] |= 1u << l;
    }

    // wait until every tap is on its target
    bench.run_us(6);
    for (int s = 0; s < 2; ++s) {
        if (!((side_mask >> s) & 1))
            continue;
        expect(bench.started(s), "reading after the training", s);
    }
}

// Every lane found must sample within the middle half of its eye, and the
// edges of its window must lie within three taps of where the lane model and
// the tap step put them
void check_training(Bench &bench, int s, const Window windows[9], uint16_t found, uint16_t expected) {
    Side &d = bench.side[s];
    const int frame_tap = d.trained_tap[8];
    for (int l = 0; l < 9; ++l) {
        const double offset = eye_offset(d, l, d.trained_tap[l], frame_tap);
        const double centre = d.trained_tap[l] - offset / kTapPs;
        const int first = std::max(0, int(std::ceil(centre - half_eye(d) / kTapPs)));
        const int last = std::min(kTaps - 1, int(std::floor(centre + half_eye(d) / kTapPs)));
        char window[64] = "no window";
        if (windows[l].width() > 0)
            std::snprintf(window, sizeof window, "window %d to %d", windows[l].first, windows[l].last);
        else if ((found >> l) & 1)
            std::snprintf(window, sizeof window, "not swept");
        char eye[64] = "eye outside taps 0 to 127";
        if (first <= last)
            std::snprintf(eye, sizeof eye, "eye %d to %d", first, last);
        std::printf("  %s lane %d: %s (%s), tap %d, %+.0f ps from the middle of the eye%s\n", d.name, l, window, eye,
                    d.trained_tap[l], offset, ((found >> l) & 1) ? "" : ", reported as outside the delay range");

        const bool want = (expected >> l) & 1;
        expect(((found >> l) & 1) == want, want ? "eye found" : "eye outside the range reported", s, l);
        if (!want || !((found >> l) & 1) || windows[l].width() == 0)
            continue;
        expect(std::fabs(offset) <= half_eye(d) / 2.0, "tap in the middle half of the eye", l,
               long(std::lround(offset)));
        expect(std::abs(windows[l].first - first) <= 3 && std::abs(windows[l].last - last) <= 3,
               "window edges where the model puts them", l, windows[l].first * 1000L + windows[l].last);
        const uint32_t value = bench.read(s, kDelay + uint32_t(l));
        expect(((value >> 8) & 0x7f) == uint32_t(d.trained_tap[l]), "tap in use", l, long(value));
    }
}

void test_training(Bench &bench) {
    std::printf("lane training\n");
    bench.side[0].training = bench.side[1].training = true;
    bench.run_us(0.2);
    bench.top->sample_reset = 0;
    bench.run_us(0.1);
    bench.top->left_reset = 0;
    bench.top->right_reset = 0;
    bench.run_us(2);

    Window windows[2][9];
    uint16_t found[2];
    train_lanes(bench, 3, true, windows, found);
    for (int s = 0; s < 2; ++s) {
        check_training(bench, s, windows[s], found[s], 0x1ff);
        bench.side[s].training = false;
    }
    report(bench, "lane training");
}

void test_normal(Bench &bench) {
    std::printf("normal reception\n");
    for (int s = 0; s < 2; ++s) {
        bench.write(s, kControl, 3 | (1 << 10));
        Side &d = bench.side[s];
        d.clean_words = d.flagged_words = d.slips = 0;
        d.latency.clear();
        d.model_slots = 0;
    }
    bench.run_us(40);
    for (int s = 0; s < 2; ++s) {
        Side &d = bench.side[s];
        expect(d.clean_words > 2500, "clean words", s, d.clean_words);
        expect(d.flagged_words == 0, "no word flagged", s, d.flagged_words);
        expect(d.slips == 0, "no slip", s, d.slips);
        expect(d.latency.size() == 1, "one latency", s, long(d.latency.size()));
        expect(d.model_slots > 2500, "slots compared with the model", s, d.model_slots);
        nominal_latency[s] = latency_min(d);
        expect(bench.read(s, kTrainingCount) == 0, "no training", s);
        expect(bench.read(s, kSlipCount) == 0, "slip counter", s);
        expect((bench.read(s, kStatus) & 0x7) == 0x7, "locked, trained and started", s);
    }
    report(bench, "normal reception");
}

// A lane whose eye lies beyond the last tap is reported and keeps its target
void test_eye_out_of_range(Bench &bench) {
    std::printf("eye outside the delay range\n");
    Side &d = bench.side[1];
    const double skew = d.lanes->lane_skew_ps(5);
    const int tap = d.trained_tap[5];
    d.training = true;
    d.lanes->set_lane_skew(5, -4375.0);
    Window windows[2][9];
    uint16_t found[2];
    train_lanes(bench, 2, false, windows, found);
    check_training(bench, 1, windows[1], found[1], 0x1df);
    expect(d.trained_tap[5] == tap && (bench.read(1, kDelay + 5) & 0x7f) == uint32_t(tap), "target kept", tap);

    // restore the board and let the FIFO restart on clean data
    d.lanes->set_lane_skew(5, skew);
    bench.write(1, kControl, 3 | (1 << 9));
    bench.run_us(3);
    d.training = false;
    bench.run_us(2);
    expect(d.silent_shifts == 0 && d.damaged_words == 0, "no silent shift");
    report(bench, "eye outside the delay range");
}

// One slip event on the left ADC, restarted and flagged, never silent
void expect_one_slip(Bench &bench, long slips_before, int phase_before, const char *what) {
    Side &d = bench.side[0];
    expect(d.slips == slips_before + 1, what, d.slips - slips_before);
    expect(bench.phase(0) == ((phase_before + 1) & 15), "sample-phase count", bench.phase(0));
    expect(d.silent_shifts == 0, "no silent shift", d.silent_shifts);
    expect(d.damaged_words == 0, "no damaged word", d.damaged_words);
}

void test_one_bit_steps(Bench &bench) {
    for (int target : {0, 6}) {
        std::printf("one-bit lane steps from offset %d\n", target);
        Side &d = bench.side[0];
        long slips = d.slips;
        int phase = bench.phase(0);
        bench.write(0, kControl, uint32_t(target));
        bench.run_us(3);
        expect_one_slip(bench, slips, phase, "target change is one slip");
        expect((bench.read(0, kStatus) >> 8 & 7) == uint32_t(target), "active target", target);
        d.latency.clear();

        for (int step : {1, -1}) {
            slips = d.slips;
            phase = bench.phase(0);
            d.lanes->slip_bits(step);
            bench.run_us(3);
            expect_one_slip(bench, slips, phase, "one-bit step is one slip");
            expect(bench.started(0), "started again");
            bench.run_us(2);
        }
        std::printf("  latency from offset %d: %s\n", target, latency_text(d).c_str());
    }
    bench.write(0, kControl, 3);
    bench.run_us(3);
    bench.side[0].latency.clear();
    bench.run_us(2);
    expect_latency(bench, 0);
    report(bench, "one-bit lane steps");
}

void test_dropout(Bench &bench, int periods, const char *test) {
    std::printf("%s\n", test);
    Side &d = bench.side[0];
    const long slips = d.slips;
    const int phase = bench.phase(0);
    d.latency.clear();
    d.lanes->drop_clock(periods);
    bench.run_us(4);
    expect_one_slip(bench, slips, phase, "dropout is one slip");
    const uint32_t status = bench.read(0, kStatus);
    std::printf("  slip cause %u, frame losses %u\n", (status >> 16) & 7, bench.read(0, kFrameLossCount));
    expect_latency(bench, 0);
    report(bench, test);
}

void test_frame_loss(Bench &bench) {
    std::printf("frame loss and retrain\n");
    Side &d = bench.side[0];
    const uint32_t losses = bench.read(0, kFrameLossCount);
    const uint32_t trainings = bench.read(0, kTrainingCount);
    const long slips = d.slips;
    const long flagged = d.flagged_words;

    // frame lane lost for 100 words at the same offset, which is no slip
    d.lanes->corrupt_frame(100);
    const long restored = d.lanes->current_word() + 101;
    long recovered = -1;
    const long begin = bench.cycle;
    while (bench.cycle - begin < 2 * kPulseCycles) {
        bench.run_cycles(1);
        if (d.current_index >= restored) {
            recovered = bench.cycle - begin;
            break;
        }
    }
    std::printf("  clean words again %ld cycles after the loss began\n", recovered);
    expect(recovered > 0 && recovered < kPulseCycles, "retrained within one pulse interval", recovered);
    expect(d.slips == slips, "no slip at the same offset", d.slips - slips);
    expect(d.flagged_words > flagged + 90, "lost words flagged", d.flagged_words - flagged);
    expect(bench.read(0, kFrameLossCount) == losses + 1, "frame loss counted");
    expect(bench.read(0, kTrainingCount) == trainings + 1, "training counted");

    // a frame loss that moves every lane by three bits, retrained with a slip
    const long slips_before = d.slips;
    const long shift_begin = bench.cycle;
    d.lanes->slip_bits(3);
    long back = -1;
    while (bench.cycle - shift_begin < kPulseCycles) {
        bench.run_cycles(1);
        if (d.slips > slips_before && bench.started(0) && d.current_index >= 0) {
            back = bench.cycle - shift_begin;
            break;
        }
    }
    std::printf("  shifted lanes reading again after %ld cycles\n", back);
    expect(back > 0 && back < kPulseCycles, "retrained within one pulse interval", back);
    bench.run_us(2);
    expect(d.silent_shifts == 0 && d.damaged_words == 0, "no silent shift");
    report(bench, "frame loss and retrain");
}

void test_adc_reset(Bench &bench) {
    std::printf("reset of the left ADC domain\n");
    Side &d = bench.side[0];
    // an odd retrain toggle must not come back as a retrain after the reset
    bench.write(0, kControl, 3 | (1 << 8));
    bench.run_us(2);
    const long slips = d.slips;
    const int phase = bench.phase(0);
    const uint32_t slip_count = bench.read(0, kSlipCount);
    const uint32_t frame_losses = bench.read(0, kFrameLossCount);

    bench.top->left_reset = 1;
    bench.run_us(0.3);
    bench.top->left_reset = 0;
    while (!*d.rst_cross_sample)
        bench.step();
    while (*d.rst_cross_sample)
        bench.run_cycles(1);

    // first cycle after the crossing reset ends
    const int lane2 = d.trained_tap[2];
    bench.write(0, kDelay + 2, uint32_t(lane2 + 1));
    bench.run_us(8);
    expect(bench.started(0), "reading again");
    expect(d.slips == slips + 1, "reset restart counted once", d.slips - slips);
    expect(bench.phase(0) == ((phase + 1) & 15), "sample-phase count", bench.phase(0));
    expect(bench.read(0, kSlipCount) == slip_count + 1, "slip counter", bench.read(0, kSlipCount));
    expect(bench.read(0, kFrameLossCount) == frame_losses, "frame losses kept");
    const uint32_t status = bench.read(0, kStatus);
    expect(((status >> 16) & 7) == 5, "slip cause reset", status);
    expect(*d.training_count == 1, "no retrain spoofed by the reset", *d.training_count);
    expect(((bench.read(0, kDelay + 2) >> 8) & 0x7f) == uint32_t(lane2 + 1), "write in the first cycle took effect");
    expect(d.silent_shifts == 0 && d.damaged_words == 0, "no silent shift");
    bench.write(0, kDelay + 2, uint32_t(lane2));
    bench.run_us(3);
    report(bench, "reset of the left ADC domain");
}

void test_sample_reset(Bench &bench) {
    std::printf("reset of clk_sample\n");
    bench.write(1, kControl, 3 | (1 << 8));
    bench.run_us(2);
    const int trainings[2] = {*bench.side[0].training_count, *bench.side[1].training_count};

    // hold the reset for 5 us, as a relock of the sample PLL would, which is
    // long enough for a tap that followed the reset value to leave its eye
    bench.top->sample_reset = 1;
    bench.run_us(5);
    bench.top->sample_reset = 0;
    while (bench.top->rst_sample)
        bench.run_cycles(1);

    // first cycle after the reset ends
    const uint32_t control = bench.read(0, kControl);
    expect(control == 3, "control register at its reset value", control);
    for (int s = 0; s < 2; ++s)
        for (int l = 0; l < 9; ++l)
            expect((bench.read(s, kDelay + uint32_t(l)) & 0x7f) == uint32_t(bench.side[s].trained_tap[l]),
                   "tap target kept through the reset", s, l);
    bench.run_us(4);
    for (int s = 0; s < 2; ++s) {
        Side &d = bench.side[s];
        expect(bench.started(s), "reading again", s);
        expect(bench.phase(s) == 0, "sample-phase count cleared and not advanced", s, bench.phase(s));
        expect(bench.read(s, kSlipCount) == 0, "slip counter cleared", s);
        expect(*d.training_count == trainings[s], "alignment kept", s, *d.training_count);
        expect(d.silent_shifts == 0 && d.damaged_words == 0, "no silent shift", s);
    }
    report(bench, "reset of clk_sample");
}

void test_restart_during_fill(Bench &bench) {
    std::printf("second restart while the FIFO fills\n");
    Side &d = bench.side[1];
    const long slips = d.slips;
    bench.write(1, kControl, 3 | (1 << 9));
    long waited = 0;
    while (*d.state != 2 && waited++ < 200)
        bench.run_cycles(1);
    expect(*d.state == 2, "FIFO filling after the first restart", waited);
    bench.write(1, kControl, 3 | (1 << 9));
    expect(*d.state == 0, "second request flushes again", *d.state);
    bench.run_us(3);
    expect(d.slips == slips + 1, "both requests count once", d.slips - slips);
    expect(bench.started(1), "reading again");
    report(bench, "second restart while the FIFO fills");
}

void test_marginal_edge(Bench &bench) {
    std::printf("marginal write edge\n");
    Side &d = bench.side[0];

    // find the write edge nearest to a clk_sample rising edge
    d.record_writes = true;
    d.write_edges.clear();
    bench.run_us(2);
    d.record_writes = false;
    double nearest = 1e9;
    for (double t : d.write_edges) {
        // rising edges of clk_sample fall on odd multiples of half a period
        double offset = std::fmod(t - kSamplePeriod / 2.0, kSamplePeriod);
        if (offset > kSamplePeriod / 2)
            offset -= kSamplePeriod;
        if (std::fabs(offset) < std::fabs(nearest))
            nearest = offset;
    }
    std::printf("  nearest write edge %.0f ps from a sampling edge\n", nearest);

    // drift it onto the sampling edge, then add 100 ps of clock jitter
    const long slips = d.slips;
    d.lanes->ramp_phase(d.lanes->phase_ps() - nearest, 200.0);
    bench.run_us(std::fabs(nearest) / 200.0 + 2);
    d.record_writes = true;
    d.write_edges.clear();
    bench.run_us(1);
    d.record_writes = false;
    for (double t : d.write_edges)
        std::printf("  write edge at %.0f ps after a sampling edge\n", std::fmod(t - kSamplePeriod / 2.0, kSamplePeriod));
    d.sum_changes = 0;
    bench.jitter_ps = 100.0;
    bench.run_us(1000);
    bench.jitter_ps = 0.0;
    std::printf("  fill sum changed %ld times with no slot lost\n", d.sum_changes);
    expect(d.sum_changes > 100, "marginal edge exercised", d.sum_changes);
    expect(d.slips == slips, "no slip from phase movement", d.slips - slips);
    const uint32_t fill = bench.read(0, kFill);
    std::printf("  fill sum %u, reference %u\n", (fill >> 8) & 0x7f, (fill >> 16) & 0x7f);
    report(bench, "marginal write edge");
}

void test_drift(Bench &bench) {
    std::printf("slow drift of both ADCs by 8 ns\n");
    const long slips[2] = {bench.side[0].slips, bench.side[1].slips};
    const uint32_t fill_before[2] = {bench.read(0, kFill), bench.read(1, kFill)};
    // 8 ns is wider than the largest gap between write-read edge pairs
    bench.side[0].lanes->ramp_phase(bench.side[0].lanes->phase_ps() + 8000.0, 25.0);
    bench.side[1].lanes->ramp_phase(bench.side[1].lanes->phase_ps() - 8000.0, 25.0);
    bench.run_us(400);
    for (int s = 0; s < 2; ++s) {
        const uint32_t fill = bench.read(s, kFill);
        std::printf("  %s fill reference %u before, %u after\n", bench.side[s].name,
                    (fill_before[s] >> 16) & 0x7f, (fill >> 16) & 0x7f);
        expect(bench.side[s].slips == slips[s], "no slip from drift", s, bench.side[s].slips - slips[s]);
        expect(((fill >> 16) & 0x7f) != ((fill_before[s] >> 16) & 0x7f), "reference followed the drift", s);
    }

    // drift back, so the arrival times of the two ADCs are close again
    bench.side[0].lanes->ramp_phase(bench.side[0].lanes->phase_ps() - 8000.0, 25.0);
    bench.side[1].lanes->ramp_phase(bench.side[1].lanes->phase_ps() + 8000.0, 25.0);
    bench.run_us(400);
    for (int s = 0; s < 2; ++s)
        expect(bench.side[s].slips == slips[s], "no slip from drift", s, bench.side[s].slips - slips[s]);
    report(bench, "slow drift of both ADCs by 8 ns");
}

// Random impairments on both ADCs, with every invariant checked on the way
void test_random(Bench &bench) {
    std::printf("random impairments\n");
    const char *seed_text = std::getenv("ADC_TB_SEED");
    const unsigned seed = seed_text ? unsigned(std::atoi(seed_text)) : 7u;
    std::printf("  seed %u\n", seed);
    std::mt19937 random(seed);
    std::uniform_int_distribution<int> kind(0, 5);
    int skew[2] = {0, 0};
    int target = 3;
    for (int event = 0; event < 80; ++event) {
        const int s = random() & 1;
        Side &d = bench.side[s];
        const int choice = kind(random);
        if (std::getenv("ADC_TB_VERBOSE"))
            std::printf("  event %d at cycle %ld: %s kind %d\n", event, bench.cycle, d.name, choice);
        if (choice == 0) {
            // data against the bit clock, within two bits of the start
            const int next = int(random() % 5) - 2;
            d.lanes->slip_bits(next - skew[s]);
            skew[s] = next;
        } else if (choice == 1) {
            const int periods = 1 + int(random() % 30);
            if (std::getenv("ADC_TB_VERBOSE"))
                std::printf("  dropout of %d periods\n", periods);
            d.lanes->drop_clock(periods);
        } else if (choice == 2) {
            d.lanes->corrupt_frame(1 + int(random() % 40));
        } else if (choice == 3) {
            bench.write(s, kControl, uint32_t(target) | (1 << 8));
        } else if (choice == 4) {
            bench.write(s, kControl, uint32_t(target) | (1 << 9));
        } else {
            // both ADCs take the same target offset
            target = int(random() % 8);
            bench.write(0, kControl, uint32_t(target));
            bench.write(1, kControl, uint32_t(target));
        }
        const long slips_before = d.slips;
        bench.run_us(2 + (random() % 4));
        expect(bench.started(0) && bench.started(1), "both reading again after the event", event);
        if (std::getenv("ADC_TB_VERBOSE"))
            std::printf("  %ld slips, latency now %ld on the left and %ld on the right\n", d.slips - slips_before,
                        bench.cycle - std::max(0L, bench.side[0].previous_index),
                        bench.cycle - std::max(0L, bench.side[1].previous_index));
    }
    for (int s = 0; s < 2; ++s) {
        bench.side[s].lanes->slip_bits(-skew[s]);
        bench.write(s, kControl, 3);
    }
    bench.run_us(4);
    for (int s = 0; s < 2; ++s) {
        Side &d = bench.side[s];
        expect(d.silent_shifts == 0 && d.damaged_words == 0, "no silent shift or damaged word", s);
        d.latency.clear();
    }
    bench.run_us(4);
    expect_latency(bench, 0);
    expect_latency(bench, 1);
    report(bench, "random impairments");
}

void test_restart_request(Bench &bench) {
    std::printf("restart request on the right ADC\n");
    Side &d = bench.side[1];
    const long slips = d.slips;
    bench.write(1, kControl, 3 | (1 << 9));
    bench.run_us(3);
    expect(d.slips == slips + 1, "restart counted", d.slips - slips);
    expect(((bench.read(1, kStatus) >> 16) & 7) == 4, "slip cause request");
    expect(bench.read(1, kFrameErrorCount) == 0, "no frame errors on the right ADC");
    report(bench, "restart request on the right ADC");
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;

    test_training(bench);
    test_normal(bench);
    test_eye_out_of_range(bench);
    test_one_bit_steps(bench);
    test_dropout(bench, 14, "28-bit bit-clock dropout");
    test_dropout(bench, 2, "four-bit bit-clock dropout at offset 3");
    test_frame_loss(bench);
    test_adc_reset(bench);
    test_sample_reset(bench);
    test_restart_request(bench);
    test_restart_during_fill(bench);
    test_marginal_edge(bench);
    test_drift(bench);
    test_random(bench);

    std::printf("both ADCs compared on %ld cycles\n", bench.paired_words);
    expect(bench.paired_words > 50000, "both ADCs compared");
    for (Side &d : bench.side) {
        std::printf("%s: %ld slots and %ld fill checks compared with the model\n", d.name, d.model_slots,
                    d.fill_cycles);
        expect(d.mismatches == 0, "gearbox equal to the model", d.number, d.mismatches);
        expect(d.fill_mismatches == 0, "fill check equal to the model", d.number, d.fill_mismatches);
        expect(d.silent_shifts == 0, "no silent shift over the run", d.number, d.silent_shifts);
    }
    bench.top->final();
#if VM_COVERAGE
    bench.context.coveragep()->write("adc_receiver_coverage.dat");
#endif
    if (failures) {
        std::printf("adc_receiver_tb: %d check(s) FAILED\n", failures);
        return 1;
    }
    std::printf("adc_receiver_tb: passed (%.1f us simulated)\n", bench.now / 1e6);
    return 0;
}
