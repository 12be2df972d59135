// Spectra store co-simulation against the model

#include <cmath>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vspectra_store.h"
#include "Vspectra_store___024root.h"
#include "spectra.h"
#include "verilated.h"

using namespace flowmon;

namespace {

// A bin is committed to the bank once eleven clock edges have passed after the
// one that took it from fft_*, so a reset on an earlier edge drops it.
constexpr uint64_t kCommitEdges = 11;
// read-modify-write of one bin, from the bank read to its write-back slot
constexpr uint64_t kWriteBackCycles = 10;
constexpr uint64_t kReadFlightCycles = 5;

struct LaggedBin {
    uint64_t edge;
    unsigned slot, bin;
    uint32_t interval;
    int32_t re, im;
};

struct BankAccess {
    uint64_t cycle;
    uint32_t address;
    bool modify;
};

class Bench {
public:
    Bench() : dut_(new Vspectra_store), random_(7) {
        model_.reset();
        settle_.fill(64);
        drive_settle();
    }

    std::mt19937 &random() { return random_; }
    SpectraStore &model() { return model_; }
    uint64_t edge() const { return edge_; }

    // run one clock edge with whatever the inputs hold
    void tick() {
        dut_->clk = 0;
        dut_->eval();
        check_bank_hazards();
        dut_->clk = 1;
        dut_->eval();
        ++edge_;
        if (dut_->rst) {
            commit_bins(edge_);
            lag_.clear();
            model_.reset();
            pending_bank_.clear();
        } else {
            commit_bins(edge_);
        }
        check_results();
        if (dut_->reg_ack && posted_) {
            posted_ = false;
            posted_data_ = dut_->reg_rdata;
            posted_wait_ = edge_ - posted_start_;
        }
        clear_strobes();
    }

    // strobe a read now and take its answer whenever the store is ready
    void post_read(uint32_t address) {
        dut_->reg_stb = 1;
        dut_->reg_we = 0;
        dut_->reg_addr = address;
        posted_ = true;
        posted_start_ = edge_;
        tick();
    }

    bool posted() const { return posted_; }
    uint32_t posted_data() const { return posted_data_; }
    uint64_t posted_wait() const { return posted_wait_; }

    void idle(int cycles) {
        for (int c = 0; c < cycles; ++c)
            tick();
    }

    void reset(int cycles) {
        std::printf("spectra: reset for %d cycles at edge %llu\n", cycles,
                    (unsigned long long)edge_);
        dut_->rst = 1;
        dut_->fft_valid = 0;
        for (int c = 0; c < cycles; ++c)
            tick();
        dut_->rst = 0;
        settle_.fill(64);
        drive_settle();
        ++resets_;
    }

    // drive one fft_* word
    void bin(unsigned slot, uint32_t interval, unsigned k, int32_t re, int32_t im) {
        dut_->fft_valid = 1;
        dut_->fft_slot = slot;
        dut_->fft_interval = interval;
        dut_->fft_bin = k;
        dut_->fft_re = uint32_t(re) & 0x3ffff;
        dut_->fft_im = uint32_t(im) & 0x3ffff;
        lag_.push_back({edge_ + 1, slot, k, interval, re, im});
        tick();
        dut_->fft_valid = 0;
    }

    void window(unsigned slot, uint32_t interval, const FftSpectrum &s) {
        for (unsigned k = 0; k < 128; ++k)
            bin(slot, interval, k, s.re[k], s.im[k]);
    }

    // send the status record of gate 0 of a probe
    void status(int probe, uint32_t pulse, uint16_t word) {
        dut_->notch_valid = 1;
        dut_->notch_slot = probe * 64;
        dut_->notch_status = word;
        dut_->notch_pulse = pulse;
        model_.validity().status(probe, pulse, word, settle_[probe]);
        idle(8);
    }

