// Serial control and lane check testbench

#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlane_check_bench.h"
#include "adc_lane_model.h"

using namespace flowmon;

namespace {

constexpr double kSamplePeriod = 15625.0;
constexpr uint32_t kBase[2] = {0x100, 0x140};
constexpr uint32_t kSpiCommand = 0x180, kSpiStatus = 0x181, kCheckControl = 0x182, kCheckWindow = 0x183,
                   kCheckPattern = 0x186;
constexpr uint32_t kCheckStatus = 0x20, kCheckRotation = 0x21, kCheckCount = 0x22, kFailCount = 0x23,
                   kSkipCount = 0x24, kLaneErrors = 0x28;
constexpr long kInterval = 5120;
constexpr uint16_t kPattern = 0x1A4B;

int passed = 0, failed = 0;

void check(bool ok, const std::string &what) {
    if (ok) {
        ++passed;
    } else {
        ++failed;
        std::printf("  FAIL %s\n", what.c_str());
    }
    std::fflush(stdout);
}

uint16_t channel_sample(int channel, int64_t index) {
    return uint16_t((index * (channel * 2 + 3) + channel * 977) & 0x3fff);
}

// Serial port and test mode of one ADC, clocked at the FPGA pins
struct SerialPort {
    int number = 0;
    uint8_t registers[256] = {};
    uint8_t chip_id = 0;
    int latency = 40;           // sample periods from CSB rising to the new mode
    int64_t mode_from = -1;     // sample index at which the pending mode applies
    uint8_t pending_mode = 0, mode = 0;
    uint16_t flip = 0;          // bits inverted in the pattern

    bool selected = false, last_clock = false, reading = false;
    int bits = 0;
    uint32_t shift = 0;
    bool drive = false, data = false;
    int release_in = -1;
    struct Frame {
        long start, length;
        uint32_t word;
        int clocks;
        std::vector<long> rises;
    };
    std::vector<Frame> frames;
    long cycle = 0;

    uint16_t pattern() const {
        const uint16_t value = uint16_t(registers[0x19] | registers[0x1A] << 8);
        return uint16_t(((value >> 2) ^ flip) & 0x3fff);
    }

    bool pattern_on(int64_t index) {
        if (mode_from >= 0 && index >= mode_from) {
            mode = pending_mode;
            mode_from = -1;
        }
        return mode == 0x08;
    }

    // pins after the FPGA output registers, one call per sample clock
    void clock(bool cs_n, bool sclk, bool sdio, int64_t sample_index) {
        ++cycle;
        if (release_in > 0 && --release_in == 0)
            drive = false;
        if (!selected && !cs_n) {
            selected = true;
            bits = 0;
            shift = 0;
            reading = false;
            frames.push_back({cycle, 0, 0, 0, {}});
        }
        if (selected && cs_n) {
            selected = false;
            Frame &frame = frames.back();
            frame.length = cycle - frame.start;
            frame.word = shift;
            // let go of the line within the assumed 40 ns
            if (drive)
                release_in = 2;
            if (bits == 24 && !reading) {
                const int address = (shift >> 8) & 0xff;
                registers[address] = uint8_t(shift);
                if (address == 0x0D) {
                    pending_mode = uint8_t(shift);
                    mode_from = sample_index + latency;
                }
            }
        }
        if (selected && sclk && !last_clock) {
            frames.back().rises.push_back(cycle - frames.back().start);
            ++frames.back().clocks;
            if (!reading)
                shift = (shift << 1) | uint32_t(sdio);
            ++bits;
            if (bits == 16)
                reading = shift & 0x8000;
        }
        // drive the data byte of a read from the falling edges after the instruction
        if (selected && !sclk && last_clock && reading && bits >= 16 && bits < 24) {
            const int address = shift & 0xff;
            const uint8_t value = address == 0x01 ? chip_id : registers[address];
            drive = true;
            data = (value >> (23 - bits)) & 1;
        }
        last_clock = sclk;
    }
};

struct Bench {
    VerilatedContext context;
    std::unique_ptr<Vlane_check_bench> top;
    std::unique_ptr<AdcLaneModel> lanes[2];
    SerialPort port[2];
    double next_clock = kSamplePeriod / 2.0;
    long edge_index = 1;
    bool clock_level = false;
    long cycle = 0;
    long contention = 0;
    long failed_strobes[2] = {0, 0};
    bool gates_from_count = false;

