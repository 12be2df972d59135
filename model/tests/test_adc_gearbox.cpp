// ADC gearbox model tests

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "adc_gearbox.h"
#include "check.h"

using namespace flowmon;

namespace {

uint16_t channel_sample(int channel, long index) {
    switch (channel) {
    case 0: return uint16_t(index & 0x3fff);
    case 1: return uint16_t((index * 37 + 5) & 0x3fff);
    case 2: return uint16_t(~index & 0x3fff);
    default: return uint16_t((index * 1013 + 77) & 0x3fff);
    }
}

// Serial bit stream of one ADC as the receiver captures it. Bit b of the
// stream is bit b mod 7 of sample b / 7. frame_bad replaces the frame lane
// with zeros over a range of bits.
struct Stream {
    long position = 0;  // next bit to capture
    long frame_bad_from = -1;
    long frame_bad_to = -1;

    int bit(int lane, long b) const {
        const long index = b / 7;
        const int j = int(b % 7);
        if (lane == kAdcFrameLane) {
            if (b >= frame_bad_from && b < frame_bad_to)
                return 0;
            return j < 4 ? 1 : 0;
        }
        const uint16_t sample = channel_sample(lane / 2, index);
        const int bit_number = (lane % 2 == 0) ? 13 - j : 6 - j;
        return (sample >> bit_number) & 1;
    }

    AdcCapture next() {
        AdcCapture capture;
        for (int l = 0; l < kAdcLanes; ++l) {
            uint8_t nibble = 0;
            for (int i = 0; i < 4; ++i)
                nibble = uint8_t((nibble << 1) | bit(l, position + i));
            capture.nibble[l] = nibble;
        }
        position += 4;
        return capture;
    }
};

struct Written {
    AdcSlot slot;
    long index;  // sample index of channel 0, -1 when the slot is not consistent
    bool marker;
};

struct Run {
    AdcAligner aligner;
    Stream stream;
    std::vector<Written> written;
    std::vector<size_t> slips;  // written count at each slip
    int target = kAdcTargetAfterReset;

    void cycles(int count, bool retrain = false) {
        for (int i = 0; i < count; ++i) {
            const AdcAlignerOutput out = aligner.clock(stream.next(), target, retrain && i == 0, false);
            if (out.slip)
                slips.push_back(written.size());
            if (out.slot_valid)
                written.push_back({out.slot, decode(out.slot), out.marker});
        }
    }

    static long decode(const AdcSlot &slot) {
        const long low = slot.sample[0];
        for (long index = low; index < (1 << 20); index += 1 << 14) {
            bool ok = true;
            for (int c = 0; c < kAdcChannels; ++c)
                ok = ok && slot.sample[c] == channel_sample(c, index);
            if (ok)
                return index;
        }
        return -1;
    }

    // Every clean slot follows the previous clean slot by its distance in
    // slots, unless a slip lies between them. Returns the number of silent
    // jumps.
    int silent_jumps(size_t from, size_t to = SIZE_MAX) const {
        int jumps = 0;
        long last_index = -1;
        size_t last_position = 0;
        for (size_t i = from; i < written.size() && i < to; ++i) {
            if (written[i].slot.frame_error)
                continue;
            if (written[i].index < 0) {
                ++jumps;
                continue;
            }
            if (last_index >= 0) {
                bool slipped = false;
                for (size_t s : slips)
                    slipped = slipped || (s > last_position && s <= i);
                if (!slipped && written[i].index != last_index + long(i - last_position))
                    ++jumps;
            }
            last_index = written[i].index;
            last_position = i;
        }
        return jumps;
    }

