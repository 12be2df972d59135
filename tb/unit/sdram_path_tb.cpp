// Corner turn and SDRAM path co-simulation

#include "Vcorner_turn.h"
#include "Vcorner_turn___024root.h"
#include "verilated.h"

#include "corner_turn.h"
#include "sdram_model.h"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

using namespace flowmon;

namespace {

constexpr int kSlots = 20;
int kPri = 2600;
constexpr int kFirstRecord = 100;
constexpr int kInitCycles = 200;
constexpr uint64_t kSamplePeriod = 15625;
constexpr uint64_t kSdramPeriod = 10000;
constexpr uint64_t kUsbPeriod = 10013;

uint32_t mix(uint32_t value) {
    value ^= value >> 16;
    value *= 0x7FEB352D;
    value ^= value >> 15;
    value *= 0x846CA68B;
    value ^= value >> 16;
    return value;
}

struct Failures {
    int count = 0;
    int shown = 0;
    void fail(const std::string &what) {
        ++count;
        if (shown++ < 20)
            std::printf("FAIL %s\n", what.c_str());
    }
};

struct RegisterAccess {
    bool write;
    uint32_t address;
    uint32_t data;
    std::function<void(uint32_t)> done;
};

struct ExpectedWindow {
    std::array<std::vector<uint32_t>, kWindowTaps> taps;
};

class Bench {
public:
    Bench() : top_(new Vcorner_turn(&context_)) {
        SdramTiming timing;
        timing.init_cycles = kInitCycles;
        sdram_ = SdramModel(timing);
        top_->rst_sample = 1;
        top_->rst_sdram = 1;
        top_->rst_usb = 1;
        top_->eval();
    }

    // ------------------------------------------------------------------
    // time

    void run_sample_cycles(uint64_t cycles) {
        uint64_t stop = sample_cycle_ + cycles;
        while (sample_cycle_ < stop)
            step();
    }

    void run_pulses(uint32_t pulses) {
        uint64_t stop = sample_cycle_ + uint64_t(pulses) * kPri;
        while (sample_cycle_ < stop) {
            step();
            if (getenv("TB_TRACE") && sample_cycle_ % 100000 == 0 && sample_high_)
                std::printf("  cycle %llu pulse %u tiles %llu windows %llu\n",
                            (unsigned long long)sample_cycle_, pulse_,
                            (unsigned long long)tiles_checked, (unsigned long long)windows_checked);
        }
    }

    void run_until_pulse(uint32_t pulse, int sample_count) {
        uint64_t limit = sample_cycle_ + 4000000;
        while (!(pulse_ == pulse && count_ == sample_count) && sample_cycle_ < limit)
            step();
        if (sample_cycle_ >= limit)
            failures.fail("pulse " + std::to_string(pulse) + " never reached");
    }

    void step() {
        uint64_t next = std::min({sample_edge_, sdram_edge_, usb_edge_});
        now_ = next;
        if (sample_edge_ == next) {
            sample_high_ = !sample_high_;
            if (sample_high_)
                sample_rise();
            top_->clk_sample = sample_high_;
            sample_edge_ += kSamplePeriod / 2;
        }
        if (sdram_edge_ == next) {
            sdram_high_ = !sdram_high_;
            if (sdram_high_)
                sdram_rise();
            top_->clk_sdram = sdram_high_;
            sdram_edge_ += kSdramPeriod / 2;
        }
        if (usb_edge_ == next) {
            usb_high_ = !usb_high_;
            if (usb_high_)
                usb_rise();
            top_->clk_usb = usb_high_;
            usb_edge_ += kUsbPeriod / 2;
        }
        top_->eval();
    }

    // ------------------------------------------------------------------
    // stimulus

    void hold_sample_reset(int cycles) { sample_reset_left_ = cycles; }
    void hold_sdram_reset(int cycles) { sdram_reset_left_ = cycles; }
    void hold_usb_reset(int cycles) { usb_reset_left_ = cycles; }
    void trigger() { trigger_now_ = true; }
    void set_host_reading(bool reading) { host_reading_ = reading; }

    void write_register(uint32_t address, uint32_t data) {
        accesses_.push_back({true, address, data, nullptr});
        while (!accesses_.empty() || access_busy_)
            step();
    }

    uint32_t read_register(uint32_t address) {
        uint32_t result = 0;
        accesses_.push_back({false, address, 0, [&](uint32_t value) { result = value; }});
        while (!accesses_.empty() || access_busy_)
            step();
        return result;
    }

