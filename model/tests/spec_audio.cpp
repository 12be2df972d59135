// Audio direction split and interpolation tests from the specification

#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>

#include "audio.h"
#include "spec_cases.h"

using namespace flowmon;

namespace {

const int32_t kTable[32] = {83358, 27560, 16268, 11338, 8533, 6699, 5393, 4409, 3637, 3014, 2503,
                            2078,  1721,  1419,  1164,  949,  767,  615,  488,  382,  296,  225,
                            168,   122,   87,    59,    38,   23,   12,   5,    1,    0};

int32_t coefficient(int n) {
    if (n % 2 == 0) return 0;
    int32_t value = kTable[(std::abs(n) - 1) / 2];
    return n < 0 ? -value : value;
}

int16_t sat16(int64_t value) { return int16_t(value > 32767 ? 32767 : value < -32768 ? -32768 : value); }

// Convolve one probe directly
struct Split {
    std::deque<int16_t> i, q;

    AudioSample push(int16_t in_i, int16_t in_q, unsigned shift) {
        i.push_front(in_i);
        q.push_front(in_q);
        if (i.size() > 127) {
            i.pop_back();
            q.pop_back();
        }
        int64_t h = 0;
        for (int k = 0; k < 127; ++k) h += int64_t(coefficient(k - 63)) * (k < int(q.size()) ? q[k] : 0);
        int64_t delayed = 63 < int(i.size()) ? i[63] : 0;
        int64_t rounding = int64_t(1) << (17 - shift);
        AudioSample out;
        out.forward = sat16(((delayed << 17) - h + rounding) >> (18 - shift));
        out.reverse = sat16(((delayed << 17) + h + rounding) >> (18 - shift));
        return out;
    }
};

int16_t interpolated(int16_t previous, int16_t last, uint16_t stamp, uint16_t interval) {
    uint64_t fraction = std::min<uint64_t>((uint64_t(stamp) * 65536) / interval, 65535);
    int64_t difference = int64_t(last) - previous;
    return int16_t(previous + ((difference * int64_t(fraction) + 32768) >> 16));
}

void coefficients() {
    int errors = 0, formula_errors = 0;
    for (int n = -63; n <= 63; ++n) {
        if (hilbert_coefficient(n) != coefficient(n)) ++errors;
        if (n % 2) {
            int k = n + 63;
            double window = 0.42 - 0.5 * std::cos(2 * M_PI * k / 126) + 0.08 * std::cos(4 * M_PI * k / 126);
            if (std::lround(2 / (M_PI * n) * window * 131072) != coefficient(n)) ++formula_errors;
        }
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(formula_errors, 0);
    CHECK_EQ(hilbert_taps, 127u);
    CHECK_EQ(hilbert_centre, 63u);
}

void split_random() {
    std::mt19937 random(31);
    int errors = 0;
    for (unsigned shift : {0u, 1u, 7u, 15u}) {
        DirectionSplit model;
        Split reference;
        for (int pulse = 0; pulse < 3000; ++pulse) {
            int16_t i = int16_t(random()), q = int16_t(random());
            if (pulse % 500 < 130) {
                i = pulse % 2 ? 32767 : -32768;
                q = pulse % 4 < 2 ? -32768 : 32767;
            }
            AudioSample got = model.push(i, q, shift);
            AudioSample want = reference.push(i, q, shift);
            if (got.forward != want.forward || got.reverse != want.reverse) {
                if (errors < 4)
                    std::fprintf(stderr, "shift %u pulse %d: model %d %d, expected %d %d\n", shift, pulse,
                                 got.forward, got.reverse, want.forward, want.reverse);
                ++errors;
            }
        }
    }
    CHECK_EQ(errors, 0);
}

// Split tones by direction
void direction() {
    for (double fraction : {0.025, 0.1, 0.25, 0.4, 0.475, -0.025, -0.2, -0.475}) {
        DirectionSplit model;
        double amplitude = 20000, leak = 0, own = 0;
        for (int pulse = 0; pulse < 800; ++pulse) {
            double phase = 2 * M_PI * fraction * pulse;
            AudioSample out = model.push(int16_t(std::lround(amplitude * std::cos(phase))),
                                         int16_t(std::lround(amplitude * std::sin(phase))), 0);
            if (pulse < 200) continue;
            double wanted = fraction > 0 ? out.forward : out.reverse;
            double unwanted = fraction > 0 ? out.reverse : out.forward;
            own = std::max(own, std::fabs(wanted));
            leak = std::max(leak, std::fabs(unwanted));
        }
        CHECK(std::fabs(own - amplitude) < 0.01 * amplitude);
        CHECK(leak <= amplitude * std::pow(10, -75 / 20.0) + 1);
    }
}

void interpolation_rules() {
    CHECK_EQ(AudioPath::fraction(0, 5120), 0u);
    CHECK_EQ(AudioPath::fraction(2560, 5120), 32768u);
    CHECK_EQ(AudioPath::fraction(5119, 5120), uint32_t((5119ull * 65536) / 5120));
    CHECK_EQ(AudioPath::fraction(5120, 5120), 65535u);
    CHECK_EQ(AudioPath::fraction(65535, 65535), 65535u);
    CHECK_EQ(AudioPath::fraction(1, 65535), 1u);
    CHECK_EQ(AudioPath::interpolate(-32768, 32767, 65535), interpolated(-32768, 32767, 5120, 5120));
    CHECK_EQ(AudioPath::interpolate(-32768, 32767, 65535), 32766);
    CHECK_EQ(AudioPath::interpolate(100, 101, 32768), 101);  // half rounds up
    CHECK_EQ(AudioPath::interpolate(101, 100, 32768), 101);
    CHECK_EQ(AudioPath::interpolate(32767, -32768, 32768), 0);
    std::mt19937 random(5);
    int errors = 0, outside = 0;
    for (int trial = 0; trial < 100000; ++trial) {
        int16_t previous = int16_t(random()), last = int16_t(random());
        uint16_t interval = uint16_t(5120 + random() % 60416), stamp = uint16_t(random() % interval);
        int16_t value = AudioPath::interpolate(previous, last, AudioPath::fraction(stamp, interval));
        if (value != interpolated(previous, last, stamp, interval)) ++errors;
        if (value < std::min(previous, last) || value > std::max(previous, last)) ++outside;
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(outside, 0);
}

// Play the chosen gates at their stamps
void path_timing() {
    std::mt19937 random(41);
    AudioPath model;
    std::array<Split, 8> splits;
    std::array<AudioSample, 8> next{}, last{}, previous{};
    std::array<unsigned, 8> gates = {0, 63, 5, 17, 32, 40, 1, 62};
    std::array<unsigned, 8> mute{};
    std::array<bool, 8> first{};
    first.fill(true);
    for (unsigned probe = 0; probe < 8; ++probe) model.set_gate(probe, gates[probe] + (probe == 3 ? 64 : 0));
    model.set_shift(3);
    int errors = 0;

    for (int pulse = 0; pulse < 300; ++pulse) {
        // fire, record and request
        model.fire();
        previous = last;
        last = next;
        for (unsigned slot = 0; slot < 512; ++slot) {
            int16_t i = int16_t(random()), q = int16_t(random());
            if (pulse > 150 && slot == 64 * 2 + 5) i = q = 0;
            unsigned probe = slot / 64;

            // muting after a mode change, and after the reset as at a mode change
            const bool change = probe == 4 && (pulse == 100 || pulse == 180);
            const unsigned settle = 10 + 7 * probe;
            model.record(slot, i, q, change ? 0x0020 : 0x0001, settle);
            if (slot % 64 == gates[probe]) {
                bool muted = true;
                if (change || first[probe]) mute[probe] = settle;
                else if (mute[probe] > 0) --mute[probe];
                else muted = false;
                first[probe] = false;
                if (muted) i = q = 0;
                next[probe] = splits[probe].push(i, q, 3);
            }
        }
        for (int request = 0; request < 3; ++request) {
            uint16_t interval = 6000;
            uint16_t stamp = uint16_t(request == 0 ? 0 : request == 1 ? 5999 : random() % 6000);
            AudioFrame frame = model.request(stamp, interval);
            for (unsigned probe = 0; probe < 8; ++probe) {
                if (frame.left[probe] != interpolated(previous[probe].forward, last[probe].forward, stamp, interval) ||
                    frame.right[probe] != interpolated(previous[probe].reverse, last[probe].reverse, stamp, interval))
                    ++errors;
            }
        }
    }
    CHECK_EQ(errors, 0);

    // reset the path
    model.reset();
    AudioFrame frame = model.request(3000, 6000);
    for (unsigned probe = 0; probe < 8; ++probe) {
        CHECK_EQ(frame.left[probe], 0);
        CHECK_EQ(frame.right[probe], 0);
    }
}

}  // namespace

int main(int argc, char **argv) {
    return spec::run("spec_audio",
                     {
                         {"coefficients", coefficients},
                         {"split_random", split_random},
                         {"direction", direction},
                         {"interpolation_rules", interpolation_rules},
                         {"path_timing", path_timing},
                     },
                     argc, argv);
}
