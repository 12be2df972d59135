// Whole-word dropouts across a FIFO restart

#pragma once

#include <climits>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "records.h"
#include "top_bench.h"

namespace flowtb {

struct FillFields {
    uint32_t level = 0, sum = 0, reference = 0;
    FillFields() = default;
    explicit FillFields(uint32_t word) : level(word & 0x1F), sum(word >> 8 & 0x7F), reference(word >> 16 & 0x7F) {}
};

// Receiver state of one ADC through its registers
struct ReceiverState {
    uint32_t slips = 0, status = 0;
    FillFields fill;
    uint32_t phase() const { return status >> 12 & 15; }
    uint32_t cause() const { return status >> 16 & 7; }
};

template <class Run>
ReceiverState read_receiver(Run &run, int side) {
    const uint32_t base = side ? 0x00140 : 0x00100;
    ReceiverState state;
    state.status = run.read_word(base);
    state.slips = run.read_word(base + 0x02);
    state.fill = FillFields(run.read_word(base + 0x06));
    return state;
}

// A bit-clock dropout as it happened at the pins, within 250 ps
struct Dropout {
    uint64_t start_ps = 0, end_ps = 0;
};

// Stop an ADC's bit clock for a number of periods and run until it runs again
template <class Run>
Dropout drop_words(Run &run, int side, int periods) {
    TopBench &bench = run.bench();
    auto &adc = bench.adc(side);
    const int64_t before = adc.dropped_edges();
    adc.drop_clock(periods);
    Dropout dropout;
    while (adc.dropped_edges() < before + 2 * periods) {
        bench.run_until(bench.now() + 250);
        if (!dropout.start_ps && adc.dropped_edges() > before)
            dropout.start_ps = bench.now();
    }
    dropout.end_ps = bench.now();
    return dropout;
}

// One ADC and dropout length, with the second dropout swept over offsets
// from the start of reading that the first dropout's restart makes
struct DropoutSweep {
    int side, periods;
    int first, last, step;
};

// One pair of dropouts and what the receiver made of it
struct DropoutPair {
    uint32_t pulse = 0;
    int offset = 0;
    double after_end = 0, restart = 0, after_start = 0;
    bool reading = false;
    uint32_t cycle = 0;
    uint64_t errors_before = 0;
    ReceiverState before, after;
};

inline std::string shift_text(int shift) {
    if (shift == INT_MIN)
        return "no nearby sample";
    if (shift == 0)
        return "the expected sample";
    const std::string count = std::abs(shift) == 1 ? "1 sample" : std::to_string(std::abs(shift)) + " samples";
    return count + (shift < 0 ? " late" : " early");
}

// Probe words that broke the latency rule in the pulse of the dropouts,
// kept apart from the other checks of a sweep
struct LatencyBreaks {
    uint64_t words = 0;
    int pairs = 0;
};

template <class Run>
void fill_sweep(Run &run, const DropoutSweep &sweep, const FillFields &power_up, LatencyBreaks &breaks) {
    const int side = sweep.side;
    const std::string name = std::string(side ? "right" : "left") + " ADC, " + std::to_string(2 * sweep.periods) +
                             "-bit dropouts";
    const std::string prefix = "fill_restart: " + name + ": ";
    const double period = 15625.0;

    // a lone dropout gives the time to the start of reading and the fill of a clean start
    uint32_t pulse = run.pulse() + 1;
    run.run_to(pulse);
    const ReceiverState lone_before = read_receiver(run, side);
    const Dropout lone = drop_words(run, side, sweep.periods);
    run.run_to(pulse + 1);
    const ReceiverState lone_after = read_receiver(run, side);
    const double restart = (double(run.first_start_after(side, lone.end_ps)) - double(lone.end_ps)) / period;
    const FillFields clean = lone_after.fill;
    std::printf("fill_restart: %s: a lone dropout in pulse %u restarts reading %.1f cycles after its end, "
                "%u slip, cause %u, FILL level %u, sum %u, reference %u\n",
                name.c_str(), pulse, restart, lone_after.slips - lone_before.slips, lone_after.cause(),
                clean.level, clean.sum, clean.reference);
    check(lone_after.slips == lone_before.slips + 1 && lone_after.cause() == 2 &&
              lone_after.phase() == ((lone_before.phase() + 1) & 15) && restart > 0 && restart < 60,
          prefix + "a lone dropout is one slip with cause 2, a step of the sample-phase count and a restart within "
                   "60 cycles");
    check(std::abs(int(clean.sum) - int(power_up.sum)) <= 1 && std::abs(int(clean.reference) - int(clean.sum)) <= 1,
          prefix + "the restart after a lone dropout reads the fill sum of the start after power-up");

    // second dropout swept one cycle at a time across the restart of the first
    std::vector<DropoutPair> pairs;
    const int lead = int(std::lround(restart));
    for (int offset = sweep.first; offset <= sweep.last; offset += sweep.step) {
        DropoutPair pair;
        pair.offset = offset;
        pair.pulse = pulse = run.pulse() + 1;
        run.run_to(pulse);
        pair.before = read_receiver(run, side);
        TopBench &bench = run.bench();
        pair.cycle = run.cycle();
        pair.errors_before = run.word_errors_in(pulse, side).count;
        const Dropout first = drop_words(run, side, sweep.periods);
        bench.run_until(first.end_ps + uint64_t(std::llround((lead + offset) * period)));
        pair.reading = run.start_ps(side) > first.end_ps;
        const Dropout second = drop_words(run, side, sweep.periods);
        run.run_to(pulse + 1);
        pair.after = read_receiver(run, side);
        const uint64_t started = run.first_start_after(side, first.end_ps);
        pair.after_end = (double(second.start_ps) - double(first.end_ps)) / period;
        pair.restart = (double(started) - double(first.end_ps)) / period;
        pair.after_start = (double(second.start_ps) - double(started)) / period;
        std::printf("  pulse %u, cycle %u, offset %+d: second dropout %.1f cycles after the first and %+.1f from the start of "
                    "reading at %.1f: %u slips, phase %u to %u, cause %u, FILL level %u, sum %u, reference %u\n",
                    pulse, pair.cycle, offset, pair.after_end, pair.after_start, pair.restart,
                    pair.after.slips - pair.before.slips, pair.before.phase(), pair.after.phase(), pair.after.cause(),
                    pair.after.fill.level, pair.after.fill.sum, pair.after.fill.reference);
        std::fflush(stdout);
        pairs.push_back(pair);
    }

    // the pulse of each pair and the one after it, once the model has them
    run.run_to(run.pulse() + 3);
    run.progress();
    int reading = 0;
    bool counted = true, stepped = true, fill_right = true, words_after = true;
    bool flagged = true, recovered = true;
    for (const DropoutPair &pair : pairs) {
        const uint32_t slips = pair.after.slips - pair.before.slips;
        const uint32_t steps = (pair.after.phase() - pair.before.phase()) & 15;
        stepped = stepped && (slips == 1 || slips == 2) && steps == slips;
        if (pair.reading) {
            ++reading;
            counted = counted && slips == 2 && pair.after.cause() == 2;
        }
        fill_right = fill_right && std::abs(int(pair.after.fill.sum) - int(clean.sum)) <= 1 &&
                     std::abs(int(pair.after.fill.reference) - int(pair.after.fill.sum)) <= 1;
        const auto wrong = run.word_errors_in(pair.pulse, side), wrong_after = run.word_errors_in(pair.pulse + 1, side);
        const uint64_t wrong_in = wrong.count - pair.errors_before;
        breaks.words += wrong_in;
        breaks.pairs += wrong_in > 0;
        words_after = words_after && wrong_after.count == 0;
        bool marked = true, clean_next = true;
        uint16_t status = 0, next_status = 0;
        int next = 1;
        for (int probe = 4 * side; probe < 4 * side + 4; ++probe) {
            const int same = run.gates_against_model(pair.pulse, probe, status);
            marked = marked && same >= 0 && !(status & flowmon::kStatusValid) && (status & flowmon::kStatusSlip);
            next = run.gates_against_model(pair.pulse + 1, probe, next_status);
            clean_next = clean_next && next == 1 && (next_status & flowmon::kStatusValid);
        }
        if (wrong_in || wrong_after.count || !marked || !clean_next)
            std::printf("    offset %+d: %llu probe words wrong from cycle %u of pulse %u up to cycle %u (most %s), "
                        "%llu in pulse %u, status 0x%04x%s, then 0x%04x %s\n",
                        pair.offset, static_cast<unsigned long long>(wrong_in), pair.cycle, pair.pulse,
                        wrong.last_cycle, shift_text(wrong.usual_shift()).c_str(),
                        static_cast<unsigned long long>(wrong_after.count), pair.pulse + 1, status,
                        marked ? "" : " not flagged", next_status,
                        clean_next ? "valid and equal to the model" : "not both valid and equal to the model");
        flagged = flagged && marked;
        recovered = recovered && clean_next;
    }
    std::printf("fill_restart: %s: %d of %zu second dropouts begin after the FIFO reads again\n", name.c_str(),
                reading, pairs.size());
    check(counted && reading > 0, prefix + "a second dropout after the FIFO reads again is a second slip with cause 2");
    check(stepped, prefix + "every pair leaves one or two slips, each with a step of the sample-phase count");
    check(fill_right, prefix + "FILL reads the sum of a clean start, with the reference on it, after every pair");
    check(words_after, prefix + "in the pulse after the dropouts, every unflagged probe word carries the driven "
                                "sample at the documented latency");
    check(flagged, prefix + "the pulse of the dropouts carries the slip flag and no valid bit on every probe of "
                            "the ADC");
    check(recovered, prefix + "the pulse after the dropouts is valid on every probe of the ADC and its gate records "
                              "equal the model");
}

// Two whole-word dropouts of one bit clock, the second swept across the
// FIFO restart that the first starts
template <class Run, class Setup>
void test_fill_restart(Run &run, const Setup &setup) {
    check(run.bring_up(), "fill_restart: the PLLs lock and every domain leaves reset");
    run.configure();
    run.run_to(34);
    const ReceiverState left = read_receiver(run, 0), right = read_receiver(run, 1);
    std::printf("fill_restart: after power-up, left FILL level %u, sum %u, reference %u, right level %u, sum %u, "
                "reference %u\n",
                left.fill.level, left.fill.sum, left.fill.reference, right.fill.level, right.fill.sum,
                right.fill.reference);
    check((left.status & 0x705) == 0x305 && (right.status & 0x705) == 0x305 && left.slips == 0 && right.slips == 0,
          "fill_restart: both ADCs are aligned and reading at target offset 3 with no slip");

    std::vector<DropoutSweep> sweeps;
    if (setup.full) {
        for (int side = 0; side < 2; ++side)
            for (int periods : {7, 14})
                sweeps.push_back({side, periods, -14, 24, 1});
    } else {
        sweeps.push_back({0, 7, -10, 20, 1});
        sweeps.push_back({1, 14, -10, 20, 3});
    }
    LatencyBreaks breaks;
    for (const DropoutSweep &sweep : sweeps)
        fill_sweep(run, sweep, sweep.side ? right.fill : left.fill, breaks);
    std::printf("fill_restart: %llu probe words off the latency rule in the pulses of %d pairs\n",
                static_cast<unsigned long long>(breaks.words), breaks.pairs);
    check(breaks.words == 0, "fill_restart: in the pulse of the dropouts, every unflagged probe word carries the driven "
                             "sample at the documented latency");

    check(run.word_errors(0) + run.word_errors(1) == 0 && run.words_checked(0) > 0 && run.words_checked(1) > 0,
          "fill_restart: every unflagged probe word of both ADCs carries the driven sample at the documented latency");
    run.compare_all();
    auto classes = run.classify_pulses();
    std::printf("  gate records by probe and pulse: %u equal to the model, %u flagged, %u shifted after a "
                "sample-phase change, %u shifted silently\n",
                classes.equal, classes.flagged, classes.phase_moved, classes.silent);
    check(classes.silent == 0 && classes.equal > 0,
          "fill_restart: no pulse is shifted without a flag or a change of the sample-phase count");
}

}  // namespace flowtb
