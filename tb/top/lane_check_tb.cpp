// Top-level test of the run-time lane check

#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "front_end.h"
#include "clutter_notch.h"
#include "port_watch.h"

namespace flowtb {

namespace {

struct CheckState {
    uint32_t status = 0, rotation = 0, count = 0, fails = 0, skips = 0;
    uint32_t faults() const { return status & 0xFF; }
    uint32_t failed() const { return status >> 8 & 0xFF; }
    uint32_t outcome() const { return status >> 16 & 7; }
    uint32_t rotation_of(int lane) const { return rotation >> (3 * lane) & 7; }
};

CheckState read_check(TopBench &bench, int side) {
    flowmon::Response response;
    CheckState state;
    if (transact(bench, flowmon::encode_read(kAdcBase[side] + kCheckStatus, 5), response, 300.0) &&
        response.data.size() == 5) {
        state.status = response.data[0];
        state.rotation = response.data[1];
        state.count = response.data[2];
        state.fails = response.data[3];
        state.skips = response.data[4];
    }
    return state;
}

void print_check(const char *what, int side, const CheckState &state) {
    std::printf("  %s, %s ADC: CHECK_STATUS 0x%05x, rotation 0x%06x, count %u, failed %u, skipped %u\n", what,
                side ? "right" : "left", state.status, state.rotation, state.count, state.fails, state.skips);
}

// Rotation that the specification gives for a seen lane word
unsigned rotation_rule(unsigned expected, unsigned seen) {
    for (unsigned r = 1; r <= 6; ++r)
        if ((((expected >> r) | (expected << (7 - r))) & 0x7F) == seen)
            return r;
    return 7;
}

// Check frames of a pulse at the pins: on at s + 4 and off at e - 336 + 4
bool check_frames_at(const PortWatch &watch, uint32_t pulse, unsigned select, uint32_t start, uint32_t end) {
    bool on = false, off = false, other = false;
    for (const FrameSeen &frame : watch.frames_in(pulse)) {
        if (frame.word == kCheckOnWord && frame.select == select && frame.cycle == int64_t(start) + 4)
            on = true;
        else if (frame.word == kCheckOffWord && frame.select == select && frame.cycle == int64_t(end) - 336 + 4)
            off = true;
        else
            other = true;
    }
    return on && off && !other;
}

// A lane moved by some bits in one pulse and restored in the next
struct SlipOutcome {
    CheckState failed, cleared;
    bool flagged_right = false, others_clean = false, cleared_right = false, errors_bit = false;
};

SlipOutcome slip_and_restore(TopBench &bench, PortWatch &watch, int side, int lane, int bits) {
    const int channel = lane / 2;
    const int64_t end = kResetEnd;
    const uint32_t pulse = watch.pulse() + 1;
    write_word(bench, kGlobalErrors, 3u << 11);
    watch.run_to(pulse, 1000);
    bench.adc(side).slip_bits(bits, uint16_t(1u << lane));
    watch.run_to(pulse, end - 100);
    SlipOutcome outcome;
    outcome.failed = read_check(bench, side);
    outcome.errors_bit = read_word(bench, kGlobalErrors) >> (11 + side) & 1;
    watch.run_to(pulse + 1, 1000);
    bench.adc(side).slip_bits(-bits, uint16_t(1u << lane));
    watch.run_to(pulse + 1, end - 100);
    outcome.cleared = read_check(bench, side);
    watch.run_to(pulse + 2, 0);

    outcome.flagged_right = watch.flagged_from(pulse, side, channel) == end - 128 &&
                            watch.flagged_cycles(pulse, side, channel, 0, end - 128) == 0;
    outcome.others_clean = true;
    for (int other = 0; other < 8; ++other)
        if (4 * side + channel != other)
            outcome.others_clean = outcome.others_clean &&
                                   watch.flagged_cycles(pulse, other / 4, other % 4, 0, kPulseCycles) == 0;
    outcome.cleared_right = watch.flagged_cycles(pulse + 1, side, channel, 0, end - 128) == end - 128 &&
                            watch.flagged_cycles(pulse + 1, side, channel, end - 128, kPulseCycles) == 0;
    return outcome;
}

// Every channel of a side flagged from a cycle to the end of the pulse, and clear before it
bool side_flagged_from(const PortWatch &watch, uint32_t pulse, int side, int64_t from) {
    bool right = true;
    for (int channel = 0; channel < 4; ++channel)
        right = right && watch.flagged_from(pulse, side, channel) == from &&
                watch.flagged_cycles(pulse, side, channel, 0, from) == 0;
    return right;
}

bool side_clean(const PortWatch &watch, uint32_t pulse, int side) {
    bool clean = true;
    for (int channel = 0; channel < 4; ++channel)
        clean = clean && watch.flagged_cycles(pulse, side, channel, 0, kPulseCycles) == 0;
    return clean;
}

// Front-end settings of the four probes of one ADC
void write_front_ends(TopBench &bench, int side, const flowmon::FrontEndSettings &settings) {
    const auto words = settings.to_registers();
    for (int channel = 0; channel < 4; ++channel) {
        flowmon::Response response;
        transact(bench, flowmon::encode_write(flowmon::probe_register(4 * side + channel, 0),
                                              std::vector<uint32_t>(words.begin(), words.end())),
                 response, 300.0);
    }
    write_word(bench, 0x00012, 0xFu << (4 * side));
}

// Run to the first pulse of the next interval, where applied settings load
uint32_t run_to_boundary(PortWatch &watch) {
    const uint32_t boundary = (watch.pulse() / 32 + 1) * 32;
    watch.run_to(boundary, 10);
    return boundary;
}

// Index offset of an ADC's probe words against the driven samples, from
// the clean channel, or 0 when none matches
int64_t sample_offset(const PortWatch &watch, uint32_t pulse, int side, int channel) {
    const PulseRecord *entry = watch.record(pulse);
    if (!entry || entry->words[side].size() < 400)
        return 0;
    for (int64_t offset = -40; offset <= 0; ++offset) {
        bool all = true;
        for (int64_t c = 100; c < 400 && all; ++c) {
            const uint16_t word = uint16_t(entry->words[side][size_t(c)] >> (16 * channel));
            const int64_t index = std::llround(entry->fire_ps / 15625.0) + c + offset;
            all = (word & 0x3FFF) == test_sample(4 * side + channel, index);
        }
        if (all)
            return offset;
    }
    return 0;
}

}  // namespace

void test_lane_check(const Options &options, bool full) {
    TopBench bench(options);
    PortWatch watch(bench, true);
    auto &serial = watch.serial();
    check(bring_up_ports(bench, "lane_check"), "lane_check: the PLLs lock, the domains leave reset and both ADCs align");
    wait_spi_idle(bench);
    check(write_user_pattern(bench, 3, kResetPattern), "lane_check: the user pattern is written into both ADCs");
    watch.calibrate();

    // clean checks in mode 1 with every other register at its reset value
    std::printf("lane_check: mode 1, reset window %u to %u\n", kResetStart, kResetEnd);
    const CheckState left_before = read_check(bench, 0), right_before = read_check(bench, 1);
    write_word(bench, kCheckControl, 0x31);
    const uint32_t first = watch.pulse() + 1;
    watch.run_to(first + 3, 0);
    const CheckState left_after = read_check(bench, 0), right_after = read_check(bench, 1);
    print_check("after three pulses", 0, left_after);
    print_check("after three pulses", 1, right_after);
    bool frames_right = true, clean = true, pattern_seen = true;
    for (uint32_t pulse = first; pulse < first + 3; ++pulse) {
        frames_right = frames_right && check_frames_at(watch, pulse, 3, kResetStart, kResetEnd);
        clean = clean && side_clean(watch, pulse, 0) && side_clean(watch, pulse, 1);
        const PulseRecord *entry = watch.record(pulse);
        for (int side = 0; side < 2 && entry; ++side)
            for (int64_t c = kResetStart + 336; c <= kResetEnd - 145; c += 97)
                for (int channel = 0; channel < 4; ++channel)
                    pattern_seen = pattern_seen &&
                                   (entry->words[side][size_t(c)] >> (16 * channel) & 0x3FFF) == kResetPattern;
    }
    check(frames_right, "lane_check: mode 1 sends the on frame at s and the off frame at e - 336 of every pulse, "
                        "and no other frame");
    check(left_after.count - left_before.count == 3 && right_after.count - right_before.count == 3 &&
              left_after.skips == left_before.skips && right_after.skips == right_before.skips &&
              left_after.outcome() == 1 && right_after.outcome() == 1 && left_after.faults() == 0 &&
              right_after.faults() == 0,
          "lane_check: with the reset window every check is made and passes, none skipped (N1)");
    check(clean, "lane_check: no probe word carries a flag in clean checks");
    check(pattern_seen, "lane_check: the probe words of the compare range carry the pattern");

    // one-bit slip of every lane, late and early
    std::printf("lane_check: one-bit slips\n");
    bool slips_right = true;
    for (int side = 0; side < 2; ++side)
        for (int lane = 0; lane < 8; ++lane)
            for (int bits : {1, -1}) {
                if (!full && side == 1 && bits < 0)
                    continue;
                const CheckState before = read_check(bench, side);
                SlipOutcome outcome = slip_and_restore(bench, watch, side, lane, bits);
                const unsigned expected = bits > 0 ? 1 : 6;
                const bool right = outcome.failed.faults() == (1u << lane) && outcome.failed.failed() == (1u << lane) &&
                                   outcome.failed.outcome() == 2 && outcome.failed.rotation_of(lane) == expected &&
                                   outcome.failed.fails == before.fails + 1 && outcome.errors_bit &&
                                   outcome.flagged_right && outcome.others_clean;
                const bool cleared = outcome.cleared.faults() == 0 && outcome.cleared.outcome() == 1 &&
                                     outcome.cleared_right;
                std::printf("  %s lane %d %s: rotation %u, fault 0x%02x, flags %s%s, next check %s\n",
                            side ? "right" : "left", lane, bits > 0 ? "late" : "early",
                            outcome.failed.rotation_of(lane), outcome.failed.faults(),
                            outcome.flagged_right ? "from e - 128" : "wrong",
                            outcome.others_clean ? "" : ", other channels flagged",
                            cleared ? "clears the fault" : "does not clear it");
                check(right, std::string("lane_check: ") + (side ? "right" : "left") + " lane " +
                                 std::to_string(lane) + (bits > 0 ? " one bit late" : " one bit early") +
                                 " fails with its rotation and flags only its channel from e - 128");
                check(cleared, std::string("lane_check: ") + (side ? "right" : "left") + " lane " +
                                   std::to_string(lane) + (bits > 0 ? " late" : " early") +
                                   " restored passes the next check, unflagged from e - 128");
                slips_right = slips_right && right && cleared;
            }

    // rotations 2 to 5, and a bit error
    std::printf("lane_check: rotations 2 to 5 and a flipped pattern bit\n");
    for (int bits = 2; bits <= 5; ++bits) {
        const int lane = (bits * 3) % 8;
        SlipOutcome outcome = slip_and_restore(bench, watch, 0, lane, bits);
        std::printf("  left lane %d moved by %d bits: rotation %u\n", lane, bits, outcome.failed.rotation_of(lane));
        check(outcome.failed.faults() == (1u << lane) && outcome.failed.rotation_of(lane) == unsigned(bits) &&
                  outcome.flagged_right && outcome.cleared_right,
              "lane_check: a lane moved by " + std::to_string(bits) + " bits fails with rotation " +
                  std::to_string(bits));
    }
    {
        // flip bit 0 of the right ADC's patterns, which is in lane B of every channel
        const uint32_t flipped = (kResetPattern ^ 1u) << 2;
        wait_spi_idle(bench);
        write_word(bench, kSpiCommand, spi_write(2, 0x19, flipped & 0xFF));
        wait_spi_idle(bench);
        write_word(bench, kSpiCommand, spi_write(2, 0x1B, flipped & 0xFF));
        wait_spi_idle(bench);
        const uint32_t pulse = watch.pulse() + 1;
        watch.run_to(pulse, kResetEnd - 100);
        const CheckState state = read_check(bench, 1);
        const unsigned expected = rotation_rule(lane_word(kResetPattern, 1), lane_word(kResetPattern ^ 1u, 1));
        print_check("flipped bit", 1, state);
        write_user_pattern(bench, 2, kResetPattern);
        bool sevens = true;
        for (int lane : {1, 3, 5, 7})
            sevens = sevens && state.rotation_of(lane) == 7;
        check(state.faults() == 0xAA && sevens && expected == 7,
              "lane_check: a pattern with one flipped bit fails every lane B with rotation 7");
        watch.run_to(watch.pulse() + 2, 0);
        check(read_check(bench, 1).faults() == 0, "lane_check: the right ADC passes again with its pattern restored");
    }

    // skipped checks, with a fault standing on left lane 2
    std::printf("lane_check: skipped checks\n");
    {
        uint32_t pulse = watch.pulse() + 1;
        watch.run_to(pulse, 1000);
        bench.adc(0).slip_bits(1, 1u << 2);
        watch.run_to(pulse + 1, 0);
        struct Skip {
            const char *what;
            uint32_t start, end;
        };
        const Skip skips[] = {{"e above P", kResetStart, kResetEnd + 1}, {"e - s of 1,023", kResetStart, kResetStart + 1023}};
        for (const Skip &skip : skips) {
            write_word(bench, kCheckWindow, skip.start | skip.end << 16);
            const uint32_t skipped = watch.pulse() + 1;
            watch.run_to(skipped, 10);
            const CheckState left = read_check(bench, 0), right = read_check(bench, 1);
            watch.run_to(skipped + 1, 0);
            const CheckState left_now = read_check(bench, 0), right_now = read_check(bench, 1);
            const int64_t from = int64_t(std::min<uint32_t>(skip.end, kResetEnd)) - 128;
            std::printf("  %s: %zu frames in pulse %u, flagged from %lld\n", skip.what,
                        watch.frames_in(skipped).size(), skipped,
                        static_cast<long long>(watch.flagged_from(skipped, 1, 0)));
            check(watch.frames_in(skipped).empty() && left_now.skips == left.skips + 1 &&
                      right_now.skips == right.skips + 1 && left_now.count == left.count &&
                      left_now.faults() == 0x04 && right_now.faults() == 0 && left_now.outcome() == 3,
                  std::string("lane_check: a window with ") + skip.what +
                      " is skipped for both ADCs with no frame, and the fault stays");
            check(side_flagged_from(watch, skipped, 1, from),
                  std::string("lane_check: a check skipped for ") + skip.what +
                      " flags every channel from min(e, P) - 128");
        }
        write_word(bench, kCheckWindow, kResetStart | kResetEnd << 16);

        // FIFO restart of the left ADC at s
        pulse = watch.pulse() + 2;
        watch.run_to(pulse, 10);
        const CheckState left = read_check(bench, 0), right = read_check(bench, 1);
        const int64_t at = watch.write_at(kAdcBase[0] + 1, 3u | 1u << 9, pulse, kResetStart - 12);
        watch.run_to(pulse + 1, 0);
        const CheckState left_now = read_check(bench, 0), right_now = read_check(bench, 1);
        std::printf("  FIFO restart strobed at cycle %lld of pulse %u\n", static_cast<long long>(at), pulse);
        bool only_right = false;
        for (const FrameSeen &frame : watch.frames_in(pulse))
            only_right = only_right || (frame.word == kCheckOnWord && frame.select == 2);
        check(only_right && left_now.skips == left.skips + 1 && right_now.count == right.count + 1 &&
                  left_now.faults() == 0x04,
              "lane_check: a FIFO restart at s skips the left check only, and the frames go to the right ADC");
        bool flagged = true;
        for (int channel : {0, 2, 3})
            flagged = flagged && watch.flagged_from(pulse, 0, channel) == int64_t(kResetEnd) - 128 &&
                      watch.flagged_cycles(pulse, 0, channel, 0, kResetEnd - 128) == 0;
        check(flagged, "lane_check: the channels of the skipped left ADC without a fault are flagged from e - 128");
        bench.adc(0).slip_bits(-1, 1u << 2);
        watch.run_to(watch.pulse() + 2, 0);
        check(read_check(bench, 0).faults() == 0, "lane_check: the left fault clears at the next check made");
    }

    // void checks
    std::printf("lane_check: void checks\n");
    struct Void {
        const char *what;
        int kind;
    };
    const Void voids[] = {{"a FIFO restart in the compare range", 0}, {"a frame error in the compare range", 1},
                          {"a reset of the left ADC domain in the compare range", 2}};
    for (const Void &fault : voids) {
        const uint32_t pulse = watch.pulse() + 2;
        watch.run_to(pulse, 10);
        const CheckState left = read_check(bench, 0);
        if (fault.kind == 0)
            watch.write_at(kAdcBase[0] + 1, 3u | 1u << 9, pulse, kResetStart + 1200);
        else if (fault.kind == 2)
            watch.write_at(kGlobalReset, 1u << 1, pulse, kResetStart + 900);
        else {
            watch.run_to(pulse, kResetStart + 1200);
            bench.adc(0).corrupt_frame(8);
        }
        watch.run_to(pulse + 1, 0);
        const CheckState left_now = read_check(bench, 0);
        print_check(fault.what, 0, left_now);
        check(check_frames_at(watch, pulse, 3, kResetStart, kResetEnd) && left_now.skips == left.skips + 1 &&
                  left_now.faults() == 0 && left_now.fails == left.fails && left_now.outcome() == 4,
              std::string("lane_check: ") + fault.what + " makes the check void, with the off frame sent and no fault");
        watch.run_to(watch.pulse() + 3, 0);
    }

    // host frames against the schedule
    std::printf("lane_check: commands written from s - 300 to s\n");
    {
        const int step = full ? 1 : 25;
        bool no_overlap = true, after_on = true, all_sent = true;
        const CheckState left = read_check(bench, 0);
        for (int offset = -300; offset <= 0; offset += step) {
            wait_spi_idle(bench);
            const uint32_t pulse = watch.pulse() + 1;
            const size_t mark = watch.frames().size();
            const int64_t at = watch.write_at(kSpiCommand, spi_write(1, 0x1D, unsigned(offset) & 0xFF), pulse,
                                              int64_t(kResetStart) + offset);
            watch.run_to(pulse + 1, 0);
            const FrameSeen *host = nullptr;
            std::vector<const FrameSeen *> checks;
            for (size_t i = mark; i < watch.frames().size(); ++i) {
                const FrameSeen &frame = watch.frames()[i];
                if (frame.word == spi_write(0, 0x1D, unsigned(offset) & 0xFF))
                    host = &frame;
                else if (frame.word == kCheckOnWord || frame.word == kCheckOffWord)
                    checks.push_back(&frame);
            }
            all_sent = all_sent && host;
            if (!host)
                continue;
            for (const FrameSeen *frame : checks)
                no_overlap = no_overlap && (host->edge + 208 <= frame->edge || frame->edge + 208 <= host->edge);
            if (at >= int64_t(kResetStart) - 207)
                after_on = after_on && host->pulse == pulse && host->cycle >= int64_t(kResetStart) + 4 + 208;
            if (offset % 100 == 0 || step > 1)
                std::printf("  strobed at s %+lld, frame at cycle %lld of pulse %u\n",
                            static_cast<long long>(at - kResetStart), static_cast<long long>(host->cycle),
                            host->pulse);
        }
        const CheckState left_now = read_check(bench, 0);
        check(all_sent && no_overlap, "lane_check: no host frame overlaps a check frame");
        check(after_on, "lane_check: a command that cannot end before the on frame is sent after it");
        check(left_now.skips == left.skips, "lane_check: no check is skipped for a host frame");
    }

    // latency bound
    std::printf("lane_check: test mode latency 0\n");
    {
        serial.set_mode_latency(0);
        watch.run_to(watch.pulse() + 1, 0);
        const CheckState left = read_check(bench, 0), right = read_check(bench, 1);
        watch.run_to(watch.pulse() + 2, 0);
        const CheckState left_now = read_check(bench, 0), right_now = read_check(bench, 1);
        serial.set_mode_latency(64);
        check(left_now.count == left.count + 2 && right_now.count == right.count + 2 &&
                  left_now.fails == left.fails && right_now.fails == right.fails,
              "lane_check: clean checks pass with a test mode latency of 0 as of 64 sample periods");
    }

    // continuous mode, entered from mode 1 in the order of "Lane training"
    std::printf("lane_check: continuous mode with left lane 3 slipped\n");
    {
        write_word(bench, kCheckControl, 0x33);
        const PortWatch::Strobe *strobe = watch.last_strobe(kCheckControl);
        const uint32_t entered = strobe ? strobe->pulse + 1 : 0;
        const uint32_t pulse = read_word(bench, kPulseRegister);
        bench.wait_for([&] { return read_word(bench, kPulseRegister) >= pulse + 2; }, 400.0);
        wait_spi_idle(bench);
        write_word(bench, kSpiCommand, spi_write(3, 0x0D, 0x08));
        wait_spi_idle(bench);
        bench.adc(0).slip_bits(1, 1u << 3);
        bench.run_for_us(5.0);
        write_word(bench, kCheckControl, 0x133);
        bench.run_for_us(100.0);
        std::vector<uint32_t> left_errors(4), right_errors(4);
        for (int i = 0; i < 4; ++i) {
            left_errors[size_t(i)] = read_word(bench, kAdcBase[0] + kLaneErrors + uint32_t(i));
            right_errors[size_t(i)] = read_word(bench, kAdcBase[1] + kLaneErrors + uint32_t(i));
        }
        std::printf("  left LANE_ERRORS %08x %08x %08x %08x, right %08x %08x %08x %08x\n", left_errors[0],
                    left_errors[1], left_errors[2], left_errors[3], right_errors[0], right_errors[1],
                    right_errors[2], right_errors[3]);
        const uint32_t full_pulse = watch.pulse() - 1;
        bool flagged = true;
        for (int side = 0; side < 2; ++side)
            for (int channel = 0; channel < 4; ++channel)
                flagged = flagged && watch.flagged_cycles(full_pulse, side, channel, 0, kPulseCycles) == kPulseCycles;

        // every frame since the mode took effect is one of the host's
        size_t frames = 0, commands = 0;
        const uint64_t from = watch.record(entered) ? watch.record(entered)->first_edge : 0;
        for (const FrameSeen &frame : watch.frames())
            frames += frame.edge >= from;
        for (const PortWatch::Strobe &strobe : watch.strobes())
            commands += strobe.edge >= from && strobe.address == kSpiCommand;
        std::printf("  mode 3 from pulse %u: left channel 0 flagged from cycle %lld, right from %lld, pulse %u "
                    "flagged in %lld cycles, %zu frames for %zu commands\n",
                    entered, static_cast<long long>(watch.flagged_from(entered, 0, 0)),
                    static_cast<long long>(watch.flagged_from(entered, 1, 0)), full_pulse,
                    static_cast<long long>(watch.flagged_cycles(full_pulse, 0, 0, 0, kPulseCycles)), frames, commands);
        const bool first_right = side_flagged_from(watch, entered, 0, 2) && side_flagged_from(watch, entered, 1, 2);
        check(left_errors[1] >> 16 > 0 && (left_errors[1] & 0xFFFF) == 0 && left_errors[0] == 0 &&
                  left_errors[2] == 0 && left_errors[3] == 0 && right_errors[0] == 0 && right_errors[1] == 0 &&
                  right_errors[2] == 0 && right_errors[3] == 0,
              "lane_check: in continuous mode only the slipped lane's error counter counts");
        check(flagged, "lane_check: continuous mode flags every probe word of both ADCs in a whole pulse");
        check(first_right, "lane_check: the continuous mode flag starts at cycle 2 of its first pulse");
        check(frames == commands, "lane_check: continuous mode sends no check frames");

        // leave continuous mode
        wait_spi_idle(bench);
        write_word(bench, kSpiCommand, spi_write(3, 0x0D, 0x00));
        wait_spi_idle(bench);
        bench.adc(0).slip_bits(-1, 1u << 3);
        write_word(bench, kCheckControl, 0x31);
        const PortWatch::Strobe *leave = watch.last_strobe(kCheckControl);
        const uint32_t left_mode = leave ? leave->pulse + 1 : 0;
        watch.run_to(left_mode + 1, 0);
        bool tail_right = true;
        std::printf("  mode 1 again from pulse %u: left channel 0 flagged in %lld of cycles 0 and 1, %lld of 2 to "
                    "e - 129\n",
                    left_mode, static_cast<long long>(watch.flagged_cycles(left_mode, 0, 0, 0, 2)),
                    static_cast<long long>(watch.flagged_cycles(left_mode, 0, 0, 2, kResetEnd - 128)));
        for (int channel = 0; channel < 4; ++channel)
            tail_right = tail_right && watch.flagged_cycles(left_mode, 0, channel, 0, 2) == 2 &&
                         watch.flagged_cycles(left_mode, 0, channel, 2, kResetEnd - 128) == 0;
        check(tail_right, "lane_check: the continuous mode flag ends at cycle 1 of the first pulse after it");
    }

    // a single-lane slip that no legal window can find
    std::printf("lane_check: 64 gates at D = 78 on the left ADC, no legal window\n");
    {
        flowmon::FrontEndSettings wide;
        wide.decimation = {13, 6, 1, 1};
        wide.length = {16, 8, 1, 1};
        wide.gate_delay = 0;
        write_front_ends(bench, 0, wide);
        const uint32_t boundary = run_to_boundary(watch);
        watch.run_to(boundary + 1, 0);
        const CheckState left = read_check(bench, 0), right = read_check(bench, 1);
        watch.run_to(boundary + 3, 0);
        const CheckState left_now = read_check(bench, 0), right_now = read_check(bench, 1);
        print_check("mode 1", 0, left_now);
        check(left_now.skips == left.skips + 2 && left_now.count == left.count && right_now.count == right.count + 2 &&
                  side_flagged_from(watch, boundary + 1, 0, kResetEnd - 128) && side_clean(watch, boundary + 1, 1),
              "lane_check: with no legal window every left check is skipped and flags its pulse");

        // mode 0: a slip of left lane 0 is neither found nor flagged
        write_word(bench, kCheckControl, 0x30);
        watch.run_to(watch.pulse() + 2, 0);
        const CheckState quiet = read_check(bench, 0);
        const uint32_t pulse = watch.pulse() + 1;
        watch.run_to(pulse, 10);
        bench.adc(0).slip_bits(1, 1u << 0);
        watch.run_to(pulse + 3, 0);
        const CheckState after = read_check(bench, 0);
        const int64_t offset = sample_offset(watch, pulse - 1, 0, 1);
        const PulseRecord *entry = watch.record(pulse + 1);
        int64_t wrong = 0, flagged = 0, compared = 0;
        for (int64_t c = 0; entry && offset && c < kPulseCycles; ++c) {
            const uint64_t words = entry->words[0][size_t(c)];
            const int64_t index = std::llround(entry->fire_ps / 15625.0) + c + offset;
            ++compared;
            wrong += (uint16_t(words) & 0x3FFF) != test_sample(0, index);
            flagged += (words >> 14) & 1;
        }
        std::printf("  slipped left lane 0 in mode 0: %lld of %lld channel 0 samples wrong, %lld flagged, "
                    "sample offset %lld\n",
                    static_cast<long long>(wrong), static_cast<long long>(compared), static_cast<long long>(flagged),
                    static_cast<long long>(offset));
        check(offset != 0 && wrong > compared / 2 && flagged == 0 && after.count == quiet.count &&
                  after.faults() == 0 && after.fails == quiet.fails,
              "lane_check: where no legal window exists a slipped lane gives wrong samples without a flag");
        bench.adc(0).slip_bits(-1, 1u << 0);
        write_front_ends(bench, 0, flowmon::FrontEndSettings());
    }

    check(serial.error_count() == 0 && serial.both_driving() == 0,
          "lane_check: every frame of the run meets the frame timing, with one driver per cycle");
    for (const std::string &error : serial.errors())
        std::printf("    serial port: %s\n", error.c_str());
    std::printf("  %.2f ms simulated, %zu frames, slips %s\n", bench.now() * 1e-9, watch.frames().size(),
                slips_right ? "as specified" : "not as specified");
}


// A clear of the checks strobed cycle by cycle across the result of a check
// that fails for one late lane
void test_check_clear(const Options &options, bool full) {
    TopBench bench(options);
    PortWatch watch(bench);
    check(bring_up_ports(bench, "check_clear"),
          "check_clear: the PLLs lock, the domains leave reset and both ADCs align");
    wait_spi_idle(bench);
    check(write_user_pattern(bench, 3, kResetPattern), "check_clear: the user pattern is written into both ADCs");
    watch.calibrate_strobes();

    // cycles in which the clear and each check result are presented
    struct Mark {
        uint32_t pulse;
        int64_t cycle;
    };
    std::vector<Mark> clears, results[2];
    const auto chained = bench.on_sample_edge;
    bench.on_sample_edge = [&, chained] {
        chained();
        auto &r = bench.root();
        if (r.check_clear)
            clears.push_back({watch.pulse(), watch.cycle()});
        if (r.left_check_done)
            results[0].push_back({watch.pulse(), watch.cycle()});
        if (r.right_check_done)
            results[1].push_back({watch.pulse(), watch.cycle()});
    };
    auto mark_in = [](const std::vector<Mark> &marks, uint32_t pulse) {
        for (auto mark = marks.rbegin(); mark != marks.rend(); ++mark)
            if (mark->pulse == pulse)
                return mark->cycle;
        return INT64_MIN;
    };

    write_word(bench, kCheckControl, 0x31);
    watch.run_to(watch.pulse() + 2, 0);

    // delay from the strobe of CHECK_CONTROL to the clear
    uint32_t status = 0;
    uint32_t pulse = watch.pulse() + 1;
    watch.run_to(pulse, 500);
    const int64_t strobed = watch.write_in_cycle(kCheckControl, 0x131, pulse, 1000, status);
    watch.run_to(pulse, 1200);
    const int64_t presented = mark_in(clears, pulse);
    const int64_t delay = presented - strobed;
    size_t presentations = 0;
    for (const Mark &mark : clears)
        presentations += mark.pulse == pulse;
    std::printf("check_clear: CHECK_CONTROL strobed in cycle %lld presents the clear in cycle %lld\n",
                static_cast<long long>(strobed), static_cast<long long>(presented));
    check(strobed != INT64_MIN && presented != INT64_MIN && presentations == 1 && delay >= 0 && delay < 8,
          "check_clear: a write of CHECK_CONTROL with the clear bit presents the clear once, within 8 cycles");

    struct Case {
        int side, lane, bits, reach;
    };
    std::vector<Case> cases = {{0, 7, 6, full ? 20 : 8}};
    if (full)
        cases.push_back({1, 0, 1, 4});
    const int64_t result_cycle = int64_t(kResetEnd) - 129, flag_cycle = int64_t(kResetEnd) - 128;
    bool results_right = true, landed_right = true;

    for (const Case &slip : cases) {
        const int side = slip.side, other = 1 - side, channel = slip.lane / 2;
        const std::string name = std::string(side ? "right" : "left") + " lane " + std::to_string(slip.lane) + " " +
                                 std::to_string(slip.bits) + (slip.bits == 1 ? " bit late" : " bits late");
        const uint32_t fault = 1u << slip.lane, rotation = uint32_t(slip.bits) << (3 * slip.lane);
        const uint32_t failed_status = 2u << 16 | fault << 8 | fault;

        // every check fails with the lane's rotation before the sweep
        bench.adc(side).slip_bits(slip.bits, uint16_t(fault));
        watch.run_to(watch.pulse() + 3, 0);
        const CheckState failing = read_check(bench, side);
        print_check(name.c_str(), side, failing);
        check(failing.status == failed_status && failing.rotation == rotation && failing.fails > 0,
              "check_clear: " + name + " fails every check, at fault with rotation " + std::to_string(slip.bits));

        struct Point {
            int offset;
            uint32_t pulse;
            int64_t strobed, landed, result;
            CheckState state[2];
        };
        std::vector<Point> points;
        std::printf("check_clear: %s, clear swept from e - 129 %+d to %+d\n", name.c_str(), -slip.reach, slip.reach);
        for (int offset = -slip.reach; offset <= slip.reach; ++offset) {
            Point point;
            point.offset = offset;
            point.pulse = pulse = watch.pulse() + 1;
            watch.run_to(pulse, 1000);
            point.strobed = watch.write_in_cycle(kCheckControl, 0x131, pulse, result_cycle + offset - delay, status);
            watch.run_to(pulse, result_cycle + slip.reach + 8);
            point.landed = mark_in(clears, pulse);
            point.result = mark_in(results[side], pulse);
            for (int reading = 0; reading < 2; ++reading)
                point.state[reading] = read_check(bench, reading);
            std::printf("  clear in e - 129 %+d (cycle %lld of pulse %u, result in %lld): CHECK_STATUS 0x%05x, "
                        "rotation 0x%06x, count %u, failed %u, skipped %u; other ADC 0x%05x, count %u\n",
                        offset, static_cast<long long>(point.landed), pulse, static_cast<long long>(point.result),
                        point.state[side].status, point.state[side].rotation, point.state[side].count,
                        point.state[side].fails, point.state[side].skips, point.state[other].status,
                        point.state[other].count);
            std::fflush(stdout);
            points.push_back(point);
        }
        watch.run_to(watch.pulse() + 2, 0);

        // registers and flags by where the clear fell against the result
        bool kept_right = true, cleared_right = true, other_right = true, flags_right = true, quiet = true;
        int kept = 0, cleared = 0;
        for (const Point &point : points) {
            landed_right = landed_right && point.landed == result_cycle + point.offset;
            results_right = results_right && point.result == result_cycle;
            const bool keeps = point.landed <= point.result;
            const CheckState &own = point.state[side], &passing = point.state[other];
            const int64_t next_flagged = watch.flagged_cycles(point.pulse + 1, side, channel, 0, flag_cycle);
            const int64_t from = watch.flagged_from(point.pulse, side, channel);
            if (keeps) {
                ++kept;
                kept_right = kept_right && own.status == failed_status && own.rotation == rotation && own.count == 1 &&
                             own.fails == 1 && own.skips == 0;
                other_right = other_right && passing.status == 1u << 16 && passing.rotation == 0 &&
                              passing.count == 1 && passing.fails == 0 && passing.skips == 0;
                flags_right = flags_right && from >= 0 && from <= flag_cycle && next_flagged == flag_cycle;
            } else {
                ++cleared;
                cleared_right = cleared_right && own.status == 0 && own.rotation == 0 && own.count == 0 &&
                                own.fails == 0 && own.skips == 0;
                other_right = other_right && passing.status == 0 && passing.count == 0 && passing.skips == 0;
                flags_right = flags_right && from == -1 && next_flagged == 0;
            }
            flags_right = flags_right && watch.flagged_cycles(point.pulse + 1, side, channel, flag_cycle, kPulseCycles) ==
                                             kPulseCycles - flag_cycle;
            for (int probe = 0; probe < 8; ++probe)
                if (probe != 4 * side + channel)
                    for (uint32_t seen : {point.pulse, point.pulse + 1})
                        quiet = quiet && watch.flagged_cycles(seen, probe / 4, probe % 4, 0, kPulseCycles) == 0;
            std::printf("  clear in e - 129 %+d: channel %d %s, flagged in %lld of cycles 0 to e - 129 of the next\n",
                        point.offset, channel,
                        from < 0 ? "unflagged at the end of the pulse"
                                 : ("flagged from cycle " + std::to_string(from) + " to the end of the pulse").c_str(),
                        static_cast<long long>(next_flagged));
        }
        std::printf("  %d clears kept the result, %d cleared it\n", kept, cleared);
        check(kept_right && kept > 0,
              "check_clear: " + name + ": a clear up to the result cycle e - 129 leaves the failed result, the fault, "
                                   "the rotation and the counts of that check");
        check(cleared_right && cleared > 0,
              "check_clear: " + name + ": a clear after the result cycle clears the status, the rotation and the "
                                   "counts");
        check(other_right, "check_clear: " + name + ": the passing ADC keeps its result up to e - 129 and loses it after");
        check(flags_right, "check_clear: " + name + ": the late lane's channel stays flagged into the next pulse when the "
                                                 "fault is kept, and is clear until the next check when it is not");
        check(quiet, "check_clear: " + name + ": no other channel is flagged");
        bench.adc(side).slip_bits(-slip.bits, uint16_t(fault));
    }
    check(landed_right, "check_clear: every clear is presented in the cycle it was aimed at");
    check(results_right, "check_clear: every check result is presented in cycle e - 129");
    bench.on_sample_edge = chained;
    std::printf("  %.2f ms simulated\n", bench.now() * 1e-9);
}

}  // namespace flowtb
