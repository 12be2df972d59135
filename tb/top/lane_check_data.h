// Lane check tests against the data path model

#pragma once

#include <algorithm>
#include <array>
#include <map>
#include <cstdio>
#include <string>

#include "port_watch.h"
#include "profile_fit.h"
#include "records.h"

namespace flowtb {

// Window that costs no data for every enabled probe of the scenario, by the
// rules of "Placing the window", and for the reset settings that run until
// the first boundary
template <class Run>
bool legal_window(Run &run, uint32_t &start, uint32_t &end) {
    const auto &scenario = run.stimulus().scenario();
    const int64_t pri = scenario.pri_cycles;
    int64_t first = (64 + 64) * 16 + 23, last = pri;
    for (int probe = 0; probe < 8; ++probe) {
        const auto &setup = scenario.probe[size_t(probe)];
        if (!setup.enabled)
            continue;
        int64_t spacing = 1, span = setup.cic_length[0], product = 1;
        for (int stage = 0; stage < 4; ++stage)
            spacing *= setup.cic_decimation[size_t(stage)];
        for (int stage = 1; stage < 4; ++stage) {
            product *= setup.cic_decimation[size_t(stage - 1)];
            span += (setup.cic_length[size_t(stage)] - 1) * product;
        }
        first = std::max<int64_t>(first, (setup.gate_delay + 64) * spacing + 23);
        last = std::min<int64_t>(last, pri + std::min<int64_t>(0, (setup.gate_delay + 1) * spacing - span));
    }
    start = uint32_t(first);
    end = uint32_t(last);
    std::printf("  legal window for %s: s = %u, e = %u, %lld cycles\n", scenario.name.c_str(), start, end,
                static_cast<long long>(last - first));
    return last - first >= 1024;
}

template <class Run>
void start_lane_check(Run &run, PortWatch &watch, uint32_t mode, uint32_t start, uint32_t end) {
    TopBench &bench = run.bench();
    wait_spi_idle(bench);
    write_user_pattern(bench, 3, kResetPattern);
    run.write(kCheckWindow, {start | end << 16});
    run.write(kCheckControl, {0x30 | mode});
    std::printf("%s: lane check in mode %u from pulse %u\n", run.name(), mode, watch.pulse() + 1);
}

// Window at the top level: mode 1 with a legal window, data path compared with the model
template <class Run, class Setup>
void test_lane_window(Run &run, const Setup &setup) {
    check(run.bring_up(), "lane_window: the PLLs lock and every domain leaves reset");
    PortWatch watch(run.bench());
    run.configure();
    uint32_t start = 0, end = 0;
    check(legal_window(run, start, end), "lane_window: the scenario leaves a legal window of 1,024 cycles");
    start_lane_check(run, watch, 1, start, end);
    const uint32_t first_check = watch.pulse() + 1;
    const uint32_t first_valid = 1 + 4 + setup.settling / 32;
    const uint32_t last = setup.full ? first_valid + 1 : first_valid;
    // Start each read as its pass opens, as the compare test does. Started
    // after the fits, the full read of 2.4 ms ran into the next pass.
    for (uint32_t interval = 3; interval <= last; ++interval) {
        run.run_to(run.pass_pulse(interval));
        run.read_results(interval);
    }
    run.run_to(run.pulse() + 1);
    run.progress();

    // every pulse checked, and passed
    uint32_t count[2], fails[2], skips[2];
    for (int side = 0; side < 2; ++side) {
        count[side] = run.read_word(kAdcBase[side] + kCheckCount);
        fails[side] = run.read_word(kAdcBase[side] + kCheckFailCount);
        skips[side] = run.read_word(kAdcBase[side] + kCheckSkipCount);
    }
    const uint32_t pulses = watch.pulse() - first_check;
    std::printf("  %u pulses since the first check: left %u made, %u failed, %u skipped; right %u, %u, %u\n", pulses,
                count[0], fails[0], skips[0], count[1], fails[1], skips[1]);
    check(count[0] >= pulses && count[1] >= pulses && fails[0] == 0 && fails[1] == 0 && skips[0] == 0 &&
              skips[1] == 0,
          "lane_window: every pulse is checked in mode 1 and every check passes");
    bool frames_right = true;
    for (uint32_t pulse = first_check; pulse < watch.pulse(); ++pulse) {
        bool on = false, off = false;
        for (const FrameSeen &frame : watch.frames_in(pulse)) {
            on = on || (frame.word == kCheckOnWord && frame.cycle == int64_t(start) + 4);
            off = off || (frame.word == kCheckOffWord && frame.cycle == int64_t(end) - 336 + 4);
        }
        frames_right = frames_right && on && off;
    }
    check(frames_right, "lane_window: each pulse has its on frame at s and its off frame at e - 336");
    check(watch.serial().error_count() == 0, "lane_window: every frame meets the frame timing");
    run.compare_all();
}

// Mode 2 at the top level: a slip in the middle of an interval, and a check
// skipped by a window change (N2)
template <class Run, class Setup>
void test_lane_mode2(Run &run, const Setup &setup) {
    check(run.bring_up(), "lane_mode2: the PLLs lock and every domain leaves reset");
    PortWatch watch(run.bench());
    TopBench &bench = run.bench();
    run.configure();
    uint32_t start = 0, end = 0;
    legal_window(run, start, end);
    start_lane_check(run, watch, 2, start, end);

    const uint32_t first_valid = 1 + 4 + setup.settling / 32;
    const uint32_t slipped = first_valid, skipped = first_valid + 2;
    const uint32_t slip_pulse = 32 * slipped + 16, checked = 32 * slipped + 31, skip_pulse = 32 * skipped + 31;

    // a flagged pulse keeps the spectra invalid until its notch records have settled
    const uint32_t recovered = (skip_pulse + 96 + setup.settling) / 32 + 1;
    const uint32_t last = setup.full ? recovered : skipped + 3;
    std::printf("lane_mode2: left lane 1 one bit late from pulse %u to the end of pulse %u, check of pulse %u "
                "skipped, spectra %u to %u read\n",
                slip_pulse, checked, skip_pulse, first_valid, last);

    // slip in the middle of the interval, restored after its check
    run.run_to(slip_pulse);
    bench.adc(0).slip_bits(1, 1u << 1);
    watch.run_to(checked, int64_t(end) - 100);
    const uint32_t fault = run.read_word(kAdcBase[0] + kCheckStatus);
    bench.adc(0).slip_bits(-1, 1u << 1);
    std::printf("  left CHECK_STATUS after pulse %u: 0x%05x\n", checked, fault);
    check((fault & 0xFF) == 0x02 && (fault >> 16 & 7) == 2,
          "lane_mode2: the check of the last pulse of the interval fails lane 1");

    // a window that starts before the last gate, written late in pulse 32m + 30
    for (uint32_t interval = first_valid; interval < skipped; ++interval) {
        run.run_to(run.results_pulse(interval));
        run.read_results(interval, true);
    }
    run.run_to(skip_pulse - 1);
    watch.run_to(skip_pulse - 1, kPulseCycles - 700);
    const uint32_t early = 1024;
    run.write(kCheckWindow, {early | end << 16});
    run.write(kSpiCommand, {spi_write(1, 0x1D, 0x00)});
    const PortWatch::Strobe *window = watch.last_strobe(kCheckWindow);
    std::printf("  CHECK_WINDOW with s = %u strobed in pulse %u cycle %lld\n", early, window ? window->pulse : 0,
                static_cast<long long>(window ? window->cycle : -1));
    watch.run_to(skip_pulse, int64_t(end) - 100);
    const uint32_t skip_status = run.read_word(kAdcBase[0] + kCheckStatus);
    run.write(kCheckWindow, {start | end << 16});
    std::printf("  left CHECK_STATUS after pulse %u: 0x%05x\n", skip_pulse, skip_status);
    check((skip_status >> 16 & 7) == 3, "lane_mode2: the check of the last pulse of the next interval is skipped");

    for (uint32_t interval = skipped; interval <= last; ++interval) {
        run.run_to(run.results_pulse(interval));
        run.read_results(interval, true);
    }
    run.run_to(run.pulse() + 1);
    run.progress();

    // status words of the checked and the skipped pulse
    bool checked_right = true, skipped_right = true;
    for (int probe = 0; probe < 8; ++probe) {
        uint16_t status = 0;
        const bool written = run.rtl_status(checked, probe, status);
        const bool lost = written && (status & flowmon::kStatusFrameLoss) && !(status & flowmon::kStatusValid);
        checked_right = checked_right && (probe == 0 ? lost : written && (status & flowmon::kStatusValid));
        uint16_t skip_word = 0;
        skipped_right = skipped_right && run.rtl_status(skip_pulse, probe, skip_word) &&
                        (skip_word & flowmon::kStatusFrameLoss) && !(skip_word & flowmon::kStatusValid);
        std::printf("  probe %d: status 0x%04x in pulse %u, 0x%04x in pulse %u\n", probe, status, checked, skip_word,
                    skip_pulse);
    }
    check(checked_right, "lane_mode2: the failed check's pulse shows frame loss for probe 0 only");

    // the slipped pulses before the check keep their valid bit, as "Limits" allows in mode 2
    int kept = 0;
    for (uint32_t pulse = slip_pulse + 1; pulse < checked; ++pulse) {
        uint16_t status = 0;
        kept += run.rtl_status(pulse, 0, status) && (status & flowmon::kStatusValid);
    }
    std::printf("  probe 0 records of pulses %u to %u with slipped samples and the valid bit: %d\n", slip_pulse + 1,
                checked - 1, kept);
    check(skipped_right, "lane_mode2: the skipped check's pulse shows frame loss for every probe (N2)");

    // spectra and flow of every interval that holds a flagged pulse
    std::map<uint32_t, std::array<uint8_t, 512>> estimator;
    std::map<uint32_t, std::array<uint32_t, 8>> fit, fit_interval;
    std::map<uint32_t, bool> read;
    for (const auto &result : run.reads()) {
        const uint32_t interval = result.expected_interval;
        read[interval] = result.header_before == interval && result.header_after == interval;
        for (int slot = 0; slot < 512; ++slot)
            estimator[interval][size_t(slot)] = uint8_t(result.estimates[0x400 + size_t(slot)] >> 16);
        for (int probe = 0; probe < 8; ++probe) {
            fit_interval[interval][size_t(probe)] = result.fits[size_t(probe)][0];
            fit[interval][size_t(probe)] = result.fits[size_t(probe)][1];
        }
    }
    bool probe0_invalid = true, others_invalid = true, others_valid = true, held = true, after_valid = true;
    for (uint32_t interval = first_valid; interval <= last; ++interval) {
        const bool has_slip = interval >= slipped && interval <= slipped + 4;
        const bool has_skip = interval >= skipped && interval <= skipped + 3;
        for (int slot = 0; slot < 512; ++slot) {
            const int probe = slot / 64;
            const bool valid = read[interval] && (estimator[interval][size_t(slot)] & 1);
            if (probe == 0 && (has_slip || has_skip))
                probe0_invalid = probe0_invalid && read[interval] && !valid;
            else if (has_skip)
                others_invalid = others_invalid && read[interval] && !valid;
            else if (probe != 0 && interval <= skipped + 3)
                others_valid = others_valid && valid;
            else if (interval == recovered)
                after_valid = after_valid && valid;
        }
        for (int probe = 0; probe < 8; ++probe)
            if ((probe == 0 && (has_slip || has_skip)) || has_skip)
                held = held && fit_interval[interval][size_t(probe)] == interval &&
                       (fit[interval][size_t(probe)] & flowmon::kFlagHold);
        std::printf("  spectrum %u: probe 0 %s, probe 1 %s, probe 4 %s\n", interval,
                    estimator[interval][0] & 1 ? "valid" : "invalid", estimator[interval][64] & 1 ? "valid" : "invalid",
                    estimator[interval][256] & 1 ? "valid" : "invalid");
    }
    check(probe0_invalid, "lane_mode2: no spectrum of probe 0 that holds a pulse of the slipped interval or of the "
                          "faulted one after it is valid");
    check(others_invalid, "lane_mode2: no spectrum that holds the interval of the skipped check is valid (N2)");
    check(others_valid, "lane_mode2: the spectra of the other probes before the skip stay valid");
    check(held, "lane_mode2: the flow carries the hold flag in every interval whose spectrum is invalid");
    if (setup.full)
        check(after_valid, "lane_mode2: the spectra after the affected intervals are valid again");
    check(watch.serial().error_count() == 0, "lane_mode2: every frame meets the frame timing");

    // check frames only in the last pulse of each interval, none in the skipped one
    bool frames_right = true;
    unsigned checked_pulses = 0;
    for (uint32_t pulse = 32; pulse < watch.pulse(); ++pulse) {
        bool on = false, off = false, other = false;
        for (const FrameSeen &frame : watch.frames_in(pulse)) {
            if (frame.word == kCheckOnWord && frame.cycle == int64_t(start) + 4)
                on = true;
            else if (frame.word == kCheckOffWord && frame.cycle == int64_t(end) - 336 + 4)
                off = true;
            else if (frame.word == kCheckOnWord || frame.word == kCheckOffWord)
                other = true;
        }
        const bool due = pulse % 32 == 31 && pulse != skip_pulse;
        frames_right = frames_right && on == due && off == due && !other;
        checked_pulses += due;
    }
    std::printf("  check frames in %u pulses from pulse 32 on\n", checked_pulses);
    check(frames_right, "lane_mode2: mode 2 sends its frames at s and e - 336 of the last pulse of each interval only");
    std::printf("  %.2f ms simulated in %.0f s\n", bench.now() * 1e-9, run.wall_seconds());
}

}  // namespace flowtb
