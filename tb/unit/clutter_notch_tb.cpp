// Clutter notch co-simulation

#include <algorithm>
#include <chrono>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vclutter_notch.h"
#include "clutter_notch.h"
#include "verilated.h"

using namespace flowmon;
using Complex = std::complex<double>;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kLatency = 10;
constexpr uint16_t kValid = 1;
constexpr uint16_t kChange = 1 << 5;

struct Expected {
    NotchedRecord record;
    uint64_t cycle;
};

class Bench {
public:
    Bench() : top(new Vclutter_notch), random(12345) {
        top->clk = 0;
        top->rst = 1;
        for (int probe = 0; probe < 8; ++probe)
            set_frequency(probe, 0x08000000u + 0x00400000u * probe);
        set_interval(5120);
        top->eval();
    }

    std::unique_ptr<Vclutter_notch> top;
    ClutterNotch model;
    std::mt19937 random;

    uint64_t cycle = 0;
    uint64_t records_compared = 0, reports_compared = 0, echo_words_compared = 0;
    uint64_t registers_compared = 0, failures = 0;
    int worst_report_delay = 0;

    std::deque<Expected> expected;
    std::deque<TrackerReport> expected_reports;
    std::deque<EchoPowerBlock> expected_blocks;
    std::vector<uint64_t> last_gate_cycle = std::vector<uint64_t>(8, 0);
    EchoPowerBlock echo_in_progress;
    int echo_words = 0;
    uint32_t frequency[8] = {};
    uint32_t interval = 0;

    // pending inputs for the next cycle
    bool drive_record = false;
    GateRecord record;
    bool record_to_model = true;
    bool drive_write = false, drive_read = false;
    uint32_t register_address = 0, register_data = 0;
    bool drive_wall = false;
    int wall_probe = 0;
    uint16_t wall_proximal = 0, wall_distal = 0;

    bool read_pending = false;
    uint32_t read_expected = 0;
    uint32_t read_address = 0;

    // A write reaches the shadow one cycle after its strobe, so the model
    // takes it after the record of the next cycle.
    bool model_write = false;
    uint32_t model_write_address = 0, model_write_data = 0;
    bool access_open = false;
    bool access_echo = false;
    uint64_t access_cycle = 0;
    int fastest_answer[2] = {1 << 30, 1 << 30}, slowest_answer[2] = {0, 0};

