// Audio path co-simulation

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vaudio_output.h"
#include "audio.h"
#include "i2s_receiver_model.h"
#include "verilated.h"

using namespace flowmon;
using flowmon_tb::I2sFrame;
using flowmon_tb::I2sReceiverModel;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string &what) {
    if (ok) {
        ++passed;
    } else {
        ++failed;
        if (failed < 30)
            std::printf("  FAIL %s\n", what.c_str());
    }
}

bool same(const AudioFrame &expected, const I2sFrame &received) {
    for (unsigned p = 0; p < 8; ++p)
        if (expected.left[p] != received.left[p] || expected.right[p] != received.right[p])
            return false;
    return true;
}

bool silent(const I2sFrame &frame) {
    for (unsigned p = 0; p < 8; ++p)
        if (frame.left[p] || frame.right[p])
            return false;
    return true;
}

struct Record {
    unsigned slot;
    int16_t i, q;
    uint16_t status;
};

class Bench {
public:
    explicit Bench(double audio_ppm) : audio_half_(1e12 / 12.288e6 / 2 / (1 + audio_ppm * 1e-6)) {
        top_.clk_sample = 0;
        top_.clk_audio = 0;
        top_.rst_sample = 0;
        top_.rst_audio = 0;
        top_.eval();
        top_.rst_sample = 1;
        top_.rst_audio = 1;
        top_.pulse_interval = pri_;
        top_.audio_shift = 1;
        model_.set_shift(1);
        uint64_t gates = 0;
        for (unsigned p = 0; p < 8; ++p) {
            gate_[p] = (p * 13 + 5) & 63;
            gates |= uint64_t(gate_[p]) << (6 * p);
            model_.set_gate(p, gate_[p]);
            frequency_[p] = (p % 2 ? -1.0 : 1.0) * (0.01 + 0.023 * p);
        }
        top_.audio_gates = gates;
        drive_settle();
        top_.eval();
        for (int i = 0; i < 40; ++i)
            step();
        top_.rst_sample = 0;
        top_.rst_audio = 0;
    }

    void step() {
        if (next_sample_ <= next_audio_) {
            next_sample_ += sample_half_;
            sample_edge();
        } else {
            next_audio_ += audio_half_;
            audio_edge();
        }
    }

    double seconds() const { return next_sample_ * 1e-12; }
    I2sReceiverModel &receiver() { return receiver_; }
    std::deque<AudioFrame> &expected() { return expected_; }
    uint64_t missed() const { return missed_; }
    uint64_t stamps() const { return stamps_; }
    uint64_t bad_steps() const { return bad_steps_; }
    uint64_t changes() const { return changes_; }
    AudioPath &model() { return model_; }

    void reset_sample(bool on) {
        top_.rst_sample = on;
        if (on) {
            model_.reset();
            model_.set_shift(1);
            for (unsigned p = 0; p < 8; ++p)
                model_.set_gate(p, gate_[p]);
            has_last_position_ = false;
        }
    }
    void reset_audio(bool on) { top_.rst_audio = on; }
    bool sample_in_reset() const { return top_.rst_sample; }

private:
    void sample_edge() {
        if (top_.clk_sample) {
            top_.clk_sample = 0;
            top_.eval();
            return;
        }

        // pulse timing and the record stream of the previous pulse
        bool fire = count_ == 0;
        top_.fire = fire;
        top_.sample_count = count_;
        top_.pulse_number = pulse_;
        top_.notch_valid = 0;
        if (fire) {
            records_ = next_records_;
            next_record_ = 0;
            make_records();
            if (!top_.rst_sample)
                model_.fire();
        }
        if (next_record_ < records_.size() && count_ == 20 + records_[next_record_].slot) {
            const Record &record = records_[next_record_++];
            top_.notch_valid = 1;
            top_.notch_slot = record.slot;
            top_.notch_i = uint16_t(record.i);
            top_.notch_q = uint16_t(record.q);
            top_.notch_status = record.status;
            if (!top_.rst_sample)
                model_.record(record.slot, record.i, record.q, record.status, settle_[record.slot / 64]);
        }

        top_.clk_sample = 1;
        top_.eval();

        if (top_.stamp_valid) {
            ++stamps_;
            uint64_t position = uint64_t(top_.stamp_pulse) * pri_ + top_.stamp;
            if (has_last_position_) {
                uint64_t step = position - last_position_;
                if (step < 1332 || step > 1335)
                    ++bad_steps_;
            }
            last_position_ = position;
            has_last_position_ = true;
            expected_.push_back(model_.request(uint16_t(top_.stamp), uint16_t(pri_)));
        }
        if (top_.missed_strobe)
            ++missed_;

        if (++count_ == pri_) {
            count_ = 0;
            ++pulse_;
        }
    }

