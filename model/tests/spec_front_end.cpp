// Receive front end tests from the specification

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

#include "front_end.h"
#include "spec_cases.h"

using namespace flowmon;

namespace {

int32_t table_cos(int address) { return int32_t(std::lround(131071.0 * std::cos(2 * M_PI * address / 512.0))); }
int32_t table_sin(int address) { return int32_t(std::lround(-131071.0 * std::sin(2 * M_PI * address / 512.0))); }

int bit_length(int value) {
    int bits = 0;
    while (value) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

int32_t saturate(int64_t value, int bits) {
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    int64_t low = -(int64_t(1) << (bits - 1));
    return int32_t(value < low ? low : value > high ? high : value);
}

int32_t sample_value(uint16_t word) { return int32_t(word & 0x3FFF) - ((word & 0x2000) ? 0x4000 : 0); }

// acc / 2^shift rounded to the nearest integer, halves to the even one
int64_t round_half_even(int64_t acc, int shift) {
    if (shift == 0)
        return acc;
    const int64_t unit = int64_t(1) << shift;
    const int64_t low = acc >= 0 ? acc / unit : -((-acc + unit - 1) / unit);
    const int64_t remainder = acc - low * unit;
    if (2 * remainder > unit || (2 * remainder == unit && low % 2 != 0))
        return low + 1;
    return low;
}

// Reference front end
struct Reference {
    struct Stage {
        std::deque<int64_t> history_i, history_q;
        int phase = 0;
        bool pending_start = false;
        bool pending_clear = false;
    };

    std::array<Stage, 4> stages;
    int gate_count = 2047;

    struct Output {
        bool valid;
        int64_t i, q;
        bool start, clear;
    };

    Output step(Stage &stage, int64_t i, int64_t q, bool start, bool clear, int length, int decimation,
                int shift, bool last) {
        if (clear) {
            stage.history_i.clear();
            stage.history_q.clear();
        }
        stage.history_i.push_back(i);
        stage.history_q.push_back(q);
        while (int(stage.history_i.size()) > length) {
            stage.history_i.pop_front();
            stage.history_q.pop_front();
        }
        int64_t sum_i = 0, sum_q = 0;
        for (int64_t value : stage.history_i) sum_i += value;
        for (int64_t value : stage.history_q) sum_q += value;

        bool emit = false;
        if (start) stage.phase = 0;
        if (stage.phase >= decimation - 1) {
            emit = true;
            stage.phase = 0;
        } else {
            ++stage.phase;
        }
        stage.pending_start |= start;
        stage.pending_clear |= clear;
        Output out{false, 0, 0, false, false};
        if (emit) {
            out.valid = true;
            const int64_t rounded_i = round_half_even(sum_i, shift);
            const int64_t rounded_q = round_half_even(sum_q, shift);
            out.i = last ? saturate(rounded_i, 18) : rounded_i;
            out.q = last ? saturate(rounded_q, 18) : rounded_q;
            out.start = stage.pending_start;
            out.clear = stage.pending_clear;
            stage.pending_start = stage.pending_clear = false;
        }
        return out;
    }

    PulseResult pulse(const FrontEndSettings &settings, bool load, uint32_t pri, uint8_t generation,
                      const std::vector<SampleWord> &samples) {
        PulseResult result;
        uint32_t frequency = settings.frequency[settings.select ? 1 : 0];
        bool frame_loss = false, saturation = false, slip = false;

        for (uint32_t cycle = 0; cycle < pri; ++cycle) {
            const SampleWord &word = samples[cycle];

            // flag the word
            if ((word.word & 0x4000) || !word.started) frame_loss = true;
            int32_t sample = sample_value(word.word);
            if (word.started && (sample == -8192 || sample == 8191)) saturation = true;
            if (word.word & 0x8000) slip = true;

            // mix
            int64_t x = word.started ? sample : 0;
            int address = int((uint32_t(uint64_t(cycle) * frequency) >> 23) & 511);
            int64_t u_i = (x * table_cos(address) + 4096) >> 13;
            int64_t u_q = (x * table_sin(address) + 4096) >> 13;

            // filter
            Output value{true, u_i, u_q, cycle == 0, cycle == 0 && load};
            for (int s = 0; s < 4 && value.valid; ++s) {
                int shift = s == 3 ? settings.gate_shift : bit_length(settings.length[s] - 1);
                value = step(stages[s], value.i, value.q, value.start, value.clear, settings.length[s],
                             settings.decimation[s], shift, s == 3);
            }
            if (!value.valid) continue;

            // select and store the gate
            if (value.start)
                gate_count = 0;
            else if (gate_count < 2047)
                ++gate_count;
            int gate = gate_count - settings.gate_delay;
            if (gate >= 0 && gate < 64 && cycle + 23 <= pri - 1) {
                result.gates[gate].i = int32_t(value.i);
                result.gates[gate].q = int32_t(value.q);
                ++result.stored;
            }
        }

        bool valid = !frame_loss && !slip && !load;
        result.status = uint16_t((valid ? 1 : 0) | (frame_loss ? 2 : 0) | (saturation ? 4 : 0) | (slip ? 8 : 0) |
                                 (load ? 0x20 : 0) | (settings.select ? 0x40 : 0) |
                                 ((samples[pri - 1].phase & 15) << 8) | ((generation & 15) << 12));
        return result;
    }
};

PulseTiming timing_of(uint32_t pulse, uint32_t pri, uint8_t load_mask, uint8_t generation) {
    PulseTiming timing;
    timing.pulse_number = pulse;
    timing.pri = pri;
    timing.interval_start = pulse % 32 == 0;
    timing.mode_load = load_mask;
    timing.generation.fill(generation);
    return timing;
}

std::vector<SampleWord> noise(std::mt19937 &random, uint32_t pri, int amplitude) {
    std::vector<SampleWord> samples(pri);
    std::uniform_int_distribution<int> value(-amplitude, amplitude - 1);
    for (auto &word : samples) word.word = uint16_t(value(random) & 0x3FFF);
    return samples;
}

int compare(const PulseResult &model, const PulseResult &expected) {
    int errors = 0;
    for (int gate = 0; gate < 64; ++gate) {
        if (model.gates[gate].i != expected.gates[gate].i || model.gates[gate].q != expected.gates[gate].q) {
            if (errors < 4)
                std::fprintf(stderr, "gate %d: model %d %d, expected %d %d\n", gate, model.gates[gate].i,
                             model.gates[gate].q, expected.gates[gate].i, expected.gates[gate].q);
            ++errors;
        }
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(model.status, expected.status);
    CHECK_EQ(model.stored, expected.stored);
    return errors;
}

void dds_table_values() {
    std::array<int32_t, 1024> table = dds_table();
    int errors = 0;
    for (int address = 0; address < 512; ++address) {
        if (dds_cos(address) != table_cos(address) || dds_negative_sin(address) != table_sin(address)) ++errors;
        if (table[address] != table_cos(address) || table[512 + address] != table_sin(address)) ++errors;
    }
    CHECK_EQ(errors, 0);
    CHECK_EQ(table_cos(0), 131071);
    CHECK_EQ(table_cos(256), -131071);
    CHECK_EQ(table_sin(128), -131071);
    CHECK_EQ(table_cos(128), 0);

    // compare the RTL table file
    std::FILE *file = std::fopen("rtl/dds_table.hex", "r");
    CHECK(file != nullptr);
    if (!file) return;
    unsigned word = 0;
    int lines = 0;
    int mismatches = 0;
    while (std::fscanf(file, "%x", &word) == 1) {
        int32_t expected = lines < 512 ? table_cos(lines) : table_sin(lines - 512);
        if (word != (uint32_t(expected) & 0x3FFFF)) ++mismatches;
        ++lines;
    }
    std::fclose(file);
    CHECK_EQ(lines, 1024);
    CHECK_EQ(mismatches, 0);
}

void settings_registers() {
    FrontEndSettings defaults;
    std::array<uint32_t, 6> words = defaults.to_registers();
    CHECK_EQ(words[0], 0x08000000u);
    CHECK_EQ(words[1], 0x10000000u);
    CHECK_EQ(words[2], 0u);
    CHECK_EQ(words[3], 0x0103070Fu);
    CHECK_EQ(words[4], 0x00010103u);
    CHECK_EQ(words[5], 0x00010040u);
    CHECK_EQ(defaults.spacing(), 16);

    // set every bit
    std::array<uint32_t, 6> ones;
    ones.fill(0xFFFFFFFFu);
    FrontEndSettings top = FrontEndSettings::from_registers(ones);
    CHECK(top.select);
    for (int s = 0; s < 4; ++s) {
        CHECK_EQ(top.length[s], 64);
        CHECK_EQ(top.decimation[s], 16);
    }
    CHECK_EQ(top.gate_delay, 1023);
    CHECK_EQ(top.gate_shift, 7);
    CHECK_EQ(top.spacing(), 65536);
    std::array<uint32_t, 6> back = top.to_registers();
    CHECK_EQ(back[2], 1u);
    CHECK_EQ(back[3], 0x3F3F3F3Fu);
    CHECK_EQ(back[4], 0x0F0F0F0Fu);
    CHECK_EQ(back[5], 0x000703FFu);
}

void gate_fit_rule() {
    FrontEndSettings settings;
    settings.decimation = {4, 2, 2, 1};
    settings.gate_delay = 254;
    CHECK(settings.fits(5120));
    CHECK(settings.fits(5111));
    CHECK(!settings.fits(5110));
    settings.gate_delay = 255;
    CHECK(!settings.fits(5120));

    // try D = 64
    settings.decimation = {4, 4, 4, 1};
    settings.gate_delay = 15;
    CHECK(settings.fits(5120));
    settings.gate_delay = 16;
    CHECK(!settings.fits(5120));

    // 13 x 6 = 78 is the widest spacing that K1 to K4 can make with 64 gates
    settings.decimation = {13, 6, 1, 1};
    settings.gate_delay = 0;
    CHECK(settings.fits(5120));
    settings.decimation = {16, 5, 1, 1};
    CHECK(!settings.fits(5120));
}

// Round the mixer
void mixer_rounding() {
    FrontEndSettings settings;
    settings.frequency = {0, 0};
    settings.length = {1, 1, 1, 1};
    settings.decimation = {1, 1, 1, 1};
    settings.gate_delay = 100;
    settings.gate_shift = 0;

    FrontEnd front_end;
    front_end.write_shadow(settings);
    std::vector<SampleWord> samples(5120);
    const int32_t inputs[] = {1, -1, 4096, -4096, 8191, -8192, 0, 2};
    // Expect halves to round up, since 4096 and -4096 give x C = 4096 mod 8192.
    const int32_t expected[] = {16, -16, 65536, -65535, 131055, -131071, 0, 32};
    for (int index = 0; index < 8; ++index) samples[100 + index].word = uint16_t(inputs[index] & 0x3FFF);
    PulseResult result = front_end.run_pulse(timing_of(0, 5120, 0xFF, 1), 0, samples);
    for (int index = 0; index < 8; ++index) {
        CHECK_EQ(result.gates[index].i, expected[index]);
        CHECK_EQ(result.gates[index].q, 0);
    }
    CHECK_EQ(result.stored, 64);
    CHECK_EQ(result.status, 0x1024);
}

void random_pulses() {
    struct Setup {
        std::array<int, 4> length, decimation;
        int gate_delay, gate_shift;
        uint32_t frequency;
        uint32_t pri;
    };
    const Setup setups[] = {
        {{16, 8, 4, 2}, {4, 2, 2, 1}, 64, 1, 0x08000000u, 5120},
        {{1, 1, 1, 1}, {1, 1, 1, 1}, 0, 0, 0x12345679u, 5120},
        {{64, 64, 64, 64}, {1, 1, 1, 1}, 300, 7, 0xF0000001u, 5120},
        {{33, 17, 9, 5}, {16, 1, 1, 1}, 3, 3, 0x7FFFFFFFu, 6000},
        {{2, 3, 5, 7}, {2, 3, 2, 5}, 7, 2, 0x80000000u, 5120},
        {{64, 1, 64, 1}, {1, 16, 1, 4}, 0, 5, 0x01000000u, 65535},
    };
    std::mt19937 random(11);
    int setup_index = 0;
    for (const Setup &setup : setups) {
        FrontEndSettings settings;
        settings.length = setup.length;
        settings.decimation = setup.decimation;
        settings.gate_delay = setup.gate_delay;
        settings.gate_shift = setup.gate_shift;
        settings.frequency = {setup.frequency, ~setup.frequency};
        settings.select = setup_index % 2;

        FrontEnd front_end;
        Reference reference;
        front_end.write_shadow(settings);
        for (uint32_t pulse = 0; pulse < 3; ++pulse) {
            bool load = pulse == 0;
            std::vector<SampleWord> samples = noise(random, setup.pri, 8192);
            PulseResult model = front_end.run_pulse(timing_of(pulse, setup.pri, load ? 0x08 : 0, 3), 3, samples);
            PulseResult expected = reference.pulse(settings, load, setup.pri, 3, samples);
            compare(model, expected);
        }
        ++setup_index;
    }
}

// Saturate stage 4
void gate_shift_saturation() {
    FrontEndSettings settings;
    settings.frequency = {0, 0};
    settings.length = {64, 64, 64, 64};
    settings.decimation = {1, 1, 1, 1};
    settings.gate_delay = 300;
    settings.gate_shift = 0;

    for (int32_t level : {8191, -8192}) {
        FrontEnd front_end;
        front_end.write_shadow(settings);
        std::vector<SampleWord> samples(5120);
        for (auto &word : samples) word.word = uint16_t(level & 0x3FFF);
        PulseResult result = front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, samples);
        CHECK_EQ(result.gates[0].i, level > 0 ? 131071 : -131072);
        CHECK_EQ(result.gates[63].i, level > 0 ? 131071 : -131072);
        CHECK_EQ(result.status & kStatusSaturation, kStatusSaturation);
    }

    // shift by 6
    settings.gate_shift = 6;
    FrontEnd front_end;
    front_end.write_shadow(settings);
    std::vector<SampleWord> samples(5120);
    for (auto &word : samples) word.word = 8191;
    PulseResult result = front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, samples);
    CHECK_EQ(result.gates[10].i, 131055);
}

void gate_storage_window() {
    std::mt19937 random(5);
    for (int gate_delay : {254, 255, 320, 1023}) {
        FrontEndSettings settings;
        settings.decimation = {4, 2, 2, 1};
        settings.gate_delay = gate_delay;
        if (gate_delay == 1023) settings.decimation = {1, 1, 1, 1};

        FrontEnd front_end;
        Reference reference;
        front_end.write_shadow(settings);
        std::vector<SampleWord> samples = noise(random, 5120, 4000);
        PulseResult model = front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, samples);
        PulseResult expected = reference.pulse(settings, true, 5120, 1, samples);
        compare(model, expected);

        int stored = gate_delay == 254 ? 64 : gate_delay == 255 ? 63 : gate_delay == 320 ? 0 : 64;
        CHECK_EQ(model.stored, stored);
        CHECK_EQ(front_end.gate_overrun(), stored < 64);
        if (stored < 64) {
            CHECK_EQ(model.gates[63].i, 0);
            CHECK_EQ(model.gates[63].q, 0);
            CHECK_EQ(model.status & kStatusValid, 0);  // the load sets the change flag
        }

        // clear the flag
        front_end.clear_gate_overrun();
        CHECK(!front_end.gate_overrun());
    }

