// Top-level testbench harness

#pragma once

#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vflow_monitor_top.h"
#include "Vflow_monitor_top___024root.h"
#include "Vflow_monitor_top_flow_monitor_top.h"
#include "verilated.h"

#include "adc_lane_model.h"
#include "board_clock.h"
#include "host_protocol.h"
#include "sdram_model.h"
#include "spi_flash_model.h"
#include "usb_host_model.h"

namespace flowtb {

struct Options {
    unsigned pulses = 4;
    double adc_phase_ps = 700.0;
    double adc_drift_ps = 300.0;
    double usb_ppm = 30.0;
    double usb_phase_ps = 3100.0;
    double audio_ppm = -50.0;
    double audio_phase_ps = 17000.0;
    // lane skews against the bit clock of each ADC (frame lane last) and the
    // jitter of every data edge
    std::array<std::array<double, 9>, 2> adc_skew_ps{};
    double adc_jitter_ps = 0.0;
};

// Domains whose reset the testbench can cause alone
enum Domain { domain_sample, domain_sdram, domain_usb, domain_count };

inline const char *domain_names[domain_count] = {"clk_sample", "clk_sdram", "clk_usb"};

// ADC pin model set-up. The first bit of sample k leaves 3 ns after the
// sample instant, plus the phase.
constexpr double kAdcOutputDelayPs = 3000.0;

inline flowmon::AdcLaneModel::Config adc_config(double phase_ps, const std::array<double, 9> &skew_ps,
                                                double jitter_ps, uint64_t seed) {
    flowmon::AdcLaneModel::Config config;
    config.sample_period_ps = 15625.0;
    config.output_delay_ps = kAdcOutputDelayPs;
    config.phase_ps = phase_ps;
    for (int lane = 0; lane < 9; ++lane)
        config.lane_skew_ps[lane] = skew_ps[size_t(lane)];
    config.jitter_ps = jitter_ps;
    config.jitter_seed = seed;
    config.word_cache = true;
    return config;
}

// A slow tone per channel with a step at every 4,096 samples, so a lost or
// repeated word shows in the data
inline uint16_t test_sample(int channel, int64_t index) {
    double phase = 2.0 * M_PI * (0.01 + 0.003 * channel) * static_cast<double>(index);
    int value = static_cast<int>(6000.0 * std::sin(phase)) + ((index >> 12) & 1 ? 500 : -500);
    return static_cast<uint16_t>(value & 0x3FFF);
}

class TopBench {
public:
    // The left source gets channels 0 to 3 and the right one 4 to 7
    explicit TopBench(const Options &options,
                      std::function<uint16_t(int, int64_t)> source = test_sample)
        : context_(std::make_unique<VerilatedContext>()),
          sample_("sample_clk", 64.0),
          adc_left_(adc_config(options.adc_phase_ps, options.adc_skew_ps[0], options.adc_jitter_ps, 21),
                    [source](int channel, int64_t index) { return source(channel, index); }),
          adc_right_(adc_config(options.adc_phase_ps + 450.0, options.adc_skew_ps[1], options.adc_jitter_ps, 22),
                     [source](int channel, int64_t index) { return source(channel + 4, index); }),
          usb_("usb_clk", 100.0, options.usb_phase_ps),
          audio_("audio_clk", 12.288, options.audio_phase_ps) {
        context_->timeunit(-12);
        context_->timeprecision(-12);
        top_ = std::make_unique<Vflow_monitor_top>(context_.get(), "top");

        // The ADCs are clocked from the board sample clock, so the sample
        // clock keeps its nominal period and the drift between them is a
        // slow phase ramp of each ADC's bit clock and data
        adc_left_.ramp_phase(options.adc_phase_ps + options.adc_drift_ps, 2.0);
        adc_right_.ramp_phase(options.adc_phase_ps + 450.0 - options.adc_drift_ps, 2.0);
        usb_.set_offset_ppm(options.usb_ppm);
        audio_.set_offset_ppm(options.audio_ppm);
        clocks_ = {&sample_, &usb_, &audio_};

        // Idle board inputs
        top_->usb_data = host_.data();
        top_->usb_txe_n = 1;
        top_->usb_rxf_n = 1;
        top_->flash_miso = 1;
        top_->sdram_dq = 0xDEADBEEFu;
        top_->eval();
    }

    ~TopBench() { top_->final(); }

    Vflow_monitor_top &pins() { return *top_; }
    Vflow_monitor_top_flow_monitor_top &root() { return *top_->rootp->flow_monitor_top; }
    uint64_t now() const { return context_->time(); }

