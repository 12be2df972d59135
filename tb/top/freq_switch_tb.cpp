// Frequency switch at the pins

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "audio.h"
#include "clutter_notch.h"
#include "corner_turn.h"
#include "front_end.h"
#include "i2s_receiver_model.h"
#include "profile_fit.h"
#include "pulse_timer.h"
#include "reference.h"
#include "scenario.h"
#include "spectra.h"
#include "stimulus.h"
#include "top_bench.h"
#include "tx_sequencer.h"

namespace flowtb {

namespace {

constexpr double kSamplePeriodPs = 15625.0;
constexpr double kFramePeriodPs = 256.0 * 1.0e6 / 12.288;
constexpr uint32_t kLeftControl = 0x00101, kRightControl = 0x00141;
constexpr uint32_t kReset = 0x00002, kErrors = 0x00004;
constexpr uint32_t kGeneration = 0x00013;
constexpr uint32_t kCaptureState = 0x00200, kCapturePre = 0x00202;
constexpr uint32_t kEventControl = 0x00300, kEventCount = 0x00308, kArtifactCount = 0x00309;
constexpr uint32_t kLastProbe = 0x0030B, kProbeStates = 0x0030F;
constexpr uint32_t kAudioShift = 0x00310, kAudioRequests = 0x00311;
constexpr uint32_t kEstimatorHeader = 0x20000;
constexpr uint32_t kFitBase = 0x21000;
constexpr uint32_t kEchoInterval = 0x22200, kEchoCounts = 0x22208;
constexpr uint32_t kProgramBase = 0x30000;

// offsets in a probe's range
constexpr uint32_t kFreqSelect = 0x02, kActiveSelect = 0x0A, kTxEnable = 0x20;
constexpr uint32_t kSettling = 0x37, kTrackProximal = 0x3C, kAudioGate = 0x60;

constexpr uint32_t kStreamWordsPerTile = flowmon::kStatusWords + flowmon::kTileWords;
constexpr uint32_t kIntervalPulses = flowmon::kIntervalPulses;

uint32_t probe_base(int probe) { return 0x01000 + 0x100 * uint32_t(probe); }
int signed14(uint32_t word) { return int32_t(word << 18) >> 18; }
bool select_of(uint16_t status) { return status & flowmon::kStatusSelect; }
unsigned generation_of(uint16_t status) { return status >> 12; }
unsigned generation_nibble(uint32_t word, int probe) { return (word >> (4 * probe)) & 15; }

// A probe's shadow strobe comes j + 1 cycles after the decoder's, j = k mod 4
int chain_delay(int probe) { return probe % 4 + 1; }
bool is_mode_shadow(uint32_t address) {
    if (address < 0x01000 || address >= 0x01800)
        return false;
    const uint32_t offset = address & 0xFF;
    return offset <= 0x05 || offset == kTxEnable;
}

// Roles of the probes. Every probe that switches has its second frequency
// word in FREQ1, and the echoes of its pulses follow the select in use.
constexpr int kSingle = 4;      // switches once, the capture spans it; back with the PRI change
constexpr int kNext = 1;        // switches one interval after it
constexpr int kRoundTrip = 5;   // switches and switches back at the next boundary
constexpr int kPriLoad = 3;     // FREQ_SELECT written without APPLY, loaded by the PRI write
constexpr int kFireCycle = 7;   // FREQ_SELECT in the fire cycle at the end of its chain, then a clk_usb reset
constexpr int kDownload = 2;    // switches while the capture is downloaded
constexpr int kEmbolus = 0;     // triggers the capture
constexpr std::array<int, 2> kSteady{0, 6};
constexpr std::array<uint32_t, 8> kSecondWord{0,          0x1C28F5C3, 0x18000000, 0x14000000,
                                               0x0A3D70A4, 0x20000000, 0,          0x0C000000};
constexpr std::array<uint32_t, 8> kAudioGates{30, 33, 28, 35, 31, 34, 29, 32};

struct SwitchSetup {
    bool full = false;
    unsigned settling = 20;
};

flowmon::scenario::Scenario second_frequency(flowmon::scenario::Scenario scenario) {
    for (int probe = 0; probe < 8; ++probe)
        if (kSecondWord[size_t(probe)]) {
            auto &setup = scenario.probe[size_t(probe)];
            setup.frequency_word = kSecondWord[size_t(probe)];
            setup.f0_mhz = double(kSecondWord[size_t(probe)]) * 64.0 / 4294967296.0;
        }
    return scenario;
}

// Echoes of every pulse at the frequency that the probe transmits in it.
// Both renderings share the scenario's seed, so the blood is the same.
class SwitchStimulus {
public:
    explicit SwitchStimulus(const flowmon::scenario::Scenario &scenario)
        : first_(scenario), second_(second_frequency(scenario)) {}

    void plan_interval(uint32_t from_pulse, uint32_t pri) {
        first_.plan_interval(from_pulse, pri);
        second_.plan_interval(from_pulse, pri);
    }
    uint32_t planned_interval(uint32_t pulse) const { return first_.planned_interval(pulse); }
    void set_first_sample(int64_t index) {
        first_.set_first_sample(index);
        second_.set_first_sample(index);
        aligned_ = true;
    }
    int64_t pulse_start(uint32_t pulse) const { return first_.pulse_start(pulse); }
    const flowmon::scenario::Scenario &scenario() const { return first_.scenario(); }

    // The probe transmits at its second frequency from a pulse on, or not
    void plan_select(int probe, uint32_t from_pulse, bool select) { plans_[size_t(probe)][from_pulse] = select; }
    bool planned_select(int probe, uint32_t pulse) const {
        const auto &plan = plans_[size_t(probe)];
        auto entry = plan.upper_bound(pulse);
        if (entry == plan.begin())
            return false;
        return std::prev(entry)->second;
    }

    int16_t code(int probe, int64_t index) {
        if (plans_[size_t(probe)].empty() || !aligned_ || index < pulse_start(0))
            return first_.code(probe, index);
        return planned_select(probe, pulse_of(index)) ? second_.code(probe, index) : first_.code(probe, index);
    }

private:
    uint32_t pulse_of(int64_t index) const {
        uint32_t low = 0, high = uint32_t((index - pulse_start(0)) / 5120) + 1;
        while (high - low > 1) {
            const uint32_t middle = (low + high) / 2;
            if (pulse_start(middle) <= index)
                low = middle;
            else
                high = middle;
        }
        return low;
    }

    ScenarioStimulus first_, second_;
    std::array<std::map<uint32_t, bool>, 8> plans_;
    bool aligned_ = false;
};

// The whole chain, keeping the tracker reports, triggers and audio answers
class SwitchReference : public Reference {
public:
    using Reference::Reference;

    void tracker(const flowmon::TrackerReport &report) override { trackers_[{report.probe, report.pulse}] = report; }
    void trigger(uint32_t interval) override { triggers_.push_back(interval); }
    void audio(const flowmon::AudioRequest &request, const flowmon::AudioFrame &frame) override {
        answers_[{request.pulse, request.stamp}] = frame;
    }

    const flowmon::TrackerReport *tracker_report(int probe, uint32_t pulse) const {
        auto entry = trackers_.find({probe, pulse});
        return entry == trackers_.end() ? nullptr : &entry->second;
    }
    const std::vector<uint32_t> &triggers() const { return triggers_; }
    const flowmon::AudioFrame *answer(uint32_t pulse, uint16_t stamp) const {
        auto entry = answers_.find({pulse, stamp});
        return entry == answers_.end() ? nullptr : &entry->second;
    }

private:
    std::map<std::pair<int, uint32_t>, flowmon::TrackerReport> trackers_;
    std::vector<uint32_t> triggers_;
    std::map<std::pair<uint32_t, uint16_t>, flowmon::AudioFrame> answers_;
};

// Pulse timer, front ends and sequencers one clk_sample cycle at a time.
// Mode shadow writes reach the model at their own strobe, j + 1 cycles after
// the decoder's, since a write strobed there in the fire cycle misses the load.
class DacModel {
public:
    DacModel() { reset(); }

    void reset() {
        timer_.reset();
        for (int probe = 0; probe < 8; ++probe) {
            front_ends_[size_t(probe)].reset();
            images_[size_t(probe)] = flowmon::FrontEndSettings().to_registers();
            sequencers_[size_t(probe)].reset();
        }
        cycle_ = 0;
        delayed_.clear();
    }

    void write(uint32_t address, uint32_t data) {
        if (is_mode_shadow(address))
            delayed_.push_back({steps_ + uint64_t(chain_delay(int((address >> 8) & 7))), address, data});
        else
            apply(address, data);
    }

    std::array<int, 8> step(bool &fire) {
        fire = cycle_ == 0;
        if (fire) {
            timing_ = timer_.next_pulse();
            for (int probe = 0; probe < 8; ++probe)
                front_ends_[size_t(probe)].begin_pulse(timing_, probe);
        }
        std::array<int, 8> words{};
        for (int probe = 0; probe < 8; ++probe) {
            const bool load = fire && timing_.interval_start && (timing_.mode_load >> probe & 1);
            words[size_t(probe)] = sequencers_[size_t(probe)].clock(fire, load, select(probe));
        }
        if (++cycle_ >= timing_.pri)
            cycle_ = 0;
        ++steps_;
        while (!delayed_.empty() && delayed_.front().due <= steps_) {
            apply(delayed_.front().address, delayed_.front().data);
            delayed_.pop_front();
        }
        return words;
    }

    bool select(int probe) const { return front_ends_[size_t(probe)].active().select; }
    int first_word(int probe, int bank) const {
        return signed14(sequencers_[size_t(probe)].read_program(bank ? flowmon::kProgramBankWords : 0) & 0x3FFF);
    }

private:
    void apply(uint32_t address, uint32_t data) {
        if (address == flowmon::kPriAddress) {
            timer_.write_pri(data);
        } else if (address == flowmon::kApplyAddress) {
            timer_.write_apply(uint8_t(data));
        } else if (address >= 0x01000 && address < 0x01800) {
            const int probe = int((address >> 8) & 7);
            const uint32_t offset = address & 0xFF;
            if (offset <= 0x05) {
                images_[size_t(probe)][offset] = data;
                front_ends_[size_t(probe)].write_shadow(flowmon::FrontEndSettings::from_registers(images_[size_t(probe)]));
            } else if (offset == kTxEnable) {
                sequencers_[size_t(probe)].write_enable(data & 1);
            }
        } else if (address >= kProgramBase && address < kProgramBase + 0x2000) {
            sequencers_[size_t((address - kProgramBase) >> 10)].write_program(int(address & 0x3FF), data);
        }
    }

    struct Delayed {
        uint64_t due;
        uint32_t address, data;
    };
    flowmon::PulseTimer timer_;
    flowmon::PulseTiming timing_;
    std::array<flowmon::FrontEnd, 8> front_ends_;
    std::array<std::array<uint32_t, 6>, 8> images_{};
    std::array<flowmon::TxSequencer, 8> sequencers_;
    std::deque<Delayed> delayed_;
    uint32_t cycle_ = 0;
    uint64_t steps_ = 0;
};

// The audio path alone, fed with the design's notched records and the
// settings as the bus strobes them, with the mute of the audio specification
// applied by the bench or left out
class StreamAudio {
public:
    explicit StreamAudio(bool mute) : mute_(mute) { reset(); }

