// Top-level audio test

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "audio.h"
#include "i2s_receiver_model.h"
#include "reference.h"
#include "scenario.h"
#include "stimulus.h"
#include "top_bench.h"

namespace flowtb {

namespace {

constexpr double kSamplePeriodPs = 15625.0;
constexpr double kFramePeriodPs = 256.0 * 1.0e6 / 12.288;
constexpr uint32_t kAudioShift = 0x00310;
constexpr uint32_t kErrors = 0x00004;
constexpr uint32_t kStatus = 0x00003;
constexpr uint32_t kAudioGate = 0x60;

uint32_t probe_base(int probe) { return 0x01000 + 0x100 * uint32_t(probe); }

// Reference of the whole chain that keeps the answer to every audio request
class AudioReference : public Reference {
public:
    using Reference::Reference;

    void audio(const flowmon::AudioRequest &request, const flowmon::AudioFrame &frame) override {
        answers_[{request.pulse, request.stamp}] = frame;
    }
    const flowmon::AudioFrame *answer(uint32_t pulse, uint16_t stamp) const {
        auto entry = answers_.find({pulse, stamp});
        return entry == answers_.end() ? nullptr : &entry->second;
    }

private:
    std::map<std::pair<uint32_t, uint16_t>, flowmon::AudioFrame> answers_;
};

// The audio model alone, fed with the design's own notched records and the
// settings as the register bus strobes them. Once held it ignores later
// writes, to show what the design would play had a change never been made.
class StreamAudio {
public:
    StreamAudio() { gates_.fill(32); }

    void write(uint32_t address, uint32_t data) {
        if (held_)
            return;
        if (address == kAudioShift)
            shift_ = data & 15;
        else if (address >= 0x01000 && address < 0x01800 && (address & 0xFF) == kAudioGate)
            gates_[(address >> 8) & 7] = data & 63;
    }
    void hold() { held_ = true; }
    void fire(bool interval_start) {
        if (interval_start) {
            path_.set_shift(shift_);
            for (unsigned probe = 0; probe < 8; ++probe)
                path_.set_gate(probe, gates_[probe]);
        }
        path_.fire();
    }
    void record(unsigned slot, int16_t i, int16_t q, uint16_t status, unsigned settle) {
        path_.record(slot, i, q, status, settle);
    }
    void request(uint32_t pulse, uint16_t stamp, uint16_t pri) {
        answers_[{pulse, stamp}] = path_.request(stamp, pri);
    }
    const flowmon::AudioFrame *answer(uint32_t pulse, uint16_t stamp) const {
        auto entry = answers_.find({pulse, stamp});
        return entry == answers_.end() ? nullptr : &entry->second;
    }

private:
    bool held_ = false;
    flowmon::AudioPath path_;
    std::array<unsigned, 8> gates_{};
    unsigned shift_ = 0;
    std::map<std::pair<uint32_t, uint16_t>, flowmon::AudioFrame> answers_;
};

struct Stamp {
    uint64_t time_ps = 0;
    uint32_t pulse = 0;
    uint16_t stamp = 0;
};

// Frames of each probe against one set of expected answers
struct FrameTally {
    uint64_t frames = 0, words = 0, nonzero = 0, mismatches = 0, pending = 0;
    std::array<uint64_t, 8> probe_mismatches{}, probe_nonzero{};
};

class AudioRun {
public:
    AudioRun(const Options &options, const std::string &scenario)
        : stimulus_(flowmon::scenario::read_scenario(scenario)),
          bench_(options,
                 [this](int channel, int64_t index) { return uint16_t(stimulus_.code(channel, index) & 0x3FFF); }),
          reference_([this](int probe, int64_t index) { return stimulus_.code(probe, index); }),
          started_(std::chrono::steady_clock::now()) {
        bench_.on_sample_edge = [this] { sample_edge(); };
        bench_.on_audio_edge = [this] {
            auto &pins = bench_.pins();
            receiver_.clock(pins.i2s_bclk, pins.i2s_lrclk, pins.i2s_data, bench_.now());
            while (receiver_.frame_ready())
                frames_.push_back(receiver_.pop_frame());
        };
    }

