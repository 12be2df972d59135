// Profile fit model tests

#include <cmath>
#include <cstdio>

#include "check.h"
#include "profile_fit.h"

using namespace flowmon;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kSoundSpeed = 1540.0;  // m/s
constexpr double kSampleRate = 64e6;

struct Scene {
    double angle_degrees = 60;
    double diameter_mm = 7;
    double centre_gate = 31.3;
    double peak_velocity = 0.5;  // m/s
    bool flat = false;           // v = vmax (1 - r^4) instead of vmax (1 - r^2)
    double f0 = 5e6;
    uint32_t pri = 5120;
    uint32_t decimation = 32;
};

ProbeMode scene_mode(const Scene &scene) {
    ProbeMode mode;
    mode.ftw = uint32_t(std::lround(scene.f0 / kSampleRate * 4294967296.0));
    mode.pri = scene.pri;
    mode.decimation = scene.decimation;
    return mode;
}

double gate_spacing_mm(const Scene &scene) { return scene.decimation * kSoundSpeed / (2 * kSampleRate) * 1e3; }

double half_length_gates(const Scene &scene) {
    const double along_beam = scene.diameter_mm / std::sin(scene.angle_degrees * kPi / 180);
    return along_beam / gate_spacing_mm(scene) / 2;
}

// Add a peak that is a parabola within two gates of its centre
void add_wall(EchoBlock &echo, double centre, double height) {
    for (int g = 0; g < kProfileGates; ++g) {
        const double x = (g - centre) / 2.0;
        if (std::fabs(x) < 1) echo.power[g] += uint32_t(height * (1 - x * x));
    }
}

EchoBlock scene_echo(const Scene &scene, uint32_t interval) {
    EchoBlock echo;
    echo.interval = interval;
    echo.power.fill(20000);
    echo.count.fill(32);
    const double half = half_length_gates(scene);
    add_wall(echo, scene.centre_gate - half, 3e6);
    add_wall(echo, scene.centre_gate + half, 2e6);
    return echo;
}

EstimateBlock scene_estimates(const Scene &scene, uint32_t interval) {
    EstimateBlock est;
    est.interval = interval;
    est.flags.fill(1);
    const double half = half_length_gates(scene);
    const double cosine = std::cos(scene.angle_degrees * kPi / 180);
    const double prf = kSampleRate / scene.pri;
    for (int g = 0; g < kProfileGates; ++g) {
        const double r = (g - scene.centre_gate) / half;
        double v = 0;
        if (std::fabs(r) < 1) v = scene.peak_velocity * (scene.flat ? 1 - r * r * r * r : 1 - r * r);
        const double shift = 2 * scene.f0 * v * cosine / kSoundSpeed;
        est.freq[g] = int16_t(std::lround(shift / prf * 128 * 256));
        est.power[g] = std::fabs(r) < 1 ? uint32_t(200000 + 50000 * std::cos(g)) : 500;
    }
    return est;
}

// Analytic flow in microlitres per minute
double scene_flow(const Scene &scene) {
    const double radius = scene.diameter_mm * 1e-3 / 2;
    const double mean = scene.peak_velocity * (scene.flat ? 2.0 / 3.0 : 0.5);
    return kPi * radius * radius * mean * 1e9 * 60;
}

void test_tables() {
    std::printf("angle tables against the formula\n");
    for (int i = 0; i < 47; ++i) {
        const double radians = (30 + i) * kPi / 180;
        CHECK_EQ(table_cos(i), int(std::lround(65536 * std::cos(radians))));
        CHECK_EQ(table_sin(i), int(std::lround(65536 * std::sin(radians))));
    }
    CHECK_EQ(cos_q16(960), 32768u);
    CHECK_EQ(sin_q16(100), sin_q16(480));
    CHECK_EQ(cos_q16(4000), cos_q16(1200));
    for (uint32_t a = 480; a <= 1200; ++a) {
        const double exact = 65536 * std::cos(a / 16.0 * kPi / 180);
        CHECK(std::fabs(cos_q16(a) - exact) < 4);
    }
}