    void audio_edge() {
        top_.clk_audio = !top_.clk_audio;
        top_.eval();
        if (top_.clk_audio)
            receiver_.clock(top_.i2s_bclk, top_.i2s_lrclk, top_.i2s_data);
    }

    // Settling counts stay below 64 pulses, so that the mute after a reset
    // leaves the alignment search enough sound to work on.
    void drive_settle() {
        uint64_t packed = 0;
        for (unsigned p = 0; p < 8; ++p)
            packed |= uint64_t(settle_[p]) << (8 * p);
        top_.settling_count = packed;
    }

    // the eight audio gates and a few others, in slot order, with a mode
    // change of one probe now and then
    void make_records() {
        next_records_.clear();
        std::vector<bool> used(512, false);
        for (unsigned p = 0; p < 8; ++p)
            used[p * 64 + gate_[p]] = true;
        for (int extra = 0; extra < 8; ++extra)
            used[random_() % 512] = true;
        bool invalid = random_() % 200 == 0;
        int change = random_() % 150 == 0 ? int(random_() % 8) : -1;
        if (change >= 0) {
            settle_[change] = random_() % 64;
            drive_settle();
            ++changes_;
        }
        for (unsigned slot = 0; slot < 512; ++slot) {
            if (!used[slot])
                continue;
            unsigned p = slot / 64;
            double phase = 2 * M_PI * frequency_[p] * double(pulse_);
            double noise_i = double(int(random_() % 1001) - 500);
            double noise_q = double(int(random_() % 1001) - 500);
            Record record;
            record.slot = slot;
            record.i = invalid ? 0 : int16_t(std::lround(12000 * std::cos(phase) + noise_i));
            record.q = invalid ? 0 : int16_t(std::lround(12000 * std::sin(phase) + noise_q));
            record.status = int(p) == change ? 0x0020 : invalid ? 0x0000 : 0x0001;
            if (random_() % 5000 == 0) {
                record.i = int16_t(random_() % 2 ? 32767 : -32768);
                record.q = int16_t(random_() % 2 ? 32767 : -32768);
            }
            next_records_.push_back(record);
        }
    }

    Vaudio_output top_;
    AudioPath model_;
    I2sReceiverModel receiver_;
    std::mt19937 random_{17};
    const double sample_half_ = 1e12 / 64e6 / 2;
    const double audio_half_;
    double next_sample_ = 0;
    double next_audio_ = 1000;
    const uint32_t pri_ = 5120;
    uint32_t count_ = 0;
    uint32_t pulse_ = 0;
    unsigned gate_[8];
    unsigned settle_[8] = {0, 3, 10, 17, 30, 45, 60, 25};
    uint64_t changes_ = 0;
    double frequency_[8];
    std::vector<Record> records_, next_records_;
    size_t next_record_ = 0;
    std::deque<AudioFrame> expected_;
    uint64_t missed_ = 0;
    uint64_t stamps_ = 0;
    uint64_t bad_steps_ = 0;
    uint64_t last_position_ = 0;
    bool has_last_position_ = false;
};

// Compare received frames with the model; returns the number compared
size_t compare_frames(Bench &bench, std::deque<I2sFrame> &received, size_t &mismatches) {
    size_t compared = 0;
    while (!received.empty() && !bench.expected().empty()) {
        if (!same(bench.expected().front(), received.front()) && ++mismatches == 1) {
            const AudioFrame &e = bench.expected().front();
            const I2sFrame &r = received.front();
            std::printf("  first difference: expected probe 0 %d/%d probe 7 %d/%d, got %d/%d and %d/%d\n",
                        e.left[0], e.right[0], e.left[7], e.right[7], r.left[0], r.right[0],
                        r.left[7], r.right[7]);
        }
        bench.expected().pop_front();
        received.pop_front();
        ++compared;
    }
    return compared;
}

void collect(Bench &bench, std::deque<I2sFrame> &received) {
    while (bench.receiver().frame_ready())
        received.push_back(bench.receiver().pop_frame());
}

void run_until(Bench &bench, double seconds, std::deque<I2sFrame> &received) {
    while (bench.seconds() < seconds) {
        bench.step();
        collect(bench, received);
    }
}

