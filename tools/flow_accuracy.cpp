// Flow accuracy runs

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "scenario.h"
#include "system_model.h"

using flowmon::scenario::EchoGenerator;
using flowmon::scenario::Scenario;

namespace {

struct Options {
    uint64_t pulses = 0;  // 0 runs the whole case
    std::string record;   // run record whose results section is replaced
    std::string dump;     // folder for per-interval traces
    unsigned threads = 8;
    int cycles = 0;       // 0 keeps the case's own count
    int burst = 0;        // 0 keeps the case's own burst length
    bool point_gates = false;
    double floor = 0.0;   // power floor as a fraction of the median lumen power
    int weight_shift = -1;
    int average_shift = -1;
    int wall_width = -1;
    std::string plant;    // fault planted in a switching case
    std::vector<std::string> cases;
};

// One hold of the flow result across one or more switches that follow each other
struct Hold {
    uint32_t start = 0;
    int length = 0;
    bool select = false;  // select after the last switch in it
};

struct Row {
    std::string scenario;
    int probe = 0;
    double angle = 0, diameter_set = 0, diameter = 0, flow_set = 0, flow = 0, error = 0;
    double diameter_error = 0;
    int intervals = 0, held = 0, cycles = 0;
    bool pass = false;

    // frequency switches
    bool switching = false;
    double f0 = 0, f1 = 0;
    std::vector<uint32_t> switches;  // intervals
    std::vector<Hold> specified, seen;
    int other_held = 0, load_errors = 0;
    bool holds_pass = true;
};

struct Residual {
    double power[2][2][7] = {};  // built / single tracker, wall, gate offset -3..3
    double blood = 0;
    uint64_t count[2][7] = {};
    uint64_t blood_count = 0;
};

std::string run_command(const char *command) {
    std::string text;
    if (FILE *pipe = popen(command, "r")) {
        char buffer[256];
        while (std::fgets(buffer, sizeof buffer, pipe))
            text += buffer;
        pclose(pipe);
    }
    while (!text.empty() && (text.back() == '\n' || text.back() == '\r'))
        text.pop_back();
    return text;
}

// Notch output level of the lumen that the gain aims at, and the spectra
// power shift that keeps such a signal inside the 18-bit bank
constexpr double kLumenLevel = 2000.0;
constexpr uint32_t kPowerShift = 6;
constexpr double kThresholdFactor = 3.0;
constexpr uint32_t kEchoShift = 4;

// Wall exclusion steps in wall-to-lumen echo ratio. They lie 4 to 6 dB below
// the steps found with the uniform wall, because the interface echo sits at the
// lumen edge and reaches more lumen gates at the same peak ratio.
constexpr double kClutterLow = 48.0;
constexpr double kClutterHigh = 55.0;
constexpr double kClutterSevere = 60.0;

constexpr uint32_t kGainPulse = 32 * 12;
constexpr uint32_t kThresholdPulse = 32 * 48;
constexpr uint32_t kFreqSelect = 0x02;

// Processing settings chosen per probe from what the operator knows: the
// angle, the transmit frequency and roughly the vessel size.
std::vector<flowmon::RegisterWrite> setup_writes(const Scenario &s) {
    std::vector<flowmon::RegisterWrite> writes;
    auto write = [&](uint32_t address, uint32_t data) { writes.push_back({0, address, data}); };
    write(flowmon::kPriAddress, uint32_t(s.pri_cycles));
    uint8_t mask = 0;
    for (int p = 0; p < flowmon::kProbes; ++p) {
        const auto &q = s.probe[p];
        if (!q.enabled)
            continue;
        mask |= uint8_t(1u << p);
        const uint32_t base = flowmon::probe_register(p, 0);

        // set the receiver
        flowmon::FrontEndSettings fe;
        fe.frequency = {q.frequency_word, q.frequency_word_1 ? q.frequency_word_1 : q.frequency_word};
        fe.select = false;
        for (int k = 0; k < 4; ++k) {
            fe.length[k] = q.cic_length[k];
            fe.decimation[k] = q.cic_decimation[k];
        }
        fe.gate_delay = q.gate_delay;
        int shift = 0;
        while ((1 << shift) < q.cic_length[3])
            ++shift;
        fe.gate_shift = shift;
        const auto words = fe.to_registers();
        for (uint32_t k = 0; k < words.size(); ++k)
            write(base + k, words[k]);

        // set the profile fit
        const double sin_theta = std::sin(q.angle_deg * M_PI / 180.0);
        const double gate_mm = s.total_decimation(p) * flowmon::scenario::kSoundSpeed /
                               (2.0 * flowmon::scenario::kSampleRate) * 1e3;
        const int lumen_gates = int(q.diameter_mm / sin_theta / gate_mm);
        write(base + flowmon::kProfileAngle, uint32_t(std::lround(q.angle_deg * 16.0)));
        write(base + 0x53, uint32_t(std::max(2, lumen_gates / 2)));

        // search for the walls only around the vessel, which the receiver centres on gate 32
        const int reach = lumen_gates / 2 + lumen_gates / 8 + 3;
        const uint32_t first = uint32_t(std::max(0, 32 - reach));
        const uint32_t last = uint32_t(std::min(63, 32 + reach));
        write(base + 0x52, first | last << 8);
        write(base + 0x54, 31);
        write(base + flowmon::kSpectraPowerShift, kPowerShift);
        write(base + flowmon::kNotchEchoShift, kEchoShift);
    }
    write(flowmon::kApplyAddress, mask);
    return writes;
}

// A switch at boundary c is written before the fire of pulse c - 1, a whole
// pulse ahead of the cutoff (cycle P - 3 of pulse c - 1 at the decoder),
// FREQ_SELECT first and then APPLY. The late-apply fault writes it in pulse c
// instead, after the cutoff, so it loads at c + 32.
std::map<uint64_t, std::vector<flowmon::RegisterWrite>> switch_writes(const Scenario &s,
                                                                       const std::string &plant) {
    std::map<uint64_t, std::vector<flowmon::RegisterWrite>> writes;
    for (int p = 0; p < flowmon::kProbes; ++p) {
        const auto &q = s.probe[p];
        if (!q.enabled)
            continue;
        for (size_t k = 0; k < q.switch_pulses.size(); ++k) {
            const uint32_t boundary = q.switch_pulses[k];
            const uint32_t pulse = plant == "late-apply" ? boundary + 1 : boundary - 1;
            const uint32_t select = (k % 2 == 0) ? 1 : 0;
            writes[pulse].push_back({pulse, flowmon::probe_register(p, kFreqSelect), select});
            writes[pulse].push_back({pulse, flowmon::kApplyAddress, 1u << p});
        }
    }
    return writes;
}

// Holds that the specification gives for a probe's switches: results j to
// j + 3 + floor(S / 32), with a later switch at or before j + 4 + floor(S / 32)
// extending the same hold.
std::vector<Hold> specified_holds(const std::vector<uint32_t> &intervals, uint32_t settling) {
    const int extra = 3 + int(settling / 32);
    std::vector<Hold> holds;
    bool select = false;
    for (uint32_t j : intervals) {
        select = !select;
        if (!holds.empty() && j <= holds.back().start + uint32_t(holds.back().length)) {
            holds.back().length = int(j - holds.back().start) + extra + 1;
            holds.back().select = select;
        } else {
            holds.push_back({j, extra + 1, select});
        }
    }
    return holds;
}

std::string describe(const std::vector<Hold> &holds) {
    if (holds.empty())
        return "none";
    std::string text;
    for (const Hold &h : holds)
        text += (text.empty() ? "" : ", ") + std::to_string(h.length) + " at " + std::to_string(h.start);
    return text;
}

class Collector : public flowmon::SystemObserver {
public:
    Collector(const Scenario &s, bool residual) : scenario_(s), residual_(residual) {
        if (residual_) {
            single_.reset();
            for (int p = 0; p < flowmon::kProbes; ++p)
                single_.write_register(flowmon::probe_register(p, flowmon::kNotchControl), 0);
        }
    }