    // ------------------------------------------------------------------
    // results

    Failures failures;
    CaptureRing ring{kSlots};
    uint64_t tiles_checked = 0;
    uint64_t windows_checked = 0;
    uint64_t download_words_checked = 0;
    uint64_t overrun_strobes = 0;
    uint64_t tile_overrun_strobes = 0;
    uint64_t ignored_strobes = 0;
    uint64_t dropped_strobes = 0;
    uint64_t frozen_cycles = 0;
    uint64_t intervals_superseded = 0;
    uint64_t ready_cycles = 0;
    bool ready_now() const { return top_->sdram_ready; }
    bool frozen_now() const { return top_->capture_frozen; }
    uint64_t bank_steps = 0;
    uint64_t controller_busy = 0;
    uint64_t sample_cycle_ = 0;
    uint64_t sdram_cycle_ = 0;
    SdramModel sdram_;
    std::vector<int> written_slots;
    bool first_access_checked = false;
    int first_access_result = -1;
    size_t download_index = 0;
    size_t download_expected_size() const { return download_expected_.size(); }
    uint32_t pulse() const { return pulse_; }

    void report_sdram() {
        for (auto &text : sdram_.violations())
            failures.fail("SDRAM " + text);
    }

private:
    // ------------------------------------------------------------------
    // clk_sample

    void sample_rise() {
        ++sample_cycle_;

        // outputs of the last cycle
        if (top_->overrun_valid) {
            if (getenv("TB_TRACE"))
                std::printf("  overrun probe %u pulse %u at cycle %llu\n", top_->overrun_probe,
                            top_->overrun_pulse, (unsigned long long)sample_cycle_);
            ++overrun_strobes;
            assembler_.overrun(top_->overrun_pulse);
        }
        if (top_->win_valid)
            take_window_word();
        check_status_outputs();
        if (access_busy_ && top_->reg_ack) {
            if (access_.done)
                access_.done(top_->reg_rdata);
            access_busy_ = false;
        }
        feed_model(3);

        // reset of clk_sample alone
        bool in_reset = sample_reset_left_ > 0;
        if (in_reset) {
            --sample_reset_left_;
            if (!sample_in_reset_) {
                feed_model(0);
                assembler_.restart();
                window_words_.clear();
                window_open_ = false;
            }
            sample_in_reset_ = true;
            pulse_ = 0;
            count_ = 0;
        } else if (sample_in_reset_) {
            sample_in_reset_ = false;
            just_out_of_sample_reset_ = true;
        }
        top_->rst_sample = in_reset || startup_;

        // notched records, one pulse every kPri cycles
        top_->notch_valid = 0;
        top_->capture_trigger = 0;
        top_->reg_stb = 0;
        if (!in_reset && !startup_) {
            int slot = count_ - kFirstRecord;
            if (just_out_of_sample_reset_) {
                // first cycle after the reset: a record and a register access at once
                slot = 0;
                count_ = kFirstRecord;
                just_out_of_sample_reset_ = false;
                first_reset_access_ = true;
            }
            if (slot >= 0 && slot < kTileGates) {
                NotchedRecord record;
                record.slot = slot;
                record.pulse = pulse_;
                uint32_t value = mix(pulse_ * 7919u + slot * 104729u + 17u);
                record.i = int16_t(value);
                record.q = int16_t(value >> 16);
                record.status = uint16_t((mix(pulse_ * 31u + slot / 64) & 0xFFE0) | 0x0001);
                top_->notch_valid = 1;
                top_->notch_slot = record.slot;
                top_->notch_i = uint16_t(record.i);
                top_->notch_q = uint16_t(record.q);
                top_->notch_status = record.status;
                top_->notch_pulse = record.pulse;
                sent_.push_back({sample_cycle_, record});
            }
            if (trigger_now_) {
                top_->capture_trigger = 1;
                trigger_now_ = false;
            }
            if (first_reset_access_) {
                first_reset_access_ = false;
                top_->reg_stb = 1;
                top_->reg_we = 0;
                top_->reg_addr = 0x00202;
                access_busy_ = true;
                access_ = {false, 0x00202, 0, [this](uint32_t value) { first_access_result = int(value); }};
                first_access_checked = true;
            } else if (!access_busy_ && !accesses_.empty()) {
                access_ = accesses_.front();
                accesses_.pop_front();
                access_busy_ = true;
                top_->reg_stb = 1;
                top_->reg_we = access_.write;
                top_->reg_addr = access_.address;
                top_->reg_wdata = access_.data;
            }
            if (++count_ == kPri) {
                count_ = 0;
                ++pulse_;
            }
        }
        if (startup_ && sample_cycle_ > 20)
            startup_ = false;
    }

