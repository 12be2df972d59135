// ADC gearbox, aligner and fill check tests from the specification

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "adc_gearbox.h"
#include "spec_cases.h"

using namespace flowmon;

namespace {

uint16_t sample_of(int index, int channel) {
    if (channel == 0) return uint16_t(index & 0x3FFF);
    return uint16_t((index * (channel + 3) * 7919 + channel * 1000) & 0x3FFF);
}

// Build the serial lanes, MSB first
struct Lanes {
    std::array<std::vector<uint8_t>, kAdcLanes> bits;

    explicit Lanes(int samples) {
        for (int index = 0; index < samples; ++index) {
            for (int channel = 0; channel < kAdcChannels; ++channel) {
                uint16_t value = sample_of(index, channel);
                for (int bit = 6; bit >= 0; --bit) {
                    bits[2 * channel].push_back((value >> (7 + bit)) & 1);
                    bits[2 * channel + 1].push_back((value >> bit) & 1);
                }
            }
            for (int bit = 6; bit >= 0; --bit) bits[kAdcFrameLane].push_back((kAdcFramePattern >> bit) & 1);
        }
    }

    // drop or repeat bits on every lane
    void drop(size_t at, size_t count) {
        for (auto &lane : bits) lane.erase(lane.begin() + long(at), lane.begin() + long(at + count));
    }
    void repeat(size_t at) {
        for (auto &lane : bits) lane.insert(lane.begin() + long(at), lane[at]);
    }

    AdcCapture capture(size_t position) const {
        AdcCapture capture;
        for (int lane = 0; lane < kAdcLanes; ++lane)
            for (int bit = 0; bit < 4; ++bit)
                capture.nibble[lane] |= uint8_t(bits[lane][position + bit] << (3 - bit));
        return capture;
    }
};

struct Outcome {
    std::vector<AdcSlot> slots;
    std::vector<bool> markers;
    std::vector<int> slot_cycles;
    int slip_events = 0;
    int first_slot_cycle = -1;
    int depth_low = 99, depth_high = -99;
};

// Drive the aligner
struct Run {
    AdcAligner aligner;
    Outcome outcome;
    int cycle = 0;
    int settled_cycle = 0;

