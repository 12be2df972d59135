// Audio direction split and stamped interpolation

#include "audio.h"

namespace flowmon {

namespace {

const int32_t odd_coefficients[32] = {
    83358, 27560, 16268, 11338, 8533, 6699, 5393, 4409, 3637, 3014, 2503,
    2078,  1721,  1419,  1164,  949,  767,  615,  488,  382,  296,  225,
    168,   122,   87,    59,    38,   23,   12,   5,    1,    0,
};

int16_t saturate16(int64_t value) {
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return int16_t(value);
}

}  // namespace

int32_t hilbert_coefficient(int n) {
    if (n % 2 == 0 || n > 63 || n < -63)
        return 0;
    int32_t magnitude = odd_coefficients[((n < 0 ? -n : n) - 1) / 2];
    return n < 0 ? -magnitude : magnitude;
}

void DirectionSplit::reset() {
    i_history_.fill(0);
    q_history_.fill(0);
    newest_ = 0;
}

AudioSample DirectionSplit::push(int16_t i, int16_t q, unsigned shift) {
    newest_ = (newest_ + 1) & 127;
    i_history_[newest_] = i;
    q_history_[newest_] = q;

    // H(m) over the even delays, where c(k - 63) is not zero
    int64_t sum = 0;
    for (unsigned k = 0; k < hilbert_taps; k += 2)
        sum += int64_t(hilbert_coefficient(int(k) - int(hilbert_centre))) *
               q_history_[(newest_ - k) & 127];

    int64_t delayed = int64_t(i_history_[(newest_ - hilbert_centre) & 127]) * (int64_t(1) << 17);
    int64_t rounding = int64_t(1) << (17 - shift);
    AudioSample sample;
    sample.forward = saturate16((delayed - sum + rounding) >> (18 - shift));
    sample.reverse = saturate16((delayed + sum + rounding) >> (18 - shift));
    return sample;
}

void AudioPath::reset() {
    for (auto &split : split_)
        split.reset();
    gate_.fill(32);
    mute_.fill(0);
    fresh_.fill(true);
    shift_ = 0;
    next_.fill(AudioSample());
    last_.fill(AudioSample());
    previous_.fill(AudioSample());
}

void AudioPath::record(unsigned slot, int16_t i, int16_t q, uint16_t status, unsigned settle) {
    unsigned probe = (slot >> 6) & 7;
    if ((slot & 63) != gate_[probe])
        return;

    // mute the notch transient after a mode change or a reset
    bool muted = true;
    if ((status & 0x20) || fresh_[probe])
        mute_[probe] = settle & 255;
    else if (mute_[probe] > 0)
        --mute_[probe];
    else
        muted = false;
    fresh_[probe] = false;
    if (muted)
        i = q = 0;

    next_[probe] = split_[probe].push(i, q, shift_);
}

void AudioPath::fire() {
    previous_ = last_;
    last_ = next_;
}

uint32_t AudioPath::fraction(uint16_t stamp, uint16_t pulse_interval) {
    if (pulse_interval == 0 || stamp >= pulse_interval)
        return 65535;
    return (uint32_t(stamp) << 16) / pulse_interval;
}

int16_t AudioPath::interpolate(int16_t previous, int16_t last, uint32_t fraction) {
    int64_t difference = int64_t(last) - previous;
    return int16_t(previous + ((difference * int64_t(fraction) + 32768) >> 16));
}

AudioFrame AudioPath::request(uint16_t stamp, uint16_t pulse_interval) const {
    uint32_t f = fraction(stamp, pulse_interval);
    AudioFrame frame;
    for (unsigned p = 0; p < 8; ++p) {
        frame.left[p] = interpolate(previous_[p].forward, last_[p].forward, f);
        frame.right[p] = interpolate(previous_[p].reverse, last_[p].reverse, f);
    }
    return frame;
}

}  // namespace flowmon