    // The levels follow the ring and the controller through a synchronizer
    // and one register, and read 0 while the crossing is in reset.
    void check_status_outputs() {
        auto *root = top_->rootp;
        bool crossing = root->corner_turn__DOT__rst_cross_sample;
        bool want_ready = !crossing && root->corner_turn__DOT__controller_ready;
        bool want_frozen = !crossing && root->corner_turn__DOT__ring__DOT__capture == 2;
        ready_lag_ = top_->sdram_ready == want_ready ? 0 : ready_lag_ + 1;
        frozen_lag_ = top_->capture_frozen == want_frozen ? 0 : frozen_lag_ + 1;
        if (ready_lag_ == kStatusLag + 1)
            failures.fail("sdram_ready lags the controller by more than " +
                          std::to_string(kStatusLag) + " cycles");
        if (frozen_lag_ == kStatusLag + 1)
            failures.fail("capture_frozen lags the ring by more than " +
                          std::to_string(kStatusLag) + " cycles");
        ready_cycles += top_->sdram_ready;
        frozen_cycles += top_->capture_frozen;
        tile_overrun_strobes += top_->tile_overrun;
        ignored_strobes += top_->trigger_ignored;
        dropped_strobes += top_->capture_dropped;
    }

    void feed_model(uint64_t delay) {
        while (!sent_.empty() && sent_.front().first + delay <= sample_cycle_) {
            assembler_.add(sent_.front().second);
            sent_.pop_front();
        }
        for (auto &tile : assembler_.take_finished())
            tiles_by_seq_[tile.seq] = tile;
    }

    void take_window_word() {
        if (top_->win_index == 0) {
            window_words_.clear();
            window_open_ = true;
            window_interval_ = top_->win_interval;
            window_slot_ = top_->win_slot;
        }
        if (!window_open_)
            return;
        if (top_->win_index != window_words_.size() || top_->win_slot != window_slot_ ||
            top_->win_interval != window_interval_) {
            failures.fail("window stream broken at index " + std::to_string(top_->win_index));
            window_open_ = false;
            return;
        }
        window_words_.push_back((uint32_t(top_->win_i) << 16) | top_->win_q);
        if (window_words_.size() == size_t(kWindowWords)) {
            window_open_ = false;
            check_window();
        }
    }

    void check_window() {
        auto found = expected_windows_.find(window_interval_);
        if (found == expected_windows_.end()) {
            failures.fail("window of unexpected interval " + std::to_string(window_interval_));
            return;
        }
        int mismatches = 0;
        for (int tap = 0; tap < kWindowTaps; ++tap) {
            const auto &data = found->second.taps[tap];
            for (int pulse = 0; pulse < kTilePulses; ++pulse) {
                uint32_t want = data.empty() ? 0 : data[window_slot_ * kTilePulses + pulse];
                if (window_words_[tap * kTilePulses + pulse] != want)
                    ++mismatches;
            }
        }
        if (mismatches)
            failures.fail("window " + std::to_string(window_interval_) + "/" +
                          std::to_string(window_slot_) + ": " + std::to_string(mismatches) +
                          " words differ");
        ++windows_checked;
    }

    // ------------------------------------------------------------------
    // clk_sdram

