// Top-level data path testbench

#include <algorithm>
#include <array>
#include <chrono>
#include <climits>
#include <cstdint>
#include <cmath>
#include <deque>
#include <cstdio>
#include <string>
#include <vector>

#include "clutter_notch.h"
#include "profile_fit.h"
#include "reference.h"
#include "scenario.h"
#include "spectra.h"
#include "stimulus.h"
#include "top_bench.h"
#include "Vflow_monitor_top_adc_receiver_core.h"
#include "lane_check_data.h"
#include "shadow_cutoff.h"
#include "port_watch.h"
#include "fill_restart.h"

namespace flowtb {

constexpr double kSamplePeriodPs = 15625.0;
constexpr uint32_t kLeftControl = 0x00101, kRightControl = 0x00141;

constexpr uint32_t kEstimatorHeader = 0x20000;
constexpr uint32_t kFitBase = 0x21000;
constexpr uint32_t kEchoBase = 0x22000;
constexpr uint32_t kEchoInterval = 0x22200;
constexpr uint32_t kEchoCounts = 0x22208;

struct DataPathOptions {
    std::string scenario = "tests/cases/mixed_vessels.scn";
    bool full = false;
    unsigned settling = 20;
    uint32_t pri = 0;  // pulse interval from pulse 32, 0 for the scenario's
};

// One slot of the spectra bank with the estimator header around it
struct BankRead {
    uint32_t address = 0;
    uint32_t header_before = 0, header_after = 0;
    std::vector<uint32_t> words;
};

// Results read through the USB pins after one pass
struct ResultRead {
    uint32_t pulse = 0;
    uint32_t expected_interval = 0;
    uint32_t header_before = 0, header_after = 0;
    std::vector<uint32_t> estimates;  // 0x20000 to 0x205FF
    std::vector<BankRead> bank;
    uint32_t echo_before = 0, echo_after = 0;
    std::vector<uint32_t> echo;    // 0x22000 to 0x221FF
    std::vector<uint32_t> counts;  // 0x22208 to 0x2220F
    std::array<std::vector<uint32_t>, 8> fits;
    bool light = false;
};

// No spectra bank address may be written while a read of it is in flight
class BankHazardCheck {
public:
    void clock(Vflow_monitor_top_flow_monitor_top &r) {
        ++edge_;
        while (!reads_.empty() && reads_.front().cycle + kWriteBackCycles < edge_)
            reads_.pop_front();

        // a read of this cycle counts as in flight for a write of this cycle
        const bool accept = r.spectra__DOT__accept_0;
        const bool host = r.spectra__DOT__host_waiting && !r.spectra__DOT__busy && !accept;
        if (accept || host) {
            const uint32_t address = r.spectra__DOT__bank__DOT__read_address;
            for (const Read &read : reads_)
                if (read.modify && read.address == address && edge_ - read.cycle <= kWriteBackCycles) {
                    hazard("read before the write-back of an earlier read", address);
                    break;
                }
            reads_.push_back({edge_, address, accept});
        }
        if (r.spectra__DOT__bank__DOT__write_enable) {
            ++writes_;
            const uint32_t address = r.spectra__DOT__bank__DOT__write_address;
            for (const Read &read : reads_)
                if (read.address == address && edge_ - read.cycle <= kFlightCycles) {
                    hazard("write while a read of the address is in flight", address);
                    break;
                }
        }
    }
    uint64_t hazards() const { return hazards_; }
    uint64_t writes() const { return writes_; }

private:
    static constexpr uint64_t kWriteBackCycles = 10;
    static constexpr uint64_t kFlightCycles = 5;
    struct Read {
        uint64_t cycle;
        uint32_t address;
        bool modify;
    };
    void hazard(const char *what, uint32_t address) {
        if (hazards_ < 5)
            std::printf("    spectra bank hazard at 0x%04x: %s\n", address, what);
        ++hazards_;
    }
    uint64_t edge_ = 0, hazards_ = 0, writes_ = 0;
    std::deque<Read> reads_;
};

// Edge-by-edge view of the ports around the end of a domain reset. Each
// figure counts edges of the port's own clock from the release edge of its
// reset, so 1 is the first cycle after the reset has ended.
class ReleaseWatch {
public:
    void sample_edge(Vflow_monitor_top_flow_monitor_top &r, uint64_t now_ps) {
        ++sample_edges_;
        if (r.unit_stb && r.reg_we && r.reg_addr == 0x00002)
            reset_strobe_ps_ = now_ps;
        if (guard_ && !guard_on_usb_) {
            const bool guard = guard_(r);
            if (guard_last_ && !guard) {
                guard_release_edge_ = sample_edges_;
                guard_fall_ps_ = now_ps;
            }
            guard_last_ = guard;
            if (landing_ == Landing::strobe && landed_edge_ < 0 && strobe_ && strobe_(r)) {
                landed_edge_ = int64_t(sample_edges_);
                landed_ps_ = now_ps;
            }
        }
        if (r.rst_sample) {
            if (r.unit_stb)
                ++strobes_in_reset_;
            sample_in_reset_ = true;
        } else {
            if (sample_in_reset_) {
                sample_in_reset_ = false;
                sample_release_ = sample_edges_;
                first_bus_ = first_unit_ = -1;
            }
            const int64_t cycle = int64_t(sample_edges_ - sample_release_) + 1;
            if (r.host__DOT__crossing__DOT__bus_stb && first_bus_ < 0)
                first_bus_ = cycle;
            if (r.unit_stb && first_unit_ < 0)
                first_unit_ = cycle;
        }

        // tile hand-over held by the writer's crossing reset
        const bool writer_reset = r.memory__DOT__writer__DOT__cross_rst;
        if (writer_reset_ && !writer_reset)
            writer_release_ = sample_edges_;
        if (r.memory__DOT__writer__DOT__handover_pending && writer_reset)
            held_handover_ = true;
        if (held_handover_ && !r.memory__DOT__writer__DOT__handover_pending) {
            held_handover_ = false;
            handover_sent_ = int64_t(sample_edges_ - writer_release_);
        }
        writer_reset_ = writer_reset;
    }

    void usb_edge(Vflow_monitor_top_flow_monitor_top &r, bool read_strobe, uint64_t now_ps) {
        ++usb_edges_;

        // the crossing decides at this edge on the values of the cycle before it
        if (last_request_ && !last_pending_ && decision_edge_ < 0) {
            decision_edge_ = int64_t(usb_edges_);
            refused_ = last_cross_reset_;
            if (landing_ == Landing::decision && landed_edge_ < 0) {
                landed_edge_ = decision_edge_;
                landed_ps_ = now_ps;
            }
        }
        if (guard_ && guard_on_usb_) {
            const bool guard = guard_(r);
            if (guard_last_ && !guard) {
                guard_release_edge_ = usb_edges_;
                guard_fall_ps_ = now_ps;
            }
            guard_last_ = guard;
            if (landing_ == Landing::usb_read && landed_edge_ < 0 && read_strobe) {
                landed_edge_ = int64_t(usb_edges_);
                landed_ps_ = now_ps;
            }
        }
        const bool cross_reset = r.host__DOT__crossing__DOT__rst_cross_usb;
        if (last_cross_reset_ && !cross_reset)
            cross_release_ = usb_edges_;
        last_request_ = r.host__DOT__crossing__DOT__usb_request;
        last_pending_ = r.host__DOT__crossing__DOT__pending;
        last_cross_reset_ = cross_reset;

        // first read strobe on the USB pins after a reset of clk_usb
        if (r.rst_usb) {
            usb_in_reset_ = true;
        } else {
            if (usb_in_reset_) {
                usb_in_reset_ = false;
                usb_release_ = usb_edges_;
                first_read_ = -1;
            }
            if (read_strobe && first_read_ < 0)
                first_read_ = int64_t(usb_edges_ - usb_release_) + 1;
        }
    }

    void sdram_edge(Vflow_monitor_top_flow_monitor_top &r) {
        ++sdram_edges_;
        if (r.rst_sdram) {
            sdram_in_reset_ = true;
            return;
        }
        if (sdram_in_reset_) {
            sdram_in_reset_ = false;
            sdram_release_ = sdram_edges_;
            first_full_ = -1;
        }
        if (r.memory__DOT__ring__DOT__full_event && first_full_ < 0)
            first_full_ = int64_t(sdram_edges_ - sdram_release_) + 1;
    }

    // Port of a software reset: the reset that guards it, in clk_sample or
    // clk_usb, and the event that shows an access reaching it (the strobe of
    // the unit behind its register slice, a read strobe on the USB pins, or
    // the decision of the register crossing)
    enum class Landing { strobe, usb_read, decision };
    void aim(std::function<bool(Vflow_monitor_top_flow_monitor_top &)> guard, bool guard_on_usb,
             Landing landing, std::function<bool(Vflow_monitor_top_flow_monitor_top &)> strobe = nullptr) {
        guard_ = std::move(guard);
        guard_on_usb_ = guard_on_usb;
        landing_ = landing;
        strobe_ = std::move(strobe);
        guard_last_ = false;
        landed_edge_ = -1;
    }
    void arm_landing() {
        landed_edge_ = -1;
        arm();
    }
    bool landed() const { return landed_edge_ >= 0; }
    uint64_t landed_ps() const { return landed_ps_; }
    uint64_t guard_fall_ps() const { return guard_fall_ps_; }
    uint64_t reset_strobe_ps() const { return reset_strobe_ps_; }
    // cycle of the landing counted from the release of the guard, 1 for the
    // first cycle after it, 0 and below while the guard was asserted
    int64_t landing_cycle() const {
        if (landing_ == Landing::decision)
            return decision_cycle();
        return landed_edge_ + 1 - int64_t(guard_release_edge_);
    }

    // Forget the last access decision, before a new access is sent
    void arm() { decision_edge_ = -1; }
    bool decided() const { return decision_edge_ >= 0; }
    bool refused() const { return refused_; }
    // clk_usb cycle of the decision after the crossing reset ended, 0 for the
    // last cycle of the reset and below 0 for earlier ones
    int64_t decision_cycle() const { return decision_edge_ - int64_t(cross_release_); }

    int64_t first_bus_strobe() const { return first_bus_; }
    int64_t first_unit_strobe() const { return first_unit_; }
    uint64_t strobes_in_reset() const { return strobes_in_reset_; }
    int64_t first_read() const { return first_read_; }
    int64_t handover_sent() const { return handover_sent_; }
    int64_t first_full_event() const { return first_full_; }

private:
    uint64_t sample_edges_ = 0, usb_edges_ = 0, sdram_edges_ = 0;
    bool sample_in_reset_ = false, usb_in_reset_ = false, sdram_in_reset_ = false;
    uint64_t sample_release_ = 0, usb_release_ = 0, sdram_release_ = 0, cross_release_ = 0;
    int64_t first_bus_ = -1, first_unit_ = -1, first_read_ = -1, first_full_ = -1;
    uint64_t strobes_in_reset_ = 0;
    bool last_request_ = false, last_pending_ = false, last_cross_reset_ = false;
    int64_t decision_edge_ = -1;
    bool refused_ = false;
    std::function<bool(Vflow_monitor_top_flow_monitor_top &)> guard_;
    bool guard_on_usb_ = false, guard_last_ = false;
    Landing landing_ = Landing::strobe;
    std::function<bool(Vflow_monitor_top_flow_monitor_top &)> strobe_;
    uint64_t guard_release_edge_ = 0, guard_fall_ps_ = 0, landed_ps_ = 0, reset_strobe_ps_ = 0;
    int64_t landed_edge_ = -1;
    bool writer_reset_ = false, held_handover_ = false;
    uint64_t writer_release_ = 0;
    int64_t handover_sent_ = -1;
};

class DataPathRun {
public:
    DataPathRun(const Options &options, const DataPathOptions &setup, const char *name)
        : name_(name), setup_(setup), stimulus_(flowmon::scenario::read_scenario(setup.scenario)),
          bench_(options,
                 [this](int channel, int64_t index) {
                     return uint16_t(stimulus_.code(channel, index) & 0x3FFF);
                 }),
          reference_([this](int probe, int64_t index) { return stimulus_.code(probe, index); }),
          started_(std::chrono::steady_clock::now()) {
        bench_.on_sample_edge = [this] { sample_edge(); };
        bench_.on_usb_edge = [this] { watch_.usb_edge(bench_.root(), !bench_.pins().usb_rd_n, bench_.now()); };
        bench_.on_sdram_edge = [this] { watch_.sdram_edge(bench_.root()); };
        bench_.sdram().on_write = [this](uint32_t address, uint32_t data) {
            writes_.push_back({address, data});
        };
    }

    TopBench &bench() { return bench_; }
    ScenarioStimulus &stimulus() { return stimulus_; }
    Reference &reference() { return reference_; }
    uint32_t pulse() const { return completed_; }
    uint32_t cycle() const { return cycle_; }
    bool reset_seen() const { return reset_seen_; }
    const BankHazardCheck &hazards() const { return hazards_; }
    uint64_t word_errors(int side) const { return word_errors_[side]; }
    uint64_t words_checked(int side) const { return words_checked_[side]; }
    const std::vector<ResultRead> &reads() const { return reads_; }
    const char *name() const { return name_; }
    ReleaseWatch &watch() { return watch_; }
    uint32_t last_notched() const { return last_notched_; }

    // Bring-up: locks, reset release, both ADCs aligned and the SDRAM set
    bool bring_up() {
        std::printf("%s: bring-up\n", name_);
        bool locked = bench_.wait_for([&] { return bench_.root().pll_locked == 7; }, 40.0);
        bool released = bench_.wait_for([&] {
            auto r = bench_.resets();
            return !r.sample && !r.sdram && !r.usb && !r.audio;
        }, 10.0);
        return locked && released;
    }

