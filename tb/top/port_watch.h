// Serial control, lane check and restart pin watch

#pragma once

#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "adc_serial_model.h"
#include "programn_model.h"
#include "top_bench.h"

namespace flowtb {

// Registers of the serial control and the lane check
constexpr uint32_t kSpiCommand = 0x00180, kSpiStatus = 0x00181, kCheckControl = 0x00182,
                   kCheckWindow = 0x00183, kCheckOn = 0x00184, kCheckOff = 0x00185,
                   kCheckPattern = 0x00186;
constexpr uint32_t kAdcBase[2] = {0x00100, 0x00140};
constexpr uint32_t kCheckStatus = 0x20, kCheckRotation = 0x21, kCheckCount = 0x22,
                   kCheckFailCount = 0x23, kCheckSkipCount = 0x24, kLaneErrors = 0x28;
constexpr uint32_t kGlobalErrors = 0x00004, kGlobalReset = 0x00002, kScratch = 0x00005,
                   kImage = 0x00008, kPulseRegister = 0x00014;

// Reset values of the check settings
constexpr uint32_t kResetStart = 2304, kResetEnd = 5120, kResetPattern = 0x1A4B;
constexpr uint32_t kCheckOnWord = 0x000D08, kCheckOffWord = 0x000D00;
constexpr int64_t kPulseCycles = 5120;

inline uint32_t spi_write(unsigned select, unsigned address, unsigned data) {
    return select << 24 | (address & 0x1FFF) << 8 | (data & 0xFF);
}
inline uint32_t spi_read(unsigned select, unsigned address) {
    return select << 24 | 1u << 23 | (address & 0x1FFF) << 8;
}

// Lane word of a 14-bit sample, lane A (bits 13:7) or lane B (6:0)
inline unsigned lane_word(unsigned sample, int lane) { return lane & 1 ? sample & 0x7F : (sample >> 7) & 0x7F; }

// One frame at the pins, placed in the pulse in which its chip selects fell
struct FrameSeen {
    uint32_t pulse = 0;
    int64_t cycle = 0;  // cycle of the pulse at the pins
    uint64_t edge = 0;  // clk_sample edge
    double start_ps = 0, end_ps = 0;
    uint8_t select = 0;
    uint32_t word = 0;
    bool complete = false, ended = false;
};

// Probe word flags of one cycle: frame error of channels 0 to 3 in bits 0
// to 3, slip in bits 4 to 7, started in bit 8
struct PulseRecord {
    uint64_t first_edge = 0;
    double fire_ps = 0;
    std::vector<uint16_t> flags[2];
    std::vector<uint64_t> words[2];
};

class PortWatch {
public:
    explicit PortWatch(TopBench &bench, bool keep_words = false)
        : bench_(bench), programn_(&bench.flash()), keep_words_(keep_words) {
        auto sample = bench_.on_sample_edge;
        bench_.on_sample_edge = [this, sample] {
            if (sample)
                sample();
            sample_edge();
        };
        auto usb = bench_.on_usb_edge;
        bench_.on_usb_edge = [this, usb] {
            if (usb)
                usb();
            usb_edge();
        };
        serial_.on_test_mode = [this](int adc, bool on, uint16_t one, uint16_t two, double at_ps) {
            bench_.adc(adc).switch_pattern(at_ps, on, one, two);
            ++mode_switches_;
        };
    }

    flowmon_tb::AdcSerialModel &serial() { return serial_; }
    flowmon_tb::ProgramnModel &programn() { return programn_; }
    const std::vector<FrameSeen> &frames() const { return frames_; }
    uint32_t pulse() const { return pulse_; }
    int64_t cycle() const { return cycle_; }
    uint64_t edge() const { return edge_; }
    uint64_t usb_edge_count() const { return usb_edges_; }
    uint64_t mode_switches() const { return mode_switches_; }
    bool fired() const { return fired_; }
    const std::map<uint32_t, PulseRecord> &pulses() const { return pulses_; }
    const PulseRecord *record(uint32_t pulse) const {
        auto found = pulses_.find(pulse);
        return found == pulses_.end() ? nullptr : &found->second;
    }