    void reset() {
        path_.reset();
        gates_.fill(32);
        gate_shadow_.fill(32);
        shift_ = shift_shadow_ = 0;
        count_.fill(0);
        after_reset_.fill(true);
    }
    void write(uint32_t address, uint32_t data) {
        if (address == kAudioShift)
            shift_shadow_ = data & 15;
        else if (address >= 0x01000 && address < 0x01800 && (address & 0xFF) == kAudioGate)
            gate_shadow_[(address >> 8) & 7] = data & 63;
    }
    void fire(bool interval_start) {
        if (interval_start) {
            shift_ = shift_shadow_;
            gates_ = gate_shadow_;
            path_.set_shift(shift_);
            for (unsigned probe = 0; probe < 8; ++probe)
                path_.set_gate(probe, gates_[probe]);
        }
        path_.fire();
    }
    void record(unsigned slot, uint16_t status, int16_t i, int16_t q, unsigned settling) {
        const unsigned probe = slot / 64;
        if (mute_ && slot % 64 == gates_[probe]) {
            if ((status & flowmon::kStatusChange) || after_reset_[probe]) {
                count_[probe] = settling;
                after_reset_[probe] = false;
                i = q = 0;
                ++muted_[probe];
            } else if (count_[probe] > 0) {
                --count_[probe];
                i = q = 0;
                ++muted_[probe];
            }
        }
        path_.record(slot, i, q, uint16_t(status & ~flowmon::kStatusChange), 0);
    }
    void request(uint32_t epoch, uint32_t pulse, uint16_t stamp, uint16_t pri) {
        answers_[{epoch, pulse, stamp}] = path_.request(stamp, pri);
    }
    const flowmon::AudioFrame *answer(uint32_t epoch, uint32_t pulse, uint16_t stamp) const {
        auto entry = answers_.find({epoch, pulse, stamp});
        return entry == answers_.end() ? nullptr : &entry->second;
    }
    uint64_t muted(int probe) const { return muted_[size_t(probe)]; }

private:
    bool mute_;
    flowmon::AudioPath path_;
    std::array<unsigned, 8> gates_{}, gate_shadow_{}, count_{};
    std::array<bool, 8> after_reset_{};
    std::array<uint64_t, 8> muted_{};
    unsigned shift_ = 0, shift_shadow_ = 0;
    std::map<std::tuple<uint32_t, uint32_t, uint16_t>, flowmon::AudioFrame> answers_;
};

struct Stamp {
    uint64_t time_ps = 0;
    uint32_t epoch = 0, pulse = 0;
    uint16_t stamp = 0;
};

struct FrameTally {
    uint64_t frames = 0, words = 0, nonzero = 0, mismatches = 0, pending = 0;
    uint64_t reset_frames = 0, reset_zero = 0;
    std::array<uint64_t, 8> probe_mismatches{}, probe_nonzero{};
};

// A register strobe at the decoder, with where it fell
struct Strobe {
    uint32_t address, data;
    uint64_t time_ps;
    uint32_t epoch, pulse, cycle;
};

// DAC pins of one probe in one pulse
struct PinPulse {
    std::array<int, 8> head{};
    bool complete = false;
};

// Result block words 0 to 8 and the probe states, read after the pass of an interval
struct IntervalRead {
    std::array<std::vector<uint32_t>, 8> fits;
    uint32_t probe_states = 0;
    uint32_t generation = 0;
    uint32_t echo_interval = 0;
    std::vector<uint32_t> echo_counts;
    std::map<int, std::vector<uint32_t>> bank;  // probe to gate 32 slot words
    bool bank_clean = true;
};

class SwitchRun {
public:
    SwitchRun(const Options &options, const flowmon::scenario::Scenario &scenario, const SwitchSetup &setup)
        : setup_(setup), stimulus_(scenario),
          bench_(options,
                 [this](int channel, int64_t index) { return uint16_t(stimulus_.code(channel, index) & 0x3FFF); }),
          main_([this](int probe, int64_t index) { return stimulus_.code(probe, index); }),
          plain_([this](int probe, int64_t index) { return stimulus_.code(probe, index); }), muted_(true),
          unmuted_(false), started_(std::chrono::steady_clock::now()) {
        bench_.on_sample_edge = [this] { sample_edge(); };
        bench_.on_audio_edge = [this] {
            auto &pins = bench_.pins();
            receiver_.clock(pins.i2s_bclk, pins.i2s_lrclk, pins.i2s_data, bench_.now());
            while (receiver_.frame_ready())
                frames_.push_back(receiver_.pop_frame());
        };
        bench_.on_usb_edge = [this] { usb_edge(); };
        bench_.sdram().on_write = [this](uint32_t address, uint32_t data) { writes_.push_back({address, data}); };
    }

    TopBench &bench() { return bench_; }
    SwitchStimulus &stimulus() { return stimulus_; }
    const SwitchReference &reference() const { return main_; }
    const SwitchReference &plain() const { return plain_; }
    uint32_t pulse() const { return completed_; }
    uint32_t current_pulse() const { return current_; }
    uint32_t cycle() const { return cycle_; }
    uint32_t epoch() const { return epoch_; }
    int host_errors() const { return host_errors_; }
    double wall_seconds() const {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
    }

    bool bring_up() {
        std::printf("freq_switch: bring-up\n");
        const bool locked = bench_.wait_for([&] { return bench_.root().pll_locked == 7; }, 40.0);
        const bool released = bench_.wait_for([&] {
            auto r = bench_.resets();
            return !r.sample && !r.sdram && !r.usb && !r.audio;
        }, 10.0);
        return locked && released;
    }

    bool write(uint32_t address, const std::vector<uint32_t> &data, uint32_t *status = nullptr) {
        flowmon::Response response;
        const bool answered = transact(bench_, flowmon::encode_write(address, data), response, 1000.0);
        if (status)
            *status = answered ? response.header.status : 99u;
        if (!answered || response.header.status != flowmon::status_done) {
            std::printf("    write of 0x%05x %s\n", address, answered ? "refused" : "not answered");
            ++host_errors_;
            return false;
        }
        return true;
    }

    bool read(uint32_t address, unsigned count, std::vector<uint32_t> &data) {
        flowmon::Response response;
        const bool answered = transact(bench_, flowmon::encode_read(address, count), response, 6000.0);
        if (!answered || response.header.status != flowmon::status_done || response.data.size() != count) {
            std::printf("    read of %u words at 0x%05x %s\n", count, address, answered ? "failed" : "not answered");
            ++host_errors_;
            data.assign(count, 0);
            return false;
        }
        data = response.data;
        return true;
    }

    uint32_t read_word(uint32_t address) {
        std::vector<uint32_t> data;
        read(address, 1, data);
        return data[0];
    }

    // Receivers, notches, profile, audio and transmit of every probe
    void configure() {
        const auto &scenario = stimulus_.scenario();
        std::printf("freq_switch: configure %s through the USB pins\n", scenario.name.c_str());
        write(flowmon::kPriAddress, {uint32_t(scenario.pri_cycles)});
        stimulus_.plan_interval(32, uint32_t(scenario.pri_cycles));
        uint32_t mask = 0;
        for (int probe = 0; probe < 8; ++probe) {
            const auto &setup = scenario.probe[size_t(probe)];
            mask |= 1u << probe;
            const uint32_t base = probe_base(probe);
            flowmon::FrontEndSettings receiver;
            receiver.frequency = {setup.frequency_word,
                                  kSecondWord[size_t(probe)] ? kSecondWord[size_t(probe)] : setup.frequency_word};
            for (int stage = 0; stage < 4; ++stage) {
                receiver.length[size_t(stage)] = setup.cic_length[size_t(stage)];
                receiver.decimation[size_t(stage)] = setup.cic_decimation[size_t(stage)];
            }
            receiver.gate_delay = setup.gate_delay;
            int shift = 0;
            while ((1 << shift) < setup.cic_length[3])
                ++shift;
            receiver.gate_shift = shift;
            const auto words = receiver.to_registers();
            write(base, std::vector<uint32_t>(words.begin(), words.end()));
            write(base + kSettling, {setup_.settling, 4});
            write(base + 0x40, {6});

            const double sin_theta = std::sin(setup.angle_deg * M_PI / 180.0);
            const double gate_mm = scenario.total_decimation(probe) * flowmon::scenario::kSoundSpeed /
                                   (2.0 * flowmon::scenario::kSampleRate) * 1e3;
            const int lumen = int(setup.diameter_mm / sin_theta / gate_mm);
            const int reach = lumen / 2 + lumen / 8 + 3;
            const uint32_t first = uint32_t(std::max(0, 32 - reach));
            const uint32_t last = uint32_t(std::min(63, 32 + reach));
            write(base + 0x50, {uint32_t(std::lround(setup.angle_deg * 16.0))});
            write(base + 0x52, {first | last << 8, uint32_t(std::max(2, lumen / 2)), 31});
            write(base + kAudioGate, {kAudioGates[size_t(probe)]});

            // a burst in each bank that still plays at the next fire
            for (int bank = 0; bank < 2; ++bank) {
                const int first_word = 500 + 600 * probe + 2500 * bank;
                std::vector<uint32_t> program{flowmon::tx_sample(first_word), flowmon::tx_loop(100, 127)};
                for (int index = 0; index < 100; ++index)
                    program.push_back(flowmon::tx_sample((bank ? -2500 : 2500) +
                                                         int((1500 + 100 * probe) * std::sin(2 * M_PI * index / 25.0))));
                program.push_back(flowmon::tx_end());
                write(kProgramBase + 0x400 * uint32_t(probe) + uint32_t(flowmon::kProgramBankWords * bank), program);
                first_words_[size_t(probe)][size_t(bank)] = first_word;
            }
            write(base + kTxEnable, {1});
        }
        write(kAudioShift, {2});
        write(flowmon::kApplyAddress, {mask});
        std::printf("  settings written by pulse %u, %.1f us\n", completed_, bench_.now() * 1e-6);
    }

    int first_word(int probe, int bank) const { return first_words_[size_t(probe)][size_t(bank)]; }

    // Pulse at which the pass of interval m has ended with its fits
    uint32_t results_pulse(uint32_t interval) const {
        const uint32_t start = 32 * interval + 34;
        const uint32_t pri = stimulus_.planned_interval(start);
        return start + (65536 + 2 * pri - 1) / pri + 1;
    }

    // Ask for the result reads of an interval once its pass has ended
    void read_after_pass(uint32_t interval, std::vector<int> bank_probes = {}) {
        pending_reads_[interval] = std::move(bank_probes);
    }
    const std::map<uint32_t, IntervalRead> &interval_reads() const { return interval_reads_; }

    // Start downloading the frozen capture in chunks between the other steps
    void start_download(size_t words, uint32_t hold_until) {
        download_left_ = words;
        download_hold_ = hold_until;
        download_.clear();
        download_start_ps_ = bench_.now();
    }
    bool downloading() const { return download_left_ > 0; }
    const std::vector<uint32_t> &download() const { return download_; }
    uint64_t download_start_ps() const { return download_start_ps_; }
    uint64_t download_end_ps() const { return download_end_ps_; }
    unsigned download_failures() const { return download_failures_; }

    // Run until the given pulse has fired, doing the reads and download
    // chunks as they fall due
    void run_to(uint32_t pulse) {
        const uint64_t limit = bench_.now() + 3000000000ull + uint64_t(pulse > completed_ ? pulse - completed_ : 0) * 1200000000ull;
        while (completed_ < pulse) {
            step();
            if (bench_.now() > limit) {
                std::printf("  FAIL  freq_switch: pulse %u never fired\n", pulse);
                std::exit(1);
            }
        }
    }

    // Run until a cycle of a pulse of this epoch
    void run_to_cycle(uint32_t pulse, uint32_t cycle) {
        run_to(pulse);
        bench_.wait_for([&] { return current_ > pulse || (current_ == pulse && cycle_ >= cycle); }, 200.0);
    }

    void progress() {
        while (!frozen_ && main_.ready_for(main_.next_pulse())) {
            main_.run_pulse();
            plain_.run_pulse();
            const flowmon::SystemModel &model = main_.model();
            if (model.ring().state() == flowmon::CaptureState::frozen && !expected_.count(model.ring().header().number)) {
                expected_[model.ring().header().number] = model.ring_image().download(model.ring());
                std::printf("  model freezes capture %u at pulse %u: first tile %u, %u + %u tiles\n",
                            model.ring().header().number, main_.next_pulse() - 1, model.ring().header().first_seq,
                            model.ring().header().pre, model.ring().header().post);
            }
        }
        if (completed_ >= next_report_) {
            std::printf("  pulse %u at %.2f ms simulated, %.0f s wall, %zu frames\n", completed_, bench_.now() * 1e-9,
                        wall_seconds(), frames_.size());
            std::fflush(stdout);
            next_report_ = completed_ + 16;
        }
    }

    const std::vector<uint32_t> *expected_capture(uint32_t number) const {
        auto entry = expected_.find(number);
        return entry == expected_.end() ? nullptr : &entry->second;
    }

    // Land a write at the decoder in a given cycle of a pulse. Calibration
    // writes of the old value go out a whole number of 250 ns periods before
    // the real one, in which both clk_usb and clk_sample complete whole
    // cycles, so the real write meets the same clock phases as the last
    // calibration write and lands the same number of periods after it.
    bool aim_write(uint32_t address, uint32_t value, uint32_t old_value, uint32_t pulse, uint32_t cycle, Strobe &landed) {
        constexpr uint64_t kPatternPs = 250000;
        run_to(pulse);
        auto fire = fire_times_.find({epoch_, pulse});
        if (fire == fire_times_.end())
            return false;
        const uint64_t target = fire->second + uint64_t(cycle) * uint64_t(kSamplePeriodPs);
        int64_t latency = aim_latency_ps_;
        for (uint64_t patterns : {104u, 88u, 72u, 56u, 40u, 24u}) {
            const uint64_t send = target - uint64_t(latency);
            const uint64_t calibrate = send - patterns * kPatternPs;
            if (calibrate < bench_.now() + 1000)
                continue;
            bench_.run_until(calibrate);
            const size_t before = strobes_.size();
            bench_.host().send(flowmon::encode_write(address, {old_value}));
            bench_.wait_for([&] { return bench_.reader().ready(); }, 3.0);
            if (bench_.reader().ready())
                bench_.reader().pop();
            const Strobe *seen = find_strobe(before, address, old_value);
            if (!seen)
                break;
            latency = int64_t(seen->time_ps) - int64_t(calibrate);
            const int64_t error = int64_t(target) - int64_t(seen->time_ps + patterns * kPatternPs);
            std::printf("  aim 0x%05x at pulse %u cycle %u: calibration %llu periods ahead lands in cycle %u, %.0f ps "
                        "after its send\n",
                        address, pulse, cycle, static_cast<unsigned long long>(patterns), seen->cycle, double(latency));
            if (std::llabs(error) < 2000)
                break;
        }

        // the real write, with the latency of the last calibration
        const uint64_t send = target - uint64_t(latency);
        if (send > bench_.now())
            bench_.run_until(send);
        const size_t mark = strobes_.size();
        write(address, {value});
        const Strobe *real = find_strobe(mark, address, value);
        if (!real)
            return false;
        landed = *real;
        aim_latency_ps_ = latency;
        return real->pulse == pulse && real->cycle == cycle;
    }