    // Write a block of consecutive registers through the USB pins
    bool write(uint32_t address, const std::vector<uint32_t> &data) {
        flowmon::Response response;
        bool answered = transact(bench_, flowmon::encode_write(address, data), response, 200.0);
        if (!answered || response.header.status != flowmon::status_done) {
            std::printf("    write of 0x%05x %s\n", address, answered ? "refused" : "not answered");
            ++host_errors_;
            return false;
        }
        return true;
    }

    bool read(uint32_t address, unsigned count, std::vector<uint32_t> &data) {
        flowmon::Response response;
        bool answered = transact(bench_, flowmon::encode_read(address, count), response, 6000.0);
        if (!answered || response.header.status != flowmon::status_done ||
            response.data.size() != count) {
            std::printf("    read of %u words at 0x%05x %s (status %u)\n", count, address,
                        answered ? "failed" : "not answered", response.header.status);
            ++host_errors_;
            data.assign(count, 0);
            return false;
        }
        data = response.data;
        return true;
    }

    uint32_t read_word(uint32_t address) {
        std::vector<uint32_t> data;
        read(address, 1, data);
        return data[0];
    }

    // Set the receivers and processing of every probe from the scenario
    void configure() {
        const auto &scenario = stimulus_.scenario();
        std::printf("%s: configure %s through the USB pins\n", name_, scenario.name.c_str());
        const uint32_t pri = setup_.pri ? setup_.pri : uint32_t(scenario.pri_cycles);
        write(flowmon::kPriAddress, {pri});
        stimulus_.plan_interval(32, pri);
        uint32_t mask = 0;
        for (int probe = 0; probe < 8; ++probe) {
            const auto &setup = scenario.probe[size_t(probe)];
            if (!setup.enabled)
                continue;
            mask |= 1u << probe;
            const uint32_t base = flowmon::probe_register(probe, 0);

            // receiver
            flowmon::FrontEndSettings receiver;
            receiver.frequency = {setup.frequency_word, setup.frequency_word};
            for (int stage = 0; stage < 4; ++stage) {
                receiver.length[size_t(stage)] = setup.cic_length[size_t(stage)];
                receiver.decimation[size_t(stage)] = setup.cic_decimation[size_t(stage)];
            }
            receiver.gate_delay = setup.gate_delay;
            int shift = 0;
            while ((1 << shift) < setup.cic_length[3])
                ++shift;
            receiver.gate_shift = shift;
            const auto words = receiver.to_registers();
            write(base, std::vector<uint32_t>(words.begin(), words.end()));

            // notch settling and echo shift, spectra power shift
            write(base + 0x37, {setup_.settling, 4});
            write(base + 0x40, {6});

            // profile: angle, search range and wall gap, equal weights
            const double sin_theta = std::sin(setup.angle_deg * M_PI / 180.0);
            const double gate_mm = scenario.total_decimation(probe) *
                                   flowmon::scenario::kSoundSpeed /
                                   (2.0 * flowmon::scenario::kSampleRate) * 1e3;
            const int lumen = int(setup.diameter_mm / sin_theta / gate_mm);
            const int reach = lumen / 2 + lumen / 8 + 3;
            const uint32_t first = uint32_t(std::max(0, 32 - reach));
            const uint32_t last = uint32_t(std::min(63, 32 + reach));
            write(base + 0x50, {uint32_t(std::lround(setup.angle_deg * 16.0))});
            write(base + 0x52, {first | last << 8, uint32_t(std::max(2, lumen / 2)), 31});
        }
        write(flowmon::kApplyAddress, {mask});
        std::printf("  settings written by pulse %u, %.1f us\n", completed_, bench_.now() * 1e-6);
    }

    // Run until the given pulse has ended, keeping the model one pulse behind
    void run_to(uint32_t pulse) {
        uint32_t last = completed_;
        uint64_t last_change = bench_.now();
        while (completed_ < pulse) {
            bench_.run_for_us(20.0);
            progress();
            if (completed_ != last) {
                last = completed_;
                last_change = bench_.now();
            }

            // a stopped pulse timer would otherwise hang the run
            if (bench_.now() - last_change > 2000000000ull) {
                std::printf("  FAIL  %s: no fire for 2 ms after pulse %u\n", name_, completed_);
                std::exit(1);
            }
        }
    }

    void progress() {
        while (reference_.ready_for(reference_.next_pulse()))
            reference_.run_pulse();
        if (completed_ >= next_report_) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
            std::printf("  pulse %u at %.2f ms simulated, %.0f s wall\n", completed_,
                        bench_.now() * 1e-9, wall);
            std::fflush(stdout);
            next_report_ += 16;
        }
    }

    // Read every result range that the pass of an interval leaves for the
    // host, from the pulse at which the pass opens. A light read takes only
    // the estimator flags and the fit blocks.
    void read_results(uint32_t interval, bool light = false) {
        std::printf("%s: read the results of interval %u at pulse %u\n", name_, interval, completed_);
        const uint64_t read_start = bench_.now();
        ResultRead result;
        result.pulse = completed_;
        result.expected_interval = interval;
        std::vector<uint32_t> data;

        // echo power while the pass runs, since no pass holds it back
        if (!light) {
            result.echo_before = read_word(kEchoInterval);
            for (uint32_t address : {kEchoBase, kEchoBase + 256}) {
                read(address, 256, data);
                result.echo.insert(result.echo.end(), data.begin(), data.end());
            }
            read(kEchoCounts, 8, result.counts);
            result.echo_after = read_word(kEchoInterval);
        }

        // The estimator and bank reads are answered only between passes, and
        // the full read of both takes about 1.1 ms of the 1.5 ms from the end
        // of one pass to the start of the next at 12.5 kHz. Send them once
        // the pass has opened, so that the first is answered as it closes,
        // and read the fit blocks last.
        bench_.wait_for([&] { return spectra_.count({interval, 0u}) != 0; }, 3000.0);
        const uint64_t pass_open = bench_.now();

        // estimator header and results between two header reads
        result.header_before = read_word(kEstimatorHeader);
        const uint64_t pass_closed = bench_.now();
        result.estimates.assign(0x600, 0);
        for (uint32_t address : {0x20000u, 0x20200u, 0x20300u, 0x20400u, 0x20500u}) {
            if (light && (address == 0x20200u || address == 0x20300u))
                continue;
            unsigned count = address == 0x20000u ? 2 : 256;
            read(address, count, data);
            std::copy(data.begin(), data.end(), result.estimates.begin() + (address - 0x20000u));
        }
        result.header_after = read_word(kEstimatorHeader);

        // spectra bank, one slot at a time between two header reads, so a
        // slot read across a pass can be told apart. The full run adds two
        // gates of one probe, a different probe each interval.
        std::vector<unsigned> slots;
        for (unsigned probe = 0; probe < 8 && !light; ++probe)
            slots.push_back(probe * 64 + 32);
        if (setup_.full && !light)
            for (unsigned gate : {0u, 63u})
                slots.push_back((interval % 8) * 64 + gate);
        for (unsigned slot_number : slots) {
            BankRead slot;
            slot.address = 0x10000 + slot_number * 128;
            slot.header_before = read_word(kEstimatorHeader);
            read(slot.address, 128, slot.words);
            slot.header_after = read_word(kEstimatorHeader);
            result.bank.push_back(std::move(slot));
        }
        const uint64_t bank_done = bench_.now();

        // fit blocks, words 0 to 8 of each probe in one read
        run_to(results_pulse(interval));
        for (int probe = 0; probe < 8; ++probe)
            read(kFitBase + 16 * uint32_t(probe), 9, result.fits[size_t(probe)]);
        result.light = light;
        std::printf("  headers %u to %u, read in %.0f us: pass open at %.0f us, closed at %.0f us, "
                    "estimates and bank read by %.0f us\n",
                    result.header_before, result.header_after, (bench_.now() - read_start) * 1e-6,
                    (pass_open - read_start) * 1e-6, (pass_closed - read_start) * 1e-6,
                    (bank_done - read_start) * 1e-6);
        reads_.push_back(std::move(result));
    }

    // Pulse at which the pass of interval m has opened
    uint32_t pass_pulse(uint32_t interval) const { return 32 * interval + 34; }

    // Pulse whose pass of interval m has ended with its fits
    uint32_t results_pulse(uint32_t interval) const {
        uint32_t start = pass_pulse(interval);
        uint32_t pri = stimulus_.planned_interval(start);
        return start + (65536 + 2 * pri - 1) / pri + 1;
    }

    // SDRAM tile writes against the reference, by address and order
    void compare_sdram(Comparison &comparison, bool &order_right, uint32_t &tiles_compared,
                       size_t end = SIZE_MAX, uint32_t tile_limit = UINT32_MAX) {
        const uint32_t last_tile = uint32_t(std::min<uint64_t>(reference_.next_pulse() / 16, uint64_t(tile_limit) + 1));
        std::map<uint32_t, uint32_t> writes_per_address;
        std::map<uint32_t, std::pair<size_t, size_t>> data_span, status_span;
        order_right = true;
        end = std::min(end, writes_.size());
        for (size_t index = 0; index < end; ++index) {
            const auto [address, data] = writes_[index];
            auto expected = reference_.sdram().find(address);
            if (expected == reference_.sdram().end()) {
                SdramPlace place = sdram_place(address);
                if (place.ring_slot + 1 >= int(last_tile))
                    continue;  // a tile the model has not finished yet
                comparison.unexpected(address, data, "write to an address of no expected tile");
                continue;
            }
            const ExpectedWord &word = expected->second;
            if (word.tile + 1 >= last_tile)
                continue;
            ++writes_per_address[address];
            auto &span = word.status ? status_span[word.tile] : data_span[word.tile];
            if (span.second == 0)
                span.first = index;
            span.second = index + 1;
            char where[96];
            if (word.status)
                std::snprintf(where, sizeof where, "status of tile %u, pulse %u, probe %d", word.tile,
                              word.pulse, word.probe);
            else
                std::snprintf(where, sizeof where, "tile %u, pulse %u, slot %d", word.tile, word.pulse,
                              word.slot);
            comparison.compare(address, data, word.data, where);
        }

        // every expected word of a finished tile is written once
        tiles_compared = 0;
        for (const auto &[address, word] : reference_.sdram()) {
            if (word.tile + 1 >= last_tile)
                continue;
            auto count = writes_per_address.find(address);
            if (count == writes_per_address.end())
                comparison.missing(address, word.data, "tile " + std::to_string(word.tile));
            else if (count->second != 1)
                comparison.note("address 0x" + std::to_string(address) + " written " +
                                std::to_string(count->second) + " times");
        }

        // a tile's data comes before its status, and tiles in sequence order
        size_t previous_end = 0;
        for (const auto &[tile, span] : data_span) {
            auto status = status_span.find(tile);
            if (status == status_span.end() || status->second.first < span.second) {
                std::printf("    tile %u: status record written before the end of its data\n", tile);
                order_right = false;
            }
            if (span.first < previous_end) {
                std::printf("    tile %u: written before the tile before it had ended\n", tile);
                order_right = false;
            }
            previous_end = status == status_span.end() ? span.second : status->second.second;
            ++tiles_compared;
        }
    }

    // Tiles written from a write on, matched to the model by the sequence
    // number in their status words, for a ring that has restarted
    std::vector<std::pair<int, uint32_t>> compare_by_sequence(size_t from, Comparison &comparison,
                                                              size_t end = SIZE_MAX) {
        std::map<int, std::map<uint32_t, uint32_t>> by_slot;
        end = std::min(end, writes_.size());
        for (size_t index = from; index < end; ++index)
            by_slot[sdram_place(writes_[index].first).ring_slot][writes_[index].first] =
                writes_[index].second;
        std::vector<std::pair<int, uint32_t>> found;
        for (const auto &[slot, words] : by_slot) {
            if (words.size() < size_t(flowmon::kTileWords + flowmon::kStatusWords))
                continue;  // still being written
            auto low = words.find(flowmon::status_word_address(slot, 0, 0).word());
            auto high = words.find(flowmon::status_word_address(slot, 1, 0).word());
            if (low == words.end() || high == words.end())
                continue;
            const uint32_t sequence = (high->second & 0xFFFF0000u) | (low->second >> 16);
            found.push_back({slot, sequence});
            auto tile = reference_.tiles_by_sequence().find(sequence);
            if (tile == reference_.tiles_by_sequence().end()) {
                comparison.note("ring slot " + std::to_string(slot) + " holds tile " +
                                std::to_string(sequence) + ", which the model never made");
                continue;
            }
            for (const auto &[address, data] : words) {
                const SdramPlace place = sdram_place(address);
                char where[96];
                uint32_t expected = 0;
                if (place.status) {
                    expected = tile->second.status[size_t(8 * place.pulse + place.probe)];
                    std::snprintf(where, sizeof where, "status of tile %u, pulse %u, probe %d",
                                  sequence, sequence * 16 + uint32_t(place.pulse), place.probe);
                } else {
                    expected = tile->second.data[size_t(place.gate_slot * 16 + place.pulse)];
                    std::snprintf(where, sizeof where, "tile %u, pulse %u, slot %d", sequence,
                                  sequence * 16 + uint32_t(place.pulse), place.gate_slot);
                }
                comparison.compare(address, data, expected, where);
            }
        }
        return found;
    }

    size_t sdram_writes() const { return writes_.size(); }