    // send a status record and an overrun report in one cycle, the report going first
    void status_with_overrun(int probe, uint32_t pulse, uint16_t word, int other,
                             uint32_t other_pulse) {
        dut_->notch_valid = 1;
        dut_->notch_slot = probe * 64;
        dut_->notch_status = word;
        dut_->notch_pulse = pulse;
        dut_->overrun_valid = 1;
        dut_->overrun_probe = other;
        dut_->overrun_pulse = other_pulse;
        model_.validity().overrun(other, other_pulse);
        model_.validity().status(probe, pulse, word, settle_[probe]);
        idle(12);
    }

    void overrun(int probe, uint32_t pulse) {
        dut_->overrun_valid = 1;
        dut_->overrun_probe = probe;
        dut_->overrun_pulse = pulse;
        model_.validity().overrun(probe, pulse);
        idle(8);
    }

    void track(int probe, uint32_t proximal, uint32_t distal) {
        dut_->track_valid = 1;
        dut_->track_probe = probe;
        dut_->track_proximal = proximal;
        dut_->track_distal = distal;
        model_.track(probe, proximal, distal);
        tick();
    }

    void set_settle(int probe, unsigned value) {
        settle_[probe] = value;
        drive_settle();
    }

    void interval_start() {
        dut_->interval_start = 1;
        model_.interval_start();
        tick();
    }

    // make one register access, answered within the bus timeout
    uint32_t access(bool write, uint32_t address, uint32_t data = 0, uint64_t *wait = nullptr) {
        dut_->reg_stb = 1;
        dut_->reg_we = write;
        dut_->reg_addr = address;
        dut_->reg_wdata = data;
        uint64_t start = edge_;
        tick();
        while (!dut_->reg_ack) {
            if (edge_ - start > 262144) {
                fail("register access never answered");
                return 0;
            }
            tick();
        }
        if (wait)
            *wait = edge_ - start;
        if (write)
            model_.write_register(address, data);
        return dut_->reg_rdata;
    }

    void read_and_compare(uint32_t address) {
        uint64_t wait = 0;
        uint32_t got = access(false, address, 0, &wait);
        uint32_t expected = model_.read_register(address);
        uint64_t expected_wait = address >= kSpectraBankBase ? 9 : 1;
        ++reads_;
        if (wait != expected_wait) {
            if (errors_ < 20)
                std::printf("edge %llu: read 0x%05x answered after %llu cycles\n",
                            (unsigned long long)edge_, address, (unsigned long long)wait);
            ++errors_;
        }
        if (got != expected) {
            if (errors_ < 20)
                std::printf("edge %llu: read 0x%05x gave 0x%08x, expected 0x%08x\n",
                            (unsigned long long)edge_, address, got, expected);
            ++errors_;
        }
    }

    void fail(const char *what) {
        if (errors_ < 20)
            std::printf("edge %llu: %s\n", (unsigned long long)edge_, what);
        ++errors_;
    }

    int finish() {
        idle(100);
        if (model_.result_pending())
            fail("model results that the RTL never gave");
        std::printf("spectra: %llu cycles, %llu results, %llu bins, %llu host reads, "
                    "%d resets, %d hazards, %d mismatches\n",
                    (unsigned long long)edge_, (unsigned long long)results_,
                    (unsigned long long)bins_, (unsigned long long)reads_, resets_, hazards_,
                    errors_);
        if (results_ == 0 || reads_ == 0)
            ++errors_;
        bool failed = errors_ || hazards_;
        std::printf("spectra: %s\n", failed ? "FAILED" : "passed");
        return failed ? 1 : 0;
    }

    uint64_t results() const { return results_; }
    int valid_results = 0, restarts = 0;

private:
    void drive_settle() {
        uint64_t packed = 0;
        for (int p = 0; p < 8; ++p)
            packed |= uint64_t(settle_[p] & 255) << (8 * p);
        dut_->settle_count = packed;
    }

    void clear_strobes() {
        dut_->notch_valid = 0;
        dut_->overrun_valid = 0;
        dut_->track_valid = 0;
        dut_->interval_start = 0;
        dut_->reg_stb = 0;
    }

