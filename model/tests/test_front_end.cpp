// Front end model tests

#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <string>

#include "check.h"
#include "front_end.h"

using namespace flowmon;

namespace {

std::vector<SampleWord> quiet_pulse(uint32_t pri, int value) {
    std::vector<SampleWord> samples(pri);
    for (auto &sample : samples)
        sample.word = uint16_t(value & 0x3FFF);
    return samples;
}

PulseTiming timing_for(uint32_t number, uint32_t pri, uint8_t load) {
    PulseTiming timing;
    timing.pulse_number = number;
    timing.pri = pri;
    timing.interval_start = (number % 32) == 0;
    timing.mode_load = timing.interval_start ? load : 0;
    return timing;
}

// shift right with halves rounded to even, by the definition
int64_t rounded(int64_t value, int shift) {
    if (shift == 0)
        return value;
    const double exact = double(value) / double(int64_t(1) << shift);
    const double below = std::floor(exact);
    const double fraction = exact - below;
    if (fraction > 0.5 || (fraction == 0.5 && std::fmod(below, 2.0) != 0.0))
        return int64_t(below) + 1;
    return int64_t(below);
}

// Direct moving sums over whole arrays, from zero state at the fire
std::vector<int64_t> direct_stage(const std::vector<int64_t> &input, int length, int decimation,
                                  int shift, bool last) {
    std::vector<int64_t> output;
    for (size_t index = size_t(decimation) - 1; index < input.size(); index += size_t(decimation)) {
        int64_t sum = 0;
        for (int tap = 0; tap < length && int(index) - tap >= 0; ++tap)
            sum += input[index - size_t(tap)];
        int64_t value = rounded(sum, shift);
        if (last)
            value = value > 131071 ? 131071 : value < -131072 ? -131072 : value;
        output.push_back(value);
    }
    return output;
}

void check_table_file() {
    std::printf("checking rtl/dds_table.hex against the model table\n");
    std::ifstream file("rtl/dds_table.hex");
    CHECK(file.good());
    const auto table = dds_table();
    int count = 0;
    std::string line;
    while (std::getline(file, line) && count < int(table.size())) {
        const uint32_t word = uint32_t(std::stoul(line, nullptr, 16));
        CHECK_EQ(word, uint32_t(table[size_t(count)]) & 0x3FFFFu);
        ++count;
    }
    CHECK_EQ(count, 1024);
    CHECK_EQ(dds_cos(0), 131071);
    CHECK_EQ(dds_negative_sin(128), -131071);
    CHECK_EQ(dds_cos(256), -131071);
}

void check_dc_gain() {
    std::printf("checking the DC gain of the default settings\n");
    FrontEnd front_end;
    FrontEndSettings settings;
    settings.frequency[0] = 0;
    front_end.write_shadow(settings);
    const uint32_t pri = 5120;
    const int value = 1000;
    PulseResult result =
        front_end.run_pulse(timing_for(0, pri, 0xFF), 0, quiet_pulse(pri, value));

    // mixer 1000 * 131071 rounded down by 2^13, then N / 2^h per stage
    int64_t expected = (int64_t(value) * 131071 + 4096) >> 13;
    expected = (expected * 16) >> 4;
    expected = (expected * 8) >> 3;
    expected = (expected * 4) >> 2;
    expected = (expected * 2) >> 1;
    CHECK_EQ(result.stored, 64);
    CHECK_EQ(int64_t(result.gates[10].i), expected);
    CHECK_EQ(result.gates[10].q, 0);
    CHECK_EQ(result.status & 0xFF, kStatusChange);
}

void check_against_direct_sums() {
    std::printf("checking random settings against direct moving sums\n");
    std::mt19937 random(12345);
    for (int trial = 0; trial < 40; ++trial) {
        FrontEndSettings settings;
        settings.frequency[0] = random();
        settings.frequency[1] = random();
        settings.select = random() & 1;
        for (int stage = 0; stage < kCicStages; ++stage) {
            settings.length[stage] = 1 + int(random() % 64);
            settings.decimation[stage] = 1 + int(random() % 4);
        }
        settings.gate_delay = int(random() % 40);
        settings.gate_shift = int(random() % 8);
        const uint32_t pri = 5120 + random() % 3000;

        std::vector<SampleWord> samples(pri);
        for (auto &sample : samples)
            sample.word = uint16_t(random() & 0x3FFF);

        FrontEnd front_end;
        front_end.write_shadow(settings);
        const PulseResult result = front_end.run_pulse(timing_for(0, pri, 1), 0, samples);

        // build the reference from the whole pulse
        const uint32_t step = settings.frequency[settings.select ? 1 : 0];
        std::vector<int64_t> in_i(pri), in_q(pri);
        for (uint32_t cycle = 0; cycle < pri; ++cycle) {
            int64_t sample = samples[cycle].word & 0x3FFF;
            if (sample & 0x2000)
                sample -= 0x4000;
            const int address = int((cycle * step) >> 23);
            in_i[cycle] = (sample * dds_cos(address) + 4096) >> 13;
            in_q[cycle] = (sample * dds_negative_sin(address) + 4096) >> 13;
        }
        for (int stage = 0; stage < kCicStages; ++stage) {
            int shift = 0;
            while ((1 << shift) < settings.length[stage])
                ++shift;
            if (stage == kCicStages - 1)
                shift = settings.gate_shift;
            const bool last = stage == kCicStages - 1;
            in_i = direct_stage(in_i, settings.length[stage], settings.decimation[stage], shift, last);
            in_q = direct_stage(in_q, settings.length[stage], settings.decimation[stage], shift, last);
        }

        const int spacing = settings.spacing();
        int expected_stored = 0;
        for (int gate = 0; gate < kGates; ++gate) {
            const uint64_t last_sample = uint64_t(settings.gate_delay + gate + 1) * spacing - 1;
            if (last_sample + kGateLatency <= pri - 1)
                ++expected_stored;
        }
        CHECK_EQ(result.stored, expected_stored);
        for (int gate = 0; gate < result.stored; ++gate) {
            CHECK_EQ(int64_t(result.gates[gate].i), in_i[size_t(settings.gate_delay + gate)]);
            CHECK_EQ(int64_t(result.gates[gate].q), in_q[size_t(settings.gate_delay + gate)]);
        }
    }
}

// Feed one stage zero-mean noise and compare its outputs with the exact
// quotients. The mean rounding error must lie within four standard errors,
// which a truncating shift (about -0.5) or halves rounded up (2^-(h+1)) miss.
void check_stage_rounding_bias() {
    std::printf("checking that the stage rounding has no bias\n");
    std::mt19937 random(2718);
    std::uniform_int_distribution<int32_t> noise(-3000, 3000);
    const int lengths[] = {2, 3, 4, 6, 8, 16, 33, 64, 64};
    const int shifts[] = {1, 2, 2, 3, 3, 4, 6, 6, 7};
    for (size_t k = 0; k < sizeof lengths / sizeof lengths[0]; ++k) {
        const int length = lengths[k], shift = shifts[k];
        const bool last = k + 1 == sizeof lengths / sizeof lengths[0];
        CicStage stage;
        stage.reset();
        std::vector<int32_t> history;
        int64_t sum = 0;
        double error_sum = 0, error_square = 0;
        int count = 0, outside = 0, asymmetric = 0;
        for (int n = 0; n < 400000; ++n) {
            const int32_t i = noise(random);
            history.push_back(i);
            sum += i;
            if (int(history.size()) > length)
                sum -= history[history.size() - size_t(length) - 1];
            const auto out = stage.process(i, -i, n == 0, n == 0, length, 1, shift, last);
            if (!out.valid || n < length)
                continue;
            const double exact = double(sum) / double(1 << shift);
            const double error = out.i - exact;
            error_sum += error;
            error_square += error * error;
            outside += std::fabs(error) > 0.5;
            asymmetric += out.q != -out.i;
            ++count;
        }
        const double mean = error_sum / count;
        const double bound = 4.0 * std::sqrt(error_square / count / count);
        std::printf("  length %d, shift %d: mean error %+.5f LSB over %d outputs, bound %.5f\n",
                    length, shift, mean, count, bound);
        CHECK(std::fabs(mean) < bound);
        CHECK_EQ(outside, 0);
        CHECK_EQ(asymmetric, 0);
    }
}

// Run zero-mean noise through the whole front end for many pulses and take
// the mean of every gate over the pulses, which is what the spectra show at
// 0 Hz. The mean over all gates must lie within four standard errors of zero,
// taken from the spread of the per-pulse means.
void check_no_zero_line() {
    std::printf("checking that zero-mean noise leaves no 0 Hz line\n");
    struct Setup {
        std::array<int, kCicStages> length, decimation;
        int gate_shift;
        double sigma;
    };
    const Setup setups[] = {
        {{5, 3, 6, 1}, {2, 2, 6, 1}, 0, 6.0},
        {{8, 4, 6, 2}, {2, 2, 6, 2}, 1, 4.0},
        {{16, 8, 4, 2}, {4, 2, 2, 1}, 3, 3.0},
    };
    std::mt19937 random(31415);
    for (const Setup &setup : setups) {
        FrontEndSettings settings;
        settings.frequency = {402653184u, 402653184u};
        settings.length = setup.length;
        settings.decimation = setup.decimation;
        settings.gate_shift = setup.gate_shift;
        settings.gate_delay = 20;
        const uint32_t pri = 5120;
        CHECK(settings.fits(pri));
        std::normal_distribution<double> noise(0.0, setup.sigma);

        FrontEnd front_end;
        front_end.write_shadow(settings);
        const int pulses = 3000;
        std::vector<double> pulse_mean[2];
        double rms = 0;
        for (int n = 0; n < pulses; ++n) {
            std::vector<SampleWord> samples(pri);
            for (auto &sample : samples)
                sample.word = uint16_t(int(std::lround(noise(random))) & 0x3FFF);
            const PulseResult result = front_end.run_pulse(timing_for(uint32_t(n), pri, 1), 0, samples);
            CHECK_EQ(result.stored, 64);
            double sum_i = 0, sum_q = 0;
            for (const Gate &gate : result.gates) {
                sum_i += gate.i;
                sum_q += gate.q;
                rms += double(gate.i) * gate.i + double(gate.q) * gate.q;
            }
            pulse_mean[0].push_back(sum_i / kGates);
            pulse_mean[1].push_back(sum_q / kGates);
        }
        rms = std::sqrt(rms / (2.0 * kGates * pulses));
        for (int part = 0; part < 2; ++part) {
            double mean = 0, spread = 0;
            for (double value : pulse_mean[part])
                mean += value;
            mean /= pulses;
            for (double value : pulse_mean[part])
                spread += (value - mean) * (value - mean);
            const double bound = 4.0 * std::sqrt(spread / (pulses - 1) / pulses);
            std::printf("  lengths %d %d %d %d, gate shift %d, %.1f LSB rms: mean %s %+.4f LSB, bound %.4f\n",
                        setup.length[0], setup.length[1], setup.length[2], setup.length[3],
                        setup.gate_shift, rms, part ? "Q" : "I", mean, bound);
            CHECK(std::fabs(mean) < bound);
        }
    }
}

void check_gate_window() {
    std::printf("checking the last cycle at which a gate is stored\n");
    FrontEndSettings settings;
    settings.decimation = {4, 2, 2, 1};
    settings.gate_delay = 10;
    CHECK(settings.fits(1207));
    CHECK(!settings.fits(1206));
    settings.gate_delay = 254;
    CHECK(settings.fits(5120));
    settings.gate_delay = 255;
    CHECK(!settings.fits(5120));

    FrontEnd front_end;
    front_end.write_shadow(settings);
    const PulseResult short_result =
        front_end.run_pulse(timing_for(0, 5120, 1), 0, quiet_pulse(5120, 5));
    CHECK_EQ(short_result.stored, 63);
    CHECK(front_end.gate_overrun());
    CHECK_EQ(short_result.gates[63].i, 0);

    settings.gate_delay = 254;
    FrontEnd fitting;
    fitting.write_shadow(settings);
    const PulseResult full_result =
        fitting.run_pulse(timing_for(0, 5120, 1), 0, quiet_pulse(5120, 5));
    CHECK_EQ(full_result.stored, 64);
    CHECK(!fitting.gate_overrun());
}

void check_status() {
    std::printf("checking the status word\n");
    FrontEnd front_end;
    const uint32_t pri = 5120;
    PulseTiming timing = timing_for(1, pri, 0);
    timing.generation[3] = 9;

    std::vector<SampleWord> samples = quiet_pulse(pri, 0);
    samples[pri - 1].phase = 6;
    samples[100].phase = 3;
    PulseResult result = front_end.run_pulse(timing, 3, samples);
    CHECK_EQ(result.status, uint16_t(kStatusValid | (6 << 8) | (9 << 12)));

    samples[200].word = 0x2000;
    samples[300].word = 0x8000;
    result = front_end.run_pulse(timing, 3, samples);
    CHECK_EQ(result.status,
             uint16_t(kStatusSaturation | kStatusSlip | (6 << 8) | (9 << 12)));

    samples = quiet_pulse(pri, 0);
    samples[7].started = false;
    samples[7].word = 0x1FFF;
    result = front_end.run_pulse(timing, 3, samples);
    CHECK_EQ(result.status, uint16_t(kStatusFrameLoss | (9 << 12)));
}

void check_collector_order() {
    std::printf("checking the collector order\n");
    std::array<PulseResult, kProbes> results{};
    for (int probe = 0; probe < kProbes; ++probe) {
        results[size_t(probe)].status = uint16_t(probe);
        for (int gate = 0; gate < kGates; ++gate)
            results[size_t(probe)].gates[size_t(gate)] = Gate{probe * 100 + gate, -gate};
    }
    const auto records = collect(results, 77);
    CHECK_EQ(records.size(), size_t(512));
    CHECK_EQ(records[65].slot, 65u);
    CHECK_EQ(records[65].i, 101);
    CHECK_EQ(records[65].status, 1);
    CHECK_EQ(records[511].q, -63);
    CHECK_EQ(records[511].pulse, 77u);
}

void check_register_images() {
    std::printf("checking the register images\n");
    FrontEndSettings settings;
    const auto words = settings.to_registers();
    CHECK_EQ(words[3], 0x0103070Fu);
    CHECK_EQ(words[4], 0x00010103u);
    CHECK_EQ(words[5], 0x00010040u);
    const FrontEndSettings back = FrontEndSettings::from_registers(words);
    CHECK_EQ(back.length[0], 16);
    CHECK_EQ(back.decimation[2], 2);
    CHECK_EQ(back.gate_delay, 64);
}

}  // namespace

int main() {
    check_table_file();
    check_dc_gain();
    check_against_direct_sums();
    check_stage_rounding_bias();
    check_no_zero_line();
    check_gate_window();
    check_status();
    check_collector_order();
    check_register_images();
    return check::finish("test_front_end");
}
