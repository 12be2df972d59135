// Spectra store, estimator and spectrum validity

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "fft128.h"
#include "records.h"

namespace flowmon {

constexpr uint32_t kSpectraBankBase = 0x10000;
constexpr uint32_t kEstimatorBase = 0x20000;
constexpr uint32_t kEstimatorPowerBase = 0x20200;
constexpr uint32_t kEstimatorFrequencyBase = 0x20400;

// offsets inside a probe's register range
enum SpectraRegister : uint32_t {
    kSpectraPowerShift = 0x40,
    kSpectraAverageShift = 0x41,
    kSpectraNoiseThreshold = 0x42,
    kSpectraWallWidth = 0x43,
};

enum EstimatorFlag : uint8_t {
    kEstValid = 1 << 0,
    kEstFlagged = 1 << 1,
    kEstModeChange = 1 << 2,
    kEstOverrun = 1 << 3,
    kEstNoHistory = 1 << 4,
    kEstRestart = 1 << 5,
};

struct SpectraSettings {
    unsigned power_shift = 8;      // 0 to 31
    unsigned average_shift = 3;    // 0 to 7
    uint32_t noise_threshold = 0;  // 18 bits
    unsigned wall_width = 2;       // 0 to 15
};

struct SpectrumVerdict {
    bool filled = false;
    uint8_t tag = 0;         // interval number, low 8 bits
    uint8_t settle = 0;      // S at the close
    bool flagged = false;
    bool mode_change = false;
    bool overrun = false;
    uint8_t generation = 0;  // settings generation of pulse 32 m + 31
};

// Usage: feed the status of every notched record of gate 0 in stream order,
// and the overrun reports in their place among them. When both wait in the
// hardware, the overrun report goes first.
class ValidityTracker {
public:
    static constexpr int kProbes = 8;
    static constexpr unsigned kAgeLimit = 511;

    void reset();
    void status(int probe, uint32_t pulse, uint16_t status, unsigned settle);
    void overrun(int probe, uint32_t pulse);

    // verdict of the spectrum of interval m, with the flags it gives
    uint8_t verdict_flags(int probe, uint32_t interval, uint8_t *generation) const;

private:
    struct Probe {
        bool seen = false;
        uint32_t last = 0;
        unsigned age_flagged = 0, age_change = 0, age_overrun = 0;
        uint8_t generation = 0;
    };
    std::array<Probe, kProbes> probes_{};
    std::array<std::array<SpectrumVerdict, 4>, kProbes> verdicts_{};
};

// Usage: mirror every register write with write_register() and every
// interval_start with interval_start(), and the tracker stream with track().
// Feed each fft_* bin that the RTL commits with bin(), and call take_result()
// when the RTL gives the result of a slot. reset() drops whatever is in
// flight. A system model feeds the status records to validity(), then runs
// one pass per interval with run_windows() (512 windows of slots 0 to 511,
// through fft128) and reads the bank with bank() or read_register().
class SpectraStore {
public:
    static constexpr int kProbes = 8;
    static constexpr int kSlots = 512;

    SpectraStore();

    void reset();
    ValidityTracker &validity() { return validity_; }

    void write_register(uint32_t address, uint32_t value);
    uint32_t read_register(uint32_t address) const;
    bool owns_address(uint32_t address) const;
    void interval_start();
    void track(int probe, uint32_t proximal, uint32_t distal);  // 24-bit phases

    void bin(unsigned slot, uint32_t interval, unsigned bin, int32_t re, int32_t im);
    bool result_pending() const { return !pending_.empty(); }
    EstimatorResult take_result();

    std::vector<EstimatorResult> run_pass(uint32_t interval,
                                          const std::vector<FftSpectrum> &spectra);
    std::vector<EstimatorResult> run_windows(uint32_t interval,
                                             const std::vector<FftWindow> &windows);

    uint32_t bank(unsigned slot, unsigned bin) const { return bank_[slot * 128 + bin]; }

    // arithmetic of one bin, as specified
    static uint32_t power(int32_t re, int32_t im, unsigned shift);
    static uint32_t average(uint32_t old_value, uint32_t power, unsigned shift);
    static unsigned wall_bin(uint32_t phase);
    static int16_t mean_frequency(uint32_t power_sum, int64_t moment);

private:
    struct Context {
        int probe = -1;
        uint32_t interval = 0;
        bool valid = false;
        bool load = false;
        uint8_t flags = 0;
        uint8_t generation = 0;
        SpectraSettings settings;
        unsigned wall[2] = {0, 0};
    };
    struct AverageState {
        bool restart = true;
        uint8_t generation = 0;
    };

    void open_context(int probe, uint32_t interval);

    ValidityTracker validity_;
    std::array<SpectraSettings, kProbes> shadow_{}, staged_{};
    std::array<std::array<unsigned, 2>, kProbes> walls_{};
    std::array<AverageState, kProbes> average_{};
    std::vector<uint32_t> bank_;
    std::array<EstimatorResult, kSlots> results_{};
    Context context_;
    bool pass_active_ = false;
    uint32_t pass_interval_ = 0;
    uint32_t header_interval_ = 0;
    uint32_t header_flags_ = 0;
    uint64_t power_sum_ = 0;
    int64_t moment_ = 0;
    std::deque<EstimatorResult> pending_;
};

}  // namespace flowmon