    // Model tile of an SDRAM write, and how many writes before an index went to it
    uint32_t tile_of_write(size_t index) const {
        auto expected = reference_.sdram().find(writes_.at(index).first);
        return expected == reference_.sdram().end() ? UINT32_MAX : expected->second.tile;
    }
    size_t writes_of_tile(uint32_t tile, size_t end) const {
        size_t count = 0;
        for (size_t index = 0; index < end && index < writes_.size(); ++index)
            count += tile_of_write(index) == tile;
        return count;
    }
    uint32_t first_pulse_after_reset() const { return restart_pulse_; }
    int64_t strobe_after_release() const { return strobe_after_release_; }
    void freeze_reference() { frozen_ = true; }

    // Host reads against the pass snapshots, echo blocks and fits
    void compare_reads(Comparison &estimates, Comparison &bank, Comparison &echo,
                       Comparison &fits, bool &intervals_right) {
        intervals_right = true;
        for (const ResultRead &read : reads_) {
            char where[64];
            if (read.header_before != read.expected_interval ||
                read.header_after != read.expected_interval) {
                std::printf("    read at pulse %u: estimator header %u then %u, expected interval %u\n",
                            read.pulse, read.header_before, read.header_after, read.expected_interval);
                intervals_right = false;
            }
            auto pass = reference_.passes().find(read.header_before);
            if (pass == reference_.passes().end() || read.header_before != read.header_after) {
                estimates.note("no model pass for interval " + std::to_string(read.header_before));
            } else {
                const PassSnapshot &snapshot = pass->second;
                for (uint32_t offset : {0u, 1u}) {
                    std::snprintf(where, sizeof where, "interval %u header", snapshot.interval);
                    estimates.compare(0x20000 + offset, read.estimates[offset],
                                      snapshot.results[offset], where);
                }
                for (uint32_t offset = read.light ? 0x400 : 0x200; offset < 0x600; ++offset) {
                    std::snprintf(where, sizeof where, "interval %u, slot %u", snapshot.interval,
                                  offset & 0x1FF);
                    estimates.compare(0x20000 + offset, read.estimates[offset],
                                      snapshot.results[offset], where);
                }
            }
            for (const BankRead &slot : read.bank) {
                auto bank_pass = reference_.passes().find(slot.header_before);
                if (slot.header_before != slot.header_after || bank_pass == reference_.passes().end()) {
                    bank.note("slot read at 0x" + std::to_string(slot.address) + " across interval " +
                              std::to_string(slot.header_before) + " to " +
                              std::to_string(slot.header_after));
                    continue;
                }
                for (size_t bin = 0; bin < slot.words.size(); ++bin) {
                    uint32_t a = slot.address + uint32_t(bin);
                    std::snprintf(where, sizeof where, "interval %u, slot %u, bin %zu",
                                  slot.header_before, (a - 0x10000) / 128, bin);
                    bank.compare(a, slot.words[bin], bank_pass->second.bank[a - 0x10000], where);
                }
            }

            // echo power
            auto block = reference_.echoes().find(read.echo_before);
            if (read.light) {
            } else if (read.echo_before != read.echo_after || block == reference_.echoes().end()) {
                echo.note("echo window interval " + std::to_string(read.echo_before) + " then " +
                          std::to_string(read.echo_after) + " has no model block");
            } else {
                for (uint32_t slot = 0; slot < 512; ++slot) {
                    std::snprintf(where, sizeof where, "interval %u, slot %u", read.echo_before, slot);
                    echo.compare(kEchoBase + slot, read.echo[slot], block->second.power[slot], where);
                }
                for (uint32_t probe = 0; probe < 8; ++probe) {
                    std::snprintf(where, sizeof where, "interval %u, probe %u count",
                                  read.echo_before, probe);
                    echo.compare(kEchoCounts + probe, read.counts[probe], block->second.count[probe],
                                 where);
                }
            }

            // fit and flow blocks
            for (int probe = 0; probe < 8; ++probe) {
                const std::vector<uint32_t> &words = read.fits[size_t(probe)];
                auto fit = reference_.fits().find({probe, words[0]});
                if (fit == reference_.fits().end()) {
                    fits.note("probe " + std::to_string(probe) + ": no model fit for interval " +
                              std::to_string(words[0]));
                    continue;
                }
                const auto expected = fit->second.words();
                for (size_t word = 0; word < 9; ++word) {
                    std::snprintf(where, sizeof where, "probe %d, interval %u, word %zu", probe,
                                  words[0], word);
                    fits.compare(kFitBase + 16 * uint32_t(probe) + uint32_t(word), words[word],
                                 expected[word], where);
                }
            }
        }
    }

    // Sort the gate records of every pulse and probe by how they compare:
    // equal to the model, flagged invalid, shifted after a change of the
    // sample-phase count since the last equal valid pulse, or shifted silently
    struct PulseClasses {
        uint32_t equal = 0, flagged = 0, phase_moved = 0, silent = 0;
    };
    PulseClasses classify_pulses() const {
        PulseClasses classes;
        std::array<int, 8> last_phase;
        last_phase.fill(-1);
        for (const auto &[pulse, words] : gates_) {
            auto expected = reference_.gates().find(pulse);
            if (expected == reference_.gates().end() || words.size() != 512)
                continue;
            for (int probe = 0; probe < 8; ++probe) {
                bool equal = true;
                for (int gate = 0; gate < 64; ++gate)
                    equal = equal && words[size_t(probe * 64 + gate)] ==
                                         expected->second[size_t(probe * 64 + gate)];
                const uint16_t status = uint16_t(words[size_t(probe * 64)] >> 36);
                const int phase = (status >> 8) & 15;
                const bool valid = status & flowmon::kStatusValid;
                if (equal) {
                    ++classes.equal;
                    if (valid)
                        last_phase[size_t(probe)] = phase;
                } else if (!valid) {
                    ++classes.flagged;
                } else if (phase != last_phase[size_t(probe)]) {
                    ++classes.phase_moved;
                } else {
                    ++classes.silent;
                    if (classes.silent <= 4)
                        std::printf("    pulse %u probe %d shifted with sample-phase count %d unchanged\n",
                                    pulse, probe, phase);
                }
            }
        }
        return classes;
    }

    // Gate records of one probe and pulse against the model: 1 when all 64
    // equal it, 0 when any differs, -1 when either side lacks the pulse.
    // The status is that of the RTL's first record.
    int gates_against_model(uint32_t pulse, int probe, uint16_t &status) const {
        auto found = gates_.find(pulse);
        auto expected = reference_.gates().find(pulse);
        if (found == gates_.end() || expected == reference_.gates().end() || found->second.size() != 512)
            return -1;
        status = uint16_t(found->second[size_t(probe * 64)] >> 36);
        for (int gate = 0; gate < 64; ++gate)
            if (found->second[size_t(probe * 64 + gate)] != expected->second[size_t(probe * 64 + gate)])
                return 0;
        return 1;
    }

    // Times of the clk_sample edges at which an ADC's FIFO started reading
    uint64_t start_ps(int side) const { return starts_[size_t(side)].empty() ? 0 : starts_[size_t(side)].back(); }
    uint64_t first_start_after(int side, uint64_t ps) const {
        for (uint64_t start : starts_[size_t(side)])
            if (start > ps)
                return start;
        return 0;
    }
    // Probe words of one ADC and pulse that differ from the driven sample
    struct WordErrors {
        uint64_t count = 0;
        uint32_t first_cycle = 0, last_cycle = 0;
        std::map<int, uint64_t> shifts;  // driven index less the expected one, nearest match of each word

        // the shift that most wrong words carry, INT_MIN when none matched
        int usual_shift() const {
            int best = INT_MIN;
            uint64_t most = 0;
            for (const auto &[shift, words] : shifts)
                if (shift != INT_MIN && words > most) {
                    best = shift;
                    most = words;
                }
            return best;
        }
    };
    WordErrors word_errors_in(uint32_t pulse, int side) const {
        auto found = errors_by_pulse_.find(pulse);
        return found == errors_by_pulse_.end() ? WordErrors() : found->second[size_t(side)];
    }

    // Status word of the RTL for a pulse and probe, from its SDRAM write
    bool rtl_status(uint32_t pulse, int probe, uint16_t &status) const {
        for (const auto &[slot, tile] : reference_.tiles()) {
            if (tile != pulse / 16)
                continue;
            uint32_t address = flowmon::status_word_address(slot, probe, int(pulse % 16)).word();
            for (auto write = writes_.rbegin(); write != writes_.rend(); ++write)
                if (write->first == address) {
                    status = uint16_t(write->second & 0xFFFF);
                    return true;
                }
        }
        return false;
    }

    double wall_seconds() const {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
    }