    // clk_usb edge at which the last response header reached the host
    uint64_t header_edge() const { return header_edge_; }
    // clk_sample edges in which rst_sample was high with a chip select low or SCLK high
    uint64_t reset_pin_faults() const { return reset_pin_faults_; }
    uint64_t last_reset_edge() const { return last_reset_edge_; }
    // register write strobes with their edge, pulse and cycle
    struct Strobe {
        uint64_t edge;
        uint32_t pulse;
        int64_t cycle;
        uint32_t address, data;
        double ps;
    };
    const std::vector<Strobe> &strobes() const { return strobes_; }
    const Strobe *last_strobe(uint32_t address) const {
        for (auto strobe = strobes_.rbegin(); strobe != strobes_.rend(); ++strobe)
            if (strobe->address == address)
                return &*strobe;
        return nullptr;
    }

    // clk_sample edge at which a cycle of a pulse begins, from the last fire
    uint64_t edge_of(uint32_t pulse, int64_t cycle) const {
        return uint64_t(int64_t(pulses_.at(pulse_).first_edge) + (int64_t(pulse) - int64_t(pulse_)) * kPulseCycles +
                        cycle);
    }

    // Learn the latency of write_at by two writes of SCRATCH
    void calibrate() {
        for (int i = 0; i < 2; ++i)
            std::printf("  SCRATCH strobed at cycle %lld, aimed at 1000\n",
                        static_cast<long long>(write_at(kScratch, 0, pulse_ + 1, 1000)));
    }

    // Send a register write so that it is strobed near a cycle of a pulse.
    // The latency from the host to the strobe is learned from every write.
    int64_t write_at(uint32_t address, uint32_t value, uint32_t pulse, int64_t cycle) {
        const int64_t target = int64_t(edge_of(pulse, cycle));
        const int64_t send = target - latency_;
        while (int64_t(edge_) < send)
            bench_.run_until(bench_.now() + uint64_t(std::min<int64_t>(send - int64_t(edge_), 2048)) * 15625);
        const size_t before = strobes_.size();
        flowmon::Response response;
        transact(bench_, flowmon::encode_write(address, {value}), response, 300.0);
        for (size_t i = before; i < strobes_.size(); ++i)
            if (strobes_[i].address == address) {
                latency_ += int64_t(strobes_[i].edge) - target;
                return int64_t(strobes_[i].edge) - int64_t(edge_of(pulse, 0));
            }
        return -1;
    }

    // Learn the delay from the FIFO chip's usb_clk edge to the decoder's
    // strobe with writes of SCRATCH sent at spread phases of the two clocks
    void calibrate_strobes(int writes = 8) {
        for (int i = 0; i < writes; ++i) {
            uint32_t status = 0;
            send_write(kScratch, 0x5C000000u | uint32_t(i), next_usb_rise(true), status);
        }
        std::printf("  delay from the FIFO chip's edge to the strobe: %.0f to %.0f ps\n", strobe_delay_low_,
                    strobe_delay_high_);
    }

    // Send a register write so that the decoder strobes it in the given cycle
    // of a pulse, and return the cycle that it was strobed in. A cycle past the
    // end of the pulse is one of the next pulse. The strobe comes at the first
    // clk_sample edge after a fixed delay from the usb_clk edge at which the
    // FIFO chip offers the command, so the write is sent before the first
    // usb_clk edge whose delay bounds fall inside the cycle before the target.
    // Returns INT64_MIN when no usb_clk edge is left for the target.
    int64_t write_in_cycle(uint32_t address, uint32_t value, uint32_t pulse, int64_t cycle, uint32_t &status) {
        constexpr double kMarginPs = 400.0;
        const double target = edge_ps(edge_of(pulse, cycle));
        const double approach = target - strobe_delay_high_ - 4 * kSamplePeriodPs;
        if (double(bench_.now()) < approach)
            bench_.run_until(uint64_t(approach));
        for (;;) {
            const double rise = next_usb_rise(false);
            if (rise + strobe_delay_high_ > target - kMarginPs)
                return INT64_MIN;
            if (rise + strobe_delay_low_ >= target - kSamplePeriodPs + kMarginPs)
                break;
            bench_.run_until(uint64_t(rise));
        }
        const Strobe *strobe = send_write(address, value, next_usb_rise(false), status);
        return strobe ? int64_t(strobe->edge) - int64_t(edge_of(pulse, 0)) : INT64_MIN;
    }