    void go(const Lanes &lanes, size_t &position, int cycles, int target, int retrain_cycle = -1,
            int reset_cycles = 0) {
        for (int step = 0; step < cycles; ++step, ++cycle, position += 4) {
            bool reset = step < reset_cycles;
            AdcAlignerOutput out =
                aligner.clock(lanes.capture(position), target, step == retrain_cycle, reset);
            if (out.slip) ++outcome.slip_events;
            if (out.slot_valid) {
                if (outcome.first_slot_cycle < 0) outcome.first_slot_cycle = cycle;
                outcome.slots.push_back(out.slot);
                outcome.markers.push_back(out.marker);
                outcome.slot_cycles.push_back(cycle);
            }
            if (aligner.locked() && !reset && cycle >= settled_cycle) {
                outcome.depth_low = std::min(outcome.depth_low, aligner.depth());
                outcome.depth_high = std::max(outcome.depth_high, aligner.depth());
            }
        }
    }
};

// Count breaks in the sample sequence
struct Sequence {
    int breaks = 0;
    int inconsistent = 0;
    int frame_errors = 0;
    std::vector<int> break_steps;
};

Sequence sequence_of(const std::vector<AdcSlot> &slots, size_t from, size_t to) {
    Sequence result;
    for (size_t index = from; index < to && index < slots.size(); ++index) {
        const AdcSlot &slot = slots[index];
        int sample = slot.sample[0];
        for (int channel = 1; channel < kAdcChannels; ++channel)
            if (slot.sample[channel] != sample_of(sample, channel)) ++result.inconsistent;
        if (slot.frame_error) ++result.frame_errors;
        if (index > from) {
            int step = (sample - slots[index - 1].sample[0]) & 0x3FFF;
            if (step != 1) {
                ++result.breaks;
                result.break_steps.push_back(step);
            }
        }
    }
    return result;
}

void slot_formats() {
    AdcSlot slot;
    slot.frame_error = true;
    slot.sample = {0x0001, 0x3FFF, 0x2000, 0x1555};
    uint64_t word = slot.packed();
    CHECK(word == ((uint64_t(1) << 56) | (uint64_t(0x1555) << 42) | (uint64_t(0x2000) << 28) |
                   (uint64_t(0x3FFF) << 14) | 1));
    AdcSlot back = AdcSlot::unpack(word);
    CHECK(back.frame_error);
    CHECK_EQ(back.sample[2], 0x2000);
    CHECK_EQ(slot.probe_word(1, false), 0x7FFF);
    CHECK_EQ(slot.probe_word(0, true), 0xC001);
    slot.frame_error = false;
    CHECK_EQ(slot.probe_word(3, false), 0x1555);
}

void rebase_shifts() {
    for (int candidate = 0; candidate < 8; ++candidate) {
        for (int target = 0; target < 8; ++target) {
            int shift = ((candidate - target) % 7 + 7) % 7;
            if (shift > 3) shift -= 7;
            CHECK_EQ(AdcAligner::rebase_shift(candidate, target), shift);
        }
    }
    CHECK_EQ(AdcAligner::rebase_shift(7, 0), 0);
    CHECK_EQ(AdcAligner::rebase_shift(4, 0), -3);
    CHECK_EQ(AdcAligner::rebase_shift(0, 4), 3);
}

// Train from every word phase
void training_every_phase() {
    for (int target : {3, 0, 7}) {
        for (int phase = 0; phase < 7; ++phase) {
            Lanes lanes(3000);
            size_t position = size_t(phase);
            Run run;
            run.settled_cycle = 200;
            run.go(lanes, position, 2, target, -1, 2);
            run.go(lanes, position, 1400, target);
            const Outcome &outcome = run.outcome;

            CHECK(run.aligner.locked());
            CHECK(run.aligner.aligned_once());
            CHECK_EQ(run.aligner.training_count(), 1);
            CHECK_EQ(run.aligner.frame_loss_count(), 0);
            CHECK_EQ(run.aligner.active_target(), target);
            CHECK_EQ(outcome.slip_events, 0);
            CHECK(outcome.first_slot_cycle > 0 && outcome.first_slot_cycle < 60);

            Sequence sequence = sequence_of(outcome.slots, 0, outcome.slots.size());
            CHECK_EQ(sequence.breaks, 0);
            CHECK_EQ(sequence.inconsistent, 0);
            CHECK_EQ(sequence.frame_errors, 0);

            // check rate and markers
            size_t count = outcome.slots.size();
            CHECK(count > 700);
            int span = outcome.slot_cycles[count - 1] - outcome.slot_cycles[count - 401];
            CHECK_EQ(span, 700);
            int markers = 0;
            for (size_t index = count - 400; index < count; ++index) markers += outcome.markers[index];
            CHECK_EQ(markers, 100);
            for (size_t index = 4; index < count; ++index)
                if (outcome.markers[index]) CHECK(outcome.markers[index - 4]);

            // mark windows ending on a capture edge
            int wrong_markers = 0;
            for (size_t index = 0; index < count; ++index) {
                int sample = outcome.slots[index].sample[0];
                bool edge = (7 * sample + 13 - target - phase) % 4 == 3;
                if (edge != outcome.markers[index]) ++wrong_markers;
            }
            CHECK_EQ(wrong_markers, 0);
            CHECK_EQ(outcome.depth_low, 11);
            CHECK_EQ(outcome.depth_high, 17);
        }
    }
}

// Step every lane by one bit
void one_bit_step() {
    for (int direction : {+1, -1}) {
        Lanes lanes(4000);
        if (direction > 0)
            lanes.repeat(7 * 1000 + 3);
        else
            lanes.drop(7 * 1000 + 3, 1);
        size_t position = 2;
        Run run;
        run.go(lanes, position, 2, 3, -1, 2);
        run.go(lanes, position, 3000, 3);
        const Outcome &outcome = run.outcome;

        CHECK_EQ(run.aligner.frame_loss_count(), 1);
        CHECK_EQ(run.aligner.training_count(), 2);
        CHECK_EQ(outcome.slip_events, 1);
        CHECK(run.aligner.locked());

        // check the samples after retraining
        size_t count = outcome.slots.size();
        Sequence tail = sequence_of(outcome.slots, count - 400, count);
        CHECK_EQ(tail.breaks, 0);
        CHECK_EQ(tail.frame_errors, 0);
        CHECK_EQ(tail.inconsistent, 0);
        Sequence whole = sequence_of(outcome.slots, 0, count);
        CHECK(whole.frame_errors >= 4);

        // retrain within about 16 slots
        CHECK(whole.frame_errors <= 16);
    }
}

// Drop whole words on every lane
void word_dropout() {
    for (int words : {1, 4}) {
        Lanes lanes(4000);
        lanes.drop(7 * 1500 + 5, size_t(7 * words));
        size_t position = 4;
        Run run;
        run.go(lanes, position, 2, 3, -1, 2);
        run.go(lanes, position, 3000, 3);
        const Outcome &outcome = run.outcome;
        CHECK_EQ(run.aligner.frame_loss_count(), 0);
        CHECK_EQ(run.aligner.training_count(), 1);
        CHECK_EQ(outcome.slip_events, 0);

        Sequence sequence = sequence_of(outcome.slots, 0, outcome.slots.size());
        CHECK_EQ(sequence.breaks, 1);
        CHECK(sequence.break_steps.size() == 1 && sequence.break_steps[0] == 1 + words);
        CHECK_EQ(sequence.frame_errors, 0);
    }
}

// Retrain in place without a slip
void retrain_in_place() {
    Lanes lanes(4000);
    size_t position = 5;
    Run run;
    run.go(lanes, position, 2, 3, -1, 2);
    run.go(lanes, position, 500, 3);
    run.go(lanes, position, 500, 3, 10);
    CHECK_EQ(run.aligner.training_count(), 2);
    CHECK_EQ(run.aligner.frame_loss_count(), 0);
    CHECK_EQ(run.outcome.slip_events, 0);
    Sequence sequence = sequence_of(run.outcome.slots, 0, run.outcome.slots.size());
    CHECK_EQ(sequence.breaks, 0);
}

// Corrupt the frame lane alone
void frame_lane_errors() {
    Lanes lanes(4000);
    for (size_t bit = 7 * 1200; bit < 7 * 1210; ++bit) lanes.bits[kAdcFrameLane][bit] ^= 1;
    size_t position = 1;
    Run run;
    run.go(lanes, position, 2, 3, -1, 2);
    run.go(lanes, position, 3000, 3);
    CHECK_EQ(run.aligner.frame_loss_count(), 1);
    CHECK_EQ(run.aligner.training_count(), 2);
    CHECK_EQ(run.outcome.slip_events, 0);
    Sequence sequence = sequence_of(run.outcome.slots, 0, run.outcome.slots.size());
    CHECK_EQ(sequence.breaks, 0);
    CHECK(sequence.frame_errors >= 4);
}

// Change the target offset
void target_change() {
    for (int from : {3, 0, 7}) {
        int to = from == 3 ? 5 : 7 - from;
        Lanes lanes(4000);
        size_t position = 3;
        Run run;
        run.go(lanes, position, 2, from, -1, 2);
        run.go(lanes, position, 600, from);
        run.go(lanes, position, 1200, to);
        CHECK_EQ(run.aligner.active_target(), to);
        CHECK_EQ(run.aligner.training_count(), 2);
        CHECK_EQ(run.aligner.frame_loss_count(), 0);
        CHECK_EQ(run.outcome.slip_events, 1);
        size_t count = run.outcome.slots.size();
        Sequence tail = sequence_of(run.outcome.slots, count - 600, count);
        CHECK_EQ(tail.breaks, 0);
        CHECK_EQ(tail.frame_errors, 0);
    }
}

// Reset the ADC domain
void adc_reset() {
    Lanes lanes(4000);
    size_t position = 6;
    Run run;
    run.go(lanes, position, 2, 3, -1, 2);
    run.go(lanes, position, 500, 3);
    position += 3;  // the lanes come back at another phase
    run.outcome = Outcome();
    run.go(lanes, position, 3, 3, -1, 3);
    CHECK(!run.aligner.locked());
    CHECK(!run.aligner.aligned_once());
    CHECK_EQ(run.aligner.depth(), 0);
    run.go(lanes, position, 800, 3);
    CHECK(run.aligner.locked());
    CHECK_EQ(run.outcome.slip_events, 0);
    Sequence sequence = sequence_of(run.outcome.slots, 0, run.outcome.slots.size());
    CHECK_EQ(sequence.breaks, 0);
    CHECK_EQ(sequence.frame_errors, 0);
}

// Read side of the sample FIFO. The write pointer as the read side sees it
// moves by a 7:4 pattern of four increments that sum to 4. The start falls in
// the first cycle whose level is 10 or more, and the read pointer moves at the
// end of every cycle after it, so the reads of the four phases take 1, 2, 3
// and 4 slots off the levels of one pattern later. The check sees each level
// registered, one cycle late.
struct FillStream {
    std::array<int, 4> increments{1, 1, 1, 1};
    int phase = 0;
    int written = 0;
    int lost = 0;               // slots still to be lost
    int reading_cycle = -1;     // 0 in the start cycle
    std::array<int, 4> bias{};  // marginal edge, added to the level of each phase
    std::vector<int> levels;    // level of every cycle, before registering
    int start_index = -1;
    int registered = 0;