    // Word-for-word comparison of everything captured so far, as named checks
    void compare_all() {
        std::printf("%s: compare with the reference (model at pulse %u)\n", name_,
                    reference_.next_pulse());
        Comparison sdram("SDRAM tile writes");
        bool order_right = false;
        uint32_t tiles = 0;
        compare_sdram(sdram, order_right, tiles);
        sdram.summary();
        std::printf("  %u tiles compared\n", tiles);
        check(sdram.clean(), std::string(name_) + ": every SDRAM tile and status word equals the model");
        check(order_right && tiles > 0,
              std::string(name_) + ": each tile's data precedes its status, and tiles come in order");

        // gate records, FFT input windows and outputs inside the chip, where
        // the model has them
        Comparison gates("gate records");
        for (const auto &[pulse, words] : gates_) {
            auto expected = reference_.gates().find(pulse);
            if (expected == reference_.gates().end())
                continue;
            for (size_t slot = 0; slot < words.size(); ++slot) {
                char where[64];
                std::snprintf(where, sizeof where, "pulse %u, slot %zu status", pulse, slot);
                gates.compare(uint32_t(slot), uint32_t(words[slot] >> 36),
                              uint32_t(expected->second[slot] >> 36), where);
                std::snprintf(where, sizeof where, "pulse %u, slot %zu i", pulse, slot);
                gates.compare(uint32_t(slot), uint32_t(words[slot] >> 18) & 0x3FFFF,
                              uint32_t(expected->second[slot] >> 18) & 0x3FFFF, where);
                std::snprintf(where, sizeof where, "pulse %u, slot %zu q", pulse, slot);
                gates.compare(uint32_t(slot), uint32_t(words[slot]) & 0x3FFFF,
                              uint32_t(expected->second[slot]) & 0x3FFFF, where);
            }
        }
        gates.summary();
        check(gates.clean(), std::string(name_) + ": every gate record equals the model");

        Comparison notched("notched records");
        for (const auto &[pulse, words] : notched_) {
            auto expected = reference_.notched().find(pulse);
            if (expected == reference_.notched().end())
                continue;
            for (size_t slot = 0; slot < words.size(); ++slot) {
                char where[64];
                std::snprintf(where, sizeof where, "pulse %u, slot %zu status", pulse, slot);
                notched.compare(uint32_t(slot), uint32_t(words[slot] >> 32),
                                uint32_t(expected->second[slot] >> 32), where);
                std::snprintf(where, sizeof where, "pulse %u, slot %zu i and q", pulse, slot);
                notched.compare(uint32_t(slot), uint32_t(words[slot]), uint32_t(expected->second[slot]),
                                where);
            }
        }
        notched.summary();
        check(notched.clean(), std::string(name_) + ": every notched record equals the model");

        Comparison windows("FFT input windows"), spectra("FFT outputs");
        for (const auto &[key, words] : windows_) {
            auto expected = reference_.windows().find(key);
            if (expected == reference_.windows().end())
                continue;
            for (size_t k = 0; k < words.size(); ++k) {
                char where[64];
                std::snprintf(where, sizeof where, "interval %u, slot %u, word %zu", key.first, key.second, k);
                windows.compare(uint32_t(k), words[k], expected->second[k], where);
            }
        }
        for (const auto &[key, words] : spectra_) {
            auto expected = reference_.spectra().find(key);
            if (expected == reference_.spectra().end())
                continue;
            for (size_t k = 0; k < words.size(); ++k) {
                char where[64];
                std::snprintf(where, sizeof where, "interval %u, slot %u, bin %zu", key.first, key.second, k);
                spectra.compare(uint32_t(k), uint32_t(words[k] >> 18), uint32_t(expected->second[k] >> 18),
                                std::string(where) + " re");
                spectra.compare(uint32_t(k), uint32_t(words[k] & 0x3FFFF),
                                uint32_t(expected->second[k] & 0x3FFFF), std::string(where) + " im");
            }
        }
        windows.summary();
        spectra.summary();
        if (!reads_.empty()) {
            check(windows.clean(), std::string(name_) + ": every FFT input window equals the model");
            check(spectra.clean(), std::string(name_) + ": every FFT output equals the model");
        }

        Comparison estimates("estimator results"), bank("spectra bank"), echo("echo power"),
            fits("fit and flow blocks");
        bool intervals_right = false;
        compare_reads(estimates, bank, echo, fits, intervals_right);
        for (Comparison *comparison : {&estimates, &bank, &echo, &fits})
            comparison->summary();
        if (!reads_.empty()) {
            check(intervals_right,
                  std::string(name_) + ": each host read returns the interval of the last pass");
            check(estimates.clean(), std::string(name_) + ": estimator results equal the model");
            check(bank.clean(), std::string(name_) + ": spectra bank words equal the model");
            check(echo.clean(), std::string(name_) + ": interval echo power equals the model");
            check(fits.clean(), std::string(name_) + ": wall, fit and flow blocks equal the model");
        }
        check(host_errors_ == 0, std::string(name_) + ": every host command is answered with status 0");
        if (!reads_.empty())
            check(hazards_.hazards() == 0 && hazards_.writes() > 0,
                  std::string(name_) + ": no spectra bank address is written while a read of it is in flight");
        check(bench_.sdram().violations().empty(),
              std::string(name_) + ": the SDRAM model saw no timing or protocol violation");
        for (size_t i = 0; i < bench_.sdram().violations().size() && i < 5; ++i)
            std::printf("    %s\n", bench_.sdram().violations()[i].c_str());
        std::printf("  %.2f ms simulated in %.0f s, %.1f us per second\n", bench_.now() * 1e-9,
                    wall_seconds(), bench_.now() * 1e-6 / wall_seconds());
    }

private:
    void sample_edge() {
        auto &r = bench_.root();
        watch_.sample_edge(r, bench_.now());
        watch_audio(r);
        hazards_.clock(r);
        ++edges_;
        if (r.rst_sample) {
            if (fired_)
                reset_seen_ = true;
            in_reset_ = true;
            target_ = {3, 3};
            was_started_ = {false, false};
            return;
        }

        // first register strobe after a reset of clk_sample
        if (in_reset_) {
            in_reset_ = false;
            release_edge_ = edges_;
            strobe_after_release_ = -1;
        }
        if (reset_seen_) {
            if (r.unit_stb && strobe_after_release_ < 0)
                strobe_after_release_ = int64_t(edges_ - release_edge_);
            if (r.fire && restart_pulse_ == UINT32_MAX)
                restart_pulse_ = r.pulse_number;
            return;
        }
        if (frozen_)
            return;

        // target offsets as written, since a new target always restarts the FIFO after its write
        if (r.unit_stb && r.reg_we && (r.reg_addr == kLeftControl || r.reg_addr == kRightControl))
            target_[r.reg_addr == kRightControl] = int(r.reg_wdata & 7);

        // anchor each run of an ADC's words at its start by the latency rule
        for (int side = 0; side < 2; ++side) {
            const bool started = side ? r.right_started : r.left_started;
            if (started && !was_started_[size_t(side)]) {
                const double edge = double(bench_.now());
                starts_[size_t(side)].push_back(bench_.now());
                const int64_t index = adc_sample_on_words(edge, arrival_ps(side), target_[size_t(side)]);
                anchor_[size_t(side)] = index - int64_t(edges_);
                std::printf("  %s ADC starts at %.3f us, target offset %d, arrival %.0f ps: sample %lld, "
                            "latency %.2f periods\n",
                            side ? "right" : "left", edge * 1e-6, target_[size_t(side)], arrival_ps(side),
                            static_cast<long long>(index), edge / kSamplePeriodPs - double(index));
            }
            was_started_[size_t(side)] = started;
        }

        // gate records, FFT input windows and spectra, kept for the comparison
        if (r.gate_valid) {
            auto &words = gates_[r.gate_pulse];
            words.resize(512);
            words[r.gate_slot & 511] = pack_gate(r.gate_status, int32_t(r.gate_i), int32_t(r.gate_q));
        }
        if (r.notch_valid) {
            last_notched_ = (r.notch_pulse << 9) | (r.notch_slot & 511);
            auto &words = notched_[r.notch_pulse];
            words.resize(512);
            words[r.notch_slot & 511] = (uint64_t(r.notch_status) << 32) |
                                        (uint32_t(r.notch_i) << 16) | r.notch_q;
        }
        if (r.win_valid) {
            auto &words = windows_[{r.win_interval, r.win_slot}];
            words.resize(128);
            words[r.win_index & 127] = (uint32_t(r.win_i) << 16) | r.win_q;
        }
        if (r.fft_valid) {
            auto &words = spectra_[{r.fft_interval, r.fft_slot}];
            words.resize(128);
            words[r.fft_bin & 127] = (uint64_t(r.fft_re & 0x3FFFF) << 18) | (r.fft_im & 0x3FFFF);
        }

        // a fire closes the ADC record of the pulse before it
        const uint32_t pulse = r.pulse_number;
        if (r.fire) {
            if (!fired_) {
                const double edge = double(bench_.now());
                const int64_t first = adc_sample_on_words(edge, arrival_ps(0), 3);
                stimulus_.set_first_sample(first);
                reference_.set_first_sample(first);
                fired_ = true;
                std::printf("  pulse %u fires at %.3f us, sample %lld on the probe words\n", pulse,
                            edge * 1e-6, static_cast<long long>(first));
            } else {
                reference_.add_adc_pulse(current_, 0, std::move(cycles_[0]));
                reference_.add_adc_pulse(current_, 1, std::move(cycles_[1]));
                completed_ = current_ + 1;
            }
            current_ = pulse;
            cycle_ = 0;
            for (auto &side : cycles_) {
                side.clear();
                side.reserve(8192);
            }
        }

        // Register writes take effect from the next pulse's fire. A mode
        // shadow of probe k reaches its probe j + 1 cycles after the decoder's
        // strobe (j = k mod 4), so one strobed after cycle P - 2 - j waits
        // for the fire after that.
        if (r.unit_stb && r.reg_we) {
            const uint32_t address = r.reg_addr, offset = address & 0xFF;
            const bool shadow = address >= 0x01000 && address < 0x01800 && (offset <= 0x05 || offset == 0x20);
            const int64_t cutoff = int64_t(stimulus_.planned_interval(pulse)) - 2 - int64_t((address >> 8) & 3);
            const uint32_t late = fired_ && shadow && int64_t(cycle_) > cutoff ? 1 : 0;
            reference_.add_write(fired_ ? pulse + 1 + late : 0, address, r.reg_wdata);
        }
        if (!fired_)
            return;

        // ADC state of this cycle, and the sample bits against the driven samples
        for (int side = 0; side < 2; ++side) {
            const uint64_t words = side ? r.right_words : r.left_words;
            AdcCycle cycle;
            cycle.started = side ? r.right_started : r.left_started;
            cycle.phase = side ? r.right_phase : r.left_phase;
            const int64_t laid_out = stimulus_.pulse_start(current_) + cycle_;
            const int64_t index = anchor_[size_t(side)] + int64_t(edges_);
            if (cycle.started)
                cycle.shift = int32_t(index - laid_out);
            for (int channel = 0; channel < 4; ++channel) {
                const uint16_t word = uint16_t(words >> (16 * channel));
                cycle.flags[size_t(channel)] = uint8_t(word >> 14);
                if (cycle.started && !(word >> 14)) {
                    const uint16_t driven = uint16_t(stimulus_.code(4 * side + channel, index) & 0x3FFF);
                    ++words_checked_[side];
                    if ((word & 0x3FFF) != driven) {
                        WordErrors &errors = errors_by_pulse_[current_][size_t(side)];
                        if (!errors.count++)
                            errors.first_cycle = cycle_;
                        errors.last_cycle = cycle_;
                        int nearest = INT_MIN;
                        for (int step = 1; step <= 16 && nearest == INT_MIN; ++step) {
                            const int shift = step & 1 ? -(step + 1) / 2 : step / 2;
                            if ((word & 0x3FFF) == (stimulus_.code(4 * side + channel, index + shift) & 0x3FFF))
                                nearest = shift;
                        }
                        ++errors.shifts[nearest];
                        if (word_errors_[side]++ < 2)
                            std::printf("    pulse %u cycle %u probe %d: sample 0x%04x, driven 0x%04x\n",
                                        current_, cycle_, 4 * side + channel, word & 0x3FFF, driven);
                    }
                }
            }
            cycles_[size_t(side)].push_back(cycle);
        }
        ++cycle_;
    }

    double arrival_ps(int side) { return kAdcOutputDelayPs + bench_.adc(side).phase_ps(); }

    // I2S word clock after each release of clk_audio: time to its first rise
    // and whether it was ever high during the reset
    void watch_audio(Vflow_monitor_top_flow_monitor_top &r) {
        const bool lrclk = bench_.pins().i2s_lrclk;
        audio_missed_ += r.audio_missed != 0;
        if (r.rst_audio) {
            audio_in_reset_ = true;
            lrclk_in_reset_ = lrclk_in_reset_ || lrclk;
            return;
        }
        if (audio_in_reset_) {
            audio_in_reset_ = false;
            audio_release_ps_ = bench_.now();
            lrclk_rise_pending_ = true;
        }
        if (lrclk_rise_pending_ && lrclk) {
            lrclk_rise_pending_ = false;
            left_slots_.push_back(bench_.now() - audio_release_ps_);
        }
    }

public:
    const std::vector<uint64_t> &left_slots() const { return left_slots_; }
    bool lrclk_in_reset() const { return lrclk_in_reset_; }
    uint64_t audio_missed() const { return audio_missed_; }

private:
    bool audio_in_reset_ = false, lrclk_in_reset_ = false, lrclk_rise_pending_ = false;
    uint64_t audio_release_ps_ = 0, audio_missed_ = 0;
    std::vector<uint64_t> left_slots_;

    const char *name_;
    DataPathOptions setup_;
    ScenarioStimulus stimulus_;
    TopBench bench_;
    Reference reference_;
    std::chrono::steady_clock::time_point started_;

    bool fired_ = false, reset_seen_ = false, in_reset_ = false, frozen_ = false;
    uint64_t edges_ = 0, release_edge_ = 0;
    int64_t strobe_after_release_ = -1;
    uint32_t restart_pulse_ = UINT32_MAX;
    uint32_t current_ = 0, completed_ = 0, cycle_ = 0, next_report_ = 16;
    std::array<std::vector<AdcCycle>, 2> cycles_;
    std::array<int, 2> target_{3, 3};
    std::array<bool, 2> was_started_{false, false};
    std::array<int64_t, 2> anchor_{0, 0};
    std::array<std::vector<uint64_t>, 2> starts_;
    std::map<uint32_t, std::array<WordErrors, 2>> errors_by_pulse_;
    std::vector<std::pair<uint32_t, uint32_t>> writes_;
    std::vector<ResultRead> reads_;
    std::map<uint32_t, std::vector<uint64_t>> gates_, notched_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint32_t>> windows_;
    std::map<std::pair<uint32_t, unsigned>, std::vector<uint64_t>> spectra_;
    BankHazardCheck hazards_;
    ReleaseWatch watch_;
    uint32_t last_notched_ = 0;
    uint64_t word_errors_[2] = {0, 0}, words_checked_[2] = {0, 0};
    int host_errors_ = 0;
};

// Status and result flags of one interval, for the downstream checks
struct IntervalFlags {
    bool read = false;
    std::array<uint8_t, 512> estimator{};
    std::array<uint32_t, 8> fit{};
    std::array<uint32_t, 8> fit_interval{};
};

std::map<uint32_t, IntervalFlags> flags_by_interval(const DataPathRun &run) {
    std::map<uint32_t, IntervalFlags> flags;
    for (const ResultRead &read : run.reads()) {
        IntervalFlags &entry = flags[read.expected_interval];
        entry.read = read.header_before == read.expected_interval;
        for (int slot = 0; slot < 512; ++slot)
            entry.estimator[size_t(slot)] = uint8_t(read.estimates[0x400 + size_t(slot)] >> 16);
        for (int probe = 0; probe < 8; ++probe) {
            entry.fit_interval[size_t(probe)] = read.fits[size_t(probe)][0];
            entry.fit[size_t(probe)] = read.fits[size_t(probe)][1];
        }
    }
    return flags;
}

// Normal operation: a mode change at interval 1, then the first valid pass and fit
void test_compare(const Options &options, const DataPathOptions &setup) {
    DataPathRun run(options, setup, "compare");
    check(run.bring_up(), "compare: the PLLs lock and every domain leaves reset");
    run.configure();
    const uint32_t first_valid = 1 + 4 + setup.settling / 32;
    const uint32_t last = setup.full ? first_valid + 1 : first_valid;
    for (uint32_t interval = 3; interval <= last; ++interval) {
        run.run_to(run.pass_pulse(interval));
        run.read_results(interval);
    }
    run.run_to(run.pulse() + 1);
    run.progress();
    check(!run.reset_seen(), "compare: clk_sample is not reset during the run");
    check(run.word_errors(0) == 0 && run.word_errors(1) == 0 && run.words_checked(0) > 0,
          "compare: every unflagged probe word carries the driven sample at the documented latency");
    run.compare_all();

    // the first valid spectrum after the mode change at pulse 32
    auto flags = flags_by_interval(run);
    bool invalid_before = true, valid_after = true, restart = true;
    for (uint32_t interval = 3; interval < first_valid; ++interval)
        for (int slot = 0; slot < 512; ++slot)
            invalid_before = invalid_before && !(flags[interval].estimator[size_t(slot)] & 1) &&
                             (flags[interval].estimator[size_t(slot)] & 4);
    for (int slot = 0; slot < 512; ++slot) {
        valid_after = valid_after && (flags[first_valid].estimator[size_t(slot)] & 1);
        restart = restart && (flags[first_valid].estimator[size_t(slot)] & 0x20);
    }
    check(invalid_before, "compare: the spectra before the first valid one are invalid for the mode change");
    check(valid_after && restart, "compare: the first valid spectrum after the mode change restarts the average");
}

