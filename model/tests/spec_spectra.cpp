// Spectra store, estimator and validity tests from the specification

#include <array>
#include <cstdint>
#include <cstdio>
#include <map>
#include <random>
#include <set>
#include <vector>

#include "spec_cases.h"
#include "spectra.h"

using namespace flowmon;

namespace {

uint32_t power_of(int64_t re, int64_t im, unsigned shift) {
    uint64_t sum = uint64_t(re * re + im * im);
    uint64_t rounding = shift ? uint64_t(1) << (shift - 1) : 0;
    uint64_t value = (sum + rounding) >> shift;
    return uint32_t(value > 0x3FFFF ? 0x3FFFF : value);
}

uint32_t average_of(uint32_t old_value, uint32_t power, unsigned shift) {
    int64_t rounding = shift ? int64_t(1) << (shift - 1) : 0;
    return uint32_t(int64_t(old_value) + ((int64_t(power) - int64_t(old_value) + rounding) >> shift));
}

unsigned wall_bin_of(uint32_t phase) {
    int64_t v = int16_t(uint16_t(phase >> 8));
    return unsigned(((v + 256) >> 9) & 127);
}

int16_t frequency_of(uint64_t power_sum, int64_t moment) {
    if (power_sum == 0) return 0;
    uint64_t magnitude = uint64_t(moment < 0 ? -moment : moment);
    int64_t value = int64_t((512 * magnitude + power_sum) / (2 * power_sum));
    return int16_t(moment < 0 ? -value : value);
}

unsigned distance(unsigned k, unsigned h) {
    unsigned forward = (k - h) & 127, backward = (h - k) & 127;
    return std::min(forward, backward);
}

// Reference pulse history
struct History {
    struct Probe {
        bool seen = false;
        uint32_t first = 0, last = 0;
        std::set<uint32_t> flagged, change, overrun;
        std::map<uint32_t, uint8_t> generation;
    };
    struct Verdict {
        uint8_t reasons = 0;
        unsigned settle = 0;
        uint8_t generation = 0;
    };
    std::array<Probe, 8> probes;
    std::array<std::map<uint32_t, Verdict>, 8> closed;

    bool any_in(const std::set<uint32_t> &pulses, int64_t from, int64_t to) const {
        auto it = pulses.lower_bound(uint32_t(std::max<int64_t>(from, 0)));
        return it != pulses.end() && int64_t(*it) <= to;
    }

    Verdict verdict_now(int probe, uint32_t interval, unsigned settle) const {
        const Probe &state = probes[probe];
        int64_t from = int64_t(interval) * 32 - 96 - settle, to = int64_t(interval) * 32 + 31;
        Verdict verdict;
        verdict.settle = settle;
        if (from < int64_t(state.first) || any_in(state.flagged, from, to)) verdict.reasons |= kEstFlagged;
        if (any_in(state.change, from, to)) verdict.reasons |= kEstModeChange;
        if (any_in(state.overrun, from, to)) verdict.reasons |= kEstOverrun;
        auto it = state.generation.upper_bound(uint32_t(to));
        if (it != state.generation.begin()) verdict.generation = std::prev(it)->second;
        return verdict;
    }

    void status(int probe, uint32_t pulse, uint16_t word, unsigned settle) {
        Probe &state = probes[probe];
        if (!state.seen) {
            state.seen = true;
            state.first = pulse;
        } else {
            // flag a gap
            for (uint32_t missing = state.last + 1; missing < pulse; ++missing) state.flagged.insert(missing);
            if (pulse / 32 != state.last / 32) {
                for (uint32_t interval = state.last / 32; interval < pulse / 32; ++interval) {
                    closed[probe][interval] = verdict_now(probe, interval, settle);
                    while (closed[probe].size() > 4) closed[probe].erase(closed[probe].begin());
                }
            }
        }
        state.last = pulse;
        if (word & 0x20)
            state.change.insert(pulse);
        else if (!(word & 1))
            state.flagged.insert(pulse);
        state.generation[pulse] = uint8_t((word >> 12) & 15);
    }

    void overrun(int probe, uint32_t pulse) {
        Probe &state = probes[probe];
        if (!state.seen || pulse > state.last) pulse = state.last;
        state.overrun.insert(pulse);
        for (auto &entry : closed[probe]) {
            int64_t from = int64_t(entry.first) * 32 - 96 - entry.second.settle;
            if (int64_t(pulse) >= from && int64_t(pulse) <= int64_t(entry.first) * 32 + 31)
                entry.second.reasons |= kEstOverrun;
        }
    }