    double strobe_delay_low() const { return strobe_delay_low_; }
    double strobe_delay_high() const { return strobe_delay_high_; }

    // Frames whose chip selects fell in a pulse
    std::vector<FrameSeen> frames_in(uint32_t pulse) const {
        std::vector<FrameSeen> found;
        for (const FrameSeen &frame : frames_)
            if (frame.pulse == pulse)
                found.push_back(frame);
        return found;
    }

    // Run until the given cycle of the given pulse has begun
    void run_to(uint32_t pulse, int64_t cycle) {
        while (!fired_ || pulse_ < pulse || (pulse_ == pulse && cycle_ < cycle)) {
            int64_t gap = fired_ ? int64_t(pulse - pulse_) * kPulseCycles + cycle - cycle_ : 64;
            gap = std::clamp<int64_t>(gap, 1, 2048);
            bench_.run_until(bench_.now() + uint64_t(gap) * 15625);
        }
    }

    // First cycle from which a channel carries the frame-error flag to the end
    // of the pulse, -1 when the last cycle is clear
    int64_t flagged_from(uint32_t pulse, int side, int channel) const {
        const PulseRecord *entry = record(pulse);
        if (!entry || entry->flags[side].empty() || !(entry->flags[side].back() >> channel & 1))
            return -1;
        int64_t cycle = int64_t(entry->flags[side].size()) - 1;
        while (cycle > 0 && (entry->flags[side][size_t(cycle - 1)] >> channel & 1))
            --cycle;
        return cycle;
    }

    // Cycles of a pulse range in which a channel carries the frame-error flag
    int64_t flagged_cycles(uint32_t pulse, int side, int channel, int64_t from, int64_t to) const {
        const PulseRecord *entry = record(pulse);
        if (!entry)
            return -1;
        int64_t count = 0;
        for (int64_t c = std::max<int64_t>(from, 0); c < to && c < int64_t(entry->flags[side].size()); ++c)
            count += entry->flags[side][size_t(c)] >> channel & 1;
        return count;
    }

private:
    static constexpr double kSamplePeriodPs = 15625.0;

    double edge_ps(uint64_t edge) const { return edge_ps_ + (double(edge) - double(edge_)) * kSamplePeriodPs; }

    // Time of the next rising edge of the board's usb_clk. For a calibration
    // write, take the one of the next 25 whose strobe the middle of the delay
    // bounds puts nearest a clk_sample edge, so that its strobe halves them.
    double next_usb_rise(bool spread) {
        BoardClock &usb = bench_.usb_clock();
        if (usb.level())
            bench_.run_until(usb.next_edge());
        double rise = double(usb.next_edge());
        if (spread) {
            const double middle = 0.5 * (strobe_delay_low_ + strobe_delay_high_);
            double best = rise, best_distance = 1e18;
            for (int step = 0; step < 25; ++step) {
                const double candidate = rise + step * 10000.0;
                const double phase = std::fmod(candidate + middle - edge_ps_, kSamplePeriodPs);
                const double distance = std::min(phase, kSamplePeriodPs - phase);
                if (distance < best_distance) {
                    best_distance = distance;
                    best = candidate;
                }
            }
            while (double(usb.next_edge()) < best - 1000.0)
                bench_.run_until(usb.next_edge());
            if (usb.level())
                bench_.run_until(usb.next_edge());
            rise = double(usb.next_edge());
        }
        return rise;
    }

