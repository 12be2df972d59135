// Audio direction split and stamped interpolation

#pragma once

#include <array>
#include <cstdint>

namespace flowmon {

constexpr unsigned hilbert_taps = 127;
constexpr unsigned hilbert_centre = 63;

// c(n) for n = -63..63, zero for even n
int32_t hilbert_coefficient(int n);

struct AudioSample {
    int16_t forward = 0;
    int16_t reverse = 0;
};

// One probe's filter history
class DirectionSplit {
public:
    DirectionSplit() { reset(); }
    void reset();
    AudioSample push(int16_t i, int16_t q, unsigned shift);

private:
    std::array<int16_t, 128> i_history_;
    std::array<int16_t, 128> q_history_;
    unsigned newest_ = 0;
};

struct AudioFrame {
    std::array<int16_t, 8> left{};
    std::array<int16_t, 8> right{};
};

// Bit-exact model of the clk_sample side of the audio path. Within one cycle
// the RTL shifts the history at a fire before it serves a request.
class AudioPath {
public:
    AudioPath() { reset(); }
    void reset();

    void set_gate(unsigned probe, unsigned gate) { gate_[probe] = gate & 63; }
    void set_shift(unsigned shift) { shift_ = shift & 15; }

    // A notched record of the stream, with its status word and the probe's
    // working settling count. The record of a probe's audio gate is taken as
    // zero from a settings change, or the first record after a reset, for the
    // settling count of pulses after it.
    void record(unsigned slot, int16_t i, int16_t q, uint16_t status, unsigned settle);
    void fire();
    AudioFrame request(uint16_t stamp, uint16_t pulse_interval) const;

    static uint32_t fraction(uint16_t stamp, uint16_t pulse_interval);
    static int16_t interpolate(int16_t previous, int16_t last, uint32_t fraction);

private:
    std::array<DirectionSplit, 8> split_;
    std::array<unsigned, 8> gate_{};
    std::array<unsigned, 8> mute_{};
    std::array<bool, 8> fresh_{};
    unsigned shift_ = 0;
    std::array<AudioSample, 8> next_{};
    std::array<AudioSample, 8> last_{};
    std::array<AudioSample, 8> previous_{};
};

}  // namespace flowmon