void test_division() {
    std::printf("divider edge cases\n");
    CHECK_EQ(divq(100, 7, 8), 14u);
    CHECK_EQ(divq(255 * 7 + 6, 7, 8), 255u);
    CHECK_EQ(divq(256 * 7, 7, 8), 255u);
    CHECK_EQ(divq(5, 0, 14), 16383u);
}

void test_walls() {
    std::printf("wall location on synthetic echo power\n");
    ProfileFit unit;
    ProfileSettings settings;
    EchoBlock echo;
    echo.interval = 4;
    echo.count.fill(32);
    echo.power.fill(1000);
    add_wall(echo, 12.25, 1e6);
    add_wall(echo, 40.5, 8e5);
    WallEntry walls = unit.locate_walls(0, echo, settings);
    CHECK(walls.found);
    CHECK(std::abs(int(walls.proximal) - int(12.25 * 256)) <= 1);
    CHECK(std::abs(int(walls.distal) - int(40.5 * 256)) <= 1);

    // a stronger peak close to the first wall is passed over for the far one
    add_wall(echo, 16.0, 9e5);
    walls = unit.locate_walls(0, echo, settings);
    CHECK(walls.found);
    CHECK(std::abs(int(walls.distal) - int(40.5 * 256)) <= 1);
    settings.min_gap = 3;
    walls = unit.locate_walls(0, echo, settings);
    CHECK(std::abs(int(walls.distal) - int(16.0 * 256)) <= 1);

    // the search limits leave out the far wall
    settings.min_gap = 8;
    settings.last_gate = 38;
    walls = unit.locate_walls(0, echo, settings);
    CHECK(!walls.found);

    // a flat curve has no peaks, and no valid pulses means no search
    settings = ProfileSettings{};
    echo.power.fill(5000);
    walls = unit.locate_walls(0, echo, settings);
    CHECK(walls.echo_valid && !walls.found);
    add_wall(echo, 12.25, 1e6);
    add_wall(echo, 40.5, 8e5);
    echo.count[17] = 0;
    walls = unit.locate_walls(0, echo, settings);
    CHECK(!walls.echo_valid && !walls.found);
}

void test_flow_accuracy() {
    std::printf("flow of sampled profiles against the analytic value\n");
    for (bool flat : {false, true}) {
        for (double angle : {45.0, 60.0}) {
            for (double diameter : {4.0, 7.0, 10.0}) {
                Scene scene;
                scene.flat = flat;
                scene.angle_degrees = angle;
                scene.diameter_mm = diameter;
                ProfileSettings settings;
                settings.angle = uint32_t(angle * 16);
                settings.weight_shift = 12;
                ProfileFit unit;
                unit.locate_walls(2, scene_echo(scene, 9), settings);
                const ProfileResult result =
                    unit.fit(2, scene_estimates(scene, 9), settings, scene_mode(scene));
                const double expected = scene_flow(scene);
                const double error = (result.flow - expected) / expected;
                std::printf("  %-9s %2.0f deg %4.1f mm: radius %u um, %d gates, flow %d uL/min, "
                            "analytic %.0f, error %+.3f%%\n",
                            flat ? "flat" : "parabolic", angle, diameter, result.radius,
                            int(result.flags >> 16), result.flow, expected, 100 * error);
                CHECK(result.flags & kFlagValid);
                CHECK(std::fabs(error) < 0.01);
                CHECK(std::abs(int(result.radius) - int(diameter * 500)) <= int(diameter * 5));
            }
        }
    }
}