    // look up a verdict
    uint8_t reasons(int probe, uint32_t interval, uint8_t *generation) const {
        auto it = closed[probe].find(interval);
        if (it == closed[probe].end()) return kEstNoHistory;
        *generation = it->second.generation;
        return it->second.reasons;
    }
};

struct Store {
    std::array<SpectraSettings, 8> shadow{}, staged{};
    std::array<std::array<unsigned, 2>, 8> walls{};
    std::array<bool, 8> restart{};
    std::array<uint8_t, 8> generation{};
    std::vector<uint32_t> bank = std::vector<uint32_t>(512 * 128, 0);

    Store() { restart.fill(true); }

    // stop inside slot limit after its first extra bins
    std::vector<EstimatorResult> pass(uint32_t interval, const std::vector<FftSpectrum> &spectra,
                                      const History &history, int limit = 512, int extra = 0) {
        std::vector<EstimatorResult> results;
        for (int probe = 0; probe < 8 && probe * 64 <= limit; ++probe) {
            const SpectraSettings settings = staged[probe];
            uint8_t spectrum_generation = 0;
            uint8_t reasons = history.reasons(probe, interval, &spectrum_generation);
            bool valid = reasons == 0;
            bool load = valid && (restart[probe] || spectrum_generation != generation[probe]);
            for (int gate = 0; gate < 64 && probe * 64 + gate <= limit; ++gate) {
                int slot = probe * 64 + gate;
                int bins = slot < limit ? 128 : extra;
                EstimatorResult result;
                result.slot = uint16_t(slot);
                result.interval = interval;
                result.flags = reasons;
                if (valid) {
                    uint64_t power_sum = 0;
                    int64_t moment = 0;
                    for (unsigned k = 0; k < unsigned(bins); ++k) {
                        uint32_t power = power_of(spectra[slot].re[k], spectra[slot].im[k], settings.power_shift);
                        uint32_t &word = bank[slot * 128 + k];
                        word = load ? power : average_of(word, power, settings.average_shift);
                        bool included = word >= settings.noise_threshold &&
                                        distance(k, walls[probe][0]) >= settings.wall_width &&
                                        distance(k, walls[probe][1]) >= settings.wall_width;
                        if (!included) continue;
                        int frequency = k < 64 ? int(k) : int(k) - 128;
                        power_sum += word;
                        moment += int64_t(frequency) * word;
                    }
                    result.power = uint32_t(power_sum);
                    result.frequency = frequency_of(power_sum, moment);
                    result.flags = uint8_t(kEstValid | (load ? kEstRestart : 0));
                }
                if (bins == 128) results.push_back(result);
            }
            if (valid && probe * 64 + 63 < limit) {
                restart[probe] = false;
                generation[probe] = spectrum_generation;
            }
        }
        return results;
    }
};

void arithmetic() {
    std::mt19937 random(2);
    int errors = 0;
    for (int trial = 0; trial < 200000; ++trial) {
        int32_t re = int32_t(random() % 262144) - 131072, im = int32_t(random() % 262144) - 131072;
        if (trial % 4 == 0) {
            re >>= random() % 17;
            im >>= random() % 17;
        }
        unsigned shift = random() % 32;
        if (SpectraStore::power(re, im, shift) != power_of(re, im, shift)) ++errors;
        uint32_t old_value = random() & 0x3FFFF, power = random() & 0x3FFFF;
        unsigned average_shift = random() % 8;
        if (SpectraStore::average(old_value, power, average_shift) != average_of(old_value, power, average_shift))
            ++errors;
    }
    CHECK_EQ(errors, 0);

    // check the corners
    CHECK_EQ(SpectraStore::power(-131072, -131072, 0), 0x3FFFFu);
    CHECK_EQ(SpectraStore::power(-131072, -131072, 17), 0x3FFFFu);
    CHECK_EQ(SpectraStore::power(-131072, -131072, 18), 131072u);
    CHECK_EQ(SpectraStore::power(3, 0, 1), 5u);  // 9/2 rounds up
    CHECK_EQ(SpectraStore::power(1, 0, 1), 1u);
    CHECK_EQ(SpectraStore::power(131071, 131071, 31), 16u);  // 16.5 rounds up
    CHECK_EQ(SpectraStore::average(0, 0x3FFFF, 0), 0x3FFFFu);
    CHECK_EQ(SpectraStore::average(0x3FFFF, 0, 7), 0x3FFFFu - 2048u);
    CHECK_EQ(SpectraStore::average(10, 11, 1), 11u);  // (1 + 1) >> 1
    CHECK_EQ(SpectraStore::average(11, 10, 1), 11u);  // (-1 + 1) >> 1
    CHECK_EQ(SpectraStore::average(0, 0x3FFFF, 7), 2048u);
}

void estimator_rules() {
    // place the wall bins
    const uint32_t phases[] = {0x000000, 0x00FF00, 0x010000, 0x7FFF00, 0x800000, 0xFFFF00, 0xFF0000, 0x3F0000,
                               0x40FF00, 0xC00000, 0x010000};
    for (uint32_t phase : phases) CHECK_EQ(SpectraStore::wall_bin(phase), wall_bin_of(phase));
    CHECK_EQ(wall_bin_of(0x00FF00), 0u);
    CHECK_EQ(wall_bin_of(0x010000), 1u);
    CHECK_EQ(wall_bin_of(0xFF0000), 0u);
    CHECK_EQ(wall_bin_of(0x800000), 64u);

    // round the mean frequency
    CHECK_EQ(SpectraStore::mean_frequency(0, 5), 0);
    CHECK_EQ(SpectraStore::mean_frequency(2, 1), 128);
    CHECK_EQ(SpectraStore::mean_frequency(2, -1), -128);
    CHECK_EQ(SpectraStore::mean_frequency(512, 1), 1);  // 0.5 rounds away
    CHECK_EQ(SpectraStore::mean_frequency(512, -1), -1);
    CHECK_EQ(SpectraStore::mean_frequency(513, 1), 0);
    CHECK_EQ(SpectraStore::mean_frequency(0x3FFFF, -64 * int64_t(0x3FFFF)), -16384);
    CHECK_EQ(SpectraStore::mean_frequency(0x3FFFF, 63 * int64_t(0x3FFFF)), 16128);
    std::mt19937_64 random(5);
    int errors = 0;
    for (int trial = 0; trial < 100000; ++trial) {
        uint32_t power_sum = uint32_t(random() % (1u << 25)) >> (random() % 25);
        int64_t moment = power_sum ? int64_t(random() % (uint64_t(power_sum) * 129)) - 64 * int64_t(power_sum) : 0;
        if (SpectraStore::mean_frequency(power_sum, moment) != frequency_of(power_sum, moment)) ++errors;
    }
    CHECK_EQ(errors, 0);
}

uint16_t status_word(bool valid, bool change, uint8_t generation) {
    return uint16_t((valid ? 1 : 0) | (change ? 0x20 : 0) | (generation << 12));
}

void validity_windows() {
    // move one bad pulse across the edge
    for (unsigned settle : {0u, 31u, 32u, 135u, 255u}) {
        for (int64_t offset : {-1, 0, 1}) {
            ValidityTracker tracker;
            History history;
            tracker.reset();
            uint32_t interval = 20;
            int64_t edge = int64_t(interval) * 32 - 96 - settle;
            uint32_t bad = uint32_t(edge + offset);
            for (uint32_t pulse = 0; pulse <= 32 * (interval + 1); ++pulse) {
                uint16_t word = status_word(pulse != bad, false, 0);
                tracker.status(0, pulse, word, settle);
                history.status(0, pulse, word, settle);
            }
            uint8_t generation = 0, expected_generation = 0;
            uint8_t flags = tracker.verdict_flags(0, interval, &generation);
            uint8_t expected = history.reasons(0, interval, &expected_generation);
            CHECK_EQ(flags & 0x1E, expected);
            CHECK_EQ(bool(flags & kEstFlagged), offset >= 0);
        }
    }

    // try the window's end
    for (uint32_t bad : {32u * 10 + 31, 32u * 11}) {
        ValidityTracker tracker;
        tracker.reset();
        for (uint32_t pulse = 0; pulse <= 32 * 11; ++pulse) tracker.status(1, pulse, status_word(pulse != bad, false, 0), 0);
        uint8_t generation = 0;
        CHECK_EQ(bool(tracker.verdict_flags(1, 10, &generation) & kEstFlagged), bad == 32 * 10 + 31);
    }
}

void validity_history() {
    ValidityTracker tracker;
    History history;
    tracker.reset();
    const unsigned settle[8] = {0, 31, 32, 135, 255, 64, 95, 135};
    uint8_t generations[8] = {};
    for (uint32_t pulse = 0; pulse < 32 * 30; ++pulse) {
        for (int probe = 0; probe < 8; ++probe) {
            bool change = probe == 3 && (pulse == 32 * 12 || pulse == 32 * 22);
            if (change) ++generations[probe];
            bool valid = !change && !(probe == 7 && (pulse == 200 || pulse == 611));

            // skip pulses
            if (probe == 5 && (pulse == 400 || pulse == 401)) continue;
            if (probe == 6 && pulse < 70) continue;
            uint16_t word = status_word(valid, change, generations[probe]);
            tracker.status(probe, pulse, word, settle[probe]);
            history.status(probe, pulse, word, settle[probe]);
        }

        // report overruns
        if (pulse == 300) {
            tracker.overrun(2, 290);
            history.overrun(2, 290);
        }
        if (pulse == 32 * 16 + 2) {
            tracker.overrun(4, 32 * 15 + 20);
            history.overrun(4, 32 * 15 + 20);
        }
        if (pulse == 700) {
            tracker.overrun(1, 900);
            history.overrun(1, 900);
        }
        if (pulse == 32 * 25 + 5) {
            tracker.overrun(0, 32 * 20);
            history.overrun(0, 32 * 20);
        }

        // check every kept verdict
        if (pulse % 32 == 1) {
            int errors = 0;
            for (int probe = 0; probe < 8; ++probe) {
                for (uint32_t interval = pulse / 32 >= 6 ? pulse / 32 - 6 : 0; interval <= pulse / 32; ++interval) {
                    uint8_t generation = 0xEE, expected_generation = 0xEE;
                    uint8_t flags = tracker.verdict_flags(probe, interval, &generation);
                    uint8_t expected = history.reasons(probe, interval, &expected_generation);
                    if ((flags & 0x1E) != expected || (!expected && generation != expected_generation)) {
                        if (errors < 4)
                            std::fprintf(stderr, "pulse %u probe %d interval %u: flags %02x, expected %02x\n", pulse,
                                         probe, interval, flags, expected);
                        ++errors;
                    }
                }
            }
            CHECK_EQ(errors, 0);
        }
    }
}

std::vector<FftSpectrum> random_spectra(std::mt19937 &random, uint32_t interval) {
    std::vector<FftSpectrum> spectra(512);
    for (int slot = 0; slot < 512; ++slot) {
        int scale = 1 + (slot * 7 + int(interval)) % 17;
        int peak = int(random() % 128);
        for (int k = 0; k < 128; ++k) {
            int spread = std::abs(k - peak) < 6 ? 131072 >> (scale / 2) : 2048 >> (scale / 3);
            spectra[slot].re[k] = int32_t(random() % (2 * spread)) - spread;
            spectra[slot].im[k] = int32_t(random() % (2 * spread)) - spread;
        }
    }
    return spectra;
}

int compare(const std::vector<EstimatorResult> &model, const std::vector<EstimatorResult> &expected) {
    int errors = 0;
    if (model.size() != expected.size()) return 1000;
    for (size_t index = 0; index < model.size(); ++index) {
        const EstimatorResult &got = model[index], &want = expected[index];
        if (got.slot != want.slot || got.interval != want.interval || got.power != want.power ||
            got.frequency != want.frequency || got.flags != want.flags) {
            if (errors < 4)
                std::fprintf(stderr, "slot %u interval %u: model %u %d %02x, expected %u %d %02x\n", got.slot,
                             got.interval, got.power, got.frequency, got.flags, want.power, want.frequency,
                             want.flags);
            ++errors;
        }
    }
    return errors;
}

void write_both(SpectraStore &model, Store &reference, int probe, uint32_t offset, uint32_t value) {
    model.write_register(0x01000 + 0x100u * probe + offset, value);
    SpectraSettings &settings = reference.shadow[probe];
    if (offset == 0x40) settings.power_shift = value & 31;
    if (offset == 0x41) settings.average_shift = value & 7;
    if (offset == 0x42) settings.noise_threshold = value & 0x3FFFF;
    if (offset == 0x43) settings.wall_width = value & 15;
}

void passes() {
    SpectraStore model;
    Store reference;
    History history;
    std::mt19937 random(77);
    const unsigned settle[8] = {0, 31, 32, 135, 255, 64, 95, 135};
    uint8_t generations[8] = {};
    int errors = 0, bank_errors = 0, header_errors = 0;

    for (uint32_t interval = 0; interval < 40; ++interval) {
        // feed the statuses
        for (uint32_t pulse = 32 * interval; pulse < 32 * interval + 32; ++pulse) {
            for (int probe = 0; probe < 8; ++probe) {
                bool change = (probe == 3 && pulse == 32 * 12) || (probe == 1 && pulse == 32 * 20) ||
                              (probe == 0 && pulse % 32 == 0 && interval % 5 == 2);
                if (change) ++generations[probe];
                bool valid = !change && !(probe == 7 && (pulse == 300 || pulse == 901));
                uint16_t word = status_word(valid, change, generations[probe]);
                model.validity().status(probe, pulse, word, settle[probe]);
                history.status(probe, pulse, word, settle[probe]);
            }
            if (pulse == 32 * 15 + 3) {
                model.validity().overrun(6, 32 * 14);
                history.overrun(6, 32 * 14);
            }
        }

        // stage settings and walls
        if (interval == 10) {
            write_both(model, reference, 0, 0x40, 0);
            write_both(model, reference, 1, 0x40, 31);
            write_both(model, reference, 2, 0x41, 0);
            write_both(model, reference, 3, 0x41, 7);
            write_both(model, reference, 4, 0x42, 3000);
            write_both(model, reference, 5, 0x43, 0);
            write_both(model, reference, 6, 0x43, 15);
            write_both(model, reference, 7, 0x43, 1);
            write_both(model, reference, 7, 0x40, 17);
        }
        if (interval % 3 == 0) {
            for (int probe = 0; probe < 8; ++probe) {
                uint32_t proximal = uint32_t(random()) & 0xFFFFFF, distal = uint32_t(random()) & 0xFFFFFF;
                if (interval == 9) proximal = distal = 0x00FF00 + 0x10000 * probe;
                model.track(probe, proximal, distal);
                reference.walls[probe] = {wall_bin_of(proximal), wall_bin_of(distal)};
            }
        }
        model.interval_start();
        reference.staged = reference.shadow;
        if (interval == 10) write_both(model, reference, 0, 0x41, 5);

        // run the previous interval's pass
        if (interval >= 4) {
            uint32_t spectrum = interval - 1;
            std::vector<FftSpectrum> spectra = random_spectra(random, spectrum);
            std::vector<EstimatorResult> got = model.run_pass(spectrum, spectra);
            std::vector<EstimatorResult> want = reference.pass(spectrum, spectra, history);
            errors += compare(got, want);
            for (int slot = 0; slot < 512; slot += 5)
                for (int k = 0; k < 128; k += 3)
                    if (model.bank(slot, k) != reference.bank[slot * 128 + k]) ++bank_errors;

            // read the results
            if (model.read_register(kEstimatorBase) != spectrum || (model.read_register(kEstimatorBase + 1) & 3) != 1)
                ++header_errors;
            for (int slot = 0; slot < 512; slot += 37) {
                if (model.read_register(kEstimatorPowerBase + slot) != (want[slot].power & 0x1FFFFFF) ||
                    model.read_register(kEstimatorFrequencyBase + slot) !=
                        (uint32_t(uint16_t(want[slot].frequency)) | (uint32_t(want[slot].flags) << 16)) ||
                    model.read_register(kSpectraBankBase + slot * 128 + 77) != reference.bank[slot * 128 + 77])
                    ++header_errors;
            }
        }
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(bank_errors, 0);
    CHECK_EQ(header_errors, 0);
}

// Check the mode change table
void mode_change_table() {
    const unsigned counts[] = {0, 31, 64, 95, 128, 135, 159, 224, 255};
    for (unsigned settle : counts) {
        ValidityTracker tracker;
        tracker.reset();
        const uint32_t change_interval = 20;
        unsigned last_invalid = settle <= 31 ? 3 : settle <= 95 ? 5 : settle <= 159 ? 7 : 10;
        uint8_t generation = 0;
        int errors = 0;
        for (uint32_t pulse = 0; pulse < 32 * 40; ++pulse) {
            bool change = pulse == 32 * change_interval;
            if (change) ++generation;
            tracker.status(2, pulse, status_word(!change, change, generation), settle);

            // close the interval
            if (pulse % 32 || pulse < 32 * (change_interval + 1)) continue;
            uint32_t interval = pulse / 32 - 1;
            uint8_t spectrum_generation = 0;
            uint8_t flags = tracker.verdict_flags(2, interval, &spectrum_generation);
            bool invalid = interval <= change_interval + last_invalid;
            if (bool(flags & kEstModeChange) != invalid || (flags & (kEstFlagged | kEstOverrun | kEstNoHistory)))
                ++errors;
            if (!invalid && spectrum_generation != 1) ++errors;
        }
        CHECK_EQ(errors, 0);
    }
}

std::vector<EstimatorResult> feed_bins(SpectraStore &model, uint32_t interval,
                                       const std::vector<FftSpectrum> &spectra, int slots, int extra_bins,
                                       int first_bin = 0) {
    std::vector<EstimatorResult> results;
    for (int slot = 0; slot <= slots; ++slot) {
        int bins = slot < slots ? 128 : extra_bins;
        for (int k = slot ? 0 : first_bin; k < bins; ++k) {
            model.bin(unsigned(slot), interval, unsigned(k), spectra[slot].re[k], spectra[slot].im[k]);
            while (model.result_pending()) results.push_back(model.take_result());
        }
    }
    return results;
}

void feed_statuses(SpectraStore &model, History &history, uint32_t from, uint32_t to) {
    for (uint32_t pulse = from; pulse < to; ++pulse) {
        for (int probe = 0; probe < 8; ++probe) {
            model.validity().status(probe, pulse, status_word(true, false, 0), 0);
            history.status(probe, pulse, status_word(true, false, 0), 0);
        }
    }
}

// Feed passes bin by bin
void cut_passes() {
    SpectraStore model;
    Store reference;
    History history;
    std::mt19937 random(19);
    feed_statuses(model, history, 0, 32 * 5 + 1);

    // ignore a stray window
    std::vector<FftSpectrum> spectra = random_spectra(random, 3);
    for (int k = 0; k < 128; ++k) model.bin(5, 3, unsigned(k), spectra[5].re[k], spectra[5].im[k]);
    CHECK(!model.result_pending());
    CHECK_EQ(model.read_register(kEstimatorBase + 1), 0u);

    // run a whole pass
    spectra = random_spectra(random, 4);
    std::vector<EstimatorResult> got = feed_bins(model, 4, spectra, 512, 0);
    std::vector<EstimatorResult> want = reference.pass(4, spectra, history);
    int errors = compare(got, want);
    CHECK_EQ(errors, 0);
    CHECK_EQ(model.read_register(kEstimatorBase), 4u);
    CHECK_EQ(model.read_register(kEstimatorBase + 1), 1u);

    // Cut interval 5 inside slot 100. Probe 1 was averaging already, so the cut
    // leaves it averaging rather than restarting.
    feed_statuses(model, history, 32 * 5 + 1, 32 * 7 + 1);
    spectra = random_spectra(random, 5);
    got = feed_bins(model, 5, spectra, 100, 64);
    want = reference.pass(5, spectra, history, 100, 64);
    errors = compare(got, want);
    CHECK_EQ(errors, 0);
    spectra = random_spectra(random, 6);
    model.bin(0, 6, 0, spectra[0].re[0], spectra[0].im[0]);
    CHECK_EQ(model.read_register(kEstimatorBase), 5u);
    CHECK_EQ(model.read_register(kEstimatorBase + 1), 3u);
    got = feed_bins(model, 6, spectra, 512, 0, 1);
    want = reference.pass(6, spectra, history);
    errors = compare(got, want);
    CHECK_EQ(errors, 0);
    CHECK_EQ(model.read_register(kEstimatorBase + 1), 1u);
    int bank_errors = 0;
    for (int slot = 0; slot < 512; ++slot)
        for (int k = 0; k < 128; k += 7)
            if (model.bank(slot, k) != reference.bank[slot * 128 + k]) ++bank_errors;
    CHECK_EQ(bank_errors, 0);

    // reset
    write_both(model, reference, 3, 0x40, 20);
    CHECK_EQ(model.read_register(0x01340), 20u);
    model.reset();
    CHECK_EQ(model.read_register(0x01340), 8u);
    CHECK_EQ(model.read_register(0x01341), 3u);
    CHECK_EQ(model.read_register(0x01342), 0u);
    CHECK_EQ(model.read_register(0x01343), 2u);
    CHECK_EQ(model.read_register(0x01344), 0u);
    CHECK_EQ(model.read_register(kEstimatorBase), 0u);
    CHECK_EQ(model.read_register(kEstimatorBase + 1), 0u);
    CHECK_EQ(model.bank(300, 40), reference.bank[300 * 128 + 40]);
    spectra = random_spectra(random, 7);
    got = feed_bins(model, 7, spectra, 512, 0);
    CHECK_EQ(got.size(), size_t(512));
    CHECK_EQ(got[0].flags, kEstNoHistory);
    CHECK_EQ(got[511].power, 0u);
    CHECK_EQ(model.bank(300, 40), reference.bank[300 * 128 + 40]);
}

// Cut the first pass inside probe 1
void cut_restart() {
    SpectraStore model;
    Store reference;
    History history;
    std::mt19937 random(23);
    feed_statuses(model, history, 0, 32 * 6 + 1);

    std::vector<FftSpectrum> spectra = random_spectra(random, 4);
    std::vector<EstimatorResult> got = feed_bins(model, 4, spectra, 100, 5);
    std::vector<EstimatorResult> want = reference.pass(4, spectra, history, 100, 5);
    int errors = compare(got, want);
    CHECK_EQ(errors, 0);

    spectra = random_spectra(random, 5);
    got = feed_bins(model, 5, spectra, 512, 0);
    want = reference.pass(5, spectra, history);
    errors = compare(got, want);
    CHECK_EQ(errors, 0);
    CHECK_EQ(got.size(), size_t(512));
    if (got.size() == 512) {
        CHECK(!(got[0].flags & kEstRestart));
        CHECK(got[64].flags & kEstRestart);
        CHECK(got[127].flags & kEstRestart);
        CHECK(got[128].flags & kEstRestart);
    }
}

// Check the register map of the store
void register_map() {
    SpectraStore model;
    const uint32_t resets[][2] = {{0x40, 8}, {0x41, 3}, {0x42, 0}, {0x43, 2}, {0x44, 0}, {0x4F, 0}};
    for (const auto &reset : resets) CHECK_EQ(model.read_register(0x01700 + reset[0]), reset[1]);

    // write every bit of each field
    const uint32_t masks[][2] = {{0x40, 31}, {0x41, 7}, {0x42, 0x3FFFF}, {0x43, 15}, {0x45, 0}};
    for (const auto &mask : masks) {
        model.write_register(0x01200 + mask[0], 0xFFFFFFFFu);
        CHECK_EQ(model.read_register(0x01200 + mask[0]), mask[1]);
    }

    // own the settings, the bank and the results, nothing else
    const uint32_t owned[] = {0x01040, 0x0104F, 0x01740, 0x0174F, 0x10000, 0x1FFFF, 0x20000, 0x20FFF};
    const uint32_t foreign[] = {0x0103F, 0x01050, 0x01840, 0x0FFFF, 0x21000, 0x22000};
    for (uint32_t address : owned) CHECK(model.owns_address(address));
    for (uint32_t address : foreign) CHECK(!model.owns_address(address));

    // ignore writes to the bank and results, read unused result words as 0
    model.write_register(kSpectraBankBase + 5, 1234);
    model.write_register(kEstimatorPowerBase + 5, 1234);
    CHECK_EQ(model.read_register(kSpectraBankBase + 5), 0u);
    CHECK_EQ(model.read_register(kEstimatorPowerBase + 5), 0u);
    CHECK_EQ(model.read_register(0x20002), 0u);
    CHECK_EQ(model.read_register(0x20600), 0u);
    CHECK_EQ(model.read_register(0x20FFF), 0u);
}

}  // namespace

int main(int argc, char **argv) {
    return spec::run("spec_spectra",
                     {
                         {"arithmetic", arithmetic},
                         {"estimator_rules", estimator_rules},
                         {"validity_windows", validity_windows},
                         {"validity_history", validity_history},
                         {"passes", passes},
                         {"mode_change_table", mode_change_table},
                         {"cut_passes", cut_passes},
                         {"cut_restart", cut_restart},
                         {"register_map", register_map},
                     },
                     argc, argv);
}