    // store gate 63 in the last cycle
    for (uint32_t pri : {5126u, 5127u}) {
        FrontEndSettings settings;
        settings.decimation = {4, 2, 2, 1};
        settings.gate_delay = 255;
        CHECK_EQ(settings.fits(pri), pri == 5127);

        FrontEnd front_end;
        Reference reference;
        front_end.write_shadow(settings);
        std::vector<SampleWord> samples = noise(random, pri, 4000);
        PulseResult model = front_end.run_pulse(timing_of(0, pri, 0x01, 1), 0, samples);
        PulseResult expected = reference.pulse(settings, true, pri, 1, samples);
        compare(model, expected);
        CHECK_EQ(model.stored, pri == 5127 ? 64 : 63);
        CHECK_EQ(front_end.gate_overrun(), pri == 5126);
    }
}

void status_bits() {
    FrontEndSettings settings;
    FrontEnd front_end;
    Reference reference;
    front_end.write_shadow(settings);
    std::mt19937 random(9);

    struct Fault {
        int cycle;
        uint16_t mask;
        bool started;
    };
    const Fault faults[] = {
        {-1, 0, true},       // clean
        {4000, 0x4000, true},  // frame error
        {5119, 0x8000, true},  // slip in the last cycle
        {0, 0, false},       // word while the FIFO is stopped
        {77, 0x1FFF, true},  // sample 8191
        {78, 0x2000, true},  // sample -8192
        {79, 0x2000, false},  // -8192 while stopped is frame loss only
    };
    uint32_t pulse = 0;
    for (const Fault &fault : faults) {
        std::vector<SampleWord> samples = noise(random, 5120, 2000);
        for (auto &word : samples) word.phase = 6;
        samples[5119].phase = 9;
        if (fault.cycle >= 0) {
            if (fault.mask == 0x1FFF || fault.mask == 0x2000)
                samples[fault.cycle].word = fault.mask;
            else
                samples[fault.cycle].word |= fault.mask;
            samples[fault.cycle].started = fault.started;
        }
        bool load = pulse == 0;
        PulseResult model = front_end.run_pulse(timing_of(pulse, 5120, load ? 0x01 : 0, 2), 0, samples);
        PulseResult expected = reference.pulse(settings, load, 5120, 2, samples);
        compare(model, expected);
        ++pulse;
    }

    // check a clean word
    std::vector<SampleWord> samples(5120);
    samples[5119].phase = 0x1F;
    PulseResult result = front_end.run_pulse(timing_of(pulse, 5120, 0, 5), 0, samples);
    CHECK_EQ(result.status, 0x5F01);
}