    void fail(const std::string &what) {
        if (failures < 20)
            std::printf("MISMATCH cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
        ++failures;
    }

    void set_frequency(int probe, uint32_t word) {
        frequency[probe] = word;
        top->probe_frequency[probe] = word;
        model.set_probe_frequency(probe, word);
    }

    void set_interval(uint32_t cycles) {
        interval = cycles;
        top->pulse_interval = cycles;
        model.set_pulse_interval(cycles);
    }

    // one clock cycle with the pending inputs
    void step() {
        top->gate_valid = drive_record;
        top->gate_slot = record.slot;
        top->gate_i = uint32_t(record.i) & 0x3FFFF;
        top->gate_q = uint32_t(record.q) & 0x3FFFF;
        top->gate_status = record.status;
        top->gate_pulse = record.pulse;
        top->reg_stb = drive_write || drive_read;
        top->reg_we = drive_write;
        top->reg_addr = register_address;
        top->reg_wdata = register_data;
        top->wall_valid = drive_wall;
        top->wall_probe = wall_probe;
        top->wall_proximal = wall_proximal;
        top->wall_distal = wall_distal;

        // the model sees the same cycle: record first, then the writes of the cycle before
        if (drive_record && record_to_model && !top->rst) {
            NotchedRecord out;
            if (model.process(record, out)) {
                expected.push_back({out, cycle + kLatency});
                if ((record.slot & 63) == 63)
                    last_gate_cycle[record.slot >> 6] = cycle;
            }
            TrackerReport report;
            while (model.take_tracker_report(report))
                expected_reports.push_back(report);
            EchoPowerBlock block;
            while (model.take_echo_block(block))
                expected_blocks.push_back(block);
        }
        if (!top->rst) {
            if (model_write)
                model.write_register(model_write_address, model_write_data);
            model_write = drive_write;
            model_write_address = register_address;
            model_write_data = register_data;
            if (drive_write || drive_read) {
                if (access_open)
                    fail("bench strobed a second access before the answer");
                access_open = true;
                access_cycle = cycle;
                access_echo = drive_read && (register_address & 0xFF000) == kEchoPowerBase &&
                              (register_address & 0xFFF) < 512;
            }
            if (drive_read) {
                read_pending = true;
                read_address = register_address;
                read_expected = model.read_register(register_address);
            }
            if (drive_wall)
                model.wall_result(wall_probe, wall_proximal, wall_distal);
        } else {
            model_write = false;
            access_open = false;
        }
        drive_record = drive_write = drive_read = drive_wall = false;

        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;
        observe();
    }

    void observe() {
        if (top->notch_valid) {
            if (expected.empty()) {
                fail("notched record with none expected");
            } else {
                const Expected e = expected.front();
                expected.pop_front();
                const NotchedRecord &r = e.record;
                if (top->notch_slot != r.slot || int16_t(top->notch_i) != r.i ||
                    int16_t(top->notch_q) != r.q || top->notch_status != r.status ||
                    top->notch_pulse != r.pulse || cycle != e.cycle) {
                    char text[200];
                    std::snprintf(text, sizeof text,
                                  "pulse %u slot %u: rtl (%d, %d) status %x, model (%d, %d) status %x, "
                                  "cycle %llu vs %llu",
                                  r.pulse, r.slot, int16_t(top->notch_i), int16_t(top->notch_q),
                                  top->notch_status, r.i, r.q, r.status,
                                  (unsigned long long)cycle, (unsigned long long)e.cycle);
                    fail(text);
                }
                ++records_compared;
            }
        }
        if (top->track_valid) {
            if (expected_reports.empty()) {
                fail("tracker report with none expected");
            } else {
                const TrackerReport r = expected_reports.front();
                expected_reports.pop_front();
                if (top->track_probe != r.probe || top->track_pulse != r.pulse ||
                    top->track_proximal != r.proximal || top->track_distal != r.distal) {
                    char text[200];
                    std::snprintf(text, sizeof text,
                                  "tracker probe %d pulse %u: rtl %06x %06x, model %06x %06x",
                                  r.probe, r.pulse, top->track_proximal, top->track_distal,
                                  r.proximal, r.distal);
                    fail(text);
                }
                worst_report_delay = std::max(
                    worst_report_delay, int(cycle - last_gate_cycle[top->track_probe]));
                ++reports_compared;
            }
        }
        if (top->echo_valid) {
            if (top->echo_slot != echo_words)
                fail("echo stream out of order");
            echo_in_progress.interval = top->echo_interval;
            echo_in_progress.power[echo_words & 511] = top->echo_power;
            echo_in_progress.count[(echo_words >> 6) & 7] = top->echo_count;
            if (++echo_words == 512) {
                echo_words = 0;
                if (expected_blocks.empty()) {
                    fail("echo block with none expected");
                } else {
                    const EchoPowerBlock b = expected_blocks.front();
                    expected_blocks.pop_front();
                    if (b.interval != echo_in_progress.interval)
                        fail("echo block interval");
                    for (int slot = 0; slot < 512; ++slot)
                        if (b.power[slot] != echo_in_progress.power[slot]) {
                            fail("echo power slot " + std::to_string(slot) + ": rtl " +
                                 std::to_string(echo_in_progress.power[slot]) + " model " +
                                 std::to_string(b.power[slot]));
                            break;
                        }
                    for (int probe = 0; probe < 8; ++probe)
                        if (b.count[probe] != echo_in_progress.count[probe])
                            fail("echo count probe " + std::to_string(probe));
                    echo_words_compared += 512;
                }
            }
        }
        if (top->reg_ack) {
            if (!access_open)
                fail("register answer with no access open");
            access_open = false;
            const int delay = int(cycle - access_cycle);
            fastest_answer[access_echo] = std::min(fastest_answer[access_echo], delay);
            slowest_answer[access_echo] = std::max(slowest_answer[access_echo], delay);
            if (read_pending) {
                read_pending = false;
                if (top->reg_rdata != read_expected) {
                    char text[120];
                    std::snprintf(text, sizeof text, "register %05x: rtl %08x model %08x",
                                  read_address, top->reg_rdata, read_expected);
                    fail(text);
                }
                ++registers_compared;
            }
        }
    }

    void idle(int cycles) {
        for (int n = 0; n < cycles; ++n)
            step();
    }

    void reset(int cycles) {
        top->rst = 1;
        idle(cycles);
        model.reset();
        expected.clear();
        expected_reports.clear();
        expected_blocks.clear();
        echo_words = 0;
        read_pending = false;
        top->rst = 0;
    }

    void wait_ready() {
        int waited = 0;
        while (!top->ready && waited < 5000) {
            step();
            ++waited;
        }
        if (!top->ready)
            fail("never ready after reset");
        std::printf("  ready %d cycles after reset\n", waited);
    }

    void write(uint32_t address, uint32_t data) {
        drive_write = true;
        register_address = address;
        register_data = data;
        step();
        while (!top->reg_ack)
            step();
    }

    // read and compare, waiting for the answer
    void read(uint32_t address) {
        drive_read = true;
        register_address = address;
        step();
        int waited = 0;
        while (read_pending && waited < 2000) {
            step();
            ++waited;
        }
        if (read_pending) {
            fail("register read never answered");
            read_pending = false;
        }
    }

    // Each pulse's records fall inside their own pulse interval, as the
    // collector sends them, so a late pulse followed by an early one puts two
    // pulses back to back, which is the tightest case for the trackers.
    enum Placement { kEarly, kLate, kAnywhere };
    uint64_t window = 0;

    void pulse(const std::vector<GateRecord> &records, int gap, Placement placement) {
        const uint64_t length = records.size() * uint64_t(1 + gap);
        const uint64_t latest = window + interval - length;
        std::uniform_int_distribution<uint64_t> anywhere(window, latest);
        uint64_t start = placement == kEarly ? window : placement == kLate ? latest : anywhere(random);
        start = std::max(start, cycle);
        idle(int(start - cycle));
        std::uniform_int_distribution<int> spread(0, std::max(gap, 0));
        for (const GateRecord &r : records) {
            if (gap > 0)
                idle(spread(random));
            drive_record = true;
            record = r;
            step();
        }
        window = std::max(window + interval, cycle);
    }

    void drain() { idle(40); }

    void compare_quiet_state() {
        for (int probe = 0; probe < 8; ++probe) {
            read(probe_register(probe, kNotchTrackProximal));
            read(probe_register(probe, kNotchTrackDistal));
            read(probe_register(probe, kNotchActiveWalls));
            const uint32_t word = top->wall_frequency[probe];
            const uint32_t model_word = (model.tracker_phase(probe, 1) >> 8) << 16 |
                                        (model.tracker_phase(probe, 0) >> 8);
            if (word != model_word)
                fail("wall frequency output of probe " + std::to_string(probe));
            if (((top->settling_count >> (8 * probe)) & 0xFF) != model.settling_count(probe))
                fail("settling count output of probe " + std::to_string(probe));
        }
        for (uint32_t address : {kEchoIntervalAddress, kEchoCountAddress + 3u, kEchoPowerBase + 0u,
                                 kEchoPowerBase + 77u, kEchoPowerBase + 511u})
            read(address);
    }

    bool finished_cleanly() {
        drain();
        idle(1200);
        if (!expected.empty())
            fail(std::to_string(expected.size()) + " notched records missing");
        if (!expected_reports.empty())
            fail(std::to_string(expected_reports.size()) + " tracker reports missing");
        if (!expected_blocks.empty())
            fail(std::to_string(expected_blocks.size()) + " echo blocks missing");
        return failures == 0;
    }
};

// Signals

int32_t clip18(double value) {
    const long v = std::lround(value);
    return int32_t(std::max(-131072L, std::min(131071L, v)));
}

struct Scene {
    double clutter[8];
    double proximal_hertz[8], distal_hertz[8];
    double proximal_gate[8], distal_gate[8];
    double blood = 200.0;
    double noise = 20.0;
};

Scene make_scene(std::mt19937 &random) {
    Scene scene;
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    for (int probe = 0; probe < 8; ++probe) {
        scene.clutter[probe] = 20000.0 + 110000.0 * unit(random);
        scene.proximal_hertz[probe] = 10.0 + 60.0 * unit(random);
        scene.distal_hertz[probe] = -scene.proximal_hertz[probe] * (0.5 + unit(random));
        scene.proximal_gate[probe] = 10 + 8 * unit(random);
        scene.distal_gate[probe] = 40 + 12 * unit(random);
    }
    return scene;
}

std::vector<GateRecord> scene_pulse(const Scene &scene, uint32_t pulse, const uint16_t status[8],
                                    std::mt19937 &random) {
    std::normal_distribution<double> noise(0.0, scene.noise);
    std::vector<GateRecord> records(512);
    for (int slot = 0; slot < 512; ++slot) {
        const int probe = slot >> 6, gate = slot & 63;
        const double t = pulse / 12500.0;
        const double dp = (gate - scene.proximal_gate[probe]) / 1.5;
        const double dd = (gate - scene.distal_gate[probe]) / 1.5;
        Complex x = std::polar(scene.clutter[probe] * std::exp(-dp * dp),
                               2 * kPi * scene.proximal_hertz[probe] * t) +
                    std::polar(scene.clutter[probe] * std::exp(-dd * dd),
                               2 * kPi * scene.distal_hertz[probe] * t + 1.0);
        if (gate > scene.proximal_gate[probe] && gate < scene.distal_gate[probe])
            x += std::polar(scene.blood, 2 * kPi * 1500.0 * t + 0.3 * gate);
        x += Complex(noise(random), noise(random));
        records[slot].slot = uint16_t(slot);
        records[slot].i = clip18(x.real());
        records[slot].q = clip18(x.imag());
        records[slot].status = status[probe];
        records[slot].pulse = pulse;
    }
    return records;
}

std::vector<GateRecord> random_pulse(uint32_t pulse, const uint16_t status[8], std::mt19937 &random) {
    std::uniform_int_distribution<int> kind(0, 9);
    std::uniform_int_distribution<int32_t> any(-131072, 131071);
    std::vector<GateRecord> records(512);
    for (int slot = 0; slot < 512; ++slot) {
        records[slot].slot = uint16_t(slot);
        const int k = kind(random);
        records[slot].i = k == 0 ? -131072 : k == 1 ? 131071 : any(random);
        records[slot].q = k == 0 ? -131072 : k == 2 ? 131071 : any(random);
        records[slot].status = status[slot >> 6];
        records[slot].pulse = pulse;
    }
    return records;
}

void all_status(uint16_t status[8], uint16_t value) {
    for (int probe = 0; probe < 8; ++probe)
        status[probe] = value;
}

// Scenarios

void directed_clutter(Bench &bench, uint32_t &pulse) {
    std::printf("directed: strong clutter, moving walls, back to back and spread pulses\n");
    const Scene scene = make_scene(bench.random);
    uint16_t status[8];
    all_status(status, kValid);
    for (int probe = 0; probe < 8; ++probe) {
        bench.write(probe_register(probe, kNotchWallProximal), uint32_t(scene.proximal_gate[probe] * 256));
        bench.write(probe_register(probe, kNotchWallDistal), uint32_t(scene.distal_gate[probe] * 256));
    }
    for (int n = 0; n < 160; ++n, ++pulse) {
        const int gap = n < 64 ? 0 : (n % 3 == 0 ? 2 : 0);
        bench.pulse(scene_pulse(scene, pulse, status, bench.random), gap,
                    n % 2 == 0 ? Bench::kLate : Bench::kEarly);
        if (n % 40 == 39) {
            bench.drain();
            bench.idle(300);
            bench.compare_quiet_state();
        }
    }
}

void directed_mode_change(Bench &bench, uint32_t &pulse) {
    std::printf("directed: mode changes, one probe and all probes back to back\n");
    const Scene scene = make_scene(bench.random);
    uint16_t status[8];
    while (pulse % 32 != 0) {
        all_status(status, kValid);
        bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kAnywhere);
    }
    for (int round = 0; round < 4; ++round) {
        all_status(status, kValid);
        if (round % 2 == 0) {
            bench.set_frequency(3, bench.frequency[3] + 0x01000000u);
            status[3] = kChange;
        } else {
            bench.set_interval(bench.interval == 5120 ? 7000 : 5120);
            for (int probe = 0; probe < 8; ++probe)
                bench.set_frequency(probe, bench.frequency[probe] ^ 0x00300000u);
            all_status(status, kChange);
        }
        bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kLate);
        all_status(status, kValid);
        for (int n = 0; n < 31; ++n)
            bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0,
                        n % 2 == 0 ? Bench::kEarly : Bench::kLate);
    }
    bench.drain();
    bench.idle(300);
    bench.compare_quiet_state();
}

