// Spectra store, estimator and spectrum validity

#include "spectra.h"

#include <algorithm>
#include <cstdlib>

namespace flowmon {

namespace {

unsigned saturate_age(uint64_t age) {
    return age > ValidityTracker::kAgeLimit ? ValidityTracker::kAgeLimit : unsigned(age);
}

unsigned circular_distance(unsigned a, unsigned b) {
    unsigned forward = (a - b) & 127, backward = (b - a) & 127;
    return std::min(forward, backward);
}

}  // namespace

// track validity

void ValidityTracker::reset() {
    probes_ = {};
    verdicts_ = {};
}

void ValidityTracker::status(int probe, uint32_t pulse, uint16_t status, unsigned settle) {
    Probe &t = probes_[probe];

    // start over on the first record or a pulse number that goes back
    if (!t.seen || pulse <= t.last) {
        t.seen = true;
        t.last = pulse - 1;
        t.age_flagged = 0;
        t.age_change = kAgeLimit;
        t.age_overrun = kAgeLimit;
        t.generation = uint8_t((status >> 12) & 15);
    }

    // close the interval that this record ends
    if ((pulse >> 5) != (t.last >> 5) && pulse >= 32) {
        uint32_t interval = (pulse >> 5) - 1;
        uint32_t end = 32 * interval + 31;
        unsigned flagged = t.age_flagged, change = t.age_change, overrun = t.age_overrun;
        if (t.last != end) {
            uint32_t missing = end - t.last;
            flagged = 0;
            change = saturate_age(uint64_t(change) + missing);
            overrun = saturate_age(uint64_t(overrun) + missing);
        }
        unsigned limit = 127 + settle;
        SpectrumVerdict &v = verdicts_[probe][interval & 3];
        v.filled = true;
        v.tag = uint8_t(interval);
        v.settle = uint8_t(settle);
        v.flagged = flagged <= limit;
        v.mode_change = change <= limit;
        v.overrun = overrun <= limit;
        v.generation = t.generation;
    }

    // step the ages to this pulse
    if (pulse != t.last + 1) {
        uint32_t gap = pulse - 1 - t.last;
        t.age_flagged = 0;
        t.age_change = saturate_age(uint64_t(t.age_change) + gap);
        t.age_overrun = saturate_age(uint64_t(t.age_overrun) + gap);
    }
    t.age_flagged = saturate_age(t.age_flagged + 1);
    t.age_change = saturate_age(t.age_change + 1);
    t.age_overrun = saturate_age(t.age_overrun + 1);
    if (status & 0x20)
        t.age_change = 0;
    else if (!(status & 1))
        t.age_flagged = 0;
    t.last = pulse;
    t.generation = uint8_t((status >> 12) & 15);
}

void ValidityTracker::overrun(int probe, uint32_t pulse) {
    Probe &t = probes_[probe];
    if (!t.seen)
        return;

    uint32_t distance = pulse > t.last ? 0 : t.last - pulse;
    t.age_overrun = std::min(t.age_overrun, saturate_age(distance));

    // mark closed verdicts whose window holds the pulse
    for (SpectrumVerdict &v : verdicts_[probe]) {
        if (!v.filled)
            continue;
        unsigned delta = (unsigned(v.tag) - (pulse >> 5)) & 255;
        if (delta >= 16)
            continue;
        unsigned reach = 32 * delta + 31 - (pulse & 31);
        if (reach <= 127u + v.settle)
            v.overrun = true;
    }
}

uint8_t ValidityTracker::verdict_flags(int probe, uint32_t interval, uint8_t *generation) const {
    const SpectrumVerdict &v = verdicts_[probe][interval & 3];
    *generation = v.generation;
    if (!v.filled || v.tag != uint8_t(interval))
        return kEstNoHistory;
    uint8_t flags = 0;
    if (v.flagged)
        flags |= kEstFlagged;
    if (v.mode_change)
        flags |= kEstModeChange;
    if (v.overrun)
        flags |= kEstOverrun;
    return flags ? flags : uint8_t(kEstValid);
}

// store the spectra

SpectraStore::SpectraStore() : bank_(kSlots * 128, 0) {}

void SpectraStore::reset() {
    validity_.reset();
    shadow_.fill(SpectraSettings{});
    staged_.fill(SpectraSettings{});
    for (auto &w : walls_)
        w = {0, 0};
    average_.fill(AverageState{});
    context_ = Context{};
    pass_active_ = false;
    pass_interval_ = 0;
    header_interval_ = 0;
    header_flags_ = 0;
    power_sum_ = 0;
    moment_ = 0;
    pending_.clear();
}

bool SpectraStore::owns_address(uint32_t address) const {
    if (address >= 0x01000 && address < 0x01800 && (address & 0xf0) == 0x40)
        return true;
    return address >= kSpectraBankBase && address < 0x21000;
}

void SpectraStore::write_register(uint32_t address, uint32_t value) {
    if (address < 0x01000 || address >= 0x01800)
        return;
    int probe = int((address >> 8) & 7);
    SpectraSettings &s = shadow_[probe];
    switch (address & 0xff) {
    case kSpectraPowerShift: s.power_shift = value & 31; break;
    case kSpectraAverageShift: s.average_shift = value & 7; break;
    case kSpectraNoiseThreshold: s.noise_threshold = value & 0x3ffff; break;
    case kSpectraWallWidth: s.wall_width = value & 15; break;
    default: break;
    }
}

uint32_t SpectraStore::read_register(uint32_t address) const {
    if (address >= 0x01000 && address < 0x01800) {
        const SpectraSettings &s = shadow_[(address >> 8) & 7];
        switch (address & 0xff) {
        case kSpectraPowerShift: return s.power_shift;
        case kSpectraAverageShift: return s.average_shift;
        case kSpectraNoiseThreshold: return s.noise_threshold;
        case kSpectraWallWidth: return s.wall_width;
        default: return 0;
        }
    }
    if (address >= kSpectraBankBase && address < kEstimatorBase)
        return bank_[address - kSpectraBankBase];
    if (address == kEstimatorBase)
        return header_interval_;
    if (address == kEstimatorBase + 1)
        return header_flags_;
    if (address >= kEstimatorPowerBase && address < kEstimatorFrequencyBase)
        return results_[address - kEstimatorPowerBase].power;
    if (address >= kEstimatorFrequencyBase && address < kEstimatorFrequencyBase + kSlots) {
        const EstimatorResult &r = results_[address - kEstimatorFrequencyBase];
        return (uint32_t(r.flags) << 16) | uint16_t(r.frequency);
    }
    return 0;
}

void SpectraStore::interval_start() { staged_ = shadow_; }

void SpectraStore::track(int probe, uint32_t proximal, uint32_t distal) {
    walls_[probe][0] = wall_bin(proximal);
    walls_[probe][1] = wall_bin(distal);
}

uint32_t SpectraStore::power(int32_t re, int32_t im, unsigned shift) {
    uint64_t sum = uint64_t(int64_t(re) * re) + uint64_t(int64_t(im) * im);
    if (shift > 0)
        sum += uint64_t(1) << (shift - 1);
    sum >>= shift;
    return sum > 0x3ffff ? 0x3ffff : uint32_t(sum);
}

uint32_t SpectraStore::average(uint32_t old_value, uint32_t power, unsigned shift) {
    int32_t difference = int32_t(power) - int32_t(old_value);
    if (shift > 0)
        difference += 1 << (shift - 1);
    return uint32_t(int32_t(old_value) + (difference >> shift));
}

unsigned SpectraStore::wall_bin(uint32_t phase) {
    uint16_t frequency = uint16_t(phase >> 8);
    return uint16_t(frequency + 256) >> 9;
}

int16_t SpectraStore::mean_frequency(uint32_t power_sum, int64_t moment) {
    if (power_sum == 0)
        return 0;
    uint64_t magnitude = uint64_t(moment < 0 ? -moment : moment);
    uint64_t quotient = (512 * magnitude + power_sum) / (2 * uint64_t(power_sum));
    return int16_t(moment < 0 ? -int64_t(quotient) : int64_t(quotient));
}

void SpectraStore::open_context(int probe, uint32_t interval) {
    Context c;
    c.probe = probe;
    c.interval = interval;
    c.flags = validity_.verdict_flags(probe, interval, &c.generation);
    c.valid = c.flags == kEstValid;
    const AverageState &a = average_[probe];
    c.load = c.valid && (a.restart || a.generation != c.generation);
    if (c.load)
        c.flags |= kEstRestart;
    c.settings = staged_[probe];
    c.wall[0] = walls_[probe][0];
    c.wall[1] = walls_[probe][1];
    context_ = c;
}

void SpectraStore::bin(unsigned slot, uint32_t interval, unsigned bin, int32_t re, int32_t im) {
    const bool pass_head = slot == 0 && bin == 0;
    if (!pass_active_ && !pass_head)
        return;
    int probe = int(slot >> 6);

    // open a pass, closing a cut one
    if (pass_head) {
        if (pass_active_) {
            header_interval_ = pass_interval_;
            header_flags_ = 3;
        }
        pass_active_ = true;
        pass_interval_ = interval;
    }
    if (bin == 0 && (pass_head || probe != context_.probe))
        open_context(probe, interval);
    if (slot == kSlots - 1 && bin == 127)
        pass_active_ = false;

    // read, average and write back
    const Context &c = context_;
    uint32_t p = power(re, im, c.settings.power_shift);
    uint32_t &word = bank_[slot * 128 + bin];
    uint32_t averaged = c.load ? p : average(word, p, c.settings.average_shift);
    if (c.valid)
        word = averaged;

    // accumulate the estimator sums
    if (bin == 0) {
        power_sum_ = 0;
        moment_ = 0;
    }
    bool included = c.valid && averaged >= c.settings.noise_threshold &&
                    circular_distance(bin, c.wall[0]) >= c.settings.wall_width &&
                    circular_distance(bin, c.wall[1]) >= c.settings.wall_width;
    if (included) {
        int f = bin < 64 ? int(bin) : int(bin) - 128;
        power_sum_ += averaged;
        moment_ += int64_t(f) * averaged;
    }

    if (bin == 127) {
        EstimatorResult r;
        r.slot = uint16_t(slot);
        r.interval = c.interval;
        r.flags = c.flags;
        if (c.valid) {
            r.power = uint32_t(power_sum_);
            r.frequency = mean_frequency(r.power, moment_);
        }
        pending_.push_back(r);
        if ((slot & 63) == 63 && c.valid)
            average_[probe] = AverageState{false, c.generation};
    }
}

EstimatorResult SpectraStore::take_result() {
    EstimatorResult r = pending_.front();
    pending_.pop_front();
    results_[r.slot] = r;
    if (r.slot == kSlots - 1) {
        header_interval_ = r.interval;
        header_flags_ = 1;
    }
    return r;
}

std::vector<EstimatorResult> SpectraStore::run_pass(uint32_t interval,
                                                    const std::vector<FftSpectrum> &spectra) {
    std::vector<EstimatorResult> out;
    for (unsigned slot = 0; slot < spectra.size() && slot < unsigned(kSlots); ++slot) {
        for (unsigned k = 0; k < 128; ++k)
            bin(slot, interval, k, spectra[slot].re[k], spectra[slot].im[k]);
        while (result_pending())
            out.push_back(take_result());
    }
    return out;
}

std::vector<EstimatorResult> SpectraStore::run_windows(uint32_t interval,
                                                       const std::vector<FftWindow> &windows) {
    std::vector<FftSpectrum> spectra;
    spectra.reserve(windows.size());
    for (const FftWindow &w : windows)
        spectra.push_back(fft128(w));
    return run_pass(interval, spectra);
}

}  // namespace flowmon