    // Cycles of usb_clk from the release of rst_usb to the first read strobe after it
    int64_t first_read_after_usb_reset() const { return first_read_; }

    // Captured streams
    const std::map<uint32_t, std::vector<uint64_t>> &gates() const { return gates_; }
    const std::map<uint32_t, std::vector<uint64_t>> &notched() const { return notched_; }
    const std::map<std::pair<uint32_t, unsigned>, std::vector<uint32_t>> &windows() const { return windows_; }
    const std::map<std::pair<uint32_t, unsigned>, std::vector<uint64_t>> &spectra() const { return spectra_; }
    const std::map<uint32_t, std::vector<std::pair<uint32_t, uint32_t>>> &estimates() const { return estimates_; }
    const std::vector<std::pair<uint32_t, uint32_t>> &sdram_writes() const { return writes_; }
    size_t writes_before_reset() const { return reset_seen_ ? writes_at_reset_ : writes_.size(); }
    const std::vector<uint32_t> &rtl_triggers() const { return triggers_; }
    const std::vector<Strobe> &strobes() const { return strobes_; }
    const std::map<std::tuple<uint32_t, uint32_t, int>, PinPulse> &pins() const { return pin_pulses_; }
    uint64_t pin_words() const { return pin_words_; }
    uint64_t pin_nonzero() const { return pin_nonzero_; }
    uint64_t pin_mismatches() const { return pin_mismatches_; }
    const std::vector<Stamp> &stamps() const { return stamps_; }
    const std::deque<flowmon_tb::I2sFrame> &frames() const { return frames_; }
    const flowmon_tb::I2sReceiverModel &receiver() const { return receiver_; }
    const StreamAudio &muted_stream() const { return muted_; }
    const StreamAudio &unmuted_stream() const { return unmuted_; }
    uint64_t sample_reset_ps() const { return sample_reset_ps_; }
    const std::vector<uint64_t> &audio_releases() const { return audio_releases_; }
    uint64_t audio_missed() const { return audio_missed_; }
    uint64_t fire_time(uint32_t epoch, uint32_t pulse) const {
        auto entry = fire_times_.find({epoch, pulse});
        return entry == fire_times_.end() ? UINT64_MAX : entry->second;
    }

    // Gate record status of a probe after the clk_sample reset, by pulse
    bool status_after_reset(uint32_t pulse, int probe, uint16_t &status) const {
        auto entry = after_reset_status_.find(pulse);
        if (entry == after_reset_status_.end() || !(entry->second[size_t(probe)] >> 16))
            return false;
        status = uint16_t(entry->second[size_t(probe)]);
        return true;
    }

    // Frames against an answer function, in a time range
    template <typename Answers>
    FrameTally tally(const Answers &answer_of, uint64_t from_ps, uint64_t to_ps, bool show) const {
        FrameTally tally;
        size_t next_stamp = 0;
        for (const flowmon_tb::I2sFrame &frame : frames_) {
            if (frame.start_ps < from_ps || frame.start_ps >= to_ps)
                continue;
            // the frame that a clk_audio reset cuts and the two after it
            bool after_reset = false;
            for (size_t index = 0; index < audio_releases_.size() && index < audio_asserts_.size(); ++index)
                after_reset = after_reset ||
                              (double(frame.start_ps) >= double(audio_asserts_[index]) - kFramePeriodPs &&
                               double(frame.start_ps) < double(audio_releases_[index]) + 3.0 * kFramePeriodPs);
            if (after_reset) {
                bool zero = true;
                for (int probe = 0; probe < 8; ++probe)
                    zero = zero && frame.left[size_t(probe)] == 0 && frame.right[size_t(probe)] == 0;
                tally.reset_frames += 1;
                tally.reset_zero += zero;
                continue;
            }
            const double low = double(frame.start_ps) - 1.5 * kFramePeriodPs;
            const double high = double(frame.start_ps) - 0.5 * kFramePeriodPs;
            while (next_stamp < stamps_.size() && double(stamps_[next_stamp].time_ps) <= low)
                ++next_stamp;
            const Stamp *stamp = nullptr;
            int found = 0;
            for (size_t index = next_stamp; index < stamps_.size() && double(stamps_[index].time_ps) <= high;
                 ++index, ++found)
                stamp = &stamps_[index];
            flowmon::AudioFrame expected;
            if (found > 1) {
                ++tally.mismatches;
                continue;
            }
            if (stamp) {
                const flowmon::AudioFrame *answer = answer_of(*stamp);
                if (!answer) {
                    ++tally.pending;
                    continue;
                }
                expected = *answer;
            }
            ++tally.frames;
            for (int probe = 0; probe < 8; ++probe)
                for (int channel = 0; channel < 2; ++channel) {
                    const int16_t want = channel ? expected.right[size_t(probe)] : expected.left[size_t(probe)];
                    const int16_t got = channel ? frame.right[size_t(probe)] : frame.left[size_t(probe)];
                    ++tally.words;
                    tally.nonzero += want != 0;
                    tally.probe_nonzero[size_t(probe)] += want != 0;
                    if (want == got)
                        continue;
                    ++tally.probe_mismatches[size_t(probe)];
                    if (show && tally.mismatches < 6)
                        std::printf("    frame at %.3f us, stamp %u of pulse %u, probe %d %s: got %d, expected %d\n",
                                    frame.start_ps * 1e-6, stamp ? stamp->stamp : 0, stamp ? stamp->pulse : 0, probe,
                                    channel ? "right" : "left", got, want);
                    ++tally.mismatches;
                }
        }
        return tally;
    }

private:
    const Strobe *find_strobe(size_t from, uint32_t address, uint32_t data) const {
        for (size_t index = from; index < strobes_.size(); ++index)
            if (strobes_[index].address == address && strobes_[index].data == data)
                return &strobes_[index];
        return nullptr;
    }

    // The last two chunks of a download wait for the hold pulse, so that a
    // switch at that boundary falls inside the download however fast it runs
    void step() {
        if (download_left_ > 512 || (download_left_ > 0 && completed_ > download_hold_))
            download_chunk();
        else
            bench_.run_for_us(20.0);
        progress();
        for (auto entry = pending_reads_.begin(); entry != pending_reads_.end();) {
            if (completed_ >= results_pulse(entry->first) && !reset_seen_) {
                const uint32_t interval = entry->first;
                const std::vector<int> probes = entry->second;
                entry = pending_reads_.erase(entry);
                read_interval(interval, probes);
            } else {
                ++entry;
            }
        }
    }

    void download_chunk() {
        const unsigned chunk = unsigned(std::min<size_t>(download_left_, 256));
        flowmon::Response response;
        if (!transact(bench_, flowmon::encode_capture_read(chunk), response, 500.0)) {
            ++download_failures_;
            download_left_ = 0;
            download_end_ps_ = bench_.now();
            return;
        }
        download_.insert(download_.end(), response.data.begin(), response.data.end());
        download_left_ -= std::min(download_left_, response.data.size());
        const bool short_read = response.header.status == flowmon::status_capture_empty;
        if (!short_read && (response.header.status != flowmon::status_done || response.data.size() != chunk)) {
            ++download_failures_;
            download_left_ = 0;
        }
        if (download_left_ == 0)
            download_end_ps_ = bench_.now();
    }

    void read_interval(uint32_t interval, const std::vector<int> &bank_probes) {
        IntervalRead entry;
        for (int probe = 0; probe < 8; ++probe)
            read(kFitBase + 16 * uint32_t(probe), 9, entry.fits[size_t(probe)]);
        entry.probe_states = read_word(kProbeStates);
        entry.generation = read_word(kGeneration);
        entry.echo_interval = read_word(kEchoInterval);
        read(kEchoCounts, 8, entry.echo_counts);
        const uint32_t header_before = read_word(kEstimatorHeader);
        for (int probe : bank_probes) {
            std::vector<uint32_t> words;
            read(0x10000 + uint32_t(probe * 64 + 32) * 128, 128, words);
            entry.bank[probe] = words;
        }
        const uint32_t header_after = read_word(kEstimatorHeader);
        entry.bank_clean = header_before == interval && header_after == interval;
        std::printf("  results of interval %u read at pulse %u: probe states 0x%04x, generations 0x%08x%s\n",
                    interval, completed_, entry.probe_states, entry.generation,
                    entry.bank_clean ? "" : ", bank read across a pass");
        interval_reads_[interval] = std::move(entry);
    }

    void usb_edge() {
        auto &r = bench_.root();
        ++usb_edges_;
        if (r.rst_usb) {
            usb_in_reset_ = true;
            return;
        }
        if (usb_in_reset_) {
            usb_in_reset_ = false;
            usb_release_ = usb_edges_;
            first_read_ = -1;
        }
        if (!bench_.pins().usb_rd_n && first_read_ < 0)
            first_read_ = int64_t(usb_edges_ - usb_release_) + 1;
    }

