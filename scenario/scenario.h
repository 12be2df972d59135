// Synthetic Doppler scenarios

#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace flowmon {
namespace scenario {

constexpr double kSampleRate = 64e6;
constexpr double kSoundSpeed = 1540.0;
constexpr int kProbes = 8;

// A strong point scatterer carried by the blood for a few pulses, such as
// an embolus. Its echo peak lies level_db above the blood echo in the lumen.
struct Embolus {
    uint32_t first_pulse = 0;
    uint32_t pulses = 0;
    double level_db = 20.0;
    double radius_fraction = 0.3;
};

struct ProbeSetup {
    bool enabled = false;

    // vessel and flow
    double angle_deg = 60.0;
    double diameter_mm = 7.0;
    double distension = 0.06;
    double axis_depth_mm = 20.0;
    double mean_flow_ml_min = 300.0;
    double pulsatility = 0.6;
    double profile_order = 2.0;
    double phase_cycles = 0.0;

    // echo levels
    double clutter_db = 50.0;
    double tissue_db = 35.0;
    double blood_snr_db = 6.0;
    double wall_peak_fraction = 0.5;

    // transmit
    double f0_mhz = 5.0;
    int burst_cycles = 4;

    // Second frequency (FREQ1) and the pulses at which the probe changes
    // select, each the first pulse of an interval. The probe starts on FREQ0.
    double f1_mhz = 0.0;
    std::vector<uint32_t> switch_pulses;

    // receiver settings that the scenario asks for
    uint32_t frequency_word = 0;
    uint32_t frequency_word_1 = 0;
    int gate_delay = 0;
    std::array<int, 4> cic_length{{1, 1, 1, 1}};
    std::array<int, 4> cic_decimation{{1, 1, 1, 1}};

    // transients
    std::vector<Embolus> emboli;
};

struct Scenario {
    std::string name;
    std::string description;
    int pri_cycles = 6400;
    double heart_rate_bpm = 72.0;
    int cardiac_cycles = 5;
    uint64_t seed = 1;
    std::array<ProbeSetup, kProbes> probe;

    int total_decimation(int p) const;
    double pulse_rate() const { return kSampleRate / pri_cycles; }
    double cycle_seconds() const { return 60.0 / heart_rate_bpm; }
    uint64_t pulses() const;
};

// Parse and print the case file format
Scenario read_scenario(const std::string &path);
std::string format_scenario(const Scenario &scenario);

// Choose receiver settings from the geometry
void fit_receiver(Scenario &scenario, int p);

// Frequency select of a probe in pulse n, 1 for FREQ1
bool select_in_pulse(const ProbeSetup &setup, uint64_t n);

// CIC group delay and impulse response length, in samples
double filter_delay(const ProbeSetup &setup);
int filter_span(const ProbeSetup &setup);

// Built-in case set
std::vector<Scenario> standard_cases();

struct Truth {
    double diameter_mm;
    double mean_velocity_m_s;
    double flow_ml_min;
};

// A probe with switch pulses keeps a second generator at FREQ1. Both draw
// from the same seed and step through every pulse, so the blood is the same
// on both sides of a switch and only the one in use renders.
class EchoGenerator {
public:
    EchoGenerator(const Scenario &scenario, int probe, bool second = false);

    // ADC codes for sample counts first .. first + count - 1 of pulse n,
    // at the frequency that the probe transmits in that pulse
    void pulse(uint64_t n, int first, int count, int16_t *samples);

    Truth truth(double seconds) const;
    double set_mean_flow_ml_min() const { return setup_.mean_flow_ml_min; }
    double set_mean_diameter_mm() const;

private:
    struct Scatterer {
        double u, x, y;
        double amplitude;
        double radius0;
        int kind;
    };

    void render_pulse(uint64_t n, int first, int count, int16_t *samples);
    void skip_pulse(uint64_t n, int count);
    double radius_m(double seconds) const;
    double flow_m3_s(double seconds) const;
    void spawn_blood(Scatterer &s);
    void advance_blood(double dt, double seconds);
    void render(double seconds, int first, int count, std::vector<double> &out,
                int kinds) const;
    void render_emboli(uint64_t n, double seconds, int first, int count,
                       std::vector<double> &out) const;
    double gauss();
    double uniform();

    const Scenario &scenario_;
    ProbeSetup setup_;
    uint64_t rng_state_;
    double sin_theta_, cos_theta_;
    double beam_sigma_m_;
    double box_half_u_m_, box_half_lateral_m_;
    double blood_amplitude_ = 1.0;
    double wall_amplitude_ = 1.0;
    double tissue_amplitude_ = 1.0;
    double scale_ = 1.0;
    double noise_rms_ = 1.0;
    double blood_rms_ = 1.0;
    double last_seconds_ = 0.0;
    std::vector<Scatterer> scatterers_;
    std::vector<double> envelope_;
    std::vector<double> buffer_;
    mutable int carrier_first_ = -1;
    mutable std::vector<double> carrier_cos_, carrier_sin_;
    std::unique_ptr<EchoGenerator> second_;
};

}  // namespace scenario
}  // namespace flowmon
