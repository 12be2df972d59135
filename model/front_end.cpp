// Receive front end and collector model

#include "front_end.h"

#include <cmath>

namespace flowmon {

namespace {

constexpr int32_t kTableAmplitude = 131071;
constexpr int kGateIndexLimit = 2047;

int32_t saturate(int64_t value, int bits) {
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -(int64_t(1) << (bits - 1));
    return int32_t(value > high ? high : value < low ? low : value);
}

// wrap to a signed width, as a register of that width would
int32_t wrap(int64_t value, int bits) {
    const uint64_t mask = (uint64_t(1) << bits) - 1;
    uint64_t bits_value = uint64_t(value) & mask;
    if (bits_value & (uint64_t(1) << (bits - 1)))
        bits_value |= ~mask;
    return int32_t(int64_t(bits_value));
}

// shift right, rounding an exact half to the even neighbour
int64_t round_shift(int64_t value, int shift) {
    if (shift == 0)
        return value;
    const int64_t half = int64_t(1) << (shift - 1);
    const int64_t quotient = value >> shift;
    const int64_t remainder = value - (quotient << shift);
    return remainder > half || (remainder == half && (quotient & 1)) ? quotient + 1 : quotient;
}

int bit_length(int value) {
    int bits = 0;
    while (value > 0) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

int32_t mix(int32_t sample, int32_t reference) {
    return int32_t((int64_t(sample) * reference + 4096) >> 13);
}

}  // namespace

int32_t dds_cos(int address) {
    const double angle = 2.0 * M_PI * address / kDdsEntries;
    return int32_t(std::lround(kTableAmplitude * std::cos(angle)));
}

int32_t dds_negative_sin(int address) {
    const double angle = 2.0 * M_PI * address / kDdsEntries;
    return int32_t(std::lround(-kTableAmplitude * std::sin(angle)));
}

std::array<int32_t, 2 * kDdsEntries> dds_table() {
    std::array<int32_t, 2 * kDdsEntries> table{};
    for (int address = 0; address < kDdsEntries; ++address) {
        table[address] = dds_cos(address);
        table[kDdsEntries + address] = dds_negative_sin(address);
    }
    return table;
}

std::array<uint32_t, 6> FrontEndSettings::to_registers() const {
    std::array<uint32_t, 6> words{};
    words[0] = frequency[0];
    words[1] = frequency[1];
    words[2] = select ? 1 : 0;
    for (int stage = 0; stage < kCicStages; ++stage) {
        words[3] |= uint32_t((length[stage] - 1) & 0x3F) << (8 * stage);
        words[4] |= uint32_t((decimation[stage] - 1) & 0xF) << (8 * stage);
    }
    words[5] = uint32_t(gate_delay & 0x3FF) | (uint32_t(gate_shift & 7) << 16);
    return words;
}

FrontEndSettings FrontEndSettings::from_registers(const std::array<uint32_t, 6> &words) {
    FrontEndSettings settings;
    settings.frequency[0] = words[0];
    settings.frequency[1] = words[1];
    settings.select = words[2] & 1;
    for (int stage = 0; stage < kCicStages; ++stage) {
        settings.length[stage] = int((words[3] >> (8 * stage)) & 0x3F) + 1;
        settings.decimation[stage] = int((words[4] >> (8 * stage)) & 0xF) + 1;
    }
    settings.gate_delay = int(words[5] & 0x3FF);
    settings.gate_shift = int((words[5] >> 16) & 7);
    return settings;
}

int FrontEndSettings::spacing() const {
    return decimation[0] * decimation[1] * decimation[2] * decimation[3];
}

bool FrontEndSettings::fits(uint32_t pri) const {
    return uint64_t(gate_delay + kGates) * spacing() + kGateLatency <= pri;
}

void CicStage::reset() {
    line_i_.fill(0);
    line_q_.fill(0);
    write_ = 0;
    fill_ = 0;
    acc_i_ = 0;
    acc_q_ = 0;
    phase_ = 0;
    pending_start_ = false;
    pending_clear_ = false;
}

CicStage::Output CicStage::process(int32_t i, int32_t q, bool start, bool clear, int length,
                                   int decimation, int shift, bool saturate_output) {
    // clear state at a mode change
    if (clear) {
        acc_i_ = 0;
        acc_q_ = 0;
        fill_ = 0;
    }

    // update the moving sums
    const int read = (write_ - length) & 63;
    const bool full = fill_ >= length;
    const int32_t old_i = full ? line_i_[read] : 0;
    const int32_t old_q = full ? line_q_[read] : 0;
    line_i_[write_] = i;
    line_q_[write_] = q;
    write_ = (write_ + 1) & 63;
    fill_ = fill_ + 1 > 64 ? 64 : fill_ + 1;
    acc_i_ = wrap(int64_t(acc_i_) + i - old_i, 24);
    acc_q_ = wrap(int64_t(acc_q_) + q - old_q, 24);

    // decimate
    if (start)
        phase_ = 0;
    pending_start_ = pending_start_ || start;
    pending_clear_ = pending_clear_ || clear;
    Output output;
    if (phase_ >= decimation - 1) {
        phase_ = 0;
        output.valid = true;
        output.start = pending_start_;
        output.clear = pending_clear_;
        pending_start_ = false;
        pending_clear_ = false;
        const int64_t rounded_i = round_shift(acc_i_, shift);
        const int64_t rounded_q = round_shift(acc_q_, shift);
        if (saturate_output) {
            output.i = saturate(rounded_i, 18);
            output.q = saturate(rounded_q, 18);
        } else {
            output.i = wrap(rounded_i, 18);
            output.q = wrap(rounded_q, 18);
        }
    } else {
        ++phase_;
    }
    return output;
}

void FrontEnd::reset() {
    shadow_ = FrontEndSettings();
    active_ = FrontEndSettings();
    for (auto &stage : stages_)
        stage.reset();
    gate_index_ = 0;
    gate_overrun_ = false;
}

void FrontEnd::begin_pulse(const PulseTiming &timing, int probe) {
    timing_ = timing;
    probe_ = probe;
    load_ = timing.interval_start && (timing.mode_load & (1u << probe));
    if (load_)
        active_ = shadow_;
}

PulseResult FrontEnd::run_pulse(const PulseTiming &timing, int probe,
                                const std::vector<SampleWord> &samples) {
    begin_pulse(timing, probe);
    return end_pulse(samples);
}

PulseResult FrontEnd::end_pulse(const std::vector<SampleWord> &samples) {
    PulseResult result;
    const PulseTiming &timing = timing_;
    const int probe = probe_;
    const bool load = load_;
    const uint32_t step = active_.frequency[active_.select ? 1 : 0];

    std::array<int, kCicStages> shift{};
    for (int stage = 0; stage < kCicStages - 1; ++stage)
        shift[stage] = bit_length(active_.length[stage] - 1);
    shift[kCicStages - 1] = active_.gate_shift;

    bool frame_loss = false;
    bool saturation = false;
    bool slip = false;

    for (uint32_t cycle = 0; cycle < timing.pri; ++cycle) {
        const SampleWord &input = samples.at(cycle);

        // flag the word
        int32_t sample = int32_t(input.word & 0x3FFF);
        if (sample & 0x2000)
            sample -= 0x4000;
        if (!input.started || (input.word & 0x4000))
            frame_loss = true;
        if (input.word & 0x8000)
            slip = true;
        if (!input.started)
            sample = 0;
        else if (sample == -8192 || sample == 8191)
            saturation = true;

        // mix with the DDS
        const uint32_t theta = cycle * step;
        const int address = int(theta >> 23);
        int32_t i = mix(sample, dds_cos(address));
        int32_t q = mix(sample, dds_negative_sin(address));

        // run the CIC stages
        bool start = cycle == 0;
        bool clear = start && load;
        bool valid = true;
        for (int stage = 0; stage < kCicStages && valid; ++stage) {
            const CicStage::Output output = stages_[stage].process(
                i, q, start, clear, active_.length[stage], active_.decimation[stage],
                shift[stage], stage == kCicStages - 1);
            valid = output.valid;
            i = output.i;
            q = output.q;
            start = output.start;
            clear = output.clear;
        }
        if (!valid)
            continue;

        // store the gate if it arrives before the next fire
        const int index = start ? 0 : gate_index_;
        gate_index_ = index + 1 > kGateIndexLimit ? kGateIndexLimit : index + 1;
        const int gate = index - active_.gate_delay;
        if (gate >= 0 && gate < kGates && cycle + kGateLatency <= timing.pri - 1) {
            result.gates[gate] = Gate{i, q};
            ++result.stored;
        }
    }

    // zero what was never stored
    for (int gate = result.stored; gate < kGates; ++gate)
        result.gates[gate] = Gate{};
    if (result.stored < kGates)
        gate_overrun_ = true;

    // build the status word
    uint16_t status = 0;
    if (frame_loss)
        status |= kStatusFrameLoss;
    if (saturation)
        status |= kStatusSaturation;
    if (slip)
        status |= kStatusSlip;
    if (load)
        status |= kStatusChange;
    if (active_.select)
        status |= kStatusSelect;
    status |= uint16_t((samples.at(timing.pri - 1).phase & 0xF) << 8);
    status |= uint16_t((timing.generation[probe] & 0xF) << 12);
    if (!frame_loss && !slip && !load)
        status |= kStatusValid;
    result.status = status;
    return result;
}

std::vector<GateRecord> collect(const std::array<PulseResult, kProbes> &results,
                                uint32_t pulse) {
    std::vector<GateRecord> records;
    records.reserve(kSlots);
    for (int probe = 0; probe < kProbes; ++probe) {
        for (int gate = 0; gate < kGates; ++gate) {
            GateRecord record;
            record.slot = uint32_t(probe * kGates + gate);
            record.i = results[probe].gates[gate].i;
            record.q = results[probe].gates[gate].q;
            record.status = results[probe].status;
            record.pulse = pulse;
            records.push_back(record);
        }
    }
    return records;
}

}  // namespace flowmon