void random_traffic(Bench &bench, uint32_t &pulse, int pulses) {
    std::printf("random: records, statuses, registers and wall results\n");
    std::uniform_int_distribution<int> coin(0, 99);
    std::uniform_int_distribution<uint32_t> word(0, 0xFFFFFFFFu);
    const uint32_t offsets[] = {kNotchPole,     kNotchGain,    kNotchSmoothing, kNotchWindow,
                                kNotchWallProximal, kNotchWallDistal, kNotchControl,
                                kNotchSettling, kNotchEchoShift};
    int last_change = -10;
    for (int n = 0; n < pulses; ++n, ++pulse) {
        uint16_t status[8];
        for (int probe = 0; probe < 8; ++probe) {
            const int c = coin(bench.random);
            status[probe] = c < 8 ? 0 : kValid;
        }
        if (coin(bench.random) < 6 && n - last_change > 2) {
            const int probe = coin(bench.random) % 8;
            bench.set_frequency(probe, word(bench.random) >> 2);
            status[probe] = kChange;
            last_change = n;
        }
        auto records = coin(bench.random) < 50 ? random_pulse(pulse, status, bench.random)
                                                : scene_pulse(make_scene(bench.random), pulse, status,
                                                              bench.random);
        std::uniform_int_distribution<int> gaps(0, 2);
        const int gap = gaps(bench.random);
        std::uniform_int_distribution<int> spread(0, std::max(gap, 0));
        const int placement = coin(bench.random) % 3;
        const uint64_t length = 512 * uint64_t(1 + gap);
        const uint64_t latest = bench.window + bench.interval - length;
        uint64_t start = placement == 0 ? bench.window : placement == 1 ? latest
                         : bench.window + (latest - bench.window) / 2;
        bench.idle(int(std::max(start, bench.cycle) - bench.cycle));
        for (const GateRecord &r : records) {
            if (gap > 0)
                bench.idle(spread(bench.random));
            bench.drive_record = true;
            bench.record = r;
            // registers and wall results land on record cycles too
            if (!bench.access_open && coin(bench.random) < 1) {
                bench.drive_write = true;
                const int probe = coin(bench.random) % 8;
                const uint32_t offset = offsets[coin(bench.random) % 9];
                uint32_t data = word(bench.random);
                if (offset == kNotchPole)
                    data = 50000 + data % 15000;
                if (offset == kNotchWallProximal || offset == kNotchWallDistal)
                    data %= 0x4400;
                bench.register_address = probe_register(probe, offset);
                bench.register_data = data;
            } else if (coin(bench.random) < 1) {
                bench.drive_wall = true;
                bench.wall_probe = coin(bench.random) % 8;
                bench.wall_proximal = uint16_t(word(bench.random) % 0x2000);
                bench.wall_distal = uint16_t(0x2000 + word(bench.random) % 0x2400);
            }
            bench.step();
        }
        bench.window = std::max(bench.window + bench.interval, bench.cycle);
        if (n % 25 == 24) {
            bench.drain();
            bench.idle(300);
            bench.compare_quiet_state();
        }
    }
}