    int flagged_after(size_t from) const {
        int count = 0;
        for (size_t i = from; i < written.size(); ++i)
            count += written[i].slot.frame_error;
        return count;
    }
};

void test_training_from_every_phase() {
    std::printf("training from every bit phase\n");
    for (int phase = 0; phase < 28; ++phase) {
        Run run;
        run.stream.position = phase;
        run.cycles(200);
        CHECK(run.aligner.locked());
        CHECK(run.aligner.aligned_once());
        CHECK_EQ(int(run.aligner.training_count()), 1);
        CHECK(!run.written.empty());
        CHECK(run.slips.empty());
        CHECK_EQ(run.flagged_after(0), 0);
        CHECK_EQ(run.silent_jumps(0), 0);
        // four slots in every seven cycles
        CHECK(run.written.size() >= 100 && run.written.size() <= 114);
    }
}

void test_word_order() {
    std::printf("sample words in order\n");
    Run run;
    run.stream.position = 5;
    run.cycles(700);
    long expected = run.written.front().index;
    for (const Written &w : run.written) {
        CHECK_EQ(w.index, expected);
        CHECK(!w.slot.frame_error);
        ++expected;
    }
    CHECK_EQ(run.written.back().slot.probe_word(2, false), channel_sample(2, expected - 1));

    // one marked slot in every four
    for (size_t i = 4; i < run.written.size(); ++i)
        CHECK_EQ(run.written[i].marker, run.written[i - 4].marker);
    int markers = 0;
    for (size_t i = 0; i < 4; ++i)
        markers += run.written[i].marker;
    CHECK_EQ(markers, 1);
    CHECK_EQ(AdcSlot::unpack(run.written.back().slot.packed()).sample[3], run.written.back().slot.sample[3]);
}

// One bit later or earlier from a given target offset
void test_one_bit_step(int target, int step) {
    std::printf("one-bit step %+d from target %d\n", step, target);
    Run run;
    run.target = target;
    run.stream.position = 11;
    run.cycles(200);
    const size_t before = run.written.size();
    const int trainings = run.aligner.training_count();
    CHECK(run.aligner.locked());
    CHECK(run.slips.empty());

    // a later arrival repeats one bit, an earlier one skips one
    run.stream.position -= step;
    run.cycles(200);
    CHECK(run.aligner.locked());
    CHECK_EQ(int(run.aligner.training_count()), trainings + 1);
    CHECK_EQ(int(run.slips.size()), 1);
    CHECK(run.flagged_after(before) > 0);
    CHECK_EQ(run.silent_jumps(0), 0);
}

void test_four_bit_dropout() {
    std::printf("four bits lost at target 3\n");
    Run run;
    run.stream.position = 2;
    run.cycles(200);
    const size_t before = run.written.size();

    // two bit-clock cycles missing: four bits and one clk_adc cycle
    run.stream.position += 4;
    run.cycles(200);
    CHECK_EQ(int(run.slips.size()), 1);
    CHECK(run.flagged_after(before) > 0);
    CHECK_EQ(run.silent_jumps(0), 0);
    CHECK_EQ(run.aligner.active_target(), 3);
}

void test_28_bit_dropout() {
    std::printf("28 bits lost\n");
    Run run;
    run.stream.position = 9;
    run.cycles(200);
    const size_t before = run.written.size();
    run.stream.position += 28;
    run.cycles(200);
    // The aligner cannot see it, so the fill check must. Only the slot cut
    // across the gap is damaged.
    CHECK(run.slips.empty());
    CHECK_EQ(run.flagged_after(before), 0);
    CHECK_EQ(run.silent_jumps(0, before), 0);
    CHECK_EQ(run.silent_jumps(before + 5), 0);
    CHECK(run.silent_jumps(0) >= 1);
}

void test_frame_lane_errors() {
    std::printf("frame lane errors without a shift\n");
    Run run;
    run.stream.position = 3;
    run.cycles(200);
    const size_t before = run.written.size();
    run.stream.frame_bad_from = run.stream.position + 40;
    run.stream.frame_bad_to = run.stream.position + 40 + 7 * 6;
    run.cycles(200);
    CHECK_EQ(int(run.aligner.frame_loss_count()), 1);
    CHECK_EQ(int(run.aligner.training_count()), 2);
    CHECK(run.slips.empty());
    CHECK(run.flagged_after(before) >= 6);
    CHECK_EQ(run.silent_jumps(0), 0);
}

void test_retrain_request() {
    std::printf("retrain request\n");
    Run run;
    run.stream.position = 17;
    run.cycles(200);
    run.cycles(100, true);
    CHECK_EQ(int(run.aligner.training_count()), 2);
    CHECK_EQ(int(run.aligner.frame_loss_count()), 0);
    CHECK(run.slips.empty());
    CHECK_EQ(run.silent_jumps(0), 0);

    // a new target moves the window, which is a slip
    run.target = 5;
    run.cycles(100);
    CHECK_EQ(run.aligner.active_target(), 5);
    CHECK_EQ(int(run.slips.size()), 1);
    CHECK_EQ(run.silent_jumps(0), 0);

    // offsets 0 and 7 both match the frame, so the window stays but the word
    // moves by a whole sample, which must be a slip too
    run.target = 0;
    run.cycles(100);
    CHECK_EQ(int(run.slips.size()), 2);
    run.target = 7;
    run.cycles(100);
    CHECK_EQ(run.aligner.active_target(), 7);
    CHECK_EQ(run.aligner.accepted_offset(), 0);
    CHECK_EQ(int(run.slips.size()), 3);
    run.target = 0;
    run.cycles(100);
    CHECK_EQ(int(run.slips.size()), 4);
}

void test_reset() {
    std::printf("reset of the ADC domain\n");
    Run run;
    run.cycles(200);
    AdcAlignerOutput out = run.aligner.clock(run.stream.next(), 3, false, true);
    CHECK(!out.slot_valid);
    CHECK(!run.aligner.locked());
    CHECK(!run.aligner.aligned_once());
    CHECK_EQ(int(run.aligner.training_count()), 0);
    run.cycles(200);
    CHECK(run.aligner.locked());
}

void test_rebase_shift() {
    std::printf("rebase shift range\n");
    for (int candidate = 0; candidate < 8; ++candidate)
        for (int target = 0; target < 8; ++target) {
            const int shift = AdcAligner::rebase_shift(candidate, target);
            CHECK(shift >= -3 && shift <= 3);
            CHECK_EQ(((candidate - target - shift) % 7 + 7) % 7, 0);
        }
}

// Levels of the four read phases with one phase marginal
std::array<int, 4> phase_levels = {8, 9, 8, 7};

// Fill levels of the cycles up to a start that reads the given pattern from
// its first reading cycle on, oldest first, with the writes beginning from a
// level of 0 and, when lost is nonzero, that many slots lost from entry at on
std::vector<int> fill_history(const std::array<int, 4> &pattern, int lost = 0, int at = 0) {
    std::vector<int> levels;
    for (int back = 15; back >= 0; --back) {
        int level = std::max(0, pattern[(3 - back) & 3] - back - 1);
        levels.push_back(level);
    }
    for (size_t entry = size_t(at); lost != 0 && entry < levels.size(); ++entry)
        levels[entry] = std::max(0, levels[entry] - lost);
    return levels;
}

// Start reading after the fill levels. The levels reach the check two cycles
// late through the level registers, so the first two reading cycles still
// carry fill levels. Returns the slip decision of the start check.
bool start_reading(AdcFillCheck &check, const std::vector<int> &levels) {
    for (size_t entry = 0; entry + 2 < levels.size(); ++entry)
        check.fill(levels[entry]);
    check.start();
    bool slip = check.clock(levels[levels.size() - 2]);
    slip = check.clock(levels.back()) || slip;
    return slip;
}

bool start_reading(AdcFillCheck &check, const std::array<int, 4> &pattern) {
    return start_reading(check, fill_history(pattern));
}

void test_fill_marginal_edge() {
    std::printf("fill check with a marginal edge\n");
    AdcFillCheck check;
    start_reading(check, phase_levels);
    unsigned seed = 12345;
    int slips = 0;
    for (int cycle = 0; cycle < 100000; ++cycle) {
        seed = seed * 1103515245u + 12345u;
        int level = phase_levels[cycle % 4];
        if (cycle % 4 == 1 && ((seed >> 16) & 1))
            level -= 1;
        slips += check.clock(level);
    }
    CHECK_EQ(slips, 0);
}

void test_fill_lost_word() {
    std::printf("fill check with a lost word\n");
    AdcFillCheck check;
    start_reading(check, phase_levels);
    int cycle = 0;
    for (; cycle < 1000; ++cycle)
        CHECK(!check.clock(phase_levels[cycle % 4]));
    int detected = -1;
    for (int i = 0; i < 8; ++i, ++cycle)
        if (check.clock(phase_levels[cycle % 4] - 1) && detected < 0)
            detected = i;
    CHECK(detected >= 0 && detected <= 3);
}

void test_fill_loss_after_start() {
    std::printf("fill check with slots lost between the start and the arming\n");
    for (int lost : {1, 2, 4})
        for (int at = 0; at < 12; ++at) {
            AdcFillCheck check;
            start_reading(check, phase_levels);
            int slips = 0;
            for (int cycle = 0; cycle < 200; ++cycle)
                slips += check.clock(phase_levels[cycle % 4] - (cycle >= at ? lost : 0));
            CHECK(slips > 0);
        }

    // a clean start takes the sum of reading as its reference
    AdcFillCheck check;
    start_reading(check, phase_levels);
    for (int cycle = 0; cycle < 20; ++cycle)
        CHECK(!check.clock(phase_levels[cycle % 4]));
    CHECK(check.armed());
    CHECK_EQ(check.reference(), 32);
}

void test_fill_loss_before_start() {
    std::printf("fill check with slots lost between the first write and the start\n");
    std::vector<int> clean = fill_history(phase_levels);
    size_t first = 0;
    while (clean[first] == 0)
        ++first;

    AdcFillCheck check;
    CHECK(!start_reading(check, clean));
    CHECK(!check.start_slip());

    // Lose slots after the first write and read on. A single slot lost in the
    // second written cycle moves the growth by one only.
    for (int lost : {1, 2, 4})
        for (size_t at = first + 1; at < clean.size(); ++at) {
            if (lost == 1 && at == first + 1)
                continue;
            AdcFillCheck lossy;
            bool slip = start_reading(lossy, fill_history(phase_levels, lost, int(at)));
            for (int cycle = 0; cycle < 40; ++cycle)
                slip = lossy.clock(phase_levels[cycle % 4] - lost) || slip;
            CHECK(slip);
        }
}

void test_fill_levels() {
    std::printf("fill check with an empty or nearly full FIFO\n");
    for (int level : {0, 1, 13, 14}) {
        AdcFillCheck check;
        start_reading(check, phase_levels);
        bool level_slip = false;
        for (int cycle = 0; cycle < 40; ++cycle)
            level_slip = (check.clock(level) && !check.sum_slip()) || level_slip;
        CHECK_EQ(level_slip, level == 0 || level >= kAdcNearFullLevel);
    }
}

void test_fill_drift() {
    std::printf("fill check following drift\n");
    AdcFillCheck check;
    start_reading(check, phase_levels);
    unsigned seed = 99;
    int slips = 0;
    int cycle = 0;
    // one phase drops by one, then a second phase drops later
    for (; cycle < 20000; ++cycle)
        slips += check.clock(phase_levels[cycle % 4]);
    for (; cycle < 40000; ++cycle)
        slips += check.clock(phase_levels[cycle % 4] - (cycle % 4 == 0));
    for (; cycle < 80000; ++cycle) {
        seed = seed * 1103515245u + 12345u;
        int level = phase_levels[cycle % 4] - (cycle % 4 == 0) - (cycle % 4 == 2);
        if (cycle % 4 == 1 && ((seed >> 16) & 1))
            level -= 1;
        slips += check.clock(level);
    }
    CHECK_EQ(slips, 0);
    CHECK_EQ(check.reference(), 30);
}

}  // namespace

int main() {
    test_training_from_every_phase();
    test_word_order();
    for (int target : {0, 6})
        for (int step : {1, -1})
            test_one_bit_step(target, step);
    test_four_bit_dropout();
    test_28_bit_dropout();
    test_frame_lane_errors();
    test_retrain_request();
    test_reset();
    test_rebase_shift();
    test_fill_marginal_edge();
    test_fill_lost_word();
    test_fill_loss_after_start();
    test_fill_loss_before_start();
    test_fill_levels();
    test_fill_drift();
    return check::finish("test_adc_gearbox");
}