    // Run the event loop until the given time. A time point at which no
    // input moves and the design has no event of its own is not evaluated,
    // such as an ADC data edge that repeats every lane's bit. The first
    // point of a call and the one after a hook are always evaluated,
    // because the caller or the hook may have changed the design's state.
    void run_until(uint64_t end_ps) {
        bool settled = false;
        while (context_->time() < end_ps) {
            uint64_t next = end_ps;
            if (top_->eventsPending() && top_->nextTimeSlot() < next)
                next = top_->nextTimeSlot();
            for (BoardClock *clock : clocks_)
                if (clock->next_edge() < next)
                    next = clock->next_edge();
            for (flowmon::AdcLaneModel *adc : {&adc_left_, &adc_right_}) {
                uint64_t edge = static_cast<uint64_t>(std::ceil(adc->next_event_ps()));
                if (edge < next)
                    next = edge;
            }
            if (!sdram_read_data_.empty() && sdram_read_data_.front().first < next)
                next = sdram_read_data_.front().first;
            bool moved = !settled || (top_->eventsPending() && top_->nextTimeSlot() <= next);
            context_->time(next);
            while (!sdram_read_data_.empty() && sdram_read_data_.front().first <= next) {
                top_->sdram_dq = sdram_read_data_.front().second;
                sdram_read_data_.pop_front();
                moved = true;
            }
            for (BoardClock *clock : clocks_)
                if (clock->next_edge() == next) {
                    drive(*clock, clock->step());
                    moved = true;
                }
            adc_left_.advance(static_cast<double>(next));
            adc_right_.advance(static_cast<double>(next));
            const flowmon::AdcPins &left = adc_left_.pins(), &right = adc_right_.pins();
            moved = moved || top_->adc_left_bit_clk != left.bit_clock || top_->adc_left_frame != left.frame ||
                    top_->adc_left_lane != left.lanes || top_->adc_right_bit_clk != right.bit_clock ||
                    top_->adc_right_frame != right.frame || top_->adc_right_lane != right.lanes;
            if (!moved) {
                settled = update_flash();
                continue;
            }
            top_->adc_left_bit_clk = left.bit_clock;
            top_->adc_left_frame = left.frame;
            top_->adc_left_lane = left.lanes;
            top_->adc_right_bit_clk = right.bit_clock;
            top_->adc_right_frame = right.frame;
            top_->adc_right_lane = right.lanes;
            top_->eval();
            settled = observe();
        }
    }

    void run_for_us(double microseconds) {
        run_until(now() + static_cast<uint64_t>(microseconds * 1.0e6));
    }

    bool wait_for(const std::function<bool()> &condition, double timeout_us) {
        uint64_t end = now() + static_cast<uint64_t>(timeout_us * 1.0e6);
        while (!condition()) {
            if (now() >= end)
                return false;
            run_until(now() + 100000);
        }
        return true;
    }

    // Internal clock edge counts since the last clear
    struct EdgeCounts {
        uint64_t sample = 0, sdram = 0, usb = 0, audio = 0;
    };
    EdgeCounts &edges() { return edges_; }
    BoardClock &sample_clock() { return sample_; }
    BoardClock &usb_clock() { return usb_; }
    BoardClock &audio_clock() { return audio_; }

    // Force a PLL out of lock, which resets its domain alone
    void hold_unlock(Domain domain, bool hold) {
        auto &r = root();
        switch (domain) {
        case domain_sample:
            r.clocks__DOT__sample_pll__DOT__hold_unlock = hold;
            break;
        case domain_sdram:
            r.clocks__DOT__sdram_pll__DOT__hold_unlock = hold;
            break;
        case domain_usb:
            r.clocks__DOT__usb_pll__DOT__hold_unlock = hold;
            break;
        default:
            break;
        }
    }

    // Domain resets of the reset controller and the register crossing
    struct Resets {
        bool sample, sdram, usb, audio;
        bool register_cross_usb, register_cross_sample;
    };
    Resets resets() {
        auto &r = root();
        return Resets{
            r.rst_sample != 0,
            r.rst_sdram != 0,
            r.rst_usb != 0,
            r.rst_audio != 0,
            r.host__DOT__crossing__DOT__rst_cross_usb != 0,
            r.host__DOT__crossing__DOT__rst_cross_sample != 0,
        };
    }

private:
    void drive(BoardClock &clock, bool level) {
        if (&clock == &usb_ && level) {
            usb_rising_edge();
            return;
        }
        if (&clock == &sample_)
            top_->sample_clk = level;
        else if (&clock == &usb_)
            top_->usb_clk = level;
        else if (&clock == &audio_)
            top_->audio_clk = level;
    }

