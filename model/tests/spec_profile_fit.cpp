// Profile fit and flow tests from the specification

#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <random>

#include "profile_fit.h"
#include "spec_cases.h"

using namespace flowmon;

namespace {

using int128 = __int128;
using uint128 = unsigned __int128;

uint64_t ref_divq(uint128 dividend, uint64_t divisor, int bits) {
    uint64_t all = (uint64_t(1) << bits) - 1;
    if (divisor == 0 || (dividend >> bits) >= divisor) return all;
    return uint64_t(dividend / divisor);
}

int128 signed_divq(int128 dividend, uint64_t divisor, int bits) {
    uint128 magnitude = uint128(dividend < 0 ? -dividend : dividend);
    int128 quotient = int128(ref_divq(magnitude, divisor, bits));
    return dividend < 0 ? -quotient : quotient;
}

int64_t sat(int128 value, int bits) {
    int128 high = (int128(1) << (bits - 1)) - 1;
    return int64_t(value > high ? high : value < -high - 1 ? -high - 1 : value);
}

uint32_t ref_clamp_angle(uint32_t angle) { return angle < 480 ? 480 : angle > 1200 ? 1200 : angle; }
int cos_entry(int index) { return int(std::lround(65536 * std::cos((30 + index) * M_PI / 180))); }
int sin_entry(int index) { return int(std::lround(65536 * std::sin((30 + index) * M_PI / 180))); }

uint32_t interpolate(uint32_t angle, bool sine) {
    angle = ref_clamp_angle(angle);
    int index = int(angle >> 4) - 30, fraction = int(angle & 15);
    int low = sine ? sin_entry(index) : cos_entry(index);
    int high = sine ? sin_entry(index + 1) : cos_entry(index + 1);
    return uint32_t(low + (((high - low) * fraction) >> 4));
}

uint16_t ref_radius(uint32_t separation, uint32_t decimation, uint32_t angle) {
    uint64_t spacing = decimation > 1023 ? 1023 : decimation;
    uint128 value = (uint128(uint64_t(separation) * spacing * 385) * interpolate(angle, true) + (uint128(1) << 29)) >> 30;
    return uint16_t(value > 65535 ? 65535 : value);
}

uint32_t ref_scale(uint32_t ftw, uint32_t pri, uint32_t angle) {
    uint64_t fc = (uint64_t(ftw) * interpolate(angle, false)) >> 16;
    return uint32_t(ref_divq(uint128(100925440000000ull) << 20, uint64_t(pri) * fc, 31));
}

int32_t ref_velocity(int16_t frequency, uint32_t scale) {
    return int32_t(sat((int128(frequency) * scale + (1 << 19)) >> 20, 24));
}

uint32_t ref_weight(uint32_t power, const ProfileSettings &settings) {
    if (power < settings.power_floor) return 0;
    uint32_t value = power >> (settings.weight_shift & 31);
    return value < 1 ? 1 : value > 255 ? 255 : value;
}

int32_t ref_flow(uint16_t radius, int32_t a0, int32_t a2, int32_t a4) {
    int128 g = (int128(uint64_t(radius) * radius) * 1131878040) >> 32;
    return int32_t(sat((6 * g * a0 + 3 * g * a2 + 2 * g * a4 + (1 << 22)) >> 23, 32));
}

int bits_of(int128 value) {
    if (value < 0) value = -value - 1;
    int count = 0;
    while (value) {
        ++count;
        value >>= 1;
    }
    return count;
}

template <size_t N>
int group_shift(const std::array<int128, N> &values) {
    int most = 0;
    for (int128 value : values) most = std::max(most, bits_of(value));
    return std::max(0, most - 34);
}

// Reference profile unit
struct Reference {
    std::array<std::array<WallEntry, 2>, 8> walls{};
    std::array<int64_t, 8> average{};
    std::array<bool, 8> restart{};

    Reference() { restart.fill(true); }