// Normal operation at a pulse interval of 9,600 cycles. The first window of
// each pass then reaches the spectra store 30 us (two-cycle write take) or
// 51 us (three-cycle take) before the first record of the next interval, so
// a verdict that only that record closed would not be there yet.
void test_low_rate(const Options &options, DataPathOptions setup) {
    setup.pri = 9600;
    DataPathRun run(options, setup, "low_rate");
    check(run.bring_up(), "low_rate: the PLLs lock and every domain leaves reset");
    run.configure();
    const uint32_t first_valid = 1 + 4 + setup.settling / 32;
    std::printf("low_rate: PRI %u from pulse 32, first valid spectrum %u\n", setup.pri, first_valid);
    for (uint32_t interval = 3; interval <= first_valid; ++interval) {
        run.run_to(run.pass_pulse(interval));
        run.read_results(interval);
    }
    run.run_to(run.pulse() + 1);
    run.progress();
    uint32_t active = run.read_word(flowmon::kPriAddress + 1);
    check(active == setup.pri, "low_rate: PRI_ACTIVE reads the set interval");
    run.compare_all();

    // report the slots of each pass that found no verdict
    auto flags = flags_by_interval(run);
    bool verdicts = true, invalid_before = true, valid_after = true;
    for (uint32_t interval = 3; interval <= first_valid; ++interval) {
        unsigned missing = 0;
        for (int slot = 0; slot < 512; ++slot) {
            const uint8_t f = flags[interval].estimator[size_t(slot)];
            missing += (f & flowmon::kEstNoHistory) != 0;
            if (interval < first_valid)
                invalid_before = invalid_before && !(f & 1) && (f & 4);
            else
                valid_after = valid_after && (f & 0x21) == 0x21;
        }
        if (missing)
            std::printf("  interval %u: %u slots without a verdict\n", interval, missing);
        verdicts = verdicts && flags[interval].read && missing == 0;
    }
    check(verdicts, "low_rate: every probe's verdict is closed before its first window reaches the store");
    check(invalid_before, "low_rate: the spectra before the first valid one are invalid for the mode change");
    check(valid_after, "low_rate: the first valid spectrum after the mode change restarts the average");
}

// R3: one frame loss on the left ADC, flagged downstream for every interval it touches
void test_frame_loss(const Options &options, const DataPathOptions &setup) {
    DataPathRun run(options, setup, "frame_loss");
    check(run.bring_up(), "frame_loss: the PLLs lock and every domain leaves reset");
    run.configure();
    // lose the frame after the window of the first valid spectrum
    const unsigned settling = setup.settling;
    const uint32_t first_valid = 1 + 4 + settling / 32;
    const uint32_t loss_pulse = 32 * first_valid + 40;
    const uint32_t first_hit = (loss_pulse - 31 + 31) / 32;
    const uint32_t last_hit = (loss_pulse + 96 + settling) / 32;
    std::printf("frame_loss: frame lane zero for 8 words in pulse %u, spectra %u to %u affected\n",
                loss_pulse, first_hit, last_hit);

    run.run_to(loss_pulse);
    run.bench().run_for_us(30.0);
    run.bench().adc(0).corrupt_frame(8);
    for (uint32_t interval = first_hit - 1; interval <= last_hit + 1; ++interval) {
        run.run_to(run.pass_pulse(interval));
        run.read_results(interval, interval >= first_hit && interval <= last_hit);
    }
    run.run_to(run.pulse() + 1);
    run.progress();
    run.compare_all();

    // status records of the pulse
    bool status_flagged = true, right_clean = true;
    for (int probe = 0; probe < 8; ++probe) {
        uint16_t status = 0;
        bool written = run.rtl_status(loss_pulse, probe, status);
        std::printf("  pulse %u probe %d status 0x%04x\n", loss_pulse, probe, status);
        if (probe < 4)
            status_flagged = status_flagged && written && (status & flowmon::kStatusFrameLoss) &&
                             !(status & flowmon::kStatusValid);
        else
            right_clean = right_clean && written && (status & flowmon::kStatusValid);
    }
    check(status_flagged, "frame_loss: the SDRAM status words of the pulse show frame loss, not valid");
    check(right_clean, "frame_loss: the right ADC's probes stay valid");

    // spectra, estimator and flow of every affected interval
    auto flags = flags_by_interval(run);
    bool spectra_flagged = true, others_valid = true, flow_held = true, before_after = true;
    for (uint32_t interval = first_hit; interval <= last_hit; ++interval) {
        const IntervalFlags &entry = flags[interval];
        for (int slot = 0; slot < 512; ++slot) {
            uint8_t f = entry.estimator[size_t(slot)];
            if (slot < 256)
                spectra_flagged = spectra_flagged && entry.read && !(f & 1) && (f & 2);
            else
                others_valid = others_valid && (f & 1);
        }
        for (int probe = 0; probe < 4; ++probe)
            flow_held = flow_held && entry.fit_interval[size_t(probe)] == interval &&
                        (entry.fit[size_t(probe)] & flowmon::kFlagHold) &&
                        !(entry.fit[size_t(probe)] & flowmon::kFlagValid);
    }
    for (uint32_t interval : {first_hit - 1, last_hit + 1})
        for (int slot = 0; slot < 256; ++slot)
            before_after = before_after && (flags[interval].estimator[size_t(slot)] & 1);
    check(spectra_flagged, "frame_loss: every affected spectrum of probes 0 to 3 is invalid as flagged");
    check(others_valid, "frame_loss: the spectra of probes 4 to 7 stay valid");
    check(flow_held, "frame_loss: the flow of probes 0 to 3 is held in every affected interval");
    check(before_after, "frame_loss: the spectra before and after the affected intervals are valid");
}

// R6: a pulse-interval change at an interval boundary
void test_pri_change(const Options &options, const DataPathOptions &setup) {
    DataPathRun run(options, setup, "pri_change");
    check(run.bring_up(), "pri_change: the PLLs lock and every domain leaves reset");
    run.configure();
    // change after the first valid spectrum
    const unsigned settling = setup.settling;
    const uint32_t change = 1 + 4 + settling / 32 + 1;
    const uint32_t new_pri = 6400;
    const uint32_t first_valid = change + 4 + settling / 32;
    std::printf("pri_change: PRI to %u at pulse %u, spectra %u to %u invalid\n", new_pri, 32 * change,
                change, first_valid - 1);

    run.run_to(32 * change - 4);
    run.stimulus().plan_interval(32 * change, new_pri);
    run.write(flowmon::kPriAddress, {new_pri});
    for (uint32_t interval = change - 1; interval <= first_valid; ++interval) {
        run.run_to(run.pass_pulse(interval));
        run.read_results(interval, interval >= change && interval < first_valid);
    }
    run.run_to(run.pulse() + 1);
    run.progress();
    uint32_t active = run.read_word(flowmon::kPriAddress + 1);
    check(active == new_pri, "pri_change: PRI_ACTIVE reads the new interval");
    run.compare_all();

    // status of the change pulse
    bool change_flag = true;
    for (int probe = 0; probe < 8; ++probe) {
        uint16_t status = 0;
        change_flag = change_flag && run.rtl_status(32 * change, probe, status) &&
                      (status & flowmon::kStatusChange) && !(status & flowmon::kStatusValid);
    }
    check(change_flag, "pri_change: every probe's first pulse after the change carries the settings-change flag");

    auto flags = flags_by_interval(run);
    bool invalid = true, held = true, restart = true;
    for (uint32_t interval = change; interval < first_valid; ++interval) {
        const IntervalFlags &entry = flags[interval];
        for (int slot = 0; slot < 512; ++slot)
            invalid = invalid && entry.read && !(entry.estimator[size_t(slot)] & 1) &&
                      (entry.estimator[size_t(slot)] & 4);
        for (int probe = 0; probe < 8; ++probe)
            held = held && entry.fit_interval[size_t(probe)] == interval &&
                   (entry.fit[size_t(probe)] & flowmon::kFlagHold);
    }
    for (int slot = 0; slot < 512; ++slot)
        restart = restart && (flags[first_valid].estimator[size_t(slot)] & 0x21) == 0x21;
    check(invalid, "pri_change: the spectra whose window meets the change are invalid for the mode change");
    check(held, "pri_change: the flow of every probe is held while its spectra are invalid");
    check(restart, "pri_change: the first valid spectrum after the change restarts the average");
}

// R1: one-bit lane steps from trained offsets 0 and 6, and a 28-bit bit-clock
// dropout. Every pulse must keep its gate timing or be flagged.
void test_lane_step(const Options &options, const DataPathOptions &setup) {
    DataPathRun run(options, setup, "lane_step");
    check(run.bring_up(), "lane_step: the PLLs lock and every domain leaves reset");
    run.configure();

    // train the left ADC at offset 0 and the right one at offset 6
    run.write(0x00101, {0});
    run.write(0x00141, {6});
    run.run_to(24);
    uint32_t left = run.read_word(0x00100), right = run.read_word(0x00140);
    std::printf("lane_step: STATUS left 0x%05x, right 0x%05x\n", left, right);
    check((left & 1) && ((left >> 8) & 7) == 0, "lane_step: the left ADC is aligned at target offset 0");
    check((right & 1) && ((right >> 8) & 7) == 6, "lane_step: the right ADC is aligned at target offset 6");

    // one-bit steps of every lane, then a dropout of 14 bit-clock periods
    const uint32_t events[3] = {40, 52, 64};
    const int sides[3] = {0, 1, 0};
    std::array<uint8_t, 2> phase_before{};
    for (int event = 0; event < 3; ++event) {
        run.run_to(events[event]);
        run.bench().run_for_us(30.0);
        phase_before[size_t(sides[event])] = uint8_t(run.read_word(sides[event] ? 0x00140 : 0x00100) >> 12);
        if (event < 2)
            run.bench().adc(sides[event]).slip_bits(1);
        else
            run.bench().adc(sides[event]).drop_clock(14);
        std::printf("lane_step: %s on the %s ADC in pulse %u\n",
                    event < 2 ? "one-bit step" : "28-bit dropout", sides[event] ? "right" : "left",
                    events[event]);
    }
    run.run_to(setup.full ? 164 : 84);
    run.progress();
    for (uint32_t address : {0x00100u, 0x00102u, 0x00103u, 0x00140u, 0x00142u, 0x00143u})
        std::printf("  ADC register 0x%05x: 0x%08x\n", address, run.read_word(address));

    check(run.word_errors(0) == 0 && run.words_checked(0) > 0,
          "lane_step: every unflagged left probe word carries the driven sample at the documented latency");
    check(run.word_errors(1) == 0 && run.words_checked(1) > 0,
          "lane_step: every unflagged right probe word carries the driven sample at the documented latency");
    run.compare_all();
    auto classes = run.classify_pulses();
    std::printf("  gate records by probe and pulse: %u equal to the model, %u flagged, %u shifted after a "
                "sample-phase change, %u shifted silently\n",
                classes.equal, classes.flagged, classes.phase_moved, classes.silent);
    check(classes.silent == 0 && classes.equal > 0,
          "lane_step: no pulse is shifted without a flag or a change of the sample-phase count");

    // each event flags a pulse of its ADC and moves its sample-phase count
    for (int event = 0; event < 3; ++event) {
        bool flagged = false, counted = false;
        for (uint32_t pulse = events[event]; pulse <= events[event] + 2; ++pulse) {
            uint16_t status = 0;
            if (run.rtl_status(pulse, 4 * sides[event], status)) {
                std::printf("  pulse %u probe %d status 0x%04x\n", pulse, 4 * sides[event], status);
                if (!(status & flowmon::kStatusValid) &&
                    (status & (flowmon::kStatusFrameLoss | flowmon::kStatusSlip)))
                    flagged = true;
            }
        }
        uint16_t later = 0;
        if (run.rtl_status(events[event] + 4, 4 * sides[event], later))
            counted = ((later >> 8) & 15) != phase_before[size_t(sides[event])];
        const std::string what = event < 2 ? "the one-bit step from offset " + std::to_string(sides[event] ? 6 : 0)
                                           : std::string("the 28-bit dropout");
        check(flagged, "lane_step: " + what + " flags its pulse in the status words");
        check(counted, "lane_step: " + what + " increments the sample-phase count");
    }
}

// Reset a domain through its PLL and send a command offset_ns from the
// relock, which may come before it. The PLL model updates LOCK every 100 ns,
// so the phase of that grid is measured on a first reset, and later holds are
// dropped just before a grid point. Each relock falls on a multiple of 500 ns
// (32 sample periods), so that the reset releases at the same clk_sample
// phase every time. Returns whether one response came.
bool send_across_reset(DataPathRun &run, Domain domain, int offset_ns, const std::vector<uint32_t> &command,
                       flowmon::Response &response, bool &sent_in_reset, uint64_t relock_shift_ps = 0) {
    constexpr uint64_t kLockGridPs = 100000;
    static std::array<int64_t, domain_count> grid_phase{-1, -1, -1};
    TopBench &bench = run.bench();
    auto &r = bench.root();
    auto locked = [&] {
        return domain == domain_usb ? r.clocks__DOT__usb_pll__DOT__LOCK != 0 : r.clocks__DOT__sample_pll__DOT__LOCK != 0;
    };

    // measure the grid phase from one relock
    if (grid_phase[domain] < 0) {
        bench.hold_unlock(domain, true);
        bench.run_for_us(1.0);
        bench.hold_unlock(domain, false);
        const uint64_t limit = bench.now() + 2 * kLockGridPs;
        while (!locked() && bench.now() < limit)
            bench.run_until(bench.now() + 100);
        grid_phase[domain] = int64_t(bench.now() % kLockGridPs);
        std::printf("  %s PLL relocks on a 100 ns grid at phase %lld ps\n", domain_names[domain],
                    static_cast<long long>(grid_phase[domain]));
        bench.run_for_us(20.0);
    }

    constexpr uint64_t kRelockSpacingPs = 500000;
    const uint64_t relock =
        ((bench.now() + 1000000) / kRelockSpacingPs + 1) * kRelockSpacingPs + uint64_t(grid_phase[domain]) +
        relock_shift_ps;
    bench.hold_unlock(domain, true);
    const uint64_t release = relock - kLockGridPs / 2;
    const uint64_t send = uint64_t(int64_t(relock) + int64_t(offset_ns) * 1000);
    bool sent = false;
    auto send_now = [&] {
        auto resets = bench.resets();
        sent_in_reset = domain == domain_usb ? resets.usb : resets.sample;
        run.watch().arm();
        bench.host().send(command);
        sent = true;
    };
    if (send < release) {
        bench.run_until(send);
        send_now();
    }
    bench.run_until(release);
    bench.hold_unlock(domain, false);
    bench.run_until(relock - 2000);
    const bool early = locked();
    bench.run_until(relock + 2000);
    if (early || !locked())
        std::printf("    the PLL did not relock within 2 ns of %.3f us\n", relock * 1e-6);
    if (!sent) {
        bench.run_until(send);
        send_now();
    }
    if (!bench.wait_for([&] { return bench.reader().ready(); }, 50.0))
        return false;
    response = bench.reader().pop();
    return true;
}