    // Send a write just before a usb_clk rising edge, wait for its answer and
    // narrow the delay bounds by the strobe it gave
    const Strobe *send_write(uint32_t address, uint32_t value, double rise, uint32_t &status) {
        if (double(bench_.now()) >= rise)
            return nullptr;
        bench_.run_until(uint64_t(rise) - 1);
        const size_t before = strobes_.size();
        bench_.host().send(flowmon::encode_write(address, {value}));
        status = 0xFFFFFFFFu;
        if (bench_.wait_for([&] { return bench_.reader().ready(); }, 300.0))
            status = bench_.reader().pop().header.status;
        for (size_t i = before; i < strobes_.size(); ++i)
            if (strobes_[i].address == address) {
                const double low = strobes_[i].ps - kSamplePeriodPs - rise, high = strobes_[i].ps - rise;
                strobe_delay_low_ = std::max(strobe_delay_low_, low);
                strobe_delay_high_ = std::min(strobe_delay_high_, high);
                if (strobe_delay_low_ >= strobe_delay_high_) {
                    std::printf("    strobe delay %.0f to %.0f ps disagrees with the bounds so far\n", low, high);
                    strobe_delay_low_ = low;
                    strobe_delay_high_ = high;
                }
                return &strobes_[i];
            }
        return nullptr;
    }

    void sample_edge() {
        auto &r = bench_.root();
        auto &pins = bench_.pins();
        ++edge_;
        const double now = double(bench_.now());
        edge_ps_ = now;

        // pulse and cycle of the pulse
        if (r.rst_sample) {
            last_reset_edge_ = edge_;
            if ((pins.adc_spi_cs_n & 3) != 3 || pins.adc_spi_sclk)
                ++reset_pin_faults_;
        }
        if (r.fire) {
            pulse_ = r.pulse_number;
            cycle_ = 0;
            fired_ = true;
            PulseRecord &entry = pulses_[pulse_];
            entry = PulseRecord();
            entry.first_edge = edge_;
            entry.fire_ps = now;
            for (int side = 0; side < 2; ++side) {
                entry.flags[side].reserve(8192);
                if (keep_words_)
                    entry.words[side].reserve(8192);
            }
        } else {
            ++cycle_;
        }

        // serial port, with the ADC side of SDIO for the next cycle
        flowmon_tb::SerialPins port;
        port.clock = pins.adc_spi_sclk;
        port.select_n = pins.adc_spi_cs_n;
        port.fpga_drive = pins.adc_spi_sdio__en;
        port.fpga_data = pins.adc_spi_sdio__out;
        const size_t before = serial_.frames().size();
        serial_.clock(now, port);
        pins.adc_spi_sdio = port.fpga_drive ? port.fpga_data : serial_.sdio_drive() ? serial_.sdio_level() : 1;
        if (serial_.frames().size() > before) {
            FrameSeen frame;
            frame.pulse = pulse_;
            frame.cycle = cycle_;
            frame.edge = edge_;
            frame.start_ps = now;
            frame.select = serial_.frames().back().select;
            frames_.push_back(frame);
        }
        if (!frames_.empty() && !frames_.back().ended && !serial_.in_frame()) {
            frames_.back().ended = true;
            frames_.back().end_ps = now;
            frames_.back().complete = serial_.frames().back().complete;
            frames_.back().word = serial_.frames().back().word;
        }

        // register strobes of the serial control
        if (r.unit_stb && r.reg_we)
            strobes_.push_back({edge_, pulse_, cycle_, r.reg_addr, r.reg_wdata, now});

        // probe word flags
        if (fired_) {
            PulseRecord &entry = pulses_[pulse_];
            for (int side = 0; side < 2; ++side) {
                const uint64_t words = side ? r.right_words : r.left_words;
                uint16_t flags = (side ? r.right_started : r.left_started) ? 0x100 : 0;
                for (int channel = 0; channel < 4; ++channel) {
                    const uint16_t word = uint16_t(words >> (16 * channel));
                    flags |= uint16_t((word >> 14 & 1) << channel | (word >> 15 & 1) << (4 + channel));
                }
                entry.flags[side].push_back(flags);
                if (keep_words_)
                    entry.words[side].push_back(words);
            }
        }
    }