// After a reset the frame order restarts, and the receiver may hold a
// frame cut by the reset, so find the offsets at which twenty frames in a
// row agree with the model
bool realign(Bench &bench, std::deque<I2sFrame> &received) {
    while (!received.empty() && silent(received.front()))
        received.pop_front();
    auto &expected = bench.expected();
    for (size_t skip_received = 0; skip_received < 4; ++skip_received) {
        for (size_t skip_expected = 0; skip_expected < 400; ++skip_expected) {
            size_t run = 0;
            while (run < 20 && skip_received + run < received.size() &&
                   skip_expected + run < expected.size() &&
                   same(expected[skip_expected + run], received[skip_received + run]))
                ++run;
            if (run == 20) {
                received.erase(received.begin(), received.begin() + skip_received);
                expected.erase(expected.begin(), expected.begin() + skip_expected);
                return true;
            }
        }
    }
    return false;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    double seconds = argc > 1 && argv[1][0] != '+' ? std::atof(argv[1]) : 2.0;
    std::unique_ptr<Bench> owner(new Bench(100.0));
    Bench &bench = *owner;
    std::deque<I2sFrame> received;

    std::printf("audio: audio clock 100 ppm fast, %.1f s\n", seconds);

    // Frames before the first answer are silent, and how many there are
    // depends on where the crossing reset releases, so align on content.
    run_until(bench, 0.02, received);
    check(!received.empty() && silent(received.front()), "first frame is silent");
    check(realign(bench, received), "frames line up with the model");
    uint64_t missed_at_start = bench.missed();

    size_t mismatches = 0, compared = 0;
    for (double t = 0.25; t <= seconds + 1e-9; t += 0.25) {
        run_until(bench, t, received);
        compared += compare_frames(bench, received, mismatches);
        std::printf("  %.2f s: %zu frames compared, %zu differ, %llu stamps\n", t, compared,
                    mismatches, (unsigned long long)bench.stamps());
    }
    check(compared > seconds * 47000, "frames arrive at 48 kHz");
    check(mismatches == 0, "every frame equals the model at its logged stamp");
    check(missed_at_start <= 2 && bench.missed() == missed_at_start,
          "no frame is missed after the start (" + std::to_string(bench.missed()) + ")");
    check(bench.bad_steps() == 0, "stamps advance by 1,333 cycles, never slip");
    std::printf("  %llu mode changes muted an audio gate\n", (unsigned long long)bench.changes());
    check(bench.changes() > 10, "mode changes reach the audio gates");
    for (const auto &error : bench.receiver().errors())
        check(false, "i2s: " + error);

    std::printf("audio: reset of clk_audio alone\n");
    double now = bench.seconds();
    bench.reset_audio(true);
    run_until(bench, now + 20e-6, received);
    bench.reset_audio(false);
    run_until(bench, now + 0.02, received);
    check(realign(bench, received), "frames line up again after the clk_audio reset");
    size_t after = 0;
    mismatches = 0;
    run_until(bench, now + 0.1, received);
    after = compare_frames(bench, received, mismatches);
    check(after > 3000 && mismatches == 0, "frames after the clk_audio reset equal the model (" +
                                               std::to_string(mismatches) + " of " +
                                               std::to_string(after) + " differ)");

    std::printf("audio: reset of clk_sample alone\n");
    now = bench.seconds();
    bench.reset_sample(true);
    run_until(bench, now + 5e-6, received);
    bench.reset_sample(false);
    run_until(bench, now + 0.05, received);
    check(realign(bench, received), "frames line up again after the clk_sample reset");
    mismatches = 0;
    run_until(bench, now + 0.15, received);
    after = compare_frames(bench, received, mismatches);
    check(after > 4000 && mismatches == 0, "frames after the clk_sample reset equal the model (" +
                                               std::to_string(mismatches) + " of " +
                                               std::to_string(after) + " differ)");

    std::printf("audio: audio clock 100 ppm slow, 0.5 s\n");
    {
        std::unique_ptr<Bench> slow_owner(new Bench(-100.0));
        Bench &slow = *slow_owner;
        std::deque<I2sFrame> frames;
        run_until(slow, 0.02, frames);
        check(realign(slow, frames), "frames line up with the model");
        size_t differ = 0;
        run_until(slow, 0.5, frames);
        size_t count = compare_frames(slow, frames, differ);
        std::printf("  %zu frames compared, %zu differ\n", count, differ);
        check(count > 22000 && differ == 0, "every frame equals the model with a slow audio clock");
        check(slow.bad_steps() == 0, "stamps never slip with a slow audio clock");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