void boundary_collisions(Bench &bench, uint32_t &pulse) {
    std::printf("directed: writes and wall results at the boundary record, echo reads during the stream\n");
    uint16_t status[8];
    all_status(status, kValid);
    const Scene scene = make_scene(bench.random);
    while (pulse % 32 != 31)
        bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kAnywhere);
    bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kLate);

    // the boundary record of this pulse shares its cycle with a write and a wall result
    auto records = scene_pulse(scene, pulse++, status, bench.random);
    for (size_t n = 0; n < records.size(); ++n) {
        bench.drive_record = true;
        bench.record = records[n];
        if (n == 0) {
            bench.drive_write = true;
            bench.register_address = probe_register(0, kNotchGain);
            bench.register_data = 5000;
            bench.drive_wall = true;
            bench.wall_probe = 0;
            bench.wall_proximal = 0x0C80;
            bench.wall_distal = 0x2F00;
        }
        bench.step();
    }
    bench.window = std::max(bench.window + bench.interval, bench.cycle);

    // echo reads while the finished block streams out
    for (uint32_t slot : {0u, 200u, 511u})
        bench.read(kEchoPowerBase + slot);
    bench.read(kEchoIntervalAddress);
    for (int n = 0; n < 33; ++n)
        bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0,
                    n % 2 == 0 ? Bench::kLate : Bench::kEarly);
    bench.drain();
    bench.idle(300);
    bench.compare_quiet_state();
}