    void usb_edge() {
        auto &r = bench_.root();
        ++usb_edges_;
        programn_.clock(double(bench_.now()), !r.reconfig_pin__DOT__tristate, false);
        const bool ready = bench_.reader().ready();
        if (ready && !reader_ready_)
            header_edge_ = usb_edges_;
        reader_ready_ = ready;
    }

    TopBench &bench_;
    flowmon_tb::AdcSerialModel serial_;
    flowmon_tb::ProgramnModel programn_;
    bool keep_words_;
    uint64_t edge_ = 0, usb_edges_ = 0, header_edge_ = 0;
    uint32_t pulse_ = 0;
    int64_t cycle_ = 0;
    bool fired_ = false, reader_ready_ = false;
    uint64_t reset_pin_faults_ = 0, last_reset_edge_ = 0;
    int64_t latency_ = 120;
    double edge_ps_ = 0, strobe_delay_low_ = -1e9, strobe_delay_high_ = 1e9;
    uint64_t mode_switches_ = 0;
    std::vector<FrameSeen> frames_;
    std::vector<Strobe> strobes_;
    std::map<uint32_t, PulseRecord> pulses_;
};

// Register access for the new function tests
inline bool write_word(TopBench &bench, uint32_t address, uint32_t value) {
    flowmon::Response response;
    return transact(bench, flowmon::encode_write(address, {value}), response, 300.0) &&
           response.header.status == flowmon::status_done;
}

inline uint32_t read_word(TopBench &bench, uint32_t address) {
    uint32_t value = 0, status = 0;
    if (!read_register(bench, address, value, status) || status != flowmon::status_done) {
        std::printf("    read of 0x%05x failed (status %u)\n", address, status);
        return 0xDEADBEEFu;
    }
    return value;
}

// Poll SPI_STATUS until busy clears, then return it
inline uint32_t wait_spi_idle(TopBench &bench, double timeout_us = 400.0) {
    uint32_t status = 1;
    bench.wait_for([&] {
        status = read_word(bench, kSpiStatus);
        return !(status & 1);
    }, timeout_us);
    return status;
}

// Bring-up: locks, every domain out of reset, both ADCs aligned
inline bool bring_up_ports(TopBench &bench, const char *name) {
    std::printf("%s: bring-up\n", name);
    bool locked = bench.wait_for([&] { return bench.root().pll_locked == 7; }, 40.0);
    bool released = bench.wait_for([&] {
        auto r = bench.resets();
        return !r.sample && !r.sdram && !r.usb && !r.audio;
    }, 10.0);
    bool aligned = bench.wait_for([&] { return (read_word(bench, 0x00003) & 0x18) == 0x18; }, 400.0);
    std::printf("  locked %d, out of reset %d, both ADCs aligned %d at %.1f us\n", locked, released, aligned,
                bench.now() * 1e-6);
    return locked && released && aligned;
}

// Write the user pattern into patterns 1 and 2 of the selected ADCs, as
// "Setting up the ADCs" asks
inline bool write_user_pattern(TopBench &bench, unsigned select, uint32_t pattern) {
    const uint32_t shifted = pattern << 2;
    bool done = true;
    for (unsigned address : {0x19u, 0x1Au, 0x1Bu, 0x1Cu}) {
        const unsigned value = address & 1 ? shifted & 0xFF : shifted >> 8 & 0xFF;
        wait_spi_idle(bench);
        done = write_word(bench, kSpiCommand, spi_write(select, address, value)) && done;
    }
    return (wait_spi_idle(bench) & 1) == 0 && done;
}

// Tests of the serial control, the restart and the lane check, run with --test
void test_serial_control(const Options &options, bool full);
void test_restart(const Options &options, bool full);
void test_image_slot(const Options &options, bool full);
void test_lane_check(const Options &options, bool full);
void test_check_clear(const Options &options, bool full);

}  // namespace flowtb