    void sdram_rise() {
        ++sdram_cycle_;
        auto *root = top_->rootp;
        if (root->corner_turn__DOT__controller__DOT__op != 0)
            ++controller_busy;

        // ring events of the last cycle
        if (root->corner_turn__DOT__ring__DOT__job_done &&
            (root->corner_turn__DOT__ring__DOT__take_trigger ||
             root->corner_turn__DOT__ring__DOT__take_request))
            failures.fail("trigger or control request applied as a tile write ends, cycle " +
                          std::to_string(sdram_cycle_));
        if (root->corner_turn__DOT__ring__DOT__take_over &&
            root->corner_turn__DOT__ring__DOT__window_active)
            ++intervals_superseded;
        if (root->corner_turn__DOT__ring__DOT__job_done)
            finished_.push_back({sdram_cycle_ + 4, root->corner_turn__DOT__ring__DOT__job_seq,
                                 root->corner_turn__DOT__ring__DOT__job_slot});
        if (root->corner_turn__DOT__ring__DOT__take_trigger &&
            !root->corner_turn__DOT__rst_cross_sdram)
            ring.trigger(root->corner_turn__DOT__ring__DOT__pre_setting,
                         root->corner_turn__DOT__ring__DOT__post_setting);
        if (root->corner_turn__DOT__ring__DOT__take_request &&
            root->corner_turn__DOT__request_release && !root->corner_turn__DOT__rst_cross_sdram)
            ring.release();
        bool cross = root->corner_turn__DOT__rst_cross_sdram;
        if (cross && !cross_seen_) {
            if (top_->rst_sdram) {
                ring.reset();
                ring_restarted_ = true;
            }
            else
                ring.crossing_reset();
            finished_.clear();
        }
        cross_seen_ = cross;
        while (!finished_.empty() && finished_.front().due <= sdram_cycle_) {
            tile_written(finished_.front().seq, finished_.front().slot);
            finished_.pop_front();
        }

        // pins through the I/O registers and the device
        SdramPins now;
        now.cke = top_->sdram_cke;
        now.cs_n = top_->sdram_cs_n;
        now.ras_n = top_->sdram_ras_n;
        now.cas_n = top_->sdram_cas_n;
        now.we_n = top_->sdram_we_n;
        now.ba = top_->sdram_ba;
        now.a = top_->sdram_a;
        now.dq = top_->sdram_dq_out;
        now.dq_oe = top_->sdram_dq_oe;
        now.dqm = top_->sdram_dqm;
        sdram_.clock(io_out_);
        top_->sdram_dq_in = io_in_;
        io_in_ = bus_;
        bus_ = sdram_.dq_driven() ? sdram_.dq() : 0xDEADBEEF;
        io_out_ = now;

        bool in_reset = sdram_reset_left_ > 0 || sdram_cycle_ < 10;
        if (sdram_reset_left_ > 0)
            --sdram_reset_left_;
        top_->rst_sdram = in_reset;
    }

    void tile_written(uint32_t seq, int slot) {
        int expected_slot = ring.write_tile(seq);
        if (slot != expected_slot)
            failures.fail("tile " + std::to_string(seq) + " went to slot " + std::to_string(slot) +
                          ", model slot " + std::to_string(expected_slot));
        if (!written_slots.empty() && slot % 4 != (written_slots.back() + 1) % 4 &&
            !ring_restarted_)
            failures.fail("tile " + std::to_string(seq) + " breaks the bank order");
        if (!written_slots.empty())
            ++bank_steps;
        ring_restarted_ = false;
        written_slots.push_back(slot);

        // the tile in SDRAM against the model tile
        auto found = tiles_by_seq_.find(seq);
        if (found == tiles_by_seq_.end()) {
            failures.fail("tile " + std::to_string(seq) + " has no model tile");
            return;
        }
        const Tile &tile = found->second;
        int mismatches = 0;
        for (int gate = 0; gate < kTileGates; ++gate)
            for (int pulse = 0; pulse < kTilePulses; ++pulse)
                if (sdram_.peek(tile_word_address(slot, gate, pulse).word()) !=
                    tile.data[gate * kTilePulses + pulse]) {
                    if (getenv("TB_TRACE") && mismatches < 4)
                        std::printf("  tile %u gate %d pulse %d: %08x vs %08x\n", seq, gate, pulse,
                                    sdram_.peek(tile_word_address(slot, gate, pulse).word()),
                                    tile.data[gate * kTilePulses + pulse]);
                    ++mismatches;
                }
        for (int pulse = 0; pulse < kTilePulses; ++pulse)
            for (int probe = 0; probe < kProbes; ++probe)
                if (sdram_.peek(status_word_address(slot, probe, pulse).word()) !=
                    tile.status[8 * pulse + probe])
                    ++mismatches;
        if (mismatches)
            failures.fail("tile " + std::to_string(seq) + " in slot " + std::to_string(slot) + ": " +
                          std::to_string(mismatches) + " words differ");
        image_.store(slot, tile);
        ++tiles_checked;

        // expected windows of the interval this tile closes
        if (seq % 2 == 1 && seq >= 7) {
            ExpectedWindow window;
            auto taps = ring.window_slots(seq / 2);
            bool complete = true;
            for (int tap = 0; tap < kWindowTaps; ++tap) {
                if (taps[tap] >= 0)
                    window.taps[tap] = image_.tile(taps[tap]).data;
                else
                    complete = false;
            }
            if (complete)
                expected_windows_[seq / 2] = window;
            else
                expected_windows_.erase(seq / 2);
        }
        if (ring.state() == CaptureState::frozen && download_expected_.empty())
            download_expected_ = image_.download(ring);
        if (ring.state() == CaptureState::idle) {
            download_expected_.clear();
            download_index = 0;
        }
    }