    WallEntry locate(int probe, const EchoBlock &echo, const ProfileSettings &settings) {
        WallEntry entry;
        entry.present = true;
        entry.interval = echo.interval;
        entry.echo_valid = echo.complete;
        for (uint8_t count : echo.count)
            if (count == 0) entry.echo_valid = false;
        if (entry.echo_valid) {
            uint32_t gap = settings.min_gap < 2 ? 2 : settings.min_gap;
            int first_wall = -1, second_wall = -1;
            auto peak = [&](int c) {
                return int(settings.first_gate) < c && c < int(settings.last_gate) && c > 0 && c < 63 &&
                       echo.power[c] > echo.power[c - 1] && echo.power[c] >= echo.power[c + 1];
            };
            for (int c = 0; c < 64; ++c)
                if (peak(c) && (first_wall < 0 || echo.power[c] > echo.power[first_wall])) first_wall = c;
            if (first_wall >= 0)
                for (int c = 0; c < 64; ++c)
                    if (peak(c) && std::abs(c - first_wall) >= int(gap) &&
                        (second_wall < 0 || echo.power[c] > echo.power[second_wall]))
                        second_wall = c;
            if (second_wall >= 0) {
                entry.found = true;
                auto refine = [&](int c) {
                    int64_t n = int64_t(echo.power[c + 1]) - echo.power[c - 1];
                    int64_t d = 2 * (2 * int64_t(echo.power[c]) - echo.power[c - 1] - echo.power[c + 1]);
                    int64_t delta = int64_t(signed_divq(int128(512) * n + (n < 0 ? -d : d), uint64_t(2 * d), 8));
                    return uint16_t(256 * c + delta);
                };
                entry.proximal = refine(std::min(first_wall, second_wall));
                entry.distal = refine(std::max(first_wall, second_wall));
            }
        }
        walls[probe][echo.interval % 2] = entry;
        return entry;
    }