void mode_change() {
    std::mt19937 random(21);
    FrontEndSettings first;
    FrontEndSettings second;
    second.length = {7, 9, 11, 13};
    second.decimation = {3, 1, 2, 2};
    second.gate_delay = 20;
    second.gate_shift = 4;
    second.select = true;
    second.frequency = {0x0C000000u, 0x0A3D70A4u};

    FrontEnd front_end;
    Reference reference;
    front_end.write_shadow(first);
    uint8_t generation = 0;
    for (uint32_t pulse = 0; pulse < 70; ++pulse) {
        bool load = pulse == 0 || pulse == 64;
        if (pulse == 40) front_end.write_shadow(second);
        if (load) ++generation;
        const FrontEndSettings &active = pulse < 64 ? first : second;
        std::vector<SampleWord> samples = noise(random, 5120, 8192);
        PulseResult model = front_end.run_pulse(timing_of(pulse, 5120, load ? 0x40 : 0, generation), 6, samples);
        PulseResult expected = reference.pulse(active, load, 5120, generation, samples);
        if (pulse >= 62) compare(model, expected);
    }
    CHECK_EQ(front_end.active().gate_delay, 20);
    CHECK(front_end.active().select);
}

void collector_order() {
    std::array<PulseResult, kProbes> results;
    for (int probe = 0; probe < kProbes; ++probe) {
        results[probe].status = uint16_t(0x1000 * probe + probe);
        for (int gate = 0; gate < 64; ++gate) results[probe].gates[gate] = {probe * 1000 + gate, -(probe * 1000 + gate)};
    }
    std::vector<GateRecord> records = collect(results, 1234567);
    CHECK_EQ(records.size(), size_t(512));
    int errors = 0;
    for (size_t index = 0; index < records.size(); ++index) {
        const GateRecord &record = records[index];
        int probe = int(index / 64), gate = int(index % 64);
        if (record.slot != index || record.i != probe * 1000 + gate || record.q != -(probe * 1000 + gate) ||
            record.status != results[probe].status || record.pulse != 1234567)
            ++errors;
    }
    CHECK_EQ(errors, 0);
}

