// Quad ADC LVDS lane model

#include "adc_lane_model.h"

#include <algorithm>
#include <cmath>

namespace flowmon {

namespace {

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

}  // namespace

AdcLaneModel::AdcLaneModel(const Config &config, SampleSource source)
    : config_(config), source_(std::move(source)) {
    ramp_start_phase_ = config.phase_ps;
    ramp_target_ = config.phase_ps;
    schedule();
}

void AdcLaneModel::schedule() {
    clock_due_ = clock_time();
    for (int l = 0; l < kLanes; ++l)
        lane_due_[l] = data_time(l);
}

void AdcLaneModel::set_lane_skew(int lane, double skew_ps) {
    config_.lane_skew_ps[lane] = skew_ps;
    schedule();
}

double AdcLaneModel::nominal_time(int64_t bit) const {
    return double(bit) * bit_period_ps() + config_.output_delay_ps;
}

double AdcLaneModel::phase_at(double nominal_ps) const {
    const double distance = ramp_target_ - ramp_start_phase_;
    if (ramp_rate_ <= 0.0 || distance == 0.0)
        return ramp_target_;
    const double elapsed = std::max(0.0, nominal_ps - ramp_start_nominal_);
    const double moved = std::min(std::fabs(distance), ramp_rate_ * elapsed);
    return ramp_start_phase_ + (distance > 0 ? moved : -moved);
}

double AdcLaneModel::phase_ps() const { return phase_at(nominal_time(next_bit_)); }

double AdcLaneModel::edge_jitter(int lane, int64_t bit) const {
    if (config_.jitter_ps <= 0.0)
        return 0.0;
    const uint64_t x = mix(config_.jitter_seed * 0x100000001b3ull ^ (uint64_t(lane) << 56) ^ uint64_t(bit));
    const double first = double(x & 0xffffffffu) / 4294967296.0;
    const double second = double(x >> 32) / 4294967296.0;
    return config_.jitter_ps * (first + second - 1.0);
}

double AdcLaneModel::clock_time() const {
    const double nominal = nominal_time(next_bit_);
    return nominal + phase_at(nominal) + bit_period_ps() / 2.0;
}

double AdcLaneModel::data_time(int lane) const {
    const int64_t bit = lane_next_bit_[lane];
    const double nominal = nominal_time(bit);
    return nominal + phase_at(nominal) + config_.lane_skew_ps[lane] + edge_jitter(lane, bit);
}

double AdcLaneModel::next_event_ps() const {
    double next = clock_due_;
    for (int l = 0; l < kLanes; ++l)
        next = std::min(next, lane_due_[l]);
    return next;
}

bool AdcLaneModel::lane_bit(int lane, int64_t bit) const {
    if (lane == 8) {
        const int64_t word = bit / 7;
        if (word >= frame_bad_from_ && word < frame_bad_to_)
            return false;
    }
    const int64_t source = bit - lane_shift_[lane];
    int64_t index = source / 7;
    int j = int(source % 7);
    if (j < 0) {
        j += 7;
        --index;
    }
    if (lane == 8)
        return j < 4;
    const uint16_t sample = this->sample(lane / 2, index);
    const int bit_number = (lane % 2 == 0) ? 13 - j : 6 - j;
    return (sample >> bit_number) & 1;
}

uint16_t AdcLaneModel::sample(int channel, int64_t index) const {
    for (auto mode = modes_.rbegin(); mode != modes_.rend(); ++mode)
        if (index >= mode->from_index) {
            if (!mode->on)
                break;
            return uint16_t(mode->pattern[(index - mode->from_index) & 1] >> 2);
        }
    if (!config_.word_cache)
        return source_(channel, index);
    CachedWord &word = cached_[channel][index & 1];
    if (word.index != index) {
        word.value = source_(channel, index);
        word.index = index;
    }
    return word.value;
}

void AdcLaneModel::advance(double time_ps) {
    for (;;) {
        // take the earliest pending edge, the clock first on a tie
        int lane = -1;
        double when = clock_due_;
        for (int l = 0; l < kLanes; ++l) {
            if (lane_due_[l] < when) {
                when = lane_due_[l];
                lane = l;
            }
        }
        if (when > time_ps)
            break;

        if (lane < 0) {
            if (next_bit_ >= clock_stop_from_ && next_bit_ < clock_stop_to_)
                ++dropped_edges_;
            else
                pins_.bit_clock = (next_bit_ % 2) == 0;
            ++next_bit_;
            clock_due_ = clock_time();
        } else {
            const bool level = lane_bit(lane, lane_next_bit_[lane]);
            if (lane == 8)
                pins_.frame = level;
            else
                pins_.lanes = uint8_t((pins_.lanes & ~(1u << lane)) | (unsigned(level) << lane));
            ++lane_next_bit_[lane];
            lane_due_[lane] = data_time(lane);
        }
    }
    now_ps_ = std::max(now_ps_, time_ps);
}

void AdcLaneModel::ramp_phase(double target_ps, double rate_ps_per_us) {
    const double start = nominal_time(next_bit_ + 1);
    ramp_start_phase_ = phase_at(start);
    ramp_start_nominal_ = start;
    ramp_target_ = target_ps;
    ramp_rate_ = rate_ps_per_us / 1e6;
    schedule();
}

void AdcLaneModel::slip_bits(int bits, uint16_t lane_mask) {
    for (int l = 0; l < kLanes; ++l)
        if ((lane_mask >> l) & 1)
            lane_shift_[l] += bits;
}

void AdcLaneModel::drop_clock(int periods) {
    const int64_t first = next_bit_ + (next_bit_ % 2);
    clock_stop_from_ = first;
    clock_stop_to_ = first + 2 * int64_t(periods);
}

void AdcLaneModel::switch_pattern(double at_ps, bool on, uint16_t pattern_one, uint16_t pattern_two) {
    // first word whose first bit leaves at or after at_ps, never one already sent
    const double first_bit = (at_ps - config_.output_delay_ps - phase_at(at_ps)) / bit_period_ps();
    int64_t index = int64_t(std::ceil(first_bit / 7.0));
    index = std::max(index, next_bit_ / 7 + 1);
    while (!modes_.empty() && modes_.back().from_index >= index)
        modes_.pop_back();
    modes_.push_back({index, on, {pattern_one, pattern_two}});
}

void AdcLaneModel::corrupt_frame(int words) {
    frame_bad_from_ = next_bit_ / 7 + 1;
    frame_bad_to_ = frame_bad_from_ + words;
}

}  // namespace flowmon
