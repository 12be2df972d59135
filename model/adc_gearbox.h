// ADC gearbox, frame aligner and fill check

#pragma once

#include <array>
#include <cstdint>

namespace flowmon {

constexpr int kAdcLanes = 9;
constexpr int kAdcFrameLane = 8;
constexpr int kAdcChannels = 4;
constexpr int kAdcHistoryBits = 20;
constexpr int kAdcWindowBits = 14;
constexpr int kAdcTargetAfterReset = 3;
constexpr int kAdcLossSlots = 4;
constexpr int kAdcAcceptSlots = 4;
constexpr int kAdcSettleSlots = 4;
constexpr uint8_t kAdcFramePattern = 0x78;  // 1111000, MSB first

constexpr int kAdcReferenceCycle = 2;   // reading cycle whose sum covers the last four fill levels
constexpr int kAdcArmCycle = 6;         // first reading cycle whose sum covers reading levels only
constexpr int kAdcReadSumOffset = 10;   // 1 + 2 + 3 + 4, the reads of the four phases
constexpr int kAdcStartThreshold = 2;   // on the growth from the first written window
constexpr int kAdcWindowGapLimit = 15;
constexpr int kAdcSlipThreshold = 3;
constexpr int kAdcTrackWindow = 4096;
constexpr int kAdcNearFullLevel = 14;

// Four captured bits of every lane in one clk_adc cycle, bit 3 = Q0 (earliest)
struct AdcCapture {
    std::array<uint8_t, kAdcLanes> nibble{};
};

struct AdcSlot {
    bool frame_error = false;
    std::array<uint16_t, kAdcChannels> sample{};  // 14-bit raw

    // FIFO word: bit 56 frame error, channel c in bits 14c+13 to 14c
    uint64_t packed() const;
    static AdcSlot unpack(uint64_t word);
    // probe word {slip, frame_error, sample}
    uint16_t probe_word(int channel, bool slip) const;
};

struct AdcAlignerOutput {
    bool slot_valid = false;  // slot written into the FIFO this cycle
    AdcSlot slot;
    bool marker = false;      // slot cut at depth 14, where the FIFO may start
    bool slip = false;        // accepted alignment moved the window
};

// Gearbox and aligner of one ADC, one call per clk_adc cycle. The outputs are
// the register values after the clock edge, as the RTL presents them.
class AdcAligner {
public:
    AdcAligner();

    // reset_active: the ADC domain reset was asserted before this edge
    AdcAlignerOutput clock(const AdcCapture &capture, int target_offset, bool retrain_request,
                           bool reset_active);

    bool locked() const { return locked_; }
    bool aligned_once() const { return aligned_once_; }
    int accepted_offset() const { return accepted_offset_; }
    int active_target() const { return active_target_; }
    int depth() const { return depth_; }
    uint8_t frame_loss_count() const { return loss_count_; }
    uint8_t training_count() const { return training_count_; }

    static int rebase_shift(int candidate, int target);

private:
    void reset_control();

    // data path, never reset
    std::array<uint32_t, kAdcLanes> history_{};
    uint16_t frame_window_ = 0;
    std::array<uint8_t, kAdcLanes - 1> lane_word_{};
    std::array<uint8_t, kAdcLanes - 1> word_{};
    uint8_t match_ = 0;
    bool frame_ok_ = false;
    AdcSlot held_slot_;
    bool held_ok_ = false;
    AdcSlot out_slot_;

    // control, reset by the ADC domain
    int depth_ = 0;
    bool stage1_valid_ = false;
    bool stage2_valid_ = false;
    bool held_valid_ = false;
    bool stage1_marker_ = false;
    bool stage2_marker_ = false;
    bool held_marker_ = false;
    bool out_marker_ = false;
    bool out_valid_ = false;
    bool out_slip_ = false;
    bool rebase_valid_ = false;
    int rebase_shift_ = 0;
    bool locked_ = false;
    bool aligned_once_ = false;
    int candidate_ = 0;
    int run_ = 0;
    int bad_run_ = 0;
    int settle_ = 0;
    int accepted_offset_ = 0;
    int active_target_ = kAdcTargetAfterReset;
    int word_target_ = kAdcTargetAfterReset;  // active target one cycle earlier
    uint8_t loss_count_ = 0;
    uint8_t training_count_ = 0;
};

// Fill check of the read side. Call fill() in every cycle before reading with
// the registered fill level, start() in the first cycle of reading and clock()
// in every cycle of reading. clock() returns the slip decision of the cycle, by
// the sum of the last four levels or by an empty or nearly full FIFO.
// sum_slip() is the sum part alone, start_slip() the check of the start
// window against the first written window.
class AdcFillCheck {
public:
    void fill(int level);
    void start();
    bool clock(int level);

    int sum() const { return sum_; }
    int reference() const { return reference_; }
    bool armed() const { return armed_; }
    bool sum_slip() const { return sum_slip_; }
    bool start_slip() const { return start_slip_; }

private:
    void track_first(bool reading);

    std::array<int, 4> levels_{};
    int sum_ = 0;
    bool sum_slip_ = false;
    bool start_slip_ = false;
    bool first_taken_ = false;
    int first_sum_ = 0;
    int window_gap_ = 0;
    int reference_ = 0;
    int cycles_ = 0;
    bool armed_ = false;
    int window_count_ = 0;
    int window_min_ = 0;
    int window_max_ = 0;
};

}  // namespace flowmon
