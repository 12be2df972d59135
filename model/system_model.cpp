// Whole data path model

#include "system_model.h"

#include <algorithm>
#include <queue>

namespace flowmon {

namespace {

// cycle offsets inside a pulse, from the fire
constexpr uint64_t kNotchedOffset = kCollectorLatency + 10;
constexpr uint64_t kTrackerOffset = kCollectorLatency + 63 + 80;
constexpr uint64_t kWindowCycles = 128;
constexpr uint64_t kFirstBinOffset = 280 + 11;

enum EventKind { kRecords = 0, kTracker = 1, kPassProbe = 2 };

}  // namespace

SystemModel::SystemModel(const SystemConfig &config, SystemObserver *observer)
    : config_(config), observer_(observer ? observer : &silent_) {
    reset();
    unsigned threads = std::min<unsigned>(config_.threads, kProbes);
    for (unsigned t = 0; t < threads; ++t)
        workers_.emplace_back([this] { worker_loop(); });
}

SystemModel::~SystemModel() {
    {
        std::lock_guard<std::mutex> lock(mutex_);
        stopping_ = true;
    }
    start_.notify_all();
    for (std::thread &worker : workers_)
        worker.join();
}

void SystemModel::reset() {
    timer_.reset();
    for (int probe = 0; probe < kProbes; ++probe) {
        front_ends_[probe].reset();
        front_end_words_[probe] = FrontEndSettings().to_registers();
    }
    notch_.reset();
    store_.reset();
    profile_.reset();
    profile_shadow_.fill(ProfileSettings());
    profile_active_.fill(ProfileSettings());
    for (auto &samples : mode_samples_)
        samples.fill(ModeSample());
    events_.reset();
    event_shadow_ = EventSettings();
    audio_.reset();
    audio_gate_shadow_.fill(32);
    audio_shift_shadow_ = 0;

    next_pulse_ = 0;
    timing_ = PulseTiming();
    have_results_ = false;
    results_pulse_ = 0;
    tiles_ = TileAssembler();
    ring_.reset();
    capture_pre_ = config_.capture_pre;
    capture_post_ = config_.capture_post;
    image_ = RingImage();
    pass_ = Pass();
}

// Register writes

void SystemModel::write(uint32_t address, uint32_t data) { decode_write(address & 0xFFFFF, data); }

void SystemModel::decode_write(uint32_t address, uint32_t data) {
    // decode the global range
    switch (address) {
    case kPriAddress: timer_.write_pri(data); return;
    case kApplyAddress: timer_.write_apply(uint8_t(data)); return;
    case kCaptureReleaseAddress:
        if (data & 1)
            ring_.release();
        return;
    case kCapturePreAddress: capture_pre_ = int(std::min<uint32_t>(data, 2000)); return;
    case kCapturePostAddress: capture_post_ = int(std::min<uint32_t>(data, 2000)); return;
    case kEventControlAddress:
        event_shadow_.enable = data & 1;
        event_shadow_.probe_mask = uint8_t(data >> 8);
        return;
    case kEventControlAddress + 1: event_shadow_.ratio = uint8_t(data); return;
    case kEventControlAddress + 2: event_shadow_.min_power = data; return;
    case kEventControlAddress + 3:
        event_shadow_.min_gates = data & 0x7F;
        event_shadow_.max_gates = (data >> 8) & 0x7F;
        event_shadow_.artifact_probes = (data >> 16) & 0xF;
        return;
    case kEventControlAddress + 4: event_shadow_.max_length = data & 0xFFFF; return;
    case kEventControlAddress + 5: event_shadow_.idle_shift = data & 0xF; return;
    case kAudioShiftAddress: audio_shift_shadow_ = data & 0xF; return;
    default: break;
    }
    if (address < kProbeRegisterBase || address >= kProbeRegisterBase + 0x800)
        return;

    // hand the per-probe range to its unit
    const int probe = int((address >> 8) & 7);
    const uint32_t offset = address & 0xFF;
    if (offset <= 0x05) {
        front_end_words_[probe][offset] = data;
        front_ends_[probe].write_shadow(FrontEndSettings::from_registers(front_end_words_[probe]));
    } else if (offset >= 0x30 && offset < 0x40) {
        notch_.write_register(address, data);
    } else if (offset >= 0x40 && offset < 0x50) {
        store_.write_register(address, data);
    } else if (offset >= 0x50 && offset <= 0x56) {
        ProfileSettings &s = profile_shadow_[probe];
        switch (offset) {
        case 0x50: s.angle = data & 0x7FF; break;
        case 0x51: s.window = data & 0xF; break;
        case 0x52:
            s.first_gate = data & 0x3F;
            s.last_gate = (data >> 8) & 0x3F;
            break;
        case 0x53: s.min_gap = data & 0x3F; break;
        case 0x54: s.weight_shift = data & 0x1F; break;
        case 0x55: s.power_floor = data; break;
        case 0x56: s.min_gates = data & 0x3F; break;
        default: break;
        }
    } else if (offset == kAudioGate) {
        audio_gate_shadow_[probe] = data & 63;
    }
}

void SystemModel::overrun(uint32_t pulse) {
    tiles_.overrun(pulse);
    for (int probe = 0; probe < kProbes; ++probe)
        store_.validity().overrun(probe, pulse);
}

// Fire of a pulse

void SystemModel::fire(const PulseTiming &timing) {
    timing_ = timing;

    // load the processing settings at the boundary
    if (timing.interval_start) {
        store_.interval_start();
        profile_active_ = profile_shadow_;
        events_.load_settings(event_shadow_);
        audio_.set_shift(audio_shift_shadow_);
        for (int probe = 0; probe < kProbes; ++probe)
            audio_.set_gate(unsigned(probe), audio_gate_shadow_[probe]);
    }

    // load the mode shadows of pending probes
    const uint32_t interval = timing.pulse_number >> 5;
    for (int probe = 0; probe < kProbes; ++probe) {
        front_ends_[probe].begin_pulse(timing, probe);
        if (timing.interval_start && (timing.mode_load >> probe & 1))
            events_.mode_load(unsigned(probe), interval);
        const FrontEndSettings &active = front_ends_[probe].active();
        notch_.set_probe_frequency(probe, active.frequency[active.select ? 1 : 0]);

        // sample the mode that the fit of this interval will use
        if (timing.interval_start) {
            ModeSample &sample = mode_samples_[probe][interval & 1];
            sample.valid = true;
            sample.interval = interval;
            sample.mode.ftw = active.frequency[active.select ? 1 : 0];
            sample.mode.pri = timing.pri;
            sample.mode.decimation = uint32_t(active.spacing());
        }
    }
    notch_.set_pulse_interval(timing.pri);

    audio_.fire();
}

// Front ends, one probe per worker

void SystemModel::worker_loop() {
    uint64_t seen = 0;
    std::unique_lock<std::mutex> lock(mutex_);
    for (;;) {
        start_.wait(lock, [&] { return stopping_ || job_generation_ != seen; });
        if (stopping_)
            return;
        seen = job_generation_;
        while (job_next_ < kProbes) {
            const int probe = job_next_++;
            lock.unlock();
            std::vector<SampleWord> &words = samples_[probe];
            words.assign(timing_.pri, SampleWord());
            (*job_source_)(probe, timing_.pulse_number, timing_.pri, words);
            results_[probe] = front_ends_[probe].end_pulse(words);
            lock.lock();
            if (++job_finished_ == kProbes)
                done_.notify_all();
        }
    }
}

void SystemModel::run_front_ends(const SampleSource &source, const PulseTiming &timing) {
    if (workers_.empty()) {
        for (int probe = 0; probe < kProbes; ++probe) {
            std::vector<SampleWord> &words = samples_[probe];
            words.assign(timing.pri, SampleWord());
            source(probe, timing.pulse_number, timing.pri, words);
            results_[probe] = front_ends_[probe].end_pulse(words);
        }
        return;
    }
    std::unique_lock<std::mutex> lock(mutex_);
    job_source_ = &source;
    job_next_ = 0;
    job_finished_ = 0;
    ++job_generation_;
    start_.notify_all();
    done_.wait(lock, [&] { return job_finished_ == kProbes; });
}

// Gate records of one probe through the notch

void SystemModel::records(int probe, uint64_t fire_time, std::vector<Event> &later,
                          uint64_t &order) {
    for (int gate = 0; gate < kGates; ++gate) {
        const GateRecord &in = gate_records_[size_t(probe * kGates + gate)];
        NotchedRecord out;
        if (!notch_.process(in, out))
            continue;
        notched_.push_back(out);
        tiles_.add(out);
        audio_.record(out.slot, out.i, out.q, out.status, notch_.settling_count(probe));
        if (gate == 0)
            store_.validity().status(probe, out.pulse, out.status, notch_.settling_count(probe));
    }

    // queue the tracker report for its cycle
    TrackerReport report;
    while (notch_.take_tracker_report(report)) {
        Event event{};
        event.time = fire_time + kTrackerOffset + uint64_t(report.probe) * kGates;
        event.order = order++;
        event.kind = kTracker;
        event.probe = report.probe;
        event.report = report;
        later.push_back(event);
    }

    // start the wall jobs of a finished echo block
    EchoPowerBlock block;
    while (notch_.take_echo_block(block))
        echo_block(block);
}

// Finished tiles into the ring

void SystemModel::write_tiles() {
    for (const Tile &tile : tiles_.take_finished()) {
        const int slot = ring_.write_tile(tile.seq);
        image_.store(slot, tile);
        observer_->tile(slot, tile);
    }
}

// Wall jobs of one interval

void SystemModel::echo_block(const EchoPowerBlock &block) {
    observer_->echo(block);
    for (int probe = 0; probe < kProbes; ++probe) {
        EchoBlock echo;
        echo.interval = block.interval;
        for (int gate = 0; gate < kGates; ++gate) {
            echo.power[gate] = block.power[size_t(probe * kGates + gate)];
            echo.count[gate] = block.count[probe];
        }
        const WallEntry entry = profile_.locate_walls(probe, echo, profile_active_[probe]);
        observer_->walls(probe, block.interval, entry);
        if (entry.found)
            notch_.wall_result(probe, entry.proximal, entry.distal);
    }
}

// Spectra of one probe in a pass

FftWindow SystemModel::window(unsigned slot, uint32_t interval) const {
    FftWindow w;
    const std::vector<uint32_t> words = image_.window(ring_.window_slots(interval), int(slot));
    for (int k = 0; k < kFftPoints; ++k) {
        w.i[k] = int16_t(words[size_t(k)] >> 16);
        w.q[k] = int16_t(words[size_t(k)] & 0xFFFF);
    }
    return w;
}

void SystemModel::pass_probe(int probe) {
    const uint32_t interval = pass_.interval;
    EstimateBlock &block = estimates_[probe];
    block = EstimateBlock();
    block.interval = interval;

    for (int gate = 0; gate < kGates; ++gate) {
        const unsigned slot = unsigned(probe * kGates + gate);
        const FftWindow w = window(slot, interval);
        observer_->window(interval, slot, w);
        const FftSpectrum spectrum = fft128(w);
        observer_->spectrum(interval, slot, spectrum);
        for (unsigned bin = 0; bin < unsigned(kFftPoints); ++bin)
            store_.bin(slot, interval, bin, spectrum.re[bin], spectrum.im[bin]);

        // pass the estimator results to the event detector and the fit block
        while (store_.result_pending()) {
            const EstimatorResult r = store_.take_result();
            observer_->estimate(r);
            if (events_.result(r)) {
                observer_->trigger(r.interval);
                ring_.trigger(capture_pre_, capture_post_);
            }
            const int g = r.slot & 63;
            block.power[g] = r.power;
            block.freq[g] = r.frequency;
            block.flags[g] = r.flags;
        }
    }

    // run the fit job of the probe with the mode sampled at the start of its
    // interval, or with the mode in use for the radius alone when no sample of
    // that interval is kept
    const FrontEndSettings &active = front_ends_[probe].active();
    ProbeMode mode;
    mode.ftw = active.frequency[active.select ? 1 : 0];
    mode.pri = timer_.pri_active();
    mode.decimation = uint32_t(active.spacing());
    const ModeSample &sample = mode_samples_[probe][interval & 1];
    const bool sampled = sample.valid && sample.interval == interval;
    if (sampled)
        mode = sample.mode;
    const ProfileResult result =
        profile_.fit(probe, block, profile_active_[probe], mode, profile_active_[probe], sampled);
    observer_->fit(probe, result);
}

// One pulse interval

void SystemModel::run_pulse(const SampleSource &source, const std::vector<RegisterWrite> &writes,
                            const std::vector<AudioRequest> &requests) {
    for (const RegisterWrite &w : writes)
        decode_write(w.address & 0xFFFFF, w.data);

    const PulseTiming timing = timer_.next_pulse();
    fire(timing);
    const uint64_t fire_time = fire_time_;
    const uint64_t end_time = fire_time + timing.pri;
    const uint32_t pulse = timing.pulse_number;

    // open the pass of the interval that ended pass_delay pulses ago, from interval 3 on
    const uint32_t delay = std::max<uint32_t>(config_.pass_delay, 1);
    if (pulse >= 128 + delay && (pulse - delay) % 32 == 0) {
        pass_.active = true;
        pass_.interval = (pulse - delay) / 32 - 1;
        pass_.start = fire_time + config_.pass_offset;
        pass_.next_probe = 0;
    }

    // order the work of this pulse by cycle
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> queue;
    uint64_t order = 0;
    if (have_results_) {
        gate_records_ = collect(results_, results_pulse_);
        observer_->gate_records(results_pulse_, gate_records_);
        notched_.clear();
        for (int probe = 0; probe < kProbes; ++probe) {
            Event event{};
            event.time = fire_time + kNotchedOffset + uint64_t(probe) * kGates;
            event.order = order++;
            event.kind = kRecords;
            event.probe = probe;
            queue.push(event);
        }
    }
    while (pass_.active && pass_.next_probe < kProbes) {
        const uint64_t time = pass_.start + uint64_t(pass_.next_probe) * kGates * kWindowCycles +
                              kFirstBinOffset;
        if (time >= end_time)
            break;
        Event event{};
        event.time = time;
        event.order = order++;
        event.kind = kPassProbe;
        event.probe = pass_.next_probe++;
        queue.push(event);
    }
    if (pass_.next_probe == kProbes)
        pass_.active = false;

    while (!queue.empty()) {
        const Event event = queue.top();
        queue.pop();
        if (event.kind == kRecords) {
            std::vector<Event> later;
            records(event.probe, fire_time, later, order);
            for (const Event &e : later)
                queue.push(e);
            write_tiles();
        } else if (event.kind == kTracker) {
            observer_->tracker(event.report);
            store_.track(event.probe, event.report.proximal, event.report.distal);
        } else {
            pass_probe(event.probe);
        }
    }
    if (have_results_)
        observer_->notched_records(results_pulse_, notched_);

    // answer the audio requests of this pulse
    for (const AudioRequest &request : requests)
        observer_->audio(request, audio_.request(request.stamp, uint16_t(timing.pri)));

    // filter the gates of this pulse
    run_front_ends(source, timing);
    have_results_ = true;
    results_pulse_ = pulse;

    fire_time_ = end_time;
    next_pulse_ = pulse + 1;
}

}  // namespace flowmon