    // ------------------------------------------------------------------
    // clk_usb

    void usb_rise() {
        bool in_reset = usb_reset_left_ > 0 || sdram_cycle_ < 10;
        bool first_after_reset = !in_reset && usb_in_reset_;
        usb_in_reset_ = in_reset;
        if (usb_reset_left_ > 0) {
            --usb_reset_left_;
            download_index = 0;
        }

        // the host reads whenever the FIFO has a word, and tries once in the
        // first cycle after a reset, when nothing may be taken
        bool read = host_reading_ && !top_->capture_empty;
        if (first_after_reset) {
            top_->capture_read = 1;
            read_pending_ = false;
            top_->rst_usb = 0;
            return;
        }
        if (top_->capture_read && read_pending_) {
            uint32_t word = read_word_;
            if (download_index < download_expected_.size()) {
                if (word != download_expected_[download_index])
                    failures.fail("download word " + std::to_string(download_index) + ": " +
                                  std::to_string(word) + " vs " +
                                  std::to_string(download_expected_[download_index]));
                ++download_words_checked;
            } else {
                failures.fail("download word " + std::to_string(download_index) + " not expected");
            }
            ++download_index;
        }
        read_pending_ = read;
        read_word_ = top_->capture_word;
        top_->capture_read = read;
        top_->rst_usb = in_reset;
    }

    // ------------------------------------------------------------------

    VerilatedContext context_;
    std::unique_ptr<Vcorner_turn> top_;
    uint64_t now_ = 0;
    uint64_t sample_edge_ = 0;
    uint64_t sdram_edge_ = 3000;
    uint64_t usb_edge_ = 7000;
    bool sample_high_ = false;
    bool sdram_high_ = false;
    bool usb_high_ = false;
    bool startup_ = true;

    uint32_t pulse_ = 0;
    int count_ = 0;
    int sample_reset_left_ = 0;
    int sdram_reset_left_ = 0;
    int usb_reset_left_ = 0;
    bool sample_in_reset_ = false;
    bool just_out_of_sample_reset_ = false;
    bool first_reset_access_ = false;
    bool trigger_now_ = false;
    bool host_reading_ = true;
    std::deque<RegisterAccess> accesses_;
    RegisterAccess access_;
    bool access_busy_ = false;

    std::deque<std::pair<uint64_t, NotchedRecord>> sent_;
    TileAssembler assembler_;
    std::map<uint32_t, Tile> tiles_by_seq_;
    RingImage image_;
    std::map<uint32_t, ExpectedWindow> expected_windows_;
    std::vector<uint32_t> window_words_;
    bool window_open_ = false;
    static constexpr int kStatusLag = 4;
    int ready_lag_ = 0;
    int frozen_lag_ = 0;
    uint32_t window_interval_ = 0;
    uint32_t window_slot_ = 0;

    struct Finished {
        uint64_t due;
        uint32_t seq;
        int slot;
    };
    std::deque<Finished> finished_;
    bool cross_seen_ = false;
    bool ring_restarted_ = true;

    SdramPins io_out_;
    uint32_t io_in_ = 0;
    uint32_t bus_ = 0;

    std::vector<uint32_t> download_expected_;
    bool read_pending_ = false;
    bool usb_in_reset_ = true;
    uint32_t read_word_ = 0;

