// Expected data path outputs of the top level

#include "reference.h"

#include <cmath>
#include <cstdio>

#include "corner_turn.h"

namespace flowtb {

int64_t adc_sample_on_words(double edge_ps, double arrival_ps, int target) {
    constexpr double kSamplePeriodPs = 15625.0;
    constexpr double kBitPeriodPs = kSamplePeriodPs / 7.0;

    // the first edge strictly after the instant is three edges before this one
    const double instant = arrival_ps + (106.5 - target) * kBitPeriodPs;
    return int64_t(std::ceil((edge_ps - 3.0 * kSamplePeriodPs - instant) / kSamplePeriodPs)) - 1;
}

Reference::Reference(SampleFunction samples) : samples_(std::move(samples)) {
    flowmon::SystemConfig config;
    model_ = std::make_unique<flowmon::SystemModel>(config, this);
}

void Reference::add_write(uint32_t pulse, uint32_t address, uint32_t data) {
    writes_[pulse].push_back({pulse, address, data});
}

void Reference::add_audio(uint32_t pulse, uint16_t stamp) { audio_[pulse].push_back({pulse, stamp}); }

void Reference::add_adc_pulse(uint32_t pulse, int side, std::vector<AdcCycle> cycles) {
    adc_[pulse][size_t(side)] = std::move(cycles);
}

bool Reference::ready_for(uint32_t pulse) const {
    auto entry = adc_.find(pulse);
    return entry != adc_.end() && !entry->second[0].empty() && !entry->second[1].empty();
}

void Reference::run_pulse() {
    const uint32_t pulse = model_->next_pulse();
    if (pulse == 0)
        pulse_start_[0] = first_sample_;
    auto &cycles = adc_.at(pulse);

    // build each probe's words from the driven samples and the ADC state
    flowmon::SampleSource source = [&](int probe, uint32_t number, uint32_t pri,
                                       std::vector<flowmon::SampleWord> &words) {
        const int side = probe / 4, channel = probe % 4;
        const std::vector<AdcCycle> &state = cycles[size_t(side)];
        const int64_t start = pulse_start_.at(number);
        for (uint32_t c = 0; c < pri; ++c) {
            const AdcCycle &cycle = c < state.size() ? state[c] : state.back();
            flowmon::SampleWord &word = words[c];
            word.started = cycle.started;
            word.phase = cycle.phase;
            const uint16_t flags = uint16_t(cycle.flags[size_t(channel)]) << 14;
            const uint16_t sample =
                cycle.started ? uint16_t(samples_(probe, start + int64_t(c) + cycle.shift) & 0x3FFF) : 0;
            word.word = uint16_t(flags | sample);
        }
        pulse_start_[number + 1] = start + int64_t(pri);
    };

    static const std::vector<flowmon::RegisterWrite> no_writes;
    static const std::vector<flowmon::AudioRequest> no_requests;
    auto writes = writes_.find(pulse);
    auto requests = audio_.find(pulse);
    model_->run_pulse(source, writes == writes_.end() ? no_writes : writes->second,
                      requests == audio_.end() ? no_requests : requests->second);
    adc_.erase(pulse);
}

void Reference::tile(int ring_slot, const flowmon::Tile &tile) {
    tile_order_.push_back({ring_slot, tile.seq});
    tile_data_[tile.seq] = tile;
    for (int gate = 0; gate < flowmon::kTileGates; ++gate)
        for (int pulse = 0; pulse < flowmon::kTilePulses; ++pulse) {
            ExpectedWord word;
            word.data = tile.data[size_t(gate * flowmon::kTilePulses + pulse)];
            word.tile = tile.seq;
            word.slot = gate;
            word.probe = gate / 64;
            word.pulse = tile.seq * 16 + uint32_t(pulse);
            sdram_[flowmon::tile_word_address(ring_slot, gate, pulse).word()] = word;
        }
    for (int pulse = 0; pulse < flowmon::kTilePulses; ++pulse)
        for (int probe = 0; probe < 8; ++probe) {
            ExpectedWord word;
            word.data = tile.status[size_t(8 * pulse + probe)];
            word.tile = tile.seq;
            word.probe = probe;
            word.pulse = tile.seq * 16 + uint32_t(pulse);
            word.status = true;
            sdram_[flowmon::status_word_address(ring_slot, probe, pulse).word()] = word;
        }
}

void Reference::gate_records(uint32_t pulse, const std::vector<flowmon::GateRecord> &records) {
    std::vector<uint64_t> &words = gates_[pulse];
    words.assign(flowmon::kSlots, 0);
    for (const flowmon::GateRecord &record : records)
        words[record.slot % flowmon::kSlots] = pack_gate(record.status, record.i, record.q);
}

void Reference::notched_records(uint32_t pulse, const std::vector<flowmon::NotchedRecord> &records) {
    std::vector<uint64_t> &words = notched_[pulse];
    words.assign(flowmon::kSlots, 0);
    for (const flowmon::NotchedRecord &record : records)
        words[record.slot % flowmon::kSlots] =
            (uint64_t(record.status) << 32) | flowmon::pack_iq(record.i, record.q);
}

void Reference::window(uint32_t interval, unsigned slot, const flowmon::FftWindow &window) {
    std::vector<uint32_t> &words = windows_[{interval, slot}];
    words.resize(flowmon::kFftPoints);
    for (int k = 0; k < flowmon::kFftPoints; ++k)
        words[size_t(k)] = flowmon::pack_iq(window.i[size_t(k)], window.q[size_t(k)]);
}

void Reference::spectrum(uint32_t interval, unsigned slot, const flowmon::FftSpectrum &spectrum) {
    std::vector<uint64_t> &words = spectra_[{interval, slot}];
    words.resize(flowmon::kFftPoints);
    for (int k = 0; k < flowmon::kFftPoints; ++k)
        words[size_t(k)] = pack_bin(spectrum.re[size_t(k)], spectrum.im[size_t(k)]);
}

void Reference::echo(const flowmon::EchoPowerBlock &block) { echoes_[block.interval] = block; }

void Reference::fit(int probe, const flowmon::ProfileResult &result) {
    fits_[{probe, result.interval}] = result;
    if (probe != 7)
        return;

    // the pass ends with the fit job of probe 7, so keep what the host can read
    PassSnapshot snapshot;
    snapshot.interval = result.interval;
    const flowmon::SpectraStore &store = model_->spectra();
    snapshot.bank.resize(0x10000);
    for (uint32_t a = 0; a < 0x10000; ++a)
        snapshot.bank[a] = store.read_register(0x10000 + a);
    snapshot.results.resize(0x1000);
    for (uint32_t a = 0; a < 0x1000; ++a)
        snapshot.results[a] = store.read_register(0x20000 + a);
    passes_[result.interval] = std::move(snapshot);
}

// Comparison

void Comparison::report(const std::string &line) {
    ++mismatches_;
    if (mismatches_ <= uint64_t(shown_))
        std::printf("    %s: %s\n", name_.c_str(), line.c_str());
}

void Comparison::compare(uint32_t address, uint32_t actual, uint32_t expected,
                         const std::string &where) {
    ++words_;
    if (expected != 0)
        ++nonzero_;
    if (actual == expected)
        return;
    char line[256];
    std::snprintf(line, sizeof line, "0x%06x %s: got 0x%08x, expected 0x%08x", address,
                  where.c_str(), actual, expected);
    report(line);
}

void Comparison::missing(uint32_t address, uint32_t expected, const std::string &where) {
    ++words_;
    char line[256];
    std::snprintf(line, sizeof line, "0x%06x %s: never written, expected 0x%08x", address,
                  where.c_str(), expected);
    report(line);
}

void Comparison::unexpected(uint32_t address, uint32_t actual, const std::string &what) {
    char line[256];
    std::snprintf(line, sizeof line, "0x%06x: %s (0x%08x)", address, what.c_str(), actual);
    report(line);
}

void Comparison::note(const std::string &what) { report(what); }

void Comparison::summary() const {
    std::printf("  %s: %llu words compared (%llu expected nonzero), %llu mismatches\n", name_.c_str(),
                static_cast<unsigned long long>(words_), static_cast<unsigned long long>(nonzero_),
                static_cast<unsigned long long>(mismatches_));
}

SdramPlace sdram_place(uint32_t address) {
    SdramPlace place;
    const int bank = int(address >> 22) & 3;
    const int row = int(address >> 9) & 0x1FFF;
    const int column = int(address & 0x1FF);
    if (row >= flowmon::kStatusRow) {
        place.status = true;
        place.ring_slot = 4 * ((row - flowmon::kStatusRow) * 4 + column / 128) + bank;
        place.pulse = (column % 128) / 8;
        place.probe = column % 8;
    } else {
        place.ring_slot = 4 * (row / 16) + bank;
        place.gate_slot = (row % 16) * 32 + column / 16;
        place.pulse = column % 16;
        place.probe = place.gate_slot / 64;
    }
    return place;
}

}  // namespace flowtb