    void fit(int probe, const flowmon::ProfileResult &result) override {
        fits_[probe].push_back(result);
    }

    void estimate(const flowmon::EstimatorResult &result) override {
        const int probe = result.slot >> 6, gate = result.slot & 63;
        if ((result.flags & 1) && have_walls_[probe]) {
            const int centre = (walls_[probe][0] + walls_[probe][1]) >> 9;
            if (std::abs(gate - centre) <= 2)
                lumen_power_[probe] += 0.05 * (double(result.power) - lumen_power_[probe]);
        }
        if (gate_trace_)
            std::fprintf(gate_trace_, "%u %u %u %d %u\n", result.interval, result.slot,
                         result.power, result.frequency, result.flags);
    }

    void echo(const flowmon::EchoPowerBlock &block) override {
        if (echo_trace_)
            for (int p = 0; p < flowmon::kProbes; ++p) {
                if (!scenario_.probe[p].enabled)
                    continue;
                std::fprintf(echo_trace_, "%u %d %u", block.interval, p, unsigned(block.count[p]));
                for (int g = 0; g < 64; ++g)
                    std::fprintf(echo_trace_, " %u", block.power[size_t(p * 64 + g)]);
                std::fprintf(echo_trace_, "\n");
            }
        if (block.interval < 2)
            return;
        for (size_t k = 0; k < echo_sum_.size(); ++k)
            echo_sum_[k] += block.power[k];
        for (int p = 0; p < flowmon::kProbes; ++p)
            echo_count_[p] += block.count[p];
    }

    // sample the wall frequencies once per interval
    void tracker(const flowmon::TrackerReport &report) override {
        if (tracker_trace_ && (report.pulse & 31) == 31)
            std::fprintf(tracker_trace_, "%u %d %d %d\n", report.pulse >> 5, report.probe,
                         int32_t(report.proximal << 8) >> 16, int32_t(report.distal << 8) >> 16);
    }