    // flag scoreboard of the probe words, per side and channel
    long flagged[2][4] = {};
    long flag_first[2][4], flag_last[2][4];
    bool track_flags = false;

    Bench() : top(new Vlane_check_bench(&context)) {
        port[0].chip_id = 0x8A;
        port[1].chip_id = 0x8B;
        port[1].number = 1;
        for (int s = 0; s < 2; ++s) {
            AdcLaneModel::Config config;
            config.output_delay_ps = s ? 5900.0 : 3000.0;
            lanes[s].reset(new AdcLaneModel(config, [this, s](int channel, int64_t index) {
                return port[s].pattern_on(index) ? port[s].pattern() : channel_sample(channel, index);
            }));
        }
        top->left_reset = 1;
        top->right_reset = 1;
        top->sample_reset = 1;
        top->pulse_interval = kInterval;
        top->gates_done = 0xff;
        top->eval();
        clear_flags();
    }

    uint64_t word(int s) const { return s ? top->right_word : top->left_word; }

    void clear_flags() {
        for (int s = 0; s < 2; ++s)
            for (int c = 0; c < 4; ++c) {
                flagged[s][c] = 0;
                flag_first[s][c] = -1;
                flag_last[s][c] = -1;
            }
    }

    void sample_rise() {
        ++cycle;
        const int64_t index = lanes[0]->current_word();
        for (int s = 0; s < 2; ++s)
            port[s].clock((top->spi_cs_n >> s) & 1, top->spi_sclk, top->spi_sdio_out, index);
        const bool adc_drive = port[0].drive || port[1].drive;
        top->adc_sdio_drive = adc_drive;
        top->adc_sdio = port[0].drive ? port[0].data : port[1].data;
        if (adc_drive && top->spi_sdio_drive)
            ++contention;
        if (port[0].drive && port[1].drive)
            ++contention;
        for (int s = 0; s < 2; ++s)
            failed_strobes[s] += (top->check_failed >> s) & 1;
        // the front ends raise gates_done at cycle 2,071 with every setting at its reset value
        if (gates_from_count)
            top->gates_done = top->sample_count >= 2071 ? 0xff : 0x00;
        if (track_flags) {
            for (int s = 0; s < 2; ++s)
                for (int c = 0; c < 4; ++c)
                    if ((word(s) >> (16 * c + 14)) & 1) {
                        ++flagged[s][c];
                        if (flag_first[s][c] < 0)
                            flag_first[s][c] = top->sample_count;
                        flag_last[s][c] = top->sample_count;
                    }
        }
    }

    void step() {
        const double t0 = lanes[0]->next_event_ps();
        const double t1 = lanes[1]->next_event_ps();
        const double t = std::min(next_clock, std::min(t0, t1));
        if (t == next_clock) {
            clock_level = !clock_level;
            top->clk_sample = clock_level;
            top->eval();
            if (clock_level)
                sample_rise();
            top->eval();
            ++edge_index;
            next_clock = edge_index * kSamplePeriod / 2.0;
        } else {
            const int s = t == t0 ? 0 : 1;
            lanes[s]->advance(t);
            const AdcPins &p = lanes[s]->pins();
            if (s == 0) {
                top->left_bit_clk = p.bit_clock;
                top->left_frame = p.frame;
                top->left_lane = p.lanes;
            } else {
                top->right_bit_clk = p.bit_clock;
                top->right_frame = p.frame;
                top->right_lane = p.lanes;
            }
            top->eval();
        }
    }

    void run_cycles(long count) {
        const long end = cycle + count;
        while (cycle < end)
            step();
    }

    // run to cycle 'at' of the pulse
    void run_to(long at) {
        while (top->sample_count != at)
            run_cycles(1);
    }

    void run_to_fire() {
        run_cycles(1);
        while (!top->fire)
            run_cycles(1);
    }

    uint32_t access(bool write, uint32_t address, uint32_t data) {
        top->reg_stb = 1;
        top->reg_we = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        run_cycles(1);
        top->reg_stb = 0;

        // the serial control answers in the next cycle, the ADC registers in the second
        if (address < 0x180) {
            check(!top->reg_ack, "no answer in the cycle after the strobe at " + std::to_string(address));
            run_cycles(1);
        }
        const bool ack = top->reg_ack;
        const uint32_t value = top->reg_rdata;
        check(ack, "answer in its cycle after the strobe at " + std::to_string(address));
        return value;
    }
    uint32_t read(uint32_t address) { return access(false, address, 0); }
    void write(uint32_t address, uint32_t data) { access(true, address, data); }