// Reads of VERSION sent from 150 ns before to 150 ns after the USB PLL
// relocks, each across its own reset of clk_usb. A read that reaches the FIFO
// chip during the reset waits there and is taken as the reset ends.
void usb_release_sweep(DataPathRun &run) {
    TopBench &bench = run.bench();
    std::printf("reset: reads sent around the end of 34 resets of clk_usb\n");
    int answered = 0, waiting = 0, points = 0;
    int64_t earliest = INT64_MAX;
    for (int offset = -150; offset <= 150; offset += 9, ++points) {
        const uint64_t stray = bench.stray_words();
        flowmon::Response response;
        bool in_reset = false;
        const bool done = send_across_reset(run, domain_usb, offset, flowmon::encode_read(0x00001, 1),
                                            response, in_reset);
        bench.run_for_us(2.0);
        const bool once = !bench.reader().ready() && bench.stray_words() == stray;
        const bool right = done && once && response.header.status == flowmon::status_done &&
                           response.data.size() == 1 && response.data[0] == 0x00010000u;
        answered += right;
        if (in_reset) {
            ++waiting;
            earliest = std::min(earliest, run.watch().first_read());
        }
        if (!right || points % 8 == 0)
            std::printf("  sent %+4d ns from the relock%s: %s, first read strobe in clk_usb cycle %lld\n",
                        offset, in_reset ? " (in reset)" : "",
                        right ? "VERSION" : done ? "wrong answer" : "no answer",
                        static_cast<long long>(run.watch().first_read()));
    }
    std::printf("  %d of %d reads return VERSION, %d sent during the reset, first read strobe after the "
                "reset in clk_usb cycle %lld\n",
                answered, points, waiting, static_cast<long long>(earliest));
    check(answered == points && waiting > 0,
          "reset: a read sent during or just after a reset of clk_usb is answered once and returns VERSION");
}

// A read and a write of SCRATCH sent from 200 ns before to 50 ns after the
// sample PLL relocks, in 5 ns steps, each across its own reset of clk_sample.
// The crossing refuses an access taken while it is in reset with status 3
// and no effect. Any other access reaches a unit out of reset, so a read
// returns the reset value 0 and a write takes effect.
void sample_release_sweep(DataPathRun &run) {
    constexpr uint32_t kScratch = 0x00005;
    TopBench &bench = run.bench();
    int points = 0, right = 0, refused = 0, carried = 0;
    std::array<bool, 2> first_cycle{false, false}, last_cycle{false, false};
    std::array<int, 2> last_refused{-200, -200};

    // one access across one reset, judged and printed near the release
    auto access = [&](int offset, bool write, uint64_t relock_shift) {
        const uint32_t mark = 0x5C000000u | uint32_t(points++);
        flowmon::Response response;
        transact(bench, flowmon::encode_write(kScratch, {mark ^ 0xFFu}), response, 50.0);

        bool in_reset = false;
        const bool done = send_across_reset(run, domain_sample, offset,
                                            write ? flowmon::encode_write(kScratch, {mark})
                                                  : flowmon::encode_read(kScratch, 1),
                                            response, in_reset, relock_shift);
        bench.run_for_us(2.0);
        const bool once = done && !bench.reader().ready();

        // read back once the reset is long over
        uint32_t value = 0, status = 0;
        const bool read_back = read_register(bench, kScratch, value, status) && status == 0;
        const bool was_refused = run.watch().decided() && run.watch().refused();
        bool good = false;
        if (once && was_refused)
            good = response.header.status == flowmon::status_timeout && value == 0 &&
                   (write || (response.data.size() == 1 && response.data[0] == 0));
        else if (once && run.watch().decided())
            good = response.header.status == flowmon::status_done &&
                   (write ? value == mark : response.data.size() == 1 && response.data[0] == 0);
        good = good && read_back;
        right += good;
        refused += good && was_refused;
        carried += good && !was_refused;
        const int64_t cycle = run.watch().decision_cycle();
        if (good && !was_refused && cycle == 1)
            first_cycle[write] = true;
        if (good && was_refused && cycle == 0)
            last_cycle[write] = true;
        if (was_refused)
            last_refused[write] = offset;
        if (!good || (cycle >= -1 && cycle <= 2)) {
            char strobes[96] = "";
            if (!was_refused)
                std::snprintf(strobes, sizeof strobes, ", on the bus in clk_sample cycle %lld and at the unit in %lld",
                              static_cast<long long>(run.watch().first_bus_strobe()),
                              static_cast<long long>(run.watch().first_unit_strobe()));
            std::printf("  %s sent %+4d ns from the relock%s: %s in clk_usb cycle %lld of the crossing%s, "
                        "status %u, SCRATCH 0x%08x after%s\n",
                        write ? "write" : "read ", offset, in_reset ? " (in reset)" : "",
                        was_refused ? "refused" : "taken", static_cast<long long>(cycle), strobes,
                        response.header.status, value, good ? "" : "  <- wrong");
        }
    };

    std::printf("reset: reads and writes sent around the end of 102 resets of clk_sample\n");
    for (int step = 0; step < 102; ++step)
        access(-200 + 5 * (step / 2), step % 2, 0);

    // The time from the send to the request can jump by several cycles with
    // the clk_usb phase, so an access that the sweep did not land in the first cycle is tried
    // again at 1 ns steps around its last refusal. Each new series moves the
    // relock by 100 ns against clk_sample and first idles 100 us, in which
    // clk_usb drifts 3 ns against the relock grid.
    for (int write = 0; write < 2; ++write)
        for (int shift = 1; shift <= 8 && !first_cycle[size_t(write)]; ++shift) {
            bench.run_for_us(100.0);
            std::printf("  %s: again around %+d ns with the relock %d ns later\n", write ? "write" : "read ",
                        last_refused[size_t(write)], 100 * (shift % 5));
            const int around = last_refused[size_t(write)];
            for (int offset = around - 6; offset <= around + 6 && !first_cycle[size_t(write)]; ++offset)
                access(offset, write, uint64_t(shift % 5) * 100000);
        }

    std::printf("  %d of %d accesses right, %d refused and %d carried out, %llu strobes during a reset\n",
                right, points, refused, carried,
                static_cast<unsigned long long>(run.watch().strobes_in_reset()));
    check(right == points && refused > 0 && carried > 0,
          "reset: every access around the end of a clk_sample reset is refused with status 3 and no effect, "
          "or carried out on a unit out of reset");
    check(first_cycle[0] && first_cycle[1],
          "reset: a read and a write taken in the first clk_usb cycle after the register crossing leaves reset "
          "are carried out");
    check(last_cycle[0] && last_cycle[1],
          "reset: a read and a write taken in the last cycle of the crossing reset are refused with status 3");
    check(run.watch().strobes_in_reset() == 0, "reset: no unit is strobed while clk_sample is in reset");
}

// R2: each domain's reset alone in mid-traffic, with an access as soon as it ends
void test_reset(const Options &options, const DataPathOptions &setup) {
    DataPathRun run(options, setup, "reset");
    check(run.bring_up(), "reset: the PLLs lock and every domain leaves reset");
    run.configure();
    run.run_to(40);

    // clk_usb: stop its clock during a burst of reads
    std::printf("reset: clk_usb stopped for 5 us during 40 reads\n");
    std::vector<uint32_t> burst;
    for (int i = 0; i < 40; ++i) {
        auto command = flowmon::encode_read(kEchoBase, 16);
        burst.insert(burst.end(), command.begin(), command.end());
    }
    run.bench().host().send(burst);
    run.bench().run_for_us(3.0);
    run.bench().usb_clock().stop(true);
    run.bench().run_for_us(5.0);
    run.bench().usb_clock().resume_at(run.bench().now());
    run.bench().wait_for([&] { return !run.bench().resets().usb; }, 10.0);
    run.bench().host().clear_send_queue();
    run.bench().reader() = flowmon::ResponseReader();
    run.bench().host().send(flowmon::resync_words());

    // take the last of the resynchronisation headers once the answers stop
    uint64_t words = 0;
    for (int step = 0; step < 100; ++step) {
        words = run.bench().host().words_to_host();
        run.bench().run_for_us(10.0);
        if (run.bench().host().words_to_host() == words)
            break;
    }
    run.bench().reader() = flowmon::ResponseReader();
    check(run.read_word(0x00001) == 0x00010000u, "reset: the first read after a reset of clk_usb returns VERSION");
    usb_release_sweep(run);

    // clk_sdram: a reset in the middle of the tile write of pulses 32 to 47
    run.run_to(48);
    run.bench().run_for_us(30.0);
    const size_t before_sdram = run.sdram_writes();
    const uint64_t sdram_reset_at = run.bench().now();
    std::printf("reset: clk_sdram reset in pulse 48 after %zu SDRAM writes\n", before_sdram);
    run.bench().hold_unlock(domain_sdram, true);
    run.bench().run_for_us(2.0);
    run.bench().hold_unlock(domain_sdram, false);
    run.bench().wait_for([&] { return !run.bench().resets().sdram; }, 10.0);
    std::printf("  clk_sdram out of reset after %.2f us\n", (run.bench().now() - sdram_reset_at) * 1e-6);

    run.run_to(100);
    run.progress();

    // clk_sdram again, from the first record of pulse 111 until the hand-over
    // of tile 6 after its last record is held
    run.run_to(111);
    run.bench().wait_for([&] { return run.last_notched() >= (111u << 9); }, 100.0);
    const size_t before_handover = run.sdram_writes();
    std::printf("reset: clk_sdram reset from the first record of pulse 111, after %zu SDRAM writes\n",
                before_handover);
    run.bench().hold_unlock(domain_sdram, true);
    const bool held = run.bench().wait_for(
        [&] { return run.bench().root().memory__DOT__writer__DOT__handover_pending != 0; }, 200.0);
    run.bench().run_for_us(1.0);
    run.bench().hold_unlock(domain_sdram, false);
    run.bench().wait_for([&] { return !run.bench().resets().sdram; }, 10.0);
    run.bench().run_for_us(1.0);
    std::printf("  hand-over %s, sent in clk_sample cycle %lld after the crossing reset, seen by the ring in "
                "clk_sdram cycle %lld after the release\n",
                held ? "held" : "never held", static_cast<long long>(run.watch().handover_sent()),
                static_cast<long long>(run.watch().first_full_event()));
    check(held && run.watch().handover_sent() == 1,
          "reset: a tile hand-over held by a clk_sdram reset is sent in the first cycle after the crossing reset");
    run.run_to(132);
    run.progress();

    Comparison before("SDRAM writes before the clk_sdram reset");
    bool order_right = false;
    uint32_t tiles = 0;
    run.compare_sdram(before, order_right, tiles, before_sdram, 2);
    before.summary();
    check(before.clean(), "reset: the tiles written across the clk_usb reset equal the model");
    Comparison after("SDRAM tiles after the clk_sdram reset");
    auto found = run.compare_by_sequence(before_sdram, after, before_handover);
    after.summary();
    for (const auto &[slot, sequence] : found)
        std::printf("  ring slot %d holds tile %u\n", slot, sequence);
    check(!found.empty() && found.front().first == 0,
          "reset: the ring restarts at slot 0 after a reset of clk_sdram");
    const uint32_t cut_tile = before_sdram ? run.tile_of_write(before_sdram - 1) : UINT32_MAX;
    const size_t cut_words = run.writes_of_tile(cut_tile, before_sdram);
    std::printf("  tile %u had %zu of %d words written when the reset came\n", cut_tile, cut_words,
                flowmon::kTileWords + flowmon::kStatusWords);
    check(cut_words > 0 && cut_words < size_t(flowmon::kTileWords + flowmon::kStatusWords) && after.clean() &&
              !found.empty() && found.front() == std::make_pair(0, cut_tile),
          "reset: the tile whose write a clk_sdram reset cuts is written again whole at slot 0 and equals the model");
    check(after.clean() && found.size() >= 3,
          "reset: the tiles written after a reset of clk_sdram equal the model's tiles of the same number");
    Comparison handed("SDRAM tiles after the clk_sdram reset around a hand-over");
    auto rewritten = run.compare_by_sequence(before_handover, handed);
    handed.summary();
    for (const auto &[slot, sequence] : rewritten)
        std::printf("  ring slot %d holds tile %u\n", slot, sequence);
    check(handed.clean() && rewritten.size() >= 2 && rewritten.front() == std::make_pair(0, 6u),
          "reset: the tile handed over at the end of a clk_sdram reset is written whole at slot 0 and equals the model");
    check(run.bench().sdram().violations().empty(),
          "reset: the SDRAM model saw no violation across the clk_sdram reset");
    for (size_t i = 0; i < run.bench().sdram().violations().size() && i < 5; ++i)
        std::printf("    %s\n", run.bench().sdram().violations()[i].c_str());

    // clk_sample: a read during the reset is refused, and one sent as the
    // reset ends is answered
    run.freeze_reference();
    std::printf("reset: clk_sample reset in pulse %u\n", run.pulse());
    run.bench().hold_unlock(domain_sample, true);
    run.bench().run_for_us(2.0);
    flowmon::Response response;
    bool answered = transact(run.bench(), flowmon::encode_read(0x00001, 1), response, 3000.0);
    std::printf("  read during the reset: status %u, %zu words\n", response.header.status,
                response.data.size());
    check(answered && response.header.status == flowmon::status_timeout && response.data.size() == 1 &&
              response.data[0] == 0,
          "reset: a read during a reset of clk_sample is answered with status 3 and zero data");
    run.bench().hold_unlock(domain_sample, false);
    const uint64_t release_limit = run.bench().now() + 20000000;
    while (run.bench().resets().sample && run.bench().now() < release_limit)
        run.bench().run_until(run.bench().now() + 2000);
    check(!run.bench().resets().sample, "reset: clk_sample leaves reset within 20 us of relock");
    answered = transact(run.bench(), flowmon::encode_read(0x00001, 1), response, 3000.0);
    std::printf("  read sent at the release: strobed %lld cycles after it, status %u\n",
                static_cast<long long>(run.strobe_after_release()), response.header.status);
    check(answered && response.header.status == flowmon::status_done && response.data.size() == 1 &&
              response.data[0] == 0x00010000u,
          "reset: a read sent as the clk_sample reset ends returns VERSION");
    run.bench().run_for_us(200.0);
    check(run.first_pulse_after_reset() == 0, "reset: pulses restart at 0 after a reset of clk_sample");
    sample_release_sweep(run);
    std::printf("  %.2f ms simulated in %.0f s\n", run.bench().now() * 1e-9, run.wall_seconds());
}