    // One cycle: the registered level it shows, and whether it is the start
    int next(bool &starts) {
        if (reading_cycle >= 0) ++reading_cycle;
        int step = increments[size_t(phase)];
        while (step > 0 && lost > 0) {
            --step;
            --lost;
        }
        written += step;
        const int level = written - std::max(reading_cycle - 1, 0) + bias[size_t(phase)];
        phase = (phase + 1) % 4;
        starts = reading_cycle < 0 && level >= 10;
        if (starts) {
            reading_cycle = 0;
            start_index = int(levels.size());
        }
        levels.push_back(level);
        const int shown = registered;
        registered = level;
        return shown;
    }

    // sum of the four levels up to and including the start cycle
    int start_sum() const {
        int sum = 0;
        for (int index = start_index - 3; index <= start_index; ++index) sum += levels[size_t(index)];
        return sum;
    }
};

// Run the check on a stream for some cycles, counting the slips; the cycles
// before reading go to fill() and the start cycle to start() and clock()
struct FillRun {
    AdcFillCheck check;
    FillStream stream;
    int slips = 0;
    int first_slip = -1;  // reading cycle of the first slip

    void go(int cycles) {
        for (int step = 0; step < cycles; ++step) {
            bool starts = false;
            const int level = stream.next(starts);
            if (starts) check.start();
            if (stream.reading_cycle < 0) {
                check.fill(level);
            } else if (check.clock(level)) {
                if (first_slip < 0) first_slip = stream.reading_cycle;
                ++slips;
            }
        }
    }