void reset_mid_pulse(Bench &bench, uint32_t &pulse) {
    std::printf("directed: reset in mid-pulse, records during start-up, access right after reset\n");
    uint16_t status[8];
    all_status(status, kValid);
    auto records = random_pulse(pulse, status, bench.random);
    for (int slot = 0; slot < 300; ++slot) {
        bench.drive_record = true;
        bench.record = records[slot];
        bench.step();
    }
    bench.reset(4);

    // first cycle after reset: a register read and an echo read
    bench.read(probe_register(2, kNotchGain));
    bench.read(kEchoPowerBase + 9);
    bench.read(kEchoIntervalAddress);

    // records while the unit starts are dropped by the unit and not given to the model
    for (int slot = 300; slot < 400; ++slot) {
        bench.drive_record = true;
        bench.record = records[slot];
        bench.record_to_model = false;
        bench.step();
    }
    bench.record_to_model = true;
    bench.wait_ready();
    for (int slot = 400; slot < 512; ++slot) {
        bench.drive_record = true;
        bench.record = records[slot];
        bench.step();
    }
    ++pulse;
    const Scene scene = make_scene(bench.random);
    bench.window = bench.cycle;
    for (int n = 0; n < 70; ++n, ++pulse)
        bench.pulse(scene_pulse(scene, pulse, status, bench.random), 0,
                    n % 2 == 0 ? Bench::kLate : Bench::kEarly);
    bench.drain();
    bench.idle(300);
    bench.compare_quiet_state();
}