void test_hold() {
    std::printf("hold, restart and invalid inputs\n");
    Scene scene;
    ProfileSettings settings;
    settings.weight_shift = 12;
    settings.window = 2;
    const ProbeMode mode = scene_mode(scene);
    ProfileFit unit;

    // first valid result loads the average
    unit.locate_walls(5, scene_echo(scene, 20), settings);
    ProfileResult first = unit.fit(5, scene_estimates(scene, 20), settings, mode);
    CHECK(first.flags & kFlagRestart);
    CHECK_EQ(first.flow_average, first.flow);

    // invalid spectra hold the average
    scene.peak_velocity = 0.8;
    unit.locate_walls(5, scene_echo(scene, 21), settings);
    EstimateBlock est = scene_estimates(scene, 21);
    est.flags[30] = 0;
    ProfileResult held = unit.fit(5, est, settings, mode);
    CHECK(held.flags & kFlagHold);
    CHECK(held.flags & kFlagSpectraInvalid);
    CHECK(held.flags & kFlagWallsValid);
    CHECK_EQ(held.flow, 0);
    CHECK_EQ(held.flow_average, first.flow_average);

    // missing walls hold it too
    EchoBlock flat_echo = scene_echo(scene, 22);
    flat_echo.power.fill(7);
    unit.locate_walls(5, flat_echo, settings);
    held = unit.fit(5, scene_estimates(scene, 22), settings, mode);
    CHECK(held.flags & kFlagWallsMissing);
    CHECK(!(held.flags & kFlagWallsValid));
    CHECK_EQ(held.radius, 0);
    CHECK_EQ(held.flow_average, first.flow_average);

    // no echo block for the interval
    held = unit.fit(5, scene_estimates(scene, 24), settings, mode);
    CHECK(held.flags & kFlagEchoInvalid);
    CHECK_EQ(held.flow_average, first.flow_average);

    // a valid result moves the average by a quarter of the step
    unit.locate_walls(5, scene_echo(scene, 25), settings);
    ProfileResult moved = unit.fit(5, scene_estimates(scene, 25), settings, mode);
    CHECK(!(moved.flags & kFlagRestart));
    const int64_t expected = first.flow + ((int64_t(moved.flow) - first.flow) * 256 >> 2) / 256;
    CHECK(std::llabs(moved.flow_average - expected) <= 1);

    // after a mode change at interval 27, interval 26 still averages, the
    // spectra of 27 carry the reason, and 31 restarts
    unit.locate_walls(5, scene_echo(scene, 26), settings);
    ProfileResult late = unit.fit(5, scene_estimates(scene, 26), settings, mode);
    CHECK(!(late.flags & kFlagRestart));
    unit.locate_walls(5, scene_echo(scene, 27), settings);
    est = scene_estimates(scene, 27);
    est.flags.fill(0x04);
    held = unit.fit(5, est, settings, mode);
    CHECK(held.flags & kFlagHold);
    unit.locate_walls(5, scene_echo(scene, 31), settings);
    ProfileResult fresh = unit.fit(5, scene_estimates(scene, 31), settings, mode);
    CHECK(fresh.flags & kFlagRestart);
    CHECK_EQ(fresh.flow_average, fresh.flow);

    // weights confined to the middle of the lumen
    unit.locate_walls(5, scene_echo(scene, 34), settings);
    est = scene_estimates(scene, 34);
    const double half = half_length_gates(scene);
    for (int g = 0; g < kProfileGates; ++g)
        if (std::fabs(g - scene.centre_gate) > 0.5 * half) est.power[g] = 0;
    held = unit.fit(5, est, settings, mode);
    CHECK(held.flags & kFlagFitFailed);
    CHECK(held.flags & kFlagHold);

    // too few gates and an incomplete block
    settings.min_gates = 62;
    unit.locate_walls(5, scene_echo(scene, 32), settings);
    held = unit.fit(5, scene_estimates(scene, 32), settings, mode);
    CHECK(held.flags & kFlagFitFailed);
    settings.min_gates = 6;
    unit.locate_walls(5, scene_echo(scene, 33), settings);
    est = scene_estimates(scene, 33);
    est.complete = false;
    held = unit.fit(5, est, settings, mode);
    CHECK(held.flags & kFlagEstimatesIncomplete);
    CHECK_EQ(held.flags >> 16, 0u);
}

