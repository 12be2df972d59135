// Event detector tests

#include <cstdio>
#include <vector>

#include "check.h"
#include "event_detector.h"

using namespace flowmon;

namespace {

// One interval of results with a base power and per-slot overrides
struct Interval {
    uint32_t base = 10000;
    std::vector<std::pair<unsigned, uint32_t>> raised;
    uint8_t invalid_probes = 0;
};

int run_interval(EventDetector &detector, uint32_t interval, const Interval &spec) {
    int triggers = 0;
    for (unsigned slot = 0; slot < 512; ++slot) {
        EstimatorResult result;
        result.slot = slot;
        result.interval = interval;
        result.power = spec.base;
        for (auto &raise : spec.raised)
            if (raise.first == slot)
                result.power = raise.second;
        result.flags = ((spec.invalid_probes >> (slot / 64)) & 1) ? 0 : 1;
        if (detector.result(result))
            ++triggers;
    }
    return triggers;
}

// Run one interval and check how many captures it triggered
void expect_triggers(EventDetector &detector, uint32_t &interval, const Interval &spec, int expected) {
    int triggers = run_interval(detector, interval++, spec);
    CHECK_EQ(triggers, expected);
}

EventDetector armed_detector(uint32_t &interval) {
    EventDetector detector;
    EventSettings settings;
    settings.enable = true;
    settings.max_length = 8;
    detector.load_settings(settings);
    Interval quiet;
    for (int i = 0; i < 4; ++i)
        run_interval(detector, interval++, quiet);
    return detector;
}

}  // namespace

int main() {
    std::printf("arithmetic\n");
    EventSettings settings;
    CHECK(!EventDetector::hit(40000, 10000, settings));
    CHECK(EventDetector::hit(40001, 10000, settings));
    CHECK(!EventDetector::hit(1024, 0, settings));
    CHECK(EventDetector::hit(1025, 0, settings));
    CHECK_EQ(EventDetector::track(100, 200, 4), 106u);
    CHECK_EQ(EventDetector::track(200, 100, 4), 193u);
    CHECK_EQ(EventDetector::track(0xFFFFFFFFu, 0, 0), 0u);
    CHECK_EQ(EventDetector::track(0, 0xFFFFFFFFu, 0), 0xFFFFFFFFu);

    std::printf("reset starts in reload and arms after one clean interval\n");
    uint32_t interval = 0;
    EventDetector detector = armed_detector(interval);
    for (unsigned p = 0; p < 8; ++p)
        CHECK_EQ(detector.state(p), probe_idle);
    CHECK_EQ(detector.idle_level(100), 10000u);

    std::printf("a transient in two gates of one probe triggers once\n");
    Interval transient;
    transient.raised = {{64 * 3 + 10, 90000}, {64 * 3 + 11, 90000}};
    expect_triggers(detector, interval, transient, 1);
    CHECK_EQ(detector.state(3), probe_event);
    CHECK_EQ(detector.last_event().probe, 3u);
    CHECK_EQ(detector.last_event().gates, (uint64_t(3) << 10));
    CHECK_EQ(detector.last_event().interval, interval - 1);
    expect_triggers(detector, interval, transient, 0);
    Interval quiet;
    expect_triggers(detector, interval, quiet, 0);
    CHECK_EQ(detector.state(3), probe_idle);
    CHECK_EQ(detector.counters().events, 1u);

    std::printf("a rise on two probes at once is an artifact\n");
    Interval movement;
    movement.raised = {{64 * 1 + 5, 90000}, {64 * 6 + 40, 90000}};
    expect_triggers(detector, interval, movement, 0);
    CHECK_EQ(detector.counters().artifacts, 1u);
    CHECK_EQ(detector.state(1), probe_idle);

    std::printf("a probe in reload takes no part in the artifact decision\n");
    {
        uint32_t at = 100;
        EventDetector reloading = armed_detector(at);
        reloading.mode_load(2, at);
        Interval both;
        both.raised = {{64 * 2 + 7, 90000}, {64 * 4 + 30, 90000}};
        expect_triggers(reloading, at, both, 1);
        CHECK_EQ(reloading.counters().artifacts, 0u);
        CHECK_EQ(reloading.last_event().probe, 4u);
        CHECK_EQ(reloading.state(2), probe_idle);

        // the same rise with both probes armed is an artifact
        EventDetector armed = armed_detector(at);
        expect_triggers(armed, at, both, 0);
        CHECK_EQ(armed.counters().artifacts, 1u);
    }

    std::printf("invalid spectra are skipped\n");
    Interval hidden = transient;
    hidden.invalid_probes = 1 << 3;
    expect_triggers(detector, interval, hidden, 0);
    CHECK_EQ(detector.state(3), probe_idle);

    std::printf("a gate delay change absorbs the lasting rise without a capture\n");
    detector = armed_detector(interval);
    Interval lumen;
    lumen.raised = {{64 * 5 + 20, 200000}, {64 * 5 + 21, 200000}, {64 * 5 + 22, 200000}};
    detector.mode_load(5, interval + 1);
    Interval old_settings_then_invalid;
    expect_triggers(detector, interval, old_settings_then_invalid, 0);
    Interval invalid = lumen;
    invalid.invalid_probes = 1 << 5;
    for (int i = 0; i < 3; ++i)
        expect_triggers(detector, interval, invalid, 0);
    CHECK_EQ(detector.state(5), probe_reload);
    expect_triggers(detector, interval, lumen, 0);
    CHECK_EQ(detector.state(5), probe_idle);
    CHECK_EQ(detector.idle_level(64 * 5 + 21), 200000u);
    for (int i = 0; i < 20; ++i)
        expect_triggers(detector, interval, lumen, 0);
    CHECK_EQ(detector.counters().events, 0u);

    std::printf("a lasting rise without a mode change ends at the length limit\n");
    detector = armed_detector(interval);
    expect_triggers(detector, interval, lumen, 1);
    for (int i = 1; i < 8; ++i) {
        CHECK_EQ(detector.state(5), probe_event);
        expect_triggers(detector, interval, lumen, 0);
    }
    CHECK_EQ(detector.state(5), probe_reload);
    CHECK_EQ(detector.counters().forced_ends, 1u);
    expect_triggers(detector, interval, lumen, 0);
    CHECK_EQ(detector.state(5), probe_idle);
    for (int i = 0; i < 20; ++i)
        expect_triggers(detector, interval, lumen, 0);
    CHECK_EQ(detector.state(5), probe_idle);
    Interval embolus = lumen;
    embolus.raised.push_back({64 * 5 + 40, 900000});
    expect_triggers(detector, interval, embolus, 1);
    CHECK_EQ(detector.last_event().gates, uint64_t(1) << 40);

    std::printf("a lasting rise on every probe cannot stick either\n");
    detector = armed_detector(interval);
    Interval everywhere;
    everywhere.base = 80000;
    for (int i = 0; i < 8; ++i)
        expect_triggers(detector, interval, everywhere, 0);
    CHECK_EQ(detector.counters().artifacts, 8u);
    CHECK_EQ(detector.state(0), probe_reload);
    expect_triggers(detector, interval, everywhere, 0);
    CHECK_EQ(detector.state(0), probe_idle);
    expect_triggers(detector, interval, transient, 0);
    Interval transient_high = transient;
    transient_high.base = 80000;
    transient_high.raised = {{64 * 3 + 10, 900000}};
    expect_triggers(detector, interval, transient_high, 1);

    return check::finish("test_event_detector");
}