    TopBench &bench() { return bench_; }
    uint32_t pulse() const { return completed_; }
    const std::vector<Stamp> &stamps() const { return stamps_; }
    const std::deque<flowmon_tb::I2sFrame> &frames() const { return frames_; }
    const flowmon_tb::I2sReceiverModel &receiver() const { return receiver_; }
    int host_errors() const { return host_errors_; }
    bool reset_seen() const { return reset_seen_; }

    bool bring_up() {
        std::printf("audio: bring-up\n");
        const bool locked = bench_.wait_for([&] { return bench_.root().pll_locked == 7; }, 40.0);
        const bool released = bench_.wait_for([&] {
            auto r = bench_.resets();
            return !r.sample && !r.sdram && !r.usb && !r.audio;
        }, 10.0);
        return locked && released;
    }

    bool write(uint32_t address, const std::vector<uint32_t> &data) {
        flowmon::Response response;
        const bool answered = transact(bench_, flowmon::encode_write(address, data), response, 200.0);
        if (!answered || response.header.status != flowmon::status_done) {
            std::printf("    write of 0x%05x %s\n", address, answered ? "refused" : "not answered");
            ++host_errors_;
            return false;
        }
        return true;
    }

    uint32_t read_word(uint32_t address) {
        uint32_t value = 0, status = 0;
        if (!read_register(bench_, address, value, status) || status != flowmon::status_done) {
            std::printf("    read of 0x%05x failed\n", address);
            ++host_errors_;
        }
        return value;
    }

    // Receivers and notches of every probe from the scenario, loaded at pulse 32
    void configure() {
        const auto &scenario = stimulus_.scenario();
        std::printf("audio: configure %s through the USB pins\n", scenario.name.c_str());
        write(flowmon::kPriAddress, {uint32_t(scenario.pri_cycles)});
        stimulus_.plan_interval(32, uint32_t(scenario.pri_cycles));
        uint32_t mask = 0;
        for (int probe = 0; probe < 8; ++probe) {
            const auto &setup = scenario.probe[size_t(probe)];
            if (!setup.enabled)
                continue;
            mask |= 1u << probe;
            flowmon::FrontEndSettings receiver;
            receiver.frequency = {setup.frequency_word, setup.frequency_word};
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
            write(probe_base(probe), std::vector<uint32_t>(words.begin(), words.end()));
            write(probe_base(probe) + 0x37, {20, 4});
        }
        write(flowmon::kApplyAddress, {mask});
    }

    // Run until the given pulse has ended, keeping the model one pulse behind
    void run_to(uint32_t pulse) {
        // allow 2 ms and 1.1 ms per pulse, since a stopped pulse timer would hang the run
        const uint64_t pulses = pulse > completed_ ? pulse - completed_ : 0;
        const uint64_t limit = bench_.now() + 2000000000ull + pulses * 1100000000ull;
        while (completed_ < pulse) {
            bench_.run_for_us(20.0);
            progress();
            if (bench_.now() > limit) {
                std::printf("  FAIL  audio: pulse %u never ended\n", pulse);
                std::exit(1);
            }
        }
    }

    void progress() {
        while (reference_.ready_for(reference_.next_pulse()))
            reference_.run_pulse();
        if (completed_ >= next_report_) {
            std::printf("  pulse %u at %.2f ms simulated, %.0f s wall, %zu frames, %zu stamps\n", completed_,
                        bench_.now() * 1e-9, wall_seconds(), frames_.size(), stamps_.size());
            std::fflush(stdout);
            next_report_ += 16;
        }
    }

    double wall_seconds() const {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
    }