    void commit_bins(uint64_t edge) {
        while (!lag_.empty() && lag_.front().edge + kCommitEdges <= edge) {
            const LaggedBin &b = lag_.front();
            model_.bin(b.slot, b.interval, b.bin, b.re, b.im);
            ++bins_;
            lag_.pop_front();
        }
    }

    void check_results() {
        if (!dut_->est_valid)
            return;
        if (!model_.result_pending()) {
            fail("RTL result with none expected");
            return;
        }
        EstimatorResult e = model_.take_result();
        ++results_;
        if (e.flags & kEstValid)
            ++valid_results;
        if (e.flags & kEstRestart)
            ++restarts;
        if (dut_->est_slot != e.slot || dut_->est_interval != e.interval ||
            dut_->est_power != e.power || uint16_t(dut_->est_freq) != uint16_t(e.frequency) ||
            dut_->est_flags != e.flags) {
            if (errors_ < 20)
                std::printf("edge %llu: result slot %u interval %u power %u freq %d flags 0x%02x, "
                            "expected slot %u interval %u power %u freq %d flags 0x%02x\n",
                            (unsigned long long)edge_, dut_->est_slot, dut_->est_interval,
                            dut_->est_power, int16_t(dut_->est_freq), dut_->est_flags, e.slot,
                            e.interval, e.power, e.frequency, e.flags);
            ++errors_;
        }
    }

    // No bank address may be written while a read of it is in flight, and no
    // address may be read again before its own write-back slot has passed.
    void check_bank_hazards() {
        auto *root = dut_->rootp;
        uint64_t now = edge_;
        while (!reads_in_flight_.empty() &&
               reads_in_flight_.front().cycle + kWriteBackCycles < now)
            reads_in_flight_.pop_front();

        bool write = root->spectra_store__DOT__bank__DOT__write_enable;
        uint32_t write_address = root->spectra_store__DOT__bank__DOT__write_address;
        if (write) {
            for (const BankAccess &r : reads_in_flight_)
                if (r.address == write_address && now - r.cycle <= kReadFlightCycles) {
                    report_hazard("write while a read of the address is in flight", r.address);
                    break;
                }
        }

        bool accept = root->spectra_store__DOT__accept_0;
        bool host = root->spectra_store__DOT__host_waiting && !root->spectra_store__DOT__busy &&
                    !accept;
        if (accept || host) {
            uint32_t address = root->spectra_store__DOT__bank__DOT__read_address;
            for (const BankAccess &r : reads_in_flight_)
                if (r.modify && r.address == address && now - r.cycle <= kWriteBackCycles) {
                    report_hazard("read before the write-back of an earlier read", address);
                    break;
                }
            reads_in_flight_.push_back({now, address, accept});
        }
    }

    void report_hazard(const char *what, uint32_t address) {
        if (hazards_ < 10)
            std::printf("edge %llu: bank hazard at 0x%04x: %s\n", (unsigned long long)edge_,
                        address, what);
        ++hazards_;
    }