    // run until the start cycle has been clocked
    void to_start() {
        for (int guard = 0; guard < 100 && stream.reading_cycle < 0; ++guard) go(1);
    }
};

const std::array<std::array<int, 4>, 4> kWritePatterns = {{{1, 1, 1, 1}, {2, 0, 1, 1}, {1, 2, 0, 1}, {0, 1, 2, 1}}};

// The reference is the sum of the four levels up to and including the start
// cycle plus 10 and equals the sum while reading. The check arms in the sixth
// cycle counted from the start cycle, as the earlier reference was taken in
// the sixteenth.
void fill_reference() {
    for (const auto &pattern : kWritePatterns) {
        for (int phase = 0; phase < 4; ++phase) {
            FillRun run;
            run.stream.increments = pattern;
            run.stream.phase = phase;
            run.to_start();
            CHECK(!run.check.armed());
            run.go(4);
            CHECK(!run.check.armed());
            run.go(1);
            CHECK(run.check.armed());
            CHECK_EQ(run.check.reference(), run.stream.start_sum() + 10);
            run.go(400);
            CHECK_EQ(run.check.sum(), run.check.reference());
            CHECK_EQ(run.slips, 0);
        }
    }

    // a marginal write edge moves one or two phases by one
    FillRun run;
    run.stream.increments = kWritePatterns[1];
    run.to_start();
    run.go(40);
    const int reference = run.check.reference();
    run.stream.bias = {1, 0, 0, 0};
    run.go(400);
    CHECK_EQ(run.slips, 0);
    run.stream.bias = {1, 0, 1, 0};
    run.go(400);
    CHECK_EQ(run.slips, 0);
    CHECK_EQ(run.check.reference(), reference);

    // a lost slot moves every phase
    run.stream.bias = {};
    run.stream.lost = 1;
    run.go(12);
    CHECK(run.slips > 0);
}

// Slots lost at every cycle from the start to past the arming are slips,
// found from the arming on
void fill_loss_after_start() {
    FillRun clean;
    clean.stream.increments = kWritePatterns[2];
    clean.to_start();
    clean.go(30);
    CHECK_EQ(clean.slips, 0);

    for (int lost : {1, 2, 4}) {
        for (int at = 0; at <= 10; ++at) {
            FillRun run;
            run.stream.increments = kWritePatterns[2];
            run.to_start();
            run.go(at);
            run.stream.lost = lost;
            run.go(20);
            CHECK(run.slips > 0);
            CHECK(run.first_slip >= 5 && run.first_slip <= std::max(at, 5) + 8);
        }
    }
}

// Take clock() as the whole read-side slip decision, since the slip rule lists
// the level rule beside the sum rule. Before the check arms, only the level
// rule can act.
void fill_levels() {
    for (int level : {0, 1, 13, 14, 15}) {
        FillRun run;
        run.to_start();
        run.go(1);
        bool slip = run.check.clock(level) || run.check.clock(level);
        CHECK(!run.check.armed());
        CHECK_EQ(slip, level == 0 || level >= 14);
    }
}

// The reference follows slow drift by one at the end of each window of 4,096
// cycles whose sums were all above or all below it
void fill_tracking() {
    FillRun run;
    run.stream.increments = kWritePatterns[3];
    run.to_start();
    run.go(40);
    const int reference = run.check.reference();
    CHECK_EQ(run.check.sum(), reference);

    // drift two phases up and track
    run.stream.bias = {1, 0, 1, 0};
    run.go(3 * 4096 + 100);
    CHECK_EQ(run.slips, 0);
    CHECK_EQ(run.check.reference(), reference + 2);

    // step against the new reference
    run.stream.bias = {1, 1, 1, 1};
    run.go(300);
    CHECK_EQ(run.slips, 0);
    run.stream.bias = {2, 1, 2, 1};
    run.go(20);
    CHECK(run.slips > 0);

    // and down, below the start's reference
    FillRun low;
    low.stream.increments = kWritePatterns[3];
    low.to_start();
    low.go(40);
    low.stream.bias = {-1, 0, 0, -1};
    low.go(3 * 4096 + 100);
    CHECK_EQ(low.slips, 0);
    CHECK_EQ(low.check.reference(), reference - 2);
}

// Lose the frame on the fourth bad slot, not the third
void bad_slot_count() {
    for (int bad : {3, 4}) {
        Lanes lanes(3000);
        for (int word = 0; word < bad; ++word) lanes.bits[kAdcFrameLane][7 * (600 + word)] ^= 1;
        size_t position = 2;
        Run run;
        run.go(lanes, position, 2, 3, -1, 2);
        run.go(lanes, position, 2000, 3);
        CHECK_EQ(run.aligner.frame_loss_count(), bad == 4 ? 1 : 0);
        CHECK_EQ(run.aligner.training_count(), bad == 4 ? 2 : 1);
        Sequence sequence = sequence_of(run.outcome.slots, 0, run.outcome.slots.size());
        CHECK_EQ(sequence.breaks, 0);
        CHECK_EQ(sequence.frame_errors, bad + 1);
    }
}

}  // namespace

int main(int argc, char **argv) {
    return spec::run("spec_adc_gearbox",
                     {
                         {"slot_formats", slot_formats},
                         {"rebase_shifts", rebase_shifts},
                         {"training_every_phase", training_every_phase},
                         {"one_bit_step", one_bit_step},
                         {"word_dropout", word_dropout},
                         {"retrain_in_place", retrain_in_place},
                         {"frame_lane_errors", frame_lane_errors},
                         {"bad_slot_count", bad_slot_count},
                         {"target_change", target_change},
                         {"adc_reset", adc_reset},
                         {"fill_reference", fill_reference},
                         {"fill_loss_after_start", fill_loss_after_start},
                         {"fill_levels", fill_levels},
                         {"fill_tracking", fill_tracking},
                     },
                     argc, argv);
}