void test_switch() {
    std::printf("frequency select, missing mode sample and restart after a mode change\n");
    Scene scene;
    ProfileSettings settings;
    settings.weight_shift = 12;
    settings.window = 3;
    const ProbeMode mode = scene_mode(scene);
    ProfileFit unit;
    auto spectra = [&](uint32_t interval, uint8_t flags) {
        EstimateBlock est = scene_estimates(scene, interval);
        est.flags.fill(flags);
        return est;
    };

    // bit 9 follows est_flags bit 6 of gate 0, valid or not
    unit.locate_walls(3, scene_echo(scene, 40), settings);
    ProfileResult first = unit.fit(3, spectra(40, 0x01), settings, mode);
    CHECK_EQ(first.flags & (kFlagValid | kFlagRestart | kFlagSelect), kFlagValid | kFlagRestart);
    unit.locate_walls(3, scene_echo(scene, 41), settings);
    ProfileResult second = unit.fit(3, spectra(41, 0x41), settings, mode);
    CHECK_EQ(second.flags & (kFlagValid | kFlagRestart | kFlagSelect), kFlagValid | kFlagSelect);

    // without the mode sample the fit is skipped and the radius kept
    unit.locate_walls(3, scene_echo(scene, 42), settings);
    ProfileResult unsampled = unit.fit(3, spectra(42, 0x41), settings, mode, settings, false);
    CHECK_EQ(unsampled.flags & (kFlagValid | kFlagHold | kFlagNoModeSample | kFlagFitFailed | kFlagSelect),
             kFlagHold | kFlagNoModeSample | kFlagSelect);
    CHECK_EQ(unsampled.flags >> 16, 0u);
    CHECK_EQ(unsampled.radius, second.radius);
    CHECK_EQ(unsampled.a0, 0);
    CHECK_EQ(unsampled.flow_average, second.flow_average);

    // spectra with the mode change reason, then a result without walls
    unit.locate_walls(3, scene_echo(scene, 43), settings);
    ProfileResult changed = unit.fit(3, spectra(43, 0x44), settings, mode);
    CHECK_EQ(changed.flags & (kFlagHold | kFlagSpectraInvalid | kFlagSelect),
             kFlagHold | kFlagSpectraInvalid | kFlagSelect);
    EchoBlock flat_echo = scene_echo(scene, 44);
    flat_echo.power.fill(7);
    unit.locate_walls(3, flat_echo, settings);
    ProfileResult wallless = unit.fit(3, spectra(44, 0x41), settings, mode);
    CHECK(wallless.flags & kFlagWallsMissing);
    CHECK_EQ(wallless.flow_average, second.flow_average);

    // the first valid result restarts whatever its interval, and only once
    scene.peak_velocity = 0.3;
    unit.locate_walls(3, scene_echo(scene, 45), settings);
    ProfileResult fresh = unit.fit(3, spectra(45, 0x41), settings, mode);
    CHECK_EQ(fresh.flags & (kFlagValid | kFlagRestart | kFlagSelect), kFlagValid | kFlagRestart | kFlagSelect);
    CHECK_EQ(fresh.flow_average, fresh.flow);
    unit.locate_walls(3, scene_echo(scene, 46), settings);
    ProfileResult after = unit.fit(3, spectra(46, 0x41), settings, mode);
    CHECK_EQ(after.flags & (kFlagValid | kFlagRestart), kFlagValid);

    // an incomplete block gives select 0, and one word with the reason is enough
    unit.locate_walls(3, scene_echo(scene, 47), settings);
    EstimateBlock cut = spectra(47, 0x41);
    cut.flags[40] = 0x44;
    cut.complete = false;
    ProfileResult incomplete = unit.fit(3, cut, settings, mode);
    CHECK_EQ(incomplete.flags & (kFlagSelect | kFlagEstimatesIncomplete), kFlagEstimatesIncomplete);
    unit.locate_walls(3, scene_echo(scene, 48), settings);
    ProfileResult again = unit.fit(3, spectra(48, 0x01), settings, mode);
    CHECK_EQ(again.flags & (kFlagValid | kFlagRestart | kFlagSelect), kFlagValid | kFlagRestart);
}

}  // namespace

int main() {
    test_tables();
    test_division();
    test_walls();
    test_flow_accuracy();
    test_hold();
    test_switch();
    return check::finish("test_profile_fit");
}
