// Audio split and interpolation tests

#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "audio.h"
#include "check.h"

using namespace flowmon;

namespace {

// Mean power of forward and reverse for a complex tone at f pulses^-1
void tone_power(double frequency, double &forward, double &reverse) {
    DirectionSplit split;
    forward = reverse = 0;
    const double amplitude = 20000;
    for (int m = 0; m < 1200; ++m) {
        double phase = 2 * M_PI * frequency * m;
        AudioSample sample = split.push(int16_t(std::lround(amplitude * std::cos(phase))),
                                        int16_t(std::lround(amplitude * std::sin(phase))), 0);
        if (m >= 200) {
            forward += double(sample.forward) * sample.forward;
            reverse += double(sample.reverse) * sample.reverse;
        }
    }
}

}  // namespace

int main() {
    std::printf("coefficient table against the windowed Hilbert response\n");
    for (int n = -63; n <= 63; ++n) {
        int k = n + 63;
        double window = 0.42 - 0.5 * std::cos(2 * M_PI * k / 126) + 0.08 * std::cos(4 * M_PI * k / 126);
        double ideal = (n % 2) ? 2.0 / (M_PI * n) * window * 131072.0 : 0.0;
        CHECK_EQ(hilbert_coefficient(n), int32_t(std::lround(ideal)));
    }

    std::printf("forward tone on the left, reverse tone on the right\n");
    for (double frequency : {0.03, 0.1, 0.25, 0.4, 0.47}) {
        double forward, reverse;
        tone_power(frequency, forward, reverse);
        double rejection = 10 * std::log10(forward / (reverse + 1.0));
        std::printf("  f = %.2f: forward over reverse %.1f dB\n", frequency, rejection);
        CHECK(rejection > 60.0);
        tone_power(-frequency, forward, reverse);
        CHECK(10 * std::log10(reverse / (forward + 1.0)) > 60.0);
    }

    std::printf("unit gain and rounding at shift 0 and 15\n");
    DirectionSplit split;
    AudioSample sample;
    for (int m = 0; m < 64; ++m)
        sample = split.push(m == 0 ? 1000 : 0, 0, 0);
    CHECK_EQ(sample.forward, 500);
    CHECK_EQ(sample.reverse, 500);
    split.reset();
    for (int m = 0; m < 64; ++m)
        sample = split.push(m == 0 ? 1000 : 0, 0, 15);
    CHECK_EQ(sample.forward, 32767);
    split.reset();
    for (int m = 0; m < 64; ++m)
        sample = split.push(m == 0 ? -1000 : 0, 0, 15);
    CHECK_EQ(sample.reverse, -32768);

    std::printf("fraction and interpolation\n");
    CHECK_EQ(AudioPath::fraction(0, 5120), 0u);
    CHECK_EQ(AudioPath::fraction(2560, 5120), 32768u);
    CHECK_EQ(AudioPath::fraction(5119, 5120), 65523u);
    CHECK_EQ(AudioPath::fraction(5120, 5120), 65535u);
    CHECK_EQ(AudioPath::interpolate(-32768, 32767, 65535), 32766);
    CHECK_EQ(AudioPath::interpolate(32767, -32768, 65535), -32767);
    CHECK_EQ(AudioPath::interpolate(100, 200, 32768), 150);
    CHECK_EQ(AudioPath::interpolate(100, 101, 32768), 101);
    CHECK_EQ(AudioPath::interpolate(100, 99, 32768), 100);

    std::printf("100 ppm audio clock over 4 s: no slip\n");
    AudioPath path;
    const unsigned pri = 5120;
    const double fire_period = pri / 64e6;
    const double frame_period = 1.0 / 48000 * (1 + 100e-6);
    const double tone = 0.03;
    double next_frame = 0;
    double worst_step = 0, worst_error = 0;
    int16_t last_output = 0;
    bool have_last = false;
    for (unsigned pulse = 0; pulse < 50000; ++pulse) {
        double start = pulse * fire_period;
        path.fire();
        while (next_frame < start + fire_period) {
            unsigned stamp = unsigned((next_frame - start) * 64e6);
            if (stamp >= pri)
                stamp = pri - 1;
            AudioFrame frame = path.request(uint16_t(stamp), uint16_t(pri));
            if (pulse > 300) {
                // the line is the input delayed by 63 pulses in the filter and 2 in the pair
                double position = pulse + double(stamp) / pri - 65;
                double expected = 16000 * std::cos(2 * M_PI * tone * position);
                worst_error = std::fmax(worst_error, std::fabs(frame.left[0] - expected));
                if (have_last)
                    worst_step = std::fmax(worst_step, std::fabs(double(frame.left[0]) - last_output));
            }
            last_output = frame.left[0];
            have_last = pulse > 300;
            next_frame += frame_period;
        }
        double phase = 2 * M_PI * tone * pulse;
        for (unsigned p = 0; p < 8; ++p)
            path.record(p * 64 + 32, int16_t(std::lround(16000 * std::cos(phase))),
                        int16_t(std::lround(16000 * std::sin(phase))), 0x0001, 135);
    }
    std::printf("  worst step %.0f, worst error %.0f\n", worst_step, worst_error);
    double ideal_step = 16000 * 2 * M_PI * tone * 12500.0 / 48000 * 1.1;
    CHECK(worst_step < ideal_step);
    CHECK(worst_error < 300);

    std::printf("mute after a reset and a settings change\n");
    {
        // Probe 2 has a settings change at pulse 400 with S = 135 and another at
        // pulse 600 with S = 255. Probe 5 has S = 20 from the reset on and no
        // change. Gate 33 carries a change bit in every pulse, which must not
        // reach the audio gate 32. The mirrors are fed zeros for muted records.
        AudioPath muted;
        DirectionSplit mirror2, mirror5;
        int errors = 0, muted2 = 0, muted5 = 0, silent_end = 0;
        for (unsigned pulse = 0; pulse < 900; ++pulse) {
            const double phase = 2 * M_PI * 0.05 * pulse;
            const int16_t i = int16_t(std::lround(12000 * std::cos(phase)));
            const int16_t q = int16_t(std::lround(12000 * std::sin(phase)));
            for (unsigned p = 0; p < 8; ++p) {
                const bool change = p == 2 && (pulse == 400 || pulse == 600);
                const unsigned settle = p == 2 ? (pulse >= 600 ? 255 : 135) : p == 5 ? 20 : 0;
                muted.record(p * 64 + 32, i, q, change ? 0x0020 : 0x0001, settle);
                muted.record(p * 64 + 33, i, q, 0x0020, 255);
            }
            const bool zero2 = pulse <= 135 || (pulse >= 400 && pulse <= 535) || (pulse >= 600 && pulse <= 855);
            const bool zero5 = pulse <= 20;
            const AudioSample expect2 = mirror2.push(zero2 ? 0 : i, zero2 ? 0 : q, 0);
            const AudioSample expect5 = mirror5.push(zero5 ? 0 : i, zero5 ? 0 : q, 0);

            // fire twice so that both ends of the line hold this pulse's output
            muted.fire();
            muted.fire();
            const AudioFrame frame = muted.request(0, 5120);
            if (frame.left[2] != expect2.forward || frame.right[2] != expect2.reverse) ++errors;
            if (frame.left[5] != expect5.forward || frame.right[5] != expect5.reverse) ++errors;
            muted2 += zero2;
            muted5 += zero5;
            if (pulse == 899 && frame.left[2] == 0) ++silent_end;
        }
        std::printf("  %d records of probe 2 and %d of probe 5 muted, %d mismatches\n", muted2, muted5,
                    errors);
        CHECK_EQ(errors, 0);
        CHECK_EQ(silent_end, 0);
        CHECK_EQ(muted2, 136 + 136 + 256);
        CHECK_EQ(muted5, 21);
    }

    return check::finish("test_audio");
}