    void walls(int probe, uint32_t, const flowmon::WallEntry &entry) override {
        if (!entry.found)
            return;
        walls_[probe][0] = entry.proximal;
        walls_[probe][1] = entry.distal;
        have_walls_[probe] = true;

        // keep the single tracker on the proximal wall
        if (residual_) {
            single_.write_register(flowmon::probe_register(probe, flowmon::kNotchWallProximal),
                                   entry.proximal);
            single_.write_register(flowmon::probe_register(probe, flowmon::kNotchWallDistal),
                                   entry.proximal);
        }
    }

    void gate_records(uint32_t pulse, const std::vector<flowmon::GateRecord> &records) override {
        if (!residual_)
            return;
        single_out_ = single_.process_pulse(records);
        single_pulse_ = pulse;
    }

    void notched_records(uint32_t pulse, const std::vector<flowmon::NotchedRecord> &records) override {
        if (!residual_ || pulse < residual_from_ || single_pulse_ != pulse)
            return;
        if (records.size() != single_out_.size())
            return;
        for (size_t k = 0; k < records.size(); ++k) {
            const auto &built = records[k];
            const auto &single = single_out_[k];
            const int probe = built.slot >> 6, gate = built.slot & 63;
            if (!(built.status & 1) || !have_walls_[probe])
                continue;
            Residual &r = residual_data_[probe];
            const double pb = double(built.i) * built.i + double(built.q) * built.q;
            const double ps = double(single.i) * single.i + double(single.q) * single.q;
            const int centre = (walls_[probe][0] + walls_[probe][1] + 256) >> 9;
            if (std::abs(gate - centre) <= 2) {
                r.blood += pb;
                ++r.blood_count;
            }
            for (int wall = 0; wall < 2; ++wall) {
                const int offset = gate - ((walls_[probe][wall] + 128) >> 8);
                if (offset < -3 || offset > 3)
                    continue;
                r.power[0][wall][offset + 3] += pb;
                r.power[1][wall][offset + 3] += ps;
                ++r.count[wall][offset + 3];
            }
        }
    }

    // mirror the frequency and interval that the main notch sees
    void follow(const flowmon::SystemModel &model) {
        if (!residual_)
            return;
        for (int p = 0; p < flowmon::kProbes; ++p) {
            const auto &fe = model.front_end(p).active();
            single_.set_probe_frequency(p, fe.frequency[fe.select ? 1 : 0]);
        }
        single_.set_pulse_interval(model.active_pri());
    }

    // Host calibration: set the notch gain from the raw lumen echo power,
    // then the noise threshold from the median bin of the lumen spectra.
    std::vector<flowmon::RegisterWrite> calibrate(const flowmon::SystemModel &model, uint32_t pulse) {
        std::vector<flowmon::RegisterWrite> writes;
        for (int p = 0; p < flowmon::kProbes; ++p) {
            if (!scenario_.probe[p].enabled || !have_walls_[p])
                continue;
            // use the middle half of the lumen, clear of the wall sidelobes
            const int centre = (walls_[p][0] + walls_[p][1]) >> 9;
            const int quarter = (walls_[p][1] - walls_[p][0]) >> 10;
            const int first = centre - quarter, last = centre + quarter;
            if (quarter < 1)
                continue;
            if (pulse == kGainPulse) {
                std::vector<double> powers;
                for (int g = first; g <= last; ++g)
                    powers.push_back(echo_sum_[size_t(p * 64 + g)]);
                std::nth_element(powers.begin(), powers.begin() + long(powers.size() / 2), powers.end());
                const double count = std::max<double>(1, echo_count_[p]);
                const double shift = double(1u << model.notch().read_register(
                                                 flowmon::probe_register(p, flowmon::kNotchEchoShift)));
                const double rms = std::sqrt(powers[powers.size() / 2] * shift / count / 2.0);
                const uint32_t gain = uint32_t(std::min(65535.0, std::max(256.0, 256.0 * kLumenLevel / std::max(rms, 1.0))));
                writes.push_back({pulse, flowmon::probe_register(p, flowmon::kNotchGain), gain});
                if (residual_)
                    single_.write_register(flowmon::probe_register(p, flowmon::kNotchGain), gain);
                // measure the clutter over the lumen at the stronger wall peak
                double wall = 0;
                for (int w = 0; w < 2; ++w) {
                    const int g = std::min(63, (walls_[p][w] + 128) >> 8);
                    wall = std::max(wall, echo_sum_[size_t(p * 64 + g)]);
                }
                const double ratio = 10.0 * std::log10(std::max(wall, 1.0) /
                                                       std::max<double>(powers[powers.size() / 2], 1.0));

                // exclude more bins around the wall frequency as the clutter grows
                const uint32_t width = ratio < kClutterLow      ? 0
                                       : ratio < kClutterHigh   ? 1
                                       : ratio < kClutterSevere ? 2
                                                                : 3;
                if (wall_width_ < 0)
                    writes.push_back({pulse, flowmon::probe_register(p, flowmon::kSpectraWallWidth), width});
                std::printf("  probe %d: lumen rms %.1f, notch gain %u/256, wall %.1f dB over lumen, "
                            "wall exclusion %u\n", p, rms, gain, ratio, width);
            } else {
                std::vector<uint32_t> bins;
                for (int g = first; g <= last; ++g)
                    for (unsigned k = 0; k < 128; ++k)
                        bins.push_back(model.spectra().bank(unsigned(p * 64 + g), k));
                std::nth_element(bins.begin(), bins.begin() + long(bins.size() / 2), bins.end());
                const uint32_t threshold = uint32_t(std::lround(kThresholdFactor * bins[bins.size() / 2]));
                writes.push_back({pulse, flowmon::probe_register(p, flowmon::kSpectraNoiseThreshold),
                                  std::min<uint32_t>(threshold, 0x3FFFF)});
                std::printf("  probe %d: median bin %u, noise threshold %u\n", p,
                            bins[bins.size() / 2], threshold);
                if (floor_ > 0.0 && lumen_power_[p] > 0.0) {
                    const uint32_t floor = uint32_t(floor_ * lumen_power_[p]);
                    writes.push_back({pulse, flowmon::probe_register(p, 0x55), floor});
                    std::printf("  probe %d: power floor %u\n", p, floor);
                }
            }
        }
        return writes;
    }