    ProfileResult fit(int probe, const EstimateBlock &est, const ProfileSettings &settings, const ProbeMode &mode,
                      const ProfileSettings &weights) {
        ProfileResult result;
        result.interval = est.interval;
        uint32_t flags = 0;
        const WallEntry &entry = walls[probe][est.interval % 2];
        bool echo_valid = entry.present && entry.interval == est.interval && entry.echo_valid;
        bool walls_ok = echo_valid && entry.found;
        if (!echo_valid) flags |= kFlagEchoInvalid;
        if (echo_valid && !entry.found) flags |= kFlagWallsMissing;
        if (walls_ok) {
            flags |= kFlagWallsValid;
            result.proximal = entry.proximal;
            result.distal = entry.distal;
            result.radius = ref_radius(entry.distal - entry.proximal, mode.decimation, settings.angle);
        }
        bool spectra_ok = est.complete;
        if (!est.complete) flags |= kFlagEstimatesIncomplete;
        for (uint8_t flag : est.flags)
            if (est.complete && !(flag & 1)) {
                spectra_ok = false;
                flags |= kFlagSpectraInvalid;
            }

        bool fit_ok = false;
        int fitted = 0;
        if (walls_ok && spectra_ok) {
            uint32_t scale = ref_scale(mode.ftw, mode.pri, settings.angle);
            int64_t separation = int64_t(entry.distal) - entry.proximal;
            int128 s0 = 0, s1 = 0, s2 = 0, s3 = 0, s4 = 0, t0 = 0, t1 = 0, t2 = 0;
            int64_t outermost = -1;
            for (int gate = 0; gate < 64; ++gate) {
                uint32_t weight = ref_weight(est.power[gate], weights);
                if (!(entry.proximal < 256 * gate && 256 * gate < entry.distal) || weight == 0) continue;
                ++fitted;
                int64_t e = 512 * gate - (int64_t(entry.proximal) + entry.distal);
                int64_t u = int64_t(ref_divq(uint128(e * e) << 18, uint64_t(separation * separation), 18));
                int64_t u2 = (u * u) >> 18, u3 = (u2 * u) >> 18, u4 = (u2 * u2) >> 18;
                int128 y = int128(weight) * ref_velocity(est.freq[gate], scale);
                outermost = std::max(outermost, u);
                s0 += int128(weight) << 18;
                s1 += weight * u;
                s2 += weight * u2;
                s3 += weight * u3;
                s4 += weight * u4;
                t0 += y << 18;
                t1 += y * u;
                t2 += y * u2;
            }
            uint32_t minimum = settings.min_gates < 3 ? 3 : settings.min_gates;
            // require a gate at |r| >= 0.6
            if (fitted >= int(minimum) && outermost >= 94371) {
                std::array<int128, 6> cofactor = {s2 * s4 - s3 * s3, s2 * s3 - s1 * s4, s1 * s3 - s2 * s2,
                                                  s0 * s4 - s2 * s2, s1 * s2 - s0 * s3, s0 * s2 - s1 * s1};
                int cofactor_shift = group_shift(cofactor);
                for (int128 &value : cofactor) value >>= cofactor_shift;
                int128 determinant = s0 * cofactor[0] + s1 * cofactor[1] + s2 * cofactor[2];
                if (determinant > 0) {
                    std::array<int128, 3> targets = {t0, t1, t2};
                    int target_shift = group_shift(targets);
                    for (int128 &value : targets) value >>= target_shift;
                    std::array<int128, 3> numerator = {
                        cofactor[0] * targets[0] + cofactor[1] * targets[1] + cofactor[2] * targets[2],
                        cofactor[1] * targets[0] + cofactor[3] * targets[1] + cofactor[4] * targets[2],
                        cofactor[2] * targets[0] + cofactor[4] * targets[1] + cofactor[5] * targets[2]};
                    int determinant_shift = group_shift(std::array<int128, 1>{determinant});
                    determinant >>= determinant_shift;
                    for (int128 &value : numerator) value >>= determinant_shift;
                    int32_t coefficient[3];
                    for (int k = 0; k < 3; ++k)
                        coefficient[k] = int32_t(signed_divq(numerator[k] * (int128(1) << target_shift),
                                                             uint64_t(determinant), 31));
                    result.a0 = coefficient[0];
                    result.a2 = coefficient[1];
                    result.a4 = coefficient[2];
                    result.flow = ref_flow(result.radius, result.a0, result.a2, result.a4);
                    fit_ok = true;
                }
            }
            if (!fit_ok) flags |= kFlagFitFailed;
        }
        flags |= uint32_t(fitted) << 16;

        // average or hold
        if (fit_ok) {
            int64_t target = int64_t(result.flow) * 256;
            if (restart[probe]) {
                average[probe] = target;
                restart[probe] = false;
                flags |= kFlagRestart;
            } else {
                average[probe] += (target - average[probe]) >> (settings.window & 15);
            }
            flags |= kFlagValid;
        } else {
            flags |= kFlagHold;
        }
        for (uint8_t flag : est.flags)
            if (flag & 0x04) restart[probe] = true;
        result.flow_average = int32_t(sat((int128(average[probe]) + 128) >> 8, 32));
        result.flags = flags;
        return result;
    }
};

void helpers() {
    // divide at the corners
    CHECK_EQ(divq(100, 0, 8), 255u);
    CHECK_EQ(divq(255 * 7 + 6, 7, 8), 255u);
    CHECK_EQ(divq(256 * 7, 7, 8), 255u);
    CHECK_EQ(divq(256 * 7 - 1, 7, 8), 255u);
    CHECK_EQ(divq(254 * 7 + 6, 7, 8), 254u);
    CHECK_EQ(divq(0, 5, 31), 0u);
    CHECK_EQ(divq(uint128(1) << 80, uint64_t(1) << 50, 31), 1u << 30);

    // check tables and clamps
    int table_errors = 0;
    for (int index = 0; index <= 46; ++index)
        if (table_cos(index) != cos_entry(index) || table_sin(index) != sin_entry(index)) ++table_errors;
    CHECK_EQ(table_errors, 0);
    CHECK_EQ(clamp_angle(0), 480u);
    CHECK_EQ(clamp_angle(479), 480u);
    CHECK_EQ(clamp_angle(1201), 1200u);
    CHECK_EQ(clamp_angle(2047), 1200u);
    int angle_errors = 0;
    for (uint32_t angle = 0; angle < 2048; ++angle)
        if (cos_q16(angle) != interpolate(angle, false) || sin_q16(angle) != interpolate(angle, true)) ++angle_errors;
    CHECK_EQ(angle_errors, 0);
    CHECK_EQ(cos_q16(960), 32768u);
    CHECK_EQ(sin_q16(480), 32768u);

    // compare the helpers
    std::mt19937_64 random(4);
    int errors = 0;
    for (int trial = 0; trial < 50000; ++trial) {
        uint32_t separation = random() % 16384, decimation = random() % 2000, angle = random() % 2048;
        if (wall_radius(separation, decimation, angle) != ref_radius(separation, decimation, angle)) ++errors;
        ProbeMode mode;
        mode.pri = 5120 + random() % 60416;
        mode.ftw = uint32_t((1ull << 26) + random() % (1342177280ull - (1ull << 26) + 1));
        if (velocity_scale(mode, angle) != ref_scale(mode.ftw, mode.pri, angle)) ++errors;
        int16_t frequency = int16_t(random());
        uint32_t scale = uint32_t(random() >> 33);
        if (gate_velocity(frequency, scale) != ref_velocity(frequency, scale)) ++errors;
        ProfileSettings settings;
        settings.power_floor = uint32_t(random() >> (32 + random() % 32));
        settings.weight_shift = random() % 32;
        uint32_t power = uint32_t(random() >> (32 + random() % 32));
        if (gate_weight(power, settings) != ref_weight(power, settings)) ++errors;
        uint16_t radius = uint16_t(random());
        int32_t a0 = int32_t(random()) >> (random() % 31), a2 = int32_t(random()) >> (random() % 31),
                a4 = int32_t(random()) >> (random() % 31);
        if (volume_flow(radius, a0, a2, a4) != ref_flow(radius, a0, a2, a4)) ++errors;
    }
    CHECK_EQ(errors, 0);

    // saturate
    CHECK_EQ(wall_radius(16383, 5000, 1200), 65535);
    CHECK_EQ(gate_velocity(32767, (1u << 31) - 1), (1 << 23) - 1);
    CHECK_EQ(gate_velocity(-32768, (1u << 31) - 1), -(1 << 23));
    CHECK_EQ(volume_flow(65535, INT32_MAX, INT32_MAX, INT32_MAX), INT32_MAX);
    CHECK_EQ(volume_flow(65535, INT32_MIN, INT32_MIN, INT32_MIN), INT32_MIN);
    ProfileSettings settings;
    settings.power_floor = 0;
    settings.weight_shift = 31;
    CHECK_EQ(gate_weight(0, settings), 1u);
    CHECK_EQ(gate_weight(0xFFFFFFFFu, settings), 1u);
    settings.weight_shift = 0;
    CHECK_EQ(gate_weight(300, settings), 255u);
    settings.power_floor = 301;
    CHECK_EQ(gate_weight(300, settings), 0u);
}

// Make an echo block
EchoBlock echo_block(uint32_t interval, double proximal, double distal, uint32_t level, std::mt19937 &random) {
    EchoBlock echo;
    echo.interval = interval;
    for (int gate = 0; gate < 64; ++gate) {
        double value = 1000 + (random() % 500);
        for (double wall : {proximal, distal}) {
            double distance = gate - wall;
            if (std::fabs(distance) < 2) value += level * (1 - distance * distance / 4);
        }
        echo.power[gate] = uint32_t(value);
        echo.count[gate] = 32;
    }
    return echo;
}

void wall_search() {
    std::mt19937 random(6);
    ProfileFit model;
    Reference reference;
    ProfileSettings settings;
    int errors = 0;

    // search random walls
    for (int trial = 0; trial < 400; ++trial) {
        double proximal = 3 + (random() % 2000) / 100.0, distal = proximal + 6 + (random() % 3000) / 100.0;
        EchoBlock echo = echo_block(uint32_t(trial), proximal, std::min(distal, 60.5), 1u << (10 + random() % 22), random);
        settings.first_gate = random() % 4;
        settings.last_gate = 60 + random() % 4;
        settings.min_gap = random() % 12;
        WallEntry got = model.locate_walls(trial % 8, echo, settings);
        WallEntry want = reference.locate(trial % 8, echo, settings);
        if (got.found != want.found || got.echo_valid != want.echo_valid || got.proximal != want.proximal ||
            got.distal != want.distal || got.interval != want.interval)
            ++errors;
    }
    CHECK_EQ(errors, 0);

    // search flat and single-peak blocks
    EchoBlock echo;
    echo.interval = 9;
    echo.count.fill(32);
    echo.power.fill(5000);
    WallEntry entry = model.locate_walls(0, echo, settings);
    CHECK(entry.echo_valid && !entry.found);
    echo.power[20] = 9000;
    entry = model.locate_walls(0, echo, settings);
    CHECK(!entry.found);

    settings = ProfileSettings();
    echo.power[40] = 9000;
    entry = model.locate_walls(0, echo, settings);
    CHECK(entry.found);
    CHECK_EQ(entry.proximal, 20 * 256);
    CHECK_EQ(entry.distal, 40 * 256);

    // break a tie
    echo.power[41] = 9000;
    entry = model.locate_walls(0, echo, settings);
    CHECK_EQ(entry.distal, 40 * 256 + 128);

    // exclude the search limits
    settings.first_gate = 20;
    entry = model.locate_walls(0, echo, settings);
    CHECK(!entry.found);
    settings.first_gate = 19;
    settings.last_gate = 40;
    entry = model.locate_walls(0, echo, settings);
    CHECK(!entry.found);

    // raise a gap below 2
    settings = ProfileSettings();
    EchoBlock close;
    close.interval = 4;
    close.count.fill(32);
    close.power.fill(100);
    close.power[30] = 900;
    close.power[32] = 800;
    settings.min_gap = 0;
    entry = model.locate_walls(1, close, settings);
    CHECK(entry.found);
    CHECK(entry.proximal < 30 * 256 + 128 && entry.distal > 31 * 256 + 128);
    settings.min_gap = 3;
    entry = model.locate_walls(1, close, settings);
    CHECK(!entry.found);

    // invalidate the echo
    close.count[63] = 0;
    entry = model.locate_walls(1, close, settings);
    CHECK(!entry.echo_valid && !entry.found);
    close.count[63] = 32;
    close.complete = false;
    entry = model.locate_walls(1, close, settings);
    CHECK(!entry.echo_valid);
    CHECK_EQ(model.wall_entry(1, 0).interval, 4u);
}

// Parabolic vessel
struct Vessel {
    double proximal = 14.3, distal = 47.6;  // gates
    double peak = 400000;                   // µm/s
    ProbeMode mode{0x08000000u, 8000, 16};
    uint32_t angle = 960;