    // Every frame against the answer to the request served in the frame
    // before it, or silence when no request was served there. A request goes
    // out at the start of a frame and its answer is played from the next
    // frame, so the stamp lies about one period before the frame start that
    // the receiver logs.
    template <typename Answers>
    FrameTally tally(const Answers &answer_of, uint64_t from_ps, uint64_t to_ps, bool show) const {
        FrameTally tally;
        size_t next_stamp = 0;
        for (const flowmon_tb::I2sFrame &frame : frames_) {
            if (frame.start_ps < from_ps || frame.start_ps >= to_ps)
                continue;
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
                if (show)
                    std::printf("    frame at %.3f us: %d requests served in the frame before it\n",
                                frame.start_ps * 1e-6, found);
                continue;
            }
            if (stamp) {
                const flowmon::AudioFrame *answer = answer_of(stamp->pulse, stamp->stamp);
                if (!answer) {
                    ++tally.pending;
                    continue;
                }
                expected = *answer;
            }
            ++tally.frames;
            for (int probe = 0; probe < 8; ++probe) {
                for (int channel = 0; channel < 2; ++channel) {
                    const int16_t want = channel ? expected.right[size_t(probe)] : expected.left[size_t(probe)];
                    const int16_t got = channel ? frame.right[size_t(probe)] : frame.left[size_t(probe)];
                    ++tally.words;
                    tally.nonzero += want != 0;
                    tally.probe_nonzero[size_t(probe)] += want != 0;
                    if (want == got)
                        continue;
                    ++tally.probe_mismatches[size_t(probe)];
                    if (show && tally.mismatches < 8)
                        std::printf("    frame at %.3f us, stamp %u of pulse %u, probe %d %s: got %d, expected %d\n",
                                    frame.start_ps * 1e-6, stamp ? stamp->stamp : 0, stamp ? stamp->pulse : 0, probe,
                                    channel ? "right" : "left", got, want);
                    ++tally.mismatches;
                }
            }
        }
        return tally;
    }

    const AudioReference &reference() const { return reference_; }
    const StreamAudio &stream() const { return stream_; }
    const StreamAudio &held() const { return held_; }
    void hold_settings() { held_.hold(); }