    const Scenario &scenario_;
    double floor_ = 0.0;
    int wall_width_ = -1;
    double lumen_power_[flowmon::kProbes] = {};
    std::array<double, 512> echo_sum_{};
    std::array<double, flowmon::kProbes> echo_count_{};
    std::FILE *gate_trace_ = nullptr;
    std::FILE *echo_trace_ = nullptr;
    std::FILE *tracker_trace_ = nullptr;
    bool residual_;
    uint32_t residual_from_ = 0;
    std::vector<flowmon::ProfileResult> fits_[flowmon::kProbes];
    uint16_t walls_[flowmon::kProbes][2] = {};
    bool have_walls_[flowmon::kProbes] = {};
    flowmon::ClutterNotch single_;
    std::vector<flowmon::NotchedRecord> single_out_;
    uint32_t single_pulse_ = 0xFFFFFFFFu;
    Residual residual_data_[flowmon::kProbes];
};

double db(double ratio) { return ratio > 0 ? 10.0 * std::log10(ratio) : -999.0; }

}  // namespace

int main(int argc, char **argv) {
    Options options;
    for (int k = 1; k < argc; ++k) {
        std::string a = argv[k];
        if (a == "--pulses" && k + 1 < argc)
            options.pulses = std::strtoull(argv[++k], nullptr, 10);
        else if (a == "--record" && k + 1 < argc)
            options.record = argv[++k];
        else if (a == "--dump" && k + 1 < argc)
            options.dump = argv[++k];
        else if (a == "--cycles" && k + 1 < argc)
            options.cycles = std::atoi(argv[++k]);
        else if (a == "--burst" && k + 1 < argc)
            options.burst = std::atoi(argv[++k]);
        else if (a == "--floor" && k + 1 < argc)
            options.floor = std::atof(argv[++k]);
        else if (a == "--point-gates")
            options.point_gates = true;
        else if (a == "--weight-shift" && k + 1 < argc)
            options.weight_shift = std::atoi(argv[++k]);
        else if (a == "--average-shift" && k + 1 < argc)
            options.average_shift = std::atoi(argv[++k]);
        else if (a == "--wall-width" && k + 1 < argc)
            options.wall_width = std::atoi(argv[++k]);
        else if (a == "--threads" && k + 1 < argc)
            options.threads = unsigned(std::atoi(argv[++k]));
        else if (a == "--plant" && k + 1 < argc)
            options.plant = argv[++k];
        else
            options.cases.push_back(a);
    }
    if (options.cases.empty()) {
        std::fprintf(stderr, "usage: flow_accuracy [--pulses N] [--record FILE] [--dump DIR] "
                             "[--cycles N] [--burst N] [--weight-shift N] [--average-shift N] "
                             "[--wall-width N] [--floor F] [--point-gates] [--threads N] "
                             "[--plant late-apply|long-hold] CASE...\n");
        return 2;
    }
    if (!options.plant.empty() && options.plant != "late-apply" && options.plant != "long-hold") {
        std::fprintf(stderr, "flow_accuracy: unknown fault %s\n", options.plant.c_str());
        return 2;
    }
    const bool smoke = options.pulses != 0;

    // name the commit before the run, since others may commit while it goes
    const std::string commit = run_command("git rev-parse HEAD 2>/dev/null");
    std::string dirty = run_command(
        "git status --porcelain -- model scenario tools tests/cases mk 2>/dev/null | cut -c4- | tr '\\n' ' '");
    while (!dirty.empty() && dirty.back() == ' ')
        dirty.pop_back();

    std::vector<Row> rows;
    std::ostringstream residual_text;
    int failures = 0;
    const auto begin = std::chrono::steady_clock::now();

    for (const std::string &path : options.cases) {
        Scenario s;
        try {
            s = flowmon::scenario::read_scenario(path);
        } catch (const std::exception &error) {
            std::fprintf(stderr, "flow_accuracy: %s\n", error.what());
            return 1;
        }
        if (options.cycles > 0)
            s.cardiac_cycles = options.cycles;
        if (options.burst > 0)
            for (int p = 0; p < flowmon::kProbes; ++p)
                if (s.probe[p].enabled) {
                    s.probe[p].burst_cycles = options.burst;
                    flowmon::scenario::fit_receiver(s, p);
                }
        if (options.point_gates)
            for (int p = 0; p < flowmon::kProbes; ++p)
                if (s.probe[p].enabled) {
                    s.probe[p].cic_length[2] = s.probe[p].cic_length[3] = 1;
                    flowmon::scenario::fit_receiver(s, p);
                    s.probe[p].cic_length[2] = s.probe[p].cic_length[3] = 1;
                }
        const bool residual = !smoke && s.name == "distending_walls";
        const uint64_t case_pulses = s.pulses() + 160;
        const uint64_t total = smoke ? options.pulses : case_pulses;
        std::printf("== %s: %llu pulses at %.0f Hz%s\n", s.name.c_str(),
                    static_cast<unsigned long long>(total), s.pulse_rate(),
                    residual ? ", with the notch residual" : "");
        std::fflush(stdout);

        // make one generator and one gate window per probe
        std::vector<std::unique_ptr<EchoGenerator>> generators(flowmon::kProbes);
        std::vector<std::pair<int, int>> span(flowmon::kProbes, {0, 0});
        std::vector<std::vector<int16_t>> buffers(flowmon::kProbes);
        for (int p = 0; p < flowmon::kProbes; ++p) {
            if (!s.probe[p].enabled)
                continue;
            generators[p] = std::make_unique<EchoGenerator>(s, p);
            const int d = s.total_decimation(p);
            const int first = (s.probe[p].gate_delay + 1) * d - flowmon::scenario::filter_span(s.probe[p]) - 8;
            const int last = (s.probe[p].gate_delay + 64) * d;
            span[p] = {std::max(0, first), last - std::max(0, first)};
            buffers[p].resize(size_t(span[p].second));
        }
        flowmon::SampleSource source = [&](int probe, uint32_t pulse, uint32_t pri,
                                           std::vector<flowmon::SampleWord> &words) {
            if (!generators[probe])
                return;
            const int first = span[probe].first;
            const int count = std::min<int>(span[probe].second, int(pri) - first);
            if (count <= 0)
                return;
            generators[probe]->pulse(pulse, first, count, buffers[probe].data());
            for (int k = 0; k < count; ++k)
                words[size_t(first + k)].word = uint16_t(buffers[probe][size_t(k)] & 0x3FFF);
        };

        Collector collector(s, residual);
        collector.floor_ = options.floor;
        collector.wall_width_ = options.wall_width;
        if (!options.dump.empty()) {
            collector.gate_trace_ = std::fopen((options.dump + "/" + s.name + "_gates.txt").c_str(), "w");
            collector.echo_trace_ = std::fopen((options.dump + "/" + s.name + "_echo.txt").c_str(), "w");
            collector.tracker_trace_ =
                std::fopen((options.dump + "/" + s.name + "_trackers.txt").c_str(), "w");
        }
        collector.residual_from_ = uint32_t(s.cycle_seconds() * s.pulse_rate());
        flowmon::SystemConfig config;
        config.threads = options.threads;
        flowmon::SystemModel model(config, &collector);

        // run the pulses
        std::vector<flowmon::RegisterWrite> writes = setup_writes(s);
        for (int p = 0; p < flowmon::kProbes; ++p) {
            if (options.weight_shift >= 0)
                writes.push_back({0, flowmon::probe_register(p, 0x54), uint32_t(options.weight_shift)});
            if (options.average_shift >= 0)
                writes.push_back({0, flowmon::probe_register(p, flowmon::kSpectraAverageShift),
                                  uint32_t(options.average_shift)});
            if (options.wall_width >= 0)
                writes.push_back({0, flowmon::probe_register(p, flowmon::kSpectraWallWidth),
                                  uint32_t(options.wall_width)});
        }
        const auto switches = switch_writes(s, options.plant);
        for (const auto &entry : switches)
            for (const auto &w : entry.second)
                if (w.address == flowmon::kApplyAddress && entry.first < total)
                    std::printf("  pulse %llu: FREQ_SELECT and APPLY of probe %d%s\n",
                                static_cast<unsigned long long>(entry.first), __builtin_ctz(w.data),
                                options.plant == "late-apply" ? ", planted after the cutoff" : "");
        std::array<int, flowmon::kProbes> load_errors{};
        const auto start = std::chrono::steady_clock::now();
        const uint64_t step = std::max<uint64_t>(1, total / 10);
        for (uint64_t n = 0; n < total; ++n) {
            collector.follow(model);
            std::vector<flowmon::RegisterWrite> pulse_writes;
            if (n == 0)
                pulse_writes = writes;
            else if (n == kGainPulse || n == kThresholdPulse)
                pulse_writes = collector.calibrate(model, uint32_t(n));
            const auto due = switches.find(n);
            if (due != switches.end())
                pulse_writes.insert(pulse_writes.end(), due->second.begin(), due->second.end());
            model.run_pulse(source, pulse_writes);

            // check that the front end demodulates at the frequency the echoes were rendered at
            for (int p = 0; p < flowmon::kProbes; ++p) {
                if (!s.probe[p].enabled)
                    continue;
                const bool rendered = flowmon::scenario::select_in_pulse(s.probe[p], n);
                if (model.front_end(p).active().select != rendered && load_errors[size_t(p)]++ == 0)
                    std::printf("  pulse %llu: probe %d demodulates with select %d, echoes at select %d\n",
                                static_cast<unsigned long long>(n), p, int(!rendered), int(rendered));
            }
            if ((n + 1) % step == 0 || n + 1 == total) {
                const double seconds =
                    std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
                std::printf("  pulse %llu of %llu, %.1f s\n", static_cast<unsigned long long>(n + 1),
                            static_cast<unsigned long long>(total), seconds);
                std::fflush(stdout);
            }
        }

        for (std::FILE *file : {collector.gate_trace_, collector.echo_trace_, collector.tracker_trace_})
            if (file)
                std::fclose(file);

        // average over whole cycles after the first
        const double cycle = s.cycle_seconds();
        const double from = smoke ? 0.0 : cycle;
        const double to = smoke ? 1e9 : (s.cardiac_cycles + 1) * cycle;
        for (int p = 0; p < flowmon::kProbes; ++p) {
            if (!s.probe[p].enabled)
                continue;
            const auto &q = s.probe[p];
            Row row;
            row.scenario = s.name;
            row.probe = p;
            row.angle = q.angle_deg;
            row.diameter_set = q.diameter_mm;
            row.flow_set = q.mean_flow_ml_min;
            row.cycles = smoke ? 0 : s.cardiac_cycles;
            std::vector<flowmon::ProfileResult> results = collector.fits_[p];

            // compare the holds with those the specification gives for the switches
            row.switching = !q.switch_pulses.empty();
            if (row.switching) {
                row.f0 = q.f0_mhz;
                row.f1 = q.f1_mhz;
                row.load_errors = load_errors[size_t(p)];
                const uint32_t settling = model.notch().read_register(
                    flowmon::probe_register(p, flowmon::kNotchSettling));
                const uint32_t last = results.empty() ? 0 : results.back().interval;
                for (uint32_t pulse : q.switch_pulses)
                    if (pulse < total)
                        row.switches.push_back(pulse / 32);
                for (const Hold &h : specified_holds(row.switches, settling)) {
                    if (h.start + uint32_t(h.length) <= last)
                        row.specified.push_back(h);
                    else
                        std::printf("  probe %d: hold at %u not over by the last result\n", p, h.start);
                }
                if (options.plant == "long-hold")
                    for (auto &r : results)
                        for (const Hold &h : row.specified)
                            if (r.interval == h.start + uint32_t(h.length))
                                r.flags = (r.flags & ~uint32_t(flowmon::kFlagValid | flowmon::kFlagRestart)) |
                                          flowmon::kFlagHold | flowmon::kFlagSpectraInvalid;

                // runs of held results after the first valid one
                bool started = false;
                for (size_t k = 0; k < results.size(); ++k) {
                    const auto &r = results[k];
                    started = started || (r.flags & flowmon::kFlagValid);
                    if (!started || !(r.flags & flowmon::kFlagHold))
                        continue;
                    if (row.seen.empty() || row.seen.back().start + uint32_t(row.seen.back().length) != r.interval)
                        row.seen.push_back({r.interval, 0, false});
                    ++row.seen.back().length;
                }

                // each specified hold must be seen whole, with the spectra invalid, and the
                // next result must restart the average at the new frequency
                auto result_at = [&](uint32_t interval) -> const flowmon::ProfileResult * {
                    for (const auto &r : results)
                        if (r.interval == interval)
                            return &r;
                    return nullptr;
                };
                for (const Hold &h : row.specified) {
                    std::string fault;
                    const auto seen = std::find_if(row.seen.begin(), row.seen.end(),
                                                   [&](const Hold &x) { return x.start == h.start; });
                    if (seen == row.seen.end()) {
                        fault = "no hold starts there";
                    } else if (seen->length != h.length) {
                        fault = "held " + std::to_string(seen->length) + " results";
                    } else {
                        for (uint32_t m = h.start; m < h.start + uint32_t(h.length); ++m) {
                            const auto *r = result_at(m);
                            if (!r || !(r->flags & flowmon::kFlagSpectraInvalid))
                                fault = "result " + std::to_string(m) + " held without invalid spectra";
                        }
                        const auto *next = result_at(h.start + uint32_t(h.length));
                        if (!next || !(next->flags & flowmon::kFlagRestart) ||
                            bool(next->flags & flowmon::kFlagSelect) != h.select)
                            fault = "result " + std::to_string(h.start + h.length) +
                                    " does not restart the average with select " + std::to_string(int(h.select));
                    }
                    if (!fault.empty()) {
                        row.holds_pass = false;
                        std::printf("  probe %d: hold of %d at %u specified, %s\n", p, h.length, h.start,
                                    fault.c_str());
                    }
                }
            }

            // the results before the first valid one are the hold after reset
            const auto first_valid = std::find_if(results.begin(), results.end(), [](const flowmon::ProfileResult &r) {
                return (r.flags & flowmon::kFlagValid) != 0;
            });
            const uint32_t settled = first_valid == results.end() ? UINT32_MAX : first_valid->interval;

            double flow_sum = 0, diameter_sum = 0;
            int flow_count = 0, diameter_count = 0;
            std::FILE *trace = nullptr;
            if (!options.dump.empty()) {
                std::string name = options.dump + "/" + s.name + "_" + std::to_string(p) + ".txt";
                trace = std::fopen(name.c_str(), "w");
                if (trace)
                    std::fprintf(trace, "# interval seconds flags gates proximal distal radius "
                                        "a0 a2 a4 flow set_flow set_diameter\n");
            }
            for (const auto &r : results) {
                const double t = (32.0 * r.interval - 32.0) / s.pulse_rate();
                if (trace) {
                    const auto truth = generators[p]->truth(t);
                    std::fprintf(trace, "%u %.4f 0x%05x %u %.2f %.2f %u %d %d %d %.2f %.2f %.3f\n",
                                 r.interval, t, r.flags & 0x1FF, r.flags >> 16, r.proximal / 256.0,
                                 r.distal / 256.0, r.radius, r.a0, r.a2, r.a4, r.flow / 1000.0,
                                 truth.flow_ml_min, truth.diameter_mm);
                }
                if (t < from || t >= to)
                    continue;
                ++row.intervals;
                if (r.flags & flowmon::kFlagWallsValid) {
                    diameter_sum += 2.0 * r.radius / 1000.0;
                    ++diameter_count;
                }
                // leave out the held results only
                if (r.flags & flowmon::kFlagHold) {
                    ++row.held;
                    const bool specified = std::any_of(row.specified.begin(), row.specified.end(), [&](const Hold &h) {
                        return r.interval >= h.start && r.interval < h.start + uint32_t(h.length);
                    });
                    if (row.switching && !specified && r.interval > settled)
                        ++row.other_held;
                } else {
                    flow_sum += r.flow / 1000.0;
                    ++flow_count;
                }
            }
            if (trace)
                std::fclose(trace);
            row.flow = flow_count ? flow_sum / flow_count : 0.0;
            row.diameter = diameter_count ? diameter_sum / diameter_count : 0.0;
            row.error = 100.0 * (row.flow - row.flow_set) / row.flow_set;
            row.diameter_error = 100.0 * (row.diameter - row.diameter_set) / row.diameter_set;
            row.pass = flow_count > 0 && std::fabs(row.error) <= 5.0;
            if (smoke)
                row.pass = flow_count > 0 && diameter_count > 0;
            if (row.switching) {
                if (row.other_held || row.load_errors)
                    row.holds_pass = false;
                row.pass = row.pass && row.holds_pass;
            }
            if (!row.pass)
                ++failures;
            std::printf("  probe %d: %2.0f deg, diameter %.2f/%.2f mm, flow %.1f/%.1f mL/min "
                        "(%+.1f%%), %d intervals, %d held: %s\n",
                        p, row.angle, row.diameter_set, row.diameter, row.flow_set, row.flow,
                        row.error, row.intervals, row.held, row.pass ? "pass" : "FAIL");
            if (row.switching)
                std::printf("  probe %d: %zu switches, holds %s against %s specified, %d other held, "
                            "%d pulses at the wrong select: holds %s\n",
                            p, row.switches.size(), describe(row.seen).c_str(), describe(row.specified).c_str(),
                            row.other_held, row.load_errors, row.holds_pass ? "pass" : "miss");
            rows.push_back(row);
        }

        // tabulate the notch residual near the walls
        if (residual) {
            residual_text << "\n| probe | wall | gate offset | residual, two trackers (dB) "
                             "| residual, one tracker (dB) |\n|---|---|---|---|---|\n";
            for (int p = 0; p < flowmon::kProbes; ++p) {
                const Residual &r = collector.residual_data_[p];
                const double blood = r.blood_count ? r.blood / double(r.blood_count) : 0.0;
                for (int wall = 0; wall < 2; ++wall)
                    for (int k = 0; k < 7; ++k) {
                        if (!r.count[wall][k])
                            continue;
                        const double n = double(r.count[wall][k]);
                        const double built = db(r.power[0][wall][k] / n / blood);
                        const double single = db(r.power[1][wall][k] / n / blood);
                        residual_text << "| " << p << " | " << (wall ? "distal" : "proximal")
                                      << " | " << (k - 3) << " | ";
                        char cell[64];
                        std::snprintf(cell, sizeof cell, "%+.1f | %+.1f |\n", built, single);
                        residual_text << cell;
                        if (k == 3)
                            std::printf("  probe %d %s wall gate: %+.1f dB with two trackers, "
                                        "%+.1f dB with one\n",
                                        p, wall ? "distal" : "proximal", built, single);
                    }
            }
        }
    }

    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::printf("flow_accuracy: %zu probes, %d failed, %.0f s\n", rows.size(), failures, seconds);

    // write the results sections of the run record
    if (!options.record.empty() && !options.plant.empty()) {
        std::printf("flow_accuracy: a run with a planted fault leaves %s as it is\n", options.record.c_str());
    } else if (!options.record.empty()) {
        const std::string state =
            dirty.empty() ? ", with the model, scenario, tool, case and make files clean"
                          : ", with these model, scenario, tool, case or make files not committed: " + dirty;
        const bool plain = std::any_of(rows.begin(), rows.end(), [](const Row &r) { return !r.switching; });
        const bool switching = std::any_of(rows.begin(), rows.end(), [](const Row &r) { return r.switching; });

        std::ostringstream text;
        text << "## Results\n\nRun on commit " << (commit.empty() ? "unknown" : commit) << state
             << ". Flow and diameter are averaged over the whole cardiac cycles after the first.\n\n";
        text << "| scenario | probe | angle | diameter set (mm) | diameter (mm) | diameter error "
                "| flow set (mL/min) | flow (mL/min) | error | held | result |\n"
                "|---|---|---|---|---|---|---|---|---|---|---|\n";
        for (const Row &r : rows) {
            if (r.switching)
                continue;
            char line[512];
            std::snprintf(line, sizeof line,
                          "| %s | %d | %.0f | %.2f | %.2f | %+.1f%% | %.1f | %.1f | %+.1f%% | %d of %d "
                          "| %s |\n",
                          r.scenario.c_str(), r.probe, r.angle, r.diameter_set, r.diameter,
                          r.diameter_error, r.flow_set, r.flow, r.error, r.held, r.intervals,
                          r.pass ? "pass" : "miss");
            text << line;
        }
        if (!residual_text.str().empty())
            text << "\nResidual wall power after the notch in the distending-wall case, relative "
                    "to the blood power at mid-lumen, by gate offset from each located wall:\n"
                 << residual_text.str();
        text << "\n";

        // one row per switching probe, with its switches and holds
        std::ostringstream switch_text;
        switch_text << "## Results across frequency switches\n\nRun on commit "
                    << (commit.empty() ? "unknown" : commit) << state
                    << ". Switches are given by the interval `j` whose first pulse loads them, each "
                       "hold by its length in results and its first interval. Flow and diameter are "
                       "averaged over the whole cardiac cycles after the first, leaving out the held "
                       "results only.\n\n";
        switch_text << "| scenario | probe | vessel | FREQ0, FREQ1 (MHz) | switches | holds specified "
                       "| holds seen | other held | flow set (mL/min) | flow (mL/min) | error | diameter error "
                       "| result |\n|---|---|---|---|---|---|---|---|---|---|---|---|---|\n";
        for (const Row &r : rows) {
            if (!r.switching)
                continue;
            std::string switches;
            for (uint32_t j : r.switches)
                switches += (switches.empty() ? "" : ", ") + std::to_string(j);
            if (switches.empty())
                switches = "none";
            char line[768];
            std::snprintf(line, sizeof line,
                          "| %s | %d | %.3g mm, %.0f° | %.3g, %.3g | %s | %s | %s | %d of %d | %.1f | %.1f "
                          "| %+.1f%% | %+.1f%% | %s |\n",
                          r.scenario.c_str(), r.probe, r.diameter_set, r.angle, r.f0, r.f1, switches.c_str(),
                          describe(r.specified).c_str(), describe(r.seen).c_str(), r.other_held, r.intervals,
                          r.flow_set, r.flow, r.error, r.diameter_error, r.pass ? "pass" : "miss");
            switch_text << line;
        }
        switch_text << "\n";

        // replace the sections of this run and keep the rest of the record
        std::string old;
        {
            std::ifstream in(options.record);
            std::stringstream buffer;
            buffer << in.rdbuf();
            old = buffer.str();
        }
        auto replace = [](const std::string &record, const std::string &heading, const std::string &section,
                          const std::string &after) {
            size_t head = record.find(heading + "\n");
            if (head == std::string::npos) {
                const size_t previous = record.find(after + "\n");
                if (previous == std::string::npos)
                    return record + (record.empty() ? "" : "\n") + section;
                head = record.find("\n## ", previous + 1);
                if (head == std::string::npos)
                    return record + "\n" + section;
                return record.substr(0, head + 1) + section + record.substr(head + 1);
            }
            const size_t tail = record.find("\n## ", head + 1);
            return record.substr(0, head) + section + (tail == std::string::npos ? "" : record.substr(tail + 1));
        };
        std::string updated = old;
        if (plain)
            updated = replace(updated, "## Results", text.str(), "## Results");
        if (switching)
            updated = replace(updated, "## Results across frequency switches", switch_text.str(), "## Results");
        std::ofstream out(options.record);
        out << updated;
        std::printf("flow_accuracy: wrote %s\n", options.record.c_str());
    }
    return failures ? 1 : 0;
}