// Port behind one bit of RESET, with the reset that guards it and the event
// that shows an access reaching it. Both delays are measured on first use.
struct SoftResetPort {
    int bit;
    const char *name;
    std::function<bool(Vflow_monitor_top_flow_monitor_top &)> guard;
    bool guard_on_usb;
    ReleaseWatch::Landing landing;
    std::function<bool(Vflow_monitor_top_flow_monitor_top &)> strobe;
    double period_ns;
    int sweep_from_ns, sweep_to_ns, sweep_step_ns;
    bool aimed;
    int64_t release_after_strobe_ps = -1;
    int64_t path_ps = -1;
};

// Write RESET for one port, then send a command timed to reach the port
// offset_ns after the release of its guard. The release comes a fixed number
// of clk_sample cycles after the RESET strobe, and the path is that of a
// plain access. Returns whether the command was answered.
bool soft_reset_across(DataPathRun &run, SoftResetPort &port, int offset_ns,
                       const std::vector<uint32_t> &command, flowmon::Response &response, bool &sent_in_reset,
                       bool &reset_answered) {
    TopBench &bench = run.bench();
    ReleaseWatch &watch = run.watch();
    watch.aim(port.guard, port.guard_on_usb, port.landing, port.strobe);
    auto wait_response = [&](double timeout_us) {
        const uint64_t limit = bench.now() + uint64_t(timeout_us * 1e6);
        while (!bench.reader().ready() && bench.now() < limit)
            bench.run_until(bench.now() + 2000);
        return bench.reader().ready();
    };

    // path from the send to the port, on a plain access
    if (port.path_ps < 0) {
        watch.arm_landing();
        const uint64_t sent = bench.now();
        bench.host().send(command);
        if (wait_response(100.0))
            bench.reader().pop();
        port.path_ps = watch.landed() ? int64_t(watch.landed_ps() - sent) : 0;
        std::printf("  %s: an access reaches the port %.1f ns after it is sent\n", port.name,
                    port.path_ps * 1e-3);
        bench.run_for_us(5.0);
    }

    // reset through RESET, whose answer leaves before the reset starts
    const uint64_t strobe_before = watch.reset_strobe_ps();
    const uint64_t fall_before = watch.guard_fall_ps();
    bench.host().send(flowmon::encode_write(0x00002, {1u << port.bit}));
    reset_answered = wait_response(20.0) && bench.reader().pop().header.status == flowmon::status_done;
    bench.wait_for([&] { return watch.reset_strobe_ps() != strobe_before; }, 20.0);
    const uint64_t strobe = watch.reset_strobe_ps();
    if (port.release_after_strobe_ps < 0) {
        if (!bench.wait_for([&] { return watch.guard_fall_ps() != fall_before; }, 50.0)) {
            std::printf("  %s: the guard was not released within 50 us of the RESET strobe\n", port.name);
            return false;
        }
        port.release_after_strobe_ps = int64_t(watch.guard_fall_ps() - strobe);
        std::printf("  %s: the guard releases %.1f ns after the RESET strobe\n", port.name,
                    port.release_after_strobe_ps * 1e-3);
        bench.run_for_us(40.0);
        return soft_reset_across(run, port, offset_ns, command, response, sent_in_reset, reset_answered);
    }

    const int64_t send = int64_t(strobe) + port.release_after_strobe_ps - port.path_ps + int64_t(offset_ns) * 1000;
    if (send > int64_t(bench.now()))
        bench.run_until(uint64_t(send));
    sent_in_reset = port.guard(bench.root());
    watch.arm_landing();
    bench.host().send(command);
    if (!bench.wait_for([&] { return bench.reader().ready(); }, 100.0))
        return false;
    response = bench.reader().pop();
    return true;
}

// Outcome of the accesses sent across the ends of one kind of reset
struct SweepResult {
    int points = 0, right = 0, in_reset = 0;
    std::set<int64_t> cycles;
    bool first_cycle = false, last_cycle = false;
};

// Sweep the send offset around the release of the guard, then, for an aimed
// port, aim at the first cycle after it until one access lands there and one
// in the last reset cycle, at most twelve more tries
template <typename Prepare, typename Judge>
SweepResult sweep_port(DataPathRun &run, SoftResetPort &port, Prepare prepare, Judge judge) {
    SweepResult result;
    auto one = [&](int offset) {
        std::vector<uint32_t> command = prepare(result.points);
        flowmon::Response response;
        bool in_reset = false, reset_answered = false;
        const bool answered = soft_reset_across(run, port, offset, command, response, in_reset, reset_answered);
        const int64_t cycle = run.watch().landed() ? run.watch().landing_cycle() : INT64_MIN;
        const bool good = reset_answered && answered && run.watch().landed() && judge(result.points, response, cycle);
        result.right += good;
        result.in_reset += in_reset;
        if (run.watch().landed())
            result.cycles.insert(cycle);
        result.first_cycle = result.first_cycle || (good && cycle == 1);
        result.last_cycle = result.last_cycle || (good && cycle == 0);
        if (!good || (cycle >= -1 && cycle <= 2))
            std::printf("  %s: sent %+4d ns from the release%s, reached the port in cycle %lld, status %u%s\n",
                        port.name, offset, in_reset ? " (in reset)" : "", static_cast<long long>(cycle),
                        answered ? response.header.status : 99u, good ? "" : "  <- wrong");
        ++result.points;
        return cycle;
    };

    const int step = std::max(1, int(port.period_ns / 3.0));
    int64_t cycle = 0;
    int offset = 0;
    for (offset = port.sweep_from_ns; offset <= port.sweep_to_ns; offset += port.sweep_step_ns ? port.sweep_step_ns : step)
        cycle = one(offset);
    offset = 0;
    for (int attempt = 0; attempt < 12 && port.aimed && !(result.first_cycle && result.last_cycle); ++attempt) {
        const int64_t wanted = result.first_cycle ? 0 : 1;
        if (cycle != INT64_MIN)
            offset -= int(double(cycle - wanted) * port.period_ns) + (attempt % 3 - 1) * step;
        cycle = one(offset);
    }
    std::printf("  %s: %d of %d accesses right, %d sent during the reset, cycles reached %lld to %lld\n",
                port.name, result.right, result.points, result.in_reset,
                static_cast<long long>(result.cycles.empty() ? 0 : *result.cycles.begin()),
                static_cast<long long>(result.cycles.empty() ? 0 : *result.cycles.rbegin()));
    return result;
}

