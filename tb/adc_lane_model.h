// Quad ADC LVDS lane model

#pragma once

#include <cstdint>
#include <functional>
#include <vector>

namespace flowmon {

// Pin levels of one quad ADC. lanes bit 2c is lane A of channel c (sample bits
// 13 to 7), bit 2c + 1 is lane B (bits 6 to 0).
struct AdcPins {
    bool bit_clock = false;
    bool frame = false;
    uint8_t lanes = 0;
};

// Bit-level model of one quad ADC as seen at the FPGA pins.
//
// Sample k of every channel is taken at k * sample_period_ps and leaves on
// the pins as seven bits starting at k * sample_period_ps + output_delay_ps
// plus the current phase. Each bit lasts sample_period_ps / 7 (2.23 ns at
// 64 MHz), most significant bit first. The DDR bit clock has one edge in the
// middle of every bit, rising in even bits, so it runs at 3.5 times the
// sample rate (224 MHz). The frame lane carries 1111000 with each word.
//
// Each lane's data edges are moved against the bit clock by its own skew
// (lanes 0 to 7, frame lane 8) and by a random jitter of up to jitter_ps
// either way, drawn afresh for every edge from a triangular distribution. The
// draw depends only on the seed, the lane and the bit, so a run repeats
// exactly. Without a DELAYF delay a lane is sampled in the middle of its bit
// when its skew is 0.
//
// Drive it from an event loop: call next_event_ps() to learn when the pins
// change next, advance(t) to apply every change up to and including t, then
// copy pins() to the design. The impairments below act on bits that have not
// yet left the pins.
class AdcLaneModel {
public:
    using SampleSource = std::function<uint16_t(int channel, int64_t index)>;
    static constexpr int kLanes = 9;

    struct Config {
        double sample_period_ps = 15625.0;
        double output_delay_ps = 3000.0;
        double phase_ps = 0.0;  // initial phase, added to every pin edge
        double lane_skew_ps[kLanes] = {};
        double jitter_ps = 0.0;
        uint64_t jitter_seed = 1;
        // Ask the source once per word and channel rather than for every
        // bit. Only for a source whose words never change once asked.
        bool word_cache = false;
    };

    AdcLaneModel(const Config &config, SampleSource source);

    double next_event_ps() const;
    void advance(double time_ps);
    const AdcPins &pins() const { return pins_; }
    double now_ps() const { return now_ps_; }

    // Move the phase linearly to target_ps at rate_ps_per_us (bit clock and
    // data together, against the sample clock).
    void ramp_phase(double target_ps, double rate_ps_per_us);
    double phase_ps() const;

    // Skew of one lane's data against the bit clock, from its next edge on
    void set_lane_skew(int lane, double skew_ps);
    double lane_skew_ps(int lane) const { return config_.lane_skew_ps[lane]; }
    double jitter_ps() const { return config_.jitter_ps; }
    double bit_period_ps() const { return config_.sample_period_ps / 7.0; }

    // Shift the data of the lanes in lane_mask (bit 8 is the frame lane) by
    // bits against the bit clock: +1 repeats one bit (data one bit later),
    // -1 drops one.
    void slip_bits(int bits, uint16_t lane_mask = 0x1ff);

    // Hold the bit clock low for this many periods, from its next rising
    // edge. The data lanes keep running, so the receiver loses 2 * periods
    // bits.
    void drop_clock(int periods);

    // Send zeros on the frame lane for this many words, from the next word.
    void corrupt_frame(int words);

    // Send the user patterns in place of the samples of every channel, or
    // normal data again, from the first word that leaves at or after at_ps.
    // Patterns 1 and 2 alternate, and each sends its upper 14 bits.
    void switch_pattern(double at_ps, bool on, uint16_t pattern_one = 0, uint16_t pattern_two = 0);
    bool pattern_on() const { return !modes_.empty() && modes_.back().on; }

    // Sampling instant of sample index, in ps
    double sample_time_ps(int64_t index) const { return index * config_.sample_period_ps; }
    // Index of the word whose first bit is on the pins at or before now
    int64_t current_word() const { return next_bit_ / 7 - 1; }
    // Number of bit-clock edges left out so far
    int64_t dropped_edges() const { return dropped_edges_; }

private:
    double nominal_time(int64_t bit) const;
    double phase_at(double nominal_ps) const;
    bool lane_bit(int lane, int64_t bit) const;
    double clock_time() const;
    double data_time(int lane) const;
    double edge_jitter(int lane, int64_t bit) const;
    void schedule();

    Config config_;
    SampleSource source_;
    AdcPins pins_;
    double now_ps_ = 0.0;

    // bit whose clock edge comes next, and the next bit of every lane
    int64_t next_bit_ = 0;
    int64_t lane_next_bit_[kLanes] = {};

    // times of those edges, kept up to date by schedule()
    double clock_due_ = 0.0;
    double lane_due_[kLanes] = {};

    // phase ramp
    double ramp_start_nominal_ = 0.0;
    double ramp_start_phase_ = 0.0;
    double ramp_target_ = 0.0;
    double ramp_rate_ = 0.0;  // ps per ps

    int lane_shift_[kLanes] = {};
    int64_t clock_stop_from_ = -1;
    int64_t clock_stop_to_ = -1;
    int64_t dropped_edges_ = 0;
    int64_t frame_bad_from_ = -1;
    int64_t frame_bad_to_ = -1;

    // output mode changes, by first sample index
    struct Mode {
        int64_t from_index;
        bool on;
        uint16_t pattern[2];
    };
    std::vector<Mode> modes_;
    uint16_t sample(int channel, int64_t index) const;

    // last two words asked per channel, since skewed lanes of one channel can be a word apart
    struct CachedWord {
        int64_t index = INT64_MIN;
        uint16_t value = 0;
    };
    mutable CachedWord cached_[4][2];
};

}  // namespace flowmon