// a legal value for each writable register, random otherwise
uint32_t register_value(uint32_t offset, std::mt19937 &random) {
    std::uniform_int_distribution<uint32_t> word(0, 0xFFFFFFFFu);
    const uint32_t r = word(random);
    switch (offset) {
    case kNotchPole: return 55000 + r % 8000;
    case kNotchGain: return 256 + r % 3800;
    case kNotchWallProximal: return 0x0800 + r % 0x1000;
    case kNotchWallDistal: return 0x2800 + r % 0x1000;
    default: return r;
    }
}

void copy_window(Bench &bench, uint32_t &pulse) {
    std::printf("directed: host writes and wall results from 3 cycles before to 9 after the boundary record\n");
    uint16_t status[8];
    all_status(status, kValid);
    const Scene scene = make_scene(bench.random);
    const uint32_t fields[] = {kNotchGain,  kNotchWallProximal, kNotchSettling,  kNotchPole,   kNotchWindow,
                               kNotchWallDistal, kNotchEchoShift, kNotchSmoothing, kNotchControl};
    std::uniform_int_distribution<uint32_t> word(0, 0xFFFFFFFFu);
    int round = 0;
    for (int offset = -3; offset <= 9; ++offset, ++round) {
        while (pulse % 32 != 0)
            bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kAnywhere);
        const auto records = scene_pulse(scene, pulse++, status, bench.random);
        const int probe = (round * 3) % 8;
        const uint32_t field = fields[round % 9];
        const int wall = (round * 5 + 1) % 8;
        const uint64_t start = std::max(bench.window + 4, bench.cycle + 4);
        bench.idle(int(start - 4 - bench.cycle));

        // record n goes in step n, the accesses in steps offset to offset + 2
        for (int n = -4; n < 512; ++n) {
            if (n >= 0) {
                bench.drive_record = true;
                bench.record = records[n];
            }
            if (n == offset) {
                bench.drive_write = true;
                bench.register_address = probe_register(probe, field);
                bench.register_data = register_value(field, bench.random);
            }
            if (n >= offset && n <= offset + 2) {
                bench.drive_wall = true;
                bench.wall_probe = n == offset + 1 ? (wall + 1) % 8 : wall;
                bench.wall_proximal = uint16_t(0x0600 + word(bench.random) % 0x1400);
                bench.wall_distal = uint16_t(0x2400 + word(bench.random) % 0x1400);
            }
            bench.step();
        }
        bench.window = std::max(bench.window + bench.interval, bench.cycle);
        bench.pulse(scene_pulse(scene, pulse++, status, bench.random), 0, Bench::kEarly);
        bench.drain();
        bench.idle(300);
        bench.compare_quiet_state();
    }
}