void reset_clears_state() {
    std::mt19937 random(3);
    FrontEndSettings settings;
    settings.gate_delay = 1;
    FrontEnd front_end;
    front_end.write_shadow(settings);
    front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, noise(random, 5120, 8192));

    // reset and compare
    front_end.reset();
    CHECK_EQ(front_end.shadow().gate_delay, 64);
    CHECK_EQ(front_end.active().gate_delay, 64);
    CHECK(!front_end.gate_overrun());
    Reference reference;
    std::vector<SampleWord> samples = noise(random, 5120, 8192);
    PulseResult model = front_end.run_pulse(timing_of(0, 5120, 0, 0), 0, samples);
    PulseResult expected = reference.pulse(FrontEndSettings(), false, 5120, 0, samples);
    compare(model, expected);
}

// Check the own-pulse rule
void own_pulse_rule() {
    std::mt19937 random(13);
    std::vector<SampleWord> current = noise(random, 5120, 8192);
    std::vector<SampleWord> first_history = noise(random, 5120, 8192);
    std::vector<SampleWord> second_history = noise(random, 5120, 8192);

    // need (gd + 1) 16 >= 84
    for (int gate_delay : {4, 5}) {
        FrontEndSettings settings;
        settings.gate_delay = gate_delay;
        PulseResult results[2];
        for (int run = 0; run < 2; ++run) {
            FrontEnd front_end;
            front_end.write_shadow(settings);
            front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, run ? second_history : first_history);
            results[run] = front_end.run_pulse(timing_of(1, 5120, 0, 1), 0, current);
        }
        bool same = results[0].gates[0].i == results[1].gates[0].i && results[0].gates[0].q == results[1].gates[0].q;
        CHECK_EQ(same, gate_delay == 5);
        for (int gate = 1; gate < 64; ++gate) CHECK_EQ(results[0].gates[gate].i, results[1].gates[gate].i);
    }

    // clear at a mode change
    FrontEndSettings settings;
    settings.gate_delay = 0;
    PulseResult results[2];
    for (int run = 0; run < 2; ++run) {
        FrontEnd front_end;
        front_end.write_shadow(settings);
        front_end.run_pulse(timing_of(0, 5120, 0x01, 1), 0, run ? second_history : first_history);
        front_end.run_pulse(timing_of(1, 5120, 0, 1), 0, run ? first_history : second_history);
        results[run] = front_end.run_pulse(timing_of(32, 5120, 0x01, 2), 0, current);
    }
    int differences = 0;
    for (int gate = 0; gate < 64; ++gate)
        differences += results[0].gates[gate].i != results[1].gates[gate].i || results[0].gates[gate].q != results[1].gates[gate].q;
    CHECK_EQ(differences, 0);
}

}  // namespace

int main(int argc, char **argv) {
    return spec::run("spec_front_end",
                     {
                         {"dds_table_values", dds_table_values},
                         {"settings_registers", settings_registers},
                         {"gate_fit_rule", gate_fit_rule},
                         {"mixer_rounding", mixer_rounding},
                         {"random_pulses", random_pulses},
                         {"gate_shift_saturation", gate_shift_saturation},
                         {"gate_storage_window", gate_storage_window},
                         {"status_bits", status_bits},
                         {"mode_change", mode_change},
                         {"collector_order", collector_order},
                         {"reset_clears_state", reset_clears_state},
                         {"own_pulse_rule", own_pulse_rule},
                     },
                     argc, argv);
}