    // Sample cycles between requests, over the stamps logged in a time range
    double request_spacing(uint64_t from_ps, uint64_t to_ps, uint64_t &bad_steps) const {
        const Stamp *first = nullptr, *last = nullptr;
        int64_t previous = -1;
        size_t count = 0;
        for (const Stamp &stamp : stamps_) {
            if (stamp.time_ps < from_ps || stamp.time_ps >= to_ps)
                continue;
            const int64_t position = stimulus_.pulse_start(stamp.pulse) + stamp.stamp;
            if (previous >= 0 && (position - previous < 1332 || position - previous > 1335))
                ++bad_steps;
            previous = position;
            if (!first)
                first = &stamp;
            last = &stamp;
            ++count;
        }
        if (count < 2)
            return 0.0;
        const int64_t span = (stimulus_.pulse_start(last->pulse) + last->stamp) -
                             (stimulus_.pulse_start(first->pulse) + first->stamp);
        return double(span) / double(count - 1);
    }

private:
    void sample_edge() {
        auto &r = bench_.root();
        ++edges_;
        if (r.rst_sample) {
            if (fired_)
                reset_seen_ = true;
            return;
        }
        if (reset_seen_)
            return;

        // the stamp of a request served in the cycle before, ahead of this cycle's fire
        if (r.stamp_valid) {
            const uint32_t pulse = r.stamp_pulse;
            const uint16_t stamp = uint16_t(r.stamp);
            stamps_.push_back({bench_.now(), pulse, stamp});
            reference_.add_audio(pulse, stamp);
            const uint16_t pri = uint16_t(stimulus_.planned_interval(pulse));
            stream_.request(pulse, stamp, pri);
            held_.request(pulse, stamp, pri);
        }

        // anchor each ADC's words at its start by the latency rule, at target offset 3
        for (int side = 0; side < 2; ++side) {
            const bool started = side ? r.right_started : r.left_started;
            if (started && !was_started_[size_t(side)])
                anchor_[size_t(side)] =
                    adc_sample_on_words(double(bench_.now()), arrival_ps(side), 3) - int64_t(edges_);
            was_started_[size_t(side)] = started;
        }

        // a fire closes the ADC record of the pulse before it
        const uint32_t pulse = r.pulse_number;
        if (r.fire) {
            if (!fired_) {
                const int64_t first = adc_sample_on_words(double(bench_.now()), arrival_ps(0), 3);
                stimulus_.set_first_sample(first);
                reference_.set_first_sample(first);
                fired_ = true;
                std::printf("  pulse %u fires at %.3f us\n", pulse, bench_.now() * 1e-6);
            } else {
                reference_.add_adc_pulse(current_, 0, std::move(cycles_[0]));
                reference_.add_adc_pulse(current_, 1, std::move(cycles_[1]));
                completed_ = current_ + 1;
            }
            current_ = pulse;
            cycle_ = 0;
            for (auto &side : cycles_) {
                side.clear();
                side.reserve(8192);
            }
            const bool interval_start = pulse % flowmon::kIntervalPulses == 0;
            stream_.fire(interval_start);
            held_.fire(interval_start);
        }

        // notched records into the stream models
        if (r.notch_valid) {
            const unsigned slot = r.notch_slot & 511;
            const unsigned settle = unsigned(uint64_t(r.settling_count) >> (8 * (slot >> 6))) & 255;
            stream_.record(slot, int16_t(r.notch_i), int16_t(r.notch_q), uint16_t(r.notch_status), settle);
            held_.record(slot, int16_t(r.notch_i), int16_t(r.notch_q), uint16_t(r.notch_status), settle);
        }

        // register writes take effect from the next pulse's fire
        if (r.unit_stb && r.reg_we) {
            reference_.add_write(fired_ ? pulse + 1 : 0, r.reg_addr, r.reg_wdata);
            stream_.write(r.reg_addr, r.reg_wdata);
            held_.write(r.reg_addr, r.reg_wdata);
        }
        if (!fired_)
            return;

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

    double arrival_ps(int side) { return kAdcOutputDelayPs + bench_.adc(side).phase_ps(); }

    ScenarioStimulus stimulus_;
    TopBench bench_;
    AudioReference reference_;
    StreamAudio stream_, held_;
    flowmon_tb::I2sReceiverModel receiver_;
    std::deque<flowmon_tb::I2sFrame> frames_;
    std::vector<Stamp> stamps_;
    std::chrono::steady_clock::time_point started_;

    bool fired_ = false, reset_seen_ = false;
    uint64_t edges_ = 0;
    uint32_t current_ = 0, completed_ = 0, cycle_ = 0, next_report_ = 16;
    std::array<std::vector<AdcCycle>, 2> cycles_;
    std::array<bool, 2> was_started_{false, false};
    std::array<int64_t, 2> anchor_{0, 0};
    int host_errors_ = 0;
};

void print_tally(const char *what, const FrameTally &tally) {
    std::printf("  %s: %llu frames, %llu words compared (%llu expected nonzero), %llu differ", what,
                static_cast<unsigned long long>(tally.frames), static_cast<unsigned long long>(tally.words),
                static_cast<unsigned long long>(tally.nonzero), static_cast<unsigned long long>(tally.mismatches));
    std::printf(", nonzero by probe");
    for (uint64_t count : tally.probe_nonzero)
        std::printf(" %llu", static_cast<unsigned long long>(count));
    if (tally.mismatches) {
        std::printf(", differing by probe");
        for (uint64_t count : tally.probe_mismatches)
            std::printf(" %llu", static_cast<unsigned long long>(count));
    }
    std::printf("\n");
}

}  // namespace

void test_audio(const Options &options, bool full, const std::string &scenario) {
    Options fast = options;
    fast.audio_ppm = -100.0;
    AudioRun run(fast, scenario);
    check(run.bring_up(), "audio: the PLLs lock and every domain leaves reset");
    run.configure();

    // one gate per probe inside the lumen, and an audio shift of 2
    std::array<uint32_t, 8> gates{30, 33, 28, 35, 31, 34, 29, 32};
    for (int probe = 0; probe < 8; ++probe)
        run.write(probe_base(probe) + kAudioGate, {gates[size_t(probe)]});
    run.write(kAudioShift, {2});
    std::printf("audio: gates and shift written by pulse %u, loaded at pulse 32, audio clock 100 ppm fast\n",
                run.pulse());

    // clear the missed frames of the start-up once requests are answered
    run.run_to(8);
    run.write(kErrors, {0x4});

    // The direction split delays I by 63 pulses and weighs the newest Q
    // lightly, so a gate change can take tens of pulses to show on a weak gate
    const uint32_t change_pulse = full ? 98 : 34;
    const uint32_t slow_pulse = full ? 160 : 80;
    const uint32_t last_pulse = full ? 256 : 112;

    // new gates on three probes, loaded at the next boundary
    run.run_to(change_pulse);
    run.hold_settings();
    gates[0] = 26;
    gates[3] = 40;
    gates[6] = 21;
    for (int probe : {0, 3, 6})
        run.write(probe_base(probe) + kAudioGate, {gates[size_t(probe)]});
    const uint32_t boundary = (run.pulse() / 32 + 1) * 32;
    std::printf("audio: gates of probes 0, 3 and 6 to 26, 40 and 21, loaded at pulse %u\n", boundary);

    run.run_to(slow_pulse);
    const uint64_t slow_from = run.bench().now();
    run.bench().audio_clock().set_offset_ppm(100.0);
    std::printf("audio: audio clock 100 ppm slow from pulse %u, %.3f ms\n", slow_pulse, slow_from * 1e-9);

    // full run: a new shift at a later boundary
    uint32_t shift_boundary = UINT32_MAX;
    if (full) {
        run.run_to(slow_pulse + 2);
        run.write(kAudioShift, {3});
        shift_boundary = (run.pulse() / 32 + 1) * 32;
        std::printf("audio: shift 3, loaded at pulse %u\n", shift_boundary);
    }
    run.run_to(last_pulse);
    const uint64_t end = run.bench().now();

    const uint32_t errors = run.read_word(kErrors);
    const uint32_t status = run.read_word(kStatus);
    const uint32_t gate_read = run.read_word(probe_base(3) + kAudioGate);
    run.run_to(run.pulse() + 2);
    run.progress();

    // every frame against the whole-chain model
    const uint64_t first_frame = run.frames().empty() ? 0 : run.frames().front().start_ps;
    std::printf("audio: %zu frames received from %.3f us, %zu requests stamped, model at pulse %u\n",
                run.frames().size(), first_frame * 1e-6, run.stamps().size(), run.reference().next_pulse());
    auto whole = [&](uint32_t pulse, uint16_t stamp) { return run.reference().answer(pulse, stamp); };
    const FrameTally fast_tally = run.tally(whole, 0, slow_from, true);
    const FrameTally slow_tally = run.tally(whole, slow_from, end, true);
    print_tally("audio clock fast, whole-chain model", fast_tally);
    print_tally("audio clock slow, whole-chain model", slow_tally);
    check(!run.reset_seen(), "audio: clk_sample is not reset during the run");
    auto all_frames = [&](const FrameTally &tally, uint64_t from_ps, uint64_t to_ps) {
        return double(tally.frames) >= 0.95 * double(to_ps - from_ps) / kFramePeriodPs - 2.0;
    };
    check(fast_tally.mismatches == 0 && all_frames(fast_tally, 0, slow_from) && fast_tally.nonzero > 500,
          "audio: with the audio clock 100 ppm fast every frame of every probe equals the model at its stamp");
    check(slow_tally.mismatches == 0 && all_frames(slow_tally, slow_from, end) && slow_tally.nonzero > 500,
          "audio: with the audio clock 100 ppm slow every frame of every probe equals the model at its stamp");

    // the audio path alone, from the design's own notched records
    auto stream = [&](uint32_t pulse, uint16_t stamp) { return run.stream().answer(pulse, stamp); };
    const FrameTally stream_tally = run.tally(stream, 0, end, false);
    print_tally("audio model on the notched record stream", stream_tally);
    check(stream_tally.mismatches == 0 && all_frames(stream_tally, 0, end),
          "audio: every frame equals the audio model fed with the design's notched records");

    // A gate change shows from the boundary that loads it, and not before.
    // The records of the pulse before the boundary reach the audio path
    // after the load, so the new gate is heard from one pulse after it.
    auto first_stamp_of = [&](uint32_t pulse) {
        for (const Stamp &stamp : run.stamps())
            if (stamp.pulse >= pulse)
                return stamp.time_ps;
        return end;
    };
    const uint64_t change_ps = first_stamp_of(boundary);
    const uint64_t settled_ps = first_stamp_of(boundary + 2) + uint64_t(2 * kFramePeriodPs);
    const uint64_t shift_ps = std::min(end, first_stamp_of(shift_boundary));
    auto held = [&](uint32_t pulse, uint16_t stamp) { return run.held().answer(pulse, stamp); };
    const FrameTally before = run.tally(held, 0, change_ps, false);
    const FrameTally after = run.tally(held, settled_ps, shift_ps, false);
    std::printf("  against the settings before the change: %llu of %llu words differ before pulse %u, and "
                "after pulse %u, by probe",
                static_cast<unsigned long long>(before.mismatches), static_cast<unsigned long long>(before.words),
                boundary, boundary + 2);
    for (uint64_t count : after.probe_mismatches)
        std::printf(" %llu", static_cast<unsigned long long>(count));
    std::printf(" of %llu frames\n", static_cast<unsigned long long>(after.frames));
    bool moved = before.mismatches == 0 && before.frames > 0 && after.frames > 0;
    for (int probe = 0; probe < 8; ++probe)
        moved = moved && (after.probe_mismatches[size_t(probe)] > 0) == (probe % 3 == 0);
    check(moved, "audio: a gate change in mid-run is heard from the boundary that loads it, on its own probe only");
    if (full) {
        const uint64_t shifted_ps = first_stamp_of(shift_boundary + 2) + uint64_t(2 * kFramePeriodPs);
        const FrameTally shifted = run.tally(held, shifted_ps, end, false);
        bool every = shifted.frames > 0;
        for (uint64_t count : shifted.probe_mismatches)
            every = every && count > 0;
        check(every, "audio: a change of the audio shift in mid-run changes every probe from its boundary");
    }
    check(gate_read == gates[3], "audio: AUDIO_GATE reads the value written");

    // request spacing with each clock
    uint64_t bad_steps = 0;
    const double fast_spacing = run.request_spacing(100000000, slow_from, bad_steps);
    const double slow_spacing = run.request_spacing(slow_from, end, bad_steps);
    std::printf("  requests %.3f sample cycles apart with the audio clock fast, %.3f slow, %llu steps outside "
                "1,332 to 1,335\n",
                fast_spacing, slow_spacing, static_cast<unsigned long long>(bad_steps));
    const double nominal = 64.0e6 / 48.0e3;
    check(bad_steps == 0 && near(fast_spacing, nominal * (1.0 - 100e-6), 0.05) &&
              near(slow_spacing, nominal * (1.0 + 100e-6), 0.05),
          "audio: requests are stamped 1,333 cycles apart and follow the audio clock 100 ppm either way");

    std::printf("  ERRORS 0x%04x, STATUS 0x%04x\n", errors, status);
    check(!(errors & 0x4) && (status & 0x100),
          "audio: no frame is missed after the start and STATUS shows audio running");
    check(run.receiver().errors().empty(), "audio: every I2S slot is 32 bit clocks long");
    for (const std::string &error : run.receiver().errors())
        std::printf("    %s\n", error.c_str());
    check(run.host_errors() == 0, "audio: every host command is answered with status 0");
    std::printf("  %.2f ms simulated in %.0f s\n", run.bench().now() * 1e-9, run.wall_seconds());
}

}  // namespace flowtb
