// Profile fit and flow integrator model

#pragma once

#include <array>
#include <cstdint>

namespace flowmon {

constexpr int kProfileProbes = 8;
constexpr int kProfileGates = 64;

// Per-probe processing settings, register offsets 0x50 to 0x56
struct ProfileSettings {
    uint32_t angle = 960;         // 1/16 degree
    uint32_t window = 3;          // time constant 2^window intervals
    uint32_t first_gate = 0;
    uint32_t last_gate = 63;
    uint32_t min_gap = 8;
    uint32_t weight_shift = 16;
    uint32_t power_floor = 1;
    uint32_t min_gates = 6;
};

// Mode settings of the probe for the interval being processed
struct ProbeMode {
    uint32_t ftw = 0;
    uint32_t pri = 0;
    uint32_t decimation = 0;
};

// One probe's interval echo power, as delivered on echo_*
struct EchoBlock {
    uint32_t interval = 0;
    bool complete = true;
    std::array<uint32_t, kProfileGates> power{};
    std::array<uint8_t, kProfileGates> count{};
};

// One probe's estimator results, as delivered on est_*
struct EstimateBlock {
    uint32_t interval = 0;
    bool complete = true;
    std::array<uint32_t, kProfileGates> power{};
    std::array<int16_t, kProfileGates> freq{};
    std::array<uint8_t, kProfileGates> flags{};
};

struct WallEntry {
    bool present = false;
    uint32_t interval = 0;
    bool echo_valid = false;
    bool found = false;
    uint16_t proximal = 0;
    uint16_t distal = 0;
};

enum ProfileFlag : uint32_t {
    kFlagValid = 1u << 0,
    kFlagHold = 1u << 1,
    kFlagRestart = 1u << 2,
    kFlagWallsValid = 1u << 3,
    kFlagEchoInvalid = 1u << 4,
    kFlagWallsMissing = 1u << 5,
    kFlagSpectraInvalid = 1u << 6,
    kFlagEstimatesIncomplete = 1u << 7,
    kFlagFitFailed = 1u << 8,
    kFlagSelect = 1u << 9,
    kFlagNoModeSample = 1u << 10,
};

struct ProfileResult {
    uint32_t interval = 0;
    uint32_t flags = 0;
    uint16_t proximal = 0;
    uint16_t distal = 0;
    uint16_t radius = 0;
    int32_t a0 = 0;
    int32_t a2 = 0;
    int32_t a4 = 0;
    int32_t flow = 0;
    int32_t flow_average = 0;

    // Host words 0 to 8 of the probe's result block
    std::array<uint32_t, 9> words() const;
};

// Arithmetic helpers, exposed for tests
uint64_t divq(unsigned __int128 dividend, uint64_t divisor, int quotient_bits);
uint32_t clamp_angle(uint32_t angle);
uint32_t cos_q16(uint32_t angle);
uint32_t sin_q16(uint32_t angle);
int table_cos(int index);
int table_sin(int index);
uint16_t wall_radius(uint32_t separation, uint32_t decimation, uint32_t angle);
uint32_t velocity_scale(const ProbeMode &mode, uint32_t angle);
int32_t gate_velocity(int16_t freq, uint32_t scale);
uint32_t gate_weight(uint32_t power, const ProfileSettings &settings);
int32_t volume_flow(uint16_t radius, int32_t a0, int32_t a2, int32_t a4);

// The unit's state across intervals for all eight probes. Call locate_walls()
// when a probe's echo block completes and fit() when its estimator block
// completes, in the order the hardware runs its jobs (wall jobs first).
class ProfileFit {
public:
    ProfileFit() { reset(); }

    void reset();

    // Wall job. Stores the walls for the fit of the same interval.
    WallEntry locate_walls(int probe, const EchoBlock &echo, const ProfileSettings &settings);

    // Fit job. `weights` are the settings active when the estimator words
    // arrived, `settings` those active when the job starts. `sampled` says
    // whether `mode` is the sample of the interval, and without one the fit is
    // skipped and `mode` gives the radius only.
    ProfileResult fit(int probe, const EstimateBlock &est, const ProfileSettings &settings,
                      const ProbeMode &mode, const ProfileSettings &weights, bool sampled = true);
    ProfileResult fit(int probe, const EstimateBlock &est, const ProfileSettings &settings,
                      const ProbeMode &mode) {
        return fit(probe, est, settings, mode, settings);
    }

    const WallEntry &wall_entry(int probe, int parity) const { return walls_[probe][parity]; }

private:
    // restart pending, set by a reset and by spectra with the mode change reason
    struct Average {
        int64_t state = 0;
        bool restart = true;
    };

    std::array<std::array<WallEntry, 2>, kProfileProbes> walls_;
    std::array<Average, kProfileProbes> average_;
};

}  // namespace flowmon