    // One usb_clk rising edge with the FIFO chip model on the other side
    void usb_rising_edge() {
        flowmon_tb::UsbFpgaPins pins;
        pins.data = top_->usb_data__out;
        pins.be = top_->usb_be__out;
        pins.drive = top_->usb_data__en != 0;
        pins.wr_n = top_->usb_wr_n;
        pins.rd_n = top_->usb_rd_n;
        pins.oe_n = top_->usb_oe_n;
        top_->usb_clk = 1;
        top_->eval();
        host_.clock(pins);
        top_->usb_data = host_.data();
        top_->usb_txe_n = host_.txe_n();
        top_->usb_rxf_n = host_.rxf_n();
        while (!host_.received().empty()) {
            uint32_t word = host_.received().front();
            host_.received().pop_front();
            if (!reader_.push(word))
                ++stray_words_;
        }
    }

    // One rising edge of the SDRAM clock pin with the SDRAM model behind it
    void sdram_rising_edge() {
        flowmon::SdramPins pins;
        pins.cke = top_->sdram_cke;
        pins.cs_n = top_->sdram_cs_n;
        pins.ras_n = top_->sdram_ras_n;
        pins.cas_n = top_->sdram_cas_n;
        pins.we_n = top_->sdram_we_n;
        pins.ba = top_->sdram_ba;
        pins.a = top_->sdram_a;
        pins.dq = top_->sdram_dq__out;
        pins.dq_oe = top_->sdram_dq__en != 0;
        pins.dqm = top_->sdram_dqm;
        sdram_.clock(pins);

        // Return read data with the board timing of the clock plan: the chip
        // sees its clock 4.0 ns after the pin (output delay and trace), its
        // data is valid 5.9 ns after that (tAC and trace) and held 3.5 ns
        // past its next edge. Without these delays the data would meet the
        // FPGA input register one clk_sdram edge earlier than on the board.
        if (sdram_.dq_driven()) {
            uint64_t edge = context_->time();
            sdram_read_data_.push_back({edge + 9900, sdram_.dq()});
            sdram_read_data_.push_back({edge + 17500, 0xDEADBEEFu});
        }
    }

    // Step the flash model at every time point, evaluated or not, because
    // it counts its busy time in calls. Returns false when flash_miso moves.
    bool update_flash() {
        flash_.update(top_->flash_cs_n, root().flash_clock, top_->flash_mosi);
        const bool same = top_->flash_miso == flash_.miso();
        top_->flash_miso = flash_.miso();
        return same;
    }

    // Models and hooks after an evaluation. Returns false when a model or
    // hook ran or an input changed.
    bool observe() {
        bool quiet = true;
        if (top_->sdram_clk && !last_sdram_pin_) {
            sdram_rising_edge();
            quiet = false;
        }
        last_sdram_pin_ = top_->sdram_clk;
        quiet = update_flash() && quiet;
        auto &r = root();
        if (r.clk_sample && !last_.sample && on_sample_edge) {
            on_sample_edge();
            quiet = false;
        }
        count(r.clk_sample, last_.sample, edges_.sample);
        if (r.clk_sdram && !last_.sdram) {
            sdram_rise_ps_ = context_->time();
            if (on_sdram_edge) {
                on_sdram_edge();
                quiet = false;
            }
        }
        if (r.clk_usb && !last_.usb && on_usb_edge) {
            on_usb_edge();
            quiet = false;
        }
        if (r.clk_audio && !last_.audio && on_audio_edge) {
            on_audio_edge();
            quiet = false;
        }
        if (r.clk_sdram_shifted && !last_shifted_ && sdram_rise_ps_)
            shifted_delay_ps_ = context_->time() - sdram_rise_ps_;
        last_shifted_ = r.clk_sdram_shifted;
        count(r.clk_sdram, last_.sdram, edges_.sdram);
        count(r.clk_usb, last_.usb, edges_.usb);
        count(r.clk_audio, last_.audio, edges_.audio);
        return quiet;
    }

    static void count(uint8_t level, uint64_t &last, uint64_t &edges) {
        if (level && !last)
            ++edges;
        last = level;
    }

public:
    flowmon_tb::UsbHostModel &host() { return host_; }
    flowmon::ResponseReader &reader() { return reader_; }
    flowmon_tb::SpiFlashModel &flash() { return flash_; }
    uint64_t stray_words() const { return stray_words_; }
    flowmon::SdramModel &sdram() { return sdram_; }
    flowmon::AdcLaneModel &adc(int side) { return side ? adc_right_ : adc_left_; }