    void sample_edge() {
        auto &r = bench_.root();
        ++edges_;
        audio_missed_ += r.audio_missed != 0;
        if (!audio_in_reset_ && r.rst_audio)
            audio_asserts_.push_back(bench_.now());
        if (audio_in_reset_ && !r.rst_audio)
            audio_releases_.push_back(bench_.now());
        audio_in_reset_ = r.rst_audio;
        watch_pins(r);
        if (r.rst_sample) {
            if (fired_ && !reset_seen_) {
                reset_seen_ = true;
                frozen_ = true;
                writes_at_reset_ = writes_.size();
                sample_reset_ps_ = bench_.now();
            }
            in_reset_ = true;
            target_ = {3, 3};
            was_started_ = {false, false};
            return;
        }
        if (in_reset_) {
            in_reset_ = false;
            muted_.reset();
            unmuted_.reset();
            if (fired_) {
                ++epoch_;
                current_ = completed_ = 0;
                cycle_ = 0;
            }
        }

        // the stamp of a request served in the cycle before, ahead of this cycle's fire
        if (r.stamp_valid) {
            const uint32_t pulse = r.stamp_pulse;
            const uint16_t stamp = uint16_t(r.stamp);
            stamps_.push_back({bench_.now(), epoch_, pulse, stamp});
            const uint16_t pri = uint16_t(reset_seen_ ? 5120 : stimulus_.planned_interval(pulse));
            if (!reset_seen_) {
                main_.add_audio(pulse, stamp);
                plain_.add_audio(pulse, stamp);
            }
            muted_.request(epoch_, pulse, stamp, pri);
            unmuted_.request(epoch_, pulse, stamp, pri);
        }

        // target offsets as written, since a new target always restarts the FIFO after its write
        if (r.unit_stb && r.reg_we && (r.reg_addr == kLeftControl || r.reg_addr == kRightControl))
            target_[r.reg_addr == kRightControl] = int(r.reg_wdata & 7);

        // anchor each run of an ADC's words at its start by the latency rule
        for (int side = 0; side < 2; ++side) {
            const bool started = side ? r.right_started : r.left_started;
            if (started && !was_started_[size_t(side)])
                anchor_[size_t(side)] =
                    adc_sample_on_words(double(bench_.now()), arrival_ps(side), target_[size_t(side)]) - int64_t(edges_);
            was_started_[size_t(side)] = started;
        }

        // a fire closes the ADC record of the pulse before it
        const uint32_t pulse = r.pulse_number;
        if (r.fire) {
            fire_times_[{epoch_, pulse}] = bench_.now();
            if (!fired_) {
                const int64_t first = adc_sample_on_words(double(bench_.now()), arrival_ps(0), 3);
                stimulus_.set_first_sample(first);
                main_.set_first_sample(first);
                plain_.set_first_sample(first);
                fired_ = true;
                std::printf("  pulse %u fires at %.3f us\n", pulse, bench_.now() * 1e-6);
            } else if (!reset_seen_) {
                plain_.add_adc_pulse(current_, 0, cycles_[0]);
                plain_.add_adc_pulse(current_, 1, cycles_[1]);
                main_.add_adc_pulse(current_, 0, std::move(cycles_[0]));
                main_.add_adc_pulse(current_, 1, std::move(cycles_[1]));
            }
            completed_ = pulse;
            current_ = pulse;
            cycle_ = 0;
            for (auto &side : cycles_) {
                side.clear();
                side.reserve(8192);
            }
            const bool interval_start = pulse % kIntervalPulses == 0;
            muted_.fire(interval_start);
            unmuted_.fire(interval_start);
        }

        // the working settling count of the notch, as the audio path takes it
        if (r.notch_valid) {
            const unsigned slot = r.notch_slot & 511;
            const unsigned settling = unsigned(uint64_t(r.settling_count) >> (8 * (slot >> 6))) & 255;
            muted_.record(slot, uint16_t(r.notch_status), int16_t(r.notch_i), int16_t(r.notch_q), settling);
            unmuted_.record(slot, uint16_t(r.notch_status), int16_t(r.notch_i), int16_t(r.notch_q), settling);
        }

        // Register writes take effect from the next pulse's fire. A mode
        // shadow write whose own strobe falls in the fire cycle or later
        // belongs to the pulse after that.
        if (r.unit_stb && r.reg_we) {
            const uint32_t address = r.reg_addr, data = r.reg_wdata;
            strobes_.push_back({address, data, bench_.now(), epoch_, current_, cycle_});
            muted_.write(address, data);
            unmuted_.write(address, data);
            if (!reset_seen_) {
                uint32_t effective = fired_ ? current_ + 1 : 0;
                if (fired_ && is_mode_shadow(address) &&
                    cycle_ + uint32_t(chain_delay(int((address >> 8) & 7))) >= stimulus_.planned_interval(current_))
                    ++effective;
                main_.add_write(effective, address, data);
                const bool select_write = is_mode_shadow(address) && (address & 0xFF) == kFreqSelect;
                if (!select_write)
                    plain_.add_write(effective, address, data);
            }
        }
        if (!fired_) {
            ++cycle_;
            return;
        }

        if (reset_seen_) {
            if (r.gate_valid && (r.gate_slot & 63) == 0)
                after_reset_status_[r.gate_pulse][size_t((r.gate_slot & 511) / 64)] = 0x10000u | r.gate_status;
            ++cycle_;
            return;
        }

        // streams kept for the comparison
        if (r.gate_valid) {
            auto &words = gates_[r.gate_pulse];
            words.resize(512);
            words[r.gate_slot & 511] = pack_gate(r.gate_status, int32_t(r.gate_i), int32_t(r.gate_q));
        }
        if (r.notch_valid) {
            auto &words = notched_[r.notch_pulse];
            words.resize(512);
            words[r.notch_slot & 511] = (uint64_t(r.notch_status) << 32) | (uint32_t(r.notch_i) << 16) | r.notch_q;
        }
        if (r.win_valid) {
            auto &words = windows_[{r.win_interval, r.win_slot}];
            words.resize(128);
            words[r.win_index & 127] = (uint32_t(r.win_i) << 16) | r.win_q;
        }
        if (r.fft_valid) {
            auto &words = spectra_[{r.fft_interval, r.fft_slot}];
            words.resize(128);
            words[r.fft_bin & 127] = (uint64_t(r.fft_re & 0x3FFFF) << 18) | (r.fft_im & 0x3FFFF);
        }
        if (r.est_valid) {
            auto &results = estimates_[r.est_interval];
            results.resize(512, {UINT32_MAX, UINT32_MAX});
            results[r.est_slot & 511] = {r.est_power, uint32_t(r.est_flags) << 16 | r.est_freq};
        }
        if (r.capture_trigger)
            triggers_.push_back(r.pulse_number);

        // ADC state of this cycle
        for (int side = 0; side < 2; ++side) {
            const uint64_t words = side ? r.right_words : r.left_words;
            AdcCycle cycle;
            cycle.started = side ? r.right_started : r.left_started;
            cycle.phase = side ? r.right_phase : r.left_phase;
            const int64_t laid_out = stimulus_.pulse_start(current_) + cycle_;
            const int64_t index = anchor_[size_t(side)] + int64_t(edges_);
            if (cycle.started)
                cycle.shift = int32_t(index - laid_out);
            for (int channel = 0; channel < 4; ++channel)
                cycle.flags[size_t(channel)] = uint8_t(uint16_t(words >> (16 * channel)) >> 14);
            cycles_[size_t(side)].push_back(cycle);
        }
        ++cycle_;
    }

    // DAC pins against the transmit model, which restarts at the first fire after a reset
    void watch_pins(Vflow_monitor_top_flow_monitor_top &r) {
        auto &pins = bench_.pins();
        const std::array<int, 8> at_pins = {signed14(pins.dac0_data), signed14(pins.dac1_data),
                                            signed14(pins.dac2_data), signed14(pins.dac3_data),
                                            signed14(pins.dac4_data), signed14(pins.dac5_data),
                                            signed14(pins.dac6_data), signed14(pins.dac7_data)};
        if (r.rst_sample) {
            dac_anchored_ = false;
            return;
        }
        if (!dac_anchored_) {
            if (!r.fire)
                return;
            dac_.reset();
            dac_previous_.fill(0);
            dac_anchored_ = true;
            dac_epoch_ = epoch_;
        }
        bool model_fire = false;
        const auto words = dac_.step(model_fire);
        if (r.fire)
            dac_cycle_ = 0;
        else
            ++dac_cycle_;
        const uint32_t pulse = r.pulse_number;
        for (int probe = 0; probe < 8; ++probe) {
            const int expected = dac_previous_[size_t(probe)];
            ++pin_words_;
            pin_nonzero_ += expected != 0;
            if (at_pins[size_t(probe)] != expected && pin_mismatches_++ < 8)
                std::printf("    pulse %u cycle %u probe %d: DAC pins %d, model %d\n", pulse, dac_cycle_, probe,
                            at_pins[size_t(probe)], expected);
            if (dac_cycle_ < 8) {
                PinPulse &entry = pin_pulses_[{dac_epoch_, pulse, probe}];
                entry.head[dac_cycle_] = at_pins[size_t(probe)];
                entry.complete = dac_cycle_ == 7;
            }
        }
        dac_previous_ = words;
        if (model_fire != bool(r.fire) && pin_mismatches_++ < 8)
            std::printf("    pulse %u: the design and the transmit model fire in different cycles\n", pulse);
        if (r.unit_stb && r.reg_we)
            dac_.write(r.reg_addr, r.reg_wdata);
    }

    double arrival_ps(int side) { return kAdcOutputDelayPs + bench_.adc(side).phase_ps(); }

    SwitchSetup setup_;
    SwitchStimulus stimulus_;
    TopBench bench_;
    SwitchReference main_, plain_;
    StreamAudio muted_, unmuted_;
    DacModel dac_;
    flowmon_tb::I2sReceiverModel receiver_;
    std::deque<flowmon_tb::I2sFrame> frames_;
    std::vector<Stamp> stamps_;
    std::chrono::steady_clock::time_point started_;
    std::array<std::array<int, 2>, 8> first_words_{};

    bool fired_ = false, reset_seen_ = false, in_reset_ = false, frozen_ = false;
    uint64_t edges_ = 0, sample_reset_ps_ = 0, audio_missed_ = 0;
    bool audio_in_reset_ = false;
    std::vector<uint64_t> audio_asserts_, audio_releases_;
    uint32_t epoch_ = 0, current_ = 0, completed_ = 0, cycle_ = 0, next_report_ = 16;
    std::array<std::vector<AdcCycle>, 2> cycles_;
    std::array<int, 2> target_{3, 3};
    std::array<bool, 2> was_started_{false, false};
    std::array<int64_t, 2> anchor_{0, 0};
    std::map<std::pair<uint32_t, uint32_t>, uint64_t> fire_times_;

    std::map<uint32_t, std::vector<uint64_t>> gates_, notched_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint32_t>> windows_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint64_t>> spectra_;
    std::map<uint32_t, std::vector<std::pair<uint32_t, uint32_t>>> estimates_;
    std::map<uint32_t, std::array<uint32_t, 8>> after_reset_status_;
    std::vector<std::pair<uint32_t, uint32_t>> writes_;
    size_t writes_at_reset_ = 0;
    std::vector<uint32_t> triggers_;
    std::vector<Strobe> strobes_;
    std::map<uint32_t, std::vector<uint32_t>> expected_;
    std::map<uint32_t, std::vector<int>> pending_reads_;
    std::map<uint32_t, IntervalRead> interval_reads_;
    int64_t aim_latency_ps_ = 250000;

    // transmit pins
    bool dac_anchored_ = false;
    uint32_t dac_epoch_ = 0, dac_cycle_ = 0;
    std::array<int, 8> dac_previous_{};
    std::map<std::tuple<uint32_t, uint32_t, int>, PinPulse> pin_pulses_;
    uint64_t pin_words_ = 0, pin_nonzero_ = 0, pin_mismatches_ = 0;

    // capture download
    size_t download_left_ = 0;
    uint32_t download_hold_ = 0;
    std::vector<uint32_t> download_;
    uint64_t download_start_ps_ = 0, download_end_ps_ = 0;
    unsigned download_failures_ = 0;

    // clk_usb releases
    uint64_t usb_edges_ = 0, usb_release_ = 0;
    bool usb_in_reset_ = false;
    int64_t first_read_ = -1;