    EstimateBlock estimates(uint32_t interval, std::mt19937 &random, double noise = 0) const {
        EstimateBlock est;
        est.interval = interval;
        double cosine = std::cos(angle / 16.0 * M_PI / 180);
        std::normal_distribution<double> jitter(0, 1);
        for (int gate = 0; gate < 64; ++gate) {
            double r = (gate - (proximal + distal) / 2) / ((distal - proximal) / 2);
            double velocity = std::fabs(r) < 1 ? peak * (1 - r * r) : 0;
            double frequency = velocity * mode.pri * double(mode.ftw) * cosine / (1.54e9 * 65536);
            frequency += noise * jitter(random);
            est.freq[gate] = int16_t(std::lround(std::max(-32768.0, std::min(32767.0, frequency))));
            est.power[gate] = 1u << (18 + random() % 6);
            est.flags[gate] = 1;
        }
        return est;
    }

    EchoBlock echo(uint32_t interval, std::mt19937 &random) const {
        return echo_block(interval, proximal, distal, 1u << 24, random);
    }
};

int compare(const ProfileResult &got, const ProfileResult &want) {
    bool same = got.interval == want.interval && got.flags == want.flags && got.proximal == want.proximal &&
                got.distal == want.distal && got.radius == want.radius && got.a0 == want.a0 && got.a2 == want.a2 &&
                got.a4 == want.a4 && got.flow == want.flow && got.flow_average == want.flow_average;
    if (!same)
        std::fprintf(stderr, "interval %u: model %x %d %d %d %d %d, expected %x %d %d %d %d %d\n", got.interval,
                     got.flags, got.radius, got.a0, got.a2, got.flow, got.flow_average, want.flags, want.radius,
                     want.a0, want.a2, want.flow, want.flow_average);
    return same ? 0 : 1;
}

void parabolic_flow() {
    std::mt19937 random(12);
    Vessel vessel;
    ProfileFit model;
    Reference reference;
    ProfileSettings settings;
    int errors = 0;
    for (uint32_t interval = 0; interval < 6; ++interval) {
        EchoBlock echo = vessel.echo(interval, random);
        model.locate_walls(2, echo, settings);
        reference.locate(2, echo, settings);
        EstimateBlock est = vessel.estimates(interval, random);
        ProfileResult got = model.fit(2, est, settings, vessel.mode);
        errors += compare(got, reference.fit(2, est, settings, vessel.mode, settings));

        // recover the parabola
        CHECK(got.flags & kFlagValid);
        double radius = (got.distal - got.proximal) / 256.0 * 12.03125 * vessel.mode.decimation *
                        std::sin(vessel.angle / 16.0 * M_PI / 180) / 2;
        double flow = M_PI * radius * radius * vessel.peak / 2 * 1e-9 * 60;  // µL/min
        CHECK(std::fabs(got.radius - radius) < 2);
        CHECK(std::fabs(got.a0 - vessel.peak) < 0.03 * vessel.peak);
        CHECK(std::fabs(got.flow - flow) < 0.05 * flow);
        if (interval == 0) std::printf(" (flow %d, expected %.0f)", got.flow, flow);
    }
    CHECK_EQ(errors, 0);
}

// Fit random intervals
void random_intervals() {
    std::mt19937 random(99);
    ProfileFit model;
    Reference reference;
    int errors = 0, valid = 0;
    for (uint32_t step = 0; step < 600; ++step) {
        int probe = int(step % 8);
        uint32_t interval = step / 8 + 100;
        Vessel vessel;
        vessel.proximal = 4 + (random() % 1500) / 100.0;
        vessel.distal = vessel.proximal + 10 + (random() % 3500) / 100.0;
        if (vessel.distal > 60) vessel.distal = 60;
        vessel.peak = (random() % 2 ? 1 : -1) * (50000.0 + random() % 2000000);
        vessel.mode.pri = 5120 + random() % 60416;
        vessel.mode.ftw = uint32_t((1u << 26) + random() % 1275068416u);
        vessel.mode.decimation = 1 + random() % 1100;
        vessel.angle = 400 + random() % 900;

        ProfileSettings settings;
        settings.angle = vessel.angle;
        settings.window = random() % 16;
        settings.min_gap = random() % 10;
        settings.weight_shift = 15 + random() % 17;
        settings.power_floor = random() % 4 ? 0 : 1u << 21;
        settings.min_gates = random() % 64;
        ProfileSettings weights = settings;
        weights.weight_shift = 17 + random() % 8;

        EchoBlock echo = vessel.echo(interval, random);
        if (random() % 20 == 0) echo.count[random() % 64] = 0;
        if (random() % 20 == 0) echo.complete = false;
        if (random() % 15 == 0) echo.interval = interval - 1;
        EstimateBlock est = vessel.estimates(interval, random, 40);
        if (random() % 15 == 0) est.flags[random() % 64] = 0;
        if (random() % 30 == 0) est.complete = false;
        if (random() % 25 == 0) {
            // spectra invalid for a mode change make a restart pending
            for (int word = 0; word < 64; ++word)
                if (random() % 4 == 0) est.flags[word] = 0x04;
        }

        model.locate_walls(probe, echo, settings);
        reference.locate(probe, echo, settings);
        ProfileResult got = model.fit(probe, est, settings, vessel.mode, weights);
        ProfileResult want = reference.fit(probe, est, settings, vessel.mode, weights);
        if (!est.complete) {
            // Compare only the verdict, because the text leaves the fit of an
            // incomplete block open.
            if ((got.flags & 0x83) != (want.flags & 0x83)) ++errors;
            continue;
        }
        errors += compare(got, want);
        valid += (want.flags & kFlagValid) != 0;
    }
    std::printf(" (%d valid)", valid);
    CHECK_EQ(errors, 0);
    CHECK(valid > 120);
}

// Restart the average
void restart_rules() {
    std::mt19937 random(3);
    Vessel vessel;
    ProfileSettings settings;
    settings.window = 2;

    ProfileFit model;
    uint32_t base = 0xFFFFFFF0u;
    std::array<uint32_t, 12> flags{};
    for (uint32_t index = 0; index < 12; ++index) {
        uint32_t interval = base + index;
        Vessel changed = vessel;
        changed.peak = 100000.0 * (index + 1);
        model.locate_walls(5, changed.echo(interval, random), settings);
        EstimateBlock est = changed.estimates(interval, random);
        if (index == 5) est.flags[20] = 0x04;
        if (index == 6 || index == 9) est.flags[10] = 0;
        flags[index] = model.fit(5, est, settings, vessel.mode).flags;
    }
    CHECK(flags[0] & kFlagRestart);
    for (int index = 1; index < 5; ++index) CHECK(!(flags[index] & kFlagRestart) && (flags[index] & kFlagValid));
    CHECK((flags[5] & kFlagHold) && (flags[5] & kFlagSpectraInvalid));
    CHECK((flags[6] & kFlagHold) && !(flags[6] & kFlagRestart));
    CHECK((flags[7] & kFlagRestart) && (flags[7] & kFlagValid));
    CHECK(!(flags[8] & kFlagRestart) && (flags[8] & kFlagValid));
    CHECK(flags[9] & kFlagHold);
    CHECK(!(flags[10] & kFlagRestart) && (flags[10] & kFlagValid));

    // fit without matching walls
    ProfileFit fresh;
    fresh.locate_walls(0, vessel.echo(10, random), settings);
    ProfileResult result = fresh.fit(0, vessel.estimates(12, random), settings, vessel.mode);
    CHECK(result.flags & kFlagEchoInvalid);
    CHECK(result.flags & kFlagHold);
    CHECK_EQ(result.radius, 0);
    CHECK_EQ(result.a0, 0);
    result = fresh.fit(0, vessel.estimates(10, random), settings, vessel.mode);
    CHECK(result.flags & kFlagValid);

    // pack the host words
    std::array<uint32_t, 9> words = result.words();
    CHECK_EQ(words[0], 10u);
    CHECK_EQ(words[1], result.flags);
    CHECK_EQ(words[2], uint32_t(result.proximal) | uint32_t(result.distal) << 16);
    CHECK_EQ(words[3], result.radius);
    CHECK_EQ(words[4], uint32_t(result.a0));
    CHECK_EQ(words[7], uint32_t(result.flow));
    CHECK_EQ(words[8], uint32_t(result.flow_average));
}

// Fit too few gates
void fit_limits() {
    std::mt19937 random(8);
    Vessel vessel;
    vessel.proximal = 30;
    vessel.distal = 34;
    ProfileSettings settings;
    settings.min_gates = 0;
    settings.min_gap = 2;
    ProfileFit model;
    Reference reference;
    EchoBlock echo = vessel.echo(1, random);
    model.locate_walls(3, echo, settings);
    reference.locate(3, echo, settings);
    EstimateBlock est = vessel.estimates(1, random);
    ProfileResult got = model.fit(3, est, settings, vessel.mode);
    ProfileResult want = reference.fit(3, est, settings, vessel.mode, settings);
    int errors = compare(got, want);
    CHECK_EQ(errors, 0);
    CHECK(got.flags & kFlagFitFailed);
    CHECK_EQ((got.flags >> 16) & 255, 3u);
    CHECK_EQ(got.flow, 0);

    // place gate 30 + 12 at u = 94,371
    Vessel wide;
    wide.proximal = 10;
    wide.distal = 50;
    EchoBlock exact;
    exact.interval = 5;
    exact.count.fill(32);
    exact.power.fill(1000);
    exact.power[10] = exact.power[50] = 1000000;
    for (int reach : {11, 12}) {
        model.locate_walls(4, exact, settings);
        WallEntry walls = reference.locate(4, exact, settings);
        CHECK(walls.proximal == 2560 && walls.distal == 12800);
        est = wide.estimates(5, random);
        for (int gate = 0; gate < 64; ++gate)
            if (std::abs(gate - 30) > reach) est.power[gate] = 0;
        got = model.fit(4, est, settings, wide.mode);
        want = reference.fit(4, est, settings, wide.mode, settings);
        errors = compare(got, want);
        CHECK_EQ(errors, 0);
        CHECK_EQ(bool(got.flags & kFlagFitFailed), reach == 11);
        CHECK_EQ((got.flags >> 16) & 255, uint32_t(2 * reach + 1));
    }

    // fit two gates
    vessel.distal = 33;
    echo = vessel.echo(2, random);
    model.locate_walls(3, echo, settings);
    got = model.fit(3, vessel.estimates(2, random), settings, vessel.mode);
    CHECK(got.flags & kFlagFitFailed);
    CHECK_EQ((got.flags >> 16) & 255, 2u);
}

}  // namespace

int main(int argc, char **argv) {
    return spec::run("spec_profile_fit",
                     {
                         {"helpers", helpers},
                         {"wall_search", wall_search},
                         {"parabolic_flow", parabolic_flow},
                         {"random_intervals", random_intervals},
                         {"restart_rules", restart_rules},
                         {"fit_limits", fit_limits},
                     },
                     argc, argv);
}
