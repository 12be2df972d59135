// Expected data path outputs of the top level

#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "system_model.h"

namespace flowtb {

// ADC state on the front-end inputs in one clk_sample cycle, one side
struct AdcCycle {
    bool started = false;
    uint8_t phase = 0;
    std::array<uint8_t, 4> flags{};  // bits 15:14 of each channel word
    int32_t shift = 0;               // sample index on the words minus the pulse layout's
};

// Index of the sample on an ADC's probe words after the clk_sample edge at
// edge_ps. Sample k is on the words from the fourth clk_sample edge after its
// first bit reaches the pins (arrival_ps after its sampling instant k * T)
// plus 106.5 - t bit periods, where t is the active target offset.
int64_t adc_sample_on_words(double edge_ps, double arrival_ps, int target);

// What one SDRAM address should hold, and which tile and record it belongs to
struct ExpectedWord {
    uint32_t data = 0;
    uint32_t tile = 0;     // tile sequence number
    int slot = -1;         // gate slot, -1 for a status word
    int probe = 0;
    uint32_t pulse = 0;
    bool status = false;
};

// State of the host-visible result ranges when a pass ends
struct PassSnapshot {
    uint32_t interval = 0;
    std::vector<uint32_t> bank;     // 0x10000 to 0x1FFFF
    std::vector<uint32_t> results;  // 0x20000 to 0x20FFF
};

class Reference : public flowmon::SystemObserver {
public:
    using SampleFunction = std::function<int16_t(int probe, int64_t index)>;

    explicit Reference(SampleFunction samples);

    // Sample index on the front-end inputs in the fire cycle of pulse 0
    void set_first_sample(int64_t index) { first_sample_ = index; }

    // Inputs of one pulse: the ADC state of every cycle of both sides, the
    // register writes that take effect before its fire, and audio requests
    void add_write(uint32_t pulse, uint32_t address, uint32_t data);
    void add_audio(uint32_t pulse, uint16_t stamp);
    void add_adc_pulse(uint32_t pulse, int side, std::vector<AdcCycle> cycles);

    // Run the model over the next pulse, once its inputs are complete
    bool ready_for(uint32_t pulse) const;
    void run_pulse();
    uint32_t next_pulse() const { return model_->next_pulse(); }
    const flowmon::SystemModel &model() const { return *model_; }

    // Expected SDRAM words, by word address, and tiles in write order
    const std::map<uint32_t, ExpectedWord> &sdram() const { return sdram_; }
    const std::vector<std::pair<int, uint32_t>> &tiles() const { return tile_order_; }
    const std::map<uint32_t, flowmon::Tile> &tiles_by_sequence() const { return tile_data_; }

    // Host-visible results
    const std::map<uint32_t, PassSnapshot> &passes() const { return passes_; }
    const std::map<uint32_t, flowmon::EchoPowerBlock> &echoes() const { return echoes_; }
    const std::map<std::pair<int, uint32_t>, flowmon::ProfileResult> &fits() const { return fits_; }

    // Gate records by pulse, {status, i, q} packed as the front end sends them
    const std::map<uint32_t, std::vector<uint64_t>> &gates() const { return gates_; }
    const std::map<uint32_t, std::vector<uint64_t>> &notched() const { return notched_; }

    // FFT input and output words, {i, q} and {re, im} packed 18 bits each
    const std::map<std::pair<uint32_t, unsigned>, std::vector<uint32_t>> &windows() const { return windows_; }
    const std::map<std::pair<uint32_t, unsigned>, std::vector<uint64_t>> &spectra() const { return spectra_; }

    // SystemObserver
    void tile(int ring_slot, const flowmon::Tile &tile) override;
    void gate_records(uint32_t pulse, const std::vector<flowmon::GateRecord> &records) override;
    void notched_records(uint32_t pulse, const std::vector<flowmon::NotchedRecord> &records) override;
    void window(uint32_t interval, unsigned slot, const flowmon::FftWindow &window) override;
    void spectrum(uint32_t interval, unsigned slot, const flowmon::FftSpectrum &spectrum) override;
    void echo(const flowmon::EchoPowerBlock &block) override;
    void fit(int probe, const flowmon::ProfileResult &result) override;

private:
    SampleFunction samples_;
    std::unique_ptr<flowmon::SystemModel> model_;
    int64_t first_sample_ = 0;
    std::map<uint32_t, int64_t> pulse_start_;
    std::map<uint32_t, std::vector<flowmon::RegisterWrite>> writes_;
    std::map<uint32_t, std::vector<flowmon::AudioRequest>> audio_;
    std::map<uint32_t, std::array<std::vector<AdcCycle>, 2>> adc_;

    std::map<uint32_t, ExpectedWord> sdram_;
    std::vector<std::pair<int, uint32_t>> tile_order_;
    std::map<uint32_t, flowmon::Tile> tile_data_;
    std::map<uint32_t, PassSnapshot> passes_;
    std::map<uint32_t, flowmon::EchoPowerBlock> echoes_;
    std::map<std::pair<int, uint32_t>, flowmon::ProfileResult> fits_;
    std::map<uint32_t, std::vector<uint64_t>> gates_;
    std::map<uint32_t, std::vector<uint64_t>> notched_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint32_t>> windows_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint64_t>> spectra_;
};

inline uint64_t pack_gate(uint16_t status, int32_t i, int32_t q) {
    return (uint64_t(status) << 36) | (uint64_t(uint32_t(i) & 0x3FFFF) << 18) | (uint32_t(q) & 0x3FFFF);
}

inline uint64_t pack_bin(int32_t re, int32_t im) {
    return (uint64_t(uint32_t(re) & 0x3FFFF) << 18) | (uint32_t(im) & 0x3FFFF);
}

// Word-by-word comparison that prints the first mismatches and counts the rest
class Comparison {
public:
    Comparison(std::string name, int shown = 8) : name_(std::move(name)), shown_(shown) {}

    void compare(uint32_t address, uint32_t actual, uint32_t expected, const std::string &where);
    void missing(uint32_t address, uint32_t expected, const std::string &where);
    void unexpected(uint32_t address, uint32_t actual, const std::string &what);
    void note(const std::string &what);

    uint64_t words() const { return words_; }
    uint64_t mismatches() const { return mismatches_; }
    bool clean() const { return mismatches_ == 0 && words_ > 0; }
    void summary() const;

private:
    void report(const std::string &line);

    std::string name_;
    int shown_;
    uint64_t words_ = 0;
    uint64_t nonzero_ = 0;
    uint64_t mismatches_ = 0;
};

// Decoded SDRAM word address
struct SdramPlace {
    int ring_slot = 0;
    bool status = false;
    int gate_slot = 0;  // data words
    int pulse = 0;      // pulse within the tile
    int probe = 0;      // status words
};
SdramPlace sdram_place(uint32_t address);

}  // namespace flowtb