    friend int main(int, char **);
};

void expect(Bench &bench, bool ok, const std::string &what) {
    if (!ok)
        bench.failures.fail(what);
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // load at 12.5 kHz: tile writes, windows and refresh, no download
    if (getenv("TB_LOAD")) {
        kPri = 5120;
        Bench bench;
        bench.run_pulses(160);
        uint64_t busy = bench.controller_busy, cycles = bench.sdram_cycle_;
        uint64_t windows = bench.windows_checked;
        bench.run_pulses(4 * 32);
        double share = double(bench.controller_busy - busy) / double(bench.sdram_cycle_ - cycles);
        std::printf("controller busy %.1f%% of clk_sdram cycles over 4 intervals at 12.5 kHz, "
                    "%llu windows, %zu failures\n", 100.0 * share,
                    (unsigned long long)(bench.windows_checked - windows), size_t(bench.failures.count));
        return bench.failures.count ? 1 : 0;
    }

    Bench bench;
    int passed = 0;
    int failed = 0;
    auto phase = [&](const char *name, int before) {
        bool ok = bench.failures.count == before;
        std::printf("%-58s %s (tiles %llu, windows %llu, download words %llu)\n", name,
                    ok ? "ok" : "FAILED", (unsigned long long)bench.tiles_checked,
                    (unsigned long long)bench.windows_checked,
                    (unsigned long long)bench.download_words_checked);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    };

    // steady traffic: tiles, then windows of intervals 3 to 5
    int before = bench.failures.count;
    bench.run_pulses(192);
    bench.run_sample_cycles(120000);
    expect(bench, bench.windows_checked >= 3 * 512, "fewer windows than three intervals");
    expect(bench, bench.ready_now(), "sdram_ready low after initialization");
    expect(bench, bench.frozen_cycles == 0, "capture_frozen set without a capture");
    phase("steady traffic, tiles and windows", before);

    // capture of 2 + 1 tiles, download, wrap inside the partial ring
    before = bench.failures.count;
    bench.write_register(0x00202, 2);
    bench.write_register(0x00203, 1);
    bench.run_until_pulse((bench.pulse() / 16 + 1) * 16 + 8, 0);
    bench.trigger();
    bench.run_pulses(40);
    expect(bench, bench.ring.state() == CaptureState::frozen, "capture did not freeze");
    uint32_t status = bench.read_register(0x00200);
    expect(bench, (status & 3) == 2, "status register does not show a frozen capture");
    expect(bench, bench.frozen_now(), "capture_frozen low with a frozen capture");
    expect(bench, bench.read_register(0x00204) == bench.ring.header().first_seq,
           "first tile register differs from the model");
    bench.run_pulses(30 * 16);
    expect(bench, bench.download_index == bench.download_expected_size() && bench.download_index > 0,
           "download incomplete");
    expect(bench, (bench.read_register(0x00200) >> 4 & 1) == 1, "download-done bit not set");
    expect(bench, bench.ignored_strobes == 0, "trigger_ignored on a trigger that was taken");
    phase("capture 2 + 1 tiles, download, 30 tiles of wrap", before);

    before = bench.failures.count;
    bench.trigger();
    bench.run_pulses(4);
    expect(bench, bench.read_register(0x00209) == 1, "ignored trigger not counted");
    expect(bench, bench.ignored_strobes == 1, "trigger_ignored strobes " +
                                                  std::to_string(bench.ignored_strobes) + ", want 1");
    phase("trigger while frozen is counted, not captured", before);

    // a trigger shortly after a release holds only tiles written since
    before = bench.failures.count;
    bench.run_until_pulse(bench.pulse() + 16 - bench.pulse() % 16 + 8, 0);
    bench.write_register(0x00201, 1);
    bench.run_pulses(24);
    bench.trigger();
    bench.run_pulses(40);
    expect(bench, bench.ring.state() == CaptureState::frozen, "second capture did not freeze");
    expect(bench, bench.ring.header().pre == 1, "second capture holds stale tiles");
    expect(bench, (bench.read_register(0x00206) >> 16) == 1, "pre-trigger length register is not 1");
    bench.run_pulses(5 * 16);
    expect(bench, bench.download_index == bench.download_expected_size(), "second download incomplete");
    phase("trigger 1.5 tiles after a release", before);

    // clk_usb reset in the middle of a download
    before = bench.failures.count;
    bench.write_register(0x00201, 1);
    bench.run_pulses(24);
    bench.write_register(0x00202, 3);
    bench.trigger();
    bench.run_pulses(40);
    bench.run_sample_cycles(3000);
    expect(bench, bench.download_index > 100, "download did not start");
    bench.hold_usb_reset(50);
    bench.run_pulses(5 * 16);
    expect(bench, bench.download_index == bench.download_expected_size(), "download after clk_usb reset incomplete");
    expect(bench, bench.dropped_strobes == 0, "capture_dropped on a restarted or finished download");
    phase("clk_usb reset alone during a download", before);

    // clk_sample reset during a tile write, record and access in the first cycle after
    before = bench.failures.count;
    bench.write_register(0x00201, 1);
    bench.run_until_pulse((bench.pulse() / 16 + 1) * 16, 1500);
    bench.hold_sample_reset(40);
    bench.run_pulses(200);
    expect(bench, bench.first_access_checked && bench.first_access_result == 782,
           "register access in the first cycle after the reset");
    phase("clk_sample reset alone during a tile write", before);

    // clk_sdram reset while windows are read
    before = bench.failures.count;
    bench.run_until_pulse((bench.pulse() / 32 + 1) * 32, 2000);
    bench.hold_sdram_reset(100);
    bench.run_pulses(200);
    phase("clk_sdram reset alone during window reads", before);

    // clk_sdram held in reset for three tiles: the writer runs out of buffers
    before = bench.failures.count;
    uint64_t strobes = bench.overrun_strobes;
    uint64_t pulse_strobes = bench.tile_overrun_strobes;
    bench.run_until_pulse((bench.pulse() / 16 + 1) * 16 + 4, 0);
    bench.hold_sdram_reset(int(3 * 16 * uint64_t(kPri) * kSamplePeriod / kSdramPeriod));
    bench.run_pulses(16);
    expect(bench, !bench.ready_now(), "sdram_ready high during a clk_sdram reset");
    bench.run_pulses(2 * 16 + 200);
    expect(bench, bench.overrun_strobes > strobes, "no overrun reported");
    uint32_t overruns = bench.read_register(0x00208);
    expect(bench, overruns * 8 == bench.overrun_strobes - strobes,
           "overrun counter differs from the strobes");
    expect(bench, overruns == bench.tile_overrun_strobes - pulse_strobes,
           "tile_overrun strobes differ from the overrun counter");
    expect(bench, bench.ready_now(), "sdram_ready low after the clk_sdram reset");
    phase("clk_sdram held in reset for three tiles, overrun", before);

    // release while the host has stopped reading: the rest of the stream is lost
    before = bench.failures.count;
    bench.set_host_reading(false);
    bench.write_register(0x00202, 2);
    bench.run_until_pulse((bench.pulse() / 16 + 1) * 16 + 8, 0);
    bench.trigger();
    bench.run_pulses(40);
    expect(bench, bench.frozen_now(), "third capture did not freeze");
    expect(bench, bench.dropped_strobes == 0, "capture_dropped before the release");
    bench.write_register(0x00201, 1);
    bench.run_pulses(2);
    expect(bench, !bench.frozen_now(), "capture_frozen still set after the release");
    expect(bench, bench.dropped_strobes == 1, "capture_dropped strobes " +
                                                  std::to_string(bench.dropped_strobes) + ", want 1");
    // empty the FIFO by a clk_usb reset before the host reads again
    bench.hold_usb_reset(50);
    bench.run_pulses(2);
    bench.set_host_reading(true);
    bench.run_pulses(16);
    expect(bench, bench.ignored_strobes == 1, "trigger_ignored strobes at the end " +
                                                  std::to_string(bench.ignored_strobes) + ", want 1");
    phase("release of an unfinished download reports dropped words", before);

    bench.report_sdram();
    std::printf("SDRAM: %llu activates, %llu reads, %llu writes, %llu refreshes, longest refresh gap %llu cycles\n",
                (unsigned long long)bench.sdram_.activates(), (unsigned long long)bench.sdram_.reads(),
                (unsigned long long)bench.sdram_.writes(), (unsigned long long)bench.sdram_.refreshes(),
                (unsigned long long)bench.sdram_.longest_refresh_gap());
    std::printf("overrun strobes %llu, bank steps checked %llu, intervals superseded %llu\n",
                (unsigned long long)bench.overrun_strobes, (unsigned long long)bench.bank_steps,
                (unsigned long long)bench.intervals_superseded);
    std::printf("status: sdram_ready %llu and capture_frozen %llu clk_sample cycles; strobes: "
                "tile_overrun %llu, trigger_ignored %llu, capture_dropped %llu\n",
                (unsigned long long)bench.ready_cycles, (unsigned long long)bench.frozen_cycles,
                (unsigned long long)bench.tile_overrun_strobes,
                (unsigned long long)bench.ignored_strobes, (unsigned long long)bench.dropped_strobes);
    if (!bench.sdram_.violations().empty())
        ++failed;
    else
        ++passed;
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
