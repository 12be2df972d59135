// Mode shadow writes at the interval boundary

#pragma once

#include <climits>
#include <cstdio>
#include <string>
#include <vector>

#include "port_watch.h"

namespace flowtb {

// One shadow write: the probe and how many cycles before the fire of pulse
// 32 m the decoder strobes it, 0 being the fire cycle itself
struct CutoffPoint {
    int probe;
    int64_t before_fire;
};

inline std::vector<CutoffPoint> cutoff_points(bool full) {
    std::vector<CutoffPoint> points;
    for (int position = 0; position < 4; ++position) {
        // the last cycle that loads and the first that misses, on alternate chains
        const int loads = position % 2 ? 4 + position : position, misses = position % 2 ? position : 4 + position;
        points.push_back({loads, position + 2});
        points.push_back({misses, position + 1});
        if (full) {
            points.push_back({misses, position + 2});
            points.push_back({loads, position + 1});
        }
    }
    if (full) {
        points.push_back({3, 1});
        points.push_back({4, 0});
    }
    return points;
}

// C7: FREQ0 strobed at the decoder in the last cycles of pulse 32 m - 1, for
// probes at every chain position, with the probe pending from an earlier APPLY
template <class Run, class Setup>
void test_shadow_cutoff(Run &run, const Setup &setup) {
    TopBench &bench = run.bench();
    check(run.bring_up(), "shadow_cutoff: the PLLs lock and every domain leaves reset");
    PortWatch watch(bench);
    run.configure();
    watch.calibrate_strobes();
    const double delay_width = watch.strobe_delay_high() - watch.strobe_delay_low();

    const auto points = cutoff_points(setup.full);
    const auto &scenario = run.stimulus().scenario();
    std::vector<uint32_t> shadow(8), active(8);
    std::vector<uint8_t> generation(8, 0);
    uint32_t pending = 0;
    for (int probe = 0; probe < 8; ++probe) {
        const bool enabled = scenario.probe[size_t(probe)].enabled;
        shadow[size_t(probe)] = active[size_t(probe)] =
            enabled ? scenario.probe[size_t(probe)].frequency_word : 0x08000000u;
        pending |= enabled ? 1u << probe : 0u;
    }
    bool landed = true, rtl_right = true, model_right = true, generation_right = true, late_right = true;
    int late = -1;
    unsigned late_checks = 0;

    // the configuration's APPLY has every probe pending at pulse 32
    for (size_t index = 0; index < points.size(); ++index) {
        const CutoffPoint &point = points[index];
        const uint32_t boundary = 32 * uint32_t(index + 1);
        const int position = point.probe % 4;
        const int64_t pri = int64_t(run.stimulus().planned_interval(boundary - 1));
        if (index > 0) {
            pending = 1u << point.probe | (late >= 0 ? 1u << late : 0u);
            watch.run_to(boundary - 30, 1000);
            run.write(0x00012, {pending});
        }

        // the shadow write, strobed at the decoder in the aimed cycle
        const uint32_t value = scenario.probe[size_t(point.probe)].frequency_word + 0x00100000u * uint32_t(index + 1);
        watch.run_to(boundary - 1, 2000);
        uint32_t status = 0;
        const int64_t aimed = pri - point.before_fire;
        const int64_t cycle =
            watch.write_in_cycle(0x01000 + 0x100 * uint32_t(point.probe), value, boundary - 1, aimed, status);
        const bool in_time = cycle != INT64_MIN && cycle <= pri - 2 - position;
        landed = landed && cycle == aimed && status == flowmon::status_done;
        std::printf("shadow_cutoff: probe %d (position %d) FREQ0 0x%08x aimed at cycle %lld of pulse %u, strobed in "
                    "%lld, status %u, %s boundary %u\n",
                    point.probe, position, value, static_cast<long long>(aimed), boundary - 1,
                    static_cast<long long>(cycle), status, in_time ? "loaded at" : "misses", boundary);
        std::fflush(stdout);

        // the boundary loads every pending probe from its shadow as it stood at the fire
        if (in_time)
            shadow[size_t(point.probe)] = value;
        for (int probe = 0; probe < 8; ++probe)
            if (pending >> probe & 1) {
                active[size_t(probe)] = shadow[size_t(probe)];
                generation[size_t(probe)] = uint8_t((generation[size_t(probe)] + 1) & 15);
            }
        shadow[size_t(point.probe)] = value;

        // what it loaded, by the registers and by the model
        watch.run_to(boundary + 1, 1200);
        run.run_to(boundary + 2);
        run.progress();
        std::vector<int> shown = {point.probe};
        if (late >= 0 && late != point.probe)
            shown.push_back(late);
        for (int probe : shown) {
            const uint32_t read = run.read_word(0x01008 + 0x100 * uint32_t(probe));
            const uint32_t modelled = run.reference().model().front_end(probe).active().frequency[0];
            std::printf("  probe %d active FREQ0 0x%08x, model 0x%08x, expected 0x%08x\n", probe, read, modelled,
                        active[size_t(probe)]);
            rtl_right = rtl_right && read == active[size_t(probe)];
            model_right = model_right && modelled == active[size_t(probe)];
            if (probe != point.probe) {
                late_right = late_right && read == active[size_t(probe)];
                ++late_checks;
            }
        }
        const uint32_t word = run.read_word(0x00013);
        for (int probe = 0; probe < 8; ++probe)
            generation_right = generation_right && ((word >> (4 * probe)) & 15) == generation[size_t(probe)];
        std::printf("  GENERATION 0x%08x\n", word);
        late = in_time ? -1 : point.probe;
    }
    run.run_to(run.pulse() + 1);
    run.progress();

    std::printf("shadow_cutoff: %zu writes, strobe delay known to %.0f ps after calibration\n", points.size(),
                delay_width);
    check(landed, "shadow_cutoff: every FREQ0 write is strobed at the decoder in the cycle it was aimed at");
    check(rtl_right,
          "shadow_cutoff: the active FREQ0 reads the write strobed up to cycle P - 2 - j of pulse 32m - 1 from that "
          "boundary, and the old word after a later write");
    check(late_right && late_checks > 0,
          "shadow_cutoff: a write that missed its boundary is loaded at the next boundary that loads the probe");
    check(model_right, "shadow_cutoff: the system model loads every write at the boundary the specification gives");
    check(generation_right, "shadow_cutoff: GENERATION counts every load of every probe");
    run.compare_all();
}

}  // namespace flowtb