void register_sweep(Bench &bench) {
    std::printf("directed: every register of every probe, each read right after its write\n");
    for (int probe = 0; probe < 8; ++probe)
        for (uint32_t offset = 0x30; offset < 0x40; ++offset) {
            const uint32_t address = probe_register(probe, offset);
            bench.read(address);
            bench.write(address, register_value(offset, bench.random));
            bench.read(address);
        }
    for (int probe = 0; probe < 8; ++probe)
        for (uint32_t offset : {0x00u, 0x2Fu, 0x40u, 0xFFu})
            bench.read(probe_register(probe, offset));
    bench.write(kEchoIntervalAddress, 0x12345678u);
    bench.write(kEchoPowerBase + 5u, 0x12345678u);
    for (uint32_t address : {kEchoIntervalAddress, kEchoIntervalAddress + 1u, kEchoCountAddress - 1u,
                             kEchoCountAddress + 8u, kEchoPowerBase + 0x3FFu, kEchoPowerBase + 0x400u,
                             kEchoPowerBase + 0xFFFu})
        bench.read(address);
    for (int probe = 0; probe < 8; ++probe)
        bench.read(kEchoCountAddress + uint32_t(probe));
    for (uint32_t slot : {0u, 63u, 64u, 300u, 511u})
        bench.read(kEchoPowerBase + slot);
}

void reset_accesses(Bench &bench, uint32_t &pulse) {
    std::printf("directed: a write and a wall result in the first cycle after reset, read back at once\n");
    bench.reset(3);
    bench.drive_wall = true;
    bench.wall_probe = 5;
    bench.wall_proximal = 0x0A40;
    bench.wall_distal = 0x2C80;
    bench.write(probe_register(4, kNotchPole), 60001);
    bench.read(probe_register(4, kNotchPole));
    bench.read(probe_register(5, kNotchActiveWalls));
    bench.write(probe_register(6, kNotchGain), 777);
    bench.read(probe_register(6, kNotchGain));
    bench.read(probe_register(6, kNotchTrackDistal));
    bench.wait_ready();

    uint16_t status[8];
    all_status(status, kValid);
    const Scene scene = make_scene(bench.random);
    bench.window = bench.cycle;
    for (int n = 0; n < 40; ++n, ++pulse)
        bench.pulse(scene_pulse(scene, pulse, status, bench.random), 0,
                    n % 2 == 0 ? Bench::kLate : Bench::kEarly);
    bench.drain();
    bench.idle(300);
    bench.compare_quiet_state();
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const auto start = std::chrono::steady_clock::now();
    Bench bench;

    std::printf("reset and start-up\n");
    bench.reset(5);
    bench.wait_ready();
    bench.compare_quiet_state();

    uint32_t pulse = 0;
    directed_clutter(bench, pulse);
    directed_mode_change(bench, pulse);
    register_sweep(bench);
    random_traffic(bench, pulse, 150);
    boundary_collisions(bench, pulse);
    copy_window(bench, pulse);
    reset_mid_pulse(bench, pulse);
    reset_accesses(bench, pulse);
    random_traffic(bench, pulse, 60);

    const bool clean = bench.finished_cleanly();
    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("compared %llu notched records, %llu tracker reports, %llu echo words, %llu register "
                "reads in %llu cycles (%.1f s)\n",
                (unsigned long long)bench.records_compared, (unsigned long long)bench.reports_compared,
                (unsigned long long)bench.echo_words_compared,
                (unsigned long long)bench.registers_compared, (unsigned long long)bench.cycle, seconds);
    std::printf("longest gate 63 to tracker report: %d cycles (limit 448)\n", bench.worst_report_delay);
    std::printf("register answers %d to %d cycles after the strobe, echo power reads %d to %d\n",
                bench.fastest_answer[0], bench.slowest_answer[0], bench.fastest_answer[1],
                bench.slowest_answer[1]);
    if (bench.worst_report_delay > 440)
        bench.fail("tracker update too slow for back to back pulses");
    std::printf("clutter_notch_tb: %s\n", bench.failures == 0 && clean ? "passed" : "FAILED");
    return bench.failures == 0 && clean ? 0 : 1;
}