// R2 with data running: each software reset of RESET, which includes the
// only resets of an ADC domain or of clk_audio alone, with register accesses
// sent across the end of each
void test_soft_reset(const Options &options, const DataPathOptions &setup) {
    // Lead lane 0 of each ADC by 900 ps, which puts its eye at taps -8 to 80
    // against the frame lane at tap 0. Every target of the sweep below then
    // keeps lane 0 inside its eye with at least 200 ps to spare, because the
    // probe words are checked the whole time.
    constexpr double kLaneZeroSkewPs = -900.0;
    constexpr uint32_t kHighestTarget = 72;
    Options skewed = options;
    skewed.adc_skew_ps[0][0] = kLaneZeroSkewPs;
    skewed.adc_skew_ps[1][0] = kLaneZeroSkewPs;
    DataPathRun run(skewed, setup, "soft_reset");
    TopBench &bench = run.bench();
    std::printf("soft_reset: lane 0 of each ADC leads its bit clock by %.0f ps, tap targets 1 to %u\n",
                -kLaneZeroSkewPs, kHighestTarget);
    check(run.bring_up(), "soft_reset: the PLLs lock and every domain leaves reset");
    run.configure();
    run.run_to(20);

    // ADC domains: tap targets written across the end, each must reach its taps
    std::array<std::pair<uint32_t, uint32_t>, 2> adc_pulses{};
    for (int side = 0; side < 2; ++side) {
        const uint32_t base = side ? 0x00140 : 0x00100;
        const char *name = side ? "right ADC" : "left ADC";
        const uint32_t slips_before = run.read_word(base + 2);
        SoftResetPort port{1 + side, name, nullptr, false, ReleaseWatch::Landing::strobe,
                           [base](Vflow_monitor_top_flow_monitor_top &r) {
                               return r.adc_bus_stb && r.adc_bus_addr == base + 0x10;
                           },
                           kSamplePeriodPs * 1e-3, -47, 31, 0, true};
        if (side)
            port.guard = [](Vflow_monitor_top_flow_monitor_top &r) {
                return r.__PVT__adc_right__DOT__core->rst_cross_sample != 0;
            };
        else
            port.guard = [](Vflow_monitor_top_flow_monitor_top &r) {
                return r.__PVT__adc_left__DOT__core->rst_cross_sample != 0;
            };
        const uint32_t first_pulse = run.pulse();
        std::printf("soft_reset: %s domain reset through RESET bit %d in pulse %u\n", name, port.bit, run.pulse());
        // spread the targets over all seven bits within the eye of lane 0
        auto target = [](int point) { return uint32_t(1 + (43 * point) % kHighestTarget); };
        auto result = sweep_port(
            run, port, [&](int point) { return flowmon::encode_write(base + 0x10, {target(point)}); },
            [&](int point, const flowmon::Response &response, int64_t) {
                // the taps move back to the target after the reset, one step every four clk_adc cycles
                bench.wait_for([&] { return side ? bench.root().right_started : bench.root().left_started; }, 300.0);
                bench.run_for_us(8.0);
                const uint32_t delay = run.read_word(base + 0x10);
                const bool reached = (delay & 0x7F) == target(point) && ((delay >> 8) & 0x7F) == target(point);
                if (!reached)
                    std::printf("    DELAY0 0x%05x after a write of %u\n", delay, target(point));
                return response.header.status == flowmon::status_done && reached;
            });
        adc_pulses[size_t(side)] = {first_pulse, run.pulse()};
        const uint32_t status = run.read_word(base);
        const uint32_t slips = run.read_word(base + 2);
        std::printf("  %s STATUS 0x%05x, slips %u before and %u after\n", name, status, slips_before, slips);
        check(result.right == result.points && result.first_cycle,
              std::string("soft_reset: a tap target written in the first cycle after a ") + name +
                  " domain reset, and every one written around its end, reaches the ADC domain");
        check((status & 5) == 5 && ((status >> 16) & 7) == 5 && slips != slips_before,
              std::string("soft_reset: the ") + name + " realigns after its domain reset and counts it as a slip of cause 5");
    }

    // clk_audio: the request count read across the end, and the I2S frame
    // restarting from the left slot
    {
        SoftResetPort port{5, "clk_audio",
                           [](Vflow_monitor_top_flow_monitor_top &r) { return r.audio__DOT__rst_cross_sample != 0; },
                           false, ReleaseWatch::Landing::strobe,
                           [](Vflow_monitor_top_flow_monitor_top &r) {
                               return r.event_bus_stb && r.event_bus_addr == 0x00311;
                           },
                           kSamplePeriodPs * 1e-3, -47, 31, 0, true};
        const uint64_t missed_before = run.audio_missed();
        const size_t releases_before = run.left_slots().size();
        std::printf("soft_reset: clk_audio reset through RESET bit 5 in pulse %u\n", run.pulse());
        // Read the count again before each reset. The count read across the
        // end may have grown by one request per 20.8 us since then, and one
        // more for a request in flight, but never falls.
        uint32_t count_before = 0;
        uint64_t read_before = 0;
        auto result = sweep_port(
            run, port,
            [&](int) {
                count_before = run.read_word(0x00311);
                read_before = bench.now();
                return flowmon::encode_read(0x00311, 1);
            },
            [&](int, const flowmon::Response &response, int64_t) {
                const uint32_t most = count_before + 1 + uint32_t((bench.now() - read_before) / 20833333);
                const bool right = response.header.status == flowmon::status_done && response.data.size() == 1 &&
                                   response.data[0] >= count_before && response.data[0] <= most;
                if (!right && !response.data.empty())
                    std::printf("    AUDIO_REQUESTS %u before the reset and %u after\n", count_before,
                                response.data[0]);
                bench.run_for_us(50.0);
                return right;
            });
        const uint64_t missed = run.audio_missed() - missed_before;
        const size_t releases = run.left_slots().size() - releases_before;
        run.write(0x00004, {4});
        const uint32_t errors_before = run.read_word(0x00004);
        const uint32_t requests_before = run.read_word(0x00311);
        bench.run_for_us(500.0);
        const uint32_t requests = run.read_word(0x00311) - requests_before;
        const uint32_t errors = run.read_word(0x00004);
        uint64_t shortest = UINT64_MAX, longest = 0;
        for (uint64_t slot : run.left_slots()) {
            shortest = std::min(shortest, slot);
            longest = std::max(longest, slot);
        }
        std::printf("  %zu releases of clk_audio in the sweep, word clock first high %.2f to %.2f us after each, "
                    "%llu missed frames reported, %u requests in 500 us after the sweep, ERRORS 0x%04x then 0x%04x\n",
                    releases, shortest * 1e-6, longest * 1e-6, static_cast<unsigned long long>(missed), requests,
                    errors_before, errors);
        check(releases > 0 && missed == releases,
              "soft_reset: each clk_audio reset reports exactly one missed frame, the one whose request the "
              "crossing reset dropped");
        check(result.right == result.points && result.first_cycle,
              "soft_reset: AUDIO_REQUESTS read in the first cycle after a clk_audio reset, and around its end, "
              "answers without a lost or invented request");
        // a left slot of 128 clk_audio cycles and the output register, within three cycles
        const double left_ps = 129.0 * 1e6 / 12.288;
        check(releases > 0 && !run.lrclk_in_reset() && near(double(shortest), left_ps, 244000.0) &&
                  near(double(longest), left_ps, 244000.0),
              "soft_reset: after a clk_audio reset the I2S master starts a frame with the left slot");
        check(requests >= 23 && requests <= 25 && !(errors & 4),
              "soft_reset: audio requests run at 48 kHz after the clk_audio resets, with no frame missed");
    }

    // everything so far against the model
    run.run_to(run.pulse() + 17);
    run.progress();
    check(run.word_errors(0) == 0 && run.word_errors(1) == 0 && run.words_checked(0) > 0,
          "soft_reset: every unflagged probe word carries the driven sample at the documented latency");
    run.compare_all();
    auto classes = run.classify_pulses();
    std::printf("  gate records by probe and pulse: %u equal to the model, %u flagged, %u shifted after a "
                "sample-phase change, %u shifted silently\n",
                classes.equal, classes.flagged, classes.phase_moved, classes.silent);
    check(classes.silent == 0 && classes.equal > 0,
          "soft_reset: no pulse is shifted without a flag across the ADC domain resets");
    for (int side = 0; side < 2; ++side) {
        bool other_valid = true;
        std::string flagged;
        for (uint32_t pulse = adc_pulses[size_t(side)].first; pulse <= adc_pulses[size_t(side)].second; ++pulse) {
            bool all_flagged = true;
            for (int probe = 0; probe < 8; ++probe) {
                uint16_t status = 0;
                const bool written = run.rtl_status(pulse, probe, status);
                if (probe / 4 == side)
                    all_flagged = all_flagged && written && (status & flowmon::kStatusFrameLoss) &&
                                  !(status & flowmon::kStatusValid);
                else if (pulse < adc_pulses[size_t(1 - side)].first || pulse > adc_pulses[size_t(1 - side)].second)
                    other_valid = other_valid && written && (status & flowmon::kStatusValid);
            }
            if (all_flagged)
                flagged += " " + std::to_string(pulse);
        }
        std::printf("  %s ADC reset in pulses %u to %u, its four probes flagged with frame loss in pulses%s\n",
                    side ? "right" : "left", adc_pulses[size_t(side)].first, adc_pulses[size_t(side)].second,
                    flagged.empty() ? " none" : flagged.c_str());
        check(!flagged.empty() && other_valid,
              std::string("soft_reset: the ") + (side ? "right" : "left") +
                  " ADC domain resets flag its probes' pulses with frame loss and leave the other ADC's valid");
    }

    // clk_sdram: one reset in the middle of a tile write, then the capture
    // state read across the end of more
    {
        run.run_to((run.pulse() / 16 + 1) * 16);
        const size_t tile_start = run.sdram_writes();
        bench.wait_for([&] { return run.sdram_writes() > tile_start + 2000; }, 200.0);
        const size_t before = run.sdram_writes();
        std::printf("soft_reset: clk_sdram reset through RESET bit 3 in pulse %u, after %zu SDRAM writes\n",
                    run.pulse(), before);
        run.write(0x00002, {1u << 3});
        bench.wait_for([&] { return bench.resets().sdram; }, 20.0);
        const size_t at_reset = run.sdram_writes();
        bench.wait_for([&] { return !bench.resets().sdram; }, 20.0);
        bench.run_for_us(150.0);
        run.progress();
        const size_t after_rewrite = run.sdram_writes();
        const uint32_t cut_tile = run.tile_of_write(at_reset - 1);
        const size_t cut_words = run.writes_of_tile(cut_tile, at_reset);
        Comparison rewritten("SDRAM tile after the clk_sdram soft reset");
        auto found = run.compare_by_sequence(at_reset, rewritten, after_rewrite);
        rewritten.summary();
        for (const auto &[slot, sequence] : found)
            std::printf("  ring slot %d holds tile %u\n", slot, sequence);
        std::printf("  tile %u had %zu of %d words written when the reset came\n", cut_tile, cut_words,
                    flowmon::kTileWords + flowmon::kStatusWords);
        check(cut_words > 0 && cut_words < size_t(flowmon::kTileWords + flowmon::kStatusWords) && rewritten.clean() &&
                  found.size() == 1 && found.front() == std::make_pair(0, cut_tile),
              "soft_reset: the tile whose write a clk_sdram soft reset cuts is written again whole at slot 0 and "
              "equals the model");

        SoftResetPort port{3, "clk_sdram",
                           [](Vflow_monitor_top_flow_monitor_top &r) {
                               return r.memory__DOT__writer__DOT__cross_rst != 0;
                           },
                           false, ReleaseWatch::Landing::strobe,
                           [](Vflow_monitor_top_flow_monitor_top &r) {
                               return r.capture_bus_stb && r.capture_bus_addr == 0x00200;
                           },
                           kSamplePeriodPs * 1e-3, -47, 31, 0, true};
        auto result = sweep_port(
            run, port, [&](int) { return flowmon::encode_read(0x00200, 1); },
            [&](int, const flowmon::Response &response, int64_t cycle) {
                const bool link = response.data.size() == 1 && (response.data[0] & 4);
                return response.header.status == flowmon::status_done && response.data.size() == 1 &&
                       link == (cycle >= 1);
            });
        check(result.right == result.points && result.first_cycle && result.last_cycle,
              "soft_reset: the capture state read in the first cycle after a clk_sdram reset shows the link up, "
              "and in its last reset cycle down");
        bench.run_for_us(200.0);
        check(bench.sdram().violations().empty(), "soft_reset: the SDRAM model saw no violation across the clk_sdram resets");
        for (size_t i = 0; i < bench.sdram().violations().size() && i < 5; ++i)
            std::printf("    %s\n", bench.sdram().violations()[i].c_str());
    }

    // clk_usb: VERSION read across the end
    {
        SoftResetPort port{4, "clk_usb", [](Vflow_monitor_top_flow_monitor_top &r) { return r.rst_usb != 0; },
                           true, ReleaseWatch::Landing::usb_read, nullptr, 10.0, -250, 50, 10, false};
        std::printf("soft_reset: clk_usb reset through RESET bit 4 in pulse %u\n", run.pulse());
        uint64_t stray = bench.stray_words();
        auto result = sweep_port(
            run, port, [&](int) { stray = bench.stray_words(); return flowmon::encode_read(0x00001, 1); },
            [&](int, const flowmon::Response &response, int64_t) {
                bench.run_for_us(2.0);
                return !bench.reader().ready() && bench.stray_words() == stray &&
                       response.header.status == flowmon::status_done && response.data.size() == 1 &&
                       response.data[0] == 0x00010000u;
            });
        check(result.right == result.points && result.in_reset > 0,
              "soft_reset: a read sent during or just after a clk_usb soft reset is answered once and returns VERSION");
    }

    // clk_sample last, since the reference cannot follow it: SCRATCH read or
    // written across the end, refused with status 3 or carried out
    {
        run.freeze_reference();
        constexpr uint32_t kScratch = 0x00005;
        SoftResetPort port{0, "clk_sample",
                           [](Vflow_monitor_top_flow_monitor_top &r) {
                               return r.host__DOT__crossing__DOT__rst_cross_usb != 0;
                           },
                           true, ReleaseWatch::Landing::decision, nullptr, 10.0, -30, 20, 0, true};
        std::printf("soft_reset: clk_sample reset through RESET bit 0 in pulse %u\n", run.pulse());
        auto mark = [](int point) { return 0x5D000000u | uint32_t(point); };
        auto result = sweep_port(
            run, port,
            [&](int point) {
                flowmon::Response ignored;
                transact(bench, flowmon::encode_write(kScratch, {mark(point) ^ 0xFFu}), ignored, 50.0);
                return point % 2 ? flowmon::encode_write(kScratch, {mark(point)}) : flowmon::encode_read(kScratch, 1);
            },
            [&](int point, const flowmon::Response &response, int64_t) {
                const bool write = point % 2;
                bench.run_for_us(2.0);
                uint32_t value = 0, status = 0;
                const bool read_back = read_register(bench, kScratch, value, status) && status == 0;
                if (run.watch().refused())
                    return read_back && response.header.status == flowmon::status_timeout && value == 0 &&
                           (write || (response.data.size() == 1 && response.data[0] == 0));
                return read_back && response.header.status == flowmon::status_done &&
                       (write ? value == mark(point) : response.data.size() == 1 && response.data[0] == 0);
            });
        check(result.right == result.points && result.first_cycle && result.last_cycle,
              "soft_reset: SCRATCH accesses around the end of a clk_sample soft reset are refused with status 3 in "
              "its last cycle and carried out from the first cycle after");
        bench.run_for_us(200.0);
        check(run.first_pulse_after_reset() == 0, "soft_reset: pulses restart at 0 after a clk_sample soft reset");
    }
    check(bench.stray_words() == 0, "soft_reset: every word from the FPGA belongs to a response");
    std::printf("  %.2f ms simulated in %.0f s\n", bench.now() * 1e-9, run.wall_seconds());
}
void test_capture(const Options &options, const std::string &scenario, bool full);
void test_field_update(const Options &options, bool full);
void test_register_map(const Options &options, bool full);

int run_datapath(int argc, char **argv) {
    Options options;
    DataPathOptions setup;
    std::string test = "compare";
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--test" && i + 1 < argc)
            test = argv[++i];
        else if (argument == "--full") {
            setup.full = true;
            setup.settling = 135;
        }
        else if (argument == "--scenario" && i + 1 < argc)
            setup.scenario = argv[++i];
        else if (argument == "--known" && i + 1 < argc)
            load_known_failures(argv[++i]);
        else {
            std::fprintf(stderr, "datapath_tb: unknown option %s\n", argument.c_str());
            return 2;
        }
    }
    std::printf("datapath_tb: test %s, %s run, scenario %s, settling count %u\n", test.c_str(),
                setup.full ? "full" : "short", setup.scenario.c_str(), setup.settling);
    if (test == "compare")
        test_compare(options, setup);
    else if (test == "frame_loss")
        test_frame_loss(options, setup);
    else if (test == "pri_change")
        test_pri_change(options, setup);
    else if (test == "low_rate")
        test_low_rate(options, setup);
    else if (test == "lane_step")
        test_lane_step(options, setup);
    else if (test == "reset")
        test_reset(options, setup);
    else if (test == "soft_reset")
        test_soft_reset(options, setup);
    else if (test == "transmit")
        test_transmit(options, setup.full);
    else if (test == "audio")
        test_audio(options, setup.full, setup.scenario);
    else if (test == "freq_switch")
        test_freq_switch(options, setup.full, setup.scenario);
    else if (test == "capture")
        test_capture(options, setup.scenario, setup.full);
    else if (test == "field_update")
        test_field_update(options, setup.full);
    else if (test == "serial_control")
        test_serial_control(options, setup.full);
    else if (test == "restart")
        test_restart(options, setup.full);
    else if (test == "image_slot")
        test_image_slot(options, setup.full);
    else if (test == "register_map")
        test_register_map(options, setup.full);
    else if (test == "lane_check")
        test_lane_check(options, setup.full);
    else if (test == "check_clear")
        test_check_clear(options, setup.full);
    else if (test == "fill_restart") {
        DataPathRun run(options, setup, "fill_restart");
        test_fill_restart(run, setup);
    }
    else if (test == "lane_window") {
        DataPathRun run(options, setup, "lane_window");
        test_lane_window(run, setup);
    } else if (test == "lane_mode2") {
        DataPathRun run(options, setup, "lane_mode2");
        test_lane_mode2(run, setup);
    } else if (test == "shadow_cutoff") {
        DataPathRun run(options, setup, "shadow_cutoff");
        test_shadow_cutoff(run, setup);
    }
    else {
        std::fprintf(stderr, "datapath_tb: unknown test %s\n", test.c_str());
        return 2;
    }
    return finish(("datapath_tb " + test).c_str(), test + ":");
}

}  // namespace flowtb
