// Spectra store and validity model tests

#include <cmath>
#include <cstdio>
#include <vector>

#include "check.h"
#include "spectra.h"

using namespace flowmon;

namespace {

constexpr uint16_t kGood = 0x0001;
constexpr uint16_t kBad = 0x0000;
constexpr uint16_t kChange = 0x0020;

// feed pulses first to last of one probe with the given status
void feed(ValidityTracker &tracker, int probe, uint32_t first, uint32_t last, uint16_t status,
          unsigned settle) {
    for (uint32_t n = first; n <= last; ++n)
        tracker.status(probe, n, status, settle);
}

void check_arithmetic() {
    std::printf("power, average, wall bin, mean frequency\n");
    CHECK_EQ(SpectraStore::power(3, 4, 0), 25u);
    CHECK_EQ(SpectraStore::power(3, 4, 1), 13u);
    CHECK_EQ(SpectraStore::power(3, 4, 2), 6u);
    CHECK_EQ(SpectraStore::power(-131072, -131072, 0), 0x3ffffu);
    CHECK_EQ(SpectraStore::power(65534, 0, 17), 32766u);
    CHECK_EQ(SpectraStore::power(92681, 92681, 31), 8u);

    CHECK_EQ(SpectraStore::average(100, 200, 3), 113u);
    CHECK_EQ(SpectraStore::average(200, 100, 3), 188u);
    CHECK_EQ(SpectraStore::average(200, 100, 0), 100u);
    CHECK_EQ(SpectraStore::average(0, 0x3ffff, 7), 2048u);
    CHECK_EQ(SpectraStore::average(0x3ffff, 0, 1), 0x20000u);

    CHECK_EQ(SpectraStore::wall_bin(0), 0u);
    CHECK_EQ(SpectraStore::wall_bin(255u << 8), 0u);
    CHECK_EQ(SpectraStore::wall_bin(256u << 8), 1u);
    CHECK_EQ(SpectraStore::wall_bin(0xffff00u), 0u);        // -1
    CHECK_EQ(SpectraStore::wall_bin(0xfeff00u), 127u);      // -257
    CHECK_EQ(SpectraStore::wall_bin(0x7fff00u), 64u);       // +32767

    CHECK_EQ(SpectraStore::mean_frequency(0, 0), 0);
    CHECK_EQ(SpectraStore::mean_frequency(1000, 5000), 1280);
    CHECK_EQ(SpectraStore::mean_frequency(1000, -3000), -768);
    CHECK_EQ(SpectraStore::mean_frequency(3, 1), 85);       // 85.33
    CHECK_EQ(SpectraStore::mean_frequency(2, -1), -128);    // exactly half a bin
    CHECK_EQ(SpectraStore::mean_frequency(0x1ffffff, -64LL * 0x1ffffff), -16384);
}

void check_validity() {
    std::printf("validity: clean start\n");
    {
        // S = 0: the first spectrum after reset starts at pulse 0 and is valid
        ValidityTracker t;
        feed(t, 0, 0, 150, kGood, 0);
        uint8_t generation;
        CHECK_EQ(t.verdict_flags(0, 3, &generation), kEstValid);
        CHECK_EQ(t.verdict_flags(0, 2, &generation), kEstFlagged);
        CHECK_EQ(t.verdict_flags(0, 4, &generation), kEstNoHistory);
    }
    {
        // S = 64: the pulses before 0 are unknown, so m = 3 and 4 are invalid
        ValidityTracker t;
        feed(t, 0, 0, 224, kGood, 64);
        uint8_t generation;
        CHECK_EQ(t.verdict_flags(0, 4, &generation), kEstFlagged);
        CHECK_EQ(t.verdict_flags(0, 5, &generation), kEstValid);
    }

    std::printf("validity: mode change at pulse 32 j\n");
    for (unsigned settle : {0u, 31u, 32u, 64u, 127u, 200u}) {
        ValidityTracker t;
        const uint32_t j = 20;
        feed(t, 2, 0, 32 * j - 1, 0x1001, settle);
        t.status(2, 32 * j, 0x2020, settle);
        uint32_t first_valid = j + 4 + settle / 32;
        for (uint32_t m = j; m <= first_valid; ++m) {
            feed(t, 2, 32 * m + 1, 32 * m + 32, 0x2001, settle);
            uint8_t generation = 0;
            uint8_t flags = t.verdict_flags(2, m, &generation);
            uint8_t expected = m < first_valid ? kEstModeChange : kEstValid;
            CHECK_EQ(flags, expected);
            CHECK_EQ(generation, 2);
        }
    }

    std::printf("validity: frequency select of pulse 32 m + 31\n");
    {
        // switch to select 1 at pulse 32 j, then back at 32 (j + 6)
        ValidityTracker t;
        const uint32_t j = 10;
        uint8_t g;
        feed(t, 4, 0, 32 * j - 1, 0x1001, 0);
        t.status(4, 32 * j, 0x2060, 0);
        CHECK_EQ(t.verdict_flags(4, j - 1, &g), kEstValid);
        for (uint32_t m = j; m < j + 12; ++m) {
            const uint32_t next = 32 * (m + 1);
            feed(t, 4, 32 * m + 1, next - 1, m < j + 6 ? 0x2041 : 0x3001, 0);
            t.status(4, next, next == 32 * (j + 6) ? 0x3020 : m < j + 5 ? 0x2041 : 0x3001, 0);
            uint8_t expected = (m >= j && m < j + 4) || (m >= j + 6 && m < j + 10)
                                   ? kEstModeChange : kEstValid;
            if (m < j + 6)
                expected |= kEstSelect;
            CHECK_EQ(t.verdict_flags(4, m, &g), expected);
        }

        // a dropped last pulse leaves the select of the last pulse seen
        ValidityTracker d;
        feed(d, 4, 0, 32 * j + 30, 0x0041, 0);
        d.status(4, 32 * j + 32, 0x0041, 0);
        CHECK_EQ(d.verdict_flags(4, j, &g), kEstFlagged | kEstSelect);
        CHECK_EQ(d.verdict_flags(4, j + 1, &g), kEstNoHistory);
    }

    std::printf("validity: flagged pulse, gap, overrun before and after the close\n");
    {
        ValidityTracker t;
        feed(t, 1, 0, 400, kGood, 0);
        t.status(1, 401, kBad, 0);
        feed(t, 1, 402, 480, kGood, 0);
        uint8_t g;

        // spectrum m holds 32 m - 96 to 32 m + 31, so pulse 401 lies in m = 12 to 15
        CHECK_EQ(t.verdict_flags(1, 11, &g), kEstValid);
        CHECK_EQ(t.verdict_flags(1, 12, &g), kEstFlagged);
        CHECK_EQ(t.verdict_flags(1, 14, &g), kEstFlagged);
        feed(t, 1, 481, 544, kGood, 0);
        CHECK_EQ(t.verdict_flags(1, 15, &g), kEstFlagged);
        CHECK_EQ(t.verdict_flags(1, 16, &g), kEstValid);
        CHECK_EQ(t.verdict_flags(1, 12, &g), kEstNoHistory);

        // skip pulses 610 to 619, which lands in m = 19 to 22
        feed(t, 1, 545, 609, kGood, 0);
        feed(t, 1, 620, 700, kGood, 0);
        CHECK_EQ(t.verdict_flags(1, 18, &g), kEstValid);
        CHECK_EQ(t.verdict_flags(1, 19, &g), kEstFlagged);

        // an overrun of pulse 690 reported while interval 21 is open
        t.overrun(1, 690);
        feed(t, 1, 701, 704, kGood, 0);
        CHECK_EQ(t.verdict_flags(1, 21, &g), kEstFlagged | kEstOverrun);
        feed(t, 1, 705, 736, kGood, 0);
        CHECK_EQ(t.verdict_flags(1, 22, &g), kEstFlagged | kEstOverrun);

        // a late report of pulse 650 reaches the kept verdicts of m = 20 to 22 only
        t.overrun(1, 650);
        CHECK_EQ(t.verdict_flags(1, 20, &g), kEstFlagged | kEstOverrun);
        CHECK_EQ(t.verdict_flags(1, 19, &g), kEstFlagged);

        // a gap-free run after the overrun becomes valid again
        feed(t, 1, 737, 32 * 27, kGood, 0);
        CHECK_EQ(t.verdict_flags(1, 26, &g), kEstValid);
    }
}

// run one pass of tones through the FFT and the store, returning its results
std::vector<EstimatorResult> tone_pass(SpectraStore &store, uint32_t interval, int tone_bin,
                                       int amplitude) {
    std::vector<FftWindow> windows(512);
    for (int slot = 0; slot < 512; ++slot) {
        for (int n = 0; n < 128; ++n) {
            double phase = 2.0 * M_PI * tone_bin * n / 128.0 + slot;
            windows[slot].i[n] = int16_t(std::lround(amplitude * std::cos(phase)));
            windows[slot].q[n] = int16_t(std::lround(amplitude * std::sin(phase)));
        }
    }
    return store.run_windows(interval, windows);
}

void check_store() {
    std::printf("store: passes of tones with a clean history\n");
    SpectraStore store;
    store.reset();
    for (int p = 0; p < 8; ++p) {
        store.write_register(0x01000 + 0x100 * p + kSpectraPowerShift, 12);
        store.write_register(0x01000 + 0x100 * p + kSpectraWallWidth, 0);
    }
    store.interval_start();
    for (uint32_t n = 0; n < 32 * 8; ++n)
        for (int p = 0; p < 8; ++p)
            store.validity().status(p, n, kGood, 0);

    auto results = tone_pass(store, 3, 10, 2000);
    CHECK_EQ(results.size(), 512u);
    CHECK_EQ(results[0].flags, kEstValid | kEstRestart);
    CHECK(std::abs(results[0].frequency - 10 * 256) <= 8);
    CHECK(results[77].power > 0);
    CHECK_EQ(store.read_register(kEstimatorBase), 3u);
    CHECK_EQ(store.read_register(kEstimatorBase + 1), 1u);

    // the second pass averages a tone of the opposite frequency in halves
    for (int p = 0; p < 8; ++p)
        store.write_register(0x01000 + 0x100 * p + kSpectraAverageShift, 1);
    store.interval_start();
    results = tone_pass(store, 4, 118, 2000);
    CHECK_EQ(results[5].flags, kEstValid);
    CHECK(std::abs(results[5].frequency) <= 64);
    uint32_t word = store.read_register(kEstimatorFrequencyBase + 5);
    CHECK_EQ(word >> 16, uint32_t(kEstValid));
    CHECK_EQ(int16_t(word & 0xffff), results[5].frequency);

    std::printf("store: wall exclusion and noise threshold\n");
    for (int p = 0; p < 8; ++p) {
        store.write_register(0x01000 + 0x100 * p + kSpectraAverageShift, 0);
        store.write_register(0x01000 + 0x100 * p + kSpectraWallWidth, 3);
    }
    store.interval_start();
    store.track(0, uint32_t(20 * 512) << 8, uint32_t(21 * 512) << 8);
    results = tone_pass(store, 5, 20, 2000);
    CHECK(results[0].power < results[64].power / 100);
    store.write_register(0x01000 + kSpectraNoiseThreshold, 0x3ffff);
    store.interval_start();
    results = tone_pass(store, 6, 30, 2000);
    CHECK_EQ(results[3].power, 0u);
    CHECK_EQ(results[3].frequency, 0);
    CHECK_EQ(results[3].flags, kEstValid);

    std::printf("store: invalid spectrum leaves the bank alone\n");
    uint32_t before = store.bank(70, 30);
    store.validity().status(1, 32 * 8, kBad, 0);
    for (uint32_t n = 32 * 8 + 1; n < 32 * 9 + 1; ++n)
        store.validity().status(1, n, kGood, 0);
    results = tone_pass(store, 8, 40, 2000);
    CHECK_EQ(results[70].flags, kEstFlagged);
    CHECK_EQ(results[70].power, 0u);
    CHECK_EQ(store.bank(70, 30), before);
}

// Probe 6 switches to select 1 at interval 4 and is loaded again at each of
// the next 15 boundaries, so the generation of its first valid spectrum after
// the run equals that of its last averaged one.
void check_restart() {
    std::printf("store: restart and select after 16 loads with no valid spectrum between\n");
    SpectraStore store;
    store.reset();
    store.interval_start();
    uint8_t generation = 0;
    bool select = false;
    uint32_t fed = 0;
    auto feed_to = [&](uint32_t last) {
        for (; fed <= last; ++fed) {
            const bool load = fed >= 32 * 4 && fed < 32 * 20 && fed % 32 == 0;
            if (load) {
                generation = (generation + 1) & 15;
                select = true;
            }
            uint16_t word = load ? kChange : kGood;
            word |= uint16_t(generation << 12) | (select ? 0x40 : 0);
            for (int p = 0; p < 8; ++p)
                store.validity().status(p, fed, p == 6 ? word : kGood, 0);
        }
    };
    int restarts_after = 0, valid_between = 0;
    uint32_t first_after = 0;
    for (uint32_t m = 3; m <= 25; ++m) {
        feed_to(32 * (m + 1));
        auto results = tone_pass(store, m, 10, 2000);
        const uint8_t flags = results[6 * 64 + 17].flags;
        if (m == 3) {
            CHECK_EQ(flags, kEstValid | kEstRestart);
            CHECK_EQ(results[0].flags, kEstValid | kEstRestart);
        } else if (m < 23) {
            CHECK_EQ(flags & kEstValid, 0);
            CHECK_EQ(flags & kEstModeChange, kEstModeChange);
            valid_between += flags & kEstValid;
        } else if (first_after == 0) {
            first_after = m;
            CHECK_EQ(flags, kEstValid | kEstRestart | kEstSelect);
            for (int g = 0; g < 64; ++g)
                restarts_after += (results[6 * 64 + g].flags & kEstRestart) ? 1 : 0;
        } else {
            CHECK_EQ(flags, kEstValid | kEstSelect);
        }
        CHECK_EQ(bool(flags & kEstSelect), m >= 4);
        if (m > 3)
            CHECK_EQ(results[5 * 64].flags, kEstValid);
    }
    CHECK_EQ(generation, 0);
    CHECK_EQ(first_after, 23u);
    CHECK_EQ(restarts_after, 64);
    CHECK_EQ(valid_between, 0);

    // a reset makes a restart pending for every probe
    store.reset();
    store.interval_start();
    fed = 32 * 26;
    for (uint32_t m = 29; m <= 30; ++m) {
        feed_to(32 * (m + 1));
        auto results = tone_pass(store, m, 10, 2000);
        CHECK_EQ(results[100].flags, m == 29 ? kEstValid | kEstRestart : kEstValid);
        CHECK_EQ(results[6 * 64].flags, m == 29 ? kEstValid | kEstRestart | kEstSelect
                                                : kEstValid | kEstSelect);
    }
}

}  // namespace

int main() {
    check_arithmetic();
    check_validity();
    check_store();
    check_restart();
    return check::finish("test_spectra");
}