    // Called after the evaluation of every rising edge of clk_sample, clk_sdram, clk_usb and clk_audio
    std::function<void()> on_sample_edge;
    std::function<void()> on_sdram_edge;
    std::function<void()> on_usb_edge;
    std::function<void()> on_audio_edge;

private:
    flowmon_tb::UsbHostModel host_{7};
    flowmon_tb::SpiFlashModel flash_;
    flowmon::SdramModel sdram_;
    uint8_t last_sdram_pin_ = 0;
    std::deque<std::pair<uint64_t, uint32_t>> sdram_read_data_;
    flowmon::ResponseReader reader_;
    uint64_t stray_words_ = 0;
    uint64_t sdram_rise_ps_ = 0;
    uint64_t shifted_delay_ps_ = 0;
    uint8_t last_shifted_ = 0;

public:
    uint64_t shifted_delay_ps() const { return shifted_delay_ps_; }

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vflow_monitor_top> top_;
    BoardClock sample_;
    flowmon::AdcLaneModel adc_left_, adc_right_;
    BoardClock usb_, audio_;
    std::vector<BoardClock *> clocks_;
    EdgeCounts edges_, last_;
};

// Check bookkeeping
// Checks listed in the known-failure file fail on the design as it stands.
// They are reported as known and do not fail the run, but one that passes
// fails the run, so the list never hides a change.
inline int passed = 0, failed = 0, known = 0;
inline std::map<std::string, std::string> known_failures;
inline std::set<std::string> seen_known;

inline void load_known_failures(const std::string &path) {
    std::ifstream file(path);
    if (!file) {
        std::printf("top_tb: FAIL cannot read %s\n", path.c_str());
        std::exit(1);
    }
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        size_t bar = line.find(" | ");
        if (bar == std::string::npos)
            continue;
        known_failures[line.substr(0, bar)] = line.substr(bar + 3);
    }
}

inline void check(bool condition, const std::string &what) {
    auto entry = known_failures.find(what);
    if (entry != known_failures.end()) {
        seen_known.insert(what);
        if (condition) {
            ++failed;
            std::printf("  FAIL  %s (listed as a known failure, but it passes now)\n", what.c_str());
        } else {
            ++known;
            std::printf("  known %s (%s)\n", what.c_str(), entry->second.c_str());
        }
    } else if (condition) {
        ++passed;
        std::printf("  ok    %s\n", what.c_str());
    } else {
        ++failed;
        std::printf("  FAIL  %s\n", what.c_str());
    }
    std::fflush(stdout);
}

inline bool near(double value, double expected, double tolerance) {
    return value >= expected - tolerance && value <= expected + tolerance;
}

// Send one command and wait for its response
inline bool transact(TopBench &bench, const std::vector<uint32_t> &command, flowmon::Response &response,
              double timeout_us = 100.0) {
    bench.host().send(command);
    if (!bench.wait_for([&] { return bench.reader().ready(); }, timeout_us))
        return false;
    response = bench.reader().pop();
    return true;
}

inline bool read_register(TopBench &bench, uint32_t address, uint32_t &value, uint32_t &status) {
    flowmon::Response response;
    if (!transact(bench, flowmon::encode_read(address, 1), response))
        return false;
    status = response.header.status;
    value = response.data.empty() ? 0xDEADBEEF : response.data[0];
    return response.data.size() == 1;
}


// Report the known failures of this run that no check reached, and the
// totals. A run owns the listed checks whose names start with its prefix,
// and the infrastructure run owns those without a test prefix.
inline const char *test_prefixes[] = {"compare:", "frame_loss:", "pri_change:", "lane_step:",
                                      "reset:", "soft_reset:",
                                      "transmit:", "audio:",
                                      "capture:", "field_update:",
                                      "lane_training:",
                                      "serial_control:", "restart:", "lane_check:", "check_clear:", "fill_restart:",
                                      "lane_window:", "lane_mode2:", "image_slot:", "freq_switch:",
                                      "register_map:", "shadow_cutoff:",
                                      "rates:", "overlap:"};

inline bool owned_by(const std::string &check_name, const std::string &prefix) {
    if (!prefix.empty())
        return check_name.compare(0, prefix.size(), prefix) == 0;
    for (const char *test : test_prefixes)
        if (check_name.compare(0, std::string(test).size(), test) == 0)
            return false;
    return true;
}

inline int finish(const char *bench, const std::string &prefix = "") {
    for (const auto &entry : known_failures)
        if (owned_by(entry.first, prefix) && !seen_known.count(entry.first)) {
            ++failed;
            std::printf("  FAIL  known failure '%s' was never checked\n", entry.first.c_str());
        }
    if (known)
        std::printf("%s: %d known failures, listed in the known-failure file\n", bench, known);
    std::printf("%s: %d passed, %d failed\n", bench, passed, failed);
    return failed ? 1 : 0;
}

// Data path tests, run with --test
int run_datapath(int argc, char **argv);

// Transmit and audio tests, each in its own source file
void test_transmit(const Options &options, bool full);
void test_audio(const Options &options, bool full, const std::string &scenario);
void test_freq_switch(const Options &options, bool full, const std::string &scenario);
// Lane delay training, run with --test lane_training
int run_lane_training(int argc, char **argv);

}  // namespace flowtb