    bool wait_idle(long limit = 2000) {
        for (long i = 0; i < limit; ++i)
            if (!(read(kSpiStatus) & 1))
                return true;
        return false;
    }
};

uint32_t frame_word(bool read, int address, int data) {
    return (read ? 0x800000u : 0u) | uint32_t(address) << 8 | uint32_t(data);
}

void send(Bench &bench, int select, bool read, int address, int data) {
    bench.write(kSpiCommand, uint32_t(select) << 24 | frame_word(read, address, data));
    check(bench.wait_idle(), "command sent");
}

// check the frame timing of every frame of a port
bool frames_timed(const SerialPort &port, size_t from) {
    bool ok = true;
    for (size_t i = from; i < port.frames.size(); ++i) {
        const SerialPort::Frame &frame = port.frames[i];
        ok = ok && frame.length == 200 && frame.clocks == 24;
        for (int k = 0; k < int(frame.rises.size()) && ok; ++k)
            ok = frame.rises[k] == 4 + 8 * k;
        if (i > from)
            ok = ok && frame.start - port.frames[i - 1].start >= 208;
    }
    return ok;
}

void start_up(Bench &bench) {
    std::printf("lane check: start-up and restore frame\n");
    bench.run_cycles(20);
    bench.top->sample_reset = 0;
    bench.top->left_reset = 0;
    bench.top->right_reset = 0;
    const long released = bench.cycle;
    bench.run_cycles(10);
    bench.write(kSpiCommand, 1u << 24 | frame_word(false, 0x14, 0x01));
    bench.run_cycles(10);
    bench.write(kSpiCommand, 1u << 24 | frame_word(false, 0x21, 0x03));
    check(bench.read(kSpiStatus) & 2, "second command during the restore wait refused");
    check(bench.wait_idle(), "restore and the queued command sent");
    check(bench.port[0].frames.size() == 2 && bench.port[1].frames.size() == 1,
          "restore to both ADCs, then the queued command to the left ADC");
    if (bench.port[1].frames.size() == 1) {
        const long start = bench.port[1].frames[0].start;
        std::printf("  restore frame at cycle %ld after the reset\n", start - released);
        check(start - released >= 1024 && start - released <= 1030, "restore frame 1,024 cycles after the reset");
        check(bench.port[1].frames[0].word == 0x000D00, "restore frame writes 0x00 to register 0x0D");
    }
    check(bench.port[0].registers[0x14] == 0x01 && bench.port[0].registers[0x21] == 0,
          "queued command written, refused command not sent");
    check(frames_timed(bench.port[0], 0), "frame timing of the restore and the command");
    bench.write(kSpiStatus, 2);
    check(!(bench.read(kSpiStatus) & 2), "refused flag cleared");
}

void serial_frames(Bench &bench) {
    std::printf("lane check: write and read frames\n");
    const size_t before[2] = {bench.port[0].frames.size(), bench.port[1].frames.size()};
    send(bench, 3, false, 0x19, (kPattern << 2) & 0xff);
    send(bench, 3, false, 0x1A, (kPattern << 2) >> 8);
    send(bench, 3, false, 0x1B, (kPattern << 2) & 0xff);
    send(bench, 3, false, 0x1C, (kPattern << 2) >> 8);
    for (int s = 0; s < 2; ++s) {
        check(bench.port[s].pattern() == kPattern, "pattern registers written to both ADCs");
        check(frames_timed(bench.port[s], before[s]), "write frame timing at the pins");
    }
    for (int s = 0; s < 2; ++s) {
        send(bench, 1 << s, true, 0x01, 0);
        const uint32_t status = bench.read(kSpiStatus);
        std::printf("  chip ID of ADC %d reads %02x\n", s, (status >> 8) & 0xff);
        check(((status >> 8) & 0xff) == bench.port[s].chip_id, "read frame returns the chip ID");
    }
    check(bench.contention == 0, "no cycle with two drivers on adc_spi_sdio");

    std::printf("lane check: refused commands\n");
    const size_t frames = bench.port[0].frames.size() + bench.port[1].frames.size();
    const uint32_t bad[] = {0x000D08, 3u << 24 | 0x800100, 1u << 24 | 0x200100};
    for (uint32_t command : bad) {
        bench.write(kSpiCommand, command);
        check(bench.read(kSpiStatus) & 2, "command refused");
        bench.write(kSpiStatus, 2);
    }
    bench.run_cycles(300);
    check(bench.port[0].frames.size() + bench.port[1].frames.size() == frames, "refused commands send no frame");
}

void set_check(Bench &bench, int mode, int adcs, long start, long end) {
    bench.write(kCheckWindow, uint32_t(end) << 16 | uint32_t(start));
    bench.write(kCheckControl, uint32_t(adcs) << 4 | uint32_t(mode));
}

uint32_t side_read(Bench &bench, int s, uint32_t offset) { return bench.read(kBase[s] + offset); }

void clean_checks(Bench &bench) {
    std::printf("lane check: clean checks in mode 1\n");
    set_check(bench, 1, 3, 2304, 5120);
    bench.write(kCheckControl, 0x31 | 0x100);
    bench.run_to_fire();
    const size_t first = bench.port[0].frames.size();
    bench.track_flags = true;
    bench.clear_flags();
    for (int pulse = 0; pulse < 4; ++pulse)
        bench.run_to_fire();
    bench.track_flags = false;
    for (int s = 0; s < 2; ++s) {
        const uint32_t count = side_read(bench, s, kCheckCount);
        const uint32_t status = side_read(bench, s, kCheckStatus);
        std::printf("  ADC %d: %u checks, status %05x\n", s, count, status);
        check(count >= 4, "a check in every pulse");
        check((status & 0xffff) == 0 && (status >> 16) == 1, "checks passed, no fault");
        for (int c = 0; c < 4; ++c)
            check(bench.flagged[s][c] == 0, "no flagged word in clean checks");
    }
    const SerialPort &port = bench.port[0];
    bool placed = port.frames.size() >= first + 8;
    for (size_t i = first; i < port.frames.size(); ++i) {
        const long in_pulse = (port.frames[i].start - port.frames[first].start) % kInterval;
        placed = placed && (in_pulse == 0 || in_pulse == (5120 - 336) - 2304);
    }
    check(placed, "frames at s and e - 336 of every pulse only");
}

long mismatch_errors(Bench &bench, int s, int lane) {
    const uint32_t value = side_read(bench, s, kLaneErrors + uint32_t(lane / 2));
    return long(lane & 1 ? value >> 16 : value & 0xffff);
}

void slips(Bench &bench) {
    std::printf("lane check: slip of one lane by each amount\n");
    const int late[] = {1, 2, 3, 4, 5, 6};
    for (int lane : {0, 3, 6}) {
        for (int amount : late) {
            bench.run_to(100);
            bench.lanes[0]->slip_bits(amount, uint16_t(1u << lane));
            bench.clear_flags();
            bench.track_flags = true;
            bench.run_to(kInterval - 1);
            bench.track_flags = false;
            bench.run_to_fire();
            const uint32_t status = side_read(bench, 0, kCheckStatus);
            const uint32_t rotation = (side_read(bench, 0, kCheckRotation) >> (3 * lane)) & 7;
            const int channel = lane / 2;
            bool others_clean = true;
            for (int c = 0; c < 4; ++c)
                others_clean = others_clean && (c == channel || bench.flagged[0][c] == 0);
            std::printf("  lane %d %d bits late: status %05x rotation %u, flags from %ld\n", lane, amount,
                        status, rotation, bench.flag_first[0][channel]);
            check((status & 0xff) == (1u << lane) && (status >> 16) == 2, "the slipped lane fails");
            check(int(rotation) == amount, "rotation gives the size of the move");
            check(bench.flag_first[0][channel] == 5120 - 128 && bench.flag_last[0][channel] == kInterval - 1,
                  "channel flagged from e - 128");
            check(others_clean, "other channels not flagged");
            bench.lanes[0]->slip_bits(-amount, uint16_t(1u << lane));
            bench.run_to(100);
            bench.clear_flags();
            bench.track_flags = true;
            bench.run_to(kInterval - 1);
            bench.track_flags = false;
            bench.run_to_fire();
            check((side_read(bench, 0, kCheckStatus) & 0xff) == 0, "fault cleared by the next check");
            check(bench.flag_last[0][channel] == 5120 - 129, "flag ends at e - 128 of the passing check");
        }
    }
    check(side_read(bench, 0, kFailCount) == 18, "one failed check per slip");
    std::printf("  %ld failed-check strobes\n", bench.failed_strobes[0]);
    check(bench.failed_strobes[0] == 18, "one ERRORS strobe per failed check");

    std::printf("lane check: flipped pattern bit\n");
    bench.port[0].flip = 1u << 9;
    bench.run_to_fire();
    bench.run_to_fire();
    check(((side_read(bench, 0, kCheckRotation) >> 0) & 7) == 7, "a bit error reads as rotation 7");
    bench.port[0].flip = 0;
    bench.run_to_fire();
    check((side_read(bench, 0, kCheckStatus) & 0xff) == 0, "fault cleared after the bit error");
}

void skipped(Bench &bench) {
    std::printf("lane check: skipped and void checks\n");
    const uint32_t skips = side_read(bench, 1, kSkipCount);
    bench.top->gates_done = 0x0f;
    bench.run_to(100);
    const size_t frames = bench.port[1].frames.size();
    bench.lanes[0]->slip_bits(1, 1u << 2);
    bench.clear_flags();
    bench.track_flags = true;
    bench.run_to(kInterval - 1);
    bench.track_flags = false;
    bench.run_to_fire();
    bench.top->gates_done = 0xff;
    check(side_read(bench, 1, kSkipCount) == skips + 1, "right check skipped while its gates are not done");
    check((side_read(bench, 1, kCheckStatus) >> 16) == 3, "outcome skipped");
    check(bench.port[1].frames.size() == frames, "no frame to the skipped ADC");
    check((side_read(bench, 0, kCheckStatus) & 0xff) == 0x04, "left check made and failed meanwhile");
    bool flagged = true;
    for (int c = 0; c < 4; ++c)
        flagged = flagged && bench.flag_first[1][c] == 5120 - 128 && bench.flag_last[1][c] == kInterval - 1;
    check(flagged, "skipped ADC flagged from min(e, P) - 128 to the end of the pulse");
    bench.lanes[0]->slip_bits(-1, 1u << 2);
    bench.run_to_fire();

    const uint32_t left_skips = side_read(bench, 0, kSkipCount);
    set_check(bench, 1, 3, 2304, 5120 + 1);
    bench.run_to_fire();
    bench.run_to_fire();
    check(side_read(bench, 0, kSkipCount) >= left_skips + 1, "window past the pulse skipped");
    set_check(bench, 1, 3, 2304, 2304 + 1023);
    bench.run_to_fire();
    bench.run_to_fire();
    check(side_read(bench, 0, kSkipCount) >= left_skips + 2, "window of 1,023 cycles skipped");
    set_check(bench, 1, 3, 2304, 5120);
    bench.run_to_fire();

    // reset of the ADC domain inside the compare range
    const uint32_t void_skips = side_read(bench, 0, kSkipCount);
    bench.run_to(3000);
    bench.top->left_reset = 1;
    bench.run_cycles(20);
    bench.top->left_reset = 0;
    bench.run_to_fire();
    const uint32_t status = side_read(bench, 0, kCheckStatus);
    check((status >> 16) == 4 && (status & 0xff) == 0, "reset of the ADC domain makes the check void");
    check(side_read(bench, 0, kSkipCount) == void_skips + 1, "void check counted with the skips");
    bench.run_cycles(4000);
    bench.run_to_fire();
}

void host_against_schedule(Bench &bench) {
    std::printf("lane check: host commands against the schedule\n");
    const uint32_t count = side_read(bench, 0, kCheckCount);
    int sent = 0;
    for (long at = 2304 - 300; at <= 2304; at += 23) {
        bench.run_to(at);
        bench.write(kSpiCommand, 2u << 24 | frame_word(false, 0x20, 0x00));
        check(bench.wait_idle(6000), "command sent");
        ++sent;
        bench.run_to_fire();
    }
    check(side_read(bench, 0, kCheckCount) == count + uint32_t(sent), "no check skipped by host commands");
    bool apart = true;
    const SerialPort &port = bench.port[1];
    for (size_t i = 1; i < port.frames.size(); ++i)
        apart = apart && port.frames[i].start - port.frames[i - 1].start >= 208;
    check(apart, "no host frame overlaps a check frame");

    std::printf("lane check: short window start across the fire\n");
    set_check(bench, 1, 3, 100, 2000);
    bench.run_to_fire();
    const uint32_t skips = side_read(bench, 0, kSkipCount);
    for (long at = kInterval - 300; at < kInterval; at += 37) {
        bench.run_to(at);
        bench.write(kSpiCommand, 2u << 24 | frame_word(false, 0x20, 0x00));
        bench.run_to(200);
        check(bench.wait_idle(6000), "command sent");
    }
    bench.run_to_fire();
    check(side_read(bench, 0, kSkipCount) == skips, "no check skipped with s = 100");
    set_check(bench, 1, 3, 2304, 5120);
    bench.run_to_fire();
}

void continuous(Bench &bench) {
    std::printf("lane check: continuous mode and lane training order\n");
    bench.write(kCheckControl, 0x33);
    bench.run_to_fire();
    bench.run_to_fire();
    send(bench, 1, false, 0x0D, 0x08);
    bench.run_to_fire();
    bench.write(kCheckControl, 0x133);
    bench.lanes[0]->slip_bits(1, 1u << 5);
    bench.run_to(kInterval - 1);
    bench.clear_flags();
    bench.track_flags = true;
    bench.run_cycles(1);
    bench.run_to(kInterval - 1);
    bench.track_flags = false;
    const long slipped = mismatch_errors(bench, 0, 5), trained = mismatch_errors(bench, 0, 4);
    std::printf("  slipped lane %ld mismatches, trained lane %ld\n", slipped, trained);
    check(slipped > 4000 && trained == 0, "only the slipped lane counts");
    bool all = true;
    for (int c = 0; c < 4; ++c)
        all = all && bench.flagged[0][c] == kInterval;
    std::printf("  %ld of %ld words of channel 0 flagged\n", bench.flagged[0][0], kInterval);
    check(all, "every probe word of the ADC flagged");
    bench.lanes[0]->slip_bits(-1, 1u << 5);
    send(bench, 1, false, 0x0D, 0x00);
    bench.write(kCheckControl, 0x31);
    bench.run_to_fire();
    bench.run_to_fire();
    bench.run_to_fire();
    check((side_read(bench, 0, kCheckStatus) >> 16) == 1, "checks pass again after continuous mode");
}

void latency(Bench &bench) {
    std::printf("lane check: test mode latency 0 and 64\n");
    for (int value : {0, 64}) {
        bench.port[0].latency = value;
        bench.port[1].latency = value;
        bench.write(kCheckControl, 0x131);
        bench.run_to_fire();
        bench.run_to_fire();
        bench.run_to_fire();
        for (int s = 0; s < 2; ++s)
            check((side_read(bench, s, kCheckStatus) >> 16) == 1 && side_read(bench, s, kFailCount) == 0,
                  "clean checks pass at latency " + std::to_string(value));
    }
}

void reset_values(Bench &bench) {
    std::printf("lane check: modes 1 and 2 with the reset window and gates done at 2,071\n");
    bench.port[0].latency = 40;
    bench.port[1].latency = 40;
    set_check(bench, 1, 3, 2304, 5120);
    bench.gates_from_count = true;
    bench.write(kCheckControl, 0x131);
    for (int pulse = 0; pulse < 3; ++pulse)
        bench.run_to_fire();
    check(side_read(bench, 0, kCheckCount) >= 2 && side_read(bench, 0, kSkipCount) == 0,
          "mode 1 checks made, none skipped");
    bench.write(kCheckControl, 0x132);
    for (int pulse = 0; pulse < 34; ++pulse)
        bench.run_to_fire();
    const uint32_t count = side_read(bench, 0, kCheckCount);
    std::printf("  mode 2: %u checks, %u skipped, pulse number %u\n", count, side_read(bench, 0, kSkipCount),
                bench.top->pulse_number);
    check(count >= 1 && count <= 3 && side_read(bench, 0, kSkipCount) == 0, "mode 2 checks the last pulse of an interval");
    bench.gates_from_count = false;
    bench.top->gates_done = 0xff;
}

void right_not_aligned(Bench &bench) {
    std::printf("lane check: right ADC not aligned, left lane late, modes 1 and 2\n");
    for (int mode : {1, 2}) {
        bench.write(kCheckControl, 0x130 | uint32_t(mode));
        bench.run_to_fire();
        bench.top->right_reset = 1;
        const uint32_t right_skips = side_read(bench, 1, kSkipCount);
        bench.lanes[0]->slip_bits(1, 1u << 1);
        const int pulses = mode == 1 ? 2 : 33;
        for (int pulse = 0; pulse < pulses; ++pulse)
            bench.run_to_fire();
        const uint32_t left = side_read(bench, 0, kCheckStatus);
        std::printf("  mode %d: left status %05x, right skips %u\n", mode, left,
                    side_read(bench, 1, kSkipCount) - right_skips);
        check((left & 0xff) == 0x02 && side_read(bench, 0, kFailCount) >= 1, "left check made and failed");
        check(side_read(bench, 1, kSkipCount) > right_skips, "right check skipped");
        bench.lanes[0]->slip_bits(-1, 1u << 1);
        bench.top->right_reset = 0;
        bench.run_cycles(3000);
        bench.run_to_fire();
    }
}

void reset_in_check(Bench &bench) {
    std::printf("lane check: reset of clk_sample between the frames of a check and in a frame\n");
    bench.write(kCheckControl, 0x131);
    bench.run_to_fire();
    bench.run_to(3000);
    check(bench.port[0].mode == 0x08, "pattern on between the frames");
    for (int in_frame = 0; in_frame < 2; ++in_frame) {
        if (in_frame) {
            bench.write(kSpiCommand, 1u << 24 | frame_word(false, 0x30, 0x55));
            bench.run_cycles(100);
        }
        const size_t frames[2] = {bench.port[0].frames.size(), bench.port[1].frames.size()};
        bench.top->sample_reset = 1;
        bool quiet = true;
        for (int cycle = 0; cycle < 30; ++cycle) {
            bench.run_cycles(1);
            if (bench.top->rst_sample)
                quiet = quiet && bench.top->spi_cs_n == 3 && !bench.top->spi_sclk && !bench.top->spi_sdio_drive;
        }
        check(quiet, "chip selects high, clock low and SDIO released during the reset");
        bench.top->sample_reset = 0;
        while (bench.top->rst_sample)
            bench.run_cycles(1);
        const long released = bench.cycle;
        bench.write(kSpiCommand, 1u << 24 | frame_word(false, 0x31, 0x66));
        bench.write(kCheckControl, 0x31);
        check(bench.read(kSpiStatus) & 1, "busy during the wait for the restore frame");
        bench.run_cycles(7);
        bench.write(kSpiCommand, 1u << 24 | frame_word(false, 0x32, 0x77));
        check(bench.read(kSpiStatus) & 2, "second command in the wait refused");
        check(bench.wait_idle(3000), "restore and command sent");
        if (bench.port[1].frames.size() == frames[1] + 1) {
            const long restore = bench.port[1].frames.back().start;
            check(restore - released >= 1024 && restore - released <= 1030, "restore frame 1,024 cycles after the reset");
        } else {
            check(false, "one restore frame to the right ADC");
        }
        check(bench.port[0].frames.size() == frames[0] + 2, "restore and then the command to the left ADC");
        check(bench.port[0].mode == 0x00 || bench.port[0].pending_mode == 0x00, "restore turns the pattern off");
        check(bench.port[0].registers[0x31] == 0x66 && bench.port[0].registers[0x32] == 0,
              "first command sent after the restore, second not sent");
        if (in_frame)
            check(bench.port[0].registers[0x30] == 0, "frame cut by the reset discarded");
        const uint32_t count = side_read(bench, 0, kCheckCount);
        bench.run_to_fire();
        bench.run_to_fire();
        check(side_read(bench, 0, kCheckCount) == count + 1, "check settings taken from the next fire");
        bench.write(kSpiStatus, 2);
        bench.run_to(3000);
    }
    check(bench.contention == 0, "no cycle with two drivers on adc_spi_sdio around the resets");
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::unique_ptr<Bench> owner(new Bench);
    Bench &bench = *owner;
    start_up(bench);
    serial_frames(bench);
    clean_checks(bench);
    slips(bench);
    skipped(bench);
    host_against_schedule(bench);
    continuous(bench);
    latency(bench);
    reset_values(bench);
    right_not_aligned(bench);
    reset_in_check(bench);
    check(bench.contention == 0, "no cycle with two drivers on adc_spi_sdio over the run");
    std::printf("lane_check_tb: %d passed, %d failed, %ld cycles\n", passed, failed, bench.cycle);
    return failed ? 1 : 0;
}
