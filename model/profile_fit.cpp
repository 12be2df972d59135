// Profile fit and flow integrator model

#include "profile_fit.h"

#include <algorithm>
#include <cstdlib>

namespace flowmon {

namespace {

using i128 = __int128;
using u128 = unsigned __int128;

// round(65536 cos(d)) and round(65536 sin(d)) for d = 30 to 76 degrees
constexpr int kCos[47] = {
    56756, 56175, 55578, 54963, 54332, 53684, 53020, 52339, 51643, 50931, 50203, 49461,
    48703, 47930, 47143, 46341, 45525, 44695, 43852, 42995, 42126, 41243, 40348, 39441,
    38521, 37590, 36647, 35693, 34729, 33754, 32768, 31772, 30767, 29753, 28729, 27697,
    26656, 25607, 24550, 23486, 22415, 21336, 20252, 19161, 18064, 16962, 15855};
constexpr int kSin[47] = {
    32768, 33754, 34729, 35693, 36647, 37590, 38521, 39441, 40348, 41243, 42126, 42995,
    43852, 44695, 45525, 46341, 47143, 47930, 48703, 49461, 50203, 50931, 51643, 52339,
    53020, 53684, 54332, 54963, 55578, 56175, 56756, 57319, 57865, 58393, 58903, 59396,
    59870, 60326, 60764, 61183, 61584, 61966, 62328, 62672, 62997, 63303, 63589};

constexpr uint64_t kVelocityConstant = 100925440000000ull;  // 1.54e9 * 2^16
constexpr uint64_t kFlowConstant = 1131878040ull;           // round(pi 1e-8 2^55)
constexpr int kUnit = 18;                                   // fraction bits of r^2
constexpr int64_t kReach = 94371;                           // r^2 = 0.36 in Q18, floored

int64_t saturate(i128 value, int bits) {
    const i128 top = (i128(1) << (bits - 1)) - 1;
    const i128 bottom = -(i128(1) << (bits - 1));
    return int64_t(std::min(top, std::max(bottom, value)));
}

int bit_length(i128 value) {
    u128 magnitude = value < 0 ? u128(-value - 1) : u128(value);
    int bits = 0;
    while (magnitude) {
        ++bits;
        magnitude >>= 1;
    }
    return bits;
}

int operand_shift(std::initializer_list<i128> values) {
    int bits = 0;
    for (i128 v : values) bits = std::max(bits, bit_length(v));
    return std::max(0, bits - 34);
}

int interpolate(const int *table, uint32_t angle) {
    const uint32_t a = clamp_angle(angle);
    const int index = int(a >> 4) - 30;
    const int fraction = int(a & 15);
    return table[index] + (((table[index + 1] - table[index]) * fraction) >> 4);
}

uint16_t refine_peak(const std::array<uint32_t, kProfileGates> &echo, int c) {
    const int64_t slope = int64_t(echo[c + 1]) - int64_t(echo[c - 1]);
    const int64_t curve = 2 * (2 * int64_t(echo[c]) - int64_t(echo[c - 1]) - int64_t(echo[c + 1]));
    const uint64_t magnitude = uint64_t(slope < 0 ? -slope : slope);
    const int64_t step = int64_t(divq(u128(512 * magnitude + uint64_t(curve)), uint64_t(2 * curve), 8));
    return uint16_t(256 * c + (slope < 0 ? -step : step));
}

}  // namespace

uint64_t divq(u128 dividend, uint64_t divisor, int quotient_bits) {
    const uint64_t ceiling = (uint64_t(1) << quotient_bits) - 1;
    if (divisor == 0 || (dividend >> quotient_bits) >= divisor) return ceiling;
    return uint64_t(dividend / divisor);
}

uint32_t clamp_angle(uint32_t angle) { return std::min<uint32_t>(1200, std::max<uint32_t>(480, angle)); }

uint32_t cos_q16(uint32_t angle) { return uint32_t(interpolate(kCos, angle)); }

uint32_t sin_q16(uint32_t angle) { return uint32_t(interpolate(kSin, angle)); }

int table_cos(int index) { return kCos[index]; }

int table_sin(int index) { return kSin[index]; }

uint16_t wall_radius(uint32_t separation, uint32_t decimation, uint32_t angle) {
    const uint64_t d = std::min<uint32_t>(decimation, 1023);
    const uint64_t product = uint64_t(separation) * d * 385 * sin_q16(angle);
    return uint16_t(std::min<uint64_t>(65535, (product + (uint64_t(1) << 29)) >> 30));
}

uint32_t velocity_scale(const ProbeMode &mode, uint32_t angle) {
    const uint64_t fc = (uint64_t(mode.ftw) * cos_q16(angle)) >> 16;
    const uint64_t divisor = uint64_t(mode.pri & 0xFFFF) * fc;
    return uint32_t(divq(u128(kVelocityConstant) << 20, divisor, 31));
}

int32_t gate_velocity(int16_t freq, uint32_t scale) {
    const int64_t product = int64_t(freq) * int64_t(scale);
    return int32_t(saturate((product + (int64_t(1) << 19)) >> 20, 24));
}

uint32_t gate_weight(uint32_t power, const ProfileSettings &settings) {
    if (power < settings.power_floor) return 0;
    const uint32_t scaled = power >> (settings.weight_shift & 31);
    return std::min<uint32_t>(255, std::max<uint32_t>(1, scaled));
}

int32_t volume_flow(uint16_t radius, int32_t a0, int32_t a2, int32_t a4) {
    const uint64_t area = uint64_t(radius) * radius;
    const i128 g = i128((area * kFlowConstant) >> 32);
    const i128 sum = 6 * g * a0 + 3 * g * a2 + 2 * g * a4;
    return int32_t(saturate((sum + (i128(1) << 22)) >> 23, 32));
}

std::array<uint32_t, 9> ProfileResult::words() const {
    return {interval,
            flags,
            (uint32_t(distal) << 16) | proximal,
            radius,
            uint32_t(a0),
            uint32_t(a2),
            uint32_t(a4),
            uint32_t(flow),
            uint32_t(flow_average)};
}

void ProfileFit::reset() {
    for (auto &probe : walls_) probe = {};
    for (auto &average : average_) average = Average{};
}

WallEntry ProfileFit::locate_walls(int probe, const EchoBlock &echo, const ProfileSettings &settings) {
    WallEntry entry;
    entry.present = true;
    entry.interval = echo.interval;
    entry.echo_valid = echo.complete;
    for (uint8_t count : echo.count)
        if (count == 0) entry.echo_valid = false;

    if (entry.echo_valid) {
        const int first = int(settings.first_gate & 63);
        const int last = int(settings.last_gate & 63);
        const int gap = std::max(2, int(settings.min_gap & 63));
        auto is_peak = [&](int c) {
            return c > first && c < last && echo.power[c] > echo.power[c - 1] &&
                   echo.power[c] >= echo.power[c + 1];
        };

        // find the strongest peak, then the strongest one far enough from it
        int first_wall = -1;
        for (int c = 1; c < kProfileGates - 1; ++c)
            if (is_peak(c) && (first_wall < 0 || echo.power[c] > echo.power[first_wall])) first_wall = c;
        int second_wall = -1;
        if (first_wall >= 0)
            for (int c = 1; c < kProfileGates - 1; ++c)
                if (is_peak(c) && std::abs(c - first_wall) >= gap &&
                    (second_wall < 0 || echo.power[c] > echo.power[second_wall]))
                    second_wall = c;

        if (second_wall >= 0) {
            entry.found = true;
            entry.proximal = refine_peak(echo.power, std::min(first_wall, second_wall));
            entry.distal = refine_peak(echo.power, std::max(first_wall, second_wall));
        }
    }

    walls_[probe][echo.interval & 1] = entry;
    return entry;
}

ProfileResult ProfileFit::fit(int probe, const EstimateBlock &est, const ProfileSettings &settings,
                              const ProbeMode &mode, const ProfileSettings &weights, bool sampled) {
    ProfileResult result;
    result.interval = est.interval;

    // check the inputs of this interval
    const WallEntry &walls = walls_[probe][est.interval & 1];
    const bool echo_bad = !walls.present || walls.interval != est.interval || !walls.echo_valid;
    const bool walls_missing = !echo_bad && !walls.found;
    const bool walls_good = !echo_bad && !walls_missing;
    const bool incomplete = !est.complete;
    bool spectra_bad = false;
    if (est.complete)
        for (uint8_t flag : est.flags)
            if (!(flag & 1)) spectra_bad = true;

    // the select of gate 0, and the mode change reason of any word
    const bool select = est.complete && (est.flags[0] & 0x40);
    bool changed = false;
    for (uint8_t flag : est.flags)
        if (flag & 0x04) changed = true;

    uint32_t flags = 0;
    if (echo_bad) flags |= kFlagEchoInvalid;
    if (walls_missing) flags |= kFlagWallsMissing;
    if (spectra_bad) flags |= kFlagSpectraInvalid;
    if (incomplete) flags |= kFlagEstimatesIncomplete;
    if (select) flags |= kFlagSelect;
    if (!sampled) flags |= kFlagNoModeSample;

    uint32_t separation = 0;
    if (walls_good) {
        flags |= kFlagWallsValid;
        result.proximal = walls.proximal;
        result.distal = walls.distal;
        separation = uint32_t(walls.distal - walls.proximal);
        result.radius = wall_radius(separation, mode.decimation, settings.angle);
    }

    // accumulate the normal sums
    bool fit_good = false;
    int fitted = 0;
    if (walls_good && !incomplete && !spectra_bad && sampled) {
        const uint32_t scale = velocity_scale(mode, settings.angle);
        const uint64_t separation_squared = uint64_t(separation) * separation;
        const int64_t centre = int64_t(walls.proximal) + walls.distal;
        int64_t reach = 0;
        i128 s[5] = {0, 0, 0, 0, 0};
        i128 t[3] = {0, 0, 0};
        for (int g = 0; g < kProfileGates; ++g) {
            if (256 * g <= walls.proximal || 256 * g >= walls.distal) continue;
            const int64_t w = gate_weight(est.power[g], weights);
            if (w == 0) continue;
            const int64_t e = 512 * g - centre;
            const int64_t u = int64_t(divq(u128(e * e) << kUnit, separation_squared, kUnit));
            const int64_t u2 = (u * u) >> kUnit;
            const int64_t u3 = (u2 * u) >> kUnit;
            const int64_t u4 = (u2 * u2) >> kUnit;
            reach = std::max(reach, u);
            const int64_t y = w * gate_velocity(est.freq[g], scale);
            s[0] += w << kUnit;
            s[1] += w * u;
            s[2] += w * u2;
            s[3] += w * u3;
            s[4] += w * u4;
            t[0] += i128(y) << kUnit;
            t[1] += i128(y) * u;
            t[2] += i128(y) * u2;
            ++fitted;
        }

        // solve by Cramer's rule with scaled operands
        if (fitted >= int(std::max<uint32_t>(3, settings.min_gates & 63)) && reach >= kReach) {
            i128 c00 = s[2] * s[4] - s[3] * s[3];
            i128 c01 = s[2] * s[3] - s[1] * s[4];
            i128 c02 = s[1] * s[3] - s[2] * s[2];
            i128 c11 = s[0] * s[4] - s[2] * s[2];
            i128 c12 = s[1] * s[2] - s[0] * s[3];
            i128 c22 = s[0] * s[2] - s[1] * s[1];
            const int shc = operand_shift({c00, c01, c02, c11, c12, c22});
            c00 >>= shc;
            c01 >>= shc;
            c02 >>= shc;
            c11 >>= shc;
            c12 >>= shc;
            c22 >>= shc;
            i128 det = s[0] * c00 + s[1] * c01 + s[2] * c02;
            if (det > 0) {
                const int sht = operand_shift({t[0], t[1], t[2]});
                for (i128 &v : t) v >>= sht;
                i128 n0 = c00 * t[0] + c01 * t[1] + c02 * t[2];
                i128 n2 = c01 * t[0] + c11 * t[1] + c12 * t[2];
                i128 n4 = c02 * t[0] + c12 * t[1] + c22 * t[2];
                const int shd = operand_shift({det});
                det >>= shd;
                n0 >>= shd;
                n2 >>= shd;
                n4 >>= shd;
                auto coefficient = [&](i128 n) {
                    const u128 magnitude = u128(n < 0 ? -n : n) << sht;
                    const int64_t q = int64_t(divq(magnitude, uint64_t(det), 31));
                    return int32_t(n < 0 ? -q : q);
                };
                result.a0 = coefficient(n0);
                result.a2 = coefficient(n2);
                result.a4 = coefficient(n4);
                fit_good = true;
            }
        }
        if (!fit_good) flags |= kFlagFitFailed;
    }

    // integrate the profile and update the average
    const bool valid = walls_good && !incomplete && !spectra_bad && sampled && fit_good;
    Average &average = average_[probe];
    if (valid) {
        result.flow = volume_flow(result.radius, result.a0, result.a2, result.a4);
        const int64_t target = int64_t(result.flow) * 256;
        if (average.restart) {
            average.state = target;
            average.restart = false;
            flags |= kFlagRestart;
        } else {
            average.state += (target - average.state) >> (settings.window & 15);
        }
        flags |= kFlagValid;
    } else {
        result.a0 = result.a2 = result.a4 = 0;
        flags |= kFlagHold;
    }
    if (changed)
        average.restart = true;
    result.flow_average = int32_t(saturate((i128(average.state) + 128) >> 8, 32));
    result.flags = flags | (uint32_t(fitted) << 16);
    return result;
}

}  // namespace flowmon