    std::unique_ptr<Vspectra_store> dut_;
    std::mt19937 random_;
    SpectraStore model_;
    std::array<unsigned, 8> settle_{};
    std::deque<LaggedBin> lag_;
    std::deque<BankAccess> reads_in_flight_;
    std::deque<uint32_t> pending_bank_;
    bool posted_ = false;
    uint32_t posted_data_ = 0;
    uint64_t posted_start_ = 0, posted_wait_ = 0;
    uint64_t edge_ = 0, results_ = 0, bins_ = 0, reads_ = 0;
    int resets_ = 0, errors_ = 0, hazards_ = 0;
};

// make a spectrum of tones and noise, or raw 18-bit words
FftSpectrum make_spectrum(std::mt19937 &random, int kind) {
    if (kind == 0) {
        FftSpectrum s;
        for (int k = 0; k < 128; ++k) {
            s.re[k] = int32_t(random() << 14) >> 14;
            s.im[k] = int32_t(random() << 14) >> 14;
        }
        return s;
    }
    FftWindow w;
    double bin = random() % 128 + (random() % 100) / 100.0;
    double amplitude = kind == 1 ? 32767.0 : 30.0 + random() % 3000;
    double noise = kind == 2 ? 200.0 : 4.0;
    std::normal_distribution<double> gauss(0.0, noise);
    for (int n = 0; n < 128; ++n) {
        double a = 2.0 * M_PI * bin * n / 128.0;
        double i = amplitude * std::cos(a) + gauss(random);
        double q = amplitude * std::sin(a) + gauss(random);
        w.i[n] = int16_t(std::lround(std::max(-32768.0, std::min(32767.0, i))));
        w.q[n] = int16_t(std::lround(std::max(-32768.0, std::min(32767.0, q))));
    }
    return fft128(w);
}

struct Plan {
    uint32_t next_pulse = 0;
    std::array<uint8_t, 8> generation{};
};

// send the statuses of every probe up to and including the first pulse of interval m + 1
void run_statuses(Bench &bench, Plan &plan, uint32_t m, int bad_probe, int change_probe) {
    auto &random = bench.random();
    for (; plan.next_pulse <= 32 * (m + 1); ++plan.next_pulse) {
        uint32_t n = plan.next_pulse;
        for (int p = 0; p < 8; ++p) {
            uint16_t word = 0x0001;
            bool change = p == change_probe && n == 32 * (m + 1);
            if (change)
                plan.generation[p] = (plan.generation[p] + 1) & 15;
            if (p == bad_probe && random() % 16 == 0)
                word = 0x0002;
            if (change)
                word = 0x0020;
            word |= uint16_t(plan.generation[p]) << 12;
            if (p == 3 && n % 32 == 31 && m % 2 == 0)
                bench.status_with_overrun(p, n, word, 3, n - 20);
            else
                bench.status(p, n, word);
        }
        if (random() % 40 == 0)
            bench.overrun(random() % 8, n - random() % 40);
    }
}

void random_settings(Bench &bench) {
    auto &random = bench.random();
    for (int p = 0; p < 8; ++p) {
        uint32_t base = 0x01000 + 0x100 * p;
        if (random() % 2)
            bench.access(true, base + kSpectraPowerShift, 4 + random() % 14);
        if (random() % 2)
            bench.access(true, base + kSpectraAverageShift, random() % 8);
        if (random() % 3 == 0)
            bench.access(true, base + kSpectraNoiseThreshold, random() % 4 ? random() % 200 : random());
        if (random() % 2)
            bench.access(true, base + kSpectraWallWidth, random() % 16);
        if (random() % 2)
            bench.track(p, random() & 0xffffff, random() & 0xffffff);
    }
}

void host_reads(Bench &bench, int count) {
    auto &random = bench.random();
    bench.read_and_compare(kEstimatorBase);
    bench.read_and_compare(kEstimatorBase + 1);
    for (int r = 0; r < count; ++r) {
        switch (random() % 5) {
        case 0: bench.read_and_compare(kEstimatorPowerBase + random() % 512); break;
        case 1: bench.read_and_compare(kEstimatorFrequencyBase + random() % 512); break;
        case 2: bench.read_and_compare(0x20000 + random() % 4096); break;
        case 3: bench.read_and_compare(0x01000 + 0x100 * (random() % 8) + 0x40 + random() % 16); break;
        default: bench.read_and_compare(kSpectraBankBase + random() % 65536);
        }
    }
}

// make a full-scale tone in the bin of the slot's number, or the extreme words
FftSpectrum directed_spectrum(unsigned slot, uint32_t interval) {
    FftSpectrum s;
    if (interval % 2) {
        const int32_t extremes[4] = {-131072, 131071, -1, 0};
        for (int k = 0; k < 128; ++k) {
            s.re[k] = extremes[(k + slot) % 4];
            s.im[k] = extremes[(k / 4 + slot) % 4];
        }
        return s;
    }
    FftWindow w;
    for (int n = 0; n < 128; ++n) {
        double a = 2.0 * M_PI * (slot % 128) * n / 128.0;
        w.i[n] = int16_t(std::lround(32767.0 * std::cos(a)));
        w.q[n] = int16_t(std::lround(32767.0 * std::sin(a)));
    }
    return fft128(w);
}

// run one pass of windows, cut short at cut_at or reset at reset_slot
void run_pass(Bench &bench, uint32_t interval, int gap_limit, unsigned cut_at = 512,
              int reset_slot = -1, bool read_inside = false, bool directed = false) {
    auto &random = bench.random();
    uint32_t posted_address = 0;
    for (unsigned slot = 0; slot < cut_at; ++slot) {
        FftSpectrum s = directed ? directed_spectrum(slot, interval)
                                 : make_spectrum(random, random() % 4);
        if (int(slot) == reset_slot) {
            unsigned stop = random() % 128;
            for (unsigned k = 0; k < stop; ++k)
                bench.bin(slot, interval, k, s.re[k], s.im[k]);
            bench.reset(1 + random() % 3);
            // access the unit in the first cycle after the reset
            bench.read_and_compare(0x01000 + 0x40);
            continue;
        }
        bench.window(slot, interval, s);
        if (read_inside && slot == 100) {
            posted_address = kSpectraBankBase + 0x4000 + random() % 0x4000;
            bench.post_read(posted_address);
        }
        if (gap_limit > 0)
            bench.idle(random() % gap_limit);
    }

    // check that the read waited for the pass and saw the bank it left
    if (read_inside) {
        for (int c = 0; c < 200 && bench.posted(); ++c)
            bench.tick();
        std::printf("spectra: read during the pass answered after %llu cycles\n",
                    (unsigned long long)bench.posted_wait());
        if (bench.posted())
            bench.fail("read during a pass was never answered");
        else if (bench.posted_data() != bench.model().read_register(posted_address))
            bench.fail("read during a pass did not return the bank of the completed pass");
        else if (bench.posted_wait() < 400 * 128)
            bench.fail("read during a pass was answered before the pass closed");
    }
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Plan plan;
    bench.reset(3);
    bench.interval_start();

    const int kIntervals = 16;
    for (uint32_t m = 3; m < 3 + kIntervals; ++m) {
        int bad_probe = m % 5 == 0 ? int(m % 8) : -1;
        int change_probe = m == 6 || m == 12 ? 2 : -1;
        if (m == 8)
            for (int p = 0; p < 8; ++p)
                bench.set_settle(p, std::array<unsigned, 8>{0, 31, 32, 64, 96, 127, 200, 255}[p]);
        run_statuses(bench, plan, m, bad_probe, change_probe);
        if (m % 3 == 0) {
            // report a late overrun into a closed interval
            bench.overrun(m % 8, 32 * m - 70);
        }
        random_settings(bench);
        bench.interval_start();
        bench.idle(5);

        std::printf("spectra: pass of interval %u\n", m);
        if (m == 9) {
            run_pass(bench, m, 0, 300);                 // cut short
            run_pass(bench, m, 3);
        } else if (m == 10) {
            run_pass(bench, m, 4, 512, 200);            // reset in mid-pass
        } else if (m == 14) {
            run_pass(bench, m, 0, 512, -1, true);       // host read inside
        } else if (m == 4 || m == 5 || m == 16) {
            run_pass(bench, m, 2, 512, -1, false, true);  // tones in every bin, extremes
        } else if (m == 15) {
            run_pass(bench, m, 0);                      // back to back with the next
            run_pass(bench, m, 0);
        } else {
            run_pass(bench, m, m % 2 ? 0 : 6);
        }
        bench.idle(60);
        if (m == 7) {
            // send a stray window outside a pass, which changes nothing
            bench.window(5, m, make_spectrum(bench.random(), 1));
            bench.idle(60);
        }
        host_reads(bench, 40);
    }

    std::printf("spectra: %d valid results, %d restarts\n", bench.valid_results, bench.restarts);
    if (bench.valid_results == 0 || bench.restarts == 0)
        bench.fail("no valid results or no restarts were exercised");
    return bench.finish();
}