    int host_errors_ = 0;
};

// Which probes a comparison takes
using ProbeFilter = std::function<bool(int)>;

struct StreamComparisons {
    Comparison gates{"gate records"}, notched{"notched records"}, sdram{"SDRAM tile and status words"},
        windows{"FFT input windows"}, spectra{"FFT outputs"}, estimates{"estimator results"},
        fits{"wall, fit and flow blocks"};
    bool all_clean() const {
        return gates.clean() && notched.clean() && sdram.clean() && windows.clean() && spectra.clean() &&
               estimates.clean() && fits.clean();
    }
    void summary() const {
        for (const Comparison *comparison : {&gates, &notched, &sdram, &windows, &spectra, &estimates, &fits})
            comparison->summary();
    }
};

// Every stream the design made, for the probes of the filter, against one model run
StreamComparisons compare_streams(const SwitchRun &run, const SwitchReference &reference, const ProbeFilter &take) {
    StreamComparisons result;
    char where[96];
    for (const auto &[pulse, words] : run.gates()) {
        auto expected = reference.gates().find(pulse);
        if (expected == reference.gates().end())
            continue;
        for (size_t slot = 0; slot < words.size(); ++slot) {
            if (!take(int(slot / 64)))
                continue;
            std::snprintf(where, sizeof where, "pulse %u, slot %zu", pulse, slot);
            result.gates.compare(uint32_t(slot), uint32_t(words[slot] >> 36), uint32_t(expected->second[slot] >> 36),
                                 std::string(where) + " status");
            result.gates.compare(uint32_t(slot), uint32_t(words[slot] >> 18) & 0x3FFFF,
                                 uint32_t(expected->second[slot] >> 18) & 0x3FFFF, std::string(where) + " i");
            result.gates.compare(uint32_t(slot), uint32_t(words[slot]) & 0x3FFFF,
                                 uint32_t(expected->second[slot]) & 0x3FFFF, std::string(where) + " q");
        }
    }
    for (const auto &[pulse, words] : run.notched()) {
        auto expected = reference.notched().find(pulse);
        if (expected == reference.notched().end())
            continue;
        for (size_t slot = 0; slot < words.size(); ++slot) {
            if (!take(int(slot / 64)))
                continue;
            std::snprintf(where, sizeof where, "pulse %u, slot %zu", pulse, slot);
            result.notched.compare(uint32_t(slot), uint32_t(words[slot] >> 32), uint32_t(expected->second[slot] >> 32),
                                   std::string(where) + " status");
            result.notched.compare(uint32_t(slot), uint32_t(words[slot]), uint32_t(expected->second[slot]),
                                   std::string(where) + " i and q");
        }
    }

    // tile words of the tiles that the model has finished
    const uint32_t last_tile = reference.next_pulse() / 16;
    for (size_t index = 0; index < run.writes_before_reset(); ++index) {
        const auto [address, data] = run.sdram_writes()[index];
        auto expected = reference.sdram().find(address);
        if (expected == reference.sdram().end()) {
            if (sdram_place(address).ring_slot + 1 < int(last_tile))
                result.sdram.unexpected(address, data, "write to an address of no expected tile");
            continue;
        }
        const ExpectedWord &word = expected->second;
        if (word.tile + 1 >= last_tile || !take(word.probe))
            continue;
        std::snprintf(where, sizeof where, "%s tile %u, pulse %u, probe %d", word.status ? "status of" : "data of",
                      word.tile, word.pulse, word.probe);
        result.sdram.compare(address, data, word.data, where);
    }

    for (const auto &[key, words] : run.windows()) {
        auto expected = reference.windows().find(key);
        if (expected == reference.windows().end() || !take(int(key.second / 64)))
            continue;
        for (size_t k = 0; k < words.size(); ++k) {
            std::snprintf(where, sizeof where, "interval %u, slot %u, word %zu", key.first, key.second, k);
            result.windows.compare(uint32_t(k), words[k], expected->second[k], where);
        }
    }
    for (const auto &[key, words] : run.spectra()) {
        auto expected = reference.spectra().find(key);
        if (expected == reference.spectra().end() || !take(int(key.second / 64)))
            continue;
        for (size_t k = 0; k < words.size(); ++k) {
            std::snprintf(where, sizeof where, "interval %u, slot %u, bin %zu", key.first, key.second, k);
            result.spectra.compare(uint32_t(k), uint32_t(words[k] >> 18), uint32_t(expected->second[k] >> 18),
                                   std::string(where) + " re");
            result.spectra.compare(uint32_t(k), uint32_t(words[k] & 0x3FFFF), uint32_t(expected->second[k] & 0x3FFFF),
                                   std::string(where) + " im");
        }
    }
    for (const auto &[interval, results] : run.estimates()) {
        auto pass = reference.passes().find(interval);
        if (pass == reference.passes().end())
            continue;
        for (size_t slot = 0; slot < 512; ++slot) {
            if (!take(int(slot / 64)))
                continue;
            std::snprintf(where, sizeof where, "interval %u, slot %zu", interval, slot);
            result.estimates.compare(uint32_t(slot), results[slot].first, pass->second.results[0x200 + slot],
                                     std::string(where) + " power");
            result.estimates.compare(uint32_t(slot), results[slot].second, pass->second.results[0x400 + slot],
                                     std::string(where) + " flags and frequency");
        }
    }
    for (const auto &[interval, read] : run.interval_reads())
        for (int probe = 0; probe < 8; ++probe) {
            if (!take(probe))
                continue;
            const std::vector<uint32_t> &words = read.fits[size_t(probe)];
            auto fit = reference.fits().find({probe, words[0]});
            if (fit == reference.fits().end()) {
                result.fits.note("probe " + std::to_string(probe) + ": no model fit for interval " +
                                 std::to_string(words[0]));
                continue;
            }
            const auto expected = fit->second.words();
            for (size_t word = 0; word < 9; ++word) {
                std::snprintf(where, sizeof where, "probe %d, interval %u, word %zu", probe, words[0], word);
                result.fits.compare(kFitBase + 16 * uint32_t(probe) + uint32_t(word), words[word], expected[word], where);
            }
        }
    return result;
}

void print_tally(const char *what, const FrameTally &tally) {
    std::printf("  %s: %llu frames, %llu words compared (%llu expected nonzero), %llu differ, differing by probe",
                what, static_cast<unsigned long long>(tally.frames), static_cast<unsigned long long>(tally.words),
                static_cast<unsigned long long>(tally.nonzero), static_cast<unsigned long long>(tally.mismatches));
    for (uint64_t count : tally.probe_mismatches)
        std::printf(" %llu", static_cast<unsigned long long>(count));
    std::printf(", %llu of %llu frames after a clk_audio reset silent\n", static_cast<unsigned long long>(tally.reset_zero),
                static_cast<unsigned long long>(tally.reset_frames));
}

// Tracker phase after the rescale rule of the clutter notch
uint32_t rescaled(uint32_t theta, uint64_t frequency_new, uint64_t pri_new, uint64_t frequency_old, uint64_t pri_old) {
    const uint64_t a = frequency_new * pri_new, b = frequency_old * pri_old;
    const uint64_t q = b == 0 ? 0 : a >= 16 * b ? (1u << 20) - 1 : (a << 16) / b;
    const int64_t signed_theta = int32_t(theta << 8) >> 8;
    return uint32_t((signed_theta * int64_t(q)) >> 16) & 0xFFFFFF;
}

// Status words of one probe around a pulse, from the design's gate records
struct PulseStatus {
    bool seen = false;
    uint16_t status = 0;
};
PulseStatus gate_status(const SwitchRun &run, uint32_t pulse, int probe) {
    auto entry = run.gates().find(pulse);
    if (entry == run.gates().end() || entry->second.size() != 512)
        return {};
    return {true, uint16_t(entry->second[size_t(probe * 64)] >> 36)};
}

// Checks F1 to F3: status words, DAC pins and gate records around a switch at pulse c
void check_switch_pulse(const SwitchRun &run, const char *role, int probe, uint32_t c, bool from, bool to,
                        uint32_t active) {
    const std::string name = std::string("freq_switch: ") + role + " (probe " + std::to_string(probe) + ") ";
    const PulseStatus before = gate_status(run, c - 1, probe), at = gate_status(run, c, probe),
                      after = gate_status(run, c + 1, probe);
    std::printf("  probe %d status words: pulse %u 0x%04x, pulse %u 0x%04x, pulse %u 0x%04x\n", probe, c - 1,
                before.status, c, at.status, c + 1, after.status);
    check(before.seen && at.seen && after.seen && select_of(before.status) == from && select_of(at.status) == to &&
              (at.status & flowmon::kStatusChange) && !(at.status & flowmon::kStatusValid) &&
              generation_of(at.status) == ((generation_of(before.status) + 1) & 15) &&
              select_of(after.status) == to && !(after.status & flowmon::kStatusChange) && active == uint32_t(to),
          name + "F1: the status words carry the old select up to the switch, and at its pulse the new select, "
                 "settings change, valid 0 and the next generation, and the active select reads the new one");

    // F2: bank words on the DAC pins
    auto head = [&](uint32_t pulse) -> const PinPulse * {
        auto entry = run.pins().find({0, pulse, probe});
        return entry == run.pins().end() ? nullptr : &entry->second;
    };
    const PinPulse *last = head(c - 1), *first = head(c);
    const int old_word = run.first_word(probe, from), new_word = run.first_word(probe, to);
    bool pins = last && first && last->head[6] == old_word && first->head[6] == new_word;
    for (int cycle = 1; pins && cycle <= 3; ++cycle)
        pins = first->head[size_t(cycle)] != 0 && first->head[size_t(cycle)] != new_word;
    pins = pins && first->head[4] == 0 && first->head[5] == 0;
    if (last && first)
        std::printf("  probe %d DAC pins: pulse %u cycle 6 %d (bank %d word 0 is %d), pulse %u cycles 1 to 6 %d %d %d "
                    "%d %d %d (bank %d word 0 is %d)\n",
                    probe, c - 1, last->head[6], int(from), old_word, c, first->head[1], first->head[2],
                    first->head[3], first->head[4], first->head[5], first->head[6], int(to), new_word);
    check(pins, name + "F2: the DAC pins play the old bank through the pulse before the switch and in cycles 1 to 3 "
                       "of its pulse, and word 0 of the new bank in cycle 6");

    // F3: the records of pulse c - 1 are those of the old word, pulse c of the new one
    auto records_equal = [&](const SwitchReference &reference, uint32_t pulse) {
        auto got = run.gates().find(pulse);
        auto want = reference.gates().find(pulse);
        if (got == run.gates().end() || want == reference.gates().end())
            return false;
        for (int gate = 0; gate < 64; ++gate)
            if (got->second[size_t(probe * 64 + gate)] != want->second[size_t(probe * 64 + gate)])
                return false;
        return true;
    };
    // the model without any switch demodulates every pulse with FREQ0
    check(records_equal(run.reference(), c - 1) && records_equal(run.reference(), c) &&
              records_equal(run.reference(), c + 1) && records_equal(run.plain(), c - 1) == !from &&
              records_equal(run.plain(), c) == !to && records_equal(run.plain(), c + 1) == !to,
          name + "F3: the gate records of the pulse before the switch equal the model with the old frequency word "
                 "and those of its pulse and the next with the new one");
}

// Checks F6 to F10 of a probe that switches at interval j and stays
void check_results(const SwitchRun &run, const char *role, int probe, uint32_t j, bool from, bool to,
                   uint32_t invalid_last) {
    const std::string name = std::string("freq_switch: ") + role + " (probe " + std::to_string(probe) + ") ";
    const uint32_t c = 32 * j;

    // F6: notch output of the change pulse
    auto notched = run.notched().find(c);
    bool zero = notched != run.notched().end();
    for (int gate = 0; zero && gate < 64; ++gate)
        zero = uint32_t(notched->second[size_t(probe * 64 + gate)]) == 0;
    check(zero, name + "F6: the records of the switch pulse leave the notch as zero I and Q");

    // F7 and F8 from the estimator stream
    bool invalid = true, seen = true;
    for (uint32_t interval = j; interval <= invalid_last; ++interval) {
        auto entry = run.estimates().find(interval);
        if (entry == run.estimates().end()) {
            seen = false;
            continue;
        }
        for (int gate = 0; gate < 64; ++gate) {
            const auto [power, flags] = entry->second[size_t(probe * 64 + gate)];
            const uint8_t est = uint8_t(flags >> 16);
            invalid = invalid && power == 0 && (flags & 0xFFFF) == 0 && !(est & 1) && (est & 4);
        }
    }
    bool restart = false;
    auto first_valid = run.estimates().find(invalid_last + 1);
    if (first_valid != run.estimates().end()) {
        restart = true;
        for (int gate = 0; gate < 64; ++gate) {
            const uint8_t est = uint8_t(first_valid->second[size_t(probe * 64 + gate)].second >> 16);
            restart = restart && (est & 1) && (est & 0x20);
        }
    }
    std::printf("  probe %d spectra %u to %u %s, spectrum %u %s\n", probe, j, invalid_last,
                invalid && seen ? "invalid for the mode change" : "not all invalid", invalid_last + 1,
                restart ? "valid and restarted" : "not valid with a restart");
    check(invalid && seen, name + "F7: the spectra from the switch interval to j + E are invalid for the mode change "
                                  "with zero power and frequency");
    check(restart, name + "F7: the spectrum after them is valid and restarts the average");

    bool bank_unchanged = true, bank_seen = false;
    auto held = run.interval_reads().find(j - 1);
    for (uint32_t interval = j; interval <= invalid_last && held != run.interval_reads().end(); ++interval) {
        auto read = run.interval_reads().find(interval);
        if (read == run.interval_reads().end() || !read->second.bank.count(probe) || !held->second.bank.count(probe))
            continue;
        bank_seen = true;
        bank_unchanged = bank_unchanged && read->second.bank.at(probe) == held->second.bank.at(probe);
    }
    check(bank_seen && bank_unchanged, name + "F7: the invalid spectra leave the bank words of the probe unchanged");

    bool select_right = true;
    uint32_t selects_seen = 0;
    for (const auto &[interval, results] : run.estimates()) {
        if (interval + 3 < j || interval > invalid_last + 1)
            continue;
        for (int gate = 0; gate < 64; ++gate) {
            const bool bit = (results[size_t(probe * 64 + gate)].second >> 16) & 0x40;
            select_right = select_right && bit == (interval < j ? from : to);
        }
        ++selects_seen;
    }
    check(select_right && selects_seen >= 4,
          name + "F8: est_flags bit 6 holds the old select up to the spectrum before the switch and the new one from it");

    // F9 and F10 from the result blocks
    auto block = [&](uint32_t interval) -> const std::vector<uint32_t> * {
        auto read = run.interval_reads().find(interval);
        if (read == run.interval_reads().end() || read->second.fits[size_t(probe)].size() != 9 ||
            read->second.fits[size_t(probe)][0] != interval)
            return nullptr;
        return &read->second.fits[size_t(probe)];
    };
    const std::vector<uint32_t> *before = block(j - 1);
    bool hold = before != nullptr;
    for (uint32_t interval = j; hold && interval <= invalid_last; ++interval) {
        const std::vector<uint32_t> *words = block(interval);
        hold = words && ((*words)[1] & flowmon::kFlagHold) && ((*words)[1] & flowmon::kFlagSpectraInvalid) &&
               !((*words)[1] & flowmon::kFlagValid) && (*words)[8] == (*before)[8];
    }
    const std::vector<uint32_t> *after = block(invalid_last + 1);
    std::printf("  probe %d blocks: %u flags 0x%08x average %d, %u flags 0x%08x average %d\n", probe, j - 1,
                before ? (*before)[1] : 0, before ? int32_t((*before)[8]) : 0, invalid_last + 1,
                after ? (*after)[1] : 0, after ? int32_t((*after)[8]) : 0);
    check(hold, name + "F9: the result blocks of the invalid spectra hold, and their FLOW_AVERAGE is that of the "
                       "block before the switch");
    check(before && ((*before)[1] & flowmon::kFlagValid) && bool((*before)[1] & (1u << 9)) == from,
          name + "F10: the block before the switch is valid with FLAGS bit 9 naming the old frequency");
    check(after && ((*after)[1] & flowmon::kFlagValid) && ((*after)[1] & flowmon::kFlagRestart) &&
              bool((*after)[1] & (1u << 9)) == to,
          name + "F10: the first valid block after the switch restarts the average with FLAGS bit 9 naming the new "
                 "frequency");

    // the echo block of the switch interval holds the 31 pulses after the change pulse
    bool echo_right = false;
    for (const auto &[interval, read] : run.interval_reads()) {
        auto block = run.reference().echoes().find(read.echo_interval);
        if (read.echo_interval == j && read.echo_counts.size() == 8 && block != run.reference().echoes().end())
            echo_right = read.echo_counts[size_t(probe)] == 31 && block->second.count[size_t(probe)] == 31;
    }
    check(echo_right, name + "the interval echo power of the switch interval counts the 31 good pulses after the "
                             "change pulse");

    // F11: the probe is reloading until the decision of the first valid interval
    bool reloading = true, read_any = false;
    for (uint32_t interval = j; interval <= invalid_last; ++interval) {
        auto read = run.interval_reads().find(interval);
        if (read == run.interval_reads().end())
            continue;
        read_any = true;
        reloading = reloading && ((read->second.probe_states >> (2 * probe)) & 3) == 0;
    }
    check(read_any && reloading, name + "F11: PROBE_STATES shows the probe in RELOAD after every decision before the "
                                        "first valid result");
}

}  // namespace

void test_freq_switch(const Options &options, bool full, const std::string &scenario_path) {
    SwitchSetup setup;
    setup.full = full;
    setup.settling = full ? 135 : 20;
    const unsigned settling = setup.settling;
    const uint32_t extra = 3 + settling / 32;            // E
    const uint32_t first_valid = 1 + extra + 1;          // after the mode change at pulse 32
    const uint32_t j_single = first_valid + 1;
    const uint32_t j_next = j_single + 1;
    const uint32_t j_download = j_single + 3;
    const uint32_t j_pri = j_single + extra + 3;
    const uint32_t new_pri = 6400;

    // Emboli on the trigger probe and on the single probe, centred on the
    // single switch. The capture then holds the switches at j and j + 1, and
    // with the single probe reloading the two rises are no artifact.
    auto scenario = flowmon::scenario::read_scenario(scenario_path);
    flowmon::scenario::Embolus embolus;
    embolus.first_pulse = 32 * j_single - 12;
    embolus.pulses = 24;
    embolus.level_db = 48.0;
    embolus.radius_fraction = 0.3;
    scenario.probe[size_t(kEmbolus)].emboli.push_back(embolus);
    scenario.probe[size_t(kSingle)].emboli.push_back(embolus);

    std::printf("freq_switch: settling count %u, E = %u; probe %d switches at interval %u, probe %d at %u, probe %d "
                "at %u and back at %u, probe %d at %u during the download, probe %d in the fire cycle of %u, "
                "probes %d and %d with the PRI change at %u\n",
                settling, extra, kSingle, j_single, kNext, j_next, kRoundTrip, j_single, j_next, kDownload,
                j_download, kFireCycle, j_download, kPriLoad, kFireCycle, j_pri);
    SwitchRun run(options, scenario, setup);
    TopBench &bench = run.bench();
    check(run.bring_up(), "freq_switch: the PLLs lock and every domain leaves reset");
    run.configure();
    run.write(kCapturePre, {4, 1});
    run.write(kEventControl, {0x17u << 8 | 1});
    run.write(kErrors, {0xFFFF});
    for (uint32_t interval = 3; interval <= j_pri - 1; ++interval)
        run.read_after_pass(interval, interval + 1 >= j_single && interval <= j_single + extra + 1
                                          ? std::vector<int>{kSingle, kNext}
                                          : std::vector<int>{});

    // F5: FREQ_SELECT written without APPLY stays in the shadow across the boundary before the switches
    run.run_to(32 * (j_single - 1) - 8);
    run.write(probe_base(kPriLoad) + kFreqSelect, {1});
    run.run_to(32 * (j_single - 1) + 1);
    const uint32_t unloaded = run.read_word(probe_base(kPriLoad) + kActiveSelect);
    const uint32_t shadow = run.read_word(probe_base(kPriLoad) + kFreqSelect);

    // switches at j: the single probe and the round trip
    std::map<std::pair<int, uint32_t>, uint32_t> read_back, active_after;
    auto request = [&](int probe, bool select, uint32_t boundary) {
        run.write(probe_base(probe) + kFreqSelect, {select ? 1u : 0u});
        read_back[{probe, boundary}] = run.read_word(probe_base(probe) + kFreqSelect);
        run.stimulus().plan_select(probe, boundary, select);
    };
    auto confirm = [&](uint32_t boundary, std::vector<int> probes) {
        for (int probe : probes)
            active_after[{probe, boundary}] = run.read_word(probe_base(probe) + kActiveSelect);
    };
    run.run_to(32 * j_single - 6);
    request(kSingle, true, 32 * j_single);
    request(kRoundTrip, true, 32 * j_single);
    const uint32_t generations_before = run.read_word(kGeneration);
    run.write(flowmon::kApplyAddress, {1u << kSingle | 1u << kRoundTrip});

    // trackers of pulse c, read in pulse c + 1 outside the update window
    std::map<std::pair<int, uint32_t>, std::pair<uint32_t, uint32_t>> trackers;
    auto read_trackers = [&](uint32_t pulse, std::vector<int> probes) {
        run.run_to_cycle(pulse + 1, 2500);
        for (int probe : probes) {
            std::vector<uint32_t> words;
            run.read(probe_base(probe) + kTrackProximal, 2, words);
            trackers[{probe, pulse}] = {words[0], words[1]};
        }
    };
    read_trackers(32 * j_single - 1, {kSingle, kRoundTrip});
    read_trackers(32 * j_single, {kSingle, kRoundTrip});
    confirm(32 * j_single, {kSingle, kRoundTrip});

    // F25: a clk_audio reset during the mute of the switch
    run.run_to(32 * j_single + 3);
    const uint64_t missed_before = run.audio_missed();
    run.write(kReset, {1u << 5});
    bench.wait_for([&] { return bench.resets().audio; }, 20.0);
    bench.wait_for([&] { return !bench.resets().audio; }, 20.0);
    uint32_t audio_status = 0;
    flowmon::Response audio_response;
    const bool audio_answered =
        transact(bench, flowmon::encode_read(kAudioRequests, 1), audio_response, 100.0) &&
        (audio_status = audio_response.header.status) == flowmon::status_done;
    std::printf("freq_switch: clk_audio reset in pulse %u, AUDIO_REQUESTS read at once: status %u\n",
                run.current_pulse(), audio_status);

    // j + 1: the next probe, and the round trip back
    run.run_to(32 * j_next - 6);
    request(kNext, true, 32 * j_next);
    request(kRoundTrip, false, 32 * j_next);
    run.write(flowmon::kApplyAddress, {1u << kNext | 1u << kRoundTrip});
    read_trackers(32 * j_next - 1, {kNext, kRoundTrip});
    read_trackers(32 * j_next, {kNext, kRoundTrip});
    confirm(32 * j_next, {kNext, kRoundTrip});
    const uint32_t generations_after = run.read_word(kGeneration);

    // the capture around the switches, downloaded while probe 2 switches
    const auto *expected_capture = [&]() {
        uint32_t state = 0;
        const uint32_t limit = 32 * j_single + 100;
        while (run.pulse() < limit) {
            run.run_to(run.pulse() + 1);
            state = run.read_word(kCaptureState);
            if ((state & 3) == 2)
                break;
        }
        std::printf("freq_switch: 0x00200 reads 0x%08x at pulse %u, design triggers at pulses", state, run.pulse());
        for (uint32_t pulse : run.rtl_triggers())
            std::printf(" %u", pulse);
        std::printf("\n");
        run.run_to(run.pulse() + 2);
        run.progress();
        return run.expected_capture(1);
    }();
    check(expected_capture != nullptr && !run.rtl_triggers().empty(),
          "freq_switch: the embolus triggers a capture in the design and the model");
    run.start_download(expected_capture ? expected_capture->size() : 8, 32 * j_download + 1);
    run.run_to(32 * j_download - 8);
    request(kDownload, true, 32 * j_download);
    run.write(flowmon::kApplyAddress, {1u << kDownload});

    // F4: FREQ_SELECT strobed at the front end in the fire cycle of a boundary that loads the probe
    run.write(flowmon::kApplyAddress, {1u << kFireCycle});
    const uint32_t fire_pulse = 32 * j_download - 1;
    const uint32_t fire_cycle = run.stimulus().planned_interval(fire_pulse) - uint32_t(chain_delay(kFireCycle));
    Strobe landed{};
    const bool aimed = run.aim_write(probe_base(kFireCycle) + kFreqSelect, 1, 0, fire_pulse, fire_cycle, landed);
    std::printf("freq_switch: FREQ_SELECT of probe %d strobed at the decoder in pulse %u cycle %u, aimed at cycle %u%s\n",
                kFireCycle, landed.pulse, landed.cycle, fire_cycle, aimed ? "" : ", missed");
    run.run_to(32 * j_download + 2);
    confirm(32 * j_download, {kDownload});
    const uint32_t fire_active = run.read_word(probe_base(kFireCycle) + kActiveSelect);
    const uint32_t fire_shadow = run.read_word(probe_base(kFireCycle) + kFreqSelect);
    while (run.downloading())
        run.run_to(run.pulse() + 1);
    std::printf("freq_switch: capture downloaded from %.3f to %.3f ms, %zu words\n", run.download_start_ps() * 1e-9,
                run.download_end_ps() * 1e-9, run.download().size());

    // F23: a clk_usb reset with the select in the shadow, read back in the
    // first cycle after it, and still not loaded after the next boundary
    uint32_t reset_status = 99;
    run.write(kReset, {1u << 4}, &reset_status);
    bench.wait_for([&] { return bench.resets().usb; }, 20.0);
    flowmon::Response shadow_response;
    bench.host().send(flowmon::encode_read(probe_base(kFireCycle) + kFreqSelect, 1));
    const bool shadow_answered = bench.wait_for([&] { return bench.reader().ready(); }, 100.0);
    if (shadow_answered)
        shadow_response = bench.reader().pop();
    std::printf("freq_switch: clk_usb reset in pulse %u, FREQ_SELECT read in usb_clk cycle %lld after it: status %u, "
                "0x%x\n",
                run.current_pulse(), static_cast<long long>(run.first_read_after_usb_reset()),
                shadow_answered ? shadow_response.header.status : 99u,
                shadow_response.data.empty() ? 0u : shadow_response.data[0]);
    bench.run_for_us(10.0);
    run.run_to(32 * (j_download + 1) + 2);
    const uint32_t usb_active = run.read_word(probe_base(kFireCycle) + kActiveSelect);
    const uint32_t usb_shadow = run.read_word(probe_base(kFireCycle) + kFreqSelect);

    // the PRI change, with the single probe back to FREQ0 and the pending select of probe 3
    run.run_to(32 * j_pri - 6);
    run.stimulus().plan_interval(32 * j_pri, new_pri);
    request(kSingle, false, 32 * j_pri);
    run.stimulus().plan_select(kPriLoad, 32 * j_pri, true);
    run.stimulus().plan_select(kFireCycle, 32 * j_pri, true);
    const uint32_t generations_pri = run.read_word(kGeneration);
    run.write(flowmon::kPriAddress, {new_pri});
    read_trackers(32 * j_pri - 1, {kSingle, kPriLoad});
    read_trackers(32 * j_pri, {kSingle, kPriLoad});
    confirm(32 * j_pri, {kSingle, kPriLoad, kFireCycle});
    const uint32_t generations_pri_after = run.read_word(kGeneration);
    const uint32_t pri_active = run.read_word(probe_base(kPriLoad) + kActiveSelect);

    // F20: fifteen more loads of probe 3 with no valid spectrum between them
    const uint32_t last_load = full ? j_pri + 15 : j_pri;
    const uint32_t run_end = full ? last_load + extra + 1 : j_pri;
    if (full) {
        for (uint32_t interval = j_pri - 1; interval <= run_end; ++interval)
            run.read_after_pass(interval);
        const auto &setup = scenario.probe[size_t(kPriLoad)];
        int shift = 0;
        while ((1 << shift) < setup.cic_length[3])
            ++shift;
        for (uint32_t boundary = j_pri + 1; boundary <= last_load; ++boundary) {
            run.run_to(32 * boundary - 6);
            const uint32_t delay = uint32_t(setup.gate_delay) + (boundary % 2);
            run.write(probe_base(kPriLoad) + 0x05, {delay | uint32_t(shift) << 16});
            run.write(flowmon::kApplyAddress, {1u << kPriLoad});
        }
        run.run_to(run.results_pulse(run_end) + 1);
    }

    // the switch whose hold the clk_sample reset will cut, the PRI change in the short run
    uint32_t hold_boundary = j_pri;
    if (full) {
        hold_boundary = run.pulse() / 32 + 1;
        run.run_to(32 * hold_boundary - 6);
        request(kSingle, true, 32 * hold_boundary);
        run.write(flowmon::kApplyAddress, {1u << kSingle});
    }
    run.run_to(32 * hold_boundary + 46);
    run.progress();

    // everything so far against the model, before the clk_sample reset
    std::printf("freq_switch: compare with the model at pulse %u\n", run.reference().next_pulse());
    StreamComparisons all = compare_streams(run, run.reference(), [](int) { return true; });
    all.summary();
    check(all.gates.clean() && all.notched.clean(),
          "freq_switch: every gate record and notched record equals the model");
    check(all.sdram.clean(), "freq_switch: every SDRAM tile and status word equals the model");
    check(all.windows.clean() && all.spectra.clean(), "freq_switch: every FFT input window and output equals the model");
    check(all.estimates.clean(), "freq_switch: every estimator result equals the model");
    check(all.fits.clean(), "freq_switch: every wall, fit and flow block read equals the model");
    std::printf("  DAC pins: %llu words compared (%llu expected nonzero), %llu mismatches\n",
                static_cast<unsigned long long>(run.pin_words()), static_cast<unsigned long long>(run.pin_nonzero()),
                static_cast<unsigned long long>(run.pin_mismatches()));
    check(run.pin_mismatches() == 0 && run.pin_nonzero() > 0,
          "freq_switch: every DAC pin word equals the transmit model");

    // F13: the probes that never switch against a model run without any switch
    auto steady = [](int probe) { return probe == kSteady[0] || probe == kSteady[1]; };
    StreamComparisons others = compare_streams(run, run.plain(), steady);
    std::printf("  probes %d and %d against the model without the switches:\n", kSteady[0], kSteady[1]);
    others.summary();
    check(others.all_clean(), "freq_switch: F13 every record, tile word, spectrum and result of the probes that do not "
                              "switch equals a model run without the switches");

    // F1 to F3 at every switch
    auto active = [&](int probe, uint32_t boundary) {
        auto entry = active_after.find({probe, boundary});
        return entry == active_after.end() ? 2u : entry->second;
    };
    check_switch_pulse(run, "single switch", kSingle, 32 * j_single, false, true, active(kSingle, 32 * j_single));
    check_switch_pulse(run, "next interval", kNext, 32 * j_next, false, true, active(kNext, 32 * j_next));
    check_switch_pulse(run, "round trip out", kRoundTrip, 32 * j_single, false, true,
                       active(kRoundTrip, 32 * j_single));
    check_switch_pulse(run, "round trip back", kRoundTrip, 32 * j_next, true, false, active(kRoundTrip, 32 * j_next));
    check_switch_pulse(run, "during the download", kDownload, 32 * j_download, false, true,
                       active(kDownload, 32 * j_download));
    check_switch_pulse(run, "clk_usb reset", kFireCycle, 32 * j_pri, false, true, active(kFireCycle, 32 * j_pri));
    check_switch_pulse(run, "PRI change", kPriLoad, 32 * j_pri, false, true, active(kPriLoad, 32 * j_pri));
    check_switch_pulse(run, "PRI change back", kSingle, 32 * j_pri, true, false, active(kSingle, 32 * j_pri));
    bool read_back_right = !read_back.empty();
    for (const auto &[key, value] : read_back)
        if (value != (run.stimulus().planned_select(key.first, key.second) ? 1u : 0u)) {
            read_back_right = false;
            std::printf("    FREQ_SELECT of probe %d read back 0x%x before the switch at pulse %u\n", key.first,
                        value, key.second);
        }
    check(read_back_right, "freq_switch: F1 FREQ_SELECT reads back the written select before each APPLY");

    // F6 trackers and F7 to F11 for the two probes that switch once and stay (F17)
    auto tracker_check = [&](const char *role, int probe, uint32_t c, uint64_t f_new, uint64_t p_new, uint64_t f_old,
                             uint64_t p_old) {
        const std::string name = std::string("freq_switch: ") + role + " (probe " + std::to_string(probe) + ") ";
        const flowmon::TrackerReport *old_report = run.reference().tracker_report(probe, c - 1);
        const flowmon::TrackerReport *new_report = run.reference().tracker_report(probe, c);
        auto got = trackers.find({probe, c});
        auto got_old = trackers.find({probe, c - 1});
        bool right = old_report && new_report && got != trackers.end() && got_old != trackers.end();
        if (right) {
            std::printf("  probe %d trackers: pulse %u 0x%06x 0x%06x (model 0x%06x 0x%06x), pulse %u 0x%06x 0x%06x "
                        "(model 0x%06x 0x%06x, rule 0x%06x 0x%06x)\n",
                        probe, c - 1, got_old->second.first, got_old->second.second, old_report->proximal,
                        old_report->distal, c, got->second.first, got->second.second, new_report->proximal,
                        new_report->distal, rescaled(old_report->proximal, f_new, p_new, f_old, p_old),
                        rescaled(old_report->distal, f_new, p_new, f_old, p_old));
            right = got_old->second.first == old_report->proximal && got_old->second.second == old_report->distal &&
                    got->second.first == new_report->proximal && got->second.second == new_report->distal &&
                    new_report->proximal == rescaled(old_report->proximal, f_new, p_new, f_old, p_old) &&
                    new_report->distal == rescaled(old_report->distal, f_new, p_new, f_old, p_old) &&
                    (old_report->proximal | old_report->distal) != 0;
        }
        check(right, name + "F6: the tracker report of the switch pulse holds both phases rescaled by the clutter "
                            "notch rule, and the design's trackers read the same");
    };
    const auto &setups = scenario.probe;
    const uint32_t pri = uint32_t(scenario.pri_cycles);
    tracker_check("single switch", kSingle, 32 * j_single, kSecondWord[kSingle], pri, setups[kSingle].frequency_word, pri);
    tracker_check("next interval", kNext, 32 * j_next, kSecondWord[kNext], pri, setups[kNext].frequency_word, pri);
    check_results(run, "single switch", kSingle, j_single, false, true, j_single + extra);
    check_results(run, "next interval", kNext, j_next, false, true, j_next + extra);

    // F15 and D1: the switch back at the next boundary
    {
        const std::string name = "freq_switch: round trip (probe " + std::to_string(kRoundTrip) + ") ";
        tracker_check("round trip out", kRoundTrip, 32 * j_single, kSecondWord[kRoundTrip], pri,
                      setups[kRoundTrip].frequency_word, pri);
        tracker_check("round trip back", kRoundTrip, 32 * j_next, setups[kRoundTrip].frequency_word, pri,
                      kSecondWord[kRoundTrip], pri);
        const flowmon::TrackerReport *start = run.reference().tracker_report(kRoundTrip, 32 * j_single - 1);
        const flowmon::TrackerReport *back = run.reference().tracker_report(kRoundTrip, 32 * j_next);
        const flowmon::TrackerReport *before_back = run.reference().tracker_report(kRoundTrip, 32 * j_next - 1);
        if (start && back && before_back)
            std::printf("  probe %d proximal tracker 0x%06x before the round trip, 0x%06x before the switch back, "
                        "0x%06x after it\n",
                        kRoundTrip, start->proximal, before_back->proximal, back->proximal);
        const unsigned steps = (generation_nibble(generations_after, kRoundTrip) -
                                generation_nibble(generations_before, kRoundTrip)) & 15;
        check(steps == 2, name + "F15: the generation steps twice");
        const uint32_t last = j_single + extra + 1;
        bool invalid = true, seen = true;
        for (uint32_t interval = j_single; interval <= last; ++interval) {
            auto entry = run.estimates().find(interval);
            if (entry == run.estimates().end()) {
                seen = false;
                continue;
            }
            for (int gate = 0; gate < 64; ++gate) {
                const uint8_t est = uint8_t(entry->second[size_t(kRoundTrip * 64 + gate)].second >> 16);
                invalid = invalid && !(est & 1) && (est & 4);
            }
        }
        check(invalid && seen, name + "F15: the spectra from j to j + E + 1 are invalid for the mode change");
        auto read = run.interval_reads().find(last + 1);
        const bool restarts = read != run.interval_reads().end() && read->second.fits[kRoundTrip][0] == last + 1 &&
                              (read->second.fits[kRoundTrip][1] & flowmon::kFlagValid) &&
                              (read->second.fits[kRoundTrip][1] & flowmon::kFlagRestart) &&
                              !(read->second.fits[kRoundTrip][1] & (1u << 9));
        check(restarts, name + "F15: block j + E + 2 is valid at FREQ0 and restarts the flow average");

        // The walls of the scenario move by well under 0.01 cycle per pulse,
        // so a quarter cycle less that around 0 holds every wall phase of
        // the stimulus at FREQ0.
        bool near_wall = true;
        uint32_t reports = 0;
        for (uint32_t pulse = 32 * j_next; pulse < run.reference().next_pulse(); ++pulse) {
            const flowmon::TrackerReport *report = run.reference().tracker_report(kRoundTrip, pulse);
            if (!report)
                continue;
            ++reports;
            for (uint32_t theta : {report->proximal, report->distal}) {
                const int32_t phase = int32_t(theta << 8) >> 8;
                near_wall = near_wall && std::abs(phase) < 0x400000 - 0x28F5C;
            }
        }
        check(near_wall && reports > 64, name + "F19: every tracker phase after the switch back lies within a quarter "
                                                "cycle per pulse of the wall phase at FREQ0");
    }

    // F4, F5 and F23
    {
        const std::string name = "freq_switch: fire cycle (probe " + std::to_string(kFireCycle) + ") ";
        const PulseStatus at = gate_status(run, 32 * j_download, kFireCycle);
        const PulseStatus before = gate_status(run, 32 * j_download - 1, kFireCycle);
        check(aimed && at.seen && before.seen && !select_of(at.status) && (at.status & flowmon::kStatusChange) &&
                  generation_of(at.status) == ((generation_of(before.status) + 1) & 15) && fire_active == 0 &&
                  fire_shadow == 1,
              name + "F4: FREQ_SELECT strobed at the front end in the fire cycle of a loading boundary leaves the "
                     "select unchanged there, with the settings change and a generation step");
        check(reset_status == flowmon::status_done && shadow_answered &&
                  shadow_response.header.status == flowmon::status_done && shadow_response.data.size() == 1 &&
                  shadow_response.data[0] == 1 && usb_shadow == 1 && usb_active == 0,
              name + "F23: after a clk_usb reset FREQ_SELECT reads the new select in the first access and the active "
                     "select the old one after the next boundary");
        const PulseStatus late = gate_status(run, 32 * j_pri, kFireCycle);
        check(late.seen && select_of(late.status) && (late.status & flowmon::kStatusChange),
              name + "F4 and F23: the select kept in the shadow loads with the PRI write");
    }
    {
        const std::string name = "freq_switch: PRI load (probe " + std::to_string(kPriLoad) + ") ";
        const PulseStatus boundary = gate_status(run, 32 * (j_single - 1), kPriLoad);
        check(unloaded == 0 && shadow == 1 && boundary.seen && !select_of(boundary.status) &&
                  !(boundary.status & flowmon::kStatusChange),
              name + "F5: FREQ_SELECT written without APPLY is not loaded at the next boundary");
        check(pri_active == 1, name + "F5: the PRI write loads the select waiting in the shadow");
    }

    // F14: the PRI change and the single probe's switch back at one boundary
    {
        const std::string name = "freq_switch: PRI change (probe " + std::to_string(kSingle) + ") ";
        const PulseStatus at = gate_status(run, 32 * j_pri, kSingle), after = gate_status(run, 32 * j_pri + 1, kSingle);
        const unsigned steps =
            (generation_nibble(generations_pri_after, kSingle) - generation_nibble(generations_pri, kSingle)) & 15;
        check(steps == 1 && at.seen && after.seen && (at.status & flowmon::kStatusChange) &&
                  !(after.status & flowmon::kStatusChange) && !select_of(at.status),
              name + "F14: a switch and a PRI change at one boundary give one generation step and one settings "
                     "change pulse");
        tracker_check("PRI change", kSingle, 32 * j_pri, setups[kSingle].frequency_word, new_pri, kSecondWord[kSingle],
                      pri);
        tracker_check("PRI load", kPriLoad, 32 * j_pri, kSecondWord[kPriLoad], new_pri, setups[kPriLoad].frequency_word,
                      pri);
        bool invalid = true, seen = false;
        const uint32_t last = full ? j_pri + extra : j_pri;
        for (uint32_t interval = j_pri; interval <= last; ++interval) {
            auto entry = run.estimates().find(interval);
            if (entry == run.estimates().end())
                continue;
            seen = true;
            for (int gate = 0; gate < 64; ++gate) {
                const uint8_t est = uint8_t(entry->second[size_t(kSingle * 64 + gate)].second >> 16);
                invalid = invalid && !(est & 1) && (est & 4);
            }
        }
        check(invalid && seen, name + "F14: the spectra after the switch with the PRI change are invalid for the "
                                      "mode change");
        if (full) {
            auto next = run.estimates().find(j_pri + extra + 1);
            bool restart = next != run.estimates().end();
            for (int gate = 0; restart && gate < 64; ++gate)
                restart = (uint8_t(next->second[size_t(kSingle * 64 + gate)].second >> 16) & 0x21) == 0x21;
            check(restart, name + "F14: the invalid run is that of a single switch and the next spectrum restarts");

            // sixteen loads of probe 3 in a row, the first of them a switch
            const std::string wrap = "freq_switch: generation wrap (probe " + std::to_string(kPriLoad) + ") ";
            auto first = run.estimates().find(last_load + extra + 1);
            bool wrapped = first != run.estimates().end();
            for (int gate = 0; wrapped && gate < 64; ++gate)
                wrapped = (uint8_t(first->second[size_t(kPriLoad * 64 + gate)].second >> 16) & 0x61) == 0x61;
            auto read = run.interval_reads().find(last_load + extra + 1);
            const bool flow_restart = read != run.interval_reads().end() &&
                                      (read->second.fits[kPriLoad][1] & flowmon::kFlagValid) &&
                                      (read->second.fits[kPriLoad][1] & flowmon::kFlagRestart);
            check(wrapped && flow_restart, wrap + "F20: after 16 loads the first valid spectrum and result restart "
                                                  "their averages");
        }
    }

    // F16: the capture and its download
    {
        const std::vector<uint32_t> &stream = run.download();
        bool equal = expected_capture && stream.size() == expected_capture->size() && run.download_failures() == 0;
        size_t mismatches = 0;
        for (size_t index = 0; expected_capture && index < std::min(stream.size(), expected_capture->size()); ++index)
            if (stream[index] != (*expected_capture)[index] && mismatches++ < 4)
                std::printf("    capture word %zu: got 0x%08x, expected 0x%08x\n", index, stream[index],
                            (*expected_capture)[index]);
        equal = equal && mismatches == 0;
        std::printf("  capture: %zu words downloaded, %zu differ from the model\n", stream.size(), mismatches);

        // status words of the switching probes at their switch pulses
        std::map<std::pair<uint32_t, int>, uint16_t> status;
        for (size_t tile = 0; 8 + (tile + 1) * kStreamWordsPerTile <= stream.size(); ++tile) {
            const size_t base = 8 + tile * kStreamWordsPerTile;
            const uint32_t sequence = (stream[base + 1] & 0xFFFF0000u) | (stream[base] >> 16);
            for (int pulse = 0; pulse < 16; ++pulse)
                for (int probe = 0; probe < 8; ++probe)
                    status[{sequence * 16 + uint32_t(pulse), probe}] = uint16_t(stream[base + size_t(8 * pulse + probe)]);
        }
        int switches_found = 0;
        bool states_right = true;
        for (const auto &[probe, pulse, to] :
             std::vector<std::tuple<int, uint32_t, bool>>{{kSingle, 32 * j_single, true},
                                                           {kRoundTrip, 32 * j_single, true},
                                                           {kNext, 32 * j_next, true},
                                                           {kRoundTrip, 32 * j_next, false}}) {
            auto at = status.find({pulse, probe});
            if (at == status.end())
                continue;
            uint32_t previous = pulse - 1;
            while (status.count({previous, probe}) && (status[{previous, probe}] & flowmon::kStatusOverrun))
                --previous;
            auto before = status.find({previous, probe});
            if (at->second & flowmon::kStatusOverrun)
                continue;
            ++switches_found;
            std::printf("  capture status of probe %d: pulse %u 0x%04x, pulse %u 0x%04x\n", probe, previous,
                        before == status.end() ? 0 : before->second, pulse, at->second);
            states_right = states_right && before != status.end() && (at->second & flowmon::kStatusChange) &&
                           select_of(at->second) == to &&
                           generation_of(at->second) == ((generation_of(before->second) + 1) & 15);
        }
        check(equal, "freq_switch: F16 every word of the capture downloaded during a switch equals the model");
        check(switches_found >= 3 && states_right,
              "freq_switch: F16 the capture status words show each switch inside the window with bit 5 set, bit 6 "
              "naming the new frequency and the next generation");
        const uint64_t boundary = run.fire_time(0, 32 * j_download);
        check(boundary > run.download_start_ps() && boundary < run.download_end_ps(),
              "freq_switch: F16 the switch during the download loads while the capture is read");
    }

    // F11 and D10: triggers and counts against the model
    {
        const flowmon::SystemModel &model = run.reference().model();
        const uint32_t events = run.read_word(kEventCount), artifacts = run.read_word(kArtifactCount);
        const uint32_t last_probe = run.read_word(kLastProbe);
        std::vector<uint32_t> rtl_intervals;
        for (uint32_t pulse : run.rtl_triggers())
            rtl_intervals.push_back(pulse / 32);
        std::printf("  triggers in the design at intervals");
        for (uint32_t interval : rtl_intervals)
            std::printf(" %u", interval);
        std::printf(", in the model after intervals");
        for (uint32_t interval : run.reference().triggers())
            std::printf(" %u", interval);
        std::printf("; events %u (model %u), artifacts %u (model %u), last probe %u (model %u)\n", events,
                    model.events().counters().events, artifacts, model.events().counters().artifacts, last_probe & 7,
                    model.events().last_event().probe);
        const flowmon::EventCounters &plain = run.plain().model().events().counters();
        std::printf("  a model run without the switches counts %u events and %u artifacts, with the echoes of the "
                    "switching probes at the frequency they were sent\n",
                    plain.events, plain.artifacts);
        check(events == model.events().counters().events && artifacts == model.events().counters().artifacts &&
                  run.rtl_triggers().size() == run.reference().triggers().size() && events >= 1,
              "freq_switch: F11 and F13 the triggers, event and artifact counts equal the model with the switches");
        check(model.events().counters().artifacts == 0 && events == 1,
              "freq_switch: F13 a power step on a reloading probe and one other probe in one interval triggers one "
              "capture and no artifact");
        check((last_probe >> 31) && (last_probe & 7) == kEmbolus && model.events().last_event().probe == kEmbolus,
              "freq_switch: F11 every event comes from the probe that does not switch");
    }

    // F12 and F25
    {
        const uint64_t end = run.sample_reset_ps() ? run.sample_reset_ps() : bench.now();
        auto model = [&](const Stamp &stamp) { return run.reference().answer(stamp.pulse, stamp.stamp); };
        auto plain = [&](const Stamp &stamp) { return run.plain().answer(stamp.pulse, stamp.stamp); };
        auto muted = [&](const Stamp &stamp) { return run.muted_stream().answer(stamp.epoch, stamp.pulse, stamp.stamp); };
        auto unmuted = [&](const Stamp &stamp) {
            return run.unmuted_stream().answer(stamp.epoch, stamp.pulse, stamp.stamp);
        };
        const FrameTally whole = run.tally(model, 0, end, true);
        const FrameTally without = run.tally(plain, 0, end, false);
        const FrameTally stream = run.tally(muted, 0, bench.now(), true);
        const FrameTally open = run.tally(unmuted, 0, end, false);
        print_tally("I2S frames against the model", whole);
        print_tally("against the model without the switches", without);
        print_tally("against the audio model with the mute, on the notched records", stream);
        print_tally("against the same without the mute", open);
        check(whole.mismatches == 0 && whole.nonzero > 500,
              "freq_switch: F12 and F25 every I2S frame equals the model, across a clk_audio reset during a mute");
        bool others = true;
        for (int probe : kSteady)
            others = others && without.probe_mismatches[size_t(probe)] == 0;
        check(others && without.frames > 0,
              "freq_switch: F13 the audio of the probes that do not switch equals a model run without the switches");
        check(stream.mismatches == 0 && open.probe_mismatches[kSingle] > 0 && run.muted_stream().muted(kSingle) > 0,
              "freq_switch: F12 the audio input of a switching probe is zero for pulses c to c + S");
        check(audio_answered && run.audio_missed() > missed_before && whole.reset_frames > 0 &&
                  whole.reset_zero >= 1,
              "freq_switch: F25 a clk_audio reset during the mute loses one frame and answers the access after it");
    }

    // F24 and F18: a clk_sample reset during the hold, then a switch with the first access after it
    {
        run.run_to(32 * hold_boundary + 48);
        std::printf("freq_switch: clk_sample reset in pulse %u, during the hold of the switch at pulse %u\n",
                    run.current_pulse(), 32 * hold_boundary);
        run.write(kReset, {1u << 0});
        bench.wait_for([&] { return bench.resets().sample; }, 20.0);
        bench.wait_for([&] {
            auto resets = bench.resets();
            return !resets.sample && !resets.register_cross_usb && !resets.register_cross_sample;
        }, 50.0);
        uint32_t first_status = 99;
        run.write(probe_base(kNext) + kFreqSelect, {1}, &first_status);
        const Strobe first = run.strobes().back();
        run.write(probe_base(kNext) + kTxEnable, {1});
        run.write(flowmon::kApplyAddress, {1u << kNext});
        const uint32_t active_after_reset = run.read_word(probe_base(kNext) + kActiveSelect);
        const uint32_t end_pulse = full ? settling + 8 : 40;
        run.run_to(end_pulse);
        const uint32_t active_later = run.read_word(probe_base(kNext) + kActiveSelect);
        std::printf("  first access strobed in pulse %u cycle %u of the new count, status %u; active select %u, then "
                    "%u at pulse %u\n",
                    first.pulse, first.cycle, first_status, active_after_reset, active_later, run.pulse());
        uint16_t before = 0, at = 0;
        const bool seen = run.status_after_reset(31, kNext, before) && run.status_after_reset(32, kNext, at);
        check(first_status == flowmon::status_done && first.epoch == 1 && first.pulse == 0 && active_after_reset == 0 &&
                  seen && !select_of(before) && select_of(at) && (at & flowmon::kStatusChange) && active_later == 1,
              "freq_switch: F18 after a clk_sample reset the active select reads 0, and a switch requested with the "
              "first access loads at pulse 32");
        auto pins = run.pins().find({1, 32, kNext});
        check(pins != run.pins().end() && pins->second.head[6] == run.first_word(kNext, 1),
              "freq_switch: F18 the first burst after the switch at pulse 32 plays bank 1");

        // F22: the notch restart after the reset is muted for S + 1 pulses
        const uint64_t release = run.fire_time(1, 0);
        const uint64_t heard = std::min(run.fire_time(1, std::min(135u + 3u, end_pulse)), bench.now());
        auto muted = [&](const Stamp &stamp) { return run.muted_stream().answer(stamp.epoch, stamp.pulse, stamp.stamp); };
        auto unmuted = [&](const Stamp &stamp) {
            return run.unmuted_stream().answer(stamp.epoch, stamp.pulse, stamp.stamp);
        };
        const FrameTally with_mute = release == UINT64_MAX ? FrameTally{} : run.tally(muted, release, heard, true);
        const FrameTally open = release == UINT64_MAX ? FrameTally{} : run.tally(unmuted, release, heard, false);
        std::printf("  after the reset to %.3f ms: ", heard * 1e-9);
        print_tally("against the audio model with the mute", with_mute);
        std::printf("  ");
        print_tally("against it without the mute", open);
        check(with_mute.frames > 100 && with_mute.mismatches == 0 && open.mismatches > 0,
              "freq_switch: F22 after a clk_sample reset every I2S frame equals the audio model that mutes the first "
              "S + 1 records of every probe");
    }

    check(run.host_errors() == 0, "freq_switch: every host command is answered with status 0");
    check(bench.host().errors().empty() && bench.stray_words() == 0,
          "freq_switch: the FIFO chip model saw no protocol error and no stray word");
    for (const std::string &error : run.receiver().errors())
        std::printf("    %s\n", error.c_str());
    check(run.receiver().errors().size() <= 2 * run.audio_releases().size(),
          "freq_switch: every I2S slot is 32 bit clocks long, apart from the frame that a clk_audio reset cuts");
    check(bench.sdram().violations().empty(), "freq_switch: the SDRAM model saw no timing or protocol violation");
    std::printf("  %.2f ms simulated in %.0f s\n", bench.now() * 1e-9, run.wall_seconds());
}

}  // namespace flowtb
